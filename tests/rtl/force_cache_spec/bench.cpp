#include "bench.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

#include "Vforce_cache.h"
#include "verilated.h"

namespace {

template <class Wide>
void put_bits(Wide& wide, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = uint32_t(1) << (bit & 31);
    if (value >> i & 1) wide[bit >> 5] |= mask;
    else wide[bit >> 5] &= ~mask;
  }
}

template <class Wide>
uint64_t get_bits(const Wide& wide, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    value |= uint64_t(wide[bit >> 5] >> (bit & 31) & 1) << i;
  }
  return value;
}

const int MESSAGES = 12;

}  // namespace

Device::Device(uint64_t seed) : context_(new VerilatedContext) {
  context_->randReset(2);
  context_->randSeed(int(seed % 1000000007));
  top_.reset(new Vforce_cache(context_.get()));
  top_->clk = 0;
  top_->rst = 0;
  top_->eval();
}

Device::~Device() { top_->final(); }

void Device::drive(const Inputs& in, bool reset) {
  Vforce_cache& t = *top_;
  t.rst = reset;

  uint32_t valid = 0, write = 0, tag = 0, home_end = 0, home_end_tag = 0, drain = 0, drain_id = 0;
  uint64_t address = 0;
  for (int p = 0; p < PIPES; p++) {
    valid |= uint32_t(in.valid[p]) << p;
    write |= uint32_t(in.write[p]) << p;
    tag |= uint32_t(in.tag[p] & 3) << (2 * p);
    address |= uint64_t(in.address[p] & 0x1fff) << (13 * p);
    home_end |= uint32_t(in.home_end[p]) << p;
    home_end_tag |= uint32_t(in.home_end_tag[p] & 3) << (2 * p);
    drain |= uint32_t(in.drain[p]) << p;
    drain_id |= uint32_t(in.drain_id[p] & 0xff) << (8 * p);
    put_bits(t.pipe_cx, 25 * p, 25, uint64_t(int64_t(in.c[p][0])));
    put_bits(t.pipe_cy, 25 * p, 25, uint64_t(int64_t(in.c[p][1])));
    put_bits(t.pipe_cz, 25 * p, 25, uint64_t(int64_t(in.c[p][2])));
  }
  t.pipe_valid = valid;
  t.pipe_write = write;
  t.pipe_tag = tag;
  t.pipe_address = address;
  t.pipe_home_end = home_end;
  t.pipe_home_end_tag = home_end_tag;
  t.pipe_drain = drain;
  t.pipe_drain_id = drain_id;

  t.claim_valid = in.claim_valid;
  t.claim_group = in.claim_group & 3;
  t.claim_tag = in.claim_tag & 3;
  t.claim_address = in.claim_address & 0x1fff;
  t.clear = in.clear;
  t.flag_clear = 0;
  t.readout_request_valid = in.readout_request_valid;
  t.readout_slot = in.readout_slot & 0x7f;
  t.readout_ready = in.readout_ready;
  t.preload_valid = in.preload_valid;
  t.preload_address = in.preload_address & 0x1fff;
  for (int i = 0; i < 3; i++) put_bits(t.preload_data, 36 * i, 36, in.preload_data.axis[i]);
  t.eval();
}

Outputs Device::sample() const {
  const Vforce_cache& t = *top_;
  Outputs out;
  for (int p = 0; p < PIPES; p++) out.credit_return[p] = t.credit_return >> (2 * p) & 3;
  out.tag_free = t.tag_free;
  out.drain_done = t.drain_done;
  out.drain_done_id = t.drain_done_id;
  out.busy = t.busy;
  out.protocol_error = t.protocol_error;
  out.readout_request_ready = t.readout_request_ready;
  out.readout_valid = t.readout_valid;
  out.readout_address = t.readout_address;
  for (int i = 0; i < 3; i++) out.readout_data.axis[i] = get_bits(t.readout_data, 36 * i, 36);
  out.readout_last = t.readout_last;
  out.preload_ready = t.preload_ready;
  return out;
}

void Device::edge() {
  context_->timeInc(1);
  top_->clk = 1;
  top_->eval();
  context_->timeInc(1);
  top_->clk = 0;
  top_->eval();
}

void Expected::clear() {
  for (auto& sum : entry) sum = Sum{};
  for (auto& group : home) group.fill(Sum{});
  for (auto& group : open) group.fill(false);
}

Bench::Bench(const std::string& test_name, uint64_t seed, int credit_count)
    : random(seed), reference(credit_count), name(test_name), credits(credit_count), device_(seed) {}

Bench::~Bench() {}

void Bench::fail(const char* format, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, format);
  vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  if (failures_ == 0) first_failure_ = text;
  std::string kind;
  for (const char* c = text; *c; c++) {
    bool digit = *c >= '0' && *c <= '9';
    if (!digit) kind += *c;
    else if (kind.empty() || kind.back() != '#') kind += '#';
  }
  auto known = std::find_if(kinds_.begin(), kinds_.end(), [&](const auto& entry) { return entry.first == kind; });
  if (known == kinds_.end()) kinds_.push_back({kind, 1});
  else known->second++;
  if (failures_ < MESSAGES) printf("  %s: cycle %ld: %s\n", name.c_str(), now, text);
  failures_++;
}

std::string Bench::failure_kinds() const {
  std::string list;
  for (const auto& kind : kinds_) list += "    " + std::to_string(kind.second) + " x " + kind.first + "\n";
  return list;
}

// fields that the ports ignore get random values
void Bench::scramble(Inputs& in) {
  auto bits = [&](int width) { return int(random() & ((uint64_t(1) << width) - 1)); };
  auto contribution = [&]() { return int32_t(int64_t(random() % (uint64_t(1) << 25)) - (int64_t(1) << 24)); };
  for (int p = 0; p < PIPES; p++) {
    if (!in.valid[p]) {
      in.write[p] = random() & 1;
      in.tag[p] = bits(2);
      in.address[p] = bits(13);
    }
    if (!in.valid[p] || !in.write[p])
      for (auto& axis : in.c[p]) axis = contribution();
    if (!in.home_end[p]) in.home_end_tag[p] = bits(2);
    if (!in.drain[p]) in.drain_id[p] = bits(8);
  }
  if (!in.claim_valid) {
    in.claim_group = bits(2);
    in.claim_tag = bits(2);
    in.claim_address = bits(13);
  }
  if (!in.readout_request_valid) in.readout_slot = bits(7);
  if (!in.preload_valid) {
    in.preload_address = bits(13);
    for (auto& axis : in.preload_data.axis) axis = random() & MASK36;
  }
}

void Bench::compare_outputs(const Outputs& device, const Inputs&) {
  if (!compare) return;
  const Outputs model = reference.outputs();
  if (model.busy) model_busy_until_ = now;
  if (model.protocol_error && error_rose_ < 0) error_rose_ = now;
  if (!model.protocol_error) error_rose_ = -1;

  // slack, where a test asks for it, lets busy fall or protocol_error rise a cycle late
  const bool busy_late = device.busy && !model.busy && now - model_busy_until_ <= busy_slack;
  const bool error_late = !device.protocol_error && model.protocol_error && now - error_rose_ < error_slack;

  for (int p = 0; p < PIPES; p++)
    if (device.credit_return[p] != model.credit_return[p])
      fail("credit_return[%d] is %d, reference %d", p, device.credit_return[p], model.credit_return[p]);
  if (device.tag_free != model.tag_free) fail("tag_free is %03x, reference %03x", device.tag_free, model.tag_free);
  if (device.drain_done != model.drain_done)
    fail("drain_done is %d, reference %d", device.drain_done, model.drain_done);
  else if (device.drain_done && device.drain_done_id != model.drain_done_id)
    fail("drain_done_id is %d, reference %d", device.drain_done_id, model.drain_done_id);
  if (device.busy != model.busy && !busy_late) fail("busy is %d, reference %d", device.busy, model.busy);
  if (!reference.error_uncertain() && device.protocol_error != model.protocol_error && !error_late)
    fail("protocol_error is %d, reference %d (%s)", device.protocol_error, model.protocol_error,
         model.protocol_error ? reference.error_cause.c_str() : "no cause");
  if (device.readout_request_ready != model.readout_request_ready && !busy_late)
    fail("readout_request_ready is %d, reference %d", device.readout_request_ready, model.readout_request_ready);
  if (device.preload_ready != model.preload_ready && !busy_late)
    fail("preload_ready is %d, reference %d", device.preload_ready, model.preload_ready);
  if (device.readout_valid != model.readout_valid) {
    fail("readout_valid is %d, reference %d", device.readout_valid, model.readout_valid);
  } else if (device.readout_valid) {
    if (device.readout_address != model.readout_address || device.readout_last != model.readout_last)
      fail("readout entry %d last %d, reference %d last %d", device.readout_address, device.readout_last,
           model.readout_address, model.readout_last);
    if (device.readout_data != model.readout_data)
      fail("readout_data of %d is (%lld %lld %lld), reference (%lld %lld %lld)", device.readout_address,
           (long long)device.readout_data.signed_axis(0), (long long)device.readout_data.signed_axis(1),
           (long long)device.readout_data.signed_axis(2), (long long)model.readout_data.signed_axis(0),
           (long long)model.readout_data.signed_axis(1), (long long)model.readout_data.signed_axis(2));
  }
}

// checks and the order-free expectation, from the ports alone
void Bench::follow_ports(const Inputs& in, const Outputs& out) {
  int credit_total = 0;
  for (int p = 0; p < PIPES; p++) {
    if (out.credit_return[p] > 2) fail("credit_return[%d] is %d", p, out.credit_return[p]);
    credit_total += out.credit_return[p];
  }
  credit_history.push_back(credit_total);

  if (out.protocol_error && !expect_error) fail("protocol_error is set");
  if (out.busy && (out.readout_request_ready || out.preload_ready)) fail("a ready is 1 while busy");

  // drain tokens and drain_done
  if (out.drain_done) {
    drains_seen++;
    if (!(tokens_[0] && tokens_[1] && tokens_[2])) fail("drain_done before all three drain tokens");
    else if (now < last_token_ + 3) fail("drain_done %ld cycles after the last token", now - last_token_);
    if (out.drain_done_id != token_id_) fail("drain_done_id is %d, tokens carried %d", out.drain_done_id, token_id_);
    tokens_ = {};
  }
  if (!out.busy)
    for (int p = 0; p < PIPES; p++)
      if (in.drain[p]) {
        tokens_[p] = true;
        last_token_ = now;
        token_id_ = in.drain_id[p];
      }

  // readout sequence
  if (out.readout_valid) {
    if (!reading_) {
      fail("readout_valid without an accepted request");
    } else {
      int address = reading_slot_ * 64 + reading_atom_;
      if (out.readout_address != address) fail("readout_address is %d, expected %d", out.readout_address, address);
      if (out.readout_last != (reading_atom_ == 63)) fail("readout_last is %d on atom %d", out.readout_last, reading_atom_);
      if (!offered_) {
        if (now - last_offer_ < 6) fail("entries offered %ld cycles apart", now - last_offer_);
        last_offer_ = now;
        offered_ = true;
      }
    }
    if (in.readout_ready) {
      int address = out.readout_address;
      if (exact_slots.count(address / 64) && out.readout_data != expected.entry[address])
        fail("entry %d reads (%lld %lld %lld), expected (%lld %lld %lld)", address,
             (long long)out.readout_data.signed_axis(0), (long long)out.readout_data.signed_axis(1),
             (long long)out.readout_data.signed_axis(2), (long long)expected.entry[address].signed_axis(0),
             (long long)expected.entry[address].signed_axis(1), (long long)expected.entry[address].signed_axis(2));
      expected.entry[address].subtract(out.readout_data);
      entries_taken++;
      offered_ = false;
      reading_atom_++;
      if (out.readout_last) reading_ = false;
    }
  }
  if (in.readout_request_valid && out.readout_request_ready) {
    if (reading_) fail("readout request accepted during a readout");
    reading_ = true;
    reading_slot_ = in.readout_slot;
    reading_atom_ = 0;
  }

  if (out.busy) return;

  // pipeline ports: beat, then home-end
  for (int p = 0; p < PIPES; p++) {
    if (!in.valid[p] || !in.write[p]) continue;
    Sum c = Sum::contribution(in.c[p]);
    expected.entry[in.address[p]].add(c);
    if (expected.open[p][in.tag[p]]) expected.home[p][in.tag[p]].subtract(c);
  }
  for (int p = 0; p < PIPES; p++) {
    if (!in.home_end[p]) continue;
    int t = in.home_end_tag[p];
    if (!expected.open[p][t]) continue;
    expected.entry[expected.home_address[p][t]].add(expected.home[p][t]);
    expected.home[p][t] = Sum{};
    expected.open[p][t] = false;
  }
  if (in.claim_valid && in.claim_group < PIPES && (out.tag_free >> (4 * in.claim_group + in.claim_tag) & 1)) {
    expected.open[in.claim_group][in.claim_tag] = true;
    expected.home[in.claim_group][in.claim_tag] = Sum{};
    expected.home_address[in.claim_group][in.claim_tag] = in.claim_address;
  }
  if (in.preload_valid && out.preload_ready) expected.entry[in.preload_address].add(in.preload_data);
}

Outputs Bench::cycle(Inputs in) {
  scramble(in);
  device_.drive(in, false);
  Outputs out = device_.sample();

  if (after_reset_) {
    if (now == release_ && !out.busy) fail("busy is 0 in the first cycle after reset");
    if (!out.busy) {
      long length = now - release_;
      if (length < SWEEP_WORDS || length > SWEEP_WORDS + 2)
        fail("busy fell %ld cycles after the release of reset", length);
      reference.end_reset_sweep();
      reset_sweep_length = length;
      after_reset_ = false;
    }
  }
  if (busy_before_ && !out.busy) {
    expected.clear();
    reference.align_turn(now);
  }
  busy_before_ = out.busy;

  if (trace_from >= 0 && now >= trace_from && now < trace_from + 60) {
    Outputs model = reference.outputs();
    printf("  trace %ld: valid %d%d%d addr %d %d %d end %d%d%d drain %d%d%d claim %d clear %d | credit %d%d%d/%d%d%d "
           "free %03x/%03x busy %d/%d error %d/%d done %d/%d\n",
           now, in.valid[0], in.valid[1], in.valid[2], in.address[0], in.address[1], in.address[2], in.home_end[0],
           in.home_end[1], in.home_end[2], in.drain[0], in.drain[1], in.drain[2], in.claim_valid, in.clear,
           out.credit_return[0], out.credit_return[1], out.credit_return[2], model.credit_return[0],
           model.credit_return[1], model.credit_return[2], out.tag_free, model.tag_free, out.busy, model.busy,
           out.protocol_error, model.protocol_error, out.drain_done, model.drain_done);
  }
  compare_outputs(out, in);
  follow_ports(in, out);
  reference.step(in);
  device_.edge();
  now++;
  return out;
}

void Bench::reset(int cycles) {
  for (int i = 0; i < cycles; i++) {
    Inputs in;
    for (int p = 0; p < PIPES; p++) {
      in.valid[p] = random() & 1;
      in.home_end[p] = random() & 1;
      in.drain[p] = random() & 1;
    }
    in.claim_valid = random() & 1;
    in.readout_request_valid = random() & 1;
    in.preload_valid = random() & 1;
    in.clear = random() & 1;
    scramble(in);
    device_.drive(in, true);
    Outputs out = device_.sample();
    if (out.readout_request_ready || out.preload_ready) fail("a ready is 1 in reset");
    if (out.readout_valid || out.drain_done) fail("readout_valid or drain_done is 1 in reset");
    if (out.credit_return[0] || out.credit_return[1] || out.credit_return[2]) fail("credit_return is not 0 in reset");
    if (out.protocol_error) fail("protocol_error is 1 in reset");
    if (out.tag_free != 0xfff) fail("tag_free is %03x in reset", out.tag_free);
    reference.reset();
    device_.edge();
    now++;
  }
  after_reset_ = true;
  release_ = now;
  reading_ = false;
  offered_ = false;
  tokens_ = {};
  exact_slots.clear();
}

void Bench::settle(long limit) {
  for (long i = 0; i < limit && current().busy; i++) cycle(Inputs{});
  if (current().busy) fail("busy did not fall");
}

void Bench::idle(int cycles) {
  for (int i = 0; i < cycles; i++) cycle(Inputs{});
}

int Bench::drain(int id, long limit) {
  Inputs in;
  in.drain = {true, true, true};
  in.drain_id = {id, id, id};
  cycle(in);
  for (long i = 1; i < limit; i++) {
    Outputs out = cycle(Inputs{});
    if (out.drain_done) return int(i);
  }
  fail("drain %d never passed", id);
  return -1;
}

void Bench::read_slot(int slot, bool exact, double ready_rate) {
  std::uniform_real_distribution<double> uniform(0, 1);
  if (exact) exact_slots.insert(slot);
  bool requested = false;
  for (long i = 0; i < 20000; i++) {
    Inputs in;
    Outputs out = current();
    if (!requested) {
      in.readout_request_valid = true;
      in.readout_slot = slot;
      requested = out.readout_request_ready;
    }
    in.readout_ready = uniform(random) < ready_rate;
    out = cycle(in);
    if (out.readout_valid && in.readout_ready && out.readout_last && out.readout_address / 64 == slot) break;
  }
  if (exact) exact_slots.erase(slot);
}

void Bench::read_all(bool exact) {
  for (int slot = 0; slot < SLOTS; slot++) read_slot(slot, exact);
}

Arbiter::Arbiter(Bench& bench, int pipe, int credits, int latency)
    : bench_(bench), pipe_(pipe), credits_(credits), latency_(latency), counter_(credits), line_(latency) {}

void Arbiter::issue(const Issue& issue) {
  pending_ = issue;
  if (!issue.valid || ignore_credits) return;
  if (counter_ <= 0) bench_.fail("arbiter %d issued a pair without a credit", pipe_);
  counter_--;
  lowest = std::min(lowest, counter_);
}

void Arbiter::advance(int credit_return) {
  if (!ignore_credits) counter_ += credit_return;
  if (counter_ > credits_) bench_.fail("arbiter %d holds %d credits, above %d", pipe_, counter_, credits_);
  line_.pop_front();
  line_.push_back(pending_);
  pending_ = Issue{};
}

void Arbiter::flush() {
  counter_ = credits_;
  for (auto& issue : line_) issue = Issue{};
  pending_ = Issue{};
}

bool Arbiter::empty() const {
  for (const Issue& issue : line_)
    if (issue.valid || issue.home_end || issue.drain) return false;
  return true;
}

Traffic::Traffic(Bench& bench, const TrafficConfig& config) : bench_(bench), config_(config), active_(SLOTS, true) {
  for (int p = 0; p < PIPES; p++) {
    arbiters[p].reset(new Arbiter(bench, p, bench.credits, config.latency));
    arbiters[p]->ignore_credits = config.ignore_credits;
  }
  hot_ = config.hot_list;
  for (int i = 0; i < config.hot_addresses && config.hot_list.empty(); i++) hot_.push_back(random_address(false));
}

int Traffic::random_address(bool home) {
  int lanes = home ? config_.home_lanes : config_.partner_lanes;
  for (int attempt = 0; attempt < 1000; attempt++) {
    int address = int(bench_.random() % ENTRIES);
    if (!(lanes >> (address & 7) & 1) || !active_[address / 64]) continue;
    return address;
  }
  bench_.fail("no active address left");
  return 0;
}

std::array<int32_t, 3> Traffic::random_c() {
  std::array<int32_t, 3> c;
  for (auto& axis : c) {
    uint64_t kind = bench_.random() % 10;
    if (kind < 5) axis = int32_t(bench_.random() % 2001) - 1000;
    else if (kind < 9) axis = int32_t(bench_.random() % ((1 << 25) - 1)) - ((1 << 24) - 1);
    else axis = (bench_.random() & 1) ? (1 << 24) - 1 : -(1 << 24) + int32_t(bench_.random() % 2);
  }
  return c;
}

void Traffic::start_drain(bool retire) {
  draining_ = true;
  drain_id_ = int(bench_.random() & 0xff);
  // a retired slot waits for its readout, which takes 384 cycles at least
  if (retire && readouts_.size() + retiring_.size() < 2) {
    for (int attempt = 0; attempt < 20; attempt++) {
      int slot = int(bench_.random() % SLOTS);
      if (!active_[slot] || reading_.count(slot)) continue;
      if (preload_held_ && preload_address_ / 64 == slot) continue;
      if (bench_.now - last_preload_[slot] < 40) continue;
      active_[slot] = false;
      retiring_.push_back(slot);
      for (int g = 0; g < PIPES; g++)
        for (int t = 0; t < TAGS; t++)
          if (tag_[g][t] == Tag::open && home_[g][t] / 64 == slot) {
            forced_ends_[g].push_back(t);
            tag_[g][t] = Tag::ending;
          }
      break;
    }
  }
  for (int p = 0; p < PIPES; p++) drain_at_[p] = bench_.now + long(forced_ends_[p].size()) + long(bench_.random() % 13);
}

void Traffic::step(bool traffic) {
  std::uniform_real_distribution<double> uniform(0, 1);
  Outputs out = bench_.current();
  Inputs in;

  if (out.drain_done && draining_) {
    draining_ = false;
    for (int slot : retiring_) readouts_.push_back(slot);
    retiring_.clear();
  }
  for (int g = 0; g < PIPES; g++)
    for (int t = 0; t < TAGS; t++)
      if (tag_[g][t] == Tag::ending && (out.tag_free >> (4 * g + t) & 1) && forced_ends_[g].empty()) tag_[g][t] = Tag::idle;

  // readout
  if (!readouts_.empty()) {
    in.readout_request_valid = true;
    in.readout_slot = readouts_.front();
    if (out.readout_request_ready) {
      reading_.insert(readouts_.front());
      bench_.exact_slots.insert(readouts_.front());
      readouts_.pop_front();
    }
  } else if (traffic && out.readout_request_ready && uniform(bench_.random) < config_.readout_rate) {
    int slot = random_address(false) / 64;
    in.readout_request_valid = true;
    in.readout_slot = slot;
    reading_.insert(slot);
  }
  in.readout_ready = uniform(bench_.random) < config_.ready_rate;

  // preload
  if (!preload_held_ && traffic && uniform(bench_.random) < config_.preload_rate) {
    preload_held_ = true;
    preload_address_ = random_address(false);
    for (auto& axis : preload_value_.axis)
      axis = (bench_.random() & 1) ? bench_.random() & MASK36 : uint64_t(int64_t(bench_.random() % 20001) - 10000) & MASK36;
  }
  if (preload_held_) {
    in.preload_valid = true;
    in.preload_address = preload_address_;
    in.preload_data = preload_value_;
    if (out.preload_ready) {
      preload_held_ = false;
      last_preload_[preload_address_ / 64] = bench_.now;
    }
  }

  // drain, possibly retiring a slot
  if (traffic && !draining_ && uniform(bench_.random) < config_.drain_rate) start_drain(config_.retire);

  // claim
  if (traffic && uniform(bench_.random) < config_.claim_rate) {
    int g = int(bench_.random() % PIPES), t = int(bench_.random() % TAGS);
    if (tag_[g][t] == Tag::idle && (out.tag_free >> (4 * g + t) & 1)) {
      in.claim_valid = true;
      in.claim_group = g;
      in.claim_tag = t;
      in.claim_address = random_address(true);
      tag_[g][t] = Tag::open;
      home_[g][t] = in.claim_address;
      since_[g][t] = bench_.now;
    }
  }

  // arbiters
  for (int p = 0; p < PIPES; p++) {
    Issue issue;
    int end_tag = -1;
    if (!forced_ends_[p].empty()) {
      end_tag = forced_ends_[p].front();
      forced_ends_[p].pop_front();
    } else if (traffic) {
      for (int t = 0; t < TAGS; t++)
        if (tag_[p][t] == Tag::open && bench_.now > since_[p][t] && uniform(bench_.random) < config_.end_rate) {
          end_tag = t;
          tag_[p][t] = Tag::ending;
          break;
        }
    }

    std::vector<int> open;
    for (int t = 0; t < TAGS; t++)
      if (tag_[p][t] == Tag::open || t == end_tag) open.push_back(t);
    bool wanted = !config_.only_open || !open.empty();
    if (traffic && wanted && (arbiters[p]->has_credit() || config_.ignore_credits) &&
        uniform(bench_.random) < config_.pair_rate) {
      issue.valid = true;
      issue.write = !open.empty() && uniform(bench_.random) >= config_.write_zero;
      issue.tag = issue.write ? open[bench_.random() % open.size()] : int(bench_.random() % TAGS);
      bool hot = !hot_.empty() && uniform(bench_.random) < config_.hot_share;
      issue.address = hot ? hot_[bench_.random() % hot_.size()] : random_address(false);
      if (!active_[issue.address / 64]) issue.address = random_address(false);
      issue.c = random_c();
      beats++;
    }
    if (end_tag >= 0) {
      issue.home_end = true;
      issue.home_end_tag = end_tag;
    }
    if (draining_ && drain_at_[p] == bench_.now) {
      issue.drain = true;
      issue.drain_id = drain_id_;
    }
    arbiters[p]->issue(issue);
  }

  for (int p = 0; p < PIPES; p++) {
    const Issue& ports = arbiters[p]->ports();
    in.valid[p] = ports.valid;
    in.write[p] = ports.write;
    in.tag[p] = ports.tag;
    in.address[p] = ports.address;
    in.c[p] = ports.c;
    in.home_end[p] = ports.home_end;
    in.home_end_tag[p] = ports.home_end_tag;
    in.drain[p] = ports.drain;
    in.drain_id[p] = ports.drain_id;
  }

  Outputs seen = bench_.cycle(in);
  for (int p = 0; p < PIPES; p++) arbiters[p]->advance(seen.credit_return[p]);
  if (seen.readout_valid && in.readout_ready && seen.readout_last) {
    int slot = seen.readout_address / 64;
    reading_.erase(slot);
    bench_.exact_slots.erase(slot);
    if (!active_[slot]) retired_reads++;
    active_[slot] = true;
  }
}

void Traffic::run(long cycles) {
  for (long i = 0; i < cycles; i++) step(true);
}

void Traffic::finish() {
  for (int g = 0; g < PIPES; g++)
    for (int t = 0; t < TAGS; t++)
      if (tag_[g][t] == Tag::open) {
        forced_ends_[g].push_back(t);
        tag_[g][t] = Tag::ending;
      }
  long limit = bench_.now + 200000;
  while ((draining_ || preload_held_ || !readouts_.empty() || !reading_.empty()) && bench_.now < limit) step(false);
  start_drain(false);
  while (draining_ && bench_.now < limit) step(false);
  for (int i = 0; i < 40; i++) step(false);
  if (bench_.now >= limit) bench_.fail("traffic did not finish");
  for (int p = 0; p < PIPES; p++)
    if (arbiters[p]->counter() != bench_.credits)
      bench_.fail("arbiter %d ends with %d credits of %d", p, arbiters[p]->counter(), bench_.credits);
  bench_.read_all(true);
  for (int a = 0; a < ENTRIES; a++)
    if (!bench_.expected.entry[a].zero()) {
      bench_.fail("entry %d not read out in full", a);
      break;
    }
}

void Traffic::abort_reset(int cycles) {
  bench_.reset(cycles);
  for (auto& arbiter : arbiters) arbiter->flush();
  for (auto& group : tag_) group.fill(Tag::idle);
  for (auto& ends : forced_ends_) ends.clear();
  draining_ = false;
  retiring_.clear();
  readouts_.clear();
  reading_.clear();
  preload_held_ = false;
  std::fill(active_.begin(), active_.end(), true);
}

void Traffic::quiesce() {
  long limit = bench_.now + 100000;
  auto busy = [&]() {
    if (draining_ || preload_held_ || !readouts_.empty() || !reading_.empty()) return true;
    for (auto& ends : forced_ends_)
      if (!ends.empty()) return true;
    for (auto& arbiter : arbiters)
      if (!arbiter->empty()) return true;
    return false;
  };
  while (busy() && bench_.now < limit) step(false);
  if (bench_.now >= limit) bench_.fail("traffic did not come to rest");
}

void Traffic::stop_pairs(long cycles) {
  for (long i = 0; i < cycles; i++) step(false);
}
