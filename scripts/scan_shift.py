#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, every chain at once."""

import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SRAM_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv"]
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_R.sv"

# Port values in shift
CLOCK_PORTS = ("clk", "axil_clk")
HELD_HIGH = ("rst_n", "axil_rst_n", "scan_en", "test_mode")

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    """Run a tool into a log; a failure, crash or time-out ends the check."""
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"{command[0]} did not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # verilator and make leave children behind, so the whole group goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if returncode != 0:
        raise CheckError(f"{command[0]} failed ({returncode}), see {log}")


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.buses = {}          # name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [net, ...] msb first})
        self.alias = {}

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected '{value}', found '{tokens[position]}' "
                             f"(token {position})")
        position += 1

    def reference():
        """One net reference, expanded into bit keys, most significant first."""
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            keys = []
            while True:
                keys += reference()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return keys
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            if base == "b":
                value = digits.rjust(width, "0")
            elif base == "h":
                value = bin(int(digits, 16))[2:].rjust(width, "0")
            else:
                value = bin(int(digits))[2:].rjust(width, "0")
            return [f"const{bit}" for bit in value[-width:]]
        if token.startswith("\\"):
            return [token]
        if tokens[position] == "[":
            position += 1
            msb = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                lsb = int(tokens[position + 1])
                position += 2
                expect("]")
                return [f"{token}[{bit}]" for bit in bits(msb, lsb)]
            expect("]")
            return [f"{token}[{msb}]"]
        if token in module.buses:
            return [f"{token}[{bit}]" for bit in bits(*module.buses[token])]
        return [token]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb = int(tokens[position + 1])
                lsb = int(tokens[position + 3])
                position += 5
            while True:
                name = tokens[position]
                position += 1
                if msb is not None:
                    module.buses[name] = (msb, lsb)
                if token != "wire":
                    module.ports[name] = (token, msb, lsb)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths near token {position}")
            for first, second in zip(left, right):
                module.join(first, second)
        else:
            cell = token
            position += 1
            if tokens[position] == "#":
                raise CheckError(f"{path}: parameters on instance of {cell} are not read")
            name = tokens[position]
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = reference() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            module.instances.append((cell, name, pins))
    if not modules:
        raise CheckError(f"{path}: no module read")
    return modules


# Chain trace

def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    return [f"{name}[{bit}]" for bit in bits(msb, lsb)]


def trace_chains(module, blocks):
    """Length and inversion of every chain, from SI and QN through buffers and inverters.

    blocks maps a hardened module's name to its own traced chains, which are
    entered at its scan_in bit and left at the same bit of its scan_out."""
    loads = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                loads.setdefault(module.find(net), []).append((index, pin, position, len(nets)))

    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise CheckError(f"{module.name} has no scan_in or scan_out port")
    outputs = {}
    for key in port_bits(module, "scan_out"):
        outputs[module.find(key)] = int(key.split("[")[1].rstrip("]"))

    def next_stages(net, inverted, seen):
        """Scan stages that a net reaches through buffers and inverters."""
        found = []
        net = module.find(net)
        if net in outputs:
            found.append(("port", outputs[net], inverted))
        for index, pin, position, width in loads.get(net, []):
            cell, name, pins = module.instances[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, inverted))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", (index, width - 1 - position), inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and index not in seen:
                seen.add(index)
                flip = inverted ^ bool(INVERTER.match(cell))
                for output in pins.get("Y", []):
                    found += next_stages(output, flip, seen)
        return found

    chains = []
    for key in port_bits(module, "scan_in"):
        chain = int(key.split("[")[1].rstrip("]"))
        net = key
        flops = own = 0
        inverted = False
        visited = set()
        path = [key]
        crossed = []
        while True:
            stages = next_stages(net, inverted, set())
            if not stages:
                hint = ", so the database looks unstitched" if not own else ""
                raise CheckError(f"chain {chain}: {path[-1]} reaches no scan flop and no scan_out "
                                 f"after {flops} flops{hint}")
            if len(stages) > 1:
                names = ", ".join(describe(module, stage) for stage in stages[:4])
                raise CheckError(f"chain {chain}: {path[-1]} forks to {names}")
            kind, where, inverted = stages[0]
            if kind == "port":
                if where != chain:
                    raise CheckError(f"chain {chain}: ends at scan_out[{where}]")
                break
            if where in visited:
                raise CheckError(f"chain {chain}: loops at {describe(module, stages[0])}")
            visited.add(where)
            if kind == "flop":
                cell, name, pins = module.instances[where]
                if not pins.get("QN"):
                    raise CheckError(f"chain {chain}: {name} has no QN net")
                flops += 1
                own += 1
                inverted = not inverted
                net = pins["QN"][0]
                path.append(name)
            else:
                index, bit = where
                cell, name, pins = module.instances[index]
                inner = blocks[cell][bit]
                flops += inner["flops"]
                inverted ^= inner["inverted"]
                outs = pins.get("scan_out", [])
                net = outs[len(outs) - 1 - bit]
                path.append(f"{name}/scan_out[{bit}]")
                crossed.append(name if bit == chain else f"{name}[{bit}]")
        chains.append({"chain": chain, "flops": flops, "own": own, "inverted": inverted, "blocks": crossed})
    return sorted(chains, key=lambda entry: entry["chain"])


def describe(module, stage):
    kind, where, inverted = stage
    if kind == "port":
        return f"scan_out[{where}]"
    if kind == "flop":
        return module.instances[where][1]
    return f"{module.instances[where[0]][1]}/scan_in[{where[1]}]"


# Simulation inputs

def write_netlist(database, damage, netlist, log):
    if not os.path.isfile(database):
        raise CheckError(f"no database at {database}")
    env = dict(os.environ, DATABASE=database, NETLIST=netlist, DAMAGE=damage or "")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
         os.path.join(ROOT, "scripts/scan_shift_netlist.tcl")], log, 600, env)
    if not os.path.isfile(netlist):
        raise CheckError(f"openroad wrote no netlist, see {log}")


def write_cell_models(work, used_cells):
    """Cells from the slow Liberty; the clock gates from the project's model."""
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} slow Liberty in {LIBERTY_DIR}")
            libraries.append(found[-1])
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 300)

    # read_liberty leaves out the clock gates, whose function is a state table.
    with open(os.path.join(ROOT, CLOCK_GATE_MODEL)) as source:
        gate = source.read()
    gates = os.path.join(work, "clock_gates.sv")
    with open(gates, "w") as out:
        for cell in sorted(cell for cell in used_cells if cell.startswith("ICG")):
            out.write(gate.replace("ICGx1_ASAP7_75t_R", cell))

    # Tap cells have no pins and no Liberty.
    with open(cells) as source:
        defined = set(re.findall(r"^module (\S+?)\s*\(", source.read(), flags=re.M))
    return cells, gates, defined


def write_bench_headers(work, module, chains):
    longest = max(entry["flops"] for entry in chains)
    with open(os.path.join(work, "scan_chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        lengths = ", ".join(str(entry["flops"]) for entry in chains)
        inverted = ", ".join(str(int(entry["inverted"])) for entry in chains)
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")

    connections = []
    for name, (direction, msb, lsb) in sorted(module.ports.items()):
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name in CLOCK_PORTS:
            value = "scan_clk"
        elif name in HELD_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    for name in ("clk", "scan_en", "test_mode"):
        if name not in module.ports:
            raise CheckError(f"{module.name} has no {name} port")
    with open(os.path.join(work, "scan_dut.svh"), "w") as out:
        out.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def simulate(work, sources, blocks, seed, build_timeout, run_timeout):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "-j", "2", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-Mdir", objects, "-I" + work, "-o", "scan_shift_tb"] + sources

    # A hardened block is verilated once for all its instances. Flattened, the eight slices under
    # the top had not been verilated after 30 minutes.
    if blocks:
        control = os.path.join(work, "blocks.vlt")
        with open(control, "w") as out:
            out.write("`verilator_config\n")
            for block in blocks:
                out.write(f'hier_block -module "{block}"\n')
        command += ["--hierarchical", control]

    # The shift runs in seconds, so the C++ is built without optimization, which takes a fraction of
    # the time.
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    started = time.time()
    run(command, os.path.join(work, "verilator.log"), build_timeout)
    built = time.time()
    log = os.path.join(work, "simulation.log")
    run([os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
         f"+seed={seed}"], log, run_timeout)
    with open(log) as source:
        return source.read().splitlines(), built - started, time.time() - built


def read_results(lines, chains, log):
    results = {}
    done = False
    for line in lines:
        match = re.match(r"CHAIN (\d+) COMPARED (\d+) ERRORS (\d+) POLARITY (\d)$", line)
        if match:
            chain, compared, errors, polarity = (int(value) for value in match.groups())
            results[chain] = {"compared": compared, "errors": errors, "polarity": polarity}
        elif line == "SCAN DONE":
            done = True
    if not done or sorted(results) != [entry["chain"] for entry in chains]:
        raise CheckError(f"simulation output incomplete, see {log}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--database", required=True, help="stitched database of the level")
    parser.add_argument("--slice-database", help="slice database, for the top")
    parser.add_argument("--damage", help="Tcl script applied to the database before the netlist is written")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=256, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    print(f"Scan shift, bfe_{arguments.level}, {arguments.database}")
    if arguments.damage:
        print(f"Damaged by {arguments.damage}")
    try:
        started = time.time()

        # Netlists
        blocks = {}
        netlists = []
        instances = []
        if arguments.level == "top":
            if not arguments.slice_database:
                raise CheckError("the top needs --slice-database")
            slice_netlist = os.path.join(work, "bfe_slice.v")
            write_netlist(arguments.slice_database, None, slice_netlist, os.path.join(work, "slice_netlist.log"))
            slice_modules = read_netlist(slice_netlist)
            if "bfe_slice" not in slice_modules:
                raise CheckError(f"{slice_netlist} has no bfe_slice")
            inner = trace_chains(slice_modules["bfe_slice"], {})
            blocks["bfe_slice"] = {entry["chain"]: entry for entry in inner}
            netlists.append(slice_netlist)
            instances += slice_modules["bfe_slice"].instances
        design = f"bfe_{arguments.level}"
        netlist = os.path.join(work, f"{design}.v")
        write_netlist(arguments.database, arguments.damage, netlist, os.path.join(work, "netlist.log"))
        modules = read_netlist(netlist)
        if design not in modules:
            raise CheckError(f"{netlist} has no {design}")
        module = modules[design]
        netlists.append(netlist)
        instances += module.instances
        if arguments.level == "top" and not any(cell == "bfe_slice" for cell, _, _ in module.instances):
            raise CheckError(f"{netlist} has no bfe_slice instance")

        # A chain that can't be traced is reported as such, before any simulation.
        chains = trace_chains(module, blocks)
        traced = time.time()

        # Every scan flop of the level must be in a chain.
        stitched = sum(entry["own"] for entry in chains)
        present = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
        if stitched != present:
            raise CheckError(f"{present - stitched} of {present} scan flops of {design} are in no chain")

        # Cell models
        used = {cell for cell, _, _ in instances}
        cells, gates, defined = write_cell_models(work, used)
        known = defined | {cell for cell in used if cell.startswith("ICG")} | {"bfe_slice"}
        known |= {os.path.basename(path)[:-3] for path in SRAM_MODELS}
        empty = os.path.join(work, "empty_cells.v")
        with open(empty, "w") as out:
            for cell, name, pins in instances:
                if cell not in known:
                    if pins:
                        raise CheckError(f"no model for {cell} ({name})")
                    out.write(f"module {cell}; endmodule\n")
                    known.add(cell)

        # Simulation
        write_bench_headers(work, module, chains)
        sources = [cells, gates, empty] + [os.path.join(ROOT, path) for path in SRAM_MODELS] + netlists
        sources.append(os.path.join(ROOT, "tb/scan/scan_shift_tb.sv"))
        lines, build_seconds, run_seconds = simulate(work, sources, sorted(blocks), arguments.seed,
                                                     arguments.build_timeout, arguments.run_timeout)
        results = read_results(lines, chains, os.path.join(work, "simulation.log"))
    except CheckError as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # Report
    passed = 0
    print(f"{'chain':>5} {'flops':>6} {'own':>6} {'inverting':>9} {'compared':>8} {'errors':>6}  result")
    for entry in chains:
        result = results[entry["chain"]]
        polarity_ok = result["polarity"] == int(entry["inverted"])
        ok = polarity_ok and result["errors"] == 0 and result["compared"] > 0
        passed += ok
        verdict = "PASS" if ok else ("FAIL" if polarity_ok else "FAIL (flush polarity differs from trace)")
        print(f"{entry['chain']:>5} {entry['flops']:>6} {entry['own']:>6} "
              f"{'yes' if entry['inverted'] else 'no':>9} {result['compared']:>8} {result['errors']:>6}  "
              f"chain {entry['chain']}: {verdict}")
        if entry["blocks"]:
            print(f"{'':>5} through {' '.join(entry['blocks'])}")
    total = sum(entry["flops"] for entry in chains)
    print(f"total {total} flops, {passed} of {len(chains)} chains passed; trace {traced - started:.0f} s, "
          f"build {build_seconds:.0f} s, shift {run_seconds:.0f} s")
    if passed != len(chains):
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
