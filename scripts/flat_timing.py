#!/usr/bin/env python3
"""Flat timing of both levels, compared with the level-by-level sign-off figures."""
import argparse
import json
import os
import re
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
COPIES = ("u_ant0", "u_ant1", "u_ant2", "u_ant3")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
LEVELS = ("ric_antenna", "aarau_ric")


class Miss(Exception):
    """An input, a report line or a figure that is not there."""


def add_run_arguments(parser):
    parser.add_argument("--block-run", default="build/signoff/ric_antenna",
                        help="the partition's sign-off output folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--top-run", default="build/signoff/aarau_ric", help="the top's sign-off output folder")
    parser.add_argument("--work", default="build/own", help="folder for logs and the patched Liberty")
    parser.add_argument("--jobs", type=int, default=1, help="timing sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"missing {path}")
    return os.path.abspath(path)


def netlist(run):
    return need(os.path.join(run, "layout", "final.v"))


def spef(run, corner):
    return need(os.path.join(run, "parasitics", f"{corner}.spef"))


def liberty(corner, work):
    """The kit's libraries for one corner, with the clock gates' arcs made unconditional."""
    files = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(need(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{date}.lib.gz")))

        # OpenSTA passes no rising edge through an ICG whose ENA or SE is held
        # at 1, which leaves the registers behind it untimed. The condition on
        # GCLK's arcs is dropped in a copy, as sign-off's timing does.
        name = f"asap7sc7p5t_SEQ_{flavor}_{corner}_nldm_220123.lib"
        copy = os.path.join(work, "liberty", name)
        if not os.path.isfile(copy):
            with open(need(os.path.join(LIB_DIR, name))) as source:
                text = source.read()
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            part = f"{copy}.{os.getpid()}.{threading.get_ident()}"
            with open(part, "w") as target:
                target.write(text.replace('when : "(ENA) + (!ENA * SE)";', ""))
            os.replace(part, copy)
        files.append(copy)
    files += [need(os.path.join(LIB_DIR, f"fakeram_256x{width}.lib")) for width in (128, 64)]
    return files


def flat_design(args, corner):
    """Netlists and parasitics of the whole chip: the top and each partition copy."""
    netlists = [netlist(args.block_run), netlist(args.top_run)]
    parasitics = [".", spef(args.top_run, corner)]
    for copy in COPIES:
        parasitics += [copy, spef(args.block_run, corner)]
    return netlists, parasitics


def sdc(level, mode):
    return need(os.path.join(ROOT, "constraints", level, f"{mode}.sdc"))


def session(args, name, corner, netlists, top, parasitics, constraints, reports, extra_liberty=()):
    """One sta session; returns its 'ric' lines split into words."""
    log = os.path.join(args.work, f"{name}.log")
    env = dict(os.environ,
               RIC_LIBERTY=" ".join(liberty(corner, args.work) + list(extra_liberty)),
               RIC_NETLISTS=" ".join(netlists), RIC_TOP=top, RIC_SPEF=" ".join(parasitics),
               RIC_SDC=constraints, RIC_REPORTS=" ".join(reports))
    command = ["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Miss(f"{name}: timed out after {args.timeout} s, see {log}")
    except FileNotFoundError:
        raise Miss("sta is not on PATH")
    with open(log) as output:
        text = output.read()
    lines = [line.split()[1:] for line in text.splitlines() if line.startswith("ric ") and line != "ric done"]
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    stopped = f"{name}: sta stopped (exit {status}) {errors[:1]}, see {log}"

    # Every loaded net must be annotated, or the slack rests on zero wires.
    annotation = [line for line in lines if line[0] == "annotation"]
    if len(annotation) != 1 or annotation[0][1] != "2":
        raise Miss(stopped if status != 0 else f"{name}: no parasitic annotation summary in {log}")
    if annotation[0][2] != "0":
        raise Miss(f"{name}: {annotation[0][2]} loaded drivers have no parasitics, first {annotation[0][3:]}")
    if status != 0 or errors or "ric done" not in text:
        raise Miss(stopped)
    return [line for line in lines if line[0] != "annotation"]


def run_all(args, jobs):
    """Runs (key, function) pairs, at most args.jobs at once; a Miss in one is kept as its result."""
    def guarded(function):
        try:
            return function()
        except Miss as miss:
            return miss
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {key: pool.submit(guarded, function) for key, function in jobs}
    return {key: future.result() for key, future in futures.items()}


def level_figures(run):
    """Worst setup and hold slack by mode and corner from a level's sign-off report, in ps."""
    path = need(os.path.join(run, "report.json"))
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack(?:_(\w+)_(SS|FF))?_ns", key)
        number = value.get("value") if isinstance(value, dict) else value
        if match and isinstance(number, (int, float)):
            found[match.groups()] = 1000.0 * number
    return found


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--block-run DIR] [--top-run DIR] [--corners SS FF] [--modes func shift] [--jobs N]",
        description="Times the top's netlist with every partition copy's netlist and SPEF in one sta session "
                    "per mode and corner, with the top's SDC, and fails on any negative slack.")
    add_run_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            def job(mode=mode, corner=corner):
                netlists, parasitics = flat_design(args, corner)
                return session(args, f"flat_timing_{mode}_{corner}", corner, netlists, "aarau_ric", parasitics,
                               sdc("aarau_ric", mode), ["flat_timing"])
            jobs.append(((mode, corner), job))
    results = run_all(args, jobs)

    misses = []
    print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} {'endpoints':>10}")
    flat_levels = {}
    for (mode, corner), lines in sorted(results.items()):
        if isinstance(lines, Miss):
            misses.append(str(lines))
            continue
        clocks = [line for line in lines if line[0] == "clock"]
        if not clocks:
            misses.append(f"{mode} {corner}: no slack lines")
        for _, clock, check, worst, total, count in sorted(clocks, key=lambda line: (line[2] == "hold", line[1])):
            print(f"{mode:<6} {corner:<6} {clock:<9} {check:<6} {float(worst):9.1f} {float(total):11.1f} {count:>10}")
            if float(worst) < 0:
                misses.append(f"{mode} {corner} {clock} {check} WNS {worst} ps")
        for _, level, check, worst in (line for line in lines if line[0] == "level"):
            flat_levels[(level, check, mode, corner)] = float(worst)

    # flat against each level alone
    print()
    print(f"{'level':<12} {'check':<6} {'mode':<6} {'corner':<6} {'alone ps':>9} {'flat ps':>9} {'flat - alone':>13}")
    for level, run in zip(LEVELS, (args.block_run, args.top_run)):
        try:
            alone = level_figures(run)
        except Miss as miss:
            misses.append(f"{level}: {miss}")
            continue
        for (name, check, mode, corner), flat in sorted(flat_levels.items()):
            if name != level:
                continue
            # The report may give only the worst over all modes and corners.
            key = (check, mode, corner) if (check, mode, corner) in alone else (check, None, None)
            if key not in alone:
                misses.append(f"{level}: no {check}_slack_{mode}_{corner}_ns in its sign-off report")
                continue
            note = "" if key[1] else "  (alone: worst of all modes and corners)"
            figure = alone[key]
            print(f"{level:<12} {check:<6} {mode:<6} {corner:<6} {figure:9.1f} {flat:9.1f} {flat - figure:13.1f}{note}")

    for miss in misses:
        print(f"flat_timing: FAIL {miss}")
    if misses:
        sys.exit(1)
    print("flat_timing: pass")


if __name__ == "__main__":
    main()
