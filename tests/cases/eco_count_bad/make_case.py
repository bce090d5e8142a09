#!/usr/bin/env python3
# Writes start.def and final.def here: 100 cells and ten fillers, of which the ECO adds one, removes
# one, resizes one and moves two, 5% against the 3% limit. Run from the repository's root.
CASE = "tests/cases/eco_count_bad"


def write(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN opm_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in cells]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


start = [(f"cell_{index}", "BUFx2_ASAP7_75t_R", 1000 * index, 0) for index in range(100)]
start += [(f"FILLER_0_{index}", "FILLER_ASAP7_75t_R", 1000 * index, 270) for index in range(10)]

final = []
for name, master, x, y in start:
    if name == "cell_7":
        continue
    if name in ("cell_1", "cell_2"):
        x += 54
    if name == "cell_3":
        master = "BUFx4_ASAP7_75t_R"
    final.append((name, master, x, y))
final.append(("hold_new", "BUFx2_ASAP7_75t_R", 50000, 540))

write(f"{CASE}/start.def", start)
write(f"{CASE}/final.def", final)
