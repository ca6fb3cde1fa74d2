#include <cstdio>
#include <map>
#include <string>
#include <utility>
#include <vector>

#include "liberty.h"
#include "library.h"
#include "netlist.h"

using namespace eco;

static int failures = 0, passes = 0;

static void check(bool ok, const std::string& what) {
  if (ok) {
    ++passes;
  } else {
    ++failures;
    std::printf("FAIL %s\n", what.c_str());
  }
}

using Group = std::map<std::string, std::string>;

static const Group flopGroup{{"clocked_on", "\"CLK\""}, {"next_state", "\"D\""},       {"clear", "\"!RN\""},
                             {"preset", "\"!SN\""},     {"clear_preset_var1", "L"}, {"clear_preset_var2", "H"}};

static const Group latchGroup{{"enable", "\"EN\""}, {"data_in", "\"D\""}};

// one field of each variant differs from its base cell, and pins and arcs stay the same
static const std::vector<std::pair<std::string, std::string>> flopVariants{
    {"preset", "\"SN\""},        {"clear", "\"RN\""},          {"next_state", "\"!D\""},
    {"clocked_on", "\"!CLK\""}, {"clear_preset_var1", "H"}, {"clear_preset_var2", "L"}};

static const std::vector<std::pair<std::string, std::string>> latchVariants{{"enable", "\"!EN\""},
                                                                             {"data_in", "\"!D\""}};

static std::string attributes(const Group& group) {
  std::string text;
  for (auto& entry : group)
    text += " " + entry.first + " : " + entry.second + ";";
  return text;
}

static std::string flop(const std::string& name, const Group& group) {
  return "  cell (" + name + ") {\n    area : 0.35;\n    ff (IQ, IQN) {" + attributes(group) + " }\n" +
         R"lib(    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.6;
      timing () { related_pin : "CLK"; timing_type : setup_rising; }
      timing () { related_pin : "CLK"; timing_type : hold_rising; } }
    pin (RN) { direction : input; capacitance : 0.5;
      timing () { related_pin : "CLK"; timing_type : recovery_rising; }
      timing () { related_pin : "CLK"; timing_type : removal_rising; } }
    pin (SN) { direction : input; capacitance : 0.5;
      timing () { related_pin : "CLK"; timing_type : recovery_rising; }
      timing () { related_pin : "CLK"; timing_type : removal_rising; } }
    pin (QN) { direction : output; function : "IQN";
      timing () { related_pin : "CLK"; timing_type : rising_edge; }
      timing () { related_pin : "RN"; timing_type : preset; }
      timing () { related_pin : "SN"; timing_type : clear; } }
  }
)lib";
}

static std::string latch(const std::string& name, const Group& group) {
  return "  cell (" + name + ") {\n    area : 0.22;\n    latch (IQ, IQN) {" + attributes(group) + " }\n" +
         R"lib(    pin (EN) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.6;
      timing () { related_pin : "EN"; timing_type : setup_falling; }
      timing () { related_pin : "EN"; timing_type : hold_falling; } }
    pin (Q) { direction : output; function : "IQ";
      timing () { related_pin : "EN"; timing_type : rising_edge; }
      timing () { related_pin : "D"; timing_sense : positive_unate; } }
  }
)lib";
}

int main() {
  std::vector<std::string> names;
  std::string text = "library (sequential) {\n  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n";
  for (const char* vt : {"R", "L"}) {
    names.push_back(std::string("FF_") + vt);
    text += flop(names.back(), flopGroup);
    names.push_back(std::string("LAT_") + vt);
    text += latch(names.back(), latchGroup);
  }
  for (auto& variant : flopVariants) {
    Group group = flopGroup;
    group[variant.first] = variant.second;
    names.push_back("FF_" + variant.first + "_L");
    text += flop(names.back(), group);
  }
  for (auto& variant : latchVariants) {
    Group group = latchGroup;
    group[variant.first] = variant.second;
    names.push_back("LAT_" + variant.first + "_L");
    text += latch(names.back(), group);
  }
  text += "}\n";

  auto lib = parseLiberty(text, "sequential.lib");
  Design design;
  design.settings.set("vt", {"R", "*_R", "L", "*_L"});
  for (auto& name : names) {
    check(lib->cell(name) != nullptr, "cell " + name + " read");
    design.masters.push_back(Master{name, "core", 1080, 270});
  }
  CellLibrary library;
  library.build(design, [&](const std::string& name) { return lib->cell(name); });

  // the base cells in both Vt flavours must share a class, or every check below passes vacuously
  for (const char* base : {"FF", "LAT"}) {
    const CellInfo* slow = library.find(std::string(base) + "_R");
    const CellInfo* fast = library.find(std::string(base) + "_L");
    check(slow && fast && slow->classId == fast->classId && library.vtSwap(*slow, *fast),
          std::string(base) + "_L is a Vt swap of " + base + "_R");
  }

  auto apart = [&](const std::string& base, const std::string& field) {
    const CellInfo* from = library.find(base + "_R");
    const CellInfo* to = library.find(base + "_" + field + "_L");
    if (!from || !to) {
      check(false, base + " " + field + " cells in the library");
      return;
    }
    bool offered = false;
    for (const CellInfo* other : library.alternatives(*from))
      offered = offered || other == to;
    check(from->classId != to->classId && !library.vtSwap(*from, *to) && !offered,
          base + "_R and a copy differing only in " + field + " are in separate classes");
  };
  for (auto& variant : flopVariants)
    apart("FF", variant.first);
  for (auto& variant : latchVariants)
    apart("LAT", variant.first);

  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
