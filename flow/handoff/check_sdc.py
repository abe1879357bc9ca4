#!/usr/bin/env python3
"""Hold a hand-off SDC to plain SDC: standard commands and literal figures only.

Usage: python3 flow/handoff/check_sdc.py FILE...
"""
import re
import sys

COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}

# Commands that may stand inside brackets: object queries, and list to group them
NESTED = {name for name in COMMANDS if name.startswith(("get_", "all_", "current_"))} | {"list"}

SHOWN = 200


def commands(text):
    """Yield (line number, command) with continued lines joined."""
    start = None
    parts = []
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        yield start, " ".join(parts).strip()
        start = None
        parts = []
    if parts:
        yield start, " ".join(parts).strip()


def unquoted(command):
    """The command with the text inside braces and escaped characters left out, as Tcl substitutes it."""
    kept = []
    depth = 0
    escaped = False
    for character in command:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}" and depth:
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def faults(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    count = 0
    for number, command in commands(text):
        if not command or command.startswith("#"):
            continue
        count += 1
        name = command.split()[0]
        if name == "set" and re.fullmatch(r"set sdc_version \d+(\.\d+)?", command):
            continue
        if name not in COMMANDS:
            found.append(f"line {number}: {name} is not a standard SDC command")
        # Instance names carry $ and bus indices carry brackets, but only inside braces, where Tcl
        # substitutes nothing.
        bare = unquoted(command)
        if "$" in bare:
            found.append(f"line {number}: a variable ($) instead of a figure")
        if ";" in bare:
            found.append(f"line {number}: two commands on one line")
        if re.search(r"(?<![-\w])source\b", bare):
            found.append(f"line {number}: source")
        for nested in re.findall(r"\[\s*([^\s\[\]]+)", bare):
            if nested == "expr":
                found.append(f"line {number}: [expr instead of a figure")
            elif nested not in NESTED:
                found.append(f"line {number}: [{nested} is a call of a procedure")
    if count == 0:
        found.append("no command at all")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    failed = False
    for path in sys.argv[1:]:
        try:
            found = faults(path)
        except OSError as error:
            found = [f"cannot read: {error}"]
        for fault in found[:SHOWN]:
            print(f"FAIL {path}: {fault}")
        if len(found) > SHOWN:
            print(f"FAIL {path}: {len(found) - SHOWN} more faults")
        if found:
            failed = True
        else:
            print(f"PASS {path}: standard SDC commands only, every figure a number")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
