#include "room.h"

#include <cstdio>
#include <string>

namespace {

int failures = 0;
int checks = 0;

#define EXPECT(cond)                                                            \
  do {                                                                          \
    ++checks;                                                                   \
    if (!(cond)) {                                                              \
      std::fprintf(stderr, "%s:%d: failed: %s\n", __FILE__, __LINE__, #cond);   \
      ++failures;                                                               \
    }                                                                           \
  } while (0)

const long siteWidth = 54;
const long rowHeight = 270;

eco::RoomDesign rows(int count, int sites)
{
  eco::RoomDesign design;
  design.dbu = 1000;
  for (int r = 0; r < count; ++r) {
    eco::RoomRow row;
    row.name = "ROW_" + std::to_string(r);
    row.y = r * rowHeight;
    row.orient = r % 2 ? "MX" : "R0";
    row.count = sites;
    row.step = siteWidth;
    row.siteWidth = siteWidth;
    row.siteHeight = rowHeight;
    design.rows.push_back(row);
  }
  design.core = eco::Box{0, 0, sites * siteWidth, count * rowHeight};
  design.startArea = 1000;
  design.round = 2;
  design.settings.regionShare = 1.0;
  design.settings.regionUtil = 1.0;
  return design;
}

eco::RoomInstance& place(eco::RoomDesign& design, const std::string& name, long site, long sites, int row = 0)
{
  eco::RoomInstance inst;
  inst.name = name;
  inst.width = sites * siteWidth;
  inst.height = rowHeight;
  inst.x = site * siteWidth;
  inst.y = row * rowHeight;
  inst.orient = row % 2 ? "MX" : "R0";
  design.instances.push_back(inst);
  return design.instances.back();
}

void fill(eco::RoomDesign& design, long from, long to)
{
  for (long s = from; s < to; ++s)
    place(design, "u" + std::to_string(s), s, 1);
}

void intoFreeSites()
{
  std::vector<eco::Move> moves;
  std::string reason;

  eco::RoomDesign open = rows(1, 30);
  place(open, "u_and", 10, 2);
  eco::Room right(open);
  EXPECT(right.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(moves.empty() && reason.empty());

  eco::RoomDesign leftOnly = rows(1, 30);
  place(leftOnly, "u_and", 10, 2);
  fill(leftOnly, 12, 30);
  for (auto& inst : leftOnly.instances)
    inst.fixed = inst.name != "u_and";
  eco::Room left(leftOnly);
  EXPECT(left.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(moves.size() == 1);
  EXPECT(moves.size() == 1 && moves[0].inst == "u_and" && moves[0].to.x == 8 * siteWidth && moves[0].to.y == 0);

  eco::RoomDesign split = rows(1, 30);
  fill(split, 0, 9);
  place(split, "u_and", 10, 2);
  fill(split, 13, 30);
  for (auto& inst : split.instances)
    inst.fixed = inst.name != "u_and";
  eco::Room both(split);
  EXPECT(both.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(moves.size() == 1 && moves[0].inst == "u_and" && moves[0].to.x == 9 * siteWidth);

  // a shrink or an equal footprint always fits
  EXPECT(both.findGrowth("u_and", 2 * siteWidth, moves, reason));
  EXPECT(both.findGrowth("u_and", siteWidth, moves, reason));
  EXPECT(moves.empty());
}

void shiftNeighbours()
{
  std::vector<eco::Move> moves;
  std::string reason;

  eco::RoomDesign design = rows(1, 30);
  fill(design, 0, 10);
  place(design, "u_and", 10, 2);
  place(design, "n1", 12, 2);
  fill(design, 16, 30);
  eco::Room room(design);
  EXPECT(room.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(moves.size() == 1 && moves[0].inst == "n1" && moves[0].to.x == 14 * siteWidth);

  // a chain of five neighbours, one over the limit
  eco::RoomDesign chain = rows(1, 30);
  fill(chain, 0, 10);
  place(chain, "u_and", 10, 2);
  fill(chain, 12, 17);
  fill(chain, 19, 30);
  eco::Room limited(chain);
  EXPECT(!limited.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(reason == "no_site");
  EXPECT(moves.empty());

  chain.settings.maxMoves = 5;
  eco::Room wider(chain);
  EXPECT(wider.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(moves.size() == 5);
  EXPECT(moves.size() == 5 && moves[0].inst == "u16" && moves[0].to.x == 18 * siteWidth);
  EXPECT(moves.size() == 5 && moves[4].inst == "u12" && moves[4].to.x == 14 * siteWidth);

  // a neighbour that spans two rows is never shifted
  eco::RoomDesign tall = rows(2, 30);
  fill(tall, 0, 10);
  place(tall, "u_and", 10, 2);
  eco::RoomInstance& flop = place(tall, "dff_tall", 12, 3);
  flop.height = 2 * rowHeight;
  eco::Room twoRows(tall);
  EXPECT(!twoRows.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(reason == "no_site");
}

void dontTouchNeighbours()
{
  std::vector<eco::Move> moves;
  std::string reason;

  // the only room is behind a flop whose clock pin sits on a dont-touch net
  eco::RoomDesign design = rows(1, 30);
  fill(design, 0, 10);
  place(design, "u_nand", 10, 2);
  eco::RoomInstance& flop = place(design, "u_flop", 12, 4);
  flop.dontTouchNet = true;
  fill(design, 18, 30);
  eco::Room room(design);
  EXPECT(!room.movable("u_flop"));
  EXPECT(room.movable("u_nand"));
  EXPECT(!room.findGrowth("u_nand", 4 * siteWidth, moves, reason));
  EXPECT(reason == "dont_touch");
  EXPECT(moves.empty());

  // the same row with a plain cell in place of the flop
  eco::RoomDesign plain = design;
  plain.instances[11].dontTouchNet = false;
  eco::Room open(plain);
  EXPECT(open.findGrowth("u_nand", 4 * siteWidth, moves, reason));
  EXPECT(moves.size() == 1 && moves[0].inst == "u_flop" && moves[0].to.x == 14 * siteWidth);

  // marked, fixed, tap and tie neighbours alike
  const char* kinds[] = {"marked", "fixed", "tap", "tie"};
  for (const char* kind : kinds) {
    eco::RoomDesign variant = plain;
    eco::RoomInstance& neighbour = variant.instances[11];
    std::string name = kind;
    neighbour.dontTouch = name == "marked";
    neighbour.fixed = name == "fixed";
    neighbour.tap = name == "tap";
    neighbour.tie = name == "tie";
    neighbour.physical = name == "tap" || name == "tie";
    eco::Room blocked(variant);
    EXPECT(!blocked.movable("u_flop"));
    EXPECT(!blocked.findGrowth("u_nand", 4 * siteWidth, moves, reason));
    EXPECT(reason == "dont_touch");
  }

  // when moving the flop would not help either, there is simply no site
  eco::RoomDesign full = design;
  full.blockages.push_back(eco::RoomBlockage{eco::Box{16 * siteWidth, 0, 18 * siteWidth, rowHeight}, eco::BlockageKind::hard});
  eco::Room closed(full);
  EXPECT(!closed.findGrowth("u_nand", 4 * siteWidth, moves, reason));
  EXPECT(reason == "no_site");

  // a dont-touch cell is never resized
  eco::RoomDesign self = rows(1, 30);
  eco::RoomInstance& clockBuffer = place(self, "u_ckbuf", 10, 2);
  clockBuffer.dontTouchNet = true;
  eco::Room selfRoom(self);
  EXPECT(!selfRoom.findGrowth("u_ckbuf", 4 * siteWidth, moves, reason));
  EXPECT(reason == "dont_touch");
  EXPECT(selfRoom.findGrowth("u_ckbuf", 2 * siteWidth, moves, reason));

  // a fixed cell grows to the right only, so free sites on its left do not help
  eco::RoomDesign pinned = rows(1, 30);
  eco::RoomInstance& fixedCell = place(pinned, "u_fixed", 10, 2);
  fixedCell.fixed = true;
  fill(pinned, 12, 30);
  eco::Room pinnedRoom(pinned);
  EXPECT(!pinnedRoom.movable("u_fixed"));
  EXPECT(!pinnedRoom.findGrowth("u_fixed", 4 * siteWidth, moves, reason));
  EXPECT(reason == "no_site");
  pinned.instances[0].fixed = false;
  eco::Room unpinned(pinned);
  EXPECT(unpinned.findGrowth("u_fixed", 4 * siteWidth, moves, reason));
  EXPECT(moves.size() == 1 && moves[0].inst == "u_fixed" && moves[0].to.x == 8 * siteWidth);

  EXPECT(!room.movable("no_such_cell"));
  EXPECT(!room.findGrowth("no_such_cell", 4 * siteWidth, moves, reason));
  EXPECT(reason == "no_site");
}

void resizeUpdatesMap()
{
  std::vector<eco::Move> moves;
  std::string reason;
  eco::Placement at;

  eco::RoomDesign design = rows(1, 30);
  fill(design, 0, 10);
  place(design, "u_and", 10, 2);
  place(design, "n1", 12, 2);
  fill(design, 16, 20);
  eco::Room room(design);
  EXPECT(room.findSite(2 * siteWidth, eco::Point{13 * siteWidth, 135}, at, reason));
  EXPECT(at.x == 14 * siteWidth);

  EXPECT(room.findGrowth("u_and", 4 * siteWidth, moves, reason));
  double before = room.areaLeft();
  room.resizeCell("u_and", 4 * siteWidth, 0.02916, moves);
  EXPECT(room.areaLeft() < before - 0.029);
  EXPECT(room.findSite(2 * siteWidth, eco::Point{13 * siteWidth, 135}, at, reason));
  EXPECT(at.x == 20 * siteWidth);

  // growth to the left moves the cell itself
  eco::RoomDesign leftward = rows(1, 30);
  fill(leftward, 0, 8);
  place(leftward, "u_and", 10, 2);
  fill(leftward, 12, 30);
  for (auto& inst : leftward.instances)
    inst.fixed = inst.name != "u_and";
  eco::Room shifted(leftward);
  EXPECT(shifted.findSite(siteWidth, eco::Point{0, 135}, at, reason));
  EXPECT(shifted.findGrowth("u_and", 4 * siteWidth, moves, reason));
  shifted.resizeCell("u_and", 4 * siteWidth, 0.02916, moves);
  EXPECT(!shifted.findSite(siteWidth, eco::Point{0, 135}, at, reason));
  EXPECT(shifted.findGrowth("u_and", 3 * siteWidth, moves, reason));
  EXPECT(moves.empty());
}

void growthBudget()
{
  std::vector<eco::Move> moves;
  std::string reason;

  eco::RoomDesign design = rows(1, 30);
  place(design, "u_and", 10, 2);
  design.startArea = 1.0;
  eco::Room room(design);
  EXPECT(room.findGrowth("u_and", 4 * siteWidth, moves, reason));
  EXPECT(!room.findGrowth("u_and", 5 * siteWidth, moves, reason));
  EXPECT(reason == "area_budget");
  EXPECT(moves.empty());
}

void cellsUnderBlockage()
{
  std::vector<eco::Move> moves;
  std::string reason;
  eco::Placement at;

  // the flop and the cell both sit under a hard blockage with free sites past the flop
  eco::RoomDesign design = rows(1, 30);
  fill(design, 0, 10);
  place(design, "u_nand", 10, 2);
  eco::RoomInstance& flop = place(design, "u_flop", 12, 4);
  flop.dontTouchNet = true;
  fill(design, 18, 30);
  design.blockages.push_back(eco::RoomBlockage{eco::Box{10 * siteWidth, 0, 16 * siteWidth, rowHeight}, eco::BlockageKind::hard});
  eco::Room room(design);
  EXPECT(!room.findGrowth("u_nand", 4 * siteWidth, moves, reason));
  EXPECT(reason == "dont_touch");

  // Once the plain cell is shifted, the sites it leaves under the blockage
  // go to the grown cell, and any that fall free stay closed.
  design.instances[11].dontTouchNet = false;
  eco::Room open(design);
  EXPECT(open.findGrowth("u_nand", 4 * siteWidth, moves, reason));
  EXPECT(moves.size() == 1 && moves[0].inst == "u_flop" && moves[0].to.x == 14 * siteWidth);
  open.resizeCell("u_nand", 4 * siteWidth, 0.02916, moves);
  EXPECT(!open.findSite(siteWidth, eco::Point{12 * siteWidth, 135}, at, reason));
  open.resizeCell("u_nand", siteWidth, -0.04374, {});
  EXPECT(!open.findSite(siteWidth, eco::Point{12 * siteWidth, 135}, at, reason));
  EXPECT(reason == "no_site");
  EXPECT(!open.findGrowth("u_nand", 4 * siteWidth, moves, reason));
  EXPECT(reason == "no_site");
}


// A register keeps the edge that its clock pin hangs from, and may grow
// although it has a pin on a dont-touch net.
void anchoredRegister()
{
  std::vector<eco::Move> moves;
  std::string reason;

  eco::RoomDesign open = rows(1, 30);
  eco::RoomInstance& flop = place(open, "u_flop", 10, 4);
  flop.dontTouchNet = true;
  eco::Room room(open);
  EXPECT(!room.findGrowth("u_flop", 6 * siteWidth, moves, reason));
  EXPECT(reason == "dont_touch");
  EXPECT(room.findGrowth("u_flop", 6 * siteWidth, moves, reason, eco::Anchor::left));
  EXPECT(moves.empty() && reason.empty());
  EXPECT(room.findGrowth("u_flop", 6 * siteWidth, moves, reason, eco::Anchor::right));
  EXPECT(moves.size() == 1 && moves[0].inst == "u_flop" && moves[0].to.x == 8 * siteWidth);

  // room on the left alone: the left anchor would have to move
  eco::RoomDesign leftOnly = rows(1, 30);
  place(leftOnly, "u_flop", 10, 4).dontTouchNet = true;
  fill(leftOnly, 14, 30);
  for (auto& inst : leftOnly.instances)
    inst.fixed = inst.name != "u_flop";
  eco::Room left(leftOnly);
  EXPECT(!left.findGrowth("u_flop", 6 * siteWidth, moves, reason, eco::Anchor::left));
  EXPECT(reason == "dont_touch" && moves.empty());
  EXPECT(left.findGrowth("u_flop", 6 * siteWidth, moves, reason, eco::Anchor::right));

  // a neighbour on the right is shifted for the left anchor
  eco::RoomDesign neighbour = rows(1, 30);
  fill(neighbour, 0, 10);
  place(neighbour, "u_flop", 10, 4).dontTouchNet = true;
  place(neighbour, "n1", 14, 2);
  eco::Room shifted(neighbour);
  EXPECT(shifted.findGrowth("u_flop", 6 * siteWidth, moves, reason, eco::Anchor::left));
  EXPECT(moves.size() == 1 && moves[0].inst == "n1" && moves[0].to.x == 16 * siteWidth);
  EXPECT(!shifted.findGrowth("u_flop", 6 * siteWidth, moves, reason, eco::Anchor::right));
  EXPECT(reason == "dont_touch");

  // a narrower cell keeps its right edge by whole sites
  EXPECT(room.findGrowth("u_flop", 3 * siteWidth, moves, reason, eco::Anchor::right));
  EXPECT(moves.size() == 1 && moves[0].to.x == 11 * siteWidth);
  EXPECT(room.findGrowth("u_flop", 3 * siteWidth + 20, moves, reason, eco::Anchor::right));
  EXPECT(moves.empty());
  EXPECT(room.findGrowth("u_flop", 3 * siteWidth, moves, reason, eco::Anchor::left));
  EXPECT(moves.empty());
}

}

int main()
{
  intoFreeSites();
  shiftNeighbours();
  dontTouchNeighbours();
  resizeUpdatesMap();
  growthBudget();
  cellsUnderBlockage();
  anchoredRegister();

  if (failures || checks == 0) {
    std::fprintf(stderr, "%d of %d checks failed\n", failures, checks);
    return 1;
  }
  std::printf("%d checks passed\n", checks);
  return 0;
}
