#!/usr/bin/env python3
"""Writes a bad input for the targets script: flat timing's clock arrival tables (FOLDER/slow/arrivals.tsv and
FOLDER/fast/arrivals.tsv) in which u_slice_5's registers come 30 ps after the other slices' and the top's first
port register 80 ps before the rest, at each corner and for each clock."""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
for corner, mean in {"slow": 600.0, "fast": 370.0}.items():
    rows = []
    for clock in ("clk", "ring_clk"):
        for index in range(4):
            rows.append((clock, f"u_top_reg{index}/CLK", mean - (80.0 if index == 0 else 0.0), int(index < 2)))
        for slice_index in range(8):
            for index in range(2):
                rows.append((clock, f"u_slice_{slice_index}/u_reg{index}/CLK", mean + (30.0 if slice_index == 5 else 0.0),
                             int(index == 0)))
    (folder / corner).mkdir(parents=True, exist_ok=True)
    (folder / corner / "arrivals.tsv").write_text("".join(f"{c}\t{p}\t{v:.3f}\t{f}\n" for c, p, v, f in rows))
