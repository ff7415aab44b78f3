#!/usr/bin/env python3
"""Put the project's generator line at the head of a hand-off view"""
import argparse
import sys

OPENERS = {".lib": ("/* ", " */"), ".lef": ("# ", ""), ".sdc": ("# ", "")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--generator", required=True, help="text of the generator line")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for path in args.files:
        suffix = path[path.rfind("."):]
        if suffix not in OPENERS:
            print("stamp_view: %s is no Liberty, LEF or SDC file" % path)
            return 1
        opener, closer = OPENERS[suffix]
        with open(path) as handle:
            lines = handle.read().split("\n")

        # Replace the writer's own first comment line, which names the program and its build, or add a line.
        header = "%s%s%s" % (opener, args.generator, closer)
        if lines and lines[0].startswith(opener.strip()):
            lines[0] = header
        else:
            lines.insert(0, header)
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        print("stamp_view: %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
