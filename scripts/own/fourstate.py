#!/usr/bin/env python3
"""Four-state simulation of cpd_top in Icarus, on the RTL or on netlists with the kit's cell models."""

import argparse
import json
import pathlib
import re

from common import ROOT, CannotRun, cell_models, main_guard, need, run, shown, verdict

import sys

# The netlist run has a row of its own, so that a pass of the RTL does not clear its miss
KEY = "fourstate_netlist" if "--netlist" in sys.argv else "fourstate"


def sources(arguments, work):
    design = json.loads((ROOT / "designs" / "cpd_top.json").read_text())
    memories = [ROOT / "sim" / "fakeram7_64x256.v", ROOT / "sim" / "fakeram_256x64.v"]
    if not arguments.netlist:
        rtl = pathlib.Path(arguments.rtl_from)
        what = "RTL" if rtl.resolve() == ROOT else f"RTL of {shown(rtl)}"
        return [rtl / name for name in design["files"]] + memories + [ROOT / "sim" / "ICGx1_ASAP7_75t_R.v"], what
    netlists = [need(arguments.netlist, "top netlist")]
    netlists += [need(arguments.slice_netlist, "slice netlist")] if arguments.slice_netlist else []
    return netlists + memories + cell_models(work / "cells"), "netlist " + ", ".join(shown(path) for path in netlists)


def check(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files, what = sources(arguments, work)
    bench = need(ROOT / "tests" / "own" / "fourstate_tb.v", "bench")
    image = work / "fourstate.vvp"
    run(["iverilog", "-g2012", "-o", image, "-I", pathlib.Path(arguments.rtl_from) / "rtl", "-s", "fourstate_tb", bench, *files],
        work / "fourstate.build.log", 600)
    log = run(["vvp", "-n", image], work / "fourstate.log", arguments.seconds)
    verdicts = re.findall(r"(?m)^FOURSTATE (PASS|FAIL)(.*)$", log)
    if len(verdicts) != 1:
        raise CannotRun(f"the bench printed {len(verdicts)} verdicts, see {shown(work / 'fourstate.log')}")
    figures = dict(re.findall(r"(?m)^FIGURE (\w+) (\d+)$", log))
    summary = (f"{figures.get('core_cycles', '?')} core and {figures.get('ring_cycles', '?')} ring cycles, "
               f"{figures.get('responses', '?')} responses, {what}")
    if verdicts[0][0] == "FAIL":
        first = re.findall(r"(?m)^X/Z on .*$", log)[:3]
        return [f"{verdicts[0][1].strip()} in {summary}" + (f" (first: {'; '.join(first)})" if first else "")], summary
    return [], summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="top netlist; the RTL when left out")
    parser.add_argument("--slice-netlist", help="cpd_slice netlist that the top netlist instantiates")
    parser.add_argument("--rtl-from", default=str(ROOT), help="checkout whose rtl/ is simulated")
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "fourstate"))
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args()
    try:
        misses, summary = check(arguments)
    except CannotRun as error:
        misses, summary = [f"cannot run: {error}"], ""
    return verdict(KEY, misses, summary)


if __name__ == "__main__":
    main_guard(main, [KEY])
