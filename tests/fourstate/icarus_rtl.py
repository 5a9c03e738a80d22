#!/usr/bin/env python3
# ==========================================================================
# icarus_rtl.py : RTL copy rewritten for Icarus 13
# ==========================================================================
"""Icarus 13 rejects array parameters ("sorry: unpacked array parameters
are not supported yet", and the same for packed ones) and whole-array
copies of unpacked arrays. In a copy of the RTL, each such localparam
becomes one flat vector, each use NAME[i][j] the part-select of that
element, and each copy A <= B a loop over the elements. An unpacked array
type that a function returns and a localparam takes becomes a flat packed
vector in the same way. Values, widths,
indices and line numbers are kept, and every other line is copied as it
is."""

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


# Each use NAME[a][b] becomes NAME[((a) * 4 + (b)) * W +: W].
def rewrite_uses(text, name, dims, width):
    output = []
    position = 0
    for match in re.finditer(rf"\b{name}\b", text):
        if match.start() < position:
            continue
        cursor = match.end()
        indices = []
        while len(indices) < len(dims):
            while cursor < len(text) and text[cursor] in " \t":
                cursor += 1
            if cursor >= len(text) or text[cursor] != "[":
                break
            end = bracket_end(text, cursor)
            indices.append(text[cursor + 1:end].strip())
            cursor = end + 1
        if len(indices) != len(dims):
            raise ValueError(f"{name} used with {len(indices)} of its {len(dims)} indices")
        flat = f"({indices[0]})"
        for size, index in zip(dims[1:], indices[1:]):
            flat = f"({flat} * {size} + ({index}))"
        output.append(text[position:match.start()])
        output.append(f"{name}[{flat} * {width} +: {width}]")
        position = cursor
    output.append(text[position:])
    return "".join(output)


ARRAY = re.compile(
    r"^\s*(?:(?:input|output)\s+)?logic\b(?:\s+signed)?(?:\s*\[[^\]]*\])*\s+(?P<names>\w+\s*(?:\[\s*\d+\s*\]\s*)+"
    r"(?:,\s*\w+\s*(?:\[\s*\d+\s*\]\s*)+)*)[;,)]?\s*(?://.*)?$", re.M)
COPY = re.compile(r"^(?P<indent>\s*)(?P<target>\w+)\s*(?P<op><=|=)\s*(?P<source>\w+)\s*;", re.M)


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
        loops = "".join(f"for (int i{level} = 0; i{level} < {size}; i{level}++) "
                        for level, size in enumerate(target))
        index = "".join(f"[i{level}]" for level in range(len(target)))
        changes.append(f"{path}: {match['target']} {match['op']} {match['source']}")
        return (f"{match['indent']}{loops}{match['target']}{index} {match['op']} "
                f"{match['source']}{index};")

    return COPY.sub(replace, text)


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


def rewrite(text, path, changes):
    text = rewrite_copies(text, path, changes)
    text = rewrite_types(text, path, changes)
    arrays = []

    def replace(match):
        dims = [int(size) for size in re.findall(r"\d+", match["dims"])]
        width = 32 if match["type"] == "int" else int(match["msb"] or 0) + 1
        values = leaves(match["value"], dims, match["name"])
        vector = ", ".join(f"{width}'({value})" for value in reversed(values))
        arrays.append((match["name"], dims, width))
        changes.append(f"{path}: {match['name']} made a flat vector")
        lines = "\n" * match.group(0).count("\n")
        return f"localparam logic [{len(values) * width - 1}:0] {match['name']}_FLAT = {{{vector}}};{lines}"

    text = DECLARATION.sub(replace, text)
    for name, dims, width in arrays:
        text = rewrite_uses(text, name, dims, width)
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
