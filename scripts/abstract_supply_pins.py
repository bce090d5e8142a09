#!/usr/bin/env python3
# The top joins the partition on its M6 straps only. Shapes on other layers leave the supply
# pins and stay covered by the abstract's full-size obstructions.

import argparse
import re
import sys


def fail(message):
    print(f"abstract_supply_pins: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--supply", action="append", default=[])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    supplies = args.supply or ["VDD", "VSS"]

    lines = open(args.source).read().splitlines()
    output = []
    kept = {name: 0 for name in supplies}
    dropped = {name: {} for name in supplies}
    obstruction_layers = set()
    pin = None
    layer = None
    in_port = False
    in_obs = False

    for line in lines:
        words = line.split()
        head = words[0] if words else ""

        # PIN AND OBSTRUCTION BLOCKS
        if head == "PIN" and len(words) > 1:
            pin = words[1] if words[1] in supplies else None
        elif head == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif head == "OBS":
            in_obs = True
        if in_obs and head == "LAYER":
            layer = words[1]
        if in_obs and head == "RECT":
            obstruction_layers.add(layer)
        if in_obs and head == "END" and len(words) == 1:
            in_obs = False

        if not pin:
            output.append(line)
            continue

        # SUPPLY PIN SHAPES
        if head == "PORT":
            in_port = True
            layer = None
        elif head == "END" and len(words) == 1 and in_port:
            in_port = False
        elif in_port and head == "LAYER":
            layer = words[1]
            if layer != args.layer:
                continue
        elif in_port and head in ("RECT", "POLYGON"):
            if layer is None:
                fail(f"shape of {pin} before any layer: {line.strip()}")
            if layer != args.layer:
                dropped[pin][layer] = dropped[pin].get(layer, 0) + 1
                continue
            kept[pin] += 1
        elif in_port and head not in ("",) and not re.match(r"^(CLASS|VIA)\b", head):
            fail(f"unexpected line in the port of {pin}: {line.strip()}")
        output.append(line)

    for name in supplies:
        if not kept[name]:
            fail(f"{name} has no shape on {args.layer}")
        for layer in dropped[name]:
            if layer not in obstruction_layers:
                fail(f"{name} shapes on {layer} dropped, but {layer} has no obstruction")

    open(args.target, "w").write("\n".join(output) + "\n")
    for name in supplies:
        removed = ", ".join(f"{count} on {layer}" for layer, count in sorted(dropped[name].items())) or "none"
        print(f"{name}: {kept[name]} shapes kept on {args.layer}; dropped {removed}")


if __name__ == "__main__":
    main()
