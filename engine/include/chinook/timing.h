// Delta timing of one scene
#pragma once

#include "chinook/design.h"
#include "chinook/text.h"

#include <cstdint>
#include <queue>
#include <utility>
#include <vector>

namespace chinook {

// A removed buffer carries this master
constexpr int removedMaster = -2;

// Clock-side charge that a check failing at the start may take from register swaps, ps
constexpr double clockTolerance = 0.05;

struct Edit {
  int instance = -1;
  int master = -1;
};

struct Guard {
  bool enabled = true;
  double setup = 2.0;
  double hold = 2.0;
  double slewMargin = 0.0; // percent
  double capMargin = 0.0;  // percent
  bool stopAtFailure = true;
  bool endpointsOnly = false; // judge setup and hold at endpoints alone
  bool trade = false;         // failing endpoints held by the scene's TNS and WNS alone
  // twice the margins on a pin whose driver no flavor swap can make faster
  bool doubleMarginUnmendable = false;
  // a structural edit's gain must clear the guard on a pin it reaches
  bool structural = false;
};

enum class BlockKind { None, Setup, Hold, Slew, Cap };

struct TrialResult {
  bool ok = true;
  double use = 0.0;             // largest budget loss over the reached pins
  double gain = 0.0;            // largest setup budget gained
  double holdGain = 0.0;        // largest hold budget gained
  double tnsChange = 0.0;        // change of the scene's setup TNS (negative when worse)
  double worstSlack = infinity; // worst setup slack among the reached endpoints
  int worstPin = -1;            // the endpoint pin with that slack
  BlockKind kind = BlockKind::None;
  int pin = -1;                 // worst blocking pin
  double margin = infinity;     // its budget less the guard (negative when blocked)
  size_t reached = 0;

  void merge(const TrialResult& other);
};

// Per-thread overlay of changed pin values
class Scratch {
public:
  void prepare(size_t pins, size_t instances, size_t nets);
  // pins that the last trial on this overlay computed
  const std::vector<int>& touchedPins() const { return touched; }

private:
  friend class SceneTiming;
  uint32_t epoch = 0;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<uint32_t> masterStamp;
  std::vector<int> master;
  std::vector<double> arrival; // 4 per pin
  std::vector<double> slew;    // 2 per pin
  std::vector<double> load;
  std::vector<double> holdLoad; // lower bound of the load, for early delays
  std::vector<double> shift;   // 4 per pin, required time shift from constraint changes
  std::vector<uint32_t> netStamp;
  std::vector<double> mergedLoad; // per net, output load of the removed buffers it now drives
  std::vector<double> charge;     // per pin, clock-side charge of register swaps
  std::vector<uint32_t> leafStamp; // per leaf
  std::vector<double> leafChange;  // per leaf, clock-pin capacitance change in this trial
  std::vector<int> leaves;         // leaves whose clock-pin load changes in this trial
  std::vector<int> touched;
  std::vector<int> carried; // pins whose change went on to their fanout
  std::vector<Edit> edits;
  std::priority_queue<std::pair<int, int>, std::vector<std::pair<int, int>>, std::greater<>> queue;
};

// Values that a commit overwrote, so that it can be taken back exactly
struct CommitRecord {
  std::vector<int> pins;
  std::vector<double> values; // per pin: arrival, shift, slew, load, hold load, charge
  std::vector<int> carried;
  std::vector<double> propagated; // per carried pin: arrival and slew its fanout was timed from
  std::vector<int> leaves;
  std::vector<double> leafValues; // per leaf: change and bound
  std::vector<std::pair<int, int>> masters;
};

class SceneTiming {
public:
  // The start export sets the targets of failing endpoints (null for this export)
  SceneTiming(const Design& design, size_t scene, const Design* start);

  TrialResult evaluate(const std::vector<Edit>& edits, const std::vector<int>& masters,
                       Scratch& scratch, const Guard& guard, double threshold) const;
  void commit(const Scratch& scratch, CommitRecord* record = nullptr);
  void restore(const CommitRecord& record);

  // Count register swaps that the export already holds (master changed from the given one) as
  // charged on their leaves, so an undo gives their charge back
  void chargeEarlierSwap(int instance, int fromMaster);

  const Design& design;
  size_t scene;
  int corner;
  const SceneData& data;

  // budgets against the targets (infinity where there is no requirement)
  double setupBudget(int pin) const;
  double holdBudget(int pin) const;
  // setup budget against the endpoints that pass at the start alone
  double passingSetupBudget(int pin) const;
  double targetSlack(int endpoint) const { return endpointTarget[static_cast<size_t>(endpoint)]; }

  // predicted figures in the current state
  double endpointSlack(int endpoint) const;
  // worst setup or recovery slack of an endpoint pin, infinity for any other pin
  double setupSlackOfPin(int pin) const;
  // Setup slack change of each endpoint pin that the last trial on this scratch reached
  std::vector<std::pair<int, double>> setupChanges(const Scratch& scratch) const;
  double limitValue(int limit) const;
  double limitSlack(int limit) const;
  double arrivalOf(int pin, int index) const { return arrival[static_cast<size_t>(pin) * 4 + static_cast<size_t>(index)]; }
  double slewLimitOf(int pin) const { return limitFor(pin, masterNow(pin), false); }
  double capLimitOf(int pin) const { return limitFor(pin, masterNow(pin), true); }

  // graph queries
  struct Arc {
    int instance = -1;
    int from = -1;
    int to = -1;
    Sense sense = Sense::NonUnate;
    int edge = 0; // 1 rising, 2 falling clock edge
    double delay[4] = {0, 0, 0, 0};
    // Delay that leads to the worst-slack arrival at the output, missing where the arc carries
    // no constrained path in that view
    double effective[4] = {0, 0, 0, 0};
    double table[6] = {0, 0, 0, 0, 0, 0};
    bool matched = false;
    // Load at which the old master's early table gives the exported early delay, and that value
    double effectiveLoad[2] = {missing, missing};
    double effectiveTable[2] = {0, 0};
  };
  const std::vector<Arc>& arcList() const { return arcs; }
  std::vector<int> inArcs(int pin) const;
  std::vector<int> outArcs(int pin) const;
  int driverOf(int pin) const { return driver[static_cast<size_t>(pin)]; }
  int levelOf(int pin) const { return level[static_cast<size_t>(pin)]; }
  double wireDelay(int sink, int index) const;
  double arcDelay(int arc, int index) const { return arcs[static_cast<size_t>(arc)].delay[index]; }

  // leaf clock nets of registers
  struct Leaf {
    int net = -1;
    std::vector<int> registers;
    std::vector<int> checks; // endpoint pins captured or launched by the leaf's registers
  };
  int leafOf(int instance) const { return instanceLeaf[static_cast<size_t>(instance)]; }
  const Leaf& leaf(int index) const { return leaves[static_cast<size_t>(index)]; }
  // bound of the leaf's clock arrival shift for a summed clock-pin change (ps), and the driver's slew change
  double leafCharge(int index, double change, double* slewShift = nullptr) const;
  double clockChargeOf(int pin) const { return charge[static_cast<size_t>(pin)]; }

private:
  size_t pinCount;
  double derate[2];
  std::vector<double> baseArrival, baseSlew, baseLoad;
  void findEffectiveLoads(Arc& arc, const LibertyCell* cell) const;
  // smallest CRPR credit of any path through each pin (ps)
  std::vector<double> pinCredit;
  void findCredits();
  std::vector<double> arrival, slew, load, holdLoad, shift;
  // values that each pin's fanout was last timed from; smaller changes build up here
  std::vector<double> propagatedArrival, propagatedSlew;
  std::vector<double> target;        // 4 per pin
  std::vector<double> passingTarget; // 4 per pin, from endpoints that pass at the start
  std::vector<double> slewLimit, capLimit;
  std::vector<double> anchorArrival; // 4 per cell output pin
  std::vector<double> anchorSlew;    // 2 per cell output pin
  std::vector<double> endpointTarget; // target slack per endpoint record
  std::vector<int> level;
  std::vector<int> driver;
  std::vector<int> constraintClock; // clock pin of a constrained data pin, else -1
  std::vector<char> endpointViews;  // bit 0 setup, bit 1 hold
  std::vector<double> lateEndpointSlack; // worst exported setup or recovery slack per pin
  std::vector<char> failingCheck;        // bit 0 setup, bit 1 hold: the pin's check fails at the start

  std::vector<int> committedMaster;

  std::vector<Leaf> leaves;
  std::vector<int> instanceLeaf;  // leaf of a register's clock pin, else -1
  std::vector<int> registerClock; // clock pin of a register on a leaf, else -1
  std::vector<double> leafChange; // committed clock-pin capacitance change per leaf, fF
  std::vector<double> leafBound;  // committed charge per leaf, ps
  std::vector<double> charge;     // committed charge per pin, ps
  void buildLeaves();

  int inputPinOf(int instance) const;
  int masterNow(int pin) const;
  // Limit of a pin under another master, which follows the Liberty limit where that was the tighter one
  double limitFor(int pin, int master, bool cap) const;
  std::vector<Arc> arcs;
  std::vector<int> inStart, inIndex, outStart, outIndex;

  double baseSlack(size_t pin, size_t slot) const;
  double endpointMove(size_t pin, int view, const double* arrivalValues, const double* shiftValues) const;
  void buildGraph();
  void computeEffectiveDelays();
  void computeLevels();
  void computeTargets(const Design* start);

  void tables(const LibertyCell* cell, const Arc& arc, const double* inputSlew, double outputLoad,
              double* result, bool& found) const;
  void constraintShift(const LibertyCell* cell, const LibertyCell* baseCell, int pin,
                       int clockPin, const double* pinSlew, const double* clockSlew,
                       double* result) const;
};

} // namespace chinook
