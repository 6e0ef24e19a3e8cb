// ===========================================================================
// idle_power_main.cpp  Gate-level workload run with windowed SAIF
// ===========================================================================

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vcla_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// ---------------------------------------------------------------------------
// Windows
// ---------------------------------------------------------------------------

struct Window {
  std::string name;
  uint64_t start_ps;
  uint64_t end_ps;
};

static const char* const WINDOW_NAMES[] = {"workload", "idle_nolayer", "idle_paused"};

static void fail(const std::string& message) {
  std::fprintf(stderr, "idle_power_main: %s\n", message.c_str());
  std::exit(2);
}

static std::string plusarg(VerilatedContext* context, const char* name) {
  std::string head = std::string("+") + name + "=";
  const char* match = context->commandArgsPlusMatch(head.c_str() + 1);
  if (!match || std::strncmp(match, head.c_str(), head.size()) != 0)
    fail("missing plusarg " + head);
  return std::string(match + head.size());
}

static std::vector<Window> read_windows(const std::string& path) {
  std::ifstream file(path);
  if (!file)
    fail("cannot read " + path);
  std::map<std::string, double> figures;
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream words(line);
    std::string keyword, name, value;
    if (!(words >> keyword >> name >> value) || keyword != "FIGURE")
      continue;
    char* end = nullptr;
    double number = std::strtod(value.c_str(), &end);
    if (*end != '\0')
      fail("unparsed line in " + path + ": " + line);
    figures[name] = number;
  }

  std::vector<Window> windows;
  for (const char* name : WINDOW_NAMES) {
    std::string base(name);
    for (const char* edge : {"_start_ns", "_end_ns"})
      if (!figures.count(base + edge))
        fail("no FIGURE " + base + edge + " in " + path);
    double start = figures[base + "_start_ns"];
    double end = figures[base + "_end_ns"];
    if (!(end > start) || start < 0.0)
      fail("window " + base + " is empty or negative in " + path);
    windows.push_back({base, static_cast<uint64_t>(start * 1000.0 + 0.5),
                       static_cast<uint64_t>(end * 1000.0 + 0.5)});
  }
  for (size_t index = 1; index < windows.size(); index++)
    if (windows[index].start_ps < windows[index - 1].end_ps)
      fail("windows overlap in " + path);
  return windows;
}

// ---------------------------------------------------------------------------
// Run
// ---------------------------------------------------------------------------

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  std::vector<Window> windows = read_windows(plusarg(context.get(), "windows"));
  std::string saif_dir = plusarg(context.get(), "saif_dir");

  auto top = std::make_unique<Vcla_tb>(context.get(), "TOP");
  VerilatedSaifC saif;
  top->trace(&saif, 99);

  // Time is in ps, the bench's precision. A window edge between two events
  // gets a time slot of its own, so each file covers exactly its window.
  // The trace counts from time zero whenever it is opened, so a second file,
  // closed at the window's start, is written for the difference.
  size_t current = 0;
  bool open = false;
  while (!context->gotFinish()) {
    top->eval();
    uint64_t now = context->time();
    if (open)
      saif.dump(now);

    if (current < windows.size()) {
      const Window& window = windows[current];
      std::string base = saif_dir + "/" + window.name;
      if (!open && now >= window.start_ps) {
        if (now != window.start_ps)
          fail("missed the start of window " + window.name);
        saif.open(base + ".start.saif");
        saif.dump(now);
        saif.close();
        saif.open(base + ".end.saif");
        saif.dump(now);
        open = true;
        std::printf("SAIF open %s %.3f ns\n", window.name.c_str(), now / 1000.0);
      } else if (open && now >= window.end_ps) {
        saif.close();
        open = false;
        std::printf("SAIF close %s %.3f ns\n", window.name.c_str(), now / 1000.0);
        current++;
      }
    }

    if (!top->eventsPending())
      break;
    uint64_t next = top->nextTimeSlot();
    if (current < windows.size()) {
      uint64_t edge = open ? windows[current].end_ps : windows[current].start_ps;
      if (edge > now && edge < next)
        next = edge;
    }
    context->time(next);
  }
  top->final();

  if (open)
    fail("the run ended inside window " + windows[current].name);
  if (current != windows.size())
    fail("the run ended before window " + windows[current].name);
  if (!context->gotFinish())
    fail("the run stopped without $finish");
  return 0;
}
