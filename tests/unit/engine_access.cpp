#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

#include "access.h"
#include "passes.h"

using namespace eco;

static int failures = 0, passes = 0;

static void check(bool ok, const std::string& what) {
  if (ok) {
    ++passes;
  } else {
    ++failures;
    std::printf("FAIL %s\n", what.c_str());
  }
}

static std::string slurp(const std::string& path) {
  std::ifstream in(path);
  std::stringstream text;
  text << in.rdbuf();
  return text.str();
}

static bool exists(const std::string& path) {
  struct stat info;
  return stat(path.c_str(), &info) == 0;
}

static std::vector<std::string> lines(const std::string& text) {
  std::vector<std::string> out;
  std::stringstream in(text);
  std::string line;
  while (std::getline(in, line))
    out.push_back(line);
  return out;
}

static bool same(const Rect& a, const Rect& b) { return a.x0 == b.x0 && a.y0 == b.y0 && a.x1 == b.x1 && a.y1 == b.y1; }

static int shell(const std::string& command) {
  int status = std::system(command.c_str());
  return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
}

// IHP SG13G2 Metal1, Via1 and Metal2 at 1000 DBU per um
static AccessRules ihpRules() {
  AccessRules rules;
  rules.present = true;
  rules.layer[pinRole] = "Metal1";
  rules.layer[cutRole] = "Via1";
  rules.layer[routeRole] = "Metal2";
  rules.spacing[pinRole] = 180;
  rules.spacing[cutRole] = 220;
  rules.spacing[routeRole] = 210;
  rules.via[pinRole] = Rect{-105, -145, 105, 145};
  rules.via[cutRole] = Rect{-95, -95, 95, 95};
  rules.via[routeRole] = Rect{-100, -145, 100, 145};
  return rules;
}

// sg13g2_dlygate4sd1_1: pin A, pin X and one obstruction
static MasterShapes delayGate() {
  MasterShapes master;
  int a = master.addPin("A"), x = master.addPin("X");
  master.shapes.push_back(CellShape{a, pinRole, Rect{240, 1425, 835, 1945}});
  master.shapes.push_back(CellShape{x, pinRole, Rect{3430, 2220, 3685, 3160}});
  master.shapes.push_back(CellShape{x, pinRole, Rect{3495, 610, 3685, 3160}});
  master.shapes.push_back(CellShape{-1, pinRole, Rect{1580, 615, 1810, 2945}});
  return master;
}

// a vertical Metal2 wire, 0.2 um wide, centred at x
static Foreign metal2At(long x, int net, bool dontTouch) {
  return Foreign{Rect{x - 100, -5000, x + 100, 9000}, routeRole, net, dontTouch};
}

static bool closedPin(const CellFindings& findings, int pin) {
  for (int closed : findings.closed)
    if (closed == pin)
      return true;
  return false;
}

static void transforms() {
  Rect box{100, 50, 300, 150}, out;
  check(placeBox(box, 1000, 500, 2000, 3000, "R0", out) && same(out, Rect{2100, 3050, 2300, 3150}), "R0 moves");
  check(placeBox(box, 1000, 500, 2000, 3000, "MX", out) && same(out, Rect{2100, 3350, 2300, 3450}),
        "MX mirrors y about the master height");
  check(placeBox(box, 1000, 500, 2000, 3000, "MY", out) && same(out, Rect{2700, 3050, 2900, 3150}),
        "MY mirrors x about the master width");
  check(placeBox(box, 1000, 500, 2000, 3000, "R180", out) && same(out, Rect{2700, 3350, 2900, 3450}),
        "R180 mirrors both");
  check(!placeBox(box, 1000, 500, 2000, 3000, "R90", out), "R90 is not placed");
}

static void spacing() {
  Rect own{0, 0, 100, 100};
  check(!widenedOverlap(own, 20, Rect{120, 0, 200, 100}), "a shape exactly at spacing is clear");
  check(widenedOverlap(own, 20, Rect{119, 0, 200, 100}), "a shape 1 DBU inside spacing overlaps");
  check(!widenedOverlap(own, 20, Rect{120, 120, 200, 200}), "a corner at spacing in x and y is clear");
  check(widenedOverlap(own, 20, Rect{119, 119, 200, 200}), "a corner inside spacing overlaps");
  check(!widenedOverlap(own, 20, Rect{110, 0, 110, 100}), "a shape of no width has no area to meet");

  // a candidate line at the edge of a blocked region keeps its points
  std::vector<Rect> line{Rect{50, 0, 50, 100}};
  check(anyLeft(line, {Rect{0, -10, 50, 110}}), "a line on the open edge stays");
  check(!anyLeft(line, {Rect{0, -10, 51, 110}}), "a line inside the open box goes");
  check(anyLeft(line, {Rect{0, -10, 51, 40}, Rect{0, 40, 51, 110}}), "the point between two open boxes stays");
  check(!anyLeft(line, {Rect{0, -10, 51, 41}, Rect{0, 40, 51, 110}}), "two overlapping open boxes close it");
}

// Pin A of sg13g2_dlygate4sd1_1 spans x 0.24 to 0.835 um, so a Via1 centre
// must lie in 0.345 to 0.73 um, and a 0.2 um Metal2 wire at 0.21 um spacing
// centred between 0.32 and 0.755 um closes every access point of A.
static void workedExample() {
  AccessRules rules = ihpRules();
  MasterShapes master = delayGate();
  Rect centres;
  check(candidateBox(Rect{240, 1425, 835, 1945}, rules.via[pinRole], centres) && centres.x0 == 345 && centres.x1 == 730,
        "Via1 centres of A lie in 0.345 to 0.73 um");
  PlacedCell cell{&master, 3840, 3780, 0, 0, "R0", {7, 8}};
  for (long x : {321L, 330L, 500L, 700L, 754L}) {
    CellFindings findings = analyseCell(rules, cell, {metal2At(x, 1, true)}, false);
    check(closedPin(findings, 0), "Metal2 wire at x " + std::to_string(x) + " closes A");
  }
  for (long x : {320L, 755L, 200L, 900L}) {
    CellFindings findings = analyseCell(rules, cell, {metal2At(x, 1, true)}, false);
    check(!closedPin(findings, 0) && findings.overlaps.empty(),
          "Metal2 wire at x " + std::to_string(x) + " leaves A an access point");
  }
  CellFindings partly = analyseCell(rules, cell, {metal2At(320, 1, true)}, false);
  check(partly.blocks.size() == 1 && partly.blocks[0].pin == 0, "the wire at 0.32 um still blocks part of A");
  CellFindings signal = analyseCell(rules, cell, {metal2At(500, 1, false)}, false);
  check(signal.closed.empty() && signal.blocks.size() == 1, "a signal wire blocks A but does not close it");
  CellFindings own = analyseCell(rules, cell, {metal2At(500, 7, true)}, false);
  check(own.closed.empty() && own.blocks.empty(), "a wire of the pin's own net never counts");

  // mirrored in a MX row the pin moves in y, and the vertical wire still closes it
  PlacedCell mirrored{&master, 3840, 3780, 10000, 3780, "MX", {7, 8}};
  CellFindings flipped = analyseCell(rules, mirrored, {metal2At(10500, 1, true)}, false);
  check(closedPin(flipped, 0), "MX cell: the wire closes A");

  // two wires left and right of A close it only together
  std::vector<Foreign> pair{metal2At(200, 1, true), metal2At(900, 2, true)};
  check(closedPin(analyseCell(rules, cell, pair, false), 0), "two clock wires close A together");
  pair[1].dontTouch = false;
  check(!closedPin(analyseCell(rules, cell, pair, false), 0), "a signal wire does not count toward closing A");

  // the first dont_touch finding ends a quick check
  CellFindings quick = analyseCell(rules, cell, {metal2At(500, 1, true)}, true);
  check(quick.closed.size() == 1 && quick.blocks.empty(), "quick check stops at the closed pin");
}

static void routeLayerPin() {
  AccessRules rules = ihpRules();
  MasterShapes master;
  int pin = master.addPin("P");
  master.shapes.push_back(CellShape{pin, pinRole, Rect{240, 1425, 835, 1945}});
  master.shapes.push_back(CellShape{pin, routeRole, Rect{2000, 1425, 2200, 1945}});
  PlacedCell cell{&master, 3840, 3780, 0, 0, "R0", {5}};
  CellFindings reached = analyseCell(rules, cell, {metal2At(500, 1, true)}, false);
  check(reached.closed.empty() && reached.overlaps.empty(), "a clear Metal2 pin shape keeps the pin reachable");
  CellFindings both = analyseCell(rules, cell, {metal2At(500, 1, true), metal2At(2100, 2, true)}, false);
  check(closedPin(both, 0) && both.overlaps.size() == 1, "a wire on the Metal2 pin shape overlaps it and closes the pin");
}

static void refusedMatching() {
  check(refusedKey({"size", "U1", "BUFx4_L"}) == editKey("size", "U1", "BUFx4_L", "", {}), "size matches");
  check(refusedKey({"size", "U1", "BUFx4_L"}) != editKey("size", "U1", "BUFx4_R", "", {}), "size of another master");
  check(refusedKey({"swap_pins", "U1", "B", "A"}) == editKey("swap_pins", "U1", "", "", {"A", "B"}),
        "swap_pins matches in either pin order");
  check(refusedKey({"swap_pins", "U1", "B", "A"}) != editKey("swap_pins", "U2", "", "", {"A", "B"}),
        "swap_pins of another instance");
  check(refusedKey({"unbuffer", "B"}) == editKey("unbuffer", "B", "", "", {}), "unbuffer matches");
  std::vector<std::string> line{"delay", "eco_r1_4", "HB1x1_R", "4218", "1140", "R0", "n1", "eco_r1_4_net",
                                "FFb/D", "FFc/D"};
  check(refusedKey(line) == editKey("delay", "", "HB1x1_R", "n1", {"FFc/D", "FFb/D"}),
        "delay matches whatever its new names, place and load order");
  check(refusedKey(line) != editKey("delay", "", "HB1x1_R", "n1", {"FFb/D"}), "delay with other loads");
  check(refusedKey(line) != editKey("buffer", "", "HB1x1_R", "n1", {"FFb/D", "FFc/D"}), "buffer is not delay");
  line[0] = "buffer";
  check(refusedKey(line) == editKey("buffer", "", "HB1x1_R", "n1", {"FFb/D", "FFc/D"}), "buffer matches");
  check(refusedKey({"move", "N1", "3678", "1950", "MX"}).empty(), "a move is never refused alone");
}

static void accessMode(const std::string& base) {
  std::string cases = std::string(ECO_CASES) + "/access_mode";
  std::string out = base + "/access-result.txt", errors = base + "/access-stderr.txt";
  int status = shell(std::string(ECO_ENGINE_BINARY) + " -access " + cases + "/good.txt " + out + " 2> " + errors);
  check(status == 0, "-access runs on the good input (" + slurp(errors) + ")");
  check(exists(out) && slurp(out) == slurp(cases + "/good.result"), "-access result:\n" + slurp(out));

  struct Bad {
    const char* file;
    const char* where;
  };
  for (Bad bad : {Bad{"bad_role", "bad_role.txt:23:"}, Bad{"bad_fields", "bad_fields.txt:27:"},
                  Bad{"bad_master", "bad_master.txt:11:"}}) {
    std::string result = base + "/" + bad.file + ".result";
    status = shell(std::string(ECO_ENGINE_BINARY) + " -access " + cases + "/" + bad.file + ".txt " + result + " 2> " +
                   errors);
    std::string text = slurp(errors);
    check(status == 2 && text.find(bad.where) != std::string::npos && !exists(result),
          std::string(bad.file) + ": exit status 2 at " + bad.where + ", no result (" + text + ")");
  }
  status = shell(std::string(ECO_ENGINE_BINARY) + " -access " + cases + "/good.txt 2> " + errors);
  check(status == 2, "-access needs both files");

  // spoiled copies of the good input
  struct Spoil {
    const char* name;
    std::string from, to, where;
  };
  std::string good = slurp(cases + "/good.txt");
  for (const Spoil& spoil : {Spoil{"unknown_pin", "pin_net d1 X n_out", "pin_net d1 Z n_out", ":20:"},
                             Spoil{"no_end", "\nend\n", "\n", ":"},
                             Spoil{"flag", "shape sig_b - route", "shape sig_b kept route", ":22:"},
                             Spoil{"no_route_layer", "access_layer route Metal2 210\n", "", ":"},
                             Spoil{"orient", "20000 20000 MX", "20000 20000 R90", ":27:"}}) {
    std::string text = good;
    size_t at = text.find(spoil.from);
    check(at != std::string::npos, std::string(spoil.name) + ": spoiled line found");
    text.replace(at, spoil.from.size(), spoil.to);
    std::string input = base + "/" + spoil.name + ".txt", result = base + "/" + spoil.name + ".result";
    std::ofstream(input) << text;
    status = shell(std::string(ECO_ENGINE_BINARY) + " -access " + input + " " + result + " 2> " + errors);
    std::string message = slurp(errors);
    check(status == 2 && message.find(spoil.name + std::string(".txt") + spoil.where) != std::string::npos &&
              !exists(result),
          std::string(spoil.name) + ": exit status 2, no result (" + message + ")");
  }
}

// An export of a specification case, with its Liberty and SPEF paths made
// absolute, access records before the first inst and kept and refused records
// before the end.
struct Trial {
  std::string dir;
  std::string changes, report, log, explain;
  int status = -1;
};

static std::string accessRecords(const std::string& design) {
  std::string text = "access_layer pin M1 18\naccess_layer cut V1 18\naccess_layer route M2 18\n"
                     "access_via pin -9 -11 9 11\naccess_via cut -9 -9 9 9\naccess_via route -14 -9 14 9\n";
  // every input a vertical strip from the left, the output at the right edge
  for (auto& line : lines(design)) {
    if (line.rfind("master ", 0) != 0)
      continue;
    std::stringstream fields(line);
    std::string record, name, kind;
    long width = 0, height = 0;
    fields >> record >> name >> kind >> width >> height;
    if (kind != "core")
      continue;
    std::vector<std::string> inputs{"A"};
    std::string output = "Y";
    if (name.rfind("AND2", 0) == 0)
      inputs = {"A", "B"};
    if (name.rfind("DFF", 0) == 0) {
      inputs = {"CLK", "D"};
      output = "QN";
    }
    for (size_t i = 0; i < inputs.size(); ++i)
      text += "master_shape " + name + " " + inputs[i] + " pin " + std::to_string(18 + 54 * i) + " 60 " +
              std::to_string(36 + 54 * i) + " 210\n";
    text += "master_shape " + name + " " + output + " pin " + std::to_string(width - 36) + " 60 " +
            std::to_string(width - 18) + " 210\n";
  }
  return text;
}

static Trial trial(const std::string& base, const std::string& name, const std::string& source, bool access,
                   const std::vector<std::string>& tail) {
  Trial out;
  out.dir = base + "/" + name;
  std::string from = std::string(ECO_CASES) + "/" + source;
  shell("mkdir -p " + out.dir + "/timing");
  std::string design = slurp(from + "/design.txt"), text;
  bool placed = false;
  for (auto& line : lines(design)) {
    if (access && !placed && line.rfind("inst ", 0) == 0) {
      text += accessRecords(design);
      placed = true;
    }
    if (line == "end")
      for (auto& extra : tail)
        text += extra + "\n";
    text += line + "\n";
  }
  std::ofstream(out.dir + "/design.txt") << text;
  for (const char* scenario : {"func.slow.txt", "func.fast.txt"}) {
    std::string timing;
    for (auto& line : lines(slurp(from + "/timing/" + scenario))) {
      if (line.rfind("liberty ", 0) == 0)
        line = "liberty " + from + "/" + line.substr(8);
      else if (line.rfind("spef ", 0) == 0)
        line = "spef " + from + "/" + line.substr(5);
      timing += line + "\n";
    }
    std::ofstream(out.dir + "/timing/" + scenario) << timing;
  }
  std::string changes = out.dir + "/changes.txt", report = out.dir + "/report.txt", log = out.dir + "/engine.log",
              explain = out.dir + "/explain.txt";
  out.status = shell(std::string(ECO_ENGINE_BINARY) + " " + out.dir + " -out " + changes + " -report " + report +
                     " -log " + log + " -explain " + explain + " -threads 2 2> " + out.dir + "/stderr.txt");
  out.changes = slurp(changes);
  out.report = slurp(report);
  out.log = slurp(log);
  out.explain = slurp(explain);
  return out;
}

static bool hasLine(const std::string& text, const std::string& part) {
  for (auto& line : lines(text))
    if (line.find(part) != std::string::npos)
      return true;
  return false;
}

static std::string lineWith(const std::string& text, const std::string& part) {
  for (auto& line : lines(text))
    if (line.find(part) != std::string::npos)
      return line;
  return "";
}

static std::string lastField(const std::string& line) { return line.substr(line.rfind(' ') + 1); }

// In r5_flop_neighbour/movable, G (BUFx2_L at 3300 1950 MX) grows to BUFx4_L
// and N1 moves from 3570 to 3678. BUFx4's Y lands at x 3642 to 3660, and N1's
// A at 3696 to 3714, y 2010 to 2160 in that row.
static void resizes(const std::string& base) {
  Trial plain = trial(base, "resize_plain", "r5_flop_neighbour/movable", false, {});
  check(plain.status == 0 && hasLine(plain.changes, " size G BUFx4"), "without access records G grows");
  check(hasLine(plain.report, "summary access_check off") && hasLine(plain.log, "pin access: not checked"),
        "without access records no check is claimed");

  Trial clear = trial(base, "resize_clear", "r5_flop_neighbour/movable", true, {"kept_shape clk pin 3000 3000 3100 3100"});
  check(clear.status == 0 && hasLine(clear.changes, " size G BUFx4") && hasLine(clear.changes, " move N1 3678"),
        "a far kept shape leaves the resize alone (" + clear.changes + ")");
  check(hasLine(clear.report, "summary access_check on"), "the check is claimed");

  Trial grown = trial(base, "resize_grown", "r5_flop_neighbour/movable", true, {"kept_shape clk pin 3640 2050 3660 2120"});
  check(grown.status == 0 && !hasLine(grown.changes, " size G "), "a clock wire on the grown output pin refuses G");
  std::string left = lineWith(grown.report, "left slew func.slow FFs/D");
  check(left.empty() || lastField(left) == "dont_touch", "slew left as dont_touch: " + left);
  check(hasLine(grown.log, "dont_touch"), "the refusal is counted in the log");
  check(hasLine(grown.explain, "refusals electrical dont_touch"), "the refusal is counted in the explain log");

  Trial moved = trial(base, "resize_moved", "r5_flop_neighbour/movable", true, {"kept_shape clk pin 3700 2050 3710 2120"});
  check(moved.status == 0 && !hasLine(moved.changes, " size G "), "a clock wire on the moved neighbour's pin refuses G");
}

// In s2_slow_hold the delay cell for FFb/D lands at 4218 1140 R0.
static void newCells(const std::string& base) {
  Trial open = trial(base, "site_open", "s2_slow_hold", true, {});
  std::string first = lineWith(open.changes, " delay ");
  check(open.status == 0 && first.find(" HB1x1_R 4218 1140 R0 ") != std::string::npos, "delay cell at 4218 1140: " + first);

  Trial skipped = trial(base, "site_skipped", "s2_slow_hold", true, {"kept_shape clk pin 4000 1240 4700 1310"});
  std::string line = lineWith(skipped.changes, " delay ");
  std::stringstream fields(line);
  std::string number, kind, name, master;
  long x = 0, y = 0;
  fields >> number >> kind >> name >> master >> x >> y;
  check(skipped.status == 0 && !line.empty() && (y != 1140 || x + 270 <= 4000 || x >= 4700),
        "the site search skips sites under the kept wire: " + line);
  check(!hasLine(skipped.report, "left hold func.slow FFb/D"), "the hold miss is still fixed");

  std::vector<std::string> rails;
  for (long row = 600; row < 6000; row += 270)
    rails.push_back("kept_shape clk pin 600 " + std::to_string(row + 120) + " 11400 " + std::to_string(row + 150));
  Trial covered = trial(base, "site_covered", "s2_slow_hold", true, rails);
  check(covered.status == 0 && !hasLine(covered.changes, " delay ") && !hasLine(covered.changes, " buffer "),
        "no new cell where every site is under a kept wire");
  std::string left = lineWith(covered.report, "left hold func.slow FFb/D");
  check(lastField(left) == "dont_touch", "hold left as dont_touch: " + left);
}

static void dropped(const std::string& base) {
  Trial size = trial(base, "dropped_size", "r5_flop_neighbour/movable", false,
                     {"refused move N1 3678 1950 MX", "refused size G BUFx4_L", "refused size G BUFx4_R"});
  check(size.status == 0 && !hasLine(size.changes, " size G BUFx4"), "a refused size is not offered again");
  check(hasLine(size.log, "refusals electrical dropped") && hasLine(size.explain, "refusals electrical dropped"),
        "dropped edits are counted in the log and the explain log");
  std::string left = lineWith(size.report, "left slew func.slow FFs/D");
  check(lastField(left) == "dropped", "slew left as dropped: " + left);

  Trial move = trial(base, "dropped_move", "r5_flop_neighbour/movable", false, {"refused move N1 3678 1950 MX"});
  check(move.status == 0 && hasLine(move.changes, " size G BUFx4_L"), "a move alone refuses nothing");

  Trial delay = trial(base, "dropped_delay", "s2_slow_hold", false,
                      {"refused delay eco_r1_1 HB1x1_R 4218 1140 R0 n1 eco_r1_1_net FFb/D"});
  bool again = false;
  for (auto& line : lines(delay.changes))
    if (line.find(" delay ") != std::string::npos && line.find(" HB1x1_R ") != std::string::npos &&
        line.find(" n1 ") != std::string::npos && lastField(line) == "FFb/D")
      again = true;
  check(delay.status == 0 && !again, "a refused delay cell is not offered again: " + delay.changes);
  check(hasLine(delay.log, "refusals hold dropped"), "the refused delay cell is counted");

  Trial removal = trial(base, "dropped_unbuffer", "v1_unbuffer/removed", false, {"refused unbuffer B"});
  check(removal.status == 0 && !hasLine(removal.changes, " unbuffer B"), "a refused removal is not offered again");
  check(hasLine(removal.log, " dropped"), "the refused removal is counted: " + removal.log);

  Trial bad = trial(base, "dropped_bad", "s2_slow_hold", false, {"refused delay eco_r1_1 HB1x1_R 4218"});
  check(bad.status == 2 && bad.changes.empty(), "a refused record that is no change list line is bad input");
  Trial late = trial(base, "access_late", "s2_slow_hold", false, {"access_layer pin M1 18"});
  check(late.status == 2, "an access record after the instances is bad input");
}

static void badDesignRecords(const std::string& base) {
  struct Bad {
    const char* name;
    bool access;
    std::vector<std::string> tail;
    const char* message;
  };
  for (const Bad& bad : {Bad{"kept_role", true, {"kept_shape clk metal1 0 0 10 10"}, "unknown access role"},
                         Bad{"kept_net", true, {"kept_shape nope pin 0 0 10 10"}, "unknown net"},
                         Bad{"kept_fields", true, {"kept_shape clk pin 0 0 10"}, "needs 6 fields"},
                         Bad{"kept_box", true, {"kept_shape clk pin 10 0 0 10"}, "out of order"},
                         Bad{"kept_alone", false, {"kept_shape clk pin 0 0 10 10"}, "no access_layer"},
                         Bad{"conn_late", true, {"kept_shape clk pin 0 0 10 10", "conn clk FFa/CLK"}, "conn record after"},
                         Bad{"refused_kind", false, {"refused resize U1 BUFx4_L"}, "not a change list line"}}) {
    Trial result = trial(base, bad.name, "s2_slow_hold", bad.access, bad.tail);
    std::string errors = slurp(result.dir + "/stderr.txt");
    check(result.status == 2 && errors.find(bad.message) != std::string::npos && result.changes.empty(),
          std::string(bad.name) + ": refused as bad input (" + errors + ")");
  }
}

int main() {
  char pattern[] = "/tmp/eco_unit_access_XXXXXX";
  std::string base = mkdtemp(pattern);

  transforms();
  spacing();
  workedExample();
  routeLayerPin();
  refusedMatching();
  accessMode(base);
  resizes(base);
  newCells(base);
  dropped(base);
  badDesignRecords(base);

  if (failures)
    std::printf("files kept in %s\n", base.c_str());
  else
    shell("rm -rf " + base);
  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
