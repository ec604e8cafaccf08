#!/usr/bin/env python3
"""Good case for the scan order: new scan flops stitched into a chain of a base netlist"""

import argparse
import os
import sys

# The import would otherwise leave a __pycache__ folder in scripts/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_order  # noqa: E402

FLOP_NAME = "u_ring/u_config_bank/chamber_mask[{}]$_SDFFE_PN0P_"
FLOP_TYPE = "sky130_fd_sc_hd__sdfxtp_1"


def source(netlist, cell, pin):
    start, end = cell.spans[pin]
    return netlist.text[start:end]


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist with new scan flops stitched after a flop "
                                     "of one chain, and the insertion file that describes them.")
    parser.add_argument("base")
    parser.add_argument("netlist")
    parser.add_argument("insertions")
    parser.add_argument("--chain", type=int, default=4)
    parser.add_argument("--after", metavar="INSTANCE", help="flop of the chain (default: its middle flop)")
    parser.add_argument("--count", type=int, default=4)
    args = parser.parse_args()

    try:
        base = scan_order.Netlist(args.base)
    except scan_order.NetlistError as error:
        sys.exit(f"scan_good_stitch: {error}")
    chains, problems = scan_order.trace(base)
    chain = chains.get(args.chain)
    if chain is None or not chain.complete or problems:
        sys.exit(f"scan_good_stitch: chain {args.chain} of {args.base} does not trace")

    # Anchor and the element after it
    names = chain.names()
    anchor = args.after or next(cell.name for cell in chain.elements[len(names) // 2:] if cell.kind == "flop")
    if anchor not in names or base.cells[anchor].kind != "flop":
        sys.exit(f"scan_good_stitch: {anchor} is no scan flop of chain {args.chain}")
    position = names.index(anchor)
    if position + 1 == len(names):
        sys.exit(f"scan_good_stitch: {anchor} is the last element of chain {args.chain}")
    flop = base.cells[anchor]
    following = chain.elements[position + 1]
    scan_pin = "SCD" if following.kind == "flop" else "scan_in"

    # New flops and their output nets
    flops = [FLOP_NAME.format(index) for index in range(args.count)]
    outputs = [f"stitched_output{index}" for index in range(args.count)]
    taken = [name for name in flops if name in base.cells]
    taken += [net for net in outputs if net in base.loads or net in base.scalars]
    if taken:
        sys.exit(f"scan_good_stitch: {', '.join(taken)} exist in {args.base}")

    clock = source(base, flop, "CLK")
    enable = source(base, flop, "SCE")
    previous = source(base, following, scan_pin)
    cells = []
    for name, output in zip(flops, outputs):
        cells.append(f" {FLOP_TYPE} {scan_order.verilog_name(name)} (.CLK({clock}),\n"
                     f"    .D({output}),\n"
                     f"    .SCD({previous}),\n"
                     f"    .SCE({enable}),\n"
                     f"    .Q({output}));\n")
        previous = output
    wires = "".join(f" wire {net};\n" for net in outputs)

    # Edits from the end of the file back
    text = base.text
    first_line = text.rfind("\n", 0, min(cell.position for cell in base.cells.values())) + 1
    start, end = following.spans[scan_pin]
    text = text[:base.end_position] + "".join(cells) + text[base.end_position:]
    text = text[:start] + outputs[-1] + text[end:]
    text = text[:first_line] + wires + text[first_line:]
    with open(args.netlist, "w") as netlist_file:
        netlist_file.write(text)
    with open(args.insertions, "w") as insert_file:
        insert_file.write(f"chain {args.chain} after {anchor} insert {' '.join(flops)}\n")
    print(f"scan_good_stitch: {args.count} scan flops after {anchor} on chain {args.chain}, "
          f"ahead of {following.name}")


if __name__ == "__main__":
    main()
