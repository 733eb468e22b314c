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

#include "Vsdram_ctrl.h"
#include "sdram_model.h"
#include "verilated.h"

namespace {

constexpr int CLIENTS = 4;
constexpr int POWER_UP_WAIT = 300;

int failures = 0;
std::map<std::string, int> failed_checks;

// every failure names its check, so a planted fault can be matched to the check that caught it
void fail(const std::string& check, const std::string& message)
{
  if (failures < 20)
    std::printf("FAIL %s: %s\n", check.c_str(), message.c_str());
  failures++;
  failed_checks[check]++;
}

template <typename Wide>
void set_field(Wide& wide, int lsb, int width, uint64_t value)
{
  for (int bit = 0; bit < width; bit++) {
    int index = lsb + bit;
    uint32_t mask = 1u << (index % 32);
    if (value >> bit & 1)
      wide[index / 32] |= mask;
    else
      wide[index / 32] &= ~mask;
  }
}

struct Request {
  bool write = false;
  uint32_t address = 0;
  int length = 0;
  std::vector<uint32_t> data;
};

struct Expected {
  bool known;
  uint32_t value;
  uint32_t address;
};

struct Client {
  std::deque<Request> pending;
  std::deque<uint32_t> words_to_send;
  std::deque<Expected> words_to_read;
  int waited_grants = 0;
  bool waiting = false;
  int64_t completed_reads = 0;
};

class Bench {
 public:
  Bench(uint32_t seed, bool lossy) : random(seed)
  {
    sdram::Timing timing;
    timing.power_up_wait = POWER_UP_WAIT;
    sdram::Options options;
    options.lose_on_reset = lossy;
    model.reset(new sdram::Model(timing, options));
    model->on_error = [this](const std::string& message) {
      fail("sdram timing", message);
      model_failed = true;
    };
    top.reset(new Vsdram_ctrl);
    hot_rows.clear();
    for (int i = 0; i < 6; i++)
      hot_rows.push_back(random() % 8192);
  }

  void reset(int cycles)
  {
    top->rst = 1;
    model->controller_reset(true);
    for (int i = 0; i < cycles; i++)
      tick(false);
    top->rst = 0;
  }

  // a request mixing bursts, streams and row crossings over a few rows of every bank
  Request make_request(int client)
  {
    Request request;
    request.write = client == 0 || random() % 2;
    unsigned row = hot_rows[random() % hot_rows.size()];
    unsigned bank = random() % 4;
    unsigned column = random() % 512;
    if (random() % 5 < 3) {
      unsigned first = column & 7;
      request.length = 1 + random() % (8 - first);
    } else {
      request.length = 9 + random() % (client == 0 ? 363 : 260);
    }
    request.address = (row << 11 | bank << 9 | column) & 0xffffff;
    if (request.write)
      for (int i = 0; i < request.length; i++)
        request.data.push_back(static_cast<uint32_t>(random()));
    return request;
  }

  void accept(int client, const Request& request)
  {
    if (request.write)
      recent_writes.push_back({cycle, request});
    while (!recent_writes.empty() && recent_writes.front().first < cycle - 3000)
      recent_writes.pop_front();
    for (int i = 0; i < request.length; i++) {
      uint32_t address = (request.address + i) & 0xffffff;
      if (request.write) {
        reference[address] = request.data[i];
        unknown.erase(address);
        clients[client].words_to_send.push_back(request.data[i]);
      } else {
        auto found = reference.find(address);
        bool known = found != reference.end() && !unknown.count(address);
        clients[client].words_to_read.push_back({known, known ? found->second : 0, address});
      }
    }
  }

  // one cycle: the part's edge at the falling edge, then the controller's rising edge
  void tick(bool drive)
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

    // client inputs for this cycle
    top->request_valid = 0;
    top->write_valid = 0;
    for (int c = 0; c < CLIENTS; c++) {
      Client& client = clients[c];
      if (drive && client.pending.size() < 4 && static_cast<int>(random() % 1000) < load[c])
        client.pending.push_back(make_request(c));
      if (!client.pending.empty()) {
        const Request& request = client.pending.front();
        top->request_valid |= 1u << c;
        if (request.write)
          top->request_write |= 1u << c;
        else
          top->request_write &= ~(1u << c);
        top->request_stream = (top->request_stream & ~(1u << c)) | (request.length > 8 ? 1u << c : 0);
        set_field(top->request_address, 24 * c, 24, request.address);
        top->request_length = (top->request_length & ~(0xffffull << 16 * c)) |
                              static_cast<uint64_t>(request.length) << 16 * c;
      }
      if (!client.words_to_send.empty() && random() % 16 != 0) {
        top->write_valid |= 1u << c;
        set_field(top->write_data, 32 * c, 32, client.words_to_send.front());
      }
    }
    top->eval();

    // handshakes at this edge
    unsigned ready = top->request_ready;
    unsigned valid = top->request_valid;
    if ((ready & ~valid) != 0)
      fail("handshake", "request_ready without a request at cycle " + std::to_string(cycle));
    if (ready != 0 && !top->ready)
      fail("reset", "request taken while the controller initializes at cycle " + std::to_string(cycle));
    if ((valid & 1) && (ready & ~1u))
      fail("priority", "client " + std::to_string(__builtin_ctz(ready)) + " taken ahead of client 0 at cycle " +
           std::to_string(cycle));
    if (__builtin_popcount(ready) > 1)
      fail("handshake", "two requests taken in one cycle");
    for (int c = 0; c < CLIENTS; c++) {
      Client& client = clients[c];
      if (ready >> c & 1) {
        accept(c, client.pending.front());
        client.pending.pop_front();
        taken++;
        if (c != 0) {
          for (int other = 1; other < CLIENTS; other++)
            if (other != c && clients[other].waiting && ++clients[other].waited_grants > CLIENTS - 2)
              fail("fairness", "client " + std::to_string(other) + " passed over " +
                   std::to_string(clients[other].waited_grants) + " times");
          client.waiting = false;
          client.waited_grants = 0;
        }
        last_progress = cycle;
      }
      if (c != 0 && (valid >> c & 1) && !(ready >> c & 1) && !client.waiting) {
        client.waiting = true;
        client.waited_grants = 0;
      }

      bool write_ready = top->write_ready >> c & 1;
      if (write_ready && client.words_to_send.empty())
        fail("handshake", "write_ready to client " + std::to_string(c) + " which owes no word");
      if (write_ready && (top->write_valid >> c & 1)) {
        client.words_to_send.pop_front();
        words++;
        last_progress = cycle;
      }

      if (top->read_valid >> c & 1) {
        if (client.words_to_read.empty()) {
          fail("order", "read word for client " + std::to_string(c) + " that asked for none at cycle " +
               std::to_string(cycle));
        } else {
          Expected expected = client.words_to_read.front();
          client.words_to_read.pop_front();
          compared += expected.known;
          if (expected.known && top->read_data != expected.value) {
            char text[160];
            std::snprintf(text, sizeof text, "client %d read 0x%08x at 0x%06x, wanted 0x%08x, cycle %lld", c,
                          top->read_data, expected.address, expected.value, static_cast<long long>(cycle));
            fail("data", text);
          }
          client.completed_reads++;
          words++;
          last_progress = cycle;
        }
      }
    }

    top->clk = 1;
    top->eval();
    cycle++;
  }

  // a reset in mid-traffic: accesses in flight are lost, and a recent write may be cut anywhere
  void reset_in_traffic(int cycles)
  {
    for (int c = 0; c < CLIENTS; c++) {
      Client& client = clients[c];
      client.words_to_send.clear();
      client.words_to_read.clear();
      client.waiting = false;
    }
    for (const auto& entry : recent_writes)
      for (int i = 0; i < entry.second.length; i++)
        unknown.insert((entry.second.address + i) & 0xffffff);
    recent_writes.clear();
    reset(cycles);
  }

  bool idle() const
  {
    for (const Client& client : clients)
      if (!client.pending.empty() || !client.words_to_send.empty() || !client.words_to_read.empty())
        return false;
    return true;
  }

  std::mt19937 random;
  std::unique_ptr<sdram::Model> model;
  std::unique_ptr<Vsdram_ctrl> top;
  std::vector<unsigned> hot_rows;
  Client clients[CLIENTS];
  // requests per thousand cycles, changed in phases between light and saturating traffic
  int load[CLIENTS] = {2, 8, 8, 8};
  std::map<uint32_t, uint32_t> reference;
  std::set<uint32_t> unknown;
  std::deque<std::pair<int64_t, Request>> recent_writes;
  int64_t cycle = 0;
  int64_t taken = 0;
  int64_t words = 0;
  int64_t compared = 0;
  int64_t last_progress = 0;
  bool model_failed = false;
};

bool run_until_idle(Bench& bench, int64_t limit)
{
  int64_t start = bench.cycle;
  while (!bench.idle()) {
    bench.tick(false);
    if (bench.cycle - bench.last_progress > 20000) {
      fail("progress", "no progress for 20,000 cycles at cycle " + std::to_string(bench.cycle));
      return false;
    }
    if (bench.cycle - start > limit) {
      fail("progress", "traffic did not drain");
      return false;
    }
  }
  return true;
}

}

int main(int argc, char** argv)
{
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  int64_t cycles = 150000;
  int resets = 4;
  bool long_request = false;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc)
      seed = static_cast<uint32_t>(std::atoi(argv[++i]));
    else if (!std::strcmp(argv[i], "--cycles") && i + 1 < argc)
      cycles = std::atoll(argv[++i]);
    else if (!std::strcmp(argv[i], "--resets") && i + 1 < argc)
      resets = std::atoi(argv[++i]);
    else if (!std::strcmp(argv[i], "--long-request"))
      long_request = true;
  }

  Bench bench(seed, false);
  bench.reset(5);

  // first-word latency of a read on an idle controller, to a closed row and then to the open one
  while (!bench.top->ready && bench.cycle < POWER_UP_WAIT + 200)
    bench.tick(false);
  const int64_t wanted[2] = {10, 8};
  for (int probe = 0; probe < 2; probe++) {
    Request read;
    read.address = 0x2a0000 + static_cast<uint32_t>(probe);
    read.length = 1;
    bench.clients[1].pending.push_back(read);
    int64_t before = bench.clients[1].completed_reads;
    int64_t start = bench.cycle;
    bench.tick(false);
    while (bench.clients[1].completed_reads == before && bench.cycle - start < 100)
      bench.tick(false);
    int64_t latency = bench.cycle - 1 - start;
    std::printf("read latency %s row: %lld cycles\n", probe ? "open" : "closed", static_cast<long long>(latency));
    if (latency != wanted[probe])
      fail("latency", "read latency " + std::to_string(latency) + ", wanted " + std::to_string(wanted[probe]));
  }

  // one read of 1,024 words, which the controller's length check must stop
  if (long_request) {
    Request read;
    read.address = 0x2b0000;
    read.length = 1024;
    bench.clients[1].pending.push_back(read);
    for (int i = 0; i < 200; i++)
      bench.tick(false);
    std::printf("FAIL controller bench: a 1,024-word request was not stopped\n");
    return 1;
  }

  // random traffic, with resets of the domain at random points
  std::vector<int64_t> reset_points;
  for (int i = 0; i < resets; i++)
    reset_points.push_back(cycles * (i + 1) / (resets + 1) + static_cast<int64_t>(bench.random() % 997));

  size_t next_reset = 0;
  int64_t first_access_checks = 0;
  while (bench.cycle < cycles && !bench.model_failed) {
    if (next_reset < reset_points.size() && bench.cycle >= reset_points[next_reset]) {
      next_reset++;
      bench.reset_in_traffic(3 + static_cast<int>(bench.random() % 20));

      // an access in the first cycle after the reset ends, to an address whose value is known
      if (!bench.reference.empty()) {
        auto known = bench.reference.begin();
        std::advance(known, bench.random() % bench.reference.size());
        while (known != bench.reference.end() && bench.unknown.count(known->first))
          ++known;
        if (known != bench.reference.end()) {
          Request probe;
          probe.address = known->first;
          probe.length = 1;
          bench.clients[1].pending.push_front(probe);
          first_access_checks++;
        }
      }
      int64_t before = bench.clients[1].completed_reads;
      int64_t started = bench.cycle;
      while (bench.clients[1].completed_reads == before && bench.cycle - started < POWER_UP_WAIT + 2000)
        bench.tick(false);
      if (bench.clients[1].completed_reads == before)
        fail("reset", "the first access after a reset did not complete");
      continue;
    }
    if (bench.cycle % 5000 == 0)
      for (int c = 0; c < CLIENTS; c++)
        bench.load[c] = c == 0 ? 1 + bench.random() % 4 : 2 + bench.random() % (bench.random() % 2 ? 10 : 40);
    bench.tick(true);
    if (bench.cycle - bench.last_progress > 20000) {
      fail("progress", "no progress for 20,000 cycles at cycle " + std::to_string(bench.cycle));
      break;
    }
  }
  run_until_idle(bench, 200000);

  int64_t compared = 0;
  for (const Client& client : bench.clients)
    compared += client.completed_reads;
  std::printf("read words delivered=%lld compared=%lld\n", static_cast<long long>(compared),
              static_cast<long long>(bench.compared));
  std::printf("cycles=%lld requests=%lld words=%lld reads=%lld writes=%lld activates=%lld refreshes=%lld\n",
              static_cast<long long>(bench.cycle), static_cast<long long>(bench.taken),
              static_cast<long long>(bench.words), static_cast<long long>(bench.model->reads),
              static_cast<long long>(bench.model->writes), static_cast<long long>(bench.model->activates),
              static_cast<long long>(bench.model->refreshes));
  if (bench.model->refreshes < bench.cycle / 781 - 8)
    fail("sdram timing", "too few refreshes");
  if (first_access_checks != resets)
    fail("reset", "reset probes made " + std::to_string(first_access_checks) + " of " + std::to_string(resets));
  if (failures) {
    std::string checks;
    for (const auto& entry : failed_checks)
      checks += " " + entry.first;
    std::printf("FAIL controller bench seed %u:%s\n", seed, checks.c_str());
    return 1;
  }
  std::printf("ok   controller bench seed %u\n", seed);
  return 0;
}
