#!/usr/bin/env python3
"""Operators and registers of every unit, from Yosys's coarse netlist
(read, proc, opt, wreduce, alumacc, memory -nomap; written as JSON), to
name what makes a unit large: register bits, register arrays, multipliers,
adders and mux bits.

usage: rtl_ops.py COARSE.json [--top jessore_pdet] [--csv OUT]
"""
import argparse
import csv
import json
import re
import sys

DFF = re.compile(r"^\$(a|s)?(dff|dffe|sdffe|sdffce|adffe|sdff|aldff|aldffe|dffsr|dffsre)$")


def width(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if isinstance(value, str) else int(value)


def summarise(module, modules, memo):
    if module in memo:
        return memo[module]
    out = {"register bits": 0, "array bits": 0, "multipliers": 0, "multiplier bits": 0,
           "adders": 0, "adder bits": 0, "mux bits": 0}
    for cell in modules[module]["cells"].values():
        kind = cell["type"]
        if kind in modules:
            sub = summarise(kind, modules, memo)
            for key in out:
                out[key] += sub[key]
        elif DFF.match(kind) or kind in ("$dff", "$adff"):
            out["register bits"] += width(cell, "WIDTH")
        elif kind in ("$mem_v2", "$mem"):
            out["array bits"] += width(cell, "WIDTH") * width(cell, "SIZE")
        elif kind == "$mul":
            out["multipliers"] += 1
            out["multiplier bits"] += width(cell, "A_WIDTH") * width(cell, "B_WIDTH")
        elif kind == "$macc_v2" or kind == "$macc":
            # a multiply-accumulate: count its products from the config
            # A_WIDTHS and B_WIDTHS hold one 16-bit field for each product
            products = width(cell, "NPRODUCTS") if "NPRODUCTS" in cell["parameters"] else 0
            if products:
                a_widths = cell["parameters"]["A_WIDTHS"]
                b_widths = cell["parameters"]["B_WIDTHS"]
                for k in range(products):
                    a = int(a_widths[len(a_widths) - 16 * (k + 1):len(a_widths) - 16 * k], 2)
                    b = int(b_widths[len(b_widths) - 16 * (k + 1):len(b_widths) - 16 * k], 2)
                    out["multipliers"] += 1
                    out["multiplier bits"] += a * b
            else:
                out["adders"] += 1
                out["adder bits"] += width(cell, "Y_WIDTH")
        elif kind in ("$alu", "$add", "$sub"):
            out["adders"] += 1
            out["adder bits"] += width(cell, "Y_WIDTH")
        elif kind == "$mux":
            out["mux bits"] += width(cell, "WIDTH")
        elif kind == "$pmux":
            out["mux bits"] += width(cell, "WIDTH") * width(cell, "S_WIDTH")
    memo[module] = out
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--top", default="jessore_pdet")
    parser.add_argument("--csv")
    args = parser.parse_args()
    modules = json.load(open(args.json))["modules"]
    if args.top not in modules:
        sys.exit(f"rtl_ops: no module {args.top}")
    memo = {}
    rows = []
    groups = {}
    for name, cell in modules[args.top]["cells"].items():
        if cell["type"] in modules:
            unit = re.sub(r"\.u_(gate|sync)[a-z_]*$", "", name.lstrip("\\"))
            groups.setdefault(unit, []).append(cell["type"])
    header = ["unit", "register bits", "array bits", "multipliers", "multiplier bits", "adders",
              "adder bits", "mux bits"]
    for unit in sorted(groups):
        total = dict.fromkeys(header[1:], 0)
        for module in groups[unit]:
            for key, value in summarise(module, modules, memo).items():
                total[key] += value
        rows.append([unit] + [total[key] for key in header[1:]])
    writer = csv.writer(open(args.csv, "w", newline="") if args.csv else sys.stdout)
    writer.writerow(header)
    writer.writerows(rows)


if __name__ == "__main__":
    main()
