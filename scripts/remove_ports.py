#!/usr/bin/env python3
import argparse
import re
import sys

# Escaped names and comments are blanked out in a copy of the text before it is searched, so
# that a bracket or semicolon inside them cannot end a statement. Edits go to the original.
HIDDEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)")
END_MODULE = re.compile(r"\bendmodule\b")
DECLARATION = re.compile(r"\b(input|output|inout|wire)\b([^;]*);")
DECLARED_NAMES = re.compile(r"^\s*(?:(?:wire|reg|logic|tri)\s+)?(?:signed\s+)?(\[[^\]]*\]\s*)?(\S.*?)\s*$", re.S)


def blank(match):
    return " " * len(match.group())


def split_list(text, masked, start, end):
    """The items of a comma-separated span, taken from the original text."""
    items = []
    for piece in re.finditer(r"[^,]+", masked[start:end]):
        item = text[start + piece.start():start + piece.end()].strip()
        if item:
            items.append(item + " " if item.startswith("\\") else item)
    return items


def header_span(masked, start):
    """The span of the port list between the brackets after the module name."""
    opening = masked.index("(", start)
    closing = masked.index(")", opening)
    if not re.match(r"\s*;", masked[closing + 1:]):
        return None
    return opening + 1, closing


def remove_ports(text, ports):
    masked = HIDDEN.sub(blank, text)
    modules = list(MODULE.finditer(masked))
    if len(modules) != 1:
        return None, [f"the netlist holds {len(modules)} modules, and only a flat one is handled"]
    module = modules[0]
    name = module.group(1)
    span = header_span(masked, module.end())
    if span is None:
        return None, [f"{name} has no plain port list"]
    listed = split_list(text, masked, *span)
    if any(re.search(r"\b(input|output|inout)\b", port) for port in listed):
        return None, [f"{name} declares its ports in its header, which is not handled"]
    body_end = END_MODULE.search(masked, span[1])
    body_end = body_end.start() if body_end else len(masked)

    faults = []
    faulted = set()
    for port in ports:
        if port not in listed:
            faults.append(f"{port} is not a port of {name}")
            faulted.add(port)

    # Each port's own declaration becomes a wire, unless a wire of that name is declared already.
    wires = set()
    edits = []
    for match in DECLARATION.finditer(masked, span[1], body_end):
        kind = match.group(1)
        parsed = DECLARED_NAMES.match(match.group(2))
        if parsed is None:
            continue
        names = split_list(text, masked, match.start(2) + parsed.start(2), match.end(2))
        if kind == "wire":
            wires.update(names)
            continue
        chosen = [word for word in names if word in ports]
        for word in chosen:
            if kind != "output":
                faults.append(f"{word} is an {kind}, not an output")
                faulted.add(word)
        if chosen and kind == "output":
            edits.append((match, parsed, names, chosen))

    declared = {word for _, _, _, chosen in edits for word in chosen}
    for port in ports:
        if port not in declared and port not in faulted:
            faults.append(f"{port} is listed in the header of {name} but never declared")
    if faults:
        return None, faults

    # Edits run from the end of the file back, so that earlier spans stay valid.
    result = text
    for match, parsed, names, chosen in reversed(edits):
        width = parsed.group(1) or ""
        kept = [word for word in names if word not in chosen]
        statements = []
        if kept:
            statements.append(text[match.start():match.start(2)] + " " + width + ", ".join(kept) + ";")
        statements += [f"wire {width}{word};" for word in chosen if word not in wires]
        result = result[:match.start()] + "\n ".join(statements) + result[match.end():]
    kept_ports = [port for port in listed if port not in ports]
    result = result[:span[0]] + ",\n    ".join(kept_ports) + result[span[1]:]
    return result, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True, help="an output to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    result, faults = remove_ports(text, arguments.port)
    if faults:
        for fault in faults:
            print(f"remove_ports: {arguments.netlist}: {fault}", file=sys.stderr)
        sys.exit(1)
    with open(arguments.output, "w") as output:
        output.write(result)
    print(f"remove_ports: {', '.join(arguments.port)} made wires in {arguments.output}")


if __name__ == "__main__":
    main()
