#!/usr/bin/env python3
"""Counterexample trace trimmer"""

import argparse
import re
import sys

VARIABLE = re.compile(r"^([A-Za-z_][\w\[\]\.]*):(.*)$")


def read_trace(path):
    lines = open(path, encoding="utf-8").read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if "error trace for the error" in line or "violated:" in line:
            start = index
            break
    if start is None:
        raise SystemExit(f"{path}: no counterexample in the log")

    failure = lines[start].strip() if "violated" in lines[start] else None
    steps = []
    for line in lines[start + 1:]:
        text = line.strip()
        if text.startswith("End of the error trace") or text.startswith("====="):
            break
        if text.startswith(("Startstate", "Rule")):
            steps.append([re.sub(r" fired\.$", "", text), {}])
        elif failure is None and text:
            failure = re.sub(r"\S+\.m:[\d.\-]+: ", "", text)
        else:
            match = VARIABLE.match(text)
            if match and steps:
                steps[-1][1][match.group(1)] = match.group(2)
    return failure, steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--title", required=True)
    parser.add_argument("--switch", required=True)
    args = parser.parse_args()

    failure, steps = read_trace(args.log)
    out = [f"# {args.title}", f"# switch: {args.switch}", f"# failure: {failure}"]

    # Keep only values that change, and leave out undefined fields
    state = {}
    for number, (rule, changes) in enumerate(steps):
        shown = []
        for name, value in changes.items():
            if state.get(name) == value:
                continue
            state[name] = value
            if value == "Undefined":
                continue
            if number == 0 and value in ("false", "0", "IDLE", "INVALID", "FREE"):
                continue
            shown.append(f"  {name} = {value}")
        out.append(f"step {number}: {rule}")
        out.extend(shown)
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
