#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed e5acq netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = 8
BALANCE_LIMIT = 0.10
SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s\w*df\w*_\d+)\s+(\\\S+|\w+)\s*\(", re.M)


def read_chains(path):
    chains = {chain: [] for chain in range(CHAIN_COUNT)}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] == "-":
                continue
            chain, index, name, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if chain not in chains or index != len(chains[chain]):
                sys.exit(f"{path}: entry {index} of chain {chain} is out of order")
            chains[chain].append((name, clock))
    return chains


def verilog_name(name):
    # The chain file keeps the database's escapes, the netlist uses escaped identifiers.
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def write_include(chains, path):
    lines = ["task set_lengths;", "    begin"]
    for chain, entries in chains.items():
        flops = [name for name, clock in entries if clock != "lockup"]
        lines.append(f"        length[{chain}] = {len(flops)};")
    lines += ["    end", "endtask", "", "task check_positions;", "    begin"]
    for chain, entries in chains.items():
        flops = [name for name, clock in entries if clock != "lockup"]
        for index, name in enumerate(flops):
            lines.append(f"        check_flop({chain}, {index}, dut.{verilog_name(name)}.Q);")
    lines += ["    end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitching")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan"))
    parser.add_argument("--icarus", action="store_true",
                        help="run Icarus Verilog in place of the project's simulator")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_models = os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    os.makedirs(args.work, exist_ok=True)

    # Chains against the netlist
    chains = read_chains(args.chains)
    with open(args.netlist) as handle:
        netlist = handle.read()
    netlist_flops = {match.group(2).strip().lstrip("\\") for match in SCAN_FLOP.finditer(netlist)}
    chain_flops = {name.replace("\\", "") for entries in chains.values()
                   for name, clock in entries if clock != "lockup"}
    problems = []
    for name in sorted(netlist_flops - chain_flops)[:10]:
        problems.append(f"scan flop {name} is in no chain")
    for name in sorted(chain_flops - netlist_flops)[:10]:
        problems.append(f"chain flop {name} is not in the netlist")

    lengths = [sum(clock != "lockup" for _, clock in chains[chain]) for chain in range(CHAIN_COUNT)]
    lockups = [sum(clock == "lockup" for _, clock in chains[chain]) for chain in range(CHAIN_COUNT)]
    if min(lengths) == 0:
        print(f"chain {lengths.index(0)} has no flops")
        print("SCAN FAIL")
        return 1
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print("chain  flops  lockup latches")
    for chain in range(CHAIN_COUNT):
        print(f"{chain:5d}  {lengths[chain]:5d}  {lockups[chain]:5d}")
    print(f"{len(netlist_flops)} scan flops in the netlist, {sum(lengths)} in chains, "
          f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%")
    if spread > BALANCE_LIMIT:
        problems.append(f"chains differ by {100 * spread:.2f}%, more than {100 * BALANCE_LIMIT:.0f}%")

    # Simulation
    write_include(chains, os.path.join(args.work, "scan_chains.vh"))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([
            "+define+FUNCTIONAL",
            "+define+UNIT_DELAY=",
            "+incdir+" + os.path.abspath(args.work),
            os.path.join(cell_models, "primitives.v"),
            os.path.join(cell_models, "sky130_fd_sc_hd.v"),
            os.path.join(ROOT, "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"),
            os.path.join(ROOT, "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"),
            os.path.abspath(args.netlist),
            os.path.join(ROOT, "tests/scan/scan_shift_tb.v"),
        ]) + "\n")

    if args.icarus:
        image = os.path.join(args.work, "scan_shift.vvp")
        commands = [["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", image, "-c", file_list],
                    ["vvp", "-n", image]]
    else:
        commands = [[os.path.join(ROOT, "tools/scan_shift.sh"), file_list]]

    start = time.time()
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        for command in commands:
            simulated = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            log.write(simulated.stdout)
            if simulated.returncode != 0:
                break
    print(f"simulation {time.time() - start:.0f} s, log in {log_path}")

    output = simulated.stdout.splitlines()
    for line in output:
        if line.startswith(("chain ", "flop positions")):
            print(line)
    verdict = [line for line in output if line.startswith("SCAN ")]
    for problem in problems:
        print(problem)
    if simulated.returncode != 0 or verdict != ["SCAN PASS"] or problems:
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
