#!/usr/bin/env python3
# ==========================================================================
# remove_ports.py : netlist copy with output ports made internal
# ==========================================================================
"""Copy a flat netlist with some ports of its module taken off.

Usage: remove_ports.py NETLIST OUT --module NAME --port NAME [--port NAME ...]

Each port leaves the module's port list, and its declaration becomes a
wire of the same width, so that its drivers and assignments stay legal
and read nothing. Exits with 1 where the module or a port is not found
exactly once."""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def remove_ports(text, module, ports):
    header = re.search(rf"^module {re.escape(module)} \((.*?)\);", text, re.M | re.S)
    if not header:
        raise Failure(f"no module {module}")
    if len(re.findall(rf"^module {re.escape(module)} \(", text, re.M)) != 1:
        raise Failure(f"module {module} is defined more than once")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            raise Failure(f"{port} is {names.count(port)} times in the port list of {module}")
    kept = [name for name in names if name not in ports]
    start, end = header.span()
    head = f"module {module} (" + ",\n    ".join(kept) + ");"

    # declarations, up to the module's end
    body_end = text.find("\nendmodule", end)
    body = text[end:body_end]
    for port in ports:
        pattern = rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;"
        body, count = re.subn(pattern, rf"\1wire\2 {port};", body, flags=re.M)
        if count != 1:
            raise Failure(f"{port} has {count} output declarations in {module}")
    return text[:start] + head + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Netlist copy without some output ports.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    try:
        text = remove_ports(arguments.netlist.read_text(), arguments.module, arguments.port)
    except (Failure, OSError) as error:
        print(f"remove_ports: {error}")
        return 1
    arguments.out.write_text(text)
    print(f"remove_ports: {', '.join(arguments.port)} taken off {arguments.module} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
