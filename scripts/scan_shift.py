#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7/falcon_sfe/base"
CHAINS = 8
VTS = ("R", "L", "SL")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


# CHAIN TRACE (inside openroad)
def reached(net):
    """SI pins and scan outputs behind a net, through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append((bterm.getName(), None, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append((inst.getName(), inst, inversions))
            elif PASS_THROUGH.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append((output.getNet(), inversions + bool(INVERTING.match(master))))
    return found


def trace_chain(block, chain):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        return None, f"scan_in[{chain}] is not connected"
    net = port.getNet()
    flops = []
    inversions = 0
    members = set()
    while True:
        targets = reached(net)
        if len(targets) != 1:
            names = ", ".join(name for name, _, _ in targets) or "nothing"
            return None, f"after {len(flops)} flops, net {net.getName()} reaches {names}"
        name, inst, on_the_way = targets[0]
        inversions += on_the_way
        if inst is None:
            if name != f"scan_out[{chain}]":
                return None, f"after {len(flops)} flops the chain leaves on {name}"
            return {"flops": flops, "inversions": inversions}, None
        if name in members:
            return None, f"the chain loops back to {name}"
        members.add(name)
        flops.append(name)

        # Every scan flop stores SI and drives QN.
        inversions += 1
        output = inst.findITerm("QN")
        if output is None or output.getNet() is None:
            return None, f"QN of {name} is not connected"
        net = output.getNet()


def trace(odb_path, work):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    failed = 0
    with open(work / "chains.txt", "w") as report:
        report.write("chain flops inverted first last\n")
        for chain in range(CHAINS):
            found, problem = trace_chain(block, chain)
            if problem:
                print(f"chain {chain}  trace FAIL  {problem}")
                report.write(f"{chain} broken\n")
                failed += 1
                continue
            flops = found["flops"]
            report.write(f"{chain} {len(flops)} {found['inversions'] % 2} {flops[0]} {flops[-1]}\n")
    design.evalTclString(f"write_verilog {work / 'falcon_sfe.v'}")
    return 1 if failed else 0


# CELL MODELS
# The kit models only its RVT cells, so the LVT and SLVT names are aliases made
# here at run time. Each flop and latch output gets 50 ps of delay, so that a
# clock edge has reached every flop through the zero-delay tree and clock gates
# before any scan data moves. Without it the result would rest on the order in
# which Icarus evaluates the tree's gates within one time step.
def write_cell_models(work):
    cells = work / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    written = []
    for name in CELL_FILES:
        text = (source / name).read_text()
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)
        for vt in VTS:
            target = cells / f"{Path(name).stem}_{vt}.v"
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
            written.append(target)
    return written


def read_chains(work):
    chains = {}
    for line in (work / "chains.txt").read_text().splitlines()[1:]:
        fields = line.split()
        if fields[1] != "broken":
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]), fields[3], fields[4])
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed database.")
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/own/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    work = args.work.resolve()

    if args.trace:
        sys.exit(trace(args.odb, work))

    # TOOLS AND INPUTS
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not installed")
            return 1
    if "FLOW_HOME" not in os.environ:
        print("FAIL FLOW_HOME is not set")
        return 1
    if not args.odb.is_file():
        print(f"FAIL no database at {args.odb}")
        return 1
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # TRACE AND NETLIST
    with open(work / "trace.log", "w") as log:
        traced = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
             str(Path(__file__).resolve()), "--trace", "--odb", str(args.odb.resolve()), "--work", str(work)],
            stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    print(f"database {args.odb}")
    for line in (work / "trace.log").read_text().splitlines():
        if "trace FAIL" in line:
            print(line)
    if not (work / "falcon_sfe.v").is_file() or not (work / "chains.txt").is_file():
        print(f"FAIL the trace did not complete (see {work / 'trace.log'})")
        return 1
    chains = read_chains(work)
    for chain, (length, inverted, first, last) in sorted(chains.items()):
        print(f"chain {chain}  traced {length} flops, {first} to {last}")
    if len(chains) != CHAINS:
        print(f"FAIL {CHAINS - len(chains)} of {CHAINS} chains are broken in the database")
        return 1

    # SIMULATION
    netlist = (args.netlist or work / "falcon_sfe.v").resolve()
    print(f"netlist {netlist}")
    sources = [PROJECT / "tb/scan/scan_shift_tb.sv", PROJECT / "sim/fakeram_256x128.sv", netlist]
    sources += write_cell_models(work)
    compiled = subprocess.run(
        ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", *map(str, sources)],
        capture_output=True, text=True, timeout=1200)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        print("FAIL the netlist did not compile")
        return 1
    plusargs = [f"+seed={args.seed}"]
    for chain in range(CHAINS):
        length, inverted = chains[chain][:2]
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
    simulated = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), *plusargs],
                               capture_output=True, text=True, timeout=3600)
    (work / "simulation.log").write_text(simulated.stdout + simulated.stderr)

    # RESULT
    passed = 0
    for line in simulated.stdout.splitlines():
        if line.startswith(("chain ", "FAIL", "ERROR")):
            print(line)
        found = re.match(r"chain (\d+) .* PASS\s*$", line)
        if found:
            passed += 1
    if simulated.returncode != 0 or passed != CHAINS:
        print(f"FAIL {CHAINS - passed} of {CHAINS} chains")
        return 1
    print(f"PASS all {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
