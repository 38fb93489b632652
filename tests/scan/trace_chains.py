#!/usr/bin/env python3
"""Scan chain trace of a netlist against its chain list"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<ident>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{},;.:=#])",
    re.S,
)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^spare_[a-z]+_\d+_\d+_flop\d+$")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        found.append((kind, value))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def until(self, stop):
        while self.take() != stop:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.until(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for a, b in zip(left, right):
                    if not b.startswith("const:"):
                        module.alias[module.find(a)] = module.find(b)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if kind != "wire":
                module.ports[name] = kind
            if bits:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d", word):
            return ["const:" + word]
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{word}[{bit}]"]
        if word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{i}]" for i in range(high, low + step, step)]
        return [word]

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_netlist(path):
    try:
        return Parser(tokens(Path(path).read_text())).modules()
    except NetlistError as error:
        sys.exit(f"trace: {path}: {error}")


def pin_bits(master, pin, nets, modules):
    if master in modules and pin in modules[master].ranges:
        high, low = modules[master].ranges[pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{i}]" for i in range(high, low + step, step)]
    if len(nets) != 1:
        return [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
    return [pin]


def drivers(module, modules):
    found = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            for bit, net in zip(pin_bits(master, pin, nets, modules), nets):
                if net.startswith("const:"):
                    continue
                if master in modules:
                    output = modules[master].ports.get(pin) == "output"
                else:
                    output = pin in CELL_OUTPUTS
                if output:
                    net = module.find(net)
                    if net in found:
                        raise NetlistError(f"net {net} has two drivers")
                    found[net] = (name, bit)
    return found


def trace(module, modules, start, stop):
    """Walk from the scan output back to the scan input"""
    driven = drivers(module, modules)
    connections = {}
    for name, (master, pins) in module.instances.items():
        bits = {}
        for pin, nets in pins.items():
            bits.update(zip(pin_bits(master, pin, nets, modules), nets))
        connections[name] = (master, bits)

    elements = []
    inverters = 0
    net = module.find(start)
    stop = module.find(stop)
    while net != stop:
        if net not in driven:
            raise NetlistError(f"net {net} has no driver on the way back from {start}")
        name, pin = driven[net]
        master, bits = connections[name]
        if BUFFER.match(master) or INVERTER.match(master):
            inverters += 1 if INVERTER.match(master) else 0
            net = bits["A"]
        elif SCAN_FLOP.match(master) and pin == "QN":
            elements.append(("flop", name))
            if "SI" not in bits:
                raise NetlistError(f"scan flop {name} has no SI")
            net = bits["SI"]
        elif master in modules and pin.startswith("scan_out["):
            elements.append(("segment", name, pin[len("scan_out"):]))
            net = bits["scan_in" + pin[len("scan_out"):]]
        else:
            raise NetlistError(f"{name} ({master}, pin {pin}) drives {net} inside the chain from {start}")
        if net.startswith("const:"):
            raise NetlistError(f"chain from {start} starts at a constant")
        net = module.find(net)
        if len(elements) > 1000000:
            raise NetlistError(f"chain from {start} loops")
    elements.reverse()
    return elements, inverters


def fanout(module, modules):
    """Count the inputs and output ports that each net feeds"""
    found = defaultdict(int)
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            for bit, net in zip(pin_bits(master, pin, nets, modules), nets):
                if net.startswith("const:"):
                    continue
                if master in modules:
                    feeds = modules[master].ports.get(pin) != "output"
                else:
                    feeds = pin not in CELL_OUTPUTS
                if feeds:
                    found[module.find(net)] += 1
    for port, kind in module.ports.items():
        if kind != "output":
            continue
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            bits = [f"{port}[{i}]" for i in range(high, low + step, step)]
        else:
            bits = [port]
        for bit in bits:
            found[module.find(bit)] += 1
    return found


def unchained(module, modules, chained):
    """Sort the scan flops off every chain into idle spares and faults"""
    loads = fanout(module, modules)
    idle = []
    faults = []
    for name, (master, pins) in sorted(module.instances.items()):
        if not SCAN_FLOP.match(master) or name in chained:
            continue
        nets = pins.get("QN", []) + pins.get("Q", [])
        count = sum(loads.get(module.find(net), 0) for net in nets if not net.startswith("const:"))
        if count == 0 and SPARE_FLOP.match(name):
            idle.append(name)
        else:
            faults.append((name, count))
    return idle, faults


def read_chain_list(path):
    chains = defaultdict(list)
    headers = {}
    barred = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if words[1:4] == ["no", "chain", "ends"] and len(words) >= 6:
                barred.add(words[5].replace("\\", ""))
            elif len(words) >= 11 and words[1] == "chain":
                headers[int(words[2])] = {"clock": words[4], "length": int(words[6]),
                                          "input": words[8], "output": words[10]}
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            sys.exit(f"trace: {path}:{number}: unreadable line {line!r}")
        chain, order, name = int(words[0]), int(words[1]), words[2].replace("\\", "")
        if order != len(chains[chain]):
            sys.exit(f"trace: {path}:{number}: chain {chain} order {order} out of turn")
        chains[chain].append(name)
    if not chains:
        sys.exit(f"trace: {path}: no chains")
    for chain, header in headers.items():
        if header["length"] != len(chains[chain]):
            sys.exit(f"trace: {path}: chain {chain} says {header['length']} flops and lists {len(chains[chain])}")
    if sorted(headers) != sorted(chains):
        sys.exit(f"trace: {path}: chain headers and flop lines name different chains")
    return chains, headers, barred


def compare(label, listed, elements):
    """Count the differences between the listed flops and the traced ones"""
    traced = [element[1] for element in elements if element[0] == "flop"]
    if traced == listed:
        return 0
    for position, (a, b) in enumerate(zip(listed, traced)):
        if a != b:
            print(f"trace: {label}: position {position} is {b} in the netlist and {a} in the list")
            break
    else:
        print(f"trace: {label}: {len(traced)} flops in the netlist, {len(listed)} in the list")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank-netlist", help="the banks' netlist, for the top")
    parser.add_argument("--bank-chains", help="the banks' chain list, for the top")
    parser.add_argument("--lengths", required=True, help="include file for the shift run")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    bank_chains = {}
    if args.bank_netlist:
        for name, module in read_netlist(args.bank_netlist).items():
            modules.setdefault(name, module)
        bank_chains, _, _ = read_chain_list(args.bank_chains)
    if args.top not in modules:
        sys.exit(f"trace: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    chains, headers, barred = read_chain_list(args.chains)
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"trace: {args.chains}: chains are not numbered 0 to {len(chains) - 1}")

    failures = 0
    lengths = []
    chained = set()
    for chain in sorted(chains):
        header = headers[chain]
        output = header["output"]
        source = header["input"]
        label = f"chain {chain}"
        if "/" in output:
            print(f"trace: {label}: ends at {output}, but every chain must end at a scan output port")
            failures += 1
        # a chain behind the banks starts at the level's scan input and
        # passes every bank before the level's own flops
        stop = source if "/" not in source else f"scan_in[{chain}]"
        try:
            elements, inverters = trace(top, modules, output, stop)
        except NetlistError as error:
            print(f"trace: {label}: {error}")
            failures += 1
            elements, inverters = [], 0
        segments = [e for e in elements if e[0] == "segment"]
        blocks = sorted(name for name, (master, _) in top.instances.items() if master in modules)
        if "/" in source and elements and sorted(e[1] for e in segments) != blocks:
            print(f"trace: {label}: passes {len(segments)} banks of {len(blocks)}")
            failures += 1
        if segments and any(e[0] == "flop" for e in elements[:elements.index(segments[-1])]):
            print(f"trace: {label}: the level's flops and the banks interleave")
            failures += 1
        if segments and "/" not in source:
            print(f"trace: {label}: banks in a chain that the list starts at {source}")
            failures += 1
        if "/" in source and elements:
            last = segments[-1][1] + "/scan_out" + segments[-1][2] if segments else None
            if last != source:
                print(f"trace: {label}: the level's flops follow {last}, the list says {source}")
                failures += 1
        failures += compare(label, chains[chain], elements) if elements else 0
        traced = [element[1] for element in elements if element[0] == "flop"]
        chained.update(traced if traced else chains[chain])
        if chains[chain][-1] in barred:
            print(f"trace: {label}: ends on {chains[chain][-1]}, which the list bars from ending a chain")
            failures += 1
        bank_length = 0
        for segment in segments:
            index = int(segment[2].strip("[]"))
            if index not in bank_chains:
                print(f"trace: {label}: no bank chain {index} in the bank list")
                failures += 1
                continue
            bank_length += len(bank_chains[index])
        length = len(chains[chain]) + bank_length
        lengths.append((chain, length, (length + inverters) % 2, header["clock"]))
        print(f"trace: {label} on {header['clock']}: {len(chains[chain])} flops of the level"
              f"{f' and {len(segments)} bank segments of {bank_length} in all' if segments else ''},"
              f" {inverters} inverters, {length} in the shift path")

    # Every loaded scan flop must be on a chain. Spare flops whose QN drives
    # nothing are counted apart; a spare taken by a fix loses that exemption.
    idle, faults = unchained(top, modules, chained)
    print(f"trace: {len(chained)} scan flops on the chains, {len(idle)} idle spare flops apart")
    for name, count in faults:
        if count:
            print(f"trace: {name} drives {count} load{'s' if count > 1 else ''} and is on no chain")
        else:
            print(f"trace: {name} is on no chain and is not a spare flop")
    failures += len(faults)

    out = Path(args.lengths)
    out.parent.mkdir(parents=True, exist_ok=True)
    count = len(lengths)
    with out.open("w") as handle:
        handle.write("// Generated by tests/scan/trace_chains.py from the chain lists\n")
        handle.write(f"// idle spare flops, on no chain: {len(idle)}\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(l[1]) for l in lengths)}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(l[2]) for l in lengths)}}};\n")
        handle.write(f"localparam bit CHAIN_ON_PCLK [CHAINS] = '{{{', '.join('1' if l[3] == 'pclk' else '0' for l in lengths)}}};\n")
    print(f"trace: lengths for the shift run in {out}")
    if failures:
        print(f"trace: FAIL, faults: {failures}")
        sys.exit(1)
    print("trace: PASS")


if __name__ == "__main__":
    main()
