#pragma once

#include <string>
#include <string_view>
#include <vector>

#include "core/util.h"

namespace pk::physical {

// Reads a whole tab-separated file and hands out its rows as views into the
// buffer, so that tables of millions of rows cost no allocation per field.
class TableReader {
 public:
  TableReader(const std::string& path, const std::vector<std::string>& header);

  bool next();  // false at the end of the file
  const std::string_view& field(size_t index) const { return fields_[index]; }
  std::string text(size_t index) const { return std::string(fields_[index]); }
  bool is_missing(size_t index) const { return fields_[index] == "-"; }
  double number(size_t index) const;
  double number_or_nan(size_t index) const;  // "-" gives NaN
  long integer(size_t index) const;
  bool flag(size_t index) const;  // 0 or 1
  int line() const { return line_; }
  const std::string& path() const { return path_; }
  Error error(const std::string& message) const { return bad_input(path_, line_, message); }

 private:
  std::string path_;
  std::string buffer_;
  size_t position_ = 0;
  size_t width_ = 0;
  int line_ = 0;
  bool have_header_ = false;
  std::vector<std::string_view> fields_;
  std::vector<std::string> header_;
};

// Whole-field numbers, as the formats require.
bool parse_number(std::string_view text, double& value);
bool parse_integer(std::string_view text, long& value);

}  // namespace pk::physical
