#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>
#include <verilated_vcd_c.h>

#include "Vpvb_tb.h"

struct Window {
  std::string name;
  uint64_t from_ps;
  uint64_t until_ps;
  std::string file;
  bool opened;
  bool closed;
};

// +window=NAME:FROM_PS:UNTIL_PS:FILE, in time order
static bool parse_windows(int argc, char **argv, std::vector<Window> &windows) {
  const std::string key = "+window=";
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.compare(0, key.size(), key) != 0) {
      continue;
    }
    std::vector<std::string> fields;
    size_t start = key.size();
    for (int field = 0; field < 3; field++) {
      size_t colon = argument.find(':', start);
      if (colon == std::string::npos) {
        std::fprintf(stderr, "POWER ERROR: window argument '%s' is not NAME:FROM_PS:UNTIL_PS:FILE\n", argv[index]);
        return false;
      }
      fields.push_back(argument.substr(start, colon - start));
      start = colon + 1;
    }
    fields.push_back(argument.substr(start));
    char *end = nullptr;
    uint64_t from_ps = std::strtoull(fields[1].c_str(), &end, 10);
    bool from_valid = !fields[1].empty() && *end == '\0';
    uint64_t until_ps = std::strtoull(fields[2].c_str(), &end, 10);
    bool until_valid = !fields[2].empty() && *end == '\0';
    if (!from_valid || !until_valid || fields[3].empty()) {
      std::fprintf(stderr, "POWER ERROR: window argument '%s' is not NAME:FROM_PS:UNTIL_PS:FILE\n", argv[index]);
      return false;
    }
    if (until_ps <= from_ps) {
      std::fprintf(stderr, "POWER ERROR: window %s is empty (%llu to %llu ps)\n", fields[0].c_str(),
                   static_cast<unsigned long long>(from_ps), static_cast<unsigned long long>(until_ps));
      return false;
    }
    if (!windows.empty() && from_ps < windows.back().until_ps) {
      std::fprintf(stderr, "POWER ERROR: window %s starts before window %s ends\n", fields[0].c_str(),
                   windows.back().name.c_str());
      return false;
    }
    windows.push_back({fields[0], from_ps, until_ps, fields[3], false, false});
  }
  return true;
}

int main(int argc, char **argv) {
  std::vector<Window> windows;
  if (!parse_windows(argc, argv, windows)) {
    return 2;
  }

  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(!windows.empty());
  const std::unique_ptr<Vpvb_tb> bench{new Vpvb_tb{context.get()}};

  // one dump, reopened for each window; the first sample of a window holds its initial values
  VerilatedVcdC dump;
  if (!windows.empty()) {
    bench->trace(&dump, 99);
  }
  size_t current = 0;

  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
    if (current < windows.size()) {
      Window &window = windows[current];
      if (!window.opened && now >= window.from_ps) {
        dump.open(window.file.c_str());
        window.opened = true;
        std::printf("POWER WINDOW %s opened at %llu ps\n", window.name.c_str(), static_cast<unsigned long long>(now));
      }
      if (window.opened) {
        dump.dump(now);
        if (now >= window.until_ps) {
          dump.close();
          window.closed = true;
          std::printf("POWER WINDOW %s closed at %llu ps\n", window.name.c_str(), static_cast<unsigned long long>(now));
          current++;
        }
      }
    }
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  int status = 0;
  for (const Window &window : windows) {
    if (!window.closed) {
      std::printf("POWER ERROR: window %s did not close before the run ended\n", window.name.c_str());
      status = 1;
    }
  }
  if (current < windows.size() && windows[current].opened) {
    dump.close();
  }
  return status;
}
