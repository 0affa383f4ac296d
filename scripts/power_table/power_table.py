#!/usr/bin/env python3
"""Power by unit, idle power by part and register load duty, as tables."""

import argparse
import collections
import csv
import re
import sys

GATE_DOMAINS = {
    "u_power.u_gate_fe": "front end",
    "u_power.u_gate_disc": "discriminator",
    "u_power.u_gate_dsss": "DSSS correlator",
    "u_power.u_gate_replay": "replay controller",
    "u_power.u_gate_dechirp": "dechirper",
    "u_power.u_gate_fft": "FFT",
    "u_power.u_gate_peak": "peak finder",
    "u_power.u_gate_event": "event arbiter",
    "u_power.u_gate_regs": "register file",
    "clk": "always clocked (clk)",
    "apb_pclk": "APB (apb_pclk)",
}


def fail(message):
    print(f"POWER TABLE FAIL: {message}")
    sys.exit(1)


def domain_of(branch):
    if branch in GATE_DOMAINS:
        return GATE_DOMAINS[branch]
    match = re.match(r"u_power\.g_lane\[(\d+)\]\.u_gate_lane$", branch)
    if match:
        return f"FSK lane {match.group(1)}"
    # leaf gates below a unit gate keep the unit gate's domain
    return None


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        expected = {"instance", "master", "kind", "unit", "branch", "q_net", "total_w"}
        if not expected <= set(reader.fieldnames or []):
            fail(f"{path} lacks columns {sorted(expected - set(reader.fieldnames or []))}")
        for row in reader:
            try:
                row["total_w"] = float(row["total_w"])
            except ValueError:
                fail(f"{path}: unreadable power in {row}")
            rows.append(row)
    if not rows:
        fail(f"{path} has no instances")
    return rows


def group_name(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


def resolve_domains(rows):
    """Domain of every row: flops, srams and tree cells by branch, logic by unit."""
    gate_parent = {}
    for row in rows:
        if row["kind"] == "gate":
            gate_parent[row["instance"]] = row["branch"]

    def by_branch(branch):
        seen = 0
        while branch not in ("-", "") and seen < 20:
            domain = domain_of(branch)
            if domain:
                return domain
            branch = gate_parent.get(branch, "-")
            seen += 1
        return None

    unit_votes = collections.defaultdict(collections.Counter)
    for row in rows:
        if row["kind"] in ("flop", "macro"):
            domain = by_branch(row["branch"])
            row["domain"] = domain or "unclocked"
            unit_votes[row["unit"]][row["domain"]] += 1
    unit_domain = {unit: votes.most_common(1)[0][0] for unit, votes in unit_votes.items()}
    for row in rows:
        if row["kind"] == "gate" and row["instance"].startswith("u_power."):
            row["domain"] = "root gates"
        elif row["kind"] in ("clock", "gate"):
            row["domain"] = by_branch(row["branch"]) or "unclocked"
            if row["kind"] == "clock" and row["branch"] == "clk":
                row["domain"] = "clock trunk"
        elif row["kind"] == "logic":
            row["domain"] = unit_domain.get(row["unit"], "logic without register")
    return unit_domain


def vcd_change_duty(path, nets, clock_name):
    """Cycles in which any net of a group changes, over the cycles of the window."""
    ids = collections.defaultdict(list)
    clock_id = None
    depth = 0
    target_depth = None
    scopes = []
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode("ascii", "replace").strip()
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
                depth += 1
            elif line.startswith("$upscope"):
                scopes.pop()
                depth -= 1
            elif line.startswith("$var"):
                parts = line.split()
                if scopes[-1:] != ["dut"]:
                    continue
                name = parts[4]
                if len(parts) > 6 and parts[5].startswith("["):
                    name += parts[5]
                if name == clock_name:
                    clock_id = parts[3]
                if name in nets:
                    ids[parts[3]].append(nets[name])
            elif line.startswith("$enddefinitions"):
                break
        if clock_id is None:
            fail(f"no {clock_name} in the dut scope of {path}")
        cycle = 0
        clock_value = None
        last = {}
        counts = collections.Counter()
        for raw in handle:
            first = raw[:1]
            if first == b"#" or first == b"$":
                continue
            if first in (b"0", b"1", b"x", b"z"):
                code = raw[1:].strip().decode()
                value = first
            elif first == b"b":
                value, code = raw[1:].split()
                code = code.decode()
            else:
                continue
            if code == clock_id:
                if value == b"1" and clock_value == b"0":
                    cycle += 1
                clock_value = value
                continue
            for group in ids.get(code, ()):
                if last.get(group) != cycle:
                    last[group] = cycle
                    counts[group] += 1
    if cycle == 0:
        fail(f"no clock edges in {path}")
    return counts, cycle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="instance power in the workload window")
    parser.add_argument("--idle", required=True, help="instance power in the idle window")
    parser.add_argument("--vcd", required=True, help="activity of the workload window")
    parser.add_argument("--run", required=True, help="run that made the inputs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    workload = read_instances(args.workload)
    idle = read_instances(args.idle)
    if [row["instance"] for row in workload] != [row["instance"] for row in idle]:
        fail("the two windows list different instances")
    for row, quiet in zip(workload, idle):
        row["idle_w"] = quiet["total_w"]
    resolve_domains(workload)

    # register groups of eight bits or more
    groups = collections.defaultdict(list)
    for row in workload:
        if row["kind"] == "flop":
            groups[group_name(row["instance"])].append(row)
    wide = {name: members for name, members in groups.items() if len(members) >= 8}
    nets = {}
    for name, members in wide.items():
        for row in members:
            if row["q_net"]:
                nets[row["q_net"]] = name
    changes, cycles = vcd_change_duty(args.vcd, nets, "clk")
    missing = [name for name in wide if not any(row["q_net"] for row in wide[name])]
    if missing:
        fail(f"{len(missing)} register groups without an output net, {missing[:3]}")

    out = []
    total_workload = sum(row["total_w"] for row in workload)
    total_idle = sum(row["idle_w"] for row in workload)
    out.append(f".. generated by scripts/power_table/power_table.py from run {args.run}; do not edit")
    out.append("")

    # power by domain
    kinds = (("clock", "clock network"), ("flop", "sequential"), ("logic", "combinational"), ("macro", "SRAMs"))
    by_domain = collections.defaultdict(lambda: collections.Counter())
    flops_in = collections.Counter()
    for row in workload:
        kind = "clock" if row["kind"] in ("clock", "gate") else row["kind"]
        by_domain[row["domain"]][kind] += row["total_w"]
        by_domain[row["domain"]]["idle"] += row["idle_w"]
        if row["kind"] == "flop":
            flops_in[row["domain"]] += 1
    out.append(".. table:: Workload and idle power by clock domain (mW)")
    out.append("")
    header = ["domain", "flops"] + [label for _, label in kinds] + ["workload", "idle"]
    table = []
    for domain in sorted(by_domain, key=lambda name: -sum(by_domain[name][k] for k, _ in kinds)):
        values = by_domain[domain]
        table.append([domain, str(flops_in[domain])]
                     + [f"{1e3 * values[k]:.3f}" for k, _ in kinds]
                     + [f"{1e3 * sum(values[k] for k, _ in kinds):.3f}", f"{1e3 * values['idle']:.3f}"])
    sums = collections.Counter()
    for values in by_domain.values():
        sums.update(values)
    table.append(["total", str(sum(flops_in.values()))] + [f"{1e3 * sums[k]:.3f}" for k, _ in kinds]
                 + [f"{1e3 * total_workload:.3f}", f"{1e3 * total_idle:.3f}"])
    out += rst_table(header, table)

    # units inside the domains
    by_unit = collections.defaultdict(collections.Counter)
    for row in workload:
        if row["kind"] in ("flop", "logic", "macro"):
            by_unit[row["unit"]][row["kind"]] += row["total_w"]
            by_unit[row["unit"]]["flops"] += row["kind"] == "flop"
    out.append(".. table:: Workload power of each unit's registers, logic and SRAMs (mW)")
    out.append("")
    table = []
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name][k] for k in ("flop", "logic", "macro"))):
        values = by_unit[unit]
        table.append([unit, str(int(values["flops"])), f"{1e3 * values['flop']:.3f}",
                      f"{1e3 * values['logic']:.3f}", f"{1e3 * values['macro']:.3f}"])
    out += rst_table(["unit", "flops", "sequential", "combinational", "SRAMs"], table)

    # idle by part
    parts = collections.Counter()
    part_count = collections.Counter()
    always = collections.Counter()
    always_bits = collections.Counter()
    for row in workload:
        domain = row["domain"]
        if domain == "clock trunk":
            part = "clock trunk buffers"
        elif domain == "root gates":
            part = "root clock gates"
        elif domain == "always clocked (clk)" and row["kind"] == "flop":
            part = "always-clocked registers"
            always[group_name(row["instance"])] += row["idle_w"]
            always_bits[group_name(row["instance"])] += 1
        elif domain == "APB (apb_pclk)":
            part = "apb_pclk branch"
        elif row["kind"] == "macro":
            part = "SRAMs"
        elif row["kind"] == "logic":
            part = "logic"
        else:
            part = "gated branches"
        parts[part] += row["idle_w"]
        part_count[part] += 1
    out.append(".. table:: Idle power by part (mW)")
    out.append("")
    table = [[part, str(part_count[part]), f"{1e3 * value:.3f}"] for part, value in parts.most_common()]
    table.append(["total", str(sum(part_count.values())), f"{1e3 * total_idle:.3f}"])
    out += rst_table(["part", "cells", "idle"], table)

    out.append(".. table:: Always-clocked registers in idle (mW)")
    out.append("")
    table = [[name, str(always_bits[name]), f"{1e3 * value:.4f}"] for name, value in always.most_common()]
    out += rst_table(["register group", "bits", "idle"], table)

    # load duty
    out.append(f".. table:: Register groups of eight bits or more: share of the {cycles} workload cycles "
               "in which the group changes value, and their power (mW)")
    out.append("")
    table = []
    for name, members in sorted(wide.items(), key=lambda item: -sum(row["total_w"] for row in item[1])):
        table.append([name, str(len(members)), members[0]["domain"], f"{changes[name] / cycles:.3f}",
                      f"{1e3 * sum(row['total_w'] for row in members):.3f}"])
    out += rst_table(["register group", "bits", "domain", "change duty", "sequential"], table)

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"power table: {len(workload)} instances, workload {1e3 * total_workload:.3f} mW, "
          f"idle {1e3 * total_idle:.3f} mW, {len(wide)} register groups, {cycles} cycles")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = ["   " + rule,
             "   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["   " + rule, ""]
    return lines


if __name__ == "__main__":
    main()
