#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

chains_planned = 8
balance_limit = 0.05
scan_flop = re.compile(r"sky130_fd_sc_hd__s\w*df\w*_\d+")


# CHAIN FILE
# One line per scan cell, "CHAIN INSTANCE", in shift order, names escaped as in the database.
def read_chains(path, misses):
    cells = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            misses.append(f"{path} line {number} is not 'CHAIN INSTANCE': {line.strip()!r}")
            continue
        cells.append((int(fields[0]), fields[1].replace("\\", "")))
    return cells


# NETLIST FLOPS
# Scan flip-flop instances of a write_verilog netlist, escaped names unescaped.
def read_scan_flops(path):
    flops = set()
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(", re.M)
    for cell, name in pattern.findall(open(path).read()):
        if scan_flop.fullmatch(cell):
            flops.add(name)
    return flops


def main():
    parser = argparse.ArgumentParser(description="Scan chain count and balance")
    parser.add_argument("chain_file")
    parser.add_argument("--netlist", help="netlist whose scan flip-flops must all be on a chain")
    args = parser.parse_args()
    for path in filter(None, (args.chain_file, args.netlist)):
        if not os.path.isfile(path):
            print(f"scan_chains: no file {path}")
            print("SCAN CHAINS FAIL")
            sys.exit(1)

    misses = []
    cells = read_chains(args.chain_file, misses)
    lengths = Counter(chain for chain, _ in cells)
    if not cells:
        misses.append(f"{args.chain_file} lists no scan cells")
    if sorted(lengths) != list(range(chains_planned)):
        misses.append(f"chains {sorted(lengths)}, planned 0 to {chains_planned - 1}")
    repeated = [name for name, count in Counter(name for _, name in cells).items() if count > 1]
    if repeated:
        misses.append(f"{len(repeated)} cells are listed twice, such as {repeated[:3]}")

    # The spread is taken against the shortest chain, so no two chains differ by more than 5%
    # of either.
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = (longest - shortest) / shortest
        summary = ", ".join(f"{chain}: {lengths[chain]}" for chain in sorted(lengths))
        print(f"scan_chains: {len(lengths)} chains, {len(cells)} cells ({summary})")
        print(f"scan_chains: longest {longest}, shortest {shortest}, spread {100 * spread:.2f}% "
              f"(limit {100 * balance_limit:.0f}%)")
        if spread > balance_limit:
            misses.append(f"chains spread {100 * spread:.2f}%, over {100 * balance_limit:.0f}%")

    if args.netlist:
        flops = read_scan_flops(args.netlist)
        listed = {name for _, name in cells}
        off_chain = sorted(flops - listed)
        missing = sorted(listed - flops)
        print(f"scan_chains: {len(flops)} scan flip-flops in {args.netlist}")
        if not flops:
            misses.append(f"no scan flip-flop found in {args.netlist}")
        if off_chain:
            misses.append(f"{len(off_chain)} scan flip-flops are on no chain, such as {off_chain[:3]}")
        if missing:
            misses.append(f"{len(missing)} chain cells are not scan flip-flops of the netlist, such as {missing[:3]}")

    for miss in misses:
        print(f"scan_chains: MISS {miss}")
    print(f"SCAN CHAINS {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


main()
