#pragma once

#include <chrono>
#include <cstdio>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "access.h"
#include "library.h"
#include "room.h"
#include "timing.h"

namespace eco {

// The key under which an offered edit meets a refused record: the kind with
// the instance and master of a size, the instance and pin pair of a swap, the
// instance of a removal, and the first master, input net and loads of a
// buffer or delay line. A move has none.
std::string editKey(const std::string& kind, const std::string& instance, const std::string& master,
                    const std::string& net, std::vector<std::string> pins);
std::string refusedKey(const std::vector<std::string>& fields);

struct EngineOptions {
  bool decideOnly = false;
  double timeBudget = 300;   // seconds, then the rest is left as fixable
  std::string explainPath;   // setup pass log of the worst endpoints, empty for none
  int explainCount = 20;
};

struct EditRecord {
  std::string kind;
  std::vector<std::string> lines;   // without the edit number
  double area = 0;
};

struct LeftViolation {
  std::string kind;
  int scenario = 0;
  int pin = -1;
  double value = 0;
  double limit = 0;
  std::string reason;
  Refusal blocker;   // for other_endpoint, the endpoint that refused most edits
};

struct Prediction {
  int scenario = 0;
  int pin = -1;
  bool hold = false;
  double slack = 0;
};

// an endpoint in the fan-out of an accepted edit whose predicted slack did not move
struct Reach {
  int scenario = 0;
  int pin = -1;
  bool hold = false;
};

struct PassCounts {
  int attempted = 0;
  int accepted = 0;
  std::map<std::string, int> refused;
};

class Engine {
public:
  Engine(Timer& timer, const CellLibrary& library, Room& room, EngineOptions options,
         std::function<void(const std::string&)> log);

  void run();
  void electricalPass(bool touchedOnly);
  void setupPass();
  void holdPass();
  void reserveHoldArea();
  void releaseHoldArea();
  double holdCellArea(double delay) const;

  const std::vector<EditRecord>& edits() const { return edits_; }
  std::vector<LeftViolation> leftViolations() const;
  std::vector<Prediction> predictions() const;
  std::vector<Reach> reached() const;
  double areaAdded() const { return areaAdded_; }
  double startTns(int scenario) const { return startTns_[size_t(scenario)]; }
  double tns(int scenario) const;
  double wns(int scenario, bool hold) const;
  const std::map<std::string, PassCounts>& counts() const { return counts_; }
  // refused edits by pass, reason and, for slack, rule, endpoint state and corner role
  const std::map<std::string, long>& refusalTally() const { return refusalTally_; }
  bool accessChecked() const { return access_.active(); }
  ~Engine();

private:
  enum class EditKind { size, swap, buffer, delay, unbuffer };

  struct Delta {
    int pin;
    double late;
    double early;
    double rise = 0, fall = 0;   // late arrival change of each edge, when edges is set
    bool edges = false;
  };

  struct Electric {
    int scenario;
    int pin;
    char kind;            // s slew, c capacitance, f fanout
    double before, limitBefore;
    double after, limitAfter;
    bool fresh;           // object made by the edit
  };

  struct Candidate {
    EditKind kind = EditKind::size;
    int instance = -1;
    const CellInfo* master = nullptr;
    std::vector<Move> moves;
    int pinA = -1, pinB = -1;
    int net = -1;
    std::vector<int> loads;
    std::vector<const CellInfo*> chain;
    std::vector<Placement> places;
    double area = 0;
    std::vector<std::vector<Delta>> deltas;
    std::vector<Electric> electric;
    std::vector<std::vector<std::pair<int, Slews>>> slews;
    std::vector<std::vector<std::pair<int, double>>> driverLoads;
    std::vector<std::vector<Slews>> chainSlews;   // per scenario, input and output of each cell
    double gain = 0;
    double recovered = 0;   // hold regained below the margin, over all endpoints
    std::string reason;
    Refusal refusal;
    std::vector<Refusal> broken;   // every endpoint that refused it, for reasons
  };

  struct Loads {
    double late = 0, early = 0;
  };

  struct DriverChange {
    double late = 0, early = 0;
    double rise = 0, fall = 0;
    bool edges = false;
    Slews slewBefore, slewAfter;
    double delayLate = 0, delayEarly = 0;
    bool modeled = false;
  };

  // a removed buffer's wires: the driver's wire to the buffer input takes
  // the output net's load, wire and pins
  struct UnbufferWires {
    double toInput = 0;       // Elmore from the driver to the buffer input
    double outputLoad = 0;    // wire and pin capacitance of the output net
    double toLoads = 0;       // extra Elmore to the moved loads
    double toOthers = 0;      // extra Elmore to the input net's other sinks
  };

  struct ChainTiming {
    bool ok = false;
    Loads loadBefore, loadAfter;
    double wireBefore = 0, wireAfter = 0;
    DriverChange driver;
    std::vector<double> wireIn;          // Elmore into each chain cell
    std::vector<double> cellLoad, cellEarlyLoad, cellLate, cellEarly, newWire;
    std::vector<Slews> cellIn, cellOut;
    std::vector<double> wireOut;         // Elmore from the last cell to each load
  };

  // limits
  double slewLimit(int scenario, int pin) const;
  double capLimit(int scenario, int pin, const LibCell* cell) const;
  double fanoutLimit(int scenario, int pin) const;
  double shrink(char kind, double limit) const;
  Slews slewsAt(int scenario, int pin) const;
  double loadAt(int scenario, int pin) const;
  int fanoutOf(int net) const;

  // model
  DriverChange driverChange(int scenario, int driver, Loads before, Loads after) const;
  void loadChange(int scenario, int net, Loads capChange, int ownPin, Candidate& candidate, Slews& ownSlews) const;
  bool modelSize(Candidate& candidate) const;
  bool modelSwap(Candidate& candidate) const;
  bool modelChain(Candidate& candidate) const;
  UnbufferWires unbufferWires(int scenario, const Candidate& candidate) const;
  double exportedRatio(int scenario, const Candidate& candidate, double lookup) const;
  bool modelUnbuffer(Candidate& candidate) const;
  ChainTiming chainTiming(int scenario, const Candidate& candidate) const;
  bool model(Candidate& candidate) const;
  std::string electricCheck(const Candidate& candidate) const;
  bool applyDeltas(const Candidate& candidate, std::vector<JournalEntry>& journal, bool trial);
  double recoveredHold(const std::vector<JournalEntry>& journal) const;
  double recoveredSetup(const std::vector<JournalEntry>& journal) const;
  double ownRecovered(const std::vector<JournalEntry>& journal) const;

  // judging and committing
  std::string kindName(const Candidate& candidate) const;
  bool evaluate(Candidate& candidate, const std::function<double()>& objective);
  bool judge(Candidate& candidate, const std::function<double()>& objective);
  bool roomCheck(Candidate& candidate);
  bool commit(Candidate& candidate);
  void commitNetlist(Candidate& candidate);
  bool pickAndCommit(std::vector<Candidate>& candidates, const std::function<double()>& objective,
                     std::string& reason);

  // candidate makers
  bool onDontTouchNet(int instance) const;
  bool resizable(int instance, const CellInfo* to) const;
  int registerClock(int instance) const;
  bool registerMay(int instance, const CellInfo* to, const Placement& at) const;
  void sizeCandidates(int instance, bool faster, bool vtOnly, bool slower, std::vector<Candidate>& out) const;
  void swapCandidates(int instance, int inputPin, int scenario, std::vector<Candidate>& out) const;
  void unbufferCandidates(int instance, std::vector<Candidate>& out) const;
  bool placeChain(Candidate& candidate, long idealX, long idealY, std::string& reason);

  // pin access against the kept shapes, and edits that earlier rounds dropped
  std::vector<int> instanceNets(int instance, int master) const;
  bool chainClear(const Candidate& candidate, const Placement& at) const;
  bool resizeClear(const Candidate& candidate) const;
  std::string offeredKey(const Candidate& candidate) const;
  bool refusedBefore(const Candidate& candidate) const;
  std::vector<int> sinksOf(int net) const;

  // passes
  std::vector<int> setupPath(int scenario, int endpoint) const;
  std::vector<std::vector<int>> splitGroups(int scenario, int net, int onPath, bool rebuffer) const;
  double worstSlowSetup(int pin) const;
  double worstHold(int pin) const;
  bool tnsTargetMet() const;
  bool fixSetupEndpoint(int endpoint, std::string& reason);
  bool pairAcrossMargin(std::vector<std::vector<Candidate>>& tiers, std::string& why);
  bool judgeJoint(Candidate& first, Candidate& second, double& gain);
  bool jointWithDriver(std::vector<std::vector<Candidate>>& tiers, int scenario);
  std::vector<Candidate> liftCandidates(int scenario, int endpoint, const Candidate& blocked) const;
  std::set<int> instancesNear(const Candidate& candidate) const;
  bool fixHoldEndpoint(int endpoint, bool wholeOnly, std::string& reason);
  std::vector<std::pair<const CellInfo*, size_t>> holdChains() const;
  double pinHold(int pin) const;
  bool coverHoldAt(int pin, Candidate& cover, std::string& why, bool& sawGuard);
  bool fixHoldBelow(int endpoint, std::string& why, bool& sawGuard, bool& sawDontTouch);
  bool fixElectricalNet(int net, std::string& reason);
  std::vector<std::pair<char, int>> netViolations(int net, bool shrunk) const;

  std::string routeReason(const std::vector<Point>& points) const;
  Point centre(int pin) const;
  bool outOfTime() const;
  void setReason(const std::string& kind, int pin, const std::string& reason);
  static int reasonRank(const std::string& reason);
  std::string translate(const std::string& why) const;
  void beginViolation();
  void noteRefusal(const Candidate& candidate);
  std::string describe(const Candidate& candidate) const;
  void explainPath(int endpoint);
  void explain(const std::string& line);

  Timer& timer_;
  Design& design_;
  const CellLibrary& library_;
  Room& room_;
  KeptAccess access_;
  std::set<std::string> refusedKeys_;
  EngineOptions options_;
  std::function<void(const std::string&)> log_;
  std::chrono::steady_clock::time_point start_;

  std::vector<EditRecord> edits_;
  int newCells_ = 0;
  double areaAdded_ = 0;
  std::map<std::pair<std::string, int>, std::string> reasons_;
  std::set<std::pair<int, int>> touchedSetup_, touchedHold_;
  std::set<std::pair<int, int>> reachedSetup_, reachedHold_;
  std::set<int> touchedNets_;
  std::vector<double> startTns_;
  std::vector<double> defaultFanout_;
  std::vector<std::pair<Point, double>> reservations_;
  double reservedTotal_ = 0;
  double holdCellDelay_ = 0;   // fast-corner delay of the densest delay cell, ps
  double holdCell_ = 0;        // and its area, um2
  std::map<std::string, PassCounts> counts_;
  std::map<int, int> failedStages_;
  struct StageReason {
    std::string reason;
    Refusal refusal;
    std::vector<Refusal> broken;
  };
  std::map<int, StageReason> stageReasons_;   // what a stage gave before it was skipped
  void noteStageReasons(const std::vector<std::vector<Candidate>>& tiers);
  void keepStageReason(int instance, std::string& why);
  std::vector<const CellInfo*> splitBuffers_;   // fastest Vt, sizes spread from small to large
  std::vector<const CellInfo*> shieldBuffers_;  // the first three of the buffers setting
  struct CachedRefusal {
    long commits;
    std::string reason;
    Refusal refusal;
    std::vector<Refusal> broken;
  };
  std::unordered_map<std::string, CachedRefusal> refusals_;
  bool refuserMoved(const CachedRefusal& cached) const;

  // refusals met while the current violation is worked on
  std::map<std::string, int> refusedNow_;
  std::map<int, std::pair<int, Refusal>> blockersNow_;
  std::map<std::pair<std::string, int>, Refusal> blocked_;
  std::map<std::string, long> refusalTally_;
  std::FILE* explain_ = nullptr;
  bool explaining_ = false;
  long commits_ = 0;
  int setupTarget_ = -1;   // the endpoint that the setup pass is working on
  std::string pass_;
  bool timeUp_ = false;
};

}
