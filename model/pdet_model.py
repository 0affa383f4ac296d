import math

import numpy as np

ADC_PER_CHAN = 8

FILTER_TAPS = [
    -6, -8, -11, -14, -15, -11, 2, 26, 63, 113, 173, 239, 304, 362, 405, 426,
    426, 405, 362, 304, 239, 173, 113, 63, 26, 2, -11, -15, -14, -11, -8, -6,
]

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

# state, lowest peak power, agc_gain code
GAIN_STEPS = [
    (1, 2683044, 0),
    (2, 1638400, 14),
    (3, 1510441, 24),
    (4, 727609, 25),
    (5, 670761, 38),
    (6, 168100, 39),
    (7, 0, 62),
]

KIND_FSK = 1
KIND_DSSS = 2
KIND_CHIRP = 3

DSSS_CHIPS = "11011001110000110101001000101110"


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def popcount(value):
    return bin(value & 0xFFFFFFFF).count("1")


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# event records

def fsk_record(lane, errors, index):
    return (KIND_FSK << 60) | ((lane & 0xF) << 56) | ((errors & 0xFF) << 32) | (index & 0xFFFFFFFF)


def dsss_record(phase, matches, index):
    return (KIND_DSSS << 60) | ((phase & 0xF) << 56) | ((matches & 0xFF) << 32) | (index & 0xFFFFFFFF)


def chirp_record(sf, strongest, peak, index):
    return ((KIND_CHIRP << 60) | (((sf - 7) & 0xF) << 56) | (((peak >> 2) & 0x7FFF) << 41)
            | ((strongest & 0x1FF) << 32) | (index & 0xFFFFFFFF))


def decode_record(word):
    kind = (word >> 60) & 0xF
    fields = {"kind": kind, "unit": (word >> 56) & 0xF, "index": word & 0xFFFFFFFF}
    if kind == KIND_CHIRP:
        fields["sf"] = fields["unit"] + 7
        fields["peak_high"] = (word >> 41) & 0x7FFF
        fields["bin"] = (word >> 32) & 0x1FF
    else:
        fields["count"] = (word >> 32) & 0xFF
    return fields


def record_index(word):
    return word & 0xFFFFFFFF


# agc

def agc_state(power):
    for state, threshold, code in GAIN_STEPS:
        if power >= threshold:
            return state, code
    return GAIN_STEPS[-1][0], GAIN_STEPS[-1][2]


def agc_trace(samples, resume_flags, period):
    """Per sample: (frame position, state, code) after that sample."""
    period = max(64, period & 0xFFFF)
    position = 0
    state, code = 1, 0
    peak = 0
    trace = []
    for number, (i, q) in enumerate(samples):
        if number > 0:
            position = 0 if resume_flags[number] else (position + 1) % period
        power = i * i + q * q
        if position == 0:
            state, code = 1, 0
            peak = 0
        if 16 <= position <= 60:
            peak = max(peak, power)
        if position == 60:
            state, code = agc_state(peak)
        trace.append((position, state, code))
    return trace


def agc(samples, resume_flags, period, manual=False, manual_gain=0):
    """Changes of agc_gain as (sample number, code).

    In manual mode the code follows the register, not the samples, so no
    sample decides a change and the list is empty.
    """
    if manual:
        return []
    changes = []
    current = 0
    for number, (_, _, code) in enumerate(agc_trace(samples, resume_flags, period)):
        if code != current:
            changes.append((number, code))
            current = code
    return changes


# mixer

def nco_table():
    cos_table = [round_half_away(2047 * math.cos(2 * math.pi * k / 256)) for k in range(256)]
    sin_table = [round_half_away(2047 * math.sin(2 * math.pi * k / 256)) for k in range(256)]
    return cos_table, sin_table


def mixer(samples, nco_inc):
    cos_table, sin_table = nco_table()
    accumulator = 0
    mixed = []
    for i, q in samples:
        k = accumulator >> 8
        accumulator = (accumulator + nco_inc) & 0xFFFF
        c = cos_table[k]
        s = sin_table[k]
        mix_i = (i * c + q * s + 1024) >> 11
        mix_q = (q * c - i * s + 1024) >> 11
        mixed.append((mix_i, mix_q))
    return mixed


# channel filter

def chan_filter(mixed):
    chan = []
    for n in range(len(mixed) // ADC_PER_CHAN):
        newest = n * ADC_PER_CHAN + 7
        acc_i = 0
        acc_q = 0
        for j in range(min(32, newest + 1)):
            acc_i += FILTER_TAPS[j] * mixed[newest - j][0]
            acc_q += FILTER_TAPS[j] * mixed[newest - j][1]
        chan.append((sat16((acc_i + 512) >> 10), sat16((acc_q + 512) >> 10)))
    return chan


def chan_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


# discriminator

def cordic_angle(re, im):
    if re < 0:
        x, y, z = -re, -im, 32768
    else:
        x, y, z = re, im, 0
    for k in range(14):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + CORDIC_ANGLES[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - CORDIC_ANGLES[k]
    return to_signed(z, 16)


def freq_disc(chan):
    freq = []
    previous = (0, 0)
    for sample in chan:
        a_i, a_q = sample[0] >> 4, sample[1] >> 4
        b_i, b_q = previous[0] >> 4, previous[1] >> 4
        re = a_i * b_i + a_q * b_q
        im = a_q * b_i - a_i * b_q
        freq.append(cordic_angle(re, im))
        previous = sample
    return freq


# fsk lane

def fsk_step(symbol_rate):
    return round_half_away(8 * symbol_rate / 1.2e6 * 65536)


def fsk_trace(freq, cfg, lengths=(7, 9)):
    """Decisions of one lane as dicts, in order.

    lengths gives L when mid has the sign of s and when it has the sign of prev.
    """
    step = cfg["step"] & 0xFFFF
    four_level = bool(cfg.get("four_fsk", False))
    level = cfg.get("level", 0) & 0xFFFF
    sync = cfg.get("sync", 0) & 0xFFFFFFFF
    sync_mag = cfg.get("sync_mag", 0) & 0xFFFFFFFF
    max_errors = cfg.get("maxerr", 0) & 0x3F

    accumulator = 0
    history = [0] * 8
    count = 0
    next_decision = 7
    mid_at = 3
    mid = 0
    previous = 0
    signs = 0
    mags = 0
    decisions = 0
    last_detection = None
    trace = []

    for index, value in enumerate(freq):
        accumulator += step
        if accumulator < 0x10000:
            continue
        accumulator &= 0xFFFF

        history = [value] + history[:7]
        filtered = sum(history)
        k = count
        count += 1
        if k == mid_at:
            mid = filtered
        if k != next_decision:
            continue

        # mid already on the side of s means the crossing came early and the
        # decisions are late, so the next interval is shortened
        s = filtered
        s_positive = s >= 0
        if s_positive == (previous >= 0):
            length = 8
        elif mid != 0 and (mid > 0) == s_positive:
            length = lengths[0]
        elif mid != 0:
            length = lengths[1]
        else:
            length = 8

        sign_bit = 1 if s_positive else 0
        mag_bit = 1 if (four_level and abs(s) >= level) else 0
        signs = ((signs << 1) | sign_bit) & 0xFFFFFFFF
        mags = ((mags << 1) | mag_bit) & 0xFFFFFFFF
        decisions += 1
        errors = popcount(signs ^ sync)
        if four_level:
            errors += popcount(mags ^ sync_mag)

        detect = (decisions >= 32 and errors <= max_errors
                  and (last_detection is None or decisions - last_detection >= 32))
        if detect:
            last_detection = decisions
        trace.append({"k": k, "index": index, "s": s, "mid": mid, "length": length,
                      "sign": sign_bit, "mag": mag_bit, "errors": errors, "detect": detect})

        previous = s
        next_decision = k + length
        mid_at = k + 4
    return trace


def fsk_lane(freq, cfg, lengths=(7, 9)):
    lane = cfg.get("lane", 0)
    return [fsk_record(lane, d["errors"], d["index"])
            for d in fsk_trace(freq, cfg, lengths) if d["detect"]]


# dsss correlator

def dsss_code(chips=DSSS_CHIPS):
    """Expected discriminator signs over one preamble symbol, first period in bit 31.

    Even chips drive I and odd chips Q, each a half-sine over two chip periods,
    and the preamble repeats, so chip -1 is the last chip of the symbol.
    """
    values = [1 if c == "1" else -1 for c in chips]
    code = 0
    for k in range(len(values)):
        product = values[k] * values[k - 1]
        positive = product > 0 if k % 2 else product < 0
        code = (code << 1) | (1 if positive else 0)
    return code


def dsss_trace(freq, rate, threshold, code):
    """Every shift of every phase as (index, phase, matches, detect)."""
    spread = (rate & 3) + 1
    period = 4 * spread
    holdoff = 32 * period
    histories = [0, 0, 0, 0]
    shifts = [0, 0, 0, 0]
    last_detection = None
    trace = []
    for index, value in enumerate(freq):
        counter = index % period
        if counter % spread:
            continue
        phase = counter // spread
        histories[phase] = ((histories[phase] << 1) | (1 if value >= 0 else 0)) & 0xFFFFFFFF
        shifts[phase] += 1
        matches = 32 - popcount(histories[phase] ^ code)
        detect = (shifts[phase] >= 32 and matches >= threshold
                  and (last_detection is None or index - last_detection >= holdoff))
        if detect:
            last_detection = index
        trace.append((index, phase, matches, detect))
    return trace


def dsss(freq, rate, threshold, code):
    return [dsss_record(phase, matches, index)
            for index, phase, matches, detect in dsss_trace(freq, rate, threshold, code) if detect]


# chirp table

def table_words():
    words = []
    for k in range(256):
        c = round_half_away(32767 * math.cos(2 * math.pi * k / 1024))
        s = round_half_away(32767 * math.sin(2 * math.pi * k / 1024))
        words.append(((c & 0xFFFF) << 16) | (s & 0xFFFF))
    return words


def table_lookup(table, phi):
    word = table[phi & 0xFF]
    c = to_signed(word >> 16, 16)
    s = to_signed(word, 16)
    quadrant = (phi >> 8) & 3
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


# dechirper

def dechirp_load(chan, first, sf, dsel, table):
    """Dechirped points y[n] of the window starting at channel sample first, natural order."""
    points = 1 << sf
    shift = {1: 0, 2: 1, 4: 2}[dsel]
    loaded = []
    for n in range(points):
        base = first + n * dsel
        sum_i = 0
        sum_q = 0
        for d in range(dsel):
            sum_i += chan[base + d][0]
            sum_q += chan[base + d][1]
        xd_re = sum_i >> shift
        xd_im = sum_q >> shift
        phi = (512 * n * n // points - 512 * n) % 1024
        c, s = table_lookup(table, phi)
        y_re = sat16((xd_re * c + xd_im * s + 16384) >> 15)
        y_im = sat16((xd_im * c - xd_re * s + 16384) >> 15)
        loaded.append((y_re, y_im))
    return loaded


# fft

def fft_stages(buffer, sf, table):
    """Runs every stage but the last in place on a bit-reversed buffer.

    Returns the buffer before the last stage as two int64 arrays.
    """
    points = 1 << sf
    re = np.array([v[0] for v in buffer], dtype=np.int64)
    im = np.array([v[1] for v in buffer], dtype=np.int64)
    for stage in range(sf - 1):
        re, im = _fft_stage(re, im, stage, sf, table)
    return re, im


def _twiddles(stage, table):
    half = 1 << stage
    c = np.empty(half, dtype=np.int64)
    s = np.empty(half, dtype=np.int64)
    for p in range(half):
        c[p], s[p] = table_lookup(table, p * 1024 // (2 * half))
    return c, s


def _butterflies(re, im, stage, sf):
    half = 1 << stage
    groups = (1 << sf) // (2 * half)
    upper = (np.arange(groups)[:, None] * 2 * half + np.arange(half)[None, :]).reshape(-1)
    position = np.tile(np.arange(half), groups)
    return upper, upper + half, position


def _butterfly(a_re, a_im, b_re, b_im, c, s):
    t_re = (b_re * c + b_im * s + 16384) >> 15
    t_im = (b_im * c - b_re * s + 16384) >> 15
    top_re = np.clip((a_re + t_re) >> 1, -32768, 32767)
    top_im = np.clip((a_im + t_im) >> 1, -32768, 32767)
    bottom_re = np.clip((a_re - t_re) >> 1, -32768, 32767)
    bottom_im = np.clip((a_im - t_im) >> 1, -32768, 32767)
    return top_re, top_im, bottom_re, bottom_im


def _fft_stage(re, im, stage, sf, table):
    c, s = _twiddles(stage, table)
    upper, lower, position = _butterflies(re, im, stage, sf)
    top_re, top_im, bottom_re, bottom_im = _butterfly(
        re[upper], im[upper], re[lower], im[lower], c[position], s[position])
    re = re.copy()
    im = im.copy()
    re[upper], im[upper] = top_re, top_im
    re[lower], im[lower] = bottom_re, bottom_im
    return re, im


def fft_stream(points, sf, table):
    """Bins of naturally ordered points, in the order the peak finder sees them.

    Returns a list of (bin, re, im), a' at p then b' at p + N/2.
    """
    size = 1 << sf
    buffer = [None] * size
    for n, value in enumerate(points):
        buffer[bitrev(n, sf)] = value
    re, im = fft_stages(buffer, sf, table)
    stage = sf - 1
    c, s = _twiddles(stage, table)
    half = size // 2
    top_re, top_im, bottom_re, bottom_im = _butterfly(
        re[:half], im[:half], re[half:], im[half:], c, s)
    stream = []
    for p in range(half):
        stream.append((p, int(top_re[p]), int(top_im[p])))
        stream.append((p + half, int(bottom_re[p]), int(bottom_im[p])))
    return stream


def fft(points, sf, table):
    """Bins in natural order as (re, im) of naturally ordered points."""
    bins = [None] * (1 << sf)
    for index, re, im in fft_stream(points, sf, table):
        bins[index] = (re, im)
    return bins


# peak finder

def peak_find(stream, sf):
    strongest = 0
    peak = -1
    total = 0
    for index, re, im in stream:
        magnitude = abs(re) + abs(im)
        total += magnitude
        if magnitude > peak:
            peak = magnitude
            strongest = index
    return strongest, peak, total >> sf


def chirp_windows(count, sf, dsel):
    """Window numbers and first samples of every window that closes within count samples."""
    length = (1 << sf) * dsel
    step = length // 4
    w = 0
    windows = []
    while w * step + length - 1 < count:
        windows.append((w, w * step))
        w += 1
    return windows


def first_window(write_count, sf, dsel):
    """The lowest window whose last sample is not yet written at write_count."""
    length = (1 << sf) * dsel
    step = length // 4
    return max(0, -(-(write_count - length + 1) // step))


def chirp(chan, sf_enable, dsel, table, threshold, repeats, enabled_at=None):
    """Records and per-window results of every enabled spreading factor.

    sf_enable is a 3-bit mask (bit 0 for SF7).  enabled_at maps an SF to the
    write count at which it was enabled, 0 where it is missing.  Every window
    from the first after the enable that closes within chan is processed,
    which assumes that no window is missed.
    """
    records = []
    windows = []
    enabled_at = enabled_at or {}
    for sf in (7, 8, 9):
        if not (sf_enable >> (sf - 7)) & 1:
            continue
        size = 1 << sf
        length = size * dsel
        results = {}
        last_detection = None
        first_processed = first_window(enabled_at.get(sf, 0), sf, dsel)
        for w, first in chirp_windows(len(chan), sf, dsel):
            if w < first_processed:
                continue
            points = dechirp_load(chan, first, sf, dsel, table)
            strongest, peak, floor = peak_find(fft_stream(points, sf, table), sf)
            candidate = 4 * peak >= floor * threshold
            run = 0
            if candidate:
                run = 1
                earlier = results.get(w - 4)
                if earlier and earlier["candidate"]:
                    distance = (strongest - earlier["bin"]) % size
                    if distance <= 1 or distance == size - 1:
                        run = min(15, earlier["run"] + 1)
            detect = (run == repeats
                      and (last_detection is None or w - last_detection > 3))
            if detect:
                last_detection = w
            last = first + length - 1
            result = {
                "sf": sf, "w": w, "first": first, "last": last, "bin": strongest,
                "peak": peak, "floor": floor, "candidate": candidate, "run": run,
                "detect": detect,
                "h0": (int(candidate) << 31) | (run << 27) | (strongest << 18) | peak,
                "h1": ((w & 0x7FFF) << 17) | floor,
                "address": 64 * (sf - 7) + (w % 64),
            }
            results[w] = result
            windows.append(result)
            if detect:
                records.append(chirp_record(sf, strongest, peak, last))
    return records, windows


# registers

ADDR_CTRL = 0x004
ADDR_NCO_INC = 0x010
ADDR_AGC_CFG = 0x014
ADDR_DSSS_CFG = 0x018
ADDR_DSSS_CODE = 0x01C
ADDR_CHIRP_CFG = 0x020
ADDR_TABLE = 0x400


def lane_base(lane):
    return 0x100 + 0x20 * lane


def ctrl_word(lanes=0, dsss_enable=False, chirp_sf=0, dsel=1, manual=False):
    dsel_code = {1: 0, 2: 1, 4: 2}[dsel]
    return ((lanes & 0x3F) | (int(dsss_enable) << 8) | ((chirp_sf & 7) << 10)
            | (dsel_code << 13) | (int(manual) << 16))


def decode_ctrl(word):
    dsel_code = (word >> 13) & 3
    return {
        "lanes": word & 0x3F,
        "dsss": bool((word >> 8) & 1),
        "chirp_sf": (word >> 10) & 7,
        "dsel": {0: 1, 1: 2}.get(dsel_code, 4),
        "manual": bool((word >> 16) & 1),
    }


def register_file(writes):
    regs = {ADDR_AGC_CFG: 0x400, ADDR_DSSS_CFG: 0x1C00, ADDR_CHIRP_CFG: 0x420}
    for address, data in writes:
        regs[address] = data & 0xFFFFFFFF
    return regs


# whole block

def run(case):
    """Runs a case given as {"regs": [(address, data)], "adc": [(resume, i, q)]}.

    Registers are taken as written before the first sample, except that an
    SF named in the optional "chirp_enabled_at" ({sf: write count}) is taken
    as enabled when that many channel samples had been written.  Returns the
    channel samples, the AGC changes, the records in model order and the
    per-window chirp results.
    """
    regs = register_file(case["regs"])
    ctrl = decode_ctrl(regs.get(ADDR_CTRL, 0))
    samples = [(i, q) for _, i, q in case["adc"]]
    resume_flags = [flag for flag, _, _ in case["adc"]]

    agc_cfg = regs[ADDR_AGC_CFG]
    agc_changes = agc(samples, resume_flags, agc_cfg & 0xFFFF, ctrl["manual"], (agc_cfg >> 16) & 0x3F)

    chan = chan_filter(mixer(samples, regs.get(ADDR_NCO_INC, 0) & 0xFFFF))
    freq = freq_disc(chan)

    records = []
    for lane in range(6):
        if not (ctrl["lanes"] >> lane) & 1:
            continue
        base = lane_base(lane)
        rate = regs.get(base, 0)
        cfg = {
            "lane": lane,
            "step": rate & 0xFFFF,
            "four_fsk": bool((rate >> 16) & 1),
            "level": regs.get(base + 0x4, 0) & 0xFFFF,
            "sync": regs.get(base + 0x8, 0),
            "sync_mag": regs.get(base + 0xC, 0),
            "maxerr": regs.get(base + 0x10, 0) & 0x3F,
        }
        records += fsk_lane(freq, cfg)

    if ctrl["dsss"]:
        dsss_cfg = regs[ADDR_DSSS_CFG]
        records += dsss(freq, dsss_cfg & 3, (dsss_cfg >> 8) & 0x3F, regs.get(ADDR_DSSS_CODE, 0))

    windows = []
    if ctrl["chirp_sf"]:
        table = [regs.get(ADDR_TABLE + 4 * k, 0) for k in range(256)]
        chirp_cfg = regs[ADDR_CHIRP_CFG]
        chirp_records, windows = chirp(chan, ctrl["chirp_sf"], ctrl["dsel"], table,
                                       chirp_cfg & 0xFF, (chirp_cfg >> 8) & 0xF,
                                       case.get("chirp_enabled_at"))
        records += chirp_records

    records.sort(key=lambda word: (record_index(word), word >> 60, (word >> 56) & 0xF))
    return {"chan": chan, "freq": freq, "agc": agc_changes, "events": records, "windows": windows}
