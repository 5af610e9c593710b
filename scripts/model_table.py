#!/usr/bin/env python3
"""Port timing of the hand-off Liberty models, by interface, as a table for the integration notes."""

import argparse
import re
import sys
from pathlib import Path

# Each row: label, port pattern, arc. Setup and hold are the largest constraint over the
# interface's input pins; clock-to-output is the range over its output pins at the load below,
# interpolated in the model's load table; the tree path is the largest max_clock_tree_path.
ROWS = [
    ("ingest inputs, setup and hold", r"ing\d_(data|valid)", "constraint"),
    ("``ingN_ready``, clock to output", r"ing\d_ready", "output"),
    ("AXI4 inputs, setup and hold", r"axi_\w+", "constraint"),
    ("AXI4 outputs, clock to output", r"axi_\w+", "output"),
    ("east inputs, setup and hold", r"(dsc|hdr)_\w+", "constraint"),
    ("east outputs, clock to output", r"(dsc|hdr)_\w+", "output"),
    ("ring inputs, setup and hold", r"ring_in_\w+", "constraint"),
    ("ring outputs, clock to output", r"ring_out_\w+", "output"),
    ("``clk`` tree path, largest", r"clk", "tree"),
    ("``ring_clk`` tree path, largest", r"ring_clk", "tree"),
]
LOAD = 0.020                                   # pF, the SDC's port load


def fail(message):
    print(f"model_table: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+(?:[eE]-?\d+)?", text)]


def interpolate(index, values, x):
    if len(index) != len(values) or len(index) < 2:
        fail(f"table of {len(values)} values on {len(index)} loads")
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if x <= high or position == len(index) - 2:
            return values[position] + (values[position + 1] - values[position]) * (x - low) / (high - low)
    return values[-1]


def read_model(path):
    """Pin name -> list of (timing_type, {table name: values}) from one Liberty file."""
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            tables = {}
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]*)"\)', table.group(2))
                values = re.search(r'values\("([^"]*)"\)', table.group(2))
                if values:
                    tables[table.group(1)] = (numbers(index.group(1)) if index else [], numbers(values.group(1)))
            arcs.append((kind.group(1) if kind else "combinational", tables))
        pins[name] = arcs
    if not pins:
        fail(f"no pin in {path}")
    return pins


def row_value(pins, pattern, arc):
    matched = {name: arcs for name, arcs in pins.items() if re.fullmatch(pattern + r"(\[\d+\])?", name)}
    if arc == "constraint":
        setup = [max(values) for arcs in matched.values() for kind, tables in arcs if kind == "setup_rising"
                 for _, values in tables.values()]
        hold = [max(values) for arcs in matched.values() for kind, tables in arcs if kind == "hold_rising"
                for _, values in tables.values()]
        if not setup or not hold:
            return None
        return f"{max(setup):.2f}, {max(hold):.2f}"
    if arc == "output":
        delays = [max(interpolate(*tables[name], LOAD) for name in ("cell_rise", "cell_fall") if name in tables)
                  for arcs in matched.values() for kind, tables in arcs if kind == "rising_edge"]
        if not delays:
            return None
        return f"{min(delays):.2f} to {max(delays):.2f}"
    paths = [max(values) for arcs in matched.values() for kind, tables in arcs if kind == "max_clock_tree_path"
             for _, values in tables.values()]
    return f"{max(paths):.2f}" if paths else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty files, one column each, named by corner")
    args = parser.parse_args()
    corners = [re.sub(r"^foyer_t2_|\.lib$", "", Path(path).name) for path in args.models]
    models = [read_model(path) for path in args.models]
    label_width = max(len(label) for label, _, _ in ROWS)
    cells = []
    for label, pattern, arc in ROWS:
        values = [row_value(pins, pattern, arc) for pins in models]
        if any(value is None for value in values):
            fail(f"no {arc} arc for {label}")
        cells.append([label] + values)
    widths = [label_width] + [max(len(corner), max(len(row[column + 1]) for row in cells))
                              for column, corner in enumerate(corners)]
    rule = "  ".join("=" * width for width in widths)
    print(f".. Generated by scripts/model_table.py from {', '.join(Path(path).name for path in args.models)}")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["interface, arc (ns)"] + corners, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
