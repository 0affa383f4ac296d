#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases/ from synthetic signals."""

import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdet_model as model

ADC_RATE = 9.6e6
CHAN_RATE = 1.2e6
NCO_INC = 6827
IF_FREQ = NCO_INC * ADC_RATE / 65536
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

SYNC_WORDS = [0x9E3779B9, 0x5A0FC3A6, 0xB4D2C96E, 0x3C71E58D]
SYNC_MAGS = [0, 0xC3A55A3C, 0, 0x6B1D92E4]


# baseband waveforms at the adc rate

def fsk_symbols(sync, sync_mag, four_level, preamble):
    symbols = [3 if four_level else 1, -3 if four_level else -1] * (preamble // 2)
    for bit in range(31, -1, -1):
        sign = (sync >> bit) & 1
        value = 3 if four_level and (sync_mag >> bit) & 1 else 1
        symbols.append(value if sign else -value)
    return symbols


def fsk_wave(symbols, rate, deviation, offset=0.0):
    per_symbol = int(round(ADC_RATE / rate))
    freq = np.repeat(np.array(symbols, dtype=float) * deviation, per_symbol) + offset
    return np.exp(2j * np.pi * np.cumsum(freq) / ADC_RATE)


def dsss_wave(symbols, chip_rate=300e3):
    chips = [1.0 if c == "1" else -1.0 for c in model.DSSS_CHIPS] * symbols
    per_chip = int(round(ADC_RATE / chip_rate))
    length = (len(chips) + 1) * per_chip
    pulse = np.sin(np.pi * np.arange(2 * per_chip) / (2 * per_chip))
    real = np.zeros(length)
    imag = np.zeros(length)
    for k, chip in enumerate(chips):
        start = k * per_chip
        if k % 2 == 0:
            real[start:start + 2 * per_chip] += chip * pulse
        else:
            imag[start:start + 2 * per_chip] += chip * pulse
    return real + 1j * imag


def dsss_wave_at(symbols, spread):
    return dsss_wave(symbols, chip_rate=300e3 / spread)


def chirp_wave(sf, dsel, symbols, start_bin=0):
    # upchirp across the decimated band, one symbol is N*D channel samples
    per_symbol = (1 << sf) * dsel * 8
    band = CHAN_RATE / dsel
    t = np.arange(per_symbol)
    sweep = -band / 2 + band * ((t / per_symbol + start_bin / (1 << sf)) % 1.0)
    freq = np.tile(sweep, symbols)
    return np.exp(2j * np.pi * np.cumsum(freq) / ADC_RATE)


# case assembly

class Case:
    def __init__(self, name, seed, noise, spacing=12):
        self.name = name
        self.random = np.random.RandomState(seed)
        self.noise = noise
        self.spacing = spacing
        self.parts = []
        self.resume = []
        self.length = 0
        self.keep = None
        self.regs = []
        self.history = False
        self.enabled_at = None

    def gap(self, samples):
        self.add(np.zeros(samples, dtype=complex), 0.0)

    def add(self, wave, amplitude, resume=False, at=None):
        start = self.length if at is None else at
        if resume:
            self.resume.append(start)
        self.parts.append((start, amplitude * wave))
        self.length = max(self.length, start + len(wave))
        return start

    def adc(self):
        total = (self.length + 7) // 8 * 8
        signal = np.zeros(total, dtype=complex)
        for start, wave in self.parts:
            signal[start:start + len(wave)] += wave
        carrier = np.exp(2j * np.pi * IF_FREQ * np.arange(total) / ADC_RATE)
        noise = self.random.normal(0.0, self.noise, (2, total))
        i = np.clip(np.round((signal * carrier).real + noise[0]), -2048, 2047).astype(int)
        q = np.clip(np.round((signal * carrier).imag + noise[1]), -2048, 2047).astype(int)
        flags = np.zeros(total, dtype=int)
        for start in self.resume:
            if 0 < start < total:
                flags[start] = 1
        samples = [(int(f), int(a), int(b)) for f, a, b in zip(flags, i, q)]
        return samples if self.keep is None else samples[:self.keep]

    def model_input(self, adc):
        given = {"regs": self.regs, "adc": adc}
        if self.enabled_at:
            given["chirp_enabled_at"] = dict(self.enabled_at)
        return given


def lane_regs(lane, rate, four_level=False, level=0, sync=0, sync_mag=0, maxerr=0):
    base = model.lane_base(lane)
    return [
        (base, model.fsk_step(rate) | (int(four_level) << 16)),
        (base + 0x4, level),
        (base + 0x8, sync),
        (base + 0xC, sync_mag),
        (base + 0x10, maxerr),
    ]


def fsk_level(deviation):
    # halfway between the inner and outer symbol of a filter sum over 8 values
    return int(round(8 * 2 * deviation / CHAN_RATE * 65536))


def common_regs(agc_period, dsss_threshold=28, chirp_threshold=32, repeats=4, dsss_rate=0):
    return [
        (model.ADDR_NCO_INC, NCO_INC),
        (model.ADDR_AGC_CFG, agc_period),
        (model.ADDR_DSSS_CFG, (dsss_threshold << 8) | dsss_rate),
        (model.ADDR_DSSS_CODE, model.dsss_code()),
        (model.ADDR_CHIRP_CFG, (repeats << 8) | chirp_threshold),
    ]


def table_regs():
    return [(model.ADDR_TABLE + 4 * k, word) for k, word in enumerate(model.table_words())]


# cases

# the top's LANES
LANES = 3

LANE_SETTINGS = [
    # rate, four_level, deviation, amplitude
    (100e3, False, 50e3, 1500),
    (100e3, True, 25e3, 1300),
    (50e3, False, 25e3, 900),
    (25e3, True, 6.25e3, 500),
]


def add_lane_burst(case, lane, preamble, resume=True):
    rate, four_level, deviation, amplitude = LANE_SETTINGS[lane]
    symbols = fsk_symbols(SYNC_WORDS[lane], SYNC_MAGS[lane], four_level, preamble)
    case.add(fsk_wave(symbols, rate, deviation), amplitude, resume=resume)


def all_lane_regs(lanes):
    regs = []
    for lane in lanes:
        rate, four_level, deviation, _ = LANE_SETTINGS[lane]
        regs += lane_regs(lane, rate, four_level, fsk_level(deviation) if four_level else 0,
                          SYNC_WORDS[lane], SYNC_MAGS[lane], maxerr=3)
    return regs


def case_workload():
    case = Case("workload", seed=1001, noise=12.0)
    case.gap(1600)
    for lane in range(LANES):
        add_lane_burst(case, lane, preamble=8)
        case.gap(800)
    case.add(dsss_wave(3), 1100, resume=True)
    case.gap(800)

    # chirps start on a 512-sample boundary, where the windows of all three SFs close
    def align():
        case.gap((-case.length) % (512 * 8))

    # the sf7 preamble sits 17 dB below an fsk signal at +400 kHz, at 0 dB snr in its band
    align()
    start = case.length
    sf7 = chirp_wave(7, 4, 3, start_bin=17)
    case.add(sf7, 100, resume=True)
    beside = fsk_wave(fsk_symbols(0x0F0F5AA5, 0, False, 32), 50e3, 25e3, offset=400e3)
    case.add(beside[:len(sf7)], 700, at=start)
    case.add(np.array([1.0, 1j]) @ case.random.normal(0.0, 400.0, (2, len(sf7))), 1.0, at=start)
    case.gap(512 * 8)

    align()
    case.add(chirp_wave(8, 4, 2, start_bin=90), 1000, resume=True)
    align()
    case.add(chirp_wave(9, 4, 2, start_bin=300), 1900, resume=True)
    case.gap(128 * 8)

    case.regs = (common_regs(512, dsss_threshold=30, chirp_threshold=20, repeats=2)
                 + all_lane_regs(range(LANES)) + table_regs()
                 + [(model.ADDR_CTRL, model.ctrl_word(lanes=(1 << LANES) - 1, dsss_enable=True,
                                                      chirp_sf=7, dsel=4))])
    return case


def tone(length, freq):
    return np.exp(2j * np.pi * freq * np.arange(length) / ADC_RATE)


def case_agc():
    # two 64-sample frames a level, each level after an idle gap
    case = Case("agc", seed=1002, noise=3.0)
    levels = [1800, 1400, 1255, 1000, 836, 600, 200, 0]
    for step, amplitude in enumerate(levels):
        wave = amplitude * tone(128, 150e3)
        if step == 2:
            # outside the peak window, frame positions 15 and 61
            wave[64 + 15] = wave[64 + 61] = 1900
        if step == 6:
            # inside it, positions 16 and 60
            wave[16] = 1300
            wave[64 + 60] = 1700
        case.add(wave, 1.0, resume=step > 0)
    case.gap(64)
    # a frame length below 64 acts as 64, and the manual gain is ignored while manual is off
    case.regs = common_regs((21 << 16) | 10) + [(model.ADDR_CTRL, model.ctrl_word())]
    return case


def case_fsk_only():
    case = Case("fsk_only", seed=1003, noise=20.0, spacing=14)
    case.gap(800)
    add_lane_burst(case, 0, preamble=16)
    case.gap(400)
    add_lane_burst(case, 1, preamble=8)
    case.gap(400)
    case.regs = common_regs(1024) + all_lane_regs([0, 1]) + [
        (model.ADDR_CTRL, model.ctrl_word(lanes=0x3))]
    return case


def case_dsss_only():
    case = Case("dsss_only", seed=1004, noise=60.0)
    case.gap(1000)
    case.add(dsss_wave(4), 800)
    case.gap(800)
    case.regs = common_regs(1024, dsss_threshold=27) + [
        (model.ADDR_CTRL, model.ctrl_word(dsss_enable=True))]
    return case


def case_chirp_sf7():
    case = Case("chirp_sf7", seed=1005, noise=150.0)
    case.gap(700)
    case.add(chirp_wave(7, 2, 4, start_bin=40), 400)
    case.gap(600)
    case.regs = common_regs(1024, chirp_threshold=32, repeats=3) + table_regs() + [
        (model.ADDR_CTRL, model.ctrl_word(chirp_sf=1, dsel=2))]
    return case


def case_dsss_slow():
    case = Case("dsss_slow", seed=1006, noise=60.0)
    case.gap(1000)
    case.add(dsss_wave_at(3, 2), 800)
    case.gap(800)
    case.regs = common_regs(1024, dsss_threshold=28, dsss_rate=1) + [
        (model.ADDR_CTRL, model.ctrl_word(dsss_enable=True))]
    return case


def case_chirp_d1():
    case = Case("chirp_d1", seed=1007, noise=100.0)
    case.gap(400)
    case.add(chirp_wave(8, 1, 3, start_bin=200), 600)
    case.gap(300)
    case.add(chirp_wave(7, 1, 3, start_bin=5), 600)
    case.gap(200)
    case.regs = common_regs(1024, chirp_threshold=32, repeats=2) + table_regs() + [
        (model.ADDR_CTRL, model.ctrl_word(chirp_sf=3, dsel=1))]
    return case


def case_chirp_tail():
    # cut after the last sample of the detecting window, so that its load, FFT and
    # record all fall after the last strobe
    def build():
        case = Case("chirp_tail", seed=1008, noise=100.0)
        case.gap(800)
        case.add(chirp_wave(8, 1, 3, start_bin=120), 600)
        case.regs = common_regs(1024, chirp_threshold=32, repeats=2) + table_regs() + [
            (model.ADDR_CTRL, model.ctrl_word(chirp_sf=2, dsel=1))]
        return case

    probe = build()
    result = model.run({"regs": probe.regs, "adc": probe.adc()})
    case = build()
    case.keep = 8 * (model.record_index(result["events"][0]) + 1)
    return case


def constant_table(cos, sin):
    # every word alike, so that each table read carries gain sqrt(2) and the FFT sums grow
    return [(model.ADDR_TABLE + 4 * k, ((cos & 0xFFFF) << 16) | (sin & 0xFFFF)) for k in range(256)]


def chirp_full(name, seed, dsel, symbols, table, amplitude):
    # SF7, SF8 and SF9 together, each window load meeting the transforms of the others
    case = Case(name, seed=seed, noise=20.0)
    case.history = True
    case.gap(8 * 8 * dsel)
    for sf, count, start_bin in zip((7, 8, 9), symbols, (21, 77, 301)):
        case.add(chirp_wave(sf, dsel, count, start_bin=start_bin), amplitude)
    case.gap(8 * 16 * dsel)
    case.regs = common_regs(1024, chirp_threshold=8, repeats=2) + table + [
        (model.ADDR_CTRL, model.ctrl_word(chirp_sf=7, dsel=dsel))]
    return case


def case_chirp_full_d1():
    return chirp_full("chirp_full_d1", 1101, 1, (2, 2, 2), constant_table(32767, 32767), 6000)


def case_chirp_full_d2():
    return chirp_full("chirp_full_d2", 1102, 2, (2, 1, 1), constant_table(32767, -32767), 6000)


def case_chirp_full_d4():
    # one SF9 window, with the SF7 and SF8 chirps laid over its symbol
    case = Case("chirp_full_d4", seed=1104, noise=20.0)
    case.history = True
    case.gap(8 * 32)
    start = case.length
    case.add(chirp_wave(9, 4, 1, start_bin=301), 4000)
    case.add(chirp_wave(7, 4, 2, start_bin=21), 4000, at=start)
    case.add(chirp_wave(8, 4, 1, start_bin=77), 4000, at=start + 2 * 512 * 8)
    case.gap(8 * 96)
    case.regs = common_regs(1024, chirp_threshold=8, repeats=2) + constant_table(32767, 32767) + [
        (model.ADDR_CTRL, model.ctrl_word(chirp_sf=7, dsel=4))]
    return case


def case_chirp_std_d2():
    # the specified table at the largest amplitude that the adc takes unclipped
    return chirp_full("chirp_std_d2", 1105, 2, (2, 1, 1), table_regs(), 2047)


def power_sf(name, seed, dsel, enables, chirps):
    # The CTRL write of the case enables every SF; the bench sets them one at a time, each at
    # its write count of enables, which lies off the SF's step boundaries.
    case = Case(name, seed=seed, noise=100.0)
    case.history = True
    case.enabled_at = dict(enables)
    for sf, start, count, start_bin in chirps:
        case.add(chirp_wave(sf, dsel, count, start_bin=start_bin), 600, at=8 * start)
    case.gap((-case.length) % 8 + 8 * 64 * dsel)
    case.regs = common_regs(1024, chirp_threshold=32, repeats=2) + table_regs() + [
        (model.ADDR_CTRL, model.ctrl_word(chirp_sf=7, dsel=dsel))]
    return case


def case_power_sf_d2():
    return power_sf("power_sf_d2", 1201, 2, {7: 1000, 8: 2100, 9: 3000},
                    [(7, 900, 4, 40), (8, 1950, 4, 150), (9, 4000, 3, 333)])


def case_power_sf_d4():
    return power_sf("power_sf_d4", 1202, 4, {7: 1000, 8: 2200, 9: 3700},
                    [(7, 900, 4, 40), (8, 3000, 3, 150), (9, 6144, 2, 333)])


def case_power_reset():
    # baseband signal, so that the mixer and the filter need no register write before the
    # first sample after a core reset; the frame restarts at the sample after the long idle
    case = Case("power_reset", seed=1203, noise=30.0)
    case.add(1200 * tone(1600, 40e3), 1.0)
    case.add(fsk_wave(fsk_symbols(SYNC_WORDS[0], 0, False, 8), 100e3, 50e3), 900, resume=True)
    case.gap(320)
    return case


def case_freq_near_zero():
    # A carrier at the IF: the channel samples stand nearly still, so the discriminator's
    # frequency sits within a few units of 0, and the sign that the DSSS correlator takes and
    # the sign and magnitude of each lane's filter sum follow its lowest bits. With DSSS
    # threshold 0 and lanes at 63 errors allowed, a record leaves at every hold-off with its
    # match or error count, so the records carry the signs of the whole stretch.
    case = Case("freq_near_zero", seed=1020, noise=8.0)
    case.gap(400)
    case.add(tone(16000, 0.0), 300, resume=True)
    case.gap(200)
    case.regs = (common_regs(1024, dsss_threshold=0)
                 + lane_regs(0, 100e3, False, 0, SYNC_WORDS[0], 0, maxerr=63)
                 + lane_regs(1, 50e3, True, 8, SYNC_WORDS[1], SYNC_MAGS[1], maxerr=63)
                 + [(model.ADDR_CTRL, model.ctrl_word(lanes=0x3, dsss_enable=True))])
    return case


CASES = [case_workload, case_agc, case_fsk_only, case_dsss_only, case_dsss_slow, case_chirp_sf7,
         case_chirp_d1, case_chirp_tail, case_chirp_full_d1, case_chirp_full_d2, case_chirp_full_d4,
         case_chirp_std_d2, case_power_sf_d2, case_power_sf_d4, case_power_reset,
         case_freq_near_zero]


# output

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(case, result, adc, directory):
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    write_lines(os.path.join(directory, "meta.hex"), ["%08x" % value for value in (
        len(case.regs), len(adc), len(result["chan"]), len(result["events"]),
        len(result["agc"]), case.spacing)])
    write_lines(os.path.join(directory, "regs.hex"),
                ["%03x%08x" % (address, data & 0xFFFFFFFF) for address, data in case.regs])
    write_lines(os.path.join(directory, "adc.hex"),
                ["%07x" % ((flag << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)) for flag, i, q in adc])
    write_lines(os.path.join(directory, "chan.hex"),
                ["%08x" % model.chan_word(sample) for sample in result["chan"]])
    write_lines(os.path.join(directory, "events.hex"), ["%016x" % word for word in result["events"]])
    write_lines(os.path.join(directory, "agc.hex"),
                ["%06x%02x" % (number, code) for number, code in result["agc"]])
    if case.history:
        write_lines(os.path.join(directory, "hist.hex"), history_lines(result["windows"]))
    if case.enabled_at:
        write_lines(os.path.join(directory, "enable.hex"), enable_lines(case))


def history_lines(windows):
    # the words held after the last window: the bin history keeps 64 windows of each SF
    held = {}
    for window in windows:
        held[window["address"]] = window
    return ["%02x%08x%08x" % (address, held[address]["h0"], held[address]["h1"]) for address in sorted(held)]


def enable_lines(case):
    # {write count, CTRL} a line, in the order of the writes
    ctrl = dict(case.regs)[model.ADDR_CTRL]
    enabled = 0
    lines = []
    for sf, count in sorted(case.enabled_at.items(), key=lambda item: item[1]):
        enabled |= 1 << (10 + sf - 7)
        lines.append("%08x%08x" % (count, (ctrl & ~0x1C00) | enabled))
    return lines


def summary(name, adc, result):
    kinds = {model.KIND_FSK: 0, model.KIND_DSSS: 0, model.KIND_CHIRP: 0}
    for word in result["events"]:
        kinds[word >> 60] += 1
    states = sorted({code for _, code in result["agc"]})
    return "%-10s adc %6d  chan %5d  fsk %2d  dsss %2d  chirp %2d  agc %3d changes, codes %s" % (
        name, len(adc), len(result["chan"]), kinds[model.KIND_FSK], kinds[model.KIND_DSSS],
        kinds[model.KIND_CHIRP], len(result["agc"]), states)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    total = 0
    for build in CASES:
        case = build()
        if args.cases and case.name not in args.cases:
            continue
        adc = case.adc()
        result = model.run(case.model_input(adc))
        write_case(case, result, adc, os.path.join(args.out, case.name))
        total += len(adc)
        print(summary(case.name, adc, result))
    print("total adc samples %d" % total)


if __name__ == "__main__":
    main()
