#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <sstream>

#include "bench.h"
#include "verilated.h"

namespace {

constexpr int CREDITS = 96;
constexpr int LATENCY = 48;
constexpr int32_t C_LIMIT = (1 << 24) - 1;

int address_of(int slot, int atom) { return slot * 64 + atom; }

Pair random_pair(std::mt19937 &random, int address, double write_probability = 0.9) {
  Pair pair;
  pair.write = std::uniform_real_distribution<double>(0, 1)(random) < write_probability;
  pair.address = address;
  for (int axis = 0; axis < 3; axis++)
    pair.c[axis] = std::uniform_int_distribution<int32_t>(-C_LIMIT, C_LIMIT)(random);
  return pair;
}

bool finish(Bench &bench, int drain_id) {
  bench.run_until_idle(400000);
  if (!bench.drain(drain_id)) return false;
  return bench.read_all();
}

// random home atoms all over the window, interleaved two at a time per group
bool test_random(uint32_t seed) {
  Bench bench(CREDITS, LATENCY, seed);
  bench.issue_probability = 0.9;
  for (int g = 0; g < PIPELINES; g++) {
    for (int a = 0; a < 40; a++) {
      HomeAtom atom;
      atom.address = bench.random() % ENTRIES;
      int count = bench.random() % 60;
      for (int i = 0; i < count; i++) atom.pairs.push_back(random_pair(bench.random, bench.random() % ENTRIES));
      bench.waiting[g].push_back(atom);
    }
  }
  bench.max_active = 3;
  bool ok = finish(bench, 1);
  if (!ok) fprintf(stderr, "random: %s\n", bench.failure.c_str());
  return ok;
}

// a few entries in two lanes, random gaps, so updates meet at distances one, two and three
bool test_collisions(uint32_t seed) {
  Bench bench(CREDITS, 2, seed);
  const int addresses[] = {address_of(4, 1), address_of(6, 1), address_of(5, 1), address_of(4, 9),
                           address_of(4, 2), address_of(7, 2)};
  for (double probability : {1.0, 0.7, 0.4}) {
    bench.issue_probability = probability;
    for (int g = 0; g < PIPELINES; g++) {
      HomeAtom atom;
      atom.address = addresses[bench.random() % 6];
      for (int i = 0; i < 400; i++) atom.pairs.push_back(random_pair(bench.random, addresses[bench.random() % 6]));
      bench.waiting[g].push_back(atom);
    }
    bench.run_until_idle(100000);
  }
  bool ok = finish(bench, 2);
  if (!ok) fprintf(stderr, "collisions: %s\n", bench.failure.c_str());
  return ok;
}

// all three pipelines hit one partner atom in every cycle
bool test_crowded(uint32_t seed) {
  Bench bench(CREDITS, LATENCY, seed);
  int partner = address_of(17, 45);
  for (int g = 0; g < PIPELINES; g++) {
    HomeAtom atom;
    atom.address = address_of(16, g);
    for (int i = 0; i < 300; i++) atom.pairs.push_back(random_pair(bench.random, partner, 1.0));
    bench.waiting[g].push_back(atom);
  }
  bool ok = finish(bench, 3);
  if (!ok) fprintf(stderr, "crowded: %s\n", bench.failure.c_str());
  return ok;
}

// three home atoms whose 13 half-shell cells each hold one atom in lane 0 of even slots, so 39
// updates go to bank 0 within 13 cycles; with few credits the arbiters must wait
bool test_bank39(uint32_t seed, int credits) {
  Bench bench(credits, LATENCY, seed);
  for (int g = 0; g < PIPELINES; g++) {
    HomeAtom atom;
    atom.address = address_of(1, g);
    for (int cell = 0; cell < 13; cell++) atom.pairs.push_back(random_pair(bench.random, address_of(2 + 2 * cell, 0), 1.0));
    for (int h = g + 1; h < PIPELINES; h++) atom.pairs.push_back(random_pair(bench.random, address_of(1, h), 1.0));
    bench.waiting[g].push_back(atom);
  }
  bench.max_active = 1;
  bool ok = finish(bench, 4);
  if (ok && credits < 13 && !bench.credits_exhausted) {
    bench.fail("the arbiters never ran out of credits");
    ok = false;
  }
  if (!ok) fprintf(stderr, "bank39 (credits %d): %s\n", credits, bench.failure.c_str());
  return ok;
}

// home adds of one entry meet partner updates and preloads of the same entry
bool test_home_mix(uint32_t seed) {
  Bench bench(CREDITS, 5, seed);
  int shared = address_of(40, 3);
  for (int round = 0; round < 30; round++) {
    for (int g = 0; g < PIPELINES; g++) {
      HomeAtom atom;
      atom.address = (g == round % 3) ? shared : address_of(41, 8 * g + round % 8);
      int count = 1 + bench.random() % 6;
      for (int i = 0; i < count; i++) atom.pairs.push_back(random_pair(bench.random, shared));
      if (round % 5 == 0) atom.pairs.clear();
      bench.waiting[g].push_back(atom);
    }
    if (round % 4 == 0) {
      Bench::Preload preload{bench.cycle, shared, {12345, -777, 1 << 30}};
      bench.preloads.push_back(preload);
    }
  }
  bench.max_active = 3;
  bool ok = finish(bench, 5);
  if (!ok) fprintf(stderr, "home_mix: %s\n", bench.failure.c_str());
  return ok;
}

// a slot is read out right after its drain while other slots still take updates, with a slow
// readout consumer; lane 7 is crowded, so updates of the slot wait behind it in the queues and an
// early drain_done would let the takes of lanes 0 to 6 pass them
bool test_drain_readout(uint32_t seed) {
  Bench bench(CREDITS, LATENCY, seed);
  bench.readout_ready_probability = 0.4;
  for (int round = 0; round < 4; round++) {
    int slot = 20 + round;
    for (int g = 0; g < PIPELINES; g++) {
      HomeAtom atom;
      atom.address = address_of(slot, g);
      for (int i = 0; i < 80; i++) {
        int crowded = address_of(60 + 2 * (bench.random() % 8), 8 * (bench.random() % 8) + 7);
        atom.pairs.push_back(random_pair(bench.random, crowded));
        atom.pairs.push_back(random_pair(bench.random, address_of(slot, bench.random() % 64)));
      }
      bench.waiting[g].push_back(atom);
    }
    if (!bench.drain(10 + round)) break;
    bench.readout_requests.push_back({bench.cycle, slot});
    // later traffic keeps the lanes busy while the slot leaves
    for (int g = 0; g < PIPELINES; g++) {
      HomeAtom atom;
      atom.address = address_of(90, g);
      for (int i = 0; i < 60; i++) atom.pairs.push_back(random_pair(bench.random, address_of(91 + round, bench.random() % 64)));
      bench.waiting[g].push_back(atom);
    }
    bench.run_until_idle(100000);
    // the slot read out must now be empty in the cache as well
    bench.readout_requests.push_back({bench.cycle, slot});
    bench.run_until_idle(100000);
  }
  bool ok = bench.failure.empty() && finish(bench, 20);
  if (!ok) fprintf(stderr, "drain_readout: %s\n", bench.failure.c_str());
  return ok;
}

// partial sums preloaded into random entries while updates arrive
bool test_preload(uint32_t seed) {
  Bench bench(CREDITS, 20, seed);
  for (int i = 0; i < 300; i++) {
    int64_t limit = int64_t(1) << 33;
    Bench::Preload preload{uint64_t(i), int(bench.random() % ENTRIES),
                           {std::uniform_int_distribution<int64_t>(-limit, limit)(bench.random),
                            std::uniform_int_distribution<int64_t>(-limit, limit)(bench.random),
                            std::uniform_int_distribution<int64_t>(-limit, limit)(bench.random)}};
    bench.preloads.push_back(preload);
  }
  for (int g = 0; g < PIPELINES; g++) {
    for (int a = 0; a < 10; a++) {
      HomeAtom atom;
      atom.address = bench.random() % ENTRIES;
      for (int i = 0; i < 40; i++) atom.pairs.push_back(random_pair(bench.random, bench.preloads[bench.random() % 300].address));
      bench.waiting[g].push_back(atom);
    }
  }
  bool ok = finish(bench, 6);
  if (!ok) fprintf(stderr, "preload: %s\n", bench.failure.c_str());
  return ok;
}

void load_random(Bench &bench, int atoms, int pairs, bool hold_last) {
  for (int g = 0; g < PIPELINES; g++) {
    for (int a = 0; a < atoms; a++) {
      HomeAtom atom;
      atom.address = bench.random() % ENTRIES;
      atom.hold_open = hold_last && a == atoms - 1;
      for (int i = 0; i < pairs; i++) atom.pairs.push_back(random_pair(bench.random, bench.random() % ENTRIES));
      bench.waiting[g].push_back(atom);
    }
  }
}

// an attempt is aborted with open accumulators; after drain and clear only the next attempt remains
bool test_abort(uint32_t seed) {
  Bench bench(CREDITS, LATENCY, seed);
  load_random(bench, 6, 40, true);
  bench.run_until_idle(100000);
  for (int g = 0; g < PIPELINES; g++) {
    if (bench.active[g].empty()) bench.fail("no accumulator left open before the abort");
    bench.active[g].clear();
  }
  bench.drain(7);
  bench.clear_cache();
  load_random(bench, 6, 40, false);
  bool ok = bench.failure.empty() && finish(bench, 8);
  if (!ok) fprintf(stderr, "abort: %s\n", bench.failure.c_str());
  return ok;
}

// reset in mid-traffic, then a claim and a beat in the first cycle after busy falls
bool test_reset(uint32_t seed) {
  Bench bench(CREDITS, 10, seed);
  load_random(bench, 4, 50, false);
  bench.run(300);
  bench.reset(2);
  bench.latency = 0;
  bench.wait_ready();
  HomeAtom atom;
  atom.address = address_of(3, 3);
  atom.pairs.push_back(random_pair(bench.random, address_of(9, 9), 1.0));
  bench.waiting[0].push_back(atom);
  bench.step();
  if (!bench.dut->claim_valid && bench.active[0].empty()) bench.fail("no claim in the first cycle");
  load_random(bench, 3, 30, false);
  bool ok = bench.failure.empty() && finish(bench, 9);
  if (!ok) fprintf(stderr, "reset: %s\n", bench.failure.c_str());
  return ok;
}

// each misuse must set protocol_error
bool test_errors(uint32_t seed) {
  bool ok = true;
  auto expect = [&](const char *name, const std::function<void(Bench &)> &misuse) {
    Bench bench(CREDITS, 0, seed);
    bench.expect_error = true;
    misuse(bench);
    bench.run(10);
    if (!bench.dut->protocol_error) {
      fprintf(stderr, "errors: %s did not set protocol_error\n", name);
      ok = false;
    }
  };
  expect("a beat for a tag that is not open", [](Bench &bench) {
    Beat beat;
    beat.valid = beat.write = true;
    beat.address = 5;
    bench.raw[1].push_back(beat);
  });
  expect("a claim of a tag that is not free", [](Bench &bench) {
    bench.forced_claims.push_back({0, 1, 2, 100});
    bench.forced_claims.push_back({3, 1, 2, 200});
  });
  expect("a home-end token for a tag that is not open", [](Bench &bench) {
    Beat beat;
    beat.home_end = true;
    beat.home_end_tag = 3;
    bench.raw[2].push_back(beat);
  });
  expect("more beats than credits", [](Bench &bench) {
    bench.ignore_credits = true;
    HomeAtom atom;
    for (int i = 0; i < 600; i++) atom.pairs.push_back(random_pair(bench.random, address_of(2 * (i % 60), 0), 1.0));
    for (int g = 0; g < PIPELINES; g++) bench.waiting[g].push_back(atom);
    bench.run(700);
  });
  expect("two drain tokens with different identifiers", [](Bench &bench) {
    Beat beat;
    beat.drain = true;
    beat.drain_id = 1;
    bench.raw[0].push_back(beat);
    beat.drain_id = 2;
    bench.raw[1].push_back(beat);
  });
  return ok;
}

// W turns go to group n mod 3 in cycle n, cycle 0 being the first with busy low. Tags of all three groups
// closed in one cycle are loaded in turn order, each freed five cycles after its load.
bool test_turns(uint32_t seed) {
  Bench bench(CREDITS, 0, seed);
  bench.replay = true;
  for (int g = 0; g < PIPELINES; g++) {
    bench.forced_claims.push_back({uint64_t(g), g, 0, address_of(g, 0)});
    Beat end;
    end.home_end = true;
    bench.replay_beats[g].push_back({3, end});
  }

  // end tokens in stage I in cycle 4, closed from cycle 5, loads in cycles 5, 6 and 7
  const uint64_t expected[PIPELINES] = {11, 12, 10};
  uint64_t freed[PIPELINES] = {0, 0, 0};
  while (bench.cycle < 20 && bench.failure.empty()) {
    for (int g = 0; g < PIPELINES; g++)
      if (bench.cycle > 3 && !freed[g] && (bench.dut->tag_free >> (4 * g) & 1)) freed[g] = bench.cycle;
    bench.step();
  }
  for (int g = 0; g < PIPELINES; g++)
    if (freed[g] != expected[g])
      bench.fail("tag 0 of group " + std::to_string(g) + " free in cycle " + std::to_string(freed[g]) +
                 ", expected " + std::to_string(expected[g]));
  if (!bench.failure.empty()) fprintf(stderr, "turns: %s\n", bench.failure.c_str());
  return bench.failure.empty();
}

// replay files: header, credits, then events by cycle
bool test_replay(const char *path) {
  std::ifstream file(path);
  if (!file) {
    fprintf(stderr, "replay %s: cannot open\n", path);
    return false;
  }
  std::string line;
  int number = 0;
  auto refuse = [&](const std::string &why) {
    fprintf(stderr, "replay %s:%d: %s\n", path, number, why.c_str());
    return false;
  };
  if (!std::getline(file, line) || line != "sdm-cache-replay 1") return refuse("missing header");
  number++;
  int credits = 0;
  {
    number++;
    if (!std::getline(file, line)) return refuse("missing credits line");
    std::istringstream in(line);
    std::string word;
    if (!(in >> word >> credits) || word != "credits" || credits < 1 || credits > CREDITS)
      return refuse("bad credits line");
  }
  Bench bench(credits, 0, 1);
  bench.replay = true;
  uint64_t last = 0;
  while (std::getline(file, line)) {
    number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream in(line);
    uint64_t when;
    std::string kind;
    if (!(in >> when >> kind) || when < last) return refuse("bad cycle");
    last = when;
    std::string rest;
    bool good = true;
    if (kind == "beat") {
      int p, write, tag, address;
      long long c[3];
      good = bool(in >> p >> write >> tag >> address >> c[0] >> c[1] >> c[2]) && p >= 0 && p < 3 &&
             (write == 0 || write == 1) && tag >= 0 && tag < 4 && address >= 0 && address < ENTRIES;
      for (long long v : c) good = good && v >= -(1 << 24) && v < (1 << 24);
      Beat beat;
      beat.valid = true;
      beat.write = write;
      beat.tag = tag;
      beat.address = address;
      for (int axis = 0; axis < 3; axis++) beat.c[axis] = int32_t(c[axis]);
      if (good) bench.replay_beats[p].push_back({when, beat});
    } else if (kind == "end") {
      int p, tag;
      good = bool(in >> p >> tag) && p >= 0 && p < 3 && tag >= 0 && tag < 4;
      Beat beat;
      beat.home_end = true;
      beat.home_end_tag = tag;
      if (good) bench.replay_beats[p].push_back({when, beat});
    } else if (kind == "drain") {
      int p, id;
      good = bool(in >> p >> id) && p >= 0 && p < 3 && id >= 0 && id < 256;
      Beat beat;
      beat.drain = true;
      beat.drain_id = id;
      if (good) bench.replay_beats[p].push_back({when, beat});
    } else if (kind == "claim") {
      int g, t, address;
      good = bool(in >> g >> t >> address) && g >= 0 && g < 3 && t >= 0 && t < 4 && address >= 0 &&
             address < ENTRIES;
      if (good) bench.forced_claims.push_back({when, g, t, address});
    } else if (kind == "preload") {
      int address;
      long long v[3];
      good = bool(in >> address >> v[0] >> v[1] >> v[2]) && address >= 0 && address < ENTRIES;
      if (good) bench.preloads.push_back({when, address, {v[0], v[1], v[2]}});
    } else if (kind == "readout") {
      int slot;
      good = bool(in >> slot) && slot >= 0 && slot < 128;
      if (good) bench.readout_requests.push_back({when, slot});
    } else if (kind == "clear") {
      bench.replay_clears.push_back(when);
    } else if (kind == "done") {
      int id;
      good = bool(in >> id) && id >= 0 && id < 256;
      if (good) bench.expected_done.push_back({when, id});
    } else {
      good = false;
    }
    if (!good || (in >> rest)) return refuse("cannot parse: " + line);
  }
  while (!bench.expected_done.empty() && bench.failure.empty()) {
    bench.step();
    if (bench.cycle > last + 100000) bench.fail("replay never reached its last done line");
  }
  bench.run_until_idle(100000);
  bench.run(20);
  bench.replay = false;
  bench.credits_max = credits;
  bool ok = bench.failure.empty() && finish(bench, 255);
  if (!ok) fprintf(stderr, "replay %s: %s\n", path, bench.failure.c_str());
  return ok;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  std::vector<const char *> replays;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--seed") && i + 1 < argc)
      seed = uint32_t(atoi(argv[++i]));
    else if (argv[i][0] != '+')
      replays.push_back(argv[i]);
  }

  struct Case {
    const char *name;
    std::function<bool()> run;
  };
  std::vector<Case> cases = {
      {"random", [&] { return test_random(seed); }},
      {"collisions", [&] { return test_collisions(seed); }},
      {"crowded", [&] { return test_crowded(seed); }},
      {"bank39", [&] { return test_bank39(seed, CREDITS); }},
      {"bank39_credits4", [&] { return test_bank39(seed, 4); }},
      {"home_mix", [&] { return test_home_mix(seed); }},
      {"drain_readout", [&] { return test_drain_readout(seed); }},
      {"preload", [&] { return test_preload(seed); }},
      {"abort", [&] { return test_abort(seed); }},
      {"reset", [&] { return test_reset(seed); }},
      {"errors", [&] { return test_errors(seed); }},
      {"turns", [&] { return test_turns(seed); }},
  };
  for (const char *path : replays) cases.push_back({path, [path] { return test_replay(path); }});

  int passed = 0, failed = 0;
  for (const Case &c : cases) {
    bool ok = c.run();
    printf("%s %s\n", ok ? "PASS" : "FAIL", c.name);
    (ok ? passed : failed)++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
