#!/usr/bin/env python3
"""Writes zero-delay Verilog models of the kit cells that a netlist uses, from their Liberty functions."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BRACE = re.compile(r"[{}]")
CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")


def used_masters(paths):
    masters = set()
    for path in paths:
        with open(path) as handle:
            for match in INSTANCE.finditer(handle.read()):
                if match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
    return masters


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_at(text, start):
    """Text of the group whose opening brace follows start, without the braces."""
    open_at = text.index("{", start)
    depth = 0
    for brace in BRACE.finditer(text, open_at):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[open_at + 1:brace.start()]
    raise ValueError("unbalanced group at offset %d" % start)


def groups(body, kind):
    """(arguments, body) of each group of a kind directly inside a body."""
    found = []
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        inner = block_at(body, match.start())
        found.append((match.group(1).strip().strip('"'), inner))
        position = match.end() + len(inner)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def outer_attributes(body):
    """The cell's own text, with every nested group cut out."""
    text, depth, last = [], 0, 0
    for brace in BRACE.finditer(body):
        if depth == 0:
            text.append(body[last:brace.start()])
        depth += 1 if brace.group() == "{" else -1
        last = brace.end()
    text.append(body[last:])
    return "".join(text)


def expression(function):
    """Liberty function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']|\s+", function)
    if "".join(tokens) != function:
        raise ValueError("unparsed function %r" % function)
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand_start = token not in ("*", "+", "^", "&", "|", ")", "'")
        if operand_start and previous is not None and previous not in ("*", "+", "^", "&", "|", "(", "!"):
            out.append("&")
        if token == "'":
            raise ValueError("postfix negation in %r" % function)
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs, self.outputs, self.functions = [], [], {}
        self.flops, self.latches = [], []
        self.gate = attribute(outer_attributes(body), "clock_gating_integrated_cell")
        self.gate_pins = {}
        for pin, pin_body in groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs.append(pin)
                function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
                if function is None:
                    raise ValueError("%s: output %s has no function" % (name, pin))
                self.functions[pin] = function
            for role in ("clock", "enable", "test", "out"):
                if attribute(pin_body, "clock_gate_%s_pin" % role) == "true":
                    self.gate_pins[role] = pin
        for names, flop_body in groups(body, "ff"):
            for unsupported in ("clear", "preset"):
                if attribute(flop_body, unsupported):
                    raise ValueError("%s: %s on a flip-flop is not modelled" % (name, unsupported))
            state, inverse = (n.strip() for n in names.split(","))
            self.flops.append((state, inverse, attribute(flop_body, "clocked_on"), attribute(flop_body, "next_state")))
        for names, latch_body in groups(body, "latch"):
            state, inverse = (n.strip() for n in names.split(","))
            self.latches.append((state, inverse, attribute(latch_body, "enable"), attribute(latch_body, "data_in")))

    def verilog(self):
        ports = sorted(self.inputs + self.outputs)
        lines = ["module %s (%s);" % (self.name, ", ".join(ports))]
        lines += ["  input %s;" % pin for pin in self.inputs]
        lines += ["  output %s;" % pin for pin in self.outputs]
        for state, inverse, clocked_on, next_state in self.flops:
            clock = expression(clocked_on)
            edge = "negedge %s" % clock[1:] if clock.startswith("~") and re.match(r"^~\w+$", clock) else "posedge %s" % clock
            if not re.match(r"^(pos|neg)edge \w+$", edge):
                raise ValueError("%s: clock %r is not a pin" % (self.name, clocked_on))
            lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                      "  always @(%s) %s <= %s;" % (edge, state, expression(next_state))]
        for state, inverse, enable, data_in in self.latches:
            lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                      "  always @(*) if (%s) %s = %s;" % (expression(enable), state, expression(data_in))]
        if self.gate:
            if self.gate != "latch_posedge_precontrol" or set(self.gate_pins) != {"clock", "enable", "test", "out"}:
                raise ValueError("%s: clock gate %s is not modelled" % (self.name, self.gate))
            pins = self.gate_pins
            lines += ["  reg IQ;",
                      "  always @(*) if (!%s) IQ = %s | %s;" % (pins["clock"], pins["enable"], pins["test"])]
        for pin in self.outputs:
            lines.append("  assign %s = %s;" % (pin, expression(self.functions[pin])))
        lines.append("endmodule")
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="masters modelled elsewhere")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = used_masters(args.netlist) - set(args.skip) - {"gateway_ldpc"}
    models = {}
    for path in args.liberty:
        text = read_text(path)
        for match in CELL.finditer(text):
            if match.group(1) in wanted and match.group(1) not in models:
                models[match.group(1)] = Cell(match.group(1), block_at(text, match.start())).verilog()

    physical = {m for m in wanted - set(models) if PHYSICAL_ONLY.match(m)}
    missing = wanted - set(models) - physical
    if missing:
        print("cell models: no Liberty function for %s" % ", ".join(sorted(missing)), file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        for master in sorted(models):
            handle.write(models[master] + "\n\n")
        for master in sorted(physical):
            handle.write("module %s ();\nendmodule\n\n" % master)
    print("cell models: %d cells from Liberty, %d physical-only, in %s" % (len(models), len(physical), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
