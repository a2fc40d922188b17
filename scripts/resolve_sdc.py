#!/usr/bin/env python3
"""Writes a level's SDC for hand-off with every port budget resolved on the routed netlist (see resolve_sdc.tcl)."""
import argparse
import hashlib
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_sta import CORNERS, Miss, libraries, need, run_sta  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=("aarau_ric", "ric_antenna"))
parser.add_argument("--mode", required=True, choices=("func", "shift"))
parser.add_argument("--netlist", required=True, help="routed netlist without physical-only cells")
parser.add_argument("--spef", required=True, help="extracted SPEF, with CORNER for the corner's name")
parser.add_argument("--rev", default="", help="git revision of the source SDC, else the last one that wrote the signed-off file")
parser.add_argument("--signoff", required=True, help="the level's sign-off report.json, which names the SDC it ran")
parser.add_argument("--views", required=True, help="folder with the partition's Liberty, for the top")
parser.add_argument("--origin", required=True, help="the runs and commit, for the header")
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True, help="folder for the log and the patched Liberty")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

source = os.path.join("constraints", args.level, f"{args.mode}.sdc")
os.makedirs(args.work, exist_ok=True)
log = os.path.join(args.work, f"resolve_{args.level}_{args.mode}.log")
try:
    # The source is the one that the sign-off run timed the database with,
    # taken from the last commit that wrote it, so that constraints changed
    # since then or being edited stay out of the package.
    with open(need(args.signoff)) as report:
        signed = json.load(report).get("inputs", {}).get(source)
    if signed is None:
        raise Miss(f"{args.signoff} names no {source}")
    revisions = [args.rev] if args.rev else subprocess.run(
        ["git", "-C", ROOT, "rev-list", "HEAD", "--", source], capture_output=True, text=True, check=True).stdout.split()
    text = None
    for revision in revisions:
        shown = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{source}"], capture_output=True)
        if shown.returncode != 0:
            raise Miss(f"git show {revision}:{source}: {shown.stderr.decode().strip()}")
        if hashlib.sha256(shown.stdout).hexdigest() == signed:
            text = shown.stdout
            break
    if text is None:
        raise Miss(f"no commit {'at ' + args.rev if args.rev else 'on HEAD'} has the {source} "
                   f"of {args.signoff} (sha256 {signed[:12]})")
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", revision],
                            capture_output=True, text=True, check=True).stdout.strip()
    copy = os.path.join(os.path.abspath(args.work), f"{args.level}_{args.mode}.source.sdc")
    with open(copy, "wb") as output:
        output.write(text)

    environment = {
        "RIC_TOP": args.level,
        "RIC_SDC": copy,
        "RIC_SDC_NAME": f"{source} at commit {commit}",
        "RIC_FROM": args.origin,
        "RIC_NETLIST": need(args.netlist),
        "RIC_CORNERS": " ".join(CORNERS),
        "RIC_OUT": os.path.abspath(args.out) + ".part",
    }
    for corner in CORNERS:
        environment[f"RIC_SPEF_{corner}"] = need(args.spef.replace("CORNER", corner))
        environment[f"RIC_LIBERTY_{corner}"] = " ".join(libraries(args.level, corner, args.views, args.work))
    text = run_sta(os.path.join(ROOT, "scripts", "resolve_sdc.tcl"), environment, log, args.timeout)
    done = [line for line in text.splitlines() if line.startswith("resolve_sdc: ")]
    if not done or not os.path.isfile(environment["RIC_OUT"]):
        raise Miss(f"sta wrote no SDC, see {log}")
except Miss as miss:
    print(f"resolve_sdc: FAIL {args.level} {args.mode}: {miss}")
    sys.exit(1)

os.replace(environment["RIC_OUT"], args.out)
print(done[-1])
