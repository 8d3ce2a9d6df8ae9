import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.bursts import Burst, make_samples, soft_to_symbol  # noqa: E402
from model.larache_model import (  # noqa: E402
    BLOCK, COUNTER_MAX, Candidate, Config, Oscillator, PILOT_CHIPS, PREAMBLE, Packet, Receiver, cordic_angle,
    PILOT_PASS, cordic_vector, counter_step, exempt, phase_counts, phase_error, pilot_score, search_read_row,
    slip_after_clear, track,
)

GAINS = 0x040E0901


def clean_burst(**kwargs):
    settings = dict(start=BLOCK + 37, frequency=3 * 375 + 40, rate=600, amplitude=40)
    settings.update(kwargs)
    return Burst(**settings)


def run_receiver(bursts, blocks=5, span=64, noise=2.0, seed=1):
    samples_i, samples_q = make_samples(bursts, blocks * BLOCK, noise, seed)
    return Receiver(Config(loop_gains=GAINS, search_span=span)).run(samples_i, samples_q)


def test_preamble_matches_lfsr():
    state = 1
    for c in range(255):
        assert (PREAMBLE >> c) & 1 == state & 1
        state = (state >> 1) | (((state ^ state >> 2 ^ state >> 3 ^ state >> 4) & 1) << 7)
    assert PILOT_CHIPS[0] == -1 and PILOT_CHIPS[1] == 1


def test_cordic_small_values():
    assert cordic_angle(1000, 0) == 65529
    assert cordic_angle(1000, 1000) == 8191
    assert cordic_angle(-1000, 1000) == 24575
    assert cordic_angle(500, -866) == 54615


def test_cordic_vector_length():
    # worked by hand through the twelve steps
    assert cordic_vector(1000, 0) == (65529, 1647)
    assert cordic_vector(-1000, 0) == (32761, 1647)
    assert cordic_vector(0, 0)[1] == 0

    gain = 1.0
    for t in range(12):
        gain *= math.sqrt(1 + 4.0 ** -t)
    for si, sq in ((1000, 1000), (500, -866), (-3000, 2000), (8000, -100), (123, 4567)):
        angle, x = cordic_vector(si, sq)
        assert angle == cordic_angle(si, sq)
        assert abs(x - gain * math.hypot(si, sq)) < 4


def pilot_packet(errors):
    return Packet(Candidate(3000, 0, 3, 500), 500, errors=list(errors))


def coarse_errors(coarse):
    return [value * 256 for value in coarse]


def test_pilot_score_weights():
    config = Config()
    # errors that halve each symbol as the loop at KP = 1 predicts
    halving = [96, 48, 24, 12, 6, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    assert pilot_score(pilot_packet(coarse_errors(halving)), config) == 30

    # one pilot off the prediction by 31, 32, 64, 96 and 127, counted from pilot 8 (prediction 0)
    for miss, weight in ((31, 2), (-32, 2), (32, 1), (-33, 1), (63, 1), (64, -1), (95, -1), (96, -2), (-128, -2)):
        errors = [0] * 16
        errors[8] = miss
        # pilot 9 is then predicted at miss - (miss >> 1) and measured at 0
        follow = -(miss - (miss >> 1))
        follow_weight = (2, 1, -1, -2)[(follow if follow >= 0 else -follow - 1) >> 5]
        assert pilot_score(pilot_packet(coarse_errors(errors)), config) == 26 + weight + follow_weight

    # the low eight bits of an error do not count, and the miss wraps at a half turn
    assert pilot_score(pilot_packet([255] * 16), config) == 30
    # pilot 1 misses by -128 (-2), pilot 2 is then predicted at -64 and misses by 64 (-1)
    assert pilot_score(pilot_packet(coarse_errors([0, -128] + [0] * 14)), config) == 26 - 2 - 1


def test_pilot_score_follows_kp():
    # each error is the one before less its quarter, as the loop at KP = 2 predicts
    errors = coarse_errors([127, 96, 72, 54, 41, 31, 24, 18, 14, 11, 9, 7, 6, 5, 4, 3])
    assert pilot_score(pilot_packet(errors), Config(loop_gains=0x040E0902)) == 30
    assert pilot_score(pilot_packet(errors), Config(loop_gains=0x040E0901)) < 30


def test_pilot_bound_is_25():
    config = Config()
    # a pilot 40 off a prediction of 0 loses one point, and the next, predicted at 20, none
    five_short = [0] * 16
    for k in (1, 4, 7, 10, 13):
        five_short[k] = 40
    assert pilot_score(pilot_packet(coarse_errors(five_short)), config) == 25 == PILOT_PASS
    six_short = list(five_short)
    six_short[15] = 40
    assert pilot_score(pilot_packet(coarse_errors(six_short)), config) == 24


def test_exempt_over_five_eighths():
    reference = 4000
    assert not exempt(Candidate(2500, 0, 3, 500), reference)
    assert exempt(Candidate(2501, 0, 3, 500), reference)
    # halves and eighths drop their low bits: 4,007 gives 2,003 + 500
    assert not exempt(Candidate(2500, 0, 3, 500), 4007)
    assert exempt(Candidate(1, 0, 3, 500), 0)


def test_pilot_score_of_clean_bursts():
    # rectangular and shaped chips, from any start within a sample, at any phase
    config = Config(loop_gains=GAINS)
    for rectangular, starts in ((True, (100, 101)), (False, (100.0, 100.3, 100.75, 100.9))):
        for start in starts:
            for phase in (0.3, 2.9, 5.5):
                burst = Burst(start=start, frequency=600, rate=-400, amplitude=40, phase=phase,
                              rectangular=rectangular)
                samples_i, samples_q = make_samples([burst], 4096, 0.0, 4)
                offset = int(round(start)) if rectangular else int(start + 0.5)
                packet = track(samples_i, samples_q, Candidate(1000, 2, 2, offset), config)
                assert pilot_score(packet, config) >= 29


def test_lone_strong_burst_gives_one_packet():
    # reset registers and one burst at samples 1,524 to 4,595, with its phase, frequency and rate at sample 256
    burst = Burst(start=1524, frequency=1145, rate=300, amplitude=80, phase=0.5, rectangular=True, corners=True,
                  phase_origin=256)
    samples_i, samples_q = make_samples([burst], 6 * BLOCK, 0.0, 180)
    assert np.flatnonzero(samples_i | samples_q)[[0, -1]].tolist() == [1524, 4595]
    assert max(np.abs(samples_i).max(), np.abs(samples_q).max()) == 113

    config = Config()
    receiver = Receiver(config).run(samples_i, samples_q)
    first = receiver.advances[3].search.bank[0]
    assert (first.offset, first.bin, first.hypothesis, first.magnitude) == (500, 3, 0, 10672)

    assert len(receiver.packets) == 1
    packet = receiver.packets[0]
    assert (packet.move, packet.start) == (5, 500)
    assert [soft_to_symbol(*soft) for soft in packet.soft] == burst.symbols
    assert pilot_score(packet, config) == 30

    dropped = [(advance.move, BLOCK * (advance.move - 4) + packet.start)
               for advance in receiver.advances for packet in advance.dropped]
    assert len(dropped) == 20
    assert all(1692 <= start <= 2044 for move, start in dropped if move == 5)
    assert [start for move, start in dropped if move == 6] == [2056]
    assert all(pilot_score(packet, config) < PILOT_PASS for advance in receiver.advances
               for packet in advance.dropped)
    assert receiver.counters.as_list() == [1, 42, 0, 0, 41, 6]


def shaped_burst(start, amplitude, frequency, rate, phase, digits):
    return Burst(start=start, frequency=frequency, rate=rate, amplitude=amplitude, phase=phase,
                 symbols=[int(d) for d in digits], corners=True, phase_origin=256)


def test_strong_shaped_burst_gives_one_packet():
    # reset registers; without the pilot score two of its sidelobe candidates went on as packets
    burst = shaped_burst(1360.7653, 75.3127, 2248.634, -645.012, 1.341857,
                         "10220221311112323331303312000001211221232311022011022200302020111301322332320130")
    samples_i, samples_q = make_samples([burst], 6 * BLOCK, 0.0, 1)
    assert max(np.abs(samples_i).max(), np.abs(samples_q).max()) <= 127

    config = Config()
    receiver = Receiver(config).run(samples_i, samples_q)
    first = receiver.advances[3].search.bank[0]
    assert (first.offset + 1024, first.bin, first.magnitude) == (1361, 6, 7956)
    assert len(receiver.packets) == 1
    packet = receiver.packets[0]
    assert (packet.move, packet.start) == (5, 337)
    assert [soft_to_symbol(*soft) for soft in packet.soft] == burst.symbols
    dropped = [packet for advance in receiver.advances for packet in advance.dropped]
    assert len(dropped) == 10
    assert receiver.counters.as_list() == [1, 22, 0, 0, 21, 6]


def test_weak_shaped_burst_keeps_its_packet():
    # its pilot strength was under THRESHOLD, so the check before the pilot score dropped it
    burst = shaped_burst(5617.7017, 16.0125, -393.058, -835.512, 5.777894,
                         "11032110033312033132223223113112321100112221020331321202331333132123100012033112")
    samples_i, samples_q = make_samples([burst], 20 * BLOCK, 0.0, 1)
    receiver = Receiver(Config()).run(samples_i, samples_q)
    first = receiver.advances[7].search.bank[0]
    assert (first.offset + 1024, first.bin, first.hypothesis, first.magnitude) == (1522, 15, 0, 2079)
    assert len(receiver.packets) == 1
    packet = receiver.packets[0]
    assert (packet.move, packet.start) == (9, 498)
    assert [soft_to_symbol(*soft) for soft in packet.soft] == burst.symbols


def test_phase_error():
    assert phase_error(65529, True) == -7
    assert phase_error(8191, False) == -1
    assert phase_error(24575, False) == -1
    assert phase_error(100, False) == -8092


def test_loop_update():
    config = Config(loop_gains=0x040C0602)
    oscillator = Oscillator(acc=0, freq=3 << 23, rate=533)
    phase, freq = oscillator.loop_update(-100, config)
    assert oscillator.rate == 533 + ((-100 * 65536) >> 12)
    assert oscillator.rate == -1067
    assert freq == -1067 + ((-100 * 65536) >> 6)
    assert phase == (-100 * 65536) >> 2
    oscillator.advance(phase, freq)
    assert oscillator.acc == ((3 << 23) - 1638400) & 0xFFFFFFFF
    assert oscillator.freq == (3 << 23) - 1067 - 102400


def test_search_schedule():
    assert search_read_row(256, 32, 2) == 127
    assert search_read_row(256 + 64, 32, 2) == 127 + 64
    assert search_read_row(256 + 65, 32, 2) is None
    assert search_read_row(256 + 80 * 34, 32, 2) == 127
    assert search_read_row(256 + 80 * 68, 32, 2) is None


def test_clean_burst_is_found_and_decoded():
    burst = clean_burst()
    receiver = run_receiver([burst])
    bank = receiver.advances[3].search.bank
    assert {(c.offset, c.bin) for c in bank} == {(37, 3)}
    assert len(receiver.packets) == 1
    packet = receiver.packets[0]
    assert packet.start == 37
    decided = [soft_to_symbol(*soft) for soft in packet.soft]
    assert decided == burst.symbols
    assert receiver.counters.as_list() == [1, 2, 0, 0, 1, 5]


def test_track_recovers_data_at_each_rate():
    for h, rate in enumerate((-1000, -700, -300, 0, 300, 700, 1000, 0)):
        burst = clean_burst(start=100, rate=rate, frequency=-5 * 375 - 90)
        samples_i, samples_q = make_samples([burst], 4096, 3.0, h)
        hypothesis = min(7, max(0, round((rate * 7 / 1000 + 7) / 2)))
        packet = track(samples_i, samples_q, Candidate(1000, hypothesis, 11, 100), Config(loop_gains=GAINS))
        assert [soft_to_symbol(*soft) for soft in packet.soft] == burst.symbols


def test_cancellation_removes_most_energy():
    burst = clean_burst()
    receiver = run_receiver([burst], noise=0.0)
    samples_i, samples_q = make_samples([clean_burst(symbols=burst.symbols, phase=burst.phase)], 5 * BLOCK)
    before = samples_i[BLOCK + 37:5 * BLOCK] ** 2 + samples_q[BLOCK + 37:5 * BLOCK] ** 2
    after = receiver.window_i[37:4096] ** 2 + receiver.window_q[37:4096] ** 2

    # the replica holds each chip for both samples, so chip transitions at the off-time samples stay
    assert after[0::2].sum() < 0.1 * before[0::2].sum()
    assert after.sum() < 0.3 * before.sum()


def test_corrupted_preamble_gives_no_candidate():
    burst = clean_burst()
    samples_i, samples_q = make_samples([burst], 5 * BLOCK, 2.0, 1)
    scrambled = np.random.default_rng(9).permutation(512)
    start = BLOCK + 37
    samples_i[start:start + 512] = samples_i[start:start + 512][scrambled]
    samples_q[start:start + 512] = samples_q[start:start + 512][scrambled]
    receiver = Receiver(Config(loop_gains=GAINS, search_span=64)).run(samples_i, samples_q)
    assert receiver.advances[3].search.bank == []
    assert receiver.packets == []


def test_decoding_check_fails_on_corrupted_preamble():
    with pytest.raises(AssertionError):
        burst = clean_burst()
        samples_i, samples_q = make_samples([burst], 5 * BLOCK, 2.0, 1)
        samples_i[BLOCK + 37:BLOCK + 37 + 512] = 0
        samples_q[BLOCK + 37:BLOCK + 37 + 512] = 0
        receiver = Receiver(Config(loop_gains=GAINS, search_span=64)).run(samples_i, samples_q)
        assert len(receiver.packets) == 1


def test_one_candidate_per_sweep():
    # forty bursts in one search range give one candidate per burst and sweep, so a
    # bank of 128 holds them, and the duplicate rule leaves one slot per burst. Overlapped this
    # densely, some bursts no longer pass the pilot check and are dropped in their slot.
    rng = np.random.default_rng(7)
    bursts = []
    for index in range(40):
        bin_number = index % 16 - 8
        bursts.append(Burst(start=1024 + 25 * index + 3, frequency=375 * bin_number + 20,
                            rate=0, amplitude=40, phase=float(rng.uniform(0, 6.28)),
                            symbols=[int(s) for s in rng.integers(0, 4, 80)]))
    samples_i, samples_q = make_samples(bursts, 6 * BLOCK, 1.0, 1)
    config = Config(loop_gains=GAINS, search_span=1024, threshold=3500)
    receiver = Receiver(config).run(samples_i, samples_q)
    search = receiver.advances[3].search
    chosen = receiver.advances[4].tracked + receiver.advances[4].dropped
    assert search.lost == 0
    assert len(search.bank) == config.sweeps * len(chosen)
    assert len(chosen) >= 20


def test_counter_step_with_clear():
    assert counter_step(500, 0) == 500
    assert counter_step(500, 1) == 501
    assert counter_step(500, 0, clear=True) == 0
    assert counter_step(500, 1, clear=True) == 1
    assert counter_step(COUNTER_MAX, 1) == COUNTER_MAX
    assert counter_step(COUNTER_MAX, 0, clear=True) == 0
    assert counter_step(COUNTER_MAX, 1, clear=True) == 1
    assert counter_step(65500, 128) == COUNTER_MAX
    assert counter_step(65500, 128, clear=True) == 128


# PHASE_SLIP after a clear taken at T, for a pulse at T + offset with the count before T given: every outcome over
# the start phases, as (pulse, PHASE_SLIP). An empty set is a combination that cannot occur.
SLIP_CASES = {
    (1, -2): set(),
    (1, -1): {("realigning", 0), ("aligned", 0)},
    (1, 0): {("realigning", 0)},
    (1, 1): {("realigning", 1)},
    (1, 2): {("realigning", 1)},
    (1, 3): {("aligned", 0)},
    (3, -2): set(),
    (3, -1): set(),
    (3, 0): {("realigning", 0)},
    (3, 1): {("aligned", 0)},
    (3, 2): {("realigning", 1)},
    (3, 3): {("realigning", 1)},
}


def slip_outcomes(count, offset, take=8):
    outcomes = set()
    pulse = take + offset
    for start in range(4):
        counts = phase_counts({pulse}, start, take + 4)
        if counts[take] != count:
            continue
        try:
            _, slip = slip_after_clear([pulse], start, take)
        except ValueError:
            continue
        outcomes.add(("realigning" if counts[pulse] != 0 else "aligned", int(slip)))
    return outcomes


def test_slip_clear_table():
    print()
    print("count at T  pulse at  outcomes (pulse, PHASE_SLIP)")
    for (count, offset), expected in SLIP_CASES.items():
        outcomes = slip_outcomes(count, offset)
        text = ", ".join(f"{kind} {slip}" for kind, slip in sorted(outcomes)) or "cannot occur"
        print(f"{count:10d}  T{offset:+d}      {text}")
        assert outcomes == expected
        for kind, slip in outcomes:
            assert slip == (kind == "realigning" and offset >= 1)


def test_slip_clear_clocks():
    # a realignment at T with the count at 3 stretches the cycle that T starts to three clk_fast periods
    mem_edges, slip = slip_after_clear([8], 3, 8)
    assert 8 in mem_edges and 9 not in mem_edges and 10 not in mem_edges and 11 in mem_edges
    assert not slip

    # one at T - 2 leaves T no clk_mem edge, so the take falls at T + 1
    with pytest.raises(ValueError):
        slip_after_clear([6], 1, 8)
    mem_edges, slip = slip_after_clear([6], 1, 9)
    assert 6 in mem_edges and 7 not in mem_edges and 9 in mem_edges and not slip

    # a pulse at T + 1 realigns from a count of 2 and is aligned from 0
    assert slip_after_clear([9], 1, 8)[1]
    assert not slip_after_clear([9], 3, 8)[1]


def two_burst_samples():
    bursts = [clean_burst(start=BLOCK + 5, frequency=-4 * 375 + 30, rate=-400),
              clean_burst(start=BLOCK + 25, frequency=5 * 375 - 20, rate=300, amplitude=36)]
    return make_samples(bursts, 5 * BLOCK, 2.0, 3)


def test_clear_between_slots_keeps_only_later_events():
    samples_i, samples_q = two_burst_samples()
    config = Config(loop_gains=GAINS, search_span=32)
    plain = Receiver(config).run(samples_i, samples_q)
    cleared = Receiver(config, clear_after_packet=1).run(samples_i, samples_q)
    assert len(plain.packets) == 2
    assert cleared.symbol_words() == plain.symbol_words()

    # the clear follows the search and the last move, so only the later scans count
    packets, candidates, lost, dropped, duplicates, moves = cleared.counters.as_list()
    assert (packets, candidates, lost, dropped, moves) == (0, 0, 0, 0, 0)
    assert duplicates == 1 and plain.counters.duplicates == 2


def test_clear_within_a_search_is_refused():
    samples_i, samples_q = two_burst_samples()
    with pytest.raises(ValueError):
        Receiver(Config(loop_gains=GAINS, search_span=32), clear_after_packet=0).run(samples_i, samples_q)
