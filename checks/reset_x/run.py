#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import simulation

parser = argparse.ArgumentParser(description="four-state reset simulation of a netlist")
parser.add_argument("netlist")
parser.add_argument("folder")
arguments = parser.parse_args()
folder = os.path.abspath(arguments.folder)

prepared = simulation.prepare(os.path.abspath(arguments.netlist), folder)
output, compile_seconds, run_seconds = simulation.build_and_run(
    prepared, os.path.join(simulation.ROOT, "checks", "reset_x", "reset_x_tb.sv"), "reset_x_tb", folder, [],
    os.path.join(folder, "simulation.log"))
lines, passed = simulation.verdict(output, "reset_x")
for line in lines:
    print(line)
if output is None:
    print(f"FAIL reset_x: the netlist did not compile, see {folder}/simulation.log")
elif not any(line.split(":")[0] in ("PASS reset_x", "FAIL reset_x") for line in lines):
    print(f"FAIL reset_x: the simulation ended without a verdict, see {folder}/simulation.log")
    passed = False
print(f"INFO times: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
sys.exit(0 if passed else 1)
