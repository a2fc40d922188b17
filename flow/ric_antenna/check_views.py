#!/usr/bin/env python3
"""Clock-to-output of the partition's timing views, slowest corner first."""
import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")


def clock_to_output(path):
    """{(pin, clock): first cell_rise value} for every rising-edge arc."""
    text = open(path).read()
    arcs = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        if "direction : output" not in body:
            continue
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            clock = re.search(r'related_pin : "([^"]+)"', timing)
            if not clock or "timing_type : rising_edge" not in timing:
                continue
            values = re.search(r'cell_rise\(\w+\)\s*\{.*?values\("([^"]+)"\)', timing, re.S)
            if not values:
                sys.exit(f"{path}: {pin} has a rising_edge arc without cell_rise")
            arcs[(pin, clock.group(1))] = float(values.group(1).split(",")[0])
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--ratio", type=float, default=0.8,
                        help="largest fast/slow and typical/slow ratio of any arc")
    args = parser.parse_args()

    views = {corner: clock_to_output(f"{args.views}/ric_antenna_{corner}.lib") for corner in CORNERS}
    faults = 0
    for corner in CORNERS:
        if not views[corner]:
            print(f"ric_views {corner}: no clock-to-output arc")
            faults += 1
    if faults:
        return 1
    if set(views["slow"]) != set(views["fast"]) or set(views["slow"]) != set(views["typical"]):
        print("ric_views: the corners have different arcs")
        return 1

    for corner in CORNERS:
        values = views[corner].values()
        print(f"ric_views {corner}: {len(views[corner])} arcs, clock-to-output {min(values):.1f} to {max(values):.1f} ps")

    # every arc must be faster at the faster corner
    for arc, slow in sorted(views["slow"].items()):
        for corner in ("typical", "fast"):
            value = views[corner][arc]
            if value > args.ratio * slow:
                print(f"ric_views {corner}: {arc[0]} from {arc[1]} is {value:.1f} ps against {slow:.1f} at slow")
                faults += 1
        if views["fast"][arc] >= views["typical"][arc]:
            print(f"ric_views fast: {arc[0]} from {arc[1]} is not below typical")
            faults += 1
    print(f"ric_views faults {faults}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
