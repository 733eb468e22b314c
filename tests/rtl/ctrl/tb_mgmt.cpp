#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <vector>

#include "Vmgmt.h"
#include "../common/checks.h"
#include "verilated.h"

constexpr int PHY_ADDRESS = 1, DOWNSHIFT_REGISTER = 20;
constexpr uint32_t SLOT = 0x200000, SECTOR = 0x10000, GOLDEN = 0x800000;
constexpr uint32_t JEDEC_ID = 0xEF4018;
enum : uint8_t { OK = 0, BUSY = 1, ERASING = 2, ORDER = 3, BAD_CRC = 4, DONE = 5, NO_UPDATE = 6, BAD_LENGTH = 7 };

// clause 22 phy with a link partner behind it
struct Phy {
    enum Partner { NONE, GIGABIT, FAST_NEGOTIATING, FAST_FIXED };
    Partner partner = GIGABIT;
    uint16_t regs[32] = {};
    int link_timer = -1;
    bool in_reset = true;
    std::vector<std::pair<int, uint16_t>> writes;
    int accesses = 0, bad_frames = 0;
    int register_accesses[32] = {};

    // frame decoding on rising MDC
    int ones = 0, bit = -1;
    uint32_t shift = 0;
    bool reading = false, drive = false, out = true;
    int phy = 0, reg = 0;

    void reset() {
        for (auto &r : regs)
            r = 0;
        regs[0] = 0x1140;
        regs[1] = 0x7949;
        regs[4] = 0x01E1;
        regs[9] = 0x0300;
        regs[DOWNSHIFT_REGISTER] = 0x0810;
        link_timer = -1;
    }

    void resolve() {
        regs[1] &= ~0x0024;
        regs[5] = 0;
        regs[10] = 0;
        if (partner == NONE)
            return;
        if (partner == FAST_FIXED) {
            // parallel detection of a 100BASE-TX port that does not negotiate
            regs[5] = 0x0080;
            regs[1] |= 0x0024;
            return;
        }
        bool gigabit = partner == GIGABIT;
        regs[5] = 0x4000 | 0x01E0 | 1;
        regs[10] = gigabit ? 0x0C00 : 0;
        regs[1] |= 0x0020;
        bool common_1000 = gigabit && (regs[9] & 0x0200);
        bool common_100 = regs[4] & 0x0180;
        bool downshift = (regs[DOWNSHIFT_REGISTER] & 0x0010) && gigabit;
        if (common_1000 || common_100 || downshift)
            regs[1] |= 0x0004;
    }

    // called once per cycle with the pins after the edge
    void step(bool mdc_rise, bool master_drive, bool master_out, bool reset_pin) {
        if (reset_pin) {
            in_reset = true;
            reset();
            bit = -1;
            ones = 0;
            drive = false;
            return;
        }
        if (in_reset) {
            in_reset = false;
            link_timer = 400;
        }
        if (link_timer > 0 && --link_timer == 0)
            resolve();
        if (master_drive && drive)
            bad_frames++;
        if (!mdc_rise)
            return;
        bool line = drive ? out : master_drive ? master_out : true;
        if (bit < 0) {
            if (line)
                ones++;
            else if (ones >= 32) {
                bit = 1;
                shift = 0;
            } else
                ones = 0;
            return;
        }
        shift = shift << 1 | line;
        bit++;
        if (bit == 2 && shift != 1) {
            bad_frames++;
            bit = -1;
            ones = 0;
            return;
        }
        if (bit == 14) {
            int op = shift >> 10 & 3;
            phy = shift >> 5 & 31;
            reg = shift & 31;
            reading = op == 2;
        }
        // the phy drives the second turnaround bit low, then the data most significant bit first
        if (bit == 15 && reading && phy == PHY_ADDRESS) {
            drive = true;
            out = false;
            register_accesses[reg]++;
        } else if (reading && drive && bit >= 16 && bit < 32)
            out = regs[reg] >> (31 - bit) & 1;
        if (bit == 32) {
            drive = false;
            if (phy == PHY_ADDRESS) {
                accesses++;
                if (!reading) {
                    uint16_t value = uint16_t(shift);
                    writes.push_back({reg, value});
                    register_accesses[reg]++;
                    if (reg == 0 && (value & 0x0200)) {
                        value &= ~0x0200;
                        regs[1] &= ~0x0024;
                        link_timer = 300;
                    }
                    if (reg != 1 && reg != 5 && reg != 10)
                        regs[reg] = value;
                }
            }
            bit = -1;
            ones = 0;
        }
    }
};

// single-bit spi nor flash with 64 KiB sectors, 256-byte pages and the upper half protected
struct Flash {
    std::vector<uint8_t> memory = std::vector<uint8_t>(0x1000000, 0x00);
    bool selected = false, write_enable = false;
    int busy = 0;
    std::vector<uint8_t> bytes;
    int bit_count = 0;
    uint8_t in_byte = 0, out_byte = 0;
    bool out = false;
    std::vector<uint32_t> erased, programmed;
    int golden_attempts = 0, refused_while_busy = 0;
    int erase_cycles = 3000, program_cycles = 400;

    Flash() {
        for (uint32_t a = GOLDEN; a < GOLDEN + 0x1000; a++)
            memory[a] = uint8_t(a * 7);
    }

    uint8_t respond(size_t index) {
        uint8_t opcode = bytes[0];
        // a busy part answers only READ STATUS, and MISO stays high
        if (busy && opcode != 0x05)
            return 0xFF;
        if (opcode == 0x9F && index >= 1 && index <= 3)
            return uint8_t(JEDEC_ID >> (8 * (3 - index)));
        if (opcode == 0x05 && index >= 1)
            return uint8_t((busy > 0) | (write_enable << 1));
        if (opcode == 0x03 && index >= 4) {
            uint32_t address = (bytes[1] << 16 | bytes[2] << 8 | bytes[3]) + uint32_t(index - 4);
            return memory[address & 0xFFFFFF];
        }
        return 0;
    }

    void end_command() {
        if (bytes.empty())
            return;
        uint8_t opcode = bytes[0];
        uint32_t address = bytes.size() >= 4 ? uint32_t(bytes[1] << 16 | bytes[2] << 8 | bytes[3]) : 0;
        if (busy && opcode != 0x05) {
            refused_while_busy++;
            return;
        }
        if (opcode == 0x06)
            write_enable = true;
        if ((opcode == 0xD8 || opcode == 0x02) && write_enable) {
            write_enable = false;
            if (address >= GOLDEN) {
                golden_attempts++;
                return;
            }
            if (opcode == 0xD8) {
                uint32_t base = address & ~(SECTOR - 1);
                std::fill(memory.begin() + base, memory.begin() + base + SECTOR, 0xFF);
                erased.push_back(base);
                busy = erase_cycles;
            } else {
                for (size_t k = 4; k < bytes.size(); k++) {
                    uint32_t a = (address & ~0xFFu) | ((address + uint32_t(k - 4)) & 0xFF);
                    memory[a] &= bytes[k];
                }
                programmed.push_back(address);
                busy = program_cycles;
            }
        }
    }

    // pins after the edge; a rising clock shifts in MOSI, a falling clock puts out the next bit
    void step(bool select, bool clock_rise, bool clock_fall, bool mosi) {
        if (busy)
            busy--;
        if (!select) {
            if (selected)
                end_command();
            selected = false;
            return;
        }
        if (!selected) {
            selected = true;
            bytes.clear();
            bit_count = 0;
            out = false;
        }
        if (clock_rise) {
            in_byte = uint8_t(in_byte << 1 | mosi);
            if (++bit_count % 8 == 0) {
                bytes.push_back(in_byte);
                out_byte = respond(bytes.size());
            }
        }
        if (clock_fall && bit_count > 0) {
            out = out_byte >> 7 & 1;
            out_byte = uint8_t(out_byte << 1);
        }
    }
};

struct Bench {
    Vmgmt *dut;
    Phy phy;
    Flash flash;
    uint64_t cycle = 0;
    bool last_mdc = false, last_sck = false;
    std::deque<uint32_t> flash_fifo;
    std::mt19937 rng{7};
    int soft_pulses[4] = {}, soft_length[4] = {};
    bool last_soft[4] = {};
    // words of receive increments, offered through the word handshake in order
    std::deque<uint32_t> counts_queue;
    // the address crossing of the mac takes a word when it is free
    uint64_t taken_mac = 0;
    uint32_t taken_ip = 0;
    int addresses_taken = 0;
    bool address_free = true;

    explicit Bench(Vmgmt *d) : dut(d) {}

    void tick() {
        dut->flash_valid = !flash_fifo.empty();
        dut->flash_data = flash_fifo.empty() ? 0 : flash_fifo.front();
        dut->counts_valid = !counts_queue.empty();
        dut->counts = counts_queue.empty() ? 0 : counts_queue.front();
        bool line = phy.drive ? phy.out : dut->mdio_drive ? dut->mdio_out : true;
        dut->mdio_in = line;
        dut->flash_in = flash.out ? 2 : 0;
        dut->address_ready = address_free;
        dut->clk = 0;
        dut->eval();
        if (dut->address_valid && dut->address_ready && !dut->rst) {
            taken_mac = dut->address_mac;
            taken_ip = dut->address_ip;
            addresses_taken++;
        }
        if (dut->flash_valid && dut->flash_ready)
            flash_fifo.pop_front();
        if (dut->counts_valid && dut->counts_ready)
            counts_queue.pop_front();
        dut->clk = 1;
        dut->eval();
        cycle++;
        bool mdc = dut->mdc;
        phy.step(mdc && !last_mdc, dut->mdio_drive, dut->mdio_out, dut->phy_reset);
        last_mdc = mdc;
        bool sck = dut->flash_clock;
        flash.step(dut->flash_select, sck && !last_sck, !sck && last_sck, dut->flash_out & 1);
        last_sck = sck;
        for (int d = 0; d < 4; d++) {
            bool level = dut->soft_reset >> d & 1;
            if (level && !last_soft[d])
                soft_pulses[d]++;
            if (level)
                soft_length[d]++;
            last_soft[d] = level;
        }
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

    // one request through the register bus, answered with a code and a value
    bool access(bool write, uint16_t address, uint32_t value, uint8_t &code, uint32_t &result,
                int limit = 20000) {
        dut->request_valid = 1;
        dut->request_data = uint64_t(write) << 48 | uint64_t(address) << 32 | value;
        dut->answer_ready = 0;
        bool taken = false;
        for (int i = 0; i < limit && !taken; i++) {
            dut->answer_ready = dut->answer_valid && (rng() % 3 != 0);
            bool fire = dut->answer_valid && dut->answer_ready;
            if (fire) {
                code = uint8_t(dut->answer_data >> 32 & 3);
                result = uint32_t(dut->answer_data);
                taken = true;
            }
            tick();
        }
        dut->request_valid = 0;
        dut->answer_ready = 0;
        tick();
        return taken;
    }

    uint32_t read(uint16_t address, uint8_t *code_out = nullptr) {
        uint8_t code = 0xFF;
        uint32_t value = 0xDEADBEEF;
        access(false, address, 0, code, value);
        if (code_out)
            *code_out = code;
        return value;
    }

    uint8_t write(uint16_t address, uint32_t value) {
        uint8_t code = 0xFF;
        uint32_t result = 0;
        access(true, address, value, code, result);
        return code;
    }

    // one host mdio access through MDIO_COMMAND with a new tag, waited for through MDIO_STATUS
    uint8_t mdio_tag = 0x40;
    uint32_t mdio_status_word = 0;
    void mdio(bool write_access, int reg, uint16_t data_value) {
        mdio_tag++;
        write(0x073, data_value);
        write(0x072, uint32_t(mdio_tag) << 24 | (write_access ? 1u << 16 : 0) | PHY_ADDRESS << 8 | reg);
        run_until([&] { mdio_status_word = read(0x074); return (mdio_status_word >> 24) == mdio_tag; }, 100000);
    }
    uint16_t mdio_value() const { return uint16_t(mdio_status_word); }

    struct FlashAnswer { uint8_t code; uint32_t next; bool open; bool answered; };

    FlashAnswer command(uint16_t command, uint32_t argument, int limit = 4000000) {
        uint8_t code = 0;
        uint32_t value = 0;
        bool ok = access(true, command, argument, code, value, limit);
        return {uint8_t(value >> 24), value & 0xFFFFFF, bool(code & 1), ok};
    }

    FlashAnswer data(uint32_t offset, const std::vector<uint8_t> &image) {
        for (int w = 0; w < 256; w++) {
            uint32_t word = 0;
            for (int k = 0; k < 4; k++)
                word = word << 8 | image[offset + 4 * w + k];
            flash_fifo.push_back(word);
        }
        return command(0xFF31, offset);
    }
};

uint32_t crc_of(const std::vector<uint8_t> &image, uint32_t from, uint32_t to) {
    return crc32_bytes(std::vector<uint8_t>(image.begin() + from, image.begin() + to));
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Vmgmt *dut = new Vmgmt;
    Bench b(dut);
    dut->plls_locked = 1;
    dut->rx_clock_present = 1;
    dut->domain_resets = 0;
    dut->rst = 1;
    b.run(5);
    dut->rst = 0;

    // phy policy after the mgmt reset
    check("phy held in reset after mgmt reset", dut->phy_reset, "reset pin");
    uint8_t code = 0;
    uint32_t value = b.read(0x041, &code);
    check("read in the first cycle after reset", code == 0 && value == 0x44000001, "MAC_ADDRESS_LOW " + hex(value));
    value = b.read(0x070, &code);
    check("read in the first cycle after reset", code == 0 && value == (PHY_ADDRESS << 8 | 2), "PHY_CONTROL " + hex(value));
    b.run(20);
    value = b.read(0x012, &code);
    check("link status reason while the policy runs", code == 0 && (value >> 4 & 15) == 1, "LINK_STATUS " + hex(value));
    bool linked = b.run_until([&] { return dut->link_gigabit; }, 200000);
    check("gigabit link reported", linked, "no gigabit link");
    bool advertised = b.phy.regs[9] == 0x0200 && (b.phy.regs[4] & 0x01FF) == 0x0001;
    check("policy advertises 1000BASE-T full duplex only", advertised,
          "reg 9 " + hex(b.phy.regs[9]) + " reg 4 " + hex(b.phy.regs[4]));
    check("policy turns downshift off", b.phy.regs[DOWNSHIFT_REGISTER] == 0x0800,
          "downshift register " + hex(b.phy.regs[DOWNSHIFT_REGISTER]));
    bool restarted = false;
    for (auto &[reg, v] : b.phy.writes)
        restarted |= reg == 0 && (v & 0x1200) == 0x1200;
    check("policy restarts auto-negotiation", restarted, "no restart");
    check("mdio frames well formed", b.phy.bad_frames == 0, std::to_string(b.phy.bad_frames) + " bad frames");
    value = b.read(0x012);
    check("gigabit link reported", value == 0x0F, "LINK_STATUS " + hex(value));
    value = b.read(0x011);
    check("gigabit link reported", (value & 0x3C) == 0x34, "STATUS " + hex(value));

    // a poll period longer than the start wait must not be cut short by a narrow timer
    {
        std::vector<uint64_t> starts;
        int seen = b.phy.register_accesses[1];
        b.run_until([&] {
            if (b.phy.register_accesses[1] != seen) {
                seen = b.phy.register_accesses[1];
                starts.push_back(b.cycle);
            }
            return starts.size() == 4;
        }, 8 * POLL_CYCLES);
        bool spaced = starts.size() == 4;
        uint64_t shortest = ~0ull;
        for (size_t k = 1; k < starts.size(); k++)
            shortest = std::min(shortest, starts[k] - starts[k - 1]);
        spaced &= shortest >= uint64_t(POLL_CYCLES) && shortest <= uint64_t(POLL_CYCLES) + 2000;
        check("poll period from POLL_CYCLES", spaced,
              std::to_string(starts.size()) + " polls, shortest gap " + std::to_string(shortest));
    }

    // HOLD_RESET: one phy reset that starts after the reply has left and ends by itself, then the policy
    {
        size_t writes_before = b.phy.writes.size();
        // written after the last read of a poll has ended, so no mdio access delays the reset
        int polls = b.phy.register_accesses[10];
        b.run_until([&] { return b.phy.register_accesses[10] != polls; }, 4 * POLL_CYCLES);
        b.run(200);
        uint8_t answer_code = 0xFF;
        uint32_t answer = 0;
        b.access(true, 0x070, 0xFFFFFFFF, answer_code, answer);
        check("HOLD_RESET starts one phy reset", answer_code == 0 && answer == uint32_t(PHY_ADDRESS << 8 | 3),
              "reply " + hex(answer));
        uint64_t written = b.cycle;
        value = b.read(0x070);
        check("HOLD_RESET starts one phy reset", value == uint32_t(PHY_ADDRESS << 8 | 3) && !dut->phy_reset
              && dut->link_gigabit, "PHY_CONTROL " + hex(value) + " before the reset");
        b.run_until([&] { return dut->phy_reset; }, 2000);
        uint64_t asserted = b.cycle;
        value = b.read(0x070);
        check("HOLD_RESET starts one phy reset", value == uint32_t(PHY_ADDRESS << 8 | 3) && !dut->link_gigabit
              && (b.read(0x012) >> 4 & 15) == 1, "PHY_CONTROL " + hex(value) + " in the reset");
        b.run_until([&] { return !dut->phy_reset; }, 2000);
        uint64_t released = b.cycle;
        b.run_until([&] { return b.read(0x070) == uint32_t(PHY_ADDRESS << 8 | 2); }, 2000);
        uint64_t cleared = b.cycle;
        bool timed = asserted - written >= 50 && asserted - written < 60 && released - asserted == 201
                     && cleared - released >= 300 && cleared - released < 340;
        check("HOLD_RESET starts one phy reset", timed, "pin after " + std::to_string(asserted - written)
              + ", held " + std::to_string(released - asserted) + ", bit clear " + std::to_string(cleared - released)
              + " cycles after the release");
        bool linked_again = b.run_until([&] { return dut->link_gigabit; }, 200000);
        bool policy_again = false;
        for (size_t k = writes_before; k < b.phy.writes.size(); k++)
            policy_again |= b.phy.writes[k].first == 9;
        check("HOLD_RESET starts one phy reset", linked_again && policy_again && !dut->phy_reset,
              "no gigabit link after the reset");
        check("PHY_CONTROL and PHY_DOWNSHIFT fixed fields", b.read(0x070) == uint32_t(PHY_ADDRESS << 8 | 2)
              && b.write(0x071, 0) == 3 && b.read(0x071) == uint32_t(0x0010 << 16 | DOWNSHIFT_REGISTER),
              "PHY_DOWNSHIFT " + hex(b.read(0x071)));
        // a write of zero starts nothing
        b.write(0x070, 0);
        b.run(1000);
        check("HOLD_RESET starts one phy reset", !dut->phy_reset && dut->link_gigabit, "reset after a write of 0");
    }

    // no gigabit link: each reason
    struct LinkCase { const char *name; Phy::Partner partner; bool policy; bool rxc; uint32_t status; };
    LinkCase cases[] = {
        {"100 Mb/s port without negotiation gives reason 6", Phy::FAST_FIXED, true, true, 0x61},
        {"100 Mb/s partner gives reason 4 under the policy", Phy::FAST_NEGOTIATING, true, true, 0x40},
        {"100 Mb/s link after a host MDIO write gives reason 6", Phy::FAST_NEGOTIATING, false, true, 0x6D},
        {"no partner gives reason 2", Phy::NONE, true, true, 0x20},
        {"gigabit link without RXC gives reason 7", Phy::GIGABIT, true, false, 0x7F},
        {"gigabit link reported", Phy::GIGABIT, true, true, 0x0F},
    };
    for (const LinkCase &c : cases) {
        b.phy.partner = c.partner;
        dut->rx_clock_present = c.rxc;
        b.write(0x070, 1);
        b.run_until([&] { return b.read(0x070) == uint32_t(PHY_ADDRESS << 8 | 2); }, 20000);
        if (!c.policy) {
            // the host opens the advertisement again and restarts negotiation itself
            b.mdio(false, 4, 0);
            b.mdio(true, 4, b.mdio_value() | 0x01E0);
            b.mdio(true, 0, 0x1340);
        }
        b.run(20000);
        value = b.read(0x012);
        check(c.name, value == c.status && dut->link_gigabit == (c.status == 0x0F),
              "LINK_STATUS " + hex(value) + " link_gigabit " + std::to_string(dut->link_gigabit));
    }
    check("mdio frames well formed", b.phy.bad_frames == 0, std::to_string(b.phy.bad_frames) + " bad frames");

    // host mdio access, started once per tag
    {
        b.write(0x073, 0x1234);
        b.write(0x072, 0x05000000 | (PHY_ADDRESS << 8) | 1u << 16 | 18);
        b.run_until([&] { return (b.read(0x074) >> 24) == 5; }, 100000);
        check("host mdio write", b.phy.regs[18] == 0x1234, "reg 18 " + hex(b.phy.regs[18]));
        b.write(0x072, 0x06000000 | (PHY_ADDRESS << 8) | 18);
        b.run_until([&] { return (b.read(0x074) >> 24) == 6; }, 100000);
        value = b.read(0x074);
        check("host mdio read", value == 0x06001234, "MDIO_STATUS " + hex(value));
        int accesses = b.phy.register_accesses[18];
        b.write(0x072, 0x06000000 | (PHY_ADDRESS << 8) | 18);
        b.run(3000);
        check("same tag starts no access", accesses == 2 && b.phy.register_accesses[18] == 2,
              "accesses " + std::to_string(b.phy.register_accesses[18]));
    }

    // register file
    {
        check("identification registers", b.read(0x000) == 0x53444D44 && b.read(0x001) == 0x00010000, "ID");
        check("network reset values", b.read(0x040) == 0x0253 && b.read(0x041) == 0x44000001
              && b.read(0x042) == 0xC0A801C8 && b.read(0x043) == 0x5344, "addresses");
        check("network reset values", b.addresses_taken == 1 && b.taken_mac == 0x025344000001ull
              && b.taken_ip == 0xC0A801C8 && dut->local_port == 0x5344, "ports");
        // an unused address below 0x080, one above it, and one whose bits 6:0 name MAC_LOW
        for (uint16_t address : {0x005, 0x099, 0x0C1}) {
            b.read(address, &code);
            check("unknown address refused", code == 2, hex(address) + " code " + std::to_string(code));
        }
        check("read-only register refused", b.write(0x000, 1) == 3 && b.write(0x064, 1) == 3, "write to ID");
        check("reserved bits read as zero", b.write(0x040, 0xFFFFFFFF) == 0 && b.read(0x040) == 0xFFFF, "MAC high");
        // the word is offered only when the delay has run after the last write, and held until taken
        b.address_free = false;
        b.write(0x041, 0x11223344);
        b.write(0x042, 0x0A000001);
        check("address reaches the mac after the reply", !dut->address_valid, "offered at once");
        b.run(200);
        check("address reaches the mac after the reply", dut->address_valid && b.addresses_taken == 1,
              "not offered after the delay");
        b.address_free = true;
        b.run(2);
        b.run(20);
        check("address reaches the mac after the reply", b.addresses_taken == 2 && !dut->address_valid
              && b.taken_mac == 0xFFFF11223344ull && b.taken_ip == 0x0A000001, "mac " + hex(b.taken_mac));
        b.write(0x040, 0x0253);
        b.counts_queue = {0x03020105, 0x01000000};
        b.run(20);
        check("receive counters count", b.read(0x050) == 4 && b.read(0x051) == 2 && b.read(0x052) == 1
              && b.read(0x056) == 5, "counters");
        b.write(0x050, 0);
        check("receive counters count", b.read(0x050) == 0 && b.read(0x056) == 5, "clear by writing zero");
        // the write is taken in the first cycle of the access, when the increments are offered
        b.counts_queue = {0x07070707};
        b.write(0x056, 0x100);
        value = b.read(0x056);
        check("counter write wins over the increment of its cycle", value == 0x100 && b.read(0x052) == 8,
              "RX_FULL " + hex(value));
        dut->domain_resets = 0xA;
        b.run(4);
        value = b.read(0x011);
        check("status shows the domain resets", (value >> 8 & 15) == 0xA, "STATUS " + hex(value));
        dut->domain_resets = 0;
    }

    // soft resets: one pulse of fixed length per bit that is set
    {
        b.write(0x010, 0x5);
        b.run(300);
        check("soft reset pulses once", b.soft_pulses[0] == 1 && b.soft_pulses[2] == 1 && b.soft_pulses[1] == 0
              && b.soft_length[0] == 100, "pulses " + std::to_string(b.soft_pulses[0]) + " length "
              + std::to_string(b.soft_length[0]));
        b.write(0x010, 0x5);
        b.run(300);
        check("soft reset pulses once", b.soft_pulses[0] == 1, "second pulse for the same value");
        b.write(0x010, 0x0);
        b.write(0x010, 0x8);
        b.run(300);
        check("soft reset pulses once", b.soft_pulses[3] == 1 && b.soft_pulses[0] == 1, "core pulse");
        value = b.read(0x010);
        check("soft reset pulses once", value == 8, "CONTROL " + hex(value));
    }

    // flash: identification, a whole update, refusals, read-back check and golden protection
    {
        check("flash id read after configuration", b.read(0x064) == JEDEC_ID, "FLASH_ID " + hex(b.read(0x064)));
        check("no update after configuration", b.read(0x063) == NO_UPDATE, "FLASH_RESULT");
        Bench::FlashAnswer a = b.command(0xFF32, 0);
        check("no update after configuration", a.answered && a.code == NO_UPDATE && !a.open, "check while closed");

        a = b.command(0xFF30, 0x300000);
        check("length out of range refused", a.code == BAD_LENGTH && !a.open, "code " + std::to_string(a.code));
        a = b.command(0xFF30, 0x10000);
        check("length out of range refused", a.code == BAD_LENGTH && !a.open, "one sector");

        uint32_t length = SECTOR + 2048;
        std::vector<uint8_t> image(length);
        for (auto &x : image)
            x = uint8_t(b.rng());
        a = b.command(0xFF30, length);
        check("update erases first", a.code == ERASING && a.open, "code " + std::to_string(a.code));
        a = b.data(SECTOR, image);
        check("data refused while erasing", a.code == ERASING, "code " + std::to_string(a.code));
        bool erased = b.run_until([&] { return b.command(0xFF30, length).code == OK; }, 200000);
        check("update erases first", erased && b.flash.erased.size() == 2 && b.flash.erased[0] == 0,
              "sectors " + std::to_string(b.flash.erased.size()));
        a = b.command(0xFF30, length);
        check("repeated begin answered with NEXT", a.code == OK && a.next == SECTOR, "next " + hex(a.next));
        a = b.data(SECTOR + 1024, image);
        check("data out of order refused", a.code == ORDER && a.next == SECTOR, "code " + std::to_string(a.code));
        a = b.data(SECTOR, image);
        check("body programmed in order", a.code == OK && a.next == SECTOR + 1024, "next " + hex(a.next));
        size_t pages = b.flash.programmed.size();
        a = b.data(SECTOR, image);
        check("repeated data is not programmed again", a.code == OK && b.flash.programmed.size() == pages,
              "pages " + std::to_string(b.flash.programmed.size()));
        a = b.data(SECTOR + 1024, image);
        // the body is complete, so data at NEXT = LENGTH is past the image
        std::vector<uint8_t> beyond(image);
        beyond.resize(length + 1024);
        pages = b.flash.programmed.size();
        a = b.data(length, beyond);
        check("data out of order refused", a.code == ORDER && a.next == length && b.flash.programmed.size() == pages,
              "at LENGTH: code " + std::to_string(a.code) + " next " + hex(a.next));
        a = b.command(0xFF33, crc_of(image, SECTOR, length) ^ 1);
        check("body read back checked", a.code == BAD_CRC && a.open, "code " + std::to_string(a.code));
        a = b.command(0xFF33, crc_of(image, SECTOR, length));
        check("body read back checked", a.code == OK && a.next == 0, "code " + std::to_string(a.code));
        a = b.command(0xFF33, crc_of(image, SECTOR, length));
        check("check of the wrong part refused", a.code == ORDER, "code " + std::to_string(a.code));
        for (uint32_t offset = 0; offset < SECTOR; offset += 1024)
            a = b.data(offset, image);
        check("first sector programmed last", a.code == OK && a.next == SECTOR, "next " + hex(a.next));
        check("first sector programmed last", b.flash.programmed.size() == 264 && b.flash.programmed[8] == 0
              && b.flash.programmed[0] == SECTOR, "page order");
        a = b.command(0xFF32, crc_of(image, 0, SECTOR));
        check("update completes", a.code == DONE && !a.open && b.read(0x063) == DONE && b.read(0x060) == 0,
              "code " + std::to_string(a.code));
        bool same = std::equal(image.begin(), image.end(), b.flash.memory.begin());
        check("update completes", same, "flash content");
        a = b.command(0xFF32, 0);
        check("check after the update gives its result", a.code == DONE, "code " + std::to_string(a.code));

        // an update cut short leaves sector 0 erased, so the primary image fails configuration
        a = b.command(0xFF30, length);
        b.run_until([&] { return b.command(0xFF30, length).code == OK; }, 200000);
        b.data(SECTOR, image);
        a = b.command(0xFF34, 0);
        check("closed update leaves no image", !a.open && b.read(0x060) == 0
              && std::all_of(b.flash.memory.begin(), b.flash.memory.begin() + SECTOR, [](uint8_t x) { return x == 0xFF; }),
              "sector 0 not erased");
        check("golden image never addressed", b.flash.golden_attempts == 0
              && std::all_of(b.flash.erased.begin(), b.flash.erased.end(), [](uint32_t x) { return x < SLOT; })
              && std::all_of(b.flash.programmed.begin(), b.flash.programmed.end(), [](uint32_t x) { return x < SLOT; }),
              "golden attempts " + std::to_string(b.flash.golden_attempts));
        check("no command while the flash is busy", b.flash.refused_while_busy == 0,
              std::to_string(b.flash.refused_while_busy) + " refused");
    }

    // a reset in the middle of a sector erase: the identification waits until the part is free
    {
        int refused = b.flash.refused_while_busy;
        size_t erases = b.flash.erased.size();
        b.command(0xFF30, SECTOR + 2048);
        b.run_until([&] { return b.flash.erased.size() > erases; }, 20000);
        b.run(200);
        bool erasing = b.flash.busy > 0;
        dut->rst = 1;
        b.run(3);
        dut->rst = 0;
        b.run(20);
        check("flash id read after a reset during an erase", erasing && b.read(0x064) == 0,
              "FLASH_ID " + hex(b.read(0x064)) + " while the part erases");
        b.run_until([&] { return b.flash.busy == 0; }, 20000);
        b.run(2000);
        value = b.read(0x064);
        check("flash id read after a reset during an erase", value == JEDEC_ID && b.flash.refused_while_busy == refused
              && b.read(0x060) == 0, "FLASH_ID " + hex(value) + ", " + std::to_string(b.flash.refused_while_busy - refused)
              + " commands sent to the busy part");
    }

    // the largest increments offered in every cycle from the first cycle after a reset, through the fill
    // and host reads
    {
        dut->rst = 1;
        b.run(3);
        dut->rst = 0;
        b.counts_queue.assign(60, 0xFFFFFFFF);
        bool steady = true;
        uint32_t last = 0;
        for (int reads = 0; !b.counts_queue.empty() && reads < 200; reads++) {
            value = b.read(0x056);
            steady &= value % 255 == 0 && value >= last && value <= 60 * 255;
            last = value;
        }
        b.run(20);
        bool counted = true;
        for (uint16_t address : {0x050, 0x051, 0x052, 0x056})
            counted &= b.read(address) == 60 * 255;
        check("counters take an increment every cycle from reset", steady && counted,
              "RX_FULL " + hex(b.read(0x056)));
    }

    int result = report({
        "phy held in reset after mgmt reset", "link status reason while the policy runs", "gigabit link reported",
        "policy advertises 1000BASE-T full duplex only", "policy turns downshift off", "policy restarts auto-negotiation",
        "mdio frames well formed", "poll period from POLL_CYCLES", "100 Mb/s port without negotiation gives reason 6",
        "100 Mb/s partner gives reason 4 under the policy", "100 Mb/s link after a host MDIO write gives reason 6",
        "no partner gives reason 2", "gigabit link without RXC gives reason 7", "HOLD_RESET starts one phy reset",
        "PHY_CONTROL and PHY_DOWNSHIFT fixed fields",
        "host mdio write", "host mdio read", "same tag starts no access", "identification registers",
        "network reset values", "read in the first cycle after reset",
        "counter write wins over the increment of its cycle", "unknown address refused", "read-only register refused", "reserved bits read as zero",
        "address reaches the mac after the reply", "receive counters count", "status shows the domain resets",
        "soft reset pulses once", "flash id read after configuration", "no update after configuration",
        "length out of range refused", "update erases first", "data refused while erasing",
        "repeated begin answered with NEXT", "data out of order refused", "body programmed in order",
        "repeated data is not programmed again", "body read back checked", "check of the wrong part refused",
        "first sector programmed last", "update completes", "check after the update gives its result",
        "closed update leaves no image", "golden image never addressed", "no command while the flash is busy",
        "counters take an increment every cycle from reset",
        "flash id read after a reset during an erase"});
    printf("cycles %llu\n", (unsigned long long)b.cycle);
    delete dut;
    return result;
}
