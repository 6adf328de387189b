// Flavor recovery round
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <set>

namespace chinook {

namespace {

struct Candidate {
  int instance = -1;
  int master = -1;
  double saved = 0.0;
  double score = 0.0;
  bool ok = false;
  BlockKind kind = BlockKind::None;
  std::vector<double> gains; // setup TNS gained in each scene, for buyers
};

// faster cells bought for one pinned cell at most
constexpr int tradePurchases = 4;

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
    candidates.push_back({static_cast<int>(index), target, saved, 0.0, false, BlockKind::None, {}});
  }
  std::printf("recover: %zu candidates\n", candidates.size());

  // screen each swap alone and score it
  parallelFor(candidates.size(), threads, [&](size_t index, int worker) {
    Candidate& candidate = candidates[index];
    TrialResult result = model.screen({{candidate.instance, candidate.master}}, guard, model.workerScratch(worker));
    candidate.ok = result.ok;
    candidate.kind = result.kind;
    candidate.score = candidate.saved / std::max(0.1, result.use);
  });
  std::stable_sort(candidates.begin(), candidates.end(), [](const Candidate& left, const Candidate& right) {
    return left.score > right.score;
  });
  size_t screened = static_cast<size_t>(std::count_if(candidates.begin(), candidates.end(),
                                                      [](const Candidate& entry) { return entry.ok; }));
  std::printf("recover: %zu pass alone (%.1f s)\n", screened, secondsSince(clock));

  // Hold each scene's predicted WNS and TNS to the lower of the start and the state the round
  // starts from, as the review does. That state is the start, or one that the review has already
  // held to the start.
  std::vector<double> tns(design.scenes.size()), wns(design.scenes.size());
  for (size_t scene = 0; scene < design.scenes.size(); ++scene) {
    SceneFigures figures = figuresOf(*model.scenes[scene], referenceOf(design, design.scenes[scene].name));
    tns[scene] = figures.tns;
    wns[scene] = figures.wns;
  }
  std::vector<double> tnsLimit = tns, wnsLimit = wns;
  if (options.has("start")) {
    Design start = readExport(options.text("start"), threads, false);
    for (size_t scene = 0; scene < design.scenes.size(); ++scene) {
      SceneReference reference = referenceOf(start, design.scenes[scene].name);
      tnsLimit[scene] = std::min(tnsLimit[scene], reference.tns);
      wnsLimit[scene] = std::min(wnsLimit[scene], reference.wns);
    }
  }

  // a scene's figures after an edit, against its limits, and their bookkeeping once committed
  auto holds = [&](const std::vector<TrialResult>& results) {
    for (size_t scene = 0; scene < results.size(); ++scene)
      if (tns[scene] + results[scene].tnsChange < tnsLimit[scene] - sceneTolerance ||
          std::min(wns[scene], results[scene].worstSlack) < wnsLimit[scene] - sceneTolerance)
        return false;
    return true;
  };
  auto account = [&](const std::vector<TrialResult>& results) {
    for (size_t scene = 0; scene < results.size(); ++scene) {
      tns[scene] += results[scene].tnsChange;
      wns[scene] = std::min(wns[scene], results[scene].worstSlack);
    }
  };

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
    if (!holds(perScene)) {
      ++heldBack;
      continue;
    }
    account(perScene);
    int oldMaster = model.masters[static_cast<size_t>(candidate.instance)];
    model.commit(edits);
    total += candidate.saved;
    changes.push_back({"round" + std::to_string(round), "swap",
                       design.instances[static_cast<size_t>(candidate.instance)].name,
                       design.masters[static_cast<size_t>(oldMaster)].name,
                       design.masters[static_cast<size_t>(candidate.master)].name});
  }
  if (heldBack)
    std::printf("recover: %zu swaps held back by a scene's WNS or TNS\n", heldBack);

  // Trade: a cell pinned by failing endpoints moves up where the setup TNS it costs is bought back
  // with faster flavors on failing paths for less leakage than it saves. Failing endpoints then
  // answer to their scene's TNS and WNS, while passing endpoints keep the guard.
  Guard tradeGuard = guard;
  tradeGuard.trade = true;
  std::vector<Candidate> sellers;
  for (const auto& candidate : candidates)
    if (candidate.kind == BlockKind::Setup &&
        model.masters[static_cast<size_t>(candidate.instance)] == design.instances[static_cast<size_t>(candidate.instance)].master)
      sellers.push_back(candidate);
  std::vector<Candidate> buyers;
  for (size_t index = 0; index < design.instances.size(); ++index) {
    const Instance& instance = design.instances[index];
    if (instance.kind == InstanceClass::Untouchable || excluded.count(instance.name) || model.masters[index] != instance.master)
      continue;
    int faster = design.flavorNeighbor(model.masters[index], -1);
    if (faster < 0)
      continue;
    double cost = model.leakageOf(faster) - model.leakageOf(model.masters[index]);
    bool failing = false;
    for (int pin : instance.pins)
      if (design.pins[static_cast<size_t>(pin)].output)
        for (const auto& scene : model.scenes)
          failing = failing || scene->setupBudget(pin) < guard.setup;
    if (cost > 0.0 && failing)
      buyers.push_back({static_cast<int>(index), faster, cost, 0.0, false, BlockKind::None, {}});
  }
  parallelFor(sellers.size(), threads, [&](size_t index, int worker) {
    Candidate& seller = sellers[index];
    TrialResult result = model.screen({{seller.instance, seller.master}}, tradeGuard, model.workerScratch(worker));
    seller.ok = result.ok && result.tnsChange < 0.0;
    seller.score = seller.saved / std::max(0.01, -result.tnsChange);
  });
  parallelFor(buyers.size(), threads, [&](size_t index, int worker) {
    Candidate& buyer = buyers[index];
    std::vector<TrialResult> perScene;
    TrialResult result = model.screen({{buyer.instance, buyer.master}}, tradeGuard, model.workerScratch(worker), &perScene);
    buyer.ok = result.ok && result.tnsChange > 0.0;
    buyer.score = buyer.ok ? buyer.saved / result.tnsChange : infinity;
    for (const auto& scene : perScene)
      buyer.gains.push_back(std::max(0.0, scene.tnsChange));
  });
  sellers.erase(std::remove_if(sellers.begin(), sellers.end(), [](const Candidate& entry) { return !entry.ok; }), sellers.end());
  buyers.erase(std::remove_if(buyers.begin(), buyers.end(), [](const Candidate& entry) { return !entry.ok; }), buyers.end());
  std::stable_sort(sellers.begin(), sellers.end(), [](const Candidate& left, const Candidate& right) { return left.score > right.score; });
  std::stable_sort(buyers.begin(), buyers.end(), [](const Candidate& left, const Candidate& right) { return left.score < right.score; });
  std::printf("recover: %zu pinned cells and %zu faster flavors to trade\n", sellers.size(), buyers.size());

  // A time limit would make the result depend on the machine's load, so running past it fails.
  double tradeSeconds = static_cast<double>(options.integer("trade-seconds", 600));
  auto tradeClock = std::chrono::steady_clock::now();
  std::string tradeStep = "round" + std::to_string(round) + ".trade";
  auto unchanged = [&](int instance) {
    return model.masters[static_cast<size_t>(instance)] == design.instances[static_cast<size_t>(instance)].master;
  };
  std::vector<char> usedBuyer(buyers.size(), 0);
  std::vector<size_t> purchases;
  size_t sold = 0, bought = 0;
  double tradeSaved = 0.0, tradeSpent = 0.0;
  for (const auto& seller : sellers) {
    if (secondsSince(tradeClock) > tradeSeconds) {
      std::fprintf(stderr, "recover: trades ran past %.0f s\n", tradeSeconds);
      return ExitFail;
    }
    if (!unchanged(seller.instance))
      continue;
    Edit sellerEdit = {seller.instance, seller.master};
    std::vector<TrialResult> alone;
    TrialResult sellerResult = model.evaluate({sellerEdit}, tradeGuard, &alone);
    if (!sellerResult.ok)
      continue;
    double price = seller.saved / std::max(0.01, -sellerResult.tnsChange);

    // Count the seller's TNS cost 1.25 times and the buyers' gain 1/1.25 times, and keep every
    // endpoint that the trade slows the swap guard above the scene's WNS limit.
    auto shortfall = [&](const std::vector<TrialResult>& results, size_t scene) {
      double cost = std::min(0.0, alone[scene].tnsChange);
      double gain = results[scene].tnsChange - alone[scene].tnsChange;
      double change = tradeSafety * cost + (gain > 0.0 ? gain / tradeSafety : gain);
      return tnsLimit[scene] - (tns[scene] + change);
    };
    auto belowWns = [&](const std::vector<TrialResult>& results, size_t scene) {
      return results[scene].worstSlack < wnsLimit[scene] + guard.setup;
    };
    auto fits = [&](const std::vector<TrialResult>& results) {
      for (size_t scene = 0; scene < results.size(); ++scene)
        if (shortfall(results, scene) > sceneTolerance || belowWns(results, scene))
          return false;
      return true;
    };

    // Buy for the scenes still short, each buyer's gain counted up to a scene's shortfall, so a
    // buyer that gains only where the trade already fits is never taken.
    size_t eligible = 0;
    while (eligible < buyers.size() && buyers[eligible].score * tradeSafety < price)
      ++eligible;
    std::vector<size_t> group, tried;
    std::vector<Edit> edits = {sellerEdit};
    std::vector<TrialResult> current = alone;
    bool fit = fits(alone);
    while (!fit && group.size() < static_cast<size_t>(tradePurchases)) {
      std::vector<double> room(current.size(), 0.0);
      for (size_t scene = 0; scene < current.size(); ++scene) {
        double missing = shortfall(current, scene);
        if (belowWns(current, scene))
          room[scene] = infinity;
        else if (missing > sceneTolerance)
          room[scene] = missing;
      }
      size_t best = buyers.size();
      double bestPrice = infinity;
      for (size_t index = 0; index < eligible; ++index) {
        const Candidate& buyer = buyers[index];
        if (usedBuyer[index] || !unchanged(buyer.instance) || buyer.instance == seller.instance ||
            std::find(tried.begin(), tried.end(), index) != tried.end())
          continue;
        double useful = 0.0;
        for (size_t scene = 0; scene < room.size() && scene < buyer.gains.size(); ++scene)
          useful += std::min(buyer.gains[scene] / tradeSafety, room[scene]);
        if (useful > 0.0 && buyer.saved / useful < bestPrice) {
          bestPrice = buyer.saved / useful;
          best = index;
        }
      }
      if (best == buyers.size())
        break;
      tried.push_back(best);
      std::vector<Edit> trial = edits;
      trial.insert(trial.end() - 1, {buyers[best].instance, buyers[best].master});
      std::vector<TrialResult> results;
      if (!model.evaluate(trial, tradeGuard, &results).ok)
        continue;
      group.push_back(best);
      edits = trial;
      current = results;
      fit = fits(results);
    }
    double cost = 0.0;
    for (size_t member : group)
      cost += buyers[member].saved;
    if (!fit || tradeSafety * cost >= seller.saved)
      continue;

    // commit the buyers and the seller together
    if (!model.evaluate(edits, tradeGuard, &perScene).ok || !fits(perScene))
      continue;
    std::vector<int> oldMasters;
    for (const auto& edit : edits)
      oldMasters.push_back(model.masters[static_cast<size_t>(edit.instance)]);
    model.commit(edits);
    account(perScene);
    for (size_t position = 0; position < edits.size(); ++position) {
      if (position < group.size()) {
        usedBuyer[group[position]] = 1;
        purchases.push_back(changes.size());
        tradeSpent += buyers[group[position]].saved;
        ++bought;
      }
      changes.push_back({tradeStep, "swap", design.instances[static_cast<size_t>(edits[position].instance)].name,
                         design.masters[static_cast<size_t>(oldMasters[position])].name,
                         design.masters[static_cast<size_t>(edits[position].master)].name});
    }
    tradeSaved += seller.saved;
    ++sold;
  }

  // give back faster cells whose TNS went unspent, latest first
  size_t returned = 0;
  for (auto position = purchases.rbegin(); position != purchases.rend(); ++position) {
    Change& purchase = changes[*position];
    int instance = design.findInstance(purchase.instance);
    int oldMaster = design.findMaster(purchase.oldMaster);
    if (model.masters[static_cast<size_t>(instance)] != design.findMaster(purchase.newMaster))
      continue;
    std::vector<Edit> edits = {{instance, oldMaster}};
    if (!model.evaluate(edits, tradeGuard, &perScene).ok || !holds(perScene))
      continue;
    model.commit(edits);
    account(perScene);
    tradeSpent -= model.leakageOf(design.findMaster(purchase.newMaster)) - model.leakageOf(oldMaster);
    purchase.edit = "";
    ++returned;
  }
  changes.erase(std::remove_if(changes.begin(), changes.end(), [](const Change& change) { return change.edit.empty(); }),
                changes.end());
  total += tradeSaved - tradeSpent;
  std::printf("recover: traded %zu pinned cells for %zu faster ones (%zu given back), %.1f pW saved net (%.1f s)\n",
              sold, bought - returned, returned, tradeSaved - tradeSpent, secondsSince(tradeClock));

  writeChanges(options.text("out"), changes);
  std::printf("recover: round %ld accepted %zu swaps, %.1f pW saved at the typical corner (%.1f s)\n", round,
              changes.size(), total, secondsSince(clock));
  return ExitPass;
}

} // namespace chinook
