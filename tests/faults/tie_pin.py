#!/usr/bin/env python3
# Deliberate test bug: ties one pin of one instance of a netlist to a constant, rewriting the file.
import argparse
import os
import re
import sys


def chain_flop(definition, chain, position):
    current = None
    with open(definition) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                current = int(words[1])
            elif current == chain and len(words) == 4 and words[0] == str(position) and words[2] == "flop":
                return words[3].replace("\\", "")
    sys.exit(f"tie_pin: no flop at position {position} of chain {chain} in {definition}")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("pin")
parser.add_argument("value", choices=["0", "1"])
where = parser.add_mutually_exclusive_group(required=True)
where.add_argument("--instance")
where.add_argument("--chain", nargs=3, metavar=("DEFINITION", "CHAIN", "POSITION"),
                   help="the scan flop at POSITION of CHAIN in the chain definition")
arguments = parser.parse_args()
name = arguments.instance or chain_flop(arguments.chain[0], int(arguments.chain[1]), int(arguments.chain[2]))

with open(arguments.netlist) as handle:
    text = handle.read()

# An instance name that is not a plain identifier is escaped and ends in a space.
label = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
found = re.search(r"\s" + re.escape(label) + r"\s*\((.*?)\);", text, re.DOTALL)
if not found:
    sys.exit(f"tie_pin: no instance {name} in {arguments.netlist}")
connections, count = re.subn(r"\." + arguments.pin + r"\([^()]*\)", f".{arguments.pin}(1'b{arguments.value})", found.group(1))
if count != 1:
    sys.exit(f"tie_pin: {name} has {count} pins {arguments.pin}")
text = text[:found.start(1)] + connections + text[found.end(1):]

# The file is written beside the original and renamed over it, so a linked original is never written.
with open(arguments.netlist + ".fault", "w") as out:
    out.write(text)
os.replace(arguments.netlist + ".fault", arguments.netlist)
print(f"tie_pin: {name} pin {arguments.pin} tied to {arguments.value} in {arguments.netlist}")
