#!/usr/bin/env python3
# ==========================================================================
# icarus_rtl.py : RTL copy rewritten for Icarus 13
# ==========================================================================
"""Icarus 13 cannot take several SystemVerilog constructs of the RTL, and
some it takes but evaluates wrong without a message. In a copy of the RTL
the following are rewritten:

- array localparams, unpacked or of a packed array type, become
  one flat vector, and each use a part-select of it;
- an unpacked array type that a function returns and a localparam takes
  becomes a flat packed vector in the same way;
- packed array variables inside functions become flat vectors, since
  Icarus rejects a write through a variable index;
- whole-array copies, selects and assignment patterns become one
  assignment an element;
- unpacked function ports become flat vectors, and each call passes the
  concatenation of the array;
- a module-level declaration below its first use moves above it.

Values, widths, signedness and line numbers are kept, and every other line
is copied as it is. A construct that the rewrite cannot map exactly stops
it with an error."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(
    r"localparam\s+(?P<type>int|logic\s*(?:\[\s*(?P<msb>\d+)\s*:\s*0\s*\])?)\s+"
    r"(?P<name>\w+)\s*(?P<dims>(?:\[\s*\d+\s*\]\s*)+)=\s*(?P<value>'\{.*?\})\s*;",
    re.S)


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return parts


def leaves(pattern, dims, name):
    pattern = pattern.strip()
    if not dims:
        if pattern.startswith("'{"):
            raise ValueError(f"{name}: pattern deeper than its dimensions")
        if "-" in pattern:
            raise ValueError(f"{name}: element {pattern} may be negative")
        return [pattern]
    if not (pattern.startswith("'{") and pattern.endswith("}")):
        raise ValueError(f"{name}: expected an assignment pattern, found {pattern[:40]}")
    elements = split_top(pattern[2:-1])
    if len(elements) != dims[0]:
        raise ValueError(f"{name}: {len(elements)} elements for a dimension of {dims[0]}")
    return [leaf for element in elements for leaf in leaves(element, dims[1:], name)]


def bracket_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced brackets")


# Up to most indices [a][b] from cursor on, and the position after them
def read_indices(text, cursor, most):
    indices = []
    while len(indices) < most:
        bracket = cursor
        while bracket < len(text) and text[bracket] in " \t":
            bracket += 1
        if bracket >= len(text) or text[bracket] != "[":
            break
        end = bracket_end(text, bracket)
        indices.append(text[bracket + 1:end].strip())
        cursor = end + 1
    return indices, cursor


# Each use NAME[a][b] becomes NAME[((a) * 4 + (b)) * W +: W], signed again
# for int elements.
def rewrite_uses(text, name, dims, width, signed):
    output = []
    position = 0
    for match in re.finditer(rf"\b{name}\b", text):
        if match.start() < position:
            continue
        indices, cursor = read_indices(text, match.end(), len(dims))
        if len(indices) != len(dims):
            raise ValueError(f"{name} used with {len(indices)} of its {len(dims)} indices")
        flat = f"({indices[0]})"
        for size, index in zip(dims[1:], indices[1:]):
            flat = f"({flat} * {size} + ({index}))"
        output.append(text[position:match.start()])

        # A select within the element joins the part-select, since Icarus
        # 13 takes NAME[a +: W][k] without a message and gives a wrong bit.
        if cursor < len(text) and text[cursor] == "[":
            end = bracket_end(text, cursor)
            select = text[cursor + 1:end].strip()
            ranged = re.fullmatch(r"(\d+)\s*:\s*(\d+)", select)
            indexed = re.fullmatch(r"(.+?)\s*\+:\s*(\d+)", select)
            if ranged and int(ranged[1]) >= int(ranged[2]):
                output.append(f"{name}[{flat} * {width} + {ranged[2]} +: {int(ranged[1]) - int(ranged[2]) + 1}]")
            elif indexed:
                output.append(f"{name}[{flat} * {width} + ({indexed[1]}) +: {indexed[2]}]")
            elif ":" in re.sub(r"\[[^\]]*\]", "", select):
                raise ValueError(f"{name}: select [{select}] within an element")
            else:
                output.append(f"{name}[{flat} * {width} + ({select}) +: 1]")
            cursor = end + 1
        elif signed:
            output.append(f"$signed({name}[{flat} * {width} +: {width}])")
        else:
            output.append(f"{name}[{flat} * {width} +: {width}]")
        position = cursor
    output.append(text[position:])
    return "".join(output)


ARRAY = re.compile(
    r"^\s*(?:(?:input|output)\s+)?logic\b(?:\s+signed)?(?:\s*\[[^\]]*\])*\s+(?P<names>\w+\s*(?:\[\s*\d+\s*\]\s*)+"
    r"(?:,\s*\w+\s*(?:\[\s*\d+\s*\]\s*)+)*)[;,)]?\s*(?://.*)?$", re.M)
COPY = re.compile(r"^(?P<indent>\s*)(?P<target>\w+)\s*(?P<op><=|=)\s*(?P<source>\w+)\s*;", re.M)
PATTERN = re.compile(r"^(?P<indent>\s*)(?P<target>\w+)\s*(?P<op><=|=)\s*'\{(?P<elements>[^;]*)\}\s*;", re.M)
SELECT = re.compile(
    r"^(?P<indent>\s*)assign\s+(?P<target>\w+)\s*=\s*(?P<condition>\w+)\s*\?\s*(?P<first>\w+)\s*:\s*"
    r"(?P<second>\w+)\s*;", re.M)


# Loops over every element, procedural or as generate blocks named label_N
def element_loops(dims, label):
    if label:
        loops = "".join(f"for (genvar i{level} = 0; i{level} < {size}; i{level}++) begin : {label}_{level} "
                        for level, size in enumerate(dims))
        ends = " end" * len(dims)
    else:
        loops = "".join(f"for (int i{level} = 0; i{level} < {size}; i{level}++) " for level, size in enumerate(dims))
        ends = ""
    return loops, "".join(f"[i{level}]" for level in range(len(dims))), ends


# Each copy of a whole unpacked array, A <= B, becomes a loop over its
# elements, since Icarus 13 rejects the whole-array assignment.
def rewrite_copies(text, path, changes):
    dims = {}
    for match in ARRAY.finditer(text):
        for item in match["names"].split(","):
            name = re.match(r"\s*(\w+)", item)[1]
            dims[name] = [int(size) for size in re.findall(r"\[\s*(\d+)\s*\]", item)]

    def replace(match):
        target = dims.get(match["target"])
        source = dims.get(match["source"])
        if target is None and source is None:
            return match.group(0)
        if target != source:
            raise ValueError(f"{match['target']} {match['op']} {match['source']}: dimensions differ")
        loops, index, ends = element_loops(target, None)
        changes.append(f"{path}: {match['target']} {match['op']} {match['source']}")
        return (f"{match['indent']}{loops}{match['target']}{index} {match['op']} "
                f"{match['source']}{index};")

    # assign A = c ? B : C over whole arrays, as a generate loop on the
    # same line
    def select(match, target):
        if dims.get(match["first"]) != target or dims.get(match["second"]) != target:
            raise ValueError(f"assign {match['target']}: dimensions differ")
        loops, index, ends = element_loops(target, f"g_{match['target']}")
        changes.append(f"{path}: assign {match['target']} = {match['condition']} ? ...")
        return (f"{match['indent']}{loops}assign {match['target']}{index} = {match['condition']} ? "
                f"{match['first']}{index} : {match['second']}{index};{ends}")

    # A <= '{a, b} as one assignment an element, in a begin-end block
    def elements(match, target):
        values = split_top(match["elements"])
        if len(target) != 1 or len(values) != target[0]:
            raise ValueError(f"{match['target']}: pattern does not match its dimensions")
        if match["op"] == "=" and re.search(rf"\b{match['target']}\b", match["elements"]):
            raise ValueError(f"{match['target']}: blocking pattern reads its own target")
        assignments = " ".join(f"{match['target']}[{index}] {match['op']} {value};"
                               for index, value in enumerate(values))
        changes.append(f"{path}: {match['target']} {match['op']} pattern")
        return f"{match['indent']}begin {assignments} end"

    def on_arrays(handler):
        return lambda match: handler(match, dims[match["target"]]) if match["target"] in dims else match.group(0)

    text = COPY.sub(replace, text)
    text = PATTERN.sub(on_arrays(elements), text)
    return SELECT.sub(on_arrays(select), text)


TYPEDEF = re.compile(
    r"typedef\s+logic\s*\[\s*(?P<msb>\d+)\s*:\s*0\s*\]\s*(?P<name>\w+)\s*\[\s*(?P<size>\d+)\s*\]\s*;")


# Each indexed use NAME[i] becomes NAME[(i) * W +: W]; other uses stay.
def rewrite_indexed(text, name, width):
    output = []
    position = 0
    for match in re.finditer(rf"\b{name}\b\s*\[", text):
        if match.start() < position:
            continue
        start = match.end() - 1
        end = bracket_end(text, start)
        output.append(text[position:match.start()])
        output.append(f"{name}[({text[start + 1:end].strip()}) * {width} +: {width}]")
        position = end + 1
    output.append(text[position:])
    return "".join(output)


# An unpacked array type that a function returns and a localparam takes
# becomes one flat packed vector, with its function's writes and the
# parameter's reads turned into part-selects.
def rewrite_types(text, path, changes):
    for match in list(TYPEDEF.finditer(text)):
        name = match["name"]
        width = int(match["msb"]) + 1
        size = int(match["size"])
        text = text.replace(match.group(0), f"typedef logic [{size * width - 1}:0] {name};")
        users = re.findall(rf"function\s+automatic\s+{name}\s+(\w+)", text)
        users += re.findall(rf"localparam\s+{name}\s+(\w+)", text)
        for user in users:
            text = rewrite_indexed(text, user, width)
        changes.append(f"{path}: {name} made a flat vector")
    return text


PACKED = re.compile(
    r"^\s*typedef\s+(?P<base>\w+)\s*(?P<signed>signed\s*)?(?P<ranges>(?:\[[^\]]*\]\s*)*)(?P<name>\w+)\s*;",
    re.M)
FUNCTION = re.compile(r"\bfunction\b.*?\bendfunction\b", re.S)


# Each packed array type built one dimension per typedef, [N:0] each, as
# name -> strides of its indices, outermost first.
def packed_types(text):
    types = {}
    for match in PACKED.finditer(text):
        ranges = re.findall(r"\[([^\]]*)\]", match["ranges"])
        if len(ranges) > 1:
            raise ValueError(f"typedef {match['name']}: more than one packed range")
        if ranges and not re.fullmatch(r".+:\s*0\s*", ranges[0]):
            raise ValueError(f"typedef {match['name']}: range [{ranges[0]}] does not end at 0")
        base = match["base"]
        if base in ("logic", "bit"):
            strides = ["1"] if ranges else []
        elif base in types:
            strides = [f"$bits({base})"] + types[base] if ranges else types[base]
        else:
            continue
        if match["signed"] and len(strides) > 1:
            raise ValueError(f"typedef {match['name']}: signed packed array")
        types[match["name"]] = strides
    return {name: strides for name, strides in types.items() if len(strides) > 1}


# Each use NAME[a][b] becomes NAME[(a) * S0 + (b) * S1 +: S1]; a bare NAME
# stays.
def rewrite_packed_uses(text, name, strides):
    output = []
    position = 0
    for match in re.finditer(rf"\b{name}\b", text):
        if match.start() < position:
            continue
        indices, cursor = read_indices(text, match.end(), len(strides))
        for index in indices:
            if ":" in re.sub(r"\[[^\]]*\]", "", index):
                raise ValueError(f"{name}[{index}]: range select of a packed array")
        if not indices:
            continue
        offset = " + ".join(f"({index})" if stride == "1" else f"({index}) * {stride}"
                            for index, stride in zip(indices, strides))
        output.append(text[position:match.start()])
        output.append(f"{name}[{offset} +: {strides[len(indices) - 1]}]")
        position = cursor
    output.append(text[position:])
    return "".join(output)


# Icarus 13 reads a localparam of a packed array type wrong without a
# message (P[2][3] of a three-level type gives 0), and rejects a write
# through a variable index of a packed array ("Array index expressions
# must be constant here"). Such localparams, and such variables inside
# functions, become flat vectors of the same width, so each select is an
# exact part-select.
def rewrite_packed(text, path, changes):
    types = packed_types(text)
    for type_name, strides in types.items():
        flat = f"logic [$bits({type_name})-1:0]"
        declaration = re.compile(rf"^(?P<head>\s*localparam\s+){type_name}(?P<tail>\s+(?P<name>\w+)\s*=)", re.M)
        for match in list(declaration.finditer(text)):
            text = text.replace(match.group(0), f"{match['head']}{flat}{match['tail']}", 1)
            text = rewrite_packed_uses(text, match["name"], strides)
            changes.append(f"{path}: {match['name']} made a flat vector")

        def replace(function):
            body = function.group(0)
            local = re.compile(rf"^(?P<indent>[ \t]*){type_name}(?P<tail>\s+(?P<names>\w+(?:\s*,\s*\w+)*)\s*;)", re.M)
            for match in list(local.finditer(body)):
                body = body.replace(match.group(0), f"{match['indent']}{flat}{match['tail']}", 1)
                for name in re.split(r"\s*,\s*", match["names"]):
                    body = rewrite_packed_uses(body, name, strides)
                    changes.append(f"{path}: {name} of {type_name} made a flat vector")
            return body

        text = FUNCTION.sub(replace, text)
    return text


PORT = re.compile(
    r"input\s+logic\s+(?P<signed>signed\s+)?\[\s*(?P<msb>\d+)\s*:\s*0\s*\]\s*(?P<name>\w+)\s*"
    r"\[\s*(?P<size>\w+)\s*\]")
HEADER = re.compile(r"function\s+automatic\s+[^;]*?(?P<function>\w+)\s*\(")


def constant(text, value):
    if value.isdigit():
        return int(value)
    match = re.search(rf"localparam\s+int\s+{value}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"array size {value} is not a plain localparam")
    return int(match[1])


def call_arguments(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


# Icarus 13 has no unpacked function ports ("Subroutine ports with
# unpacked dimensions are not yet supported"). Such a port becomes a flat
# vector with element i at bits i W, its reads inside the function become
# part-selects (signed again where the element is), and each call passes
# the concatenation of the array's elements.
def rewrite_ports(text, path, changes):
    for function in list(FUNCTION.finditer(text)):
        body = function.group(0)
        header = HEADER.match(body)
        if not header:
            continue
        ports = list(PORT.finditer(body[:body.index(";")]))
        if not ports:
            continue
        name = header["function"]
        formals = split_top(body[header.end():call_arguments(body, header.end() - 1)])
        flat = {}
        for port in ports:
            width = int(port["msb"]) + 1
            size = constant(text, port["size"])
            position = next(index for index, formal in enumerate(formals) if re.search(rf"\b{port['name']}\s*\[", formal))
            flat[position] = (size, width)
            signed = port["signed"] or ""
            body = body.replace(port.group(0), f"input logic [{size * width - 1}:0] {port['name']}", 1)
            output = []
            cursor = 0
            for use in re.finditer(rf"(?<![.\w$]){port['name']}\b\s*\[", body):
                if use.start() < cursor:
                    continue
                end = bracket_end(body, use.end() - 1)
                select = f"{port['name']}[({body[use.end():end].strip()}) * {width} +: {width}]"
                output.append(body[cursor:use.start()])
                output.append(f"$signed({select})" if signed else select)
                cursor = end + 1
            output.append(body[cursor:])
            body = "".join(output)
            changes.append(f"{path}: {name} port {port['name']} made a flat vector")
        text = text.replace(function.group(0), body, 1)

        output = []
        cursor = 0
        for call in re.finditer(rf"\b{name}\s*\(", text):
            line = text[text.rfind("\n", 0, call.start()) + 1:call.start()]
            if call.start() < cursor or "function" in line:
                continue
            end = call_arguments(text, call.end() - 1)
            arguments = split_top(text[call.end():end])
            for position, (size, width) in flat.items():
                array = re.search(rf"logic\s+(?:signed\s+)?\[\s*(\d+)\s*:\s*0\s*\]\s*{arguments[position]}\s*\[\s*(\w+)\s*\]\s*;",
                                  text)
                if not array or (int(array[1]) + 1, constant(text, array[2])) != (width, size):
                    raise ValueError(f"{name}: argument {arguments[position]} is not an array of {size} x {width} bits")
                arguments[position] = "{" + ", ".join(f"{arguments[position]}[{index}]" for index in reversed(range(size))) + "}"
            output.append(text[cursor:call.end()])
            output.append(", ".join(arguments) + ")")
            cursor = end + 1
        output.append(text[cursor:])
        text = "".join(output)
    return text


MODULE_DECLARATION = re.compile(r"^  logic\b(?P<type>[^;=(\n]*?)\b(?P<name>\w+)\s*;[ \t]*$", re.M)


# Icarus 13 rejects a module-level variable used above its declaration
# ("Check for declaration after use"). Such a declaration moves to the
# front of the module item holding the first use, on the same line.
def rewrite_order(text, path, changes):
    masked = re.sub(r"//[^\n]*|\bfunction\b.*?\bendfunction\b",
                    lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    header = re.search(r"^module\b.*?\)\s*;", masked, re.S | re.M)
    if not header:
        return text
    body = header.end()
    moves = []
    for declaration in MODULE_DECLARATION.finditer(masked):
        name = declaration["name"]
        use = re.search(rf"(?<![.\w$]){name}\b", masked[body:declaration.start()])
        if not use:
            continue
        start = masked.rfind("\n", 0, body + use.start()) + 1
        while not re.match(r"  \S", masked[start:start + 3]):
            start = masked.rfind("\n", 0, start - 1) + 1
        if start < body:
            raise ValueError(f"{name}: no module item above its first use")
        for symbol in re.findall(r"[A-Za-z_]\w*", declaration["type"]):
            if symbol != "signed" and not re.search(rf"\b{symbol}\b", masked[:start]):
                raise ValueError(f"{name}: {symbol} is declared after the first use")
        moves.append((name, start, declaration.start(), declaration.end()))
    edits = []
    for name, start, begin, end in moves:
        edits.append((begin, end, ""))
        edits.append((start + 2, start + 2, text[begin:end].strip() + " "))
        changes.append(f"{path}: {name} declared above its first use")
    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    return text


def rewrite(text, path, changes):
    text = rewrite_copies(text, path, changes)
    text = rewrite_types(text, path, changes)
    text = rewrite_packed(text, path, changes)
    text = rewrite_ports(text, path, changes)
    text = rewrite_order(text, path, changes)
    arrays = []

    def replace(match):
        dims = [int(size) for size in re.findall(r"\d+", match["dims"])]
        width = 32 if match["type"] == "int" else int(match["msb"] or 0) + 1
        values = leaves(match["value"], dims, match["name"])
        vector = ", ".join(f"{width}'({value})" for value in reversed(values))
        arrays.append((match["name"], dims, width, match["type"] == "int"))
        changes.append(f"{path}: {match['name']} made a flat vector")
        lines = "\n" * match.group(0).count("\n")
        return f"localparam logic [{len(values) * width - 1}:0] {match['name']}_FLAT = {{{vector}}};{lines}"

    text = DECLARATION.sub(replace, text)
    for name, dims, width, signed in arrays:
        text = rewrite_uses(text, name, dims, width, signed)
        text = text.replace(f"{name}_FLAT", name)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    changes = []
    for path in arguments.files:
        try:
            text = rewrite(path.read_text(), path, changes)
        except ValueError as error:
            sys.exit(f"icarus_rtl: {path}: {error}")
        (arguments.out / path.name).write_text(text)
    print(f"icarus_rtl: {len(changes)} lines rewritten for Icarus: {'; '.join(changes)}")


if __name__ == "__main__":
    main()
