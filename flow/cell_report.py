import re
import sys

stat_path, cells_stat_path, report_path = sys.argv[1], sys.argv[2], sys.argv[3]

# CELL COUNTS FROM THE YOSYS STATISTICS
counts = {}
for line in open(stat_path):
    match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(sky130_\w+)\s*$", line)
    if match:
        counts[match.group(3)] = int(match.group(1))
if not counts:
    sys.exit(f"{stat_path}: no cell lines found")

# CELL CLASSES
classes = {
    "buffers": r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+",
    "ties": r"sky130_fd_sc_hd__conb_\d+",
    "flip-flops": r"sky130_fd_sc_hd__s?e?df\w+_\d+",
    "clock gates": r"sky130_fd_sc_hd__s?dlclkp_\d+",
    "macros": r"sky130_sram_\w+",
}
members = {label: [cell for cell in counts if re.fullmatch(pattern, cell)] for label, pattern in classes.items()}
total = sum(counts.values())
count_of = {label: sum(counts[cell] for cell in cells) for label, cells in members.items()}
logic = total - count_of["buffers"] - count_of["ties"] - count_of["macros"]
area_match = re.search(r"Chip area for module \S+: ([\d.]+)", open(cells_stat_path).read())
if not area_match:
    sys.exit(f"{cells_stat_path}: no chip area line found")
cell_area = float(area_match.group(1))

with open(report_path, "w") as report:
    report.write(f"{'logic cells (no buffers, ties or macros)':44s} {logic:10d}\n")
    for label in ("flip-flops", "clock gates", "buffers", "ties", "macros"):
        report.write(f"{label:44s} {count_of[label]:10d}\n")
    report.write(f"{'total cells':44s} {total:10d}\n")
    report.write(f"{'standard-cell area (um2)':44s} {cell_area:10.0f}\n")
print(open(report_path).read(), end="")
