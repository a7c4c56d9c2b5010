# ============================================================================
# cell_models.py
# Zero-delay Verilog models of standard cells from Liberty
# ============================================================================

import gzip
import re

HEADER = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")

KEPT_ATTRIBUTES = {
    "direction", "function", "clocked_on", "next_state", "clear", "preset",
    "clear_preset_var1", "data_in", "enable", "clock_gating_integrated_cell",
    "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
    "clock_gate_out_pin",
}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.gating = None
        self.gate_pins = {}


# ============================================================================
# Liberty reader
# ============================================================================

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    """Reads the cells in wanted from the Liberty files, first file first."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                opening = line.count("{")
                closing = line.count("}")
                if opening:
                    match = HEADER.match(line)
                    group = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                    stack.append(group)
                    if group[0] == "cell":
                        name = group[1]
                        cell = Cell(name) if name in wanted and name not in cells else None
                        if cell:
                            cells[name] = cell
                        if opening == closing:
                            stack.pop()
                        continue
                    if cell and group[0] in ("ff", "latch"):
                        names = [part.strip() for part in group[1].split(",")]
                        setattr(cell, group[0], {"state": names[0], "inverse": names[1]})
                if cell and ":" in line:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) in KEPT_ATTRIBUTES:
                        store(cell, stack, match.group(1), match.group(2).strip('"'))
                for _ in range(closing):
                    if stack:
                        kind = stack.pop()[0]
                        if kind == "cell":
                            cell = None
    return cells


def store(cell, stack, key, value):
    group, name = stack[-1] if stack else ("", "")
    if group == "cell" and key == "clock_gating_integrated_cell":
        cell.gating = value
    elif group == "pin" and key == "direction":
        cell.pins[name] = value
    elif group == "pin" and key == "function":
        cell.functions[name] = value
    elif group == "pin" and key.startswith("clock_gate_") and value == "true":
        cell.gate_pins[key] = name
    elif group in ("ff", "latch"):
        getattr(cell, group)[key] = value


# ============================================================================
# Boolean expressions
# ============================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def verilog_expression(text):
    """Liberty function syntax to a parenthesized Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    # Liberty also reads two operands side by side as AND.
    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return result


# ============================================================================
# Verilog writer
# ============================================================================

def module_text(cell):
    inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell.pins.items() if direction == "output")
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.gating:
        lines += gate_lines(cell)
        outputs = []

    for group, edge in ((cell.ff, "flop"), (cell.latch, "latch")):
        if group:
            lines += state_lines(cell, group, edge)

    for pin in outputs:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Only gates that latch the enable while the clock is low exist in the
# library, and only those are written.
def gate_lines(cell):
    if not cell.gating.startswith("latch_posedge"):
        raise ValueError(f"{cell.name}: clock gate kind {cell.gating} not modelled")
    pins = cell.gate_pins
    clock = pins["clock_gate_clock_pin"]
    enable = pins["clock_gate_enable_pin"]
    output = pins["clock_gate_out_pin"]
    condition = enable
    if "clock_gate_test_pin" in pins:
        condition = f"{enable} | {pins['clock_gate_test_pin']}"
    return [
        "  reg enable_latch;",
        f"  always @(*) if (!{clock}) enable_latch = {condition};",
        f"  assign {output} = {clock} & enable_latch;",
    ]


def edge_event(cell, expression):
    """Rising event and condition of a pin or an inverted pin."""
    text = expression.replace(" ", "")
    pin = text.lstrip("!")
    if not re.fullmatch(r"[A-Za-z_]\w*", pin):
        raise ValueError(f"{cell.name}: '{expression}' is not a single pin")
    if text.startswith("!"):
        return f"negedge {pin}", f"!{pin}"
    return f"posedge {pin}", pin


def state_lines(cell, group, kind):
    state = group["state"]
    lines = [f"  reg {state};"]
    if any(group["inverse"] in function for function in cell.functions.values()):
        lines.append(f"  wire {group['inverse']} = ~{state};")

    if kind == "latch":
        _, enable = edge_event(cell, group["enable"])
        data = verilog_expression(group["data_in"])
        if "clear" in group or "preset" in group:
            raise ValueError(f"{cell.name}: latch with clear or preset not modelled")
        lines.append(f"  always @(*) if ({enable}) {state} = {data};")
        return lines

    clock, _ = edge_event(cell, group["clocked_on"])
    events = [clock]
    branches = []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if key in group:
            event, condition = edge_event(cell, group[key])
            events.append(event)
            branches.append((condition, value))
    if len(branches) == 2:
        both = "1'b1" if group.get("clear_preset_var1") == "H" else "1'b0"
        branches.insert(0, (f"{branches[0][0]} && {branches[1][0]}", both))

    body = "".join(f"if ({condition}) {state} <= {value}; else " for condition, value in branches)
    body += f"{state} <= {verilog_expression(group['next_state'])};"
    lines.append(f"  always @({' or '.join(events)}) {body}")
    return lines
