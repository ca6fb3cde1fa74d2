#include "access.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <unordered_map>

#include "input.h"

namespace eco {

bool knownOrient(const std::string& orient) {
  return orient == "R0" || orient == "MX" || orient == "MY" || orient == "R180" || orient == "N" || orient == "FS" ||
         orient == "FN" || orient == "S";
}

bool placeBox(const Rect& box, long width, long height, long x, long y, const std::string& orient, Rect& out) {
  bool mirrorX = false, mirrorY = false;   // about the x axis, about the y axis
  if (orient == "R0" || orient == "N") {
  } else if (orient == "MX" || orient == "FS") {
    mirrorX = true;
  } else if (orient == "MY" || orient == "FN") {
    mirrorY = true;
  } else if (orient == "R180" || orient == "S") {
    mirrorX = mirrorY = true;
  } else {
    return false;
  }
  out.x0 = mirrorY ? x + width - box.x1 : x + box.x0;
  out.x1 = mirrorY ? x + width - box.x0 : x + box.x1;
  out.y0 = mirrorX ? y + height - box.y1 : y + box.y0;
  out.y1 = mirrorX ? y + height - box.y0 : y + box.y1;
  return true;
}

bool widenedOverlap(const Rect& own, long spacing, const Rect& other) {
  return std::max(own.x0 - spacing, other.x0) < std::min(own.x1 + spacing, other.x1) &&
         std::max(own.y0 - spacing, other.y0) < std::min(own.y1 + spacing, other.y1);
}

bool candidateBox(const Rect& pinRect, const Rect& viaBox, Rect& out) {
  out = Rect{pinRect.x0 - viaBox.x0, pinRect.y0 - viaBox.y0, pinRect.x1 - viaBox.x1, pinRect.y1 - viaBox.y1};
  return out.x0 <= out.x1 && out.y0 <= out.y1;
}

Rect blockedBox(const Rect& shape, const Rect& viaBox, long spacing) {
  if (shape.x0 >= shape.x1 || shape.y0 >= shape.y1)
    return Rect{0, 0, 0, 0};
  return Rect{shape.x0 - viaBox.x1 - spacing, shape.y0 - viaBox.y1 - spacing, shape.x1 - viaBox.x0 + spacing,
              shape.y1 - viaBox.y0 + spacing};
}

bool meets(const Rect& closed, const Rect& open) {
  return open.x0 < open.x1 && open.y0 < open.y1 && open.x0 < closed.x1 && closed.x0 < open.x1 &&
         open.y0 < closed.y1 && closed.y0 < open.y1;
}

// Each open box cuts a closed box into up to four closed pieces that keep
// the open box's edges, since a via centre exactly there is still clear.
bool anyLeft(std::vector<Rect> closed, const std::vector<Rect>& open) {
  std::vector<Rect> next;
  for (const Rect& cut : open) {
    next.clear();
    for (const Rect& piece : closed) {
      if (!meets(piece, cut)) {
        next.push_back(piece);
        continue;
      }
      if (piece.x0 <= cut.x0)
        next.push_back(Rect{piece.x0, piece.y0, cut.x0, piece.y1});
      if (cut.x1 <= piece.x1)
        next.push_back(Rect{cut.x1, piece.y0, piece.x1, piece.y1});
      long x0 = std::max(piece.x0, cut.x0), x1 = std::min(piece.x1, cut.x1);
      if (piece.y0 <= cut.y0)
        next.push_back(Rect{x0, piece.y0, x1, cut.y0});
      if (cut.y1 <= piece.y1)
        next.push_back(Rect{x0, cut.y1, x1, piece.y1});
    }
    closed.swap(next);
    if (closed.empty())
      return false;
  }
  return !closed.empty();
}

bool covers(const std::vector<Rect>& boxes, std::vector<Rect> pieces) {
  std::vector<Rect> next;
  for (const Rect& cut : boxes) {
    next.clear();
    for (const Rect& piece : pieces) {
      if (std::max(piece.x0, cut.x0) >= std::min(piece.x1, cut.x1) ||
          std::max(piece.y0, cut.y0) >= std::min(piece.y1, cut.y1)) {
        next.push_back(piece);
        continue;
      }
      if (piece.x0 < cut.x0)
        next.push_back(Rect{piece.x0, piece.y0, cut.x0, piece.y1});
      if (cut.x1 < piece.x1)
        next.push_back(Rect{cut.x1, piece.y0, piece.x1, piece.y1});
      long x0 = std::max(piece.x0, cut.x0), x1 = std::min(piece.x1, cut.x1);
      if (piece.y0 < cut.y0)
        next.push_back(Rect{x0, piece.y0, x1, cut.y0});
      if (cut.y1 < piece.y1)
        next.push_back(Rect{x0, cut.y1, x1, piece.y1});
    }
    pieces.swap(next);
    if (pieces.empty())
      return true;
  }
  for (const Rect& piece : pieces)
    if (piece.x0 < piece.x1 && piece.y0 < piece.y1)
      return false;
  return true;
}

Contact pinContact(const std::vector<KeptShape>& wires, const std::vector<CellShape>& before,
                   const std::vector<CellShape>& after) {
  bool touched = false;
  std::vector<Rect> pieces, cover;
  for (const KeptShape& wire : wires) {
    for (int layer : {wire.role, wire.role == cutRole ? int(pinRole) : -1}) {
      if (layer < 0)
        continue;
      pieces.clear();
      for (const CellShape& shape : before) {
        if (shape.role != layer)
          continue;
        Rect part{std::max(wire.box.x0, shape.box.x0), std::max(wire.box.y0, shape.box.y0),
                  std::min(wire.box.x1, shape.box.x1), std::min(wire.box.y1, shape.box.y1)};
        if (part.x0 < part.x1 && part.y0 < part.y1)
          pieces.push_back(part);
      }
      if (pieces.empty())
        continue;
      touched = true;
      cover.clear();
      for (const CellShape& shape : after)
        if (shape.role == layer)
          cover.push_back(shape.box);
      if (!covers(cover, pieces))
        return Contact::lost;
    }
  }
  return touched ? Contact::kept : Contact::unknown;
}

CellFindings analyseCell(const AccessRules& rules, const PlacedCell& cell, const std::vector<Foreign>& foreign,
                         bool firstOnly) {
  CellFindings out;
  const MasterShapes& master = *cell.shapes;
  std::vector<Rect> placed(master.shapes.size());
  for (size_t i = 0; i < placed.size(); ++i)
    if (!placeBox(master.shapes[i].box, cell.width, cell.height, cell.x, cell.y, cell.orient, placed[i])) {
      out.placed = false;
      return out;
    }
  auto netOf = [&](int pin) { return pin >= 0 && size_t(pin) < cell.pinNets.size() ? cell.pinNets[size_t(pin)] : unconnected; };
  auto own = [&](int pin, const Foreign& shape) { return netOf(pin) >= 0 && netOf(pin) == shape.net; };

  // overlap
  for (size_t i = 0; i < placed.size(); ++i) {
    const CellShape& shape = master.shapes[i];
    for (size_t f = 0; f < foreign.size(); ++f) {
      const Foreign& other = foreign[f];
      if (other.role != shape.role || own(shape.pin, other))
        continue;
      if (!widenedOverlap(placed[i], rules.spacing[shape.role], other.box))
        continue;
      out.overlaps.push_back({shape.pin, int(f)});
      if (firstOnly && other.dontTouch)
        return out;
    }
  }

  // access points
  std::vector<Rect> candidates, routeShapes, blocked;
  for (size_t pin = 0; pin < master.pins.size(); ++pin) {
    if (netOf(int(pin)) == unconnected)
      continue;
    candidates.clear();
    routeShapes.clear();
    for (size_t i = 0; i < placed.size(); ++i) {
      if (master.shapes[i].pin != int(pin))
        continue;
      Rect centres;
      if (master.shapes[i].role == pinRole && candidateBox(placed[i], rules.via[pinRole], centres))
        candidates.push_back(centres);
      if (master.shapes[i].role == routeRole)
        routeShapes.push_back(placed[i]);
    }
    if (candidates.empty())
      continue;

    bool reached = false;
    for (const Rect& route : routeShapes) {
      bool hit = false;
      for (const Foreign& other : foreign)
        if (other.role == routeRole && other.dontTouch && !own(int(pin), other) &&
            widenedOverlap(route, rules.spacing[routeRole], other.box))
          hit = true;
      reached = reached || !hit;
    }
    if (reached && firstOnly)
      continue;

    blocked.clear();
    for (size_t f = 0; f < foreign.size(); ++f) {
      const Foreign& other = foreign[f];
      if (own(int(pin), other))
        continue;
      Rect centres = blockedBox(other.box, rules.via[other.role], rules.spacing[other.role]);
      bool touches = false;
      for (const Rect& candidate : candidates)
        touches = touches || meets(candidate, centres);
      if (!touches)
        continue;
      if (!firstOnly)
        out.blocks.push_back({int(pin), int(f)});
      if (other.dontTouch)
        blocked.push_back(centres);
    }
    if (!reached && !blocked.empty() && !anyLeft(candidates, blocked)) {
      out.closed.push_back(int(pin));
      if (firstOnly)
        return out;
    }
  }
  return out;
}

void ShapeGrid::build(const std::vector<Rect>& boxes, long side) {
  boxes_ = boxes;
  bins_.clear();
  if (boxes_.empty())
    return;
  Rect bounds = boxes_[0];
  for (const Rect& box : boxes_) {
    bounds.x0 = std::min(bounds.x0, box.x0);
    bounds.y0 = std::min(bounds.y0, box.y0);
    bounds.x1 = std::max(bounds.x1, box.x1);
    bounds.y1 = std::max(bounds.y1, box.y1);
  }
  // at most about a million bins
  double extent = double(bounds.x1 - bounds.x0 + 1) * double(bounds.y1 - bounds.y0 + 1);
  side_ = std::max({1L, side, long(std::ceil(std::sqrt(extent / 1e6)))});
  x0_ = bounds.x0;
  y0_ = bounds.y0;
  columns_ = (bounds.x1 - bounds.x0) / side_ + 1;
  rows_ = (bounds.y1 - bounds.y0) / side_ + 1;
  bins_.assign(size_t(columns_ * rows_), {});
  for (size_t i = 0; i < boxes_.size(); ++i) {
    const Rect& box = boxes_[i];
    for (long row = (box.y0 - y0_) / side_; row <= (box.y1 - y0_) / side_; ++row)
      for (long column = (box.x0 - x0_) / side_; column <= (box.x1 - x0_) / side_; ++column)
        bins_[size_t(row * columns_ + column)].push_back(int(i));
  }
}

void ShapeGrid::find(const Rect& area, std::vector<int>& out) const {
  out.clear();
  if (bins_.empty())
    return;
  long column0 = std::max(0L, (area.x0 - x0_) / side_), column1 = std::min(columns_ - 1, (area.x1 - x0_) / side_);
  long row0 = std::max(0L, (area.y0 - y0_) / side_), row1 = std::min(rows_ - 1, (area.y1 - y0_) / side_);
  if (area.x1 < x0_ || area.y1 < y0_)
    return;
  for (long row = row0; row <= row1; ++row)
    for (long column = column0; column <= column1; ++column)
      for (int i : bins_[size_t(row * columns_ + column)]) {
        const Rect& box = boxes_[size_t(i)];
        if (box.x0 <= area.x1 && area.x0 <= box.x1 && box.y0 <= area.y1 && area.y0 <= box.y1)
          out.push_back(i);
      }
  std::sort(out.begin(), out.end());
  out.erase(std::unique(out.begin(), out.end()), out.end());
}

namespace {

// how far from a cell shape a foreign shape can still matter
long reachOf(const AccessRules& rules) {
  long reach = 0;
  for (int role = 0; role < 3; ++role) {
    const Rect& via = rules.via[role];
    long extent = std::max({std::labs(via.x0), std::labs(via.x1), std::labs(via.y0), std::labs(via.y1)});
    reach = std::max(reach, rules.spacing[role] + 2 * extent);
  }
  return reach + 1;
}

bool placedBounds(const MasterShapes& shapes, long width, long height, long x, long y, const std::string& orient,
                  long margin, Rect& area) {
  bool first = true;
  for (const CellShape& shape : shapes.shapes) {
    Rect box;
    if (!placeBox(shape.box, width, height, x, y, orient, box))
      return false;
    if (first)
      area = box;
    area.x0 = std::min(area.x0, box.x0);
    area.y0 = std::min(area.y0, box.y0);
    area.x1 = std::max(area.x1, box.x1);
    area.y1 = std::max(area.y1, box.y1);
    first = false;
  }
  if (first)
    return false;
  area = Rect{area.x0 - margin, area.y0 - margin, area.x1 + margin, area.y1 + margin};
  return true;
}

}

KeptAccess::KeptAccess(const Design& design) : design_(design) {
  active_ = design.access.present;
  if (!active_)
    return;
  margin_ = reachOf(design.access);
  std::vector<Rect> boxes;
  boxes.reserve(design.keptShapes.size());
  for (const KeptShape& shape : design.keptShapes)
    boxes.push_back(shape.box);
  // about four shapes a bin where they spread evenly, and never finer than the reach
  Rect span{design.die.x0, design.die.y0, design.die.x1, design.die.y1};
  double extent = double(std::max(1L, span.x1 - span.x0)) * double(std::max(1L, span.y1 - span.y0));
  long side = long(std::sqrt(4 * extent / double(std::max<size_t>(1, boxes.size()))));
  grid_.build(boxes, std::max(side, 4 * margin_));
  for (size_t i = 0; i < design.keptShapes.size(); ++i)
    byNet_[design.keptShapes[i].net].push_back(int(i));
}

namespace {

// shapes of one pin of a placed master, empty when it has none
bool placedPin(const Design& design, int master, const std::string& pin, long x, long y, const std::string& orient,
               std::vector<CellShape>& out) {
  out.clear();
  if (master < 0 || size_t(master) >= design.masterShapes.size())
    return false;
  const MasterShapes& shapes = design.masterShapes[size_t(master)];
  int index = shapes.findPin(pin);
  if (index < 0)
    return false;
  const Master& size = design.masters[size_t(master)];
  for (const CellShape& shape : shapes.shapes) {
    if (shape.pin != index)
      continue;
    CellShape placed = shape;
    if (!placeBox(shape.box, size.width, size.height, x, y, orient, placed.box))
      return false;
    out.push_back(placed);
  }
  return !out.empty();
}

}

Contact KeptAccess::pinContact(int net, const std::string& pin, int oldMaster, long oldX, long oldY, int newMaster,
                               long newX, long newY, const std::string& orient) const {
  auto wires = byNet_.find(net);
  if (!active_ || wires == byNet_.end())
    return Contact::unknown;
  std::vector<CellShape> before, after;
  if (!placedPin(design_, oldMaster, pin, oldX, oldY, orient, before))
    return Contact::unknown;
  std::vector<KeptShape> near;
  for (int i : wires->second) {
    const KeptShape& wire = design_.keptShapes[size_t(i)];
    for (const CellShape& shape : before)
      if (wire.box.x0 < shape.box.x1 && shape.box.x0 < wire.box.x1 && wire.box.y0 < shape.box.y1 &&
          shape.box.y0 < wire.box.y1) {
        near.push_back(wire);
        break;
      }
  }
  // a new master without shapes for the pin loses every contact
  if (!placedPin(design_, newMaster, pin, newX, newY, orient, after))
    after.clear();
  return eco::pinContact(near, before, after);
}

bool KeptAccess::clear(int master, long x, long y, const std::string& orient, const std::vector<int>& pinNets) const {
  if (!active_ || grid_.empty() || master < 0 || size_t(master) >= design_.masterShapes.size())
    return true;
  const MasterShapes& shapes = design_.masterShapes[size_t(master)];
  const Master& size = design_.masters[size_t(master)];
  Rect area;
  if (!placedBounds(shapes, size.width, size.height, x, y, orient, margin_, area))
    return true;
  thread_local std::vector<int> near;
  grid_.find(area, near);
  if (near.empty())
    return true;
  std::vector<Foreign> foreign;
  foreign.reserve(near.size());
  for (int i : near) {
    const KeptShape& shape = design_.keptShapes[size_t(i)];
    foreign.push_back(Foreign{shape.box, shape.role, shape.net, true});
  }
  PlacedCell cell{&shapes, size.width, size.height, x, y, orient, pinNets};
  CellFindings findings = analyseCell(design_.access, cell, foreign, true);
  return findings.placed ? findings.overlaps.empty() && findings.closed.empty() : true;
}

namespace {

struct AccessInput {
  AccessRules rules;
  std::vector<Master> masters;
  std::unordered_map<std::string, int> masterIndex;
  std::vector<MasterShapes> shapes;

  struct Cell {
    std::string name, master, orient;
    int masterId = -1;
    long x = 0, y = 0;
    long line = 0;
    std::vector<int> pinNets;
  };
  std::vector<Cell> cells;
  std::unordered_map<std::string, int> cellIndex;

  std::vector<std::string> nets;
  std::unordered_map<std::string, int> netIndex;
  std::vector<Foreign> foreign;

  int net(const std::string& name) {
    auto found = netIndex.find(name);
    if (found != netIndex.end())
      return found->second;
    nets.push_back(name);
    netIndex[name] = int(nets.size()) - 1;
    return int(nets.size()) - 1;
  }
};

struct PendingPin {
  long line;
  std::string cell, pin, net;
};

struct PendingShape {
  long line;
  std::string master, pin;
  CellShape shape;
};

AccessInput readAccessInput(const std::string& path) {
  RecordReader reader(path, readFile(path));
  AccessInput input;
  if (!reader.next())
    throw InputError(path, 1, "empty file");
  if (reader.field(0) != "eco-access")
    reader.fail("not an eco-access file");
  reader.expect(2);
  if (reader.field(1) != "1")
    reader.fail("unknown eco-access version " + std::string(reader.field(1)));

  std::vector<PendingPin> pins;
  std::vector<PendingShape> shapes;
  bool ended = false, sawDbu = false;
  while (reader.next()) {
    if (ended)
      reader.fail("record after 'end'");
    std::string_view record = reader.field(0);
    if (record == "dbu") {
      reader.expect(2);
      if (reader.integer(1) <= 0)
        reader.fail("dbu must be positive");
      sawDbu = true;
    } else if (readAccessRecord(reader, input.rules)) {
    } else if (record == "master") {
      reader.expect(5);
      Master master{std::string(reader.field(1)), std::string(reader.field(2)), reader.integer(3), reader.integer(4)};
      if (input.masterIndex.count(master.name))
        reader.fail("duplicate master " + master.name);
      if (master.width <= 0 || master.height <= 0)
        reader.fail("master size must be positive");
      input.masterIndex[master.name] = int(input.masters.size());
      input.masters.push_back(master);
    } else if (record == "master_shape") {
      reader.expect(8);
      PendingShape pending{reader.line(), std::string(reader.field(1)), std::string(reader.field(2)), CellShape()};
      pending.shape.role = readRole(reader, 3);
      pending.shape.box = readBox(reader, 4);
      shapes.push_back(pending);
    } else if (record == "cell") {
      reader.expect(6);
      AccessInput::Cell cell;
      cell.name = std::string(reader.field(1));
      cell.master = std::string(reader.field(2));
      cell.x = reader.integer(3);
      cell.y = reader.integer(4);
      cell.orient = std::string(reader.field(5));
      cell.line = reader.line();
      if (!knownOrient(cell.orient))
        reader.fail("unknown orientation '" + cell.orient + "'");
      if (input.cellIndex.count(cell.name))
        reader.fail("duplicate cell " + cell.name);
      input.cellIndex[cell.name] = int(input.cells.size());
      input.cells.push_back(cell);
    } else if (record == "pin_net") {
      reader.expect(4);
      pins.push_back(PendingPin{reader.line(), std::string(reader.field(1)), std::string(reader.field(2)),
                                std::string(reader.field(3))});
    } else if (record == "shape") {
      reader.expect(8);
      Foreign shape;
      if (reader.field(2) != "dont_touch" && reader.field(2) != "-")
        reader.fail("shape flag must be dont_touch or -, not '" + std::string(reader.field(2)) + "'");
      shape.dontTouch = reader.field(2) == "dont_touch";
      shape.role = readRole(reader, 3);
      shape.box = readBox(reader, 4);
      shape.net = input.net(std::string(reader.field(1)));
      input.foreign.push_back(shape);
    } else if (record == "end") {
      reader.expect(1);
      ended = true;
    } else {
      reader.fail("unknown record '" + std::string(record) + "'");
    }
  }
  if (!ended)
    throw InputError(path, reader.line(), "file ends without 'end'");
  if (!sawDbu)
    throw InputError(path, reader.line(), "no dbu record");
  checkAccessRules(input.rules, path, reader.line(), true);

  input.shapes.resize(input.masters.size());
  for (auto& pending : shapes) {
    auto master = input.masterIndex.find(pending.master);
    if (master == input.masterIndex.end())
      throw InputError(path, pending.line, "no master record for '" + pending.master + "'");
    MasterShapes& entry = input.shapes[size_t(master->second)];
    pending.shape.pin = pending.pin == "-" ? -1 : entry.addPin(pending.pin);
    entry.shapes.push_back(pending.shape);
  }
  for (auto& cell : input.cells) {
    auto master = input.masterIndex.find(cell.master);
    if (master == input.masterIndex.end())
      throw InputError(path, cell.line, "no master record for '" + cell.master + "'");
    cell.masterId = master->second;
    if (input.shapes[size_t(cell.masterId)].shapes.empty())
      throw InputError(path, cell.line, "no master_shape record for '" + cell.master + "'");
    cell.pinNets.assign(input.shapes[size_t(cell.masterId)].pins.size(), unconnected);
  }
  std::set<std::pair<std::string, std::string>> seen;
  for (auto& pending : pins) {
    auto cell = input.cellIndex.find(pending.cell);
    if (cell == input.cellIndex.end())
      throw InputError(path, pending.line, "pin_net of cell '" + pending.cell + "', which no cell record names");
    if (!seen.insert({pending.cell, pending.pin}).second)
      throw InputError(path, pending.line, "second pin_net for " + pending.cell + "/" + pending.pin);
    AccessInput::Cell& entry = input.cells[size_t(cell->second)];
    int pin = input.shapes[size_t(entry.masterId)].findPin(pending.pin);
    if (pin < 0)
      throw InputError(path, pending.line, "pin " + pending.pin + " of " + entry.master + " has no master_shape record");
    entry.pinNets[size_t(pin)] = input.net(pending.net);
  }
  return input;
}

}

std::string accessResult(const std::string& inputPath) {
  AccessInput input = readAccessInput(inputPath);
  long margin = reachOf(input.rules);
  std::vector<Rect> boxes;
  for (const Foreign& shape : input.foreign)
    boxes.push_back(shape.box);
  ShapeGrid grid;
  grid.build(boxes, 8 * margin);

  struct Release {
    std::string cell, pin, why;
  };
  std::map<std::string, Release> releases;
  std::vector<std::string> refusals;
  std::set<std::string> refused;
  std::vector<int> near;
  std::vector<Foreign> foreign;
  for (const AccessInput::Cell& cell : input.cells) {
    const MasterShapes& shapes = input.shapes[size_t(cell.masterId)];
    const Master& master = input.masters[size_t(cell.masterId)];
    Rect area;
    if (!placedBounds(shapes, master.width, master.height, cell.x, cell.y, cell.orient, margin, area))
      continue;
    grid.find(area, near);
    foreign.clear();
    for (int i : near)
      foreign.push_back(input.foreign[size_t(i)]);
    PlacedCell placed{&shapes, master.width, master.height, cell.x, cell.y, cell.orient, cell.pinNets};
    CellFindings findings = analyseCell(input.rules, placed, foreign, false);

    auto pinName = [&](int pin) { return pin < 0 ? std::string("-") : shapes.pins[size_t(pin)]; };
    auto refuse = [&](const std::string& pin, const std::string& net, const char* why) {
      std::string line = "refuse " + cell.name + " " + pin + " " + net + " " + why;
      if (refused.insert(line).second)
        refusals.push_back(line);
    };
    for (auto& hit : findings.overlaps) {
      const Foreign& other = foreign[size_t(hit.foreign)];
      const std::string& net = input.nets[size_t(other.net)];
      if (other.dontTouch)
        refuse(pinName(hit.pin), net, "overlap");
      else
        releases.insert({net, Release{cell.name, pinName(hit.pin), "overlap"}});
    }
    for (auto& hit : findings.blocks) {
      const Foreign& other = foreign[size_t(hit.foreign)];
      if (!other.dontTouch)
        releases.insert({input.nets[size_t(other.net)], Release{cell.name, pinName(hit.pin), "access"}});
    }
    // a closed pin names the first of its blocking dont_touch nets by name
    for (int pin : findings.closed) {
      std::string first;
      for (auto& hit : findings.blocks) {
        const Foreign& other = foreign[size_t(hit.foreign)];
        const std::string& net = input.nets[size_t(other.net)];
        if (hit.pin == pin && other.dontTouch && (first.empty() || net < first))
          first = net;
      }
      refuse(pinName(pin), first, "access");
    }
  }

  std::string text = "eco-access-result 1\n";
  for (auto& entry : releases)
    text += "release " + entry.first + " " + entry.second.cell + " " + entry.second.pin + " " + entry.second.why + "\n";
  for (auto& line : refusals)
    text += line + "\n";
  text += "end " + std::to_string(releases.size() + refusals.size()) + "\n";
  return text;
}

void runAccessCheck(const std::string& inputPath, const std::string& outputPath) {
  std::string text = accessResult(inputPath);
  std::string temporary = outputPath + ".partial";
  {
    std::ofstream out(temporary, std::ios::binary | std::ios::trunc);
    out << text;
    out.flush();
    if (!out) {
      std::remove(temporary.c_str());
      throw std::runtime_error("cannot write " + outputPath);
    }
  }
  if (std::rename(temporary.c_str(), outputPath.c_str()) != 0) {
    std::remove(temporary.c_str());
    throw std::runtime_error("cannot write " + outputPath);
  }
}

}
