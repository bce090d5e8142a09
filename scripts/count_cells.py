#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.32
INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a flat netlist by unit and threshold voltage.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    units = collections.Counter()
    flops = collections.Counter()
    thresholds = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            unit = unit_of(name)
            units[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                flops[unit] += 1
            threshold = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            thresholds[threshold.group(1) if threshold else "macro"] += 1

    total = sum(units.values())
    print(f"{'unit':<28}{'cells':>8}{'flops':>8}{'share':>8}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<28}{count:>8}{flops[unit]:>8}{100 * count / total:>7.1f}%")
    print(f"{'total':<28}{total:>8}{sum(flops.values()):>8}")
    print()
    for threshold in ("R", "L", "SL", "macro"):
        print(f"{threshold:<8}{thresholds[threshold]:>8}{100 * thresholds[threshold] / total:>7.1f}%")
    share = thresholds["SL"] / total
    if share > SLVT_LIMIT:
        print(f"SLVT cells are {100 * share:.1f}% of all, over {100 * SLVT_LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
