#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <string_view>
#include <unordered_map>
#include <utility>
#include <vector>

namespace eco {

enum class Direction { input, output, inout, internal, unknown };
enum class Sense { positive, negative, non };

// NLDM table in ps and fF with the slew axis first. A one-dimensional
// table has a single zero on its missing axis.
struct Table {
  std::vector<double> slewIndex;
  std::vector<double> loadIndex;
  std::vector<double> values;
  bool empty() const { return values.empty(); }
  double lookup(double slew, double load) const;
};

struct Arc {
  std::string related;
  Sense sense = Sense::non;
  std::string type = "combinational";
  Table cellRise, cellFall, riseTransition, fallTransition;
  bool combinational() const { return kind == Kind::combinational; }
  bool clockEdge() const { return kind == Kind::clockEdge; }
  bool delayArc() const { return kind != Kind::other; }
  // sets kind from type, which the timer reads far too often to compare strings
  void classify();

private:
  enum class Kind : unsigned char { combinational, clockEdge, threeState, other };
  Kind kind = Kind::combinational;
};

struct LibPin {
  std::string name;
  Direction direction = Direction::unknown;
  double capacitance = 0;
  double minCapacitance = 0;     // low end of the capacitance ranges
  double maxTransition = -1;
  double maxCapacitance = -1;
  std::string function;
  std::string threeState;
  bool clock = false;
  std::vector<Arc> arcs;
};

struct Sequential {
  bool latch = false;
  std::string state, stateInverted;
  std::string clockedOn, nextState, clear, preset, enable, dataIn;
  std::string clearPresetVar1, clearPresetVar2;
};

struct LibCell {
  std::string name;
  double area = 0;
  std::vector<LibPin> pins;
  std::vector<Sequential> sequentials;
  bool statetable = false;
  bool clockGate = false;
  bool macro = false;
  bool dontUse = false;
  bool sequential() const { return !sequentials.empty() || statetable || clockGate || macro; }
  const LibPin* pin(std::string_view name) const;
  std::vector<std::string> inputNames() const;   // sorted
  std::vector<std::string> outputNames() const;  // sorted
};

struct Library {
  std::string name;
  std::string path;
  std::vector<LibCell> cells;
  std::unordered_map<std::string, size_t> index;
  double defaultMaxTransition = -1;
  const LibCell* cell(const std::string& name) const;
};

// A missing file is reported at the line that named it, a syntax error at
// the Liberty file's own line.
std::shared_ptr<Library> readLiberty(const std::string& path, const std::string& namedIn, long namedLine);
std::shared_ptr<Library> parseLiberty(const std::string& text, const std::string& path);

// boolean functions as truth tables
using TruthTable = std::vector<uint64_t>;
bool truthTable(const std::string& function, const std::vector<std::string>& variables, TruthTable& table);
std::string truthHex(const TruthTable& table, size_t variableCount);

// input pairs whose exchange leaves every output function unchanged
std::vector<std::pair<std::string, std::string>> symmetricInputs(const LibCell& cell);

}
