#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : outputs taken off a netlist's top module
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Port list of the top module
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in ports]
    if missing:
        sys.exit(f"drop_ports: {arguments.top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in arguments.port)
    before = text[:header.start(1)] + kept
    after = text[header.end(1):]

    # The nets stay as wires, so the cells that drive them are kept.
    body_end = after.find("endmodule")
    body = after[:body_end]
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    text = before + body + after[body_end:]

    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
