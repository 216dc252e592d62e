#!/usr/bin/env python3
# ============================================================================
# power_analysis.py  Sustained power by unit, class and activity
# ============================================================================
"""Tables of the sustained power of the routed block.

Reads the final netlist, the clock-branch table of scripts/clock_branches.tcl,
and the power check's instance table and pin activity of the sign-off run.
Writes the tables as reStructuredText.
"""

import argparse
import collections
import json
import re
import sys

CLOCK_HZ = 115e6

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"^[AB]_(DOUT|BIST_DOUT)")
REGISTER = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_lgcp_")
MACRO = re.compile(r"^RM_IHPSG13_")
FILLER = re.compile(r"^sg13g2_(fill|decap|antenna)")


def fail(message):
    print(f"power_analysis: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) and output ports."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            name = plain(name)
            if match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                outputs.add(name)
    instances = {}
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        pins = {pin: plain(net) for pin, net in connection.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances, outputs


def read_power(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
            fail(f"{path} has an unknown header")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            table[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    if not table:
        fail(f"{path} holds no instance")
    return table


def read_activity(path):
    """Pin activity as pin -> (transitions per second, duty)."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    # The table ends in the loop that applies it
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if end is None:
        fail(f"{path} has no closing loop")
    for line in lines[:end]:
            match = pattern.match(line)
            if not match:
                fail(f"unparsed activity line: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_branches(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "clock", "branch", "role"]:
            fail(f"{path} has an unknown header")
        for line in handle:
            name, master, clock, branch, role = line.rstrip("\n").split("\t")
            table[name] = (master, clock, branch, role)
    return table


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def unit_of_name(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else None


def gate_group(name):
    """A gate's clones share one group, named after the gate instance."""
    return re.sub(r"_clone_\d+$", "", name)


def assign_units(instances, outputs, branches):
    """Units of unnamed cells: the unit of the nearest register, macro or
    clock cell that their output feeds, found breadth-first backward."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (MACRO.match(cell) and MACRO_OUTPUT.match(pin)):
                driver[net] = name
    unit = {}
    frontier = collections.deque()
    for name, (cell, pins) in instances.items():
        own = unit_of_name(name)
        if own and (REGISTER.match(cell) or MACRO.match(cell) or GATE.match(cell)):
            unit[name] = own
            frontier.append(name)
    for name in branches:
        if name in instances and name not in unit:
            unit[name] = unit_of_name(name) or "clock_tree"
    for port in outputs:
        source = driver.get(port)
        if source and source not in unit:
            unit[source] = "ports"
            frontier.append(source)
    while frontier:
        name = frontier.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source and source not in unit and not REGISTER.match(instances[source][0]) \
                    and not MACRO.match(instances[source][0]):
                unit[source] = unit[name]
                frontier.append(source)
    for name in instances:
        if name not in unit:
            unit[name] = unit_of_name(name) or "unassigned"
    return unit, driver


def clock_levels(instances, branches, driver):
    """Depth of each clock cell below its clock port, in cells."""
    level = {}

    def depth(name, seen=()):
        if name in level:
            return level[name]
        cell, pins = instances[name]
        input_pin = "CLK" if GATE.match(cell) else "A0" if "A0" in pins else "A"
        source = driver.get(pins.get(input_pin))
        if source is None or source not in branches or name in seen:
            level[name] = 1
        else:
            level[name] = depth(source, seen + (name,)) + 1
        return level[name]

    sys.setrecursionlimit(10000)
    for name in branches:
        if name in instances:
            depth(name)
    return level


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    out.append(f".. table:: {title}\n")
    out.append(rule)
    out.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    out.append(rule)
    for row in rows:
        out.append("   " + "  ".join(
            str(cell).rjust(width) if column else str(cell).ljust(width)
            for column, (cell, width) in enumerate(zip(row, widths))))
    out.append(rule)
    out.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(value):
    return f"{100 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("branches")
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--window-ns", type=float, help="length of the load window")
    parser.add_argument("--report", help="sign-off report whose figures give the load window")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", help="per-register table")
    args = parser.parse_args()

    if args.report:
        figures = json.load(open(args.report)).get("figures", {})
        if "bench_load_start_ns" not in figures or "bench_load_end_ns" not in figures:
            fail(f"{args.report} gives no load window")
        args.window_ns = figures["bench_load_end_ns"] - figures["bench_load_start_ns"]

    instances, outputs = read_netlist(args.netlist)
    branches = read_branches(args.branches)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    unit, driver = assign_units(instances, outputs, branches)
    level = clock_levels(instances, branches, driver)
    cycles = args.window_ns * 1e-9 * CLOCK_HZ if args.window_ns else None

    missing = [name for name in power if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    def rate(pin):
        if pin not in activity:
            fail(f"no activity for pin {pin}")
        return activity[pin]

    out = []
    title = f"Run {args.run}: sustained power by unit, class and activity"
    out += [".. " + "=" * 76,
            f".. power_analysis_{args.run.lower()}.rst  Sustained power of run {args.run} by unit and class",
            ".. " + "=" * 76, "",
            f".. Generated by scripts/power_analysis.py (make power-analysis) from the",
            ".. final netlist, the clock-branch table and the sign-off power check's",
            ".. instance table and pin activity (workload run, load window, typical",
            ".. corner, zero-delay activity, so glitch power is left out).", "",
            "=" * len(title), title, "=" * len(title), ""]
    if cycles:
        out += [f"The load window is {args.window_ns:.0f} ns, {cycles:,.0f} cycles of the 115 MHz clock.", ""]

    # Classes
    classes = collections.OrderedDict((key, [0, 0.0]) for key in (
        "clock buffers", "latency chains", "clock gates", "clock muxes", "registers", "combinational",
        "fill, taps and diodes", "macros"))
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in branches and branches[name][3] != "register" and branches[name][3] != "macro":
            role = branches[name][3]
            key = {"latency_chain": "latency chains", "clock_gate": "clock gates", "clock_mux": "clock muxes",
                   "antenna": "fill, taps and diodes"}.get(role, "clock buffers")
        elif REGISTER.match(cell):
            key = "registers"
        elif MACRO.match(cell):
            key = "macros"
        elif FILLER.match(cell) or cell.startswith("sg13g2_tie"):
            key = "fill, taps and diodes"
        else:
            key = "combinational"
        classes[key][0] += 1
        classes[key][1] += total
    grand = sum(value[1] for value in classes.values())
    rows = [[key, count, mw(watts), percent(watts / grand)] for key, (count, watts) in classes.items()]
    rows.append(["total", sum(value[0] for value in classes.values()), mw(grand), "100.0"])
    out.append("The next table gives the power by class of cell, leakage included.")
    out.append("")
    table("Sustained power by class", ["Class", "Cells", "mW", "%"], rows, out)

    # Clock tree by cell
    by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, clock, branch, role) in branches.items():
        if role in ("register", "macro", "antenna") or name not in power:
            continue
        cell, internal, switching, leakage, total = power[name]
        entry = by_cell[(cell, role == "latency_chain")]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
    rows = [[cell, "chain" if chain else "tree", count, mw(internal), mw(switching), mw(total)]
            for (cell, chain), (count, internal, switching, total) in
            sorted(by_cell.items(), key=lambda item: -item[1][3])]
    out.append("The clock tree by cell follows. Internal power is the cell's own, switching "
               "that of the net that it drives.")
    out.append("")
    table("Clock tree by cell", ["Cell", "Use", "Cells", "Internal mW", "Switching mW", "mW"], rows, out)

    # Clock tree by level
    by_level = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (master, clock, branch, role) in branches.items():
        if role in ("register", "macro", "antenna") or name not in power:
            continue
        entry = by_level[(clock, level.get(name, 0))]
        entry[0] += 1
        entry[1] += role == "latency_chain"
        entry[2] += power[name][4]
        if role == "latency_chain":
            entry[3] += power[name][4]
    rows = [[clock, depth, count, chains, mw(watts), mw(chain_watts)]
            for (clock, depth), (count, chains, watts, chain_watts) in sorted(by_level.items())]
    out.append("The clock tree by level below its port follows. A level counts buffers, "
               "gates and muxes, and each cell's power includes the net that it drives.")
    out.append("")
    table("Clock tree by level", ["Clock", "Level", "Cells", "Chain cells", "mW", "Chains mW"], rows, out)

    # Clock tree by branch, clones of one gate together
    by_branch = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, set()])
    for name, (master, clock, branch, role) in branches.items():
        if role in ("register", "macro", "antenna") or name not in power:
            continue
        key = (clock, gate_group(branch))
        entry = by_branch[key]
        entry[0] += 1
        entry[1] += role == "latency_chain"
        entry[2] += power[name][4]
        if role == "latency_chain":
            entry[3] += power[name][4]
        if role == "clock_gate":
            entry[4].add(name)
    rows = [[clock, re.sub(r"^gated:", "", branch), len(entry[4]) if entry[4] else "", entry[0], entry[1],
             mw(entry[2]), mw(entry[3])]
            for (clock, branch), entry in sorted(by_branch.items(), key=lambda item: -item[1][2])]
    out.append("By branch, with the clones of each gate on one row:")
    out.append("")
    table("Clock tree by branch", ["Clock", "Branch", "Gates", "Cells", "Chain cells", "mW", "Chains mW"],
          rows, out)

    # Clock gates: enable duty and the registers behind them
    gate_rows = collections.defaultdict(lambda: [0, [], 0, 0.0])
    for name, (master, clock, branch, role) in branches.items():
        group = gate_group(branch.replace("gated:", "")) if branch.startswith("gated:") else None
        if role == "clock_gate" and group:
            entry = gate_rows[(clock, group)]
            entry[0] += 1
            entry[1].append(rate(name + ".GATE")[1])
        if role == "register" and group:
            gate_rows[(clock, group)][2] += 1
            gate_rows[(clock, group)][3] += power[name][4]
    rows = [[clock, group, clones, percent(sum(duties) / len(duties)), registers, mw(watts)]
            for (clock, group), (clones, duties, registers, watts) in
            sorted(gate_rows.items(), key=lambda item: -item[1][3])]
    out.append("Each clock gate's enable duty is the share of the window with its GATE "
               "input high, averaged over its clones.")
    out.append("")
    table("Clock gates and their registers", ["Clock", "Gate", "Clones", "Enable %", "Registers",
                                              "Registers mW"], rows, out)

    # Registers by unit and bank
    register_rows = []
    for name, (cell, pins) in instances.items():
        if not REGISTER.match(cell):
            continue
        clock = branches.get(name, (None, "clk"))[1]
        hertz = {"clk": CLOCK_HZ, "hclk": 50e6, "fe_clk": 25e6}[clock]
        open_share = rate(name + ".CLK")[0] / (2 * hertz)
        output = "Q" if "Q" in pins else "Q_N"
        change_share = rate(name + "." + output)[0] / hertz
        bank = re.sub(r"(\[\d+\])+(\$\w+)?$", "", re.sub(r"\$_\w+_$", "", name))
        bank = re.sub(r"\[\d+\]", "[*]", bank)
        cell_name, internal, switching, leakage, total = power[name]
        register_rows.append((name, unit[name], clock, bank, open_share, min(change_share, open_share),
                              internal, total))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("register\tunit\tclock\tbank\topen_share\tchange_share\tinternal_w\ttotal_w\n")
            for row in register_rows:
                handle.write("\t".join(str(value) for value in row) + "\n")

    def split(rows):
        count = len(rows)
        watts = sum(row[7] for row in rows)
        internal = sum(row[6] for row in rows)
        open_share = sum(row[4] for row in rows) / count
        change_share = sum(row[5] for row in rows) / count
        held = sum(row[6] * (row[4] - row[5]) / row[4] for row in rows if row[4] > 0)
        return count, watts, internal, open_share, change_share, held

    by_unit = collections.defaultdict(list)
    for row in register_rows:
        by_unit[(row[1], row[2])].append(row)
    rows = []
    for (name, clock), members in sorted(by_unit.items(), key=lambda item: -sum(row[7] for row in item[1])):
        count, watts, internal, open_share, change_share, held = split(members)
        rows.append([name, clock, count, mw(watts), mw(internal), percent(open_share), percent(change_share),
                     percent(open_share - change_share), mw(held)])
    count, watts, internal, open_share, change_share, held = split(register_rows)
    rows.append(["all", "", count, mw(watts), mw(internal), percent(open_share), percent(change_share),
                 percent(open_share - change_share), mw(held)])
    out.append("Registers by unit follow. Open is the share of cycles in which a register's "
               "clock pin sees an edge, changing the share in which its output changes, and "
               "held the rest of the open cycles. The held power is the internal power in "
               "proportion to the held share of the open cycles, which treats every open cycle "
               "alike and so gives a first estimate of what gating on a load enable removes.")
    out.append("")
    table("Registers by unit", ["Unit", "Clock", "Registers", "mW", "Internal mW", "Open %", "Changing %",
                                "Held %", "Held mW"], rows, out)

    by_bank = collections.defaultdict(list)
    for row in register_rows:
        by_bank[row[3]].append(row)
    ranked = sorted(by_bank.items(), key=lambda item: -split(item[1])[5])
    rows = []
    for bank, members in ranked[:40]:
        count, watts, internal, open_share, change_share, held = split(members)
        rows.append([bank, count, mw(watts), percent(open_share), percent(change_share),
                     percent(open_share - change_share), mw(held)])
    out.append("The 40 register banks with the most held power, a bank being the registers "
               "of one name:")
    out.append("")
    table("Register banks by held power", ["Bank", "Registers", "mW", "Open %", "Changing %", "Held %",
                                           "Held mW"], rows, out)

    # Combinational by unit
    by_comb = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in branches or REGISTER.match(cell) or MACRO.match(cell) or FILLER.match(cell):
            continue
        entry = by_comb[unit[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
    rows = [[name, count, mw(internal), mw(switching), mw(total)]
            for name, (count, internal, switching, total) in sorted(by_comb.items(), key=lambda item: -item[1][3])]
    rows.append(["all", sum(entry[0] for entry in by_comb.values()),
                 mw(sum(entry[1] for entry in by_comb.values())), mw(sum(entry[2] for entry in by_comb.values())),
                 mw(sum(entry[3] for entry in by_comb.values()))])
    out.append("Combinational cells by unit follow. A cell without a unit in its name belongs "
               "to the unit of the nearest register, macro or clock gate that its output feeds.")
    out.append("")
    table("Combinational cells by unit", ["Unit", "Cells", "Internal mW", "Switching mW", "mW"], rows, out)

    # SRAMs
    rows = []
    for name, (cell, pins) in sorted(instances.items()):
        if not MACRO.match(cell):
            continue
        total = power[name][4]
        for port in ("A", "B"):
            if f"{port}_MEN" not in pins:
                continue
            enable = rate(f"{name}.{port}_MEN")[1]
            write = rate(f"{name}.{port}_WEN")[1]
            read = rate(f"{name}.{port}_REN")[1]
            rows.append([name, port, percent(read), percent(write), percent(1 - enable),
                         f"{read * cycles:,.0f}" if cycles else "", mw(total) if port == "A" else ""])
    out.append("Each SRAM port's reads, writes and idle cycles follow, as shares of the clock "
               "cycles and, where the window is known, as counts of reads, from the share of "
               "time that its read, write and memory enables are high.")
    out.append("")
    table("SRAMs by access", ["Instance", "Port", "Reads %", "Writes %", "Idle %", "Reads", "mW"], rows, out)

    with open(args.rst, "w") as handle:
        handle.write("\n".join(out))
    print(f"power_analysis: {len(power)} instances, {mw(grand)} mW, tables in {args.rst}")


if __name__ == "__main__":
    main()
