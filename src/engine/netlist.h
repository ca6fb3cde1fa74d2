#pragma once

#include <string>
#include <string_view>
#include <unordered_map>
#include <vector>

#include "liberty.h"

namespace eco {

enum class NetKind { signal, clock, power, ground };

class Settings {
public:
  void set(const std::string& key, std::vector<std::string> values) { values_[key] = std::move(values); }
  bool has(const std::string& key) const { return values_.count(key) != 0; }
  double number(const std::string& key, double fallback) const;
  std::vector<std::string> list(const std::string& key) const;
  const std::unordered_map<std::string, std::vector<std::string>>& all() const { return values_; }

private:
  std::unordered_map<std::string, std::vector<std::string>> values_;
};

struct Rect {
  long x0 = 0, y0 = 0, x1 = 0, y1 = 0;
};

struct Master {
  std::string name;
  std::string kind;
  long width = 0, height = 0;
};

struct SiteRow {
  std::string name, site;
  long x = 0, y = 0;
  std::string orient;
  long count = 0, step = 0;
};

struct Site {
  std::string name;
  long width = 0, height = 0;
};

struct Blockage {
  Rect box;
  std::string kind;
};

struct RouteLayer {
  std::string name;
  int index = 0;
  bool horizontal = true;
  long pitch = 0;
};

struct Gcell {
  int layer = 0;
  int ix = 0, iy = 0;
  int capacity = 0, usage = 0;
};

struct Instance {
  std::string name;
  int master = -1;
  int startMaster = -1;   // the master of the export, kept through resizes
  long x = 0, y = 0;
  long startX = 0, startY = 0;
  std::string orient;
  std::string status;
  bool dontTouch = false;
  bool physical = false;
  bool added = false;     // made by an edit of this round
  bool removed = false;
  std::vector<int> pins;
  long line = 0;
};

struct Net {
  std::string name;
  NetKind kind = NetKind::signal;
  bool dontTouch = false;
  bool macroPin = false;
  bool marked = false;
  bool removed = false;
  std::vector<int> pins;
  int driver = -1;
};

// pin access layers, lowest first
enum AccessRole { pinRole = 0, cutRole = 1, routeRole = 2 };
int accessRole(std::string_view name);   // -1 when unknown
const char* accessRoleName(int role);

struct AccessRules {
  bool present = false;
  std::string layer[3];
  long spacing[3] = {0, 0, 0};
  Rect via[3];             // boxes of the default via, relative to its centre
};

struct CellShape {
  int pin = -1;            // index into MasterShapes::pins, -1 for an obstruction
  int role = pinRole;
  Rect box;
};

struct MasterShapes {
  std::vector<std::string> pins;
  std::vector<CellShape> shapes;
  int findPin(const std::string& name) const;
  int addPin(const std::string& name);
};

struct KeptShape {
  int net = -1;
  int role = pinRole;
  Rect box;
};

// an edit that an earlier round dropped, as its change list line
struct RefusedEdit {
  std::vector<std::string> fields;
  long line = 0;
};

struct Pin {
  int instance = -1;            // -1 for a top-level port
  std::string name;
  int net = -1;
  Direction direction = Direction::unknown;
  bool drives = false;          // output of a cell or input port
  bool located = false;         // a port with a placed pin
  long x = 0, y = 0;
};

class Design {
public:
  std::string path;
  std::string name;
  std::string digest;
  long dbu = 1000;
  Rect die, core;
  double startArea = 0;
  double spentArea = 0;
  int round = 1;
  Settings settings;

  std::vector<Master> masters;
  std::vector<SiteRow> rows;
  std::vector<Site> sites;
  std::vector<Blockage> blockages;
  std::vector<RouteLayer> layers;
  std::vector<long> gcellX, gcellY;
  std::vector<Gcell> gcells;

  std::vector<Instance> instances;
  std::vector<Net> nets;
  std::vector<Pin> pins;

  AccessRules access;
  std::vector<MasterShapes> masterShapes;   // by master, empty without master_shape records
  std::vector<KeptShape> keptShapes;
  std::vector<RefusedEdit> refused;

  std::unordered_map<std::string, int> masterIndex, instanceIndex, netIndex, pinIndex;

  std::string pinName(int pin) const;
  int findPin(std::string_view fullName) const;
  int findInstance(const std::string& name) const;
  int findNet(const std::string& name) const;

  int addInstance(const std::string& name, int master, long x, long y, const std::string& orient);
  int addNet(const std::string& name);
  int addPin(int instance, const std::string& name, int net);
  void moveLoad(int pin, int net);
  void setDriver(int net);

  // cell centre, a port's pin, or the die edge nearest an unplaced port's cells
  void pinPosition(int pin, long& x, long& y) const;
  bool hasPosition(int pin) const;
};

// throws InputError
Design readDesign(const std::string& path);

// access_layer and access_via records, shared with the access check input
class RecordReader;
Rect readBox(const RecordReader& reader, size_t first);
int readRole(const RecordReader& reader, size_t field);
bool readAccessRecord(RecordReader& reader, AccessRules& rules);
void checkAccessRules(const AccessRules& rules, const std::string& path, long line, bool any);

}
