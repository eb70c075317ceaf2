#!/usr/bin/env python3
"""Compare the wire capacitance of two SPEF files of one layout, net by net.

usage: spef_compare.py A.spef B.spef
Reads each *D_NET's total capacitance (in the header's *C_UNIT) and prints the
nets found in both, the sum over them, how many differ by more than 0.01 fF,
the largest rises, and whether every line after the header is the same.
Exits 1 if a file can't be read or the two name different sets of nets.
"""
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0}


def read(path):
    nets = {}
    names = {}
    unit = None
    body = []
    in_names = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                unit = float(parts[1]) * UNITS[parts[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_names = True
                continue
            if in_names and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
                continue
            if line.startswith("*D_NET"):
                in_names = False
                parts = line.split()
                nets[names.get(parts[1], parts[1])] = float(parts[2])
            if nets:
                body.append(hash(line))
    if unit is None:
        sys.exit("spef_compare: FAIL, no *C_UNIT in %s" % path)
    if not nets:
        sys.exit("spef_compare: FAIL, no *D_NET in %s" % path)
    return {name: value * unit for name, value in nets.items()}, body


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_compare.py A.spef B.spef")
    first, first_body = read(sys.argv[1])
    second, second_body = read(sys.argv[2])
    if set(first) != set(second):
        print("spef_compare: FAIL, %d nets only in the first, %d only in the second" % (
            len(set(first) - set(second)), len(set(second) - set(first))))
        sys.exit(1)
    total_first = sum(first.values())
    total_second = sum(second.values())
    changed = [(second[n] - first[n], n) for n in first if abs(second[n] - first[n]) > 0.01]
    print("spef_compare: %d nets, wire capacitance %.3f pF and %.3f pF (%+.3f%%)" % (
        len(first), total_first / 1e3, total_second / 1e3, 100.0 * (total_second - total_first) / total_first))
    print("spef_compare: %d nets differ by more than 0.01 fF; the body after the header is %s" % (
        len(changed), "the same" if first_body == second_body else "not the same"))
    for delta, name in sorted(changed, reverse=True)[:10]:
        print("spef_compare:   %+9.3f fF (%+6.1f%%) %s" % (delta, 100.0 * delta / max(first[name], 1e-9), name))


if __name__ == "__main__":
    main()
