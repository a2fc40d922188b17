#!/usr/bin/env python3
"""Clock pair report: endpoints and worst slack per launch and capture clock, per level and flat."""
import argparse
import os
import sys

from flat_timing import Miss, add_run_arguments, flat_design, need, netlist, run_all, sdc, session, spef

VIEW_CORNER = {"SS": "slow", "FF": "fast"}


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--block-run DIR] [--top-run DIR] [--views DIR] [--corners SS FF] [--levels ...] [--report FILE]",
        description="Times the partition alone, the top alone on the partition's views, and both flat, "
                    "and fails on a negative worst slack in any clock pair.")
    add_run_arguments(parser)
    parser.add_argument("--views", default="build/ric_antenna/views", help="the partition's Liberty views")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--levels", nargs="+", default=["ric_antenna", "aarau_ric", "flat"],
                        choices=["ric_antenna", "aarau_ric", "flat"])
    parser.add_argument("--report", default="build/own/crossing_report.txt")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    jobs = []
    for corner in args.corners:
        def partition(corner=corner):
            return session(args, f"crossings_ric_antenna_{corner}", corner, [netlist(args.block_run)], "ric_antenna",
                           [".", spef(args.block_run, corner)], sdc("ric_antenna", args.mode), ["crossing_report"])

        def top(corner=corner):
            view = need(os.path.join(args.views, f"ric_antenna_{VIEW_CORNER[corner]}.lib"))
            return session(args, f"crossings_aarau_ric_{corner}", corner, [netlist(args.top_run)], "aarau_ric",
                           [".", spef(args.top_run, corner)], sdc("aarau_ric", args.mode), ["crossing_report"], [view])

        def flat(corner=corner):
            netlists, parasitics = flat_design(args, corner)
            return session(args, f"crossings_flat_{corner}", corner, netlists, "aarau_ric", parasitics,
                           sdc("aarau_ric", args.mode), ["crossing_report"])
        levels = {"ric_antenna": partition, "aarau_ric": top, "flat": flat}
        jobs += [((level, corner), levels[level]) for level in args.levels]
    results = run_all(args, jobs)

    misses = []
    rows = []
    for (level, corner), lines in results.items():
        if isinstance(lines, Miss):
            misses.append(str(lines))
            continue
        pairs = {}
        for _, launch, capture, check, count, worst in (line for line in lines if line[0] == "pair"):
            pairs.setdefault((launch, capture), {})[check] = (int(count), float(worst))
        if not pairs:
            misses.append(f"{level} {corner}: no clock pair was timed")
        for (launch, capture), checks in sorted(pairs.items()):
            cells = []
            for check in ("setup", "hold"):
                if check in checks:
                    count, worst = checks[check]
                    cells += [f"{count:>9}", f"{worst:9.1f}"]
                    if worst < 0:
                        misses.append(f"{level} {corner} {launch} to {capture} {check} worst {worst:.1f} ps")
                else:
                    cells += [f"{0:>9}", f"{'-':>9}"]
            rows.append(f"{level:<12} {corner:<6} {launch:<9} {capture:<9} {' '.join(cells)}")

    header = (f"{'level':<12} {'corner':<6} {'launch':<9} {'capture':<9} "
              f"{'setup':>9} {'worst ps':>9} {'hold':>9} {'worst ps':>9}")
    text = "\n".join([f"Clock pairs in mode {args.mode}: endpoints and worst slack", "", header, *rows]) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)

    for miss in misses:
        print(f"crossing_report: FAIL {miss}")
    if misses:
        sys.exit(1)
    print(f"crossing_report: pass, written to {args.report}")


if __name__ == "__main__":
    main()
