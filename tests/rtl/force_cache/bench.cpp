#include "bench.h"

#include <cstdio>

#include "verilated.h"

namespace {

template <std::size_t N>
void put(VlWide<N> &wide, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      wide[bit / 32] |= mask;
    else
      wide[bit / 32] &= ~mask;
  }
}

template <typename T>
void put(T &word, int lsb, int width, uint64_t value) {
  uint64_t mask = ((uint64_t(1) << width) - 1) << lsb;
  word = T((uint64_t(word) & ~mask) | ((value << lsb) & mask));
}

template <std::size_t N>
uint64_t get(const VlWide<N> &wide, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    if ((wide[bit / 32] >> (bit % 32)) & 1) value |= uint64_t(1) << i;
  }
  return value;
}

template <typename T>
uint64_t get(T word, int lsb, int width) {
  return (uint64_t(word) >> lsb) & ((uint64_t(1) << width) - 1);
}

int64_t sign36(uint64_t value) {
  value &= (uint64_t(1) << 36) - 1;
  return (value & (uint64_t(1) << 35)) ? int64_t(value) - (int64_t(1) << 36) : int64_t(value);
}

void add(Vector3 &to, const int32_t c[3], int sign) {
  to.x += sign * int64_t(c[0]);
  to.y += sign * int64_t(c[1]);
  to.z += sign * int64_t(c[2]);
}

}  // namespace

int64_t wrap36(int64_t value) { return sign36(uint64_t(value)); }

Bench::Bench(int credits, int latency, uint32_t seed)
    : credits_max(credits), latency(latency), entries(ENTRIES), random(seed), dut(new Vforce_cache) {
  reset();
  wait_ready();
}

Bench::~Bench() { dut->final(); }

void Bench::fail(const std::string &message) {
  if (failure.empty()) failure = "cycle " + std::to_string(cycle) + ": " + message;
}

void Bench::forget_model() {
  for (auto &entry : entries) entry = Vector3();
  for (int p = 0; p < PIPELINES; p++)
    for (int t = 0; t < TAGS; t++) accumulator[p][t] = Vector3();
}

void Bench::reset(int cycles) {
  dut->rst = 1;
  dut->clear = 0;
  dut->flag_clear = 0;
  for (int i = 0; i < cycles; i++) {
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
  }
  dut->rst = 0;
  dut->eval();
  for (int p = 0; p < PIPELINES; p++) {
    credits[p] = credits_max;
    waiting[p].clear();
    active[p].clear();
    drains[p].clear();
    raw[p].clear();
    delay[p].clear();
    for (int t = 0; t < TAGS; t++) tag_claimed[p][t] = false;
  }
  preloads.clear();
  readout_requests.clear();
  readouts_pending = 0;
  forget_model();
}

void Bench::wait_ready(uint64_t limit) {
  uint64_t start = cycle;
  while (dut->busy) {
    step();
    if (cycle - start > limit) {
      fail("busy never fell");
      return;
    }
  }
  if (dut->readout_request_ready != 1 || dut->preload_ready != 1) fail("ports not ready after busy fell");
  if (dut->tag_free != 0xfff) fail("tags not free after busy fell");
  cycle = 0;
}

void Bench::clear_cache() {
  clear_request = true;
  step();
  if (!dut->busy) fail("busy did not rise after clear");
  uint64_t start = cycle;
  while (dut->busy && failure.empty()) {
    step();
    if (cycle - start > 5000) fail("clear never finished");
  }
  forget_model();
  for (int p = 0; p < PIPELINES; p++) {
    active[p].clear();
    for (int t = 0; t < TAGS; t++) tag_claimed[p][t] = false;
  }
  if (dut->tag_free != 0xfff) fail("tags not free after clear");
}

int Bench::free_tag(int group) const {
  for (int t = 0; t < TAGS; t++)
    if (((dut->tag_free >> (4 * group + t)) & 1) && !tag_claimed[group][t]) return t;
  return -1;
}

// the arbiter of group p: home-end and drain markers take no slot, one pair per cycle if a credit is left
Beat Bench::arbitrate(int p) {
  Beat beat;
  if (!raw[p].empty()) {
    beat = raw[p].front();
    raw[p].pop_front();
    if (beat.valid && !ignore_credits) {
      if (credits[p] == 0) fail("a raw beat found no credit");
      credits[p]--;
    }
    return beat;
  }

  bool chance = std::uniform_real_distribution<double>(0, 1)(random) < issue_probability;
  std::vector<int> ready;
  for (int i = 0; i < int(active[p].size()); i++)
    if (!active[p][i].pairs.empty()) ready.push_back(i);
  if (chance && !ready.empty()) {
    if (credits[p] == 0 && !ignore_credits) {
      credits_exhausted = true;
    } else {
      HomeAtom &atom = active[p][ready[random() % ready.size()]];
      Pair pair = atom.pairs.front();
      atom.pairs.pop_front();
      credits[p]--;
      beat.valid = true;
      beat.write = pair.write;
      beat.tag = atom.tag;
      beat.address = pair.address;
      for (int axis = 0; axis < 3; axis++) beat.c[axis] = pair.write ? pair.c[axis] : 0;
    }
  }

  // the pair of this cycle counts as earlier than the marker, so an atom may end in the same cycle
  for (auto it = active[p].begin(); it != active[p].end(); ++it) {
    if (it->pairs.empty() && !it->hold_open) {
      beat.home_end = true;
      beat.home_end_tag = it->tag;
      active[p].erase(it);
      break;
    }
  }

  if (!drains[p].empty() && active[p].empty() && waiting[p].empty()) {
    beat.drain = true;
    beat.drain_id = drains[p].front();
    drains[p].pop_front();
  }
  return beat;
}

void Bench::drive(const Beat beats[PIPELINES]) {
  dut->pipe_valid = 0;
  dut->pipe_write = 0;
  dut->pipe_home_end = 0;
  dut->pipe_drain = 0;
  for (int p = 0; p < PIPELINES; p++) {
    const Beat &beat = beats[p];
    put(dut->pipe_valid, p, 1, beat.valid);
    put(dut->pipe_write, p, 1, beat.write);
    put(dut->pipe_tag, 2 * p, 2, beat.tag);
    put(dut->pipe_address, 13 * p, 13, beat.address);
    put(dut->pipe_cx, 25 * p, 25, uint32_t(beat.c[0]));
    put(dut->pipe_cy, 25 * p, 25, uint32_t(beat.c[1]));
    put(dut->pipe_cz, 25 * p, 25, uint32_t(beat.c[2]));
    put(dut->pipe_home_end, p, 1, beat.home_end);
    put(dut->pipe_home_end_tag, 2 * p, 2, beat.home_end_tag);
    put(dut->pipe_drain, p, 1, beat.drain);
    put(dut->pipe_drain_id, 8 * p, 8, beat.drain_id);
  }
}

void Bench::apply(const Beat beats[PIPELINES]) {
  for (int p = 0; p < PIPELINES; p++) {
    const Beat &beat = beats[p];
    if (beat.valid && beat.write) {
      add(entries[beat.address], beat.c, 1);
      add(accumulator[p][beat.tag], beat.c, -1);
    }
    if (beat.home_end) {
      Vector3 &sum = accumulator[p][beat.home_end_tag];
      Vector3 &entry = entries[home_address[p][beat.home_end_tag]];
      entry.x += sum.x;
      entry.y += sum.y;
      entry.z += sum.z;
      sum = Vector3();
    }
  }
}

// outputs of the current cycle
void Bench::observe() {
  if (dut->protocol_error && !expect_error) fail("protocol_error set");

  if (dut->drain_done) {
    drains_done.push_back(int(dut->drain_done_id));
    if (replay) {
      if (expected_done.empty() || expected_done.front().first != cycle)
        fail("drain_done in a cycle the replay does not expect");
      else if (expected_done.front().second != int(dut->drain_done_id))
        fail("drain_done with the wrong id");
      else
        expected_done.pop_front();
    }
  }
  if (replay && !expected_done.empty() && expected_done.front().first < cycle)
    fail("drain_done expected in cycle " + std::to_string(expected_done.front().first));
}

void Bench::check_readout() {
  if (dut->readout_valid && dut->readout_ready) {
    int address = int(dut->readout_address);
    Vector3 got{sign36(get(dut->readout_data, 0, 36)), sign36(get(dut->readout_data, 36, 36)),
                sign36(get(dut->readout_data, 72, 36))};
    Vector3 &want = entries[address];
    if (got.x != wrap36(want.x) || got.y != wrap36(want.y) || got.z != wrap36(want.z)) {
      char text[200];
      snprintf(text, sizeof text, "entry %d read %lld %lld %lld, expected %lld %lld %lld", address,
               (long long)got.x, (long long)got.y, (long long)got.z, (long long)wrap36(want.x),
               (long long)wrap36(want.y), (long long)wrap36(want.z));
      fail(text);
    }
    if (address >> 6 != readout_slot || (address & 63) != entries_read)
      fail("readout of entry " + std::to_string(address) + " out of order, expected slot " +
           std::to_string(readout_slot) + " atom " + std::to_string(entries_read));
    if (bool(dut->readout_last) != ((address & 63) == 63)) fail("readout_last wrong");
    want = Vector3();
    entries_read++;
    total_read++;
    if (dut->readout_last) readouts_pending--;
  }
}

void Bench::step() {
  observe();

  // sequencer: open at most one home atom per cycle on the claim port
  dut->claim_valid = 0;
  if (!forced_claims.empty() && forced_claims.front().cycle <= cycle) {
    {
      Claim claim = forced_claims.front();
      forced_claims.pop_front();
      dut->claim_valid = 1;
      dut->claim_group = claim.group;
      dut->claim_tag = claim.tag;
      dut->claim_address = claim.address;
      home_address[claim.group][claim.tag] = claim.address;
    }
  } else if (!replay) {
    for (int g = 0; g < PIPELINES && !dut->claim_valid; g++) {
      int tag = free_tag(g);
      if (waiting[g].empty() || int(active[g].size()) >= max_active || tag < 0) continue;
      HomeAtom atom = waiting[g].front();
      waiting[g].pop_front();
      atom.tag = tag;
      tag_claimed[g][tag] = true;
      dut->claim_valid = 1;
      dut->claim_group = g;
      dut->claim_tag = tag;
      dut->claim_address = atom.address;
      home_address[g][tag] = atom.address;
      active[g].push_back(atom);
    }
  }
  dut->clear = clear_request;
  clear_request = false;
  if (replay && !replay_clears.empty() && replay_clears.front() == cycle) {
    replay_clears.pop_front();
    dut->clear = 1;
  }

  // arbiters and pipeline delay, or the replay's beats
  Beat beats[PIPELINES];
  for (int p = 0; p < PIPELINES; p++) {
    if (replay) {
      while (!replay_beats[p].empty() && replay_beats[p].front().first == cycle) {
        const Beat &part = replay_beats[p].front().second;
        if (part.valid) {
          beats[p].valid = true;
          beats[p].write = part.write;
          beats[p].tag = part.tag;
          beats[p].address = part.address;
          for (int axis = 0; axis < 3; axis++) beats[p].c[axis] = part.c[axis];
          if (credits[p] == 0) fail("replay beat of pipeline " + std::to_string(p) + " finds no credit");
          credits[p]--;
        }
        if (part.home_end) {
          beats[p].home_end = true;
          beats[p].home_end_tag = part.home_end_tag;
        }
        if (part.drain) {
          beats[p].drain = true;
          beats[p].drain_id = part.drain_id;
        }
        replay_beats[p].pop_front();
      }
    } else {
      delay[p].push_back(arbitrate(p));
      if (int(delay[p].size()) > latency) {
        beats[p] = delay[p].front();
        delay[p].pop_front();
      }
    }
  }
  drive(beats);
  apply(beats);

  // preload and readout ports
  bool preload_taken = false;
  dut->preload_valid = !preloads.empty() && preloads.front().cycle <= cycle;
  if (dut->preload_valid) {
    const Preload &preload = preloads.front();
    dut->preload_address = preload.address;
    put(dut->preload_data, 0, 36, uint64_t(preload.value.x));
    put(dut->preload_data, 36, 36, uint64_t(preload.value.y));
    put(dut->preload_data, 72, 36, uint64_t(preload.value.z));
    preload_taken = dut->preload_ready;
  }
  bool request_taken = false;
  dut->readout_request_valid =
      !readout_requests.empty() && readout_requests.front().first <= cycle && readouts_pending == 0;
  if (dut->readout_request_valid) {
    dut->readout_slot = readout_requests.front().second;
    request_taken = dut->readout_request_ready;
  }
  dut->readout_ready = std::uniform_real_distribution<double>(0, 1)(random) < readout_ready_probability;
  check_readout();

  int returned[PIPELINES];
  for (int p = 0; p < PIPELINES; p++) returned[p] = int(get(dut->credit_return, 2 * p, 2));

  dut->clk = 1;
  dut->eval();
  dut->clk = 0;
  dut->eval();
  cycle++;

  // a credit shown in credit_return can be used from the next cycle
  for (int p = 0; p < PIPELINES; p++) {
    credits[p] += returned[p];
    if (credits[p] > credits_max && !ignore_credits) fail("more credits returned than issued");
  }
  if (preload_taken) {
    Preload preload = preloads.front();
    preloads.pop_front();
    Vector3 &entry = entries[preload.address];
    entry.x += preload.value.x;
    entry.y += preload.value.y;
    entry.z += preload.value.z;
  }
  if (request_taken) {
    readout_slot = readout_requests.front().second;
    readout_requests.pop_front();
    readouts_pending++;
    entries_read = 0;
  }

  // a claimed tag is the bench's until the cache shows it taken
  for (int g = 0; g < PIPELINES; g++)
    for (int t = 0; t < TAGS; t++)
      if (tag_claimed[g][t] && !((dut->tag_free >> (4 * g + t)) & 1)) tag_claimed[g][t] = false;
}

void Bench::run(uint64_t cycles) {
  for (uint64_t i = 0; i < cycles && failure.empty(); i++) step();
}

bool Bench::run_until_idle(uint64_t limit) {
  uint64_t start = cycle;
  for (;;) {
    bool idle = preloads.empty() && readout_requests.empty() && readouts_pending == 0;
    for (int p = 0; p < PIPELINES; p++) {
      idle = idle && waiting[p].empty() && drains[p].empty() && raw[p].empty() && replay_beats[p].empty();
      for (const HomeAtom &atom : active[p]) idle = idle && atom.hold_open && atom.pairs.empty();
      for (const Beat &beat : delay[p]) idle = idle && !beat.valid && !beat.home_end && !beat.drain;
    }
    if (idle || !failure.empty()) return failure.empty();
    if (cycle - start > limit) {
      fail("stimulus not consumed");
      return false;
    }
    step();
  }
}

bool Bench::drain(int id, uint64_t limit) {
  for (int p = 0; p < PIPELINES; p++) drains[p].push_back(id);
  size_t seen = drains_done.size();
  uint64_t start = cycle;
  while (drains_done.size() == seen) {
    if (!failure.empty()) return false;
    if (cycle - start > limit) {
      fail("drain_done never came");
      return false;
    }
    step();
  }
  if (drains_done.back() != id) fail("drain_done with the wrong id");
  return failure.empty();
}

bool Bench::read_all(uint64_t limit) {
  uint64_t before = total_read;
  for (int slot = 0; slot < 128; slot++) readout_requests.push_back({cycle, slot});
  run_until_idle(limit);
  if (total_read - before != ENTRIES) fail("not every entry was read out");
  return check_empty();
}

// every entry was compared as it left, so the model must now be empty and every credit home
bool Bench::check_empty() {
  for (int address = 0; address < ENTRIES; address++) {
    const Vector3 &entry = entries[address];
    if (entry.x || entry.y || entry.z) {
      fail("entry " + std::to_string(address) + " still holds a sum");
      return false;
    }
  }
  for (int p = 0; p < PIPELINES; p++)
    if (credits[p] != credits_max) fail("credits of pipeline " + std::to_string(p) + " not all returned");
  return failure.empty();
}
