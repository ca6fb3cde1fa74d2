#include <cstdio>
#include <fstream>
#include <string>
#include <unistd.h>

#include "library.h"
#include "liberty.h"
#include "netlist.h"
#include "timing.h"

using namespace eco;

static int failures = 0, passes = 0;

static void check(bool ok, const char* what) {
  if (ok) {
    ++passes;
  } else {
    ++failures;
    std::printf("FAIL %s\n", what);
  }
}

static bool near(double a, double b) { return a > b - 1e-3 && a < b + 1e-3; }

// FA stands in for a full adder: two arcs from A to Y, one per state of B,
// with different slopes in the load
static const char* library = R"lib(
library (tiny) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (load) { variable_1 : total_output_net_capacitance; index_1 ("0, 10"); }
  cell (BUF) {
    area : 0.07;
    pin (A) { direction : input; capacitance : 0.5; rise_capacitance_range (0.3, 0.5);
              fall_capacitance_range (0.35, 0.5); }
    pin (Y) { direction : output; function : "A";
      timing () { related_pin : "A"; timing_sense : positive_unate;
        cell_rise (scalar) { values ("10"); } cell_fall (scalar) { values ("10"); } } }
  }
  cell (AND2) {
    area : 0.08;
    pin (A) { direction : input; capacitance : 0.6; }
    pin (B) { direction : input; capacitance : 0.6; }
    pin (Y) { direction : output; function : "A B";
      timing () { related_pin : "A"; timing_sense : positive_unate;
        cell_rise (scalar) { values ("10"); } cell_fall (scalar) { values ("10"); } }
      timing () { related_pin : "B"; timing_sense : positive_unate;
        cell_rise (scalar) { values ("10"); } cell_fall (scalar) { values ("10"); } } }
  }
  cell (FA) {
    area : 0.2;
    pin (A) { direction : input; capacitance : 0.6; }
    pin (B) { direction : input; capacitance : 0.6; }
    pin (Y) { direction : output; function : "A ^ B";
      timing () { related_pin : "A"; timing_sense : positive_unate; when : "B";
        cell_rise (load) { values ("10, 30"); } cell_fall (load) { values ("10, 30"); } }
      timing () { related_pin : "A"; timing_sense : negative_unate; when : "!B";
        cell_rise (load) { values ("12, 112"); } cell_fall (load) { values ("12, 112"); } } }
  }
}
)lib";

// in1 -> u1 -> n1 -> g/A, in2 -> u2 -> n2 -> g/B, g -> out1
static const char* netlist = R"(eco-design 1
design tiny
digest 00
dbu 1000
die 0 0 20000 20000
core 1000 1000 19000 19000
start_area 10
spent_area 0
round 1
master BUF core 270 270
master AND2 core 324 270
inst u1 BUF 2000 2000 R0 placed -
inst u2 BUF 2000 4000 R0 placed -
inst g AND2 4000 2000 R0 placed -
port in1 input n0
port in2 input m0
port out1 output n3
net n0 signal -
net m0 signal -
net n1 signal -
net n2 signal -
net n3 signal -
conn n0 /in1
conn n0 u1/A
conn m0 /in2
conn m0 u2/A
conn n1 u1/Y
conn n1 g/A
conn n2 u2/Y
conn n2 g/B
conn n3 g/Y
conn n3 /out1
end
)";

struct Fixture {
  Design design;
  std::vector<Corner> corners;
  std::vector<Scenario> scenarios;
  CellLibrary cells;
  std::unique_ptr<Timer> timer;

  int pin(const char* name) const { return design.findPin(name); }

  Fixture() {
    std::string path = "/tmp/eco_unit_prediction_" + std::to_string(::getpid()) + ".txt";
    std::ofstream(path) << netlist;
    design = readDesign(path);
    std::remove(path.c_str());

    Corner corner;
    corner.name = "any";
    corner.libraries.push_back(parseLiberty(library, "tiny.lib"));
    corner.byMaster.assign(design.masters.size(), nullptr);
    for (size_t m = 0; m < design.masters.size(); ++m)
      corner.byMaster[m] = corner.libraries[0]->cell(design.masters[m].name);
    corners.push_back(std::move(corner));
    for (auto& entry : design.pins)
      if (entry.instance >= 0) {
        entry.direction = entry.name == "Y" ? Direction::output : Direction::input;
        entry.drives = entry.name == "Y";
      }
    for (size_t net = 0; net < design.nets.size(); ++net)
      design.setDriver(int(net));
    cells.build(design, [&](const std::string& name) { return corners[0].libraries[0]->cell(name); });

    for (const char* corner : {"slow", "fast"}) {
      Scenario scenario;
      scenario.mode = "func";
      scenario.cornerName = corner;
      scenario.slow = std::string(corner) == "slow";
      scenario.corner = 0;
      size_t count = design.pins.size();
      scenario.present.assign(count, 1);
      scenario.exported.assign(count, PinData());
      scenario.limitOf.assign(count, -1);
      scenario.endpointKind.assign(count, 0);
      scenario.endpointKind[size_t(design.findPin("/out1"))] = setupEnd | holdEnd;
      scenario.endpoints.push_back(design.findPin("/out1"));
      scenarios.push_back(std::move(scenario));
    }
  }

  void set(int scenario, std::initializer_list<const char*> pins, float setup, float hold, float arrival) {
    for (const char* name : pins) {
      PinData& data = scenarios[size_t(scenario)].exported[size_t(pin(name))];
      data.setupRise = data.setupFall = setup;
      data.holdRise = data.holdFall = hold;
      data.arrivalRise = data.arrivalFall = arrival;
    }
  }

  // the A side is critical for setup and hold; the B side arrives 10 ps
  // earlier and has 10 ps more hold slack
  void start() {
    for (int s = 0; s < 2; ++s) {
      set(s, {"/in1", "u1/A"}, -30, 0, 80);
      set(s, {"u1/Y", "g/A"}, -30, 0, 90);
      set(s, {"/in2", "u2/A"}, 40, 10, 70);
      set(s, {"u2/Y", "g/B"}, 40, 10, 80);
      set(s, {"g/Y", "/out1"}, -30, 0, 100);
    }
    timer = std::make_unique<Timer>(design, cells, scenarios, corners, Margins());
  }
};

int main() {
  // a hold gain stops where the side input's own hold path takes over
  {
    Fixture fixture;
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->earlyChange(1, fixture.pin("u1/Y"), 30, journal);
    check(near(fixture.timer->holdOf(1, fixture.pin("g/A")), 30), "the edited branch takes the whole gain");
    check(near(fixture.timer->holdOf(1, fixture.pin("/out1")), 10), "the endpoint gains only up to the side path");
    fixture.timer->undo(journal);
    fixture.timer->beginEdit();
    fixture.timer->earlyChange(1, fixture.pin("u1/Y"), 6, journal);
    check(near(fixture.timer->holdOf(1, fixture.pin("/out1")), 6), "a gain below the side path is taken in full");
  }

  // a setup gain stops where the side input's arrival takes over
  {
    Fixture fixture;
    fixture.start();
    std::vector<JournalEntry> journal;
    double gap = fixture.timer->arrivalGap(0, fixture.pin("g/A"), fixture.pin("g/Y"));
    check(near(gap, 10), "arrival gap is the 10 ps between the two inputs");
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u1/Y"), -20, journal);
    check(near(fixture.timer->setupOf(0, fixture.pin("/out1")), -20), "setup endpoint gains 10 ps, not 20");
    check(fixture.timer->checkSlacks(journal).empty(), "the gain is accepted");
    fixture.timer->refreshWorst(journal);
    std::vector<JournalEntry> second;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u1/Y"), -20, second);
    check(near(fixture.timer->setupOf(0, fixture.pin("/out1")), -20), "a spent gap gives nothing the second time");
  }

  // a later arrival on the early side input is not cut by its 10 ps lead
  {
    Fixture fixture;
    for (int s = 0; s < 2; ++s) {
      fixture.set(s, {"/in1", "u1/A"}, 20, 0, 80);
      fixture.set(s, {"u1/Y", "g/A"}, 20, 0, 90);
      fixture.set(s, {"/in2", "u2/A"}, 30, 10, 70);
      fixture.set(s, {"u2/Y", "g/B"}, 30, 10, 80);
      fixture.set(s, {"g/Y", "/out1"}, 20, 0, 100);
    }
    fixture.timer = std::make_unique<Timer>(fixture.design, fixture.cells, fixture.scenarios, fixture.corners, Margins());
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u2/Y"), 15, journal);
    check(near(fixture.timer->setupOf(0, fixture.pin("u2/Y")), 15), "the edited pin loses all of it");
    check(near(fixture.timer->setupOf(0, fixture.pin("u2/A")), 15), "the fan-in cone loses all of it");
    check(near(fixture.timer->setupOf(0, fixture.pin("/out1")), 15), "the endpoint drops to the edited path's 30 less 15");
    check(near(fixture.timer->setupOf(0, fixture.pin("u1/Y")), 20), "the other input is untouched");
    fixture.timer->undo(journal);
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u1/Y"), 15, journal);
    check(near(fixture.timer->setupOf(0, fixture.pin("/out1")), 5), "a loss on the latest input passes in full");
  }

  // a large delay on a path with far more slack than the endpoint
  // The second pointer arrival stands for a read pointer launched by another
  // clock than the write data, so the two arrivals do not compare.
  for (float pointer : {190.0f, 890.0f}) {
    Fixture fixture;
    for (int s = 0; s < 2; ++s) {
      fixture.set(s, {"/in1", "u1/A"}, 105, 0, pointer - 10);
      fixture.set(s, {"u1/Y", "g/A"}, 105, 0, pointer);
      fixture.set(s, {"/in2", "u2/A"}, 269, 10, 16);
      fixture.set(s, {"u2/Y", "g/B"}, 269, 10, 26);
      fixture.set(s, {"g/Y", "/out1"}, 105, 0, pointer + 10);
    }
    fixture.timer = std::make_unique<Timer>(fixture.design, fixture.cells, fixture.scenarios, fixture.corners, Margins());
    bool otherClock = pointer > 500;
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u2/Y"), 332, journal);
    check(near(fixture.timer->setupOf(0, fixture.pin("/out1")), -63),
          otherClock ? "other clock: endpoint goes to 269 less 332" : "endpoint goes to 269 less 332");
    check(fixture.timer->checkSlacks(journal) == "setup",
          otherClock ? "other clock: the loss is refused" : "the loss is refused");
    fixture.timer->undo(journal);
    fixture.timer->beginEdit();
    check(!fixture.timer->lateChange(0, fixture.pin("u2/Y"), 332, journal, true),
          otherClock ? "other clock: trial reports the refusal" : "trial reports the refusal");
    fixture.timer->undo(journal);
    check(near(fixture.timer->setupOf(0, fixture.pin("/out1")), 105), otherClock ? "other clock: trial undone" : "trial undone");
  }

  // conditional arcs: late takes the worst arc, early the best
  {
    auto lib = parseLiberty(library, "tiny.lib");
    const LibCell* adder = lib->cell("FA");
    Fixture fixture;
    fixture.start();
    StageResult late = fixture.timer->stageAs(adder, "A", "Y", Slews{10, 10}, 5);
    StageResult early = fixture.timer->stageAs(adder, "A", "Y", Slews{10, 10}, 5, true);
    check(near(late.rise, 62) && near(late.fall, 62), "late delay of the steeper arc");
    check(near(early.rise, 20) && near(early.fall, 20), "early delay of the gentler arc");
    check(late.sense == Sense::non, "arcs of both senses make a non-unate stage");
  }

  // an output port loads its net with what the driver's exported load leaves over
  {
    Fixture fixture;
    for (auto& scenario : fixture.scenarios) {
      LimitData limit;
      limit.cap = 5;
      limit.maxCap = 30;
      scenario.limitOf[size_t(fixture.pin("g/Y"))] = int(scenario.limits.size());
      scenario.limits.push_back(limit);
    }
    fixture.start();
    int net = fixture.design.pins[size_t(fixture.pin("/out1"))].net;
    double outside = 5 - fixture.timer->wireCap(0, net);
    check(outside > 1 && near(fixture.timer->pinCap(0, fixture.pin("/out1")), outside), "port load from the export");
    check(near(fixture.timer->netLoad(0, net), 5), "the net's load is the exported one");
  }

  // early loads use the low end of the capacitance range
  {
    auto lib = parseLiberty(library, "tiny.lib");
    const LibPin* input = lib->cell("BUF")->pin("A");
    check(near(input->capacitance, 0.5) && near(input->minCapacitance, 0.3), "capacitance range read");
    const LibPin* plain = lib->cell("AND2")->pin("A");
    check(near(plain->minCapacitance, 0.6), "a pin without a range keeps its capacitance");
  }

  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
