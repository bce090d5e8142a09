"""Cycle-exact reference model of the constellation monitor (opm_top)."""

import argparse
import sys
import time
from collections import deque
from dataclasses import dataclass

INSTANCES = 8
POINTS = 16
SYMBOLS = 4
ADAPT_LANES = 1
BANKS = 8
BANK_WORDS = 128
QUEUE_DEPTH = 8
COUNTER_MAX = 0xFFFF
DROPS_MAX = 0xFFFFFFFF
HOLD_CYCLES = 1024
IGNORED_WORDS = 16
MIN_LENGTH = 16
DUMP_WORDS = 2 + POINTS + BANKS * BANK_WORDS
STREAM_WORDS = 2 + INSTANCES * DUMP_WORDS

# Instance register words
CONTROL = 0x00
STEP = 0x01
BIN_WIDTH = 0x02
GRID_STEP = 0x03
STATUS = 0x04
DROPS = 0x05
OFFERED = 0x06
WORDS = 0x07
CENTROID_I = 0x10
CENTROID_Q = 0x20
VAR_II = 0x30
VAR_QQ = 0x40
COV_IQ = 0x50
RESULT_POINT = 0x60
RESULT_DISP = 0x70
RESULT_SUMMARY = 0x80
RESULT_ENERGY = 0x81


# ARITHMETIC

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def ideal(point):
    return 2 * (point >> 2) - 3, 2 * (point & 3) - 3


def ratio(energy, noise):
    if noise == 0:
        return COUNTER_MAX
    return min(COUNTER_MAX, 256 * energy // noise)


# SYMBOLS, BINS AND COUNTERS

def split_symbol(field):
    return to_signed(field >> 12, 8), to_signed(field >> 4, 8), field & 0xF


def join_symbol(x_i, x_q, point):
    return to_unsigned(x_i, 8) << 12 | to_unsigned(x_q, 8) << 4 | point


def bin_index(error, width):
    return max(-8, min(7, error >> (8 + width))) + 8


def counter_address(point, bin_i, bin_q):
    return point << 8 | bin_i << 4 | bin_q


def counter_location(address):
    return address >> 9, address >> 2 & 0x7F, address & 3


def merge(addresses):
    # dicts keep insertion order, so updates stay ordered by their first symbol
    increments = {}
    for address in addresses:
        increments[address] = increments.get(address, 0) + 1
    return list(increments.items())


class BankQueue:
    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.entries = deque()

    def clock(self, updates):
        """One cycle: returns the entry written to the bank (or None) and the dropped updates."""
        room = self.depth - len(self.entries)
        accepted, dropped = updates[:room], updates[room:]
        written = self.entries.popleft() if self.entries else None
        self.entries.extend(accepted)
        return written, dropped


# INSTANCE

@dataclass
class Config:
    lms_enable: int = 1
    lanes: int = 0xF
    kc: int = 6
    kv: int = 8
    bin_width: int = 2
    grid: int = 32


@dataclass
class Results:
    snr: int
    displacement: int
    energy: int
    point_snr: list
    point_noise: list
    d_i: list
    d_q: list


class Instance:
    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.reset()

    def reset(self):
        self.config = Config()
        self.centroid = [[32 * level << 24 for level in ideal(p)] for p in range(POINTS)]
        self.covariance = [[0, 0, 0] for _ in range(POINTS)]
        self.histogram = [0] * (POINTS << 8)
        self.queues = [BankQueue(self.depth) for _ in range(BANKS)]
        self.centroid_steps = {}
        self.products = {}
        self.covariance_steps = {}
        self.cycle = 0
        self.ignore = IGNORED_WORDS
        self.in_window = False
        self.hold = 0
        self.drops = 0
        self.offered = 0
        self.words = 0
        self.results = Results(0, 0, 0, [0] * POINTS, [0] * POINTS, [0] * POINTS, [0] * POINTS)

    def reload(self):
        for p in range(POINTS):
            self.centroid[p] = [saturate(self.config.grid * level << 24, 32) for level in ideal(p)]
            self.covariance[p] = [0, 0, 0]

    # Registers

    def write(self, word, value):
        config = self.config
        if word == CONTROL:
            config.lms_enable = value & 1
            config.lanes = value >> 8 & 0xF
            if value >> 1 & 1:
                self.reload()
        elif word == STEP:
            config.kc = value & 0xF
            config.kv = value >> 8 & 0xF
        elif word == BIN_WIDTH:
            config.bin_width = value & 7
        elif word == GRID_STEP:
            config.grid = value & 0xFF

    def read(self, word):
        config = self.config
        results = self.results
        point = word & 0xF
        if word == CONTROL:
            value = config.lanes << 8 | config.lms_enable
        elif word == STEP:
            value = config.kv << 8 | config.kc
        elif word == BIN_WIDTH:
            value = config.bin_width
        elif word == GRID_STEP:
            value = config.grid
        elif word == STATUS:
            raise ValueError("STATUS depends on pipeline timing and is not modelled")
        elif word == DROPS:
            value = self.drops
        elif word == OFFERED:
            value = self.offered
        elif word == WORDS:
            value = self.words
        elif word >> 4 in (1, 2):
            value = self.centroid[point][(word >> 4) - 1]
        elif word >> 4 in (3, 4, 5):
            value = self.covariance[point][(word >> 4) - 3]
        elif word >> 4 == 6:
            noise = min(COUNTER_MAX, results.point_noise[point] >> 4)
            value = results.point_snr[point] << 16 | noise
        elif word >> 4 == 7:
            value = to_unsigned(results.d_i[point], 16) << 16 | to_unsigned(results.d_q[point], 16)
        elif word == RESULT_SUMMARY:
            value = results.snr << 16 | results.displacement
        elif word == RESULT_ENERGY:
            value = results.energy
        else:
            value = 0
        return to_unsigned(value, 32)

    # Pipeline

    def clock(self, valid, data, start=False, freeze=False):
        """One core cycle with tap word t = self.cycle; returns the merged histogram updates."""
        t = self.cycle
        config = self.config

        # centroid written at t + 3, C(t)
        for point, (step_i, step_q) in self.centroid_steps.pop(t, {}).items():
            c = self.centroid[point]
            c[0] = saturate(c[0] + step_i, 32)
            c[1] = saturate(c[1] + step_q, 32)

        # covariance written at t + 4, V(t)
        for point, steps in self.covariance_steps.pop(t, {}).items():
            v = self.covariance[point]
            for k in range(3):
                v[k] = saturate(v[k] + steps[k], 32)

        # covariance steps of word t - 2 from V(t)
        shift = 12 - min(config.kv, 12)
        for point, products in self.products.pop(t, []):
            v = self.covariance[point]
            steps = self.covariance_steps.setdefault(t + 2, {}).setdefault(point, [0, 0, 0])
            for k in range(3):
                steps[k] += (products[k] - (v[k] >> 12)) << shift

        # window control
        if start:
            self.in_window = True
            self.drops = 0
            self.offered = 0
            self.words = 0
        if freeze:
            self.in_window = False
            self.hold = HOLD_CYCLES
        live = valid and self.ignore == 0
        counting = live and self.in_window
        adapting = live and self.hold == 0 and config.lms_enable

        # binning and adaptation
        addresses = []
        if live:
            self.words += counting
            for lane in range(SYMBOLS):
                if not config.lanes >> lane & 1:
                    continue
                x_i, x_q, point = split_symbol(data >> 20 * lane)
                c_i, c_q = self.centroid[point]
                e_i = 256 * x_i - (c_i >> 16)
                e_q = 256 * x_q - (c_q >> 16)
                if counting:
                    bin_i = bin_index(e_i, config.bin_width)
                    bin_q = bin_index(e_q, config.bin_width)
                    addresses.append(counter_address(point, bin_i, bin_q))
                if adapting and lane < ADAPT_LANES:
                    steps = self.centroid_steps.setdefault(t + 3, {}).setdefault(point, [0, 0])
                    steps[0] += e_i << (16 - config.kc)
                    steps[1] += e_q << (16 - config.kc)
                    h_i, h_q = e_i >> 7, e_q >> 7
                    products = (h_i * h_i, h_q * h_q, h_i * h_q)
                    self.products.setdefault(t + 2, []).append((point, products))
        self.offered += len(addresses)

        # merge, queue and count
        updates = merge(addresses)
        for bank, queue in enumerate(self.queues):
            offered = [u for u in updates if counter_location(u[0])[0] == bank]
            written, dropped = queue.clock(offered)
            if written:
                address, increment = written
                self.histogram[address] = min(COUNTER_MAX, self.histogram[address] + increment)
            self.drops = min(DROPS_MAX, self.drops + sum(increment for _, increment in dropped))

        if self.ignore:
            self.ignore -= 1
        if self.hold:
            self.hold -= 1
        self.cycle += 1
        return updates

    def settled(self):
        pending = self.centroid_steps or self.products or self.covariance_steps
        return not pending and not any(queue.entries for queue in self.queues)

    # Estimation and dump

    def estimate(self):
        grid = self.config.grid
        energies, noises, d_i, d_q, displacements = [], [], [], [], []
        for p in range(POINTS):
            c_i, c_q = self.centroid[p]
            var_ii, var_qq, _ = self.covariance[p]
            level_i, level_q = ideal(p)
            energies.append((c_i >> 20) ** 2 + (c_q >> 20) ** 2)
            noises.append(max(0, var_ii + var_qq) >> 6)
            d_i.append(saturate((c_i >> 16) - 256 * grid * level_i, 16))
            d_q.append(saturate((c_q >> 16) - 256 * grid * level_q, 16))
            displacements.append(min(COUNTER_MAX, abs(d_i[-1]) + abs(d_q[-1])))
        energy = sum(energies) >> 4
        noise = sum(noises) >> 4
        point_snr = [ratio(energy, n) for n in noises]
        self.results = Results(ratio(energy, noise), max(displacements), energy,
                               point_snr, noises, d_i, d_q)
        return self.results

    def dump(self):
        results = self.results
        words = [results.snr << 48 | results.displacement << 32 | self.drops,
                 to_unsigned(self.offered, 32) << 32 | to_unsigned(self.words, 32)]
        for p in range(POINTS):
            words.append(results.point_snr[p] << 48
                         | to_unsigned(results.d_i[p], 16) << 32
                         | to_unsigned(results.d_q[p], 16) << 16
                         | min(COUNTER_MAX, results.point_noise[p] >> 4))

        # histogram words, cleared as read; the address is {bank, word, lane}
        for base in range(0, POINTS << 8, 4):
            word = 0
            for lane in range(4):
                word |= self.histogram[base + lane] << 16 * lane
                self.histogram[base + lane] = 0
            words.append(word)
        return words


# TOP

class Monitor:
    def __init__(self, depth=QUEUE_DEPTH):
        self.instances = [Instance(depth) for _ in range(INSTANCES)]

    def reset(self):
        for instance in self.instances:
            instance.reset()

    def write(self, n, word, value):
        self.instances[n].write(word, value)

    def clock(self, valid, data, start=False, freeze=False):
        return [instance.clock(valid >> n & 1, data >> 80 * n, start, freeze)
                for n, instance in enumerate(self.instances)]

    def stream(self, first, length):
        """Estimate and dump every instance: the 8338 words of one window."""
        words = [to_unsigned(first, 32) << 32 | length]
        for instance in self.instances:
            instance.estimate()
            words += instance.dump()
        dumps = words[1:]
        snr = min(dumps[DUMP_WORDS * n] >> 48 for n in range(INSTANCES))
        displacement = max(dumps[DUMP_WORDS * n] >> 32 & 0xFFFF for n in range(INSTANCES))
        drops = min(DROPS_MAX, sum(dumps[DUMP_WORDS * n] & DROPS_MAX for n in range(INSTANCES)))
        words.append(snr << 48 | displacement << 32 | drops)
        return words


def window_length(value):
    return max(MIN_LENGTH, to_unsigned(value, 32))


def run_burst(taps, step=0x0604, bin_width=1, grid=30, length=4096, lead=0, first=0, trace=None):
    """Reset, configure, then one window holding the burst from its word `lead` on."""
    length = window_length(length)
    if lead < 0 or lead + len(taps) > length:
        raise ValueError("the burst must lie inside the window")
    monitor = Monitor()
    for n in range(INSTANCES):
        monitor.write(n, STEP, step)
        monitor.write(n, BIN_WIDTH, bin_width)
        monitor.write(n, GRID_STEP, grid)

    # ignored words after reset, then the window and its hold
    for _ in range(IGNORED_WORDS):
        monitor.clock(0, 0)
    for index in range(length + HOLD_CYCLES):
        valid, data = taps[index - lead] if lead <= index < lead + len(taps) else (0, 0)
        updates = monitor.clock(valid, data, start=index == 0, freeze=index == length)
        if trace is not None and valid:
            trace.append(updates)
    assert all(instance.settled() for instance in monitor.instances)
    return monitor, monitor.stream(first, length)


# HEX FILES

def read_hex(path):
    values = []
    with open(path) as file:
        for line in file:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits, comment):
    with open(path, "w") as file:
        file.write(f"// {comment}\n")
        for value in values:
            file.write(f"{value:0{digits}x}\n")


def read_taps(path):
    return [(value >> 640, value & ((1 << 640) - 1)) for value in read_hex(path)]


def number(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("taps", help="tap words, {tap_valid, tap_data} in hex, one a line")
    parser.add_argument("-o", "--output", help="stream file to write (hex, one word a line)")
    parser.add_argument("--step", type=number, default=0x0604)
    parser.add_argument("--bin-width", type=int, default=1)
    parser.add_argument("--grid", type=int, default=30)
    parser.add_argument("--length", type=number, default=4096)
    parser.add_argument("--lead", type=int, default=0, help="window words before the burst")
    parser.add_argument("--first", type=number, default=0, help="timestamp T for the header")
    args = parser.parse_args(argv)

    began = time.perf_counter()
    monitor, words = run_burst(read_taps(args.taps), args.step, args.bin_width, args.grid,
                               args.length, args.lead, args.first)
    elapsed = time.perf_counter() - began

    if args.output:
        write_hex(args.output, words, 16, f"stream of {args.taps} from model/opm_model.py")
    for n, instance in enumerate(monitor.instances):
        results = instance.results
        print(f"instance {n}: SNR {results.snr / 256:.2f} M {results.displacement} "
              f"drops {instance.drops} offered {instance.offered} words {instance.words}")
    print(f"summary {words[-1]:016x}, {len(words)} words, {elapsed:.2f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
