#include "physical/table_reader.h"

#include <charconv>
#include <cmath>
#include <fstream>
#include <limits>
#include <sstream>

namespace pk::physical {

bool parse_number(std::string_view text, double& value) {
  if (text.empty()) return false;
  const char* begin = text.data();
  const char* end = begin + text.size();
  if (*begin == '+') ++begin;
  auto result = std::from_chars(begin, end, value);
  return result.ec == std::errc() && result.ptr == end && std::isfinite(value);
}

bool parse_integer(std::string_view text, long& value) {
  if (text.empty()) return false;
  const char* end = text.data() + text.size();
  auto result = std::from_chars(text.data(), end, value);
  return result.ec == std::errc() && result.ptr == end;
}

TableReader::TableReader(const std::string& path, const std::vector<std::string>& header)
    : path_(path), width_(header.size()), header_(header) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw bad_input(path, 0, "cannot read file");
  std::ostringstream contents;
  contents << in.rdbuf();
  buffer_ = contents.str();

  if (!next()) throw bad_input(path, 1, "empty file, expected a header");
  bool same = fields_.size() == width_;
  for (size_t i = 0; i < width_ && same; ++i) same = fields_[i] == header[i];
  if (!same) {
    std::string expected;
    for (const auto& name : header) expected += (expected.empty() ? "" : "\t") + name;
    throw bad_input(path, line_, "header differs, expected: " + expected);
  }
  have_header_ = true;
}

bool TableReader::next() {
  while (position_ < buffer_.size()) {
    size_t end = buffer_.find('\n', position_);
    if (end == std::string::npos) end = buffer_.size();
    std::string_view line(buffer_.data() + position_, end - position_);
    position_ = end + 1;
    ++line_;
    if (!line.empty() && line.back() == '\r') line.remove_suffix(1);
    if (line.empty()) continue;

    fields_.clear();
    size_t start = 0;
    while (true) {
      size_t tab = line.find('\t', start);
      if (tab == std::string_view::npos) {
        fields_.push_back(line.substr(start));
        break;
      }
      fields_.push_back(line.substr(start, tab - start));
      start = tab + 1;
    }
    if (fields_.size() != width_ && have_header_)
      throw bad_input(path_, line_, "expected " + std::to_string(width_) + " fields, found " +
                                        std::to_string(fields_.size()));
    return true;
  }
  return false;
}

double TableReader::number(size_t index) const {
  double value = 0;
  if (!parse_number(fields_[index], value))
    throw error("column " + header_[index] + ": not a number: '" + text(index) + "'");
  return value;
}

double TableReader::number_or_nan(size_t index) const {
  if (is_missing(index)) return std::numeric_limits<double>::quiet_NaN();
  return number(index);
}

long TableReader::integer(size_t index) const {
  long value = 0;
  if (!parse_integer(fields_[index], value))
    throw error("column " + header_[index] + ": not an integer: '" + text(index) + "'");
  return value;
}

bool TableReader::flag(size_t index) const {
  if (fields_[index] == "0") return false;
  if (fields_[index] == "1") return true;
  throw error("column " + header_[index] + ": expected 0 or 1, found '" + text(index) + "'");
}

}  // namespace pk::physical
