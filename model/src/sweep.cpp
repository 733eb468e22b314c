#include "sdm/sweep.h"

#include <algorithm>
#include <random>
#include <string>

namespace sdm {

const int HALF_SHELL[13][3] = {
    {1, 0, 0},  {-1, 1, 0},  {0, 1, 0},  {1, 1, 0},  {-1, -1, 1}, {0, -1, 1}, {1, -1, 1},
    {-1, 0, 1}, {0, 0, 1},   {1, 0, 1},  {-1, 1, 1}, {0, 1, 1},   {1, 1, 1},
};

Topology build_topology(const System &system)
{
    Topology topology;
    topology.codes.assign(32768, {});
    topology.far.assign(32768, {});
    for (const PairLine &pair : system.pairs) {
        for (int side = 0; side < 2; side++) {
            int home = side ? pair.id2 : pair.id1;
            int partner = side ? pair.id1 : pair.id2;
            int offset = partner - home;
            if (offset >= -32 && offset <= 32)
                topology.codes[home][code_index(offset)] = uint8_t(pair.cls);
            else
                topology.far[home].push_back({partner, pair.cls});
        }
    }
    for (int id = 0; id < 32768; id++)
        if (topology.far[id].size() > 16)
            throw Refused("atom " + std::to_string(id) + " has " + std::to_string(topology.far[id].size()) +
                          " far partners, more than 16");
    return topology;
}

static int home_cell(const int grid[3], const int64_t edge[3], const Atom &atom)
{
    int index[3];
    for (int axis = 0; axis < 3; axis++)
        index[axis] = int(std::min<int64_t>(atom.x[axis] / edge[axis], grid[axis] - 1));
    return index[0] + grid[0] * (index[1] + grid[1] * index[2]);
}

Arrangement arrange(const System &system)
{
    Arrangement arrangement;
    for (int axis = 0; axis < 3; axis++) {
        arrangement.grid[axis] = system.grid[axis];
        arrangement.cell_edge[axis] = system.cell_edge[axis];
        arrangement.box[axis] = system.grid[axis] * system.cell_edge[axis];
    }
    int cells = arrangement.cells();

    std::vector<std::pair<int, int>> order;
    for (size_t i = 0; i < system.atoms.size(); i++) {
        const Atom &atom = system.atoms[i];
        int lies_in = home_cell(arrangement.grid, arrangement.cell_edge, atom);
        int sent_in = atom.cell >= 0 ? atom.cell : lies_in;
        if (sent_in >= cells)
            throw FileError("atom " + std::to_string(atom.id) + " is sent in cell " + std::to_string(sent_in) +
                            ", outside the grid");
        bool inside = true;
        for (int axis = 0; axis < 3; axis++)
            inside &= atom.x[axis] < arrangement.box[axis];
        if (sent_in != lies_in || !inside)
            arrangement.flags |= CELL_MISMATCH;
        order.push_back({sent_in, int(i)});
    }
    std::sort(order.begin(), order.end(), [&](const std::pair<int, int> &a, const std::pair<int, int> &b) {
        if (a.first != b.first)
            return a.first < b.first;
        return system.atoms[a.second].id < system.atoms[b.second].id;
    });

    arrangement.cell_start.assign(cells + 1, 0);
    for (const auto &entry : order) {
        arrangement.atoms.push_back(system.atoms[entry.second]);
        arrangement.cell_start[entry.first + 1]++;
    }
    for (int cell = 0; cell < cells; cell++)
        arrangement.cell_start[cell + 1] += arrangement.cell_start[cell];
    return arrangement;
}

void check_setup_matches(const System &system, const Setup &setup)
{
    for (int axis = 0; axis < 3; axis++)
        if (system.grid[axis] != setup.grid[axis] || system.cell_edge[axis] != setup.cell_edge[axis])
            throw FileError("setup grid or cell edge differs from the system");
    if (system.rc2 != setup.rc2)
        throw FileError("setup RC2 differs from the system");
}

void check_step(const System &system, const Setup &setup)
{
    build_topology(system);

    const char *axes = "XYZ";
    for (int axis = 0; axis < 3; axis++)
        if (setup.grid[axis] < 3 || setup.grid[axis] > 8)
            throw Refused(std::string("grid of ") + std::to_string(setup.grid[axis]) + " cells on axis " +
                          axes[axis] + " is outside 3 to 8");

    for (int axis = 0; axis < 3; axis++) {
        uint64_t edge = uint64_t(setup.cell_edge[axis]);
        if (setup.rc2 > edge * edge)
            throw Refused(std::string("RC2 exceeds the squared cell edge of axis ") + axes[axis]);
    }
    if (setup.rc2 > uint64_t(1) << 48)
        throw Refused("RC2 exceeds 2^48");
    if (setup.table_exp + 8 < 0 || (setup.table_exp + 8 < 63 && setup.rc2 > uint64_t(1) << (setup.table_exp + 8)))
        throw Refused("RC2 exceeds 2^(TABLE_EXP + 8)");

    for (const Atom &atom : system.atoms)
        for (int axis = 0; axis < 3; axis++)
            if (atom.x[axis] >= setup.grid[axis] * setup.cell_edge[axis])
                throw Refused("atom " + std::to_string(atom.id) + " lies outside the box");

    Arrangement arrangement = arrange(system);
    for (int cell = 0; cell < arrangement.cells(); cell++) {
        int count = arrangement.cell_start[cell + 1] - arrangement.cell_start[cell];
        if (count > 64)
            throw Refused("cell " + std::to_string(cell) + " holds " + std::to_string(count) +
                          " atoms, more than 64");
    }
}

void cell_candidates(const Arrangement &arrangement, int cell, std::vector<Candidate> &out)
{
    out.clear();
    const int *grid = arrangement.grid;
    int home[3] = {cell % grid[0], cell / grid[0] % grid[1], cell / (grid[0] * grid[1])};
    int first = arrangement.cell_start[cell];
    int last = arrangement.cell_start[cell + 1];

    for (int i = first; i < last; i++) {
        for (int j = i + 1; j < last; j++)
            out.push_back({i, j, {0, 0, 0}});

        for (const int *offset : HALF_SHELL) {
            Candidate candidate;
            int neighbour[3];
            for (int axis = 0; axis < 3; axis++) {
                neighbour[axis] = home[axis] + offset[axis];
                candidate.shift[axis] = 0;
                if (neighbour[axis] < 0) {
                    neighbour[axis] += grid[axis];
                    candidate.shift[axis] = -1;
                } else if (neighbour[axis] >= grid[axis]) {
                    neighbour[axis] -= grid[axis];
                    candidate.shift[axis] = 1;
                }
            }
            int other = neighbour[0] + grid[0] * (neighbour[1] + grid[1] * neighbour[2]);
            candidate.home = i;
            for (int j = arrangement.cell_start[other]; j < arrangement.cell_start[other + 1]; j++) {
                candidate.partner = j;
                out.push_back(candidate);
            }
        }
    }
}

static uint64_t draw(std::mt19937_64 &random, uint64_t bound)
{
    return random() % bound;
}

ModelResult run_model(const System &system, const Setup &setup, const ModelOptions &options)
{
    check_setup_matches(system, setup);
    check_step(system, setup);
    Topology topology = build_topology(system);
    Arrangement arrangement = arrange(system);

    ModelResult result;
    size_t count = arrangement.atoms.size();
    result.sums.assign(count, {0, 0, 0});
    result.terms.assign(count, 0);
    uint32_t flags = arrangement.flags;

    std::vector<int> cells(arrangement.cells());
    for (int cell = 0; cell < arrangement.cells(); cell++)
        cells[cell] = cell;
    std::mt19937_64 random(options.seed);
    if (options.shuffle)
        for (size_t i = cells.size() - 1; i > 0; i--)
            std::swap(cells[i], cells[draw(random, i + 1)]);

    auto add = [&](int atom, int axis, int64_t value) {
        int64_t &sum = result.sums[atom][axis];
        sum += value;
        if (sum >= SUM_LIMIT || sum < -SUM_LIMIT)
            throw InternalError("36-bit sum of atom " + std::to_string(arrangement.atoms[atom].id) + " wraps");
    };

    std::vector<Candidate> candidates;
    for (int cell : cells) {
        cell_candidates(arrangement, cell, candidates);
        if (options.shuffle)
            for (size_t i = candidates.size(); i > 1; i--)
                std::swap(candidates[i - 1], candidates[draw(random, i)]);
        result.candidates += candidates.size();

        for (const Candidate &candidate : candidates) {
            const Atom &home = arrangement.atoms[candidate.home];
            const Atom &partner = arrangement.atoms[candidate.partner];
            int64_t d[3];
            for (int axis = 0; axis < 3; axis++)
                d[axis] = partner.x[axis] + candidate.shift[axis] * arrangement.box[axis] - home.x[axis];
            if (!filter_passes(d, setup.filter_rc2))
                continue;

            int offset = partner.id - home.id;
            bool pair14 = false;
            if (offset >= -32 && offset <= 32) {
                int code = topology.codes[home.id][code_index(offset)];
                if (code == EXCLUDED)
                    continue;
                pair14 = code == SCALED14;
            }
            result.filter_passed++;

            const std::vector<FarEntry> &far = topology.far[home.id];
            int cls = resolve_class(home.id, partner.id, pair14, far.data(), int(far.size()));
            PairResult pair = evaluate_pair(setup, d, home.type, partner.type, home.charge, partner.charge, cls);
            if (!pair.contributes)
                continue;

            flags |= pair.flags;
            result.in_range++;
            result.terms[candidate.home]++;
            result.terms[candidate.partner]++;
            for (int axis = 0; axis < 3; axis++) {
                add(candidate.partner, axis, pair.c[axis]);
                add(candidate.home, axis, -pair.c[axis]);
                result.max_contribution = std::max(result.max_contribution, std::abs(pair.c[axis]));
            }
            if (options.record_pairs)
                result.pairs.push_back(pair_key(home.id, partner.id));
        }
    }

    result.forces.shift = setup.force_shift;
    for (size_t i = 0; i < count; i++) {
        result.forces.ids.push_back(arrangement.atoms[i].id);
        std::array<int64_t, 3> output;
        for (int axis = 0; axis < 3; axis++)
            output[axis] = saturate_output(result.sums[i][axis], flags);
        result.forces.force.push_back(output);
    }
    result.forces.flags = flags;
    return result;
}

}
