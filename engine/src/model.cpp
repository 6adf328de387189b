// Block model over all scenes
#include "chinook/model.h"

#include <algorithm>
#include <fstream>
#include <set>

namespace chinook {

Model::Model(const Design& design, const Design* start, int threads)
    : design(design), threads(std::max(1, threads)) {
  masters.resize(design.instances.size());
  for (size_t index = 0; index < design.instances.size(); ++index)
    masters[index] = design.instances[index].master;
  scenes.resize(design.scenes.size());
  parallelFor(design.scenes.size(), this->threads, [&](size_t index, int) {
    scenes[index] = std::make_unique<SceneTiming>(design, index, start);
  });
  pool = std::make_unique<WorkerPool>(std::min(this->threads, static_cast<int>(design.scenes.size())));
  size_t count = std::max(static_cast<size_t>(this->threads), design.scenes.size());
  for (size_t index = 0; index < count; ++index)
    scratches.push_back(std::make_unique<Scratch>());
}

Guard Model::swapGuard() const {
  Guard guard;
  guard.setup = design.guardSwap;
  guard.hold = design.guardSwap;
  guard.slewMargin = design.marginSlew;
  guard.capMargin = design.marginCap;
  return guard;
}

Guard Model::structuralGuard() const {
  Guard guard;
  guard.setup = design.guardStructural + design.guardReroute;
  guard.hold = design.guardStructuralHold + design.guardRerouteHold;
  guard.slewMargin = design.marginStructuralSlew;
  guard.capMargin = design.marginStructuralCap;
  guard.doubleMarginUnmendable = true;
  guard.structural = true;
  return guard;
}

TrialResult Model::evaluate(const std::vector<Edit>& edits, const Guard& guard,
                            std::vector<TrialResult>* perScene, double threshold) {
  std::vector<TrialResult> results(scenes.size());
  pool->run(scenes.size(), [&](size_t index) {
    results[index] = scenes[index]->evaluate(edits, masters, *scratches[index], guard, threshold);
  });
  TrialResult combined;
  for (const auto& result : results)
    combined.merge(result);
  if (perScene)
    *perScene = results;
  return combined;
}

void Model::commit(const std::vector<Edit>& edits, Checkpoint* checkpoint) {
  if (checkpoint) {
    checkpoint->scenes.assign(scenes.size(), CommitRecord());
    checkpoint->masters.clear();
    for (const auto& edit : edits)
      checkpoint->masters.push_back({edit.instance, masters[static_cast<size_t>(edit.instance)]});
  }
  for (size_t index = 0; index < scenes.size(); ++index)
    scenes[index]->commit(*scratches[index], checkpoint ? &checkpoint->scenes[index] : nullptr);
  for (const auto& edit : edits)
    masters[static_cast<size_t>(edit.instance)] = edit.master;
}

void Model::restore(const Checkpoint& checkpoint) {
  for (size_t index = 0; index < scenes.size() && index < checkpoint.scenes.size(); ++index)
    scenes[index]->restore(checkpoint.scenes[index]);
  for (size_t index = checkpoint.masters.size(); index-- > 0;)
    masters[static_cast<size_t>(checkpoint.masters[index].first)] = checkpoint.masters[index].second;
}

TrialResult Model::screen(const std::vector<Edit>& edits, const Guard& guard, Scratch& scratch,
                          std::vector<TrialResult>* perScene) const {
  TrialResult combined;
  if (perScene)
    perScene->assign(scenes.size(), TrialResult());
  for (size_t index = 0; index < scenes.size(); ++index) {
    TrialResult result = scenes[index]->evaluate(edits, masters, scratch, guard, 0.1);
    if (perScene)
      (*perScene)[index] = result;
    combined.merge(result);
    if (!combined.ok && guard.stopAtFailure)
      break;
  }
  return combined;
}

void Model::apply(const std::vector<Edit>& edits, double threshold) {
  if (edits.empty())
    return;
  Guard none;
  none.enabled = false;
  none.stopAtFailure = false;
  evaluate(edits, none, nullptr, threshold);
  commit(edits);
}

std::vector<Edit> Model::applyChanges(const std::vector<Change>& changes, const std::string& path, bool reflected) {
  std::vector<Edit> edits;
  std::vector<int> planned = masters;

  // An instance swapped in two rounds (SL to L, then L to R) shows only its last master in the export
  std::unordered_map<std::string, std::string> lastMaster;
  if (reflected)
    for (const auto& change : changes)
      if (change.edit == "swap" || change.edit == "resize")
        lastMaster[change.instance] = change.newMaster;

  size_t line = 2;
  for (const auto& change : changes) {
    ++line;
    if (change.edit != "swap" && change.edit != "resize" && change.edit != "remove")
      continue;
    std::string item = "line " + std::to_string(line);
    int instance = design.findInstance(change.instance);
    if (instance < 0 && reflected && change.edit == "remove")
      continue;
    if (instance < 0)
      throw InputError(path, item, "instance '" + change.instance + "' is not in the export");
    if (reflected && change.edit != "remove" &&
        (design.findMaster(change.newMaster) == planned[static_cast<size_t>(instance)] ||
         design.findMaster(lastMaster[change.instance]) == design.instances[static_cast<size_t>(instance)].master))
      continue;
    int oldMaster = design.findMaster(change.oldMaster);
    if (oldMaster < 0 || oldMaster != planned[static_cast<size_t>(instance)])
      throw InputError(path, item, "instance '" + change.instance + "' does not have master '" + change.oldMaster + "'");
    int newMaster = removedMaster;
    if (change.edit == "remove") {
      if (design.instances[static_cast<size_t>(instance)].kind != InstanceClass::Buffer)
        throw InputError(path, item, "instance '" + change.instance + "' is not a buffer");
    } else {
      newMaster = design.findMaster(change.newMaster);
      if (newMaster < 0)
        throw InputError(path, item, "master '" + change.newMaster + "' is not in masters.tsv");
    }
    planned[static_cast<size_t>(instance)] = newMaster;
  }
  for (size_t index = 0; index < planned.size(); ++index)
    if (planned[index] != masters[index])
      edits.push_back({static_cast<int>(index), planned[index]});
  apply(edits);
  return edits;
}

void Model::chargeEarlierSwaps(const std::vector<Edit>& earlier) {
  for (auto& scene : scenes)
    for (const auto& edit : earlier)
      scene->chargeEarlierSwap(edit.instance, edit.master);
}

std::vector<int> coneInstances(const Design& design, const SceneTiming& timing, const std::vector<int>& pins,
                               std::vector<int>* launching, std::vector<int>* nets) {
  std::vector<char> seenPin(design.pins.size(), 0);
  std::vector<char> seenNet(design.nets.size(), 0);
  std::vector<char> seenInstance(design.instances.size(), 0);
  std::vector<int> instances;
  std::vector<int> stack = pins;
  auto addInstance = [&](int instance) {
    if (instance >= 0 && !seenInstance[static_cast<size_t>(instance)]) {
      seenInstance[static_cast<size_t>(instance)] = 1;
      instances.push_back(instance);
    }
  };
  auto addNet = [&](int net) {
    if (net < 0 || seenNet[static_cast<size_t>(net)])
      return;
    seenNet[static_cast<size_t>(net)] = 1;
    if (nets)
      nets->push_back(net);
    for (int sink : design.nets[static_cast<size_t>(net)].sinks)
      addInstance(design.pins[static_cast<size_t>(sink)].instance);
  };
  while (!stack.empty()) {
    int current = stack.back();
    stack.pop_back();
    if (seenPin[static_cast<size_t>(current)])
      continue;
    seenPin[static_cast<size_t>(current)] = 1;
    const Pin& info = design.pins[static_cast<size_t>(current)];
    addInstance(info.instance);
    if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].clock)
      continue;
    addNet(info.net);
    int source = timing.driverOf(current);
    if (source >= 0) {
      stack.push_back(source);
      continue;
    }
    for (int arc : timing.inArcs(current)) {
      const auto& entry = timing.arcList()[static_cast<size_t>(arc)];
      if (entry.edge == 0)
        stack.push_back(entry.from);
      else if (launching)
        launching->push_back(entry.instance);
    }
  }
  return instances;
}

std::vector<int> regionInstances(const Design& design, const SceneTiming& timing, const std::vector<int>& pins) {
  std::vector<int> registers;
  std::vector<int> instances = coneInstances(design, timing, pins, &registers);
  for (int pin : pins)
    if (design.pins[static_cast<size_t>(pin)].instance >= 0)
      registers.push_back(design.pins[static_cast<size_t>(pin)].instance);

  // add the siblings on each leaf once
  std::vector<char> seen(design.instances.size(), 0);
  for (int instance : instances)
    seen[static_cast<size_t>(instance)] = 1;
  std::set<int> leaves;
  for (int instance : registers)
    if (timing.leafOf(instance) >= 0)
      leaves.insert(timing.leafOf(instance));
  for (int leaf : leaves)
    for (int sibling : timing.leaf(leaf).registers)
      if (!seen[static_cast<size_t>(sibling)]) {
        seen[static_cast<size_t>(sibling)] = 1;
        instances.push_back(sibling);
      }
  return instances;
}

std::vector<char> worstConeInstances(const Model& model, size_t* endpoints) {
  const Design& design = model.design;
  std::vector<char> held(design.instances.size(), 0);
  size_t count = 0;
  for (const auto& scene : model.scenes) {
    const SceneTiming& timing = *scene;
    double wns = 0.0;
    for (size_t index = 0; index < timing.data.endpoints.size(); ++index)
      if (isLateCheck(timing.data.endpoints[index].check))
        wns = std::min(wns, timing.endpointSlack(static_cast<int>(index)));
    if (wns >= 0.0)
      continue;
    std::vector<int> pins;
    for (size_t index = 0; index < timing.data.endpoints.size(); ++index)
      if (isLateCheck(timing.data.endpoints[index].check) &&
          timing.endpointSlack(static_cast<int>(index)) < wns + design.guardReroute)
        pins.push_back(timing.data.endpoints[index].pin);
    count += pins.size();
    for (int instance : coneInstances(design, timing, pins))
      held[static_cast<size_t>(instance)] = 1;
  }
  if (endpoints)
    *endpoints = count;
  return held;
}

bool removableNets(const Design& design, const Instance& instance, RemovalNets& nets) {
  nets = RemovalNets();
  for (int pin : instance.pins) {
    const Pin& info = design.pins[static_cast<size_t>(pin)];
    if (info.net < 0)
      return false;
    int& slot = info.output ? nets.output : nets.input;
    if (slot >= 0)
      return false;
    slot = info.net;
  }
  if (nets.input < 0 || nets.output < 0)
    return false;
  for (int net : {nets.input, nets.output}) {
    const Net& info = design.nets[static_cast<size_t>(net)];
    if (info.clock || info.dontTouch)
      return false;
  }
  const Net& output = design.nets[static_cast<size_t>(nets.output)];
  nets.portLoad = std::any_of(output.sinks.begin(), output.sinks.end(),
                              [&design](int sink) { return design.pins[static_cast<size_t>(sink)].instance < 0; });
  int driver = design.nets[static_cast<size_t>(nets.input)].driver;
  return driver >= 0 && design.pins[static_cast<size_t>(driver)].instance >= 0;
}

bool RemovalSet::conflicts(const RemovalNets& nets) const {
  if (outputs.count(nets.input) || inputs.count(nets.output))
    return true;
  return inputs.count(nets.input) && (nets.portLoad || portInputs.count(nets.input));
}

void RemovalSet::add(const RemovalNets& nets) {
  inputs.insert(nets.input);
  outputs.insert(nets.output);
  if (nets.portLoad)
    portInputs.insert(nets.input);
}

std::vector<std::string> keptRules(const Design& design, const std::vector<char>& worstCone, const RemovalSet& removed) {
  std::vector<std::string> rules(design.instances.size());
  for (size_t index = 0; index < design.instances.size(); ++index) {
    const Instance& instance = design.instances[index];
    if (instance.kind != InstanceClass::Buffer)
      continue;
    RemovalNets nets;
    if (instance.status == "LOCKED")
      rules[index] = "locked";
    else if (index < worstCone.size() && worstCone[index])
      rules[index] = "worst_cone";
    else if (removableNets(design, instance, nets) && removed.conflicts(nets))
      rules[index] = "shared_net";
  }
  return rules;
}

std::vector<std::string> readNameList(const std::string& path) {
  std::ifstream stream(path);
  if (!stream)
    throw InputError(path, "file", "cannot be read");
  std::vector<std::string> names;
  std::string line;
  while (std::getline(stream, line)) {
    auto name = trim(line);
    if (!name.empty() && name[0] != '#')
      names.emplace_back(name);
  }
  return names;
}

namespace {

const std::vector<std::string> changeColumns = {"step", "edit", "instance", "old", "new", "x", "y", "orient", "nets"};

} // namespace

std::vector<Change> readChanges(const std::string& path) {
  std::vector<Change> changes;
  readTable(path, "changes", {"list"}, changeColumns, [&](const Record& record) {
    Change change;
    change.step = record.text(0);
    change.edit = record.text(1);
    change.instance = record.text(2);
    change.oldMaster = record.text(3);
    change.newMaster = record.text(4);
    change.x = record.text(5);
    change.y = record.text(6);
    change.orient = record.text(7);
    change.nets = record.text(8);
    if (change.edit != "swap" && change.edit != "resize" && change.edit != "remove" &&
        change.edit != "reroute" && change.edit != "route")
      record.fail(1, "unknown edit '" + change.edit + "'");
    if ((change.edit == "swap" || change.edit == "resize") &&
        (change.instance == "-" || change.oldMaster == "-" || change.newMaster == "-"))
      record.fail("a " + change.edit + " needs instance, old and new master");
    changes.push_back(change);
  });
  return changes;
}

void writeChanges(const std::string& path, const std::vector<Change>& changes) {
  TableWriter writer("changes", "list", changeColumns);
  for (const auto& change : changes)
    writer.add({change.step, change.edit, change.instance, change.oldMaster, change.newMaster,
                change.x, change.y, change.orient, change.nets});
  writer.save(path);
}

} // namespace chinook

namespace chinook {

SceneReference referenceOf(const Design& design, const std::string& scene) {
  SceneReference reference;
  const SceneData* data = nullptr;
  for (size_t index = 0; index < design.scenes.size(); ++index)
    if (design.scenes[index].name == scene)
      data = &design.sceneData[index];
  if (!data)
    throw InputError(joinPath(design.folder, "manifest.tsv"), "scene " + scene, "missing from this export");
  auto keepWorst = [](std::unordered_map<std::string, double>& map, const std::string& name, double value) {
    auto [entry, inserted] = map.emplace(name, value);
    if (!inserted)
      entry->second = std::min(entry->second, value);
  };
  for (const auto& endpoint : data->endpoints)
    keepWorst(isLateCheck(endpoint.check) ? reference.late : reference.early,
              design.pins[static_cast<size_t>(endpoint.pin)].name, endpoint.slack);
  for (const auto& limit : data->limits) {
    if (limit.kind == LimitKind::Slew)
      keepWorst(reference.slew, design.pins[static_cast<size_t>(limit.pin)].name, limit.slack);
    else if (limit.kind == LimitKind::Cap)
      keepWorst(reference.cap, design.pins[static_cast<size_t>(limit.pin)].name, limit.slack);
  }
  for (const auto& [name, slack] : reference.late) {
    reference.wns = std::min(reference.wns, slack);
    reference.tns += std::min(0.0, slack);
  }
  return reference;
}

std::unordered_map<int, double> lateSlackByPin(const SceneTiming& timing) {
  const SceneData& data = timing.data;
  std::unordered_map<int, double> late;
  for (size_t index = 0; index < data.endpoints.size(); ++index) {
    const auto& endpoint = data.endpoints[index];
    if (!isLateCheck(endpoint.check))
      continue;
    double slack = timing.endpointSlack(static_cast<int>(index));
    auto [entry, inserted] = late.emplace(endpoint.pin, slack);
    if (!inserted)
      entry->second = std::min(entry->second, slack);
  }
  return late;
}

SceneFigures setupFiguresOf(const SceneTiming& timing) {
  SceneFigures figures;
  for (const auto& [pin, slack] : lateSlackByPin(timing)) {
    figures.wns = std::min(figures.wns, slack);
    figures.tns += std::min(0.0, slack);
  }
  return figures;
}

SceneFigures figuresOf(const SceneTiming& timing, const SceneReference& start) {
  const Design& design = timing.design;
  const SceneData& data = timing.data;
  std::unordered_map<int, double> early, slew, cap;
  auto keepWorst = [](std::unordered_map<int, double>& map, int pin, double value) {
    auto [entry, inserted] = map.emplace(pin, value);
    if (!inserted)
      entry->second = std::min(entry->second, value);
  };
  for (size_t index = 0; index < data.endpoints.size(); ++index) {
    const auto& endpoint = data.endpoints[index];
    if (!isLateCheck(endpoint.check))
      keepWorst(early, endpoint.pin, timing.endpointSlack(static_cast<int>(index)));
  }
  for (size_t index = 0; index < data.limits.size(); ++index) {
    const auto& limit = data.limits[index];
    if (limit.kind == LimitKind::Slew)
      keepWorst(slew, limit.pin, timing.limitSlack(static_cast<int>(index)));
    else if (limit.kind == LimitKind::Cap)
      keepWorst(cap, limit.pin, timing.limitSlack(static_cast<int>(index)));
  }
  SceneFigures figures = setupFiguresOf(timing);
  auto added = [&design](const std::unordered_map<int, double>& now,
                         const std::unordered_map<std::string, double>& before) {
    int count = 0;
    for (const auto& [pin, slack] : now) {
      if (slack >= 0.0)
        continue;
      auto found = before.find(design.pins[static_cast<size_t>(pin)].name);
      if (found == before.end() || found->second >= 0.0)
        ++count;
    }
    return count;
  };
  figures.newHold = added(early, start.early);
  figures.newSlew = added(slew, start.slew);
  figures.newCap = added(cap, start.cap);
  return figures;
}

std::unordered_map<std::string, Noise> readNoise(const std::string& path) {
  std::unordered_map<std::string, Noise> noise;
  std::unordered_map<std::string, Noise> changes;
  std::set<std::string> given;
  std::unordered_map<std::string, double> endpointChange;
  const std::vector<std::string> columns = {"item", "scene", "start", "result", "limit", "verdict"};
  readTable(path, "record", {}, columns, [&](const Record& record) {
    std::string item = record.text(0);
    std::string scene = record.text(1);
    if (item == "wns_noise" || item == "tns_noise") {
      double value = missing;
      for (size_t column : {size_t(3), size_t(4), size_t(2)})
        if (!present(value) && !record.isMissing(column))
          value = std::abs(record.number(column));
      if (!present(value))
        record.fail(3, "no value for " + item);
      (item == "wns_noise" ? noise[scene].wns : noise[scene].tns) = value;
      given.insert(scene);
    } else if ((item == "endpoint_noise" || item == "endpoint_change") && !record.isMissing(3)) {
      endpointChange[scene] = std::abs(record.number(3));
    } else if ((item == "wns" || item == "tns") && !record.isMissing(2) && !record.isMissing(3)) {
      // take the change of WNS and TNS as the noise when no noise item is given
      double value = std::abs(record.number(3) - record.number(2));
      (item == "wns" ? changes[scene].wns : changes[scene].tns) = value;
    }
  });
  for (const auto& [scene, value] : changes)
    if (!given.count(scene))
      noise[scene] = value;
  for (const auto& [scene, value] : endpointChange)
    noise[scene].endpoint = value;
  if (noise.empty())
    throw InputError(path, "wns_noise", "no rerun noise in this record");
  return noise;
}

} // namespace chinook
