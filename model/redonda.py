import cmath
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

# BURST LAYOUT
BURST_SYMBOLS = 148
GUARD_WORDS = 8
TIMESLOT_WORDS = BURST_SYMBOLS + GUARD_WORDS
MIN_TIMESLOT_WORDS = 148
MAX_TIMESLOT_WORDS = 256
MIDAMBLE_FIRST = 61
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))
SOFT_WORDS = len(DATA_SYMBOLS)

# WIDTHS
METRIC_MAX = (1 << 18) - 1
PATH_START_PENALTY = 1 << 20
PATH_SPREAD_LIMIT = 1 << 23

# CONSTELLATION
PSK_I = (256, 181, 0, -181, -256, -181, 0, 181)
PSK_Q = (0, 181, 256, 181, 0, -181, -256, -181)

# 8PSK DEROTATION, 181/256 scale
ROTATION_COS = tuple(round(181 * math.cos(2 * math.pi * k / 16)) for k in range(16))
ROTATION_SIN = tuple(round(181 * math.sin(2 * math.pi * k / 16)) for k in range(16))

# TRAINING SEQUENCES, b(0) first
TRAINING = (
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
)

# CONTROL WORDS
CONTROL_BYTE = 0x80
KIND_MARKER = 0x00
KIND_CONFIG = 0x01
RESET_CONFIG = (0, 0, 0)  # code0, code1, bias


# 8PSK BIT LABELS
# Bits d(3i), d(3i+1), d(3i+2) of symbol index m in bits 0 to 2, from the
# symbol mapping of 3GPP TS 45.004, Table 1. Index m is the standard's l.
PSK_LABELS = (0b111, 0b110, 0b010, 0b000, 0b100, 0b101, 0b001, 0b011)


def psk_label(m):
    return PSK_LABELS[m]


def psk_symbol(label):
    return PSK_LABELS.index(label)


def training_bits(code):
    return [int(c) for c in TRAINING[code]]


def known_symbol(n, code, psk):
    """x(n) for the tails and the midamble, None for a data symbol."""
    if n <= 2 or n >= 145:
        return 0
    if MIDAMBLE_FIRST <= n < MIDAMBLE_FIRST + 26:
        bit = training_bits(code)[n - MIDAMBLE_FIRST]
        return 4 * bit if psk else bit
    return None


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clip8(value):
    return max(-127, min(127, value))


# DEROTATION

def derotate_gmsk(sample, n):
    i, q = sample
    return ((i, q), (q, -i), (-i, -q), (-q, i))[n % 4]


def derotate_psk_raw(sample, n):
    i, q = sample
    k = 3 * n % 16
    c, s = ROTATION_COS[k], ROTATION_SIN[k]
    return (i * c + q * s + 128) >> 8, (q * c - i * s + 128) >> 8


def derotate_psk(sample, n):
    i, q = derotate_psk_raw(sample, n)
    return clip8(i), clip8(q)


# CHANNEL ESTIMATE AND RESIDUAL

def estimate(derotated, code):
    """Taps h(0..4) and residual energy of one hypothesis."""
    t = [1 - 2 * b for b in training_bits(code)]
    taps = []
    for k in range(5):
        acc_i = sum(derotated[66 + i + k][0] * t[5 + i] for i in range(16))
        acc_q = sum(derotated[66 + i + k][1] * t[5 + i] for i in range(16))
        taps.append(((acc_i + 8) >> 4, (acc_q + 8) >> 4))
    energy = 0
    for n in range(65, 87):
        e_i, e_q = derotated[n]
        for k in range(5):
            e_i -= taps[k][0] * t[n - 61 - k]
            e_q -= taps[k][1] * t[n - 61 - k]
        energy += e_i * e_i + e_q * e_q
    return taps, energy


def choose_psk(energy_gmsk, energy_psk, bias):
    return 2 * energy_psk + 256 * bias < energy_gmsk


# METRICS

def branch_metric(e_i, e_q):
    metric = (e_i * e_i + e_q * e_q) >> 3
    assert metric <= METRIC_MAX
    return metric


def psk_table(taps):
    """hc(k, m) as table[k][m] = (I, Q)."""
    table = []
    for h_i, h_q in taps:
        row = []
        for m in range(8):
            row.append(((h_i * PSK_I[m] - h_q * PSK_Q[m] + 128) >> 8,
                        (h_i * PSK_Q[m] + h_q * PSK_I[m] + 128) >> 8))
        table.append(row)
    return table


def gmsk_transition_metric(sample, taps, state, oldest):
    """Metric of T = 2 state + oldest for one partition."""
    e_i, e_q = sample
    for i in range(5):
        bit = (state >> i) & 1 if i < 4 else oldest
        sign = -1 if bit else 1
        e_i -= sign * taps[i][0]
        e_q -= sign * taps[i][1]
    return branch_metric(e_i, e_q)


@dataclass
class Step:
    decisions: list
    margins: list  # 8PSK: margins[j][m], GMSK: margins[m]


def check_spread(path):
    spread = max(path) - min(path)
    assert spread < PATH_SPREAD_LIMIT, f"path metric spread {spread} reaches 2^23"


# 8PSK TRELLIS

def psk_forward(received, tables, first_step, last_step, before):
    """Run steps first_step..last_step of an 8PSK segment.

    received[b][n] is the 8PSK-derotated sample of partition b, tables[b] its
    hc table, and before = (x(n0-3), x(n0-2), x(n0-1), x(n0)) the known
    symbols ahead of the segment.

    Every transition is scored by the squared Euclidean distance between the
    received sample and the noise-free sample of the hypothesized symbols,
    the maximum-likelihood metric of Detecção Sub-Ótima em Sistemas MIMO
    (Suboptimal Detection in MIMO Systems), section 3.1. The search is
    breadth-first with a fixed number of paths, like the M-algorithm of
    section 3.3.1 of the same work, except that the eight paths kept are the
    best into each state rather than the best overall. Taps 2 to 4 are fed
    back from each survivor's own history.
    """
    x_3, x_2, x_1, x_0 = before
    path = [PATH_START_PENALTY] * 8
    path[x_0] = 0
    history1 = [x_2] * 8
    history2 = [x_3] * 8
    previous = [x_1] * 8
    steps = []
    for n in range(first_step, last_step + 1):
        metrics = [[0] * 8 for _ in range(8)]
        for sample, table in zip(received, tables):
            r_i, r_q = sample[n]
            feedback = []
            for p in range(8):
                feedback.append((table[2][p][0] + table[3][history1[p]][0] + table[4][history2[p]][0],
                                 table[2][p][1] + table[3][history1[p]][1] + table[4][history2[p]][1]))
            for k in range(8):
                f_i, f_q = feedback[previous[k]]
                a_i = r_i - table[1][k][0] - f_i
                a_q = r_q - table[1][k][1] - f_q
                for m in range(8):
                    metrics[m][k] += branch_metric(a_i - table[0][m][0], a_q - table[0][m][1])

        step, path = psk_acs(path, metrics)
        history1, history2 = list(previous), [history1[previous[k]] for k in range(8)]
        previous = step.decisions
        steps.append(step)
    return steps, path


def psk_acs(path, metrics):
    """One 8PSK step; metrics[m][k] is BM(8m + k)."""
    decisions = [0] * 8
    margins = [[0] * 8 for _ in range(3)]
    new_path = [0] * 8
    for m in range(8):
        candidates = [path[k] + metrics[m][k] for k in range(8)]
        winner = min(range(8), key=lambda k: (candidates[k], k))
        decisions[m] = winner
        new_path[m] = candidates[winner]
        for j in range(3):
            bit = (psk_label(winner) >> j) & 1
            margin = min(candidates[k] - candidates[winner]
                         for k in range(8) if (psk_label(k) >> j) & 1 != bit)
            margins[j][m] = min(margin >> 6, 15)
    check_spread(new_path)
    return Step(decisions, margins), new_path


def psk_traceback(steps, first_step, last_step, end_state, lowest_step):
    """Walk from end_state at last_step down to lowest_step.

    Returns {symbol: (index, (soft0, soft1, soft2))} for every symbol n - 1 met.
    """
    out = {}
    state = end_state
    for n in range(last_step, lowest_step - 1, -1):
        step = steps[n - first_step]
        p = step.decisions[state]
        softs = tuple((-1 if (psk_label(p) >> j) & 1 else 1) * 2 * step.margins[j][state] for j in range(3))
        out[n - 1] = (p, softs)
        state = p
    return out


# GMSK TRELLIS

def gmsk_forward(received, taps, first_step, last_step, start_state):
    path = [PATH_START_PENALTY] * 16
    path[start_state] = 0
    steps = []
    for n in range(first_step, last_step + 1):
        metrics = [0] * 32
        for sample, partition_taps in zip(received, taps):
            for transition in range(32):
                metrics[transition] += gmsk_transition_metric(sample[n], partition_taps,
                                                             transition >> 1, transition & 1)
        step, path = gmsk_acs(path, metrics)
        steps.append(step)
    return steps, path


def gmsk_acs(path, metrics):
    """One GMSK step; metrics[2m + b] is BM(T)."""
    decisions = [0] * 16
    margins = [0] * 16
    new_path = [0] * 16
    for m in range(16):
        c0 = path[m >> 1] + metrics[2 * m]
        c1 = path[(m >> 1) + 8] + metrics[2 * m + 1]
        decisions[m] = 0 if c0 <= c1 else 1
        new_path[m] = min(c0, c1)
        margins[m] = min(abs(c0 - c1) >> 8, 31)
    check_spread(new_path)
    return Step(decisions, margins), new_path


def gmsk_traceback(steps, first_step, last_step, end_state, lowest_step):
    """Returns {symbol: (bit, soft)} for symbols last_step - 4 down to lowest_step - 4."""
    out = {}
    state = end_state
    for n in range(last_step, lowest_step - 1, -1):
        step = steps[n - first_step]
        d = step.decisions[state]
        out[n - 4] = (d, -step.margins[state] if d else step.margins[state])
        state = (state >> 1) + 8 * d
    return out


def gmsk_tail_start(path):
    """Traceback start at step 147 and the bit and soft value of symbol 144."""
    start = 0 if path[0] <= path[8] else 8
    bit = start >> 3
    margin = min(abs(path[0] - path[8]) >> 8, 31)
    return start, (bit, -margin if bit else margin)


def gmsk_state(code, n):
    """Known state at symbol n: s(n) .. s(n-3) in bits 0 to 3."""
    state = 0
    for i in range(4):
        bit = known_symbol(n - i, code, False) if n - i >= 0 else 0
        state |= bit << i
    return state


# BURST

@dataclass
class Burst:
    number: int
    carrier: int
    code: int
    bias: int
    energy_gmsk: int
    energy_psk: int
    psk: bool
    taps: list  # per partition, chosen hypothesis
    softs: dict  # symbol -> (soft0, soft1, soft2)
    symbols: dict  # symbol -> 8PSK index or GMSK bit
    words: list = field(default_factory=list)


def soft_word(softs, carrier, psk, index, number):
    word = (softs[0] & 63) | (softs[1] & 63) << 6 | (softs[2] & 63) << 12
    word |= carrier << 18 | int(psk) << 19
    word |= int(index == 0) << 20 | int(index == SOFT_WORDS - 1) << 21
    if index < 4:
        word |= ((number >> (2 * index)) & 3) << 22
    return word


def decode_psk(derotated, taps, code):
    tables = [psk_table(t) for t in taps]

    def x(n):
        return known_symbol(n, code, True) if n >= 0 else 0

    steps0, _ = psk_forward(derotated, tables, 3, 63, (x(-1), x(0), x(1), x(2)))
    steps1, _ = psk_forward(derotated, tables, 87, 147, (x(83), x(84), x(85), x(86)))
    found = psk_traceback(steps0, 3, 63, x(63), 4)
    found.update(psk_traceback(steps1, 87, 147, 0, 88))
    softs = {n: found[n][1] for n in DATA_SYMBOLS}
    symbols = {n: found[n][0] for n in DATA_SYMBOLS}
    return softs, symbols


def decode_gmsk(derotated, taps, code):
    steps0, _ = gmsk_forward(derotated, taps, 3, 64, gmsk_state(code, 2))
    steps1, path = gmsk_forward(derotated, taps, 87, 147, gmsk_state(code, 86))
    found = gmsk_traceback(steps0, 3, 64, gmsk_state(code, 64), 7)
    start, found[144] = gmsk_tail_start(path)
    found.update(gmsk_traceback(steps1, 87, 147, start, 91))
    softs = {n: (found[n][1], 0, 0) for n in DATA_SYMBOLS}
    symbols = {n: found[n][0] for n in DATA_SYMBOLS}
    return softs, symbols


def process_burst(samples, carrier, code, bias, number):
    """samples[b][n] = (I, Q) of the burst's carrier on partition b."""
    gmsk_rx = [[derotate_gmsk(s, n) for n, s in enumerate(part[:BURST_SYMBOLS])] for part in samples]
    psk_rx = [[derotate_psk(s, n) for n, s in enumerate(part[:BURST_SYMBOLS])] for part in samples]
    gmsk_est = [estimate(y, code) for y in gmsk_rx]
    psk_est = [estimate(y, code) for y in psk_rx]
    energy_gmsk = sum(e for _, e in gmsk_est)
    energy_psk = sum(e for _, e in psk_est)
    psk = choose_psk(energy_gmsk, energy_psk, bias)
    if psk:
        taps = [t for t, _ in psk_est]
        softs, symbols = decode_psk(psk_rx, taps, code)
    else:
        taps = [t for t, _ in gmsk_est]
        softs, symbols = decode_gmsk(gmsk_rx, taps, code)
    burst = Burst(number, carrier, code, bias, energy_gmsk, energy_psk, psk, taps, softs, symbols)
    burst.words = [soft_word(softs[n], carrier, psk, i, number) for i, n in enumerate(DATA_SYMBOLS)]
    return burst


# INTAKE

@dataclass
class Timeslot:
    number: int
    bad: bool = False
    samples: list = field(default_factory=list)  # (c0 I, c0 Q, c1 I, c1 Q)
    config: tuple = RESET_CONFIG
    opened: int = 0  # stream word index of its marker
    closed: int = 0  # stream word index on which it closed


def intake(words, takes_config):
    """Closed timeslots of one stream, in order."""
    closed = []
    config = list(RESET_CONFIG)
    current = None
    for index, word in enumerate(words):
        if word & 0xFF == CONTROL_BYTE:
            kind = (word >> 8) & 0xFF
            if kind == KIND_MARKER:
                if current is not None:
                    current.bad = len(current.samples) < MIN_TIMESLOT_WORDS
                    current.config = tuple(config)
                    current.closed = index
                    closed.append(current)
                current = Timeslot((word >> 16) & 0xFF, opened=index)
            elif kind == KIND_CONFIG and takes_config:
                address, value = (word >> 16) & 0xFF, (word >> 24) & 0xFF
                if address in (0, 1):
                    config[address] = value & 7
                elif address == 2:
                    config[2] = signed8(value)
            continue

        if current is None:
            continue
        current.samples.append(tuple(
            max(-127, signed8(word >> shift)) for shift in (0, 8, 16, 24)))
        if len(current.samples) == MAX_TIMESLOT_WORDS:
            current.bad = True
            current.config = tuple(config)
            current.closed = index
            closed.append(current)
            current = None
    return closed


# RELEASE RULES

def behind(a, b):
    return 1 <= (b - a) % 256 <= 127


DROPPED_SLOTS = 4
HELD_TIMESLOTS = 2


class Releaser:
    """Release rules 1 to 4 on per-stream queues of closed timeslots.

    The dropped numbers are up to four bad numbers, oldest first, each with
    the partitions that have released it. Rule 2 is tried before rule 1,
    and among partitions that meet the same rule the lowest goes first. A
    timeslot with a number that is dropped twice marks the oldest slot.
    With four numbers listed, rule 1 waits until every partition holds a
    complete timeslot, and the oldest number then leaves the list. When a
    number leaves the list by rule 1 or 3, each complete timeslot with that
    number that a partition holds and has not released is marked, and rule 2
    releases a marked timeslot as it does a listed number. A partition holds
    its two oldest complete timeslots.
    """

    def __init__(self):
        self.queues = [[] for _ in range(4)]
        self.dropped = [None] * DROPPED_SLOTS
        self.marked = set()  # ids of timeslots to release
        self.processed = []
        self.log = []

    def close(self, partition, timeslot):
        self.queues[partition].append(timeslot)

    def settle(self):
        while self.apply():
            pass

    def dropped_numbers(self):
        return [slot[0] for slot in self.dropped if slot]

    def mark(self, slot):
        number, released = slot
        for b, queue in enumerate(self.queues):
            if b not in released:
                for timeslot in queue[:HELD_TIMESLOTS]:
                    if timeslot.number == number:
                        self.marked.add(id(timeslot))

    def apply(self):
        queues = self.queues
        heads = [q[0] if q else None for q in queues]

        for b, head in enumerate(heads):
            if head is None:
                continue
            if id(head) in self.marked:
                self.marked.discard(id(head))
                queues[b].pop(0)
                self.log.append(("dropped", b, head.number))
                return True
            for index, slot in enumerate(self.dropped):
                if slot and slot[0] == head.number and b not in slot[1]:
                    slot[1].add(b)
                    if len(slot[1]) == 4:
                        self.dropped[index] = None
                    queues[b].pop(0)
                    self.log.append(("dropped", b, head.number))
                    return True

        full = None not in self.dropped
        for b, head in enumerate(heads):
            if head is not None and head.bad:
                if full and any(h is None for h in heads):
                    break
                if full:
                    self.mark(self.dropped[0])
                del self.dropped[0 if full else self.dropped.index(None)]
                self.dropped.append((head.number, {b}))
                queues[b].pop(0)
                self.log.append(("bad", b, head.number))
                return True

        if any(h is None for h in heads):
            return False
        numbers = [h.number for h in heads]
        if len(set(numbers)) == 1:
            self.processed.append(heads)
            for slot in self.dropped:
                if slot:
                    self.mark(slot)
            self.dropped = [None] * DROPPED_SLOTS
            self.log.append(("processed", None, numbers[0]))
            for q in queues:
                q.pop(0)
            return True
        stale = [b for b in range(4) if any(behind(numbers[b], other) for other in numbers)]
        if not stale:
            stale = list(range(4))
        for b in stale:
            self.log.append(("behind", b, queues[b].pop(0).number))
        return True


def schedule(queues, starts=None):
    """Processed timeslots (one per partition) and the release log.

    The hardware applies the rules to whatever has closed so far. Without
    starts, this model applies them to each stream's whole sequence of
    closed timeslots, and the bench's cases are built so that both process
    the same timeslots, which test_case_outcome_independent_of_arrival
    checks for random arrival. With starts (the cycle of each stream's
    first word), timeslots close in the order of their cycles at one word a
    cycle, and a stream whose partition holds two complete timeslots waits
    until one is released and then sends the next timeslot whole.
    """
    releaser = Releaser()
    if starts is None:
        for b, queue in enumerate(queues):
            for timeslot in queue:
                releaser.close(b, timeslot)
        releaser.settle()
        return releaser.processed, releaser.log

    pending = [list(queue) for queue in queues]
    delay = [0] * 4
    waiting = [False] * 4
    now = 0
    while any(pending):
        ready = [b for b in range(4) if pending[b] and len(releaser.queues[b]) < HELD_TIMESLOTS]
        if not ready:
            raise RuntimeError("every stream waits on a full partition")
        for b in ready:
            if waiting[b]:
                timeslot = pending[b][0]
                delay[b] = max(delay[b], now + timeslot.closed - timeslot.opened - starts[b] - timeslot.closed)
                waiting[b] = False
        b = min(ready, key=lambda b: (starts[b] + pending[b][0].closed + delay[b], b))
        now = max(now, starts[b] + pending[b][0].closed + delay[b])
        releaser.close(b, pending[b].pop(0))
        releaser.settle()
        for other in range(4):
            if pending[other] and len(releaser.queues[other]) >= HELD_TIMESLOTS:
                waiting[other] = True
    return releaser.processed, releaser.log


# BLOCK

def run(streams, starts=None):
    """Soft words and bursts for four streams of 32-bit words."""
    queues = [intake(words, b == 0) for b, words in enumerate(streams)]
    processed, log = schedule(queues, starts)
    bursts = []
    for timeslot in processed:
        code0, code1, bias = timeslot[0].config
        for carrier, code in ((0, code0), (1, code1)):
            samples = [[(s[2 * carrier], s[2 * carrier + 1]) for s in t.samples] for t in timeslot]
            bursts.append(process_burst(samples, carrier, code, bias, timeslot[0].number))
    words = [w for burst in bursts for w in burst.words]
    return words, bursts, log


# STREAM WORDS

def marker(number):
    return CONTROL_BYTE | KIND_MARKER << 8 | (number & 0xFF) << 16


def config_write(address, value):
    return CONTROL_BYTE | KIND_CONFIG << 8 | (address & 0xFF) << 16 | (value & 0xFF) << 24


def sample_word(c0, c1):
    return (c0[0] & 0xFF) | (c0[1] & 0xFF) << 8 | (c1[0] & 0xFF) << 16 | (c1[1] & 0xFF) << 24


# TRANSMITTER

def data_bits_to_symbols(bits, psk):
    if not psk:
        return list(bits)
    return [psk_symbol(bits[3 * i] | bits[3 * i + 1] << 1 | bits[3 * i + 2] << 2)
            for i in range(len(bits) // 3)]


def burst_symbols(data, code, psk):
    """Symbol indices 0..147 with data (116 symbols) in the data positions."""
    symbols = [known_symbol(n, code, psk) for n in range(BURST_SYMBOLS)]
    for n, value in zip(DATA_SYMBOLS, data):
        symbols[n] = value
    return symbols


def symbol_value(index, psk):
    if psk:
        return cmath.exp(2j * math.pi * index / 8)
    return -1.0 if index else 1.0


def transmit(rng, symbols, psk, channel, noise):
    """Received samples 0..155 of one antenna as (I, Q) integers.

    Symbols before the burst are taken as index 0, like the tails.
    """
    values = [symbol_value(0, psk)] * 4 + [symbol_value(s, psk) for s in symbols]
    values += [0j] * GUARD_WORDS
    out = []
    for n in range(TIMESLOT_WORDS):
        y = sum(channel[k] * values[n + 4 - k] for k in range(5))
        if noise:
            y += complex(rng.normal(0, noise), rng.normal(0, noise))
        y *= cmath.exp(1j * (3 * math.pi * n / 8 if psk else math.pi * n / 2))
        out.append((clip8(math.floor(y.real + 0.5)), clip8(math.floor(y.imag + 0.5))))
    return out


def random_channel(rng, gain):
    profile = (1.0, 0.45, 0.22, 0.1, 0.05)
    taps = [complex(rng.normal(), rng.normal()) * p for p in profile]
    taps[0] = complex(abs(taps[0]) + 0.8, 0) * cmath.exp(1j * cmath.phase(taps[0]))
    scale = gain / sum(abs(t) for t in taps)
    return [t * scale for t in taps]


def soft_bits(burst):
    """Hard decisions in soft-word order: one bit per GMSK symbol, three per 8PSK symbol."""
    bits = []
    for n in DATA_SYMBOLS:
        if burst.psk:
            label = psk_label(burst.symbols[n])
            bits += [(label >> j) & 1 for j in range(3)]
        else:
            bits.append(burst.symbols[n])
    return bits


# FILES

def read_hex(path, end_bit):
    words = []
    for line in Path(path).read_text().split():
        value = int(line, 16)
        if value == 1 << end_bit:
            return words
        words.append(value)
    raise ValueError(f"{path}: no end line")


def write_hex(path, words, digits, end_bit):
    lines = [f"{w:0{digits}x}" for w in words] + [f"{1 << end_bit:0{digits}x}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv):
    if len(argv) != 2:
        print("usage: redonda.py CASE_DIR", file=sys.stderr)
        return 2
    case = Path(argv[1])
    streams = [read_hex(case / f"rx{b}.hex", 32) for b in range(4)]
    words, bursts, _ = run(streams)
    expected = read_hex(case / "soft.hex", 24)
    for burst in bursts:
        print(f"timeslot {burst.number:3d} carrier {burst.carrier} {'8PSK' if burst.psk else 'GMSK'} "
              f"code {burst.code} bias {burst.bias:4d} S_G {burst.energy_gmsk} S_P {burst.energy_psk}")
    mismatches = [i for i, (a, b) in enumerate(zip(words, expected)) if a != b]
    if len(words) != len(expected) or mismatches:
        print(f"MISMATCH: model {len(words)} words, file {len(expected)}, first differing word "
              f"{mismatches[0] if mismatches else min(len(words), len(expected))}")
        return 1
    print(f"{len(words)} soft words match")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
