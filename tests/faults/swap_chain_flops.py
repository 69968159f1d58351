#!/usr/bin/env python3
# Deliberate test bug: swaps two neighbouring flops of one chain in the chain definition.
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_chain_flops.py DEFINITION CHAIN POSITION")
path, chain, position = sys.argv[1], sys.argv[2], int(sys.argv[3])

with open(path) as handle:
    lines = handle.read().split("\n")
current = None
rows = {}
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["chain"]:
        current = words[1]
    elif current == chain and len(words) == 4 and words[2] == "flop" and words[0] in (str(position), str(position + 1)):
        rows[int(words[0])] = index
if len(rows) != 2:
    sys.exit(f"swap_chain_flops: chain {chain} has no flops at {position} and {position + 1} in {path}")

first, second = (lines[rows[key]].split() for key in (position, position + 1))
lines[rows[position]] = " ".join(first[:3] + second[3:])
lines[rows[position + 1]] = " ".join(second[:3] + first[3:])

# The file is written beside the original and renamed over it, so a linked original is never written.
with open(path + ".fault", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".fault", path)
print(f"swap_chain_flops: {first[3]} and {second[3]} swapped in chain {chain} of {path}")
