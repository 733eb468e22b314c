#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <queue>
#include <stdexcept>

#include "perf.h"

namespace perf {

namespace {

constexpr int entries = 14;
constexpr int lanes = 8;
constexpr int groupCount = 3;

// filter stage delays after the sequencer cycle of a row or marker
constexpr int reserveDelay = 1;
constexpr int earlyReleaseDelay = 5;
constexpr int lateReleaseDelay = 6;
constexpr int pushDelay = 6;
constexpr int stageSlots = 8;

// coarse filter bound, as FILTER_SHIFT and FILTER_DROP of the bit-exact model
constexpr int filterShift = 16;
constexpr int filterBits = 24 - filterShift;
constexpr int filterDrop = 9;
constexpr int filterScale = 2 * filterShift - 30;

const int halfShell[entries][3] = {
    {0, 0, 0},
    {1, 0, 0}, {-1, 1, 0}, {0, 1, 0}, {1, 1, 0},
    {-1, -1, 1}, {0, -1, 1}, {1, -1, 1},
    {-1, 0, 1}, {0, 0, 1}, {1, 0, 1},
    {-1, 1, 1}, {0, 1, 1}, {1, 1, 1},
};

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

enum Kind { kindNormal, kindA, kindB };
enum State { stateWaiting, stateLoading, stateValid, stateRetired, stateRead, stateFreed };

struct Residence {
    int cell = 0;
    Kind kind = kindNormal;
    int lastUse = -1;
    int slot = -1;
    State state = stateWaiting;
    bool coreValid = false;
};

struct Use {
    int cell;
    int64_t shift[3];
    int residence;
};

enum EntryKind : uint8_t { entryPair, entryEnd, entryDrain };

struct Entry {
    EntryKind kind;
    uint8_t lane;
    bool write;
    uint8_t tag;
    int home;
};

struct Fifo {
    std::vector<Entry> ring;
    int head = 0;
    int size = 0;

    bool full() const { return size == static_cast<int>(ring.size()); }
    const Entry& front() const { return ring[head]; }
    void push(const Entry& entry)
    {
        ring[(head + size) % ring.size()] = entry;
        size++;
    }
    void pop()
    {
        head = (head + 1) % ring.size();
        size--;
    }
};

enum FlightKind : uint8_t { flightBeat, flightEnd, flightDrain };

struct Flight {
    int64_t stage;
    FlightKind kind;
    uint8_t lane;
    bool write;
    uint8_t tag;
};

enum AccumulatorState { accumulatorFree, accumulatorOpen, accumulatorClosed, accumulatorAdding };

struct Accumulator {
    AccumulatorState state = accumulatorFree;
    int lane = 0;
    int64_t loadableFrom = 0;
    int64_t claimableFrom = 0;
};

struct Update {
    uint8_t lane;
    int64_t ready;
};

struct StageSlot {
    uint8_t reserve[lanes] = {};
    uint8_t release[lanes] = {};
    uint8_t popping[lanes] = {};
    bool push[lanes] = {};
    Entry entry[lanes];
};

struct Group {
    bool active = false;
    int64_t activeFrom = 0;
    bool finished = false;
    int atom = -1;
    int tag = -1;
    int rowsSeen = 0;
    int pointer = 0;
    int markers[4] = {0, 0, 0, 0};
    int drainMarkers = 0;
    Fifo fifos[lanes];

    // filter lane counts and registered flags
    int committed[lanes] = {};
    bool block = false;
    bool nearly[lanes] = {};
    StageSlot stages[stageSlots];
};

struct RowRef {
    int entry;
    int row;
};

struct Event {
    int64_t time;
    int64_t order;
    std::function<void()> action;
    bool operator>(const Event& other) const
    {
        return time != other.time ? time > other.time : order > other.order;
    }
};

struct PlaneFigures {
    int64_t start = -1;
    int64_t end = -1;
    int64_t advance = 0;
    int64_t claim = 0;
    int64_t fifoFull = 0;
    int64_t waitWindow = 0;
    int64_t waitHome = 0;
    int64_t tagWait = 0;
    int64_t drain = 0;
    int64_t drainWait = 0;
    int64_t pairs = 0;
    int64_t issuedInSpan = 0;
};

class Engine {
public:
    Engine(const System& system, const Params& params);
    void run();
    int report(const std::string& name);

private:
    void buildSweep();
    void countPairs();
    bool passes(const Atom& home, const Atom& partner, const int64_t shift[3]) const;
    bool axisFar(const Atom& home, const Atom& partner, const int64_t shift[3]) const;
    bool inRangePair(const Atom& home, const Atom& partner, const int64_t shift[3]) const;

    void at(int64_t time, std::function<void()> action);
    int64_t coreTime() const { return coreNow * corePeriod; }
    int64_t sdramTime() const { return sdramNow * sdramPeriod; }

    // ethernet
    void scheduleFrames();
    void frameWritten(int frame);
    void transmitKick(int64_t time);

    // sdram domain
    void sdramCycle();
    void streamer();
    void startLoad(int index);
    void homeGatherer();
    void transmitReader();
    void submit(Job* job);

    // core domain
    void coreCycle();
    void cacheInput();
    void cacheCompletions();
    void cacheDrain();
    void laneEngines();
    void readoutDone(int index);
    void arbiters();
    void sequencer();
    void sequence(PlaneFigures& plane);
    bool claim(int group);
    void freeHome(int cell);
    void filterRow(int group, const RowRef& row);
    void filterStages();
    void pushMarkers(int group, const Entry& marker);
    void popped(int group, int lane);
    bool groupFull(int group) const;
    bool anyFull() const;
    bool groupBlocked(int group) const;
    bool issueBlocked() const;
    bool drainBlocked() const;
    void pushDrain(PlaneFigures& plane);

    const System& system;
    const Params& params;
    Sdram sdram;
    int cells;
    int planeCells;

    int64_t corePeriod;
    int64_t sdramPeriod;
    int64_t bytePeriod;
    int64_t coreNow = 0;
    int64_t sdramNow = 0;
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
    int64_t eventOrder = 0;

    // sweep geometry
    std::vector<Use> uses;
    std::vector<Residence> residences;
    std::vector<int> firstResidence;
    std::vector<int> needOrder;
    size_t needHead = 0;
    std::vector<std::vector<int>> retiring;

    // direct counts
    int64_t candidates = 0;
    int64_t filterPassed = 0;
    int64_t inRange = 0;

    // receive
    struct Frame {
        int first;
        int records;
        int64_t wireBytes;
    };
    std::vector<Frame> inFrames;
    std::vector<bool> frameDone;
    int firstMissing = 0;
    int framesPending = 0;
    int framesPendingMax = 0;
    int64_t receiveEnd = 0;

    // streamer and slots
    std::vector<int> freeSlots;
    int slotsUsed = 0;
    int slotsUsedMax = 0;
    int loadsInFlight = 0;
    int64_t loads = 0;
    std::vector<bool> partialWritten;

    // home store
    int homeNext = 0;
    int homeFreed = 0;
    int homeJobs = 0;
    int farInRing = 0;
    std::vector<bool> homeValid;

    // transmit
    std::vector<Frame> outFrames;
    std::vector<int> finalRecords;
    std::vector<bool> frameRead;
    int transmitBuffered = 0;
    std::deque<int> transmitQueue;
    int64_t linkFree = 0;
    int framesSent = 0;
    int64_t transmitStart = -1;
    int64_t stepEnd = -1;

    // filter groups and pipelines
    std::vector<Group> groups;
    std::deque<Flight> pipes[groupCount];
    int credits[groupCount];

    // force cache
    std::deque<Update> queues[groupCount];
    int queued[groupCount] = {0, 0, 0};
    std::deque<std::pair<int64_t, int>> creditBack;
    std::deque<std::pair<int64_t, int>> writes;
    std::deque<std::pair<int64_t, int>> addsDone;
    std::deque<std::pair<int64_t, int>> preloadsDone;
    Accumulator accumulators[groupCount][4];
    int lastGranted[lanes] = {};
    bool wideValid = false;
    int wideLane = 0;
    int wideGroup = 0;
    int wideTag = 0;
    int wideResidence = -1;
    bool beatWrite[groupCount] = {};
    std::deque<std::pair<int, int>> preloads;
    std::vector<int> preloadsLeft;
    bool drainActive = false;
    int drainHome = -1;
    bool seen[groupCount] = {};
    int ahead[groupCount] = {};
    unsigned homePending[groupCount] = {};
    int64_t drainFreeAt = 0;
    std::deque<int> readoutRequests;
    int readoutResidence = -1;
    int readoutAtom = 0;
    int64_t nextTake = 0;
    size_t readoutBacklogMax = 0;
    int lastRowRetirements = 0;
    int finalDrainRetirements = 0;
    int64_t finalDrainDone = -1;
    int64_t lastTake = -1;
    int committedMax = 0;

    // sequencer
    int home = 0;
    bool running = false;
    std::vector<RowRef> revolution;
    int position = 0;
    int nextAtom = 0;
    int claimExtra = 0;
    int64_t lastClaim = -10;

    // figures
    std::vector<PlaneFigures> planes;
    int64_t issued = 0;
    int64_t idle[4] = {};
    int sequencerState = 0;
    int64_t creditStalls = 0;
    int64_t idleGroupCycles = 0;
    int64_t engineConflicts = 0;
    int64_t headWait = 0;
    int64_t firstStream = -1;
    int64_t lastIssue = -1;
    int64_t pushed = 0;
    int64_t lastProgress = 0;
};

Engine::Engine(const System& system, const Params& params)
    : system(system), params(params), sdram(params)
{
    cells = system.cells();
    planeCells = system.grid[0] * system.grid[1];
    corePeriod = std::llround(1e9 / params.coreMHz);
    sdramPeriod = std::llround(1e9 / params.sdramMHz);
    bytePeriod = std::llround(1e9 / params.ethernetMHz);

    groups.resize(groupCount);
    for (Group& group : groups)
        for (Fifo& fifo : group.fifos)
            fifo.ring.resize(params.fifoDepth);
    for (int g = 0; g < groupCount; g++)
        credits[g] = params.credits;
    homeValid.assign(cells, false);
    partialWritten.assign(cells, false);
    planes.resize(system.grid[2]);
    for (int slot = params.slots - 1; slot >= 0; slot--)
        freeSlots.push_back(slot);

    buildSweep();
    preloadsLeft.assign(residences.size(), 0);
    countPairs();
}

void Engine::buildSweep()
{
    const int* n = system.grid;
    uses.resize(static_cast<size_t>(cells) * entries);
    firstResidence.assign(cells, -1);
    std::vector<int> secondResidence(cells, -1);
    for (int c = 0; c < cells; c++) {
        Residence residence;
        residence.cell = c;
        residence.kind = c < planeCells ? kindA : kindNormal;
        firstResidence[c] = static_cast<int>(residences.size());
        residences.push_back(residence);
        if (c < planeCells) {
            residence.kind = kindB;
            secondResidence[c] = static_cast<int>(residences.size());
            residences.push_back(residence);
        }
    }

    std::vector<bool> listed(residences.size(), false);
    for (int h = 0; h < cells; h++) {
        int at[3] = {h % n[0], (h / n[0]) % n[1], h / planeCells};
        for (int e = 0; e < entries; e++) {
            Use& use = uses[h * entries + e];
            int index[3];
            for (int axis = 0; axis < 3; axis++) {
                int value = at[axis] + halfShell[e][axis];
                int64_t box = static_cast<int64_t>(n[axis]) * system.edge[axis];
                use.shift[axis] = 0;
                if (value < 0) {
                    value += n[axis];
                    use.shift[axis] = -box;
                } else if (value >= n[axis]) {
                    value -= n[axis];
                    use.shift[axis] = box;
                }
                index[axis] = value;
            }
            use.cell = index[0] + n[0] * (index[1] + n[1] * index[2]);
            bool upperOfLast = at[2] == n[2] - 1 && halfShell[e][2] == 1;
            use.residence = upperOfLast ? secondResidence[use.cell] : firstResidence[use.cell];
            residences[use.residence].lastUse = h;
            if (!listed[use.residence]) {
                listed[use.residence] = true;
                needOrder.push_back(use.residence);
            }
        }
    }
    retiring.assign(cells, {});
    for (size_t r = 0; r < residences.size(); r++)
        if (residences[r].lastUse >= 0)
            retiring[residences[r].lastUse].push_back(static_cast<int>(r));
    for (int h = cells - n[0]; h < cells; h++)
        lastRowRetirements += static_cast<int>(retiring[h].size());
}

bool Engine::passes(const Atom& home, const Atom& partner, const int64_t shift[3]) const
{
    int offset = partner.id - home.id;
    if (offset >= -32 && offset <= 32 && system.codes[home.id * 64 + codeIndex(offset)] == 1)
        return false;
    // the coarse bound of doc/numerics.rst: one's complement magnitude, and squares without their
    // partial products of weight below 2^filterDrop
    int64_t filterRc2 = (system.rc2 + (int64_t(1) << 30) - 1) >> 30;
    int64_t sum = 0;
    for (int axis = 0; axis < 3; axis++) {
        int64_t d = partner.position[axis] + shift[axis] - home.position[axis];
        int64_t magnitude = d < 0 ? -d - 1 : d;
        if (magnitude >= (int64_t(1) << 24))
            return false;
        int64_t bound = magnitude >> filterShift;
        if ((bound * bound << filterScale) >= filterRc2)
            return false;
        for (int i = 0; i < filterBits; i++) {
            if (!(bound >> i & 1))
                continue;
            if (2 * i >= filterDrop)
                sum += int64_t(1) << (2 * i);
            for (int j = i + 1; j < filterBits; j++)
                if ((bound >> j & 1) && i + j + 1 >= filterDrop)
                    sum += int64_t(1) << (i + j + 1);
        }
    }
    return (sum << filterScale) < filterRc2;
}

// one axis alone at or past the bound, which the filter drops a stage early
bool Engine::axisFar(const Atom& home, const Atom& partner, const int64_t shift[3]) const
{
    int64_t filterRc2 = (system.rc2 + (int64_t(1) << 30) - 1) >> 30;
    for (int axis = 0; axis < 3; axis++) {
        int64_t d = partner.position[axis] + shift[axis] - home.position[axis];
        int64_t magnitude = d < 0 ? -d - 1 : d;
        int64_t bound = magnitude >> filterShift;
        if (magnitude >= (int64_t(1) << 24) || (bound * bound << filterScale) >= filterRc2)
            return true;
    }
    return false;
}

bool Engine::inRangePair(const Atom& home, const Atom& partner, const int64_t shift[3]) const
{
    int64_t r2 = 0;
    for (int axis = 0; axis < 3; axis++) {
        int64_t d = partner.position[axis] + shift[axis] - home.position[axis];
        if (d <= -(int64_t(1) << 24) || d >= (int64_t(1) << 24))
            return false;
        r2 += d * d;
    }
    return r2 < system.rc2 && pairClass(system, home.id, partner.id) != 1;
}

// direct count over the half shell, independent of the stream machinery
void Engine::countPairs()
{
    for (int h = 0; h < cells; h++)
        for (int k = 0; k < system.count[h]; k++) {
            const Atom& homeAtom = system.atoms[system.first[h] + k];
            for (int e = 0; e < entries; e++) {
                const Use& use = uses[h * entries + e];
                for (int j = e == 0 ? k + 1 : 0; j < system.count[use.cell]; j++) {
                    const Atom& partner = system.atoms[system.first[use.cell] + j];
                    candidates++;
                    if (passes(homeAtom, partner, use.shift))
                        filterPassed++;
                    if (inRangePair(homeAtom, partner, use.shift))
                        inRange++;
                }
            }
        }
}

void Engine::at(int64_t time, std::function<void()> action)
{
    events.push({time, eventOrder++, std::move(action)});
}

void Engine::submit(Job* job)
{
    if (job->accesses.empty()) {
        job->done(sdramNow);
        delete job;
    } else {
        sdram.submit(job);
    }
}

// the host sends the step header and every position frame back to back
void Engine::scheduleFrames()
{
    const int64_t overhead = 8 + 14 + 20 + 8 + 4 + 12;
    int records = static_cast<int>(system.atoms.size());
    if (records == 0)
        throw Failure("system has no atoms");
    for (int first = 0; first < records; first += params.recordsPerFrame) {
        Frame frame;
        frame.first = first;
        frame.records = std::min(params.recordsPerFrame, records - first);
        frame.wireBytes = overhead + params.frameHeader + 12 * frame.records;
        inFrames.push_back(frame);
        outFrames.push_back(frame);
    }
    frameDone.assign(inFrames.size(), false);
    finalRecords.assign(outFrames.size(), 0);
    frameRead.assign(outFrames.size(), false);

    int64_t time = (overhead + params.headerBytes) * bytePeriod;
    for (size_t f = 0; f < inFrames.size(); f++) {
        time += inFrames[f].wireBytes * bytePeriod;
        int64_t checked = time - 12 * bytePeriod + 2 * bytePeriod;
        receiveEnd = checked;
        at(checked, [this]() {
            framesPending++;
            framesPendingMax = std::max(framesPendingMax, framesPending);
            if (framesPending > params.rxBufferFrames)
                throw Failure("write queue overflow: " + std::to_string(framesPending) +
                              " position frames wait for SDRAM");
        });
        at(checked + params.crossing * sdramPeriod, [this, f]() {
            Job* job = new Job;
            job->source = sourceReceive;
            job->add(true, positionBase + 3 * inFrames[f].first, 3 * inFrames[f].records);
            job->done = [this, f](int64_t) { frameWritten(static_cast<int>(f)); };
            submit(job);
        });
    }
}

void Engine::frameWritten(int frame)
{
    framesPending--;
    frameDone[frame] = true;
    size_t next = firstMissing / params.recordsPerFrame;
    while (next < frameDone.size() && frameDone[next])
        next++;
    firstMissing = next < frameDone.size() ? inFrames[next].first : static_cast<int>(system.atoms.size());
}

void Engine::transmitKick(int64_t time)
{
    if (time < linkFree)
        return;
    if (!transmitQueue.empty()) {
        int f = transmitQueue.front();
        transmitQueue.pop_front();
        if (transmitStart < 0)
            transmitStart = time;
        int64_t end = time + outFrames[f].wireBytes * bytePeriod;
        linkFree = end;
        at(end, [this, end]() {
            framesSent++;
            at(end + params.crossing * sdramPeriod, [this]() { transmitBuffered--; });
            transmitKick(end);
        });
        return;
    }
    if (framesSent == static_cast<int>(outFrames.size()) && stepEnd < 0) {
        const int64_t overhead = 8 + 14 + 20 + 8 + 4;
        stepEnd = time + (overhead + params.statusBytes) * bytePeriod;
        linkFree = stepEnd + 12 * bytePeriod;
    }
}

// sdram domain

void Engine::sdramCycle()
{
    streamer();
    homeGatherer();
    transmitReader();
    sdram.cycle(sdramNow);
}

bool cellArrived(const System& system, int cell, int firstMissing)
{
    return firstMissing >= system.first[cell] + system.count[cell];
}

void Engine::streamer()
{
    while (needHead < needOrder.size() && residences[needOrder[needHead]].state != stateWaiting)
        needHead++;
    if (loadsInFlight >= 2)
        return;

    // while the head of the order waits for its frames, a later residence within one window may go first
    size_t limit = std::min(needOrder.size(), needHead + params.slots);
    for (size_t i = needHead; i < limit; i++) {
        int index = needOrder[i];
        const Residence& residence = residences[index];
        if (residence.state != stateWaiting)
            continue;
        if (!cellArrived(system, residence.cell, firstMissing))
            continue;
        if (residence.kind == kindB && !params.naiveReload &&
            residences[firstResidence[residence.cell]].state != stateFreed)
            return;
        if (freeSlots.empty())
            return;
        startLoad(index);
        return;
    }
}

void Engine::startLoad(int index)
{
    Residence& residence = residences[index];
    int cell = residence.cell;
    int other = residence.kind == kindB ? firstResidence[cell] : residence.kind == kindA ? index + 1 : -1;
    if (other >= 0 && residences[other].state != stateWaiting && residences[other].state != stateFreed)
        throw Failure("cell " + std::to_string(cell) + " loaded into a second slot");
    if (residence.kind == kindB && !partialWritten[cell])
        throw Failure("cell " + std::to_string(cell) + " reloaded before its partial forces were written");

    residence.slot = freeSlots.back();
    freeSlots.pop_back();
    residence.state = stateLoading;
    slotsUsed++;
    slotsUsedMax = std::max(slotsUsedMax, slotsUsed);
    loadsInFlight++;
    loads++;

    int first = system.first[cell];
    int count = system.count[cell];
    Job* job = new Job;
    job->source = sourceStreamer;
    if (count > 0)
        job->add(false, positionBase + 3 * first, 3 * count);
    for (int k = 0; k < count; k++)
        job->add(false, staticBase + 8 * system.atoms[first + k].id, 1);
    bool reload = residence.kind == kindB && count > 0;
    if (reload)
        job->add(false, partialBase + 4 * first, 4 * count);
    job->done = [this, index, reload, count](int64_t) {
        loadsInFlight--;
        residences[index].state = stateValid;
        at(sdramTime() + params.crossing * corePeriod, [this, index, reload, count]() {
            if (!reload) {
                residences[index].coreValid = true;
                return;
            }
            preloadsLeft[index] = count;
            for (int k = 0; k < count; k++)
                preloads.push_back({index, k % lanes});
        });
    };
    submit(job);
}

void Engine::homeGatherer()
{
    if (homeJobs >= 2 || homeNext >= cells || homeNext - homeFreed >= params.homeRing)
        return;
    int cell = homeNext;
    if (!cellArrived(system, cell, firstMissing))
        return;
    int first = system.first[cell];
    int count = system.count[cell];
    int far = 0;
    for (int k = 0; k < count; k++)
        far += system.farLength[system.atoms[first + k].id];
    if (farInRing + far > params.farPool)
        return;
    farInRing += far;
    homeNext++;

    Job* job = new Job;
    job->source = sourceHome;
    for (int k = 0; k < count; k++)
        job->add(false, positionBase + 3 * (first + k), 1);
    for (int k = 0; k < count; k++)
        job->add(false, staticBase + 8 * system.atoms[first + k].id + 1, 5);
    for (int k = 0; k < count; k++) {
        int id = system.atoms[first + k].id;
        if (system.farLength[id] > 0)
            job->add(false, farBase + system.farPointer[id], system.farLength[id]);
    }
    homeJobs++;
    job->done = [this, cell](int64_t) {
        homeJobs--;
        at(sdramTime() + params.crossing * corePeriod, [this, cell]() { homeValid[cell] = true; });
    };
    submit(job);
}

void Engine::transmitReader()
{
    if (transmitBuffered >= params.txBufferFrames)
        return;
    for (size_t f = 0; f < outFrames.size(); f++) {
        if (frameRead[f] || finalRecords[f] < outFrames[f].records)
            continue;
        frameRead[f] = true;
        transmitBuffered++;
        Job* job = new Job;
        job->source = sourceTransmit;
        job->add(false, finalBase + 3 * outFrames[f].first, 3 * outFrames[f].records);
        job->done = [this, f](int64_t) {
            int64_t ready = sdramTime() + params.crossing * bytePeriod;
            at(ready, [this, f, ready]() {
                transmitQueue.push_back(static_cast<int>(f));
                transmitKick(ready);
            });
        };
        submit(job);
        return;
    }
}

// core domain

void Engine::coreCycle()
{
    filterStages();
    cacheInput();
    cacheCompletions();
    cacheDrain();
    laneEngines();
    arbiters();
    sequencer();
}

// stage I: a beat, then a home-end token, then a drain token of each pipeline
void Engine::cacheInput()
{
    for (int p = 0; p < groupCount; p++)
        beatWrite[p] = false;
    for (int p = 0; p < groupCount; p++)
        while (!pipes[p].empty() && pipes[p].front().stage <= coreNow) {
            const Flight& flight = pipes[p].front();
            Accumulator& accumulator = accumulators[p][flight.tag];
            if (flight.kind == flightBeat) {
                if (flight.write) {
                    queues[p].push_back({flight.lane, coreNow + params.queueReady});
                    queued[p]++;
                    beatWrite[p] = true;
                } else {
                    creditBack.push_back({coreNow + params.creditReturn, p});
                }
            } else if (flight.kind == flightEnd) {
                // a tag without a written pair still goes through W with a zero sum
                accumulator.state = accumulatorClosed;
                accumulator.loadableFrom = coreNow + 1;
            } else {
                if (!drainActive || seen[p])
                    throw Failure("drain token without an outstanding drain");
                seen[p] = true;
                ahead[p] = queued[p];
                homePending[p] = 0;
                for (int t = 0; t < params.tags; t++)
                    if (accumulators[p][t].state == accumulatorClosed || accumulators[p][t].state == accumulatorAdding)
                        homePending[p] |= 1u << t;
            }
            pipes[p].pop_front();
        }
}

void Engine::cacheCompletions()
{
    while (!writes.empty() && writes.front().first <= coreNow) {
        int p = writes.front().second;
        queued[p]--;
        if (drainActive && seen[p] && ahead[p] > 0)
            ahead[p]--;
        writes.pop_front();
    }
    while (!addsDone.empty() && addsDone.front().first <= coreNow) {
        int g = addsDone.front().second / 4;
        int t = addsDone.front().second % 4;
        accumulators[g][t].state = accumulatorFree;
        accumulators[g][t].claimableFrom = coreNow + 1;
        homePending[g] &= ~(1u << t);
        addsDone.pop_front();
    }
    while (!preloadsDone.empty() && preloadsDone.front().first <= coreNow) {
        int index = preloadsDone.front().second;
        if (--preloadsLeft[index] == 0)
            residences[index].coreValid = true;
        preloadsDone.pop_front();
    }
    while (!creditBack.empty() && creditBack.front().first <= coreNow) {
        credits[creditBack.front().second]++;
        creditBack.pop_front();
    }
}

void Engine::cacheDrain()
{
    if (!drainActive)
        return;
    for (int p = 0; p < groupCount; p++)
        if (!seen[p] || ahead[p] > 0 || homePending[p] != 0)
            return;
    drainActive = false;
    drainFreeAt = coreNow + 1;
    if (drainHome == cells - 1) {
        finalDrainRetirements = static_cast<int>(retiring[drainHome].size());
        finalDrainDone = coreNow;
    }
    for (int index : retiring[drainHome]) {
        residences[index].state = stateRetired;
        readoutRequests.push_back(index);
    }
    readoutBacklogMax = std::max(readoutBacklogMax, readoutRequests.size());
    lastProgress = coreNow;
}

void Engine::laneEngines()
{
    bool used[lanes] = {};

    if (wideValid) {
        used[wideLane] = true;
        // an add picked now is written at the end of S2, three cycles on, and frees its tag at that edge
        if (wideResidence >= 0)
            preloadsDone.push_back({coreNow + 2, wideResidence});
        else
            addsDone.push_back({coreNow + 4, wideGroup * 4 + wideTag});
        wideValid = false;
    }

    for (int l = 0; l < lanes; l++) {
        int waiting = 0;
        for (int p = 0; p < groupCount; p++)
            if (!queues[p].empty() && queues[p].front().lane == l && queues[p].front().ready <= coreNow)
                waiting++;
        if (waiting == 0)
            continue;
        if (used[l]) {
            engineConflicts += waiting;
            continue;
        }
        for (int i = 1; i <= groupCount; i++) {
            int p = (lastGranted[l] + i) % groupCount;
            if (queues[p].empty() || queues[p].front().lane != l || queues[p].front().ready > coreNow)
                continue;
            queues[p].pop_front();
            writes.push_back({coreNow + 2, p});
            creditBack.push_back({coreNow + params.creditReturn, p});
            lastGranted[l] = p;
            used[l] = true;
            break;
        }
        engineConflicts += waiting - 1;
    }

    if (readoutResidence < 0 && !readoutRequests.empty()) {
        readoutResidence = readoutRequests.front();
        readoutRequests.pop_front();
        readoutAtom = 0;
        nextTake = coreNow + 1;
    } else if (readoutResidence >= 0 && readoutAtom < 64 && nextTake <= coreNow && !used[readoutAtom % lanes]) {
        used[readoutAtom % lanes] = true;
        readoutAtom++;
        nextTake = coreNow + params.takeCycles;
        lastTake = coreNow;
        if (readoutAtom == 64) {
            int index = readoutResidence;
            at(coreTime() + params.takeCycles * corePeriod, [this, index]() { readoutDone(index); });
        }
    } else if (readoutResidence >= 0 && readoutAtom == 64 && nextTake <= coreNow) {
        readoutResidence = -1;
    }

    // the group of this cycle's turn loads its lowest closed tag into the wide register, unless a beat
    // of the group holds its RAM port, and otherwise a preload goes in
    int turn = static_cast<int>(coreNow % groupCount);
    for (int t = 0; t < params.tags && !beatWrite[turn] && !wideValid; t++) {
        Accumulator& accumulator = accumulators[turn][t];
        if (accumulator.state != accumulatorClosed || accumulator.loadableFrom > coreNow)
            continue;
        accumulator.state = accumulatorAdding;
        wideValid = true;
        wideLane = accumulator.lane;
        wideGroup = turn;
        wideTag = t;
        wideResidence = -1;
    }
    if (!wideValid && !preloads.empty()) {
        wideValid = true;
        wideResidence = preloads.front().first;
        wideLane = preloads.front().second;
        preloads.pop_front();
    }
}

// the slot goes back to the streamer once its sums are in SDRAM
void Engine::readoutDone(int index)
{
    at(coreTime() + params.crossing * sdramPeriod, [this, index]() {
        Residence& residence = residences[index];
        residence.state = stateRead;
        residence.coreValid = false;
        auto release = [this, index]() {
            residences[index].state = stateFreed;
            freeSlots.push_back(residences[index].slot);
            slotsUsed--;
        };
        if (params.earlyFree)
            release();
        int cell = residence.cell;
        int first = system.first[cell];
        int count = system.count[cell];
        bool partial = residence.kind == kindA;
        Job* job = new Job;
        job->source = sourceWriter;
        if (partial)
            job->add(true, partialBase + 4 * first, 4 * count);
        else
            job->add(true, finalBase + 3 * first, 3 * count);
        job->done = [this, cell, partial, release](int64_t) {
            if (!params.earlyFree)
                release();
            if (partial) {
                partialWritten[cell] = true;
                return;
            }
            int begin = system.first[cell];
            int end = begin + system.count[cell];
            for (int f = begin / params.recordsPerFrame;
                 f < static_cast<int>(outFrames.size()) && outFrames[f].first < end; f++) {
                int from = std::max(begin, outFrames[f].first);
                int to = std::min(end, outFrames[f].first + outFrames[f].records);
                finalRecords[f] += to - from;
            }
        };
        submit(job);
    });
}

void Engine::arbiters()
{
    int plane = std::min(home, cells - 1) / planeCells;
    for (int g = 0; g < groupCount; g++) {
        Group& group = groups[g];
        bool poppedNow[lanes] = {};
        bool endToken[4] = {};
        bool drainToken = false;

        // markers leave at the head without taking the pipeline slot
        for (int l = 0; l < lanes; l++) {
            Fifo& fifo = group.fifos[l];
            if (fifo.size == 0 || fifo.front().kind == entryPair)
                continue;
            if (fifo.front().kind == entryEnd) {
                int t = fifo.front().tag;
                if (++group.markers[t] == lanes) {
                    group.markers[t] = 0;
                    endToken[t] = true;
                }
            } else if (++group.drainMarkers == lanes) {
                group.drainMarkers = 0;
                drainToken = true;
            }
            fifo.pop();
            popped(g, l);
            poppedNow[l] = true;
        }

        int chosen = -1;
        bool waiting = false;
        for (int pass = 0; pass < 2 && chosen < 0; pass++)
            for (int step = 0; step < lanes; step++) {
                int l = (group.pointer + step) % lanes;
                const Fifo& fifo = group.fifos[l];
                if (poppedNow[l] || fifo.size == 0 || fifo.front().kind != entryPair)
                    continue;
                waiting = true;
                bool nearly = params.filterStages ? group.nearly[l] : fifo.size >= params.nearlyFull;
                if (pass == 0 && !nearly)
                    continue;
                if (credits[g] > 0) {
                    chosen = l;
                    break;
                }
            }

        int64_t stage = coreNow + params.pipelineLatency;
        if (chosen >= 0) {
            Fifo& fifo = group.fifos[chosen];
            const Entry& entry = fifo.front();
            credits[g]--;
            pipes[g].push_back({stage, flightBeat, entry.lane, entry.write, entry.tag});
            planes[entry.home / planeCells].pairs++;
            planes[plane].issuedInSpan++;
            fifo.pop();
            popped(g, chosen);
            group.pointer = (chosen + 1) % lanes;
            issued++;
            lastIssue = coreNow;
            lastProgress = coreNow;
        } else if (waiting && credits[g] == 0) {
            creditStalls++;
        } else if (firstStream >= 0 && home < cells) {
            idle[groups[g].active || groups[g].finished ? sequencerState : 3]++;
        }
        for (int t = 0; t < 4; t++)
            if (endToken[t])
                pipes[g].push_back({stage, flightEnd, 0, false, static_cast<uint8_t>(t)});
        if (drainToken)
            pipes[g].push_back({stage, flightDrain, 0, false, 0});
    }
}

bool Engine::groupFull(int g) const
{
    for (const Fifo& fifo : groups[g].fifos)
        if (fifo.full())
            return true;
    return false;
}

bool Engine::anyFull() const
{
    for (int g = 0; g < groupCount; g++)
        if (groupFull(g))
            return true;
    return false;
}

bool Engine::groupBlocked(int g) const
{
    return params.filterStages ? groups[g].block : groupFull(g);
}

// a row waits only for the groups that take it
bool Engine::issueBlocked() const
{
    if (!params.filterStages)
        return anyFull();
    for (const Group& group : groups)
        if (group.active && coreNow >= group.activeFrom && group.block)
            return true;
    return false;
}

bool Engine::drainBlocked() const
{
    if (!params.filterStages)
        return anyFull();
    for (const Group& group : groups)
        if (group.block)
            return true;
    return false;
}

// edge at the end of the previous cycle
void Engine::filterStages()
{
    if (!params.filterStages)
        return;
    int64_t last = coreNow - 1;
    for (int g = 0; g < groupCount; g++) {
        Group& group = groups[g];
        StageSlot& slot = group.stages[last & (stageSlots - 1)];
        bool block = false;
        for (int l = 0; l < lanes; l++) {
            int held = group.committed[l] + slot.reserve[l];
            group.nearly[l] = held >= params.nearlyFull;
            block = block || held >= params.fifoDepth - 1;
            group.committed[l] = held - slot.release[l] - slot.popping[l];
            if (group.committed[l] < 0 || group.committed[l] > params.fifoDepth)
                throw Failure("filter lane holds " + std::to_string(group.committed[l]) + " entries");
            committedMax = std::max(committedMax, group.committed[l]);
            if (slot.push[l]) {
                if (group.fifos[l].full())
                    throw Failure("filter FIFO overflow");
                group.fifos[l].push(slot.entry[l]);
            }
        }
        group.block = block;
        slot = StageSlot();
    }
}

void Engine::popped(int g, int lane)
{
    if (params.filterStages)
        groups[g].stages[(coreNow + 1) & (stageSlots - 1)].popping[lane]++;
}

void Engine::pushMarkers(int g, const Entry& marker)
{
    Group& group = groups[g];
    for (int l = 0; l < lanes; l++) {
        if (!params.filterStages) {
            group.fifos[l].push(marker);
            continue;
        }
        group.stages[(coreNow + reserveDelay) & (stageSlots - 1)].reserve[l]++;
        StageSlot& slot = group.stages[(coreNow + pushDelay) & (stageSlots - 1)];
        slot.push[l] = true;
        slot.entry[l] = marker;
    }
}

bool Engine::claim(int g)
{
    Group& group = groups[g];
    int t = -1;
    for (int i = 0; i < params.tags && t < 0; i++)
        if (accumulators[g][i].state == accumulatorFree && accumulators[g][i].claimableFrom <= coreNow)
            t = i;
    if (t < 0)
        return false;

    int k = nextAtom++;
    accumulators[g][t].state = accumulatorOpen;
    accumulators[g][t].lane = k % lanes;
    group.active = true;
    group.activeFrom = coreNow + params.claimDelay;
    lastClaim = coreNow;
    group.finished = false;
    group.atom = k;
    group.tag = t;
    group.rowsSeen = 0;
    claimExtra = (system.farLength[system.atoms[system.first[home] + k].id] + 1) / 2;
    if (nextAtom == system.count[home])
        freeHome(home);
    return true;
}

// a home record goes back to the gatherer when its last atom is claimed or its cell is passed empty
void Engine::freeHome(int cell)
{
    at(coreTime() + params.crossing * sdramPeriod, [this, cell]() {
        homeFreed = cell + 1;
        for (int atom = 0; atom < system.count[cell]; atom++)
            farInRing -= system.farLength[system.atoms[system.first[cell] + atom].id];
    });
}

void Engine::filterRow(int g, const RowRef& row)
{
    Group& group = groups[g];
    const Atom& homeAtom = system.atoms[system.first[home] + group.atom];
    const Use& use = uses[home * entries + row.entry];
    int count = system.count[use.cell];
    for (int l = 0; l < lanes; l++) {
        int j = lanes * row.row + l;
        if (j >= count)
            break;
        if (row.entry == 0 && j <= group.atom)
            continue;
        const Atom& partner = system.atoms[system.first[use.cell] + j];
        bool pass = passes(homeAtom, partner, use.shift);
        if (params.filterStages) {
            group.stages[(coreNow + reserveDelay) & (stageSlots - 1)].reserve[l]++;
            if (!pass) {
                int delay = axisFar(homeAtom, partner, use.shift) ? earlyReleaseDelay : lateReleaseDelay;
                group.stages[(coreNow + delay) & (stageSlots - 1)].release[l]++;
                continue;
            }
        } else if (!pass) {
            continue;
        }
        bool write = inRangePair(homeAtom, partner, use.shift);
        Entry entry{entryPair, static_cast<uint8_t>(l), write, static_cast<uint8_t>(group.tag), home};
        if (params.filterStages) {
            StageSlot& slot = group.stages[(coreNow + pushDelay) & (stageSlots - 1)];
            slot.push[l] = true;
            slot.entry[l] = entry;
        } else {
            group.fifos[l].push(entry);
        }
        pushed++;
    }
}

// only one drain may be outstanding in the force cache
void Engine::pushDrain(PlaneFigures& plane)
{
    for (int g = 0; g < groupCount; g++)
        pushMarkers(g, {entryDrain, 0, false, 0, home});
    drainActive = true;
    drainHome = home;
    for (int p = 0; p < groupCount; p++) {
        seen[p] = false;
        ahead[p] = 0;
        homePending[p] = 0;
    }
    drainFreeAt = -1;
    plane.drain++;
    running = false;
    home++;
    if (home == cells)
        plane.end = coreNow;
    lastProgress = coreNow;
}

void Engine::sequencer()
{
    if (home >= cells)
        return;
    PlaneFigures& plane = planes[home / planeCells];
    int64_t before[3] = {plane.advance, plane.claim, plane.fifoFull};
    sequence(plane);
    int64_t after[3] = {plane.advance, plane.claim, plane.fifoFull};
    for (int i = 0; i < 3; i++)
        if (after[i] != before[i])
            sequencerState = i;
}

void Engine::sequence(PlaneFigures& plane)
{
    if (!running) {
        int count = system.count[home];
        bool ready = true;
        if (count > 0) {
            for (int e = 0; e < entries && ready; e++)
                ready = residences[uses[home * entries + e].residence].coreValid;
            if (!ready) {
                (firstStream < 0 ? headWait : plane.waitWindow)++;
                return;
            }
            if (!homeValid[home]) {
                (firstStream < 0 ? headWait : plane.waitHome)++;
                return;
            }
        }
        if (home % planeCells == 0) {
            plane.start = coreNow;
            if (home > 0)
                planes[home / planeCells - 1].end = coreNow;
        }
        if (firstStream < 0)
            firstStream = coreNow;
        if (count == 0) {
            if (drainActive || coreNow < drainFreeAt) {
                plane.drainWait++;
                return;
            }
            if (drainBlocked()) {
                plane.fifoFull++;
                return;
            }
            freeHome(home);
            pushDrain(plane);
            return;
        }
        revolution.clear();
        for (int e = 0; e < entries; e++) {
            int rows = (system.count[uses[home * entries + e].cell] + lanes - 1) / lanes;
            for (int r = 0; r < rows; r++)
                revolution.push_back({e, r});
        }
        position = 0;
        nextAtom = 0;
        claimExtra = 0;
        running = true;
    }

    if (claimExtra > 0) {
        claimExtra--;
        plane.claim++;
        return;
    }

    bool guard = params.claimDelay > 1 && lastClaim == coreNow - 1;

    // a finished group pushes its end-of-home markers and claims again in one cycle
    for (int g = 0; g < groupCount && !guard; g++) {
        Group& group = groups[g];
        if (!group.finished)
            continue;
        if (groupBlocked(g)) {
            plane.fifoFull++;
            return;
        }
        pushMarkers(g, {entryEnd, 0, false, static_cast<uint8_t>(group.tag), home});
        group.finished = false;
        group.active = false;
        if (nextAtom < system.count[home])
            claim(g);
        plane.claim++;
        lastProgress = coreNow;
        return;
    }
    for (int g = 0; g < groupCount && !guard; g++) {
        if (groups[g].active || nextAtom >= system.count[home])
            continue;
        if (claim(g)) {
            plane.claim++;
            lastProgress = coreNow;
            return;
        }
    }

    bool anyActive = false;
    for (const Group& group : groups) {
        anyActive = anyActive || group.active;
        if (!group.active && !group.finished && nextAtom < system.count[home])
            idleGroupCycles++;
    }

    if (!anyActive) {
        if (nextAtom < system.count[home]) {
            plane.tagWait++;
            return;
        }
        if (drainActive || coreNow < drainFreeAt) {
            plane.drainWait++;
            return;
        }
        if (drainBlocked()) {
            plane.fifoFull++;
            return;
        }
        pushDrain(plane);
        return;
    }

    bool anyTaking = false;
    for (const Group& group : groups)
        anyTaking = anyTaking || (group.active && coreNow >= group.activeFrom);
    if (!anyTaking) {
        plane.claim++;
        return;
    }

    if (issueBlocked()) {
        plane.fifoFull++;
        return;
    }

    const RowRef& row = revolution[position];
    for (int g = 0; g < groupCount; g++) {
        Group& group = groups[g];
        if (!group.active || coreNow < group.activeFrom)
            continue;
        filterRow(g, row);
        if (++group.rowsSeen == static_cast<int>(revolution.size())) {
            group.active = false;
            group.finished = true;
        }
    }
    position = (position + 1) % static_cast<int>(revolution.size());
    plane.advance++;
    lastProgress = coreNow;
}

void Engine::run()
{
    scheduleFrames();
    int64_t coreNext = 0;
    int64_t sdramNext = 0;
    const int64_t limit = 200000000000000LL;

    while (stepEnd < 0) {
        int64_t time = std::min(coreNext, sdramNext);
        while (!events.empty() && events.top().time <= time && stepEnd < 0) {
            Event event = events.top();
            events.pop();
            event.action();
        }
        if (stepEnd >= 0)
            break;
        if (sdramNext == time) {
            sdramCycle();
            sdramNow++;
            sdramNext += sdramPeriod;
        }
        if (coreNext == time) {
            coreCycle();
            coreNow++;
            coreNext += corePeriod;
        }
        if (time > limit)
            throw Failure("step did not end within 200 ms");
        if (home < cells && coreNow - lastProgress > 20000000)
            throw Failure("sweep made no progress for 20 M cycles at home cell " + std::to_string(home));
    }
}

int Engine::report(const std::string& name)
{
    if (pushed != filterPassed)
        throw Failure("stream pushed " + std::to_string(pushed) + " pairs, direct count " +
                      std::to_string(filterPassed));
    if (issued != filterPassed)
        throw Failure("pipelines took " + std::to_string(issued) + " pairs, filters passed " +
                      std::to_string(filterPassed));
    for (const Residence& residence : residences)
        if (residence.lastUse >= 0 && residence.state != stateFreed)
            throw Failure("cell " + std::to_string(residence.cell) + " never retired");
    if (framesSent != static_cast<int>(outFrames.size()))
        throw Failure("not every force frame was sent");

    auto ms = [](int64_t fs) { return static_cast<double>(fs) * 1e-12; };
    int64_t computeCycles = lastIssue - firstStream + 1;
    double use = static_cast<double>(issued) / (3.0 * static_cast<double>(computeCycles));
    double head = ms(firstStream * corePeriod);
    double compute = ms(computeCycles * corePeriod);
    double step = ms(stepEnd);
    double tail = step - head - compute;

    PlaneFigures total;
    for (const PlaneFigures& plane : planes) {
        total.advance += plane.advance;
        total.claim += plane.claim;
        total.fifoFull += plane.fifoFull;
        total.waitWindow += plane.waitWindow;
        total.waitHome += plane.waitHome;
        total.tagWait += plane.tagWait;
        total.drain += plane.drain;
        total.drainWait += plane.drainWait;
    }
    double stepSdram = static_cast<double>(stepEnd) / static_cast<double>(sdramPeriod);
    auto line = [](const char* key, long long value) { std::printf("%s=%lld\n", key, value); };

    std::printf("system=%s\n", name.c_str());
    std::printf("grid=%dx%dx%d\n", system.grid[0], system.grid[1], system.grid[2]);
    line("atoms", static_cast<long long>(system.atoms.size()));
    line("candidates", candidates);
    line("filter_passed", filterPassed);
    line("in_range", inRange);
    line("cell_mismatch", system.mismatched);
    line("pipeline_latency", params.pipelineLatency);
    line("credits", params.credits);
    std::printf("head_ms=%.3f\n", head);
    std::printf("compute_ms=%.3f\n", compute);
    std::printf("tail_ms=%.3f\n", tail);
    std::printf("step_ms=%.3f\n", step);
    std::printf("steps_per_s=%.1f\n", 1000.0 / step);
    std::printf("pipeline_use=%.4f\n", use);
    std::printf("full_use_ms=%.3f\n", ms(static_cast<int64_t>(std::ceil(filterPassed / 3.0)) * corePeriod));
    line("stream_advance_cycles", total.advance);
    line("claim_cycles", total.claim);
    line("fifo_full_stall_cycles", total.fifoFull);
    line("window_wait_cycles", total.waitWindow);
    line("home_wait_cycles", total.waitHome);
    line("tag_wait_cycles", total.tagWait);
    line("drain_wait_cycles", total.drainWait);
    line("head_wait_cycles", headWait);
    line("credit_stall_cycles", creditStalls);
    line("idle_stream_advancing", idle[0]);
    line("idle_claim", idle[1]);
    line("idle_fifo_full", idle[2]);
    line("idle_no_home_atom", idle[3]);
    line("engine_conflicts", engineConflicts);
    line("idle_group_cycles", idleGroupCycles);
    line("filter_committed_max", committedMax);
    line("readout_backlog_max", static_cast<long long>(readoutBacklogMax));
    line("take_cycles", params.takeCycles);
    line("last_row_retirements", lastRowRetirements);
    line("final_drain_retirements", finalDrainRetirements);
    std::printf("final_readout_ms=%.3f\n", ms((lastTake + params.takeCycles - finalDrainDone) * corePeriod));
    std::printf("sdram_busy=%.4f\n", static_cast<double>(sdram.busyCycles) / stepSdram);
    std::printf("sdram_data=%.4f\n", static_cast<double>(sdram.dataCycles) / stepSdram);
    line("sdram_activates", sdram.activates);
    line("sdram_refreshes", sdram.refreshes);
    const char* sourceNames[sourceCount] = {"receive", "streamer", "home", "writer", "transmit"};
    for (int s = 0; s < sourceCount; s++) {
        std::string key = std::string("sdram_words_") + sourceNames[s];
        line(key.c_str(), sdram.words[s]);
    }
    std::printf("receive_end_ms=%.3f\n", ms(receiveEnd));
    std::printf("transmit_start_ms=%.3f\n", ms(transmitStart));
    line("write_queue_max_frames", framesPendingMax);
    line("window_loads", loads);
    line("slots_max", slotsUsedMax);

    if (params.planes) {
        std::printf("\n%5s %9s %9s %9s %7s %8s %7s %8s %9s %6s\n", "plane", "start_ms", "cycles", "advance",
                    "claim", "fifofull", "wait", "pairs", "issued", "use");
        for (size_t z = 0; z < planes.size(); z++) {
            const PlaneFigures& plane = planes[z];
            int64_t span = plane.end - plane.start;
            std::printf("%5zu %9.3f %9lld %9lld %7lld %8lld %7lld %8lld %9lld %6.3f\n", z,
                        ms(plane.start * corePeriod), static_cast<long long>(span),
                        static_cast<long long>(plane.advance), static_cast<long long>(plane.claim),
                        static_cast<long long>(plane.fifoFull),
                        static_cast<long long>(plane.waitWindow + plane.waitHome + plane.tagWait + plane.drainWait),
                        static_cast<long long>(plane.pairs), static_cast<long long>(plane.issuedInSpan),
                        span > 0 ? plane.issuedInSpan / (3.0 * span) : 0.0);
        }
        std::printf("\n");
    }

    bool pass = true;
    if (params.requireUse > 0 && use < params.requireUse) {
        std::printf("FAIL pipeline use %.4f below %.2f\n", use, params.requireUse);
        pass = false;
    }
    if (params.requireStepMs > 0 && step > params.requireStepMs) {
        std::printf("FAIL step time %.3f ms above %.2f ms\n", step, params.requireStepMs);
        pass = false;
    }
    std::printf("result=%s\n", pass ? "pass" : "fail");
    return pass ? 0 : 1;
}

}

int simulate(const System& system, const Params& params, const std::string& name)
{
    try {
        Engine engine(system, params);
        engine.run();
        return engine.report(name);
    } catch (const Failure& failure) {
        std::fflush(stdout);
        std::fprintf(stderr, "sdm-perf: %s: %s\n", name.c_str(), failure.what());
        return 3;
    }
}

}
