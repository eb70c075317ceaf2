#!/usr/bin/env python3
# copies the RTL into a folder with the reset of the CSR block's write
# response flag taken out
import os
import shutil
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    shutil.copy(os.path.join(source, name), target)

path = os.path.join(target, "frer_csr.v")
lines = open(path).readlines()
resets = [index for index, line in enumerate(lines) if "if (!csr_rst_sync_n)" in line]
flag = next(index for reset in resets for index in range(reset, reset + 8)
            if lines[index].strip() == "bvalid_held <= 1'b0;")
del lines[flag]
open(path, "w").writelines(lines)
print(f"reset drop: line {flag + 1} of frer_csr.v taken out")
