"""Libraries and sta sessions for the hand-off scripts."""
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import Miss, liberty  # noqa: E402

CORNERS = ("SS", "TT", "FF")
VIEW_CORNER = {"SS": "slow", "TT": "typical", "FF": "fast"}
LEVELS = ("aarau_ric", "ric_antenna")
MODES = ("func", "shift")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"missing {path}")
    return os.path.abspath(path)


def libraries(level, corner, views, work):
    """The kit's libraries at one corner, and for the top the SRAMs' and the partition's views."""
    files = liberty(corner, work)
    if level == "aarau_ric":
        files.append(need(os.path.join(views, f"ric_antenna_{VIEW_CORNER[corner]}.lib")))
    return files


def run_sta(script, environment, log, timeout):
    """One sta session on 4 threads at most; its log, or Miss when it fails or times out."""
    if shutil.which("sta") is None:
        raise Miss("no sta on the PATH")
    env = dict(os.environ, **environment)
    command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Miss(f"sta timed out after {timeout} s, see {log}")
    with open(log) as output:
        text = output.read()
    if result.returncode != 0:
        raise Miss(f"sta ended with status {result.returncode}, see {log}")
    return text
