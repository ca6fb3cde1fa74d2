#pragma once

#include <string>
#include <unordered_map>
#include <vector>

#include "netlist.h"

namespace eco {

// net of a pin that no foreign shape can be on: a net the edit makes
constexpr int freshNet = -2;
// a pin with no net, checked for overlap only
constexpr int unconnected = -1;

bool knownOrient(const std::string& orient);
// master frame to the placed cell, for R0, MX, MY and R180
bool placeBox(const Rect& box, long width, long height, long x, long y, const std::string& orient, Rect& out);
// own widened by spacing meets other with positive area
bool widenedOverlap(const Rect& own, long spacing, const Rect& other);
// via centres that keep the via's pin box inside the pin rectangle, a closed box
bool candidateBox(const Rect& pinRect, const Rect& viaBox, Rect& out);
// via centres at which the via's box, widened by spacing, meets shape with
// positive area, an open box
Rect blockedBox(const Rect& shape, const Rect& viaBox, long spacing);
bool meets(const Rect& closed, const Rect& open);
// whether the closed boxes less the open ones leave any point
bool anyLeft(std::vector<Rect> closed, const std::vector<Rect>& open);

// whether boxes hold every piece, leaving out parts of no area
bool covers(const std::vector<Rect>& boxes, std::vector<Rect> pieces);

// A register's clock wires and its clock pin: unknown when no kept shape of
// the clock net lands on the old pin, kept when the new pin holds every part
// that the old pin held, lost otherwise. A via cut lands on the pin layer
// below it as well as on its own layer.
enum class Contact { unknown, kept, lost };
Contact pinContact(const std::vector<KeptShape>& wires, const std::vector<CellShape>& before,
                   const std::vector<CellShape>& after);

struct Foreign {
  Rect box;
  int role = pinRole;
  int net = -1;
  bool dontTouch = true;
};

struct PlacedCell {
  const MasterShapes* shapes = nullptr;
  long width = 0, height = 0;
  long x = 0, y = 0;
  std::string orient = "R0";
  std::vector<int> pinNets;   // by MasterShapes::pins
};

struct CellFindings {
  struct Hit {
    int pin;       // -1 for an obstruction
    int foreign;
  };
  bool placed = true;         // false for an orientation that placeBox does not know
  std::vector<Hit> overlaps;
  std::vector<Hit> blocks;    // foreign shapes that block some access point of a pin
  std::vector<int> closed;    // pins left with no access point by the dont_touch shapes
};

// firstOnly stops at the first dont_touch overlap or closed pin and skips blocks
CellFindings analyseCell(const AccessRules& rules, const PlacedCell& cell, const std::vector<Foreign>& foreign,
                         bool firstOnly);

// long boxes are entered in every bin they cross
class ShapeGrid {
public:
  void build(const std::vector<Rect>& boxes, long side);
  void find(const Rect& area, std::vector<int>& out) const;
  bool empty() const { return boxes_.empty(); }

private:
  std::vector<Rect> boxes_;
  long x0_ = 0, y0_ = 0, side_ = 1;
  long columns_ = 0, rows_ = 0;
  std::vector<std::vector<int>> bins_;
};

// dont_touch shapes of the design part against new, resized and moved cells
class KeptAccess {
public:
  explicit KeptAccess(const Design& design);
  bool active() const { return active_; }
  size_t shapeCount() const { return design_.keptShapes.size(); }
  bool clear(int master, long x, long y, const std::string& orient, const std::vector<int>& pinNets) const;
  // the kept shapes of net on pin of the old master at its place, against
  // the same pin of the new master at its place
  Contact pinContact(int net, const std::string& pin, int oldMaster, long oldX, long oldY, int newMaster, long newX,
                     long newY, const std::string& orient) const;

private:
  const Design& design_;
  bool active_ = false;
  long margin_ = 0;
  ShapeGrid grid_;
  std::unordered_map<int, std::vector<int>> byNet_;
};

// eco-engine -access IN OUT; throws InputError
void runAccessCheck(const std::string& inputPath, const std::string& outputPath);
std::string accessResult(const std::string& inputPath);

}
