#!/usr/bin/env python3
"""Partition track grids against the top's"""

import argparse
import math
import re
import sys

FLIPS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


def fail(message):
    print(f"FAIL tracks: {message}")
    sys.exit(1)


def read_routing_layers(path):
    """Routing layers of a technology LEF and their directions."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            match = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
            layers[name] = match.group(1).lower() if match else None
    return layers


def read_macro(path, name):
    """SIZE and ORIGIN of one macro of a LEF, in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(name)}\s*\n(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} holds no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)}


def parse_tracks(words, line):
    """One TRACKS statement: axis, start, count, step and layers."""
    try:
        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
    except (IndexError, ValueError):
        fail(f"unread tracks: {line.strip()}")
    if axis not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP" or words[-1] != ";" or step <= 0 or count <= 0:
        fail(f"unread tracks: {line.strip()}")
    rest = words[7:-1]
    if rest[:1] == ["MASK"]:
        rest = rest[3:] if rest[2:3] == ["SAMEMASK"] else rest[2:]
    if rest[:1] != ["LAYER"] or len(rest) < 2:
        fail(f"unread tracks: {line.strip()}")
    return axis, (start, count, step), rest[1:]


def read_def(path, partition=None):
    """Units, die, track statements and, with a partition model, its placements. Stops before the nets."""
    layout = {"units": None, "die": None, "tracks": {}, "placements": {}}
    section = None
    statement = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                head = words[0]
                if head == "UNITS":
                    layout["units"] = int(words[3])
                elif head == "DIEAREA":
                    points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                    if len(points) != 2:
                        fail(f"{path}: the die is not a rectangle: {line.strip()}")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    layout["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif head == "TRACKS":
                    axis, grid, layers = parse_tracks(words, line)
                    for layer in layers:
                        layout["tracks"].setdefault((layer, axis), []).append(grid)
                elif head == "COMPONENTS":
                    if partition is None:
                        break
                    section = head
                elif head in ("PINS", "SPECIALNETS", "NETS"):
                    break
                continue

            # Partition placements, one statement over one or more lines
            if words[0] == "END":
                break
            if statement is None:
                if words[0] != "-" or len(words) < 3:
                    fail(f"{path}: unread component: {line.strip()}")
                statement = [] if words[2] == partition else False
            if statement is not False:
                statement.extend(words)
            if words[-1] == ";":
                if statement:
                    place_partition(path, statement, layout["placements"])
                statement = None
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path} gives no units or no die area")
    return layout


def place_partition(path, words, placements):
    text = " ".join(words)
    match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        fail(f"{path}: partition {words[1]} has no placement: {text}")
    placements[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))


def place_grid(grid, offset, flip):
    """A partition's track statement moved into the top: offset + c, or offset - c when flipped."""
    start, count, step = grid
    if flip:
        return offset - (start + (count - 1) * step), count, step
    return offset + start, count, step


def pattern(grids):
    """Period of a set of track statements, and the range of tracks of each residue within it."""
    period = 1
    for _, _, step in grids:
        period = period * step // math.gcd(period, step)
    ranges = {}
    for start, count, step in grids:
        per_period = period // step
        for index in range(min(count, per_period)):
            first = start + index * step
            last = first + ((count - 1 - index) // per_period) * period
            low, high = ranges.get(first % period, (first, last))
            ranges[first % period] = (min(low, first), max(high, last))
    return period, ranges


def compare(part_grids, top_grids):
    """Offset of a partition's grid from the top's in nm, 0 when on it, False when no shift fits; and a description."""
    part_period, part_ranges = pattern(part_grids)
    top_period, top_ranges = pattern(top_grids)
    count = len(part_ranges)
    described = f"pitch {part_period} nm" + (f", {count} tracks a period" if count > 1 else "")
    if part_period != top_period:
        return False, f"pitch {part_period} nm, the top's {top_period} nm"
    if len(top_ranges) != count:
        return False, f"{count} tracks every {part_period} nm, the top's {len(top_ranges)}"

    # Find the shift that puts the partition's residues on the top's, the smallest first
    period = top_period
    top_residues = set(top_ranges)
    shift = None
    for distance in sorted(range(-((period - 1) // 2), period // 2 + 1), key=lambda value: (abs(value), -value)):
        if {(residue - distance) % period for residue in part_ranges} == top_residues:
            shift = distance
            break
    if shift is None:
        nearest = max(min(min((residue - top) % period, (top - residue) % period) for top in top_residues)
                      for residue in part_ranges)
        return False, f"pattern differs, up to {nearest} nm from a top track, {described}"
    if shift != 0:
        return shift, described

    # Every partition track must fall within the top's tracks of its residue
    for residue, (low, high) in part_ranges.items():
        top_low, top_high = top_ranges[residue]
        if low < top_low or high > top_high:
            return False, (f"top tracks end short of the partition: {low}..{high} nm against the top's "
                           f"{top_low}..{top_high} nm, {described}")
    return 0, described


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--partition", default="wmb_bank")
    parser.add_argument("--instances", default="u_bank0,u_bank1,u_bank2,u_bank3")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6")
    args = parser.parse_args()
    layers = args.layers.split(",")

    # Read the technology and the partition's abstract
    routing = read_routing_layers(args.tech_lef)
    for layer in layers:
        if layer not in routing:
            fail(f"{args.tech_lef} has no routing layer {layer}")
    macro = read_macro(args.partition_lef, args.partition)

    # Read the partition's grid and check its die against the abstract
    print(f"tracks: reading {args.partition_def}")
    inside = read_def(args.partition_def)
    units = inside["units"]
    die = inside["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = tuple(round(value * units) for value in macro["size"])
    origin = tuple(round(value * units) for value in macro["origin"])
    if (width, height) != size:
        fail(f"{args.partition_def} has a die of {width} x {height}, {args.partition_lef} a size of {size[0]} x {size[1]}")
    if (die[0] + origin[0], die[1] + origin[1]) != (0, 0):
        fail(f"{args.partition_def}'s die starts at ({die[0]}, {die[1]}), which the abstract's origin "
             f"({origin[0]}, {origin[1]}) does not bring to 0")

    # Read the top's grid and the placements
    print(f"tracks: reading {args.def_path}")
    top = read_def(args.def_path, args.partition)
    if top["units"] != units:
        fail(f"{args.def_path} has {top['units']} units to the micron, {args.partition_def} {units}")
    missing = [name for name in args.instances.split(",") if name not in top["placements"]]
    if missing:
        fail(f"{args.def_path} places no {', '.join(missing)} ({args.partition})")
    for layer in layers:
        for axis in ("X", "Y"):
            for source, layout in ((args.partition_def, inside), (args.def_path, top)):
                if (layer, axis) not in layout["tracks"]:
                    fail(f"{source} has no {layer} {axis} tracks")

    # Compare each partition's grids with the top's
    checked = 0
    offsets = []
    for name in sorted(top["placements"]):
        x, y, orient = top["placements"][name]
        if orient not in FLIPS:
            fail(f"{name} is placed {orient}; only {', '.join(FLIPS)} are read")
        flip_x, flip_y = FLIPS[orient]
        print(f"tracks: {name} at ({x / units:.3f}, {y / units:.3f}) um, {orient}")
        for layer in layers:
            for axis in ("X", "Y"):
                if axis == "X":
                    offset = x + width + die[0] if flip_x else x - die[0]
                    flip = flip_x
                else:
                    offset = y + height + die[1] if flip_y else y - die[1]
                    flip = flip_y
                placed = [place_grid(grid, offset, flip) for grid in inside["tracks"][(layer, axis)]]
                shift, text = compare(placed, top["tracks"][(layer, axis)])
                checked += 1
                if shift is False:
                    print(f"{name} {layer} {axis} OFF {text}")
                    offsets.append(f"{name} {layer} {axis} ({text})")
                elif shift == 0:
                    print(f"{name} {layer} {axis} PASS {text}")
                else:
                    print(f"{name} {layer} {axis} OFF {shift:+d} nm, {text}")
                    offsets.append(f"{name} {layer} {axis} {abs(shift)} nm off ({text})")

    print(f"FIGURE track_grids_checked {checked}")
    print(f"FIGURE track_grids_off {len(offsets)}")
    if offsets:
        print(f"FAIL tracks: {', '.join(offsets)}")
        sys.exit(1)
    print(f"PASS tracks: every grid of {len(top['placements'])} partitions on {', '.join(layers)}, X and Y, "
          f"on the top's")


if __name__ == "__main__":
    main()
