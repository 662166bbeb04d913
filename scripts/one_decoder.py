#!/usr/bin/env python3
"""The bench on the one-decoder build

The specification (section One decoder) accepts DECODERS = 1 in ect_pkg as a
build of the block, with a read latency of 6 cycles and a protocol error on
back-to-back mc_rd_valid. The sign-off bench runs the design as it stands,
DECODERS = 2, and overrides no parameter, so code that only the one-decoder
build switches on is run by no sign-off check. This script copies the RTL
with DECODERS = 1 in ect_pkg, builds the same bench with Verilator (the kit
cells that the RTL instantiates are modelled from their Liberty functions,
as the scan shift check models them), and runs every entry of the bench's
plusargs in design.json. Each run must print BENCH PASS and no BENCH FAIL,
and the workload run must report one decoder and a read latency of 6 cycles.

--replace FILE OLD NEW changes one line of FILE's copy (OLD must occur once),
so that a one-line fault can be run against the test; --expect-fail then
passes only if some bench run fails.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift  # noqa: E402

THREADS = 4
RUN_SECONDS = 120
PACKAGE = "rtl/ect_pkg.sv"
SETTING = "parameter int DECODERS = 2;"
ONE_DECODER = "parameter int DECODERS = 1;"


def say(text):
    print(f"one_decoder: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


# Report through this script's name when a borrowed step fails
scan_shift.say = say
scan_shift.fail = fail


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"'{old}' occurs {count} times in {where}, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Run the bench on the one-decoder build.")
    parser.add_argument("--work", default="build/one_decoder", help="folder for the copy and the build")
    parser.add_argument("--replace", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="change OLD to NEW in the copy of FILE, a one-line fault")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if some bench run fails")
    options = parser.parse_args()
    os.chdir(ROOT)

    for tool in ("verilator",):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    with open("design.json") as source:
        design = json.load(source)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    plusargs = bench["plusargs"]
    if not plusargs:
        fail("design.json lists no bench runs")

    # Copy the RTL with one decoder, and the fault if one is given
    work = options.work
    if os.path.isdir(work):
        shutil.rmtree(work)
    copy = os.path.join(work, "rtl")
    os.makedirs(copy)
    faulted = None
    rtl = []
    for path in design["files"]:
        with open(path) as source:
            text = source.read()
        if path == PACKAGE:
            text = replace_once(text, SETTING, ONE_DECODER, path)
        if options.replace and path == options.replace[0]:
            text = replace_once(text, options.replace[1], options.replace[2], path)
            faulted = path
        target = os.path.join(copy, os.path.basename(path))
        with open(target, "w") as output:
            output.write(text)
        rtl.append(target)
    if PACKAGE not in design["files"]:
        fail(f"design.json does not list {PACKAGE}")
    if options.replace and faulted is None:
        fail(f"design.json does not list {options.replace[0]}")
    say(f"RTL copied to {copy} with '{ONE_DECODER}'" +
        (f", and in {faulted}: '{options.replace[1]}' -> '{options.replace[2]}'" if faulted else ""))

    # Model the kit cells that the RTL instantiates
    masters = set()
    for path in rtl:
        with open(path) as source:
            masters.update(re.findall(r"(?m)^\s*(\w+_ASAP7_75t_\w+)\s", source.read()))
    masters = sorted(masters)
    if not masters:
        fail("the RTL instantiates no kit cell, so the cell list is unread")
    libraries = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*")))
    if not libraries:
        fail("no Liberty files under $FLOW_HOME/platforms/asap7/lib/NLDM")
    found = scan_shift.liberty_cells(libraries, masters)
    missing = [master for master in masters if master not in found]
    if missing:
        fail(f"no Liberty cell for {' '.join(missing)}")
    models = os.path.join(work, "cells.v")
    with open(models, "w") as target:
        target.write("// Kit cell models from their Liberty functions, written by scripts/one_decoder.py\n")
        target.write("".join(scan_shift.cell_model(master, found[master]) for master in masters))
    say(f"{len(masters)} cell models: {' '.join(masters)}")

    # Build the bench as the sign-off bench does
    objects = os.path.join(work, "obj")
    sources = [models] + rtl + ["sim/fakeregfile_128x64.sv", "sim/fakeram7_256x32.sv"] + bench["files"]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    say(f"building {bench['top']} with {version}")
    scan_shift.run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", bench["top"], "--Mdir", objects, "-o", "bench"] + sources,
                   os.path.join(work, "verilator.log"))

    # Run every entry of the bench's list
    failed = []
    wrong = []
    figures = {}
    for entry in plusargs:
        name = entry.replace("+", "").replace(" ", ",")
        log = os.path.join(work, f"{name.replace('=', '_').replace(',', '_')}.log")
        command = [os.path.join(objects, "bench")] + entry.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
            text = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            text += f"\n(time-out after {RUN_SECONDS} s)\n"
            status = "time-out"
        with open(log, "w") as output:
            output.write(text)
        bench_lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
        faults = [line for line in text.splitlines()
                  if line.startswith("BENCH FAIL") or line.startswith("%Error") or "Assertion failed" in line]
        passed = status == 0 and bench_lines[-1:] == ["BENCH PASS"] and not faults
        if name == "test=workload":
            for key, value in re.findall(r"(?m)^FIGURE (decoders|read_latency_cycles) (\d+)$", text):
                figures[key] = int(value)
        first = faults[0] if faults else (bench_lines[-1] if bench_lines else f"no BENCH line, exit {status}")
        say(f"{name}: {'pass' if passed else 'FAIL'}: {first}")
        if not passed:
            failed.append(name)

    # The workload run must be the one-decoder build, with its latency
    if "test=workload" in [entry.replace("+", "").replace(" ", ",") for entry in plusargs]:
        if figures.get("decoders") != 1:
            say("the workload run reports " + (f"{figures['decoders']} decoders" if "decoders" in figures
                                              else "no decoder count") + ", not 1")
            wrong.append("decoders")
        if figures.get("read_latency_cycles") != 6:
            say("the workload run reports " + (f"a read latency of {figures['read_latency_cycles']} cycles"
                                              if "read_latency_cycles" in figures else "no read latency") + ", not 6")
            wrong.append("read_latency_cycles")
    else:
        say("design.json has no test=workload run")
        wrong.append("workload")

    summary = f"{len(failed)} of {len(plusargs)} runs fail" + (f", and figures {' '.join(wrong)} are wrong" if wrong else "")
    if options.expect_fail:
        if failed or wrong:
            say(f"{summary} on the fault, as expected")
            say("PASS")
            return 0
        fail("every run passes on the fault")
    if failed or wrong:
        fail(f"{summary}: {' '.join(failed + wrong)}")
    say(f"{len(plusargs)} runs pass on the one-decoder build, read latency 6 cycles")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
