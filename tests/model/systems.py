import math
import random

import numerics
from numerics import EXCLUDED, SCALED14
from system import COORD_LIMIT, Atom, System

ANGSTROM = 1 << 20
CHARGE_UNIT = 4096

WATER_TYPES = [("0.1521", "3.1507"), ("0.0", "0.0")]
ION_TYPES = [("0.0469", "2.43"), ("0.15", "4.04")]
CHAIN_TYPES = [("0.066", "2.6"), ("0.03", "2.2"), ("0.2", "2.4"), ("0.25", "2.5")]


def charge(e):
    return round(e * CHARGE_UNIT)


def units(angstrom):
    return round(angstrom * ANGSTROM)


def ewald_beta(cutoff, tolerance=1e-5):
    """beta with erfc(beta rc) = tolerance, by bisection"""
    low, high = 0.0, 10.0
    for _ in range(60):
        mid = 0.5 * (low + high)
        if math.erfc(mid * cutoff) > tolerance:
            low = mid
        else:
            high = mid
    return "%.6f" % high


def cubic(grid, edge_angstrom, cutoff_angstrom=None):
    edge = units(edge_angstrom)
    cutoff = units(cutoff_angstrom) if cutoff_angstrom else edge
    system = System()
    system.grid = tuple(grid)
    system.cell = (edge, edge, edge)
    system.rc2 = cutoff * cutoff
    system.beta = ewald_beta(cutoff / ANGSTROM)
    return system


def wrap(position, box):
    return tuple(int(c) % b for c, b in zip(position, box))


def rotation(rnd):
    """random rotation matrix from a unit quaternion"""
    while True:
        q = [rnd.gauss(0, 1) for _ in range(4)]
        norm = math.sqrt(sum(v * v for v in q))
        if norm > 1e-6:
            break
    w, x, y, z = (v / norm for v in q)
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ]


def rotate(matrix, vector):
    return [sum(matrix[i][k] * vector[k] for k in range(3)) for i in range(3)]


def solvent(seed=1, grid=(3, 3, 3), edge=7.0, spacing=3.1):
    """TIP3P-like water on a jittered lattice, molecules exclude their own atoms"""
    rnd = random.Random(seed)
    system = cubic(grid, edge)
    system.types = list(WATER_TYPES)
    box = system.box
    bond = 0.9572
    angle = math.radians(104.52)
    shape = [(0.0, 0.0, 0.0),
             (bond, 0.0, 0.0),
             (bond * math.cos(angle), bond * math.sin(angle), 0.0)]
    per_axis = [int(n * edge / spacing) for n in grid]
    step = [n * edge / count for n, count in zip(grid, per_axis)]
    next_id = 0
    for i in range(per_axis[0]):
        for j in range(per_axis[1]):
            for k in range(per_axis[2]):
                centre = [(index + 0.5) * s + rnd.uniform(-0.25, 0.25)
                          for index, s in zip((i, j, k), step)]
                matrix = rotation(rnd)
                ids = []
                for site, offset in enumerate(shape):
                    where = [c + v for c, v in zip(centre, rotate(matrix, offset))]
                    position = wrap([units(v) for v in where], box)
                    system.atoms.append(Atom(next_id, *position, 0 if site == 0 else 1,
                                             charge(-0.834) if site == 0 else charge(0.417)))
                    ids.append(next_id)
                    next_id += 1
                system.pairs += [(ids[0], ids[1], EXCLUDED), (ids[0], ids[2], EXCLUDED),
                                 (ids[1], ids[2], EXCLUDED)]
    return system


class Placer:
    """positions in angstrom kept a minimum distance apart under the minimum image"""

    def __init__(self, box, separation):
        self.box = box
        self.separation = separation
        self.bins = {}
        self.size = [b / max(1, int(b // separation)) for b in box]
        self.counts = [max(1, int(b // separation)) for b in box]

    def key(self, point):
        return tuple(int(p // s) % n for p, s, n in zip(point, self.size, self.counts))

    def fits(self, point, ignore=()):
        centre = self.key(point)
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for k in (-1, 0, 1):
                    near = tuple((c + o) % n for c, o, n in zip(centre, (i, j, k), self.counts))
                    for index, other in self.bins.get(near, ()):
                        if index in ignore:
                            continue
                        d2 = 0.0
                        for p, o, length in zip(point, other, self.box):
                            delta = (p - o) % length
                            delta = min(delta, length - delta)
                            d2 += delta * delta
                        if d2 < self.separation ** 2:
                            return False
        return True

    def add(self, point, index):
        point = [p % b for p, b in zip(point, self.box)]
        self.bins.setdefault(self.key(point), []).append((index, point))
        return point


def full_cells(seed=2, grid=(3, 3, 3), edge=8.0, cutoff=7.0, full=9, sparse=12):
    """the first cells in cell order hold 64 atoms each, the rest hold a few"""
    rnd = random.Random(seed)
    system = cubic(grid, edge, cutoff)
    system.types = [("0.1", "1.8"), ("0.1", "2.0"), ("0.2", "2.2")]
    placer = Placer([n * edge for n in grid], 1.6)
    cells = [(x, y, z) for z in range(grid[2]) for y in range(grid[1]) for x in range(grid[0])]
    next_id = 0
    for index, cell in enumerate(cells):
        count = 64 if index < full else sparse
        placed = 0
        while placed < count:
            point = [(c + rnd.random()) * edge for c in cell]
            if not placer.fits(point):
                continue
            placer.add(point, next_id)
            kind = rnd.randrange(3)
            q = (charge(1.0), charge(-1.0), charge(rnd.uniform(-0.5, 0.5)))[kind]
            position = [min(units(v), (c + 1) * units(edge) - 1) for v, c in zip(point, cell)]
            system.atoms.append(Atom(next_id, *position, kind, q))
            next_id += 1
            placed += 1
    rnd.shuffle(system.atoms)
    return system


def cutoff_charges(seed=3, grid=(6, 6, 6)):
    """isolated ion pairs at r2 = RC2 - 1, RC2 and just beyond, in many directions"""
    rnd = random.Random(seed)
    a = units(4.9) + 12345
    b = units(5.1) + 777
    rc2 = a * a + b * b + 1
    rc = math.isqrt(rc2) + 1

    # sites two cells apart are more than a cutoff apart, wrap included
    edge = COORD_LIMIT // grid[0]
    assert edge >= 3 * rc
    system = System()
    system.grid = tuple(grid)
    system.cell = (edge, edge, edge)
    system.rc2 = rc2
    system.beta = ewald_beta(rc / ANGSTROM)
    system.types = list(ION_TYPES)
    box = system.box

    displacements = []
    for extra in (0, 1):
        for order in ((0, 1, 2), (1, 2, 0), (2, 0, 1)):
            for signs in ((1, 1, 1), (-1, -1, -1)):
                base = (a, b, extra)
                displacements.append(tuple(s * base[order.index(axis)]
                                           for axis, s in enumerate(signs)))
    displacements += [(-a, b, -1), (a, -1, -b), (2, -a, b)]
    for axis in range(3):
        for length in (math.isqrt(rc2 - 1), math.isqrt(rc2 - 1) + 1):
            for sign in (1, -1):
                d = [0, 0, 0]
                d[axis] = sign * length
                displacements.append(tuple(d))

    sites = [(x, y, z) for z in range(0, grid[2], 2) for y in range(0, grid[1], 2)
             for x in range(0, grid[0], 2)]
    assert len(displacements) <= len(sites)
    rnd.shuffle(sites)
    for index, (d, site) in enumerate(zip(displacements, sites)):
        start = [s * edge + rnd.randrange(edge) for s in site]
        sign = rnd.choice((1, -1))
        system.atoms.append(Atom(2 * index, *wrap(start, box), 0, sign * charge(1.0)))
        system.atoms.append(Atom(2 * index + 1, *wrap([c + v for c, v in zip(start, d)], box),
                                 1, -sign * charge(1.0)))
    return system


def chain_exclusions(seed=4, grid=(3, 4, 3), edge=7.0, chains=20, length=12):
    """bonded chains that straddle cell borders and the wrap, with far partners"""
    rnd = random.Random(seed)
    system = cubic(grid, edge)
    system.types = list(CHAIN_TYPES)
    box = [n * edge for n in grid]
    placer = Placer(box, 2.6)
    bond = 1.53
    next_id = 0
    links = []
    chain_ids = []
    while len(chain_ids) < chains:
        # start near a cell corner so that the chain crosses borders
        point = [rnd.randrange(n) * edge + rnd.uniform(-1.0, 1.0) for n in grid]
        if not placer.fits(point):
            continue
        points = [point]
        while len(points) < length:
            for _ in range(200):
                direction = [rnd.gauss(0, 1) for _ in range(3)]
                norm = math.sqrt(sum(v * v for v in direction))
                trial = [p + bond * v / norm for p, v in zip(points[-1], direction)]
                if not placer.fits(trial, ignore={next_id + len(points) - 1}):
                    continue
                if len(points) >= 2 and sum((p - q) ** 2 for p, q in zip(trial, points[-2])) < 2.5 ** 2:
                    continue
                if all(sum((p - q) ** 2 for p, q in zip(trial, other)) >= 2.6 ** 2
                       for other in points[:-2]):
                    break
            else:
                break
            placer.add(points[-1], next_id + len(points) - 1)
            points.append(trial)
        if len(points) < length:
            # dead end: drop the atoms of this chain from the placer
            for cell in placer.bins.values():
                cell[:] = [entry for entry in cell if entry[0] < next_id]
            continue
        placer.add(points[-1], next_id + length - 1)
        ids = list(range(next_id, next_id + length))
        for atom_id, where in zip(ids, points):
            system.atoms.append(Atom(atom_id, *wrap([units(v) for v in where], system.box),
                                     rnd.randrange(len(CHAIN_TYPES)),
                                     charge(rnd.uniform(-0.6, 0.6))))
        for i in range(length):
            for j, pair_class in ((i + 1, EXCLUDED), (i + 2, EXCLUDED), (i + 3, SCALED14)):
                if j < length:
                    links.append((ids[i], ids[j], pair_class))
        chain_ids.append(ids)
        next_id += length + rnd.randrange(0, 40)

    # far partners between chains, one atom with exactly sixteen
    taken = {tuple(sorted(link[:2])) for link in links}
    far_count = {}

    def link(first, second, pair_class):
        key = tuple(sorted((first, second)))
        if first == second or key in taken:
            return False
        if abs(first - second) > 32:
            if far_count.get(first, 0) >= 16 or far_count.get(second, 0) >= 16:
                return False
            far_count[first] = far_count.get(first, 0) + 1
            far_count[second] = far_count.get(second, 0) + 1
        taken.add(key)
        links.append((first, second, pair_class))
        return True

    ids = sorted(a.id for a in system.atoms)
    hub = ids[len(ids) // 2]
    for other in sorted(ids, key=lambda i: abs(i - hub), reverse=True):
        if far_count.get(hub, 0) >= 16:
            break
        link(hub, other, SCALED14 if far_count.get(hub, 0) % 2 else EXCLUDED)
    for _ in range(80):
        first, second = rnd.sample(ids, 2)
        if abs(first - second) > 32:
            link(first, second, rnd.choice((EXCLUDED, SCALED14)))

    # offsets of exactly 32 and 33 sit at the edge of the class codes
    present = set(ids)
    for atom_id in ids[::5]:
        for offset, pair_class in ((32, SCALED14), (33, EXCLUDED), (-32, EXCLUDED), (-33, SCALED14)):
            if atom_id + offset in present:
                link(atom_id, atom_id + offset, pair_class)
    system.pairs = links
    rnd.shuffle(system.atoms)
    return system


def face_wrap(seed=5, grid=(3, 4, 5), edges=(7.0, 7.5, 8.0), cutoff=7.0, count=300):
    """atoms within a few angstrom of every face, edge and corner of a box with unequal cells"""
    rnd = random.Random(seed)
    system = System()
    system.grid = tuple(grid)
    system.cell = tuple(units(e) for e in edges)
    rc = units(cutoff)
    system.rc2 = rc * rc
    system.beta = ewald_beta(cutoff)
    system.types = [("0.0469", "2.43"), ("0.1", "2.6"), ("0.1521", "2.9")]
    box = [n * e for n, e in zip(grid, edges)]
    placer = Placer(box, 3.0)
    while len(system.atoms) < count:
        point = []
        for length in box:
            if rnd.random() < 0.7:
                offset = rnd.uniform(0, 2.5)
                point.append(offset if rnd.random() < 0.5 else length - offset)
            else:
                point.append(rnd.uniform(0, length))
        if not placer.fits(point):
            continue
        point = placer.add(point, len(system.atoms))
        kind = rnd.randrange(3)
        system.atoms.append(Atom(3 * len(system.atoms) + 1,
                                 *wrap([units(v) for v in point], system.box),
                                 kind, charge(rnd.uniform(-1.0, 1.0))))
    return system


def near_cutoff(seed=6, grid=(3, 3, 3), edge=8.0, per_axis=6):
    """a jittered lattice whose (2, 1, 0) neighbours sit within a filter step of the cutoff"""
    rnd = random.Random(seed)
    system = cubic(grid, edge)
    system.types = [("0.05", "2.0")]
    rc = math.isqrt(system.rc2)
    spacing = rc / math.sqrt(5)
    box = system.box
    jitter = 3 << 15
    next_id = 0
    for i in range(per_axis):
        for j in range(per_axis):
            for k in range(per_axis):
                point = [int(index * spacing) + rnd.randrange(-jitter, jitter + 1)
                         for index in (i, j, k)]
                system.atoms.append(Atom(next_id, *wrap(point, box), 0,
                                         rnd.choice((-1, 1)) * charge(0.3)))
                next_id += 1
    return system


def worst_case():
    """one atom at a cell centre with every other atom in range, all pushing it towards -x"""
    edge = 1 << 24
    system = System()
    system.cell = (edge, edge, edge)
    system.rc2 = edge * edge
    system.types = [("0.0", "1.0")]
    centre = 3 * edge // 2
    step = units(0.25)
    gap = units(0.01)
    ahead = units(0.2)
    home = Atom(5000, centre, centre, centre, 0, charge(1.0))
    system.atoms = [home]
    next_id = 0
    for oz in (-1, 0, 1):
        for oy in (-1, 0, 1):
            for ox in (-1, 0, 1):
                count = 63 if (ox, oy, oz) == (0, 0, 0) else 64
                for k in range(count):
                    lattice = (k % 4, k // 4 % 4, k // 16)
                    position = []
                    for axis, (o, index) in enumerate(zip((ox, oy, oz), lattice)):
                        if o > 0:
                            position.append(centre + edge // 2 + gap + index * step)
                        elif o < 0:
                            position.append(centre - edge // 2 - 1 - gap - index * step)
                        else:
                            position.append(centre + ahead + index * step)
                    sign = 1 if position[0] > centre else -1
                    system.atoms.append(Atom(next_id, *position, 0, sign * charge(1.0)))
                    next_id += 1
    return system, home


def pushed_atom():
    """an atom whose partners add up past the 32-bit output without any saturated term"""
    edge = 1 << 23
    system = System()
    system.cell = (edge, edge, edge)
    system.rc2 = edge * edge
    system.types = [("0.1", "2.0"), ("0.1", "2.0")]
    home = Atom(9000, 3 * edge // 2, edge, edge, 0, 0)
    system.atoms = [home]
    next_id = 0
    for fx in (0.46, 0.5, 0.54):
        for fy in range(-4, 5):
            for fz in range(-4, 5):
                d = (round(fx * edge), round(0.135 * fy * edge), round(0.135 * fz * edge))
                system.atoms.append(Atom(next_id, *(h + v for h, v in zip(home.position, d)), 1, 0))
                next_id += 1
    return system, home


def filter_edge(seed=7, grid=(6, 6, 6), pairs_per_cell=1):
    """pairs whose filter bound is exactly FILTER_RC2 - 1, just inside or outside the cutoff"""
    rnd = random.Random(seed)

    # a = coarse |d| on every axis and the bound of numerics.filter_bound_passes is M = FILTER_RC2 - 1
    # with RC2 = M 2^30 + 1. A pair inside the cutoff reaches it only when no partial product is left
    # out, so there every a is a multiple of 2^k with 2k >= FILTER_DROP and d = a 2^FILTER_SHIFT >= 0.
    # A pair outside may have any a whose truncated squares reach M, and |d| at the top of its coarse step.
    k = (numerics.FILTER_DROP + 1) // 2
    sum_of_squares = 9
    target = sum_of_squares << (2 * k + numerics.FILTER_SCALE)
    limit = math.isqrt(target >> numerics.FILTER_SCALE) + 1
    square = [numerics.filter_square(a) << numerics.FILTER_SCALE for a in range(limit)]
    by_square = {}
    for c in range(limit):
        by_square.setdefault(square[c], []).append(c)
    steps = range(1 << (numerics.FILTER_BITS - k))
    inside_triples = [(a << k, b << k, c << k) for a in steps for b in steps for c in steps
                      if a * a + b * b + c * c == sum_of_squares]
    outside_triples = [(a, b, c) for a in range(limit) for b in range(limit)
                       for c in by_square.get(target - square[a] - square[b], [])]
    system = System()
    system.grid = tuple(grid)
    edge = COORD_LIMIT // max(grid)
    system.cell = (edge, edge, edge)
    system.rc2 = (target << 30) + 1
    rc = math.isqrt(system.rc2)
    system.beta = ewald_beta(rc / ANGSTROM)
    system.types = [("0.1", "2.5"), ("0.2", "2.8")]
    box_angstrom = [b / ANGSTROM for b in system.box]
    placer = Placer(box_angstrom, 3.0)
    next_id = 0
    for z in range(grid[2]):
        for y in range(grid[1]):
            for x in range(grid[0]):
                for _ in range(pairs_per_cell):
                    for _ in range(100):
                        outside = rnd.random() < 0.4
                        a = rnd.choice(outside_triples if outside else inside_triples)
                        order = rnd.sample(range(3), 3)
                        if outside:
                            signs = [rnd.choice((-1, 1)) for _ in range(3)]
                            d = [s * (((a[axis] + 1) << numerics.FILTER_SHIFT) - (1 if s > 0 else 0))
                                 for s, axis in zip(signs, order)]
                        else:
                            d = [a[axis] << numerics.FILTER_SHIFT for axis in order]
                        start = [(c + 0.5) * edge + rnd.randrange(-edge // 4, edge // 4)
                                 for c in (x, y, z)]
                        end = [s + v for s, v in zip(start, d)]
                        first = [v / ANGSTROM for v in start]
                        second = [v / ANGSTROM for v in end]
                        if placer.fits(first) and placer.fits(second):
                            break
                    else:
                        continue
                    placer.add(first, next_id)
                    placer.add(second, next_id + 1)
                    q = rnd.choice((-1, 1)) * charge(0.5)
                    system.atoms.append(Atom(next_id, *wrap(start, system.box), 0, q))
                    system.atoms.append(Atom(next_id + 1, *wrap(end, system.box), 1, -q))
                    next_id += 2
    return system


KINDS = {
    "solvent": solvent,
    "full_cells": full_cells,
    "cutoff_charges": cutoff_charges,
    "chain_exclusions": chain_exclusions,
    "face_wrap": face_wrap,
    "near_cutoff": near_cutoff,
    "filter_edge": filter_edge,
}
