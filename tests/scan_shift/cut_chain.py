import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--report", required=True, help="the stitching report")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    flops = [line.split(None, 1)[1].strip().replace("\\", "")
             for line in open(arguments.report) if line.split() and int(line.split()[0]) == arguments.chain]
    victim = flops[len(flops) // 2]
    text = open(arguments.netlist).read()

    # Escaped or plain, the name is followed by the connection list.
    header = re.compile(r"\s(?:\\" + re.escape(victim) + r"|" + re.escape(victim) + r")\s+\(")
    match = header.search(text)
    if match is None:
        sys.exit(f"cut: {victim} not found in {arguments.netlist}")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statement)
    if count != 1:
        sys.exit(f"cut: {victim} has no single SI pin")
    open(arguments.output, "w").write(text[:match.end()] + cut + text[end:])
    print(f"cut: chain {arguments.chain} at flop {len(flops) // 2} of {len(flops)}, {victim}")


if __name__ == "__main__":
    main()
