// Delta timing of one scene
#include "chinook/timing.h"

#include <algorithm>
#include <cmath>
#include <unordered_map>

namespace chinook {

namespace {

constexpr double tiny = 1e-6;

double sanitize(double value) { return present(value) ? value : 0.0; }

// Input arrival that launches output transition of an arc in a view
double inputArrival(const double* input, int view, int transition, Sense sense, int edge) {
  if (edge == 1)
    return input[view * 2 + Rise];
  if (edge == 2)
    return input[view * 2 + Fall];
  switch (sense) {
  case Sense::Positive:
    return input[view * 2 + transition];
  case Sense::Negative:
    return input[view * 2 + 1 - transition];
  default: {
    double rise = input[view * 2 + Rise];
    double fall = input[view * 2 + Fall];
    if (!present(rise))
      return fall;
    if (!present(fall))
      return rise;
    return view == Late ? std::max(rise, fall) : std::min(rise, fall);
  }
  }
}

} // namespace

void TrialResult::merge(const TrialResult& other) {
  ok = ok && other.ok;
  use = std::max(use, other.use);
  gain = std::max(gain, other.gain);
  holdGain = std::max(holdGain, other.holdGain);
  reached += other.reached;
  tnsChange += other.tnsChange;
  if (other.worstSlack < worstSlack) {
    worstSlack = other.worstSlack;
    worstPin = other.worstPin;
  }
  if (other.margin < margin) {
    margin = other.margin;
    kind = other.kind;
    pin = other.pin;
  }
}

void Scratch::prepare(size_t pins, size_t instances, size_t nets) {
  if (stamp.size() == pins && masterStamp.size() == instances && netStamp.size() == nets)
    return;
  epoch = 0;
  stamp.assign(pins, 0);
  queued.assign(pins, 0);
  masterStamp.assign(instances, 0);
  master.assign(instances, -1);
  arrival.assign(pins * 4, 0.0);
  slew.assign(pins * 2, 0.0);
  load.assign(pins, 0.0);
  holdLoad.assign(pins, 0.0);
  shift.assign(pins * 4, 0.0);
  netStamp.assign(nets, 0);
  mergedLoad.assign(nets, 0.0);
  charge.assign(pins, 0.0);
  leafStamp.assign(nets, 0);
  leafChange.assign(nets, 0.0);
}

SceneTiming::SceneTiming(const Design& design, size_t scene, const Design* start)
    : design(design), scene(scene), corner(design.scenes[scene].cornerIndex),
      data(design.sceneData[scene]), pinCount(design.pins.size()) {
  derate[Late] = data.cellDerate[Late];
  derate[Early] = data.cellDerate[Early];

  // copy the exported values
  baseArrival.assign(pinCount * 4, missing);
  baseSlew.assign(pinCount * 2, missing);
  baseLoad.assign(pinCount, missing);
  for (size_t pin = 0; pin < pinCount; ++pin) {
    for (size_t index = 0; index < 4; ++index)
      baseArrival[pin * 4 + index] = data.arrival[index][pin];
    baseSlew[pin * 2 + Rise] = data.slew[Rise][pin];
    baseSlew[pin * 2 + Fall] = data.slew[Fall][pin];
    baseLoad[pin] = data.load[pin];
  }

  // estimate loads that the export left out
  for (const auto& net : design.nets) {
    if (net.driver < 0 || present(baseLoad[static_cast<size_t>(net.driver)]))
      continue;
    double total = net.wireCap;
    for (int sink : net.sinks) {
      const Pin& pin = design.pins[static_cast<size_t>(sink)];
      if (pin.instance >= 0)
        total += design.pinCap(design.instances[static_cast<size_t>(pin.instance)].master, pin.libraryPin, corner);
      else
        total += pin.cap;
    }
    baseLoad[static_cast<size_t>(net.driver)] = total;
  }

  arrival = baseArrival;
  slew = baseSlew;
  propagatedArrival = baseArrival;
  propagatedSlew = baseSlew;
  load = baseLoad;
  holdLoad = baseLoad;
  committedMaster.resize(design.instances.size());
  for (size_t index = 0; index < design.instances.size(); ++index)
    committedMaster[index] = design.instances[index].master;
  shift.assign(pinCount * 4, 0.0);

  // take limits from the limits table, else from the timing table
  slewLimit = data.maxSlew;
  capLimit = data.maxCap;
  for (const auto& limit : data.limits) {
    size_t pin = static_cast<size_t>(limit.pin);
    if (limit.kind == LimitKind::Slew)
      slewLimit[pin] = present(slewLimit[pin]) ? std::min(slewLimit[pin], limit.limit) : limit.limit;
    else if (limit.kind == LimitKind::Cap)
      capLimit[pin] = present(capLimit[pin]) ? std::min(capLimit[pin], limit.limit) : limit.limit;
  }

  buildGraph();
  computeTargets(start);
  buildLeaves();
}

int SceneTiming::masterNow(int pin) const {
  int owner = design.pins[static_cast<size_t>(pin)].instance;
  return owner >= 0 ? committedMaster[static_cast<size_t>(owner)] : -1;
}

double SceneTiming::limitFor(int pin, int master, bool cap) const {
  double exported = cap ? capLimit[static_cast<size_t>(pin)] : slewLimit[static_cast<size_t>(pin)];
  const Pin& info = design.pins[static_cast<size_t>(pin)];
  if (info.instance < 0 || master < 0)
    return exported;
  int baseMaster = design.instances[static_cast<size_t>(info.instance)].master;
  if (master == baseMaster)
    return exported;
  const LibertyCell* oldCell = design.cellOf(baseMaster, corner);
  const LibertyCell* newCell = design.cellOf(master, corner);
  const LibertyPin* oldPin = oldCell ? oldCell->findPin(info.libraryPin) : nullptr;
  const LibertyPin* newPin = newCell ? newCell->findPin(info.libraryPin) : nullptr;
  double oldLimit = oldPin ? (cap ? oldPin->maxCapacitance : oldPin->maxTransition) : -1.0;
  double newLimit = newPin ? (cap ? newPin->maxCapacitance : newPin->maxTransition) : -1.0;
  if (newLimit <= 0.0)
    return exported;
  if (!present(exported) || (oldLimit > 0.0 && std::abs(exported - oldLimit) < 1e-6))
    return newLimit;
  return std::min(exported, newLimit);
}

int SceneTiming::inputPinOf(int instance) const {
  for (int pin : design.instances[static_cast<size_t>(instance)].pins)
    if (!design.pins[static_cast<size_t>(pin)].output)
      return pin;
  return -1;
}

void SceneTiming::tables(const LibertyCell* cell, const Arc& arc, const double* inputSlew,
                         double outputLoad, double* result, bool& found) const {
  found = false;
  result[0] = result[1] = result[4] = result[5] = -infinity;
  result[2] = result[3] = infinity;
  if (cell) {
    int from = design.pins[static_cast<size_t>(arc.from)].libraryPin;
    int to = design.pins[static_cast<size_t>(arc.to)].libraryPin;
    double slewRise = sanitize(inputSlew[Rise]);
    double slewFall = sanitize(inputSlew[Fall]);
    double loadValue = sanitize(outputLoad);

    // Match the exported arc's sense where the library splits one pin pair by sense (XOR). The
    // unconditional non-unate groups count too, because some flavors have them and others not.
    // An arc exported as non-unate takes every group, because the R flavor of HAxp5 adds
    // non-unate groups that the L and SL flavors lack, and those alone understate the slew.
    auto timingArc = [&](const LibertyArc& libraryArc) {
      return libraryArc.from == from && libraryArc.to == to &&
             (libraryArc.kind == ArcKind::Combinational || libraryArc.kind == ArcKind::RisingEdge ||
              libraryArc.kind == ArcKind::FallingEdge);
    };
    bool senseSplit = false;
    for (const auto& libraryArc : cell->arcs)
      senseSplit = senseSplit || (arc.sense != Sense::NonUnate && timingArc(libraryArc) && libraryArc.sense == arc.sense);
    for (const auto& libraryArc : cell->arcs) {
      if (!timingArc(libraryArc) ||
          (senseSplit && libraryArc.sense != arc.sense && libraryArc.sense != Sense::NonUnate))
        continue;
      for (int transition : {Rise, Fall}) {
        const LookupTable& delayTable = transition == Rise ? libraryArc.cellRise : libraryArc.cellFall;
        const LookupTable& slewTable = transition == Rise ? libraryArc.riseTransition : libraryArc.fallTransition;
        if (delayTable.empty())
          continue;
        double inputValue;
        if (libraryArc.kind == ArcKind::RisingEdge)
          inputValue = slewRise;
        else if (libraryArc.kind == ArcKind::FallingEdge)
          inputValue = slewFall;
        else if (libraryArc.sense == Sense::Positive)
          inputValue = transition == Rise ? slewRise : slewFall;
        else if (libraryArc.sense == Sense::Negative)
          inputValue = transition == Rise ? slewFall : slewRise;
        else
          inputValue = std::max(slewRise, slewFall);
        double delay = delayTable.lookup(inputValue, loadValue);
        result[transition] = std::max(result[transition], delay);
        result[2 + transition] = std::min(result[2 + transition], delay);
        if (!slewTable.empty())
          result[4 + transition] = std::max(result[4 + transition], slewTable.lookup(inputValue, loadValue));
        found = true;
      }
    }
  }
  for (int index = 0; index < 6; ++index)
    if (!std::isfinite(result[index]))
      result[index] = 0.0;
}

void SceneTiming::constraintShift(const LibertyCell* cell, const LibertyCell* baseCell, int pin,
                                  int clockPin, const double* pinSlew, const double* clockSlew,
                                  double* result) const {
  // setup and hold times now, less those of the exported master at the exported slews
  auto constraint = [&](const LibertyCell* which, ArcKind kind, int transition, const double* dataSlew,
                        const double* relatedSlew) {
    double worst = -infinity;
    if (!which)
      return 0.0;
    int to = design.pins[static_cast<size_t>(pin)].libraryPin;
    int from = design.pins[static_cast<size_t>(clockPin)].libraryPin;
    double clock = std::max(sanitize(relatedSlew[Rise]), sanitize(relatedSlew[Fall]));
    for (const auto& arc : which->arcs) {
      if (arc.kind != kind || arc.to != to || arc.from != from)
        continue;
      const LookupTable& table = transition == Rise ? arc.riseConstraint : arc.fallConstraint;
      if (!table.empty())
        worst = std::max(worst, table.lookup(sanitize(dataSlew[transition]), 0.0, clock));
    }
    return std::isfinite(worst) ? worst : 0.0;
  };
  const double* basePin = &baseSlew[static_cast<size_t>(pin) * 2];
  const double* baseClock = &baseSlew[static_cast<size_t>(clockPin) * 2];
  for (int transition : {Rise, Fall}) {
    result[Late * 2 + transition] = -(constraint(cell, ArcKind::Setup, transition, pinSlew, clockSlew) -
                                      constraint(baseCell, ArcKind::Setup, transition, basePin, baseClock));
    result[Early * 2 + transition] = constraint(cell, ArcKind::Hold, transition, pinSlew, clockSlew) -
                                     constraint(baseCell, ArcKind::Hold, transition, basePin, baseClock);
  }
}

void SceneTiming::buildGraph() {
  driver.assign(pinCount, -1);
  for (const auto& net : design.nets)
    for (int sink : net.sinks)
      driver[static_cast<size_t>(sink)] = net.driver;

  // find data pins with setup or hold checks, and their clock pins
  constraintClock.assign(pinCount, -1);
  for (const auto& instance : design.instances) {
    const LibertyCell* cell = design.cellOf(instance.master, corner);
    if (!cell)
      continue;
    for (const auto& libraryArc : cell->arcs) {
      if (libraryArc.kind != ArcKind::Setup && libraryArc.kind != ArcKind::Hold)
        continue;
      int dataPin = -1, clockPin = -1;
      for (int pin : instance.pins) {
        int name = design.pins[static_cast<size_t>(pin)].libraryPin;
        if (name == libraryArc.to)
          dataPin = pin;
        if (name == libraryArc.from)
          clockPin = pin;
      }
      if (dataPin >= 0 && clockPin >= 0)
        constraintClock[static_cast<size_t>(dataPin)] = clockPin;
    }
  }

  arcs.reserve(data.arcs.size());
  for (const auto& record : data.arcs) {
    Arc arc;
    arc.instance = record.instance;
    arc.from = record.from;
    arc.to = record.to;
    arc.sense = record.sense;
    for (int index = 0; index < 4; ++index)
      arc.delay[index] = record.delay[index];
    const LibertyCell* cell = design.cellOf(design.instances[static_cast<size_t>(arc.instance)].master, corner);
    if (cell) {
      int from = design.pins[static_cast<size_t>(arc.from)].libraryPin;
      int to = design.pins[static_cast<size_t>(arc.to)].libraryPin;
      for (const auto& libraryArc : cell->arcs)
        if (libraryArc.from == from && libraryArc.to == to) {
          if (libraryArc.kind == ArcKind::RisingEdge)
            arc.edge = 1;
          else if (libraryArc.kind == ArcKind::FallingEdge)
            arc.edge = 2;
        }
    }
    tables(cell, arc, &baseSlew[static_cast<size_t>(arc.from) * 2], baseLoad[static_cast<size_t>(arc.to)],
           arc.table, arc.matched);
    findEffectiveLoads(arc, cell);
    arcs.push_back(arc);
  }

  // index arcs by their pins
  inStart.assign(pinCount + 1, 0);
  outStart.assign(pinCount + 1, 0);
  for (const auto& arc : arcs) {
    ++inStart[static_cast<size_t>(arc.to) + 1];
    ++outStart[static_cast<size_t>(arc.from) + 1];
  }
  for (size_t pin = 0; pin < pinCount; ++pin) {
    inStart[pin + 1] += inStart[pin];
    outStart[pin + 1] += outStart[pin];
  }
  inIndex.assign(arcs.size(), 0);
  outIndex.assign(arcs.size(), 0);
  std::vector<int> inFill(inStart.begin(), inStart.end() - 1);
  std::vector<int> outFill(outStart.begin(), outStart.end() - 1);
  for (size_t index = 0; index < arcs.size(); ++index) {
    inIndex[static_cast<size_t>(inFill[static_cast<size_t>(arcs[index].to)]++)] = static_cast<int>(index);
    outIndex[static_cast<size_t>(outFill[static_cast<size_t>(arcs[index].from)]++)] = static_cast<int>(index);
  }

  computeLevels();
  findCredits();
  computeEffectiveDelays();

  // Anchor every recomputed arrival and slew to the exported value. Only the difference between
  // two table lookups is added, so the model's own error against the timer cancels.
  anchorArrival.assign(pinCount * 4, missing);
  anchorSlew.assign(pinCount * 2, missing);
  for (size_t pin = 0; pin < pinCount; ++pin) {
    if (inStart[pin] == inStart[pin + 1])
      continue;
    double best[4] = {-infinity, -infinity, infinity, infinity};
    double worstSlew[2] = {-infinity, -infinity};
    for (int position = inStart[pin]; position < inStart[pin + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
      const double* input = &baseArrival[static_cast<size_t>(arc.from) * 4];
      for (int view : {Late, Early})
        for (int transition : {Rise, Fall}) {
          double value = inputArrival(input, view, transition, arc.sense, arc.edge) +
                         arc.effective[view * 2 + transition];
          if (!present(value))
            continue;
          double& slot = best[view * 2 + transition];
          slot = view == Late ? std::max(slot, value) : std::min(slot, value);
        }
      if (arc.matched)
        for (int transition : {Rise, Fall})
          worstSlew[transition] = std::max(worstSlew[transition], arc.table[4 + transition]);
    }
    for (int index = 0; index < 4; ++index)
      if (std::isfinite(best[index]))
        anchorArrival[pin * 4 + static_cast<size_t>(index)] = best[index];
    for (int transition : {Rise, Fall})
      if (std::isfinite(worstSlew[transition]))
        anchorSlew[pin * 2 + static_cast<size_t>(transition)] = worstSlew[transition];
  }
}

// Solve the old master's early table for the exported early delay at the exported input slew.
// The table rises with load, so a bisection between no load and the total load finds it.
void SceneTiming::findEffectiveLoads(Arc& arc, const LibertyCell* cell) const {
  double total = baseLoad[static_cast<size_t>(arc.to)];
  if (!arc.matched || !cell || !present(total) || derate[Early] <= 0.0)
    return;
  const double* inputSlew = &baseSlew[static_cast<size_t>(arc.from) * 2];
  for (int transition : {Rise, Fall}) {
    double exported = arc.delay[Early * 2 + transition];
    if (!present(exported))
      continue;
    double goal = exported / derate[Early];
    auto delayAt = [&](double load) {
      double values[6];
      bool found = false;
      tables(cell, arc, inputSlew, load, values, found);
      return found ? values[2 + transition] : missing;
    };
    double high = delayAt(total);
    double low = delayAt(0.0);
    if (!present(high) || !present(low) || !std::isfinite(high) || !std::isfinite(low))
      continue;
    double lowLoad = 0.0, highLoad = total;
    if (goal >= high) {
      lowLoad = total;
    } else if (goal > low) {
      for (int step = 0; step < 24; ++step) {
        double middle = 0.5 * (lowLoad + highLoad);
        if (delayAt(middle) < goal)
          lowLoad = middle;
        else
          highLoad = middle;
      }
    }
    arc.effectiveLoad[transition] = lowLoad;
    arc.effectiveTable[transition] = delayAt(lowLoad);
  }
}

// The smallest CRPR credit that a path through each pin can get: the credit at the common clock pin
// of every register that launches into the pin or captures from it.
void SceneTiming::findCredits() {
  // trace register clock pins back to their clock source
  std::vector<int> parent(pinCount, -2);
  auto upstream = [&](int pin) {
    size_t index = static_cast<size_t>(pin);
    if (driver[index] >= 0)
      return driver[index];
    int best = -1;
    double latest = -infinity;
    for (int position = inStart[index]; position < inStart[index + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
      for (int input : {Rise, Fall})
        for (int output : {Rise, Fall}) {
          double value = baseArrival[static_cast<size_t>(arc.from) * 4 + static_cast<size_t>(Late * 2 + input)] +
                         arc.delay[Late * 2 + output];
          if (present(value) && std::isfinite(value) && value > latest) {
            latest = value;
            best = arc.from;
          }
        }
    }
    return best;
  };
  std::vector<int> tracing(pinCount, -1);
  int traceIndex = 0;
  auto trace = [&](int clockPin) {
    ++traceIndex;
    int current = clockPin;
    while (current >= 0 && parent[static_cast<size_t>(current)] == -2) {
      tracing[static_cast<size_t>(current)] = traceIndex;
      int next = upstream(current);

      // End the trace at a loop in the clock network, so that its pin counts as a source.
      if (next >= 0 && tracing[static_cast<size_t>(next)] == traceIndex)
        next = -1;
      parent[static_cast<size_t>(current)] = next;
      current = next;
    }
  };
  for (size_t pin = 0; pin < pinCount; ++pin)
    trace(constraintClock[pin]);
  for (const auto& arc : arcs)
    if (arc.edge != 0)
      trace(arc.from);
  std::vector<int> depth(pinCount, -1);
  auto depthOf = [&](int node) {
    std::vector<int> chain;
    int current = node;
    while (current >= 0 && depth[static_cast<size_t>(current)] < 0) {
      chain.push_back(current);
      current = parent[static_cast<size_t>(current)];
    }
    int base = current >= 0 ? depth[static_cast<size_t>(current)] : -1;
    for (auto step = chain.rbegin(); step != chain.rend(); ++step)
      depth[static_cast<size_t>(*step)] = ++base;
    return depth[static_cast<size_t>(node)];
  };

  // Merge register sets as their common clock pin: none (-1), a port or another clock source, for
  // which no credit is given (-3), or the pin.
  const int none = -1, noCredit = -3;
  auto merge = [&](int left, int right) {
    if (left == none || left == right)
      return right;
    if (right == none)
      return left;
    if (left == noCredit || right == noCredit)
      return noCredit;
    int leftDepth = depthOf(left), rightDepth = depthOf(right);
    while (leftDepth > rightDepth) {
      left = parent[static_cast<size_t>(left)];
      --leftDepth;
    }
    while (rightDepth > leftDepth) {
      right = parent[static_cast<size_t>(right)];
      --rightDepth;
    }
    while (left >= 0 && right >= 0 && left != right) {
      left = parent[static_cast<size_t>(left)];
      right = parent[static_cast<size_t>(right)];
    }
    return left >= 0 && left == right ? left : noCredit;
  };

  // collect launching registers forward and capturing registers backward
  std::vector<int> order(pinCount);
  for (size_t pin = 0; pin < pinCount; ++pin)
    order[pin] = static_cast<int>(pin);
  std::sort(order.begin(), order.end(), [this](int left, int right) {
    return level[static_cast<size_t>(left)] < level[static_cast<size_t>(right)];
  });
  auto clockNet = [&](size_t pin) {
    int net = design.pins[pin].net;
    return net >= 0 && design.nets[static_cast<size_t>(net)].clock;
  };
  std::vector<int> launch(pinCount, none);
  for (int pinValue : order) {
    size_t pin = static_cast<size_t>(pinValue);
    if (clockNet(pin))
      continue;
    int& own = launch[pin];
    if (driver[pin] >= 0)
      own = merge(own, launch[static_cast<size_t>(driver[pin])]);
    else if (design.pins[pin].instance < 0)
      own = noCredit;
    for (int position = inStart[pin]; position < inStart[pin + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
      own = merge(own, arc.edge != 0 ? arc.from : launch[static_cast<size_t>(arc.from)]);
    }
  }
  std::vector<int> capture(pinCount, none);
  for (const auto& endpoint : data.endpoints) {
    size_t pin = static_cast<size_t>(endpoint.pin);
    capture[pin] = merge(capture[pin], constraintClock[pin] >= 0 ? constraintClock[pin] : noCredit);
  }
  for (auto step = order.rbegin(); step != order.rend(); ++step) {
    size_t pin = static_cast<size_t>(*step);
    if (clockNet(pin))
      continue;
    int& own = capture[pin];
    for (int position = outStart[pin]; position < outStart[pin + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(outIndex[static_cast<size_t>(position)])];
      if (arc.edge == 0)
        own = merge(own, capture[static_cast<size_t>(arc.to)]);
    }
    const Pin& info = design.pins[pin];
    if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].driver == *step)
      for (int sink : design.nets[static_cast<size_t>(info.net)].sinks)
        own = merge(own, capture[static_cast<size_t>(sink)]);
  }

  // credit at the common pin, the smaller of rise and fall
  auto creditAt = [&](int node) {
    double value = infinity;
    if (node < 0)
      return 0.0;
    for (int transition : {Rise, Fall}) {
      double late = baseArrival[static_cast<size_t>(node) * 4 + static_cast<size_t>(Late * 2 + transition)];
      double early = baseArrival[static_cast<size_t>(node) * 4 + static_cast<size_t>(Early * 2 + transition)];
      if (present(late) && present(early))
        value = std::min(value, std::max(0.0, late - early));
    }
    return std::isfinite(value) ? value : 0.0;
  };

  pinCredit.assign(pinCount, 0.0);
  for (size_t pin = 0; pin < pinCount; ++pin)
    pinCredit[pin] = creditAt(merge(launch[pin], capture[pin]));
}

double SceneTiming::baseSlack(size_t pin, size_t slot) const {
  double required = data.required[slot][pin];
  double arrivalValue = baseArrival[pin * 4 + slot];
  if (!present(required) || !present(arrivalValue))
    return missing;
  return slot < 2 ? required - arrivalValue : arrivalValue - required;
}

// A pin's exported arrival is the latest over all its clocks and exceptions, while its slack is
// the worst, and the two often come from different paths (a crossing under set_max_delay
// -ignore_clock_latency beside a same-clock path, a false hold path, a CRPR credit). Picking the
// input by arrival hides every change on the worst-slack path, so each arc is placed by the slack
// of its input instead and lands below the exported arrival by its extra slack. OpenSTA can give a
// side input the CRPR credit of the path it joins, so an input's slack is taken no higher than its
// slack without credit plus the smallest credit of its own paths.
void SceneTiming::computeEffectiveDelays() {
  auto slackAtInput = [this](const Arc& arc, int view, int transition) {
    size_t from = static_cast<size_t>(arc.from);
    auto at = [&](int edge) {
      size_t slot = static_cast<size_t>(view * 2 + edge);
      double slack = baseSlack(from, slot);
      double uncredited = data.uncredited[slot][from];
      return present(slack) && present(uncredited) ? std::min(slack, uncredited + pinCredit[from]) : slack;
    };
    if (arc.edge == 1)
      return at(Rise);
    if (arc.edge == 2)
      return at(Fall);
    if (arc.sense == Sense::Positive)
      return at(transition);
    if (arc.sense == Sense::Negative)
      return at(1 - transition);
    double rise = at(Rise);
    double fall = at(Fall);
    if (!present(rise))
      return fall;
    if (!present(fall))
      return rise;
    return std::min(rise, fall);
  };

  for (size_t pin = 0; pin < pinCount; ++pin) {
    for (int view : {Late, Early})
      for (int transition : {Rise, Fall}) {
        size_t slot = static_cast<size_t>(view * 2 + transition);
        double outputSlack = baseSlack(pin, slot);
        double outputArrival = baseArrival[pin * 4 + slot];

        // keep OpenSTA's delays where no input carries a constrained path
        bool constrained = false;
        for (int position = inStart[pin]; position < inStart[pin + 1] && present(outputSlack); ++position) {
          const Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
          double input = inputArrival(&baseArrival[static_cast<size_t>(arc.from) * 4], view, transition, arc.sense, arc.edge);
          constrained = constrained || (present(input) && present(slackAtInput(arc, view, transition)));
        }

        for (int position = inStart[pin]; position < inStart[pin + 1]; ++position) {
          Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
          arc.effective[slot] = arc.delay[slot];
          if (!constrained)
            continue;
          double input = inputArrival(&baseArrival[static_cast<size_t>(arc.from) * 4], view, transition, arc.sense, arc.edge);
          double slack = slackAtInput(arc, view, transition);
          if (!present(input) || !present(slack)) {
            arc.effective[slot] = missing;
            continue;
          }
          double extra = std::max(slack, outputSlack) - outputSlack;
          arc.effective[slot] = view == Late ? outputArrival - input - extra : outputArrival - input + extra;
        }
      }
  }
}

void SceneTiming::computeLevels() {
  std::vector<int> indegree(pinCount, 0);
  for (const auto& arc : arcs)
    ++indegree[static_cast<size_t>(arc.to)];
  for (size_t pin = 0; pin < pinCount; ++pin)
    if (driver[pin] >= 0)
      ++indegree[pin];
  level.assign(pinCount, 0);
  std::vector<char> done(pinCount, 0);
  std::vector<int> ready;
  for (size_t pin = 0; pin < pinCount; ++pin)
    if (indegree[pin] == 0)
      ready.push_back(static_cast<int>(pin));
  size_t processed = 0;
  size_t scan = 0;
  while (processed < pinCount) {
    if (ready.empty()) {
      // break a loop at the first pin left
      while (done[scan])
        ++scan;
      indegree[scan] = 0;
      ready.push_back(static_cast<int>(scan));
    }
    int pin = ready.back();
    ready.pop_back();
    if (done[static_cast<size_t>(pin)])
      continue;
    done[static_cast<size_t>(pin)] = 1;
    ++processed;
    auto visit = [&](int next) {
      size_t index = static_cast<size_t>(next);
      if (done[index])
        return;
      level[index] = std::max(level[index], level[static_cast<size_t>(pin)] + 1);
      if (--indegree[index] == 0)
        ready.push_back(next);
    };
    for (int position = outStart[static_cast<size_t>(pin)]; position < outStart[static_cast<size_t>(pin) + 1]; ++position)
      visit(arcs[static_cast<size_t>(outIndex[static_cast<size_t>(position)])].to);
    const Pin& info = design.pins[static_cast<size_t>(pin)];
    if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].driver == pin)
      for (int sink : design.nets[static_cast<size_t>(info.net)].sinks)
        visit(sink);
  }
}

void SceneTiming::computeTargets(const Design* start) {
  // set the target slack of every endpoint record
  std::unordered_map<std::string, double> startSlack[2];
  const Design* reference = start ? start : &design;
  const SceneData* referenceData = nullptr;
  for (size_t index = 0; index < reference->scenes.size(); ++index)
    if (reference->scenes[index].name == design.scenes[scene].name)
      referenceData = &reference->sceneData[index];
  if (!referenceData)
    throw InputError(joinPath(reference->folder, "manifest.tsv"), "scene " + design.scenes[scene].name,
                     "missing from the start export");
  for (const auto& endpoint : referenceData->endpoints) {
    int view = isLateCheck(endpoint.check) ? Late : Early;
    const std::string& name = reference->pins[static_cast<size_t>(endpoint.pin)].name;
    auto [entry, inserted] = startSlack[view].emplace(name, endpoint.slack);
    if (!inserted)
      entry->second = std::min(entry->second, endpoint.slack);
  }

  endpointViews.assign(pinCount, 0);
  lateEndpointSlack.assign(pinCount, infinity);
  for (const auto& endpoint : data.endpoints) {
    size_t pin = static_cast<size_t>(endpoint.pin);
    endpointViews[pin] |= isLateCheck(endpoint.check) ? 1 : 2;
    if (isLateCheck(endpoint.check))
      lateEndpointSlack[pin] = std::min(lateEndpointSlack[pin], endpoint.slack);
  }

  std::vector<double> endpointRequired(pinCount * 4, missing);
  std::vector<double> endpointRelax(pinCount * 4, missing);
  failingCheck.assign(pinCount, 0);
  std::vector<char> passingCheck(pinCount, 0);
  std::vector<double> passingRequired(pinCount * 4, missing);
  endpointTarget.assign(data.endpoints.size(), 0.0);
  for (size_t index = 0; index < data.endpoints.size(); ++index) {
    const auto& endpoint = data.endpoints[index];
    int view = isLateCheck(endpoint.check) ? Late : Early;
    size_t pin = static_cast<size_t>(endpoint.pin);
    auto found = startSlack[view].find(design.pins[pin].name);
    double startValue = found != startSlack[view].end() ? found->second : endpoint.slack;
    endpointTarget[index] = std::min(0.0, startValue);
    double relax = std::max(0.0, -startValue);
    (startValue < 0.0 ? failingCheck : passingCheck)[pin] |= static_cast<char>(view == Late ? 1 : 2);
    if (view == Late && startValue >= 0.0)
      for (int transition : {Rise, Fall}) {
        size_t slot = pin * 4 + static_cast<size_t>(Late * 2 + transition);
        double required = data.required[static_cast<size_t>(Late * 2 + transition)][pin];
        if (!present(required) && present(baseArrival[slot]))
          required = baseArrival[slot] + endpoint.slack;
        if (present(required))
          passingRequired[slot] = present(passingRequired[slot]) ? std::min(passingRequired[slot], required) : required;
      }
    for (int transition : {Rise, Fall}) {
      double& own = endpointRelax[pin * 4 + static_cast<size_t>(view * 2 + transition)];
      own = present(own) ? std::min(own, relax) : relax;
    }
    for (int transition : {Rise, Fall}) {
      size_t slot = pin * 4 + static_cast<size_t>(view * 2 + transition);
      double required = data.required[static_cast<size_t>(view * 2 + transition)][pin];
      if (!present(required)) {
        double arrivalValue = baseArrival[slot];
        if (!present(arrivalValue))
          continue;
        required = view == Late ? arrivalValue + endpoint.slack : arrivalValue - endpoint.slack;
      }
      double value = view == Late ? required + relax : required - relax;
      double& entry = endpointRequired[slot];
      if (!present(entry))
        entry = value;
      else
        entry = view == Late ? std::min(entry, value) : std::max(entry, value);
    }
  }

  for (size_t pin = 0; pin < pinCount; ++pin)
    failingCheck[pin] = static_cast<char>(failingCheck[pin] & ~passingCheck[pin]);

  // propagate backward from the endpoints, highest level first
  std::vector<int> order(pinCount);
  for (size_t pin = 0; pin < pinCount; ++pin)
    order[pin] = static_cast<int>(pin);
  std::sort(order.begin(), order.end(), [this](int left, int right) {
    return level[static_cast<size_t>(left)] > level[static_cast<size_t>(right)];
  });
  auto propagate = [&](const std::vector<double>& seed, std::vector<double>& target) {
  target.assign(pinCount * 4, 0.0);
  for (size_t slot = 0; slot < pinCount * 4; ++slot) {
    bool late = (slot % 4) < 2;
    target[slot] = present(seed[slot]) ? seed[slot] : (late ? infinity : -infinity);
  }
  for (int pinValue : order) {
    size_t pin = static_cast<size_t>(pinValue);
    double* own = &target[pin * 4];
    auto tighten = [own](int slot, double value) {
      if (slot < 2)
        own[slot] = std::min(own[slot], value);
      else
        own[slot] = std::max(own[slot], value);
    };
    for (int position = outStart[pin]; position < outStart[pin + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(outIndex[static_cast<size_t>(position)])];
      const double* next = &target[static_cast<size_t>(arc.to) * 4];
      for (int view : {Late, Early})
        for (int output : {Rise, Fall}) {
          double value = next[view * 2 + output] - arc.effective[view * 2 + output];
          if (!std::isfinite(value))
            continue;
          if (arc.edge == 1) {
            tighten(view * 2 + Rise, value);
          } else if (arc.edge == 2) {
            tighten(view * 2 + Fall, value);
          } else if (arc.sense == Sense::Positive) {
            tighten(view * 2 + output, value);
          } else if (arc.sense == Sense::Negative) {
            tighten(view * 2 + 1 - output, value);
          } else {
            tighten(view * 2 + Rise, value);
            tighten(view * 2 + Fall, value);
          }
        }
    }
    const Pin& info = design.pins[pin];
    if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].driver == pinValue) {
      for (int sink : design.nets[static_cast<size_t>(info.net)].sinks) {
        const double* next = &target[static_cast<size_t>(sink) * 4];
        for (int slot = 0; slot < 4; ++slot) {
          if (!std::isfinite(next[slot]))
            continue;
          tighten(slot, next[slot] - wireDelay(sink, slot));
        }
      }
    }
  }
  };
  propagate(endpointRequired, target);
  propagate(passingRequired, passingTarget);

  // Bound each budget by the pin's worst slack plus the smallest relaxation of any endpoint in its
  // fanout. The export gives one slack per pin, and paths to two failing endpoints can differ in
  // CRPR credit or clock, so the relaxation of the pin's own worst endpoint can overstate what a
  // side path into another failing endpoint may lose. The smallest one is a safe lower bound.
  std::vector<double> leastRelax = endpointRelax;
  for (int pinValue : order) {
    size_t pin = static_cast<size_t>(pinValue);
    auto offer = [&](size_t slot, size_t next, size_t nextSlot) {
      double relax = leastRelax[next * 4 + nextSlot];
      if (!present(relax))
        return;
      double& own = leastRelax[pin * 4 + slot];
      own = present(own) ? std::min(own, relax) : relax;
    };
    for (int position = outStart[pin]; position < outStart[pin + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(outIndex[static_cast<size_t>(position)])];
      size_t to = static_cast<size_t>(arc.to);
      for (int view : {Late, Early})
        for (int output : {Rise, Fall}) {
          size_t nextSlot = static_cast<size_t>(view * 2 + output);
          if (arc.edge == 1)
            offer(static_cast<size_t>(view * 2 + Rise), to, nextSlot);
          else if (arc.edge == 2)
            offer(static_cast<size_t>(view * 2 + Fall), to, nextSlot);
          else if (arc.sense == Sense::Positive)
            offer(nextSlot, to, nextSlot);
          else if (arc.sense == Sense::Negative)
            offer(static_cast<size_t>(view * 2 + 1 - output), to, nextSlot);
          else {
            offer(static_cast<size_t>(view * 2 + Rise), to, nextSlot);
            offer(static_cast<size_t>(view * 2 + Fall), to, nextSlot);
          }
        }
    }
    const Pin& info = design.pins[pin];
    if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].driver == pinValue)
      for (int sink : design.nets[static_cast<size_t>(info.net)].sinks)
        for (size_t slot = 0; slot < 4; ++slot)
          offer(slot, static_cast<size_t>(sink), slot);
  }
  for (size_t pin = 0; pin < pinCount; ++pin)
    for (size_t slot = 0; slot < 4; ++slot) {
      double required = data.required[slot][pin];
      double relax = leastRelax[pin * 4 + slot];
      if (!present(required) || !present(relax))
        continue;
      double& value = target[pin * 4 + slot];
      value = slot < 2 ? std::min(value, required + relax) : std::max(value, required - relax);
    }

  // keep only requirements that the timer also sees
  for (size_t pin = 0; pin < pinCount; ++pin)
    for (size_t slot = 0; slot < 4; ++slot) {
      double required = data.required[slot][pin];
      double& value = target[pin * 4 + slot];
      if (!present(required))
        value = missing;
      else if (!std::isfinite(value))
        value = required;
      if (!present(required))
        passingTarget[pin * 4 + slot] = missing;
    }
}

double SceneTiming::wireDelay(int sink, int index) const {
  int source = driver[static_cast<size_t>(sink)];
  if (source < 0)
    return 0.0;
  double to = baseArrival[static_cast<size_t>(sink) * 4 + static_cast<size_t>(index)];
  double from = baseArrival[static_cast<size_t>(source) * 4 + static_cast<size_t>(index)];
  return present(to) && present(from) ? to - from : 0.0;
}

void SceneTiming::buildLeaves() {
  size_t instanceCount = design.instances.size();
  instanceLeaf.assign(instanceCount, -1);
  registerClock.assign(instanceCount, -1);
  charge.assign(pinCount, 0.0);

  // find each register's clock pin from its edge and constraint arcs
  std::vector<int> netLeaf(design.nets.size(), -1);
  std::vector<int> clockOf(instanceCount, -1);
  for (size_t index = 0; index < instanceCount; ++index) {
    const Instance& instance = design.instances[index];
    const LibertyCell* cell = design.cellOf(instance.master, corner);
    if (!cell)
      continue;
    int clockName = -1;
    for (const auto& arc : cell->arcs)
      if (arc.kind == ArcKind::RisingEdge || arc.kind == ArcKind::FallingEdge || arc.kind == ArcKind::Setup ||
          arc.kind == ArcKind::Hold) {
        clockName = arc.from;
        break;
      }
    for (int pin : instance.pins) {
      const Pin& info = design.pins[static_cast<size_t>(pin)];
      if (clockName < 0 || info.libraryPin != clockName || info.output || info.net < 0 ||
          !design.nets[static_cast<size_t>(info.net)].clock)
        continue;
      clockOf[index] = pin;
      if (instance.kind != InstanceClass::Untouchable && netLeaf[static_cast<size_t>(info.net)] < 0) {
        netLeaf[static_cast<size_t>(info.net)] = static_cast<int>(leaves.size());
        leaves.push_back({info.net, {}, {}});
      }
    }
  }

  // gather every register of a leaf, untouchable ones too, since a sibling's swap moves their clock
  for (size_t index = 0; index < instanceCount; ++index) {
    if (clockOf[index] < 0)
      continue;
    int leafIndex = netLeaf[static_cast<size_t>(design.pins[static_cast<size_t>(clockOf[index])].net)];
    if (leafIndex < 0)
      continue;
    instanceLeaf[index] = leafIndex;
    registerClock[index] = clockOf[index];
    leaves[static_cast<size_t>(leafIndex)].registers.push_back(static_cast<int>(index));
  }

  // list the checks each leaf captures and launches
  std::vector<int> seen(pinCount, -1);
  std::vector<int> stack;
  for (size_t leafIndex = 0; leafIndex < leaves.size(); ++leafIndex) {
    Leaf& entry = leaves[leafIndex];
    int stamp = static_cast<int>(leafIndex);
    auto keep = [&](int pin) {
      if (endpointViews[static_cast<size_t>(pin)])
        entry.checks.push_back(pin);
    };
    for (int instance : entry.registers)
      for (int pin : design.instances[static_cast<size_t>(instance)].pins) {
        if (design.pins[static_cast<size_t>(pin)].output) {
          stack.push_back(pin);
        } else if (seen[static_cast<size_t>(pin)] != stamp) {
          seen[static_cast<size_t>(pin)] = stamp;
          keep(pin);
        }
      }
    while (!stack.empty()) {
      int pin = stack.back();
      stack.pop_back();
      if (seen[static_cast<size_t>(pin)] == stamp)
        continue;
      seen[static_cast<size_t>(pin)] = stamp;
      keep(pin);
      const Pin& info = design.pins[static_cast<size_t>(pin)];
      if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].driver == pin &&
          !design.nets[static_cast<size_t>(info.net)].clock)
        for (int sink : design.nets[static_cast<size_t>(info.net)].sinks)
          stack.push_back(sink);
      for (int position = outStart[static_cast<size_t>(pin)]; position < outStart[static_cast<size_t>(pin) + 1]; ++position) {
        const Arc& arc = arcs[static_cast<size_t>(outIndex[static_cast<size_t>(position)])];
        if (arc.edge == 0)
          stack.push_back(arc.to);
      }
    }
  }
  leafChange.assign(leaves.size(), 0.0);
  leafBound.assign(leaves.size(), 0.0);
}

// Bound the leaf's clock shift by the driver's table difference at the changed load plus the whole
// net's wire resistance times the change, with the larger derates. The true shift at any sink lies
// below that sum, and its sign at a check depends on whether the check launches or captures there.
double SceneTiming::leafCharge(int index, double change, double* slewShift) const {
  if (slewShift)
    *slewShift = 0.0;
  if (std::abs(change) < 1e-9)
    return 0.0;
  const Net& net = design.nets[static_cast<size_t>(leaves[static_cast<size_t>(index)].net)];
  double driverShift = 0.0;
  double slewChange = -infinity;
  int source = net.driver;
  if (source >= 0 && present(baseLoad[static_cast<size_t>(source)])) {
    size_t pin = static_cast<size_t>(source);
    int owner = design.pins[pin].instance;
    const LibertyCell* cell = owner >= 0 ? design.cellOf(committedMaster[static_cast<size_t>(owner)], corner) : nullptr;
    for (int position = inStart[pin]; position < inStart[pin + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
      double before[6], after[6];
      bool foundBefore = false, foundAfter = false;
      const double* inputSlew = &baseSlew[static_cast<size_t>(arc.from) * 2];
      tables(cell, arc, inputSlew, baseLoad[pin], before, foundBefore);
      tables(cell, arc, inputSlew, baseLoad[pin] + change, after, foundAfter);
      if (!foundBefore || !foundAfter)
        continue;
      for (int slot = 0; slot < 4; ++slot)
        driverShift = std::max(driverShift, std::abs(after[slot] - before[slot]));
      for (int slot = 4; slot < 6; ++slot)
        slewChange = std::max(slewChange, after[slot] - before[slot]);
    }
  }
  if (slewShift && std::isfinite(slewChange))
    *slewShift = slewChange;
  double cellDerate = std::max(derate[Late], derate[Early]);
  double netDerate = std::max(data.netDerate[Late], data.netDerate[Early]);
  return cellDerate * driverShift + netDerate * net.wireRes * std::abs(change) * 1e-3;
}

void SceneTiming::chargeEarlierSwap(int instance, int fromMaster) {
  size_t index = static_cast<size_t>(instance);
  int leafIndex = instanceLeaf[index];
  if (leafIndex < 0 || fromMaster < 0 || committedMaster[index] < 0)
    return;
  int name = design.pins[static_cast<size_t>(registerClock[index])].libraryPin;
  size_t entry = static_cast<size_t>(leafIndex);
  leafChange[entry] += design.pinCap(committedMaster[index], name, corner) - design.pinCap(fromMaster, name, corner);
  leafBound[entry] = leafCharge(leafIndex, leafChange[entry]);
}

std::vector<int> SceneTiming::inArcs(int pin) const {
  return std::vector<int>(inIndex.begin() + inStart[static_cast<size_t>(pin)],
                          inIndex.begin() + inStart[static_cast<size_t>(pin) + 1]);
}

std::vector<int> SceneTiming::outArcs(int pin) const {
  return std::vector<int>(outIndex.begin() + outStart[static_cast<size_t>(pin)],
                          outIndex.begin() + outStart[static_cast<size_t>(pin) + 1]);
}

double SceneTiming::setupBudget(int pinValue) const {
  size_t pin = static_cast<size_t>(pinValue);
  double budget = infinity;
  for (size_t transition : {0, 1}) {
    size_t slot = pin * 4 + Late * 2 + transition;
    if (present(target[slot]) && present(arrival[slot]))
      budget = std::min(budget, target[slot] + shift[slot] - arrival[slot]);
  }
  return budget;
}

double SceneTiming::passingSetupBudget(int pinValue) const {
  size_t pin = static_cast<size_t>(pinValue);
  double budget = infinity;
  for (size_t transition : {0, 1}) {
    size_t slot = pin * 4 + Late * 2 + transition;
    if (present(passingTarget[slot]) && std::isfinite(passingTarget[slot]) && present(arrival[slot]))
      budget = std::min(budget, passingTarget[slot] + shift[slot] - arrival[slot]);
  }
  return budget;
}

double SceneTiming::holdBudget(int pinValue) const {
  size_t pin = static_cast<size_t>(pinValue);
  double budget = infinity;
  for (size_t transition : {0, 1}) {
    size_t slot = pin * 4 + Early * 2 + transition;
    if (present(target[slot]) && present(arrival[slot]))
      budget = std::min(budget, arrival[slot] - target[slot] - shift[slot]);
  }
  return budget;
}

double SceneTiming::endpointMove(size_t pin, int view, const double* arrivalValues, const double* shiftValues) const {
  double now = infinity;
  double before = infinity;
  for (int transition : {Rise, Fall}) {
    size_t index = static_cast<size_t>(view * 2 + transition);
    size_t slot = pin * 4 + index;
    double required = data.required[index][pin];
    if (!present(required) || !present(arrivalValues[index]) || !present(baseArrival[slot]))
      continue;
    if (view == Late) {
      now = std::min(now, required + shiftValues[index] - arrivalValues[index]);
      before = std::min(before, required - baseArrival[slot]);
    } else {
      now = std::min(now, arrivalValues[index] - required - shiftValues[index]);
      before = std::min(before, baseArrival[slot] - required);
    }
  }
  if (!std::isfinite(now) || !std::isfinite(before)) {
    // move by the arrival change alone where no required time was exported
    double change = 0.0;
    for (int transition : {Rise, Fall}) {
      size_t index = static_cast<size_t>(view * 2 + transition);
      size_t slot = pin * 4 + index;
      if (present(arrivalValues[index]) && present(baseArrival[slot]))
        change = view == Late ? std::max(change, arrivalValues[index] - shiftValues[index] - baseArrival[slot])
                              : std::min(change, arrivalValues[index] - shiftValues[index] - baseArrival[slot]);
    }
    return view == Late ? -change : change;
  }
  return now - before;
}

double SceneTiming::endpointSlack(int index) const {
  const auto& endpoint = data.endpoints[static_cast<size_t>(index)];
  int view = isLateCheck(endpoint.check) ? Late : Early;
  size_t pin = static_cast<size_t>(endpoint.pin);
  return endpoint.slack + endpointMove(pin, view, &arrival[pin * 4], &shift[pin * 4]);
}

double SceneTiming::setupSlackOfPin(int pinValue) const {
  size_t pin = static_cast<size_t>(pinValue);
  if (!(endpointViews[pin] & 1))
    return infinity;
  return lateEndpointSlack[pin] + endpointMove(pin, Late, &arrival[pin * 4], &shift[pin * 4]);
}

std::vector<std::pair<int, double>> SceneTiming::setupChanges(const Scratch& scratch) const {
  std::vector<std::pair<int, double>> changes;
  for (int pinValue : scratch.touched) {
    size_t pin = static_cast<size_t>(pinValue);
    if (!(endpointViews[pin] & 1))
      continue;
    double before = endpointMove(pin, Late, &arrival[pin * 4], &shift[pin * 4]);
    double after = endpointMove(pin, Late, &scratch.arrival[pin * 4], &scratch.shift[pin * 4]);
    if (after != before)
      changes.push_back({pinValue, after - before});
  }
  return changes;
}

double SceneTiming::limitValue(int index) const {
  const auto& limit = data.limits[static_cast<size_t>(index)];
  size_t pin = static_cast<size_t>(limit.pin);
  if (limit.kind == LimitKind::Slew) {
    double now = -infinity, before = -infinity;
    for (size_t transition : {0, 1}) {
      if (present(slew[pin * 2 + transition]))
        now = std::max(now, slew[pin * 2 + transition]);
      if (present(baseSlew[pin * 2 + transition]))
        before = std::max(before, baseSlew[pin * 2 + transition]);
    }
    return std::isfinite(now) && std::isfinite(before) ? limit.value + now - before : limit.value;
  }
  if (limit.kind == LimitKind::Cap && present(load[pin]) && present(baseLoad[pin]))
    return limit.value + load[pin] - baseLoad[pin];
  return limit.value;
}

double SceneTiming::limitSlack(int index) const {
  const auto& limit = data.limits[static_cast<size_t>(index)];
  double moved = 0.0;
  if (limit.kind != LimitKind::Fanout) {
    bool cap = limit.kind == LimitKind::Cap;
    double before = cap ? capLimit[static_cast<size_t>(limit.pin)] : slewLimit[static_cast<size_t>(limit.pin)];
    double now = limitFor(limit.pin, masterNow(limit.pin), cap);
    if (present(before) && present(now))
      moved = now - before;
  }
  return limit.slack + moved - (limitValue(index) - limit.value);
}

TrialResult SceneTiming::evaluate(const std::vector<Edit>& edits, const std::vector<int>& masters,
                                  Scratch& scratch, const Guard& guard, double threshold) const {
  TrialResult result;
  scratch.prepare(pinCount, design.instances.size(), design.nets.size());
  if (++scratch.epoch == 0) {
    std::fill(scratch.stamp.begin(), scratch.stamp.end(), 0);
    std::fill(scratch.queued.begin(), scratch.queued.end(), 0);
    std::fill(scratch.masterStamp.begin(), scratch.masterStamp.end(), 0);
    std::fill(scratch.netStamp.begin(), scratch.netStamp.end(), 0);
    std::fill(scratch.leafStamp.begin(), scratch.leafStamp.end(), 0);
    scratch.epoch = 1;
  }
  uint32_t epoch = scratch.epoch;
  scratch.touched.clear();
  scratch.carried.clear();
  scratch.leaves.clear();
  while (!scratch.queue.empty())
    scratch.queue.pop();

  scratch.edits = edits;
  for (const auto& edit : edits) {
    scratch.masterStamp[static_cast<size_t>(edit.instance)] = epoch;
    scratch.master[static_cast<size_t>(edit.instance)] = edit.master;
  }
  auto masterOf = [&](int instance) {
    size_t index = static_cast<size_t>(instance);
    return scratch.masterStamp[index] == epoch ? scratch.master[index] : masters[index];
  };
  auto touch = [&](size_t pin) {
    if (scratch.stamp[pin] == epoch)
      return;
    scratch.stamp[pin] = epoch;
    for (size_t index = 0; index < 4; ++index) {
      scratch.arrival[pin * 4 + index] = arrival[pin * 4 + index];
      scratch.shift[pin * 4 + index] = shift[pin * 4 + index];
    }
    scratch.slew[pin * 2] = slew[pin * 2];
    scratch.slew[pin * 2 + 1] = slew[pin * 2 + 1];
    scratch.load[pin] = load[pin];
    scratch.holdLoad[pin] = holdLoad[pin];
    scratch.charge[pin] = charge[pin];
    scratch.touched.push_back(static_cast<int>(pin));
  };
  auto push = [&](int pin) {
    size_t index = static_cast<size_t>(pin);
    if (scratch.queued[index] == epoch)
      return;
    scratch.queued[index] = epoch;
    scratch.queue.push({level[index], pin});
  };
  auto arrivalAt = [&](size_t pin) {
    return scratch.stamp[pin] == epoch ? &scratch.arrival[pin * 4] : &arrival[pin * 4];
  };
  auto slewAt = [&](size_t pin) {
    return scratch.stamp[pin] == epoch ? &scratch.slew[pin * 2] : &slew[pin * 2];
  };

  // find the driver of a pin with removed buffers bypassed
  auto sourceOf = [&](size_t pin) {
    int source = driver[pin];
    for (size_t step = 0; source >= 0 && step < 64; ++step) {
      int owner = design.pins[static_cast<size_t>(source)].instance;
      if (owner < 0 || masterOf(owner) != removedMaster)
        break;
      int input = inputPinOf(owner);
      source = input >= 0 ? driver[static_cast<size_t>(input)] : -1;
    }
    return source;
  };

  // sum the output loads of the removed buffers on a net
  auto mergedLoadOf = [&](int net) {
    size_t index = static_cast<size_t>(net);
    if (scratch.netStamp[index] == epoch)
      return scratch.mergedLoad[index];
    double total = 0.0;
    for (int sink : design.nets[index].sinks) {
      int owner = design.pins[static_cast<size_t>(sink)].instance;
      if (owner < 0 || masterOf(owner) != removedMaster)
        continue;
      for (int other : design.instances[static_cast<size_t>(owner)].pins)
        if (design.pins[static_cast<size_t>(other)].output)
          total += sanitize(load[static_cast<size_t>(other)]);
    }
    scratch.netStamp[index] = epoch;
    scratch.mergedLoad[index] = total;
    return total;
  };

  // Bound the wire delay that a merge adds to every sink of the kept net by the net's whole
  // resistance driving the merged load, in kOhm times fF.
  auto addedWireDelay = [&](int net) {
    double merged = mergedLoadOf(net);
    return merged > 0.0 ? design.nets[static_cast<size_t>(net)].wireRes * merged * 1e-3 * data.netDerate[Late] : 0.0;
  };

  // Give the early slew of a merged driver: its exported slew moved by the table difference at the
  // hold load, and never above the exported slew, so that a slower ramp never shows as hold gain.
  auto earlySlewOf = [&](size_t source, double* result) {
    const LibertyCell* cell = design.cellOf(masterOf(design.pins[source].instance), corner);
    double holdValue = scratch.stamp[source] == epoch ? scratch.holdLoad[source] : holdLoad[source];
    double worst[2] = {-infinity, -infinity};
    for (int position = inStart[source]; position < inStart[source + 1]; ++position) {
      const Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
      double values[6];
      bool found = false;
      tables(cell, arc, &baseSlew[static_cast<size_t>(arc.from) * 2], holdValue, values, found);
      if (arc.matched && found)
        for (int transition : {Rise, Fall})
          worst[transition] = std::max(worst[transition], values[4 + transition]);
    }
    bool complete = true;
    for (int transition : {Rise, Fall}) {
      double base = baseSlew[source * 2 + static_cast<size_t>(transition)];
      double anchor = anchorSlew[source * 2 + static_cast<size_t>(transition)];
      complete = complete && present(base) && present(anchor) && std::isfinite(worst[transition]);
      result[transition] = complete ? base + std::min(0.0, worst[transition] - anchor) : missing;
    }
    return complete;
  };

  // OpenSTA's wire delay is the 50% point delay of a ramp at the old slew, which falls short of
  // the Elmore delay once the driver is slower, so divide it by ln 2 where the driver's slew rose.
  auto slowerWire = [&](double wire, size_t source, const double* sourceSlew, size_t slot) {
    double before = baseSlew[source * 2 + slot];
    if (wire > 0.0 && present(before) && present(sourceSlew[slot]) && sourceSlew[slot] > before + tiny)
      return wire / std::log(2.0);
    return wire;
  };

  // a master change that is no flavor swap
  auto resized = [&](int instance) {
    int now = masterOf(instance);
    int base = design.instances[static_cast<size_t>(instance)].master;
    if (now < 0 || now == base)
      return false;
    const std::string& footprint = design.masters[static_cast<size_t>(base)].footprint;
    return footprint.empty() || footprint == "-" || footprint != design.masters[static_cast<size_t>(now)].footprint;
  };

  // The mend clears a slew or load only with a faster flavor of the driver, so a port, an
  // untouchable cell or a master with no faster flavor leaves the edit to be reverted.
  auto unmendable = [&](int pin) {
    int source = design.pins[static_cast<size_t>(pin)].output ? pin : sourceOf(static_cast<size_t>(pin));
    if (source < 0)
      return false;
    int owner = design.pins[static_cast<size_t>(source)].instance;
    if (owner < 0 || design.instances[static_cast<size_t>(owner)].kind == InstanceClass::Untouchable)
      return true;
    int master = masterOf(owner);
    return master < 0 || design.flavorNeighbor(master, -1) < 0;
  };

  // seed the edited instances and the drivers of their inputs
  for (const auto& edit : edits) {
    const Instance& instance = design.instances[static_cast<size_t>(edit.instance)];
    int oldMaster = masters[static_cast<size_t>(edit.instance)];
    for (int pinValue : instance.pins) {
      size_t pin = static_cast<size_t>(pinValue);
      const Pin& info = design.pins[pin];
      if (info.output) {
        push(pinValue);
        continue;
      }
      double change = design.pinCap(edit.master, info.libraryPin, corner) -
                      design.pinCap(oldMaster, info.libraryPin, corner);
      double holdChange = change;

      // Charge a register's clock-pin change to its leaf rather than retiming the tree. The change
      // is far below the threshold, and carried through the graph it would reach launch paths alone.
      int leafIndex = instanceLeaf[static_cast<size_t>(edit.instance)];
      if (leafIndex >= 0 && pinValue == registerClock[static_cast<size_t>(edit.instance)]) {
        size_t entry = static_cast<size_t>(leafIndex);
        if (scratch.leafStamp[entry] != epoch) {
          scratch.leafStamp[entry] = epoch;
          scratch.leafChange[entry] = 0.0;
          scratch.leaves.push_back(leafIndex);
        }
        if (edit.master != removedMaster)
          scratch.leafChange[entry] += change;
        continue;
      }
      if (edit.master == removedMaster) {
        // the driver takes over the buffer's output net, wire and loads
        for (int other : instance.pins)
          if (design.pins[static_cast<size_t>(other)].output)
            change += load[static_cast<size_t>(other)];
      }
      int source = sourceOf(pin);
      if (source >= 0 && change != 0.0) {
        touch(static_cast<size_t>(source));
        scratch.load[static_cast<size_t>(source)] += change;
        scratch.holdLoad[static_cast<size_t>(source)] += holdChange;
        push(source);
      }

      // time every sink of the kept net again, since each gets the merge's added wire delay
      if (edit.master == removedMaster && source >= 0 && design.pins[static_cast<size_t>(source)].net >= 0)
        for (int sink : design.nets[static_cast<size_t>(design.pins[static_cast<size_t>(source)].net)].sinks)
          push(sink);

      if (constraintClock[pin] >= 0)
        push(pinValue);
    }
  }

  // hold sees a removed buffer's driver with the direct wire to every merged load
  for (const auto& edit : edits) {
    if (edit.master != removedMaster)
      continue;
    int input = inputPinOf(edit.instance);
    int source = input >= 0 ? sourceOf(static_cast<size_t>(input)) : -1;
    if (source < 0)
      continue;
    const Pin& sourcePin = design.pins[static_cast<size_t>(source)];
    if (sourcePin.net < 0)
      continue;
    // The new route may take any layer, so the lower bound carries the pins and no wire.
    double pinTotal = 0.0;
    std::vector<int> nets = {sourcePin.net};
    for (size_t position = 0; position < nets.size() && position < 64; ++position) {
      for (int sink : design.nets[static_cast<size_t>(nets[position])].sinks) {
        const Pin& pin = design.pins[static_cast<size_t>(sink)];
        if (pin.instance >= 0 && masterOf(pin.instance) == removedMaster) {
          for (int other : design.instances[static_cast<size_t>(pin.instance)].pins)
            if (design.pins[static_cast<size_t>(other)].output && design.pins[static_cast<size_t>(other)].net >= 0)
              nets.push_back(design.pins[static_cast<size_t>(other)].net);
          continue;
        }
        pinTotal += pin.instance >= 0 ? design.pinCap(masterOf(pin.instance), pin.libraryPin, corner) : pin.cap;
      }
    }
    touch(static_cast<size_t>(source));
    scratch.holdLoad[static_cast<size_t>(source)] = std::min(pinTotal, scratch.load[static_cast<size_t>(source)]);
    push(source);
  }

  double slewFactor = 1.0 - guard.slewMargin / 100.0;
  double capFactor = 1.0 - guard.capMargin / 100.0;
  double strictSlewFactor = guard.doubleMarginUnmendable ? 1.0 - 2.0 * guard.slewMargin / 100.0 : slewFactor;
  double strictCapFactor = guard.doubleMarginUnmendable ? 1.0 - 2.0 * guard.capMargin / 100.0 : capFactor;
  auto block = [&](BlockKind kind, int pin, double margin) {
    result.ok = false;
    if (margin < result.margin) {
      result.margin = margin;
      result.kind = kind;
      result.pin = pin;
    }
  };

  // charge each changed leaf's bound to every check it captures or launches
  for (int leafIndex : scratch.leaves) {
    size_t entry = static_cast<size_t>(leafIndex);
    double total = leafChange[entry] + scratch.leafChange[entry];
    scratch.leafChange[entry] = total;
    double slewNow = 0.0, slewBefore = 0.0;
    double added = leafCharge(leafIndex, total, &slewNow) - leafBound[entry];
    leafCharge(leafIndex, leafChange[entry], &slewBefore);
    if (std::abs(added) > tiny)
      for (int pinValue : leaves[entry].checks) {
        size_t pin = static_cast<size_t>(pinValue);
        touch(pin);
        scratch.charge[pin] += added;
        for (int transition : {Rise, Fall}) {
          scratch.shift[pin * 4 + Late * 2 + static_cast<size_t>(transition)] -= added;
          scratch.shift[pin * 4 + Early * 2 + static_cast<size_t>(transition)] += added;
        }
        push(pinValue);
      }

    // A mend or buyer raises the leaf's load, so keep the driver's load and the leaf's slews within their margins
    if (!guard.enabled || total <= leafChange[entry] + 1e-9)
      continue;
    const Net& net = design.nets[static_cast<size_t>(leaves[entry].net)];
    if (net.driver >= 0) {
      size_t source = static_cast<size_t>(net.driver);
      double capacity = limitFor(net.driver, masterNow(net.driver), true);
      double newLoad = load[source] + total - leafChange[entry];
      if (present(capacity) && present(load[source]) && newLoad > capacity * capFactor)
        block(BlockKind::Cap, net.driver, capacity * capFactor - newLoad);
    }
    double slewRise = slewNow - slewBefore;
    if (slewRise <= tiny)
      continue;
    std::vector<int> members = net.sinks;
    if (net.driver >= 0)
      members.push_back(net.driver);
    for (int member : members) {
      double limit = limitFor(member, masterNow(member), false);
      for (int transition : {Rise, Fall}) {
        double value = slew[static_cast<size_t>(member) * 2 + static_cast<size_t>(transition)];
        if (present(limit) && present(value) && value + slewRise > limit * slewFactor)
          block(BlockKind::Slew, member, limit * slewFactor - value - slewRise);
      }
    }
  }

  while (!scratch.queue.empty()) {
    int pinValue = scratch.queue.top().second;
    scratch.queue.pop();
    size_t pin = static_cast<size_t>(pinValue);
    touch(pin);
    ++result.reached;
    double* newArrival = &scratch.arrival[pin * 4];
    double* newSlew = &scratch.slew[pin * 2];

    int owner = design.pins[pin].instance;
    bool removed = owner >= 0 && masterOf(owner) == removedMaster;
    int removedSource = driver[pin] >= 0 ? design.pins[static_cast<size_t>(driver[pin])].instance : -1;
    bool afterRemoved = removedSource >= 0 && masterOf(removedSource) == removedMaster;

    if (removed && design.pins[pin].output) {
      // pass the input of a removed buffer through
      int input = inputPinOf(owner);
      if (input >= 0) {
        const double* inputArrival = arrivalAt(static_cast<size_t>(input));
        const double* inputSlew = slewAt(static_cast<size_t>(input));
        for (size_t slot = 0; slot < 4; ++slot)
          newArrival[slot] = inputArrival[slot];
        newSlew[0] = inputSlew[0];
        newSlew[1] = inputSlew[1];
      }
    } else if (afterRemoved) {
      // Time a load of a removed buffer on the sum of both wires for setup and on the direct wire
      // for hold. The sum overstates delay, so it would hide hold loss.
      size_t source = static_cast<size_t>(driver[pin]);
      int input = inputPinOf(removedSource);
      int merged = sourceOf(pin);
      if (input >= 0) {
        const double* inputArrival = arrivalAt(static_cast<size_t>(input));
        const double* inputSlew = slewAt(static_cast<size_t>(input));
        const double* mergedArrival = merged >= 0 ? arrivalAt(static_cast<size_t>(merged)) : nullptr;
        const double* mergedSlew = merged >= 0 ? slewAt(static_cast<size_t>(merged)) : nullptr;
        // No resistance per um bounds the new route's wire from below, so hold takes none.
        for (size_t slot = 0; slot < 4; ++slot) {
          double base = baseArrival[pin * 4 + slot];
          double baseSource = baseArrival[source * 4 + slot];
          if (!present(base) || !present(baseSource) || !present(inputArrival[slot]))
            continue;
          double wire = base - baseSource;
          if (slot < 2 && mergedSlew)
            wire = slowerWire(wire, static_cast<size_t>(merged), mergedSlew, slot);
          newArrival[slot] = inputArrival[slot] + wire;
          if (slot >= 2 && mergedArrival && present(mergedArrival[slot]))
            newArrival[slot] = mergedArrival[slot];
        }
        for (size_t transition : {0, 1}) {
          double base = baseSlew[pin * 2 + transition];
          double baseSource = baseSlew[source * 2 + transition];
          if (present(base) && present(baseSource) && present(inputSlew[transition]))
            newSlew[transition] = inputSlew[transition] + std::max(0.0, base - baseSource);
        }
      }
    } else if (inStart[pin] < inStart[pin + 1]) {
      // recompute every arc into a cell output
      const Pin& info = design.pins[pin];
      const LibertyCell* cell = design.cellOf(masterOf(info.instance), corner);
      bool edited = resized(info.instance) || (info.net >= 0 && mergedLoadOf(info.net) > 0.0);
      double best[4] = {-infinity, -infinity, infinity, infinity};
      double worstSlew[2] = {-infinity, -infinity};
      double outputLoad = scratch.load[pin];
      for (int position = inStart[pin]; position < inStart[pin + 1]; ++position) {
        const Arc& arc = arcs[static_cast<size_t>(inIndex[static_cast<size_t>(position)])];
        size_t from = static_cast<size_t>(arc.from);
        const double* inputSlew = slewAt(from);
        double values[6];
        bool found = false;
        tables(cell, arc, inputSlew, outputLoad, values, found);
        double lowLoad = scratch.holdLoad[pin];
        double earlyLoad = present(lowLoad) && std::abs(lowLoad - outputLoad) > tiny ? lowLoad : outputLoad;
        if (found && earlyLoad != outputLoad) {
          double early[6];
          bool earlyFound = false;
          tables(cell, arc, inputSlew, earlyLoad, early, earlyFound);
          values[2] = early[2];
          values[3] = early[3];
        }

        // The export has late slews only, and OpenSTA times hold on the early slews, which an
        // upstream swap seldom moves. Count a slew change in the early view only where it speeds
        // the arc, so that it never shows as a hold gain.
        const double* exportedSlew = &baseSlew[from * 2];
        bool slewMoved = false;
        for (int transition : {Rise, Fall})
          slewMoved = slewMoved || (present(inputSlew[transition]) && present(exportedSlew[transition]) &&
                                    std::abs(inputSlew[transition] - exportedSlew[transition]) > tiny);
        if (found && slewMoved) {
          double fixed[6];
          bool fixedFound = false;
          tables(cell, arc, exportedSlew, earlyLoad, fixed, fixedFound);
          values[2] = fixed[2] + std::min(0.0, values[2] - fixed[2]);
          values[3] = fixed[3] + std::min(0.0, values[3] - fixed[3]);
        }

        // A swapped master's early delay moves by the table difference at the effective load
        // where that is the smaller move, since the exported delay comes from OpenSTA's effective
        // capacitance and the total load would overstate a hold gain.
        if (found && !edited && masterOf(info.instance) != design.instances[static_cast<size_t>(info.instance)].master)
          for (int transition : {Rise, Fall}) {
            double effectiveLoad = arc.effectiveLoad[transition];
            double total = baseLoad[pin];
            if (!present(effectiveLoad) || !present(total) || effectiveLoad >= total - tiny)
              continue;
            double atEffective[6], atTotal[6];
            bool effectiveFound = false, totalFound = false;
            tables(cell, arc, exportedSlew, effectiveLoad, atEffective, effectiveFound);
            tables(cell, arc, exportedSlew, total, atTotal, totalFound);
            if (!effectiveFound || !totalFound)
              continue;
            size_t slot = static_cast<size_t>(2 + transition);
            double reduction = (atEffective[slot] - arc.effectiveTable[transition]) - (atTotal[slot] - arc.table[slot]);
            if (std::isfinite(reduction) && reduction < 0.0)
              values[slot] += reduction;
          }

        // An edited driver's late delay is at least its own table value at the full load, because
        // the exported delay comes from an effective capacitance that a weaker driver or a longer
        // net moves toward the full load.
        double delay[4];
        for (int view : {Late, Early})
          for (int transition : {Rise, Fall}) {
            int slot = view * 2 + transition;
            delay[slot] = arc.effective[slot];
            if (!arc.matched || !found)
              continue;
            double moved = derate[view] * (values[slot] - arc.table[slot]);
            if (edited && view == Late && present(arc.delay[slot]))
              moved = std::max(moved, derate[view] * values[slot] - arc.delay[slot]);
            delay[slot] += moved;
          }

        const double* input = arrivalAt(from);
        for (int view : {Late, Early})
          for (int transition : {Rise, Fall}) {
            size_t slot = static_cast<size_t>(view * 2 + transition);
            double value = inputArrival(input, view, transition, arc.sense, arc.edge) + delay[slot];
            if (!present(value))
              continue;
            double& entry = best[slot];
            entry = view == Late ? std::max(entry, value) : std::min(entry, value);
          }
        if (arc.matched && found)
          for (int transition : {Rise, Fall})
            worstSlew[transition] = std::max(worstSlew[transition], values[4 + transition]);
      }
      for (size_t slot = 0; slot < 4; ++slot) {
        double base = baseArrival[pin * 4 + slot];
        double anchor = anchorArrival[pin * 4 + slot];
        if (present(base) && present(anchor) && std::isfinite(best[slot]))
          newArrival[slot] = base + best[slot] - anchor;
      }
      // Scale a slew increase by the square of the timer's slew over the table's. OpenSTA reports
      // the slew of the driver waveform, which on weak drivers (HAxp5 SN) is up to half again the
      // table value and grows faster than it, so the plain ratio still fell short.
      for (size_t transition : {0, 1}) {
        double base = baseSlew[pin * 2 + transition];
        double anchor = anchorSlew[pin * 2 + transition];
        if (!present(base) || !present(anchor) || !std::isfinite(worstSlew[transition]))
          continue;
        double change = worstSlew[transition] - anchor;
        if (change > 0.0 && anchor > tiny)
          change *= std::clamp(base / anchor * base / anchor, 1.0, 4.0);
        double swapped = base + change;
        if (edited) {
          // Take an edited driver's slew from its table at the full load, scaled by the timer's slew
          // over the table's, and never below the swap rule. A merged driver takes the larger ratio
          // of its own pin and of each removed buffer's output, because it now drives that buffer's
          // wire, whose resistance raised the timer's slew there.
          double ratio = anchor > tiny ? std::max(1.0, base / anchor) : 1.0;
          if (info.net >= 0 && mergedLoadOf(info.net) > 0.0)
            for (int sink : design.nets[static_cast<size_t>(info.net)].sinks) {
              int buffer = design.pins[static_cast<size_t>(sink)].instance;
              if (buffer < 0 || masterOf(buffer) != removedMaster)
                continue;
              for (int other : design.instances[static_cast<size_t>(buffer)].pins) {
                size_t slot = static_cast<size_t>(other) * 2 + transition;
                if (design.pins[static_cast<size_t>(other)].output && present(baseSlew[slot]) &&
                    present(anchorSlew[slot]) && anchorSlew[slot] > tiny)
                  ratio = std::max(ratio, baseSlew[slot] / anchorSlew[slot]);
              }
            }
          newSlew[transition] = std::max(worstSlew[transition] * ratio, swapped);
          continue;
        }
        newSlew[transition] = swapped;
      }
    } else if (driver[pin] >= 0) {
      // follow the driver on a net sink, wire kept as extracted
      size_t source = static_cast<size_t>(driver[pin]);
      const double* sourceArrival = arrivalAt(source);
      const double* sourceSlew = slewAt(source);
      double added = design.pins[pin].net >= 0 ? addedWireDelay(design.pins[pin].net) : 0.0;
      bool merged = design.pins[pin].net >= 0 && mergedLoadOf(design.pins[pin].net) > 0.0;
      int sourceOwner = design.pins[source].instance;
      bool editedSource = merged || (sourceOwner >= 0 && resized(sourceOwner));

      // The merged net may be routed on any layer, so hold takes no wire to any of its sinks.
      for (size_t slot = 0; slot < 4; ++slot) {
        double base = baseArrival[pin * 4 + slot];
        double baseSource = baseArrival[source * 4 + slot];
        if (!present(base) || !present(baseSource) || !present(sourceArrival[slot]))
          continue;
        double wire = base - baseSource;
        if (slot < 2 && editedSource)
          wire = slowerWire(wire, source, sourceSlew, slot);
        if (slot >= 2 && merged)
          wire = 0.0;
        newArrival[slot] = sourceArrival[slot] + wire + (slot < 2 ? added : 0.0);
      }

      // On a merged net the ramp degrades by ln 9 times the added RC delay, the 10 to 90% time
      // of a single pole, on top of the old degradation along the wire.
      for (size_t transition : {0, 1}) {
        double base = baseSlew[pin * 2 + transition];
        double baseSource = baseSlew[source * 2 + transition];
        if (!present(base) || !present(baseSource) || !present(sourceSlew[transition]))
          continue;
        if (merged)
          newSlew[transition] = sourceSlew[transition] + std::max(0.0, base - baseSource) + std::log(9.0) * added;
        else
          newSlew[transition] = base + sourceSlew[transition] - baseSource;
      }
    }

    // setup and hold times follow the data slew and the master
    int clockPin = constraintClock[pin];
    if (clockPin >= 0 && !removed) {
      constraintShift(design.cellOf(masterOf(owner), corner),
                      design.cellOf(design.instances[static_cast<size_t>(owner)].master, corner), pinValue,
                      clockPin, newSlew, slewAt(static_cast<size_t>(clockPin)), &scratch.shift[pin * 4]);

      // Look the hold check of a merged net's sink up at the driver's early slew. The late slew is
      // the upper bound at the full load, and a hold time that falls with slew would read it as gain.
      int source = sourceOf(pin);
      int sourceNet = source >= 0 ? design.pins[static_cast<size_t>(source)].net : -1;
      double earlySlew[2];
      if (sourceNet >= 0 && mergedLoadOf(sourceNet) > 0.0 && earlySlewOf(static_cast<size_t>(source), earlySlew)) {
        double holdShift[4];
        constraintShift(design.cellOf(masterOf(owner), corner),
                        design.cellOf(design.instances[static_cast<size_t>(owner)].master, corner), pinValue,
                        clockPin, earlySlew, slewAt(static_cast<size_t>(clockPin)), holdShift);
        for (int transition : {Rise, Fall})
          scratch.shift[pin * 4 + Early * 2 + static_cast<size_t>(transition)] = holdShift[Early * 2 + transition];
      }

      for (int transition : {Rise, Fall}) {
        scratch.shift[pin * 4 + Late * 2 + static_cast<size_t>(transition)] -= scratch.charge[pin];
        scratch.shift[pin * 4 + Early * 2 + static_cast<size_t>(transition)] += scratch.charge[pin];
      }
    }

    // Measure the change against what the fanout was last timed from, so that changes below the
    // threshold add up across edits instead of being lost.
    double change = 0.0;
    for (size_t slot = 0; slot < 4; ++slot)
      if (present(newArrival[slot]) && present(propagatedArrival[pin * 4 + slot]))
        change = std::max(change, std::abs(newArrival[slot] - propagatedArrival[pin * 4 + slot]));
    for (size_t transition : {0, 1})
      if (present(newSlew[transition]) && present(propagatedSlew[pin * 2 + transition]))
        change = std::max(change, std::abs(newSlew[transition] - propagatedSlew[pin * 2 + transition]));
    double carry = threshold;

    // Always carry a removed buffer's pins forward and never judge them, because their loads
    // now hang on the driver whatever the size of the change.
    if (removed) {
      change = infinity;
    } else {
      // check budgets and limits
      const double* newShift = &scratch.shift[pin * 4];
      bool judgeSetup = !guard.endpointsOnly || (endpointViews[pin] & 1);
      bool judgeHold = !guard.endpointsOnly || (endpointViews[pin] & 2);

      // A driver that takes over a removed buffer's loads is judged at its sinks, because its own
      // slack still runs through the buffer's delay, which the paths through it no longer have.
      const Pin& info = design.pins[pin];
      if (info.output && info.net >= 0 && mergedLoadOf(info.net) > 0.0) {
        judgeSetup = false;
        judgeHold = false;
        change = infinity;
      }
      double slewLimitNow = limitFor(pinValue, owner >= 0 ? masterOf(owner) : -1, false);
      // A check that fails at the start takes the clock-side charge against the clock tolerance, not the guard
      double charged = scratch.charge[pin] - charge[pin];
      bool tolerated[2] = {charged > tiny && (failingCheck[pin] & 1), charged > tiny && (failingCheck[pin] & 2)};
      for (int view : {Late, Early})
        if (guard.enabled && tolerated[view] && scratch.charge[pin] > clockTolerance + tiny)
          block(view == Late ? BlockKind::Setup : BlockKind::Hold, pinValue, clockTolerance - scratch.charge[pin]);
      for (size_t transition : {0, 1}) {
        size_t late = Late * 2 + transition;
        size_t early = Early * 2 + transition;
        double lateTarget = target[pin * 4 + late];
        if (present(lateTarget) && present(newArrival[late])) {
          double before = lateTarget + shift[pin * 4 + late] - arrival[pin * 4 + late];
          double after = lateTarget + newShift[late] - newArrival[late];
          double loss = before - after;
          double judged = tolerated[Late] ? after + charged : after;
          if (after < guard.setup + threshold)
            carry = tiny;
          if (loss > tiny) {
            result.use = std::max(result.use, loss);
            // A traded edit answers to the scene's TNS and WNS on failing endpoints, and keeps the
            // guard on the endpoints that pass.
            bool traded = false;
            if (guard.trade) {
              double passing = passingTarget[pin * 4 + late];
              traded = !present(passing) || !std::isfinite(passing) || passing + newShift[late] - newArrival[late] >= guard.setup;
            }
            if (guard.enabled && judgeSetup && judged < guard.setup && before - judged > tiny && !traded)
              block(BlockKind::Setup, pinValue, judged - guard.setup);
          } else {
            result.gain = std::max(result.gain, -loss);
            if (guard.enabled && guard.structural && judgeSetup && -loss > tiny && after < guard.setup)
              block(BlockKind::Setup, pinValue, after - guard.setup);
          }
        }
        double earlyTarget = target[pin * 4 + early];
        if (present(earlyTarget) && present(newArrival[early])) {
          double before = arrival[pin * 4 + early] - earlyTarget - shift[pin * 4 + early];
          double after = newArrival[early] - earlyTarget - newShift[early];
          double loss = before - after;
          double judged = tolerated[Early] ? after + charged : after;
          if (after < guard.hold + threshold)
            carry = tiny;
          if (loss > tiny) {
            result.use = std::max(result.use, loss);
            if (guard.enabled && judgeHold && judged < guard.hold && before - judged > tiny)
              block(BlockKind::Hold, pinValue, judged - guard.hold);
          } else {
            result.holdGain = std::max(result.holdGain, -loss);
            if (guard.enabled && guard.structural && judgeHold && -loss > tiny && after < guard.hold)
              block(BlockKind::Hold, pinValue, after - guard.hold);
          }
        }
        double limit = slewLimitNow;
        if (guard.enabled && present(limit) && present(newSlew[transition]) &&
            newSlew[transition] > slew[pin * 2 + transition] + tiny && newSlew[transition] > limit * strictSlewFactor) {
          double factor = guard.doubleMarginUnmendable && unmendable(pinValue) ? strictSlewFactor : slewFactor;
          if (newSlew[transition] > limit * factor)
            block(BlockKind::Slew, pinValue, limit * factor - newSlew[transition]);
        }
      }
      // Keep a structural edit off a passing endpoint that starts within the guards, even for a
      // predicted gain, because a removal's predicted gain lies within the engine's structural error.
      if (guard.enabled && guard.structural && endpointViews[pin]) {
        for (int view : {Late, Early}) {
          char bit = view == Late ? 1 : 2;
          bool inView = view == Late ? judgeSetup : judgeHold;
          if (!inView || !(endpointViews[pin] & bit) || (failingCheck[pin] & bit))
            continue;
          double start = infinity, before = infinity, after = infinity;
          for (size_t transition : {0, 1}) {
            size_t slot = static_cast<size_t>(view * 2) + transition;
            double goal = target[pin * 4 + slot];
            if (!present(goal) || !present(newArrival[slot]) || !present(baseArrival[pin * 4 + slot]))
              continue;
            double sign = view == Late ? 1.0 : -1.0;
            start = std::min(start, sign * (goal - baseArrival[pin * 4 + slot]));
            before = std::min(before, sign * (goal + shift[pin * 4 + slot] - arrival[pin * 4 + slot]));
            after = std::min(after, sign * (goal + newShift[slot] - newArrival[slot]));
          }
          double limit = view == Late ? guard.setup : guard.hold;
          if (std::isfinite(start) && start < limit && std::abs(after - before) > tiny)
            block(view == Late ? BlockKind::Setup : BlockKind::Hold, pinValue, start - limit);
        }
      }

      double capacity = limitFor(pinValue, owner >= 0 ? masterOf(owner) : -1, true);
      if (guard.enabled && present(capacity) && present(scratch.load[pin]) &&
          scratch.load[pin] > load[pin] + tiny && scratch.load[pin] > capacity * strictCapFactor) {
        double factor = guard.doubleMarginUnmendable && unmendable(pinValue) ? strictCapFactor : capFactor;
        if (scratch.load[pin] > capacity * factor)
          block(BlockKind::Cap, pinValue, capacity * factor - scratch.load[pin]);
      }

      // follow the scene's setup TNS and WNS
      if (endpointViews[pin] & 1) {
        double base = lateEndpointSlack[pin];
        double before = base + endpointMove(pin, Late, &arrival[pin * 4], &shift[pin * 4]);
        double after = base + endpointMove(pin, Late, newArrival, newShift);
        result.tnsChange += std::min(0.0, after) - std::min(0.0, before);
        if (after < before - tiny && after < result.worstSlack) {
          result.worstSlack = after;
          result.worstPin = pinValue;
        }
      }
      if (!result.ok && guard.stopAtFailure)
        return result;
    }

    // Carry every change on from a pin near or below the guard, because a threshold there would let
    // many small losses reach a failing endpoint unseen.
    if (change < carry)
      continue;
    scratch.carried.push_back(pinValue);
    const Pin& info = design.pins[pin];
    if (info.net >= 0 && design.nets[static_cast<size_t>(info.net)].driver == pinValue)
      for (int sink : design.nets[static_cast<size_t>(info.net)].sinks)
        if (level[static_cast<size_t>(sink)] > level[pin])
          push(sink);
    for (int position = outStart[pin]; position < outStart[pin + 1]; ++position) {
      int next = arcs[static_cast<size_t>(outIndex[static_cast<size_t>(position)])].to;
      if (level[static_cast<size_t>(next)] > level[pin])
        push(next);
    }
  }
  return result;
}

void SceneTiming::commit(const Scratch& scratch, CommitRecord* record) {
  if (record) {
    *record = CommitRecord();
    for (int pinValue : scratch.touched) {
      size_t pin = static_cast<size_t>(pinValue);
      record->pins.push_back(pinValue);
      record->values.insert(record->values.end(), arrival.begin() + static_cast<long>(pin * 4),
                            arrival.begin() + static_cast<long>(pin * 4 + 4));
      record->values.insert(record->values.end(), shift.begin() + static_cast<long>(pin * 4),
                            shift.begin() + static_cast<long>(pin * 4 + 4));
      record->values.insert(record->values.end(), {slew[pin * 2], slew[pin * 2 + 1], load[pin], holdLoad[pin], charge[pin]});
    }
    for (int leafIndex : scratch.leaves) {
      record->leaves.push_back(leafIndex);
      record->leafValues.insert(record->leafValues.end(),
                                {leafChange[static_cast<size_t>(leafIndex)], leafBound[static_cast<size_t>(leafIndex)]});
    }
    for (int pinValue : scratch.carried) {
      size_t pin = static_cast<size_t>(pinValue);
      record->carried.push_back(pinValue);
      record->propagated.insert(record->propagated.end(), propagatedArrival.begin() + static_cast<long>(pin * 4),
                                propagatedArrival.begin() + static_cast<long>(pin * 4 + 4));
      record->propagated.insert(record->propagated.end(), {propagatedSlew[pin * 2], propagatedSlew[pin * 2 + 1]});
    }
    for (const auto& edit : scratch.edits)
      record->masters.push_back({edit.instance, committedMaster[static_cast<size_t>(edit.instance)]});
  }
  for (int pinValue : scratch.touched) {
    size_t pin = static_cast<size_t>(pinValue);
    for (size_t index = 0; index < 4; ++index) {
      arrival[pin * 4 + index] = scratch.arrival[pin * 4 + index];
      shift[pin * 4 + index] = scratch.shift[pin * 4 + index];
    }
    slew[pin * 2] = scratch.slew[pin * 2];
    slew[pin * 2 + 1] = scratch.slew[pin * 2 + 1];
    load[pin] = scratch.load[pin];
    holdLoad[pin] = scratch.holdLoad[pin];
    charge[pin] = scratch.charge[pin];
  }
  for (int leafIndex : scratch.leaves) {
    size_t entry = static_cast<size_t>(leafIndex);
    leafChange[entry] = scratch.leafChange[entry];
    leafBound[entry] = leafCharge(leafIndex, leafChange[entry]);
  }
  for (int pinValue : scratch.carried) {
    size_t pin = static_cast<size_t>(pinValue);
    for (size_t index = 0; index < 4; ++index)
      propagatedArrival[pin * 4 + index] = scratch.arrival[pin * 4 + index];
    propagatedSlew[pin * 2] = scratch.slew[pin * 2];
    propagatedSlew[pin * 2 + 1] = scratch.slew[pin * 2 + 1];
  }
  for (const auto& edit : scratch.edits)
    committedMaster[static_cast<size_t>(edit.instance)] = edit.master;
}

void SceneTiming::restore(const CommitRecord& record) {
  // undo in reverse, so a pin or master written twice ends at its oldest value
  for (size_t index = record.masters.size(); index-- > 0;)
    committedMaster[static_cast<size_t>(record.masters[index].first)] = record.masters[index].second;
  for (size_t index = record.carried.size(); index-- > 0;) {
    size_t pin = static_cast<size_t>(record.carried[index]);
    const double* value = &record.propagated[index * 6];
    std::copy(value, value + 4, propagatedArrival.begin() + static_cast<long>(pin * 4));
    propagatedSlew[pin * 2] = value[4];
    propagatedSlew[pin * 2 + 1] = value[5];
  }
  for (size_t index = record.leaves.size(); index-- > 0;) {
    size_t entry = static_cast<size_t>(record.leaves[index]);
    leafChange[entry] = record.leafValues[index * 2];
    leafBound[entry] = record.leafValues[index * 2 + 1];
  }
  for (size_t index = record.pins.size(); index-- > 0;) {
    size_t pin = static_cast<size_t>(record.pins[index]);
    const double* value = &record.values[index * 13];
    std::copy(value, value + 4, arrival.begin() + static_cast<long>(pin * 4));
    std::copy(value + 4, value + 8, shift.begin() + static_cast<long>(pin * 4));
    slew[pin * 2] = value[8];
    slew[pin * 2 + 1] = value[9];
    load[pin] = value[10];
    holdLoad[pin] = value[11];
    charge[pin] = value[12];
  }
}

} // namespace chinook
