#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into inner wires."""
import argparse
import re
import sys


def drop_outputs(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()([^)]*)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_outputs: module {top} not found")
    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:found.start(2)] + kept + text[found.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_outputs(text, args.top, args.port))


if __name__ == "__main__":
    main()
