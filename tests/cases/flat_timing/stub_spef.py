#!/usr/bin/env python3
# ==============================================================================
# stub_spef.py : parasitics for the three-flop test netlists
# ==============================================================================
#
# Run as: python3 tests/cases/flat_timing/stub_spef.py OUTDIR

import sys
from pathlib import Path

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "unset"
*VENDOR "none"
*PROGRAM "tests/cases/flat_timing/stub_spef.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
{ports}
"""
PARTITIONS = [f"u_part{index}" for index in range(8)]
PORT_LOADS = {"scan_en": "test_hold:A", "test_mode": "test_hold:B", "bist_sel": "bist_sel_q_reg:D"}
TEST_PORTS = tuple(PORT_LOADS)


# A star: every connection reaches one inner node through 0.1 kohm
def net(name, connections):
    nodes = [connection.split()[1] for connection in connections]
    resistors = [f"{index} {node} {name}:1 0.1" for index, node in enumerate(nodes, 1)]
    return "\n".join([f"*D_NET {name} 0.5", "*CONN", *connections, "*CAP", f"1 {name}:1 0.5",
                      "*RES", *resistors, "*END", "", ""])


outdir = Path(sys.argv[1])
outdir.mkdir(parents=True, exist_ok=True)

top = HEADER.format(design="ulrx", ports="\n".join(["clk I", *(f"{port} I" for port in TEST_PORTS), "clock_out O"]))
top += net("clk", ["*P clk I", "*I u_clock_out:A I", *(f"*I {part}:clk I" for part in PARTITIONS)])
for port in TEST_PORTS:
    top += net(port, [f"*P {port} I", *(f"*I {part}:{port} I" for part in PARTITIONS)])
top += net("clock_out", ["*P clock_out O", "*I u_clock_out:Y O"])
(outdir / "linked_top.spef").write_text(top)

part = HEADER.format(design="ulrx_part", ports="\n".join(["clk I", *(f"{port} I" for port in TEST_PORTS)]))
part += net("clk", ["*P clk I", "*I first_reg:CLK I", "*I second_reg:CLK I", "*I bist_sel_q_reg:CLK I"])
for port, load in PORT_LOADS.items():
    part += net(port, [f"*P {port} I", f"*I {load} I"])
part += net("bist_sel_q", ["*I bist_sel_q_reg:QN O", "*I test_hold:C I"])
part += net("held", ["*I test_hold:Y O"])
part += net("first_q", ["*I first_reg:QN O", "*I delay_buffer:A I"])
part += net("delayed", ["*I delay_buffer:Y O", "*I second_reg:D I"])
part += net("second_q", ["*I second_reg:QN O", "*I first_reg:D I"])
(outdir / "part_stub.spef").write_text(part)
