#include "library.h"

#include <algorithm>
#include <map>
#include <set>

#include "input.h"

namespace eco {

bool matchesAny(const std::string& name, const std::vector<std::string>& patterns) {
  for (auto& pattern : patterns)
    if (globMatch(pattern, name))
      return true;
  return false;
}

int vtIndex(const std::string& cell, const std::vector<std::string>& pairs) {
  for (size_t i = 0; i + 1 < pairs.size(); i += 2)
    if (globMatch(pairs[i + 1], cell))
      return int(i / 2);
  return -1;
}

std::string classKey(const LibCell& cell) {
  std::string unique = "#" + cell.name;
  if (cell.statetable || cell.clockGate || cell.macro)
    return unique;
  std::vector<std::string> inputs = cell.inputNames();
  std::vector<std::string> outputs = cell.outputNames();
  if (outputs.empty())
    return unique;

  // state variables take positions after the inputs, so their names drop out
  std::vector<std::string> variables = inputs;
  for (auto& sequential : cell.sequentials) {
    variables.push_back(sequential.state.empty() ? "\x01" : sequential.state);
    variables.push_back(sequential.stateInverted.empty() ? "\x02" : sequential.stateInverted);
  }
  if (variables.size() > 16)
    return unique;

  std::string key = "in";
  for (auto& name : inputs)
    key += " " + name;
  key += " out";
  for (auto& name : outputs)
    key += " " + name;

  auto table = [&](const std::string& function, std::string& out) {
    if (function.empty()) {
      out = "-";
      return true;
    }
    TruthTable truth;
    if (!truthTable(function, variables, truth))
      return false;
    out = truthHex(truth, variables.size());
    return true;
  };

  for (auto& name : outputs) {
    const LibPin* pin = cell.pin(name);
    if (pin->function.empty())
      return unique;
    std::string function, threeState;
    if (!table(pin->function, function) || !table(pin->threeState, threeState))
      return unique;
    key += " | " + name + "=" + function + "/" + threeState;
  }

  for (auto& sequential : cell.sequentials) {
    key += sequential.latch ? " | latch" : " | ff";
    for (const std::string* field : {&sequential.clockedOn, &sequential.nextState, &sequential.clear,
                                     &sequential.preset, &sequential.enable, &sequential.dataIn}) {
      std::string value;
      if (!table(*field, value))
        return unique;
      key += " " + value;
    }
    key += " " + (sequential.clearPresetVar1.empty() ? std::string("-") : sequential.clearPresetVar1);
    key += " " + (sequential.clearPresetVar2.empty() ? std::string("-") : sequential.clearPresetVar2);
  }

  std::set<std::string> types;
  for (auto& pin : cell.pins)
    for (auto& arc : pin.arcs)
      if (!arc.combinational())
        types.insert(pin.name + ":" + arc.related + ":" + arc.type);
  if (!types.empty()) {
    key += " | arcs";
    for (auto& type : types)
      key += " " + type;
  }
  return key;
}

void CellLibrary::build(const Design& design, const std::function<const LibCell*(const std::string&)>& reference) {
  const Settings& settings = design.settings;
  std::vector<std::string> vt = settings.list("vt");
  std::vector<std::string> dontUse = settings.list("dont_use");
  std::vector<std::string> bufferPatterns = settings.list("buffers");
  std::vector<std::string> delayPatterns = settings.list("delay_cells");
  std::vector<std::string> inverterPatterns = settings.list("inverters");

  byMaster_.assign(design.masters.size(), -1);
  std::map<std::string, int> keys;
  for (size_t m = 0; m < design.masters.size(); ++m) {
    const Master& master = design.masters[m];
    const LibCell* cell = reference(master.name);
    if (!cell)
      continue;
    CellInfo info;
    info.name = master.name;
    info.master = int(m);
    info.cell = cell;
    info.vt = vtIndex(master.name, vt);
    info.width = master.width;
    info.height = master.height;
    info.area = cell->area;
    info.dontUse = cell->dontUse || matchesAny(master.name, dontUse);
    info.symmetric = symmetricInputs(*cell);

    std::string key = master.kind == "core" ? classKey(*cell) : "#" + master.name;
    auto found = keys.find(key);
    if (found == keys.end()) {
      found = keys.emplace(key, int(classes_.size())).first;
      classes_.emplace_back();
    }
    info.classId = found->second;

    bool single = cell->inputNames().size() == 1 && cell->outputNames().size() == 1 && !cell->sequential();
    std::string function;
    if (single) {
      const LibPin* output = cell->pin(cell->outputNames()[0]);
      std::string input = cell->inputNames()[0];
      TruthTable truth;
      if (output && truthTable(output->function, {input}, truth))
        function = truthHex(truth, 1);
    }
    bool identity = function == "2";
    bool negation = function == "1";
    info.identity = identity;
    info.delay = identity && matchesAny(master.name, delayPatterns);
    info.buffer = identity && !info.delay &&
                  (bufferPatterns.empty() ? true : matchesAny(master.name, bufferPatterns));
    info.inverter = negation && (inverterPatterns.empty() ? true : matchesAny(master.name, inverterPatterns));

    index_[info.name] = int(cells_.size());
    byMaster_[m] = int(cells_.size());
    cells_.push_back(std::move(info));
  }

  for (size_t i = 0; i < cells_.size(); ++i)
    classes_[size_t(cells_[i].classId)].push_back(int(i));
  for (auto& members : classes_)
    std::sort(members.begin(), members.end(), [&](int a, int b) {
      if (cells_[size_t(a)].area != cells_[size_t(b)].area)
        return cells_[size_t(a)].area < cells_[size_t(b)].area;
      return cells_[size_t(a)].name < cells_[size_t(b)].name;
    });

  for (auto& cell : cells_) {
    if (cell.buffer && !cell.dontUse)
      buffers_.push_back(&cell);
    if ((cell.buffer || cell.delay) && cell.dontUse && (matchesAny(cell.name, bufferPatterns) ||
                                                         matchesAny(cell.name, delayPatterns)))
      warnings_.push_back("listed cell " + cell.name + " matches dont_use and is not placed");
  }
  std::sort(buffers_.begin(), buffers_.end(), [](const CellInfo* a, const CellInfo* b) {
    return a->area != b->area ? a->area < b->area : a->name < b->name;
  });
  for (auto& pattern : delayPatterns) {
    std::vector<const CellInfo*> matched;
    for (auto& cell : cells_)
      if (cell.delay && !cell.dontUse && globMatch(pattern, cell.name) &&
          std::find(delayCells_.begin(), delayCells_.end(), &cell) == delayCells_.end())
        matched.push_back(&cell);
    // within one pattern the slowest Vt gives the most delay per area
    std::sort(matched.begin(), matched.end(), [](const CellInfo* a, const CellInfo* b) {
      int vtA = a->vt < 0 ? 1 << 20 : a->vt, vtB = b->vt < 0 ? 1 << 20 : b->vt;
      return vtA != vtB ? vtA < vtB : a->name < b->name;
    });
    delayCells_.insert(delayCells_.end(), matched.begin(), matched.end());
  }
}

size_t CellLibrary::inverterCount() const {
  return size_t(std::count_if(cells_.begin(), cells_.end(), [](const CellInfo& cell) { return cell.inverter; }));
}

const CellInfo* CellLibrary::find(const std::string& name) const {
  auto found = index_.find(name);
  return found == index_.end() ? nullptr : &cells_[size_t(found->second)];
}

const CellInfo* CellLibrary::forMaster(int master) const {
  if (master < 0 || size_t(master) >= byMaster_.size() || byMaster_[size_t(master)] < 0)
    return nullptr;
  return &cells_[size_t(byMaster_[size_t(master)])];
}

std::vector<const CellInfo*> CellLibrary::alternatives(const CellInfo& cell) const {
  std::vector<const CellInfo*> out;
  if (cell.classId < 0)
    return out;
  for (int member : classes_[size_t(cell.classId)]) {
    const CellInfo& other = cells_[size_t(member)];
    if (&other == &cell || other.dontUse)
      continue;
    if (other.delay != cell.delay)
      continue;
    out.push_back(&other);
  }
  return out;
}

bool CellLibrary::vtSwap(const CellInfo& from, const CellInfo& to) const {
  return from.classId == to.classId && from.width == to.width && from.height == to.height && from.vt != to.vt &&
         from.vt >= 0 && to.vt >= 0;
}

}
