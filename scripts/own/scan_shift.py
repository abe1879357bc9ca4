#!/usr/bin/env python3
"""Scan shift simulation: a random pattern through every chain of a netlist, in Icarus with the kit's cells.

Chain N runs from scan_in[N] to scan_out[N] through the cells of its chain list. Each scan flop is one stage
and one inversion (SDFH has only QN), an inverter is one inversion, and a buffer is neither. With
--slice-chains, slice s carries its chain c from top port bit 4s+4+c to the same bit of scan_out, through the
cells of the slice's list under u_slice_s.
"""

import argparse
import pathlib
import re

from common import ROOT, CannotRun, cell_models, main_guard, need, run, shown, verdict

KEY = "scan_shift"
SLICES = 8


def bare(name):
    return name.lstrip("\\").strip()


def read_chains(path):
    """Chains by number, each with its cells in order from scan-in.

    A row is 'chain position instance' or 'chain clock position instance x y', as the stitch stages write them.
    """
    rows = {}
    for number, line in enumerate(need(path, "chain list").read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            chain, position, cell = int(words[0]), int(words[1]), words[2]
        elif len(words) == 6 and words[0].isdigit() and words[2].isdigit():
            chain, position, cell = int(words[0]), int(words[2]), words[3]
        else:
            raise CannotRun(f"{shown(path)} line {number} is neither 'chain position instance' nor 'chain clock position instance x y'")
        rows.setdefault(chain, {})[position] = bare(cell.replace("\\", ""))
    if not rows:
        raise CannotRun(f"{shown(path)} lists no chain")
    chains = []
    for chain, cells in sorted(rows.items()):
        if sorted(cells) != list(range(len(cells))):
            raise CannotRun(f"chain {chain} of {shown(path)} has gaps or repeats in its positions")
        chains.append({"in": f"scan_in[{chain}]", "out": f"scan_out[{chain}]", "cells": [cells[index] for index in range(len(cells))]})
    return chains


def read_netlist(paths):
    """Modules with their ports (name to width) and their instances (name to master)."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path, "netlist").read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
            ports = {}
            for direction, width, names in re.findall(r"(?m)^\s*(input|output|inout)\s+(?:wire\s*)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
                size = 1
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    size = abs(high - low) + 1
                for port in names.split(","):
                    ports[bare(port)] = (direction, size)
            instances = {bare(instance): master for master, instance in
                         re.findall(r"(?m)^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\.", body)}
            modules[name] = {"ports": ports, "instances": instances}
    return modules


def stages_and_inversions(chain, modules, top):
    stages = inversions = 0
    for cell in chain["cells"]:
        module, name = top, cell
        for _ in range(4):
            if name in modules[module]["instances"]:
                break
            head, _, rest = name.partition("/")
            master = modules[module]["instances"].get(head)
            if not rest or master not in modules:
                raise CannotRun(f"{cell} of the chain at {chain['in']} is not in the netlist")
            module, name = master, rest
        master = modules[module]["instances"].get(name)
        if master is None:
            raise CannotRun(f"{cell} of the chain at {chain['in']} is not in the netlist")
        if re.match(r"SDF[HL]x", master):
            stages += 1
            inversions += 1
        elif re.match(r"INVx", master):
            inversions += 1
        elif not re.match(r"(BUF|HB\dx)", master):
            raise CannotRun(f"{cell} ({master}) in the chain at {chain['in']} is neither a scan flop, an inverter nor a buffer")
    return stages, inversions % 2


def bench(work, top, ports, cycles, seed):
    """A bench that holds scan_en high, toggles every clock input together and prints scan_in and scan_out."""
    clocks = [name for name in ports if name in ("clk", "ring_clk")]
    if not clocks:
        raise CannotRun(f"{top} has neither clk nor ring_clk")
    resets = [name for name in ports if name in ("rst_n", "ring_rst_n")]
    width_in = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, size) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} [{size - 1}:0] {name};")
    lines.append(f"    {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines += ["    integer cycle;", f"    integer seed = {seed};", "    initial begin"]
    for name, (direction, size) in ports.items():
        if direction == "input":
            value = "1'b1" if name in resets or name == "scan_en" else f"{size}'d0"
            lines.append(f"        {name} = {value};")
    lines += [f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            $display(\"SHIFT %b %b\", scan_in, scan_out);",
              "            #5;"]
    lines += [f"            {name} = 1'b1;" for name in clocks]
    lines += ["            #5;"]
    lines += [f"            {name} = 1'b0;" for name in clocks]
    lines += [f"            scan_in = {{{', '.join(['$random(seed)'] * ((width_in + 31) // 32))}}};",
              "        end",
              "        $display(\"SHIFT DONE\");",
              "        $finish;",
              "    end",
              "endmodule"]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def bit(text, index):
    digit = text[::-1][index]
    return None if digit in "xXzZ" else int(digit)


def judge(chain, length, parity, samples):
    index_in = int(re.search(r"\d+", chain["in"]).group())
    index_out = int(re.search(r"\d+", chain["out"]).group())
    seen_in = [bit(row[0], index_in) for row in samples]
    seen_out = [bit(row[1], index_out) for row in samples]
    compared = range(length + 1, len(samples))

    def matches(delay, flip):
        return all(seen_out[t] is not None and seen_out[t] == (seen_in[t - delay] ^ flip)
                   for t in range(delay + 1, len(samples)))

    if len(compared) < 32:
        raise CannotRun(f"too few cycles after the chain at {chain['in']} filled")
    if matches(length, parity):
        return None
    unknown = sum(seen_out[t] is None for t in compared)
    if unknown:
        return f"{chain['out']} is X or Z in {unknown} of {len(compared)} cycles ({length} stages expected)"
    for delay in range(0, len(samples) - 32):
        for flip in (parity, 1 - parity):
            if matches(delay, flip):
                inverted = " and inverted" if flip != parity else ""
                return f"{chain['in']} reaches {chain['out']} after {delay} cycles{inverted}, expected {length}"
    constant = {value for value in seen_out[length + 1:]}
    if len(constant) == 1:
        return f"{chain['out']} stays at {constant.pop()} ({length} stages expected)"
    return f"{chain['out']} does not follow {chain['in']} ({length} stages expected)"


def check(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [need(path, "netlist") for path in arguments.netlist]
    modules = read_netlist(netlists)
    if arguments.top not in modules:
        raise CannotRun(f"no module {arguments.top} in {', '.join(shown(path) for path in netlists)}")
    ports = modules[arguments.top]["ports"]
    if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
        raise CannotRun(f"{arguments.top} has no scan_in, scan_out or scan_en")

    chains = read_chains(arguments.chains)
    if arguments.slice_chains:
        for slice_chain in read_chains(arguments.slice_chains):
            number = int(re.search(r"\d+", slice_chain["in"]).group())
            for index in range(SLICES):
                bit_number = 4 * index + 4 + number
                chains.append({"in": f"scan_in[{bit_number}]", "out": f"scan_out[{bit_number}]",
                               "cells": [f"u_slice_{index}/{cell}" for cell in slice_chain["cells"]]})
    used = [chain["in"] for chain in chains]
    if len(set(used)) != len(used):
        raise CannotRun("a scan-in port starts two chains")
    missing = [f"scan_in[{bit_number}]" for bit_number in range(ports["scan_in"][1]) if f"scan_in[{bit_number}]" not in used]
    if missing:
        raise CannotRun(f"no chain listed for {', '.join(missing)}")
    shape = [(chain, *stages_and_inversions(chain, modules, arguments.top)) for chain in chains]

    cycles = max(length for _, length, _ in shape) + arguments.extra
    tb = bench(work, arguments.top, ports, cycles, arguments.seed)
    memories = [ROOT / "sim" / "fakeram7_64x256.v", ROOT / "sim" / "fakeram_256x64.v"]
    files = netlists + memories + cell_models(work / "cells")
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", tb, *files], work / "scan_shift.build.log", 900)
    log = run(["vvp", "-n", image], work / "scan_shift.log", arguments.seconds)
    samples = re.findall(r"(?m)^SHIFT ([01xXzZ]+) ([01xXzZ]+)$", log)
    if "SHIFT DONE" not in log or len(samples) != cycles:
        raise CannotRun(f"the simulation gave {len(samples)} of {cycles} cycles, see {shown(work / 'scan_shift.log')}")

    misses = [miss for chain, length, parity in shape if (miss := judge(chain, length, parity, samples))]
    lengths = sorted(length for _, length, _ in shape)
    summary = (f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, {cycles} shift cycles, "
               f"in {', '.join(shown(path) for path in netlists)}")
    return misses, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the top module")
    parser.add_argument("--slice-chains", help="chain list of cpd_slice, when the top holds the slices")
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "scan_shift"))
    parser.add_argument("--extra", type=int, default=96, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=20261220)
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        misses, summary = check(arguments)
    except CannotRun as error:
        misses, summary = [f"cannot run: {error}"], ""
    return verdict(KEY, misses, summary)


if __name__ == "__main__":
    main_guard(main, [KEY])
