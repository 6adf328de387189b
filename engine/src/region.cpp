// Regions of missed items and dropped edits
#include "chinook/commands.h"
#include "chinook/model.h"

#include <cstdio>
#include <map>
#include <memory>
#include <set>
#include <unordered_map>

namespace chinook {

namespace {

const std::vector<std::string> itemColumns = {"scene", "pin", "check", "slack", "target"};
const std::vector<std::string> droppedColumns = {"step", "edit", "instance", "old", "new", "x", "y", "orient", "nets",
                                                 "rule", "scene", "pin", "check", "slack", "target"};
const std::set<std::string> droppedRules = {"prechecked", "reverted", "route_blocked", "batch_dropped"};
const std::vector<std::string> pinningColumns = {"instance", "master", "flavor", "kind", "scene", "startpoint",
                                                 "endpoint", "slack", "target", "rule"};

struct Item {
  std::string scene;
  std::string pin;
  std::string check;
  std::string slack;
  std::string target;
};

std::vector<Item> readItems(const std::string& path) {
  std::vector<Item> items;
  readTable(path, "record", {"items"}, itemColumns, [&](const Record& record) {
    items.push_back({record.text(0), record.text(1), record.text(2), record.text(3), record.text(4)});
  });
  return items;
}

struct DroppedEdit {
  std::string edit;
  std::string rule;
  Item item;
};

// First dropped edit of each instance
std::unordered_map<std::string, DroppedEdit> readDropped(const std::string& path) {
  std::unordered_map<std::string, DroppedEdit> dropped;
  readTable(path, "changes", {"dropped"}, droppedColumns, [&](const Record& record) {
    std::string edit = record.text(1);
    if (edit != "remove" && edit != "resize")
      record.fail(1, "a dropped edit is a remove or a resize, not '" + edit + "'");
    if (!droppedRules.count(record.text(9)))
      record.fail(9, "unknown rule '" + record.text(9) + "'");
    dropped.emplace(record.text(2), DroppedEdit{edit, record.text(9),
                                                {record.text(10), record.text(11), record.text(12), record.text(13),
                                                 record.text(14)}});
  });
  return dropped;
}

// Give every buffer whose removal was dropped the rule, scene and item that dropped it.
void markDropped(const std::string& pinningPath, const std::unordered_map<std::string, DroppedEdit>& dropped) {
  std::vector<std::vector<std::string>> rows;
  size_t marked = 0;
  readTable(pinningPath, "pinning", {"report"}, pinningColumns, [&](const Record& record) {
    std::vector<std::string> row;
    for (size_t column = 0; column < pinningColumns.size(); ++column)
      row.push_back(record.text(column));
    auto found = dropped.find(row[0]);
    if (found != dropped.end() && found->second.edit == "remove") {
      const Item& item = found->second.item;
      row[3] = "rule";
      row[4] = item.scene;
      row[5] = "-";
      row[6] = item.pin;
      row[7] = item.slack;
      row[8] = item.target;
      row[9] = found->second.rule;
      ++marked;
    }
    rows.push_back(row);
  });
  TableWriter writer("pinning", "report", pinningColumns);
  for (const auto& row : rows)
    writer.add(row);
  writer.save(pinningPath);
  std::printf("pinning: %zu buffers kept because their removal was dropped\n", marked);
}

} // namespace

int runRegion(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  std::string rule = options.text("rule");
  if (!droppedRules.count(rule))
    throw InputError("command line", "--rule",
                     "expected prechecked, reverted, route_blocked or batch_dropped, found '" + rule + "'");
  if (options.has("routed") != options.has("spef"))
    throw InputError("command line", options.has("routed") ? "--spef" : "--routed",
                     "missing, because --routed and --spef are given together");
  std::string changesPath = options.text("changes");
  std::vector<Change> changes = readChanges(changesPath);
  std::vector<Item> items = readItems(options.text("items"));
  Design design = readExport(options.text("export"), threads);

  // find the edited instances on the start netlist
  std::vector<int> instances(changes.size(), -1);
  for (size_t index = 0; index < changes.size(); ++index) {
    const Change& change = changes[index];
    if (change.edit != "remove" && change.edit != "resize")
      continue;
    instances[index] = design.findInstance(change.instance);
    if (instances[index] < 0)
      throw InputError(changesPath, "line " + std::to_string(index + 3),
                       "instance '" + change.instance + "' is not in " + design.folder);
  }

  // With the routed extraction, each net of the start netlist is behind the edits whose routed
  // nets it is or is coupled to.
  std::vector<std::vector<size_t>> editsOfNet;
  if (options.has("routed")) {
    std::unordered_map<std::string, size_t> editOf;
    for (size_t index = 0; index < changes.size(); ++index)
      if (instances[index] >= 0)
        editOf[changes[index].instance] = index;
    std::string routedPath = options.text("routed");
    std::vector<RoutedNet> routed = readRoutedNets(routedPath);
    std::set<std::string> names;
    for (const auto& entry : routed) {
      if (!editOf.count(entry.instance))
        throw InputError(routedPath, entry.net,
                         "instance '" + entry.instance + "' is no structural edit of " + changesPath);
      names.insert(entry.net);
    }
    auto coupled = readCoupling(options.text("spef"), names);
    editsOfNet.resize(design.nets.size());
    for (const auto& entry : routed) {
      size_t edit = editOf.at(entry.instance);
      std::vector<std::string> related(coupled.at(entry.net).begin(), coupled.at(entry.net).end());
      related.push_back(entry.net);
      for (const auto& name : related) {
        int net = design.findNet(name);
        if (net >= 0)
          editsOfNet[static_cast<size_t>(net)].push_back(edit);
      }
    }
  }

  // A removal's input or output net lies in a region exactly when the buffer does, because the
  // region holds every load of each net in the cone and the driver of every pin it reaches.
  std::map<size_t, std::unique_ptr<SceneTiming>> graphs;
  std::vector<int> owner(changes.size(), -1);
  size_t empty = 0;
  for (size_t position = 0; position < items.size(); ++position) {
    const Item& item = items[position];
    size_t scene = design.scenes.size();
    for (size_t index = 0; index < design.scenes.size(); ++index)
      if (design.scenes[index].name == item.scene)
        scene = index;
    if (scene == design.scenes.size())
      throw InputError(options.text("items"), "line " + std::to_string(position + 3), "no scene " + item.scene);
    int pin = design.findPin(item.pin);
    if (pin < 0)
      throw InputError(options.text("items"), "line " + std::to_string(position + 3),
                       "pin '" + item.pin + "' is not in " + design.folder);
    auto& graph = graphs[scene];
    if (!graph)
      graph = std::make_unique<SceneTiming>(design, scene, nullptr);
    std::vector<int> nets;
    std::vector<int> cone = coneInstances(design, *graph, {pin}, nullptr, &nets);
    std::set<int> region(cone.begin(), cone.end());

    // add the edits behind the nets of the cone and of the capturing register's pins
    std::set<size_t> routedEdits;
    if (!editsOfNet.empty()) {
      int capturing = design.pins[static_cast<size_t>(pin)].instance;
      if (capturing >= 0)
        for (int other : design.instances[static_cast<size_t>(capturing)].pins)
          if (design.pins[static_cast<size_t>(other)].net >= 0)
            nets.push_back(design.pins[static_cast<size_t>(other)].net);
      for (int net : nets)
        routedEdits.insert(editsOfNet[static_cast<size_t>(net)].begin(), editsOfNet[static_cast<size_t>(net)].end());
    }

    size_t count = 0;
    size_t byRoute = 0;
    for (size_t index = 0; index < changes.size(); ++index) {
      bool inCone = instances[index] >= 0 && region.count(instances[index]);
      if (!inCone && !routedEdits.count(index))
        continue;
      ++count;
      if (!inCone)
        ++byRoute;
      if (owner[index] < 0)
        owner[index] = static_cast<int>(position);
    }
    if (!count)
      ++empty;
    std::printf("region: %s %s %s: %zu instances, %zu edits, %zu of them by routed nets\n", item.scene.c_str(),
                item.pin.c_str(), item.check.c_str(), region.size(), count, byRoute);
  }

  // write the edits in any region, each with the first item that holds it
  TableWriter writer("changes", "dropped", droppedColumns);
  size_t dropped = 0;
  for (size_t index = 0; index < changes.size(); ++index) {
    if (owner[index] < 0)
      continue;
    const Change& change = changes[index];
    const Item& item = items[static_cast<size_t>(owner[index])];
    writer.add({change.step, change.edit, change.instance, change.oldMaster, change.newMaster, change.x, change.y,
                change.orient, change.nets, rule, item.scene, item.pin, item.check, item.slack, item.target});
    ++dropped;
  }
  writer.save(options.text("out"));
  std::printf("region: %zu items, %zu of them with no edit in their region, %zu of %zu edits dropped (%s)\n",
              items.size(), empty, dropped, changes.size(), rule.c_str());
  return ExitPass;
}

int runPinningReport(const Options& options) {
  std::unordered_map<std::string, DroppedEdit> dropped;
  if (options.has("dropped"))
    dropped = readDropped(options.text("dropped"));
  int code = runPinning(options);
  if (options.has("dropped"))
    markDropped(options.text("out"), dropped);
  return code;
}

} // namespace chinook
