#!/usr/bin/env python3
# Usage: scripts/scan_sim.py cabac_row|cabac_array [--netlist FILE] [--build DIR]
# --netlist simulates a netlist of the level in place of the one written from
# its database, with the chain lengths still taken from the database's record.

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

# Engine k carries top chains 4k to 4k + 3 on its own chains 0 to 3 (the
# engine instances in the top's RTL).
ENGINES = 4
ENGINE_CHAINS = 4


def fail(message):
    print(f"scan_sim: {message}")
    sys.exit(1)


def run(command, log, env=None, timeout=3600):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    return result.returncode


def level_paths(design, database):
    results = f"build/{design}/results/asap7/{design}/base"
    reports = f"build/{design}/reports/asap7/{design}/base"
    return os.path.join(results, database), os.path.join(reports, "scan_chains.rpt")


def export(design, database, build):
    """Netlist and chain lengths of one placed database."""
    db, record = level_paths(design, database)
    for path in (db, record):
        if not os.path.exists(os.path.join(ROOT, path)):
            fail(f"{path} not found")
    netlist = os.path.join(build, f"{design}.v")
    lengths = os.path.join(build, f"{design}.lengths")
    env = dict(os.environ, SCAN_DB=db, SCAN_RECORD=record, SCAN_NETLIST=netlist, SCAN_LENGTHS=lengths)
    log = os.path.join(build, f"{design}_export.log")
    if run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/scan_sim.tcl"], log, env) != 0:
        fail(f"netlist export of {db} failed, see {log}")
    chains = {}
    with open(lengths) as table:
        for line in table:
            bit, count = line.split()
            chains[int(bit)] = int(count)
    print(f"scan_sim: {db}: {len(chains)} chains, lengths {[chains[bit] for bit in sorted(chains)]}")
    return netlist, chains


def cell_library(build):
    """The kit's RVT models once, with an SLVT copy of every cell.

    The model files each define the same UDPs, so only the first definition of
    each is kept.
    """
    units = []
    primitives = set()
    unit = re.compile(r"(^\s*primitive\s+(\w+).*?^\s*endprimitive|^\s*module\s+(\w+).*?^\s*endmodule)",
                      re.S | re.M)
    for name in CELL_MODELS:
        path = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell", name)
        if not os.path.exists(path):
            fail(f"{path} not found")
        text = open(path).read()
        for match in unit.finditer(text):
            body, primitive, module = match.group(1), match.group(2), match.group(3)
            if primitive:
                if primitive not in primitives:
                    primitives.add(primitive)
                    units.append(body)
            else:
                units.append(body)
                if module.endswith("_ASAP7_75t_R"):
                    units.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", body))
    library = os.path.join(build, "cells.v")
    with open(library, "w") as output:
        output.write("// Written by scripts/scan_sim.py from the kit's cell models.\n")
        output.write("`timescale 1ns/10ps\n")
        for body in units:
            output.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
    return library


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["cabac_row", "cabac_array"])
    parser.add_argument("--netlist")
    parser.add_argument("--build")
    args = parser.parse_args()
    os.chdir(ROOT)
    build = args.build or f"build/scan_sim/{args.design}"
    os.makedirs(build, exist_ok=True)
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # NETLISTS AND LENGTHS
    # The engine is simulated from global placement, where its chains are
    # stitched. The top instantiates the engine of its views, which come from
    # the engine's final placement.
    if args.design == "cabac_row":
        netlist, chains = export("cabac_row", "3_3_place_gp.odb", build)
        sources = [args.netlist or netlist]
        defines = ["-DSCAN_TOP=cabac_row", f"-DSCAN_CHAINS={ENGINE_CHAINS}"]
    else:
        engine, engine_chains = export("cabac_row", "3_place.odb", build)
        netlist, chains = export("cabac_array", "3_3_place_gp.odb", build)
        if sorted(engine_chains) != list(range(ENGINE_CHAINS)):
            fail(f"engine chains {sorted(engine_chains)}, expected 0 to {ENGINE_CHAINS - 1}")
        for index in range(ENGINES):
            for chain in range(ENGINE_CHAINS):
                bit = ENGINE_CHAINS * index + chain
                if bit in chains:
                    fail(f"top record also names chain {bit}")
                chains[bit] = engine_chains[chain]
        sources = [args.netlist or netlist, engine]
        defines = ["-DSCAN_TOP=cabac_array", f"-DSCAN_CHAINS={len(chains)}", "-DSCAN_FABRIC"]
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains {sorted(chains)} are not numbered from 0 without gaps")
    lengths = os.path.join(build, "chains.lengths")
    with open(lengths, "w") as table:
        for bit in sorted(chains):
            table.write(f"{bit} {chains[bit]}\n")

    # COMPILE AND RUN
    memories = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".sv"))
    bench = os.path.join(build, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", bench, *defines,
               "tb/scan/scan_shift_tb.sv", *sources, cell_library(build), *memories]
    log = os.path.join(build, "compile.log")
    print(f"scan_sim: compiling {' '.join(sources)}")
    if run(command, log) != 0:
        errors = [line for line in open(log) if "error" in line.lower()]
        print("".join(errors[:20]), end="")
        fail(f"compilation failed, see {log}")
    log = os.path.join(build, "scan_shift.log")
    start = time.time()
    status = run(["vvp", "-n", bench, f"+lengths={lengths}"], log)
    print(f"scan_sim: simulation took {time.time() - start:.0f} s")
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("CHAIN", "ERROR")):
            print(line)
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    reported = sum(line.startswith("CHAIN ") for line in lines)
    if status != 0 or verdicts != ["SCAN PASS"] or reported != len(chains):
        fail(f"FAIL ({reported} of {len(chains)} chains reported), see {log}")
    print(f"scan_sim: PASS, {len(chains)} chains of {args.design}")


if __name__ == "__main__":
    main()
