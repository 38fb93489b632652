#!/usr/bin/env python3
"""Standard-cell power by unit and by phase of the iteration."""

import argparse
import os
import re
import sys

from power_groups import check_against_design, read_groups
from power_summary import cell_power

PHASES = ("capture", "correlation", "update", "burst")
PHASE_COLUMNS = {"capture": "capture", "correlation": "correlate", "update": "update", "burst": "burst"}
WINDOWS = ("idle", "busy") + PHASES
TOP = -1

# Units in the order of the tables, with the level that holds them
UNITS = (
    ("capture", "capture path", "top"),
    ("spine", "spine buses", "top"),
    ("crossbar", "crossbar", "top"),
    ("lag_search", "lag search", "top"),
    ("update", "update and coefficient port", "top"),
    ("registers", "registers and APB bridge", "top"),
    ("controller", "controller", "top"),
    ("tap_ring", "memory-tap ring", "both"),
    ("write_path", "write path", "bank"),
    ("read_path", "read path", "bank"),
    ("lanes", "lanes", "bank"),
    ("accumulators", "accumulators", "bank"),
    ("readout", "readout", "bank"),
    ("bank_control", "configuration and control", "bank"),
    ("hold_top", "hold cells, top", "top"),
    ("hold_bank", "hold cells, banks", "bank"),
    ("clock_root", "clock root and trunk", "top"),
    ("clock_ungated", "clock, ungated branch", "top"),
    ("clock_bank_top", "clock, bank gates to pins", "top"),
    ("clock_lag", "clock, lag search branch", "top"),
    ("clock_corr", "clock, correlation branch", "top"),
    ("clock_apb", "clock, APB branch", "top"),
    ("clock_storage", "clock, register storage branch", "top"),
    ("clock_stage", "clock, writer stage branch", "top"),
    ("clock_bank", "clock, bank tree", "bank"),
    ("clock_lane", "clock, lane branch", "bank"),
    ("clock_write", "clock, write branch", "bank"),
    ("clock_write_pin", "clock, write pin branch", "bank"),
    ("clock_read", "clock, read branch", "bank"),
    ("clock_config", "clock, configuration branch", "bank"),
    ("clock_readout", "clock, readout branch", "bank"),
)
UNIT_LABELS = {key: label for key, label, _ in UNITS}

# Named cells: the module path or register name decides
TOP_PATHS = (
    (r"u_writer\.", "capture"),
    (r"u_crossbar\.", "crossbar"),
    (r"u_lag_search\.", "lag_search"),
    (r"(u_update|u_coef_port)\.", "update"),
    (r"(u_registers|u_apb_bridge|u_irq_sync|u_apb_reset_sync)\.", "registers"),
    (r"(u_controller|u_reader|u_config|u_gate_control|u_reset_control|u_core_reset_sync)\.", "controller"),
    (r"ring\[", "tap_ring"),
)
BANK_PATHS = (
    (r"g_lane\[\d+\]\.u_lane\.u_acc\.", "accumulators"),
    (r"g_lane\[\d+\]\.u_lane\.", "lanes"),
    (r"u_read\.|(rd_valid_q|rd_clear_q|rd_ref_addr_q|rd_obs_addr_q|rd_rot_q|rd_half_q|read_pipe|clear_pipe"
     r"|half_pipe|xb_data_q|xb_valid_q)[\[$]", "read_path"),
    (r"(wr_en_q|wr_addr_q|wr_ref_q|wr_obs_q)[\[$]", "write_path"),
    (r"u_readout\.|(acc_sel_q|acc_ready)[\[$]", "readout"),
    (r"(tap_out|tap_data_q|tap_valid_q)[\[$]", "tap_ring"),
    (r"u_config\.|u_(lane|write|write_pin|read|config|readout)_gate\.|(cfg_valid_q|cfg_addr_q|cfg_data_q|bank_id_q|rst_q"
     r"|lane_gate_en|write_gate_en|read_gate_en|config_gate_en|readout_gate_en|lanes_ending_q)[\[$]", "bank_control"),
)
TOP_PATHS = tuple((re.compile(pattern), unit) for pattern, unit in TOP_PATHS)
BANK_PATHS = tuple((re.compile(pattern), unit) for pattern, unit in BANK_PATHS)

# Names that synthesis, repair, the tree builder and the release 1.1 patch give
SYNTHESIZED = re.compile(r"(_\d+_|(rebuffer|remap|load_slew|max_length|input|output|hold|eco_)\d+|u_bank[0-5]_\d+)")

# The branch of a clock cell: its nearest clock gate upstream, by the level of the cell
GATE_BRANCHES = (
    (TOP, re.compile(r"u_gate_control\.g_bank\[\d\]\."), {"top": "clock_bank_top", "bank": "clock_bank"}),
    (TOP, re.compile(r"u_gate_control\.u_lag_gate\."), {"top": "clock_lag"}),
    (TOP, re.compile(r"u_gate_control\.u_corr_gate\."), {"top": "clock_corr"}),
    (TOP, re.compile(r"u_registers\.u_storage_gate\."), {"top": "clock_storage"}),
    (TOP, re.compile(r"u_writer\.u_stage_gate\."), {"top": "clock_stage"}),
    ("bank", re.compile(r"u_lane_gate\."), {"bank": "clock_lane"}),
    ("bank", re.compile(r"u_write_gate\."), {"bank": "clock_write"}),
    ("bank", re.compile(r"u_write_pin_gate\."), {"bank": "clock_write_pin"}),
    ("bank", re.compile(r"u_read_gate\."), {"bank": "clock_read"}),
    ("bank", re.compile(r"u_config_gate\."), {"bank": "clock_config"}),
    ("bank", re.compile(r"u_readout_gate\."), {"bank": "clock_readout"}),
)
CLOCK_PORTS = {"clk": ("clock_root", "clock_ungated"), "pclk": ("clock_apb", "clock_apb")}

BANK_NAME = re.compile(r"^u_bank([0-5])/(.*)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_LABELS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    raise ValueError(message)


class Netlist:
    """Leaf cells of both levels, linked flat, with the nets on their signal pins."""

    def __init__(self, path):
        self.names = []
        self.index = {}
        self.master = []
        self.kind = []
        self.level = []
        self.local = []
        self.outputs = []
        self.inputs = []
        self.drivers = {}
        self.loads = {}
        self.input_ports = {}
        with open(path, encoding="utf-8") as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if len(words) == 4 and words[0] == "port" and words[2] in ("input", "output", "inout"):
                    if words[2] == "input":
                        self.input_ports[words[3]] = words[1]
                    continue
                if len(words) < 4 or words[0] != "inst":
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                self.add(words, path, number)
        if not self.names:
            fail(f"{path} lists no instance")
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                fail(f"{path}: net {net} has {len(drivers)} drivers")

    def add(self, words, path, number):
        name, master, kind = words[1:4]
        if name in self.index:
            fail(f"{path}:{number}: {name} listed twice")
        cell = len(self.names)
        match = BANK_NAME.match(name)
        self.names.append(name)
        self.index[name] = cell
        self.master.append(master)
        self.kind.append(kind)
        self.level.append(int(match.group(1)) if match else TOP)
        self.local.append(match.group(2) if match else name)
        outputs = []
        inputs = []
        for word in words[4:]:
            parts = word.split(":", 2)
            if len(parts) != 3 or parts[0] not in ("i", "o"):
                fail(f"{path}:{number}: unparsed pin {word}")
            direction, pin, net = parts
            if direction == "o":
                outputs.append(net)
                self.drivers.setdefault(net, []).append(cell)
            else:
                inputs.append((pin, net))
                self.loads.setdefault(net, []).append(cell)
        self.outputs.append(outputs)
        self.inputs.append(inputs)

    def fanout(self, cell):
        for net in self.outputs[cell]:
            yield from self.loads.get(net, ())

    def fanin(self, cell):
        for _, net in self.inputs[cell]:
            yield from self.drivers.get(net, ())

    def level_name(self, cell):
        return "top" if self.level[cell] == TOP else "bank"


def bank_pin_nets(path):
    """Return the nets of the top netlist that meet a bank pin."""
    with open(path, encoding="utf-8") as source:
        text = source.read()
    nets = set()
    banks = 0
    for match in re.finditer(r"^\s*cal_bank\s+(u_bank[0-5])\s*\((.*?)\);", text, re.S | re.M):
        body = re.sub(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+", " ", match.group(2))
        body = re.sub(r"\.\w+\s*\(", "(", body)
        for escaped, plain in re.findall(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)", body):
            nets.add(escaped or plain)
        banks += 1
    if banks != 6:
        fail(f"{path} instantiates {banks} banks, not 6")
    return nets


def read_listing(path):
    """Return {instance: (group, master, internal, switching, leakage)} of one session's cell listing."""
    cells = {}
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 7 or words[2] not in ("hold", "clock_tree", "register", "sram", "rest"):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                values = tuple(float(word) for word in words[4:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            cells[words[0]] = (words[2], words[1]) + values
    if not cells:
        fail(f"{path} is empty")
    return cells


class Attribution:
    """Share of each cell's power that each unit takes, by name, clock branch, fan-out or fan-in."""

    def __init__(self, netlist, groups, bank_nets):
        self.netlist = netlist
        self.groups = groups
        self.bank_nets = bank_nets
        count = len(netlist.names)
        self.path_unit = [self.unit_by_path(cell) for cell in range(count)]
        self.synthesized = [bool(SYNTHESIZED.fullmatch(netlist.local[cell])) for cell in range(count)]
        self.memo = {}
        self.shares = {}
        self.rules = {}
        self.unattributed = []
        for cell in range(count):
            self.attribute(cell)
        self.register_branch = {}
        self.hold_class = {}
        for cell in range(count):
            if self.group(cell) == "register":
                self.register_branch[netlist.names[cell]] = self.sink_branch(cell)
            elif self.group(cell) == "hold":
                self.hold_class[netlist.names[cell]] = (netlist.level_name(cell), self.hold_load(cell))

    def unit_by_path(self, cell):
        table = TOP_PATHS if self.netlist.level[cell] == TOP else BANK_PATHS
        for pattern, unit in table:
            if pattern.match(self.netlist.local[cell]):
                return unit
        return None

    def group(self, cell):
        return self.groups[self.netlist.names[cell]]

    def attribute(self, cell):
        netlist = self.netlist
        bank = netlist.level[cell]
        group = self.group(cell)
        if group == "sram":
            self.take(cell, "sram", {("sram", bank): 1.0})
        elif group == "hold":
            self.take(cell, "hold", {("hold_top" if bank == TOP else "hold_bank", bank): 1.0})
        elif group == "clock_tree":
            self.take(cell, "clock", {(self.clock_branch(cell), bank): 1.0})
        elif self.path_unit[cell]:
            self.take(cell, "name", {(self.path_unit[cell], bank): 1.0})
        elif not self.synthesized[cell]:
            self.unattributed.append(f"{netlist.names[cell]} ({netlist.master[cell]}): no unit for its name")
        elif self.is_repeater(cell) and (self.spine(cell, True) or self.spine(cell, False)):
            self.take(cell, "spine", {("spine", TOP): 1.0})
        else:
            for rule, forward, local in (("fanout", True, True), ("fanin", False, True), ("fanout across", True, False)):
                units = self.cone(cell, forward, local)
                if units:
                    self.take(cell, rule, {unit: 1.0 / len(units) for unit in units})
                    return
            self.unattributed.append(f"{netlist.names[cell]} ({netlist.master[cell]}): reaches no named cell")

    def take(self, cell, rule, shares):
        self.shares[self.netlist.names[cell]] = shares
        self.rules[rule] = self.rules.get(rule, 0) + 1

    def is_repeater(self, cell):
        return (self.netlist.level[cell] == TOP and self.synthesized[cell]
                and self.netlist.kind[cell] in ("buffer", "inverter") and self.group(cell) in ("rest", "hold"))

    def reach(self, cell, key, forward, passable, contribution, own=lambda _: set()):
        """Union of what a cell and the cells beyond it contribute, passing through the passable ones."""
        netlist = self.netlist
        memo = self.memo.setdefault(key, {})
        step = netlist.fanout if forward else netlist.fanin
        state = {}
        stack = [(cell, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if not expanded:
                state[current] = "open"
                stack.append((current, True))
                for other in step(current):
                    if other in memo or not passable(current, other):
                        continue
                    if state.get(other) == "open":
                        fail(f"loop through {netlist.names[other]}")
                    stack.append((other, False))
                continue
            found = set(own(current))
            for other in step(current):
                found |= memo[other] if passable(current, other) else contribution(current, other)
            memo[current] = frozenset(found)
            state[current] = "done"
        return memo[cell]

    def spine(self, cell, forward):
        """Tell whether a chain of top repeaters joins the cell to a bank pin."""
        netlist = self.netlist

        def own(current):
            nets = netlist.outputs[current] if forward else [net for _, net in netlist.inputs[current]]
            return {True} if any(net in self.bank_nets for net in nets) else set()

        return bool(self.reach(cell, ("spine", forward), forward, lambda _, other: self.is_repeater(other),
                               lambda _, other: set(), own))

    def cone(self, cell, forward, local):
        """Units of the named cells that the cell reaches through cells with synthesized names."""
        level = self.netlist.level

        def passable(current, other):
            return ((not local or level[other] == level[current]) and self.synthesized[other]
                    and not self.path_unit[other] and self.group(other) != "clock_tree")

        def contribution(current, other):
            if self.path_unit[other] and (not local or level[other] == level[current]):
                return {(self.path_unit[other], level[other])}
            return set()

        return self.reach(cell, ("cone", forward, local), forward, passable, contribution)

    def clock_branch(self, cell):
        """Branch of a clock cell: the gate above it, or its source port."""
        netlist = self.netlist
        level = netlist.level_name(cell)
        current = cell
        seen = set()
        while True:
            if netlist.kind[current] == "clock_gate":
                return self.gate_branch(current, level, cell)
            if current in seen:
                fail(f"clock loop through {netlist.names[current]}")
            seen.add(current)
            sources = [other for other in netlist.fanin(current) if self.group(other) == "clock_tree"]
            ports = [netlist.input_ports[net] for _, net in netlist.inputs[current] if net in netlist.input_ports
                     and netlist.input_ports[net] in CLOCK_PORTS]
            if len(sources) + len(ports) != 1:
                fail(f"clock cell {netlist.names[current]} has {len(sources) + len(ports)} clock sources")
            if ports:
                root, branch = CLOCK_PORTS[ports[0]]
                return root if self.feeds_gate(cell) else branch
            current = sources[0]

    def gate_branch(self, gate, level, cell):
        netlist = self.netlist
        for gate_level, pattern, branches in GATE_BRANCHES:
            if (gate_level == TOP) != (netlist.level[gate] == TOP) or not pattern.match(netlist.local[gate]):
                continue
            if level not in branches:
                break
            return branches[level]
        fail(f"clock cell {netlist.names[cell]} lies below {netlist.names[gate]}, which no branch names")

    def sink_branch(self, cell):
        """Branch of the clock cell or port that clocks a register."""
        netlist = self.netlist
        sources = [other for other in netlist.fanin(cell) if self.group(other) == "clock_tree"]
        ports = [netlist.input_ports[net] for _, net in netlist.inputs[cell]
                 if netlist.input_ports.get(net) in CLOCK_PORTS]
        if len(sources) + len(ports) != 1:
            fail(f"register {netlist.names[cell]} has {len(sources) + len(ports)} clock sources")
        if ports:
            return CLOCK_PORTS[ports[0]][1]
        return self.clock_branch(sources[0])

    def hold_load(self, cell):
        """What a hold cell reaches through cells with synthesized names: SRAM pins or a unit's registers."""
        level = self.netlist.level

        def passable(current, other):
            return (level[other] == level[current] and self.synthesized[other] and not self.path_unit[other]
                    and self.group(other) not in ("clock_tree", "sram"))

        def contribution(current, other):
            if level[other] != level[current]:
                return set()
            if self.group(other) == "sram":
                return {"SRAM pins"}
            if self.path_unit[other]:
                return {UNIT_LABELS[self.path_unit[other]]}
            return set()

        loads = self.reach(cell, "hold", True, passable, contribution)
        return ", ".join(sorted(loads)) if loads else "no named cell of its level"

    def feeds_gate(self, cell):
        return bool(self.reach(cell, "gate", True, lambda _, other: self.group(other) == "clock_tree"
                               and self.netlist.kind[other] != "clock_gate",
                               lambda _, other: {True} if self.netlist.kind[other] == "clock_gate" else set()))


def sum_session(listing, attribution):
    """Return {(unit, bank): [internal, switching, leakage]} of one session."""
    sums = {}
    for name, (_, _, *values) in listing.items():
        for key, share in attribution.shares[name].items():
            entry = sums.setdefault(key, [0.0, 0.0, 0.0])
            for field, value in enumerate(values):
                entry[field] += share * value
    return sums


def register_sums(listing, attribution):
    """Return {(branch, unit): [registers, internal, switching, leakage]} of the registers on each clock branch."""
    sums = {}
    for name, branch in attribution.register_branch.items():
        for (unit, _), share in attribution.shares[name].items():
            entry = sums.setdefault((branch, unit), [0.0, 0.0, 0.0, 0.0])
            entry[0] += share
            for field, value in enumerate(listing[name][2:], 1):
                entry[field] += share * value
    return sums


def branch_registers(registers, branch, units=None):
    """Sum the registers of one branch, or of some of its units."""
    total = [0.0, 0.0, 0.0, 0.0]
    for (member, unit), values in registers.items():
        if member == branch and (units is None or unit in units):
            total = [old + new for old, new in zip(total, values)]
    return total


def hold_sums(listing, attribution):
    """Return {(level, loads): [cells, power]} of the hold cells by what they drive."""
    sums = {}
    for name, key in attribution.hold_class.items():
        entry = sums.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += sum(listing[name][2:])
    return sums


def print_holds(corner, idle_holds, busy_holds):
    print(f"\nHold cells by what they drive, {corner} (mW)")
    print(f"{'level':<5} {'cells':>6} {'idle':>9} {'sustained':>9}  loads")
    for key, (cells, power) in sorted(busy_holds.items(), key=lambda item: -item[1][1]):
        print(f"{key[0]:<5} {cells:>6d} {mw(idle_holds[key][1])} {mw(power)}  {key[1]}")


def flavour_sums(listing):
    """Return {flavour: [cells, leakage]} of the standard cells by threshold flavour."""
    sums = {}
    for name, (group, master, *values) in listing.items():
        if group == "sram":
            continue
        match = FLAVOUR.search(master)
        if not match:
            fail(f"{name}: no threshold flavour in the master {master}")
        entry = sums.setdefault(match.group(1), [0, 0.0])
        entry[0] += 1
        entry[1] += values[2]
    return sums


def by_unit(sums, field=None):
    totals = {}
    for (unit, _), values in sums.items():
        totals[unit] = totals.get(unit, 0.0) + (values[field] if field is not None else sum(values))
    return totals


def cell_total(sums):
    return sum(sum(values) for (unit, _), values in sums.items() if unit != "sram")


def read_figures(path):
    figures = {}
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def mw(value):
    return f"{1e3 * value:9.4f}"


def print_units(corner, idle, busy, counts):
    print(f"\nPower by unit, {corner} (mW, standard cells; SRAMs apart)")
    print(f"{'unit':<31} {'cells':>7} {'idle':>9} {'leakage':>9} {'sustained':>9} {'leakage':>9} {'share':>7}")
    idle_units, busy_units = by_unit(idle), by_unit(busy)
    idle_leak, busy_leak = by_unit(idle, 2), by_unit(busy, 2)
    busy_total = cell_total(busy)
    for unit, label, _ in UNITS:
        print(f"{label:<31} {counts.get(unit, 0):>7.0f} {mw(idle_units.get(unit, 0.0))} {mw(idle_leak.get(unit, 0.0))}"
              f" {mw(busy_units.get(unit, 0.0))} {mw(busy_leak.get(unit, 0.0))}"
              f" {100 * busy_units.get(unit, 0.0) / busy_total:6.2f}%")
    print(f"{'standard cells':<31} {'':>7} {mw(cell_total(idle))} {mw(sum(v[2] for k, v in idle.items() if k[0] != 'sram'))}"
          f" {mw(busy_total)} {mw(sum(v[2] for k, v in busy.items() if k[0] != 'sram'))}")
    print(f"{'SRAMs, not in the figures':<31} {counts.get('sram', 0):>7.0f} {mw(idle_units.get('sram', 0.0))}"
          f" {mw(idle_leak.get('sram', 0.0))} {mw(busy_units.get('sram', 0.0))} {mw(busy_leak.get('sram', 0.0))}")
    print(f"FIGURE power_split_idle_{corner}_mw {1e3 * cell_total(idle):.6g}")
    print(f"FIGURE power_split_busy_{corner}_mw {1e3 * busy_total:.6g}")
    print(f"FIGURE power_split_idle_ratio_pct_{corner} {100 * cell_total(idle) / busy_total:.3f}")


def print_banks(corner, busy):
    bank_units = [unit for unit, _, level in UNITS if level in ("bank", "both")]
    print(f"\nSustained power of each bank, {corner} (mW)")
    print(f"{'unit':<31}" + "".join(f" {'bank ' + str(bank):>9}" for bank in range(6)))
    for unit in bank_units:
        print(f"{UNIT_LABELS[unit]:<31}" + "".join(f" {mw(sum(busy.get((unit, bank), [0.0])))}" for bank in range(6)))
    print(f"{'bank, all units':<31}" + "".join(
        f" {mw(sum(sum(v) for (u, b), v in busy.items() if b == bank and u != 'sram'))}" for bank in range(6)))


def print_phases(corner, phases, busy, durations, tolerance):
    """Power of each phase by unit, and the check of the weighted phases against the window."""
    cycles = sum(durations.values())
    print(f"\nSustained power by phase of one iteration, {corner} (mW)")
    print(f"{'unit':<31}" + "".join(f" {PHASE_COLUMNS[phase]:>9}" for phase in PHASES)
          + f" {'weighted':>9} {'sustained':>9}")
    print(f"{'cycles':<31}" + "".join(f" {durations[phase]:>9d}" for phase in PHASES) + f" {cycles:>9d}")
    print(f"{'share of the iteration':<31}" + "".join(f" {100 * durations[phase] / cycles:>8.2f}%" for phase in PHASES))
    units = {phase: by_unit(phases[phase]) for phase in PHASES}
    busy_units = by_unit(busy)
    for unit, label, _ in UNITS:
        weighted = sum(units[phase].get(unit, 0.0) * durations[phase] for phase in PHASES) / cycles
        print(f"{label:<31}" + "".join(f" {mw(units[phase].get(unit, 0.0))}" for phase in PHASES)
              + f" {mw(weighted)} {mw(busy_units.get(unit, 0.0))}")
    totals = {phase: cell_total(phases[phase]) for phase in PHASES}
    weighted = sum(totals[phase] * durations[phase] for phase in PHASES) / cycles
    whole = cell_total(busy)
    print(f"{'standard cells':<31}" + "".join(f" {mw(totals[phase])}" for phase in PHASES)
          + f" {mw(weighted)} {mw(whole)}")
    for phase in PHASES:
        print(f"FIGURE power_split_{phase}_{corner}_mw {1e3 * totals[phase]:.6g}")
    gap = 100 * (weighted - whole) / whole
    print(f"FIGURE power_split_phases_gap_pct_{corner} {gap:.3f}")
    if abs(gap) > tolerance:
        fail(f"{corner}: the phases weighted by their cycles give {1e3 * weighted:.4f} mW, the sustained window "
             f"{1e3 * whole:.4f} mW, {gap:+.3f}% against a tolerance of {tolerance:g}%")
    print(f"power split: {corner} phases weighted by their cycles within {gap:+.3f}% of the sustained window "
          f"(tolerance {tolerance:g}%)")


def print_branches(corner, idle_registers, busy_registers):
    print(f"\nRegisters on each clock branch, {corner} (mW)")
    print(f"{'branch':<31} {'registers':>9} {'idle int':>9} {'busy int':>9}  units of the registers")
    for branch, label, _ in UNITS:
        busy = branch_registers(busy_registers, branch)
        if not busy[0]:
            continue
        members = sorted(((unit, values[0]) for (member, unit), values in busy_registers.items() if member == branch),
                         key=lambda item: -item[1])
        units = ", ".join(f"{UNIT_LABELS[unit]} {count:.0f}" for unit, count in members)
        print(f"{label:<31} {busy[0]:>9.0f} {mw(branch_registers(idle_registers, branch)[1])} {mw(busy[1])}  {units}")


def print_flavours(corner, idle_flavours, busy_flavours):
    print(f"\nLeakage by threshold flavour, {corner} (mW)")
    for flavour in ("R", "L", "SL"):
        cells, idle = idle_flavours.get(flavour, [0, 0.0])
        print(f"{FLAVOUR_LABELS[flavour]:<5} {cells:>7d} cells, idle {mw(idle)}, sustained {mw(busy_flavours.get(flavour, [0, 0.0])[1])}")


def dynamic(sums, units):
    return sum(values[0] + values[1] for (unit, _), values in sums.items() if unit in units)


def print_bounds(corner, windows, durations, limit_pct, judged):
    """Most that each measure of the release could save, and the idle ratio at that bound."""
    registers = windows["busy"][1]
    lane_flops = branch_registers(registers, "clock_lane")[0]
    accumulator_share = branch_registers(registers, "clock_lane", {"accumulators"})[0] / max(lane_flops, 1)
    if not accumulator_share:
        fail("the lane branch clocks no accumulator")
    holding = {"bank_control", "readout"}
    holding_share = branch_registers(registers, "clock_bank", holding)[0] / branch_registers(registers, "clock_bank")[0]
    capture_share = durations["capture"] / sum(durations.values())

    # Each bound gives the power that the measure could take from one window
    def segment_gating(window):
        sums = windows[window][0]
        return 16 / 17 * (dynamic(sums, {"accumulators"}) + accumulator_share * dynamic(sums, {"clock_lane"}))

    def capture_gating(window):
        return dynamic(windows[window][0], {"capture", "spine", "lag_search", "clock_lag"})

    def ungated_branch(window):
        sums, registers, _ = windows[window]
        return dynamic(sums, {"clock_ungated"}) + branch_registers(registers, "clock_ungated")[1]

    def hold_cells(window):
        return sum(sum(values) for (unit, _), values in windows[window][0].items() if unit in ("hold_top", "hold_bank"))

    def threshold_swap(window):
        return sum(windows[window][2].get(flavour, [0, 0.0])[1] for flavour in ("L", "SL"))

    # The correlation branch runs through the capture, so its tree and the
    # clock pins of its registers bound what a gate shut then could save
    def correlation_in_capture(window):
        if window == "idle":
            return 0.0
        sums, registers, _ = windows["capture"]
        return capture_share * (dynamic(sums, {"clock_corr"}) + branch_registers(registers, "clock_corr")[1])

    # The banks' configuration and readout registers hold their value for
    # most of an iteration on the bank tree, which no gate of the plan shuts
    def bank_holding(window):
        sums, registers, _ = windows[window]
        return (branch_registers(registers, "clock_bank", holding)[1]
                + holding_share * dynamic(sums, {"clock_bank"}))

    measures = (
        ("segment gating of the accumulators", segment_gating),
        ("capture path, spine and lag search", capture_gating),
        ("ungated branch", ungated_branch),
        ("hold cells", hold_cells),
        ("threshold voltage swap", threshold_swap),
        ("correlation branch during capture", correlation_in_capture),
        ("bank configuration and readout", bank_holding),
    )
    idle_total = cell_total(windows["idle"][0])
    busy_total = cell_total(windows["busy"][0])
    print(f"\nUpper bounds of the measures, {corner} (mW; accumulators hold {100 * accumulator_share:.1f}% of the "
          f"lane branch's flops, configuration and readout {100 * holding_share:.1f}% of the bank tree's)")
    print(f"{'measure':<37} {'sustained':>9} {'share':>7} {'idle':>9} {'ratio':>8} {'ratio':>8}")
    print(f"{'':<37} {'':>9} {'':>7} {'':>9} {'idle kept':>8} {'idle cut':>8}")
    for label, bound in measures:
        busy_cut = bound("busy")
        idle_cut = bound("idle")
        kept = 100 * idle_total / (busy_total - busy_cut)
        cut = 100 * (idle_total - idle_cut) / (busy_total - busy_cut)
        print(f"{label:<37} {mw(busy_cut)} {100 * busy_cut / busy_total:6.2f}% {mw(idle_cut)} {kept:7.2f}% {cut:7.2f}%"
              f"{'  above the limit' if judged and max(kept, cut) > limit_pct else ''}")
        tag = re.sub(r"\W+", "_", label)
        print(f"FIGURE power_split_bound_{tag}_busy_{corner}_mw {1e3 * busy_cut:.6g}")


def check_phase_windows(spans, figures, period_ps):
    """The phases must tile one iteration from the window's first word 0; return their cycles."""
    for name in ("iteration_cycles", "lanes_per_bank"):
        if name not in figures:
            fail(f"the bench log has no {name}")
    iteration_ps = round(figures["iteration_cycles"] * period_ps)
    if spans["capture"][0] != spans["busy"][0]:
        fail(f"the capture phase starts at {spans['capture'][0]} ps, the sustained window at {spans['busy'][0]} ps")
    for before, after in zip(PHASES, PHASES[1:]):
        if spans[before][1] != spans[after][0]:
            fail(f"the {before} phase ends at {spans[before][1]} ps and the {after} phase starts at {spans[after][0]} ps")
    if abs(spans["burst"][1] - spans["capture"][0] - iteration_ps) > 1:
        fail(f"the phases cover {spans['burst'][1] - spans['capture'][0]} ps, an iteration {iteration_ps} ps")
    busy_ps = spans["busy"][1] - spans["busy"][0]
    iterations = round(busy_ps / iteration_ps)
    if iterations < 1 or abs(busy_ps - iterations * iteration_ps) > 1:
        fail(f"the sustained window of {busy_ps} ps is no whole number of iterations of {iteration_ps} ps")
    durations = {}
    for phase in PHASES:
        length = spans[phase][1] - spans[phase][0]
        durations[phase] = round(length / period_ps)
        if durations[phase] < 1 or abs(length - durations[phase] * period_ps) > 1:
            fail(f"the {phase} phase lasts {length} ps, no whole number of cycles")
    expected = {"capture": 3072, "correlation": 1024 // int(figures["lanes_per_bank"])}
    for phase, cycles in expected.items():
        if durations[phase] != cycles:
            fail(f"the {phase} phase lasts {durations[phase]} cycles, not {cycles}")
    print(f"power split: phases of the iteration from {spans['capture'][0]} ps, "
          + ", ".join(f"{phase} {durations[phase]}" for phase in PHASES)
          + f" cycles; the sustained window holds {iterations} iterations")
    return durations


def read_session(folder, window, corner, attribution, least_annotated):
    stem = os.path.join(folder, f"{window}-{corner}.groups")
    groups, span = read_groups(stem, window, corner)
    cells, design, share = cell_power(stem + ".json", stem + ".log")
    check_against_design(groups, design, stem)
    if share < least_annotated:
        fail(f"{stem}: only {100 * share:.2f}% of pins have activity from the dump")
    listing = read_listing(stem + ".cells")
    if listing.keys() != attribution.shares.keys():
        extra = sorted(listing.keys() - attribution.shares.keys())[:5]
        missing = sorted(attribution.shares.keys() - listing.keys())[:5]
        fail(f"{stem}.cells and the netlist list other instances (only in the listing: {extra}, "
             f"only in the netlist: {missing})")
    for name, entry in listing.items():
        if entry[0] != attribution.groups[name]:
            fail(f"{stem}.cells puts {name} in group {entry[0]}, another session in {attribution.groups[name]}")
    sums = sum_session(listing, attribution)
    parts = cell_total(sums)
    if abs(parts - cells) > 1e-6 * design["Total"]["total"]:
        fail(f"{stem}: the units add up to {1e3 * parts:.6f} mW, the window's standard cells {1e3 * cells:.6f} mW")
    print(f"power split: {window} {corner}: units add up to {1e3 * parts:.4f} mW, the window's standard cells "
          f"{1e3 * cells:.4f} mW, {100 * share:.2f}% of pins from the dump")
    return sums, span, cells, listing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="connectivity written by power_netlist.tcl")
    parser.add_argument("--top-netlist", required=True, help="top netlist, for the nets that meet a bank pin")
    parser.add_argument("--sessions", required=True, help="folder of the WINDOW-CORNER.groups sessions")
    parser.add_argument("--windows", required=True, help="bench log with the window and phase figures")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--baseline", action="append", default=[], metavar="CORNER:WINDOW:REPORT:LOG",
                        help="the power check's own session of a window, whose figure the split must give")
    parser.add_argument("--layouts", help="checksums of the layouts, to print")
    parser.add_argument("--tolerance-pct", type=float, required=True,
                        help="largest gap of the weighted phases from the sustained window")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of the idle ratio")
    parser.add_argument("--judged", required=True, help="corner whose idle ratio is held to the limit")
    parser.add_argument("--least-annotated", type=float, default=0.95)
    args = parser.parse_args()

    try:
        if args.layouts:
            with open(args.layouts, encoding="utf-8") as source:
                for line in source:
                    words = line.split()
                    if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
                        fail(f"{args.layouts}: unparsed line: {line.strip()}")
                    print(f"power split: layout {words[1]} {words[0][:12]}")
        corners = args.corners.split()
        figures = read_figures(args.windows)
        print(f"power split: reading the connectivity in {args.netlist}")
        netlist = Netlist(args.netlist)
        first = read_listing(os.path.join(args.sessions, f"busy-{corners[0]}.groups.cells"))
        groups = {name: entry[0] for name, entry in first.items()}
        missing = [name for name in netlist.names if name not in groups]
        if missing:
            fail(f"{len(missing)} instances of the netlist are not in the listing, {missing[0]} first")
        print(f"power split: attributing {len(netlist.names)} cells to units")
        bank_nets = bank_pin_nets(args.top_netlist)
        unknown = sorted(net for net in bank_nets if net not in netlist.drivers and net not in netlist.loads
                         and net not in netlist.input_ports)
        if unknown:
            fail(f"{len(unknown)} nets at the bank pins are not in the connectivity, {unknown[0]} first")
        print(f"power split: {len(bank_nets)} nets of {args.top_netlist} meet a bank pin")
        attribution = Attribution(netlist, groups, bank_nets)
        if attribution.unattributed:
            for line in attribution.unattributed[:20]:
                print(f"power split: {line}")
            fail(f"cells that no rule takes: {len(attribution.unattributed)}")
        print("power split: cells by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(attribution.rules.items())))
        shared = sum(1 for shares in attribution.shares.values() if len(shares) > 1)
        widest = max(len(shares) for shares in attribution.shares.values())
        print(f"power split: {shared} cells shared among two to {widest} units")
        counts = {}
        for shares in attribution.shares.values():
            for (unit, _), share in shares.items():
                counts[unit] = counts.get(unit, 0.0) + share

        baseline = {}
        for entry in args.baseline:
            corner, window, report, log = entry.split(":", 3)
            baseline[(corner, window)] = cell_power(report, log)[0]

        sessions = {}
        spans = {}
        registers = {}
        flavours = {}
        holds = {}
        for corner in corners:
            for window in WINDOWS:
                sums, span, cells, listing = read_session(args.sessions, window, corner, attribution,
                                                          args.least_annotated)
                sessions[(corner, window)] = sums
                spans[(corner, window)] = span
                registers[(corner, window)] = register_sums(listing, attribution)
                flavours[(corner, window)] = flavour_sums(listing)
                holds[(corner, window)] = hold_sums(listing, attribution)
                if (corner, window) in baseline:
                    whole = baseline[(corner, window)]
                    if abs(cells - whole) > 1e-6 * whole:
                        fail(f"{window} {corner}: the split's window gives {1e3 * cells:.6f} mW, "
                             f"the power check {1e3 * whole:.6f} mW")
                    print(f"power split: {window} {corner} agrees with the power check's {1e3 * whole:.4f} mW")
        for corner in corners:
            print_units(corner, sessions[(corner, "idle")], sessions[(corner, "busy")], counts)
            print_banks(corner, sessions[(corner, "busy")])
            print_branches(corner, registers[(corner, "idle")], registers[(corner, "busy")])
            print_flavours(corner, flavours[(corner, "idle")], flavours[(corner, "busy")])
            print_holds(corner, holds[(corner, "idle")], holds[(corner, "busy")])
        durations = {}
        for corner in corners:
            durations[corner] = check_phase_windows({window: spans[(corner, window)] for window in WINDOWS},
                                                    figures, args.period_ns * 1000)
            print_phases(corner, {phase: sessions[(corner, phase)] for phase in PHASES},
                         sessions[(corner, "busy")], durations[corner], args.tolerance_pct)
        for corner in corners:
            print_bounds(corner, {window: (sessions[(corner, window)], registers[(corner, window)],
                                           flavours[(corner, window)]) for window in WINDOWS},
                         durations[corner], args.limit_pct, corner == args.judged)
        ranked = sorted(by_unit(sessions[(corners[0], "busy")]).items(), key=lambda item: -item[1])
        ranked = [(unit, power) for unit, power in ranked if unit != "sram"]
        print(f"\nLargest consumers of the sustained window at {corners[0]}")
        for place, (unit, power) in enumerate(ranked[:3], 1):
            print(f"{place}. {UNIT_LABELS[unit]} {1e3 * power:.4f} mW")
    except (OSError, ValueError, KeyError) as error:
        print(f"power split: {error}")
        print("power split: FAIL")
        return 1
    print("power split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
