#!/usr/bin/env python3
# copies the RTL into a folder with one reset taken out:
#   csr        the synchronous reset of the CSR block's write response flag
#   last-lane  the reset of the reorder head of the last lane (LANES - 1) alone,
#              so that only that lane's verd_valid and desc_ready turn unknown
import os
import shutil
import sys

source, target, fault = sys.argv[1:4]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    shutil.copy(os.path.join(source, name), target)


def edit(name, find, change):
    path = os.path.join(target, name)
    lines = open(path).readlines()
    index = find(lines)
    lines[index] = change(lines[index])
    open(path, "w").writelines(lines)
    return index


if fault == "csr":
    def find(lines):
        resets = [index for index, line in enumerate(lines) if "if (!csr_rst_sync_n)" in line]
        return next(index for reset in resets for index in range(reset, reset + 8)
                    if lines[index].strip() == "bvalid_held <= 1'b0;")
    index = edit("frer_csr.v", find, lambda line: "")
    print(f"reset drop: line {index + 1} of frer_csr.v taken out")
elif fault == "last-lane":
    def find(lines):
        start = next(index for index, line in enumerate(lines) if ": reorder" in line)
        matches = [index for index in range(start, len(lines)) if lines[index].strip() == "head <= 5'd0;"]
        if len(matches) != 1:
            sys.exit(f"reset drop: {len(matches)} resets of the reorder head in frer_verdict.v, not 1")
        return matches[0]
    index = edit("frer_verdict.v", find,
                 lambda line: line.replace("head <= 5'd0;", "if (lane != LANES - 1) head <= 5'd0;"))
    print(f"reset drop: line {index + 1} of frer_verdict.v resets the reorder head of every lane but the last")
else:
    sys.exit(f"reset drop: no fault '{fault}'")
