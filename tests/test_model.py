import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import opm_model as model  # noqa: E402

CENTRE = 96 << 24


def fresh(**registers):
    instance = model.Instance()
    for name, value in registers.items():
        instance.write(getattr(model, name), value)
    for _ in range(model.IGNORED_WORDS):
        instance.clock(0, 0)
    return instance


def word(*symbols):
    return sum(model.join_symbol(*symbol) << 20 * lane for lane, symbol in enumerate(symbols))


def bins(address):
    return address >> 4 & 0xF, address & 0xF


def drain(instance, cycles=16):
    for _ in range(cycles):
        instance.clock(0, 0)


# BINNING

@pytest.mark.parametrize("width, expected", [
    (0, [(15, 0), (0, 15), (12, 8)]),
    (7, [(8, 6), (6, 8), (8, 8)]),
])
def test_bin_with_clamping(width, expected):
    # point 15 sits at (96, 96) after reset, so c_hi = 24576 on both axes
    instance = fresh(BIN_WIDTH=width, CONTROL=0x701)
    updates = instance.clock(1, word((127, -128, 15), (-128, 127, 15), (100, 96, 15)), start=True)
    assert [bins(address) for address, _ in updates] == expected
    assert all(address >> 8 == 15 for address, _ in updates)


# DELAYED LMS

def test_centroid_update_reaches_word_t_plus_3():
    # lanes 0 and 2 only; lane 2 probes point 15 without adapting
    instance = fresh(BIN_WIDTH=0, CONTROL=0x501)
    probe = (96, 96, 15)
    seen = [instance.clock(1, word((112, 96, 15), (0, 0, 0), probe), start=True)[-1][0]]
    for _ in range(4):
        seen.append(instance.clock(1, word((-96, -96, 0), (0, 0, 0), probe))[-1][0])

    # e_I = 16 LSB and kc = 6 move the centroid by 1/4 LSB, so the probe's error becomes -64
    assert [bins(address)[0] for address in seen] == [8, 8, 8, 7, 7]
    assert instance.read(model.CENTROID_I + 15) == CENTRE + (1 << 22)


def test_covariance_uses_v_of_t_plus_2():
    # kv = 0: each step is (p - int(V(t + 2))) * 4096 with p_II = 32 * 32
    instance = fresh(STEP=0x0006, CONTROL=0x101)
    history = []
    for cycle in range(8):
        data = word((112, 96, 15)) if cycle < 3 else 0
        instance.clock(1 if cycle < 3 else 0, data)
        history.append(instance.read(model.VAR_II + 15))
    assert history == [0, 0, 0, 0, 1 << 22, 2 << 22, 2 << 22, 2 << 22]


@pytest.mark.parametrize("kv, expected", [(8, 1024 << 4), (12, 1024), (13, 1024), (15, 1024)])
def test_kv_above_12_acts_as_12(kv, expected):
    instance = fresh(STEP=kv << 8 | 6)
    instance.clock(1, word((112, 96, 15)))
    drain(instance, 4)
    assert instance.read(model.VAR_II + 15) == expected
    assert instance.read(model.STEP) == kv << 8 | 6


def test_lms_follows_the_recurrence():
    rng = random.Random(3)
    kc, kv = 2, 3
    instance = fresh(STEP=kv << 8 | kc)
    def draw():
        return rng.randrange(-128, 128), rng.randrange(-128, 128), rng.randrange(2)

    words = [[draw(), draw()] for _ in range(40)]
    for lanes in words:
        instance.clock(1, word(*lanes))
    drain(instance, 5)

    # C(t + 3) = C(t + 2) + d(word t) and V(t + 4) = V(t + 3) + step(word t, V(t + 2))
    c = [[[32 * level << 24 for level in model.ideal(p)] for p in range(2)]]
    v = [[[0, 0, 0] for _ in range(2)]]
    centroid_steps, products, covariance_steps = {}, {}, {}
    for n in range(len(words) + 5):
        c.append([[model.saturate(c[n][p][axis] + centroid_steps.get((n - 3, p, axis), 0), 32)
                   for axis in range(2)] for p in range(2)])
        v.append([[model.saturate(v[n][p][k] + covariance_steps.get((n - 4, p, k), 0), 32)
                   for k in range(3)] for p in range(2)])
        for x_i, x_q, p in words[n][:model.ADAPT_LANES] if n < len(words) else []:
            e_i = 256 * x_i - (c[n + 1][p][0] >> 16)
            e_q = 256 * x_q - (c[n + 1][p][1] >> 16)
            for axis, e in enumerate((e_i, e_q)):
                key = (n, p, axis)
                centroid_steps[key] = centroid_steps.get(key, 0) + e * 2 ** (16 - kc)
            h_i, h_q = e_i >> 7, e_q >> 7
            products.setdefault(n, []).append((p, (h_i * h_i, h_q * h_q, h_i * h_q)))
        for p, product in products.pop(n - 2, []):
            for k in range(3):
                step = (product[k] - (v[n + 1][p][k] >> 12)) * 2 ** (12 - kv)
                covariance_steps[n - 2, p, k] = covariance_steps.get((n - 2, p, k), 0) + step

    for p in range(2):
        assert instance.centroid[p] == c[-1][p]
        assert instance.covariance[p] == v[-1][p]


# QUEUE AND COUNTERS

def test_queue_takes_four_into_empty():
    queue = model.BankQueue()
    updates = [(address, 1) for address in range(4)]
    written, dropped = queue.clock(updates)
    assert written is None and dropped == []
    assert list(queue.entries) == updates


def test_queue_at_six_takes_two():
    queue = model.BankQueue()
    queue.entries.extend((100 + k, 1) for k in range(6))
    written, dropped = queue.clock([(0, 1), (1, 2), (2, 1), (3, 1)])
    assert written == (100, 1)
    assert dropped == [(2, 1), (3, 1)]
    assert len(queue.entries) == 7


def test_drops_count_symbols_in_symbol_order():
    # points 14 and 15 share bank 7; four counters a word fill the queue in three cycles
    instance = fresh(BIN_WIDTH=0)
    a, b, c, d = (96, 32, 14), (96, 96, 15), (100, 32, 14), (100, 96, 15)
    drops = []
    for lanes in [(a, b, c, d)] * 3 + [(a, b, c, c)]:
        instance.clock(1, word(*lanes), start=not drops)
        drops.append(instance.drops)
    drain(instance)
    assert drops == [0, 0, 3, 6]
    assert instance.offered == 16
    hist = instance.histogram
    assert hist[model.counter_address(14, 8, 8)] == 4
    assert hist[model.counter_address(15, 8, 8)] == 2
    assert hist[model.counter_address(14, 12, 8)] == 2
    assert hist[model.counter_address(15, 12, 8)] == 2


def test_counter_saturates():
    instance = fresh(BIN_WIDTH=0)
    address = model.counter_address(15, 8, 8)
    instance.histogram[address] = 65534
    instance.clock(1, word(*[(96, 96, 15)] * 4), start=True)
    instance.clock(1, word(*[(96, 96, 15)] * 4))
    drain(instance)
    assert instance.histogram[address] == 65535
    assert (instance.drops, instance.offered) == (0, 8)

    instance.estimate()
    dump = instance.dump()
    assert dump[18 + (address >> 2)] >> 16 * (address & 3) & 0xFFFF == 65535
    assert instance.histogram[address] == 0


# ESTIMATOR

def test_snr_with_empty_points():
    # reset centroids 32 * ideal: c4 = 512 * ideal, so E = 512^2 * 160 / 16
    instance = fresh()
    instance.covariance[5] = [819200, 819200, 0]
    results = instance.estimate()
    assert results.energy == 2621440
    assert results.point_noise[5] == 25600
    assert results.point_snr[5] == 26214
    assert results.point_snr[4] == 65535
    assert results.snr == 65535
    assert results.displacement == 0

    dump = instance.dump()
    assert dump[2 + 5] == 26214 << 48 | 1600
    assert dump[2 + 4] == 65535 << 48
