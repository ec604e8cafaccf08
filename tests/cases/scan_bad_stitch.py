#!/usr/bin/env python3
"""Bad case for the scan order: inserted flops hang off the chain, which still shifts at its old length"""

import argparse
import os
import sys

# The import would otherwise leave a __pycache__ folder in scripts/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_order  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="From a netlist and its insertion file, writes a netlist in which "
                                     "the element after the inserted flops takes its scan input from the "
                                     "insertion's anchor again.")
    parser.add_argument("netlist")
    parser.add_argument("insertions")
    parser.add_argument("output")
    parser.add_argument("--line", type=int, metavar="N", help="insertion to break (default: the first)")
    args = parser.parse_args()

    try:
        insertions = scan_order.read_insertions(args.insertions)
        netlist = scan_order.Netlist(args.netlist)
    except scan_order.NetlistError as error:
        sys.exit(f"scan_bad_stitch: {error}")
    chosen = [item for item in insertions if args.line in (None, item[0])]
    if not chosen:
        sys.exit(f"scan_bad_stitch: {args.insertions} has no insertion to break")
    number, chain, anchor, names = chosen[0]
    for name in names:
        if name not in netlist.cells or netlist.cells[name].kind != "flop":
            sys.exit(f"scan_bad_stitch: {name} is no scan flop of {args.netlist}")

    # The net that the first new flop takes from the anchor
    first = netlist.cells[names[0]]
    start, end = first.spans["SCD"]
    anchor_net = netlist.text[start:end]

    # The scan input after the last new flop, or the first buffer on the way to it
    ends, problems = netlist.follow(netlist.cells[names[-1]].outputs())
    if len(ends) != 1:
        sys.exit(f"scan_bad_stitch: the last inserted flop {names[-1]} reaches {len(ends)} scan inputs, not one")
    target, net, buffers = ends[0]
    if buffers:
        cell, pin = buffers[0]
    elif isinstance(target, str):
        sys.exit(f"scan_bad_stitch: {names[-1]} drives the port {target} without a buffer")
    else:
        cell, pin = target, "SCD" if target.kind == "flop" else "scan_in"
    if not isinstance(cell, scan_order.Cell):
        sys.exit(f"scan_bad_stitch: {names[-1]} reaches its next scan input through an assign")

    start, end = cell.spans[pin]
    with open(args.output, "w") as output_file:
        output_file.write(netlist.text[:start] + anchor_net + netlist.text[end:])
    following = target if isinstance(target, str) else target.name
    print(f"scan_bad_stitch: {cell.name}/{pin} takes {anchor_net.strip()} again, so {following} follows "
          f"{anchor} on chain {chain} and the {len(names)} inserted flops hang off the chain")


if __name__ == "__main__":
    main()
