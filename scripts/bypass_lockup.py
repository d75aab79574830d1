#!/usr/bin/env python3
"""Writes a copy of a DEF in which one lockup latch is bypassed by a wire.

A bad input for the scan checks of check_floorplan.py: the net into the
latch's D pin takes over the loads of its Q net, and the latch is left
unconnected, as if a router or an ECO had shorted it out.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--latch", required=True, help="instance name of the lockup latch")
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    # each net is '- NAME ( inst pin ) ... [+ ...] ;'; its connections come before the first '+'
    nets = re.split(r"(?<=;)(?=\s*\n\s*- )", text[start:end])
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    latch = arguments.latch

    def head_of(block):
        cut = block.find(" + ")
        return block if cut < 0 else block[:cut]

    d_index = q_index = None
    for index, block in enumerate(nets):
        connections = pin.findall(head_of(block))
        if (latch, "D") in connections:
            d_index = index
        if (latch, "Q") in connections:
            q_index = index
    if d_index is None or q_index is None:
        sys.exit(f"{latch}: no net on its D or Q pin in {arguments.input}")

    q_head = head_of(nets[q_index])
    loads = [f"( {inst} {name} )" for inst, name in pin.findall(q_head) if (inst, name) != (latch, "Q")]
    nets[q_index] = nets[q_index].replace(q_head, pin.sub("", q_head), 1)
    d_head = head_of(nets[d_index])
    d_new = re.sub(r"\(\s*" + re.escape(latch) + r"\s+D\s*\)", " ".join(loads), d_head)
    nets[d_index] = nets[d_index].replace(d_head, d_new, 1)
    open(arguments.output, "w").write(text[:start] + "".join(nets) + text[end:])
    print(f"{latch} bypassed: {len(loads)} loads of its Q net moved to the net into its D pin")


if __name__ == "__main__":
    main()
