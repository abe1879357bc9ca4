#!/usr/bin/env python3
"""Flat timing of cpd_top with its eight slices in OpenSTA, from sign-off's final netlists and parasitics."""

import argparse
import concurrent.futures
import os
import pathlib
import re

from common import ROOT, THREADS, CannotRun, main_guard, need, run, shown, verdict

KEY = "flat_timing"
CORNERS = {"slow": "SS", "fast": "FF"}
SLICES = 8


def session(arguments, mode, corner, work):
    """One mode at one corner; returns the figures that the session printed."""
    level = pathlib.Path(arguments.signoff)
    spef = CORNERS[corner]
    files = {
        "FLAT_TOP_V": need(arguments.top_netlist or level / "cpd_top" / "layout" / "final.v", "top netlist"),
        "FLAT_SLICE_V": need(arguments.slice_netlist or level / "cpd_slice" / "layout" / "final.v", "slice netlist"),
        "FLAT_TOP_SPEF": need(arguments.top_spef or level / "cpd_top" / "parasitics" / f"{spef}.spef", f"top parasitics at {corner}"),
        "FLAT_SLICE_SPEF": need(arguments.slice_spef or level / "cpd_slice" / "parasitics" / f"{spef}.spef", f"slice parasitics at {corner}"),
        "FLAT_SDC": need(ROOT / "constraints" / f"cpd_top.{mode}.sdc", f"{mode} constraints"),
    }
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
    figures["inside"] = partial_within_level(reports / "annotation.rpt")
    if re.search(r"(?m)^Error", log):
        raise CannotRun(f"{mode} at {corner}: sta reported an error, see {shown(reports / 'sta.log')}")
    return figures, files


def level(pin):
    head = pin.split("/", 1)[0]
    return head if head.startswith("u_slice_") and "/" in pin else "cpd_top"


def partial_within_level(report):
    """Drivers whose missing parasitics lie in their own level: a net that crosses a slice's edge is
    carried by two networks, and the part of the other level shows as missing."""
    inside, driver = [], None
    for line in need(report, "annotation report").read_text().splitlines():
        if line.startswith("  ") and driver is not None:
            if level(line.strip()) == level(driver) and driver not in inside:
                inside.append(driver)
        elif line.startswith(" ") and not line.startswith("  "):
            driver = line.strip()
        elif not line.startswith("Found"):
            driver = None
    return inside


def judge(mode, corner, figures):
    misses = []
    label = f"{mode} at {corner}"
    if figures["slices"] != str(SLICES):
        misses.append(f"{label}: {figures['slices']} slice instances linked, {SLICES} expected")
    if figures["unannotated"] != "0":
        misses.append(f"{label}: {figures['unannotated']} drivers without parasitics")
    if figures["inside"]:
        misses.append(f"{label}: {len(figures['inside'])} drivers miss parasitics inside their own level "
                      f"(first {figures['inside'][0]})")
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
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, THREADS)) as pool:
        for mode in arguments.modes:
            for corner in CORNERS:
                per_corner = argparse.Namespace(**vars(arguments))
                for name in ("top_spef", "slice_spef"):
                    if getattr(arguments, name):
                        setattr(per_corner, name, getattr(arguments, name).replace("CORNER", CORNERS[corner]))
                jobs[(mode, corner)] = pool.submit(session, per_corner, mode, corner, work)
    for (mode, corner), job in jobs.items():
        try:
            figures, files = job.result()
        except CannotRun as error:
            misses.append(f"cannot run: {error}")
            continue
        misses += judge(mode, corner, figures)
        parts.append(f"{mode} at {corner}: setup {float(figures['setup_wns']):.1f} ps, hold {float(figures['hold_wns']):.1f} ps"
                     if all(re.fullmatch(r"-?[\d.e+-]+", figures[name]) for name in ("setup_wns", "hold_wns"))
                     else f"{mode} at {corner}: unreadable slack")
    if parts and not misses:
        parts.append(f"from {shown(files['FLAT_TOP_V'])} and {shown(files['FLAT_SLICE_V'])}")
    return verdict(KEY, misses, "; ".join(parts))


if __name__ == "__main__":
    main_guard(main, [KEY])
