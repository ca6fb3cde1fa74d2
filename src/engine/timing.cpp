#include "timing.h"

#include <algorithm>
#include <map>
#include <queue>
#include <set>
#include <tuple>
#include <cmath>
#include <functional>

#include "input.h"

namespace eco {

namespace {

float toFloat(double value) {
  if (value >= 1e29)
    return 1e30f;
  if (value <= -1e29)
    return -1e30f;
  return float(value);
}

bool finite(float value) { return value < 1e29f && value > -1e29f; }

}

Scenario readScenario(const std::string& path, const Design& design) {
  RecordReader reader(path, readFile(path));
  Scenario scenario;
  scenario.path = path;
  if (!reader.next())
    throw InputError(path, 1, "empty file");
  if (reader.field(0) != "eco-timing")
    reader.fail("not an eco-timing file");
  reader.expect(2);
  if (reader.field(1) != "1")
    reader.fail("unknown eco-timing version " + std::string(reader.field(1)));

  size_t pinCount = design.pins.size();
  scenario.present.assign(pinCount, 0);
  scenario.exported.assign(pinCount, PinData());
  scenario.limitOf.assign(pinCount, -1);
  scenario.endpointKind.assign(pinCount, 0);

  bool ended = false, haveMode = false, haveCorner = false, haveRole = false, haveDigest = false, haveDesign = false;
  auto lookup = [&](size_t field) {
    int pin = design.findPin(reader.field(field));
    if (pin < 0)
      reader.fail("unknown pin '" + std::string(reader.field(field)) + "'");
    return pin;
  };
  auto resolve = [&](std::string_view named) {
    std::string file(named);
    if (!file.empty() && file[0] != '/' && !fileExists(file)) {
      std::string beside = joinPath(directoryOf(path), file);
      if (fileExists(beside))
        return beside;
    }
    return file;
  };

  while (reader.next()) {
    if (ended)
      reader.fail("record after 'end'");
    std::string_view record = reader.field(0);
    if (record == "pin") {
      reader.expect(10);
      int pin = lookup(1);
      PinData& data = scenario.exported[size_t(pin)];
      data.setupRise = toFloat(reader.number(2));
      data.setupFall = toFloat(reader.number(3));
      data.holdRise = toFloat(reader.number(4));
      data.holdFall = toFloat(reader.number(5));
      data.arrivalRise = toFloat(reader.number(6));
      data.arrivalFall = toFloat(reader.number(7));
      data.slewRise = toFloat(reader.number(8));
      data.slewFall = toFloat(reader.number(9));
      scenario.present[size_t(pin)] = 1;
    } else if (record == "limit") {
      reader.expect(7);
      int pin = lookup(1);
      LimitData limit;
      limit.maxSlew = toFloat(reader.number(2));
      limit.cap = toFloat(reader.number(3));
      limit.maxCap = toFloat(reader.number(4));
      limit.fanout = toFloat(reader.number(5));
      limit.maxFanout = toFloat(reader.number(6));
      scenario.limitOf[size_t(pin)] = int(scenario.limits.size());
      scenario.limits.push_back(limit);
    } else if (record == "endpoint") {
      reader.expect(3);
      int pin = lookup(1);
      std::string_view kind = reader.field(2);
      unsigned char bits = kind == "setup" ? setupEnd : kind == "hold" ? holdEnd : kind == "both" ? setupEnd | holdEnd : 0;
      if (!bits)
        reader.fail("unknown endpoint kind '" + std::string(kind) + "'");
      if (!scenario.endpointKind[size_t(pin)])
        scenario.endpoints.push_back(pin);
      scenario.endpointKind[size_t(pin)] |= bits;
    } else if (record == "design") {
      reader.expect(2);
      if (reader.field(1) != design.name)
        reader.fail("design '" + std::string(reader.field(1)) + "' does not match design part '" + design.name + "'");
      haveDesign = true;
    } else if (record == "digest") {
      reader.expect(2);
      if (reader.field(1) != design.digest)
        reader.fail("digest does not match the design part");
      haveDigest = true;
    } else if (record == "mode") {
      reader.expect(2);
      scenario.mode = std::string(reader.field(1));
      haveMode = true;
    } else if (record == "corner") {
      reader.expect(2);
      scenario.cornerName = std::string(reader.field(1));
      scenario.cornerLine = reader.line();
      haveCorner = true;
    } else if (record == "role") {
      reader.expect(2);
      if (reader.field(1) == "slow")
        scenario.slow = true;
      else if (reader.field(1) == "fast")
        scenario.slow = false;
      else
        reader.fail("unknown role '" + std::string(reader.field(1)) + "'");
      haveRole = true;
    } else if (record == "liberty") {
      reader.expect(2);
      scenario.liberty.emplace_back(resolve(reader.field(1)), reader.line());
    } else if (record == "spef") {
      reader.expect(2);
      scenario.spef = {resolve(reader.field(1)), reader.line()};
    } else if (record == "clock") {
      reader.expect(3);
      scenario.clocks.emplace_back(std::string(reader.field(1)), reader.number(2));
    } else if (record == "launch") {
      reader.expectAtLeast(3);
      std::vector<std::string> clocks;
      for (size_t i = 2; i < reader.size(); ++i)
        clocks.emplace_back(reader.field(i));
      scenario.launchClocks.emplace_back(lookup(1), clocks);
    } else if (record == "end") {
      reader.expect(1);
      ended = true;
    } else {
      reader.fail("unknown record '" + std::string(record) + "'");
    }
  }
  long last = reader.line();
  if (!ended)
    throw InputError(path, last, "file ends without 'end'");
  if (!haveDesign)
    throw InputError(path, last, "no design record");
  if (!haveDigest)
    throw InputError(path, last, "no digest record");
  if (!haveMode || !haveCorner || !haveRole)
    throw InputError(path, last, "mode, corner and role records are required");
  if (scenario.liberty.empty())
    throw InputError(path, scenario.cornerLine, "corner " + scenario.cornerName + " names no Liberty file");
  return scenario;
}

Timer::Timer(Design& design, const CellLibrary& library, std::vector<Scenario>& scenarios,
             std::vector<Corner>& corners, Margins margins)
    : design_(design), library_(library), scenarios_(scenarios), corners_(corners), margins_(margins) {
  for (auto& scenario : scenarios_) {
    auto found = std::find(modeNames_.begin(), modeNames_.end(), scenario.mode);
    if (found == modeNames_.end()) {
      modeNames_.push_back(scenario.mode);
      scenario.modeIndex = int(modeNames_.size()) - 1;
    } else {
      scenario.modeIndex = int(found - modeNames_.begin());
    }
    size_t count = design_.pins.size();
    scenario.setup.assign(count, 1e30f);
    scenario.hold.assign(count, 1e30f);
    scenario.slewRise.assign(count, 0);
    scenario.slewFall.assign(count, 0);
    scenario.load.assign(count, -1);
    for (size_t pin = 0; pin < count; ++pin) {
      if (scenario.present[pin]) {
        const PinData& data = scenario.exported[pin];
        scenario.setup[pin] = std::min(data.setupRise, data.setupFall);
        scenario.hold[pin] = std::min(data.holdRise, data.holdFall);
        scenario.slewRise[pin] = finite(data.slewRise) ? data.slewRise : 0;
        scenario.slewFall[pin] = finite(data.slewFall) ? data.slewFall : 0;
      }
      if (const LimitData* limit = scenario.limit(int(pin)))
        scenario.load[pin] = finite(limit->cap) ? limit->cap : -1;
    }
  }

  forward_.assign(design_.pins.size(), {});
  backward_.assign(design_.pins.size(), {});
  stamp_.assign(design_.pins.size(), 0);
  floor_.assign(design_.pins.size(), 1e30f);
  room_.assign(design_.pins.size(), 1e30f);
  gapSpent_.assign(scenarios_.size(), std::vector<float>(design_.pins.size(), 0));
  gapCache_.assign(scenarios_.size(), std::vector<GapEntry>(design_.pins.size()));
  viaCache_.assign(scenarios_.size(), std::vector<ViaEntry>(design_.pins.size()));
  coneGain_.assign(design_.pins.size(), 0);
  coneLoss_.assign(design_.pins.size(), 0);
  allowance_.assign(scenarios_.size() * 2, std::vector<float>(design_.pins.size(), float(margins_.minGain)));
  edit_.resize(scenarios_.size() * 2);
  for (auto& state : edit_) {
    state.stamp.assign(design_.pins.size(), 0);
    state.before.assign(design_.pins.size(), 0);
    state.bound.assign(design_.pins.size(), 0);
    state.gain.assign(design_.pins.size(), 0);
  }
  for (size_t instance = 0; instance < design_.instances.size(); ++instance)
    addCellArcs(int(instance));

  // wire estimates for nets without extraction
  for (size_t c = 0; c < corners_.size(); ++c) {
    auto& nets = corners_[c].parasitics.nets;
    nets.resize(design_.nets.size());
    for (size_t net = 0; net < design_.nets.size(); ++net) {
      if (nets[net].extracted || design_.nets[net].kind != NetKind::signal)
        continue;
      const Net& entry = design_.nets[net];
      if (entry.driver < 0 || entry.pins.size() < 2)
        continue;
      std::vector<std::pair<long, long>> points;
      for (int pin : entry.pins) {
        long x, y;
        design_.pinPosition(pin, x, y);
        points.push_back({x, y});
      }
      nets[net].wireCap = float(estimateCap(points));
      long driverX, driverY;
      design_.pinPosition(entry.driver, driverX, driverY);
      int scenario = -1;
      for (size_t s = 0; s < scenarios_.size(); ++s)
        if (scenarios_[s].corner == int(c))
          scenario = int(s);
      for (int pin : entry.pins) {
        if (pin == entry.driver)
          continue;
        long x, y;
        design_.pinPosition(pin, x, y);
        double sinkCap = scenario >= 0 ? pinCap(scenario, pin) : 0;
        nets[net].sinks.push_back({pin, float(estimateDelay(driverX, driverY, x, y, sinkCap))});
      }
    }
  }

  // The load outside an output port (set_load) is what the driver's
  // exported load leaves over after the wire and the cell pins.
  portCap_.assign(scenarios_.size(), std::vector<float>(design_.pins.size(), 0));
  for (size_t s = 0; s < scenarios_.size(); ++s)
    for (size_t net = 0; net < design_.nets.size(); ++net) {
      const Net& entry = design_.nets[net];
      if (entry.kind != NetKind::signal || entry.driver < 0)
        continue;
      float load = scenarios_[s].load[size_t(entry.driver)];
      if (load < 0)
        continue;
      std::vector<int> ports;
      double known = wireCap(int(s), int(net));
      for (int pin : entry.pins) {
        if (pin == entry.driver)
          continue;
        if (design_.pins[size_t(pin)].instance < 0)
          ports.push_back(pin);
        else
          known += pinCap(int(s), pin);
      }
      for (int pin : ports)
        portCap_[s][size_t(pin)] = float(std::max(0.0, (load - known) / double(ports.size())));
    }

  worstSetup_.assign(modeNames_.size(), 1e30);
  worstHold_.assign(modeNames_.size(), 1e30);
  for (int mode = 0; mode < modeCount(); ++mode)
    computeWorst(mode);
  traceLaunches();
}

namespace {
constexpr unsigned long long portLaunch = 1ull << 62, untraced = 1ull << 63;
}

void Timer::traceLaunches() {
  launches_.assign(scenarios_.size(), std::vector<unsigned long long>(design_.pins.size(), 0));
  for (size_t s = 0; s < scenarios_.size(); ++s) {
    const Scenario& data = scenarios_[s];
    std::vector<unsigned long long>& launches = launches_[s];
    std::map<std::string, unsigned long long> bits;
    for (size_t i = 0; i < data.clocks.size() && i < 62; ++i)
      bits[data.clocks[i].first] = 1ull << i;
    std::map<int, unsigned long long> clockPins;
    for (auto& entry : data.launchClocks) {
      unsigned long long mask = 0;
      for (auto& name : entry.second) {
        auto found = bits.find(name);
        mask |= found != bits.end() ? found->second : untraced;
      }
      clockPins[entry.first] |= mask;
    }

    // registers and macros launch with the clocks at their clock pins
    std::vector<int> queue;
    for (size_t instance = 0; instance < design_.instances.size(); ++instance) {
      if (!isSequential(int(instance)))
        continue;
      unsigned long long mask = 0;
      for (int pin : design_.instances[instance].pins) {
        auto found = clockPins.find(pin);
        if (found != clockPins.end())
          mask |= found->second;
      }
      if (!mask)
        mask = untraced;
      for (int pin : design_.instances[instance].pins)
        if (design_.pins[size_t(pin)].drives) {
          launches[size_t(pin)] = mask;
          queue.push_back(pin);
        }
    }
    for (size_t pin = 0; pin < design_.pins.size(); ++pin)
      if (design_.pins[pin].instance < 0 && design_.pins[pin].drives) {
        launches[pin] = portLaunch;
        queue.push_back(int(pin));
      }
    for (size_t head = 0; head < queue.size(); ++head) {
      int pin = queue[head];
      const Pin& entry = design_.pins[size_t(pin)];
      auto spread = [&](int next) {
        if ((launches[size_t(next)] | launches[size_t(pin)]) != launches[size_t(next)]) {
          launches[size_t(next)] |= launches[size_t(pin)];
          queue.push_back(next);
        }
      };
      if (entry.drives) {
        if (traversable(entry.net))
          for (int next : design_.nets[size_t(entry.net)].pins)
            if (next != pin)
              spread(next);
      } else {
        for (int next : forward_[size_t(pin)])
          spread(next);
      }
    }
  }
}

// Arrivals at the inputs of a cell compare only when one and the same clock
// of the mode launches every path into them, as in a multiplier fed from
// one clock domain. At a FIFO's read mux, data launched by the write clock
// meets the read pointer, and the required times of the two differ; a pin
// reached by two clocks carries only the later arrival of the two.
bool Timer::comparable(int scenario, int output) const {
  const std::vector<unsigned long long>& launches = launches_[size_t(scenario)];
  unsigned long long first = 0;
  for (int input : backward_[size_t(output)]) {
    unsigned long long bits = size_t(input) < launches.size() ? launches[size_t(input)] : 0;
    if (!bits || (bits & (bits - 1)) || (bits & (portLaunch | untraced)))
      return false;
    if (!first)
      first = bits;
    else if (bits != first)
      return false;
  }
  return first != 0;
}


// An input whose arrival through its arc would pass the output's exported
// arrival does not set the output: the arc is disabled (set_disable_timing,
// case analysis on a mux select) or the input has no required time through
// it. The slack test is exact. The arrival test allows the model half the
// arc and 1 ps of error, so a critical input whose arc the model overrates
// stays in.
bool Timer::arcTimes(int scenario, int input, int output, double via) const {
  const Scenario& data = scenarios_[size_t(scenario)];
  if (!data.present[size_t(output)] || !data.present[size_t(input)])
    return true;
  const PinData& in = data.exported[size_t(input)];
  const PinData& out = data.exported[size_t(output)];
  bool inputTimed = finite(in.setupRise) || finite(in.setupFall);
  bool outputTimed = finite(out.setupRise) || finite(out.setupFall);
  if (outputTimed && !inputTimed)
    return false;
  double arrivalIn = std::max(in.arrivalRise, in.arrivalFall);
  double arrivalOut = std::max(out.arrivalRise, out.arrivalFall);
  int instance = design_.pins[size_t(output)].instance;
  if (!finite(float(arrivalOut)) || instance < 0 || design_.instances[size_t(instance)].added)
    return true;
  double arc = via - arrivalIn;
  return via <= arrivalOut + std::max(1.0, 0.5 * std::fabs(arc));
}

// Pins in topological order of the timing graph, so that the fan-out cone
// settles every input of a cell before its output, also where a negative
// cell delay puts an input's arrival after the output's. Pins on a loop,
// and those behind one, go last.
void Timer::levelize() {
  size_t count = design_.pins.size();
  level_.assign(count, 0);
  std::vector<int> depth(count, 0);
  std::vector<int> incoming(count, 0);
  auto each = [&](int pin, auto&& visit) {
    const Pin& entry = design_.pins[size_t(pin)];
    if (entry.drives) {
      if (traversable(entry.net))
        for (int next : design_.nets[size_t(entry.net)].pins)
          if (next != pin)
            visit(next);
    } else {
      for (int next : forward_[size_t(pin)])
        visit(next);
    }
  };
  for (size_t pin = 0; pin < count; ++pin)
    each(int(pin), [&](int next) { ++incoming[size_t(next)]; });
  std::vector<int> queue;
  queue.reserve(count);
  for (size_t pin = 0; pin < count; ++pin)
    if (!incoming[pin])
      queue.push_back(int(pin));
  int deepest = 0;
  for (size_t head = 0; head < queue.size(); ++head) {
    int pin = queue[head];
    int next = depth[size_t(pin)] + 1;
    deepest = std::max(deepest, depth[size_t(pin)]);
    each(pin, [&](int sink) {
      depth[size_t(sink)] = std::max(depth[size_t(sink)], next);
      if (--incoming[size_t(sink)] == 0)
        queue.push_back(sink);
    });
  }
  for (size_t pin = 0; pin < count; ++pin)
    level_[pin] = incoming[pin] > 0 ? deepest + 1 : depth[pin];

  shared_.assign(design_.instances.size(), 0);
  std::vector<char> outputs(design_.instances.size(), 0);
  for (size_t pin = 0; pin < count; ++pin) {
    const Pin& entry = design_.pins[pin];
    if (entry.instance >= 0 && entry.drives && !backward_[pin].empty() && outputs[size_t(entry.instance)]++)
      shared_[size_t(entry.instance)] = 1;
  }
}

// The new pins go evenly between the driver and the nearest former load,
// which lay at least one step apart.
void Timer::orderChain(int driver, const std::vector<int>& chain, const std::vector<int>& loads) {
  if (level_.empty())
    return;
  level_.resize(design_.pins.size(), 0);
  shared_.resize(design_.instances.size(), 0);
  double low = driver >= 0 ? level_[size_t(driver)] : 0, high = 1e300;
  for (int pin : loads)
    high = std::min(high, level_[size_t(pin)]);
  if (high > 1e299)
    high = low + 1;
  double step = (high - low) / double(chain.size() + 1);
  for (size_t i = 0; i < chain.size(); ++i)
    level_[size_t(chain[i])] = low + step * double(i + 1);
}

// Both inputs feed the same outputs, so the later of their places serves
// them both.
void Timer::orderSwap(int first, int second) {
  if (level_.empty())
    return;
  double place = std::max(level_[size_t(first)], level_[size_t(second)]);
  level_[size_t(first)] = level_[size_t(second)] = place;
}

void Timer::addCellArcs(int instance) {
  const Instance& entry = design_.instances[size_t(instance)];
  if (isSequential(instance))
    return;
  const LibCell* cell = corners_.empty() ? nullptr : corners_[size_t(scenarios_[0].corner)].cell(entry.master);
  if (!cell)
    return;
  for (int out : entry.pins) {
    const LibPin* libOut = cell->pin(design_.pins[size_t(out)].name);
    if (!libOut || (libOut->direction != Direction::output && libOut->direction != Direction::inout))
      continue;
    for (auto& arc : libOut->arcs) {
      if (!arc.combinational())
        continue;
      for (int in : entry.pins) {
        if (in == out || design_.pins[size_t(in)].name != arc.related)
          continue;
        auto& next = forward_[size_t(in)];
        if (std::find(next.begin(), next.end(), out) == next.end()) {
          next.push_back(out);
          backward_[size_t(out)].push_back(in);
        }
      }
    }
  }
}

void Timer::growPins() {
  size_t count = design_.pins.size();
  forward_.resize(count);
  backward_.resize(count);
  stamp_.resize(count, 0);
  floor_.resize(count, 1e30f);
  room_.resize(count, 1e30f);
  for (auto& spent : gapSpent_)
    spent.resize(count, 0);
  for (auto& ports : portCap_)
    ports.resize(count, 0);
  for (auto& cache : gapCache_)
    cache.resize(count);
  for (auto& cache : viaCache_)
    cache.resize(count);
  for (auto& launches : launches_)
    launches.resize(count, 0);
  coneGain_.resize(count, 0);
  coneLoss_.resize(count, 0);
  ++gapEpoch_;
  for (auto& allowance : allowance_)
    allowance.resize(count, float(margins_.minGain));
  for (auto& state : edit_) {
    state.stamp.resize(count, 0);
    state.before.resize(count, 0);
    state.bound.resize(count, 0);
    state.gain.resize(count, 0);
  }
  for (auto& scenario : scenarios_) {
    scenario.present.resize(count, 0);
    scenario.exported.resize(count, PinData());
    scenario.limitOf.resize(count, -1);
    scenario.endpointKind.resize(count, 0);
    scenario.setup.resize(count, 1e30f);
    scenario.hold.resize(count, 1e30f);
    scenario.slewRise.resize(count, 0);
    scenario.slewFall.resize(count, 0);
    scenario.load.resize(count, -1);
  }
}

const LibCell* Timer::cellOf(int scenario, int instance) const {
  return corner(scenario).cell(design_.instances[size_t(instance)].master);
}

const LibCell* Timer::masterCell(int scenario, int master) const { return corner(scenario).cell(master); }

const LibPin* Timer::libPin(int scenario, int pin) const {
  const Pin& entry = design_.pins[size_t(pin)];
  if (entry.instance < 0)
    return nullptr;
  const LibCell* cell = cellOf(scenario, entry.instance);
  return cell ? cell->pin(entry.name) : nullptr;
}

double Timer::pinCap(int scenario, int pin, bool early) const {
  if (design_.pins[size_t(pin)].instance < 0) {
    const auto& ports = portCap_;
    return size_t(scenario) < ports.size() && size_t(pin) < ports[size_t(scenario)].size()
               ? ports[size_t(scenario)][size_t(pin)]
               : 0;
  }
  const LibPin* lib = libPin(scenario, pin);
  return lib ? (early ? lib->minCapacitance : lib->capacitance) : 0;
}

double Timer::pinCapAs(const LibCell* cell, const std::string& pin, bool early) const {
  const LibPin* lib = cell ? cell->pin(pin) : nullptr;
  return lib ? (early ? lib->minCapacitance : lib->capacitance) : 0;
}

bool Timer::isSequential(int instance) const {
  const Instance& entry = design_.instances[size_t(instance)];
  if (design_.masters[size_t(entry.master)].kind == "block")
    return true;
  const LibCell* cell = corners_.empty() ? nullptr : corners_[size_t(scenarios_[0].corner)].cell(entry.master);
  return !cell || cell->sequential();
}

bool Timer::isMacro(int instance) const {
  const Instance& entry = design_.instances[size_t(instance)];
  if (design_.masters[size_t(entry.master)].kind == "block")
    return true;
  const LibCell* cell = corners_.empty() ? nullptr : corners_[size_t(scenarios_[0].corner)].cell(entry.master);
  return cell && cell->macro;
}

NetParasitics& Timer::netParasitics(int cornerIndex, int net) {
  auto& nets = corners_[size_t(cornerIndex)].parasitics.nets;
  if (size_t(net) >= nets.size())
    nets.resize(size_t(net) + 1);
  return nets[size_t(net)];
}

double Timer::wireCap(int scenario, int net) const {
  const auto& nets = corner(scenario).parasitics.nets;
  return size_t(net) < nets.size() ? nets[size_t(net)].wireCap : 0;
}

double Timer::wireDelay(int scenario, int net, int pin) const {
  const auto& nets = corner(scenario).parasitics.nets;
  return size_t(net) < nets.size() ? nets[size_t(net)].delayTo(pin) : 0;
}

double Timer::netLoad(int scenario, int net, bool early) const {
  const Net& entry = design_.nets[size_t(net)];
  double load = wireCap(scenario, net);
  for (int pin : entry.pins)
    if (pin != entry.driver)
      load += pinCap(scenario, pin, early);
  return load;
}

double Timer::estimateLength(const std::vector<std::pair<long, long>>& points) const {
  if (points.size() < 2)
    return 0;
  long x0 = points[0].first, x1 = x0, y0 = points[0].second, y1 = y0;
  for (auto& point : points) {
    x0 = std::min(x0, point.first);
    x1 = std::max(x1, point.first);
    y0 = std::min(y0, point.second);
    y1 = std::max(y1, point.second);
  }
  double hpwl = double((x1 - x0) + (y1 - y0)) / double(design_.dbu);
  size_t n = points.size();
  // steiner length over half perimeter grows slowly with the pin count
  double factor = n <= 3 ? 1.0 : 1.0 + 0.12 * std::sqrt(double(n - 3));
  return hpwl * factor;
}

double Timer::estimateCap(const std::vector<std::pair<long, long>>& points) const {
  return estimateLength(points) * margins_.wireCap;
}

double Timer::estimateDelay(long fromX, long fromY, long toX, long toY, double sinkCap) const {
  double length = double(std::labs(fromX - toX) + std::labs(fromY - toY)) / double(design_.dbu);
  double resistance = margins_.wireRes * length;
  double capacitance = margins_.wireCap * length;
  return resistance * (capacitance / 2 + sinkCap) * 1e-3;
}

double Timer::sinkSlew(double driverSlew, double elmore) {
  double wire = 2.2 * elmore;
  return std::sqrt(driverSlew * driverSlew + wire * wire);
}

Slews Timer::defaultSlews(const LibCell* cell) const {
  if (cell)
    for (auto& pin : cell->pins)
      for (auto& arc : pin.arcs)
        if (!arc.cellRise.empty() && arc.cellRise.slewIndex.size() > 1)
          return Slews{arc.cellRise.slewIndex[1], arc.cellRise.slewIndex[1]};
  return Slews{20, 20};
}

Slews Timer::inputSlews(int scenario, int pin) const {
  const Scenario& data = scenarios_[size_t(scenario)];
  if (size_t(pin) < data.slewRise.size() && (data.slewRise[size_t(pin)] > 0 || data.slewFall[size_t(pin)] > 0))
    return Slews{data.slewRise[size_t(pin)], data.slewFall[size_t(pin)]};
  const Pin& entry = design_.pins[size_t(pin)];
  return defaultSlews(entry.instance >= 0 ? cellOf(scenario, entry.instance) : nullptr);
}

StageResult Timer::arcStage(const Arc& arc, Slews in, double load) const {
  StageResult out;
  double worst = std::max(in.rise, in.fall);
  double forRise = arc.sense == Sense::positive ? in.rise : arc.sense == Sense::negative ? in.fall : worst;
  double forFall = arc.sense == Sense::positive ? in.fall : arc.sense == Sense::negative ? in.rise : worst;
  bool rise = !arc.cellRise.empty(), fall = !arc.cellFall.empty();
  if (rise)
    out.rise = arc.cellRise.lookup(forRise, load);
  if (fall)
    out.fall = arc.cellFall.lookup(forFall, load);
  if (!rise)
    out.rise = out.fall;
  if (!fall)
    out.fall = out.rise;
  if (!arc.riseTransition.empty())
    out.slewRise = arc.riseTransition.lookup(forRise, load);
  if (!arc.fallTransition.empty())
    out.slewFall = arc.fallTransition.lookup(forFall, load);
  if (arc.riseTransition.empty())
    out.slewRise = out.slewFall;
  if (arc.fallTransition.empty())
    out.slewFall = out.slewRise;
  out.valid = rise || fall;
  out.sense = arc.sense;
  return out;
}

const Arc* Timer::findArc(const LibCell* cell, const std::string& from, const std::string& to) const {
  if (!cell)
    return nullptr;
  const LibPin* out = cell->pin(to);
  if (!out)
    return nullptr;
  const Arc* found = nullptr;
  for (auto& arc : out->arcs) {
    if (!arc.delayArc())
      continue;
    if (from.empty()) {
      if (arc.clockEdge())
        return &arc;
      continue;
    }
    if (arc.related != from)
      continue;
    if (arc.combinational())
      return &arc;
    if (!found)
      found = &arc;
  }
  if (!found && !from.empty())
    return findArc(cell, "", to);
  return found;
}

int Timer::criticalInput(int scenario, int outputPin, bool late) const {
  const auto& inputs = backward_[size_t(outputPin)];
  const Scenario& data = scenarios_[size_t(scenario)];
  int best = -1;
  if (late) {
    // the late path is the input whose arrival plus arc delay is largest
    const Pin& output = design_.pins[size_t(outputPin)];
    const LibCell* cell = output.instance >= 0 ? cellOf(scenario, output.instance) : nullptr;
    double load = output.net >= 0 ? netLoad(scenario, output.net) : 0;
    double latest = -1e30;
    for (int in : inputs) {
      if (!data.present[size_t(in)])
        continue;
      const PinData& pin = data.exported[size_t(in)];
      double arrival = std::max(finite(pin.arrivalRise) ? pin.arrivalRise : -1e30f,
                                finite(pin.arrivalFall) ? pin.arrivalFall : -1e30f);
      if (arrival <= -1e29)
        continue;
      StageResult stage = stageAs(cell, design_.pins[size_t(in)].name, output.name, inputSlews(scenario, in), load);
      if (stage.valid)
        arrival += stage.late();
      if (arrival > latest) {
        latest = arrival;
        best = in;
      }
    }
    if (best >= 0)
      return best;
  }
  float bestSlack = 0;
  for (int in : inputs) {
    float slack = late ? data.setup[size_t(in)] : data.hold[size_t(in)];
    if (best < 0 || slack < bestSlack) {
      best = in;
      bestSlack = slack;
    }
  }
  return best;
}

// Cells such as full adders have several arcs between one pair of pins, one
// for each state of the other inputs, and OpenSTA times the worst of them.
StageResult Timer::stageAs(const LibCell* cell, const std::string& input, const std::string& output, Slews in,
                           double load, bool early) const {
  StageResult out;
  const LibPin* pin = cell ? cell->pin(output) : nullptr;
  if (!pin)
    return out;
  bool combinational = false, related = false;
  for (auto& arc : pin->arcs)
    if (arc.delayArc() && !input.empty() && arc.related == input) {
      related = true;
      combinational = combinational || arc.combinational();
    }
  auto pick = [&](double a, double b) { return early ? std::min(a, b) : std::max(a, b); };
  for (auto& arc : pin->arcs) {
    if (!arc.delayArc())
      continue;
    if (related ? arc.related != input || (combinational && !arc.combinational()) : !arc.clockEdge())
      continue;
    StageResult one = arcStage(arc, in, load);
    if (!one.valid)
      continue;
    if (!out.valid) {
      out = one;
      continue;
    }
    out.rise = pick(out.rise, one.rise);
    out.fall = pick(out.fall, one.fall);
    out.slewRise = std::max(out.slewRise, one.slewRise);
    out.slewFall = std::max(out.slewFall, one.slewFall);
    if (out.sense != one.sense)
      out.sense = Sense::non;
  }
  return out;
}

// each late arc of an input on its own, since a cell such as an XNOR has a
// positive and a negative arc and each maps the input's edges differently
void Timer::arcArrivals(const LibCell* cell, const std::string& input, const std::string& output, Slews in,
                        double load, const std::function<void(const StageResult&)>& visit) const {
  const LibPin* pin = cell ? cell->pin(output) : nullptr;
  if (!pin)
    return;
  bool combinational = false, related = false;
  for (auto& arc : pin->arcs)
    if (arc.delayArc() && !input.empty() && arc.related == input) {
      related = true;
      combinational = combinational || arc.combinational();
    }
  for (auto& arc : pin->arcs) {
    if (!arc.delayArc())
      continue;
    if (related ? arc.related != input || (combinational && !arc.combinational()) : !arc.clockEdge())
      continue;
    StageResult one = arcStage(arc, in, load);
    if (one.valid)
      visit(one);
  }
}

Slews Timer::clockSlews(int scenario, int instance) const {
  const LibCell* cell = cellOf(scenario, instance);
  for (int pin : design_.instances[size_t(instance)].pins) {
    const LibPin* lib = cell ? cell->pin(design_.pins[size_t(pin)].name) : nullptr;
    if (lib && lib->clock)
      return inputSlews(scenario, pin);
  }
  return defaultSlews(cell);
}

OutputChange Timer::outputChange(int scenario, int output, const LibCell* before, const LibCell* after, double lateBefore,
                                 double lateAfter, double earlyBefore, double earlyAfter,
                                 const std::function<Slews(int)>& slewsAfter) const {
  OutputChange change;
  const Pin& out = design_.pins[size_t(output)];
  if (out.instance < 0 || !before || !after)
    return change;
  const Scenario& data = scenarios_[size_t(scenario)];
  std::vector<int> inputs = backward_[size_t(output)];
  if (inputs.empty())
    inputs.push_back(-1);
  double fallback = -1e30, early = 1e30;
  struct Transitions {
    double rise = -1e30, fall = -1e30;
  } old, now;
  auto via = [](double rise, double fall, const StageResult& stage, Transitions& out) {
    if (stage.sense == Sense::positive) {
      out.rise = std::max(out.rise, rise + stage.rise);
      out.fall = std::max(out.fall, fall + stage.fall);
    } else if (stage.sense == Sense::negative) {
      out.rise = std::max(out.rise, fall + stage.rise);
      out.fall = std::max(out.fall, rise + stage.fall);
    } else {
      out.rise = std::max(out.rise, std::max(rise, fall) + stage.rise);
      out.fall = std::max(out.fall, std::max(rise, fall) + stage.fall);
    }
  };
  for (int input : inputs) {
    std::string name = input >= 0 ? design_.pins[size_t(input)].name : std::string();
    Slews in = input >= 0 ? inputSlews(scenario, input) : clockSlews(scenario, out.instance);
    Slews moved = slewsAfter && input >= 0 ? slewsAfter(input) : in;
    StageResult lateOld = stageAs(before, name, out.name, in, lateBefore);
    StageResult lateNew = stageAs(after, name, out.name, moved, lateAfter);
    StageResult earlyOld = stageAs(before, name, out.name, in, earlyBefore, true);
    StageResult earlyNew = stageAs(after, name, out.name, moved, earlyAfter, true);
    if (!lateOld.valid || !lateNew.valid || !earlyOld.valid || !earlyNew.valid)
      continue;
    change.valid = true;
    fallback = std::max(fallback, std::max(lateNew.rise - lateOld.rise, lateNew.fall - lateOld.fall));
    early = std::min(early, std::min(earlyNew.rise - earlyOld.rise, earlyNew.fall - earlyOld.fall));
    change.slewBefore.rise = std::max(change.slewBefore.rise, lateOld.slewRise);
    change.slewBefore.fall = std::max(change.slewBefore.fall, lateOld.slewFall);
    change.slewAfter.rise = std::max(change.slewAfter.rise, lateNew.slewRise);
    change.slewAfter.fall = std::max(change.slewAfter.fall, lateNew.slewFall);
    change.delayLate = std::max(change.delayLate, lateNew.late());
    change.delayEarly = change.delayEarly > 0 ? std::min(change.delayEarly, earlyNew.early()) : earlyNew.early();
    if (input >= 0 && data.present[size_t(input)]) {
      const PinData& pin = data.exported[size_t(input)];
      double rise = finite(pin.arrivalRise) ? pin.arrivalRise : -1e30;
      double fall = finite(pin.arrivalFall) ? pin.arrivalFall : -1e30;
      if (rise > -1e29 || fall > -1e29) {
        arcArrivals(before, name, out.name, in, lateBefore, [&](const StageResult& arc) { via(rise, fall, arc, old); });
        arcArrivals(after, name, out.name, moved, lateAfter, [&](const StageResult& arc) { via(rise, fall, arc, now); });
      }
    }
  }
  if (!change.valid)
    return change;
  // the output arrives with the latest input, so a load change counts with
  // the inputs' own arrivals, not only through the critical one
  double arrivalBefore = std::max(old.rise, old.fall), arrivalAfter = std::max(now.rise, now.fall);
  change.late = arrivalBefore > -1e29 ? arrivalAfter - arrivalBefore : fallback;

  // Rise and fall can have different required times downstream (a register's
  // setup time), so the change is taken on the slack of each transition.
  if (arrivalBefore > -1e29 && data.present[size_t(output)]) {
    const PinData& pin = data.exported[size_t(output)];
    double rise = old.rise > -1e29 && now.rise > -1e29 ? now.rise - old.rise : change.late;
    double fall = old.fall > -1e29 && now.fall > -1e29 ? now.fall - old.fall : change.late;
    change.rise = rise;
    change.fall = fall;
    change.edges = true;
    // each edge moves by its derated change before the two are compared;
    // the caller derates every change, so the result is given back without it
    if (finite(pin.setupRise) && finite(pin.setupFall)) {
      double worst = std::min<double>(pin.setupRise, pin.setupFall), derate = margins_.derateLate;
      change.late = (worst - std::min(pin.setupRise - derate * rise, pin.setupFall - derate * fall)) / derate;
    }
  }
  change.early = early;
  return change;
}

std::pair<double, double> Timer::slewEffect(int scenario, int sinkPin, Slews before, Slews after) const {
  const Pin& sink = design_.pins[size_t(sinkPin)];
  if (sink.instance < 0 || isSequential(sink.instance))
    return {0, 0};
  const LibCell* cell = cellOf(scenario, sink.instance);
  double late = 0, early = 0;
  bool any = false;
  for (int out : forward_[size_t(sinkPin)]) {
    const Pin& output = design_.pins[size_t(out)];
    if (output.net < 0)
      continue;
    double load = netLoad(scenario, output.net), earlyLoad = netLoad(scenario, output.net, true);
    StageResult old = stageAs(cell, sink.name, output.name, before, load);
    StageResult now = stageAs(cell, sink.name, output.name, after, load);
    StageResult oldEarly = stageAs(cell, sink.name, output.name, before, earlyLoad, true);
    StageResult nowEarly = stageAs(cell, sink.name, output.name, after, earlyLoad, true);
    if (!old.valid || !now.valid || !oldEarly.valid || !nowEarly.valid)
      continue;
    double lateChange = std::max(now.rise - old.rise, now.fall - old.fall);
    double earlyChange = std::min(nowEarly.rise - oldEarly.rise, nowEarly.fall - oldEarly.fall);
    if (!any) {
      late = lateChange;
      early = earlyChange;
      any = true;
    } else {
      late = std::max(late, lateChange);
      early = std::min(early, earlyChange);
    }
  }
  return {late, early};
}

bool Timer::traversable(int net) const { return net >= 0 && design_.nets[size_t(net)].kind == NetKind::signal; }

bool Timer::isEndpoint(int scenario, int pin, bool hold) const {
  const Scenario& data = scenarios_[size_t(scenario)];
  if (size_t(pin) >= data.endpointKind.size())
    return false;
  return (data.endpointKind[size_t(pin)] & (hold ? holdEnd : setupEnd)) != 0;
}

std::vector<int> Timer::coneEndpoints(int scenario, const std::vector<int>& starts, bool hold) const {
  const Scenario& data = scenarios_[size_t(scenario)];
  std::vector<int> out, queue;
  stamp_.resize(design_.pins.size(), 0);
  ++epoch_;
  auto reach = [&](int pin) {
    if (size_t(pin) >= data.present.size() || !data.present[size_t(pin)] || stamp_[size_t(pin)] == epoch_)
      return;
    stamp_[size_t(pin)] = epoch_;
    queue.push_back(pin);
  };
  for (int pin : starts)
    reach(pin);
  while (!queue.empty()) {
    int pin = queue.back();
    queue.pop_back();
    if (isEndpoint(scenario, pin, hold))
      out.push_back(pin);
    const Pin& entry = design_.pins[size_t(pin)];
    if (entry.drives) {
      if (traversable(entry.net))
        for (int next : design_.nets[size_t(entry.net)].pins)
          if (next != pin)
            reach(next);
    } else if (size_t(pin) < forward_.size()) {
      for (int next : forward_[size_t(pin)])
        reach(next);
    }
  }
  return out;
}

void Timer::beginEdit() { ++editEpoch_; }

float Timer::beforeEdit(int scenario, bool hold, int pin) const {
  const EditState& state = edit_[size_t(scenario) * 2 + (hold ? 1 : 0)];
  if (state.stamp[size_t(pin)] == editEpoch_)
    return state.before[size_t(pin)];
  const Scenario& data = scenarios_[size_t(scenario)];
  return (hold ? data.hold : data.setup)[size_t(pin)];
}

double Timer::arrivalVia(int scenario, int input, int output) const {
  const Scenario& data = scenarios_[size_t(scenario)];
  if (!data.present[size_t(input)])
    return -1e30;
  const PinData& pin = data.exported[size_t(input)];
  double rise = finite(pin.arrivalRise) ? pin.arrivalRise : -1e30;
  double fall = finite(pin.arrivalFall) ? pin.arrivalFall : -1e30;
  if (rise <= -1e29 && fall <= -1e29)
    return -1e30;
  const Pin& out = design_.pins[size_t(output)];
  const LibCell* cell = out.instance >= 0 ? cellOf(scenario, out.instance) : nullptr;
  if (out.net < 0)
    return -1e30;
  StageResult stage = stageAs(cell, design_.pins[size_t(input)].name, out.name, inputSlews(scenario, input),
                              netLoad(scenario, out.net));
  if (!stage.valid)
    return -1e30;
  double delayRise = stage.rise * margins_.derateLate, delayFall = stage.fall * margins_.derateLate;
  if (stage.sense == Sense::positive)
    return std::max(rise + delayRise, fall + delayFall);
  if (stage.sense == Sense::negative)
    return std::max(fall + delayRise, rise + delayFall);
  return std::max(rise, fall) + std::max(delayRise, delayFall);
}

const Timer::GapEntry& Timer::gapEntry(int scenario, int output) const {
  // the two latest inputs of each output, kept until the next committed edit
  GapEntry& entry = gapCache_[size_t(scenario)][size_t(output)];
  if (entry.stamp != gapEpoch_) {
    entry = GapEntry();
    entry.stamp = gapEpoch_;
    for (int other : backward_[size_t(output)]) {
      double arrival = arrivalVia(scenario, other, output);
      if (arrival > entry.first) {
        entry.second = entry.first;
        entry.first = arrival;
        entry.latest = other;
      } else if (arrival > entry.second) {
        entry.second = arrival;
      }
    }
  }
  return entry;
}

double Timer::arrivalGap(int scenario, int input, int output) const {
  const GapEntry& entry = gapEntry(scenario, output);
  if (entry.latest != input || entry.first <= -1e29)
    return 0;
  if (entry.second <= -1e29)
    return 1e30;
  float spent = gapSpent_[size_t(scenario)][size_t(output)];
  return std::max(0.0, entry.first - entry.second - spent);
}

double Timer::cachedVia(int scenario, int input, int output) const {
  ViaEntry& entry = viaCache_[size_t(scenario)][size_t(input)];
  if (entry.stamp != gapEpoch_ || entry.output != output) {
    entry.stamp = gapEpoch_;
    entry.output = output;
    entry.arrival = float(arrivalVia(scenario, input, output));
  }
  return entry.arrival;
}

// The late changes of one edit go through the fan-out cone together, in
// topological order, so that every input of a cell is settled before its
// output and a gain and a loss of one edit that meet at a cell are weighed
// against each other. A net's sinks take the change of its driver. A cell output takes the change of its latest arrival, each
// input's arrival moved by its own change, where one clock of the mode
// launches every input; elsewhere a loss takes the largest loss of its
// inputs. A gain leaves a pin's slack at or below the least slack of its
// cell's inputs, since every path through an input runs through the
// output, which holds whatever clocks launch them. Arrivals carry the
// changes of the round's accepted edits.
bool Timer::forwardChange(int scenario, const std::vector<LateStart>& starts, std::vector<JournalEntry>& journal,
                          bool trial) {
  Scenario& data = scenarios_[size_t(scenario)];
  std::vector<float>& values = data.setup;
  EditState& state = edit_[size_t(scenario) * 2];
  std::vector<float>& shift = gapSpent_[size_t(scenario)];
  auto arrival = [&](int pin) {
    const PinData& at = data.exported[size_t(pin)];
    return double(std::max(at.arrivalRise, at.arrivalFall));
  };
  if (level_.size() != design_.pins.size())
    levelize();
  using Item = std::tuple<double, double, int>;
  std::priority_queue<Item, std::vector<Item>, std::greater<Item>> queue;
  ++epoch_;
  auto reached = [&](int pin) { return stamp_[size_t(pin)] == epoch_; };
  // For each pin, the least slack of the starts whose losses reach it and
  // the sum of those losses: a path through a start and the pin had at least
  // the larger of the two slacks and loses at most the sum, so that bounds
  // the pin's new slack wherever the arrivals do not compare.
  auto reach = [&](int pin) {
    if (reached(pin))
      return;
    stamp_[size_t(pin)] = epoch_;
    coneGain_[size_t(pin)] = 0;
    floor_[size_t(pin)] = 1e30f;
    room_[size_t(pin)] = 1e30f;
    coneLoss_[size_t(pin)] = 0;
    queue.push({level_[size_t(pin)], arrival(pin), pin});
  };
  auto touch = [&](int pin) {
    if (state.stamp[size_t(pin)] == editEpoch_)
      return;
    state.stamp[size_t(pin)] = editEpoch_;
    state.before[size_t(pin)] = values[size_t(pin)];
    state.bound[size_t(pin)] = 1e30f;
    state.gain[size_t(pin)] = 0;
    journal.push_back({scenario, pin, false, values[size_t(pin)]});
  };

  // own change of each start; per edge at the pins that have both edges
  std::map<int, const LateStart*> own;
  for (const LateStart& start : starts) {
    if (!data.present[size_t(start.pin)])
      continue;
    own[start.pin] = &start;
    reach(start.pin);
  }
  auto ownChange = [&](int pin) {
    auto found = own.find(pin);
    if (found == own.end())
      return 0.0;
    return found->second->edges ? std::max(found->second->rise, found->second->fall) : found->second->late;
  };
  std::vector<std::pair<int, float>> moved;

  while (!queue.empty()) {
    int pin = std::get<2>(queue.top());
    queue.pop();
    const Pin& entry = design_.pins[size_t(pin)];
    double change = 0;
    float floor = 1e30f, reference = 1e30f, total = 0;
    bool every = true;   // every path into the pin runs through a start before it
    if (entry.drives && entry.instance >= 0 && !backward_[size_t(pin)].empty()) {
      // a cell output, from its inputs
      double latest = -1e30, moved = -1e30, largest = 0;
      bool any = false;
      bool shared = shared_[size_t(entry.instance)] != 0;
      std::vector<std::pair<double, double>> through;   // per input, its arrival here and its gain
      for (int input : backward_[size_t(pin)]) {
        if (!shared)
          floor = std::min(floor, values[size_t(input)]);
        if (reached(input)) {
          reference = std::min(reference, room_[size_t(input)]);
          total = std::max(total, coneLoss_[size_t(input)]);
        } else {
          every = false;
        }
        double own = reached(input) ? coneGain_[size_t(input)] : 0.0;
        any = any || reached(input);
        largest = std::max(largest, own);
        double via = cachedVia(scenario, input, pin);
        if (via <= -1e29 || !arcTimes(scenario, input, pin, via))
          continue;
        via -= shift[size_t(input)];
        latest = std::max(latest, via);
        moved = std::max(moved, via + own);
        if (shared)
          through.push_back({via, double(values[size_t(input)]) - beforeEdit(scenario, false, input)});
      }
      if (any && latest > -1e29)
        change = moved - latest;
      // On a cell with several outputs an input's slack may come from paths
      // through another output, so the bound is taken over the paths
      // through this one: its own slack, the input's gap to the latest
      // input and what the input gained.
      if (shared && latest > -1e29) {
        double slack = beforeEdit(scenario, false, pin);
        for (auto& item : through)
          floor = std::min(floor, float(slack + (latest - item.first) + item.second));
      }
      // where the inputs do not compare, a later input may hide a loss that
      // sets the slack, so the largest loss of any input counts
      if (largest > 0 && !comparable(scenario, pin))
        change = largest;
      // the edit changes this cell's own delay, so its inputs' required
      // times move too and their slacks bound nothing
      if (own.count(pin))
        floor = 1e30f;
    } else if (!entry.drives && entry.net >= 0) {
      // a net's sink, from its driver
      int driver = design_.nets[size_t(entry.net)].driver;
      if (driver >= 0 && reached(driver)) {
        change = coneGain_[size_t(driver)];
        floor = floor_[size_t(driver)];
        reference = room_[size_t(driver)];
        total = coneLoss_[size_t(driver)];
      } else {
        every = false;
      }
    } else {
      every = false;
    }
    double itself = ownChange(pin);
    change += itself;
    if (itself > 0) {
      // a path through this start had at least its slack, and the larger
      // reference of the starts before it where every path passes one
      float slack = beforeEdit(scenario, false, pin);
      reference = every && reference < 1e29f ? std::max(reference, slack) : slack;
      total += float(itself);
    }
    coneGain_[size_t(pin)] = float(change);
    floor_[size_t(pin)] = floor;
    room_[size_t(pin)] = reference;
    coneLoss_[size_t(pin)] = total;
    if (std::fabs(change) <= 1e-4)
      continue;

    // A loss goes on through the cone even where this pin's slack keeps its
    // bound, since a pin further on may have had more slack than this one.
    // A gain goes on only as far as it is credited.
    float before = state.stamp[size_t(pin)] == editEpoch_ ? state.before[size_t(pin)] : values[size_t(pin)];
    bool goesOn = change > 0;
    if (finite(before)) {
      double slackChange = -change;
      // At a sink of a net whose driver the edit changes by edge, each edge
      // of the sink's exported slacks moves by its own change. Further on
      // the edges are not followed, and the later of the two counts.
      int driver = !entry.drives && entry.net >= 0 ? design_.nets[size_t(entry.net)].driver : -1;
      auto edged = driver >= 0 ? own.find(driver) : own.end();
      if (edged != own.end() && edged->second->edges) {
        const PinData& at = data.exported[size_t(pin)];
        double rest = change - std::max(edged->second->rise, edged->second->fall);
        if (finite(at.setupRise) && finite(at.setupFall)) {
          double worst = std::min<double>(at.setupRise, at.setupFall);
          slackChange = std::min(at.setupRise - edged->second->rise, at.setupFall - edged->second->fall) - worst - rest;
        }
      }
      bool touched = false;
      if (slackChange > 0) {
        double credit = std::min<double>(slackChange, double(floor) - before);
        if (credit > 0) {
          touch(pin);
          state.gain[size_t(pin)] += float(credit);
          touched = true;
          goesOn = true;
        }
      } else {
        float bound = float(before + slackChange);
        if (total > 0 && reference < 1e29f)
          bound = std::max(bound, float(std::max(reference, before) - total));
        if (bound < before && !(state.stamp[size_t(pin)] == editEpoch_ && bound >= state.bound[size_t(pin)])) {
          touch(pin);
          state.bound[size_t(pin)] = bound;
          touched = true;
        }
      }
      if (touched) {
        float now = std::min(state.before[size_t(pin)], state.bound[size_t(pin)]) + state.gain[size_t(pin)];
        values[size_t(pin)] = now;
        if (trial && !collect_ && isEndpoint(scenario, pin, false) && breaks(scenario, pin, false, before, now)) {
          stoppedBy_ = "setup";
          return false;
        }
      }
    }
    if (!goesOn) {
      coneGain_[size_t(pin)] = 0;
      continue;
    }
    if (!trial)
      moved.push_back({pin, float(change)});

    if (entry.drives) {
      if (traversable(entry.net))
        for (int next : design_.nets[size_t(entry.net)].pins)
          if (next != pin && data.present[size_t(next)])
            reach(next);
    } else {
      for (int next : forward_[size_t(pin)])
        if (data.present[size_t(next)])
          reach(next);
    }
  }
  // arrivals move once the whole cone is settled; a probe's move is undone
  for (auto& entry : moved) {
    if (probe_)
      arrivalJournal_.push_back({scenario, entry.first, shift[size_t(entry.first)]});
    shift[size_t(entry.first)] -= entry.second;
  }
  return true;
}

void Timer::undoArrivals() {
  for (size_t i = arrivalJournal_.size(); i-- > 0;) {
    const ArrivalEntry& entry = arrivalJournal_[i];
    gapSpent_[size_t(entry.scenario)][size_t(entry.pin)] = entry.old;
  }
  arrivalJournal_.clear();
}

bool Timer::lateChanges(int scenario, const std::vector<LateStart>& starts, std::vector<JournalEntry>& journal,
                        bool trial) {
  // A trial leaves out a loss whose start keeps the margin and the mode's
  // worst slack after it: every path through the start keeps them too, so
  // no endpoint breaks a rule and no failing endpoint moves.
  std::vector<LateStart> kept;
  const std::vector<LateStart>* used = &starts;
  if (trial) {
    double worst = worstSetup_[size_t(scenarios_[size_t(scenario)].modeIndex)];
    for (const LateStart& start : starts) {
      double loss = start.edges ? std::max(start.rise, start.fall) : start.late;
      double gain = start.edges ? std::min(start.rise, start.fall) : start.late;
      float slack = beforeEdit(scenario, false, start.pin);
      if (gain >= 0 && finite(slack) && slack - loss >= margins_.setup && slack - loss >= worst)
        continue;
      kept.push_back(start);
    }
    used = &kept;
  }
  if (!forwardChange(scenario, *used, journal, trial))
    return false;
  if (trial)
    return true;
  // the fan-in cone of each start, by the cone rules
  forwardOnly_ = true;
  for (const LateStart& start : starts) {
    float reference = beforeEdit(scenario, false, start.pin);
    if (finite(reference) && std::fabs(start.late) >= 1e-4)
      traverse(scenario, start.pin, false, reference, std::fabs(start.late), start.late < 0, journal, false);
  }
  forwardOnly_ = false;
  return true;
}

bool Timer::traverse(int scenario, int start, bool hold, double reference, double delta, bool improve,
                     std::vector<JournalEntry>& journal, bool trial) {
  Scenario& data = scenarios_[size_t(scenario)];
  std::vector<float>& values = hold ? data.hold : data.setup;
  EditState& state = edit_[size_t(scenario) * 2 + (hold ? 1 : 0)];
  bool violated = false;
  bool backward = false;

  // A gain reaches a pin only as far as its other paths allow. floor_ bounds
  // the slack of the paths that join the cone through side pins, and room_
  // is how much earlier the late arrival can get before a side input takes
  // over (setup, forward cone only).
  auto touch = [&](int pin) {
    if (state.stamp[size_t(pin)] == editEpoch_)
      return;
    state.stamp[size_t(pin)] = editEpoch_;
    state.before[size_t(pin)] = values[size_t(pin)];
    state.bound[size_t(pin)] = 1e30f;
    state.gain[size_t(pin)] = 0;
    journal.push_back({scenario, pin, hold, values[size_t(pin)]});
  };
  auto update = [&](int pin) -> bool {
    float before = state.stamp[size_t(pin)] == editEpoch_ ? state.before[size_t(pin)] : values[size_t(pin)];
    if (!finite(before))
      return true;
    if (improve && hold) {
      // No path that joins below a side pin can gain, so once the floor is
      // under the pin's own slack nothing further down gains either.
      double credit = std::min<double>(delta, std::max(0.0, double(floor_[size_t(pin)]) - before));
      if (credit <= 0)
        return floor_[size_t(pin)] > before;
      touch(pin);
      state.gain[size_t(pin)] += float(credit);
    } else if (improve) {
      // in the fan-in cone only the pins on the same worst path gain
      if (backward && (before > reference + 0.5 || before < reference - 0.5))
        return !trial && before < reference - 0.5;
      double credit = std::min<double>(delta, std::min(room_[size_t(pin)], floor_[size_t(pin)] - before));
      if (credit <= 0)
        return false;
      touch(pin);
      state.gain[size_t(pin)] += float(credit);
      if (!trial && !probe_ && design_.pins[size_t(pin)].drives && room_[size_t(pin)] < 1e29f)
        gapSpent_[size_t(scenario)][size_t(pin)] += float(credit);
    } else {
      // Paths through this pin and the start pin had at least the larger of
      // their two slacks, so that, less the whole delay, bounds the new
      // slack. The delay is not cut by the arrival deficits of the cells on
      // the way: the start pin's slack already counts them, and arrivals
      // launched by different clocks do not compare (a FIFO's write-side
      // data against its read pointer).
      float bound = float(std::max<double>(reference, before) - delta);
      if (bound >= before || (state.stamp[size_t(pin)] == editEpoch_ && bound >= state.bound[size_t(pin)]))
        return true;
      touch(pin);
      state.bound[size_t(pin)] = bound;
    }
    float now = std::min(state.before[size_t(pin)], state.bound[size_t(pin)]) + state.gain[size_t(pin)];
    values[size_t(pin)] = now;
    if (trial && !collect_ && !improve && isEndpoint(scenario, pin, hold) && breaks(scenario, pin, hold, before, now)) {
      violated = true;
      stoppedBy_ = hold ? "hold" : "setup";
      return false;
    }
    return true;
  };
  auto sideFloor = [&](int pin, const std::vector<int>& side, int skip, int driver) {
    float floor = floor_[size_t(pin)];
    for (int other : side)
      if (other != skip && other != driver)
        floor = std::min(floor, values[size_t(other)]);
    return floor;
  };

  // fan-out cone, the start pin included
  if (forwardOnly_) {
    if (trial)
      return true;
  } else {
  ++epoch_;
  queue_.clear();
  queue_.push_back(start);
  stamp_[size_t(start)] = epoch_;
  floor_[size_t(start)] = 1e30f;
  room_[size_t(start)] = 1e30f;
  for (size_t head = 0; head < queue_.size(); ++head) {
    int pin = queue_[head];
    if (!update(pin)) {
      if (violated)
        return false;
      continue;
    }
    const Pin& entry = design_.pins[size_t(pin)];
    auto visit = [&](int next, float floor, float room) {
      if (stamp_[size_t(next)] != epoch_) {
        stamp_[size_t(next)] = epoch_;
        floor_[size_t(next)] = floor;
        room_[size_t(next)] = room;
        queue_.push_back(next);
      }
    };
    if (entry.drives) {
      if (traversable(entry.net))
        for (int next : design_.nets[size_t(entry.net)].pins)
          if (next != pin)
            visit(next, floor_[size_t(pin)], room_[size_t(pin)]);
    } else {
      for (int next : forward_[size_t(pin)]) {
        if (!improve) {
          visit(next, 1e30f, 1e30f);
        } else if (hold) {
          visit(next, sideFloor(pin, backward_[size_t(next)], pin, -1), 1e30f);
        } else {
          // every path through a side input also runs through the output, so
          // its slack caps the output's whatever clock launched it
          double gap = stamp_[size_t(next)] == epoch_ ? 0 : arrivalGap(scenario, pin, next);
          visit(next, sideFloor(pin, backward_[size_t(next)], pin, -1),
                float(std::min<double>(room_[size_t(pin)], gap)));
        }
      }
    }
  }
  if (trial)
    return true;
  }

  // fan-in cone
  backward = true;
  ++epoch_;
  queue_.clear();
  stamp_[size_t(start)] = epoch_;
  floor_[size_t(start)] = 1e30f;
  auto expandBack = [&](int pin) {
    const Pin& entry = design_.pins[size_t(pin)];
    auto visit = [&](int next, const std::vector<int>& side, int driver) {
      if (stamp_[size_t(next)] != epoch_) {
        stamp_[size_t(next)] = epoch_;
        floor_[size_t(next)] = improve ? sideFloor(pin, side, pin, driver) : 1e30f;
        room_[size_t(next)] = 1e30f;
        queue_.push_back(next);
      }
    };
    if (entry.drives) {
      for (int next : backward_[size_t(pin)])
        visit(next, forward_[size_t(next)], -1);
    } else if (traversable(entry.net)) {
      int driver = design_.nets[size_t(entry.net)].driver;
      if (driver >= 0)
        visit(driver, design_.nets[size_t(entry.net)].pins, driver);
    }
  };
  expandBack(start);
  for (size_t head = 0; head < queue_.size(); ++head) {
    int pin = queue_[head];
    if (!update(pin))
      continue;
    expandBack(pin);
  }
  return true;
}

bool Timer::lateChange(int scenario, int pin, double delta, std::vector<JournalEntry>& journal, bool trial) {
  if (std::fabs(delta) < 1e-4)
    return true;
  float reference = beforeEdit(scenario, false, pin);
  if (!finite(reference))
    return true;
  if (delta > 0) {
    double bound = reference - delta;
    if (trial && bound >= margins_.setup && bound >= worstSetup_[size_t(scenarios_[size_t(scenario)].modeIndex)])
      return true;
    return traverse(scenario, pin, false, reference, delta, false, journal, trial);
  }
  return traverse(scenario, pin, false, reference, -delta, true, journal, trial);
}

bool Timer::earlyChange(int scenario, int pin, double delta, std::vector<JournalEntry>& journal, bool trial) {
  if (std::fabs(delta) < 1e-4)
    return true;
  float reference = beforeEdit(scenario, true, pin);
  if (!finite(reference))
    return true;
  if (delta > 0)
    return traverse(scenario, pin, true, reference, delta, true, journal, trial);
  double bound = reference + delta;
  if (trial && bound >= margins_.hold && bound >= worstHold_[size_t(scenarios_[size_t(scenario)].modeIndex)])
    return true;
  return traverse(scenario, pin, true, reference, -delta, false, journal, trial);
}

void Timer::undo(std::vector<JournalEntry>& journal) {
  for (size_t i = journal.size(); i-- > 0;) {
    const JournalEntry& entry = journal[i];
    Scenario& data = scenarios_[size_t(entry.scenario)];
    (entry.hold ? data.hold : data.setup)[size_t(entry.pin)] = entry.old;
  }
  journal.clear();
}

bool Timer::breaks(int scenario, int pin, bool hold, float before, float now) const {
  if (now >= before - 1e-3f)
    return false;
  const Scenario& data = scenarios_[size_t(scenario)];
  double worst = hold ? worstHold_[size_t(data.modeIndex)] : worstSetup_[size_t(data.modeIndex)];
  auto refuse = [&](char rule, double floor) {
    refusal_ = Refusal{scenario, pin, hold, rule, before, now, float(floor)};
    return true;
  };
  // below the mode's worst is named first, as the more severe of the two
  if (now < worst - 1e-3)
    return refuse('w', worst);
  if (trade_ && !hold && data.slow && before < -1e-3f)
    return false;
  double margin = hold ? margins_.hold : margins_.setup;
  double allowance = allowance_[size_t(scenario) * 2 + (hold ? 1 : 0)][size_t(pin)];
  double floor = std::min<double>(before, margin) - allowance;
  return now < floor - 1e-3 && refuse('m', floor);
}

std::string Timer::checkSlacks(const std::vector<JournalEntry>& journal) const {
  for (const JournalEntry& entry : journal) {
    if (!isEndpoint(entry.scenario, entry.pin, entry.hold))
      continue;
    const Scenario& data = scenarios_[size_t(entry.scenario)];
    float now = (entry.hold ? data.hold : data.setup)[size_t(entry.pin)];
    if (breaks(entry.scenario, entry.pin, entry.hold, entry.old, now))
      return entry.hold ? "hold" : "setup";
  }
  return "";
}

std::vector<Refusal> Timer::brokenIn(const std::vector<JournalEntry>& journal) const {
  Refusal kept = refusal_;
  std::map<int, Refusal> broken;
  for (const JournalEntry& entry : journal) {
    if (!isEndpoint(entry.scenario, entry.pin, entry.hold))
      continue;
    const Scenario& data = scenarios_[size_t(entry.scenario)];
    float now = (entry.hold ? data.hold : data.setup)[size_t(entry.pin)];
    if (breaks(entry.scenario, entry.pin, entry.hold, entry.old, now)) {
      auto found = broken.find(entry.pin);
      if (found == broken.end() || (refusal_.rule == 'w' && found->second.rule != 'w'))
        broken[entry.pin] = refusal_;
    }
  }
  refusal_ = kept;
  std::vector<Refusal> out;
  for (auto& entry : broken)
    out.push_back(entry.second);
  return out;
}

void Timer::spendAllowance(const std::vector<JournalEntry>& journal) {
  for (const JournalEntry& entry : journal) {
    if (!isEndpoint(entry.scenario, entry.pin, entry.hold))
      continue;
    const Scenario& data = scenarios_[size_t(entry.scenario)];
    float now = (entry.hold ? data.hold : data.setup)[size_t(entry.pin)];
    double margin = entry.hold ? margins_.hold : margins_.setup;
    double loss = std::min<double>(entry.old, margin) - now;
    float& allowance = allowance_[size_t(entry.scenario) * 2 + (entry.hold ? 1 : 0)][size_t(entry.pin)];
    if (loss > 0)
      allowance = float(std::max(0.0, allowance - loss));
  }
}

void Timer::refreshWorst(const std::vector<JournalEntry>& journal) {
  std::vector<char> dirty(modeNames_.size(), 0);
  for (const JournalEntry& entry : journal) {
    if (!isEndpoint(entry.scenario, entry.pin, entry.hold))
      continue;
    int mode = scenarios_[size_t(entry.scenario)].modeIndex;
    double worst = entry.hold ? worstHold_[size_t(mode)] : worstSetup_[size_t(mode)];
    const Scenario& data = scenarios_[size_t(entry.scenario)];
    float now = (entry.hold ? data.hold : data.setup)[size_t(entry.pin)];
    if (entry.old <= worst + 1e-3 || now < worst)
      dirty[size_t(mode)] = 1;
  }
  for (size_t mode = 0; mode < dirty.size(); ++mode)
    if (dirty[mode])
      computeWorst(int(mode));
}

void Timer::computeWorst(int mode) {
  double setup = 1e30, hold = 1e30;
  for (auto& scenario : scenarios_) {
    if (scenario.modeIndex != mode)
      continue;
    for (int pin : scenario.endpoints) {
      if (scenario.endpointKind[size_t(pin)] & setupEnd)
        setup = std::min<double>(setup, scenario.setup[size_t(pin)]);
      if (scenario.endpointKind[size_t(pin)] & holdEnd)
        hold = std::min<double>(hold, scenario.hold[size_t(pin)]);
    }
  }
  worstSetup_[size_t(mode)] = setup;
  worstHold_[size_t(mode)] = hold;
}

}
