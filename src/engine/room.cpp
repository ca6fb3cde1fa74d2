#include "room.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <stdexcept>
#include <tuple>

namespace eco {

namespace {

long floorDiv(long a, long b)
{
  long q = a / b;
  if (a % b != 0 && ((a < 0) != (b < 0)))
    --q;
  return q;
}

long ceilDiv(long a, long b)
{
  return -floorDiv(-a, b);
}

bool rotated(const std::string& orient)
{
  return orient == "R90" || orient == "R270" || orient == "MXR90" || orient == "MYR90";
}

std::string rowOrient(const std::string& orient)
{
  if (orient == "N")
    return "R0";
  if (orient == "FS")
    return "MX";
  return orient;
}

const double slack = 1e-9;

}

Room::Room(const RoomDesign& design)
    : settings_(design.settings), dbu_(design.dbu > 0 ? design.dbu : 1), core_(design.core)
{
  // rows
  for (const RoomRow& row : design.rows) {
    if (row.count <= 0 || row.step <= 0 || row.siteHeight <= 0)
      continue;
    Row entry;
    entry.x = row.x;
    entry.y = row.y;
    entry.step = row.step;
    entry.siteWidth = row.siteWidth > 0 ? row.siteWidth : row.step;
    entry.siteHeight = row.siteHeight;
    entry.count = row.count;
    entry.orient = rowOrient(row.orient);
    entry.owner.assign(row.count, freeSite);
    entry.blocked.assign(row.count, 0);
    rows_.push_back(std::move(entry));
  }
  std::sort(rows_.begin(), rows_.end(), [](const Row& a, const Row& b) {
    return std::tie(a.y, a.x) < std::tie(b.y, b.x);
  });
  for (const Row& row : rows_) {
    rowHeight_ = rowHeight_ == 0 ? row.siteHeight : std::min(rowHeight_, row.siteHeight);
    maxRowHeight_ = std::max(maxRowHeight_, row.siteHeight);
  }

  // sites outside the core
  for (Row& row : rows_) {
    for (long i = 0; i < row.count; ++i) {
      long x0 = row.x + i * row.step;
      if (x0 < core_.x0 || x0 + row.siteWidth > core_.x1 || row.y < core_.y0 || row.y + row.siteHeight > core_.y1)
        row.blocked[i] = 1;
    }
  }

  // Soft blockages are left open because they only steer global placement
  // and the detailed placer ignores them too.
  for (const RoomBlockage& blockage : design.blockages) {
    if (blockage.kind != BlockageKind::soft)
      blockBox(blockage.box);
  }

  // instances
  cells_.reserve(design.instances.size());
  for (const RoomInstance& inst : design.instances) {
    Cell cell;
    cell.name = inst.name;
    cell.x = inst.x;
    cell.y = inst.y;
    cell.width = inst.width;
    cell.height = inst.height;
    cell.orient = inst.orient;
    cell.occupies = !inst.filler && !inst.decap && !inst.macro;
    cell.movable = cell.occupies && !inst.fixed && !inst.dontTouch && !inst.dontTouchNet && !inst.tap &&
                   !inst.tie && !inst.physical;
    cell.resizable = !inst.dontTouch && !inst.dontTouchNet;
    cell.fixed = inst.fixed;
    int id = static_cast<int>(cells_.size());
    cellIndex_[inst.name] = id;
    cells_.push_back(cell);
    if (inst.macro)
      blockBox(cellBox(cells_.back()));
  }
  for (size_t id = 0; id < cells_.size(); ++id) {
    if (cells_[id].occupies)
      markCell(static_cast<int>(id));
  }

  // region grid
  long coreWidth = std::max(1L, core_.x1 - core_.x0);
  long coreHeight = std::max(1L, core_.y1 - core_.y0);
  long byRows = static_cast<long>(std::ceil(settings_.regionRows * rowHeight_));
  regionSide_ = std::max({1L, std::min(coreWidth, coreHeight) / 8, byRows});
  regionColumns_ = static_cast<int>(std::max(1L, coreWidth / regionSide_));
  regionRows_ = static_cast<int>(std::max(1L, coreHeight / regionSide_));
  regions_.assign(static_cast<size_t>(regionColumns_) * regionRows_, Region());

  std::vector<double> freeArea(regions_.size(), 0.0), usableArea(regions_.size(), 0.0);
  for (const Row& row : rows_) {
    double area = siteArea(row);
    for (long i = 0; i < row.count; ++i) {
      if (row.blocked[i])
        continue;
      int region = regionAt(row.x + i * row.step, row.y);
      usableArea[region] += area;
      if (row.owner[i] == freeSite)
        freeArea[region] += area;
    }
  }
  for (size_t r = 0; r < regions_.size(); ++r) {
    double byShare = settings_.regionShare * freeArea[r];
    double byUtil = settings_.regionUtil * usableArea[r] - (usableArea[r] - freeArea[r]);
    regions_[r].budget = std::max(0.0, std::min(byShare, byUtil));
  }

  // block allowance
  blockAllowance_ = settings_.areaAllowance * design.startArea - design.spentArea;
  if (design.round <= 1)
    blockAllowance_ -= settings_.areaReserve * design.startArea;

  // routing map
  gcellX_ = design.gcellX;
  gcellY_ = design.gcellY;
  long gcellCount = 0;
  if (gcellX_.size() >= 2 && gcellY_.size() >= 2)
    gcellCount = static_cast<long>(gcellX_.size() - 1) * static_cast<long>(gcellY_.size() - 1);
  for (const RoomLayer& layer : design.layers) {
    Layer entry;
    entry.index = layer.index;
    entry.horizontal = layer.horizontal;
    entry.capacity.assign(gcellCount, 0);
    entry.usage.assign(gcellCount, 0);
    layers_.push_back(std::move(entry));
  }
  long columns = gcellX_.size() >= 2 ? static_cast<long>(gcellX_.size()) - 1 : 0;
  long gridRows = gcellY_.size() >= 2 ? static_cast<long>(gcellY_.size()) - 1 : 0;
  for (const RoomGcell& gcell : design.gcells) {
    if (gcell.layer < 0 || gcell.layer >= static_cast<int>(layers_.size()))
      continue;
    if (gcell.ix < 0 || gcell.ix >= columns || gcell.iy < 0 || gcell.iy >= gridRows)
      continue;
    long at = static_cast<long>(gcell.iy) * columns + gcell.ix;
    layers_[gcell.layer].capacity[at] = gcell.capacity;
    layers_[gcell.layer].usage[at] = gcell.usage;
  }

  spareVertical_.assign(gcellCount, 0);
  spareHorizontal_.assign(gcellCount, 0);
  for (const Layer& layer : layers_) {
    std::vector<int>& spare = layer.horizontal ? spareHorizontal_ : spareVertical_;
    for (long g = 0; g < gcellCount; ++g)
      spare[g] += spareTracks(layer, g);
  }
}

Box Room::cellBox(const Cell& cell) const
{
  long width = rotated(cell.orient) ? cell.height : cell.width;
  long height = rotated(cell.orient) ? cell.width : cell.height;
  return Box{cell.x, cell.y, cell.x + width, cell.y + height};
}

std::pair<size_t, size_t> Room::rowsAcross(long y0, long y1) const
{
  auto first = std::lower_bound(rows_.begin(), rows_.end(), y0 - maxRowHeight_ + 1,
                                [](const Row& row, long y) { return row.y < y; });
  auto last = std::lower_bound(first, rows_.end(), y1, [](const Row& row, long y) { return row.y < y; });
  return {static_cast<size_t>(first - rows_.begin()), static_cast<size_t>(last - rows_.begin())};
}

bool Room::siteSpan(const Row& row, const Box& box, long& first, long& last) const
{
  if (row.y >= box.y1 || row.y + row.siteHeight <= box.y0)
    return false;
  first = std::max(0L, floorDiv(box.x0 - row.siteWidth - row.x, row.step) + 1);
  last = std::min(row.count - 1, ceilDiv(box.x1 - row.x, row.step) - 1);
  return first <= last;
}

void Room::blockBox(const Box& box)
{
  auto [begin, end] = rowsAcross(box.y0, box.y1);
  for (size_t r = begin; r < end; ++r) {
    Row& row = rows_[r];
    long first, last;
    if (!siteSpan(row, box, first, last))
      continue;
    std::fill(row.blocked.begin() + first, row.blocked.begin() + last + 1, 1);
  }
}

void Room::markCell(int id)
{
  Box box = cellBox(cells_[id]);
  auto [begin, end] = rowsAcross(box.y0, box.y1);
  int spanned = 0;
  for (size_t r = begin; r < end; ++r) {
    Row& row = rows_[r];
    long first, last;
    if (!siteSpan(row, box, first, last))
      continue;
    ++spanned;
    for (long i = first; i <= last; ++i) {
      if (row.owner[i] == freeSite)
        row.owner[i] = id;
    }
  }
  cells_[id].multiRow = spanned > 1;
}

void Room::unmarkCell(int id)
{
  Box box = cellBox(cells_[id]);
  auto [begin, end] = rowsAcross(box.y0, box.y1);
  for (size_t r = begin; r < end; ++r) {
    Row& row = rows_[r];
    long first, last;
    if (!siteSpan(row, box, first, last))
      continue;
    for (long i = first; i <= last; ++i) {
      if (row.owner[i] == id)
        row.owner[i] = freeSite;
    }
  }
}

int Room::rowAt(long x, long y) const
{
  auto it = std::lower_bound(rows_.begin(), rows_.end(), y, [](const Row& row, long value) { return row.y < value; });
  for (; it != rows_.end() && it->y == y; ++it) {
    if (x >= it->x && x < it->x + it->count * it->step)
      return static_cast<int>(it - rows_.begin());
  }
  return -1;
}

int Room::regionAt(long x, long y) const
{
  long column = std::clamp(floorDiv(x - core_.x0, regionSide_), 0L, static_cast<long>(regionColumns_ - 1));
  long row = std::clamp(floorDiv(y - core_.y0, regionSide_), 0L, static_cast<long>(regionRows_ - 1));
  return static_cast<int>(row * regionColumns_ + column);
}

double Room::siteArea(const Row& row) const
{
  return static_cast<double>(row.step) * static_cast<double>(row.siteHeight) / (static_cast<double>(dbu_) * dbu_);
}

bool Room::findSite(long width, Point ideal, Placement& out, std::string& reason,
                    const std::function<bool(const Placement&)>& accept) const
{
  reason.clear();
  if (rows_.empty() || width <= 0) {
    reason = "no_site";
    return false;
  }

  long reach = static_cast<long>(std::llround(settings_.reachRows * rowHeight_));
  double blockLeft = areaLeft();
  bool sawSite = false;
  bool found = false;
  long overBudget = 0, turnedDown = 0;
  long bestDistance = 0, bestX = 0, bestY = 0;
  const Row* bestRow = nullptr;

  // Distances are kept doubled so that cell centres stay on integers.
  auto [begin, end] = rowsAcross(ideal.y - reach - maxRowHeight_, ideal.y + reach + maxRowHeight_);
  for (size_t r = begin; r < end; ++r) {
    const Row& row = rows_[r];
    long dy = std::labs(2 * row.y + row.siteHeight - 2 * ideal.y);
    if (dy > 2 * reach)
      continue;

    long sites = ceilDiv(width, row.step);
    long span = sites * row.step;
    double area = siteArea(row) * sites;
    long xLow = ceilDiv(2 * ideal.x - 2 * reach - span, 2);
    long xHigh = floorDiv(2 * ideal.x + 2 * reach - span, 2);
    long low = std::max(0L, ceilDiv(xLow - row.x, row.step));
    long high = std::min(row.count - sites, floorDiv(xHigh - row.x, row.step));
    if (low > high)
      continue;

    long run = 0;
    for (long i = low; i < high + sites; ++i) {
      run = row.owner[i] == freeSite && !row.blocked[i] ? run + 1 : 0;
      long start = i - sites + 1;
      if (start < low || run < sites)
        continue;

      sawSite = true;
      long x = row.x + start * row.step;
      long distance = std::labs(2 * x + span - 2 * ideal.x) + dy;
      if (found && std::tie(distance, row.y, x) >= std::tie(bestDistance, bestY, bestX))
        continue;
      const Region& region = regions_[regionAt(x, row.y)];
      if (blockLeft + slack < area || region.budget - region.spent - region.reserved + slack < area) {
        ++overBudget;
        continue;
      }
      if (accept && !accept(Placement{x, row.y, row.orient})) {
        ++turnedDown;
        continue;
      }

      found = true;
      bestDistance = distance;
      bestX = x;
      bestY = row.y;
      bestRow = &row;
    }
  }

  if (!found) {
    reason = !sawSite ? "no_site" : overBudget == 0 && turnedDown > 0 ? "dont_touch" : "area_budget";
    return false;
  }
  out = Placement{bestX, bestY, bestRow->orient};
  return true;
}

bool Room::shiftSide(const Row& row, long from, int direction, long need, bool strict,
                     std::vector<std::pair<int, long>>& shifts) const
{
  long position = from;
  while (need > 0) {
    if (position < 0 || position >= row.count)
      return false;
    int owner = row.owner[position];
    if (owner == freeSite) {
      if (row.blocked[position])
        return false;
      --need;
      position += direction;
      continue;
    }

    const Cell& neighbour = cells_[owner];
    if (neighbour.multiRow || (strict && !neighbour.movable))
      return false;
    if (static_cast<int>(shifts.size()) >= settings_.maxMoves)
      return false;
    shifts.emplace_back(owner, need);

    long first = floorDiv(neighbour.x - row.x, row.step);
    long last = ceilDiv(neighbour.x + neighbour.width - row.x, row.step) - 1;
    position = direction > 0 ? last + 1 : first - 1;
  }
  return true;
}

bool Room::growthMoves(int id, const Row& row, long growth, bool strict, Anchor anchor, std::vector<Move>& moves) const
{
  const Cell& cell = cells_[id];
  long first = floorDiv(cell.x - row.x, row.step);
  long last = ceilDiv(cell.x + cell.width - row.x, row.step) - 1;

  // fewest moves, least displacement, then right, left, split
  bool found = false;
  std::tuple<size_t, long, int, long> best;
  std::vector<std::pair<int, long>> bestLeft, bestRight;
  long bestLeftGrowth = 0;
  for (long right = growth; right >= 0; --right) {
    long left = growth - right;
    if (left > 0 && (cell.fixed || anchor == Anchor::left))
      continue;
    if (right > 0 && anchor == Anchor::right)
      continue;
    std::vector<std::pair<int, long>> rightShifts, leftShifts;
    if (!shiftSide(row, last + 1, 1, right, strict, rightShifts))
      continue;
    if (!shiftSide(row, first - 1, -1, left, strict, leftShifts))
      continue;
    size_t count = rightShifts.size() + leftShifts.size();
    if (static_cast<int>(count) > settings_.maxMoves)
      continue;

    long displacement = left;
    for (const auto& shift : rightShifts)
      displacement += shift.second;
    for (const auto& shift : leftShifts)
      displacement += shift.second;
    int order = right == growth ? 0 : (right == 0 ? 1 : 2);
    auto score = std::make_tuple(count, displacement, order, -right);
    if (!found || score < best) {
      found = true;
      best = score;
      bestLeft = leftShifts;
      bestRight = rightShifts;
      bestLeftGrowth = left;
    }
  }
  if (!found)
    return false;

  // farthest neighbour first on each side, the grown cell last
  moves.clear();
  for (auto it = bestLeft.rbegin(); it != bestLeft.rend(); ++it) {
    const Cell& neighbour = cells_[it->first];
    moves.push_back(Move{neighbour.name, Placement{neighbour.x - it->second * row.step, neighbour.y, neighbour.orient}});
  }
  for (auto it = bestRight.rbegin(); it != bestRight.rend(); ++it) {
    const Cell& neighbour = cells_[it->first];
    moves.push_back(Move{neighbour.name, Placement{neighbour.x + it->second * row.step, neighbour.y, neighbour.orient}});
  }
  if (bestLeftGrowth > 0)
    moves.push_back(Move{cell.name, Placement{cell.x - bestLeftGrowth * row.step, cell.y, cell.orient}});
  return true;
}

bool Room::findGrowth(const std::string& inst, long newWidth, std::vector<Move>& moves, std::string& reason,
                      Anchor anchor) const
{
  moves.clear();
  reason.clear();
  auto it = cellIndex_.find(inst);
  if (it == cellIndex_.end() || !cells_[it->second].occupies) {
    reason = "no_site";
    return false;
  }
  int id = it->second;
  const Cell& cell = cells_[id];
  if (newWidth <= cell.width) {
    int rowIndex = rowAt(cell.x, cell.y);
    if (anchor == Anchor::right && rowIndex >= 0 && !cell.multiRow && !rotated(cell.orient)) {
      long shift = (cell.width - newWidth) / rows_[rowIndex].step * rows_[rowIndex].step;
      if (shift > 0)
        moves.push_back(Move{cell.name, Placement{cell.x + shift, cell.y, cell.orient}});
    }
    return true;
  }
  if (!cell.resizable && anchor == Anchor::none) {
    reason = "dont_touch";
    return false;
  }

  int rowIndex = rowAt(cell.x, cell.y);
  if (rowIndex < 0 || cell.multiRow || rotated(cell.orient)) {
    reason = "no_site";
    return false;
  }
  const Row& row = rows_[rowIndex];
  long growth = ceilDiv(cell.x + newWidth - row.x, row.step) - ceilDiv(cell.x + cell.width - row.x, row.step);
  if (growth <= 0)
    return true;

  if (!growthMoves(id, row, growth, true, anchor, moves)) {
    std::vector<Move> relaxed;
    bool unanchored = anchor != Anchor::none && growthMoves(id, row, growth, true, Anchor::none, relaxed);
    reason = unanchored || growthMoves(id, row, growth, false, Anchor::none, relaxed) ? "dont_touch" : "no_site";
    moves.clear();
    return false;
  }

  double area = siteArea(row) * growth;
  if (areaLeft() + slack < area || regionAreaLeft(Point{cell.x, cell.y}) + slack < area) {
    reason = "area_budget";
    moves.clear();
    return false;
  }
  return true;
}

int Room::gcellColumn(long x) const
{
  long at = std::upper_bound(gcellX_.begin(), gcellX_.end(), x) - gcellX_.begin() - 1;
  return static_cast<int>(std::clamp(at, 0L, static_cast<long>(gcellX_.size()) - 2));
}

int Room::gcellRow(long y) const
{
  long at = std::upper_bound(gcellY_.begin(), gcellY_.end(), y) - gcellY_.begin() - 1;
  return static_cast<int>(std::clamp(at, 0L, static_cast<long>(gcellY_.size()) - 2));
}

int Room::spareTracks(const Layer& layer, long gcell) const
{
  if (layer.index < settings_.lowestLayer)
    return 0;
  return std::max(0, layer.capacity[gcell] - layer.usage[gcell]);
}

bool Room::planLeg(int from, int to, int fixed, bool horizontal, std::vector<int>& demand, std::vector<long>& taken,
                   bool force) const
{
  if (from == to)
    return true;
  long columns = static_cast<long>(gcellX_.size()) - 1;
  const std::vector<int>& spare = horizontal ? spareHorizontal_ : spareVertical_;
  long offset = horizontal ? static_cast<long>(spareVertical_.size()) : 0;
  int step = to > from ? 1 : -1;
  for (int i = from;; i += step) {
    long gcell = horizontal ? static_cast<long>(fixed) * columns + i : static_cast<long>(i) * columns + fixed;
    if (demand[offset + gcell] >= spare[gcell] && !force)
      return false;
    ++demand[offset + gcell];
    taken.push_back(offset + gcell);
    if (i == to)
      break;
  }
  return true;
}

bool Room::planRoute(const std::vector<Point>& pins, std::vector<long>& taken, bool force) const
{
  if (pins.size() < 2)
    return true;
  if (gcellX_.size() < 2 || gcellY_.size() < 2 || layers_.empty())
    return false;

  // Demand is counted in a per-thread scratch array, so that const queries
  // can run side by side, and cleared again before returning.
  thread_local std::vector<int> demand;
  if (demand.size() < 2 * spareVertical_.size())
    demand.resize(2 * spareVertical_.size(), 0);
  auto undo = [&](size_t mark) {
    while (taken.size() > mark) {
      --demand[taken.back()];
      taken.pop_back();
    }
  };

  bool fits = true;
  for (size_t i = 1; i < pins.size() && fits; ++i) {
    int fromX = gcellColumn(pins[i - 1].x), fromY = gcellRow(pins[i - 1].y);
    int toX = gcellColumn(pins[i].x), toY = gcellRow(pins[i].y);
    size_t mark = taken.size();

    // horizontal leg first, then the mirrored L
    if (planLeg(fromX, toX, fromY, true, demand, taken, false) && planLeg(fromY, toY, toX, false, demand, taken, false))
      continue;
    undo(mark);
    if (planLeg(fromY, toY, fromX, false, demand, taken, false) && planLeg(fromX, toX, toY, true, demand, taken, false))
      continue;
    undo(mark);
    if (!force) {
      fits = false;
      break;
    }
    planLeg(fromX, toX, fromY, true, demand, taken, true);
    planLeg(fromY, toY, toX, false, demand, taken, true);
  }

  for (long key : taken)
    demand[key] = 0;
  if (!fits)
    taken.clear();
  return fits;
}

bool Room::routeFits(const std::vector<Point>& pins, std::string& reason) const
{
  reason.clear();
  std::vector<long> taken;
  if (planRoute(pins, taken, false))
    return true;
  reason = "no_tracks";
  return false;
}

void Room::useRoute(const std::vector<Point>& pins)
{
  std::vector<long> taken;
  planRoute(pins, taken, true);

  // each track goes on the layer with the most spare, the lower one on a tie
  long gcellCount = static_cast<long>(spareVertical_.size());
  for (long key : taken) {
    bool horizontal = key >= gcellCount;
    long gcell = horizontal ? key - gcellCount : key;
    int best = -1;
    for (size_t l = 0; l < layers_.size(); ++l) {
      const Layer& layer = layers_[l];
      if (layer.horizontal != horizontal || layer.index < settings_.lowestLayer)
        continue;
      if (best < 0) {
        best = static_cast<int>(l);
        continue;
      }
      const Layer& chosen = layers_[best];
      int spare = layer.capacity[gcell] - layer.usage[gcell];
      int chosenSpare = chosen.capacity[gcell] - chosen.usage[gcell];
      if (spare > chosenSpare || (spare == chosenSpare && layer.index < chosen.index))
        best = static_cast<int>(l);
    }
    if (best < 0)
      continue;
    Layer& layer = layers_[best];
    int before = spareTracks(layer, gcell);
    ++layer.usage[gcell];
    std::vector<int>& spare = horizontal ? spareHorizontal_ : spareVertical_;
    spare[gcell] -= before - spareTracks(layer, gcell);
  }
}

void Room::addCell(const std::string& name, long width, long height, const Placement& at, double area)
{
  if (cellIndex_.count(name))
    throw std::invalid_argument("room: instance " + name + " exists already");
  Cell cell;
  cell.name = name;
  cell.x = at.x;
  cell.y = at.y;
  cell.width = width;
  cell.height = height;
  cell.orient = at.orient;
  cell.occupies = true;
  cell.movable = true;
  cell.resizable = true;
  cell.fixed = false;
  int id = static_cast<int>(cells_.size());
  cellIndex_[name] = id;
  cells_.push_back(cell);
  markCell(id);

  regions_[regionAt(at.x, at.y)].spent += area;
  blockSpent_ += area;
}

void Room::resizeCell(const std::string& name, long newWidth, double areaDelta, const std::vector<Move>& moves)
{
  auto it = cellIndex_.find(name);
  if (it == cellIndex_.end())
    throw std::invalid_argument("room: no instance " + name);
  int id = it->second;

  std::vector<int> moved;
  for (const Move& move : moves) {
    auto found = cellIndex_.find(move.inst);
    if (found == cellIndex_.end())
      throw std::invalid_argument("room: no instance " + move.inst);
    moved.push_back(found->second);
  }

  // Every touched cell leaves the map before any returns, so a chain of
  // shifted neighbours never lands on sites its successor still holds.
  for (int other : moved)
    unmarkCell(other);
  unmarkCell(id);
  for (size_t m = 0; m < moves.size(); ++m) {
    Cell& cell = cells_[moved[m]];
    cell.x = moves[m].to.x;
    cell.y = moves[m].to.y;
    cell.orient = moves[m].to.orient;
  }
  cells_[id].width = newWidth;
  for (int other : moved)
    markCell(other);
  markCell(id);

  regions_[regionAt(cells_[id].x, cells_[id].y)].spent += areaDelta;
  blockSpent_ += areaDelta;
}

// The area goes back to the block and to the region that holds the origin.
// The sites stay taken until the next export, so no later edit of the round
// lands on them or moves the cell that the list has already deleted.
void Room::removeCell(const std::string& name, double area)
{
  auto it = cellIndex_.find(name);
  if (it == cellIndex_.end())
    throw std::invalid_argument("room: no instance " + name);
  Cell& cell = cells_[it->second];
  cell.movable = false;
  cell.resizable = false;

  regions_[regionAt(cell.x, cell.y)].spent -= area;
  blockSpent_ -= area;
}

double Room::areaLeft() const
{
  return blockAllowance_ - blockSpent_ - blockReserved_;
}

double Room::regionAreaLeft(Point at) const
{
  const Region& region = regions_[regionAt(at.x, at.y)];
  return region.budget - region.spent - region.reserved;
}

void Room::reserveArea(Point at, double area)
{
  if (area <= 0)
    return;
  regions_[regionAt(at.x, at.y)].reserved += area;
  blockReserved_ += area;
}

void Room::releaseReserve(Point at, double area)
{
  if (area <= 0)
    return;
  Region& region = regions_[regionAt(at.x, at.y)];
  double amount = std::min(area, region.reserved);
  region.reserved -= amount;
  blockReserved_ = std::max(0.0, blockReserved_ - amount);
}

bool Room::movable(const std::string& inst) const
{
  auto it = cellIndex_.find(inst);
  return it != cellIndex_.end() && cells_[it->second].movable;
}

}
