#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench vectors in tests/cases
# ============================================================================

import math
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cpr_model as model
from channel import Channel, generate
from cpr_model import GROUP, LANES, StimLine
from gains import Link, gain_words

CASES = ROOT / "tests" / "cases"

FLAG_TX = 1

# ----------------------------------------------------------------------------
# Link settings
# ----------------------------------------------------------------------------

PILOTS_WORKLOAD   = {0: (96, 96),   39: (-96, 96)}
PILOTS_GAPS       = {0: (-96, -96), 39: (96, -96)}
PILOTS_EARLY      = {0: (32, 96),   39: (-96, -32)}
PILOTS_QPSK       = {0: (64, 64),   39: (-64, 64)}
PILOTS_STRAY      = {0: (-64, -64), 39: (64, -64)}
PILOTS_TURN_QPSK  = {0: (64, -64),  39: (-64, -64)}
PILOTS_TURN_QAM16 = {0: (96, -96),  39: (32, -96)}

SNR_QAM16 = 18.0
SNR_QPSK  = 12.0
LINEWIDTH = 200e3
OFFSET    = 20e6
DRIFT     = 10e6


def qam16_link(pilots, snr_db=SNR_QAM16, linewidth_hz=LINEWIDTH, drift_hz=DRIFT):
    return Link(qam16=True, snr_db=snr_db, linewidth_hz=linewidth_hz,
                drift_hz=drift_hz, pilots=pilots)


def qpsk_link(pilots, snr_db=SNR_QPSK, linewidth_hz=LINEWIDTH, drift_hz=DRIFT):
    return Link(qam16=False, snr_db=snr_db, linewidth_hz=linewidth_hz,
                drift_hz=drift_hz, pilots=pilots)


def channel_for(link, offset_hz=OFFSET, start_phase=None):
    return Channel(qam16=link.qam16, snr_db=link.snr_db,
                   linewidth_hz=link.linewidth_hz, offset_hz=offset_hz,
                   pilots=link.pilots,
                   start_phase=start_phase or [None] * LANES)


# ----------------------------------------------------------------------------
# Stream building
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self, traffic, rng):
        self.traffic = traffic
        self.rng = rng
        self.lines = []

    def symbol(self, group, address, start):
        rx = self.traffic.rx[group]
        self.lines.append(StimLine(int(start), 1,
                                   tuple(rx[lane][address][0] for lane in range(LANES)),
                                   tuple(rx[lane][address][1] for lane in range(LANES))))

    def symbols(self, group, first=0, last=None, start=True):
        if last is None:
            last = len(self.traffic.rx[group][0])
        for address in range(first, last):
            self.symbol(group, address, start and address == 0)

    # Gap cycles carry random data, so the bench also checks that valid
    # qualifies every symbol.
    def gap(self, cycles):
        for _ in range(cycles):
            data = self.rng.integers(-128, 128, 2 * LANES).tolist()
            self.lines.append(StimLine(0, 0, tuple(data[:LANES]), tuple(data[LANES:])))


def forward_steps(lines, forward, smoother, qam16):
    slice_model = model.Slice(forward, smoother, qam16, keep_steps=True)
    for line in lines:
        slice_model.accept(line)
    return slice_model.steps


# Replaces one lane's symbol at one line of a gapless stream by the symbol
# nearest to it whose saturated e, and r where given, take the values asked
# for. Later symbols see a different state, so the calls go in line order.
def saturate(lines, forward, smoother, qam16, lane, line, e, r=None):
    step = forward_steps(lines, forward, smoother, qam16)[lane][line]
    theta = model.wrap(step.theta_p - step.turn * model.QUARTER_TURN)
    cos, sin = model.cos_sin(theta)
    position = (line % GROUP) // model.SLOTS
    gain = model.ForwardGain.from_word(forward[position])

    grid = np.arange(-128, 128)
    xi, xq = np.meshgrid(grid, grid, indexing="ij")
    yi = (xi * cos + xq * sin) >> 8
    yq = (xq * cos - xi * sin) >> 8
    found = np.clip((yi * gain.wq + yq * gain.wi) >> 4, -2048, 2047) == e
    if r is not None:
        found &= np.clip((yi * gain.wi - yq * gain.wq) >> 4, -2048, 2047) == r
    if not found.any():
        raise RuntimeError(f"no symbol saturates line {line} of lane {lane}")

    old = lines[line]
    distance = np.where(found, (xi - old.i[lane]) ** 2 + (xq - old.q[lane]) ** 2, 1 << 20)
    best = np.unravel_index(np.argmin(distance), distance.shape)
    i = list(old.i)
    q = list(old.q)
    i[lane] = int(xi[best])
    q[lane] = int(xq[best])
    lines[line] = old._replace(i=tuple(i), q=tuple(q))


def transmitted_beats(traffic, groups):
    beats = []
    for group in groups:
        for address in range(GROUP - 1, -1, -1):
            position, slot = divmod(address, model.SLOTS)
            points = [traffic.tx[group][lane][address] for lane in range(LANES)]
            beats.append(model.Beat(position, slot,
                                    tuple(p[0] for p in points),
                                    tuple(p[1] for p in points)))
    return beats


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def gapless(name, link, channel, groups, seed):
    rng = np.random.default_rng(seed)
    stream = Stream(generate(channel, [GROUP] * groups, rng), rng)
    for group in range(groups):
        stream.symbols(group)
    return dict(name=name, link=link, lines=stream.lines)


def case_workload():
    link = qam16_link(PILOTS_WORKLOAD)
    return gapless("workload", link, channel_for(link), 12, seed=101)


def case_qpsk():
    link = qpsk_link(PILOTS_QPSK)
    return gapless("qpsk", link, channel_for(link), 6, seed=102)


def case_gaps():
    link = qam16_link(PILOTS_GAPS)
    groups = 8
    rng = np.random.default_rng(103)
    stream = Stream(generate(channel_for(link), [GROUP] * groups, rng), rng)

    long_ends = {2, 5, 7}
    for group in range(groups):
        if group % 2:
            stream.gap(int(rng.integers(1, 21)))

        cuts = sorted(rng.choice(np.arange(1, GROUP), int(rng.integers(3, 7)), replace=False))
        first = 0
        for cut in cuts:
            stream.symbols(group, first, cut)
            stream.gap(int(rng.integers(1, 21)))
            first = cut
        stream.symbols(group, first, GROUP)

        if group in long_ends:
            stream.gap(int(rng.integers(301, 400)))
    return dict(name="gaps", link=link, lines=stream.lines)


def case_stop_end():
    link = qam16_link(PILOTS_WORKLOAD)
    rng = np.random.default_rng(104)
    stream = Stream(generate(channel_for(link), [GROUP] * 3, rng), rng)
    for group in range(3):
        stream.symbols(group)
    stream.gap(800)
    return dict(name="stop_end", link=link, lines=stream.lines)


def case_early_start():
    link = qam16_link(PILOTS_EARLY)
    rng = np.random.default_rng(105)

    # Cut lengths cover every slot of positions 38 and 39, then random points.
    cuts = list(range(GROUP - 12, GROUP)) + [1, 6, 57, 131, 200]
    lengths = [GROUP, GROUP]
    for index, cut in enumerate(cuts):
        lengths.append(int(cut))
        if index % 3 == 2:
            lengths.append(GROUP)
    lengths += [GROUP, GROUP]

    stream = Stream(generate(channel_for(link), lengths, rng), rng)
    for group, length in enumerate(lengths):
        stream.symbols(group)
        if length < GROUP and group % 2:
            stream.gap(int(rng.integers(1, 9)))
    return dict(name="early_start", link=link, lines=stream.lines)


def case_stray():
    link = qpsk_link(PILOTS_STRAY)
    groups = 8
    rng = np.random.default_rng(106)
    stream = Stream(generate(channel_for(link), [GROUP] * groups, rng), rng)

    stream.symbols(0, first=100, start=False)
    for group in (1, 2, 3):
        stream.symbols(group)
    stream.symbols(4, first=0, last=5, start=False)
    for group in (5, 6, 7):
        stream.symbols(group)
    return dict(name="stray", link=link, lines=stream.lines)


# Lanes 0 and 1 start exactly a half and a quarter turn off, the others
# anywhere on the circle.
def turn(name, link, seed):
    groups = 4
    rng = np.random.default_rng(seed)
    start_phase = [math.pi, math.pi / 2] + rng.uniform(0, 2 * math.pi, LANES - 2).tolist()
    traffic = generate(channel_for(link, offset_hz=0.0, start_phase=start_phase),
                       [GROUP] * groups, rng)
    stream = Stream(traffic, rng)
    for group in range(groups):
        stream.symbols(group)
    return dict(name=name, link=link, lines=stream.lines, flags=FLAG_TX,
                tx=transmitted_beats(traffic, range(groups)))


def case_turn_qpsk():
    link = qpsk_link(PILOTS_TURN_QPSK, snr_db=20.0, linewidth_hz=100e3)
    return turn("turn_qpsk", link, seed=107)


def case_turn_qam16():
    link = qam16_link(PILOTS_TURN_QAM16, snr_db=26.0, linewidth_hz=100e3)
    return turn("turn_qam16", link, seed=108)


def case_resets_a():
    link = qam16_link(PILOTS_WORKLOAD)
    return gapless("resets_a", link, channel_for(link), 6, seed=109)


def case_resets_b():
    link = qam16_link(PILOTS_WORKLOAD)
    return gapless("resets_b", link, channel_for(link), 3, seed=110)


# resets_b with position 39 written as a plain position, so that the last
# symbols of a group take decision weights and depend on the format.
def case_resets_c():
    case = case_resets_b()
    forward, smoother = gain_words(case["link"])
    last = model.ForwardGain.from_word(forward[model.LAST])
    forward[model.LAST] = replace(last, pilot=False, wi=0, wq=0).word()
    return dict(case, name="resets_c", words=(forward, smoother))


def gain_cases():
    link_a = qam16_link(PILOTS_WORKLOAD, snr_db=20.0, linewidth_hz=100e3, drift_hz=1e6)
    link_b = qam16_link(PILOTS_WORKLOAD, snr_db=14.0, linewidth_hz=500e3, drift_hz=100e6)
    base = gapless("gain_a", link_a, channel_for(link_a), 3, seed=111)
    return [base, dict(base, name="gain_b", link=link_b)]


# Firmware gains leave C21 at 0 and keep the other fields small, so this case
# fills every gain field with random values. Both gains are -32768 at position
# 0 and at the first mid-block pilot, and one symbol at each is chosen so that
# e' reaches +2048 and -2048 against them.
def case_gain_stress():
    link = qam16_link(PILOTS_WORKLOAD, snr_db=8.0)
    rng = np.random.default_rng(112)
    case = gapless("gain_stress", link, channel_for(link), 3, seed=112)

    forward = [0] * model.GAIN_DEPTH
    smoother = [0] * model.GAIN_DEPTH
    middle = sorted(rng.choice(np.arange(1, 39), 6, replace=False).tolist())
    pilots = {0, 39} | set(middle)
    for k in range(model.POSITIONS):
        k_theta, k_omega, c11, c12, c21, c22 = rng.integers(-32768, 32768, 6).tolist()
        wi, wq = rng.integers(-256, 256, 2).tolist()
        if k in (0, middle[0]):
            k_theta = k_omega = -32768
            wi, wq = -256, 255
        forward[k] = model.ForwardGain(k_theta, k_omega, k in pilots, wi, wq).word()
        smoother[k] = model.SmootherGain(c11, c12, c21, c22).word()

    lines = case["lines"]
    saturate(lines, forward, smoother, link.qam16, lane=0, line=GROUP, e=-2048, r=-2048)
    saturate(lines, forward, smoother, link.qam16, lane=1, line=GROUP + model.SLOTS * middle[0], e=-2048)
    return dict(case, words=(forward, smoother))


def all_cases():
    return [case_workload(), case_qpsk(), case_gaps(), case_stop_end(),
            case_early_start(), case_stray(), case_turn_qpsk(),
            case_turn_qam16(), case_resets_a(), case_resets_b(),
            case_resets_c(), *gain_cases(), case_gain_stress()]


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_case(case, folder):
    link = case["link"]
    forward, smoother = case.get("words") or gain_words(link)
    stim = [line.value() for line in case["lines"]]
    expect = model.run(case["lines"], forward, smoother, link.qam16)
    flags = case.get("flags", 0)

    base = folder / case["name"]
    model.write_hex(f"{base}.cfg.hex", [int(link.qam16), len(stim), len(expect), flags], 32)
    model.write_hex(f"{base}.gain.hex", forward + smoother, 64)
    model.write_hex(f"{base}.stim.hex", stim, 72)
    model.write_hex(f"{base}.expect.hex", [beat.value() for beat in expect], 80)
    if flags & FLAG_TX:
        model.write_hex(f"{base}.tx.hex", [beat.value() for beat in case["tx"]], 80)
    return len(stim), len(expect)


def main(folder=CASES):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for case in all_cases():
        stim, expect = write_case(case, folder)
        print(f"{case['name']:16s} {stim:6d} stim {expect:6d} expect")


if __name__ == "__main__":
    main(*sys.argv[1:])
