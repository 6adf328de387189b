// Predicted slacks after a change list
#include "chinook/commands.h"
#include "chinook/model.h"

#include <cstdio>
#include <map>

namespace chinook {

int runPredict(const Options& options) {
  int threads = static_cast<int>(options.integer("threads", 1));
  Design design = readExport(options.text("export"), threads);
  std::string changesPath = options.text("changes");
  std::vector<Change> changes = readChanges(changesPath);
  Model model(design, nullptr, threads);
  std::vector<Edit> edits = model.applyChanges(changes, changesPath);
  std::printf("predict: %zu instances changed\n", edits.size());

  TableWriter writer("record", "predicted", {"scene", "pin", "check", "slack"});
  size_t rows = 0;
  for (size_t sceneIndex = 0; sceneIndex < design.scenes.size(); ++sceneIndex) {
    const SceneTiming& timing = *model.scenes[sceneIndex];
    const SceneData& data = design.sceneData[sceneIndex];
    const std::string& scene = design.scenes[sceneIndex].name;

    // keep the worst record per pin and check
    std::map<std::pair<int, std::string>, double> worst;
    auto keep = [&worst](int pin, const std::string& check, double slack) {
      auto [entry, inserted] = worst.emplace(std::make_pair(pin, check), slack);
      if (!inserted)
        entry->second = std::min(entry->second, slack);
    };
    for (size_t index = 0; index < data.endpoints.size(); ++index)
      keep(data.endpoints[index].pin, checkName(data.endpoints[index].check),
           timing.endpointSlack(static_cast<int>(index)));
    for (size_t index = 0; index < data.limits.size(); ++index) {
      int owner = design.pins[static_cast<size_t>(data.limits[index].pin)].instance;
      if (owner >= 0 && model.masters[static_cast<size_t>(owner)] == removedMaster)
        continue;
      if (data.limits[index].kind != LimitKind::Fanout)
        keep(data.limits[index].pin, limitName(data.limits[index].kind), timing.limitSlack(static_cast<int>(index)));
    }
    for (const auto& [key, slack] : worst) {
      writer.add({scene, design.pins[static_cast<size_t>(key.first)].name, key.second, formatNumber(slack)});
      ++rows;
    }
  }
  writer.save(options.text("out"));
  std::printf("predict: %zu slacks written\n", rows);
  return ExitPass;
}

} // namespace chinook
