#!/usr/bin/env python3
"""Behavioural cell models from Liberty"""

import argparse
import glob
import gzip
import os
import re
import sys

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class Expression:
    """A Liberty boolean function, parsed once and written as Verilog or evaluated"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("|", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("^", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", "^", ")"):
                return tree
            tree = ("&", tree, self.parse_unary())

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("~", self.parse_unary())
        tree = self.parse_primary()
        while self.peek() == "'":
            self.take()
            tree = ("~", tree)
        return tree

    def parse_primary(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return tree
        if token is None or not re.match(r"[A-Za-z_01]", token):
            raise ValueError(f"unexpected token {token!r}")
        return token

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        if isinstance(tree, str):
            return {"0": "1'b0", "1": "1'b1"}.get(tree, tree)
        if tree[0] == "~":
            return f"~{self.verilog(tree[1])}"
        return f"({self.verilog(tree[1])} {tree[0]} {self.verilog(tree[2])})"

    def value(self, inputs, tree=None):
        tree = self.tree if tree is None else tree
        if isinstance(tree, str):
            return int(tree) if tree in ("0", "1") else inputs[tree]
        if tree[0] == "~":
            return 1 - self.value(inputs, tree[1])
        left, right = self.value(inputs, tree[1]), self.value(inputs, tree[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[tree[0]]

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if isinstance(tree, str):
            return set() if tree in ("0", "1") else {tree}
        return set().union(*(self.names(branch) for branch in tree[1:]))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = None
        self.latch = None
        self.gate = None
        self.gate_pins = {}
        self.statetable = False

    def shift_inversion(self):
        """True if QN follows SI inverted when SE is high, False if it follows SI plainly, None otherwise"""
        if not self.flop or "SI" not in self.inputs or "SE" not in self.inputs or len(self.outputs) != 1:
            return None
        state, complement = self.flop["state"]
        seen = []
        for bit in (0, 1):
            inputs = {pin: 0 for pin in self.inputs} | {"SE": 1, "SI": bit}
            next_state = self.flop["next_state"].value(inputs)
            values = inputs | {state: next_state, complement: 1 - next_state}
            seen.append(self.functions[self.outputs[0]].value(values))
        if seen == [1, 0]:
            return True
        if seen == [0, 1]:
            return False
        return None

    def follower(self):
        """(input, inverted) for a buffer or an inverter, else None"""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.latch or self.gate:
            return None
        function = self.functions.get(self.outputs[0])
        if function is None:
            return None
        pin = self.inputs[0]
        seen = [function.value({pin: bit}) for bit in (0, 1)]
        if seen == [0, 1]:
            return pin, False
        if seen == [1, 0]:
            return pin, True
        return None


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, wanted, cells):
    """Collect pins, functions and state groups of the wanted cells"""
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    stack = []
    cell = None
    pin = None
    with open_liberty(path) as stream:
        for line in stream:
            opened = group.match(line)
            kind = opened.group(1) if opened else ""
            argument = opened.group(2).strip().strip('"') if opened else ""

            # Start a cell, or a pin or state group inside one
            if opened and kind == "cell" and len(stack) == 1:
                cell = Cell(argument) if argument in wanted and argument not in cells else None
            elif opened and cell is not None and len(stack) == 2:
                if kind == "pin":
                    pin = argument
                elif kind == "ff":
                    cell.flop = {"state": [name.strip() for name in argument.split(",")]}
                elif kind == "latch":
                    cell.latch = {"state": [name.strip() for name in argument.split(",")]}
                elif kind == "statetable":
                    cell.statetable = True

            # Read the attributes that the models need
            found = None if opened or cell is None else attribute.match(line)
            if found and len(stack) == 2 and found.group(1) == "clock_gating_integrated_cell":
                cell.gate = found.group(2).strip()
            elif found and len(stack) == 3:
                key, value = found.group(1), found.group(2).strip()
                where = stack[2]
                if where == "pin" and key == "direction" and value in ("input", "output"):
                    (cell.inputs if value == "input" else cell.outputs).append(pin)
                elif where == "pin" and key in ("function", "state_function"):
                    cell.functions[pin] = Expression(value)
                elif where == "pin" and re.fullmatch(r"clock_gate_\w+_pin", key) and value == "true":
                    cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
                elif where == "ff" and key in ("clocked_on", "next_state"):
                    cell.flop[key] = Expression(value)
                elif where == "latch" and key in ("enable", "data_in"):
                    cell.latch[key] = Expression(value)

            # Track the group depth
            for character in line:
                if character == "{":
                    stack.append(kind)
                    kind = ""
                elif character == "}" and stack:
                    stack.pop()
                    if len(stack) == 1 and cell is not None:
                        cells[cell.name] = cell
                        cell = None
    return cells


def liberty_files(vt_tags):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for tag in sorted(vt_tags):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{tag}_TT_nldm_*.lib*")))
    return files


def load_cells(names):
    """Liberty descriptions of the named ASAP7 cells, read from the typical corner"""
    tags = set()
    for name in names:
        suffix = re.search(r"_ASAP7_75t_(\w+)$", name)
        if suffix and suffix.group(1) in VT_TAGS:
            tags.add(VT_TAGS[suffix.group(1)])
    cells = {}
    for path in liberty_files(tags):
        print(f"cell_models: reading {os.path.basename(path)}", flush=True)
        read_liberty(path, set(names), cells)
    return cells


def verilog_model(cell):
    ports = cell.outputs + cell.inputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    if cell.outputs:
        lines.append(f"  output {', '.join(cell.outputs)};")
    if cell.inputs:
        lines.append(f"  input {', '.join(cell.inputs)};")

    if cell.gate == "latch_posedge_precontrol":
        clock, enable, test = (cell.gate_pins.get(key) for key in ("clock", "enable", "test"))
        output = cell.gate_pins.get("out")
        if None in (clock, enable, output):
            raise ValueError(f"{cell.name}: clock gate pins are not all marked")
        hold = f"{enable} | {test}" if test else enable
        lines += [
            "  reg IQ;",
            f"  always @({clock} or {enable}{' or ' + test if test else ''})",
            f"    if (!{clock}) IQ = {hold};",
            f"  assign {output} = {clock} & IQ;",
        ]
    elif cell.gate:
        raise ValueError(f"{cell.name}: clock gate type {cell.gate} has no model")
    elif cell.statetable:
        raise ValueError(f"{cell.name}: state table without a model")
    elif cell.flop:
        state, complement = cell.flop["state"]
        clock = cell.flop["clocked_on"]
        if isinstance(clock.tree, str):
            edge = f"posedge {clock.tree}"
        elif clock.tree[0] == "~" and isinstance(clock.tree[1], str):
            edge = f"negedge {clock.tree[1]}"
        else:
            raise ValueError(f"{cell.name}: clock {clock.verilog()} is not a single pin")
        lines.append(f"  reg {state};")
        if any(complement in function.names() for function in cell.functions.values()):
            lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @({edge}) {state} <= {cell.flop['next_state'].verilog()};")
    elif cell.latch:
        state, complement = cell.latch["state"]
        lines.append(f"  reg {state};")
        if any(complement in function.names() for function in cell.functions.values()):
            lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @* if ({cell.latch['enable'].verilog()}) {state} = {cell.latch['data_in'].verilog()};")

    for output in cell.outputs:
        if output in cell.gate_pins.values():
            continue
        if output not in cell.functions:
            raise ValueError(f"{cell.name}: output {output} has no function")
        lines.append(f"  assign {output} = {cell.functions[output].verilog()};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cells_in_netlists(paths):
    used = set()
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S")
    for path in paths:
        with open(path) as stream:
            for line in stream:
                found = instance.match(line)
                if found:
                    used.add(found.group(1))
    return used


def write_models(names, cells, path):
    """Write one module per used cell; a cell that Liberty doesn't know must have no pins in use"""
    with open(path, "w") as stream:
        stream.write("// Behavioural cell models from Liberty\n\n")
        for name in sorted(names):
            if name in cells:
                stream.write(verilog_model(cells[name]) + "\n")
            else:
                stream.write(f"module {name} ();\nendmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    names = cells_in_netlists(arguments.netlists)
    cells = load_cells(names)
    missing = sorted(name for name in names if name not in cells)
    write_models(names, cells, arguments.output)
    print(f"cell_models: {len(names)} cell types, {len(missing)} without Liberty ({', '.join(missing) or 'none'})")
    print(f"cell_models: wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
