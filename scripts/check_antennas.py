#!/usr/bin/env python3
"""Antenna ratios on a layout, crediting a diode or driver only from the metal that joins it."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit's deck credits a diode anywhere on the net at every layer. These
# edits make each layer's ratio count only while no diode is joined at that
# layer, and judge every gate against the limit without a diode.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# The ratio tag that each cumulative category reads
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_TAGS = {f"Ant.b_{m}": t for m, t in zip(METALS, METAL_TAGS)}
RATIO_TAGS.update({f"Ant.d_{v}": t for v, t in zip(VIAS, VIA_TAGS)})

# Cumulative metal ratios up to this stand; above it they fail
METAL_STANDING = 220.0


def strict_deck(path):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(deck_dir, "antenna.drc")) as stream:
        text = stream.read()
    for old, new in DECK_EDITS:
        if text.count(old) != 1:
            sys.exit(f"error: the kit's antenna deck has {text.count(old)} copies of '{old}', expected one")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        sys.exit("error: the kit's antenna deck sets script_dir other than once")
    with open(path, "w") as stream:
        stream.write(text)


def read_items(report):
    """Items of the report: (category, limit, polygon, values)."""
    root = ElementTree.parse(report).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        if name and match:
            limits[name] = float(match.group(1))
    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = db.DPolygon.from_s(text[len("polygon: "):])
            else:
                match = re.match(r"\[#(\w+)\] float: (\S+)", text)
                if not match:
                    sys.exit(f"error: unparsed value in {category}: {text}")
                values[match.group(1)] = float(match.group(2))
        if polygon is None:
            sys.exit(f"error: an item of {category} has no polygon")
        items.append((category, limits.get(category), polygon, values))
    return items


def instance_names(def_path):
    """DEF components by master: [(x, y, name)] in micrometres."""
    names = {}
    units = 1000.0
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    names.setdefault(match.group(2), []).append(
                        (int(match.group(3)) / units, int(match.group(4)) / units, match.group(1)))
    return names


def owner(layout, top, names, point):
    """The smallest instance of the top cell that holds a point, as 'name (master)'.

    The seal ring and fill cells span the die, so the smallest box is the cell.
    """
    probe = db.DBox(point, point)
    found = min(top.each_overlapping_inst(probe), key=lambda instance: instance.dbbox().area(), default=None)
    if found is None:
        return "top cell"
    box = found.dbbox()
    master = found.cell.name
    name = "?"
    if names and master in names:
        name = min(names[master], key=lambda entry: abs(entry[0] - box.left) + abs(entry[1] - box.bottom))[2]
    return f"{name} ({master})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--work", required=True, help="folder for the deck, report and log")
    parser.add_argument("--def", dest="def_path", help="DEF of the layout, for instance names")
    args = parser.parse_args()

    # The deck resolves a relative report path from the layout's folder
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict_antenna.drc")
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    strict_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as stream:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                              "-rd", f"report={report}"], stdout=stream, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(report):
        sys.exit(f"error: the antenna deck ended with status {run.returncode} and {'a' if os.path.exists(report) else 'no'} report (see {log})")

    items = read_items(report)

    # Every gate of a net carries the same layer ratios, so gates are grouped
    # by the instance that holds them and those ratios
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.gds}")
    names = instance_names(args.def_path) if args.def_path else None
    groups = {}
    for category, limit, polygon, values in items:
        tag = RATIO_TAGS.get(category)
        if tag is not None and tag not in values:
            sys.exit(f"error: an item of {category} has no {tag}")
        ratio = values[tag] if tag else None
        centre = polygon.bbox().center()
        where = owner(layout, top, names, centre)
        layers = tuple(round(values.get(name, 0.0), 3) for name in sorted(values) if not name.startswith("sum_"))
        group = groups.setdefault((where, layers), {"where": where, "gates": set(), "worst": None})
        group["gates"].add(str(polygon))
        standing = category.startswith("Ant.b_") and ratio is not None and ratio <= METAL_STANDING
        entry = (0 if standing else 1, ratio or 0.0, category, limit, standing, centre)
        if group["worst"] is None or entry[:2] > group["worst"][:2]:
            group["worst"] = entry

    failing = [g for g in groups.values() if not g["worst"][4]]
    standing = [g for g in groups.values() if g["worst"][4]]
    for label, chosen in (("fail", failing), ("stands", standing)):
        for group in sorted(chosen, key=lambda g: -g["worst"][1]):
            _, ratio, category, limit, _, centre = group["worst"]
            figure = f"{ratio:.0f} against {limit:.0f}" if ratio and limit else "present"
            print(f"  {label} {category}: {figure}, {len(group['gates'])} gates in {group['where']} at ({centre.x:.2f}, {centre.y:.2f})")
    print(f"{len(items)} antenna items on {len(groups)} nets: {len(failing)} nets above the limits, "
          f"{len(standing)} with a cumulative metal ratio up to {METAL_STANDING:.0f}")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
