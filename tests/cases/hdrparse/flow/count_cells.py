import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: count_cells.py synth_stat.txt")

total = None
counts = {}
with open(sys.argv[1]) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells" and total is None:
            total = int(fields[0])
        elif len(fields) == 3 and re.fullmatch(r"sg13g2_\w+", fields[2]):
            counts[fields[2]] = counts.get(fields[2], 0) + int(fields[0])

if total is None or not counts:
    sys.exit(f"{sys.argv[1]}: no cell table")
if sum(counts.values()) != total:
    sys.exit(f"{sys.argv[1]}: cell types add up to {sum(counts.values())}, not {total}")

buffers = sum(n for name, n in counts.items() if name.startswith("sg13g2_buf_"))
ties = sum(n for name, n in counts.items() if name.startswith("sg13g2_tie"))
flops = sum(n for name, n in counts.items() if re.match(r"sg13g2_s?df", name))
print(f"cells {total}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"logic {total - buffers - ties}")
print(f"flops {flops}")
