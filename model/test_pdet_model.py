#!/usr/bin/env python3
"""Self-checks of the reference model and of the committed cases."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import pdet_model as model


def response_db(taps, freq):
    n = np.arange(len(taps))
    gain = abs(np.sum(np.array(taps) * np.exp(-2j * np.pi * freq / gen_cases.ADC_RATE * n)))
    return 20 * math.log10(gain / 4096)


def check_filter():
    taps = model.FILTER_TAPS
    assert abs(response_db(taps, 300e3) + 1.7) < 0.05, response_db(taps, 300e3)
    assert abs(response_db(taps, 600e3) + 9.6) < 0.05, response_db(taps, 600e3)
    worst = max(response_db(taps, f) for f in np.arange(1e6, 4.8e6, 5e3))
    assert worst < -45.0, worst
    assert sum(taps) == 4096
    assert taps == taps[::-1]

    # an impulse at mixer output 7 gives every eighth tap, from h[0]
    mixed = [(0, 0)] * 64
    mixed[7] = (1024, -1024)
    chan = model.chan_filter(mixed)
    assert chan[:5] == [(taps[8 * n], -taps[8 * n]) for n in range(4)] + [(0, 0)]
    return worst


def check_cordic():
    # 14 iterations leave atan(2**-13), 1.27 units, and the rounded angle table
    # adds up to 2.68 units; below 2**14 the truncated shifts add more
    generator = random.Random(7)
    worst = 0.0
    for _ in range(20000):
        radius = generator.uniform(2 ** 14, 2 ** 23)
        angle = generator.uniform(-math.pi, math.pi)
        re = int(radius * math.cos(angle))
        im = int(radius * math.sin(angle))
        exact = math.atan2(im, re) * 65536 / (2 * math.pi)
        error = (model.cordic_angle(re, im) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= 4.0, worst
    return worst


def check_table():
    table = model.table_words()
    assert len(table) == 256 and table[0] == 0x7FFF0000
    for phi in range(1024):
        c, s = model.table_lookup(table, phi)
        assert abs(c - 32767 * math.cos(2 * math.pi * phi / 1024)) <= 0.5
        assert abs(s - 32767 * math.sin(2 * math.pi * phi / 1024)) <= 0.5


def check_fft():
    generator = random.Random(11)
    table = model.table_words()
    worst = 0.0
    for sf in (7, 8, 9):
        size = 1 << sf
        points = [(generator.randint(-16000, 16000), generator.randint(-16000, 16000)) for _ in range(size)]
        bins = model.fft(points, sf, table)
        exact = np.fft.fft(np.array([complex(*p) for p in points])) / size
        for value, reference in zip(bins, exact):
            worst = max(worst, abs(value[0] - reference.real), abs(value[1] - reference.imag))

        order = [index for index, _, _ in model.fft_stream(points, sf, table)]
        assert order[:4] == [0, size // 2, 1, size // 2 + 1]
        assert sorted(order) == list(range(size))
    assert worst <= 4.0, worst
    assert [model.bitrev(n, 9) for n in (1, 2, 256)] == [256, 128, 1]
    return worst


def check_peak_rule():
    stream = [(0, 3, 0), (64, 0, -5), (1, 5, 0), (65, -2, 3), (2, 1, 1)]
    strongest, peak, floor = model.peak_find(stream, 2)
    assert (strongest, peak, floor) == (64, 5, 21 >> 2)


def check_dechirp():
    # a pure upchirp on bin 5 dechirps to bin 5
    table = model.table_words()
    for sf, dsel in ((7, 1), (8, 2), (9, 4)):
        size = 1 << sf
        chan = []
        for n in range(size * dsel):
            k = n // dsel
            angle = math.pi * k * k / size - math.pi * k + 2 * math.pi * 5 * k / size
            chan.append((round(8000 * math.cos(angle)), round(8000 * math.sin(angle))))
        points = model.dechirp_load(chan, 0, sf, dsel, table)
        strongest, peak, _ = model.peak_find(model.fft_stream(points, sf, table), sf)
        assert strongest == 5 and peak > 7000, (sf, strongest, peak)


def check_late_enable():
    # the first window is the lowest whose last sample is not yet written
    assert model.first_window(0, 9, 4) == 0
    assert model.first_window(255, 7, 2) == 0 and model.first_window(256, 7, 2) == 1
    assert model.first_window(1000, 7, 2) == 12 and model.first_window(1024, 7, 2) == 13
    # a run starts again at the first window after the enable
    case = gen_cases.case_power_sf_d2()
    adc = case.adc()
    late = model.run(case.model_input(adc))["windows"]
    early = {(w["sf"], w["w"]): w for w in model.run({"regs": case.regs, "adc": adc})["windows"]}
    for sf, count in case.enabled_at.items():
        mine = [w for w in late if w["sf"] == sf]
        assert mine[0]["w"] == model.first_window(count, sf, 2)
        assert mine[0]["run"] == int(mine[0]["candidate"])
        for window in mine:
            assert window["h1"] == early[(sf, window["w"])]["h1"]


def check_records():
    assert model.fsk_record(3, 2, 0x12345678) == 0x1300000212345678
    assert model.dsss_record(1, 30, 7) == 0x2100001E00000007
    word = model.chirp_record(9, 300, 0x1FFFF, 0xABCD)
    assert word == 0x32FFFF2C0000ABCD
    fields = model.decode_record(word)
    assert fields["sf"] == 9 and fields["bin"] == 300 and fields["peak_high"] == 0x7FFF


def check_agc():
    gains = {1: 1.0, 2: 1.5, 3: 2.0, 4: 2.06, 5: 3.0, 6: 3.1, 7: 6.0}
    for state, threshold, code in model.GAIN_STEPS:
        assert code == round(80 * math.log10(gains[state]))
    assert model.agc_state(2683044)[0] == 1 and model.agc_state(2683043)[0] == 2
    assert model.agc_state(168099)[0] == 7

    # peak window is positions 16 to 60
    samples = [(10, 0)] * 64
    samples[15] = (2000, 0)
    samples[61] = (2000, 0)
    assert model.agc(samples, [0] * 64, 64) == [(60, 62)]
    samples[60] = (1700, 0)
    assert model.agc(samples, [0] * 64, 64) == []

    # a new frame and an idle gap both start with state 1
    samples = [(100, 0)] * 100
    flags = [0] * 100
    assert model.agc(samples, flags, 64) == [(60, 62), (64, 0)]
    flags[70] = 1
    assert model.agc(samples, flags, 100) == [(60, 62), (70, 0)]
    assert model.agc(samples, flags, 10) == [(60, 62), (64, 0)]


def check_dsss_code():
    assert model.dsss_code() == 0xE077AE6C
    wave = gen_cases.dsss_wave(3)
    carrier = np.exp(2j * np.pi * gen_cases.IF_FREQ * np.arange(len(wave)) / gen_cases.ADC_RATE)
    signal = 1000 * wave * carrier
    samples = [(int(round(v.real)), int(round(v.imag))) for v in signal]
    samples = samples[:len(samples) // 8 * 8]
    freq = model.freq_disc(model.chan_filter(model.mixer(samples, gen_cases.NCO_INC)))
    best = max(matches for _, _, matches, _ in model.dsss_trace(freq, 0, 0, model.dsss_code()))
    # odd chips on I instead of even ones would invert every sign
    swapped = max(matches for _, _, matches, _ in
                  model.dsss_trace(freq, 0, 0, ~model.dsss_code() & 0xFFFFFFFF))
    assert best == 32 and swapped < 28, (best, swapped)


def fsk_detections(lengths):
    found = 0
    for offset in range(0, 96, 8):
        case = gen_cases.Case("fsk", seed=offset, noise=20.0)
        case.gap(400 + offset)
        gen_cases.add_lane_burst(case, 0, preamble=16, resume=False)
        case.gap(400)
        adc = case.adc()
        freq = model.freq_disc(model.chan_filter(model.mixer([(i, q) for _, i, q in adc], gen_cases.NCO_INC)))
        cfg = {"step": model.fsk_step(100e3), "sync": gen_cases.SYNC_WORDS[0], "maxerr": 3}
        found += len(model.fsk_lane(freq, cfg, lengths)) > 0
    return found


def check_timing_recovery():
    # the opposite assignment of 7 and 9 pushes decisions onto the symbol edges
    assert fsk_detections((7, 9)) == 12
    assert fsk_detections((9, 7)) == 0


EXPECTED = {
    "workload": {"fsk": set(range(gen_cases.LANES)), "dsss": 1, "chirp": {7, 8, 9}},
    "agc": {"fsk": set(), "dsss": 0, "chirp": set()},
    "fsk_only": {"fsk": {0, 1}, "dsss": 0, "chirp": set()},
    "dsss_only": {"fsk": set(), "dsss": 1, "chirp": set()},
    "dsss_slow": {"fsk": set(), "dsss": 1, "chirp": set()},
    "chirp_sf7": {"fsk": set(), "dsss": 0, "chirp": {7}},
    "chirp_d1": {"fsk": set(), "dsss": 0, "chirp": {7, 8}},
    "chirp_tail": {"fsk": set(), "dsss": 0, "chirp": {8}},
    "chirp_full_d1": {"fsk": set(), "dsss": 0, "chirp": {7, 8, 9}},
    "chirp_full_d2": {"fsk": set(), "dsss": 0, "chirp": {7, 8}},
    "chirp_full_d4": {"fsk": set(), "dsss": 0, "chirp": {7}},
    "chirp_std_d2": {"fsk": set(), "dsss": 0, "chirp": {7, 8}},
    "power_sf_d2": {"fsk": set(), "dsss": 0, "chirp": {7, 8, 9}},
    "power_sf_d4": {"fsk": set(), "dsss": 0, "chirp": {7, 8, 9}},
    "power_reset": {"fsk": set(), "dsss": 0, "chirp": set()},
    "freq_near_zero": {"fsk": {0, 1}, "dsss": 16, "chirp": set()},
}


def check_cases():
    lines = []
    for build in gen_cases.CASES:
        case = build()
        adc = case.adc()
        result = model.run(case.model_input(adc))
        lanes = set()
        sfs = set()
        dsss = 0
        for word in result["events"]:
            fields = model.decode_record(word)
            if fields["kind"] == model.KIND_FSK:
                lanes.add(fields["unit"])
            elif fields["kind"] == model.KIND_DSSS:
                dsss += 1
            else:
                sfs.add(fields["sf"])
        expected = EXPECTED[case.name]
        assert lanes == expected["fsk"], (case.name, lanes)
        assert sfs == expected["chirp"], (case.name, sfs)
        assert (dsss > 0) == (expected["dsss"] > 0), (case.name, dsss)
        if case.name == "chirp_tail":
            # the record's window closes with the last channel sample of the case
            assert model.record_index(result["events"][-1]) == len(result["chan"]) - 1
        if case.name == "freq_near_zero":
            # during the carrier over two in five frequencies lie within 9 units of 0
            # (1,015 of 1,980), and every hold-off of the correlator gives a record
            tone = result["freq"][60:2040]
            near = sum(1 for value in tone if abs(value) <= 9)
            assert 5 * near >= 2 * len(tone), (case.name, near, len(tone))
            assert dsss == expected["dsss"], (case.name, dsss)
        lines.append(gen_cases.summary(case.name, adc, result))
    return lines


def check_committed():
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for build in gen_cases.CASES:
            case = build()
            adc = case.adc()
            result = model.run(case.model_input(adc))
            gen_cases.write_case(case, result, adc, os.path.join(scratch, case.name))
            names = ["meta.hex", "regs.hex", "adc.hex", "chan.hex", "events.hex", "agc.hex"]
            if case.history:
                names.append("hist.hex")
            if case.enabled_at:
                names.append("enable.hex")
            for name in names:
                assert filecmp.cmp(os.path.join(scratch, case.name, name),
                                   os.path.join(committed, case.name, name), shallow=False), (case.name, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad-tap", action="store_true",
                        help="load h[8] and h[23] as 36 instead of 63 to show that the filter check fails")
    args = parser.parse_args()

    if args.bad_tap:
        model.FILTER_TAPS[8] = model.FILTER_TAPS[23] = 36
    print("filter: stop band worst %.1f dB" % check_filter())
    print("cordic: worst error %.2f units" % check_cordic())
    check_table()
    print("fft: worst error %.2f LSB against numpy / N" % check_fft())
    check_peak_rule()
    check_dechirp()
    check_records()
    check_late_enable()
    check_agc()
    check_dsss_code()
    print("dsss: code 0x%08X gives 32 of 32 on the synthetic preamble" % model.dsss_code())
    check_timing_recovery()
    print("fsk: 12 of 12 timing offsets detected, none with 7 and 9 swapped")
    for line in check_cases():
        print(line)
    check_committed()
    print("committed cases match the generator")
    print("PASS")


if __name__ == "__main__":
    main()
