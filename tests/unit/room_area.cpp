#include "room.h"

#include <cmath>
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
const double siteArea = 0.054 * 0.27;

bool near(double a, double b)
{
  return std::fabs(a - b) < 1e-6;
}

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
  design.round = 1;
  return design;
}

void place(eco::RoomDesign& design, const std::string& name, long site, int row, long sites)
{
  eco::RoomInstance inst;
  inst.name = name;
  inst.width = sites * siteWidth;
  inst.height = rowHeight;
  inst.x = site * siteWidth;
  inst.y = row * rowHeight;
  design.instances.push_back(inst);
}

void allowance()
{
  eco::RoomDesign design = rows(40, 200);
  design.startArea = 1000;

  design.round = 1;
  EXPECT(near(eco::Room(design).areaLeft(), 25.0));

  design.round = 2;
  EXPECT(near(eco::Room(design).areaLeft(), 30.0));

  design.spentArea = 20;
  eco::Room second(design);
  EXPECT(near(second.areaLeft(), 10.0));
  eco::Placement at;
  std::string reason;
  EXPECT(second.findSite(4 * siteWidth, eco::Point{5000, 5000}, at, reason));
  second.addCell("eco_r2_1", 4 * siteWidth, rowHeight, at, 4.0);
  EXPECT(near(second.areaLeft(), 6.0));

  design.round = 3;
  design.spentArea = 30;
  eco::Room spent(design);
  EXPECT(near(spent.areaLeft(), 0.0));
  EXPECT(!spent.findSite(siteWidth, eco::Point{5000, 5000}, at, reason));
  EXPECT(reason == "area_budget");

  // the reserve is not held back when the export says round 2
  design.spentArea = 24.99;
  design.round = 1;
  EXPECT(eco::Room(design).areaLeft() < 0.02);
  design.round = 2;
  EXPECT(near(eco::Room(design).areaLeft(), 5.01));
}

void roundsStayInAllowance()
{
  eco::RoomDesign design = rows(40, 200);
  design.startArea = 100;
  design.settings.regionShare = 1.0;
  design.settings.regionUtil = 1.0;
  const long width = 10 * siteWidth;
  const double area = 10 * siteArea;

  double spent = 0;
  int perRound[3] = {0, 0, 0};
  for (int round = 1; round <= 3; ++round) {
    design.round = round;
    design.spentArea = spent;
    eco::Room room(design);
    eco::Placement at;
    std::string reason;
    int added = 0;
    while (room.findSite(width, eco::Point{5400, 5400}, at, reason)) {
      room.addCell("eco_r" + std::to_string(round) + "_" + std::to_string(added + 1), width, rowHeight, at, area);
      ++added;
    }
    EXPECT(reason == "area_budget");
    perRound[round - 1] = added;
    spent += added * area;
    if (round == 1)
      EXPECT(spent <= 2.5 + 1e-9);
  }
  EXPECT(perRound[0] == 17);
  EXPECT(perRound[1] == 3);
  EXPECT(perRound[2] == 0);
  EXPECT(spent <= 3.0 + 1e-9);
}

void reservations()
{
  eco::RoomDesign design = rows(40, 200);
  design.settings.regionRows = 2;
  design.round = 2;
  eco::Room room(design);

  eco::Point here{100, 100};
  eco::Point there{5000, 5000};
  double block = room.areaLeft();
  double region = room.regionAreaLeft(here);
  double other = room.regionAreaLeft(there);

  room.reserveArea(here, 0.5);
  EXPECT(near(room.areaLeft(), block - 0.5));
  EXPECT(near(room.regionAreaLeft(here), region - 0.5));
  EXPECT(near(room.regionAreaLeft(there), other));

  room.releaseReserve(here, 0.2);
  EXPECT(near(room.areaLeft(), block - 0.3));
  EXPECT(near(room.regionAreaLeft(here), region - 0.3));

  // releasing more than was reserved gives nothing extra
  room.releaseReserve(here, 5.0);
  EXPECT(near(room.areaLeft(), block));
  EXPECT(near(room.regionAreaLeft(here), region));
  room.releaseReserve(there, 1.0);
  EXPECT(near(room.regionAreaLeft(there), other));
  EXPECT(near(room.areaLeft(), block));
}

void regionGrid()
{
  // an eighth of the 10800 DBU core (1350) beats two rows (540)
  eco::RoomDesign design = rows(40, 213);
  design.settings.regionRows = 2;
  design.round = 2;
  eco::Room room(design);

  double square = 0.5 * 125 * siteArea;
  EXPECT(near(room.regionAreaLeft(eco::Point{0, 0}), square));
  room.reserveArea(eco::Point{1349, 1349}, 0.1);
  EXPECT(near(room.regionAreaLeft(eco::Point{0, 0}), square - 0.1));
  EXPECT(near(room.regionAreaLeft(eco::Point{1350, 0}), square));
  EXPECT(near(room.regionAreaLeft(eco::Point{0, 1350}), square));

  // the last column takes the 702 DBU left over
  double wide = 0.5 * 38 * 5 * siteArea;
  EXPECT(near(room.regionAreaLeft(eco::Point{10800, 0}), wide));
  EXPECT(near(room.regionAreaLeft(eco::Point{11450, 0}), wide));
  EXPECT(near(room.regionAreaLeft(eco::Point{9449, 0}), square));

  // points outside the core count to the nearest region
  EXPECT(near(room.regionAreaLeft(eco::Point{-500, -500}), square - 0.1));

  // region_rows wins on a small core
  eco::RoomDesign small = rows(40, 213);
  small.round = 2;
  eco::Room one(small);
  EXPECT(near(one.regionAreaLeft(eco::Point{0, 0}), 0.5 * 40 * 213 * siteArea));
  EXPECT(near(one.regionAreaLeft(eco::Point{11000, 10000}), 0.5 * 40 * 213 * siteArea));
}

void utilizationCap()
{
  eco::RoomDesign design = rows(40, 200);
  design.settings.regionRows = 2;
  design.round = 2;
  for (int r = 0; r < 4; ++r)
    place(design, "u_row" + std::to_string(r), 0, r, 25);

  // With 100 of 125 sites taken, half the free area would be 12.5 sites
  // and 85% utilization allows only 6.25.
  eco::Room room(design);
  EXPECT(near(room.regionAreaLeft(eco::Point{0, 0}), 6.25 * siteArea));

  design.instances.clear();
  design.blockages.push_back(eco::RoomBlockage{eco::Box{0, 0, 1350, 1350}, eco::BlockageKind::hard});
  eco::Room blocked(design);
  EXPECT(near(blocked.regionAreaLeft(eco::Point{0, 0}), 0.0));
}

void spillToNextRegion()
{
  eco::RoomDesign design = rows(40, 200);
  design.settings.regionRows = 2;
  design.round = 2;
  design.startArea = 100000;
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  eco::Point ideal{1300, 600};
  EXPECT(room.findSite(2 * siteWidth, ideal, at, reason));
  EXPECT(at.x == 1242 && at.y == 540);

  room.reserveArea(ideal, room.regionAreaLeft(ideal));
  EXPECT(room.findSite(2 * siteWidth, ideal, at, reason));
  EXPECT(at.x == 1350 && at.y == 540);

  // every region out of budget
  for (long x = 0; x < 10800; x += 1350) {
    for (long y = 0; y < 10800; y += 1350) {
      eco::Point corner{x, y};
      room.reserveArea(corner, room.regionAreaLeft(corner));
    }
  }
  EXPECT(!room.findSite(2 * siteWidth, ideal, at, reason));
  EXPECT(reason == "area_budget");

  room.releaseReserve(eco::Point{0, 1350}, 1.0);
  EXPECT(room.findSite(2 * siteWidth, ideal, at, reason));
  EXPECT(at.y == 1350 && at.x == 1242);

  // a spent region takes no cell either
  room.addCell("eco_r2_1", 2 * siteWidth, rowHeight, at, room.regionAreaLeft(eco::Point{at.x, at.y}));
  EXPECT(!room.findSite(2 * siteWidth, ideal, at, reason));
  EXPECT(reason == "area_budget");
}

void blockAllowanceCoversCell()
{
  eco::RoomDesign design = rows(40, 200);
  design.round = 2;
  design.startArea = 3 * siteArea / 0.03;
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(3 * siteWidth, eco::Point{5000, 5000}, at, reason));
  EXPECT(!room.findSite(4 * siteWidth, eco::Point{5000, 5000}, at, reason));
  EXPECT(reason == "area_budget");

  // no site at all outranks the budget
  eco::RoomDesign full = rows(2, 20);
  full.round = 2;
  full.spentArea = 100;
  place(full, "u_fill0", 0, 0, 20);
  place(full, "u_fill1", 0, 1, 20);
  eco::Room closed(full);
  EXPECT(!closed.findSite(siteWidth, eco::Point{0, 0}, at, reason));
  EXPECT(reason == "no_site");
}

}

int main()
{
  allowance();
  roundsStayInAllowance();
  reservations();
  regionGrid();
  utilizationCap();
  spillToNextRegion();
  blockAllowanceCoversCell();

  if (failures || checks == 0) {
    std::fprintf(stderr, "%d of %d checks failed\n", failures, checks);
    return 1;
  }
  std::printf("%d checks passed\n", checks);
  return 0;
}
