#!/usr/bin/env python3
"""Cells, cell area and flip-flops of every unit of jessore_pdet, from a
netlist that the flow's synthesis wrote with the hierarchy kept.

usage: unit_size.py NETLIST LIBERTY [--flat-stat SYNTH_STAT] [--csv OUT]

The netlist is Yosys's structural Verilog (one module per kept instance).
Every instance of the top is one unit; its cells are counted through all
of its submodules. Buffers (sg13g2_buf_*) are counted apart, since the
floorplan step removes the ones that ABC inserted, and SRAM macros are
counted apart from the standard cells. A cell type that the Liberty file
does not list stops the script.
"""
import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dfrbp|dllrq|dlhq|dlhrq|dllq)_")
GATE = re.compile(r"^sg13g2_s?lgcp_")
BUF = re.compile(r"^sg13g2_buf_")
MUX = re.compile(r"^sg13g2_mux[24]_")
XOR = re.compile(r"^sg13g2_x(n)?or[23]_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")


def read_liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    """modules: name -> list of (type, instance)"""
    modules = {}
    current = None
    text = open(path).read()
    # drop comments and attributes
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statements = text.split(";")
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        match = re.match(r"^module\s+(\\\S+|\S+?)\s*\(", words)
        if match:
            current = match.group(1).lstrip("\\")
            modules[current] = []
            continue
        if words.startswith("endmodule"):
            rest = words[len("endmodule"):].strip()
            current = None
            match = re.match(r"^module\s+(\\\S+|\S+?)\s*\(", rest)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
            continue
        if current is None:
            continue
        if re.match(r"^(input|output|inout|wire|reg|assign)\b", words):
            continue
        match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", words)
        if match:
            modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
        else:
            sys.exit(f"unit_size: unparsed statement in {current}: {words[:120]}")
    return modules


def classify(cell):
    if FLOP.match(cell):
        return "flops"
    if GATE.match(cell):
        return "clock gates"
    if BUF.match(cell):
        return "buffers"
    if MUX.match(cell):
        return "mux"
    if XOR.match(cell):
        return "xor"
    if TIE.match(cell):
        return "ties"
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    return "other"


def totals(module, modules, areas, memo):
    if module in memo:
        return memo[module]
    count = collections.Counter()
    area = collections.Counter()
    for cell, _ in modules[module]:
        if cell in modules:
            sub_count, sub_area = totals(cell, modules, areas, memo)
            count.update(sub_count)
            area.update(sub_area)
            continue
        if cell not in areas:
            sys.exit(f"unit_size: cell {cell} is neither a module of the netlist nor a Liberty cell")
        kind = classify(cell)
        count[kind] += 1
        area[kind] += areas[cell]
    memo[module] = (count, area)
    return memo[module]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top", default="jessore_pdet")
    parser.add_argument("--csv")
    args = parser.parse_args()

    areas = {}
    for path in args.liberty:
        for cell, value in read_liberty_areas(path).items():
            areas.setdefault(cell, value)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_size: no module {args.top} in {args.netlist}")

    memo = {}
    rows = []
    top_count = collections.Counter()
    top_area = collections.Counter()
    groups = collections.OrderedDict()
    for cell, instance in modules[args.top]:
        if cell in modules:
            unit = re.sub(r"\.u_(gate|sync)[a-z_]*$", "", instance)
            groups.setdefault(unit, []).append(cell)
        else:
            kind = classify(cell)
            if cell not in areas:
                sys.exit(f"unit_size: unknown cell {cell} at the top")
            top_count[kind] += 1
            top_area[kind] += areas[cell]
    for unit, cells in groups.items():
        count = collections.Counter()
        area = collections.Counter()
        for cell in cells:
            c, a = totals(cell, modules, areas, memo)
            count.update(c)
            area.update(a)
        rows.append((unit, count, area))
    rows.append(("(top glue)", top_count, top_area))

    kinds = ["flops", "clock gates", "mux", "xor", "other", "ties"]
    header = ["unit", "cells", "cell_area_um2", "flops", "flop_area_um2", "mux", "xor",
              "other", "buffers", "srams"]
    out = []
    for unit, count, area in rows:
        cells = sum(count[k] for k in kinds)
        cell_area = sum(area[k] for k in kinds)
        out.append([unit, cells, round(cell_area, 1), count["flops"], round(area["flops"], 1),
                    count["mux"], count["xor"], count["other"], count["buffers"], count["sram"]])
    total = ["total", sum(r[1] for r in out), round(sum(r[2] for r in out), 1), sum(r[3] for r in out),
             round(sum(r[4] for r in out), 1), sum(r[5] for r in out), sum(r[6] for r in out),
             sum(r[7] for r in out), sum(r[8] for r in out), sum(r[9] for r in out)]
    out.append(total)
    writer = csv.writer(open(args.csv, "w", newline="") if args.csv else sys.stdout)
    writer.writerow(header)
    writer.writerows(out)


if __name__ == "__main__":
    main()
