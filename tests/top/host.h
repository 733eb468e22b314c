#pragma once

#include "bench.h"
#include "ethernet.h"

#include "sdm/files.h"
#include "sdm/sweep.h"

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <optional>
#include <string>
#include <vector>

namespace top {

enum MessageType : uint8_t {
  STEP_HEADER = 0x01, POSITIONS = 0x02, QUERY = 0x03, ABORT = 0x04,
  LOAD_DATA = 0x10, LOAD_COMMIT = 0x11, REG_READ = 0x20, REG_WRITE = 0x21,
  FLASH_BEGIN = 0x30, FLASH_DATA = 0x31, FLASH_CHECK = 0x32,
  STATUS = 0x81, FORCES = 0x82, LOAD_ACK = 0x90, REG_REPLY = 0xa0, FLASH_ACK = 0xb0,
};

enum StatusCode : uint8_t {
  ACCEPTED = 0x00, DONE = 0x01, PROGRESS = 0x02, NOT_RUNNING = 0x03, ABORTED = 0x04, BUSY = 0x05,
  RESET = 0x06, NOT_READY = 0x10, BAD_GRID = 0x11, BAD_GEOMETRY = 0x12, BAD_RECORDS = 0x13,
  CELL_OVERFULL = 0x14, CELL_OUTSIDE = 0x15, COUNT_MISMATCH = 0x16,
};

enum Region : uint8_t { SETUP = 0, STATIC = 1, FAR = 2, TYPE_PAIR = 3, TABLE = 4 };

enum Register : uint16_t {
  REG_ID = 0x000, REG_CONTROL = 0x010, REG_STATUS = 0x011, REG_LINK_STATUS = 0x012,
  REG_ABORT_REASON = 0x013, REG_STEP_FLAGS = 0x014, REG_FORCE_SHIFT = 0x02a, REG_REGIONS = 0x030,
  REG_RX_STALE = 0x054, REG_RX_BUSY = 0x055, REG_RX_DUPLICATE = 0x057, REG_TX_DISCARDED = 0x058,
  REG_STEP_ABORTS = 0x059, REG_FLASH_RESULT = 0x063, REG_FLASH_ID = 0x064, REG_FILTER_RC2 = 0x028,
  REG_MAC_ADDRESS_HIGH = 0x040, REG_MAC_ADDRESS_LOW = 0x041, REG_IP_ADDRESS = 0x042, REG_RX_FULL = 0x056,
  REG_FLASH_STATE = 0x060, REG_PHY_CONTROL = 0x070,
};

constexpr int FRAME_RECORDS = 121;

struct Message {
  uint8_t type = 0;
  uint16_t step = 0;
  uint8_t attempt = 0;
  uint16_t seq = 0;
  Bytes bytes;
  uint64_t time = 0;
};

struct Status {
  uint8_t code = 0xff;
  uint8_t domain = 0;
  uint16_t cell = 0;
  uint32_t flags = 0;
  uint16_t first_missing = 0;
  uint16_t frames_written = 0;
  uint16_t frames_sent = 0;
};

Status decode_status(const Message& message);

struct Reply {
  uint8_t code = 0xff;
  uint32_t value = 0;
};

// a step as the host sends it: the records in cell order and the header counts
struct StepInput {
  int grid[3] = {0, 0, 0};
  uint32_t cell_edge[3] = {0, 0, 0};
  std::array<uint8_t, 512> counts{};
  uint16_t records = 0;
  std::vector<std::array<uint32_t, 3>> words;
};

StepInput step_input(const sdm::System& system);

struct StepResult {
  bool done = false;
  Status status;
  int attempts = 0;
  std::vector<std::array<int32_t, 3>> forces;
  std::vector<Message> resets;
  std::string reason;
};

// the position frames as the network delivers them
struct NetworkOptions {
  bool shuffle = false;
  int gap_min = 12;
  int gap_max = 12;
  double duplicate = 0;
  double drop = 0;
};

// host timers of the step protocol, scaled to simulation
struct HostTimers {
  uint64_t answer = 200 * US;
  // a commit walks its region, about 0.7 us a static record, so it keeps the unscaled 4 ms
  uint64_t commit = 4 * MS;
  uint64_t busy = 2 * MS;
  uint64_t silence = 1 * MS;
  uint64_t done_wait = 400 * US;
  uint64_t flash_erasing = 100 * US;
  uint64_t flash_data = 400 * US;
  // a check reads the part back over SPI at the engine's own rate, 21 ms for the first sector
  uint64_t flash_check = 30 * MS;
  // no step of the test systems takes this long, so an attempt that does has hung
  uint64_t attempt_limit = 10 * MS;
};

class Host {
 public:
  explicit Host(Bench& bench);

  Endpoint self;
  Endpoint engine;
  HostTimers timers;
  NetworkOptions network;

  // transport
  void send(uint8_t type, uint16_t step, uint8_t attempt, uint16_t seq, const Bytes& body, int gap = 12);
  void receive(const Bytes& frame, uint64_t now);
  bool arp();

  // registers, nullopt when the engine does not answer after eight tries
  std::optional<Reply> reg_read(uint16_t address);
  std::optional<Reply> reg_write(uint16_t address, uint32_t value);

  // one load region and its commit, returning the LOAD_ACK code of the commit or -1
  int load_region(uint8_t region, const std::vector<uint32_t>& words, uint16_t* atom = nullptr);
  int commit_region(uint8_t region, const std::vector<uint32_t>& words, uint16_t* atom = nullptr);
  bool load_setup(const sdm::System& system, const sdm::Setup& setup, int force_shift);
  bool load_topology(const sdm::System& system);
  bool load_tables(const sdm::Setup& setup);
  bool load_all(const sdm::System& system, const sdm::Setup& setup);

  // one step with every rule of the host: resends, queries and new attempts
  StepResult run_step(const StepInput& input, int max_attempts = 16);
  // a header alone, for refusals: the first status of its label
  std::optional<Status> send_header(const StepInput& input, uint16_t step, uint8_t attempt);
  std::optional<Status> query(uint16_t step, uint8_t attempt);
  std::optional<Status> abort_step();
  // the answer of a message that a test sent on its own, kept aside if it came during a step
  std::optional<Message> take_answer(uint8_t type, uint16_t seq, uint64_t timeout);

  // flash update of one image, returning the FLASH_ACK code of the last check, -1 when the engine
  // stops answering, or -2 when the update is cut at byte cut_at of the first sector
  int flash_update(const std::vector<uint8_t>& image, uint32_t cut_at = 0);

  // before a new attempt: the saturated result, returning true to retry with new setup
  std::function<bool(const StepResult&)> on_saturated;
  // called once per simulation step while the host waits
  std::function<void()> on_wait;

  uint16_t step_number = 0;
  // the static records last loaded, for a commit of STATIC alone
  std::vector<uint32_t> static_words;
  // progress of the attempt in flight, for tests that disturb it
  bool accepted = false;
  uint64_t wire_mark = 0;
  uint64_t header_sent = 0;
  int forces_received = 0;
  uint64_t positions_on_wire() const { return accepted ? bench_.rx.frames_sent - wire_mark : 0; }
  bool verbose = false;
  std::vector<Message> unexpected;
  uint64_t frames_received = 0;
  uint64_t frames_bad = 0;
  uint64_t frames_bad_fcs = 0;

 private:
  std::optional<Message> wait_for(const std::function<bool(const Message&)>& match, uint64_t timeout);
  void tick();
  Bytes header_body(const StepInput& input) const;
  void send_positions(const StepInput& input, uint16_t step, uint8_t attempt, uint16_t from);
  std::optional<Message> exchange(uint8_t type, const Bytes& body, uint8_t answer_type, uint64_t timeout,
                                  int tries);

  Bench& bench_;
  std::deque<Message> inbox_;
  uint16_t seq_ = 1;
  uint16_t ident_ = 1;
};

}
