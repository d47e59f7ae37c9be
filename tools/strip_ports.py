#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import re
import sys


def strip(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_ports: module {top} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    # Declare each removed port as a wire of the same width
    body_start = match.start()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text[:body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py TOP INPUT OUTPUT PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))
    print(f"strip_ports: removed {' '.join(ports)} from {top} in {target}")


if __name__ == "__main__":
    main()
