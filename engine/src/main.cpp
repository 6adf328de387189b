// chinook-engine command line
#include "chinook/commands.h"
#include "chinook/text.h"

#include <cstdio>
#include <exception>
#include <set>
#include <vector>

using namespace chinook;

namespace {

struct CommandSpec {
  const char* name;
  std::set<std::string> required;
  std::set<std::string> optional;
  int (*run)(const Options&);
};

const std::vector<CommandSpec> commands = {
    {"plan", {"export", "out"}, {"pinning", "structural-only", "threads"}, runPlan},
    {"recover", {"export", "round", "out"}, {"start", "mended", "exclude", "threads", "trade-seconds"}, runRecover},
    {"review", {"start", "before", "after", "changes", "out"}, {"mended", "threads", "traded", "scene-only"}, runReview},
    {"mend", {"start", "after", "out"}, {"noise", "routed", "spef", "threads"}, runMend},
    {"predict", {"export", "changes", "out"}, {"threads"}, runPredict},
    {"pinning", {"export", "out"}, {"changes", "start", "mended", "stopped", "dropped", "threads"}, runPinningReport},
    {"region", {"export", "changes", "items", "rule", "out"}, {"routed", "spef", "threads"}, runRegion},
};

const std::set<std::string> flags = {"structural-only", "traded", "scene-only"};

void usage() {
  std::fprintf(stderr,
               "usage: chinook-engine plan --export DIR --out CHANGES [--pinning FILE] [--structural-only] [--threads N]\n"
               "       chinook-engine recover --export DIR --round N --out CHANGES [--start DIR] [--mended DIR] [--exclude FILE] [--trade-seconds S]\n"
               "       chinook-engine review --start DIR --before DIR --after DIR --changes CHANGES --out UNDO [--mended DIR] [--traded]\n"
               "                             [--scene-only]\n"
               "       chinook-engine mend --start DIR --after DIR --out CHANGES [--noise FILE] [--routed ROUTED --spef SPEF]\n"
               "       chinook-engine predict --export DIR --changes CHANGES --out PREDICTED\n"
               "       chinook-engine pinning --export DIR [--changes CHANGES] [--start DIR] [--mended DIR] [--stopped RULE]\n"
               "                              [--dropped DROPPED] --out PINNING\n"
               "       chinook-engine region --export DIR --changes CHANGES --items ITEMS --rule RULE --out DROPPED\n"
               "                             [--routed ROUTED --spef SPEF]\n");
}

} // namespace

namespace chinook {

std::string Options::text(const std::string& name) const { return values.at(name); }

std::string Options::text(const std::string& name, const std::string& fallback) const {
  auto found = values.find(name);
  return found == values.end() ? fallback : found->second;
}

long Options::integer(const std::string& name, long fallback) const {
  auto found = values.find(name);
  if (found == values.end())
    return fallback;
  double value;
  if (!parseDouble(found->second, value) || value != static_cast<long>(value))
    throw InputError("command line", "--" + name, "expected an integer, found '" + found->second + "'");
  return static_cast<long>(value);
}

} // namespace chinook

int main(int argc, char** argv) {
  try {
    if (argc < 2) {
      usage();
      throw InputError("command line", "subcommand", "missing");
    }
    Options options;
    options.command = argv[1];
    const CommandSpec* spec = nullptr;
    for (const auto& entry : commands)
      if (options.command == entry.name)
        spec = &entry;
    if (!spec)
      throw InputError("command line", options.command, "unknown subcommand");

    // read options
    for (int index = 2; index < argc; ++index) {
      std::string word = argv[index];
      if (word.rfind("--", 0) != 0)
        throw InputError("command line", word, "expected an option");
      std::string name = word.substr(2);
      if (!spec->required.count(name) && !spec->optional.count(name))
        throw InputError("command line", word, "unknown option for " + options.command);
      if (options.values.count(name))
        throw InputError("command line", word, "given twice");
      if (flags.count(name)) {
        options.values[name] = "1";
        continue;
      }
      if (index + 1 >= argc)
        throw InputError("command line", word, "needs a value");
      options.values[name] = argv[++index];
    }
    for (const auto& name : spec->required)
      if (!options.has(name))
        throw InputError("command line", "--" + name, "missing");
    if (options.integer("threads", 1) < 1)
      throw InputError("command line", "--threads", "must be at least 1");
    return spec->run(options);
  } catch (const InputError& error) {
    std::fprintf(stderr, "chinook-engine: error: %s\n", error.what());
    return ExitInput;
  } catch (const std::bad_alloc&) {
    std::fprintf(stderr, "chinook-engine: error: memory: allocation: out of memory\n");
    return ExitInput;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "chinook-engine: error: internal: %s: unexpected failure\n", error.what());
    return ExitInput;
  }
}
