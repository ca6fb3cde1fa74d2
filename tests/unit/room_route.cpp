#include "room.h"

#include <algorithm>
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

// A 10 x 10 grid of 1000 DBU gcells. M1 sits below the lowest signal layer.
eco::RoomDesign grid(int capacity)
{
  eco::RoomDesign design;
  design.dbu = 1000;
  design.core = eco::Box{0, 0, 10000, 10000};
  for (int i = 0; i <= 10; ++i) {
    design.gcellX.push_back(i * 1000);
    design.gcellY.push_back(i * 1000);
  }
  const char* names[] = {"M1", "M2", "M3", "M4", "M5"};
  for (int l = 0; l < 5; ++l)
    design.layers.push_back(eco::RoomLayer{names[l], l + 1, l % 2 == 0, 36});
  for (int l = 0; l < 5; ++l) {
    for (int ix = 0; ix < 10; ++ix) {
      for (int iy = 0; iy < 10; ++iy)
        design.gcells.push_back(eco::RoomGcell{l, ix, iy, capacity, 0});
    }
  }
  design.settings.lowestLayer = 2;
  return design;
}

void setUsage(eco::RoomDesign& design, int layer, int ix, int iy, int usage)
{
  for (eco::RoomGcell& gcell : design.gcells) {
    if (gcell.layer == layer && gcell.ix == ix && gcell.iy == iy)
      gcell.usage = usage;
  }
}

void openGrid()
{
  eco::Room room(grid(2));
  std::string reason;
  EXPECT(room.routeFits({{500, 500}, {9500, 9500}}, reason));
  EXPECT(reason.empty());
  EXPECT(room.routeFits({{500, 500}, {5500, 2500}, {9500, 9500}, {200, 9000}}, reason));
  EXPECT(room.routeFits({{100, 100}, {900, 900}}, reason));
  EXPECT(room.routeFits({{100, 100}}, reason));
  EXPECT(room.routeFits({}, reason));
  EXPECT(room.routeFits({{-300, -300}, {25000, 500}}, reason));
}

void fullGcell()
{
  std::string reason;
  std::vector<eco::Point> pins{{500, 500}, {5500, 3500}};

  // the mirrored L avoids full vertical tracks at the far end
  eco::RoomDesign design = grid(2);
  setUsage(design, 1, 5, 3, 2);
  setUsage(design, 3, 5, 3, 2);
  EXPECT(eco::Room(design).routeFits(pins, reason));

  // both directions full there
  setUsage(design, 2, 5, 3, 2);
  setUsage(design, 4, 5, 3, 2);
  eco::Room full(design);
  EXPECT(!full.routeFits(pins, reason));
  EXPECT(reason == "no_tracks");

  // M1 has room, but it is below the lowest signal layer
  EXPECT(!full.routeFits(pins, reason));
  design.settings.lowestLayer = 1;
  EXPECT(eco::Room(design).routeFits(pins, reason));

  // one spare track on any horizontal layer is enough
  eco::RoomDesign upper = grid(2);
  setUsage(upper, 2, 3, 0, 2);
  EXPECT(eco::Room(upper).routeFits({{500, 500}, {5500, 500}}, reason));
  setUsage(upper, 4, 3, 0, 2);
  EXPECT(!eco::Room(upper).routeFits({{500, 500}, {5500, 500}}, reason));
  EXPECT(reason == "no_tracks");
  EXPECT(eco::Room(upper).routeFits({{500, 500}, {2500, 500}}, reason));
}

void useTakesTracks()
{
  eco::RoomDesign design = grid(1);
  design.layers.pop_back();
  design.gcells.erase(std::remove_if(design.gcells.begin(), design.gcells.end(),
                                     [](const eco::RoomGcell& gcell) { return gcell.layer == 4; }),
                      design.gcells.end());
  eco::Room room(design);
  std::string reason;

  // a straight run has one shape only
  std::vector<eco::Point> straight{{500, 500}, {5500, 500}};
  EXPECT(room.routeFits(straight, reason));
  room.useRoute(straight);
  EXPECT(!room.routeFits(straight, reason));
  EXPECT(reason == "no_tracks");
  EXPECT(room.routeFits({{500, 1500}, {5500, 1500}}, reason));

  // an L takes its mirror once the first shape is used
  std::vector<eco::Point> bend{{500, 2500}, {4500, 6500}};
  EXPECT(room.routeFits(bend, reason));
  room.useRoute(bend);
  EXPECT(room.routeFits(bend, reason));
  room.useRoute(bend);
  EXPECT(!room.routeFits(bend, reason));
  EXPECT(reason == "no_tracks");
}

void legsShareGcells()
{
  // Driver, new cell and sink sit on one row, so the legs share gcells 1 to 5.
  std::vector<eco::Point> pins{{500, 500}, {5500, 500}, {1500, 500}};
  std::string reason;

  eco::RoomDesign single = grid(1);
  single.layers.pop_back();
  single.gcells.erase(std::remove_if(single.gcells.begin(), single.gcells.end(),
                                     [](const eco::RoomGcell& gcell) { return gcell.layer == 4; }),
                      single.gcells.end());
  EXPECT(!eco::Room(single).routeFits(pins, reason));
  EXPECT(reason == "no_tracks");

  EXPECT(eco::Room(grid(1)).routeFits(pins, reason));
  EXPECT(eco::Room(grid(2)).routeFits(pins, reason));
}

void noMap()
{
  eco::RoomDesign design;
  design.core = eco::Box{0, 0, 10000, 10000};
  eco::Room room(design);
  std::string reason;
  EXPECT(!room.routeFits({{500, 500}, {5500, 500}}, reason));
  EXPECT(reason == "no_tracks");
}

}

int main()
{
  openGrid();
  fullGcell();
  useTakesTracks();
  legsShareGcells();
  noMap();

  if (failures || checks == 0) {
    std::fprintf(stderr, "%d of %d checks failed\n", failures, checks);
    return 1;
  }
  std::printf("%d checks passed\n", checks);
  return 0;
}
