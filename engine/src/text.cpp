// Tables, numbers and errors
#include "chinook/text.h"

#include <atomic>
#include <condition_variable>
#include <charconv>
#include <cstdio>
#include <exception>
#include <fstream>
#include <mutex>
#include <sstream>
#include <thread>

namespace chinook {

namespace {

const std::vector<std::pair<std::string, std::string>> knownUnits = {
    {"time", "ps"}, {"cap", "fF"}, {"length", "um"}, {"power", "pW"}, {"res", "ohm"}};

} // namespace

const char* unitFields() { return "time=ps cap=fF length=um power=pW res=ohm"; }

std::vector<std::string_view> split(std::string_view text, char separator) {
  std::vector<std::string_view> parts;
  size_t start = 0;
  while (true) {
    size_t end = text.find(separator, start);
    if (end == std::string_view::npos) {
      parts.push_back(text.substr(start));
      return parts;
    }
    parts.push_back(text.substr(start, end - start));
    start = end + 1;
  }
}

std::string_view trim(std::string_view text) {
  size_t begin = 0;
  size_t end = text.size();
  while (begin < end && (text[begin] == ' ' || text[begin] == '\t' || text[begin] == '\r' ||
                         text[begin] == '\n'))
    ++begin;
  while (end > begin && (text[end - 1] == ' ' || text[end - 1] == '\t' ||
                         text[end - 1] == '\r' || text[end - 1] == '\n'))
    --end;
  return text.substr(begin, end - begin);
}

bool parseDouble(std::string_view text, double& value) {
  if (text.empty())
    return false;
  const char* begin = text.data();
  const char* end = begin + text.size();
  if (*begin == '+')
    ++begin;
  auto result = std::from_chars(begin, end, value);
  return result.ec == std::errc() && result.ptr == end && std::isfinite(value);
}

std::string formatNumber(double value) {
  if (!present(value))
    return "-";
  char text[64];
  std::snprintf(text, sizeof text, "%.4f", value);
  std::string result(text);
  size_t dot = result.find('.');
  if (dot != std::string::npos) {
    while (result.back() == '0')
      result.pop_back();
    if (result.back() == '.')
      result.pop_back();
  }
  if (result == "-0")
    result = "0";
  return result;
}

std::string joinPath(const std::string& folder, const std::string& name) {
  if (folder.empty() || (!name.empty() && name[0] == '/'))
    return name;
  if (folder.back() == '/')
    return folder + name;
  return folder + "/" + name;
}

std::string readWholeFile(const std::string& path) {
  std::ifstream stream(path, std::ios::binary);
  if (!stream)
    throw InputError(path, "file", "cannot be read");
  std::ostringstream content;
  content << stream.rdbuf();
  return content.str();
}

double Record::number(size_t column) const {
  double value;
  if (!parseDouble(fields[column], value))
    fail(column, "expected a number, found '" + std::string(fields[column]) + "'");
  return value;
}

double Record::numberOrMissing(size_t column) const {
  if (fields[column] == "-")
    return missing;
  return number(column);
}

long Record::integer(size_t column) const {
  long value = 0;
  auto text = fields[column];
  auto result = std::from_chars(text.data(), text.data() + text.size(), value);
  if (result.ec != std::errc() || result.ptr != text.data() + text.size())
    fail(column, "expected an integer, found '" + std::string(text) + "'");
  return value;
}

void Record::fail(size_t column, const std::string& reason) const {
  throw InputError(*path, "line " + std::to_string(line) + " " + (*columns)[column], reason);
}

void Record::fail(const std::string& reason) const {
  throw InputError(*path, "line " + std::to_string(line), reason);
}

void readTable(const std::string& path, const std::string& format,
               const std::vector<std::string>& tableNames,
               const std::vector<std::string>& columns,
               const std::function<void(const Record&)>& handle) {
  std::string content = readWholeFile(path);
  std::string_view rest(content);

  auto nextLine = [&rest](std::string_view& line) {
    if (rest.empty())
      return false;
    size_t end = rest.find('\n');
    if (end == std::string_view::npos) {
      line = rest;
      rest = {};
    } else {
      line = rest.substr(0, end);
      rest.remove_prefix(end + 1);
    }
    if (!line.empty() && line.back() == '\r')
      line.remove_suffix(1);
    return true;
  };

  // check format line
  std::string_view line;
  if (!nextLine(line))
    throw InputError(path, "line 1", "empty file, expected a format line");
  std::vector<std::string_view> words;
  for (auto word : split(line, ' '))
    if (!word.empty())
      words.push_back(word);
  if (words.size() < 4 || words[0] != "#chinook")
    throw InputError(path, "line 1", "expected '#chinook " + format + " VERSION TABLE UNITS...'");
  if (words[1] != format)
    throw InputError(path, "line 1 format", "unknown format '" + std::string(words[1]) +
                                                "', expected '" + format + "'");
  if (words[2] != "1")
    throw InputError(path, "line 1 version", "unknown version '" + std::string(words[2]) + "'");
  bool tableKnown = tableNames.empty();
  for (const auto& name : tableNames)
    tableKnown = tableKnown || words[3] == name;
  if (!tableKnown)
    throw InputError(path, "line 1 table", "unexpected table '" + std::string(words[3]) +
                                               "', expected '" + tableNames.front() + "'");
  for (size_t index = 4; index < words.size(); ++index) {
    auto unit = words[index];
    size_t equal = unit.find('=');
    bool known = false;
    if (equal != std::string_view::npos)
      for (const auto& [quantity, symbol] : knownUnits)
        known = known || (unit.substr(0, equal) == quantity && unit.substr(equal + 1) == symbol);
    if (!known)
      throw InputError(path, "line 1 unit", "unknown unit '" + std::string(unit) + "'");
  }

  // check header
  if (!nextLine(line))
    throw InputError(path, "line 2", "missing header line");
  auto header = split(line, '\t');
  bool same = header.size() == columns.size();
  for (size_t index = 0; same && index < columns.size(); ++index)
    same = header[index] == columns[index];
  if (!same) {
    std::string expected;
    for (const auto& column : columns)
      expected += (expected.empty() ? "" : " ") + column;
    throw InputError(path, "line 2 header", "expected columns '" + expected + "'");
  }

  // read records
  Record record;
  record.path = &path;
  record.columns = &columns;
  record.line = 2;
  while (nextLine(line)) {
    ++record.line;
    if (line.empty() && rest.empty())
      break;
    record.fields = split(line, '\t');
    if (record.fields.size() != columns.size())
      record.fail("expected " + std::to_string(columns.size()) + " fields, found " +
                  std::to_string(record.fields.size()));
    handle(record);
  }
}

TableWriter::TableWriter(const std::string& format, const std::string& table,
                         const std::vector<std::string>& columns)
    : columnCount(columns.size()) {
  buffer = "#chinook " + format + " 1 " + table + " " + unitFields() + "\n";
  for (size_t index = 0; index < columns.size(); ++index)
    buffer += (index ? "\t" : "") + columns[index];
  buffer += "\n";
}

void TableWriter::add(const std::vector<std::string>& fields) {
  if (fields.size() != columnCount)
    throw std::logic_error("table record with wrong field count");
  for (size_t index = 0; index < fields.size(); ++index) {
    buffer += index ? "\t" : "";
    buffer += fields[index].empty() ? std::string("-") : fields[index];
  }
  buffer += "\n";
}

void TableWriter::save(const std::string& path) const {
  std::ofstream stream(path, std::ios::binary);
  stream << buffer;
  stream.close();
  if (!stream)
    throw InputError(path, "file", "cannot be written");
}

void parallelFor(size_t count, int threads, const std::function<void(size_t, int)>& body) {
  if (threads <= 1 || count <= 1) {
    for (size_t index = 0; index < count; ++index)
      body(index, 0);
    return;
  }
  std::atomic<size_t> next{0};
  std::exception_ptr failure;
  std::mutex failureLock;
  auto worker = [&](int worker) {
    while (true) {
      size_t index = next.fetch_add(1);
      if (index >= count)
        return;
      try {
        body(index, worker);
      } catch (...) {
        std::lock_guard<std::mutex> guard(failureLock);
        if (!failure)
          failure = std::current_exception();
        next = count;
      }
    }
  };
  int workers = static_cast<int>(std::min<size_t>(count, static_cast<size_t>(threads)));
  std::vector<std::thread> pool;
  for (int index = 1; index < workers; ++index)
    pool.emplace_back(worker, index);
  worker(0);
  for (auto& thread : pool)
    thread.join();
  if (failure)
    std::rethrow_exception(failure);
}

struct WorkerPool::State {
  std::mutex lock;
  std::condition_variable wake;
  std::condition_variable finished;
  std::vector<std::thread> threads;
  const std::function<void(size_t)>* body = nullptr;
  size_t count = 0;
  std::atomic<size_t> next{0};
  size_t busy = 0;
  unsigned long generation = 0;
  bool stop = false;
  std::exception_ptr failure;

  void work() {
    while (true) {
      size_t index = next.fetch_add(1);
      if (index >= count)
        return;
      try {
        (*body)(index);
      } catch (...) {
        std::lock_guard<std::mutex> guard(lock);
        if (!failure)
          failure = std::current_exception();
      }
    }
  }
};

WorkerPool::WorkerPool(int threads) : state(std::make_unique<State>()) {
  for (int index = 1; index < threads; ++index)
    state->threads.emplace_back([this] {
      unsigned long seen = 0;
      while (true) {
        {
          std::unique_lock<std::mutex> guard(state->lock);
          state->wake.wait(guard, [&] { return state->stop || state->generation != seen; });
          if (state->stop)
            return;
          seen = state->generation;
        }
        state->work();
        std::lock_guard<std::mutex> guard(state->lock);
        if (--state->busy == 0)
          state->finished.notify_one();
      }
    });
}

WorkerPool::~WorkerPool() {
  {
    std::lock_guard<std::mutex> guard(state->lock);
    state->stop = true;
  }
  state->wake.notify_all();
  for (auto& thread : state->threads)
    thread.join();
}

void WorkerPool::run(size_t count, const std::function<void(size_t)>& body) {
  if (state->threads.empty() || count <= 1) {
    for (size_t index = 0; index < count; ++index)
      body(index);
    return;
  }
  {
    std::lock_guard<std::mutex> guard(state->lock);
    state->body = &body;
    state->count = count;
    state->next = 0;
    state->busy = state->threads.size();
    state->failure = nullptr;
    ++state->generation;
  }
  state->wake.notify_all();
  state->work();
  std::unique_lock<std::mutex> guard(state->lock);
  state->finished.wait(guard, [&] { return state->busy == 0; });
  if (state->failure)
    std::rethrow_exception(state->failure);
}

} // namespace chinook
