#!/usr/bin/env python3
# ============================================================================
# model_check.py
# Self-check of the reference model and its vectors
# ============================================================================

import filecmp
import math
import sys
import tempfile
from pathlib import Path
from typing import NamedTuple

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import cpr_model as model
import gen_cases
from channel import generate
from cpr_model import (GROUP, LANES, LONG_STEP, QUARTER_TURN, RESET_STATE, SLOTS,
                       BankWord, Beat, ForwardGain, SmootherGain, State, StimLine)
from gains import (C_SCALE, K_OMEGA_SCALE, K_THETA_SCALE, Link,
                   covariance_schedule, gain_words, process_noise)

UNIT = 2 * math.pi / 2 ** 24

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------------------
# Tables and words
# ----------------------------------------------------------------------------

def check_tables():
    table = model.SINE_TABLE
    check(table[0] == 0 and table[-1] == 255 and all(a <= b for a, b in zip(table, table[1:])),
          "quarter-wave table rises from 0 to 255")

    worst = 0.0
    for theta in range(0, 1 << 24, 4099):
        cos, sin = model.cos_sin(theta)
        p = theta >> 12
        angle = 2 * math.pi * (p + 0.5) / 4096
        worst = max(worst, abs(cos - 255 * math.cos(angle)), abs(sin - 255 * math.sin(angle)))
    check(worst <= 0.5, f"cos and sin within half an LSB of the table phase ({worst:.3f})")

    for (di, dq), (wi, wq) in model.WEIGHT_TABLE.items():
        for si in (1, -1):
            for sq in (1, -1):
                expected = model.pilot_weight(si * di, sq * dq)
                if model.decision_weight(si * di, sq * dq) != expected:
                    check(False, f"decision weight of ({si * di}, {sq * dq})")
                    return
    check(True, "decision weights equal d* / abs(d)^2 scaled by 2^13")

    extremes = [model.rotate(xi, xq, theta)
                for xi in (-128, 127) for xq in (-128, 127)
                for theta in range(0, 1 << 24, 1 << 16)]
    check(all(-255 <= v <= 255 for pair in extremes for v in pair),
          "rotation stays within -255 to 255")


def check_words():
    forward = ForwardGain(-1234, 567, True, -43, 255)
    smoother = SmootherGain(2047, -22, 1, -32768)
    bank = BankWord(-128, 127, 0xABCDEF, 0x800001)
    line = StimLine(1, 1, (1, -2, 3, -128), (127, 0, -1, 64))
    beat = Beat(39, 5, (-128, 1, 2, 3), (4, 5, 6, 127))

    check(ForwardGain.from_word(forward.word()) == forward, "forward gain word round trip")
    check(SmootherGain.from_word(smoother.word()) == smoother, "smoother gain word round trip")
    check(BankWord.from_word(bank.word()) == bank, "bank word round trip")
    check(StimLine.from_value(line.value()) == line, "stim line round trip")
    check(Beat.from_value(beat.value()) == beat, "expect line round trip")
    check((line.value() >> 65) == 1 and (line.value() >> 32) & 0xFF == 1
          and (line.value() >> 56) & 0xFF == 0x80, "stim lane 0 in the low byte, lane 3 high")


# ----------------------------------------------------------------------------
# Recursions
# ----------------------------------------------------------------------------

def check_forward_step():
    idle = ForwardGain()
    state = State(1000, model.wrap(-7))
    step = model.fwd_step(state, (40, 40), idle, 5, True)
    check(step.next == State(1000 - 7, model.wrap(-7)), "zero gain advances theta by omega")

    step = model.fwd_step(state, (40, 40), idle, model.LAST, True)
    check(step.next.theta == model.wrap(1000 - 7 * LONG_STEP), "position 39 advances by 201 omega")

    rows = {(100, 100): (0, 100), (100, -100): (2, -100), (-100, -100): (2, 100),
            (101, 100): (1, -100), (-101, 100): (3, 100), (0, 0): (0, 0),
            (-2048, -2048): (2, 2048)}
    check(all(model.quarter_turn(e, r) == row for (e, r), row in rows.items()),
          "turn table rows and their ties")

    pilot = ForwardGain(100, 100, True, *model.pilot_weight(64, 64))
    received = [(64, 64), (-64, 64), (-64, -64), (64, -64)]
    steps = [model.fwd_step(RESET_STATE, x, pilot, 0, False) for x in received]
    check([s.turn for s in steps] == [0, 1, 2, 3]
          and all(s.theta_p == n * QUARTER_TURN for n, s in enumerate(steps)),
          "pilot at position 0 turns each quarter back")
    check([s.e_prime for s in steps] == [steps[0].e, -steps[1].r, -steps[2].e, steps[3].r]
          and all(s.theta_f == model.wrap(n * QUARTER_TURN + 100 * s.e_prime)
                  for n, s in enumerate(steps)),
          "the turned error is applied to the turned phase")

    later = model.fwd_step(RESET_STATE, (-64, 64), pilot, model.LAST, False)
    unflagged = model.fwd_step(RESET_STATE, (-64, 64), ForwardGain(100, 100), 0, False)
    check(later.turn == 0 and unflagged.turn == 0,
          "no turn at position 39 or without the pilot flag")

    # e = r = -2048 gives e' = +2048, the one value beyond 12 bits.
    extreme = ForwardGain(-32768, -32768, True, -256, 255)
    step = model.fwd_step(State(1 << 21, 0), (-92, 92), extreme, 0, True)
    check(step.turn == 2 and step.e_prime == 2048 and step.dt == -(1 << 26)
          and step.dw == -(1 << 18), f"e' of +2048 against K = -32768 (dt {step.dt}, dw {step.dw})")

    strong = ForwardGain(1, 0, True, 255, -255)
    step = model.fwd_step(State(1 << 22, 0), (127, 127), strong, 1, True)
    check(step.e in (2047, -2048), f"phase error saturates to 12 bits ({step.e})")

    # Fixed-point update against the real gain for a small phase error.
    gain_theta, gain_omega = 0.25, 0.002
    gain = ForwardGain(round(gain_theta * K_THETA_SCALE), round(gain_omega * K_OMEGA_SCALE),
                       True, *model.pilot_weight(96, 96))
    error = 0.05
    symbol = (round(96 * math.cos(error) - 96 * math.sin(error)),
              round(96 * math.sin(error) + 96 * math.cos(error)))
    step = model.fwd_step(RESET_STATE, symbol, gain, 3, True)
    measured = step.theta_f * UNIT
    omega = model.signed(step.omega_f, 24) * UNIT
    check(abs(measured - gain_theta * error) < 0.003 and abs(omega - gain_omega * error) < 2e-5,
          f"forward update matches K e ({measured:.4f} rad, {omega:.2e} rad/symbol)")


def check_smoother_step():
    rng = np.random.default_rng(7)
    matrix = np.array([[0.97, -0.011], [0.002, 0.999]])
    gain = SmootherGain(*[round(v * C_SCALE) for v in matrix.ravel()])
    worst = 0.0
    for _ in range(200):
        theta_f = int(rng.integers(0, 1 << 24))
        omega_f = int(rng.integers(-5000, 5000))
        d_theta = int(rng.integers(-200000, 200000))
        d_omega = int(rng.integers(-3000, 3000))
        following = State(model.wrap(theta_f + omega_f + d_theta), model.wrap(omega_f + d_omega))
        step = model.rts_step(following, State(theta_f, model.wrap(omega_f)), gain)
        ideal = theta_f + matrix[0, 0] * d_theta + matrix[0, 1] * d_omega
        worst = max(worst, abs(model.signed(step.smoothed.theta - round(ideal), 24)))
    check(worst < 200, f"smoother update matches C d within {worst} units")


# ----------------------------------------------------------------------------
# Sequencer
# ----------------------------------------------------------------------------

def symbol_lines(count, start=True, value=50):
    return [StimLine(int(start and a == 0), 1, (value,) * LANES, (value,) * LANES)
            for a in range(count)]


def check_sequencer():
    zero = [0] * 64
    gap = StimLine(1, 0, (0,) * LANES, (0,) * LANES)

    def feed(lines):
        slice_model = model.Slice(zero, zero, True)
        beats = []
        for line in lines:
            beats.extend(slice_model.accept(line))
        return slice_model, beats

    slice_model, beats = feed(symbol_lines(GROUP) + [gap] * 10 + symbol_lines(GROUP))
    check(len(beats) == 2 * GROUP and slice_model.errors == 0 and slice_model.completed == [True, False],
          "two groups, the second continues the first")
    check([(b.position, b.slot) for b in beats[:7]] == [(39, 5), (39, 4), (39, 3), (39, 2), (39, 1), (39, 0), (38, 5)],
          "groups leave in reverse address order")

    slice_model, beats = feed(symbol_lines(100, start=False) + symbol_lines(GROUP))
    check(len(beats) == GROUP and slice_model.errors == 0, "symbols before the first start are ignored")

    slice_model, beats = feed(symbol_lines(GROUP) + symbol_lines(5, start=False) + symbol_lines(GROUP))
    check(len(beats) == 2 * GROUP and slice_model.errors == 1 and slice_model.completed == [True, True],
          "strays after a group count one error and force a fresh start")

    slice_model, beats = feed(symbol_lines(GROUP) + symbol_lines(239) + symbol_lines(GROUP))
    check(len(beats) == 2 * GROUP and slice_model.errors == 1 and slice_model.completed == [True, True],
          "an early start drops the partial group")

    slice_model, beats = feed(symbol_lines(GROUP) + symbol_lines(120))
    check(len(beats) == GROUP and slice_model.state == model.RUN, "a partial group waits without output")


# ----------------------------------------------------------------------------
# Gains
# ----------------------------------------------------------------------------

def check_gains():
    link = gen_cases.qam16_link(gen_cases.PILOTS_WORKLOAD)
    schedule = covariance_schedule(link)
    forward, smoother = gain_words(link)
    gains = [ForwardGain.from_word(w) for w in forward]
    c = [SmootherGain.from_word(w) for w in smoother]

    check(schedule.k_theta[0] > schedule.k_theta[1] and schedule.k_theta[39] > schedule.k_theta[38],
          "pilot positions take larger gains than their neighbors")
    check(all(schedule.k_theta[k] > schedule.k_theta[k + 1] for k in range(1, 38)),
          "decision gains fall along the block")
    check(gains[0].pilot and gains[39].pilot and not any(g.pilot for g in gains[1:39]),
          "pilot flags at positions 0 and 39 only")
    check(all(w == 0 for w in forward[40:] + smoother[39:]), "unused gain entries are 0")
    check(gains[0].k_theta == round(schedule.k_theta[0] * 2 ** 24 / (2 * math.pi) / 512)
          and gains[5].k_omega == round(schedule.k_omega[5] * 2 ** 24 / (2 * math.pi) / 512 * 256),
          "gain fields follow the fixed-point scales")
    check(all(abs(g.c11 - 2048) < 200 and abs(g.c22 - 2048) < 10 for g in c[:39]),
          "smoother gains near identity")

    # Steady state means the last block's recursion maps P_p(0) onto itself.
    f201 = np.array([[1.0, LONG_STEP], [0.0, 1.0]])
    start = schedule.predicted[0]
    again = f201 @ schedule.filtered[39] @ f201.T + process_noise(link, LONG_STEP)
    check(np.allclose(start, again, rtol=1e-9), "covariance at steady state across the block boundary")


# ----------------------------------------------------------------------------
# Tracking against a channel
# ----------------------------------------------------------------------------

def simulate(link, channel, groups, seed, words=None):
    rng = np.random.default_rng(seed)
    traffic = generate(channel, [GROUP] * groups, rng)
    stream = gen_cases.Stream(traffic, rng)
    for group in range(groups):
        stream.symbols(group)
    forward, smoother = words or gain_words(link)
    beats = model.run(stream.lines, forward, smoother, link.qam16)
    return beats, traffic


def phase_errors(beats, traffic, first_group):
    errors = []
    for index, beat in enumerate(beats):
        group = index // GROUP
        if group < first_group:
            continue
        address = beat.position * SLOTS + beat.slot
        for lane in range(LANES):
            truth = traffic.phase[group][lane][address]
            errors.append((beat.theta[lane] * UNIT - truth + math.pi) % (2 * math.pi) - math.pi)
    return np.array(errors)


def turned(point, quarters):
    i, q = point
    for _ in range(quarters % 4):
        i, q = -q, i
    return i, q


def decisions(beats, traffic, qam16):
    for index, beat in enumerate(beats):
        group = index // GROUP
        address = beat.position * SLOTS + beat.slot
        for lane in range(LANES):
            decided = (model.decide(beat.i[lane], qam16), model.decide(beat.q[lane], qam16))
            yield group, lane, beat.slot, decided, traffic.tx[group][lane][address]


def symbol_errors(beats, traffic, qam16):
    return sum(decided != sent for _, _, _, decided, sent in decisions(beats, traffic, qam16))


# Steady-state gains take up to six groups to acquire a random start phase and
# a 20 MHz offset, so those groups are left out.
def tracks(beats, traffic, first_group=6, rms_limit=0.04, peak_limit=0.15):
    errors = phase_errors(beats, traffic, first_group)
    rms = float(np.sqrt(np.mean(errors ** 2)))
    peak = float(np.max(np.abs(errors)))
    return rms < rms_limit and peak < peak_limit, rms, peak


def check_tracking():
    link = gen_cases.qam16_link(gen_cases.PILOTS_WORKLOAD)
    channel = gen_cases.channel_for(link)
    beats, traffic = simulate(link, channel, 12, seed=21)
    passed, rms, peak = tracks(beats, traffic)
    check(passed, f"smoothed phase tracks the channel at 18 dB, 20 MHz (rms {rms:.4f}, peak {peak:.3f} rad)")

    forward, smoother = gain_words(link)
    wrong = [ForwardGain.from_word(w) for w in forward]
    wrong = [ForwardGain(-g.k_theta, -g.k_omega, g.pilot, g.wi, g.wq).word() for g in wrong]
    beats, traffic = simulate(link, channel, 12, seed=21, words=(wrong, smoother))
    passed, rms, peak = tracks(beats, traffic)
    check(not passed, f"negated forward gains fail the tracking check (rms {rms:.4f} rad)")

    wrong = [SmootherGain.from_word(w) for w in smoother]
    wrong = [SmootherGain(g.c11, g.c12, g.c21, g.c22 * 4).word() for g in wrong]
    beats, traffic = simulate(link, channel, 12, seed=21, words=(forward, wrong))
    passed, rms, peak = tracks(beats, traffic)
    check(not passed, f"a wrong smoother gain fails the tracking check (rms {rms:.4f} rad)")


def check_decisions():
    for qam16, snr_db in ((True, 30.0), (False, 22.0)):
        pilots = gen_cases.PILOTS_WORKLOAD if qam16 else gen_cases.PILOTS_QPSK
        link = Link(qam16=qam16, snr_db=snr_db, linewidth_hz=200e3, drift_hz=10e6, pilots=pilots)
        start_phase = [0.3, -0.5, 2.9, -2.7]
        channel = gen_cases.channel_for(link, offset_hz=5e6, start_phase=start_phase)
        beats, traffic = simulate(link, channel, 4, seed=22)
        errors = symbol_errors(beats, traffic, qam16)
        name = "16QAM" if qam16 else "QPSK"
        check(errors == 0, f"{name} decisions at {snr_db:.0f} dB match the transmitted symbols ({errors} errors)")


# ----------------------------------------------------------------------------
# Quarter-turn rule
# ----------------------------------------------------------------------------

TURN_STEP = 3


class LaneResult(NamedTuple):
    start:        int
    first_errors: int
    later_errors: int
    held_blocks:  int


def nearest_turns(beats, traffic, qam16):
    """Quarter turn of the transmitted symbols that each block's decisions
    match most often, by group, lane and slot."""
    matches = np.zeros((len(beats) // GROUP, LANES, SLOTS, 4), dtype=int)
    for group, lane, slot, decided, sent in decisions(beats, traffic, qam16):
        for quarters in range(4):
            matches[group, lane, slot, quarters] += decided == turned(sent, quarters)
    return matches.argmax(axis=3)


# A lane is held when a block of its first group is nearest a turned copy of
# the transmitted symbols. Later groups must have no error at all.
def lane_results(beats, traffic, qam16, starts):
    first = np.zeros(LANES, dtype=int)
    later = np.zeros(LANES, dtype=int)
    for group, lane, _, decided, sent in decisions(beats, traffic, qam16):
        counts = first if group == 0 else later
        counts[lane] += decided != sent
    held = (nearest_turns(beats, traffic, qam16)[0] != 0).sum(axis=1)
    return [LaneResult(starts[lane], int(first[lane]), int(later[lane]), int(held[lane]))
            for lane in range(LANES)]


def turn_sweep(link, words):
    results = []
    for first in range(0, 360, TURN_STEP * LANES):
        starts = [first + TURN_STEP * lane for lane in range(LANES)]
        channel = gen_cases.channel_for(link, offset_hz=0.0,
                                        start_phase=[math.radians(a) for a in starts])
        beats, traffic = simulate(link, channel, 2, seed=300 + first, words=words)
        results.extend(lane_results(beats, traffic, link.qam16, starts))
    return results


def freed(result):
    return result.held_blocks == 0 and result.later_errors == 0


def without_first_pilot(words):
    forward, smoother = words
    first = ForwardGain.from_word(forward[0])
    forward = [ForwardGain(first.k_theta, first.k_omega, False, 0, 0).word()] + forward[1:]
    return forward, smoother


def check_quarter_turn():
    links = [gen_cases.qpsk_link(gen_cases.PILOTS_TURN_QPSK, snr_db=20.0, linewidth_hz=100e3),
             gen_cases.qam16_link(gen_cases.PILOTS_TURN_QAM16, snr_db=26.0, linewidth_hz=100e3)]

    for link in links:
        name = "16QAM" if link.qam16 else "QPSK"
        words = gain_words(link)
        results = turn_sweep(link, words)
        stuck = [r.start for r in results if not freed(r)]
        first_errors = sum(r.first_errors for r in results)
        check(not stuck, f"{name} lanes from {len(results)} start phases in {TURN_STEP} degree steps "
                         f"are freed in the first group ({first_errors} first-group errors, "
                         f"held at {stuck[:6]})")

        # With the position 0 pilot flag cleared the rule is off.
        results = turn_sweep(link, without_first_pilot(words))
        held = sum(not freed(r) for r in results)
        check(held > len(results) // 2,
              f"{name} check fails without the position 0 pilot flag ({held} of {len(results)} lanes held)")

        # The pilot at position 39 still pulls, so a 16QAM block can leave
        # some symbols off its turned copy while staying nearest to it.
        channel = gen_cases.channel_for(link, offset_hz=0.0,
                                        start_phase=[n * math.pi / 2 for n in range(LANES)])
        beats, traffic = simulate(link, channel, 3, seed=23, words=without_first_pilot(words))
        nearest = nearest_turns(beats, traffic, link.qam16)
        check(all((nearest[:, lane] == lane).all() for lane in range(LANES)),
              f"{name} lanes started at 0, 90, 180 and 270 degrees stay turned without the flag")


# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

def check_cases():
    folder = ROOT / "tests" / "cases"
    names = sorted(p.name[:-len(".cfg.hex")] for p in folder.glob("*.cfg.hex"))
    check(len(names) == 14, f"fourteen cases in tests/cases ({len(names)})")

    for name in names:
        base = folder / name
        qam16, stim_count, expect_count, flags = model.read_hex(f"{base}.cfg.hex")
        gains = model.read_hex(f"{base}.gain.hex")
        stim = model.read_hex(f"{base}.stim.hex")
        expect = model.read_hex(f"{base}.expect.hex")
        beats = model.run(stim, gains[:64], gains[64:], qam16)
        check(len(gains) == 128 and len(stim) == stim_count and len(expect) == expect_count
              and [b.value() for b in beats] == expect,
              f"{name}: model reproduces {expect_count} expected beats from {stim_count} stim lines")

        if flags & gen_cases.FLAG_TX:
            sent = [Beat.from_value(v) for v in model.read_hex(f"{base}.tx.hex")]
            wrong = sum((model.decide(b.i[n], qam16), model.decide(b.q[n], qam16)) != (t.i[n], t.q[n])
                        for b, t in zip(beats, sent) for n in range(LANES))
            check(len(sent) == len(beats) and wrong == 0,
                  f"{name}: every output decides to its transmitted symbol")

    check_stress_turns(folder / "gain_stress")

    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.main(scratch)
        same = all(filecmp.cmp(path, Path(scratch) / path.name, shallow=False)
                   for path in folder.glob("*.hex"))
        count = len(list(Path(scratch).glob("*.hex")))
        check(same and count == len(list(folder.glob("*.hex"))),
              "tests/gen_cases.py regenerates the committed vectors exactly")


def check_stress_turns(base):
    qam16, _, _, _ = model.read_hex(f"{base}.cfg.hex")
    gains = model.read_hex(f"{base}.gain.hex")
    stim = [StimLine.from_value(v) for v in model.read_hex(f"{base}.stim.hex")]
    steps = gen_cases.forward_steps(stim, gains[:64], gains[64:], qam16)
    gain_of = [ForwardGain.from_word(w) for w in gains[:64]]

    turns = set()
    products = set()
    for lane_steps in steps:
        for index, step in enumerate(lane_steps):
            position = (index % GROUP) // SLOTS
            if position == 0:
                turns.add(step.turn)
            if gain_of[position].k_theta == -32768 and abs(step.e_prime) == 2048:
                products.add((step.e_prime, step.dt, step.dw))
    check(turns == {0, 1, 2, 3}, f"gain_stress: turns {sorted(turns)} at position 0")
    check({(2048, -(1 << 26), -(1 << 18)), (-2048, 1 << 26, 1 << 18)} <= products,
          "gain_stress: e' of +2048 and -2048 against K = -32768")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    check_tables()
    check_words()
    check_forward_step()
    check_smoother_step()
    check_sequencer()
    check_gains()
    check_tracking()
    check_decisions()
    check_quarter_turn()
    check_cases()

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
