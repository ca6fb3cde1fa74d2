#pragma once

#include <functional>
#include <string>
#include <unordered_map>
#include <utility>
#include <vector>

#include "liberty.h"
#include "netlist.h"

namespace eco {

struct CellInfo {
  std::string name;
  int master = -1;
  const LibCell* cell = nullptr;  // reference corner
  int classId = -1;
  int vt = -1;                    // position in the vt setting, 0 is the slowest
  long width = 0, height = 0;
  double area = 0;
  bool buffer = false;
  bool identity = false;          // any single-input non-inverting cell, delay cells included
  bool inverter = false;
  bool delay = false;
  bool dontUse = false;
  std::vector<std::pair<std::string, std::string>> symmetric;
};

class CellLibrary {
public:
  // reference gives the Liberty cell of a master name in the reference corner
  void build(const Design& design, const std::function<const LibCell*(const std::string&)>& reference);

  const CellInfo* find(const std::string& name) const;
  const CellInfo* forMaster(int master) const;
  const std::vector<int>& members(int classId) const { return classes_[size_t(classId)]; }
  const CellInfo& at(int index) const { return cells_[size_t(index)]; }
  size_t size() const { return cells_.size(); }
  size_t classCount() const { return classes_.size(); }

  // same class, not dont_use; delay cells only stand in for delay cells
  std::vector<const CellInfo*> alternatives(const CellInfo& cell) const;
  bool vtSwap(const CellInfo& from, const CellInfo& to) const;

  const std::vector<const CellInfo*>& buffers() const { return buffers_; }
  const std::vector<const CellInfo*>& delayCells() const { return delayCells_; }
  size_t inverterCount() const;
  const std::vector<std::string>& warnings() const { return warnings_; }

private:
  std::vector<CellInfo> cells_;
  std::unordered_map<std::string, int> index_;
  std::vector<int> byMaster_;
  std::vector<std::vector<int>> classes_;
  std::vector<const CellInfo*> buffers_;
  std::vector<const CellInfo*> delayCells_;
  std::vector<std::string> warnings_;
};

// cells with equal keys may replace each other
std::string classKey(const LibCell& cell);

// vt setting: NAME PATTERN pairs, slowest first
int vtIndex(const std::string& cell, const std::vector<std::string>& pairs);

bool matchesAny(const std::string& name, const std::vector<std::string>& patterns);

}
