#include <dirent.h>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>
#include <fstream>
#include <map>
#include <memory>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

#include "access.h"
#include "changes.h"
#include "input.h"
#include "liberty.h"
#include "library.h"
#include "netlist.h"
#include "passes.h"
#include "room.h"
#include "spef.h"
#include "timing.h"

using namespace eco;

namespace {

struct Options {
  std::string directory;
  std::string out;
  std::string report;
  std::string log;
  bool decideOnly = false;
  int threads = 4;
  double budget = 300;
  std::string explain;
  int explainCount = 20;
};

class UsageError : public std::runtime_error {
public:
  using std::runtime_error::runtime_error;
};

Options parseArguments(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc)
        throw UsageError(arg + " needs a value");
      return argv[++i];
    };
    if (arg == "-out")
      options.out = value();
    else if (arg == "-report")
      options.report = value();
    else if (arg == "-log")
      options.log = value();
    else if (arg == "-decide_only")
      options.decideOnly = true;
    else if (arg == "-threads") {
      long count = 0;
      if (!parseLong(value(), count) || count < 1 || count > 64)
        throw UsageError("-threads needs a count from 1 to 64");
      options.threads = int(count);
    } else if (arg == "-time_budget") {
      double seconds = 0;
      if (!parseDouble(value(), seconds) || seconds <= 0)
        throw UsageError("-time_budget needs seconds");
      options.budget = seconds;
    } else if (arg == "-explain") {
      options.explain = value();
    } else if (arg == "-explain_count") {
      long count = 0;
      if (!parseLong(value(), count) || count < 1)
        throw UsageError("-explain_count needs a positive count");
      options.explainCount = int(count);
    } else if (!arg.empty() && arg[0] == '-')
      throw UsageError("unknown option " + arg);
    else if (options.directory.empty())
      options.directory = arg;
    else
      throw UsageError("more than one export folder given");
  }
  if (options.directory.empty() || options.out.empty())
    throw UsageError("usage: eco-engine DIR -out LIST [-report FILE] [-decide_only] [-threads N] [-log FILE] [-explain FILE [-explain_count N]], or eco-engine -access IN OUT");
  if (options.report.empty())
    options.report = options.out + ".report";
  return options;
}

// work(i) for every i below count on up to threads workers, first error wins
template <typename Work>
void parallel(size_t count, int threads, Work work) {
  std::atomic<size_t> next{0};
  std::mutex lock;
  std::exception_ptr failure;
  size_t failedAt = count;
  auto worker = [&] {
    for (;;) {
      size_t i = next++;
      if (i >= count)
        return;
      try {
        work(i);
      } catch (...) {
        std::lock_guard<std::mutex> guard(lock);
        if (i < failedAt) {
          failedAt = i;
          failure = std::current_exception();
        }
      }
    }
  };
  std::vector<std::thread> pool;
  size_t workers = std::min<size_t>(size_t(std::max(1, threads)), count);
  for (size_t t = 1; t < workers; ++t)
    pool.emplace_back(worker);
  worker();
  for (auto& thread : pool)
    thread.join();
  if (failure)
    std::rethrow_exception(failure);
}

std::vector<std::string> timingFiles(const std::string& directory) {
  std::string folder = joinPath(directory, "timing");
  std::vector<std::string> files;
  DIR* handle = opendir(folder.c_str());
  if (!handle)
    throw InputError(folder, 0, "no timing folder");
  while (dirent* entry = readdir(handle)) {
    std::string name = entry->d_name;
    if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0)
      files.push_back(joinPath(folder, name));
  }
  closedir(handle);
  std::sort(files.begin(), files.end());
  if (files.empty())
    throw InputError(folder, 0, "no scenario files");
  return files;
}

RoomDesign roomDesign(const Design& design) {
  RoomDesign room;
  room.dbu = design.dbu;
  room.core = Box{design.core.x0, design.core.y0, design.core.x1, design.core.y1};
  std::map<std::string, const Site*> sites;
  for (auto& site : design.sites)
    sites[site.name] = &site;
  for (auto& row : design.rows) {
    RoomRow entry;
    entry.name = row.name;
    entry.x = row.x;
    entry.y = row.y;
    entry.orient = row.orient;
    entry.count = row.count;
    entry.step = row.step;
    auto site = sites.find(row.site);
    if (site != sites.end()) {
      entry.siteWidth = site->second->width;
      entry.siteHeight = site->second->height;
    } else {
      entry.siteWidth = row.step;
    }
    room.rows.push_back(entry);
  }
  for (auto& instance : design.instances) {
    const Master& master = design.masters[size_t(instance.master)];
    RoomInstance entry;
    entry.name = instance.name;
    entry.width = master.width;
    entry.height = master.height;
    entry.x = instance.x;
    entry.y = instance.y;
    entry.orient = instance.orient;
    entry.fixed = instance.status != "placed";
    entry.dontTouch = instance.dontTouch;
    for (int pin : instance.pins) {
      int net = design.pins[size_t(pin)].net;
      if (net >= 0 && (design.nets[size_t(net)].dontTouch || design.nets[size_t(net)].kind != NetKind::signal))
        entry.dontTouchNet = true;
    }
    entry.physical = instance.physical;
    entry.filler = master.kind == "filler";
    entry.decap = master.kind == "decap";
    entry.tap = master.kind == "tap";
    entry.tie = master.kind == "tie";
    entry.macro = master.kind == "block";
    room.instances.push_back(entry);
  }
  for (auto& blockage : design.blockages) {
    RoomBlockage entry;
    entry.box = Box{blockage.box.x0, blockage.box.y0, blockage.box.x1, blockage.box.y1};
    entry.kind = blockage.kind == "hard"   ? BlockageKind::hard
                 : blockage.kind == "soft" ? BlockageKind::soft
                 : blockage.kind == "halo" ? BlockageKind::halo
                                           : BlockageKind::keepout;
    room.blockages.push_back(entry);
  }
  // layers outside the router's range come with no capacity at all
  int lowest = -1;
  for (auto& layer : design.layers)
    room.layers.push_back(RoomLayer{layer.name, layer.index, layer.horizontal, layer.pitch});
  for (auto& gcell : design.gcells)
    if (gcell.capacity > 0) {
      int index = design.layers[size_t(gcell.layer)].index;
      lowest = lowest < 0 ? index : std::min(lowest, index);
    }
  room.gcellX = design.gcellX;
  room.gcellY = design.gcellY;
  for (auto& gcell : design.gcells)
    room.gcells.push_back(RoomGcell{gcell.layer, gcell.ix, gcell.iy, gcell.capacity, gcell.usage});
  const Settings& settings = design.settings;
  room.settings.reachRows = settings.number("reach_rows", 10);
  room.settings.regionRows = settings.number("region_rows", 50);
  room.settings.regionShare = settings.number("region_share", 0.5);
  room.settings.regionUtil = settings.number("region_util", 0.85);
  room.settings.areaAllowance = settings.number("area_allowance", 0.03);
  room.settings.areaReserve = settings.number("area_reserve", 0.005);
  room.settings.maxMoves = int(settings.number("max_moves", 4));
  room.settings.lowestLayer = lowest < 0 ? 0 : lowest;
  room.startArea = design.startArea;
  room.spentArea = design.spentArea;
  room.round = design.round;
  return room;
}

Margins marginsFrom(const Settings& settings) {
  Margins margins;
  margins.setup = std::max(settings.number("margin_setup", 5), settings.number("noise_setup", 0));
  margins.hold = std::max(settings.number("margin_hold", 5), settings.number("noise_hold", 0));
  margins.slew = std::max(settings.number("margin_slew", 0.05), settings.number("noise_slew", 0));
  margins.cap = std::max(settings.number("margin_cap", 0.05), settings.number("noise_cap", 0));
  margins.minGain = settings.number("min_gain", 0.5);
  margins.setupTrade = settings.number("setup_trade", 1) != 0;
  margins.setupRebuffer = settings.number("setup_rebuffer", 1) != 0;
  margins.setupPairs = settings.number("setup_pairs", 0) != 0;
  margins.setupJoint = settings.number("setup_joint", 0) != 0;
  margins.setupUnbuffer = settings.number("setup_unbuffer", 1) != 0;
  margins.reconverge = settings.number("reconverge", 1) != 0;
  margins.wireRes = settings.number("wire_res", 32.3151);
  margins.wireCap = settings.number("wire_cap", 0.173323);
  double derate = settings.number("derate", 0.05);
  margins.derateLate = 1 + derate;
  margins.derateEarly = 1 - derate;
  return margins;
}

class Log {
public:
  void line(const std::string& text) {
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
    char stamp[32];
    std::snprintf(stamp, sizeof stamp, "[%8.2f] ", seconds);
    lines_.push_back(stamp + text);
  }
  template <typename Body>
  void phase(const std::string& name, Body body) {
    auto begin = std::chrono::steady_clock::now();
    body();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    char text[160];
    std::snprintf(text, sizeof text, "phase %s %.2f s", name.c_str(), seconds);
    line(text);
  }
  bool write(const std::string& path) const {
    std::ofstream out(path);
    for (auto& text : lines_)
      out << text << "\n";
    return bool(out);
  }

private:
  std::chrono::steady_clock::time_point start_ = std::chrono::steady_clock::now();
  std::vector<std::string> lines_;
};

int run(const Options& options) {
  Log log;
  log.line("eco-engine " + options.directory + (options.decideOnly ? " (decide only)" : ""));

  Design design;
  log.phase("read_design", [&] { design = readDesign(joinPath(options.directory, "design.txt")); });
  log.line("design " + design.name + ": " + std::to_string(design.instances.size()) + " instances, " +
           std::to_string(design.nets.size()) + " nets, " + std::to_string(design.pins.size()) + " pins");

  std::vector<Scenario> scenarios;
  log.phase("read_timing", [&] {
    std::vector<std::string> files = timingFiles(options.directory);
    scenarios.resize(files.size());
    parallel(files.size(), options.threads, [&](size_t i) { scenarios[i] = readScenario(files[i], design); });
  });
  for (size_t i = 0; i < scenarios.size(); ++i)
    for (size_t j = 0; j < i; ++j)
      if (scenarios[i].name() == scenarios[j].name())
        throw InputError(scenarios[i].path, scenarios[i].cornerLine, "scenario " + scenarios[i].name() + " is given twice");

  // Liberty files, each read once
  std::map<std::string, std::shared_ptr<Library>> libraries;
  log.phase("read_liberty", [&] {
    std::vector<std::pair<std::string, std::pair<std::string, long>>> wanted;
    for (auto& scenario : scenarios)
      for (auto& entry : scenario.liberty)
        if (!libraries.count(entry.first)) {
          libraries[entry.first] = nullptr;
          wanted.push_back({entry.first, {scenario.path, entry.second}});
        }
    std::vector<std::shared_ptr<Library>> loaded(wanted.size());
    parallel(wanted.size(), options.threads, [&](size_t i) {
      loaded[i] = readLiberty(wanted[i].first, wanted[i].second.first, wanted[i].second.second);
    });
    for (size_t i = 0; i < wanted.size(); ++i)
      libraries[wanted[i].first] = loaded[i];
  });

  // corners, one Liberty set and one SPEF each
  std::vector<Corner> corners;
  std::map<std::string, int> cornerIndex;
  for (auto& scenario : scenarios) {
    std::string key = scenario.cornerName + "|" + scenario.spef.first;
    for (auto& entry : scenario.liberty)
      key += "|" + entry.first;
    auto found = cornerIndex.find(key);
    if (found != cornerIndex.end()) {
      scenario.corner = found->second;
      continue;
    }
    Corner corner;
    corner.name = scenario.cornerName;
    for (auto& entry : scenario.liberty)
      corner.libraries.push_back(libraries[entry.first]);
    corner.byMaster.assign(design.masters.size(), nullptr);
    for (size_t m = 0; m < design.masters.size(); ++m)
      for (auto& library : corner.libraries)
        if (const LibCell* cell = library->cell(design.masters[m].name)) {
          corner.byMaster[m] = cell;
          break;
        }
    // every cell with signal pins must be known at every corner
    for (auto& instance : design.instances) {
      if (instance.physical || instance.pins.empty())
        continue;
      bool signal = false;
      for (int pin : instance.pins) {
        int net = design.pins[size_t(pin)].net;
        if (net >= 0 && (design.nets[size_t(net)].kind == NetKind::signal || design.nets[size_t(net)].kind == NetKind::clock))
          signal = true;
      }
      if (signal && !corner.byMaster[size_t(instance.master)])
        throw InputError(scenario.path, scenario.liberty.front().second,
                         "no Liberty cell for master " + design.masters[size_t(instance.master)].name +
                             " (instance " + instance.name + ") in corner " + scenario.cornerName);
    }
    scenario.corner = int(corners.size());
    cornerIndex[key] = scenario.corner;
    corners.push_back(std::move(corner));
  }

  // the reference corner is the first slow one
  int reference = 0;
  for (size_t s = 0; s < scenarios.size(); ++s)
    if (scenarios[s].slow) {
      reference = scenarios[s].corner;
      break;
    }
  for (auto& pin : design.pins) {
    if (pin.instance < 0)
      continue;
    const LibCell* cell = corners[size_t(reference)].cell(design.instances[size_t(pin.instance)].master);
    const LibPin* lib = cell ? cell->pin(pin.name) : nullptr;
    if (lib) {
      pin.direction = lib->direction;
      pin.drives = lib->direction == Direction::output;
    }
  }
  for (size_t net = 0; net < design.nets.size(); ++net) {
    design.setDriver(int(net));
    if (design.nets[net].driver < 0)
      for (int pin : design.nets[net].pins)
        if (design.pins[size_t(pin)].direction == Direction::inout) {
          design.pins[size_t(pin)].drives = true;
          design.nets[net].driver = pin;
          break;
        }
  }

  CellLibrary library;
  log.phase("classes", [&] {
    library.build(design, [&](const std::string& name) -> const LibCell* {
      auto found = design.masterIndex.find(name);
      return found == design.masterIndex.end() ? nullptr : corners[size_t(reference)].cell(found->second);
    });
  });
  log.line(std::to_string(library.size()) + " cells in " + std::to_string(library.classCount()) + " classes, " +
           std::to_string(library.buffers().size()) + " buffers, " + std::to_string(library.inverterCount()) +
           " inverters, " + std::to_string(library.delayCells().size()) + " delay cells");
  for (auto& warning : library.warnings())
    log.line("warning: " + warning);

  log.phase("read_spef", [&] {
    std::vector<int> withSpef;
    for (size_t c = 0; c < corners.size(); ++c) {
      for (auto& scenario : scenarios)
        if (scenario.corner == int(c) && !scenario.spef.first.empty()) {
          withSpef.push_back(int(c));
          break;
        }
    }
    parallel(withSpef.size(), options.threads, [&](size_t i) {
      int c = withSpef[i];
      const Scenario* named = nullptr;
      for (auto& scenario : scenarios)
        if (scenario.corner == c)
          named = &scenario;
      const Corner& corner = corners[size_t(c)];
      auto pinCap = [&](int pin) -> double {
        const Pin& entry = design.pins[size_t(pin)];
        if (entry.instance < 0)
          return 0;
        const LibCell* cell = corner.cell(design.instances[size_t(entry.instance)].master);
        const LibPin* lib = cell ? cell->pin(entry.name) : nullptr;
        return lib ? lib->capacitance : 0;
      };
      corners[size_t(c)].parasitics = readSpef(named->spef.first, design, pinCap, named->path, named->spef.second);
    });
    for (auto& corner : corners)
      log.line("corner " + corner.name + ": " + std::to_string(corner.parasitics.extractedNets) + " nets extracted" +
               (corner.parasitics.unknownNets ? ", " + std::to_string(corner.parasitics.unknownNets) + " unknown" : ""));
  });

  Margins margins = marginsFrom(design.settings);
  std::unique_ptr<Timer> timer;
  log.phase("timer", [&] { timer = std::make_unique<Timer>(design, library, scenarios, corners, margins); });
  std::unique_ptr<Room> room;
  log.phase("room", [&] { room = std::make_unique<Room>(roomDesign(design)); });
  char roomLine[160];
  std::snprintf(roomLine, sizeof roomLine,
                "area allowance left %.3f um2, margins setup %.1f hold %.1f ps, slew %.3f cap %.3f of the limit",
                room->areaLeft(), margins.setup, margins.hold, margins.slew, margins.cap);
  log.line(roomLine);

  EngineOptions engineOptions;
  engineOptions.decideOnly = options.decideOnly;
  engineOptions.timeBudget = options.budget;
  engineOptions.explainPath = options.explain;
  engineOptions.explainCount = options.explainCount;
  Engine engine(*timer, library, *room, engineOptions, [&](const std::string& text) { log.line(text); });
  log.phase("decide", [&] { engine.run(); });
  for (auto& entry : engine.counts()) {
    std::string refused;
    for (auto& reason : entry.second.refused)
      refused += " " + reason.first + " " + std::to_string(reason.second);
    log.line("pass " + entry.first + ": " + std::to_string(entry.second.attempted) + " candidates judged, " +
             std::to_string(entry.second.accepted) + " accepted, refused:" + refused);
  }
  for (auto& entry : engine.refusalTally())
    log.line("refusals " + entry.first + " " + std::to_string(entry.second));

  bool written = true;
  log.phase("write", [&] {
    written = writeChanges(options.out, design, options.decideOnly ? std::vector<EditRecord>() : engine.edits()) &&
              writeReport(options.report, design, *timer, engine);
  });
  if (!written) {
    std::fprintf(stderr, "eco-engine: error: cannot write %s or %s\n", options.out.c_str(), options.report.c_str());
    return 1;
  }
  log.line("edits " + std::to_string(options.decideOnly ? 0 : engine.edits().size()));
  if (!options.log.empty() && !log.write(options.log)) {
    std::fprintf(stderr, "eco-engine: error: cannot write %s\n", options.log.c_str());
    return 1;
  }
  return 0;
}

}

// the pin access check before a reroute, a mode of its own
int accessMode(int argc, char** argv) {
  if (argc != 4) {
    std::fprintf(stderr, "eco-engine: error: usage: eco-engine -access IN OUT\n");
    return 2;
  }
  try {
    runAccessCheck(argv[2], argv[3]);
  } catch (const InputError& error) {
    std::fprintf(stderr, "eco-engine: error: %s: %s\n", error.where().c_str(), error.what());
    return 2;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "eco-engine: error: %s\n", error.what());
    return 1;
  }
  return 0;
}

int main(int argc, char** argv) {
  if (argc >= 2 && std::strcmp(argv[1], "-access") == 0)
    return accessMode(argc, argv);
  Options options;
  try {
    options = parseArguments(argc, argv);
  } catch (const UsageError& error) {
    std::fprintf(stderr, "eco-engine: error: %s\n", error.what());
    return 2;
  }
  try {
    return run(options);
  } catch (const InputError& error) {
    std::fprintf(stderr, "eco-engine: error: %s: %s\n", error.where().c_str(), error.what());
    return 2;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "eco-engine: error: internal: %s\n", error.what());
    return 3;
  }
}
