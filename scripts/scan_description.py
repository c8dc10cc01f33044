#!/usr/bin/env python3
"""Chain and phase description of the top"""

import argparse
import hashlib
import os
import pathlib
import re
import sys

PARTITION_LEVEL = "wmb_bank"
TOP_LEVEL = "wmb_top"
CHAIN_KEYS = ["clock", "phase", "scan_in", "scan_out", "length", "inversions"]
DOMAINS = ("clk", "ring_clk")

# Reasons for leaving a register out of scan, by the text that the layout gives each excluded line
REASONS = {
    "asynchronous reset, reset synchronizer": (
        "reset_synchronizer",
        "Two-flop reset synchronizer (wmb_reset_sync) with an asynchronous clear, which the scan flop lacks. "
        "It releases on its own clock, so rst_n and ring_rst_n must stay high in shift mode."),
    "shift clock divider": (
        "shift_clock_divider",
        "Johnson counter (u_test.divider_q0, divider_q1) that divides clk into shift_clk0 to shift_clk3. "
        "It is cleared while scan_mode is 0, and in a chain it would shift the clocks that move the chain."),
    "partition chain head or tail register, a plain flop": (
        "chain_end_register",
        "Head or tail register of a partition chain (wmb_top_scan_link), a plain flop on the chain's own "
        "clock pin. It is position 0 or the last position of its chain, and having no scan_en select it "
        "moves on every edge of its phase."),
}


class DescriptionError(Exception):
    pass


def words(line):
    """Split a line of a chain description, whose words may stand in braces."""
    return [found[1] if found[1] is not None else found[2] for found in re.finditer(r"\{([^{}]*)\}|(\S+)", line)]


def shown(path):
    """Give a path relative to the working folder where it lies below it."""
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as problem:
        raise DescriptionError(f"cannot read the {what} {path}: {problem.strerror}")


def number(text, path, line_number):
    if not re.fullmatch(r"[0-9]+", text):
        raise DescriptionError(f"{path}:{line_number}: '{text}' is not a number")
    return int(text)


def read_chains(path, level):
    """Read a layout chain description into its header, chains, flop lists and excluded registers."""
    print(f"scan description: reading {shown(path)}")
    text = read_text(path, f"chain description of {level}")
    header = {}
    chains = {}
    flops = {}
    excluded = []
    for line_number, line in enumerate(text.splitlines(), 1):
        fields = words(line)
        kind = fields[0] if fields else ""
        if kind in ("level", "scan_cell", "chains") and len(fields) == 2:
            if kind in header:
                raise DescriptionError(f"{path}:{line_number}: a second {kind} line")
            header[kind] = fields[1]
        elif kind == "chain" and len(fields) == 14 and fields[2::2] == CHAIN_KEYS:
            chain = number(fields[1], path, line_number)
            if chain in chains:
                raise DescriptionError(f"{path}:{line_number}: chain {chain} is listed twice")
            values = dict(zip(fields[2::2], fields[3::2]))
            values["length"] = number(values["length"], path, line_number)
            values["inversions"] = number(values["inversions"], path, line_number)
            chains[chain] = values
        elif kind == "flop" and len(fields) == 5 and fields[4] in ("true", "inverted"):
            chain = number(fields[1], path, line_number)
            position = number(fields[2], path, line_number)
            if chain not in chains:
                raise DescriptionError(f"{path}:{line_number}: flop of chain {chain}, which has no chain line")
            listed = flops.setdefault(chain, [])
            if position != len(listed):
                raise DescriptionError(f"{path}:{line_number}: flop at position {position} of chain {chain}, "
                                       f"after {len(listed)} flops")
            listed.append((fields[3], fields[4]))
        elif kind == "excluded" and len(fields) == 4:
            excluded.append((fields[1], fields[2], fields[3]))
        else:
            raise DescriptionError(f"{path}:{line_number}: cannot parse '{line}'")

    # Hold the header and the flop lists to the chain lines
    for key in ("level", "scan_cell", "chains"):
        if key not in header:
            raise DescriptionError(f"{path}: no {key} line")
    if header["level"] != level:
        raise DescriptionError(f"{path}: describes {header['level']}, not {level}")
    if not re.fullmatch(r"[0-9]+", header["chains"]) or int(header["chains"]) != len(chains):
        raise DescriptionError(f"{path}: the header gives {header['chains']} chains and the file lists {len(chains)}")
    for chain, values in sorted(chains.items()):
        listed = flops.get(chain, [])
        if len(listed) != values["length"]:
            raise DescriptionError(f"{path}: chain {chain} gives length {values['length']} and lists "
                                   f"{len(listed)} flops")
        if values["scan_in"] != f"scan_in[{chain}]" or values["scan_out"] != f"scan_out[{chain}]":
            raise DescriptionError(f"{path}: chain {chain} runs from {values['scan_in']} to {values['scan_out']}, "
                                   f"not on scan bit {chain}")
        if values["clock"] not in DOMAINS:
            raise DescriptionError(f"{path}: chain {chain} is on clock {values['clock']}, neither clk nor ring_clk")

        # Every scan flop inverts once, having only QN
        if values["inversions"] != values["length"]:
            raise DescriptionError(f"{path}: chain {chain} gives {values['inversions']} inversions for "
                                   f"{values['length']} flops with an inverting output")
        for position, (name, polarity) in enumerate(listed):
            if polarity != ("inverted" if position % 2 else "true"):
                raise DescriptionError(f"{path}: flop {position} of chain {chain} ({name}) is {polarity} "
                                       f"after {position} inversions")
    print(f"scan description: {level}, {len(chains)} chains, "
          f"{sum(values['length'] for values in chains.values())} flops, {len(excluded)} registers left out")
    return {"header": header, "chains": chains, "flops": flops, "excluded": excluded}


def read_phases(path):
    """Read the shift clocks and their forwarded copies from the top's shift constraints."""
    print(f"scan description: reading {shown(path)}")
    text = read_text(path, "shift constraints")
    found = re.search(r"^create_clock -name clk -period ([0-9.]+) \[get_ports clk\]", text, re.M)
    if not found:
        raise DescriptionError(f"{path}: no create_clock of clk on its port")
    clk_period = float(found.group(1)) / 1000.0
    phases = {}
    for name, edges in re.findall(r"^create_generated_clock -name (shift_clk[0-9]+) -source \[get_ports clk\] "
                                  r"-edges \{([0-9 ]+)\}", text, re.M):
        rise, fall, next_rise = (int(edge) for edge in edges.split())
        phases[int(name[len("shift_clk"):])] = {
            "rise": (rise - 1) / 2 * clk_period,
            "fall": (fall - 1) / 2 * clk_period,
            "period": (next_rise - rise) / 2 * clk_period,
        }
    forwards = re.findall(r"^create_generated_clock -name scan_clk_out[0-9]+ -source \[[^]]*\] -master_clock "
                          r"(shift_clk[0-9]+) -divide_by 1 \[get_ports \{(scan_clk_out\[[0-9]+\])\}\]", text, re.M)
    for master, port in forwards:
        phase = int(master[len("shift_clk"):])
        if phase not in phases or port != f"scan_clk_out[{phase}]":
            raise DescriptionError(f"{path}: {port} forwards {master}, not shift clock {phase}")
        phases[phase]["forwarded"] = port
    if not phases or sorted(phases) != list(range(len(phases))):
        raise DescriptionError(f"{path}: shift clocks {sorted(phases)} are not numbered from 0")
    for phase, values in sorted(phases.items()):
        if "forwarded" not in values:
            raise DescriptionError(f"{path}: shift_clk{phase} has no forwarded copy on scan_clk_out[{phase}]")
    print(f"scan description: clk {clk_period:g} ns, {len(phases)} shift clocks, each forwarded")
    return clk_period, phases


def count_latches(path):
    """Count the lockup latches (DLL cells) that a netlist instantiates."""
    print(f"scan description: reading {shown(path)}")
    text = read_text(path, "netlist")
    if not re.search(r"^\s*module\s", text, re.M):
        raise DescriptionError(f"{path}: no module")
    return len(re.findall(r"^\s*DLL\w*\s", text, re.M))


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:16]


def partition_phase(text, partition):
    if text != "shift_clk<i> of u_bank<i>":
        raise DescriptionError(f"cannot read the partition's phase '{text}'")
    return partition


def top_phase(text):
    found = re.fullmatch(r"shift_clk([0-9]+)", text)
    if not found:
        raise DescriptionError(f"cannot read the top's phase '{text}'")
    return int(found.group(1))


def polarity(inverted):
    return "inverted" if inverted else "true"


def run_span(first, last):
    return f"{first}-{last}"


def describe(arguments):
    bank = read_chains(arguments.bank, PARTITION_LEVEL)
    top = read_chains(arguments.top, TOP_LEVEL)
    clk_period, phases = read_phases(arguments.sdc)
    latches = {path: count_latches(path) for path in (arguments.top_netlist, arguments.bank_netlist)}
    for path, count in latches.items():
        if count:
            raise DescriptionError(f"{path} holds {count} lockup latches, and the chain descriptions place none")
    if bank["header"]["scan_cell"] != top["header"]["scan_cell"]:
        raise DescriptionError(f"the levels use the scan cells {bank['header']['scan_cell']} and "
                               f"{top['header']['scan_cell']}")

    # Find the head and tail register of every partition chain among the top's excluded registers
    ends = {}
    for name, cell, reason in top["excluded"]:
        found = re.fullmatch(r"u_test\.u_bank([0-9]+)_scan_link\.(head|tail)_(?:core\[([0-9]+)\]|(ring))\$\w+", name)
        if found:
            key = (int(found.group(1)), "ring" if found.group(4) else int(found.group(3)), found.group(2))
            if key in ends:
                raise DescriptionError(f"{arguments.top}: two {key[2]} registers for u_bank{key[0]} chain {key[1]}")
            ends[key] = name
    partitions = sorted({key[0] for key in ends})
    if not partitions or partitions != list(range(len(partitions))):
        raise DescriptionError(f"{arguments.top}: head and tail registers for partitions {partitions}")
    width = len(bank["chains"])
    if sorted(bank["chains"]) != list(range(width)):
        raise DescriptionError(f"{arguments.bank}: chains {sorted(bank['chains'])} are not numbered from 0")
    ring_chains = [chain for chain, values in bank["chains"].items() if values["clock"] == "ring_clk"]
    if len(ring_chains) > 1:
        raise DescriptionError(f"{arguments.bank}: {len(ring_chains)} ring chains share one head register name")

    # Partition chain j of u_bank<i> is top chain width*i+j, with its head and tail register
    records = []
    segments = []
    used_ends = set()
    for partition in partitions:
        for chain, values in sorted(bank["chains"].items()):
            end = "ring" if values["clock"] == "ring_clk" else chain
            registers = {}
            for side in ("head", "tail"):
                if (partition, end, side) not in ends:
                    raise DescriptionError(f"{arguments.top}: no {side} register for u_bank{partition} chain {chain}")
                registers[side] = ends[(partition, end, side)]
                used_ends.add((partition, end, side))
            phase = partition_phase(values["phase"], partition)
            if phase not in phases:
                raise DescriptionError(f"u_bank{partition} shifts on shift_clk{phase}, which the constraints lack")
            length = values["length"]
            inverted = values["inversions"] % 2 == 1
            bit = width * partition + chain
            records.append({
                "number": bit, "through": f"u_bank{partition}", "partition_chain": chain,
                "domain": values["clock"], "phase": phase, "length": length + 2, "partition_length": length,
                "head": 1, "tail": 1, "inverted": inverted,
            })
            segments.append(f"segment chain {bit} positions {run_span(0, 0)} register {registers['head']} "
                            f"polarity true")
            segments.append(f"segment chain {bit} positions {run_span(1, length)} level {PARTITION_LEVEL} "
                            f"instance u_bank{partition} level_chain {chain} level_positions "
                            f"{run_span(0, length - 1)} polarity alternating_from_true")
            segments.append(f"segment chain {bit} positions {run_span(length + 1, length + 1)} register "
                            f"{registers['tail']} polarity {polarity(inverted)}")
    unused = sorted(set(ends) - used_ends)
    if unused:
        raise DescriptionError(f"{arguments.top}: end register {ends[unused[0]]} belongs to no partition chain")

    # The top's own chains follow the partitions' scan bits
    for chain, values in sorted(top["chains"].items()):
        phase = top_phase(values["phase"])
        if phase not in phases:
            raise DescriptionError(f"top chain {chain} shifts on shift_clk{phase}, which the constraints lack")
        length = values["length"]
        records.append({
            "number": chain, "through": "top", "partition_chain": "-", "domain": values["clock"], "phase": phase,
            "length": length, "partition_length": "-", "head": 0, "tail": 0,
            "inverted": values["inversions"] % 2 == 1,
        })
        segments.append(f"segment chain {chain} positions {run_span(0, length - 1)} level {TOP_LEVEL} instance - "
                        f"level_chain {chain} level_positions {run_span(0, length - 1)} "
                        f"polarity alternating_from_true")
    numbers = sorted(record["number"] for record in records)
    if numbers != list(range(len(numbers))):
        duplicates = sorted({value for value in numbers if numbers.count(value) > 1})
        raise DescriptionError(f"the chains do not cover the scan bits from 0 on once each"
                               f"{', chain ' + str(duplicates[0]) + ' twice' if duplicates else ''}")
    records.sort(key=lambda record: record["number"])

    # Group the registers left out of scan by reason, the partitions' under each instance
    left_out = []
    for partition in partitions:
        left_out += [(f"u_bank{partition}/{name}", cell, reason) for name, cell, reason in bank["excluded"]]
    left_out += top["excluded"]
    grouped = {}
    for name, cell, reason in left_out:
        if reason not in REASONS:
            raise DescriptionError(f"no reason known for the excluded text '{reason}' of {name}")
        grouped.setdefault(REASONS[reason][0], []).append((name, cell))

    # Write the description
    bank_count = len(partitions) * width
    lines = [
        f"# Scan chain and phase description of {TOP_LEVEL} with its partitions u_bank0 to u_bank{partitions[-1]}",
        "# Generated by scripts/scan_description.py (make scan-description). Do not edit; run the target again.",
        "# Inputs and the first 16 digits of their sha256:",
    ]
    for path in (arguments.top, arguments.bank, arguments.sdc, arguments.top_netlist, arguments.bank_netlist):
        lines.append(f"#   {shown(path)} {digest(path)}")
    lines += [
        "#",
        "# One record a line: its type, then pairs of key and value. Values hold no blanks.",
        "#   design   the top, its partitions, chain counts and scan flop cell",
        "#   clock    clk in shift mode, period_ns",
        "#   phase    a shift clock, its forwarded port, period_ns, and rise_ns and fall_ns, the times of its",
        "#            rising and falling edge after the rising edge of clk on which shift_clk0 rises",
        "#   chain    number (its scan_in and scan_out bit), through (u_bank<i> or top), partition_chain (chain",
        "#            of the partition, or -), domain (functional clock of its flops), phase, forwarded,",
        "#            length (flops from scan_in to scan_out), partition_length (flops inside the partition, or -),",
        "#            head and tail (1 where a register in the top starts or ends it), polarity (scan_out against",
        "#            the bit shifted in: true or inverted), lockup (none, or latch positions)",
        "#   segment  a run of positions of a chain, 0 next to scan_in: a head or tail register of the top, or",
        "#            level_positions of level_chain in that level's scan_chains.txt, whose flop names lie under",
        "#            instance; polarity is that of the bit held at the run's first position against scan_in,",
        "#            alternating_from_true where every flop of the run inverts",
        "#   reason   key, count, then a sentence to the end of the line",
        "#   excluded reason key, register (u_bank<i>/ for a partition's), cell",
        f"design top {TOP_LEVEL} partitions {len(partitions)} partition_chains {width} "
        f"own_chains {len(top['chains'])} chains {len(records)} scan_cell {top['header']['scan_cell']}",
        f"clock name clk period_ns {clk_period:g}",
    ]
    for phase, values in sorted(phases.items()):
        lines.append(f"phase name shift_clk{phase} forwarded {values['forwarded']} period_ns {values['period']:g} "
                     f"rise_ns {values['rise']:g} fall_ns {values['fall']:g}")
    for record in records:
        lines.append(
            f"chain {record['number']} scan_in scan_in[{record['number']}] scan_out scan_out[{record['number']}] "
            f"through {record['through']} partition_chain {record['partition_chain']} domain {record['domain']} "
            f"phase shift_clk{record['phase']} forwarded {phases[record['phase']]['forwarded']} "
            f"length {record['length']} partition_length {record['partition_length']} head {record['head']} "
            f"tail {record['tail']} polarity {polarity(record['inverted'])} lockup none")
    lines += segments
    for key, text in REASONS.values():
        if key not in grouped:
            continue
        lines.append(f"reason {key} count {len(grouped[key])} {text}")
        lines += [f"excluded {key} {name} {cell}" for name, cell in sorted(grouped[key])]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"scan description: {len(records)} chains ({bank_count} through {len(partitions)} partitions, "
          f"{len(top['chains'])} of the top), {len(left_out)} registers left out in {len(grouped)} groups, "
          f"no lockup latch, written to {shown(arguments.out)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="the partition's scan_chains.txt")
    parser.add_argument("--top", required=True, help="the top's scan_chains.txt")
    parser.add_argument("--sdc", required=True, help="the top's shift-mode constraints")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Remove an earlier description, so that a failed run leaves none behind
    try:
        pathlib.Path(arguments.out).unlink(missing_ok=True)
        describe(arguments)
    except (DescriptionError, OSError) as problem:
        print(f"FAIL scan description: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
