#!/usr/bin/env python3
"""Flat timing of cpd_top with its eight slices in OpenSTA, from sign-off's final netlists and parasitics."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import sys

from common import ROOT, THREADS, CannotRun, main_guard, need, run, shown, verdict

KEY = "flat_timing"
CORNERS = {"slow": "SS", "fast": "FF"}
SLICES = 8


def stitched(arguments, corner, work):
    """The flat SPEF at one corner: the top's nets with the slices' port nets joined at the slice pins."""
    level = pathlib.Path(arguments.signoff)
    spef = CORNERS[corner]
    top = need(arguments.top_spef or level / "cpd_top" / "parasitics" / f"{spef}.spef", f"top parasitics at {corner}")
    block = need(arguments.slice_spef or level / "cpd_slice" / "parasitics" / f"{spef}.spef", f"slice parasitics at {corner}")
    flat = work / "spef" / f"{spef}.spef"
    log = work / "spef" / f"{spef}.log"
    try:
        text = run([sys.executable, ROOT / "scripts" / "own" / "spef_stitch.py", "--top", top, "--slice", block,
                    "--output", flat], log, arguments.seconds)
    except CannotRun as error:
        faults = re.findall(r"(?m)^spef_stitch: (.+)$", log.read_text()) if log.is_file() else []
        raise CannotRun(f"parasitics at {corner} not joined: {faults[0]}" if faults else str(error))
    found = re.search(r"(?m)^STITCHED instances (\d+)", text)
    if not found:
        raise CannotRun(f"parasitics at {corner}: no summary in {shown(log)}")
    return flat, int(found.group(1))


def netlists(arguments):
    level = pathlib.Path(arguments.signoff)
    return {
        "FLAT_TOP_V": need(arguments.top_netlist or level / "cpd_top" / "layout" / "final.v", "top netlist"),
        "FLAT_SLICE_V": need(arguments.slice_netlist or level / "cpd_slice" / "layout" / "final.v", "slice netlist"),
    }


def session(arguments, mode, corner, netlist_files, flat, work):
    """One mode at one corner; returns the figures that the session printed."""
    files = dict(netlist_files, FLAT_SPEF=need(flat, f"flat parasitics at {corner}"),
                 FLAT_SDC=need(ROOT / "constraints" / f"cpd_top.{mode}.sdc", f"{mode} constraints"))
    reports = work / mode / corner
    environment = {name: str(path) for name, path in files.items()}
    environment.update(FLAT_CORNER=corner, FLAT_REPORTS=str(reports), FLAT_CLOCK_TREE="0" if arguments.ideal else "1",
                       PROJECT_DIR=str(ROOT), PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                       VT_LIST=os.environ.get("VT_LIST", "RVT LVT SLVT"))
    log = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", ROOT / "scripts" / "own" / "flat_sta.tcl"],
              reports / "sta.log", arguments.seconds, env_extra=environment)
    figures = dict(re.findall(r"(?m)^RESULT (\w+) (.+)$", log))
    for name in ("slices", "unannotated", "partial", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "done"):
        if name not in figures:
            raise CannotRun(f"{mode} at {corner}: no {name} in {shown(reports / 'sta.log')}")
    figures["first_partial"] = first_partial(reports / "annotation.rpt")
    if re.search(r"(?m)^Error", log):
        raise CannotRun(f"{mode} at {corner}: sta reported an error, see {shown(reports / 'sta.log')}")
    return figures


def first_partial(report):
    """The first partially annotated driver and its first load without parasitics, as listed by sta."""
    lines = need(report, "annotation report").read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("Found") and "partially unannotated" in line:
            listed = lines[number + 1:number + 3]
            if listed:
                return " load ".join(entry.strip() for entry in listed)
    return None


def judge(mode, corner, figures):
    misses = []
    label = f"{mode} at {corner}"
    if figures["slices"] != str(SLICES):
        misses.append(f"{label}: {figures['slices']} slice instances linked, {SLICES} expected")
    if figures["unannotated"] != "0":
        misses.append(f"{label}: {figures['unannotated']} drivers without parasitics")
    if figures["partial"] != "0":
        misses.append(f"{label}: {figures['partial']} drivers miss parasitics on part of their loads "
                      f"(first {figures['first_partial']})")
    for side in ("setup", "hold"):
        worst, total = figures[f"{side}_wns"], figures[f"{side}_tns"]
        try:
            worst, total = float(worst), float(total)
        except ValueError:
            misses.append(f"{label}: {side} slack {worst} is not a number")
            continue
        if worst < 0:
            misses.append(f"{label}: {side} WNS {worst:.1f} ps, TNS {total:.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"), help="sign-off runs, one folder a level")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef", help="top parasitics, with CORNER in place of SS or FF")
    parser.add_argument("--slice-spef", help="slice parasitics, with CORNER in place of SS or FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--ideal", action="store_true", help="ideal clocks, for netlists without a clock tree")
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "flat"))
    parser.add_argument("--seconds", type=int, default=1800)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    misses, parts = [], []
    try:
        netlist_files = netlists(arguments)
    except CannotRun as error:
        misses.append(f"cannot run: {error}")
        netlist_files = None
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, THREADS)) as pool:
        joins = {}
        for corner in CORNERS:
            per_corner = argparse.Namespace(**vars(arguments))
            for name in ("top_spef", "slice_spef"):
                if getattr(arguments, name):
                    setattr(per_corner, name, getattr(arguments, name).replace("CORNER", CORNERS[corner]))
            joins[corner] = pool.submit(stitched, per_corner, corner, work)
        flat = {}
        for corner, job in joins.items():
            try:
                flat[corner], instances = job.result()
            except CannotRun as error:
                misses.append(f"cannot run: {error}")
                continue
            if instances != SLICES:
                misses.append(f"parasitics at {corner} joined for {instances} slice instances, {SLICES} expected")
        jobs = {(mode, corner): pool.submit(session, arguments, mode, corner, netlist_files, flat[corner], work)
                for mode in arguments.modes for corner in CORNERS if corner in flat and netlist_files}
    for (mode, corner), job in jobs.items():
        try:
            figures = job.result()
        except CannotRun as error:
            misses.append(f"cannot run: {error}")
            continue
        misses += judge(mode, corner, figures)
        parts.append(f"{mode} at {corner}: setup {float(figures['setup_wns']):.1f} ps, hold {float(figures['hold_wns']):.1f} ps"
                     if all(re.fullmatch(r"-?[\d.e+-]+", figures[name]) for name in ("setup_wns", "hold_wns"))
                     else f"{mode} at {corner}: unreadable slack")
    if parts and not misses:
        parts.append(f"from {shown(netlist_files['FLAT_TOP_V'])} and {shown(netlist_files['FLAT_SLICE_V'])}")
    return verdict(KEY, misses, "; ".join(parts))


if __name__ == "__main__":
    main_guard(main, [KEY])
