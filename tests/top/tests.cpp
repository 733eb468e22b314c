#include "bench.h"
#include "host.h"

#include "Vtb_top.h"
#include "sdm/files.h"
#include "sdm/sweep.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>

using namespace top;

namespace {

std::string cases_dir = "build/top/cases";
std::string expected_override;
bool verbose = false;
bool streams = false;

struct Case {
  std::string name;
  sdm::System system;
  sdm::Setup setup;
  sdm::Forces expected;
  StepInput input;
};

// system NAME.txt, setup SETUP.setup and model forces SETUP.forces
Case load_case(const std::string& name, const std::string& setup_name = "")
{
  std::string setup = setup_name.empty() ? name : setup_name;
  Case result;
  result.name = setup;
  result.system = sdm::read_system(cases_dir + "/" + name + ".txt");
  result.setup = sdm::read_setup(cases_dir + "/" + setup + ".setup");
  std::string forces = cases_dir + "/" + setup + ".forces";
  if (!expected_override.empty())
    forces = expected_override;
  result.expected = sdm::read_forces(forces);
  result.input = step_input(result.system);
  if (result.expected.force.size() != result.input.records)
    fail("case", name + ": the model wrote " + std::to_string(result.expected.force.size()) + " forces for " +
                     std::to_string(result.input.records) + " records");
  return result;
}

std::string flags_text(uint32_t flags)
{
  char text[16];
  std::snprintf(text, sizeof text, "0x%02x", flags);
  return text;
}

// every bit of every force record, and the flags, against the model
bool compare(const Case& c, const StepResult& result, const std::string& what)
{
  if (!result.done) {
    fail("step", what + ": no result, " + result.reason);
    return false;
  }
  if (result.forces.size() != c.expected.force.size()) {
    fail("forces", what + ": " + std::to_string(result.forces.size()) + " records, model " +
                       std::to_string(c.expected.force.size()));
    return false;
  }
  int wrong = 0;
  for (size_t i = 0; i < result.forces.size(); i++)
    for (int axis = 0; axis < 3; axis++)
      if (int64_t(result.forces[i][axis]) != c.expected.force[i][axis]) {
        if (wrong++ < 5)
          fail("forces", what + ": record " + std::to_string(i) + " (atom " + std::to_string(c.expected.ids[i]) +
                             ") axis " + "xyz"[axis] + " is " + std::to_string(result.forces[i][axis]) +
                             ", model " + std::to_string(c.expected.force[i][axis]));
      }
  if (wrong)
    fail("forces", what + ": " + std::to_string(wrong) + " components differ from the model");
  if (result.status.flags != c.expected.flags) {
    fail("flags", what + ": FLAGS " + flags_text(result.status.flags) + ", model " + flags_text(c.expected.flags));
    wrong++;
  }
  if (!wrong)
    note(what + ": " + std::to_string(result.forces.size()) + " records equal to the model, flags " +
         flags_text(result.status.flags) + ", " + std::to_string(result.attempts) + " attempt(s)");
  return wrong == 0;
}

void expect_reply(const std::optional<Reply>& reply, uint32_t value, const std::string& what)
{
  if (!reply) {
    fail("register", what + ": no REG_REPLY after eight tries");
    return;
  }
  if (reply->code != 0 || reply->value != value)
    fail("register", what + ": code " + std::to_string(reply->code) + " value " + flags_text(reply->value) +
                         ", wanted " + flags_text(value));
}

// the MDIO writes of the PHY policy after the last PHY reset, in order
void check_policy(const Phy& phy, uint64_t since)
{
  std::vector<MdioAccess> writes;
  for (const MdioAccess& access : phy.accesses)
    if (access.write && access.time >= since)
      writes.push_back(access);
  auto find = [&](unsigned reg, size_t from) {
    for (size_t i = from; i < writes.size(); i++)
      if (writes[i].reg == reg)
        return i;
    return writes.size();
  };
  size_t gigabit = find(9, 0), advertise = find(4, 0), downshift = find(0x14, 0), control = find(0, 0);
  if (gigabit == writes.size() || !(writes[gigabit].value & 0x200) || (writes[gigabit].value & 0x100))
    fail("phy", "no write of register 9 that advertises 1000BASE-T full duplex only");
  if (advertise == writes.size() || (writes[advertise].value & 0x1e0) || (writes[advertise].value & 0x1f) != 1)
    fail("phy", "no write of register 4 that clears every 10 and 100 Mb/s mode");
  if (downshift == writes.size() || (writes[downshift].value & 0x0010))
    fail("phy", "downshift register not written with its enable clear");
  if (control == writes.size() || (writes[control].value & 0x1200) != 0x1200)
    fail("phy", "auto-negotiation not enabled and restarted in register 0");
  if (!(gigabit < advertise && advertise < downshift && downshift < control) && control != writes.size())
    fail("phy", "policy writes out of order");
  for (const std::string& error : phy.errors)
    fail("phy", error);
}

// power-up to a gigabit link and an engine that answers
bool bring_up(Bench& bench, Host& host)
{
  if (!crc32_self_test())
    fail("crc", "the testbench CRC-32 gives the wrong check value");
  if (!bench.run_until([&] { return bench.phy.gigabit() && !bench.in_reset(DOMAIN_SDRAM) && !bench.in_reset(DOMAIN_RX); },
                       2 * MS)) {
    fail("bring-up", "no gigabit link within 2 ms of power-up");
    return false;
  }
  bench.run_for(20 * US);
  if (!host.arp()) {
    fail("arp", "no ARP reply");
    return false;
  }
  // the engine answers only after the policy has run and a poll has found the link
  check_policy(bench.phy, 0);
  expect_reply(host.reg_read(REG_ID), 0x53444d44, "ID");
  return failures() == 0;
}

bool load(Host& host, const Case& c)
{
  if (!host.load_all(c.system, c.setup)) {
    fail("load", c.name + ": the regions were not committed");
    return false;
  }
  return true;
}

void final_checks(Bench& bench, Host& host, uint64_t allowed_fcs_errors)
{
  if (host.frames_bad_fcs > allowed_fcs_errors)
    fail("frame", std::to_string(host.frames_bad_fcs) + " frames from the engine failed their FCS");
  for (const std::string& error : bench.flash.errors)
    fail("flash", error);
  for (const std::string& error : bench.phy.errors)
    fail("phy", error);
  if (bench.fpga_drive_conflicts)
    fail("pins", std::to_string(bench.fpga_drive_conflicts) + " edges with the device and a part driving one pin");
  if (bench.tx.shortest_gap < 12)
    fail("gap", "frames sent " + std::to_string(bench.tx.shortest_gap) + " bytes apart");
  if (host.frames_bad)
    fail("frame", std::to_string(host.frames_bad) + " frames from the engine refused");
  for (const Message& message : host.unexpected)
    fail("message", "unexpected message of type " + flags_text(message.type));
  if (bench.top->table_writes_in_flight)
    fail("tables", std::to_string(bench.top->table_writes_in_flight) +
                       " pipeline table writes while the pipeline held a pair");
}

// tests

int test_clean(Bench& bench, Host& host)
{
  Case c = load_case("dense");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  compare(c, host.run_step(c.input), "dense");
  return 0;
}

int test_repeat(Bench& bench, Host& host)
{
  Case c = load_case("dense");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  for (int step = 0; step < 3; step++)
    compare(c, host.run_step(c.input), "dense, step " + std::to_string(step + 1) + " of 3");
  return 0;
}

int test_stalls(Bench& bench, Host& host)
{
  if (!bring_up(bench, host))
    return 1;
  host.network.shuffle = true;
  host.network.gap_min = 12;
  host.network.gap_max = 3000;
  host.network.duplicate = 0.15;
  host.network.drop = 0.1;
  for (const char* name : {"exclusions", "wrap"}) {
    Case c = load_case(name);
    if (!load(host, c))
      return 1;
    compare(c, host.run_step(c.input), name);
  }
  return 0;
}

int test_crowded(Bench& bench, Host& host)
{
  Case c = load_case("crowded");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  compare(c, host.run_step(c.input), "crowded");
  return 0;
}

int test_drift(Bench& bench, Host& host)
{
  Case c = load_case("dense");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  compare(c, host.run_step(c.input), "dense with RXC 100 ppm from the transmit clock");
  return 0;
}

int test_link_drop(Bench& bench, Host& host)
{
  Case c = load_case("dense");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  expect_reply(host.reg_write(REG_ABORT_REASON, 0), 0, "ABORT_REASON cleared");

  // the cable is pulled once the step has sent some of its position frames, and put back later
  bool pulled = false, restored = false;
  uint64_t pulled_at = 0;
  host.on_wait = [&] {
    if (!pulled && host.positions_on_wire() > 5) {
      pulled = true;
      pulled_at = bench.now();
      bench.phy.cable(false, bench.now());
      note("cable pulled at " + std::to_string(bench.now() / NS) + " ns");
    } else if (pulled && !restored && bench.now() - pulled_at > 300 * US) {
      restored = true;
      bench.phy.cable(true, bench.now());
    }
  };
  StepResult result = host.run_step(c.input);
  host.on_wait = nullptr;
  if (!pulled)
    fail("link", "the cable was never pulled");
  if (result.attempts < 2)
    fail("link", "the step finished without a new attempt");
  compare(c, result, "dense after a link loss");
  auto reason = host.reg_read(REG_ABORT_REASON);
  if (!reason || !(reason->value & 0x40))
    fail("link", "ABORT_REASON does not show LINK_LOST");
  return 0;
}

int test_f1(Bench& bench, Host& host)
{
  Case c = load_case("full64");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  compare(c, host.run_step(c.input), "full last cell with nearly full filter queues");
  if (bench.top->crowded_claims == 0)
    fail("f1", "no home atom was claimed in the last home cell while a filter FIFO was nearly full");
  else
    note(std::to_string(bench.top->crowded_claims) +
         " home atoms claimed in the last home cell while a filter FIFO was nearly full");
  return 0;
}

int test_f4(Bench& bench, Host& host)
{
  Case c = load_case("dense");
  Case outside = load_case("outside");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;

  auto refusal = [&](StepInput input, uint8_t code, uint16_t cell, const std::string& what) {
    StepResult result = host.run_step(input);
    if (result.done || result.status.code != code || result.status.cell != cell)
      fail("refusal", what + ": answered " + flags_text(result.status.code) + " cell " +
                          std::to_string(result.status.cell) + ", wanted " + flags_text(code) + " cell " +
                          std::to_string(cell));
    else
      note(what + ": refused with " + flags_text(code) + " naming cell " + std::to_string(cell));
  };

  StepInput overfull = c.input;
  overfull.counts[13] = 65;
  overfull.records = uint16_t(overfull.records + 65 - c.input.counts[13]);
  refusal(overfull, CELL_OVERFULL, 13, "a cell of 65 atoms");

  StepInput short_sum = c.input;
  short_sum.records = uint16_t(short_sum.records + 1);
  refusal(short_sum, COUNT_MISMATCH, 27, "counts below RECORDS");

  StepInput long_sum = c.input;
  long_sum.records = uint16_t(long_sum.records - 1);
  int running = 0, cell = 0;
  for (; cell < 27; cell++) {
    running += long_sum.counts[cell];
    if (running > long_sum.records)
      break;
  }
  refusal(long_sum, COUNT_MISMATCH, uint16_t(cell), "counts above RECORDS");

  StepInput outside_grid = c.input;
  outside_grid.counts[27] = 1;
  outside_grid.records = uint16_t(outside_grid.records + 1);
  refusal(outside_grid, CELL_OUTSIDE, 27, "a count beyond the grid");

  compare(outside, host.run_step(outside.input), "an atom sent outside its cell");
  compare(c, host.run_step(c.input), "a good step after the refusals");
  return 0;
}

int test_f5(Bench& bench, Host& host)
{
  Case c = load_case("dense", "dense-fine");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  StepResult result = host.run_step(c.input);
  compare(c, result, "dense at a force LSB of 2^-40");
  if (!(result.status.flags & 1))
    fail("flags", "CONTRIB_SAT not set by a saturated contribution");
  return 0;
}

int test_f6(Bench& bench, Host& host)
{
  Case fine = load_case("dense", "dense-fine");
  Case coarse = load_case("dense");
  if (!bring_up(bench, host) || !load(host, fine))
    return 1;
  int saturated = 0;
  host.on_saturated = [&](const StepResult& result) {
    saturated++;
    compare(fine, result, "the saturated attempt");
    // a SETUP load clears STATIC, which is then committed again over the records already loaded
    if (!host.load_setup(coarse.system, coarse.setup, coarse.setup.force_shift))
      fail("load", "SETUP with the coarser FORCE_SHIFT not committed");
    auto regions = host.reg_read(REG_REGIONS);
    if (!regions || regions->value != 0x1d)
      fail("load", "REGIONS " + (regions ? flags_text(regions->value) : std::string("unanswered")) +
                       " after SETUP was loaded again, wanted 0x1d");
    if (host.commit_region(STATIC, host.static_words) != 0)
      fail("load", "STATIC not committed again after SETUP");
    return true;
  };
  StepResult result = host.run_step(coarse.input);
  host.on_saturated = nullptr;
  if (saturated != 1)
    fail("saturation", std::to_string(saturated) + " saturated attempts, wanted 1");
  compare(coarse, result, "the attempt repeated with a coarser FORCE_SHIFT");
  expect_reply(host.reg_read(REG_FORCE_SHIFT), uint32_t(int32_t(coarse.setup.force_shift)), "FORCE_SHIFT");
  return 0;
}

// loads of the pipeline tables while a step is held are refused with BUSY and change nothing
int test_load_busy(Bench& bench, Host& host)
{
  constexpr uint8_t LOAD_BUSY = 0x01;
  Case c = load_case("dense");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;

  // every word differs from the loaded one, so a load taken in mid-step would change the forces
  std::vector<uint32_t> table, pairs;
  for (const std::vector<sdm::u128>* entries : {&c.setup.t12, &c.setup.t6, &c.setup.tq})
    for (sdm::u128 entry : *entries)
      for (int word = 0; word < 3; word++)
        table.push_back(~uint32_t(entry >> (32 * word)));
  for (int k = 0; k < 1024; k++) {
    pairs.push_back(~c.setup.c12[k]);
    pairs.push_back(~c.setup.c6[k]);
  }

  struct Sent {
    uint8_t type, region;
    uint16_t seq;
  };
  std::vector<Sent> sent;
  uint16_t seq = 0x7000;
  auto send_loads = [&](const std::string& when) {
    for (auto [region, words] : {std::pair{TABLE, &table}, std::pair{TYPE_PAIR, &pairs}}) {
      Bytes data{uint8_t(region), 0};
      put16(data, 360);
      put32(data, 0);
      for (int i = 0; i < 360; i++)
        put32(data, (*words)[i]);
      host.send(LOAD_DATA, 0x5a5a, 7, seq, data);
      sent.push_back({LOAD_DATA, uint8_t(region), seq++});

      Bytes all;
      for (uint32_t word : *words)
        put32(all, word);
      Bytes commit{uint8_t(region), 0};
      put16(commit, 0);
      put32(commit, uint32_t(words->size()));
      put32(commit, crc32(all));
      host.send(LOAD_COMMIT, 0x5a5a, 7, seq, commit);
      sent.push_back({LOAD_COMMIT, uint8_t(region), seq++});
    }
    note("LOAD_DATA and LOAD_COMMIT of TABLE and TYPE_PAIR sent " + when + " at " +
         std::to_string(bench.now() / NS) + " ns");
  };

  // once while the positions arrive, and once the core has finished a cell and still computes
  int phase = 0;
  host.on_wait = [&] {
    if (phase == 0 && host.positions_on_wire() > 2) {
      phase = 1;
      send_loads("while the positions arrive");
    } else if (phase == 1 && host.forces_received > 0) {
      phase = 2;
      send_loads("after the first force frame");
    }
  };
  uint32_t writes_before = bench.top->table_writes;
  StepResult result = host.run_step(c.input);
  uint64_t finished = bench.now();
  host.on_wait = nullptr;
  if (phase < 2)
    fail("load-busy", "the step ended before both sets of loads were sent");
  if (bench.top->table_writes != writes_before)
    fail("load-busy", std::to_string(bench.top->table_writes - writes_before) +
                          " pipeline table writes during the step");
  compare(c, result, "dense with table loads during the step");

  int refused = 0;
  for (const Sent& load : sent) {
    std::string what = std::string(load.type == LOAD_DATA ? "LOAD_DATA" : "LOAD_COMMIT") + " to region " +
                       std::to_string(load.region) + " (seq " + std::to_string(load.seq) + ")";
    auto answer = host.take_answer(LOAD_ACK, load.seq, host.timers.answer);
    if (!answer)
      fail("load-busy", what + ": no LOAD_ACK");
    else if (answer->bytes.size() < 12 || answer->bytes[8] != LOAD_BUSY || answer->bytes[9] != load.region)
      fail("load-busy", what + ": LOAD_ACK code " + flags_text(answer->bytes.size() > 8 ? answer->bytes[8] : 0xff) +
                            ", wanted BUSY");
    else if (answer->time > finished)
      fail("load-busy", what + ": answered after the step had finished");
    else
      refused++;
  }
  note(std::to_string(refused) + " of " + std::to_string(sent.size()) + " loads answered BUSY during the step");

  expect_reply(host.reg_read(REG_REGIONS), 0x1f, "REGIONS after the refused loads");
  compare(c, host.run_step(c.input), "dense, the step after the refused loads");
  return 0;
}

int test_f9(Bench& bench, Host& host)
{
  if (!bench.run_until([&] { return bench.phy.link(); }, 2 * MS)) {
    fail("phy", "no link at all within 2 ms");
    return 1;
  }
  if (bench.phy.speed() != 100)
    fail("phy", "the link came up at " + std::to_string(bench.phy.speed()) + " Mb/s, wanted 100");

  // the policy ends with its write of register 0, and the report follows the next poll
  auto control_written = [&] {
    for (const MdioAccess& access : bench.phy.accesses)
      if (access.write && access.reg == 0)
        return true;
    return false;
  };
  if (!bench.run_until(control_written, 2 * MS))
    fail("phy", "the policy never wrote register 0");
  if (!bench.run_until([&] { return (bench.top->link_status >> 4 & 15) != 1; }, 2 * MS))
    fail("status", "LINK_STATUS still gives reason 1 two milliseconds after the policy");
  bench.run_for(50 * US);
  check_policy(bench.phy, 0);

  // the engine must neither answer nor send while the link is not gigabit
  uint64_t activity = bench.tx.activity;
  for (int i = 0; i < 4; i++) {
    bench.rx.send(arp_request(host.self, host.engine.ip));
    bench.run_for(20 * US);
  }
  if (bench.tx.activity != activity)
    fail("mac", "the transmitter was active over a 100 Mb/s link");
  // SPEED is the best mode common to both advertisements, and the policy leaves no 100 Mb/s mode
  // in them, so a link found by parallel detection shows LINK_UP with SPEED 0 and REASON 6
  uint32_t link = bench.top->link_status;
  if ((link & 1) != 1 || (link >> 1 & 3) != 0 || (link >> 4 & 15) != 6)
    fail("status", "LINK_STATUS " + flags_text(link) + ", wanted LINK_UP, SPEED 0 and REASON 6");
  else
    note("LINK_STATUS " + flags_text(link) + ": link up below 1000 Mb/s, reason 6");

  // a gigabit partner brings the engine up
  bench.phy.set_partner_gigabit(true);
  bench.phy.cable(false, bench.now());
  bench.run_for(10 * US);
  bench.phy.cable(true, bench.now());
  if (!bring_up(bench, host))
    return 1;
  expect_reply(host.reg_read(REG_LINK_STATUS), 0x0f, "LINK_STATUS at 1000 Mb/s");
  return 0;
}

// a reset of one domain in mid-step, a transfer in the first cycle after it ends, then the
// step again with the same bits
int test_reset(Bench& bench, Host& host, Domain domain)
{
  const char* names[] = {"rx", "tx", "sdram", "core"};
  Case c = load_case("dense");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  expect_reply(host.reg_write(REG_ABORT_REASON, 0), 0, "ABORT_REASON cleared");

  bool injected = false, released = false;
  uint64_t injected_at = 0;
  int offered = 0;
  bench.on_reset = [&](int which, bool asserted, uint64_t now) {
    if (which == domain && !asserted && injected) {
      released = true;
      // a QUERY is queued at the release, so its frame starts in the next RXC period
      host.send(QUERY, host.step_number, 0, 0, {}, 12);
      offered++;
      note(std::string(names[domain]) + " reset released at " + std::to_string(now / NS) + " ns");
    }
  };
  // rx and sdram are reset while positions arrive, core in mid-sweep, tx while force frames leave.
  // a soft reset starts about 80 us after its request, as mgmt times it
  host.on_wait = [&] {
    bool due = domain == DOMAIN_TX     ? host.forces_received > 0
             : domain == DOMAIN_CORE ? host.positions_on_wire() > 10
                                     : host.positions_on_wire() > 5;
    if (!injected && due) {
      injected = true;
      injected_at = bench.now();
      if (domain == DOMAIN_RX)
        bench.stop_rxc(true);
      else
        bench.request_reset(1u << domain);
    } else if (injected && injected_at && bench.now() - injected_at > 60 * US) {
      injected_at = 0;
      bench.stop_rxc(false);
      bench.request_reset(0);
    }
  };

  StepResult result = host.run_step(c.input);
  host.on_wait = nullptr;
  if (!injected || !released)
    fail("reset", std::string("the ") + names[domain] + " reset was not applied and released");
  if (offered != 1)
    fail("reset", "the request after the reset was offered " + std::to_string(offered) + " times");
  bool reported = false;
  for (const Message& m : result.resets)
    if (decode_status(m).domain == domain + 1)
      reported = true;
  if (!reported)
    fail("reset", std::string("no RESET status naming domain ") + std::to_string(domain + 1));

  // an sdram reset clears every region, because the topology in SDRAM may be damaged, and a core
  // reset clears the two table regions, whose copies in the core are lost
  if (domain == DOMAIN_SDRAM || domain == DOMAIN_CORE) {
    uint32_t kept = domain == DOMAIN_SDRAM ? 0x00 : 0x07;
    if (result.done)
      fail("reset", std::string("a step ran after a reset of ") + names[domain] + " without new loads");
    else if (result.status.code != NOT_READY)
      fail("reset", "step answered " + flags_text(result.status.code) + ", wanted NOT_READY");
    auto regions = host.reg_read(REG_REGIONS);
    if (!regions || regions->value != kept)
      fail("reset", "REGIONS " + (regions ? flags_text(regions->value) : std::string("unanswered")) +
                        ", wanted " + flags_text(kept));
    auto status = host.reg_read(REG_STATUS);
    if (domain == DOMAIN_SDRAM && (!status || (status->value & 2)))
      fail("reset", "STATUS.TOPOLOGY_VALID still set after an sdram reset");
    bool loaded = domain == DOMAIN_SDRAM ? host.load_all(c.system, c.setup) : host.load_tables(c.setup);
    if (!loaded)
      fail("load", "regions not committed again");
    result = host.run_step(c.input);
  }
  compare(c, result, std::string("dense after a reset of ") + names[domain]);
  auto reason = host.reg_read(REG_ABORT_REASON);
  if (!reason || !(reason->value & (1u << domain)))
    fail("reset", "ABORT_REASON does not name the domain");
  return 0;
}

int test_flash(Bench& bench, Host& host)
{
  if (!bring_up(bench, host))
    return 1;
  std::vector<uint8_t> golden = test_image(0x10800, 7);
  bench.flash.load(0x800000, golden);
  bench.flash.load(0, test_image(0x10800, 3));
  expect_reply(host.reg_read(REG_FLASH_RESULT), 6, "FLASH_RESULT after configuration");
  expect_reply(host.reg_read(REG_FLASH_ID), 0xef4018, "FLASH_ID");

  // an update cut in its first sector leaves a primary that fails, so the golden image boots
  std::vector<uint8_t> image = test_image(0x10800, 11);
  int code = host.flash_update(image, 0x8000);
  if (code != -2)
    fail("flash", "the cut update ended with " + std::to_string(code));
  if (bench.flash.configuration(golden) != "golden")
    fail("flash", "an interrupted update configures from " + bench.flash.configuration(golden));

  // ABORT closes the open update, and the next one starts from its erase
  auto aborted = host.abort_step();
  if (!aborted || aborted->code != ABORTED)
    fail("flash", "ABORT during an update not answered ABORTED");

  code = host.flash_update(image);
  if (code != 5)
    fail("flash", "the update ended with " + std::to_string(code) + ", wanted DONE");
  if (bench.flash.configuration(golden) != "primary")
    fail("flash", "a complete update configures from " + bench.flash.configuration(golden));
  for (uint32_t i = 0; i < image.size(); i++)
    if (bench.flash.peek(i) != image[i]) {
      fail("flash", "primary slot differs from the image at byte " + std::to_string(i));
      break;
    }
  return 0;
}

int test_systems(Bench& bench, Host& host)
{
  if (!bring_up(bench, host))
    return 1;
  for (const char* name : {"dense", "full64", "cutoff", "exclusions", "wrap", "dense4"}) {
    Case c = load_case(name);
    if (!load(host, c))
      return 1;
    compare(c, host.run_step(c.input), name);
  }
  return 0;
}

// a grid of eight cells in z whose cutoff needs an axis limit above 16
int test_nz8(Bench& bench, Host& host)
{
  Case c = load_case("tall");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  auto filter = host.reg_read(REG_FILTER_RC2);
  if (!filter || filter->value <= 16 * 16)
    fail("nz8", "FILTER_RC2 " + (filter ? std::to_string(filter->value) : std::string("unanswered")) +
                    ", wanted above 256 so that the axis limit exceeds 16");
  compare(c, host.run_step(c.input), "3 x 3 x 8 grid with FILTER_RC2 " + std::to_string(filter ? filter->value : 0));
  return 0;
}

// the flags of the step after an abort must be those of the system, with no fault left by the abort
void expect_clean_step(Host& host, const Case& c, const StepResult& result, const std::string& what)
{
  compare(c, result, what);
  auto flags = host.reg_read(REG_STEP_FLAGS);
  if (!flags || flags->value != c.expected.flags)
    fail("flags", what + ": STEP_FLAGS " + (flags ? flags_text(flags->value) : std::string("unanswered")) +
                      ", model " + flags_text(c.expected.flags));
}

// a rising soft reset bit, written so that its reset, delay after the write, lands offset after
// the next message; returns the time of the write
uint64_t pulse_soft_reset(Bench& bench, Host& host, uint32_t bit, const std::string& what, uint64_t delay,
                          uint64_t offset)
{
  expect_reply(host.reg_write(REG_CONTROL, 0), 0, "CONTROL cleared");
  expect_reply(host.reg_write(REG_CONTROL, bit), bit, what);
  uint64_t written = bench.now();
  if (delay > offset)
    bench.run_for(delay - offset);
  return written;
}

// aborts that land while the core loads residences, by ABORT and by a reset of the tx domain
int test_abort_load(Bench& bench, Host& host)
{
  Case c = load_case("sparse");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  host.timers.silence = 200 * US;

  // the residence loads of this system reach the core from about 32 to 55 us after the header, so each
  // group of offsets, three core cycles apart, spans the gap between two loads
  constexpr uint64_t CORE_CYCLE = 11111;
  auto stopped = [&](uint32_t bit, const std::string& what) {
    auto reason = host.reg_read(REG_ABORT_REASON);
    if (reason && (reason->value & bit))
      return true;
    fail("abort-load", what + ": ABORT_REASON " + (reason ? flags_text(reason->value) : std::string("unanswered")) +
                           " does not show the abort");
    return false;
  };

  int aborts = 0;
  for (int group = 0; group < 8; group++)
    for (int step = 0; step < 12; step++) {
      uint64_t offset = 32 * US + group * 2 * US + step * 3 * CORE_CYCLE;
      expect_reply(host.reg_write(REG_ABORT_REASON, 0), 0, "ABORT_REASON cleared");
      host.header_sent = 0;
      bool sent = false;
      host.on_wait = [&] {
        if (!sent && host.header_sent && bench.now() >= host.header_sent + offset) {
          sent = true;
          host.send(ABORT, 0xa5a5, 1, 0, {});
        }
      };
      StepResult result = host.run_step(c.input);
      host.on_wait = nullptr;
      std::string what = "ABORT " + std::to_string(offset / NS) + " ns after the header";
      aborts += stopped(0x10, what);
      expect_clean_step(host, c, result, what + ", then the new attempt");
    }
  note(std::to_string(aborts) + " of 96 ABORT messages stopped an attempt");

  // a rising SOFT_RESET_TX, timed from its write
  uint64_t asserted = 0, header = 0;
  bench.on_reset = [&](int domain, bool is, uint64_t now) {
    if (domain == DOMAIN_TX && is) {
      asserted = now;
      header = host.header_sent;
    }
  };
  uint64_t delay = 82 * US;
  int resets = 0;
  for (int group = 0; group < 2; group++)
    for (int step = 0; step < 8; step++) {
      uint64_t offset = 36 * US + group * 4 * US + step * 3 * CORE_CYCLE;
      expect_reply(host.reg_write(REG_ABORT_REASON, 0), 0, "ABORT_REASON cleared");
      asserted = 0;
      uint64_t written = pulse_soft_reset(bench, host, 2, "CONTROL.SOFT_RESET_TX", delay, offset);
      host.header_sent = 0;
      StepResult result = host.run_step(c.input);
      if (!asserted || !header) {
        fail("abort-load", asserted ? "the tx reset came before the header" : "no tx reset after the write of CONTROL");
        continue;
      }
      delay = asserted - written;
      std::string what = "tx reset " + std::to_string((asserted - header) / NS) + " ns after the header";
      resets += stopped(0x02, what);
      expect_clean_step(host, c, result, what + ", then the new attempt");
    }
  bench.on_reset = nullptr;
  note(std::to_string(resets) + " of 16 tx resets stopped an attempt");

  expect_reply(host.reg_write(REG_CONTROL, 0), 0, "CONTROL cleared");
  expect_clean_step(host, c, host.run_step(c.input), "an ordinary step after the aborts");
  return 0;
}

// a core reset that lands while a good header is in its geometry checks
int test_header_reset(Bench& bench, Host& host)
{
  Case c = load_case("sparse");
  if (!bring_up(bench, host) || !load(host, c))
    return 1;
  uint64_t asserted = 0;
  bench.on_reset = [&](int domain, bool is, uint64_t now) {
    if (domain == DOMAIN_CORE && is)
      asserted = now;
  };

  // the first trial finds the delay from the write of CONTROL to the reset, and the sweep is finest
  // where the header's products run
  uint64_t delay = 82 * US;
  int refused = 0, trials = 0;
  std::vector<uint64_t> offsets = {7 * US, 5 * US};
  for (uint64_t offset = 5800 * NS; offset <= 7000 * NS; offset += 100 * NS)
    offsets.push_back(offset);
  offsets.push_back(8 * US);
  offsets.push_back(9 * US);
  for (int trial = -1; trial + 1 < int(offsets.size()); trial++) {
    uint64_t offset = offsets[trial + 1];
    asserted = 0;
    uint64_t written = pulse_soft_reset(bench, host, 8, "CONTROL.SOFT_RESET_CORE", delay, offset);
    uint16_t step = ++host.step_number;
    uint64_t sent = bench.now();
    auto status = host.send_header(c.input, step, 0);
    if (!bench.run_until([&] { return asserted != 0; }, 200 * US)) {
      fail("header-reset", "no core reset after the write of CONTROL");
      return 1;
    }
    delay = asserted - written;
    std::string what = "core reset " + std::to_string((asserted - sent) / NS) + " ns after the header";
    if (!bench.run_until([&] { return !bench.in_reset(DOMAIN_CORE); }, 3 * MS))
      fail("header-reset", what + ": the core stayed in reset");
    bench.run_for(20 * US);
    if (trial >= 0) {
      trials++;
      if (!status)
        fail("header-reset", what + ": header not answered");
      else if (status->code == NOT_READY)
        refused++;
      else if (status->code == ACCEPTED)
        note(what + ": the header was accepted before the reset");
      else
        fail("header-reset", what + ": header answered " + flags_text(status->code) + ", wanted NOT_READY");
    }
    // an attempt accepted before the reset ends with RESET, which the next header does not wait for
    auto regions = host.reg_read(REG_REGIONS);
    if (!regions || regions->value != 0x07)
      fail("header-reset", what + ": REGIONS " + (regions ? flags_text(regions->value) : std::string("unanswered")) +
                               ", wanted 0x07");
    if (!host.load_tables(c.setup))
      fail("load", what + ": TYPE_PAIR and TABLE not committed again");
    expect_reply(host.reg_read(REG_REGIONS), 0x1f, "REGIONS after the tables were loaded again");
    StepResult result = host.run_step(c.input);
    if (!result.done && result.status.code >= NOT_READY)
      fail("header-reset", what + ": the same header with a new label answered " + flags_text(result.status.code) +
                               ", wanted ACCEPTED");
    else
      compare(c, result, what + ", the same header with a new label");
  }
  bench.on_reset = nullptr;
  note(std::to_string(refused) + " of " + std::to_string(trials) + " headers refused NOT_READY by the reset");
  if (refused < trials / 2)
    fail("header-reset", "the reset met the checks of only " + std::to_string(refused) + " headers");
  return 0;
}

// the board button pressed while the flash erases a sector
int test_flash_button(Bench& bench, Host& host)
{
  if (!bring_up(bench, host))
    return 1;
  expect_reply(host.reg_read(REG_FLASH_ID), 0xef4018, "FLASH_ID after configuration");
  Bytes begin;
  put32(begin, 131072);
  host.send(FLASH_BEGIN, 0x5a5a, 7, 0x3100, begin);
  auto answer = host.take_answer(FLASH_ACK, 0x3100, host.timers.answer);
  if (!answer || answer->bytes.size() < 9 || answer->bytes[8] != 0x02) {
    fail("flash-button", "FLASH_BEGIN not answered ERASING");
    return 1;
  }
  if (!bench.run_until([&] { return bench.flash.erases > 0; }, 200 * US)) {
    fail("flash-button", "no SECTOR ERASE on the pins");
    return 1;
  }
  uint64_t erased = bench.now();
  note("SECTOR ERASE of sector " + std::to_string(bench.flash.erased_sectors[0]) + " at " +
       std::to_string(erased / NS) + " ns");

  bench.run_for(20 * US);
  bench.button(true);
  bench.run_for(4 * US);
  bench.button(false);
  int reads_before = bench.flash.id_reads;
  if (!bench.run_until([&] { return bench.flash.id_reads > reads_before; }, 3 * MS))
    fail("flash-button", "no READ ID after the board reset");
  else if (bench.flash.busy(bench.now()))
    fail("flash-button", "READ ID while the sector erase still runs");
  else
    note("READ ID " + std::to_string((bench.now() - erased) / NS) + " ns after the erase command");
  if (!bench.run_until([&] { return bench.phy.gigabit() && !bench.in_reset(DOMAIN_SDRAM) && !bench.in_reset(DOMAIN_RX); },
                       2 * MS) || (bench.run_for(20 * US), !host.arp())) {
    fail("flash-button", "the engine did not answer after the board reset");
    return 1;
  }
  expect_reply(host.reg_read(REG_FLASH_ID), 0xef4018, "FLASH_ID after the board reset");
  expect_reply(host.reg_read(REG_FLASH_STATE), 0, "FLASH_STATE after the board reset");
  if (bench.flash.erases != 1)
    fail("flash-button", std::to_string(bench.flash.erases) + " sector erases, wanted 1");
  return 0;
}

// HOLD_RESET written over the link, then a QUERY that must be answered
int test_hold_reset(Bench& bench, Host& host)
{
  if (!bring_up(bench, host))
    return 1;
  auto control = host.reg_read(REG_PHY_CONTROL);
  if (!control) {
    fail("hold-reset", "PHY_CONTROL not read");
    return 1;
  }
  int resets = bench.phy.resets;

  // the reply may be lost with the link, so the write is sent once
  Bytes body;
  put16(body, REG_PHY_CONTROL);
  put16(body, 0);
  put32(body, control->value | 1);
  uint64_t written = bench.now();
  host.send(REG_WRITE, 0x5a5a, 7, 0x4100, body);
  // the reset may wait for the reply to leave, as a soft reset does (82 us), and for an MDIO access (41 us)
  if (!bench.run_until([&] { return bench.phy.resets > resets; }, 150 * US)) {
    fail("hold-reset", "the PHY reset pin was not asserted within 150 us of the write");
    return 1;
  }

  // worst case with the simulation settings: the start of the reset (123 us), the reset hold and start
  // wait (10 us each), the four reads and four writes of the policy (328 us), a poll of five reads that
  // finds the link still latched low (205 us), the poll period (20 us), the poll that finds it (205 us),
  // and a QUERY resent after the answer time (200 us). 1.1 ms in all, so 1.5 ms leaves a margin
  constexpr uint64_t BOUND = 1500 * US;
  std::optional<Status> answer;
  uint16_t step = 0x4242;
  bench.run_until([&] { return !bench.phy.in_reset(); }, BOUND);
  while (!answer && bench.now() < written + BOUND)
    answer = host.query(step, 0);
  if (!answer) {
    fail("hold-reset", "no answer to QUERY within " + std::to_string(BOUND / US) + " us of the write, PHY " +
                           (bench.phy.in_reset() ? "still in reset" : "out of reset"));
    return 1;
  }
  note("QUERY answered " + std::to_string((bench.now() - written) / US) + " us after the write");
  if (bench.phy.resets != resets + 1)
    fail("hold-reset", std::to_string(bench.phy.resets - resets) + " PHY resets after the write, wanted 1");
  else if (bench.phy.last_reset < 10 * US)
    fail("hold-reset", "PHY reset pin held " + std::to_string(bench.phy.last_reset / NS) + " ns");
  else
    note("PHY reset pin held " + std::to_string(bench.phy.last_reset / NS) + " ns");
  check_policy(bench.phy, bench.phy.released_at);
  expect_reply(host.reg_read(REG_PHY_CONTROL), control->value, "PHY_CONTROL after the requested reset");
  return 0;
}

// the local address as the MAC uses it in one frame
struct Address {
  Mac mac{};
  uint32_t ip = 0;
  bool operator==(const Address& other) const { return mac == other.mac && ip == other.ip; }
};

uint16_t header_sum(const Bytes& frame, size_t offset)
{
  uint32_t sum = 0;
  for (size_t i = 0; i < 20; i += 2)
    sum += uint32_t(frame[offset + i]) << 8 | frame[offset + i + 1];
  while (sum >> 16)
    sum = (sum & 0xffff) + (sum >> 16);
  return uint16_t(sum);
}

// register writes of the local address while queries and ARP requests pass in both directions
int test_address_write(Bench& bench, Host& host)
{
  if (!bring_up(bench, host))
    return 1;

  // each round changes one register, so exactly two addresses can be in force in it
  Address old_address{host.engine.mac, host.engine.ip};
  const Address other{{0x06, 0xac, 0xbb, 0xff, 0xff, 0xfe}, 0x0a57fe37};
  struct Round {
    uint16_t reg;
    int field;
  };
  const Round kinds[3] = {{REG_IP_ADDRESS, 2}, {REG_MAC_ADDRESS_LOW, 1}, {REG_MAC_ADDRESS_HIGH, 0}};
  constexpr int ROUNDS = 24;
  // about 1.5 ms of traffic at 672 to 816 ns a frame, the write after the first 60 us
  constexpr int PROBES = 2000;
  constexpr int WRITE_AT = 90;

  enum Kind { QUERY_OLD, QUERY_NEW, ARP_OLD, QUERY_MIXED_A, ARP_NEW, QUERY_MIXED_B, ARP_MIXED };
  // half are ARP requests, because an ARP reply carries the source address twice, 16 bytes apart
  const int pattern[8] = {ARP_OLD, QUERY_OLD, ARP_NEW, QUERY_MIXED_A, ARP_MIXED, QUERY_NEW, ARP_OLD, QUERY_MIXED_B};
  struct Probe {
    int kind = 0;
    Address to;
    uint64_t start = 0;
    bool answered = false;
  };

  int mixed_sent = 0, frames_checked = 0;
  for (int round = 0; round < ROUNDS; round++) {
    const Round& change = kinds[round % 3];
    Address before = old_address, after = old_address;
    Address mixed_a = old_address, mixed_b = old_address;
    uint32_t value = 0;
    if (change.field == 2) {
      after.ip = before.ip == other.ip ? 0xc0a801c8 : other.ip;
      mixed_a.ip = (before.ip & 0xffff0000) | (after.ip & 0xffff);
      mixed_b.ip = (after.ip & 0xffff0000) | (before.ip & 0xffff);
      value = after.ip;
    } else {
      Mac home{0x02, 0x53, 0x44, 0x00, 0x00, 0x01};
      int first = change.field == 0 ? 0 : 2, count = change.field == 0 ? 2 : 4;
      bool back = std::equal(before.mac.begin() + first, before.mac.begin() + first + count, other.mac.begin() + first);
      for (int i = first; i < first + count; i++)
        after.mac[i] = back ? home[i] : other.mac[i];
      int half = first + count / 2;
      for (int i = first; i < first + count; i++) {
        mixed_a.mac[i] = i < half ? before.mac[i] : after.mac[i];
        mixed_b.mac[i] = i < half ? after.mac[i] : before.mac[i];
      }
      value = change.field == 0 ? uint32_t(after.mac[0]) << 8 | after.mac[1]
                                : uint32_t(after.mac[2]) << 24 | after.mac[3] << 16 | after.mac[4] << 8 | after.mac[5];
    }

    // probes, and the write itself, which goes to the address before the change
    std::vector<Probe> probes(PROBES);
    std::vector<Bytes> frames;
    for (int i = 0; i < PROBES; i++) {
      Probe& probe = probes[i];
      probe.kind = i == WRITE_AT ? -1 : pattern[i % 8];
      Endpoint self = host.self;
      Endpoint engine = host.engine;
      switch (probe.kind) {
        case QUERY_NEW: case ARP_NEW: probe.to = after; break;
        case QUERY_MIXED_A: probe.to = mixed_a; break;
        case QUERY_MIXED_B: case ARP_MIXED: probe.to = mixed_b; break;
        default: probe.to = before; break;
      }
      engine.mac = probe.to.mac;
      engine.ip = probe.to.ip;
      Bytes payload;
      if (probe.kind == ARP_OLD || probe.kind == ARP_NEW || probe.kind == ARP_MIXED) {
        // the sender address names the probe, because the reply goes back to it
        self.ip = 0x0a000000 | uint32_t(i);
        frames.push_back(arp_request(self, probe.to.ip));
        mixed_sent += probe.kind == ARP_MIXED;
        continue;
      }
      if (probe.kind == -1) {
        payload = {REG_WRITE, 1, 0x5a, 0x5a, 7, 0};
        put16(payload, uint16_t(0x6000 + round));
        put16(payload, change.reg);
        put16(payload, 0);
        put32(payload, value);
      } else {
        payload = {QUERY, 1};
        put16(payload, uint16_t(i));
        payload.push_back(uint8_t(round));
        payload.push_back(0);
        put16(payload, 0);
      }
      frames.push_back(udp_frame(self, engine, payload, uint16_t(i)));
      mixed_sent += probe.kind == QUERY_MIXED_A || probe.kind == QUERY_MIXED_B;
    }

    // every frame of the engine is checked here, and matched to its probe
    std::vector<int> carried;
    int started = 0;
    bench.rx.on_start = [&] {
      if (started < PROBES)
        probes[started].start = bench.now();
      started++;
    };
    bench.on_frame = [&](const Bytes& frame, uint64_t now) {
      frames_checked++;
      std::string where = "round " + std::to_string(round) + ", frame at " + std::to_string(now / NS) + " ns: ";
      if (frame.size() < 64 || crc32(frame) != 0x2144DF1Cu) {
        fail("address", where + "bad FCS");
        return;
      }
      Address source;
      std::copy(frame.begin() + 6, frame.begin() + 12, source.mac.begin());
      Mac destination;
      std::copy(frame.begin(), frame.begin() + 6, destination.begin());
      if (destination != host.self.mac) {
        fail("address", where + "sent to " + mac_text(destination));
        return;
      }
      uint16_t type = get16(frame, 12);
      int index = -1;
      if (type == 0x0806) {
        Mac sender;
        std::copy(frame.begin() + 22, frame.begin() + 28, sender.begin());
        source.ip = get32(frame, 28);
        if (sender != source.mac)
          fail("address", where + "ARP sender " + mac_text(sender) + " beside source " + mac_text(source.mac));
        uint32_t target = get32(frame, 38);
        if (get16(frame, 20) == 2 && target >> 16 == 0x0a00)
          index = int(target & 0xffff);
      } else if (type == 0x0800) {
        source.ip = get32(frame, 26);
        if (header_sum(frame, 14) != 0xffff)
          fail("address", where + "IPv4 header checksum wrong for source " + mac_text(source.mac) + " " +
                              flags_text(source.ip));
        uint8_t message = frame[42];
        if (message == STATUS)
          index = get16(frame, 44);
        else if (message == REG_REPLY && get16(frame, 48) == 0x6000 + round)
          index = WRITE_AT;
      }
      int state = source == before ? 0 : source == after ? 1 : -1;
      if (state < 0)
        fail("address", where + "source " + mac_text(source.mac) + " " + flags_text(source.ip) +
                            " is neither the old nor the new address");
      else if (!carried.empty() && state < carried.back())
        fail("address", where + "the old address after a frame from the new one");
      carried.push_back(state);
      if (index < 0 || index >= PROBES || (index == WRITE_AT) != (probes[index].kind == -1)) {
        fail("address", where + "frame of type " + flags_text(type) + " that no probe asked for");
        return;
      }
      probes[index].answered = true;
    };

    if (!bench.rx.idle())
      fail("address", "the receive wire was busy at the start of a round");
    // random gaps, so that the copy meets each round at another point of a frame
    std::uniform_int_distribution<int> gap(12, 30);
    for (const Bytes& frame : frames)
      bench.rx.send(frame, gap(bench.random));
    bench.run_until([&] { return started >= PROBES && bench.rx.idle(); }, 3 * MS);
    bench.run_for(100 * US);
    bench.rx.on_start = nullptr;

    // one instant must separate the probes that the old address answers from those of the new one
    auto expected = [&](const Probe& probe, int state) {
      const Address& in_force = state == 0 ? before : after;
      bool arp = probe.kind == ARP_OLD || probe.kind == ARP_NEW || probe.kind == ARP_MIXED;
      return arp ? probe.to.ip == in_force.ip : probe.to == in_force;
    };
    std::vector<int> wrong_after(PROBES + 1, 0);
    for (int i = PROBES - 1; i >= 0; i--)
      wrong_after[i] = wrong_after[i + 1] + (probes[i].answered != expected(probes[i], 1));
    int best = -1, best_wrong = PROBES + 1, wrong_before = 0;
    for (int split = 0; split <= PROBES; split++) {
      if (wrong_before + wrong_after[split] < best_wrong) {
        best_wrong = wrong_before + wrong_after[split];
        best = split;
      }
      if (split < PROBES)
        wrong_before += probes[split].answered != expected(probes[split], 0);
    }
    if (best_wrong) {
      fail("address", "round " + std::to_string(round) + ": " + std::to_string(best_wrong) +
                          " probes answered against the address in force at their start, at best");
      int shown = 0;
      for (int i = 0; i < PROBES && shown < 5; i++)
        if (probes[i].answered != expected(probes[i], i < best ? 0 : 1)) {
          shown++;
          fail("address", "round " + std::to_string(round) + ": probe " + std::to_string(i) + " of kind " +
                              std::to_string(probes[i].kind) + " started at " + std::to_string(probes[i].start / NS) +
                              " ns was " + (probes[i].answered ? "answered" : "not answered"));
        }
    }
    if (best == PROBES)
      fail("address", "round " + std::to_string(round) + ": the new address never took effect");
    else
      note("round " + std::to_string(round) + ": register " + flags_text(change.reg) + ", new address from probe " +
           std::to_string(best) + ", started " + std::to_string((probes[best].start - probes[WRITE_AT].start) / NS) +
           " ns after the write");
    old_address = after;
    host.engine.mac = after.mac;
    host.engine.ip = after.ip;
  }
  bench.on_frame = [&](const Bytes& frame, uint64_t now) { host.receive(frame, now); };
  note(std::to_string(frames_checked) + " engine frames checked, " + std::to_string(mixed_sent) +
       " probes sent to a mixed address");

  // frames dropped for a full buffer would make a missing answer meaningless
  auto full = host.reg_read(REG_RX_FULL);
  auto discarded = host.reg_read(REG_TX_DISCARDED);
  if (!full || full->value != 0 || !discarded || discarded->value != 0)
    fail("address", "RX_FULL " + (full ? std::to_string(full->value) : std::string("unanswered")) +
                        " and TX_DISCARDED " + (discarded ? std::to_string(discarded->value) : std::string("unanswered")) +
                        ", wanted 0");
  return 0;
}
}

int main(int argc, char** argv)
{
  std::string test = "clean";
  BenchOptions options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "tb_top: %s needs a value\n", arg.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (arg == "--test")
      test = value();
    else if (arg == "--cases")
      cases_dir = value();
    else if (arg == "--seed")
      options.seed = std::stoull(value());
    else if (arg == "--expected")
      expected_override = value();
    else if (arg == "--trace")
      options.trace = value();
    else if (arg == "--verbose")
      verbose = true;
    else if (arg == "--streams")
      streams = true;
    else {
      std::fprintf(stderr, "tb_top: unknown option %s\n", arg.c_str());
      return 2;
    }
  }

  if (test == "drift")
    options.rx_ppm = 100;
  if (test == "drift-slow")
    options.rx_ppm = -100;
  if (test == "f9")
    options.phy.partner_gigabit = false;
  if (test == "reset-sdram")
    options.sdram.lose_on_reset = true;
  // the erase outlasts the board reset and the start of mgmt after it
  if (test == "flash-button")
    options.flash.erase_time = 1 * MS;

  std::map<std::string, std::function<int(Bench&, Host&)>> tests = {
      {"clean", test_clean},
      {"stalls", test_stalls},
      {"repeat", test_repeat},
      {"crowded", test_crowded},
      {"drift", test_drift},
      {"drift-slow", test_drift},
      {"link-drop", test_link_drop},
      {"f1", test_f1},
      {"f4", test_f4},
      {"f5", test_f5},
      {"f6", test_f6},
      {"f9", test_f9},
      {"load-busy", test_load_busy},
      {"reset-rx", [](Bench& b, Host& h) { return test_reset(b, h, DOMAIN_RX); }},
      {"reset-tx", [](Bench& b, Host& h) { return test_reset(b, h, DOMAIN_TX); }},
      {"reset-sdram", [](Bench& b, Host& h) { return test_reset(b, h, DOMAIN_SDRAM); }},
      {"reset-core", [](Bench& b, Host& h) { return test_reset(b, h, DOMAIN_CORE); }},
      {"flash", test_flash},
      {"systems", test_systems},
      {"nz8", test_nz8},
      {"abort-load", test_abort_load},
      {"header-reset", test_header_reset},
      {"flash-button", test_flash_button},
      {"hold-reset", test_hold_reset},
      {"address-write", test_address_write},
  };
  auto found = tests.find(test);
  if (found == tests.end()) {
    std::fprintf(stderr, "tb_top: no test %s\n", test.c_str());
    return 2;
  }

  auto start = std::chrono::steady_clock::now();
  int status = 0;
  uint64_t simulated = 0;
  try {
    Bench bench(options);
    Host host(bench);
    host.verbose = verbose;
    bench.verbose = verbose;
    bench.streams = streams;
    status = found->second(bench, host);
    // a tx reset can cut the frame that is leaving, once per reset
    final_checks(bench, host, test == "reset-tx" ? 1 : test == "abort-load" ? 16 : 0);
    simulated = bench.now();
  } catch (const std::exception& error) {
    fail("testbench", error.what());
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  if (status != 0 && failures() == 0)
    fail("testbench", "the test stopped early without naming a check");
  if (failures()) {
    std::printf("FAIL %s: %d failed checks, %.3f ms simulated in %.0f s\n", test.c_str(), failures(),
                simulated / 1e9, seconds);
    return 1;
  }
  std::printf("PASS %s: %.3f ms simulated in %.0f s\n", test.c_str(), simulated / 1e9, seconds);
  return 0;
}
