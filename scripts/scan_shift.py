#!/usr/bin/env python3
# ==============================================================
# scan_shift.py
# Scan shift simulation set-up for one level
# ==============================================================

"""Prepares the scan shift simulation of a scan-stitched netlist.

    scan_shift.py prepare --design design.json --out DIR TOP.v [BLOCK.v ...]
    scan_shift.py verdict DIR LOG

prepare traces the chains, writes their expected lengths and inversions
(chains.txt), the cell models, a wrapper that puts the netlist on the
bench (scan_shift_dut.sv), the source list (files.f) and the bench's
plusargs (plusargs.txt). verdict reads the simulator's log and passes
only when every chain was flushed without a wrong bit.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_CHAINS = 8

# Flop and latch outputs get this delay (ns) in the simulation models.
# With zero-delay clock buffers and gates, a flop behind a longer clock
# path would otherwise take its neighbour's new value on the same edge.
FLOP_DELAY = 0.05

JTAG_PORTS = {"tck": "tck", "tms": "tms", "tdi": "tdi", "trst_n": "trst_n"}


# --------------------------------------------------------------
# Cell models
# --------------------------------------------------------------
def cell_models(flow_home, netlist_text):
    """Kit models for every threshold that the netlist uses."""
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                     if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if len(sources) < 5:
        raise SystemExit(f"scan_shift: kit cell models missing in {folder}")
    thresholds = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist_text)))
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist_text, flags=re.M))

    primitives = []
    modules = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for primitive in re.findall(r"^`ifdef _udp_def_\w+.*?^`endif", text, flags=re.S | re.M):
            primitives.append(primitive)
        sequential = "_SEQ_" in source
        for body in re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            if sequential:
                body = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({FLOP_DELAY}) (\2,", body, flags=re.M)
            for threshold in thresholds:
                modules.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", body, count=1))

    defined = set(re.findall(r"^module (\w+)", "\n".join(modules), flags=re.M))
    empty = sorted(master for master in masters - defined
                   if re.match(r"(TAPCELL|FILLER|DECAP)", master))
    missing = sorted(masters - defined - set(empty))
    if missing:
        raise SystemExit(f"scan_shift: no model for {', '.join(missing)}")

    unique_primitives = list(dict.fromkeys(primitives))
    lines = ["`timescale 1ns/10ps"] + unique_primitives + modules
    lines += [f"module {master};\nendmodule" for master in empty]
    return "\n\n".join(lines) + "\n"


# --------------------------------------------------------------
# Wrapper
# --------------------------------------------------------------
def wrapper(module, design):
    """scan_shift_dut: the netlist with every input given a value."""
    clocks = {clock["port"] for clock in design.get("clocks", [])}
    resets = [design["reset"]] + design.get("more_resets", []) if design.get("reset") else []
    inactive = {reset["port"]: ("1'b1" if reset["active"] == "low" else "1'b0") for reset in resets}
    chain_count = len(module.port_bits("scan_in"))

    connections = []
    uses_tap = False
    for port, (direction, width) in module.ports.items():
        if port in JTAG_PORTS:
            uses_tap = True
            value = JTAG_PORTS[port]
        elif port == "scan_in":
            value = f"scan_in[{chain_count - 1}:0]"
        elif port == "scan_out":
            value = f"scan_out[{chain_count - 1}:0]"
        elif port == "scan_enable":
            value = "scan_enable"
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "shift_clk"
        elif port in inactive:
            value = inactive[port]
        elif port == "test_mode":
            value = "1'b1"
        else:
            value = "'0"
        connections.append((port, value))

    width = max(len(port) for port, _ in connections)
    lines = [
        "// scan_shift_dut: written by scripts/scan_shift.py",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_dut (",
        "  input  logic       shift_clk,",
        "  input  logic       scan_enable,",
        f"  input  logic [{MAX_CHAINS - 1}:0] scan_in,",
        f"  output logic [{MAX_CHAINS - 1}:0] scan_out,",
        "  input  logic       tck,",
        "  input  logic       tms,",
        "  input  logic       tdi,",
        "  input  logic       trst_n",
        ");",
        "",
    ]
    if chain_count < MAX_CHAINS:
        lines.append(f"  assign scan_out[{MAX_CHAINS - 1}:{chain_count}] = '0;")
        lines.append("")
    lines.append(f"  {module.name} u_level (")
    body = [f"    .{port.ljust(width)} ({value})" for port, value in connections]
    lines.append(",\n".join(body))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", uses_tap


# --------------------------------------------------------------
# Commands
# --------------------------------------------------------------
def prepare(arguments):
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]

    try:
        chains, census = scan_trace.trace_design(arguments.netlists, top)
    except scan_trace.TraceError as error:
        raise SystemExit(f"scan_shift: {error}")
    if len(chains[top]) > MAX_CHAINS:
        raise SystemExit(f"scan_shift: {len(chains[top])} chains, the bench takes {MAX_CHAINS}")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write(f"# {top}: chain length inverts\n")
        for chain in chains[top]:
            handle.write(f"{chain['index']} {chain['length']} {chain['inversions']}\n")
            print(f"scan_shift: {top} chain {chain['index']}: {chain['length']} flops, "
                  f"inverts {chain['inversions']}, {chain['lockups']} lockup latches")
    for name, counts in census.items():
        print(f"scan_shift: {name}: {counts['scan_flops']} scan flops, "
              f"{len(counts['off_chain'])} off the chains, {len(counts['plain_flops'])} plain flops")
        if counts["off_chain"]:
            raise SystemExit(f"scan_shift: {name}: scan flops on no chain, first "
                             f"{counts['off_chain'][0]}")

    netlist_text = ""
    for path in arguments.netlists:
        with open(path) as handle:
            netlist_text += handle.read()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
        handle.write(cell_models(flow_home, netlist_text))

    modules = scan_trace.read_netlist([arguments.netlists[0]])
    text, uses_tap = wrapper(modules[top], design)
    with open(os.path.join(arguments.out, "scan_shift_dut.sv"), "w") as handle:
        handle.write(text)

    models = os.path.join(ROOT, "tb", "models")
    sources = [os.path.join(models, "memory_fault_pkg.sv")]
    sources += sorted(os.path.join(models, name) for name in os.listdir(models)
                      if name.startswith("fake") and name.endswith(".sv"))
    sources.append(os.path.join(arguments.out, "cells.v"))
    sources += [os.path.abspath(path) for path in arguments.netlists]
    sources.append(os.path.join(arguments.out, "scan_shift_dut.sv"))
    sources.append(os.path.join(ROOT, "tb", "scan_shift_tb.sv"))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")

    plusargs = [f"+chains={os.path.join(arguments.out, 'chains.txt')}"]
    if uses_tap:
        plusargs.append("+tap")
    with open(os.path.join(arguments.out, "plusargs.txt"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n")


def verdict(arguments):
    with open(os.path.join(arguments.folder, "chains.txt")) as handle:
        expected = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    with open(arguments.log, errors="replace") as handle:
        log = handle.read()
    results = re.findall(r"scan_shift: chain (\d+) length (\d+) inverts (\d): (\d+) bits compared, (\d+) wrong", log)
    failed = False
    if len(results) != len(expected):
        print(f"scan_shift: {len(results)} chain results in the log for {len(expected)} chains")
        failed = True
    for (index, length, inverts, compared, wrong), row in zip(results, expected):
        if [index, length, inverts] != row[:3] or int(wrong) != 0 or int(compared) < 64:
            failed = True
    if "SCAN SHIFT PASS" not in log:
        failed = True
    print("scan_shift: FAIL" if failed else "scan_shift: PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--design", required=True)
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("netlists", nargs="+")
    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("folder")
    verdict_parser.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
