#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "access.h"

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

static std::vector<std::string> lines(const std::string& text) {
  std::vector<std::string> out;
  std::stringstream in(text);
  std::string line;
  while (std::getline(in, line))
    out.push_back(line);
  return out;
}

static int shell(const std::string& command) {
  int status = std::system(command.c_str());
  return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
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

static const char* name(Contact contact) {
  return contact == Contact::kept ? "kept" : contact == Contact::lost ? "lost" : "unknown";
}

static void coverage() {
  check(covers({Rect{0, 0, 100, 100}}, {Rect{10, 10, 90, 90}}), "a box holds a piece inside it");
  check(covers({Rect{0, 0, 50, 100}, Rect{50, 0, 100, 100}}, {Rect{10, 10, 90, 90}}), "two abutting boxes hold it");
  check(!covers({Rect{0, 0, 50, 100}, Rect{51, 0, 100, 100}}, {Rect{10, 10, 90, 90}}), "a 1 DBU gap is uncovered");
  check(!covers({Rect{0, 0, 100, 89}}, {Rect{10, 10, 90, 90}}), "a 1 DBU strip on top is uncovered");
  check(covers({Rect{0, 0, 100, 100}}, {Rect{100, 10, 100, 90}}), "a piece of no area needs no cover");
  check(covers({}, {}), "no piece is covered");
  check(!covers({}, {Rect{0, 0, 1, 1}}), "nothing covers a piece");
}

// IHP SG13G2 at 1000 DBU per um: sg13g2_dfrbpq_1 is 12.96 um wide with CLK on
// Metal1 at x 6.45 to 6.99, y 1.52 to 1.84, and sg13g2_dfrbpq_2 is 13.44 um
// wide with CLK at x 6.365 to 6.99, y 1.335 to 1.935. A Via1 of the clock net
// sits on the old pin at (6.72, 1.68) in the master's frame.
struct IhpFlops {
  Design design;
  int one = 0, two = 0, shifted = 0, bare = 0;
  int clock = 0, other = 1;

  IhpFlops() {
    design.die = Rect{0, 0, 200000, 100000};
    design.access.present = true;
    design.access.layer[pinRole] = "Metal1";
    design.access.layer[cutRole] = "Via1";
    design.access.layer[routeRole] = "Metal2";
    design.access.spacing[pinRole] = 180;
    design.access.spacing[cutRole] = 220;
    design.access.spacing[routeRole] = 210;
    design.access.via[pinRole] = Rect{-105, -145, 105, 145};
    design.access.via[cutRole] = Rect{-95, -95, 95, 95};
    design.access.via[routeRole] = Rect{-100, -145, 100, 145};
    one = flop("sg13g2_dfrbpq_1", 12960, Rect{6450, 1520, 6990, 1840});
    two = flop("sg13g2_dfrbpq_2", 13440, Rect{6365, 1335, 6990, 1935});
    shifted = flop("flop_shifted_clock", 13440, Rect{7100, 1335, 7700, 1935});
    bare = flop("flop_without_clock", 13440, Rect{0, 0, 0, 0});
  }

  int flop(const std::string& master, long width, const Rect& clockPin) {
    design.masters.push_back(Master{master, "core", width, 3780});
    MasterShapes shapes;
    int d = shapes.addPin("D");
    shapes.shapes.push_back(CellShape{d, pinRole, Rect{300, 1000, 500, 2500}});
    if (clockPin.x1 > clockPin.x0) {
      int clk = shapes.addPin("CLK");
      shapes.shapes.push_back(CellShape{clk, pinRole, clockPin});
    }
    design.masterShapes.push_back(shapes);
    return int(design.masters.size()) - 1;
  }

  // a Via1 of the clock net centred at (x, y)
  void via(long x, long y, int net) {
    for (int role : {int(pinRole), int(cutRole), int(routeRole)}) {
      const Rect& box = design.access.via[role];
      design.keptShapes.push_back(KeptShape{net, role, Rect{x + box.x0, y + box.y0, x + box.x1, y + box.y1}});
    }
  }
};

static void clockContact() {
  const long x = 100000, y = 50000;

  IhpFlops plain;
  plain.via(x + 6720, y + 1680, plain.clock);
  KeptAccess access(plain.design);
  auto contact = [&](int to, long atX, const std::string& orient) {
    return access.pinContact(plain.clock, "CLK", plain.one, x, y, to, atX, y, orient);
  };
  check(contact(plain.two, x, "R0") == Contact::kept,
        std::string("covered: dfrbpq_2 holds the via at the same origin, ") + name(contact(plain.two, x, "R0")));
  check(contact(plain.one, x, "R0") == Contact::kept, "the same master keeps its own via");
  check(contact(plain.shifted, x, "R0") == Contact::lost,
        std::string("not covered: a clock pin elsewhere loses the via, ") + name(contact(plain.shifted, x, "R0")));
  check(contact(plain.bare, x, "R0") == Contact::lost, "a master without a CLK shape loses the via");
  check(contact(plain.two, x + 480, "R0") == Contact::lost, "moved one site right: the via is off the pin");
  check(contact(plain.two, x - 480, "R0") == Contact::lost, "moved one site left: the via is off the pin");
  check(access.pinContact(plain.other, "CLK", plain.one, x, y, plain.two, x + 480, y, "R0") == Contact::unknown,
        "a net without kept shapes gives no contact");
  check(access.pinContact(plain.clock, "CLK", plain.bare, x, y, plain.two, x, y, "R0") == Contact::unknown,
        "an old master without a CLK shape gives no contact");

  // Flipped in x, the wider master keeps the pin only with its right edge in
  // place: at the same lower left corner the pin moves 0.48 um right.
  IhpFlops flipped;
  flipped.via(x + 12960 - 6720, y + 1680, flipped.clock);
  KeptAccess mirrored(flipped.design);
  check(mirrored.pinContact(flipped.clock, "CLK", flipped.one, x, y, flipped.two, x - 480, y, "MY") == Contact::kept,
        "MY: dfrbpq_2 with the right edge kept holds the via");
  check(mirrored.pinContact(flipped.clock, "CLK", flipped.one, x, y, flipped.two, x, y, "MY") == Contact::lost,
        "MY: dfrbpq_2 at the same lower left corner loses the via");

  // via far from the pin: the wires land elsewhere, so no contact is known
  IhpFlops far;
  far.via(x + 20000, y + 1680, far.clock);
  KeptAccess away(far.design);
  check(away.pinContact(far.clock, "CLK", far.one, x, y, far.shifted, x, y, "R0") == Contact::unknown,
        "a via off the old pin is no contact");

  // A Metal1 wire that enters the pin from the left only needs its part on
  // the old pin covered.
  std::vector<CellShape> before{CellShape{0, pinRole, Rect{6450, 1520, 6990, 1840}}};
  std::vector<CellShape> after{CellShape{0, pinRole, Rect{6365, 1335, 6990, 1935}}};
  std::vector<KeptShape> wire{KeptShape{0, pinRole, Rect{6000, 1600, 6700, 1760}}};
  check(pinContact(wire, before, after) == Contact::kept, "a wire end: only its part on the old pin counts");
  std::vector<CellShape> narrow{CellShape{0, pinRole, Rect{6500, 1335, 6990, 1935}}};
  check(pinContact(wire, before, narrow) == Contact::lost, "a wire end partly off the new pin is lost");

  // a cut lands on the pin layer under it
  std::vector<KeptShape> cut{KeptShape{0, cutRole, Rect{6625, 1585, 6815, 1775}}};
  check(pinContact(cut, before, after) == Contact::kept, "a cut on both pins");
  std::vector<CellShape> lowered{CellShape{0, pinRole, Rect{6365, 1335, 6990, 1700}}};
  check(pinContact(cut, before, lowered) == Contact::lost, "a cut partly off the new pin is lost");
  std::vector<KeptShape> route{KeptShape{0, routeRole, Rect{6620, 1535, 6820, 1825}}};
  check(pinContact(route, before, lowered) == Contact::unknown, "a Metal2 pad does not touch a Metal1 pin");
}

// The engine on a copy of access_kept_wire/clear. FFa (DFFHQNx1_L, 1080 DBU,
// at 2760 1680) launches the path FFa -> U1 -> FFz/D, 20 ps short, and with
// BUFx4_L barred the only edit left is FFa to DFFHQNx2_L, one site wider and
// 10 ps faster from CLK at this load (7 ps at the fast corner). A via of clk
// sits on FFa/CLK.
struct Variant {
  std::string name;
  std::string orient = "R0";
  std::string clockPin = "180 54 198 216";   // DFFHQNx2_L/CLK, R0 frame
  std::string clockCap = "0.8";
  std::string u1Status = "placed";
  bool via = true;
  bool hold = false;   // FFa starts as DFFHQNx2_L and FFz/D misses hold by 3 ps with no delay cell to fix it
};

static std::string flopCell(const std::string& library, const std::string& clockCap) {
  std::string text = slurp(library);
  size_t start = text.find("  cell (DFFHQNx1_L) {");
  size_t end = text.find("\n  }\n", start);
  if (start == std::string::npos || end == std::string::npos)
    return "";
  std::string cell = text.substr(start, end + 5 - start);
  auto replace = [&](const std::string& from, const std::string& to) {
    int count = 0;
    for (size_t at = cell.find(from); at != std::string::npos; at = cell.find(from, at + to.size()), ++count)
      cell.replace(at, from.size(), to);
    return count;
  };
  replace("DFFHQNx1_L", "DFFHQNx2_L");
  replace("area : 0.2916;", "area : 0.30618;");
  // the slow and the fast table of CLK to QN
  if (replace("\"40, 190\"", "\"30, 110\"") + replace("\"28, 133\"", "\"21, 77\"") == 0)
    return "";
  size_t clock = cell.find("pin (CLK)");
  size_t cap = cell.find("capacitance : 0.8;", clock);
  if (clock == std::string::npos || cap == std::string::npos)
    return "";
  cell.replace(cap, 18, "capacitance : " + clockCap + ";");
  size_t last = text.rfind('}');
  return text.substr(0, last) + cell + "}\n";
}

struct Run {
  int status = -1;
  std::string changes, report, dir;
};

static Run engine(const std::string& base, const Variant& variant) {
  Run run;
  run.dir = base + "/" + variant.name;
  std::string from = std::string(ECO_CASES) + "/access_kept_wire/clear";
  std::string libraries = std::string(ECO_CASES) + "/liberty";
  shell("mkdir -p " + run.dir + "/timing");

  // the via sits on the clock pin of the exported master
  long width = 1080, centre = 189;
  if (variant.hold) {
    long x0 = 0, y0 = 0, x1 = 0;
    std::stringstream fields(variant.clockPin);
    fields >> x0 >> y0 >> x1;
    width = 1134;
    centre = (x0 + x1) / 2;
  }
  long clockX = variant.orient == "MY" ? 2760 + width - centre : 2760 + centre;
  std::string via = "kept_shape clk pin " + std::to_string(clockX - 9) + " 1806 " + std::to_string(clockX + 9) +
                    " 1824\nkept_shape clk cut " + std::to_string(clockX - 9) + " 1806 " +
                    std::to_string(clockX + 9) + " 1824\nkept_shape clk route " + std::to_string(clockX - 18) +
                    " 1806 " + std::to_string(clockX + 18) + " 1824\n";
  std::string text;
  for (auto& line : lines(slurp(from + "/design.txt"))) {
    if (line.rfind("set dont_use ", 0) == 0)
      line = variant.hold ? "set dont_use BUF* HB*" : "set dont_use BUFx4_R BUFx4_L";
    if (line.rfind("inst FFa ", 0) == 0)
      line = std::string("inst FFa ") + (variant.hold ? "DFFHQNx2_L" : "DFFHQNx1_L") + " 2760 1680 " + variant.orient +
             " placed dont_touch";
    if (line.rfind("inst U1 ", 0) == 0)
      line = "inst U1 BUFx2_L " + std::string(variant.hold ? "3894" : "3840") + " 1680 R0 " + variant.u1Status + " -";
    if (line == "end" && variant.via)
      text += via;
    text += line + "\n";
    if (line.rfind("master DFFHQNx1_L ", 0) == 0)
      text += "master DFFHQNx2_L core 1134 270\n";
    if (line.rfind("master_shape DFFHQNx1_L QN ", 0) == 0)
      text += "master_shape DFFHQNx2_L CLK pin " + variant.clockPin +
              "\nmaster_shape DFFHQNx2_L D pin 72 54 90 216\nmaster_shape DFFHQNx2_L QN pin 1044 54 1062 216\n";
  }
  std::ofstream(run.dir + "/design.txt") << text;

  for (const char* corner : {"slow", "fast"}) {
    std::string library = run.dir + "/" + corner + "_l.lib";
    std::string libraryText = flopCell(libraries + "/" + corner + "_l.lib", variant.clockCap);
    check(!libraryText.empty(), variant.name + ": DFFHQNx2_L made from the " + corner + " library");
    std::ofstream(library) << libraryText;
    std::string timing;
    for (auto& line : lines(slurp(from + "/timing/func." + corner + ".txt"))) {
      if (line.rfind("liberty ", 0) == 0)
        line = line.find("_l.lib") != std::string::npos ? "liberty " + library
                                                        : "liberty " + libraries + "/" + corner + "_r.lib";
      else if (line.rfind("spef ", 0) == 0)
        line = "spef " + from + "/" + line.substr(5);
      for (const char* pin : {"FFa/QN ", "U1/A ", "U1/Y ", "FFz/D "})
        if (variant.hold && line.rfind(std::string("pin ") + pin, 0) == 0) {
          std::vector<std::string> fields;
          std::stringstream split(line);
          for (std::string field; split >> field;)
            fields.push_back(field);
          fields[2] = fields[3] = "60.00";
          fields[4] = fields[5] = "-3.00";
          line.clear();
          for (auto& field : fields)
            line += (line.empty() ? "" : " ") + field;
        }
      timing += line + "\n";
    }
    std::ofstream(run.dir + "/timing/func." + std::string(corner) + ".txt") << timing;
  }

  std::string changes = run.dir + "/changes.txt", report = run.dir + "/report.txt";
  run.status = shell(std::string(ECO_ENGINE_BINARY) + " " + run.dir + " -out " + changes + " -report " + report +
                     " -log " + run.dir + "/engine.log 2> " + run.dir + "/stderr.txt");
  run.changes = slurp(changes);
  run.report = slurp(report);
  return run;
}

static std::string reason(const Run& run) {
  std::string line = lineWith(run.report, "left setup func.slow FFz/D");
  return line.empty() ? "(fixed)" : line.substr(line.rfind(' ') + 1);
}

static void engineRuns(const std::string& base) {
  Run covered = engine(base, Variant{"covered"});
  check(covered.status == 0 && hasLine(covered.changes, " size FFa DFFHQNx2_L"),
        "covered: FFa grows to DFFHQNx2_L (" + covered.changes + ")");
  check(!hasLine(covered.changes, " move FFa "), "covered: FFa keeps its origin");
  check(hasLine(covered.changes, " move U1 3894 1680 R0"), "covered: U1 makes room on the right");

  Variant shiftedPin{"uncovered"};
  shiftedPin.clockPin = "234 54 252 216";
  Run uncovered = engine(base, shiftedPin);
  check(uncovered.status == 0 && !hasLine(uncovered.changes, " size FFa "),
        "uncovered: a clock pin off the via refuses FFa (" + uncovered.changes + ")");
  check(reason(uncovered) == "dont_touch", "uncovered: FFz/D left with dont_touch, not " + reason(uncovered));

  Variant fixedNeighbour{"moved"};
  fixedNeighbour.u1Status = "fixed";
  Run moved = engine(base, fixedNeighbour);
  check(moved.status == 0 && !hasLine(moved.changes, " size FFa "),
        "moved: FFa could only grow to the left, off the via (" + moved.changes + ")");
  check(reason(moved) == "dont_touch", "moved: FFz/D left with dont_touch, not " + reason(moved));

  Variant mirrored{"flipped"};
  mirrored.orient = "MY";
  Run flipped = engine(base, mirrored);
  check(flipped.status == 0 && hasLine(flipped.changes, " move FFa 2706 1680 MY") &&
            hasLine(flipped.changes, " size FFa DFFHQNx2_L"),
        "flipped: FFa in MY grows to the left, keeping CLK under the via (" + flipped.changes + ")");

  Variant heavier{"cap"};
  heavier.clockCap = "0.816";
  Run cap = engine(base, heavier);
  check(cap.status == 0 && !hasLine(cap.changes, " size FFa "), "cap: 2% more clock pin load refuses FFa");
  check(reason(cap) == "dont_touch", "cap: FFz/D left with dont_touch, not " + reason(cap));

  // a smaller register for hold keeps the corner at its master's origin
  Variant slower{"hold"};
  slower.hold = true;
  Run hold = engine(base, slower);
  check(hold.status == 0 && hasLine(hold.changes, " size FFa DFFHQNx1_L") && !hasLine(hold.changes, " move FFa "),
        "hold: FFa shrinks to DFFHQNx1_L in place (" + hold.changes + ")");
  check(!hasLine(hold.report, "left hold"), "hold: the miss is fixed (" + hold.report + ")");
  Variant slowerFlipped{"hold_flipped"};
  slowerFlipped.hold = true;
  slowerFlipped.orient = "MY";
  Run holdFlipped = engine(base, slowerFlipped);
  check(holdFlipped.status == 0 && hasLine(holdFlipped.changes, " move FFa 2814 1680 MY") &&
            hasLine(holdFlipped.changes, " size FFa DFFHQNx1_L"),
        "hold_flipped: FFa in MY shrinks toward its right edge (" + holdFlipped.changes + ")");
  Variant slowerShifted{"hold_uncovered"};
  slowerShifted.hold = true;
  slowerShifted.clockPin = "234 54 252 216";
  Run holdShifted = engine(base, slowerShifted);
  check(holdShifted.status == 0 && !hasLine(holdShifted.changes, " size FFa "),
        "hold_uncovered: the via on DFFHQNx2_L's pin is off DFFHQNx1_L's (" + holdShifted.changes + ")");
  std::string left = lineWith(holdShifted.report, "left hold func.fast FFz/D");
  check(!left.empty() && left.substr(left.rfind(' ') + 1) == "dont_touch", "hold_uncovered: left with dont_touch: " + left);

  Variant bare{"no_via"};
  bare.via = false;
  Run noVia = engine(base, bare);
  check(noVia.status == 0 && !hasLine(noVia.changes, " size FFa "),
        "no_via: without clock wires on the pin only a Vt swap is allowed (" + noVia.changes + ")");
}

int main() {
  char pattern[] = "/tmp/eco_unit_register_XXXXXX";
  std::string base = mkdtemp(pattern);

  coverage();
  clockContact();
  engineRuns(base);

  if (failures)
    std::printf("files kept in %s\n", base.c_str());
  else
    shell("rm -rf " + base);
  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
