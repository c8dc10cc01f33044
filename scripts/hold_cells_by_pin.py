#!/usr/bin/env python3
"""Sort the hold cells of a final netlist by the pin that each chain of them pads.

Hold cells are the instances named hold<N> or hold_input<N>, as the router names them. From each one the
script follows the chain of hold cells that it drives to the first pin that is not a hold cell's, and
counts the cells by that pin's name (SI, D, ...) and by the register group that the pin belongs to (the
instance name up to its first index). A chain that ends at no cell pin (an output port) counts as 'port'.
This is a diagnosis of where hold repair spends its cells, not a target check: the hold-buffer area target
is ``make targets-cells-*``.
"""

import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"hold(_input)?[0-9]+$")
INSTANCE = re.compile(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*?)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=12, help="register groups to list")
    args = parser.parse_args()
    text = open(args.netlist).read()

    output_net = {}
    loads = collections.defaultdict(list)
    names = set()
    for _cell, name, body in INSTANCE.findall(text):
        names.add(name)
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin == "Y":
                output_net[name] = net
            elif pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    holds = {name for name in names if HOLD_NAME.match(name.lstrip("\\"))}
    if not holds:
        print(f"FAIL hold cells: no instance named hold<N> in {args.netlist}")
        return 1

    by_pin = collections.Counter()
    by_group = collections.Counter()
    for hold in holds:
        if hold not in output_net:
            print(f"FAIL hold cells: {hold} has no output Y")
            return 1
        net = output_net[hold]
        for _step in range(64):
            next_holds = [load for load in loads.get(net, []) if load[0] in holds]
            if not next_holds:
                break
            net = output_net[next_holds[0][0]]
        ends = [load for load in loads.get(net, []) if load[0] not in holds]
        if not ends:
            by_pin["port"] += 1
            by_group["port"] += 1
            continue
        instance, pin = ends[0]
        group = re.sub(r"\[\d+\].*", "", instance.replace("\\", ""))
        by_pin[pin] += 1
        by_group[f"{group} {pin}"] += 1

    print(f"FIGURE hold_cells {len(holds)}")
    for pin, count in by_pin.most_common():
        print(f"FIGURE hold_cells_at_{pin} {count}")
    for group, count in by_group.most_common(args.top):
        print(f"{count:6d} {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
