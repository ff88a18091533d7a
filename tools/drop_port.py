#!/usr/bin/env python3
"""Copy a netlist with one output port turned into a plain wire."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_port: no module header in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port: {port} is no port of {source}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"drop_port: {port} is a wire in {target}")


if __name__ == "__main__":
    main()
