#!/usr/bin/env python3
"""IR drop at 1.25 times each workload's power"""

import json
import re
import sys

SCALE = 1.25
TOTAL_MAX_PCT = 3.0
SHARE_MAX_PCT = {"wmb_bank": 1.0, "wmb_top": 2.0}


def rail_drops(path, workload):
    """Read a sign-off report's static drop of each rail, in percent of the supply, at the workload's power."""
    print(f"reading {path}")
    with open(path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        raise ValueError(f"{path}: the run holds no ir or power check")

    # Find the mode whose workload gave the power
    texts = [item.get("text", "") for item in checks["power"].get("items", [])] + checks["power"].get("notes", [])
    modes = {found for text in texts for found in re.findall(r"(?:the mode (\S+) signs|, mode (\S+), corner)", text)}
    modes = {mode for pair in modes for mode in pair if mode}
    if modes != {workload}:
        raise ValueError(f"{path}: the power comes from the mode(s) {sorted(modes) or 'not stated'}, not {workload}")

    # Read each rail's item, drop/NET, whose text begins with the share
    drops = {}
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not found:
            raise ValueError(f"{path}: cannot read the drop of {item['name']}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(found.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check gives no drop of any rail")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise ValueError(f"{path}: no figure ir_drop_pct")
    # Compare to the five digits that the report's text gives
    if abs(max(drops.values()) - report["figures"]["ir_drop_pct"]) > 1e-4 * max(1.0, max(drops.values())):
        raise ValueError(f"{path}: the rails' drops do not agree with the figure ir_drop_pct")
    return drops


def main(arguments):
    """Arguments: workload:level:report, one for each level and workload."""
    if not arguments:
        raise ValueError("no reports given")
    failures = 0
    by_workload = {}
    for argument in arguments:
        workload, level, path = argument.split(":", 2)
        if level not in SHARE_MAX_PCT:
            raise ValueError(f"no IR share for level {level}")
        by_workload.setdefault(workload, {})[level] = rail_drops(path, workload)

    for workload, levels in sorted(by_workload.items()):
        if set(levels) != set(SHARE_MAX_PCT):
            raise ValueError(f"workload {workload} lacks the level(s) {sorted(set(SHARE_MAX_PCT) - set(levels))}")
        rails = sorted(set.union(*(set(drops) for drops in levels.values())))
        for rail in rails:
            total = 0.0
            for level in sorted(levels):
                if rail not in levels[level]:
                    raise ValueError(f"workload {workload}: no drop of {rail} at {level}")
                scaled = SCALE * levels[level][rail]
                total += scaled
                print(f"FIGURE ir_{workload}_{level}_{rail}_pct {scaled:.3f} (measured {levels[level][rail]:.3f} times {SCALE})")
                ok = scaled <= SHARE_MAX_PCT[level]
                failures += not ok
                print(f"{'PASS' if ok else 'FAIL'} ir {workload} {level} {rail} {scaled:.3f}% at {SCALE} times the power "
                      f"(share at most {SHARE_MAX_PCT[level]})")
            ok = total <= TOTAL_MAX_PCT
            failures += not ok
            print(f"FIGURE ir_{workload}_total_{rail}_pct {total:.3f}")
            print(f"{'PASS' if ok else 'FAIL'} ir {workload} total {rail} {total:.3f}% (at most {TOTAL_MAX_PCT})")
    return failures


if __name__ == "__main__":
    try:
        failed = main(sys.argv[1:])
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as problem:
        print(f"FAIL IR targets: {problem}")
        sys.exit(1)
    print(f"IR targets: {failed} failed" if failed else "IR targets: pass")
    sys.exit(1 if failed else 0)
