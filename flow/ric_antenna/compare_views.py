#!/usr/bin/env python3
"""Largest change of every port arc between two sets of the partition's timing views."""
import argparse
import csv
import re
import sys

CORNERS = ("slow", "typical", "fast")
TOKEN = re.compile(r'"[^"]*"|[{}();:]|[^\s{}();:"]+')


def arcs(path):
    """{(pin, related pin, timing type): [table values]} and {pin: capacitance}."""
    tokens = TOKEN.findall(open(path).read())
    stack = []
    found = {}
    capacitance = {}
    timing = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            stack.append(group)
            if group[0] == "timing":
                timing = {"tables": []}
        elif token == "}":
            closed = stack.pop()
            if closed[0] == "timing":
                pin = next(name for kind, name in reversed(stack) if kind == "pin")
                key = (pin, timing.get("related_pin", ""), timing.get("timing_type", ""))
                if key in found:
                    sys.exit(f"{path}: {key} appears twice")
                found[key] = timing["tables"]
                timing = None
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            argument = " ".join(tokens[index + 2:close]).strip('"')
            if token == "values" and timing is not None:
                numbers = " ".join(part.strip('"') for part in tokens[index + 2:close])
                timing["tables"].extend(float(value) for value in re.split(r"[,\s]+", numbers.strip()) if value)
            group = (token, argument)
            index = close
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            if timing is not None and stack and stack[-1][0] == "timing":
                timing[token] = value
            elif token == "capacitance" and stack and stack[-1][0] == "pin":
                capacitance[stack[-1][1]] = float(value)
            index += 2
        index += 1
    return found, capacitance


def arc_name(key):
    pin, related, _ = key
    return f"{pin} from {related}" if related else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the earlier views")
    parser.add_argument("--new", required=True, help="folder of the new views")
    parser.add_argument("--csv", help="every arc's largest change, for the record")
    parser.add_argument("--top", type=int, default=5, help="arcs listed per corner")
    args = parser.parse_args()

    rows = []
    for corner in CORNERS:
        old, old_caps = arcs(f"{args.old}/ric_antenna_{corner}.lib")
        new, new_caps = arcs(f"{args.new}/ric_antenna_{corner}.lib")
        if set(old) != set(new):
            print(f"ric_compare {corner}: arcs only in the old views {sorted(set(old) - set(new))[:5]}, "
                  f"only in the new {sorted(set(new) - set(old))[:5]}")
            return 1
        changes = []
        for key in sorted(old):
            if len(old[key]) != len(new[key]):
                print(f"ric_compare {corner}: {key} has tables of other sizes")
                return 1
            deltas = [after - before for before, after in zip(old[key], new[key])]
            largest = max(deltas, key=abs) if deltas else 0.0
            changes.append((abs(largest), largest, key))
            rows.append([corner, *key, f"{largest:.3f}"])
        changes.sort(reverse=True)
        by_type = {}
        for size, largest, key in changes:
            by_type.setdefault(key[2], (size, largest, key))
        over = sum(1 for size, _, _ in changes if size >= 1.0)
        print(f"ric_compare {corner}: {len(changes)} arcs, {over} change by 1 ps or more")
        for timing_type, (size, largest, key) in sorted(by_type.items()):
            print(f"ric_compare {corner} {timing_type}: largest {largest:+.2f} ps at {arc_name(key)}")
        for size, largest, key in changes[:args.top]:
            print(f"ric_compare {corner}   {largest:+.2f} ps {key[2]} {arc_name(key)}")
        cap_change = max((abs(new_caps[pin] - old_caps.get(pin, 0.0)), pin) for pin in new_caps)
        print(f"ric_compare {corner} pin capacitance: largest change {cap_change[0]:.4f} fF at {cap_change[1]}")

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["corner", "pin", "related_pin", "timing_type", "largest_change_ps"])
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
