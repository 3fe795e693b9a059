import cmath
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import redonda as model  # noqa: E402

HERE = Path(__file__).resolve().parent
CORNERS = ((127, 127), (-127, 127), (-127, -127), (127, -127))
CORNER_RUNS = (8, 24, 90, 110)  # 16 symbols each, so every 8PSK phase 3n mod 16 is hit


@dataclass
class Carrier:
    psk: bool
    code: int
    gain: float = 80.0
    noise: float = 3.0
    corners: bool = False
    bits: list = None
    channel: tuple = None  # fixed taps, turned by a random phase per antenna
    mapping: object = None  # data bits to 8PSK symbols, else the model's labels


SENT = {}
RESUME = []  # first word of each stream after a mid-traffic reset, whose output alone is judged


def antenna_samples(rng, carrier):
    bits = [int(b) for b in rng.integers(0, 2, 348 if carrier.psk else 116)]
    carrier.bits = bits
    data = carrier.mapping(bits) if carrier.mapping else model.data_bits_to_symbols(bits, carrier.psk)
    symbols = model.burst_symbols(data, carrier.code, carrier.psk)
    samples = []
    for _ in range(4):
        if carrier.channel:
            turn = cmath.exp(2j * math.pi * rng.uniform())
            channel = [tap * turn for tap in carrier.channel]
        else:
            channel = model.random_channel(rng, carrier.gain * rng.uniform(0.6, 1.0))
        received = model.transmit(rng, symbols, carrier.psk, channel, carrier.noise)
        if carrier.corners:
            for run, corner in zip(CORNER_RUNS, CORNERS):
                received[run:run + 16] = [corner] * 16
        samples.append(received)
    return samples


def timeslot(rng, number, carriers, writes=(), adjust=None):
    """Words of one timeslot on each stream: marker, stream 0 writes, 156 samples."""
    c0, c1 = (antenna_samples(rng, c) for c in carriers)
    if adjust:
        adjust(c0, c1)
    for index, carrier in enumerate(carriers):
        SENT[number, index] = (carrier.psk, carrier.bits)
    streams = []
    for b in range(4):
        words = [model.marker(number)]
        if b == 0:
            words += [model.config_write(a, v) for a, v in writes]
        words += [model.sample_word(s0, s1) for s0, s1 in zip(c0[b], c1[b])]
        streams.append(words)
    return streams


def noise_words(rng, count):
    """Sample words with bits 7:0 never 8'h80."""
    words = []
    for _ in range(count):
        values = [int(v) for v in rng.integers(-40, 41, 4)]
        words.append(model.sample_word(values[:2], values[2:]))
    return words


def append(streams, block):
    for stream, words in zip(streams, block):
        stream += words


def close(streams, number):
    for stream in streams:
        stream.append(model.marker(number))


# CASES

def workload():
    rng = np.random.default_rng(1001)
    streams = [[] for _ in range(4)]
    plan = [
        (253, (True, True), [(0, 3), (1, 6), (2, 4)]),
        (254, (False, False), []),
        (255, (True, False), []),
        (0, (False, True), [(0, 5), (1, 2)]),
        (1, (True, True), []),
        (2, (False, False), []),
    ]
    codes = [3, 6]
    for number, modulations, writes in plan:
        for address, value in writes:
            if address < 2:
                codes[address] = value
        carriers = [Carrier(psk, code, gain=rng.uniform(60, 100), noise=5.0)
                    for psk, code in zip(modulations, codes)]
        append(streams, timeslot(rng, number, carriers, writes))
    close(streams, 3)
    expected = [(n, m) for n, m, _ in plan]
    return streams, expected


def config():
    rng = np.random.default_rng(1002)
    streams = [[] for _ in range(4)]

    append(streams, timeslot(rng, 40, [Carrier(True, 1), Carrier(False, 2)],
                             [(0, 1), (1, 2), (2, -5)]))

    block = timeslot(rng, 41, [Carrier(False, 4), Carrier(True, 5)], [(0, 4), (1, 5), (2, 7)])
    block[1][1:1] = [model.config_write(0, 7), model.config_write(2, 100)]
    append(streams, block)

    # Stream 2 gets 100 words only, so 42 is dropped with its code1 write.
    block = timeslot(rng, 42, [Carrier(True, 3), Carrier(True, 6)], [(1, 6)])
    block[2] = block[2][:101]
    append(streams, block)

    block = timeslot(rng, 43, [Carrier(True, 7), Carrier(True, 6)], [(0, 7), (2, 20), (3, 5)])
    append(streams, block)

    # The bias that flips carrier 1 of 44 is written after its last sample.
    weak = Carrier(True, 0, gain=9.0, noise=2.0)
    while True:
        block = timeslot(rng, 44, [Carrier(False, 2), weak], [(0, 2), (1, 0), (2, -20)])
        flip = flip_bias(block, 1, 0, -20)
        if flip is not None and flip <= 60:
            break
    block[0].append(model.config_write(2, flip + 3))
    append(streams, block)

    append(streams, timeslot(rng, 45, [Carrier(False, 5), Carrier(True, 3)],
                             [(0, 5), (1, 3), (2, -128)]))
    close(streams, 46)
    expected = [(40, (True, False)), (41, (False, True)), (43, (True, True)),
                (44, (False, False)), (45, (False, True))]
    return streams, expected


def flip_bias(block, carrier, code, bias):
    """Smallest positive bias that turns the carrier's 8PSK decision into GMSK."""
    samples = [[(s[2 * carrier], s[2 * carrier + 1]) for s in intake_samples(words)] for words in block]
    energies = []
    for psk in (False, True):
        total = 0
        for part in samples:
            rotate = model.derotate_psk if psk else model.derotate_gmsk
            total += model.estimate([rotate(s, n) for n, s in enumerate(part[:148])], code)[1]
        energies.append(total)
    gap = energies[0] - 2 * energies[1]
    if not model.choose_psk(energies[0], energies[1], bias) or gap <= 0:
        return None
    return gap // 256 + 1


def intake_samples(words):
    return model.intake(words + [model.marker(0)], False)[0].samples


# DECISION THRESHOLD
# Samples 65 and 86 enter the residual but neither the taps nor any trellis
# step. Moving them sets the decision gap S_G - 2 S_P - 256 bias to an exact
# value and leaves the rest of the burst as it was.

VALUES = np.arange(-127, 128)
GRID_I, GRID_Q = (axis.ravel() for axis in np.meshgrid(VALUES, VALUES, indexing="ij"))


def residual_energies(parts, code):
    totals = []
    for rotate in (model.derotate_gmsk, model.derotate_psk):
        totals.append(sum(model.estimate([rotate(s, n) for n, s in enumerate(part[:model.BURST_SYMBOLS])], code)[1]
                          for part in parts))
    return totals


def decision_gap(parts, code, bias):
    energy_gmsk, energy_psk = residual_energies(parts, code)
    return energy_gmsk - 2 * energy_psk - 256 * bias


def gmsk_grid(n):
    return ((GRID_I, GRID_Q), (GRID_Q, -GRID_I), (-GRID_I, -GRID_Q), (-GRID_Q, GRID_I))[n % 4]


def psk_grid(n):
    c, s = model.ROTATION_COS[3 * n % 16], model.ROTATION_SIN[3 * n % 16]
    return (np.clip((GRID_I * c + GRID_Q * s + 128) >> 8, -127, 127),
            np.clip((GRID_Q * c - GRID_I * s + 128) >> 8, -127, 127))


def residual_terms(part, code, n):
    """eG(n)^2 - 2 eP(n)^2 for every value of sample n, with the burst's taps."""
    t = [1 - 2 * b for b in model.training_bits(code)]
    terms = 0
    for weight, rotate, grid in ((1, model.derotate_gmsk, gmsk_grid), (-2, model.derotate_psk, psk_grid)):
        taps, _ = model.estimate([rotate(s, m) for m, s in enumerate(part[:model.BURST_SYMBOLS])], code)
        expected = [sum(taps[k][c] * t[n - 61 - k] for k in range(5)) for c in (0, 1)]
        y_i, y_q = grid(n)
        terms = terms + weight * ((y_i - expected[0]) ** 2 + (y_q - expected[1]) ** 2)
    return terms


def set_gap(parts, code, bias, gap):
    """Move samples 65 and 86 to reach the gap, partitions 3 to 1 towards it, partition 0 onto it."""
    def index(sample):
        return (sample[0] + 127) * 255 + sample[1] + 127

    def nearest(sample):
        return np.argsort(np.abs(GRID_I - sample[0]) + np.abs(GRID_Q - sample[1]), kind="stable")

    for part in parts[:0:-1]:
        for n in (86, 65):
            terms = residual_terms(part, code, n)
            order = nearest(part[n])
            need = gap - decision_gap(parts, code, bias) + int(terms[index(part[n])])
            best = order[np.argmin(np.abs(terms[order] - need), axis=0)]
            part[n] = (int(GRID_I[best]), int(GRID_Q[best]))

    part = parts[0]
    late = residual_terms(part, code, 86)
    early = residual_terms(part, code, 65)
    rest = decision_gap(parts, code, bias) - int(late[index(part[86])]) - int(early[index(part[65])])
    closest = {}
    for i in nearest(part[86])[::-1]:
        closest[int(late[i])] = i
    for j in nearest(part[65]):
        i = closest.get(gap - rest - int(early[j]))
        if i is not None:
            part[86] = (int(GRID_I[i]), int(GRID_Q[i]))
            part[65] = (int(GRID_I[j]), int(GRID_Q[j]))
            assert decision_gap(parts, code, bias) == gap
            return
    raise SystemExit(f"no pair of samples gives the decision gap {gap}")


def gaps(code0, code1, bias, gap0, gap1):
    def adjust(c0, c1):
        set_gap(c0, code0, bias, gap0)
        set_gap(c1, code1, bias, gap1)
    return adjust


# RESIDUAL HIGH BITS
# A midamble of full-scale samples whose signs fight the estimate drives the
# residual energy far above that of a received burst. The signs are found by
# flipping one at a time while the energy grows, which reaches about 1.2
# million per partition, bit 20 of the 25-bit energy.

def component_energy(values, t):
    taps = [(sum(values[1 + i + k] * t[5 + i] for i in range(16)) + 8) >> 4 for k in range(5)]
    return sum((values[n - 65] - sum(taps[k] * t[n - 61 - k] for k in range(5))) ** 2 for n in range(65, 87))


def worst_midamble(rng, code):
    t = [1 - 2 * b for b in model.training_bits(code)]
    values = [127 * int(v) for v in rng.choice([-1, 1], 22)]
    energy = component_energy(values, t)
    improved = True
    while improved:
        improved = False
        for i in range(22):
            values[i] = -values[i]
            trial = component_energy(values, t)
            if trial > energy:
                energy = trial
                improved = True
            else:
                values[i] = -values[i]
    return values


def overdrive(rng, code):
    """Raw samples 65 to 86 whose GMSK rotation is the worst midamble in I and in Q."""
    def adjust(parts):
        for part in parts:
            values_i, values_q = worst_midamble(rng, code), worst_midamble(rng, code)
            for n in range(65, 87):
                wanted = (values_i[n - 65], values_q[n - 65])
                part[n] = next((i, q) for i in (127, -127) for q in (127, -127)
                               if model.derotate_gmsk((i, q), n) == wanted)
    return adjust


def markers():
    # The release rules are applied by the hardware to whatever has closed so
    # far, and by the model to each stream's complete queue of closed
    # timeslots. The two agree here for these reasons.
    # - Rules 3 and 4 need a closed timeslot in every partition and see only
    #   the heads of the queues, which do not depend on arrival time.
    # - Every fault timeslot (12, 14, 17) is followed by one that is processed
    #   on all four streams (13, 16, 19). That one cannot start before every
    #   earlier timeslot is released, and no later bad timeslot can reach the
    #   head of a queue before it. So one dropped number is pending at a time,
    #   and rule 2 releases the same timeslots whether they close before or
    #   after the bad one.
    # - Stream 3 begins at 11. Its queue is empty until 11 closes, so no rule
    #   touches 10 on the other streams until rule 4 can compare 10 with 11.
    # - The merged timeslots close at their 256th word while the other streams
    #   may be stalled with both buffers full. Rule 1 frees stream 0 or 2 first
    #   and rule 2 then frees the other three, which needs no word from them.
    rng = np.random.default_rng(1003)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 1), Carrier(False, 4)]

    streams[0] += noise_words(rng, 20)
    block = timeslot(rng, 10, gmsk, [(0, 1), (1, 4)])
    block[3] = noise_words(rng, len(block[3]))
    append(streams, block)

    append(streams, timeslot(rng, 11, gmsk))

    # Extra marker after 70 words splits 12 on stream 1 into two short parts.
    block = timeslot(rng, 12, gmsk)
    block[1].insert(71, model.marker(12))
    append(streams, block)

    block = timeslot(rng, 13, [Carrier(True, 1), Carrier(False, 4)])
    block[3].insert(40, model.CONTROL_BYTE | 0x05 << 8 | 13 << 16)
    append(streams, block)

    # Missing marker of 15 on stream 0 merges 14 and 15 beyond 256 words.
    first = timeslot(rng, 14, gmsk)
    second = timeslot(rng, 15, gmsk)
    second[0] = second[0][1:]
    append(streams, first)
    append(streams, second)

    append(streams, timeslot(rng, 16, gmsk))

    # Lost marker of 18 on stream 2.
    first = timeslot(rng, 17, gmsk)
    second = timeslot(rng, 18, gmsk)
    second[2] = second[2][1:]
    append(streams, first)
    append(streams, second)

    append(streams, timeslot(rng, 19, [Carrier(False, 1), Carrier(True, 4)]))
    close(streams, 20)
    expected = [(11, (False, False)), (13, (True, False)), (16, (False, False)), (19, (False, True))]
    return streams, expected


def corners():
    rng = np.random.default_rng(1004)
    streams = [[] for _ in range(4)]
    append(streams, timeslot(rng, 0x70, [Carrier(False, 2, corners=True), Carrier(False, 7, corners=True)],
                             [(0, 2), (1, 7)]))
    append(streams, timeslot(rng, 0x71, [Carrier(True, 2, corners=True), Carrier(True, 7, corners=True)]))

    # Overdriven 8PSK on carrier 0, and bytes of -128 outside bits 7:0.
    block = timeslot(rng, 0x72, [Carrier(True, 2, gain=190.0), Carrier(False, 7, corners=True)])
    for words in block:
        for n in model.DATA_SYMBOLS[2::7]:
            words[1 + n] = (words[1 + n] & 0xFF) | 0x808080 << 8
    append(streams, block)
    close(streams, 0x73)
    expected = [(0x70, (False, False)), (0x71, (True, True)), (0x72, (True, False))]
    return streams, expected


def reset():
    # 9C decides one LSB either side of the threshold with the bias at its
    # reset value, so a bias write that outlives a reset changes its output.
    rng = np.random.default_rng(1005)
    streams = [noise_words(rng, 40) for _ in range(4)]
    append(streams, timeslot(rng, 0x9C, [Carrier(False, 0, gain=12.0), Carrier(True, 4, gain=12.0)], [(1, 4)],
                             adjust=gaps(0, 4, 0, 0, 1)))
    append(streams, timeslot(rng, 0x9D, [Carrier(True, 0), Carrier(False, 4)]))
    close(streams, 0x9E)
    expected = [(0x9C, (False, True)), (0x9D, (True, False))]
    return streams, expected


def boundaries():
    # Release order, as in markers: the bad timeslots are 31 (stream 0) and B3
    # (streams 1 and 2), each followed by one that is processed on all four
    # streams, so one dropped number is pending at a time and the heads that
    # rules 2 to 4 see do not depend on arrival time.
    rng = np.random.default_rng(1006)
    streams = [[] for _ in range(4)]
    weak = dict(gain=12.0, noise=3.0)

    # Bias at its reset value, decisions one LSB either side of the threshold
    append(streams, timeslot(rng, 0x30, [Carrier(True, 0, **weak), Carrier(False, 0, **weak)],
                             adjust=gaps(0, 0, 0, 1, 0)))

    # 31 has 147 words on stream 0. The next number is 128 ahead, so rule 4
    # would release B1 with the late 31s and only rule 2 gives the right order.
    block = timeslot(rng, 0x31, [Carrier(False, 0), Carrier(True, 0)], [(0, 6), (1, 5)])
    block[0] = block[0][:3 + 147]
    append(streams, block)

    # Exactly 148 words, strong channels with taps near full scale, h4 largest
    block = timeslot(rng, 0xB1, [Carrier(False, 6, noise=2.0, channel=(60, 20, 20, 20, 170)),
                                 Carrier(True, 5, noise=2.0, channel=(20, 10, 10, 10, 180))])
    for b in range(4):
        block[b] = block[b][:1 + 148]
    append(streams, block)

    # New bias, decisions again one LSB either side, 255 words on streams 0 and 2
    block = timeslot(rng, 0xB2, [Carrier(False, 6, **weak), Carrier(True, 5, **weak)], [(2, 5)],
                     adjust=gaps(6, 5, 5, 0, 1))
    for b, length in ((0, 255), (1, 200), (2, 255)):
        block[b] += noise_words(rng, length - 156)
    append(streams, block)

    # The 256th word closes B3 on streams 1 and 2, and stream 2 drops 12 more
    block = timeslot(rng, 0xB3, [Carrier(True, 6), Carrier(False, 5)])
    block[1] += noise_words(rng, 100)
    block[2] += noise_words(rng, 112)
    append(streams, block)

    # Full-scale midamble for the residual's high bits, noise-free weak channel for its low bits
    def extremes(c0, c1):
        overdrive(rng, 6)(c0)
        set_gap(c1, 5, -3, 1)
    append(streams, timeslot(rng, 0xB4, [Carrier(False, 6, gain=120.0), Carrier(True, 5, gain=6.0, noise=0.0)],
                             [(2, -3)], adjust=extremes))

    # GMSK path metrics pushed up to 2^21 at the known state of step 64
    append(streams, timeslot(rng, 0xB5, [Carrier(False, CARRY_CODE), Carrier(True, 5)], [(0, CARRY_CODE)],
                             adjust=lambda c0, c1: carry_burst(c0)))
    SENT[0xB5, 0] = (False, None)
    close(streams, 0xB6)
    expected = [(0x30, (True, False)), (0xB1, (False, True)), (0xB2, (False, True)), (0xB4, (True, True)),
                (0xB5, (False, True))]
    return streams, expected


# PATH METRIC CARRY
# The path metric subtract forms its upper 12 bits with and without a carry
# in and picks one by the carry out of the low 12 bits. The carry generated at
# bit 21 matters only when C(1) has bit 21 set and C(0) has not, and received
# bursts keep their path metrics far below 2^21. Here a single tap of
# (127, 127) and samples at right angles to it cost every GMSK path 32,256 a
# step, and samples 61 to 64, which neither the estimate nor the residual
# reads, are turned against the known bits. Samples 60 and 30 then place the
# two candidates of the known state at step 64 either side of 2^21, less than
# one saturated margin apart.

CARRY_CODE = 4  # midamble bits 0001, so the known state at step 64 is 1
CARRY_TAP = (127, 127)
CARRY_STEP = 64
CARRY_BIT = 1 << 21
CARRY_TILT = (127, -104)  # sample 60, C(1) - C(0) = 5,840
CARRY_BELOW = 2900  # C(0) below 2^21, inside the range that keeps the carry


def gmsk_candidates(parts, code, step):
    """C(0) and C(1) of the known state at a segment 0 step, from GMSK-derotated samples."""
    taps = [model.estimate(part, code)[0] for part in parts]
    state = model.gmsk_state(code, step)
    path = [model.PATH_START_PENALTY] * 16
    path[model.gmsk_state(code, 2)] = 0
    for n in range(3, step + 1):
        metrics = [sum(model.gmsk_transition_metric(part[n], part_taps, t >> 1, t & 1)
                       for part, part_taps in zip(parts, taps)) for t in range(32)]
        if n == step:
            return path[state >> 1] + metrics[2 * state], path[(state >> 1) + 8] + metrics[2 * state + 1]
        _, path = model.gmsk_acs(path, metrics)


def straddles(c0, c1):
    """C(0) below 2^21, C(1) above it, a margin below 31 and a carry out of bits 11:0."""
    return c0 < CARRY_BIT <= c1 and c1 - c0 < 31 << 8 and c1 & 0xFFF >= c0 & 0xFFF


def carry_samples(level):
    t = [1 - 2 * b for b in model.training_bits(CARRY_CODE)]
    derotated = [(127, -127)] * model.BURST_SYMBOLS
    for n in range(61, 87):
        sign = -t[n - 61] if n <= CARRY_STEP else t[n - 61]
        derotated[n] = (sign * CARRY_TAP[0], sign * CARRY_TAP[1])
    derotated[60] = CARRY_TILT
    derotated[30] = (127, level)
    return derotated


def carry_burst(parts):
    """Overwrite the four partitions' samples of a GMSK carrier with the crafted burst."""
    for level in range(-127, 128):
        derotated = carry_samples(level)
        c0, c1 = gmsk_candidates([derotated] * 4, CARRY_CODE, CARRY_STEP)
        if straddles(c0, c1) and CARRY_BIT - c0 >= CARRY_BELOW:
            break
    else:
        raise SystemExit("no level of sample 30 puts the candidates either side of 2^21")
    for part in parts:
        for n, (i, q) in enumerate(derotated):
            part[n] = next(raw for raw in ((i, q), (-q, i), (-i, -q), (q, -i)) if model.derotate_gmsk(raw, n) == (i, q))


# NEAR TIES
# The ACS orders two candidates through three segment compares of their path
# metrics, so the highest bit in which a winner and its runner-up differ picks
# the segment and the bit that decide the step. Received bursts seldom put the
# runner-up of a state on a distant constellation point, or within a few LSB of
# the winner. Data samples are therefore drawn at random, step by step, until
# the state with the smallest new path metric shows the wanted pair, which
# puts the pair on or near the path that the traceback follows.

# State parity, winner, runner-up, and the range of the highest differing bit
TIE_TARGETS = (
    (1, 0, 5, 8, 13),
    (0, 5, 7, 2, 2),
    (1, 0, 5, 0, 7),
    (0, 2, 6, 8, 15),
)
TIE_TRIALS = 8000

# Candidates 0 and 3 (labels 111 and 000) share no bit set, so their own
# compare decides only the winner. Timeslot 62 puts them within 16 of each
# other in odd states, where the low segment's bit 4 and below decide.
LOW_TIE_TARGETS = ((1, 0, 3, 0, 3),)


def derotate_psk_grid(i, q, n):
    c, s = model.ROTATION_COS[3 * n % 16], model.ROTATION_SIN[3 * n % 16]
    return (np.clip((i * c + q * s + 128) >> 8, -127, 127),
            np.clip((q * c - i * s + 128) >> 8, -127, 127))


class PskTrellis:
    """Forward 8PSK steps of one segment, as model.psk_forward, one step at a time."""

    def __init__(self, tables, before):
        x_3, x_2, x_1, x_0 = before
        self.tables = [np.array(t) for t in tables]
        self.path = [model.PATH_START_PENALTY] * 8
        self.path[x_0] = 0
        self.history1 = [x_2] * 8
        self.history2 = [x_3] * 8
        self.previous = [x_1] * 8

    def offsets(self):
        """hc(0, m) + hc(1, k) + B(D(k)) per partition, indexed [b][m][k][I or Q]."""
        out = []
        for t in self.tables:
            feedback = np.array([t[2][p] + t[3][self.history1[p]] + t[4][self.history2[p]] for p in range(8)])
            out.append(t[0][:, None, :] + (t[1] + feedback[self.previous])[None, :, :])
        return np.array(out)

    def candidates(self, r_i, r_q):
        """C(k) of every new state m for derotated samples [trial][b], indexed [trial][m][k]."""
        offsets = self.offsets()
        e_i = r_i[:, :, None, None] - offsets[None, :, :, :, 0]
        e_q = r_q[:, :, None, None] - offsets[None, :, :, :, 1]
        return ((e_i * e_i + e_q * e_q) >> 3).sum(axis=1) + np.array(self.path)[None, None, :]

    def advance(self, samples):
        offsets = self.offsets()
        metrics = [[sum(model.branch_metric(samples[b][0] - int(offsets[b][m][k][0]),
                                            samples[b][1] - int(offsets[b][m][k][1])) for b in range(4))
                    for k in range(8)] for m in range(8)]
        step, self.path = model.psk_acs(self.path, metrics)
        self.history1, self.history2 = list(self.previous), [self.history1[self.previous[k]] for k in range(8)]
        self.previous = step.decisions


def tie_trial(candidates, target):
    """First trial whose best new state has the target pair as its two best candidates, or None."""
    parity, winner, runner, low, high = target
    best_state = candidates.min(axis=2).argmin(axis=1)
    for m in range(parity, 8, 2):
        c = candidates[:, m, :]
        order = np.argsort(c * 8 + np.arange(8)[None, :], axis=1)
        for t in np.nonzero((order[:, 0] == winner) & (order[:, 1] == runner) & (best_state == m))[0]:
            top = (int(c[t, runner]) ^ int(c[t, winner])).bit_length() - 1
            if low <= top <= high:
                return t, m
    return None


def place_ties(rng, parts, code, segments, targets=TIE_TARGETS):
    """Overwrite data samples of an 8PSK carrier so that steps show the target pairs."""
    tables = [model.psk_table(model.estimate([model.derotate_psk(s, n) for n, s in enumerate(part[:148])], code)[0])
              for part in parts]

    def x(n):
        return model.known_symbol(n, code, True) if n >= 0 else 0

    placed = []
    for first, last, steps in segments:
        trellis = PskTrellis(tables, (x(first - 4), x(first - 3), x(first - 2), x(first - 1)))
        for n in range(first, last + 1):
            if n in steps:
                raw_i = rng.integers(-127, 128, (TIE_TRIALS, 4))
                raw_q = rng.integers(-127, 128, (TIE_TRIALS, 4))
                candidates = trellis.candidates(*derotate_psk_grid(raw_i, raw_q, n))
                # The target placed least often so far is tried first
                for target in sorted(targets, key=lambda target: sum(p[2] == target for p in placed)):
                    found = tie_trial(candidates, target)
                    if found:
                        t, m = found
                        for b in range(4):
                            parts[b][n] = (int(raw_i[t, b]), int(raw_q[t, b]))
                        placed.append((n, m, target))
                        break
            trellis.advance([model.derotate_psk(parts[b][n], n) for b in range(4)])
    return placed


# ROUNDING EDGE
# hc(k, 5) and hc(k, 7) take (128 - 181 (hI - hQ)) >> 8. For hI - hQ of -70 or
# 186 that sum lies 2 below a multiple of 256, so a product short by 2 rounds
# to another value. Partition 0's midamble is nudged until one 8PSK tap has
# such a difference.

EDGE_DIFFERENCES = (-70, 186)


def edge_distance(part, code):
    taps, _ = model.estimate([model.derotate_psk(s, n) for n, s in enumerate(part[:148])], code)
    return min(abs(h_i - h_q - d) for h_i, h_q in taps for d in EDGE_DIFFERENCES)


def nudge_to_edge(rng, part, code, tries=20000):
    distance = edge_distance(part, code)
    for _ in range(tries):
        if distance == 0:
            return
        n = int(rng.integers(66, 86))
        old = part[n]
        part[n] = tuple(model.clip8(v + int(rng.integers(-6, 7))) for v in old)
        trial = edge_distance(part, code)
        if trial <= distance:
            distance = trial
        else:
            part[n] = old
    raise SystemExit(f"no tap reached a rounding edge in {tries} tries")


def ties():
    rng = np.random.default_rng(1007)
    streams = [[] for _ in range(4)]

    # Carrier 0 of 60 has a strong late tap, searched data samples in both
    # segments and, in partition 0, a tap at a rounding edge. The other bursts
    # are weak, so their small metrics tie often, and a bias of -128 keeps
    # them 8PSK.
    searched = Carrier(True, 1, noise=10.0, channel=(40, 30, 70, 20, 10))
    segments = ((3, 63, set(range(8, 60))), (87, 147, set(range(90, 144))))

    def shape(c0, c1):
        nudge_to_edge(rng, c0[0], 1)
        place_ties(rng, c0, 1, segments)

    append(streams, timeslot(rng, 0x60, [searched, Carrier(True, 2, gain=4.0, noise=4.0)],
                             [(0, 1), (1, 2), (2, -128)], adjust=shape))
    append(streams, timeslot(rng, 0x61, [Carrier(True, 1, gain=6.0, noise=4.0), Carrier(True, 2, gain=3.0, noise=3.0)]))

    def shape_low(c0, c1):
        place_ties(rng, c0, 1, segments, LOW_TIE_TARGETS)

    append(streams, timeslot(rng, 0x62, [searched, Carrier(True, 2, gain=4.0, noise=4.0)], adjust=shape_low))
    close(streams, 0x63)
    expected = [(0x60, (True, True)), (0x61, (True, True)), (0x62, (True, True))]
    return streams, expected


# 8PSK BIT LABELS
# Symbol index of bits d(3i), d(3i+1), d(3i+2), written out from 3GPP TS
# 45.004, Table 1, so that the case does not take the model's labels on trust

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


def standard_symbols(bits):
    return [STANDARD_SYMBOL[tuple(bits[3 * i:3 * i + 3])] for i in range(len(bits) // 3)]


def psk_bits():
    rng = np.random.default_rng(1008)
    streams = [[] for _ in range(4)]
    plan = []
    for number in range(0x40, 0x44):
        codes = [int(c) for c in rng.integers(0, 8, 2)]
        carriers = [Carrier(True, code, gain=100.0, noise=0.4, mapping=standard_symbols) for code in codes]
        append(streams, timeslot(rng, number, carriers, [(0, codes[0]), (1, codes[1]), (2, 0)]))
        plan.append((number, (True, True)))
    close(streams, 0x44)
    return streams, plan


# SECOND BAD TIMESLOT
# The rules wait while timeslot 4F is processed. In that time streams 0, 1 and
# 3 close a full 50 and stream 2 a short one. After 4F is released, while its
# last traceback runs, every stream closes 5A too, short on stream 2. Both
# queue entries of every partition are then full when the rules act again,
# so the model's whole queues show the hardware's heads, although two bad
# timeslots with different numbers are pending at once. The second 50 is a
# new transmission, and only it may be processed.

def without_guard(block):
    return [words[:len(words) - model.GUARD_WORDS] for words in block]


def dropped_renamed(busy=True):
    rng = np.random.default_rng(1009)
    streams = [[] for _ in range(4)]
    codes = [(0, 3), (1, 5)]
    if busy:
        append(streams, without_guard(timeslot(rng, 0x4F, [Carrier(True, 3), Carrier(True, 5)], codes)))
        codes = []
    for number in (0x50, 0x5A):
        block = without_guard(timeslot(rng, number, [Carrier(False, 3), Carrier(True, 5)], codes))
        codes = []
        block[2] = block[2][:1 + 20]
        append(streams, block)
    append(streams, without_guard(timeslot(rng, 0x50, [Carrier(False, 3), Carrier(True, 5)])))
    close(streams, 0x51)
    return streams, [(0x4F, (True, True)), (0x50, (False, True))] if busy else [(0x50, (False, True))]


# The same streams with the block idle: stream 2's short 50 and 5A close
# long before the other streams' first 50, so both numbers must stay dropped
# until those arrive.

def dropped_idle():
    return dropped_renamed(busy=False)


# DROPPED NUMBER QUEUED BEHIND ANOTHER TIMESLOT
# Stream 0 loses marker 61, so its 60 takes 61's words and turns bad at its
# 256th word. Its short 62 then completes while partitions 1 to 3 hold a
# complete 61 with their first 62 still open behind it, and its short 63
# completes next. Partitions 1 to 3 must still release their first 62 once
# 63 is dropped too, so that the second 62 is processed from its second
# transmission on all four antennas. Codes and bias stay at their reset
# values.

def dropped_queued():
    rng = np.random.default_rng(1013)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    x, y, d, e, f = 0x60, 0x61, 0x62, 0x63, 0x64
    append(streams, without_guard(timeslot(rng, x, gmsk)))
    block = without_guard(timeslot(rng, y, gmsk))
    block[0] = block[0][1:]
    append(streams, block)
    for number in (d, e):
        block = without_guard(timeslot(rng, number, gmsk))
        block[0] = block[0][:1 + 20]
        append(streams, block)
    for number in (d, f):
        append(streams, without_guard(timeslot(rng, number, gmsk)))
    close(streams, f + 1)
    return streams, [(d, (False, False)), (f, (False, False))]


# THREE EMPTY TIMESLOTS AHEAD
# Every stream sends X, X and Y with no words, then R and R + 1 in full, with
# X five ahead of R and Y one behind it. Stream 2 idles 60 cycles before each
# of its markers, so partitions 0, 1 and 3 hold their empty timeslots and R
# long before partition 2 closes its first X. R and R + 1 must be processed,
# and no stream may be left holding words. Codes and bias stay at their reset
# values.

def dropped_ahead():
    rng = np.random.default_rng(1014)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    r = 0x88
    x, y = r + 5, r - 1
    for number in (x, x, y):
        close(streams, number)
    for number in (r, r + 1):
        append(streams, without_guard(timeslot(rng, number, gmsk)))
    close(streams, r + 2)
    return streams, [(r, (False, False)), (r + 1, (False, False))]


# LOST MARKER
# Every stream sends P = D - 1, D, W, W again, W + 1 and W + 2, each with 148
# words, from the first cycle at one word a cycle. The second W is 8PSK and
# the others GMSK. Stream 0 sends only 20 words behind D. Stream 1 loses
# marker D, which the testbench replaces by one idle cycle, so its P runs
# into D's words and closes bad at its 256th word, and its first W has 20
# words. The first W is complete on partitions
# 0, 2 and 3 only. It must be released on all four antennas or processed
# from its second transmission on all four, and W + 1 must be processed.
# Codes and bias stay at their reset values.

def lost_marker(d, w, seed):
    rng = np.random.default_rng(seed)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    append(streams, without_guard(timeslot(rng, d - 1, gmsk)))
    block = without_guard(timeslot(rng, d, gmsk))
    block[0] = block[0][:1 + 20]
    block[1] = block[1][1:]
    append(streams, block)
    block = without_guard(timeslot(rng, w, gmsk))
    block[1] = block[1][:1 + 20]
    append(streams, block)
    append(streams, without_guard(timeslot(rng, w, [Carrier(True, 0), Carrier(True, 0)])))
    append(streams, without_guard(timeslot(rng, w + 1, gmsk)))
    close(streams, w + 2)
    return streams, [(w, (True, True)), (w + 1, (False, False))]


# W is one ahead of D.

def lost_marker_ahead():
    return lost_marker(0x22, 0x23, 1015)


# W is three behind D, so W + 1 and W + 2 are behind D too.

def lost_marker_back():
    return lost_marker(0x22, 0x1F, 1016)


# MARKERS ACROSS A RESET
# Timeslots 19 and 20 fill the block, and the reset comes when stream 0 has
# taken marker 21 while streams 1 to 3 still offer theirs, since they carry
# one word more ahead of 19. Every source keeps its offered word through the
# reset and sends it first afterwards. Partitions 1 to 3 then close an empty
# 21, partition 0 none, and all four close 197 with stream 0's configuration
# writes. 197 must be processed. Only the words after the reset point are
# judged, and soft_ready is high in 14 of every 21 cycles.

def reset_markers():
    rng = np.random.default_rng(1017)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    for b in (1, 2, 3):
        streams[b] += noise_words(rng, 1)
    for number in (19, 20):
        append(streams, timeslot(rng, number, gmsk))
    block = timeslot(rng, 21, gmsk)
    streams[0] += block[0][:1]
    RESUME[:] = [len(stream) for stream in streams]
    streams[0] += block[0][1:2]
    for b in (1, 2, 3):
        streams[b] += block[b][:1]
    append(streams, without_guard(timeslot(rng, 197, [Carrier(False, 5), Carrier(False, 2)],
                                           [(0, 5), (1, 2), (2, 4)])))
    close(streams, 198)
    return streams, [(197, (False, False))]


# NUMBERS THAT DIFFER
# Stream 3 alone sends a short 247, which is dropped. Stream 0 then sends a
# short 116 where streams 1 to 3 send a full one, and all four send 120, 121
# and 122 in full, each of them behind 247. 116 must be released on all four
# antennas and 120 to 122 must be processed. Codes and bias stay at their
# reset values.

def numbers_differ():
    rng = np.random.default_rng(1018)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    streams[3] += [model.marker(247)] + noise_words(rng, 20)
    block = without_guard(timeslot(rng, 116, gmsk))
    block[0] = block[0][:1 + 60]
    append(streams, block)
    for number in (120, 121, 122):
        append(streams, without_guard(timeslot(rng, number, gmsk)))
    close(streams, 123)
    return streams, [(number, (False, False)) for number in (120, 121, 122)]


# CONFIGURATION BEHIND THE NEXT NUMBER
# Stream 0 alone sends X = N - 1 in full with its own codes and bias, then N
# with other codes and bias, and N + 1 with no writes. Streams 1 to 3 send N
# and N + 1 only, after 1,000 idle cycles, so partition 0 holds X and N before
# the other partitions close N. X is then released behind N on partition 0
# alone, and N and N + 1 must be processed with the configuration that
# partition 0 reported with N.

def config_behind():
    rng = np.random.default_rng(1019)
    streams = [[] for _ in range(4)]
    n = 0x30
    block = without_guard(timeslot(rng, n - 1, [Carrier(False, 6), Carrier(True, 1)],
                                   [(0, 6), (1, 1), (2, 40)]))
    streams[0] += block[0]
    carriers = [Carrier(False, 2), Carrier(True, 4)]
    append(streams, without_guard(timeslot(rng, n, carriers, [(0, 2), (1, 4), (2, -30)])))
    append(streams, without_guard(timeslot(rng, n + 1, carriers)))
    close(streams, n + 2)
    return streams, [(n, (False, True)), (n + 1, (False, True))]


# FIFTH BAD NUMBER AHEAD
# Every stream sends D with 148 words, D + 1 to D + 4 with 20 words each, D
# again and D + 5 with 148 new words each, then the marker D + 6, at one word
# a cycle. Stream 3's first D has 20 words only, and stream L starts 1,000
# cycles after the others. Partition 3 closes its first D and D + 1 to D + 4,
# all bad, before the other partitions complete their first D, so the list
# holds four numbers that partitions 0 to 2 still owe when D + 4 is bad. D
# must be released on all four antennas and processed from its second
# transmission, then D + 5. Codes and bias stay at their reset values.

def dropped_fifth(d, seed):
    rng = np.random.default_rng(seed)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    block = without_guard(timeslot(rng, d, gmsk))
    block[3] = block[3][:1 + 20]
    append(streams, block)
    for number in range(d + 1, d + 5):
        block = without_guard(timeslot(rng, number, gmsk))
        append(streams, [words[:1 + 20] for words in block])
    for number in (d, d + 5):
        append(streams, without_guard(timeslot(rng, number, gmsk)))
    close(streams, d + 6)
    return streams, [(d, (False, False)), (d + 5, (False, False))]


# Stream 2 starts late.

def dropped_fifth_late2():
    return dropped_fifth(128, 1020)


# Stream 0, which carries the configuration, starts late.

def dropped_fifth_late0():
    return dropped_fifth(25, 1021)


# DROPPED NUMBER HELD BEHIND ANOTHER TIMESLOT
# Numbers are A = 179, B = A + 1, C = A + 4, D = A + 5, E = A + 6 and
# F = A + 20. Stream 2 sends D and E with 20 words each, then D again and F
# in full, from the first cycle. Streams 0, 1 and 3 start 60 cycles later.
# Stream 0 sends A with 20 words, then B, C, D, E, D and F in full. Stream 1
# sends B, C, E, D and F and loses marker D, so its C takes D's words and
# turns bad at its 256th word. Stream 3 sends A, B, D, E, D and F and loses
# marker C the same way. D leaves the full list of dropped numbers while
# partition 0 holds its first D complete behind its C, and that D must be
# released too. D is then processed from its second transmission on all
# four antennas, then F. Codes and bias stay at their reset values. The
# outcome follows the order in which the timeslots close: on whole queues
# A joins the list ahead of D, and D is released on all four instead, so
# the expected words come from the model with each stream's start cycle.

def dropped_held():
    rng = np.random.default_rng(1022)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    a = 179
    b, c, d, e, f = ((a + k) % 256 for k in (1, 4, 5, 6, 20))
    blocks = {number: without_guard(timeslot(rng, number, gmsk)) for number in (a, b, c, d, e)}
    second = without_guard(timeslot(rng, d, gmsk))
    last = without_guard(timeslot(rng, f, gmsk))

    streams[0] += blocks[a][0][:1 + 20]
    for block in (blocks[b], blocks[c], blocks[d], blocks[e], second, last):
        streams[0] += block[0]

    streams[1] += blocks[b][1] + blocks[c][1] + blocks[d][1][1:]
    for block in (blocks[e], second, last):
        streams[1] += block[1]

    streams[2] += blocks[d][2][:1 + 20] + blocks[e][2][:1 + 20] + second[2] + last[2]

    streams[3] += blocks[a][3] + blocks[b][3] + blocks[c][3][1:]
    for block in (blocks[d], blocks[e], second, last):
        streams[3] += block[3]

    close(streams, f + 1)
    return streams, [(d, (False, False)), (f, (False, False))]


# DROPPED NUMBER CLEARED BY A PROCESSED TIMESLOT
# Stream 0 sends X with 20 words, stream 1 sends no X, and streams 2 and 3
# send X in full. Every stream then sends P = X + 1, Q = X + 2 and X again
# in full, then the marker X + 3, from the first cycle at one word a cycle.
# Codes and bias stay at their reset values. X is listed as released in
# partitions 0, 2 and 3 and stays listed, since partition 1 never completes
# it. P is processed and clears the list. P, Q and the second X must then
# be processed on all four antennas, and partition 1 must not release that X.
# Q keeps partition 1 from completing the second X before P is processed,
# so that X is never flagged.

def processed_clears_list():
    rng = np.random.default_rng(1023)
    streams = [[] for _ in range(4)]
    gmsk = [Carrier(False, 0), Carrier(False, 0)]
    x, p, q = 0x9C, 0x9D, 0x9E
    block = without_guard(timeslot(rng, x, gmsk))
    block[0] = block[0][:1 + 20]
    block[1] = []
    append(streams, block)
    for number in (p, q, x):
        append(streams, without_guard(timeslot(rng, number, gmsk)))
    close(streams, x + 3)
    return streams, [(number, (False, False)) for number in (p, q, x)]


CASES = {
    "workload": workload,
    "config": config,
    "markers": markers,
    "corners": corners,
    "reset": reset,
    "boundaries": boundaries,
    "ties": ties,
    "psk_bits": psk_bits,
    "dropped_renamed": dropped_renamed,
    "dropped_idle": dropped_idle,
    "dropped_queued": dropped_queued,
    "dropped_ahead": dropped_ahead,
    "lost_marker_ahead": lost_marker_ahead,
    "lost_marker_back": lost_marker_back,
    "reset_markers": reset_markers,
    "numbers_differ": numbers_differ,
    "config_behind": config_behind,
    "dropped_fifth_late2": dropped_fifth_late2,
    "dropped_fifth_late0": dropped_fifth_late0,
    "dropped_held": dropped_held,
    "processed_clears_list": processed_clears_list,
}

# First cycle of each stream, for cases whose outcome follows arrival
STARTS = {
    "dropped_held": [60, 60, 0, 60],
}


# OUTPUT

def build(name):
    SENT.clear()
    RESUME.clear()
    streams, expected = CASES[name]()
    judged = [stream[start:] for stream, start in zip(streams, RESUME)] if RESUME else streams
    words, bursts, log = model.run(judged, STARTS.get(name))
    found = []
    for burst in bursts:
        if burst.carrier == 0:
            found.append((burst.number, [burst.psk]))
        else:
            found[-1][1].append(burst.psk)
    found = [(n, tuple(m)) for n, m in found]
    if found != expected:
        raise SystemExit(f"{name}: processed {found}, planned {expected}")
    return streams, words, bursts, log


def summary(bursts, log, streams, words):
    lines = ["timeslot  carrier  modulation  code  bias  S_G        S_P        bit errors"]
    for burst in bursts:
        psk, bits = SENT[burst.number, burst.carrier]
        errors = "sent as " + ("8PSK" if psk else "GMSK")
        if bits is None:
            errors = "not sent"
        elif psk == burst.psk:
            errors = f"{sum(a != b for a, b in zip(model.soft_bits(burst), bits))} of {len(bits)}"
        lines.append(f"{burst.number:8d}  {burst.carrier:7d}  {'8PSK' if burst.psk else 'GMSK':10s}  "
                     f"{burst.code:4d}  {burst.bias:4d}  {burst.energy_gmsk:<9d}  {burst.energy_psk:<9d}  {errors}")
    lines.append("")
    lines.append("release order")
    for rule, partition, number in log:
        where = "all" if partition is None else f"partition {partition}"
        lines.append(f"  {number:3d}  {rule:9s}  {where}")
    lines.append("")
    lines.append("stream words " + " ".join(str(len(s)) for s in streams) + f", soft words {len(words)}")
    return "\n".join(lines) + "\n"


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        streams, words, bursts, log = build(name)
        folder = HERE / name
        folder.mkdir(exist_ok=True)
        for b, stream in enumerate(streams):
            model.write_hex(folder / f"rx{b}.hex", stream, 9, 32)
        model.write_hex(folder / "soft.hex", words, 7, 24)
        (folder / "bursts.txt").write_text(summary(bursts, log, streams, words))
        modulations = sorted({"8PSK" if b.psk else "GMSK" for b in bursts})
        print(f"{name}: stream words {max(len(s) for s in streams)}, bursts {len(bursts)}, "
              f"soft words {len(words)}, {' and '.join(modulations)}")


if __name__ == "__main__":
    main()
