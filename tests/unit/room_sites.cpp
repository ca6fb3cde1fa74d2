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

eco::RoomDesign rows(int count, int sites, long x = 0)
{
  eco::RoomDesign design;
  design.dbu = 1000;
  for (int r = 0; r < count; ++r) {
    eco::RoomRow row;
    row.name = "ROW_" + std::to_string(r);
    row.x = x;
    row.y = r * rowHeight;
    row.orient = r % 2 ? "MX" : "R0";
    row.count = sites;
    row.step = siteWidth;
    row.siteWidth = siteWidth;
    row.siteHeight = rowHeight;
    design.rows.push_back(row);
  }
  design.core = eco::Box{x, 0, x + sites * siteWidth, count * rowHeight};
  design.startArea = 1000;
  design.round = 2;
  design.settings.regionShare = 1.0;
  design.settings.regionUtil = 1.0;
  return design;
}

eco::RoomInstance& place(eco::RoomDesign& design, const std::string& name, long site, int row, long sites)
{
  eco::RoomInstance inst;
  inst.name = name;
  inst.width = sites * siteWidth;
  inst.height = rowHeight;
  inst.x = design.rows[row].x + site * siteWidth;
  inst.y = row * rowHeight;
  inst.orient = row % 2 ? "MX" : "R0";
  design.instances.push_back(inst);
  return design.instances.back();
}

void fillRow(eco::RoomDesign& design, int row, long from, long to, const std::string& prefix)
{
  for (long s = from; s < to; ++s)
    place(design, prefix + std::to_string(row) + "_" + std::to_string(s), s, row, 1);
}

bool overlaps(const eco::Placement& at, long width, const eco::Box& box)
{
  return at.x < box.x1 && box.x0 < at.x + width && at.y < box.y1 && box.y0 < at.y + rowHeight;
}

void emptyCore()
{
  eco::Room room(rows(20, 100));
  eco::Placement at;
  std::string reason;

  EXPECT(room.findSite(108, eco::Point{2700, 2700}, at, reason));
  EXPECT(reason.empty());
  EXPECT(at.x == 2646);
  EXPECT(at.y == 2430);
  EXPECT(at.orient == "MX");

  eco::Placement again;
  EXPECT(room.findSite(108, eco::Point{2700, 2700}, again, reason));
  EXPECT(again.x == at.x && again.y == at.y);

  EXPECT(room.findSite(108, eco::Point{2700, 2835}, at, reason));
  EXPECT(at.y == 2700 && at.orient == "R0");
}

void occupiedAndFillers()
{
  eco::RoomDesign design = rows(3, 40);
  fillRow(design, 1, 0, 40, "u");
  fillRow(design, 0, 0, 40, "u");
  fillRow(design, 2, 0, 18, "u");
  fillRow(design, 2, 22, 40, "u");
  eco::RoomInstance& filler = place(design, "FILLER_1", 18, 2, 2);
  filler.filler = true;
  filler.physical = true;
  eco::RoomInstance& decap = place(design, "DECAP_1", 20, 2, 2);
  decap.decap = true;
  decap.physical = true;
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(4 * siteWidth, eco::Point{20 * siteWidth, 405}, at, reason));
  EXPECT(at.x == 18 * siteWidth && at.y == 540);
  EXPECT(!room.findSite(5 * siteWidth, eco::Point{20 * siteWidth, 405}, at, reason));
  EXPECT(reason == "no_site");
}

void widthRoundsUp()
{
  eco::RoomDesign design = rows(1, 40);
  fillRow(design, 0, 0, 10, "u");
  fillRow(design, 0, 13, 40, "u");
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(3 * siteWidth, eco::Point{600, 135}, at, reason));
  EXPECT(at.x == 10 * siteWidth);
  EXPECT(!room.findSite(3 * siteWidth + 1, eco::Point{600, 135}, at, reason));
  EXPECT(reason == "no_site");
}

void blockages()
{
  eco::RoomDesign design = rows(1, 60);
  design.blockages.push_back(eco::RoomBlockage{eco::Box{0, 0, 20 * siteWidth, 270}, eco::BlockageKind::hard});
  design.blockages.push_back(eco::RoomBlockage{eco::Box{20 * siteWidth, 0, 30 * siteWidth, 270}, eco::BlockageKind::soft});
  design.blockages.push_back(eco::RoomBlockage{eco::Box{40 * siteWidth + 10, 0, 50 * siteWidth, 270}, eco::BlockageKind::keepout});
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(2 * siteWidth, eco::Point{5 * siteWidth, 135}, at, reason));
  EXPECT(at.x == 20 * siteWidth);

  EXPECT(room.findSite(2 * siteWidth, eco::Point{25 * siteWidth, 135}, at, reason));
  EXPECT(at.x == 24 * siteWidth);

  // keep-out starting inside site 40 closes that site too
  EXPECT(room.findSite(2 * siteWidth, eco::Point{45 * siteWidth, 135}, at, reason));
  EXPECT(at.x == 38 * siteWidth);
}

void macroHalo()
{
  eco::RoomDesign design = rows(40, 100);
  eco::RoomInstance& sram = place(design, "sram0", 40, 15, 20);
  sram.height = 10 * rowHeight;
  sram.orient = "R0";
  sram.macro = true;
  sram.fixed = true;
  sram.dontTouch = true;
  eco::Box halo{30 * siteWidth, 12 * rowHeight, 70 * siteWidth, 28 * rowHeight};
  design.blockages.push_back(eco::RoomBlockage{halo, eco::BlockageKind::halo});
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  eco::Point inside{35 * siteWidth, 14 * rowHeight};
  EXPECT(room.findSite(3 * siteWidth, inside, at, reason));
  EXPECT(!overlaps(at, 3 * siteWidth, halo));
  EXPECT(at.x == 27 * siteWidth && at.y == 13 * rowHeight);

  eco::RoomDesign tight = design;
  tight.settings.reachRows = 1;
  eco::Room small(tight);
  EXPECT(!small.findSite(3 * siteWidth, eco::Point{50 * siteWidth, 20 * rowHeight}, at, reason));
  EXPECT(reason == "no_site");
}

void rotatedMacro()
{
  eco::RoomDesign design = rows(10, 40);
  eco::RoomInstance macro;
  macro.name = "sram1";
  macro.width = 6 * rowHeight;
  macro.height = 10 * siteWidth;
  macro.x = 0;
  macro.y = 0;
  macro.orient = "R90";
  macro.macro = true;
  design.instances.push_back(macro);
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(siteWidth, eco::Point{0, 135}, at, reason));
  EXPECT(at.x == 10 * siteWidth && at.y == 0);
  EXPECT(room.findSite(siteWidth, eco::Point{0, 6 * rowHeight + 135}, at, reason));
  EXPECT(at.x == 0 && at.y == 6 * rowHeight);
}

void coreAndGrid()
{
  eco::RoomDesign design = rows(2, 40, 27);
  design.core.x1 = 27 + 30 * siteWidth;
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(2 * siteWidth, eco::Point{100, 135}, at, reason));
  EXPECT((at.x - 27) % siteWidth == 0);
  EXPECT(at.x == 27 && at.y == 0);

  EXPECT(room.findSite(2 * siteWidth, eco::Point{27 + 35 * siteWidth, 135}, at, reason));
  EXPECT(at.x + 2 * siteWidth <= design.core.x1);
  EXPECT(at.x == 27 + 28 * siteWidth);
}

void reachAndTies()
{
  eco::RoomDesign design = rows(21, 200);
  for (int r = 0; r < 21; ++r)
    fillRow(design, r, 0, 200, "u");
  design.instances.erase(design.instances.begin() + 10 * 200 + 112);
  design.instances.erase(design.instances.begin() + 10 * 200 + 88);
  eco::Room room(design);

  // two free sites at equal distance: lower x wins
  eco::Placement at;
  std::string reason;
  eco::Point ideal{100 * siteWidth - 27 + siteWidth, 10 * rowHeight + 135};
  EXPECT(room.findSite(siteWidth, ideal, at, reason));
  EXPECT(at.y == 10 * rowHeight);
  EXPECT(at.x == 88 * siteWidth);

  eco::RoomDesign stacked = rows(21, 200);
  for (int r = 0; r < 21; ++r)
    fillRow(stacked, r, 0, 200, "u");
  stacked.instances.erase(stacked.instances.begin() + 12 * 200 + 50);
  stacked.instances.erase(stacked.instances.begin() + 8 * 200 + 50);
  eco::Room vertical(stacked);
  EXPECT(vertical.findSite(siteWidth, eco::Point{50 * siteWidth + 27, 10 * rowHeight + 135}, at, reason));
  EXPECT(at.y == 8 * rowHeight && at.x == 50 * siteWidth);

  // row 0 lies 10 row heights from row 10 but 11 from row 11, and the same across
  eco::RoomDesign far = rows(22, 60);
  for (int r = 1; r < 22; ++r)
    fillRow(far, r, 0, 60, "u");
  eco::Room reach(far);
  EXPECT(reach.findSite(siteWidth, eco::Point{30 * siteWidth + 27, 10 * rowHeight + 135}, at, reason));
  EXPECT(at.y == 0);
  EXPECT(!reach.findSite(siteWidth, eco::Point{30 * siteWidth + 27, 11 * rowHeight + 135}, at, reason));
  EXPECT(reason == "no_site");
  EXPECT(!reach.findSite(siteWidth, eco::Point{60 * siteWidth + 27 + 2700 + 54, 135}, at, reason));
  EXPECT(reach.findSite(siteWidth, eco::Point{59 * siteWidth + 27 + 2700, 135}, at, reason));
  EXPECT(at.x == 59 * siteWidth);
}

void tallCells()
{
  eco::RoomDesign design = rows(2, 20);
  eco::RoomInstance& tall = place(design, "dff_tall", 0, 0, 19);
  tall.height = 2 * rowHeight;
  eco::Room room(design);

  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(siteWidth, eco::Point{0, 400}, at, reason));
  EXPECT(at.x == 19 * siteWidth);
  EXPECT(!room.findSite(2 * siteWidth, eco::Point{0, 400}, at, reason));
}

void addCellTakesSites()
{
  eco::Room room(rows(1, 10));
  eco::Placement at;
  std::string reason;
  EXPECT(room.findSite(4 * siteWidth, eco::Point{270, 135}, at, reason));
  EXPECT(at.x == 3 * siteWidth);
  room.addCell("eco_r1_1", 4 * siteWidth, rowHeight, at, 0.05832);

  EXPECT(!room.findSite(4 * siteWidth, eco::Point{270, 135}, at, reason));
  EXPECT(room.findSite(3 * siteWidth, eco::Point{270, 135}, at, reason));
  EXPECT(at.x == 0);
  room.addCell("eco_r1_2", 3 * siteWidth, rowHeight, at, 0.04374);

  EXPECT(room.findSite(3 * siteWidth, eco::Point{270, 135}, at, reason));
  EXPECT(at.x == 7 * siteWidth);
  room.addCell("eco_r1_3", 3 * siteWidth, rowHeight, at, 0.04374);
  EXPECT(!room.findSite(siteWidth, eco::Point{270, 135}, at, reason));
  EXPECT(reason == "no_site");
}
}

int main()
{
  emptyCore();
  occupiedAndFillers();
  widthRoundsUp();
  blockages();
  macroHalo();
  rotatedMacro();
  coreAndGrid();
  reachAndTies();
  tallCells();
  addCellTakesSites();

  if (failures || checks == 0) {
    std::fprintf(stderr, "%d of %d checks failed\n", failures, checks);
    return 1;
  }
  std::printf("%d checks passed\n", checks);
  return 0;
}
