#!/usr/bin/env python3
# ============================================================================
# break_chain.py    Netlist copy with one scan chain broken
# ============================================================================

# The middle flop of the chain takes its SCD from the net in front of the
# flop before it, so that flop drops out of the chain and the chain is one
# flop shorter than its trace.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import scan_chains  # noqa: E402


def statement_span(text, cell, name):
    token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    matches = list(re.finditer(re.escape(cell) + r"\s+" + re.escape(token) + r"\s+\(", text))
    if len(matches) != 1:
        raise SystemExit(f"break_chain: found {len(matches)} statements of {name}")
    start = matches[0].start()
    return start, text.index(";", start)


def scd_connection(text, span):
    found = list(re.finditer(r"\.SCD\(([^()]*)\)", text[span[0]:span[1]]))
    if len(found) != 1:
        raise SystemExit("break_chain: no single SCD connection")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Breaks one scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist)
    flops, _ = scan_chains.trace_chain(netlist, arguments.chain)
    if len(flops) < 3:
        raise SystemExit(f"break_chain: chain {arguments.chain} is too short")
    middle = len(flops) // 2
    target, skipped = flops[middle], flops[middle - 1]

    with open(arguments.netlist) as handle:
        text = handle.read()
    skipped_span = statement_span(text, netlist.instances[skipped][0], skipped)
    source = scd_connection(text, skipped_span).group(1)
    target_span = statement_span(text, netlist.instances[target][0], target)
    old = scd_connection(text, target_span)
    start = target_span[0] + old.start(1)
    end = target_span[0] + old.end(1)

    with open(arguments.broken, "w") as handle:
        handle.write(text[:start] + source + text[end:])
    print(f"broken chain {arguments.chain}: SCD of {target} moved from {old.group(1).strip()} to {source.strip()}")


if __name__ == "__main__":
    main()
