#include "liberty.h"

#include <algorithm>
#include <cctype>
#include <cstring>
#include <map>

#include "input.h"

namespace eco {

namespace {

struct Group {
  std::string_view type;
  std::vector<std::string_view> args;
  std::vector<std::pair<std::string_view, std::string_view>> simple;
  std::vector<std::pair<std::string_view, std::vector<std::string_view>>> complex;
  std::vector<Group> groups;
  long line = 0;

  std::string_view attribute(std::string_view name, std::string_view fallback = {}) const {
    for (auto& entry : simple)
      if (entry.first == name)
        return entry.second;
    return fallback;
  }
  const std::vector<std::string_view>* complexAttribute(std::string_view name) const {
    for (auto& entry : complex)
      if (entry.first == name)
        return &entry.second;
    return nullptr;
  }
};

// groups the engine never reads, skipped by brace matching
bool skippedGroup(std::string_view type) {
  static const char* names[] = {"internal_power",   "leakage_power",       "power",
                                "normalized_driver_waveform", "output_current_rise",
                                "output_current_fall", "receiver_capacitance", "ccsn_first_stage",
                                "ccsn_last_stage",  "test_cell",            "pg_pin",
                                "dynamic_current",  "intrinsic_parasitic",  "leakage_current",
                                "input_voltage",    "output_voltage",       "operating_conditions",
                                "rise_constraint",  "fall_constraint",      "memory_read",
                                "memory_write",     "power_lut_template",   "wire_load",
                                "wire_load_selection", "cell_degradation",  "rise_power",
                                "fall_power",       "ocv_sigma_cell_rise",  "ocv_sigma_cell_fall",
                                "ocv_sigma_rise_transition", "ocv_sigma_fall_transition"};
  for (const char* name : names)
    if (type == name)
      return true;
  return false;
}

class Parser {
public:
  Parser(const std::string& text, const std::string& path) : text_(text), path_(path) {}

  Group parse() {
    Group top;
    top.type = "file";
    parseBody(top, true);
    return top;
  }

private:
  enum class Kind { word, string, punct, end };
  struct Token {
    Kind kind = Kind::end;
    std::string_view text;
    char punct = 0;
    long line = 0;
  };

  [[noreturn]] void fail(const std::string& message, long line) const { throw InputError(path_, line, message); }

  void skipSpace() {
    const size_t n = text_.size();
    while (pos_ < n) {
      char c = text_[pos_];
      if (c == '\n') {
        ++line_;
        ++pos_;
      } else if (c == ' ' || c == '\t' || c == '\r') {
        ++pos_;
      } else if (c == '\\' && pos_ + 1 < n && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r')) {
        ++pos_;
      } else if (c == '/' && pos_ + 1 < n && text_[pos_ + 1] == '*') {
        size_t close = text_.find("*/", pos_ + 2);
        if (close == std::string::npos)
          fail("unterminated comment", line_);
        line_ += std::count(text_.begin() + long(pos_), text_.begin() + long(close), '\n');
        pos_ = close + 2;
      } else if (c == '/' && pos_ + 1 < n && text_[pos_ + 1] == '/') {
        while (pos_ < n && text_[pos_] != '\n')
          ++pos_;
      } else {
        break;
      }
    }
  }

  static bool punctuation(char c) {
    return c == '(' || c == ')' || c == '{' || c == '}' || c == ':' || c == ';' || c == ',';
  }

  Token lex() {
    skipSpace();
    Token token;
    token.line = line_;
    if (pos_ >= text_.size())
      return token;
    char c = text_[pos_];
    if (punctuation(c)) {
      token.kind = Kind::punct;
      token.punct = c;
      token.text = std::string_view(text_.data() + pos_, 1);
      ++pos_;
      return token;
    }
    if (c == '"') {
      size_t close = text_.find('"', pos_ + 1);
      if (close == std::string::npos)
        fail("unterminated string", line_);
      token.kind = Kind::string;
      token.text = std::string_view(text_.data() + pos_ + 1, close - pos_ - 1);
      line_ += std::count(token.text.begin(), token.text.end(), '\n');
      pos_ = close + 1;
      return token;
    }
    size_t start = pos_;
    const size_t n = text_.size();
    while (pos_ < n) {
      char d = text_[pos_];
      // a bit range such as A[9:0] is one word
      if (d == '[') {
        size_t close = text_.find(']', pos_);
        if (close != std::string::npos && text_.find('\n', pos_) > close) {
          pos_ = close + 1;
          continue;
        }
      }
      if (d == ' ' || d == '\t' || d == '\r' || d == '\n' || d == '"' || punctuation(d))
        break;
      if (d == '\\' && pos_ + 1 < n && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r'))
        break;
      ++pos_;
    }
    token.kind = Kind::word;
    token.text = std::string_view(text_.data() + start, pos_ - start);
    return token;
  }

  Token& peek() {
    if (!havePeek_) {
      peeked_ = lex();
      havePeek_ = true;
    }
    return peeked_;
  }

  Token take() {
    if (havePeek_) {
      havePeek_ = false;
      return peeked_;
    }
    return lex();
  }

  bool peekPunct(char c) {
    Token& token = peek();
    return token.kind == Kind::punct && token.punct == c;
  }

  void skipBody(long openLine) {
    // the opening brace is consumed; the lookahead is empty here
    int depth = 1;
    const size_t n = text_.size();
    while (pos_ < n) {
      char c = text_[pos_];
      if (c == '\n') {
        ++line_;
      } else if (c == '"') {
        size_t close = text_.find('"', pos_ + 1);
        if (close == std::string::npos)
          fail("unterminated string", line_);
        line_ += std::count(text_.begin() + long(pos_), text_.begin() + long(close), '\n');
        pos_ = close;
      } else if (c == '/' && pos_ + 1 < n && text_[pos_ + 1] == '*') {
        size_t close = text_.find("*/", pos_ + 2);
        if (close == std::string::npos)
          fail("unterminated comment", line_);
        line_ += std::count(text_.begin() + long(pos_), text_.begin() + long(close), '\n');
        pos_ = close + 1;
      } else if (c == '{') {
        ++depth;
      } else if (c == '}') {
        if (--depth == 0) {
          ++pos_;
          return;
        }
      }
      ++pos_;
    }
    fail("group is not closed", openLine);
  }

  void parseBody(Group& group, bool topLevel) {
    for (;;) {
      Token token = take();
      if (token.kind == Kind::end) {
        if (!topLevel)
          fail("group '" + std::string(group.type) + "' is not closed", group.line);
        return;
      }
      if (token.kind == Kind::punct) {
        if (token.punct == '}') {
          if (topLevel)
            fail("unexpected '}'", token.line);
          return;
        }
        if (token.punct == ';')
          continue;
        fail(std::string("unexpected '") + token.punct + "'", token.line);
      }
      std::string_view name = token.text;
      Token& after = peek();
      if (after.kind == Kind::punct && after.punct == ':') {
        take();
        Token value = take();
        if (value.kind != Kind::word && value.kind != Kind::string)
          fail("attribute '" + std::string(name) + "' has no value", value.line);
        std::string_view text = value.text;
        // unquoted values with spaces run to the end of the statement
        while (value.kind == Kind::word) {
          Token& more = peek();
          if (more.kind != Kind::word || more.line != value.line)
            break;
          Token extra = take();
          text = std::string_view(text.data(), size_t(extra.text.data() + extra.text.size() - text.data()));
        }
        if (peekPunct(';'))
          take();
        group.simple.emplace_back(name, text);
        continue;
      }
      if (after.kind == Kind::punct && after.punct == '(') {
        take();
        std::vector<std::string_view> args;
        for (;;) {
          Token arg = take();
          if (arg.kind == Kind::end)
            fail("unterminated argument list", token.line);
          if (arg.kind == Kind::punct) {
            if (arg.punct == ')')
              break;
            if (arg.punct == ',')
              continue;
            fail(std::string("unexpected '") + arg.punct + "' in arguments", arg.line);
          }
          args.push_back(arg.text);
        }
        if (peekPunct('{')) {
          Token open = take();
          if (skippedGroup(name)) {
            havePeek_ = false;
            skipBody(open.line);
            continue;
          }
          Group child;
          child.type = name;
          child.args = std::move(args);
          child.line = token.line;
          parseBody(child, false);
          group.groups.push_back(std::move(child));
        } else {
          if (peekPunct(';'))
            take();
          group.complex.emplace_back(name, std::move(args));
        }
        continue;
      }
      fail("unexpected text after '" + std::string(name) + "'", after.line);
    }
  }

  const std::string& text_;
  const std::string& path_;
  size_t pos_ = 0;
  long line_ = 1;
  Token peeked_;
  bool havePeek_ = false;
};

// A[9:0] stands for the bits A[9] to A[0]
std::vector<std::string> expandRange(std::string_view name) {
  size_t open = name.find('['), colon = name.find(':'), close = name.find(']');
  if (open == std::string_view::npos || colon == std::string_view::npos || close == std::string_view::npos ||
      !(open < colon && colon < close))
    return {std::string(name)};
  long high = 0, low = 0;
  if (!parseLong(name.substr(open + 1, colon - open - 1), high) || !parseLong(name.substr(colon + 1, close - colon - 1), low))
    return {std::string(name)};
  std::string base(name.substr(0, open));
  std::vector<std::string> bits;
  for (long bit = std::min(high, low); bit <= std::max(high, low); ++bit)
    bits.push_back(base + "[" + std::to_string(bit) + "]");
  return bits;
}

double unitScale(std::string_view text, bool time) {
  std::string value(text);
  size_t split = 0;
  while (split < value.size() && (std::isdigit((unsigned char)value[split]) || value[split] == '.'))
    ++split;
  double count = split ? std::atof(value.substr(0, split).c_str()) : 1.0;
  std::string unit = value.substr(split);
  for (auto& c : unit)
    c = char(std::tolower((unsigned char)c));
  while (!unit.empty() && unit[0] == ' ')
    unit.erase(0, 1);
  if (time) {
    if (unit == "ps")
      return count;
    if (unit == "ns")
      return count * 1e3;
    if (unit == "us")
      return count * 1e6;
    if (unit == "fs")
      return count * 1e-3;
    return -1;
  }
  if (unit == "ff")
    return count;
  if (unit == "pf")
    return count * 1e3;
  if (unit == "nf")
    return count * 1e6;
  return -1;
}

enum class Axis { slew, load, other };

Axis axisOf(std::string_view variable) {
  if (variable.find("transition") != std::string_view::npos)
    return Axis::slew;
  if (variable.find("capacitance") != std::string_view::npos)
    return Axis::load;
  return Axis::other;
}

struct Template {
  Axis axis1 = Axis::other, axis2 = Axis::other;
  std::vector<double> index1, index2;
};

std::vector<double> numbers(const std::vector<std::string_view>& args) {
  std::vector<double> out;
  for (auto arg : args) {
    size_t i = 0;
    while (i < arg.size()) {
      while (i < arg.size() && (arg[i] == ',' || arg[i] == ' ' || arg[i] == '\t' || arg[i] == '\n' ||
                                arg[i] == '\r' || arg[i] == '\\'))
        ++i;
      size_t start = i;
      while (i < arg.size() && arg[i] != ',' && arg[i] != ' ' && arg[i] != '\t' && arg[i] != '\n' &&
             arg[i] != '\r' && arg[i] != '\\')
        ++i;
      if (i > start) {
        double value = 0;
        if (parseDouble(arg.substr(start, i - start), value))
          out.push_back(value);
      }
    }
  }
  return out;
}

struct Converter {
  std::string path;
  double time = 1, cap = 1;
  std::map<std::string, Template, std::less<>> templates;
  std::map<std::string, std::pair<int, int>, std::less<>> busTypes;

  [[noreturn]] void fail(const std::string& message, long line) const { throw InputError(path, line, message); }

  double number(const Group& group, std::string_view name, double fallback) const {
    std::string_view text = group.attribute(name);
    if (text.empty())
      return fallback;
    double value = 0;
    if (!parseDouble(text, value))
      fail("bad number for '" + std::string(name) + "'", group.line);
    return value;
  }

  Table table(const Group& group) const {
    Table out;
    Template shape;
    if (!group.args.empty()) {
      auto found = templates.find(group.args[0]);
      if (found != templates.end())
        shape = found->second;
    }
    if (auto index = group.complexAttribute("index_1"))
      shape.index1 = numbers(*index);
    if (auto index = group.complexAttribute("index_2"))
      shape.index2 = numbers(*index);
    auto values = group.complexAttribute("values");
    if (!values)
      return out;
    std::vector<double> raw = numbers(*values);
    if (raw.empty())
      return out;

    auto scale = [&](Axis axis) { return axis == Axis::load ? cap : time; };
    if (shape.index1.empty()) {
      out.slewIndex = {0};
      out.loadIndex = {0};
      out.values = {raw[0] * time};
      return out;
    }
    if (shape.index2.empty()) {
      std::vector<double> index = shape.index1;
      for (auto& v : index)
        v *= scale(shape.axis1);
      if (raw.size() != index.size())
        fail("table values do not match index_1", group.line);
      if (shape.axis1 == Axis::load) {
        out.slewIndex = {0};
        out.loadIndex = index;
      } else {
        out.slewIndex = index;
        out.loadIndex = {0};
      }
      for (auto v : raw)
        out.values.push_back(v * time);
      return out;
    }
    size_t rows = shape.index1.size(), columns = shape.index2.size();
    if (raw.size() != rows * columns)
      fail("table values do not match its indices", group.line);
    std::vector<double> first = shape.index1, second = shape.index2;
    for (auto& v : first)
      v *= scale(shape.axis1);
    for (auto& v : second)
      v *= scale(shape.axis2);
    if (shape.axis1 == Axis::load && shape.axis2 != Axis::load) {
      out.slewIndex = second;
      out.loadIndex = first;
      out.values.resize(rows * columns);
      for (size_t r = 0; r < rows; ++r)
        for (size_t c = 0; c < columns; ++c)
          out.values[c * rows + r] = raw[r * columns + c] * time;
    } else {
      out.slewIndex = first;
      out.loadIndex = second;
      out.values.resize(rows * columns);
      for (size_t i = 0; i < raw.size(); ++i)
        out.values[i] = raw[i] * time;
    }
    return out;
  }

  void readPin(const Group& group, LibPin& pin) const {
    std::string_view direction = group.attribute("direction");
    if (direction == "input")
      pin.direction = Direction::input;
    else if (direction == "output")
      pin.direction = Direction::output;
    else if (direction == "inout")
      pin.direction = Direction::inout;
    else if (direction == "internal")
      pin.direction = Direction::internal;
    double capacitance = number(group, "capacitance", -1);
    double rise = number(group, "rise_capacitance", -1);
    double fall = number(group, "fall_capacitance", -1);
    double best = std::max(capacitance, std::max(rise, fall));
    if (best >= 0) {
      pin.capacitance = best * cap;
      pin.minCapacitance = pin.capacitance;
    }
    // OpenSTA takes the low end of the ranges for early paths
    for (const char* name : {"rise_capacitance_range", "fall_capacitance_range"})
      if (auto range = group.complexAttribute(name)) {
        std::vector<double> bounds = numbers(*range);
        if (bounds.size() == 2 && bounds[0] >= 0)
          pin.minCapacitance = std::min(pin.minCapacitance, bounds[0] * cap);
      }
    double maxTransition = number(group, "max_transition", -1);
    if (maxTransition >= 0)
      pin.maxTransition = maxTransition * time;
    double maxCapacitance = number(group, "max_capacitance", -1);
    if (maxCapacitance >= 0)
      pin.maxCapacitance = maxCapacitance * cap;
    std::string_view function = group.attribute("function");
    if (!function.empty())
      pin.function = std::string(function);
    std::string_view threeState = group.attribute("three_state");
    if (!threeState.empty())
      pin.threeState = std::string(threeState);
    if (group.attribute("clock") == "true")
      pin.clock = true;

    for (auto& child : group.groups) {
      if (child.type != "timing")
        continue;
      Arc arc;
      std::string_view sense = child.attribute("timing_sense");
      arc.sense = sense == "positive_unate" ? Sense::positive
                  : sense == "negative_unate" ? Sense::negative
                                              : Sense::non;
      std::string_view type = child.attribute("timing_type");
      if (!type.empty())
        arc.type = std::string(type);
      arc.classify();
      for (auto& tableGroup : child.groups) {
        if (tableGroup.type == "cell_rise")
          arc.cellRise = table(tableGroup);
        else if (tableGroup.type == "cell_fall")
          arc.cellFall = table(tableGroup);
        else if (tableGroup.type == "rise_transition")
          arc.riseTransition = table(tableGroup);
        else if (tableGroup.type == "fall_transition")
          arc.fallTransition = table(tableGroup);
      }
      std::vector<std::string_view> related;
      splitFields(child.attribute("related_pin"), related);
      for (auto name : related) {
        Arc copy = arc;
        copy.related = std::string(name);
        pin.arcs.push_back(std::move(copy));
      }
    }
  }

  void readCell(const Group& group, LibCell& cell) const {
    cell.area = number(group, "area", 0);
    cell.dontUse = group.attribute("dont_use") == "true";
    cell.macro = group.attribute("is_macro_cell") == "true";
    cell.clockGate = !group.attribute("clock_gating_integrated_cell").empty();
    for (auto& child : group.groups) {
      if (child.type == "pin") {
        for (auto name : child.args)
          for (auto& bit : expandRange(name)) {
            LibPin pin;
            pin.name = bit;
            readPin(child, pin);
            cell.pins.push_back(std::move(pin));
          }
      } else if (child.type == "bus" || child.type == "bundle") {
        if (child.args.empty())
          continue;
        std::string base(child.args[0]);
        LibPin shared;
        readPin(child, shared);
        int from = 0, to = -1;
        auto bus = busTypes.find(child.attribute("bus_type"));
        if (bus != busTypes.end()) {
          from = std::min(bus->second.first, bus->second.second);
          to = std::max(bus->second.first, bus->second.second);
        }
        for (int bit = from; bit <= to; ++bit) {
          LibPin pin = shared;
          pin.name = base + "[" + std::to_string(bit) + "]";
          cell.pins.push_back(std::move(pin));
        }
        for (auto& member : child.groups) {
          if (member.type != "pin")
            continue;
          for (auto name : member.args) {
            LibPin pin = shared;
            pin.arcs.clear();
            pin.name = std::string(name);
            readPin(member, pin);
            if (pin.arcs.empty())
              pin.arcs = shared.arcs;
            auto existing = std::find_if(cell.pins.begin(), cell.pins.end(),
                                         [&](const LibPin& other) { return other.name == pin.name; });
            if (existing != cell.pins.end())
              *existing = std::move(pin);
            else
              cell.pins.push_back(std::move(pin));
          }
        }
      } else if (child.type == "ff" || child.type == "latch" || child.type == "ff_bank" ||
                 child.type == "latch_bank") {
        Sequential sequential;
        sequential.latch = child.type == "latch" || child.type == "latch_bank";
        if (child.args.size() >= 1)
          sequential.state = std::string(child.args[0]);
        if (child.args.size() >= 2)
          sequential.stateInverted = std::string(child.args[1]);
        sequential.clockedOn = std::string(child.attribute("clocked_on"));
        sequential.nextState = std::string(child.attribute("next_state"));
        sequential.clear = std::string(child.attribute("clear"));
        sequential.preset = std::string(child.attribute("preset"));
        sequential.enable = std::string(child.attribute("enable"));
        sequential.dataIn = std::string(child.attribute("data_in"));
        sequential.clearPresetVar1 = std::string(child.attribute("clear_preset_var1"));
        sequential.clearPresetVar2 = std::string(child.attribute("clear_preset_var2"));
        cell.sequentials.push_back(std::move(sequential));
      } else if (child.type == "statetable") {
        cell.statetable = true;
      } else if (child.type == "memory") {
        cell.macro = true;
      }
    }
  }
};

}

void Arc::classify() {
  if (type == "combinational" || type == "combinational_rise" || type == "combinational_fall")
    kind = Kind::combinational;
  else if (type == "rising_edge" || type == "falling_edge")
    kind = Kind::clockEdge;
  else if (type.rfind("three_state", 0) == 0)
    kind = Kind::threeState;
  else
    kind = Kind::other;
}

double Table::lookup(double slew, double load) const {
  if (values.empty())
    return 0;
  auto locate = [](const std::vector<double>& index, double x, size_t& at, double& weight) {
    if (index.size() < 2) {
      at = 0;
      weight = 0;
      return;
    }
    size_t upper = size_t(std::upper_bound(index.begin(), index.end(), x) - index.begin());
    if (upper == 0)
      upper = 1;
    if (upper >= index.size())
      upper = index.size() - 1;
    at = upper - 1;
    double span = index[upper] - index[at];
    weight = span != 0 ? (x - index[at]) / span : 0;
  };
  size_t row, column;
  double rowWeight, columnWeight;
  locate(slewIndex, slew, row, rowWeight);
  locate(loadIndex, load, column, columnWeight);
  size_t columns = loadIndex.size();
  auto value = [&](size_t r, size_t c) { return values[r * columns + c]; };
  size_t nextRow = slewIndex.size() > 1 ? row + 1 : row;
  size_t nextColumn = columns > 1 ? column + 1 : column;
  double low = value(row, column) + (value(row, nextColumn) - value(row, column)) * columnWeight;
  double high = value(nextRow, column) + (value(nextRow, nextColumn) - value(nextRow, column)) * columnWeight;
  return low + (high - low) * rowWeight;
}

const LibPin* LibCell::pin(std::string_view name) const {
  for (auto& entry : pins)
    if (entry.name == name)
      return &entry;
  return nullptr;
}

std::vector<std::string> LibCell::inputNames() const {
  std::vector<std::string> names;
  for (auto& entry : pins)
    if (entry.direction == Direction::input || entry.direction == Direction::inout)
      names.push_back(entry.name);
  std::sort(names.begin(), names.end());
  return names;
}

std::vector<std::string> LibCell::outputNames() const {
  std::vector<std::string> names;
  for (auto& entry : pins)
    if (entry.direction == Direction::output || entry.direction == Direction::inout)
      names.push_back(entry.name);
  std::sort(names.begin(), names.end());
  return names;
}

const LibCell* Library::cell(const std::string& name) const {
  auto found = index.find(name);
  return found == index.end() ? nullptr : &cells[found->second];
}

std::shared_ptr<Library> parseLiberty(const std::string& text, const std::string& path) {
  Parser parser(text, path);
  Group top = parser.parse();
  const Group* libraryGroup = nullptr;
  for (auto& group : top.groups)
    if (group.type == "library")
      libraryGroup = &group;
  if (!libraryGroup)
    throw InputError(path, 1, "no library group");

  auto library = std::make_shared<Library>();
  library->path = path;
  if (!libraryGroup->args.empty())
    library->name = std::string(libraryGroup->args[0]);

  Converter convert;
  convert.path = path;
  std::string_view timeUnit = libraryGroup->attribute("time_unit", "1ns");
  convert.time = unitScale(timeUnit, true);
  if (convert.time <= 0)
    throw InputError(path, libraryGroup->line, "unknown time_unit '" + std::string(timeUnit) + "'");
  if (auto capUnit = libraryGroup->complexAttribute("capacitive_load_unit")) {
    if (capUnit->size() != 2)
      throw InputError(path, libraryGroup->line, "bad capacitive_load_unit");
    convert.cap = unitScale(std::string((*capUnit)[0]) + std::string((*capUnit)[1]), false);
    if (convert.cap <= 0)
      throw InputError(path, libraryGroup->line, "unknown capacitive_load_unit");
  } else {
    convert.cap = 1e3;
  }
  library->defaultMaxTransition = convert.number(*libraryGroup, "default_max_transition", -1);
  if (library->defaultMaxTransition > 0)
    library->defaultMaxTransition *= convert.time;

  for (auto& group : libraryGroup->groups) {
    if (group.type == "lu_table_template" && !group.args.empty()) {
      Template shape;
      shape.axis1 = axisOf(group.attribute("variable_1"));
      shape.axis2 = axisOf(group.attribute("variable_2"));
      if (auto index = group.complexAttribute("index_1"))
        shape.index1 = numbers(*index);
      if (auto index = group.complexAttribute("index_2"))
        shape.index2 = numbers(*index);
      convert.templates[std::string(group.args[0])] = shape;
    } else if (group.type == "type" && !group.args.empty()) {
      int from = int(convert.number(group, "bit_from", 0));
      int to = int(convert.number(group, "bit_to", 0));
      convert.busTypes[std::string(group.args[0])] = {from, to};
    }
  }

  for (auto& group : libraryGroup->groups) {
    if (group.type != "cell" || group.args.empty())
      continue;
    for (auto& child : group.groups)
      if (child.type == "type" && !child.args.empty())
        convert.busTypes[std::string(child.args[0])] = {int(convert.number(child, "bit_from", 0)),
                                                        int(convert.number(child, "bit_to", 0))};
    LibCell cell;
    cell.name = std::string(group.args[0]);
    convert.readCell(group, cell);
    if (library->index.count(cell.name))
      continue;
    library->index[cell.name] = library->cells.size();
    library->cells.push_back(std::move(cell));
  }
  return library;
}

std::shared_ptr<Library> readLiberty(const std::string& path, const std::string& namedIn, long namedLine) {
  std::string text = readFile(path, namedIn, namedLine);
  return parseLiberty(text, path);
}

namespace {

class FunctionParser {
public:
  FunctionParser(const std::string& text, const std::vector<std::string>& variables)
      : text_(text), variables_(variables) {
    size_t bits = size_t(1) << variables.size();
    words_ = std::max<size_t>(1, bits / 64);
    bits_ = bits;
  }

  bool parse(TruthTable& out) {
    if (variables_.size() > 16)
      return false;
    ok_ = true;
    out = expression();
    skip();
    if (pos_ != text_.size())
      ok_ = false;
    if (ok_ && bits_ < 64)
      out[0] &= (uint64_t(1) << bits_) - 1;
    return ok_;
  }

private:
  void skip() {
    while (pos_ < text_.size() && (text_[pos_] == ' ' || text_[pos_] == '\t'))
      ++pos_;
  }

  TruthTable constant(bool value) const { return TruthTable(words_, value ? ~uint64_t(0) : 0); }

  TruthTable variable(size_t index) const {
    TruthTable table(words_, 0);
    for (size_t bit = 0; bit < std::max<size_t>(bits_, 1); ++bit)
      if ((bit >> index) & 1)
        table[bit / 64] |= uint64_t(1) << (bit % 64);
    return table;
  }

  static void invert(TruthTable& table) {
    for (auto& word : table)
      word = ~word;
  }

  bool startsPrimary() {
    skip();
    if (pos_ >= text_.size())
      return false;
    char c = text_[pos_];
    return c == '(' || c == '!' || std::isalnum((unsigned char)c) || c == '_' || c == '[';
  }

  TruthTable expression() {
    TruthTable left = term();
    for (;;) {
      skip();
      if (pos_ < text_.size() && (text_[pos_] == '+' || text_[pos_] == '|')) {
        ++pos_;
        TruthTable right = term();
        for (size_t i = 0; i < left.size(); ++i)
          left[i] |= right[i];
      } else {
        return left;
      }
    }
  }

  TruthTable term() {
    TruthTable left = exclusive();
    for (;;) {
      skip();
      if (pos_ < text_.size() && (text_[pos_] == '*' || text_[pos_] == '&')) {
        ++pos_;
      } else if (!startsPrimary()) {
        return left;
      }
      TruthTable right = exclusive();
      for (size_t i = 0; i < left.size(); ++i)
        left[i] &= right[i];
    }
  }

  TruthTable exclusive() {
    TruthTable left = unary();
    for (;;) {
      skip();
      if (pos_ < text_.size() && text_[pos_] == '^') {
        ++pos_;
        TruthTable right = unary();
        for (size_t i = 0; i < left.size(); ++i)
          left[i] ^= right[i];
      } else {
        return left;
      }
    }
  }

  TruthTable unary() {
    skip();
    if (pos_ < text_.size() && text_[pos_] == '!') {
      ++pos_;
      TruthTable inner = unary();
      invert(inner);
      return inner;
    }
    TruthTable value = primary();
    for (;;) {
      skip();
      if (pos_ < text_.size() && text_[pos_] == '\'') {
        ++pos_;
        invert(value);
      } else {
        return value;
      }
    }
  }

  TruthTable primary() {
    skip();
    if (pos_ >= text_.size()) {
      ok_ = false;
      return constant(false);
    }
    if (text_[pos_] == '(') {
      ++pos_;
      TruthTable inner = expression();
      skip();
      if (pos_ < text_.size() && text_[pos_] == ')')
        ++pos_;
      else
        ok_ = false;
      return inner;
    }
    size_t start = pos_;
    while (pos_ < text_.size()) {
      char c = text_[pos_];
      if (std::isalnum((unsigned char)c) || c == '_' || c == '[' || c == ']' || c == '.')
        ++pos_;
      else
        break;
    }
    if (pos_ == start) {
      ok_ = false;
      ++pos_;
      return constant(false);
    }
    std::string name = text_.substr(start, pos_ - start);
    if (name == "0")
      return constant(false);
    if (name == "1")
      return constant(true);
    for (size_t i = 0; i < variables_.size(); ++i)
      if (variables_[i] == name)
        return variable(i);
    ok_ = false;
    return constant(false);
  }

  const std::string& text_;
  const std::vector<std::string>& variables_;
  size_t pos_ = 0;
  size_t words_ = 1;
  size_t bits_ = 1;
  bool ok_ = true;
};

}

bool truthTable(const std::string& function, const std::vector<std::string>& variables, TruthTable& table) {
  FunctionParser parser(function, variables);
  return parser.parse(table);
}

std::string truthHex(const TruthTable& table, size_t variableCount) {
  static const char digits[] = "0123456789abcdef";
  size_t bits = size_t(1) << variableCount;
  size_t nibbles = std::max<size_t>(1, bits / 4);
  std::string out;
  for (size_t n = nibbles; n-- > 0;) {
    size_t bit = n * 4;
    uint64_t word = table[bit / 64];
    unsigned nibble = unsigned((word >> (bit % 64)) & 0xf);
    if (bits < 4)
      nibble &= (1u << bits) - 1;
    out.push_back(digits[nibble]);
  }
  return out;
}

std::vector<std::pair<std::string, std::string>> symmetricInputs(const LibCell& cell) {
  std::vector<std::pair<std::string, std::string>> pairs;
  if (cell.sequential())
    return pairs;
  std::vector<std::string> inputs = cell.inputNames();
  std::vector<const LibPin*> outputs;
  for (auto& pin : cell.pins)
    if ((pin.direction == Direction::output || pin.direction == Direction::inout) && !pin.function.empty())
      outputs.push_back(&pin);
  if (outputs.empty() || inputs.size() < 2)
    return pairs;

  std::vector<TruthTable> reference(outputs.size());
  for (size_t o = 0; o < outputs.size(); ++o)
    if (!truthTable(outputs[o]->function, inputs, reference[o]))
      return pairs;

  for (size_t a = 0; a < inputs.size(); ++a) {
    for (size_t b = a + 1; b < inputs.size(); ++b) {
      std::vector<std::string> swapped = inputs;
      std::swap(swapped[a], swapped[b]);
      bool same = true;
      for (size_t o = 0; o < outputs.size() && same; ++o) {
        TruthTable table;
        same = truthTable(outputs[o]->function, swapped, table) && table == reference[o];
      }
      if (same)
        pairs.emplace_back(inputs[a], inputs[b]);
    }
  }
  return pairs;
}

}
