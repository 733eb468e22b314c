#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace perf {

struct Params {
    double coreMHz = 90.0;
    double sdramMHz = 100.0;
    double ethernetMHz = 125.0;

    int pipelineLatency = 50;
    int fifoDepth = 16;
    int nearlyFull = 12;
    int credits = 96;
    int queueReady = 3;
    int creditReturn = 2;
    int takeCycles = 6;
    int tags = 4;
    int claimDelay = 3;
    int slots = 128;
    int homeRing = 8;
    int farPool = 2048;
    int crossing = 3;

    // sdram part in cycles at sdramMHz, all assumed
    int casLatency = 3;
    int rcd = 2;
    int rp = 2;
    int ras = 5;
    int rc = 7;
    int wr = 2;
    int rrd = 2;
    int rfc = 7;
    double refreshUs = 64000.0 / 8192.0;

    int recordsPerFrame = 121;
    int frameHeader = 12;
    int headerBytes = 538;
    int statusBytes = 22;
    int rxBufferFrames = 4;
    int txBufferFrames = 2;

    bool filterStages = true;
    bool naiveReload = false;
    bool earlyFree = false;
    double requireUse = 0.0;
    double requireStepMs = 0.0;
    bool planes = true;
};

struct Atom {
    int id;
    int64_t position[3];
    int type;
    int charge;
    int cell;
};

struct System {
    int grid[3] = {0, 0, 0};
    int64_t edge[3] = {0, 0, 0};
    int64_t rc2 = 0;
    std::vector<Atom> atoms;
    std::vector<int> first;
    std::vector<int> count;
    std::vector<uint8_t> codes;
    std::vector<uint8_t> farLength;
    std::vector<uint32_t> farPointer;
    std::vector<std::vector<std::pair<int, int>>> far;
    int mismatched = 0;

    int cells() const { return grid[0] * grid[1] * grid[2]; }
};

// empty string on success, otherwise the reason the file or step is refused
std::string loadSystem(const std::string& path, System& system);

int codeIndex(int offset);

// class of a pair seen from the home atom: 0 normal, 1 excluded, 2 scaled 1-4
int pairClass(const System& system, int home, int partner);

int simulate(const System& system, const Params& params, const std::string& name);

// sdram word address: column [8:0], bank [10:9], row [23:11]
constexpr uint32_t positionBase = 0x000000;
constexpr uint32_t finalBase = 0x018000;
constexpr uint32_t partialBase = 0x030000;
constexpr uint32_t staticBase = 0x040000;
constexpr uint32_t farBase = 0x080000;

struct Access {
    bool write;
    uint32_t address;
    int length;
};

enum Source { sourceReceive, sourceStreamer, sourceHome, sourceWriter, sourceTransmit, sourceCount };

struct Job {
    int source = 0;
    std::vector<Access> accesses;
    size_t taken = 0;
    size_t completed = 0;
    int64_t lastData = 0;
    std::function<void(int64_t)> done;

    void add(bool write, uint32_t address, int length);
};

class Sdram {
public:
    explicit Sdram(const Params& params);

    void submit(Job* job);
    void cycle(int64_t now);

    int64_t busyCycles = 0;
    int64_t dataCycles = 0;
    int64_t activates = 0;
    int64_t refreshes = 0;
    int64_t words[sourceCount] = {};
    int64_t accesses[sourceCount] = {};

private:
    struct Bank {
        int row = -1;
        int64_t activated = -1000;
        int64_t precharged = -1000;
        int64_t readEnd = -1000;
        int64_t writeEnd = -1000;
    };

    struct Slot {
        bool valid = false;
        Job* job = nullptr;
        bool write = false;
        uint32_t address = 0;
        int remaining = 0;
        int bank = 0;
        int row = 0;
    };

    bool pick(Slot& slot);
    bool step(Slot& slot, int64_t now, bool transfer);
    bool prechargeAll(int64_t now);

    const Params& params;
    Bank banks[4];
    Slot current;
    Slot next;
    std::deque<Job*> queues[sourceCount];
    std::vector<Job*> inFlight;
    int lastSource = sourceCount - 1;
    int64_t busFree = 0;
    bool busRead = false;
    int64_t lastActivate = -1000;
    double refreshDue = 0;
    int refreshPending = 0;
    int64_t refreshEnd = -1;
};

}
