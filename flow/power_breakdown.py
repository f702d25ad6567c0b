#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

CORE_CLOCK = "clk"
FRAME_CYCLES = 1024
SLOW_TOGGLE = 0.06
TOLERANCE = 0.001

# per bank and frame, from the frame schedule
FILL_WRITES = 256
TRANSFORM_READS = 1024
TRANSFORM_WRITES = 1024
DRAIN_READS = 128
WEIGHT_READS = 1024
BANKS = 12
BUFFER_BANKS = 4

UNITS = [
    (r"u_elem_rx\.", "receiver"),
    (r"u_weight_unit\.", "weight unit"),
    (r"weight_mem[01]\.", "weight macros"),
    (r"buffer0_bank\d\.", "buffer 0 macros"),
    (r"buffer1_bank\d\.", "buffer 1 macros"),
    (r"buffer2_bank\d\.", "buffer 2 macros"),
    (r"gen_bank_port\[\d+\]\.", "bank ports"),
    (r"u_buffer_ctrl\.", "buffer control"),
    (r"u_fft_engine\.", "engine control"),
    (r"gen_butterfly\[\d+\]\.", "butterflies"),
    (r"u_drain_unit\.", "drain"),
    (r"u_config_regs\.|u_apb_bridge\.", "configuration"),
    (r"u_mbist_ctrl\.|west_test\[|east_test\[|weight_test_|bist_\w+_pipe\[", "memory test"),
    (r"u_scan_clock_gen\.|clock_mux_", "scan clocks"),
    (r"u_\w+_reset_sync\.", "reset synchronizers"),
    (r"spare_", "spare cells"),
]
UNIT_PATTERNS = [(re.compile(pattern), unit) for pattern, unit in UNITS]
UNIT_ORDER = [unit for _, unit in UNITS] + ["clock tree", "ports", "fill and unconnected"]

REPAIR_CLASSES = [
    ("rebuffer", r"rebuffer\d+$"),
    ("load_slew", r"load_slew\d+$"),
    ("fanout", r"fanout\d+$"),
    ("max_cap", r"max_cap\d+$"),
    ("hold", r"hold\d+$"),
]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def milliwatts(watts):
    return watts * 1e3


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def register_group(name):
    # bit index off the end, array indices kept as [*]
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    base = re.sub(r"^spare_\d+_\d+_", "spare_*_", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)
    figures = dict(report.get("figures", {}))
    figures["name"] = report.get("name", os.path.basename(run))
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    return figures


def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(need(path)) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            fail(f"{path} does not start with the columns {' '.join(columns)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                fail(f"{path}:{number} has {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number} holds a power that is not a number")
            instances[row[0]] = {"cell": row[1], "internal": values[0], "switching": values[1],
                                 "leakage": values[2], "total": values[3]}
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    clocks = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
    for group, members in groups.items():
        if not members:
            fail(f"{path} names no instance of the {group} group")
    if CORE_CLOCK not in clocks:
        fail(f"{path} has no CLOCK line for {CORE_CLOCK}")
    return groups["clock"], groups["sequential"], clocks


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_window(path):
    figures = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = float(fields[2])
    for key in ("power_start_ns", "power_end_ns"):
        if key not in figures:
            fail(f"{path} has no FIGURE {key}")
    if figures["power_end_ns"] <= figures["power_start_ns"]:
        fail(f"{path} gives an empty power window")
    return figures["power_start_ns"], figures["power_end_ns"]


def read_libraries(power_script, power_folder):
    with open(need(power_script)) as handle:
        text = handle.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{power_script} sets no library list")
    libraries = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        # a copied run folder keeps its own macro views beside the script
        local = os.path.join(power_folder, os.path.basename(path))
        if os.path.isfile(local):
            libraries.append(local)
        elif os.path.isfile(path):
            libraries.append(path)
        else:
            fail(f"library {path} of {power_script} is missing")
    match = re.search(r'^set ::so::spef "([^"]*)"$', text, re.M)
    if not match or not match.group(1):
        fail(f"{power_script} names no parasitics")
    return libraries, os.path.basename(match.group(1))


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"pins": {}, "area": 0.0, "library": path}
                        cells[name] = cell
                        pin = None
                    else:
                        pin = re.sub(r"\[.*\]$", "", name)
                    continue
                match = re.match(r'\s*(direction|area)\s*:\s*"?([\w.]+)', line)
                if match and cell is not None:
                    if match.group(1) == "area" and pin is None:
                        cell["area"] = float(match.group(2))
                    elif match.group(1) == "direction" and pin is not None:
                        cell["pins"][pin] = match.group(2)
    return cells


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    instances = {}
    ports = {}
    aliases = {}
    skip = ("module", "endmodule", "wire", "reg", "supply")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", statement[len(keyword):]).replace(",", " ").split():
                ports[name] = keyword
            continue
        if keyword == "assign":
            left, right = statement[len(keyword):].split("=", 1)
            aliases[plain(right)] = plain(left)
            continue
        if keyword in skip or keyword.startswith("endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body, re.S):
            nets = nets.strip("{} \n")
            pins[pin] = [plain(net) for net in nets.split(",") if net.strip() and "'" not in net]
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, ports, aliases


def plain(name):
    return name.strip().replace("\\", "").strip()


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table(lines, header, rows, formats):
    widths = [len(title) for title in header]
    cells = []
    for row in rows:
        text = [format(value, style) if style and not isinstance(value, str) else str(value)
                for value, style in zip(row, formats)]
        cells.append(text)
        widths = [max(width, len(item)) for width, item in zip(widths, text)]
    lines.append("  ".join(title.ljust(width) if index == 0 else title.rjust(width)
                           for index, (title, width) in enumerate(zip(header, widths))))
    for text in cells:
        lines.append("  ".join(item.ljust(width) if index == 0 else item.rjust(width)
                               for index, (item, width) in enumerate(zip(text, widths))))
    lines.append("")


def run_timer(arguments, run, libraries, spef, registers, output):
    register_list = os.path.join(output, "registers.txt")
    with open(register_list, "w") as handle:
        handle.write("\n".join(sorted(registers)) + "\n")
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(libraries),
        "POWER_ODB": need(os.path.join(run, "layout", "final.odb")),
        "POWER_SPEF": spef,
        "POWER_PORTS_SDC": need(os.path.join(run, "power", "ports.sdc")),
        "POWER_ACTIVITY": need(os.path.join(run, "activity", "activity.tcl")),
        "POWER_REGISTERS": register_list,
        "POWER_OUTPUT": os.path.join(output, "register_clock_pins.tsv"),
        "POWER_MACRO_OUTPUT": os.path.join(output, "macro_enables.tsv"),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    command = [arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", script]
    with open(os.path.join(output, "timer.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=output)
    if result.returncode != 0:
        fail(f"the timer run ended with {result.returncode}, see {os.path.join(output, 'timer.log')}")


def read_timer_tables(output):
    clock_pins = {}
    path = need(os.path.join(output, "register_clock_pins.tsv"))
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            clock_pins[row["instance"]] = (float(row["internal_w"]), float(row["clock_only_internal_w"]))
    macro_pins = defaultdict(dict)
    path = need(os.path.join(output, "macro_enables.tsv"))
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            total = float(row["total_w"])
            if abs(float(row["total_restored_w"]) - total) > 1e-6 * max(total, 1e-12):
                fail(f"{row['instance']} did not get its power back after {row['pin']} was restored")
            macro_pins[row["instance"]][row["pin"]] = total - float(row["total_without_w"])
    return clock_pins, macro_pins


def main():
    parser = argparse.ArgumentParser(description="power breakdown of one sign-off run")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("output", help="folder for the breakdown and the timer's tables")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--no-candidates", dest="candidates", action="store_false",
                        help="leave out the candidates of the power work, which name release 2.1's registers")
    parser.add_argument("--reuse-timer", action="store_true",
                        help="read the timer's tables of an earlier run in the output folder")
    arguments = parser.parse_args()
    run = os.path.abspath(arguments.run)
    output = os.path.abspath(arguments.output)
    os.makedirs(output, exist_ok=True)

    # inputs of the sign-off run
    figures = read_report(run)
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    clock_group, sequential_group, clocks = read_groups(os.path.join(run, "power", "clocks.log"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    start_ns, end_ns = read_window(os.path.join(run, "activity", "run.log"))
    libraries, spef_name = read_libraries(os.path.join(run, "power", "power.tcl"), os.path.join(run, "power"))
    spef = need(os.path.join(run, "parasitics", spef_name))
    liberty = read_liberty(libraries)
    netlist, ports, aliases = read_netlist(os.path.join(run, "layout", "final.v"))

    missing = sorted((clock_group | sequential_group) - set(power))
    if missing:
        fail(f"{len(missing)} instances of clocks.log have no row in instances.tsv, {missing[0]} first")
    missing = sorted(set(netlist) - set(power))
    if missing:
        fail(f"{len(missing)} instances of the netlist have no row in instances.tsv, {missing[0]} first")
    listed_mw = milliwatts(sum(entry["total"] for entry in power.values()))
    if abs(listed_mw - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"instances.tsv adds up to {listed_mw:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")
    unknown = sorted({cell for cell, _ in netlist.values() if cell not in liberty})
    if unknown:
        fail(f"{len(unknown)} cells of the netlist are in no library, {unknown[0]} first")

    period_ns = clocks[CORE_CLOCK][0] * 1e9
    cycles = (end_ns - start_ns) / period_ns
    frames = cycles / FRAME_CYCLES
    clock_rate = activity.get(CORE_CLOCK, (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail(f"activity.tcl gives {CORE_CLOCK} no toggle rate")

    macro_libraries = set(libraries[1:])
    macros = {name for name in sequential_group if liberty[power[name]["cell"]]["library"] in macro_libraries}
    if not macros:
        fail("no macro among the sequential instances")
    registers = sequential_group - macros

    if not arguments.reuse_timer:
        run_timer(arguments, run, libraries, spef, registers, output)
    clock_pins, macro_pins = read_timer_tables(output)
    if set(clock_pins) != registers:
        fail("the timer's register table does not hold exactly the registers of clocks.log")
    for name, (annotated, _) in clock_pins.items():
        if abs(annotated - power[name]["internal"]) > 1e-6 * max(abs(power[name]["internal"]), 1e-9):
            fail(f"the timer's power of {name} differs from instances.tsv, so its set-up is not sign-off's")
    if set(macro_pins) != macros:
        fail("the timer's macro table does not hold exactly the macros")

    # connectivity
    def resolve(net):
        return aliases.get(net, net)

    driver = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        directions = liberty[cell]["pins"]
        for pin, nets in pins.items():
            for net in nets:
                net = resolve(net)
                if directions.get(pin) == "output":
                    driver[net] = (name, pin)
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
    for net in set(driver) | set(loads):
        port = re.sub(r"\[\d+\]$", "", net)
        if ports.get(port) == "output":
            loads[net].append(("port " + net, ""))

    def pin_net(name, pin):
        nets = netlist[name][1].get(pin, [])
        return resolve(nets[0]) if nets else None

    def rate(name, pin):
        return activity.get(f"{name}.{pin}", (0.0, 0.0))

    total_mw = milliwatts(sum(entry["total"] for entry in power.values()))
    lines = []
    lines.append(f"Power breakdown of sign-off run {figures['name']}")
    lines.append("")
    lines.append(f"window {start_ns:.0f} to {end_ns:.0f} ns, {cycles:,.0f} cycles of {period_ns:.3f} ns, "
                 f"{frames:.2f} frames of {FRAME_CYCLES:,} cycles")
    lines.append(f"sign-off total {figures['power_mw']:.3f} mW, instances.tsv {total_mw:.3f} mW, "
                 f"{len(power):,} instances")
    lines.append("")

    # groups
    clock_mw = milliwatts(sum(power[name]["total"] for name in clock_group))
    macro_mw = milliwatts(sum(power[name]["total"] for name in macros))
    register_total_mw = milliwatts(sum(power[name]["total"] for name in registers))
    clock_pin_mw = milliwatts(sum(clock_pins[name][1] for name in registers))
    other = set(power) - clock_group - sequential_group
    combinational_mw = milliwatts(sum(power[name]["total"] for name in other))
    groups = [
        ("clock network", len(clock_group), clock_mw),
        ("register clock pins", len(registers), clock_pin_mw),
        ("registers", len(registers), register_total_mw - clock_pin_mw),
        ("combinational logic", len(other), combinational_mw),
        ("macros", len(macros), macro_mw),
    ]
    group_sum = sum(mw for _, _, mw in groups)
    if abs(group_sum - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"the groups add up to {group_sum:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")
    for label, mine, key in [("clock", clock_mw, "clock_power_mw"),
                             ("sequential", register_total_mw, "sequential_power_mw"),
                             ("combinational", combinational_mw, "combinational_power_mw"),
                             ("macro", macro_mw, "macro_power_mw")]:
        if abs(mine - figures[key]) > TOLERANCE * max(figures[key], 1e-3):
            fail(f"the {label} group reads {mine:.3f} mW against sign-off's {figures[key]:.3f} mW")
    lines.append("Groups")
    lines.append("")
    table(lines, ["group", "instances", "mW", "%"],
          [(label, count, mw, percent(mw, group_sum)) for label, count, mw in groups]
          + [("total", len(power), group_sum, 100.0)],
          [None, ",", ".3f", ".1f"])
    lines.append("Register clock pins are the registers' internal power with every pin but the clock at zero "
                 "toggle rate (duties kept), from the timer on sign-off's layout, parasitics, port loads and "
                 "activity.")
    lines.append("")

    # clock tree tracing
    gates = {name for name, (cell, _) in netlist.items() if "GCLK" in liberty[cell]["pins"]}

    # the clock is followed through buffers alone, never through a mux
    def connected_inputs(name):
        cell, pins = netlist[name]
        return [pin for pin, direction in liberty[cell]["pins"].items() if direction == "input" and pin in pins]

    def single_input(name):
        return name in netlist and len(connected_inputs(name)) == 1

    def clock_source(name):
        net = pin_net(name, "CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net not in driver:
                return None, None
            source, pin = driver[net]
            if source in gates:
                return source, None
            if source not in clock_group:
                return None, None
            if not single_input(source):
                return None, source
            net = pin_net(source, connected_inputs(source)[0])
        return None, None

    leaf = {}
    gate_of = {}
    for name in registers:
        gate_of[name] = clock_source(name)[0]
        net = pin_net(name, "CLK")
        leaf[name] = driver.get(net, (None, None))[0] if net else None
    leaf_sinks = Counter(source for source in leaf.values() if source in clock_group)

    def leaf_share(name):
        source = leaf[name]
        if source in clock_group:
            return milliwatts(power[source]["total"]) / leaf_sinks[source]
        return 0.0

    # units
    unit = {}
    for name in power:
        if name in clock_group and unit_of(name) is None:
            unit[name] = "clock tree"
        elif unit_of(name) is not None:
            unit[name] = unit_of(name)
    named = set(unit)
    attributed_group = {}
    for name in power:
        if name in unit:
            continue
        frontier = [name]
        visited = {name}
        chosen = None
        reached_port = False
        for _ in range(256):
            found = Counter()
            found_groups = Counter()
            following = []
            for cell in frontier:
                for net in outputs.get(cell, []):
                    for load, _ in loads.get(net, []):
                        if load.startswith("port "):
                            reached_port = True
                        elif load in named and unit[load] != "clock tree":
                            found[unit[load]] += 1
                            found_groups[register_group(load)] += 1
                        elif load not in visited and load not in named:
                            visited.add(load)
                            following.append(load)
            if found:
                chosen = sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
                attributed_group[name] = sorted(found_groups.items(), key=lambda item: (-item[1], item[0]))[0][0]
                break
            if not following:
                break
            frontier = following
        if chosen is None:
            chosen = "ports" if reached_port else "fill and unconnected"
        unit[name] = chosen
    by_cone = [name for name in power if name not in named and unit[name] not in ("ports", "fill and unconnected")]

    unit_rows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, entry in power.items():
        row = unit_rows[unit[name]]
        row[0] += 1
        if unit_of(name) is not None:
            row[1] += 1
        row[2] += milliwatts(entry["total"])
        if name in registers:
            row[3] += milliwatts(clock_pins[name][1])
        if name in by_cone:
            row[4] += milliwatts(entry["total"])
    unit_sum = sum(row[2] for row in unit_rows.values())
    lines.append("Units")
    lines.append("")
    table(lines, ["unit", "cells", "by name", "mW", "of it clock pins", "of it by cone", "%"],
          [(name, unit_rows[name][0], unit_rows[name][1], unit_rows[name][2], unit_rows[name][3],
            unit_rows[name][4], percent(unit_rows[name][2], unit_sum))
           for name in UNIT_ORDER if name in unit_rows]
          + [("total", len(power), sum(row[1] for row in unit_rows.values()), unit_sum, clock_pin_mw,
              sum(row[4] for row in unit_rows.values()), 100.0)],
          [None, ",", ",", ".3f", ".3f", ".3f", ".1f"])
    cone_mw = sum(milliwatts(power[name]["total"]) for name in by_cone)
    loose = [name for name in power if unit[name] in ("ports", "fill and unconnected")]
    lines.append(f"{len(by_cone):,} flat-named cells ({cone_mw:.3f} mW) were given the unit that most of the named "
                 f"cells of their output cone's first level with a named cell belong to. {len(loose):,} cells "
                 f"({milliwatts(sum(power[name]['total'] for name in loose)):.3f} mW) reach only ports or drive "
                 f"nothing. Flat-named cells of sign-off's clock group are the clock tree, and named clock gates "
                 f"and muxes stay in their unit.")
    lines.append("")

    # macros
    def duty(name, pin):
        return rate(name, pin)[1]

    def same_activity(name, first, second):
        return rate(name, first) == rate(name, second)

    per_frame = cycles / frames
    macro_rows = []
    access_totals = Counter()
    for name in sorted(macros):
        pins = netlist[name][1]
        two_port = "B_MEN" in pins
        write_enable, write_pin = ("B_MEN", "B_WEN") if two_port else ("A_MEN", "A_WEN")
        reads = min(duty(name, "A_MEN"), duty(name, "A_REN")) * per_frame
        writes = min(duty(name, write_enable), duty(name, write_pin)) * per_frame
        independent_reads = duty(name, "A_MEN") * duty(name, "A_REN") * per_frame
        independent_writes = duty(name, write_enable) * duty(name, write_pin) * per_frame
        equal = same_activity(name, "A_MEN", "A_REN") and same_activity(name, write_enable, write_pin)
        port_a = macro_pins[name].get("A_MEN", 0.0)
        port_b = macro_pins[name].get("B_MEN", 0.0)
        macro_rows.append((name, reads, independent_reads, writes, independent_writes, "yes" if equal else "no",
                           milliwatts(port_a), milliwatts(port_b), milliwatts(power[name]["total"])))
        kind = "bank" if two_port else "weight"
        access_totals[kind + " reads"] += reads
        access_totals[kind + " writes"] += writes
        access_totals[kind + " independent reads"] += independent_reads
        access_totals[kind + " independent writes"] += independent_writes
    lines.append("Macros")
    lines.append("")
    table(lines, ["macro", "reads/frame", "as independent", "writes/frame", "as independent", "equal activity",
                  "port A mW", "port B mW", "mW"],
          macro_rows + [("total", sum(row[1] for row in macro_rows), sum(row[2] for row in macro_rows),
                         sum(row[3] for row in macro_rows), sum(row[4] for row in macro_rows), "",
                         sum(row[6] for row in macro_rows), sum(row[7] for row in macro_rows), macro_mw)],
          [None, ",.0f", ",.0f", ",.0f", ",.0f", None, ".3f", ".3f", ".3f"])
    need_reads = BUFFER_BANKS * (TRANSFORM_READS + DRAIN_READS)
    need_writes = BUFFER_BANKS * (FILL_WRITES + TRANSFORM_WRITES)
    table(lines, ["accesses per frame", "measured", "as independent", "needed"],
          [("bank reads", access_totals["bank reads"], access_totals["bank independent reads"], need_reads),
           ("bank writes", access_totals["bank writes"], access_totals["bank independent writes"], need_writes),
           ("weight reads", access_totals["weight reads"], access_totals["weight independent reads"], WEIGHT_READS),
           ("weight writes", access_totals["weight writes"], access_totals["weight independent writes"], 0)],
          [None, ",.0f", ",.0f", ","])
    lines.append(f"Reads and writes a frame are the lower of the two pins' duties (the enable and the read or write "
                 f"pin) times {cycles:,.0f} cycles over {frames:.2f} frames. That count is exact where both pins "
                 "have equal activity, as in every macro here, and an upper bound otherwise. Sign-off takes the "
                 "pins' duties as independent when it evaluates a macro's 'when' conditions, so the power of an "
                 "access follows the product of the two duties (the columns 'as independent'), and a macro's mW "
                 "scales with that product. Every frame "
                 f"needs {need_reads:,} bank reads (transform {TRANSFORM_READS:,} and drain {DRAIN_READS} a bank "
                 f"in one buffer each) and {need_writes:,} bank writes (fill {FILL_WRITES} and transform "
                 f"{TRANSFORM_WRITES:,} a bank), and {WEIGHT_READS:,} reads of the active weight macro. "
                 "Port A and port B mW are the drop in the macro's power when the port's enable is held low, "
                 "in sign-off's set-up.")
    lines.append("")

    # clock gates
    def gated_registers(gate):
        count = 0
        buffers = []
        stack = [resolve(net) for net in outputs.get(gate, [])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load in registers and pin == "CLK":
                    count += 1
                elif load in clock_group and load not in gates and single_input(load):
                    buffers.append(load)
                    stack.extend(outputs.get(load, []))
        return count, buffers

    gate_rows = []
    for gate in sorted(gates):
        clock_toggles = rate(gate, "CLK")[0]
        gated_toggles = rate(gate, "GCLK")[0]
        count, buffers = gated_registers(gate)
        gate_rows.append((gate, gated_toggles / clock_toggles if clock_toggles else 0.0, count, len(buffers),
                          milliwatts(power[gate]["total"] + sum(power[buffer]["total"] for buffer in buffers))))
    lines.append("Clock gates")
    lines.append("")
    table(lines, ["gate", "enable ratio", "registers", "buffers below", "mW with buffers"], gate_rows,
          [None, ".4f", ",", ",", ".3f"])
    gated_count = sum(1 for name in registers if gate_of[name])
    lines.append(f"The enable ratio is the gated clock's toggle rate over the gate's clock toggle rate. "
                 f"{gated_count:,} of {len(registers):,} registers are below a gate.")
    lines.append("")

    # ungated register groups
    def q_per_cycle(name):
        clock_toggles = rate(name, "CLK")[0]
        return 2.0 * rate(name, "Q")[0] / clock_toggles if clock_toggles else 0.0

    ungated = [name for name in registers if gate_of[name] is None]
    grouped = defaultdict(list)
    for name in ungated:
        grouped[register_group(name)].append(name)
    group_rows = []
    for group, members in grouped.items():
        group_rows.append((group, len(members), sum(q_per_cycle(name) for name in members) / len(members),
                           milliwatts(sum(power[name]["total"] for name in members)),
                           milliwatts(sum(clock_pins[name][1] for name in members))))
    group_rows.sort(key=lambda row: -row[3])
    lines.append("Registers on ungated clocks")
    lines.append("")
    table(lines, ["register group", "flops", "Q toggles/cycle", "mW", "clock pins mW"], group_rows,
          [None, ",", ".4f", ".3f", ".3f"])
    slow = [name for name in ungated if q_per_cycle(name) < SLOW_TOGGLE]
    lines.append(f"{len(ungated):,} registers are on ungated clocks ({milliwatts(sum(power[n]['total'] for n in ungated)):.3f} mW). "
                 f"{len(slow):,} of them toggle Q in under {SLOW_TOGGLE:.0%} of cycles, with "
                 f"{milliwatts(sum(power[n]['total'] for n in slow)):.3f} mW, "
                 f"{milliwatts(sum(clock_pins[n][1] for n in slow)):.3f} mW of it at the clock pins and "
                 f"{sum(leaf_share(n) for n in slow):.3f} mW of leaf buffers on their share.")
    lines.append("")

    # candidates, which name the registers and macros of release 2.1
    if arguments.candidates:
        gate_cost = sum(milliwatts(power[gate]["total"]) for gate in gates) / len(gates) if gates else 0.0

        def members(pattern, ungated_only=True):
            expression = re.compile(pattern)
            pool = ungated if ungated_only else registers
            return [name for name in pool if expression.fullmatch(register_group(name))]

        def flops_mw(names):
            return milliwatts(sum(power[name]["total"] for name in names))

        def pins_mw(names):
            return milliwatts(sum(clock_pins[name][1] for name in names))

        def enable_duty(name):
            return rate(name, "Q")[1]

        def first(names):
            return names[0] if names else None

        candidates = []
        new_gates = {}

        def clock_candidate(identifier, text, names, ratio, gate_count, assumption):
            if not names:
                fail(f"{identifier} finds no register")
            saving = sum(milliwatts(clock_pins[name][1]) * (1.0 - ratio(name)) for name in names) - gate_count * gate_cost
            new_gates[identifier] = (names, ratio)
            candidates.append((identifier, text, len(names), flops_mw(names), max(saving, 0.0), assumption))

        enables = {}
        for name in registers:
            match = re.match(r"(gen_bank_port\[\d+\])\.u_bank_port\.macro_a_enable", name)
            if match:
                enables[match.group(1)] = enable_duty(name)
        if len(enables) != BANKS:
            fail(f"{len(enables)} bank ports have a macro_a_enable register, {BANKS} expected")

        def bank_enable(name):
            return enables[name.split(".")[0]]

        names = members(r"gen_bank_port\[\*\]\.u_bank_port\.b_read_data")
        clock_candidate("P1", "bank port b_read_data, port B read data read only by the memory test", names,
                        lambda name: 0.0, BANKS, f"clock gated off outside the memory test, {BANKS} new gates")
        names = members(r"gen_bank_port\[\*\]\.u_bank_port\.read_data")
        clock_candidate("P2", "bank port read_data, port A read data loaded every cycle", names, bank_enable, BANKS,
                        "loaded only in the cycle after a port A read (the bank's A_MEN duty), "
                        f"{BANKS} new gates")
        names = members(r"gen_bank_port\[\*\]\.u_bank_port\.macro_a_address")
        clock_candidate("P3", "bank port macro_a_address, held by an enable", names, bank_enable, BANKS,
                        "the hold enable moved to a clock gate at the A_MEN duty, "
                        f"{BANKS} new gates; the hold muxes that go are not counted")
        drain_valid = first([name for name in registers if register_group(name) == "u_drain_unit.pipe_valid"
                             and name.startswith("u_drain_unit.pipe_valid[3]")])
        drain_busy = enable_duty(drain_valid) if drain_valid else None
        if drain_busy is None:
            fail("no u_drain_unit.pipe_valid[3] register")
        names = members(r"u_drain_unit\.(pipe_(bank|beam|buffer|port|subchannel|tag)|level|real_(high|low)|"
                        r"imag_(high|low)|beam_word|port_word|target_\w+)")
        clock_candidate("P4", "drain pipeline registers while the drain is idle", names, lambda name: drain_busy, 1,
                        f"clock enabled at the drain pipeline's valid duty ({drain_busy:.3f}), one new gate")
        names = members(r"u_config_regs\.(access_data|read_data|frame_count|malformed_count|refused_count|"
                        r"drain_drop_count)")
        clock_candidate("P5", "configuration access_data and read_data and the four frame counters", names,
                        lambda name: 1.0 / FRAME_CYCLES if "count" in name else 0.0, 6,
                        "loaded once a frame (counters) or on an APB access, of which the workload has none; "
                        "six new gates")

        bank_b = sum(milliwatts(value.get("B_MEN", 0.0)) for name, value in macro_pins.items() if "B_MEN" in value)
        stage_writes = BUFFER_BANKS * TRANSFORM_WRITES // 4
        unsent = stage_writes // 2
        fraction = unsent / need_writes
        candidates.append(("P6", "stage-3 write-backs of beams that the port map does not send (macro B writes)",
                           BANKS, bank_b, bank_b * (1.0 - (1.0 - fraction) ** 2),
                           f"{unsent} of {need_writes:,} writes a frame left out (eight of sixteen beams sent); "
                           f"{bank_b * fraction:.3f} mW at the access count, the figure as sign-off reckons it with "
                           "both duties scaled"))

        weight_active = max((name for name in macros if "B_MEN" not in netlist[name][1]),
                            key=lambda name: duty(name, "A_MEN"))
        weight_read = milliwatts(macro_pins[weight_active].get("A_MEN", 0.0))
        scan_flop = liberty.get("sg13g2_sdfrbpq_1", {"area": 0.0})["area"]
        mux_cell = liberty.get("sg13g2_mux4_1", {"area": 0.0})["area"]
        cache_flops = 16 * 32
        cache_area = cache_flops * scan_flop + 5 * 32 * mux_cell
        clock_pin_mean = clock_pin_mw / len(registers)
        cache_cost = cache_flops * clock_pin_mean / 64 + 16 * gate_cost
        candidates.append(("P7", f"weight reads repeated for each of the four sub-channels of a group ({weight_active})",
                           1, weight_read, max(weight_read * (1.0 - 0.25 ** 2) - cache_cost, 0.0),
                           f"a 16-word cache reads the macro once per group, 256 reads a frame for {WEIGHT_READS:,} "
                           f"({weight_read * 0.75:.3f} mW at the access count); it costs {cache_flops} scan flops "
                           f"and a 16-to-1 select, about {cache_area:,.0f} um2 against about 5,000 um2 left at 56% "
                           f"starting utilization, so it does not fit; its clock pins at 1/64 and 16 gates "
                           f"({cache_cost:.3f} mW) are taken off"))

        leaf_saving = 0.0
        leaf_names = []
        for identifier, (names, ratio) in new_gates.items():
            for name in names:
                leaf_saving += leaf_share(name) * (1.0 - ratio(name))
                leaf_names.append(name)
        leaf_buffers = {leaf[name] for name in leaf_names if leaf[name] in clock_group}
        candidates.append(("P8", "leaf clock buffers below the new gates of P1 to P5", len(leaf_buffers),
                           milliwatts(sum(power[name]["total"] for name in leaf_buffers)), leaf_saving,
                           "the gated registers get leaves of their own, and a leaf's power divides evenly among "
                           "its sinks"))

        multiplier_rows = [
            ("weight unit", r"u_weight_unit\.\w+_by_\w+_5", "u_weight_unit.valid_4"),
            ("butterflies", r"gen_butterfly\[\*\]\.u_butterfly\.\w+_by_\w+_2", r"gen_butterfly\[\d+\]\.u_butterfly\.valid_1"),
            ("drain level multiply", r"u_drain_unit\.(real|imag)_(high|low)", r"u_drain_unit\.pipe_valid\[3\]"),
        ]
        for index, (label, group_pattern, valid_pattern) in enumerate(multiplier_rows):
            expression = re.compile(group_pattern)
            cone = [name for name, group in attributed_group.items() if expression.fullmatch(group)]
            valids = [name for name in registers if re.match(valid_pattern, name)]
            if not cone or not valids:
                fail(f"P9 finds no multiplier cone or valid register for the {label}")
            valid = sum(enable_duty(name) for name in valids) / len(valids)
            cone_mw_unit = milliwatts(sum(power[name]["total"] for name in cone))
            candidates.append((f"P9{'abc'[index]}", f"{label} multiplier operands on cycles with no valid data",
                               len(cone), cone_mw_unit, cone_mw_unit * (1.0 - valid),
                               f"operand valid duty {valid:.3f}; at most, if the operands toggle on invalid cycles "
                               f"as often as on valid ones and are held there instead"))

        smallest = {}
        for cell, entry in liberty.items():
            match = re.match(r"(.*)_(\d+)$", cell)
            if match:
                smallest.setdefault(match.group(1), []).append((int(match.group(2)), cell))
        repair_total = 0.0
        repair_saving = 0.0
        repair_count = 0
        for label, pattern in REPAIR_CLASSES:
            expression = re.compile(pattern)
            names = [name for name in power if expression.match(name)]
            mw = milliwatts(sum(power[name]["total"] for name in names))
            saving = 0.0
            for name in names:
                cell = power[name]["cell"]
                match = re.match(r"(.*)_(\d+)$", cell)
                if not match:
                    continue
                drives = sorted(smallest.get(match.group(1), []))
                lower = [other for drive, other in drives if drive < int(match.group(2))]
                if lower and liberty[cell]["area"] > 0:
                    ratio = liberty[lower[-1]]["area"] / liberty[cell]["area"]
                    saving += milliwatts(power[name]["internal"]) * (1.0 - ratio)
            repair_total += mw
            repair_saving += saving
            repair_count += len(names)
        candidates.append(("P10", "repair cells (rebuffer, load_slew, fanout, max_cap, hold) downsized", repair_count,
                           repair_total, repair_saving,
                           "each cell one drive step down, with internal power scaled by the cells' area ratio and "
                           "switching power unchanged; timing not checked"))

        lines.append("Candidates")
        lines.append("")
        table(lines, ["ID", "candidate", "count", "mW now", "saving mW"],
              [(row[0], row[1], row[2], row[3], row[4]) for row in candidates],
              [None, None, ",", ".3f", ".3f"])
        for row in candidates:
            lines.append(f"{row[0]}: {row[5]}.")
        lines.append("")
        lines.append(f"A new clock gate is charged the mean power of the design's {len(gates)} gates, "
                     f"{gate_cost * 1e3:.2f} uW. Savings of P1 to P5 are at the registers' clock pins alone, and P8 "
                     "holds the leaf buffers' part of the same gates.")
        lines.append("")

    with open(os.path.join(output, "breakdown.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print(f"power_breakdown: {os.path.join(output, 'breakdown.txt')}, groups {group_sum:.3f} mW against "
          f"{figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
