// Liberty reader
#pragma once

#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

namespace chinook {

enum class Axis { Slew, Load, RelatedSlew, Other };

struct LookupTable {
  Axis axis1 = Axis::Other;
  Axis axis2 = Axis::Other;
  std::vector<double> index1;
  std::vector<double> index2;
  std::vector<double> values;

  bool empty() const { return values.empty(); }
  double lookup(double slew, double load, double relatedSlew = 0.0) const;
};

enum class Sense { Positive, Negative, NonUnate };

enum class ArcKind { Combinational, RisingEdge, FallingEdge, Setup, Hold, Other };

struct LibertyArc {
  int from = -1; // pin name id
  int to = -1;
  ArcKind kind = ArcKind::Combinational;
  Sense sense = Sense::NonUnate;
  LookupTable cellRise, cellFall, riseTransition, fallTransition;
  LookupTable riseConstraint, fallConstraint;
};

struct LibertyPin {
  std::string name;
  int nameId = -1;
  bool input = false;
  bool output = false;
  double capacitance = 0.0;
  double maxCapacitance = -1.0;
  double maxTransition = -1.0;
  std::string function;
  std::string threeState;
};

struct LibertyCell {
  std::string name;
  double area = 0.0;
  double leakage = 0.0; // pW
  std::vector<LibertyPin> pins;
  std::vector<LibertyArc> arcs;
  std::string sequential; // ff or latch description, normalized

  const LibertyPin* findPin(int nameId) const;
  const LibertyPin* findPin(const std::string& name) const;
};

struct LibertyLibrary {
  std::string path;
  std::string name;
  std::vector<std::unique_ptr<LibertyCell>> cells;
};

// Pin names are interned so that arcs can be matched by integer
int pinNameId(const std::string& name);
const std::string& pinNameText(int id);

std::unique_ptr<LibertyLibrary> readLiberty(const std::string& path);

std::string normalizeFunction(const std::string& function);

} // namespace chinook
