#include "netlist.h"

#include <algorithm>
#include <set>

#include "input.h"

namespace eco {

double Settings::number(const std::string& key, double fallback) const {
  auto found = values_.find(key);
  if (found == values_.end() || found->second.empty())
    return fallback;
  double value = 0;
  if (!parseDouble(found->second[0], value))
    return fallback;
  return value;
}

std::vector<std::string> Settings::list(const std::string& key) const {
  auto found = values_.find(key);
  return found == values_.end() ? std::vector<std::string>() : found->second;
}

int accessRole(std::string_view name) {
  if (name == "pin")
    return pinRole;
  if (name == "cut")
    return cutRole;
  if (name == "route")
    return routeRole;
  return -1;
}

const char* accessRoleName(int role) {
  static const char* names[] = {"pin", "cut", "route"};
  return role >= 0 && role < 3 ? names[role] : "?";
}

int MasterShapes::findPin(const std::string& name) const {
  for (size_t i = 0; i < pins.size(); ++i)
    if (pins[i] == name)
      return int(i);
  return -1;
}

int MasterShapes::addPin(const std::string& name) {
  int found = findPin(name);
  if (found >= 0)
    return found;
  pins.push_back(name);
  return int(pins.size()) - 1;
}

std::string Design::pinName(int pin) const {
  const Pin& entry = pins[size_t(pin)];
  if (entry.instance < 0)
    return "/" + entry.name;
  return instances[size_t(entry.instance)].name + "/" + entry.name;
}

int Design::findPin(std::string_view fullName) const {
  auto found = pinIndex.find(std::string(fullName));
  return found == pinIndex.end() ? -1 : found->second;
}

int Design::findInstance(const std::string& instance) const {
  auto found = instanceIndex.find(instance);
  return found == instanceIndex.end() ? -1 : found->second;
}

int Design::findNet(const std::string& net) const {
  auto found = netIndex.find(net);
  return found == netIndex.end() ? -1 : found->second;
}

int Design::addInstance(const std::string& instance, int master, long x, long y, const std::string& orient) {
  Instance entry;
  entry.name = instance;
  entry.master = master;
  entry.startMaster = master;
  entry.x = entry.startX = x;
  entry.y = entry.startY = y;
  entry.orient = orient;
  entry.status = "placed";
  instances.push_back(entry);
  int index = int(instances.size()) - 1;
  instanceIndex[instance] = index;
  return index;
}

int Design::addNet(const std::string& net) {
  Net entry;
  entry.name = net;
  nets.push_back(entry);
  int index = int(nets.size()) - 1;
  netIndex[net] = index;
  return index;
}

int Design::addPin(int instance, const std::string& pin, int net) {
  Pin entry;
  entry.instance = instance;
  entry.name = pin;
  entry.net = net;
  pins.push_back(entry);
  int index = int(pins.size()) - 1;
  if (instance >= 0)
    instances[size_t(instance)].pins.push_back(index);
  if (net >= 0)
    nets[size_t(net)].pins.push_back(index);
  pinIndex[pinName(index)] = index;
  return index;
}

void Design::moveLoad(int pin, int net) {
  int old = pins[size_t(pin)].net;
  if (old >= 0) {
    auto& list = nets[size_t(old)].pins;
    list.erase(std::remove(list.begin(), list.end(), pin), list.end());
  }
  pins[size_t(pin)].net = net;
  if (net >= 0)
    nets[size_t(net)].pins.push_back(pin);
}

void Design::setDriver(int net) {
  Net& entry = nets[size_t(net)];
  entry.driver = -1;
  for (int pin : entry.pins)
    if (pins[size_t(pin)].drives) {
      entry.driver = pin;
      break;
    }
}

void Design::pinPosition(int pin, long& x, long& y) const {
  const Pin& entry = pins[size_t(pin)];
  if (entry.instance >= 0) {
    const Instance& instance = instances[size_t(entry.instance)];
    const Master& master = masters[size_t(instance.master)];
    x = instance.x + master.width / 2;
    y = instance.y + master.height / 2;
    return;
  }
  if (entry.located) {
    x = entry.x;
    y = entry.y;
    return;
  }
  // a port with no placed pin is taken at the die edge nearest the net's cells
  long sumX = 0, sumY = 0, count = 0;
  if (entry.net >= 0)
    for (int other : nets[size_t(entry.net)].pins) {
      const Pin& peer = pins[size_t(other)];
      if (peer.instance < 0)
        continue;
      const Instance& instance = instances[size_t(peer.instance)];
      sumX += instance.x;
      sumY += instance.y;
      ++count;
    }
  if (count == 0) {
    x = (core.x0 + core.x1) / 2;
    y = (core.y0 + core.y1) / 2;
    return;
  }
  x = sumX / count;
  y = sumY / count;
  long toLeft = x - die.x0, toRight = die.x1 - x, toBottom = y - die.y0, toTop = die.y1 - y;
  long nearest = std::min(std::min(toLeft, toRight), std::min(toBottom, toTop));
  if (nearest == toLeft)
    x = die.x0;
  else if (nearest == toRight)
    x = die.x1;
  else if (nearest == toBottom)
    y = die.y0;
  else
    y = die.y1;
}

bool Design::hasPosition(int pin) const {
  const Pin& entry = pins[size_t(pin)];
  return entry.instance >= 0 || entry.located;
}

namespace {

Direction portDirection(std::string_view text) {
  if (text == "input")
    return Direction::input;
  if (text == "output")
    return Direction::output;
  if (text == "inout")
    return Direction::inout;
  return Direction::unknown;
}

struct Pending {
  long line;
  std::string net;
  std::string pin;
};

struct PortPoint {
  long x = 0, y = 0;
  bool given = false;
};

struct PendingShape {
  long line;
  std::string master, pin;
  CellShape shape;
};

struct PendingKept {
  long line;
  std::string net;
  KeptShape shape;
};

// fields of each edit line, the edit number left out
bool refusedFieldsFit(std::string_view kind, size_t count) {
  if (kind == "size")
    return count == 3;
  if (kind == "move")
    return count == 5;
  if (kind == "buffer" || kind == "delay")
    return count >= 9;
  if (kind == "swap_pins")
    return count == 4;
  if (kind == "unbuffer")
    return count == 2;
  return false;
}

}

Rect readBox(const RecordReader& reader, size_t first) {
  Rect box{reader.integer(first), reader.integer(first + 1), reader.integer(first + 2), reader.integer(first + 3)};
  if (box.x0 > box.x1 || box.y0 > box.y1)
    reader.fail("box corners out of order");
  return box;
}

int readRole(const RecordReader& reader, size_t i) {
  int role = accessRole(reader.field(i));
  if (role < 0)
    reader.fail("unknown access role '" + std::string(reader.field(i)) + "'");
  return role;
}

bool readAccessRecord(RecordReader& reader, AccessRules& rules) {
  std::string_view record = reader.field(0);
  if (record == "access_layer") {
    reader.expect(4);
    int role = readRole(reader, 1);
    if (!rules.layer[role].empty())
      reader.fail("second access_layer record for role " + std::string(reader.field(1)));
    rules.layer[role] = std::string(reader.field(2));
    rules.spacing[role] = reader.integer(3);
    if (rules.spacing[role] < 0)
      reader.fail("negative spacing");
    return true;
  }
  if (record == "access_via") {
    reader.expect(6);
    int role = readRole(reader, 1);
    Rect box = readBox(reader, 2);
    if (box.x0 >= box.x1 || box.y0 >= box.y1)
      reader.fail("empty via box");
    rules.via[role] = box;
    return true;
  }
  return false;
}

void checkAccessRules(const AccessRules& rules, const std::string& path, long line, bool any) {
  for (int role = 0; role < 3; ++role)
    any = any || !rules.layer[role].empty() || rules.via[role].x1 > rules.via[role].x0;
  if (!any)
    return;
  for (int role = 0; role < 3; ++role) {
    if (rules.layer[role].empty())
      throw InputError(path, line, std::string("no access_layer record for role ") + accessRoleName(role));
    const Rect& via = rules.via[role];
    if (via.x0 >= via.x1 || via.y0 >= via.y1)
      throw InputError(path, line, std::string("no access_via record for role ") + accessRoleName(role));
  }
}

Design readDesign(const std::string& path) {
  RecordReader reader(path, readFile(path));
  Design design;
  design.path = path;

  if (!reader.next())
    throw InputError(path, 1, "empty file");
  if (reader.field(0) != "eco-design")
    reader.fail("not an eco-design file");
  reader.expect(2);
  if (reader.field(1) != "1")
    reader.fail("unknown eco-design version " + std::string(reader.field(1)));

  std::vector<Pending> connections;
  std::vector<Pending> ports;
  std::vector<std::string> portDirections;
  std::unordered_map<std::string, PortPoint> portPoints;
  std::vector<PendingShape> masterShapes;
  std::vector<PendingKept> keptShapes;
  bool ended = false;
  bool sawInstance = false, sawKept = false, sawAccess = false;

  while (reader.next()) {
    if (ended)
      reader.fail("record after 'end'");
    std::string_view record = reader.field(0);
    if (record == "design") {
      reader.expect(2);
      design.name = std::string(reader.field(1));
    } else if (record == "digest") {
      reader.expect(2);
      design.digest = std::string(reader.field(1));
    } else if (record == "dbu") {
      reader.expect(2);
      design.dbu = reader.integer(1);
      if (design.dbu <= 0)
        reader.fail("dbu must be positive");
    } else if (record == "die" || record == "core") {
      reader.expect(5);
      Rect box{reader.integer(1), reader.integer(2), reader.integer(3), reader.integer(4)};
      (record == "die" ? design.die : design.core) = box;
    } else if (record == "start_area") {
      reader.expect(2);
      design.startArea = reader.number(1);
    } else if (record == "spent_area") {
      reader.expect(2);
      design.spentArea = reader.number(1);
    } else if (record == "round") {
      reader.expect(2);
      design.round = int(reader.integer(1));
    } else if (record == "set") {
      reader.expectAtLeast(2);
      static const std::set<std::string> known = {
          "buffers", "delay_cells", "inverters", "vt", "dont_use", "margin_setup", "margin_hold",
          "margin_slew", "margin_cap", "reach_rows", "region_rows", "region_share", "region_util",
          "area_allowance", "area_reserve", "max_moves", "min_gain", "setup_trade", "setup_rebuffer",
          "setup_pairs", "setup_joint", "setup_unbuffer", "reconverge", "derate",
          "noise_setup", "noise_hold", "noise_slew", "noise_cap", "wire_res", "wire_cap"};
      if (!known.count(std::string(reader.field(1))))
        reader.fail("unknown setting '" + std::string(reader.field(1)) + "'");
      if (reader.field(1) == "setup_unbuffer") {
        reader.expect(3);
        if (reader.field(2) != "0" && reader.field(2) != "1")
          reader.fail("setup_unbuffer must be 0 or 1, not '" + std::string(reader.field(2)) + "'");
      }
      std::vector<std::string> values;
      for (size_t i = 2; i < reader.size(); ++i)
        values.emplace_back(reader.field(i));
      design.settings.set(std::string(reader.field(1)), values);
    } else if (record == "master") {
      reader.expect(5);
      Master master{std::string(reader.field(1)), std::string(reader.field(2)), reader.integer(3), reader.integer(4)};
      static const char* kinds[] = {"core", "tap", "filler", "decap", "tie", "block", "other"};
      if (std::none_of(std::begin(kinds), std::end(kinds), [&](const char* kind) { return master.kind == kind; }))
        reader.fail("unknown master class '" + master.kind + "'");
      if (design.masterIndex.count(master.name))
        reader.fail("duplicate master " + master.name);
      design.masterIndex[master.name] = int(design.masters.size());
      design.masters.push_back(master);
    } else if (record == "row") {
      reader.expect(8);
      SiteRow row;
      row.name = std::string(reader.field(1));
      row.site = std::string(reader.field(2));
      row.x = reader.integer(3);
      row.y = reader.integer(4);
      row.orient = std::string(reader.field(5));
      row.count = reader.integer(6);
      row.step = reader.integer(7);
      design.rows.push_back(row);
    } else if (record == "site") {
      reader.expect(4);
      design.sites.push_back(Site{std::string(reader.field(1)), reader.integer(2), reader.integer(3)});
    } else if (record == "access_layer" || record == "access_via" || record == "master_shape") {
      if (sawInstance)
        reader.fail("record '" + std::string(record) + "' after the first inst record");
      sawAccess = true;
      if (record == "master_shape") {
        reader.expect(8);
        PendingShape pending{reader.line(), std::string(reader.field(1)), std::string(reader.field(2)), CellShape()};
        pending.shape.role = readRole(reader, 3);
        pending.shape.box = readBox(reader, 4);
        masterShapes.push_back(pending);
      } else {
        readAccessRecord(reader, design.access);
      }
    } else if (record == "kept_shape") {
      reader.expect(7);
      sawKept = true;
      PendingKept pending{reader.line(), std::string(reader.field(1)), KeptShape()};
      pending.shape.role = readRole(reader, 2);
      pending.shape.box = readBox(reader, 3);
      keptShapes.push_back(pending);
    } else if (record == "refused") {
      reader.expectAtLeast(2);
      sawKept = true;
      if (!refusedFieldsFit(reader.field(1), reader.size() - 1))
        reader.fail("refused edit '" + std::string(reader.field(1)) + "' is not a change list line");
      RefusedEdit edit;
      for (size_t i = 1; i < reader.size(); ++i)
        edit.fields.emplace_back(reader.field(i));
      edit.line = reader.line();
      design.refused.push_back(edit);
    } else if (record == "inst") {
      reader.expect(8);
      sawInstance = true;
      std::string name(reader.field(1));
      auto master = design.masterIndex.find(std::string(reader.field(2)));
      if (master == design.masterIndex.end())
        reader.fail("unknown master '" + std::string(reader.field(2)) + "'");
      if (design.instanceIndex.count(name))
        reader.fail("duplicate instance " + name);
      int index = design.addInstance(name, master->second, reader.integer(3), reader.integer(4),
                                     std::string(reader.field(5)));
      Instance& instance = design.instances[size_t(index)];
      instance.status = std::string(reader.field(6));
      if (instance.status != "placed" && instance.status != "fixed" && instance.status != "firm" &&
          instance.status != "locked")
        reader.fail("unknown status '" + instance.status + "'");
      instance.line = reader.line();
      std::string_view flags = reader.field(7);
      if (flags != "-") {
        size_t start = 0;
        while (start <= flags.size()) {
          size_t comma = flags.find(',', start);
          if (comma == std::string_view::npos)
            comma = flags.size();
          std::string_view flag = flags.substr(start, comma - start);
          if (flag == "dont_touch")
            instance.dontTouch = true;
          else if (flag == "physical")
            instance.physical = true;
          else
            reader.fail("unknown instance flag '" + std::string(flag) + "'");
          start = comma + 1;
        }
      }
    } else if (record == "port") {
      reader.expect(4);
      Direction direction = portDirection(reader.field(2));
      if (direction == Direction::unknown)
        reader.fail("unknown port direction '" + std::string(reader.field(2)) + "'");
      ports.push_back(Pending{reader.line(), std::string(reader.field(3)), std::string(reader.field(1))});
      portDirections.emplace_back(reader.field(2));
      portPoints.emplace(std::string(reader.field(1)), PortPoint());
    } else if (record == "port_at") {
      reader.expect(4);
      auto found = portPoints.find(std::string(reader.field(1)));
      if (found == portPoints.end())
        reader.fail("port_at for port '" + std::string(reader.field(1)) + "', which no port record names");
      if (found->second.given)
        reader.fail("port '" + found->first + "' has a second port_at record");
      found->second = PortPoint{reader.integer(2), reader.integer(3), true};
    } else if (record == "net") {
      reader.expect(4);
      std::string name(reader.field(1));
      if (design.netIndex.count(name))
        reader.fail("duplicate net " + name);
      int index = design.addNet(name);
      Net& net = design.nets[size_t(index)];
      std::string_view kind = reader.field(2);
      if (kind == "signal")
        net.kind = NetKind::signal;
      else if (kind == "clock")
        net.kind = NetKind::clock;
      else if (kind == "power")
        net.kind = NetKind::power;
      else if (kind == "ground")
        net.kind = NetKind::ground;
      else
        reader.fail("unknown net kind '" + std::string(kind) + "'");
      std::string_view flags = reader.field(3);
      if (flags != "-") {
        size_t start = 0;
        while (start <= flags.size()) {
          size_t comma = flags.find(',', start);
          if (comma == std::string_view::npos)
            comma = flags.size();
          std::string_view flag = flags.substr(start, comma - start);
          if (flag == "dont_touch")
            net.dontTouch = true;
          else if (flag == "macro_pin")
            net.macroPin = true;
          else if (flag == "marked")
            net.marked = true;
          else
            reader.fail("unknown net flag '" + std::string(flag) + "'");
          start = comma + 1;
        }
      }
    } else if (record == "conn") {
      reader.expect(3);
      if (sawKept)
        reader.fail("conn record after the kept_shape and refused records");
      connections.push_back(Pending{reader.line(), std::string(reader.field(1)), std::string(reader.field(2))});
    } else if (record == "blockage") {
      reader.expect(6);
      Blockage blockage;
      blockage.box = Rect{reader.integer(1), reader.integer(2), reader.integer(3), reader.integer(4)};
      blockage.kind = std::string(reader.field(5));
      if (blockage.kind != "hard" && blockage.kind != "soft" && blockage.kind != "halo" && blockage.kind != "keepout")
        reader.fail("unknown blockage kind '" + blockage.kind + "'");
      design.blockages.push_back(blockage);
    } else if (record == "layer") {
      reader.expect(5);
      RouteLayer layer;
      layer.name = std::string(reader.field(1));
      layer.index = int(reader.integer(2));
      if (reader.field(3) != "h" && reader.field(3) != "v")
        reader.fail("layer direction must be h or v");
      layer.horizontal = reader.field(3) == "h";
      layer.pitch = reader.integer(4);
      design.layers.push_back(layer);
    } else if (record == "gcell_x" || record == "gcell_y") {
      reader.expectAtLeast(2);
      std::vector<long>& lines = record == "gcell_x" ? design.gcellX : design.gcellY;
      lines.clear();
      for (size_t i = 1; i < reader.size(); ++i)
        lines.push_back(reader.integer(i));
    } else if (record == "gcell") {
      reader.expect(6);
      int layer = -1;
      for (size_t i = 0; i < design.layers.size(); ++i)
        if (design.layers[i].name == reader.field(1))
          layer = int(i);
      if (layer < 0)
        reader.fail("unknown layer '" + std::string(reader.field(1)) + "'");
      Gcell gcell;
      gcell.layer = layer;
      gcell.ix = int(reader.integer(2));
      gcell.iy = int(reader.integer(3));
      gcell.capacity = int(reader.integer(4));
      gcell.usage = int(reader.integer(5));
      design.gcells.push_back(gcell);
    } else if (record == "end") {
      reader.expect(1);
      ended = true;
    } else {
      reader.fail("unknown record '" + std::string(record) + "'");
    }
  }
  if (!ended)
    throw InputError(path, reader.line(), "file ends without 'end'");

  // pin access
  checkAccessRules(design.access, path, reader.line(), sawAccess || !keptShapes.empty());
  design.access.present = !design.access.layer[pinRole].empty();
  if (!masterShapes.empty())
    design.masterShapes.resize(design.masters.size());
  for (auto& pending : masterShapes) {
    auto master = design.masterIndex.find(pending.master);
    if (master == design.masterIndex.end())
      throw InputError(path, pending.line, "unknown master '" + pending.master + "'");
    MasterShapes& shapes = design.masterShapes[size_t(master->second)];
    pending.shape.pin = pending.pin == "-" ? -1 : shapes.addPin(pending.pin);
    shapes.shapes.push_back(pending.shape);
  }
  for (auto& pending : keptShapes) {
    pending.shape.net = design.findNet(pending.net);
    if (pending.shape.net < 0)
      throw InputError(path, pending.line, "unknown net '" + pending.net + "'");
    design.keptShapes.push_back(pending.shape);
  }

  for (size_t i = 0; i < ports.size(); ++i) {
    int net = ports[i].net == "-" ? -1 : design.findNet(ports[i].net);
    if (net < 0 && ports[i].net != "-")
      throw InputError(path, ports[i].line, "unknown net '" + ports[i].net + "'");
    int pin = design.addPin(-1, ports[i].pin, net);
    Direction direction = portDirection(portDirections[i]);
    Pin& entry = design.pins[size_t(pin)];
    entry.direction = direction;
    entry.drives = direction == Direction::input || direction == Direction::inout;
    const PortPoint& point = portPoints[ports[i].pin];
    entry.located = point.given;
    entry.x = point.x;
    entry.y = point.y;
  }
  for (auto& connection : connections) {
    int net = design.findNet(connection.net);
    if (net < 0)
      throw InputError(path, connection.line, "unknown net '" + connection.net + "'");
    size_t slash = connection.pin.rfind('/');
    if (slash == std::string::npos || slash + 1 == connection.pin.size())
      throw InputError(path, connection.line, "bad pin name '" + connection.pin + "'");
    if (slash == 0) {
      int pin = design.findPin(connection.pin);
      if (pin < 0)
        throw InputError(path, connection.line, "unknown port '" + connection.pin + "'");
      if (design.pins[size_t(pin)].net != net)
        throw InputError(path, connection.line, "port '" + connection.pin + "' is on another net");
      continue;
    }
    std::string instanceName = connection.pin.substr(0, slash);
    int instance = design.findInstance(instanceName);
    if (instance < 0)
      throw InputError(path, connection.line, "unknown instance '" + instanceName + "'");
    if (design.pinIndex.count(connection.pin))
      throw InputError(path, connection.line, "pin '" + connection.pin + "' is connected twice");
    design.addPin(instance, connection.pin.substr(slash + 1), net);
  }
  return design;
}

}
