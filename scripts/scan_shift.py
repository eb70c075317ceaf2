#!/usr/bin/env python3
# SCAN_SIM holds the simulator's command line, to which the file list and the
# plusargs are appended

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

from bench_lanes import LanesError, design_lanes, write_package

CHAINS = 16
EXTRA_BITS = 16
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(module):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[net_name(name)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((net_name(name), pin))
    aliases = {}
    for target, source in ASSIGN.findall(module):
        aliases.setdefault(net_name(source), []).append(net_name(target))
    return instances, loads, aliases


def enabled_by_scan(net, instances, drivers, sources):
    # a chain's last link passes an AND gate whose other input is scan_en
    # through buffers and inverter pairs, so that scan_out is 0 in functional mode
    inverted = False
    for _ in range(64):
        if net == "scan_en":
            return not inverted
        if net in sources:
            net = sources[net]
            continue
        driver = drivers.get(net)
        if driver is None or not PASS_CELLS.match(instances[driver][0]):
            return False
        inverted ^= instances[driver][0].startswith("sg13g2_inv")
        net = instances[driver][1].get("A")
    return False


def trace(instances, loads, aliases):
    flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    sources = {target: source for source, targets in aliases.items() for target in targets}
    outputs = {f"scan_out[{chain}]": chain for chain in range(CHAINS)}
    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        order = []
        inverted = False
        while True:
            # the scan path from this net, through buffers and inverters
            scan_loads = []
            ends = []
            stack = [(net, inverted)]
            visited = set()
            while stack:
                current, parity = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in outputs:
                    ends.append((outputs[current], parity))
                for target in aliases.get(current, []):
                    stack.append((target, parity))
                for name, pin in loads.get(current, []):
                    cell, pins = instances[name]
                    if pin == "SCD" and name in flops:
                        scan_loads.append((name, parity))
                    elif PASS_CELLS.match(cell) and pin == "A":
                        output = pins.get("X", pins.get("Y"))
                        if output:
                            stack.append((output, parity ^ cell.startswith("sg13g2_inv")))
                    elif cell.startswith("sg13g2_and2") and pin == "A" and enabled_by_scan(pins.get("B"), instances, drivers, sources):
                        stack.append((pins["X"], parity))
            if len(scan_loads) > 1:
                names = ", ".join(name for name, _ in scan_loads[:3])
                raise CheckError(f"chain {chain} forks after {len(order)} flops into {names}")
            if scan_loads:
                name, inverted = scan_loads[0]
                if name in seen:
                    raise CheckError(f"chain {chain} runs into {name} a second time")
                seen.add(name)
                order.append(name)
                net = instances[name][1].get("Q")
                if net is None:
                    raise CheckError(f"chain {chain} stops at {name}, whose Q is open")
                continue
            if not ends:
                raise CheckError(f"chain {chain} stops after {len(order)} flops, at net {net}")
            if ends[0][0] != chain:
                raise CheckError(f"chain {chain} ends at scan_out[{ends[0][0]}]")
            inverted = ends[0][1]
            break
        if not order:
            raise CheckError(f"chain {chain} holds no flop")
        chains.append((order, inverted))
    missing = flops - seen
    if missing:
        raise CheckError(f"{len(missing)} scan flops lie on no chain, such as {sorted(missing)[0]}")
    return chains


def vectors(chains, seed):
    draw = random.Random(seed)
    longest = max(len(order) for order, _ in chains)
    stream_length = 2 * (longest + EXTRA_BITS)
    cycles = stream_length + longest
    streams = []
    for order, _ in chains:
        length = len(order)
        walking = [1] + [0] * (length + EXTRA_BITS - 1)
        stream = walking + [draw.randint(0, 1) for _ in range(length + EXTRA_BITS)]
        streams.append(stream + [0] * (cycles - len(stream)))
    lines = []
    for cycle in range(cycles):
        scan_in = expected = mask = 0
        for chain, (order, inverted) in enumerate(chains):
            scan_in |= streams[chain][cycle] << chain
            source = cycle - len(order)
            if source >= 0:
                expected |= (streams[chain][source] ^ inverted) << chain
                mask |= 1 << chain
        lines.append(f"{scan_in:04x}{expected:04x}{mask:04x}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=280)
    args = parser.parse_args()

    started = time.time()
    try:
        command = shlex.split(os.environ.get("SCAN_SIM", ""))
        if not command:
            raise CheckError("SCAN_SIM names no simulator")
        for path in [args.netlist, args.bench] + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(args.out, exist_ok=True)

        instances, loads, aliases = read_netlist(args.netlist)
        chains = trace(instances, loads, aliases)
        lengths = [len(order) for order, _ in chains]
        inverted = sum(flag for _, flag in chains)
        print(f"scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} in all, {inverted} inverted")
        with open(os.path.join(args.out, "chains.txt"), "w") as report:
            for chain, (order, flag) in enumerate(chains):
                report.write(f"chain {chain} length {len(order)} inverted {int(flag)}\n")
                report.writelines(f"  {name}\n" for name in order)

        lines = vectors(chains, args.seed)
        vector_file = os.path.abspath(os.path.join(args.out, "vectors.hex"))
        with open(vector_file, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            lanes, design = design_lanes([args.netlist])
        except LanesError as error:
            raise CheckError(str(error))
        package = write_package(args.out, lanes, design)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.writelines(os.path.abspath(path) + "\n" for path in args.models + [args.netlist, package, args.bench])

        log = os.path.join(args.out, "sim.log")
        run = command + [file_list, f"+vectors={vector_file}", f"+cycles={len(lines)}"]
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(run, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
                process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"the simulator ran past {args.timeout} s")
            except OSError as error:
                raise CheckError(f"the simulator did not start: {error}")
        text = open(log).read()
        summary = re.search(r"^scan shift: (\d+) cycles, (\d+) mismatches", text, re.M)
        if process.returncode != 0 or summary is None:
            raise CheckError(f"the simulator ended with code {process.returncode} and no summary, see {log}")
        cycles, mismatches = int(summary.group(1)), int(summary.group(2))
        if cycles != len(lines):
            raise CheckError(f"the bench ran {cycles} of {len(lines)} cycles")
        if mismatches:
            for line in re.findall(r"^mismatch .*$", text, re.M)[:5]:
                print(line)
            raise CheckError(f"{mismatches} mismatches at scan_out in {cycles} cycles")
    except CheckError as error:
        print(f"scan shift: FAIL, {error} ({time.time() - started:.0f} s)")
        return 1
    print(f"scan shift: PASS, every chain shifts {cycles} cycles without a mismatch ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
