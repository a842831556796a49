#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vdmma_tile.h"
#include "verilated.h"

struct Cycle {
  bool reset = false;
  bool a_valid = false;
  int a_row = 0;
  int a_init = 0;
  int a_drain = 0;
  int a_pop = 0;
  uint64_t a_data = 0;
  bool b_push = false;
  uint64_t b_data = 0;
  bool c_write = false;
  int c_row = 0;
  uint64_t c_data = 0;
  bool slot = false;
  int slot_open = 0;
  int slot_tag = 0;
  uint64_t slot_data = 0;
};

static uint64_t parse_hex(const std::string &token) {
  return std::strtoull(token.substr(token.find('=') + 1).c_str(), nullptr, 16);
}

static bool load(const char *path, std::vector<Cycle> &cycles) {
  std::ifstream file(path);
  if (!file) {
    return false;
  }
  std::string line;
  while (std::getline(file, line)) {
    Cycle cycle;
    std::istringstream tokens(line);
    std::string token;
    while (tokens >> token) {
      switch (token[0]) {
        case 'r':
          cycle.reset = true;
          break;
        case 'a':
          cycle.a_valid = true;
          cycle.a_row = token[1] - '0';
          cycle.a_init = token[2] - '0';
          cycle.a_drain = token[3] - '0';
          cycle.a_pop = token[4] - '0';
          cycle.a_data = parse_hex(token);
          break;
        case 'b':
          cycle.b_push = true;
          cycle.b_data = parse_hex(token);
          break;
        case 'c':
          cycle.c_write = true;
          cycle.c_row = token[1] - '0';
          cycle.c_data = parse_hex(token);
          break;
        case 'd':
          cycle.slot = true;
          cycle.slot_open = token[1] - '0';
          cycle.slot_tag = token[2] - '0';
          cycle.slot_data = parse_hex(token);
          break;
        default:
          std::fprintf(stderr, "%s: bad token %s\n", path, token.c_str());
          return false;
      }
    }
    cycles.push_back(cycle);
  }
  return true;
}

int main(int argc, char **argv) {
  std::unique_ptr<VerilatedContext> context(new VerilatedContext);
  context->fatalOnError(false);
  std::unique_ptr<Vdmma_tile> tile(new Vdmma_tile(context.get()));

  long passed = 0;
  long failed = 0;

  // idle reset before every vector file
  for (int file = 1; file < argc; file++) {
    std::vector<Cycle> cycles;
    if (!load(argv[file], cycles)) {
      std::fprintf(stderr, "cannot read %s\n", argv[file]);
      failed++;
      continue;
    }
    std::vector<Cycle> run(10);
    for (auto &cycle : run) {
      cycle.reset = true;
    }
    run.resize(12);
    run.insert(run.end(), cycles.begin(), cycles.end());

    bool running = false;
    bool running_next = false;
    for (size_t index = 0; index < run.size(); index++) {
      const Cycle &cycle = run[index];
      tile->clk = 0;
      tile->rst_n = !cycle.reset;
      tile->a_in_valid = cycle.a_valid;
      tile->a_in_row = cycle.a_row;
      tile->a_in_init = cycle.a_init;
      tile->a_in_drain = cycle.a_drain;
      tile->a_in_pop = cycle.a_pop;
      tile->a_in_data = cycle.a_valid ? cycle.a_data : 0x5555555555555555ULL;
      tile->fd_valid = cycle.b_push || cycle.c_write;
      tile->fd_kind = cycle.c_write;
      tile->fd_row = cycle.c_row;
      tile->fd_data = cycle.c_write ? cycle.c_data : cycle.b_data;
      tile->dr_in_valid = cycle.slot;
      tile->dr_in_open = cycle.slot_open;
      tile->dr_in_tag = cycle.slot_tag;
      tile->dr_in_data = (cycle.slot_open && cycle.slot_tag == 0) ? 0xAAAAAAAAAAAAAAAAULL : cycle.slot_data;
      tile->scan_en = 0;
      tile->scan_in = 0;
      tile->eval();
      context->timeInc(1);
      tile->clk = 1;
      tile->eval();
      context->timeInc(1);

      // registered reset: ports take transfers from the second edge after release
      running = running_next;
      running_next = !cycle.reset;
      if (context->gotError()) {
        std::fprintf(stderr, "%s: assertion at cycle %zu\n", argv[file], index - 12);
        failed++;
        context->gotError(false);
      }
      if (!running) {
        continue;
      }

      // a pass
      bool a_good = tile->a_out_valid == cycle.a_valid;
      if (cycle.a_valid) {
        a_good = a_good && tile->a_out_row == cycle.a_row && tile->a_out_init == cycle.a_init && tile->a_out_drain == cycle.a_drain && tile->a_out_pop == cycle.a_pop && tile->a_out_data == cycle.a_data;
      }

      // drain pass and fill
      bool drain_good = tile->dr_out_valid == cycle.slot;
      if (cycle.slot) {
        int tag = cycle.slot_open && cycle.slot_tag ? cycle.slot_tag - 1 : cycle.slot_tag;
        int open = cycle.slot_open && cycle.slot_tag != 0;
        drain_good = drain_good && tile->dr_out_open == open && tile->dr_out_tag == tag && tile->dr_out_data == cycle.slot_data;
      }

      if (a_good && drain_good) {
        passed += cycle.a_valid + cycle.slot;
      } else {
        failed++;
        if (failed <= 20) {
          std::fprintf(stderr, "%s: cycle %zu: a_out %d/%016llx drain %d open %d tag %d data %016llx expected %016llx\n", argv[file], index - 12, (int)tile->a_out_valid, (unsigned long long)tile->a_out_data, (int)tile->dr_out_valid, (int)tile->dr_out_open, (int)tile->dr_out_tag, (unsigned long long)tile->dr_out_data, (unsigned long long)cycle.slot_data);
        }
      }
    }
  }

  tile->final();
  std::printf("%ld passed, %ld failed\n", passed, failed);
  return failed ? 1 : 0;
}
