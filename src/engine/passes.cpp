#include "passes.h"

#include <algorithm>
#include <tuple>
#include <cctype>
#include <cmath>
#include <cstdio>

#include "input.h"

namespace eco {

namespace {

// A register keeps the corner that its master's own origin lands on, so a
// pin that sits at the same place in both masters stays under its wires.
Anchor registerAnchor(const std::string& orient) {
  return orient == "MY" || orient == "R180" || orient == "FN" || orient == "S" ? Anchor::right : Anchor::left;
}

bool namedIn(const std::string& expression, const std::string& name) {
  size_t at = 0;
  while ((at = expression.find(name, at)) != std::string::npos) {
    auto word = [&](size_t i) { return std::isalnum(static_cast<unsigned char>(expression[i])) || expression[i] == '_'; };
    size_t after = at + name.size();
    if ((at == 0 || !word(at - 1)) && (after == expression.size() || !word(after)))
      return true;
    at = after;
  }
  return false;
}

bool finiteValue(double value) { return value < 1e29 && value > -1e29; }

// delay changes below this are left out of the slack update
constexpr double tinyDelay = 0.05;

std::string text(long value) { return std::to_string(value); }

Slews operator+(Slews a, Slews b) { return Slews{a.rise + b.rise, a.fall + b.fall}; }
Slews operator-(Slews a, Slews b) { return Slews{a.rise - b.rise, a.fall - b.fall}; }
double worstOf(Slews slews) { return std::max(slews.rise, slews.fall); }

std::string firstInput(const LibCell* cell) {
  auto names = cell->inputNames();
  return names.empty() ? std::string() : names[0];
}

std::string firstOutput(const LibCell* cell) {
  auto names = cell->outputNames();
  return names.empty() ? std::string() : names[0];
}

}

Engine::Engine(Timer& timer, const CellLibrary& library, Room& room, EngineOptions options,
               std::function<void(const std::string&)> log)
    : timer_(timer), design_(timer.design()), library_(library), room_(room), access_(timer.design()),
      options_(options), log_(std::move(log)) {
  start_ = std::chrono::steady_clock::now();
  if (access_.active())
    log_("pin access: " + std::to_string(access_.shapeCount()) + " kept shapes against new, resized and moved cells");
  else
    log_("pin access: not checked, the export has no access_layer records");
  for (const RefusedEdit& edit : design_.refused) {
    std::string key = refusedKey(edit.fields);
    if (!key.empty())
      refusedKeys_.insert(key);
  }
  if (!design_.refused.empty())
    log_("refused edits of earlier rounds: " + std::to_string(refusedKeys_.size()));
  const auto& scenarios = timer_.scenarios();
  for (size_t s = 0; s < scenarios.size(); ++s) {
    startTns_.push_back(tns(int(s)));
    std::map<float, int> seen;
    for (auto& limit : scenarios[s].limits)
      if (limit.maxFanout < 1e29f)
        ++seen[limit.maxFanout];
    double common = 1e30;
    int best = 0;
    for (auto& entry : seen)
      if (entry.second > best) {
        best = entry.second;
        common = entry.first;
      }
    defaultFanout_.push_back(common);
  }
  std::vector<const CellInfo*> fastest;
  int fastestVt = -1;
  for (const CellInfo* buffer : library_.buffers())
    if (!buffer->dontUse)
      fastestVt = std::max(fastestVt, buffer->vt);
  for (const CellInfo* buffer : library_.buffers())
    if (!buffer->dontUse && buffer->vt == fastestVt)
      fastest.push_back(buffer);
  std::stable_sort(fastest.begin(), fastest.end(),
                   [](const CellInfo* a, const CellInfo* b) { return a->area < b->area - 1e-9; });
  for (size_t pick = 0; pick < 4 && !fastest.empty(); ++pick) {
    const CellInfo* buffer = fastest[pick * (fastest.size() - 1) / 3];
    if (std::find(splitBuffers_.begin(), splitBuffers_.end(), buffer) == splitBuffers_.end())
      splitBuffers_.push_back(buffer);
  }
  for (const CellInfo* buffer : library_.buffers())
    if (shieldBuffers_.size() < 3)
      shieldBuffers_.push_back(buffer);
  if (!options_.explainPath.empty()) {
    explain_ = std::fopen(options_.explainPath.c_str(), "w");
    if (!explain_)
      throw std::runtime_error("cannot write " + options_.explainPath);
    std::fprintf(explain_, "eco-explain 1\n");
  }
}

Engine::~Engine() {
  if (!explain_)
    return;
  for (auto& entry : refusalTally_)
    std::fprintf(explain_, "refusals %s %ld\n", entry.first.c_str(), entry.second);
  std::fprintf(explain_, "end\n");
  std::fclose(explain_);
}

bool Engine::outOfTime() const {
  double spent = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
  return spent > options_.timeBudget;
}

double Engine::tns(int scenario) const {
  const Scenario& data = timer_.scenarios()[size_t(scenario)];
  double total = 0;
  for (int pin : data.endpoints)
    if ((data.endpointKind[size_t(pin)] & setupEnd) && finiteValue(data.setup[size_t(pin)]) &&
        data.setup[size_t(pin)] < 0)
      total += data.setup[size_t(pin)];
  return total;
}

double Engine::wns(int scenario, bool hold) const {
  const Scenario& data = timer_.scenarios()[size_t(scenario)];
  double worst = 1e30;
  for (int pin : data.endpoints)
    if (data.endpointKind[size_t(pin)] & (hold ? holdEnd : setupEnd))
      worst = std::min<double>(worst, hold ? data.hold[size_t(pin)] : data.setup[size_t(pin)]);
  return worst;
}

// A pin with a limit record takes its limits from the export alone. An inf
// there is a check that OpenSTA does not make (a constant net under case
// analysis, for example), so it is no violation. The Liberty limits serve
// only pins that the export does not know, such as those of new cells.
double Engine::slewLimit(int scenario, int pin) const {
  if (const LimitData* limit = timer_.scenarios()[size_t(scenario)].limit(pin))
    return limit->maxSlew < 1e29f ? limit->maxSlew : 1e30;
  const LibPin* lib = timer_.libPin(scenario, pin);
  if (lib && lib->maxTransition > 0)
    return lib->maxTransition;
  return 1e30;
}

double Engine::capLimit(int scenario, int pin, const LibCell* cell) const {
  const LimitData* limit = timer_.scenarios()[size_t(scenario)].limit(pin);
  const LibPin* current = timer_.libPin(scenario, pin);
  double fromLibrary = current && current->maxCapacitance > 0 ? current->maxCapacitance : 1e30;
  if (limit && (limit->maxCap >= 1e29f || limit->cap >= 1e29f))
    return 1e30;
  if (limit && !cell)
    return limit->maxCap;
  double own = fromLibrary;
  if (cell) {
    const LibPin* next = cell->pin(design_.pins[size_t(pin)].name);
    own = next && next->maxCapacitance > 0 ? next->maxCapacitance : 1e30;
  }
  if (!limit)
    return own;
  // an exported limit below the cell's own comes from the constraints and stays
  double constraint = limit->maxCap < fromLibrary - 1e-6 ? limit->maxCap : 1e30;
  return std::min(constraint, own);
}

double Engine::fanoutLimit(int scenario, int pin) const {
  if (pin >= 0)
    if (const LimitData* limit = timer_.scenarios()[size_t(scenario)].limit(pin))
      return limit->maxFanout < 1e29f ? limit->maxFanout : 1e30;
  return defaultFanout_[size_t(scenario)];
}

double Engine::shrink(char kind, double limit) const {
  if (!finiteValue(limit))
    return limit;
  if (kind == 's')
    return limit * (1 - timer_.margins().slew);
  if (kind == 'c')
    return limit * (1 - timer_.margins().cap);
  return limit;
}

Slews Engine::slewsAt(int scenario, int pin) const { return timer_.inputSlews(scenario, pin); }

double Engine::loadAt(int scenario, int pin) const {
  const Scenario& data = timer_.scenarios()[size_t(scenario)];
  if (size_t(pin) < data.load.size() && data.load[size_t(pin)] >= 0)
    return data.load[size_t(pin)];
  int net = design_.pins[size_t(pin)].net;
  return net >= 0 ? timer_.netLoad(scenario, net) : 0;
}

int Engine::fanoutOf(int net) const {
  const Net& entry = design_.nets[size_t(net)];
  return int(entry.pins.size()) - (entry.driver >= 0 ? 1 : 0);
}

std::vector<int> Engine::sinksOf(int net) const {
  std::vector<int> out;
  for (int pin : design_.nets[size_t(net)].pins)
    if (pin != design_.nets[size_t(net)].driver)
      out.push_back(pin);
  return out;
}

Point Engine::centre(int pin) const {
  long x, y;
  design_.pinPosition(pin, x, y);
  return Point{x, y};
}

Engine::DriverChange Engine::driverChange(int scenario, int driver, Loads before, Loads after) const {
  DriverChange out;
  const Pin& pin = design_.pins[size_t(driver)];
  out.slewBefore = out.slewAfter = slewsAt(scenario, driver);
  if (pin.instance < 0)
    return out;
  const LibCell* cell = timer_.cellOf(scenario, pin.instance);
  OutputChange change =
      timer_.outputChange(scenario, driver, cell, cell, before.late, after.late, before.early, after.early, nullptr);
  if (!change.valid)
    return out;
  out.modeled = true;
  out.late = change.late;
  out.early = change.early;
  out.rise = change.rise;
  out.fall = change.fall;
  out.edges = change.edges;
  out.slewBefore = change.slewBefore;
  out.slewAfter = change.slewAfter;
  out.delayLate = change.delayLate;
  out.delayEarly = change.delayEarly;
  return out;
}

void Engine::loadChange(int scenario, int net, Loads capChange, int ownPin, Candidate& candidate,
                        Slews& ownSlews) const {
  const Net& entry = design_.nets[size_t(net)];
  if (entry.kind != NetKind::signal)
    return;
  int driver = entry.driver;
  DriverChange change;
  if (driver >= 0 && design_.pins[size_t(driver)].instance >= 0) {
    Loads before{timer_.netLoad(scenario, net), timer_.netLoad(scenario, net, true)};
    change = driverChange(scenario, driver, before, Loads{before.late + capChange.late, before.early + capChange.early});
  }
  Slews shift = change.slewAfter - change.slewBefore;
  bool slewMoves = std::fabs(shift.rise) > 1e-6 || std::fabs(shift.fall) > 1e-6;
  auto& deltas = candidate.deltas[size_t(scenario)];
  if (change.modeled)
    deltas.push_back({driver, change.late, change.early, change.rise, change.fall, change.edges});
  for (int pin : entry.pins) {
    if (pin == driver)
      continue;
    Slews before = slewsAt(scenario, pin), after = before + shift;
    if (pin == ownPin) {
      ownSlews = after;
    } else if (slewMoves) {
      auto effect = timer_.slewEffect(scenario, pin, before, after);
      if (std::fabs(effect.first) > tinyDelay || std::fabs(effect.second) > tinyDelay)
        deltas.push_back({pin, effect.first, effect.second});
    }
    if (slewMoves) {
      candidate.slews[size_t(scenario)].push_back({pin, after});
      double limit = slewLimit(scenario, pin);
      candidate.electric.push_back({scenario, pin, 's', worstOf(before), limit, worstOf(after), limit, false});
    }
  }
  if (driver >= 0 && std::fabs(capChange.late) > 1e-9) {
    double cap = loadAt(scenario, driver);
    double limit = capLimit(scenario, driver, nullptr);
    candidate.electric.push_back({scenario, driver, 'c', cap, limit, cap + capChange.late, limit, false});
    candidate.driverLoads[size_t(scenario)].push_back({driver, cap + capChange.late});
  }
}

bool Engine::modelSize(Candidate& candidate) const {
  const Instance& instance = design_.instances[size_t(candidate.instance)];
  int count = int(timer_.scenarios().size());
  for (int s = 0; s < count; ++s) {
    const LibCell* oldCell = timer_.cellOf(s, candidate.instance);
    const LibCell* newCell = timer_.masterCell(s, candidate.master->master);
    if (!oldCell || !newCell)
      return false;
    std::map<int, Slews> own;
    for (int pin : instance.pins) {
      const Pin& entry = design_.pins[size_t(pin)];
      const LibPin* lib = oldCell->pin(entry.name);
      if (!lib || lib->direction != Direction::input)
        continue;
      Slews slews = slewsAt(s, pin);
      Loads change{timer_.pinCapAs(newCell, entry.name) - lib->capacitance,
                   timer_.pinCapAs(newCell, entry.name, true) - lib->minCapacitance};
      if (entry.net >= 0 && (std::fabs(change.late) > 1e-9 || std::fabs(change.early) > 1e-9))
        loadChange(s, entry.net, change, pin, candidate, slews);
      own[pin] = slews;
    }
    for (int pin : instance.pins) {
      const Pin& entry = design_.pins[size_t(pin)];
      const LibPin* lib = oldCell->pin(entry.name);
      if (!lib || (lib->direction != Direction::output && lib->direction != Direction::inout))
        continue;
      if (entry.net < 0 || design_.nets[size_t(entry.net)].kind != NetKind::signal)
        continue;
      double lateLoad = timer_.netLoad(s, entry.net), earlyLoad = timer_.netLoad(s, entry.net, true);
      OutputChange change = timer_.outputChange(s, pin, oldCell, newCell, lateLoad, lateLoad, earlyLoad, earlyLoad,
                                                [&](int input) { return own.count(input) ? own[input] : slewsAt(s, input); });
      if (!change.valid)
        return false;
      double late = change.late, early = change.early;
      Slews shift = change.slewAfter - change.slewBefore;
      candidate.deltas[size_t(s)].push_back({pin, late, early, change.rise, change.fall, change.edges});
      for (int sink : design_.nets[size_t(entry.net)].pins) {
        if (sink == pin)
          continue;
        Slews before = slewsAt(s, sink), after = before + shift;
        auto effect = timer_.slewEffect(s, sink, before, after);
        if (std::fabs(effect.first) > tinyDelay || std::fabs(effect.second) > tinyDelay)
          candidate.deltas[size_t(s)].push_back({sink, effect.first, effect.second});
        candidate.slews[size_t(s)].push_back({sink, after});
        double limit = slewLimit(s, sink);
        candidate.electric.push_back({s, sink, 's', worstOf(before), limit, worstOf(after), limit, false});
      }
      double cap = loadAt(s, pin);
      candidate.electric.push_back({s, pin, 'c', cap, capLimit(s, pin, nullptr), cap, capLimit(s, pin, newCell), false});
    }
  }
  return true;
}

bool Engine::modelSwap(Candidate& candidate) const {
  int count = int(timer_.scenarios().size());
  const Pin& first = design_.pins[size_t(candidate.pinA)];
  const Pin& second = design_.pins[size_t(candidate.pinB)];
  for (int s = 0; s < count; ++s) {
    const LibCell* cell = timer_.cellOf(s, candidate.instance);
    if (!cell)
      return false;
    const LibPin* libFirst = cell->pin(first.name);
    const LibPin* libSecond = cell->pin(second.name);
    if (!libFirst || !libSecond)
      return false;
    Slews slewFirst = slewsAt(s, candidate.pinA), slewSecond = slewsAt(s, candidate.pinB);
    Slews ownFirst = slewFirst, ownSecond = slewSecond;
    Loads change{libSecond->capacitance - libFirst->capacitance, libSecond->minCapacitance - libFirst->minCapacitance};
    if (std::fabs(change.late) > 1e-9 || std::fabs(change.early) > 1e-9) {
      loadChange(s, first.net, change, candidate.pinA, candidate, ownFirst);
      loadChange(s, second.net, Loads{-change.late, -change.early}, candidate.pinB, candidate, ownSecond);
    }
    double firstLate = -1e30, firstEarly = 1e30, secondLate = -1e30, secondEarly = 1e30;
    for (int out : timer_.forward(candidate.pinA)) {
      const Pin& output = design_.pins[size_t(out)];
      if (output.net < 0)
        continue;
      double load = timer_.netLoad(s, output.net);
      StageResult firstOld = timer_.stageAs(cell, first.name, output.name, slewFirst, load);
      StageResult firstNew = timer_.stageAs(cell, second.name, output.name, ownFirst, load);
      StageResult secondOld = timer_.stageAs(cell, second.name, output.name, slewSecond, load);
      StageResult secondNew = timer_.stageAs(cell, first.name, output.name, ownSecond, load);
      if (!firstOld.valid || !firstNew.valid || !secondOld.valid || !secondNew.valid)
        return false;
      firstLate = std::max(firstLate, std::max(firstNew.rise - firstOld.rise, firstNew.fall - firstOld.fall));
      firstEarly = std::min(firstEarly, std::min(firstNew.rise - firstOld.rise, firstNew.fall - firstOld.fall));
      secondLate = std::max(secondLate, std::max(secondNew.rise - secondOld.rise, secondNew.fall - secondOld.fall));
      secondEarly = std::min(secondEarly, std::min(secondNew.rise - secondOld.rise, secondNew.fall - secondOld.fall));
    }
    if (firstLate < -1e29)
      return false;
    candidate.deltas[size_t(s)].push_back({candidate.pinA, firstLate, firstEarly});
    candidate.deltas[size_t(s)].push_back({candidate.pinB, secondLate, secondEarly});
  }
  return true;
}

Engine::ChainTiming Engine::chainTiming(int scenario, const Candidate& candidate) const {
  ChainTiming timing;
  const Net& net = design_.nets[size_t(candidate.net)];
  int driver = net.driver;
  std::set<int> moved(candidate.loads.begin(), candidate.loads.end());
  std::vector<std::pair<long, long>> oldPoints, newPoints;
  for (int pin : net.pins) {
    Point at = centre(pin);
    oldPoints.push_back({at.x, at.y});
    if (!moved.count(pin))
      newPoints.push_back({at.x, at.y});
  }
  size_t count = candidate.chain.size();
  std::vector<Point> cells;
  for (size_t i = 0; i < count; ++i)
    cells.push_back(Point{candidate.places[i].x + candidate.chain[i]->width / 2,
                          candidate.places[i].y + candidate.chain[i]->height / 2});
  newPoints.push_back({cells[0].x, cells[0].y});

  double oldEstimate = timer_.estimateCap(oldPoints), newEstimate = timer_.estimateCap(newPoints);
  timing.wireBefore = timer_.wireCap(scenario, candidate.net);
  timing.wireAfter = oldEstimate > 1e-9 && timing.wireBefore > 0 ? timing.wireBefore * newEstimate / oldEstimate
                                                                  : newEstimate;
  Loads movedCap;
  for (int pin : candidate.loads) {
    movedCap.late += timer_.pinCap(scenario, pin);
    movedCap.early += timer_.pinCap(scenario, pin, true);
  }

  std::vector<const LibCell*> libs;
  for (auto* cell : candidate.chain) {
    const LibCell* lib = timer_.masterCell(scenario, cell->master);
    if (!lib)
      return timing;
    libs.push_back(lib);
  }
  double wireChange = timing.wireAfter - timing.wireBefore;
  timing.loadBefore = Loads{timer_.netLoad(scenario, candidate.net), timer_.netLoad(scenario, candidate.net, true)};
  timing.loadAfter = Loads{timing.loadBefore.late - movedCap.late + timer_.pinCapAs(libs[0], firstInput(libs[0])) + wireChange,
                           timing.loadBefore.early - movedCap.early +
                               timer_.pinCapAs(libs[0], firstInput(libs[0]), true) + wireChange};
  if (driver >= 0)
    timing.driver = driverChange(scenario, driver, timing.loadBefore, timing.loadAfter);

  Point previous = driver >= 0 ? centre(driver) : cells[0];
  Slews slew = timing.driver.slewAfter;
  if (!timing.driver.modeled && driver >= 0)
    slew = slewsAt(scenario, driver);
  for (size_t i = 0; i < count; ++i) {
    std::string input = firstInput(libs[i]), output = firstOutput(libs[i]);
    double inputCap = timer_.pinCapAs(libs[i], input);
    double wire = timer_.estimateDelay(previous.x, previous.y, cells[i].x, cells[i].y, inputCap);
    timing.wireIn.push_back(wire);
    Slews in{Timer::sinkSlew(slew.rise, wire), Timer::sinkSlew(slew.fall, wire)};
    double newWire;
    Loads load;
    if (i + 1 < count) {
      newWire = timer_.estimateCap({{cells[i].x, cells[i].y}, {cells[i + 1].x, cells[i + 1].y}});
      load = Loads{timer_.pinCapAs(libs[i + 1], firstInput(libs[i + 1])) + newWire,
                   timer_.pinCapAs(libs[i + 1], firstInput(libs[i + 1]), true) + newWire};
    } else {
      std::vector<std::pair<long, long>> points{{cells[i].x, cells[i].y}};
      for (int pin : candidate.loads) {
        Point at = centre(pin);
        points.push_back({at.x, at.y});
      }
      newWire = timer_.estimateCap(points);
      load = Loads{movedCap.late + newWire, movedCap.early + newWire};
      // A port with no placed pin has no location of its own, so a wire to
      // it is taken for late delay as at least the wire that reached it before.
      bool port = false;
      for (int pin : candidate.loads)
        port = port || !design_.hasPosition(pin);
      if (port)
        load.late = movedCap.late + std::max(newWire, timing.wireBefore);
    }
    // The export carries late slews only, and an early path sees a faster
    // edge, so the early delay of a new cell is taken at a fifth less slew.
    StageResult stage = timer_.stageAs(libs[i], input, output, in, load.late);
    StageResult early = timer_.stageAs(libs[i], input, output, Slews{0.8 * in.rise, 0.8 * in.fall}, load.early, true);
    if (!stage.valid || !early.valid)
      return timing;
    timing.cellIn.push_back(in);
    timing.cellOut.push_back(Slews{stage.slewRise, stage.slewFall});
    timing.cellLate.push_back(stage.late());
    timing.cellEarly.push_back(early.early());
    timing.cellLoad.push_back(load.late);
    timing.cellEarlyLoad.push_back(load.early);
    timing.newWire.push_back(newWire);
    previous = cells[i];
    slew = Slews{stage.slewRise, stage.slewFall};
  }
  for (int pin : candidate.loads) {
    Point at = centre(pin);
    timing.wireOut.push_back(timer_.estimateDelay(previous.x, previous.y, at.x, at.y, timer_.pinCap(scenario, pin)));
  }
  timing.ok = true;
  return timing;
}

bool Engine::modelChain(Candidate& candidate) const {
  int count = int(timer_.scenarios().size());
  const Net& net = design_.nets[size_t(candidate.net)];
  int driver = net.driver;
  std::set<int> moved(candidate.loads.begin(), candidate.loads.end());
  candidate.chainSlews.assign(size_t(count), {});
  for (int s = 0; s < count; ++s) {
    ChainTiming timing = chainTiming(s, candidate);
    if (!timing.ok)
      return false;
    auto& deltas = candidate.deltas[size_t(s)];
    double ratio = timing.wireBefore > 1e-9 ? timing.wireAfter / timing.wireBefore : 1;
    Slews shift = timing.driver.slewAfter - timing.driver.slewBefore;
    bool slewMoves = std::fabs(shift.rise) > 1e-6 || std::fabs(shift.fall) > 1e-6;

    // sinks that stay, reached by the driver's change through its cone
    if (timing.driver.modeled)
      deltas.push_back({driver, timing.driver.late, timing.driver.early, timing.driver.rise, timing.driver.fall,
                        timing.driver.edges});
    for (int pin : net.pins) {
      if (pin == driver || moved.count(pin))
        continue;
      double wire = timer_.wireDelay(s, candidate.net, pin) * (ratio - 1);
      Slews before = slewsAt(s, pin), after = before + shift;
      auto effect = slewMoves ? timer_.slewEffect(s, pin, before, after) : std::pair<double, double>(0, 0);
      if (std::fabs(wire + effect.first) > tinyDelay || std::fabs(wire + effect.second) > tinyDelay)
        deltas.push_back({pin, wire + effect.first, wire + effect.second});
      if (slewMoves) {
        candidate.slews[size_t(s)].push_back({pin, after});
        double limit = slewLimit(s, pin);
        candidate.electric.push_back({s, pin, 's', worstOf(before), limit, worstOf(after), limit, false});
      }
    }
    if (driver >= 0) {
      double cap = loadAt(s, driver), limit = capLimit(s, driver, nullptr);
      double after = cap + (timing.loadAfter.late - timing.loadBefore.late);
      candidate.electric.push_back({s, driver, 'c', cap, limit, after, limit, false});
      candidate.driverLoads[size_t(s)].push_back({driver, after});
      double fanout = fanoutOf(candidate.net), fanoutCap = fanoutLimit(s, driver);
      candidate.electric.push_back(
          {s, driver, 'f', fanout, fanoutCap, fanout - double(candidate.loads.size()) + 1, fanoutCap, false});
    }

    // moved sinks
    double chainLate = 0, chainEarly = 0;
    for (size_t i = 0; i < candidate.chain.size(); ++i) {
      chainLate += timing.wireIn[i] + timing.cellLate[i];
      chainEarly += timing.wireIn[i] + timing.cellEarly[i];
    }
    for (size_t j = 0; j < candidate.loads.size(); ++j) {
      int pin = candidate.loads[j];
      double oldWire = timer_.wireDelay(s, candidate.net, pin);
      double late = chainLate + timing.wireOut[j] - oldWire;
      double early = chainEarly + timing.wireOut[j] - oldWire;
      Slews before = slewsAt(s, pin);
      Slews last = timing.cellOut.back();
      Slews after{Timer::sinkSlew(last.rise, timing.wireOut[j]), Timer::sinkSlew(last.fall, timing.wireOut[j])};
      auto effect = timer_.slewEffect(s, pin, before, after);
      deltas.push_back({pin, late + effect.first, early + effect.second});
      candidate.slews[size_t(s)].push_back({pin, after});
      double limit = slewLimit(s, pin);
      candidate.electric.push_back({s, pin, 's', worstOf(before), limit, worstOf(after), limit, false});
    }

    // the new cells themselves
    for (size_t i = 0; i < candidate.chain.size(); ++i) {
      const LibCell* lib = timer_.masterCell(s, candidate.chain[i]->master);
      const LibPin* output = lib->pin(firstOutput(lib));
      double capCap = output && output->maxCapacitance > 0 ? output->maxCapacitance : 1e30;
      candidate.electric.push_back({s, -1, 'c', 0, capCap, timing.cellLoad[i], capCap, true});
      const LibPin* input = lib->pin(firstInput(lib));
      double slewCap = input && input->maxTransition > 0 ? input->maxTransition : 1e30;
      candidate.electric.push_back({s, -1, 's', 0, slewCap, worstOf(timing.cellIn[i]), slewCap, true});
      candidate.chainSlews[size_t(s)].push_back(timing.cellIn[i]);
      candidate.chainSlews[size_t(s)].push_back(timing.cellOut[i]);
    }
    double fanoutCap = fanoutLimit(s, -1);
    candidate.electric.push_back({s, -1, 'f', 0, fanoutCap, double(candidate.loads.size()), fanoutCap, true});
  }
  return true;
}

Engine::UnbufferWires Engine::unbufferWires(int scenario, const Candidate& candidate) const {
  UnbufferWires wires;
  int outputNet = design_.pins[size_t(candidate.pinB)].net;
  int driver = design_.nets[size_t(candidate.net)].driver;
  wires.toInput = timer_.wireDelay(scenario, candidate.net, candidate.pinA);
  wires.outputLoad = timer_.wireCap(scenario, outputNet);
  for (int pin : candidate.loads)
    wires.outputLoad += timer_.pinCap(scenario, pin);

  // the driver's wire to the buffer input, taken as straight, now carries the output net
  Point from = centre(driver), to = centre(candidate.pinA);
  double bare = timer_.estimateDelay(from.x, from.y, to.x, to.y, 0);
  wires.toLoads = timer_.estimateDelay(from.x, from.y, to.x, to.y, wires.outputLoad) - bare;
  wires.toOthers = timer_.estimateDelay(from.x, from.y, to.x, to.y,
                                        wires.outputLoad - timer_.pinCap(scenario, candidate.pinA)) - bare;
  return wires;
}

// The ratio of the buffer's exported delay to the late lookup of its
// exported master, or 1 where the export was timed on another load. The
// exported arrivals carry the constraints' late derate and the model's
// changes are derated only after the model, so the lookup is derated before
// the two compare.
double Engine::exportedRatio(int scenario, const Candidate& candidate, double lookup) const {
  const Scenario& data = timer_.scenarios()[size_t(scenario)];
  int input = candidate.pinA, output = candidate.pinB;
  const LimitData* limit = data.limit(output);
  if (!limit || limit->cap < 0 || !finiteValue(limit->cap))
    return 1;
  if (std::fabs(timer_.netLoad(scenario, design_.pins[size_t(output)].net) - limit->cap) > 0.01 + 1e-6)
    return 1;
  if (!data.present[size_t(input)] || !data.present[size_t(output)])
    return 1;
  const PinData& in = data.exported[size_t(input)];
  const PinData& out = data.exported[size_t(output)];
  for (float arrival : {in.arrivalRise, in.arrivalFall, out.arrivalRise, out.arrivalFall})
    if (!finiteValue(arrival))
      return 1;

  double exported = std::max(double(out.arrivalRise) - in.arrivalRise, double(out.arrivalFall) - in.arrivalFall);
  double model = lookup * timer_.margins().derateLate;
  if (model < tinyDelay || exported <= 0)
    return 1;
  return exported / model;
}

bool Engine::modelUnbuffer(Candidate& candidate) const {
  int count = int(timer_.scenarios().size());
  const Net& net = design_.nets[size_t(candidate.net)];
  int driver = net.driver;
  int input = candidate.pinA, output = candidate.pinB;
  int outputNet = design_.pins[size_t(output)].net;
  if (driver < 0 || outputNet < 0)
    return false;
  const Instance& buffer = design_.instances[size_t(candidate.instance)];
  const std::string& from = design_.pins[size_t(input)].name;
  const std::string& to = design_.pins[size_t(output)].name;
  for (int s = 0; s < count; ++s) {
    const LibCell* cell = timer_.cellOf(s, candidate.instance);
    const LibCell* exportedCell = timer_.masterCell(s, buffer.startMaster);
    if (!cell || !exportedCell)
      return false;
    Slews in = slewsAt(s, input);
    double outputLoad = timer_.netLoad(s, outputNet), earlyLoad = timer_.netLoad(s, outputNet, true);
    StageResult late = timer_.stageAs(cell, from, to, in, outputLoad);
    StageResult early = timer_.stageAs(cell, from, to, in, earlyLoad, true);
    StageResult exportedLate = timer_.stageAs(exportedCell, from, to, in, outputLoad);
    StageResult exportedEarly = timer_.stageAs(exportedCell, from, to, in, earlyLoad, true);
    if (!late.valid || !early.valid || !exportedLate.valid || !exportedEarly.valid)
      return false;
    UnbufferWires wires = unbufferWires(s, candidate);

    // driver
    Loads before{timer_.netLoad(s, candidate.net), timer_.netLoad(s, candidate.net, true)};
    Loads after{before.late - timer_.pinCap(s, input) + wires.outputLoad,
                before.early - timer_.pinCap(s, input, true) + timer_.netLoad(s, outputNet, true)};
    DriverChange change = driverChange(s, driver, before, after);
    if (!change.modeled)
      return false;
    auto& deltas = candidate.deltas[size_t(s)];
    deltas.push_back({driver, change.late, change.early, change.rise, change.fall, change.edges});
    Slews shift = change.slewAfter - change.slewBefore;
    bool slewMoves = std::fabs(shift.rise) > 1e-6 || std::fabs(shift.fall) > 1e-6;

    // The other sinks of the input net see the longer wire for late delay
    // only, so hold is judged on the short one.
    for (int pin : net.pins) {
      if (pin == driver || pin == input)
        continue;
      Slews old = slewsAt(s, pin), now = old + shift;
      auto effect = slewMoves ? timer_.slewEffect(s, pin, old, now) : std::pair<double, double>(0, 0);
      double lateChange = wires.toOthers + effect.first;
      if (std::fabs(lateChange) > tinyDelay || std::fabs(effect.second) > tinyDelay)
        deltas.push_back({pin, lateChange, effect.second});
      if (slewMoves) {
        candidate.slews[size_t(s)].push_back({pin, now});
        double limit = slewLimit(s, pin);
        candidate.electric.push_back({s, pin, 's', worstOf(old), limit, worstOf(now), limit, false});
      }
    }
    double cap = loadAt(s, driver), capCap = capLimit(s, driver, nullptr);
    double load = cap + (after.late - before.late);
    candidate.electric.push_back({s, driver, 'c', cap, capCap, load, capCap, false});
    candidate.driverLoads[size_t(s)].push_back({driver, load});
    double fanout = fanoutOf(candidate.net), fanoutCap = fanoutLimit(s, driver);
    candidate.electric.push_back(
        {s, driver, 'f', fanout, fanoutCap, fanout - 1 + double(candidate.loads.size()), fanoutCap, false});

    // The change that every load shares, the buffer's delay and the longer
    // wire, goes at the buffer output. As a change of a cell's own delay it
    // is then not held to the slack of the buffer input, which that delay
    // itself sets, and the loads keep only their own slew effect. A ratio
    // below one never shortens the early delay, so hold loss stays at least
    // the lookup's. A buffer that the round has resized is taken at its
    // exported master's delay plus the change that the resize was credited
    // with, so the removal is judged as if the resize had not been made,
    // and the size line leaves the list.
    double ratio = exportedRatio(s, candidate, exportedLate.late());
    double lateDelay = ratio * exportedLate.late() + late.late() - exportedLate.late();
    double earlyDelay = std::max(1.0, ratio) * exportedEarly.early() + early.early() - exportedEarly.early();
    deltas.push_back({output, wires.toLoads - lateDelay, wires.toLoads - earlyDelay});

    // moved loads see the driver's slew through the longer wire
    for (int pin : candidate.loads) {
      double wire = wires.toInput + timer_.wireDelay(s, outputNet, pin) + wires.toLoads;
      Slews old = slewsAt(s, pin);
      Slews now{Timer::sinkSlew(change.slewAfter.rise, wire), Timer::sinkSlew(change.slewAfter.fall, wire)};
      auto effect = timer_.slewEffect(s, pin, old, now);
      deltas.push_back({pin, effect.first, effect.second});
      candidate.slews[size_t(s)].push_back({pin, now});
      double limit = slewLimit(s, pin);
      candidate.electric.push_back({s, pin, 's', worstOf(old), limit, worstOf(now), limit, false});
    }
  }
  return true;
}

bool Engine::model(Candidate& candidate) const {
  size_t count = timer_.scenarios().size();
  candidate.deltas.assign(count, {});
  candidate.slews.assign(count, {});
  candidate.driverLoads.assign(count, {});
  candidate.electric.clear();
  bool ok = false;
  switch (candidate.kind) {
  case EditKind::size:
    ok = modelSize(candidate);
    break;
  case EditKind::swap:
    ok = modelSwap(candidate);
    break;
  case EditKind::buffer:
  case EditKind::delay:
    ok = modelChain(candidate);
    break;
  case EditKind::unbuffer:
    ok = modelUnbuffer(candidate);
    break;
  }
  if (!ok)
    return false;
  const Margins& margins = timer_.margins();
  for (auto& list : candidate.deltas) {
    for (auto& delta : list) {
      delta.late *= margins.derateLate;
      delta.rise *= margins.derateLate;
      delta.fall *= margins.derateLate;
      delta.early *= margins.derateEarly;
      if (std::fabs(delta.late) <= tinyDelay)
        delta.late = 0;
      if (std::fabs(delta.early) <= tinyDelay)
        delta.early = 0;
    }
    list.erase(std::remove_if(list.begin(), list.end(),
                              [](const Delta& delta) {
                                return delta.late == 0 && delta.early == 0 &&
                                       (!delta.edges || std::max(std::fabs(delta.rise), std::fabs(delta.fall)) <= tinyDelay);
                              }),
               list.end());
  }
  return true;
}

std::string Engine::electricCheck(const Candidate& candidate) const {
  for (const Electric& entry : candidate.electric) {
    if (!finiteValue(entry.limitAfter))
      continue;
    double limitAfter = shrink(entry.kind, entry.limitAfter);
    if (entry.after <= limitAfter + 1e-6)
      continue;
    std::string kind = entry.kind == 's' ? "slew" : entry.kind == 'c' ? "cap" : "fanout";
    if (entry.fresh)
      return kind;
    double limitBefore = shrink(entry.kind, entry.limitBefore);
    if (!finiteValue(limitBefore) || entry.before <= limitBefore + 1e-6)
      return kind;
    if (entry.after / limitAfter > entry.before / limitBefore + 1e-6)
      return kind;
  }
  return "";
}

bool Engine::applyDeltas(const Candidate& candidate, std::vector<JournalEntry>& journal, bool trial) {
  timer_.beginEdit();
  // A trial carries only the gains that its pass is judged by. The others
  // can only raise slacks, so leaving them out errs on the safe side.
  const auto& scenarios = timer_.scenarios();
  bool lateGains = !trial || (pass_ == "setup"), earlyGains = !trial || (pass_ == "hold");
  if (timer_.margins().reconverge) {
    for (size_t s = 0; s < candidate.deltas.size(); ++s) {
      bool gains = lateGains && (!trial || scenarios[s].slow);
      std::vector<LateStart> starts;
      for (auto& delta : candidate.deltas[s]) {
        LateStart start{delta.pin, delta.late, delta.rise, delta.fall, delta.edges};
        if (!gains) {
          // a start that gains on no edge is left out, one that also loses keeps its loss
          start.late = std::max(0.0, start.late);
          start.rise = std::max(0.0, start.rise);
          start.fall = std::max(0.0, start.fall);
        }
        if (std::fabs(start.late) > 0 || (start.edges && (start.rise != 0 || start.fall != 0)))
          starts.push_back(start);
      }
      if (!starts.empty() && !timer_.lateChanges(int(s), starts, journal, trial))
        return false;
    }
    for (size_t s = 0; s < candidate.deltas.size(); ++s)
      for (auto& delta : candidate.deltas[s])
        if (delta.early > 0 && earlyGains)
          timer_.earlyChange(int(s), delta.pin, delta.early, journal, trial);
    for (size_t s = 0; s < candidate.deltas.size(); ++s)
      for (auto& delta : candidate.deltas[s])
        if (delta.early < 0 && !timer_.earlyChange(int(s), delta.pin, delta.early, journal, trial))
          return false;
    return true;
  }
  for (size_t s = 0; s < candidate.deltas.size(); ++s)
    for (auto& delta : candidate.deltas[s]) {
      if (delta.late < 0 && lateGains && (!trial || scenarios[s].slow))
        timer_.lateChange(int(s), delta.pin, delta.late, journal, trial);
      if (delta.early > 0 && earlyGains)
        timer_.earlyChange(int(s), delta.pin, delta.early, journal, trial);
    }
  for (size_t s = 0; s < candidate.deltas.size(); ++s)
    for (auto& delta : candidate.deltas[s]) {
      if (delta.late > 0 && !timer_.lateChange(int(s), delta.pin, delta.late, journal, trial))
        return false;
      if (delta.early < 0 && !timer_.earlyChange(int(s), delta.pin, delta.early, journal, trial))
        return false;
    }
  return true;
}

double Engine::recoveredHold(const std::vector<JournalEntry>& journal) const {
  const auto& scenarios = timer_.scenarios();
  double margin = timer_.margins().hold;
  std::map<std::pair<int, int>, float> old;
  std::set<int> pins;
  for (const JournalEntry& entry : journal)
    if (entry.hold && timer_.isEndpoint(entry.scenario, entry.pin, true)) {
      old.emplace(std::make_pair(entry.pin, entry.scenario), entry.old);
      pins.insert(entry.pin);
    }
  double total = 0;
  for (int pin : pins) {
    double before = 1e30;
    for (size_t s = 0; s < scenarios.size(); ++s) {
      if (!(scenarios[s].endpointKind[size_t(pin)] & holdEnd))
        continue;
      auto found = old.find({pin, int(s)});
      before = std::min<double>(before, found != old.end() ? found->second : scenarios[s].hold[size_t(pin)]);
    }
    total += std::min(worstHold(pin), margin) - std::min(before, margin);
  }
  return total;
}

double Engine::recoveredSetup(const std::vector<JournalEntry>& journal) const {
  const auto& scenarios = timer_.scenarios();
  double margin = timer_.margins().setup, total = 0;
  for (const JournalEntry& entry : journal)
    if (!entry.hold && scenarios[size_t(entry.scenario)].slow && timer_.isEndpoint(entry.scenario, entry.pin, false))
      total += std::min<double>(timer_.setupOf(entry.scenario, entry.pin), margin) - std::min<double>(entry.old, margin);
  return total;
}

// setup recovered at the endpoint that the pass is working on
double Engine::ownRecovered(const std::vector<JournalEntry>& journal) const {
  double margin = timer_.margins().setup, total = 0;
  const auto& scenarios = timer_.scenarios();
  for (const JournalEntry& entry : journal)
    if (entry.pin == setupTarget_ && !entry.hold && scenarios[size_t(entry.scenario)].slow)
      total += std::min<double>(timer_.setupOf(entry.scenario, entry.pin), margin) -
               std::min<double>(entry.old, margin);
  return total;
}

std::string Engine::kindName(const Candidate& candidate) const {
  switch (candidate.kind) {
  case EditKind::swap:
    return "swap_pins";
  case EditKind::buffer:
    return "buffer";
  case EditKind::delay:
    return "delay";
  case EditKind::unbuffer:
    return "unbuffer";
  case EditKind::size:
    break;
  }
  const CellInfo* from = library_.forMaster(design_.instances[size_t(candidate.instance)].master);
  if (from && library_.vtSwap(*from, *candidate.master))
    return "vt";
  return candidate.area > 0 ? "upsize" : "downsize";
}

bool Engine::evaluate(Candidate& candidate, const std::function<double()>& objective) {
  if (refusedBefore(candidate)) {
    candidate.reason = "dropped";
    PassCounts& counts = counts_[pass_ + " " + kindName(candidate)];
    ++counts.attempted;
    ++counts.refused[candidate.reason];
    noteRefusal(candidate);
    return false;
  }

  // A setup edit refused on slack or gain is not judged again until a few
  // edits have changed the timing, because the walks of one endpoint and of
  // its neighbours offer it over and over.
  std::string key;
  if (pass_ == "setup") {
    key = std::to_string(int(candidate.kind)) + " " + std::to_string(candidate.instance) + " " +
          (candidate.master ? candidate.master->name : std::string()) + " " + std::to_string(candidate.pinA) + " " +
          std::to_string(candidate.pinB) + " " + std::to_string(candidate.net) + " " +
          std::to_string(candidate.loads.size()) + " " +
          (candidate.chain.empty() ? std::string() : candidate.chain[0]->name);
    auto found = refusals_.find(key);
    if (found != refusals_.end() && commits_ - found->second.commits < 16 && !refuserMoved(found->second)) {
      candidate.reason = found->second.reason;
      candidate.refusal = found->second.refusal;
      candidate.broken = found->second.broken;
      noteRefusal(candidate);
      return false;
    }
  }
  PassCounts& counts = counts_[pass_ + " " + kindName(candidate)];
  ++counts.attempted;
  bool good = judge(candidate, objective);
  if (!good) {
    ++counts.refused[candidate.reason];
    if (!key.empty() && (candidate.reason == "gain" || candidate.reason.rfind("slack_", 0) == 0))
      refusals_[key] = {commits_, candidate.reason, candidate.refusal, candidate.broken};
    noteRefusal(candidate);
  } else if (explaining_) {
    char line[96];
    std::snprintf(line, sizeof line, " good gain %.3f area %.4f", candidate.gain, candidate.area);
    explain("offer " + describe(candidate) + line);
  }
  return good;
}

// A refusal on slack stands until a later edit has lifted every endpoint
// that refused it by at least what that endpoint fell short, which the
// edit needs before it can pass. Neither floor of the rules can fall in
// the meantime.
bool Engine::refuserMoved(const CachedRefusal& cached) const {
  auto lifted = [&](const Refusal& refusal) {
    float slack =
        refusal.hold ? timer_.holdOf(refusal.scenario, refusal.pin) : timer_.setupOf(refusal.scenario, refusal.pin);
    return slack - refusal.before >= refusal.floor - refusal.now - 1e-3f;
  };
  if (cached.refusal.pin < 0)
    return false;
  if (!lifted(cached.refusal))
    return false;
  for (const Refusal& each : cached.broken)
    if (each.pin >= 0 && !lifted(each))
      return false;
  return true;
}

void Engine::beginViolation() {
  refusedNow_.clear();
  blockersNow_.clear();
}

// Refusals are counted by pass and reason, and slack refusals also by the
// rule, the state of the endpoint that refused and its corner's role.
void Engine::noteRefusal(const Candidate& candidate) {
  const std::string& why = candidate.reason;
  std::string key = pass_ + " " + why;
  std::string by;
  if (why.rfind("slack_", 0) == 0 && candidate.refusal.pin >= 0) {
    const Refusal& refusal = candidate.refusal;
    const Scenario& data = timer_.scenarios()[size_t(refusal.scenario)];
    key += refusal.rule == 'm' ? " margin" : " worst";
    key += refusal.before >= 0 ? " passing" : " failing";
    key += data.slow ? " slow" : " fast";
    if (translate(why) == "other_endpoint") {
      for (const Refusal& each : candidate.broken.empty() ? std::vector<Refusal>{refusal} : candidate.broken) {
        auto& vote = blockersNow_[each.pin];
        ++vote.first;
        if (vote.first == 1 || each.rule == 'w')
          vote.second = each;
      }
    }
    char line[256];
    std::snprintf(line, sizeof line, " by %s %s %s %.3f %.3f %.3f %s", data.name().c_str(),
                  design_.pinName(refusal.pin).c_str(), refusal.hold ? "hold" : "setup", refusal.before, refusal.now,
                  refusal.floor, refusal.rule == 'm' ? "margin" : "worst");
    by = line;
  }
  ++refusedNow_[translate(why)];
  ++refusalTally_[key];
  if (!explaining_)
    return;
  // the late changes that the edit's model gave in the refusing scenario
  std::string changes;
  int scenario = candidate.refusal.pin >= 0 ? candidate.refusal.scenario : -1;
  if (scenario >= 0 && size_t(scenario) < candidate.deltas.size())
    for (const Delta& delta : candidate.deltas[size_t(scenario)]) {
      if (std::fabs(delta.late) < 0.05)
        continue;
      char item[160];
      std::snprintf(item, sizeof item, " %s %+.2f", design_.pinName(delta.pin).c_str(), delta.late);
      changes += item;
    }
  if (!candidate.broken.empty())
    by += " breaks " + std::to_string(candidate.broken.size());
  explain("offer " + describe(candidate) + " refused " + why + by + (changes.empty() ? "" : " late" + changes));
}

std::string Engine::describe(const Candidate& candidate) const {
  std::string text = kindName(candidate);
  switch (candidate.kind) {
  case EditKind::size: {
    const Instance& instance = design_.instances[size_t(candidate.instance)];
    text += " " + instance.name + " " + design_.masters[size_t(instance.master)].name + " " +
            candidate.master->name;
    break;
  }
  case EditKind::swap:
    text += " " + design_.pinName(candidate.pinA) + " " + design_.pinName(candidate.pinB);
    break;
  case EditKind::buffer:
  case EditKind::delay:
    text += " " + design_.nets[size_t(candidate.net)].name + " " + std::to_string(candidate.chain.size()) + "x" +
            (candidate.chain.empty() ? std::string("-") : candidate.chain[0]->name) + " loads " +
            std::to_string(candidate.loads.size());
    break;
  case EditKind::unbuffer: {
    const Instance& instance = design_.instances[size_t(candidate.instance)];
    text += " " + instance.name + " " + design_.masters[size_t(instance.master)].name + " loads " +
            std::to_string(candidate.loads.size());
    break;
  }
  }
  return text;
}

void Engine::explain(const std::string& line) {
  if (explain_)
    std::fprintf(explain_, "%s\n", line.c_str());
}

bool Engine::judge(Candidate& candidate, const std::function<double()>& objective) {
  candidate.refusal = Refusal{};
  if (!model(candidate)) {
    candidate.reason = "best_size";
    return false;
  }
  std::string electric = electricCheck(candidate);
  if (!electric.empty()) {
    candidate.reason = "electric";
    return false;
  }
  double before = 0, after = 0;
  if (pass_ == "electrical") {
    for (const Electric& entry : candidate.electric) {
      double limitBefore = shrink(entry.kind, entry.limitBefore), limitAfter = shrink(entry.kind, entry.limitAfter);
      if (!entry.fresh && finiteValue(limitBefore))
        before += std::max(0.0, entry.before / limitBefore - 1);
      if (finiteValue(limitAfter))
        after += std::max(0.0, entry.after / limitAfter - 1);
    }
  }
  std::vector<JournalEntry> journal;
  if (pass_ != "electrical")
    before = objective();
  std::string slack;
  if (!applyDeltas(candidate, journal, true))
    slack = timer_.stoppedBy();
  if (slack.empty())
    slack = timer_.checkSlacks(journal);
  if (pass_ != "electrical")
    after = objective();
  if (pass_ == "hold" && slack.empty())
    candidate.recovered = recoveredHold(journal);
  if (pass_ == "setup" && slack.empty())
    candidate.recovered = recoveredSetup(journal);
  if (!slack.empty())
    candidate.refusal = timer_.refusal();

  // A trade whose total falls short while the edit lifts its own endpoint
  // is refused by the failing endpoints that paid for it, which are named
  // as rule 2 would name them without the trade.
  std::vector<Refusal> payers;
  if (pass_ == "setup" && slack.empty() && candidate.recovered <= timer_.margins().minGain &&
      ownRecovered(journal) > timer_.margins().minGain) {
    timer_.tradeSetup(false);
    for (const Refusal& payer : timer_.brokenIn(journal))
      if (payer.pin != setupTarget_ && !payer.hold)
        payers.push_back(payer);
    timer_.tradeSetup(true);
  }
  timer_.undo(journal);
  if (!payers.empty()) {
    auto most = std::max_element(payers.begin(), payers.end(), [](const Refusal& a, const Refusal& b) {
      return a.before - a.now < b.before - b.now;
    });
    candidate.refusal = *most;
    candidate.broken = payers;
    candidate.reason = "slack_setup";
    return false;
  }
  if (!slack.empty()) {
    candidate.reason = "slack_" + slack;
    // every endpoint that the edit breaks, for the reason of what is left
    candidate.broken.clear();
    if (translate(candidate.reason) == "other_endpoint") {
      timer_.collect(true);
      applyDeltas(candidate, journal, true);
      timer_.collect(false);
      candidate.broken = timer_.brokenIn(journal);
      timer_.undo(journal);
    }
    return false;
  }
  if (pass_ == "electrical") {
    candidate.gain = before - after;
    if (candidate.gain <= 1e-3) {
      candidate.reason = "gain";
      return false;
    }
    // remaining excess, kept to prefer edits that clear the net
    candidate.reason = after <= 1e-9 ? "" : "partial";
    return true;
  }
  candidate.gain = pass_ == "setup" ? candidate.recovered : after - before;
  if (candidate.gain <= timer_.margins().minGain) {
    candidate.reason = "gain";
    return false;
  }
  candidate.reason.clear();
  return true;
}

std::string Engine::routeReason(const std::vector<Point>& points) const {
  std::string reason;
  if (points.size() < 2)
    return "";
  if (!room_.routeFits(points, reason))
    return reason.empty() ? "no_tracks" : reason;
  return "";
}

bool Engine::roomCheck(Candidate& candidate) {
  if (refusedBefore(candidate)) {
    candidate.reason = "dropped";
    return false;
  }
  if (candidate.kind == EditKind::size) {
    Instance& instance = design_.instances[size_t(candidate.instance)];
    const CellInfo* current = library_.forMaster(instance.master);
    double areaChange = candidate.master->area - (current ? current->area : 0);
    Point at{instance.x, instance.y};
    if (areaChange > 0 && (room_.areaLeft() < areaChange || room_.regionAreaLeft(at) < areaChange)) {
      candidate.reason = "area_budget";
      return false;
    }
    candidate.moves.clear();
    long width = design_.masters[size_t(instance.master)].width;
    bool clockRule = onDontTouchNet(candidate.instance);
    Anchor anchor = clockRule ? registerAnchor(instance.orient) : Anchor::none;
    if (candidate.master->width > width || anchor == Anchor::right) {
      std::string reason;
      if (!room_.findGrowth(instance.name, candidate.master->width, candidate.moves, reason, anchor)) {
        candidate.reason = reason.empty() ? "no_site" : reason;
        return false;
      }
      // every net of a moved cell must find tracks again
      std::set<int> nets;
      for (auto& move : candidate.moves) {
        int moved = design_.findInstance(move.inst);
        if (moved < 0)
          continue;
        for (int pin : design_.instances[size_t(moved)].pins) {
          int net = design_.pins[size_t(pin)].net;
          if (net >= 0 && design_.nets[size_t(net)].kind == NetKind::signal)
            nets.insert(net);
        }
      }
      for (int net : nets) {
        std::vector<Point> points;
        for (int pin : design_.nets[size_t(net)].pins) {
          Point at = centre(pin);
          int owner = design_.pins[size_t(pin)].instance;
          if (owner >= 0)
            for (auto& move : candidate.moves)
              if (move.inst == design_.instances[size_t(owner)].name) {
                const Master& master = design_.masters[size_t(design_.instances[size_t(owner)].master)];
                at = Point{move.to.x + master.width / 2, move.to.y + master.height / 2};
              }
          points.push_back(at);
        }
        std::string reason = routeReason(points);
        if (!reason.empty()) {
          candidate.reason = reason;
          return false;
        }
      }
    }
    // a register is judged again where the room rules put it
    if (clockRule) {
      Placement self{instance.x, instance.y, instance.orient};
      for (const Move& move : candidate.moves)
        if (move.inst == instance.name)
          self = move.to;
      if (!registerMay(candidate.instance, candidate.master, self)) {
        candidate.reason = "dont_touch";
        return false;
      }
    }
    if (!resizeClear(candidate)) {
      candidate.reason = "dont_touch";
      return false;
    }
    return true;
  }
  if (candidate.kind == EditKind::swap || candidate.kind == EditKind::unbuffer)
    return true;
  std::vector<Point> points;
  int driver = design_.nets[size_t(candidate.net)].driver;
  if (driver >= 0)
    points.push_back(centre(driver));
  for (size_t i = 0; i < candidate.chain.size(); ++i)
    points.push_back(Point{candidate.places[i].x + candidate.chain[i]->width / 2,
                           candidate.places[i].y + candidate.chain[i]->height / 2});
  for (int pin : candidate.loads)
    points.push_back(centre(pin));
  std::string reason = routeReason(points);
  if (!reason.empty()) {
    candidate.reason = reason;
    return false;
  }
  return true;
}

bool Engine::commit(Candidate& candidate) {
  if (!roomCheck(candidate)) {
    ++counts_[pass_ + " " + kindName(candidate)].refused[candidate.reason];
    noteRefusal(candidate);
    return false;
  }
  if (options_.decideOnly)
    return true;
  std::string kind = kindName(candidate);
  std::vector<JournalEntry> journal;
  applyDeltas(candidate, journal, false);
  for (const JournalEntry& entry : journal)
    if (timer_.isEndpoint(entry.scenario, entry.pin, entry.hold))
      (entry.hold ? touchedHold_ : touchedSetup_).insert({entry.scenario, entry.pin});

  // A gain is credited only as far as the side inputs allow, so endpoints
  // further on keep their predicted slack while the real one moves. They
  // are listed so that the round's noise leaves them out.
  for (size_t s = 0; s < candidate.deltas.size(); ++s) {
    std::vector<int> late, early;
    for (const Delta& delta : candidate.deltas[s]) {
      if (delta.late != 0 || (delta.edges && (delta.rise != 0 || delta.fall != 0)))
        late.push_back(delta.pin);
      if (delta.early != 0)
        early.push_back(delta.pin);
    }
    for (int pin : timer_.coneEndpoints(int(s), late, false))
      reachedSetup_.insert({int(s), pin});
    for (int pin : timer_.coneEndpoints(int(s), early, true))
      reachedHold_.insert({int(s), pin});
  }
  timer_.spendAllowance(journal);
  timer_.refreshWorst(journal);
  commitNetlist(candidate);
  timer_.netlistChanged();
  ++commits_;
  ++counts_[pass_ + " " + kind].accepted;
  return true;
}

void Engine::commitNetlist(Candidate& candidate) {
  auto& scenarios = timer_.scenarios();
  for (size_t s = 0; s < scenarios.size(); ++s) {
    for (auto& entry : candidate.slews[s]) {
      scenarios[s].slewRise[size_t(entry.first)] = float(entry.second.rise);
      scenarios[s].slewFall[size_t(entry.first)] = float(entry.second.fall);
    }
    for (auto& entry : candidate.driverLoads[s])
      scenarios[s].load[size_t(entry.first)] = float(entry.second);
  }

  EditRecord record;
  if (candidate.kind == EditKind::size) {
    Instance& instance = design_.instances[size_t(candidate.instance)];
    const CellInfo* current = library_.forMaster(instance.master);
    double areaChange = candidate.master->area - (current ? current->area : 0);
    record.kind = "size";
    for (auto& move : candidate.moves) {
      record.lines.push_back("move " + move.inst + " " + text(move.to.x) + " " + text(move.to.y) + " " +
                             move.to.orient);
      int moved = design_.findInstance(move.inst);
      if (moved >= 0) {
        design_.instances[size_t(moved)].x = move.to.x;
        design_.instances[size_t(moved)].y = move.to.y;
        design_.instances[size_t(moved)].orient = move.to.orient;
        for (int pin : design_.instances[size_t(moved)].pins)
          if (design_.pins[size_t(pin)].net >= 0)
            touchedNets_.insert(design_.pins[size_t(pin)].net);
      }
    }
    record.lines.push_back("size " + instance.name + " " + candidate.master->name);
    room_.resizeCell(instance.name, candidate.master->width, areaChange, candidate.moves);
    instance.master = candidate.master->master;
    for (int pin : instance.pins)
      if (design_.pins[size_t(pin)].net >= 0)
        touchedNets_.insert(design_.pins[size_t(pin)].net);
    record.area = areaChange;
    areaAdded_ += areaChange;
    edits_.push_back(record);
    return;
  }

  if (candidate.kind == EditKind::swap) {
    Instance& instance = design_.instances[size_t(candidate.instance)];
    int first = candidate.pinA, second = candidate.pinB;
    int firstNet = design_.pins[size_t(first)].net, secondNet = design_.pins[size_t(second)].net;
    record.kind = "swap_pins";
    record.lines.push_back("swap_pins " + instance.name + " " + design_.pins[size_t(first)].name + " " +
                           design_.pins[size_t(second)].name);
    design_.moveLoad(first, secondNet);
    design_.moveLoad(second, firstNet);
    timer_.orderSwap(first, second);
    // timing records follow the signal, not the pin
    for (auto& scenario : scenarios) {
      std::swap(scenario.present[size_t(first)], scenario.present[size_t(second)]);
      std::swap(scenario.exported[size_t(first)], scenario.exported[size_t(second)]);
      std::swap(scenario.setup[size_t(first)], scenario.setup[size_t(second)]);
      std::swap(scenario.hold[size_t(first)], scenario.hold[size_t(second)]);
      std::swap(scenario.slewRise[size_t(first)], scenario.slewRise[size_t(second)]);
      std::swap(scenario.slewFall[size_t(first)], scenario.slewFall[size_t(second)]);
    }
    for (int c = 0; c < timer_.cornerCount(); ++c) {
      for (auto& sink : timer_.netParasitics(c, firstNet).sinks)
        if (sink.first == first)
          sink.first = second;
      for (auto& sink : timer_.netParasitics(c, secondNet).sinks)
        if (sink.first == second)
          sink.first = first;
    }
    touchedNets_.insert(firstNet);
    touchedNets_.insert(secondNet);
    edits_.push_back(record);
    return;
  }

  if (candidate.kind == EditKind::unbuffer) {
    Instance& buffer = design_.instances[size_t(candidate.instance)];
    int input = candidate.pinA, output = candidate.pinB;
    int outputNet = design_.pins[size_t(output)].net;

    // wires first, while the netlist is still the old one
    for (int c = 0; c < timer_.cornerCount(); ++c) {
      int scenario = -1;
      for (size_t s = 0; s < scenarios.size() && scenario < 0; ++s)
        if (scenarios[s].corner == c)
          scenario = int(s);
      if (scenario < 0)
        continue;
      UnbufferWires wires = unbufferWires(scenario, candidate);
      NetParasitics gone = timer_.netParasitics(c, outputNet);
      NetParasitics& merged = timer_.netParasitics(c, candidate.net);
      std::vector<std::pair<int, float>> sinks;
      for (auto& sink : merged.sinks)
        if (sink.first != input)
          sinks.push_back({sink.first, float(std::max(0.0, sink.second + wires.toOthers))});
      for (int pin : candidate.loads)
        sinks.push_back({pin, float(wires.toInput + gone.delayTo(pin) + wires.toLoads)});
      merged.sinks = sinks;
      merged.wireCap += gone.wireCap;
      NetParasitics& cleared = timer_.netParasitics(c, outputNet);
      cleared.wireCap = 0;
      cleared.sinks.clear();
    }

    for (int pin : candidate.loads)
      design_.moveLoad(pin, candidate.net);
    design_.moveLoad(input, -1);
    design_.moveLoad(output, -1);
    design_.nets[size_t(outputNet)].driver = -1;
    design_.nets[size_t(outputNet)].removed = true;
    buffer.removed = true;
    room_.removeCell(buffer.name, -candidate.area);
    touchedNets_.erase(outputNet);
    touchedNets_.insert(candidate.net);

    // Earlier resizes of the buffer leave the list with their moves. The
    // neighbours then stay where they were, on sites that the list leaves
    // free, because the buffer held them until it was removed.
    record.area = candidate.area;
    for (auto it = edits_.begin(); it != edits_.end();) {
      if (it->kind == "size" && it->lines.back().rfind("size " + buffer.name + " ", 0) == 0) {
        record.area += it->area;
        it = edits_.erase(it);
      } else {
        ++it;
      }
    }

    record.kind = "unbuffer";
    record.lines.push_back("unbuffer " + buffer.name);
    areaAdded_ += candidate.area;
    edits_.push_back(record);
    return;
  }

  // buffers and delay chains: wires first, while the netlist is still the old one
  std::vector<ChainTiming> perCorner(size_t(timer_.cornerCount()));
  for (int c = 0; c < timer_.cornerCount(); ++c)
    for (size_t s = 0; s < scenarios.size(); ++s)
      if (scenarios[s].corner == c) {
        perCorner[size_t(c)] = chainTiming(int(s), candidate);
        break;
      }

  std::vector<Point> route;
  int driver = design_.nets[size_t(candidate.net)].driver;
  if (driver >= 0)
    route.push_back(centre(driver));

  record.kind = candidate.kind == EditKind::delay ? "delay" : "buffer";
  int previousNet = candidate.net;
  std::vector<int> inputs, outputs, nets;
  std::string loadText;
  for (int pin : candidate.loads)
    loadText += " " + design_.pinName(pin);
  for (size_t i = 0; i < candidate.chain.size(); ++i) {
    const CellInfo* cell = candidate.chain[i];
    const Placement& place = candidate.places[i];
    // a name already in the database (a start that carries earlier edits) is skipped
    std::string name, netName;
    do {
      name = "eco_r" + std::to_string(design_.round) + "_" + std::to_string(++newCells_);
      netName = name + "_net";
    } while (design_.findInstance(name) >= 0 || design_.findNet(netName) >= 0);
    const LibCell* lib = cell->cell;
    int instance = design_.addInstance(name, cell->master, place.x, place.y, place.orient);
    design_.instances[size_t(instance)].added = true;
    int net = design_.addNet(netName);
    int input = design_.addPin(instance, firstInput(lib), previousNet);
    design_.pins[size_t(input)].direction = Direction::input;
    int output = design_.addPin(instance, firstOutput(lib), net);
    design_.pins[size_t(output)].direction = Direction::output;
    design_.pins[size_t(output)].drives = true;
    design_.nets[size_t(net)].driver = output;
    record.lines.push_back(record.kind + " " + name + " " + cell->name + " " + text(place.x) + " " + text(place.y) +
                           " " + place.orient + " " + design_.nets[size_t(previousNet)].name + " " + netName +
                           loadText);
    for (int pin : candidate.loads)
      design_.moveLoad(pin, net);
    room_.addCell(name, cell->width, cell->height, place, cell->area);
    route.push_back(Point{place.x + cell->width / 2, place.y + cell->height / 2});
    inputs.push_back(input);
    outputs.push_back(output);
    nets.push_back(net);
    touchedNets_.insert(net);
    previousNet = net;
  }
  touchedNets_.insert(candidate.net);
  for (int pin : candidate.loads)
    route.push_back(centre(pin));
  room_.useRoute(route);

  timer_.growPins();
  for (int input : inputs)
    timer_.addCellArcs(design_.pins[size_t(input)].instance);
  std::vector<int> chainPins;
  for (size_t i = 0; i < inputs.size(); ++i) {
    chainPins.push_back(inputs[i]);
    chainPins.push_back(outputs[i]);
  }
  timer_.orderChain(driver, chainPins, candidate.loads);

  for (size_t s = 0; s < scenarios.size(); ++s) {
    Scenario& scenario = scenarios[s];
    float setup = 1e30f, hold = 1e30f;
    for (int pin : candidate.loads) {
      setup = std::min(setup, scenario.setup[size_t(pin)]);
      hold = std::min(hold, scenario.hold[size_t(pin)]);
    }
    for (size_t i = 0; i < inputs.size(); ++i) {
      for (int pin : {inputs[i], outputs[i]}) {
        scenario.present[size_t(pin)] = 1;
        scenario.setup[size_t(pin)] = setup;
        scenario.hold[size_t(pin)] = hold;
      }
      const auto& slews = candidate.chainSlews[s];
      if (2 * i + 1 < slews.size()) {
        scenario.slewRise[size_t(inputs[i])] = float(slews[2 * i].rise);
        scenario.slewFall[size_t(inputs[i])] = float(slews[2 * i].fall);
        scenario.slewRise[size_t(outputs[i])] = float(slews[2 * i + 1].rise);
        scenario.slewFall[size_t(outputs[i])] = float(slews[2 * i + 1].fall);
      }
    }
  }

  for (int c = 0; c < timer_.cornerCount(); ++c) {
    const ChainTiming& timing = perCorner[size_t(c)];
    if (!timing.ok)
      continue;
    NetParasitics& old = timer_.netParasitics(c, candidate.net);
    double ratio = timing.wireBefore > 1e-9 ? timing.wireAfter / timing.wireBefore : 1;
    old.wireCap = float(timing.wireAfter);
    std::vector<std::pair<int, float>> kept;
    for (auto& sink : old.sinks)
      if (std::find(candidate.loads.begin(), candidate.loads.end(), sink.first) == candidate.loads.end())
        kept.push_back({sink.first, float(sink.second * ratio)});
    kept.push_back({inputs[0], float(timing.wireIn[0])});
    old.sinks = kept;
    for (size_t i = 0; i < nets.size(); ++i) {
      NetParasitics& fresh = timer_.netParasitics(c, nets[i]);
      fresh.extracted = false;
      fresh.wireCap = float(timing.newWire[i]);
      fresh.sinks.clear();
      if (i + 1 < nets.size())
        fresh.sinks.push_back({inputs[i + 1], float(timing.wireIn[i + 1])});
      else
        for (size_t j = 0; j < candidate.loads.size(); ++j)
          fresh.sinks.push_back({candidate.loads[j], float(timing.wireOut[j])});
    }
  }
  for (size_t s = 0; s < scenarios.size(); ++s) {
    const ChainTiming& timing = perCorner[size_t(scenarios[s].corner)];
    for (size_t i = 0; i < outputs.size() && i < timing.cellLoad.size(); ++i)
      scenarios[s].load[size_t(outputs[i])] = float(timing.cellLoad[i]);
  }

  record.area = candidate.area;
  areaAdded_ += candidate.area;
  edits_.push_back(record);
}

int Engine::reasonRank(const std::string& reason) {
  // The blocker of the preferred edit comes first, so a grown cell that
  // would push a dont_touch neighbour is not reported as a missing site. An
  // edit that a reroute refused was the fix of an earlier round, and its
  // refusal goes before all others.
  static const char* order[] = {"dropped",    "area_budget",    "dont_touch", "no_site",
                                "no_tracks",  "setup_guard",    "other_endpoint", "wns_guard",
                                "electrical_limit", "small_gain", "macro_limited", "best_size"};
  for (int i = 0; i < 12; ++i)
    if (reason == order[i])
      return i;
  return 13;
}

// the reason a refused edit gives to the violation it was made for
std::string Engine::translate(const std::string& why) const {
  if (why == "slack_hold")
    return pass_ == "hold" ? "other_endpoint" : "setup_guard";
  if (why == "slack_setup")
    return pass_ == "setup" ? "other_endpoint" : "setup_guard";
  if (why == "electric")
    return "electrical_limit";
  if (why == "gain")
    return "small_gain";
  if (why.empty() || why == "partial")
    return "best_size";
  return why;
}

bool Engine::pickAndCommit(std::vector<Candidate>& candidates, const std::function<double()>& objective,
                           std::string& reason) {
  std::vector<size_t> good;
  for (size_t i = 0; i < candidates.size(); ++i) {
    if (outOfTime()) {
      timeUp_ = true;
      break;
    }
    if (evaluate(candidates[i], objective)) {
      good.push_back(i);
    } else {
      std::string why = translate(candidates[i].reason);
      if (reason.empty() || reasonRank(why) < reasonRank(reason))
        reason = why;
    }
  }
  std::stable_sort(good.begin(), good.end(), [&](size_t a, size_t b) {
    bool fullA = candidates[a].reason.empty(), fullB = candidates[b].reason.empty();
    if (fullA != fullB)
      return fullA;
    if (pass_ == "electrical" && fullA)
      return candidates[a].area < candidates[b].area;
    // setup weighs the gain against the area it costs
    if (pass_ == "setup") {
      double scoreA = candidates[a].gain / std::max(candidates[a].area, 0.02);
      double scoreB = candidates[b].gain / std::max(candidates[b].area, 0.02);
      if (std::fabs(scoreA - scoreB) > 1e-6)
        return scoreA > scoreB;
    }
    if (std::fabs(candidates[a].gain - candidates[b].gain) > 1e-6)
      return candidates[a].gain > candidates[b].gain;
    return candidates[a].area < candidates[b].area;
  });
  for (size_t index : good) {
    Candidate& candidate = candidates[index];
    if (!commit(candidate)) {
      std::string why = translate(candidate.reason);
      if (reason.empty() || reasonRank(why) < reasonRank(reason))
        reason = why;
      continue;
    }
    reason.clear();
    return true;
  }
  return false;
}

bool Engine::onDontTouchNet(int instance) const {
  for (int pin : design_.instances[size_t(instance)].pins) {
    int net = design_.pins[size_t(pin)].net;
    if (net >= 0 && (design_.nets[size_t(net)].dontTouch || design_.nets[size_t(net)].kind != NetKind::signal))
      return true;
  }
  return false;
}

bool Engine::resizable(int instance, const CellInfo* to) const {
  const Instance& entry = design_.instances[size_t(instance)];
  if (entry.removed || entry.physical || entry.status == "fixed" || entry.status == "locked")
    return false;
  if (design_.masters[size_t(entry.master)].kind != "core")
    return false;
  bool dontTouchNet = onDontTouchNet(instance);
  if (!entry.dontTouch && !dontTouchNet)
    return true;
  if (!dontTouchNet || !to || !timer_.isSequential(instance) || timer_.isMacro(instance))
    return false;

  // Where the clock wires on the pin are known, every master of the class is
  // offered and the room check refuses what breaks the clock pin rule, so the
  // violation is left with dont_touch. Without them only a Vt swap is offered.
  int clock = registerClock(instance);
  if (clock >= 0) {
    const Pin& pin = design_.pins[size_t(clock)];
    if (access_.pinContact(pin.net, pin.name, entry.startMaster, entry.startX, entry.startY, entry.startMaster,
                           entry.startX, entry.startY, entry.orient) == Contact::kept)
      return true;
  }
  return registerMay(instance, to, Placement{entry.x, entry.y, entry.orient});
}

// the clock pin of a register when it is the cell's only pin on a dont-touch
// net and that net is a clock net, otherwise -1
int Engine::registerClock(int instance) const {
  const Instance& entry = design_.instances[size_t(instance)];
  const CellInfo* info = library_.forMaster(entry.master);
  if (!info || !info->cell)
    return -1;
  int clock = -1;
  for (int pin : entry.pins) {
    int net = design_.pins[size_t(pin)].net;
    if (net < 0 || !(design_.nets[size_t(net)].dontTouch || design_.nets[size_t(net)].kind != NetKind::signal))
      continue;
    const std::string& name = design_.pins[size_t(pin)].name;
    const LibPin* lib = info->cell->pin(name);
    bool clocking = lib && lib->clock;
    for (const Sequential& group : info->cell->sequentials)
      clocking = clocking || namedIn(group.clockedOn, name) || namedIn(group.enable, name);
    if (clock >= 0 || design_.nets[size_t(net)].kind != NetKind::clock || !clocking)
      return -1;
    clock = pin;
  }
  return clock;
}

// A register may take another master of its class with the new master at
// the given place. The pins on dont-touch nets keep their load within 1% of
// the exported master's in every corner, and the kept wires of the clock net
// that land on the exported clock pin land on the new one. Without such
// wires only a Vt swap of the same footprint is allowed.
bool Engine::registerMay(int instance, const CellInfo* to, const Placement& at) const {
  const Instance& entry = design_.instances[size_t(instance)];
  const CellInfo* current = library_.forMaster(entry.master);
  if (!current || !to || !timer_.isSequential(instance) || timer_.isMacro(instance))
    return false;
  for (size_t s = 0; s < timer_.scenarios().size(); ++s) {
    const LibCell* oldCell = timer_.masterCell(int(s), entry.startMaster);
    const LibCell* newCell = timer_.masterCell(int(s), to->master);
    if (!oldCell || !newCell)
      return false;
    for (int pin : entry.pins) {
      int net = design_.pins[size_t(pin)].net;
      if (net < 0 || !(design_.nets[size_t(net)].dontTouch || design_.nets[size_t(net)].kind != NetKind::signal))
        continue;
      double before = timer_.pinCapAs(oldCell, design_.pins[size_t(pin)].name);
      double after = timer_.pinCapAs(newCell, design_.pins[size_t(pin)].name);
      if (std::fabs(after - before) > 0.01 * before + 1e-9)
        return false;
    }
  }

  int clock = registerClock(instance);
  Contact contact = Contact::unknown;
  if (clock >= 0 && at.orient == entry.orient)
    contact = access_.pinContact(design_.pins[size_t(clock)].net, design_.pins[size_t(clock)].name, entry.startMaster,
                                 entry.startX, entry.startY, to->master, at.x, at.y, at.orient);
  if (contact == Contact::unknown)
    return library_.vtSwap(*current, *to) && at.x == entry.x && at.y == entry.y;
  return contact == Contact::kept;
}

void Engine::sizeCandidates(int instance, bool faster, bool vtOnly, bool slower, std::vector<Candidate>& out) const {
  const CellInfo* current = library_.forMaster(design_.instances[size_t(instance)].master);
  if (!current)
    return;
  // sizes keep the Vt; only the three nearest sizes each way are tried
  std::vector<const CellInfo*> bigger, smaller, swaps;
  for (const CellInfo* other : library_.alternatives(*current)) {
    if (library_.vtSwap(*current, *other))
      swaps.push_back(other);
    else if (other->vt == current->vt && other->area > current->area)
      bigger.push_back(other);
    else if (other->vt == current->vt && other->area < current->area)
      smaller.insert(smaller.begin(), other);
  }
  std::vector<const CellInfo*> chosen;
  for (const CellInfo* other : swaps)
    if ((faster && other->vt > current->vt) || (slower && other->vt < current->vt))
      chosen.push_back(other);
  if (!vtOnly) {
    const auto& sizes = faster ? bigger : smaller;
    for (size_t i = 0; i < sizes.size() && i < 3; ++i)
      chosen.push_back(sizes[i]);
  }
  for (const CellInfo* other : chosen) {
    if (!resizable(instance, other))
      continue;
    Candidate candidate;
    candidate.kind = EditKind::size;
    candidate.instance = instance;
    candidate.master = other;
    candidate.area = other->area - current->area;
    out.push_back(candidate);
  }
}

void Engine::swapCandidates(int instance, int inputPin, int scenario, std::vector<Candidate>& out) const {
  const Instance& entry = design_.instances[size_t(instance)];
  const CellInfo* info = library_.forMaster(entry.master);
  if (!info || info->symmetric.empty() || !resizable(instance, nullptr))
    return;
  const std::string& name = design_.pins[size_t(inputPin)].name;
  for (auto& pair : info->symmetric) {
    std::string partner;
    if (pair.first == name)
      partner = pair.second;
    else if (pair.second == name)
      partner = pair.first;
    else
      continue;
    int other = -1;
    for (int pin : entry.pins)
      if (design_.pins[size_t(pin)].name == partner)
        other = pin;
    if (other < 0 || design_.pins[size_t(other)].net < 0)
      continue;
    if (timer_.setupOf(scenario, other) <= timer_.setupOf(scenario, inputPin) + 0.5f)
      continue;
    Candidate candidate;
    candidate.kind = EditKind::swap;
    candidate.instance = instance;
    candidate.pinA = inputPin;
    candidate.pinB = other;
    out.push_back(candidate);
  }
}

// A buffer whose loads can move to its input net: both nets are plain
// signal nets without a port, the input net has one driver, a cell output,
// and the output net has loads. A buffer added in this round is kept, so
// that no list deletes a cell that it adds.
void Engine::unbufferCandidates(int instance, std::vector<Candidate>& out) const {
  const Instance& entry = design_.instances[size_t(instance)];
  if (entry.added || entry.removed || entry.dontTouch || entry.physical || entry.status == "fixed" || entry.status == "locked")
    return;
  if (design_.masters[size_t(entry.master)].kind != "core")
    return;
  const CellInfo* info = library_.forMaster(entry.master);
  if (!info || !info->identity || !info->cell)
    return;
  int input = -1, output = -1, signals = 0;
  for (int pin : entry.pins) {
    const LibPin* lib = info->cell->pin(design_.pins[size_t(pin)].name);
    if (!lib)
      continue;
    if (lib->direction == Direction::input) {
      input = pin;
      ++signals;
    } else if (lib->direction == Direction::output || lib->direction == Direction::inout) {
      output = pin;
      ++signals;
    }
  }
  if (signals != 2 || input < 0 || output < 0)
    return;
  int inputNet = design_.pins[size_t(input)].net, outputNet = design_.pins[size_t(output)].net;
  if (inputNet < 0 || outputNet < 0 || inputNet == outputNet)
    return;
  for (int net : {inputNet, outputNet}) {
    const Net& signal = design_.nets[size_t(net)];
    if (signal.removed || signal.kind != NetKind::signal || signal.dontTouch || signal.macroPin || signal.marked)
      return;
    int drivers = 0;
    for (int pin : signal.pins) {
      if (design_.pins[size_t(pin)].instance < 0)
        return;
      if (design_.pins[size_t(pin)].drives)
        ++drivers;
    }
    if (drivers != 1)
      return;
  }
  int driver = design_.nets[size_t(inputNet)].driver;
  if (driver < 0 || design_.pins[size_t(driver)].instance < 0 || design_.nets[size_t(outputNet)].driver != output)
    return;
  std::vector<int> loads = sinksOf(outputNet);
  if (loads.empty())
    return;
  Candidate candidate;
  candidate.kind = EditKind::unbuffer;
  candidate.instance = instance;
  candidate.net = inputNet;
  candidate.pinA = input;
  candidate.pinB = output;
  candidate.loads = loads;
  candidate.area = -info->area;
  out.push_back(candidate);
}

bool Engine::placeChain(Candidate& candidate, long idealX, long idealY, std::string& reason) {
  long total = 0;
  double area = 0;
  for (auto* cell : candidate.chain) {
    total += cell->width;
    area += cell->area;
  }
  candidate.area = area;
  if (room_.areaLeft() < area) {
    reason = "area_budget";
    return false;
  }
  Placement at;
  std::function<bool(const Placement&)> accept;
  if (access_.active())
    accept = [&](const Placement& place) { return chainClear(candidate, place); };
  if (!room_.findSite(total, Point{idealX, idealY}, at, reason, accept)) {
    if (reason.empty())
      reason = "no_site";
    if (reason == "dont_touch") {
      candidate.reason = reason;
      ++counts_[pass_ + " " + kindName(candidate)].refused[reason];
      noteRefusal(candidate);
    }
    return false;
  }
  candidate.places.clear();
  long x = at.x;
  for (auto* cell : candidate.chain) {
    candidate.places.push_back(Placement{x, at.y, at.orient});
    x += cell->width;
  }
  return true;
}

// nets of an instance's pins, in the order of the master's access shapes
std::vector<int> Engine::instanceNets(int instance, int master) const {
  std::vector<int> nets;
  if (size_t(master) >= design_.masterShapes.size())
    return nets;
  const MasterShapes& shapes = design_.masterShapes[size_t(master)];
  nets.assign(shapes.pins.size(), unconnected);
  for (int pin : design_.instances[size_t(instance)].pins) {
    int at = shapes.findPin(design_.pins[size_t(pin)].name);
    if (at >= 0 && design_.pins[size_t(pin)].net >= 0)
      nets[size_t(at)] = design_.pins[size_t(pin)].net;
  }
  return nets;
}

bool Engine::chainClear(const Candidate& candidate, const Placement& at) const {
  long x = at.x;
  for (size_t i = 0; i < candidate.chain.size(); ++i) {
    const CellInfo* cell = candidate.chain[i];
    std::vector<int> nets;
    if (size_t(cell->master) < design_.masterShapes.size()) {
      const MasterShapes& shapes = design_.masterShapes[size_t(cell->master)];
      std::string input = firstInput(cell->cell), output = firstOutput(cell->cell);
      nets.assign(shapes.pins.size(), unconnected);
      for (size_t pin = 0; pin < shapes.pins.size(); ++pin)
        if (shapes.pins[pin] == input)
          nets[pin] = i == 0 ? candidate.net : freshNet;
        else if (shapes.pins[pin] == output)
          nets[pin] = freshNet;
    }
    if (!access_.clear(cell->master, x, at.y, at.orient, nets))
      return false;
    x += cell->width;
  }
  return true;
}

// the resized cell with its new master, and every neighbour at its new place
bool Engine::resizeClear(const Candidate& candidate) const {
  if (!access_.active())
    return true;
  const Instance& instance = design_.instances[size_t(candidate.instance)];
  Placement self{instance.x, instance.y, instance.orient};
  for (const Move& move : candidate.moves)
    if (move.inst == instance.name)
      self = move.to;
  int master = candidate.master->master;
  if (!access_.clear(master, self.x, self.y, self.orient, instanceNets(candidate.instance, master)))
    return false;
  for (const Move& move : candidate.moves) {
    int moved = design_.findInstance(move.inst);
    if (moved < 0 || moved == candidate.instance)
      continue;
    int neighbour = design_.instances[size_t(moved)].master;
    if (!access_.clear(neighbour, move.to.x, move.to.y, move.to.orient, instanceNets(moved, neighbour)))
      return false;
  }
  return true;
}

std::string editKey(const std::string& kind, const std::string& instance, const std::string& master,
                    const std::string& net, std::vector<std::string> pins) {
  std::sort(pins.begin(), pins.end());
  std::string key = kind;
  if (kind == "size")
    key += " " + instance + " " + master;
  else if (kind == "swap_pins" || kind == "unbuffer")
    key += " " + instance;
  else if (kind == "buffer" || kind == "delay")
    key += " " + master + " " + net;
  else
    return "";
  for (auto& pin : pins)
    key += " " + pin;
  return key;
}

std::string refusedKey(const std::vector<std::string>& fields) {
  const std::string& kind = fields[0];
  if (kind == "size" && fields.size() == 3)
    return editKey(kind, fields[1], fields[2], "", {});
  if (kind == "swap_pins" && fields.size() == 4)
    return editKey(kind, fields[1], "", "", {fields[2], fields[3]});
  if (kind == "unbuffer" && fields.size() == 2)
    return editKey(kind, fields[1], "", "", {});
  if ((kind == "buffer" || kind == "delay") && fields.size() >= 9)
    return editKey(kind, "", fields[2], fields[6], std::vector<std::string>(fields.begin() + 8, fields.end()));
  return "";
}

std::string Engine::offeredKey(const Candidate& candidate) const {
  switch (candidate.kind) {
  case EditKind::size:
    return editKey("size", design_.instances[size_t(candidate.instance)].name, candidate.master->name, "", {});
  case EditKind::swap:
    return editKey("swap_pins", design_.instances[size_t(candidate.instance)].name, "", "",
                   {design_.pins[size_t(candidate.pinA)].name, design_.pins[size_t(candidate.pinB)].name});
  case EditKind::unbuffer:
    return editKey("unbuffer", design_.instances[size_t(candidate.instance)].name, "", "", {});
  case EditKind::buffer:
  case EditKind::delay:
    break;
  }
  if (candidate.chain.empty())
    return "";
  std::vector<std::string> loads;
  for (int pin : candidate.loads)
    loads.push_back(design_.pinName(pin));
  return editKey(candidate.kind == EditKind::delay ? "delay" : "buffer", "", candidate.chain[0]->name,
                 design_.nets[size_t(candidate.net)].name, loads);
}

bool Engine::refusedBefore(const Candidate& candidate) const {
  return !refusedKeys_.empty() && refusedKeys_.count(offeredKey(candidate)) != 0;
}

// A search that ends with no edit reports best_size or macro_limited only
// when no edit was found at all. Where edits were found and refused, the
// refusal is the truer reason, and other_endpoint names the endpoint that
// refused the most of them.
void Engine::setReason(const std::string& kind, int pin, const std::string& reason) {
  std::string why = reason;
  if (why == "best_size" || why == "macro_limited") {
    for (const char* refusal : {"dropped", "other_endpoint", "electrical_limit", "small_gain"})
      if (refusedNow_.count(refusal)) {
        why = refusal;
        break;
      }
  }
  if (why == "other_endpoint") {
    // ties go to an endpoint other than the violation's own
    int votes = 0;
    Refusal blocker;
    for (auto& entry : blockersNow_) {
      bool better = entry.second.first > votes ||
                    (entry.second.first == votes && blocker.pin == pin && entry.first != pin);
      if (better) {
        votes = entry.second.first;
        blocker = entry.second.second;
      }
    }
    if (blocker.rule == 'w')
      why = "wns_guard";
    blocked_[{kind, pin}] = blocker;
  }
  reasons_[{kind, pin}] = why;
}

std::vector<std::pair<char, int>> Engine::netViolations(int net, bool shrunk) const {
  std::vector<std::pair<char, int>> out;
  const Net& entry = design_.nets[size_t(net)];
  const auto& scenarios = timer_.scenarios();
  for (size_t s = 0; s < scenarios.size(); ++s) {
    for (int pin : entry.pins) {
      if (!scenarios[s].present[size_t(pin)] && !scenarios[s].limit(pin))
        continue;
      double limit = slewLimit(int(s), pin);
      if (shrunk)
        limit = shrink('s', limit);
      if (finiteValue(limit) && worstOf(slewsAt(int(s), pin)) > limit + 1e-6 && scenarios[s].present[size_t(pin)])
        out.push_back({'s', pin});
    }
    if (entry.driver >= 0) {
      double limit = capLimit(int(s), entry.driver, nullptr);
      if (shrunk)
        limit = shrink('c', limit);
      if (finiteValue(limit) && loadAt(int(s), entry.driver) > limit + 1e-6)
        out.push_back({'c', entry.driver});
      double fanout = fanoutLimit(int(s), entry.driver);
      if (finiteValue(fanout) && fanoutOf(net) > fanout + 1e-6)
        out.push_back({'f', entry.driver});
    }
  }
  std::sort(out.begin(), out.end());
  out.erase(std::unique(out.begin(), out.end()), out.end());
  return out;
}

bool Engine::fixElectricalNet(int net, std::string& reason) {
  const Net& entry = design_.nets[size_t(net)];
  if (entry.kind != NetKind::signal || entry.dontTouch) {
    reason = "dont_touch";
    return false;
  }
  int driver = entry.driver;
  if (driver < 0) {
    reason = "best_size";
    return false;
  }
  auto objective = [] { return 0.0; };
  bool fixedSome = false;

  for (int attempt = 0; attempt < 3; ++attempt) {
    if (netViolations(net, true).empty())
      return true;
    if (outOfTime()) {
      timeUp_ = true;
      reason = "fixable";
      return fixedSome;
    }
    std::vector<Candidate> candidates;
    int instance = design_.pins[size_t(driver)].instance;
    if (instance >= 0 && !timer_.isMacro(instance))
      sizeCandidates(instance, true, false, false, candidates);
    std::sort(candidates.begin(), candidates.end(),
              [](const Candidate& a, const Candidate& b) { return a.area < b.area; });

    // buffer the far sinks
    std::vector<int> sinks = sinksOf(net);
    Point from = centre(driver);
    std::stable_sort(sinks.begin(), sinks.end(), [&](int a, int b) {
      Point pa = centre(a), pb = centre(b);
      return std::labs(pa.x - from.x) + std::labs(pa.y - from.y) > std::labs(pb.x - from.x) + std::labs(pb.y - from.y);
    });
    size_t count = sinks.size();
    double fanoutCap = 1e30;
    for (size_t s = 0; s < timer_.scenarios().size(); ++s)
      fanoutCap = std::min(fanoutCap, fanoutLimit(int(s), driver));
    std::vector<size_t> splits;
    for (size_t size : {count / 2, count / 3, (2 * count) / 3, count})
      if (size >= 1 && std::find(splits.begin(), splits.end(), size) == splits.end())
        splits.push_back(size);
    if (finiteValue(fanoutCap) && double(count) > fanoutCap) {
      size_t least = count + 1 - size_t(fanoutCap);
      for (auto& size : splits)
        size = std::max(size, least);
      std::sort(splits.begin(), splits.end());
      splits.erase(std::unique(splits.begin(), splits.end()), splits.end());
    }
    std::vector<Candidate> buffered;
    std::string placeReason;
    const auto& buffers = library_.buffers();
    for (size_t size : splits) {
      std::vector<int> group(sinks.begin(), sinks.begin() + long(size));
      long sumX = 0, sumY = 0;
      for (int pin : group) {
        Point at = centre(pin);
        sumX += at.x;
        sumY += at.y;
      }
      long idealX = sumX / long(group.size()), idealY = sumY / long(group.size());
      size_t tried = 0;
      for (const CellInfo* buffer : buffers) {
        if (tried++ >= 6)
          break;
        Candidate candidate;
        candidate.kind = EditKind::buffer;
        candidate.net = net;
        candidate.loads = group;
        candidate.chain = {buffer};
        std::string why;
        if (!placeChain(candidate, idealX, idealY, why)) {
          if (placeReason.empty() || reasonRank(why) < reasonRank(placeReason))
            placeReason = why;
          continue;
        }
        buffered.push_back(candidate);
      }
    }

    std::string why;
    bool done = false;
    if (!candidates.empty()) {
      // an upsize that clears the net is taken before any buffer
      std::vector<Candidate> full = candidates;
      for (auto& candidate : full)
        if (evaluate(candidate, objective) && candidate.reason.empty() && commit(candidate)) {
          done = true;
          break;
        }
    }
    if (!done) {
      std::vector<Candidate> all = buffered;
      all.insert(all.end(), candidates.begin(), candidates.end());
      done = pickAndCommit(all, objective, why);
    }
    if (!done) {
      if (why.empty() || (!placeReason.empty() && reasonRank(placeReason) < reasonRank(why)))
        why = placeReason.empty() ? "best_size" : placeReason;
      reason = why;
      return fixedSome;
    }
    fixedSome = true;
    if (options_.decideOnly) {
      reason = "fixable";
      return true;
    }
    driver = design_.nets[size_t(net)].driver;
  }
  if (!netViolations(net, true).empty())
    reason = "best_size";
  return fixedSome;
}

void Engine::electricalPass(bool touchedOnly) {
  pass_ = "electrical";
  std::vector<int> nets;
  if (touchedOnly) {
    nets.assign(touchedNets_.begin(), touchedNets_.end());
  } else {
    std::set<int> seen;
    const auto& scenarios = timer_.scenarios();
    for (size_t s = 0; s < scenarios.size(); ++s)
      for (size_t pin = 0; pin < design_.pins.size(); ++pin)
        if (scenarios[s].limit(int(pin)) && design_.pins[pin].net >= 0)
          seen.insert(design_.pins[pin].net);
    nets.assign(seen.begin(), seen.end());
  }
  std::vector<std::pair<double, int>> order;
  for (int net : nets) {
    auto violations = netViolations(net, true);
    if (violations.empty())
      continue;
    double worst = 0;
    const auto& scenarios = timer_.scenarios();
    for (size_t s = 0; s < scenarios.size(); ++s)
      for (auto& violation : violations) {
        int pin = violation.second;
        double value = violation.first == 's' ? worstOf(slewsAt(int(s), pin))
                       : violation.first == 'c' ? loadAt(int(s), pin)
                                                : double(fanoutOf(net));
        double limit = violation.first == 's' ? slewLimit(int(s), pin)
                       : violation.first == 'c' ? capLimit(int(s), pin, nullptr)
                                                : fanoutLimit(int(s), pin);
        if (finiteValue(limit) && limit > 0)
          worst = std::max(worst, value / limit);
      }
    order.push_back({-worst, net});
  }
  std::sort(order.begin(), order.end());
  log_("electrical " + std::string(touchedOnly ? "again" : "first") + ": " + std::to_string(order.size()) +
       " nets over the shrunk limits");
  for (auto& item : order) {
    int net = item.second;
    auto violations = netViolations(net, true);
    if (violations.empty())
      continue;
    beginViolation();
    std::string reason;
    if (timeUp_ || outOfTime()) {
      timeUp_ = true;
      reason = "fixable";
    } else {
      fixElectricalNet(net, reason);
    }
    for (auto& violation : netViolations(net, false)) {
      std::string kind = violation.first == 's' ? "slew" : violation.first == 'c' ? "cap" : "fanout";
      setReason(kind, violation.second, reason.empty() ? "best_size" : reason);
    }
  }
}

double Engine::worstSlowSetup(int pin) const {
  double worst = 1e30;
  const auto& scenarios = timer_.scenarios();
  for (size_t s = 0; s < scenarios.size(); ++s)
    if (scenarios[s].slow && (scenarios[s].endpointKind[size_t(pin)] & setupEnd))
      worst = std::min<double>(worst, scenarios[s].setup[size_t(pin)]);
  return worst;
}

double Engine::worstHold(int pin) const {
  double worst = 1e30;
  const auto& scenarios = timer_.scenarios();
  for (size_t s = 0; s < scenarios.size(); ++s)
    if (scenarios[s].endpointKind[size_t(pin)] & holdEnd)
      worst = std::min<double>(worst, scenarios[s].hold[size_t(pin)]);
  return worst;
}

bool Engine::tnsTargetMet() const {
  const auto& scenarios = timer_.scenarios();
  double margin = timer_.margins().setup;
  for (size_t s = 0; s < scenarios.size(); ++s) {
    if (!scenarios[s].slow || startTns_[s] >= 0)
      continue;
    double total = 0;
    int failing = 0;
    for (int pin : scenarios[s].endpoints)
      if ((scenarios[s].endpointKind[size_t(pin)] & setupEnd) && scenarios[s].setup[size_t(pin)] < 0) {
        total += scenarios[s].setup[size_t(pin)];
        ++failing;
      }
    // the margin is kept per failing endpoint, since each can move by the reroute noise
    if (-total + margin * failing > 0.5 * -startTns_[s])
      return false;
  }
  return true;
}

std::vector<int> Engine::setupPath(int scenario, int endpoint) const {
  std::vector<int> drivers;
  int sink = endpoint;
  for (int depth = 0; depth < 80; ++depth) {
    int net = design_.pins[size_t(sink)].net;
    if (net < 0 || design_.nets[size_t(net)].kind != NetKind::signal)
      break;
    int driver = design_.nets[size_t(net)].driver;
    if (driver < 0)
      break;
    drivers.push_back(driver);
    drivers.push_back(sink);
    int instance = design_.pins[size_t(driver)].instance;
    if (instance < 0 || timer_.isSequential(instance))
      break;
    int input = timer_.criticalInput(scenario, driver, true);
    if (input < 0)
      break;
    sink = input;
  }
  return drivers;
}

// The cells whose change would alter an edit's own model: the edited cell
// and every cell on its nets, or for a buffer the cells on the split net.
std::set<int> Engine::instancesNear(const Candidate& candidate) const {
  std::set<int> nets, near;
  if (candidate.kind == EditKind::size || candidate.kind == EditKind::swap || candidate.kind == EditKind::unbuffer) {
    for (int pin : design_.instances[size_t(candidate.instance)].pins)
      if (design_.pins[size_t(pin)].net >= 0)
        nets.insert(design_.pins[size_t(pin)].net);
  } else if (candidate.net >= 0) {
    nets.insert(candidate.net);
  }
  for (int net : nets)
    for (int pin : design_.nets[size_t(net)].pins)
      if (design_.pins[size_t(pin)].instance >= 0)
        near.insert(design_.pins[size_t(pin)].instance);
  if (candidate.instance >= 0)
    near.insert(candidate.instance);
  return near;
}

// Vt swaps, pin swaps and upsizes on the worst path of a passing endpoint,
// away from the cells that a blocked edit's model depends on, cheapest first.
std::vector<Engine::Candidate> Engine::liftCandidates(int scenario, int endpoint, const Candidate& blocked) const {
  std::set<int> near = instancesNear(blocked);
  std::vector<Candidate> lifts;
  std::vector<int> path = setupPath(scenario, endpoint);
  for (size_t step = 0; step + 1 < path.size(); step += 2) {
    int driver = path[step];
    int instance = design_.pins[size_t(driver)].instance;
    if (instance < 0 || timer_.isMacro(instance) || near.count(instance))
      continue;
    if (!timer_.isSequential(instance)) {
      int input = timer_.criticalInput(scenario, driver, true);
      if (input >= 0)
        swapCandidates(instance, input, scenario, lifts);
    }
    sizeCandidates(instance, true, false, false, lifts);
  }
  std::stable_sort(lifts.begin(), lifts.end(),
                   [](const Candidate& a, const Candidate& b) { return a.area < b.area - 1e-9; });
  if (lifts.size() > 24)
    lifts.resize(24);
  return lifts;
}

// The near-margin wall. An edit refused because a passing endpoint would
// fall below the margin is judged together with an edit on that endpoint's
// own path that gives it slack. The lift goes in first, on the timing only,
// and the refused edit is judged on top of it. The pair is taken only when
// the lift meets the acceptance rules, the refused edit then meets them too,
// and the setup that both recover together is over min_gain.
bool Engine::pairAcrossMargin(std::vector<std::vector<Candidate>>& tiers, std::string& why) {
  const double reach = 3 * timer_.margins().setup;
  std::vector<Candidate*> blocked;
  for (auto& tier : tiers)
    for (auto& candidate : tier) {
      const Refusal& refusal = candidate.refusal;
      if (candidate.reason == "slack_setup" && refusal.pin >= 0 && refusal.rule == 'm' && !refusal.hold &&
          refusal.before >= 0 && refusal.floor - refusal.now <= reach)
        blocked.push_back(&candidate);
    }
  auto objective = [] { return 0.0; };
  size_t tried = 0;
  for (Candidate* edit : blocked) {
    if (tried++ >= 6 || outOfTime())
      break;
    int by = edit->refusal.pin, scenario = edit->refusal.scenario;
    PassCounts& counts = counts_["setup pair"];
    for (Candidate& lift : liftCandidates(scenario, by, *edit)) {
      if (outOfTime())
        break;
      if (!model(lift) || !electricCheck(lift).empty())
        continue;
      ++counts.attempted;
      float before = timer_.setupOf(scenario, by);
      std::vector<JournalEntry> journal;
      timer_.probe(true);
      bool fits = applyDeltas(lift, journal, false) && timer_.checkSlacks(journal).empty();
      timer_.probe(false);
      double lifted = timer_.setupOf(scenario, by) - before;
      double liftRecovered = fits ? recoveredSetup(journal) : 0;
      Candidate trial = *edit;
      bool good = fits && lifted > tinyDelay && judge(trial, objective);
      timer_.undo(journal);
      timer_.undoArrivals();
      if (!good || trial.gain + liftRecovered <= timer_.margins().minGain) {
        ++counts.refused[!fits ? "lift" : good ? "gain" : trial.reason];
        continue;
      }
      if (explaining_) {
        char line[96];
        std::snprintf(line, sizeof line, " lift %.3f gain %.3f", lifted, trial.gain + liftRecovered);
        explain("pair " + describe(lift) + " with " + describe(trial) + line);
      }
      // both must fit, since the lift alone would recover nothing
      Candidate check = trial;
      double both = std::max(0.0, lift.area) + std::max(0.0, trial.area);
      if (both > room_.areaLeft() || !roomCheck(check)) {
        std::string room = both > room_.areaLeft() ? "area_budget" : check.reason;
        ++counts.refused[room];
        check.reason = room;
        noteRefusal(check);
        if (why.empty() || reasonRank(room) < reasonRank(why))
          why = room;
        continue;
      }
      if (!commit(lift)) {
        ++counts.refused[lift.reason];
        continue;
      }
      ++counts.accepted;
      // The lift alone met every rule, so it stays even if the other edit
      // now finds no room.
      commit(trial);
      return true;
    }
  }
  return false;
}

// Two edits judged as one against the timing before both. The second is
// modelled on the netlist that the first leaves, so an upsize sees the
// stronger driver that the first gives it.
bool Engine::judgeJoint(Candidate& first, Candidate& second, double& gain) {
  gain = 0;
  if (!model(first) || !electricCheck(first).empty())
    return false;
  std::vector<JournalEntry> one, two;
  timer_.probe(true);
  applyDeltas(first, one, false);
  // the first must meet the rules alone, since it stays should the second
  // find no room
  bool alone = timer_.checkSlacks(one).empty();
  Instance& resized = design_.instances[size_t(first.instance)];
  int master = resized.master;
  resized.master = first.master->master;
  timer_.netlistChanged();
  bool modeled = model(second) && electricCheck(second).empty();
  if (modeled)
    applyDeltas(second, two, false);
  timer_.probe(false);

  std::set<std::tuple<int, int, bool>> seen;
  std::vector<JournalEntry> merged = one;
  for (const JournalEntry& entry : one)
    seen.insert({entry.scenario, entry.pin, entry.hold});
  for (const JournalEntry& entry : two)
    if (seen.insert({entry.scenario, entry.pin, entry.hold}).second)
      merged.push_back(entry);
  bool good = alone && modeled && timer_.checkSlacks(merged).empty();
  if (good)
    gain = recoveredSetup(merged);
  timer_.undo(two);
  timer_.undo(one);
  timer_.undoArrivals();
  resized.master = master;
  timer_.netlistChanged();
  return good && gain > timer_.margins().minGain;
}

// An upsize that pays only when the stage before it grows as well: the
// refused upsizes of the path are judged together with a faster Vt or a
// larger size of the cell that drives their critical input.
bool Engine::jointWithDriver(std::vector<std::vector<Candidate>>& tiers, int scenario) {
  PassCounts& counts = counts_["setup joint"];
  size_t tried = 0;
  for (auto& candidate : tiers[1]) {
    if (candidate.kind != EditKind::size || candidate.area <= 0 || candidate.reason.empty())
      continue;
    if (tried++ >= 8 || outOfTime())
      break;
    int output = -1;
    for (int pin : design_.instances[size_t(candidate.instance)].pins)
      if (design_.pins[size_t(pin)].drives)
        output = pin;
    int input = output >= 0 ? timer_.criticalInput(scenario, output, true) : -1;
    int net = input >= 0 ? design_.pins[size_t(input)].net : -1;
    int driver = net >= 0 ? design_.nets[size_t(net)].driver : -1;
    int owner = driver >= 0 ? design_.pins[size_t(driver)].instance : -1;
    if (owner < 0 || timer_.isSequential(owner) || design_.nets[size_t(net)].dontTouch)
      continue;
    std::vector<Candidate> drivers;
    sizeCandidates(owner, true, false, false, drivers);
    for (auto& first : drivers) {
      Candidate second = candidate;
      double gain = 0;
      ++counts.attempted;
      if (!judgeJoint(first, second, gain)) {
        ++counts.refused["joint"];
        continue;
      }
      Candidate check = second;
      if (!roomCheck(check)) {
        ++counts.refused["room"];
        noteRefusal(check);
        continue;
      }
      if (!commit(first)) {
        ++counts.refused["room"];
        continue;
      }
      ++counts.accepted;
      if (explaining_) {
        char line[64];
        std::snprintf(line, sizeof line, " gain %.3f", gain);
        explain("joint " + describe(first) + " with " + describe(second) + line);
      }
      // the second is modelled again on the netlist the first left
      if (model(second))
        commit(second);
      return true;
    }
  }
  return false;
}

// Sinks of a stage's output net that may go behind a new buffer: those with
// 2, 1 or half a margin more slack than the on-path sink, and on nets of
// four sinks or more the farthest quarter, half and three quarters.
std::vector<std::vector<int>> Engine::splitGroups(int scenario, int net, int onPath, bool rebuffer) const {
  double margin = timer_.margins().setup;
  // a dont-touch cell keeps its pins where they are; a register is
  // dont-touch for its clock pin alone, and its data pin may move
  std::vector<int> sinks;
  for (int sink : sinksOf(net)) {
    int owner = design_.pins[size_t(sink)].instance;
    if (sink != onPath && owner >= 0 &&
        (!design_.instances[size_t(owner)].dontTouch || timer_.isSequential(owner)))
      sinks.push_back(sink);
  }
  std::vector<std::vector<int>> groups;
  auto add = [&](std::vector<int> group) {
    if (group.empty())
      return;
    std::sort(group.begin(), group.end());
    if (std::find(groups.begin(), groups.end(), group) == groups.end())
      groups.push_back(group);
  };

  double critical = worstSlowSetup(onPath);
  if (!finiteValue(critical))
    critical = timer_.setupOf(scenario, onPath);
  for (double above : {2.0, 1.0, 0.5}) {
    std::vector<int> group;
    for (int sink : sinks)
      if (timer_.setupOf(scenario, sink) > critical + above * margin)
        group.push_back(sink);
    add(group);
    if (!rebuffer)
      return groups;
  }

  int driver = design_.nets[size_t(net)].driver;
  if (driver < 0 || sinks.size() + 1 < 4)
    return groups;
  Point from = centre(driver);
  std::vector<std::pair<long, int>> far;
  for (int sink : sinks) {
    Point at = centre(sink);
    far.push_back({-(std::labs(at.x - from.x) + std::labs(at.y - from.y)), sink});
  }
  std::sort(far.begin(), far.end());
  size_t total = sinks.size() + 1;
  for (size_t share : {total / 4, total / 2, (3 * total) / 4}) {
    std::vector<int> group;
    for (size_t i = 0; i < share && i < far.size(); ++i)
      group.push_back(far[i].second);
    add(group);
  }
  return groups;
}

bool Engine::fixSetupEndpoint(int endpoint, std::string& reason) {
  double margin = timer_.margins().setup;
  // candidates are judged by the setup they recover over all endpoints (see judge)
  auto objective = [] { return 0.0; };
  bool changed = false;
  bool macroPath = false, allDontTouch = true;
  std::string why, unplaced;

  for (int walk = 0; walk < 24; ++walk) {
    if (worstSlowSetup(endpoint) >= margin)
      return true;
    if (outOfTime()) {
      timeUp_ = true;
      reason = "fixable";
      return changed;
    }
    int scenario = -1;
    double worst = 1e30;
    const auto& scenarios = timer_.scenarios();
    for (size_t s = 0; s < scenarios.size(); ++s)
      if (scenarios[s].slow && scenarios[s].setup[size_t(endpoint)] < worst) {
        worst = scenarios[s].setup[size_t(endpoint)];
        scenario = int(s);
      }
    if (scenario < 0)
      return false;

    // The whole path is offered in tiers, cheapest first: pin swaps and Vt
    // swaps, then upsizes, then downsized off-path loads and shield buffers.
    // Within a tier the edit that recovers most setup is taken, so the
    // weakest stage goes first wherever it sits on the path.
    std::vector<int> path = setupPath(scenario, endpoint);
    std::vector<std::vector<Candidate>> tiers(3);
    for (size_t step = 0; step + 1 < path.size(); step += 2) {
      int driver = path[step], onPath = path[step + 1];
      int instance = design_.pins[size_t(driver)].instance;
      if (instance < 0)
        continue;
      if (timer_.isMacro(instance)) {
        macroPath = true;
        continue;
      }
      if (!design_.instances[size_t(instance)].dontTouch)
        allDontTouch = false;
      // A stage that gave nothing for three endpoints is not tried again,
      // and the reason it gave last stands for it.
      if (failedStages_[instance] >= 3) {
        keepStageReason(instance, why);
        continue;
      }
      bool sequential = timer_.isSequential(instance);
      if (!sequential) {
        int input = timer_.criticalInput(scenario, driver, true);
        if (input >= 0)
          swapCandidates(instance, input, scenario, tiers[0]);
      }
      sizeCandidates(instance, true, true, false, tiers[0]);
      std::vector<Candidate> sizes;
      sizeCandidates(instance, true, false, false, sizes);
      const CellInfo* from = library_.forMaster(design_.instances[size_t(instance)].master);
      for (auto& candidate : sizes)
        if (!from || !library_.vtSwap(*from, *candidate.master))
          tiers[1].push_back(candidate);
      if (!sequential && timer_.margins().setupUnbuffer)
        unbufferCandidates(instance, tiers[1]);
      {
        // off-path loads on the output net of every stage, the launching
        // register's included
        int net = design_.pins[size_t(driver)].net;
        std::vector<std::pair<double, int>> loads;
        for (int sink : sinksOf(net))
          if (sink != onPath && design_.pins[size_t(sink)].instance >= 0 &&
              !timer_.isSequential(design_.pins[size_t(sink)].instance))
            loads.push_back({-timer_.pinCap(scenario, sink), sink});
        std::sort(loads.begin(), loads.end());
        for (size_t i = 0; i < loads.size() && i < 3; ++i) {
          int sink = loads[i].second;
          int owner = design_.pins[size_t(sink)].instance;
          std::vector<Candidate> smaller;
          sizeCandidates(owner, false, false, true, smaller);
          double cap = timer_.pinCap(scenario, sink);
          for (auto& candidate : smaller) {
            const LibCell* lib = timer_.masterCell(scenario, candidate.master->master);
            if (lib && timer_.pinCapAs(lib, design_.pins[size_t(sink)].name) < cap - 1e-6)
              tiers[2].push_back(candidate);
          }
        }

        // Timing-driven rebuffering ("Layout-driven Logic Optimization",
        // section 4.3.2): the critical sinks stay on the driver and a group
        // of the others goes behind a new buffer at its centroid. Groups are
        // taken by slack above the on-path sink and, on nets of four sinks or
        // more, by distance from the driver, so that a long net whose sinks
        // are all critical can still lose its far end.
        if (design_.nets[size_t(net)].kind == NetKind::signal && !design_.nets[size_t(net)].dontTouch)
          for (auto& group : splitGroups(scenario, net, onPath, timer_.margins().setupRebuffer))
            for (const CellInfo* buffer : timer_.margins().setupRebuffer ? splitBuffers_ : shieldBuffers_) {
              long sumX = 0, sumY = 0;
              for (int pin : group) {
                Point at = centre(pin);
                sumX += at.x;
                sumY += at.y;
              }
              Candidate candidate;
              candidate.kind = EditKind::buffer;
              candidate.net = net;
              candidate.loads = group;
              candidate.chain = {buffer};
              std::string place;
              if (placeChain(candidate, sumX / long(group.size()), sumY / long(group.size()), place))
                tiers[2].push_back(candidate);
              else if (unplaced.empty() || reasonRank(place) < reasonRank(unplaced))
                unplaced = place;
            }
      }
    }

    bool improved = false;
    std::set<int> tried;
    for (auto& tier : tiers) {
      if (tier.empty())
        continue;
      for (auto& candidate : tier)
        tried.insert(candidate.instance);
      std::string tierReason;
      if (pickAndCommit(tier, objective, tierReason)) {
        improved = true;
        changed = true;
        break;
      }
      if (!tierReason.empty() && (why.empty() || reasonRank(tierReason) < reasonRank(why)))
        why = tierReason;
    }
    std::string pairWhy;
    if (!improved && timer_.margins().setupPairs && pairAcrossMargin(tiers, pairWhy)) {
      improved = true;
      changed = true;
    }
    if (!improved && timer_.margins().setupJoint && jointWithDriver(tiers, scenario)) {
      improved = true;
      changed = true;
    }
    if (!improved && !pairWhy.empty() && (why.empty() || reasonRank(pairWhy) < reasonRank(why)))
      why = pairWhy;
    if (!improved) {
      for (int instance : tried)
        if (instance >= 0)
          ++failedStages_[instance];
      noteStageReasons(tiers);
      break;
    }
    if (options_.decideOnly) {
      reason = "fixable";
      return true;
    }
  }
  if (worstSlowSetup(endpoint) >= 0)
    return true;
  // a buffer that found no site was never judged, so a refusal on the rules
  // is the truer reason when there is one
  if (why.empty() && !unplaced.empty() && refusedNow_.empty())
    why = unplaced;
  if (why.empty())
    why = allDontTouch ? (macroPath ? "macro_limited" : "dont_touch") : "best_size";
  if (why == "best_size" && macroPath)
    why = "macro_limited";
  reason = why;
  return changed;
}

// the best reason that each stage's own edits gave in a walk with no edit
void Engine::noteStageReasons(const std::vector<std::vector<Candidate>>& tiers) {
  std::map<int, const Candidate*> best;
  for (auto& tier : tiers)
    for (auto& candidate : tier) {
      if (candidate.instance < 0 || candidate.reason.empty())
        continue;
      const Candidate*& kept = best[candidate.instance];
      if (!kept || reasonRank(translate(candidate.reason)) < reasonRank(translate(kept->reason)))
        kept = &candidate;
    }
  for (auto& entry : best)
    stageReasons_[entry.first] = {translate(entry.second->reason), entry.second->refusal, entry.second->broken};
}

void Engine::keepStageReason(int instance, std::string& why) {
  auto found = stageReasons_.find(instance);
  if (found == stageReasons_.end())
    return;
  const StageReason& kept = found->second;
  ++refusedNow_[kept.reason];
  if (kept.reason == "other_endpoint") {
    for (const Refusal& each : kept.broken.empty() ? std::vector<Refusal>{kept.refusal} : kept.broken) {
      if (each.pin < 0)
        continue;
      auto& vote = blockersNow_[each.pin];
      ++vote.first;
      if (vote.first == 1 || each.rule == 'w')
        vote.second = each;
    }
  }
  if (why.empty() || reasonRank(kept.reason) < reasonRank(why))
    why = kept.reason;
}

void Engine::setupPass() {
  pass_ = "setup";
  timer_.tradeSetup(true);
  std::vector<std::pair<double, int>> order;
  std::set<int> seen;
  const auto& scenarios = timer_.scenarios();
  for (size_t s = 0; s < scenarios.size(); ++s) {
    if (!scenarios[s].slow)
      continue;
    for (int pin : scenarios[s].endpoints)
      if ((scenarios[s].endpointKind[size_t(pin)] & setupEnd) && scenarios[s].setup[size_t(pin)] < 0 &&
          seen.insert(pin).second)
        order.push_back({worstSlowSetup(pin), pin});
  }
  std::sort(order.begin(), order.end());
  log_("setup: " + std::to_string(order.size()) + " endpoints with negative slack at a slow corner");
  int explained = 0;
  for (auto& item : order) {
    int pin = item.second;
    beginViolation();
    if (worstSlowSetup(pin) >= 0)
      continue;
    explaining_ = explain_ && explained < options_.explainCount;
    if (explaining_) {
      ++explained;
      explainPath(pin);
    }
    if (!options_.decideOnly && tnsTargetMet()) {
      setReason("setup", pin, "tns_met");
      continue;
    }
    if (timeUp_ || outOfTime()) {
      timeUp_ = true;
      setReason("setup", pin, "fixable");
      continue;
    }
    std::string reason;
    setupTarget_ = pin;
    bool changed = fixSetupEndpoint(pin, reason);
    setupTarget_ = -1;
    if (options_.decideOnly && changed)
      reason = "fixable";
    setReason("setup", pin, reason.empty() ? "best_size" : reason);
    if (explaining_) {
      char line[160];
      std::snprintf(line, sizeof line, "result %s slack %.3f reason %s", design_.pinName(pin).c_str(),
                    worstSlowSetup(pin), reasons_[{"setup", pin}].c_str());
      explain(line);
      explaining_ = false;
    }
  }
  timer_.tradeSetup(false);
}

// The path as the exported arrivals give it, one line a stage: the cell,
// its Vt group, the fanout of its output net, the arrival at its output,
// the cell delay from the critical input and the wire delay to the next
// stage, and the setup slack at the stage's output.
void Engine::explainPath(int endpoint) {
  const auto& scenarios = timer_.scenarios();
  int scenario = -1;
  for (size_t s = 0; s < scenarios.size(); ++s)
    if (scenarios[s].slow && (scenario < 0 || scenarios[s].setup[size_t(endpoint)] < scenarios[size_t(scenario)].setup[size_t(endpoint)]))
      scenario = int(s);
  if (scenario < 0)
    return;
  const Scenario& data = scenarios[size_t(scenario)];
  auto arrival = [&](int pin) {
    const PinData& at = data.exported[size_t(pin)];
    return double(std::max(at.arrivalRise, at.arrivalFall));
  };
  char line[320];
  std::snprintf(line, sizeof line, "endpoint %s %s slack %.3f", design_.pinName(endpoint).c_str(), data.name().c_str(),
                data.setup[size_t(endpoint)]);
  explain(line);
  std::vector<int> path = setupPath(scenario, endpoint);
  for (size_t step = path.size(); step >= 2; step -= 2) {
    int driver = path[step - 2], sink = path[step - 1];
    int instance = design_.pins[size_t(driver)].instance;
    int net = design_.pins[size_t(driver)].net;
    std::string name = "-", master = "-", vt = "-", cell = "-";
    if (instance >= 0) {
      const Instance& entry = design_.instances[size_t(instance)];
      name = entry.name;
      master = design_.masters[size_t(entry.master)].name;
      const CellInfo* info = library_.forMaster(entry.master);
      if (info && info->vt >= 0)
        vt = std::to_string(info->vt);
      int input = timer_.isSequential(instance) ? -1 : timer_.criticalInput(scenario, driver, true);
      if (input >= 0) {
        char delay[32];
        std::snprintf(delay, sizeof delay, "%.3f", arrival(driver) - arrival(input));
        cell = delay;
      }
    }
    std::snprintf(line, sizeof line, "stage %s %s vt %s fanout %zu arrival %.3f cell %s wire %.3f slack %.3f", name.c_str(),
                  master.c_str(), vt.c_str(), sinksOf(net).size(), arrival(driver), cell.c_str(),
                  arrival(sink) - arrival(driver), data.setup[size_t(driver)]);
    explain(line);
  }
}

std::vector<std::pair<const CellInfo*, size_t>> Engine::holdChains() const {
  std::vector<std::pair<const CellInfo*, size_t>> chains;
  std::vector<const CellInfo*> kinds = library_.delayCells();
  size_t bufferCount = 0;
  for (const CellInfo* buffer : library_.buffers())
    if (bufferCount++ < 2)
      kinds.push_back(buffer);
  for (size_t length = 1; length <= 4; ++length)
    for (const CellInfo* kind : kinds)
      chains.push_back({kind, length});
  std::stable_sort(chains.begin(), chains.end(), [](const auto& a, const auto& b) {
    return a.first->area * double(a.second) < b.first->area * double(b.second) - 1e-9;
  });
  return chains;
}

// the least hold slack of a pin over every scenario
double Engine::pinHold(int pin) const {
  double worst = 1e30;
  for (const Scenario& data : timer_.scenarios()) {
    float value = data.hold[size_t(pin)];
    if (finiteValue(value))
      worst = std::min<double>(worst, value);
  }
  return worst;
}

// the smallest chain at a pin that lifts the pin's own hold slack to the margin
bool Engine::coverHoldAt(int pin, Candidate& cover, std::string& why, bool& sawGuard) {
  const Margins& margins = timer_.margins();
  int net = design_.pins[size_t(pin)].net;
  double need = margins.hold - pinHold(pin);
  auto objective = [&] { return std::min(pinHold(pin), margins.hold); };
  Point ideal = centre(pin);
  for (auto& chain : holdChains()) {
    if (outOfTime())
      return false;
    Candidate candidate;
    candidate.kind = EditKind::delay;
    candidate.net = net;
    candidate.loads = {pin};
    candidate.chain.assign(chain.second, chain.first);
    std::string place;
    if (!placeChain(candidate, ideal.x, ideal.y, place)) {
      if (why.empty() || reasonRank(place) < reasonRank(why))
        why = place;
      continue;
    }
    if (!evaluate(candidate, objective)) {
      if (candidate.reason == "slack_setup")
        sawGuard = true;
      continue;
    }
    if (candidate.gain >= need - 1e-3) {
      cover = candidate;
      return true;
    }
  }
  return false;
}

// A chain at the endpoint, or anywhere above the point where a setup-critical
// path joins the hold path (the read pointer at a FIFO's output mux), would
// break setup, so the miss is fixed below the join instead: a chain at every
// input that carries it, down to the pins with setup room. All chains are
// found before any goes in, since one alone recovers nothing at the endpoint.
bool Engine::fixHoldBelow(int endpoint, std::string& why, bool& sawGuard, bool& sawDontTouch) {
  const Margins& margins = timer_.margins();
  const size_t maxPins = 48, maxChains = 16;
  auto carries = [&](int pin) {
    int net = design_.pins[size_t(pin)].net;
    return net >= 0 && design_.nets[size_t(net)].kind == NetKind::signal && design_.nets[size_t(net)].driver >= 0;
  };
  auto setupRoom = [&](int pin) {
    double room = 1e30;
    for (const Scenario& data : timer_.scenarios()) {
      float setup = data.setup[size_t(pin)];
      if (finiteValue(setup))
        room = std::min<double>(room, setup - margins.setup);
    }
    return room;
  };

  // the pins that take a chain, found breadth first from the endpoint
  std::vector<int> leaves, queue{endpoint};
  std::set<int> seen{endpoint};
  double area = 0;
  for (size_t head = 0; head < queue.size(); ++head) {
    if (queue.size() > maxPins || leaves.size() > maxChains || outOfTime())
      return false;
    int pin = queue[head];
    if (margins.hold - pinHold(pin) <= 0)
      continue;
    if (!carries(pin))
      return false;
    int net = design_.pins[size_t(pin)].net;
    if (design_.nets[size_t(net)].dontTouch) {
      sawDontTouch = true;
      return false;
    }
    Candidate cover;
    if (pin != endpoint && setupRoom(pin) > margins.minGain && coverHoldAt(pin, cover, why, sawGuard)) {
      leaves.push_back(pin);
      area += cover.area;
      continue;
    }
    int driver = design_.nets[size_t(net)].driver;
    int instance = design_.pins[size_t(driver)].instance;
    if (instance < 0 || timer_.isSequential(instance))
      return false;
    bool below = false;
    for (int input : timer_.backward(driver))
      if (pinHold(input) < margins.hold && seen.insert(input).second) {
        queue.push_back(input);
        below = true;
      }
    if (!below)
      return false;
  }
  if (leaves.empty() || queue.size() > maxPins || leaves.size() > maxChains)
    return false;
  if (area > room_.areaLeft() || area > room_.regionAreaLeft(centre(endpoint))) {
    if (why.empty() || reasonRank("area_budget") < reasonRank(why))
      why = "area_budget";
    return false;
  }

  // Each chain is placed and judged again on the timing that the chains
  // before it left. Should one fail, those already in stay: each was judged
  // by the acceptance rule on its own.
  int placed = 0;
  for (int pin : leaves) {
    Candidate cover;
    if (margins.hold - pinHold(pin) <= 0)
      continue;
    if (!coverHoldAt(pin, cover, why, sawGuard) || !commit(cover))
      break;
    ++placed;
  }
  char figures[96];
  std::snprintf(figures, sizeof figures, " with %d of %zu chains, %.3f um2", placed, leaves.size(), area);
  log_("hold: " + design_.pinName(endpoint) + " fixed below the join" + figures);
  return placed > 0;
}

bool Engine::fixHoldEndpoint(int endpoint, bool wholeOnly, std::string& reason) {
  const Margins& margins = timer_.margins();
  auto objective = [&] { return std::min(worstHold(endpoint), margins.hold); };
  const auto& scenarios = timer_.scenarios();
  std::string why;
  bool changed = false, sawDontTouch = false, sawGuard = false, macroStart = false;

  for (int attempt = 0; attempt < 4; ++attempt) {
    if (worstHold(endpoint) >= margins.hold)
      return true;
    if (outOfTime()) {
      timeUp_ = true;
      reason = "fixable";
      return changed;
    }
    int scenario = -1;
    double worst = 1e30;
    for (size_t s = 0; s < scenarios.size(); ++s)
      if ((scenarios[s].endpointKind[size_t(endpoint)] & holdEnd) && scenarios[s].hold[size_t(endpoint)] < worst) {
        worst = scenarios[s].hold[size_t(endpoint)];
        scenario = int(s);
      }
    if (scenario < 0)
      return false;

    // candidate pins along the hold path
    std::vector<int> pins, drivers;
    int pin = endpoint;
    for (int depth = 0; depth < 8; ++depth) {
      pins.push_back(pin);
      int net = design_.pins[size_t(pin)].net;
      if (net < 0 || design_.nets[size_t(net)].kind != NetKind::signal)
        break;
      int driver = design_.nets[size_t(net)].driver;
      if (driver < 0)
        break;
      int instance = design_.pins[size_t(driver)].instance;
      if (instance < 0)
        break;
      if (timer_.isSequential(instance)) {
        if (timer_.isMacro(instance))
          macroStart = true;
        else
          drivers.push_back(driver);
        break;
      }
      drivers.push_back(driver);
      int input = timer_.criticalInput(scenario, driver, false);
      if (input < 0)
        break;
      pin = input;
    }

    // Each pin of the path is tried with the chains in order of area, and
    // the first chain that covers the miss there is that pin's offer. A pin
    // upstream may serve several failing endpoints at once, so the offers
    // are compared by the hold they recover over all endpoints per um2.
    // Failing any offer, the chain that gains most is taken.
    std::vector<std::pair<const CellInfo*, size_t>> chains = holdChains();
    std::vector<Candidate> offers;
    Candidate best;
    bool haveBest = false;
    double need = margins.hold - worstHold(endpoint);
    for (int at : pins) {
      if (outOfTime())
        break;
      if (timer_.holdOf(scenario, at) > timer_.holdOf(scenario, endpoint) + 0.6f)
        break;
      int net = design_.pins[size_t(at)].net;
      if (net < 0 || design_.nets[size_t(net)].kind != NetKind::signal || design_.nets[size_t(net)].driver < 0)
        continue;
      if (design_.nets[size_t(net)].dontTouch) {
        sawDontTouch = true;
        continue;
      }
      double room = 1e30;
      for (size_t s = 0; s < scenarios.size(); ++s) {
        float setup = scenarios[s].setup[size_t(at)];
        if (finiteValue(setup))
          room = std::min(room, setup - margins.setup);
      }
      if (room <= margins.minGain) {
        sawGuard = true;
        continue;
      }
      Point ideal = centre(at);
      for (auto& chain : chains) {
        if (outOfTime())
          break;
        Candidate candidate;
        candidate.kind = EditKind::delay;
        candidate.net = net;
        candidate.loads = {at};
        candidate.chain.assign(chain.second, chain.first);
        std::string place;
        if (!placeChain(candidate, ideal.x, ideal.y, place)) {
          if (why.empty() || reasonRank(place) < reasonRank(why))
            why = place;
          continue;
        }
        if (!evaluate(candidate, objective)) {
          if (candidate.reason == "slack_setup")
            sawGuard = true;
          continue;
        }
        if (candidate.recovered > margins.minGain &&
            (!haveBest || candidate.recovered / candidate.area > best.recovered / best.area + 1e-6)) {
          best = candidate;
          haveBest = true;
        }
        if (candidate.gain >= need - 1e-3) {
          offers.push_back(candidate);
          break;
        }
      }
    }
    bool done = false;
    std::stable_sort(offers.begin(), offers.end(), [](const Candidate& a, const Candidate& b) {
      return a.recovered / std::max(a.area, 1e-6) > b.recovered / std::max(b.area, 1e-6) + 1e-9;
    });
    if (offers.empty() && fixHoldBelow(endpoint, why, sawGuard, sawDontTouch)) {
      changed = true;
      if (options_.decideOnly) {
        reason = "fixable";
        return true;
      }
      continue;
    }
    // Short of area, a chain that does not clear the miss spends what
    // another endpoint could have cleared with, so only whole fixes go in.
    if (offers.empty() && haveBest && !wholeOnly)
      offers.push_back(best);
    if (offers.empty() && haveBest && wholeOnly && (why.empty() || reasonRank("area_budget") < reasonRank(why)))
      why = "area_budget";
    for (auto& offer : offers) {
      if (commit(offer)) {
        done = true;
        changed = true;
        break;
      }
      if (!offer.reason.empty() && (why.empty() || reasonRank(offer.reason) < reasonRank(why)))
        why = offer.reason;
    }

    if (!done) {
      // no branch has room for a delay cell, so slow the path down instead
      for (int driver : drivers) {
        int instance = design_.pins[size_t(driver)].instance;
        std::vector<Candidate> slower;
        sizeCandidates(instance, false, false, true, slower);
        if (slower.empty())
          continue;
        std::string groupReason;
        if (pickAndCommit(slower, objective, groupReason)) {
          done = true;
          changed = true;
          break;
        }
        if (groupReason == "best_size" && sawGuard)
          groupReason = "setup_guard";
        if (!groupReason.empty() && (why.empty() || reasonRank(groupReason) < reasonRank(why)))
          why = groupReason;
      }
    }
    if (done && options_.decideOnly) {
      reason = "fixable";
      return true;
    }
    if (!done)
      break;
  }
  if (worstHold(endpoint) >= 0)
    return true;
  if (sawGuard && (why.empty() || why == "best_size"))
    why = "setup_guard";
  if (why.empty())
    why = sawDontTouch ? (macroStart ? "macro_limited" : "dont_touch") : "best_size";
  reason = why;
  return changed;
}

void Engine::holdPass() {
  pass_ = "hold";
  std::vector<std::pair<double, int>> order;
  std::set<int> seen;
  const auto& scenarios = timer_.scenarios();
  double margin = timer_.margins().hold;
  for (size_t s = 0; s < scenarios.size(); ++s)
    for (int pin : scenarios[s].endpoints)
      if ((scenarios[s].endpointKind[size_t(pin)] & holdEnd) && scenarios[s].hold[size_t(pin)] < margin &&
          seen.insert(pin).second)
        order.push_back({worstHold(pin), pin});
  std::sort(order.begin(), order.end());
  // When the allowance cannot cover every miss, the smallest misses go first
  // so that it clears as many endpoints as it can.
  double need = 0;
  for (auto& item : order)
    need += holdCellArea(margin - item.first);
  bool shortOfArea = need > room_.areaLeft();
  if (shortOfArea)
    std::reverse(order.begin(), order.end());
  char line[160];
  std::snprintf(line, sizeof line, "hold: %zu endpoints below the hold margin, about %.3f um2 needed, %.3f um2 left%s",
                order.size(), need, room_.areaLeft(), shortOfArea ? ", smallest misses first" : "");
  log_(line);
  for (auto& item : order) {
    int pin = item.second;
    beginViolation();
    if (worstHold(pin) >= margin)
      continue;
    std::string reason;
    if (timeUp_ || outOfTime()) {
      timeUp_ = true;
      reason = "fixable";
    } else {
      bool changed = fixHoldEndpoint(pin, shortOfArea, reason);
      if (options_.decideOnly && changed)
        reason = "fixable";
    }
    setReason("hold", pin, reason.empty() ? "best_size" : reason);
  }
}

void Engine::reserveHoldArea() {
  const auto& scenarios = timer_.scenarios();
  std::vector<const CellInfo*> kinds = library_.delayCells();
  for (const CellInfo* buffer : library_.buffers())
    kinds.push_back(buffer);
  double best = 0;
  for (const CellInfo* kind : kinds) {
    if (kind->area <= 0)
      continue;
    double delay = 1e30;
    for (size_t s = 0; s < scenarios.size(); ++s) {
      const LibCell* lib = timer_.masterCell(int(s), kind->master);
      if (!lib)
        continue;
      std::string input = firstInput(lib), output = firstOutput(lib);
      double load = 2 * timer_.pinCapAs(lib, input) + 0.5;
      StageResult stage = timer_.stageAs(lib, input, output, timer_.defaultSlews(lib), load);
      if (stage.valid)
        delay = std::min(delay, stage.early());
    }
    if (delay < 1e29 && delay / kind->area > best) {
      best = delay / kind->area;
      holdCellDelay_ = delay;
      holdCell_ = kind->area;
    }
  }
  if (best <= 0)
    return;
  double margin = timer_.margins().hold;
  std::set<int> seen;
  for (size_t s = 0; s < scenarios.size(); ++s)
    for (int pin : scenarios[s].endpoints) {
      if (!(scenarios[s].endpointKind[size_t(pin)] & holdEnd) || !seen.insert(pin).second)
        continue;
      double need = margin - worstHold(pin);
      if (need <= 0 || !finiteValue(need))
        continue;
      double area = holdCellArea(need);
      Point at = centre(pin);
      room_.reserveArea(at, area);
      reservations_.push_back({at, area});
      reservedTotal_ += area;
    }
  char line[128];
  std::snprintf(line, sizeof line, "hold reserve: %.3f um2 for %zu endpoints (cells of %.3f ps, %.4f um2)",
                reservedTotal_, reservations_.size(), holdCellDelay_, holdCell_);
  log_(line);
}

// hold delay comes in whole cells of the densest delay cell
double Engine::holdCellArea(double delay) const {
  if (holdCellDelay_ <= 0 || delay <= 0)
    return 0;
  return std::ceil(delay / holdCellDelay_ - 1e-9) * holdCell_;
}

void Engine::releaseHoldArea() {
  for (auto& reservation : reservations_)
    room_.releaseReserve(reservation.first, reservation.second);
  reservations_.clear();
  reservedTotal_ = 0;
}

void Engine::run() {
  auto phase = [&](const std::string& name, const std::function<void()>& body) {
    auto begin = std::chrono::steady_clock::now();
    size_t before = edits_.size();
    body();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    char line[160];
    std::snprintf(line, sizeof line, "phase %s %.2f s, %zu edits", name.c_str(), seconds, edits_.size() - before);
    std::string text = line;
    const auto& scenarios = timer_.scenarios();
    for (size_t s = 0; s < scenarios.size(); ++s)
      if (scenarios[s].slow) {
        std::snprintf(line, sizeof line, ", %s tns %.3f wns %.3f", scenarios[s].name().c_str(), tns(int(s)),
                      wns(int(s), false));
        text += line;
      }
    log_(text);
  };
  phase("hold_reserve", [&] { reserveHoldArea(); });
  phase("electrical", [&] { electricalPass(false); });
  phase("setup", [&] { setupPass(); });
  phase("hold_release", [&] { releaseHoldArea(); });
  phase("hold", [&] { holdPass(); });
  phase("electrical_again", [&] { electricalPass(true); });
}

std::vector<LeftViolation> Engine::leftViolations() const {
  std::vector<LeftViolation> out;
  const auto& scenarios = timer_.scenarios();
  auto reasonOf = [&](const std::string& kind, int pin) {
    auto found = reasons_.find({kind, pin});
    if (found != reasons_.end())
      return found->second;
    return std::string(timeUp_ ? "fixable" : "best_size");
  };
  auto blockerOf = [&](LeftViolation& left) {
    auto found = blocked_.find({left.kind, left.pin});
    if ((left.reason == "other_endpoint" || left.reason == "wns_guard") && found != blocked_.end())
      left.blocker = found->second;
  };
  for (size_t s = 0; s < scenarios.size(); ++s) {
    const Scenario& data = scenarios[s];
    for (int pin : data.endpoints) {
      if (data.slow && (data.endpointKind[size_t(pin)] & setupEnd) && data.setup[size_t(pin)] < 0)
        out.push_back({"setup", int(s), pin, data.setup[size_t(pin)], 0, reasonOf("setup", pin), {}});
      if ((data.endpointKind[size_t(pin)] & holdEnd) && data.hold[size_t(pin)] < 0)
        out.push_back({"hold", int(s), pin, data.hold[size_t(pin)], 0, reasonOf("hold", pin), {}});
    }
    for (size_t pin = 0; pin < design_.pins.size(); ++pin) {
      if (!data.present[pin] && !data.limit(int(pin)))
        continue;
      int net = design_.pins[pin].net;
      if (net < 0)
        continue;
      double slew = worstOf(slewsAt(int(s), int(pin)));
      double limit = slewLimit(int(s), int(pin));
      if (data.present[pin] && finiteValue(limit) && slew > limit + 1e-6)
        out.push_back({"slew", int(s), int(pin), slew, limit, reasonOf("slew", int(pin)), {}});
      if (design_.nets[size_t(net)].driver == int(pin)) {
        double cap = loadAt(int(s), int(pin));
        double capCap = capLimit(int(s), int(pin), nullptr);
        if (data.limit(int(pin)) && finiteValue(capCap) && cap > capCap + 1e-6)
          out.push_back({"cap", int(s), int(pin), cap, capCap, reasonOf("cap", int(pin)), {}});
        double fanout = fanoutOf(net), fanoutCap = fanoutLimit(int(s), int(pin));
        if (data.limit(int(pin)) && finiteValue(fanoutCap) && fanout > fanoutCap + 1e-6)
          out.push_back({"fanout", int(s), int(pin), fanout, fanoutCap, reasonOf("fanout", int(pin)), {}});
      }
    }
  }
  for (auto& left : out)
    blockerOf(left);
  return out;
}

std::vector<Prediction> Engine::predictions() const {
  std::vector<Prediction> out;
  for (auto& entry : touchedSetup_)
    out.push_back({entry.first, entry.second, false, timer_.setupOf(entry.first, entry.second)});
  for (auto& entry : touchedHold_)
    out.push_back({entry.first, entry.second, true, timer_.holdOf(entry.first, entry.second)});
  return out;
}

std::vector<Reach> Engine::reached() const {
  std::vector<Reach> out;
  for (auto& entry : reachedSetup_)
    if (!touchedSetup_.count(entry))
      out.push_back({entry.first, entry.second, false});
  for (auto& entry : reachedHold_)
    if (!touchedHold_.count(entry))
      out.push_back({entry.first, entry.second, true});
  return out;
}

}
