// Block model over all scenes
#pragma once

#include "chinook/timing.h"

#include <memory>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

namespace chinook {

struct Change {
  std::string step;
  std::string edit;
  std::string instance;
  std::string oldMaster;
  std::string newMaster;
  std::string x = "-";
  std::string y = "-";
  std::string orient = "-";
  std::string nets = "-";
};

std::vector<Change> readChanges(const std::string& path);
void writeChanges(const std::string& path, const std::vector<Change>& changes);

class Model {
public:
  Model(const Design& design, const Design* start, int threads);

  const Design& design;
  int threads;
  std::vector<int> masters;
  std::vector<std::unique_ptr<SceneTiming>> scenes;

  Guard swapGuard() const;
  // removals and downsizes: structural and reroute guards, structural margins
  Guard structuralGuard() const;

  // Every scene side by side; keeps the overlays for commit()
  TrialResult evaluate(const std::vector<Edit>& edits, const Guard& guard,
                       std::vector<TrialResult>* perScene = nullptr, double threshold = 0.1);
  // What a commit overwrote in every scene, to take a tentative commit back
  struct Checkpoint {
    std::vector<CommitRecord> scenes;
    std::vector<std::pair<int, int>> masters;
  };
  void commit(const std::vector<Edit>& edits, Checkpoint* checkpoint = nullptr);
  void restore(const Checkpoint& checkpoint);
  // One scene after another on the caller's own overlay, for parallel screening
  TrialResult screen(const std::vector<Edit>& edits, const Guard& guard, Scratch& scratch,
                     std::vector<TrialResult>* perScene = nullptr) const;
  // Apply edits without any guard
  void apply(const std::vector<Edit>& edits, double threshold = 0.02);
  // Charge register swaps that the export already holds on their leaves, so an undo gives the charge back
  void chargeEarlierSwaps(const std::vector<Edit>& earlier);

  // Apply swap, resize and remove lines of a change list; returns the edits applied.
  // With reflected set, lines whose result the export already shows are skipped.
  std::vector<Edit> applyChanges(const std::vector<Change>& changes, const std::string& path, bool reflected = false);

  Scratch& workerScratch(int worker) { return *scratches[static_cast<size_t>(worker)]; }
  double leakageOf(int master) const {
    return master < 0 ? 0.0 : design.masters[static_cast<size_t>(master)].leakage;
  }

private:
  std::vector<std::unique_ptr<Scratch>> scratches;
  std::unique_ptr<WorkerPool> pool;
};

// Instances whose swaps can move a pin: its fanin cone and every load of each net in it. The
// registers that launch into the cone are added to launching where given.
std::vector<int> coneInstances(const Design& design, const SceneTiming& timing, const std::vector<int>& pins,
                               std::vector<int>* launching = nullptr, std::vector<int>* nets = nullptr);

// Undo region of reviewed items: their cones, and every register on the leaf clock net of a
// capturing register or of a register that launches into a cone
std::vector<int> regionInstances(const Design& design, const SceneTiming& timing, const std::vector<int>& pins);

// Instances in the cones of each failing scene's setup endpoints within the reroute guard of its WNS
std::vector<char> worstConeInstances(const Model& model, size_t* endpoints = nullptr);

// Nets of a buffer that can be removed
struct RemovalNets {
  int input = -1;
  int output = -1;
  bool portLoad = false; // the output net feeds a port, so the removal keeps the output net
};
bool removableNets(const Design& design, const Instance& instance, RemovalNets& nets);

// Removals of one batch: never two buffers in series, and no second buffer on an input net
// whose removal keeps its output net for a port
class RemovalSet {
public:
  bool conflicts(const RemovalNets& nets) const;
  void add(const RemovalNets& nets);

private:
  std::set<int> inputs, outputs, portInputs;
};

// Rules that kept buffers from removal, by instance (empty where none)
std::vector<std::string> keptRules(const Design& design, const std::vector<char>& worstCone, const RemovalSet& removed);

std::vector<std::string> readNameList(const std::string& path);

// A net that the structural route laid, with the instance of the edit behind it
struct RoutedNet {
  std::string net;
  std::string instance;
};
std::vector<RoutedNet> readRoutedNets(const std::string& path);

// Nets with a coupling capacitor above zero to each routed net in a SPEF file, by name
std::unordered_map<std::string, std::set<std::string>> readCoupling(const std::string& path,
                                                                    const std::set<std::string>& routed);

// Slacks of one scene of an export, by pin name, with its WNS and TNS
struct SceneReference {
  std::unordered_map<std::string, double> late, early, slew, cap;
  double wns = 0.0;
  double tns = 0.0;
};
SceneReference referenceOf(const Design& design, const std::string& scene);

struct SceneFigures {
  double wns = 0.0;
  double tns = 0.0;
  int newHold = 0;
  int newSlew = 0;
  int newCap = 0;
};
// Predicted figures of a scene in the model's state, against the start
SceneFigures figuresOf(const SceneTiming& timing, const SceneReference& start);
// Worst late slack of every setup or recovery endpoint pin in the model's state
std::unordered_map<int, double> lateSlackByPin(const SceneTiming& timing);
// Setup WNS and TNS alone, which is much cheaper on a large block
SceneFigures setupFiguresOf(const SceneTiming& timing);

// Rerun noise per scene, from a run record
struct Noise {
  double wns = 0.0;
  double tns = 0.0;
  double endpoint = -1.0; // largest endpoint change, -1 when the record has none
};
std::unordered_map<std::string, Noise> readNoise(const std::string& path);

// A traded swap pays this much more setup TNS than predicted, to cover the engine's error
constexpr double tradeSafety = 1.25;
// Scene totals are compared with their limits exactly, but sums of the same slacks taken in another
// order differ in their last bits
constexpr double sumRounding = 1e-6;
// Scene figures closer than this are a tie in the pinning report and the scene-level undo
constexpr double sceneTie = 1e-4;

// Trades behind the reported state: the step of each buyer's traded swap by instance (empty where
// the cell is no buyer), the cells whose last change was an undo, the figures of the start and of
// the mended state that the sellers' limits take, and why recovery stopped
struct PinningTrades {
  std::vector<std::string> buyerStep;
  std::vector<char> undone;
  std::vector<SceneReference> start, mended;
  std::string stopped;
};

// Pinning report of the model's state, with the rules that kept buffers where known
void writePinning(Model& model, const std::string& path, const std::vector<std::string>& rules = {},
                  const PinningTrades& trades = {});

} // namespace chinook
