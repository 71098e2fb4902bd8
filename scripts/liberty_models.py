#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

HEADER = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LOW = "1'b0"
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # name: {"direction", "function"}
        self.state = None         # ("ff" | "latch", variables, attributes)
        self.gating = None
        self.statetable = False


def read_liberty(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = HEADER.match(line)
            if match:
                kind, args = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(args) if args in wanted else None
                    if cell:
                        cells[args] = cell
                elif cell and len(stack) == 3:
                    if kind == "pin":
                        cell.pins[args] = {}
                    elif kind in ("ff", "latch"):
                        cell.state = (kind, [a.strip() for a in args.split(",")], {})
                    elif kind == "statetable":
                        cell.statetable = True
                line = line[match.end():]
            if cell and len(stack) >= 2:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    owner = stack[-1]
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.gating = value
                    elif len(stack) == 3 and owner[0] == "pin":
                        cell.pins[owner[1]][key] = value
                    elif len(stack) == 3 and owner[0] in ("ff", "latch"):
                        cell.state[2][key] = value
            for char in line:
                if char == "{":
                    stack.append(("", ""))
                elif char == "}":
                    stack.pop()
                    if len(stack) < 2:
                        cell = None
    return cells


# LIBERTY EXPRESSIONS
# Precedence, loosest first: OR (+ |), AND (* & or juxtaposition), XOR (^), NOT (! ').
def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            value = "~" + parse_unary()
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced expression: {text}")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"cannot read expression: {text}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in expression: {text}")
    return result


# MODELS
# A clock or enable edge that starts or ends at X leaves the state X unless it already
# equals the new value, so an unknown gate never loads a known value into a flop.
def sequential_body(cell, lines):
    kind, variables, attributes = cell.state
    state, inverse = variables[0], variables[1] if len(variables) > 1 else None
    lines.append(f"  reg {state};")
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    lines.append(f"  wire clear_active = {expression(clear) if clear else LOW};")
    lines.append(f"  wire preset_active = {expression(preset) if preset else LOW};")
    both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": "~" + state}
    both_value = both.get(attributes.get("clear_preset_var1", "X"), "1'bx")
    if kind == "ff":
        lines.append(f"  wire clock = {expression(attributes['clocked_on'])};")
        lines.append(f"  wire next = {expression(attributes['next_state'])};")
        lines.append("  reg last_clock;")
        lines.append("  always @(clock) last_clock <= clock;")
        lines.append("  always @(posedge clock or posedge clear_active or posedge preset_active) begin")
        lines.append(f"    if (clear_active === 1'b1 && preset_active === 1'b1) {state} <= {both_value};")
        lines.append(f"    else if (clear_active === 1'b1) {state} <= 1'b0;")
        lines.append(f"    else if (preset_active === 1'b1) {state} <= 1'b1;")
        lines.append(f"    else if (clear_active !== 1'b0 || preset_active !== 1'b0) {state} <= 1'bx;")
        lines.append(f"    else if (clock === 1'b1 && last_clock === 1'b0) {state} <= next;")
        lines.append(f"    else if ({state} !== next) {state} <= 1'bx;")
        lines.append("  end")
    else:
        lines.append(f"  wire enable = {expression(attributes['enable'])};")
        lines.append(f"  wire data = {expression(attributes['data_in'])};")
        lines.append("  always @* begin")
        lines.append(f"    if (clear_active === 1'b1 && preset_active === 1'b1) {state} = {both_value};")
        lines.append(f"    else if (clear_active === 1'b1) {state} = 1'b0;")
        lines.append(f"    else if (preset_active === 1'b1) {state} = 1'b1;")
        lines.append(f"    else if (enable === 1'b1) {state} = data;")
        lines.append(f"    else if (enable !== 1'b0 && {state} !== data) {state} = 1'bx;")
        lines.append("  end")
    if inverse:
        lines.append(f"  wire {inverse} = ~{state};")


def gating_body(cell, lines):
    if cell.gating != "latch_posedge_precontrol":
        raise ValueError(f"{cell.name}: clock gate type {cell.gating} is not modelled")
    clock = next(p for p, a in cell.pins.items() if a.get("clock_gate_clock_pin") == "true")
    enables = [p for p, a in cell.pins.items()
               if a.get("clock_gate_enable_pin") == "true" or a.get("clock_gate_test_pin") == "true"]
    lines.append("  reg IQ;")
    lines.append(f"  wire open_request = {' | '.join(enables)};")
    lines.append("  always @* begin")
    lines.append(f"    if ({clock} === 1'b0) IQ = open_request;")
    lines.append(f"    else if ({clock} !== 1'b1 && IQ !== open_request) IQ = 1'bx;")
    lines.append("  end")


def model(cell):
    ports = [(name, attrs["direction"]) for name, attrs in cell.pins.items()
             if attrs.get("direction") in ("input", "output")]
    lines = [f"module {cell.name} ("]
    lines.append(",\n".join(f"  {direction} {name}" for name, direction in ports))
    lines.append(");")
    if cell.gating:
        gating_body(cell, lines)
    elif cell.state:
        sequential_body(cell, lines)
    elif cell.statetable:
        raise ValueError(f"{cell.name}: statetable cells are not modelled")
    for name, attrs in cell.pins.items():
        if attrs.get("direction") != "output":
            continue
        function = attrs.get("function") or attrs.get("state_function")
        if not function:
            raise ValueError(f"{cell.name}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The kit ships Verilog only for its RVT cells, so each netlist gets models of exactly
# the cells that it instantiates.
def netlist_cells(paths):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_[A-Z]+)\s")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="gate netlists whose cells are modelled")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wanted = netlist_cells(args.netlist)
    if not wanted:
        sys.exit("liberty_models: no kit cells found in the netlists")
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path, wanted))
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"liberty_models: no Liberty for {', '.join(missing)}")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            out.write(model(cells[name]))
    print(f"liberty_models: {len(cells)} cells written to {args.output}")


if __name__ == "__main__":
    main()
