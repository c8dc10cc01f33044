#!/usr/bin/env python3
"""Inputs of the scan shift bench"""

import argparse
import pathlib
import re
import sys

LIBRARIES = ["AO", "INVBUF", "OA", "SIMPLE"]
FLAVORS = ["L", "SL"]


def words(line):
    """Split a line of the chain description, whose words may stand in braces."""
    return [word[1] if word[1] is not None else word[2] for word in re.finditer(r"\{([^{}]*)\}|(\S+)", line)]


def read_chains(path):
    """Return {chain: (length, inversions, [flop names])} from a chain description."""
    chains = {}
    flops = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = words(line)
        if not fields:
            raise ValueError(f"{path}:{number}: empty line")
        if fields[0] == "chain":
            values = dict(zip(fields[2::2], fields[3::2]))
            chains[int(fields[1])] = (int(values["length"]), int(values["inversions"]))
        elif fields[0] == "flop":
            chain, position = int(fields[1]), int(fields[2])
            flops.setdefault(chain, [])
            if position != len(flops[chain]):
                raise ValueError(f"{path}:{number}: flop out of order")
            flops[chain].append(fields[3])
        elif fields[0] not in ("level", "scan_cell", "chains", "excluded"):
            raise ValueError(f"{path}:{number}: cannot parse {line!r}")
    if not chains:
        raise ValueError(f"{path}: no chains")
    for chain, (length, _) in chains.items():
        if len(flops.get(chain, [])) != length:
            raise ValueError(f"{path}: chain {chain} has length {length} and lists {len(flops.get(chain, []))} flops")
    return {chain: (length, inversions, flops[chain]) for chain, (length, inversions) in chains.items()}


def write_models(platform, registers, out):
    """Write the kit's gate models and the bench's register models, with a copy for every other threshold voltage."""
    folder = pathlib.Path(platform) / "verilog" / "stdcell"
    sources = [next(folder.glob(f"asap7sc7p5t_{library}_RVT_TT_*.v")) for library in LIBRARIES]
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for name, body in re.findall(r"^primitive\s+(\w+)(.*?^endprimitive)", text, re.M | re.S):
            primitives.setdefault(name, f"primitive {name}{body}\n")
        modules.append(re.sub(r"^primitive\s+\w+.*?^endprimitive\s*$", "", text, flags=re.M | re.S))
    if len(modules) != len(LIBRARIES):
        raise ValueError(f"no cell models under {folder}")
    modules.append(pathlib.Path(registers).read_text())
    rvt = "\n".join(modules)
    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", rvt) for flavor in FLAVORS]
    empty = (folder / "empty.v").read_text()
    pathlib.Path(out).write_text("".join(primitives.values()) + rvt + "\n".join(copies) + empty)
    print(f"scan: gate models of {len(sources)} libraries and {registers}, in R, {', '.join(FLAVORS)}, written to {out}")


def write_chain_list(description, out):
    """Write one line a chain for the bench: number, length, inversions."""
    chains = read_chains(description)
    lines = [f"{chain} {length} {inversions}" for chain, (length, inversions, _) in sorted(chains.items())]
    pathlib.Path(out).write_text("\n".join(lines) + "\n")
    print(f"scan: {len(chains)} chains listed in {out}")


def break_chain(netlist, description, chain, position, out):
    """Copy the netlist with one flop's scan input tied low, which cuts its chain there."""
    flop = read_chains(description)[chain][2][position]
    text = pathlib.Path(netlist).read_text()
    found = re.search(r"\\" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
    if not found:
        raise ValueError(f"{netlist}: no instance {flop}")
    connections, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", found.group(1))
    if count != 1:
        raise ValueError(f"{netlist}: {flop} has {count} scan inputs")
    pathlib.Path(out).write_text(text[:found.start(1)] + connections + text[found.end(1):])
    print(f"scan: chain {chain} cut at flop {position} ({flop}) in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    models = steps.add_parser("models")
    models.add_argument("platform")
    models.add_argument("registers")
    models.add_argument("out")
    chains = steps.add_parser("chains")
    chains.add_argument("description")
    chains.add_argument("out")
    cut = steps.add_parser("break")
    cut.add_argument("netlist")
    cut.add_argument("description")
    cut.add_argument("chain", type=int)
    cut.add_argument("position", type=int)
    cut.add_argument("out")
    arguments = parser.parse_args()
    if arguments.step == "models":
        write_models(arguments.platform, arguments.registers, arguments.out)
    elif arguments.step == "chains":
        write_chain_list(arguments.description, arguments.out)
    else:
        break_chain(arguments.netlist, arguments.description, arguments.chain, arguments.position, arguments.out)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as problem:
        print(f"scan: {problem}")
        sys.exit(1)
