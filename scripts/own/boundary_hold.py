#!/usr/bin/env python3
"""Hold on the boundary paths: the top's own view of the slices against flat timing, pin by pin.

At every data pin of every slice instance, the worst hold slack of the paths through it in the top's view
(the top's netlist and parasitics with the slice's timing view, as sign-off reads the top) and flat (both
netlists with the stitched parasitics, as flat timing reads them), at the fast corner in mode func. The check
misses where the top's view reads a pin's hold more than 10 ps better than flat timing does, which would hide
a hold miss at the top, and where the worst hold over all slice pins differs by more than 10 ps between the
views. A pin that reads worse in the top's view costs margin, not safety: their number and the largest
difference are printed as figures, and the full list is written beside them.
"""

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import sys

from common import ROOT, CannotRun, main_guard, need, run, shown, verdict
from flat_timing import SLICES, stitched

KEY = "boundary_hold"
LIMIT_PS = 10.0
CORNER, SPEF = "fast", "FF"


def session(arguments, view, spef, work):
    """Writes one view's slack table and returns its path."""
    level = pathlib.Path(arguments.signoff)
    files = {
        "BOUNDARY_TOP_V": need(level / "cpd_top" / "layout" / "final.v", "top netlist"),
        "BOUNDARY_SPEF": need(spef, f"{view} parasitics"),
        "BOUNDARY_SDC": need(ROOT / "constraints" / "cpd_top.func.sdc", "func constraints"),
    }
    if view == "top":
        files["BOUNDARY_SLICE_LIB"] = need(pathlib.Path(arguments.slice_views) / f"cpd_slice_{CORNER}.lib",
                                           "slice timing view")
    else:
        files["BOUNDARY_SLICE_V"] = need(level / "cpd_slice" / "layout" / "final.v", "slice netlist")
    table = work / f"{view}.tsv"
    environment = {name: str(path) for name, path in files.items()}
    environment.update(BOUNDARY_VIEW=view, BOUNDARY_CORNER=CORNER, BOUNDARY_TSV=str(table), PROJECT_DIR=str(ROOT),
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                       VT_LIST=os.environ.get("VT_LIST", "RVT LVT SLVT"))
    log = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", ROOT / "scripts" / "own" / "boundary_sta.tcl"],
              work / f"{view}.log", arguments.seconds, env_extra=environment)
    figures = dict(re.findall(r"(?m)^RESULT (\w+) (.+)$", log))
    for name in ("slices", "pins", "without_leaves", "done"):
        if name not in figures:
            raise CannotRun(f"{view} view: no {name} in {shown(work / f'{view}.log')}")
    if re.search(r"(?m)^Error", log):
        raise CannotRun(f"{view} view: sta reported an error, see {shown(work / f'{view}.log')}")
    if figures["slices"] != str(SLICES):
        raise CannotRun(f"{view} view: {figures['slices']} slice instances linked, {SLICES} expected")
    if figures["without_leaves"] != "0":
        raise CannotRun(f"{view} view: {figures['without_leaves']} slice pins without a leaf pin inside")
    return table


def read_table(path):
    """pin -> (direction, hold slack or None); an unreadable row cannot be judged."""
    rows = {}
    for number, line in enumerate(need(path, "slack table").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise CannotRun(f"{shown(path)} line {number} is unreadable: {line!r}")
        pin, direction, hold = fields[0], fields[1], fields[2]
        if hold == "none":
            rows[pin] = (direction, None)
            continue
        try:
            value = float(hold)
        except ValueError:
            raise CannotRun(f"{shown(path)} line {number}: hold slack {hold!r} is not a number")
        # sta gives INF to a pin with no constrained path (resets, slice_id and scan_en under case analysis)
        rows[pin] = (direction, value if math.isfinite(value) else None)
    if not rows:
        raise CannotRun(f"{shown(path)} lists no pin")
    return rows


def judge(top, flat, work):
    misses = []
    if set(top) != set(flat):
        only = sorted(set(top) ^ set(flat))
        misses.append(f"the views list different pins: {len(only)} in one only, first {only[0]}")
    compared, one_sided, differences = 0, [], []
    for pin in sorted(set(top) & set(flat)):
        direction, top_slack = top[pin]
        flat_slack = flat[pin][1]
        if top_slack is None and flat_slack is None:
            continue
        if top_slack is None or flat_slack is None:
            one_sided.append(pin)
            continue
        compared += 1
        differences.append((top_slack - flat_slack, pin, direction, top_slack, flat_slack))
    if compared == 0:
        misses.append("no pin has a hold path in both views")
    if one_sided:
        misses.append(f"{len(one_sided)} pins have a hold path in one view only, first {one_sided[0]}")
    differences.sort(key=lambda entry: -abs(entry[0]))
    with open(work / "differences.tsv", "w") as stream:
        stream.write("pin\tdirection\ttop_ps\tflat_ps\ttop_minus_flat_ps\n")
        for difference, pin, direction, top_slack, flat_slack in differences:
            stream.write(f"{pin}\t{direction}\t{top_slack:.1f}\t{flat_slack:.1f}\t{difference:.1f}\n")
    optimistic = [entry for entry in differences if entry[0] > LIMIT_PS]
    if optimistic:
        difference, pin, _, top_slack, flat_slack = max(optimistic)
        misses.append(f"{len(optimistic)} of {compared} slice pins read hold more than {LIMIT_PS:.0f} ps better in the "
                      f"top's view than flat, worst {pin}: top {top_slack:.1f} ps, flat {flat_slack:.1f} ps")
    figures = "no pin compared"
    if differences:
        worst_top = min(entry[3] for entry in differences)
        worst_flat = min(entry[4] for entry in differences)
        if abs(worst_top - worst_flat) > LIMIT_PS:
            misses.append(f"worst hold over the slice pins {worst_top:.1f} ps in the top's view, {worst_flat:.1f} ps "
                          f"flat, more than {LIMIT_PS:.0f} ps apart")
        pessimistic = [entry for entry in differences if entry[0] < -LIMIT_PS]
        figures = (f"{compared} slice pins at FF in func, top's view minus flat from {min(differences)[0]:+.1f} to "
                   f"{max(differences)[0]:+.1f} ps; worst hold {worst_top:.1f} ps in the top's view, "
                   f"{worst_flat:.1f} ps flat; {len(pessimistic)} pins read more than {LIMIT_PS:.0f} ps worse in "
                   f"the top's view (list in {shown(work / 'differences.tsv')})")
    print(f"FIGURE {figures}")
    return misses, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"), help="sign-off runs, one folder a level")
    parser.add_argument("--slice-views", default=str(ROOT / "build" / "cpd_slice" / "views"),
                        help="the slice's timing views that the top's sign-off reads")
    parser.add_argument("--flat-spef", help="stitched parasitics at FF from flat timing, instead of stitching again")
    parser.add_argument("--top-table", help="judge these tables instead of running sta")
    parser.add_argument("--flat-table")
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "boundary"))
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    misses = []
    try:
        if arguments.top_table or arguments.flat_table:
            top_table, flat_table = need(arguments.top_table or "", "top table"), need(arguments.flat_table or "", "flat table")
        else:
            level = pathlib.Path(arguments.signoff)
            if arguments.flat_spef:
                flat_spef = need(arguments.flat_spef, "stitched parasitics")
            else:
                flat_spef, instances = stitched(argparse.Namespace(signoff=arguments.signoff, top_spef=None,
                                                                   slice_spef=None, seconds=arguments.seconds),
                                                CORNER, work)
                if instances != SLICES:
                    raise CannotRun(f"parasitics joined for {instances} slice instances, {SLICES} expected")
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                top_job = pool.submit(session, arguments, "top", level / "cpd_top" / "parasitics" / f"{SPEF}.spef", work)
                flat_job = pool.submit(session, arguments, "flat", flat_spef, work)
                top_table, flat_table = top_job.result(), flat_job.result()
        more, figures = judge(read_table(top_table), read_table(flat_table), work)
        misses += more
    except CannotRun as error:
        misses.append(f"cannot run: {error}")
        figures = ""
    return verdict(KEY, misses, figures)


if __name__ == "__main__":
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    main_guard(main, [KEY])
