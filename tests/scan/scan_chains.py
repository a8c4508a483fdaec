#!/usr/bin/env python3
# Scan chains of the partition and top netlists, traced along SCD
import argparse
import re
import sys

import netlist
from netlist import fail

GROUP = "voltri_group"
TOP = "voltri_lag"
GROUP_CHAINS = 4
TOP_CHAINS = 20
OWN_CHAINS = range(16, 20)
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")


def module_of(path, name):
    try:
        modules = netlist.read(path)
    except (OSError, netlist.NetlistError) as error:
        fail(f"{path}: {error}")
    if name not in modules:
        fail(f"{path}: no module {name}")
    return modules[name]


# Follow one chain from a scan_in bit. A partition instance on the way adds
# the length of that partition chain.
def trace(module, index, visited, block_chains=None):
    block_pins = {(GROUP, "scan_in")} if block_chains else set()
    start = f"scan_in[{index}]"
    if start not in module.inputs:
        fail(f"{module.name}: no input {start}")
    net = start
    flops = []
    segments = []
    length = 0
    inversions = 0
    while True:
        found = netlist.successors(module, net, SCAN_OUT, block_pins)
        steps = [item for item in found if item[0] != "port"]
        ports = [item for item in found if item[0] == "port"]
        where = f"{module.name}: chain from {start}, after {length} flops"
        if len(steps) > 1:
            fail(f"{where}: forks to {len(steps)} scan inputs")
        if not steps:
            if len(ports) != 1:
                fail(f"{where}: reaches {len(ports)} scan outputs")
            port, port_inversions = ports[0][1], ports[0][2]
            if port != f"scan_out[{index}]":
                fail(f"{where}: ends on {port}")
            return length, (inversions + port_inversions) % 2, flops, segments
        if ports:
            fail(f"{where}: {ports[0][1]} taps the chain")

        kind, item, step_inversions = steps[0]
        inversions += step_inversions
        if kind == "flop":
            if item.name in visited:
                fail(f"{where}: {item.name} is on a chain already")
            visited.add(item.name)
            flops.append(item)
            length += 1
            if "Q" not in item.pins:
                fail(f"{where}: {item.name} has no Q net")
            net = item.pins["Q"]
        else:
            inst, pin = item
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            key = (inst.name, chain)
            if key in visited:
                fail(f"{where}: {inst.name} chain {chain} is entered twice")
            visited.add(key)
            chain_length, chain_inversions = block_chains[chain]
            segments.append((inst.name, chain, chain_length))
            length += chain_length
            inversions += chain_inversions
            out_pin = f"scan_out[{chain}]"
            if out_pin not in inst.pins:
                fail(f"{where}: {inst.name}.{out_pin} is not connected")
            net = inst.pins[out_pin]


def check_all_flops(module, visited):
    left = [inst.name for inst in netlist.flops(module) if inst.name not in visited]
    if left:
        fail(f"{module.name}: {len(left)} flip-flops on no chain, such as {left[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist, with the partition as a black box")
    parser.add_argument("--out", required=True, help="chain list for the bench")
    args = parser.parse_args()

    group = module_of(args.group, GROUP)
    group_flops = len(netlist.flops(group))
    visited = set()
    group_chains = {}
    lines = []
    print(f"{GROUP}: {group_flops} flip-flops, {len(group.instances)} instances")
    for index in range(GROUP_CHAINS):
        length, inversions, _, _ = trace(group, index, visited)
        group_chains[index] = (length, inversions)
        print(f"  scan_in[{index}] to scan_out[{index}]: {length} flops"
              + (", inverting" if inversions else ""))
        lines.append(f"{index} {length} {inversions} {GROUP}/{index}")
    check_all_flops(group, visited)
    total = sum(length for length, _ in group_chains.values())
    if total != group_flops:
        fail(f"{GROUP}: chains hold {total} flops of {group_flops}")
    print(f"  chains hold {total} of {group_flops} flip-flops")

    if args.top:
        top = module_of(args.top, TOP)
        top_flops = len(netlist.flops(top))
        blocks = [inst for inst in top.instances.values() if inst.cell == GROUP]
        print(f"{TOP}: {top_flops} own flip-flops, {len(top.instances)} instances, "
              f"{len(blocks)} partitions")
        visited = set()
        lines = []
        own = 0
        for index in range(TOP_CHAINS):
            length, inversions, flops, segments = trace(top, index, visited, group_chains)
            own += len(flops)
            parts = [f"{name}/{chain}" for name, chain, _ in segments]
            if index in OWN_CHAINS:
                expected = []
            else:
                expected = [f"u_group{index // GROUP_CHAINS}/{index % GROUP_CHAINS}"]
            if parts != expected:
                fail(f"{TOP}: scan_in[{index}] runs through {parts or 'no partition'}, "
                     f"expected {expected or 'none'}")
            label = "+".join(parts + ([f"top:{len(flops)}"] if flops else []))
            print(f"  scan_in[{index}] to scan_out[{index}]: {length} flops ({label})"
                  + (", inverting" if inversions else ""))
            lines.append(f"{index} {length} {inversions} {label}")
        check_all_flops(top, visited)
        entered = {key for key in visited if isinstance(key, tuple)}
        if len(entered) != GROUP_CHAINS * len(blocks):
            fail(f"{TOP}: {len(entered)} partition chains entered of {GROUP_CHAINS * len(blocks)}")
        if own != top_flops:
            fail(f"{TOP}: chains hold {own} own flops of {top_flops}")
        flat = top_flops + len(blocks) * group_flops
        chained = sum(int(line.split()[1]) for line in lines)
        if chained != flat:
            fail(f"flat design: chains hold {chained} flops of {flat}")
        print(f"  chains hold {own} of {top_flops} own flip-flops, "
              f"{chained} of {flat} in the flat design")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
