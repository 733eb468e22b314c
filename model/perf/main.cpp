#include <cstdio>
#include <cstdlib>
#include <string>

#include "perf.h"

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: sdm-perf --system FILE [--name NAME] [--latency CYCLES] [--credits N]\n"
                 "                [--fifo-depth N] [--nearly-full N] [--tags N] [--cas-latency N]\n"
                 "                [--require-use FRACTION] [--require-step-ms MS]\n"
                 "                [--naive-reload] [--early-free] [--no-filter-stages] [--no-planes]\n");
    std::exit(2);
}

int number(const char* text)
{
    char* end;
    long value = std::strtol(text, &end, 10);
    if (*end != 0 || value < 0 || value > 1000000)
        usage();
    return static_cast<int>(value);
}

double decimal(const char* text)
{
    char* end;
    double value = std::strtod(text, &end);
    if (*end != 0 || value < 0)
        usage();
    return value;
}

}

int main(int argc, char** argv)
{
    perf::Params params;
    std::string path;
    std::string name;

    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        bool hasValue = i + 1 < argc;
        if (option == "--system" && hasValue)
            path = argv[++i];
        else if (option == "--name" && hasValue)
            name = argv[++i];
        else if (option == "--latency" && hasValue)
            params.pipelineLatency = number(argv[++i]);
        else if (option == "--credits" && hasValue)
            params.credits = number(argv[++i]);
        else if (option == "--fifo-depth" && hasValue)
            params.fifoDepth = number(argv[++i]);
        else if (option == "--nearly-full" && hasValue)
            params.nearlyFull = number(argv[++i]);
        else if (option == "--tags" && hasValue)
            params.tags = number(argv[++i]);
        else if (option == "--cas-latency" && hasValue)
            params.casLatency = number(argv[++i]);
        else if (option == "--require-use" && hasValue)
            params.requireUse = decimal(argv[++i]);
        else if (option == "--require-step-ms" && hasValue)
            params.requireStepMs = decimal(argv[++i]);
        else if (option == "--naive-reload")
            params.naiveReload = true;
        else if (option == "--early-free")
            params.earlyFree = true;
        else if (option == "--claim-delay" && hasValue)
            params.claimDelay = number(argv[++i]);
        else if (option == "--no-filter-stages")
            params.filterStages = false;
        else if (option == "--no-planes")
            params.planes = false;
        else
            usage();
    }
    if (path.empty() || params.fifoDepth < 1 || params.tags < 1 || params.tags > 4 || params.credits < 1)
        usage();
    if (name.empty())
        name = path;

    perf::System system;
    std::string error = perf::loadSystem(path, system);
    if (!error.empty()) {
        bool refused = error.rfind("refused", 0) == 0;
        std::fprintf(stderr, "sdm-perf: %s\n", error.c_str());
        return refused ? 1 : 2;
    }
    return perf::simulate(system, params, name);
}
