# ----------------------------------------------------------------------------
# cell_models.py
# Verilog cell models derived from the ASAP7 Liberty views
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from pathlib import Path

FAMILIES = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
            ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"))
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


class ModelError(Exception):
    pass


# ==== Liberty reader ====

def liberty_files(platform_dir):
    files = []
    for tag, flavour in FLAVOURS:
        for family, date, extension in FAMILIES:
            files.append(Path(platform_dir) / "lib" / "NLDM" /
                         f"asap7sc7p5t_{family}_{flavour}_TT_nldm_{date}{extension}")
    return files


def lef_files(platform_dir):
    return [Path(platform_dir) / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag, _ in FLAVOURS]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    """Collects pins, functions and sequential groups of every cell in one file.

    Only the group structure and a few attributes matter here, so lines are
    scanned with a brace count rather than parsed in full.
    """
    stack = [("file", None)]
    with open_text(path) as stream:
        for line in stream:
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
            group = GROUP.match(line) if "{" in line else None
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                parent = stack[-1][1]
                target = None
                if kind == "cell" and len(stack) == 2:
                    target = {"pins": {}, "order": [], "sequential": [], "attributes": {}}
                    cells.setdefault(name, target)
                elif kind == "pin" and parent is not None and "pins" in parent:
                    target = {"name": name}
                    parent["pins"][name] = target
                    parent["order"].append(name)
                elif kind in ("ff", "latch", "statetable") and parent is not None and "pins" in parent:
                    variables = [part.strip().strip('"') for part in name.split(",")]
                    target = {"kind": kind, "variables": variables}
                    parent["sequential"].append(target)
                stack.append((kind, target))
                line = line[group.end():]
            elif stack[-1][1] is not None and ":" in line:
                attribute = ATTRIBUTE.match(line)
                target = stack[-1][1]
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                    (target["attributes"] if "pins" in target else target).setdefault(key, value)
            if "{" in line or "}" in line:
                for _ in range(line.count("{")):
                    stack.append(("", None))
                for _ in range(line.count("}")):
                    stack.pop()


def read_lef_macros(path):
    macros = {}
    name = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {}
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name][pin] = {"direction": "input", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                macros[name][pin]["direction"] = words[1].lower()
            elif name and pin and words[0] == "USE":
                macros[name][pin]["use"] = words[1].rstrip(";")
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# ==== Boolean functions ====

def verilog_expression(function, known):
    """Turns a Liberty function into a Verilog expression.

    Juxtaposition is an AND and a trailing quote a NOT, as in the Liberty
    reference, and a name outside the cell's pins is refused.
    """
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            if name not in known:
                raise ModelError(f"unknown name {name} in '{function}'")
            tokens.append(("operand", name))
        elif constant:
            tokens.append(("operand", f"1'b{constant}"))
        elif symbol in ("(", ")", "!", "'", "*", "&", "+", "|", "^"):
            tokens.append(("symbol", symbol))
        elif symbol.strip():
            raise ModelError(f"unexpected '{symbol}' in '{function}'")

    output = []
    previous = None
    for kind, value in tokens:
        starts_operand = kind == "operand" or value in ("(", "!")
        if starts_operand and previous in ("operand", ")", "'"):
            output.append("&")
        if kind == "operand":
            output.append(value)
        elif value == "'":
            output.insert(operand_start(output), "~")
        else:
            output.append({"!": "~", "*": "&", "+": "|"}.get(value, value))
        previous = "operand" if kind == "operand" else value
    return " ".join(output)


def operand_start(output):
    """Index of the operand that ends the list, for a postfix NOT."""
    if output[-1] != ")":
        index = len(output) - 1
        while index > 0 and output[index - 1] == "~":
            index -= 1
        return index
    depth = 0
    for index in range(len(output) - 1, -1, -1):
        if output[index] == ")":
            depth += 1
        elif output[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    raise ModelError("unbalanced parentheses")


# ==== Verilog writer ====

def port_lists(pins):
    inputs = [name for name, pin in pins if pin == "input"]
    outputs = [name for name, pin in pins if pin == "output"]
    inouts = [name for name, pin in pins if pin == "inout"]
    return inputs, outputs, inouts


def module_header(name, inputs, outputs, inouts):
    lines = [f"module {name} ({', '.join(outputs + inouts + inputs)});"]
    for port in outputs:
        lines.append(f"  output {port};")
    for port in inouts:
        lines.append(f"  inout  {port};")
    for port in inputs:
        lines.append(f"  input  {port};")
    return lines


def clock_gate_model(name, cell):
    roles = {}
    for pin_name, pin in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if pin.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin_name
    if set(roles) != {"clock", "enable", "test", "out"}:
        raise ModelError(f"{name}: clock gate pins not all marked")
    if cell["attributes"]["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
        raise ModelError(f"{name}: unsupported clock gate style")
    lines = module_header(name, [roles["clock"], roles["enable"], roles["test"]], [roles["out"]], [])
    lines += [
        "  reg enable_latch;",
        f"  always @({roles['clock']} or {roles['enable']} or {roles['test']})",
        f"    if (!{roles['clock']})",
        f"      enable_latch = {roles['enable']} | {roles['test']};",
        f"  assign {roles['out']} = {roles['clock']} & enable_latch;",
        "endmodule",
    ]
    return lines


def sequential_model(name, cell, inputs, outputs):
    group = cell["sequential"][0]
    if len(cell["sequential"]) != 1 or group["kind"] not in ("ff", "latch"):
        raise ModelError(f"{name}: unsupported sequential description")
    state, inverse = group["variables"]
    known = set(inputs)
    lines = module_header(name, inputs, outputs, [])
    lines.append(f"  reg {state};")
    lines.append(f"  wire {inverse} = ~{state};")

    if group["kind"] == "ff":
        clock = group["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        if clock not in known:
            raise ModelError(f"{name}: clock {clock} is not a pin")
        next_state = verilog_expression(group["next_state"], known)
        events = [f"{edge} {clock}"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in group:
                lines.append(f"  wire {kind}_active = {verilog_expression(group[kind], known)};")
                events.append(f"posedge {kind}_active")
                branches.append((f"{kind}_active", value))
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        if branches:
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"    {state} <= {next_state};")
    else:
        enable = verilog_expression(group["enable"], known)
        data = verilog_expression(group["data_in"], known)
        lines.append("  always @*")
        lines.append(f"    if ({enable}) {state} = {data};")

    for port in outputs:
        function = cell["pins"][port].get("function")
        if function is None:
            raise ModelError(f"{name}: output {port} has no function")
        lines.append(f"  assign {port} = {verilog_expression(function, known | {state, inverse})};")
    lines.append("endmodule")
    return lines


def combinational_model(name, cell, inputs, outputs):
    lines = module_header(name, inputs, outputs, [])
    for port in outputs:
        function = cell["pins"][port].get("function")
        if function is None:
            raise ModelError(f"{name}: output {port} has no function")
        lines.append(f"  assign {port} = {verilog_expression(function, set(inputs))};")
    lines.append("endmodule")
    return lines


def physical_model(name, pins):
    signals = [(pin, info["direction"]) for pin, info in pins.items()
               if info["use"] not in ("POWER", "GROUND")]
    inputs, outputs, inouts = port_lists(signals)
    lines = module_header(name, inputs, outputs, inouts)
    for port in outputs:
        lines.append(f"  assign {port} = 1'bz;")
    lines.append("endmodule")
    return lines


def cell_library(platform_dir):
    cells = {}
    for path in liberty_files(platform_dir):
        if not path.is_file():
            raise ModelError(f"missing Liberty file {path}")
        read_liberty(path, cells)
    macros = {}
    for path in lef_files(platform_dir):
        if not path.is_file():
            raise ModelError(f"missing LEF file {path}")
        macros.update(read_lef_macros(path))
    return cells, macros


def pin_directions(cells, macros):
    directions = {}
    for name, cell in cells.items():
        directions[name] = {pin: info.get("direction", "input") for pin, info in cell["pins"].items()
                            if info.get("direction") in ("input", "output", "inout")}
    for name, pins in macros.items():
        if name not in directions:
            directions[name] = {pin: info["direction"] for pin, info in pins.items()
                                if info["use"] not in ("POWER", "GROUND")}
    return directions


def write_models(platform_dir, output, wanted=None):
    """Writes one module for every cell, or for the cells in wanted.

    Cells known only from the LEF (taps, fillers, decaps) get empty modules.
    Returns the cell names written and the pin directions of each.
    """
    cells, macros = cell_library(platform_dir)
    names = sorted(set(cells) | set(macros)) if wanted is None else sorted(wanted)
    text = ["// Generated from the ASAP7 Liberty and LEF views", "`timescale 1ns / 1ps", ""]
    for name in names:
        if name in cells:
            cell = cells[name]
            signals = [(pin, cell["pins"][pin].get("direction")) for pin in cell["order"]]
            inputs, outputs, inouts = port_lists(signals)
            if "clock_gating_integrated_cell" in cell["attributes"]:
                lines = clock_gate_model(name, cell)
            elif cell["sequential"]:
                lines = sequential_model(name, cell, inputs, outputs)
            else:
                lines = combinational_model(name, cell, inputs, outputs)
        elif name in macros:
            lines = physical_model(name, macros[name])
        else:
            raise ModelError(f"no Liberty or LEF view of {name}")
        text += lines + [""]
    Path(output).write_text("\n".join(text))
    return names, pin_directions(cells, macros)


# ==== Command line ====

def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the ASAP7 standard cells")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        names, _ = write_models(args.platform, args.output)
    except (ModelError, OSError, KeyError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    print(f"cell_models: {len(names)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
