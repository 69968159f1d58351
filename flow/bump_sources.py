"""Print the [power] source points of signoff/rpe.toml for the bumps over the grid of flow/pdn.tcl.

Usage: python3 flow/bump_sources.py DIE_WIDTH DIE_HEIGHT
"""

import sys

BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
STRAPS = (-7.2, -2.4, 2.4, 7.2)
POINTS = (-5.0, 0.0, 5.0)

width, height = float(sys.argv[1]), float(sys.argv[2])

# M9 strap columns alternate VDD and VSS every half pitch
columns = int((width - PAD_WIDTH) / (BUMP_PITCH / 2)) + 1
first_column = (width - (columns - 1) * BUMP_PITCH / 2) / 2
rows = int((height - PAD_WIDTH) / BUMP_PITCH) + 1
first_row = (height - (rows - 1) * BUMP_PITCH) / 2

# Staggered bump array at the 50 um pitch: rows alternate VDD and VSS, and a row's bumps sit
# over its own net's columns, so no two bumps are closer than 50 um.
for net, shift, first in (("VDD", 0.0, 0), ("VSS", 0.5, 1)):
    points = []
    x0 = first_column + shift * BUMP_PITCH
    while x0 + STRAPS[-1] < width - PAD_WIDTH / 2:
        for row in range(first, rows, 2):
            y0 = first_row + row * BUMP_PITCH
            for strap in STRAPS:
                for dy in POINTS:
                    points.append(f'["M9", {x0 + strap:.2f}, {y0 + dy:.2f}]')
        x0 += BUMP_PITCH
    print(f"sources.{net} = [")
    for i in range(0, len(points), 4):
        print("  " + ", ".join(points[i:i + 4]) + ",")
    print("]")
