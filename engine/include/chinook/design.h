// Export folder and design model
#pragma once

#include "chinook/liberty.h"
#include "chinook/text.h"

#include <array>
#include <memory>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

namespace chinook {

enum class InstanceClass { Free, Buffer, Untouchable };
enum class Check { Setup, Hold, Recovery, Removal };
enum class LimitKind { Slew, Cap, Fanout };

inline bool isLateCheck(Check check) { return check == Check::Setup || check == Check::Recovery; }
const char* checkName(Check check);
const char* limitName(LimitKind kind);

// Timing views are indexed as view * 2 + transition
enum { Late = 0, Early = 1 };
enum { Rise = 0, Fall = 1 };

struct Master {
  std::string name;
  double width = 0.0;
  double height = 0.0;
  std::string footprint;
  std::string lefClass;
  int flavor = -1;
  int family = -1;
  double area = 0.0;
  double leakage = 0.0;                    // pW at the typical corner
  std::vector<const LibertyCell*> cells;   // per corner
};

struct Instance {
  std::string name;
  int master = -1;
  double x = 0.0;
  double y = 0.0;
  std::string orient;
  std::string status;
  InstanceClass kind = InstanceClass::Free;
  std::string reason;
  std::vector<int> pins;
};

struct Net {
  std::string name;
  int driver = -1;
  std::vector<int> sinks;
  std::string flags;
  bool clock = false;
  bool dontTouch = false;
  double wireCap = 0.0;
  double wireRes = 0.0;
};

struct Pin {
  std::string name;
  int instance = -1;  // -1 for a top-level port
  int libraryPin = -1; // interned pin name
  int net = -1;
  bool output = false;
  double x = missing;
  double y = missing;
  double cap = 0.0;
};

struct SceneInfo {
  std::string name;
  std::string mode;
  std::string corner;
  std::string role;
  int cornerIndex = -1;
};

struct ArcRecord {
  int instance = -1;
  int from = -1;
  int to = -1;
  double delay[4] = {0, 0, 0, 0};
  Sense sense = Sense::NonUnate;
};

struct EndpointRecord {
  int pin = -1;
  Check check = Check::Setup;
  std::string clock;
  double slack = 0.0;
};

struct LimitRecord {
  int pin = -1;
  LimitKind kind = LimitKind::Slew;
  double value = 0.0;
  double limit = 0.0;
  double slack = 0.0;
};

struct SceneData {
  std::array<std::vector<double>, 4> arrival;
  std::array<std::vector<double>, 4> required;
  std::array<std::vector<double>, 2> slew;
  std::vector<double> load;
  std::vector<double> maxSlew;
  std::vector<double> maxCap;
  std::vector<char> constant;
  std::vector<ArcRecord> arcs;
  std::vector<EndpointRecord> endpoints;
  std::vector<LimitRecord> limits;
  // worst slack without CRPR credit, per view and transition; all missing without crpr_S.tsv
  std::array<std::vector<double>, 4> uncredited;
  double cellDerate[2] = {1.0, 1.0}; // late, early
  double netDerate[2] = {1.0, 1.0};
};

struct LibertyRecord {
  std::string flavor; // empty for a macro library
  std::string corner;
  std::string file;
};

class Design {
public:
  std::string folder;
  std::string name;
  std::string state;
  std::vector<std::string> flavors;
  std::vector<SceneInfo> scenes;
  std::vector<std::string> corners;
  int typicalCorner = -1;
  std::vector<LibertyRecord> libertyFiles;
  std::set<std::string> tables; // listed in the manifest
  double guardSwap = 2.0;
  double guardReroute = 0.0;
  double marginSlew = 0.0;
  double marginCap = 0.0;
  // structural figures default to the swap guard and twice the swap margins
  double guardStructural = missing;
  double guardStructuralHold = missing;
  double guardRerouteHold = missing;
  double marginStructuralSlew = missing;
  double marginStructuralCap = missing;

  std::vector<Master> masters;
  std::vector<Instance> instances;
  std::vector<Net> nets;
  std::vector<Pin> pins;
  std::vector<SceneData> sceneData;
  std::vector<std::shared_ptr<LibertyLibrary>> libraries;
  std::vector<std::vector<int>> families;

  int findMaster(const std::string& text) const;
  int findInstance(const std::string& text) const;
  int findNet(const std::string& text) const;
  int findPin(const std::string& text) const;
  int leastLeakyFlavor() const { return static_cast<int>(flavors.size()) - 1; }
  const LibertyCell* cellOf(int master, int corner) const;
  double pinCap(int master, int libraryPin, int corner) const;

  // Swap target one flavor step away (+1 less leaky, -1 more leaky), or -1
  int flavorNeighbor(int master, int step) const;
  // Smaller masters of the same family and flavor, largest first
  std::vector<int> smallerMasters(int master) const;

  std::unordered_map<std::string, int> masterIndex;
  std::unordered_map<std::string, int> instanceIndex;
  std::unordered_map<std::string, int> netIndex;
  std::unordered_map<std::string, int> pinIndex;
};

// Read an export folder and the Liberty files its manifest names
Design readExport(const std::string& folder, int threads, bool loadLiberty = true);

// Share the Liberty data of another export of the same block
void adoptLibrary(Design& design, const Design& source);

} // namespace chinook
