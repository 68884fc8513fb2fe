#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    if not ports:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT..")
    text = open(source).read()
    for port in ports:
        declared, count = re.subn(rf"\boutput(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", text)
        if count != 1:
            sys.exit(f"remove_ports.py: {port} is declared as an output {count} times in {source}")
        text, count = re.subn(rf"(\bmodule\s+\w+\s*\([^;]*?)\s*\b{re.escape(port)}\b\s*,?", r"\1", declared, count=1)
        if count != 1:
            sys.exit(f"remove_ports.py: {port} is not in the port list of {source}")
        text = re.sub(r",(\s*\))", r"\1", text, count=1)
    open(target, "w").write(text)
    print(f"remove_ports.py: {target} lacks {', '.join(ports)}")


if __name__ == "__main__":
    main()
