// Flavor recovery round
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <map>
#include <set>
#include <tuple>
#include <unordered_map>

namespace chinook {

namespace {

struct Candidate {
  int instance = -1;
  int master = -1;
  double saved = 0.0;
  double score = 0.0;
  bool ok = false;
  BlockKind kind = BlockKind::None;
};

// A faster flavor and its trial in the committed state: the setup TNS change of each scene and the
// slack change of each setup endpoint that it moves, by pin
struct Buyer {
  int instance = -1;
  int master = -1;
  double cost = 0.0;
  bool ok = false;
  std::vector<double> gains;
  std::vector<std::vector<std::pair<int, double>>> changes;
};

// faster cells bought for one pinned cell at most
constexpr int tradePurchases = 4;

double secondsSince(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

void tryBuyer(const Model& model, Buyer& buyer, const Guard& guard, Scratch& scratch) {
  buyer.ok = true;
  buyer.gains.assign(model.scenes.size(), 0.0);
  buyer.changes.assign(model.scenes.size(), {});
  for (size_t scene = 0; scene < model.scenes.size(); ++scene) {
    TrialResult result = model.scenes[scene]->evaluate({{buyer.instance, buyer.master}}, model.masters, scratch, guard, 0.1);
    if (!result.ok) {
      buyer.ok = false;
      return;
    }
    buyer.gains[scene] = result.tnsChange;
    buyer.changes[scene] = model.scenes[scene]->setupChanges(scratch);
    std::sort(buyer.changes[scene].begin(), buyer.changes[scene].end());
  }
}

double changeAt(const Buyer& buyer, size_t scene, int pin) {
  const auto& changes = buyer.changes[scene];
  auto found = std::lower_bound(changes.begin(), changes.end(), std::make_pair(pin, -infinity));
  return found != changes.end() && found->first == pin ? found->second : 0.0;
}

// TNS that a slack change adds at an endpoint with the given slack
double tnsTerm(double slack, double change) { return std::min(0.0, slack + change) - std::min(0.0, slack); }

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
  size_t sceneCount = design.scenes.size();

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
    candidates.push_back({static_cast<int>(index), target, saved, 0.0, false, BlockKind::None});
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

  // Hold each scene's predicted WNS and TNS to its recovery limits, the lower of the start and the
  // mended state. The state of this export stands in for either where it is not given.
  std::vector<double> tns(sceneCount), wns(sceneCount);
  for (size_t scene = 0; scene < sceneCount; ++scene) {
    SceneFigures figures = setupFiguresOf(*model.scenes[scene]);
    tns[scene] = figures.tns;
    wns[scene] = figures.wns;
  }
  std::vector<double> tnsLimit = tns, wnsLimit = wns;
  std::vector<double> startTns = tns, startWns = wns, mendedTns = tns, mendedWns = wns;
  for (const auto& [name, tnsFigure, wnsFigure] : {std::tuple{"start", &startTns, &startWns},
                                                  std::tuple{"mended", &mendedTns, &mendedWns}}) {
    if (!options.has(name))
      continue;
    Design other = readExport(options.text(name), threads, false);
    for (size_t scene = 0; scene < sceneCount; ++scene) {
      SceneReference reference = referenceOf(other, design.scenes[scene].name);
      (*tnsFigure)[scene] = reference.tns;
      (*wnsFigure)[scene] = reference.wns;
    }
  }
  for (size_t scene = 0; scene < sceneCount; ++scene) {
    tnsLimit[scene] = std::min(startTns[scene], mendedTns[scene]);
    wnsLimit[scene] = std::min(startWns[scene], mendedWns[scene]);
  }
  for (size_t scene = 0; scene < sceneCount; ++scene)
    std::printf("recover: %s limits WNS %s TNS %s, now WNS %s TNS %s\n", design.scenes[scene].name.c_str(),
                formatNumber(wnsLimit[scene]).c_str(), formatNumber(tnsLimit[scene]).c_str(),
                formatNumber(wns[scene]).c_str(), formatNumber(tns[scene]).c_str());

  // a scene's figures after an edit, against its limits, and their bookkeeping once committed
  auto holds = [&](const std::vector<TrialResult>& results) {
    for (size_t scene = 0; scene < results.size(); ++scene)
      if (tns[scene] + results[scene].tnsChange < tnsLimit[scene] - sumRounding ||
          std::min(wns[scene], results[scene].worstSlack) < wnsLimit[scene] - sumRounding)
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
  std::vector<Buyer> buyers;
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
    if (cost > 0.0 && failing) {
      Buyer buyer;
      buyer.instance = static_cast<int>(index);
      buyer.master = faster;
      buyer.cost = cost;
      buyers.push_back(buyer);
    }
  }
  parallelFor(sellers.size(), threads, [&](size_t index, int worker) {
    Candidate& seller = sellers[index];
    TrialResult result = model.screen({{seller.instance, seller.master}}, tradeGuard, model.workerScratch(worker));
    seller.ok = result.ok && result.tnsChange < 0.0;
    seller.score = seller.saved / std::max(0.01, -result.tnsChange);
  });
  parallelFor(buyers.size(), threads, [&](size_t index, int worker) {
    tryBuyer(model, buyers[index], tradeGuard, model.workerScratch(worker));
  });
  sellers.erase(std::remove_if(sellers.begin(), sellers.end(), [](const Candidate& entry) { return !entry.ok; }), sellers.end());
  std::stable_sort(sellers.begin(), sellers.end(), [](const Candidate& left, const Candidate& right) { return left.score > right.score; });

  // Buyers by the setup endpoints that their trial moved. A trade or a commit that moves one of
  // those endpoints changes what the buyer gains there.
  std::vector<std::vector<int>> buyersAt(design.pins.size());
  auto index = [&](size_t buyer) {
    std::set<int> pins;
    for (const auto& changes : buyers[buyer].changes)
      for (const auto& entry : changes)
        pins.insert(entry.first);
    for (int pin : pins) {
      auto& list = buyersAt[static_cast<size_t>(pin)];
      auto place = std::lower_bound(list.begin(), list.end(), static_cast<int>(buyer));
      if (place == list.end() || *place != static_cast<int>(buyer))
        list.insert(place, static_cast<int>(buyer));
    }
  };
  size_t gaining = 0;
  for (size_t buyer = 0; buyer < buyers.size(); ++buyer) {
    index(buyer);
    double sum = 0.0;
    for (double gain : buyers[buyer].gains)
      sum += gain;
    if (buyers[buyer].ok && sum > 0.0)
      ++gaining;
  }
  std::printf("recover: %zu pinned cells and %zu faster flavors to trade, %zu of them gaining TNS alone\n",
              sellers.size(), buyers.size(), gaining);
  auto movedEndpoints = [&]() {
    std::set<int> pins;
    for (size_t scene = 0; scene < sceneCount; ++scene)
      for (const auto& entry : model.scenes[scene]->setupChanges(model.workerScratch(static_cast<int>(scene))))
        pins.insert(entry.first);
    return pins;
  };

  // A time limit would make the result depend on the machine's load, so running past it fails.
  double tradeSeconds = static_cast<double>(options.integer("trade-seconds", 600));
  auto tradeClock = std::chrono::steady_clock::now();
  std::string tradeStep = "round" + std::to_string(round) + ".trade";
  auto unchanged = [&](int instance) {
    return model.masters[static_cast<size_t>(instance)] == design.instances[static_cast<size_t>(instance)].master;
  };
  std::vector<char> usedBuyer(buyers.size(), 0);
  std::vector<size_t> purchases;
  size_t sold = 0, bought = 0, refreshed = 0;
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
    auto shortfall = [&](double tradeChange, size_t scene) {
      double cost = std::min(0.0, alone[scene].tnsChange);
      double gain = tradeChange - alone[scene].tnsChange;
      double change = tradeSafety * cost + (gain > 0.0 ? gain / tradeSafety : gain);
      return tnsLimit[scene] - (tns[scene] + change);
    };
    auto fits = [&](const std::vector<TrialResult>& results) {
      for (size_t scene = 0; scene < results.size(); ++scene)
        if (shortfall(results[scene].tnsChange, scene) > sumRounding ||
            results[scene].worstSlack < wnsLimit[scene] + guard.setup - sumRounding)
          return false;
      return true;
    };
    std::vector<Edit> edits = {sellerEdit};
    std::vector<size_t> group;
    bool fit = fits(alone);

    // Buy in the state of the trade so far, which is committed tentatively. Each buyer's gain there
    // is its own slack change at each endpoint applied at the endpoint's slack in the trade so far,
    // so the gains of two buyers on one path stop at 0 and a buyer's gain is counted where the seller
    // slowed an endpoint. The buyer taken is then predicted in full.
    if (!fit) {
      std::vector<Model::Checkpoint> steps(1);
      std::vector<std::map<int, double>> slowed(sceneCount);
      std::vector<double> tradeChange(sceneCount, 0.0);
      auto record = [&](const std::vector<TrialResult>& results) {
        for (size_t scene = 0; scene < sceneCount; ++scene) {
          tradeChange[scene] += results[scene].tnsChange;
          for (const auto& [pin, change] : model.scenes[scene]->setupChanges(model.workerScratch(static_cast<int>(scene))))
            slowed[scene][pin] += change;
        }
      };
      record(alone);
      model.commit({sellerEdit}, &steps.back());

      // what each scene still lacks: TNS, and the endpoints slowed below the WNS limit plus the guard
      std::vector<double> tnsShort(sceneCount), wnsShort(sceneCount);
      std::vector<std::vector<int>> shortEnds(sceneCount);
      auto stillShort = [&]() {
        bool any = false;
        for (size_t scene = 0; scene < sceneCount; ++scene) {
          double missing = shortfall(tradeChange[scene], scene);
          tnsShort[scene] = missing > sumRounding ? missing : 0.0;
          wnsShort[scene] = 0.0;
          shortEnds[scene].clear();
          double floor = wnsLimit[scene] + guard.setup;
          for (const auto& [pin, change] : slowed[scene]) {
            double slack = model.scenes[scene]->setupSlackOfPin(pin);
            if (change < -1e-6 && slack < floor - sumRounding) {
              shortEnds[scene].push_back(pin);
              wnsShort[scene] = std::max(wnsShort[scene], floor - slack);
            }
          }
          any = any || tnsShort[scene] > 0.0 || !shortEnds[scene].empty();
        }
        return any;
      };

      std::vector<size_t> tried;
      while (group.size() < static_cast<size_t>(tradePurchases) && stillShort()) {
        // move each buyer's TNS gain at the endpoints that the trade moved to their slack now
        std::unordered_map<int, std::vector<double>> moved;
        for (size_t scene = 0; scene < sceneCount; ++scene)
          for (const auto& [pin, change] : slowed[scene]) {
            double now = model.scenes[scene]->setupSlackOfPin(pin);
            double before = now - change;
            for (int buyer : buyersAt[static_cast<size_t>(pin)]) {
              double own = changeAt(buyers[static_cast<size_t>(buyer)], scene, pin);
              if (own == 0.0)
                continue;
              auto& entry = moved[buyer];
              if (entry.empty())
                entry.assign(sceneCount, 0.0);
              entry[scene] += tnsTerm(now, own) - tnsTerm(before, own);
            }
          }

        // Rank by leakage per ps of useful gain: TNS gain where a scene is short by TNS, and the
        // least gain at the slowed endpoints where it is short by WNS, each capped at the shortfall.
        size_t best = buyers.size();
        std::tuple<double, double, int> bestKey{infinity, infinity, 0};
        std::vector<double> gains(sceneCount);
        for (size_t buyer = 0; buyer < buyers.size(); ++buyer) {
          const Buyer& entry = buyers[buyer];
          if (!entry.ok || usedBuyer[buyer] || entry.instance == seller.instance || !unchanged(entry.instance) ||
              std::find(tried.begin(), tried.end(), buyer) != tried.end())
            continue;
          gains = entry.gains;
          auto adjusted = moved.find(static_cast<int>(buyer));
          if (adjusted != moved.end())
            for (size_t scene = 0; scene < sceneCount; ++scene)
              gains[scene] += adjusted->second[scene];
          double sum = 0.0;
          for (double gain : gains)
            sum += gain;
          if (sum <= 0.0 || tradeSafety * entry.cost / sum >= price)
            continue;
          double useful = 0.0;
          for (size_t scene = 0; scene < sceneCount; ++scene) {
            if (tnsShort[scene] > 0.0)
              useful += std::min(gains[scene] / tradeSafety, tnsShort[scene]);
            if (shortEnds[scene].empty())
              continue;
            double least = infinity;
            for (int pin : shortEnds[scene])
              least = std::min(least, changeAt(entry, scene, pin));
            useful += std::min(least / tradeSafety, wnsShort[scene]);
          }
          if (useful <= 1e-9)
            continue;
          std::tuple<double, double, int> key{entry.cost / useful, entry.cost / sum, entry.instance};
          if (key < bestKey) {
            bestKey = key;
            best = buyer;
          }
        }
        if (best == buyers.size())
          break;
        tried.push_back(best);
        Edit buyerEdit = {buyers[best].instance, buyers[best].master};
        std::vector<TrialResult> results;
        if (!model.evaluate({buyerEdit}, tradeGuard, &results).ok)
          continue;
        record(results);
        steps.emplace_back();
        model.commit({buyerEdit}, &steps.back());
        group.push_back(best);
        edits.insert(edits.end() - 1, buyerEdit);
      }
      fit = !stillShort();
      for (auto step = steps.rbegin(); step != steps.rend(); ++step)
        model.restore(*step);
    }
    double cost = 0.0;
    for (size_t member : group)
      cost += buyers[member].cost;
    if (!fit || tradeSafety * cost >= seller.saved)
      continue;

    // Judge the whole trade on its joint prediction, and commit the buyers and the seller together
    if (!model.evaluate(edits, tradeGuard, &perScene).ok || !fits(perScene))
      continue;
    std::vector<int> oldMasters;
    for (const auto& edit : edits)
      oldMasters.push_back(model.masters[static_cast<size_t>(edit.instance)]);
    std::set<int> stale;
    for (int pin : movedEndpoints())
      for (int buyer : buyersAt[static_cast<size_t>(pin)])
        stale.insert(buyer);
    model.commit(edits);
    account(perScene);
    for (size_t position = 0; position < edits.size(); ++position) {
      if (position < group.size()) {
        usedBuyer[group[position]] = 1;
        purchases.push_back(changes.size());
        tradeSpent += buyers[group[position]].cost;
        ++bought;
      }
      changes.push_back({tradeStep, "swap", design.instances[static_cast<size_t>(edits[position].instance)].name,
                         design.masters[static_cast<size_t>(oldMasters[position])].name,
                         design.masters[static_cast<size_t>(edits[position].master)].name});
    }
    tradeSaved += seller.saved;
    ++sold;

    // try again the buyers whose endpoints the trade moved, in the new committed state
    std::vector<size_t> again;
    for (int buyer : stale)
      if (!usedBuyer[static_cast<size_t>(buyer)])
        again.push_back(static_cast<size_t>(buyer));
    parallelFor(again.size(), threads, [&](size_t position, int worker) {
      tryBuyer(model, buyers[again[position]], tradeGuard, model.workerScratch(worker));
    });
    for (size_t buyer : again)
      index(buyer);
    refreshed += again.size();
  }
  std::printf("recover: %zu buyer trials repeated after trades\n", refreshed);

  // give back faster cells whose TNS went unspent, latest first
  size_t returned = 0;
  for (auto position = purchases.rbegin(); position != purchases.rend(); ++position) {
    Change& purchase = changes[*position];
    int instance = design.findInstance(purchase.instance);
    int oldMaster = design.findMaster(purchase.oldMaster);
    if (model.masters[static_cast<size_t>(instance)] != design.findMaster(purchase.newMaster))
      continue;
    // A move back slows its endpoints as a seller does, so it keeps them the swap guard above the WNS limit.
    std::vector<Edit> edits = {{instance, oldMaster}};
    if (!model.evaluate(edits, tradeGuard, &perScene).ok || !holds(perScene))
      continue;
    bool guarded = true;
    for (size_t scene = 0; scene < perScene.size(); ++scene)
      guarded = guarded && perScene[scene].worstSlack >= wnsLimit[scene] + guard.setup - sumRounding;
    if (!guarded)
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
