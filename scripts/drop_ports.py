#!/usr/bin/env python3
"""Copy a flat netlist without some of its output ports."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST PORT.. OUTPUT")
    source, ports, target = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)\);", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit("drop_ports: %s has no port %s" % (source, port))
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:match.start()] + match.group(1) + kept + ");" + text[match.end():]
        text, count = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s+)?%s\s*;\n" % re.escape(port), "", text, flags=re.M)
        if count != 1:
            sys.exit("drop_ports: no single declaration of %s" % port)
        text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\n" % re.escape(port), "", text, flags=re.M)
        print("drop_ports: removed %s" % port)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
