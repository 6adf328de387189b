// Flavor recovery round
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <map>
#include <set>
#include <tuple>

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

// A faster flavor and its last trial: setup TNS change per scene and the setup endpoints it moved.
// A trial stays valid while no committed edit moves those endpoints.
struct Buyer {
  int instance = -1;
  int master = -1;
  double cost = 0.0;
  bool ok = false;
  bool stale = false;
  std::vector<double> gains;
  std::vector<int> endpoints;
};

struct BuyerTrial {
  bool ok = true;
  std::vector<double> gains;
  std::vector<std::map<int, double>> changes; // per scene, setup endpoint pin to slack change
  std::vector<int> endpoints;
};

// faster cells bought for one pinned cell at most
constexpr int tradePurchases = 4;

double secondsSince(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

BuyerTrial tryBuyer(const Model& model, const Edit& edit, const Guard& guard, Scratch& scratch) {
  BuyerTrial trial;
  trial.gains.assign(model.scenes.size(), 0.0);
  trial.changes.resize(model.scenes.size());
  std::set<int> endpoints;
  for (size_t scene = 0; scene < model.scenes.size(); ++scene) {
    TrialResult result = model.scenes[scene]->evaluate({edit}, model.masters, scratch, guard, 0.1);
    if (!result.ok) {
      trial.ok = false;
      return trial;
    }
    trial.gains[scene] = result.tnsChange;
    for (const auto& [pin, change] : model.scenes[scene]->setupChanges(scratch)) {
      trial.changes[scene][pin] = change;
      endpoints.insert(pin);
    }
  }
  trial.endpoints.assign(endpoints.begin(), endpoints.end());
  return trial;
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
  auto keepTrial = [](Buyer& buyer, BuyerTrial& trial) {
    buyer.ok = trial.ok;
    buyer.stale = false;
    buyer.gains = trial.gains;
    buyer.endpoints = std::move(trial.endpoints);
  };
  parallelFor(buyers.size(), threads, [&](size_t index, int worker) {
    Buyer& buyer = buyers[index];
    BuyerTrial trial = tryBuyer(model, {buyer.instance, buyer.master}, tradeGuard, model.workerScratch(worker));
    keepTrial(buyer, trial);
  });
  sellers.erase(std::remove_if(sellers.begin(), sellers.end(), [](const Candidate& entry) { return !entry.ok; }), sellers.end());
  std::stable_sort(sellers.begin(), sellers.end(), [](const Candidate& left, const Candidate& right) { return left.score > right.score; });

  // Buyers by the setup endpoints that their last trial moved, so a trade or a commit that moves
  // one of those endpoints finds every buyer whose gain it can change
  std::vector<std::vector<int>> buyersAt(design.pins.size());
  auto index = [&](int buyer) {
    for (int pin : buyers[static_cast<size_t>(buyer)].endpoints)
      buyersAt[static_cast<size_t>(pin)].push_back(buyer);
  };
  size_t gaining = 0;
  for (size_t buyer = 0; buyer < buyers.size(); ++buyer) {
    index(static_cast<int>(buyer));
    double sum = 0.0;
    for (double gain : buyers[buyer].gains)
      sum += gain;
    if (buyers[buyer].ok && sum > 0.0)
      ++gaining;
  }
  std::printf("recover: %zu pinned cells and %zu faster flavors to trade, %zu of them gaining TNS alone\n",
              sellers.size(), buyers.size(), gaining);
  auto markStale = [&](const std::vector<int>& endpoints) {
    for (int pin : endpoints)
      for (int buyer : buyersAt[static_cast<size_t>(pin)])
        buyers[static_cast<size_t>(buyer)].stale = true;
  };
  auto movedEndpoints = [&]() {
    std::set<int> pins;
    for (size_t scene = 0; scene < sceneCount; ++scene)
      for (const auto& entry : model.scenes[scene]->setupChanges(model.workerScratch(static_cast<int>(scene))))
        pins.insert(entry.first);
    return std::vector<int>(pins.begin(), pins.end());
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
  size_t sold = 0, bought = 0, retried = 0;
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

    // Buy in the state of the trade so far, which is committed tentatively, so every buyer's gain
    // is predicted where the seller and the buyers already taken have moved the paths.
    if (!fit) {
      std::vector<Model::Checkpoint> steps(1);
      std::vector<std::map<int, double>> slowed(sceneCount);
      std::vector<double> tradeChange(sceneCount, 0.0);
      std::set<int> moved;
      auto record = [&](const std::vector<TrialResult>& results) {
        for (size_t scene = 0; scene < sceneCount; ++scene) {
          tradeChange[scene] += results[scene].tnsChange;
          for (const auto& [pin, change] : model.scenes[scene]->setupChanges(model.workerScratch(static_cast<int>(scene)))) {
            slowed[scene][pin] += change;
            moved.insert(pin);
          }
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
        // try again every buyer whose endpoints the trade moved, and every buyer left stale by a commit
        std::set<int> again;
        for (int pin : moved)
          for (int buyer : buyersAt[static_cast<size_t>(pin)])
            again.insert(buyer);
        for (size_t buyer = 0; buyer < buyers.size(); ++buyer)
          if (buyers[buyer].stale)
            again.insert(static_cast<int>(buyer));
        std::vector<int> list;
        for (int buyer : again) {
          const Buyer& entry = buyers[static_cast<size_t>(buyer)];
          if (!usedBuyer[static_cast<size_t>(buyer)] && entry.instance != seller.instance && unchanged(entry.instance) &&
              std::find(tried.begin(), tried.end(), static_cast<size_t>(buyer)) == tried.end())
            list.push_back(buyer);
        }
        std::vector<BuyerTrial> trials(list.size());
        parallelFor(list.size(), threads, [&](size_t position, int worker) {
          const Buyer& entry = buyers[static_cast<size_t>(list[position])];
          trials[position] = tryBuyer(model, {entry.instance, entry.master}, tradeGuard, model.workerScratch(worker));
        });
        retried += list.size();
        std::map<int, size_t> fresh;
        for (size_t position = 0; position < list.size(); ++position) {
          fresh[list[position]] = position;
          // a trial away from the trade also holds outside it
          const BuyerTrial& trial = trials[position];
          bool apart = std::none_of(trial.endpoints.begin(), trial.endpoints.end(),
                                    [&](int pin) { return moved.count(pin) > 0; });
          if (apart && trial.ok) {
            Buyer& entry = buyers[static_cast<size_t>(list[position])];
            BuyerTrial copy = trial;
            keepTrial(entry, copy);
            index(list[position]);
          }
        }

        // Rank by leakage per ps of useful gain: TNS gain where a scene is short by TNS, and the
        // least gain at the slowed endpoints where it is short by WNS, each capped at the shortfall.
        size_t best = buyers.size();
        std::tuple<double, double, int> bestKey{infinity, infinity, 0};
        for (size_t buyer = 0; buyer < buyers.size(); ++buyer) {
          const Buyer& entry = buyers[buyer];
          if (usedBuyer[buyer] || entry.instance == seller.instance || !unchanged(entry.instance) ||
              std::find(tried.begin(), tried.end(), buyer) != tried.end())
            continue;
          auto found = fresh.find(static_cast<int>(buyer));
          const BuyerTrial* trial = found != fresh.end() ? &trials[found->second] : nullptr;
          if (!trial && entry.stale)
            continue;
          bool ok = trial ? trial->ok : entry.ok;
          const std::vector<double>& gains = trial ? trial->gains : entry.gains;
          if (!ok)
            continue;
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
            for (int pin : shortEnds[scene]) {
              double gain = 0.0;
              if (trial) {
                auto change = trial->changes[scene].find(pin);
                if (change != trial->changes[scene].end())
                  gain = change->second;
              }
              least = std::min(least, gain);
            }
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
    markStale(movedEndpoints());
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
  }
  std::printf("recover: %zu buyer trials repeated in the state of a trade\n", retried);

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
