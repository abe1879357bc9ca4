#!/usr/bin/env python3
"""Fit the slice's wire RC to the extraction of its routed database and write flow/slice/wire_rc.tcl."""

import argparse
import csv
import itertools
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
TCL = "scripts/rc_calibrate.tcl"
# Stage views: the estimate, and whether the generated file is read after the platform's
VIEWS = {
    "placement_platform": ("placement", False),
    "placement_fitted": ("placement", True),
    "global_route_platform": ("global_routing", False),
    "global_route_fitted": ("global_routing", True),
}


def fail(message):
    print(f"rc_calibrate: {message}", file=sys.stderr)
    sys.exit(1)


def run_openroad(args, work, step, threads, view="", estimate="", wire_rc=""):
    log = work / f"{view or step}.log"
    env = dict(os.environ, RC_STEP=step, RC_WORK=str(work), RC_ODB=args.odb, RC_SPEF=args.spef, RC_VIEW=view,
               RC_ESTIMATE=estimate, RC_WIRE_RC=wire_rc)
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", TCL],
                                cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = "".join(open(log).readlines()[-5:])
        fail(f"openroad {view or step} exited with {status} ({log}):\n{tail}")


def read_table(path):
    if not path.exists():
        fail(f"{path} was not written")
    with open(path) as channel:
        return list(csv.DictReader(channel, delimiter="\t"))


def read_slacks(path):
    if not path.exists():
        fail(f"{path} was not written")
    figures = {}
    endpoints = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0].startswith("# "):
            figures[fields[0][2:]] = float(fields[1])
        else:
            endpoints[fields[0]] = min(float(fields[1]), endpoints.get(fields[0], np.inf))
    return figures, endpoints


def nonnegative_least_squares(matrix, target):
    """Exact for a handful of columns: the best unconstrained fit over every subset that stays non-negative."""
    best = (np.inf, np.zeros(matrix.shape[1]))
    for size in range(matrix.shape[1] + 1):
        for subset in itertools.combinations(range(matrix.shape[1]), size):
            solution = np.zeros(matrix.shape[1])
            if subset:
                solution[list(subset)] = np.linalg.lstsq(matrix[:, subset], target, rcond=None)[0]
            if (solution < 0).any():
                continue
            residual = float(np.sum((matrix @ solution - target) ** 2))
            if residual < best[0]:
                best = (residual, solution)
    return best[1]


def correlation(estimate, extracted):
    used = (estimate > 0) & (extracted > 0)
    ratio = estimate[used] / extracted[used]
    r_squared = 1 - np.sum((estimate - extracted) ** 2) / np.sum((extracted - extracted.mean()) ** 2)
    return {"mean ratio": ratio.mean(), "ratio std": ratio.std(), "ratio p10": np.percentile(ratio, 10),
            "ratio p90": np.percentile(ratio, 90), "r2": r_squared, "total ratio": estimate.sum() / extracted.sum(),
            "zero": int((~used).sum())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/cpd_slice/final.odb")
    parser.add_argument("--spef", default="build/signoff/cpd_slice/parasitics/SS.spef")
    parser.add_argument("--work", default="build/rc_calibrate")
    parser.add_argument("--output", default="flow/slice/wire_rc.tcl")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--endpoints", type=int, default=20, help="worst endpoints listed")
    parser.add_argument("--near-ps", type=float, default=100.0, help="extracted slack below which endpoints are compared")
    parser.add_argument("--min-share", type=float, default=0.02,
                        help="least share of the routed signal length for a layer to be fitted")
    args = parser.parse_args()
    for name in ("PLATFORM_DIR", "VT_LIST"):
        if name not in os.environ:
            fail(f"{name} is not set (the Makefile exports it)")
    for path in (args.odb, args.spef):
        if not (ROOT / path).exists():
            fail(f"{path} does not exist")
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Measure
    run_openroad(args, work, "measure", args.threads)
    nets = read_table(work / "nets.tsv")
    if not nets:
        fail(f"{args.odb} has no routed signal nets")
    layers = {row["layer"]: row for row in read_table(work / "layers.tsv")}
    column = {key: np.array([float(row[key]) for row in nets]) for key in nets[0] if key != "net"}
    names = [row["net"] for row in nets]
    capacitance = column["cap_ff"]
    resistance = column["res_ohm"]
    steiner = column["steiner_um"]

    metals = [name for name, row in layers.items()
              if row["kind"] == "routing" and float(row["platform_res_ohm_um"]) > 0]
    vias = [name for name, row in layers.items() if row["kind"] == "cut" and float(row["platform_res_ohm_um"]) > 0]
    platform_c = {name: float(layers[name]["platform_cap_ff_um"]) for name in metals}
    platform_r = {name: float(layers[name]["platform_res_ohm_um"]) for name in metals + vias}
    routed = {name: column[f"route_{name}"] for name in metals}
    guided = {name: column[f"guide_{name}"] for name in metals}
    cuts = {name: column[f"route_{name}"] for name in vias}

    # The extracted resistance must follow the routed wires: layer sheet resistance over width, and the cuts.
    # The slice's own extraction keeps 98% of its nets within 0.77 to 1.0 of this sum.
    sheet_model = sum(float(layers[name]["sheet_res_ohm_um"]) * routed[name] for name in metals) \
        + sum(float(layers[name]["sheet_res_ohm_um"]) * cuts[name] for name in vias)
    agreement = resistance / np.maximum(sheet_model, 1e-9)
    outside = np.mean((agreement < 0.5) | (agreement > 1.5))
    if outside > 0.05:
        fail(f"{args.spef} does not follow the wires of {args.odb}: {outside:.1%} of the signal nets have "
             "an extracted resistance outside half to one and a half times that of their routed wires")

    # Per-layer fit on the layers that carry enough of the routed signal length
    total_length = sum(length.sum() for length in routed.values())
    share = {name: routed[name].sum() / total_length for name in metals}
    fitted = [name for name in metals if share[name] >= args.min_share]
    fixed = [name for name in metals if name not in fitted]
    if not fitted:
        fail(f"no routing layer carries {args.min_share:.0%} of the routed signal length")
    matrix = np.column_stack([routed[name] for name in fitted])
    via_resistance = sum(platform_r[name] * cuts[name] for name in vias)
    fixed_c = sum((platform_c[name] * routed[name] for name in fixed), np.zeros(len(nets)))
    fixed_r = sum((platform_r[name] * routed[name] for name in fixed), np.zeros(len(nets)))
    layer_c = dict(platform_c)
    layer_r = dict(platform_r)
    layer_c.update(zip(fitted, nonnegative_least_squares(matrix, capacitance - fixed_c)))
    layer_r.update(zip(fitted, nonnegative_least_squares(matrix, resistance - via_resistance - fixed_r)))

    # Placement estimate: extracted totals over the Steiner length. The vias are left out of its resistance,
    # because each sits in series with one pin and adds well under a picosecond, while their share spread
    # over the length would make the long M5 nets twice as resistive as extracted.
    signal_c = capacitance.sum() / steiner.sum()
    signal_r = (resistance.sum() - via_resistance.sum()) / steiner.sum()
    platform_signal_c = float(layers["signal"]["platform_cap_ff_um"])
    platform_signal_r = float(layers["signal"]["platform_res_ohm_um"])

    # Generated settings
    generated = work / "wire_rc.tcl"
    with open(generated, "w") as out:
        out.write(f"# Generated by scripts/rc_calibrate.py from {args.odb} and its extraction {args.spef}\n")
        out.write("# Units are kohm and fF per um, and kohm per cut.\n\n")
        out.write(f"# Routing layers fitted to the extraction of {len(nets)} signal nets\n")
        for name in fitted:
            out.write(f"set_layer_rc -layer {name} -resistance {layer_r[name] / 1e3:.5E} "
                      f"-capacitance {layer_c[name]:.5E}\n")
        out.write("\n# Platform values, too little slice signal wire to fit\n")
        for name in fixed:
            out.write(f"set_layer_rc -layer {name} -resistance {layer_r[name] / 1e3:.5E} "
                      f"-capacitance {layer_c[name]:.5E}\n")
        out.write("\n# Vias, platform values\n")
        for name in vias:
            out.write(f"set_layer_rc -via {name} -resistance {platform_r[name] / 1e3:.5E}\n")
        out.write("\n# Placement estimate per um of Steiner length, routing detours included, vias left out\n")
        out.write(f"set_wire_rc -signal -resistance {signal_r / 1e3:.5E} -capacitance {signal_c:.5E}\n")

    # Stage views on the same database, three at a time
    def estimate_view(view):
        estimate, calibrated = VIEWS[view]
        run_openroad(args, work, "estimate", 1, view, estimate, str(generated) if calibrated else "")

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        list(pool.map(estimate_view, VIEWS))

    # Report
    lines = [f"database {args.odb}", f"extraction {args.spef}", f"signal nets {len(nets)}", ""]
    lines.append("layer  share   R platform  R fitted  (ohm/um)   C platform  C fitted  (fF/um)")
    for name in metals:
        source = "fitted" if name in fitted else "platform"
        lines.append(f"{name:5}  {share[name]:5.1%}  {platform_r[name]:10.2f}  {layer_r[name]:8.2f}"
                     f"  {platform_c[name]:21.4f}  {layer_c[name]:8.4f}  {source}")
    lines.append(f"signal        {platform_signal_r:10.2f}  {signal_r:8.2f}  {platform_signal_c:21.4f}  {signal_c:8.4f}"
                 "  placement, per Steiner um")
    lines.append(f"routed length {total_length:.0f} um, Steiner length {steiner.sum():.0f} um, "
                 f"guide length {sum(length.sum() for length in guided.values()):.0f} um")
    lines.append("")

    by_name = {name: index for index, name in enumerate(names)}
    estimates = {}
    for view in VIEWS:
        rows = read_table(work / f"cap_{view}.tsv")
        values = np.zeros(len(nets))
        seen = 0
        for row in rows:
            if row["net"] in by_name:
                values[by_name[row["net"]]] = float(row["cap_ff"])
                seen += 1
        if seen != len(nets):
            fail(f"cap_{view}.tsv holds {seen} of the {len(nets)} measured nets")
        estimates[view] = values
    estimates["layers_platform"] = sum(platform_c[name] * routed[name] for name in metals)
    estimates["layers_fitted"] = sum(layer_c[name] * routed[name] for name in metals)
    lines.append("wire capacitance, estimate over extracted, per net (layers: per-layer values on the routed length)")
    lines.append("view                    mean ratio  ratio std  p10    p90    R2      total  nets left out")
    for view, values in estimates.items():
        figures = correlation(values, capacitance)
        lines.append(f"{view:22}  {figures['mean ratio']:10.3f}  {figures['ratio std']:9.3f}  "
                     f"{figures['ratio p10']:5.3f}  {figures['ratio p90']:5.3f}  {figures['r2']:6.3f}  "
                     f"{figures['total ratio']:5.3f}  {figures['zero']}")
    lines.append("")
    lines.append("wire resistance without the vias, estimate over extracted, per net")
    resistance_estimates = {
        "placement_platform": platform_signal_r * steiner,
        "placement_fitted": signal_r * steiner,
        "layers_platform": sum(platform_r[name] * routed[name] for name in metals),
        "layers_fitted": sum(layer_r[name] * routed[name] for name in metals),
    }
    for view, values in resistance_estimates.items():
        figures = correlation(values, resistance - via_resistance)
        lines.append(f"{view:22}  {figures['mean ratio']:10.3f}  {figures['ratio std']:9.3f}  "
                     f"{figures['ratio p10']:5.3f}  {figures['ratio p90']:5.3f}  {figures['r2']:6.3f}  "
                     f"{figures['total ratio']:5.3f}  {figures['zero']}")
    lines.append("")

    reference_figures, reference = read_slacks(work / "slack_extracted.tsv")
    slacks = {view: read_slacks(work / f"slack_{view}.tsv") for view in VIEWS}
    for view, (figures, endpoints) in slacks.items():
        if endpoints.keys() != reference.keys():
            fail(f"slack_{view}.tsv times other endpoints than the extracted view")
    worst = sorted(reference, key=reference.get)[:args.endpoints]
    near = [endpoint for endpoint, slack in reference.items() if slack < args.near_ps]
    lines.append(f"setup slack at SS of the {args.endpoints} worst endpoints with the extraction (ps)")
    lines.append(f"{'endpoint':50}  extracted  " + "  ".join(f"{view:>21}" for view in VIEWS))
    for endpoint in worst:
        lines.append(f"{endpoint:50}  {reference[endpoint]:9.1f}  "
                     + "  ".join(f"{slacks[view][1][endpoint]:21.1f}" for view in VIEWS))

    def row(label, reference_value, values):
        reference_text = f"{reference_value:9.1f}" if reference_value is not None else " " * 9
        return f"{label:50}  {reference_text}  " + "  ".join(
            f"{value:21d}" if isinstance(value, int) else f"{value:21.1f}" for value in values)

    for label in ("worst", "tns"):
        lines.append(row(label, reference_figures[label], [slacks[view][0][label] for view in VIEWS]))
    errors = {view: {endpoint: slacks[view][1][endpoint] - reference[endpoint] for endpoint in reference}
              for view in VIEWS}
    lines.append(row(f"mean error, {args.endpoints} worst", None,
                     [np.mean([errors[view][endpoint] for endpoint in worst]) for view in VIEWS]))
    lines.append(row(f"largest error, {args.endpoints} worst", None,
                     [max((errors[view][endpoint] for endpoint in worst), key=abs) for view in VIEWS]))
    lines.append(row(f"mean error, {len(near)} under {args.near_ps:.0f} ps", None,
                     [np.mean([errors[view][endpoint] for endpoint in near]) for view in VIEWS]))
    lines.append(row(f"error std, {len(near)} under {args.near_ps:.0f} ps", None,
                     [np.std([errors[view][endpoint] for endpoint in near]) for view in VIEWS]))
    lines.append(row("violations that extraction does not show", None,
                     [int(sum(slacks[view][1][endpoint] < 0 <= reference[endpoint] for endpoint in reference))
                      for view in VIEWS]))
    lines.append(row("violations missed", None,
                     [int(sum(reference[endpoint] < 0 <= slacks[view][1][endpoint] for endpoint in reference))
                      for view in VIEWS]))

    summary = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(summary)
    print(summary, end="")
    shutil.copyfile(generated, ROOT / args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
