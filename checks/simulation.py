import glob
import os
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeram_256x128.sv")
FLOP_DELAY_NS = 0.02
TIMEOUT_SECONDS = 3600

INSTANCE = re.compile(r"^(\s*)([A-Za-z]\w*)(\s+)(\\\S+|[A-Za-z_]\w*)(\s+\()")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;")
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);")


def kit_files():
    files = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*_RVT_TT_*.v")))
    files.append(os.path.join(KIT, "empty.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 6 or missing:
        raise SystemExit(f"cell models missing under {KIT}")
    return files


def kit_modules(files):
    modules = {}
    for path in files:
        name = None
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    name = match.group(1)
                    ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
                    modules[name] = {"ports": ports, "outputs": [], "sequential": False}
                    continue
                if name is None:
                    continue
                match = DECLARATION.match(line)
                if match and match.group(1) == "output":
                    modules[name]["outputs"] += [port.strip() for port in match.group(2).split(",")]
                if "altos_dff " in line or "altos_dff_" in line:
                    modules[name]["sequential"] = True
                if line.strip().startswith("endmodule"):
                    name = None
    if not modules:
        raise SystemExit("no cell modules found in the kit models")
    return modules


def wrapper(name, base, module, delay=None):
    ports = module["ports"]
    lines = ["`timescale 1ns/1ps", f"module {name} ({', '.join(ports)});"]
    for port in ports:
        direction = "output" if port in module["outputs"] else "input"
        lines.append(f"  {direction} {port};")
    if delay is None:
        connections = ", ".join(f".{port}({port})" for port in ports)
    else:
        lines += [f"  wire {port}_undelayed;" for port in module["outputs"]]
        connections = ", ".join(f".{port}({port}_undelayed)" if port in module["outputs"] else f".{port}({port})"
                                for port in ports)
    lines.append(f"  {base} regular ({connections});")
    if delay is not None:
        lines += [f"  assign #{delay} {port} = {port}_undelayed;" for port in module["outputs"]]
    lines += ["endmodule", ""]
    return "\n".join(lines)


# The kit has models of its regular cells only, so the other threshold voltages' cells become wrappers of
# those, and each flop goes behind a wrapper that delays its output.
def prepare(netlist, folder):
    os.makedirs(folder, exist_ok=True)
    files = kit_files()
    modules = kit_modules(files)
    wrappers = {}
    unknown = set()
    flops = 0
    sim_netlist = os.path.join(folder, "netlist.v")
    with open(netlist) as source, open(sim_netlist, "w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(2) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                cell = match.group(2)
                base = cell
                if cell not in modules:
                    variant = re.match(r"(.*_ASAP7_75t_)(L|SL)$", cell)
                    if variant and variant.group(1) + "R" in modules:
                        base = variant.group(1) + "R"
                    elif cell != "fakeram_256x128":
                        unknown.add(cell)
                # The cell models have no delays, so without this a flop behind a deeper clock branch would
                # take its neighbour's new value in the same time step.
                if base in modules and modules[base]["sequential"]:
                    flops += 1
                    name = cell + "_delayed"
                    wrappers[name] = wrapper(name, base, modules[base], FLOP_DELAY_NS)
                    line = match.group(1) + name + line[match.end(2):]
                elif base != cell:
                    wrappers[cell] = wrapper(cell, base, modules[base])
            target.write(line)
    if unknown:
        raise SystemExit("cells without a model: " + " ".join(sorted(unknown)))
    if not flops:
        raise SystemExit("no flip-flops found in " + netlist)

    wrapper_file = os.path.join(folder, "wrappers.v")
    with open(wrapper_file, "w") as target:
        target.write("\n".join(wrappers[name] for name in sorted(wrappers)))
    return {"netlist": sim_netlist, "wrappers": wrapper_file, "cells": files, "flops": flops}


def build_and_run(prepared, bench, top, folder, plusargs, log):
    binary = os.path.join(folder, top + ".vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, bench, prepared["netlist"],
               prepared["wrappers"], SRAM_MODEL] + prepared["cells"]
    start = time.time()
    with open(log, "w") as output:
        compiled = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    compile_seconds = time.time() - start
    if compiled.returncode != 0:
        return None, compile_seconds, 0.0
    start = time.time()
    try:
        run = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=TIMEOUT_SECONDS)
        output_text = run.stdout
    except subprocess.TimeoutExpired as expired:
        output_text = (expired.stdout or b"").decode(errors="replace")
        output_text += f"\nFAIL simulation: stopped after {TIMEOUT_SECONDS} s\n"
    run_seconds = time.time() - start
    with open(log, "a") as output:
        output.write(output_text)
    return output_text, compile_seconds, run_seconds


# the bench's own lines, and whether it passed with no failure
def verdict(output, name):
    if output is None:
        return [], False
    lines = [line for line in output.splitlines() if re.match(r"^(PASS|FAIL|INFO) ", line)]
    passed = any(line.startswith(f"PASS {name}:") for line in lines) and not any(line.startswith("FAIL") for line in lines)
    return lines, passed

