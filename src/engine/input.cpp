#include "input.h"

#include <charconv>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <sys/stat.h>
#include <zlib.h>

namespace eco {

bool fileExists(const std::string& path) {
  struct stat info;
  return stat(path.c_str(), &info) == 0 && S_ISREG(info.st_mode);
}

std::string readFile(const std::string& path, const std::string& namedIn, long namedLine) {
  auto fail = [&](const std::string& message) -> InputError {
    if (namedIn.empty())
      return InputError(path, 0, message);
    return InputError(namedIn, namedLine, message + ": " + path);
  };
  if (!fileExists(path))
    throw fail("cannot open file");

  FILE* file = std::fopen(path.c_str(), "rb");
  if (!file)
    throw fail("cannot open file");
  unsigned char magic[2] = {0, 0};
  size_t got = std::fread(magic, 1, 2, file);
  bool gzipped = got == 2 && magic[0] == 0x1f && magic[1] == 0x8b;

  std::string text;
  if (!gzipped) {
    std::fseek(file, 0, SEEK_END);
    long size = std::ftell(file);
    std::fseek(file, 0, SEEK_SET);
    text.resize(size > 0 ? size_t(size) : 0);
    if (size > 0 && std::fread(text.data(), 1, text.size(), file) != text.size()) {
      std::fclose(file);
      throw fail("cannot read file");
    }
    std::fclose(file);
    return text;
  }
  std::fclose(file);

  gzFile packed = gzopen(path.c_str(), "rb");
  if (!packed)
    throw fail("cannot open file");
  gzbuffer(packed, 1 << 18);
  std::vector<char> buffer(1 << 20);
  for (;;) {
    int count = gzread(packed, buffer.data(), unsigned(buffer.size()));
    if (count < 0) {
      gzclose(packed);
      throw fail("corrupt gzip data");
    }
    if (count == 0)
      break;
    text.append(buffer.data(), size_t(count));
  }
  gzclose(packed);
  return text;
}

void splitFields(std::string_view line, std::vector<std::string_view>& out) {
  out.clear();
  size_t i = 0, n = line.size();
  while (i < n) {
    while (i < n && (line[i] == ' ' || line[i] == '\t' || line[i] == '\r'))
      ++i;
    if (i >= n)
      break;
    size_t start = i;
    while (i < n && line[i] != ' ' && line[i] != '\t' && line[i] != '\r')
      ++i;
    out.push_back(line.substr(start, i - start));
  }
}

bool parseDouble(std::string_view text, double& value) {
  if (text.empty())
    return false;
  if (text == "inf" || text == "+inf" || text == "INF" || text == "Inf") {
    value = infinity;
    return true;
  }
  if (text == "-inf" || text == "-INF" || text == "-Inf") {
    value = -infinity;
    return true;
  }
  const char* begin = text.data();
  const char* end = begin + text.size();
  if (*begin == '+')
    ++begin;
  auto result = std::from_chars(begin, end, value);
  if (result.ec != std::errc() || result.ptr != end || !std::isfinite(value))
    return false;
  return true;
}

bool parseLong(std::string_view text, long& value) {
  if (text.empty())
    return false;
  const char* begin = text.data();
  const char* end = begin + text.size();
  if (*begin == '+')
    ++begin;
  auto result = std::from_chars(begin, end, value);
  return result.ec == std::errc() && result.ptr == end;
}

bool globMatch(std::string_view pattern, std::string_view text) {
  size_t p = 0, t = 0, star = std::string_view::npos, mark = 0;
  while (t < text.size()) {
    if (p < pattern.size() && (pattern[p] == '?' || pattern[p] == text[t])) {
      ++p;
      ++t;
    } else if (p < pattern.size() && pattern[p] == '*') {
      star = p++;
      mark = t;
    } else if (star != std::string_view::npos) {
      p = star + 1;
      t = ++mark;
    } else {
      return false;
    }
  }
  while (p < pattern.size() && pattern[p] == '*')
    ++p;
  return p == pattern.size();
}

std::string directoryOf(const std::string& path) {
  size_t slash = path.find_last_of('/');
  if (slash == std::string::npos)
    return ".";
  if (slash == 0)
    return "/";
  return path.substr(0, slash);
}

std::string joinPath(const std::string& directory, const std::string& name) {
  if (!name.empty() && name[0] == '/')
    return name;
  if (directory.empty() || directory == ".")
    return name;
  return directory + "/" + name;
}

RecordReader::RecordReader(std::string path, std::string text) : path_(std::move(path)), text_(std::move(text)) {}

bool RecordReader::next() {
  while (pos_ < text_.size()) {
    size_t end = text_.find('\n', pos_);
    if (end == std::string::npos)
      end = text_.size();
    std::string_view line(text_.data() + pos_, end - pos_);
    pos_ = end + 1;
    ++line_;
    splitFields(line, fields_);
    if (fields_.empty() || fields_[0][0] == '#')
      continue;
    return true;
  }
  fields_.clear();
  return false;
}

void RecordReader::fail(const std::string& message) const { throw InputError(path_, line_, message); }

void RecordReader::expect(size_t count) const {
  if (fields_.size() != count)
    fail("record '" + std::string(fields_[0]) + "' needs " + std::to_string(count - 1) + " fields, has " +
         std::to_string(fields_.size() - 1));
}

void RecordReader::expectAtLeast(size_t count) const {
  if (fields_.size() < count)
    fail("record '" + std::string(fields_[0]) + "' needs at least " + std::to_string(count - 1) + " fields, has " +
         std::to_string(fields_.size() - 1));
}

double RecordReader::number(size_t i) const {
  double value = 0;
  if (!parseDouble(fields_[i], value))
    fail("bad number '" + std::string(fields_[i]) + "'");
  return value;
}

long RecordReader::integer(size_t i) const {
  long value = 0;
  if (!parseLong(fields_[i], value))
    fail("bad integer '" + std::string(fields_[i]) + "'");
  return value;
}

}
