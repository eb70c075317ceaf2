"""Print the [power] table of the sign-off configuration for a routed DEF.

The chip feeds the block's TopMetal1 straps from its own TopMetal2 straps, a
VDD and VSS pair every 100 um, so the drop analysis is fed at every crossing
of a TopMetal1 strap with a TopMetal2 strap of the same net.
"""

import re
import sys

PAIR_PITCH = 100.0
OFFSETS = {"VDD": 25.0, "VSS": 75.0}


def straps(path):
    units = 1000
    found = {"VDD": [], "VSS": []}
    net = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(r"(?:ROUTED|NEW)\s+TopMetal1\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(-?\d+)\s*\)", line)
        if wire and net in found:
            width, x1, y1, x2, y2 = wire.groups()
            if x2 == "*" or x2 == x1:
                found[net].append((int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return found


def main():
    found = straps(sys.argv[1])
    print("[power]")
    print('mode = "func"')
    for net, pieces in found.items():
        if not pieces:
            sys.exit("no TopMetal1 straps of %s" % net)
        top = max(piece[2] for piece in pieces)
        points = []
        y = OFFSETS[net]
        while y < top:
            for x, low, high in pieces:
                if low <= y <= high:
                    points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
            y += PAIR_PITCH
        print("sources.%s = [%s]" % (net, ", ".join(points)))


main()
