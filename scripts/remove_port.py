#!/usr/bin/env python3
# Netlist copy without an output port

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST COPY PORT")
    source, copy, port = sys.argv[1:]
    text = open(source).read()

    # Drop the port from the top module's list and keep its nets as wires
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module header in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port: {port} is no port of {source}")
    ports.remove(port)
    listed = ",\n    ".join(ports)
    text = text[:header.start(1)] + listed + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", lambda m: f"wire{m.group(1) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")
    open(copy, "w").write(text)
    print(f"remove_port: wrote {copy} without {port}")


if __name__ == "__main__":
    main()
