// Liberty reader
#include "chinook/liberty.h"
#include "chinook/text.h"

#include <algorithm>
#include <deque>
#include <map>
#include <mutex>
#include <set>
#include <zlib.h>

namespace chinook {

namespace {

// Interned pin names
std::mutex internLock;
std::unordered_map<std::string, int> internIds;
std::deque<std::string> internNames;

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::pair<std::string, std::vector<std::string>>> complexAttributes;
  std::vector<Group> groups;

  const std::string* attribute(const std::string& name) const {
    for (const auto& [key, value] : attributes)
      if (key == name)
        return &value;
    return nullptr;
  }
  const std::vector<std::string>* complexAttribute(const std::string& name) const {
    for (const auto& [key, value] : complexAttributes)
      if (key == name)
        return &value;
    return nullptr;
  }
};

const std::set<std::string> keptGroups = {
    "library",        "cell",           "pin",           "bus",
    "bundle",         "timing",         "cell_rise",     "cell_fall",
    "rise_transition", "fall_transition", "rise_constraint", "fall_constraint",
    "lu_table_template", "leakage_power", "ff",          "latch",
    "type"};

std::string readCompressed(const std::string& path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file)
    throw InputError(path, "file", "cannot be read");
  gzbuffer(file, 1 << 20);
  std::string content;
  std::vector<char> chunk(1 << 22);
  while (true) {
    int count = gzread(file, chunk.data(), static_cast<unsigned>(chunk.size()));
    if (count < 0) {
      gzclose(file);
      throw InputError(path, "file", "gzip data is corrupt");
    }
    if (count == 0)
      break;
    content.append(chunk.data(), static_cast<size_t>(count));
  }
  gzclose(file);
  return content;
}

class Parser {
public:
  Parser(const std::string& path, const std::string& text)
      : path(path), begin(text.data()), position(text.data()), end(text.data() + text.size()) {}

  Group parseLibrary() {
    skipSpace();
    std::string type = identifier();
    if (type != "library")
      fail("expected 'library', found '" + type + "'");
    Group library;
    parseStatementAfterName(type, library, true);
    if (library.groups.empty())
      fail("library has no body");
    return std::move(library.groups.front());
  }

private:
  const std::string& path;
  const char* begin;
  const char* position;
  const char* end;

  [[noreturn]] void fail(const std::string& reason) const {
    size_t line = 1 + static_cast<size_t>(std::count(begin, position, '\n'));
    throw InputError(path, "line " + std::to_string(line), reason);
  }

  void skipSpace() {
    while (position < end) {
      char character = *position;
      if (character == ' ' || character == '\t' || character == '\r' || character == '\n' ||
          character == '\\') {
        ++position;
      } else if (character == '/' && position + 1 < end && position[1] == '*') {
        const char* close = position + 2;
        while (close + 1 < end && !(close[0] == '*' && close[1] == '/'))
          ++close;
        if (close + 1 >= end)
          fail("unterminated comment");
        position = close + 2;
      } else if (character == '/' && position + 1 < end && position[1] == '/') {
        while (position < end && *position != '\n')
          ++position;
      } else {
        return;
      }
    }
  }

  void skipBlanks() {
    while (position < end && (*position == ' ' || *position == '\t' || *position == '\r'))
      ++position;
  }

  static bool isNameCharacter(char character) {
    switch (character) {
    case ' ': case '\t': case '\r': case '\n': case ':': case '(': case ')':
    case '{': case '}': case ';': case ',': case '"':
      return false;
    default:
      return true;
    }
  }

  std::string identifier() {
    const char* start = position;
    while (position < end && isNameCharacter(*position))
      ++position;
    return std::string(start, position);
  }

  std::string quoted() {
    ++position;
    std::string value;
    while (position < end && *position != '"') {
      if (*position == '\\' && position + 1 < end && (position[1] == '\n' || position[1] == '\r')) {
        ++position;
        continue;
      }
      value += *position++;
    }
    if (position >= end)
      fail("unterminated string");
    ++position;
    return value;
  }

  std::vector<std::string> arguments() {
    ++position;
    std::vector<std::string> values;
    std::string current;
    bool any = false;
    while (true) {
      skipSpace();
      if (position >= end)
        fail("unterminated argument list");
      char character = *position;
      if (character == ')') {
        ++position;
        if (any || !current.empty())
          values.push_back(std::string(trim(current)));
        return values;
      }
      if (character == ',') {
        values.push_back(std::string(trim(current)));
        current.clear();
        any = true;
        ++position;
      } else if (character == '"') {
        current += quoted();
      } else {
        while (position < end && *position != ',' && *position != ')' && *position != '"' &&
               *position != '\n') {
          current += *position;
          ++position;
        }
      }
    }
  }

  void skipGroupBody() {
    int depth = 1;
    ++position;
    while (position < end && depth > 0) {
      char character = *position;
      if (character == '"') {
        quoted();
        continue;
      }
      if (character == '/' && position + 1 < end && position[1] == '*') {
        skipSpace();
        continue;
      }
      if (character == '{')
        ++depth;
      else if (character == '}')
        --depth;
      ++position;
    }
    if (depth > 0)
      fail("unterminated group");
  }

  void parseBody(Group& group) {
    ++position;
    while (true) {
      skipSpace();
      if (position >= end)
        fail("unterminated group '" + group.type + "'");
      if (*position == '}') {
        ++position;
        return;
      }
      if (*position == ';') {
        ++position;
        continue;
      }
      std::string name = identifier();
      if (name.empty())
        fail(std::string("unexpected character '") + *position + "'");
      parseStatementAfterName(name, group, false);
    }
  }

  void parseStatementAfterName(const std::string& name, Group& parent, bool forceKeep) {
    skipBlanks();
    if (position < end && *position == ':') {
      ++position;
      skipBlanks();
      std::string value;
      if (position < end && *position == '"') {
        value = quoted();
      } else {
        const char* start = position;
        while (position < end && *position != ';' && *position != '\n' && *position != '}')
          ++position;
        value = std::string(trim(std::string_view(start, static_cast<size_t>(position - start))));
      }
      skipBlanks();
      if (position < end && *position == ';')
        ++position;
      parent.attributes.emplace_back(name, std::move(value));
      return;
    }
    skipSpace();
    if (position >= end || *position != '(')
      fail("expected ':' or '(' after '" + name + "'");
    std::vector<std::string> args = arguments();
    skipSpace();
    if (position < end && *position == '{') {
      if (forceKeep || keptGroups.count(name)) {
        Group child;
        child.type = name;
        child.args = std::move(args);
        parseBody(child);
        parent.groups.push_back(std::move(child));
      } else {
        skipGroupBody();
      }
      return;
    }
    if (position < end && *position == ';')
      ++position;
    parent.complexAttributes.emplace_back(name, std::move(args));
  }
};

// Unit scale to ps, fF and pW
double scaleOf(const std::string& path, const std::string& text, const std::string& base,
               const std::map<std::string, double>& prefixes) {
  std::string compact;
  for (char character : text)
    if (character != ' ' && character != '"')
      compact += character;
  size_t digits = 0;
  while (digits < compact.size() &&
         (std::isdigit(static_cast<unsigned char>(compact[digits])) || compact[digits] == '.'))
    ++digits;
  double multiplier = 1.0;
  if (digits > 0 && !parseDouble(compact.substr(0, digits), multiplier))
    throw InputError(path, "unit", "cannot read '" + text + "'");
  std::string unit = compact.substr(digits);
  std::string lower;
  for (char character : unit)
    lower += static_cast<char>(std::tolower(static_cast<unsigned char>(character)));
  for (const auto& [prefix, factor] : prefixes)
    if (lower == prefix + base)
      return multiplier * factor;
  throw InputError(path, "unit", "unknown unit '" + text + "'");
}

std::vector<double> numbers(const std::string& path, const std::string& text) {
  std::vector<double> values;
  std::string_view rest(text);
  while (!rest.empty()) {
    size_t stop = rest.find_first_of(", \t\\\n\r");
    std::string_view token = rest.substr(0, stop);
    if (!token.empty()) {
      double value;
      if (!parseDouble(token, value))
        throw InputError(path, "table", "bad number '" + std::string(token) + "'");
      values.push_back(value);
    }
    if (stop == std::string_view::npos)
      break;
    rest.remove_prefix(stop + 1);
  }
  return values;
}

struct Template {
  Axis axis1 = Axis::Other;
  Axis axis2 = Axis::Other;
  std::vector<double> index1, index2;
};

Axis axisOf(const std::string& variable) {
  if (variable == "input_net_transition" || variable == "constrained_pin_transition" ||
      variable == "input_transition_time")
    return Axis::Slew;
  if (variable == "total_output_net_capacitance")
    return Axis::Load;
  if (variable == "related_pin_transition")
    return Axis::RelatedSlew;
  return Axis::Other;
}

struct Units {
  double time = 1.0;
  double cap = 1.0;
  double power = 1.0;
};

double axisScale(Axis axis, const Units& units) {
  if (axis == Axis::Load)
    return units.cap;
  if (axis == Axis::Slew || axis == Axis::RelatedSlew)
    return units.time;
  return 1.0;
}

LookupTable readTableGroup(const std::string& path, const Group& group,
                           const std::map<std::string, Template>& templates, const Units& units) {
  LookupTable table;
  std::string templateName = group.args.empty() ? "scalar" : group.args.front();
  auto found = templates.find(templateName);
  if (found != templates.end()) {
    table.axis1 = found->second.axis1;
    table.axis2 = found->second.axis2;
    table.index1 = found->second.index1;
    table.index2 = found->second.index2;
  } else if (templateName != "scalar") {
    throw InputError(path, "table template " + templateName, "not defined");
  }
  if (auto index = group.complexAttribute("index_1"))
    table.index1 = numbers(path, index->empty() ? "" : index->front());
  if (auto index = group.complexAttribute("index_2"))
    table.index2 = numbers(path, index->empty() ? "" : index->front());
  auto values = group.complexAttribute("values");
  if (!values)
    throw InputError(path, "table " + group.type, "has no values");
  for (const auto& row : *values)
    for (double value : numbers(path, row))
      table.values.push_back(value * units.time);

  // drop unused axes and check the size
  if (table.axis2 == Axis::Other)
    table.index2.clear();
  if (table.axis1 == Axis::Other && templateName == "scalar")
    table.index1.clear();
  size_t rows = std::max<size_t>(1, table.index1.size());
  size_t columns = std::max<size_t>(1, table.index2.size());
  if (table.values.size() != rows * columns)
    throw InputError(path, "table " + group.type,
                     "has " + std::to_string(table.values.size()) + " values for a " +
                         std::to_string(rows) + "x" + std::to_string(columns) + " index");
  for (auto& value : table.index1)
    value *= axisScale(table.axis1, units);
  for (auto& value : table.index2)
    value *= axisScale(table.axis2, units);
  return table;
}

void locate(const std::vector<double>& index, double value, size_t& lower, double& fraction) {
  if (index.size() < 2) {
    lower = 0;
    fraction = 0.0;
    return;
  }
  auto upper = std::upper_bound(index.begin(), index.end(), value);
  size_t position = static_cast<size_t>(upper - index.begin());
  lower = position == 0 ? 0 : std::min(position - 1, index.size() - 2);
  double span = index[lower + 1] - index[lower];
  fraction = span != 0.0 ? (value - index[lower]) / span : 0.0;
}

std::string removeSpaces(const std::string& text) {
  std::string result;
  for (char character : text)
    if (character != ' ' && character != '\t')
      result += character;
  return result;
}

} // namespace

int pinNameId(const std::string& name) {
  std::lock_guard<std::mutex> guard(internLock);
  auto found = internIds.find(name);
  if (found != internIds.end())
    return found->second;
  int id = static_cast<int>(internNames.size());
  internNames.push_back(name);
  internIds.emplace(name, id);
  return id;
}

const std::string& pinNameText(int id) {
  std::lock_guard<std::mutex> guard(internLock);
  return internNames.at(static_cast<size_t>(id));
}

double LookupTable::lookup(double slew, double load, double relatedSlew) const {
  if (values.empty())
    return 0.0;
  auto pick = [&](Axis axis) {
    switch (axis) {
    case Axis::Slew: return slew;
    case Axis::Load: return load;
    case Axis::RelatedSlew: return relatedSlew;
    default: return 0.0;
    }
  };
  size_t row, column;
  double rowFraction, columnFraction;
  locate(index1, pick(axis1), row, rowFraction);
  if (index2.size() < 2) {
    size_t columns = std::max<size_t>(1, index2.size());
    if (index1.size() < 2)
      return values[0];
    double low = values[row * columns];
    double high = values[(row + 1) * columns];
    return low + (high - low) * rowFraction;
  }
  locate(index2, pick(axis2), column, columnFraction);
  size_t columns = index2.size();
  if (index1.size() < 2) {
    double low = values[column];
    double high = values[column + 1];
    return low + (high - low) * columnFraction;
  }
  double v00 = values[row * columns + column];
  double v01 = values[row * columns + column + 1];
  double v10 = values[(row + 1) * columns + column];
  double v11 = values[(row + 1) * columns + column + 1];
  double low = v00 + (v01 - v00) * columnFraction;
  double high = v10 + (v11 - v10) * columnFraction;
  return low + (high - low) * rowFraction;
}

const LibertyPin* LibertyCell::findPin(int nameId) const {
  for (const auto& pin : pins)
    if (pin.nameId == nameId)
      return &pin;
  return nullptr;
}

const LibertyPin* LibertyCell::findPin(const std::string& name) const {
  for (const auto& pin : pins)
    if (pin.name == name)
      return &pin;
  return nullptr;
}

std::string normalizeFunction(const std::string& function) {
  std::string result;
  for (char character : function) {
    if (character == ' ' || character == '\t' || character == '"')
      continue;
    if (character == '&')
      character = '*';
    else if (character == '|')
      character = '+';
    result += character;
  }
  return result;
}

std::unique_ptr<LibertyLibrary> readLiberty(const std::string& path) {
  std::string text = readCompressed(path);
  Parser parser(path, text);
  Group library = parser.parseLibrary();

  // read units
  Units units;
  if (auto value = library.attribute("time_unit"))
    units.time = scaleOf(path, *value, "s", {{"", 1e12}, {"m", 1e9}, {"u", 1e6}, {"n", 1e3}, {"p", 1.0}, {"f", 1e-3}});
  if (auto value = library.complexAttribute("capacitive_load_unit")) {
    if (value->size() != 2)
      throw InputError(path, "capacitive_load_unit", "expected two values");
    double multiplier;
    if (!parseDouble((*value)[0], multiplier))
      throw InputError(path, "capacitive_load_unit", "bad value");
    units.cap = multiplier * scaleOf(path, (*value)[1], "f", {{"", 1e15}, {"m", 1e12}, {"u", 1e9}, {"n", 1e6}, {"p", 1e3}, {"f", 1.0}});
  }
  if (auto value = library.attribute("leakage_power_unit"))
    units.power = scaleOf(path, *value, "w", {{"", 1e12}, {"m", 1e9}, {"u", 1e6}, {"n", 1e3}, {"p", 1.0}, {"f", 1e-3}});

  // read templates and bus types
  std::map<std::string, Template> templates;
  std::map<std::string, std::pair<int, int>> busTypes;
  for (const auto& group : library.groups) {
    if (group.type == "lu_table_template" && !group.args.empty()) {
      Template entry;
      if (auto variable = group.attribute("variable_1"))
        entry.axis1 = axisOf(*variable);
      if (auto variable = group.attribute("variable_2"))
        entry.axis2 = axisOf(*variable);
      if (auto index = group.complexAttribute("index_1"))
        entry.index1 = numbers(path, index->empty() ? "" : index->front());
      if (auto index = group.complexAttribute("index_2"))
        entry.index2 = numbers(path, index->empty() ? "" : index->front());
      templates[group.args.front()] = entry;
    } else if (group.type == "type" && !group.args.empty()) {
      double from = 0, to = 0;
      auto bitFrom = group.attribute("bit_from");
      auto bitTo = group.attribute("bit_to");
      if (bitFrom && bitTo && parseDouble(*bitFrom, from) && parseDouble(*bitTo, to))
        busTypes[group.args.front()] = {static_cast<int>(from), static_cast<int>(to)};
    }
  }

  // Take the library default where a pin gives no limit of its own. OpenSTA does the same, and
  // on ASAP7 the default differs between flavors (4,000 ps in SL and L, 320 ps in R).
  double defaultMaxTransition = -1.0;
  double defaultMaxCapacitance = -1.0;
  if (auto value = library.attribute("default_max_transition"); value && parseDouble(*value, defaultMaxTransition))
    defaultMaxTransition *= units.time;
  if (auto value = library.attribute("default_max_capacitance"); value && parseDouble(*value, defaultMaxCapacitance))
    defaultMaxCapacitance *= units.cap;

  auto result = std::make_unique<LibertyLibrary>();
  result->path = path;
  result->name = library.args.empty() ? "" : library.args.front();

  for (const auto& cellGroup : library.groups) {
    if (cellGroup.type != "cell" || cellGroup.args.empty())
      continue;
    auto cell = std::make_unique<LibertyCell>();
    cell->name = cellGroup.args.front();
    std::string where = "cell " + cell->name;
    if (auto area = cellGroup.attribute("area"))
      parseDouble(*area, cell->area);

    // take the cell leakage, else the unconditional groups, else the mean of the states
    double leakage = 0.0;
    bool haveCellValue = false;
    if (auto value = cellGroup.attribute("cell_leakage_power"))
      haveCellValue = parseDouble(*value, leakage);
    if (!haveCellValue) {
      double unconditional = 0.0;
      bool haveUnconditional = false;
      std::map<std::string, double> states;
      for (const auto& group : cellGroup.groups) {
        if (group.type != "leakage_power")
          continue;
        double value = 0.0;
        auto text = group.attribute("value");
        if (!text || !parseDouble(*text, value))
          throw InputError(path, where, "leakage_power without a value");
        if (auto when = group.attribute("when")) {
          states[removeSpaces(*when)] += value;
        } else {
          unconditional += value;
          haveUnconditional = true;
        }
      }
      if (haveUnconditional) {
        leakage = unconditional;
      } else if (!states.empty()) {
        for (const auto& [when, value] : states)
          leakage += value;
        leakage /= static_cast<double>(states.size());
      }
    }
    cell->leakage = leakage * units.power;

    // describe the ff or latch group
    for (const auto& group : cellGroup.groups) {
      if (group.type != "ff" && group.type != "latch")
        continue;
      std::vector<std::string> parts;
      for (const auto& [key, value] : group.attributes)
        parts.push_back(key + "=" + normalizeFunction(value));
      std::sort(parts.begin(), parts.end());
      std::string description = group.type + "(";
      for (const auto& argument : group.args)
        description += argument + ",";
      description += ")";
      for (const auto& part : parts)
        description += part + ";";
      cell->sequential += description;
    }

    // collect pins, with buses expanded to their bits
    std::vector<std::pair<const Group*, std::string>> pinGroups;
    for (const auto& group : cellGroup.groups) {
      if (group.type == "pin") {
        for (const auto& name : group.args)
          pinGroups.emplace_back(&group, name);
      } else if (group.type == "bus" || group.type == "bundle") {
        bool innerPins = false;
        for (const auto& inner : group.groups)
          if (inner.type == "pin") {
            innerPins = true;
            for (const auto& name : inner.args)
              pinGroups.emplace_back(&inner, name);
          }
        if (innerPins || group.args.empty())
          continue;
        auto busType = group.attribute("bus_type");
        auto range = busType ? busTypes.find(*busType) : busTypes.end();
        if (range == busTypes.end()) {
          pinGroups.emplace_back(&group, group.args.front());
          continue;
        }
        int low = std::min(range->second.first, range->second.second);
        int high = std::max(range->second.first, range->second.second);
        for (int bit = low; bit <= high; ++bit)
          pinGroups.emplace_back(&group, group.args.front() + "[" + std::to_string(bit) + "]");
      }
    }

    for (const auto& [group, name] : pinGroups) {
      LibertyPin pin;
      pin.name = name;
      pin.nameId = pinNameId(name);
      std::string direction = group->attribute("direction") ? *group->attribute("direction") : "";
      if (direction == "internal")
        continue;
      pin.input = direction == "input" || direction == "inout";
      pin.output = direction == "output" || direction == "inout";
      double value = 0.0;
      for (const char* key : {"capacitance", "rise_capacitance", "fall_capacitance"})
        if (auto text = group->attribute(key); text && parseDouble(*text, value))
          pin.capacitance = std::max(pin.capacitance, value * units.cap);
      if (auto text = group->attribute("max_capacitance"); text && parseDouble(*text, value))
        pin.maxCapacitance = value * units.cap;
      if (auto text = group->attribute("max_transition"); text && parseDouble(*text, value))
        pin.maxTransition = value * units.time;
      if (pin.maxTransition < 0.0 && defaultMaxTransition > 0.0)
        pin.maxTransition = defaultMaxTransition;
      if (pin.maxCapacitance < 0.0 && pin.output && defaultMaxCapacitance > 0.0)
        pin.maxCapacitance = defaultMaxCapacitance;
      if (auto text = group->attribute("function"))
        pin.function = normalizeFunction(*text);
      if (auto text = group->attribute("three_state"))
        pin.threeState = normalizeFunction(*text);

      // read the timing groups of this pin
      for (const auto& timing : group->groups) {
        if (timing.type != "timing")
          continue;
        std::string type = timing.attribute("timing_type") ? *timing.attribute("timing_type") : "combinational";
        ArcKind kind = ArcKind::Other;
        if (type == "combinational" || type == "combinational_rise" ||
            type == "combinational_fall" || type.rfind("three_state", 0) == 0 ||
            type == "preset" || type == "clear")
          kind = ArcKind::Combinational;
        else if (type == "rising_edge")
          kind = ArcKind::RisingEdge;
        else if (type == "falling_edge")
          kind = ArcKind::FallingEdge;
        else if (type.rfind("setup_", 0) == 0 || type.rfind("recovery_", 0) == 0)
          kind = ArcKind::Setup;
        else if (type.rfind("hold_", 0) == 0 || type.rfind("removal_", 0) == 0)
          kind = ArcKind::Hold;
        if (kind == ArcKind::Other)
          continue;
        Sense sense = Sense::NonUnate;
        if (auto text = timing.attribute("timing_sense")) {
          if (*text == "positive_unate")
            sense = Sense::Positive;
          else if (*text == "negative_unate")
            sense = Sense::Negative;
        }
        LibertyArc arc;
        arc.kind = kind;
        arc.sense = sense;
        arc.to = pin.nameId;
        for (const auto& table : timing.groups) {
          if (table.type == "cell_rise")
            arc.cellRise = readTableGroup(path, table, templates, units);
          else if (table.type == "cell_fall")
            arc.cellFall = readTableGroup(path, table, templates, units);
          else if (table.type == "rise_transition")
            arc.riseTransition = readTableGroup(path, table, templates, units);
          else if (table.type == "fall_transition")
            arc.fallTransition = readTableGroup(path, table, templates, units);
          else if (table.type == "rise_constraint")
            arc.riseConstraint = readTableGroup(path, table, templates, units);
          else if (table.type == "fall_constraint")
            arc.fallConstraint = readTableGroup(path, table, templates, units);
        }
        std::string related = timing.attribute("related_pin") ? *timing.attribute("related_pin") : "";
        for (auto from : split(related, ' ')) {
          from = trim(from);
          if (from.empty())
            continue;
          arc.from = pinNameId(std::string(from));
          cell->arcs.push_back(arc);
        }
      }
      cell->pins.push_back(std::move(pin));
    }
    result->cells.push_back(std::move(cell));
  }
  return result;
}

} // namespace chinook
