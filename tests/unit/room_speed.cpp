#include "room.h"

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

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
const int rowCount = 400;
const int siteCount = 1000;
const int cellCount = 45000;

// fixed-seed generator, so every run builds the same block
struct Sequence {
  std::uint64_t state = 0x9e3779b97f4a7c15ULL;
  long next(long range)
  {
    state = state * 6364136223846793005ULL + 1442695040888963407ULL;
    return static_cast<long>((state >> 33) % static_cast<std::uint64_t>(range));
  }
};

using Clock = std::chrono::steady_clock;

double seconds(Clock::time_point since)
{
  return std::chrono::duration<double>(Clock::now() - since).count();
}

eco::RoomDesign tile(Sequence& sequence)
{
  eco::RoomDesign design;
  design.dbu = 1000;
  design.core = eco::Box{0, 0, siteCount * siteWidth, rowCount * rowHeight};
  design.startArea = 3300;
  design.round = 1;
  for (int r = 0; r < rowCount; ++r)
    design.rows.push_back(eco::RoomRow{"ROW_" + std::to_string(r), 0, r * rowHeight, r % 2 ? "MX" : "R0",
                                       siteCount, siteWidth, siteWidth, rowHeight});

  // macros with halos and pin keep-outs
  for (int m = 0; m < 4; ++m) {
    eco::RoomInstance sram;
    sram.name = "sram" + std::to_string(m);
    sram.x = (100 + 220 * m) * siteWidth;
    sram.y = 40 * rowHeight;
    sram.width = 120 * siteWidth;
    sram.height = 60 * rowHeight;
    sram.macro = true;
    sram.fixed = true;
    sram.dontTouch = true;
    design.instances.push_back(sram);
    eco::Box halo{sram.x - 10 * siteWidth, sram.y - 2 * rowHeight, sram.x + sram.width + 10 * siteWidth,
                  sram.y + sram.height + 2 * rowHeight};
    design.blockages.push_back(eco::RoomBlockage{halo, eco::BlockageKind::halo});
    design.blockages.push_back(eco::RoomBlockage{eco::Box{halo.x0, halo.y1, halo.x1, halo.y1 + rowHeight},
                                                 eco::BlockageKind::keepout});
  }

  // standard cells left to right, skipping the macro rows' blocked span
  int placed = 0;
  for (int r = 0; r < rowCount && placed < cellCount; ++r) {
    bool macroRow = r >= 37 && r < 104;
    long site = 0;
    while (placed < cellCount) {
      site += sequence.next(5);
      if (macroRow && site >= 90 && site < 90 + 4 * 220)
        site = 90 + 4 * 220;
      long width = 2 + sequence.next(7);
      if (site + width > siteCount)
        break;
      eco::RoomInstance cell;
      cell.name = "u" + std::to_string(placed);
      cell.x = site * siteWidth;
      cell.y = r * rowHeight;
      cell.orient = r % 2 ? "MX" : "R0";
      cell.width = width * siteWidth;
      cell.height = rowHeight;
      cell.tap = site == 0;
      cell.physical = cell.tap;
      cell.dontTouchNet = sequence.next(10) == 0;
      cell.filler = !cell.tap && sequence.next(20) == 0;
      design.instances.push_back(cell);
      ++placed;
      site += width;
    }
  }

  // 300 x 300 gcells on nine layers
  const int gcells = 300;
  for (int i = 0; i <= gcells; ++i) {
    design.gcellX.push_back(i * design.core.x1 / gcells);
    design.gcellY.push_back(i * design.core.y1 / gcells);
  }
  for (int l = 0; l < 9; ++l)
    design.layers.push_back(eco::RoomLayer{"M" + std::to_string(l + 1), l + 1, l % 2 == 0, 36 + 8 * l});
  design.gcells.reserve(9 * gcells * gcells);
  for (int l = 0; l < 9; ++l) {
    for (int iy = 0; iy < gcells; ++iy) {
      for (int ix = 0; ix < gcells; ++ix)
        design.gcells.push_back(eco::RoomGcell{l, ix, iy, 10, static_cast<int>(6 + sequence.next(5))});
    }
  }
  design.settings.lowestLayer = 2;
  return design;
}

}

int main()
{
  Sequence sequence;
  eco::RoomDesign design = tile(sequence);
  EXPECT(design.instances.size() == cellCount + 4);

  Clock::time_point start = Clock::now();
  eco::Room room(design);
  double build = seconds(start);

  // site searches
  Clock::time_point phase = Clock::now();
  int sites = 0;
  eco::Placement at;
  std::string reason;
  for (int q = 0; q < 20000; ++q) {
    eco::Point ideal{sequence.next(design.core.x1), sequence.next(design.core.y1)};
    if (room.findSite(siteWidth * (2 + sequence.next(6)), ideal, at, reason))
      ++sites;
  }
  double findSites = seconds(phase);

  // route checks over a few gcells to a few hundred
  phase = Clock::now();
  int routes = 0;
  for (int q = 0; q < 20000; ++q) {
    std::vector<eco::Point> pins;
    long x = sequence.next(design.core.x1), y = sequence.next(design.core.y1);
    int count = 2 + static_cast<int>(sequence.next(4));
    for (int p = 0; p < count; ++p)
      pins.push_back(eco::Point{x + sequence.next(40000) - 20000, y + sequence.next(40000) - 20000});
    if (room.routeFits(pins, reason))
      ++routes;
  }
  double routeChecks = seconds(phase);

  // growth of existing cells
  phase = Clock::now();
  int grown = 0, refused = 0;
  std::vector<eco::Move> moves;
  for (int q = 0; q < 10000; ++q) {
    const eco::RoomInstance& inst = design.instances[4 + sequence.next(cellCount)];
    if (room.findGrowth(inst.name, inst.width + siteWidth * (1 + sequence.next(3)), moves, reason))
      ++grown;
    else if (reason == "dont_touch")
      ++refused;
  }
  double growths = seconds(phase);

  // committed edits
  phase = Clock::now();
  int added = 0;
  for (int q = 0; q < 3000; ++q) {
    eco::Point ideal{sequence.next(design.core.x1), sequence.next(design.core.y1)};
    long width = siteWidth * (2 + sequence.next(4));
    if (!room.findSite(width, ideal, at, reason))
      continue;
    std::vector<eco::Point> pins{ideal, eco::Point{at.x, at.y}, eco::Point{ideal.x + 3000, ideal.y - 2000}};
    if (!room.routeFits(pins, reason))
      continue;
    room.addCell("eco_r1_" + std::to_string(q), width, rowHeight, at, 0.01458 * width / siteWidth);
    room.useRoute(pins);
    ++added;
  }
  for (int q = 0; q < 1000; ++q) {
    const eco::RoomInstance& inst = design.instances[4 + sequence.next(cellCount)];
    if (inst.filler || !room.findGrowth(inst.name, inst.width + siteWidth, moves, reason))
      continue;
    room.resizeCell(inst.name, inst.width + siteWidth, 0.01458, moves);
  }
  double commits = seconds(phase);

  double total = seconds(start);
  std::printf("build %.3f s, 20000 findSite %.3f s (%d found), 20000 routeFits %.3f s (%d fit)\n", build, findSites,
              sites, routeChecks, routes);
  std::printf("10000 findGrowth %.3f s (%d grown, %d dont_touch), commits %.3f s (%d cells), total %.3f s\n", growths,
              grown, refused, commits, added, total);

  EXPECT(sites > 10000);
  EXPECT(routes > 0);
  EXPECT(grown > 0 && refused > 0);
  EXPECT(added > 0);
  EXPECT(total < 20.0);

  if (failures || checks == 0) {
    std::fprintf(stderr, "%d of %d checks failed\n", failures, checks);
    return 1;
  }
  std::printf("%d checks passed\n", checks);
  return 0;
}
