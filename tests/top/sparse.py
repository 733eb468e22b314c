#!/usr/bin/env python3
"""Write a sparse periodic system of one grid shape, with the cell edge as cutoff."""
import argparse
import random

UNIT = 1 << 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", type=int, nargs=3, required=True)
    parser.add_argument("--edge", type=int, required=True, help="cell edge, u")
    group = parser.add_mutually_exclusive_group(required=True)
    parser.add_argument("--seed", type=int, default=1)
    group.add_argument("--atoms", type=int, help="atoms placed anywhere in the box")
    group.add_argument("--per-cell", type=int, help="atoms placed in every cell")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    grid, edge = options.grid, options.edge
    if any(n < 3 or n > 8 for n in grid):
        parser.error("each axis needs 3 to 8 cells")
    box = [n * edge for n in grid]
    rng = random.Random(options.seed)

    # atoms keep 2 Angstrom apart across the periodic faces, about the spacing of water at its density
    spacing = 2.0 * UNIT
    placed = []

    def clear(position):
        for other in placed:
            square = 0.0
            for axis in range(3):
                delta = abs(position[axis] - other[axis])
                delta = min(delta, box[axis] - delta)
                square += delta * delta
            if square < spacing * spacing:
                return False
        return True

    def place(low, high):
        for _ in range(10000):
            position = [rng.randrange(low[axis], high[axis]) for axis in range(3)]
            if clear(position):
                placed.append(position)
                return
        raise SystemExit("sparse.py: no room for another atom")

    if options.atoms is not None:
        for _ in range(options.atoms):
            place([0, 0, 0], box)
    else:
        for z in range(grid[2]):
            for y in range(grid[1]):
                for x in range(grid[0]):
                    low = [x * edge, y * edge, z * edge]
                    for _ in range(options.per_cell):
                        place(low, [low[axis] + edge for axis in range(3)])

    # beta times the cutoff is 3.12, as in the generated systems
    beta = 3.123 / (edge / UNIT)
    lines = ["sdm-system 1",
             "# written by tests/top/sparse.py " + " ".join(
                 [f"--grid {grid[0]} {grid[1]} {grid[2]}", f"--edge {edge}", f"--seed {options.seed}",
                  f"--atoms {options.atoms}" if options.atoms is not None else f"--per-cell {options.per_cell}"]),
             f"grid {grid[0]} {grid[1]} {grid[2]}",
             f"cell {edge} {edge} {edge}",
             f"cutoff {edge * edge}",
             f"ewald {beta:.17g}",
             "scale14 0.5 0.83333333333333337",
             "types 1",
             "lj 0 0.1 2.0",
             f"atoms {len(placed)}"]
    for number, (x, y, z) in enumerate(placed):
        charge = -1708 if number % 2 == 0 else 1708
        lines.append(f"atom {number} {x} {y} {z} 0 {charge}")
    lines.append("pairs 0")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
