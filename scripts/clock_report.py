#!/usr/bin/env python3
"""Flat clock figures: insertion, skew across the partitions and over both levels, and the divided clocks at the crossings."""
import argparse
import os
import sys

from flat_timing import COPIES, Miss, add_run_arguments, flat_design, run_all, sdc, session

DOMAINS = ("clk_root", "clk_d2", "clk_d4")
# every register of each domain at both levels, the divider flops excepted
ALL_DOMAINS = DOMAINS + ("pclk",)

# the crossings that the specification names, which must be found
NAMED_CROSSINGS = (("clk_d2", "clk_root"), ("clk_root", "clk_d4"))


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--block-run DIR] [--top-run DIR] [--corners SS FF] [--root-insertion PS] "
              "[--divided-insertion PS] [--skew PS] [--offset PS] [--jobs N]",
        description="Times both levels flat in mode func and fails when a clock figure misses its limit.")
    add_run_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--root-insertion", type=float, default=595.0, help="clk_root insertion limit, ps")
    parser.add_argument("--divided-insertion", type=float, default=714.0, help="clk_d2 and clk_d4 insertion limit, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="spread of a domain's arrivals across the partitions, ps")
    parser.add_argument("--offset", type=float, default=80.0, help="divided clock against clk_root at a crossing, ps")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    def job(corner):
        netlists, parasitics = flat_design(args, corner)
        return session(args, f"clocks_flat_{corner}", corner, netlists, "aarau_ric", parasitics,
                       sdc("aarau_ric", "func"), ["clock_report"])
    results = run_all(args, [(corner, lambda corner=corner: job(corner)) for corner in args.corners])

    limits = {"clk_root": args.root_insertion, "clk_d2": args.divided_insertion, "clk_d4": args.divided_insertion}
    misses = []
    for corner, lines in results.items():
        if isinstance(lines, Miss):
            misses.append(str(lines))
            continue
        print(f"Corner {corner}, arrivals of the rising edge at register clock pins (ps)")
        print(f"  {'clock':<9} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'limit':>7}")
        for _, clock, count, low, mean, high in (line for line in lines if line[0] == "insertion"):
            limit = limits.get(clock)
            print(f"  {clock:<9} {count:>9} {low:>7} {mean:>7} {high:>7} {limit if limit else '-':>7}")
            if clock in limits and count == "0":
                misses.append(f"{corner} {clock} reaches no register")
            elif limit and float(high) > limit:
                misses.append(f"{corner} {clock} insertion {high} ps over {limit:g}")
        found = {clock for _, clock, *_ in (line for line in lines if line[0] == "insertion")}
        misses += [f"{corner} no arrivals for {clock}" for clock in DOMAINS if clock not in found]

        regions = {}
        for _, clock, region, count, low, high in (line for line in lines if line[0] == "region"):
            regions[(clock, region)] = (int(count), float(low), float(high))
        print(f"  {'clock':<9} {'region':<7} {'registers':>9} {'min':>7} {'max':>7}")
        for (clock, region), (count, low, high) in sorted(regions.items()):
            print(f"  {clock:<9} {region:<7} {count:>9} {low:7.1f} {high:7.1f}")
        print(f"  {'domain':<9} {'skew across the partitions':>27} {'limit':>7}")
        for clock in DOMAINS:
            present = [regions[(clock, copy)] for copy in COPIES if (clock, copy) in regions]
            if len(present) != len(COPIES):
                misses.append(f"{corner} {clock} reaches {len(present)} of {len(COPIES)} partitions")
                continue
            skew = max(high for _, _, high in present) - min(low for _, low, _ in present)
            print(f"  {clock:<9} {skew:27.1f} {args.skew:7g}")
            if skew > args.skew:
                misses.append(f"{corner} {clock} skew {skew:.1f} ps over {args.skew:g}")

        domains = {clock: (int(count), float(low), float(high))
                   for _, clock, count, low, high in (line for line in lines if line[0] == "domain")}
        print(f"  {'domain':<9} {'registers':>9} {'skew over both levels':>22} {'limit':>7}")
        for clock in ALL_DOMAINS:
            if clock not in domains:
                misses.append(f"{corner} no domain arrivals for {clock}")
                continue
            count, low, high = domains[clock]
            print(f"  {clock:<9} {count:>9} {high - low:22.1f} {args.skew:7g}")
            if high - low > args.skew:
                misses.append(f"{corner} {clock} skew over both levels {high - low:.1f} ps over {args.skew:g}")

        print(f"  {'launch':<9} {'capture':<9} {'pairs':>7} {'offset':>7} {'worst':>7} {'spread':>7} {'limit':>7}")
        for _, launch, capture, count, mean, worst, low, high in (line for line in lines if line[0] == "offset"):
            if count == "0":
                print(f"  {launch:<9} {capture:<9} {0:>7} {'-':>7} {'-':>7} {'-':>7} {args.offset:7g}")
                if (launch, capture) in NAMED_CROSSINGS:
                    misses.append(f"{corner} no register pair from {launch} to {capture}")
                continue
            spread = float(high) - float(low)
            print(f"  {launch:<9} {capture:<9} {count:>7} {mean:>7} {worst:>7} {spread:7.1f} {args.offset:7g}")
            if float(worst) > args.offset:
                misses.append(f"{corner} {launch} to {capture} offset {worst} ps over {args.offset:g}")
        if not any(line[0] == "offset" for line in lines):
            misses.append(f"{corner}: no crossing offsets in the report")

    for miss in misses:
        print(f"clock_report: FAIL {miss}")
    if misses:
        sys.exit(1)
    print("clock_report: pass")


if __name__ == "__main__":
    main()
