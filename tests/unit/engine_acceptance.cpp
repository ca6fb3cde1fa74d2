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

static const char* library = R"lib(
library (tiny) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (BUF) {
    area : 0.07;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "A";
      timing () { related_pin : "A"; timing_sense : positive_unate;
        cell_rise (scalar) { values ("10"); } cell_fall (scalar) { values ("10"); } } }
  }
}
)lib";

// in1 -> u1 -> n1 -> u2 -> out1, with a branch n1 -> u3 -> out2;
// in2 -> c1 -> ... -> c6 -> out3 is a carry chain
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
inst u1 BUF 2000 2000 R0 placed -
inst u2 BUF 4000 2000 R0 placed -
inst u3 BUF 4000 4000 R0 placed -
inst c1 BUF 2000 8000 R0 placed -
inst c2 BUF 3000 8000 R0 placed -
inst c3 BUF 4000 8000 R0 placed -
inst c4 BUF 5000 8000 R0 placed -
inst c5 BUF 6000 8000 R0 placed -
inst c6 BUF 7000 8000 R0 placed -
port in1 input n0
port out1 output n2
port out2 output n3
port in2 input k0
port out3 output k6
net n0 signal -
net n1 signal -
net n2 signal -
net n3 signal -
net k0 signal -
net k1 signal -
net k2 signal -
net k3 signal -
net k4 signal -
net k5 signal -
net k6 signal -
conn n0 u1/A
conn n1 u1/Y
conn n1 u2/A
conn n1 u3/A
conn n2 u2/Y
conn n3 u3/Y
conn k0 c1/A
conn k1 c1/Y
conn k1 c2/A
conn k2 c2/Y
conn k2 c3/A
conn k3 c3/Y
conn k3 c4/A
conn k4 c4/Y
conn k4 c5/A
conn k5 c5/Y
conn k5 c6/A
conn k6 c6/Y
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
    std::string path = "/tmp/eco_unit_acceptance_" + std::to_string(::getpid()) + ".txt";
    std::ofstream(path) << netlist;
    design = readDesign(path);
    std::remove(path.c_str());

    Corner corner;
    corner.name = "any";
    corner.libraries.push_back(parseLiberty(library, "tiny.lib"));
    corner.byMaster.assign(design.masters.size(), corner.libraries[0]->cell("BUF"));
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
      for (const char* end : {"/out1", "/out2", "/out3"}) {
        scenario.endpointKind[size_t(design.findPin(end))] = setupEnd | holdEnd;
        scenario.endpoints.push_back(design.findPin(end));
      }
      scenarios.push_back(std::move(scenario));
    }
  }

  void setSlacks(int scenario, std::initializer_list<const char*> pins, float setup, float hold) {
    for (const char* name : pins) {
      PinData& data = scenarios[size_t(scenario)].exported[size_t(pin(name))];
      data.setupRise = data.setupFall = setup;
      data.holdRise = data.holdFall = hold;
    }
  }

  void start(double marginSetup = 5, double marginHold = 5) {
    Margins margins;
    margins.setup = marginSetup;
    margins.hold = marginHold;
    timer = std::make_unique<Timer>(design, cells, scenarios, corners, margins);
  }
};

static void defaults(Fixture& fixture) {
  for (int s = 0; s < 2; ++s) {
    fixture.setSlacks(s, {"/in1", "u1/A", "u1/Y", "u2/A", "u2/Y", "/out1"}, 30, 40);
    fixture.setSlacks(s, {"u3/A", "u3/Y", "/out2"}, 60, 50);
    fixture.setSlacks(s, {"/in2", "c1/A", "c1/Y", "c2/A", "c2/Y", "c3/A", "c3/Y", "c4/A", "c4/Y", "c5/A", "c5/Y",
                          "c6/A", "c6/Y", "/out3"},
                      40, 60);
  }
}

int main() {
  // R1: a setup upsize takes a fast-corner hold endpoint from +4 to -10
  {
    Fixture fixture;
    defaults(fixture);
    fixture.setSlacks(1, {"/in1", "u1/A", "u1/Y", "u2/A", "u2/Y", "/out1"}, 30, 4);
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u1/Y"), -12, journal);
    fixture.timer->earlyChange(1, fixture.pin("u1/Y"), -14, journal);
    check(fixture.timer->holdOf(1, fixture.pin("/out1")) < -9.9f, "hold endpoint predicted at -10");
    check(fixture.timer->checkSlacks(journal) == "hold", "R1 upsize that breaks fast-corner hold is refused");
    fixture.timer->undo(journal);
    check(fixture.timer->holdOf(1, fixture.pin("/out1")) == 4.0f, "undo restores the hold slack");
  }

  // R1: the final electrical pass makes a +6 hold endpoint -4
  {
    Fixture fixture;
    defaults(fixture);
    fixture.setSlacks(1, {"u2/A", "u2/Y", "/out1"}, 30, 6);
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->earlyChange(1, fixture.pin("u2/Y"), -10, journal);
    check(fixture.timer->checkSlacks(journal) == "hold", "R1 electrical upsize that breaks hold is refused");
  }

  // R1: a -60 ps endpoint may not go to -76, and a trial stops at once
  {
    Fixture fixture;
    defaults(fixture);
    fixture.setSlacks(0, {"/in1", "u1/A", "u1/Y", "u2/A", "u2/Y", "/out1"}, -60, 40);
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u1/Y"), 16, journal);
    check(fixture.timer->checkSlacks(journal) == "setup", "R1 -60 to -76 refused");
    fixture.timer->undo(journal);
    fixture.timer->beginEdit();
    check(!fixture.timer->lateChange(0, fixture.pin("u1/Y"), 16, journal, true), "trial reports the refusal");
    fixture.timer->undo(journal);
    check(fixture.timer->setupOf(0, fixture.pin("/out1")) == -60.0f, "trial undone");
  }

  // a loss that stays above the margin is taken, and reaches the fan-in cone
  {
    Fixture fixture;
    defaults(fixture);
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u3/Y"), 10, journal);
    check(fixture.timer->checkSlacks(journal).empty(), "60 to 50 with a 5 ps margin is accepted");
    check(fixture.timer->setupOf(0, fixture.pin("/out2")) == 50.0f, "branch endpoint loses the delay");
    check(fixture.timer->setupOf(0, fixture.pin("/out1")) == 30.0f, "other branch unchanged");
    check(fixture.timer->setupOf(0, fixture.pin("u1/Y")) == 30.0f, "fan-in pin keeps its worse own slack");
  }

  // a gain reaches every pin whose latest arrival comes through the start pin
  {
    Fixture fixture;
    defaults(fixture);
    fixture.setSlacks(0, {"/in1", "u1/A", "u1/Y", "u2/A", "u2/Y", "/out1"}, -20, 40);
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u1/Y"), -5, journal);
    check(fixture.timer->setupOf(0, fixture.pin("/out1")) == -15.0f, "critical endpoint gains");
    check(fixture.timer->setupOf(0, fixture.pin("/out2")) == 65.0f, "branch endpoint has no other path and gains");
    check(fixture.timer->setupOf(0, fixture.pin("u1/A")) == -15.0f, "fan-in pin on the path gains");
    check(fixture.timer->checkSlacks(journal).empty(), "gains are always accepted");
    check(fixture.timer->worstSetup(0) == -20.0, "worst before refresh");
    fixture.timer->refreshWorst(journal);
    check(fixture.timer->worstSetup(0) == -15.0, "worst after refresh");
  }

  // changes of one edit start from the slacks before it: losses take the least, gains add
  {
    Fixture fixture;
    defaults(fixture);
    fixture.setSlacks(0, {"/in1", "u1/A", "u1/Y", "u2/A", "u2/Y", "/out1"}, -20, 40);
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("u2/Y"), -8, journal);
    fixture.timer->lateChange(0, fixture.pin("u1/Y"), 3, journal);
    check(fixture.timer->setupOf(0, fixture.pin("/out1")) == -15.0f, "loss and gain on one path add up");
  }

  // R3: two hold buffers on one carry path may not spend the same slack
  {
    Fixture fixture;
    defaults(fixture);
    fixture.setSlacks(0, {"/in1", "u1/A", "u1/Y", "u2/A", "u2/Y", "/out1"}, -20, 40);
    fixture.start();
    std::vector<JournalEntry> first, second;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("c3/Y"), 28, first);
    check(fixture.timer->checkSlacks(first).empty(), "R3 first buffer leaves +12");
    check(fixture.timer->setupOf(0, fixture.pin("/out3")) == 12.0f, "carry endpoint at +12");
    check(fixture.timer->setupOf(0, fixture.pin("c5/Y")) == 12.0f, "downstream carry pin at +12");
    fixture.timer->refreshWorst(first);
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("c5/Y"), 28, second);
    check(fixture.timer->checkSlacks(second) == "setup", "R3 second buffer judged after the first is refused");
    fixture.timer->undo(second);
    fixture.timer->undo(first);
    std::vector<JournalEntry> alone;
    fixture.timer->beginEdit();
    fixture.timer->lateChange(0, fixture.pin("c5/Y"), 28, alone);
    check(fixture.timer->checkSlacks(alone).empty(), "the second buffer alone would pass");
  }

  // an unconstrained pin stays unconstrained
  {
    Fixture fixture;
    defaults(fixture);
    fixture.setSlacks(1, {"u3/A", "u3/Y", "/out2"}, 60, 1e30f);
    fixture.start();
    std::vector<JournalEntry> journal;
    fixture.timer->beginEdit();
    fixture.timer->earlyChange(1, fixture.pin("u1/Y"), -20, journal);
    check(fixture.timer->holdOf(1, fixture.pin("/out2")) > 1e29f, "a false path for hold gets no slack");
    check(fixture.timer->holdOf(1, fixture.pin("/out1")) == 20.0f, "the real path loses the delay");
  }

  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
