#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    header = re.search(rf"^module\s+{re.escape(arguments.module)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"no module {arguments.module} in {arguments.source}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"module {arguments.module} in {arguments.source} has no end")
    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    for port in arguments.port:
        if port not in ports:
            sys.exit(f"{arguments.module} in {arguments.source} has no port {port} in its header")
        ports.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            sys.exit(f"{arguments.module} in {arguments.source} has no single output declaration of {port}")
        # A net of the same name that is already declared keeps its declaration.
        if re.search(rf"^\s*wire\b[^;]*[\s\]]{re.escape(port)}\s*;", body, re.M):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(rf"\1wire\g<2>{port};", body)

    text = f"{text[:header.start()]}module {arguments.module}({', '.join(ports)});{body}{text[end:]}"
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(text)
    print(f"wrote {arguments.target}: {arguments.module} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
