#pragma once

#include <cstddef>
#include <stdexcept>
#include <string>
#include <string_view>
#include <vector>

namespace eco {

// bad input, reported with its file and line
class InputError : public std::runtime_error {
public:
  InputError(std::string file, long line, const std::string& message)
      : std::runtime_error(message), file_(std::move(file)), line_(line) {}
  const std::string& file() const { return file_; }
  long line() const { return line_; }
  std::string where() const { return file_ + ":" + std::to_string(line_); }

private:
  std::string file_;
  long line_;
};

// whole file, gunzipped when it is packed
std::string readFile(const std::string& path, const std::string& namedIn = "", long namedLine = 0);
bool fileExists(const std::string& path);

// record reader of the export formats
class RecordReader {
public:
  RecordReader(std::string path, std::string text);
  bool next();                                   // skips blank and comment lines
  const std::vector<std::string_view>& fields() const { return fields_; }
  std::string_view field(size_t i) const { return fields_[i]; }
  size_t size() const { return fields_.size(); }
  long line() const { return line_; }
  const std::string& path() const { return path_; }
  [[noreturn]] void fail(const std::string& message) const;
  void expect(size_t count) const;               // exact field count
  void expectAtLeast(size_t count) const;
  double number(size_t i) const;                 // accepts inf
  long integer(size_t i) const;

private:
  std::string path_;
  std::string text_;
  size_t pos_ = 0;
  long line_ = 0;
  std::vector<std::string_view> fields_;
};

void splitFields(std::string_view line, std::vector<std::string_view>& out);
bool parseDouble(std::string_view text, double& value);
bool parseLong(std::string_view text, long& value);
bool globMatch(std::string_view pattern, std::string_view text);
std::string directoryOf(const std::string& path);
std::string joinPath(const std::string& directory, const std::string& name);

constexpr double infinity = 1e30;
inline bool isInfinite(double value) { return value >= 1e29 || value <= -1e29; }

}
