#!/usr/bin/env python3
"""Group sign-off's per-instance power report by kind of cell and by unit.

Reads the instance table that sign-off's power step writes
(signoff/.../power/instances.tsv: instance, cell, internal, switching,
leakage and total power in watts) and prints reStructuredText tables:
power by kind, registers and clock gates by unit, the clock tree by branch
and the repair's buffers by the step that named them.

Every line must parse and every instance must fall into exactly one kind;
anything else stops the script with an error, so that no share is lost.
"""
import argparse
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# unit of an instance by the first part of its name
UNITS = [
    (re.compile(r"^g_bank\[\d+\]"), "banks"),
    (re.compile(r"^g_lane\[\d+\]"), "lanes"),
    (re.compile(r"^u_verdict[./]"), "verdict unit"),
    (re.compile(r"^u_csr[./]"), "CSR block"),
    (re.compile(r"^u_xbar[./]"), "crossbar"),
    (re.compile(r"^u_seqgen[./]"), "sequence generator"),
    (re.compile(r"^u_clkgen[./]"), "clock generator"),
    (re.compile(r"^u_\w*reset[./]|^u_rst"), "reset synchronizers"),
]

# names that the layout's repairs and the clock tree give their cells
REPAIR_PREFIXES = ["rebuffer", "load_slew", "fanout", "hold", "max_cap", "split", "wire", "gate_clone", "clone"]
PORT_PREFIXES = ["input", "output"]
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_delay\d|macro_clock_root$)")

KINDS = [
    "SRAM macros",
    "registers",
    "clock gates",
    "clock tree buffers",
    "repair buffers",
    "port buffers",
    "other logic",
    "fill, decap and antenna cells",
]


def unit_of(name):
    for pattern, unit in UNITS:
        if pattern.search(name):
            return unit
    return "top level"


def prefix_of(name, prefixes):
    for prefix in prefixes:
        if re.match(re.escape(prefix) + r"\d+$", name) or re.match(re.escape(prefix) + r"_\d+$", name):
            return prefix
    return None


def kind_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gates"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "registers"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell) or name.startswith(("FILLER", "TAP", "ANTENNA", "PHY")):
        return "fill, decap and antenna cells"
    if CLOCK_NAME.match(name):
        return "clock tree buffers"
    if prefix_of(name, REPAIR_PREFIXES):
        return "repair buffers"
    if prefix_of(name, PORT_PREFIXES):
        return "port buffers"
    return "other logic"


def clock_branch(name):
    if name.startswith("clock_delay") or name == "macro_clock_root":
        return "root: delay buffers and macro branch root"
    if name.endswith("macro_clk"):
        return "macro branch (SRAM clock pins)"
    if name.endswith("_clk"):
        return "register tree from the clock pin"
    return "behind clock gates"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise SystemExit(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, expected 6: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SystemExit(f"{path}:{number}: a power figure does not parse: {line.strip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return rows


def table(title, heads, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(heads, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "~" * len(title), "", rule, "  ".join(str(h).ljust(w) for h, w in zip(heads, widths)), rule]
    for line in lines:
        out.append("  ".join(str(item).ljust(w) for item, w in zip(line, widths)))
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--label", default="", help="name of the layout for the heading")
    args = parser.parse_args()

    rows = read_table(args.instances)
    total = sum(row[5] for row in rows)
    by_kind = {kind: [0, 0.0] for kind in KINDS}
    by_unit = {}
    clock = {}
    repair = {}
    for name, cell, internal, switching, leakage, power in rows:
        kind = kind_of(name, cell)
        by_kind[kind][0] += 1
        by_kind[kind][1] += power
        if kind in ("registers", "clock gates", "SRAM macros"):
            key = (unit_of(name), kind)
            entry = by_unit.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += power
        elif kind == "clock tree buffers":
            entry = clock.setdefault(clock_branch(name), [0, 0.0, {}])
            entry[0] += 1
            entry[1] += power
            entry[2][cell] = entry[2].get(cell, 0) + 1
        elif kind == "repair buffers":
            entry = repair.setdefault(prefix_of(name, REPAIR_PREFIXES), [0, 0.0])
            entry[0] += 1
            entry[1] += power

    counted = sum(count for count, _ in by_kind.values())
    if counted != len(rows) or abs(sum(p for _, p in by_kind.values()) - total) > 1e-9:
        raise SystemExit("the kinds do not add up to the table")

    mw = lambda watts: f"{watts * 1e3:.2f}"
    label = f" of {args.label}" if args.label else ""
    print(f"Power{label}: {mw(total)} mW over {len(rows)} instances, from {args.instances}")
    print("(written by scripts/power_groups.py from sign-off's instance table)\n")
    print(table("By kind", ["kind", "instances", "mW", "share"],
                [[kind, count, mw(power), f"{100 * power / total:.1f}%"] for kind, (count, power) in by_kind.items()]))
    print(table("Registers, clock gates and macros by unit", ["unit", "kind", "instances", "mW", "uW each"],
                [[unit, kind, count, mw(power), f"{power * 1e6 / count:.2f}"]
                 for (unit, kind), (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1])]))
    print(table("Clock tree buffers by branch", ["branch", "buffers", "mW", "cells"],
                [[branch, count, mw(power), ", ".join(f"{c.replace('sg13g2_', '')} {n}" for c, n in sorted(cells.items()))]
                 for branch, (count, power, cells) in sorted(clock.items(), key=lambda item: -item[1][1])]))
    print(table("Repair buffers by the step that named them", ["name", "buffers", "mW"],
                [[prefix, count, mw(power)] for prefix, (count, power) in sorted(repair.items(), key=lambda item: -item[1][1])]))


if __name__ == "__main__":
    sys.exit(main())
