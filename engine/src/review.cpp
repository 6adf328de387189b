// Review of a recovery round
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <set>
#include <unordered_map>

namespace chinook {

namespace {

constexpr double tolerance = 1e-4;
// Scene totals add many slacks written with four decimals
constexpr double totalTolerance = 0.01;

struct RoundSwap {
  int instance = -1;
  int oldMaster = -1;
  int newMaster = -1;
  bool undone = false;
  bool traded = false;
};

// Undo holds each scene to the lower of the start and the state before the round. The verdict
// allows the rerun noise on the start.
bool beyondLimit(const SceneFigures& figures, const SceneReference& start, const SceneReference& before,
                 const Noise& noise) {
  double wnsLimit = std::min(start.wns - noise.wns, before.wns);
  double tnsLimit = std::min(start.tns - noise.tns, before.tns);
  return figures.wns < wnsLimit - totalTolerance || figures.tns < tnsLimit - totalTolerance;
}

} // namespace

int runReview(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  Design after = readExport(options.text("after"), threads);
  Design before = readExport(options.text("before"), threads, false);
  Design start = readExport(options.text("start"), threads, false);
  std::unordered_map<std::string, Noise> noise;
  if (options.has("noise"))
    noise = readNoise(options.text("noise"));
  std::printf("review: exports read, %zu scenes\n", after.scenes.size());

  // read the round's swaps and check the after-state has them
  std::string changesPath = options.text("changes");
  std::vector<RoundSwap> swaps;
  std::map<int, size_t> swapOf;
  size_t line = 2;
  for (const auto& change : readChanges(changesPath)) {
    ++line;
    if (change.edit != "swap")
      continue;
    RoundSwap swap;
    swap.instance = after.findInstance(change.instance);
    swap.oldMaster = after.findMaster(change.oldMaster);
    swap.newMaster = after.findMaster(change.newMaster);
    if (swap.instance < 0 || swap.oldMaster < 0 || swap.newMaster < 0)
      throw InputError(changesPath, "line " + std::to_string(line), "instance or master is not in the after export");
    if (after.instances[static_cast<size_t>(swap.instance)].master != swap.newMaster)
      throw InputError(changesPath, "line " + std::to_string(line),
                       "instance '" + change.instance + "' does not have master '" + change.newMaster + "' after the round");
    swap.traded = change.step.size() > 6 && change.step.compare(change.step.size() - 6, 6, ".trade") == 0;
    swapOf[swap.instance] = swaps.size();
    swaps.push_back(swap);
  }

  // Once a round has kept a trade, an endpoint it left below its start slack misses that target
  // in every later state, so failing endpoints answer to the scene figures from then on.
  bool roundTrades = options.has("traded") ||
                     std::any_of(swaps.begin(), swaps.end(), [](const RoundSwap& swap) { return swap.traded; });

  Model model(after, &start, threads);

  // The round's register swaps took a clock-side charge when chosen, which undoing them gives back
  std::vector<Edit> earlier;
  std::set<int> charged;
  for (const auto& swap : swaps)
    if (charged.insert(swap.instance).second)
      earlier.push_back({swap.instance, swap.oldMaster});
  model.chargeEarlierSwaps(earlier);
  std::vector<SceneReference> startReference, beforeReference;
  for (const auto& scene : after.scenes) {
    startReference.push_back(referenceOf(start, scene.name));
    beforeReference.push_back(referenceOf(before, scene.name));
  }
  auto noiseOf = [&noise](const std::string& scene) {
    auto found = noise.find(scene);
    if (found == noise.end())
      found = noise.find("-");
    return found == noise.end() ? Noise{} : found->second;
  };

  // undo around items that got worse in the round and break their target
  std::set<int> undo;
  for (size_t sceneIndex = 0; sceneIndex < after.scenes.size(); ++sceneIndex) {
    const SceneData& data = after.sceneData[sceneIndex];
    const SceneTiming& timing = *model.scenes[sceneIndex];
    const SceneReference& startSlacks = startReference[sceneIndex];
    const SceneReference& beforeSlacks = beforeReference[sceneIndex];
    // In a round that trades, a setup endpoint that failed at the start answers to the scene's WNS
    // and TNS alone, which the undo below holds.
    std::map<int, bool> broken;
    auto judge = [&](int pin, double slack, const std::unordered_map<std::string, double>& beforeMap,
                     const std::unordered_map<std::string, double>& startMap, bool late) {
      const std::string& name = after.pins[static_cast<size_t>(pin)].name;
      auto previous = beforeMap.find(name);
      auto initial = startMap.find(name);
      double beforeValue = previous != beforeMap.end() ? previous->second : infinity;
      double startValue = initial != startMap.end() ? initial->second : 0.0;
      double target = std::min(0.0, startValue);
      if (slack < beforeValue - tolerance && slack < target - tolerance) {
        bool traded = late && startValue < 0.0;
        auto [entry, inserted] = broken.emplace(pin, traded);
        if (!inserted)
          entry->second = entry->second && traded;
      }
    };
    for (const auto& endpoint : data.endpoints) {
      bool late = isLateCheck(endpoint.check);
      judge(endpoint.pin, endpoint.slack, late ? beforeSlacks.late : beforeSlacks.early,
            late ? startSlacks.late : startSlacks.early, late);
    }
    for (const auto& limit : data.limits) {
      if (limit.kind == LimitKind::Slew)
        judge(limit.pin, limit.slack, beforeSlacks.slew, startSlacks.slew, false);
      else if (limit.kind == LimitKind::Cap)
        judge(limit.pin, limit.slack, beforeSlacks.cap, startSlacks.cap, false);
    }
    // one walk over the union of the cones
    std::vector<int> pins;
    for (const auto& [pin, traded] : broken)
      if (!(traded && roundTrades))
        pins.push_back(pin);
    for (int instance : regionInstances(after, timing, pins))
      if (swapOf.count(instance))
        undo.insert(instance);
    std::printf("review: %s has %zu items that got worse and break their target\n",
                after.scenes[sceneIndex].name.c_str(), broken.size());
  }
  std::vector<Edit> edits;
  for (int instance : undo) {
    RoundSwap& swap = swaps[swapOf[instance]];
    swap.undone = true;
    edits.push_back({instance, swap.oldMaster});
  }
  model.apply(edits);

  // hold each scene's WNS and TNS to the start or the state before the round
  for (size_t sceneIndex = 0; sceneIndex < after.scenes.size(); ++sceneIndex) {
    const std::string& name = after.scenes[sceneIndex].name;
    SceneTiming& timing = *model.scenes[sceneIndex];
    if (!beyondLimit(setupFiguresOf(timing), startReference[sceneIndex],
                     beforeReference[sceneIndex], Noise{}))
      continue;

    // Rank the swaps by the slack each took from the endpoints that lost it in the round, so the
    // swap that cost the TNS goes back before plain swaps on other paths. An undo is taken only
    // while it still wins TNS back and takes no endpoint below the WNS limit, because a faster
    // cell loads its driver more and can slow a side path.
    const SceneReference& startFigures = startReference[sceneIndex];
    const SceneReference& beforeFigures = beforeReference[sceneIndex];
    double wnsLimit = std::min(startFigures.wns, beforeFigures.wns);
    Guard none;
    none.enabled = false;
    none.stopAtFailure = false;
    auto undoOrder = [&](double below) {
      std::vector<int> failing;
      std::unordered_map<int, double> loss;
      for (const auto& [pin, slack] : lateSlackByPin(timing)) {
        if (slack >= below)
          continue;
        failing.push_back(pin);
        auto previous = beforeFigures.late.find(after.pins[static_cast<size_t>(pin)].name);
        if (previous != beforeFigures.late.end() && slack < previous->second - tolerance)
          loss[pin] = previous->second - slack;
      }
      std::sort(failing.begin(), failing.end());

      // buyers give back no slack when undone
      std::vector<size_t> candidates;
      for (int instance : regionInstances(after, timing, failing)) {
        auto found = swapOf.find(instance);
        if (found == swapOf.end())
          continue;
        const RoundSwap& swap = swaps[found->second];
        if (!swap.undone && model.leakageOf(swap.newMaster) <= model.leakageOf(swap.oldMaster))
          candidates.push_back(found->second);
      }
      std::sort(candidates.begin(), candidates.end());

      std::vector<double> taken(candidates.size(), 0.0), won(candidates.size(), 0.0);
      parallelFor(candidates.size(), threads, [&](size_t position, int worker) {
        const RoundSwap& swap = swaps[candidates[position]];
        Scratch& scratch = model.workerScratch(worker);
        TrialResult result = timing.evaluate({{swap.instance, swap.oldMaster}}, model.masters, scratch, none, 0.1);
        won[position] = result.tnsChange;
        for (const auto& [pin, change] : timing.setupChanges(scratch)) {
          auto lost = loss.find(pin);
          if (lost != loss.end() && change > 0.0)
            taken[position] += std::min(change, lost->second);
        }
      });

      // largest figure first, figures within 0.0001 ps by leakage saved
      auto saved = [&](size_t index) {
        return model.leakageOf(swaps[index].oldMaster) - model.leakageOf(swaps[index].newMaster);
      };
      std::vector<std::pair<double, size_t>> figured, rest;
      for (size_t position = 0; position < candidates.size(); ++position) {
        if (taken[position] > tolerance)
          figured.push_back({taken[position], candidates[position]});
        else if (won[position] > tolerance)
          rest.push_back({saved(candidates[position]) / won[position], candidates[position]});
      }
      std::stable_sort(figured.begin(), figured.end(),
                       [](const auto& left, const auto& right) { return left.first > right.first; });
      for (size_t first = 0; first < figured.size();) {
        size_t last = first + 1;
        while (last < figured.size() && figured[first].first - figured[last].first <= tolerance)
          ++last;
        std::stable_sort(figured.begin() + static_cast<long>(first), figured.begin() + static_cast<long>(last),
                         [&](const auto& left, const auto& right) { return saved(left.second) < saved(right.second); });
        first = last;
      }
      std::stable_sort(rest.begin(), rest.end(),
                       [](const auto& left, const auto& right) { return left.first < right.first; });
      std::vector<size_t> order;
      for (const auto& entry : figured)
        order.push_back(entry.second);
      for (const auto& entry : rest)
        order.push_back(entry.second);
      return order;
    };
    auto wnsMisses = [&]() { return setupFiguresOf(timing).wns < wnsLimit - totalTolerance; };
    size_t count = 0;
    for (bool byTns : {true, false}) {
      // TNS first below 0, then WNS below its limit
      if (!beyondLimit(setupFiguresOf(timing), startFigures, beforeFigures, Noise{}) || (!byTns && !wnsMisses()))
        break;
      for (size_t index : undoOrder(byTns ? 0.0 : wnsLimit)) {
        RoundSwap& swap = swaps[index];
        TrialResult result = timing.evaluate({{swap.instance, swap.oldMaster}}, model.masters, model.workerScratch(0),
                                             none, 0.1);
        if (result.tnsChange <= tolerance || result.worstSlack < wnsLimit - totalTolerance)
          continue;
        swap.undone = true;
        model.apply({{swap.instance, swap.oldMaster}});
        ++count;
        if (!beyondLimit(setupFiguresOf(timing), startFigures, beforeFigures, Noise{}))
          break;
      }
    }
    std::printf("review: %s needed %zu more undos for WNS and TNS\n", name.c_str(), count);
  }

  // write the undo list and the predicted figures
  std::vector<Change> changes;
  for (const auto& swap : swaps)
    if (swap.undone)
      changes.push_back({"undo", "swap", after.instances[static_cast<size_t>(swap.instance)].name,
                         after.masters[static_cast<size_t>(swap.newMaster)].name,
                         after.masters[static_cast<size_t>(swap.oldMaster)].name});
  writeChanges(options.text("out"), changes);
  bool pass = true;
  for (size_t sceneIndex = 0; sceneIndex < after.scenes.size(); ++sceneIndex) {
    const std::string& name = after.scenes[sceneIndex].name;
    SceneFigures figures = figuresOf(*model.scenes[sceneIndex], startReference[sceneIndex]);
    bool scenePass = !beyondLimit(figures, startReference[sceneIndex], beforeReference[sceneIndex], noiseOf(name)) &&
                     figures.newHold == 0 &&
                     figures.newSlew == 0 && figures.newCap == 0;
    pass = pass && scenePass;
    std::printf("%s\t%s\t%s\t%d\t%d\t%d\n", name.c_str(), formatNumber(figures.wns).c_str(),
                formatNumber(figures.tns).c_str(), figures.newHold, figures.newSlew, figures.newCap);
  }
  std::printf("review: %zu of %zu swaps undone, predicted %s\n", changes.size(), swaps.size(), pass ? "pass" : "fail");
  return pass ? ExitPass : ExitFail;
}

} // namespace chinook
