#include "spef.h"

#include <algorithm>
#include <cctype>
#include <unordered_map>

#include "input.h"

namespace eco {

float NetParasitics::delayTo(int pin) const {
  for (auto& sink : sinks)
    if (sink.first == pin)
      return sink.second;
  return 0;
}

std::string unescapeName(std::string_view name) {
  std::string out;
  out.reserve(name.size());
  for (size_t i = 0; i < name.size(); ++i) {
    if (name[i] == '\\' && i + 1 < name.size()) {
      out.push_back(name[++i]);
      continue;
    }
    out.push_back(name[i]);
  }
  return out;
}

namespace {

double spefUnit(std::string_view count, std::string_view unit, bool resistance) {
  double value = 1;
  parseDouble(count, value);
  std::string lower(unit);
  for (auto& c : lower)
    c = char(std::toupper((unsigned char)c));
  if (resistance) {
    if (lower == "OHM")
      return value;
    if (lower == "KOHM")
      return value * 1e3;
    if (lower == "MOHM")
      return value * 1e6;
    return -1;
  }
  if (lower == "FF")
    return value;
  if (lower == "PF")
    return value * 1e3;
  if (lower == "NF")
    return value * 1e6;
  return -1;
}

class SpefReader {
public:
  SpefReader(const std::string& text, const std::string& path, const Design& design,
             const std::function<double(int)>& pinCap)
      : text_(text), path_(path), design_(design), pinCap_(pinCap) {}

  Parasitics read() {
    Parasitics result;
    result.path = path_;
    result.nets.resize(design_.nets.size());
    enum class Section { header, names, ports, net, connections, caps, resistances, other } section = Section::header;
    bool sawHeader = false;

    while (nextLine()) {
      std::string_view first = fields_[0];
      if (first[0] == '*') {
        if (first == "*SPEF") {
          sawHeader = true;
          continue;
        }
        if (first == "*DIVIDER" && fields_.size() >= 2) {
          divider_ = fields_[1][0];
          continue;
        }
        if (first == "*DELIMITER" && fields_.size() >= 2) {
          delimiter_ = fields_[1][0];
          continue;
        }
        if (first == "*C_UNIT") {
          if (fields_.size() != 3 || (capScale_ = spefUnit(fields_[1], fields_[2], false)) <= 0)
            fail("bad *C_UNIT");
          continue;
        }
        if (first == "*R_UNIT") {
          if (fields_.size() != 3 || (resScale_ = spefUnit(fields_[1], fields_[2], true)) <= 0)
            fail("bad *R_UNIT");
          continue;
        }
        if (first == "*NAME_MAP") {
          section = Section::names;
          continue;
        }
        if (first == "*PORTS" || first == "*PHYSICAL_PORTS") {
          section = Section::ports;
          continue;
        }
        if (first == "*D_NET") {
          if (fields_.size() < 3)
            fail("bad *D_NET");
          startNet(result);
          section = Section::net;
          continue;
        }
        if (first == "*R_NET" || first == "*D_PNET" || first == "*R_PNET") {
          section = Section::other;
          continue;
        }
        if (first == "*CONN") {
          section = Section::connections;
          continue;
        }
        if (first == "*CAP") {
          section = Section::caps;
          continue;
        }
        if (first == "*RES") {
          section = Section::resistances;
          continue;
        }
        if (first == "*INDUC") {
          section = Section::other;
          continue;
        }
        if (first == "*END") {
          finishNet(result);
          section = Section::other;
          continue;
        }
        if (section == Section::names) {
          if (fields_.size() != 2)
            fail("bad *NAME_MAP entry");
          long id = 0;
          if (!parseLong(first.substr(1), id))
            fail("bad *NAME_MAP index");
          names_[id] = std::string(fields_[1]);
          continue;
        }
        if (section == Section::connections) {
          if (first == "*P" || first == "*I") {
            if (fields_.size() < 3)
              fail("bad connection");
            if (netIndex_ >= 0)
              connection(first == "*P", fields_[1], fields_[2]);
          }
          continue;
        }
        if (section == Section::ports || section == Section::header || section == Section::other)
          continue;
      }
      if (section == Section::caps) {
        if (fields_.size() == 3)
          capacitance(fields_[1], {}, fields_[2]);
        else if (fields_.size() == 4)
          capacitance(fields_[1], fields_[2], fields_[3]);
        else
          fail("bad *CAP entry");
        continue;
      }
      if (section == Section::resistances) {
        if (fields_.size() != 4)
          fail("bad *RES entry");
        resistance(fields_[1], fields_[2], fields_[3]);
        continue;
      }
    }
    if (!sawHeader)
      throw InputError(path_, 1, "not a SPEF file");
    finishNet(result);
    return result;
  }

private:
  [[noreturn]] void fail(const std::string& message) const { throw InputError(path_, line_, message); }

  bool nextLine() {
    while (pos_ < text_.size()) {
      size_t end = text_.find('\n', pos_);
      if (end == std::string::npos)
        end = text_.size();
      std::string_view line(text_.data() + pos_, end - pos_);
      pos_ = end + 1;
      ++line_;
      size_t comment = line.find("//");
      if (comment != std::string_view::npos)
        line = line.substr(0, comment);
      splitFields(line, fields_);
      if (!fields_.empty())
        return true;
    }
    return false;
  }

  std::string mapped(std::string_view name) const {
    if (!name.empty() && name[0] == '*') {
      long id = 0;
      if (parseLong(name.substr(1), id)) {
        auto found = names_.find(id);
        if (found != names_.end())
          return found->second;
      }
    }
    return std::string(name);
  }

  // Database names may keep their own escapes (a\[3\]) where SPEF escapes
  // every special character (a\.b\[3\]), so the last resort compares names
  // with all backslashes taken out.
  static std::string stripped(std::string_view name) {
    std::string out;
    out.reserve(name.size());
    for (char c : name)
      if (c != '\\')
        out.push_back(c);
    return out;
  }

  int lookupInstance(const std::string& name) {
    int found = design_.findInstance(name);
    if (found < 0)
      found = design_.findInstance(unescapeName(name));
    if (found < 0) {
      if (strippedInstances_.empty())
        for (size_t i = 0; i < design_.instances.size(); ++i)
          strippedInstances_.emplace(stripped(design_.instances[i].name), int(i));
      auto match = strippedInstances_.find(stripped(name));
      found = match == strippedInstances_.end() ? -1 : match->second;
    }
    return found;
  }

  int lookupNet(const std::string& name) {
    int found = design_.findNet(name);
    if (found < 0)
      found = design_.findNet(unescapeName(name));
    if (found < 0) {
      if (strippedNets_.empty())
        for (size_t i = 0; i < design_.nets.size(); ++i)
          strippedNets_.emplace(stripped(design_.nets[i].name), int(i));
      auto match = strippedNets_.find(stripped(name));
      found = match == strippedNets_.end() ? -1 : match->second;
    }
    return found;
  }

  // the design pin of a node name, or -1 for an internal node
  int designPin(std::string_view node) {
    size_t split = node.rfind(delimiter_);
    if (split == std::string_view::npos || split == 0) {
      std::string port = mapped(node);
      int pin = design_.findPin("/" + port);
      return pin >= 0 ? pin : design_.findPin("/" + unescapeName(port));
    }
    std::string owner = mapped(node.substr(0, split));
    std::string_view pin = node.substr(split + 1);
    int instance = lookupInstance(owner);
    if (instance < 0)
      return -1;
    std::string full = design_.instances[size_t(instance)].name + "/" + unescapeName(pin);
    return design_.findPin(full);
  }

  int node(std::string_view name) {
    auto found = nodeIndex_.find(name);
    if (found != nodeIndex_.end())
      return found->second;
    int index = int(nodeCap_.size());
    nodeIndex_.emplace(name, index);
    nodeCap_.push_back(0);
    nodePin_.push_back(-2);
    nodeName_.push_back(name);
    return index;
  }

  void startNet(Parasitics& result) {
    finishNet(result);
    std::string name = mapped(fields_[1]);
    netIndex_ = lookupNet(name);
    if (netIndex_ < 0)
      ++result.unknownNets;
    double total = 0;
    parseDouble(fields_[2], total);
    netTotal_ = total * capScale_;
    open_ = true;
  }

  void connection(bool port, std::string_view name, std::string_view direction) {
    int index = node(name);
    int pin = designPin(name);
    nodePin_[size_t(index)] = pin;
    if (pin < 0)
      return;
    bool drives = port ? direction == "I" : direction == "O";
    if (drives && driverNode_ < 0)
      driverNode_ = index;
  }

  void capacitance(std::string_view first, std::string_view second, std::string_view value) {
    double cap = 0;
    if (!parseDouble(value, cap))
      fail("bad capacitance");
    cap *= capScale_;
    wireCap_ += cap;
    if (netIndex_ < 0)
      return;
    // a coupling cap is charged to whichever node belongs to this net
    auto own = [&](std::string_view name) {
      size_t split = name.rfind(delimiter_);
      std::string owner = mapped(split == std::string_view::npos ? name : name.substr(0, split));
      return owner == design_.nets[size_t(netIndex_)].name || lookupNet(owner) == netIndex_ ||
             nodeIndex_.count(name) != 0;
    };
    if (second.empty() || own(first))
      nodeCap_[size_t(node(first))] += cap;
    else
      nodeCap_[size_t(node(second))] += cap;
  }

  void resistance(std::string_view first, std::string_view second, std::string_view value) {
    double ohms = 0;
    if (!parseDouble(value, ohms))
      fail("bad resistance");
    if (netIndex_ < 0)
      return;
    int a = node(first), b = node(second);
    edges_.push_back({a, b, ohms * resScale_});
  }

  void finishNet(Parasitics& result) {
    if (!open_)
      return;
    open_ = false;
    if (netIndex_ >= 0) {
      NetParasitics& net = result.nets[size_t(netIndex_)];
      net.extracted = true;
      net.wireCap = float(wireCap_ > 0 ? wireCap_ : netTotal_);
      ++result.extractedNets;
      size_t count = nodeCap_.size();
      for (size_t i = 0; i < count; ++i)
        if (nodePin_[i] == -2)
          nodePin_[i] = designPin(nodeName_[i]);
      std::vector<double> load(count, 0);
      for (size_t i = 0; i < count; ++i) {
        load[i] = nodeCap_[i];
        if (nodePin_[i] >= 0 && int(i) != driverNode_)
          load[i] += pinCap_(nodePin_[i]);
      }
      std::vector<double> delay(count, 0);
      if (driverNode_ >= 0 && !edges_.empty()) {
        std::vector<std::vector<std::pair<int, double>>> adjacent(count);
        for (auto& edge : edges_) {
          adjacent[size_t(edge.a)].push_back({edge.b, edge.ohms});
          adjacent[size_t(edge.b)].push_back({edge.a, edge.ohms});
        }
        std::vector<int> parent(count, -1), order;
        std::vector<double> up(count, 0);
        std::vector<char> seen(count, 0);
        order.push_back(driverNode_);
        seen[size_t(driverNode_)] = 1;
        for (size_t head = 0; head < order.size(); ++head) {
          int at = order[head];
          for (auto& next : adjacent[size_t(at)]) {
            if (seen[size_t(next.first)])
              continue;
            seen[size_t(next.first)] = 1;
            parent[size_t(next.first)] = at;
            up[size_t(next.first)] = next.second;
            order.push_back(next.first);
          }
        }
        std::vector<double> downstream = load;
        for (size_t i = order.size(); i-- > 1;)
          downstream[size_t(parent[size_t(order[i])])] += downstream[size_t(order[i])];
        for (size_t i = 1; i < order.size(); ++i) {
          int at = order[i];
          delay[size_t(at)] = delay[size_t(parent[size_t(at)])] + up[size_t(at)] * downstream[size_t(at)] * 1e-3;
        }
      }
      for (size_t i = 0; i < count; ++i)
        if (nodePin_[i] >= 0 && int(i) != driverNode_)
          net.sinks.push_back({nodePin_[i], float(delay[i])});
    }
    nodeIndex_.clear();
    nodeCap_.clear();
    nodePin_.clear();
    nodeName_.clear();
    edges_.clear();
    driverNode_ = -1;
    wireCap_ = 0;
    netTotal_ = 0;
    netIndex_ = -1;
  }

  struct Edge {
    int a, b;
    double ohms;
  };

  const std::string& text_;
  const std::string& path_;
  const Design& design_;
  const std::function<double(int)>& pinCap_;
  size_t pos_ = 0;
  long line_ = 0;
  std::vector<std::string_view> fields_;
  char divider_ = '/';
  char delimiter_ = ':';
  double capScale_ = 1;
  double resScale_ = 1;
  std::unordered_map<long, std::string> names_;
  std::unordered_map<std::string, int> strippedNets_, strippedInstances_;

  bool open_ = false;
  int netIndex_ = -1;
  double netTotal_ = 0;
  double wireCap_ = 0;
  int driverNode_ = -1;
  std::unordered_map<std::string_view, int> nodeIndex_;
  std::vector<double> nodeCap_;
  std::vector<int> nodePin_;
  std::vector<std::string_view> nodeName_;
  std::vector<Edge> edges_;
};

}

Parasitics parseSpef(const std::string& text, const std::string& path, const Design& design,
                     const std::function<double(int)>& pinCap) {
  SpefReader reader(text, path, design, pinCap);
  return reader.read();
}

Parasitics readSpef(const std::string& path, const Design& design, const std::function<double(int)>& pinCap,
                    const std::string& namedIn, long namedLine) {
  std::string text = readFile(path, namedIn, namedLine);
  return parseSpef(text, path, design, pinCap);
}

}
