#!/usr/bin/env python3
"""Fail the flow after global placement on what the tools reported there."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, type=pathlib.Path)
args = parser.parse_args()

stages = ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
          "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp"]
problems = []
text = {}
for stage in stages:
    path = args.logs / f"{stage}.log"
    if not path.exists():
        problems.append(f"{path}: log missing")
        continue
    text[stage] = path.read_text(errors="replace")

for stage, body in text.items():
    for line in body.splitlines():
        if "[ERROR" in line or line.startswith("Error"):
            problems.append(f"{stage}: {line.strip()}")
        if re.search(r"\[WARNING STA-\d+\].*\b(port|pin|instance|net|clock|lib cell|cell|object)s? '[^']*' not found", line) \
                or re.search(r"\[WARNING STA-\d+\].*(matches no|matched no)", line):
            problems.append(f"{stage}: constraint matches nothing: {line.strip()}")
        if re.search(r"\[WARNING PDN-\d+\].*(unconnected|floating|not connected|No shapes|no connection)", line, re.I):
            problems.append(f"{stage}: supply: {line.strip()}")
        if re.search(r"\[(WARNING|ERROR) MPL-\d+\]", line):
            problems.append(f"{stage}: macro: {line.strip()}")

# own checks printed by post_gp.tcl
gp = text.get("3_3_place_gp", "")
section = re.search(r"ric_check: check_setup begin\n(.*?)ric_check: check_setup end", gp, re.S)
if not section:
    problems.append("3_3_place_gp: check_setup section missing")
else:
    for line in section.group(1).splitlines():
        if line.strip():
            problems.append(f"check_setup: {line.strip()}")
for label in ("unconnected supplies", "illegal macros"):
    found = re.search(rf"ric_check: {label} (\d+)", gp)
    if not found:
        problems.append(f"3_3_place_gp: '{label}' count missing")
    elif int(found.group(1)):
        problems.append(f"{label}: {found.group(1)}")
        problems += [f"  {m}" for m in re.findall(rf"ric_check: {label.split()[0][:-1]}.*", gp)][:20]

overflow = re.findall(r"^\s*\d+\s*\|\s*([0-9.]+)\s*\|\s*[0-9.e+]+\s*\|", gp, re.M)
print(f"global placement: final overflow {overflow[-1] if overflow else 'not reported'}")

if problems:
    for problem in problems[:200]:
        print(f"FAIL {problem}")
    print(f"global placement check failed with {len(problems)} problems")
    sys.exit(1)
print("global placement check passed")
