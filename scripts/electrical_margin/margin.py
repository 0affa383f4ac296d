import argparse
import math
import re
import sys

import liberty

AGREEMENT = 0.005


class Problem(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Problem(f"cannot read {path}: {error.strerror}") from None


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Problem(f"{where}: {text!r} is not a number") from None


def port_names(objects, where):
    names = []
    for group in re.findall(r"get_ports \{([^}]*)\}", objects):
        names.extend(group.split())
    rest = re.sub(r"get_ports \{[^}]*\}|\[list|[\[\]\s]", "", objects)
    if rest or not names:
        raise Problem(f"{where}: objects {objects!r} are not modeled")
    return names


def constraints(path):
    text = read(path).replace("\\\n", " ")
    design = {"slew": None, "capacitance": None}
    ports = {"slew": {}, "capacitance": {}}
    drivers = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        kind = {"set_max_transition": "slew", "set_max_capacitance": "capacitance"}.get(words[0])
        if kind:
            match = re.fullmatch(r"\S+\s+([-+.\deE]+)\s+(.+)", line.strip())
            if not match:
                raise Problem(f"{path}: {words[0]} with options is not modeled: {line.strip()}")
            value = number(match.group(1), path)
            if match.group(2).strip() == "[current_design]":
                design[kind] = value
            else:
                for name in port_names(match.group(2), path):
                    ports[kind][name] = value
        elif words[0] == "set_driving_cell":
            match = re.search(r"-lib_cell\s+\{?([^\s}]+)\}?\s.*-pin\s+\{?([^\s}]+)\}?\s.*?(\[.*)$", line)
            if not match:
                raise Problem(f"{path}: set_driving_cell is not modeled: {line.strip()}")
            for name in port_names(match.group(3), path):
                drivers[name] = (match.group(1), match.group(2))
    return design, ports, drivers


def check_report(path, kind):
    text = read(path)
    record = re.compile(rf"^Pin (\S+) [v^]\n[ \t]*max {kind}[ \t]+(-?[\d.]+)\n[ \t]*{kind}[ \t]+(-?[\d.]+)\n"
                        rf"-+\n[ \t]*Slack[ \t]+(-?[\d.]+) \((?:MET|VIOLATED)\)$", re.MULTILINE)
    records = {}
    for match in record.finditer(text):
        name, limit, value, slack = match.groups()
        if name in records:
            raise Problem(f"{path}: {name} is reported twice")
        records[name] = {"pin": name, "limit": float(limit), "value": float(value), "slack": float(slack)}
    rest = [line.strip() for line in record.sub("", text).splitlines() if line.strip()]
    if rest[:1] != [f"max {kind}"]:
        raise Problem(f"{path}: no max {kind} section")
    if len(rest) > 1:
        raise Problem(f"{path}: unparsed line {rest[1]!r}")
    if not records:
        raise Problem(f"{path}: no pin checked")
    return records, min(records.values(), key=lambda entry: entry["slack"])


def unannotated(path):
    text = read(path)
    found = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", text, re.MULTILINE)
    counts = {kind: int(count) for count, kind in found}
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise Problem(f"{path}: annotation counts missing")
    listed = []
    section = None
    for line in text.splitlines():
        match = re.match(r"Found \d+ (unannotated|partially unannotated) drivers", line)
        if match:
            section = match.group(1)
        elif line.strip():
            if section is None:
                raise Problem(f"{path}: unparsed line {line.strip()!r}")
            if section == "unannotated":
                listed.append(line.strip())
    return counts, listed


def pins(path, expected):
    table = {}
    for line_number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 7 or fields[0] not in ("pin", "port"):
            raise Problem(f"{where}: unparsed line {line!r}")
        kind, name, cell, port, direction, slew, load = fields
        record = {"kind": kind, "name": name, "cell": cell, "port": port, "direction": direction,
                  "slew": number(slew, where)}
        if not math.isfinite(record["slew"]):
            raise Problem(f"{where}: {name} has no slew")
        record["driver"] = load != "-"
        record["connected"] = load != "none"
        record["load"] = number(load, where) if load not in ("-", "none") else 0.0
        table[name] = record
    if len(table) != expected:
        raise Problem(f"{path}: {len(table)} pins against {expected} in the session")
    return table


def lookup(libraries, cell, port):
    for table, defaults in libraries:
        if (cell, port) in table:
            return table[cell, port], defaults
    return None, None


def session(directory, libraries):
    figures = {}
    for line in read(f"{directory}/sta_figures.txt").splitlines():
        words = line.split()
        if len(words) != 2:
            raise Problem(f"{directory}/sta_figures.txt: unparsed line {line!r}")
        figures[words[0]] = number(words[1], f"{directory}/sta_figures.txt")
    for key in ("slew_slack_limit", "capacitance_slack_limit", "pins"):
        if key not in figures:
            raise Problem(f"{directory}/sta_figures.txt: no {key}")

    design, port_limits, driving = constraints(f"{directory}/constraints.sdc")
    netlist = pins(f"{directory}/pins.tsv", int(figures["pins"]))
    counts, listed = unannotated(f"{directory}/annotation.txt")
    if counts["partially unannotated"]:
        raise Problem(f"{directory}: {counts['partially unannotated']} drivers partially annotated")
    for name in listed:
        record = netlist.get(name)
        if record is None or record["connected"]:
            raise Problem(f"{directory}: driver {name} has a net but no parasitics")

    unknown = set()
    for record in netlist.values():
        limit = {"slew": [], "capacitance": []}
        for kind in limit:
            if design[kind] is not None:
                limit[kind].append(design[kind])
        if record["kind"] == "port":
            for kind in limit:
                if record["name"] in port_limits[kind]:
                    limit[kind].append(port_limits[kind][record["name"]])
            source = driving.get(record["name"]) if record["direction"] == "input" else None
        else:
            source = (record["cell"], record["port"])
        if source:
            entry, defaults = lookup(libraries, *source)
            if entry is None:
                unknown.add(source)
            else:
                transition = entry.get("max_transition", defaults.get("max_transition"))
                if transition is not None:
                    limit["slew"].append(transition)
                capacitance = entry.get("max_capacitance")
                if capacitance is None and entry.get("direction") in ("output", "inout"):
                    capacitance = defaults.get("max_capacitance")
                if capacitance is not None:
                    limit["capacitance"].append(capacitance)
        record["slew_limit"] = min(limit["slew"]) if limit["slew"] else None
        driver_limit = min(limit["capacitance"]) if limit["capacitance"] else None
        record["capacitance_limit"] = driver_limit if record["driver"] else None
    if unknown:
        sample = ", ".join("/".join(source) for source in sorted(unknown)[:3])
        raise Problem(f"{directory}: no Liberty pin for {sample}")

    # The ratio that sta::max_slew_check_slack_limit gives belongs to the pin
    # of least slack, which need not have the highest ratio, so every pin of
    # sta's full report is compared instead. Its checks also leave out the
    # drivers of constant nets (tie cells, and the scan_en and test_mode
    # trees under case analysis), which are judged here all the same.
    result = {}
    for kind, value_key in (("slew", "slew"), ("capacitance", "load")):
        records, least = check_report(f"{directory}/sta_{kind}.txt", kind)
        mismatches = []
        for name, checked in records.items():
            record = netlist.get(name)
            if record is None:
                raise Problem(f"{directory}: sta checks {name}, which is not in the pin list")
            mine = record[f"{kind}_limit"]
            if mine is None or abs(mine - checked["limit"]) > 1e-6 + 1e-5 * checked["limit"]:
                mismatches.append(f"{name} limit {mine} against sta's {checked['limit']}")
            elif abs(record[value_key] - checked["value"]) > 2e-6 + 1e-5 * checked["value"]:
                mismatches.append(f"{name} {kind} {record[value_key]} against sta's {checked['value']}")
        if mismatches:
            raise Problem(f"{directory}: {len(mismatches)} pins disagree with sta's {kind} check, "
                          f"first {mismatches[0]}")

        judged = [(record[value_key] / record[f"{kind}_limit"], name)
                  for name, record in netlist.items()
                  if record[f"{kind}_limit"] and (kind == "slew" or record["driver"])]
        if not judged:
            raise Problem(f"{directory}: no pin has a {kind} limit")
        ratio, name = max(judged)
        own_on_sta = max(ratio for ratio, name in judged if name in records)
        sta_worst = max(checked["value"] / checked["limit"] for checked in records.values())
        if abs(own_on_sta - sta_worst) > AGREEMENT:
            raise Problem(f"{directory}: worst {kind} ratio {100 * own_on_sta:.1f}% against "
                          f"sta's {100 * sta_worst:.1f}%")
        sta_least = 1.0 - figures[f"{kind}_slack_limit"]
        record = netlist[least["pin"]]
        own_least = record[value_key] / record[f"{kind}_limit"]
        if abs(own_least - sta_least) > AGREEMENT:
            raise Problem(f"{directory}: {kind} at sta's pin of least slack {least['pin']} is "
                          f"{100 * own_least:.1f}% against sta's {100 * sta_least:.1f}%")
        beyond = [entry for entry in judged if entry[1] not in records]
        result[kind] = {
            "pin": name, "value": netlist[name][value_key], "limit": netlist[name][f"{kind}_limit"],
            "ratio": ratio, "sta": sta_worst, "least_pin": least["pin"], "least": sta_least,
            "checked": len(records), "beyond": len(beyond),
            "beyond_worst": max(beyond) if beyond else None,
        }
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--header", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--swap-liberty", action="append", default=[])
    parser.add_argument("sessions", nargs="+", help="corner:mode:directory")
    arguments = parser.parse_args()
    swaps = dict(swap.split("=", 1) for swap in arguments.swap_liberty)

    rows = []
    problems = []
    cache = {}
    for item in arguments.sessions:
        corner, mode, directory = item.split(":", 2)
        try:
            libraries = []
            for path in read(f"{directory}/liberty.txt").split():
                path = swaps.get(path, path)
                if path not in cache:
                    try:
                        cache[path] = liberty.limits(path)
                    except liberty.LibertyError as error:
                        raise Problem(str(error)) from None
                libraries.append(cache[path])
            rows.append((corner, mode, session(directory, libraries)))
        except Problem as problem:
            problems.append(f"{corner} {mode}: {problem}")

    limit = arguments.limit / 100.0
    lines = list(arguments.header)
    lines.append("")
    lines.append(f"{'corner':6} {'mode':5} {'worst slew pin':40} {'slew ns':>8} {'limit':>7} {'ratio':>6}   "
                 f"{'worst capacitance pin':40} {'cap fF':>7} {'limit':>7} {'ratio':>6}")
    for corner, mode, result in rows:
        slew, cap = result["slew"], result["capacitance"]
        lines.append(f"{corner:6} {mode:5} {slew['pin']:40} {slew['value']:8.4f} {slew['limit']:7.4f} "
                     f"{100 * slew['ratio']:5.1f}%   {cap['pin']:40} {1000 * cap['value']:7.2f} "
                     f"{1000 * cap['limit']:7.2f} {100 * cap['ratio']:5.1f}%")
    lines.append("")
    lines.append("sta's own figures: worst ratio over the pins it checks, and the ratio at its pin of least slack")
    lines.append(f"{'corner':6} {'mode':5} {'slew':>6} {'least slack pin':40} {'ratio':>6}   "
                 f"{'cap':>6} {'least slack pin':40} {'ratio':>6}")
    for corner, mode, result in rows:
        slew, cap = result["slew"], result["capacitance"]
        lines.append(f"{corner:6} {mode:5} {100 * slew['sta']:5.1f}% {slew['least_pin']:40} "
                     f"{100 * slew['least']:5.1f}%   {100 * cap['sta']:5.1f}% {cap['least_pin']:40} "
                     f"{100 * cap['least']:5.1f}%")
    lines.append("")
    for corner, mode, result in rows:
        for kind in ("slew", "capacitance"):
            entry = result[kind]
            if entry["beyond"]:
                worst = entry["beyond_worst"]
                lines.append(f"{corner} {mode}: {entry['checked']} pins in sta's {kind} check, and {entry['beyond']} "
                             f"that it leaves out (worst {100 * worst[0]:.1f}% at {worst[1]})")
            else:
                lines.append(f"{corner} {mode}: {entry['checked']} pins in sta's {kind} check")
    for problem in problems:
        lines.append(f"problem: {problem}")

    if problems:
        more = f" ({len(problems)} problems in all)" if len(problems) > 1 else ""
        verdict = f"ELECTRICAL MARGIN FAIL {problems[0]}{more}"
        passed = False
    else:
        worst = {}
        for kind in ("slew", "capacitance"):
            worst[kind] = max(((result[kind]["ratio"], result[kind]["pin"], corner)
                               for corner, mode, result in rows), key=lambda entry: entry[0])
        passed = all(entry[0] <= limit for entry in worst.values())
        slew, cap = worst["slew"], worst["capacitance"]
        verdict = (f"ELECTRICAL MARGIN {'PASS' if passed else 'FAIL'} "
                   f"worst slew {100 * slew[0]:.1f}% ({slew[1]}, {slew[2]}), "
                   f"worst cap {100 * cap[0]:.1f}% ({cap[1]}, {cap[2]})")
    lines.append("")
    lines.append(verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
