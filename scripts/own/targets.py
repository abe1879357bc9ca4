#!/usr/bin/env python3
"""The specification's targets that sign-off does not measure, from each level's newest database and IR results."""

import argparse
import csv
import pathlib
import re

from common import ROOT, CannotRun, main_guard, need, run, shown, verdict

SLICES = 8
UTILIZATION_PCT = 54.0
UTILIZATION_WINDOW = 2.0
CHANNEL_UM = 10.0
SLVT_PCT = 28.0
INSTANCES = 193000
INSTANCES_TOLERANCE = 0.10
TREE_SINKS = 64
IR_PCT = 3.0
IR_POWER_SCALE = 1.25
SUPPLY_V = 0.7
CHECKS = ["utilization", "channel_width", "slvt_share", "placed_instances", "port_clock_skew", "ir_drop"]


def newest(level, given):
    """The given database, else final.odb, else the latest numbered stage."""
    if given:
        return need(given, f"{level} database")
    folder = ROOT / "build" / level
    if (folder / "final.odb").is_file():
        return folder / "final.odb"
    stages = sorted(path for path in folder.glob("[0-9]_*.odb") if re.fullmatch(r"\d_\d_\w+\.odb", path.name))
    if not stages:
        raise CannotRun(f"no placed or final database of {level} in {shown(folder)}")
    return stages[-1]


def measure(database, work, saved=None):
    """FIGURE lines of targets.tcl on the database, or as saved in a file."""
    if saved:
        log = need(saved, "saved figures").read_text()
    else:
        log = run(["openroad", "-no_init", "-threads", "1", "-exit", ROOT / "scripts" / "own" / "targets.tcl"],
                  work / f"targets_{database.parent.name}.log", 900, env_extra={"TARGET_DB": str(database)})
    figures = {"slice": [], "clock_port_sinks": {}, "clock_port_missing": []}
    done = False
    for line in log.splitlines():
        if not line.startswith("FIGURE "):
            continue
        words = line.split()[1:]
        if words == ["done"]:
            done = True
        elif words[0] == "slice" and len(words) == 6:
            figures["slice"].append((words[1], *map(float, words[2:])))
        elif words[0] == "clock_port_sinks" and len(words) == 3:
            figures["clock_port_sinks"][words[1]] = int(words[2])
        elif words[0] == "clock_port_missing" and len(words) == 2:
            figures["clock_port_missing"].append(words[1])
        elif words[0] == "design" and len(words) == 2:
            figures["design"] = words[1]
        elif len(words) == 2 and re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
            figures[words[0]] = float(words[1])
        else:
            raise CannotRun(f"unparsed line in the figures of {shown(saved or database)}: {line}")
    wanted = ["design", "instances", "taps", "macros", "logic_cells", "vt_SL", "vt_other", "core_area_um2", "used_area_um2"]
    if not done or any(name not in figures for name in wanted):
        raise CannotRun(f"the figures of {shown(saved or database)} are incomplete")
    return figures


def utilization(slice_figures, where):
    share = 100 * slice_figures["used_area_um2"] / slice_figures["core_area_um2"]
    text = f"{share:.1f}% of the core in cpd_slice ({where})"
    if abs(share - UTILIZATION_PCT) > UTILIZATION_WINDOW:
        return f"{text}, target {UTILIZATION_PCT:g}% within {UTILIZATION_WINDOW:g} points", text
    return None, text


def channels(top_figures, where):
    boxes = sorted(top_figures["slice"], key=lambda box: box[1])
    if len(boxes) != SLICES:
        return f"{len(boxes)} slice instances in cpd_top, {SLICES} expected ({where})", ""
    gaps = []
    for left, right in zip(boxes, boxes[1:]):
        if right[2] >= left[4] or left[2] >= right[4]:
            return f"{left[0]} and {right[0]} are not side by side ({where})", ""
        gaps.append((right[1] - left[3], left[0], right[0]))
    widest = max(gaps)
    text = f"widest channel {widest[0]:.3f} um between {widest[1]} and {widest[2]}, narrowest {min(gaps)[0]:.3f} um ({where})"
    if widest[0] > CHANNEL_UM or min(gaps)[0] < 0:
        return f"{text}, limit {CHANNEL_UM:g} um", text
    return None, text


def slvt(levels, where):
    misses, parts = [], []
    totals = [0, 0]
    for name, figures, copies in levels:
        if figures["vt_other"]:
            misses.append(f"{int(figures['vt_other'])} cells of {name} have no Vt in their name")
        share = 100 * figures["vt_SL"] / figures["logic_cells"]
        parts.append(f"{share:.1f}% in {name}")
        totals[0] += copies * figures["vt_SL"]
        totals[1] += copies * figures["logic_cells"]
        if share > SLVT_PCT:
            misses.append(f"{share:.1f}% of cells in {name}, limit {SLVT_PCT:g}%")
    whole = 100 * totals[0] / totals[1]
    if whole > SLVT_PCT:
        misses.append(f"{whole:.1f}% of cells in the whole design, limit {SLVT_PCT:g}%")
    text = f"{', '.join(parts)}, {whole:.1f}% in the whole design ({where})"
    return ("; ".join(misses) + f" ({where})" if misses else None), text


def instances(slice_figures, top_figures, where):
    """Logic cells and macros of the top and of eight slices. Taps, fill and decap follow the outline alone,
    and the estimate of 193,000 counts logic, so they are reported beside the count but not in it."""
    def count(figures):
        return int(figures["logic_cells"] + figures["macros"])

    total = count(top_figures) + SLICES * count(slice_figures)
    taps = int(top_figures["taps"] + SLICES * slice_figures["taps"])
    low, high = INSTANCES * (1 - INSTANCES_TOLERANCE), INSTANCES * (1 + INSTANCES_TOLERANCE)
    text = (f"{total:,} placed instances ({count(top_figures):,} in cpd_top and {SLICES} x {count(slice_figures):,} "
            f"in cpd_slice, macros included), {taps:,} taps besides ({where})")
    if total > high:
        return f"{text}, {100 * (total / INSTANCES - 1):.1f}% over {INSTANCES:,}, tolerance {100 * INSTANCES_TOLERANCE:g}%", text
    if total < low:
        return f"{text}, {100 * (1 - total / INSTANCES):.1f}% under {INSTANCES:,}, tolerance {100 * INSTANCES_TOLERANCE:g}%", text
    return None, text


def clock_tree(levels):
    """Names of levels whose clock ports still reach the registers without a tree."""
    flat = []
    for name, figures, _ in levels:
        for clock in figures["clock_port_missing"]:
            raise CannotRun(f"{name} has no {clock} port net")
        for clock, sinks in sorted(figures["clock_port_sinks"].items()):
            if sinks > TREE_SINKS:
                flat.append(f"{clock} of {name} reaches {sinks} sinks on one net")
    return flat


def port_skew(arguments, levels):
    """Clock arrival at the port registers of both levels against the mean, from flat timing."""
    flat = clock_tree(levels)
    if flat:
        return f"no clock tree yet ({'; '.join(flat)})", ""
    misses, parts = [], []
    for corner in ("slow", "fast"):
        table = pathlib.Path(arguments.flat_reports) / corner / "arrivals.tsv"
        rows = [line.split("\t") for line in need(table, f"clock arrivals of flat timing at {corner}").read_text().splitlines()]
        if not rows or any(len(row) != 4 for row in rows):
            raise CannotRun(f"{shown(table)} is not a table of clock, pin, arrival and port flag")
        periods = {"clk": 941.0, "ring_clk": 10000.0}
        for clock in sorted({row[0] for row in rows}):
            if clock not in periods:
                raise CannotRun(f"{shown(table)} names an unknown clock {clock}")
            arrivals = [(float(row[2]), row[1], row[3] == "1") for row in rows if row[0] == clock]
            mean = sum(value for value, _, _ in arrivals) / len(arrivals)
            at_ports = [(abs(value - mean), pin, value) for value, pin, port in arrivals if port]
            if not at_ports:
                raise CannotRun(f"no port register of {clock} in {shown(table)}")
            bar = max(0.05 * periods[clock], 30.0)
            off, pin, _ = max(at_ports)
            over = sum(entry[0] > bar for entry in at_ports)
            text = f"{clock} at {corner}: insertion {mean:.0f} ps, {pin} {off:.0f} ps from it"
            parts.append(text)
            if over:
                misses.append(f"{text}, {over} of {len(at_ports)} port registers over {bar:.0f} ps")
    return ("; ".join(misses) if misses else None), "; ".join(parts)


def ir_table(folder):
    tables = sorted(pathlib.Path(folder).glob("*.voltage.csv"))
    if not tables:
        raise CannotRun(f"no sign-off IR results in {shown(folder)}")
    rails = {}
    for table in tables:
        with open(table) as stream:
            rows = list(csv.DictReader(stream))
        if not rows or not {"Instance", "Voltage"} <= rows[0].keys():
            raise CannotRun(f"{shown(table)} has no Instance and Voltage columns")
        values = [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in rows]
        ground = sum(value for _, value in values) / len(values) < SUPPLY_V / 2
        rails[table.name.split(".")[0]] = [(name, value if ground else SUPPLY_V - value) for name, value in values]
    return rails


def ir_drop(arguments):
    """Each slice instance adds its own worst drop to the top's drop at its pins; all at 1.25 times the run's power."""
    top = ir_table(pathlib.Path(arguments.signoff) / "cpd_top" / "ir")
    slice_rails = ir_table(pathlib.Path(arguments.signoff) / "cpd_slice" / "ir")
    misses, parts = [], []
    for rail, rows in sorted(top.items()):
        if rail not in slice_rails:
            raise CannotRun(f"the slice's IR results have no rail {rail}")
        own = max(value for _, value in slice_rails[rail])
        cells = [value for name, value in rows if not name.startswith("u_slice_")]
        if not cells:
            raise CannotRun(f"no cell of cpd_top in the IR results of {rail}")
        worst = [("cpd_top", max(cells))]
        for index in range(SLICES):
            pins = [value for name, value in rows if name == f"u_slice_{index}"]
            if not pins:
                raise CannotRun(f"no pin of u_slice_{index} in the IR results of {rail}")
            worst.append((f"u_slice_{index}", max(pins) + own))
        name, value = max(worst, key=lambda entry: entry[1])
        share = 100 * IR_POWER_SCALE * value / SUPPLY_V
        text = f"{rail} {share:.2f}% at {name}"
        parts.append(text)
        if share > IR_PCT:
            misses.append(f"{text}, limit {IR_PCT:g}% at {IR_POWER_SCALE:g} times the workload's power")
    return ("; ".join(misses) if misses else None), ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-db")
    parser.add_argument("--top-db")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"), help="sign-off runs, one folder a level")
    parser.add_argument("--flat-reports", default=str(ROOT / "build" / "own" / "flat"))
    parser.add_argument("--slice-figures", help="FIGURE lines saved from targets.tcl, in place of measuring the slice")
    parser.add_argument("--top-figures", help="FIGURE lines saved from targets.tcl, in place of measuring the top")
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "targets"))
    parser.add_argument("--only", nargs="*", help="keys to check; all by default")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    status = 0

    levels = None
    try:
        slice_db = pathlib.Path(arguments.slice_figures) if arguments.slice_figures else newest("cpd_slice", arguments.slice_db)
        top_db = pathlib.Path(arguments.top_figures) if arguments.top_figures else newest("cpd_top", arguments.top_db)
        slice_figures = measure(slice_db, work, arguments.slice_figures)
        top_figures = measure(top_db, work, arguments.top_figures)
        if slice_figures["design"] != "cpd_slice" or top_figures["design"] != "cpd_top":
            raise CannotRun(f"{shown(slice_db)} and {shown(top_db)} hold {slice_figures['design']} and {top_figures['design']}")
        levels = [("cpd_slice", slice_figures, SLICES), ("cpd_top", top_figures, 1)]
        slice_where, top_where = f"run on {shown(slice_db)}", f"run on {shown(top_db)}"
    except CannotRun as error:
        failure = f"cannot run: {error}"

    for key in CHECKS:
        if arguments.only and key not in arguments.only:
            continue
        try:
            if key == "ir_drop":
                miss, text = ir_drop(arguments)
            elif levels is None:
                raise CannotRun(failure[len("cannot run: "):])
            elif key == "utilization":
                miss, text = utilization(slice_figures, slice_where)
            elif key == "channel_width":
                miss, text = channels(top_figures, top_where)
            elif key == "slvt_share":
                miss, text = slvt(levels, f"{slice_where} and {shown(top_db)}")
            elif key == "placed_instances":
                miss, text = instances(slice_figures, top_figures, f"{slice_where} and {shown(top_db)}")
            else:
                miss, text = port_skew(arguments, levels)
        except CannotRun as error:
            miss, text = f"cannot run: {error}", ""
        status |= verdict(key, [miss] if miss else [], text)
    return status


if __name__ == "__main__":
    main_guard(main, CHECKS)
