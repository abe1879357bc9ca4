#!/usr/bin/env python3
"""The specification's targets that sign-off does not measure, from each level's newest database and IR results."""

import argparse
import csv
import pathlib
import re
import sys

from common import ROOT, CannotRun, main_guard, need, run, shown, verdict

SLICES = 8
UTILIZATION_PCT = 54.0
UTILIZATION_WINDOW = 2.0
CHANNEL_UM = 10.0
SLVT_PCT = 28.0
CELLS = 193000
CELLS_TOLERANCE = 0.10
TREE_SINKS = 64
IR_PCT = 3.0
IR_POWER_SCALE = 1.25
SUPPLY_V = 0.7
LEVEL_BALANCE_PS = 15.0
CHECKS = ["utilization", "channel_width", "slvt_share", "synthesis_cells", "port_clock_skew", "level_clock_balance",
          "ir_drop"]

# Kinds of placed instances. A cell that synthesis wrote keeps its name through every stage, since scan
# swaps only the flop's master. Any other is told apart by the name that its stage gave it, a tie by its master.
ADDED = [
    ("port", r"(input|output)\d+|scan_in_buffer_\d+|scan_in_\d+_port_buffer\d*|scan_en_port_buffer\d*"),
    ("clock", r"clkbuf_.+|clkload\d+|delaybuf_\d+_.+|balance_\d+_.+|.+_clk_buffer|clkdelay_\d+_.+|clkslice_.+|clksplit_\d+_.+"
              r"|(clk|ring_clk)_port_buffer\d*"),
    ("repair", r"(rebuffer|split|clone|wire|load_slew)\d+|slice_output_buffer_\d+|long_wire_buffer_\d+|setup_buf_\d+"),
    ("hold", r"hold\d+"),
    ("other", r"scan_en_(leaf|trunk)_\d+"),
]
TIE = r"TIE(HI|LO)x\d+_ASAP7_75t_\w+"
KINDS = ["synthesis", "port", "clock", "repair", "hold", "ties", "other", "eco"]
KIND_NAMES = {"synthesis": "synthesis cells", "port": "port buffers", "clock": "clock tree", "repair": "repair buffers",
              "hold": "hold buffers", "ties": "ties", "other": "other", "slices": "slice instances", "taps": "taps",
              "fill": "fill", "eco": "ECO cells"}
SHOWN_UNCLASSIFIED = 10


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


def measure(database, netlist, work, saved=None, eco_patch=None):
    """FIGURE lines of targets.tcl and of the census on the database, or as saved in a file. The lines of a
    database are kept in work/LEVEL.figures, which --slice-figures and --top-figures read back."""
    census_error = None
    if saved:
        log = need(saved, "saved figures").read_text()
    else:
        level = database.parent.name
        log = run(["openroad", "-no_init", "-threads", "1", "-exit", ROOT / "scripts" / "own" / "targets.tcl"],
                  work / f"targets_{level}.log", 900, env_extra={"TARGET_DB": str(database)})
        try:
            need(netlist, f"synthesized netlist of {level}")
            log += run(["openroad", "-python", "-no_init", "-threads", "1", "-exit", pathlib.Path(__file__).resolve(),
                        "--census", database, netlist, *([need(eco_patch, "ECO patch")] if eco_patch else [])],
                       work / f"census_{level}.log", 900)
        except CannotRun as error:
            census_error = str(error)
        lines = [line for line in log.splitlines() if line.startswith("FIGURE ")]
        (work / f"{level}.figures").write_text("".join(line + "\n" for line in lines))
    figures = {"slice": [], "clock_port_sinks": {}, "clock_port_missing": [], "kinds": {}, "unclassified": []}
    done = False
    for line in log.splitlines():
        if not line.startswith("FIGURE "):
            continue
        words = line.split()[1:]
        if words == ["done"]:
            done = True
        elif words == ["kinds_done"]:
            figures["kinds_done"] = True
        elif words[0] == "slice" and len(words) == 6:
            figures["slice"].append((words[1], *map(float, words[2:])))
        elif words[0] == "clock_port_sinks" and len(words) == 3:
            figures["clock_port_sinks"][words[1]] = int(words[2])
        elif words[0] == "clock_port_missing" and len(words) == 2:
            figures["clock_port_missing"].append(words[1])
        elif words[0] == "kind" and len(words) == 3 and words[2].isdigit():
            figures["kinds"][words[1]] = int(words[2])
        elif words[0] == "unclassified" and len(words) == 3:
            figures["unclassified"].append(f"{words[1]} ({words[2]})")
        elif words[0] == "design" and len(words) == 2:
            figures["design"] = words[1]
        elif len(words) == 2 and re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
            figures[words[0]] = float(words[1])
        else:
            raise CannotRun(f"unparsed line in the figures of {shown(saved or database)}: {line}")
    wanted = ["design", "instances", "taps", "macros", "logic_cells", "vt_SL", "vt_other", "core_area_um2", "used_area_um2"]
    if not done or any(name not in figures for name in wanted):
        raise CannotRun(f"the figures of {shown(saved or database)} are incomplete")
    # Figures saved before the ECO kind existed count no ECO cell
    figures["kinds"].setdefault("eco", 0)
    if census_error:
        figures["census_error"] = census_error
    elif not figures.get("kinds_done") or "netlist_cells" not in figures:
        figures["census_error"] = f"no placed instances by kind in the figures of {shown(saved or database)}"
    return figures


def netlist_cells(netlist):
    """Instance names of a flat netlist from synthesis, escaped names without their backslash."""
    text = pathlib.Path(netlist).read_text()
    if len(re.findall(r"(?m)^module\b", text)) != 1:
        raise CannotRun(f"{shown(netlist)} is not a netlist of one module")
    names = re.findall(r"(?m)^\s*[A-Za-z_][\w$]*\s+\\?(\S+?)\s*\(\s*$", text)
    if not names:
        raise CannotRun(f"no cell in {shown(netlist)}")
    return names


def census(database, netlist, eco_patch=None):
    """Placed instances of one level by kind, as FIGURE lines. Runs inside openroad -python, the only place
    where the odb module exists."""
    import odb

    synthesized = set(netlist_cells(netlist))

    # An ECO's cells carry the names that flow/eco/slice_eco.tcl gives them: its new registers keep the
    # reference netlist's, its gates are eco and the gate's number
    eco = set()
    if eco_patch:
        text = pathlib.Path(eco_patch).read_text()
        eco.update(re.findall(r"(?m)^    \{\{([^}]+)\} \S+ new ", text))
        cells = text[text.index("set eco_cells"):text.index("set eco_anchors")]
        eco.update("eco" + name.strip("_") for name in re.findall(r"(?m)^    \{\{([^}]+)\} ", cells))
        if not eco:
            raise SystemExit(f"no ECO cell in {eco_patch}")
    patterns = [(kind, re.compile(pattern)) for kind, pattern in ADDED]
    tie = re.compile(TIE)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    counts = dict.fromkeys(KINDS + ["slices", "taps", "fill"], 0)
    unclassified = []
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.getType() == "CORE_SPACER":
            kinds = ["fill"]
        elif master.getType() == "CORE_WELLTAP":
            kinds = ["taps"]
        elif master.getName() == "cpd_slice":
            kinds = ["slices"]
        elif name in eco:
            kinds = ["eco"]
        elif name in synthesized:
            kinds = ["synthesis"]
        else:
            kinds = [kind for kind, pattern in patterns if pattern.fullmatch(name)]
            if tie.fullmatch(master.getName()):
                kinds.append("ties")
        if len(kinds) == 1:
            counts[kinds[0]] += 1
        else:
            unclassified.append((name, master.getName()))
    print(f"FIGURE netlist_cells {len(synthesized)}")
    for kind, count in counts.items():
        print(f"FIGURE kind {kind} {count}")
    for name, master in unclassified[:SHOWN_UNCLASSIFIED]:
        print(f"FIGURE unclassified {name} {master}")
    print(f"FIGURE kind unclassified {len(unclassified)}")
    print("FIGURE kinds_done")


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


def synthesis_stat(path, design):
    """Cells of one level in the statistics that synthesis wrote, and the slice instances among them."""
    text = need(path, f"synthesis statistics of {design}").read_text()
    section = re.search(rf"(?ms)^=== {design} ===$(.*?)(?=^=== |\Z)", text)
    cells = re.findall(r"(?m)^\s*(\d+)\s+\S+\s+cells$", section.group(1)) if section else []
    if len(cells) != 1:
        raise CannotRun(f"{shown(path)} has no cell count of {design}")
    slices = re.findall(r"(?m)^\s*(\d+)\s+\S+\s+cpd_slice$", section.group(1))
    return int(cells[0]), sum(map(int, slices))


def kind_table(levels, where):
    """Placed instances of each level by kind, and of the whole design with the slice counted eight times."""
    rows = KINDS + ["slices", "taps", "fill"]
    lines = [f"Placed instances by kind ({where})",
             f"  {'kind':<18}{'cpd_slice':>12}{'cpd_top':>12}{'top + 8 slices':>16}"]
    for row in rows[:len(KINDS)] + ["placed"] + rows[len(KINDS):]:
        if row == "placed":
            counts = [sum(figures["kinds"][kind] for kind in KINDS) for _, figures, _ in levels]
        else:
            counts = [figures["kinds"][row] for _, figures, _ in levels]
        whole = sum(count * copies for count, (_, _, copies) in zip(counts, levels))
        label = "placed, all kinds" if row == "placed" else KIND_NAMES[row]
        lines.append(f"  {label:<18}" + "".join(f"{count:>12,}" for count in counts) + f"{whole:>16,}")
    return lines


def synthesis_cells(arguments, levels, where, failure):
    """Cells at synthesis of the top and eight slices against the estimate. The placed instances of each level
    are only reported, by kind, but an instance of no kind, or counts that do not add up, fail the check."""
    misses, table = [], []
    top_cells, top_slices = synthesis_stat(arguments.top_stat, "cpd_top")
    slice_cells, _ = synthesis_stat(arguments.slice_stat, "cpd_slice")
    if top_slices != SLICES:
        raise CannotRun(f"{shown(arguments.top_stat)} counts {top_slices} instances of cpd_slice, {SLICES} expected")
    own = top_cells - top_slices
    total = own + SLICES * slice_cells
    off = total / CELLS - 1
    text = (f"{total:,} cells at synthesis ({own:,} in cpd_top and {SLICES} x {slice_cells:,} in cpd_slice, macros "
            f"included; {shown(arguments.top_stat)} and {shown(arguments.slice_stat)}), "
            f"{100 * abs(off):.1f}% {'over' if off > 0 else 'under'} {CELLS:,}")
    if abs(off) > CELLS_TOLERANCE:
        misses.append(f"{text}, tolerance {100 * CELLS_TOLERANCE:g}%")

    if levels is None:
        return misses + [f"cannot run the placed count by kind: {failure}"], text, table
    counted = {"cpd_top": top_cells, "cpd_slice": slice_cells}
    if arguments.slice_base_stat:
        counted["cpd_slice"], _ = synthesis_stat(arguments.slice_base_stat, "cpd_slice")
    whole = True
    for name, figures, _ in levels:
        if "census_error" in figures:
            misses.append(f"cannot run the placed count by kind of {name}: {figures['census_error']}")
            whole = False
            continue
        kinds = figures["kinds"]
        if any(kind not in kinds for kind in KINDS + ["slices", "taps", "fill", "unclassified"]):
            misses.append(f"cannot run: the placed count by kind of {name} lacks a kind")
            whole = False
            continue
        if int(figures["netlist_cells"]) != counted[name]:
            misses.append(f"cannot run: the synthesis statistics count {counted[name]:,} cells of {name} and its "
                          f"netlist {int(figures['netlist_cells']):,}, so they come from different runs")
        if kinds["unclassified"]:
            misses.append(f"{kinds['unclassified']:,} placed instances of {name} are of no kind or of two, such as "
                          f"{', '.join(figures['unclassified'])}")
            whole = False
        placed = sum(kinds[kind] for kind in KINDS + ["taps", "unclassified"])
        if placed != int(figures["instances"]):
            misses.append(f"cannot run: the kinds of {name} add up to {placed:,} instances with taps, "
                          f"the database holds {int(figures['instances']):,}")
    if whole:
        table = kind_table(levels, where)
    return misses, text, table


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
    for corner, (table, rows) in arrival_tables(arguments).items():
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


def arrival_tables(arguments):
    """Rows of clock, pin, arrival and port flag that flat timing wrote at each corner."""
    tables = {}
    for corner in ("slow", "fast"):
        table = pathlib.Path(arguments.flat_reports) / corner / "arrivals.tsv"
        rows = [line.split("\t") for line in need(table, f"clock arrivals of flat timing at {corner}").read_text().splitlines()]
        if not rows or any(len(row) != 4 for row in rows):
            raise CannotRun(f"{shown(table)} is not a table of clock, pin, arrival and port flag")
        tables[corner] = (table, rows)
    return tables


def level_balance(arguments, levels):
    """Mean clock arrival of the top's registers and of each slice instance's registers, from flat timing: the
    closure's bar of 15 ps between the earliest and the latest of them, at each corner and for each clock."""
    flat = clock_tree(levels)
    if flat:
        return f"no clock tree yet ({'; '.join(flat)})", ""
    misses, parts = [], []
    for corner, (table, rows) in arrival_tables(arguments).items():
        for clock in sorted({row[0] for row in rows}):
            groups = {}
            for row in rows:
                if row[0] == clock:
                    owner = row[1].split("/")[0] if row[1].startswith("u_slice_") else "cpd_top"
                    groups.setdefault(owner, []).append(float(row[2]))
            if "cpd_top" not in groups or len(groups) != SLICES + 1:
                raise CannotRun(f"{shown(table)} has registers of {clock} in {len(groups)} groups, not the top's and "
                                f"{SLICES} slices'")
            means = {owner: sum(values) / len(values) for owner, values in groups.items()}
            early = min(means, key=means.get)
            late = max(means, key=means.get)
            spread = means[late] - means[early]
            text = (f"{clock} at {corner}: top {means['cpd_top']:.1f} ps, slices {min(v for k, v in means.items() if k != 'cpd_top'):.1f}"
                    f" to {max(v for k, v in means.items() if k != 'cpd_top'):.1f} ps, {spread:.1f} ps from {early} to {late}")
            parts.append(text)
            if spread > LEVEL_BALANCE_PS:
                misses.append(f"{text}, over {LEVEL_BALANCE_PS:.0f} ps")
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
    parser.add_argument("--slice-netlist", default=str(ROOT / "build" / "cpd_slice" / "1_synth.v"))
    parser.add_argument("--top-netlist", default=str(ROOT / "build" / "cpd_top" / "1_synth.v"))
    parser.add_argument("--slice-stat", default=str(ROOT / "build" / "cpd_slice" / "synth_stat.txt"))
    parser.add_argument("--top-stat", default=str(ROOT / "build" / "cpd_top" / "synth_stat.txt"))
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"), help="sign-off runs, one folder a level")
    parser.add_argument("--flat-reports", default=str(ROOT / "build" / "own" / "flat"))
    parser.add_argument("--slice-figures", help="FIGURE lines saved from a run, in place of measuring the slice")
    parser.add_argument("--eco-patch", help="an ECO's patch (scripts/eco_patch.py), whose cells are counted as ECO cells")
    parser.add_argument("--slice-base-netlist", help="with --eco-patch: the netlist whose names the slice's other cells carry")
    parser.add_argument("--slice-base-stat", help="with --eco-patch: that netlist's synthesis statistics")
    parser.add_argument("--top-figures", help="FIGURE lines saved from a run, in place of measuring the top")
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "targets"))
    parser.add_argument("--only", nargs="*", help="keys to check; all by default")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    status = 0
    report = []

    levels, failure = None, None
    try:
        slice_db = pathlib.Path(arguments.slice_figures) if arguments.slice_figures else newest("cpd_slice", arguments.slice_db)
        top_db = pathlib.Path(arguments.top_figures) if arguments.top_figures else newest("cpd_top", arguments.top_db)
        slice_figures = measure(slice_db, arguments.slice_base_netlist or arguments.slice_netlist, work,
                                arguments.slice_figures, arguments.eco_patch)
        top_figures = measure(top_db, arguments.top_netlist, work, arguments.top_figures)
        if slice_figures["design"] != "cpd_slice" or top_figures["design"] != "cpd_top":
            raise CannotRun(f"{shown(slice_db)} and {shown(top_db)} hold {slice_figures['design']} and {top_figures['design']}")
        levels = [("cpd_slice", slice_figures, SLICES), ("cpd_top", top_figures, 1)]
        slice_where, top_where = f"run on {shown(slice_db)}", f"run on {shown(top_db)}"
    except CannotRun as error:
        failure = str(error)

    for key in CHECKS:
        if arguments.only and key not in arguments.only:
            continue
        table = []
        try:
            if key == "ir_drop":
                miss, text = ir_drop(arguments)
            elif key == "synthesis_cells":
                where = f"{slice_where} and {shown(top_db)}" if levels else ""
                miss, text, table = synthesis_cells(arguments, levels, where, failure)
            elif levels is None:
                raise CannotRun(failure)
            elif key == "utilization":
                miss, text = utilization(slice_figures, slice_where)
            elif key == "channel_width":
                miss, text = channels(top_figures, top_where)
            elif key == "slvt_share":
                miss, text = slvt(levels, f"{slice_where} and {shown(top_db)}")
            elif key == "level_clock_balance":
                miss, text = level_balance(arguments, levels)
            else:
                miss, text = port_skew(arguments, levels)
        except CannotRun as error:
            miss, text = f"cannot run: {error}", ""
        misses = miss if isinstance(miss, list) else [miss] if miss else []
        status |= verdict(key, misses, text)
        report += [f"MISS {key}: {entry}" for entry in dict.fromkeys(misses)] or [f"PASS {key}: {text}"]
        for line in table:
            print(line)
        report += table
    (work / "targets.rpt").write_text("".join(line + "\n" for line in report))
    return status


if __name__ == "__main__":
    if sys.argv[1:2] == ["--census"]:
        census(*sys.argv[2:5])
    else:
        main_guard(main, CHECKS)
