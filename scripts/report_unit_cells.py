#!/usr/bin/env python3
# ============================================================================
# report_unit_cells.py    cell count of the tile by unit
# ============================================================================

import argparse
import collections
import os
import re
import sys

# ----------------------------------------------------------------------------
# Units and estimates
# ----------------------------------------------------------------------------

# Estimates of the plan before the first synthesis, in cells after synthesis
# without scan, clock trees or repair. None marks a row without one.
UNIT_ROWS = [
    ("``stream_fifo`` (x2)",                 r"ingress_fifo|readout_fifo", 3500),
    ("``ingress_guard``, ``readout_guard``", r"ingress_guard|readout_guard", None),
    ("``command_decoder``",                  r"decoder", 2500),
    ("``node_walker``",                      r"walker", 2500),
    ("``scheduler``",                        r"scheduler", 4000),
    ("``request_stage``",                    r"requests", 1500),
    ("``difference_lane`` (x2)",             r"lane[0-9]+", 13000),
    ("``grid_crossbar``, ``grid_bank`` (x8)", r"crossbar|grid\[[0-9]+\]", 10100),
    ("``grid_readout``",                     r"readout", 1500),
    ("synchronizers at the top level",      r"[a-z_]+_sync|core_in_host|host_in_core", 300),
    ("port logic at the top level",          r"<port>", None),
    ("shared by several units",              r"<shared>", None),
]
PLANNED_TOTAL = 39000

# Cells that the flow adds after synthesis, by the names that OpenROAD and
# flow/cts.tcl give them. Tie cells are matched by their master's class.
ADDED_ROWS = [
    ("port buffers",            "placement",          r"(input|output)[0-9]+", "``input*``, ``output*``"),
    ("placement buffers",       "placement",          r"place[0-9]+", "``place*``"),
    ("tie cells",               "placement",          None, "named after the load"),
    ("scan enable tree",        "placement",          r"scan_enable_(leaf|trunk)_[0-9]+",
     "``scan_enable_leaf_*``, ``scan_enable_trunk_*``"),
    ("repair buffers",          "placement to repair", r"(wire|load_slew|rebuffer|clone)[0-9]+",
     "``wire*``, ``load_slew*``, ``rebuffer*``, ``clone*``"),
    ("clock tree cells",        "clock tree",         r"clkbuf_.+|clkload[0-9]+|delaybuf_.+",
     "``clkbuf_*``, ``clkload*``, ``delaybuf_*``"),
    ("macro clock buffers",     "clock tree",         r"macro_clock_buffer_[0-9]+", "``macro_clock_buffer_*``"),
    ("clock balance buffers",   "clock tree",         r"clock_delay_[0-9]+", "``clock_delay_*``"),
    ("port clock subtree",      "clock tree",         r"port_clock_(trunk|leaf_[0-9]+)",
     "``port_clock_trunk``, ``port_clock_leaf_*``"),
    ("pick loop clock subtree", "clock tree",         r"loop_clock_(trunk|leaf_[0-9]+)",
     "``loop_clock_trunk``, ``loop_clock_leaf_*``"),
    ("hold buffers",            "clock tree to repair", r"hold[0-9]+", "``hold*``"),
]
HOLD_ROW = len(ADDED_ROWS) - 1

# A hold buffer is charged to what it protects: a macro input, the scan input
# of a register, or any other pin. Added buffers between are passed through.
HOLD_TARGETS = ["at macro inputs", "at scan inputs", "at other pins"]
SCAN_INPUT = "SI"

PORT = "<port>"
SHARED = "<shared>"
ANONYMOUS = re.compile(r"_[0-9]+_")
CONSTANT = re.compile(r"[0-9]+'[bhd][0-9a-fA-FxXzZ]+")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Output pin names and class of every master in the LEF files."""
    outputs = {}
    classes = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = re.sub(r"\[[0-9]+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == master:
                        master = None
                    pin = None
    if not outputs:
        raise ReportError("no MACRO in " + " ".join(paths))
    return outputs, classes


# ----------------------------------------------------------------------------
# Flat netlists
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def expand(expression, ranges, path):
    """Bit nets of one connection, constants left out."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ReportError(f"{path}: unparsed concatenation {expression[:80]}")
        items = expression[1:-1].split(",")
    else:
        items = [expression]
    bits = []
    for item in items:
        item = item.strip()
        if CONSTANT.fullmatch(item):
            continue
        if not item:
            raise ReportError(f"{path}: empty item in {expression[:80]}")
        if item.startswith("\\"):
            bits.append(plain(item))
            continue
        part = re.fullmatch(r"(\w+)\s*\[\s*([0-9]+)\s*:\s*([0-9]+)\s*\]", item)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{part.group(1)}[{index}]" for index in range(high, low + step, step))
        elif item in ranges:
            high, low = ranges[item]
            step = -1 if high >= low else 1
            bits.extend(f"{item}[{index}]" for index in range(high, low + step, step))
        elif re.fullmatch(r"\w+(\s*\[[0-9]+\])?", item):
            bits.append(item.replace(" ", ""))
        else:
            raise ReportError(f"{path}: unparsed net {item}")
    return bits


def read_netlist(path):
    """Instances (name, master, [(pin, bits)]) and port bits of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ReportError(f"{path}: {len(modules)} modules, expected one flat module")
    end = text.rfind("endmodule")
    if end < 0:
        raise ReportError(f"{path}: no endmodule")
    header_end = text.index(";", text.index("module")) + 1
    statements = text[header_end:end].split(";")

    ranges = {}
    ports = {"input": set(), "output": set()}
    instances = []
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[\s*([0-9]+)\s*:\s*([0-9]+)\s*\]\s*)?(.+)",
                                   statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = plain(name)
                if high is not None:
                    ranges[name] = (int(high), int(low))
                    bits = expand(name, ranges, path)
                else:
                    bits = [name]
                if kind in ports:
                    ports[kind].update(bits)
                elif kind == "inout":
                    raise ReportError(f"{path}: inout port {name}")
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise ReportError(f"{path}: unparsed statement {statement[:120]}")
        master, name, body = instance.groups()
        pins = []
        for match in connection.finditer(body):
            pins.append((match.group(1), expand(match.group(2), ranges, path)))
        rest = connection.sub("", body)
        if rest.replace(",", "").strip():
            raise ReportError(f"{path}: unparsed connection in {name}: {rest.strip()[:80]}")
        instances.append((plain(name), master, pins))
    return instances, ports


def connect(instances, ports, outputs, path):
    """Driver and sinks of every net; fails on an unknown master or a second driver."""
    drivers = {}
    sinks = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(instances):
        if master not in outputs:
            raise ReportError(f"{path}: master {master} of {name} is in no LEF")
        for pin, bits in pins:
            for bit in bits:
                if pin in outputs[master]:
                    if bit in drivers or bit in ports["input"]:
                        raise ReportError(f"{path}: net {bit} has a second driver {name}/{pin}")
                    drivers[bit] = index
                else:
                    sinks[bit].append(index)
    for bit, loads in sinks.items():
        if bit not in drivers and bit not in ports["input"]:
            name = instances[loads[0]][0]
            raise ReportError(f"{path}: net {bit} at {name} has no driver")
    return drivers, sinks


# ----------------------------------------------------------------------------
# Units of the synthesized cells
# ----------------------------------------------------------------------------

def unit_of(name):
    if ANONYMOUS.fullmatch(name):
        return None
    # A register at the top level keeps the suffix that synthesis gives it.
    return name.split(".")[0].split("$")[0]


def attribute(instances, ports, outputs, drivers, sinks):
    """Unit of every synthesized cell.

    Registers, clock gates and macros carry their unit in their names. A
    combinational cell belongs to the one unit whose registers both feed it
    and are fed by it, else to the one unit that feeds it, else to the one
    unit (or output port) that it feeds.
    """
    named = [unit_of(name) for name, _, _ in instances]
    units = sorted({unit for unit in named if unit}) + [PORT]
    bit = {unit: 1 << position for position, unit in enumerate(units)}
    port_bit = bit[PORT]

    in_nets = []
    out_nets = []
    for name, master, pins in instances:
        in_nets.append([net for pin, nets in pins if pin not in outputs[master] for net in nets])
        out_nets.append([net for pin, nets in pins if pin in outputs[master] for net in nets])

    # topological order of the combinational cells
    anonymous = [index for index, unit in enumerate(named) if unit is None]
    waiting = {}
    for index in anonymous:
        waiting[index] = sum(1 for net in in_nets[index]
                             if net in drivers and named[drivers[net]] is None)
    order = [index for index in anonymous if waiting[index] == 0]
    for index in order:
        for net in out_nets[index]:
            for sink in sinks.get(net, ()):
                if named[sink] is None:
                    waiting[sink] -= 1
                    if waiting[sink] == 0:
                        order.append(sink)
    if len(order) != len(anonymous):
        raise ReportError(f"combinational loop through {len(anonymous) - len(order)} cells")

    fan_in = {}
    for index in order:
        mask = 0
        for net in in_nets[index]:
            driver = drivers.get(net)
            if driver is None:
                mask |= port_bit
            elif named[driver]:
                mask |= bit[named[driver]]
            else:
                mask |= fan_in[driver]
        fan_in[index] = mask
    fan_out = {}
    for index in reversed(order):
        mask = 0
        for net in out_nets[index]:
            if net in ports["output"]:
                mask |= port_bit
            for sink in sinks.get(net, ()):
                mask |= bit[named[sink]] if named[sink] else fan_out[sink]
        fan_out[index] = mask

    def single(mask):
        found = [unit for unit in units if mask & bit[unit]]
        return found[0] if len(found) == 1 else None

    result = list(named)
    for index in anonymous:
        owner = single(fan_in[index] & fan_out[index] & ~port_bit)
        if owner is None and not fan_in[index] & port_bit:
            owner = single(fan_in[index])
        if owner is None:
            owner = single(fan_out[index])
        result[index] = owner or SHARED
    return result


def hold_targets(final, ports, outputs, classes, sinks, synthesized):
    """Count of hold buffers by the kind of pin that each one ends at."""
    names = [name for name, _, _ in final]
    pins_of = [dict((pin, bits) for pin, bits in pins) for _, _, pins in final]
    hold = re.compile(ADDED_ROWS[HOLD_ROW][2])
    counts = collections.Counter()
    for index, name in enumerate(names):
        if not hold.fullmatch(name):
            continue
        reached = set()
        pending = [index]
        seen = {index}
        while pending:
            current = pending.pop()
            for pin, bits in final[current][2]:
                if pin not in outputs[final[current][1]]:
                    continue
                for bit in bits:
                    if bit in ports["output"]:
                        reached.add(2)
                    for sink in sinks.get(bit, ()):
                        sink_master = final[sink][1]
                        if names[sink] not in synthesized and not classes.get(sink_master, "").startswith("BLOCK"):
                            if sink not in seen:
                                seen.add(sink)
                                pending.append(sink)
                        elif classes.get(sink_master, "").startswith("BLOCK"):
                            reached.add(0)
                        elif bit in pins_of[sink].get(SCAN_INPUT, ()):
                            reached.add(1)
                        else:
                            reached.add(2)
        if not reached:
            raise ReportError(f"hold buffer {name} drives nothing")
        counts[min(reached)] += 1
    return counts


def row_of(unit):
    for position, (_, pattern, _) in enumerate(UNIT_ROWS):
        if re.fullmatch(pattern, unit):
            return position
    raise ReportError(f"unit {unit} matches no row")


# ----------------------------------------------------------------------------
# Statistics report
# ----------------------------------------------------------------------------

def read_stat(path):
    """Cell count and macro count of the synthesis statistics."""
    with open(path) as handle:
        text = handle.read()
    total = re.search(r"^\s+([0-9]+)\s+\S+\s+cells\s*\n((?:\s+[0-9]+\s+\S+\s+\S+\s*\n)+)", text, re.M)
    if not total:
        raise ReportError(f"{path}: no cell count")
    listed = re.findall(r"^\s+([0-9]+)\s+(\S+)\s+(\S+)\s*$", total.group(2), re.M)
    if sum(int(count) for count, _, _ in listed) != int(total.group(1)):
        raise ReportError(f"{path}: the cell list does not add up to {total.group(1)}")
    macros = sum(int(count) for count, area, _ in listed if area == "-")
    return int(total.group(1)), macros


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value):
    return "." if value is None else f"{value:,}"


def table(header, rows, labels=1):
    """Simple RST table, the first columns left aligned and the rest right."""
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        padded = []
        for position, (cell, width) in enumerate(zip(cells, widths)):
            padded.append(cell.ljust(width) if position < labels else cell.rjust(width))
        return " ".join(padded).rstrip()

    text = [rule, line(header), rule]
    text.extend(line(row) for row in rows)
    text.append(rule)
    return "\n".join(text)


def main():
    build = os.environ.get("FLOW_BUILD", "build/flow")
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef",
        "fakeregfile_64x64.lef")]

    parser = argparse.ArgumentParser(description="Cells of the tile by unit, as RST tables.")
    parser.add_argument("--synth", default=os.path.join(build, "1_synth.v"))
    parser.add_argument("--stat", default=os.path.join(build, "reports", "synth_stat.txt"))
    parser.add_argument("--final", default=os.path.join(build, "6_final.v"),
                        help="netlist written with the final database (fill and tap left out)")
    parser.add_argument("--lef", nargs="+", default=lefs)
    parser.add_argument("--output", help="file for the tables (default: standard output)")
    arguments = parser.parse_args()

    outputs, classes = read_lef(arguments.lef)

    # synthesized netlist
    synth, synth_ports = read_netlist(arguments.synth)
    stat_cells, stat_macros = read_stat(arguments.stat)
    if len(synth) != stat_cells:
        raise ReportError(f"{arguments.synth} has {len(synth)} cells, {arguments.stat} {stat_cells}")
    drivers, sinks = connect(synth, synth_ports, outputs, arguments.synth)
    units = attribute(synth, synth_ports, outputs, drivers, sinks)
    synth_units = {}
    synth_masters = {}
    for (name, master, _), unit in zip(synth, units):
        if classes.get(master, "").startswith("BLOCK"):
            continue
        synth_units[name] = unit
        synth_masters[name] = master
    macros = len(synth) - len(synth_units)
    if macros != stat_macros:
        raise ReportError(f"{macros} macros in the netlist, {stat_macros} in {arguments.stat}")

    # final netlist
    final, final_ports = read_netlist(arguments.final)
    _, final_sinks = connect(final, final_ports, outputs, arguments.final)
    kept = set()
    added = collections.Counter()
    final_macros = 0
    for name, master, _ in final:
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            final_macros += 1
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        if name in synth_units:
            kept.add(name)
            continue
        for position, (_, _, pattern, _) in enumerate(ADDED_ROWS):
            if pattern is None:
                if kind in ("CORE TIEHIGH", "CORE TIELOW"):
                    break
            elif re.fullmatch(pattern, name):
                break
        else:
            raise ReportError(f"{arguments.final}: {name} ({master}) is neither synthesized nor of a known kind")
        added[position] += 1
    if final_macros != macros:
        raise ReportError(f"{final_macros} macros in {arguments.final}, {macros} synthesized")
    targets = hold_targets(final, final_ports, outputs, classes, final_sinks, synth_units)

    # unit table
    counts = [collections.Counter() for _ in UNIT_ROWS]
    for name, unit in synth_units.items():
        row = counts[row_of(unit)]
        row["synthesized"] += 1
        if synth_masters[name].startswith(("DFF", "SDF")):
            row["registers"] += 1
        if name in kept:
            row["kept"] += 1
    unit_rows = []
    for (label, _, estimate), count in zip(UNIT_ROWS, counts):
        unit_rows.append([label, number(estimate), number(count["synthesized"]),
                          number(count["registers"]), number(count["kept"])])
    unit_rows.append(["total", number(PLANNED_TOTAL), number(len(synth_units)),
                      number(sum(count["registers"] for count in counts)), number(len(kept))])

    # added cells
    removed = collections.Counter()
    for name in synth_units:
        if name not in kept:
            master = synth_masters[name]
            removed["buffers" if master.startswith("BUF") else "tie cells" if master.startswith("TIE") else master] += 1
    added_rows = [["synthesized", "synthesis", ".", number(len(synth_units))]]
    for kind, count in sorted(removed.items(), key=lambda item: -item[1]):
        added_rows.append([f"synthesized {kind} removed", "placement", ".", number(-count)])
    for position, (label, stage, _, names) in enumerate(ADDED_ROWS):
        if position != HOLD_ROW:
            added_rows.append([label, stage, names, number(added[position])])
            continue
        if sum(targets.values()) != added[position]:
            raise ReportError("hold buffers counted twice or not at all")
        for target, kind in enumerate(HOLD_TARGETS):
            added_rows.append([f"{label} {kind}", stage, names, number(targets[target])])
    placed = len(kept) + sum(added.values())
    added_rows.append(["placed cells", "final database", ".", number(placed)])

    text = [
        ".. Generated by scripts/report_unit_cells.py from",
        f"   {os.path.basename(arguments.synth)} and {os.path.basename(arguments.final)}. Do not edit.",
        "",
        "The cells of each unit are given below, against the estimate of the",
        "plan. A dot marks a row without an estimate. Kept counts the",
        "synthesized cells that are still in the final database.",
        "",
        table(["Unit", "Estimate", "Synthesized", "Registers", "Kept"], unit_rows),
        "",
        "The cells that the flow removed and added after synthesis are given",
        "below, by the names that the tools give them. Fill and tap cells are",
        "left out.",
        "",
        table(["Cells", "Stage", "Instance names", "Count"], added_rows, labels=3),
        "",
    ]
    text = "\n".join(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ReportError) as error:
        print(f"report_unit_cells: {error}", file=sys.stderr)
        sys.exit(1)
