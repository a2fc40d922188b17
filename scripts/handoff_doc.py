#!/usr/bin/env python3
"""Fills the generated tables of the integration notes from the hand-off package."""
import argparse
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--package", required=True)
parser.add_argument("--doc", required=True)
args = parser.parse_args()

KEEPOUT_UM = 40.0


def fail(message):
    print(f"handoff_doc: FAIL {message}")
    sys.exit(1)


def read(name):
    path = os.path.join(args.package, name)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as source:
        return source.read()


def wrap(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False)


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


manifest = read("manifest.txt")
source = {level: re.search(rf"^run {level}: database (\S+) .*?sign-off (\S+)", manifest, re.M) for level in ("aarau_ric", "ric_antenna")}
if not all(source.values()):
    fail("the manifest names no run of each level")
top_run = f"run {source['aarau_ric'].group(1)}, sign-off run {source['aarau_ric'].group(2)}"
block_run = f"sign-off run {source['ric_antenna'].group(2)}"


# pin map
def pin_map():
    lef = read("views/aarau_ric.lef")
    width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).groups())
    groups = {}
    for name, body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", lef, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                x0, y0, x1, y1 = (float(value) for value in rect)
                if y1 >= height - 0.001:
                    side, low, high = "north", x0, x1
                elif y0 <= 0.001:
                    side, low, high = "south", x0, x1
                elif x0 <= 0.001:
                    side, low, high = "west", y0, y1
                elif x1 >= width - 0.001:
                    side, low, high = "east", y0, y1
                else:
                    fail(f"pin {name} is on no edge")
                entry = groups.setdefault(base, {"sides": set(), "layers": set(), "low": low, "high": high, "bits": set()})
                entry["sides"].add(side)
                entry["layers"].add(layer)
                entry["low"] = min(entry["low"], low)
                entry["high"] = max(entry["high"], high)
                entry["bits"].add(name)
    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    rows = []
    for base, entry in sorted(groups.items(), key=lambda item: (min(order[side] for side in item[1]["sides"]), item[1]["low"])):
        port = f"``{base}``" + (f" ({len(entry['bits'])} bits)" if len(entry["bits"]) > 1 else "")
        rows.append((port, ", ".join(sorted(entry["sides"])), ", ".join(sorted(entry["layers"])),
                     f"{entry['low']:.2f} to {entry['high']:.2f}"))
    lines = table(("port", "edge", "layer", "position, µm"), rows)
    lines += [""] + wrap(f"Positions run along the edge from the block's origin (x on the north and south edges, "
                  f"y on the west and east ones), from the abstract of {top_run}. The keep-out spans "
                  f"x = {width - KEEPOUT_UM:.2f} to {width:.2f} µm and y = {height - KEEPOUT_UM:.2f} to {height:.2f} µm.")
    return lines


# clock latency
def clock_latency():
    report = read("reports/clock_report.log")
    spread = {}
    for corner, body in re.findall(r"^Corner (\w+), arrivals.*?\n(.*?)(?=^Corner |\Z)", report, re.M | re.S):
        for clock, registers, low, mean, high in re.findall(r"^  (\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\S+$", body, re.M):
            spread[(clock, corner)] = (low, high)
    means = {}
    for level in ("aarau_ric", "ric_antenna"):
        for mode in ("func", "shift"):
            text = read(f"constraints/{level}_{mode}.sdc")
            for clock, pin, values in re.findall(r"^#   (\w+)\s+(\S+)\s+(SS .*)$", text, re.M):
                figures = dict(re.findall(r"(\w\w) ([\d.]+)", values))
                means[(level, clock)] = (pin, figures)
    if not means:
        fail("no mean arrivals in the constraints' headers")
    entry = {"clk_root": "pin, north", "pclk": "pin, north", "scan_clk": "pin, north",
             "clk_d2": "clk_root pin, divider", "clk_d4": "clk_root pin, divider"}
    rows = []
    for (level, clock), (pin, figures) in sorted(means.items(), key=lambda item: (item[0][0] != "aarau_ric", item[0][1])):
        where = "top" if level == "aarau_ric" else "partition"
        cells = [f"``{clock}``", entry.get(clock, "") if level == "aarau_ric" else "partition pin", where]
        cells += [figures.get(corner, "-") for corner in ("SS", "FF")]
        if level == "aarau_ric" and (clock, "SS") in spread:
            cells += [" to ".join(spread[(clock, corner)]) for corner in ("SS", "FF")]
        else:
            cells += ["-", "-"]
        rows.append(cells)
    lines = table(("clock", "entry", "registers", "mean SS", "mean FF", "flat range SS", "flat range FF"), rows)
    lines += [""] + wrap(
        f"Arrivals in ps at the register clock pins, counted from the block's clock pin, which for "
        f"the divided clocks is clk_root's, through the divider and the clock mux. The mean is taken over "
        f"one level's own registers, as the port budgets of its constraints count from it, for the top "
        f"from {top_run} and for the partition alone from {block_run}. The flat range covers the top's "
        f"registers and all four partitions together, from the clock report of {top_run.split(',')[0]}.")
    return lines


# power and IR
def power_ir():
    text = read("reports/power_ir.txt")
    rows = [tuple(re.split(r"\s{2,}", line.strip())) for line in text.splitlines()
            if re.match(r"^(total|internal|switching|leakage|clock network|registers|logic|macros|workload|energy)", line)]
    rails = re.findall(r"^(VDD|VSS)\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)$", text, re.M)
    if len(rows) < 8 or len(rails) != 4:
        fail("reports/power_ir.txt has not the expected figures")
    lines = table(("figure", "aarau_ric", "ric_antenna, one copy"), rows)
    lines += ["", *table(("rail", "level", "worst drop, mV", "worst drop, %", "limit, %"),
                         [(rail, f"``{level}``", millivolts, percent, limit) for rail, level, millivolts, percent, limit in rails])]
    lines += [""] + wrap(f"Power at TT over the workload run, {top_run} and {block_run}. The top's figure "
                         f"holds the four partitions (macro power). The SRAM share rests on typical-only "
                         f"models and is an estimate.")
    return lines


# scan chains
def scan_chains():
    text = read("reports/scan_chains.txt")
    rows = []
    for chain, ports, clock, through, length, inverts, shift in re.findall(
            r"^\s*(\d+)\s+(scan_in\[\d+\] scan_out\[\d+\])\s*(\w+)\s+(top|u_ant\d chain \d)\s+(\d+)\s+(yes|no)\s+([\d.]+)", text, re.M):
        rows.append((chain, clock, through, length, inverts, shift))
    longest = re.search(r"takes the longest chain, (\d+) cycles or ([\d.]+) us", text)
    if len(rows) != 16 or not longest:
        fail("reports/scan_chains.txt has not 16 chains")
    lines = table(("chain", "clock", "through", "length", "inverts", "shift at 100 MHz, µs"), rows)
    lines += [""] + wrap(f"A full load takes the longest chain, {int(longest.group(1)):,} cycles or "
                         f"{longest.group(2)} µs. The lengths are the stitch's, each confirmed by the scan "
                         f"shift simulation of {top_run.split(',')[0]}.")
    return lines


generators = {"pin map": pin_map, "clock latency": clock_latency, "power": power_ir, "scan chains": scan_chains}
with open(args.doc) as handle:
    doc = handle.read()
for name, generate in generators.items():
    start = f".. generated {name}, make handoff-doc\n"
    end = f".. end of generated {name}\n"
    if start not in doc or end not in doc:
        fail(f"{args.doc} has no markers for the {name} table")
    head, rest = doc.split(start, 1)
    _, tail = rest.split(end, 1)
    doc = head + start + "\n" + "\n".join(generate()) + "\n\n" + end + tail
with open(args.doc, "w") as handle:
    handle.write(doc)
print(f"handoff_doc: {', '.join(generators)} tables written into {args.doc}")
