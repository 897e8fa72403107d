#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus: no control output is unknown after reset."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv",
          "tb/models/fakeram7_256x32.sv"]

# Outputs that only carry a payload qualified by a valid
# copy_last travels with the payload and, like it, means nothing while
# copy_valid is low, so it is not reset.
DATA_OUTPUT = re.compile(r"(_data|_handle|_port|rdata|resp|copy_last)$")

# Idle inputs
CLOCKS = ("clk", "axil_clk")
RESETS = ("rst_n", "axil_rst_n")
READY_INPUT = re.compile(r"ready$")
VALID_INPUT = re.compile(r"valid$")
TEST_INPUTS = ("scan_en", "test_mode", "scan_in")

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*,?\s*(//.*)?$")


class CheckError(Exception):
    pass


def module_name(path):
    with open(path) as source:
        found = re.search(r"^\s*module\s+(\w+)", source.read(), flags=re.M)
    if not found:
        raise CheckError(f"{path} holds no module")
    return found.group(1)


def damaged_copy(case, work):
    """Copy of the RTL file that a case names, without the one line that it names."""
    fields = {}
    with open(case) as source:
        for line in source:
            found = re.match(r"^#\s*(File|Delete):\s*(.+?)\s*$", line)
            if found:
                fields[found.group(1)] = found.group(2)
    if set(fields) != {"File", "Delete"}:
        raise CheckError(f"{case} needs a File and a Delete line")
    with open(os.path.join(ROOT, fields["File"])) as source:
        lines = source.readlines()
    kept = [line for line in lines if line.strip() != fields["Delete"]]
    if len(lines) - len(kept) != 1:
        raise CheckError(f"{case}: {fields['Delete']!r} is not exactly one line of {fields['File']}")
    path = os.path.join(work, "damaged_" + os.path.basename(fields["File"]))
    with open(path, "w") as out:
        out.writelines(kept)
    return path


def icarus_copy(path, work):
    """Run-time copy in which a conditional between two enum values is cast to the enum.

    Icarus rejects that assignment without the cast, which the language allows."""
    with open(path) as source:
        text = source.read()
    enums = re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text)
    changed = text
    for enum in enums:
        for variable in re.findall(rf"^\s*{enum}\s+(\w+)\s*;", text, flags=re.M):
            changed = re.sub(rf"(\b{variable}\s*<=\s*)([^;?]+\?[^;]+);", rf"\1{enum}'(\2);", changed)
    if changed == text:
        return path
    copy = os.path.join(work, "rtl", os.path.basename(path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as out:
        out.write(changed)
    return copy


def read_ports(path, top):
    with open(path) as source:
        text = source.read()
    header = re.search(rf"module\s+{top}\s*(#\s*\([^;]*?\))?\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise CheckError(f"no port list of {top} in {path}")
    ports = []
    for line in header.group(2).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        match = PORT.match(line)
        if not match:
            raise CheckError(f"{path}: port line not read: {line}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def write_headers(work, top, ports):
    names = [name for _, _, name in ports]
    for name in ("clk", "rst_n"):
        if name not in names:
            raise CheckError(f"{top} has no {name}")
    control = [(name, width) for direction, width, name in ports
               if direction == "output" and not DATA_OUTPUT.search(name)]
    data = [name for direction, _, name in ports if direction == "output" and DATA_OUTPUT.search(name)]

    lines = [f"  logic {width} {name};".replace("logic  ", "logic ") for _, width, name in ports]
    lines.append(f"  localparam int CONTROL_OUTPUTS = {len(control)};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name} ({name})" for name in names))
    lines.append("  );")
    lines.append("")

    # Idle inputs: valids low, readys high, test inputs off and data unknown
    lines.append("  task automatic drive_idle();")
    for name in CLOCKS:
        if name in names:
            lines.append(f"    {name} = 1'b0;")
    unknown_inputs = []
    for direction, width, name in ports:
        if direction != "input" or name in CLOCKS or name in RESETS:
            continue
        if READY_INPUT.search(name):
            value = "'1"
        elif VALID_INPUT.search(name) or name in TEST_INPUTS:
            value = "'0"
        else:
            value = "'x"
            unknown_inputs.append(name)
        lines.append(f"    {name} = {value};")
    lines.append("  endtask")
    lines.append("")

    lines.append("  task automatic drive_resets(input logic level);")
    for name in RESETS:
        if name in names:
            lines.append(f"    {name} = level;")
    lines.append("  endtask")
    lines.append("")

    lines.append("  task automatic toggle_divided_clock();")
    if "axil_clk" in names:
        lines.append("    axil_clk = ~axil_clk;")
    lines.append("  endtask")
    lines.append("")

    lines.append("  bit reported [CONTROL_OUTPUTS];")
    lines.append("  int unknown_outputs;")
    lines.append("")
    lines.append("  task automatic check_outputs(input string phase, input int cycle);")
    for index, (name, width) in enumerate(control):
        lines.append(f"    if ($isunknown({name}) && !reported[{index}]) begin")
        lines.append(f"      reported[{index}] = 1'b1;")
        lines.append("      unknown_outputs++;")
        lines.append(f"      $display(\"UNKNOWN {name} %b %s cycle %0d\", {name}, phase, cycle);")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic report_final();")
    for name, width in control:
        lines.append(f"    if ($isunknown({name})) $display(\"STILL {name} %b\", {name});")
    lines.append("  endtask")
    with open(os.path.join(work, "reset_dut.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return control, data, unknown_inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--damage", help="case file naming one RTL file and the line to delete from it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    top = f"bfe_{arguments.level}"
    print(f"Reset simulation, {top} RTL")
    try:
        with open(os.path.join(ROOT, f"designs/{top}.json")) as source:
            design = json.load(source)
        files = [os.path.join(ROOT, path) for path in design["files"]]

        if arguments.damage:
            damaged = damaged_copy(arguments.damage, work)
            name = module_name(damaged)
            matches = [index for index, path in enumerate(files) if module_name(path) == name]
            if len(matches) != 1:
                raise CheckError(f"{name} of {arguments.damage} is not one of the design's modules")
            files[matches[0]] = damaged
            print(f"{name} damaged as {arguments.damage} says")

        top_file = [path for path in files if module_name(path) == top]
        if len(top_file) != 1:
            raise CheckError(f"no file of {top} in designs/{top}.json")
        control, data, unknown_inputs = write_headers(work, top, read_ports(top_file[0], top))
        print(f"control outputs: {' '.join(name for name, _ in control)}")
        print(f"data outputs, not judged: {' '.join(data)}")
        print(f"inputs held at x: {' '.join(unknown_inputs)}")

        sources = [icarus_copy(path, work) for path in files]
        sources += [os.path.join(ROOT, path) for path in MODELS]
        sources.append(os.path.join(ROOT, "tb/reset/reset_tb.sv"))
        program = os.path.join(work, "reset_tb.vvp")
        log = os.path.join(work, "simulation.log")
        with open(log, "w") as out:
            build = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "reset_tb", "-I", work] + sources,
                                   stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=arguments.timeout)
            if build.returncode != 0:
                raise CheckError(f"iverilog failed ({build.returncode}), see {log}")
            simulation = subprocess.run(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        cwd=ROOT, timeout=arguments.timeout, text=True)
            out.write(simulation.stdout)
        if simulation.returncode != 0:
            raise CheckError(f"vvp failed ({simulation.returncode}), see {log}")
    except OSError as error:
        print(f"error: {error}")
        print("RESET SIM FAIL")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"error: {error.cmd[0]} timed out after {arguments.timeout} s")
        print("RESET SIM FAIL")
        return 1
    except CheckError as error:
        print(f"error: {error}")
        print("RESET SIM FAIL")
        return 1

    # Report
    unknown = []
    still = {}
    summary = None
    for line in simulation.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            unknown.append(line.split(" ", 1)[1])
        if line.startswith("STILL "):
            name, value = line.split(" ")[1:3]
            still[name] = value
        match = re.match(r"RESET DONE (\d+) CHECKS$", line)
        if match:
            summary = int(match.group(1))
    if summary is None or summary == 0:
        print(f"error: simulation output incomplete, see {log}")
        print("RESET SIM FAIL")
        return 1
    for entry in unknown:
        name, value, phase, _, cycle = entry.split(" ")
        end = f", still {still[name]} at the end" if name in still else ", known at the end"
        print(f"unknown: {name} = {value} {phase.replace('_', ' ')}, cycle {cycle}{end}")
    print(f"{len(control)} control outputs checked in {summary} cycles, {len(unknown)} unknown")
    if unknown:
        print("RESET SIM FAIL")
        return 1
    print("RESET SIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
