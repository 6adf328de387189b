// Pinning report
#include "chinook/commands.h"
#include "chinook/model.h"

#include <algorithm>
#include <cstdio>
#include <memory>
#include <set>

namespace chinook {

namespace {

// A passing walk counts only the setup paths into endpoints that pass at the start
double budgetOf(const SceneTiming& timing, int pin, int view, bool passing = false) {
  if (view == Late)
    return passing ? timing.passingSetupBudget(pin) : timing.setupBudget(pin);
  return timing.holdBudget(pin);
}

// Follow the tightest successor to an endpoint
int walkForward(const Design& design, const SceneTiming& timing, int pin, int view, bool passing) {
  int current = pin;
  for (size_t step = 0; step < design.pins.size(); ++step) {
    int best = -1;
    double bestBudget = infinity;
    auto consider = [&](int next) {
      if (timing.levelOf(next) <= timing.levelOf(current))
        return;
      double budget = budgetOf(timing, next, view, passing);
      if (budget < bestBudget) {
        bestBudget = budget;
        best = next;
      }
    };
    const Pin& info = design.pins[static_cast<size_t>(current)];
    if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].driver == current)
      for (int sink : design.nets[static_cast<size_t>(info.net)].sinks)
        consider(sink);
    for (int arc : timing.outArcs(current))
      consider(timing.arcList()[static_cast<size_t>(arc)].to);
    if (best < 0)
      return current;
    current = best;
  }
  return current;
}

// Follow the tightest predecessor to a startpoint
int walkBackward(const Design& design, const SceneTiming& timing, int pin, int view, bool passing) {
  int current = pin;
  for (size_t step = 0; step < design.pins.size(); ++step) {
    int source = timing.driverOf(current);
    if (source >= 0) {
      current = source;
      continue;
    }
    int best = -1;
    double bestBudget = infinity;
    for (int arc : timing.inArcs(current)) {
      const auto& entry = timing.arcList()[static_cast<size_t>(arc)];
      if (entry.edge != 0)
        return entry.from;
      double budget = budgetOf(timing, entry.from, view, passing);
      if (best < 0 || budget < bestBudget) {
        bestBudget = budget;
        best = entry.from;
      }
    }
    if (best < 0)
      return current;
    current = best;
  }
  return current;
}

struct Row {
  std::string kind = "rule";
  std::string scene = "-";
  std::string startpoint = "-";
  std::string endpoint = "-";
  std::string slack = "-";
  std::string target = "-";
  std::string rule = "-";
};

// Path from a startpoint through one pin (through) to an endpoint past another (pin), on passing
// endpoints alone where asked and the pin reaches one
Row describePath(const Model& model, size_t sceneIndex, int pin, int view, int through, bool passing = false) {
  const Design& design = model.design;
  const SceneTiming& timing = *model.scenes[sceneIndex];
  Row row;
  row.kind = view == Late ? "setup" : "hold";
  row.scene = design.scenes[sceneIndex].name;
  passing = passing && view == Late && std::isfinite(timing.passingSetupBudget(pin));
  int endpoint = walkForward(design, timing, pin, view, passing);
  int startpoint = walkBackward(design, timing, through >= 0 ? through : pin, view, passing);
  row.endpoint = design.pins[static_cast<size_t>(endpoint)].name;
  row.startpoint = design.pins[static_cast<size_t>(startpoint)].name;
  double slack = infinity;
  double target = infinity;
  for (size_t index = 0; index < timing.data.endpoints.size(); ++index) {
    const auto& record = timing.data.endpoints[index];
    if (record.pin != endpoint || (isLateCheck(record.check) ? Late : Early) != view)
      continue;
    slack = std::min(slack, timing.endpointSlack(static_cast<int>(index)));
    target = std::min(target, timing.targetSlack(static_cast<int>(index)));
  }
  if (std::isfinite(slack)) {
    row.slack = formatNumber(slack);
    row.target = formatNumber(target);
  }
  return row;
}

Row describeLimit(const Model& model, size_t sceneIndex, int pin, BlockKind kind, double margin) {
  const Design& design = model.design;
  const SceneTiming& timing = *model.scenes[sceneIndex];
  Row row;
  row.kind = kind == BlockKind::Slew ? "slew" : "cap";
  row.scene = design.scenes[sceneIndex].name;
  row.endpoint = design.pins[static_cast<size_t>(pin)].name;
  LimitKind wanted = kind == BlockKind::Slew ? LimitKind::Slew : LimitKind::Cap;
  double slack = infinity;
  double limitValue = missing;
  for (size_t index = 0; index < timing.data.limits.size(); ++index) {
    const auto& record = timing.data.limits[index];
    if (record.pin == pin && record.kind == wanted) {
      slack = std::min(slack, timing.limitSlack(static_cast<int>(index)));
      limitValue = record.limit;
    }
  }
  if (!present(limitValue))
    limitValue = kind == BlockKind::Slew ? timing.slewLimitOf(pin) : timing.capLimitOf(pin);
  if (std::isfinite(slack))
    row.slack = formatNumber(slack);
  if (present(limitValue))
    row.target = formatNumber(limitValue * margin / 100.0);
  return row;
}

// The scene and output pin with the least budget on an instance, in the setup view alone where asked
Row tightestPath(const Model& model, int instance, bool setupOnly = false) {
  const Design& design = model.design;
  double best = infinity;
  size_t bestScene = 0;
  int bestPin = -1;
  int bestView = Late;
  for (size_t sceneIndex = 0; sceneIndex < model.scenes.size(); ++sceneIndex)
    for (int pin : design.instances[static_cast<size_t>(instance)].pins) {
      if (!design.pins[static_cast<size_t>(pin)].output)
        continue;
      for (int view : {Late, Early}) {
        if (setupOnly && view != Late)
          continue;
        double budget = budgetOf(*model.scenes[sceneIndex], pin, view);
        if (budget < best) {
          best = budget;
          bestScene = sceneIndex;
          bestPin = pin;
          bestView = view;
        }
      }
    }
  if (bestPin < 0) {
    Row row;
    row.rule = "unconstrained";
    return row;
  }
  return describePath(model, bestScene, bestPin, bestView, bestPin);
}

// The blocking path or limit of one edit, or a row of kind rule without a rule where nothing blocks it
Row blockOf(Model& model, int instance, int master, const Guard& guard, int worker) {
  const Design& design = model.design;
  TrialResult worst;
  size_t worstScene = 0;
  for (size_t sceneIndex = 0; sceneIndex < model.scenes.size(); ++sceneIndex) {
    TrialResult result = model.scenes[sceneIndex]->evaluate({{instance, master}}, model.masters,
                                                            model.workerScratch(worker), guard, 0.1);
    if (!result.ok && result.margin < worst.margin) {
      worst = result;
      worstScene = sceneIndex;
    }
  }
  int output = -1;
  for (int pin : design.instances[static_cast<size_t>(instance)].pins)
    if (design.pins[static_cast<size_t>(pin)].output && output < 0)
      output = pin;
  // a register's own check is named by the path into it
  if (worst.pin >= 0 && design.pins[static_cast<size_t>(worst.pin)].instance == instance &&
      !design.pins[static_cast<size_t>(worst.pin)].output)
    output = worst.pin;
  // Follow a setup block under the trade rules to the passing endpoint behind it, because the
  // failing endpoints on the same pin are exempt and the tightest path would name one of them.
  if (worst.kind == BlockKind::Setup || worst.kind == BlockKind::Hold)
    return describePath(model, worstScene, worst.pin, worst.kind == BlockKind::Setup ? Late : Early, output,
                        guard.trade);
  if (worst.kind == BlockKind::Slew || worst.kind == BlockKind::Cap)
    return describeLimit(model, worstScene, worst.pin, worst.kind,
                         worst.kind == BlockKind::Slew ? guard.slewMargin : guard.capMargin);
  return Row();
}

// Scene limits that a seller of the reported state is judged against
struct SellerLimits {
  std::vector<double> tns, tnsLimit, wnsLimit;
};

// The first scene, in the export's order, whose figure lies within the tie of the lowest one
size_t lowestScene(const std::vector<double>& figures, const std::vector<char>& counted) {
  double lowest = infinity;
  for (size_t scene = 0; scene < figures.size(); ++scene)
    if (counted[scene])
      lowest = std::min(lowest, figures[scene]);
  for (size_t scene = 0; scene < figures.size(); ++scene)
    if (counted[scene] && figures[scene] <= lowest + sceneTie)
      return scene;
  return figures.size();
}

// A cell whose swap up is blocked only by failing endpoints, tried as a seller alone: a row of kind
// trade_wns or trade_tns, the block under the trade rules, or a row of kind trade_open where it would fit
Row sellerOf(Model& model, int instance, int master, const Guard& guard, const SellerLimits& limits, int worker) {
  const Design& design = model.design;
  Row blocked = blockOf(model, instance, master, guard, worker);
  if (blocked.kind != "rule")
    return blocked;

  size_t sceneCount = model.scenes.size();
  std::vector<TrialResult> results(sceneCount);
  for (size_t sceneIndex = 0; sceneIndex < sceneCount; ++sceneIndex)
    results[sceneIndex] = model.scenes[sceneIndex]->evaluate({{instance, master}}, model.masters,
                                                             model.workerScratch(worker), guard, 0.1);
  int output = -1;
  for (int pin : design.instances[static_cast<size_t>(instance)].pins)
    if (design.pins[static_cast<size_t>(pin)].output && output < 0)
      output = pin;

  // an endpoint slowed below the WNS limit plus the guard comes first
  std::vector<double> margins(sceneCount, infinity);
  std::vector<char> below(sceneCount, 0);
  for (size_t sceneIndex = 0; sceneIndex < sceneCount; ++sceneIndex) {
    const TrialResult& result = results[sceneIndex];
    margins[sceneIndex] = result.worstSlack - (limits.wnsLimit[sceneIndex] + guard.setup);
    below[sceneIndex] = result.worstPin >= 0 && margins[sceneIndex] < -sumRounding;
  }
  size_t worstScene = lowestScene(margins, below);
  if (worstScene < sceneCount) {
    const TrialResult& result = results[worstScene];
    Row row = describePath(model, worstScene, result.worstPin, Late, output);
    row.kind = "trade_wns";
    row.endpoint = design.pins[static_cast<size_t>(result.worstPin)].name;
    row.slack = formatNumber(result.worstSlack);
    row.target = formatNumber(limits.wnsLimit[worstScene] + guard.setup);
    return row;
  }

  // then the scene whose TNS falls furthest below its limit, else the one with the least room left
  std::vector<double> after(sceneCount), room(sceneCount);
  std::vector<char> lacking(sceneCount, 0), costs(sceneCount, 0);
  for (size_t sceneIndex = 0; sceneIndex < sceneCount; ++sceneIndex) {
    double cost = std::min(0.0, results[sceneIndex].tnsChange);
    after[sceneIndex] = limits.tns[sceneIndex] + tradeSafety * cost;
    room[sceneIndex] = after[sceneIndex] - limits.tnsLimit[sceneIndex];
    lacking[sceneIndex] = room[sceneIndex] < -sumRounding;
    costs[sceneIndex] = cost < 0.0;
  }
  Row row;
  worstScene = lowestScene(room, lacking);
  if (worstScene < sceneCount) {
    row.kind = "trade_tns";
  } else {
    row.kind = "trade_open";
    worstScene = lowestScene(room, costs);
    if (worstScene == sceneCount)
      worstScene = lowestScene(room, std::vector<char>(sceneCount, 1));
  }
  row.scene = design.scenes[worstScene].name;
  row.slack = formatNumber(after[worstScene]);
  row.target = formatNumber(limits.tnsLimit[worstScene]);
  return row;
}

} // namespace

void writePinning(Model& model, const std::string& path, const std::vector<std::string>& rules,
                  const PinningTrades& trades) {
  const Design& design = model.design;
  int threads = model.threads;
  Guard guard = model.swapGuard();
  guard.stopAtFailure = false;
  Guard structuralGuard = model.structuralGuard();
  structuralGuard.stopAtFailure = false;
  Guard tradeGuard = guard;
  tradeGuard.trade = true;

  // Limits of a seller: the recovery limits, the lower of the start and the mended state, for
  // either of which the reported state stands in where it is not given
  SellerLimits limits;
  for (size_t sceneIndex = 0; sceneIndex < model.scenes.size(); ++sceneIndex) {
    SceneFigures figures = setupFiguresOf(*model.scenes[sceneIndex]);
    double startTns = sceneIndex < trades.start.size() ? trades.start[sceneIndex].tns : figures.tns;
    double startWns = sceneIndex < trades.start.size() ? trades.start[sceneIndex].wns : figures.wns;
    double mendedTns = sceneIndex < trades.mended.size() ? trades.mended[sceneIndex].tns : figures.tns;
    double mendedWns = sceneIndex < trades.mended.size() ? trades.mended[sceneIndex].wns : figures.wns;
    limits.tns.push_back(figures.tns);
    limits.tnsLimit.push_back(std::min(startTns, mendedTns));
    limits.wnsLimit.push_back(std::min(startWns, mendedWns));
  }

  // pick the instances to report
  std::vector<int> listed;
  for (size_t index = 0; index < design.instances.size(); ++index) {
    const Instance& instance = design.instances[index];
    if (model.masters[index] < 0)
      continue;
    int flavor = design.masters[static_cast<size_t>(model.masters[index])].flavor;
    bool below = flavor >= 0 && flavor < design.leastLeakyFlavor();
    if (instance.kind == InstanceClass::Untouchable || instance.kind == InstanceClass::Buffer ||
        (instance.kind == InstanceClass::Free && below))
      listed.push_back(static_cast<int>(index));
  }

  // try each swap to find what pinned it
  std::vector<Row> rows(listed.size());
  parallelFor(listed.size(), threads, [&](size_t position, int worker) {
    int instance = listed[position];
    const Instance& info = design.instances[static_cast<size_t>(instance)];
    Row& row = rows[position];
    if (info.kind == InstanceClass::Untouchable) {
      row.rule = info.reason;
      return;
    }
    int master = model.masters[static_cast<size_t>(instance)];
    int flavor = design.masters[static_cast<size_t>(master)].flavor;
    bool below = flavor >= 0 && flavor < design.leastLeakyFlavor();

    // name what kept a buffer at the least leaky flavor: a rule, its removal's block, or its tightest path
    if (!below) {
      const std::string rule = static_cast<size_t>(instance) < rules.size() ? rules[static_cast<size_t>(instance)] : "";
      if (rule == "locked" || rule == "worst_cone") {
        row.rule = rule;
        return;
      }
      RemovalNets nets;
      if (info.kind == InstanceClass::Buffer && removableNets(design, info, nets)) {
        row = blockOf(model, instance, removedMaster, structuralGuard, worker);
        if (row.kind != "rule")
          return;
      }
      if (!rule.empty()) {
        row = Row();
        row.rule = rule;
        return;
      }
      row = tightestPath(model, instance);
      return;
    }

    // a buyer is named by its trade, whatever its swap up would meet
    if (static_cast<size_t>(instance) < trades.buyerStep.size() && !trades.buyerStep[static_cast<size_t>(instance)].empty()) {
      row = tightestPath(model, instance, true);
      row.kind = "trade_buyer";
      row.rule = trades.buyerStep[static_cast<size_t>(instance)];
      return;
    }

    int target = design.flavorNeighbor(master, +1);
    if (target < 0) {
      row.rule = "no_swap_master";
      return;
    }
    row = blockOf(model, instance, target, guard, worker);
    if (row.kind == "setup") {
      Row seller = sellerOf(model, instance, target, tradeGuard, limits, worker);
      if (seller.kind == "trade_open") {
        bool undone = static_cast<size_t>(instance) < trades.undone.size() && trades.undone[static_cast<size_t>(instance)];
        seller.rule = undone ? "undone" : trades.stopped.empty() ? "-" : trades.stopped;
      }
      if (seller.kind != "rule")
        row = seller;
    }
    if (row.kind == "rule")
      row = tightestPath(model, instance);
  });

  TableWriter writer("pinning", "report",
                     {"instance", "master", "flavor", "kind", "scene", "startpoint", "endpoint", "slack", "target", "rule"});
  for (size_t position = 0; position < listed.size(); ++position) {
    int instance = listed[position];
    int master = model.masters[static_cast<size_t>(instance)];
    int flavor = design.masters[static_cast<size_t>(master)].flavor;
    const Row& row = rows[position];
    writer.add({design.instances[static_cast<size_t>(instance)].name, design.masters[static_cast<size_t>(master)].name,
                flavor >= 0 ? design.flavors[static_cast<size_t>(flavor)] : "-", row.kind, row.scene,
                row.startpoint, row.endpoint, row.slack, row.target, row.rule});
  }
  writer.save(path);
  std::printf("pinning: %zu instances reported\n", listed.size());
}

int runPinning(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  const std::set<std::string> stops = {"round_limit", "small_round", "no_kept_swap", "bar_broken"};
  if (options.has("stopped") && !stops.count(options.text("stopped")))
    throw InputError("command line", "--stopped", "unknown rule '" + options.text("stopped") +
                     "' (round_limit, small_round, no_kept_swap or bar_broken)");
  Design design = readExport(options.text("export"), threads);
  Model model(design, nullptr, threads);
  std::vector<Change> changes;
  if (options.has("changes")) {
    std::string path = options.text("changes");
    changes = readChanges(path);
    model.applyChanges(changes, path, true);
  }

  // take the rules that kept buffers from the start, where the structural plan made them
  std::unique_ptr<Design> start;
  std::unique_ptr<Model> startModel;
  if (options.has("start")) {
    start = std::make_unique<Design>(readExport(options.text("start"), threads, false));
    adoptLibrary(*start, design);
    startModel = std::make_unique<Model>(*start, nullptr, threads);
  }
  const Design& reference = start ? *start : design;
  RemovalSet removed;
  size_t line = 2;
  for (const auto& change : changes) {
    ++line;
    if (change.edit != "remove")
      continue;
    int instance = reference.findInstance(change.instance);
    RemovalNets nets;
    if (instance < 0)
      throw InputError(options.text("changes"), "line " + std::to_string(line),
                       "removed buffer '" + change.instance + "' is not in " + reference.folder + " (give --start)");
    if (removableNets(reference, reference.instances[static_cast<size_t>(instance)], nets))
      removed.add(nets);
  }
  std::vector<std::string> referenceRules = keptRules(reference, worstConeInstances(startModel ? *startModel : model), removed);
  std::vector<std::string> rules(design.instances.size());
  for (size_t index = 0; index < reference.instances.size(); ++index) {
    if (referenceRules[index].empty())
      continue;
    int instance = design.findInstance(reference.instances[index].name);
    if (instance >= 0)
      rules[static_cast<size_t>(instance)] = referenceRules[index];
  }
  // Buyers from the change list: a trade is its seller's line and the buyer lines right before it,
  // and a buyer whose seller was undone later is unsold
  PinningTrades trades;
  trades.buyerStep.assign(design.instances.size(), "");
  trades.undone.assign(design.instances.size(), 0);
  std::vector<int> sellerLine(changes.size(), -1);
  std::vector<int> lastLine(design.instances.size(), -1);
  std::vector<size_t> pending;
  for (size_t position = 0; position < changes.size(); ++position) {
    const Change& change = changes[position];
    int instance = design.findInstance(change.instance);
    if (instance >= 0 && change.edit == "swap")
      lastLine[static_cast<size_t>(instance)] = static_cast<int>(position);
    const std::string suffix = ".trade";
    bool traded = change.edit == "swap" && change.step.size() > suffix.size() &&
                  change.step.compare(change.step.size() - suffix.size(), suffix.size(), suffix) == 0;
    int oldMaster = design.findMaster(change.oldMaster);
    int newMaster = design.findMaster(change.newMaster);
    if (!traded || oldMaster < 0 || newMaster < 0) {
      pending.clear();
      continue;
    }
    if (model.leakageOf(newMaster) > model.leakageOf(oldMaster)) {
      pending.push_back(position);
      continue;
    }
    for (size_t buyer : pending)
      sellerLine[buyer] = static_cast<int>(position);
    pending.clear();
  }
  for (size_t index = 0; index < design.instances.size(); ++index) {
    int position = lastLine[index];
    if (position < 0)
      continue;
    const Change& change = changes[static_cast<size_t>(position)];
    trades.undone[index] = change.step == "undo";
    int oldMaster = design.findMaster(change.oldMaster);
    int newMaster = design.findMaster(change.newMaster);
    bool traded = change.step.size() > 6 && change.step.compare(change.step.size() - 6, 6, ".trade") == 0;
    if (!traded || oldMaster < 0 || newMaster < 0 || model.leakageOf(newMaster) <= model.leakageOf(oldMaster))
      continue;
    trades.buyerStep[index] = change.step;
    int seller = sellerLine[static_cast<size_t>(position)];
    if (seller < 0)
      continue;
    int sellerInstance = design.findInstance(changes[static_cast<size_t>(seller)].instance);
    int sellerLast = sellerInstance >= 0 ? lastLine[static_cast<size_t>(sellerInstance)] : -1;
    if (sellerLast > seller && changes[static_cast<size_t>(sellerLast)].step == "undo")
      trades.buyerStep[index] += ".unsold";
  }
  if (start)
    for (const auto& scene : design.scenes)
      trades.start.push_back(referenceOf(*start, scene.name));
  if (options.has("mended")) {
    Design mended = readExport(options.text("mended"), threads, false);
    for (const auto& scene : design.scenes)
      trades.mended.push_back(referenceOf(mended, scene.name));
  }
  trades.stopped = options.text("stopped", "");
  startModel.reset();
  start.reset();

  writePinning(model, options.text("out"), rules, trades);
  return ExitPass;
}

} // namespace chinook
