#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vcore.h"
#include "Vcore___024root.h"
#include "sdm/files.h"
#include "sdm/numerics.h"
#include "sdm/sweep.h"
#include "verilated.h"

namespace {

constexpr uint64_t CORE_PERIOD = 11111;
constexpr uint64_t SDRAM_PERIOD = 10000;
constexpr int SLOTS = 128;
constexpr int RECORDS = 8;
constexpr int FAR_POOL = 2048;
constexpr uint64_t CROSSING = 3 * CORE_PERIOD;
constexpr uint64_t WATCHDOG = 400000;
constexpr uint64_t CROWD_WINDOW = 4;

enum Reason {
  REASON_ROW,
  REASON_ROW_BLOCKED,
  REASON_CLAIM,
  REASON_CLAIM_BLOCKED,
  REASON_FAR,
  REASON_TAG,
  REASON_DRAIN,
  REASON_DRAIN_BLOCKED,
  REASON_DRAIN_WAIT,
  REASON_NEXT_CELL,
  REASON_TAIL,
  REASON_OTHER,
  REASONS
};

const char *const REASON_NAMES[REASONS] = {"row", "row_blocked", "claim", "claim_blocked", "far_copy", "tag_wait",
                                           "drain", "drain_blocked", "drain_wait", "next_cell", "tail", "other"};

enum LoadKind { LOAD_PRELOAD = 0, LOAD_LOADED = 1, LOAD_HOME = 2, LOAD_START = 3 };
enum ReturnKind { RETURN_ENTRY = 0, RETURN_HOME_FREE = 1, RETURN_DONE = 2 };

[[noreturn]] void usage(const std::string &message) {
  std::fprintf(stderr, "tb_core: %s\n", message.c_str());
  std::fprintf(stderr,
               "usage: tb_core --system FILE --setup FILE --name NAME [--seed N] [--stall P] [--gap P]\n"
               "               [--abort] [--reset] [--crossing-reset] [--naive-reload] [--crowded-slots]\n");
  std::exit(2);
}

// a bit vector wide enough for every port of the core
struct Bits {
  std::array<uint32_t, 8> word{};

  void set(int lsb, int width, uint64_t value) {
    for (int i = 0; i < width; i++) {
      int bit = lsb + i;
      uint32_t mask = 1u << (bit % 32);
      if ((value >> i) & 1)
        word[bit / 32] |= mask;
      else
        word[bit / 32] &= ~mask;
    }
  }

  uint64_t get(int lsb, int width) const {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
      int bit = lsb + i;
      value |= uint64_t((word[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
  }
};

int64_t sign_extend(uint64_t value, int width) {
  uint64_t sign = uint64_t(1) << (width - 1);
  return int64_t((value ^ sign) - sign);
}

template <typename Wide> void put(Wide &port, const Bits &bits, int words) {
  for (int i = 0; i < words; i++)
    port[i] = bits.word[i];
}

template <typename Wide> Bits take(const Wide &port, int words) {
  Bits bits;
  for (int i = 0; i < words; i++)
    bits.word[i] = port[i];
  return bits;
}

struct Residence {
  int cell = 0;
  bool upper = false;
  int slot = -1;
  bool loaded = false;
  bool freed = false;
  bool partial_written = false;
};

struct Item {
  uint64_t visible = 0;
  Bits bits;
};

struct Write {
  int address = 0;
  Bits bits;
};

class Bench {
 public:
  Bench(const std::string &system_path, const std::string &setup_path, uint32_t seed);
  ~Bench();

  int run();

  std::string name;
  double stall = 0.0;
  double gap = 0.0;
  bool abort_test = false;
  bool reset_test = false;
  bool crossing_test = false;
  bool naive_reload = false;
  bool crowded_slots = false;

 private:
  void tick();
  void core_edge();
  void sdram_edge();
  bool settle_core();

  void reset();
  void load_tables();
  void start_attempt();
  bool wait_finished(uint32_t &status);
  bool sweep(bool abort_midway);
  bool check_forces(uint32_t status);

  void streamer();
  void loader();
  void gatherer();
  void push_item(const Bits &bits);
  void take_return(const Bits &bits);
  bool fail(const std::string &what);

  sdm::System system;
  sdm::Setup setup;
  sdm::Arrangement arrangement;
  sdm::Topology topology;
  sdm::ModelResult model;

  Vcore *top = nullptr;
  std::mt19937 random;
  uint64_t now = 0;
  uint64_t next_core = 0, next_sdram = 5000;
  uint64_t core_cycles = 0;
  uint64_t progress = 0;
  bool failed = false;
  std::string failure;

  // streamer state of one attempt
  bool streaming = false;
  std::vector<Residence> residences;
  std::vector<int> first_residence, second_residence;
  std::vector<int> need_order;
  size_t need_head = 0;
  int slot_residence[SLOTS];
  std::vector<int> free_slots;
  std::deque<Write> window_writes, home_writes, far_writes;
  int loading = -1;
  int gathering = -1;
  int next_home = 0;
  bool record_used[RECORDS] = {};
  int record_far[RECORDS] = {};
  int far_head = 0, far_used = 0;
  std::deque<std::pair<uint64_t, int>> slot_releases;
  std::deque<Item> load_queue;
  uint64_t last_visible = 0;
  std::vector<std::array<int64_t, 3>> partial, final_sum;
  std::vector<bool> have_final;
  bool done_seen = false;
  int entries_after_abort = 0;
  bool done_after_abort = false;

  // core-side handshakes driven for this cycle
  bool abort_request = false;
  bool start_request = false;
  std::deque<Bits> table_items;

  // pipeline use and what the sequencer did meanwhile
  uint64_t issued = 0, first_issue = 0, last_issue = 0;
  uint64_t reasons[REASONS] = {};
  uint64_t credit_stalls = 0, idle_groups = 0;
  std::vector<uint64_t> last_update[3] = {std::vector<uint64_t>(8192), std::vector<uint64_t>(8192),
                                          std::vector<uint64_t>(8192)};
  uint64_t crowded_updates = 0;
};

Bench::Bench(const std::string &system_path, const std::string &setup_path, uint32_t seed) : random(seed) {
  system = sdm::read_system(system_path);
  setup = sdm::read_setup(setup_path);
  sdm::ModelOptions options;
  model = sdm::run_model(system, setup, options);
  arrangement = sdm::arrange(system);
  topology = sdm::build_topology(system);
  top = new Vcore;
}

Bench::~Bench() {
  top->final();
  delete top;
}

bool Bench::fail(const std::string &what) {
  if (!failed) {
    failed = true;
    failure = what;
  }
  return false;
}

// one event of either clock, both rising edges in time order
void Bench::tick() {
  if (next_core <= next_sdram) {
    now = next_core;
    next_core += CORE_PERIOD;
    core_edge();
  } else {
    now = next_sdram;
    next_sdram += SDRAM_PERIOD;
    sdram_edge();
  }
}

void Bench::sdram_edge() {
  streamer();

  top->window_write = 0;
  top->home_write = 0;
  top->far_write = 0;
  if (!window_writes.empty()) {
    top->window_write = 1;
    top->window_address = window_writes.front().address;
    put(top->window_data, window_writes.front().bits, 4);
    window_writes.pop_front();
  }
  if (!home_writes.empty()) {
    top->home_write = 1;
    top->home_address = home_writes.front().address;
    put(top->home_data, home_writes.front().bits, 5);
    home_writes.pop_front();
  }
  if (!far_writes.empty()) {
    top->far_write = 1;
    top->far_address = far_writes.front().address;
    top->far_data = uint32_t(far_writes.front().bits.get(0, 18));
    far_writes.pop_front();
  }
  top->eval();
  top->sdram_clk = 1;
  top->eval();
  top->sdram_clk = 0;
  top->eval();
}

void Bench::core_edge() {
  core_cycles++;

  // inputs of this cycle
  bool load_offered = !load_queue.empty() && load_queue.front().visible <= now;
  top->load_valid = load_offered;
  if (load_offered)
    put(top->load_data, load_queue.front().bits, 4);
  bool return_taken = std::uniform_real_distribution<double>(0, 1)(random) >= stall;
  top->return_ready = return_taken;
  top->abort_valid = abort_request;
  top->start_valid = start_request;
  top->table_valid = !table_items.empty();
  if (!table_items.empty())
    put(top->table_data, table_items.front(), 4);
  top->eval();

  // transfers at this edge
  bool load_fire = load_offered && top->load_ready;
  bool return_fire = top->return_valid && return_taken;
  Bits returned = take(top->return_data, 4);
  bool abort_fire = abort_request && top->abort_ready;
  bool start_fire = start_request && top->start_ready;
  bool table_fire = !table_items.empty() && top->table_ready;

  auto *root = top->rootp;
  int beats = root->core__DOT__groups__BRA__0__KET____DOT__arbiter__DOT__out_valid
            + root->core__DOT__groups__BRA__1__KET____DOT__arbiter__DOT__out_valid
            + root->core__DOT__groups__BRA__2__KET____DOT__arbiter__DOT__out_valid;
  if (beats) {
    if (issued == 0)
      first_issue = core_cycles;
    last_issue = core_cycles;
    issued += beats;
  }

  // partner entries that all three pipelines update within a few cycles
  int valid = root->core__DOT__cache__DOT__pipe_valid & root->core__DOT__cache__DOT__pipe_write;
  uint64_t addresses = root->core__DOT__cache__DOT__pipe_address;
  for (int p = 0; p < 3; p++)
    if ((valid >> p) & 1) {
      int address = int((addresses >> (13 * p)) & 0x1fff);
      last_update[p][address] = core_cycles;
      bool all = true;
      for (int q = 0; q < 3; q++)
        all = all && last_update[q][address] != 0 && core_cycles - last_update[q][address] <= CROWD_WINDOW;
      crowded_updates += all;
    }

  // what the sequencer does in each cycle of the sweep, for the use report
  if (issued > 0 && streaming) {
    credit_stalls += !root->core__DOT__groups__BRA__0__KET____DOT__arbiter__DOT__can_issue
                   + !root->core__DOT__groups__BRA__1__KET____DOT__arbiter__DOT__can_issue
                   + !root->core__DOT__groups__BRA__2__KET____DOT__arbiter__DOT__can_issue;
    if (root->core__DOT__sweep__DOT__sequencer__DOT__state == 2 && root->core__DOT__sweep__DOT__sequencer__DOT__atoms_left) {
      int groups = root->core__DOT__sweep__DOT__sequencer__DOT__group_state;
      for (int g = 0; g < 3; g++)
        idle_groups += ((groups >> (2 * g)) & 3) == 0;
    }
    int mode = root->core__DOT__sweep__DOT__sequencer__DOT__mode;
    int state = root->core__DOT__sweep__DOT__sequencer__DOT__state;
    bool go = root->core__DOT__sweep__DOT__sequencer__DOT__go;
    int reason;
    if (state == 1)
      reason = REASON_NEXT_CELL;
    else if (state == 3)
      reason = REASON_TAIL;
    else if (state != 2)
      reason = REASON_OTHER;
    else if (root->core__DOT__sweep__DOT__sequencer__DOT__far_stall)
      reason = REASON_FAR;
    else if (mode == 3)
      reason = go ? REASON_ROW : REASON_ROW_BLOCKED;
    else if (mode == 1 || mode == 2)
      reason = go ? REASON_CLAIM : REASON_CLAIM_BLOCKED;
    else if (mode == 4)
      reason = go ? REASON_DRAIN : REASON_DRAIN_BLOCKED;
    else if (root->core__DOT__sweep__DOT__sequencer__DOT__atoms_left)
      reason = REASON_TAG;
    else if (root->core__DOT__sweep__DOT__sequencer__DOT__drain_outstanding)
      reason = REASON_DRAIN_WAIT;
    else
      reason = REASON_OTHER;
    reasons[reason]++;
  }

  top->clk = 1;
  top->eval();
  top->clk = 0;
  top->eval();

  if (load_fire) {
    load_queue.pop_front();
    progress = core_cycles;
  }
  if (return_fire) {
    take_return(returned);
    progress = core_cycles;
  }
  if (abort_fire)
    abort_request = false;
  if (start_fire)
    start_request = false;
  if (table_fire)
    table_items.pop_front();
}

void Bench::reset() {
  top->clk = 0;
  top->sdram_clk = 0;
  top->rst = 1;
  top->eval();
  for (int i = 0; i < 4; i++)
    tick();
  top->rst = 0;
}

void Bench::load_tables() {
  auto entry = [&](int select, int address, sdm::u128 value) {
    Bits bits;
    bits.set(0, 64, uint64_t(value));
    bits.set(64, 32, uint64_t(value >> 64));
    bits.set(96, 10, address);
    bits.set(106, 2, select);
    table_items.push_back(bits);
  };
  for (int i = 0; i < 512; i++)
    entry(0, i, setup.t12[i]);
  for (int i = 0; i < 512; i++)
    entry(1, i, setup.t6[i]);
  for (int i = 0; i < 1024; i++)
    entry(2, i, setup.tq[i]);
  for (int i = 0; i < 1024; i++)
    entry(3, i, sdm::u128(setup.c12[i]) | sdm::u128(setup.c6[i]) << 32);
  uint64_t limit = core_cycles + 20000;
  while (!table_items.empty() && core_cycles < limit)
    tick();
  if (!table_items.empty())
    fail("the table port took no entry");
}

// need order, residences and the step registers of a fresh attempt
void Bench::start_attempt() {
  int cells = arrangement.cells();
  int plane = arrangement.grid[0] * arrangement.grid[1];
  residences.clear();
  first_residence.assign(cells, -1);
  second_residence.assign(cells, -1);
  need_order.clear();
  for (int cell = 0; cell < cells; cell++) {
    first_residence[cell] = int(residences.size());
    residences.push_back({cell, false});
    if (cell < plane) {
      second_residence[cell] = int(residences.size());
      residences.push_back({cell, true});
    }
  }
  std::vector<bool> listed(residences.size(), false);
  static const int own[3] = {0, 0, 0};
  for (int home = 0; home < cells; home++) {
    int at[3] = {home % arrangement.grid[0], home / arrangement.grid[0] % arrangement.grid[1], home / plane};
    for (int entry = 0; entry < 14; entry++) {
      const int *offset = entry == 0 ? own : sdm::HALF_SHELL[entry - 1];
      int index[3];
      for (int axis = 0; axis < 3; axis++)
        index[axis] = (at[axis] + offset[axis] + arrangement.grid[axis]) % arrangement.grid[axis];
      int cell = index[0] + arrangement.grid[0] * (index[1] + arrangement.grid[1] * index[2]);
      bool upper = at[2] == arrangement.grid[2] - 1 && offset[2] == 1;
      int residence = upper ? second_residence[cell] : first_residence[cell];
      if (!listed[residence]) {
        listed[residence] = true;
        need_order.push_back(residence);
      }
    }
  }
  need_head = 0;
  for (int &s : slot_residence)
    s = -1;
  free_slots.clear();
  for (int slot = 0; slot < SLOTS; slot++)
    free_slots.push_back(slot);
  window_writes.clear();
  home_writes.clear();
  far_writes.clear();
  loading = -1;
  gathering = -1;
  next_home = 0;
  for (int r = 0; r < RECORDS; r++)
    record_used[r] = false;
  far_head = 0;
  far_used = 0;
  slot_releases.clear();
  size_t atoms = arrangement.atoms.size();
  partial.assign(atoms, {0, 0, 0});
  final_sum.assign(atoms, {0, 0, 0});
  have_final.assign(atoms, false);
  done_seen = false;
  issued = 0;
  for (uint64_t &count : reasons)
    count = 0;
  credit_stalls = 0;
  idle_groups = 0;
  crowded_updates = 0;
  for (auto &updates : last_update)
    std::fill(updates.begin(), updates.end(), 0);

  top->start_grid = setup.grid[0] | setup.grid[1] << 4 | setup.grid[2] << 8;
  Bits edges;
  for (int axis = 0; axis < 3; axis++)
    edges.set(27 * axis, 27, uint64_t(setup.cell_edge[axis]));
  put(top->start_cell_edge, edges, 3);
  top->start_rc2 = setup.rc2;
  top->start_filter_rc2 = uint32_t(setup.filter_rc2);
  top->start_table_exp = uint8_t(setup.table_exp);
  top->start_force_shift = uint16_t(setup.force_shift) & 0xfff;
  top->start_scale14_lj = setup.scale14_lj;
  start_request = true;
  uint64_t limit = core_cycles + 10000;
  while (start_request && core_cycles < limit)
    tick();
  if (start_request) {
    fail("the core never took the step start");
    return;
  }

  Bits start;
  start.set(126, 2, LOAD_START);
  push_item(start);
  streaming = true;
}

void Bench::push_item(const Bits &bits) {
  uint64_t visible = std::max(last_visible, now + CROSSING);
  if (std::uniform_real_distribution<double>(0, 1)(random) < gap)
    visible += CORE_PERIOD * std::uniform_int_distribution<int>(1, 40)(random);
  last_visible = visible;
  load_queue.push_back({visible, bits});
}

void Bench::streamer() {
  while (!slot_releases.empty() && slot_releases.front().first <= now) {
    int slot = slot_releases.front().second;
    int index = slot_residence[slot];
    residences[index].freed = true;
    if (!residences[index].upper && residences[index].cell < arrangement.grid[0] * arrangement.grid[1])
      residences[index].partial_written = true;
    slot_residence[slot] = -1;
    free_slots.push_back(slot);
    slot_releases.pop_front();
  }
  if (!streaming)
    return;
  loader();
  gatherer();
}

// residences in need order, one at a time
void Bench::loader() {
  if (loading >= 0) {
    if (!window_writes.empty())
      return;
    Residence &residence = residences[loading];
    int first = arrangement.cell_start[residence.cell];
    int count = arrangement.cell_start[residence.cell + 1] - first;
    if (residence.upper)
      for (int k = 0; k < count; k++) {
        Bits preload;
        for (int axis = 0; axis < 3; axis++)
          preload.set(36 * axis, 36, uint64_t(partial[first + k][axis]));
        preload.set(108, 13, residence.slot * 64 + k);
        preload.set(126, 2, LOAD_PRELOAD);
        push_item(preload);
      }
    Bits loaded;
    loaded.set(0, 7, residence.slot);
    loaded.set(7, 9, residence.cell);
    loaded.set(16, 1, residence.upper);
    loaded.set(17, 7, count);
    loaded.set(126, 2, LOAD_LOADED);
    push_item(loaded);
    residence.loaded = true;
    loading = -1;
    return;
  }

  while (need_head < need_order.size() && residences[need_order[need_head]].slot >= 0)
    need_head++;
  if (need_head == need_order.size() || free_slots.empty())
    return;
  int index = need_order[need_head];
  Residence &residence = residences[index];
  if (residence.upper && !naive_reload && !residences[first_residence[residence.cell]].partial_written)
    return;

  // crowded runs keep every slot of one parity, so all partners meet in the same banks
  size_t pick = std::uniform_int_distribution<size_t>(0, free_slots.size() - 1)(random);
  if (crowded_slots)
    for (size_t i = 0; i < free_slots.size(); i++)
      if (free_slots[i] % 2 == 0) {
        pick = i;
        break;
      }
  residence.slot = free_slots[pick];
  free_slots.erase(free_slots.begin() + long(pick));
  slot_residence[residence.slot] = index;
  loading = index;

  int first = arrangement.cell_start[residence.cell];
  int count = arrangement.cell_start[residence.cell + 1] - first;
  for (int k = 0; k < count; k++) {
    const sdm::Atom &atom = arrangement.atoms[first + k];
    Write write;
    write.address = residence.slot * 64 + k;
    write.bits.set(0, 27, uint64_t(atom.x[0]));
    write.bits.set(27, 27, uint64_t(atom.x[1]));
    write.bits.set(54, 27, uint64_t(atom.x[2]));
    write.bits.set(81, 15, uint64_t(atom.id));
    write.bits.set(96, 5, uint64_t(atom.type));
    write.bits.set(101, 16, uint64_t(uint16_t(atom.charge)));
    window_writes.push_back(write);
  }
}

// home records in home-cell order, at most eight ahead, far entries in a ring
void Bench::gatherer() {
  if (gathering >= 0) {
    if (!home_writes.empty() || !far_writes.empty())
      return;
    int first = arrangement.cell_start[gathering];
    int count = arrangement.cell_start[gathering + 1] - first;
    Bits home;
    home.set(0, 3, gathering % RECORDS);
    home.set(3, 9, gathering);
    home.set(12, 7, count);
    home.set(126, 2, LOAD_HOME);
    push_item(home);
    gathering = -1;
    return;
  }
  if (next_home >= arrangement.cells())
    return;
  int record = next_home % RECORDS;
  if (record_used[record])
    return;
  int first = arrangement.cell_start[next_home];
  int count = arrangement.cell_start[next_home + 1] - first;
  int far = 0;
  for (int k = 0; k < count; k++)
    far += int(topology.far[arrangement.atoms[first + k].id].size());
  if (far_used + far > FAR_POOL)
    return;

  for (int k = 0; k < count; k++) {
    const sdm::Atom &atom = arrangement.atoms[first + k];
    const auto &codes = topology.codes[atom.id];
    const auto &list = topology.far[atom.id];
    Write write;
    write.address = record * 64 + k;
    for (int i = 0; i < 64; i++)
      write.bits.set(2 * i, 2, codes[i]);
    write.bits.set(128, 5, list.size());
    write.bits.set(133, 11, (far_head + far_used) % FAR_POOL);
    home_writes.push_back(write);
    for (const sdm::FarEntry &entry : list) {
      Write far_write;
      far_write.address = (far_head + far_used) % FAR_POOL;
      far_write.bits.set(0, 17, sdm::far_word(entry.id, entry.cls));
      far_write.bits.set(17, 1, 1);
      far_writes.push_back(far_write);
      far_used++;
    }
  }
  record_used[record] = true;
  record_far[record] = far;
  gathering = next_home;
  next_home++;
}

void Bench::take_return(const Bits &bits) {
  // after an abort the streamer drops every item up to the done item that ends the attempt
  if (!streaming) {
    if (bits.get(126, 2) == RETURN_DONE)
      done_after_abort = true;
    else
      entries_after_abort++;
    return;
  }
  int kind = int(bits.get(126, 2));
  if (kind == RETURN_ENTRY) {
    int address = int(bits.get(108, 13));
    bool last = bits.get(121, 1);
    int slot = address / 64, atom = address % 64;
    int index = slot_residence[slot];
    if (index < 0 || !residences[index].loaded) {
      fail("entry " + std::to_string(address) + " returned from a slot that holds no residence");
      return;
    }
    const Residence &residence = residences[index];
    int first = arrangement.cell_start[residence.cell];
    int count = arrangement.cell_start[residence.cell + 1] - first;
    std::array<int64_t, 3> sum;
    for (int axis = 0; axis < 3; axis++)
      sum[axis] = sign_extend(bits.get(36 * axis, 36), 36);
    if (atom >= count) {
      if (sum[0] || sum[1] || sum[2])
        fail("entry " + std::to_string(address) + " past the atom count is not zero");
    } else if (!residence.upper && residence.cell < arrangement.grid[0] * arrangement.grid[1]) {
      partial[first + atom] = sum;
    } else {
      if (have_final[first + atom])
        fail("atom " + std::to_string(arrangement.atoms[first + atom].id) + " returned twice");
      have_final[first + atom] = true;
      final_sum[first + atom] = sum;
    }
    if (last != (atom == 63))
      fail("last flag on entry " + std::to_string(address));
    if (last)
      slot_releases.push_back({now + 40 * SDRAM_PERIOD, slot});
  } else if (kind == RETURN_HOME_FREE) {
    int record = int(bits.get(0, 3));
    if (!record_used[record])
      fail("home record " + std::to_string(record) + " freed twice");
    record_used[record] = false;
    far_head = (far_head + record_far[record]) % FAR_POOL;
    far_used -= record_far[record];
  } else if (kind == RETURN_DONE) {
    done_seen = true;
  } else {
    fail("unknown return item");
  }
}

bool Bench::wait_finished(uint32_t &status) {
  progress = core_cycles;
  while (!top->finished_valid) {
    tick();
    if (core_cycles - progress > WATCHDOG)
      return fail("no finished word");
  }
  status = top->finished_status;
  top->finished_ready = 1;
  while (top->finished_valid)
    tick();
  top->finished_ready = 0;
  return true;
}

// an abort or a reset once a share of the pairs has been issued, then the step from the start
bool Bench::sweep(bool interrupt) {
  start_attempt();
  if (failed)
    return false;
  uint64_t interrupt_at = model.filter_passed * std::uniform_int_distribution<uint64_t>(30, 70)(random) / 100;
  progress = core_cycles;
  while (!done_seen && !failed) {
    tick();
    if (interrupt && issued >= interrupt_at) {
      streaming = false;
      if (reset_test) {
        std::printf("%s: reset after %llu pairs\n", name.c_str(), (unsigned long long)issued);
        top->rst = 1;
        for (int i = 0; i < 5; i++)
          tick();
        top->rst = 0;
        load_queue.clear();
        table_items.clear();
        if (top->start_ready)
          return fail("start taken in the first cycle after reset, while the cache still clears");
        uint64_t limit = core_cycles + 5000;
        while (!top->start_ready && core_cycles < limit)
          tick();
        if (!top->start_ready)
          return fail("the core did not become ready after the reset");
        return true;
      }
      if (crossing_test) {
        // the crossings to the sdram side are held as a reset of that side holds them, and the core
        // must drop the step without a done item or a finished word
        std::printf("%s: crossings held after %llu pairs\n", name.c_str(), (unsigned long long)issued);
        done_after_abort = false;
        top->crossing_held = 1;
        for (int i = 0; i < 12; i++)
          tick();
        top->crossing_held = 0;
        load_queue.clear();
        table_items.clear();
        uint64_t limit = core_cycles + 5000;
        while (!top->start_ready && core_cycles < limit) {
          tick();
          if (top->finished_valid)
            return fail("a finished word was sent for the dropped step");
        }
        if (!top->start_ready)
          return fail("the core did not become idle after its crossings were held");
        for (int i = 0; i < 200; i++)
          tick();
        if (top->finished_valid)
          return fail("a finished word was sent for the dropped step");
        if (done_after_abort)
          return fail("a done item was sent for the dropped step");
        return true;
      }
      abort_request = true;
      done_after_abort = false;
      uint32_t status = 0;
      if (!wait_finished(status))
        return false;
      std::printf("%s: aborted after %llu pairs, status 0x%02x, %d return items after the abort\n", name.c_str(),
                  (unsigned long long)issued, status, entries_after_abort);
      if (!(status & 0x20))
        return fail("the abort was not reported");
      // the done item and the finished word travel by different crossings, so either may come first
      for (int i = 0; i < 2000 && !done_after_abort; i++)
        tick();
      if (!done_after_abort)
        return fail("no done item closed the aborted attempt");
      if (status & 0x40)
        return fail("fault reported by the aborted attempt");
      return true;
    }
    if (core_cycles - progress > WATCHDOG) {
      if (naive_reload)
        break;
      return fail("no progress for " + std::to_string(WATCHDOG) + " cycles");
    }
  }
  if (failed)
    return false;
  if (naive_reload && !done_seen) {
    // the sweep hangs once a second residence took the cell's entry, so end it with an abort
    abort_request = true;
    streaming = false;
  }
  uint32_t status = 0;
  if (!wait_finished(status))
    return false;
  streaming = false;
  return check_forces(status);
}

bool Bench::check_forces(uint32_t status) {
  if (naive_reload) {
    std::printf("%s: status 0x%02x\n", name.c_str(), status);
    if (!(status & 0x40))
      return fail("a second residence of a loaded cell was not reported");
    return true;
  }
  if (status & 0x40)
    return fail("the core reported a fault");
  if (status & 0x20)
    return fail("the step was reported aborted");

  if (next_home != arrangement.cells())
    return fail("the sweep ended before every home record was gathered");
  for (int record = 0; record < RECORDS; record++)
    if (record_used[record])
      return fail("home record " + std::to_string(record) + " was never freed");

  int mismatches = 0;
  uint32_t out_sat = 0;
  for (size_t i = 0; i < arrangement.atoms.size(); i++) {
    if (!have_final[i]) {
      mismatches++;
      if (mismatches <= 5)
        std::printf("%s: atom %d never returned\n", name.c_str(), arrangement.atoms[i].id);
      continue;
    }
    for (int axis = 0; axis < 3; axis++) {
      if (final_sum[i][axis] > INT32_MAX || final_sum[i][axis] < INT32_MIN)
        out_sat = sdm::OUT_SAT;
    }
    if (final_sum[i] != model.sums[i]) {
      mismatches++;
      if (mismatches <= 5)
        std::printf("%s: atom %d has %lld %lld %lld, model %lld %lld %lld\n", name.c_str(), arrangement.atoms[i].id,
                    (long long)final_sum[i][0], (long long)final_sum[i][1], (long long)final_sum[i][2],
                    (long long)model.sums[i][0], (long long)model.sums[i][1], (long long)model.sums[i][2]);
    }
  }
  if (mismatches)
    return fail(std::to_string(mismatches) + " atoms differ from the model");

  uint32_t engine_flags = (status & 0x1 ? sdm::CONTRIB_SAT : 0) | (status & 0x4 ? sdm::FP_OVERFLOW : 0) |
                          (status & 0x8 ? sdm::CLOSE_CONTACT : 0) | out_sat;
  uint32_t model_flags = model.forces.flags & ~uint32_t(sdm::CELL_MISMATCH);
  if (engine_flags != model_flags)
    return fail("flags " + std::to_string(engine_flags) + ", model " + std::to_string(model_flags));

  uint64_t span = last_issue - first_issue + 1;
  std::printf("%s: %zu atoms equal to the model, flags %x, %llu pairs issued, model %llu, use %.3f over %llu cycles\n",
              name.c_str(), arrangement.atoms.size(), engine_flags, (unsigned long long)issued,
              (unsigned long long)model.filter_passed, double(issued) / (3.0 * double(span)),
              (unsigned long long)span);
  uint64_t counted = 0;
  for (uint64_t count : reasons)
    counted += count;
  std::printf("%s: sequencer cycles", name.c_str());
  for (int r = 0; r < REASONS; r++)
    std::printf(" %s=%.1f%%", REASON_NAMES[r], 100.0 * double(reasons[r]) / double(std::max<uint64_t>(counted, 1)));
  std::printf(" credit_stall_cycles=%llu idle_group_cycles=%llu\n", (unsigned long long)credit_stalls,
              (unsigned long long)idle_groups);
  std::printf("%s: %llu updates met updates of the other two pipelines to the same entry within %llu cycles\n",
              name.c_str(), (unsigned long long)crowded_updates, (unsigned long long)CROWD_WINDOW);
  if (crowded_slots && crowded_updates == 0)
    return fail("no entry was updated by all three pipelines together");
  if (issued != model.filter_passed)
    return fail("pairs issued differ from the filter count of the model");
  return true;
}

int Bench::run() {
  reset();
  uint64_t limit = core_cycles + 5000;
  while (!top->start_ready && core_cycles < limit)
    tick();
  if (!top->start_ready)
    fail("the core did not become ready after reset");
  if (!failed)
    load_tables();
  // the attempt after an abort or a reset must give the same bits
  if (!failed && (abort_test || reset_test || crossing_test))
    sweep(true);
  if (!failed)
    sweep(false);
  if (failed) {
    std::printf("FAIL %s: %s (core cycle %llu)\n", name.c_str(), failure.c_str(), (unsigned long long)core_cycles);
    return 1;
  }
  std::printf("PASS %s: %llu core cycles\n", name.c_str(), (unsigned long long)core_cycles);
  return 0;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string system_path, setup_path, name = "core";
  uint32_t seed = 1;
  double stall = 0.0, gap = 0.0;
  bool abort_test = false, reset_test = false, crossing_test = false, naive_reload = false, crowded_slots = false;
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc)
        usage(option + " needs a value");
      return argv[++i];
    };
    if (option == "--system")
      system_path = value();
    else if (option == "--setup")
      setup_path = value();
    else if (option == "--name")
      name = value();
    else if (option == "--seed")
      seed = uint32_t(std::stoul(value()));
    else if (option == "--stall")
      stall = std::stod(value());
    else if (option == "--gap")
      gap = std::stod(value());
    else if (option == "--abort")
      abort_test = true;
    else if (option == "--reset")
      reset_test = true;
    else if (option == "--crossing-reset")
      crossing_test = true;
    else if (option == "--naive-reload")
      naive_reload = true;
    else if (option == "--crowded-slots")
      crowded_slots = true;
    else
      usage("unexpected argument '" + option + "'");
  }
  if (system_path.empty() || setup_path.empty())
    usage("--system and --setup are required");

  try {
    Bench bench(system_path, setup_path, seed);
    bench.name = name;
    bench.stall = stall;
    bench.gap = gap;
    bench.abort_test = abort_test;
    bench.reset_test = reset_test;
    bench.crossing_test = crossing_test;
    bench.naive_reload = naive_reload;
    bench.crowded_slots = crowded_slots;
    return bench.run();
  } catch (const std::exception &error) {
    std::printf("FAIL %s: %s\n", name.c_str(), error.what());
    return 1;
  }
}
