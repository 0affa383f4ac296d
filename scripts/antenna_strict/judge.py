#!/usr/bin/env python3
"""Judges the report of the strict antenna deck (scripts/antenna_strict/run.sh).

usage: judge.py REPORT.lyrdb [INSTANCES.txt]

Every item of a category Ant.b_<metal> or Ant.d_<via> is a gate whose
cumulative ratio at that layer reaches the rule's limit; the ratio is read
from the item's values and the limit from the category's description. An
item up to ALLOWANCE times the limit is listed but passes; any item above
it, and any item of another category, fails. INSTANCES (name, master and
box in um a line, from instances.tcl) names the instance under each gate.
A report that cannot be read, or an item without its ratio, fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

ALLOWANCE = 1.1

RATIO_NAMES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print("ANTENNA STRICT FAIL: %s" % message)
    sys.exit(1)


def load_instances(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                continue
            name, master = fields[0], fields[1]
            x1, y1, x2, y2 = (float(v) for v in fields[2:])
            boxes.append((x1, y1, x2, y2, name, master))
    return boxes


def instance_at(boxes, x, y):
    best = None
    for x1, y1, x2, y2, name, master in boxes:
        if x1 <= x <= x2 and y1 <= y <= y2:
            area = (x2 - x1) * (y2 - y1)
            if best is None or area < best[0]:
                best = (area, "%s (%s)" % (name, master))
    return best[1] if best else "-"


def main():
    if len(sys.argv) < 2:
        fail("no report given")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail("report %s cannot be read: %s" % (sys.argv[1], error))
    boxes = load_instances(sys.argv[2]) if len(sys.argv) > 2 else []

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description", ""))
        if match:
            limits[name] = float(match.group(1))

    rows = []
    other = 0
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                points = [tuple(float(v) for v in p.split(",")) for p in text[10:-1].split(";")]
                polygon = points
        kind = re.match(r"Ant\.[bd]_(\w+)$", category)
        if not kind:
            other += 1
            rows.append((float("inf"), category, None, None, polygon))
            continue
        layer = kind.group(1)
        if layer not in RATIO_NAMES or RATIO_NAMES[layer] not in values or category not in limits:
            fail("item of %s without its ratio or limit" % category)
        rows.append((values[RATIO_NAMES[layer]], category, limits[category], layer, polygon))

    over = [row for row in rows if row[2] is None or row[0] > ALLOWANCE * row[2]]
    rows.sort(key=lambda row: -row[0])
    for ratio, category, limit, layer, polygon in rows:
        where = "-"
        if polygon:
            x = sum(p[0] for p in polygon) / len(polygon)
            y = sum(p[1] for p in polygon) / len(polygon)
            where = "%.2f %.2f %s" % (x, y, instance_at(boxes, x, y) if boxes else "")
        verdict = "over" if limit is None or ratio > ALLOWANCE * limit else "within %.0f%%" % (100 * ALLOWANCE)
        print("%-18s %10s %8s  %-10s %s" % (category, "%.1f" % ratio if limit else "-",
                                            "%.0f" % limit if limit else "-", verdict, where))
    def gates(selected):
        return len({tuple(row[4]) if row[4] else id(row) for row in selected})
    summary = "%d gates at or over a limit (%d items), %d over %.0f%% of it, %d items of other rules" % (
        gates(rows), len(rows), gates([row for row in over if row[2] is not None]), 100 * ALLOWANCE, other)
    if over:
        print("ANTENNA STRICT FAIL: %s" % summary)
        sys.exit(1)
    print("ANTENNA STRICT PASS: %s" % summary)


if __name__ == "__main__":
    main()
