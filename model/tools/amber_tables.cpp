// Writes or checks the sin/cos tables of the RTL
#include "amber_model.h"

#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>

static bool write_file(const std::string &path, const std::string &text) {
  std::ofstream out(path, std::ios::binary);
  out << text;
  out.close();
  if (!out) {
    std::fprintf(stderr, "amber_tables: cannot write %s\n", path.c_str());
    return false;
  }
  return true;
}

static bool check_file(const std::string &path, const std::string &text) {
  std::ifstream in(path, std::ios::binary);
  if (!in) {
    std::fprintf(stderr, "amber_tables: cannot read %s\n", path.c_str());
    return false;
  }
  std::stringstream contents;
  contents << in.rdbuf();
  if (contents.str() != text) {
    std::fprintf(stderr, "amber_tables: %s differs from the generator output\n", path.c_str());
    return false;
  }
  return true;
}

int main(int argc, char **argv) {
  bool check = false;
  std::string dir;
  for (int k = 1; k < argc; ++k) {
    if (std::strcmp(argv[k], "--check") == 0) check = true;
    else if (dir.empty()) dir = argv[k];
    else dir.clear(), argc = 0;
  }
  if (dir.empty()) {
    std::fprintf(stderr, "usage: amber_tables [--check] DIR\n");
    return 2;
  }

  const amber::SinTables &tables = amber::sin_tables();
  std::string quarter = amber::table_file_text(tables.quarter);
  std::string slope = amber::table_file_text(tables.slope);

  bool ok;
  if (check) {
    ok = check_file(dir + "/sin_quarter.mem", quarter);
    ok = check_file(dir + "/sin_slope.mem", slope) && ok;
    if (ok) std::printf("amber_tables: %s/sin_quarter.mem and sin_slope.mem match\n", dir.c_str());
  } else {
    ok = write_file(dir + "/sin_quarter.mem", quarter);
    ok = write_file(dir + "/sin_slope.mem", slope) && ok;
  }
  return ok ? 0 : 1;
}
