#!/usr/bin/env python3
# ============================================================================
# conga_ddm_model.py    Bit-true reference model of CONGA-DDM
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# ---------------------------------------------------------------- time base
SEGMENT_SAMPLES = 1023
SEGMENTS_PER_MS = 16
MS_SAMPLES      = SEGMENT_SAMPLES * SEGMENTS_PER_MS
EVENT_LATENCY   = 40
HANDOFF_MARGIN  = 512

# ---------------------------------------------------------------- code phase
CHIPS          = 1023
EPOCHS         = 1024
FRAC_ONE       = 1 << 32
PHASE_MODULUS  = EPOCHS * CHIPS * FRAC_ONE
WORD_MASK      = 0xFFFF_FFFF
PROMPT_DELAY   = 8
LATE_DELAY     = 16
SERVICE_DELAY  = 4
SETTINGS_READ  = 3
DECIDED_LIMIT  = 512

# ---------------------------------------------------------------- array sizes
NUM_CHANNELS = 8
NUM_REPLICAS = 4
NUM_BINS     = 8
TAP_SPACING  = 4

# ---------------------------------------------------------------- registers
ID             = 0x00
CONTROL        = 0x01
LOOKS          = 0x02
DOPPLER_STEP   = 0x03
LOOP_GAIN      = 0x04
STATUS         = 0x08
CADENCE_ERRORS = 0x09
PAGES_DONE     = 0x0A
PAGES_DROPPED  = 0x0B
TIME_MS        = 0x0C


def ch_ctrl(c):
    return 0x10 + 4 * c


def ch_carr(c):
    return 0x11 + 4 * c


def ch_code(c):
    return 0x12 + 4 * c


def ch_phase(c):
    return 0x13 + 4 * c


def ch_prompt_i(c):
    return 0x30 + 2 * c


def ch_prompt_q(c):
    return 0x31 + 2 * c


def rep_sel(r):
    return 0x40 + 4 * r


def rep_delay(r):
    return 0x41 + 4 * r


def rep_doppler(r):
    return 0x42 + 4 * r


# Writable fields; reads return the last written value in these bits
WRITE_MASKS = {CONTROL: 0x1, LOOKS: 0x3FF, DOPPLER_STEP: 0x3F,
               LOOP_GAIN: 0x1F1F1F1F}
for _c in range(NUM_CHANNELS):
    WRITE_MASKS.update({ch_ctrl(_c): 0x1F03, ch_carr(_c): WORD_MASK,
                        ch_code(_c): WORD_MASK, ch_phase(_c): WORD_MASK})
for _r in range(NUM_REPLICAS):
    WRITE_MASKS.update({rep_sel(_r): 0x7, rep_delay(_r): WORD_MASK,
                        rep_doppler(_r): WORD_MASK})

RESET_VALUES = {LOOKS: 1000, DOPPLER_STEP: 2, LOOP_GAIN: 0x120C0E08}
for _r in range(NUM_REPLICAS):
    RESET_VALUES[rep_sel(_r)] = _r

# ---------------------------------------------------------------- carrier tables
C8 = np.array([3, 1, -1, -3, -3, -1, 1, 3], dtype=np.int64)
S8 = np.array([1, 3, 3, 1, -1, -3, -3, -1], dtype=np.int64)

QUARTER_WAVE = [128, 127, 126, 122, 118, 113, 106, 99, 91,
                81, 71, 60, 49, 37, 25, 13, 0]


def rotation_entry(p):
    if p <= 16:
        return QUARTER_WAVE[p]
    if p <= 32:
        return -QUARTER_WAVE[32 - p]
    if p <= 48:
        return -QUARTER_WAVE[p - 32]
    return QUARTER_WAVE[64 - p]


C64 = np.array([rotation_entry(p) for p in range(64)], dtype=np.int64)
S64 = np.array([C64[(p - 16) % 64] for p in range(64)], dtype=np.int64)

# ---------------------------------------------------------------- C/A code
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10), 17: (1, 4), 18: (2, 5),
    19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7),
    31: (3, 8), 32: (4, 9),
}


def ca_code(prn):
    """Code bits CA(prn, i) for chips 0 to 1022."""
    g1 = [1] * 10
    g2 = [1] * 10
    tap1, tap2 = G2_TAPS[prn]
    bits = np.empty(CHIPS, dtype=np.int64)
    for i in range(CHIPS):
        bits[i] = g1[9] ^ g2[tap1 - 1] ^ g2[tap2 - 1]
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    return bits


# Row 0 is unused so that the table is indexed by PRN
CA_BITS = np.zeros((33, CHIPS), dtype=np.int64)
for _prn in range(1, 33):
    CA_BITS[_prn] = ca_code(_prn)
CA_SIGN = 1 - 2 * CA_BITS


# ---------------------------------------------------------------- helpers
def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def nco(start, word, count, modulus):
    steps = np.arange(count, dtype=np.int64)
    return (start + steps * word) % modulus


def decode_samples(codes):
    """Split packed bytes into zenith and nadir components of -3 to +3."""
    codes = np.asarray(codes, dtype=np.int64)
    fields = [(codes >> shift) & 3 for shift in (6, 4, 2, 0)]
    values = [(1 - 2 * (f >> 1)) * (1 + 2 * (f & 1)) for f in fields]
    return values


def delay_offset(word):
    """REP_DELAY as a phase in units of 2^-32 chip."""
    epochs = (word >> 26) & 0x3F
    chips = (word >> 16) & 0x3FF
    fraction = word & 0xFFFF
    return ((epochs * CHIPS + chips) << 32) + (fraction << 16)


def start_phase(word):
    """CH_PHASE as a phase in units of 2^-32 chip."""
    chip = (word >> 22) & 0x3FF
    fraction = word & 0x3FFFFF
    return (chip << 32) + (fraction << 10)


# ---------------------------------------------------------------- carrier wipe-off
def carrier_wipeoff(i, q, theta):
    p = theta >> 29
    cos = C8[p]
    sin = S8[p]
    return i * cos + q * sin, q * cos - i * sin


# ---------------------------------------------------------------- loop unit
@dataclass
class LoopState:
    acc_carrier: int = 0
    acc_code: int = 0


def loop_filter(dump, state, gain, carrier_reg, code_reg, closed):
    """Discriminators and filters of one served dump: (bit, carrier, code)."""
    ie, qe, ip, qp, il, ql = dump
    bit = 1 if ip < 0 else 0
    carrier_error = -qp if ip < 0 else qp
    code_error = (abs(ie) + abs(qe)) - (abs(il) + abs(ql))

    if not closed:
        return bit, carrier_reg, code_reg

    kp_c = gain & 0x1F
    ki_c = (gain >> 8) & 0x1F
    kp_d = (gain >> 16) & 0x1F
    ki_d = (gain >> 24) & 0x1F

    state.acc_carrier = wrap_signed(state.acc_carrier + (carrier_error >> ki_c), 32)
    carrier = (carrier_reg + state.acc_carrier + (carrier_error >> kp_c)) & WORD_MASK

    state.acc_code = wrap_signed(state.acc_code + (code_error >> ki_d), 32)
    code = (code_reg + state.acc_code + (code_error >> kp_d)) & WORD_MASK
    return bit, carrier, code


def service_sample(channel, close_sample):
    first = close_sample + 1
    return first + (channel - first) % NUM_CHANNELS


# ---------------------------------------------------------------- Doppler engine
def doppler_rotation(seg_i, seg_q, index, step):
    """Rotate segment words (..., taps) into (..., taps, bins)."""
    bins = np.arange(NUM_BINS, dtype=np.int64)
    p = ((bins - 4) * index * step) % 64
    cos = C64[p]
    sin = S64[p]
    seg_i = seg_i[..., None]
    seg_q = seg_q[..., None]
    rot_i = (seg_i * cos + seg_q * sin + 1024) >> 11
    rot_q = (seg_q * cos - seg_i * sin + 1024) >> 11
    return rot_i, rot_q


# ---------------------------------------------------------------- power stage
def bin_power(coh_i, coh_q):
    return (coh_i * coh_i + coh_q * coh_q + 256) >> 9


# ---------------------------------------------------------------- records
@dataclass
class ChannelRun:
    start: int
    stop: int
    prn: int
    closed: bool
    phase: int
    carrier: int
    code: int


@dataclass
class Dump:
    channel: int
    epoch: int
    close: int
    service: int
    sums: tuple
    bit: int
    carrier: int
    code: int


@dataclass
class BitTake:
    sample: int
    epoch: int
    bit: int
    decided: bool


@dataclass
class ModelResult:
    stream: list
    registers: dict
    dumps: list = field(default_factory=list)
    coherent: dict = field(default_factory=dict)
    segments: tuple = None
    takes: list = field(default_factory=list)
    hazards: list = field(default_factory=list)


# ---------------------------------------------------------------- register file
class RegisterFile:
    """Register values by sample. Setup writes land before sample 0."""

    def __init__(self, setup_writes, events):
        self.history = {}
        for addr, data in setup_writes:
            self._write(-1, addr, data)
        for sample, addr, data in sorted(events, key=lambda e: e[0]):
            self._write(sample + EVENT_LATENCY, addr, data)

    def _write(self, when, addr, data):
        if addr not in WRITE_MASKS:
            return
        value = data & WRITE_MASKS[addr]
        if addr == LOOKS and not 1 <= value <= 1000:
            return
        self.history.setdefault(addr, []).append((when, value))

    def value(self, addr, sample):
        result = RESET_VALUES.get(addr, 0)
        for when, value in self.history.get(addr, []):
            if when <= sample:
                result = value
        return result

    def running_writes(self, addr, after, upto):
        return [w for w, _ in self.history.get(addr, []) if after < w <= upto and w >= 0]

    def last_written(self):
        return {addr: writes[-1][1] for addr, writes in self.history.items()}


# ---------------------------------------------------------------- model
class CongaDdmModel:
    def __init__(self, setup_writes, events, samples, num_taps=24, drain_ready=True):
        self.num_taps = num_taps
        self.drain_ready = drain_ready
        self.regs = RegisterFile(setup_writes, events)
        self.zen_i, self.zen_q, self.nad_i, self.nad_q = decode_samples(samples)
        self.num_samples = len(self.zen_i)
        self.hazards = []

    # ------------------------------------------------------------ settings in effect
    def ms_boundaries(self):
        return range(MS_SAMPLES, self.num_samples, MS_SAMPLES)

    def page_starts(self):
        """(first millisecond, looks) of every page that starts in the run."""
        pages = []
        ms = 0
        while ms * MS_SAMPLES < self.num_samples:
            looks = self.regs.value(LOOKS, ms * MS_SAMPLES)
            pages.append((ms, looks))
            ms += looks
        return pages

    def channel_runs(self, c):
        runs = []

        def start(sample):
            ctrl = self.regs.value(ch_ctrl(c), sample)
            if not ctrl & 1:
                return None
            return ChannelRun(start=sample, stop=self.num_samples,
                              prn=((ctrl >> 8) & 0x1F) + 1, closed=bool(ctrl & 2),
                              phase=start_phase(self.regs.value(ch_phase(c), sample)),
                              carrier=self.regs.value(ch_carr(c), sample),
                              code=self.regs.value(ch_code(c), sample))

        current = start(0)
        previous = 0
        for boundary in self.ms_boundaries():
            if self.regs.running_writes(ch_ctrl(c), previous, boundary):
                if current is not None:
                    current.stop = boundary
                    runs.append(current)
                current = start(boundary)
            previous = boundary
        if current is not None:
            runs.append(current)
        return runs

    def replica_settings(self, r):
        """(first sample, channel, offset word, Doppler word) intervals."""
        page_firsts = {ms * MS_SAMPLES for ms, _ in self.page_starts()}

        def values(sample):
            return (self.regs.value(rep_sel(r), sample),
                    self.regs.value(rep_delay(r), sample),
                    self.regs.value(rep_doppler(r), sample))

        channel, offset, doppler = values(-1)
        intervals = [(0, channel, offset, doppler)]
        channel_pending = False
        previous = 0
        for boundary in self.ms_boundaries():
            if self.regs.running_writes(rep_sel(r), previous, boundary):
                channel_pending = True
            if channel_pending:
                if boundary in page_firsts:
                    channel, offset, doppler = values(boundary)
                    channel_pending = False
            else:
                _, offset, doppler = values(boundary)
            if (channel, offset, doppler) != intervals[-1][1:]:
                intervals.append((boundary, channel, offset, doppler))
            previous = boundary
        return intervals

    # ------------------------------------------------------------ tracking channels
    def track_channel(self, c):
        count = self.num_samples
        phase = np.zeros(count, dtype=np.int64)
        theta = np.zeros(count, dtype=np.int64)
        prn = np.ones(count, dtype=np.int64)
        loop_events = []
        bit_writes = []
        dumps = []
        runs = self.channel_runs(c)

        for run in runs:
            prn[run.start:] = run.prn
            code_sign = CA_SIGN[run.prn]
            state = LoopState()
            loop_events.append((run.start, 0, 0, 0))
            decided = 0
            carrier_word = run.carrier
            code_word = run.code
            t = run.start
            phase_t = run.phase
            theta_t = 0
            last_close = run.start
            last_epoch = run.start
            epoch = 0

            while True:
                span = run.stop - t
                phase[t:run.stop] = nco(phase_t, code_word, span, PHASE_MODULUS)
                theta[t:run.stop] = nco(theta_t, carrier_word, span, FRAC_ONE)

                early_epoch = self.next_code_epoch(phase, last_epoch + 1, run.stop)
                if early_epoch is None:
                    break
                close = early_epoch + PROMPT_DELAY
                if close >= run.stop:
                    break

                sums = self.channel_sums(phase, theta, code_sign, run.start,
                                         last_close, close)
                service = service_sample(c, close)
                if service >= run.stop:
                    break

                gain = self.regs.value(LOOP_GAIN, service + SETTINGS_READ)
                bit, carrier_word, code_word = loop_filter(
                    sums, state, gain,
                    self.regs.value(ch_carr(c), service + SETTINGS_READ),
                    self.regs.value(ch_code(c), service + SETTINGS_READ), run.closed)
                decided = min(decided + 1, DECIDED_LIMIT)
                effect = service + SERVICE_DELAY
                loop_events.append((effect, epoch % EPOCHS, bit, decided))
                bit_writes.append((effect, epoch % EPOCHS, bit))
                dumps.append(Dump(c, epoch, close, service, sums, bit,
                                  carrier_word, code_word))

                last_close = close
                last_epoch = early_epoch
                epoch += 1
                if effect >= run.stop:
                    break
                t = effect
                phase_t = int(phase[t])
                theta_t = int(theta[t])

            phase[run.stop:] = 0
            self.check_run_end(c, phase, run)

        return phase, prn, runs, loop_events, bit_writes, dumps

    @staticmethod
    def next_code_epoch(phase, first, stop):
        if first >= stop:
            return None
        chips = (phase[first - 1:stop] >> 32) % CHIPS
        hits = np.nonzero((chips[1:] == 0) & (chips[:-1] == CHIPS - 1))[0]
        if len(hits) == 0:
            return None
        return first + int(hits[0])

    def channel_sums(self, phase, theta, code_sign, start, first, close):
        early_all = code_sign[(phase[start:close] >> 32) % CHIPS]
        line = np.concatenate([np.ones(LATE_DELAY, dtype=np.int64), early_all])
        base = LATE_DELAY + first - start
        span = close - first
        early = line[base:base + span]
        prompt = line[base - PROMPT_DELAY:base - PROMPT_DELAY + span]
        late = line[base - LATE_DELAY:base - LATE_DELAY + span]

        mixed_i, mixed_q = carrier_wipeoff(self.zen_i[first:close], self.zen_q[first:close],
                                           theta[first:close])
        sums = []
        for chip in (early, prompt, late):
            sums.append(wrap_signed(int(np.dot(mixed_i, chip)), 19))
            sums.append(wrap_signed(int(np.dot(mixed_q, chip)), 19))
        return tuple(sums)

    def check_run_end(self, c, phase, run):
        # A dump closing within a few samples of a stop or of the end is
        # served or not depending on when the run ends, so flag it.
        tail = max(run.start + 1, run.stop - 40)
        if self.next_code_epoch(phase, tail, run.stop) is not None:
            self.hazards.append(f"channel {c} code epoch within 40 samples of sample {run.stop}")

    # ------------------------------------------------------------ replicas
    def replica_gen(self, r, channels):
        count = self.num_samples
        samples = np.arange(count)
        intervals = self.replica_settings(r)
        channel = np.empty(count, dtype=np.int64)
        offset = np.empty(count, dtype=np.int64)
        doppler = np.empty(count, dtype=np.int64)
        for n, (first, sel, delay_word, doppler_word) in enumerate(intervals):
            last = intervals[n + 1][0] if n + 1 < len(intervals) else count
            channel[first:last] = sel
            offset[first:last] = delay_offset(delay_word)
            doppler[first:last] = doppler_word

        phases = np.stack([ch["phase"] for ch in channels])
        prns = np.stack([ch["prn"] for ch in channels])
        phase = (phases[channel, samples] - offset) % PHASE_MODULUS
        chip_count = phase >> 32
        chip = chip_count % CHIPS
        epoch = chip_count // CHIPS

        # Bit takes: sample 0, jumps and replica code epochs
        jumps = {0}
        for n in range(1, len(intervals)):
            previous, current = intervals[n - 1], intervals[n]
            if previous[1:3] != current[1:3]:
                jumps.add(current[0])
        for c, ch in enumerate(channels):
            for run in ch["runs"]:
                for edge in (run.start, run.stop):
                    if 0 < edge < count and channel[edge] == c:
                        jumps.add(edge)
        wraps = np.nonzero((chip[1:] == 0) & (chip[:-1] == CHIPS - 1))[0] + 1
        take_samples = sorted(jumps.union(int(w) for w in wraps))

        bits = np.zeros(count, dtype=np.int64)
        takes = []
        for n, t in enumerate(take_samples):
            ch = channels[channel[t]]
            bit, decided = self.replica_bit(ch, t, int(epoch[t]), r)
            last = take_samples[n + 1] if n + 1 < len(take_samples) else count
            bits[t:last] = bit
            takes.append(BitTake(t, int(epoch[t]), bit, decided))

        value = CA_SIGN[prns[channel, samples], chip] * (1 - 2 * bits)
        return value, doppler, takes

    def replica_bit(self, ch, t, epoch, r):
        newest, newest_bit, decided = 0, 0, 0
        for when, n, b, d in ch["loop_events"]:
            if when <= t:
                newest, newest_bit, decided = n, b, d
        age = (newest - epoch) % EPOCHS
        if decided > 0 and age < decided:
            row_bit = None
            for when, row, b in ch["bit_writes"]:
                if when <= t and row == epoch:
                    row_bit = b
            if row_bit is None:
                self.hazards.append(f"replica {r} read of an unwritten row {epoch} at {t}")
                row_bit = 0
            return row_bit, True
        return (newest_bit if decided > 0 else 0), False

    # ------------------------------------------------------------ correlator rows
    def corr_row(self, replica, doppler, segments):
        taps = self.num_taps
        length = segments * SEGMENT_SAMPLES
        theta = np.zeros(length, dtype=np.int64)
        theta[1:] = np.cumsum(doppler[:length - 1]) % FRAC_ONE
        mixed_i, mixed_q = carrier_wipeoff(self.nad_i[:length], self.nad_q[:length], theta)

        history = TAP_SPACING * (taps - 1)
        line = np.concatenate([np.ones(history, dtype=np.int64), replica[:length]])
        sum_i = np.empty((segments, taps), dtype=np.int64)
        sum_q = np.empty((segments, taps), dtype=np.int64)
        for k in range(taps):
            first = history - TAP_SPACING * k
            seen = line[first:first + length]
            sum_i[:, k] = (mixed_i * seen).reshape(segments, SEGMENT_SAMPLES).sum(axis=1)
            sum_q[:, k] = (mixed_q * seen).reshape(segments, SEGMENT_SAMPLES).sum(axis=1)
        return sum_i, sum_q

    # ------------------------------------------------------------ coherent sums
    def coherent_sums(self, seg_i, seg_q, ms):
        step = self.regs.value(DOPPLER_STEP, ms * MS_SAMPLES + SEGMENT_SAMPLES)
        total_i = 0
        total_q = 0
        for index in range(SEGMENTS_PER_MS):
            n = ms * SEGMENTS_PER_MS + index
            rot_i, rot_q = doppler_rotation(seg_i[:, n], seg_q[:, n], index, step)
            total_i = wrap_signed(total_i + rot_i, 16)
            total_q = wrap_signed(total_q + rot_q, 16)
        return total_i, total_q

    # ------------------------------------------------------------ pages and drain
    def ddm_pages(self, coherent):
        """Power, page accumulation, swap or drop, drain order."""
        looks_of = {}
        for first, looks in self.page_starts():
            for look in range(looks):
                looks_of[first + look] = (look == 0, look == looks - 1)

        stream = []
        done = 0
        dropped = 0
        waiting = False
        restart = False
        page = None
        for ms in sorted(coherent):
            power = bin_power(*coherent[ms])
            first_look, last_look = looks_of[ms]
            if first_look or restart or page is None:
                page = power.copy()
                restart = False
            else:
                page = (page + power) & WORD_MASK
            if not last_look:
                continue
            if waiting:
                dropped = min(dropped + 1, 0xFFFF)
                restart = True
                continue
            done = (done + 1) & 0xFFFF
            stream.extend(self.ddm_drain(page))
            waiting = not self.drain_ready
            page = None
        return stream, done, dropped, waiting

    def ddm_drain(self, page):
        words = []
        for r in range(NUM_REPLICAS):
            for k in range(self.num_taps):
                for b in range(NUM_BINS):
                    last = k == self.num_taps - 1 and b == NUM_BINS - 1
                    words.append((r << 1, int(last), int(page[r, k, b])))
        return words

    # ------------------------------------------------------------ whole run
    def track_all(self):
        channels = []
        dumps = []
        for c in range(NUM_CHANNELS):
            phase, prn, runs, loop_events, bit_writes, channel_dumps = self.track_channel(c)
            channels.append({"phase": phase, "prn": prn, "runs": runs,
                             "loop_events": loop_events, "bit_writes": bit_writes})
            dumps.extend(channel_dumps)
        return channels, dumps

    def replicas(self):
        """Replica values x_r(s) of every row, from the zenith samples alone."""
        channels, _ = self.track_all()
        return [self.replica_gen(r, channels)[0] for r in range(NUM_REPLICAS)]

    def run(self):
        count = self.num_samples
        channels, dumps = self.track_all()

        segments = count // SEGMENT_SAMPLES
        seg_i = np.empty((NUM_REPLICAS, segments, self.num_taps), dtype=np.int64)
        seg_q = np.empty_like(seg_i)
        takes = []
        for r in range(NUM_REPLICAS):
            replica, doppler, replica_takes = self.replica_gen(r, channels)
            seg_i[r], seg_q[r] = self.corr_row(replica, doppler, segments)
            takes.append(replica_takes)

        # A millisecond is handed on in segment 0 of the next one
        coherent = {}
        ms = 0
        while (ms + 1) * MS_SAMPLES + SEGMENT_SAMPLES + HANDOFF_MARGIN <= count:
            coherent[ms] = self.coherent_sums(seg_i, seg_q, ms)
            ms += 1
        for boundary in range(MS_SAMPLES + SEGMENT_SAMPLES, count, MS_SAMPLES):
            if count - HANDOFF_MARGIN < boundary <= count:
                self.hazards.append(f"run ends within the hand-off margin of sample {boundary}")

        stream, done, dropped, waiting = self.ddm_pages(coherent)

        registers = {ID: (0xDD30 << 16) | (0x01 << 8) | self.num_taps}
        registers.update(self.regs.last_written())
        registers.update({
            STATUS: 1 | (int(waiting) << 1),
            CADENCE_ERRORS: 0,
            PAGES_DONE: done,
            PAGES_DROPPED: dropped,
            TIME_MS: (count - 1) // MS_SAMPLES,
        })
        for c in range(NUM_CHANNELS):
            served = [d for d in dumps if d.channel == c]
            ip, qp = (served[-1].sums[2], served[-1].sums[3]) if served else (0, 0)
            registers[ch_prompt_i(c)] = ip & WORD_MASK
            registers[ch_prompt_q(c)] = qp & WORD_MASK

        return ModelResult(stream=stream, registers=registers, dumps=dumps,
                           coherent=coherent, segments=(seg_i, seg_q), takes=takes,
                           hazards=self.hazards)
