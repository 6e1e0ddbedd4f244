#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Synthetic front-end cases for the testbench
# ============================================================================
# Every file under tests/cases/ is written by this script and committed as is.

import argparse
import math
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import conga_ddm_model as model  # noqa: E402
from conga_ddm_model import (  # noqa: E402
    CA_SIGN, CHIPS, MS_SAMPLES, SEGMENT_SAMPLES, WORD_MASK, C8, S8,
    CONTROL, LOOKS, DOPPLER_STEP, LOOP_GAIN, ID, STATUS, CADENCE_ERRORS,
    PAGES_DONE, PAGES_DROPPED, TIME_MS,
    ch_ctrl, ch_carr, ch_code, ch_phase, rep_sel, rep_delay, rep_doppler,
)

# ---------------------------------------------------------------- design
NUM_TAPS      = 16

# ---------------------------------------------------------------- front end
SAMPLE_RATE   = 16.368e6
L1_FREQUENCY  = 1575.42e6
NOMINAL_CODE  = 1 << 28
FAST_CODE     = 0xFFF0_0000
EPOCH_BIAS    = 64
BIT_EPOCHS    = 20
MAX_EPOCHS    = 256
END_MARGIN    = 1200
EVENT_GUARD   = 1000


def carrier_word(doppler_hz):
    return round(doppler_hz / SAMPLE_RATE * 2**32) & WORD_MASK


def code_word(doppler_hz):
    return round(NOMINAL_CODE * (1 + doppler_hz / L1_FREQUENCY))


def pages_length(pages):
    """Samples for the given number of finished one-look pages."""
    return pages * MS_SAMPLES + SEGMENT_SAMPLES + END_MARGIN


# ---------------------------------------------------------------- transmitters
@dataclass
class Transmitter:
    prn: int
    code_word: int
    carrier_word: int
    phase: int
    carrier_phase: float
    amplitude: float
    bits: np.ndarray
    bit_epochs: int

    def code(self, samples, delay=0):
        """Chip times navigation bit, as +/-1, at a delay in 2^-32 chip."""
        phase = self.phase - delay + samples * self.code_word
        chips = phase >> 32
        epochs = chips // CHIPS
        bit = self.bits[epochs // self.bit_epochs]
        return CA_SIGN[self.prn, chips % CHIPS] * (1 - 2 * bit)

    def early_phase(self, sample):
        """Channel phase (early, half a chip ahead) at a sample."""
        return self.phase + (sample + 8) * self.code_word


def make_transmitter(rng, prn, doppler_hz, amplitude, bit_epochs=BIT_EPOCHS):
    phase = (EPOCH_BIAS * CHIPS << 32) + int(rng.integers(0, CHIPS << 32))
    bits = rng.integers(0, 2, MAX_EPOCHS)
    return Transmitter(prn=prn, code_word=code_word(doppler_hz),
                       carrier_word=carrier_word(doppler_hz), phase=phase,
                       carrier_phase=float(rng.uniform(0, 2 * math.pi)),
                       amplitude=amplitude, bits=bits, bit_epochs=bit_epochs)


def carrier(samples, word, phase):
    angle = 2 * math.pi * ((samples * word) % (1 << 32)) / 2**32 + phase
    return np.cos(angle), np.sin(angle)


def quantize(values):
    """Two-bit {sign, magnitude} code, about one third at magnitude 3."""
    threshold = 0.97 * np.std(values)
    return ((values < 0).astype(np.int64) << 1) | (np.abs(values) >= threshold)


def pack_samples(zen_i, zen_q, nad_i, nad_q):
    return (zen_i << 6) | (zen_q << 4) | (nad_i << 2) | nad_q


def value_code(values):
    """Code of exact sample values -3, -1, +1, +3."""
    values = np.asarray(values, dtype=np.int64)
    return ((values < 0).astype(np.int64) << 1) | (np.abs(values) == 3)


# ---------------------------------------------------------------- reflections
@dataclass
class Reflection:
    transmitter: Transmitter
    delay: int
    doppler_word: int
    carrier_phase: float
    amplitude: float


def replica_delay(epochs, chips, fraction):
    return (epochs << 26) | (chips << 16) | fraction


def delay_word(offset):
    """REP_DELAY word of an offset in 2^-32 chip."""
    if offset & 0xFFFF or not 0 <= offset < (64 * CHIPS) << 32:
        raise ValueError(f"offset {offset:#x} is not representable")
    chips = offset >> 32
    return replica_delay(chips // CHIPS, chips % CHIPS, (offset >> 16) & 0xFFFF)


def reflection_for(tx, delay_word, peak_tap, doppler_word, amplitude, rng):
    """Reflection that peaks at peak_tap of a replica with this offset."""
    offset = model.delay_offset(delay_word)
    delay = offset - (8 - 4 * peak_tap) * tx.code_word
    return Reflection(tx, delay, doppler_word, float(rng.uniform(0, 2 * math.pi)), amplitude)


# ---------------------------------------------------------------- scene
class Scene:
    def __init__(self, seed, count):
        self.rng = np.random.default_rng(seed)
        self.count = count
        self.samples = np.arange(count, dtype=np.int64)
        self.transmitters = []
        self.reflections = []
        self.setup = []
        self.events = []
        self.start_phase = {}

    def write(self, addr, data):
        self.setup.append((addr, data & WORD_MASK))

    def event(self, sample, addr, data):
        for landing in (sample, sample + model.EVENT_LATENCY):
            distance = landing % MS_SAMPLES
            if min(distance, MS_SAMPLES - distance) < EVENT_GUARD:
                raise ValueError(f"event at {sample} is near a millisecond boundary")
        self.events.append((sample, addr, data & WORD_MASK))

    def channel(self, c, tx, start=0, closed=False, carrier_hz=0.0, code_ppm=0.0,
                phase_chips=0.0, enable=True):
        early = tx.early_phase(start) + int(phase_chips * 2**32)
        chip = (early >> 32) % CHIPS
        fraction = (early & WORD_MASK) >> 10
        carr = (tx.carrier_word + carrier_word(carrier_hz)) & WORD_MASK
        code = round(tx.code_word * (1 + code_ppm * 1e-6))
        self.write(ch_carr(c), carr)
        self.write(ch_code(c), code)
        self.write(ch_phase(c), (chip << 22) | fraction)
        self.start_phase[c] = (chip << 32) + (fraction << 10)
        ctrl = ((tx.prn - 1) << 8) | (int(closed) << 1) | 1
        if enable:
            self.write(ch_ctrl(c), ctrl)
        return ctrl

    def replica(self, r, c, delay_word, doppler_word):
        self.write(rep_sel(r), c)
        self.write(rep_delay(r), delay_word)
        self.write(rep_doppler(r), doppler_word)

    def zenith(self):
        s = self.samples
        zen_i = self.rng.standard_normal(self.count)
        zen_q = self.rng.standard_normal(self.count)
        for tx in self.transmitters:
            chip = tx.code(s)
            cos, sin = carrier(s, tx.carrier_word, tx.carrier_phase)
            zen_i += tx.amplitude * chip * cos
            zen_q += tx.amplitude * chip * sin
        return quantize(zen_i), quantize(zen_q)

    def nadir(self):
        s = self.samples
        nad_i = self.rng.standard_normal(self.count)
        nad_q = self.rng.standard_normal(self.count)
        for refl in self.reflections:
            chip = refl.transmitter.code(s, refl.delay)
            cos, sin = carrier(s, refl.doppler_word, refl.carrier_phase)
            nad_i += refl.amplitude * chip * cos
            nad_q += refl.amplitude * chip * sin
        return quantize(nad_i), quantize(nad_q)

    def packed(self):
        zen_i, zen_q = self.zenith()
        nad_i, nad_q = self.nadir()
        return pack_samples(zen_i, zen_q, nad_i, nad_q)


def sky(scene, prns, amplitude=0.25, bit_epochs=BIT_EPOCHS):
    """Transmitters at spread Doppler, one per channel."""
    for prn in prns:
        doppler = float(scene.rng.uniform(-4000, 4000))
        scene.transmitters.append(make_transmitter(scene.rng, prn, doppler, amplitude,
                                                   bit_epochs))
    return scene.transmitters


def pick_prns(rng, count=8):
    return [int(p) for p in rng.choice(np.arange(1, 33), size=count, replace=False)]


def specular_doppler(scene, tx):
    return (tx.carrier_word + carrier_word(scene.rng.uniform(-800, 800))) & WORD_MASK


# ---------------------------------------------------------------- cases
def case_workload():
    scene = Scene(seed=101, count=pages_length(2))
    txs = sky(scene, pick_prns(scene.rng))
    scene.write(LOOKS, 1)
    scene.write(DOPPLER_STEP, 2)
    for c, tx in enumerate(txs):
        scene.channel(c, tx)

    for r in range(4):
        tx = txs[r]
        delay_word = replica_delay(int(scene.rng.integers(2, 41)),
                                   int(scene.rng.integers(0, CHIPS)),
                                   int(scene.rng.integers(0, 1 << 16)))
        doppler_word = specular_doppler(scene, tx)
        scene.replica(r, r, delay_word, doppler_word)
        peak = int(scene.rng.integers(4, NUM_TAPS - 4))
        scene.reflections.append(reflection_for(tx, delay_word, peak, doppler_word,
                                                0.35, scene.rng))
    return scene, scene.packed()


def case_fullscale():
    """Noise-free zenith and nadir at +/-3, aligned with channel 0 and row 0."""
    scene = Scene(seed=202, count=pages_length(3))
    s = scene.samples
    prns = pick_prns(scene.rng)
    scene.write(LOOKS, 1)
    scene.write(DOPPLER_STEP, 3)

    # Channel 0 at nominal code rate from chip 0, so every later prompt
    # period is exactly 16,368 samples; its bits are 0, 0, 1, 1 by epoch.
    carr0 = carrier_word(1375.0)
    scene.write(ch_carr(0), carr0)
    scene.write(ch_code(0), NOMINAL_CODE)
    scene.write(ch_phase(0), 0)
    scene.write(ch_ctrl(0), ((prns[0] - 1) << 8) | 1)
    for c in range(1, 8):
        doppler = float(scene.rng.uniform(-4000, 4000))
        scene.write(ch_carr(c), carrier_word(doppler))
        scene.write(ch_code(c), code_word(doppler))
        scene.write(ch_phase(c), int(scene.rng.integers(0, CHIPS)) << 22)
        scene.write(ch_ctrl(c), ((prns[c] - 1) << 8) | 1)

    # Channel 1 is a copy of channel 0 for row 0, so that row 0 follows a
    # channel other than 0 and rows 1 to 3 follow channel 0.
    scene.write(ch_carr(1), carr0)
    scene.write(ch_code(1), NOMINAL_CODE)
    scene.write(ch_phase(1), 0)
    scene.write(ch_ctrl(1), ((prns[0] - 1) << 8) | 1)

    early_chip = (s * NOMINAL_CODE >> 32) % CHIPS
    epoch = (s * NOMINAL_CODE >> 32) // CHIPS
    bits = np.array([0, 0, 1, 1, 1])
    early = CA_SIGN[prns[0], early_chip] * (1 - 2 * bits[epoch])
    prompt = np.concatenate([np.ones(8, dtype=np.int64), early[:-8]])
    p = ((s * carr0) % (1 << 32)) >> 29
    zen_i = 3 * prompt * np.sign(C8[p])
    zen_q = 3 * prompt * np.sign(S8[p])

    # Rows 1 to 3 trail row 0 by five taps each, so each row peaks at its
    # own tap (15, 10, 5, 0) on the same nadir samples. Each offset carries
    # a small fraction, so every row borrows from the channel fraction one
    # sample in 16 and stays a shifted copy of row 0.
    doppler = carrier_word(-2125.0)
    peak = NUM_TAPS - 1
    fractions = (0x0008, 0x0001, 0x0040, 0x0200)
    for r in range(4):
        offset = (300 << 32) + (5 * r << 30) + (fractions[r] << 16)
        scene.replica(r, int(r == 0), delay_word(offset), doppler)
    first = pack_samples(value_code(zen_i), value_code(zen_q), 0, 0)
    replica0 = model.CongaDdmModel(scene.setup + [(CONTROL, 1)], [], first).replicas()[0]
    delayed = np.concatenate([np.ones(4 * peak, dtype=np.int64), replica0[:-4 * peak]])
    p = ((s * doppler) % (1 << 32)) >> 29
    nad_i = 3 * delayed * np.sign(C8[p])
    nad_q = 3 * delayed * np.sign(S8[p])
    return scene, pack_samples(value_code(zen_i), value_code(zen_q),
                               value_code(nad_i), value_code(nad_q))


def case_four_epochs():
    """Four replicas of one channel whose code epochs share a sample."""
    scene = Scene(seed=303, count=pages_length(3))
    prns = pick_prns(scene.rng)
    txs = sky(scene, prns[1:])
    followed = make_transmitter(scene.rng, prns[0], 1650.0, 0.6, bit_epochs=1)
    followed.carrier_phase = 0.3
    txs.insert(2, followed)
    scene.transmitters = txs
    scene.write(LOOKS, 1)
    scene.write(DOPPLER_STEP, 2)
    for c, tx in enumerate(txs):
        scene.channel(c, tx)

    chips, fraction = 417, 0x6A00
    doppler_word = specular_doppler(scene, followed)
    epochs = (0, 1, 2, 2)
    for r, e in enumerate(epochs):
        scene.replica(r, 2, replica_delay(e, chips, fraction), doppler_word)
    scene.reflections.append(reflection_for(followed, replica_delay(1, chips, fraction), 9,
                                            doppler_word, 0.5, scene.rng))
    return scene, scene.packed()


def case_offset_change():
    """Offset changes at millisecond boundaries, a channel change at a page start."""
    scene = Scene(seed=404, count=pages_length(5))
    txs = sky(scene, pick_prns(scene.rng))

    # Channels 0 and 2 decide bit 1 from their first dump on, so a jump
    # that takes no new bit keeps the 0 taken before any decision.
    for tx in (txs[0], txs[2]):
        tx.carrier_phase = math.pi + 0.2
        tx.bits[:] = 0

    # Channel 7 runs at about one chip a sample and decides 16 epochs a
    # millisecond, so the bit-buffer rows of replica 1 pass 64 in
    # millisecond 4 while the other channels are near epoch 4.
    txs[7].code_word = FAST_CODE
    txs[7].bits = scene.rng.integers(0, 2, MAX_EPOCHS)
    txs[7].bit_epochs = 1

    scene.write(LOOKS, 2)
    scene.write(DOPPLER_STEP, 2)
    for c, tx in enumerate(txs):
        scene.channel(c, tx)

    dopplers = [specular_doppler(scene, tx) for tx in txs]
    delays = [replica_delay(5, 220, 0x2000), None, None, replica_delay(30, 45, 0xC000),
              None, None, None, replica_delay(2, 610, 0x9000)]

    # Replica 2 sits half a chip before its epoch at the boundary of
    # millisecond 1, so the one-chip change below jumps it into the next epoch.
    channel_phase = scene.start_phase[2] + MS_SAMPLES * txs[2].code_word
    target = ((model.EPOCHS - 7) * CHIPS + 1022 << 32) + (1 << 31)
    offset = (channel_phase - target) % model.PHASE_MODULUS
    delays[2] = delay_word(offset & ~0xFFFF)

    # Replicas 0, 1 and 3 follow channels 3, 7 and 0
    for r, c in enumerate((3, 7, 2, 0)):
        scene.replica(r, c, delays[c], dopplers[c])
        scene.reflections.append(reflection_for(txs[c], delays[c], 10, dopplers[c],
                                                0.35, scene.rng))
    new_delay0 = replica_delay(21, 333, 0x4000)
    scene.reflections.append(reflection_for(txs[5], new_delay0, 14, dopplers[5],
                                            0.35, scene.rng))

    # Millisecond 0: offset of replica 3 (mid-page), replica 2 across an
    # epoch, then channel change of replica 0 and the look count. The new
    # offset of replica 0 must wait past the boundary of millisecond 1.
    scene.event(4000, rep_delay(3), delays[0] + (3 << 16) + 0x4000)
    scene.event(6000, rep_delay(2), delay_word(model.delay_offset(delays[2]) - (1 << 32)))
    scene.event(8000, rep_sel(0), 5)
    scene.event(8500, rep_delay(0), new_delay0)
    scene.event(9000, rep_doppler(0), dopplers[5])
    scene.event(11000, LOOKS, 1)

    # Millisecond 1: offset and Doppler of replica 1, due at the page start.
    # Eight chips move the peak by two taps on channel 7.
    scene.event(MS_SAMPLES + 5000, rep_delay(1), delays[7] + (8 << 16))
    scene.event(MS_SAMPLES + 7000, rep_doppler(1), (dopplers[7] + carrier_word(250)) & WORD_MASK)
    return scene, scene.packed()


# The other cases draw their PRNs at random and leave these out, so the
# closed-loop channels take them and every G2 selector is checked
CLOSED_LOOP_PRNS = (3, 7, 15, 17, 20, 26, 27, 30)


def case_closed_loop():
    """Every channel closed, seeded off in carrier, code rate and phase."""
    scene = Scene(seed=505, count=pages_length(3))
    txs = sky(scene, CLOSED_LOOP_PRNS, amplitude=0.35)
    scene.write(LOOKS, 1)
    scene.write(DOPPLER_STEP, 1)
    scene.write(LOOP_GAIN, (10 << 24) | (6 << 16) | (9 << 8) | 4)
    for c, tx in enumerate(txs):
        scene.channel(c, tx, closed=True,
                      carrier_hz=float(scene.rng.uniform(-60, 60)),
                      code_ppm=float(scene.rng.uniform(-3, 3)),
                      phase_chips=float(scene.rng.uniform(-0.2, 0.2)))
    for r in range(4):
        c = 2 * r
        tx = txs[c]
        delay_word = replica_delay(int(scene.rng.integers(2, 41)),
                                   int(scene.rng.integers(0, CHIPS)),
                                   int(scene.rng.integers(0, 1 << 16)))
        doppler_word = specular_doppler(scene, tx)
        scene.replica(r, c, delay_word, doppler_word)
        scene.reflections.append(reflection_for(tx, delay_word, 12, doppler_word,
                                                0.35, scene.rng))
    return scene, scene.packed()


def case_short_delay():
    """Offsets under 1.1 ms and a channel started mid-run."""
    scene = Scene(seed=606, count=pages_length(3))
    prns = pick_prns(scene.rng)
    txs = []
    for n, prn in enumerate(prns):
        bit_epochs = 1 if n < 4 else BIT_EPOCHS
        tx = make_transmitter(scene.rng, prn, float(scene.rng.uniform(-4000, 4000)),
                              0.5 if n < 4 else 0.25, bit_epochs)
        if n < 4:
            tx.carrier_phase = float(scene.rng.uniform(-0.4, 0.4))
        txs.append(tx)
    scene.transmitters = txs
    scene.write(LOOKS, 1)
    scene.write(DOPPLER_STEP, 2)
    for c, tx in enumerate(txs[:7]):
        scene.channel(c, tx)

    # Channel 7 is loaded but disabled; it starts at millisecond 2
    start = 2 * MS_SAMPLES
    late_ctrl = scene.channel(7, txs[7], start=start, enable=False)
    scene.event(start - 6000, ch_ctrl(7), late_ctrl)

    delays = [replica_delay(0, 0, 0), replica_delay(0, 300, 0),
              replica_delay(1, 100, 0), replica_delay(0, 5, 0x8000)]
    for r in range(4):
        doppler_word = specular_doppler(scene, txs[r])
        scene.replica(r, r, delays[r], doppler_word)
        scene.reflections.append(reflection_for(txs[r], delays[r], 6, doppler_word,
                                                0.4, scene.rng))
    return scene, scene.packed()


# ---------------------------------------------------------------- case purposes
def expect(condition, message):
    if not condition:
        raise RuntimeError(message)


def take_at(takes, sample):
    found = [n for n, t in enumerate(takes) if t.sample == sample]
    return found[0] if found else None


def check_workload(result):
    # A peak 3 taps or more inside each end of the row keeps its whole
    # correlation triangle, one chip either side, in the DDM.
    for ms, (coh_i, coh_q) in sorted(result.coherent.items()):
        power = model.bin_power(coh_i, coh_q).max(axis=2)
        for r in range(4):
            peak = int(np.argmax(power[r]))
            expect(3 <= peak <= NUM_TAPS - 4 and power[r, peak] > 10 * np.median(power[r]),
                   f"workload row {r} peaks at tap {peak} in millisecond {ms}")


def check_fullscale(result):
    prompts = [d.sums[2] for d in result.dumps if d.channel == 0]
    expect(prompts == [196512, 196416, -196416], f"fullscale prompt sums {prompts}")
    seg_i, _ = result.segments
    for r in range(4):
        expect(np.abs(seg_i[r]).max() == 12276, f"fullscale row {r} below full scale")


def check_four_epochs(result):
    samples = [[t.sample for t in takes] for takes in result.takes]
    expect(all(s == samples[0] for s in samples), "four_epochs takes differ")
    expect(any(t.decided for t in result.takes[2]), "four_epochs reads no row")


def check_offset_change(result):
    r0, _, r2, r3 = (result.takes[r] for r in range(4))
    n = take_at(r2, MS_SAMPLES)
    expect(n is not None and r2[n].epoch != r2[n - 1].epoch and r2[n].bit != r2[n - 1].bit,
           "offset_change replica 2 does not cross an epoch with a new bit")
    n = take_at(r3, MS_SAMPLES)
    expect(n is not None and r3[n].epoch == r3[n - 1].epoch and r3[n].bit != r3[n - 1].bit,
           "offset_change replica 3 jump takes no new bit")
    expect(take_at(r0, MS_SAMPLES) is None and take_at(r0, 2 * MS_SAMPLES) is not None,
           "offset_change channel change not at the page start")
    rows = {t.epoch for t in result.takes[1] if t.decided and t.sample < 5 * MS_SAMPLES}
    expect(len(rows & set(range(64, 128))) >= 8 and len(rows & set(range(4, 64))) >= 8,
           "offset_change replica 1 reads too few decided rows past 4 and past 64")


def check_closed_loop(result):
    for d in result.dumps:
        expect(d.carrier != result.registers[ch_carr(d.channel)], "closed_loop word unchanged")


def check_short_delay(result):
    rules = {t.decided for takes in result.takes for t in takes}
    expect(rules == {True, False}, "short_delay does not use both bit rules")
    late = [d.close for d in result.dumps if d.channel == 7]
    expect(late and min(late) > 2 * MS_SAMPLES, "short_delay channel 7 did not start late")


PURPOSES = {
    "workload": check_workload,
    "fullscale": check_fullscale,
    "four_epochs": check_four_epochs,
    "offset_change": check_offset_change,
    "closed_loop": check_closed_loop,
    "short_delay": check_short_delay,
}

CASES = {
    "workload": case_workload,
    "fullscale": case_fullscale,
    "four_epochs": case_four_epochs,
    "offset_change": case_offset_change,
    "closed_loop": case_closed_loop,
    "short_delay": case_short_delay,
}


# ---------------------------------------------------------------- case files
def final_registers(result, setup, events):
    enabled = set()
    for addr, data in setup + [(a, d) for _, a, d in events]:
        for c in range(8):
            if addr == ch_ctrl(c) and data & 1:
                enabled.add(c)
    keep = {ID, CONTROL, LOOKS, DOPPLER_STEP, LOOP_GAIN, STATUS, CADENCE_ERRORS,
            PAGES_DONE, PAGES_DROPPED, TIME_MS}
    for addr, _ in setup:
        keep.add(addr)
    for _, addr, _ in events:
        keep.add(addr)
    for c in enabled:
        keep.update({model.ch_prompt_i(c), model.ch_prompt_q(c)})
    regs = result.registers
    return [(addr, regs.get(addr, model.RESET_VALUES.get(addr, 0))) for addr in sorted(keep)]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, scene, samples):
    setup = scene.setup + [(CONTROL, 1)]
    events = scene.events
    result = model.CongaDdmModel(setup, events, samples, num_taps=NUM_TAPS).run()
    if result.hazards:
        raise RuntimeError(f"{folder.name}: " + "; ".join(result.hazards))
    if folder.name in PURPOSES:
        PURPOSES[folder.name](result)

    registers = final_registers(result, setup, events)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "meta.hex", [f"{n:08x}" for n in (
        len(samples), len(result.stream), len(setup), len(events), len(registers))])
    write_lines(folder / "setup.hex", [f"{a:02x}{d:08x}" for a, d in setup])
    write_lines(folder / "samples.hex", [f"{int(v):02x}" for v in samples])
    write_lines(folder / "events.hex",
                [f"{s:08x}{a:02x}{d:08x}" for s, a, d in events] or ["0" * 18])
    write_lines(folder / "expected.hex",
                [f"{(u << 1) | last:x}{d:08x}" for u, last, d in result.stream])
    write_lines(folder / "regs.hex", [f"{a:02x}{v:08x}" for a, v in registers])
    return result


def write_readme(out):
    lines = [
        ".. " + "=" * 76,
        ".. README.rst    Generated test cases of CONGA-DDM",
        ".. " + "=" * 76,
        "",
        "Test cases",
        "==========",
        "",
        "Every file in these folders is written by ``model/gen_cases.py`` and",
        "must not be edited by hand. The cases are regenerated with",
        "``make cases`` (``python3 model/gen_cases.py --out tests/cases``) and",
        "compared with the committed files by ``make model-check``. The file",
        "format and the cases are described in ``model/README.rst``.",
        "",
        f"The cases are built for ``NUM_TAPS`` = {NUM_TAPS}, which must equal the",
        "default of ``rtl/conga_ddm.sv``.",
        "",
    ]
    write_lines(out / "README.rst", lines)


def main():
    parser = argparse.ArgumentParser(description="Write the CONGA-DDM test cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        scene, samples = CASES[name]()
        if len(samples) != scene.count:
            raise RuntimeError(f"{name}: sample count mismatch")
        result = write_case(out / name, scene, samples)
        print(f"{name:14s} {len(samples):6d} samples  {len(result.stream):5d} words  "
              f"{len(result.dumps):3d} dumps")
    write_readme(out)


if __name__ == "__main__":
    main()
