#include <cmath>
#include <cstdio>
#include <string>
#include <unistd.h>
#include <zlib.h>

#include "input.h"
#include "liberty.h"

using namespace eco;

static int failures = 0, passes = 0;

static void check(bool ok, const char* what) {
  if (ok) {
    ++passes;
  } else {
    ++failures;
    std::printf("FAIL %s\n", what);
  }
}

static bool near(double a, double b, double tolerance = 1e-6) { return std::fabs(a - b) <= tolerance; }

// ns and pF units, a template with the load axis first, a bus and skipped groups
static const char* library = R"lib(
library (units) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  default_max_transition : 0.5;
  lu_table_template (load_first) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.001, 0.003");
    index_2 ("0.010, 0.030");
  }
  lu_table_template (load_only) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.005");
  }
  type (word) { bit_from : 3; bit_to : 0; }
  cell (BUF) {
    area : 0.5;
    pin (A) { direction : input; capacitance : 0.0012; max_transition : 0.3; }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 0.02;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (load_first) {
          values ("0.010, 0.020", \
                  "0.030, 0.040");
        }
        cell_fall (load_first) { values ("0.011, 0.021", "0.031, 0.041"); }
        rise_transition (load_only) { values ("0.005, 0.025"); }
        fall_transition (load_only) { values ("0.006, 0.026"); }
      }
      internal_power () {
        related_pin : "A";
        rise_power (power) { values ("1, 2 } { ", "3, 4"); }
      }
    }
  }
  cell (MEM) {
    area : 100;
    memory () { type : ram; }
    pin (clk) { direction : input; clock : true; capacitance : 0.002; }
    pin (addr[1:0]) { direction : input; capacitance : 0.001; }
    bus (dout) {
      bus_type : word;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.2"); }
      }
    }
  }
}
)lib";

int main() {
  auto lib = parseLiberty(library, "units.lib");
  const LibCell* buffer = lib->cell("BUF");
  check(buffer != nullptr, "cell BUF read");
  check(near(lib->defaultMaxTransition, 500), "default max transition in ps");
  if (buffer) {
    const LibPin* a = buffer->pin("A");
    const LibPin* y = buffer->pin("Y");
    check(a && near(a->capacitance, 1.2), "pin capacitance in fF");
    check(a && near(a->maxTransition, 300), "max transition in ps");
    check(y && near(y->maxCapacitance, 20), "max capacitance in fF");
    check(y && y->arcs.size() == 1 && y->arcs[0].related == "A", "one arc from A");
    if (y && !y->arcs.empty()) {
      const Table& rise = y->arcs[0].cellRise;
      // the load axis came first in the template, so the table is turned over
      check(near(rise.lookup(10, 1), 10) && near(rise.lookup(30, 1), 20), "slew axis at the low load");
      check(near(rise.lookup(10, 3), 30) && near(rise.lookup(30, 3), 40), "slew axis at the high load");
      check(near(rise.lookup(20, 2), 25), "bilinear centre");
      check(near(rise.lookup(40, 1), 25), "linear extrapolation past the slew index");
      const Table& slew = y->arcs[0].riseTransition;
      check(near(slew.lookup(999, 3), 15), "one-dimensional load table ignores the slew");
    }
  }

  const LibCell* memory = lib->cell("MEM");
  check(memory && memory->macro, "memory group marks a macro");
  check(memory && memory->pin("dout[0]") && memory->pin("dout[3]") && !memory->pin("dout[4]"), "bus expanded by its type");
  check(memory && memory->pin("addr[0]") && memory->pin("addr[1]") && !memory->pin("addr[1:0]"), "bit range expanded");
  if (memory && memory->pin("dout[2]")) {
    const LibPin* bit = memory->pin("dout[2]");
    check(bit->arcs.size() == 1 && bit->arcs[0].clockEdge(), "bus bit keeps the clock arc");
    check(near(bit->arcs[0].cellRise.lookup(5, 5), 200), "scalar table");
  }

  bool threw = false;
  try {
    parseLiberty("library (bad) {\n  cell (X) {\n    area : 1;\n", "bad.lib");
  } catch (const InputError& error) {
    threw = error.file() == "bad.lib" && error.line() == 2;
  }
  check(threw, "an unclosed group names its first line");

  // the reader takes gzip files by their magic number
  std::string path = "/tmp/eco_unit_liberty_" + std::to_string(::getpid()) + ".lib.gz";
  gzFile packed = gzopen(path.c_str(), "wb");
  gzputs(packed, library);
  gzclose(packed);
  auto fromGzip = readLiberty(path, "list.txt", 7);
  std::remove(path.c_str());
  check(fromGzip->cell("BUF") && fromGzip->cells.size() == 2, "gzip Liberty read");

  threw = false;
  try {
    readLiberty("/nonexistent/x.lib", "timing/func.slow.txt", 7);
  } catch (const InputError& error) {
    threw = error.where() == "timing/func.slow.txt:7";
  }
  check(threw, "a missing Liberty file names the line that asked for it");

  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
