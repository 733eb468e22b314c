#include <cstdio>
#include <cstdlib>

#include "svdpi.h"
#include "verilated.h"
#include "verilated_cov.h"

extern "C" void coverage_write()
{
  const char* path = std::getenv("COVERAGE_FILE");
  if (path == nullptr || *path == '\0') {
    std::fprintf(stderr, "coverage: COVERAGE_FILE is not set, so no data is written\n");
    std::exit(3);
  }
  Verilated::threadContextp()->coveragep()->write(path);
}
