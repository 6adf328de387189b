// Mend after the structural reroute
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <cstdio>
#include <set>

namespace chinook {

namespace {

constexpr double tolerance = 1e-4;
// Scene totals add many slacks written with four decimals
constexpr double totalTolerance = 0.01;

// Instances whose master changed since the start, or that touched a removed instance
std::set<int> editedInstances(const Design& after, const Design& start) {
  std::set<int> edited;
  for (size_t index = 0; index < after.instances.size(); ++index) {
    int other = start.findInstance(after.instances[index].name);
    if (other < 0 || start.masters[static_cast<size_t>(start.instances[static_cast<size_t>(other)].master)].name !=
                          after.masters[static_cast<size_t>(after.instances[index].master)].name)
      edited.insert(static_cast<int>(index));
  }
  for (const auto& instance : start.instances) {
    if (after.findInstance(instance.name) >= 0)
      continue;
    for (int pin : instance.pins) {
      int net = start.pins[static_cast<size_t>(pin)].net;
      if (net < 0)
        continue;
      const Net& info = start.nets[static_cast<size_t>(net)];
      std::vector<int> neighbors = info.sinks;
      if (info.driver >= 0)
        neighbors.push_back(info.driver);
      for (int neighbor : neighbors) {
        int owner = start.pins[static_cast<size_t>(neighbor)].instance;
        if (owner < 0)
          continue;
        int found = after.findInstance(start.instances[static_cast<size_t>(owner)].name);
        if (found >= 0)
          edited.insert(found);
      }
    }
  }
  return edited;
}

// Instances on the worst path into an endpoint, walking back through the tightest input
std::vector<int> pathInstances(const Design& design, const SceneTiming& timing, int endpoint, int view) {
  std::vector<int> instances;
  int current = endpoint;
  for (size_t step = 0; step < design.pins.size(); ++step) {
    int owner = design.pins[static_cast<size_t>(current)].instance;
    if (owner >= 0 && (instances.empty() || instances.back() != owner))
      instances.push_back(owner);
    int source = timing.driverOf(current);
    if (source >= 0) {
      current = source;
      continue;
    }
    int best = -1;
    double bestValue = 0.0;
    for (int arc : timing.inArcs(current)) {
      const auto& entry = timing.arcList()[static_cast<size_t>(arc)];
      if (entry.edge != 0)
        return instances;
      double value = view == Late ? timing.setupBudget(entry.from) : timing.holdBudget(entry.from);
      if (best < 0 || value < bestValue) {
        best = entry.from;
        bestValue = value;
      }
    }
    if (best < 0)
      break;
    current = best;
  }
  return instances;
}

} // namespace

int runMend(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  Design after = readExport(options.text("after"), threads);
  Design start = readExport(options.text("start"), threads, false);
  std::unordered_map<std::string, Noise> noise;
  if (options.has("noise"))
    noise = readNoise(options.text("noise"));
  Model model(after, &start, threads);
  Guard guard = model.swapGuard();
  guard.endpointsOnly = true;
  std::set<int> edited = editedInstances(after, start);
  std::printf("mend: %zu instances edited since the start\n", edited.size());

  // nets that the structural route laid, and every net coupled to them
  if (options.has("routed") != options.has("spef"))
    throw InputError("command line", options.has("routed") ? "--spef" : "--routed",
                     "missing, because --routed and --spef are given together");
  std::vector<char> nearRoute(after.nets.size(), 0);
  if (options.has("routed")) {
    std::set<std::string> names;
    for (const auto& entry : readRoutedNets(options.text("routed")))
      names.insert(entry.net);
    size_t count = 0;
    for (const auto& [net, coupled] : readCoupling(options.text("spef"), names)) {
      std::vector<std::string> related(coupled.begin(), coupled.end());
      related.push_back(net);
      for (const auto& name : related) {
        int found = after.findNet(name);
        if (found >= 0 && !nearRoute[static_cast<size_t>(found)]) {
          nearRoute[static_cast<size_t>(found)] = 1;
          ++count;
        }
      }
    }
    std::printf("mend: %zu routed nets, %zu nets routed or coupled to them\n", names.size(), count);
  }
  auto besideRoute = [&](int endpoint, const std::vector<int>& nets) {
    int capturing = after.pins[static_cast<size_t>(endpoint)].instance;
    std::vector<int> all = nets;
    if (capturing >= 0)
      for (int pin : after.instances[static_cast<size_t>(capturing)].pins)
        all.push_back(after.pins[static_cast<size_t>(pin)].net);
    return std::any_of(all.begin(), all.end(), [&](int net) { return net >= 0 && nearRoute[static_cast<size_t>(net)]; });
  };

  std::vector<Change> changes;
  auto swapOn = [&](const std::vector<int>& instances, int step, bool forHold, double& gained) {
    // pick the flavor swap with the most budget gained per pW spent
    int bestInstance = -1;
    int bestMaster = -1;
    double bestScore = -infinity;
    for (int instance : instances) {
      if (after.instances[static_cast<size_t>(instance)].kind == InstanceClass::Untouchable)
        continue;
      int master = model.masters[static_cast<size_t>(instance)];
      int target = after.flavorNeighbor(master, step);
      if (target < 0)
        continue;
      TrialResult result = model.evaluate({{instance, target}}, guard);
      double gain = forHold ? result.holdGain : result.gain;
      if (!result.ok || gain <= tolerance)
        continue;
      double cost = std::max(1.0, model.leakageOf(target) - model.leakageOf(master));
      double score = gain / cost;
      if (score > bestScore) {
        bestScore = score;
        bestInstance = instance;
        bestMaster = target;
        gained = gain;
      }
    }
    if (bestInstance < 0)
      return false;
    int oldMaster = model.masters[static_cast<size_t>(bestInstance)];
    model.evaluate({{bestInstance, bestMaster}}, guard);
    model.commit({{bestInstance, bestMaster}});
    changes.push_back({"mend", "swap", after.instances[static_cast<size_t>(bestInstance)].name,
                       after.masters[static_cast<size_t>(oldMaster)].name,
                       after.masters[static_cast<size_t>(bestMaster)].name});
    return true;
  };

  bool pass = true;
  for (size_t sceneIndex = 0; sceneIndex < after.scenes.size(); ++sceneIndex) {
    const std::string& name = after.scenes[sceneIndex].name;
    SceneTiming& timing = *model.scenes[sceneIndex];
    SceneReference reference = referenceOf(start, name);
    auto found = noise.find(name);
    if (found == noise.end())
      found = noise.find("-");
    Noise sceneNoise = found == noise.end() ? Noise{} : found->second;
    auto beyond = [&](const SceneFigures& figures) {
      return figures.wns < reference.wns - sceneNoise.wns - totalTolerance ||
             figures.tns < reference.tns - sceneNoise.tns - totalTolerance;
    };

    // mend hold, slew and capacitance violations added since the start
    const SceneData& data = timing.data;
    for (size_t index = 0; index < data.endpoints.size(); ++index) {
      const auto& endpoint = data.endpoints[index];
      if (isLateCheck(endpoint.check))
        continue;
      auto startSlack = reference.early.find(after.pins[static_cast<size_t>(endpoint.pin)].name);
      if (startSlack != reference.early.end() && startSlack->second < 0.0)
        continue;
      for (int attempt = 0; attempt < 64 && timing.endpointSlack(static_cast<int>(index)) < 0.0; ++attempt) {
        double gained = 0.0;
        if (!swapOn(pathInstances(after, timing, endpoint.pin, Early), +1, true, gained))
          break;
      }
      if (timing.endpointSlack(static_cast<int>(index)) < 0.0)
        std::printf("mend: cannot mend %s %s %s\n", name.c_str(), after.pins[static_cast<size_t>(endpoint.pin)].name.c_str(),
                    checkName(endpoint.check));
    }
    for (size_t index = 0; index < data.limits.size(); ++index) {
      const auto& limit = data.limits[index];
      if (limit.kind == LimitKind::Fanout)
        continue;
      const auto& startMap = limit.kind == LimitKind::Slew ? reference.slew : reference.cap;
      auto startSlack = startMap.find(after.pins[static_cast<size_t>(limit.pin)].name);
      if (startSlack != startMap.end() && startSlack->second < 0.0)
        continue;
      int net = after.pins[static_cast<size_t>(limit.pin)].net;
      if (net < 0 || after.nets[static_cast<size_t>(net)].driver < 0)
        continue;
      int owner = after.pins[static_cast<size_t>(after.nets[static_cast<size_t>(net)].driver)].instance;
      for (int attempt = 0; attempt < 2 && owner >= 0 && timing.limitSlack(static_cast<int>(index)) < 0.0; ++attempt) {
        double gained = 0.0;
        if (!swapOn({owner}, -1, false, gained))
          break;
      }
      if (timing.limitSlack(static_cast<int>(index)) < 0.0)
        std::printf("mend: cannot mend %s %s %s\n", name.c_str(), after.pins[static_cast<size_t>(limit.pin)].name.c_str(),
                    limitName(limit.kind));
    }

    // mend setup only while the scene is beyond the noise
    std::vector<std::pair<double, size_t>> order;
    for (size_t index = 0; index < data.endpoints.size(); ++index)
      if (isLateCheck(data.endpoints[index].check))
        order.push_back({timing.endpointSlack(static_cast<int>(index)), index});
    std::sort(order.begin(), order.end());

    // Recompute the scene totals only after a committed swap. Most endpoints are skipped without
    // an edit, and summing every endpoint for each of them made the loop quadratic on a full block.
    size_t figuresAt = changes.size() + 1;
    bool stillBeyond = true;
    for (const auto& [slack, index] : order) {
      if (figuresAt != changes.size()) {
        stillBeyond = beyond(setupFiguresOf(timing));
        figuresAt = changes.size();
      }
      if (!stillBeyond)
        break;
      const auto& endpoint = data.endpoints[index];
      auto startSlack = reference.late.find(after.pins[static_cast<size_t>(endpoint.pin)].name);
      double startValue = startSlack != reference.late.end() ? startSlack->second : 0.0;
      double target = std::min(0.0, startValue);
      double now = timing.endpointSlack(static_cast<int>(index));
      if (now >= target - tolerance)
        continue;
      std::vector<int> nets;
      std::vector<int> cone = coneInstances(after, timing, {endpoint.pin}, nullptr, &nets);
      bool touched = std::any_of(cone.begin(), cone.end(), [&](int instance) { return edited.count(instance) > 0; }) ||
                     besideRoute(endpoint.pin, nets);
      double allowed = sceneNoise.endpoint >= 0.0 ? sceneNoise.endpoint : sceneNoise.wns;
      if (!touched && std::abs(now - startValue) <= allowed + tolerance)
        continue;
      for (int attempt = 0; attempt < 64 && timing.endpointSlack(static_cast<int>(index)) < target - tolerance; ++attempt) {
        double gained = 0.0;
        if (!swapOn(pathInstances(after, timing, endpoint.pin, Late), -1, false, gained))
          break;
      }
    }

    SceneFigures figures = figuresOf(timing, reference);
    bool scenePass = !beyond(figures) && figures.newHold == 0 && figures.newSlew == 0 && figures.newCap == 0;
    pass = pass && scenePass;
    std::printf("%s\t%s\t%s\t%d\t%d\t%d\n", name.c_str(), formatNumber(figures.wns).c_str(),
                formatNumber(figures.tns).c_str(), figures.newHold, figures.newSlew, figures.newCap);
  }

  writeChanges(options.text("out"), changes);
  std::printf("mend: %zu swaps, predicted %s\n", changes.size(), pass ? "pass" : "fail");
  return pass ? ExitPass : ExitFail;
}

} // namespace chinook
