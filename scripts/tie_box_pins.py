#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# Connections of an instance are split at commas outside braces and parentheses.
# An escaped name runs to the next white space and may hold either.
def split_connections(text):
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def closing(text, start):
    depth, index = 0, start
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise Failure("an instance has no closing parenthesis")


def pin_name(connection):
    found = re.match(r"\s*\.(\w+)\s*\(", connection)
    return found[1] if found else None


def tie_in_instances(text, module, widths):
    pieces, position, count = [], 0, 0
    for found in re.finditer(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(", text, re.M):
        if found.start() < position:
            continue
        opening = found.end() - 1
        end = closing(text, opening)
        connections = split_connections(text[opening + 1:end])
        tied = [f"\n    .{pin_name(part)}({widths[pin_name(part)]}'b0)" if pin_name(part) in widths else part
                for part in connections]
        if sum(pin_name(part) in widths for part in connections) != len(widths):
            raise Failure(f"instance {found[1]} of {module} does not connect each of {', '.join(widths)} once")
        pieces += [text[position:opening + 1], ",".join(tied)]
        position = end
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def input_widths(text, module, pins):
    header = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?\);", text, re.S | re.M)
    if not header:
        raise Failure(f"no module {module}")
    body = text[header.end():text.find("endmodule", header.end())]
    widths = {}
    for pin in pins:
        declared = re.findall(rf"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?{re.escape(pin)}\s*;", body, re.M)
        if len(declared) != 1:
            raise Failure(f"{module} has no single input declaration of {pin}")
        high, low = declared[0]
        widths[pin] = abs(int(high) - int(low)) + 1 if high else 1
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", type=Path, nargs="+", help="netlists whose instances get the pins tied low, edited in place")
    parser.add_argument("--boxes", type=Path, required=True, help="file that declares the black box")
    parser.add_argument("--module", required=True)
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("--instances", type=int, required=True, help="instances expected in each design")
    arguments = parser.parse_args()

    try:
        widths = input_widths(arguments.boxes.read_text(), arguments.module, arguments.pin)
        edited = {}
        for path in arguments.designs:
            text, count = tie_in_instances(path.read_text(), arguments.module, widths)
            if count != arguments.instances:
                raise Failure(f"{path} holds {count} instances of {arguments.module}, not {arguments.instances}")
            edited[path] = text
        for path, text in edited.items():
            path.write_text(text)
    except (Failure, OSError) as error:
        print(f"FAIL tie_box_pins: {error}")
        return 1
    print(f"tied {', '.join(arguments.pin)} low at the {arguments.instances} instances of {arguments.module} "
          f"in {len(arguments.designs)} designs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
