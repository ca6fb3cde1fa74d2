#pragma once

#include <functional>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "library.h"
#include "liberty.h"
#include "netlist.h"
#include "spef.h"

namespace eco {

struct PinData {
  float setupRise = 1e30f, setupFall = 1e30f;
  float holdRise = 1e30f, holdFall = 1e30f;
  float arrivalRise = 0, arrivalFall = 0;
  float slewRise = 0, slewFall = 0;
};

struct LimitData {
  float maxSlew = 1e30f;
  float cap = -1;
  float maxCap = 1e30f;
  float fanout = -1;
  float maxFanout = 1e30f;
};

enum EndpointKind : unsigned char { setupEnd = 1, holdEnd = 2 };

struct Scenario {
  std::string path;
  std::string mode, cornerName;
  bool slow = true;
  int corner = -1;
  int modeIndex = -1;
  long cornerLine = 0;
  std::vector<std::pair<std::string, long>> liberty;
  std::pair<std::string, long> spef;
  std::vector<std::pair<std::string, double>> clocks;
  std::vector<std::pair<int, std::vector<std::string>>> launchClocks;   // register clock pin and its clocks

  std::vector<char> present;
  std::vector<PinData> exported;
  std::vector<int> limitOf;
  std::vector<LimitData> limits;
  std::vector<unsigned char> endpointKind;
  std::vector<int> endpoints;

  // working state, updated by every accepted edit
  std::vector<float> setup, hold, slewRise, slewFall, load;

  std::string name() const { return mode + "." + cornerName; }
  const LimitData* limit(int pin) const {
    return size_t(pin) < limitOf.size() && limitOf[size_t(pin)] >= 0 ? &limits[size_t(limitOf[size_t(pin)])] : nullptr;
  }
};

// throws InputError, also for a header that does not match the design
Scenario readScenario(const std::string& path, const Design& design);

struct Corner {
  std::string name;
  std::vector<std::shared_ptr<Library>> libraries;
  std::vector<const LibCell*> byMaster;
  Parasitics parasitics;
  const LibCell* cell(int master) const {
    return master >= 0 && size_t(master) < byMaster.size() ? byMaster[size_t(master)] : nullptr;
  }
};

struct Slews {
  double rise = 0, fall = 0;
};

struct StageResult {
  double rise = 0, fall = 0;
  double slewRise = 0, slewFall = 0;
  bool valid = false;
  Sense sense = Sense::non;
  double late() const { return std::max(rise, fall); }
  double early() const { return std::min(rise, fall); }
};

// delay change at a cell output when its cell, input slews or load change
struct OutputChange {
  double late = 0, early = 0;
  double rise = 0, fall = 0;   // late arrival change of each edge, when edges is set
  bool edges = false;
  Slews slewBefore, slewAfter;
  double delayLate = 0, delayEarly = 0;
  bool valid = false;
};

// one late change of an edit, already derated
struct LateStart {
  int pin = -1;
  double late = 0;               // change of the pin's own setup slack, negated
  double rise = 0, fall = 0;     // arrival change of each edge, when edges is set
  bool edges = false;
};

struct Margins {
  double setup = 5, hold = 5;
  double slew = 0.05, cap = 0.05;
  double minGain = 0.5;     // also each endpoint's allowance for losses
  bool setupTrade = true;
  bool setupRebuffer = true;   // buffer groups of a stage's sinks by slack and by distance
  bool setupPairs = false;     // judge a refused edit with a lift of the endpoint that refused it
  bool setupJoint = false;     // judge a refused upsize with an upsize of its driver
  bool setupUnbuffer = true;   // offer the removal of buffers on the worst path
  double wireRes = 32.3151;    // ohm per um
  double wireCap = 0.173323;   // fF per um
  double derateLate = 1.05, derateEarly = 0.95;
  bool reconverge = true;
};

// the endpoint that broke the acceptance rule in the last refused check
struct Refusal {
  int scenario = -1;
  int pin = -1;
  bool hold = false;
  char rule = 0;       // m: below the smaller of its slack and the margin, w: below the mode's worst
  float before = 0, now = 0, floor = 0;
};

// one predicted slack change, kept so that a refused edit can be undone
struct JournalEntry {
  int scenario;
  int pin;
  bool hold;
  float old;
};

class Timer {
public:
  Timer(Design& design, const CellLibrary& library, std::vector<Scenario>& scenarios, std::vector<Corner>& corners,
        Margins margins);

  Design& design() { return design_; }
  const Design& design() const { return design_; }
  std::vector<Scenario>& scenarios() { return scenarios_; }
  const std::vector<Scenario>& scenarios() const { return scenarios_; }
  const Corner& corner(int scenario) const { return corners_[size_t(scenarios_[size_t(scenario)].corner)]; }
  const Margins& margins() const { return margins_; }
  int modeCount() const { return int(modeNames_.size()); }

  // library view per scenario
  const LibCell* cellOf(int scenario, int instance) const;
  const LibCell* masterCell(int scenario, int master) const;
  const LibPin* libPin(int scenario, int pin) const;
  // early loads take the low end of the Liberty capacitance ranges, as OpenSTA does
  double pinCap(int scenario, int pin, bool early = false) const;
  double pinCapAs(const LibCell* cell, const std::string& pin, bool early = false) const;
  bool isSequential(int instance) const;
  bool isMacro(int instance) const;

  // wires
  double wireCap(int scenario, int net) const;
  double wireDelay(int scenario, int net, int pin) const;
  double netLoad(int scenario, int net, bool early = false) const;
  double estimateLength(const std::vector<std::pair<long, long>>& points) const;
  double estimateCap(const std::vector<std::pair<long, long>>& points) const;
  double estimateDelay(long fromX, long fromY, long toX, long toY, double sinkCap) const;
  static double sinkSlew(double driverSlew, double elmore);

  // cell delays
  Slews inputSlews(int scenario, int pin) const;
  Slews defaultSlews(const LibCell* cell) const;
  StageResult arcStage(const Arc& arc, Slews in, double load) const;
  const Arc* findArc(const LibCell* cell, const std::string& from, const std::string& to) const;
  // the input that the late (or early) path takes into an output pin
  int criticalInput(int scenario, int outputPin, bool late) const;
  StageResult stageAs(const LibCell* cell, const std::string& input, const std::string& output, Slews in,
                      double load, bool early = false) const;
  void arcArrivals(const LibCell* cell, const std::string& input, const std::string& output, Slews in, double load,
                   const std::function<void(const StageResult&)>& visit) const;
  Slews clockSlews(int scenario, int instance) const;
  OutputChange outputChange(int scenario, int output, const LibCell* before, const LibCell* after, double lateBefore,
                            double lateAfter, double earlyBefore, double earlyAfter,
                            const std::function<Slews(int)>& slewsAfter) const;
  // late and early delay change at the outputs of a sink's cell for a change of slew at the sink
  std::pair<double, double> slewEffect(int scenario, int sinkPin, Slews before, Slews after) const;

  // late arrival at output through input, from the exported arrivals, and how
  // much earlier it can get before another input sets the output's arrival
  double arrivalVia(int scenario, int input, int output) const;
  double arrivalGap(int scenario, int input, int output) const;

  // timing graph
  const std::vector<int>& forward(int pin) const { return forward_[size_t(pin)]; }
  const std::vector<int>& backward(int pin) const { return backward_[size_t(pin)]; }
  void addCellArcs(int instance);
  // cells, loads or slews changed, so cached arrival gaps are stale
  void netlistChanged() { ++gapEpoch_; }
  // Keep the topological order of the timing graph through an edit: a chain
  // of new pins between a driver and its former loads, or the nets of two
  // inputs of one cell exchanged. A removed buffer's loads keep theirs.
  void orderChain(int driver, const std::vector<int>& chain, const std::vector<int>& loads);
  void orderSwap(int first, int second);
  void growPins();

  // Every change of one edit works from the slacks before the edit, so a
  // pin keeps the least of its old slack and the bounds set by losses, plus
  // the gains. A trial skips the fan-in cone, which holds no endpoint, and
  // losses that stay above the margin and the mode's worst. It also stops a
  // loss at the first endpoint that breaks the acceptance rule and returns
  // false, so gains must be applied before losses.
  void beginEdit();
  bool lateChange(int scenario, int pin, double delta, std::vector<JournalEntry>& journal, bool trial = false);
  bool earlyChange(int scenario, int pin, double delta, std::vector<JournalEntry>& journal, bool trial = false);
  // every late change of one edit in one scenario through the fan-out cone at
  // once, then the fan-in cone of each; with reconverge only
  bool lateChanges(int scenario, const std::vector<LateStart>& starts, std::vector<JournalEntry>& journal,
                   bool trial = false);
  // arrivals moved by probes since the last call go back
  void undoArrivals();
  const char* stoppedBy() const { return stoppedBy_; }
  const Refusal& refusal() const { return refusal_; }
  // failing setup endpoints at slow corners may lose slack while on
  void tradeSetup(bool on) { trade_ = on && margins_.setupTrade; }
  // While on, a change that is not a trial is to be undone, so it spends no
  // arrival gap.
  void probe(bool on) { probe_ = on; }
  void undo(std::vector<JournalEntry>& journal);

  // "setup" or "hold" when the journal breaks the acceptance rule
  std::string checkSlacks(const std::vector<JournalEntry>& journal) const;
  // every endpoint that the journal takes below the acceptance rule
  std::vector<Refusal> brokenIn(const std::vector<JournalEntry>& journal) const;
  // while on, a trial goes on past the first endpoint that breaks the rule
  void collect(bool on) { collect_ = on; }
  // An endpoint may lose up to min_gain over the round to edits made for
  // other violations, which is below the model's resolution. An accepted
  // edit spends what it takes from that allowance.
  void spendAllowance(const std::vector<JournalEntry>& journal);
  void refreshWorst(const std::vector<JournalEntry>& journal);
  double worstSetup(int mode) const { return worstSetup_[size_t(mode)]; }
  double worstHold(int mode) const { return worstHold_[size_t(mode)]; }

  float setupOf(int scenario, int pin) const { return scenarios_[size_t(scenario)].setup[size_t(pin)]; }
  float holdOf(int scenario, int pin) const { return scenarios_[size_t(scenario)].hold[size_t(pin)]; }
  bool isEndpoint(int scenario, int pin, bool hold) const;
  // endpoints in the fan-out cone of the pins, whether or not a change reached them
  std::vector<int> coneEndpoints(int scenario, const std::vector<int>& starts, bool hold) const;

  // parasitics edits, applied to every corner
  NetParasitics& netParasitics(int corner, int net);
  int cornerCount() const { return int(corners_.size()); }

private:
  struct EditState {
    std::vector<unsigned> stamp;
    std::vector<float> before, bound, gain;
  };
  float beforeEdit(int scenario, bool hold, int pin) const;
  bool traverse(int scenario, int start, bool hold, double reference, double delta, bool improve,
                std::vector<JournalEntry>& journal, bool trial);
  bool forwardChange(int scenario, const std::vector<LateStart>& starts, std::vector<JournalEntry>& journal,
                     bool trial);
  void traceLaunches();
  bool comparable(int scenario, int output) const;
  bool arcTimes(int scenario, int input, int output, double via) const;
  void levelize();
  double cachedVia(int scenario, int input, int output) const;

  void computeWorst(int mode);
  bool traversable(int net) const;

  Design& design_;
  const CellLibrary& library_;
  std::vector<Scenario>& scenarios_;
  std::vector<Corner>& corners_;
  Margins margins_;
  std::vector<std::string> modeNames_;
  std::vector<std::vector<int>> forward_, backward_;
  std::vector<double> worstSetup_, worstHold_;
  mutable std::vector<unsigned> stamp_;
  std::vector<float> floor_, room_;
  std::vector<std::vector<float>> gapSpent_;
  std::vector<std::vector<float>> portCap_;   // per scenario, the load outside each output port
  struct GapEntry {
    unsigned stamp = 0;
    int latest = -1;
    double first = -1e30, second = -1e30;
  };
  mutable std::vector<std::vector<GapEntry>> gapCache_;
  struct ViaEntry {
    unsigned stamp = 0;
    int output = -1;
    float arrival = 0;
  };
  mutable std::vector<std::vector<ViaEntry>> viaCache_;
  std::vector<float> coneGain_;   // late arrival change of the edit being applied, per pin
  std::vector<float> coneLoss_;   // the losses of the edit's starts that reach a pin, summed
  // clocks that launch the paths through each pin, one bit per clock source
  // port, with bits for input ports and for launches that could not be traced
  std::vector<std::vector<unsigned long long>> launches_;   // per scenario
  struct ArrivalEntry {
    int scenario, pin;
    float old;
  };
  std::vector<ArrivalEntry> arrivalJournal_;
  bool forwardOnly_ = false;   // the fan-out cone is taken by lateChanges
  const GapEntry& gapEntry(int scenario, int output) const;
  unsigned gapEpoch_ = 1;
  std::vector<double> level_;   // topological order of each pin in the timing graph
  std::vector<char> shared_;     // per instance, more than one output with arcs
  std::vector<EditState> edit_;    // per scenario, setup then hold
  std::vector<std::vector<float>> allowance_;
  bool breaks(int scenario, int pin, bool hold, float before, float now) const;
  unsigned editEpoch_ = 1;
  const char* stoppedBy_ = "";
  mutable Refusal refusal_;
  bool trade_ = false;
  bool probe_ = false;
  bool collect_ = false;
  mutable unsigned epoch_ = 0;
  std::vector<int> queue_;
};

}
