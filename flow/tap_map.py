"""Print the TAP instruction map of rpe, read from the TAP's RTL.

Usage: python3 flow/tap_map.py rtl/rpe_tap.sv > TAP_MAP
"""

import re
import sys


def fail(message):
    sys.exit(f"tap_map.py: {message}")


def find(pattern, text, what):
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"no {what} in the RTL")
    return match


def literal(text):
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text.strip())
    if not match:
        fail(f"cannot read the literal {text}")
    width, base, digits = match.groups()
    return int(width), int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])


def block(text, start):
    """The body of the begin ... end that opens at or after start."""
    opening = text.index("begin", start)
    depth = 0
    for match in re.finditer(r"\bbegin\b|\bend\b", text[opening:]):
        depth += 1 if match.group() == "begin" else -1
        if depth == 0:
            return text[opening + 5:opening + match.start()]
    fail("unbalanced begin and end")


def terms(expression):
    """Top-level terms of a concatenation, most significant first."""
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return [expression]
    return [term.strip() for term in expression[1:-1].split(",")]


def constant(term):
    return bool(re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", term)) or term in parameters


def width_of(term, widths):
    if term in parameters:
        return literal(parameters[term])[0]
    if re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", term):
        return literal(term)[0]
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", term)
    if match:
        return int(match.group(2)) - int(match.group(3)) + 1
    if re.fullmatch(r"\w+\[\d+\]", term):
        return 1
    if term in widths:
        return widths[term]
    fail(f"no width for {term}")


def bit_fields(expression, widths):
    """(high, low, term) for each term of a concatenation, literals left out."""
    fields = []
    position = sum(width_of(term, widths) for term in terms(expression))
    for term in terms(expression):
        width = width_of(term, widths)
        position -= width
        if not constant(term):
            fields.append((position + width - 1, position, term))
    return fields


def bits(high, low):
    return f"{high}" if high == low else f"{high}:{low}"


path = sys.argv[1]
with open(path) as source:
    rtl = re.sub(r"//[^\n]*", "", source.read())

# DECLARATIONS
widths = {}
for match in re.finditer(r"\blogic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[;,)]", rtl):
    high, low, name = match.groups()
    widths[name] = int(high) - int(low) + 1 if high else 1
parameters = {name: value for name, value in re.findall(r"localparam\s+logic\s*\[\d+:\d+\]\s*(\w+)\s*=\s*([^;]+);", rtl)}

ir_length = widths.get("ir") or fail("no instruction register ir")
idcode_width, idcode = literal(parameters.get("IDCODE_VALUE") or fail("no IDCODE_VALUE"))
if idcode_width != 32:
    fail(f"IDCODE_VALUE has {idcode_width} bits, not 32")
capture_ir = literal(parameters.get("IR_CAPTURE") or fail("no IR_CAPTURE"))[1]
opcodes = {name[3:]: literal(value)[1] for name, value in parameters.items()
           if name.startswith("IR_") and name != "IR_CAPTURE"}
selects = dict(re.findall(r"assign\s+(select_\w+)\s*=\s*ir\s*==\s*IR_(\w+)\s*;", rtl))
reset_instruction = find(r"state\s*==\s*TEST_LOGIC_RESET\)\s*begin\s*ir\s*<=\s*IR_(\w+)", rtl,
                         "instruction loaded at Test-Logic-Reset").group(1)
tdo_edge = find(r"always_ff\s*@\(\s*(posedge|negedge)\s+tck[^)]*\)\s*begin(?:(?!always_ff).)*?\btdo_data\s*<=",
                rtl, "tdo register").group(1)

# DATA REGISTERS
# Capture-DR and Shift-DR each choose by the select signals; the last else is the bypass register.
capture = block(rtl, find(r"state\s*==\s*CAPTURE_DR\)", rtl, "Capture-DR branch").end())
shift = block(rtl, find(r"state\s*==\s*SHIFT_DR\)", rtl, "Shift-DR branch").end())


def choices(body):
    found = {}
    for select, expression in re.findall(r"if\s*\((select_\w+)\)\s*begin\s*dr_shift\s*<=\s*([^;]+);", body):
        found[select] = expression.strip()
    default = re.search(r"else\s*begin\s*dr_shift\s*<=\s*([^;]+);\s*end\s*$", body.strip() + "\n", re.S)
    if not default:
        fail("no bypass branch")
    found[None] = default.group(1).strip()
    return found


captures = choices(capture)
shifts = choices(shift)


def length(expression):
    match = re.search(r"dr_shift\[(\d+):1\]", expression)
    return int(match.group(1)) + 1 if match else 1


def captured(expression, register_length):
    if expression in parameters:
        return f"0x{literal(parameters[expression])[1]:0{(register_length + 3) // 4}X}"
    if re.fullmatch(r"'0|\d+'[bdh]0+", expression):
        return "0"
    fields = [(high, low, term) for high, low, term in bit_fields(expression, widths) if low < register_length]
    if not fields:
        return "0"
    return ", ".join(f"{'bit' if high == low else 'bits'} {bits(high, low)} {term}" for high, low, term in fields)


rows = []
for name, opcode in sorted(opcodes.items(), key=lambda item: item[1]):
    select = next((signal for signal, instruction in selects.items() if instruction == name), None)
    if select is None:
        fail(f"instruction {name} has no select signal")
    register_length = length(shifts.get(select, shifts[None]))
    rows.append((name, f"{opcode:0{ir_length}b}", register_length,
                 captured(captures.get(select, captures[None]), register_length)))
bypass_codes = [code for code in range(2 ** ir_length) if code not in opcodes.values()]
rows.append(("BYPASS", f"{bypass_codes[-1]:0{ir_length}b}", length(shifts[None]), captured(captures[None], 1)))

# UPDATE-DR ACTIONS
updates = {}
pattern = r"\(state\s*==\s*UPDATE_DR\)\s*&&\s*(select_\w+)\s*&&\s*([^)]+?)\)\s*begin\s*(\w+)\s*<=\s*([^;]+);"
for select, condition, target, value in re.findall(pattern, rtl):
    updates[selects[select]] = (target, value.strip(), " ".join(condition.split()))

# STATUS FIELDS
# A data register captured from a vector (the MBIST status) is broken down into its bits.
fields = {}
for expression in captures.values():
    if expression == "'0" or expression in parameters:
        continue
    for high, low, term in bit_fields(expression, widths):
        if term in widths and widths[term] > 1 and not term.startswith("dr_"):
            base = find(rf"\b{term}\s*=\s*(\{{[^;]*\}})\s*;", rtl, f"value of {term}").group(1)
            entries = {(upper, lower): (name, "") for upper, lower, name in bit_fields(base, widths)}
            condition = re.search(rf"if\s*\((\w+)\)\s*begin((?:\s*{term}\[[^;]*;)+)\s*end", rtl)
            if condition:
                for upper, lower, value in re.findall(rf"{term}\[(\d+)(?::(\d+))?\]\s*=\s*([^;]+);", condition.group(2)):
                    upper = int(upper)
                    lower = int(lower) if lower else upper
                    entries = {key: entry for key, entry in entries.items() if key[0] < lower or key[1] > upper}
                    value = value.strip()
                    if value in widths and widths[value] > 1:
                        value = f"{value}[{widths[value] - 1}:0]"
                    entries[(upper, lower)] = (value, f"while {condition.group(1)} is 1, else 0")
            fields[term] = sorted(entries.items())

# IDCODE FIELDS
version = idcode >> 28
part = (idcode >> 12) & 0xFFFF
manufacturer = (idcode >> 1) & 0x7FF
bank = manufacturer >> 7
code = manufacturer & 0x7F

# MAP
print(f"# TAP instruction map of rpe, generated by flow/tap_map.py from {path}. Do not edit.")
print()
print(f"instruction register  {ir_length} bits, Capture-IR loads {capture_ir:0{ir_length}b}")
print(f"after trst_n or Test-Logic-Reset  {reset_instruction}")
print(f"data registers shift from bit 0; tdo changes on the {'falling' if tdo_edge == 'negedge' else 'rising'} edge of tck")
print()
print(f"{'instruction':<12} {'opcode':<7} {'length':<7} captures")
for name, opcode, register_length, value in rows:
    print(f"{name:<12} {opcode:<7} {register_length:<7} {value}")
others = ", ".join(f"{value:0{ir_length}b}" for value in bypass_codes[:-1])
print(f"Every other opcode ({others}) also selects BYPASS.")
print()
for name, (target, value, condition) in sorted(updates.items()):
    print(f"Update-DR of {name} sets {target} to {value} when {condition}.")
for term, entries in fields.items():
    print()
    print(f"{term} bits")
    for (high, low), (value, note) in entries:
        print(f"  {bits(high, low):<6} {value}{'  (' + note + ')' if note else ''}")
print()
print(f"IDCODE 0x{idcode:08X}")
print(f"  31:28  version       0x{version:X}")
print(f"  27:12  part number   0x{part:04X}")
print(f"  11:1   manufacturer  0x{manufacturer:03X} (JEP106 bank {bank + 1}, code 0x{code:02X})")
print(f"  0      fixed 1       {idcode & 1}")
if code == 0 or code == 0x7F:
    print(f"The manufacturer field holds code 0x{code:02X}, which JEP106 assigns to no manufacturer.")
