// Export folder and design model
#include "chinook/design.h"
#include "chinook/text.h"

#include <algorithm>
#include <cstdlib>
#include <fstream>
#include <map>
#include <mutex>
#include <set>

namespace chinook {

namespace {

const std::vector<std::string> manifestColumns = {"key", "value"};
const std::vector<std::string> masterColumns = {"name", "width", "height", "footprint", "lef_class"};
const std::vector<std::string> instanceColumns = {"name", "master", "x", "y", "orient", "status", "class", "reason"};
const std::vector<std::string> netColumns = {"name", "driver", "sinks", "flags", "wire_cap", "wire_res"};
const std::vector<std::string> pinColumns = {"pin", "net", "direction", "x", "y", "cap"};
const std::vector<std::string> timingColumns = {
    "pin", "arr_rise_late", "arr_fall_late", "arr_rise_early", "arr_fall_early",
    "req_rise_late", "req_fall_late", "req_rise_early", "req_fall_early",
    "slew_rise", "slew_fall", "load", "max_slew", "max_cap", "constant"};
const std::vector<std::string> arcColumns = {
    "instance", "from", "to", "delay_rise_late", "delay_fall_late", "delay_rise_early",
    "delay_fall_early", "sense"};
const std::vector<std::string> endpointColumns = {"pin", "check", "clock", "slack"};
const std::vector<std::string> crprColumns = {"pin", "slack_rise_late", "slack_fall_late",
                                             "slack_rise_early", "slack_fall_early"};
const std::vector<std::string> derateColumns = {"kind", "early", "late"};
const std::vector<std::string> limitColumns = {"pin", "kind", "value", "limit", "slack"};

const std::set<std::string> untouchableReasons = {
    "clock", "clock_source", "sdc", "macro", "macro_boundary", "dont_touch",
    "port_buffer", "physical", "clock_leaf"};

std::string expandVariables(const std::string& text) {
  std::string result;
  for (size_t index = 0; index < text.size();) {
    if (text[index] == '$') {
      size_t start = index + 1;
      bool braced = start < text.size() && text[start] == '{';
      if (braced)
        ++start;
      size_t stop = start;
      while (stop < text.size() && (std::isalnum(static_cast<unsigned char>(text[stop])) || text[stop] == '_'))
        ++stop;
      std::string variable = text.substr(start, stop - start);
      const char* value = std::getenv(variable.c_str());
      if (!variable.empty() && value) {
        result += value;
        index = stop + (braced && stop < text.size() && text[stop] == '}' ? 1 : 0);
        continue;
      }
    }
    result += text[index++];
  }
  return result;
}

bool fileExists(const std::string& path) {
  std::ifstream stream(path);
  return static_cast<bool>(stream);
}

std::vector<std::string> commaList(std::string_view text) {
  std::vector<std::string> items;
  if (text == "-" || text.empty())
    return items;
  for (auto item : split(text, ','))
    if (!item.empty())
      items.emplace_back(item);
  return items;
}

} // namespace

const char* checkName(Check check) {
  switch (check) {
  case Check::Setup: return "setup";
  case Check::Hold: return "hold";
  case Check::Recovery: return "recovery";
  case Check::Removal: return "removal";
  }
  return "setup";
}

const char* limitName(LimitKind kind) {
  switch (kind) {
  case LimitKind::Slew: return "slew";
  case LimitKind::Cap: return "cap";
  case LimitKind::Fanout: return "fanout";
  }
  return "slew";
}

int Design::findMaster(const std::string& text) const {
  auto found = masterIndex.find(text);
  return found == masterIndex.end() ? -1 : found->second;
}

int Design::findInstance(const std::string& text) const {
  auto found = instanceIndex.find(text);
  return found == instanceIndex.end() ? -1 : found->second;
}

int Design::findNet(const std::string& text) const {
  auto found = netIndex.find(text);
  return found == netIndex.end() ? -1 : found->second;
}

int Design::findPin(const std::string& text) const {
  auto found = pinIndex.find(text);
  return found == pinIndex.end() ? -1 : found->second;
}

const LibertyCell* Design::cellOf(int master, int corner) const {
  if (master < 0 || corner < 0)
    return nullptr;
  const auto& cells = masters[static_cast<size_t>(master)].cells;
  return static_cast<size_t>(corner) < cells.size() ? cells[static_cast<size_t>(corner)] : nullptr;
}

double Design::pinCap(int master, int libraryPin, int corner) const {
  const LibertyCell* cell = cellOf(master, corner);
  if (!cell)
    return 0.0;
  const LibertyPin* pin = cell->findPin(libraryPin);
  return pin ? pin->capacitance : 0.0;
}

int Design::flavorNeighbor(int master, int step) const {
  const Master& from = masters[static_cast<size_t>(master)];
  if (from.family < 0 || from.flavor < 0 || from.footprint.empty() || from.footprint == "-")
    return -1;
  int flavor = from.flavor + step;
  int best = -1;
  for (int candidate : families[static_cast<size_t>(from.family)]) {
    const Master& to = masters[static_cast<size_t>(candidate)];
    if (to.flavor != flavor || to.footprint != from.footprint)
      continue;
    if (best < 0 || std::abs(to.area - from.area) < std::abs(masters[static_cast<size_t>(best)].area - from.area))
      best = candidate;
  }
  return best;
}

std::vector<int> Design::smallerMasters(int master) const {
  const Master& from = masters[static_cast<size_t>(master)];
  std::vector<int> result;
  if (from.family < 0)
    return result;
  for (int candidate : families[static_cast<size_t>(from.family)]) {
    const Master& to = masters[static_cast<size_t>(candidate)];
    if (to.flavor == from.flavor && to.area < from.area - 1e-9 && to.width <= from.width + 1e-9 &&
        to.height <= from.height + 1e-9)
      result.push_back(candidate);
  }
  std::sort(result.begin(), result.end(), [this](int left, int right) {
    return masters[static_cast<size_t>(left)].area > masters[static_cast<size_t>(right)].area;
  });
  return result;
}

namespace {

void readManifest(Design& design, std::set<std::string>& tables) {
  std::string path = joinPath(design.folder, "manifest.tsv");
  bool haveDesign = false;
  readTable(path, "export", {"manifest"}, manifestColumns, [&](const Record& record) {
    std::string key = record.text(0);
    std::string value = record.text(1);
    auto parts = commaList(value);
    if (key == "design") {
      design.name = value;
      haveDesign = true;
    } else if (key == "state") {
      design.state = value;
    } else if (key == "flavors") {
      design.flavors = parts;
    } else if (key == "scene") {
      if (parts.size() != 4)
        record.fail(1, "expected NAME,MODE,CORNER,ROLE");
      SceneInfo scene{parts[0], parts[1], parts[2], parts[3], -1};
      if (scene.role != "slow" && scene.role != "typical" && scene.role != "fast")
        record.fail(1, "unknown corner role '" + scene.role + "'");
      design.scenes.push_back(scene);
    } else if (key == "liberty") {
      if (parts.size() != 3)
        record.fail(1, "expected FLAVOR,CORNER,FILE");
      design.libertyFiles.push_back({parts[0], parts[1], parts[2]});
    } else if (key == "macro_liberty") {
      if (parts.size() != 2)
        record.fail(1, "expected CORNER,FILE");
      design.libertyFiles.push_back({"", parts[0], parts[1]});
    } else if (key == "guard_swap") {
      design.guardSwap = record.number(1);
    } else if (key == "guard_reroute") {
      design.guardReroute = record.number(1);
    } else if (key == "margin_slew") {
      design.marginSlew = record.number(1);
    } else if (key == "margin_cap") {
      design.marginCap = record.number(1);
    } else if (key == "guard_structural") {
      design.guardStructural = record.number(1);
    } else if (key == "guard_structural_hold") {
      design.guardStructuralHold = record.number(1);
    } else if (key == "guard_reroute_hold") {
      design.guardRerouteHold = record.number(1);
    } else if (key == "margin_structural_slew") {
      design.marginStructuralSlew = record.number(1);
    } else if (key == "margin_structural_cap") {
      design.marginStructuralCap = record.number(1);
    } else if (key == "table") {
      tables.insert(value);
    }
  });
  if (!haveDesign)
    throw InputError(path, "design", "missing");
  if (!present(design.guardStructural))
    design.guardStructural = design.guardSwap;
  if (!present(design.guardStructuralHold))
    design.guardStructuralHold = design.guardStructural;
  if (!present(design.guardRerouteHold))
    design.guardRerouteHold = design.guardReroute;
  if (!present(design.marginStructuralSlew))
    design.marginStructuralSlew = 2.0 * design.marginSlew;
  if (!present(design.marginStructuralCap))
    design.marginStructuralCap = 2.0 * design.marginCap;
  if (design.flavors.empty())
    throw InputError(path, "flavors", "missing");
  if (design.scenes.empty())
    throw InputError(path, "scene", "no scene is named");

  // number corners in order of first use
  for (auto& scene : design.scenes) {
    auto found = std::find(design.corners.begin(), design.corners.end(), scene.corner);
    scene.cornerIndex = static_cast<int>(found - design.corners.begin());
    if (found == design.corners.end())
      design.corners.push_back(scene.corner);
    if (scene.role == "typical") {
      if (design.typicalCorner >= 0 && design.typicalCorner != scene.cornerIndex)
        throw InputError(path, "scene " + scene.name, "a second typical corner");
      design.typicalCorner = scene.cornerIndex;
    }
  }
  if (design.typicalCorner < 0)
    throw InputError(path, "scene", "no scene at a typical corner");
}

int addPin(Design& design, const std::string& name) {
  auto found = design.pinIndex.find(name);
  if (found != design.pinIndex.end())
    return found->second;
  Pin pin;
  pin.name = name;
  size_t slash = name.rfind('/');
  if (slash != std::string::npos) {
    int instance = design.findInstance(name.substr(0, slash));
    if (instance >= 0) {
      pin.instance = instance;
      pin.libraryPin = pinNameId(name.substr(slash + 1));
    }
  }
  int index = static_cast<int>(design.pins.size());
  design.pins.push_back(pin);
  design.pinIndex.emplace(name, index);
  if (pin.instance >= 0)
    design.instances[static_cast<size_t>(pin.instance)].pins.push_back(index);
  return index;
}

void readDesignTables(Design& design) {
  std::string path = joinPath(design.folder, "masters.tsv");
  readTable(path, "export", {"masters"}, masterColumns, [&](const Record& record) {
    Master master;
    master.name = record.text(0);
    master.width = record.number(1);
    master.height = record.number(2);
    master.footprint = record.text(3);
    master.lefClass = record.text(4);
    if (design.masterIndex.count(master.name))
      record.fail(0, "master '" + master.name + "' is listed twice");
    design.masterIndex.emplace(master.name, static_cast<int>(design.masters.size()));
    design.masters.push_back(master);
  });

  path = joinPath(design.folder, "instances.tsv");
  readTable(path, "export", {"instances"}, instanceColumns, [&](const Record& record) {
    Instance instance;
    instance.name = record.text(0);
    instance.master = design.findMaster(record.text(1));
    if (instance.master < 0)
      record.fail(1, "master '" + record.text(1) + "' is not in masters.tsv");
    instance.x = record.number(2);
    instance.y = record.number(3);
    instance.orient = record.text(4);
    instance.status = record.text(5);
    if (instance.status != "PLACED" && instance.status != "FIRM" && instance.status != "LOCKED")
      record.fail(5, "unknown status '" + instance.status + "'");
    std::string kind = record.text(6);
    if (kind == "free")
      instance.kind = InstanceClass::Free;
    else if (kind == "buffer")
      instance.kind = InstanceClass::Buffer;
    else if (kind == "untouchable")
      instance.kind = InstanceClass::Untouchable;
    else
      record.fail(6, "unknown class '" + kind + "'");
    instance.reason = record.text(7);
    if (instance.kind == InstanceClass::Untouchable && !untouchableReasons.count(instance.reason))
      record.fail(7, "unknown reason '" + instance.reason + "'");
    if (design.instanceIndex.count(instance.name))
      record.fail(0, "instance '" + instance.name + "' is listed twice");
    design.instanceIndex.emplace(instance.name, static_cast<int>(design.instances.size()));
    design.instances.push_back(std::move(instance));
  });

  path = joinPath(design.folder, "pins.tsv");
  readTable(path, "export", {"pins"}, pinColumns, [&](const Record& record) {
    std::string name = record.text(0);
    if (design.pinIndex.count(name))
      record.fail(0, "pin '" + name + "' is listed twice");
    int index = addPin(design, name);
    Pin& pin = design.pins[static_cast<size_t>(index)];
    std::string direction = record.text(2);
    if (direction != "in" && direction != "out")
      record.fail(2, "unknown direction '" + direction + "'");
    pin.output = direction == "out";
    pin.x = record.numberOrMissing(3);
    pin.y = record.numberOrMissing(4);
    pin.cap = record.isMissing(5) ? 0.0 : record.number(5);
  });

  path = joinPath(design.folder, "nets.tsv");
  readTable(path, "export", {"nets"}, netColumns, [&](const Record& record) {
    Net net;
    net.name = record.text(0);
    if (design.netIndex.count(net.name))
      record.fail(0, "net '" + net.name + "' is listed twice");
    int index = static_cast<int>(design.nets.size());
    if (!record.isMissing(1)) {
      net.driver = addPin(design, record.text(1));
    }
    for (const auto& sink : commaList(record.view(2)))
      net.sinks.push_back(addPin(design, sink));
    net.flags = record.text(3);
    for (const auto& flag : commaList(record.view(3))) {
      if (flag == "clock")
        net.clock = true;
      else if (flag == "dont_touch")
        net.dontTouch = true;
      else if (flag != "special" && flag != "macro")
        record.fail(3, "unknown flag '" + flag + "'");
    }
    net.wireCap = record.isMissing(4) ? 0.0 : record.number(4);
    net.wireRes = record.isMissing(5) ? 0.0 : record.number(5);
    for (int pin : net.sinks)
      design.pins[static_cast<size_t>(pin)].net = index;
    if (net.driver >= 0) {
      design.pins[static_cast<size_t>(net.driver)].net = index;
      design.pins[static_cast<size_t>(net.driver)].output = true;
    }
    design.netIndex.emplace(net.name, index);
    design.nets.push_back(std::move(net));
  });
}

Sense senseOf(const Record& record, size_t column) {
  auto text = record.view(column);
  if (text == "positive_unate")
    return Sense::Positive;
  if (text == "negative_unate")
    return Sense::Negative;
  if (text == "non_unate")
    return Sense::NonUnate;
  record.fail(column, "unknown sense '" + std::string(text) + "'");
}

void readScene(const Design& design, size_t sceneIndex, SceneData& data) {
  const SceneInfo& scene = design.scenes[sceneIndex];
  size_t pinCount = design.pins.size();
  for (auto& values : data.arrival)
    values.assign(pinCount, missing);
  for (auto& values : data.required)
    values.assign(pinCount, missing);
  for (auto& values : data.uncredited)
    values.assign(pinCount, missing);
  for (auto& values : data.slew)
    values.assign(pinCount, missing);
  data.load.assign(pinCount, missing);
  data.maxSlew.assign(pinCount, missing);
  data.maxCap.assign(pinCount, missing);
  data.constant.assign(pinCount, '-');

  // A pin of a known instance, or a port, with no net times nothing, so its records are skipped
  auto unconnected = [&design](const std::string& name) {
    size_t slash = name.rfind('/');
    return slash == std::string::npos || design.findInstance(name.substr(0, slash)) >= 0;
  };
  auto pinOf = [&](const Record& record, size_t column, bool skipUnconnected) {
    std::string name = record.text(column);
    int pin = design.findPin(name);
    if (pin < 0 && !(skipUnconnected && unconnected(name)))
      record.fail(column, "pin '" + name + "' is not in pins.tsv or nets.tsv");
    return pin;
  };

  std::string path = joinPath(design.folder, "timing_" + scene.name + ".tsv");
  readTable(path, "export", {"timing", "timing_" + scene.name}, timingColumns, [&](const Record& record) {
    int found = pinOf(record, 0, true);
    if (found < 0)
      return;
    size_t pin = static_cast<size_t>(found);
    for (size_t index = 0; index < 4; ++index) {
      data.arrival[index][pin] = record.numberOrMissing(1 + index);
      data.required[index][pin] = record.numberOrMissing(5 + index);
    }
    data.slew[Rise][pin] = record.numberOrMissing(9);
    data.slew[Fall][pin] = record.numberOrMissing(10);
    data.load[pin] = record.numberOrMissing(11);
    data.maxSlew[pin] = record.numberOrMissing(12);
    data.maxCap[pin] = record.numberOrMissing(13);
    auto constant = record.view(14);
    if (constant != "0" && constant != "1" && constant != "-")
      record.fail(14, "expected 0, 1 or -");
    data.constant[pin] = constant[0];
  });

  std::string crprTable = "crpr_" + scene.name + ".tsv";
  if (design.tables.count(crprTable)) {
    path = joinPath(design.folder, crprTable);
    readTable(path, "export", {"crpr", "crpr_" + scene.name}, crprColumns, [&](const Record& record) {
      int found = pinOf(record, 0, true);
      if (found < 0)
        return;
      for (size_t index = 0; index < 4; ++index)
        data.uncredited[index][static_cast<size_t>(found)] = record.numberOrMissing(1 + index);
    });
  }

  path = joinPath(design.folder, "arcs_" + scene.name + ".tsv");
  readTable(path, "export", {"arcs", "arcs_" + scene.name}, arcColumns, [&](const Record& record) {
    ArcRecord arc;
    arc.instance = design.findInstance(record.text(0));
    if (arc.instance < 0)
      record.fail(0, "instance '" + record.text(0) + "' is not in instances.tsv");
    for (size_t column : {size_t(1), size_t(2)}) {
      std::string name = record.text(column);
      int pin = design.findPin(record.text(0) + "/" + name);
      if (pin < 0)
        pin = design.findPin(name);
      if (pin >= 0 && design.pins[static_cast<size_t>(pin)].instance != arc.instance)
        record.fail(column, "pin '" + name + "' is not a pin of " + record.text(0));
      (column == 1 ? arc.from : arc.to) = pin;
    }
    if (arc.from < 0 || arc.to < 0)
      return;
    for (size_t index = 0; index < 4; ++index)
      arc.delay[index] = record.number(3 + index);
    arc.sense = senseOf(record, 7);
    data.arcs.push_back(arc);
  });

  path = joinPath(design.folder, "endpoints_" + scene.name + ".tsv");
  readTable(path, "export", {"endpoints", "endpoints_" + scene.name}, endpointColumns, [&](const Record& record) {
    EndpointRecord endpoint;
    endpoint.pin = pinOf(record, 0, false);
    auto check = record.view(1);
    if (check == "setup")
      endpoint.check = Check::Setup;
    else if (check == "hold")
      endpoint.check = Check::Hold;
    else if (check == "recovery")
      endpoint.check = Check::Recovery;
    else if (check == "removal")
      endpoint.check = Check::Removal;
    else
      record.fail(1, "unknown check '" + std::string(check) + "'");
    endpoint.clock = record.text(2);
    endpoint.slack = record.number(3);
    data.endpoints.push_back(endpoint);
  });

  path = joinPath(design.folder, "derates_" + scene.name + ".tsv");
  bool cellSeen = false;
  readTable(path, "export", {"derates", "derates_" + scene.name}, derateColumns, [&](const Record& record) {
    auto kind = record.view(0);
    double early = record.number(1);
    double late = record.number(2);
    if (early <= 0.0 || late <= 0.0)
      record.fail("derates must be positive");
    if (kind == "cell") {
      data.cellDerate[Late] = late;
      data.cellDerate[Early] = early;
      cellSeen = true;
    } else if (kind == "net") {
      data.netDerate[Late] = late;
      data.netDerate[Early] = early;
    } else {
      record.fail(0, "unknown derate kind '" + std::string(kind) + "'");
    }
  });
  if (!cellSeen)
    throw InputError(path, "cell", "no cell derate");

  path = joinPath(design.folder, "limits_" + scene.name + ".tsv");
  readTable(path, "export", {"limits", "limits_" + scene.name}, limitColumns, [&](const Record& record) {
    LimitRecord limit;
    limit.pin = pinOf(record, 0, true);
    if (limit.pin < 0)
      return;
    auto kind = record.view(1);
    if (kind == "slew")
      limit.kind = LimitKind::Slew;
    else if (kind == "cap")
      limit.kind = LimitKind::Cap;
    else if (kind == "fanout")
      limit.kind = LimitKind::Fanout;
    else
      record.fail(1, "unknown limit kind '" + std::string(kind) + "'");
    limit.value = record.number(2);
    limit.limit = record.number(3);
    limit.slack = record.number(4);
    data.limits.push_back(limit);
  });
}

std::string familyKey(const LibertyCell& cell) {
  std::vector<std::string> parts;
  for (const auto& pin : cell.pins) {
    std::string part = pin.name + (pin.input ? "i" : "") + (pin.output ? "o" : "");
    if (pin.output)
      part += "=" + pin.function + "/" + pin.threeState;
    parts.push_back(part);
  }
  std::sort(parts.begin(), parts.end());
  std::string key;
  for (const auto& part : parts)
    key += part + ";";
  return key + cell.sequential;
}

void loadLibrary(Design& design, int threads) {
  std::string manifest = joinPath(design.folder, "manifest.tsv");

  // check that every flavor has Liberty at every corner
  std::map<std::string, int> flavorIndex;
  for (size_t index = 0; index < design.flavors.size(); ++index)
    flavorIndex[design.flavors[index]] = static_cast<int>(index);
  std::set<std::pair<std::string, std::string>> covered;
  for (const auto& record : design.libertyFiles) {
    if (!record.flavor.empty() && !flavorIndex.count(record.flavor))
      throw InputError(manifest, "liberty " + record.file, "unknown flavor '" + record.flavor + "'");
    covered.insert({record.flavor, record.corner});
  }
  for (const auto& flavor : design.flavors)
    for (const auto& corner : design.corners)
      if (!covered.count({flavor, corner}))
        throw InputError(manifest, "liberty", "no Liberty file for flavor " + flavor + " at corner " + corner);

  // read each file once, in parallel
  std::vector<std::string> paths;
  std::map<std::string, size_t> pathIndex;
  std::vector<std::string> resolved;
  for (const auto& record : design.libertyFiles) {
    if (std::find(design.corners.begin(), design.corners.end(), record.corner) == design.corners.end())
      continue;
    std::string path = expandVariables(record.file);
    std::string local = joinPath(design.folder, path);
    if (path[0] != '/' && fileExists(local))
      path = local;
    if (!fileExists(path))
      throw InputError(manifest, "liberty " + record.file, "file not found");
    if (!pathIndex.count(path)) {
      pathIndex[path] = paths.size();
      paths.push_back(path);
    }
    resolved.push_back(path);
  }
  std::vector<std::shared_ptr<LibertyLibrary>> libraries(paths.size());
  parallelFor(paths.size(), threads, [&](size_t index, int) { libraries[index] = readLiberty(paths[index]); });
  design.libraries = libraries;

  // map cells by corner and flavor
  size_t cornerCount = design.corners.size();
  std::vector<std::unordered_map<std::string, std::pair<const LibertyCell*, int>>> byCorner(cornerCount);
  size_t resolvedIndex = 0;
  for (const auto& record : design.libertyFiles) {
    auto corner = std::find(design.corners.begin(), design.corners.end(), record.corner);
    if (corner == design.corners.end())
      continue;
    size_t cornerIndex = static_cast<size_t>(corner - design.corners.begin());
    const auto& library = libraries[pathIndex[resolved[resolvedIndex++]]];
    int flavor = record.flavor.empty() ? -1 : flavorIndex[record.flavor];
    for (const auto& cell : library->cells)
      byCorner[cornerIndex].emplace(cell->name, std::make_pair(cell.get(), flavor));
  }

  // attach Liberty data to masters and group families
  std::map<std::string, int> familyIndex;
  size_t typical = static_cast<size_t>(design.typicalCorner);
  for (auto& master : design.masters) {
    master.cells.assign(cornerCount, nullptr);
    for (size_t corner = 0; corner < cornerCount; ++corner) {
      auto found = byCorner[corner].find(master.name);
      if (found != byCorner[corner].end())
        master.cells[corner] = found->second.first;
    }
    auto found = byCorner[typical].find(master.name);
    if (found == byCorner[typical].end())
      continue;
    const LibertyCell* cell = found->second.first;
    master.flavor = found->second.second;
    master.leakage = cell->leakage;
    master.area = cell->area > 0.0 ? cell->area : master.width * master.height;
    if (master.flavor < 0 || cell->pins.empty())
      continue;
    bool everyCorner = true;
    for (auto* perCorner : master.cells)
      everyCorner = everyCorner && perCorner;
    if (!everyCorner)
      continue;
    std::string key = familyKey(*cell);
    auto [entry, inserted] = familyIndex.emplace(key, static_cast<int>(design.families.size()));
    if (inserted)
      design.families.emplace_back();
    master.family = entry->second;
    design.families[static_cast<size_t>(entry->second)].push_back(
        static_cast<int>(&master - design.masters.data()));
  }
}

} // namespace

Design readExport(const std::string& folder, int threads, bool loadLiberty) {
  Design design;
  design.folder = folder;
  std::set<std::string> tables;
  readManifest(design, tables);
  design.tables = tables;

  // check that every table is listed
  std::vector<std::string> required = {"masters.tsv", "instances.tsv", "nets.tsv", "pins.tsv"};
  for (const auto& scene : design.scenes)
    for (const char* table : {"timing_", "arcs_", "endpoints_", "derates_", "limits_"})
      required.push_back(table + scene.name + ".tsv");
  for (const auto& table : required)
    if (!tables.count(table))
      throw InputError(joinPath(folder, "manifest.tsv"), "table " + table, "not listed");

  readDesignTables(design);
  design.sceneData.resize(design.scenes.size());
  parallelFor(design.scenes.size(), threads,
              [&](size_t index, int) { readScene(design, index, design.sceneData[index]); });
  if (loadLiberty)
    loadLibrary(design, threads);
  return design;
}

void adoptLibrary(Design& design, const Design& source) {
  design.libraries = source.libraries;
  std::string manifest = joinPath(design.folder, "manifest.tsv");
  if (design.corners != source.corners || design.flavors != source.flavors)
    throw InputError(manifest, "scene", "corners or flavors differ from the other export");
  design.families.clear();
  std::map<int, int> familyMap;
  for (auto& master : design.masters) {
    int other = source.findMaster(master.name);
    if (other < 0)
      continue;
    const Master& from = source.masters[static_cast<size_t>(other)];
    master.cells = from.cells;
    master.flavor = from.flavor;
    master.leakage = from.leakage;
    master.area = from.area;
    master.family = -1;
    if (from.family < 0)
      continue;
    auto [entry, inserted] = familyMap.emplace(from.family, static_cast<int>(design.families.size()));
    if (inserted)
      design.families.emplace_back();
    master.family = entry->second;
    design.families[static_cast<size_t>(entry->second)].push_back(
        static_cast<int>(&master - design.masters.data()));
  }
}

} // namespace chinook
