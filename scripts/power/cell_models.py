#!/usr/bin/env python3
"""Write zero-delay Verilog models of the standard cells from their Liberty file.

The kit's own cell models take their flop and latch inputs from the delayed signals of $setuphold and
$recrem, which Verilator leaves undriven, so a netlist built on them holds every flop in reset. These
models follow the Liberty functions that the power analysis reads, with no timing.
"""

import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for found in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield found.group(0)


def parse(text):
    """Nested groups as (name, args, children), attributes as (name, value)."""
    root = ("library_file", [], [])
    stack = [root]
    pending = []
    stream = tokens(text)
    for token in stream:
        if token == "(":
            args = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    args.append(item.strip('"'))
            pending.append(("args", args))
        elif token == "{":
            name = pending[0]
            args = pending[1][1] if len(pending) > 1 else []
            group = (name, args, [])
            stack[-1][2].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ":":
            pending.append(":")
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1][2].append((pending[0], pending[2].strip('"') if isinstance(pending[2], str) else ""))
            pending = []
        else:
            pending.append(token)
    return root


def groups(node, kind):
    return [child for child in node[2] if len(child) == 3 and child[0] == kind]


def attribute(node, name, default=None):
    for child in node[2]:
        if len(child) == 2 and child[0] == name:
            return child[1]
    return default


def verilog(expression):
    """Liberty Boolean function to a Verilog expression."""
    expression = expression.strip()
    out = []
    index = 0
    previous_operand = False
    while index < len(expression):
        char = expression[index]
        if char.isspace():
            index += 1
            continue
        found = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", expression[index:])
        if found:
            if previous_operand:
                out.append("&")
            word = found.group(0)
            out.append("1'b" + word if word in "01" else word)
            index += len(word)
            previous_operand = True
            continue
        if char == "(":
            if previous_operand:
                out.append("&")
            out.append("(")
            previous_operand = False
        elif char == ")":
            out.append(")")
            previous_operand = True
        elif char == "'":
            # postfix negation of the operand or group just closed
            depth = 0
            position = len(out) - 1
            while position >= 0:
                if out[position] == ")":
                    depth += 1
                elif out[position] == "(":
                    depth -= 1
                if depth == 0:
                    break
                position -= 1
            out.insert(position, "~")
        elif char == "!":
            if previous_operand:
                out.append("&")
            out.append("~")
            previous_operand = False
        elif char in "*&":
            out.append("&")
            previous_operand = False
        elif char in "+|":
            out.append("|")
            previous_operand = False
        elif char == "^":
            out.append("^")
            previous_operand = False
        else:
            raise ValueError("unknown character %r in %r" % (char, expression))
        index += 1
    return " ".join(out)


def cell_model(cell):
    name = cell[1][0]
    pins = [pin for pin in groups(cell, "pin")]
    ports = []
    lines = []
    for pin in pins:
        direction = attribute(pin, "direction")
        if direction == "internal":
            continue
        ports.append(pin[1][0])
        lines.append("  %s %s;" % ({"input": "input", "output": "output", "inout": "inout"}[direction], pin[1][0]))

    flops = groups(cell, "ff")
    latches = groups(cell, "latch")
    tables = groups(cell, "statetable")
    body = []
    for storage, kind in [(group, "ff") for group in flops] + [(group, "latch") for group in latches]:
        state, state_n = storage[1]
        clear = attribute(storage, "clear")
        preset = attribute(storage, "preset")
        both = (attribute(storage, "clear_preset_var1", "L"), attribute(storage, "clear_preset_var2", "L"))
        body.append("  reg %s;" % state)
        body.append("  reg %s;" % state_n)
        if kind == "ff":
            clocked_on = attribute(storage, "clocked_on")
            if re.fullmatch(r"[A-Za-z_]\w*", clocked_on):
                events = ["posedge %s" % clocked_on]
            else:
                body.append("  wire clock_event = %s;" % verilog(clocked_on))
                events = ["posedge clock_event"]
            header = "always_ff"
        else:
            body.append("  wire enable_level = %s;" % verilog(attribute(storage, "enable")))
            header = "always_latch"
        if clear:
            body.append("  wire clear_level = %s;" % verilog(clear))
        if preset:
            body.append("  wire preset_level = %s;" % verilog(preset))
        if kind == "ff":
            events += ["posedge clear_level"] if clear else []
            events += ["posedge preset_level"] if preset else []
            body.append("  %s @(%s) begin" % (header, " or ".join(events)))
            assign = "<="
            data = verilog(attribute(storage, "next_state"))
        else:
            body.append("  %s begin" % header)
            assign = "="
            data = verilog(attribute(storage, "data_in"))
        branches = []
        if clear and preset:
            value = {"L": "1'b0", "H": "1'b1"}
            branches.append(("clear_level && preset_level", value.get(both[0], "1'b0"), value.get(both[1], "1'b0")))
        if clear:
            branches.append(("clear_level", "1'b0", "1'b1"))
        if preset:
            branches.append(("preset_level", "1'b1", "1'b0"))
        keyword = "if"
        for condition, value, value_n in branches:
            body.append("    %s (%s) begin" % (keyword, condition))
            body.append("      %s %s %s;" % (state, assign, value))
            body.append("      %s %s %s;" % (state_n, assign, value_n))
            body.append("    end")
            keyword = "else if"
        if kind == "ff":
            body.append("    %s begin" % ("else" if branches else "if (1'b1)"))
        else:
            body.append("    %s (enable_level) begin" % ("else if" if branches else "if"))
        body.append("      %s %s %s;" % (state, assign, data))
        body.append("      %s %s ~(%s);" % (state_n, assign, data))
        body.append("    end")
        body.append("  end")

    for table in tables:
        inputs = table[1][0].split()
        node = table[1][1]
        if attribute(cell, "clock_gating_integrated_cell") not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError("%s: statetable outside a clock gate" % name)
        if inputs[0] != "CLK" or inputs[1] != "GATE" or len(inputs) > 3:
            raise ValueError("%s: unexpected clock gate table inputs %s" % (name, inputs))
        # The enable latch is open while CLK is low and holds while it is high.
        body.append("  reg %s;" % node)
        body.append("  always_latch begin")
        body.append("    if (!CLK) begin")
        body.append("      %s = %s;" % (node, " | ".join(inputs[1:])))
        body.append("    end")
        body.append("  end")

    for pin in pins:
        direction = attribute(pin, "direction")
        function = attribute(pin, "function") or attribute(pin, "state_function")
        if direction == "output" and function:
            body.append("  assign %s = %s;" % (pin[1][0], verilog(function)))
        elif direction == "output":
            raise ValueError("%s: output %s has no function" % (name, pin[1][0]))

    text = ["module %s (%s);" % (name, ", ".join(ports))]
    text += lines + body
    text.append("endmodule")
    return "\n".join(text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py LIBERTY OUT_V")
    with open(sys.argv[1]) as liberty:
        tree = parse(liberty.read())
    libraries = groups(tree, "library")
    if not libraries:
        sys.exit("cell_models: %s holds no library" % sys.argv[1])
    cells = groups(libraries[0], "cell")
    with open(sys.argv[2], "w") as out:
        out.write("// Generated by scripts/power/cell_models.py from %s\n" % sys.argv[1].split("/")[-1])
        out.write("`timescale 1ns / 1ps\n\n")
        for cell in cells:
            out.write(cell_model(cell) + "\n\n")
    print("CELLS %d models from %s" % (len(cells), sys.argv[1]))


if __name__ == "__main__":
    main()
