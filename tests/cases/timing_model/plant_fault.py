#!/usr/bin/env python3
# ------------------------------------------------------------------
# plant_fault.py  Faulty copies of a block timing model
# ------------------------------------------------------------------

import argparse
import re
import sys


class PlantError(Exception):
    pass


def group_end(text, start):
    """Index just past the closing brace of the group whose '{' is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise PlantError("unbalanced braces")


def pin_span(text, pin):
    match = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text, re.M)
    if not match:
        raise PlantError(f"no pin {pin}")
    return match.start(), group_end(text, match.start())


def timing_span(text, pin, timing_type):
    start, end = pin_span(text, pin)
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text[start:end]):
        group_start = start + match.start()
        group_stop = group_end(text, group_start)
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text[group_start:group_stop]):
            return group_start, group_stop
    raise PlantError(f"pin {pin} has no {timing_type} arc")


def remove_arc(text, pin, timing_type):
    start, end = timing_span(text, pin, timing_type)
    return text[:start] + text[end:]


def shift_delay(text, pin, timing_type, picoseconds):
    start, end = timing_span(text, pin, timing_type)
    group = text[start:end]

    def shifted(match):
        numbers = [float(value) + picoseconds for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)

    table = re.compile(r'((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*")([^"]*)(")', re.S)
    group, count = table.subn(shifted, group)
    if count == 0:
        raise PlantError(f"pin {pin} {timing_type} has no delay table")
    return text[:start] + group + text[end:]


def remove_pin(text, pin):
    start, end = pin_span(text, pin)
    return text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-arc", nargs=2, metavar=("PIN", "TIMING_TYPE"))
    parser.add_argument("--shift-delay", nargs=3, metavar=("PIN", "TIMING_TYPE", "PS"))
    parser.add_argument("--remove-pin", metavar="PIN")
    parser.add_argument("--truncate", action="store_true")
    args = parser.parse_args()

    try:
        with open(args.lib) as handle:
            text = handle.read()
        planted = text
        if args.remove_arc:
            planted = remove_arc(planted, *args.remove_arc)
        if args.shift_delay:
            pin, timing_type, picoseconds = args.shift_delay
            planted = shift_delay(planted, pin, timing_type, float(picoseconds))
        if args.remove_pin:
            planted = remove_pin(planted, args.remove_pin)
        if args.truncate:
            planted = planted[:len(planted) // 2]
    except (OSError, ValueError, PlantError) as error:
        print(f"plant_fault: {args.lib}: {error}", file=sys.stderr)
        return 1
    if planted == text:
        print("plant_fault: nothing planted", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(planted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
