#!/usr/bin/env python3
# copies a netlist with the reset pins of the last lane's count of outstanding
# descriptors (g_lane[LANES-1].u_lane.outstanding[0..5]) tied high, so that only
# that lane loses its reset and its desc_ready stays unknown; the lane count is
# read from the netlist
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from bench_lanes import design_lanes  # noqa: E402

COUNT_BITS = 6

source, target = sys.argv[1:3]
lanes, _ = design_lanes([source])
text = open(source).read()
prefix = f"g_lane[{lanes - 1}].u_lane.outstanding["
flops = [match for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
         if match.group(2).lstrip("\\").startswith(prefix)]
bits = sorted(match.group(2) for match in flops)
if len(flops) != COUNT_BITS:
    sys.exit(f"netlist reset drop: {len(flops)} flops named {prefix}*, not {COUNT_BITS}: {bits}")
pieces = []
last = 0
for match in flops:
    body, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(3))
    if count != 1:
        sys.exit(f"netlist reset drop: no RESET_B pin on {match.group(2)} ({match.group(1)})")
    start, end = match.span(3)
    pieces += [text[last:start], body]
    last = end
pieces.append(text[last:])
open(target, "w").write("".join(pieces))
print(f"netlist reset drop: RESET_B tied high on {len(flops)} flops {prefix}0..{COUNT_BITS - 1}] "
      f"({', '.join(sorted({match.group(1) for match in flops}))})")
