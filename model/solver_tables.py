#!/usr/bin/env python3
# =============================================================================
# solver_tables.py : constant tables of the solver RTL, from the model
# =============================================================================
# Prints the case functions that rtl/ulrx_solver.sv, ulrx_solver_phasor.sv
# and ulrx_reciprocal.sv hold, so that they can be compared with the model's
# tables or pasted again after a change of the model.

import solver


def case_function(name, index_bits, value_bits, values, signed=False):
    kind = "logic signed" if signed else "logic"
    lines = ["  function automatic %s [%d:0] %s(input logic [%d:0] i);" % (kind, value_bits - 1, name,
                                                                           index_bits - 1),
             "    case (i)"]
    for i, value in enumerate(values):
        sign = "-" if value < 0 else ""
        lines.append("      %d'd%-4s %s = %s%d'%sd%d;" % (index_bits, "%d:" % i, name, sign, value_bits,
                                                        "s" if signed else "", abs(value)))
    lines.append("      default: %s = '0;" % name)
    lines.append("    endcase")
    lines.append("  endfunction")
    return "\n".join(lines)


def main():
    print("// ulrx_solver_phasor.sv")
    print(case_function("sine_entry", 8, 17, solver.SINE_TABLE))
    print("// ulrx_reciprocal.sv")
    steps = [solver.RECIP_TABLE[i] - solver.RECIP_TABLE[i + 1] for i in range(64)]
    print(case_function("step_entry", 6, 10, steps))
    print("// ulrx_solver.sv")
    print(case_function("grid_cosine", 5, 18, solver.COS_GRID, signed=True))
    print(case_function("grid_c", 5, 18, solver.C_GRID, signed=True))
    print(case_function("grid_inverse", 5, 18, solver.INVD_GRID, signed=True))
    print(case_function("alpha_entry", 6, 18, solver.ALPHA_TABLE, signed=True))
    print(case_function("beta_entry", 6, 18, solver.BETA_TABLE, signed=True))


if __name__ == "__main__":
    main()
