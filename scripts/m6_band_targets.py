#!/usr/bin/env python3
"""M6 tracks left to the chip over each partition."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL m6 bands: {message}")
    sys.exit(1)


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def read_lef(path, layers):
    """Layer widths and spacings, vias' plates, and each macro's shapes on the given layers."""
    widths, spacings, vias, macros = {}, {}, {}, {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        match = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if match:
            widths[name] = float(match.group(1))
        match = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        if match:
            spacings[name] = float(match.group(1))
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        vias[name] = lef_rects(body, layers)
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        if not match:
            fail(f"{path}: macro {name} has no SIZE")
        macros[name] = {"size": (float(match.group(1)), float(match.group(2))), "shapes": lef_rects(body, layers)}
    return widths, spacings, vias, macros


def lef_rects(body, layers):
    """Rectangles of a LEF body on the given layers, as (layer, x0, y0, x1, y1) in microns."""
    rects = []
    layer = None
    for line in body.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer in layers:
            values = [float(value) for value in words[1:5]] if words[1] != "MASK" else [float(v) for v in words[3:7]]
            rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
        elif words[0] in ("POLYGON",) and layer in layers:
            fail(f"polygon on {layer} is not read")
    return rects


def def_via_rects(words, units, layers):
    """Plates of one via of a DEF VIAS section, in database units about the via's origin."""
    text = " ".join(words)
    if "+ VIARULE" in text:
        cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
        bottom, cut_layer, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
        spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
        enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
        match = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        rows, cols = (int(match.group(1)), int(match.group(2))) if match else (1, 1)
        if "+ OFFSET" in text or "+ ORIGIN" in text or "+ PATTERN" in text:
            fail(f"via {words[1]}: offsets, origins and patterns are not read")
        array_x = cols * cut[0] + (cols - 1) * spacing[0]
        array_y = rows * cut[1] + (rows - 1) * spacing[1]
        rects = []
        for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            if layer in layers:
                rects.append((layer, -array_x / 2 - ex, -array_y / 2 - ey, array_x / 2 + ex, array_y / 2 + ey))
        if cut_layer in layers:
            rects.append((cut_layer, -array_x / 2, -array_y / 2, array_x / 2, array_y / 2))
        return rects
    rects = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        if layer in layers:
            rects.append((layer, int(x0), int(y0), int(x1), int(y1)))
    if "+ POLYGON" in text:
        fail(f"via {words[1]}: polygons are not read")
    return rects


def read_route(tokens, special, units, widths, shape_layers, via_rects, tech_vias, shapes, counts, line):
    """Add the shapes of one DEF routing statement on the given layers."""
    layer_name = tokens[0]
    position = 1
    if special:
        if not tokens[1].isdigit():
            fail(f"unread special wire: {line.strip()}")
        width = int(tokens[1])
        position = 2
    else:
        width = round(widths.get(layer_name, 0) * units)
    points = []
    wire = False
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ("SHAPE", "MASK", "STYLE"):
            position += 3
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            position += 2
        elif token == "TAPER":
            position += 1
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                fail(f"unread point: {line.strip()}")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            values = [int(value) for value in tokens[position + 2:end]]
            if len(values) != 4 or not points:
                fail(f"unread patch: {line.strip()}")
            if layer_name in shape_layers:
                x, y = points[-1]
                shapes.append((layer_name, (x + values[0], y + values[1], x + values[2], y + values[3])))
            position = end + 1
        elif token == "VIRTUAL":
            fail(f"unread virtual point: {line.strip()}")
        elif token == ";":
            position += 1
        else:
            if not points:
                fail(f"via without a point: {line.strip()}")
            x, y = points[-1]
            if token in via_rects:
                plates = via_rects[token]
            elif token in tech_vias:
                plates = [(l, x0 * units, y0 * units, x1 * units, y1 * units) for l, x0, y0, x1, y1 in tech_vias[token]]
            else:
                fail(f"via {token} is defined neither in the layout nor in the technology: {line.strip()}")
            for plate_layer, x0, y0, x1, y1 in plates:
                shapes.append((plate_layer, (x + x0, y + y0, x + x1, y + y1)))
            if plates:
                counts["special_vias" if special else "signal_vias"] += 1
            position += 1
            if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"rotated via is not read: {line.strip()}")
    if len(points) >= 2 and layer_name in shape_layers:
        half = width / 2
        extend = 0 if special else half
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            across_x = half if x0 == x1 else extend
            across_y = half if y0 == y1 else extend
            shapes.append((layer_name, (min(x0, x1) - across_x, min(y0, y1) - across_y,
                                        max(x0, x1) + across_x, max(y0, y1) + across_y)))
        counts["special_wires" if special else "signal_wires"] += 1


def read_def(path, partition, shape_layers, widths, tech_vias):
    """Units, tracks, partition placements, obstructions and shapes on the given layers of a DEF."""
    layout = {"units": None, "tracks": {}, "footprints": {}, "obstructions": [], "shapes": [],
              "counts": {"special_wires": 0, "special_vias": 0, "signal_wires": 0, "signal_vias": 0}}
    via_rects = {}
    section = None
    pending = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    layout["units"] = int(words[3])
                elif head == "TRACKS" and words[1] == "Y":
                    layout["tracks"][words[-2]] = (int(words[2]), int(words[4]), int(words[6]))
                elif head in ("VIAS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            units = layout["units"]
            if section == "VIAS":
                pending.extend(words)
                if words[-1] == ";":
                    via_rects[pending[1]] = def_via_rects(pending, units, shape_layers)
                    pending = []
            elif section == "COMPONENTS":
                if len(words) > 2 and words[2] == partition:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if not match:
                        fail(f"partition {words[1]} has no placement: {line.strip()}")
                    layout["footprints"][words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "BLOCKAGES":
                match = re.match(r"- LAYER (\S+)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line.strip())
                if match and match.group(1) in shape_layers:
                    layout["obstructions"].append((match.group(1), tuple(int(match.group(i)) for i in range(3, 7))))
                elif match is None and not line.strip().startswith("- PLACEMENT"):
                    fail(f"unread blockage: {line.strip()}")
            elif section in ("SPECIALNETS", "NETS"):
                special = section == "SPECIALNETS"
                if head in ("ROUTED", "NEW", "FIXED", "COVER") or (head == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER")):
                    tokens = words[2:] if head == "+" else words[1:]
                    read_route(tokens, special, units, widths, shape_layers, via_rects, tech_vias, layout["shapes"],
                               layout["counts"], line)
                elif head == "+" and len(words) > 1 and words[1] in ("RECT", "POLYGON", "SHIELD", "VIA"):
                    fail(f"unread route: {line.strip()}")
    if layout["units"] is None:
        fail(f"{path} gives no units")
    return layout


def count_tracks(box, first, step, width, spacing, blocking):
    """Tracks of a grid over a box, those free with the spacing kept, and those free when wires may touch."""
    total = free = touching = 0
    index = -((first - box[1]) // step) - 1
    while True:
        y = first + index * step
        index += 1
        if y - width / 2 < box[1]:
            continue
        if y + width / 2 > box[3]:
            break
        total += 1
        wire = (box[0], y - width / 2, box[2], y + width / 2)
        kept = (box[0], y - width / 2 - spacing, box[2], y + width / 2 + spacing)
        if not any(overlap(wire, rect) for rect in blocking):
            touching += 1
            if not any(overlap(kept, rect) for rect in blocking):
                free += 1
    return total, free, touching


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--cuts", default="V5,V6")
    parser.add_argument("--partition", default="wmb_bank")
    parser.add_argument("--share", type=float, default=1.0 / 3.0)
    args = parser.parse_args()

    layer = args.layer
    shape_layers = {layer, *args.cuts.split(",")}
    widths, spacings, tech_vias, _ = read_lef(args.tech_lef, shape_layers)
    if layer not in widths or layer not in spacings:
        fail(f"{args.tech_lef} gives no width or spacing of {layer}")
    _, _, _, partition_macros = read_lef(args.partition_lef, {layer})
    if args.partition not in partition_macros:
        fail(f"{args.partition_lef} holds no macro {args.partition}")
    _, _, _, top_macros = read_lef(args.top_lef, {layer})
    if len(top_macros) != 1:
        fail(f"{args.top_lef} holds {len(top_macros)} macros, not one")
    top_abstract = next(iter(top_macros.values()))

    # Read the top's layout and the partition's own
    print(f"m6 bands: reading {args.def_path}")
    top = read_def(args.def_path, args.partition, shape_layers, widths, tech_vias)
    counts = top["counts"]
    print(f"m6 bands: {counts['special_wires']} supply and {counts['signal_wires']} signal wires, "
          f"{counts['special_vias']} supply and {counts['signal_vias']} signal vias on {', '.join(sorted(shape_layers))}")
    print(f"m6 bands: reading {args.partition_def}")
    inside = read_def(args.partition_def, None, {layer}, widths, tech_vias)
    units = top["units"]
    if inside["units"] != units:
        fail(f"{args.partition_def} has {inside['units']} units to the micron, the top {units}")
    if layer not in top["tracks"] or layer not in inside["tracks"]:
        fail(f"no {layer} tracks in {args.def_path} or {args.partition_def}")
    if not top["footprints"]:
        fail(f"{args.def_path} places no {args.partition}")
    if not inside["shapes"]:
        fail(f"{args.partition_def} has no {layer} shape")

    # Count each partition's tracks on its own grid. The chip sees the top's abstract, so its obstructions block
    # a track, as do the partition's own metal and every top shape of the layout.
    macro = partition_macros[args.partition]
    width = round(widths[layer] * units)
    spacing = round(spacings[layer] * units)
    top_start, _, top_step = top["tracks"][layer]
    own_start, _, own_step = inside["tracks"][layer]
    keepouts = []
    failed = []
    for name in sorted(top["footprints"]):
        px, py, orient = top["footprints"][name]
        if orient != "N":
            fail(f"{name} is placed {orient}; only N is read")
        box = (px, py, px + round(macro["size"][0] * units), py + round(macro["size"][1] * units))
        blocking = [(px + x0, py + y0, px + x1, py + y1) for _, (x0, y0, x1, y1) in inside["shapes"]]
        own = len(blocking)
        abstract = [(round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
                    for _, x0, y0, x1, y1 in top_abstract["shapes"]]
        abstract = [rect for rect in abstract if overlap(rect, box)]
        blocking.extend(abstract)
        top_shapes = []
        for shape_layer, rect in top["obstructions"]:
            # The top's router keep-out over the partition, which its abstract replaces by the bands
            if rect == box and shape_layer == layer:
                keepouts.append(name)
                continue
            if overlap(rect, box):
                top_shapes.append(rect)
        for shape_layer, rect in top["shapes"]:
            if overlap(rect, box):
                top_shapes.append(rect)
        blocking.extend(top_shapes)

        # The top's abstract may free no M6 closer to the partition's own metal than the spacing
        if any(rect[0] > box[0] or rect[2] < box[2] for rect in abstract):
            fail(f"the top's abstract has a {layer} obstruction over {name} that does not span its width")
        closest = None
        for _, (x0, y0, x1, y1) in inside["shapes"]:
            metal = (px + x0, py + y0, px + x1, py + y1)
            kept = (metal[0] - spacing, metal[1] - spacing, metal[2] + spacing, metal[3] + spacing)
            free_low = box[1]
            for low, high in sorted((rect[1], rect[3]) for rect in abstract) + [(box[3], box[3])]:
                if low > free_low:
                    gap = (box[0], free_low, box[2], low)
                    if overlap(kept, gap):
                        fail(f"the top's abstract frees {layer} within {spacing} nm of {name}'s own metal at "
                             f"y {metal[1] / units:.3f} um")
                    distance = max(gap[1] - metal[3], metal[1] - gap[3])
                    closest = distance if closest is None else min(closest, distance)
                free_low = max(free_low, high)

        total, free, touching = count_tracks(box, py + own_start, own_step, width, spacing, blocking)
        _, top_free, _ = count_tracks(box, top_start, top_step, width, spacing, blocking)
        share = free / total if total else 0.0
        print(f"FIGURE m6_bands {name} tracks {total} free {free} share {share:.4f} free_touching {touching} "
              f"free_on_top_grid {top_free} metal_clearance_nm {closest} partition_metal {own} "
              f"abstract_obstructions {len(abstract)} top_shapes {len(top_shapes)}")
        if share < args.share:
            failed.append(f"{name} {free} of {total} ({100 * share:.1f}%)")
    for name in sorted(set(keepouts)):
        print(f"m6 bands: the top's {layer} router keep-out over {name} is not counted; the abstract shows the bands instead")
    if failed:
        print(f"FAIL m6 bands: under {100 * args.share:.1f}% of the {layer} tracks free: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS m6 bands: at least {100 * args.share:.1f}% of the {layer} tracks free over {len(top['footprints'])} partitions")


if __name__ == "__main__":
    main()
