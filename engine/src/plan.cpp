// Joint plan of swaps and downsizes
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <cstdio>
#include <set>

namespace chinook {

namespace {

struct Candidate {
  int instance = -1;
  int master = -1; // removedMaster for a buffer removal
  bool resize = false;
  double saved = 0.0;
  double score = 0.0;
  bool ok = false;
};

// Input and output nets of a buffer that can be removed, or false
bool removableNets(const Design& design, const Instance& instance, int& input, int& output) {
  input = output = -1;
  for (int pin : instance.pins) {
    const Pin& info = design.pins[static_cast<size_t>(pin)];
    if (info.net < 0)
      return false;
    int& slot = info.output ? output : input;
    if (slot >= 0)
      return false;
    slot = info.net;
  }
  if (input < 0 || output < 0)
    return false;
  for (int net : {input, output}) {
    const Net& info = design.nets[static_cast<size_t>(net)];
    if (info.clock || info.dontTouch)
      return false;
  }
  int driver = design.nets[static_cast<size_t>(input)].driver;
  return driver >= 0 && design.pins[static_cast<size_t>(driver)].instance >= 0;
}

} // namespace

int runPlan(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  bool structuralOnly = options.has("structural-only");
  Design design = readExport(options.text("export"), threads);
  Model model(design, nullptr, threads);
  Guard guard = model.swapGuard();
  if (structuralOnly) {
    guard.setup += design.guardReroute;
    guard.hold += design.guardReroute;
  }
  std::printf("plan: %zu instances, %zu scenes, guard %s ps\n", design.instances.size(), design.scenes.size(),
              formatNumber(guard.setup).c_str());

  // Keep removals and downsizes off the cones of each failing scene's endpoints within the reroute
  // guard of its WNS. The setup bar allows such a scene only the rerun noise, a small fraction of a ps,
  // while the engine's error on a structural edit and its reroute is larger.
  std::vector<char> nearWorst(design.instances.size(), 0);
  size_t heldEndpoints = 0;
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
    heldEndpoints += pins.size();
    for (int instance : coneInstances(design, timing, pins))
      nearWorst[static_cast<size_t>(instance)] = 1;
  }
  std::printf("plan: %zu endpoints within the reroute guard of their scene's WNS hold %ld instances from structural edits\n",
              heldEndpoints, static_cast<long>(std::count(nearWorst.begin(), nearWorst.end(), 1)));

  // gather swaps, downsizes and removals
  std::vector<Candidate> candidates;
  for (size_t index = 0; index < design.instances.size(); ++index) {
    const Instance& instance = design.instances[index];
    if (instance.kind == InstanceClass::Untouchable)
      continue;
    int master = model.masters[index];
    const Master& info = design.masters[static_cast<size_t>(master)];
    if (info.flavor < 0)
      continue;
    int swapTarget = info.flavor < design.leastLeakyFlavor() ? design.flavorNeighbor(master, +1) : -1;
    if (swapTarget >= 0) {
      double saved = info.leakage - design.masters[static_cast<size_t>(swapTarget)].leakage;
      if (saved > 0.0)
        candidates.push_back({static_cast<int>(index), swapTarget, false, saved});
    }
    if (instance.status == "LOCKED" || nearWorst[index])
      continue;
    int input, output;
    if (instance.kind == InstanceClass::Buffer && removableNets(design, instance, input, output))
      candidates.push_back({static_cast<int>(index), removedMaster, false, info.leakage});
    for (int smaller : design.smallerMasters(master)) {
      double saved = info.leakage - design.masters[static_cast<size_t>(smaller)].leakage;
      if (saved > 0.0)
        candidates.push_back({static_cast<int>(index), smaller, true, saved});
    }
  }
  std::printf("plan: %zu candidates\n", candidates.size());

  // screen and rank by leakage saved per ps of budget used
  parallelFor(candidates.size(), threads, [&](size_t index, int worker) {
    Candidate& candidate = candidates[index];
    TrialResult result = model.screen({{candidate.instance, candidate.master}}, guard, model.workerScratch(worker));
    candidate.ok = result.ok;
    candidate.score = candidate.saved / std::max(0.1, result.use);
  });
  std::stable_sort(candidates.begin(), candidates.end(), [](const Candidate& left, const Candidate& right) {
    return left.score > right.score;
  });

  // accept greedily, one edit per instance
  std::set<int> edited;
  std::set<int> removedNets;
  std::vector<Change> changes;
  double savedSwaps = 0.0;
  double savedResizes = 0.0;
  double savedRemovals = 0.0;
  size_t swaps = 0;
  size_t resizes = 0;
  size_t removals = 0;
  for (const auto& candidate : candidates) {
    if (!candidate.ok || edited.count(candidate.instance))
      continue;

    // Remove no buffer next to a removed one: the first removal merges the net between them, so the
    // second buffer's nets in the change list would no longer exist.
    int input = -1;
    int output = -1;
    if (candidate.master == removedMaster) {
      removableNets(design, design.instances[static_cast<size_t>(candidate.instance)], input, output);
      if (removedNets.count(input) || removedNets.count(output))
        continue;
    }
    std::vector<Edit> edits = {{candidate.instance, candidate.master}};
    if (!model.evaluate(edits, guard).ok)
      continue;
    int oldMaster = model.masters[static_cast<size_t>(candidate.instance)];
    model.commit(edits);
    edited.insert(candidate.instance);
    const Instance& instance = design.instances[static_cast<size_t>(candidate.instance)];
    Change change{"structural", candidate.resize ? "resize" : "swap", instance.name,
                  design.masters[static_cast<size_t>(oldMaster)].name,
                  candidate.master >= 0 ? design.masters[static_cast<size_t>(candidate.master)].name : "-"};
    bool structural = true;
    if (candidate.master == removedMaster) {
      removedNets.insert(input);
      removedNets.insert(output);
      const Net& outputNet = design.nets[static_cast<size_t>(output)];
      bool portLoad = std::any_of(outputNet.sinks.begin(), outputNet.sinks.end(),
                                  [&design](int sink) { return design.pins[static_cast<size_t>(sink)].instance < 0; });
      change.edit = "remove";
      change.nets = design.nets[static_cast<size_t>(input)].name + "," + outputNet.name + "," +
                    (portLoad ? outputNet.name : design.nets[static_cast<size_t>(input)].name);
      savedRemovals += candidate.saved;
      ++removals;
    } else if (candidate.resize) {
      change.x = formatNumber(instance.x);
      change.y = formatNumber(instance.y);
      change.orient = instance.orient;
      savedResizes += candidate.saved;
      ++resizes;
    } else {
      structural = false;
      savedSwaps += candidate.saved;
      ++swaps;
    }
    if (structural || !structuralOnly)
      changes.push_back(change);
  }
  writeChanges(options.text("out"), changes);
  std::printf("plan: %zu removals (%.1f pW), %zu downsizes (%.1f pW) and %zu swaps (%.1f pW) in the joint plan, "
              "%zu lines written\n",
              removals, savedRemovals, resizes, savedResizes, swaps, savedSwaps, changes.size());
  if (options.has("pinning"))
    writePinning(model, options.text("pinning"));
  return ExitPass;
}

} // namespace chinook
