#!/usr/bin/env python3
"""Worst slack and budget margin of each partition port group over the eight instances, from flat timing"""
import argparse
import os
import re
import sys

# The functional groups are judged in the functional mode, the scan ports in the shift mode.
GROUPS = [("tower", "func"), ("cfg", "func"), ("reset", "func"), ("cluster_ready", "func"), ("cluster", "func"),
          ("scan_in", "shift"), ("scan_out", "shift")]
COLUMNS = ["instance", "group", "ports", "late_clk", "early_clk", "setup", "setup_margin", "hold", "hold_margin"]


def read_session(path):
    """Return the budgets line and the rows of one session's budget file."""
    if not os.path.exists(path):
        raise ValueError("%s is missing" % path)
    rows = []
    budgets = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                parts = line.split(":", 2)
                if len(parts) != 3:
                    raise ValueError("unread budgets line in %s: %s" % (path, line.strip()))
                budgets = dict(re.findall(r"(\w+) ([\d.]+) ps", parts[2]))
                continue
            fields = line.split()
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                raise ValueError("unread line in %s: %s" % (path, line.strip()))
            rows.append(dict(zip(COLUMNS, fields)))
    if budgets is None or not rows:
        raise ValueError("%s has no budgets or no rows" % path)
    return budgets, rows


def worst(rows, group, figure):
    """Return the smallest figure of a group and the instance where it lies."""
    values = [(float(row[figure]), row["instance"]) for row in rows if row["group"] == group and row[figure] != "-"]
    if len(values) != 8:
        raise ValueError("%s of %s is given at %d instances, 8 wanted" % (figure, group, len(values)))
    return min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat_dir", help="folder of make flat-timing")
    args = parser.parse_args()

    try:
        sessions = {}
        for corner in ("SS", "FF"):
            for mode in ("func", "shift"):
                sessions[corner, mode] = read_session(os.path.join(args.flat_dir, "%s_%s.budget.txt" % (corner, mode)))
        lines = []
        below = 0
        for group, mode in GROUPS:
            budgets, setup_rows = sessions["SS", mode]
            _, hold_rows = sessions["FF", mode]
            share = budgets[re.sub(r"_(in|out)$", "", group)]
            figures = [worst(setup_rows, group, "setup"), worst(setup_rows, group, "setup_margin"),
                       worst(hold_rows, group, "hold"), worst(hold_rows, group, "hold_margin")]
            below += sum(value < 0 for value, _ in figures)
            lines.append("   * - ``%s`` (%s)" % (group, mode))
            lines.append("     - %s" % share)
            for value, instance in figures:
                lines.append("     - %+.1f (%s)" % (value, instance.replace("u_sector_", "")))
    except ValueError as fault:
        print("budget_table: %s" % fault)
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group (mode)")
    print("     - Budget outside (ps)")
    print("     - Setup slack at SS (instance)")
    print("     - Setup margin at SS")
    print("     - Hold slack at FF")
    print("     - Hold margin at FF")
    print("\n".join(lines))
    print()
    print("budget_table: %d groups, %d figures below 0" % (len(GROUPS), below))
    return 1 if below else 0


if __name__ == "__main__":
    sys.exit(main())
