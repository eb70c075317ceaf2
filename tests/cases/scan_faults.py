#!/usr/bin/env python3
# copies a netlist with one scan fault at the 1000th scan flop of the file:
# "cut" ties its scan input low, "enable" ties its scan enable low
import re
import sys

source, target, fault = sys.argv[1:4]
pin = {"cut": "SCD", "enable": "SCE"}[fault]
text = open(source).read()
flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
victim = flops[999]
body = victim.group(2)
changed, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(1'b0)", body)
if count != 1:
    sys.exit(f"no {pin} pin on {victim.group(1)}")
start, end = victim.span(2)
open(target, "w").write(text[:start] + changed + text[end:])
print(f"{fault}: {pin} of {victim.group(1).strip()} tied low")
