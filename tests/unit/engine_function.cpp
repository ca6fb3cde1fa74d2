#include <cstdio>
#include <string>

#include "input.h"
#include "liberty.h"
#include "library.h"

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

static bool same(const std::string& a, const std::string& b, const std::vector<std::string>& variables) {
  TruthTable left, right;
  return truthTable(a, variables, left) && truthTable(b, variables, right) && left == right;
}

// cut-down copies of the kit's register and latch groups
static const char* registers = R"lib(
library (registers) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (DFFHQNx1_R) {
    area : 0.29;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.6;
      timing () { related_pin : "CLK"; timing_type : setup_rising; }
      timing () { related_pin : "CLK"; timing_type : hold_rising; } }
    pin (QN) { direction : output; function : "IQN";
      timing () { related_pin : "CLK"; timing_type : rising_edge; } }
  }
  cell (DFFHQNx2_R) {
    area : 0.31;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.6;
      timing () { related_pin : "CLK"; timing_type : setup_rising; }
      timing () { related_pin : "CLK"; timing_type : hold_rising; } }
    pin (QN) { direction : output; function : "IQN";
      timing () { related_pin : "CLK"; timing_type : rising_edge; } }
  }
  cell (DFFLQNx1_L) {
    area : 0.29;
    ff (IQN, IQNN) { clocked_on : "!CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.6;
      timing () { related_pin : "CLK"; timing_type : setup_falling; }
      timing () { related_pin : "CLK"; timing_type : hold_falling; } }
    pin (QN) { direction : output; function : "IQN";
      timing () { related_pin : "CLK"; timing_type : falling_edge; } }
  }
  cell (DHLx1_R) {
    area : 0.22;
    latch (IQ, IQN) { data_in : "D"; enable : "CLK"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.6; }
    pin (Q) { direction : output; function : "IQ";
      timing () { related_pin : "CLK"; timing_type : rising_edge; }
      timing () { related_pin : "D"; timing_sense : positive_unate; } }
  }
  cell (DLLx1_R) {
    area : 0.22;
    latch (IQ, IQN) { data_in : "D"; enable : "!CLK"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.6; }
    pin (Q) { direction : output; function : "IQ";
      timing () { related_pin : "CLK"; timing_type : falling_edge; }
      timing () { related_pin : "D"; timing_sense : positive_unate; } }
  }
  cell (BUFx2_R) { area : 0.07; pin (A) { direction : input; } pin (Y) { direction : output; function : "A"; } }
  cell (BUFx4_R) { area : 0.09; pin (A) { direction : input; } pin (Y) { direction : output; function : "A"; } }
  cell (INVx1_R) { area : 0.04; pin (A) { direction : input; } pin (Y) { direction : output; function : "A'"; } }
  cell (NAND2x1_R) { area : 0.08; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A B)"; } }
  cell (AOI21x1_R) { area : 0.1; pin (A1) { direction : input; } pin (A2) { direction : input; }
    pin (B) { direction : input; } pin (Y) { direction : output; function : "!((A1 * A2) + B)"; } }
  cell (AO22x1_R) { area : 0.1; pin (A1) { direction : input; } pin (A2) { direction : input; }
    pin (B1) { direction : input; } pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "(A1&A2)|(B1&B2)"; } }
  cell (MUX2_R) { area : 0.1; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (S) { direction : input; } pin (Y) { direction : output; function : "(A !S) + (B S)"; } }
}
)lib";

static bool hasPair(const LibCell* cell, const char* a, const char* b) {
  for (auto& pair : symmetricInputs(*cell))
    if ((pair.first == a && pair.second == b) || (pair.first == b && pair.second == a))
      return true;
  return false;
}

int main() {
  std::vector<std::string> ab{"A", "B"}, abc{"A", "B", "C"};
  check(same("!(A B)", "!(A*B)", ab), "a blank is an and");
  check(same("!(A B)", "(A&B)'", ab), "postfix quote negates");
  check(same("!(A B)", "!A + !B", ab), "De Morgan");
  check(same("A^B*C", "(A^B)&C", abc), "xor binds tighter than and");
  check(same("A+B C", "A|(B&C)", abc), "and binds tighter than or");
  check(same("1", "A + !A", ab) && same("0", "A !A", ab), "constants");
  TruthTable table;
  check(!truthTable("A + Z", ab, table), "unknown variable refused");
  check(!truthTable("(A + B", ab, table), "open parenthesis refused");

  auto lib = parseLiberty(registers, "registers.lib");
  auto cell = [&](const char* name) { return lib->cell(name); };
  check(hasPair(cell("NAND2x1_R"), "A", "B"), "NAND2 inputs are symmetric");
  check(hasPair(cell("AOI21x1_R"), "A1", "A2") && !hasPair(cell("AOI21x1_R"), "A1", "B"), "AOI21 pairs A1 with A2 alone");
  check(hasPair(cell("AO22x1_R"), "A1", "A2") && hasPair(cell("AO22x1_R"), "B1", "B2") &&
            !hasPair(cell("AO22x1_R"), "A1", "B1"),
        "AO22 pairs within each product");
  check(symmetricInputs(*cell("MUX2_R")).empty(), "a mux has no symmetric pair");
  check(symmetricInputs(*cell("DFFHQNx1_R")).empty(), "registers are never pin-swapped");

  check(classKey(*cell("DFFHQNx1_R")) == classKey(*cell("DFFHQNx2_R")), "two drives of one flop share a class");
  check(classKey(*cell("DFFHQNx1_R")) != classKey(*cell("DFFLQNx1_L")), "rising and falling flops are apart");
  check(classKey(*cell("DHLx1_R")) != classKey(*cell("DLLx1_R")), "high and low latches are apart");
  check(classKey(*cell("DHLx1_R")) != classKey(*cell("DFFHQNx1_R")), "a latch is no flop");
  check(classKey(*cell("BUFx2_R")) == classKey(*cell("BUFx4_R")), "buffers share a class");
  check(classKey(*cell("BUFx2_R")) != classKey(*cell("INVx1_R")), "an inverter is no buffer");

  check(vtIndex("DFFHQNx1_ASAP7_75t_SL", {"R", "*_R", "L", "*_L", "SL", "*_SL"}) == 2, "SL is not taken for L");
  check(vtIndex("DFFHQNx1_ASAP7_75t_L", {"R", "*_R", "L", "*_L", "SL", "*_SL"}) == 1, "L by suffix");
  check(vtIndex("sram", {"R", "*_R"}) == -1, "no Vt");
  check(globMatch("HB?xp67_*", "HB4xp67_ASAP7_75t_R") && !globMatch("*xp5_*", "HB4xp67_ASAP7"), "glob patterns");

  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
