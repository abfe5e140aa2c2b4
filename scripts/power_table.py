#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import textwrap


def fail(message):
    sys.exit(f"power_table: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


# CELL MODELS

def read_models(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for module, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for kind, _, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);", body):
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
            directions[module] = pins
    return directions


# NETLIST

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.kinds = {}
        text = read_text(path)
        header = re.match(r"\s*module\s+(\w+)", text)
        if not header:
            fail(f"{path}: no module")
        self.name = header[1]
        tokens = [next(value for value in match.groups() if value is not None) for match in TOKEN.finditer(text)]
        self._parse(tokens)

    def _parse(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                position = self._declaration(tokens, position)
                continue
            cell, instance = word, tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{self.path}: cannot read the statement at {cell} {instance}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{self.path}: {instance}: pin expected, found {tokens[position]}")
                pin = tokens[position + 1]
                end = self._closing(tokens, position + 2)
                pins[pin] = self._expression(tokens[position + 3:end])
                position = end + 1
            if tokens[position + 1] != ";":
                fail(f"{self.path}: {instance}: no semicolon")
            position += 2
            self.cells[instance] = pins
            self.kinds[instance] = cell
        fail(f"{self.path}: no endmodule")

    def _declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        bits = None
        if tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            position += 5
        while tokens[position] != ";":
            name = tokens[position]
            if name != ",":
                if bits is not None:
                    self.vectors[name] = bits
                if kind != "wire":
                    self.ports[name] = kind
            position += 1
        return position + 1

    @staticmethod
    def _closing(tokens, position):
        depth = 0
        for index in range(position, len(tokens)):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        fail("unbalanced parentheses")

    def _expression(self, tokens):
        # Bit nets, most significant first. None stands for a constant or an open pin.
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
            elif "'" in token:
                width = int(token.split("'")[0])
                nets.extend([None] * width)
                position += 1
            elif position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    nets.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                    position += 6
                else:
                    nets.append(f"{token}[{tokens[position + 2]}]")
                    position += 4
            elif token in self.vectors:
                nets.extend(f"{token}[{bit}]" for bit in self.vectors[token])
                position += 1
            else:
                nets.append(token)
                position += 1
        return nets

    def connect(self, models):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for name, kind in self.ports.items():
            bits = [f"{name}[{bit}]" for bit in self.vectors[name]] if name in self.vectors else [name]
            for net in bits:
                if kind == "input":
                    self.drivers[net] = ("", net)
                else:
                    self.loads[net].append(("", net))
        for instance, pins in self.cells.items():
            cell = self.kinds[instance]
            if cell not in models:
                fail(f"{self.path}: no model gives the pins of {cell}")
            for pin, nets in pins.items():
                if pin not in models[cell]:
                    fail(f"{self.path}: {cell} has no pin {pin}")
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if models[cell][pin] == "output":
                        if net in self.drivers:
                            fail(f"{self.path}: {net} has two drivers")
                        self.drivers[net] = (instance, name)
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, name))

    def net(self, instance, pin):
        nets = self.cells[instance].get(pin) or [None]
        return nets[0]


# SIGN-OFF RUN

def channels_note(release):
    if not release.channels_added:
        return ""
    return (" That top run had no passing levels check, through which sign-off adds the channels into the"
            " top's total and macro figures, so they are added here from the channel run.")

def read_figures(folder):
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    figures = report.get("figures")
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "period_ns")
    if not figures or any(key not in figures for key in needed):
        fail(f"{folder}/report.json lacks a power figure")
    return figures


def read_levels_passed(folder):
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    checks = report.get("checks")
    if not isinstance(checks, dict):
        fail(f"{folder}/report.json has no table of checks")
    levels = checks.get("levels")
    return isinstance(levels, dict) and levels.get("status") == "pass"


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            power[fields[0]] = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: not a number in '{line}'")
    return power


def read_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    groups = {}
    for name, group in ((match[2], match[1]) for match in re.finditer(r"^GROUP (\w+) (\S+)$", read_text(path), re.M)):
        groups[name] = group
    if not groups:
        fail(f"{path}: no GROUP line")
    return groups


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        # The file ends with the loop that hands the table to the timer
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        name = re.sub(r"\\(.)", r"\1", match[1])
        activity[name] = (float(match[2]), float(match[3]))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def mw(value):
    return f"{value:.3f}"


class Level:
    def __init__(self, role, folder, netlist, models):
        self.role = role
        self.folder = folder
        self.figures = read_figures(folder)
        self.levels_passed = read_levels_passed(folder)
        self.power = read_power(folder)
        self.groups = read_groups(folder)
        self.activity = read_activity(folder)
        self.netlist = Netlist(netlist)
        self.netlist.connect(models)
        self.models = models
        if set(self.power) != set(self.netlist.cells):
            missing = sorted(set(self.power) ^ set(self.netlist.cells))
            fail(f"{netlist} and {folder}/power/instances.tsv name different instances, such as {missing[0]}")
        self.period = self.figures["period_ns"]

    def kind(self, instance):
        cell = self.netlist.kinds[instance]
        if not cell.startswith("sg13g2_"):
            return "macro"
        if re.match(r"sg13g2_(fill|decap|antenna|tap)", cell):
            return "physical"
        return {"clock": "clock", "sequential": "sequential"}.get(self.groups.get(instance), "combinational")

    def inputs(self, instance):
        cell = self.netlist.kinds[instance]
        return [(pin, net) for pin, nets in self.netlist.cells[instance].items()
                if self.models[cell][pin] != "output" for net in nets if net is not None]

    def rate(self, name):
        if name not in self.activity:
            fail(f"{self.folder}/activity/activity.tcl has no activity for {name}")
        return self.activity[name]

    def clock_port(self):
        ports = [port for port in ("core_clk", "clk") if port in self.netlist.ports]
        if not ports:
            fail(f"{self.netlist.path}: no core clock port")
        return ports[0]

    def running_share(self):
        # Share of the workload in which the level's core clock runs at the signed-off period.
        toggles, _ = self.rate(self.clock_port())
        return toggles / 2 * self.period * 1e-9


# UNITS

CHANNEL_UNITS = [
    (r"g_tone\[\d+\]\.u_nco\.", "NCO", "g_tone[*].u_nco"),
    (r"g_tone\[\d+\]\.u_mixer\.", "mixer", "g_tone[*].u_mixer"),
    (r"g_tone\[\d+\]\.u_integrator\.", "integrator", "g_tone[*].u_integrator"),
    (r"g_tone\[\d+\]\.u_ref_delay\.", "reference delay", "g_tone[*].u_ref_delay"),
    (r"g_tone\[\d+\]\.u_table_port\.", "table port", "g_tone[*].u_table_port"),
    (r"g_tone\[\d+\]\.u_table\.u_macro$", "SRAMs", "g_tone[*].u_table.u_macro"),
    (r"g_tone\[\d+\]\.u_table\.", "SRAM read registers", "g_tone[*].u_table.read_data"),
    (r"u_lms\.", "LMS", "u_lms"),
    (r"u_predistort\.", "predistortion", "u_predistort"),
    (r"u_cmac\.", "cmac", "u_cmac"),
    (r"u_host\.", "host", "u_host"),
    (r"u_fill\.", "table fill", "u_fill"),
    (r"u_scheduler\.", "scheduler", "u_scheduler"),
    (r"[^.]+$", "input registers", "cal_channel's own flops"),
]

TOP_UNITS = [
    (r"(g_bank\[\d+\]\.u_bank|u_bank_global)(\.g_channel|\.g_global)?\.shadow", "config banks, shadow", "g_bank[*], u_bank_global"),
    (r"(g_bank\[\d+\]\.u_bank|u_bank_global)\.active", "config banks, active", "g_bank[*], u_bank_global"),
    (r"u_seq_fifo\.storage", "sequencer FIFO, storage", "u_seq_fifo.storage"),
    (r"u_seq_fifo\.", "sequencer FIFO, pointers and head", "u_seq_fifo"),
    (r"u_capture\.g_channel\[\d+\]\.u_sram\.u_macro$", "capture SRAMs", "u_capture.g_channel[*].u_sram"),
    (r"u_capture\.", "capture", "u_capture"),
    (r"u_dispatcher\.", "dispatcher", "u_dispatcher"),
    (r"u_core_access\.", "core access", "u_core_access"),
    (r"u_ahb_slave\.", "AHB slave", "u_ahb_slave"),
    (r"u_adc_pipe\.", "ADC registers", "u_adc_pipe"),
    (r"u_dds_out\.", "DDS registers", "u_dds_out"),
    (r"u_clock_control\.", "clock control", "u_clock_control"),
    (r"u_commit\.", "commit", "u_commit"),
    (r"u_ch\d+$", "channels", "u_ch0 to u_ch3"),
    (r"scan_lockup_", "scan lockup latches", "scan_lockup_*"),
]

PHYSICAL = "fill, decap and antenna cells"
CLOCK_PREFIX = "clock tree: "


def first_cell(level, net):
    driver = level.netlist.drivers.get(net)
    return driver[0] if driver else None


def clock_input(level, instance):
    pins = level.netlist.cells[instance]
    for pin in ("CLK", "A", "A0"):
        if pin in pins and pins[pin][0] is not None:
            return pins[pin][0]
    fail(f"{level.netlist.path}: cannot follow the clock through {instance}")


def clock_source(level, net):
    # Walks from a clock net up through buffers and inverters to the first gate, mux or port.
    seen = 0
    while True:
        instance = first_cell(level, net)
        if instance is None:
            fail(f"{level.netlist.path}: clock net {net} has no driver")
        if instance == "":
            return ("port", net)
        cell = level.netlist.kinds[instance]
        if "slgcp" in cell:
            return ("gate", instance)
        if "mux" in cell:
            return ("mux", instance)
        net = clock_input(level, instance)
        seen += 1
        if seen > 200:
            fail(f"{level.netlist.path}: clock path from {net} does not end")


def root_port(level, instance):
    net = level.netlist.cells[instance]["A0"][0]
    kind, name = clock_source(level, net)
    if kind != "port":
        fail(f"{level.netlist.path}: root mux {instance} is fed by {name}")
    return name


def clock_label(level, source):
    kind, name = source
    if kind == "port":
        return name
    if kind == "mux":
        return root_port(level, name)
    return name.removesuffix(".u_cell")


def clock_stage(level, instance):
    cell = level.netlist.kinds[instance]
    if "slgcp" in cell:
        return "regional gates" if instance.startswith("u_clock_control.") else "clock gates"
    if "mux" in cell:
        return "root muxes"
    if instance.startswith("core_trunk_"):
        return "trunk"
    if re.match(r"u_ch\d+_", instance) or re.search(r"_u_ch\d+_", instance):
        return "branch buffers"
    kind, name = clock_source(level, clock_input(level, instance))
    if kind == "gate":
        if name.startswith("u_clock_control.g_channel"):
            return "branch buffers"
        if name.startswith("u_clock_control.u_capture_gate"):
            return "capture tree"
        return "below clock gates"
    port = root_port(level, name) if kind == "mux" else name
    if port == "core_clk":
        return "core tree"
    if port in ("hclk", "seq_clk"):
        return f"{port} tree"
    if instance.startswith("clkbuf_leaf_"):
        return "leaf buffers"
    if re.match(r"clkbuf_0_", instance):
        return "root buffer"
    return "middle levels"


def flop_unit(level, instance, rules):
    for pattern, unit, _ in rules:
        if re.match(pattern, instance):
            return unit
    fail(f"{level.netlist.path}: {instance} belongs to no unit")


def attribute(level):
    rules = CHANNEL_UNITS if level.role == "channel" else TOP_UNITS
    unit_of = {}
    combinational = set()
    for instance in level.netlist.cells:
        kind = level.kind(instance)
        if kind == "physical":
            unit_of[instance] = PHYSICAL
        elif kind == "clock":
            unit_of[instance] = CLOCK_PREFIX + clock_stage(level, instance)
        elif kind in ("sequential", "macro"):
            unit_of[instance] = flop_unit(level, instance, rules)
        else:
            combinational.add(instance)
    size = collections.Counter(unit for instance, unit in unit_of.items() if level.kind(instance) == "sequential")

    # NEAREST REGISTER
    # Breadth first from all D pins at once. A cell reached from two units at the same depth goes to the one
    # with more flops.
    frontier = collections.defaultdict(set)
    for instance, unit in unit_of.items():
        if level.kind(instance) == "sequential":
            cell = first_cell(level, level.netlist.net(instance, "D"))
            if cell in combinational:
                frontier[cell].add(unit)
    depth = {}
    step = 1
    while frontier:
        chosen = {cell: max(units, key=lambda unit: (size[unit], unit)) for cell, units in frontier.items()}
        unit_of.update(chosen)
        depth.update((cell, step) for cell in chosen)
        following = collections.defaultdict(set)
        for cell, unit in chosen.items():
            for _, net in level.inputs(cell):
                driver = first_cell(level, net)
                if driver in combinational and driver not in unit_of:
                    following[driver].add(unit)
        frontier = following
        step += 1

    # CELLS THAT FEED NO REGISTER
    sinks = {}
    for cell in sorted(combinational - set(unit_of)):
        kinds = set()
        stack, seen = [cell], {cell}
        while stack:
            for net in level.netlist.outputs[stack.pop()]:
                for load, pin in level.netlist.loads[net]:
                    if load == "":
                        kinds.add("ports")
                    elif load in combinational:
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    elif level.kind(load) == "physical":
                        continue
                    elif level.kind(load) == "macro":
                        kinds.add("SRAMs" if level.netlist.kinds[load].startswith("RM_") else "channels")
                    elif level.kind(load) == "clock":
                        kinds.add("clock cells")
                    elif pin == "RESET_B":
                        kinds.add("reset pins")
                    elif pin in ("SCD", "SCE"):
                        kinds.add("scan pins")
                    else:
                        kinds.add(f"{pin} pins")
        sinks[cell] = kinds
    return unit_of, depth, sinks


def leftover_unit(kinds):
    if not kinds:
        return "logic to nothing"
    if len(kinds) == 1:
        return "logic to " + next(iter(kinds))
    return "logic to mixed pins"


# REGISTER BANKS

FLOP_NAME = re.compile(r"^(?P<register>.+?)(?:\[(?P<bit>\d+)\])?\$_(?P<kind>[A-Z]+)_")

# Registers that the RTL declares with 16 bits, of which synthesis kept fewer
NARROWED = {"u_core_access.address", "u_ahb_slave.transfer_address"}


def copy_index(register):
    # Copies of one register in generate loops share a row, and the loop indexes tell them apart
    copies = re.findall(r"g_(?:tone|channel|bank)\[(\d+)\]", register)
    key = re.sub(r"(g_(?:tone|channel|bank))\[\d+\]", r"\1[*]", register)
    return key, ".".join(copies)


def bank_place(register, bit, widths):
    # Row, copy, entry and the monitor's path and bank of one flop
    key, copy = copy_index(register)
    path, _, name = register.rpartition(".")
    match = re.match(r"(.*u_bank)\.shadow$", register)
    if match:
        tones = (widths[register] - 9) // 57
        frequency, scale = 9 + tones, 9 + 33 * tones
        if frequency <= bit < scale:
            tone = (bit - frequency) // 32
            return key + " frequency fields", copy, tone, (path, f"shadow.frequency[{tone}]")
        if scale <= bit < scale + 16 * tones:
            tone = (bit - scale) // 16
            return key + " scale fields", copy, tone, (path, f"shadow.scale[{tone}]")
        return None
    match = re.match(r"(.*)\.held_(?:amplitude|phase)\[(\d+)\]$", register)
    if match:
        return f"{match[1]}.held_amplitude/held_phase[*]", copy, int(match[2]), (match[1], f"held[{match[2]}]")
    match = re.match(r"(.*)\.env_(tone|amplitude|phase)$", register)
    if match and match[1].endswith("u_dispatcher"):
        channel = bit // {"tone": 3, "amplitude": 15, "phase": 16}[match[2]]
        return f"{match[1]}.env_tone/amplitude/phase", copy, channel, (match[1], f"envelope[{channel}]")
    match = re.match(r"(.*)\.held_(valid|released)$", register)
    if match:
        return register, copy, bit, (match[1], f"held_{match[2]}[{bit}]")
    match = re.match(r"(.*)\.(storage|entry)\[(\d+)\]$", register)
    if match:
        return f"{copy_index(match[1])[0]}.{match[2]}[*]", copy, int(match[3]), (match[1], f"{match[2]}[{match[3]}]")
    return key, copy, None, (path, name)


def hold_cone(level, flop, combinational):
    cells = []
    net = level.netlist.net(flop, "D")
    stack = [net]
    while stack:
        net = stack.pop()
        cell = first_cell(level, net)
        if cell not in combinational or len(level.netlist.loads[net]) != 1 or len(level.netlist.outputs[cell]) != 1:
            continue
        cells.append(cell)
        stack.extend(net for _, net in level.inputs(cell))
    return cells


def find_banks(level, combinational):
    flops = {}
    for instance in level.netlist.cells:
        # Scan lockup latches hold no register
        if level.kind(instance) != "sequential" or "CLK" not in level.netlist.cells[instance]:
            continue
        match = FLOP_NAME.match(instance)
        if not match:
            fail(f"{level.netlist.path}: cannot read the register name of {instance}")
        flops[instance] = (match["register"], int(match["bit"]) if match["bit"] else 0, match["kind"])
    widths = collections.Counter(register for register, _, _ in flops.values())
    rows = {}
    for flop, (register, bit, kind) in flops.items():
        place = bank_place(register, bit, widths)
        if place is None:
            continue
        key, copy, entry, monitor = place
        row = rows.setdefault(key, {"flops": [], "registers": set(), "kinds": set(), "copies": set(),
                                    "entries": set(), "monitors": {}, "register_width": 0})
        row["flops"].append(flop)
        row["registers"].add(register)
        row["kinds"].add(kind)
        row["copies"].add(copy)
        row["entries"].add(entry)
        row["monitors"][(copy, entry)] = monitor
        row["register_width"] = max(row["register_width"], widths[register])
    banks = {}
    for key, row in rows.items():
        copies, entries = len(row["copies"]), len(row["entries"])
        entry_width = len(row["flops"]) // (copies * entries)
        if len(row["flops"]) != copies * entries * entry_width:
            fail(f"{level.netlist.path}: the copies of {key} differ in width")
        if max(entry_width, row["register_width"]) < 16 and not row["registers"] & NARROWED:
            continue
        row["entry_width"] = entry_width
        roots, gates = set(), set()
        for flop in row["flops"]:
            source = clock_source(level, level.netlist.net(flop, "CLK"))
            while source[0] == "gate" and not source[1].startswith("u_clock_control."):
                gates.add(source[1])
                source = clock_source(level, level.netlist.net(source[1], "CLK"))
            roots.add(clock_label(level, source))
        if len(roots) != 1:
            fail(f"{level.netlist.path}: the flops of {key} have clocks {sorted(roots)}")
        row["clock"] = roots.pop()
        row["gates"] = len(gates)
        row["gate_names"] = sorted(gates)
        row["load"] = ("enable" if any(kind.endswith("E") for kind in row["kinds"])
                       else "clock gate" if gates else "every cycle")
        row["every_cycle"] = row["load"] == "every cycle"
        row["flop_mw"] = sum(level.power[flop][3] for flop in row["flops"])
        row["mux_cells"] = [cell for flop in row["flops"] for cell in hold_cone(level, flop, combinational)]
        row["mux_mw"] = sum(level.power[cell][3] for cell in row["mux_cells"])
        banks[key] = row
    return banks


# BANK LOADS FROM THE RTL RUN

class Loads:
    def __init__(self, path):
        self.path = path
        lines = read_text(path).splitlines()
        if len(lines) < 3 or not lines[0].startswith("# rtl ") or lines[1].split("\t") != ["monitor", "bank", "clock", "loads", "cycles"]:
            fail(f"{path}: not a table of bank loads")
        source = re.fullmatch(r"# rtl (.+), bench (\S+) \+period_ns=(\S+)", lines[0])
        if not source:
            fail(f"{path}: cannot read '{lines[0]}'")
        self.source = f"RTL of {source[1]}, bench run {source[2]} at {source[3]} ns"
        entries = []
        for number, line in enumerate(lines[2:], 3):
            fields = line.split("\t")
            if len(fields) != 5 or not fields[3].isdigit() or not fields[4].isdigit():
                fail(f"{path}:{number}: cannot read '{line}'")
            entries.append((fields[0], fields[1], fields[2], int(fields[3]), int(fields[4])))
        tops = [monitor for monitor, bank, clock, _, _ in entries if bank == "cycles" and clock == "core_clk"]
        if len(tops) != 1 or not tops[0].endswith(".u_power_loads"):
            fail(f"{path}: no single count of core cycles")
        prefix = tops[0].removesuffix("u_power_loads")
        self.counts = {}
        for monitor, bank, clock, loads, cycles in entries:
            if not monitor.startswith(prefix) or not monitor.endswith("u_power_loads"):
                fail(f"{path}: monitor {monitor} is not under {prefix}")
            where = monitor[len(prefix):].removesuffix("u_power_loads").rstrip(".")
            if bank == "cycles":
                bank = f"cycles of {clock}"
            if (where, bank) in self.counts:
                fail(f"{path}: {bank} of {where or 'the top'} is counted twice")
            self.counts[(where, bank)] = (clock, loads, cycles)

    def get(self, where, bank):
        if (where, bank) not in self.counts:
            fail(f"{self.path}: no count for {bank} in {where or 'the top'}")
        return self.counts[(where, bank)]


# SRAM MODELS

def enable_pin(level, instance):
    pins = [pin for pin in level.netlist.cells[instance] if re.fullmatch(r"(A_)?(MEN|ME|CE|CEN|CS|CSB)", pin)]
    if len(pins) != 1:
        fail(f"{level.netlist.path}: cannot tell the enable pin of {instance}")
    return pins[0]


def enable_polarity(kit, cell, pin):
    folder = os.path.join(kit, "sg13g2_sram", "verilog")
    text = read_text(os.path.join(folder, f"{cell}.v"))
    for module in set(re.findall(r"^\s*(\w+)\s*#\s*\(", text, re.M)):
        for name in sorted(os.listdir(folder)):
            other = read_text(os.path.join(folder, name))
            if re.search(rf"^\s*module\s+{module}\b", other, re.M):
                text += other
                break
    base = pin.split("_")[-1]
    levels = set(re.findall(rf"\b\w*{base}\w*\s*==\s*1'b([01])", text))
    if len(levels) != 1:
        fail(f"the kit's model of {cell} does not tell the active level of {pin}")
    return "high" if levels.pop() == "1" else "low"


# ONE RELEASE

GROUPS = ["power", "clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]


class Release:
    def __init__(self, name, run, channel_folder, top_folder, channel_netlist, top_netlist, loads, kit, later=False):
        self.name = name
        self.later = later
        self.run = run
        self.inputs = [channel_folder, top_folder, channel_netlist, top_netlist, loads]
        self.kit = kit
        models = read_models([os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")])
        sram_cells = set()
        for path in (channel_netlist, top_netlist):
            sram_cells |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", read_text(path), re.M))
        models |= read_models([os.path.join(kit, "sg13g2_sram", "verilog", f"{cell}.v") for cell in sorted(sram_cells)])
        self.channel = Level("channel", channel_folder, channel_netlist, models)
        models[self.channel.netlist.name] = dict(self.channel.netlist.ports)
        self.top = Level("top", top_folder, top_netlist, models)
        self.loads = Loads(loads)
        self.copies = sum(1 for cell in self.top.netlist.kinds.values() if cell == self.channel.netlist.name)
        if not self.copies:
            fail(f"{top_netlist} holds no {self.channel.netlist.name}")
        self.channel_mw = self.channel.figures["power_mw"]
        # A top run whose levels check did not pass (left out, or with no whole channel run beside it)
        # counts no channel in its total and macro figures; the channels are then added here from the
        # channel run, as a passing levels check adds them.
        self.channels_added = not self.top.levels_passed
        if self.channels_added:
            for key in ("power_mw", "macro_power_mw"):
                self.top.figures[key] += self.copies * self.channel_mw
        self.after_eco1 = os.path.basename(os.path.normpath(top_folder)).endswith("-eco1")
        self.checks = []
        self.depth = {}
        self.group_table()
        self.units = {}
        self.banks = []
        for level in (self.channel, self.top):
            self.attribute(level)
        self.sram_rows()
        self.cmac_rows()
        self.gate_rows()

    # LEVELS AND GROUPS
    def measured(self, level):
        parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "clock": 0.0, "sequential": 0.0,
                 "combinational": 0.0, "macro": 0.0}
        for instance, (internal, switching, leakage, total) in level.power.items():
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leakage
            kind = level.kind(instance)
            group = "combinational" if kind == "physical" else kind
            parts[group] += total
            if level.netlist.kinds[instance] == self.channel.netlist.name:
                parts["macro"] += self.channel_mw
        parts["power"] = parts["clock"] + parts["sequential"] + parts["combinational"] + parts["macro"]
        for group in GROUPS:
            figure = level.figures[f"{group}_mw" if group == "power" else f"{group}_power_mw"]
            self.checks.append((f"{level.role} {group}", parts[group], figure))
        return parts

    def group_table(self):
        channel = self.measured(self.channel)
        top = self.measured(self.top)
        channels = {group: self.copies * value for group, value in channel.items()}
        own = dict(top)
        own["power"] = top["power"] - self.copies * self.channel_mw
        own["macro"] = top["macro"] - self.copies * self.channel_mw
        block = {group: own[group] + channels[group] for group in GROUPS}
        block["power"] = top["power"]
        self.groups = {"channel": channel, "channels": channels, "own": own, "block": block}

    # UNITS
    def attribute(self, level):
        unit_of, depth, sinks = attribute(level)
        for cell, kinds in sinks.items():
            unit_of[cell] = leftover_unit(kinds)
        rows = collections.defaultdict(lambda: {"cells": 0, "total": 0.0, "sequential": 0.0, "combinational": 0.0,
                                                "clock": 0.0, "macro": 0.0})
        for instance, unit in unit_of.items():
            row = rows[unit]
            kind = level.kind(instance)
            total = level.power[instance][3]
            if level.netlist.kinds[instance] == self.channel.netlist.name:
                total += self.channel_mw
            row["cells"] += 1
            row["total"] += total
            row["combinational" if kind == "physical" else kind] += total
        if len(unit_of) != len(level.netlist.cells):
            fail(f"{level.netlist.path}: {len(level.netlist.cells) - len(unit_of)} instances belong to no unit")
        expected = level.figures["power_mw"]
        self.checks.append((f"{level.role} units summed", sum(row["total"] for row in rows.values()), expected))
        self.units[level.role] = dict(rows)
        self.depth[level.role] = max(depth.values(), default=0)
        combinational = {instance for instance in level.netlist.cells if level.kind(instance) == "combinational"}
        for key, row in find_banks(level, combinational).items():
            row["level"] = level.role
            row["key"] = key
            self.bank_loads(level, row)
            self.banks.append(row)

    # BANK LOADS
    def cycles(self, clock, prefix):
        counters = {"clk": (prefix, "cycles of clk"), "core_clk": ("", "cycles of core_clk"),
                    "hclk": ("", "cycles of hclk"), "seq_clk": ("", "cycles of seq_clk"),
                    "u_clock_control.u_capture_gate": ("u_capture", "cycles of capture_clk")}
        if clock not in counters:
            fail(f"no count of the cycles of {clock}")
        return self.loads.get(*counters[clock])[2]

    def bank_loads(self, level, row):
        prefixes = [f"u_ch{copy}" for copy in range(self.copies)] if level.role == "channel" else [""]
        per_entry = []
        frames = []
        for prefix in prefixes:
            frame_count = self.cycles("clk" if level.role == "channel" else "core_clk", prefix) / 32
            frames.append(frame_count)
            for (copy, entry), (path, bank) in sorted(row["monitors"].items(), key=str):
                where = ".".join(part for part in (prefix, path) if part)
                if (where, bank) in self.loads.counts:
                    per_entry.append(self.loads.counts[(where, bank)][1] / frame_count)
                elif row["every_cycle"]:
                    per_entry.append(self.cycles(row["clock"], prefix) / frame_count)
                    row["counted_by_clock"] = True
                elif row["load"] == "clock gate":
                    # A bank that the RTL run has no monitor for, behind gates of its own: its loads are
                    # its gates' enabled cycles in the gate-level run of the same workload
                    share = level.running_share()
                    per_entry.append(sum(level.rate(f"{gate}.GATE")[1] / share * 32 for gate in row["gate_names"])
                                     / len(row["gate_names"]))
                    row["counted_by_gate"] = True
                elif self.later:
                    # The RTL run's monitors follow release 1.1's registers; a bank of a later release
                    # that none of them counts shows as not counted, never as zero
                    row["not_counted"] = True
                else:
                    self.loads.get(where, bank)
        if row.get("not_counted"):
            row["entry_loads"] = row["bank_loads"] = None
        else:
            row["entry_loads"] = sum(per_entry) / len(per_entry)
            row["bank_loads"] = row["entry_loads"] * len(row["entries"])
        row["frames"] = sum(frames) / len(frames)
        row["block_copies"] = len(row["copies"]) * (self.copies if level.role == "channel" else 1)
        scale = self.copies if level.role == "channel" else 1
        row["block_flop_mw"] = row["flop_mw"] * scale
        row["block_mux_mw"] = row["mux_mw"] * scale

    # SRAMS
    def sram_rows(self):
        self.srams = []
        for level in (self.channel, self.top):
            share = level.running_share()
            for instance in sorted(level.netlist.cells):
                cell = level.netlist.kinds[instance]
                if not cell.startswith("RM_"):
                    continue
                pin = enable_pin(level, instance)
                polarity = enable_polarity(self.kit, cell, pin)
                _, duty = level.rate(f"{instance}.{pin}")
                enabled = duty if polarity == "high" else 1 - duty
                write_pins = [name for name in level.netlist.cells[instance] if re.fullmatch(r"(A_)?WEN", name)]
                writes = level.rate(f"{instance}.{write_pins[0]}")[1] / share if len(write_pins) == 1 else None
                self.srams.append({
                    "level": level.role, "instance": instance, "pin": pin, "polarity": polarity,
                    "mw": level.power[instance][3], "enabled": enabled / share, "writes": writes,
                    "copies": self.copies if level.role == "channel" else 1, "clock": level.clock_port(),
                })

    # CMAC
    def cmac_rows(self):
        level = self.channel
        toggles, _ = level.rate(level.clock_port())
        cycles_per_second = toggles / 2
        share = level.running_share()
        registers = collections.defaultdict(list)
        for instance in level.netlist.cells:
            if instance.startswith("u_cmac.") and level.kind(instance) == "sequential":
                match = FLOP_NAME.match(instance)
                if not match:
                    fail(f"cannot read the register name of {instance}")
                registers[match["register"].removeprefix("u_cmac.")].append(instance)
        if not registers:
            fail(f"{level.netlist.path}: no flop of u_cmac")
        self.cmac = []
        for register, flops in sorted(registers.items()):
            rates = [level.rate(f"{flop}.D") for flop in flops]
            self.cmac.append({
                "register": register, "width": len(flops),
                "toggles": sum(rate for rate, _ in rates) / len(rates) / cycles_per_second,
                "mw": sum(level.power[flop][3] for flop in flops),
            })
        issue = [flop for flop in registers.get("valid_1", [])]
        if len(issue) != 1:
            fail("u_cmac.valid_1 is not a single flop")
        self.cmac_issue = level.rate(f"{issue[0]}.D")[1] / share

    # CLOCK GATES IN THE UNITS
    def gate_rows(self):
        self.gates = []
        for level in (self.channel, self.top):
            share = level.running_share()
            behind = collections.defaultdict(list)
            for instance in level.netlist.cells:
                if level.kind(instance) == "sequential" and "CLK" in level.netlist.cells[instance]:
                    kind, name = clock_source(level, level.netlist.net(instance, "CLK"))
                    if kind == "gate":
                        behind[name].append(instance)
            for instance in sorted(level.netlist.cells):
                if "slgcp" not in level.netlist.kinds[instance] or instance.startswith("u_clock_control."):
                    continue
                flops = behind.get(instance, [])
                self.gates.append({
                    "level": level.role, "instance": instance.removesuffix(".u_cell"), "flops": len(flops),
                    "enables": level.rate(f"{instance}.GATE")[1] / share * 32,
                    "gate_mw": level.power[instance][3],
                    "flop_mw": sum(level.power[flop][3] for flop in flops),
                })


# DOCUMENT

def rate(value):
    if value == 0:
        return "0"
    if value >= 10:
        return f"{value:.1f}"
    if value >= 1:
        return f"{value:.2f}"
    return f"{value:.3g}"


def words(count):
    names = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
    return names[count] if count < len(names) else str(count)


def percent(value):
    return f"{100 * value:.2f} %"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: auto", ""]
    for row in [header] + rows:
        mark = "   * -"
        for cell in row:
            lines.append(f"{mark} {cell}".rstrip())
            mark = "     -"
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


class Document:
    def __init__(self, releases):
        self.releases = releases
        self.parts = []

    def say(self, text):
        text = text.strip()
        if not text.startswith("..") and not re.search(r"\n[=~-]+$", text):
            text = textwrap.fill(" ".join(text.split()), 100)
        self.parts.append(text + "\n")

    def columns(self, values, format=mw):
        # One column per release, and the change when there are two
        cells = [format(value) if value is not None else "none" for value in values]
        if len(values) == 2:
            if None in values:
                cells.append("new" if values[0] is None else "gone")
            else:
                cells.append(f"{values[1] - values[0]:+.3f}")
        return cells

    def value_header(self, unit):
        if len(self.releases) == 1:
            return [unit]
        return [f"{release.name} ({unit})" for release in self.releases] + ["change"]

    # INTRODUCTION
    def introduction(self):
        first = self.releases[0]
        names = " against ".join(f"release {release.name}" for release in reversed(self.releases))
        self.say(heading(f"Power of {names}", "="))
        for release in self.releases:
            top = release.top
            self.say(f"""
The figures of release {release.name} come from {release.run}. The channel figures are those of the
channel's own sign-off run and the top's are those of the released top{" after ECO 1" if release.after_eco1 else ""}, both at the typical
corner, with the activity of a gate-level run of the routed netlists over the sustained workload
({top.figures['workload_ns'] / 1000:.1f} us at a core clock period of {top.period} ns). The top counts each of its
{words(release.copies)} channels with the channel run's {mw(release.channel_mw)} mW.{channels_note(release)} Bank loads come
from an RTL run of the same workload: {release.loads.source}.""")
        self.say(f"""
A frame is 32 cycles of a level's core clock. For the channel this is its own clock, which the top
gates and which ran in {percent(first.channel.running_share())} of the workload of release {first.name}.
Powers are in mW.""")

    # LEVELS AND GROUPS
    def levels(self):
        self.say(heading("Power by level and group", "-"))
        self.say("""
The channel column is one channel. The top's own logic is the top's total less its channels, so its
macro power is that of the four capture SRAMs. The whole block adds four channels to it.""")
        labels = {"power": "Total", "clock": "Clock", "sequential": "Sequential", "combinational": "Combinational",
                  "macro": "Macro", "internal": "Internal", "switching": "Switching", "leakage": "Leakage"}
        parts = [("channel", "Channel"), ("channels", "Four channels"), ("own", "Top's own logic"), ("block", "Whole block")]
        if len(self.releases) == 1:
            release = self.releases[0]
            rows = [[labels[group]] + [mw(release.groups[part][group]) for part, _ in parts] for group in GROUPS]
            self.say(table(f"Power by level and group, release {release.name} (mW)", ["Group"] + [title for _, title in parts], rows))
            return
        for part, title in parts:
            rows = [[labels[group]] + self.columns([release.groups[part][group] for release in self.releases]) for group in GROUPS]
            self.say(table(f"{title} (mW)", ["Group"] + self.value_header("mW"), rows))

    # UNITS
    def units(self):
        self.say(heading("Power by unit", "-"))
        self.say("""
Flops, latches and macros belong to the unit their instance name places them in. Clock cells, that
is the cells whose outputs carry a clock, form the clock tree rows, by stage. Combinational cells
have no hierarchical names. Each goes to the unit of the nearest flop it feeds: a breadth-first
search runs backwards from the D pins of all flops at once, through combinational cells only, and a
cell reached from two units at the same depth goes to the unit with more flops. Cells that reach no
D pin go to rows of their own by what they feed: ports only, SRAM or channel pins only, scan or reset
pins only, or nothing. Fill, decap and antenna cells share one row.""")
        for role, title in (("channel", "Channel (cal_channel)"), ("top", "Top (aegirine_cal)")):
            self.say(heading(title, "~"))
            first = self.releases[0]
            order = sorted(first.units[role], key=lambda unit: -first.units[role][unit]["total"])
            for release in self.releases[1:]:
                order += sorted(set(release.units[role]) - set(order))
            if len(self.releases) == 1:
                total = first.groups["channel" if role == "channel" else "block"]["power"]
                share = "Share of channel" if role == "channel" else "Share of block"
                header = ["Unit", "Covers", "Cells", "mW", share, "Flops", "Logic", "Clock", "Macro"]
                if role == "channel":
                    header.append(f"Block (x{first.copies})")
                rows = []
                for unit in order:
                    row = first.units[role][unit]
                    cells = [unit, COVERS.get(unit, ""), str(row["cells"]), mw(row["total"]), percent(row["total"] / total),
                             mw(row["sequential"]), mw(row["combinational"]), mw(row["clock"]), mw(row["macro"])]
                    if role == "channel":
                        cells.append(mw(row["total"] * first.copies))
                    rows.append(cells)
                self.say(table(f"{title}, release {first.name}", header, rows))
            else:
                rows = [[unit, COVERS.get(unit, "")] + self.columns([release.units[role][unit]["total"] if unit in release.units[role] else None
                                                                     for release in self.releases]) for unit in order]
                self.say(table(title, ["Unit", "Covers"] + self.value_header("mW"), rows))
        for release in self.releases:
            loose = {role: sum(row["total"] for unit, row in release.units[role].items()
                               if unit.startswith("logic to ") or unit == PHYSICAL) for role in release.units}
            self.say(f"""
In release {release.name}, {mw(loose['channel'])} mW of the channel and {mw(loose['top'])} mW of the
top's own logic sit in cells that feed no register, or in fill, decap and antenna cells, and so
belong to no unit. The deepest cell lies {release.depth['channel']} cells before a D pin in the
channel and {release.depth['top']} in the top.""")

    # BANKS
    def bank_labels(self):
        power = lambda row: -(row["block_flop_mw"] + row["block_mux_mw"])
        labels = {}
        for release in self.releases:
            for row in sorted(release.banks, key=power):
                labels.setdefault((row["level"], row["key"]), f"B{len(labels) + 1}")
        return labels

    def banks(self):
        self.say(heading("Register banks", "-"))
        self.say("""
A bank is a register of 16 bits or more, named by its register name without the bit index. Copies
made by generate loops (g_tone, g_channel, g_bank) share a row. The reference delay's entries, the
sequencer FIFO's storage words, the dispatcher's held words and envelope registers, and the shadow
fields of the configuration banks are grouped, so that the width reads entries x bits and the loads
are given per entry and per bank, a bank being all entries of one copy. The table lists the banks
that have an enable or a clock gate of their own and, marked as loading every cycle, those that have
neither. Two registers that the RTL declares with 16
bits are listed although synthesis kept 15 of them: u_core_access.address and
u_ahb_slave.transfer_address.""")
        self.say("""
Loads per frame count the cycles in which the load condition of the RTL holds after the bank's
reset is released, over the frames of the level's core clock in the RTL run. A bank that loads every
cycle loads once per cycle of its clock. The clock is found by following the flops' clock net back
through buffers and inverters to a root mux (named by its port), a clock gate or a port.""")
        self.say("""
Flops is the power of the bank's flops in one level, that is in one channel or in the top. Hold mux
is the power of the cells whose only load is one of those flops' D pins, followed backwards while
each cell's single output has the cell before as its only load. This is an upper bound on the hold
multiplexer, since logic that computes the loaded value and feeds nothing else counts too, as in
u_ahb_slave.hrdata. In block counts the copies in the whole block, and the block columns multiply the
channel's figures by four. Labels follow the block power of release {name} and stay with their bank.
""".replace("{name}", self.releases[0].name))
        labels = self.bank_labels()
        rows_of = [{(row["level"], row["key"]): row for row in release.banks} for release in self.releases]
        order = sorted(labels, key=lambda key: int(labels[key][1:]))

        def width(row):
            entries = len(row["entries"])
            return f"{entries} x {row['entry_width']}" if entries > 1 else str(row["entry_width"])

        def clock(row):
            name = row["clock"].removeprefix("u_clock_control.")
            return f"{name} through {row['gates']} gates" if row["gates"] else name

        def loads(row):
            if row["bank_loads"] is None:
                return "not counted"
            if len(row["entries"]) > 1:
                return f"{rate(row['entry_loads'])} / {rate(row['bank_loads'])}"
            return rate(row["bank_loads"])

        if len(self.releases) == 1:
            header = ["Label", "Level", "Bank", "Clock", "Width", "In block", "Load", "Loads per frame",
                      "Flops", "Hold mux", "Block flops", "Block hold mux"]
            rows = []
            for key in order:
                row = rows_of[0][key]
                rows.append([labels[key], row["level"], row["key"], clock(row), width(row), str(row["block_copies"]),
                             row["load"], loads(row),
                             mw(row["flop_mw"]), mw(row["mux_mw"]), mw(row["block_flop_mw"]), mw(row["block_mux_mw"])])
            self.say(table(f"Register banks, release {self.releases[0].name}", header, rows))
        else:
            header = ["Label", "Level", "Bank"] + [f"Width {release.name}" for release in self.releases] \
                + [f"Loads per frame {release.name}" for release in self.releases] + self.value_header("block mW")
            rows = []
            for key in order:
                present = [rows_of[index].get(key) for index in range(len(self.releases))]
                rows.append([labels[key], key[0], key[1]] + [width(row) if row else "none" for row in present]
                            + [loads(row) if row else "none" for row in present]
                            + self.columns([row["block_flop_mw"] + row["block_mux_mw"] if row else None for row in present]))
            self.say(table("Register banks, flops and hold muxes", header, rows))
        for release in self.releases:
            total = sum(row["block_flop_mw"] + row["block_mux_mw"] for row in release.banks)
            enabled = sum(row["block_flop_mw"] + row["block_mux_mw"] for row in release.banks if not row["every_cycle"])
            self.say(f"""
In release {release.name} the listed banks draw {mw(total)} mW of the block's {mw(release.groups['block']['power'])} mW,
and those with an enable or a clock gate of their own draw {mw(enabled)} mW of it.""")

    # SRAMS
    def srams(self):
        self.say(heading("SRAM activity", "-"))
        first = self.releases[0]
        pins = sorted({(row["pin"], row["polarity"]) for release in self.releases for row in release.srams})
        self.say(f"""
Enabled is the share of the level's core clock cycles in which the SRAM's enable pin is active,
from the pin's duty in the gate-level activity and its active level in the kit's model
({", ".join(f"{pin} active {polarity}" for pin, polarity in pins)}). The RTL drives the write
enable only together with the enable, in the channel's table port as in the capture, so the write
enable's duty gives the writes and the rest of the enabled cycles are reads. Every enabled cycle
reads or writes, since the read enable is the inverse of the write enable.""")
        if len(self.releases) == 1:
            header = ["SRAM", "Level", "In block", "mW each", "Block mW", "Enable pin", "Enabled", "Writes", "Reads"]
            rows = []
            for row in first.srams:
                writes = row["writes"]
                rows.append([row["instance"], row["level"], str(row["copies"]), mw(row["mw"]), mw(row["mw"] * row["copies"]),
                             row["pin"], percent(row["enabled"]), percent(writes) if writes is not None else "n/a",
                             percent(row["enabled"] - writes) if writes is not None else "n/a"])
            self.say(table(f"SRAMs, release {first.name}", header, rows))
        else:
            names = []
            for release in self.releases:
                names += [(row["level"], row["instance"]) for row in release.srams if (row["level"], row["instance"]) not in names]
            found = [{(row["level"], row["instance"]): row for row in release.srams} for release in self.releases]
            rows = [[name[1], name[0]] + self.columns([by_name.get(name, {}).get("mw") for by_name in found])
                    + [percent(by_name[name]["enabled"]) if name in by_name else "none" for by_name in found] for name in names]
            self.say(table("SRAMs", ["SRAM", "Level"] + self.value_header("mW each")
                           + [f"Enabled {release.name}" for release in self.releases], rows))
        for release in self.releases:
            channel = [row for row in release.srams if row["level"] == "channel"]
            if channel and channel[0]["writes"] is not None:
                enabled = sum(row["enabled"] for row in channel) / len(channel) * 32
                writes = sum(row["writes"] for row in channel) / len(channel) * 32
                self.say(f"""
In release {release.name} a channel table is enabled in {rate(enabled)} cycles per frame, of which
{rate(writes)} write and {rate(enabled - writes)} read.""")

    # CMAC
    def cmac(self):
        self.say(heading("cmac operands", "-"))
        self.say("""
The cmac's flops load every cycle. D toggles is the mean toggle count of a flop's D pin per channel
clock cycle, over the bits of each register, from the gate-level activity of the channel run.""")
        registers = []
        for release in self.releases:
            registers += [row["register"] for row in release.cmac if row["register"] not in registers]
        found = [{row["register"]: row for row in release.cmac} for release in self.releases]
        if len(self.releases) == 1:
            rows = [[name, str(found[0][name]["width"]), rate(found[0][name]["toggles"]), mw(found[0][name]["mw"])]
                    for name in registers]
            self.say(table(f"u_cmac flops, release {self.releases[0].name}", ["Register", "Bits", "D toggles per cycle", "Flops mW"], rows))
        else:
            rows = [[name] + [rate(by_name[name]["toggles"]) if name in by_name else "none" for by_name in found]
                    + self.columns([by_name[name]["mw"] if name in by_name else None for by_name in found]) for name in registers]
            self.say(table("u_cmac flops", ["Register"] + [f"D toggles {release.name}" for release in self.releases]
                           + self.value_header("flops mW"), rows))
        for release in self.releases:
            by_name = {row["register"]: row for row in release.cmac}
            operands = [by_name[name] for name in ("a_1", "b_1", "c_1", "d_1") if name in by_name]
            operand_toggles = sum(row["toggles"] for row in operands) / len(operands)
            idle = [release.loads.get(f"u_ch{copy}.u_cmac", "idle") for copy in range(release.copies)]
            changed = [release.loads.get(f"u_ch{copy}.u_cmac", "idle_operand_change") for copy in range(release.copies)]
            idle_share = sum(count[1] for count in idle) / sum(count[2] for count in idle)
            changed_share = sum(count[1] for count in changed) / sum(count[1] for count in idle)
            verdict = "so its operands do switch in idle cycles" if changed_share > 0 else "so its operands hold still in idle cycles"
            self.say(f"""
In release {release.name} the cmac issues in {percent(release.cmac_issue)} of the channel's cycles
({rate(release.cmac_issue * 32)} per frame), while the D pins of a_1 to d_1 toggle
{rate(operand_toggles)} times per cycle and bit, and k_1 {rate(by_name['k_1']['toggles'])} times. In
the RTL run the cmac has no issue in {percent(idle_share)} of the channel's cycles, and in
{percent(changed_share)} of those idle cycles its operand inputs differ from the cycle before,
{verdict}.""")

    # CLOCK GATES
    def gates(self):
        if not any(release.gates for release in self.releases):
            return
        self.say(heading("Clock gates in the units", "-"))
        self.say("""
Gates of the kind sg13g2_slgcp_1 outside u_clock_control, with the flops whose clock they drive,
their enable cycles per frame from the duty of the GATE pin, and the power of the gate and of its
flops.""")
        for release in self.releases:
            if not release.gates:
                continue
            rows = [[row["instance"], row["level"], str(row["flops"]), rate(row["enables"]), mw(row["gate_mw"]), mw(row["flop_mw"])]
                    for row in release.gates]
            self.say(table(f"Clock gates, release {release.name}",
                           ["Gate", "Level", "Flops", "Enable cycles per frame", "Gate mW", "Flops mW"], rows))

    # CHECKS
    def checks(self):
        self.say(heading("Checks", "-"))
        self.say("""
Each group summed here from the instance tables is compared with the figure of its sign-off report,
and the units of each level are summed against the level's total. Every instance lands in exactly one
unit row, so no power is left out, and the power that belongs to no unit is given under Power by
unit. The top's macro figure matches its capture SRAMs plus four times the channel run's total, which
shows that the top counts each channel with that run's figure.""")
        for release in self.releases:
            rows = [[what, f"{mine:.6f}", f"{report:.6f}", f"{mine - report:+.2e}"] for what, mine, report in release.checks]
            self.say(table(f"Sums against the reports, release {release.name} (mW)", ["Figure", "Summed here", "Report", "Difference"], rows))
            worst = max(abs(mine - report) for _, mine, report in release.checks)
            if worst > 1e-6:
                fail(f"release {release.name}: a sum misses its report figure by {worst:.2e} mW")
            delay = [row for row in release.banks if row["key"].endswith("u_ref_delay.entry[*]")]
            for row in delay:
                self.say(f"""
In release {release.name} each reference delay entry loads {rate(row['entry_loads'])} times per
channel frame, once in {rate(1 / row['entry_loads'])} frames, and each delay line
{rate(row['bank_loads'])} times, as the {len(row['entries'])} entries and one write per frame
give.""")

    # LIMITS
    def limits(self):
        self.say(heading("Limits of the method", "-"))
        self.say("""
The channel's figures are one channel's, from the channel run, and the top counts all four channels
with them, although the four run with different loop delays. Attribution by nearest register puts
logic shared by two units into one of them, and logic that feeds only SRAM pins, such as the table
ports' address and data muxes, into a row of its own. The hold mux figure includes any logic that
feeds only one flop, so for banks whose value is computed bit by bit it holds more than the mux.
Loads come from the RTL run and power from the gate-level run of the same workload. Both runs pass
the same bench, but their cycle counts are not matched one to one.""")

    def render(self):
        inputs = " ".join(path for release in self.releases for path in release.inputs)
        self.parts.insert(0, f".. Generated by scripts/power_table.py from {inputs}\n")
        self.introduction()
        self.levels()
        self.units()
        self.banks()
        self.srams()
        self.cmac()
        self.gates()
        self.checks()
        self.limits()
        return "\n".join(self.parts)


COVERS = {unit: covers for rules in (CHANNEL_UNITS, TOP_UNITS) for _, unit, covers in rules}
COVERS |= {
    CLOCK_PREFIX + "root buffer": "clkbuf_0_*",
    CLOCK_PREFIX + "middle levels": "other clkbuf_*",
    CLOCK_PREFIX + "leaf buffers": "clkbuf_leaf_*",
    CLOCK_PREFIX + "root muxes": "u_clock_control.u_*_root_mux",
    CLOCK_PREFIX + "trunk": "core_trunk_*",
    CLOCK_PREFIX + "regional gates": "gates in u_clock_control",
    CLOCK_PREFIX + "branch buffers": "u_chN_clock, u_chN_lockup_clock and below",
    CLOCK_PREFIX + "core tree": "core_tree_* and buffers below",
    CLOCK_PREFIX + "capture tree": "below u_capture_gate",
    CLOCK_PREFIX + "hclk tree": "below u_hclk_root_mux",
    CLOCK_PREFIX + "seq_clk tree": "below u_seq_root_mux",
    CLOCK_PREFIX + "clock gates": "gates outside u_clock_control",
    CLOCK_PREFIX + "below clock gates": "buffers below those gates",
    "logic to ports": "feeds output ports only",
    "logic to SRAMs": "feeds SRAM pins only",
    "logic to channels": "feeds channel pins only",
    "logic to scan pins": "feeds SCD and SCE only",
    "logic to reset pins": "feeds RESET_B only",
    "logic to clock cells": "feeds clock cells only",
    "logic to mixed pins": "feeds several of the above",
    "logic to nothing": "feeds no pin",
    PHYSICAL: "sg13g2_fill_*, decap, antennanp",
}


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power table of one release, or of two side by side.")
    fields = ("NAME", "RUN", "CHANNEL_SIGNOFF", "TOP_SIGNOFF", "CHANNEL_NETLIST", "TOP_NETLIST", "LOADS")
    parser.add_argument("--release", nargs=7, metavar=fields, help="one release")
    parser.add_argument("--before", nargs=7, metavar=fields, help="the earlier of two releases")
    parser.add_argument("--after", nargs=7, metavar=fields, help="the later of two releases")
    parser.add_argument("--monitors", default="1.1", metavar="NAME",
                        help="the release whose registers the RTL run's monitors follow (default 1.1); a bank of "
                             "another release that no monitor counts shows as not counted")
    arguments = parser.parse_args()
    if bool(arguments.release) == bool(arguments.before or arguments.after) or bool(arguments.before) != bool(arguments.after):
        parser.error("give --release, or both --before and --after")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    given = [arguments.release] if arguments.release else [arguments.before, arguments.after]
    releases = [Release(*values, kit, later=values[0] != arguments.monitors) for values in given]
    sys.stdout.write(Document(releases).render())


if __name__ == "__main__":
    main()
