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

} // namespace

int runPlan(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  bool structuralOnly = options.has("structural-only");
  Design design = readExport(options.text("export"), threads);
  Model model(design, nullptr, threads);
  Guard swapGuard = model.swapGuard();
  if (structuralOnly) {
    swapGuard.setup += design.guardReroute;
    swapGuard.hold += design.guardRerouteHold;
  }
  Guard structuralGuard = model.structuralGuard();
  std::printf("plan: %zu instances, %zu scenes, swap guard %s ps, structural guard %s ps (%s ps on hold), structural margins %s%% and %s%%\n",
              design.instances.size(), design.scenes.size(), formatNumber(swapGuard.setup).c_str(),
              formatNumber(structuralGuard.setup).c_str(), formatNumber(structuralGuard.hold).c_str(), formatNumber(structuralGuard.slewMargin).c_str(),
              formatNumber(structuralGuard.capMargin).c_str());

  // Keep removals and downsizes off the cones of each failing scene's endpoints within the reroute
  // guard of its WNS. The setup bar allows such a scene only the rerun noise, a small fraction of a ps,
  // while the engine's error on a structural edit and its reroute is larger.
  size_t heldEndpoints = 0;
  std::vector<char> nearWorst = worstConeInstances(model, &heldEndpoints);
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
    RemovalNets nets;
    if (instance.kind == InstanceClass::Buffer && removableNets(design, instance, nets))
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
    const Guard& guard = candidate.master == removedMaster || candidate.resize ? structuralGuard : swapGuard;
    TrialResult result = model.screen({{candidate.instance, candidate.master}}, guard, model.workerScratch(worker));
    candidate.ok = result.ok;
    candidate.score = candidate.saved / std::max(0.1, result.use);
  });
  std::stable_sort(candidates.begin(), candidates.end(), [](const Candidate& left, const Candidate& right) {
    return left.score > right.score;
  });

  // accept greedily, one edit per instance
  std::set<int> edited;
  RemovalSet removed;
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

    // Remove no buffer in series with a removed one, since the first removal merges the net between
    // them and the second buffer's nets in the change list would no longer exist.
    RemovalNets nets;
    if (candidate.master == removedMaster) {
      removableNets(design, design.instances[static_cast<size_t>(candidate.instance)], nets);
      if (removed.conflicts(nets))
        continue;
    }
    std::vector<Edit> edits = {{candidate.instance, candidate.master}};
    bool structural = candidate.master == removedMaster || candidate.resize;
    if (!model.evaluate(edits, structural ? structuralGuard : swapGuard).ok)
      continue;
    int oldMaster = model.masters[static_cast<size_t>(candidate.instance)];
    model.commit(edits);
    edited.insert(candidate.instance);
    const Instance& instance = design.instances[static_cast<size_t>(candidate.instance)];
    Change change{"structural", candidate.resize ? "resize" : "swap", instance.name,
                  design.masters[static_cast<size_t>(oldMaster)].name,
                  candidate.master >= 0 ? design.masters[static_cast<size_t>(candidate.master)].name : "-"};
    if (candidate.master == removedMaster) {
      removed.add(nets);
      const std::string& input = design.nets[static_cast<size_t>(nets.input)].name;
      const std::string& output = design.nets[static_cast<size_t>(nets.output)].name;
      change.edit = "remove";
      change.nets = input + "," + output + "," + (nets.portLoad ? output : input);
      savedRemovals += candidate.saved;
      ++removals;
    } else if (candidate.resize) {
      change.x = formatNumber(instance.x);
      change.y = formatNumber(instance.y);
      change.orient = instance.orient;
      savedResizes += candidate.saved;
      ++resizes;
    } else {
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
    writePinning(model, options.text("pinning"), keptRules(design, nearWorst, removed));
  return ExitPass;
}

} // namespace chinook
