#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, decap and tap cells carry no logic, and fill and decap are placed again after any change.
# Taps are fixed with the floorplan at the pitch that the well ties need, so an ECO must leave every
# one of them where it is: a tap that is new, moved, flipped, swapped or removed fails the count.
PHYSICAL_KINDS = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("taps", re.compile(r"^TAPCELL")))
TAP_LIST_LIMIT = 20
# The register masters of the cell library: flip-flops, scan flip-flops, latches and clock gates.
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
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


def nets(path):
    """Each net of the DEF's NETS section: its name, its (instance, pin) pairs and whether it is a clock net."""
    found = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                found = True
                continue
            if line.startswith("END NETS"):
                break
            if not found:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split("+", 1)[0]
            match = re.match(r"\s*-\s+(\S+)", head)
            if not match:
                sys.exit(f"eco_count: unparsed net in {path}: {head[:80]}")
            pins = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if instance != "PIN"]
            yield match.group(1), pins, bool(re.search(r"\+\s+USE\s+CLOCK\b", text))
    if not found:
        sys.exit(f"eco_count: {path} has no NETS section")


def connections(path):
    """(instance, pin) -> net from the NETS section of a DEF."""
    return {key: name for name, pins, _ in nets(path) for key in pins}


def clock_cells(path):
    """Every instance on a net that the DEF marks USE CLOCK: the tree's cells and the sinks they clock."""
    clocked = [pins for _, pins, clock in nets(path) if clock]
    if not clocked:
        sys.exit(f"eco_count: {path} has no clock net (USE CLOCK)")
    return {instance for pins in clocked for instance, _ in pins}


def kind(master):
    for label, pattern in PHYSICAL_KINDS:
        if pattern.match(master):
            return label
    return "logic"


def place(cell):
    return f"( {cell[1]} {cell[2]} ) {cell[3]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the layout before the ECO (DEF)")
    parser.add_argument("--final", required=True, help="the layout after the ECO (DEF)")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--level", default="opm_top")
    parser.add_argument("--write-except", help="writes the removed and moved cells as a sign-off [frozen] except list")
    parser.add_argument("--metal-only", action="store_true",
                        help="a metal-only change: no cell, fill included, may be added, removed, resized or moved")
    parser.add_argument("--used", help="the spares that the change took into use (CSV: instance,use)")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    logic = {name for name, cell in start.items() if kind(cell[0]) == "logic"}
    final_logic = {name for name, cell in final.items() if kind(cell[0]) == "logic"}

    added = sorted(final_logic - logic)
    removed = sorted(logic - final_logic)
    kept = logic & final_logic
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
    disturbed = set(added) | set(removed) | set(resized) | set(moved)

    # THE CLOCK TREE
    # Its cells and sinks and every register stay as they were: none may be added, removed,
    # resized or moved.
    frozen = clock_cells(args.start) | {name for name in logic if REGISTER.match(start[name][0])}
    final_frozen = clock_cells(args.final) | {name for name in final_logic if REGISTER.match(final[name][0])}
    tree_faults = {
        "added": sorted(final_frozen - set(start)),
        "removed": sorted(frozen - set(final)),
        "resized": sorted(name for name in frozen & kept if start[name][0] != final[name][0]),
        "moved": sorted(name for name in frozen & kept if start[name][1:] != final[name][1:]),
    }
    registers_resized = [name for name in tree_faults["resized"] if REGISTER.match(start[name][0])]

    # PHYSICAL CELLS
    physical = {}
    for label, _ in PHYSICAL_KINDS:
        before = {name: cell for name, cell in start.items() if kind(cell[0]) == label}
        after = {name: cell for name, cell in final.items() if kind(cell[0]) == label}
        physical[label] = {
            "before": before,
            "after": after,
            "new": sorted(set(after) - set(before)),
            "changed": sorted(name for name in set(after) & set(before) if after[name] != before[name]),
            "removed": sorted(set(before) - set(after)),
        }

    share = 100.0 * len(disturbed) / len(logic)
    print(f"{args.level}: {len(logic)} instances before the ECO (fill, decap and taps not counted)")
    print(f"{args.level}: {len(added)} added, {len(removed)} removed, {len(resized)} resized "
          f"({len(registers_resized)} of them registers), {len(moved)} moved; "
          f"{len(disturbed)} disturbed, {share:.2f}% against {args.limit_pct:.1f}%")
    print(f"{args.level}: clock tree: {len(frozen)} cells, sinks and registers before the ECO; "
          + ", ".join(f"{len(names)} {label}" for label, names in tree_faults.items()))
    for label in ("fill", "decap"):
        cells = physical[label]
        print(f"{args.level}: {label}: {len(cells['before'])} before, {len(cells['after'])} after; "
              f"{len(cells['new']) + len(cells['changed'])} new or in new places, {len(cells['removed'])} removed")
    taps = physical["taps"]
    print(f"{args.level}: taps: {len(taps['before'])} before, {len(taps['after'])} after; "
          f"{len(taps['new'])} new, {len(taps['changed'])} moved or changed, {len(taps['removed'])} removed")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"{args.level}: {label}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    faults = []
    if args.write_except:
        names = sorted(set(removed) | set(moved))
        # A register or a cell of the clock tree never stands in the list: sign-off's clock_tree
        # item must judge every one of them.
        barred = [name for name in names if name in frozen]
        faults += [f"the except list would hold {name}, a clock-tree cell or register" for name in barred][:TAP_LIST_LIMIT]
        if len(barred) > TAP_LIST_LIMIT:
            faults.append(f"{len(barred) - TAP_LIST_LIMIT} more clock-tree cells or registers not listed")
        if barred:
            print(f"{args.level}: except list not written: {len(barred)} of its {len(names)} cells stand in the "
                  "clock tree or are registers")
    if args.write_except and not faults:
        with open(args.write_except, "w") as handle:
            handle.write(f"# Generated by make top-b-except (scripts/eco_count.py) from the ECO's layout; do not edit.\n"
                         f"# The {len(removed)} cells that the ECO removed and the {len(moved)} that it moved.\n"
                         "[frozen]\nexcept = [\n")
            handle.write("".join(f"  '{name.replace(chr(92), '')}',\n" for name in names))
            handle.write("]\n")

    # CONNECTIONS
    if args.metal_only:
        before_pins = connections(args.start)
        after_pins = connections(args.final)
        rewired = sorted({key[0] for key in set(before_pins) | set(after_pins) if before_pins.get(key) != after_pins.get(key)})
        used = []
        if args.used:
            used = [line.split(",")[0] for line in open(args.used).read().split("\n")[1:] if line.strip()]
        print(f"{args.level}: {len(rewired)} instances with changed connections, {len(used)} of them spares taken into use")
        for name in used:
            print(f"{args.level}: spare taken into use: {name}")
        others = [name for name in rewired if name.replace(chr(92), "") not in used]
        if others:
            print(f"{args.level}: other rewired instances: {' '.join(others)}")
        unchanged = [name for name in used if name not in {r.replace(chr(92), "") for r in rewired}]
        faults += [f"spare {name} is listed as taken into use but its connections did not change" for name in unchanged]
        faults += [f"{label} {name}" for label, names in (("added", added), ("removed", removed), ("resized", resized),
                                                          ("moved", moved)) for name in names][:TAP_LIST_LIMIT]
        for label in ("fill", "decap"):
            cells = physical[label]
            faults += [f"{label} {name} new or moved" for name in cells["new"] + cells["changed"]][:TAP_LIST_LIMIT]
            faults += [f"{label} {name} removed" for name in cells["removed"]][:TAP_LIST_LIMIT]

    # VERDICT
    for label, names in tree_faults.items():
        faults += [f"clock-tree cell or register {name} {label}" for name in names][:TAP_LIST_LIMIT]
        if len(names) > TAP_LIST_LIMIT:
            faults.append(f"{len(names) - TAP_LIST_LIMIT} more clock-tree cells or registers {label}, not listed")
    if share > args.limit_pct:
        faults.append(f"{len(disturbed)} disturbed instances are {share:.2f}% of {len(logic)}, over {args.limit_pct:.1f}%")
    tap_faults = [f"tap {name} new at {place(taps['after'][name])}" for name in taps["new"]]
    for name in taps["changed"]:
        before, after = taps["before"][name], taps["after"][name]
        if before[0] != after[0]:
            tap_faults.append(f"tap {name} changed from {before[0]} to {after[0]}")
        if before[1:3] != after[1:3]:
            tap_faults.append(f"tap {name} moved from {place(before)} to {place(after)}")
        elif before[3] != after[3]:
            tap_faults.append(f"tap {name} flipped from {before[3]} to {after[3]} at {place(after)}")
    tap_faults += [f"tap {name} removed from {place(taps['before'][name])}" for name in taps["removed"]]
    faults += tap_faults[:TAP_LIST_LIMIT]
    if len(tap_faults) > TAP_LIST_LIMIT:
        faults.append(f"{len(tap_faults) - TAP_LIST_LIMIT} more tap faults not listed")
    for fault in faults:
        print(f"FAIL: {args.level}: {fault}")
    if faults:
        print("eco count: FAIL")
        return 1
    print("eco count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
