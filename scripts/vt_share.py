#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
# Fill, tap and end-cap cells carry no logic and are not counted.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count(path):
    cells = 0
    slvt = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if "_ASAP7_75t_" not in master or PHYSICAL.match(master):
                continue
            cells += 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
    if cells == 0:
        raise SystemExit(f"vt share: no standard cell found in {path}")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--copies", action="append", default=[], help="DEF=N: a level placed N times")
    args = parser.parse_args()

    total_cells = 0
    total_slvt = 0
    failed = False
    for entry in args.copies:
        path, copies = entry.rsplit("=", 1)
        cells, slvt = count(path)
        share = 100.0 * slvt / cells
        verdict = "FAIL" if share > args.limit else "pass"
        failed |= share > args.limit
        print(f"{verdict}  {path}: {slvt} of {cells} cells SLVT, {share:.1f}%")
        total_cells += cells * int(copies)
        total_slvt += slvt * int(copies)
    share = 100.0 * total_slvt / total_cells
    failed |= share > args.limit
    print(f"{'FAIL' if share > args.limit else 'pass'}  whole block: {total_slvt} of {total_cells} cells SLVT, {share:.1f}% (limit {args.limit}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
