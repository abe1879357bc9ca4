"""Shared parts of the project's own checks: the pending list, tool runs with a time limit, kit cell models."""

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
# The bad-input runs keep their rows out of the project's list
PENDING = pathlib.Path(os.environ.get("OWN_PENDING", ROOT / "signoff" / "pending"))
# A run on the ECO's databases keeps rows of its own (fourstate_eco and so on)
KEY_SUFFIX = os.environ.get("OWN_KEY_SUFFIX", "")
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
THREADS = int(os.environ.get("NUM_CORES", "3"))


class CannotRun(Exception):
    """A check that cannot reach a verdict, which counts as a miss."""


def set_pending(key, reason):
    """Writes the row of key (reason None removes it), keeping every other row in its place."""
    key += KEY_SUFFIX
    if ":" in key or not re.fullmatch(r"[a-z0-9_]+", key):
        raise ValueError(f"own check key {key!r} must be a plain word without a colon")
    rows = PENDING.read_text().splitlines() if PENDING.exists() else []
    kept = [row for row in rows if row.split(None, 1)[:1] != [key]]
    if reason is not None:
        kept.append(f"{key}  {' '.join(reason.split())}")
    text = "".join(row + "\n" for row in kept)
    temporary = PENDING.with_name(PENDING.name + f".{os.getpid()}")
    temporary.write_text(text)
    temporary.replace(PENDING)


def verdict(key, misses, passed_text):
    """Prints the result, updates the pending list and returns the exit status."""
    misses = list(dict.fromkeys(misses))
    if misses:
        for miss in misses:
            print(f"MISS {key}{KEY_SUFFIX}: {miss}")
        set_pending(key, "; ".join(misses))
        return 1
    print(f"PASS {key}{KEY_SUFFIX}: {passed_text}")
    set_pending(key, None)
    return 0


def run(command, log, seconds, cwd=None, env_extra=None):
    """Runs a tool with its output in log; a time-out or a non-zero exit cannot be judged."""
    environment = dict(os.environ, **(env_extra or {}))
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        stream.write("# " + " ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            done = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                  cwd=cwd, env=environment, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{pathlib.Path(str(command[0])).name} timed out after {seconds} s, see {shown(log)}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if done.returncode != 0:
        raise CannotRun(f"{pathlib.Path(str(command[0])).name} exited with {done.returncode}, see {shown(log)}")
    return log.read_text()


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no {what} ({shown(path)})")
    return path


def cell_models(work):
    """Copies the kit's RVT cell models into work and adds LVT and SLVT twins by name.

    The kit ships models for RVT alone. The three flavours differ only in timing, so the twins
    are the same modules under the _L and _SL names. The UDPs are defined once. Taps, fill and
    decap come from the kit's empty modules.
    """
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5 or not (CELL_MODELS / "empty.v").is_file():
        raise CannotRun(f"the kit's cell models are missing from {CELL_MODELS}")
    sources.append(CELL_MODELS / "empty.v")
    files = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            # Sequential outputs get 10 ps, so that no flop behind a deeper branch of a zero-delay clock
            # tree captures data launched at the same edge
            text = re.sub(r"(?m)^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", text)
            if flavour != "R":
                text = re.sub(r"(?m)^primitive\b.*?^endprimitive\b", "", text, flags=re.S)
                text = re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", text)
            suffix = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour]
            target = work / (source.name.replace("RVT", suffix) if "RVT" in source.name else f"{source.stem}_{suffix}.v")
            target.write_text(text)
            files.append(target)
    return files


def main_guard(function, keys):
    """Runs a check's main. A crash of the script itself is a miss of every key it judges."""
    try:
        status = function()
    except KeyboardInterrupt:
        sys.exit(130)
    except Exception as error:
        for key in keys:
            set_pending(key, f"cannot run: the script stopped with {type(error).__name__}: {error}")
        raise
    sys.exit(status)
