#!/usr/bin/env python3
# ==============================================================================
# sweep_faults.py : RTL copies for the response sweep with hresetn
# ==============================================================================
#
# Run as: python3 tests/cases/sweep_faults.py OUTDIR
#
# Each fault is a whole copy of rtl/ in OUTDIR/NAME/rtl with one change.

import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL  = os.path.join(ROOT, "rtl")

FABRIC_SYNC = """  logic fabric_rst_n;

  ulrx_sync u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (hresetn),
    .data_out (fabric_rst_n)
  );

"""

FAULTS = {
    # hresetn synchronized to clk also resets the core registers and BIST
    "fabric_core": [
        ("ulrx.sv",
         "  ulrx_hub u_hub (\n    .clk             (clk),\n    .rst_n           (core_rst_n),\n",
         FABRIC_SYNC + "  ulrx_hub u_hub (\n    .clk             (clk),\n    .rst_n           (core_rst_n),\n"
         "    .fabric_rst_n    (fabric_rst_n),\n"),
        ("ulrx_hub.sv",
         "  input  logic                        rst_n,\n",
         "  input  logic                        rst_n,\n  input  logic                        fabric_rst_n,\n"),
        ("ulrx_hub.sv",
         "  ulrx_mbist_seq u_mbist_seq (\n    .clk        (clk),\n    .rst_n      (rst_n),\n",
         "  ulrx_mbist_seq u_mbist_seq (\n    .clk        (clk),\n    .rst_n      (rst_n && fabric_rst_n),\n"),
        ("ulrx_hub.sv",
         "  ulrx_core_regs u_core_regs (\n    .clk                     (clk),\n    .rst_n                   (rst_n),\n",
         "  ulrx_core_regs u_core_regs (\n    .clk                     (clk),\n"
         "    .rst_n                   (rst_n && fabric_rst_n),\n"),
    ],
    # Slave state without its fabric reset, for the ERROR cycle check
    "state_unreset": [
        ("ulrx_fabric.sv",
         "      state         <= READY;\n      issued        <= 1'b0;\n",
         "      issued        <= 1'b0;\n"),
    ],
    # ahb_hresp without its fabric reset
    "hresp_unreset": [
        ("ulrx_fabric.sv",
         "      ahb_hreadyout <= 1'b1;\n      ahb_hresp     <= 1'b0;\n      ahb_hrdata    <= '0;\n    end else begin\n",
         "      ahb_hreadyout <= 1'b1;\n      ahb_hrdata    <= '0;\n    end else begin\n"),
    ],
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sweep_faults.py OUTDIR")
    outdir = sys.argv[1]

    for name, edits in FAULTS.items():
        target = os.path.join(outdir, name, "rtl")
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(RTL, target)
        for file_name, old, new in edits:
            path = os.path.join(target, file_name)
            with open(path) as handle:
                text = handle.read()
            if text.count(old) != 1:
                sys.exit(f"sweep_faults: {name}: the text to change is not found once in rtl/{file_name}")
            with open(path, "w") as handle:
                handle.write(text.replace(old, new))
        print(f"sweep_faults: {name} written in {target}")


if __name__ == "__main__":
    main()
