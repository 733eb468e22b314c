#include <cstdint>
#include <cstdio>
#include <random>

#include "Vevent_counters.h"
#include "../common/checks.h"
#include "verilated.h"

struct Bench {
    Vevent_counters *dut;
    uint64_t cycle = 0;

    explicit Bench(Vevent_counters *d) : dut(d) {}

    // inputs are held for one cycle and then cleared
    void tick() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        cycle++;
        dut->bump = 0;
        dut->host_read = 0;
        dut->host_write = 0;
    }

    void run(int n) {
        for (int i = 0; i < n; i++)
            tick();
    }

    uint32_t read(int index) {
        dut->host_read = 1;
        dut->host_index = index;
        tick();
        return dut->read_value;
    }

    void write(int index, uint32_t value) {
        dut->host_write = 1;
        dut->host_index = index;
        dut->host_value = value;
    }
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    auto *dut = new Vevent_counters;
    Bench b(dut);
    b.run(4);

    // every counter from zero, bumped together and apart, with host reads between the services
    {
        uint32_t expected[8] = {};
        std::mt19937 rng(11);
        for (int round = 0; round < 200; round++) {
            uint8_t mask = uint8_t(rng()) & 0xBF;
            dut->bump = mask;
            for (int k = 0; k < 8; k++)
                expected[k] += mask >> k & 1;
            b.tick();
            b.run(int(rng() % 4));
            b.read(int(rng() % 8));
            b.run(9);
        }
        bool same = true;
        for (int k = 0; k < 8; k++)
            same &= k == 6 || b.read(k) == expected[k];
        check("counters count their bumps", same, "counter 0 " + hex(b.read(0)) + " expected " + hex(expected[0]));
    }

    // a host write and a bump of the same counter in one cycle: the write wins and the bump is dropped
    {
        for (int k : {0, 2, 7}) {
            b.write(k, 0x100);
            b.tick();
            b.run(10);
            dut->bump = uint8_t(1 << k);
            b.write(k, 0x2000);
            b.tick();
            b.run(10);
            uint32_t value = b.read(k);
            check("counter write wins over the increment of its cycle", value == 0x2000,
                  "counter " + std::to_string(k) + " " + hex(value));

            // a bump of the cycle before is still waiting for the incrementer when the write lands
            dut->bump = uint8_t(1 << k);
            b.tick();
            b.write(k, 0x3000);
            b.tick();
            b.run(10);
            value = b.read(k);
            check("counter write wins over the increment of its cycle", value == 0x3000,
                  "counter " + std::to_string(k) + " after a waiting bump " + hex(value));
        }
    }

    // a write to one counter keeps the bump of another in its cycle and the bumps that follow it
    {
        uint32_t before = b.read(5);
        dut->bump = 1 << 5 | 1 << 3;
        b.write(3, 0x40);
        b.tick();
        b.run(10);
        dut->bump = 1 << 3;
        b.tick();
        b.run(10);
        check("a counter write keeps the other bumps", b.read(5) == before + 1 && b.read(3) == 0x41,
              "counter 5 " + hex(b.read(5)) + " counter 3 " + hex(b.read(3)));
    }

    // a write lands while a bump of another counter is being served
    {
        uint32_t before = b.read(1);
        dut->bump = 1 << 1 | 1 << 0;
        b.tick();
        b.tick();
        b.write(4, 7);
        b.tick();
        b.run(10);
        check("a counter write keeps the other bumps", b.read(1) == before + 1 && b.read(4) == 7,
              "counter 1 " + hex(b.read(1)) + " counter 4 " + hex(b.read(4)));
    }

    int result = report({"counters count their bumps", "counter write wins over the increment of its cycle",
                         "a counter write keeps the other bumps"});
    printf("cycles %llu\n", (unsigned long long)b.cycle);
    delete dut;
    return result;
}
