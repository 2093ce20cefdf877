#!/usr/bin/env python3
# =============================================================================
# drop_ports.py
# Copy a netlist with some output ports made wires
# =============================================================================

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"drop_ports: output {port} declared {count} times in {source}")
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not in the port list of {source}")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
