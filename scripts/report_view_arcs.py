#!/usr/bin/env python3
# ============================================================================
# report_view_arcs.py    clock, input and output arcs of the timing models
# ============================================================================

import re
import sys
from pathlib import Path

# Port groups of the integration notes: name, pin pattern, clock
INPUTS = [
    ("``pricer_resultN_price``", r"pricer_result[01]_price", "core_clk"),
    ("``pricer_resultN_tag``", r"pricer_result[01]_tag", "core_clk"),
    ("``pricer_resultN_valid``", r"pricer_result[01]_valid", "core_clk"),
    ("``pricer_requestN_credit``", r"pricer_request[01]_credit", "core_clk"),
    ("``ingress_tdata``", r"ingress_tdata", "host_clk"),
    ("``ingress_tvalid``", r"ingress_tvalid", "host_clk"),
    ("``ingress_tlast``", r"ingress_tlast", "host_clk"),
    ("``readout_tready``", r"readout_tready", "host_clk"),
    ("``scan_in`` 0-13", r"scan_in\[([0-9]|1[0-3])\]", "core_clk"),
    ("``scan_in`` 14-15", r"scan_in\[1[45]\]", "host_clk"),
    ("``scan_en``", r"scan_en", None),
]
OUTPUTS = [
    ("``pricer_requestN_valid``", r"pricer_request[01]_valid", "core_clk", 4.0),
    ("``pricer_requestN_position``", r"pricer_request[01]_position", "core_clk", 4.0),
    ("``pricer_requestN_node``", r"pricer_request[01]_node", "core_clk", 4.0),
    ("``pricer_requestN_bump``", r"pricer_request[01]_bump", "core_clk", 4.0),
    ("``pricer_requestN_tag``", r"pricer_request[01]_tag", "core_clk", 4.0),
    ("``ingress_tready``", r"ingress_tready", "host_clk", 10.0),
    ("``readout_tdata``", r"readout_tdata", "host_clk", 10.0),
    ("``readout_tvalid``", r"readout_tvalid", "host_clk", 10.0),
    ("``readout_tlast``", r"readout_tlast", "host_clk", 10.0),
    ("``readout_tuser``", r"readout_tuser", "host_clk", 10.0),
    ("``scan_out`` 0-13", r"scan_out\[([0-9]|1[0-3])\]", "core_clk", 10.0),
    ("``scan_out`` 14-15", r"scan_out\[1[45]\]", "host_clk", 10.0),
]
CLOCKS = ["core_clk", "host_clk"]


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?", text)]


def read_arcs(path):
    """Returns {pin: [arc]} with arc = (related_pin, timing_type, {table: (index, values)})."""
    text = Path(path).read_text()
    arcs = {}
    pin_name = None
    depth = 0
    pin_depth = None
    arc = None
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin_name = match.group(1)
            pin_depth = depth
            arcs.setdefault(pin_name, [])
        elif stripped.startswith("timing()") and pin_name:
            arc = {"related": None, "type": None, "tables": {}}
        elif arc is not None:
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                arc["type"] = match.group(1)
            match = re.match(r"(\w+)\((\w*)\)\s*\{", stripped)
            if match and match.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = [match.group(1), None, None]
            if table is not None:
                match = re.match(r'index_1\("([^"]*)"\)', stripped)
                if match:
                    table[1] = numbers(match.group(1))
                match = re.match(r'values\("([^"]*)"\)', stripped)
                if match:
                    table[2] = numbers(match.group(1))
                    arc["tables"][table[0]] = (table[1], table[2])
                    table = None
        depth += stripped.count("{") - stripped.count("}")
        if arc is not None and depth == pin_depth + 1 and stripped == "}":
            arcs[pin_name].append(arc)
            arc = None
        if pin_depth is not None and depth <= pin_depth:
            pin_name = None
            pin_depth = None
    if not arcs:
        sys.exit(f"report_view_arcs: no pin read in {path}")
    return arcs


def at_load(index, values, load):
    if index is None:
        return values[0]
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1 = index[lower], index[lower + 1]
    y0, y1 = values[lower], values[lower + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def matching(arcs, pattern):
    expression = re.compile(pattern + r"(\[[0-9]+\])?$")
    pins = [pin for pin in arcs if expression.match(pin)]
    if not pins:
        sys.exit(f"report_view_arcs: no pin matches {pattern}")
    return pins


def constraint(arcs, pattern, clock, kind):
    worst = (None, clock)
    for pin in matching(arcs, pattern):
        for arc in arcs[pin]:
            if arc["type"] != kind or (clock and arc["related"] != clock):
                continue
            for name in ("rise_constraint", "fall_constraint"):
                for value in arc["tables"].get(name, (None, []))[1]:
                    if worst[0] is None or value > worst[0]:
                        worst = (value, arc["related"])
    return worst


def clock_to_output(arcs, pattern, clock, load, latest):
    values = []
    for pin in matching(arcs, pattern):
        for arc in arcs[pin]:
            if arc["type"] != "rising_edge" or arc["related"] != clock:
                continue
            for name in ("cell_rise", "cell_fall"):
                if name in arc["tables"]:
                    values.append(at_load(*arc["tables"][name], load))
    if not values:
        sys.exit(f"report_view_arcs: no clock to output arc on {pattern}")
    return max(values) if latest else min(values)


def clock_tree(arcs, clock):
    low, high = [], []
    for arc in arcs.get(clock, []):
        for name in ("cell_rise", "cell_fall"):
            if name not in arc["tables"]:
                continue
            if arc["type"] == "min_clock_tree_path":
                low.extend(arc["tables"][name][1])
            if arc["type"] == "max_clock_tree_path":
                high.extend(arc["tables"][name][1])
    if not low or not high:
        sys.exit(f"report_view_arcs: no clock tree path arcs on {clock}")
    return min(low), max(high)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value, unit=""):
    if value is None:
        return "."
    return f"{value:,.1f}{unit}"


def table(widths, header, rows):
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: report_view_arcs.py SLOW.lib TYPICAL.lib FAST.lib")
    slow, typical, fast = (read_arcs(path) for path in sys.argv[1:])

    rows = []
    for clock in CLOCKS:
        cells = [f"``{clock}``"]
        for arcs in (slow, typical, fast):
            low, high = clock_tree(arcs, clock)
            cells.append(f"{low:,.0f} to {high:,.0f}")
        rows.append(cells)
    print("Clock tree path arcs, rising and falling edge, in ps.\n")
    print(table([12, 12, 12, 12], ["Clock", "SS (ps)", "TT (ps)", "FF (ps)"], rows))

    rows = []
    for name, pattern, clock in INPUTS:
        setup, label = constraint(slow, pattern, clock, "setup_rising")
        hold_slow, _ = constraint(slow, pattern, clock, "hold_rising")
        hold_fast, _ = constraint(fast, pattern, clock, "hold_rising")
        if setup is None:
            sys.exit(f"report_view_arcs: no setup arc on {pattern}")
        rows.append([name, label, number(setup), number(hold_slow), number(hold_fast)])
    print("\nWorst input constraints over the group's bits, rise and fall, in ps.\n")
    print(table([32, 10, 12, 11, 11], ["Inputs", "Clock", "Setup SS", "Hold SS", "Hold FF"], rows))

    rows = []
    for name, pattern, clock, load in OUTPUTS:
        latest = clock_to_output(slow, pattern, clock, load, True)
        earliest = clock_to_output(fast, pattern, clock, load, False)
        rows.append([name, clock, number(latest), number(earliest)])
    print("\nClock to output at the budget's load, latest at SS and earliest at FF, in ps.\n")
    print(table([32, 10, 12, 12], ["Outputs", "Clock", "Latest SS", "Earliest FF"], rows))


if __name__ == "__main__":
    main()
