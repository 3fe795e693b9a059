import importlib.util
import itertools
import math
import re
from pathlib import Path

import numpy as np
import pytest

import redonda as r

ROOT = Path(__file__).resolve().parents[1]


# HELPERS

def send(rng, psk, code, channels, noise):
    bits = [int(b) for b in rng.integers(0, 2, 348 if psk else 116)]
    symbols = r.burst_symbols(r.data_bits_to_symbols(bits, psk), code, psk)
    samples = [r.transmit(rng, symbols, psk, channel, noise) for channel in channels]
    return bits, samples


def bit_errors(burst, bits):
    return sum(a != b for a, b in zip(r.soft_bits(burst), bits))


def signed6(value):
    value &= 63
    return value - 64 if value & 32 else value


def sequence_metric(received, tables, sequence, first):
    """Summed metric of steps first..end for symbols sequence[n]."""
    total = 0
    for n in range(first, len(sequence)):
        for sample, table in zip(received, tables):
            e_i, e_q = sample[n]
            for k in range(5):
                e_i -= table[k][sequence[n - k]][0]
                e_q -= table[k][sequence[n - k]][1]
            total += r.branch_metric(e_i, e_q)
    return total


def brute_force(received, tables, first, before, end, free):
    """Smallest summed metric over every choice of the free symbols."""
    count = 8 ** free
    grid = np.array(list(itertools.product(range(8), repeat=free)), dtype=np.int64)
    symbols = np.concatenate([np.tile(np.array(before), (count, 1)), grid,
                              np.full((count, 1), end)], axis=1)
    offset = first - 4
    total = np.zeros(count, dtype=np.int64)
    for sample, table in zip(received, tables):
        table_i = np.array([[c[0] for c in row] for row in table])
        table_q = np.array([[c[1] for c in row] for row in table])
        for n in range(first, first + free + 1):
            e_i = np.full(count, sample[n][0])
            e_q = np.full(count, sample[n][1])
            for k in range(5):
                index = symbols[:, n - k - offset]
                e_i = e_i - table_i[k][index]
                e_q = e_q - table_q[k][index]
            total += np.minimum((e_i * e_i + e_q * e_q) >> 3, r.METRIC_MAX)
    return int(total.min())


def single_tap_problem(tap, seed, free=5, noise=4):
    rng = np.random.default_rng(seed)
    first = 10
    last = first + free
    sent = [0] * first + [int(v) for v in rng.integers(0, 8, free + 1)]
    received, tables = [], []
    for _ in range(4):
        taps = [(0, 0)] * 5
        taps[tap] = (int(rng.integers(30, 90)), int(rng.integers(-60, 60)))
        table = r.psk_table(taps)
        sample = {}
        for n in range(last + 1):
            i = sum(table[k][sent[n - k]][0] for k in range(5) if n >= k)
            q = sum(table[k][sent[n - k]][1] for k in range(5) if n >= k)
            sample[n] = (i + int(rng.integers(-noise, noise + 1)), q + int(rng.integers(-noise, noise + 1)))
        received.append(sample)
        tables.append(table)
    return received, tables, sent, first, last


def decode_short(received, tables, sent, first, last):
    before = tuple(sent[first - 4:first])
    steps, path = r.psk_forward(received, tables, first, last, before)
    found = r.psk_traceback(steps, first, last, sent[last], first)
    decoded = list(sent[:first]) + [found[n][0] for n in range(first, last)] + [sent[last]]
    return decoded, path[sent[last]]


# 8PSK TRELLIS AGAINST SEQUENCE SEARCH

@pytest.mark.parametrize("tap", [
    0,
    1,
    pytest.param(2, marks=pytest.mark.xfail(strict=True, reason="8-state trellis decides s(n-2) before h2 sees it")),
    pytest.param(3, marks=pytest.mark.xfail(strict=True, reason="8-state trellis decides s(n-3) before h3 sees it")),
    pytest.param(4, marks=pytest.mark.xfail(strict=True, reason="8-state trellis decides s(n-4) before h4 sees it")),
])
def test_single_tap_matches_brute_force(tap):
    received, tables, sent, first, last = single_tap_problem(tap, 40 + tap)
    decoded, _ = decode_short(received, tables, sent, first, last)
    best = brute_force(received, tables, first, tuple(sent[first - 4:first]), sent[last], last - first)
    assert sequence_metric(received, tables, decoded, first) == best


@pytest.mark.parametrize("tap", range(5))
def test_survivor_metric_is_sequence_metric(tap):
    # Feedback from the survivor's own history must score its path exactly.
    received, tables, sent, first, last = single_tap_problem(tap, 50 + tap)
    decoded, path = decode_short(received, tables, sent, first, last)
    assert path == sequence_metric(received, tables, decoded, first)


def test_every_survivor_metric_is_its_sequence_metric():
    # Noise keeps the survivors apart, so a history taken from the wrong
    # survivor changes some state's metric.
    rng = np.random.default_rng(13)
    first, last = 10, 40
    sent = [int(v) for v in rng.integers(0, 8, last + 1)]
    received, tables = [], []
    for _ in range(4):
        taps = [(int(rng.integers(-70, 70)), int(rng.integers(-70, 70))) for _ in range(5)]
        table = r.psk_table(taps)
        sample = {}
        for n in range(first, last + 1):
            i = sum(table[k][sent[n - k]][0] for k in range(5)) + int(rng.integers(-60, 61))
            q = sum(table[k][sent[n - k]][1] for k in range(5)) + int(rng.integers(-60, 61))
            sample[n] = (i, q)
        received.append(sample)
        tables.append(table)
    before = tuple(sent[first - 4:first])
    assert len(set(before[1:])) == 3
    steps, path = r.psk_forward(received, tables, first, last, before)
    for end in range(8):
        found = r.psk_traceback(steps, first, last, end, first)
        decoded = list(sent[:first]) + [found[n][0] for n in range(first, last)] + [end]
        assert path[end] == sequence_metric(received, tables, decoded, first)


def test_late_taps_decode_without_noise():
    rng = np.random.default_rng(11)
    channels = [[70 * c, 0.5 * c, 30j * c, -28 * c, 25 * (1 - 1j) * c]
                for c in (1, 1j, -1, (1 - 1j) / math.sqrt(2))]
    bits, samples = send(rng, True, 4, channels, 0)
    burst = r.process_burst(samples, 0, 4, 0, 0)
    assert burst.psk
    assert bit_errors(burst, bits) == 0


# PER-BIT MARGINS

def test_psk_per_bit_margins():
    # Bits d(3i) d(3i+1) d(3i+2): winner 0 (111) at 1000, then 1 (011) +200,
    # 5 (101) +700 and 7 (110) +900, each differing in one bit only.
    path = [0] * 8
    metrics = [[5000] * 8 for _ in range(8)]
    metrics[2][0], metrics[2][1], metrics[2][5], metrics[2][7] = 1000, 1200, 1700, 1900
    step, new_path = r.psk_acs(path, metrics)
    assert step.decisions[2] == 0
    assert new_path[2] == 1000
    assert [step.margins[j][2] for j in range(3)] == [3, 10, 14]
    assert [step.margins[j][0] for j in range(3)] == [0, 0, 0]


def test_psk_margin_takes_nearest_differing_symbol():
    # Winner 3 (000), then its neighbours on the circle, 2 (010) +100 and
    # 4 (001) +300
    path = [0] * 8
    metrics = [[9000] * 8 for _ in range(8)]
    metrics[6][3], metrics[6][2], metrics[6][4] = 500, 600, 800
    step, _ = r.psk_acs(path, metrics)
    assert step.decisions[6] == 3
    assert [step.margins[j][6] for j in range(3)] == [15, 1, 4]


def test_psk_margin_limit_and_tie():
    path = [0, 0, 10 ** 5, 10 ** 5, 10 ** 5, 10 ** 5, 10 ** 5, 10 ** 5]
    metrics = [[0] * 8 for _ in range(8)]
    step, _ = r.psk_acs(path, metrics)
    # States 0 and 1 tie: the lower index wins and bit 0 has no margin.
    assert step.decisions == [0] * 8
    assert [step.margins[j][5] for j in range(3)] == [0, 15, 15]


# Symbol index of bits d(3i), d(3i+1), d(3i+2), 3GPP TS 45.004, Table 1
STANDARD_SYMBOL = {
    (1, 1, 1): 0,
    (0, 1, 1): 1,
    (0, 1, 0): 2,
    (0, 0, 0): 3,
    (0, 0, 1): 4,
    (1, 0, 1): 5,
    (1, 0, 0): 6,
    (1, 1, 0): 7,
}


@pytest.mark.parametrize("bits,symbol", STANDARD_SYMBOL.items())
def test_psk_soft_signs_follow_standard_bits(bits, symbol):
    step = r.Step([symbol] * 8, [[3] * 8, [5] * 8, [7] * 8])
    found = r.psk_traceback([step], 9, 9, 0, 9)
    signs = tuple(-1 if bit else 1 for bit in bits)
    assert found[8] == (symbol, (6 * signs[0], 10 * signs[1], 14 * signs[2]))


def test_psk_known_symbols_are_standard_bits():
    # Tails and training bit 0 as 111, training bit 1 as 001
    assert STANDARD_SYMBOL[1, 1, 1] == r.known_symbol(0, 0, True) == r.known_symbol(61, 0, True)
    assert STANDARD_SYMBOL[0, 0, 1] == r.known_symbol(63, 0, True)


def test_clean_psk_soft_signs_are_sent_bits():
    rng = np.random.default_rng(17)
    for code in (2, 6):
        channels = [r.random_channel(rng, rng.uniform(60, 100)) for _ in range(4)]
        bits = [int(b) for b in rng.integers(0, 2, 348)]
        data = [STANDARD_SYMBOL[tuple(bits[3 * i:3 * i + 3])] for i in range(116)]
        symbols = r.burst_symbols(data, code, True)
        samples = [r.transmit(rng, symbols, True, channel, 0.5) for channel in channels]
        burst = r.process_burst(samples, 0, code, 0, 0)
        assert burst.psk
        signs = [1 if soft < 0 else 0 for n in r.DATA_SYMBOLS for soft in burst.softs[n]]
        assert signs == bits
        assert all(soft != 0 for n in r.DATA_SYMBOLS for soft in burst.softs[n])


def test_gmsk_margins():
    path = [0] * 16
    metrics = [0] * 32
    metrics[2 * 5], metrics[2 * 5 + 1] = 9000, 6900
    metrics[2 * 6], metrics[2 * 6 + 1] = 100, 100 + 20000
    step, new_path = r.gmsk_acs(path, metrics)
    assert (step.decisions[5], step.margins[5], new_path[5]) == (1, 8, 6900)
    assert (step.decisions[6], step.margins[6]) == (0, 31)
    assert (step.decisions[0], step.margins[0]) == (0, 0)


def test_gmsk_tail_start():
    assert r.gmsk_tail_start([700] + [0] * 7 + [700] + [0] * 7) == (0, (0, 0))
    assert r.gmsk_tail_start([1000] + [0] * 7 + [700] + [0] * 7) == (8, (1, -1))
    assert r.gmsk_tail_start([0] * 8 + [9000] + [0] * 7) == (0, (0, 31))


def test_path_spread_limit():
    r.check_spread([0, (1 << 23) - 1])
    with pytest.raises(AssertionError):
        r.check_spread([0, 1 << 23])


# RESIDUAL SCALE AND DEROTATION

def test_residuals_agree_in_scale():
    # With real taps the wrong-hypothesis residuals of a GMSK and an 8PSK
    # burst are mirror images, so E_G of one must equal 2 E_P of the other.
    rng = np.random.default_rng(21)
    channels = []
    for _ in range(4):
        taps = r.random_channel(rng, 90)
        channels.append([abs(t) * (1 if t.real >= 0 else -1) for t in taps])
    _, gmsk = send(rng, False, 2, channels, 0)
    _, psk = send(rng, True, 2, channels, 0)
    gmsk_burst = r.process_burst(gmsk, 0, 2, 0, 0)
    psk_burst = r.process_burst(psk, 0, 2, 0, 0)
    wrong_psk = 2 * gmsk_burst.energy_psk
    wrong_gmsk = psk_burst.energy_gmsk
    assert 0.98 < wrong_gmsk / wrong_psk < 1.02
    assert gmsk_burst.energy_gmsk < wrong_psk / 1000
    assert 2 * psk_burst.energy_psk < wrong_gmsk / 1000


@pytest.mark.parametrize("corner", [(127, 127), (-127, 127), (-127, -127), (127, -127)])
def test_corner_derotation_fits_8_bits(corner):
    for n in range(16):
        i, q = r.derotate_psk_raw(corner, n)
        assert -127 <= i <= 127 and -127 <= q <= 127
        angle = -3 * math.pi * n / 8
        ideal = complex(*corner) * complex(math.cos(angle), math.sin(angle)) * 181 / 256
        assert abs(i - ideal.real) <= 1 and abs(q - ideal.imag) <= 1


def test_rotation_tables():
    assert r.ROTATION_COS[:5] == (181, 167, 128, 69, 0)
    assert r.ROTATION_SIN[:5] == (0, 69, 128, 167, 181)


def test_decision_threshold():
    assert not r.choose_psk(512, 0, 2)
    assert r.choose_psk(513, 0, 2)
    assert r.choose_psk(1, 300, -3)
    assert not r.choose_psk(0, 384, -3)


# METRIC WIDTH

def test_saturation_case():
    rows = [((110, 0), 120), ((-15, 0), 40), ((-15, 0), 40), ((0, 0), 40)]
    totals = {}
    for bit in (0, 1):
        total = 0
        for sample, h0 in rows:
            taps = [(h0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
            total += r.gmsk_transition_metric(sample, taps, bit, 0)
        totals[bit] = total
    assert totals == {0: 12 + 378 + 378 + 200, 1: 6612 + 78 + 78 + 200}
    assert totals[0] < totals[1]


def test_metric_fits_18_bits():
    corners = [(i, q) for i in (127, -127) for q in (127, -127)]
    worst = 0
    for tap in corners:
        table = r.psk_table([tap] * 5)
        for sample in corners:
            for m in range(8):
                e_i = sample[0] - sum(table[k][m][0] for k in range(5))
                e_q = sample[1] - sum(table[k][m][1] for k in range(5))
                worst = max(worst, r.branch_metric(e_i, e_q))
    assert 1 << 17 < worst <= r.METRIC_MAX
    with pytest.raises(AssertionError):
        r.branch_metric(1449, 1)


# TRAINING

@pytest.mark.parametrize("code", range(8))
def test_training_is_cyclic(code):
    bits = r.training_bits(code)
    assert bits[0:5] == bits[16:21]
    assert bits[21:26] == bits[5:10]


def test_training_matches_package():
    text = (ROOT / "rtl" / "redonda_pkg.sv").read_text()
    table = re.search(r"function automatic logic \[25:0\] training_sequence(.*?)endfunction", text, re.S)
    assert table, "training_sequence not found in redonda_pkg"
    entries = re.findall(r"26'b([01]{26})", table.group(1))
    assert len(entries) == 8
    for code, entry in enumerate(entries):
        assert entry[::-1] == r.TRAINING[code]


# INTAKE

def words_of(samples):
    return [r.sample_word(s, s) for s in samples]


def test_intake_lengths_and_bytes():
    filler = [(1, 2)] * 147
    stream = [r.sample_word((3, 3), (3, 3))]
    stream += [r.marker(1)] + words_of(filler)
    stream += [r.marker(2)] + words_of(filler + [(1, 2)])
    stream += [r.marker(3)] + words_of([(5, -128)] * 300)
    stream += [r.marker(4), 0x80 | 0x07 << 8, r.sample_word((1, 1), (-128, -128))]
    stream += [r.marker(5)]
    closed = r.intake(stream, True)
    assert [(t.number, t.bad, len(t.samples)) for t in closed] == [
        (1, True, 147), (2, False, 148), (3, True, 256), (4, True, 1)]
    assert closed[2].samples[0] == (5, -127, 5, -127)
    assert closed[3].samples[0] == (1, 1, -127, -127)


def test_intake_configuration():
    stream = [r.config_write(0, 0xF3), r.marker(1), r.config_write(2, 0xF0), r.config_write(3, 9)]
    stream += [r.marker(2), r.config_write(1, 6), r.marker(3)]
    closed = r.intake(stream, True)
    assert [t.config for t in closed] == [(3, 0, -16), (3, 6, -16)]
    assert [t.config for t in r.intake(stream, False)] == [r.RESET_CONFIG] * 2


# RELEASE RULES

def slots(*items):
    return [r.Timeslot(abs(n), bad=n < 0) for n in items]


def test_bad_timeslot_released_in_all_four():
    queues = [slots(5, 6), slots(5, 6), slots(-5, 6), slots(5, 6)]
    processed, log = r.schedule(queues)
    assert [t[0].number for t in processed] == [6]
    assert sorted(entry[:2] for entry in log if entry[2] == 5) == [
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3)]


def test_late_branch():
    queues = [slots(5, 6, 7), slots(5, 6, 7), slots(5, 6, 7), slots(6, 7)]
    processed, log = r.schedule(queues)
    assert [t[0].number for t in processed] == [6, 7]
    assert [entry for entry in log if entry[0] == "behind"] == [
        ("behind", 0, 5), ("behind", 1, 5), ("behind", 2, 5)]


def test_dropped_number_completing_later():
    releaser = r.Releaser()
    for b in range(4):
        releaser.close(b, r.Timeslot(8))
    releaser.settle()
    releaser.close(1, r.Timeslot(9, bad=True))
    releaser.close(0, r.Timeslot(9))
    releaser.settle()
    assert [entry[:2] for entry in releaser.log[1:]] == [("bad", 1), ("dropped", 0)]
    for b in (2, 3):
        releaser.close(b, r.Timeslot(9))
        releaser.settle()
    assert releaser.log[-1] == ("dropped", 3, 9)
    for b in range(4):
        releaser.close(b, r.Timeslot(10))
    releaser.settle()
    assert [t[0].number for t in releaser.processed] == [8, 10]


def test_lowest_bad_partition_first():
    queues = [slots(5, 8), slots(-5, 8), slots(-7, 8), slots(5, 8)]
    processed, log = r.schedule(queues)
    assert [t[0].number for t in processed] == [8]
    assert log[:4] == [("bad", 1, 5), ("dropped", 0, 5), ("dropped", 3, 5), ("bad", 2, 7)]


def test_second_bad_timeslot_keeps_dropped_number():
    # Partition 2 holds two short timeslots ahead of the second 50, the
    # others full ones, and all have closed when the rules act.
    queues = [[r.Timeslot(0x50), r.Timeslot(0x5A), r.Timeslot(0x50)] for _ in range(4)]
    queues[2][0].bad = queues[2][1].bad = True
    processed, log = r.schedule([list(q) for q in queues])
    assert [entry[:2] for entry in log] == [
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3),
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3), ("processed", None)]
    assert all(t is q[2] for t, q in zip(processed[0], queues))


def test_dropped_number_closing_after_second_bad_timeslot():
    releaser = r.Releaser()
    releaser.close(2, r.Timeslot(0x50, bad=True))
    releaser.close(2, r.Timeslot(0x5A, bad=True))
    releaser.settle()
    for b in (0, 1, 3):
        releaser.close(b, r.Timeslot(0x50))
    releaser.close(2, r.Timeslot(0x50))
    releaser.settle()
    assert [entry[:2] for entry in releaser.log if entry[2] == 0x50][:4] == [
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3)]


def test_dropped_number_queued_behind_another_timeslot():
    # Partition 0 drops 6 and 7 while partitions 1 to 3 still hold 5 with
    # their first 6 behind it. Both numbers stay dropped until those 6s and
    # 7s are released, and 8 is processed.
    releaser = r.Releaser()
    releaser.close(0, r.Timeslot(6, bad=True))
    for b in (1, 2, 3):
        releaser.close(b, r.Timeslot(5))
    releaser.settle()
    releaser.close(0, r.Timeslot(7, bad=True))
    releaser.settle()
    assert releaser.dropped_numbers() == [6, 7]
    for b in (1, 2, 3):
        releaser.close(b, r.Timeslot(6))
    releaser.close(0, r.Timeslot(8))
    releaser.settle()
    for b in (1, 2, 3):
        releaser.close(b, r.Timeslot(7))
        releaser.close(b, r.Timeslot(8))
    releaser.settle()
    assert [t[0].number for t in releaser.processed] == [8]
    assert [entry for entry in releaser.log if entry[2] in (6, 7)] == [
        ("bad", 0, 6), ("bad", 0, 7), ("dropped", 1, 6), ("dropped", 2, 6), ("dropped", 3, 6),
        ("dropped", 1, 7), ("dropped", 2, 7), ("dropped", 3, 7)]


def test_timeslot_behind_dropped_number_kept_where_released():
    # A partition that has released the dropped number keeps a later
    # timeslot behind it for rules 3 and 4.
    releaser = r.Releaser()
    for b in range(4):
        releaser.close(b, r.Timeslot(6, bad=b == 0))
    releaser.settle()
    releaser.close(0, r.Timeslot(5))
    releaser.settle()
    assert releaser.queues[0] and releaser.queues[0][0].number == 5


def transmissions(*streams):
    """Queues from (number, bad, transmission) triples, and each timeslot's transmission."""
    queues, sent = [], {}
    for stream in streams:
        queue = []
        for number, bad, index in stream:
            timeslot = r.Timeslot(number % 256, bad=bad)
            sent[id(timeslot)] = index
            queue.append(timeslot)
        queues.append(queue)
    return queues, sent


def arrivals(queues, rng, defer):
    """The rules applied as timeslots close in a random order, two waiting per stream."""
    releaser = r.Releaser()
    pending = [list(q) for q in queues]
    while any(pending):
        ready = [b for b in range(4) if pending[b] and len(releaser.queues[b]) < 2]
        if not ready:
            releaser.settle()
            ready = [b for b in range(4) if pending[b] and len(releaser.queues[b]) < 2]
            if not ready:
                break
        b = ready[int(rng.integers(len(ready)))]
        releaser.close(b, pending[b].pop(0))
        if rng.random() >= defer:
            releaser.settle()
    releaser.settle()
    return releaser.processed


def processed_transmissions(queues, sent, trials=40, seed=71):
    """Transmissions processed on the whole queues and under random arrival."""
    found = set()
    rng = np.random.default_rng(seed)
    results = [r.schedule([list(q) for q in queues])[0]]
    results += [arrivals(queues, rng, 0.5 * (trial % 2)) for trial in range(trials)]
    for processed in results:
        found.add(tuple(tuple(sent[id(t)] for t in timeslot) for timeslot in processed))
    return found


def lost_marker_streams(d, w, lost, short):
    """P, D, W, W, W + 1 with D short on one stream and D's marker lost on another."""
    p = d - 1
    plain = [(p, False, 0), (d, False, 1), (w, False, 2), (w, False, 3), (w + 1, False, 4)]
    streams = [list(plain) for _ in range(4)]
    streams[short] = [(p, False, 0), (d, True, 1), (w, False, 2), (w, False, 3), (w + 1, False, 4)]
    streams[lost] = [(p, True, 0), (w, True, 2), (w, False, 3), (w + 1, False, 4)]
    return streams


@pytest.mark.parametrize("d", [4, 34, 208, 224, 0, 255])
@pytest.mark.parametrize("lost,short", [(1, 0), (0, 1), (3, 0)])
@pytest.mark.parametrize("step", [1, -3])
def test_lost_marker_and_short_timeslot(d, lost, short, step):
    # The first W is short on the stream that lost D's marker, so W is
    # dropped on all four and its second transmission is processed.
    queues, sent = transmissions(*lost_marker_streams(d, d + step, lost, short))
    assert processed_transmissions(queues, sent) == {((3,) * 4, (4,) * 4)}


def test_reset_between_markers():
    # Partition 0 took marker 21 before a reset and the others after it, so
    # only they close an empty 21.
    queues, sent = transmissions([(197, False, 1)], *[[(21, True, 0), (197, False, 1)]] * 3)
    assert processed_transmissions(queues, sent) == {((1,) * 4,)}


def test_bad_number_on_one_stream():
    # 247 is bad and only stream 3 carries it. Stream 0's 116 is bad later,
    # so 116 is released on all four, and 124 and 125 (behind 247) are
    # processed.
    clean = [(100, False, 0), (116, False, 2), (124, False, 3), (125, False, 4)]
    queues, sent = transmissions([clean[0], (116, True, 2)] + clean[2:], clean, clean,
                                 [clean[0], (247, True, 1)] + clean[1:])
    assert processed_transmissions(queues, sent) == {((0,) * 4, (3,) * 4, (4,) * 4)}


def test_dropped_number_still_to_come():
    # X = R + 5 twice and Y = R - 1, all empty, then R and R + 1.
    stream = [(25, True, 0), (25, True, 1), (19, True, 2), (20, False, 3), (21, False, 4)]
    queues, sent = transmissions(stream, stream, stream, stream)
    assert processed_transmissions(queues, sent) == {((3,) * 4, (4,) * 4)}


def faulty_streams(rng, count=8, tail=6):
    """Rising numbers with short, long, split, merged and foreign timeslots, then a clean tail.

    A foreign timeslot is short and has a number ahead of all the others
    that no other stream carries. It is never merged with the next one,
    since a good timeslot ahead releases every timeslot up to it by rule 4.
    """
    first = int(rng.integers(256))
    numbers = [first + n for n in range(count + tail)]
    streams = []
    for b in range(4):
        stream = []
        for index in range(count):
            number, length = numbers[index], 156
            fault = rng.choice(["short", "long", "split", "merged", "foreign"]) if rng.random() < 0.15 else None
            if fault == "foreign":
                number = first + count + tail + 10 + int(rng.integers(100))
                length = int(rng.integers(148))
            elif fault == "short":
                length = int(rng.integers(148))
            elif fault == "long":
                length = 256
            if fault == "merged" and stream and stream[-1][4] != "foreign":
                total = stream[-1][3] + length
                stream[-1] = (stream[-1][0], total >= 256 or total < 148, stream[-1][2], min(total, 256), None)
            elif fault == "split":
                part = int(rng.integers(length + 1))
                stream += [(number, part < 148, index, part, None),
                           (number, length - part < 148, index, length - part, None)]
            else:
                stream.append((number, length < 148 or length >= 256, index, length, fault))
        stream += [(numbers[index], False, index, 156, None) for index in range(count, count + tail)]
        streams.append([entry[:3] for entry in stream])
    return streams, count, tail


def test_random_faults_never_mix():
    rng = np.random.default_rng(83)
    for _ in range(150):
        streams, count, tail = faulty_streams(rng)
        queues, sent = transmissions(*streams)
        whole = [{index for _, bad, index in stream if not bad} for stream in streams]
        for result in processed_transmissions(queues, sent, trials=6, seed=int(rng.integers(1 << 30))):
            indices = [timeslot[0] for timeslot in result]
            assert all(len(set(timeslot)) == 1 for timeslot in result)
            assert all(all(index in good for good in whole) for index in indices)
            assert set(range(count + 2, count + tail)) <= set(indices)


def fifth_bad_streams(d, s):
    # Every stream: D, D + 1 to D + 4 bad, D again, D + 5; stream S's first D is bad.
    streams = []
    for b in range(4):
        stream = [r.Timeslot(d, bad=b == s)] + [r.Timeslot(d + k, bad=True) for k in range(1, 5)]
        streams.append(stream + [r.Timeslot(d), r.Timeslot(d + 5)])
    return streams


def close_in_order(releaser, pending, order):
    for b in order:
        assert len(releaser.queues[b]) < 2, f"partition {b} holds two timeslots"
        releaser.close(b, pending[b].pop(0))
        releaser.settle()


@pytest.mark.parametrize("d,s,late", [(128, 3, 2), (25, 3, 0)])
def test_fifth_bad_number_waits_for_complete_timeslots(d, s, late):
    # Partition S closes its first D and D + 1 to D + 4, all bad, before the
    # prompt partitions complete their first D, and partition L comes last.
    # Its fifth bad number waits with four listed until every partition holds
    # a complete timeslot, so D is released on all four and processed from
    # its second transmission, then D + 5.
    streams = fifth_bad_streams(d, s)
    pending = [list(stream) for stream in streams]
    prompt = [b for b in range(4) if b not in (s, late)]
    releaser = r.Releaser()
    close_in_order(releaser, pending, [s] * 5)
    assert releaser.dropped_numbers() == [d, d + 1, d + 2, d + 3]
    assert len(releaser.queues[s]) == 1
    close_in_order(releaser, pending, [s] + prompt + prompt)
    assert [entry for entry in releaser.log if entry[2] == d + 4] == []
    close_in_order(releaser, pending, [late])
    while any(pending):
        close_in_order(releaser, pending, [b for b in range(4) if pending[b] and len(releaser.queues[b]) < 2][:1])
    assert [t[0].number for t in releaser.processed] == [d, d + 5]
    assert all(t is stream[5] for t, stream in zip(releaser.processed[0], streams))
    assert sorted(entry[:2] for entry in releaser.log if entry[2] == d and entry[0] != "processed") == [
        ("bad", s)] + [("dropped", b) for b in range(4) if b != s]


def held_behind_queues(a):
    # Each stream's timeslots with the word index of their marker and of the
    # word on which they close, at one word a cycle, stream 2 from cycle 0
    # and the others from cycle 60. Stream 1 loses the marker of its first D
    # and stream 3 that of its C, so each merges two timeslots into one that
    # is bad at its 256th word.
    b_, c, d, e, f = [(a + k) % 256 for k in (1, 4, 5, 6, 20)]
    plans = [
        [(a, 20), (b_, 148), (c, 148), (d, 148), (e, 148), (d, 148), (f, 148)],
        [(b_, 148), (c, 296), (e, 148), (d, 148), (f, 148)],
        [(d, 20), (e, 20), (d, 148), (f, 148)],
        [(a, 148), (b_, 296), (d, 148), (e, 148), (d, 148), (f, 148)],
    ]
    queues = []
    for plan in plans:
        queue = []
        index = 0
        for number, words in plan:
            closed = index + 1 + min(words, r.MAX_TIMESLOT_WORDS) - (words >= r.MAX_TIMESLOT_WORDS)
            queue.append(r.Timeslot(number, bad=words != 148, opened=index, closed=closed))
            index += 1 + words
        queues.append(queue)
    return queues


@pytest.mark.parametrize("a", [179, 115, 137, 32])
def test_number_leaving_full_list_releases_held_timeslot(a):
    # When D leaves the full list, partition 0 holds its first D complete
    # behind its C. That timeslot is released, and D is processed from its
    # second transmission on all four, then F.
    queues = held_behind_queues(a)
    d = (a + 5) % 256
    processed, log = r.schedule(queues, [60, 60, 0, 60])
    assert [t[0].number for t in processed] == [d, (a + 20) % 256]
    second = [queues[0][5], queues[1][3], queues[2][2], queues[3][4]]
    assert all(t is u for t, u in zip(processed[0], second))
    assert ("dropped", 0, d) in log


def test_number_cleared_by_processing_releases_held_timeslot():
    # Stream 2 sends a bad L ahead of P, and the others send P, L and L
    # again. When P is processed, partitions 0, 1 and 3 hold their first L
    # complete, so those are released and L is processed from its second
    # transmission.
    streams = [[r.Timeslot(1), r.Timeslot(2), r.Timeslot(2)] for _ in range(4)]
    streams[2] = [r.Timeslot(2, bad=True), r.Timeslot(1), r.Timeslot(2)]
    releaser = r.Releaser()
    pending = [list(stream) for stream in streams]
    close_in_order(releaser, pending, [2, 0, 0, 1, 1, 3, 3, 2, 2, 0, 1, 3])
    assert [t[0].number for t in releaser.processed] == [1, 2]
    assert all(t is stream[2] for t, stream in zip(releaser.processed[1], streams))


def test_full_list_makes_room_once_every_partition_holds_a_timeslot():
    releaser = r.Releaser()
    for number in (1, 2, 3, 4, 5):
        releaser.close(0, r.Timeslot(number, bad=True))
        releaser.settle()
    assert releaser.dropped_numbers() == [1, 2, 3, 4]
    assert len(releaser.queues[0]) == 1
    for b in (1, 2):
        releaser.close(b, r.Timeslot(9))
        releaser.settle()
    assert len(releaser.queues[0]) == 1
    releaser.close(3, r.Timeslot(9))
    releaser.settle()
    assert releaser.dropped_numbers() == [2, 3, 4, 5]
    assert releaser.log[-1] == ("bad", 0, 5)


def test_freed_slot_takes_the_next_number():
    # A number released on all four frees its slot; the next bad number
    # takes it with no wait, and the older numbers stay listed.
    releaser = r.Releaser()
    for number in (1, 2, 3, 4):
        releaser.close(0, r.Timeslot(number, bad=True))
        releaser.settle()
    for b in (1, 2, 3):
        releaser.close(b, r.Timeslot(2))
        releaser.settle()
    assert releaser.dropped_numbers() == [1, 3, 4]
    releaser.close(0, r.Timeslot(6, bad=True))
    releaser.settle()
    assert releaser.dropped_numbers() == [1, 3, 4, 6]


def test_number_wrap_is_not_behind():
    queues = [slots(255, 0), slots(255, 0), slots(0), slots(255, 0)]
    processed, _ = r.schedule(queues)
    assert [t[0].number for t in processed] == [0]


# CONFIGURATION AND TAG

def test_configuration_from_dropped_timeslot():
    rng = np.random.default_rng(31)
    channels = [r.random_channel(rng, 80) for _ in range(4)]
    _, first = send(rng, False, 1, channels, 3)
    bits, second = send(rng, False, 6, channels, 3)
    streams = [[] for _ in range(4)]
    for b in range(4):
        streams[b] += [r.marker(20)] + ([r.config_write(1, 6)] if b == 0 else [])
        words = [r.sample_word(s, s) for s in first[b]]
        streams[b] += words[:100] if b == 2 else words
        streams[b] += [r.marker(21)] + [r.sample_word(s, s) for s in second[b]] + [r.marker(22)]
    words, bursts, log = r.run(streams)
    assert [entry[0] for entry in log] == ["bad", "dropped", "dropped", "dropped", "processed"]
    assert [(b.number, b.code) for b in bursts] == [(21, 0), (21, 6)]
    assert bit_errors(bursts[1], bits) == 0


def test_tag_of_first_four_words():
    rng = np.random.default_rng(41)
    channels = [r.random_channel(rng, 80) for _ in range(4)]
    _, samples = send(rng, True, 3, channels, 3)
    burst = r.process_burst(samples, 1, 3, 0, 0b10_01_11_00)
    tags = [(w >> 22) & 3 for w in burst.words]
    assert tags[:4] == [0b00, 0b11, 0b01, 0b10]
    assert not any(tags[4:])
    assert [(w >> 20) & 3 for w in burst.words] == [1] + [0] * 114 + [2]
    assert all((w >> 18) & 3 == 3 for w in burst.words)
    for word, symbol in zip(burst.words, r.DATA_SYMBOLS):
        assert [signed6(word >> 6 * j) for j in range(3)] == list(burst.softs[symbol])


# END TO END

@pytest.mark.parametrize("psk,limit", [(False, 2), (True, 14)])
def test_noisy_bursts_decode(psk, limit):
    # Noise 14 per component on channels of 80 summed magnitude is about 9 dB
    # per branch. At this level seeds 100 to 111 gave no GMSK bit error and 0
    # to 3 8PSK bit errors of 348 a burst, so the limits over seeds 100 to 103
    # are 2 of 464 and 14 of 1,392 bits.
    errors = 0
    for seed in range(4):
        rng = np.random.default_rng(100 + seed)
        channels = [r.random_channel(rng, 80) for _ in range(4)]
        bits, samples = send(rng, psk, 5, channels, 14)
        burst = r.process_burst(samples, 1, 5, 0, 9)
        assert burst.psk == psk
        errors += bit_errors(burst, bits)
    assert errors <= limit


# GENERATED CASES

CASE_NAMES = ["workload", "config", "markers", "corners", "reset", "boundaries", "ties", "psk_bits",
              "dropped_renamed", "dropped_idle", "dropped_queued", "dropped_ahead", "lost_marker_ahead",
              "lost_marker_back", "reset_markers", "numbers_differ", "config_behind", "dropped_fifth_late2",
              "dropped_fifth_late0", "processed_clears_list"]
# Cases whose outcome follows the order in which timeslots close, built from
# each stream's start cycle, so the random-arrival test leaves them out
TIMED_CASE_NAMES = ["dropped_held"]


def load_generator():
    spec = importlib.util.spec_from_file_location("generate", ROOT / "tests" / "cases" / "generate.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.mark.parametrize("name", CASE_NAMES + TIMED_CASE_NAMES)
def test_case_files_are_current(name):
    generate = load_generator()
    streams, words, _, _ = generate.build(name)
    folder = ROOT / "tests" / "cases" / name
    for b, stream in enumerate(streams):
        assert r.read_hex(folder / f"rx{b}.hex", 32) == stream
    assert r.read_hex(folder / "soft.hex", 24) == words


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_outcome_independent_of_arrival(name):
    # Close each stream's timeslots in random interleavings, at most two
    # waiting per stream, and settle the rules after every close.
    generate = load_generator()
    streams, _, _, _ = generate.build(name)
    queues = [r.intake(words, b == 0) for b, words in enumerate(streams)]
    reference, _ = r.schedule(queues)
    expected = [t[0].number for t in reference]
    rng = np.random.default_rng(61)
    for _ in range(50):
        releaser = r.Releaser()
        pending = [list(q) for q in queues]
        while any(pending):
            ready = [b for b in range(4) if pending[b] and len(releaser.queues[b]) < 2]
            assert ready, "every stream waits on a full buffer"
            b = ready[int(rng.integers(len(ready)))]
            releaser.close(b, pending[b].pop(0))
            releaser.settle()
        assert [t[0].number for t in releaser.processed] == expected


# BOUNDARY CASE CONTENT

def case_queues(name):
    streams, _, bursts, log = load_generator().build(name)
    return [r.intake(words, b == 0) for b, words in enumerate(streams)], bursts, log


def test_boundaries_lengths():
    queues, _, _ = case_queues("boundaries")
    lengths = {(b, t.number): (len(t.samples), t.bad) for b, queue in enumerate(queues) for t in queue}
    assert lengths[0, 0x31] == (147, True)
    assert all(lengths[b, 0x31] == (156, False) for b in (1, 2, 3))
    assert all(lengths[b, 0xB1] == (148, False) for b in range(4))
    assert lengths[0, 0xB2] == (255, False) and lengths[2, 0xB2] == (255, False)
    assert lengths[1, 0xB3] == (256, True) and lengths[2, 0xB3] == (256, True)


def test_boundaries_need_rule_2():
    # Without the dropped number, rule 4 releases B1 with the late 31s.
    queues, _, log = case_queues("boundaries")
    assert [entry[:2] for entry in log if entry[2] == 0x31] == [
        ("bad", 0), ("dropped", 1), ("dropped", 2), ("dropped", 3)]

    class Forgetful(r.Releaser):
        def apply(self):
            self.dropped = [None] * r.DROPPED_SLOTS
            return super().apply()

    releaser = Forgetful()
    for b, queue in enumerate(queues):
        for timeslot in queue:
            releaser.close(b, timeslot)
    releaser.settle()
    assert 0xB1 not in [t[0].number for t in releaser.processed]


@pytest.mark.parametrize("name,gaps", [
    ("boundaries", {(0x30, 0): 1, (0x30, 1): 0, (0xB2, 0): 0, (0xB2, 1): 1, (0xB4, 1): 1}),
    ("reset", {(0x9C, 0): 0, (0x9C, 1): 1}),
])
def test_decisions_at_threshold(name, gaps):
    _, bursts, _ = case_queues(name)
    found = {(b.number, b.carrier): b.energy_gmsk - 2 * b.energy_psk - 256 * b.bias for b in bursts}
    assert {key: found[key] for key in gaps} == gaps
    for key, gap in gaps.items():
        burst = next(b for b in bursts if (b.number, b.carrier) == key)
        assert burst.psk == (gap > 0)


def test_boundaries_bias_changes_decisions():
    # A burst decided with the bias of the timeslot before it would flip.
    _, bursts, _ = case_queues("boundaries")
    biases = {b.number: b.bias for b in bursts}
    numbers = list(biases)
    for key in ((0xB2, 0), (0xB4, 1)):
        burst = next(b for b in bursts if (b.number, b.carrier) == key)
        previous = biases[numbers[numbers.index(burst.number) - 1]]
        assert previous != burst.bias
        assert r.choose_psk(burst.energy_gmsk, burst.energy_psk, previous) != burst.psk


def test_boundaries_extremes():
    _, bursts, _ = case_queues("boundaries")
    strong = {b.carrier: b for b in bursts if b.number == 0xB1}
    assert max(abs(v) for tap in strong[0].taps for v in tap[4]) >= 100
    assert max(abs(v) for tap in strong[1].taps for v in tap[4]) >= 100
    high = next(b for b in bursts if (b.number, b.carrier) == (0xB4, 0))
    assert high.energy_gmsk >= 1 << 22
    low = next(b for b in bursts if (b.number, b.carrier) == (0xB4, 1))
    assert max(abs(v) for taps in low.taps for tap in taps for v in tap) < 8


# LABEL AND RELEASE CASE CONTENT

def test_psk_bits_soft_signs_are_sent_bits():
    generate = load_generator()
    _, _, bursts, _ = generate.build("psk_bits")
    assert len(bursts) == 8
    for burst in bursts:
        psk, bits = generate.SENT[burst.number, burst.carrier]
        assert psk and burst.psk and burst.bias == 0
        signs = [1 if soft < 0 else 0 for n in r.DATA_SYMBOLS for soft in burst.softs[n]]
        assert signs == bits


def test_dropped_renamed_content():
    queues, bursts, log = case_queues("dropped_renamed")
    lengths = [[(t.number, len(t.samples), t.bad) for t in queue] for queue in queues]
    full = [(0x4F, 148, False), (0x50, 148, False), (0x5A, 148, False), (0x50, 148, False)]
    assert lengths == [full, full, [full[0], (0x50, 20, True), (0x5A, 20, True), full[3]], full]
    assert [entry[:2] for entry in log[1:]] == [
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3),
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3), ("processed", None)]
    assert [(b.number, b.psk) for b in bursts] == [(0x4F, True), (0x4F, True), (0x50, False), (0x50, True)]


def test_dropped_idle_content():
    queues, bursts, log = case_queues("dropped_idle")
    assert [entry[:2] for entry in log] == [
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3),
        ("bad", 2), ("dropped", 0), ("dropped", 1), ("dropped", 3), ("processed", None)]
    assert [(b.number, b.psk) for b in bursts] == [(0x50, False), (0x50, True)]


def test_second_bad_timeslot_keeps_first_dropped():
    releaser = r.Releaser()
    releaser.close(2, r.Timeslot(0x50, bad=True))
    releaser.close(2, r.Timeslot(0x5A, bad=True))
    releaser.settle()
    assert releaser.dropped_numbers() == [0x50, 0x5A] and not releaser.queues[2]
    releaser.close(0, r.Timeslot(0x50))
    releaser.settle()
    assert not releaser.queues[0] and releaser.log[-1] == ("dropped", 0, 0x50)


# NEAR-TIE CASE CONTENT

def tie_pairs(name, monkeypatch):
    """(winner, runner-up, highest differing bit) at the best new state of every 8PSK step."""
    found = []
    plain = r.psk_acs

    def recording(path, metrics):
        candidates = [[path[k] + metrics[m][k] for k in range(8)] for m in range(8)]
        best = min(range(8), key=lambda m: min(candidates[m]))
        order = sorted(range(8), key=lambda k: (candidates[best][k], k))
        top = (candidates[best][order[1]] ^ candidates[best][order[0]]).bit_length() - 1
        found.append((best % 2, order[0], order[1], top))
        return plain(path, metrics)

    monkeypatch.setattr(r, "psk_acs", recording)
    load_generator().build(name)
    return found


@pytest.mark.parametrize("target", [(1, 0, 5, 8, 13), (0, 5, 7, 2, 2)])
def test_ties_decided_in_low_segments(target, monkeypatch):
    parity, winner, runner, low, high = target
    pairs = tie_pairs("ties", monkeypatch)
    assert any(p[:3] == (parity, winner, runner) and low <= p[3] <= high for p in pairs)


def test_ties_rounding_edge():
    generate = load_generator()
    _, bursts, _ = case_queues("ties")
    taps = next(b for b in bursts if (b.number, b.carrier) == (0x60, 0)).taps[0]
    assert any(h_i - h_q in generate.EDGE_DIFFERENCES for h_i, h_q in taps)
    assert all((128 - 181 * d) % 256 == 254 for d in generate.EDGE_DIFFERENCES)
