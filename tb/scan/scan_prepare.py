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


def chain_fields(path):
    """Return {chain: {field: value}} from the chain lines of a description, and the excluded register names."""
    fields_by_chain = {}
    excluded = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = words(line)
        if fields and fields[0] == "chain":
            fields_by_chain[int(fields[1])] = dict(zip(fields[2::2], fields[3::2]))
        elif fields and fields[0] == "excluded":
            excluded.append(fields[1])
    return fields_by_chain, excluded


def phase_number(text, partition):
    """Return the shift clock number of a description's phase field."""
    found = re.fullmatch(r"shift_clk(\d)", text)
    if found:
        return int(found.group(1))
    if text == "shift_clk<i> of u_bank<i>" and partition is not None:
        return partition
    raise ValueError(f"cannot read the phase {text!r}")


def module_names(netlist):
    return re.findall(r"^\s*module\s+(\w+)", pathlib.Path(netlist).read_text(), re.M)


def write_top_chain_list(bank_description, top_description, top_netlist, bank_netlist, out):
    """Write the top's chain list for the bench, one line a chain: number, length, inversions, shift clock."""
    bank_chains = read_chains(bank_description)
    top_chains = read_chains(top_description)
    bank_fields, _ = chain_fields(bank_description)
    top_fields, excluded = chain_fields(top_description)

    # Find the head and tail registers of every partition chain
    ends = {}
    for name in excluded:
        found = re.match(r"u_test\.u_bank(\d+)_scan_link\.(head|tail)_(core\[(\d+)\]|ring)\$", name)
        if found:
            chain = "ring" if found.group(3) == "ring" else int(found.group(4))
            ends.setdefault(int(found.group(1)), {}).setdefault(chain, set()).add(found.group(2))
    if not ends:
        raise ValueError(f"{top_description}: no head or tail register of a partition chain")
    partitions = sorted(ends)
    if partitions != list(range(len(partitions))):
        raise ValueError(f"{top_description}: head and tail registers of partitions {partitions}")
    width = len(bank_chains)

    # Partition chain j of u_bank<i> is bit width*i+j at the top, two flops longer. The head and tail
    # register are alike, so the pair leaves the chain's polarity as it is.
    entries = {}
    for partition in partitions:
        for chain, (length, inversions, _) in sorted(bank_chains.items()):
            values = bank_fields[chain]
            if values["scan_in"] != f"scan_in[{chain}]" or values["scan_out"] != f"scan_out[{chain}]":
                raise ValueError(f"{bank_description}: chain {chain} is not on scan bit {chain}")
            end = "ring" if values["clock"] == "ring_clk" else chain
            if ends[partition].get(end) != {"head", "tail"}:
                raise ValueError(f"{top_description}: u_bank{partition} chain {chain} lacks a head or tail register")
            entries[width * partition + chain] = (length + 2, inversions, phase_number(values["phase"], partition))
    for chain, (length, inversions, _) in sorted(top_chains.items()):
        values = top_fields[chain]
        if chain in entries:
            raise ValueError(f"{top_description}: chain {chain} is also a partition chain")
        if values["scan_in"] != f"scan_in[{chain}]" or values["scan_out"] != f"scan_out[{chain}]":
            raise ValueError(f"{top_description}: chain {chain} is not on scan bit {chain}")
        entries[chain] = (length, inversions, phase_number(values["phase"], None))
    if sorted(entries) != list(range(len(entries))):
        raise ValueError("the chains do not cover the scan bits from 0 on")

    # Link the partition netlist under the top
    top_modules = module_names(top_netlist)
    bank_modules = module_names(bank_netlist)
    if "wmb_bank" not in bank_modules:
        raise ValueError(f"{bank_netlist}: no module wmb_bank")
    clashes = sorted(set(top_modules) & set(bank_modules))
    if clashes:
        raise ValueError(f"{top_netlist} and {bank_netlist} both define {', '.join(clashes)}")
    instances = re.findall(r"^\s*wmb_bank\s+\\?u_bank(\d+)\s", pathlib.Path(top_netlist).read_text(), re.M)
    if sorted(int(number) for number in instances) != partitions:
        raise ValueError(f"{top_netlist}: partitions {sorted(instances)} against the chains of {partitions}")

    # Lockup latches: the descriptions list none, so the netlists must hold none
    latches = sum(len(re.findall(r"^\s*DLL\w*\s", pathlib.Path(netlist).read_text(), re.M))
                  for netlist in (top_netlist, bank_netlist))
    if latches:
        raise ValueError(f"{latches} lockup latches in the netlists, and the descriptions list none")

    lines = [f"{chain} {length} {inversions} {phase}" for chain, (length, inversions, phase) in sorted(entries.items())]
    pathlib.Path(out).write_text("\n".join(lines) + "\n")
    print(f"scan: {len(entries)} chains listed in {out}, {len(partitions)} partitions of {width} chains and "
          f"{len(top_chains)} of the top; no lockup latch described or in the netlists")


def cut_boundary(netlist, partition, chain, out):
    """Copy the top netlist with one partition scan input tied low, which cuts the chain at the boundary."""
    text = pathlib.Path(netlist).read_text()
    instance = re.search(r"^\s*wmb_bank\s+\\?u_bank" + str(partition) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not instance:
        raise ValueError(f"{netlist}: no instance u_bank{partition}")
    pins = re.search(r"\.scan_in\(\{(.*?)\}\)", instance.group(1), re.S)
    if not pins:
        raise ValueError(f"{netlist}: u_bank{partition}.scan_in is not a list of nets")
    nets = [net.strip() for net in pins.group(1).split(",")]
    if not 0 <= chain < len(nets):
        raise ValueError(f"{netlist}: u_bank{partition}.scan_in has no bit {chain}")
    nets[len(nets) - 1 - chain] = "1'b0"
    start = instance.start(1) + pins.start(1)
    end = instance.start(1) + pins.end(1)
    pathlib.Path(out).write_text(text[:start] + ",\n    ".join(nets) + text[end:])
    print(f"scan: u_bank{partition}.scan_in[{chain}] tied low in {out}, which cuts that chain after its head register")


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
    top = steps.add_parser("top")
    top.add_argument("bank_description")
    top.add_argument("top_description")
    top.add_argument("top_netlist")
    top.add_argument("bank_netlist")
    top.add_argument("out")
    boundary = steps.add_parser("cut-boundary")
    boundary.add_argument("netlist")
    boundary.add_argument("partition", type=int)
    boundary.add_argument("chain", type=int)
    boundary.add_argument("out")
    arguments = parser.parse_args()
    if arguments.step == "models":
        write_models(arguments.platform, arguments.registers, arguments.out)
    elif arguments.step == "chains":
        write_chain_list(arguments.description, arguments.out)
    elif arguments.step == "top":
        write_top_chain_list(arguments.bank_description, arguments.top_description, arguments.top_netlist,
                             arguments.bank_netlist, arguments.out)
    elif arguments.step == "cut-boundary":
        cut_boundary(arguments.netlist, arguments.partition, arguments.chain, arguments.out)
    else:
        break_chain(arguments.netlist, arguments.description, arguments.chain, arguments.position, arguments.out)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as problem:
        print(f"FAIL scan: {problem}")
        sys.exit(1)
