#!/usr/bin/env python3
# copies a netlist with its 500th two-input NAND turned into a NOR
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
gates = list(re.finditer(r"^(\s*)sg13g2_nand2_1(\s+)(\\\S+|\w+)", text, re.M))
victim = gates[499]
start, end = victim.span()
changed = victim.group(1) + "sg13g2_nor2_1" + victim.group(2) + victim.group(3)
open(target, "w").write(text[:start] + changed + text[end:])
print(f"gate swap: {victim.group(3).strip()} is a NOR")
