#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR   = os.path.join(ROOT, "tests", "scan")
MACRO_DIR   = os.path.join(ROOT, "tb", "models")
MACROS      = ("fakeram_256x128", "fakeram_256x64")
CHAIN_LIMIT = 1000
MARGIN      = 128
THREADS     = 2


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Structural netlist reading
# ------------------------------------------------------------------------------
TOKEN = re.compile(
    r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>\S))",
    re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "comment":
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", text)
    if not match:
        raise CheckError(f"unsupported constant {text}")
    width = int(match.group(1))
    value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        self.stream = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.stream[self.position][1] if self.position < len(self.stream) else None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise CheckError(f"{self.path}: unexpected end of file")
        value = self.stream[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if kind == "input":
                module.inputs.append(name)
            elif kind == "output":
                module.outputs.append(name)
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.stream[self.position][0]
        self.take()
        if kind == "number":
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            module.assigns[target] = source

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameterized instance of {cell} is not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# ------------------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------------------
class Library:
    def __init__(self, cells):
        self.cells = cells
        self.roles = {name: self.role(name, cell) for name, cell in cells.items()}

    @staticmethod
    def role(name, cell):
        ins, outs = cell_models.inputs(cell), cell_models.outputs(cell)
        if cell["ff"]:
            if "SI" not in ins or "SE" not in ins or len(outs) != 1:
                return ("flop", None)
            ff = cell["ff"]
            shifted = set()
            for value in (0, 1):
                for data in (0, 1):
                    pins = {pin: 0 for pin in ins}
                    pins.update(SE=1, SI=value, D=data)
                    state = cell_models.evaluate(ff["next_state"], pins)
                    states = {ff["state"]: state}
                    if ff["inverse"]:
                        states[ff["inverse"]] = 1 - state
                    output = cell_models.evaluate(cell["pins"][outs[0]]["function"], states)
                    shifted.add(output ^ value)
            if len(shifted) != 1:
                raise CheckError(f"{name} does not shift SI in scan mode")
            return ("scan", shifted.pop())
        if len(ins) == 1 and len(outs) == 1 and not cell["latch"]:
            function = cell["pins"][outs[0]]["function"]
            values = [cell_models.evaluate(function, {ins[0]: value}) for value in (0, 1)]
            if values == [0, 1]:
                return ("buffer", 0)
            if values == [1, 0]:
                return ("buffer", 1)
        return ("logic", None)

    def output_pins(self, cell):
        return cell_models.outputs(self.cells[cell])

    def input_pins(self, cell):
        return cell_models.inputs(self.cells[cell])


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
class Chain:
    def __init__(self, port_index):
        self.port_index = port_index
        self.flops = []
        self.parity = 0
        self.source = None
        self.error = None
        self.label = ""
        self.crossings = []


class Design:
    """One level: a module, its cells and any hard-macro modules below it."""

    def __init__(self, modules, top, library):
        self.modules = modules
        self.top = top
        self.library = library
        self.drivers = {}
        self.traced = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            if cell in self.library.cells:
                outs = self.library.output_pins(cell)
                for pin in outs:
                    for bit in pins.get(pin, []):
                        drivers[bit] = (cell, name, pin, 0, pins)
            elif cell in self.modules:
                child = self.modules[cell]
                for port in child.outputs:
                    for offset, bit in enumerate(pins.get(port, [])):
                        drivers[bit] = (cell, name, port, offset, pins)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, bit, limit=100000):
        """Walk back from bit to an input port: (port bit, flops, parity, partition ports)."""
        key = (module.name, bit)
        if key in self.traced:
            return self.traced[key]
        drivers = self.driver_map(module)
        input_bits = {port_bit for port in module.inputs for port_bit in module.bits(port)}
        flops = []
        parity = 0
        crossings = []
        start = bit
        for _ in range(limit):
            while bit in module.assigns:
                bit = module.assigns[bit]
            if bit in input_bits:
                flops.reverse()
                self.traced[key] = (bit, flops, parity, crossings)
                return self.traced[key]
            if bit.startswith("1'b"):
                raise CheckError(f"{start} reaches the constant {bit} after {len(flops)} flops")
            if bit not in drivers:
                raise CheckError(f"{start} reaches the undriven net {bit} after {len(flops)} flops")
            cell, name, pin, offset, pins = drivers[bit]
            if cell in self.modules:
                child = self.modules[cell]
                port_bit = child.bits(pin)[offset]
                child_port, child_flops, child_parity, _ = self.trace(child, port_bit)
                crossings.append(f"{name} {port_bit}")
                flops += [f"{name}/{flop}" for flop in reversed(child_flops)]
                parity ^= child_parity
                port = child_port.partition("[")[0]
                bits = pins.get(port, [])
                position = child.bits(port).index(child_port)
                if position >= len(bits):
                    raise CheckError(f"{name} leaves {child_port} unconnected")
                bit = bits[position]
                continue
            role, inverting = self.library.roles[cell]
            if role == "scan" and pin == self.library.output_pins(cell)[0]:
                flops.append(name)
                parity ^= inverting
                if not pins.get("SI"):
                    raise CheckError(f"{start} reaches {name} with its SI unconnected")
                bit = pins["SI"][0]
            elif role == "buffer":
                parity ^= inverting
                source = pins.get(self.library.input_pins(cell)[0], [])
                if not source:
                    raise CheckError(f"{start} reaches {name} with its input unconnected")
                bit = source[0]
            else:
                raise CheckError(f"{start} passes through {cell} {name}, which is not a buffer, "
                                 f"an inverter or a scan flop")
        raise CheckError(f"{start} does not end within {limit} cells, so it may be a loop")

    def scan_flops(self, module=None, prefix=""):
        module = module or self.modules[self.top]
        flops, plain = [], []
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child_flops, child_plain = self.scan_flops(self.modules[cell], f"{prefix}{name}/")
                flops += child_flops
                plain += child_plain
            elif cell in self.library.roles:
                role = self.library.roles[cell][0]
                if role == "scan":
                    flops.append(prefix + name)
                elif role == "flop":
                    plain.append(prefix + name)
        return flops, plain

    def chains(self):
        module = self.modules[self.top]
        if "scan_out" not in module.outputs or "scan_in" not in module.inputs:
            raise CheckError(f"{self.top} has no scan_in and scan_out ports")
        chains = []
        for bit in module.bits("scan_out"):
            index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
            chain = Chain(index)
            try:
                source, flops, parity, crossings = self.trace(module, bit)
                chain.crossings = crossings
                chain.flops = flops
                chain.parity = parity
                chain.source = source
                if source != f"scan_in[{index}]":
                    chain.error = f"scan_out[{index}] traces back to {source}"
            except CheckError as error:
                chain.error = str(error)
            chain.label = self.label(chain)
            chains.append(chain)
        return sorted(chains, key=lambda chain: chain.port_index)

    def label(self, chain):
        """The partition port that the chain passes, or the instances that hold its flops."""
        if not self.part_instances():
            return ""
        if len(chain.crossings) == 1:
            return chain.crossings[0]
        counts = {}
        for flop in chain.flops:
            owner = re.split(r"[/.]", flop.lstrip("\\"))[0] if re.search(r"[/.]", flop) else "top"
            counts[owner] = counts.get(owner, 0) + 1
        owners = sorted(counts, key=lambda owner: -counts[owner])
        return ",".join(owners[:3]) + (",..." if len(owners) > 3 else "")

    def part_instances(self):
        return [name for cell, name, _ in self.modules[self.top].instances if cell in self.modules]


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log}")


def cells_used(modules):
    used = set()
    connected = set()
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell in modules or cell in MACROS:
                continue
            used.add(cell)
            if pins:
                connected.add(cell)
    physical = {cell for cell in used - connected if cell.startswith(("TAPCELL", "FILLER", "DECAP"))}
    return used - physical, physical


def simulate(cells, netlists, chains, work, bench, seed):
    count = len(chains)
    longest = max([len(chain.flops) for chain in chains] + [1])
    cycles = 2 * longest + MARGIN
    generator = random.Random(seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(count)]

    digits = (count + 3) // 4
    pattern_file = os.path.join(work, "pattern.hex")
    capture_file = os.path.join(work, "capture.hex")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(count))
            handle.write(f"{word:0{digits}x}\n")
    if os.path.exists(capture_file):
        os.remove(capture_file)

    sources = [cells]
    sources += [os.path.join(MACRO_DIR, f"{macro}.sv") for macro in MACROS]
    sources += netlists
    sources += [os.path.join(BENCH_DIR, "scan_shift_stimulus.sv"), os.path.join(BENCH_DIR, bench + ".sv")]
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing source {source}")
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")

    started = time.time()
    object_dir = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(THREADS),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--x-assign", "unique", "--x-initial", "unique",
         "--timescale", "1ns/1ps", "--top-module", bench, f"-GCYCLES={cycles}",
         "-Mdir", object_dir, "-o", "scan_shift"] + sources,
        os.path.join(work, "build.log"), timeout=3600)
    built = time.time()
    run([os.path.join(object_dir, "scan_shift"), f"+pattern={pattern_file}", f"+capture={capture_file}",
         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        os.path.join(work, "sim.log"), timeout=1800)
    finished = time.time()

    captured = []
    if not os.path.isfile(capture_file):
        raise CheckError(f"the simulation wrote no {capture_file}")
    with open(capture_file) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                captured.append(line)
    if len(captured) != cycles:
        raise CheckError(f"{capture_file} holds {len(captured)} cycles, expected {cycles}")
    outputs = [[] for _ in range(count)]
    for word in captured:
        value = None if re.search(r"[xXzZ]", word) else int(word, 16)
        for chain in range(count):
            outputs[chain].append(None if value is None else (value >> chain) & 1)
    return patterns, outputs, cycles, built - started, finished - built


def measure(pattern, output, least):
    """Delay and parity at which output repeats pattern, or None."""
    for delay in range(0, len(output) - least + 1):
        for parity in (0, 1):
            if all(output[cycle] == pattern[cycle - delay] ^ parity
                   for cycle in range(delay, len(output))):
                return delay, parity
    return None


def describe(output, patterns, index):
    """What a scan output shows: its own pattern, another chain's, or a constant."""
    found = measure(patterns[index], output, MARGIN)
    if found:
        return found, f"returned after {found[0]}" + (", inverted" if found[1] else "")
    for other, pattern in enumerate(patterns):
        seen = measure(pattern, output, MARGIN) if other != index else None
        if seen:
            return None, f"repeats chain {other}'s pattern after {seen[0]}"
    settled = len(output)
    while settled > 0 and output[settled - 1] == output[-1]:
        settled -= 1
    if len(output) - settled >= MARGIN:
        return None, f"stuck at {output[-1]} from cycle {settled}"
    return None, "no shifted copy of its pattern"


def check_level(level, cells, netlists, modules, library, work, bench, seed):
    print(f"--- {level}: {', '.join(os.path.relpath(path, ROOT) for path in netlists)}")
    design = Design(modules, level, library)
    chains = design.chains()
    flops, plain = design.scan_flops()

    traced = [flop for chain in chains for flop in chain.flops]
    repeated = sorted(flop for flop, count in Counter(traced).items() if count > 1)
    missing = sorted(set(flops) - set(traced))
    print(f"{level}: {len(chains)} chains, {len(flops)} scan flops, {len(traced)} on chains, "
          f"{len(missing)} left out, {len(repeated)} on two chains, {len(plain)} flops without scan")
    for problem, names in (("on no chain", missing), ("on two chains", repeated), ("without scan", plain)):
        if names:
            print(f"{level}: FAIL, flops {problem} ({len(names)}): {', '.join(names[:4])}" + (", ..." if len(names) > 4 else ""))
    failed = bool(missing or repeated or plain or not chains)

    patterns, outputs, cycles, build_time, run_time = simulate(cells, netlists, chains, work, bench, seed)
    print(f"{level}: shifted {cycles} cycles at 10 ns, Verilator build {build_time:.0f} s, run {run_time:.1f} s")

    for index, chain in enumerate(chains):
        length = len(chain.flops)
        found, result = describe(outputs[index], patterns, index)
        verdict = "PASS"
        if chain.error:
            verdict = "FAIL"
            result += f" ({chain.error})"
        elif found != (length, chain.parity):
            verdict = "FAIL"
        elif length > CHAIN_LIMIT:
            verdict = "FAIL"
            result += f" (over {CHAIN_LIMIT} flops)"
        failed |= verdict == "FAIL"
        if chain.source is None:
            traced_text = "untraced"
        else:
            traced_text = f"{length} flops, {'inverting' if chain.parity else 'non-inverting'}"
        label = f"{chain.label:<22} " if chain.label else ""
        print(f"{level:<10} scan_out[{chain.port_index:>2}]  {label}{traced_text:<25} {result:<28} {verdict}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlists.")
    parser.add_argument("--part", required=True, help="partition netlist (ulrx_part)")
    parser.add_argument("--top", help="top netlist (ulrx), simulated with the partition netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "simscripts", "scan"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    passed = True
    try:
        os.makedirs(args.work, exist_ok=True)
        part_modules = read_netlist(args.part)
        if "ulrx_part" not in part_modules:
            raise CheckError(f"{args.part} holds no module ulrx_part")
        modules = dict(part_modules)
        levels = [("ulrx_part", [args.part], "scan_shift_part_tb")]
        if args.top:
            top_modules = read_netlist(args.top)
            if "ulrx" not in top_modules:
                raise CheckError(f"{args.top} holds no module ulrx")
            for name, module in top_modules.items():
                if name != "ulrx_part" or module.instances:
                    modules[name] = module
            levels.append(("ulrx", [args.part, args.top], "scan_shift_top_tb"))

        used, physical = cells_used(modules)
        library = Library(cell_models.read_cells(cell_models.library_files(used), used))
        cells = os.path.join(args.work, "cells.v")
        cell_models.write_models(cells, library.cells, physical, generator="scripts/scan_shift.py")

        for level, netlists, bench in levels:
            work = os.path.join(args.work, level)
            os.makedirs(work, exist_ok=True)
            passed &= check_level(level, cells, netlists, modules, library, work, bench, args.seed)
    except (CheckError, cell_models.LibertyError, OSError) as error:
        print(f"scan_shift: {error}")
        passed = False

    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
