#!/usr/bin/env python3
# usage: equiv_netlist.py NETLIST OUT [--output PORT].. [--pin INSTANCE PIN BIT WIDTH NET]..
# Writes a copy of a flat netlist for an equivalence check that leaves the scan
# stitching out: each named output of the top module becomes an internal wire,
# and each named bit of a block's bus pin is tied back to NET.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--output", action="append", default=[])
parser.add_argument("--pin", nargs=5, action="append", default=[])
args = parser.parse_args()

text = open(args.netlist).read()


def stop(message):
    sys.exit(f"equiv_netlist.py: {message}")


# OUTPUTS
for port in args.output:
    header = re.search(r"(module\s+\w+\s*\()([^;]*?)(\);)", text, re.S)
    names = [name.strip() for name in header.group(2).split(",")]
    if port not in names:
        stop(f"{port} is not a port of {args.netlist}")
    names.remove(port)
    text = text[:header.start(2)] + ",\n    ".join(names) + text[header.end(2):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if count != 1:
        stop(f"no output declaration of {port}")

# BLOCK PINS
for instance, pin, bit, width, net in args.pin:
    block = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not block:
        stop(f"no instance {instance}")
    connection = re.search(r"\." + re.escape(pin) + r"\(\{([^}]*)\}\)", block.group(1))
    if not connection:
        stop(f"{instance}/{pin} is not a bus connection")
    nets = [name.strip() for name in connection.group(1).split(",")]
    if len(nets) != int(width):
        stop(f"{instance}/{pin} has {len(nets)} bits, not {width}")
    nets[int(width) - 1 - int(bit)] = net
    start = block.start(1) + connection.start(1)
    end = block.start(1) + connection.end(1)
    text = text[:start] + ",\n    ".join(nets) + text[end:]

open(args.out, "w").write(text)
