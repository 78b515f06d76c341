#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace pk {

// EXIT CODES
enum ExitCode {
  kExitDone = 0,
  kExitOther = 1,
  kExitBadInput = 2,
  kExitNotEqual = 3,  // also changes left unmapped
  kExitUndecided = 4,
};

class Error : public std::runtime_error {
 public:
  Error(int code, const std::string& message) : std::runtime_error(message), code_(code) {}
  int code() const { return code_; }

 private:
  int code_;
};

// Bad input, located: "FILE:LINE: message".
Error bad_input(const std::string& file, int line, const std::string& message);
Error bad_input(const std::string& message);

// TSV TABLES
struct TsvTable {
  std::string file;
  std::vector<std::string> header;
  std::vector<std::vector<std::string>> rows;
  std::vector<int> lines;  // file line of each row

  int column(const std::string& name) const;  // -1 if absent
  const std::string& at(size_t row, const std::string& name) const;
  Error error(size_t row, const std::string& message) const;
  double number(size_t row, const std::string& name) const;
  bool has_number(size_t row, const std::string& name) const;  // false for "-"
  long integer(size_t row, const std::string& name) const;
};

// Rejects a header other than `header`, a row of another width and an
// unreadable file, all as bad input.
TsvTable read_tsv(const std::string& path, const std::vector<std::string>& header);

// Header and rows, tab-separated, with "-" for empty fields.
std::string tsv_text(const std::vector<std::string>& header, const std::vector<std::vector<std::string>>& rows);
void write_tsv(const std::string& path, const std::vector<std::string>& header,
               const std::vector<std::vector<std::string>>& rows);

// Strict number parsing: the whole field must be a number.
bool parse_double(const std::string& text, double& value);
bool parse_long(const std::string& text, long& value);
double number_or_throw(const std::string& text, const std::string& file, int line);

// TEXT
std::vector<std::string> split(const std::string& text, char separator);
std::vector<std::string> split_whitespace(const std::string& text);
std::string trim(const std::string& text);
bool starts_with(const std::string& text, const std::string& prefix);
bool ends_with(const std::string& text, const std::string& suffix);
std::string format_double(double value, int digits = 6);

// Shell-style glob with * ? and [...].
bool glob_match(const std::string& pattern, const std::string& text);

// FILES
std::string read_file(const std::string& path);
void write_file(const std::string& path, const std::string& text);
bool file_exists(const std::string& path);
void make_directory(const std::string& path);
std::string sha256_file(const std::string& path);

}  // namespace pk
