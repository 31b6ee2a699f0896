#!/usr/bin/env python3
"""Static drop map of both core rails from one case of make power, as a small PNG, with the current of each supply pad."""

import argparse
import csv
import tomllib

import pya

RAILS = ("VDD", "VSS")
LIMIT_PCT = 1.6
BAND_PCT = 0.1
RAMP = [(0x31, 0x36, 0x95), (0x74, 0xad, 0xd1), (0xfe, 0xe0, 0x90), (0xf4, 0x6d, 0x43), (0xa5, 0x00, 0x26)]
TILE_UM = 12.0
BOND_PAD_UM = 70.0


def band_colours():
    """One colour for each band up to the limit, blue to red, and black above it."""
    count = round(LIMIT_PCT / BAND_PCT)
    colours = []
    for band in range(count):
        position = band / (count - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        weight = position - low
        colours.append(tuple(round(a + weight * (b - a)) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return [(red << 16) | (green << 8) | blue for red, green, blue in colours] + [0x000000]


def read_drop(path, supply_volts, rail):
    """{(column, row): worst drop in volts} over tiles, and the worst cell as (drop, name, x, y)."""
    tiles = {}
    worst = (0.0, "", 0.0, 0.0)
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x, y = float(row["X location"]), float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply_volts - volts if rail == "VDD" else volts
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            if drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if not tiles:
        raise SystemExit(f"ir_drop_map: no voltages in {path}")
    return tiles, worst


def pad_currents(path, sources):
    """Current out of each bond pad: the sum over grid segments that cross the pad's edge."""
    half = BOND_PAD_UM / 2
    currents = [0.0] * len(sources)
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, amps in reader:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            for index, (layer, px, py) in enumerate(sources):
                inside0 = abs(x0 - px) <= half and abs(y0 - py) <= half
                inside1 = abs(x1 - px) <= half and abs(y1 - py) <= half
                if inside0 != inside1:
                    currents[index] += abs(float(amps))
    return currents


def outline(box, width):
    """The edge of a box as a closed path."""
    corners = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    return pya.DPath(corners, width)


def draw(panels, supply_volts, path):
    """One panel a rail, a square a tile, coloured in bands of BAND_PCT of the supply."""
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_drop_map")
    colours = band_colours()
    band_layers = [layout.layer(1, index) for index in range(len(colours))]
    pad_layer = layout.layer(2, 0)
    outline_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)
    gap_um = 400.0

    left = 0.0
    for rail, (tiles, worst, sources, currents) in panels.items():
        xs = [px for layer, px, py in sources]
        ys = [py for layer, px, py in sources]
        ring = pya.DBox(min(xs), min(ys), max(xs), max(ys))
        offset = left - ring.left
        top.shapes(outline_layer).insert(outline(ring.moved(offset, 0.0), 6.0))
        top.shapes(text_layer).insert(pya.DText(
            f"{rail}, worst {1e3 * worst[0]:.2f} mV ({100 * worst[0] / supply_volts:.2f}%)", ring.left + offset, ring.top + 80.0))

        for (column, row), drop in tiles.items():
            band = min(int(100 * drop / supply_volts / BAND_PCT), len(colours) - 1)
            box = pya.DBox(column * TILE_UM + offset, row * TILE_UM, (column + 1) * TILE_UM + offset, (row + 1) * TILE_UM)
            top.shapes(band_layers[band]).insert(box)

        # Worst cell in a ring, and each feed point with its current
        x, y = worst[2] + offset, worst[3]
        top.shapes(outline_layer).insert(outline(pya.DBox(x - 40.0, y - 40.0, x + 40.0, y + 40.0), 8.0))
        for (layer, px, py), amps in zip(sources, currents):
            top.shapes(pad_layer).insert(pya.DBox(px + offset - 35.0, py - 35.0, px + offset + 35.0, py + 35.0))
            if px < ring.center().x - 500.0:
                label = (px + 60.0, py - 20.0)
            elif px > ring.center().x + 500.0:
                label = (px - 400.0, py - 20.0)
            elif py > ring.center().y:
                label = (px - 100.0, py - 140.0)
            else:
                label = (px - 100.0, py + 60.0)
            top.shapes(text_layer).insert(pya.DText(f"{1e3 * amps:.1f} mA", label[0] + offset, label[1]))
        left += ring.width() + gap_um

    # Legend, labelled every 0.4%
    step_um = 2 * ring.width() / len(colours) * 0.8
    for band, layer in enumerate(band_layers):
        top.shapes(layer).insert(pya.DBox(band * step_um, -200.0, (band + 1) * step_um, -120.0))
        if band % 4 == 0 or band == len(colours) - 1:
            label = f"{band * BAND_PCT:.1f}%" if band < len(colours) - 1 else f"over {LIMIT_PCT}%"
            top.shapes(text_layer).insert(pya.DText(label, band * step_um, -300.0))
    top.shapes(text_layer).insert(pya.DText(
        f"Worst drop in each {TILE_UM:.0f} um tile, in % of {supply_volts:.2f} V. Filled squares: bond pads and their current. Open square: worst cell.", 0.0, -420.0))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    for layer, colour in zip(band_layers, colours):
        properties = pya.LayerPropertiesNode()
        properties.source = f"1/{layout.get_info(layer).datatype}"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source in ("2/0", "3/0"):
        properties = pya.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = properties.frame_color = 0x000000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    labels = pya.LayerPropertiesNode()
    labels.source = "4/0"
    view.insert_layer(view.end_layers(), labels)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = 1000
    view.save_image(path, width, int(width * box.height() / box.width()) + 20)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="output folder of one case of make power, such as build/power/bist")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--volts", type=float, default=1.32, help="supply at the corner")
    parser.add_argument("--config", default="signoff/kollam_tdoa.toml", help="sign-off configuration with the feed points")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]

    panels = {}
    for rail in RAILS:
        tiles, worst = read_drop(f"{args.case}/ir_{rail}_{args.corner}.csv", args.volts, rail)
        currents = pad_currents(f"{args.case}/ir_{rail}_{args.corner}_current.csv", sources[rail])
        panels[rail] = (tiles, worst, sources[rail], currents)
        print(f"ir_drop_map: {rail} worst {1e3 * worst[0]:.2f} mV ({100 * worst[0] / args.volts:.3f}%) "
              f"at {worst[1]} ({worst[2]:.0f}, {worst[3]:.0f})")
        for (layer, px, py), amps in zip(sources[rail], currents):
            print(f"ir_drop_map: {rail} pad at ({px:.0f}, {py:.0f}) {1e3 * amps:.2f} mA")
        print(f"ir_drop_map: {rail} all pads {1e3 * sum(currents):.2f} mA")

    draw(panels, args.volts, args.png)
    print(f"{args.png} written")


if __name__ == "__main__":
    main()
