#include "host.h"

#include <algorithm>
#include <cstdio>

namespace top {

namespace {

bool label_is(const Message& message, uint16_t step, uint8_t attempt)
{
  return message.step == step && message.attempt == attempt;
}

std::string hex(uint32_t value)
{
  char text[16];
  std::snprintf(text, sizeof text, "0x%02x", value);
  return text;
}

}

Status decode_status(const Message& message)
{
  Status status;
  const Bytes& b = message.bytes;
  if (b.size() != 22)
    return status;
  status.code = b[8];
  status.domain = b[9];
  status.cell = get16(b, 10);
  status.flags = get32(b, 12);
  status.first_missing = get16(b, 16);
  status.frames_written = get16(b, 18);
  status.frames_sent = get16(b, 20);
  return status;
}

StepInput step_input(const sdm::System& system)
{
  sdm::Arrangement arrangement = sdm::arrange(system);
  StepInput input;
  for (int axis = 0; axis < 3; axis++) {
    input.grid[axis] = system.grid[axis];
    input.cell_edge[axis] = uint32_t(system.cell_edge[axis]);
  }
  for (int cell = 0; cell < arrangement.cells(); cell++)
    input.counts[cell] = uint8_t(std::min(255, arrangement.cell_start[cell + 1] - arrangement.cell_start[cell]));
  input.records = uint16_t(arrangement.atoms.size());
  for (const sdm::Atom& atom : arrangement.atoms) {
    // x in bits 95:69, y in 68:42, z in 41:15, id in 14:0, most significant word first
    unsigned __int128 record = (unsigned __int128)(uint64_t(atom.x[0])) << 69 |
                               (unsigned __int128)(uint64_t(atom.x[1])) << 42 |
                               (unsigned __int128)(uint64_t(atom.x[2])) << 15 | uint64_t(atom.id);
    input.words.push_back({uint32_t(record >> 64), uint32_t(record >> 32), uint32_t(record)});
  }
  return input;
}

Host::Host(Bench& bench) : bench_(bench)
{
  self.mac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
  self.ip = 0xc0a8010a;
  self.port = 40000;
  engine.mac = {0x02, 0x53, 0x44, 0x00, 0x00, 0x01};
  engine.ip = 0xc0a801c8;
  engine.port = 0x5344;
  bench_.on_frame = [this](const Bytes& frame, uint64_t now) { receive(frame, now); };
}

void Host::send(uint8_t type, uint16_t step, uint8_t attempt, uint16_t seq, const Bytes& body, int gap)
{
  Bytes payload{type, 1};
  put16(payload, step);
  payload.push_back(attempt);
  payload.push_back(0);
  put16(payload, seq);
  payload.insert(payload.end(), body.begin(), body.end());
  if (verbose && type != POSITIONS && type != LOAD_DATA) {
    char text[120];
    std::snprintf(text, sizeof text, "%.3f us: sent type 0x%02x label %u/%u seq %u length %zu", bench_.now() / 1e6,
                  type, step, attempt, seq, payload.size());
    note(text);
  }
  bench_.rx.send(udp_frame(self, engine, payload, ident_++), gap);
}

void Host::receive(const Bytes& frame, uint64_t now)
{
  Received received = parse_frame(frame, self);
  frames_received++;
  // a frame cut by a reset of the transmit domain fails its FCS, and the host drops it
  if (received.error == "bad fcs") {
    frames_bad_fcs++;
    if (verbose)
      note("frame with a bad FCS dropped");
    return;
  }
  if (!received.error.empty()) {
    frames_bad++;
    fail("frame", "engine frame refused by the host: " + received.error);
    return;
  }
  if (received.kind == Received::arp_reply) {
    Message message;
    message.type = 0;
    message.time = now;
    message.bytes = {0};
    if (received.source_mac != engine.mac || received.source_ip != engine.ip)
      fail("arp", "reply from " + mac_text(received.source_mac));
    inbox_.push_back(message);
    return;
  }
  if (received.source_ip != engine.ip || received.source_port != engine.port) {
    fail("frame", "udp payload from another address or port");
    return;
  }
  const Bytes& p = received.payload;
  if (p.size() < 8 || p[1] != 1 || p[5] != 0) {
    fail("frame", "message header malformed");
    return;
  }
  Message message;
  message.type = p[0];
  message.step = get16(p, 2);
  message.attempt = p[4];
  message.seq = get16(p, 6);
  message.bytes = p;
  message.time = now;
  if (verbose && message.type != FORCES) {
    char text[160];
    std::snprintf(text, sizeof text, "%.3f us: type 0x%02x label %u/%u seq %u length %zu code 0x%02x", now / 1e6,
                  message.type, message.step, message.attempt, message.seq, p.size(), p.size() > 8 ? p[8] : 0);
    note(text);
  }
  inbox_.push_back(message);
}

void Host::tick()
{
  bench_.step();
  if (on_wait)
    on_wait();
}

std::optional<Message> Host::wait_for(const std::function<bool(const Message&)>& match, uint64_t timeout)
{
  uint64_t end = bench_.now() + timeout;
  while (true) {
    for (auto it = inbox_.begin(); it != inbox_.end(); ++it)
      if (match(*it)) {
        Message message = *it;
        inbox_.erase(it);
        return message;
      }
    if (bench_.now() >= end)
      return std::nullopt;
    tick();
  }
}

bool Host::arp()
{
  for (int tries = 0; tries < 8; tries++) {
    bench_.rx.send(arp_request(self, engine.ip));
    if (wait_for([](const Message& m) { return m.type == 0; }, timers.answer))
      return true;
  }
  return false;
}

std::optional<Message> Host::exchange(uint8_t type, const Bytes& body, uint8_t answer_type, uint64_t timeout,
                                      int tries)
{
  uint16_t seq = seq_++;
  for (int attempt = 0; attempt < tries; attempt++) {
    send(type, 0x5a5a, 7, seq, body);
    auto answer = wait_for([&](const Message& m) { return m.type == answer_type && m.seq == seq; }, timeout);
    if (answer) {
      if (!label_is(*answer, 0x5a5a, 7))
        fail("echo", "answer of type " + hex(answer_type) + " does not echo STEP and ATTEMPT");
      return answer;
    }
  }
  return std::nullopt;
}

std::optional<Reply> Host::reg_read(uint16_t address)
{
  Bytes body;
  put16(body, address);
  auto answer = exchange(REG_READ, body, REG_REPLY, timers.answer, 8);
  if (!answer)
    return std::nullopt;
  if (answer->bytes.size() != 16 || get16(answer->bytes, 10) != address) {
    fail("register", "REG_REPLY malformed for address " + hex(address));
    return std::nullopt;
  }
  return Reply{answer->bytes[8], get32(answer->bytes, 12)};
}

std::optional<Reply> Host::reg_write(uint16_t address, uint32_t value)
{
  Bytes body;
  put16(body, address);
  put16(body, 0);
  put32(body, value);
  auto answer = exchange(REG_WRITE, body, REG_REPLY, timers.answer, 8);
  if (!answer)
    return std::nullopt;
  if (answer->bytes.size() != 16 || get16(answer->bytes, 10) != address) {
    fail("register", "REG_REPLY malformed for address " + hex(address));
    return std::nullopt;
  }
  return Reply{answer->bytes[8], get32(answer->bytes, 12)};
}

// up to eight LOAD_DATA unacknowledged, each resent after the answer time
int Host::load_region(uint8_t region, const std::vector<uint32_t>& words, uint16_t* atom)
{
  struct Chunk {
    uint32_t offset;
    uint32_t count;
    uint16_t seq = 0;
    uint64_t sent = 0;
    bool acked = false;
  };
  std::vector<Chunk> chunks;
  for (uint32_t offset = 0; offset < words.size(); offset += 360)
    chunks.push_back({offset, std::min<uint32_t>(360, uint32_t(words.size()) - offset)});

  auto send_chunk = [&](Chunk& chunk) {
    Bytes body{region, 0};
    put16(body, uint16_t(chunk.count));
    put32(body, chunk.offset);
    for (uint32_t i = 0; i < chunk.count; i++)
      put32(body, words[chunk.offset + i]);
    if (chunk.seq == 0)
      chunk.seq = seq_++;
    send(LOAD_DATA, 0, 0, chunk.seq, body);
    chunk.sent = bench_.now();
  };

  size_t next = 0;
  int outstanding = 0;
  uint64_t give_up = bench_.now() + 100 * timers.answer;
  while (true) {
    while (next < chunks.size() && outstanding < 8) {
      send_chunk(chunks[next++]);
      outstanding++;
    }
    if (next == chunks.size() && outstanding == 0)
      break;
    for (auto it = inbox_.begin(); it != inbox_.end();) {
      if (it->type != LOAD_ACK) {
        ++it;
        continue;
      }
      bool found = false;
      for (Chunk& chunk : chunks)
        if (chunk.seq == it->seq && !chunk.acked && chunk.seq != 0) {
          found = true;
          chunk.acked = true;
          outstanding--;
          if (it->bytes[8] != 0) {
            note("LOAD_DATA to region " + std::to_string(region) + " answered " + hex(it->bytes[8]));
            return it->bytes[8];
          }
        }
      if (!found)
        ++it;
      else
        it = inbox_.erase(it);
    }
    for (size_t i = 0; i < next; i++)
      if (!chunks[i].acked && bench_.now() - chunks[i].sent > timers.answer)
        send_chunk(chunks[i]);
    if (bench_.now() > give_up)
      return -1;
    tick();
  }

  return commit_region(region, words, atom);
}

int Host::commit_region(uint8_t region, const std::vector<uint32_t>& words, uint16_t* atom)
{
  Bytes body{region, 0};
  put16(body, 0);
  put32(body, uint32_t(words.size()));
  Bytes data;
  for (uint32_t word : words)
    put32(data, word);
  put32(body, crc32(data));
  // the walk takes about 0.7 us a static record, so a large region needs more than the 4 ms
  uint64_t wait = timers.commit + uint64_t(words.size()) * US / 5;
  auto answer = exchange(LOAD_COMMIT, body, LOAD_ACK, wait, 3);
  if (!answer)
    return -1;
  if (answer->bytes.size() < 12 || answer->bytes[9] != region) {
    fail("load", "LOAD_ACK malformed for region " + std::to_string(region));
    return -1;
  }
  if (atom)
    *atom = get16(answer->bytes, 10);
  return answer->bytes[8];
}

bool Host::load_setup(const sdm::System& system, const sdm::Setup& setup, int force_shift)
{
  std::vector<uint32_t> words(8, 0);
  words[0] = uint32_t(setup.rc2 >> 32) & 0x1ffff;
  words[1] = uint32_t(setup.rc2);
  words[2] = uint32_t(int32_t(setup.table_exp));
  words[3] = uint32_t(int32_t(force_shift));
  words[4] = setup.scale14_lj;
  int atoms = 0;
  for (const sdm::Atom& atom : system.atoms)
    atoms = std::max(atoms, atom.id + 1);
  words[5] = uint32_t(atoms);
  int code = load_region(SETUP, words);
  if (code != 0)
    note("SETUP commit answered " + std::to_string(code));
  return code == 0;
}

bool Host::load_topology(const sdm::System& system)
{
  sdm::Topology topology = sdm::build_topology(system);
  int atoms = 0;
  for (const sdm::Atom& atom : system.atoms)
    atoms = std::max(atoms, atom.id + 1);
  std::vector<const sdm::Atom*> by_id(atoms, nullptr);
  for (const sdm::Atom& atom : system.atoms)
    by_id[atom.id] = &atom;

  std::vector<uint32_t> far;
  std::vector<uint32_t> records;
  for (int id = 0; id < atoms; id++) {
    const sdm::Atom* atom = by_id[id];
    uint32_t charge = atom ? uint32_t(atom->charge) & 0xffff : 0;
    uint32_t type = atom ? uint32_t(atom->type) & 31 : 0;
    const auto& list = topology.far[id];
    records.push_back(charge | type << 16 | uint32_t(list.size()) << 21);
    records.push_back(uint32_t(far.size()));
    uint32_t codes[4] = {0, 0, 0, 0};
    for (int k = 0; k < 64; k++)
      codes[k / 16] |= uint32_t(topology.codes[id][k] & 3) << (2 * (k % 16));
    for (uint32_t word : codes)
      records.push_back(word);
    records.push_back(0);
    records.push_back(0);
    for (const sdm::FarEntry& entry : list)
      far.push_back(sdm::far_word(entry.id, entry.cls));
  }
  if (far.empty())
    far.push_back(0);
  int code = load_region(FAR, far);
  if (code != 0) {
    note("FAR commit answered " + std::to_string(code));
    return false;
  }
  uint16_t atom = 0;
  static_words = records;
  code = load_region(STATIC, records, &atom);
  if (code != 0) {
    note("STATIC commit answered " + std::to_string(code) + ", atom " + std::to_string(atom));
    return false;
  }
  return true;
}

bool Host::load_tables(const sdm::Setup& setup)
{
  std::vector<uint32_t> pairs(2048);
  for (int k = 0; k < 1024; k++) {
    pairs[2 * k] = setup.c12[k];
    pairs[2 * k + 1] = setup.c6[k];
  }
  int code = load_region(TYPE_PAIR, pairs);
  if (code != 0) {
    note("TYPE_PAIR commit answered " + std::to_string(code));
    return false;
  }
  std::vector<uint32_t> table;
  auto put_entries = [&](const std::vector<sdm::u128>& entries) {
    for (sdm::u128 entry : entries) {
      table.push_back(uint32_t(entry));
      table.push_back(uint32_t(entry >> 32));
      table.push_back(uint32_t(entry >> 64));
    }
  };
  put_entries(setup.t12);
  put_entries(setup.t6);
  put_entries(setup.tq);
  code = load_region(TABLE, table);
  if (code != 0) {
    note("TABLE commit answered " + std::to_string(code));
    return false;
  }
  return true;
}

bool Host::load_all(const sdm::System& system, const sdm::Setup& setup)
{
  return load_setup(system, setup, setup.force_shift) && load_tables(setup) && load_topology(system);
}

Bytes Host::header_body(const StepInput& input) const
{
  Bytes body;
  put16(body, input.records);
  body.push_back(uint8_t(input.grid[0]));
  body.push_back(uint8_t(input.grid[1]));
  body.push_back(uint8_t(input.grid[2]));
  body.push_back(0);
  for (int axis = 0; axis < 3; axis++)
    put32(body, input.cell_edge[axis]);
  body.insert(body.end(), input.counts.begin(), input.counts.end());
  return body;
}

void Host::send_positions(const StepInput& input, uint16_t step, uint8_t attempt, uint16_t from)
{
  std::vector<int> frames;
  for (int first = from - from % FRAME_RECORDS; first < input.records; first += FRAME_RECORDS)
    frames.push_back(first);
  if (network.shuffle)
    std::shuffle(frames.begin(), frames.end(), bench_.random);
  std::uniform_real_distribution<double> chance(0, 1);
  std::uniform_int_distribution<int> gap(network.gap_min, network.gap_max);
  for (int first : frames) {
    int count = std::min<int>(FRAME_RECORDS, input.records - first);
    Bytes body;
    put16(body, uint16_t(first));
    put16(body, uint16_t(count));
    for (int i = 0; i < count; i++)
      for (uint32_t word : input.words[first + i])
        put32(body, word);
    int copies = chance(bench_.random) < network.drop ? 0 : chance(bench_.random) < network.duplicate ? 2 : 1;
    for (int copy = 0; copy < copies; copy++)
      send(POSITIONS, step, attempt, 0, body, gap(bench_.random));
  }
}

std::optional<Status> Host::send_header(const StepInput& input, uint16_t step, uint8_t attempt)
{
  header_sent = bench_.now();
  send(STEP_HEADER, step, attempt, 0, header_body(input));
  auto answer = wait_for(
      [&](const Message& m) { return m.type == STATUS && label_is(m, step, attempt); }, timers.answer);
  if (!answer)
    return std::nullopt;
  return decode_status(*answer);
}

std::optional<Status> Host::query(uint16_t step, uint8_t attempt)
{
  send(QUERY, step, attempt, 0, {});
  auto answer = wait_for(
      [&](const Message& m) { return m.type == STATUS && label_is(m, step, attempt); }, timers.answer);
  if (!answer)
    return std::nullopt;
  return decode_status(*answer);
}

std::optional<Status> Host::abort_step()
{
  for (int tries = 0; tries < 4; tries++) {
    send(ABORT, 0xa5a5, 0, 0, {});
    auto answer = wait_for([&](const Message& m) { return m.type == STATUS && label_is(m, 0xa5a5, 0); },
                           timers.answer);
    if (answer)
      return decode_status(*answer);
  }
  return std::nullopt;
}

std::optional<Message> Host::take_answer(uint8_t type, uint16_t seq, uint64_t timeout)
{
  for (auto it = unexpected.begin(); it != unexpected.end(); ++it)
    if (it->type == type && it->seq == seq) {
      Message message = *it;
      unexpected.erase(it);
      return message;
    }
  return wait_for([&](const Message& m) { return m.type == type && m.seq == seq; }, timeout);
}

StepResult Host::run_step(const StepInput& input, int max_attempts)
{
  StepResult result;
  uint16_t step = ++step_number;
  int frames = (input.records + FRAME_RECORDS - 1) / FRAME_RECORDS;

  for (int attempt = 0; attempt < max_attempts; attempt++) {
    result.attempts = attempt + 1;
    std::map<int, std::vector<std::array<int32_t, 3>>> stored;
    bool have_done = false;
    Status done;
    uint64_t done_time = 0;

    // header, resent after the answer time, and after four tries a new attempt
    std::optional<Status> answer;
    accepted = false;
    for (int tries = 0; tries < 4 && !answer; tries++) {
      answer = send_header(input, step, uint8_t(attempt));
      while (answer && answer->code == BUSY) {
        bench_.run_for(timers.busy);
        answer = send_header(input, step, uint8_t(attempt));
      }
    }
    if (!answer)
      continue;
    if (answer->code >= NOT_READY) {
      result.status = *answer;
      result.reason = "refused with " + hex(answer->code) + " at cell " + std::to_string(answer->cell);
      return result;
    }
    if (answer->code != ACCEPTED) {
      result.reason = "header answered " + hex(answer->code);
      continue;
    }

    // a message of the attempt that arrived before ACCEPTED is stale
    for (auto it = inbox_.begin(); it != inbox_.end();)
      it = (it->type == FORCES || it->type == STATUS) && label_is(*it, step, uint8_t(attempt)) ? inbox_.erase(it)
                                                                                                : std::next(it);

    accepted = true;
    forces_received = 0;
    wire_mark = bench_.rx.frames_sent + bench_.rx.pending();
    send_positions(input, step, uint8_t(attempt), 0);

    uint64_t last_message = bench_.now();
    uint64_t attempt_start = bench_.now();
    int queries = 0;
    bool new_attempt = false;
    while (!new_attempt) {
      if (bench_.now() - attempt_start > timers.attempt_limit) {
        result.reason = "attempt " + std::to_string(attempt) + " still running after " +
                        std::to_string(timers.attempt_limit / MS) + " ms with " + std::to_string(stored.size()) +
                        " of " + std::to_string(frames) + " force frames" + (have_done ? " and DONE" : " and no DONE");
        return result;
      }
      for (auto it = inbox_.begin(); it != inbox_.end();) {
        Message m = *it;
        if (!label_is(m, step, uint8_t(attempt)) || (m.type != FORCES && m.type != STATUS)) {
          if (m.type == STATUS && decode_status(m).code == RESET)
            result.resets.push_back(m);
          else if (m.type == STATUS || m.type == FORCES)
            ;
          else
            unexpected.push_back(m);
          it = inbox_.erase(it);
          continue;
        }
        it = inbox_.erase(it);
        last_message = bench_.now();
        queries = 0;
        if (m.type == FORCES) {
          if (m.bytes.size() < 12) {
            fail("forces", "FORCES message too short");
            continue;
          }
          int first = get16(m.bytes, 8), count = get16(m.bytes, 10);
          if (first % FRAME_RECORDS != 0 || first >= input.records ||
              count != std::min(FRAME_RECORDS, input.records - first) || m.bytes.size() != 12 + 12u * count) {
            fail("forces", "FORCES frame with FIRST " + std::to_string(first) + " and COUNT " +
                               std::to_string(count) + " in " + std::to_string(m.bytes.size()) + " bytes");
            continue;
          }
          std::vector<std::array<int32_t, 3>> records(count);
          for (int i = 0; i < count; i++)
            for (int axis = 0; axis < 3; axis++)
              records[i][axis] = int32_t(get32(m.bytes, 12 + 12 * i + 4 * axis));
          stored[first / FRAME_RECORDS] = records;
          forces_received++;
          continue;
        }
        Status status = decode_status(m);
        if (status.code == DONE) {
          have_done = true;
          done = status;
          done_time = bench_.now();
        } else if (status.code == PROGRESS) {
          if (status.first_missing < input.records)
            send_positions(input, step, uint8_t(attempt), status.first_missing);
        } else if (status.code == NOT_RUNNING) {
          new_attempt = true;
        } else if (status.code == RESET) {
          result.resets.push_back(m);
          new_attempt = true;
        }
      }
      if (new_attempt)
        break;

      if (have_done && int(stored.size()) == frames) {
        result.status = done;
        if ((done.flags & 3) && on_saturated) {
          StepResult saturated = result;
          saturated.done = true;
          for (auto& entry : stored)
            saturated.forces.insert(saturated.forces.end(), entry.second.begin(), entry.second.end());
          if (on_saturated(saturated)) {
            new_attempt = true;
            break;
          }
        }
        result.done = true;
        accepted = false;
        for (auto& entry : stored)
          result.forces.insert(result.forces.end(), entry.second.begin(), entry.second.end());
        return result;
      }
      if (have_done && bench_.now() - done_time > timers.done_wait) {
        result.reason = "DONE with " + std::to_string(frames - int(stored.size())) + " force frames missing";
        new_attempt = true;
        break;
      }
      if (bench_.now() - last_message > timers.silence) {
        if (++queries > 4) {
          new_attempt = true;
          break;
        }
        send(QUERY, step, uint8_t(attempt), 0, {});
        last_message = bench_.now();
      }
      tick();
    }
  }
  result.reason += result.reason.empty() ? "no result after every attempt" : ", no result after every attempt";
  return result;
}

int Host::flash_update(const std::vector<uint8_t>& image, uint32_t cut_at)
{
  uint32_t length = uint32_t(image.size());
  auto flash_ack = [](const Message& m) { return std::make_pair(m.bytes[8], get32(m.bytes, 12)); };

  Bytes begin;
  put32(begin, length);
  uint64_t give_up = bench_.now() + 200 * timers.flash_erasing;
  std::optional<Message> answer;
  while (true) {
    answer = exchange(FLASH_BEGIN, begin, FLASH_ACK, timers.flash_check, 4);
    if (!answer)
      return -1;
    if (answer->bytes[8] != 0x02)
      break;
    if (bench_.now() > give_up)
      return -1;
    bench_.run_for(timers.flash_erasing);
  }
  auto [code, next] = flash_ack(*answer);
  if (code != 0 || next != 65536) {
    note("FLASH_BEGIN answered " + hex(code) + " with NEXT " + std::to_string(next));
    return code;
  }

  auto send_part = [&](uint32_t from, uint32_t to) -> int {
    for (uint32_t offset = from; offset < to; offset += 1024) {
      if (cut_at && from == 0 && offset >= cut_at)
        return -2;
      Bytes body;
      put32(body, offset);
      body.insert(body.end(), image.begin() + offset, image.begin() + offset + 1024);
      auto reply = exchange(FLASH_DATA, body, FLASH_ACK, timers.flash_data, 8);
      if (!reply)
        return -1;
      auto [data_code, data_next] = flash_ack(*reply);
      if (data_code != 0 || data_next != offset + 1024) {
        note("FLASH_DATA at " + std::to_string(offset) + " answered " + hex(data_code));
        return data_code;
      }
    }
    return 0;
  };
  auto check_part = [&](uint8_t part, uint32_t from, uint32_t to) -> int {
    Bytes body{part, 0, 0, 0};
    put32(body, crc32(image.data() + from, to - from));
    auto reply = exchange(FLASH_CHECK, body, FLASH_ACK, timers.flash_check, 4);
    return reply ? reply->bytes[8] : -1;
  };

  int status = send_part(65536, length);
  if (status != 0)
    return status;
  status = check_part(1, 65536, length);
  if (status != 0)
    return status;
  status = send_part(0, 65536);
  if (status != 0)
    return status;
  return check_part(0, 0, 65536);
}

}
