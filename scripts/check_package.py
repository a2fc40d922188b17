#!/usr/bin/env python3
"""Reads the hand-off package back and fails on any file, port, cell or constraint that does not agree."""
import argparse
import hashlib
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_sta import CORNERS, LEVELS, MODES, VIEW_CORNER, Miss, libraries, run_sta  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MANIFEST = "manifest.txt"
# The kit's cells reach a few tens of nanometres past the die edge in GDS.
GDS_TOLERANCE_UM = 0.1

parser = argparse.ArgumentParser()
parser.add_argument("--package", required=True)
parser.add_argument("--work", required=True, help="folder for the sta logs and the patched Liberty")
parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")
args = parser.parse_args()

failures = []


def report(ok, message):
    print(("ok    " if ok else "FAIL  ") + message, flush=True)
    if not ok:
        failures.append(message)


def package(path):
    return os.path.join(args.package, path)


def expected_files():
    files = ["reports/crossing_report.txt", "reports/clock_report.log", "reports/power_ir.txt", "reports/scan_chains.txt"]
    for level in LEVELS:
        files += [f"gds/{level}.gds", f"netlist/{level}.v", f"netlist/{level}_physical.v", f"views/{level}.lef"]
        files += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        files += [f"views/{level}_{VIEW_CORNER[corner]}.lib" for corner in CORNERS]
        files += [f"constraints/{level}_{mode}.sdc" for mode in MODES]
    return files


# manifest
def check_manifest():
    path = package(MANIFEST)
    if not os.path.isfile(path):
        report(False, f"no {path}")
        return
    listed = {}
    commit = runs = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line.startswith("commit "):
                commit += 1
                continue
            if line.startswith("run "):
                runs += 1
                continue
            if line.startswith("constraints from commit "):
                continue
            fields = line.split("  ", 3)
            if len(fields) < 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) or not fields[1].isdigit():
                report(False, f"{MANIFEST} line {number} unread: {line[:80]}")
                continue
            listed[fields[2]] = (fields[0], int(fields[1]))
    report(commit == 1 and runs >= 1, f"{MANIFEST} names {commit} commit and {runs} runs")

    present = set()
    for folder, _, names in os.walk(args.package):
        for name in names:
            present.add(os.path.relpath(os.path.join(folder, name), args.package))
    present.discard(MANIFEST)
    for name in sorted(present - set(listed)):
        report(False, f"{name} is not in {MANIFEST}")
    for name in sorted(set(expected_files()) - set(listed)):
        report(False, f"{MANIFEST} lacks {name}")

    wrong = []
    for name, (digest, size) in sorted(listed.items()):
        full = package(name)
        if not os.path.isfile(full):
            report(False, f"{name} is in {MANIFEST} but missing")
            continue
        actual = hashlib.sha256()
        with open(full, "rb") as source:
            for block in iter(lambda: source.read(1 << 22), b""):
                actual.update(block)
        if actual.hexdigest() != digest or os.path.getsize(full) != size:
            wrong.append(name)
            report(False, f"{name}: sha256 {actual.hexdigest()[:12]}, {os.path.getsize(full)} bytes, "
                   f"manifest {digest[:12]}, {size} bytes")
    report(not wrong, f"{len(listed) - len(wrong)} of {len(listed)} files match their sha256 and size")


# ports of each view, as {name: (direction, bits)}, bits None for a scalar
def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def gather(pins):
    ports = {}
    for name, direction in pins:
        base, bit = bus_key(name)
        old = ports.setdefault(base, (direction, set()))
        if old[0] != direction:
            ports[base] = ("mixed", old[1])
        if bit is not None:
            ports[base][1].add(bit)
    return {name: (direction, frozenset(bits) or None) for name, (direction, bits) in ports.items()}


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"missing {path}")
    with open(path) as source:
        return source.read()


def lef_ports(level):
    text = read_text(package(f"views/{level}.lef"))
    macro = re.search(rf"^MACRO {level}\s*$(.*?)^END {level}\s*$", text, re.M | re.S)
    if not macro:
        raise Miss(f"views/{level}.lef has no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Miss(f"views/{level}.lef has no SIZE")
    pins, supplies = [], set()
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if not direction:
            raise Miss(f"views/{level}.lef pin {name} has no DIRECTION")
        pins.append((name, direction.group(1).lower()))
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins) + len(supplies):
        raise Miss(f"views/{level}.lef: {declared} PIN statements, {len(pins) + len(supplies)} read")
    return gather(pins), supplies, (float(size.group(1)), float(size.group(2)))


def liberty_ports(level, view):
    path = f"views/{level}_{view}.lib"
    text = read_text(package(path))
    cell = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % level, text, re.M)
    if not cell:
        raise Miss(f"{path} has no cell {level}")
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text, re.S)}
    pins = []
    depth, index = 1, text.index("{", cell.start()) + 1
    groups = []
    pattern = re.compile(r'(\b(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{)|\{|\}')
    for match in pattern.finditer(text, index):
        token = match.group(0)
        if match.group(1):
            groups.append((depth, match.group(2), match.start()))
            depth += 1
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                break
    for level_depth, name, start in groups:
        if level_depth != 1:
            continue
        block = text[start:text.index("\n", start) + 2000]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if not direction:
            raise Miss(f"{path} pin {name} has no direction")
        if block.lstrip().startswith("bus"):
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", block)
            if not bus_type or bus_type.group(1) not in widths:
                raise Miss(f"{path} bus {name} has no known bus_type")
            pins += [(f"{name}[{bit}]", direction.group(1)) for bit in range(widths[bus_type.group(1)])]
        else:
            pins.append((name, direction.group(1)))
    return gather(pins)


def netlist_ports(level, physical):
    path = f"netlist/{level}{'_physical' if physical else ''}.v"
    text = read_text(package(path))
    module = re.search(rf"^module {level}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Miss(f"{path} has no module {level}")
    pins = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 module.group(2), re.M):
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                pins += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
            else:
                pins.append((name, direction))
    listed = [word.strip().lstrip("\\") for word in module.group(1).split(",")]
    declared = {bus_key(name)[0] for name, _ in pins}
    if set(listed) != declared:
        raise Miss(f"{path}: port list and declarations differ in {sorted(set(listed) ^ declared)[:5]}")
    return gather(pins)


def describe(port):
    direction, bits = port
    return f"{direction} [{max(bits)}:{min(bits)}]" if bits else direction


def compare(level, reference_name, reference, name, ports):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    differ = sorted(port for port in set(reference) & set(ports) if reference[port] != ports[port])
    for port in missing:
        report(False, f"{level}: {port} is in {reference_name} but not in {name}")
    for port in extra:
        report(False, f"{level}: {port} is in {name} but not in {reference_name}")
    for port in differ:
        report(False, f"{level}: {port} is {describe(reference[port])} in {reference_name}, "
               f"{describe(ports[port])} in {name}")
    if not (missing or extra or differ):
        bits = sum(len(port[1]) if port[1] else 1 for port in ports.values())
        report(True, f"{level}: {len(ports)} ports ({bits} bits) of {name} agree with {reference_name}")


def sdc_ports(level, mode, ports):
    """Ports that the SDC names as inputs (delays, clocks) and as outputs, with patterns that match nothing."""
    path = f"constraints/{level}_{mode}.sdc"
    text = read_text(package(path))
    bits = {}
    for name, (direction, members) in ports.items():
        for bit in (members or [None]):
            bits[name if bit is None else f"{name}[{bit}]"] = name
    named = {"input": set(), "output": set(), "any": set()}
    unmatched = []
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        command = line.split()[0] if line.split() else ""
        role = {"set_input_delay": "input", "create_clock": "input", "set_driving_cell": "input",
                "set_output_delay": "output", "set_load": "output"}.get(command, "any")
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", line):
            for pattern in group.strip("{}").split():
                expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
                found = {bits[bit] for bit in bits if re.fullmatch(expression, bit)}
                if not found:
                    unmatched.append(pattern)
                named[role] |= found
        if "[all_inputs]" in line:
            named["any"] |= {name for name, port in ports.items() if port[0] == "input"}
        if "[all_outputs]" in line:
            named["any"] |= {name for name, port in ports.items() if port[0] == "output"}
    return named, unmatched


def check_ports(level):
    try:
        lef, supplies, size = lef_ports(level)
        views = [(f"views/{level}_{VIEW_CORNER[corner]}.lib", liberty_ports(level, VIEW_CORNER[corner]))
                 for corner in CORNERS]
        logical = netlist_ports(level, False)
        physical = netlist_ports(level, True)
    except Miss as miss:
        report(False, f"{level}: {miss}")
        return None
    reference = f"views/{level}.lef"
    for name, ports in views:
        stray = sorted(set(ports) & supplies)
        report(all(ports[supply][0] in ("input", "inout") for supply in stray),
               f"{level}: {name} has the supply pins {', '.join(stray) or 'none'} of the LEF as inputs")
        compare(level, reference, lef, name, {port: value for port, value in ports.items() if port not in supplies})
    compare(level, reference, lef, f"netlist/{level}.v", logical)
    report(all(physical.get(supply, ("",))[0] == "inout" for supply in supplies),
           f"{level}: netlist/{level}_physical.v has the supply ports {', '.join(sorted(supplies))}")
    compare(level, reference, lef, f"netlist/{level}_physical.v",
            {port: value for port, value in physical.items() if port not in supplies})

    covered = set()
    for mode in MODES:
        try:
            named, unmatched = sdc_ports(level, mode, lef)
        except Miss as miss:
            report(False, f"{level}: {miss}")
            continue
        sdc = f"constraints/{level}_{mode}.sdc"
        for pattern in unmatched:
            report(False, f"{level}: {sdc} names port {pattern}, which no view has")
        wrong = sorted(port for port in named["input"] if lef[port][0] != "input")
        wrong += sorted(port for port in named["output"] if lef[port][0] != "output")
        for port in wrong:
            report(False, f"{level}: {sdc} times {port} against its direction ({lef[port][0]})")
        if not unmatched and not wrong:
            report(True, f"{level}: {sdc} names {len(set().union(*named.values()))} ports, each as its direction")
        covered |= set().union(*named.values())
    for port in sorted(set(lef) - covered):
        report(False, f"{level}: {port} is in neither mode's SDC")
    return size


# GDS
def check_gds(sizes):
    try:
        import klayout.db as db
    except ImportError as error:
        report(False, f"no klayout module in {sys.executable}: {error}")
        return
    for name, cells in (("gds/aarau_ric.gds", ("aarau_ric", "ric_antenna")), ("gds/ric_antenna.gds", ("ric_antenna",))):
        path = package(name)
        if not os.path.isfile(path):
            report(False, f"no {name}")
            continue
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        report(tops == [cells[0]], f"{name}: top cells {', '.join(tops)}")
        for cell_name in cells:
            cell = layout.cell(cell_name)
            size = sizes.get(cell_name)
            if cell is None or size is None:
                report(False, f"{name}: no cell {cell_name}" if cell is None else f"{name}: no LEF size of {cell_name}")
                continue
            box = cell.dbbox()
            off = max(abs(box.left), abs(box.bottom), abs(box.width() - size[0]), abs(box.height() - size[1]))
            report(not box.empty() and off <= GDS_TOLERANCE_UM,
                   f"{name}: {cell_name} spans {box.width():.3f} x {box.height():.3f} um from "
                   f"({box.left:.3f}, {box.bottom:.3f}), LEF {size[0]:.3f} x {size[1]:.3f} um")
        if len(cells) == 2:
            count = sum(1 for instance in layout.cell(cells[0]).each_inst() if instance.cell.name == cells[1])
            report(count == 4, f"{name}: {count} instances of {cells[1]} in {cells[0]}")


# timing of every SDC with its netlist and SPEF
def clock_ports(level):
    ports = set()
    for mode in MODES:
        path = package(f"constraints/{level}_{mode}.sdc")
        if not os.path.isfile(path):
            continue
        with open(path) as source:
            lines = source.read().splitlines()
        for line in lines:
            if line.startswith("create_clock"):
                for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", line):
                    ports.update(group.strip("{}").split())
    return ports


def check_timing(level, mode):
    name = f"{level} {mode}"
    log = os.path.join(args.work, f"check_{level}_{mode}.log")
    try:
        environment = {
            "RIC_TOP": level,
            "RIC_NETLIST": os.path.abspath(package(f"netlist/{level}.v")),
            "RIC_SDC": os.path.abspath(package(f"constraints/{level}_{mode}.sdc")),
            "RIC_CORNERS": " ".join(CORNERS),
        }
        for corner in CORNERS:
            environment[f"RIC_SPEF_{corner}"] = os.path.abspath(package(f"spef/{level}_{corner}.spef"))
            environment[f"RIC_LIBERTY_{corner}"] = " ".join(libraries(level, corner, package("views"), args.work))
        for key, value in environment.items():
            if key.startswith(("RIC_NETLIST", "RIC_SDC", "RIC_SPEF")) and not os.path.isfile(value):
                raise Miss(f"missing {value}")
        text = run_sta(os.path.join(ROOT, "flow", "handoff", "check_sdc.tcl"), environment, log, args.timeout)
    except Miss as miss:
        return [(False, f"timing {name}: {miss}")]
    if "ric_check design" not in text or "ric_check done" not in text:
        return [(False, f"timing {name}: sta stopped early, see {log}")]
    results = []
    # With a false path taken out, the timer can warn that the two clocks
    # have no common period, which is why the path is false. Only warnings
    # before the exceptions are searched count.
    if "ric_check exceptions" not in text:
        return [(False, f"timing {name}: sta stopped before the exceptions, see {log}")]
    package_part = text.split("ric_check design", 1)[1].split("ric_check exceptions", 1)[0].splitlines()
    warnings = []
    for index, line in enumerate(package_part):
        if not re.match(r"(Warning|Error)\b", line):
            continue
        # A clock pin of the other mode's clock has no input delay, and that
        # is the only warning let through.
        if re.match(r"Warning: There (is|are) \d+ input ports? missing set_input_delay", line):
            names = []
            for following in package_part[index + 1:]:
                if not following.startswith("  "):
                    break
                names.append(following.strip())
            if names and set(names) <= clock_ports(level):
                results.append((True, f"timing {name}: clock pins of the other mode without input delay: "
                                      f"{', '.join(names)}"))
                continue
        warnings.append(line)
    for line in warnings[:10]:
        results.append((False, f"timing {name}: {line}"))
    if len(warnings) > 10:
        results.append((False, f"timing {name}: {len(warnings) - 10} more warnings, see {log}"))
    exceptions = re.findall(r"^ric_exception (\d+) (\S+) (\d+)$", text, re.M)
    for line, command, paths in exceptions:
        if int(paths) == 0:
            results.append((False, f"timing {name}: {command} on line {line} of the SDC matches no path"))
    if not warnings and all(int(paths) > 0 for _, _, paths in exceptions):
        results.append((True, f"timing {name}: netlist, SPEF at {', '.join(CORNERS)} and SDC read with no other warning, "
                              f"no unconstrained endpoint, {len(exceptions)} exceptions each on some path"))
    return results


os.makedirs(args.work, exist_ok=True)
if not os.path.isdir(args.package):
    report(False, f"no package {args.package}")
else:
    check_manifest()
    sizes = {}
    for level in LEVELS:
        size = check_ports(level)
        if size:
            sizes[level] = size
    check_gds(sizes)
    jobs = [(level, mode) for level in LEVELS for mode in MODES]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for results in pool.map(lambda job: check_timing(*job), jobs):
            for ok, message in results:
                report(ok, message)

print(f"check_package: {'FAIL, ' + str(len(failures)) + ' faults' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
