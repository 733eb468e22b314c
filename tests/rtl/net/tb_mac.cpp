#include <algorithm>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>

#include "Veth_mac.h"
#include "verilated.h"

#include "../common/checks.h"
#include "frames.h"

namespace {

const Mac LOCAL_MAC = mac_of(0x025344000001ull);
const uint32_t LOCAL_IP = 0xC0A801C8;
const uint16_t LOCAL_PORT = 0x5344;
const Mac HOST_MAC = mac_of(0x0A0B0C0D0E0Full);
const uint32_t HOST_IP = 0xC0A8010A;
const uint16_t HOST_PORT = 50000;
const Mac OTHER_MAC = mac_of(0x02AABBCCDDEEull);
const int RING_WORDS = 2048;
const int HEADER_WORDS = 4;
const int LARGEST_FRAME_WORDS = HEADER_WORDS + 368;

enum Counter {
    FRAMES_GOOD, ARP_ANSWERED, DROP_ERROR, DROP_RUNT, DROP_OVERSIZE, DROP_FCS, DROP_ADDRESS,
    DROP_PROTOCOL, DROP_IP_HEADER, DROP_FRAGMENT, DROP_LENGTH, DROP_PORT, DROP_UDP_CHECKSUM,
    DROP_BUSY, COUNTERS
};

const char *COUNTER_NAMES[COUNTERS] = {
    "frames_good", "arp_answered", "drop_error", "drop_runt", "drop_oversize", "drop_fcs",
    "drop_address", "drop_protocol", "drop_ip_header", "drop_fragment", "drop_length",
    "drop_port", "drop_udp_checksum", "drop_busy",
};

struct Destination {
    Mac mac = HOST_MAC;
    uint32_t ip = HOST_IP;
    uint16_t port = HOST_PORT;
};

struct RxCycle {
    uint8_t data;
    bool dv;
    bool er;
};

struct TxFrame {
    Bytes bytes;
    uint64_t gap;
    bool error;
};

class Bench {
  public:
    Bench(int argc, char **argv) {
        context->commandArgs(argc, argv);
        dut = std::make_unique<Veth_mac>(context.get());
        dut->local_port = LOCAL_PORT;
        dut->rx_rst = dut->tx_rst = dut->read_rst = dut->source_rst = dut->address_rst = 1;
        run_for(200000);
        dut->rx_rst = dut->tx_rst = dut->read_rst = dut->source_rst = dut->address_rst = 0;
        run_for(100000);
    }

    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Veth_mac> dut;
    std::mt19937 random{12345};

    // receive stimulus
    std::deque<RxCycle> rx_queue;

    void send(const Bytes &frame, int gap = 12, int preamble = 7) {
        for (int i = 0; i < preamble; i++)
            rx_queue.push_back({0x55, true, false});
        rx_queue.push_back({0xD5, true, false});
        for (uint8_t b : frame)
            rx_queue.push_back({b, true, false});
        for (int i = 0; i < gap; i++)
            rx_queue.push_back({0, false, false});
    }

    void send_with_error(const Bytes &frame, size_t at) {
        send(frame);
        size_t index = rx_queue.size() - 12 - frame.size() + at;
        rx_queue[index].er = true;
    }

    void send_raw(const std::vector<RxCycle> &cycles) { rx_queue.insert(rx_queue.end(), cycles.begin(), cycles.end()); }

    // reader on its own clock
    std::deque<Bytes> expected;
    std::set<Bytes> optional;
    std::string delivery_check = "rx good frames intact";
    std::map<Bytes, std::string> dropped;
    std::map<Bytes, Destination> senders;
    Destination reader_sender;
    bool reader_paused = false;
    int reader_state = 0;
    int reader_wait = 0;
    uint32_t reader_length = 0;
    uint32_t reader_words = 0;
    uint32_t reader_issued = 0;
    std::vector<uint32_t> reader_order;
    int reader_pipe[2] = {-1, -1};
    Bytes reader_payload;
    uint64_t delivered = 0;

    // address side, offered as mgmt offers it: one word at a time, held until taken
    bool address_pending = true;
    bool address_transfer = false;
    Mac address_mac = LOCAL_MAC;
    uint32_t address_ip = LOCAL_IP;
    // payloads of delivered frames, recorded instead of matched when set
    std::vector<Bytes> *record = nullptr;

    // transmit side
    std::deque<uint32_t> source_words;
    bool source_transfer = false;
    int source_lost = 0;
    std::vector<TxFrame> tx_frames;
    Bytes tx_current;
    bool tx_active = false;
    bool tx_error = false;
    uint64_t tx_idle = 1000;

    // clocks in picoseconds, drifting apart
    uint64_t now = 0;
    struct Clock {
        uint64_t half;
        uint64_t next;
        bool level;
        uint64_t edges = 0;
    };
    Clock rx_clock{4000, 4000, false};
    Clock tx_clock{4001, 4001, false};
    Clock read_clock{5000, 5000, false};
    Clock address_clock{10000, 10000, false};

    void run_for(uint64_t ps) {
        uint64_t end = now + ps;
        while (now < end)
            step();
    }

    bool quiet() const {
        return rx_queue.empty() && reader_state == 0 && !dut->slot_ready && source_words.empty() &&
               !tx_active && tx_idle > 200;
    }

    // run until the receive stimulus has gone out and the counters settled
    void settle_rx() {
        while (!rx_queue.empty())
            step();
        run_for(2000000);
    }

    // run until every queue has drained, a bench that hangs fails
    void settle(uint64_t limit = 5000000000ull) {
        uint64_t end = now + limit;
        int quiet_steps = 0;
        while (now < end && quiet_steps < 400) {
            step();
            quiet_steps = quiet() ? quiet_steps + 1 : 0;
        }
        check("bench settles", quiet_steps >= 400, "still busy at " + std::to_string(now / 1000) + " ns");
    }

    // assert a domain reset at once and release it just after an edge of its clock
    void pulse_reset(CData &reset, const Clock &clock, uint64_t length) {
        reset = 1;
        run_for(length);
        bool level = clock.level;
        while (!(clock.level && !level)) {
            level = clock.level;
            step();
        }
        reset = 0;
        dut->eval();
    }

    // step to the next rising edge of one clock
    void next_edge(const Clock &clock) {
        bool level = clock.level;
        while (!(clock.level && !level)) {
            level = clock.level;
            step();
        }
    }

    bool step_rx() {
        bool before = rx_clock.level;
        step();
        return !before && rx_clock.level;
    }

    void step() {
        uint64_t t = std::min({rx_clock.next, tx_clock.next, read_clock.next, address_clock.next});
        now = t;
        // the block ram model of the netlist run tells collisions apart by time
        Verilated::threadContextp()->time(now);
        bool rx_rise = false, tx_rise = false, read_rise = false, address_rise = false;
        for (auto [clock, rise] : {std::pair{&rx_clock, &rx_rise}, {&tx_clock, &tx_rise}, {&read_clock, &read_rise},
                                   {&address_clock, &address_rise}})
            if (clock->next == t) {
                clock->level = !clock->level;
                clock->next += clock->half;
                *rise = clock->level;
            }
        dut->rx_clk = rx_clock.level;
        dut->tx_clk = tx_clock.level;
        dut->read_clk = read_clock.level;
        dut->source_clk = read_clock.level;
        dut->address_clk = address_clock.level;
        dut->eval();

        // crossing ticks, one edge in 256 as the top level makes them
        if (rx_rise)
            dut->rx_tick = ++rx_clock.edges % 256 == 0;
        if (tx_rise)
            dut->tx_tick = ++tx_clock.edges % 256 == 0;
        if (read_rise)
            dut->read_tick = dut->source_tick = ++read_clock.edges % 256 == 0;
        if (address_rise)
            dut->address_tick = ++address_clock.edges % 256 == 0;

        if (rx_rise)
            rx_edge();
        if (tx_rise)
            tx_edge();
        if (read_rise) {
            read_edge();
            source_edge();
        }
        if (address_rise)
            address_edge();
        dut->eval();
    }

    void address_edge() {
        if (address_transfer)
            address_pending = false;
        dut->address_valid = address_pending;
        dut->address_mac = address_mac.value();
        dut->address_ip = address_ip;
        dut->eval();
        address_transfer = address_pending && dut->address_ready;
    }

    // a new address once the last one has been taken
    void offer_address(const Mac &mac, uint32_t ip) {
        while (address_pending)
            step();
        address_mac = mac;
        address_ip = ip;
        address_pending = true;
    }

    void rx_edge() {
        RxCycle c{0, false, false};
        if (!rx_queue.empty()) {
            c = rx_queue.front();
            rx_queue.pop_front();
        }
        dut->rxd_rise = c.data & 0xF;
        dut->rxd_fall = c.data >> 4;
        dut->rxctl_rise = c.dv;
        dut->rxctl_fall = c.dv ^ c.er;
        dut->counter_select = counter_request;
    }

    void tx_edge() {
        // monitor
        uint8_t b = uint8_t(dut->txd_fall << 4 | dut->txd_rise);
        bool en = dut->txctl_rise;
        bool er = dut->txctl_rise ^ dut->txctl_fall;
        if (en) {
            if (!tx_active) {
                tx_current.clear();
                tx_error = false;
            }
            tx_current.push_back(b);
            tx_error |= er;
            tx_active = true;
        } else {
            if (tx_active) {
                tx_frames.push_back({tx_current, tx_idle, tx_error});
                tx_idle = 0;
            }
            tx_active = false;
            tx_idle++;
        }

    }

    // payload source on the reader's clock, as in the system
    void source_edge() {
        if (source_transfer && !source_words.empty())
            source_words.pop_front();
        // a held crossing has lost the request, so the source starts again
        if (dut->source_held && !source_words.empty()) {
            source_words.clear();
            source_lost++;
        }
        bool valid = !source_words.empty() && random() % 4 != 0;
        dut->source_valid = valid;
        dut->source_data = valid ? source_words.front() : 0xDEADBEEF;
        dut->eval();
        source_transfer = valid && dut->source_ready;
    }

    // reads return two edges after their address, words are read in a
    // shuffled order with idle cycles between them
    void read_edge() {
        dut->release_slot = 0;
        // a held buffer has lost its frames, so the slot being read is dropped
        if (dut->read_held && reader_state == 1)
            reader_state = 0;
        switch (reader_state) {
        case 0:
            if (dut->slot_ready && !reader_paused) {
                if (reader_wait > 0) {
                    reader_wait--;
                    break;
                }
                reader_length = dut->slot_length;
                reader_sender.mac = mac_of(dut->slot_mac);
                reader_sender.ip = dut->slot_ip;
                reader_sender.port = dut->slot_port;
                reader_words = (reader_length + 3) / 4;
                reader_payload.assign(4 * reader_words, 0);
                reader_order.resize(reader_words);
                for (uint32_t i = 0; i < reader_words; i++)
                    reader_order[i] = i;
                if (random() % 2)
                    std::shuffle(reader_order.begin(), reader_order.end(), random);
                reader_issued = 0;
                reader_pipe[0] = reader_pipe[1] = -1;
                reader_state = 1;
            }
            break;
        case 1: {
            if (reader_pipe[1] >= 0) {
                uint32_t w = dut->read_data;
                for (int i = 0; i < 4; i++)
                    reader_payload[4 * reader_pipe[1] + i] = uint8_t(w >> (24 - 8 * i));
            }
            reader_pipe[1] = reader_pipe[0];
            reader_pipe[0] = -1;
            if (reader_issued < reader_words && random() % 8 != 0) {
                reader_pipe[0] = int(reader_order[reader_issued++]);
                dut->read_address = reader_pipe[0];
            } else
                dut->read_address = random() % 512;
            if (reader_issued == reader_words && reader_pipe[0] < 0 && reader_pipe[1] < 0) {
                reader_payload.resize(reader_length);
                finish_slot();
            }
            break;
        }
        case 2:
            reader_state = 0;
            reader_wait = random() % 3;
            break;
        }
    }

    void finish_slot() {
        dut->release_slot = 1;
        reader_state = 2;
        delivered++;
        if (record) {
            record->push_back(reader_payload);
            return;
        }
        if (optional.erase(reader_payload))
            return;
        if (expected.empty()) {
            auto hit = dropped.find(reader_payload);
            check(hit != dropped.end() ? hit->second : delivery_check, false,
                  "unexpected payload delivered: " + hex(reader_payload));
            return;
        }
        Bytes want = expected.front();
        expected.pop_front();
        if (reader_payload != want) {
            auto hit = dropped.find(reader_payload);
            check(hit != dropped.end() ? hit->second : delivery_check, false,
                  "payload " + hex(reader_payload) + " expected " + hex(want));
        } else
        {
            check(delivery_check, true);
            Destination want = senders.count(reader_payload) ? senders[reader_payload] : Destination{};
            check("rx sender kept",
                  reader_sender.mac == want.mac && reader_sender.ip == want.ip && reader_sender.port == want.port,
                  "sender of a " + std::to_string(reader_payload.size()) + "-byte payload");
        }
    }

    // the counter port is read in the receive clock domain
    int counter_request = 0;

    std::vector<uint16_t> counters() {
        std::vector<uint16_t> c(COUNTERS);
        for (int i = 0; i < COUNTERS; i++) {
            counter_request = i;
            for (int edges = 0; edges < 3;)
                if (step_rx())
                    edges++;
            c[i] = dut->counter_value;
        }
        return c;
    }

    Destination random_destination() {
        Destination d;
        d.mac = mac_of((random() & 1 ? 0x0A0000000000ull : 0x02FF00000000ull) | random());
        d.ip = random();
        d.port = uint16_t(random());
        return d;
    }

    Bytes random_bytes(size_t n) {
        Bytes b(n);
        for (auto &x : b)
            x = uint8_t(random());
        return b;
    }

    Bytes udp(const Bytes &payload, const UdpOptions &o = {}, const Mac &destination = LOCAL_MAC,
              uint32_t destination_ip = LOCAL_IP, uint16_t port = LOCAL_PORT, const Destination &from = {}) {
        return ethernet(destination, from.mac, 0x0800, ipv4_udp(from.ip, destination_ip, from.port, port, payload, o));
    }

    // a good frame from a sender of its own, expected in the ring
    void send_good(const Bytes &payload, const Destination &from, int gap = 12, int preamble = 7) {
        send(udp(payload, {}, LOCAL_MAC, LOCAL_IP, LOCAL_PORT, from), gap, preamble);
        expected.push_back(payload);
        senders[payload] = from;
    }

    void queue_source(const Bytes &payload, uint32_t length, const Destination &to = {}) {
        source_words.push_back(length);
        source_words.push_back(uint32_t(to.mac.value() >> 32));
        source_words.push_back(uint32_t(to.mac.value()));
        source_words.push_back(to.ip);
        source_words.push_back(to.port);
        for (size_t i = 0; i < (length + 3) / 4; i++) {
            uint32_t w = 0;
            for (int k = 0; k < 4; k++)
                w = w << 8 | (4 * i + k < payload.size() ? payload[4 * i + k] : 0);
            source_words.push_back(w);
        }
    }
};

// counter deltas of one scenario against the outcomes it should cause
void expect_counts(Bench &bench, const std::vector<uint16_t> &before, const std::map<int, int> &want,
                   const std::multimap<int, std::string> &names) {
    auto after = bench.counters();
    std::string all;
    for (int i = 0; i < COUNTERS; i++)
        all += " " + std::string(COUNTER_NAMES[i]) + "=" + std::to_string(uint16_t(after[i] - before[i]));
    for (int i = 0; i < COUNTERS; i++) {
        int delta = uint16_t(after[i] - before[i]);
        int expect = want.count(i) ? want.at(i) : 0;
        std::string message = std::string(COUNTER_NAMES[i]) + " moved by " + std::to_string(delta) +
                              ", expected " + std::to_string(expect) + " (" + all + " )";
        auto [first, last] = names.equal_range(i);
        check("rx counters", delta == expect, message);
        for (auto it = first; it != last; ++it)
            check(it->second, delta == expect, message);
    }
}

// strip and check the preamble of one transmitted frame
bool strip_preamble(const TxFrame &t, Bytes &frame, std::string &why) {
    const Bytes &b = t.bytes;
    if (t.error) {
        why = "tx_er asserted";
        return false;
    }
    if (b.size() < 8 || !std::all_of(b.begin(), b.begin() + 7, [](uint8_t x) { return x == 0x55; }) ||
        b[7] != 0xD5) {
        why = "bad preamble " + hex(b, 8);
        return false;
    }
    frame.assign(b.begin() + 8, b.end());
    return true;
}

// decode a payload frame and check every field against the request
struct Request {
    Bytes payload;
    Destination to;
};

void check_payload_frame(const TxFrame &t, const Request &request, int &last_ident) {
    const Bytes &payload = request.payload;
    Bytes f;
    std::string why;
    check("tx preamble", strip_preamble(t, f, why), why);
    check("tx fcs", fcs_good(f), "frame check sequence wrong: " + hex(f, 80));
    size_t want_size = std::max<size_t>(64, 14 + 28 + payload.size() + 4);
    check("tx padding", f.size() == want_size,
          "frame of " + std::to_string(f.size()) + " bytes, expected " + std::to_string(want_size));
    if (f.size() < 46)
        return;
    bool ethernet_ok = Mac{{f[0], f[1], f[2], f[3], f[4], f[5]}} == request.to.mac &&
                       Mac{{f[6], f[7], f[8], f[9], f[10], f[11]}} == LOCAL_MAC && get16(f, 12) == 0x0800;
    check("tx ethernet header", ethernet_ok, hex(f, 14));
    Bytes header(f.begin() + 14, f.begin() + 34);
    int ident = get16(f, 18);
    bool ip_ok = f[14] == 0x45 && get16(f, 16) == 28 + payload.size() && get16(f, 20) == 0x4000 &&
                 f[22] == 64 && f[23] == 17 && get32(f, 26) == LOCAL_IP && get32(f, 30) == request.to.ip &&
                 (last_ident < 0 || ident == ((last_ident + 1) & 0xFFFF));
    check("tx ipv4 header", ip_ok, hex(header));
    check("tx ipv4 checksum", ones_sum(header) == 0xFFFF, hex(header));
    last_ident = ident;
    bool udp_ok = get16(f, 34) == LOCAL_PORT && get16(f, 36) == request.to.port && get16(f, 38) == 8 + payload.size() &&
                  get16(f, 40) == 0;
    check("tx udp header", udp_ok, hex(Bytes(f.begin() + 34, f.begin() + 42)));
    if (f.size() < 46 + payload.size())
        return;
    check("tx payload", Bytes(f.begin() + 42, f.begin() + 42 + payload.size()) == payload,
          "payload of " + std::to_string(payload.size()) + " bytes differs");
    check("tx padding", std::all_of(f.begin() + 42 + payload.size(), f.end() - 4, [](uint8_t x) { return x == 0; }),
          "padding not zero: " + hex(f, 80));
}

}  // namespace

int main(int argc, char **argv) {
    Bench bench(argc, argv);
    auto &random = bench.random;

    // good frames of every word alignment, broadcast and zero checksum too
    {
        auto before = bench.counters();
        int good = 0;
        for (size_t n : {0, 1, 2, 3, 4, 5, 6, 7, 17, 18, 19, 100, 1470, 1472}) {
            bench.send_good(bench.random_bytes(n), bench.random_destination());
            good++;
        }
        Bytes p = bench.random_bytes(33);
        bench.send(bench.udp(p, {}, BROADCAST));
        bench.expected.push_back(p);
        p = bench.random_bytes(40);
        UdpOptions zero;
        zero.zero_udp_checksum = true;
        bench.send(bench.udp(p, zero));
        bench.expected.push_back(p);
        good += 2;

        // a shortened preamble, none at all, and a gap shrunk to five bytes
        for (int preamble : {1, 0, 3}) {
            bench.send_good(bench.random_bytes(100 + preamble), bench.random_destination(), 5, preamble);
            good++;
        }
        bench.settle();
        expect_counts(bench, before, {{FRAMES_GOOD, good}}, {{FRAMES_GOOD, "rx good frames intact"}});
        check("rx good frames intact", bench.expected.empty(), "frames not delivered");
    }

    // every drop reason, each between good frames
    {
        auto before = bench.counters();
        std::map<int, int> want;
        std::multimap<int, std::string> names;
        int good = 0;
        auto good_frame = [&] {
            Bytes p = bench.random_bytes(20 + random() % 200);
            bench.send(bench.udp(p));
            bench.expected.push_back(p);
            good++;
        };
        auto bad = [&](int reason, const std::string &name, const Bytes &frame, const Bytes &payload) {
            bench.send(frame);
            bench.dropped[payload] = name;
            want[reason]++;
            names.insert({reason, name});
            good_frame();
        };
        auto payload = [&] { return bench.random_bytes(24 + random() % 100); };

        Bytes p = payload();
        Bytes f = bench.udp(p);
        f[50] ^= 0x10;
        bad(DROP_FCS, "rx drop bad fcs", f, p);

        p = payload();
        UdpOptions o;
        o.bad_ip_checksum = true;
        bad(DROP_IP_HEADER, "rx drop bad ipv4 checksum", bench.udp(p, o), p);

        p = payload();
        o = {};
        o.ihl = 6;
        bad(DROP_IP_HEADER, "rx drop ipv4 options", bench.udp(p, o), p);

        p = payload();
        o = {};
        o.bad_udp_checksum = true;
        bad(DROP_UDP_CHECKSUM, "rx drop bad udp checksum", bench.udp(p, o), p);

        p = payload();
        bad(DROP_ADDRESS, "rx drop wrong mac", bench.udp(p, {}, OTHER_MAC), p);

        p = payload();
        bad(DROP_PORT, "rx drop wrong port", bench.udp(p, {}, LOCAL_MAC, LOCAL_IP, LOCAL_PORT + 1), p);

        p = payload();
        bad(DROP_PROTOCOL, "rx drop wrong ip", bench.udp(p, {}, LOCAL_MAC, LOCAL_IP ^ 0x100), p);

        p = payload();
        o = {};
        o.protocol = 6;
        bad(DROP_PROTOCOL, "rx drop wrong protocol", bench.udp(p, o), p);

        p = payload();
        bad(DROP_PROTOCOL, "rx drop other ethertype",
            ethernet(LOCAL_MAC, HOST_MAC, 0x86DD, ipv4_udp(HOST_IP, LOCAL_IP, HOST_PORT, LOCAL_PORT, p)), p);

        // a runt is a well-formed datagram left unpadded, 63 bytes with its fcs
        p = bench.random_bytes(17);
        bad(DROP_RUNT, "rx drop runt",
            ethernet(LOCAL_MAC, HOST_MAC, 0x0800, ipv4_udp(HOST_IP, LOCAL_IP, HOST_PORT, LOCAL_PORT, p), false), p);

        p = bench.random_bytes(1473);
        bad(DROP_OVERSIZE, "rx drop oversize", bench.udp(p), p);

        p = bench.random_bytes(3000);
        bad(DROP_OVERSIZE, "rx drop oversize", bench.udp(p), Bytes(p.begin(), p.begin() + 100));

        p = payload();
        o = {};
        o.more_fragments = true;
        bad(DROP_FRAGMENT, "rx drop fragment", bench.udp(p, o), p);

        p = payload();
        o = {};
        o.fragment_offset = 185;
        bad(DROP_FRAGMENT, "rx drop fragment", bench.udp(p, o), p);

        p = payload();
        o = {};
        o.udp_length_delta = 2;
        bad(DROP_LENGTH, "rx drop inconsistent length", bench.udp(p, o), p);

        p = payload();
        o = {};
        o.ip_length_delta = 40;
        o.udp_length_delta = 40;
        bad(DROP_LENGTH, "rx drop inconsistent length", bench.udp(p, o), p);

        p = payload();
        bench.send_with_error(bench.udp(p), 60);
        bench.dropped[p] = "rx drop receive error";
        want[DROP_ERROR]++;
        names.insert({DROP_ERROR, "rx drop receive error"});
        good_frame();

        std::vector<RxCycle> junk;
        for (int i = 0; i < 70; i++)
            junk.push_back({uint8_t(i == 0 ? 0x12 : i), true, false});
        for (int i = 0; i < 12; i++)
            junk.push_back({0, false, false});
        bench.send_raw(junk);
        want[DROP_ERROR]++;
        good_frame();

        p = payload();
        bad(DROP_PROTOCOL, "rx drop arp for another address",
            ethernet(BROADCAST, HOST_MAC, 0x0806, arp_body(1, HOST_MAC, HOST_IP, mac_of(0), LOCAL_IP + 1)), p);

        bench.settle();
        want[FRAMES_GOOD] = good;
        names.insert({FRAMES_GOOD, "rx good frames intact"});
        expect_counts(bench, before, want, names);
        check("rx good frames intact", bench.expected.empty(), "frames not delivered");
        check("tx quiet after drops", bench.tx_frames.empty(), "a dropped frame caused a transmission");
    }

    // back-to-back frames at line rate with the minimum gap
    {
        auto before = bench.counters();
        int good = 0;
        for (int i = 0; i < 60; i++) {
            size_t n = i % 3 == 0 ? 1472 : i % 3 == 1 ? 18 : 1 + random() % 300;
            Bytes p = bench.random_bytes(n);
            bench.send(bench.udp(p), 12);
            bench.expected.push_back(p);
            good++;
        }
        for (int i = 0; i < 100; i++) {
            Bytes p = bench.random_bytes(18);
            bench.send(bench.udp(p), 12);
            bench.expected.push_back(p);
            good++;
        }
        bench.settle();
        expect_counts(bench, before, {{FRAMES_GOOD, good}}, {{FRAMES_GOOD, "rx back-to-back at line rate"}});
        check("rx back-to-back at line rate", bench.expected.empty(), "frames not delivered");
    }

    // a stalled reader fills the ring, later frames are dropped and counted,
    // with the ring left exactly at the limit and one word past it
    for (size_t edge : {736, 740, 0}) {
        std::vector<size_t> sizes;
        if (edge)
            sizes = {1472, 1472, 1472, 1472, edge, 100, 100};
        else
            for (int i = 0; i < 8; i++)
                sizes.push_back(1300 + 20 * i);
        auto before = bench.counters();
        bench.reader_paused = true;
        int used = 0, accepted = 0, refused = 0;
        bool at_limit = false;
        for (size_t n : sizes) {
            Bytes p = bench.random_bytes(n);
            bench.send(bench.udp(p));
            // a frame is taken while the ring has room for the largest one
            at_limit |= used == RING_WORDS - LARGEST_FRAME_WORDS;
            if (used <= RING_WORDS - LARGEST_FRAME_WORDS) {
                used += HEADER_WORDS + (p.size() + 3) / 4;
                bench.expected.push_back(p);
                accepted++;
            } else {
                bench.dropped[p] = "rx buffer full";
                refused++;
            }
        }
        bench.run_for(200000000);
        bench.reader_paused = false;
        bench.settle();
        Bytes p = bench.random_bytes(500);
        bench.send(bench.udp(p));
        bench.expected.push_back(p);
        accepted++;
        bench.settle();
        expect_counts(bench, before, {{FRAMES_GOOD, accepted}, {DROP_BUSY, refused}},
                      {{FRAMES_GOOD, "rx buffer full"}, {DROP_BUSY, "rx buffer full"}});
        check("rx buffer full", bench.expected.empty() && refused > 0 && (edge != 736 || at_limit),
              "frames not delivered, or the limit not reached");
    }

    // arp request answered
    {
        auto before = bench.counters();
        bench.tx_frames.clear();
        Mac asker = mac_of(0x0C0FFEE00001ull);
        uint32_t asker_ip = 0xC0A80177;
        bench.send(ethernet(BROADCAST, asker, 0x0806, arp_body(1, asker, asker_ip, mac_of(0), LOCAL_IP)));
        bench.settle();
        expect_counts(bench, before, {{ARP_ANSWERED, 1}}, {{ARP_ANSWERED, "arp reply"}});
        check("arp reply", bench.tx_frames.size() == 1, "replies sent: " + std::to_string(bench.tx_frames.size()));
        if (bench.tx_frames.size() == 1) {
            Bytes f;
            std::string why;
            bool ok = strip_preamble(bench.tx_frames[0], f, why);
            Bytes want = ethernet(asker, LOCAL_MAC, 0x0806, arp_body(2, LOCAL_MAC, LOCAL_IP, asker, asker_ip));
            check("arp reply", ok && f == want, why + " got " + hex(f, 80) + " expected " + hex(want, 80));
        }
    }

    // a request that arrives while the reply to the one before still waits
    // behind a long payload frame is dropped and counted
    {
        auto before = bench.counters();
        bench.tx_frames.clear();
        std::vector<Request> payloads;
        for (int i = 0; i < 2; i++) {
            payloads.push_back({bench.random_bytes(1472), bench.random_destination()});
            bench.queue_source(payloads.back().payload, 1472, payloads.back().to);
        }
        bench.run_for(8000000);
        Mac asker = mac_of(0x0C0FFEE00002ull);
        for (int i = 0; i < 2; i++)
            bench.send(ethernet(BROADCAST, asker, 0x0806, arp_body(1, asker, 0xC0A80178, mac_of(0), LOCAL_IP)));
        bench.settle();
        expect_counts(bench, before, {{ARP_ANSWERED, 1}, {DROP_BUSY, 1}},
                      {{ARP_ANSWERED, "arp reply pending"}, {DROP_BUSY, "arp reply pending"}});
        int replies = 0;
        size_t next = 0;
        int ident = -1;
        for (auto &t : bench.tx_frames) {
            Bytes f;
            std::string why;
            strip_preamble(t, f, why);
            if (f.size() > 13 && get16(f, 12) == 0x0806)
                replies++;
            else if (next < payloads.size())
                check_payload_frame(t, payloads[next++], ident);
        }
        check("arp reply pending", replies == 1 && next == payloads.size(),
              std::to_string(replies) + " replies and " + std::to_string(next) + " payload frames");
    }

    // transmitted frames of every length decode back, a bad length is refused
    int last_ident = -1;
    {
        bench.tx_frames.clear();
        std::vector<Request> payloads;
        check("tx length refused", !bench.dut->tx_length_error, "length error set before any bad length");
        uint16_t sent = bench.dut->tx_frames;
        for (size_t n : {0, 1, 2, 3, 4, 5, 17, 18, 19, 20, 46, 100, 1000, 1470, 1472}) {
            payloads.push_back({bench.random_bytes(n), bench.random_destination()});
            bench.queue_source(payloads.back().payload, n, payloads.back().to);
            if (n == 100)
                bench.queue_source(bench.random_bytes(1473), 1473);
        }
        bench.settle();
        check("tx length refused", bench.dut->tx_length_error, "length error not flagged");
        check("tx frame counter", uint16_t(bench.dut->tx_frames - sent) == payloads.size(),
              "frame counter moved by " + std::to_string(uint16_t(bench.dut->tx_frames - sent)));
        check("tx length refused", bench.tx_frames.size() == payloads.size(),
              "frames sent: " + std::to_string(bench.tx_frames.size()));
        for (size_t i = 0; i < std::min(payloads.size(), bench.tx_frames.size()); i++) {
            check_payload_frame(bench.tx_frames[i], payloads[i], last_ident);
            if (i > 0)
                check("tx gap", bench.tx_frames[i].gap >= 12, "gap of " + std::to_string(bench.tx_frames[i].gap));
        }
    }

    // with the source ahead of the line, frames leave with exactly the minimum gap
    {
        bench.tx_frames.clear();
        std::vector<Request> payloads;
        for (int i = 0; i < 50; i++) {
            size_t n = i < 20 ? 1472 : 18;
            payloads.push_back({bench.random_bytes(n), bench.random_destination()});
            bench.queue_source(payloads.back().payload, n, payloads.back().to);
        }
        bench.settle();
        check("tx back-to-back at line rate", bench.tx_frames.size() == payloads.size(),
              "frames sent: " + std::to_string(bench.tx_frames.size()));
        for (size_t i = 0; i < std::min(payloads.size(), bench.tx_frames.size()); i++) {
            check_payload_frame(bench.tx_frames[i], payloads[i], last_ident);
            if (i > 0) {
                check("tx gap", bench.tx_frames[i].gap >= 12, "gap of " + std::to_string(bench.tx_frames[i].gap));
                check("tx back-to-back at line rate", bench.tx_frames[i].gap == 12,
                      "frame " + std::to_string(i) + " gap of " + std::to_string(bench.tx_frames[i].gap));
            }
        }
    }

    // an arp request in the middle of payload traffic
    {
        bench.tx_frames.clear();
        std::vector<Request> payloads;
        for (int i = 0; i < 8; i++) {
            payloads.push_back({bench.random_bytes(1000), bench.random_destination()});
            bench.queue_source(payloads.back().payload, 1000, payloads.back().to);
        }
        Mac asker = mac_of(0x0C0FFEE00003ull);
        bench.run_for(20000000);
        bench.send(ethernet(BROADCAST, asker, 0x0806, arp_body(1, asker, 0xC0A80179, mac_of(0), LOCAL_IP)));
        bench.settle();
        Bytes want = ethernet(asker, LOCAL_MAC, 0x0806, arp_body(2, LOCAL_MAC, LOCAL_IP, asker, 0xC0A80179));
        size_t next = 0;
        int replies = 0;
        for (auto &t : bench.tx_frames) {
            Bytes f;
            std::string why;
            strip_preamble(t, f, why);
            if (f.size() > 13 && get16(f, 12) == 0x0806) {
                check("arp reply between payload frames", f == want, hex(f, 80));
                replies++;
            } else if (next < payloads.size())
                check_payload_frame(t, payloads[next++], last_ident);
            check("tx gap", t.gap >= 12, "gap of " + std::to_string(t.gap));
        }
        check("arp reply between payload frames", replies == 1 && next == payloads.size(),
              std::to_string(replies) + " replies and " + std::to_string(next) + " payload frames");
    }

    // the address changes 40 times while short frames pass both ways. Each received frame carries the MAC
    // address of one side and the IPv4 address of the other, so only a copy taken inside a frame can pass
    // it, and each sent frame must carry one whole address with its checksum.
    {
        const Mac NEW_MAC = mac_of(0x02AA000000FEull);
        const uint32_t NEW_IP = 0xC0A801FE;
        std::vector<Bytes> got;
        std::set<Bytes> crossed;
        bench.record = &got;
        bench.tx_frames.clear();
        bool fresh = false;
        for (int round = 0; round < 40; round++) {
            for (int i = 0; i < 8; i++) {
                Bytes p = bench.random_bytes(18 + random() % 20);
                bool old_mac = i % 2 == 0;
                bench.send(bench.udp(p, {}, old_mac ? LOCAL_MAC : NEW_MAC, old_mac ? NEW_IP : LOCAL_IP));
                crossed.insert(p);
            }
            for (int i = 0; i < 2; i++) {
                Bytes payload = bench.random_bytes(18 + random() % 40);
                bench.queue_source(payload, uint32_t(payload.size()), bench.random_destination());
            }
            bench.run_for(8000 * (random() % 400));
            fresh = !fresh;
            bench.offer_address(fresh ? NEW_MAC : LOCAL_MAC, fresh ? NEW_IP : LOCAL_IP);
        }
        bench.offer_address(LOCAL_MAC, LOCAL_IP);
        bench.settle();
        bool none = std::none_of(got.begin(), got.end(), [&](const Bytes &p) { return crossed.count(p) != 0; });
        check("address taken between frames", none, "a frame with the MAC and IPv4 addresses of different sides taken");
        int whole = 0, with_new = 0;
        for (const TxFrame &t : bench.tx_frames) {
            Bytes f;
            std::string why;
            if (!strip_preamble(t, f, why) || f.size() < 46)
                continue;
            Mac source{{f[6], f[7], f[8], f[9], f[10], f[11]}};
            uint32_t ip = get32(f, 26);
            bool one = (source == LOCAL_MAC && ip == LOCAL_IP) || (source == NEW_MAC && ip == NEW_IP);
            whole += one && ones_sum(Bytes(f.begin() + 14, f.begin() + 34)) == 0xFFFF && fcs_good(f);
            with_new += source == NEW_MAC;
        }
        check("address taken between frames", whole == int(bench.tx_frames.size()) && with_new > 0
              && with_new < whole, std::to_string(bench.tx_frames.size() - whole) + " frames with a mixed address of "
              + std::to_string(bench.tx_frames.size()) + ", " + std::to_string(with_new) + " with the new one");
        bench.record = nullptr;
        bench.tx_frames.clear();

        // frames to the address in force are taken again
        auto before = bench.counters();
        Bytes p = bench.random_bytes(100);
        bench.send(bench.udp(p));
        bench.expected.push_back(p);
        bench.settle();
        expect_counts(bench, before, {{FRAMES_GOOD, 1}}, {{FRAMES_GOOD, "address taken between frames"}});
    }

    // a reset of the receive domain in mid-frame, with frames held in the ring
    {
        bench.delivery_check = "reset rx alone";
        bench.reader_paused = true;
        std::vector<Bytes> held;
        for (int i = 0; i < 3; i++) {
            held.push_back(bench.random_bytes(300));
            bench.send(bench.udp(held.back()));
        }
        Bytes cut = bench.random_bytes(900);
        bench.send(bench.udp(cut));
        while (bench.rx_queue.size() > 500)
            bench.step();
        for (auto &p : held)
            bench.dropped[p] = "reset rx alone";
        bench.dropped[cut] = "reset rx alone";
        bench.expected.clear();
        bench.pulse_reset(bench.dut->rx_rst, bench.rx_clock, 100000);
        // the rest of the cut frame still arrives, and a frame starts in the
        // first cycle after it, which may find the buffer still held
        Bytes first = bench.random_bytes(64);
        bench.send(bench.udp(first), 12, 7);
        bench.optional.insert(first);
        bench.run_for(20000000);
        bench.reader_paused = false;
        auto before = bench.counters();
        Bytes later = bench.random_bytes(700);
        bench.send(bench.udp(later));
        bench.expected.push_back(later);
        bench.settle();
        expect_counts(bench, before, {{FRAMES_GOOD, 1}}, {{FRAMES_GOOD, "reset rx alone"}});
        check("reset rx alone", bench.expected.empty(), "frame after the reset not delivered");
        bench.optional.clear();
        bench.delivery_check = "rx good frames intact";
    }

    // a reset of the reading domain with frames held and one in flight, and a
    // release in the first cycle after it
    {
        bench.delivery_check = "reset read alone";
        bench.reader_paused = true;
        for (int i = 0; i < 3; i++) {
            Bytes p = bench.random_bytes(200);
            bench.send(bench.udp(p));
            bench.dropped[p] = "reset read alone";
        }
        bench.settle_rx();
        auto before = bench.counters();
        Bytes flight = bench.random_bytes(1400);
        bench.send(bench.udp(flight));
        bench.dropped[flight] = "reset read alone";
        while (bench.rx_queue.size() > 700)
            bench.step();
        bench.dut->release_slot = 1;
        bench.pulse_reset(bench.dut->read_rst, bench.read_clock, 100000);
        bench.next_edge(bench.read_clock);
        check("reset read alone", !bench.dut->slot_ready, "a slot is offered in the first cycle after reset");
        bench.dut->release_slot = 0;
        bench.reader_paused = false;
        bench.settle();
        expect_counts(bench, before, {{DROP_BUSY, 1}}, {{DROP_BUSY, "reset read alone"}, {FRAMES_GOOD, "reset read alone"}});
        before = bench.counters();
        Bytes p = bench.random_bytes(500);
        bench.send(bench.udp(p));
        bench.expected.push_back(p);
        bench.settle();
        expect_counts(bench, before, {{FRAMES_GOOD, 1}}, {{FRAMES_GOOD, "reset read alone"}});
        check("reset read alone", bench.expected.empty(), "frame after the reset not delivered");
        bench.delivery_check = "rx good frames intact";
    }

    // a reset of the transmit domain in mid-frame loses the queued requests
    {
        bench.tx_frames.clear();
        for (int i = 0; i < 3; i++)
            bench.queue_source(bench.random_bytes(1400), 1400, bench.random_destination());
        bench.run_for(9000000);
        check("reset tx alone", bench.tx_active, "no frame on the wire when the reset came");
        bench.pulse_reset(bench.dut->tx_rst, bench.tx_clock, 100000);
        check("reset tx alone", !bench.dut->txctl_rise, "transmit enable in the first cycle after reset");
        bench.settle();
        size_t cut = bench.tx_frames.size();
        std::vector<Request> payloads;
        for (int i = 0; i < 3; i++) {
            payloads.push_back({bench.random_bytes(200 + 300 * i), bench.random_destination()});
            bench.queue_source(payloads.back().payload, payloads.back().payload.size(), payloads.back().to);
        }
        bench.settle();
        check("reset tx alone", bench.tx_frames.size() == cut + payloads.size(),
              std::to_string(bench.tx_frames.size() - cut) + " frames after the reset");
        int ident = -1;
        for (size_t i = cut; i < bench.tx_frames.size() && i - cut < payloads.size(); i++)
            check_payload_frame(bench.tx_frames[i], payloads[i - cut], ident);
    }

    // a reset of the source domain in mid-request, and a word offered in the first cycle after it
    {
        bench.tx_frames.clear();
        bench.queue_source(bench.random_bytes(1400), 1400, bench.random_destination());
        bench.run_for(1000000);
        int lost = bench.source_lost;
        bench.pulse_reset(bench.dut->source_rst, bench.read_clock, 100000);
        bench.next_edge(bench.read_clock);
        bench.dut->source_valid = 1;
        bench.dut->eval();
        check("reset source alone", !bench.dut->source_ready, "a word is taken in the first cycle after reset");
        bench.dut->source_valid = 0;
        bench.settle();
        check("reset source alone", bench.source_lost == lost + 1, "the request in flight was not lost");
        check("reset source alone", bench.tx_frames.empty(), "a part of the lost request was sent");
        std::vector<Request> payloads;
        for (int i = 0; i < 2; i++) {
            payloads.push_back({bench.random_bytes(100 + 500 * i), bench.random_destination()});
            bench.queue_source(payloads.back().payload, payloads.back().payload.size(), payloads.back().to);
        }
        bench.settle();
        check("reset source alone", bench.tx_frames.size() == payloads.size(),
              std::to_string(bench.tx_frames.size()) + " frames after the reset");
        int ident = -1;
        for (size_t i = 0; i < bench.tx_frames.size() && i < payloads.size(); i++)
            check_payload_frame(bench.tx_frames[i], payloads[i], ident);
    }

    bench.dut->final();
    return report({
        "rx good frames intact", "rx drop bad fcs", "rx drop bad ipv4 checksum", "rx drop ipv4 options",
        "rx drop bad udp checksum", "rx drop wrong mac", "rx drop wrong port", "rx drop wrong ip",
        "rx drop wrong protocol", "rx drop other ethertype", "rx drop runt", "rx drop oversize",
        "rx drop fragment", "rx drop inconsistent length", "rx drop receive error",
        "rx drop arp for another address", "rx sender kept", "rx back-to-back at line rate", "rx buffer full", "rx counters",
        "arp reply", "arp reply pending", "arp reply between payload frames", "tx preamble", "tx fcs",
        "tx padding", "tx ethernet header", "tx ipv4 header", "tx ipv4 checksum", "tx udp header", "tx payload",
        "tx gap", "tx length refused", "tx frame counter", "tx back-to-back at line rate", "tx quiet after drops", "bench settles", "reset rx alone", "reset read alone", "reset tx alone",
        "reset source alone", "address taken between frames",
    });
}
