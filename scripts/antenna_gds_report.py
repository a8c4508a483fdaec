#!/usr/bin/env python3
"""Summary of an antenna report that scripts/antenna_gds.sh wrote.

Usage: antenna_gds_report.py REPORT GDS TOPCELL MINUTES

Prints each rule's violations and the gates over a limit, each at the
lowest layer where it is over, with its cumulative ratio. The copy of the
deck reads a cumulative metal ratio up to a tenth over the limit of 200
where the rule holds, so a gate over 200 and at most STAND_RATIO (220)
on the metal rules (Ant.b) is listed as standing. The script exits with 1
on any other violation, and on a report that is missing, cannot be read or
lacks the categories of the layers' rules.
"""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
# Categories that every run of the deck defines, violations or none
REQUIRED = ["Ant.a", "Ant.c"] + [
    f"Ant.{rule}_{layer}"
    for rule in ("b", "e")
    for layer in LAYERS
]
SHOWN = 40
STAND_RATIO = 220.0
# Rules from the lowest layer up, and the property that holds each layer's
# cumulative ratio
ORDER = [f"Ant.{rule}_{layer}" for layer in LAYERS for rule in ("b", "e")]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def name_of(text):
    return (text or "").strip().strip("'")


def main():
    if len(sys.argv) != 5:
        print("usage: antenna_gds_report.py REPORT GDS TOPCELL MINUTES")
        return 1
    report, gds, topcell, minutes = sys.argv[1:]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_gds: cannot read {report}: {error}")
        return 1

    categories = []
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None:
            categories.append(name_of(name.text))
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        print(f"antenna_gds: {report} lacks the categories {', '.join(missing)}")
        return 1

    items = root.find("items")
    counts = {}
    gates = {}
    for item in ([] if items is None else items.findall("item")):
        category = name_of(item.findtext("category"))
        counts[category] = counts.get(category, 0) + 1
        place = None
        values = {}
        for value in item.iter("value"):
            text = name_of(value.text)
            match = re.match(r"polygon: \((.*)\)", text)
            if match and place is None:
                points = [tuple(float(c) for c in p.split(",")) for p in match.group(1).split(";")]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        if place is None:
            print(f"antenna_gds: an item of {category} has no polygon")
            return 1
        place = (name_of(item.findtext("cell")),) + place
        rank = ORDER.index(category) if category in ORDER else len(ORDER)
        ratio = values.get(CUMULATIVE.get(category.split("_", 1)[-1], ""), None)
        # The lowest rule over, its ratio, the highest metal ratio over, and
        # whether a rule other than a metal ratio is broken
        lowest, lowest_category, lowest_ratio, highest, other = gates.get(place, (len(ORDER) + 1, "", None, 0.0, False))
        if rank < lowest:
            lowest, lowest_category, lowest_ratio = rank, category, ratio
        if category.startswith("Ant.b_") and ratio is not None:
            highest = max(highest, ratio)
        else:
            other = True
        gates[place] = (lowest, lowest_category, lowest_ratio, highest, other)

    total = sum(counts.values())
    standing = {place: entry for place, entry in gates.items() if not entry[4] and entry[3] <= STAND_RATIO}
    over = len(gates) - len(standing)
    print(f"antenna_gds: {gds} ({topcell}), {minutes} min")
    print(f"antenna_gds: {len(categories)} rules read, {total} violations on {len(gates)} gates, "
          f"{len(standing)} of them at most {STAND_RATIO:.0f} (standing)")
    for category in categories:
        if counts.get(category):
            print(f"  {category}: {counts[category]}")
    if gates:
        print("gates, each at the lowest rule that it breaks, highest metal ratio first:")
        listed = sorted(gates.items(), key=lambda entry: -entry[1][3])
        for (cell, x, y), (_, category, ratio, highest, other) in listed[:SHOWN]:
            figure = f", cumulative ratio {ratio:.1f}" if ratio is not None else ""
            figure += f", at most {highest:.1f} higher up" if highest and highest != ratio else ""
            figure += "" if other or highest > STAND_RATIO else " (standing)"
            print(f"  gate at ({x:.2f}, {y:.2f}) um in {cell}: {category}{figure}")
        if len(listed) > SHOWN:
            print(f"  and {len(listed) - SHOWN} more")
    print("antenna_gds: " + ("PASS" if over == 0 else "FAIL"))
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
