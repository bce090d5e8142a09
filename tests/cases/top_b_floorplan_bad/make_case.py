#!/usr/bin/env python3
# Writes opm_top.def here: stepping A's bad case with the result pins at their stepping B places
# from eco/pins_b.csv, and three faults planted on top. Run from the repository's root.
import csv
import re

CASE = "tests/cases/top_b_floorplan_bad"
SOURCE = "tests/cases/top_floorplan_bad/opm_top.def"

with open("eco/pins_b.csv") as handle:
    rows = csv.DictReader(line for line in handle if not line.startswith("#"))
    places = {row["port"]: round(float(row["x"]) * 1000) for row in rows if row["port"].startswith("result_")}

# FAULTS
# result_data[10] and [11] swapped, result_data[63] past the free 40 um, tap_data[3] one track east.
places["result_data[10]"], places["result_data[11]"] = places["result_data[11]"], places["result_data[10]"]
places["result_data[63]"] = 45036
shifted = {"tap_data[3]": 48}

lines = []
for line in open(SOURCE):
    match = re.match(r"(\s*- (\S+) .*\+ FIXED \( )(\d+)( \d+ \) N ;)", line)
    if match and match.group(2) in places:
        line = f"{match.group(1)}{places[match.group(2)]}{match.group(4)}\n"
    elif match and match.group(2) in shifted:
        line = f"{match.group(1)}{int(match.group(3)) + shifted[match.group(2)]}{match.group(4)}\n"
    lines.append(line)
with open(f"{CASE}/opm_top.def", "w") as handle:
    handle.write("".join(lines))
