#!/usr/bin/env python3
"""Clock insertion by segment, from each clock's port to the partitions' and the top's registers."""
import argparse
import os
import re
import subprocess
import sys

from flat_timing import ROOT, Miss, add_run_arguments, flat_design, liberty, need, session

VIEW_CORNER = {"SS": "slow", "FF": "fast"}
CLOCKS = ("clk_root", "clk_d2", "clk_d4")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def database_session(args, name, leaves=""):
    """openroad on the top database, the partitions as their Liberty views."""
    log = os.path.join(args.work, f"{name}.log")
    view = need(os.path.join(args.views, f"ric_antenna_{VIEW_CORNER[args.corner]}.lib"))
    libraries = [os.path.abspath(path) for path in liberty(args.corner, args.work)] + [view]
    env = dict(os.environ, RIC_LIBERTY=" ".join(libraries), RIC_ODB=need(args.odb),
               RIC_SPEF=need(args.spef) if args.spef else "", RIC_SDC=need(args.sdc), RIC_BUDGET_LEAVES=leaves,
               LAYER_PARASITICS_FILE=need(os.path.join(ROOT, "flow", "aarau_ric", "setrc.tcl")),
               PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms", "asap7"))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
               os.path.join(ROOT, "scripts", "clock_budget.tcl")]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Miss(f"{name}: timed out after {args.timeout} s, see {log}")
    except FileNotFoundError:
        raise Miss("openroad is not on PATH")
    with open(log) as output:
        text = output.read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors or "ric done" not in text:
        raise Miss(f"{name}: openroad stopped (exit {status}) {errors[:1]}, see {log}")
    return [line.split()[1:] for line in text.splitlines() if line.startswith("ric ") and line != "ric done"]


def view_insertion(path, clock):
    """Rising max_clock_tree_path of a clock pin in a Liberty view, ps."""
    with open(need(path)) as library:
        text = library.read()
    start = text.find(f'pin("{clock}")')
    at = text.find("max_clock_tree_path", start)
    match = re.compile(r'cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)').search(text, at) if start >= 0 <= at else None
    if not match:
        raise Miss(f"no max_clock_tree_path for {clock} in {path}")
    return float(match.group(1))


def parse(lines):
    """Leaves and stage chains by (clock, group)."""
    leaves, chains, unannotated = {}, {}, set()
    for line in lines:
        if line[0] == "leaves":
            clock, group, count = line[1], line[2], int(line[3])
            if count:
                leaves[(clock, group)] = dict(count=count, low=float(line[4]), mean=float(line[5]),
                                              high=float(line[6]), latest=line[7])
        elif line[0] == "stage":
            if len(line) != 16:
                raise Miss(f"unparsed stage line: {' '.join(line)}")
            clock, group, kind, name, master, in_pin, in_edge, in_arrival, out_pin, out_edge, out_arrival = line[1:12]
            place = [None if value == "-" else float(value) for value in line[12:16]]
            chains.setdefault((clock, group), []).append(dict(
                kind=kind, name=name, master=master, in_pin=in_pin, out_pin=out_pin,
                in_arrival=None if in_arrival == "-" else float(in_arrival),
                out_arrival=None if out_arrival == "-" else float(out_arrival),
                in_place=place[0:2] if place[0] is not None else None,
                out_place=place[2:4] if place[2] is not None else None))
        elif line[0] == "unannotated":
            unannotated.add(line[1])
    return leaves, chains, unannotated


def distance(first, second):
    if first is None or second is None:
        return None
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def roles(chain, partitions):
    """Names each stage of a chain by its place in the clock structure.

    The partition tap is the last cell before the partition. Buffers of the
    tap's master before it are the trunk, and those of another master after
    the trunk are delay buffers."""
    names = []
    for stage in chain:
        inside = any(stage["name"].startswith(partition + "/") for partition in partitions)
        if stage["kind"] == "port":
            names.append("port")
        elif inside:
            names.append("partition")
        elif stage["kind"] == "register":
            names.append("divider flop")
        elif stage["kind"] == "gate" and names[-1] == "port":
            names.append("input mux")
        elif stage["kind"] == "gate" and names[-1] == "divider flop":
            names.append("divider mux")
        elif stage["kind"] == "leaf":
            names.append("partition pin" if stage["name"] in partitions else "register")
        else:
            names.append(stage["kind"])
    edge = [index for index, name in enumerate(names) if name.startswith("partition")]
    if not edge or names[edge[0] - 1] != "buffer":
        return names, None
    tap = edge[0] - 1
    names[tap] = "partition tap"
    master = chain[tap]["master"]
    state = "trunk"
    for index in range(tap):
        if names[index] != "buffer":
            continue
        if state == "trunk" and chain[index]["master"] == master:
            names[index] = "trunk"
        elif chain[index]["master"] != master:
            names[index] = "delay buffer"
            state = "delay"
    return names, master


def branch_roles(chain, partitions, reference, reference_names, tap_master):
    """The path to a top register: the partitions' names up to the branch,
    then delay buffers, the register tap and the tree."""
    names, _ = roles(chain, partitions)
    state = "delay"
    for index, stage in enumerate(chain):
        if index < len(reference) and reference[index]["name"] == stage["name"] and stage["kind"] != "leaf":
            names[index] = reference_names[index]
            continue
        if stage["kind"] != "buffer":
            continue
        if state == "delay" and stage["master"] != tap_master:
            names[index] = "delay buffer"
        elif state == "delay":
            names[index] = "register tap"
            state = "tree"
        else:
            names[index] = "tree buffer"
    return names


def build_rows(chain, names, partition, places, clock):
    """One row per stage: segment, cell, length um, wire ps, cell ps, stage ps, arrival ps."""
    rows = []
    previous_arrival = 0.0
    previous_place = None
    inside = []
    for stage, name in zip(chain, names):
        in_place = stage["in_place"] or places.get((stage["name"], stage["in_pin"]))
        out_place = stage["out_place"] or places.get((stage["name"], stage["out_pin"]))
        if name == "partition":
            inside.append(stage)
            continue
        if stage["kind"] == "port":
            rows.append([f"port {stage['name']}", "-", None, 0.0, 0.0, 0.0, stage["out_arrival"]])
            previous_arrival, previous_place = stage["out_arrival"], out_place
            continue
        wire = stage["in_arrival"] - previous_arrival
        length = distance(previous_place, in_place)
        if stage["kind"] == "leaf":
            rows.append([name, f"{stage['name']}/{stage['in_pin']}", length, wire, 0.0, wire, stage["in_arrival"]])
            previous_arrival = stage["in_arrival"]
            continue
        cell = stage["out_arrival"] - stage["in_arrival"]
        rows.append([name, f"{stage['name']} ({stage['master']})", length, wire, cell, wire + cell,
                     stage["out_arrival"]])
        previous_arrival, previous_place = stage["out_arrival"], out_place

    # Flat, the wire to the partition's first buffer stands for the pin, and
    # the rest of the partition's path is one segment.
    if inside:
        first = inside[0]
        leaf = inside[-1]
        wire = first["in_arrival"] - previous_arrival
        length = distance(previous_place, places.get((partition, clock)))
        rows.append(["partition pin", f"{partition}, first load {first['name']}", length, wire, 0.0, wire,
                     first["in_arrival"]])
        tree = leaf["in_arrival"] - first["in_arrival"]
        rows.append([f"partition tree, {len(inside) - 1} stages", f"{leaf['name']}/{leaf['in_pin']}", None,
                     tree, 0.0, tree, leaf["in_arrival"]])
    return rows


def shared_rows(first, second):
    count = 0
    for one, other in zip(first, second):
        if one[1] != other[1] or one[0] == "partition pin" or other[0] == "register":
            break
        count += 1
    return count


def format_row(row):
    segment, cell, length, wire, delay, stage, arrival = row
    length = "-" if length is None else f"{length:.1f}"
    return f"  {segment:<26} {cell:<58} {length:>6} {wire:7.1f} {delay:7.1f} {stage:7.1f} {arrival:8.1f}"


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s --odb FILE [--spef FILE] [--corner SS] [--flat] [--block-run DIR] [--top-run DIR] "
              "[--views DIR] [--sdc FILE] [--report FILE]",
        description="Splits each clock's insertion into segments from its port to the partitions' and the top's "
                    "registers, with the wire length between stages, and sums it against the limit.")
    add_run_arguments(parser)
    parser.add_argument("--odb", required=True, help="top database, after the tree or routed")
    parser.add_argument("--spef", help="top parasitics; without them the wires are estimated from placement")
    parser.add_argument("--corner", default="SS", choices=sorted(VIEW_CORNER))
    parser.add_argument("--flat", action="store_true",
                        help="time the partitions flat from the sign-off netlists and SPEF (--top-run, --block-run)")
    parser.add_argument("--views", default="build/ric_antenna/views", help="the partition's Liberty views")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "aarau_ric", "func.sdc"))
    parser.add_argument("--root-insertion", type=float, default=595.0, help="clk_root insertion limit, ps")
    parser.add_argument("--divided-insertion", type=float, default=714.0, help="clk_d2 and clk_d4 limit, ps")
    parser.add_argument("--report", help="file for the tables")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    limits = {"clk_root": args.root_insertion, "clk_d2": args.divided_insertion, "clk_d4": args.divided_insertion}

    try:
        output = budget(args, limits)
    except Miss as miss:
        print(f"clock_budget: FAIL {miss}")
        sys.exit(1)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(output)
    print(output, end="")


def budget(args, limits):
    name = f"clock_budget_{args.corner}"
    view = os.path.join(args.views, f"ric_antenna_{VIEW_CORNER[args.corner]}.lib")

    # The flat session goes first, so that the database session can place the
    # stages to the top leaves that it found latest.
    flat = None
    if args.flat:
        netlists, parasitics = flat_design(args, args.corner)
        flat = session(args, f"{name}_flat", args.corner, netlists, "aarau_ric", parasitics, need(args.sdc),
                       ["clock_budget"])
    wanted = " ".join(line[7] for line in flat if line[0] == "leaves" and line[3] != "0") if flat else ""
    leaves, chains, unannotated = parse(database_session(args, f"{name}_database", wanted))
    partitions = sorted({group for _, group in leaves if group != "top"})
    if len(partitions) != 4:
        raise Miss(f"{len(partitions)} partitions in {args.odb}, not 4")

    # lengths always come from the database
    places = {}
    for (clock, group), chain in chains.items():
        for stage in chain:
            places[(stage["name"], stage["in_pin"])] = stage["in_place"]
            places[(stage["name"], stage["out_pin"])] = stage["out_place"]
    if flat:
        leaves, chains, _ = parse(flat)
        for chain in chains.values():
            for stage in chain:
                inside = any(stage["name"].startswith(partition + "/") for partition in partitions)
                if not inside and stage["kind"] != "port" and (stage["name"], stage["in_pin"]) not in places:
                    raise Miss(f"{stage['name']} of the flat netlist is on no path traced in {args.odb}")

    lines = [f"Clock insertion by segment at {args.corner}, top database {args.odb}"]
    if args.spef:
        lines.append(f"Top parasitics from {args.spef}")
    else:
        lines.append("Top wires estimated from placement (no SPEF), so every figure is an estimate")
    if flat:
        lines.append(f"Flat: netlists and {args.corner} SPEF from {args.top_run} and {args.block_run}, "
                     "lengths from the database")
    else:
        lines.append(f"Partitions from {view} (max_clock_tree_path), an estimate")
    lines.append("Late arrivals with the SDC's derate, of the edge that makes the register clock rise, in ps")

    for clock in CLOCKS:
        insertion = 0.0 if flat else view_insertion(view, clock)
        totals = {}
        for group in partitions:
            if (clock, group) not in leaves or (clock, group) not in chains:
                raise Miss(f"{clock} reaches no register in {group}")
            totals[group] = leaves[(clock, group)]["high"] + insertion
        reference = max(partitions, key=lambda group: totals[group])
        chain = chains[(clock, reference)]
        names, tap_master = roles(chain, partitions)
        if tap_master is None:
            raise Miss(f"{clock}: no buffer drives the clock pin of {reference}")
        for stage in chain:
            pin = f"{stage['name']}/{stage['out_pin']}" if stage["kind"] != "port" else stage["name"]
            if pin in unannotated:
                raise Miss(f"{pin} has no parasitics in {args.spef}")

        rows = build_rows(chain, names, reference, places, clock)
        if not flat:
            rows.append(["partition tree (view)", f"{reference}/{clock} max_clock_tree_path", None,
                         0.0, insertion, insertion, rows[-1][6] + insertion])
        if abs(rows[-1][6] - totals[reference]) > 0.05:
            raise Miss(f"{clock}: segments sum to {rows[-1][6]:.1f} ps, latest leaf at {totals[reference]:.1f}")
        lines.append("")
        lines.append(f"{clock}, to the latest partition leaf ({reference})")
        lines.append(f"  {'segment':<26} {'cell or pin':<58} {'um':>6} {'wire':>7} {'cell':>7} {'stage':>7} "
                     f"{'arrival':>8}")
        lines += [format_row(row) for row in rows]

        # trunk pitch, from the first trunk buffer's output
        trunk = [row for row in rows if row[0] == "trunk"][1:]
        length = sum(row[2] for row in trunk if row[2] is not None)
        if not trunk or length <= 0:
            raise Miss(f"{clock}: no trunk of two or more placed buffers")
        delay = sum(row[5] for row in trunk)
        lines.append(f"  trunk: {len(trunk) + 1} buffers, {delay:.1f} ps over {length:.1f} um after the first, "
                     f"{delay / length * 50:.1f} ps per 50 um")

        # the other partitions, from where they leave the first one's path
        for group in partitions:
            if group == reference:
                continue
            other = chains[(clock, group)]
            other_rows = build_rows(other, roles(other, partitions)[0], group, places, clock)
            if not flat:
                other_rows.append(["partition tree (view)", f"{group}/{clock} max_clock_tree_path", None,
                                   0.0, insertion, insertion, other_rows[-1][6] + insertion])
            shared = shared_rows(rows, other_rows)
            lines.append(f"  {group}, after {rows[shared - 1][1]}:")
            lines += [format_row(row) for row in other_rows[shared:]]

        # the top's own registers
        if (clock, "top") in leaves:
            top = leaves[(clock, "top")]
            other = chains[(clock, "top")]
            other_rows = build_rows(other, branch_roles(other, partitions, chain, names, tap_master), None, places, clock)
            shared = shared_rows(rows, other_rows)
            lines.append(f"  top registers: {top['count']} from {top['low']:.1f} to {top['high']:.1f} ps, "
                         f"mean {top['mean']:.1f}; the latest, after {rows[shared - 1][1]}:")
            lines += [format_row(row) for row in other_rows[shared:]]
            totals["top"] = top["high"]
        else:
            lines.append("  top registers: none")

        worst = max(totals, key=totals.get)
        over = totals[worst] - limits[clock]
        verdict = f"over by {over:.1f} ps" if over > 0 else f"{-over:.1f} ps to spare"
        lines.append(f"  {clock}: latest partition leaf {totals[reference]:.1f} ps, latest leaf {totals[worst]:.1f} "
                     f"ps ({worst}), limit {limits[clock]:g} ps, {verdict}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
