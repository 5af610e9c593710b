#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
SHIFT_PERIOD = 50.0
TEST_PINS = {"clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# CHAIN FILE
# One line per scan cell, "CHAIN INSTANCE", in shift order. The lockup latch is not listed,
# and it adds no cycle, because it passes its value while the clock is low.
def read_chains(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path} line {number} is not 'CHAIN INSTANCE': {line!r}")
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
    if not lengths:
        fail(f"{path} lists no scan cells")
    chains = max(lengths) + 1
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        fail(f"{path} has no cells for chains {missing}")
    return [lengths[chain] for chain in range(chains)]


# NETLIST PORTS
def read_ports(path):
    text = Path(path).read_text()
    modules = re.findall(r"^module\s+(\S+)", text, re.MULTILINE)
    if not modules:
        fail(f"no module in {path}")
    top = modules[-1]
    body = text[text.rfind(f"module {top}"):]
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", body, re.MULTILINE):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"no port declarations found for {top} in {path}")
    return top, ports


# NETLIST COPY
# Verilator refuses an instance named like a net, which Verilog allows and the scan stitching
# writes (scan_enable_leaf_0 drives the net scan_enable_leaf_0). The copy renames such
# instances. It also leaves out the physical-only cells (fill, decap, tap and antenna diode),
# which have no output and no function in the kit's models: the final netlist holds over
# 110,000 of them, and with them the model's C++ build did not end within 50 minutes.
PHYSICAL_ONLY = re.compile(
    r"^\s*sky130_fd_sc_hd__(?:fill|decap|tapvpwrvgnd|diode)_\d+\s+(?:\\\S+ |\w+)\s*\([^;]*\);[ \t]*\n",
    re.MULTILINE)


def copy_netlist(source, target):
    text = Path(source).read_text()
    text, dropped = PHYSICAL_ONLY.subn("", text)
    print(f"scan_shift: {dropped} physical-only instances left out of the copy")
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;",
                          text, re.MULTILINE))
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(3).strip()
        if name not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)} {name}_cell {match.group(4)}"

    text = re.sub(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_]\w*)(\s*\()", rename, text, flags=re.MULTILINE)
    Path(target).write_text(text)
    return renamed


# SEQUENTIAL CELL MODELS
# The kit's flip-flop and latch models are sequential UDPs. Verilator updates their outputs in
# an order of its own within a time step, so a register can take its neighbour's new value on
# the same edge: on the closure layout's netlist 6 of 8 chains came out short by 1 to 12
# cycles, while chains made of the same cells passed on the first full run's netlist. Every
# sequential cell of the netlist therefore gets a behavioural model here, with non-blocking
# assignments, and the kit's model of that cell is skipped through its include guard. A
# sequential cell without a model here stops the run.
# Family: (output, inputs, body). The scan flip-flops select SCD when SCE is high; the clock
# gates' latch is open while CLK is low, as in the kit's models.
SEQUENTIAL_MODELS = {
    "dfxtp": ("Q", ["CLK", "D"], "always @(posedge CLK) Q <= D;"),
    "dfrtp": ("Q", ["CLK", "D", "RESET_B"],
              "always @(posedge CLK or negedge RESET_B) Q <= !RESET_B ? 1'b0 : D;"),
    "dfstp": ("Q", ["CLK", "D", "SET_B"],
              "always @(posedge CLK or negedge SET_B) Q <= !SET_B ? 1'b1 : D;"),
    "sdfxtp": ("Q", ["CLK", "D", "SCD", "SCE"], "always @(posedge CLK) Q <= SCE ? SCD : D;"),
    "sdfrtp": ("Q", ["CLK", "D", "SCD", "SCE", "RESET_B"],
               "always @(posedge CLK or negedge RESET_B) Q <= !RESET_B ? 1'b0 : SCE ? SCD : D;"),
    "sdfstp": ("Q", ["CLK", "D", "SCD", "SCE", "SET_B"],
               "always @(posedge CLK or negedge SET_B) Q <= !SET_B ? 1'b1 : SCE ? SCD : D;"),
    "dlxtn": ("Q", ["D", "GATE_N"], "always @(*) if (!GATE_N) Q <= D;"),
    "dlxtp": ("Q", ["D", "GATE"], "always @(*) if (GATE) Q <= D;"),
    "dlclkp": ("GCLK", ["GATE", "CLK"],
               "reg enable;\n  always @(*) if (!CLK) enable <= GATE;\n  assign GCLK = CLK & enable;"),
    "sdlclkp": ("GCLK", ["SCE", "GATE", "CLK"],
                "reg enable;\n  always @(*) if (!CLK) enable <= GATE | SCE;\n  assign GCLK = CLK & enable;"),
}
CELL = re.compile(r"^\s*sky130_fd_sc_hd__(\w+?)_(\d+)\s", re.MULTILINE)
SEQUENTIAL_FAMILY = re.compile(r"^(sed|ed|sd|d)[fl]")


def write_sequential_models(netlist_text, path):
    cells = sorted(set(CELL.findall(netlist_text)))
    sequential = [(family, size) for family, size in cells
                  if SEQUENTIAL_FAMILY.match(family) and not family.startswith("dly")]
    missing = sorted({family for family, _ in sequential if family not in SEQUENTIAL_MODELS})
    if missing:
        fail(f"no behavioural model for the sequential cells {missing}")
    lines = ["// Generated by scripts/scan_shift/scan_shift.py: behavioural models of the",
             "// netlist's sequential cells, which replace the kit's UDP models in this run.",
             "`timescale 1ns / 1ps", ""]
    guards = []
    for family, size in sequential:
        output, inputs, body = SEQUENTIAL_MODELS[family]
        name = f"sky130_fd_sc_hd__{family}_{size}"
        guards.append(f"{name.upper()}_V")
        lines.append(f"module {name} ({output}, {', '.join(inputs)});")
        lines.append(f"  output {'wire' if output == 'GCLK' else 'reg'} {output};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  {body}")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return guards


def write_config(path, lengths, margin):
    pattern_length = max(lengths) + margin
    values = ", ".join(str(length) for length in lengths)
    path.write_text(
        f"localparam int CHAINS = {len(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{values}}};\n"
        f"localparam int PATTERN_LENGTH = {pattern_length};\n"
        f"localparam real SHIFT_PERIOD = {SHIFT_PERIOD};\n")
    return pattern_length


def write_dut(path, top, ports, chains):
    names = {name for _, name, _ in ports}
    missing = sorted(TEST_PINS - names)
    if missing:
        fail(f"{top} has no ports {missing}")
    widths = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out"):
        if widths[name] != chains:
            fail(f"{name} has {widths[name]} bits for {chains} chains")

    lines = []
    functional = [(name, width) for direction, name, width in ports
                  if direction == "input" and name not in TEST_PINS]
    for name, width in functional:
        lines.append(f"logic [{width - 1}:0] {name};")
    lines.append("")
    lines.append(f"{top} dut (")
    connections = [f"  .{name} ({name if direction == 'input' or name == 'scan_out' else ''})"
                   for direction, name, _ in ports]
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")
    # The functional inputs change in every cycle, to show that no chain depends on them.
    lines.append("task automatic drive_functional_inputs();")
    for name, width in functional:
        words = (width + 31) // 32
        lines.append(f"  {name} = {width}'({{{', '.join(['$urandom'] * words)}}});")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in (args.netlist, args.chain_file):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    cell_models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"

    # RUN-TIME COPIES
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("primitives.v", "sky130_fd_sc_hd.v"):
        if not (cell_models / name).is_file():
            fail(f"no cell model {cell_models / name}")
        shutil.copyfile(cell_models / name, work / name)

    # GENERATED SOURCES
    lengths = read_chains(args.chain_file)
    top, ports = read_ports(args.netlist)
    pattern_length = write_config(work / "scan_shift_config.svh", lengths, args.margin)
    write_dut(work / "scan_shift_dut.svh", top, ports, len(lengths))
    renamed = copy_netlist(args.netlist, work / "netlist.v")
    guards = write_sequential_models((work / "netlist.v").read_text(), work / "sequential_models.v")
    print(f"scan_shift: {len(guards)} sequential cells modelled behaviourally")
    print(f"scan_shift: {len(lengths)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"pattern of {pattern_length} bits, seed {args.seed}, {renamed} instances renamed")

    # BUILD
    # The kit's models are functional and zero-delay. Registers update after the clock tree
    # has settled in Verilator's scheduling, so no edge races a buffered clock.
    object_dir = work / "obj_dir"
    if object_dir.exists():
        shutil.rmtree(object_dir)
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
        "-DFUNCTIONAL", "-DUNIT_DELAY=", *[f"-D{guard}" for guard in guards],
        # The netlist's evaluation functions are split and built with little optimisation,
        # since a build of the whole final netlist at the default -Os took over 30 minutes.
        "--output-split-cfuncs", "2000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
        "--top-module", "scan_shift_tb", "--Mdir", str(object_dir), "-o", "scan_shift_sim",
        "-I" + str(work),
        str(work / "primitives.v"), str(work / "sky130_fd_sc_hd.v"),
        str(work / "sequential_models.v"), str(SCRIPT_DIR / "sram_stubs.v"), str(work / "netlist.v"), str(SCRIPT_DIR / "scan_shift_tb.sv"),
    ]
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((work / "build.log").read_text()[-3000:])
        fail(f"verilator build failed, see {work / 'build.log'}")

    # SIMULATION
    # Every register and latch starts from a random value, so a scan output that still
    # depends on the start state after its chain is flushed shows as a mismatch.
    simulation = [str(object_dir / "scan_shift_sim"), f"+seed={args.seed}",
                  "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    with open(work / "sim.log", "w") as log:
        status = subprocess.run(simulation, stdout=log, stderr=subprocess.STDOUT).returncode
    output = (work / "sim.log").read_text()
    results = [line for line in output.splitlines() if re.match(r"^chain \d+:", line)]
    for line in results:
        print(line)
    if status != 0:
        fail(f"simulation exited with {status}, see {work / 'sim.log'}")
    if len(results) != len(lengths):
        fail(f"{len(results)} chain results for {len(lengths)} chains, see {work / 'sim.log'}")
    if "SCAN SHIFT PASS" not in output.splitlines() or any(not line.endswith(": PASS") for line in results):
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
