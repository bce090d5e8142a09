import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.))",
                   re.S)


# PARSING
def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, name, number, symbol = match.groups()
        if comment:
            continue
        if escaped:
            yield "\\" + escaped[1:]
        elif name:
            yield name
        elif number:
            yield number
        elif symbol and not symbol.isspace():
            yield symbol


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name -> (direction, msb, lsb)
        self.wires = {}           # name -> (msb, lsb)
        self.instances = []       # (master, name, {pin: [bits, msb first]})
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        width = self.ports.get(name) or self.wires.get(name)
        if width is None or width[-2] is None:
            return [name]
        msb, lsb = width[-2], width[-1]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse(path):
    stream = list(tokens(open(path).read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return stream[position]

    def width():
        if peek() != "[":
            return None, None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        if "'" in token:
            return ["constant"] * int(token.split("'")[0] or 32)
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                take(":")
                low = take()
                take("]")
                step = -1 if int(index) >= int(low) else 1
                return [f"{token}[{bit}]" for bit in range(int(index), int(low) + step, step)]
            take("]")
            return [f"{token}[{index}]"]
        return module.bits(token)

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb, lsb = width()
                names = [take()]
                while take() == ",":
                    names.append(take())
                for name in names:
                    if keyword == "wire":
                        module.wires[name] = (msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                name = take()
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


# TRACING
class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}
        self.faults = []

    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]

        # Edges through buffers and inverters, and the scan endpoints on each net.
        edges = defaultdict(list)
        endpoints = defaultdict(list)
        flops = {}
        blocks = {}
        for master, instance, pins in module.instances:
            if PLAIN_FLOP.match(master):
                self.faults.append(f"{name} {instance} is a {master}, not a scan flop")
            elif SCAN_FLOP.match(master):
                flops[instance] = pins
                if pins.get("SI"):
                    endpoints[pins["SI"][0]].append(("flop", instance, None))
            elif BUFFER.match(master) or INVERTER.match(master):
                if pins.get("A") and pins.get("Y"):
                    edges[pins["A"][0]].append((pins["Y"][0], bool(INVERTER.match(master))))
            elif master in self.modules:
                blocks[instance] = (master, pins)
                block_bits = self.modules[master].bits("scan_in")
                for bit, net in zip(block_bits, pins.get("scan_in", [])):
                    endpoints[net].append(("block", instance, int(bit.split("[")[1][:-1])))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                edges[source].append((target, False))
        for bit in module.bits("scan_out"):
            endpoints[bit].append(("port", bit, int(bit.split("[")[1][:-1])))

        def output_net(kind, instance, index):
            if kind == "flop":
                return (flops[instance].get("QN") or [None])[0]
            master, pins = blocks[instance]
            connected = dict(zip(self.modules[master].bits("scan_out"), pins.get("scan_out", [])))
            return connected.get(f"scan_out[{index}]")

        def follow(net):
            reached = []
            inverted = {net: False}
            queue = [net]
            while queue:
                current = queue.pop()
                reached.extend((endpoint, inverted[current]) for endpoint in endpoints.get(current, []))
                for target, inverts in edges.get(current, []):
                    if target not in inverted:
                        inverted[target] = inverted[current] ^ inverts
                        queue.append(target)
            return reached

        chains = {}
        seen_flops = defaultdict(list)
        seen_blocks = defaultdict(list)
        for chain in sorted(int(bit.split("[")[1][:-1]) for bit in module.bits("scan_in")):
            start = f"scan_in[{chain}]"
            own = []
            length = 0
            inverted = False
            net = start
            complete = False
            while net is not None:
                reached = follow(net)
                if len(reached) != 1:
                    where = own[-1] if own else start
                    what = "ends" if not reached else f"forks to {len(reached)} endpoints"
                    self.faults.append(f"{name} chain {chain} {what} after {length} flops, at {where}")
                    break
                (kind, instance, index), through = reached[0]
                inverted ^= through
                if kind == "port":
                    if index != chain:
                        self.faults.append(f"{name} chain {chain} leaves at scan_out[{index}]")
                    complete = True
                    break
                if kind == "flop":
                    if seen_flops[instance]:
                        self.faults.append(f"{name} chain {chain} loops at {instance}")
                        break
                    seen_flops[instance].append(chain)
                    own.append(instance)
                    length += 1
                    inverted ^= True
                else:
                    if seen_blocks[(instance, index)]:
                        self.faults.append(f"{name} chain {chain} loops at {instance} chain {index}")
                        break
                    seen_blocks[(instance, index)].append(chain)
                    inner = self.trace(blocks[instance][0])[index]
                    if not inner["complete"]:
                        self.faults.append(f"{name} chain {chain} runs through broken {instance} chain {index}")
                    length += inner["length"]
                    inverted ^= inner["inverted"]
                net = output_net(kind, instance, index)
            chains[chain] = {"own": own, "length": length, "inverted": inverted, "complete": complete}

        # Every scan flop and every chain of a block on exactly one chain.
        missing = [instance for instance in flops if not seen_flops[instance]]
        if missing:
            shown = ", ".join(missing[:4]) + (", ..." if len(missing) > 4 else "")
            self.faults.append(f"{name} has {len(missing)} scan flops on no chain ({shown})")
        for instance, (master, _) in blocks.items():
            for index in range(len(self.modules[master].bits("scan_in"))):
                if not seen_blocks[(instance, index)]:
                    self.faults.append(f"{name} {instance} chain {index} is on no chain")
        self.results[name] = chains
        return chains


def read_report(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.strip():
            chain, instance = line.split(None, 1)
            chains[int(chain)].append(instance.strip().replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="the stitching report of a module")
    parser.add_argument("--header", required=True, help="chain lengths for the testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        modules.update(parse(path))
    chains = Chains(modules)
    top = chains.trace(arguments.top)

    # Order and length of each chain against the stitching report.
    own_report = {}
    for entry in arguments.report:
        name, path = entry.split("=", 1)
        report = read_report(path)
        if name == arguments.top:
            own_report = report
        traced = chains.trace(name)
        for chain, result in traced.items():
            flops = [instance.lstrip("\\") for instance in result["own"]]
            expected = report.get(chain, [])
            if not result["complete"] or flops == expected:
                continue
            fault = f"{name} chain {chain} holds {len(flops)} flops, the report {len(expected)}"
            if len(flops) == len(expected):
                fault += ", in another order"
            chains.faults.append(fault)
        for chain in report:
            if chain not in traced:
                chains.faults.append(f"{name} has no chain {chain}, which the report lists")

    # A broken chain keeps the report's length, so that the shift shows the break too.
    count = len(top)
    lengths = []
    inversions = []
    for chain in range(count):
        result = top[chain]
        length = result["length"] if result["complete"] else len(own_report.get(chain, [])) or result["length"]
        lengths.append(length)
        inversions.append(int(result["inverted"] if result["complete"] else length % 2))
        state = "" if result["complete"] else "  BROKEN"
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if inversions[-1] else 'non-inverting'}{state}")

    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {count};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")

    for fault in chains.faults[:50]:
        print(f"scan: {fault}")
    if chains.faults:
        print(f"scan: {len(chains.faults)} faults")
        return 1
    print(f"scan: {count} chains traced, {sum(lengths)} flops in all, every scan flop on exactly one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
