// Tables, numbers and errors
#pragma once

#include <cmath>
#include <functional>
#include <limits>
#include <memory>
#include <stdexcept>
#include <string>
#include <string_view>
#include <vector>

namespace chinook {

// Bad input, reported with its file and item
class InputError : public std::runtime_error {
public:
  InputError(const std::string& file, const std::string& item, const std::string& reason)
      : std::runtime_error(file + ": " + item + ": " + reason) {}
};

constexpr double missing = std::numeric_limits<double>::quiet_NaN();
constexpr double infinity = std::numeric_limits<double>::infinity();

inline bool present(double value) { return !std::isnan(value); }

std::vector<std::string_view> split(std::string_view text, char separator);
std::string_view trim(std::string_view text);
bool parseDouble(std::string_view text, double& value);
std::string formatNumber(double value);
std::string joinPath(const std::string& folder, const std::string& name);
std::string readWholeFile(const std::string& path);

// One record of a table, with the context needed for error messages
class Record {
public:
  const std::string* path = nullptr;
  const std::vector<std::string>* columns = nullptr;
  size_t line = 0;
  std::vector<std::string_view> fields;

  std::string text(size_t column) const { return std::string(fields[column]); }
  std::string_view view(size_t column) const { return fields[column]; }
  bool isMissing(size_t column) const { return fields[column] == "-"; }
  double number(size_t column) const;
  double numberOrMissing(size_t column) const;
  long integer(size_t column) const;
  [[noreturn]] void fail(size_t column, const std::string& reason) const;
  [[noreturn]] void fail(const std::string& reason) const;
};

// Read a chinook table, checking format line, version, units and header
void readTable(const std::string& path, const std::string& format,
               const std::vector<std::string>& tableNames,
               const std::vector<std::string>& columns,
               const std::function<void(const Record&)>& handle);

// Write a chinook table
class TableWriter {
public:
  TableWriter(const std::string& format, const std::string& table,
              const std::vector<std::string>& columns);
  void add(const std::vector<std::string>& fields);
  void save(const std::string& path) const;
  const std::string& text() const { return buffer; }

private:
  size_t columnCount;
  std::string buffer;
};

const char* unitFields();

// Run body(index) for index in [0, count) on up to threads workers
void parallelFor(size_t count, int threads, const std::function<void(size_t, int)>& body);

// Workers kept alive between many short parallel loops
class WorkerPool {
public:
  explicit WorkerPool(int threads);
  ~WorkerPool();
  WorkerPool(const WorkerPool&) = delete;
  WorkerPool& operator=(const WorkerPool&) = delete;
  void run(size_t count, const std::function<void(size_t)>& body);

private:
  struct State;
  std::unique_ptr<State> state;
};

} // namespace chinook
