#!/usr/bin/env python3
# Buffer macro view for power

"""Writes a run-time copy of the buffer macro's Liberty view without its
internal power groups.

The kit's view charges 1.345 pJ on each edge of both macro clocks, about
5 mW a macro at 900 MHz, which are placeholder figures. The power and IR drop
checks take each macro at the 1.2 mW that the specification assumes, which the
sign-off configuration adds to every instance, so the copy keeps the view's
pins, timing and leakage and drops only the internal power tables.
"""

import argparse
import pathlib
import re
import sys


def strip_groups(text, name):
    """Return text without every group 'name(...) { ... }' and the count removed."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced braces after {name} at offset {match.start()}")
        pieces.append(text[position:match.start()])
        position = index
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    if not source.is_file():
        sys.exit(f"macro_liberty: FAIL: no Liberty view at {source}")
    text = source.read_text()

    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit("macro_liberty: FAIL: the view holds no internal_power group")
    if "internal_power" in stripped:
        sys.exit("macro_liberty: FAIL: internal_power is left after stripping")
    if stripped.count("{") != stripped.count("}"):
        sys.exit("macro_liberty: FAIL: braces do not balance after stripping")
    pins_before = re.findall(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)", text)
    pins_after = re.findall(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)", stripped)
    if pins_before != pins_after:
        sys.exit("macro_liberty: FAIL: the pins changed")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(stripped)
    print(f"macro_liberty: removed {removed} internal power groups, kept {len(pins_after)} pins and buses: {output}")


if __name__ == "__main__":
    main()
