#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_parts.py : workload power of a sign-off run, by part
# ----------------------------------------------------------------------------

import glob
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

TOLERANCE_MW = 0.05
IDLE_TOGGLES = 0.25
IDLE_DUTY = 0.5
SMALL_GROUP_MW = 0.01

# Macro clock pins and their enables
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
PORT_NAMES = {"clk": "access", "rclk": "read", "wclk": "write"}


class InputError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise InputError(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    check(math.isfinite(value), f"{where}: '{text}' is not a finite number")
    return value


def read_text(path):
    check(os.path.isfile(path), f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def read_toml(path):
    check(os.path.isfile(path), f"{path} is missing")
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


# ============================================================================
# Sign-off outputs
# ============================================================================

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        check(isinstance(figures.get(key), (int, float)), f"{path}: no figure {key}")
    check(isinstance(report.get("name"), str), f"{path}: no name")
    return report["name"], figures


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("[list"):
            settings[match.group(1)] = re.findall(r'"([^"]*)"', value)
        else:
            settings[match.group(1)] = value.strip('"')
    return settings


def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    check(lines and lines[0] == header, f"{path}: the header is not '{header}'")
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        check(len(fields) == 6, f"{where}: {len(fields)} fields instead of 6")
        name, cell = fields[:2]
        check(name and cell, f"{where}: no instance or cell name")
        check(name not in rows, f"{where}: {name} is listed twice")
        internal, switching, leakage, total = (number(field, where) * 1e3 for field in fields[2:])
        check(abs(internal + switching + leakage - total) <= 1e-6 * abs(total) + 1e-12,
              f"{where}: the total is not the sum of its parts")
        rows[name] = dict(cell=cell, internal=internal, switching=switching, leakage=leakage, total=total)
    check(rows, f"{path}: no instances")
    return rows


def read_activity(path):
    lines = read_text(path).splitlines()
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    loop = None
    for index, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            loop = index
            break
        match = pattern.match(line)
        check(match, f"{path}:{index}: cannot be read")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        density = number(match.group(2), f"{path}:{index}")
        duty = number(match.group(3), f"{path}:{index}")
        check(density >= 0 and 0 <= duty <= 1, f"{path}:{index}: density or duty out of range")
        activity[name] = (density, duty)

    # The closing loop applies the values, so a file cut short lacks it.
    check(loop, f"{path}: ends before the loop that applies the activity")
    rest = "\n".join(lines[loop - 1:])
    check(rest.count("{") == rest.count("}") and lines[-1] == "}", f"{path}: the closing loop is cut short")
    return activity


def read_window(folder, figures):
    log = os.path.join(folder, "activity", "run.log")
    command = read_text(os.path.join(folder, "activity", "run.log.cmd"))
    clocks = []
    end = None
    for line in read_text(log).splitlines():
        fields = line.split()
        if fields[:2] == ["SIGNOFF", "clock"] and len(fields) == 5:
            clocks.append((fields[2], number(fields[3], log), int(fields[4])))
        if fields[:2] == ["SIGNOFF", "reset"] and len(fields) == 4:
            end = number(fields[3], log)
    check(len(clocks) == 1, f"{log}: {len(clocks)} clock lines instead of one")
    check(end is not None, f"{log}: no end of simulation")
    port, period, periods = clocks[0]

    # Without bounds on its command line, the count covers the whole run.
    start_match = re.search(r"\+so_from_ns=(\S+)", command)
    stop_match = re.search(r"\+so_to_ns=(\S+)", command)
    start = number(start_match.group(1), "run.log.cmd") if start_match else 0.0
    stop = min(number(stop_match.group(1), "run.log.cmd"), end) if stop_match else end
    window = stop - start
    check(window > 0, f"{log}: the counting window is empty")
    check(abs(window - figures["workload_ns"]) < 0.01 * period,
          f"the counting window of {window:.3f} ns is not the report's workload of {figures['workload_ns']:.3f} ns")
    return dict(port=port, period=period, periods=periods, start=start, stop=stop,
                window=window, cycles=window / period)


def read_estimates(root, design):
    found = []
    for path in sorted(glob.glob(os.path.join(root, "signoff", "*.toml"))):
        stem = os.path.splitext(os.path.basename(path))[0]
        if read_toml(path).get("name", stem) == design:
            found.append(path)
    check(len(found) == 1, f"{len(found)} configurations in {root}/signoff are named {design}")
    estimates = {}
    sources = set()
    pending = [found[0]]
    while pending:
        path = pending.pop()
        configuration = read_toml(path)
        for cell, value in configuration.get("power", {}).get("macro_mw", {}).items():
            check(cell not in estimates, f"the estimate of {cell} is given twice")
            estimates[cell] = float(value)
            sources.add(os.path.relpath(path, root))
        includes = configuration.get("include", [])
        pending += [os.path.join(root, name) for name in ([includes] if isinstance(includes, str) else includes)]
    return sorted(sources), estimates


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def liberty_groups(text, path, single=False):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    root = dict(name="", args=[], attributes={}, groups=[])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            check(len(stack) > 1, f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            if single and len(stack) == 1:
                return root
            continue
        if token == ";":
            index += 1
            continue
        check(index + 2 < len(tokens), f"{path}: ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            stack[-1]["attributes"][token] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            try:
                close = tokens.index(")", index + 2)
            except ValueError:
                raise InputError(f"{path}: unclosed parenthesis after {token}")
            args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = dict(name=token, args=args, attributes={}, groups=[])
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"][token] = args
                index = close + 1
        else:
            raise InputError(f"{path}: unexpected '{token}' in {stack[-1]['name'] or 'the library'}")
    check(len(stack) == 1 and not single, f"{path}: ends inside a group")
    return root


def read_liberty(path, wanted, macro):
    text = read_text(path)
    starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
    check(starts, f"{path}: no cells")
    check("{" in text[:starts[0].start()], f"{path}: no library group")
    header = liberty_groups(text[text.index("{") + 1:starts[0].start()], path)["attributes"]
    cells = {}
    for index, start in enumerate(starts):
        if start.group(1) in wanted:
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            group = liberty_groups(text[start.start():end], path, single=True)["groups"][0]
            cells[start.group(1)] = cell_model(group, header, path, macro)
    return cells


def cell_model(group, header, path, macro):
    cell = group["args"][0]
    pins = {}
    for pin in group["groups"]:
        if pin["name"] not in ("pin", "bus"):
            continue
        direction = pin["attributes"].get("direction")
        check(direction in ("input", "output", "inout", "internal"), f"{path}: {cell}/{pin['args']} has no direction")
        if direction == "internal":
            continue
        energy = {}
        for power in pin["groups"]:
            if power["name"] != "internal_power":
                continue
            for edge in power["groups"]:
                if edge["name"] in ("rise_power", "fall_power"):
                    values = ",".join(edge["attributes"].get("values", [])).split(",")
                    energy[edge["name"]] = [number(value, f"{path}: {cell}") for value in values if value.strip()]
        for name in pin["args"]:
            pins[name] = dict(direction=direction, function=pin["attributes"].get("function", ""),
                              clock=pin["attributes"].get("clock") == "true", energy=energy)

    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    groups = {sub["name"] for sub in group["groups"]}
    if macro:
        kind = "macro"
    elif "clock_gating_integrated_cell" in group["attributes"]:
        kind = "gate"
    elif groups & {"ff", "latch", "ff_bank", "latch_bank", "statetable"}:
        kind = "register"
    elif len(inputs) == 1 and len(outputs) == 1 and \
            re.sub(r"[\s()]", "", pins[outputs[0]]["function"]) in (inputs[0], "!" + inputs[0]):
        kind = "buffer"
    else:
        kind = "logic"

    # Internal energy is in units of capacitance times voltage squared.
    capacitance = header.get("capacitive_load_unit", ["1", "pf"])
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower()) if len(capacitance) == 2 else None
    volts = re.match(r"(\d*\.?\d+)\s*(m?V)$", header.get("voltage_unit", "1V"))
    check(farads and volts, f"{path}: the units cannot be read")
    voltage = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
    return dict(pins=pins, kind=kind, joules=number(capacitance[0], path) * farads * voltage ** 2)


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)"
                           r"|(//[^\n]*|/\*.*?\*/)|([()\[\]{},;.:])|(\S)", re.S)


def read_netlist(path):
    tokens = []
    for escaped, plain, constant, digits, comment, mark, other in VERILOG_TOKEN.findall(read_text(path)):
        check(not other, f"{path}: unexpected '{other}'")
        if escaped or plain:
            tokens.append(("name", escaped or plain))
        elif constant:
            tokens.append(("constant", constant))
        elif digits:
            tokens.append(("number", digits))
        elif mark:
            tokens.append((mark, mark))
    tokens.append(("end", ""))
    position = 0

    def take(kind=None):
        nonlocal position
        token = tokens[position]
        check(token[0] != "end", f"{path}: ends early")
        check(kind is None or token[0] == kind, f"{path}: expected {kind}, found '{token[1]}'")
        position += 1
        return token[1]

    def peek():
        return tokens[position][0]

    def bits():
        take("[")
        high = low = int(take("number"))
        if peek() == ":":
            take(":")
            low = int(take("number"))
        take("]")
        return range(min(high, low), max(high, low) + 1)

    def nets():
        if peek() == "constant":
            take()
            return []
        name = take("name")
        return [f"{name}[{bit}]" for bit in bits()] if peek() == "[" else [name]

    # Module header
    check(take("name") == "module", f"{path}: does not begin with a module")
    while take() != ";":
        pass

    # Declarations and cells
    ports = {}
    instances = {}
    while True:
        keyword = take("name")
        if keyword == "endmodule":
            break
        check(keyword != "assign", f"{path}: assign statements are not read")
        if keyword in ("input", "output", "inout", "wire"):
            width = bits() if peek() == "[" else [None]
            while True:
                name = take("name")
                if keyword != "wire":
                    for bit in width:
                        ports[name if bit is None else f"{name}[{bit}]"] = keyword
                separator = take()
                check(separator in (",", ";"), f"{path}: unexpected '{separator}' after {name}")
                if separator == ";":
                    break
            continue
        instance = take("name")
        check(instance not in instances, f"{path}: {instance} is declared twice")
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take("name")
            take("(")
            connected = []
            if peek() == "{":
                take("{")
                connected += nets()
                while peek() == ",":
                    take(",")
                    connected += nets()
                take("}")
            elif peek() != ")":
                connected += nets()
            take(")")
            connections[pin] = connected
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances[instance] = dict(cell=keyword, pins=connections)
    check(peek() == "end", f"{path}: holds more than one module")
    return ports, instances


# ============================================================================
# Clock network
# ============================================================================

def net_loads(instances, cells):
    loads = defaultdict(list)
    for name, instance in instances.items():
        pins = cells[instance["cell"]]["pins"]
        for pin, nets in instance["pins"].items():
            check(pin in pins, f"{instance['cell']} has no pin {pin} ({name})")
            if pins[pin]["direction"] != "output":
                for net in nets:
                    loads[net].append((name, pin))
    return loads


def trace_clock(port, ports, instances, cells, loads):
    check(ports.get(port) == "input", f"the clock {port} is not an input of the netlist")

    # Gate above each clock net
    above = {port: None}
    queue = [port]
    tree = {}
    sinks = {}
    strays = []
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            model = cells[instances[name]["cell"]]
            kind = model["kind"]
            clock_pin = model["pins"][pin]["clock"]
            if kind == "buffer" or (kind == "gate" and clock_pin):
                tree[name] = above[net]
                for output, nets in instances[name]["pins"].items():
                    if model["pins"][output]["direction"] != "output":
                        continue
                    for below in nets:
                        check(below not in above, f"the clock net {below} is reached twice")
                        above[below] = name if kind == "gate" else above[net]
                        queue.append(below)
            elif kind in ("register", "macro") and clock_pin:
                sinks[(name, pin)] = above[net]
            else:
                strays.append((name, pin))
    return tree, sinks, strays


# ============================================================================
# Combinational logic by unit
# ============================================================================

def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    return name.split(".")[0] if "." in name else "top level"


def unit_shares(instances, cells, ports, loads, combinational):
    outputs = {}
    for name in combinational:
        pins = cells[instances[name]["cell"]]["pins"]
        outputs[name] = [net for pin, nets in instances[name]["pins"].items()
                         if pins[pin]["direction"] == "output" for net in nets]

    # Loads before their drivers
    waiting = {}
    drivers = defaultdict(set)
    for name in combinational:
        fed = {load for net in outputs[name] for load, _ in loads[net] if load in outputs}
        waiting[name] = len(fed)
        for load in fed:
            drivers[load].add(name)
    ready = [name for name, count in waiting.items() if count == 0]
    shares = {}
    while ready:
        name = ready.pop()
        sums = defaultdict(float)
        count = 0
        for net in outputs[name]:
            for load, _ in loads[net]:
                for unit, fraction in (shares[load] if load in outputs else {unit_of(load): 1.0}).items():
                    sums[unit] += fraction
                count += 1
            if ports.get(net) == "output":
                sums["output ports"] += 1.0
                count += 1
        shares[name] = {unit: value / count for unit, value in sums.items()} if count else {"unloaded": 1.0}
        for driver in drivers[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    looped = [name for name in combinational if name not in shares]
    check(not looped, f"{len(looped)} cells sit on combinational loops, for example {looped[:3]}")
    return shares


# ============================================================================
# Tables
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []

    def title(self, text, mark):
        self.lines += [text, mark * len(text), ""]

    def paragraph(self, text):
        self.lines += [text, ""]

    def table(self, caption, headers, rows):
        if not rows:
            self.lines += [caption, "", "None.", ""]
            return
        widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
        rule = "  ".join("=" * width for width in widths)

        numeric = [all(re.fullmatch(r"-?[\d.]*", str(cell)) for cell in column) for column in zip(*rows)]

        def line(cells):
            texts = [str(cell).rjust(width) if right else str(cell).ljust(width)
                     for cell, width, right in zip(cells, widths, numeric)]
            return "  ".join(texts).rstrip()

        self.lines += [caption, "", rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def mw(value, digits=2):
    return f"{0.0 if abs(value) < 0.5 * 10 ** -digits else value:.{digits}f}"


def percent(value):
    return f"{100 * value:.1f}"


def family(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+\.", "_*.", name))


def register_group(name):
    return re.sub(r"(\[\d+\])?\$_\w+$", "", name)


def enable_flop(name):
    return "$_DFFE_" in name or "$_SDFFE_" in name


# ============================================================================
# Breakdown
# ============================================================================

def breakdown(folder):
    design, figures = read_report(folder)
    power = read_settings(os.path.join(folder, "power", "power.tcl"))
    clocks = read_settings(os.path.join(folder, "power", "clocks.tcl"))
    check(power.get("libs") and power.get("here"), "power/power.tcl names no libraries or folder")
    check(clocks.get("root"), "power/clocks.tcl names no project root")
    window = read_window(folder, figures)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    ports, instances = read_netlist(os.path.join(folder, "layout", "final.v"))
    sources, estimates = read_estimates(clocks["root"], design)

    # The macro views are read from this folder, so that a copy of the run reads its own.
    run_folder = os.path.dirname(power["here"])
    wanted = {instance["cell"] for instance in instances.values()}
    cells = {}
    for path in power["libs"]:
        macro = path.startswith(run_folder + "/")
        if macro:
            path = os.path.join(folder, os.path.relpath(path, run_folder))
        for cell, model in read_liberty(path, wanted, macro).items():
            cells.setdefault(cell, model)
    missing = sorted(wanted - set(cells))
    check(not missing, f"no Liberty view of {', '.join(missing[:5])}")
    absent = [name for name in instances if name not in rows]
    check(not absent, f"{len(absent)} instances of the netlist have no power, for example {absent[:3]}")

    # Window in cycles
    port = window["port"]
    check(port in activity, f"no activity at the clock port {port}")
    seconds = window["window"] * 1e-9
    edges = activity[port][0] * seconds / 2
    check(abs(edges - window["cycles"]) < 1.0,
          f"{port} has {edges:.1f} rising edges in a window of {window['cycles']:.1f} cycles")
    frequency = window["cycles"] / seconds

    def toggles(pin):
        check(pin in activity, f"no activity at {pin}")
        return activity[pin][0] / frequency

    def duty(pin):
        check(pin in activity, f"no activity at {pin}")
        return activity[pin][1]

    # Classes of instance
    loads = net_loads(instances, cells)
    tree, sinks, strays = trace_clock(port, ports, instances, cells, loads)
    kinds = {name: cells[instance["cell"]]["kind"] for name, instance in instances.items()}
    macros = sorted(name for name, kind in kinds.items() if kind == "macro")
    check(macros, "the netlist holds no macro")
    registers = sorted(name for name, kind in kinds.items() if kind == "register" and not name.startswith("spare_"))
    gates = sorted(name for name in tree if kinds[name] == "gate")
    buffers = sorted(name for name in tree if kinds[name] == "buffer")
    spares = sorted(name for name in instances if name.startswith("spare_"))
    logic = sorted(name for name, kind in kinds.items()
                   if kind in ("buffer", "logic") and name not in tree and not name.startswith("spare_"))
    physical = sorted(name for name in rows if name not in instances)
    check(not [name for name in tree if name.startswith("spare_")], "a spare cell sits on the clock tree")
    clocked = {name: gate for (name, pin), gate in sinks.items() if kinds[name] == "register"}
    unclocked = [name for name in registers if name not in clocked]
    check(not unclocked, f"{len(unclocked)} flip-flops are not reached from {port}, for example {unclocked[:3]}")

    def dynamic(names):
        return sum(rows[name]["internal"] + rows[name]["switching"] for name in names)

    def total(names):
        return sum(rows[name]["total"] for name in names)

    # Macro clock pins
    macro_rows = []
    port_rows = []
    for macro in macros:
        cell = instances[macro]["cell"]
        model = cells[cell]
        clock_pins = sorted(pin for pin, info in model["pins"].items() if info["clock"])
        check(clock_pins, f"{cell} has no clock pin")
        clock_mw = 0.0
        for pin in clock_pins:
            energy = model["pins"][pin]["energy"]
            check(set(energy) == {"rise_power", "fall_power"}, f"{cell}/{pin} has no rise and fall energy")
            for values in energy.values():
                check(values and max(values) == min(values), f"the energy of {cell}/{pin} depends on the slew")
            pulse = (energy["rise_power"][0] + energy["fall_power"][0]) * model["joules"]
            check(pin in ENABLES, f"no access enable is known for the macro clock pin {pin}")
            check((macro, pin) in sinks, f"{macro}/{pin} is not reached from {port}")
            edges_per_cycle = toggles(f"{macro}.{pin}") / 2
            enable_duty = duty(f"{macro}.{ENABLES[pin]}")
            pin_mw = edges_per_cycle * frequency * pulse * 1e3
            clock_mw += pin_mw
            port_rows.append(dict(macro=macro, pin=pin, duty=enable_duty, edges=edges_per_cycle,
                                  gate=sinks[(macro, pin)], pulse=pulse, power=pin_mw,
                                  accessed=enable_duty * frequency * pulse * 1e3,
                                  rise=energy["rise_power"][0] * model["joules"]))
        row = rows[macro]
        check(clock_mw <= row["internal"] * (1 + 1e-6),
              f"{macro}: its clock pins take {clock_mw:.3f} mW, more than its internal power")
        macro_rows.append(dict(macro=macro, cell=cell, clock=clock_mw,
                               other=row["internal"] + row["switching"] - clock_mw, leakage=row["leakage"],
                               view=row["total"], estimate=estimates.get(cell, 0.0)))
    unused = sorted(set(estimates) - {row["cell"] for row in macro_rows})
    check(not unused, f"{', '.join(sources)} gives estimates for {unused}, which the netlist does not hold")

    # Flip-flops behind each gate
    behind = defaultdict(list)
    for name in registers:
        behind[clocked[name]].append(name)
    macro_gates = sorted({row["gate"] for row in port_rows if row["gate"]})
    flop_gates = [gate for gate in gates if behind.get(gate)]
    empty_gates = [gate for gate in gates if not behind.get(gate) and gate not in macro_gates]
    enables = {}
    for gate in gates:
        pins = [pin for pin in ("ENA", "E", "EN") if pin in cells[instances[gate]["cell"]]["pins"]]
        check(pins, f"{gate} has no enable pin")
        enables[gate] = duty(f"{gate}.{pins[0]}")
    data_toggles = {}
    for name in behind[None]:
        check("D" in instances[name]["pins"], f"{name} has no D pin")
        data_toggles[name] = toggles(f"{name}.D")

    # Combinational logic by unit
    shares = unit_shares(instances, cells, ports, loads, logic + [name for name in spares if kinds[name] != "register"])
    units = defaultdict(lambda: dict(flops=0, flops_mw=0.0, cells=0.0, cells_mw=0.0))
    for name in registers:
        units[unit_of(name)]["flops"] += 1
        units[unit_of(name)]["flops_mw"] += dynamic([name])
    for name in logic:
        for unit, fraction in shares[name].items():
            units[unit]["cells"] += fraction
            units[unit]["cells_mw"] += fraction * dynamic([name])

    # Parts of the total
    standard = registers + logic + gates + buffers
    counts = defaultdict(int)
    for row in macro_rows:
        counts[row["cell"]] += 1
    pin_mw = sum(row["power"] for row in port_rows)
    parts = [
        ("The specification's SRAM estimates", sum(row["estimate"] for row in macro_rows),
         " + ".join(f"{counts[cell]} x {estimates[cell]:g}" for cell in sorted(estimates)) +
         " mW, added whatever the activity"),
        ("SRAM views, clock pins", pin_mw, f"{len(port_rows)} pins, by their edges"),
        ("SRAM views, other pins", sum(row["other"] for row in macro_rows), "their internal power and output nets"),
        ("SRAM views, leakage", sum(row["leakage"] for row in macro_rows), f"{len(macros)} macros"),
        ("Clock buffers and inverters", dynamic(buffers), f"{len(buffers)} cells, with their nets"),
        ("Clock gates of flip-flops", dynamic(flop_gates + empty_gates),
         f"{len(flop_gates + empty_gates)} cells, with their nets"),
    ]
    if macro_gates:
        parts.append(("Clock gates of macro pins", dynamic(macro_gates), f"{len(macro_gates)} cells, with their nets"))
    parts += [
        ("Registers", dynamic(registers), f"{len(registers)} flip-flops, clock pins included"),
        ("Combinational logic", dynamic(logic), f"{len(logic)} cells, data buffers included"),
        ("Standard-cell leakage", sum(rows[name]["leakage"] for name in standard), f"{len(standard)} cells"),
        ("Spare cells", total(spares), f"{len(spares)} cells"),
        ("Fill, decap and tap cells", total(physical), f"{len(physical)} cells"),
    ]
    check(len(macros) + len(standard) + len(spares) + len(physical) == len(rows), "some instances fall in no part")
    parts_mw = sum(value for _, value, _ in parts)
    macro_mw = sum(row["view"] + row["estimate"] for row in macro_rows)
    difference = parts_mw - figures["power_mw"]
    macro_difference = macro_mw - figures["macro_power_mw"]

    # Tables
    report = Report()
    report.title(f"Power at the workload, {design}", "=")
    report.paragraph(
        f"The sign-off power at the workload is {figures['power_mw']:.2f} mW at TT, of which "
        f"{figures['macro_power_mw']:.2f} mW is charged to the {len(macros)} SRAMs. The activity was counted from "
        f"{window['start']:g} to {window['stop']:.3f} ns of the workload run, which is {window['cycles']:.1f} cycles "
        f"of {window['period']:g} ns ({window['periods']} whole periods between rising edges of {port} in the run "
        f"log). The SRAM estimates are the power.macro_mw of {' and '.join(sources) or 'no configuration'}.")

    report.title("Parts of the total", "-")
    report.table(
        "The parts add up to the sign-off figure. Standard cells are given by their dynamic power, with their "
        "leakage as one part.",
        ["Part", "mW", "%", "Basis"],
        [(part, mw(value, 3), percent(value / figures["power_mw"]), basis) for part, value, basis in parts] +
        [("Sum of the parts", mw(parts_mw, 3), percent(parts_mw / figures["power_mw"]), ""),
         ("Sign-off power_mw", mw(figures["power_mw"], 3), "100.0", "report.json"),
         ("Difference", mw(difference, 3), "", f"at most {TOLERANCE_MW} allowed")])

    clock_tree = dynamic(buffers + gates)
    standard_mw = sum(value for _, value, _ in parts[4:])
    report.table(
        "The parts fall in these classes.",
        ["Class", "mW"],
        [("SRAM estimates", mw(parts[0][1])),
         ("SRAM views, clock pins", mw(pin_mw)),
         ("SRAM views, the rest", mw(parts[2][1] + parts[3][1])),
         ("Standard cells", mw(standard_mw)),
         ("of which clock tree", mw(clock_tree)),
         ("of which registers", mw(dynamic(registers))),
         ("Total", mw(parts_mw))])

    report.table(
        f"Each macro's view power splits into its clock pins and the rest. The estimates and views together "
        f"make {macro_mw:.2f} mW against the sign-off macro_power_mw of {figures['macro_power_mw']:.2f} mW.",
        ["Macro", "View", "Clock pins", "Other pins", "Leakage", "View total", "Estimate", "Charged"],
        [(row["macro"], row["cell"], mw(row["clock"]), mw(row["other"], 3), mw(row["leakage"], 3),
          mw(row["view"]), mw(row["estimate"]), mw(row["view"] + row["estimate"])) for row in macro_rows] +
        [("All macros", "", mw(pin_mw), mw(parts[2][1], 3), mw(parts[3][1], 3),
          mw(sum(row["view"] for row in macro_rows)), mw(parts[0][1]), mw(macro_mw))])

    order = sorted(units, key=lambda unit: (unit in ("top level", "output ports", "unloaded"), unit))
    report.table(
        "Registers and combinational logic by top-level unit, in dynamic power. A combinational cell is shared "
        "out among the units whose register and macro pins it drives, directly or through other cells.",
        ["Unit", "Flip-flops", "Registers mW", "Logic cells", "Logic mW", "Together mW"],
        [(unit, units[unit]["flops"], mw(units[unit]["flops_mw"]), f"{units[unit]['cells']:.0f}",
          mw(units[unit]["cells_mw"]), mw(units[unit]["flops_mw"] + units[unit]["cells_mw"])) for unit in order] +
        [("All units", len(registers), mw(dynamic(registers)), len(logic), mw(dynamic(logic)),
          mw(dynamic(registers + logic)))])

    report.title("Access duty of the macro ports", "-")
    rise = sorted({f"{row['rise'] * 1e12:.3f}" for row in port_rows})
    report.table(
        f"The duty of an enable is the share of the window in which it is high, which is the share of cycles in "
        f"which the port is accessed. Edges are rising edges at the clock pin per cycle of {port}. Each pulse costs "
        f"the view's rise and fall energy of the pin ({', '.join(rise)} pJ each), and the last two columns split "
        f"the pin's power into the pulses of accessed cycles and the rest.",
        ["Macro", "Port", "Enable", "Duty %", "Clock pin", "Clocked through", "Edges per cycle", "pJ per pulse",
         "mW", "Accessed mW", "Idle mW"],
        [(row["macro"], PORT_NAMES[row["pin"]], ENABLES[row["pin"]], percent(row["duty"]), row["pin"],
          row["gate"] or port, f"{row['edges']:.3f}", f"{row['pulse'] * 1e12:.3f}", mw(row["power"]),
          mw(row["accessed"]), mw(row["power"] - row["accessed"])) for row in port_rows] +
        [("All ports", "", "", "", "", "", "", "", mw(pin_mw), mw(sum(row["accessed"] for row in port_rows)),
          mw(sum(row["power"] - row["accessed"] for row in port_rows)))])

    report.title("Flip-flops and clock gates", "-")
    ungated = defaultdict(list)
    for name in behind[None]:
        ungated[unit_of(name)].append(name)
    report.table(
        "Flip-flops that no clock gate covers, by unit, with their power including leakage. Their clock pins are "
        "reached from the clock port through buffers and inverters only. Enable flops are those that synthesis "
        "built with a hold path in their D logic, and toggles are those of the D pin per cycle.",
        ["Unit", "Flip-flops", "Enable flops", "mW", "D toggles per cycle"],
        [(unit, len(names), sum(map(enable_flop, names)), mw(total(names)),
          f"{sum(data_toggles[name] for name in names) / len(names):.3f}") for unit, names in sorted(ungated.items())] +
        [("All units", len(behind[None]), sum(map(enable_flop, behind[None])), mw(total(behind[None])), "")])

    by_unit = defaultdict(list)
    for gate in flop_gates:
        by_unit[unit_of(gate)].append(gate)

    def gate_row(label, members):
        duties = [enables[gate] for gate in members]
        return (label, len(members), sum(len(behind[gate]) for gate in members),
                percent(sum(duties) / len(duties)), percent(min(duties)), percent(max(duties)),
                mw(sum(total(behind[gate]) for gate in members)))

    headers = ["Gate", "Gates", "Flip-flops", "Mean duty %", "Lowest %", "Highest %", "Flops mW"]
    report.table(
        f"Clock gates of flip-flops by unit ({len(flop_gates)} gates). The duty is that of the gate's enable, the "
        f"share of cycles in which its flops are clocked, and the power is that of the flops behind the gates, "
        f"including leakage.",
        ["Unit"] + headers[1:],
        [gate_row(unit, members) for unit, members in sorted(by_unit.items())] +
        ([gate_row("All units", flop_gates)] if flop_gates else []))

    families = defaultdict(list)
    for gate in flop_gates:
        families[family(gate)].append(gate)
    report.table("Each gate of flip-flops, with the gates of one generated array taken together.",
                 headers, [gate_row(pattern, members) for pattern, members in sorted(families.items())])

    if macro_gates:
        report.table(
            "Clock gates of the macro clock pins.",
            ["Gate", "Cell", "Macro pin", "Duty %", "Edges per cycle", "Gate mW"],
            [(gate, instances[gate]["cell"], f"{row['macro']}.{row['pin']}", percent(enables[gate]),
              f"{row['edges']:.3f}", mw(rows[gate]["total"], 3))
             for gate in macro_gates for row in port_rows if row["gate"] == gate])
    if empty_gates:
        report.table(
            "Clock gates with no flip-flop or macro behind them.",
            ["Gate", "Cell", "Duty %", "mW"],
            [(gate, instances[gate]["cell"], percent(enables[gate]), mw(rows[gate]["total"], 3))
             for gate in empty_gates])

    report.title("Flip-flop groups of low activity", "-")
    quiet = [members for members in families.values()
             if sum(enables[gate] for gate in members) / len(members) < IDLE_DUTY]
    quiet.sort(key=lambda members: -total(name for gate in members for name in behind[gate]))
    report.table(
        f"Gated groups whose gates are open in fewer than {IDLE_DUTY:.0%} of cycles on average.",
        headers, [gate_row(family(members[0]), members) for members in quiet])

    groups = defaultdict(list)
    for name in behind[None]:
        groups[family(register_group(name))].append(name)
    idle = [(pattern, members, sum(data_toggles[name] for name in members) / len(members))
            for pattern, members in groups.items()]
    idle = sorted((item for item in idle if item[2] < IDLE_TOGGLES), key=lambda item: -total(item[1]))
    large = [item for item in idle if total(item[1]) >= SMALL_GROUP_MW]
    small = [name for item in idle if total(item[1]) < SMALL_GROUP_MW for name in item[1]]
    idle_rows = [(pattern, len(members), sum(map(enable_flop, members)), f"{mean:.3f}", mw(total(members), 3))
                 for pattern, members, mean in large]
    if small:
        idle_rows.append((f"{len(idle) - len(large)} groups under {SMALL_GROUP_MW} mW", len(small),
                          sum(map(enable_flop, small)),
                          f"{sum(data_toggles[name] for name in small) / len(small):.3f}", mw(total(small), 3)))
    idle_flops = [name for item in idle for name in item[1]]
    if idle_flops:
        idle_rows.append(("All these groups", len(idle_flops), sum(map(enable_flop, idle_flops)), "",
                          mw(total(idle_flops), 3)))
    report.table(
        f"Ungated register groups whose D pins toggle fewer than {IDLE_TOGGLES} times a cycle on average. The "
        f"share of cycles in which D differs from Q is not counted, so the toggle rate stands for it. Registers "
        f"of one generated array are taken together, and the power includes leakage.",
        ["Register", "Flip-flops", "Enable flops", "D toggles per cycle", "mW"], idle_rows)

    if strays:
        report.paragraph(f"Note that {len(strays)} pins other than clock pins hang on the clock nets, for example "
                         f"{', '.join(f'{name}/{pin}' for name, pin in strays[:3])}.")

    print("\n".join(report.lines).rstrip())
    check(abs(difference) <= TOLERANCE_MW,
          f"the parts add up to {parts_mw:.3f} mW, {difference:+.3f} mW off the sign-off figure")
    check(abs(macro_difference) <= TOLERANCE_MW,
          f"the macros add up to {macro_mw:.3f} mW, {macro_difference:+.3f} mW off the sign-off macro figure")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: power_parts.py SIGNOFF_FOLDER")
    try:
        breakdown(sys.argv[1].rstrip("/"))
    except InputError as error:
        sys.stdout.flush()
        print(f"power_parts: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
