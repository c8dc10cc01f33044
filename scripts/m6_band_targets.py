#!/usr/bin/env python3
"""M6 tracks left to the chip over each partition."""

import argparse
import bisect
import re
import sys

FLIPS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


def fail(message):
    print(f"FAIL m6 bands: {message}")
    sys.exit(1)


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def read_lef(path, layers):
    """Layer widths and spacings, vias' plates, and each macro's shapes on the given layers."""
    widths, spacings, vias, macros = {}, {}, {}, {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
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
        origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
        macros[name] = {"size": (float(match.group(1)), float(match.group(2))), "shapes": lef_rects(body, layers),
                        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)}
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


def read_route(tokens, special, units, widths, shape_layers, via_rects, tech_vias, shapes, counts, line, source):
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
                shapes.append((layer_name, (x + values[0], y + values[1], x + values[2], y + values[3]), source))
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
                shapes.append((plate_layer, (x + x0, y + y0, x + x1, y + y1), source))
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
                                        max(x0, x1) + across_x, max(y0, y1) + across_y), source))
        counts["special_wires" if special else "signal_wires"] += 1


def read_pin(words, shape_layers, vias, shapes, path):
    """Add the shapes of one DEF pin on the given layers, each port at its own placement."""
    ports = [{"rects": [], "place": None}]
    position = 0
    while position < len(words):
        if words[position] != "+":
            position += 1
            continue
        key = words[position + 1] if position + 1 < len(words) else ""
        if key == "PORT":
            ports.append({"rects": [], "place": None})
            position += 2
        elif key == "LAYER":
            layer = words[position + 2]
            start = words.index("(", position)
            values = [int(value) for value in (words[start + 1], words[start + 2], words[start + 5], words[start + 6])]
            if words[start + 3] != ")" or words[start + 4] != "(" or words[start + 7] != ")":
                fail(f"{path}: unread pin shape of {words[1]}")
            if layer in shape_layers:
                ports[-1]["rects"].append((layer, values))
            position = start + 8
        elif key in ("POLYGON", "VIA"):
            if key == "POLYGON" and words[position + 2] in shape_layers or key == "VIA" and vias.get(words[position + 2]):
                fail(f"{path}: pin {words[1]} has a {key.lower()} on {', '.join(sorted(shape_layers))}, which is not read")
            position += 3
        elif key in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = (int(words[position + 3]), int(words[position + 4]), words[position + 6])
            position += 7
        else:
            position += 2
    for port in ports:
        if not port["rects"]:
            continue
        if port["place"] is None:
            fail(f"{path}: pin {words[1]} has shapes without a placement")
        x, y, orient = port["place"]
        if orient not in FLIPS:
            fail(f"{path}: pin {words[1]} is placed {orient}; only {', '.join(FLIPS)} are read")
        flip_x, flip_y = FLIPS[orient]
        for layer, (x0, y0, x1, y1) in port["rects"]:
            xs = sorted((-x0, -x1) if flip_x else (x0, x1))
            ys = sorted((-y0, -y1) if flip_y else (y0, y1))
            shapes.append((layer, (x + xs[0], y + ys[0], x + xs[1], y + ys[1]), ("pin", words[1])))


def read_def(path, partition, shape_layers, widths, tech_vias):
    """Units, die, tracks, partition placements, obstructions and shapes on the given layers of a DEF."""
    layout = {"units": None, "die": None, "tracks": {}, "footprints": {}, "obstructions": [], "shapes": [],
              "counts": {"special_wires": 0, "special_vias": 0, "signal_wires": 0, "signal_vias": 0}}
    via_rects = {}
    section = None
    pending = []
    net = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    layout["units"] = int(words[3])
                elif head == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                    if len(points) != 2:
                        fail(f"{path}: the die is not a rectangle: {line.strip()}")
                    layout["die"] = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                                     max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
                elif head == "TRACKS" and words[1] == "Y":
                    match = re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;$", line.strip())
                    if not match:
                        fail(f"{path}: unread tracks: {line.strip()}")
                    grid = (int(match.group(1)), int(match.group(2)), int(match.group(3)))
                    layout["tracks"].setdefault(match.group(4), []).append(grid)
                elif head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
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
            elif section == "PINS":
                pending.extend(words)
                if words[-1] == ";":
                    read_pin(pending, shape_layers, {**tech_vias, **via_rects}, layout["shapes"], path)
                    pending = []
            elif section == "BLOCKAGES":
                match = re.match(r"- LAYER (\S+)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line.strip())
                if match and match.group(1) in shape_layers:
                    layout["obstructions"].append((match.group(1), tuple(int(match.group(i)) for i in range(3, 7))))
                elif match is None and not line.strip().startswith("- PLACEMENT"):
                    fail(f"unread blockage: {line.strip()}")
            elif section in ("SPECIALNETS", "NETS"):
                special = section == "SPECIALNETS"
                if head == "-":
                    net = ("supply" if special else "signal", words[1])
                if head in ("ROUTED", "NEW", "FIXED", "COVER") or (head == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER")):
                    tokens = words[2:] if head == "+" else words[1:]
                    read_route(tokens, special, units, widths, shape_layers, via_rects, tech_vias, layout["shapes"],
                               layout["counts"], line, net)
                elif head == "+" and len(words) > 1 and words[1] in ("RECT", "POLYGON", "SHIELD", "VIA"):
                    fail(f"unread route: {line.strip()}")
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path} gives no units or no die area")
    return layout


def place_rect(rect, footprint, size, die):
    """A rectangle of the partition's DEF moved to its placement in the top."""
    x, y, orient = footprint
    flip_x, flip_y = FLIPS[orient]
    x0, y0, x1, y1 = rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1]
    if flip_x:
        x0, x1 = size[0] - x1, size[0] - x0
    if flip_y:
        y0, y1 = size[1] - y1, size[1] - y0
    return x + x0, y + y0, x + x1, y + y1


def track_range(tracks, low, high):
    """Indices of the sorted tracks strictly between low and high."""
    return bisect.bisect_right(tracks, low), bisect.bisect_left(tracks, high)


def label(source):
    kind, name = source
    if kind == "signal":
        return "top signal wiring"
    if kind == "supply":
        return f"top {name}"
    if kind == "pin":
        return f"top pin {name}"
    return name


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
    inside = read_def(args.partition_def, None, shape_layers, widths, tech_vias)
    units = top["units"]
    if inside["units"] != units:
        fail(f"{args.partition_def} has {inside['units']} units to the micron, the top {units}")
    if layer not in top["tracks"] or layer not in inside["tracks"]:
        fail(f"no {layer} tracks in {args.def_path} or {args.partition_def}")
    if not top["footprints"]:
        fail(f"{args.def_path} places no {args.partition}")
    if not any(shape_layer == layer for shape_layer, _, _ in inside["shapes"]):
        fail(f"{args.partition_def} has no {layer} shape")

    # Check the partition's die against its abstract
    macro = partition_macros[args.partition]
    size = tuple(round(value * units) for value in macro["size"])
    origin = tuple(round(value * units) for value in macro["origin"])
    own_die = inside["die"]
    if (own_die[2] - own_die[0], own_die[3] - own_die[1]) != size:
        fail(f"{args.partition_def}'s die is not the abstract's size {macro['size'][0]} x {macro['size'][1]} um")
    if (own_die[0] + origin[0], own_die[1] + origin[1]) != (0, 0):
        fail(f"{args.partition_def}'s die starts at ({own_die[0]}, {own_die[1]}), which the abstract's origin does not bring to 0")
    top_origin = tuple(round(value * units) for value in top_abstract["origin"])
    if top_origin != (0, 0) or top["die"][:2] != (0, 0):
        fail("the top's abstract or die does not start at 0")

    # Place every partition
    boxes = {}
    for name, footprint in sorted(top["footprints"].items()):
        if footprint[2] not in FLIPS:
            fail(f"{name} is placed {footprint[2]}; only {', '.join(FLIPS)} are read")
        boxes[name] = (footprint[0], footprint[1], footprint[0] + size[0], footprint[1] + size[1])

    # Gather every blocking shape with its source: the top's own shapes, the top's abstract and each partition's
    # own metal. The top's routing keep-outs are left out: they hold the top's router off the partitions and off
    # the bands, lay no metal, and the abstract shows the chip what it may use.
    blocking = []
    keepouts = []
    band_keepouts = 0
    for shape_layer, rect in top["obstructions"]:
        owner = [name for name, box in boxes.items() if rect == box]
        if owner and shape_layer == layer:
            keepouts.extend(owner)
            continue
        if shape_layer == layer:
            band_keepouts += 1
            continue
        blocking.append((rect, ("blockage", f"top {shape_layer} blockage")))
    for shape_layer, rect, source in top["shapes"]:
        blocking.append((rect, (source[0], f"{source[1]} {shape_layer}")))
    abstract = [(round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
                for _, x0, y0, x1, y1 in top_abstract["shapes"]]
    for rect in abstract:
        blocking.append((rect, ("abstract", f"top abstract {layer}")))
    for name, footprint in sorted(top["footprints"].items()):
        for shape_layer, rect, _ in inside["shapes"]:
            blocking.append((place_rect(rect, footprint, size, own_die), ("partition", f"{name} {shape_layer}")))
    print(f"m6 bands: {len(blocking)} blocking shapes, {len(abstract)} of them from the top's abstract")

    # Mark the tracks that each shape blocks. A wire on a track keeps the spacing from a shape unless the shape
    # reaches within half the width plus the spacing of the track's centre line.
    die = top["die"]
    width = round(widths[layer] * units)
    spacing = round(spacings[layer] * units)
    reach = width / 2 + spacing
    tracks = sorted({start + index * step for start, count, step in top["tracks"][layer] for index in range(count)})
    marks = []
    for rect, source in blocking:
        if rect[2] <= die[0] or rect[0] >= die[2]:
            continue
        first, last = track_range(tracks, rect[1] - reach, rect[3] + reach)
        if first < last:
            marks.append((first, last, rect[0], rect[2], source))
    own_tracks = sum(count for _, count, _ in inside["tracks"][layer])

    failed = []
    for name in sorted(boxes):
        box = boxes[name]
        first, last = track_range(tracks, box[1] + width / 2 - 1, box[3] - width / 2 + 1)
        over = [False] * len(tracks)
        across = [False] * len(tracks)
        elsewhere = {}
        for low, high, x0, x1, source in marks:
            if high <= first or low >= last:
                continue
            over_partition = x0 < box[2] and x1 > box[0]
            for index in range(max(low, first), min(high, last)):
                across[index] = True
                if over_partition:
                    over[index] = True
                else:
                    elsewhere.setdefault(index, set()).add(label(source))

        # Sort the tracks lost outside the partition by what blocks them
        free = [index for index in range(first, last) if not across[index]]
        free_over = [index for index in range(first, last) if not over[index]]
        lost = {}
        for index in free_over:
            for source in elsewhere.get(index, ()):
                lost[source] = lost.get(source, 0) + 1

        # The top's abstract may free no M6 closer to the partition's own metal than the spacing
        covering = [rect for rect in abstract if rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]]
        if any(rect[0] > box[0] or rect[2] < box[2] for rect in covering):
            fail(f"the top's abstract has a {layer} obstruction over {name} that does not span its width")
        closest = None
        for shape_layer, rect, _ in inside["shapes"]:
            if shape_layer != layer:
                continue
            metal = place_rect(rect, top["footprints"][name], size, own_die)
            kept = (metal[0] - spacing, metal[1] - spacing, metal[2] + spacing, metal[3] + spacing)
            free_low = box[1]
            for low, high in sorted((rect[1], rect[3]) for rect in covering) + [(box[3], box[3])]:
                if low > free_low:
                    gap = (box[0], free_low, box[2], low)
                    if overlap(kept, gap):
                        fail(f"the top's abstract frees {layer} within {spacing} nm of {name}'s own metal at "
                             f"y {metal[1] / units:.3f} um")
                    distance = max(gap[1] - metal[3], metal[1] - gap[3])
                    closest = distance if closest is None else min(closest, distance)
                free_low = max(free_low, high)

        share = len(free) / own_tracks
        print(f"FIGURE m6_bands {name} tracks {own_tracks} free {len(free)} share {share:.4f} "
              f"top_grid_tracks {last - first} free_over_partition {len(free_over)} "
              f"metal_clearance_nm {closest} abstract_obstructions {len(covering)}")
        if lost:
            blockers = ", ".join(f"{source} ({count})" for source, count in sorted(lost.items(), key=lambda item: (-item[1], item[0])))
            print(f"{name} loses {len(free_over) - len(free)} tracks free over it to shapes beyond its "
                  f"width: {blockers}")
        rows = []
        for index in free:
            if rows and rows[-1][1] == index - 1:
                rows[-1][1] = index
            else:
                rows.append([index, index])
        print(f"m6 bands: {name} free rows (um): " +
              (", ".join(f"{tracks[low] / units:.3f}-{tracks[high] / units:.3f}" for low, high in rows) or "none"))
        if share < args.share:
            failed.append(f"{name} {len(free)} of {own_tracks} ({100 * share:.1f}%)")

    for name in sorted(set(keepouts)):
        print(f"m6 bands: the top's {layer} router keep-out over {name} is not counted; the abstract shows the bands instead")
    if band_keepouts:
        print(f"m6 bands: {band_keepouts} more {layer} router keep-outs of the top are not counted; they lay no metal")
    if failed:
        print(f"FAIL m6 bands: under {100 * args.share:.1f}% of the {layer} tracks free across the die: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS m6 bands: at least {100 * args.share:.1f}% of the {layer} tracks free across the die over "
          f"{len(boxes)} partitions")


if __name__ == "__main__":
    main()
