#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : simulation models of ASAP7 cells from Liberty
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "lib", "NLDM")
FLAVOURS    = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
GROUPS      = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")

STATEMENT = re.compile(
    r"^\s*(?:cell\s*\(\s*\"?(?P<cell>[\w]+)\"?\s*\)"
    r"|pin\s*\(\s*\"?(?P<pin>\w+)\"?\s*\)"
    r"|(?P<group>ff|latch|statetable|clock_gating_integrated_cell)\b\s*[:(]\s*(?P<group_args>[^){;]*)"
    r"|(?P<key>direction|function|next_state|clocked_on|clear|preset|state_function)"
    r"\s*:\s*\"?(?P<value>[^\";]*)\"?\s*;)",
    re.MULTILINE)


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def library_files(cells, library_dir=LIBRARY_DIR):
    """Typical-corner files of the Vt flavours that the cell names use."""
    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
        if match:
            flavours.add(FLAVOURS[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(
                library_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if not found:
                raise LibertyError(f"no {group} {flavour} library in {library_dir}")
            files.append(found[0])
    return files


def read_cells(paths, wanted):
    """Pins, directions, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        text = read_text(path)
        cell = None
        pin = None
        for match in STATEMENT.finditer(text):
            if match.group("cell"):
                name = match.group("cell")
                cell = {"pins": {}, "order": [], "ff": None, "latch": False} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif match.group("pin"):
                pin = match.group("pin")
                if pin not in cell["pins"]:
                    cell["pins"][pin] = {}
                    cell["order"].append(pin)
            elif match.group("group"):
                group = match.group("group")
                if group == "ff":
                    names = [name.strip() for name in match.group("group_args").split(",")]
                    cell["ff"] = {"state": names[0], "inverse": names[1] if len(names) > 1 else None}
                    pin = None
                else:
                    cell["latch"] = True
            else:
                key, value = match.group("key"), match.group("value").strip()
                if key in ("next_state", "clocked_on", "clear", "preset"):
                    if cell["ff"] is None:
                        raise LibertyError(f"{key} outside an ff group in {path}")
                    cell["ff"][key] = value
                elif pin is not None:
                    cell["pins"][pin][key] = value
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise LibertyError("no Liberty cell for " + ", ".join(missing))
    return cells


# ------------------------------------------------------------------------------
# Expressions
# ------------------------------------------------------------------------------
def verilog_expression(function):
    if re.search(r"[^\w\s!*+&|^()]", function):
        raise LibertyError(f"unsupported function '{function}'")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "1'b1", expression)
    return re.sub(r"\b0\b", "1'b0", expression)


def evaluate(function, values):
    """Value of a Liberty expression for the given pin values."""
    expression = verilog_expression(function)
    if "^" in expression:
        raise LibertyError(f"exclusive or in '{function}' is not evaluated")
    expression = expression.replace("1'b1", "True").replace("1'b0", "False")
    expression = expression.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    names = {name: bool(value) for name, value in values.items()}
    return int(bool(eval(expression, {"__builtins__": {}}, names)))


def pin_direction(cell, pin):
    return cell["pins"][pin].get("direction", "")


def inputs(cell):
    return [pin for pin in cell["order"] if pin_direction(cell, pin) == "input"]


def outputs(cell):
    return [pin for pin in cell["order"] if pin_direction(cell, pin) == "output"]


# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------
def port_list(cell):
    ports = [f"  input  wire {pin}" for pin in inputs(cell)]
    ports += [f"  output wire {pin}" for pin in outputs(cell)]
    return ",\n".join(ports)


def combinational_model(name, cell):
    lines = [f"module {name} (", port_list(cell), ");"]
    for pin in outputs(cell):
        function = cell["pins"][pin].get("function")
        if function is None:
            raise LibertyError(f"{name} output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def flop_model(name, cell):
    ff = cell["ff"]
    if "clear" in ff or "preset" in ff:
        raise LibertyError(f"{name} has an asynchronous clear or preset, which is not modelled")
    clock = ff["clocked_on"].strip()
    edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
    lines = [f"module {name} (", port_list(cell), ");", f"  reg {ff['state']};"]
    if ff["inverse"]:
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
    lines.append(f"  always @({edge}) {ff['state']} <= {verilog_expression(ff['next_state'])};")
    for pin in outputs(cell):
        lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


# The Liberty describes the clock gate by a state table only, so its model is
# written here: a latch open while CLK is low, as in latch_posedge_precontrol.
CLOCK_GATE = """module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule"""


def cell_model(name, cell):
    if name.startswith("ICG"):
        if sorted(cell["order"]) != ["CLK", "ENA", "GCLK", "IQ", "SE"]:
            raise LibertyError(f"{name} does not have the pins of the clock gate model")
        return CLOCK_GATE.format(name=name)
    if cell["latch"]:
        raise LibertyError(f"{name} is a latch, which has no model here")
    if cell["ff"]:
        return flop_model(name, cell)
    return combinational_model(name, cell)


def write_models(path, cells, physical=(), generator="scripts/cell_models.py"):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {generator} from the ASAP7 Liberty files. Do not edit.\n\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of ASAP7 cells.")
    parser.add_argument("output")
    parser.add_argument("cells", nargs="+")
    parser.add_argument("--physical", nargs="*", default=[],
                        help="cells without pins, such as taps, written as empty modules")
    args = parser.parse_args()
    try:
        cells = read_cells(library_files(args.cells), set(args.cells))
        write_models(args.output, cells, args.physical)
    except (LibertyError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
