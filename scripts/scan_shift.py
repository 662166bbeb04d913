#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

WORK = "build/scan"
THREADS = 4
# Specification, section Scan: sixteen chains of at most 1,000 flops
CHAIN_LIMIT = 1000


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as output:
            print("".join(output.readlines()[-20:]), end="")
        fail(f"{command[0]} failed, see {log}")


# Read the chains and their flops as the stitching stage listed them
def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields[:1] == ["chain"]:
                chains.append({"region": fields[2], "length": int(fields[3]), "flops": []})
            elif fields and not line.startswith("#"):
                chains[-1]["flops"].append(fields[0])
    return chains


# Find the body of each named cell in the Liberty files
def liberty_cells(paths, names):
    wanted = set(names)
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted or match.group(1) in found:
                continue
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            found[match.group(1)] = text[match.end():position]
    return found


# Yield the name and body of each group of one kind in a body
def groups(body, kind):
    for match in re.finditer(r"(?m)^\s*" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        depth = 0
        for position in range(match.end() - 1, len(body)):
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        yield match.group(1).replace('"', "").strip(), body[match.end():position]


def attribute(body, name):
    match = re.search(r"(?m)^\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# Turn a Liberty pin expression into an event and its active condition
def edge(function):
    function = function.strip()
    if function.startswith("!"):
        return f"negedge {function[1:].strip()}", f"~{function[1:].strip()}"
    return f"posedge {function}", function


# Write a behavioural model of one cell
def cell_model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, pin_body))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins]

    # Clock gate: latch the enables while the clock is low
    if attribute(body, "clock_gating_integrated_cell"):
        clock = next(pin for pin, _, pin_body in pins if attribute(pin_body, "clock_gate_clock_pin"))
        enables = [pin for pin, direction, _ in pins if direction == "input" and pin != clock]
        output = next(pin for pin, direction, _ in pins if direction == "output")
        lines += ["  reg IQ;",
                  f"  always @* if (!{clock}) IQ = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & IQ;"]

    # Flip-flop: nonblocking, so that a chain shifts one place per edge
    for variables, ff_body in groups(body, "ff"):
        state, inverse = [variable.strip() for variable in variables.split(",")]
        events = [edge(attribute(ff_body, "clocked_on"))[0]]
        branches = []
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        both = attribute(ff_body, "clear_preset_var1")
        if clear and preset and both:
            value = {"L": "1'b0", "H": "1'b1"}[both]
            branches.append(f"if (({edge(clear)[1]}) & ({edge(preset)[1]})) {state} <= {value};")
        if clear:
            events.append(edge(clear)[0])
            branches.append(f"if ({edge(clear)[1]}) {state} <= 1'b0;")
        if preset:
            events.append(edge(preset)[0])
            branches.append(f"if ({edge(preset)[1]}) {state} <= 1'b1;")
        branches.append(f"{state} <= {expression(attribute(ff_body, 'next_state'))};")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(events)})", "    " + "\n    else ".join(branches)]

    for pin, direction, pin_body in pins:
        function = attribute(pin_body, "function")
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
        elif direction == "output" and not attribute(body, "clock_gating_integrated_cell"):
            fail(f"{name} output {pin} has no function to model")
    if re.search(r"(?m)^\s*latch\s*\(", body):
        fail(f"{name} is a latch, which has no model here")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Tie one flop's SI low, which cuts the link into it
def cut_link(netlist, flop):
    start = netlist.find(f"\\{flop} ")
    if start < 0:
        fail(f"{flop} not found in the netlist")
    end = netlist.index(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist[start:end])
    if count != 1:
        fail(f"{flop} has no SI connection to cut")
    return netlist[:start] + cell + netlist[end:]


# Rename each instance that shares its name with a net. The clock tree stage
# names its buffers after their output nets, which Verilog forbids in one scope
# and Verilator rejects.
def separate_names(netlist, masters):
    nets = set(re.findall(r"(?m)^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", netlist))
    pattern = r"(?m)^(\s*)(" + "|".join(map(re.escape, masters)) + r")\s+(\\\S+|\w+)(\s*\()"
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(3)
        if name not in nets:
            return match.group(0)
        renamed += 1
        name = name + "_cell " if name.startswith("\\") else name + "_cell"
        return f"{match.group(1)}{match.group(2)} {name}{match.group(4)}"

    return re.sub(pattern, rename, netlist), renamed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("--build", default="build/ect", help="folder with scan_chains.txt")
    parser.add_argument("--database", default="build/ect/6_final.odb", help="database whose netlist is shifted")
    parser.add_argument("--break", dest="cut", action="store_true", help="cut one chain link first")
    parser.add_argument("--join", action="store_true",
                        help="join the two longest listed chains into one first, to see the limit check fail")
    options = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    # Check the tools and inputs
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    libraries = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*")))
    if not libraries:
        fail("no Liberty files under $FLOW_HOME/platforms/asap7/lib/NLDM")
    database = options.database
    chain_file = os.path.join(options.build, "scan_chains.txt")
    sources = ["sim/fakeregfile_128x64.sv", "sim/fakeram7_256x32.sv", "tests/scan/scan_shift_tb.sv"]
    for path in [database, chain_file] + sources:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    chains = read_chains(chain_file)
    if not chains:
        fail(f"no chain in {chain_file}")
    if options.join:
        first, second = sorted(range(len(chains)), key=lambda index: chains[index]["length"])[-2:]
        say(f"join: chains {first} and {second} listed as one")
        chains[first]["length"] += chains[second]["length"]
        chains[first]["flops"] += chains[second]["flops"]
        del chains[second]
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    over = [index for index, chain in enumerate(chains) if chain["length"] > CHAIN_LIMIT]
    if over:
        fail(f"{len(over)} of {len(chains)} chains over the {CHAIN_LIMIT}-flop limit (chain "
             f"{', '.join(map(str, over))}), the longest at {max(chains[index]['length'] for index in over)} flops")
    say(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
        f"longest {max(chain['length'] for chain in chains)}, limit {CHAIN_LIMIT}")

    work = os.path.join(WORK, "break" if options.cut else "shift")
    os.makedirs(work, exist_ok=True)

    # Write the netlist without the physical-only cells
    say(f"writing the netlist of {database}")
    netlist_path = os.path.join(work, "ect_scan.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\n"
                  "set physical {}\n"
                  "foreach lib [[ord::get_db] getLibs] {\n"
                  "  foreach master [$lib getMasters] {\n"
                  "    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {\n"
                  "      lappend physical [$master getName]\n"
                  "    }\n"
                  "  }\n"
                  "}\n"
                  f"write_verilog -remove_cells $physical {netlist_path}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), script], os.path.join(work, "write_netlist.log"))

    with open(netlist_path) as source:
        netlist = source.read()

    # Model the cells from their Liberty functions. With the kit's own models,
    # Verilator failed to flush two chains whose connections were correct, and
    # the ID read got no reg_ack.
    masters = sorted(set(re.findall(r"(?m)^\s*(\w+_ASAP7_75t_\w+)\s", netlist)))
    found = liberty_cells(libraries, masters)
    missing = [master for master in masters if master not in found]
    if missing:
        fail(f"no Liberty cell for {' '.join(missing)}")
    models = os.path.join(work, "cells.v")
    with open(models, "w") as target:
        target.write("".join(cell_model(master, found[master]) for master in masters))
    say(f"{len(masters)} cell models written to {models}")

    # Rename instances that clash with nets
    netlist, renamed = separate_names(netlist, masters + ["fakeregfile_128x64", "fakeram7_256x32"])
    say(f"{renamed} instances renamed apart from their nets")

    # Cut the link into the middle flop of the middle chain
    if options.cut:
        index = len(chains) // 2
        flop = chains[index]["flops"][chains[index]["length"] // 2]
        say(f"break: tying SI of {flop} low, in chain {index}")
        netlist = cut_link(netlist, flop)
    with open(netlist_path, "w") as target:
        target.write(netlist)

    # Build the simulation
    say(f"building with {subprocess.run(['verilator', '--version'], capture_output=True, text=True).stdout.strip()}")
    objects = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
         "--x-assign", "unique", "--x-initial", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
         "--Mdir", objects, "-o", "scan_shift", models, netlist_path] + sources,
        os.path.join(work, "verilator.log"))

    # Run it from a random start state
    say("running")
    log = os.path.join(work, "run.log")
    with open(log, "w") as output:
        simulation = subprocess.Popen([os.path.join(objects, "scan_shift"), f"+chains={chain_file}",
                                       "+verilator+rand+reset+2", "+verilator+seed+7"],
                                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in simulation.stdout:
            print(line, end="", flush=True)
            output.write(line)
        simulation.wait()

    with open(log) as output:
        text = output.read()
    if simulation.returncode == 0 and "scan_shift: bench PASS" in text and "ERROR" not in text:
        say("PASS")
        return 0
    say("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
