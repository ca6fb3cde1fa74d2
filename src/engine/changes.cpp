#include "changes.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>

namespace eco {

std::string formatValue(double value) {
  if (value >= 1e29)
    return "inf";
  if (value <= -1e29)
    return "-inf";
  char text[48];
  std::snprintf(text, sizeof text, "%.3f", value);
  std::string out(text);
  if (out == "-0.000")
    out = "0.000";
  return out;
}

namespace {

// write beside the target and rename, so a failed run leaves no half file
bool writeWhole(const std::string& path, const std::string& content) {
  std::string temporary = path + ".partial";
  {
    std::ofstream out(temporary, std::ios::binary | std::ios::trunc);
    if (!out)
      return false;
    out << content;
    out.flush();
    if (!out) {
      std::remove(temporary.c_str());
      return false;
    }
  }
  if (std::rename(temporary.c_str(), path.c_str()) != 0) {
    std::remove(temporary.c_str());
    return false;
  }
  return true;
}

}

bool writeChanges(const std::string& path, const Design& design, const std::vector<EditRecord>& edits) {
  std::string content = "eco-changes 1\n";
  content += "design " + design.name + "\n";
  content += "digest " + design.digest + "\n";
  content += "round " + std::to_string(design.round) + "\n";
  // each cell of a delay chain is an edit of its own, so a number closes
  // with the first line that is not a move
  int number = 1;
  for (auto& edit : edits)
    for (auto& line : edit.lines) {
      content += "e" + std::to_string(number) + " " + line + "\n";
      if (line.compare(0, 5, "move ") != 0)
        ++number;
    }
  content += "end " + std::to_string(number - 1) + "\n";
  return writeWhole(path, content);
}

bool writeReport(const std::string& path, const Design& design, const Timer& timer, const Engine& engine) {
  const auto& scenarios = timer.scenarios();
  std::string content = "eco-report 1\n";
  content += "design " + design.name + "\n";
  content += "round " + std::to_string(design.round) + "\n";

  std::vector<LeftViolation> left = engine.leftViolations();
  std::stable_sort(left.begin(), left.end(), [&](const LeftViolation& a, const LeftViolation& b) {
    if (a.kind != b.kind)
      return a.kind < b.kind;
    if (a.scenario != b.scenario)
      return scenarios[size_t(a.scenario)].name() < scenarios[size_t(b.scenario)].name();
    return design.pinName(a.pin) < design.pinName(b.pin);
  });
  std::map<std::string, int> counts;
  std::map<std::string, int> reasons;
  for (auto& item : left) {
    content += "left " + item.kind + " " + scenarios[size_t(item.scenario)].name() + " " + design.pinName(item.pin) +
               " " + formatValue(item.value) + " " + formatValue(item.limit) + " " + item.reason + "\n";
    const Refusal& by = item.blocker;
    if ((item.reason == "other_endpoint" || item.reason == "wns_guard") && by.pin >= 0)
      content += "blocked " + item.kind + " " + scenarios[size_t(item.scenario)].name() + " " +
                 design.pinName(item.pin) + " " + scenarios[size_t(by.scenario)].name() + " " +
                 design.pinName(by.pin) + " " + (by.hold ? "hold" : "setup") + " " + formatValue(by.now) + " " +
                 formatValue(by.floor) + " " + (by.rule == 'm' ? "margin" : "worst") + "\n";
    ++counts[item.kind];
    ++reasons[item.reason];
  }

  std::vector<Prediction> predicted = engine.predictions();
  std::stable_sort(predicted.begin(), predicted.end(), [&](const Prediction& a, const Prediction& b) {
    if (a.scenario != b.scenario)
      return scenarios[size_t(a.scenario)].name() < scenarios[size_t(b.scenario)].name();
    if (a.pin != b.pin)
      return design.pinName(a.pin) < design.pinName(b.pin);
    return a.hold < b.hold;
  });
  for (auto& item : predicted)
    content += "predict " + scenarios[size_t(item.scenario)].name() + " " + design.pinName(item.pin) + " " +
               (item.hold ? "hold" : "setup") + " " + formatValue(item.slack) + "\n";

  std::vector<Reach> reached = engine.reached();
  std::stable_sort(reached.begin(), reached.end(), [&](const Reach& a, const Reach& b) {
    if (a.scenario != b.scenario)
      return scenarios[size_t(a.scenario)].name() < scenarios[size_t(b.scenario)].name();
    if (a.pin != b.pin)
      return design.pinName(a.pin) < design.pinName(b.pin);
    return a.hold < b.hold;
  });
  for (auto& item : reached)
    content += "reach " + scenarios[size_t(item.scenario)].name() + " " + design.pinName(item.pin) + " " +
               (item.hold ? "hold" : "setup") + "\n";

  std::map<std::string, int> kinds;
  for (auto& edit : engine.edits())
    ++kinds[edit.kind];
  content += "summary edits " + std::to_string(engine.edits().size()) + "\n";
  for (auto& entry : kinds)
    content += "summary edits_" + entry.first + " " + std::to_string(entry.second) + "\n";
  for (const char* kind : {"setup", "hold", "slew", "cap", "fanout"})
    content += std::string("summary left_") + kind + " " + std::to_string(counts[kind]) + "\n";
  for (auto& entry : reasons)
    content += "summary reason_" + entry.first + " " + std::to_string(entry.second) + "\n";
  std::vector<size_t> order(scenarios.size());
  for (size_t i = 0; i < order.size(); ++i)
    order[i] = i;
  std::sort(order.begin(), order.end(), [&](size_t a, size_t b) { return scenarios[a].name() < scenarios[b].name(); });
  for (size_t s : order) {
    content += "summary scenario " + scenarios[s].name() + " " + (scenarios[s].slow ? "slow" : "fast") + " wns " +
               formatValue(engine.wns(int(s), false)) + " tns " + formatValue(engine.tns(int(s))) + " start_tns " +
               formatValue(engine.startTns(int(s))) + " hold_wns " + formatValue(engine.wns(int(s), true)) + "\n";
  }
  content += "summary area_added " + formatValue(engine.areaAdded()) + "\n";
  content += "summary area_spent " + formatValue(design.spentArea + engine.areaAdded()) + "\n";
  content += "summary start_area " + formatValue(design.startArea) + "\n";
  content += std::string("summary access_check ") + (engine.accessChecked() ? "on" : "off") + "\n";
  content += "end\n";
  return writeWhole(path, content);
}

}
