#!/usr/bin/env python3
"""Simulation models of standard cells from their Liberty functions."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_][A-Za-z0-9_]*\s*\([^)]*\)\s*\{)
  | (?P<close>\})
  | (?P<simple>[A-Za-z_][A-Za-z0-9_]*[ \t]*:[ \t]*(?:"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n))
  | (?P<complex>[A-Za-z_][A-Za-z0-9_]*\s*\([^)]*\)\s*;)
  | (?P<space>\s+)
""", re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def read_liberty(path):
    """Return the cell groups of a Liberty file, with their pins and state groups."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    stack = []
    cells = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: unparsed text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "open":
            head = match.group(kind)
            name, args = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)", head).groups()
            group = Group(name, [a.strip().strip('"') for a in args.split(",")] if args.strip() else [])
            # keep only the library, its cells and the cells' own groups
            if len(stack) <= 2 and all(g is not None for g in stack):
                if stack and stack[-1] is not None:
                    stack[-1].children.append(group)
                if len(stack) == 1 and name == "cell":
                    cells.append(group)
                stack.append(group)
            else:
                stack.append(None)
        elif kind == "close":
            if not stack:
                raise ValueError(f"{path}: unbalanced brace at offset {position}")
            stack.pop()
        elif kind == "simple" and stack and stack[-1] is not None:
            name, value = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*?)\s*;?\s*$", match.group(kind), re.S).groups()
            stack[-1].attrs[name] = value.strip().strip('"')
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return cells


class Expression:
    """Liberty Boolean function to a fully bracketed Verilog expression."""

    def __init__(self, text, names):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
        self.names = names
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"unparsed function text at {self.peek()!r}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")"):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        factors = [self.negation()]
        while self.peek() == "^":
            self.take()
            factors.append(self.negation())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def negation(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.negation() + ")"
        value = self.primary()
        while self.peek() == "'":
            self.take()
            value = "(~" + value + ")"
        return value

    def primary(self):
        token = self.take()
        if token == "(":
            value = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced bracket in function")
            return value
        if token in ("0", "1"):
            return "1'b" + token
        if token is not None and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                raise ValueError(f"function names {token}, which is no pin or state of the cell")
            return token
        raise ValueError(f"unexpected {token!r} in function")


def verilog(text, names):
    return Expression(text, names).parse()


def cell_model(cell):
    """Return the Verilog model of one cell, or raise ValueError if it has no plain function."""
    name = cell.args[0]
    pins = [g for g in cell.children if g.kind == "pin"]
    ports = [(p.args[0], p.attrs.get("direction")) for p in pins if p.attrs.get("direction") in ("input", "output")]
    inputs = [p for p, d in ports if d == "input"]
    outputs = [p for p, d in ports if d == "output"]
    if not outputs:
        raise ValueError("no output pin")
    lines = [f"module {name} ({', '.join(p for p, _ in ports)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]

    states = [g for g in cell.children if g.kind in ("ff", "latch")]
    gating = cell.attrs.get("clock_gating_integrated_cell")
    names = set(inputs)
    if gating:
        # Latch the enable while the clock is low, then gate the clock
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise ValueError(f"clock gate of kind {gating} with pins {inputs} {outputs}")
        lines += ["  reg IQ;", "  always @(*) if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
        lines.append("endmodule")
        return "\n".join(lines)
    if len(states) > 1:
        raise ValueError("more than one state group")
    if states:
        state = states[0]
        if any(key in state.attrs for key in ("clear", "preset")):
            raise ValueError("asynchronous clear or preset")
        true_name = state.args[0]
        lines.append(f"  reg {true_name};")
        names.add(true_name)
        if len(state.args) > 1 and state.args[1]:
            lines.append(f"  wire {state.args[1]} = ~{true_name};")
            names.add(state.args[1])
        if state.kind == "ff":
            clock = state.attrs["clocked_on"].strip()
            edge = "posedge"
            if clock.startswith("!"):
                edge, clock = "negedge", clock[1:].strip()
            if clock not in inputs:
                raise ValueError(f"clocked on {clock}")
            lines.append(f"  always @({edge} {clock}) {true_name} <= {verilog(state.attrs['next_state'], names)};")
        else:
            enable = verilog(state.attrs["enable"], names)
            data = verilog(state.attrs["data_in"], names)
            lines.append(f"  always @(*) if ({enable}) {true_name} = {data};")
    for pin in pins:
        if pin.attrs.get("direction") != "output":
            continue
        function = pin.attrs.get("function")
        if function is None:
            raise ValueError(f"output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {verilog(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells in Liberty files")
    parser.add_argument("--skip", action="append", default=[], help="a cell whose model comes from elsewhere")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    models = {}
    left_out = []
    for path in args.liberty:
        for cell in read_liberty(path):
            name = cell.args[0]
            if name in models or name in args.skip:
                continue
            try:
                models[name] = cell_model(cell)
            except (ValueError, KeyError) as error:
                left_out.append(f"{name} ({error})")
        print(f"liberty_cells: {path}: {len(models)} models so far")
    if not models:
        sys.exit("liberty_cells: no cell models written")

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("// Standard cell models, generated by tests/latency/liberty_cells.py from the kit's Liberty\n\n")
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print(f"liberty_cells: {len(models)} models into {args.out}")
    for entry in left_out:
        print(f"liberty_cells: no model for {entry}")


if __name__ == "__main__":
    main()
