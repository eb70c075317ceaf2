#!/usr/bin/env python3
# RESET_SIM holds the simulator's command line, to which the file list is appended
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

from bench_lanes import LanesError, design_lanes, write_package

CHECK_CYCLES = 400


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default="tests/reset/reset_x_tb.sv")
    parser.add_argument("--timeout", type=int, default=280)
    args = parser.parse_args()

    started = time.time()
    try:
        command = shlex.split(os.environ.get("RESET_SIM", ""))
        if not command:
            raise CheckError("RESET_SIM names no simulator")
        files = args.sources + [args.bench]
        for path in files:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(args.out, exist_ok=True)
        try:
            lanes, design = design_lanes(args.sources)
        except LanesError as error:
            raise CheckError(str(error))
        files.insert(len(args.sources), write_package(args.out, lanes, design))
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.writelines(os.path.abspath(path) + "\n" for path in files)

        log = os.path.join(args.out, "sim.log")
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(command + [file_list], stdout=handle, stderr=subprocess.STDOUT,
                                           start_new_session=True)
                process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"the simulator ran past {args.timeout} s")
            except OSError as error:
                raise CheckError(f"the simulator did not start: {error}")
        text = open(log).read()
        summary = re.search(r"^reset x: (\d+) lanes, (\d+) cycles, (\d+) unknown output bits, unknown at power-up (\d)",
                            text, re.M)
        if process.returncode != 0 or summary is None:
            raise CheckError(f"the simulator ended with code {process.returncode} and no summary, see {log}")
        bench_lanes, cycles, unknown, power_up = (int(value) for value in summary.groups())
        if bench_lanes != lanes:
            raise CheckError(f"the bench compared {bench_lanes} lanes of the design's {lanes}")
        if not power_up:
            raise CheckError("the control outputs were known before reset, so the run did not start unknown")
        if cycles != CHECK_CYCLES:
            raise CheckError(f"the bench checked {cycles} of {CHECK_CYCLES} cycles")
        if unknown:
            for line in re.findall(r"^unknown .*$", text, re.M)[:5]:
                print(line)
            raise CheckError(f"{unknown} unknown control output bits in {cycles} cycles after reset")
    except CheckError as error:
        print(f"reset x: FAIL, {error} ({time.time() - started:.0f} s)")
        return 1
    print(f"reset x: PASS, every control output is 0 or 1 in the {cycles} cycles after reset, "
          f"{lanes} lanes ({design}, {time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
