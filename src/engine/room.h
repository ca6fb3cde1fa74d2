#pragma once

#include <functional>
#include <string>
#include <unordered_map>
#include <utility>
#include <vector>

namespace eco {

struct Point { long x, y; };
struct Placement { long x, y; std::string orient; };
struct Move { std::string inst; Placement to; };

// the edge of a resized cell that stays where it is
enum class Anchor { none, left, right };

struct Box { long x0 = 0, y0 = 0, x1 = 0, y1 = 0; };

struct RoomRow {
  std::string name;
  long x = 0, y = 0;
  std::string orient = "R0";
  long count = 0;
  long step = 0;
  long siteWidth = 0, siteHeight = 0;
};

struct RoomInstance {
  std::string name;
  long width = 0, height = 0;
  long x = 0, y = 0;
  std::string orient = "R0";
  bool fixed = false;          // fixed, firm or locked
  bool dontTouch = false;
  bool dontTouchNet = false;   // a pin on a dont-touch net
  bool physical = false;
  bool filler = false;
  bool decap = false;
  bool tap = false;
  bool tie = false;
  bool macro = false;          // master class block
};

enum class BlockageKind { hard, soft, halo, keepout };

struct RoomBlockage {
  Box box;
  BlockageKind kind = BlockageKind::hard;
};

struct RoomLayer {
  std::string name;
  int index = 0;
  bool horizontal = true;
  long pitch = 0;
};

// layer is a position in RoomDesign::layers
struct RoomGcell {
  int layer = 0;
  int ix = 0, iy = 0;
  int capacity = 0, usage = 0;
};

struct RoomSettings {
  double reachRows = 10;
  double regionRows = 50;
  double regionShare = 0.5;
  double regionUtil = 0.85;
  double areaAllowance = 0.03;
  double areaReserve = 0.005;
  int maxMoves = 4;
  int lowestLayer = 0;         // RoomLayer::index of the lowest signal layer
};

struct RoomDesign {
  long dbu = 1000;
  Box core;
  std::vector<RoomRow> rows;
  std::vector<RoomInstance> instances;
  std::vector<RoomBlockage> blockages;
  std::vector<RoomLayer> layers;
  std::vector<long> gcellX, gcellY;
  std::vector<RoomGcell> gcells;
  RoomSettings settings;
  double startArea = 0;
  double spentArea = 0;
  int round = 1;
};

// Coordinates are DBU and areas um2. A cell is charged to the region that
// holds its origin. When findGrowth shifts the grown cell itself to the left,
// its new origin is the last entry of moves. Growth past the block or region
// budget is refused with area_budget. A placed cell keeps the sites it covers
// even under a blockage, and they close again once it moves away.
//
// An anchored cell keeps that edge. A wider one grows away from it alone, and
// a narrower one with its right edge anchored moves right by whole sites. The
// engine anchors only a register under its clock pin rule, which may change
// although it has a pin on a dont-touch net. Growth that fits only by moving
// the anchored edge is refused with dont_touch.
class Room {
public:
  explicit Room(const RoomDesign& design);

  bool findSite(long width, Point ideal, Placement& out, std::string& reason,
                const std::function<bool(const Placement&)>& accept = {}) const;
  bool findGrowth(const std::string& inst, long newWidth, std::vector<Move>& moves, std::string& reason,
                  Anchor anchor = Anchor::none) const;
  bool routeFits(const std::vector<Point>& pins, std::string& reason) const;

  void addCell(const std::string& name, long width, long height, const Placement& at, double area);
  void resizeCell(const std::string& name, long newWidth, double areaDelta, const std::vector<Move>& moves);
  void removeCell(const std::string& name, double area);
  void useRoute(const std::vector<Point>& pins);

  double areaLeft() const;
  double regionAreaLeft(Point at) const;
  void reserveArea(Point at, double area);
  void releaseReserve(Point at, double area);
  bool movable(const std::string& inst) const;

private:
  static constexpr int freeSite = -1;

  struct Row {
    long x = 0, y = 0, step = 0, siteWidth = 0, siteHeight = 0, count = 0;
    std::string orient;
    std::vector<int> owner;
    std::vector<char> blocked;
  };

  struct Cell {
    std::string name;
    long x = 0, y = 0, width = 0, height = 0;
    std::string orient;
    bool occupies = false;
    bool movable = false;
    bool resizable = false;
    bool fixed = false;
    bool multiRow = false;
  };

  struct Region {
    double budget = 0;
    double spent = 0;
    double reserved = 0;
  };

  struct Layer {
    int index;
    bool horizontal;
    std::vector<int> capacity, usage;
  };

  Box cellBox(const Cell& cell) const;
  void markCell(int id);
  void unmarkCell(int id);
  void blockBox(const Box& box);
  std::pair<size_t, size_t> rowsAcross(long y0, long y1) const;
  bool siteSpan(const Row& row, const Box& box, long& first, long& last) const;
  int rowAt(long x, long y) const;
  int regionAt(long x, long y) const;
  double siteArea(const Row& row) const;

  bool shiftSide(const Row& row, long from, int direction, long need, bool strict,
                 std::vector<std::pair<int, long>>& shifts) const;
  bool growthMoves(int id, const Row& row, long growth, bool strict, Anchor anchor, std::vector<Move>& moves) const;

  int gcellColumn(long x) const;
  int gcellRow(long y) const;
  int spareTracks(const Layer& layer, long gcell) const;
  bool planLeg(int from, int to, int fixed, bool horizontal, std::vector<int>& demand, std::vector<long>& taken,
               bool force) const;
  bool planRoute(const std::vector<Point>& pins, std::vector<long>& taken, bool force) const;

  RoomSettings settings_;
  long dbu_;
  Box core_;
  long rowHeight_ = 0;
  long maxRowHeight_ = 0;

  std::vector<Row> rows_;
  std::vector<Cell> cells_;
  std::unordered_map<std::string, int> cellIndex_;

  long regionSide_ = 1;
  int regionColumns_ = 1, regionRows_ = 1;
  std::vector<Region> regions_;

  double blockAllowance_ = 0;
  double blockSpent_ = 0;
  double blockReserved_ = 0;

  std::vector<long> gcellX_, gcellY_;
  std::vector<Layer> layers_;
  std::vector<int> spareVertical_, spareHorizontal_;
};

}
