#!/usr/bin/env python3
"""Own routed timing beside sign-off's, per mode and corner."""
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def own_figures(folder, mode, period, corner):
    report = Path(folder) / f"timing_{mode}_{period}_{corner}.txt"
    text = report.read_text()
    match = re.search(rf"^{corner} +setup wns +(\S+) tns +\S+ +hold wns +(\S+) tns", text, re.M)
    if not match:
        raise SystemExit(f"timing compare: no slack line in {report}")
    return float(match.group(1)), float(match.group(2))


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: timing_compare.py REVISION OWN_CHECKS_DIR SIGNOFF_REPORT_JSON PERIOD")
    revision, folder, report, period = sys.argv[1:]
    figures = json.loads(Path(report).read_text())["figures"]
    print(f"{'revision':8} {'mode':5} {'corner':6} {'own setup':>9} {'sign-off':>9} {'diff':>7} "
          f"{'own hold':>9} {'sign-off':>9} {'diff':>7}")
    for mode, clock in (("func", period), ("shift", "20.0")):
        for corner, name in CORNERS.items():
            setup, hold = own_figures(folder, mode, clock, corner)
            keys = [f"{side}_slack_{mode}_{name}_ns" for side in ("setup", "hold")]
            if any(key not in figures for key in keys):
                raise SystemExit(f"timing compare: {report} has no {' or '.join(keys)}")
            signoff_setup, signoff_hold = (figures[key] for key in keys)
            setup_diff = 1000 * (setup - signoff_setup)
            hold_diff = 1000 * (hold - signoff_hold)
            mark = " over 20 ps" if max(abs(setup_diff), abs(hold_diff)) > 20 else ""
            print(f"{revision:8} {mode:5} {corner:6} {setup:9.3f} {signoff_setup:9.3f} {setup_diff:+5.0f}ps "
                  f"{hold:9.3f} {signoff_hold:9.3f} {hold_diff:+5.0f}ps{mark}")


main()
