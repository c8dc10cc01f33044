#!/usr/bin/env python3
"""Counterexample summary of a protocol model run"""

import re
import sys

ARRIVALS = {
    "0": "-",
    "1": "store s0",
    "2": "full store s0",
    "3": "read s0",
    "4": "store s1",
    "5": "read s1",
}
PICKS = {"0": "-", "1": "FIFO head", "2": "array data", "3": "answer"}

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
VALUE = re.compile(r"^([A-Za-z_][\w.\[\]]*):(.*)$")


def parameters(text):
    return dict(re.findall(r"(\w+): (\w+)", text))


def operation(state, stage):
    if state.get(stage + ".valid") == "failed":
        return "(fails here)"
    if state.get(stage + ".valid") != "true":
        return "-"
    text = state[stage + ".kind"] + " s" + state[stage + ".sector"]
    entry = state.get(stage + ".entry", "Undefined")
    if entry != "Undefined":
        text += " e" + entry
    return text


def cycle_row(number, params, before, after):
    if after is None:
        after = {"p2.valid": "failed"}
    offered = ARRIVALS.get(params.get("arrive"), params.get("arrive"))
    choice = int(params.get("choice", "0"))
    picked = PICKS.get(str(choice), "write-back")
    taken = "-"
    if params.get("array_go") == "true":
        taken = before["array_list[0].kind"] + " s" + before["array_list[0].sector"]
    return "%-5d %-14s %-11s %-20s %-20s %s" % (
        number, offered, picked, operation(after, "p2"), operation(before, "p4"), taken)


def main(path):
    lines = open(path).read().splitlines()
    failure = None
    state = {}
    rows = []
    params = None
    before = None
    number = 0
    started = False
    for line in lines:
        line = line.strip()
        if failure is None and line.startswith(("Assertion failed", "invariant", "liveness", "deadlock")):
            failure = line
        if line.startswith("Startstate"):
            started = True
            continue
        if not started:
            continue
        match = RULE.match(line)
        if match or line.startswith("End of the error trace"):
            if params is not None:
                rows.append((params, before, dict(state)))
            if not match:
                break
            name, rest = match.groups()
            params = parameters(rest)
            params["rule"] = name
            before = dict(state)
            continue
        match = VALUE.match(line)
        if match:
            state[match.group(1)] = match.group(2)

    print("failure: %s" % (failure or "none"))
    if not rows:
        return

    # an assertion stops its rule, so the last rule left no state
    if failure and failure.startswith("Assertion failed"):
        params, before, after = rows[-1]
        rows[-1] = (params, before, None)
    if rows[0][0]["rule"] == "cycle":
        print("%-5s %-14s %-11s %-20s %-20s %s" % (
            "cycle", "offered", "B1 choice", "B1 operation", "B4 operation", "array takes"))
        for params, before, after in rows:
            number += 1
            print(cycle_row(number, params, before, after))
    else:
        for params, before, after in rows:
            number += 1
            rest = " ".join("%s=%s" % (k, v) for k, v in sorted(params.items()) if k != "rule")
            print(("%-4d %s %s" % (number, params["rule"], rest)).rstrip())


if __name__ == "__main__":
    main(sys.argv[1])
