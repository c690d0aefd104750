"""Turn output ports of a netlist's top module into plain wires, for an equivalence check."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_ports: no module header in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit(f"strip_ports: no port named {' '.join(sorted(missing))}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"strip_ports: no output declaration of {name}")
    sys.stdout.write(text)


main()
