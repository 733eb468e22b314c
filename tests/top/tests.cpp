#include "bench.h"
#include "host.h"

#include "Vtb_top.h"
#include "sdm/files.h"
#include "sdm/sweep.h"
#include "verilated.h"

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
    final_checks(bench, host, test == "reset-tx" ? 1 : 0);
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
