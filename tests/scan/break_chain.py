#!/usr/bin/env python3
# Copy of the partition netlist with one scan connection broken
import argparse
import re

import netlist
import scan_chains
from netlist import fail


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scd_span(text, inst):
    head = re.compile(r"^\s*" + re.escape(inst.cell) + r"\s+"
                      + re.escape(verilog_name(inst.name)) + r"\s*\(", re.MULTILINE)
    match = head.search(text)
    if not match:
        fail(f"instance {inst.name} not found in the text")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SCD\((.*?)\)\s*[,)]", re.DOTALL)
    found = pin.search(text, match.end(), end + 1)
    if not found:
        fail(f"{inst.name} has no SCD connection in the text")
    return found.start(1), found.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--mode", choices=["open", "skip"], default="skip",
                        help="open leaves SCD unconnected, skip feeds it the previous flop's SCD net")
    args = parser.parse_args()

    group = scan_chains.module_of(args.netlist, scan_chains.GROUP)
    _, _, flops, _ = scan_chains.trace(group, args.chain, set())
    position = len(flops) // 2
    victim = flops[position]
    previous = flops[position - 1]

    with open(args.netlist) as handle:
        text = handle.read()
    start, end = scd_span(text, victim)
    if args.mode == "open":
        replacement = ""
    else:
        source_start, source_end = scd_span(text, previous)
        replacement = text[source_start:source_end]
    with open(args.out, "w") as handle:
        handle.write(text[:start] + replacement + text[end:])
    print(f"break_chain: chain {args.chain}, flop {position} of {len(flops)} ({victim.name}), "
          f"SCD {args.mode}: {text[start:end].strip()!r} -> {replacement.strip()!r}")


if __name__ == "__main__":
    main()
