#!/usr/bin/env python3
"""Proves that the gate netlist's next state of selected_level equals the RTL's.

The fan-in cone of the sixteen selected_level registers' D pins is cut out of the flat netlist, back
to registers, and compared by SAT with the next state that yosys derives from chest_select's RTL
(expose -evert-dff), for every value of the selection's registers. Every register of the flat netlist
holds its RTL value and drives QN, its inverse.
"""

import argparse
import gzip
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
REGISTER = re.compile(r"^u_pursuit\.u_select\.(\w+)(?:\[(\d+)\])?\$")
SOURCES = {"a_magnitude": 24, "b_magnitude": 24, "untouched_magnitude": 24, "take_a": 0, "take_b": 0,
           "final_take": 0, "selected_level": 16}


def fail(message):
    print(f"select equivalence: FAIL {message}")
    sys.exit(1)


def output_pins():
    pins = {}
    lef_folder = os.path.join(PLATFORM, "lef")
    for flavor in ("R", "L", "SL"):
        path = os.path.join(lef_folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = set()
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                    pins[macro].add(pin)
    return pins


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+chest\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path} has no module chest")
    cells = {}
    aliases = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for item in body.group(1).split(";\n"):
        item = item.strip()
        if not item or item.startswith(("input", "output", "wire", "inout")):
            continue
        if item.startswith("assign"):
            match = re.fullmatch(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*", item)
            if not match:
                fail(f"unread assignment in {path}: {item[:80]}")
            aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = statement.fullmatch(item + ";")
        if not match:
            fail(f"unread statement in {path}: {item[:80]}")
        master, name, pins = match.groups()
        cells[unescape(name)] = (master, {pin: unescape(net.strip()) for pin, net in connection.findall(pins) if net})
    return cells, aliases


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--database", help="a layout database, whose netlist openroad writes")
    parser.add_argument("--edit", help="a Tcl script run on the database first, for a bad input")
    parser.add_argument("--rtl", required=True, help="chest_select's RTL")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    for path in (arguments.netlist or arguments.database, arguments.rtl, arguments.edit):
        if path and not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(arguments.build, exist_ok=True)

    if arguments.database:
        arguments.netlist = os.path.join(arguments.build, "netlist.v")
        script_path = os.path.join(arguments.build, "netlist.tcl")
        with open(script_path, "w") as stream:
            stream.write(f"read_db {os.path.abspath(arguments.database)}\n")
            if arguments.edit:
                stream.write(f"source {os.path.abspath(arguments.edit)}\n")
            stream.write(f"write_verilog {os.path.abspath(arguments.netlist)}\n")
        if os.path.exists(arguments.netlist):
            os.remove(arguments.netlist)
        with open(os.path.join(arguments.build, "netlist.log"), "w") as log:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script_path],
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(arguments.netlist):
            fail(f"openroad wrote no netlist of {arguments.database}")

    outputs = output_pins()
    cells, aliases = read_netlist(arguments.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            continue
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    # registers of the selection by RTL name
    levels = {}
    for name, (master, pins) in cells.items():
        match = REGISTER.match(name)
        if match and match.group(1) == "selected_level" and SEQUENTIAL.match(master):
            levels[int(match.group(2))] = pins
    if sorted(levels) != list(range(16)):
        fail(f"selected_level registers found: {sorted(levels)}")

    # the cone, back to registers
    cone = []
    inputs = {}
    pending = [levels[bit]["D"] for bit in range(16)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            fail(f"net {net} in the cone is assigned from {aliases[net]}")
        if net not in drivers:
            fail(f"net {net} in the cone has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            match = REGISTER.match(name)
            if not match or match.group(1) not in SOURCES or pin != "QN":
                fail(f"the cone reads {name}/{pin}")
            signal, index = match.groups()
            inputs[net] = f"{signal}[{index}]" if index is not None else signal
            continue
        cone.append(name)
        for other, other_net in pins.items():
            if other not in outputs[master]:
                pending.append(other_net)

    # the cone as a module of its own, its inputs the registers' QN nets
    nets = sorted(seen | {levels[bit]["D"] for bit in range(16)})
    alias = {net: f"n{index}" for index, net in enumerate(nets)}
    lines = ["module select_cone ("]
    ports = [f"  input {alias[net]}" for net in sorted(inputs)] + \
        [f"  output d{bit}" for bit in range(16)]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in nets:
        if net not in inputs:
            lines.append(f"  wire {alias[net]};")
    for bit in range(16):
        lines.append(f"  assign d{bit} = {alias[levels[bit]['D']]};")
    used = set()
    for index, name in enumerate(cone):
        master, pins = cells[name]
        used.add(master)
        connections = ", ".join(f".{pin}({alias[net]})" for pin, net in sorted(pins.items())
                                if net in alias and pin not in ("VDD", "VSS"))
        lines.append(f"  {master} c{index} ({connections});")
    lines.append("endmodule")

    # the comparison, with each register's value on the RTL's side and its inverse on the cone's
    connections = [f".{alias[net]}(~{value})" for net, value in sorted(inputs.items())]
    connections += [f".d{bit}(cone_d[{bit}])" for bit in range(16)]
    lines += [
        "module select_miter (",
        "  input [23:0] a_magnitude, b_magnitude, untouched_magnitude,",
        "  input take_a, take_b, final_take,",
        "  input [15:0] selected_level,",
        "  output equal",
        ");",
        "  wire [15:0] cone_d;",
        "  wire [15:0] rtl_d;",
        f"  select_cone cone ({', '.join(connections)});",
        "  chest_select rtl (.\\a_magnitude.q (a_magnitude), .\\b_magnitude.q (b_magnitude),",
        "    .\\untouched_magnitude.q (untouched_magnitude), .\\take_a.q (take_a), .\\take_b.q (take_b),",
        "    .\\final_take.q (final_take), .\\selected_level.q (selected_level), .\\selected_level.d (rtl_d));",
        "  assign equal = cone_d == rtl_d;",
        "endmodule",
    ]
    cone_path = os.path.join(arguments.build, "select_cone.v")
    with open(cone_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # cell models from the slow corner's Liberty, whose functions every corner shares
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavor in ("LVT", "RVT", "SLVT"):
            stamp = "220122" if group == "INVBUF" else "211120"
            source = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{stamp}.lib.gz")
            target = os.path.join(arguments.build, os.path.basename(source)[:-3])
            if not os.path.isfile(target):
                with gzip.open(source, "rt") as packed, open(target, "w") as plain:
                    plain.write(packed.read())
            libraries.append(target)

    script = [
        f"read_slang {os.path.abspath(arguments.rtl)} --top chest_select",
        "proc",
        "opt_clean",
        "dffunmap",
        "expose -evert-dff",
    ]
    script += [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [
        f"read_verilog {cone_path}",
        "hierarchy -top select_miter",
        "flatten",
        "opt -fast",
        "sat -prove equal 1 -show-inputs -verify",
    ]
    script_path = os.path.join(arguments.build, "select_equiv.ys")
    with open(script_path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    log_path = os.path.join(arguments.build, "select_equiv.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-s", script_path], stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path).read()
    print(f"select equivalence: {len(cone)} cells of {len(used)} masters, {len(inputs)} register outputs; log {log_path}")
    if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in log_text:
        counterexample = re.findall(r"^\s+\\(\S+)\s+\S+\s+\S+\s+(\S+)\s*$", log_text, re.M)
        for signal, value in counterexample[:12]:
            print(f"  {signal} = {value}")
        fail("the netlist's next state of selected_level differs from the RTL's, or the proof did not finish")
    print("select equivalence: PASS")


if __name__ == "__main__":
    main()
