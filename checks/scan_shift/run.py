#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import simulation

parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
parser.add_argument("netlist")
parser.add_argument("folder")
parser.add_argument("--expect", help="chain lengths and polarities to hold the netlist to, instead of its own trace")
parser.add_argument("--threads", default="3")
arguments = parser.parse_args()
netlist = os.path.abspath(arguments.netlist)
folder = os.path.abspath(arguments.folder)
os.makedirs(folder, exist_ok=True)

# chains traced in the netlist
start = time.time()
if arguments.expect:
    expect = os.path.abspath(arguments.expect)
else:
    expect = os.path.join(folder, "chains.txt")
    environment = dict(os.environ, NETLIST_SOURCE=netlist, NETLIST_ACTION="chains", NETLIST_TARGET=expect)
    with open(os.path.join(folder, "trace.log"), "w") as log:
        traced = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
                                 "checks/netlist.tcl"], cwd=simulation.ROOT, env=environment, stdout=log,
                                stderr=subprocess.STDOUT)
    if traced.returncode != 0 or not os.path.isfile(expect):
        print(f"FAIL scan_shift: the chains of {arguments.netlist} could not be traced, see {folder}/trace.log")
        sys.exit(1)
    with open(expect) as chains:
        faults = [line.strip() for line in chains if line.startswith("chain") and not line.strip().endswith(" ok")]
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"FAIL scan_shift: {len(faults)} chains broken in the netlist")
        sys.exit(1)
trace_seconds = time.time() - start

prepared = simulation.prepare(netlist, folder)
output, compile_seconds, run_seconds = simulation.build_and_run(
    prepared, os.path.join(simulation.ROOT, "checks", "scan_shift", "scan_shift_tb.sv"), "scan_shift_tb", folder,
    [f"+expect={expect}"], os.path.join(folder, "simulation.log"))
lines, passed = simulation.verdict(output, "scan_shift")
for line in lines:
    print(line)
if output is None:
    print(f"FAIL scan_shift: the netlist did not compile, see {folder}/simulation.log")
elif not any(line.split(":")[0] in ("PASS scan_shift", "FAIL scan_shift") for line in lines):
    print(f"FAIL scan_shift: the simulation ended without a verdict, see {folder}/simulation.log")
    passed = False
print(f"INFO times: trace {trace_seconds:.0f} s, compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
sys.exit(0 if passed else 1)
