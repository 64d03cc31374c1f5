#!/usr/bin/env python3
# ============================================================================
# report_macro_power.py    macro power against the specification's budgets
# ============================================================================

import argparse
import csv
import os
import re
import sys

# ----------------------------------------------------------------------------
# Workload of the Liberty estimate
# ----------------------------------------------------------------------------

# A sweep sends its 4,096 list entries over the two lanes, and each request
# writes a context entry and its result reads it back.
SWEEP_ENTRIES = 4096
LANES = 2

# Address and data inputs are taken to toggle on half of their bits at each
# access, and the 256-word macros to be accessed in every cycle, because
# their clocks are not gated.
INPUT_TOGGLE = 0.5
FREE_ACCESS_RATE = 1.0


def read_liberty(path):
    """Clock pins with their energy per cycle, input energy per access, leakage in mW."""
    with open(path) as handle:
        text = handle.read()
    widths = {name: int(width) for name, width in
              re.findall(r"type\s*\((\w+)\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
    clocks = {}
    inputs = {}
    for kind, name, body in re.findall(r"\b(pin|bus)\s*\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        if "direction : input" not in body:
            continue
        energies = [float(value) for value in
                    re.findall(r"(?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\"([\d.]+)", body)]
        if not energies:
            continue
        toggle = sum(energies) / len(energies)
        if re.search(r"clock\s*:\s*true", body):
            clocks[name] = 2 * toggle
            continue
        width = 1
        bus_type = re.search(r"bus_type\s*:\s*(\w+)", body)
        if kind == "bus" and bus_type:
            width = widths.get(bus_type.group(1), 1)
        related = re.search(r"related_pin\s*:\s*\"?(\w+)", body)
        clock = related.group(1) if related else ""
        inputs[clock] = inputs.get(clock, 0.0) + width * INPUT_TOGGLE * toggle
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
    return clocks, inputs, float(leakage.group(1)) / 1000.0 if leakage else 0.0


def liberty_estimate(path, gated, frequency_hz, sweep_cycles):
    """Power in mW of one macro on the workload, from its Liberty energies in pJ."""
    clocks, inputs, leakage = read_liberty(path)
    if not clocks:
        return None
    context_rate = SWEEP_ENTRIES / LANES / sweep_cycles
    power = leakage
    for clock, energy in clocks.items():
        rate = context_rate if gated else FREE_ACCESS_RATE
        power += (energy + inputs.get(clock, 0.0)) * 1e-12 * rate * frequency_hz * 1e3
    return power


def unit_scale(header):
    """Factor from the column's unit to mW, or None when no unit is stated."""
    name = header.lower()
    for pattern, scale in ((r"(^|[_( ])mw\b", 1.0), (r"(^|[_( ])uw\b", 1e-3),
                           (r"(^|[_( ])nw\b", 1e-6), (r"(^|[_( ])w\b", 1e3)):
        if re.search(pattern, name):
            return scale
    return None


def read_tsv(path):
    """Power of each instance in mW, with the added budget where the file shows it."""
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]
    if len(rows) < 2:
        raise ValueError("no rows")
    header = [column.strip() for column in rows[0]]
    lower = [column.lower() for column in header]

    def find(patterns):
        for pattern in patterns:
            for index, column in enumerate(lower):
                if re.search(pattern, column):
                    return index
        return None

    name_column = find([r"^inst", r"instance", r"^name"])
    total_column = find([r"^total", r"total", r"^power"])
    added_column = find([r"added", r"budget", r"macro_mw", r"extra"])
    own_column = find([r"^own", r"own"])
    if name_column is None:
        name_column = 0
    if total_column is None:
        raise ValueError("no total power column in " + " ".join(header))
    scale = unit_scale(header[total_column])
    if scale is None:
        raise ValueError("the unit of column " + header[total_column] + " is not stated")
    figures = {}
    for row in rows[1:]:
        if len(row) <= total_column:
            continue
        entry = {"total": float(row[total_column]) * scale}
        for key, column in (("added", added_column), ("own", own_column)):
            if column is not None and len(row) > column and row[column].strip():
                column_scale = unit_scale(header[column]) or scale
                entry[key] = float(row[column]) * column_scale
        figures[row[name_column].strip().replace("\\", "")] = entry
    layout = {"total": header[total_column],
              "added": header[added_column] if added_column is not None else None,
              "own": header[own_column] if own_column is not None else None}
    return figures, layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", default=os.environ.get("POWER_TSV",
                        "build/signoff/vega_engine/power/instances.tsv"))
    parser.add_argument("--budgets", nargs="+", required=True, metavar="MASTER=MW")
    parser.add_argument("--instances", nargs="+", required=True, metavar="INSTANCE=MASTER")
    parser.add_argument("--library-dir", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sweep-cycles", type=float, default=2600.0)
    parser.add_argument("--budget-in-file", choices=("auto", "yes", "no"), default="auto")
    parser.add_argument("--tamper", action="store_true")
    arguments = parser.parse_args()

    budgets = {master: float(value) for master, value in (item.split("=") for item in arguments.budgets)}
    instances = dict(item.replace("\\", "").split("=", 1) for item in arguments.instances)
    frequency_hz = 1e9 / arguments.period_ns
    failures = 0

    # Liberty estimate of each macro master
    estimates = {}
    for master in sorted(set(instances.values())):
        # the register files run on their clock gates
        gated = master.startswith("fakeregfile")
        estimates[master] = liberty_estimate(os.path.join(arguments.library_dir, master + ".lib"),
                                             gated, frequency_hz, arguments.sweep_cycles)
        if estimates[master] is not None:
            print("estimate  %-18s %.3f mW from its Liberty at %.0f MHz, %s" %
                  (master, estimates[master], frequency_hz / 1e6,
                   "clocks gated at %.2f accesses a cycle" % (SWEEP_ENTRIES / LANES / arguments.sweep_cycles)
                   if gated else "clock free-running"))

    # Figures of the sign-off power run
    figures = {}
    source = None
    if not os.path.exists(arguments.tsv):
        print("power     no file %s, so no macro figure was measured" % arguments.tsv)
    else:
        try:
            figures, layout = read_tsv(arguments.tsv)
        except (ValueError, OSError) as error:
            print("power     %s can't be read: %s" % (arguments.tsv, error))
            figures = {}

    if arguments.tamper and figures:
        name = sorted(instances)[0]
        if name in figures:
            figures[name]["total"] += 10.0
            if "own" in figures[name]:
                figures[name]["own"] += 10.0
            print("damage    10 mW added to %s in the file's figures" % name)

    # The sign-off power run adds each macro's budget to its instance. Where
    # the file shows no separate column, the budget is taken off again, so
    # that the figure is the macro's own Liberty power on the workload.
    budget_in_file = False
    if figures and layout["own"]:
        source = "column %s of %s" % (layout["own"], arguments.tsv)
    elif figures and layout["added"]:
        source = "column %s less column %s of %s" % (layout["total"], layout["added"], arguments.tsv)
    elif figures:
        budget_in_file = arguments.budget_in_file == "yes"
        if arguments.budget_in_file == "auto":
            margins = [figures[name]["total"] - budgets.get(master, 0.0)
                       for name, master in instances.items() if name in figures]
            budget_in_file = bool(margins) and min(margins) >= 0.0
            if budget_in_file:
                print("power     every macro figure is at least its budget, so the file is taken to hold it")
            else:
                print("power     a macro figure is below its budget, so the file can't hold the budget")
        source = "column %s of %s%s" % (layout["total"], arguments.tsv,
                                         " less the budget" if budget_in_file else "")
    if figures:
        print("power     own macro power from " + source)

    over = 0
    for name in sorted(instances):
        master = instances[name]
        if master not in budgets:
            print("%-40s %12s %14s  FAIL (no budget for %s)" % (name, "-", "", master))
            failures += 1
            continue
        budget = budgets[master]
        if not figures:
            figure = None
        elif name not in figures:
            print("%-40s %12s %14s  FAIL (not in the file)" % (name, "-", "<= %.1f mW" % budget))
            failures += 1
            continue
        elif "own" in figures[name]:
            figure = figures[name]["own"]
        elif "added" in figures[name]:
            figure = figures[name]["total"] - figures[name]["added"]
        elif budget_in_file:
            figure = figures[name]["total"] - budget
        else:
            figure = figures[name]["total"]
        if figure is None:
            print("%-40s %12s %14s  FAIL (not measured)" % (name, "-", "<= %.1f mW" % budget))
            failures += 1
            continue
        verdict = "PASS" if figure <= budget else "MISS"
        if verdict == "MISS":
            over += 1
        print("%-40s %12s %14s  %s" % (name, "%.3f mW" % figure, "<= %.1f mW" % budget, verdict))
    print("macro_power %d instances, %d over budget, %d not measured" % (len(instances), over, failures))
    return 1 if over or failures else 0


if __name__ == "__main__":
    sys.exit(main())
