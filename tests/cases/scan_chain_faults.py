#!/usr/bin/env python3
# ==============================================================================
# scan_chain_faults.py : faulty copies of a netlist's scan chains
# ==============================================================================
#
# Run as: python3 tests/cases/scan_chain_faults.py NETLIST OUTDIR

import os
import re
import sys

FLOP = re.compile(r"\bSDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN  = r"\.{pin}\((\\\S+ |[^()\s]+)\)"


def pin_net(body, pin):
    match = re.search(PIN.format(pin=pin), body)
    return match.group(1).strip() if match else None


def replace_pin(text, flop, pin, net):
    start = flop.start(2)
    body = flop.group(2)
    match = re.search(PIN.format(pin=pin), body)
    return text[:start + match.start()] + f".{pin}({net})" + text[start + match.end():]


def main():
    netlist, outdir = sys.argv[1], sys.argv[2]
    with open(netlist) as handle:
        text = handle.read()
    os.makedirs(outdir, exist_ok=True)

    flops = list(FLOP.finditer(text))
    by_output = {pin_net(flop.group(2), "QN"): flop for flop in flops}
    linked = [flop for flop in flops if pin_net(flop.group(2), "SI") in by_output]
    if len(linked) < 2:
        sys.exit(f"scan_chain_faults: no scan flop of {netlist} takes SI from another's QN")
    victim = linked[len(linked) // 2]
    previous = by_output[pin_net(victim.group(2), "SI")]

    # One chain cut: a flop in mid-chain takes SI from a constant
    with open(os.path.join(outdir, "chain_cut.v"), "w") as handle:
        handle.write(replace_pin(text, victim, "SI", "1'b0"))
    print(f"chain_cut: SI of {victim.group(1)} tied to 0")

    # One chain shortened: the flop ahead of the victim is bypassed
    with open(os.path.join(outdir, "chain_short.v"), "w") as handle:
        handle.write(replace_pin(text, victim, "SI", pin_net(previous.group(2), "SI")))
    print(f"chain_short: {previous.group(1)} bypassed")

    # Two chains crossed: the drivers of two scan outputs swapped
    outputs = list(re.finditer(r"assign (scan_out\[\d+\]) = (\S+);", text))
    if len(outputs) < 2:
        sys.exit(f"scan_chain_faults: {netlist} assigns fewer than two scan outputs")
    first, second = outputs[0], outputs[1]
    crossed = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
               + first.group(2) + text[second.end(2):])
    with open(os.path.join(outdir, "chain_cross.v"), "w") as handle:
        handle.write(crossed)
    print(f"chain_cross: {first.group(1)} and {second.group(1)} swapped")


if __name__ == "__main__":
    main()
