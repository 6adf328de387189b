// Flavor recovery round
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <set>

namespace chinook {

namespace {

// Scene totals add many small changes
constexpr double sceneTolerance = 1e-3;

struct Candidate {
  int instance = -1;
  int master = -1;
  double saved = 0.0;
  double score = 0.0;
  bool ok = false;
};

double secondsSince(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

} // namespace

int runRecover(const Options& options) {
  auto clock = std::chrono::steady_clock::now();
  int threads = static_cast<int>(options.integer("threads", 1));
  long round = options.integer("round", 1);
  if (round < 1)
    throw InputError("command line", "--round", "must be at least 1");

  Design design = readExport(options.text("export"), threads);
  std::set<std::string> excluded;
  if (options.has("exclude"))
    for (const auto& name : readNameList(options.text("exclude")))
      excluded.insert(name);
  std::printf("recover: %zu instances, %zu scenes loaded in %.1f s\n", design.instances.size(),
              design.scenes.size(), secondsSince(clock));

  Model model(design, nullptr, threads);
  Guard guard = model.swapGuard();

  // gather swaps one flavor up
  std::vector<Candidate> candidates;
  for (size_t index = 0; index < design.instances.size(); ++index) {
    const Instance& instance = design.instances[index];
    if (instance.kind == InstanceClass::Untouchable || excluded.count(instance.name))
      continue;
    int master = model.masters[index];
    const Master& info = design.masters[static_cast<size_t>(master)];
    if (info.flavor < 0 || info.flavor >= design.leastLeakyFlavor())
      continue;
    int target = design.flavorNeighbor(master, +1);
    if (target < 0)
      continue;
    double saved = info.leakage - design.masters[static_cast<size_t>(target)].leakage;
    if (saved <= 0.0)
      continue;
    candidates.push_back({static_cast<int>(index), target, saved, 0.0, false});
  }
  std::printf("recover: %zu candidates\n", candidates.size());

  // screen each swap alone and score it
  parallelFor(candidates.size(), threads, [&](size_t index, int worker) {
    Candidate& candidate = candidates[index];
    TrialResult result = model.screen({{candidate.instance, candidate.master}}, guard, model.workerScratch(worker));
    candidate.ok = result.ok;
    candidate.score = candidate.saved / std::max(0.1, result.use);
  });
  std::stable_sort(candidates.begin(), candidates.end(), [](const Candidate& left, const Candidate& right) {
    return left.score > right.score;
  });
  size_t screened = static_cast<size_t>(std::count_if(candidates.begin(), candidates.end(),
                                                      [](const Candidate& entry) { return entry.ok; }));
  std::printf("recover: %zu pass alone (%.1f s)\n", screened, secondsSince(clock));

  // Hold each scene's predicted WNS and TNS to the state the round starts from. That state is the
  // start, or one that the review has already held to the start.
  std::vector<double> tns(design.scenes.size()), wns(design.scenes.size());
  for (size_t scene = 0; scene < design.scenes.size(); ++scene) {
    SceneFigures figures = figuresOf(*model.scenes[scene], referenceOf(design, design.scenes[scene].name));
    tns[scene] = figures.tns;
    wns[scene] = figures.wns;
  }
  std::vector<double> tnsLimit = tns, wnsLimit = wns;

  // accept greedily on the updated arrivals
  std::vector<Change> changes;
  std::vector<TrialResult> perScene;
  double total = 0.0;
  size_t heldBack = 0;
  for (const auto& candidate : candidates) {
    if (!candidate.ok)
      continue;
    std::vector<Edit> edits = {{candidate.instance, candidate.master}};
    if (!model.evaluate(edits, guard, &perScene).ok)
      continue;
    bool held = true;
    for (size_t scene = 0; scene < perScene.size(); ++scene)
      held = held && tns[scene] + perScene[scene].tnsChange >= tnsLimit[scene] - sceneTolerance &&
             std::min(wns[scene], perScene[scene].worstSlack) >= wnsLimit[scene] - sceneTolerance;
    if (!held) {
      ++heldBack;
      continue;
    }
    for (size_t scene = 0; scene < perScene.size(); ++scene) {
      tns[scene] += perScene[scene].tnsChange;
      wns[scene] = std::min(wns[scene], perScene[scene].worstSlack);
    }
    int oldMaster = model.masters[static_cast<size_t>(candidate.instance)];
    model.commit(edits);
    total += candidate.saved;
    changes.push_back({"round" + std::to_string(round), "swap",
                       design.instances[static_cast<size_t>(candidate.instance)].name,
                       design.masters[static_cast<size_t>(oldMaster)].name,
                       design.masters[static_cast<size_t>(candidate.master)].name});
  }
  writeChanges(options.text("out"), changes);
  if (heldBack)
    std::printf("recover: %zu swaps held back by a scene's WNS or TNS\n", heldBack);
  std::printf("recover: round %ld accepted %zu swaps, %.1f pW saved at the typical corner (%.1f s)\n", round,
              changes.size(), total, secondsSince(clock));
  return ExitPass;
}

} // namespace chinook
