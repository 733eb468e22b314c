import pytest

import modelrun
import numerics as n
import system as sysfile
from catalog import KINDS


def differences(model, expected):
    found = []
    if model.ids != expected.ids:
        found.append("atom order differs")
    for atom_id, got, want in zip(model.ids, model.forces, expected.forces):
        if got != want:
            found.append("atom %d: model %s, expected %s" % (atom_id, got, want))
    if model.flags != expected.flags:
        found.append("flags %x, expected %x" % (model.flags, expected.flags))
    if model.shift != expected.shift:
        found.append("shift %d, expected %d" % (model.shift, expected.shift))
    return found


_brute = {}


def brute(prepared, kind):
    if kind not in _brute:
        path, setup_path, _, _ = prepared(kind)
        system, setup = modelrun.load(path, setup_path)
        flags = n.Flags()
        _brute[kind] = sysfile.brute_force(system, setup.numerics_setup(), setup.lj, flags)
    return _brute[kind]


@pytest.mark.parametrize("kind", KINDS)
def test_model_equals_brute_force(prepared, kind):
    _, _, forces, summary = prepared(kind)
    expected, counts = brute(prepared, kind)
    found = differences(forces, expected)
    assert not found, "%d differences, first: %s" % (len(found), found[:5])
    assert int(summary["in_range"]) == counts["in_range"]
    assert int(summary["atoms"]) == len(expected.ids)


@pytest.mark.parametrize("kind", KINDS)
def test_candidates_and_filter_counts(prepared, kind):
    path, setup_path, _, summary = prepared(kind)
    system, setup = modelrun.load(path, setup_path)
    candidates, passed = sysfile.filter_counts(system, setup.registers["FILTER_RC2"])
    assert int(summary["candidates"]) == candidates
    assert int(summary["filter_passed"]) == passed
    assert passed >= brute(prepared, kind)[1]["in_range"]


def test_filter_edge_system_reaches_the_bound(prepared):
    """pairs whose bound is FILTER_RC2 - 1 on both sides of the cutoff"""
    path, setup_path, _, _ = prepared("filter_edge")
    system, setup = modelrun.load(path, setup_path)
    limit = setup.registers["FILTER_RC2"]
    inside = outside = 0
    for _, _, d in sysfile.sweep_pairs(system):
        coarse = [n.filter_coarse(c) for c in d]
        if None not in coarse and n.filter_bound(coarse) == limit - 1:
            if sum(c * c for c in d) < system.rc2:
                inside += 1
            else:
                outside += 1
    assert inside >= 50 and outside >= 30, (inside, outside)


@pytest.mark.parametrize("kind", ["chain_exclusions", "face_wrap", "near_cutoff", "cutoff_charges",
                                  "filter_edge"])
def test_binned_pairs_equal_all_pairs(prepared, kind):
    system = sysfile.read_system(prepared(kind)[0])
    assert sorted(sysfile.neighbour_pairs(system)) == sorted(sysfile.all_pairs(system))


def test_count_check_catches_a_lost_pair(prepared):
    path, setup_path, _, summary = prepared("filter_edge")
    system, setup = modelrun.load(path, setup_path)
    _, passed = sysfile.filter_counts(system, setup.registers["FILTER_RC2"] - 1)
    assert passed != int(summary["filter_passed"])
    pairs = sorted(sysfile.neighbour_pairs(system))
    assert pairs[1:] != sorted(sysfile.all_pairs(system))


@pytest.mark.parametrize("kind", ["dense", "exclusions", "chain_exclusions", "near_cutoff",
                                  "face_wrap"])
def test_shuffle_gives_the_same_file(tools, prepared, kind):
    path, setup, _, _ = prepared(kind)
    first = open(str(path) + ".forces").read()
    for seed in (1, 2, 99, 123456):
        out = "%s.shuffle%d.forces" % (path, seed)
        modelrun.model(tools, path, setup, out, shuffle=seed)
        assert open(out).read() == first, "shuffle seed %d changed the forces" % seed


@pytest.mark.parametrize("kind", KINDS)
def test_forces_sum_to_zero(prepared, kind):
    _, _, forces, _ = prepared(kind)
    assert not forces.flags & n.OUT_SAT
    totals = [sum(f[axis] for f in forces.forces) for axis in range(3)]
    assert totals == [0, 0, 0]
    assert any(any(f) for f in forces.forces)


def class_sources(system):
    """in-range pair counts by class and by where the class comes from"""
    classes = system.classes()
    atoms = system.cell_order()
    found = {}
    for i, j, _ in sysfile.neighbour_pairs(system):
        offset = abs(atoms[i].id - atoms[j].id)
        source = "far" if offset > 32 else "edge" if offset == 32 else "code"
        key = (classes.get((atoms[i].id, atoms[j].id), n.NORMAL), source)
        found[key] = found.get(key, 0) + 1
    return found


@pytest.mark.parametrize("kind", ["exclusions", "chain_exclusions"])
def test_systems_reach_every_class_source(prepared, kind):
    system = sysfile.read_system(prepared(kind)[0])
    found = class_sources(system)
    for key in ((n.EXCLUDED, "code"), (n.SCALED14, "code"), (n.EXCLUDED, "far"),
                (n.SCALED14, "far"), (n.NORMAL, "far")):
        assert found.get(key, 0) > 0, key
    if kind == "chain_exclusions":
        assert found.get((n.EXCLUDED, "edge"), 0) > 0 and found.get((n.SCALED14, "edge"), 0) > 0
        far = {}
        for first, second, _ in system.pairs:
            if abs(first - second) > 32:
                far[first] = far.get(first, 0) + 1
                far[second] = far.get(second, 0) + 1
        assert max(far.values()) == 16


def test_full_cells_present(prepared):
    for kind in ("full64", "full_cells"):
        system = sysfile.read_system(prepared(kind)[0])
        cells = {}
        for atom in system.atoms:
            cell = system.sent_in(atom)
            cells[cell] = cells.get(cell, 0) + 1
        assert max(cells.values()) == 64, kind


def flip(value, bit):
    value = (value & 0xFFFFFFFF) ^ bit
    return value - (1 << 32) if value >> 31 else value


def corrupt(forces, index, axis, bit):
    corrupted = sysfile.parse_forces(forces.text())
    row = list(corrupted.forces[index])
    row[axis] = flip(row[axis], bit)
    corrupted.forces[index] = tuple(row)
    return corrupted


def test_comparison_catches_one_bit(prepared):
    _, _, forces, _ = prepared("dense")
    expected, _ = brute(prepared, "dense")
    assert not differences(forces, expected)
    last = len(forces.forces) - 1
    for index, axis, bit in ((0, 0, 1), (last // 2, 2, 1 << 20), (last, 1, 1 << 31)):
        assert len(differences(corrupt(forces, index, axis, bit), expected)) == 1
    corrupted = sysfile.parse_forces(forces.text())
    corrupted.flags ^= n.CLOSE_CONTACT
    assert len(differences(corrupted, expected)) == 1


def test_shuffle_check_catches_one_bit(prepared):
    path = prepared("dense")[0]
    text = open(str(path) + ".forces").read()
    lines = text.splitlines()
    words = lines[9].split()
    words[3] = str(flip(int(words[3]), 1 << 4))
    lines[9] = " ".join(words)
    assert "\n".join(lines) + "\n" != text


def test_zero_sum_check_catches_one_bit(prepared):
    _, _, forces, _ = prepared("dense")
    corrupted = corrupt(forces, 5, 1, 1)
    assert [sum(f[axis] for f in corrupted.forces) for axis in range(3)] != [0, 0, 0]


def test_force_file_parser_refuses_bad_files():
    good = "sdm-forces 1\nshift 3\nflags 0\natoms 1\nforce 7 1 2 3\n"
    assert sysfile.parse_forces(good).by_id() == {7: (1, 2, 3)}
    for bad in (good.replace("atoms 1", "atoms 2"), good.replace("force 7", "forc 7"),
                good.replace("sdm-forces", "sdm-force"), good.replace(" 3\n", " x\n")):
        with pytest.raises(ValueError):
            sysfile.parse_forces(bad)
