import math
from dataclasses import dataclass, field

import numpy as np

# burst format
PREAMBLE = 0xB1E87F90A7D57062B32FDE6EE54A25A339E361175EDF0D35B504EC9303A47101
DATA_CODE = 0x066B
PILOT_CHIPS = np.array([-1 if (PREAMBLE >> c) & 1 else 1 for c in range(256)], dtype=np.int64)
CODE_CHIPS = np.array([-1 if (DATA_CODE >> j) & 1 else 1 for j in range(16)], dtype=np.int64)
PILOT_SYMBOLS = 16
SYMBOLS = 96
DATA_SYMBOLS = SYMBOLS - PILOT_SYMBOLS
SAMPLES_PER_SYMBOL = 32
BURST_SAMPLES = SYMBOLS * SAMPLES_PER_SYMBOL

# window and search
BLOCK = 1024
WINDOW = 4096
ROWS = 512
ROW_SAMPLES = 8
FIRST_OFFSET = 1023
ROWS_PER_OFFSET = 65
VIEW_SAMPLES = ROWS_PER_OFFSET * ROW_SAMPLES
HYPOTHESES = 8
BINS = 16
BANK_SIZE = 128
MAGNITUDE_MAX = 32767

# loop schedule, clk_mem cycles from the move
SEARCH_START = 256
OFFSET_CYCLES = 80
SLOT_START = 256
SLOT_CYCLES = 6400
SCAN_CYCLES = 128
SEARCH_DRAIN = 256
TRACK_START = 256
TRACK_READ = 240
CANCEL_READ = 322
CANCEL_WRITE = 325
ROW_FRAME = 8
PACKET_ROWS = 385
PACKET_DONE = 3330
LAST_DROPPED_ROW = 56
PILOT_WEIGHTS = (2, 1, -1, -2)
PILOT_PASS = 25
REFERENCE_ADVANCES = 4
COUNTER_MAX = 65535

RATE_START = (-3728, -2663, -1598, -533, 533, 1598, 2663, 3728)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def wrap8(value):
    return ((value + 128) & 0xFF) - 128


def sat8(value):
    return max(-128, min(127, value))


def bin_frequency(k):
    return k if k < 8 else k - 16


def bin_distance(a, b):
    d = (a - b) % BINS
    return min(d, BINS - d)


def chip_of_sample(n):
    k, j = divmod(n % BURST_SAMPLES, SAMPLES_PER_SYMBOL)
    j //= 2
    if k < PILOT_SYMBOLS:
        return int(PILOT_CHIPS[16 * k + j])
    return int(CODE_CHIPS[j])


BURST_CHIPS = np.array([chip_of_sample(n) for n in range(BURST_SAMPLES)], dtype=np.int64)

# tables
COS_TABLE = np.array([round_half_away(127 * math.cos(2 * math.pi * m / 256)) for m in range(256)], dtype=np.int64)
SIN_TABLE = np.array([round_half_away(127 * math.sin(2 * math.pi * m / 256)) for m in range(256)], dtype=np.int64)
TWIDDLE_I = np.array([round_half_away(511 * math.cos(-2 * math.pi * m / 16)) for m in range(16)], dtype=np.int64)
TWIDDLE_Q = np.array([round_half_away(511 * math.sin(-2 * math.pi * m / 16)) for m in range(16)], dtype=np.int64)


def rate_hypothesis(h):
    return (2 * h - 7) * 1000 / 7


def ramp_table():
    ramp_i = np.zeros((HYPOTHESES, 16), dtype=np.int64)
    ramp_q = np.zeros((HYPOTHESES, 16), dtype=np.int64)
    for h in range(HYPOTHESES):
        for s in range(16):
            t = (s - 7.5) / 6000
            angle = -math.pi * rate_hypothesis(h) * t * t
            ramp_i[h, s] = round_half_away(511 * math.cos(angle))
            ramp_q[h, s] = round_half_away(511 * math.sin(angle))
    return ramp_i, ramp_q


RAMP_I, RAMP_Q = ramp_table()


@dataclass
class Config:
    threshold: int = 0x800
    loop_gains: int = 0x040E0901
    search_span: int = 0x400
    enable: int = 1
    lanes: int = 4

    @property
    def kp(self):
        return self.loop_gains & 0xF

    @property
    def kf(self):
        return (self.loop_gains >> 8) & 0xF

    @property
    def kr(self):
        return (self.loop_gains >> 16) & 0xF

    @property
    def soft_shift(self):
        return (self.loop_gains >> 24) & 0xF

    @property
    def span(self):
        span = self.search_span & 0x7FF
        return BLOCK if span == 0 or span > BLOCK else span

    @property
    def sweeps(self):
        return -(-HYPOTHESES // self.lanes)


# search read schedule

def search_read_cycle(span, sweep, index, q):
    return SEARCH_START + OFFSET_CYCLES * ((span + 2) * sweep + index) + q


def search_read_row(cycle, span, sweeps):
    if cycle < SEARCH_START:
        return None
    step, q = divmod(cycle - SEARCH_START, OFFSET_CYCLES)
    if q >= ROWS_PER_OFFSET or step >= (span + 2) * sweeps:
        return None
    index = step % (span + 2)
    return (FIRST_OFFSET + index) // ROW_SAMPLES + q


def search_end_cycle(span, sweeps):
    return search_read_cycle(span, sweeps - 1, span + 1, ROWS_PER_OFFSET - 1)


def search_finish_cycle(span, sweeps):
    return SEARCH_START + OFFSET_CYCLES * (span + 2) * sweeps + SEARCH_DRAIN


# residual window with timed row writes

class RowHistory:
    def __init__(self, window_i, window_q, searching, span, sweeps):
        self.searching = searching
        self.span = span
        self.sweeps = sweeps
        self.base_i = window_i.reshape(ROWS, ROW_SAMPLES).copy()
        self.base_q = window_q.reshape(ROWS, ROW_SAMPLES).copy()
        self.rows = []
        self.cycles = []
        self.data_i = []
        self.data_q = []

    def write(self, row, cycle, data_i, data_q):
        # copy the row, because the canceller passes a view of the window that later packets change
        self.rows.append(row)
        self.cycles.append(cycle)
        self.data_i.append(np.array(data_i, dtype=np.int64))
        self.data_q.append(np.array(data_q, dtype=np.int64))

    def read(self, rows, cycles):
        """Row contents seen by reads in the given cycles (writes in earlier cycles only)."""
        rows = np.asarray(rows, dtype=np.int64)
        cycles = np.asarray(cycles, dtype=np.int64)
        out_i = self.base_i[rows]
        out_q = self.base_q[rows]
        if not self.rows:
            return out_i, out_q
        span = 1 << 40
        write_rows = np.array(self.rows, dtype=np.int64)
        write_keys = write_rows * span + np.array(self.cycles, dtype=np.int64)
        order = np.argsort(write_keys, kind="stable")
        sorted_keys = write_keys[order]
        position = np.searchsorted(sorted_keys, rows * span + cycles, side="left")
        row_first = np.searchsorted(sorted_keys, rows * span, side="left")
        seen = position > row_first
        if seen.any():
            latest = order[position[seen] - 1]
            stack_i = np.stack(self.data_i)
            stack_q = np.stack(self.data_q)
            out_i[seen] = stack_i[latest]
            out_q[seen] = stack_q[latest]
        return out_i, out_q


def search_views(history, span, sweep):
    """Samples seen by every offset of one sweep, shape (span + 2, 520)."""
    count = span + 2
    index = np.repeat(np.arange(count), ROWS_PER_OFFSET)
    q = np.tile(np.arange(ROWS_PER_OFFSET), count)
    rows = (FIRST_OFFSET + index) // ROW_SAMPLES + q
    cycles = SEARCH_START + OFFSET_CYCLES * ((span + 2) * sweep + index) + q
    view_i, view_q = history.read(rows, cycles)
    return view_i.reshape(count, VIEW_SAMPLES), view_q.reshape(count, VIEW_SAMPLES)


# search units

def correlator(view_i, view_q, offsets):
    """Segment sums C(s) of the on-time samples, shape (offsets, 16)."""
    phase = (offsets % ROW_SAMPLES)[:, None, None]
    s = np.arange(16)[None, :, None]
    j = np.arange(16)[None, None, :]
    position = phase + 32 * s + 2 * j
    rows = np.arange(len(offsets))[:, None, None]
    chips = PILOT_CHIPS.reshape(16, 16)[None, :, :]
    seg_i = (chips * view_i[rows, position]).sum(axis=2)
    seg_q = (chips * view_q[rows, position]).sum(axis=2)
    return seg_i, seg_q


def dechirp_lane(seg_i, seg_q, h):
    """Rate ramp removal, 16-point transform and magnitude, shape (offsets, 16)."""
    ramp_i = RAMP_I[h][None, :]
    ramp_q = RAMP_Q[h][None, :]
    d_i = (seg_i * ramp_i - seg_q * ramp_q) >> 9
    d_q = (seg_i * ramp_q + seg_q * ramp_i) >> 9

    k = np.arange(BINS)[:, None]
    s = np.arange(16)[None, :]
    w_i = TWIDDLE_I[(k * s) % 16]
    w_q = TWIDDLE_Q[(k * s) % 16]
    x_i = (d_i @ w_i.T - d_q @ w_q.T) >> 9
    x_q = (d_i @ w_q.T + d_q @ w_i.T) >> 9

    a_i = np.abs(x_i)
    a_q = np.abs(x_q)
    large = np.maximum(a_i, a_q)
    small = np.minimum(a_i, a_q)
    return np.minimum(MAGNITUDE_MAX, (large + (small >> 1)) >> 1)


def kept_bins(values, threshold):
    best = np.argmax(values, axis=1)
    distance = (np.arange(BINS)[None, :] - best[:, None]) % BINS
    distance = np.minimum(distance, BINS - distance)
    return (values > threshold) & (distance != 1)


def chip_start(centre, before, after, threshold, rising_known=True):
    """Offsets whose bin rises, holds 3/4 of the next value, and is over threshold or within 1/8 of it."""
    start = (4 * centre >= 3 * after) & ((centre > threshold) | (8 * centre >= 7 * after))
    if rising_known:
        start &= centre > before
    return start


def peak_rule(values, threshold, span, rising_flags=None, start_flags=None):
    """Peaks of the kept bins at offsets 1,024 to 1,023 + span, shape (span, 16)."""
    centre = values[1:span + 1]
    before = values[0:span]
    after = values[2:span + 2]
    start = chip_start(centre, before, after, threshold)
    if rising_flags is not None:
        start[0] = chip_start(centre[0], before[0], after[0], threshold, False) & rising_flags
    keep = kept_bins(values, threshold)[1:span + 1]
    start_before = np.zeros_like(start)
    start_before[1:] = start[:-1]
    if start_flags is not None:
        start_before[0] = start_flags
    else:
        start_before[0] = chip_start(values[0], None, values[1], threshold, False)
    return keep & start & ~start_before


def merge(values, maxima, hypotheses):
    """Candidates of one sweep, in offset then bin order, as (offset index, bin, h, magnitude)."""
    count = maxima[hypotheses[0]].shape[0]
    best_value = np.full((count, BINS), -1, dtype=np.int64)
    best_h = np.zeros((count, BINS), dtype=np.int64)
    for h in hypotheses:
        value = np.where(maxima[h], values[h][1:count + 1], -1)
        better = value > best_value
        best_value = np.where(better, value, best_value)
        best_h = np.where(better, h, best_h)

    exists = best_value >= 0
    write = exists.copy()
    k = np.arange(BINS)
    for step in (-1, 1):
        neighbour = (k + step) % BINS
        other = best_value[:, neighbour]
        other_exists = exists[:, neighbour]
        wins = (best_value > other) | ((best_value == other) & (k < neighbour)[None, :])
        write &= ~other_exists | wins

    found = []
    for index, k_found in zip(*np.nonzero(write)):
        found.append((int(index), int(k_found), int(best_h[index, k_found]), int(best_value[index, k_found])))
    return found


@dataclass
class Candidate:
    magnitude: int
    hypothesis: int
    bin: int
    offset: int
    sweep: int = 0

    @property
    def word(self):
        return (self.magnitude << 17) | (self.hypothesis << 14) | (self.bin << 10) | self.offset


@dataclass
class SearchResult:
    window: int
    bank: list
    lost: int
    rising_flags: object
    values: dict
    start_flags: object = None
    claimed_bins: object = None


def search(history, config, rising_flags, start_flags=None, claimed_bins=None):
    span = config.span
    bank = []
    lost = 0
    values_all = {}
    next_flags = np.zeros((HYPOTHESES, BINS), dtype=bool) if span == BLOCK else None
    next_starts = np.zeros((HYPOTHESES, BINS), dtype=bool) if span == BLOCK else None
    next_claimed = np.zeros(BINS, dtype=bool) if span == BLOCK else None
    offsets = FIRST_OFFSET + np.arange(span + 2)
    for sweep in range(config.sweeps):
        view_i, view_q = search_views(history, span, sweep)
        seg_i, seg_q = correlator(view_i, view_q, offsets)
        hypotheses = [config.lanes * sweep + lane for lane in range(config.lanes)]
        hypotheses = [h for h in hypotheses if h < HYPOTHESES]
        values = {}
        maxima = {}
        for h in hypotheses:
            values[h] = dechirp_lane(seg_i, seg_q, h)
            flags = None if rising_flags is None else rising_flags[h]
            starts = None if start_flags is None else start_flags[h]
            maxima[h] = peak_rule(values[h], config.threshold, span, flags, starts)
            if next_flags is not None:
                next_flags[h] = values[h][span + 1] > values[h][span]
                next_starts[h] = chip_start(values[h][span], values[h][span - 1], values[h][span + 1],
                                            config.threshold)
        values_all.update(values)
        for index, k, h, magnitude in merge(values, maxima, hypotheses):
            if index == 0 and claimed_bins is not None and any(claimed_bins[(k + d) % BINS] for d in (-1, 0, 1)):
                continue
            if len(bank) < BANK_SIZE:
                bank.append(Candidate(magnitude, h, k, index, sweep))
                if next_claimed is not None and index == span - 1:
                    next_claimed[k] = True
            else:
                lost += 1
    return SearchResult(0, bank, lost, next_flags, values_all, next_starts, next_claimed)


# tracker units

def cordic_vector(si, sq):
    """Angle of (si, sq) in 16-bit phase units by 12 vectoring steps, and x after the last step."""
    if si < 0:
        x, y, angle = -si, -sq, 32768
    else:
        x, y, angle = si, sq, 0
    for t, step in enumerate(CORDIC_ANGLES):
        if y > 0:
            x, y = x + (y >> t), y - (x >> t)
            angle += step
        else:
            x, y = x - (y >> t), y + (x >> t)
            angle -= step
    return angle % 65536, x


def cordic_angle(si, sq):
    return cordic_vector(si, sq)[0]


def pilot_score(packet, config):
    """Sum over pilots 1 to 15 of a weight for how far each pilot's phase error lies from the loop's prediction."""
    score = 0
    predicted = None
    for error in packet.errors[:PILOT_SYMBOLS]:
        coarse = error >> 8
        if predicted is not None:
            miss = wrap8(coarse - predicted)
            folded = miss if miss >= 0 else -miss - 1
            score += PILOT_WEIGHTS[folded >> 5]
        predicted = wrap8(coarse - (coarse >> config.kp))
    return score


def exempt(candidate, reference):
    """A candidate over 5/8 of the reference is stronger than any sidelobe or data correlation of that packet."""
    return candidate.magnitude > (reference >> 1) + (reference >> 3)


def phase_error(angle, pilot):
    if pilot:
        return angle - 65536 if angle >= 32768 else angle
    return (angle % 16384) - 8192


@dataclass
class Oscillator:
    acc: int = 0
    freq: int = 0
    rate: int = 0

    def loop_update(self, error, config):
        big = error * 65536
        self.rate = wrap32(self.rate + (big >> config.kr))
        correction_freq = wrap32(self.rate + (big >> config.kf))
        correction_phase = big >> config.kp
        return correction_phase, correction_freq

    def advance(self, correction_phase=0, correction_freq=0):
        self.acc = (self.acc + self.freq + correction_phase) & 0xFFFFFFFF
        self.freq = wrap32(self.freq + correction_freq)


@dataclass
class Packet:
    candidate: Candidate
    start: int
    soft: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    phases: object = None


def window_sample(window_i, window_q, offset):
    if 0 <= offset < WINDOW:
        return int(window_i[offset]), int(window_q[offset])
    return 0, 0


def track(window_i, window_q, candidate, config):
    """Despread one packet; the loop update of symbol k lands at sample 32k + 36."""
    packet = Packet(candidate, candidate.offset)
    oscillator = Oscillator(0, wrap32(bin_frequency(candidate.bin) << 23), RATE_START[candidate.hypothesis])
    phases = np.zeros(BURST_SAMPLES, dtype=np.int64)
    pending = {}
    si = sq = 0
    for n in range(BURST_SAMPLES):
        phase = oscillator.acc >> 24
        phases[n] = phase
        cos_value = int(COS_TABLE[phase])
        sin_value = int(SIN_TABLE[phase])
        x_i, x_q = window_sample(window_i, window_q, packet.start + n)
        y_i = (x_i * cos_value + x_q * sin_value) >> 7
        y_q = (x_q * cos_value - x_i * sin_value) >> 7
        chip = int(BURST_CHIPS[n])
        si += chip * y_i
        sq += chip * y_q

        oscillator.advance(*pending.pop(n, (0, 0)))

        if n % SAMPLES_PER_SYMBOL == SAMPLES_PER_SYMBOL - 1:
            k = n // SAMPLES_PER_SYMBOL
            angle = cordic_angle(si, sq)
            error = phase_error(angle, k < PILOT_SYMBOLS)
            packet.sums.append((si, sq))
            packet.errors.append(error)
            if k >= PILOT_SYMBOLS:
                packet.soft.append((sat8(si >> config.soft_shift), sat8(sq >> config.soft_shift)))

            # no other update falls between here and sample 32k + 36, so the rate may step now
            pending[SAMPLES_PER_SYMBOL * k + 36] = oscillator.loop_update(error, config)
            si = sq = 0
    packet.phases = phases
    return packet


def replica(packet, n):
    si, sq = packet.sums[n // SAMPLES_PER_SYMBOL]
    chip = int(BURST_CHIPS[n])
    v_i = chip * (si >> 5)
    v_q = chip * (sq >> 5)
    phase = int(packet.phases[n])
    cos_value = int(COS_TABLE[phase])
    sin_value = int(SIN_TABLE[phase])
    r_i = (v_i * cos_value - v_q * sin_value) >> 7
    r_q = (v_q * cos_value + v_i * sin_value) >> 7
    return r_i, r_q


def cancel(window_i, window_q, history, packet, slot_start, last_row=PACKET_ROWS - 1):
    """Cancel one packet's rows 0 to last_row in place and record their timed writes; returns same-cycle
    collisions."""
    collisions = []
    first_row = packet.start // ROW_SAMPLES
    for q in range(last_row + 1):
        row = first_row + q
        if row >= ROWS:
            break
        for w in range(ROW_SAMPLES * row, ROW_SAMPLES * row + ROW_SAMPLES):
            n = w - packet.start
            if 0 <= n < BURST_SAMPLES:
                r_i, r_q = replica(packet, n)
                window_i[w] = sat8(int(window_i[w]) - r_i)
                window_q[w] = sat8(int(window_q[w]) - r_q)
        cycle = slot_start + CANCEL_WRITE + ROW_FRAME * q
        if history.searching and search_read_row(cycle, history.span, history.sweeps) == row:
            collisions.append((cycle, row, q))
            cycle += 1
        lo = ROW_SAMPLES * row
        history.write(row, cycle, window_i[lo:lo + ROW_SAMPLES], window_q[lo:lo + ROW_SAMPLES])
    return collisions


def scan_would_choose(bank, valid, previous):
    trial = list(valid)
    chosen, _ = scan(bank, trial, previous)
    return chosen


def scan(bank, valid, previous):
    """Drop duplicates and leakage of the previous packet, then choose the strongest entry."""
    dropped = 0
    for address, entry in enumerate(bank):
        if not valid[address] or previous is None:
            continue
        near = abs(entry.offset - previous.offset) <= 2
        same = bin_distance(entry.bin, previous.bin) <= 1
        weak = 2 * entry.magnitude <= previous.magnitude
        if near and (same or weak):
            valid[address] = False
            dropped += 1
    chosen = None
    for address, entry in enumerate(bank):
        if valid[address] and (chosen is None or entry.magnitude > bank[chosen].magnitude):
            chosen = address
    if chosen is not None:
        valid[chosen] = False
    return chosen, dropped


# divider

def phase_counts(pulses, count, edges):
    """The phase count before each of clk_fast edges 0 to edges - 1, from the count before edge 0."""
    counts = []
    for edge in range(edges):
        counts.append(count)
        count = 1 if edge in pulses else (count + 1) % 4
    return counts


def slip_after_clear(pulses, count, take, edges=None):
    """clk_mem edges, and PHASE_SLIP after a counter clear taken at clk_mem edge take, for div_sync pulses at the
    given clk_fast edges, the count before edge 0 and PHASE_SLIP set before it. clk_mem rises where the count before
    the edge is 1 or 3, unless it rose at the edge before. A pulse realigns where the count before it is not 0, and
    the clear acts at take + 1, so only a realignment from take + 1 on leaves PHASE_SLIP set."""
    pulses = set(pulses)
    if edges is None:
        edges = max([take, *pulses]) + 4
    counts = phase_counts(pulses, count, edges)
    mem_edges = []
    for edge, before in enumerate(counts):
        if before in (1, 3) and not (mem_edges and mem_edges[-1] == edge - 1):
            mem_edges.append(edge)
    if take not in mem_edges:
        raise ValueError(f"clk_fast edge {take} is not a clk_mem edge")
    slip = any(edge > take and counts[edge] != 0 for edge in pulses)
    return mem_edges, slip


# receiver

def counter_step(count, increment, clear=False):
    """One clk_mem cycle of a counter: an event in the cycle of a clear counts from zero."""
    return min(COUNTER_MAX, (0 if clear else count) + increment)


@dataclass
class Counters:
    packets: int = 0
    candidates: int = 0
    lost: int = 0
    dropped: int = 0
    duplicates: int = 0
    moves: int = 0

    def as_list(self):
        return [self.packets, self.candidates, self.lost, self.dropped, self.duplicates, self.moves]

    def add(self, name, increment):
        setattr(self, name, counter_step(getattr(self, name), increment))

    def clear(self):
        self.packets = self.candidates = self.lost = self.dropped = self.duplicates = self.moves = 0


@dataclass
class Advance:
    move: int
    tracked: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    slots: int = 0
    collisions: list = field(default_factory=list)
    search: object = None
    last_cycle: int = 0


class Receiver:
    def __init__(self, config, clear_after_packet=None):
        self.config = config
        self.clear_after_packet = clear_after_packet
        self.clear_move = None
        self.move_index = 0
        self.window_i = np.zeros(WINDOW, dtype=np.int64)
        self.window_q = np.zeros(WINDOW, dtype=np.int64)
        self.counters = Counters()
        self.tracker_bank = None
        self.searched_bank = None
        self.rising_flags = None
        self.start_flags = None
        self.claimed_bins = None
        self.last_search_move = None
        self.advances = []
        self.packets = []
        self.reference = 0
        self.reference_age = REFERENCE_ADVANCES

    def move(self, block_i, block_q, last=False):
        self.counters.add("moves", 1)
        self.move_index += 1
        m = self.move_index
        advance = Advance(m)
        if self.tracker_bank is not None:
            self.counters.add("dropped", sum(self.tracker_bank[1]))
        self.tracker_bank = self.searched_bank
        self.searched_bank = None

        self.window_i = np.concatenate([self.window_i[BLOCK:], np.asarray(block_i, dtype=np.int64)])
        self.window_q = np.concatenate([self.window_q[BLOCK:], np.asarray(block_q, dtype=np.int64)])

        searching = bool(self.config.enable) and m >= 4
        # a burst's sidelobes and data reach its own search and the three after it, so the reference holds
        # through the advance in which it was set and the three after it, counted by search starts
        if searching:
            self.reference_age = min(self.reference_age + 1, REFERENCE_ADVANCES)
        history = RowHistory(self.window_i, self.window_q, searching, self.config.span, self.config.sweeps)

        search_finish = search_finish_cycle(self.config.span, self.config.sweeps) if searching else 0
        if self.config.enable and self.tracker_bank is not None:
            # after the last block no move ever comes, so the slots run until a scan is empty
            finish = None if last else search_finish
            self.run_slots(self.tracker_bank, history, advance, finish, search_finish)

        if searching:
            consecutive = self.last_search_move == m - 1
            flags = self.rising_flags if consecutive else None
            starts = self.start_flags if consecutive else None
            claimed = self.claimed_bins if consecutive else None
            result = search(history, self.config, flags, starts, claimed)
            result.window = m
            self.rising_flags = result.rising_flags
            self.start_flags = result.start_flags
            self.claimed_bins = result.claimed_bins
            self.last_search_move = m
            # a clear in this advance's slots comes after the search's last candidate write
            if self.clear_move != m:
                self.counters.add("candidates", len(result.bank))
                self.counters.add("lost", result.lost)
            self.searched_bank = (result.bank, [True] * len(result.bank))
            advance.search = result
            advance.last_cycle = max(advance.last_cycle, search_end_cycle(self.config.span, self.config.sweeps))
        else:
            self.rising_flags = None
            self.start_flags = None
            self.claimed_bins = None
        self.advances.append(advance)

    def run_slots(self, tracked_bank, history, advance, move_finish, search_finish):
        # the testbench completes the next block once this advance's packets are out, so
        # after the last packet the move is due as soon as the search has finished, and a
        # due move wins over the next slot; what is then left is dropped at the move. A slot
        # dropped at its pilots sends no packet, so one after the last packet and after the
        # search races the move, and the case generator refuses such a case
        bank, valid = tracked_bank
        previous = None
        coherent_gone_on = False
        j = 0
        while True:
            slot_start = SLOT_START + SLOT_CYCLES * j
            move_due = move_finish is not None and move_finish <= slot_start
            if j > 0 and move_due and scan_would_choose(bank, valid, previous) is None:
                break
            chosen, dropped = scan(bank, valid, previous)
            self.counters.add("duplicates", dropped)
            advance.slots += 1
            if chosen is None:
                advance.last_cycle = max(advance.last_cycle, slot_start + SCAN_CYCLES)
                break
            candidate = bank[chosen]
            packet = track(self.window_i, self.window_q, candidate, self.config)
            packet.slot = j
            packet.move = advance.move
            previous = candidate
            j += 1
            reference = self.reference if self.reference_age < REFERENCE_ADVANCES else 0
            free = exempt(candidate, reference)
            coherent = pilot_score(packet, self.config) >= PILOT_PASS
            if not (free or coherent):
                # dropped at its pilots: no symbols, and no row written after the decision
                packet.collisions = cancel(self.window_i, self.window_q, history, packet, slot_start,
                                           LAST_DROPPED_ROW)
                advance.collisions.extend(packet.collisions)
                advance.dropped.append(packet)
                self.counters.add("duplicates", 1)
                continue
            packet.collisions = cancel(self.window_i, self.window_q, history, packet, slot_start)
            advance.collisions.extend(packet.collisions)
            advance.tracked.append(packet)
            self.packets.append(packet)
            self.counters.add("packets", 1)
            # the reference follows packets that go on free of the check until one with coherent pilots has
            # gone on in this advance, so a series of candidates over noise keeps going on; a packet with
            # coherent pilots renews it, at least at its own magnitude
            if free and not coherent_gone_on:
                reference = candidate.magnitude
            if free and not coherent_gone_on or coherent:
                self.reference = max(reference, candidate.magnitude)
                self.reference_age = 0
            coherent_gone_on = coherent_gone_on or coherent
            if self.clear_after_packet == len(self.packets) - 1:
                self.clear_counters(advance.move, slot_start + PACKET_DONE, search_finish)

    def clear_counters(self, move, cycle, search_finish):
        """CLEAR_COUNTS in the quiet cycles between a packet's last symbol and the next scan."""
        if search_finish > cycle:
            raise ValueError(f"clear at cycle {cycle} of move {move} falls within the search, which ends at "
                             f"{search_finish}")
        self.counters.clear()
        self.clear_move = move

    def run(self, samples_i, samples_q):
        blocks = len(samples_i) // BLOCK
        for b in range(blocks):
            self.move(samples_i[b * BLOCK:(b + 1) * BLOCK], samples_q[b * BLOCK:(b + 1) * BLOCK],
                      last=b == blocks - 1)
        return self

    def symbol_words(self):
        words = []
        for packet in self.packets:
            for index, (soft_i, soft_q) in enumerate(packet.soft):
                word = ((soft_i & 0xFF) << 8) | (soft_q & 0xFF)
                if index == 0:
                    word |= 1 << 17
                if index == DATA_SYMBOLS - 1:
                    word |= 1 << 16
                words.append(word)
        return words

    def gate(self):
        """Packets that must be out before the last sample of each block."""
        gate = []
        total = 0
        for advance in self.advances:
            gate.append(total)
            total += len(advance.tracked)
        return gate
