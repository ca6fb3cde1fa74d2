#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <fstream>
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

static std::vector<std::string> lines(const std::string& text) {
  std::vector<std::string> out;
  std::stringstream in(text);
  std::string line;
  while (std::getline(in, line))
    out.push_back(line);
  return out;
}

static std::vector<std::string> fields(const std::string& line) {
  std::vector<std::string> out;
  std::stringstream in(line);
  for (std::string field; in >> field;)
    out.push_back(field);
  return out;
}

static int shell(const std::string& command) {
  int status = std::system(command.c_str());
  return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
}

static std::vector<std::string> linesStarting(const std::string& text, const std::string& head) {
  std::vector<std::string> out;
  for (auto& line : lines(text))
    if (line.rfind(head, 0) == 0)
      out.push_back(line);
  return out;
}

static std::string lastLine(const std::string& text) {
  std::vector<std::string> all = lines(text);
  return all.empty() ? "" : all.back();
}

struct Run {
  std::string name;
  int status = -1;
  std::string changes, report, explain, errors;
};

// the export of the no_vt case with its Liberty and SPEF paths made absolute,
// and its vt setting replaced when vt is not empty
static Run engine(const std::string& base, const std::string& name, const std::string& from, const std::string& vt) {
  Run run;
  run.name = name;
  std::string dir = base + "/" + name;
  std::string source = std::string(ECO_CASES) + "/no_vt/" + from;
  shell("mkdir -p " + dir + "/timing");

  std::string design;
  for (auto& line : lines(slurp(source + "/design.txt"))) {
    if (!vt.empty() && line.rfind("set vt ", 0) == 0)
      line = "set vt " + vt;
    design += line + "\n";
  }
  std::ofstream(dir + "/design.txt") << design;
  for (const char* corner : {"slow", "fast"}) {
    std::string timing;
    for (auto& line : lines(slurp(source + "/timing/func." + corner + ".txt"))) {
      std::vector<std::string> record = fields(line);
      if (record.size() == 2 && (record[0] == "liberty" || record[0] == "spef") && record[1][0] != '/')
        line = record[0] + " " + source + "/" + record[1];
      timing += line + "\n";
    }
    std::ofstream(dir + "/timing/func." + std::string(corner) + ".txt") << timing;
  }

  run.status = shell(std::string(ECO_ENGINE_BINARY) + " " + dir + " -out " + dir + "/changes.txt -report " + dir +
                     "/report.txt -explain " + dir + "/explain.txt -log " + dir + "/engine.log 2> " + dir +
                     "/stderr.txt");
  run.changes = slurp(dir + "/changes.txt");
  run.report = slurp(dir + "/report.txt");
  run.explain = slurp(dir + "/explain.txt");
  run.errors = slurp(dir + "/stderr.txt");
  return run;
}

static void completes(const Run& run) {
  check(run.status == 0 && run.errors.empty(), run.name + ": the engine exits with 0 and no error (status " +
                                                   std::to_string(run.status) + ", " + run.errors + ")");
  size_t edits = 0;
  for (auto& line : lines(run.changes))
    if (line.size() > 1 && line[0] == 'e' && line[1] >= '0' && line[1] <= '9' && line.find(" move ") == std::string::npos)
      ++edits;
  check(lastLine(run.changes) == "end " + std::to_string(edits),
        run.name + ": the change list ends with its count (" + lastLine(run.changes) + ")");
  check(lastLine(run.report) == "end", run.name + ": the report is complete");
  check(lastLine(run.explain) == "end", run.name + ": the explain log is complete");
}

static void noVtSwap(const Run& run) {
  std::vector<std::string> swaps = linesStarting(run.explain, "offer vt ");
  check(swaps.empty(), run.name + ": no Vt swap is offered (" + (swaps.empty() ? "" : swaps[0]) + ")");
  std::vector<std::string> stages = linesStarting(run.explain, "stage ");
  check(!stages.empty(), run.name + ": the explain log walks the path");
  for (auto& stage : stages) {
    std::vector<std::string> record = fields(stage);
    check(record.size() > 4 && record[3] == "vt" && record[4] == "0", run.name + ": every stage in Vt group 0: " + stage);
  }
}

// the reason of FFz/D in the report, and the same in the explain log
static void leftWith(const Run& run, const std::string& reason) {
  std::vector<std::string> left = linesStarting(run.report, "left setup func.slow FFz/D ");
  std::string given = left.size() == 1 ? fields(left[0]).back() : "(" + std::to_string(left.size()) + " lines)";
  check(given == reason, run.name + ": FFz/D is left with " + reason + ", not " + given);
  std::vector<std::string> result = linesStarting(run.explain, "result FFz/D ");
  std::string explained = result.size() == 1 ? fields(result[0]).back() : "(" + std::to_string(result.size()) + " lines)";
  check(explained == given, run.name + ": the explain log gives the report's reason, not " + explained);
}

int main() {
  char pattern[] = "/tmp/eco_unit_no_vt_XXXXXX";
  std::string base = mkdtemp(pattern);

  // BUFx3_L shares the footprint of BUFx2_L with the same Liberty area, as
  // sg13g2_and3_2 does that of sg13g2_and3_1
  Run same = engine(base, "same_area", "same_area", "");
  completes(same);
  noVtSwap(same);
  leftWith(same, "best_size");

  Run larger = engine(base, "larger_area", "larger_area", "");
  completes(larger);
  noVtSwap(larger);
  check(!linesStarting(larger.explain, "offer upsize U1 BUFx2_L BUFx3_L good").empty(),
        "larger_area: BUFx3_L is offered as a size (" + larger.explain + ")");
  check(!linesStarting(larger.changes, "e1 size U1 BUFx3_L").empty(), "larger_area: U1 takes BUFx3_L");
  leftWith(larger, "best_size");

  // control: with BUFx2_L in a slower group of its own, BUFx3_L is a faster
  // Vt of the same footprint and must show as a Vt swap
  Run split = engine(base, "two_groups", "larger_area", "slow BUFx2_L fast *");
  completes(split);
  check(!linesStarting(split.explain, "offer vt U1 BUFx2_L BUFx3_L").empty(),
        "two_groups: BUFx3_L is offered as a Vt swap (" + split.explain + ")");

  if (failures)
    std::printf("files kept in %s\n", base.c_str());
  else
    shell("rm -rf " + base);
  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
