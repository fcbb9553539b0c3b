#!/usr/bin/env python3
"""Copy of the stripe's final netlist with one SRAM read bit stuck at 0.

Bit 5 of A_DOUT of the bank-1 state SRAM is cut from its net, and the net,
which feeds the BIST capture and the datapath, is tied to 0. Every stripe
instance carries the fault, so the fail map must show bank 1 of all four
stripes (bits 5, 9, 13 and 17) and nothing else.

usage: bist_netlist_stuck_dout.py STRIPE_FINAL_V OUT_V
"""
import re
import sys

INSTANCE = r"\u_state.g_bank[1].u_sram.g_512x64.u_macro "
BIT = 5
WIDTH = 64
OPEN = "bist_case_open"


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    start = text.find(" " + INSTANCE)
    if start < 0:
        sys.exit(f"no instance {INSTANCE.strip()} in {source}")
    end = text.find(");\n", start)
    cell = text[start:end]

    pin = re.search(r"\.A_DOUT\(\{([^}]*)\}\)", cell)
    if not pin:
        sys.exit("no A_DOUT bus on the bank-1 macro")
    nets = [net.strip() for net in pin.group(1).split(",")]
    if len(nets) != WIDTH:
        sys.exit(f"A_DOUT has {len(nets)} nets, expected {WIDTH}")

    # the bus is listed from bit 63 down
    net = nets[WIDTH - 1 - BIT]
    if text.count(net) < 3:
        sys.exit(f"net {net} of A_DOUT[{BIT}] has no load")
    nets[WIDTH - 1 - BIT] = OPEN
    cell = cell[:pin.start(1)] + ",\n    ".join(nets) + cell[pin.end(1):]
    text = text[:start] + cell + text[end:]

    # one module in the file: declare the open wire and tie the net
    last = text.rfind("endmodule")
    text = text[:last] + f" wire {OPEN};\n assign {net} = 1'b0;\n" + text[last:]
    open(target, "w").write(text)
    print(f"A_DOUT[{BIT}] of {INSTANCE.strip()} cut, net {net} tied to 0")


if __name__ == "__main__":
    main()
