#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

IDLE_CLOCK_RATE = 0.9     # clock-pin toggles over the free-running clock's
IDLE_OUTPUT_TOGGLES = 0.05  # output toggles per clock cycle
BUFFER = re.compile(r"^(BUF|INV|HB)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
SPARE = re.compile(r"^spare_")
BIT = re.compile(r"\[\d+\]")
TOP_LEVEL = "(top level)"


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    return path


def base_cell(cell):
    return cell.split("_ASAP7")[0]


# INPUTS
def read_power_table(path):
    with open(need(path)) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            internal, switching, leakage, total = map(float, row[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: can't read {row}")
        if len(row) != 6 or abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise InputError(f"{path}:{number}: can't read {row}")
        table[row[0]] = {"cell": row[1], "dynamic": internal + switching, "leakage": leakage, "total": total}
    if not table:
        raise InputError(f"{path}: no instances")
    return table


def read_activity(path):
    line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for line in handle:
            match = line_format.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                raise InputError(f"{path}: can't read {line.strip()}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def liberty_files(power_script):
    with open(need(power_script)) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        raise InputError(f"{power_script}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


def liberty_pins(paths):
    """Direction and clock flag of every pin (or bus) of every cell."""
    token = re.compile(rb'\b(cell|pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)|\b(direction|clock)\s*:\s*"?(\w+)')
    cells = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(need(path), "rb") as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            group, name, attribute, value = match.groups()
            if group == b"cell":
                cell, pin = name.decode(), None
                cells[cell] = {}
            elif group:
                pin = name.decode()
                cells[cell].setdefault(pin, {"direction": "input", "clock": False})
            elif cell and pin:
                if attribute == b"direction":
                    cells[cell][pin]["direction"] = value.decode()
                else:
                    cells[cell][pin]["clock"] = value == b"true"
    return cells


def hold_buffers(def_path):
    counts = collections.Counter()
    declared = seen = None
    with open(need(def_path)) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared, seen = int(match.group(1)), 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*- (\S+) (\S+)", line)
            if match:
                seen += 1
                if match.group(1).startswith("hold"):
                    counts[base_cell(match.group(2))] += 1
    if declared is None or seen != declared:
        raise InputError(f"{def_path}: COMPONENTS section not read ({seen} of {declared})")
    return counts


def macro_addition(limits_path):
    with open(need(limits_path), "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return power.get("macro_mw", {})


# CONNECTIVITY
class Design:
    def __init__(self, verilog, pins):
        modules = netlist.read_verilog(need(verilog))
        top = netlist.top_of(modules)
        alias = {left: right for lefts, rights, _ in top.assigns for left, right in zip(lefts, rights)}
        self.cells = {}
        self.inputs = collections.defaultdict(dict)    # instance -> pin -> net
        self.outputs = collections.defaultdict(dict)
        self.driver = {}                                # net -> (instance, pin)
        self.loads = collections.defaultdict(list)
        self.clock_pins = {}                            # instance -> its clock pin
        for cell, name, connections, line in top.instances:
            if netlist.PHYSICAL.match(cell):
                continue
            if cell not in pins:
                raise InputError(f"{verilog}:{line}: no Liberty cell {cell}")
            self.cells[name] = cell
            for pin, bits in connections.items():
                if pin not in pins[cell]:
                    raise InputError(f"{verilog}:{line}: {cell} has no pin {pin}")
                if pins[cell][pin]["clock"]:
                    self.clock_pins[name] = pin
                for index, bit in enumerate(bits):
                    net = alias.get(bit, bit)
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pins[cell][pin]["direction"] == "output":
                        self.outputs[name][key] = net
                        self.driver[net] = (name, key)
                    else:
                        self.inputs[name][key] = net
                        self.loads[net].append((name, key))

    def fanout(self, name):
        return [load for net in self.outputs[name].values() for load, _ in self.loads[net]]

    def fanin(self, name):
        return [self.driver[net][0] for net in self.inputs[name].values() if net in self.driver]


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else None


def clock_network(design):
    """Buffers, inverters and gates between the clock ports and every clock pin, and each sink's root."""
    network, roots = set(), {}
    for sink, pin in design.clock_pins.items():
        if SPARE.match(sink):
            continue
        net = design.inputs[sink].get(pin)
        while net in design.driver:
            name, _ = design.driver[net]
            cell = base_cell(design.cells[name])
            if not (BUFFER.match(cell) or GATE.match(cell)):
                break
            network.add(name)
            net = design.inputs[name].get(design.clock_pins.get(name, "A"))
        if not GATE.match(base_cell(design.cells[sink])):
            roots[sink] = net
    return network, roots


def sinks_below(design, network):
    """Clock sinks (flops and SRAMs) of each unit under every clock network cell."""
    memo = {}

    def below(name):
        if name not in memo:
            counts = collections.Counter()
            for load in design.fanout(name):
                if load in network:
                    counts.update(below(load))
                elif load in design.clock_pins:
                    counts[unit_of(load) or TOP_LEVEL] += 1
            memo[name] = counts
        return memo[name]

    return {name: below(name) for name in network}


def nearest_unit(design, name, step):
    """Unit most of the nearest named cells belong to, searching through unnamed cells."""
    seen, frontier = {name}, [name]
    while frontier:
        units, following = collections.Counter(), []
        for cell in frontier:
            for other in step(cell):
                if other in seen:
                    continue
                seen.add(other)
                if unit_of(other):
                    units[unit_of(other)] += 1
                else:
                    following.append(other)
        if units:
            return min(units, key=lambda unit: (-units[unit], unit))
        frontier = following
    return None


# REPORT
def table(rows, header, formats):
    cells = [header] + [[format(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed layout from a sign-off run")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--clock-pins", required=True, help="clock-pin power of registers and SRAMs")
    parser.add_argument("--limits", default="signoff/silistra_dll.limits.toml")
    parser.add_argument("--max-hold-buffers", type=int)
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()
    run = arguments.run

    try:
        with open(need(f"{run}/report.json")) as handle:
            figures = json.load(handle)["figures"]
        if "power_mw" not in figures:
            raise InputError(f"{run}/report.json: no power_mw")
        power = read_power_table(f"{run}/power/instances.tsv")
        clock_power = read_power_table(arguments.clock_pins)
        activity = read_activity(f"{run}/activity/activity.tcl")
        pins = liberty_pins(liberty_files(f"{run}/power/power.tcl"))
        design = Design(f"{run}/layout/final.v", pins)
        holds = hold_buffers(f"{run}/layout/final.def")
        addition = macro_addition(arguments.limits)
    except (InputError, netlist.NetlistError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_report: FAIL: {error}", file=sys.stderr)
        return 1

    def fail(message):
        print(f"power_report: FAIL: {message}", file=sys.stderr)
        return 1

    missing = [name for name, entry in power.items() if entry["total"] and name not in design.cells]
    if missing:
        return fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")
    missing = [name for name in design.cells if name not in power]
    if missing:
        return fail(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
    network, roots = clock_network(design)
    # Spare cells have their inputs tied, so they draw leakage alone and form a group of their own.
    spares = {name for name in design.cells if SPARE.match(name)}
    flops = {name for name in design.clock_pins if FLOP.match(base_cell(design.cells[name])) and name not in spares}
    srams = {name for name in design.clock_pins
             if name not in flops and name not in spares and not GATE.match(base_cell(design.cells[name]))}
    absent = sorted(name for name in flops | srams if name not in clock_power)
    if absent:
        return fail(f"{len(absent)} registers or SRAMs have no clock-pin power, such as {absent[0]}")
    # Leakage does not depend on activity, so it tells whether both tables come from this run.
    stale = [name for name in sorted(flops | srams)
             if abs(clock_power[name]["leakage"] - power[name]["leakage"]) > 1e-6 * power[name]["leakage"] + 1e-15]
    if stale:
        return fail(f"{arguments.clock_pins} is not from this run ({stale[0]} has another leakage)")
    unrooted = sorted(name for name in flops | srams if roots[name] not in activity)
    if unrooted:
        return fail(f"{len(unrooted)} clock sinks reach no clock port, such as {unrooted[0]}")
    silent = sorted(f"{name}.{pin}" for name in flops for pin in [design.clock_pins[name], *design.outputs[name]]
                    if f"{name}.{pin}" not in activity)
    if silent:
        return fail(f"{len(silent)} flop pins have no activity, such as {silent[0]}")

    # GROUP OF EVERY INSTANCE
    # A cell's dynamic power (internal and switching) goes to one group, every cell's leakage to its own.
    below = sinks_below(design, network)
    searches = collections.Counter()
    split = {}                                  # instance -> [(group, unit, watts)]
    for name, cell in design.cells.items():
        entry, kind = power[name], base_cell(cell)
        dynamic = entry["dynamic"]
        unit = unit_of(name)
        if name in spares:
            parts = [("spares", dynamic)]
        elif name.startswith("hold"):
            parts = [("hold buffers", dynamic)]
        elif name in network and GATE.match(kind):
            parts = [("clock gates", dynamic)]
        elif name in network:
            parts = [("clock buffers and inverters", dynamic)]
        elif name in flops:
            clock = clock_power[name]["dynamic"]
            parts = [("flop clock pins", clock), ("registers", dynamic - clock)]
        elif name in srams:
            clock = clock_power[name]["dynamic"]
            parts = [("SRAM clock pins", clock), ("SRAMs, Liberty", dynamic - clock)]
        elif GATE.match(kind):
            parts = [("clock gates", dynamic)]
        else:
            parts = [("combinational logic", dynamic)]
        parts.append(("leakage", entry["leakage"]))
        if name in network and not unit:
            counts = below[name]
            total = sum(counts.values())
            split[name] = [(group, other, watts * count / total)
                           for group, watts in parts for other, count in counts.items()] if total else \
                [(group, TOP_LEVEL, watts) for group, watts in parts]
            continue
        if not unit:
            unit = nearest_unit(design, name, design.fanout)
            searches["forward" if unit else "backward"] += 1
            if not unit:
                unit = nearest_unit(design, name, design.fanin) or TOP_LEVEL
                searches["top level"] += unit == TOP_LEVEL
        split[name] = [(group, unit, watts) for group, watts in parts]

    macro_count = collections.Counter(base_cell(design.cells[name]) for name in srams)
    for cell in macro_count:
        if cell not in addition:
            return fail(f"{arguments.limits}: no [power] macro_mw for {cell}")
    for name in sorted(srams):
        split[name].append(("SRAMs, fixed addition", unit_of(name) or TOP_LEVEL,
                            addition[base_cell(design.cells[name])] / 1000))

    groups, units = collections.Counter(), collections.defaultdict(collections.Counter)
    for parts in split.values():
        for group, unit, watts in parts:
            groups[group] += watts * 1000
            units[unit][group] += watts * 1000
    total_mw = figures["power_mw"]
    residual = total_mw - sum(groups.values())
    if abs(residual) > 0.01 * total_mw:
        return fail(f"the groups add up to {sum(groups.values()):.3f} mW against power_mw {total_mw:.3f}")

    # GATING COVERAGE
    register_groups = collections.defaultdict(lambda: collections.Counter())
    clock_names = {}
    for name in sorted(flops):
        root = roots[name]
        free_running = activity[root][0]
        clock_rate = activity[f"{name}.{design.clock_pins[name]}"][0] / free_running
        toggles = max(activity[f"{name}.{pin}"][0] for pin in design.outputs[name]) / (free_running / 2)
        key = name.split("$")[0]
        key = key[:key.rfind(".") + 1] + BIT.sub("[*]", key[key.rfind(".") + 1:])
        clock_names[key] = root
        entry = register_groups[key]
        entry["flops"] += 1
        entry["clock_rate"] += clock_rate
        entry["toggles"] += toggles
        entry["power"] += power[name]["total"] * 1000
        entry["clock_pins"] += clock_power[name]["dynamic"] * 1000
        if clock_rate > IDLE_CLOCK_RATE and toggles < IDLE_OUTPUT_TOGGLES:
            entry["idle"] += 1
            entry["idle_power"] += power[name]["total"] * 1000
            entry["idle_clock_pins"] += clock_power[name]["dynamic"] * 1000

    # WRITE
    order = ["clock buffers and inverters", "clock gates", "flop clock pins", "SRAM clock pins", "registers",
             "combinational logic", "hold buffers", "spares", "SRAMs, Liberty", "SRAMs, fixed addition", "leakage"]
    clock_groups = order[:4]
    out = []
    out.append(f"Power breakdown of {os.path.abspath(run)}")
    spare_leakage = sum(power[name]["leakage"] for name in spares) * 1000
    out.append(f"{len(spares)} spare cells, {spare_leakage:.4f} mW of leakage (in the leakage row).")
    out.append(f"Sign-off power check, typical corner, power_mw {total_mw:.3f} mW. Each group holds the dynamic "
               f"power (internal and switching) of its cells, and every cell's leakage is in the leakage row.")
    out.append("Clock-pin power of flops and SRAMs comes from a second session of the power check's own settings "
               "in which every other pin of a register or SRAM has zero toggle density (duty kept). The switching "
               "power of a clock net belongs to the cell that drives it. The SRAMs' fixed addition is [power] "
               f"macro_mw of {arguments.limits} for each instance.")
    out.append("Units: named cells belong to the top-level instance that their name begins with. An unnamed cell "
               "goes to the unit that most of its nearest named loads belong to, searching forward through unnamed "
               "cells, else to that of its nearest named drivers, searching backward, else to the top level. A clock "
               "buffer, inverter or gate without a unit in its name is shared among the units of the flops and SRAMs "
               f"under it, in proportion to their count. Of {sum(searches[key] for key in ('forward', 'backward'))} "
               f"unnamed cells outside the clock network, {searches['forward']} were placed by the forward search, "
               f"{searches['backward'] - searches['top level']} by the backward one and {searches['top level']} at "
               "the top level.")
    out.append("")

    out.append("POWER BY GROUP")
    rows = [(group, groups[group], 100 * groups[group] / total_mw) for group in order]
    for label, members in (("clock network (first four rows)", clock_groups),
                           ("clock network without SRAM clock pins", clock_groups[:3])):
        rows.append((label, sum(groups[group] for group in members),
                     100 * sum(groups[group] for group in members) / total_mw))
    rows.append(("sum of the groups", sum(groups.values()), 100 * sum(groups.values()) / total_mw))
    rows.append(("power_mw of report.json", total_mw, 100.0))
    rows.append(("residual", residual, 100 * residual / total_mw))
    out.append(table(rows, ["group", "mW", "% of power_mw"], ["", ".3f", ".1f"]))
    out.append("")
    counts = collections.Counter()
    for name in network:
        counts["clock gates" if GATE.match(base_cell(design.cells[name])) else "clock buffers and inverters"] += 1
    out.append(f"Clock network: {counts['clock buffers and inverters']} buffers and inverters, "
               f"{counts['clock gates']} gates, {len(flops)} flops and {len(srams)} SRAMs on "
               f"{len(set(roots.values()))} clock ports ({', '.join(sorted(set(roots.values())))}).")
    tree = sum(power[name]["total"] for name in network) * 1000
    out.append(f"The clock network's buffers, inverters and gates take {tree:.3f} mW with their leakage, against "
               f"sign-off's clock_power_mw of {figures.get('clock_power_mw', float('nan')):.3f} mW.")
    out.append("Sign-off's own figures: " + ", ".join(
        f"{name} {figures[name]:.3f}" for name in ("clock_power_mw", "sequential_power_mw",
                                                   "combinational_power_mw", "macro_power_mw", "leakage_power_mw")
        if name in figures) + " mW.")
    out.append("")

    out.append("POWER BY UNIT (mW)")
    out.append("The SRAMs column holds their clock pins, their other Liberty power and the fixed addition.")
    columns = ["clock tree", "flop clock pins", "registers", "combinational", "hold buffers", "SRAMs", "leakage"]
    rows = []
    for unit, parts in units.items():
        merged = [parts["clock buffers and inverters"] + parts["clock gates"], parts["flop clock pins"],
                  parts["registers"], parts["combinational logic"], parts["hold buffers"],
                  parts["SRAM clock pins"] + parts["SRAMs, Liberty"] + parts["SRAMs, fixed addition"],
                  parts["leakage"]]
        rows.append([unit] + merged + [sum(merged), 100 * sum(merged) / total_mw])
    rows.sort(key=lambda row: -row[-2])
    out.append(table(rows, ["unit"] + columns + ["total", "%"], [""] + [".3f"] * 8 + [".1f"]))
    out.append("")

    idle = [(key, entry) for key, entry in register_groups.items() if entry["idle"]]
    idle_flops = sum(entry["idle"] for _, entry in idle)
    idle_power = sum(entry["idle_power"] for _, entry in idle)
    idle_clock = sum(entry["idle_clock_pins"] for _, entry in idle)
    out.append("GATING COVERAGE")
    out.append(f"A flop is idle when its clock pin toggles at more than {IDLE_CLOCK_RATE} of its clock's free-"
               f"running rate and its output at fewer than {IDLE_OUTPUT_TOGGLES} toggles per clock cycle. "
               f"{idle_flops} of {len(flops)} flops are idle, in {len(idle)} register groups. They take "
               f"{idle_power:.3f} mW ({100 * idle_power / total_mw:.1f} % of power_mw), of which {idle_clock:.3f} mW "
               "is at their clock pins. The clock buffers that feed them are not included.")
    out.append("")
    out.append("Register groups with idle flops, by the idle flops' power")
    idle.sort(key=lambda item: -item[1]["idle_power"])
    out.append(table([(key, clock_names[key], entry["flops"], entry["idle"], entry["clock_rate"] / entry["flops"],
                       entry["toggles"] / entry["flops"], entry["idle_power"], entry["idle_clock_pins"])
                      for key, entry in idle],
                     ["register group", "clock", "flops", "idle", "clock rate", "toggles/cycle", "idle mW",
                      "idle clock-pin mW"], ["", "", "d", "d", ".3f", ".4f", ".4f", ".4f"]))
    out.append("")
    out.append("Every register group, by power (flop power, leakage included)")
    rows = sorted(register_groups.items(), key=lambda item: -item[1]["power"])
    out.append(table([(key, clock_names[key], entry["flops"], entry["clock_rate"] / entry["flops"],
                       entry["toggles"] / entry["flops"], entry["power"], entry["clock_pins"])
                      for key, entry in rows],
                     ["register group", "clock", "flops", "clock rate", "toggles/cycle", "mW", "clock-pin mW"],
                     ["", "", "d", ".3f", ".4f", ".4f", ".4f"]))
    out.append("")

    hold_count = sum(holds.values())
    out.append("HOLD BUFFERS")
    out.append(f"{hold_count} instances named hold* in the final DEF"
               + (f", limit {arguments.max_hold_buffers}" if arguments.max_hold_buffers is not None else "") + ".")
    out.append(table(sorted(holds.items(), key=lambda item: (-item[1], item[0])), ["cell", "count"], ["", "d"]))

    text = "\n".join(out) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if arguments.max_hold_buffers is not None and hold_count > arguments.max_hold_buffers:
        return fail(f"{hold_count} hold buffers, over the limit of {arguments.max_hold_buffers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
