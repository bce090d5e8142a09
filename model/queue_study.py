import argparse
import random
from collections import Counter

import opm_model as model

DEPTHS = (4, 6, 8)
GRID = 30
SIGMA = 5.0
BIN_WIDTH = 2


def random_word(rng):
    data = 0
    for lane in range(model.SYMBOLS):
        point = rng.randrange(model.POINTS)
        x_i, x_q = (max(-128, min(127, round(GRID * level + rng.gauss(0.0, SIGMA))))
                    for level in model.ideal(point))
        data |= model.join_symbol(x_i, x_q, point) << 20 * lane
    return data


def simulate(cycles, seed):
    """Sustained workload through one instance; its updates also feed queues of every depth."""
    rng = random.Random(seed)
    instance = model.Instance()
    instance.write(model.GRID_STEP, GRID)
    instance.write(model.BIN_WIDTH, BIN_WIDTH)
    instance.write(model.CONTROL, 0xF03)
    for _ in range(model.IGNORED_WORDS):
        instance.clock(0, 0)

    queues = {depth: [model.BankQueue(depth) for _ in range(model.BANKS)] for depth in DEPTHS}
    dropped = dict.fromkeys(DEPTHS, 0)
    patterns = Counter()
    for cycle in range(cycles):
        updates = instance.clock(1, random_word(rng), start=cycle == 0)
        for bank in range(model.BANKS):
            offered = [u for u in updates if u[0] >> 9 == bank]
            patterns[tuple(increment for _, increment in offered)] += 1
            for depth in DEPTHS:
                _, lost = queues[depth][bank].clock(offered)
                dropped[depth] += sum(increment for _, increment in lost)

    assert dropped[model.QUEUE_DEPTH] == instance.drops
    return instance.offered, dropped, patterns


def chain_rate(depth, patterns):
    """Drop rate of the queue as a Markov chain on its occupancy, arrivals as sampled."""
    total = sum(patterns.values())
    symbols = sum(sum(p) * count for p, count in patterns.items()) / total
    transition = [[0.0] * (depth + 1) for _ in range(depth + 1)]
    expected_drops = [0.0] * (depth + 1)
    for occupancy in range(depth + 1):
        for pattern, count in patterns.items():
            queue = model.BankQueue(depth)
            queue.entries.extend([(0, 1)] * occupancy)
            _, lost = queue.clock([(0, increment) for increment in pattern])
            transition[occupancy][len(queue.entries)] += count / total
            expected_drops[occupancy] += sum(i for _, i in lost) * count / total

    state = [1.0] + [0.0] * depth
    for _ in range(20000):
        state = [sum(s * row[j] for s, row in zip(state, transition)) for j in range(depth + 1)]
    return sum(s * d for s, d in zip(state, expected_drops)) / symbols


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=1_000_000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    offered, dropped, patterns = simulate(args.cycles, args.seed)
    merged = sum(count for p, count in patterns.items() if any(i > 1 for i in p))
    print(f"{args.cycles} cycles, {offered} symbols, {merged} bank-cycles with a merged update")
    print(f"{'depth':>5}  {'dropped':>8}  {'simulated':>10}  {'chain':>10}")
    for depth in DEPTHS:
        print(f"{depth:>5}  {dropped[depth]:>8}  {dropped[depth] / offered:>10.2e}  "
              f"{chain_rate(depth, patterns):>10.2e}")


if __name__ == "__main__":
    main()
