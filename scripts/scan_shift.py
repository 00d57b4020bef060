#!/usr/bin/env python3
# The chains and their lengths come from the stitching records of the layout
# flow, the lane's too for a top whose chains pass through the lanes. Every
# chain must pass its input bit to scan_out unchanged after exactly as many
# shift clocks as it has flip-flops, so a broken, reordered, shortened or wrongly
# inverted chain fails. Cell models are read from the kit's Liberty.

import argparse
import os
import random
import re
import subprocess
import sys

TRAILER = 96  # pattern bits checked at the output of every chain
PERIOD_NS = 4.0


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_record(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            chains.append({"start": words[1], "end": words[2], "clock": words[3], "length": int(words[4])})
        elif words[0] == "flop" and len(words) == 3:
            continue
        else:
            fail(f"{path}:{number}: cannot parse: {line}")
    if not chains:
        fail(f"{path} holds no chain")
    return chains


def port_index(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def chain_lengths(record, block_record):
    """Length of each chain from scan_in[i] to scan_out[i], by i."""
    lengths = {}
    block = {}
    if block_record:
        for chain in read_record(block_record):
            block[port_index(chain["start"])] = chain["length"]
    blocks_seen = set()
    entered = {}
    for chain in read_record(record):
        index = port_index(chain["start"])
        start = re.fullmatch(r"(\w+)/scan_out\[(\d+)\]", chain["start"])
        end = re.fullmatch(r"(\w+)/scan_in\[(\d+)\]", chain["end"])
        if start:
            # A segment that leaves a block: the block's chain comes first.
            index = port_index(chain["end"])
            if index is None:
                fail(f"chain from {chain['start']} ends at {chain['end']}, not at a scan_out port")
            through = (start.group(1), int(start.group(2)))
        elif index is None:
            fail(f"chain starts at {chain['start']}, not at a scan_in port")
        elif end:
            through = (end.group(1), int(end.group(2)))
        elif port_index(chain["end"]) == index:
            through = None
        else:
            fail(f"chain from {chain['start']} ends at {chain['end']}")
        if through:
            if not block:
                fail(f"chain {index} passes {through[0]} but no block record is given")
            if entered.get(index, through) != through:
                fail(f"chain {index} enters {entered[index]} and leaves {through}")
            entered[index] = through
            blocks_seen.add(through)
        lengths[index] = lengths.get(index, 0) + chain["length"]
    for index, (name, chain) in entered.items():
        lengths[index] += block[chain]
    # The lanes' other chains run straight from the top's ports (chain 4N + k
    # into lane N's chain k).
    for name in sorted({name for name, _ in blocks_seen}):
        lane = int(re.search(r"(\d+)$", name).group(1))
        for chain, length in block.items():
            index = 4 * lane + chain
            if index not in lengths:
                lengths[index] = length
    return lengths


def read_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def clock_gate_models(netlists):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(ICGx\w+)\s", open(netlist).read(), re.M))
    models = []
    for name in sorted(names):
        models.append(f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
    return "\n".join(models)


def testbench(top, ports, lengths):
    width = max(lengths) + 1
    generator = random.Random(2027)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;"]
    connections = []
    for name, (direction, bus) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name.endswith("clk"):
            connections.append(f".{name}(clock)")
        elif name.endswith("_rst_n") or name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    cycles = max(lengths.values()) + TRAILER
    for index, length in sorted(lengths.items()):
        bits = "".join(generator.choice("01") for _ in range(TRAILER))
        lines.append(f"  localparam int length_{index} = {length};")
        lines.append(f"  localparam bit [0:{TRAILER - 1}] pattern_{index} = {TRAILER}'b{bits};")
        lines.append(f"  int errors_{index} = 0;")
    half = PERIOD_NS / 2
    lines.append("  int cycle;")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle <= {cycles}; cycle++) begin")
    for index, length in sorted(lengths.items()):
        lines.append(f"      if (cycle >= length_{index} && cycle < length_{index} + {TRAILER} && "
                     f"scan_out[{index}] !== pattern_{index}[cycle - length_{index}]) errors_{index}++;")
        lines.append(f"      scan_in[{index}] = cycle < {TRAILER} ? pattern_{index}[cycle] : 1'b0;")
    lines.append(f"      #{half} clock = 1'b1;")
    lines.append(f"      #{half} clock = 1'b0;")
    lines.append("    end")
    for index, length in sorted(lengths.items()):
        lines.append(f"    if (errors_{index} == 0) $display(\"CHAIN {index} PASS %0d flops\", length_{index});")
        lines.append(f"    else $display(\"CHAIN {index} FAIL %0d of {TRAILER} bits wrong after %0d shifts\", "
                     f"errors_{index}, length_{index});")
    checks = " + ".join(f"errors_{index}" for index in sorted(lengths))
    lines.append(f"    if ({checks} != 0) $error(\"scan shift failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--block-record")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.liberty + args.model:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    lengths = chain_lengths(args.record, args.block_record)
    ports = read_ports(args.netlist[-1], args.top)
    expected = {index for index in range(len(lengths))}
    if set(lengths) != expected:
        fail(f"chains {sorted(expected - set(lengths))} have no record")

    # CELL MODELS
    cells = os.path.join(args.work, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {lib};" for lib in args.liberty)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models not written: {result.stderr.strip()[-400:]}")
    gates = os.path.join(args.work, "clock_gates.v")
    open(gates, "w").write(clock_gate_models(args.netlist))

    # TESTBENCH
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    open(bench, "w").write(testbench(args.top, ports, lengths))
    files = os.path.join(args.work, "files.f")
    open(files, "w").write("\n".join([cells, gates] + args.model + args.netlist + [bench]) + "\n")

    # SIMULATION
    log = os.path.join(args.work, "simulation.log")
    command = args.sim.split() + ["-f", files, "--top", "scan_shift_tb"]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True)
    text = open(log).read()
    passed = re.findall(r"^CHAIN (\d+) PASS (\d+) flops", text, re.M)
    failed = re.findall(r"^CHAIN (\d+) FAIL (.*)$", text, re.M)
    for index, message in failed:
        print(f"chain {index}: FAIL {message}")
    for index, count in passed:
        print(f"chain {index}: PASS, {count} flops")
    if result.returncode != 0 or failed or len(passed) != len(lengths):
        fail(f"{len(passed)} of {len(lengths)} chains passed; simulator exit {result.returncode}, see {log}")
    print(f"SCAN SHIFT PASS: {len(passed)} chains")


if __name__ == "__main__":
    main()
