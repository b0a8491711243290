#!/usr/bin/env python3
"""Copy the RTL and rewrite the few constructs that Icarus Verilog cannot elaborate."""
import argparse
import pathlib
import re
import sys


def default_pattern(text):
    # '{default: '0} on an unpacked array
    return re.subn(r"^(\s*)(\w+) <= '\{default: '0\};",
                   r"\1foreach (\2[i]) \2[i] <= '0;", text, flags=re.M)


def inside_set(text):
    # a plain value list only, so == gives the same X result as inside
    def expand(match):
        subject = match.group(1)
        values = [value.strip() for value in match.group(2).split(",")]
        return "(" + " || ".join(f"{subject} == {value}" for value in values) + ")"
    return re.subn(r"\b(\w+) inside \{([\w\s,']+)\}", expand, text)


def array_localparam(text):
    # int arrays become one flat vector, indexed 32 bits at a time
    names = []

    def flatten(match):
        name, count, values = match.group(1), match.group(2), match.group(3).split(",")
        names.append(name)
        items = ", ".join("32'd" + value.strip() for value in reversed(values))
        return f"localparam logic [{count}*32-1:0] {name} = {{{items}}};"
    text, count = re.subn(r"localparam int (\w+) \[(\w+)\] = '\{([\d\s,]+)\};", flatten, text)
    for name in names:
        text = re.sub(rf"\b{name}\[(\w+)\]", rf"{name}[32*(\1) +: 32]", text)
    return text, count


def enum_ternary(text):
    # the enum type comes from the declaration of the assigned name
    types = {name: kind for kind, name in re.findall(r"^\s*(\w+_t)\s+(\w+);", text, flags=re.M)}

    def cast(match):
        name = match.group(2)
        if name not in types:
            return match.group(0)
        return f"{match.group(1)}{name} = {types[name]}'({match.group(3)});"
    return re.subn(r"^(\s*)(\w+) = (\w+ \? [A-Z_]+ : [A-Z_]+);", cast, text, flags=re.M)


def genvar_compare(text):
    # a genvar compared inside a port expression turns into a net in Icarus 13
    total = 0
    for name in set(re.findall(r"for \(genvar (\w+)", text)):
        text, count = re.subn(rf"^(\s*\.\w+\s*\(.*[=!]= ){name}\)", rf"\1int'({name}))", text, flags=re.M)
        total += count
    return text, total


# Icarus cannot select a bit of a variable-indexed element of a packed 2-D
# array, so these arrays become unpacked arrays of the same elements. Every
# use of them indexes the outer dimension; a use of the whole array would stop
# the compile rather than change the result.
UNPACKED = {
    "vdec_pbuf.sv": ["want", "grant", "write"],
}


def packed_to_unpacked(text, names):
    total = 0
    for name in names:
        def unpack(match):
            indent, high, element, space = match.groups()
            return f"{indent}logic [{element}]{space}{name} [{int(high) + 1}];"
        text, count = re.subn(rf"^(\s*)logic \[(\d+):0\]\[([^\]]+)\](\s+){name};", unpack, text, flags=re.M)
        total += count
    return text, total


RULES = [default_pattern, inside_set, array_localparam, enum_ternary, genvar_compare]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    target = pathlib.Path(args.target)
    target.mkdir(parents=True, exist_ok=True)
    files = sorted(source.glob("*.sv"))
    if not files:
        sys.exit(f"no RTL in {source}")
    for path in files:
        text = path.read_text()
        for rule in RULES:
            text, count = rule(text)
            if count:
                print(f"{path.name}: {rule.__name__} x{count}")
        if path.name in UNPACKED:
            text, count = packed_to_unpacked(text, UNPACKED[path.name])
            print(f"{path.name}: packed_to_unpacked x{count}")
        (target / path.name).write_text(text)


if __name__ == "__main__":
    main()
