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
  const char* usage;
};

const std::vector<CommandSpec> commands = {
    {"plan", {"export", "out"}, {"pinning", "structural-only", "threads"}, runPlan,
     "plan --export DIR --out CHANGES [--pinning FILE] [--structural-only] [--threads N]"},
    {"recover", {"export", "round", "out"}, {"start", "mended", "exclude", "threads", "trade-seconds"}, runRecover,
     "recover --export DIR --round N --out CHANGES [--start DIR] [--mended DIR] [--exclude FILE]\n"
     "[--trade-seconds S] [--threads N]"},
    {"review", {"start", "before", "after", "changes", "out"}, {"mended", "threads", "traded", "scene-only"}, runReview,
     "review --start DIR --before DIR --after DIR --changes CHANGES --out UNDO [--mended DIR] [--traded]\n"
     "[--scene-only] [--threads N]"},
    {"mend", {"start", "after", "out"}, {"noise", "routed", "spef", "threads"}, runMend,
     "mend --start DIR --after DIR --out CHANGES [--noise FILE] [--routed ROUTED --spef SPEF]\n"
     "[--threads N]"},
    {"predict", {"export", "changes", "out"}, {"threads"}, runPredict,
     "predict --export DIR --changes CHANGES --out PREDICTED [--threads N]"},
    {"pinning", {"export", "out"}, {"changes", "start", "mended", "stopped", "dropped", "threads"}, runPinningReport,
     "pinning --export DIR --out PINNING [--changes CHANGES] [--start DIR] [--mended DIR] [--stopped RULE]\n"
     "[--dropped DROPPED] [--threads N]"},
    {"region", {"export", "changes", "items", "rule", "out"}, {"routed", "spef", "threads"}, runRegion,
     "region --export DIR --changes CHANGES --items ITEMS --rule RULE --out DROPPED\n"
     "[--routed ROUTED --spef SPEF] [--threads N]"},
};

const std::set<std::string> flags = {"structural-only", "traded", "scene-only"};

// Continuation lines of a usage are indented under the first option.
void usage(std::FILE* stream, const CommandSpec* only = nullptr) {
  bool first = true;
  for (const auto& entry : commands) {
    if (only && only != &entry)
      continue;
    std::string text = entry.usage;
    std::string indent(std::string("usage: chinook-engine ").size() + std::string(entry.name).size() + 1, ' ');
    for (size_t at = text.find('\n'); at != std::string::npos; at = text.find('\n', at + 1))
      text.insert(at + 1, indent);
    std::fprintf(stream, "%s chinook-engine %s\n", first ? "usage:" : "      ", text.c_str());
    first = false;
  }
}

bool isHelp(const std::string& word) { return word == "--help" || word == "-h"; }

// Read the options of one subcommand.
Options commandLine(const CommandSpec& spec, int argc, char** argv) {
  Options options;
  options.command = spec.name;
  for (int index = 2; index < argc; ++index) {
    std::string word = argv[index];
    if (word.rfind("--", 0) != 0)
      throw InputError("command line", word, "expected an option");
    std::string name = word.substr(2);
    if (!spec.required.count(name) && !spec.optional.count(name))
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
  for (const auto& name : spec.required)
    if (!options.has(name))
      throw InputError("command line", "--" + name, "missing");
  if (options.integer("threads", 1) < 1)
    throw InputError("command line", "--threads", "must be at least 1");
  return options;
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
  // A command-line error is followed by the usage of its subcommand, or of all.
  bool lineError = true;
  const CommandSpec* spec = nullptr;
  try {
    if (argc < 2)
      throw InputError("command line", "subcommand", "missing");
    std::string command = argv[1];
    if (isHelp(command)) {
      usage(stdout);
      return ExitPass;
    }
    for (const auto& entry : commands)
      if (command == entry.name)
        spec = &entry;
    if (!spec)
      throw InputError("command line", command, "unknown subcommand");
    for (int index = 2; index < argc; ++index)
      if (isHelp(argv[index])) {
        usage(stdout, spec);
        return ExitPass;
      }
    Options options = commandLine(*spec, argc, argv);
    lineError = false;
    return spec->run(options);
  } catch (const InputError& error) {
    std::fprintf(stderr, "chinook-engine: error: %s\n", error.what());
    if (lineError)
      usage(stderr, spec);
    return ExitInput;
  } catch (const std::bad_alloc&) {
    std::fprintf(stderr, "chinook-engine: error: memory: allocation: out of memory\n");
    return ExitInput;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "chinook-engine: error: internal: %s: unexpected failure\n", error.what());
    return ExitInput;
  }
}
