// ----------------------------------------------------------------------------
// scan_shift_main.cpp: scan shift driver of the netlist model
// ----------------------------------------------------------------------------
// Run as: scan_shift_sim STIMULUS RESPONSE. Each stimulus line is the scan_in
// value of one shift cycle. Each response line holds scan_out before the clk
// pulse and again between the clk and the ring_clk pulse.

#include <cstdio>
#include <memory>

#include "Vrapla_asm.h"
#include "verilated.h"

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s STIMULUS RESPONSE\n", argv[0]);
    return 2;
  }
  FILE* stimulus = std::fopen(argv[1], "r");
  FILE* response = std::fopen(argv[2], "w");
  if (stimulus == nullptr || response == nullptr) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vrapla_asm>(context.get());

  // ---------------------------------------------------------------- test mode
  top->test_mode  = 1;
  top->scan_en    = 1;
  top->rst_n      = 1;
  top->ring_rst_n = 1;
  top->clk        = 0;
  top->ring_clk   = 0;
  top->scan_in    = 0;
  top->eval();

  // ---------------------------------------------------------------- shift
  unsigned long value;
  long cycles = 0;
  while (std::fscanf(stimulus, "%lx", &value) == 1) {
    top->scan_in = value;
    top->eval();
    unsigned long before = top->scan_out;

    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    unsigned long between = top->scan_out;

    top->ring_clk = 1;
    top->eval();
    top->ring_clk = 0;
    top->eval();

    std::fprintf(response, "%05lx %05lx\n", before, between);
    cycles++;
  }

  top->final();
  std::fclose(stimulus);
  if (std::fclose(response) != 0) {
    std::fprintf(stderr, "cannot write %s\n", argv[2]);
    return 2;
  }
  std::printf("shift cycles %ld\n", cycles);
  return 0;
}
