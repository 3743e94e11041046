// Writes every line coverage point of the Verilated design with a count of zero
#include <cstdio>
#include <memory>

#include "Vdso_top.h"
#include "verilated.h"
#include "verilated_cov.h"

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: points FILE.dat\n");
    return 2;
  }
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vdso_top>(context.get());
  context->coveragep()->write(argv[1]);
  return 0;
}
