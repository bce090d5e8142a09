#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, decap and tap cells carry no logic, and fill is placed again after any change.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_count: {path} has no COMPONENTS section")
    declared = int(text[start:].split()[1])
    cells = {}
    for statement in text[text.index(";", start) + 1:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement + ";")
        if not match:
            sys.exit(f"eco_count: unparsed component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            sys.exit(f"eco_count: {name} in {path} is not placed")
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if len(cells) != declared:
        sys.exit(f"eco_count: {path} declares {declared} components and holds {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the layout before the ECO (DEF)")
    parser.add_argument("--final", required=True, help="the layout after the ECO (DEF)")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--level", default="opm_top")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    logic = {name for name, cell in start.items() if not PHYSICAL_ONLY.match(cell[0])}
    final_logic = {name for name, cell in final.items() if not PHYSICAL_ONLY.match(cell[0])}

    added = sorted(final_logic - logic)
    removed = sorted(logic - final_logic)
    kept = logic & final_logic
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
    disturbed = set(added) | set(removed) | set(resized) | set(moved)
    fill_changed = sum(1 for name, cell in final.items()
                       if PHYSICAL_ONLY.match(cell[0]) and start.get(name) != cell)

    share = 100.0 * len(disturbed) / len(logic)
    print(f"{args.level}: {len(logic)} instances before the ECO (fill, decap and taps not counted)")
    print(f"{args.level}: {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved; {len(disturbed)} disturbed, {share:.2f}% against {args.limit_pct:.1f}%")
    print(f"{args.level}: {fill_changed} fill, decap or tap cells new or in new places")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"{args.level}: {label}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    if share > args.limit_pct:
        print(f"FAIL: {args.level}: {len(disturbed)} disturbed instances are {share:.2f}% of {len(logic)}, "
              f"over {args.limit_pct:.1f}%")
        print("eco count: FAIL")
        return 1
    print("eco count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
