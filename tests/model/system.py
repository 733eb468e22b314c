import multiprocessing
import os
from dataclasses import dataclass, field

import numerics

COORD_LIMIT = 1 << 27


@dataclass
class Atom:
    id: int
    x: int
    y: int
    z: int
    type: int = 0
    charge: int = 0
    sent_cell: int = None

    @property
    def position(self):
        return (self.x, self.y, self.z)


@dataclass
class System:
    grid: tuple = (3, 3, 3)
    cell: tuple = (1 << 23, 1 << 23, 1 << 23)
    rc2: int = 1 << 46
    beta: str = "0.3"
    scale14: tuple = ("0.5", "0.8333333333333334")
    types: list = field(default_factory=lambda: [("0.1521", "3.1507")])
    atoms: list = field(default_factory=list)
    pairs: list = field(default_factory=list)

    @property
    def box(self):
        return tuple(n * e for n, e in zip(self.grid, self.cell))

    def cell_of(self, atom):
        return tuple(c // e for c, e in zip(atom.position, self.cell))

    def sent_in(self, atom):
        if atom.sent_cell is not None:
            return atom.sent_cell
        return self.cell_index(self.cell_of(atom))

    def cell_index(self, cell):
        nx, ny, _ = self.grid
        return cell[0] + nx * (cell[1] + ny * cell[2])

    def text(self):
        lines = ["sdm-system 1"]
        lines.append("grid %d %d %d" % tuple(self.grid))
        lines.append("cell %d %d %d" % tuple(self.cell))
        lines.append("cutoff %d" % self.rc2)
        lines.append("ewald %s" % self.beta)
        lines.append("scale14 %s %s" % tuple(self.scale14))
        lines.append("types %d" % len(self.types))
        for index, (epsilon, sigma) in enumerate(self.types):
            lines.append("lj %d %s %s" % (index, epsilon, sigma))
        lines.append("atoms %d" % len(self.atoms))
        for a in self.atoms:
            line = "atom %d %d %d %d %d %d" % (a.id, a.x, a.y, a.z, a.type, a.charge)
            if a.sent_cell is not None:
                line += " %d" % a.sent_cell
            lines.append(line)
        lines.append("pairs %d" % len(self.pairs))
        for first, second, pair_class in self.pairs:
            lines.append("pair %d %d %d" % (first, second, pair_class))
        return "\n".join(lines) + "\n"

    def write(self, path):
        with open(path, "w") as out:
            out.write(self.text())
        return path

    def cell_order(self):
        """atoms sorted into cell order, then by ascending ID"""
        return sorted(self.atoms, key=lambda a: (self.sent_in(a), a.id))

    def classes(self):
        table = {}
        for first, second, pair_class in self.pairs:
            table[(first, second)] = pair_class
            table[(second, first)] = pair_class
        return table


def read_system(path):
    with open(path) as source:
        words = [line.split() for line in source
                 if line.strip() and not line.startswith("#")]
    if words[0] != ["sdm-system", "1"]:
        raise ValueError("not a system file: %s" % path)
    rows = iter(words[1:])

    def take(key, count):
        row = next(rows)
        if row[0] != key or len(row) != count + 1:
            raise ValueError("expected %s, got %s" % (key, " ".join(row)))
        return row[1:]

    system = System()
    system.grid = tuple(int(v) for v in take("grid", 3))
    system.cell = tuple(int(v) for v in take("cell", 3))
    system.rc2 = int(take("cutoff", 1)[0])
    system.beta = take("ewald", 1)[0]
    system.scale14 = tuple(take("scale14", 2))
    system.types = []
    for _ in range(int(take("types", 1)[0])):
        _, epsilon, sigma = take("lj", 3)
        system.types.append((epsilon, sigma))
    system.atoms = []
    for _ in range(int(take("atoms", 1)[0])):
        row = next(rows)
        if row[0] != "atom" or len(row) not in (7, 8):
            raise ValueError("expected atom, got %s" % " ".join(row))
        system.atoms.append(Atom(*(int(v) for v in row[1:])))
    system.pairs = []
    for _ in range(int(take("pairs", 1)[0])):
        system.pairs.append(tuple(int(v) for v in take("pair", 3)))
    return system


@dataclass
class Forces:
    shift: int
    flags: int
    ids: list
    forces: list

    def text(self):
        lines = ["sdm-forces 1", "shift %d" % self.shift, "flags %x" % self.flags,
                 "atoms %d" % len(self.ids)]
        for atom_id, (fx, fy, fz) in zip(self.ids, self.forces):
            lines.append("force %d %d %d %d" % (atom_id, fx, fy, fz))
        return "\n".join(lines) + "\n"

    def by_id(self):
        return dict(zip(self.ids, self.forces))


def parse_forces(text):
    words = [line.split() for line in text.splitlines()
             if line.strip() and not line.startswith("#")]
    if words[0] != ["sdm-forces", "1"]:
        raise ValueError("not a force file")
    if words[1][0] != "shift" or words[2][0] != "flags" or words[3][0] != "atoms":
        raise ValueError("bad force file header")
    shift = int(words[1][1])
    flags = int(words[2][1], 16)
    count = int(words[3][1])
    rows = words[4:]
    if len(rows) != count:
        raise ValueError("force file holds %d lines, header says %d" % (len(rows), count))
    ids, forces = [], []
    for row in rows:
        if row[0] != "force" or len(row) != 5:
            raise ValueError("bad force line: %s" % " ".join(row))
        ids.append(int(row[1]))
        forces.append(tuple(int(v) for v in row[2:]))
    return Forces(shift, flags, ids, forces)


def read_forces(path):
    with open(path) as source:
        return parse_forces(source.read())


# brute-force minimum image

def minimum_image(delta, box):
    delta %= box
    return delta - box if 2 * delta >= box else delta


def candidate_pairs(system, home_cells=None):
    """every pair (i, j) with i < j in cell order of atoms in adjacent cells

    The displacement carries the periodic shift of the cell pair. The grid is at
    least 3, so two cells are adjacent through one offset only.
    """
    box = system.box
    grid = system.grid
    atoms = system.cell_order()

    bins = {}
    for index, atom in enumerate(atoms):
        bins.setdefault(system.cell_of(atom), []).append((index, atom.x, atom.y, atom.z))
    offsets = [(i, j, k) for i in (-1, 0, 1) for j in (-1, 0, 1) for k in (-1, 0, 1)]

    for cell, members in bins.items():
        if home_cells is not None and cell not in home_cells:
            continue
        for offset in offsets:
            raw = [c + o for c, o in zip(cell, offset)]
            other = tuple(r % n for r, n in zip(raw, grid))
            partners = bins.get(other)
            if not partners:
                continue
            sx, sy, sz = ((r // n) * b for r, n, b in zip(raw, grid, box))
            for i, xi, yi, zi in members:
                for j, xj, yj, zj in partners:
                    if j > i:
                        yield i, j, (xj + sx - xi, yj + sy - yi, zj + sz - zi)


def neighbour_pairs(system, home_cells=None):
    """every pair (i, j) with i < j in cell order whose minimum-image displacement is in range

    RC2 is at most the squared cell edge, so an in-range pair lies in adjacent cells
    and its displacement across the wrap is the minimum image.
    """
    rc2 = system.rc2
    for i, j, d in candidate_pairs(system, home_cells):
        if d[0] * d[0] + d[1] * d[1] + d[2] * d[2] < rc2:
            yield i, j, d


def all_pairs(system):
    """the same pairs by minimum image over every pair of atoms, for small systems"""
    atoms = system.cell_order()
    box = system.box
    for i in range(len(atoms)):
        for j in range(i + 1, len(atoms)):
            d = tuple(minimum_image(b - a, n)
                      for a, b, n in zip(atoms[i].position, atoms[j].position, box))
            if d[0] * d[0] + d[1] * d[1] + d[2] * d[2] < system.rc2:
                yield i, j, d


def sweep_pairs(system):
    """the candidates of candidate_pairs, each with d from the atom whose half shell holds the other

    The sweep forms d so, and the one's complement magnitude of the filter bound depends on its sign.
    """
    atoms = system.cell_order()
    for i, j, d in candidate_pairs(system):
        offset = [(b - a + 1) % n - 1 for a, b, n in
                  zip(system.cell_of(atoms[i]), system.cell_of(atoms[j]), system.grid)]
        if (offset[2], offset[1], offset[0]) < (0, 0, 0):
            yield j, i, tuple(-c for c in d)
        else:
            yield i, j, d


def filter_counts(system, filter_rc2):
    """candidates, and candidates that pass the filter bound and the class codes"""
    atoms = system.cell_order()
    classes = system.classes()
    candidates = passed = 0
    for i, j, d in sweep_pairs(system):
        candidates += 1
        if not numerics.filter_bound_passes(d, filter_rc2):
            continue
        home, partner = atoms[i], atoms[j]
        if abs(partner.id - home.id) <= 32 and classes.get((home.id, partner.id)) == numerics.EXCLUDED:
            continue
        passed += 1
    return candidates, passed


def partial_sums(system, setup, lj, home_cells):
    atoms = system.cell_order()
    classes = system.classes()
    flags = numerics.Flags()
    sums = {}
    counts = {"in_range": 0, "excluded": 0, "scaled14": 0}
    for i, j, d in neighbour_pairs(system, home_cells):
        home, partner = atoms[i], atoms[j]
        pair_class = classes.get((home.id, partner.id), numerics.NORMAL)
        c12, c6 = lj.get(32 * home.type + partner.type, (0, 0))
        c = numerics.pair(setup, d, c12, c6, home.charge * partner.charge, pair_class, flags)
        first = sums.setdefault(i, [0, 0, 0])
        second = sums.setdefault(j, [0, 0, 0])
        for axis in range(3):
            first[axis] -= c[axis]
            second[axis] += c[axis]
        if pair_class == numerics.EXCLUDED:
            counts["excluded"] += 1
        else:
            counts["in_range"] += 1
            counts["scaled14"] += pair_class == numerics.SCALED14
    return sums, flags.value, counts


def _partial_job(arguments):
    return partial_sums(*arguments)


def brute_force(system, setup, lj, flags, jobs=None):
    """exact forces by the pair function over all minimum-image pairs, in cell order

    lj maps 32 type_i + type_j to the binary32 words of C12 and C6.
    """
    atoms = system.cell_order()
    cells = sorted({system.cell_of(a) for a in atoms})
    jobs = jobs or int(os.environ.get("SDM_TEST_JOBS", "3"))
    groups = [set(cells[k::jobs]) for k in range(jobs)]
    arguments = [(system, setup, dict(lj), group) for group in groups if group]
    if len(arguments) > 1 and len(atoms) > 300:
        with multiprocessing.get_context("fork").Pool(len(arguments)) as pool:
            results = pool.map(_partial_job, arguments)
    else:
        results = [partial_sums(system, setup, lj, None)]

    sums = [[0, 0, 0] for _ in atoms]
    counts = {"in_range": 0, "excluded": 0, "scaled14": 0}
    for partial, partial_flags, partial_counts in results:
        for index, values in partial.items():
            for axis in range(3):
                sums[index][axis] += values[axis]
        flags.set(partial_flags)
        for key, value in partial_counts.items():
            counts[key] += value

    limit = 1 << (numerics.SUM_BITS - 1)
    for total in sums:
        for value in total:
            assert -limit <= value < limit, "36-bit sum wrapped"
    forces = [tuple(numerics.saturate_output(v, flags) for v in total) for total in sums]
    return Forces(setup.shift, flags.value, [a.id for a in atoms], forces), counts
