// Routed nets and their coupling
#include "chinook/model.h"

#include <functional>
#include <set>
#include <string_view>
#include <unordered_map>

namespace chinook {

namespace {

const std::vector<std::string> routedColumns = {"net", "instance"};

std::string unescape(std::string_view text) {
  std::string plain;
  plain.reserve(text.size());
  for (size_t index = 0; index < text.size(); ++index) {
    if (text[index] == '\\' && index + 1 < text.size())
      ++index;
    plain.push_back(text[index]);
  }
  return plain;
}

std::vector<std::string_view> words(std::string_view line) {
  std::vector<std::string_view> result;
  size_t index = 0;
  while (index < line.size()) {
    while (index < line.size() && (line[index] == ' ' || line[index] == '\t'))
      ++index;
    size_t begin = index;
    while (index < line.size() && line[index] != ' ' && line[index] != '\t')
      ++index;
    if (index > begin)
      result.push_back(line.substr(begin, index - begin));
  }
  return result;
}

} // namespace

std::vector<RoutedNet> readRoutedNets(const std::string& path) {
  std::vector<RoutedNet> nets;
  readTable(path, "record", {"routed"}, routedColumns, [&](const Record& record) {
    if (record.isMissing(0) || record.isMissing(1))
      record.fail("a routed net needs a net and the instance of its edit");
    nets.push_back({record.text(0), record.text(1)});
  });
  return nets;
}

std::unordered_map<std::string, std::set<std::string>> readCoupling(const std::string& path,
                                                                    const std::set<std::string>& routed) {
  std::string content = readWholeFile(path);
  auto forEachLine = [&content](const std::function<void(std::string_view, size_t)>& handle) {
    std::string_view rest(content);
    size_t number = 0;
    while (!rest.empty()) {
      size_t end = rest.find('\n');
      std::string_view line = rest.substr(0, end);
      rest.remove_prefix(end == std::string_view::npos ? rest.size() : end + 1);
      if (!line.empty() && line.back() == '\r')
        line.remove_suffix(1);
      handle(line, ++number);
    }
  };

  // name map, nets and the pins and ports of each net
  std::unordered_map<std::string_view, std::string_view> names;
  std::unordered_map<std::string_view, int> netOfToken;
  std::unordered_map<std::string_view, int> netOfNode;
  std::vector<std::string> netNames;
  char delimiter = ':';
  std::string_view section;
  forEachLine([&](std::string_view line, size_t number) {
    auto fields = words(line);
    if (fields.empty())
      return;
    std::string_view first = fields[0];
    if (first == "*DELIMITER" && fields.size() == 2 && fields[1].size() == 1) {
      delimiter = fields[1][0];
    } else if (first == "*NAME_MAP" || first == "*PORTS" || first == "*CONN" || first == "*CAP" ||
               first == "*RES" || first == "*INDUC" || first == "*END") {
      section = first;
    } else if (first == "*D_NET") {
      if (fields.size() < 3)
        throw InputError(path, "line " + std::to_string(number), "*D_NET without a net and a capacitance");
      auto mapped = names.find(fields[1]);
      netOfToken[fields[1]] = static_cast<int>(netNames.size());
      netNames.push_back(unescape(mapped == names.end() ? fields[1] : mapped->second));
      section = first;
    } else if (section == "*NAME_MAP" && first[0] == '*' && fields.size() == 2) {
      names[first] = fields[1];
    } else if (section == "*CONN" && (first == "*I" || first == "*P") && fields.size() >= 3) {
      netOfNode[fields[1]] = static_cast<int>(netNames.size()) - 1;
    }
  });

  std::vector<char> wanted(netNames.size(), 0);
  std::set<std::string> found;
  for (size_t index = 0; index < netNames.size(); ++index)
    if (routed.count(netNames[index])) {
      wanted[index] = 1;
      found.insert(netNames[index]);
    }
  for (const auto& name : routed)
    if (!found.count(name))
      throw InputError(path, name, "routed net has no parasitics in this SPEF");

  // A node is a pin or port of some net, or an inner node named by its net and a number.
  auto netOf = [&](std::string_view node, size_t number) {
    auto pin = netOfNode.find(node);
    if (pin != netOfNode.end())
      return pin->second;
    size_t split = node.rfind(delimiter);
    if (split != std::string_view::npos) {
      auto net = netOfToken.find(node.substr(0, split));
      if (net != netOfToken.end())
        return net->second;
    }
    throw InputError(path, "line " + std::to_string(number), "node " + std::string(node) + " belongs to no net");
  };

  // Every coupling capacitor above zero ties its two nets. Each capacitor is listed under both
  // nets, and under either one is enough.
  std::unordered_map<std::string, std::set<std::string>> coupled;
  for (const auto& name : routed)
    coupled[name];
  section = {};
  forEachLine([&](std::string_view line, size_t number) {
    auto fields = words(line);
    if (fields.empty())
      return;
    if (fields[0][0] == '*' && fields[0].size() > 1 && !(fields[0][1] >= '0' && fields[0][1] <= '9')) {
      section = fields[0];
      return;
    }
    if (section != "*CAP" || fields.size() == 3)
      return;
    double value = 0.0;
    if (fields.size() != 4 || !parseDouble(fields[3], value))
      throw InputError(path, "line " + std::to_string(number), "expected a capacitor, found '" + std::string(line) + "'");
    if (value <= 0.0)
      return;
    int first = netOf(fields[1], number);
    int second = netOf(fields[2], number);
    if (first == second)
      return;
    if (wanted[static_cast<size_t>(first)])
      coupled[netNames[static_cast<size_t>(first)]].insert(netNames[static_cast<size_t>(second)]);
    if (wanted[static_cast<size_t>(second)])
      coupled[netNames[static_cast<size_t>(second)]].insert(netNames[static_cast<size_t>(first)]);
  });
  return coupled;
}

} // namespace chinook
