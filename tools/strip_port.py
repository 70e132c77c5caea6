#!/usr/bin/env python3
# ==============================================================================
# strip_port.py : turns a netlist output port into a wire
# ==============================================================================
"""Copy a flat netlist with one output port made an internal wire.

eqcheck compares the layout netlist with a reference written without the
scan outputs, so the copy must lack them too.
"""

import re
import sys


def strip_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("no module header found")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"port {port} is not in the module header")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: strip_port.py PORT IN.v OUT.v")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip_port(text, port))


if __name__ == "__main__":
    main()
