#!/usr/bin/env python3
"""Own routed timing beside sign-off's, per mode and corner.

The own figures are routed-timing reports (scripts/routed_timing.tcl):
those of scripts/own_checks.sh (timing_MODE_PERIOD_CORNER.txt) or, with
the prefix 6_, those of 'make routed-timing' on the flow's own extraction
(6_timing_MODE_PERIOD_CORNER.txt); sign-off's are the 'worst max' and
'worst min' lines of its sta.tsv for that mode and corner. A difference
above 20 ps is marked. Any missing report or line fails the script.
"""
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def own_figures(folder, mode, period, corner, prefix):
    report = Path(folder) / f"{prefix}timing_{mode}_{period}_{corner}.txt"
    if not report.is_file():
        raise SystemExit(f"timing compare: no report {report}")
    match = re.search(rf"^{corner} +setup wns +(\S+) tns +\S+ +hold wns +(\S+) tns", report.read_text(), re.M)
    if not match:
        raise SystemExit(f"timing compare: no slack line in {report}")
    return float(match.group(1)), float(match.group(2))


def signoff_figures(folder, mode, corner):
    table = Path(folder) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not table.is_file():
        raise SystemExit(f"timing compare: no table {table}")
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    if set(worst) != {"max", "min"}:
        raise SystemExit(f"timing compare: {table} lacks a worst max or min line")
    return worst["max"], worst["min"]


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit("usage: timing_compare.py REVISION REPORT_DIR SIGNOFF_OUT PERIOD [PREFIX]")
    revision, own, signoff, period = sys.argv[1:5]
    prefix = sys.argv[5] if len(sys.argv) == 6 else ""
    print(f"{'revision':8} {'mode':5} {'corner':6} {'own setup':>9} {'sign-off':>9} {'diff':>7} "
          f"{'own hold':>9} {'sign-off':>9} {'diff':>7}")
    for mode, clock in (("func", period), ("shift", "20.0")):
        for corner in CORNERS:
            setup, hold = own_figures(own, mode, clock, corner, prefix)
            signoff_setup, signoff_hold = signoff_figures(signoff, mode, corner)
            setup_diff = 1000 * (setup - signoff_setup)
            hold_diff = 1000 * (hold - signoff_hold)
            mark = " over 20 ps" if max(abs(setup_diff), abs(hold_diff)) > 20 else ""
            print(f"{revision:8} {mode:5} {corner:6} {setup:9.3f} {signoff_setup:9.3f} {setup_diff:+5.0f}ps "
                  f"{hold:9.3f} {signoff_hold:9.3f} {hold_diff:+5.0f}ps{mark}")


main()
