"""Bit-accurate reference model of Wallowa-PRACH."""

import numpy as np

NUM_SUBCARRIERS = 839
FFT_POINTS = 1024
FFT_STAGES = 10
OCCASION_WORDS = 2 * NUM_SUBCARRIERS
TABLE_ENTRIES = 16
MAX_PREAMBLE = 63

CORDIC_X0 = 318366
CORDIC_ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
               652, 326, 163, 81, 41, 20, 10, 5]
ZC_PHASE_STEP = 639894
SAT_LIMIT = 32767

ID_VALUE = 0x50524348


# integer helpers

def sat16(value):
    return np.clip(value, -SAT_LIMIT, SAT_LIMIT)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def bitrev10(k):
    k = np.asarray(k, dtype=np.int64)
    result = np.zeros_like(k)
    for bit in range(10):
        result |= ((k >> bit) & 1) << (9 - bit)
    return result


# CORDIC

def cordic(theta):
    """Return (real, imag) int64 arrays for 20-bit turn fractions theta."""
    theta = np.asarray(theta, dtype=np.int64) & 0xFFFFF
    quadrant = theta >> 18
    z = theta & 0x3FFFF
    x = np.full_like(theta, CORDIC_X0)
    y = np.zeros_like(theta)
    for i, angle in enumerate(CORDIC_ATAN):
        up = z >= 0
        dx = y >> i
        dy = x >> i
        x, y, z = (np.where(up, x - dx, x + dx),
                   np.where(up, y + dy, y - dy),
                   np.where(up, z - angle, z + angle))
    c = sat16((x + 8) >> 4)
    s = sat16((y + 8) >> 4)
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return real, imag


def pack_iq(real, imag):
    """Word with imag (Q) in [31:16] and real (I) in [15:0]."""
    return ((np.asarray(imag, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(real, dtype=np.int64) & 0xFFFF)


def unpack_iq(words):
    words = np.asarray(words, dtype=np.int64)
    real = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    imag = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return real, imag


# reference and twiddles

def zc_phase_index(u, q):
    """P_k = u*m*(m+1) mod 1678 with m = q*k mod 839, k = 0..838."""
    k = np.arange(NUM_SUBCARRIERS, dtype=np.int64)
    m = (q * k) % NUM_SUBCARRIERS
    return (u * m * (m + 1)) % (2 * NUM_SUBCARRIERS)


def zc_phase_index_recursive(u, q):
    """Same sequence by the adder recursion the coefficient generator uses."""
    modulus = 2 * NUM_SUBCARRIERS
    phase = 0
    step = (u * q * (q + 1)) % modulus
    step_change = (2 * u * q * q) % modulus
    result = []
    for _ in range(NUM_SUBCARRIERS):
        result.append(phase)
        phase = (phase + step) % modulus
        step = (step + step_change) % modulus
    return np.array(result, dtype=np.int64)


def zc_theta(phase_index):
    return (np.asarray(phase_index, dtype=np.int64) * ZC_PHASE_STEP + 512) >> 10


def reference(u, q):
    """Reference Z[k], k = 0..1023, as (real, imag); zero for k >= 839."""
    real = np.zeros(FFT_POINTS, dtype=np.int64)
    imag = np.zeros(FFT_POINTS, dtype=np.int64)
    r, i = cordic(zc_theta(zc_phase_index(u, q)))
    real[:NUM_SUBCARRIERS] = r
    imag[:NUM_SUBCARRIERS] = i
    return real, imag


def twiddles():
    """W_e = exp(+j 2 pi e / 1024), e = 0..511, as (real, imag)."""
    return cordic(np.arange(512, dtype=np.int64) << 10)


# bank: load

def load_products(x_real, x_imag, z_real, z_imag, doppler):
    """p[k] = rnd(X[k+d] * conj(Z[k])) in natural order k = 0..1023.

    x_* hold the 839 subcarriers of one antenna, z_* the 1024-entry reference."""
    k = np.arange(FFT_POINTS, dtype=np.int64)
    source = k + doppler
    used = (k <= NUM_SUBCARRIERS - 1) & (source >= 0) & (source <= NUM_SUBCARRIERS - 1)
    index = np.where(used, source, 0)
    xr = np.where(used, np.asarray(x_real, dtype=np.int64)[index], 0)
    xi = np.where(used, np.asarray(x_imag, dtype=np.int64)[index], 0)
    re = xr * z_real + xi * z_imag
    im = xi * z_real - xr * z_imag
    re = np.where(used, sat16((re + (1 << 14)) >> 15), 0)
    im = np.where(used, sat16((im + (1 << 14)) >> 15), 0)
    return re, im


def load_fft_ram(product_real, product_imag):
    """FFT address a holds p[bitrev10(a)]."""
    order = bitrev10(np.arange(FFT_POINTS))
    return product_real[order].copy(), product_imag[order].copy()


# bank: FFT

def butterfly_indices(stage):
    c = np.arange(512, dtype=np.int64)
    half = 1 << stage
    low = c & (half - 1)
    i = ((c >> stage) << (stage + 1)) + low
    return i, i + half, low << (9 - stage)


def fft_stage(real, imag, stage, halve, twiddle=None):
    """One in-place radix-2 DIT stage; returns new (real, imag) arrays."""
    if twiddle is None:
        twiddle = twiddles()
    w_real, w_imag = twiddle
    i, j, e = butterfly_indices(stage)
    wr = w_real[e]
    wi = w_imag[e]
    ar, ai = real[i], imag[i]
    br, bi = real[j], imag[j]
    tr = (wr * br - wi * bi + (1 << 14)) >> 15
    ti = (wr * bi + wi * br + (1 << 14)) >> 15
    top_r, top_i = ar + tr, ai + ti
    bot_r, bot_i = ar - tr, ai - ti
    if halve:
        top_r, top_i = (top_r + 1) >> 1, (top_i + 1) >> 1
        bot_r, bot_i = (bot_r + 1) >> 1, (bot_i + 1) >> 1
    new_real = real.copy()
    new_imag = imag.copy()
    new_real[i], new_imag[i] = sat16(top_r), sat16(top_i)
    new_real[j], new_imag[j] = sat16(bot_r), sat16(bot_i)
    return new_real, new_imag


def ifft(real, imag, scale, twiddle=None, trace=None):
    """Ten stages over the FFT RAM image; returns y in natural order.

    scale is the 10-bit mask (bit s halves after stage s). If trace is a list,
    the (real, imag) image after every stage is appended to it."""
    if twiddle is None:
        twiddle = twiddles()
    for stage in range(FFT_STAGES):
        real, imag = fft_stage(real, imag, stage, (scale >> stage) & 1, twiddle)
        if trace is not None:
            trace.append((real, imag))
    return real, imag


def power(real, imag):
    return real * real + imag * imag


def correlate(x_real, x_imag, z_real, z_imag, doppler, scale, twiddle=None):
    """One antenna-root correlation: returns the stage-9 outputs y (natural order)."""
    product_real, product_imag = load_products(x_real, x_imag, z_real, z_imag, doppler)
    real, imag = load_fft_ram(product_real, product_imag)
    return ifft(real, imag, scale, twiddle)


def profile(x0, x1, z_real, z_imag, doppler, scale, twiddle=None):
    """Delay profile P[n] (n = 0..1023) and noise sum S of both antennas.

    x0, x1 are (real, imag) pairs of the 839 subcarriers of antennas 0 and 1."""
    y0 = correlate(x0[0], x0[1], z_real, z_imag, doppler, scale, twiddle)
    y1 = correlate(x1[0], x1[1], z_real, z_imag, doppler, scale, twiddle)
    bins = power(*y0) + power(*y1)
    return bins, int(bins.sum())


# bank: last pass

def window_offsets(zones, ncs, group, dstart):
    """C_v for v = 0..zones-1 by the closed form."""
    offsets = []
    for v in range(zones):
        if group == 0:
            offsets.append(v * ncs)
        else:
            offsets.append(dstart * (v // group) + (v % group) * ncs)
    return offsets


def window_start(v, offset):
    """S_v in 1/1024 sample."""
    if v == 0:
        return 0
    return (NUM_SUBCARRIERS - offset) * FFT_POINTS


# windows open half a sample early, so a peak between two bins at delay 0 stays in its own window
HALF_SAMPLE = FFT_POINTS // 2


def last_pass(bins, noise_sum, ncs, zones, group, dstart, threshold):
    """Window walk over the profile; returns [(v, T, Pk)] in close order.

    Also returns every window's peak as a list of (v, T, Pk, detected) for margin checks."""
    results = []
    peaks = []
    if zones == 0:
        return results, peaks
    width = ncs * FFT_POINTS

    def next_window(v, offset):
        if v == 0:
            return None, offset
        if v == zones - 1:
            return 0, 0
        if group != 0 and v % group == group - 1:
            offset += dstart - (group - 1) * ncs
        else:
            offset += ncs
        return v + 1, offset

    def close(v, top, position):
        detected = top * (1 << 18) > threshold * noise_sum
        peaks.append((v, position, top, detected))
        if detected:
            results.append((v, position, top))

    if zones == 1:
        v, offset = 0, 0
    else:
        v, offset = 1, (dstart if group == 1 else ncs)
    start = window_start(v, offset)
    top = 0
    position = 0
    for b in range(FFT_POINTS - 1, -1, -1):
        x = b * NUM_SUBCARRIERS
        if v is not None and x < start - HALF_SAMPLE:
            close(v, top, position)
            v, offset = next_window(v, offset)
            if v is not None:
                start = window_start(v, offset)
            top = 0
            position = 0
        inside = start - HALF_SAMPLE <= x < start - HALF_SAMPLE + width
        if v is not None and inside and int(bins[b]) >= top:
            top = int(bins[b])
            position = max(x - start, 0)
    if v is not None:
        close(v, top, position)
    return results, peaks


def result_word(v, position, top):
    """59-bit bank result bus value."""
    return ((v & 0x3F) << 52) | ((position & 0xFFFFF) << 32) | (top & 0xFFFFFFFF)


DONE_WORD = 1 << 58


def bank_root(x0, x1, z_real, z_imag, doppler, scale, ncs, zones, group, dstart, threshold, twiddle=None):
    """Everything one bank does for one root: returns (results, bins, noise_sum, peaks)."""
    bins, noise_sum = profile(x0, x1, z_real, z_imag, doppler, scale, twiddle)
    results, peaks = last_pass(bins, noise_sum, ncs, zones, group, dstart, threshold)
    return results, bins, noise_sum, peaks


# report words

def detection_word(preamble, doppler, position, metric):
    return ((preamble & 0x3F) << 57) | ((doppler & 0x1F) << 52) | ((position & 0xFFFFF) << 32) | (metric & 0xFFFFFFFF)


def end_word(occasion, reports, dropped):
    return (1 << 63) | ((occasion & 0xFFFF) << 40) | ((reports & 0xFF) << 32) | (min(dropped, 255) << 24)


def decode_word(word):
    if word >> 63:
        return {"end": True, "occasion": (word >> 40) & 0xFFFF, "reports": (word >> 32) & 0xFF,
                "dropped": (word >> 24) & 0xFF}
    return {"end": False, "preamble": (word >> 57) & 0x3F, "doppler": signed(word >> 52, 5),
            "position": (word >> 32) & 0xFFFFF, "metric": word & 0xFFFFFFFF}


# register file

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_ROOTS = 0x03
REG_NCS = 0x04
REG_THRESHOLD = 0x05
REG_SCALE = 0x06
REG_DOPPLER = 0x07
REG_OCCASIONS = 0x08
REG_DROPPED = 0x09
REG_RX_ERRORS = 0x0A
REG_ROOT_U = 0x10
REG_ROOT_WIN = 0x18

RW_MASKS = {REG_CTRL: 0x1, REG_ROOTS: 0xF, REG_NCS: 0x3FF, REG_THRESHOLD: 0xFFFF,
            REG_SCALE: 0x3FF, REG_DOPPLER: 0x1F1F1F1F}
RW_MASKS.update({REG_ROOT_U + r: 0x03FF03FF for r in range(8)})
RW_MASKS.update({REG_ROOT_WIN + r: 0x03FF7F7F for r in range(8)})

RESET_VALUES = {REG_CTRL: 0, REG_ROOTS: 8, REG_NCS: 13, REG_THRESHOLD: 0x0A00,
                REG_SCALE: 0x3FF, REG_DOPPLER: 0x01001F1E}
RESET_VALUES.update({REG_ROOT_U + r: 0x00010001 for r in range(8)})
RESET_VALUES.update({REG_ROOT_WIN + r: 0x00000008 for r in range(8)})


def root_u_value(u, q):
    return ((q & 0x3FF) << 16) | (u & 0x3FF)


def root_win_value(zones, group=0, dstart=0):
    return ((dstart & 0x3FF) << 16) | ((group & 0x7F) << 8) | (zones & 0x7F)


def doppler_value(hypotheses):
    value = 0
    for bank, d in enumerate(hypotheses):
        value |= (d & 0x1F) << (8 * bank)
    return value


class Config:
    """Shadow copy of the occasion configuration."""

    def __init__(self, registers):
        roots = registers[REG_ROOTS] & 0xF
        self.roots = min(max(roots, 1), 8)
        self.ncs = registers[REG_NCS] & 0x3FF
        self.threshold = registers[REG_THRESHOLD] & 0xFFFF
        self.scale = registers[REG_SCALE] & 0x3FF
        self.doppler = [signed(registers[REG_DOPPLER] >> (8 * b), 5) for b in range(4)]
        self.u = [registers[REG_ROOT_U + r] & 0x3FF for r in range(8)]
        self.q = [(registers[REG_ROOT_U + r] >> 16) & 0x3FF for r in range(8)]
        self.zones = [registers[REG_ROOT_WIN + r] & 0x7F for r in range(8)]
        self.group = [(registers[REG_ROOT_WIN + r] >> 8) & 0x7F for r in range(8)]
        self.dstart = [(registers[REG_ROOT_WIN + r] >> 16) & 0x3FF for r in range(8)]


def split_occasion(words):
    """Occasion words to ((real, imag) antenna 0, (real, imag) antenna 1)."""
    words = np.asarray(words, dtype=np.int64)
    antenna0 = unpack_iq(words[:NUM_SUBCARRIERS])
    antenna1 = unpack_iq(words[NUM_SUBCARRIERS:OCCASION_WORDS])
    return antenna0, antenna1


def merge_root(bank_results, doppler, base):
    """Arrival table of one root.

    bank_results[b] is bank b's [(v, T, Pk)] in close order. All banks close a
    window on the same bin, so results of one window arrive in one cycle and
    are taken in bank order. Returns (table entries, dropped count)."""
    events = {}
    for bank, results in enumerate(bank_results):
        for v, position, metric in results:
            events.setdefault(v, []).append((bank, position, metric))
    close_order = []
    for results in bank_results:
        for v, _, _ in results:
            if v not in close_order:
                close_order.append(v)
    zones_order = sorted(close_order, key=lambda v: (v == 0, v))
    table = []
    dropped = 0
    for v in zones_order:
        for bank, position, metric in sorted(events[v]):
            preamble = base + v
            d = doppler[bank]
            if preamble > MAX_PREAMBLE:
                dropped += 1
                continue
            entry = next((e for e in table if e["preamble"] == preamble), None)
            if entry is None:
                if len(table) == TABLE_ENTRIES:
                    dropped += 1
                    continue
                table.append({"preamble": preamble, "doppler": d, "bank": bank,
                              "position": position, "metric": metric})
            elif metric > entry["metric"] or (metric == entry["metric"] and abs(d) < abs(entry["doppler"])):
                entry.update(doppler=d, bank=bank, position=position, metric=metric)
    return table, dropped


class PrachTop:
    """Register file, ingress checks, schedule and merge of prach_top."""

    def __init__(self):
        self.twiddle = twiddles()
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.occasions = 0
        self.dropped = 0
        self.rx_errors = 0
        self.trace = []

    def write(self, addr, data):
        if addr in RW_MASKS:
            self.registers[addr] = data & RW_MASKS[addr]

    def read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_STATUS:
            return 0
        if addr == REG_OCCASIONS:
            return self.occasions & 0xFFFF
        if addr == REG_DROPPED:
            return self.dropped
        if addr == REG_RX_ERRORS:
            return self.rx_errors
        return self.registers.get(addr, 0)

    def malformed(self):
        self.rx_errors = min(self.rx_errors + 1, 0xFFFF)

    def receive(self, words):
        """Any sequence of words ending at rx_last; returns its report words."""
        if len(words) != OCCASION_WORDS:
            self.malformed()
            return []
        return self.occasion(words)

    def occasion(self, words):
        """A good occasion: returns its report words, end word last."""
        config = Config(self.registers)
        x0, x1 = split_occasion(words)
        reports = []
        occasion_dropped = 0
        base = 0
        record = {"config": config, "roots": []}
        for r in range(config.roots):
            z_real, z_imag = reference(config.u[r], config.q[r])
            bank_results = []
            bank_detail = []
            for bank in range(4):
                results, bins, noise_sum, peaks = bank_root(
                    x0, x1, z_real, z_imag, config.doppler[bank], config.scale, config.ncs,
                    config.zones[r], config.group[r], config.dstart[r], config.threshold, self.twiddle)
                bank_results.append(results)
                bank_detail.append({"bins": bins, "noise_sum": noise_sum, "peaks": peaks})
            table, dropped = merge_root(bank_results, config.doppler, base)
            for entry in table:
                reports.append(detection_word(entry["preamble"], entry["doppler"],
                                              entry["position"], entry["metric"]))
            occasion_dropped += dropped
            record["roots"].append({"banks": bank_detail, "results": bank_results,
                                    "table": table, "dropped": dropped, "base": base})
            base += config.zones[r]
        self.dropped = min(self.dropped + occasion_dropped, 0xFFFF)
        reports.append(end_word(self.occasions, len(reports), occasion_dropped))
        self.occasions += 1
        self.trace.append(record)
        return reports


def expected_reports(register_writes, occasions):
    """Report words for register writes [(addr, data)] followed by occasions (lists of rx words)."""
    top = PrachTop()
    for addr, data in register_writes:
        top.write(addr, data)
    words = []
    for occasion in occasions:
        words.extend(top.receive(occasion))
    return words
