#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <string>
#include <vector>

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

// one cell: linear delay and slew in the load, with the slew adding a tenth
struct CellSpec {
  std::string name;
  double area;
  std::vector<std::string> inputs;
  std::string output, function;
  double delay, drive, slew, slewDrive, inputCap, maxCap;
  std::string kind;   // comb, rising, falling
};

static std::string table(const char* group, double base, double slope, double scale) {
  char text[512];
  std::snprintf(text, sizeof text,
                "        %s (delay) { values (\"%.3f, %.3f\", \"%.3f, %.3f\"); }\n", group, base * scale,
                (base + slope * 50) * scale, (base + 10) * scale, (base + 10 + slope * 50) * scale);
  return text;
}

static std::string liberty(double scale) {
  std::vector<CellSpec> cells;
  for (const char* vt : {"R", "L"}) {
    double fast = std::string(vt) == "L" ? 0.8 : 1.0;
    cells.push_back({std::string("BUFx2_") + vt, 0.07, {"A"}, "Y", "A", 20 * fast, 2, 10, 3, 0.5, 30, "comb"});
    cells.push_back({std::string("BUFx4_") + vt, 0.09, {"A"}, "Y", "A", 18 * fast, 1, 5, 1, 0.9, 60, "comb"});
    cells.push_back({std::string("HB1_") + vt, 0.06, {"A"}, "Y", "A", 60 * fast, 3, 20, 3, 0.4, 20, "comb"});
    cells.push_back({std::string("AND2x2_") + vt, 0.08, {"A", "B"}, "Y", "A B", 25 * fast, 2, 10, 3, 0.6, 30, "comb"});
    cells.push_back({std::string("AND2x4_") + vt, 0.10, {"A", "B"}, "Y", "A B", 22 * fast, 1, 6, 1, 1.1, 60, "comb"});
    cells.push_back({std::string("DFFH_") + vt, 0.29, {"CLK", "D"}, "QN", "IQN", 45 * fast, 2, 10, 3, 0.6, 40, "rising"});
    cells.push_back({std::string("DFFL_") + vt, 0.29, {"CLK", "D"}, "QN", "IQN", 40 * fast, 2, 10, 3, 0.6, 40, "falling"});
  }
  std::string text = "library (tiny) {\n  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n"
                     "  lu_table_template (delay) {\n    variable_1 : input_net_transition;\n"
                     "    variable_2 : total_output_net_capacitance;\n    index_1 (\"10, 20\");\n"
                     "    index_2 (\"0, 50\");\n  }\n";
  for (auto& cell : cells) {
    text += "  cell (" + cell.name + ") {\n    area : " + std::to_string(cell.area) + ";\n";
    if (cell.kind != "comb")
      text += std::string("    ff (IQN, IQNN) { clocked_on : \"") + (cell.kind == "rising" ? "CLK" : "!CLK") +
              "\"; next_state : \"!D\"; }\n";
    for (auto& input : cell.inputs) {
      text += "    pin (" + input + ") { direction : input; capacitance : " + std::to_string(cell.inputCap) +
              "; max_transition : 300;";
      if (input == "CLK")
        text += " clock : true;";
      if (input == "D" && cell.kind != "comb")
        text += std::string(" timing () { related_pin : \"CLK\"; timing_type : ") +
                (cell.kind == "rising" ? "setup_rising" : "setup_falling") + "; }";
      text += " }\n";
    }
    text += "    pin (" + cell.output + ") {\n      direction : output;\n      function : \"" + cell.function +
            "\";\n      max_capacitance : " + std::to_string(cell.maxCap) + ";\n";
    std::vector<std::string> related = cell.kind == "comb" ? cell.inputs : std::vector<std::string>{"CLK"};
    for (auto& from : related) {
      text += "      timing () {\n        related_pin : \"" + from + "\";\n";
      if (cell.kind == "comb")
        text += "        timing_sense : positive_unate;\n";
      else
        text += std::string("        timing_type : ") + (cell.kind == "rising" ? "rising_edge" : "falling_edge") + ";\n";
      text += table("cell_rise", cell.delay, cell.drive, scale) + table("cell_fall", cell.delay, cell.drive, scale);
      text += table("rise_transition", cell.slew, cell.slewDrive, scale) +
              table("fall_transition", cell.slew, cell.slewDrive, scale);
      text += "      }\n";
    }
    text += "    }\n  }\n";
  }
  return text + "}\n";
}

struct Export {
  std::string dir;
  std::map<std::string, std::string> pins;       // name -> SR HR slew
  std::vector<std::string> extra;                // extra timing lines
  std::string digest = "9c4ee1";

  std::string design() const {
    std::string text = "eco-design 1\ndesign tiny\ndigest " + digest + "\ndbu 1000\n";
    text += "die 0 0 12000 6000\ncore 540 540 11340 5940\nstart_area 20\nspent_area 0\nround 1\n";
    text += "set buffers BUFx2_* BUFx4_*\nset delay_cells HB1_*\nset vt R *_R L *_L\nset margin_setup 5\n"
            "set margin_hold 5\nset min_gain 0.5\nset area_allowance 0.2\nset area_reserve 0.005\n";
    for (const char* vt : {"R", "L"}) {
      text += std::string("master BUFx2_") + vt + " core 270 270\n";
      text += std::string("master BUFx4_") + vt + " core 378 270\n";
      text += std::string("master HB1_") + vt + " core 216 270\n";
      text += std::string("master AND2x2_") + vt + " core 324 270\n";
      text += std::string("master AND2x4_") + vt + " core 432 270\n";
      text += std::string("master DFFH_") + vt + " core 1080 270\n";
      text += std::string("master DFFL_") + vt + " core 1080 270\n";
    }
    for (int row = 0; row < 20; ++row)
      text += "row ROW_" + std::to_string(row) + " core 540 " + std::to_string(540 + row * 270) + " " +
              (row % 2 ? "MX" : "R0") + " 200 54\n";
    text += "site core 54 270\n";
    // launch and capture registers, logic between them
    const char* insts[] = {
        "r1 DFFH_R 1080 540 R0 placed dont_touch", "r2 DFFH_R 5400 540 R0 placed dont_touch",
        "r3 DFFH_R 1080 1620 R0 placed dont_touch", "r4 DFFH_R 2700 1620 R0 placed dont_touch",
        "r5 DFFH_R 1080 2700 R0 placed dont_touch", "r6 DFFH_R 2700 2700 R0 placed dont_touch",
        "r7 DFFL_R 8100 4320 R0 placed dont_touch", "g1 AND2x2_R 2700 540 R0 placed -",
        "g2 AND2x2_R 4050 540 R0 placed -", "b1 BUFx2_R 1080 4320 R0 placed -",
        "s1 AND2x2_R 9720 3780 R0 placed -", "s2 AND2x2_R 9720 4050 R0 placed -",
        "s3 AND2x2_R 9720 4590 R0 placed -", "s4 AND2x2_R 9720 4860 R0 placed -"};
    for (auto* inst : insts)
      text += std::string("inst ") + inst + "\n";
    text += "port clk input clk\nport in1 input in1\nport out1 output s\n";
    const char* nets[] = {"clk clock dont_touch", "in1 signal -", "na signal -", "nb signal -", "nc signal -",
                          "nh signal -", "ng signal -", "ns signal -", "s signal -", "q7 signal -"};
    for (auto* net : nets)
      text += std::string("net ") + net + "\n";
    const char* conns[] = {"clk /clk", "clk r1/CLK", "clk r2/CLK", "clk r3/CLK", "clk r4/CLK", "clk r5/CLK",
                           "clk r6/CLK", "clk r7/CLK", "in1 /in1", "in1 g1/B", "in1 g2/B", "na r1/QN",
                           "na g1/A", "nb g1/Y", "nb g2/A", "nc g2/Y", "nc r2/D", "nh r3/QN", "nh r4/D",
                           "ng r5/QN", "ng r6/D", "q7 r7/QN", "q7 b1/A", "q7 r7/D", "ns b1/Y", "ns s1/A",
                           "ns s2/A", "ns s3/A", "ns s4/A", "in1 s1/B", "in1 s2/B", "in1 s3/B", "in1 s4/B",
                           "s s1/Y", "s /out1"};
    for (auto* conn : conns)
      text += std::string("conn ") + conn + "\n";
    text += "blockage 10800 540 11340 1080 hard\n";
    text += "layer M2 2 h 36\nlayer M3 3 v 36\ngcell_x 0 6000 12000\ngcell_y 0 3000 6000\n";
    for (const char* layer : {"M2", "M3"})
      for (int x = 0; x < 2; ++x)
        for (int y = 0; y < 2; ++y)
          text += std::string("gcell ") + layer + " " + std::to_string(x) + " " + std::to_string(y) + " 80 20\n";
    return text + "end\n";
  }

  std::string timing(const std::string& corner) const {
    bool slow = corner == "slow";
    std::string text = "eco-timing 1\ndesign tiny\ndigest " + digest + "\nmode func\ncorner " + corner +
                       "\nrole " + corner + "\nliberty " + dir + "/" + corner + ".lib\nspef " + dir +
                       "/tiny.spef\nclock clk 400\n";
    // setup and hold slack per scenario: slow corner first, then fast
    struct Row {
      const char* pin;
      double setupSlow, holdSlow, setupFast, holdFast, slew;
    };
    const Row rows[] = {
        {"r1/QN", -20, 60, 100, 40, 20}, {"g1/A", -20, 60, 100, 40, 20}, {"g1/B", 150, 80, 200, 60, 20},
        {"g1/Y", -20, 60, 100, 40, 20},  {"g2/A", -20, 60, 100, 40, 20}, {"g2/B", 150, 80, 200, 60, 20},
        {"g2/Y", -20, 60, 100, 40, 20},  {"r2/D", -20, 60, 100, 40, 20}, {"/in1", 150, 60, 200, 40, 20},
        {"r3/QN", 200, 8, 250, -10, 20}, {"r4/D", 200, 8, 250, -10, 20}, {"r5/QN", 2, 6, 80, -8, 20},
        {"r6/D", 2, 6, 80, -8, 20},      {"r7/QN", 150, 60, 250, 40, 20}, {"b1/A", 150, 60, 250, 40, 20},
        {"r7/D", 150, 60, 250, 40, 20},  {"b1/Y", 150, 60, 250, 40, 70}, {"s1/A", 150, 60, 250, 40, 290},
        {"s2/A", 150, 60, 250, 40, 290}, {"s3/A", 150, 60, 250, 40, 290}, {"s4/A", 150, 60, 250, 40, 290},
        {"s1/B", 150, 60, 250, 40, 20},  {"s2/B", 150, 60, 250, 40, 20},  {"s3/B", 150, 60, 250, 40, 20},
        {"s4/B", 150, 60, 250, 40, 20},  {"s1/Y", 150, 60, 250, 40, 20},  {"/out1", 150, 60, 250, 40, 20}};
    for (auto& row : rows) {
      double setup = slow ? row.setupSlow : row.setupFast, hold = slow ? row.holdSlow : row.holdFast;
      char line[256];
      std::snprintf(line, sizeof line, "pin %s %.1f %.1f %.1f %.1f 100 100 %.1f %.1f\n", row.pin, setup, setup + 1,
                    hold, hold + 1, row.slew, row.slew);
      text += line;
    }
    text += "limit s1/A 300 inf inf inf inf\nlimit s2/A 300 inf inf inf inf\nlimit s3/A 300 inf inf inf inf\n"
            "limit s4/A 300 inf inf inf inf\nlimit b1/Y 300 12 30 4 inf\n";
    text += "endpoint r2/D both\nendpoint r4/D both\nendpoint r6/D both\nendpoint r7/D both\nendpoint /out1 both\n";
    for (auto& line : extra)
      text += line + "\n";
    return text + "end\n";
  }

  std::string spef() const {
    return "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"tiny\"\n*DIVIDER /\n*DELIMITER :\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n"
           "*R_UNIT 1 OHM\n\n*D_NET ns 6\n*CONN\n*I b1:Y O\n*I s1:A I\n*I s2:A I\n*I s3:A I\n*I s4:A I\n*CAP\n"
           "1 ns:1 4\n2 s1:A 0.5\n3 s2:A 0.5\n4 s3:A 0.5\n5 s4:A 0.5\n*RES\n1 b1:Y ns:1 300\n2 ns:1 s1:A 20\n"
           "3 ns:1 s2:A 20\n4 ns:1 s3:A 20\n5 ns:1 s4:A 20\n*END\n";
  }

  void write() const {
    mkdir(dir.c_str(), 0755);
    mkdir((dir + "/timing").c_str(), 0755);
    std::ofstream(dir + "/design.txt") << design();
    std::ofstream(dir + "/timing/func.slow.txt") << timing("slow");
    std::ofstream(dir + "/timing/func.fast.txt") << timing("fast");
    std::ofstream(dir + "/slow.lib") << liberty(1.0);
    std::ofstream(dir + "/fast.lib") << liberty(0.6);
    std::ofstream(dir + "/tiny.spef") << spef();
  }
};

struct Run {
  int status = -1;
  std::string stderrText, changes, report;
};

static Run run(const std::string& dir, const std::string& options = "") {
  Run result;
  std::string out = dir + "/changes.txt", report = dir + "/report.txt", errors = dir + "/stderr.txt";
  std::remove(out.c_str());
  std::remove(report.c_str());
  std::string command = std::string(ECO_ENGINE_BINARY) + " " + dir + " -out " + out + " -report " + report +
                        " -threads 2 " + options + " 2> " + errors;
  int status = std::system(command.c_str());
  result.status = WIFEXITED(status) ? WEXITSTATUS(status) : -1;
  result.stderrText = slurp(errors);
  result.changes = exists(out) ? slurp(out) : "";
  result.report = exists(report) ? slurp(report) : "";
  return result;
}

static bool hasLine(const std::string& text, const std::string& prefix) {
  for (auto& line : lines(text))
    if (line.compare(0, prefix.size(), prefix) == 0)
      return true;
  return false;
}

static std::string lineWith(const std::string& text, const std::string& prefix) {
  for (auto& line : lines(text))
    if (line.compare(0, prefix.size(), prefix) == 0)
      return line;
  return "";
}

// a bad export gives exit status 2, one error line naming the file and line, and no output
static void refused(const std::string& base, const std::string& name, std::function<void(Export&)> spoil,
                    const std::string& where) {
  Export bad;
  bad.dir = base + "/" + name;
  spoil(bad);
  Run result = run(bad.dir);
  auto errors = lines(result.stderrText);
  check(result.status == 2, name + ": exit status 2");
  check(errors.size() == 1 && errors[0].rfind("eco-engine: error: ", 0) == 0 &&
            errors[0].find(where) != std::string::npos,
        name + ": one error line at " + where + " (got '" + result.stderrText + "')");
  check(!exists(bad.dir + "/changes.txt") && !exists(bad.dir + "/report.txt"), name + ": no output written");
}

int main() {
  char pattern[] = "/tmp/eco_unit_flow_XXXXXX";
  std::string base = mkdtemp(pattern);

  Export good;
  good.dir = base + "/good";
  good.write();
  Run first = run(good.dir, "-log " + good.dir + "/engine.log");
  check(first.status == 0, "engine runs on a good export (" + first.stderrText + ")");
  auto list = lines(first.changes);
  check(list.size() >= 5 && list[0] == "eco-changes 1" && list[1] == "design tiny" && list[2] == "digest 9c4ee1" &&
            list[3] == "round 1",
        "change list header");
  check(!list.empty() && list.back().rfind("end ", 0) == 0, "change list ends with its count");
  auto report = lines(first.report);
  check(report.size() >= 4 && report[0] == "eco-report 1" && report[1] == "design tiny" && report[2] == "round 1" &&
            report.back() == "end",
        "report frame");
  check(hasLine(first.report, "summary "), "report summary");
  check(exists(good.dir + "/engine.log") && slurp(good.dir + "/engine.log").find("phase decide") != std::string::npos,
        "log has the phase times");

  // the fast-corner hold miss with setup room gets a delay cell on its own branch
  bool delayFound = false;
  for (auto& line : list)
    if (line.find(" delay eco_r1_") != std::string::npos && line.find(" nh ") != std::string::npos &&
        line.size() >= 4 && line.compare(line.size() - 4, 4, "r4/D") == 0)
      delayFound = true;
  check(delayFound, "delay cell on nh drives r4/D alone");
  check(!hasLine(first.report, "left hold func.fast r4/D"), "hold miss on r4/D cleared");

  // the miss without setup room stays, with its reason
  std::string guard = lineWith(first.report, "left hold func.fast r6/D");
  check(guard.size() > 0 && guard.substr(guard.size() - 11) == "setup_guard", "r6/D left as setup_guard: " + guard);

  // the slew violation behind the weak buffer is repaired
  check(!hasLine(first.report, "left slew"), "slew violation repaired");
  bool registerKept = true;
  for (auto& line : list) {
    if (line.find(" size r") != std::string::npos && line.find("DFFL_") != std::string::npos)
      registerKept = false;
    if (line.find(" size r7 ") != std::string::npos && line.find("DFFH_") != std::string::npos)
      registerKept = false;
  }
  check(registerKept, "a register swap keeps its clock edge (design-review R4)");
  for (auto& line : report)
    if (line.rfind("predict ", 0) == 0)
      check(line.find(" setup ") != std::string::npos || line.find(" hold ") != std::string::npos, "predict line kind");

  // The upsize of b1 speeds up s1, whose side input keeps the credited gain
  // at zero, so /out1 gets no predict line for setup. It must still be named
  // as reached, or the round's noise would count the edit's own effect.
  check(hasLine(first.changes, "e1 size b1 "), "b1 is resized first");
  for (const char* scenario : {"func.slow", "func.fast"}) {
    std::string name = scenario;
    check(!hasLine(first.report, "predict " + name + " /out1 setup"), name + ": /out1 setup has no predict line");
    check(hasLine(first.report, "reach " + name + " /out1 setup"), name + ": /out1 setup reached by b1's upsize");
    check(!hasLine(first.report, "reach " + name + " r6/D") && !hasLine(first.report, "predict " + name + " r6/D"),
          name + ": no edit reaches r6/D");
  }
  for (auto& line : report)
    if (line.rfind("reach ", 0) == 0)
      check(!hasLine(first.report, "predict " + line.substr(6) + " "), "reach line repeats no prediction: " + line);

  Run second = run(good.dir, "-log " + good.dir + "/engine.log");
  check(second.changes == first.changes && second.report == first.report, "same export gives the same list");

  Run decide = run(good.dir, "-decide_only");
  check(decide.status == 0 && hasLine(decide.changes, "end 0"), "decide_only writes no edit");
  check(hasLine(decide.report, "left hold func.fast r4/D") &&
            lineWith(decide.report, "left hold func.fast r4/D").find(" fixable") != std::string::npos,
        "decide_only gives fixable where an edit exists");

  // An 80 ps miss needs a chain of delay cells, and every cell of it is an
  // edit of its own: each number closes with exactly one line that is not a move.
  {
    Export chain;
    chain.dir = base + "/chain";
    chain.extra = {"pin r3/QN 200 201 -80 -79 100 100 20 20", "pin r4/D 200 201 -80 -79 100 100 20 20"};
    chain.write();
    Run result = run(chain.dir);
    auto edits = lines(result.changes);
    int cells = 0, expected = 1;
    bool open = false, ordered = edits.size() > 5;
    for (size_t i = 4; i + 1 < edits.size(); ++i) {
      std::string number = edits[i].substr(0, edits[i].find(' '));
      bool move = edits[i].find(" move ") != std::string::npos;
      if (edits[i].find(" delay ") != std::string::npos && edits[i].size() >= 4 &&
          edits[i].compare(edits[i].size() - 4, 4, "r4/D") == 0)
        ++cells;
      if (number != "e" + std::to_string(expected))
        ordered = false;
      open = move;
      if (!move)
        ++expected;
    }
    check(result.status == 0 && cells >= 2, "an 80 ps hold miss takes a chain of delay cells");
    check(ordered && !open && !edits.empty() && edits.back() == "end " + std::to_string(expected - 1),
          "each cell of a chain is an edit of its own");
  }

  // A limit record gives the limits that apply. An inf there is a check that
  // OpenSTA does not make, so the Liberty limits must not stand in for it.
  {
    Export limits;
    limits.dir = base + "/limits";
    limits.extra = {"limit g1/Y 300 inf inf inf inf", "limit s1/A inf inf inf inf inf", "limit s2/A inf inf inf inf inf",
                    "limit s3/A inf inf inf inf inf", "limit s4/A inf inf inf inf inf", "limit r3/QN 300 2.5 1.5 inf inf"};
    limits.write();
    Run result = run(limits.dir);
    check(result.status == 0, "engine runs with unchecked limits (" + result.stderrText + ")");
    check(!hasLine(result.report, "left cap func.slow g1/Y") && !hasLine(result.report, "left cap func.fast g1/Y"),
          "an inf load is no capacitance violation");
    check(!hasLine(result.report, "left slew"), "an inf slew limit is no slew violation");
    bool touched = false;
    for (auto& line : lines(result.changes))
      if (line.find(" ns ") != std::string::npos || line.find(" b1 ") != std::string::npos ||
          line.find(" g1 ") != std::string::npos)
        touched = true;
    check(!touched, "no edit for a limit that is not checked");
    std::string kept = lineWith(result.report, "left cap func.slow r3/QN");
    check(kept.find(" 1.500 ") != std::string::npos, "the export's own limit stands: " + kept);
  }

  refused(base, "digest", [](Export& bad) {
    bad.write();
    std::string timing = bad.timing("fast");
    timing.replace(timing.find("digest 9c4ee1"), 13, "digest 0bad00");
    std::ofstream(bad.dir + "/timing/func.fast.txt") << timing;
  }, "timing/func.fast.txt:3:");
  refused(base, "record", [](Export& bad) {
    bad.extra.push_back("pinn r2/D 1 1 1 1 1 1 1 1");
    bad.write();
  }, "func.fast.txt:");
  refused(base, "fields", [](Export& bad) {
    bad.write();
    std::string design = bad.design();
    design.replace(design.find("dbu 1000"), 8, "dbu 1000 7");
    std::ofstream(bad.dir + "/design.txt") << design;
  }, "design.txt:4:");
  refused(base, "cell", [](Export& bad) {
    bad.write();
    std::string text = liberty(0.6);
    text.replace(text.find("cell (AND2x2_R)"), 15, "cell (AND2x9_R)");
    std::ofstream(bad.dir + "/fast.lib") << text;
  }, "timing/func.fast.txt:7:");
  refused(base, "liberty", [](Export& bad) {
    bad.write();
    std::remove((bad.dir + "/slow.lib").c_str());
  }, "timing/func.slow.txt:7:");
  refused(base, "spef", [](Export& bad) {
    bad.write();
    std::remove((bad.dir + "/tiny.spef").c_str());
  }, "timing/func.fast.txt:8:");
  refused(base, "end", [](Export& bad) {
    bad.write();
    std::string design = bad.design();
    design.erase(design.rfind("end\n"));
    std::ofstream(bad.dir + "/design.txt") << design;
  }, "design.txt:");

  if (failures)
    std::printf("files kept in %s\n", base.c_str());
  else
    std::system(("rm -rf " + base).c_str());
  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
