// Review of a recovery round
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <set>
#include <tuple>
#include <unordered_map>
#include <unordered_set>

namespace chinook {

namespace {

constexpr double tolerance = 1e-4;

struct RoundSwap {
  int instance = -1;
  int oldMaster = -1;
  int newMaster = -1;
  bool undone = false;
  bool earlier = false; // undone by an undo line of the change list, before this review
  bool traded = false;
  bool seller = false;  // a traded swap to a less leaky flavor, which ends its trade
  int trade = -1;       // the seller of a buyer's trade
  size_t undoOrder = 0; // position in the undo list, which follows the order of the undos
};

// A scene's setup slacks by endpoint pin, lowest first, with its figures
struct SceneSlacks {
  std::unordered_map<int, double> slack;
  std::vector<std::pair<double, int>> order;
  double wns = 0.0;
  double tns = 0.0;
};

SceneSlacks slacksOf(const SceneTiming& timing) {
  SceneSlacks result;
  result.slack = lateSlackByPin(timing);
  for (const auto& [pin, slack] : result.slack) {
    result.order.push_back({slack, pin});
    result.wns = std::min(result.wns, slack);
    result.tns += std::min(0.0, slack);
  }
  std::sort(result.order.begin(), result.order.end());
  return result;
}

// A scene's WNS after the setup changes of a trial
double wnsAfter(const SceneSlacks& slacks, const std::vector<std::pair<int, double>>& changes) {
  double wns = 0.0;
  std::unordered_set<int> moved;
  for (const auto& [pin, change] : changes) {
    auto found = slacks.slack.find(pin);
    if (found == slacks.slack.end())
      continue;
    moved.insert(pin);
    wns = std::min(wns, found->second + change);
  }
  for (const auto& [slack, pin] : slacks.order) {
    if (slack >= wns)
      break;
    if (!moved.count(pin)) {
      wns = slack;
      break;
    }
  }
  return wns;
}

// What an undo gives back in every scene, against the scenes' figures
struct Undo {
  std::vector<size_t> swaps;
  std::vector<double> tns, wns; // change of each scene's TNS and WNS
  double useful = 0.0;
  double saved = 0.0;
  bool skipped = true;
};

} // namespace

int runReview(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  Design after = readExport(options.text("after"), threads);
  Design before = readExport(options.text("before"), threads, false);
  Design start = readExport(options.text("start"), threads, false);
  std::unique_ptr<Design> mended;
  if (options.has("mended"))
    mended = std::make_unique<Design>(readExport(options.text("mended"), threads, false));
  bool sceneOnly = options.has("scene-only");
  std::printf("review: exports read, %zu scenes\n", after.scenes.size());

  // Read the round's swaps and any undo lines that already took some of them back, and check that
  // the after-state holds exactly that
  std::string changesPath = options.text("changes");
  std::vector<RoundSwap> swaps;
  size_t undoCount = 0;
  std::map<int, size_t> swapOf;
  size_t line = 2;
  for (const auto& change : readChanges(changesPath)) {
    ++line;
    if (change.edit != "swap")
      continue;
    std::string item = "line " + std::to_string(line);
    int instance = after.findInstance(change.instance);
    if (instance < 0)
      throw InputError(changesPath, item, "instance '" + change.instance + "' is not in the after export");
    if (change.step == "undo") {
      auto found = swapOf.find(instance);
      if (found == swapOf.end() || swaps[found->second].undone ||
          after.findMaster(change.newMaster) != swaps[found->second].oldMaster)
        throw InputError(changesPath, item, "undo of '" + change.instance + "' takes back no swap of the round");
      swaps[found->second].undone = true;
      swaps[found->second].earlier = true;
      continue;
    }
    RoundSwap swap;
    swap.instance = instance;
    swap.oldMaster = after.findMaster(change.oldMaster);
    swap.newMaster = after.findMaster(change.newMaster);
    if (swap.oldMaster < 0 || swap.newMaster < 0)
      throw InputError(changesPath, item, "master is not in the after export");
    swap.traded = change.step.size() > 6 && change.step.compare(change.step.size() - 6, 6, ".trade") == 0;
    swapOf[instance] = swaps.size();
    swaps.push_back(swap);
  }
  Model model(after, &start, threads);
  auto saving = [&](const RoundSwap& swap) { return model.leakageOf(swap.oldMaster) - model.leakageOf(swap.newMaster); };
  for (const auto& swap : swaps) {
    int expected = swap.undone ? swap.oldMaster : swap.newMaster;
    if (after.instances[static_cast<size_t>(swap.instance)].master != expected)
      throw InputError(changesPath, after.instances[static_cast<size_t>(swap.instance)].name,
                       "does not have master '" + after.masters[static_cast<size_t>(expected)].name + "' after the round");
  }

  // A trade is its seller's line and the buyer lines right before it.
  std::vector<size_t> pending;
  for (size_t index = 0; index < swaps.size(); ++index) {
    RoundSwap& swap = swaps[index];
    if (!swap.traded) {
      pending.clear();
      continue;
    }
    if (saving(swap) < 0.0) {
      pending.push_back(index);
      continue;
    }
    swap.seller = true;
    for (size_t buyer : pending)
      swaps[buyer].trade = static_cast<int>(index);
    pending.clear();
  }

  // Once a round has kept a trade, an endpoint it left below its start slack misses that target
  // in every later state, so failing endpoints answer to the scene figures from then on.
  bool roundTrades = options.has("traded") ||
                     std::any_of(swaps.begin(), swaps.end(), [](const RoundSwap& swap) { return swap.traded; });

  // The round's register swaps took a clock-side charge when chosen, which undoing them gives back
  std::vector<Edit> earlier;
  std::set<int> charged;
  for (const auto& swap : swaps)
    if (!swap.undone && charged.insert(swap.instance).second)
      earlier.push_back({swap.instance, swap.oldMaster});
  model.chargeEarlierSwaps(earlier);

  // Fixed limits of recovery: the lower of the start and the mended state, for which the state
  // before the round stands in where no mended state is given
  size_t sceneCount = after.scenes.size();
  std::vector<SceneReference> startReference, beforeReference;
  std::vector<double> wnsLimit(sceneCount), tnsLimit(sceneCount);
  for (size_t scene = 0; scene < sceneCount; ++scene) {
    const std::string& name = after.scenes[scene].name;
    startReference.push_back(referenceOf(start, name));
    beforeReference.push_back(referenceOf(before, name));
    SceneReference other = mended ? referenceOf(*mended, name) : beforeReference.back();
    wnsLimit[scene] = std::min(startReference.back().wns, other.wns);
    tnsLimit[scene] = std::min(startReference.back().tns, other.tns);
  }

  // Undo around items that got worse in the round and break their target. A setup endpoint that is
  // already below its target before the round, or that failed at the start in a round that trades,
  // answers to its scene's WNS and TNS alone, which the scene-level undo below holds.
  std::set<int> undo;
  for (size_t sceneIndex = 0; sceneIndex < sceneCount && !sceneOnly; ++sceneIndex) {
    const SceneData& data = after.sceneData[sceneIndex];
    const SceneTiming& timing = *model.scenes[sceneIndex];
    const SceneReference& startSlacks = startReference[sceneIndex];
    const SceneReference& beforeSlacks = beforeReference[sceneIndex];
    std::map<int, bool> broken;
    size_t exempt = 0;
    auto judge = [&](int pin, double slack, const std::unordered_map<std::string, double>& beforeMap,
                     const std::unordered_map<std::string, double>& startMap, bool late) {
      const std::string& name = after.pins[static_cast<size_t>(pin)].name;
      auto previous = beforeMap.find(name);
      auto initial = startMap.find(name);
      double beforeValue = previous != beforeMap.end() ? previous->second : infinity;
      double startValue = initial != startMap.end() ? initial->second : 0.0;
      double target = std::min(0.0, startValue);
      if (slack < beforeValue - tolerance && slack < target - tolerance) {
        bool held = late && (beforeValue < target - tolerance || (startValue < 0.0 && roundTrades));
        auto [entry, inserted] = broken.emplace(pin, held);
        if (!inserted)
          entry->second = entry->second && held;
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
    for (const auto& [pin, held] : broken) {
      if (held)
        ++exempt;
      else
        pins.push_back(pin);
    }
    for (int instance : regionInstances(after, timing, pins)) {
      auto found = swapOf.find(instance);
      if (found != swapOf.end() && !swaps[found->second].undone)
        undo.insert(instance);
    }
    std::printf("review: %s has %zu items that got worse and break their target, %zu of them held by the scene\n",
                after.scenes[sceneIndex].name.c_str(), broken.size(), exempt);
  }
  std::vector<Edit> edits;
  for (int instance : undo) {
    RoundSwap& swap = swaps[swapOf[instance]];
    swap.undone = true;
    swap.undoOrder = ++undoCount;
    edits.push_back({instance, swap.oldMaster});
  }
  model.apply(edits);

  // Scene-level undo over every short scene at once: the round's swaps to a less leaky flavor in
  // the region of a short scene's failing endpoints go back cheapest first, by leakage saved per ps
  // of the slack that they give back to the short scenes, each scene's share capped at what it lacks.
  Guard none;
  none.enabled = false;
  none.stopAtFailure = false;
  std::vector<SceneSlacks> slacks(sceneCount);
  std::vector<double> tnsShort(sceneCount), wnsShort(sceneCount);
  auto measure = [&]() {
    bool any = false;
    for (size_t scene = 0; scene < sceneCount; ++scene) {
      slacks[scene] = slacksOf(*model.scenes[scene]);
      tnsShort[scene] = std::max(0.0, tnsLimit[scene] - slacks[scene].tns);
      wnsShort[scene] = std::max(0.0, wnsLimit[scene] - slacks[scene].wns);
      if (tnsShort[scene] <= sumRounding)
        tnsShort[scene] = 0.0;
      if (wnsShort[scene] <= sumRounding)
        wnsShort[scene] = 0.0;
      any = any || tnsShort[scene] > 0.0 || wnsShort[scene] > 0.0;
    }
    return any;
  };
  // failing setup endpoints of a short scene: below 0 where it lacks TNS, below the WNS limit where it lacks WNS
  auto failingOf = [&](size_t scene) {
    std::vector<int> pins;
    double below = tnsShort[scene] > 0.0 ? 0.0 : wnsLimit[scene];
    if (wnsShort[scene] > 0.0)
      below = std::max(below, wnsLimit[scene]);
    for (const auto& [slack, pin] : slacks[scene].order) {
      if (slack >= below)
        break;
      pins.push_back(pin);
    }
    std::sort(pins.begin(), pins.end());
    return pins;
  };
  auto predict = [&](Undo& entry, Scratch& scratch) {
    std::vector<Edit> trial;
    entry.saved = 0.0;
    for (size_t index : entry.swaps) {
      trial.push_back({swaps[index].instance, swaps[index].oldMaster});
      entry.saved += saving(swaps[index]);
    }
    entry.tns.assign(sceneCount, 0.0);
    entry.wns.assign(sceneCount, 0.0);
    entry.useful = 0.0;
    entry.skipped = false;
    for (size_t scene = 0; scene < sceneCount; ++scene) {
      const SceneTiming& timing = *model.scenes[scene];
      TrialResult result = timing.evaluate(trial, model.masters, scratch, none, 0.1);
      entry.tns[scene] = result.tnsChange;
      entry.wns[scene] = wnsAfter(slacks[scene], timing.setupChanges(scratch)) - slacks[scene].wns;
      if (entry.tns[scene] < -tolerance || entry.wns[scene] < -tolerance)
        entry.skipped = true;
      entry.useful += std::min(std::max(0.0, entry.tns[scene]), tnsShort[scene]) +
                      std::min(std::max(0.0, entry.wns[scene]), wnsShort[scene]);
    }
    entry.skipped = entry.skipped || entry.useful <= tolerance;
  };
  auto take = [&](const Undo& entry) {
    std::vector<Edit> trial;
    for (size_t index : entry.swaps) {
      swaps[index].undone = true;
      swaps[index].undoOrder = ++undoCount;
      trial.push_back({swaps[index].instance, swaps[index].oldMaster});
    }
    model.apply(trial);
  };

  size_t single = 0, grouped = 0;
  while (measure()) {
    std::vector<std::vector<int>> failing(sceneCount);
    std::set<size_t> found;
    for (size_t scene = 0; scene < sceneCount; ++scene) {
      if (tnsShort[scene] <= 0.0 && wnsShort[scene] <= 0.0)
        continue;
      failing[scene] = failingOf(scene);
      for (int instance : regionInstances(after, *model.scenes[scene], failing[scene])) {
        auto match = swapOf.find(instance);
        if (match != swapOf.end() && !swaps[match->second].undone && saving(swaps[match->second]) > 0.0)
          found.insert(match->second);
      }
    }
    std::vector<size_t> candidates(found.begin(), found.end());
    std::vector<Undo> undos(candidates.size());
    parallelFor(candidates.size(), threads, [&](size_t position, int worker) {
      undos[position].swaps.assign(1, candidates[position]);
      predict(undos[position], model.workerScratch(worker));
    });
    const Undo* best = nullptr;
    for (const auto& entry : undos) {
      if (entry.skipped)
        continue;
      if (!best) {
        best = &entry;
        continue;
      }
      // compare saved / useful without dividing, then the larger give-back, then the export's order
      double left = entry.saved * best->useful, right = best->saved * entry.useful;
      bool equal = std::abs(left - right) <= 1e-12 * std::max(std::abs(left), std::abs(right));
      if ((!equal && left < right) || (equal && (entry.useful > best->useful ||
          (entry.useful == best->useful && swaps[entry.swaps[0]].instance < swaps[best->swaps[0]].instance))))
        best = &entry;
    }
    if (best) {
      take(*best);
      ++single;
      continue;
    }

    // Every single undo is skipped, as for two sellers on reconvergent branches that tie at one
    // endpoint. Undo the candidates in the region of the endpoint that lost most in the round together.
    std::vector<std::tuple<double, double, int, size_t>> losing;
    for (size_t scene = 0; scene < sceneCount; ++scene)
      for (int pin : failing[scene]) {
        auto previous = beforeReference[scene].late.find(after.pins[static_cast<size_t>(pin)].name);
        double slack = slacks[scene].slack[pin];
        if (previous != beforeReference[scene].late.end() && slack < previous->second - tolerance)
          losing.push_back({-(previous->second - slack), slack, pin, scene});
      }
    std::sort(losing.begin(), losing.end());
    bool taken = false;
    for (const auto& [loss, slack, pin, scene] : losing) {
      Undo entry;
      std::vector<int> region = regionInstances(after, *model.scenes[scene], {pin});
      std::set<int> members(region.begin(), region.end());
      for (size_t candidate : candidates)
        if (members.count(swaps[candidate].instance))
          entry.swaps.push_back(candidate);
      if (entry.swaps.empty())
        continue;
      predict(entry, model.workerScratch(0));
      if (entry.skipped)
        continue;
      take(entry);
      ++grouped;
      taken = true;
      break;
    }
    if (!taken)
      break;
  }
  for (size_t scene = 0; scene < sceneCount; ++scene)
    if (tnsShort[scene] > 0.0 || wnsShort[scene] > 0.0)
      std::printf("review: %s stays short of its limits by %s ps of WNS and %s ps of TNS\n",
                  after.scenes[scene].name.c_str(), formatNumber(wnsShort[scene]).c_str(),
                  formatNumber(tnsShort[scene]).c_str());
  std::printf("review: the scene-level undo took %zu swaps back alone and %zu groups\n", single, grouped);

  // Move the buyers of every seller taken back to their old masters, latest trade and latest buyer
  // first, where no scene goes short and the guards hold.
  Guard tradeGuard = model.swapGuard();
  tradeGuard.trade = true;
  std::vector<double> tns(sceneCount), wns(sceneCount);
  for (size_t scene = 0; scene < sceneCount; ++scene) {
    SceneFigures figures = setupFiguresOf(*model.scenes[scene]);
    tns[scene] = figures.tns;
    wns[scene] = figures.wns;
  }
  size_t unsold = 0, movedBack = 0;
  std::vector<TrialResult> perScene;
  for (size_t seller = swaps.size(); seller-- > 0;) {
    if (!swaps[seller].seller || !swaps[seller].undone)
      continue;
    for (size_t buyer = seller; buyer-- > 0 && swaps[buyer].trade == static_cast<int>(seller);) {
      RoundSwap& swap = swaps[buyer];
      if (swap.undone)
        continue;
      ++unsold;
      std::vector<Edit> back = {{swap.instance, swap.oldMaster}};
      if (!model.evaluate(back, tradeGuard, &perScene).ok)
        continue;
      bool holds = true;
      for (size_t scene = 0; scene < sceneCount; ++scene)
        holds = holds && tns[scene] + perScene[scene].tnsChange >= tnsLimit[scene] - sumRounding &&
                std::min(wns[scene], perScene[scene].worstSlack) >= wnsLimit[scene] - sumRounding;
      if (!holds)
        continue;
      model.commit(back);
      for (size_t scene = 0; scene < sceneCount; ++scene) {
        tns[scene] += perScene[scene].tnsChange;
        wns[scene] = std::min(wns[scene], perScene[scene].worstSlack);
      }
      swap.undone = true;
      swap.undoOrder = ++undoCount;
      ++movedBack;
    }
  }
  std::printf("review: %zu buyers of sellers taken back, %zu of them moved back\n", unsold, movedBack);

  // write the undo list and the predicted figures
  std::vector<const RoundSwap*> undone;
  for (const auto& swap : swaps)
    if (swap.undone && !swap.earlier)
      undone.push_back(&swap);
  std::stable_sort(undone.begin(), undone.end(),
                   [](const RoundSwap* left, const RoundSwap* right) { return left->undoOrder < right->undoOrder; });
  std::vector<Change> changes;
  for (const RoundSwap* swap : undone)
    changes.push_back({"undo", "swap", after.instances[static_cast<size_t>(swap->instance)].name,
                       after.masters[static_cast<size_t>(swap->newMaster)].name,
                       after.masters[static_cast<size_t>(swap->oldMaster)].name});
  writeChanges(options.text("out"), changes);
  bool pass = true;
  for (size_t sceneIndex = 0; sceneIndex < sceneCount; ++sceneIndex) {
    const std::string& name = after.scenes[sceneIndex].name;
    SceneFigures figures = figuresOf(*model.scenes[sceneIndex], startReference[sceneIndex]);
    bool scenePass = figures.wns >= wnsLimit[sceneIndex] - sumRounding && figures.tns >= tnsLimit[sceneIndex] - sumRounding &&
                     figures.newHold == 0 && figures.newSlew == 0 && figures.newCap == 0;
    pass = pass && scenePass;
    std::printf("%s\t%s\t%s\t%d\t%d\t%d\n", name.c_str(), formatNumber(figures.wns).c_str(),
                formatNumber(figures.tns).c_str(), figures.newHold, figures.newSlew, figures.newCap);
  }
  size_t total = static_cast<size_t>(std::count_if(swaps.begin(), swaps.end(), [](const RoundSwap& swap) { return !swap.earlier; }));
  std::printf("review: %zu of %zu swaps undone, predicted %s\n", changes.size(), total, pass ? "pass" : "fail");
  return pass ? ExitPass : ExitFail;
}

} // namespace chinook
