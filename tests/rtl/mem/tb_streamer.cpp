#include <array>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_streamer_top.h"
#include "sdm/files.h"
#include "sdm/sweep.h"
#include "sdram_model.h"
#include "verilated.h"

namespace {

constexpr uint32_t POSITION_BASE = 0x000000;
constexpr uint32_t FINAL_BASE = 0x018000;
constexpr uint32_t PARTIAL_BASE = 0x030000;
constexpr uint32_t STATIC_BASE = 0x040000;
constexpr uint32_t FAR_BASE = 0x080000;
constexpr int POWER_UP_WAIT = 300;
constexpr int ENTRIES = 14;
constexpr int OFFSETS[ENTRIES][3] = {
    {0, 0, 0},   {1, 0, 0},  {-1, 1, 0}, {0, 1, 0},  {1, 1, 0},  {-1, -1, 1}, {0, -1, 1},
    {1, -1, 1},  {-1, 0, 1}, {0, 0, 1},  {1, 0, 1},  {-1, 1, 1}, {0, 1, 1},   {1, 1, 1},
};

int failures = 0;
std::map<std::string, int> failed_checks;

// every failure names its check, so a planted fault can be matched to the check that caught it
void fail(const std::string& check, const std::string& message)
{
  if (failures < 25)
    std::printf("FAIL %s: %s\n", check.c_str(), message.c_str());
  failures++;
  failed_checks[check]++;
}

struct Sum {
  int64_t axis[3];
};

int64_t sign36(int64_t value)
{
  value &= (int64_t(1) << 36) - 1;
  return value >= (int64_t(1) << 35) ? value - (int64_t(1) << 36) : value;
}

int64_t saturate32(int64_t value)
{
  return value > 0x7fffffffll ? 0x7fffffffll : value < -0x80000000ll ? -0x80000000ll : value;
}

// a wide value as 32-bit words
template <typename Wide>
uint64_t field(const Wide& wide, int lsb, int width)
{
  uint64_t value = 0;
  for (int bit = 0; bit < width; bit++)
    if (wide[(lsb + bit) / 32] >> ((lsb + bit) % 32) & 1)
      value |= uint64_t(1) << bit;
  return value;
}

template <typename Wide>
void set_field(Wide& wide, int lsb, int width, uint64_t value)
{
  for (int bit = 0; bit < width; bit++) {
    uint32_t mask = 1u << ((lsb + bit) % 32);
    if (value >> bit & 1)
      wide[(lsb + bit) / 32] |= mask;
    else
      wide[(lsb + bit) / 32] &= ~mask;
  }
}

struct Image {
  int grid[3] = {0, 0, 0};
  int64_t edge[3] = {0, 0, 0};
  int cells = 0;
  int plane = 0;
  std::vector<int> first, count, record_cell;
  std::vector<sdm::Atom> atoms;
  sdm::Topology topology;
  std::vector<uint32_t> far_pointer;
  bool mismatch = false;
  std::vector<int> type_of, charge_of;

  explicit Image(const std::string& path)
  {
    sdm::System system = sdm::read_system(path);
    sdm::Arrangement arrangement = sdm::arrange(system);
    topology = sdm::build_topology(system);
    for (int axis = 0; axis < 3; axis++) {
      grid[axis] = system.grid[axis];
      edge[axis] = system.cell_edge[axis];
    }
    cells = grid[0] * grid[1] * grid[2];
    plane = grid[0] * grid[1];
    atoms = arrangement.atoms;
    mismatch = arrangement.flags & sdm::CELL_MISMATCH;
    for (int c = 0; c < cells; c++) {
      first.push_back(arrangement.cell_start[c]);
      count.push_back(arrangement.cell_start[c + 1] - arrangement.cell_start[c]);
      for (int k = 0; k < count.back(); k++)
        record_cell.push_back(c);
    }
    type_of.assign(32768, 0);
    charge_of.assign(32768, 0);
    for (const sdm::Atom& a : atoms) {
      type_of[a.id] = a.type;
      charge_of[a.id] = a.charge;
    }
    uint32_t pointer = 0;
    far_pointer.assign(32768, 0);
    for (int id = 0; id < 32768; id++) {
      far_pointer[id] = pointer;
      pointer += static_cast<uint32_t>(topology.far[id].size());
    }
  }

  const sdm::Atom& atom(int cell, int k) const { return atoms[first[cell] + k]; }

  std::array<uint32_t, 3> position_words(const sdm::Atom& a) const
  {
    uint64_t x = a.x[0], y = a.x[1], z = a.x[2];
    return {static_cast<uint32_t>(a.id | (z & 0x1ffff) << 15), static_cast<uint32_t>(z >> 17 | (y & 0x3fffff) << 10),
            static_cast<uint32_t>(y >> 22 | x << 5)};
  }

  uint32_t static_word(int id, int word) const
  {
    const auto& codes = topology.codes[id];
    int type = type_of[id], charge = charge_of[id];
    switch (word) {
      case 0: return (charge & 0xffff) | type << 16 | static_cast<uint32_t>(topology.far[id].size()) << 21;
      case 1: return far_pointer[id];
      case 2: case 3: case 4: case 5: {
        uint32_t value = 0;
        for (int k = 0; k < 16; k++)
          value |= static_cast<uint32_t>(codes[(word - 2) * 16 + k]) << 2 * k;
        return value;
      }
      default: return 0;
    }
  }

  void load(sdram::Model& model, bool positions) const
  {
    for (const sdm::Atom& a : atoms)
      for (int word = 0; word < 8; word++)
        model.poke(STATIC_BASE + 8 * a.id + word, static_word(a.id, word));
    for (const sdm::Atom& a : atoms)
      for (size_t i = 0; i < topology.far[a.id].size(); i++)
        model.poke(FAR_BASE + far_pointer[a.id] + static_cast<uint32_t>(i),
                   sdm::far_word(topology.far[a.id][i].id, topology.far[a.id][i].cls));
    if (positions)
      for (size_t record = 0; record < atoms.size(); record++) {
        auto words = position_words(atoms[record]);
        for (int w = 0; w < 3; w++)
          model.poke(POSITION_BASE + 3 * static_cast<uint32_t>(record) + w, words[w]);
      }
  }
};

struct Residence {
  int cell = 0;
  bool second = false;
  int last_use = -1;
  int position = -1;
  int neighbour_of = -1;
};

enum class State { waiting, loaded, retiring, returned, written };

struct Bench {
  Bench(const Image& image, uint32_t seed, bool lossy) : image(image), random(seed)
  {
    sdram::Timing timing;
    timing.power_up_wait = POWER_UP_WAIT;
    sdram::Options options;
    options.lose_on_reset = lossy;
    model.reset(new sdram::Model(timing, options));
    model->on_error = [this](const std::string& message) { fail("sdram timing", message); };
    model->on_loss = [](const std::string&) {};
    model->on_access = [this](uint32_t address, uint32_t, bool write) { observe(address, write); };
    top.reset(new Vtb_streamer_top);
    build_sweep();
    clear_step();
  }

  const Image& image;
  std::mt19937 random;
  std::unique_ptr<sdram::Model> model;
  std::unique_ptr<Vtb_streamer_top> top;
  int64_t cycle = 0;

  // sweep geometry, as the sweep specification gives it
  std::vector<Residence> residences;
  std::vector<int> first_residence, second_residence;
  std::vector<std::array<int, ENTRIES>> uses;
  std::vector<int> need_order;
  std::vector<std::vector<int>> retiring;

  void build_sweep()
  {
    const int* n = image.grid;
    for (int c = 0; c < image.cells; c++) {
      first_residence.push_back(static_cast<int>(residences.size()));
      residences.push_back({c, false});
      second_residence.push_back(-1);
      if (c < image.plane) {
        second_residence[c] = static_cast<int>(residences.size());
        residences.push_back({c, true});
      }
    }
    uses.resize(image.cells);
    for (int h = 0; h < image.cells; h++) {
      int at[3] = {h % n[0], h / n[0] % n[1], h / image.plane};
      for (int e = 0; e < ENTRIES; e++) {
        int index[3];
        for (int axis = 0; axis < 3; axis++)
          index[axis] = (at[axis] + OFFSETS[e][axis] + n[axis]) % n[axis];
        int cell = index[0] + n[0] * (index[1] + n[1] * index[2]);
        bool upper_of_last = at[2] == n[2] - 1 && OFFSETS[e][2] == 1;
        int r = upper_of_last ? second_residence[cell] : first_residence[cell];
        uses[h][e] = r;
        residences[r].last_use = h;
        if (residences[r].position < 0) {
          residences[r].position = static_cast<int>(need_order.size());
          need_order.push_back(r);
        }
      }
    }
    retiring.assign(image.cells, {});
    for (size_t r = 0; r < residences.size(); r++)
      retiring[residences[r].last_use].push_back(static_cast<int>(r));
  }

  // synthetic force sums, some of them past the 32-bit range
  // with the corner set, every sum stays in range except one final x of -2^31 - 2^32, whose low 32 bits
  // equal those of the saturated value, so only a flag taken from the range catches it
  bool saturation_corner = false;

  Sum sum_of(int r, int k) const
  {
    Sum sum;
    for (int axis = 0; axis < 3; axis++) {
      uint64_t hash = (static_cast<uint64_t>(r) * 1000003u + static_cast<uint64_t>(k) * 7919u + axis * 104729u) *
                      0x9e3779b97f4a7c15ull;
      hash ^= hash >> 29;
      int64_t value = static_cast<int64_t>(hash % (uint64_t(1) << 32)) - (int64_t(1) << 31);
      if (saturation_corner)
        value /= 2;
      else if ((hash >> 40) % 11 == 0)
        value *= 5;
      sum.axis[axis] = value;
    }
    if (saturation_corner && image.plane < image.cells && r == first_residence[image.plane] && k == 0)
      sum.axis[0] = -(int64_t(3) << 31);
    return sum;
  }

  Sum expected_final(int cell, int k) const
  {
    Sum sum = sum_of(first_residence[cell], k);
    if (second_residence[cell] >= 0) {
      Sum more = sum_of(second_residence[cell], k);
      for (int axis = 0; axis < 3; axis++)
        sum.axis[axis] += more.axis[axis];
    }
    return sum;
  }

  // step state, cleared for every step
  std::vector<State> state;
  std::vector<int> slot_of;
  int occupant[128];
  std::vector<std::array<uint32_t, 4>> window;
  std::map<int, std::map<int, Sum>> preloads;
  std::vector<Sum> accumulator;
  std::vector<int> final_written, partial_written;
  std::vector<std::vector<bool>> final_words, partial_words;
  std::vector<int> final_reports;
  size_t need_head = 0;
  int loads = 0;
  int64_t load_cycles = 0;
  int64_t timed_loads = 0;
  int64_t first_missing = 0;
  std::vector<int64_t> arrival;
  std::vector<int64_t> load_started;

  std::vector<std::array<uint32_t, 5>> home_store;
  std::vector<uint32_t> far_pool;
  std::vector<int> far_owner;
  int record_state[8];
  int record_cell[8];
  int homes_received = 0;
  int64_t pool_offset = 0;

  int sweep_home = 0;
  int64_t compute_until = -1;
  std::deque<std::array<uint32_t, 4>> returns;
  std::deque<int> return_residence;
  bool done_pushed = false;
  bool started = false;
  bool sweep_done_seen = false;
  bool mismatch_seen = false;
  bool saturated_seen = false;
  bool aborted = false;
  int64_t abort_cycle = -1;

  // host frames of positions through client 0
  bool frames = false;
  int frame_interval = 300;
  // mean cycles the core spends on a home cell
  int compute = 120;
  int frames_sent = 0;
  std::deque<uint32_t> host_words;
  std::vector<bool> frame_written;
  std::deque<std::pair<int, int>> host_frames;
  int host_pending_frame = -1;
  int64_t next_frame_at = 0;

  void clear_step()
  {
    state.assign(residences.size(), State::waiting);
    slot_of.assign(residences.size(), -1);
    for (int& slot : occupant)
      slot = -1;
    window.assign(8192, {0xbadbad00u, 0xbadbad00u, 0xbadbad00u, 0xbadbad00u});
    preloads.clear();
    accumulator.assign(8192, Sum{{0, 0, 0}});
    final_written.assign(image.cells, 0);
    partial_written.assign(image.cells, 0);
    final_words.assign(image.cells, std::vector<bool>(3 * 64, false));
    partial_words.assign(image.cells, std::vector<bool>(4 * 64, false));
    final_reports.assign(image.cells, 0);
    need_head = 0;
    loads = 0;
    load_cycles = 0;
    timed_loads = 0;
    arrival.assign(image.cells, -1);
    load_started.assign(residences.size(), -1);
    home_store.assign(512, {0, 0, 0, 0, 0});
    far_pool.assign(2048, 0);
    far_owner.assign(2048, -1);
    for (int r = 0; r < 8; r++) {
      record_state[r] = 0;
      record_cell[r] = -1;
    }
    homes_received = 0;
    pool_offset = 0;
    sweep_home = 0;
    compute_until = -1;
    returns.clear();
    return_residence.clear();
    done_pushed = false;
    started = false;
    sweep_done_seen = false;
    mismatch_seen = false;
    saturated_seen = false;
    aborted = false;
    abort_cycle = -1;
    report_checks.clear();
    frames_sent = 0;
    host_words.clear();
    host_frames.clear();
    host_pending_frame = -1;
    frame_written.assign((image.atoms.size() + 120) / 121, false);
    next_frame_at = cycle + 50;
    first_missing = frames ? 0 : static_cast<int64_t>(image.atoms.size());
  }

  // every word the part moves
  void observe(uint32_t address, bool write)
  {
    if (address >= FINAL_BASE && address < FINAL_BASE + 3 * 32768) {
      uint32_t record = (address - FINAL_BASE) / 3;
      if (!write || record >= image.atoms.size()) {
        if (write)
          fail("force regions", "final write past the last record");
        return;
      }
      int cell = image.record_cell[record];
      int word = 3 * (static_cast<int>(record) - image.first[cell]) + static_cast<int>((address - FINAL_BASE) % 3);
      if (final_words[cell][word])
        fail("force regions", "final record of cell " + std::to_string(cell) + " written twice");
      final_words[cell][word] = true;
      final_written[cell]++;
    } else if (address >= PARTIAL_BASE && address < PARTIAL_BASE + 4 * 4096) {
      uint32_t record = (address - PARTIAL_BASE) / 4;
      if (record >= image.atoms.size() || image.record_cell[record] >= image.plane) {
        fail("force regions", "partial-force access outside plane 0");
        return;
      }
      int cell = image.record_cell[record];
      int word = 4 * (static_cast<int>(record) - image.first[cell]) + static_cast<int>(address % 4);
      if (write) {
        if (partial_words[cell][word])
          fail("force regions", "partial record of cell " + std::to_string(cell) + " written twice");
        partial_words[cell][word] = true;
        partial_written[cell]++;
      } else if (partial_written[cell] != 4 * image.count[cell]) {
        fail("plane 0 rule", "partial forces of cell " + std::to_string(cell) +
                                 " read before residence A wrote them, cycle " + std::to_string(cycle));
      }
    } else if (write && address >= 3 * image.atoms.size()) {
      fail("force regions", "write outside the force regions at 0x" + std::to_string(address));
    }
  }

  void update_written()
  {
    for (size_t r = 0; r < residences.size(); r++) {
      if (state[r] != State::returned)
        continue;
      const Residence& residence = residences[r];
      bool partial = residence.cell < image.plane && !residence.second;
      int words = (partial ? 4 : 3) * image.count[residence.cell];
      if ((partial ? partial_written[residence.cell] : final_written[residence.cell]) == words)
        state[r] = State::written;
    }
  }

  void update_arrival()
  {
    for (int c = 0; c < image.cells; c++)
      if (arrival[c] < 0 && first_missing >= image.first[c] + image.count[c])
        arrival[c] = cycle;
  }

  // the core side of the load stream
  void take_load(const VlWide<4>& data)
  {
    unsigned kind = data[3] >> 30;
    if (!started && kind != 3) {
      fail("load stream", "an item before the start item");
      return;
    }
    if (kind == 3) {
      if (started)
        fail("load stream", "a second start item");
      started = true;
      return;
    }
    if (kind == 0) {
      int address = static_cast<int>(field(data, 108, 13));
      Sum sum;
      for (int axis = 0; axis < 3; axis++)
        sum.axis[axis] = sign36(static_cast<int64_t>(field(data, 36 * axis, 36)));
      if (preloads[address >> 6].count(address & 63))
        fail("preload", "two preloads for window address " + std::to_string(address));
      preloads[address >> 6][address & 63] = sum;
      return;
    }
    if (kind == 2) {
      take_home(static_cast<int>(field(data, 0, 3)), static_cast<int>(field(data, 3, 9)),
                static_cast<int>(field(data, 12, 7)));
      return;
    }
    take_loaded(static_cast<int>(field(data, 0, 7)), static_cast<int>(field(data, 7, 9)), field(data, 16, 1),
                static_cast<int>(field(data, 17, 7)));
  }

  void take_loaded(int slot, int cell, bool second, int count)
  {
    if (std::getenv("TRACE"))
      std::printf("%lld loaded slot %d cell %d%s count %d started %lld\n", static_cast<long long>(cycle), slot, cell,
                  second ? " B" : "", count, static_cast<long long>(load_started[second ? second_residence[cell] : first_residence[cell]]));
    update_written();
    if (cell >= image.cells || (second && cell >= image.plane)) {
      fail("residence order", "loaded event for a residence that does not exist");
      return;
    }
    int r = second ? second_residence[cell] : first_residence[cell];
    const Residence& residence = residences[r];
    std::string name = "cell " + std::to_string(cell) + (second ? " B" : "");
    if (count != image.count[cell])
      fail("window entries", name + " loaded with " + std::to_string(count) + " atoms, wanted " +
                                 std::to_string(image.count[cell]));
    if (state[r] != State::waiting)
      fail("residence order", name + " loaded twice");

    // need order, with the exception for residences whose records have not arrived
    while (need_head < need_order.size() && state[need_order[need_head]] != State::waiting)
      need_head++;
    int position = residence.position;
    if (position - static_cast<int>(need_head) >= 128)
      fail("residence order", name + " loaded " + std::to_string(position - need_head) + " places ahead");
    int64_t started_at = load_started[r] >= 0 ? load_started[r] : cycle;
    for (int j = static_cast<int>(need_head); j < position; j++) {
      int other = need_order[j];
      if (state[other] != State::waiting)
        continue;
      int64_t arrived = arrival[residences[other].cell];
      if (!frames || (arrived >= 0 && arrived + 1000 < started_at)) {
        fail("residence order", name + " loaded ahead of cell " + std::to_string(residences[other].cell) +
                                    (residences[other].second ? " B" : "") + ", whose records had arrived");
        break;
      }
    }

    // plane 0 rule and one slot per cell
    int other = second ? first_residence[cell] : second_residence[cell];
    if (other >= 0 && state[other] != State::waiting && state[other] != State::written)
      fail("plane 0 rule", name + " loaded while its other residence holds a slot");
    if (second && state[first_residence[cell]] != State::written)
      fail("plane 0 rule", name + " loaded before residence A was written");
    if (occupant[slot] >= 0 && state[occupant[slot]] != State::written && count > 0)
      fail("slot reuse", "slot " + std::to_string(slot) + " loaded before its sums were written");

    // window entries
    for (int k = 0; k < count && k < image.count[cell]; k++) {
      const sdm::Atom& a = image.atom(cell, k);
      const auto& entry = window[slot * 64 + k];
      VlWide<4> expected;
      for (int w = 0; w < 4; w++)
        expected[w] = 0;
      set_field(expected, 0, 27, a.x[0]);
      set_field(expected, 27, 27, a.x[1]);
      set_field(expected, 54, 27, a.x[2]);
      set_field(expected, 81, 15, a.id);
      set_field(expected, 96, 5, a.type);
      set_field(expected, 101, 16, a.charge & 0xffff);
      for (int w = 0; w < 4; w++)
        if (entry[w] != expected[w]) {
          fail("window entries", name + " atom " + std::to_string(k) + " word " + std::to_string(w) + " differs");
          break;
        }
    }

    // preloads come before the event that makes the slot valid
    auto found = preloads.find(slot);
    size_t preloaded = found == preloads.end() ? 0 : found->second.size();
    if (!second && preloaded)
      fail("preload", name + " got preloads");
    if (second) {
      if (preloaded != static_cast<size_t>(image.count[cell]))
        fail("preload", name + " got " + std::to_string(preloaded) + " preloads before its loaded event");
      for (int k = 0; k < image.count[cell] && found != preloads.end(); k++) {
        auto atom = found->second.find(k);
        Sum want = sum_of(first_residence[cell], k);
        if (atom == found->second.end() || atom->second.axis[0] != want.axis[0] ||
            atom->second.axis[1] != want.axis[1] || atom->second.axis[2] != want.axis[2]) {
          fail("preload", name + " atom " + std::to_string(k) + " preload differs from its partial sum");
          break;
        }
        accumulator[slot * 64 + k] = atom->second;
      }
    }
    preloads.erase(slot);

    if (load_started[r] >= 0) {
      load_cycles += cycle - load_started[r];
      timed_loads++;
    }
    state[r] = State::loaded;
    slot_of[r] = slot;
    occupant[slot] = r;
    loads++;
  }

  void take_home(int record, int cell, int count)
  {
    if (cell != homes_received || record != cell % 8)
      fail("home records", "home record " + std::to_string(record) + " for cell " + std::to_string(cell) +
                               ", wanted cell " + std::to_string(homes_received));
    if (count != image.count[cell])
      fail("home records", "cell " + std::to_string(cell) + " home record with " + std::to_string(count) + " atoms");
    homes_received++;
    for (int k = 0; k < image.count[cell]; k++) {
      const sdm::Atom& a = image.atom(cell, k);
      const auto& word = home_store[record * 64 + k];
      int length = static_cast<int>(image.topology.far[a.id].size());
      uint32_t offset = static_cast<uint32_t>(pool_offset % 2048);
      bool good = true;
      for (int w = 0; w < 4; w++)
        good &= word[w] == image.static_word(a.id, 2 + w);
      good &= (word[4] & 0x1f) == static_cast<uint32_t>(length);
      good &= (word[4] >> 5 & 0x7ff) == offset;
      if (!good)
        fail("home records", "cell " + std::to_string(cell) + " atom " + std::to_string(k) + " home word differs");
      for (int i = 0; i < length; i++) {
        uint32_t entry = far_pool[(offset + i) % 2048];
        const sdm::FarEntry& far = image.topology.far[a.id][i];
        uint32_t want = 1u << 17 | static_cast<uint32_t>(far.cls) << 15 | static_cast<uint32_t>(far.id);
        if (entry != want)
          fail("far pool", "cell " + std::to_string(cell) + " atom " + std::to_string(k) + " far entry " +
                               std::to_string(i) + " differs");
        far_owner[(offset + i) % 2048] = record;
      }
      pool_offset += length;
    }
    record_state[record] = 1;
    record_cell[record] = cell;
  }

  void free_record(int record)
  {
    record_state[record] = 0;
    for (int k = 0; k < 64; k++)
      home_store[record * 64 + k] = {0xbadu, 0xbadu, 0xbadu, 0xbadu, 0xbadu};
    for (int i = 0; i < 2048; i++)
      if (far_owner[i] == record)
        far_owner[i] = -1;
  }

  // the sweep, at the pace of a slow core
  void sweep()
  {
    if (!started || aborted)
      return;
    if (sweep_home == image.cells) {
      if (!done_pushed && returns.empty()) {
        returns.push_back({0, 0, 0, 2u << 30});
        return_residence.push_back(-1);
        done_pushed = true;
      }
      return;
    }
    int h = sweep_home;
    if (compute_until < 0) {
      if (homes_received <= h)
        return;
      if (image.count[h] > 0)
        for (int e = 0; e < ENTRIES; e++)
          if (state[uses[h][e]] != State::loaded)
            return;
      compute_until = cycle + compute / 6 + random() % (compute * 5 / 3 + 1);
      return;
    }
    if (cycle < compute_until || returns.size() > 8)
      return;
    compute_until = -1;
    returns.push_back({static_cast<uint32_t>(h % 8), 0, 0, 1u << 30});
    return_residence.push_back(-2 - h % 8);
    for (int r : retiring[h]) {
      state[r] = State::retiring;
      int slot = slot_of[r];
      for (int k = 0; k < 64; k++) {
        VlWide<4> item;
        for (int w = 0; w < 4; w++)
          item[w] = 0;
        Sum sum = sum_of(r, k);
        if (k >= image.count[residences[r].cell])
          sum = {{0x123456789ll, -0x1234567ll, 0x7ff0000ll}};
        for (int axis = 0; axis < 3; axis++)
          set_field(item, 36 * axis, 36, static_cast<uint64_t>(sum.axis[axis] + accumulator[slot * 64 + k].axis[axis]));
        set_field(item, 108, 13, static_cast<uint64_t>(slot * 64 + k));
        set_field(item, 121, 1, k == 63);
        returns.push_back({item[0], item[1], item[2], item[3]});
        return_residence.push_back(k == 63 ? r : -1);
      }
    }
    sweep_home++;
  }

  void returned(int r)
  {
    if (r >= 0) {
      state[r] = State::returned;
      int slot = slot_of[r];
      for (int k = 0; k < 64; k++) {
        window[slot * 64 + k] = {0xbadbad00u, 0xbadbad00u, 0xbadbad00u, 0xbadbad00u};
        accumulator[slot * 64 + k] = Sum{{0, 0, 0}};
      }
    } else if (r <= -2) {
      free_record(-2 - r);
    }
  }

  // host frames: written through client 0, then FIRST_MISSING moves past them
  void host()
  {
    if (!frames || !started)
      return;
    int total = static_cast<int>(frame_written.size());
    if (frames_sent < total && cycle >= next_frame_at && host_frames.size() < 4) {
      int first = frames_sent * 121;
      int records = std::min(121, static_cast<int>(image.atoms.size()) - first);
      host_frames.push_back({frames_sent, records});
      for (int i = 0; i < records; i++)
        for (uint32_t word : image.position_words(image.atoms[first + i]))
          host_words.push_back(word);
      frames_sent++;
      next_frame_at = cycle + frame_interval;
    }
  }

  void set_inputs()
  {
    top->host_request_valid = 0;
    if (!host_frames.empty() && host_pending_frame < 0) {
      top->host_request_valid = 1;
      top->host_request_address = POSITION_BASE + 3 * 121 * host_frames.front().first;
      top->host_request_length = 3 * host_frames.front().second;
    }
    top->host_write_valid = !host_words.empty() && host_pending_frame >= 0;
    if (!host_words.empty())
      top->host_write_data = host_words.front();
    top->load_ready = !top->core_held && random() % 8 != 0;
    top->return_valid = !top->core_held && !returns.empty() && random() % 4 == 0;
    if (!returns.empty())
      for (int w = 0; w < 4; w++)
        top->return_data[w] = returns.front()[w];
    top->first_missing = static_cast<uint16_t>(first_missing);
  }

  int host_words_left = 0;
  std::deque<std::pair<int64_t, int>> report_checks;

  void handshakes()
  {
    if (top->host_request_valid && top->host_request_ready) {
      host_pending_frame = host_frames.front().first;
      host_words_left = 3 * host_frames.front().second;
    }
    if (top->host_write_valid && top->host_write_ready) {
      host_words.pop_front();
      if (--host_words_left == 0) {
        frame_written[host_pending_frame] = true;
        host_frames.pop_front();
        host_pending_frame = -1;
        size_t next = 0;
        while (next < frame_written.size() && frame_written[next])
          next++;
        first_missing = next < frame_written.size() ? static_cast<int64_t>(next * 121)
                                                     : static_cast<int64_t>(image.atoms.size());
      }
    }
    if (top->return_valid && top->return_ready) {
      returns.pop_front();
      returned(return_residence.front());
      return_residence.pop_front();
    }
    for (int c = 1; c < 4; c++)
      if ((top->request_taken >> c & 1) && (top->request_length_seen >> 16 * c & 0xffff) == 0)
        fail("load stream", "client " + std::to_string(c) + " asked for no words");
    if (aborted && cycle > abort_cycle + 3 && (top->request_taken & 0xe))
      fail("abort", "a request taken after the abort at cycle " + std::to_string(cycle));
    if (top->load_valid && top->load_ready)
      take_load(top->load_data);
    if (top->window_write) {
      int slot = top->window_address >> 6;
      update_written();
      if (occupant[slot] >= 0 && state[occupant[slot]] != State::written && state[occupant[slot]] != State::waiting)
        fail("slot reuse", "window written into slot " + std::to_string(slot) + " before its sums were written");
      for (int w = 0; w < 4; w++)
        window[top->window_address][w] = top->window_data[w];
    }
    if (top->home_write) {
      int record = top->home_address >> 6;
      if (record_state[record])
        fail("home ring", "home record " + std::to_string(record) + " written while the core holds it");
      for (int w = 0; w < 5; w++)
        home_store[top->home_address][w] = static_cast<uint32_t>(field(top->home_data, 32 * w, w == 4 ? 16 : 32));
    }
    if (top->far_write) {
      if (far_owner[top->far_address] >= 0)
        fail("home ring", "far pool entry " + std::to_string(top->far_address) + " written while the core holds it");
      far_pool[top->far_address] = top->far_data;
    }
    if (top->cell_final_valid) {
      int cell = top->cell_final;
      if (cell >= image.cells || ++final_reports[cell] > 1)
        fail("final reports", "cell " + std::to_string(cell) + " reported twice");
      else
        report_checks.push_back({cycle + 100, cell});
    }
    // a report follows the last word taken, and the words reach the part within a few cycles
    while (!report_checks.empty() && report_checks.front().first <= cycle) {
      int cell = report_checks.front().second;
      report_checks.pop_front();
      if (final_written[cell] != 3 * image.count[cell])
        fail("final reports", "cell " + std::to_string(cell) + " reported before its records were written");
    }
    // the flags belong to the step held, so a flag left from the step before must never show
    if (top->busy) {
      mismatch_seen |= top->cell_mismatch;
      saturated_seen |= top->out_sat;
    } else if (top->cell_mismatch || top->out_sat) {
      fail("flags", "a flag is set while no step is held");
    }
    if (top->sweep_done) {
      if (aborted)
        fail("abort", "sweep_done after an abort");
      if (!done_pushed)
        fail("step end", "sweep_done before the core sent done");
      sweep_done_seen = true;
    }
  }

  void load_starts()
  {
    // the position stream of a load marks when the load began
    if (top->request_taken >> 1 & 1) {
      uint32_t address = static_cast<uint32_t>(field(top->request_address_seen, 24, 24));
      if (address < 3 * image.atoms.size() && address % 3 == 0) {
        // the record belongs to a cell that holds atoms, never to an empty cell at the same index
        int cell = image.record_cell[address / 3];
        int r = first_residence[cell];
        if (state[r] != State::waiting && second_residence[cell] >= 0)
          r = second_residence[cell];
        if (std::getenv("TRACE"))
          std::printf("%lld position request 0x%x cell %d\n", static_cast<long long>(cycle), address, cell);
        if (load_started[r] < 0 && address == 3 * static_cast<uint32_t>(image.first[cell]))
          load_started[r] = cycle;
      }
    }
  }

  void tick()
  {
    top->clk = 0;
    top->eval();

    sdram::Pins pins;
    pins.cke = top->sdram_cke;
    pins.cs_n = top->sdram_cs_n;
    pins.ras_n = top->sdram_ras_n;
    pins.cas_n = top->sdram_cas_n;
    pins.we_n = top->sdram_we_n;
    pins.ba = top->sdram_ba;
    pins.address = top->sdram_a;
    pins.dqm = top->sdram_dqm;
    pins.dq_driven = top->sdram_dq_oe;
    pins.dq = top->sdram_dq_out;
    model->edge(pins);
    top->sdram_dq_in = top->sdram_dq_oe ? top->sdram_dq_out : model->driving() ? model->dq() : 0xfeed0000u + cycle;

    host();
    sweep();
    update_arrival();
    set_inputs();
    top->eval();
    load_starts();
    handshakes();

    top->clk = 1;
    top->eval();
    top->table_write = 0;
    top->step_start = 0;
    top->step_abort = 0;
    cycle++;
  }

  // the step header: the cell table, one entry a cycle, then the start
  void start_step()
  {
    clear_step();
    for (int c = 0; c < 512; c++) {
      top->table_write = 1;
      top->table_cell = c;
      top->table_first = c < image.cells ? image.first[c] : static_cast<int>(image.atoms.size());
      top->table_count = c < image.cells ? image.count[c] : 0;
      tick();
    }
    top->grid_x = image.grid[0];
    top->grid_y = image.grid[1];
    top->grid_z = image.grid[2];
    top->cell_edge_x = static_cast<uint32_t>(image.edge[0]);
    top->cell_edge_y = static_cast<uint32_t>(image.edge[1]);
    top->cell_edge_z = static_cast<uint32_t>(image.edge[2]);
    top->step_start = 1;
    tick();
  }

  bool run(int64_t limit)
  {
    int64_t until = cycle + limit;
    while (cycle < until) {
      tick();
      if (sweep_done_seen)
        return true;
    }
    fail("progress", "step did not end within " + std::to_string(limit) + " cycles, " + std::to_string(loads) +
                         " loads, home cell " + std::to_string(sweep_home));
    return false;
  }

  void check_results()
  {
    int64_t saturations = 0;
    for (int c = 0; c < image.cells; c++) {
      for (int k = 0; k < image.count[c]; k++) {
        int record = image.first[c] + k;
        Sum want = expected_final(c, k);
        for (int axis = 0; axis < 3; axis++) {
          int64_t value = saturate32(want.axis[axis]);
          saturations += value != want.axis[axis];
          uint32_t got = model->peek(FINAL_BASE + 3 * record + (2 - axis));
          if (got != static_cast<uint32_t>(value)) {
            fail("force regions", "final record " + std::to_string(record) + " axis " + std::to_string(axis) +
                                      " differs");
            break;
          }
        }
        if (c < image.plane) {
          Sum partial = sum_of(first_residence[c], k);
          VlWide<4> words;
          for (int w = 0; w < 4; w++)
            words[w] = model->peek(PARTIAL_BASE + 4 * record + w);
          // bits 31:0 of each component, then bits 35:32 of the three in the fourth word
          for (int axis = 0; axis < 3; axis++) {
            uint64_t value = words[axis] | static_cast<uint64_t>(words[3] >> (4 * axis) & 0xf) << 32;
            if (sign36(static_cast<int64_t>(value)) != partial.axis[axis])
              fail("force regions", "partial record " + std::to_string(record) + " differs");
          }
          if (words[3] >> 12)
            fail("force regions", "partial record " + std::to_string(record) + " has bits above 11 in its fourth word");
        }
      }
      if (final_reports[c] != 1)
        fail("final reports", "cell " + std::to_string(c) + " reported " + std::to_string(final_reports[c]) +
                                  " times");
    }
    if (saturated_seen != (saturations > 0))
      fail("flags", "OUT_SAT is " + std::to_string(saturated_seen) + " with " + std::to_string(saturations) +
                        " saturated components");
    if (mismatch_seen != image.mismatch)
      fail("flags", "CELL_MISMATCH is " + std::to_string(mismatch_seen) + ", wanted " +
                        std::to_string(image.mismatch));
    if (loads != static_cast<int>(residences.size()))
      fail("residence order", std::to_string(loads) + " loads for " + std::to_string(residences.size()) +
                                  " residences");
    if (top->busy)
      fail("step end", "busy after the step ended");
  }
};

}

int main(int argc, char** argv)
{
  Verilated::commandArgs(argc, argv);
  std::string system_path;
  uint32_t seed = 1;
  bool frames = false;
  int64_t reset_at = -1;
  int64_t abort_at = -1;
  int64_t core_reset_at = -1;
  bool saturation_corner = false;
  int64_t limit = 4000000;
  int compute = 120;
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    if (option == "--system" && i + 1 < argc)
      system_path = argv[++i];
    else if (option == "--seed" && i + 1 < argc)
      seed = static_cast<uint32_t>(std::atoi(argv[++i]));
    else if (option == "--frames")
      frames = true;
    else if (option == "--reset-at" && i + 1 < argc)
      reset_at = std::atoll(argv[++i]);
    else if (option == "--abort-at" && i + 1 < argc)
      abort_at = std::atoll(argv[++i]);
    else if (option == "--core-reset-at" && i + 1 < argc)
      core_reset_at = std::atoll(argv[++i]);
    else if (option == "--saturation-corner")
      saturation_corner = true;
    else if (option == "--limit" && i + 1 < argc)
      limit = std::atoll(argv[++i]);
    else if (option == "--compute" && i + 1 < argc)
      compute = std::atoi(argv[++i]);
    else {
      std::fprintf(stderr,
                   "usage: %s --system FILE [--seed N] [--frames] [--compute CYCLES] [--reset-at CYCLE] "
                   "[--abort-at CYCLE] [--core-reset-at CYCLE] [--saturation-corner] [--limit CYCLES]\n",
                   argv[0]);
      return 2;
    }
  }
  if (system_path.empty()) {
    std::fprintf(stderr, "no system file given\n");
    return 2;
  }

  std::unique_ptr<Image> image;
  try {
    image.reset(new Image(system_path));
  } catch (const std::exception& error) {
    std::fprintf(stderr, "FAIL cannot read %s: %s\n", system_path.c_str(), error.what());
    return 2;
  }

  Bench bench(*image, seed, reset_at >= 0);
  bench.frames = frames;
  bench.compute = compute;
  bench.saturation_corner = saturation_corner;
  bench.top->rst = 1;
  bench.model->controller_reset(true);
  for (int i = 0; i < 5; i++)
    bench.tick();
  bench.top->rst = 0;
  image->load(*bench.model, !frames);

  std::string kind = "step";
  if (abort_at >= 0 || reset_at >= 0 || core_reset_at >= 0) {
    // a step cut short, by an abort, by a reset of the domain or by a reset of the core
    bench.start_step();
    int64_t cut = bench.cycle + (abort_at >= 0 ? abort_at : reset_at >= 0 ? reset_at : core_reset_at);
    while (bench.cycle < cut)
      bench.tick();
    if (core_reset_at >= 0) {
      // both stream crossings are held and emptied, and the core never sends the done item
      kind = "core reset";
      bench.top->core_held = 1;
      bench.aborted = true;
      bench.abort_cycle = bench.cycle;
      bench.returns.clear();
      bench.return_residence.clear();
      int64_t until = bench.cycle + 200000;
      while (bench.top->busy && bench.cycle < until)
        bench.tick();
      if (bench.top->busy)
        fail("core reset", "still busy 200,000 cycles after the crossings were held");
      int hold = 4 + static_cast<int>(bench.random() % 30);
      for (int i = 0; i < hold; i++)
        bench.tick();
      bench.top->core_held = 0;
    } else if (abort_at >= 0) {
      kind = "abort";
      bench.top->step_abort = 1;
      bench.aborted = true;
      bench.abort_cycle = bench.cycle;
      bench.returns.clear();
      bench.return_residence.clear();
      int64_t drain = bench.cycle + 500;
      while (bench.cycle < drain)
        bench.tick();
      bench.returns.push_back({0, 0, 0, 2u << 30});
      bench.return_residence.push_back(-1);
      int64_t until = bench.cycle + 200000;
      while (bench.top->busy && bench.cycle < until)
        bench.tick();
      if (std::getenv("TRACE"))
        std::printf("%lld abort at %lld finished\n", static_cast<long long>(bench.cycle),
                    static_cast<long long>(bench.abort_cycle));
      if (bench.top->busy)
        fail("abort", "still busy 200,000 cycles after the abort");
      if (!bench.returns.empty())
        fail("abort", "the done item was not taken");
    } else {
      kind = "reset";
      bench.top->rst = 1;
      bench.model->controller_reset(true);
      int hold = 4 + static_cast<int>(bench.random() % 30);
      for (int i = 0; i < hold; i++)
        bench.tick();
      bench.top->rst = 0;
      // the host loads the topology again, because the reset may have cut a write
      image->load(*bench.model, !frames);
      if (bench.top->busy)
        fail("reset", "busy after the reset");
    }
  }

  // a whole step, which after a cut starts in the first cycle the domain is out of reset
  bench.start_step();
  bench.run(limit);
  int64_t drain = bench.cycle + 2000;
  while (bench.cycle < drain)
    bench.tick();
  bench.check_results();

  std::printf("%s: grid %dx%dx%d, %zu atoms, %zu residences, %d loads of %lld cycles on average, %lld cycles, "
              "%lld activates\n",
              kind.c_str(), image->grid[0], image->grid[1], image->grid[2], image->atoms.size(),
              bench.residences.size(), bench.loads,
              static_cast<long long>(bench.timed_loads ? bench.load_cycles / bench.timed_loads : 0),
              static_cast<long long>(bench.cycle), static_cast<long long>(bench.model->activates));
  if (failures) {
    std::string checks;
    for (const auto& entry : failed_checks)
      checks += " " + entry.first;
    std::printf("FAIL streamer bench %s:%s\n", system_path.c_str(), checks.c_str());
    return 1;
  }
  std::printf("ok   streamer bench %s\n", system_path.c_str());
  return 0;
}
