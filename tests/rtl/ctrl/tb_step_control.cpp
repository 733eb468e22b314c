#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <unordered_map>
#include <vector>

#include "Vstep_control.h"
#include "../common/checks.h"
#include "verilated.h"

// message types and codes of the step protocol
enum : uint8_t {
    STEP_HEADER = 0x01, POSITIONS = 0x02, QUERY = 0x03, ABORT = 0x04, LOAD_DATA = 0x10, LOAD_COMMIT = 0x11,
    REG_READ = 0x20, REG_WRITE = 0x21, FLASH_BEGIN = 0x30, FLASH_DATA = 0x31, FLASH_CHECK = 0x32,
    STATUS = 0x81, FORCES = 0x82, LOAD_ACK = 0x90, REG_REPLY = 0xA0, FLASH_ACK = 0xB0
};
enum : uint8_t {
    ACCEPTED = 0x00, DONE = 0x01, PROGRESS = 0x02, NOT_RUNNING = 0x03, ABORTED = 0x04, BUSY = 0x05,
    RESET = 0x06, NOT_READY = 0x10, BAD_GRID = 0x11, BAD_GEOMETRY = 0x12, BAD_RECORDS = 0x13,
    CELL_OVERFULL = 0x14, CELL_OUTSIDE = 0x15, COUNT_MISMATCH = 0x16
};
enum : uint8_t { LOAD_OK = 0, LOAD_BUSY = 1, LOAD_BAD_REGION = 2, LOAD_BAD_RANGE = 3, LOAD_BAD_CRC = 4,
                 LOAD_ORDER = 5, LOAD_BAD_SETUP = 6, LOAD_TOPO_ERROR = 7 };

constexpr uint32_t POSITION_BASE = 0x000000, FINAL_BASE = 0x018000, STATIC_BASE = 0x040000,
                   FAR_BASE = 0x080000, TABLE_BASE = 0x100000, TYPE_PAIR_BASE = 0x102000;

// register addresses answered by the message engine
constexpr uint16_t ABORT_REASON = 0x013, STEP_FLAGS = 0x014, RC2_HIGH = 0x026, RC2_LOW = 0x027,
                   FILTER_RC2 = 0x028, TABLE_EXP = 0x029, FORCE_SHIFT = 0x02A, SCALE14_LJ = 0x02B,
                   ATOMS = 0x02C, REGIONS = 0x030, TOPO_ERROR = 0x031, TOPO_ERROR_ID = 0x032,
                   GRID_X = 0x020, CELL_EDGE_Z = 0x025;
const std::vector<uint16_t> LOCAL_COUNTERS = {0x053, 0x054, 0x055, 0x057, 0x058, 0x059, 0x05A};
enum { MALFORMED, STALE, BUSY_COUNT, DUPLICATE, DISCARDED, ABORTS, REG_BUSY_COUNT };

const std::vector<uint32_t> HOST = {0x0000A0B1, 0xC2D3E4F5, 0xC0A80102, 0x0000C000};
const std::vector<uint32_t> OTHER_HOST = {0x0000A0B1, 0xC2D3E4F6, 0xC0A80103, 0x0000C001};

struct Message {
    std::vector<uint32_t> destination;
    std::vector<uint8_t> bytes;
    uint8_t u8(size_t o) const { return o < bytes.size() ? bytes[o] : 0; }
    uint16_t u16(size_t o) const { return uint16_t(u8(o) << 8 | u8(o + 1)); }
    uint32_t u32(size_t o) const { return uint32_t(u16(o)) << 16 | u16(o + 2); }
    uint8_t type() const { return u8(0); }
    uint16_t step() const { return u16(2); }
    uint8_t attempt() const { return u8(4); }
    uint16_t seq() const { return u16(6); }
    uint8_t code() const { return u8(8); }
};

struct Bytes {
    std::vector<uint8_t> b;
    Bytes &u8(uint32_t v) { b.push_back(uint8_t(v)); return *this; }
    Bytes &u16(uint32_t v) { u8(v >> 8); return u8(v); }
    Bytes &u32(uint32_t v) { u16(v >> 16); return u16(v); }
    Bytes &words(const std::vector<uint32_t> &w) { for (uint32_t x : w) u32(x); return *this; }
};

inline Bytes header(uint8_t type, uint16_t step, uint8_t attempt, uint16_t seq = 0) {
    Bytes m;
    m.u8(type).u8(1).u16(step).u8(attempt).u8(0).u16(seq);
    return m;
}

struct System {
    uint8_t nx = 3, ny = 3, nz = 3;
    uint32_t edge[3] = {1u << 20, 1u << 20, 1u << 20};
    uint16_t records = 300;
    std::vector<uint8_t> counts = std::vector<uint8_t>(512, 0);
    std::vector<std::vector<uint32_t>> positions;  // wire words, bits 95:64 first
};

struct Bench {
    Vstep_control *dut;
    std::mt19937 rng{12345};
    uint64_t cycle = 0;

    int tx_ready_percent = 85, store_ready_percent = 70, write_ready_percent = 85, fetch_ready_percent = 70;
    bool store_stall = false, tx_stall = false;

    // receive frame buffer
    struct Frame { std::vector<uint32_t> words; uint32_t length; };
    std::deque<Frame> ring;
    int ring_gap = 0;
    uint32_t read_first = 0, read_second = 0;
    bool ring_held = false;

    // transmit payload fifo, parsed the way eth_tx takes it
    bool tx_held = false;
    std::vector<uint32_t> tx_words;
    std::deque<Message> received;

    // sdram clients
    std::unordered_map<uint32_t, uint32_t> memory;
    struct Job { uint32_t address, left; };
    std::deque<Job> store_jobs;
    std::deque<Job> fetch_jobs;
    std::deque<std::pair<uint64_t, uint32_t>> fetch_words;

    // record words of the force frame in progress that have left, for the room of the reader
    uint32_t frame_words_out = 0;
    bool room_known = false;

    // streamer
    struct Cell { uint32_t first = 0, count = 0; };
    Cell cell_table[512];
    bool streamer_busy = false, streamer_aborting = false, abort_hold = false;
    std::vector<int> pending_cells;
    int streamer_timer = 0, abort_timer = 0;
    bool pulse_final = false, pulse_done = false;
    int final_cell = 0;
    bool cell_mismatch = false, out_sat = false;
    int steps_started = 0;

    // core
    enum { CORE_IDLE, CORE_RUN } core_state = CORE_IDLE;
    bool core_finish_pending = false;
    uint8_t core_finish_status = 0;
    int core_finish_timer = 0;
    bool core_held = false, sweep_seen = false;
    uint8_t core_flags = 0;
    int core_starts = 0, core_aborts = 0;
    std::vector<std::pair<int, uint32_t>> table_entries;  // select and address, in order
    std::vector<std::array<uint32_t, 4>> table_words;
    uint64_t start_rc2 = 0;
    uint32_t start_filter_rc2 = 0, start_table_exp = 0, start_force_shift = 0, start_scale14 = 0;

    // mgmt
    bool mgmt_held = false, link = true;
    int mgmt_timer = 0;
    bool mgmt_busy = false, answer_pending = false;
    uint64_t answer = 0;
    std::map<uint16_t, uint32_t> mgmt_registers = {{0x000, 0x53444D44}, {0x011, 0x00000030},
                                                   {0x040, 0x253}, {0x072, 0}};
    std::set<uint16_t> mgmt_read_only = {0x000, 0x011};
    std::vector<uint32_t> flash_words;
    bool update_open = false;
    uint32_t flash_next = 0;
    std::vector<std::pair<uint16_t, uint32_t>> mgmt_requests;

    explicit Bench(Vstep_control *d) : dut(d) {}

    bool chance(int percent) { return int(rng() % 100) < percent; }

    uint32_t mem(uint32_t address) {
        auto it = memory.find(address);
        return it == memory.end() ? address * 2654435761u : it->second;
    }

    void drive() {
        // ring
        bool offered = !ring.empty() && ring_gap == 0 && !ring_held;
        dut->slot_ready = offered;
        dut->slot_length = offered ? ring.front().length : 0;
        dut->read_data = read_second;
        dut->read_held = ring_held;

        dut->tx_ready = !tx_held && !tx_stall && chance(tx_ready_percent);
        dut->tx_held = tx_held;

        dut->store_request_ready = chance(store_ready_percent);
        dut->store_write_ready = !store_jobs.empty() && !store_stall && chance(write_ready_percent);
        dut->fetch_request_ready = chance(fetch_ready_percent);
        bool word = !fetch_words.empty() && fetch_words.front().first <= cycle;
        dut->fetch_read_valid = word;
        dut->fetch_read_data = word ? fetch_words.front().second : 0xBADBAD00;

        dut->streamer_busy = streamer_busy;
        dut->sweep_done = pulse_done;
        dut->cell_final_valid = pulse_final;
        dut->cell_final = final_cell;
        dut->cell_mismatch = cell_mismatch;
        dut->out_sat = out_sat;

        dut->start_ready = !core_held && core_state == CORE_IDLE && !core_finish_pending && chance(50);
        dut->abort_ready = !core_held && chance(50);
        dut->finished_valid = !core_held && core_finish_pending && core_finish_timer == 0;
        dut->finished_status = core_finish_status;
        dut->table_ready = !core_held && chance(60);
        dut->core_held = core_held;

        dut->request_ready = !mgmt_held && !mgmt_busy && chance(50);
        dut->answer_valid = !mgmt_held && answer_pending && mgmt_timer == 0;
        dut->answer_data = answer;
        dut->flash_ready = !mgmt_held && chance(70);
        dut->mgmt_held = mgmt_held;
        dut->link_gigabit = link;
    }

    void sample() {
        // ring reads take two cycles
        uint32_t address = dut->read_address;
        uint32_t next_first = 0xDEADBEEF;
        if (!ring.empty() && !ring_held && address < ring.front().words.size())
            next_first = ring.front().words[address];
        uint32_t next_second = read_first;
        if (dut->slot_ready && dut->release_slot) {
            ring.pop_front();
            ring_gap = 4;
        } else if (ring_gap)
            ring_gap--;
        read_first = next_first;
        read_second = next_second;

        if (dut->tx_valid && dut->tx_ready) {
            tx_words.push_back(dut->tx_data);
            if (tx_words.size() > 8 && tx_words[5] >> 24 == FORCES)
                frame_words_out++;
            uint32_t length = tx_words[0] & 0xFFFF;
            if (tx_words.size() == 5 + (length + 3) / 4) {
                Message m;
                m.destination.assign(tx_words.begin() + 1, tx_words.begin() + 5);
                m.bytes = word_bytes(std::vector<uint32_t>(tx_words.begin() + 5, tx_words.end()));
                m.bytes.resize(length);
                received.push_back(m);
                tx_words.clear();
            }
        }
        if (tx_held)
            tx_words.clear();

        if (dut->store_request_valid && dut->store_request_ready) {
            check("sdram request form", dut->store_request_write && dut->store_request_stream,
                  "store request not a stream write");
            store_jobs.push_back({dut->store_request_address, dut->store_request_length});
        }
        if (dut->store_write_valid && dut->store_write_ready) {
            Job &j = store_jobs.front();
            memory[j.address++] = dut->store_write_data;
            if (--j.left == 0)
                store_jobs.pop_front();
        }
        if (dut->fetch_read_valid)
            fetch_words.pop_front();
        if (tx_held || !link)
            room_known = false;
        if (dut->fetch_request_valid && dut->fetch_request_ready && dut->fetch_request_address >= FINAL_BASE
            && dut->fetch_request_address < STATIC_BASE) {
            uint32_t offset = (dut->fetch_request_address - FINAL_BASE) / 3 % 121;
            if (offset == 0) {
                frame_words_out = 0;
                room_known = !tx_held && link;
            }
            uint32_t held = offset - frame_words_out / 3;
            if (room_known)
                check("force reads fit the reader's buffer", held + dut->fetch_request_length / 3 <= 16,
                      "records held " + std::to_string(held) + " requested " +
                      std::to_string(dut->fetch_request_length / 3));
        }
        if (dut->fetch_request_valid && dut->fetch_request_ready) {
            check("sdram request form", !dut->fetch_request_write && dut->fetch_request_stream,
                  "fetch request not a stream read");
            uint64_t at = std::max<uint64_t>(cycle + 4, fetch_words.empty() ? 0 : fetch_words.back().first + 1);
            for (uint32_t k = 0; k < dut->fetch_request_length; k++) {
                fetch_words.push_back({at, mem(dut->fetch_request_address + k)});
                at += 1 + (chance(20) ? rng() % 3 : 0);
            }
        }

        // streamer
        if (dut->cell_table_write) {
            cell_table[dut->cell_table_cell].first = dut->cell_table_first;
            cell_table[dut->cell_table_cell].count = dut->cell_table_count;
        }
        pulse_final = false;
        pulse_done = false;
        if (dut->step_start && !streamer_busy) {
            streamer_busy = true;
            streamer_aborting = false;
            steps_started++;
            pending_cells.clear();
            // cells of the first plane finish last, as in the sweep
            for (int pass = 0; pass < 2; pass++)
                for (int c = 0; c < 512; c++)
                    if (cell_table[c].count && ((c < 9) == (pass == 1)))
                        pending_cells.push_back(c);
            streamer_timer = 20;
        }
        if (streamer_busy && dut->step_abort && !streamer_aborting) {
            streamer_aborting = true;
            abort_timer = 30;
        }
        if (streamer_busy && streamer_aborting) {
            if (!abort_hold && --abort_timer <= 0)
                streamer_busy = false;
        } else if (streamer_busy && --streamer_timer <= 0) {
            streamer_timer = 10 + rng() % 20;
            for (size_t k = 0; k < pending_cells.size(); k++) {
                const Cell &cell = cell_table[pending_cells[k]];
                if (dut->first_missing >= cell.first + cell.count) {
                    for (uint32_t r = cell.first; r < cell.first + cell.count; r++)
                        for (int w = 0; w < 3; w++)
                            memory[FINAL_BASE + 3 * r + w] = mem(POSITION_BASE + 3 * r + w) ^ (0x11111111u * (w + 1));
                    pulse_final = true;
                    final_cell = pending_cells[k];
                    pending_cells.erase(pending_cells.begin() + k);
                    break;
                }
            }
            if (pending_cells.empty() && !pulse_final) {
                streamer_busy = false;
                pulse_done = true;
                sweep_seen = true;
            }
        }

        // core
        if (dut->start_valid && dut->start_ready) {
            core_state = CORE_RUN;
            core_starts++;
            sweep_seen = false;
            start_rc2 = dut->setup_rc2;
            start_filter_rc2 = dut->setup_filter_rc2;
            start_table_exp = dut->setup_table_exp;
            start_force_shift = dut->setup_force_shift;
            start_scale14 = dut->setup_scale14_lj;
        }
        if (core_state == CORE_RUN && sweep_seen && !core_finish_pending) {
            core_finish_pending = true;
            core_finish_status = core_flags;
            core_finish_timer = 15;
            core_state = CORE_IDLE;
        }
        if (dut->abort_valid && dut->abort_ready) {
            core_aborts++;
            core_state = CORE_IDLE;
            core_finish_pending = true;
            core_finish_status = 0x20;
            core_finish_timer = 40;
        }
        if (dut->finished_valid && dut->finished_ready)
            core_finish_pending = false;
        if (core_finish_timer)
            core_finish_timer--;
        if (dut->table_valid && dut->table_ready) {
            std::array<uint32_t, 4> w;
            for (int i = 0; i < 4; i++)
                w[i] = dut->table_data[i];
            table_words.push_back(w);
            table_entries.push_back({int(w[3] >> 10 & 3), w[3] & 0x3FF});
        }
        if (core_held) {
            core_state = CORE_IDLE;
            core_finish_pending = false;
        }

        // mgmt
        if (dut->flash_valid && dut->flash_ready)
            flash_words.push_back(dut->flash_data);
        if (dut->request_valid && dut->request_ready) {
            uint64_t r = dut->request_data;
            bool write = r >> 48 & 1;
            uint16_t address = r >> 32 & 0xFFFF;
            uint32_t value = uint32_t(r);
            mgmt_requests.push_back({address, value});
            mgmt_busy = true;
            answer_pending = true;
            mgmt_timer = 10 + rng() % 10;
            uint64_t code = 0, result = 0;
            if (address >= 0xFF00) {
                uint8_t flash_code = 0;
                if (address == 0xFF30) {
                    update_open = true;
                    flash_next = 0x10000;
                    flash_code = 2;
                } else if (address == 0xFF31) {
                    check("flash data pushed before its command", flash_words.size() >= 256,
                          "only " + std::to_string(flash_words.size()) + " words");
                    flash_code = update_open ? 0 : 6;
                    if (update_open && value == flash_next)
                        flash_next += 1024;
                    flash_words.erase(flash_words.begin(), flash_words.begin() + std::min<size_t>(256, flash_words.size()));
                } else if (address == 0xFF34) {
                    update_open = false;
                } else {
                    flash_code = update_open ? 3 : 6;
                }
                result = uint64_t(update_open) << 32 | uint32_t(flash_code) << 24 | (flash_next & 0xFFFFFF);
            } else if (!mgmt_registers.count(address)) {
                code = 2;
            } else if (write && mgmt_read_only.count(address)) {
                code = 3;
                result = 0;
            } else if (write) {
                mgmt_registers[address] = value;
                result = value;
            } else
                result = mgmt_registers[address];
            answer = code << 32 | result;
        }
        if (mgmt_timer)
            mgmt_timer--;
        if (dut->answer_valid && dut->answer_ready) {
            answer_pending = false;
            mgmt_busy = false;
        }
        if (mgmt_held) {
            answer_pending = false;
            mgmt_busy = false;
            flash_words.clear();
        }
    }

    void tick() {
        drive();
        // the time moves on with each edge, which the block ram model of the netlist run needs
        Verilated::threadContextp()->timeInc(1);
        dut->clk = 0;
        dut->eval();
        sample();
        Verilated::threadContextp()->timeInc(1);
        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    void run(int n) {
        for (int i = 0; i < n; i++)
            tick();
    }

    bool run_until(const std::function<bool()> &done, int limit) {
        for (int i = 0; i < limit; i++) {
            if (done())
                return true;
            tick();
        }
        return done();
    }

    void send(const Bytes &m, const std::vector<uint32_t> &sender = HOST) {
        Frame f;
        f.words = sender;
        std::vector<uint8_t> bytes = m.b;
        while (bytes.size() % 4)
            bytes.push_back(0);
        for (size_t i = 0; i < bytes.size(); i += 4)
            f.words.push_back(uint32_t(bytes[i]) << 24 | bytes[i + 1] << 16 | bytes[i + 2] << 8 | bytes[i + 3]);
        f.length = uint32_t(m.b.size());
        ring.push_back(f);
    }

    // the next message that passes the filter, or an empty one after the limit
    bool wait_message(Message &out, const std::function<bool(const Message &)> &match, int limit = 20000) {
        for (int i = 0; i < limit; i++) {
            for (size_t k = 0; k < received.size(); k++)
                if (match(received[k])) {
                    out = received[k];
                    received.erase(received.begin() + k);
                    return true;
                }
            tick();
        }
        return false;
    }

    bool reply(Message &out, uint8_t type, uint16_t seq, int limit = 20000) {
        return wait_message(out, [&](const Message &m) { return m.type() == type && m.seq() == seq; }, limit);
    }

    void quiet(int cycles = 400) {
        run(cycles);
    }

    uint16_t seq_counter = 100;

    // register access through the message engine
    bool read_register(uint16_t address, uint32_t &value, uint8_t *code = nullptr) {
        uint16_t seq = seq_counter++;
        send(header(REG_READ, 0, 0, seq).u16(address));
        Message m;
        if (!reply(m, REG_REPLY, seq))
            return false;
        value = m.u32(12);
        if (code)
            *code = m.code();
        return m.u16(10) == address;
    }

    uint8_t write_register(uint16_t address, uint32_t value) {
        uint16_t seq = seq_counter++;
        send(header(REG_WRITE, 0, 0, seq).u16(address).u16(0).u32(value));
        Message m;
        if (!reply(m, REG_REPLY, seq))
            return 0xFF;
        return m.code();
    }

    std::vector<uint32_t> counters() {
        std::vector<uint32_t> values;
        for (uint16_t address : LOCAL_COUNTERS) {
            uint32_t v = 0xFFFFFFFF;
            read_register(address, v);
            values.push_back(v);
        }
        return values;
    }
};

// loads
struct LoadResult { uint8_t code; uint8_t region; uint16_t atom; bool answered; };

LoadResult load_data(Bench &b, uint8_t region, uint32_t offset, const std::vector<uint32_t> &words) {
    uint16_t seq = b.seq_counter++;
    b.send(header(LOAD_DATA, 0, 0, seq).u8(region).u8(0).u16(uint32_t(words.size())).u32(offset).words(words));
    Message m;
    bool ok = b.reply(m, LOAD_ACK, seq, 50000);
    return {m.code(), m.u8(9), m.u16(10), ok};
}

LoadResult commit(Bench &b, uint8_t region, uint32_t total, uint32_t crc) {
    uint16_t seq = b.seq_counter++;
    b.send(header(LOAD_COMMIT, 0, 0, seq).u8(region).u8(0).u16(0).u32(total).u32(crc));
    Message m;
    bool ok = b.reply(m, LOAD_ACK, seq, 400000);
    return {m.code(), m.u8(9), m.u16(10), ok};
}

LoadResult load_region(Bench &b, uint8_t region, const std::vector<uint32_t> &words, bool do_commit = true) {
    for (size_t i = 0; i < words.size(); i += 360) {
        std::vector<uint32_t> part(words.begin() + i, words.begin() + std::min(words.size(), i + 360));
        LoadResult r = load_data(b, region, uint32_t(i), part);
        if (!r.answered || r.code != LOAD_OK)
            return r;
    }
    if (!do_commit)
        return {LOAD_OK, region, 0, true};
    return commit(b, region, uint32_t(words.size()), crc32_bytes(word_bytes(words)));
}

struct Setup {
    uint64_t rc2 = (1ull << 40) - 5;
    uint32_t table_exp = 32, force_shift = 0xFFFFFFFB, scale14 = 0x3F000000, atoms = 40;
    std::vector<uint32_t> words() const {
        return {uint32_t(rc2 >> 32), uint32_t(rc2), table_exp, force_shift, scale14, atoms, 0, 0};
    }
};

std::vector<uint32_t> static_records(uint32_t atoms, int long_atom = -1, int code3_atom = -1, int far_atom = -1,
                                     int moved_atom = -1, uint32_t moved_pointer = 0) {
    std::vector<uint32_t> w;
    for (uint32_t a = 0; a < atoms; a++) {
        uint32_t length = a == uint32_t(long_atom) ? 17 : a == uint32_t(far_atom) ? 2 : a % 5 == 0 ? 2 : 0;
        w.push_back(uint32_t(a & 31) << 16 | length << 21 | (a * 7 & 0xFFFF));
        w.push_back(a == uint32_t(moved_atom) ? moved_pointer : a % 5 == 0 || a == uint32_t(far_atom) ? 2 * a : 0);
        for (int k = 0; k < 4; k++)
            w.push_back(a == uint32_t(code3_atom) && k == 2 ? 0x00300000 : 0x00010004);
        w.push_back(0);
        w.push_back(0);
    }
    return w;
}

std::vector<uint32_t> far_entries(uint32_t atoms, int bad_atom = -1) {
    std::vector<uint32_t> w(2 * atoms + 40, 0);
    for (uint32_t a = 0; a < atoms; a++) {
        w[2 * a] = (a + 100) | 1u << 15;
        w[2 * a + 1] = (a + 200) | (a == uint32_t(bad_atom) ? 0u : 2u) << 15;
    }
    return w;
}

std::vector<uint32_t> random_words(std::mt19937 &rng, size_t n) {
    std::vector<uint32_t> w(n);
    for (auto &x : w)
        x = rng();
    return w;
}

Bytes step_header(const System &s, uint16_t step, uint8_t attempt) {
    Bytes m = header(STEP_HEADER, step, attempt);
    m.u16(s.records).u8(s.nx).u8(s.ny).u8(s.nz).u8(0).u32(s.edge[0]).u32(s.edge[1]).u32(s.edge[2]);
    for (int c = 0; c < 512; c++)
        m.u8(s.counts[c]);
    return m;
}

Bytes position_frame(const System &s, uint16_t step, uint8_t attempt, int frame) {
    uint32_t first = 121 * frame;
    uint32_t count = std::min<uint32_t>(121, s.records - first);
    Bytes m = header(POSITIONS, step, attempt);
    m.u16(first).u16(count);
    for (uint32_t r = first; r < first + count; r++)
        m.words(s.positions[r]);
    return m;
}

System make_system(std::mt19937 &rng, uint16_t records = 300) {
    System s;
    s.records = records;
    int cells = s.nx * s.ny * s.nz;
    for (int i = 0; i < records; i++)
        s.counts[i % cells]++;
    for (int r = 0; r < records; r++)
        s.positions.push_back({uint32_t(rng()), uint32_t(rng()), uint32_t(rng())});
    return s;
}

int frames_of(const System &s) { return (s.records + 120) / 121; }

bool expect_status(Bench &b, uint16_t step, uint8_t attempt, uint8_t code, Message &m, int limit = 20000) {
    return b.wait_message(m, [&](const Message &x) {
        return x.type() == STATUS && x.step() == step && x.attempt() == attempt && x.code() == code;
    }, limit);
}

// every load region committed with a small system
bool load_everything(Bench &b, const Setup &setup) {
    bool ok = true;
    ok &= load_region(b, 0, setup.words()).code == LOAD_OK;
    ok &= load_region(b, 2, far_entries(setup.atoms)).code == LOAD_OK;
    ok &= load_region(b, 1, static_records(setup.atoms)).code == LOAD_OK;
    ok &= load_region(b, 3, random_words(b.rng, 2048)).code == LOAD_OK;
    ok &= load_region(b, 4, random_words(b.rng, 6144)).code == LOAD_OK;
    return ok;
}

// force frames carry the records of the step, most significant word first
bool check_force_frame(const System &s, const Message &m, std::string &why) {
    uint32_t first = m.u16(8), count = m.u16(10);
    if (first % 121 || first >= s.records || count != std::min<uint32_t>(121, s.records - first)) {
        why = "frame FIRST " + std::to_string(first) + " COUNT " + std::to_string(count);
        return false;
    }
    if (m.bytes.size() != 12 + 12 * count) {
        why = "length " + std::to_string(m.bytes.size());
        return false;
    }
    for (uint32_t r = 0; r < count; r++)
        for (int w = 0; w < 3; w++) {
            uint32_t expected = s.positions[first + r][w] ^ (0x11111111u * (3 - w));
            if (m.u32(12 + 12 * r + 4 * w) != expected) {
                why = "record " + std::to_string(first + r) + " word " + std::to_string(w);
                return false;
            }
        }
    return true;
}

// runs one attempt to DONE and checks its frames
bool run_step(Bench &b, const System &s, uint16_t step, uint8_t attempt, std::vector<int> order = {}) {
    Message m;
    b.send(step_header(s, step, attempt));
    if (!expect_status(b, step, attempt, ACCEPTED, m))
        return false;
    int frames = frames_of(s);
    if (order.empty())
        for (int f = 0; f < frames; f++)
            order.push_back(f);
    for (int f : order)
        b.send(position_frame(s, step, attempt, f));
    std::set<uint32_t> seen;
    bool good = true;
    Message done;
    bool finished = b.run_until([&] {
        for (size_t k = 0; k < b.received.size(); k++) {
            Message &x = b.received[k];
            if (x.type() == FORCES && x.step() == step && x.attempt() == attempt) {
                std::string why;
                bool ok = check_force_frame(s, x, why);
                check("force frames carry the forces of the attempt", ok, why);
                check("force frames go to the host of the attempt", x.destination == HOST, "destination");
                good &= ok;
                seen.insert(x.u16(8));
                b.received.erase(b.received.begin() + k);
                return false;
            }
            if (x.type() == STATUS && x.step() == step && x.attempt() == attempt && x.code() == DONE) {
                done = x;
                b.received.erase(b.received.begin() + k);
            }
        }
        return !done.bytes.empty() && int(seen.size()) == frames;
    }, 400000);
    check("step done with every force frame", finished && good,
          "frames " + std::to_string(seen.size()) + " of " + std::to_string(frames));
    if (finished) {
        check("done status fields", done.u16(16) == s.records && done.u16(18) == frames && done.u16(20) == frames,
              "FIRST_MISSING " + std::to_string(done.u16(16)) + " FRAMES_WRITTEN " + std::to_string(done.u16(18)) +
              " FRAMES_SENT " + std::to_string(done.u16(20)));
    }
    return finished && good;
}

void wait_idle(Bench &b) {
    b.run(300);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Vstep_control *dut = new Vstep_control;
    Bench b(dut);

    dut->rst = 1;
    b.run(5);
    dut->rst = 0;
    b.run(20);

    Setup setup;
    System sys = make_system(b.rng);

    // loads, the header refused until every region is committed
    {
        Message m;
        b.send(step_header(sys, 1, 0));
        check("header refused NOT_READY", expect_status(b, 1, 0, NOT_READY, m), "no NOT_READY");

        LoadResult r = load_region(b, 0, setup.words());
        check("load and commit", r.answered && r.code == LOAD_OK && r.region == 0, "setup code " + hex(r.code));
        r = load_region(b, 1, static_records(setup.atoms));
        check("commit order", r.code == LOAD_ORDER, "static before far: code " + hex(r.code));
        std::vector<uint32_t> far = far_entries(setup.atoms);
        r = load_region(b, 2, far, false);
        check("load and commit", r.code == LOAD_OK, "far data");
        r = commit(b, 2, uint32_t(far.size()), crc32_bytes(word_bytes(far)) ^ 1);
        check("commit bad crc", r.code == LOAD_BAD_CRC, "code " + hex(r.code));
        r = commit(b, 2, uint32_t(far.size()), crc32_bytes(word_bytes(far)));
        check("load and commit", r.code == LOAD_OK, "far commit " + hex(r.code));
        bool far_written = true;
        for (size_t i = 0; i < far.size(); i++)
            far_written &= b.mem(FAR_BASE + uint32_t(i)) == far[i];
        check("load data written in order", far_written, "far region content");

        // topology: 17 far partners, an offset code of 3, a far entry of class 0
        r = load_region(b, 1, static_records(setup.atoms, 23));
        check("topology with 17 far partners refused", r.code == LOAD_TOPO_ERROR && r.atom == 23,
              "code " + hex(r.code) + " atom " + std::to_string(r.atom));
        uint32_t value = 0;
        b.read_register(TOPO_ERROR, value);
        check("topology with 17 far partners refused", value == 1, "TOPO_ERROR " + hex(value));
        b.read_register(TOPO_ERROR_ID, value);
        check("topology with 17 far partners refused", value == 23, "TOPO_ERROR_ID " + hex(value));
        r = load_region(b, 1, static_records(setup.atoms, -1, 31));
        check("topology with a class code of 3 refused", r.code == LOAD_TOPO_ERROR && r.atom == 31,
              "code " + hex(r.code) + " atom " + std::to_string(r.atom));
        b.read_register(TOPO_ERROR, value);
        check("topology with a class code of 3 refused", value == 3, "TOPO_ERROR " + hex(value));
        far = far_entries(setup.atoms, 12);
        r = load_region(b, 2, far);
        check("load and commit", r.code == LOAD_OK, "far again");
        r = load_region(b, 1, static_records(setup.atoms, -1, -1, 12));
        check("topology with a far entry of class 0 refused", r.code == LOAD_TOPO_ERROR && r.atom == 12,
              "code " + hex(r.code) + " atom " + std::to_string(r.atom));

        // a far list that ends one word past the far region, then one that ends on its last word
        uint32_t far_end = uint32_t(far.size());
        r = load_region(b, 1, static_records(setup.atoms, -1, -1, -1, 35, far_end - 1));
        b.read_register(TOPO_ERROR, value);
        check("topology with a far list beyond the far words refused",
              r.code == LOAD_TOPO_ERROR && r.atom == 35 && value == 4,
              "code " + hex(r.code) + " atom " + std::to_string(r.atom) + " TOPO_ERROR " + hex(value));
        r = load_region(b, 1, static_records(setup.atoms, -1, -1, -1, 35, far_end - 2));
        b.read_register(TOPO_ERROR, value);
        check("topology with a far list beyond the far words refused",
              r.code == LOAD_TOPO_ERROR && r.atom == 35 && value == 2,
              "last word: code " + hex(r.code) + " atom " + std::to_string(r.atom) + " TOPO_ERROR " + hex(value));
        r = load_region(b, 1, static_records(setup.atoms, -1, -1, -1, 35, far_end + 100));
        b.read_register(TOPO_ERROR, value);
        check("topology with a far list beyond the far words refused",
              r.code == LOAD_TOPO_ERROR && r.atom == 35 && value == 4,
              "above: code " + hex(r.code) + " atom " + std::to_string(r.atom) + " TOPO_ERROR " + hex(value));
        far = far_entries(setup.atoms);
        r = load_region(b, 2, far);
        r = load_region(b, 1, static_records(setup.atoms));
        check("load and commit", r.code == LOAD_OK, "static " + hex(r.code));
        b.read_register(TOPO_ERROR, value);
        check("topology with 17 far partners refused", value == 0, "TOPO_ERROR not cleared by a good commit");

        r = load_data(b, 7, 0, {1, 2, 3});
        check("load range and region checks", r.code == LOAD_BAD_REGION, "region 7 " + hex(r.code));
        r = load_data(b, 0, 6, {1, 2, 3});
        check("load range and region checks", r.code == LOAD_BAD_RANGE, "setup overrun " + hex(r.code));
        r = commit(b, 3, 2049, 0);
        check("load range and region checks", r.code == LOAD_BAD_RANGE, "type pair commit " + hex(r.code));

        Setup bad = setup;
        bad.rc2 = (1ull << 48) + 1;
        r = load_region(b, 0, bad.words());
        check("setup checked at its commit", r.code == LOAD_BAD_SETUP, "rc2 above 2^48 " + hex(r.code));
        bad = setup;
        bad.table_exp = 20;
        r = load_region(b, 0, bad.words());
        check("setup checked at its commit", r.code == LOAD_BAD_SETUP, "rc2 above the table " + hex(r.code));

        // the top of the table itself is allowed, and a single bit above it is not
        bad = setup;
        bad.rc2 = 64;
        bad.table_exp = 0xFFFFFFFE;
        r = load_region(b, 0, bad.words());
        check("setup checked at its commit", r.code == LOAD_OK, "rc2 at the top of the table " + hex(r.code));
        bad.rc2 = 128;
        r = load_region(b, 0, bad.words());
        check("setup checked at its commit", r.code == LOAD_BAD_SETUP, "rc2 twice the top of the table " + hex(r.code));

        // TABLE_EXP and FORCE_SHIFT are two's complement words, held to the range of the model
        bad = setup;
        bad.rc2 = 60;
        bad.table_exp = 0xFFFFFFFE;
        bad.force_shift = 0xFFFFFC00;
        r = load_region(b, 0, bad.words());
        uint32_t exp_value = 0, shift_value = 0;
        b.read_register(TABLE_EXP, exp_value);
        b.read_register(FORCE_SHIFT, shift_value);
        check("setup shift fields signed", r.code == LOAD_OK && exp_value == 0xFFFFFFFE && shift_value == 0xFFFFFC00,
              "code " + hex(r.code) + " TABLE_EXP " + hex(exp_value) + " FORCE_SHIFT " + hex(shift_value));
        bad.rc2 = 1ull << 48;
        bad.table_exp = 63;
        bad.force_shift = 1024;
        r = load_region(b, 0, bad.words());
        b.read_register(TABLE_EXP, exp_value);
        b.read_register(FORCE_SHIFT, shift_value);
        check("setup shift fields signed", r.code == LOAD_OK && exp_value == 63 && shift_value == 1024,
              "code " + hex(r.code) + " TABLE_EXP " + hex(exp_value) + " FORCE_SHIFT " + hex(shift_value));
        struct Limit { uint64_t rc2; uint32_t table_exp, force_shift; const char *what; };
        const Limit limits[] = {{1, 64, 0, "TABLE_EXP 64"}, {1, 0xFFFFFFBF, 0, "TABLE_EXP -65"},
                                {1, 0xFFFFFFF7, 0, "TABLE_EXP -9"}, {1, 0x100, 0, "TABLE_EXP 256"},
                                {1, 0, 1025, "FORCE_SHIFT 1025"}, {1, 0, 0xFFFFFBFF, "FORCE_SHIFT -1025"},
                                {1, 0, 0x1000, "FORCE_SHIFT 4096"}, {65, 0xFFFFFFFE, 0, "RC2 65 over TABLE_EXP -2"}};
        for (const Limit &limit : limits) {
            bad = setup;
            bad.rc2 = limit.rc2;
            bad.table_exp = limit.table_exp;
            bad.force_shift = limit.force_shift;
            r = load_region(b, 0, bad.words());
            check("setup shift fields outside the model refused", r.code == LOAD_BAD_SETUP,
                  std::string(limit.what) + " code " + hex(r.code));
        }
        b.read_register(REGIONS, value);
        check("setup or far data undoes the static commit", (value & 2) == 0, "REGIONS " + hex(value));
        r = load_region(b, 0, setup.words());
        r = load_region(b, 1, static_records(setup.atoms));

        b.table_entries.clear();
        b.table_words.clear();
        std::vector<uint32_t> pairs = random_words(b.rng, 2048);
        r = load_region(b, 3, pairs);
        check("load and commit", r.code == LOAD_OK, "type pair " + hex(r.code));
        bool pairs_ok = b.table_words.size() == 1024;
        for (size_t k = 0; pairs_ok && k < 1024; k++)
            pairs_ok = b.table_entries[k] == std::make_pair(3, uint32_t(k)) && b.table_words[k][0] == pairs[2 * k]
                    && b.table_words[k][1] == pairs[2 * k + 1] && b.table_words[k][2] == 0;
        check("type-pair table copied to the core", pairs_ok, "entries " + std::to_string(b.table_words.size()));

        b.table_entries.clear();
        b.table_words.clear();
        std::vector<uint32_t> tables = random_words(b.rng, 6144);
        r = load_region(b, 4, tables);
        check("load and commit", r.code == LOAD_OK, "table " + hex(r.code));
        bool tables_ok = b.table_words.size() == 2048;
        for (size_t e = 0; tables_ok && e < 2048; e++) {
            int select = e < 512 ? 0 : e < 1024 ? 1 : 2;
            uint32_t address = e < 512 ? e : e < 1024 ? e - 512 : e - 1024;
            tables_ok = b.table_entries[e] == std::make_pair(select, address) && b.table_words[e][0] == tables[3 * e]
                     && b.table_words[e][1] == tables[3 * e + 1]
                     && b.table_words[e][2] == (tables[3 * e + 2] & 0x7FFFFFFF);
        }
        check("function tables copied to the core", tables_ok, "entries " + std::to_string(b.table_words.size()));

        b.read_register(REGIONS, value);
        check("load and commit", value == 0x1F, "REGIONS " + hex(value));
        uint32_t high = 0, low = 0, filter = 0, exp = 0, shift = 0, scale = 0, atoms = 0;
        b.read_register(RC2_HIGH, high);
        b.read_register(RC2_LOW, low);
        b.read_register(FILTER_RC2, filter);
        b.read_register(TABLE_EXP, exp);
        b.read_register(FORCE_SHIFT, shift);
        b.read_register(SCALE14_LJ, scale);
        b.read_register(ATOMS, atoms);
        check("setup registers show the committed values",
              (uint64_t(high) << 32 | low) == setup.rc2 && filter == ((setup.rc2 + (1ull << 30) - 1) >> 30)
              && exp == setup.table_exp && shift == setup.force_shift && scale == setup.scale14 && atoms == setup.atoms,
              "rc2 " + hex(uint64_t(high) << 32 | low) + " filter " + hex(filter));
    }

    // header checks, each with its code and the first bad cell
    {
        struct Case { const char *name; std::function<void(System &)> change; uint8_t code; int cell; };
        std::vector<Case> cases = {
            {"header refused BAD_GRID", [](System &s) { s.nx = 2; }, BAD_GRID, 0},
            {"header refused BAD_GRID", [](System &s) { s.nz = 9; }, BAD_GRID, 0},
            {"header refused BAD_GEOMETRY", [](System &s) { s.edge[1] = 1u << 26; }, BAD_GEOMETRY, 0},
            {"header refused BAD_GEOMETRY", [](System &s) { s.edge[2] = 1u << 27; }, BAD_GEOMETRY, 0},
            {"header refused BAD_GEOMETRY", [](System &s) { s.edge[0] = (1u << 20) - 1; }, BAD_GEOMETRY, 0},
            {"header refused BAD_RECORDS", [](System &s) { s.records = 0; }, BAD_RECORDS, 0},
            {"header refused BAD_RECORDS", [](System &s) { s.records = 32769; }, BAD_RECORDS, 0},
            {"header refused CELL_OVERFULL", [](System &s) { s.counts[13] += 54; s.counts[14] += 60; s.records += 114; }, CELL_OVERFULL, 13},
            {"header refused CELL_OUTSIDE", [](System &s) { s.counts[27] = 1; s.counts[40] = 3; s.records += 4; }, CELL_OUTSIDE, 27},
            // a 4 x 3 x 5 grid has cells 0 to 59, which pins the product of the three sizes
            {"header refused CELL_OUTSIDE", [](System &s) { s.nx = 4; s.nz = 5; s.counts[60] = 1; s.records += 1; }, CELL_OUTSIDE, 60},
            {"header refused CELL_OUTSIDE", [](System &s) { s.nx = 4; s.nz = 5; s.counts[59] = 1; s.counts[100] = 65; s.records += 66; }, CELL_OVERFULL, 100},
            {"header refused COUNT_MISMATCH", [](System &s) { s.records -= 20; }, COUNT_MISMATCH, 25},
            {"header refused COUNT_MISMATCH", [](System &s) { s.records += 1; }, COUNT_MISMATCH, 27},
            // the sum passes RECORDS at the last cell of the largest grid
            {"header refused COUNT_MISMATCH", [](System &s) { s.nx = s.ny = s.nz = 8; s.counts[511] = 5; s.records += 4; }, COUNT_MISMATCH, 511},
        };
        uint8_t attempt = 1;
        for (const Case &c : cases) {
            System s = sys;
            c.change(s);
            Message m;
            b.send(step_header(s, 2, attempt));
            bool got = b.wait_message(m, [&](const Message &x) { return x.type() == STATUS && x.attempt() == attempt; });
            check(c.name, got && m.code() == c.code && m.u16(10) == c.cell && m.destination == HOST,
                  "code " + hex(m.code()) + " cell " + std::to_string(m.u16(10)));
            attempt++;
        }
        check("no step started by a refused header", b.steps_started == 0, "streamer started");
    }

    // a whole step, frames out of order and one written twice
    {
        uint32_t value = 0;
        std::vector<uint32_t> before = b.counters();
        Message m;
        b.send(step_header(sys, 3, 0));
        check("header accepted", expect_status(b, 3, 0, ACCEPTED, m), "no ACCEPTED");
        b.send(position_frame(sys, 3, 0, 1));
        b.send(header(QUERY, 3, 0, 7));
        bool got = expect_status(b, 3, 0, PROGRESS, m);
        check("FIRST_MISSING names the lowest missing frame", got && m.u16(16) == 0 && m.u16(18) == 1,
              "FIRST_MISSING " + std::to_string(m.u16(16)) + " written " + std::to_string(m.u16(18)));
        check("streamer sees FIRST_MISSING", dut->first_missing == 0, hex(dut->first_missing));
        b.send(position_frame(sys, 3, 0, 0));
        b.send(position_frame(sys, 3, 0, 0));
        b.send(header(QUERY, 3, 0, 8));
        got = expect_status(b, 3, 0, PROGRESS, m);
        check("FIRST_MISSING names the lowest missing frame", got && m.u16(16) == 242 && m.u16(18) == 2,
              "FIRST_MISSING " + std::to_string(m.u16(16)) + " written " + std::to_string(m.u16(18)));
        check("streamer sees FIRST_MISSING", dut->first_missing == 242, hex(dut->first_missing));
        b.send(header(QUERY, 3, 1, 9));
        got = expect_status(b, 3, 1, NOT_RUNNING, m);
        check("query of another label", got, "no NOT_RUNNING");
        b.send(header(STEP_HEADER, 3, 0).u16(0));
        b.send(position_frame(sys, 3, 1, 2));
        b.send(position_frame(sys, 3, 0, 2));
        std::set<uint32_t> seen;
        Message done;
        bool finished = b.run_until([&] {
            for (size_t k = 0; k < b.received.size(); k++) {
                Message &x = b.received[k];
                if (x.type() == FORCES) {
                    std::string why;
                    check("force frames carry the forces of the attempt", x.attempt() == 0 && check_force_frame(sys, x, why), why);
                    seen.insert(x.u16(8));
                } else if (x.type() == STATUS && x.code() == DONE)
                    done = x;
            }
            b.received.clear();
            return !done.bytes.empty() && seen.size() == 3;
        }, 400000);
        check("step done with every force frame", finished, "frames " + std::to_string(seen.size()));
        check("done status fields", done.u16(16) == 300 && done.u16(18) == 3 && done.u16(20) == 3 && done.step() == 3,
              "FIRST_MISSING " + std::to_string(done.u16(16)));
        bool positions_ok = true;
        for (uint32_t r = 0; r < sys.records; r++)
            for (int w = 0; w < 3; w++)
                positions_ok &= b.mem(POSITION_BASE + 3 * r + w) == sys.positions[r][2 - w];
        check("positions written to sdram by index", positions_ok, "position region");
        bool table_ok = true;
        uint32_t first = 0;
        for (int c = 0; c < 512; c++) {
            table_ok &= b.cell_table[c].count == sys.counts[c] && (sys.counts[c] == 0 || b.cell_table[c].first == first);
            first += sys.counts[c];
        }
        check("cell table written from the header", table_ok, "cell table");
        check("step parameters to the core", b.start_rc2 == setup.rc2 && b.start_table_exp == (setup.table_exp & 0xFF)
              && b.start_force_shift == (setup.force_shift & 0xFFF) && b.start_scale14 == setup.scale14
              && b.start_filter_rc2 == ((setup.rc2 + (1ull << 30) - 1) >> 30), "start word");
        std::vector<uint32_t> after = b.counters();
        check("duplicate frame counted", after[DUPLICATE] == before[DUPLICATE] + 1, "RX_DUPLICATE");
        check("stale frame counted", after[STALE] == before[STALE] + 1, "RX_STALE");
        check("malformed message counted", after[MALFORMED] == before[MALFORMED] + 1, "RX_MALFORMED");
        b.read_register(GRID_X, value);
        check("grid registers", value == 3, "GRID_X " + hex(value));
        b.read_register(CELL_EDGE_Z, value);
        check("grid registers", value == sys.edge[2], "CELL_EDGE_Z " + hex(value));
    }

    // flags of the step in DONE and STEP_FLAGS
    {
        b.core_flags = 0x0D;
        b.cell_mismatch = true;
        b.send(step_header(sys, 4, 0));
        Message m;
        expect_status(b, 4, 0, ACCEPTED, m);
        for (int f = 0; f < 3; f++)
            b.send(position_frame(sys, 4, 0, f));
        bool got = b.wait_message(m, [](const Message &x) { return x.type() == STATUS && x.code() == DONE; }, 400000);
        check("flags of the step reported", got && m.u32(12) == 0x1D, "FLAGS " + hex(m.u32(12)));
        uint32_t value = 0;
        b.read_register(STEP_FLAGS, value);
        check("flags of the step reported", value == 0x1D, "STEP_FLAGS " + hex(value));
        b.received.clear();
        b.core_flags = 0;
        b.cell_mismatch = false;
    }

    // message handling, state by state
    auto counter_change = [&](const std::vector<uint32_t> &before, int which) {
        std::vector<uint32_t> after = b.counters();
        bool ok = true;
        for (size_t k = 0; k < after.size(); k++)
            ok &= after[k] == before[k] + (int(k) == which ? 1 : 0);
        return ok;
    };

    // IDLE
    {
        Message m;
        auto before = b.counters();
        b.send(position_frame(sys, 5, 0, 0));
        b.quiet();
        check("IDLE: POSITIONS counted RX_STALE", counter_change(before, STALE), "counters");
        b.send(header(QUERY, 5, 0, 11));
        check("IDLE: QUERY answered NOT_RUNNING", b.reply(m, STATUS, 11) && m.code() == NOT_RUNNING, hex(m.code()));
        b.send(header(ABORT, 5, 0, 12));
        check("IDLE: ABORT answered ABORTED", b.reply(m, STATUS, 12) && m.code() == ABORTED, hex(m.code()));
        LoadResult r = load_data(b, 4, 0, std::vector<uint32_t>(4, 0));
        check("IDLE: LOAD_DATA written", r.code == LOAD_OK, hex(r.code));
        uint32_t value = 0;
        b.read_register(REGIONS, value);
        check("IDLE: LOAD_DATA written", value == 0x0F, "REGIONS " + hex(value));
        r = commit(b, 4, 4, crc32_bytes(word_bytes(std::vector<uint32_t>(4, 0))));
        check("IDLE: LOAD_COMMIT checked", r.code == LOAD_OK, hex(r.code));
        check("IDLE: REG_WRITE written", b.write_register(ABORT_REASON, 0) == 0, "write ABORT_REASON");
        b.read_register(0x000, value);
        check("IDLE: REG_READ answered", value == 0x53444D44, hex(value));
        b.send(header(FLASH_CHECK, 0, 0, 13).u8(1).u8(0).u16(0).u32(0));
        check("IDLE: FLASH_CHECK forwarded", b.reply(m, FLASH_ACK, 13) && m.code() == 6, hex(m.code()));
        b.send(header(FLASH_DATA, 0, 0, 14).u32(0x10000).words(std::vector<uint32_t>(256, 7)));
        check("IDLE: FLASH_CHECK forwarded", b.reply(m, FLASH_ACK, 14) && m.code() == 6
              && b.mgmt_requests.back().first == 0xFF31, "FLASH_DATA " + hex(m.code()));
        uint8_t code = 0;
        b.read_register(0xFF30, value, &code);
        check("register access to the command space refused", code == 2, hex(code));
        check("register access to a read-only register", b.write_register(REGIONS, 0) == 3, "REGIONS write");
        check("register access to a read-only register", b.write_register(0x011, 0) == 3, "STATUS write");
        b.read_register(0x011, value);
        check("STATUS merges the engine state", value == (0x30 | 1 << 16 | 2), "STATUS " + hex(value));
        check("register access to an unknown address", b.write_register(0x0123, 5) == 2, "unknown");
        // the table load after that LOAD_DATA puts back what the step needs
        load_region(b, 4, random_words(b.rng, 6144));
    }

    // RUN
    {
        Message m;
        b.send(step_header(sys, 6, 0));
        expect_status(b, 6, 0, ACCEPTED, m);
        b.send(step_header(sys, 6, 0));
        check("RUN: own header answered ACCEPTED again", expect_status(b, 6, 0, ACCEPTED, m), "no ACCEPTED");
        auto before = b.counters();
        b.send(position_frame(sys, 6, 1, 0));
        b.quiet();
        check("RUN: POSITIONS of another label counted RX_STALE", counter_change(before, STALE), "counters");
        b.send(header(QUERY, 6, 0, 21));
        check("RUN: own QUERY answered PROGRESS", b.reply(m, STATUS, 21) && m.code() == PROGRESS, hex(m.code()));
        b.send(header(QUERY, 6, 2, 22));
        check("RUN: QUERY of another label answered NOT_RUNNING", b.reply(m, STATUS, 22) && m.code() == NOT_RUNNING, hex(m.code()));
        LoadResult r = load_data(b, 4, 0, {1});
        check("RUN: LOAD_DATA answered BUSY", r.code == LOAD_BUSY, hex(r.code));
        r = commit(b, 4, 6144, 0);
        check("RUN: LOAD_COMMIT answered BUSY", r.code == LOAD_BUSY, hex(r.code));
        uint32_t value = 0;
        check("RUN: REG_READ answered", b.read_register(0x000, value) && value == 0x53444D44, hex(value));
        before = b.counters();
        uint8_t code = b.write_register(ABORT_REASON, 0);
        check("RUN: REG_WRITE refused BUSY", code == 1 && counter_change(before, REG_BUSY_COUNT), hex(code));
        b.send(header(FLASH_BEGIN, 0, 0, 23).u32(0x20000));
        check("RUN: FLASH_BEGIN answered BUSY", b.reply(m, FLASH_ACK, 23) && m.code() == 1, hex(m.code()));
        b.send(header(FLASH_CHECK, 0, 0, 24).u8(1).u8(0).u16(0).u32(0));
        check("RUN: FLASH_CHECK answered BUSY", b.reply(m, FLASH_ACK, 24) && m.code() == 1, hex(m.code()));
        for (int f = 0; f < 3; f++)
            b.send(position_frame(sys, 6, 0, f));
        check("RUN: POSITIONS written", b.wait_message(m, [](const Message &x) { return x.type() == STATUS && x.code() == DONE; }, 400000), "no DONE");
        b.received.clear();
    }

    // ABORT, held there by a streamer slow to stop
    {
        Message m;
        b.send(step_header(sys, 7, 0));
        expect_status(b, 7, 0, ACCEPTED, m);
        // the abort comes from another host, which alone gets the answer
        b.abort_hold = true;
        b.send(header(ABORT, 7, 0, 30), OTHER_HOST);
        b.run(200);
        auto before = b.counters();
        b.send(step_header(sys, 7, 1));
        b.send(position_frame(sys, 7, 0, 0));
        b.send(header(QUERY, 7, 0, 31));
        b.send(header(ABORT, 7, 0, 32));
        b.quiet(2000);
        std::vector<uint32_t> after = b.counters();
        check("ABORT: step messages counted RX_BUSY", after[BUSY_COUNT] == before[BUSY_COUNT] + 4
              && after[STALE] == before[STALE] && after[MALFORMED] == before[MALFORMED], "RX_BUSY " + std::to_string(after[BUSY_COUNT] - before[BUSY_COUNT]));
        check("ABORT: no answer before the engine is idle", b.received.empty(), "early answer");
        LoadResult r = load_data(b, 4, 0, {1});
        check("ABORT: LOAD_DATA answered BUSY", r.code == LOAD_BUSY, hex(r.code));
        r = commit(b, 4, 6144, 0);
        check("ABORT: LOAD_DATA answered BUSY", r.code == LOAD_BUSY, "LOAD_COMMIT " + hex(r.code));
        uint32_t value = 0;
        check("ABORT: REG_READ answered", b.read_register(0x011, value) && (value >> 16 & 7) == 3, "STATE " + hex(value));
        check("ABORT: REG_WRITE refused BUSY", b.write_register(ABORT_REASON, 0) == 1, "write");
        b.send(header(FLASH_BEGIN, 0, 0, 33).u32(0x20000));
        check("ABORT: FLASH_BEGIN answered BUSY", b.reply(m, FLASH_ACK, 33) && m.code() == 1, hex(m.code()));
        b.send(header(FLASH_CHECK, 0, 0, 34).u8(0).u8(0).u16(0).u32(0));
        check("ABORT: FLASH_BEGIN answered BUSY", b.reply(m, FLASH_ACK, 34) && m.code() == 1, "FLASH_CHECK " + hex(m.code()));
        b.abort_hold = false;
        bool got = b.reply(m, STATUS, 30);
        check("abort answered ABORTED once idle", got && m.code() == ABORTED && m.step() == 7
              && m.destination == OTHER_HOST, hex(m.code()));
        check("abort in RUN stops the core", b.core_aborts >= 1, "no core abort");
        b.read_register(ABORT_REASON, value);
        check("abort reason recorded", value & 1u << 4, "ABORT_REASON " + hex(value));
        b.write_register(ABORT_REASON, 0);
    }

    // UPDATE
    {
        Message m;
        b.send(header(FLASH_BEGIN, 0, 0, 40).u32(0x20000));
        check("UPDATE: FLASH_BEGIN forwarded and opens the update", b.reply(m, FLASH_ACK, 40) && m.code() == 2, hex(m.code()));
        uint32_t value = 0;
        b.read_register(0x011, value);
        check("UPDATE: FLASH_BEGIN forwarded and opens the update", (value >> 16 & 7) == 4, "STATE " + hex(value));
        b.send(step_header(sys, 8, 0));
        check("UPDATE: STEP_HEADER answered BUSY", expect_status(b, 8, 0, BUSY, m), "no BUSY");
        auto before = b.counters();
        b.send(position_frame(sys, 8, 0, 0));
        b.quiet();
        check("UPDATE: POSITIONS counted RX_STALE", counter_change(before, STALE), "counters");
        b.send(header(QUERY, 8, 0, 41));
        check("UPDATE: QUERY answered NOT_RUNNING", b.reply(m, STATUS, 41) && m.code() == NOT_RUNNING, hex(m.code()));
        LoadResult r = load_data(b, 4, 0, {1});
        check("UPDATE: LOAD_DATA answered BUSY", r.code == LOAD_BUSY, hex(r.code));
        r = commit(b, 4, 6144, 0);
        check("UPDATE: LOAD_DATA answered BUSY", r.code == LOAD_BUSY, "LOAD_COMMIT " + hex(r.code));
        check("UPDATE: REG_WRITE refused BUSY", b.write_register(ABORT_REASON, 0) == 1, "write");
        check("UPDATE: REG_READ answered", b.read_register(0x000, value) && value == 0x53444D44, hex(value));
        std::vector<uint32_t> image = random_words(b.rng, 256);
        b.flash_words.clear();
        b.send(header(FLASH_DATA, 0, 0, 42).u32(0x10000).words(image));
        bool got = b.reply(m, FLASH_ACK, 42);
        check("UPDATE: FLASH_DATA forwarded with its data", got && m.code() == 0 && m.u32(12) == 0x10400, hex(m.u32(12)));
        b.send(header(FLASH_DATA, 0, 0, 43).u32(0x10400).words(image));
        b.run_until([&] { return b.flash_words.size() == 256; }, 20000);
        check("UPDATE: FLASH_DATA forwarded with its data", b.flash_words == image, "flash words differ");
        b.reply(m, FLASH_ACK, 43);
        b.send(header(ABORT, 0, 0, 44));
        got = b.reply(m, STATUS, 44);
        check("UPDATE: ABORT closes the update", got && m.code() == ABORTED && !b.update_open
              && b.mgmt_requests.back().first == 0xFF34, hex(m.code()));
        b.read_register(0x011, value);
        check("UPDATE: ABORT closes the update", (value >> 16 & 7) == 1, "STATE " + hex(value));
    }

    // model counterexamples: the arrival bit waits for the write, and an abort waits for the write in
    // progress. A message cannot start an abort during a write, because messages are taken one at a
    // time, so the link is lost in the middle of it.
    {
        Message m;
        b.send(step_header(sys, 9, 0));
        expect_status(b, 9, 0, ACCEPTED, m);
        b.store_stall = true;
        b.send(position_frame(sys, 9, 0, 0));
        b.run(600);
        check("arrival bit set only after the write completes", dut->first_missing == 0 && b.steps_started > 0,
              "FIRST_MISSING " + hex(dut->first_missing) + " during the write");
        b.link = false;
        b.run(1500);
        check("abort waits for the write queue", dut->step_abort, "abort ended during the write");
        b.store_stall = false;
        bool ended = b.run_until([&] { return !dut->step_abort; }, 20000);
        check("abort waits for the write queue", ended && b.store_jobs.empty(),
              ended ? "abort ended before the write" : "abort never ended");
        b.link = true;
        b.run(300);
        b.send(step_header(sys, 9, 1));
        expect_status(b, 9, 1, ACCEPTED, m);
        b.send(header(QUERY, 9, 1, 51));
        bool got = b.reply(m, STATUS, 51);
        check("arrival map cleared by the abort", got && m.code() == PROGRESS && m.u16(16) == 0 && m.u16(18) == 0,
              "FIRST_MISSING " + std::to_string(m.u16(16)) + " written " + std::to_string(m.u16(18)));
        check("arrival map cleared by the abort", dut->first_missing == 0, hex(dut->first_missing));
        for (int f = 0; f < 3; f++)
            b.send(position_frame(sys, 9, 1, f));
        got = b.wait_message(m, [](const Message &x) { return x.type() == STATUS && x.code() == DONE; }, 400000);
        check("abort waits for the write queue", got && m.attempt() == 1, "next attempt not done");
        b.received.clear();
        b.write_register(ABORT_REASON, 0);
    }

    // force frames keep the label they were queued with: the first frame waits at its first word
    // while a header of another label starts an abort
    {
        Message m;
        b.send(step_header(sys, 10, 0));
        expect_status(b, 10, 0, ACCEPTED, m);
        b.tx_stall = true;
        for (int f = 0; f < 3; f++)
            b.send(position_frame(sys, 10, 0, f));
        b.run_until([&] { return dut->tx_valid && dut->tx_data == 12 + 12 * 121; }, 400000);
        b.send(step_header(sys, 10, 1));
        b.run(3000);
        b.tx_stall = false;
        b.run(6000);
        bool found = false, labels_ok = true, kept = false;
        for (const Message &x : b.received) {
            kept |= x.type() == STATUS && x.attempt() == 1;
            if (x.type() == FORCES) {
                found = true;
                std::string why;
                labels_ok &= x.step() == 10 && x.attempt() == 0 && check_force_frame(sys, x, why);
            }
        }
        check("force frames take their label when queued", found && labels_ok, "frame relabelled");
        b.received.clear();
        b.run(2000);
        check("force frames take their label when queued", b.received.empty(), "frames after the abort");
        uint32_t value = 0;
        b.read_register(ABORT_REASON, value);
        check("abort reason recorded", value & 1u << 5, "ABORT_REASON " + hex(value));
        check("header that starts an abort is not kept", !kept && !b.streamer_busy, "answered or restarted");
        b.write_register(ABORT_REASON, 0);
    }

    // link loss in RUN, then DOWN
    {
        Message m;
        b.send(step_header(sys, 11, 0));
        expect_status(b, 11, 0, ACCEPTED, m);
        b.send(position_frame(sys, 11, 0, 0));
        b.run(1000);
        auto before = b.counters();
        b.link = false;
        b.run(500);
        b.send(header(QUERY, 11, 0, 60));
        b.send(position_frame(sys, 11, 0, 1));
        b.send(header(REG_READ, 0, 0, 61).u16(0));
        b.run(3000);
        check("DOWN: nothing received", b.received.empty() && b.ring.empty(), "answered while down");
        b.link = true;
        b.run(200);
        std::vector<uint32_t> after = b.counters();
        check("DOWN: nothing received", after[STALE] == before[STALE] && after[BUSY_COUNT] == before[BUSY_COUNT]
              && after[ABORTS] == before[ABORTS] + 1, "counters");
        uint32_t value = 0;
        b.read_register(ABORT_REASON, value);
        check("link loss aborts the step", value & 1u << 6, "ABORT_REASON " + hex(value));
        b.read_register(REGIONS, value);
        check("link loss keeps the loaded regions", value == 0x1F, "REGIONS " + hex(value));
        b.write_register(ABORT_REASON, 0);
        check("link back, steps run again", run_step(b, sys, 12, 0), "step after link loss");
    }

    // a reset of another domain: rx, tx and core
    struct ResetCase { const char *name; int domain; bool *held; };
    ResetCase resets[] = {{"rx reset reported", 1, &b.ring_held}, {"tx reset reported", 2, &b.tx_held},
                          {"core reset reported", 4, &b.core_held}};
    uint16_t step = 20;
    for (const ResetCase &rc : resets) {
        Message m;
        b.send(step_header(sys, step, 0));
        expect_status(b, step, 0, ACCEPTED, m);
        b.send(position_frame(sys, step, 0, 0));
        b.run(800);
        *rc.held = true;
        if (rc.held == &b.ring_held)
            b.ring.clear();
        b.run(100);
        *rc.held = false;
        bool got = b.wait_message(m, [](const Message &x) { return x.type() == STATUS && x.code() == RESET; }, 20000);
        check(rc.name, got && m.u8(9) == rc.domain && m.step() == step && m.attempt() == 0 && m.destination == HOST,
              "domain " + std::to_string(m.u8(9)));
        uint32_t value = 0;
        b.read_register(ABORT_REASON, value);
        check(rc.name, value == 1u << (rc.domain == 4 ? 3 : rc.domain - 1), "ABORT_REASON " + hex(value));
        b.write_register(ABORT_REASON, 0);
        b.received.clear();
        if (rc.domain == 4) {
            b.read_register(REGIONS, value);
            check("core reset clears the table commits", value == 0x07, "REGIONS " + hex(value));
            b.send(step_header(sys, step + 1, 0));
            check("core reset clears the table commits", expect_status(b, step + 1, 0, NOT_READY, m), "not refused");
            bool loaded = load_region(b, 3, random_words(b.rng, 2048)).code == LOAD_OK
                       && load_region(b, 4, random_words(b.rng, 6144)).code == LOAD_OK;
            check("core reset clears the table commits", loaded, "tables not committed again");
        }
        check(rc.name, run_step(b, sys, step + 1, 0), "no step after the reset");
        step += 2;
    }

    // a core reset in the middle of the table copy
    {
        std::vector<uint32_t> tables = random_words(b.rng, 6144);
        load_region(b, 4, tables, false);
        b.table_words.clear();
        b.table_entries.clear();
        uint16_t seq = b.seq_counter++;
        b.send(header(LOAD_COMMIT, 0, 0, seq).u8(4).u8(0).u16(0).u32(6144).u32(crc32_bytes(word_bytes(tables))));
        b.run_until([&] { return b.table_words.size() >= 300; }, 400000);
        b.core_held = true;
        b.run(100);
        b.core_held = false;
        Message m;
        bool got = b.reply(m, LOAD_ACK, seq, 400000);
        uint32_t value = 0;
        b.read_register(REGIONS, value);
        check("core reset during the table copy leaves it uncommitted", got && m.code() != LOAD_OK && value == 0x07,
              "code " + hex(m.code()) + " REGIONS " + hex(value));
        b.send(step_header(sys, step, 0));
        check("core reset during the table copy leaves it uncommitted", expect_status(b, step, 0, NOT_READY, m),
              "not refused");
        LoadResult r = commit(b, 4, 6144, crc32_bytes(word_bytes(tables)));
        if (r.code == LOAD_OK)
            r = load_region(b, 3, random_words(b.rng, 2048));
        b.read_register(REGIONS, value);
        check("core reset during the table copy leaves it uncommitted", r.code == LOAD_OK && value == 0x1F,
              "commit again: code " + hex(r.code) + " REGIONS " + hex(value));
        step++;
    }

    // a core reset that meets a header in its checks or its pass: the header is refused NOT_READY, and the
    // same header with a new label is accepted once the tables are committed again
    {
        Message m;
        System late = sys;
        late.counts[0]++;
        uint64_t sent = b.cycle;
        b.send(step_header(late, step, 0));
        bool answered = expect_status(b, step, 0, COUNT_MISMATCH, m);
        uint64_t latency = b.cycle - sent;
        check("header after a core reset in its checks accepted", answered && latency > 400, "no COUNT_MISMATCH");
        step++;
        int refused = 0, accepted = 0;
        for (uint64_t offset = 0; offset + 20 < latency; offset += latency / 41) {
            b.send(step_header(sys, step, 0));
            b.run(int(offset));
            b.core_held = true;
            b.run(4);
            b.core_held = false;
            refused += expect_status(b, step, 0, NOT_READY, m);
            bool loaded = load_region(b, 3, random_words(b.rng, 2048)).code == LOAD_OK
                       && load_region(b, 4, random_words(b.rng, 6144)).code == LOAD_OK;
            accepted += loaded && run_step(b, sys, step + 1, 0);
            b.received.clear();
            step += 2;
        }
        check("header refused NOT_READY after a core reset in its checks", refused == 41 || refused == 42,
              std::to_string(refused) + " refused");
        check("header after a core reset in its checks accepted", accepted == refused,
              std::to_string(accepted) + " of " + std::to_string(refused) + " accepted");
    }

    // a reset of the sdram domain: the topology must be loaded again
    {
        Message m;
        b.send(step_header(sys, 30, 0));
        expect_status(b, 30, 0, ACCEPTED, m);
        b.send(position_frame(sys, 30, 0, 0));
        b.run(700);
        dut->rst = 1;
        b.ring_held = true;
        b.tx_held = true;
        b.core_held = true;
        b.mgmt_held = true;
        b.store_jobs.clear();
        b.fetch_words.clear();
        b.streamer_busy = false;
        b.ring.clear();
        b.run(20);
        dut->rst = 0;
        b.run(10);
        b.ring_held = b.tx_held = b.core_held = b.mgmt_held = false;
        bool got = b.wait_message(m, [](const Message &x) { return x.type() == STATUS && x.code() == RESET; }, 20000);
        check("sdram reset reported", got && m.u8(9) == 3 && m.step() == 30 && m.destination == HOST,
              "domain " + std::to_string(m.u8(9)));
        uint32_t value = 0;
        b.read_register(REGIONS, value);
        check("sdram reset clears the topology-valid bits", (value & 6) == 0, "REGIONS " + hex(value));
        b.read_register(0x011, value);
        check("sdram reset clears the topology-valid bits", (value & 2) == 0, "STATUS " + hex(value));
        b.read_register(ABORT_REASON, value);
        check("sdram reset reported", value & 4, "ABORT_REASON " + hex(value));
        b.send(step_header(sys, 31, 0));
        check("sdram reset clears the topology-valid bits", expect_status(b, 31, 0, NOT_READY, m), "not refused");
        check("steps run after the topology is loaded again", load_everything(b, setup) && run_step(b, sys, 32, 0),
              "no step after loading again");
    }

    // bigger step with uneven cells, for frames that span cells
    {
        System big = make_system(b.rng, 1000);
        check("larger step", run_step(b, big, 40, 0, {3, 1, 0, 2, 5, 4, 6, 8, 7}), "1000 records");
    }

    int result = report({
        "header refused NOT_READY after a core reset in its checks", "header after a core reset in its checks accepted",
        "header refused NOT_READY", "load and commit", "commit order", "commit bad crc", "load data written in order",
        "topology with 17 far partners refused", "topology with a class code of 3 refused",
        "topology with a far entry of class 0 refused", "load range and region checks", "setup checked at its commit",
        "setup or far data undoes the static commit", "setup shift fields signed",
        "setup shift fields outside the model refused", "topology with a far list beyond the far words refused",
        "type-pair table copied to the core",
        "function tables copied to the core", "setup registers show the committed values",
        "header refused BAD_GRID", "header refused BAD_GEOMETRY", "header refused BAD_RECORDS",
        "header refused CELL_OVERFULL", "header refused CELL_OUTSIDE", "header refused COUNT_MISMATCH",
        "header accepted", "FIRST_MISSING names the lowest missing frame", "streamer sees FIRST_MISSING",
        "step done with every force frame", "done status fields", "positions written to sdram by index",
        "cell table written from the header", "step parameters to the core", "duplicate frame counted",
        "stale frame counted", "malformed message counted", "flags of the step reported",
        "IDLE: POSITIONS counted RX_STALE", "IDLE: QUERY answered NOT_RUNNING", "IDLE: ABORT answered ABORTED",
        "IDLE: LOAD_DATA written", "IDLE: LOAD_COMMIT checked", "IDLE: REG_WRITE written", "IDLE: REG_READ answered",
        "IDLE: FLASH_CHECK forwarded", "register access to the command space refused",
        "register access to a read-only register", "STATUS merges the engine state",
        "RUN: own header answered ACCEPTED again", "RUN: POSITIONS of another label counted RX_STALE",
        "RUN: own QUERY answered PROGRESS", "RUN: QUERY of another label answered NOT_RUNNING",
        "RUN: LOAD_DATA answered BUSY", "RUN: LOAD_COMMIT answered BUSY", "RUN: REG_READ answered",
        "RUN: REG_WRITE refused BUSY", "RUN: FLASH_BEGIN answered BUSY", "RUN: FLASH_CHECK answered BUSY",
        "RUN: POSITIONS written", "ABORT: step messages counted RX_BUSY", "ABORT: no answer before the engine is idle",
        "ABORT: LOAD_DATA answered BUSY", "ABORT: REG_READ answered", "ABORT: REG_WRITE refused BUSY",
        "ABORT: FLASH_BEGIN answered BUSY", "abort answered ABORTED once idle", "abort in RUN stops the core",
        "abort reason recorded", "UPDATE: FLASH_BEGIN forwarded and opens the update",
        "UPDATE: STEP_HEADER answered BUSY", "UPDATE: POSITIONS counted RX_STALE", "UPDATE: QUERY answered NOT_RUNNING",
        "UPDATE: LOAD_DATA answered BUSY", "UPDATE: REG_WRITE refused BUSY", "UPDATE: REG_READ answered",
        "UPDATE: FLASH_DATA forwarded with its data", "UPDATE: ABORT closes the update",
        "arrival bit set only after the write completes", "abort waits for the write queue",
        "arrival map cleared by the abort", "force frames take their label when queued",
        "header that starts an abort is not kept", "DOWN: nothing received", "link loss aborts the step",
        "link loss keeps the loaded regions", "link back, steps run again", "rx reset reported", "tx reset reported",
        "core reset reported", "force reads fit the reader's buffer", "core reset clears the table commits",
        "core reset during the table copy leaves it uncommitted", "sdram reset reported", "sdram reset clears the topology-valid bits",
        "steps run after the topology is loaded again", "larger step", "no step started by a refused header",
        "force frames go to the host of the attempt", "grid registers", "query of another label",
        "register access to an unknown address"});
    printf("cycles %llu\n", (unsigned long long)b.cycle);
    delete dut;
    return result;
}
