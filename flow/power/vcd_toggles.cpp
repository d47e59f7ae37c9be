// Bit toggles per unit and core cycle from a value dump

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Signal {
  int unit = -1;
  int width = 1;
  std::string value;
};

static void die(const std::string &message) {
  std::cerr << "vcd toggles: " << message << "\n";
  std::exit(1);
}

int main(int argc, char **argv) {
  if (argc != 9 && argc != 10)
    die("usage: vcd_toggles DUMP UNITS ROOT PERIOD_PS FIRST_EDGE_PS FROM_PS TO_PS PHASE_SIGNALS [CLOCK_SIGNALS]");
  std::ifstream dump(argv[1]);
  std::ifstream units_file(argv[2]);
  if (!dump) die(std::string("cannot read ") + argv[1]);
  if (!units_file) die(std::string("cannot read ") + argv[2]);
  const std::string root = argv[3];
  const double period = std::atof(argv[4]);
  const double first_edge = std::atof(argv[5]);
  const double from = std::atof(argv[6]);
  const double to = std::atof(argv[7]);
  if (period <= 0 || to <= from) die("bad period or window");

  // Read the units: name and scope prefix
  std::vector<std::string> unit_names, unit_scopes;
  std::string line;
  while (std::getline(units_file, line)) {
    std::istringstream words(line);
    std::string name, scope;
    if (!(words >> name) || name[0] == '#') continue;
    std::string cluster;
    if (!(words >> cluster >> scope)) die("unit " + name + " has no cluster or scope");
    scope = root + "." + scope;
    unit_names.push_back(name);
    unit_scopes.push_back(scope);
  }
  if (unit_names.empty()) die("no units");

  // Phase signals, comma separated full names
  std::vector<std::string> phase_names;
  {
    std::stringstream list(argv[8]);
    std::string name;
    while (std::getline(list, name, ',')) phase_names.push_back(root + "." + name);
  }
  std::vector<std::string> phase_ids(phase_names.size());

  // Gated clocks, each counted in a column of its own
  std::vector<std::string> clock_names;
  if (argc == 10) {
    std::stringstream list(argv[9]);
    std::string name;
    while (std::getline(list, name, ','))
      if (!name.empty()) clock_names.push_back(name);
  }
  std::unordered_map<std::string, std::vector<size_t>> clock_columns;
  std::vector<int> clock_found(clock_names.size(), 0);

  // Parse the header, giving each code the unit of its deepest declaration
  std::unordered_map<std::string, Signal> signals;
  std::unordered_map<std::string, size_t> depth;
  std::vector<std::string> scope;
  long long timescale_ps = 1;
  std::string word;
  while (dump >> word) {
    if (word == "$timescale") {
      std::string text, piece;
      while (dump >> piece && piece != "$end") text += piece;
      if (text == "1ps") timescale_ps = 1;
      else if (text == "1ns") timescale_ps = 1000;
      else if (text == "1fs") die("timescale 1fs is not handled");
      else if (text == "10ps") timescale_ps = 10;
      else if (text == "100ps") timescale_ps = 100;
      else die("unknown timescale " + text);
    } else if (word == "$scope") {
      std::string kind, name, end;
      dump >> kind >> name >> end;
      scope.push_back(name);
    } else if (word == "$upscope") {
      dump >> word;
      if (!scope.empty()) scope.pop_back();
    } else if (word == "$var") {
      std::string kind, id, name, piece;
      int width;
      dump >> kind >> width >> id >> name;
      while (dump >> piece && piece != "$end") {}
      std::string path;
      for (const auto &part : scope) path += part + ".";
      std::string full = path + name;
      for (size_t index = 0; index < phase_names.size(); index++)
        if (full == phase_names[index]) phase_ids[index] = id;
      for (size_t index = 0; index < clock_names.size(); index++)
        if (full == root + "." + clock_names[index] && !clock_found[index]) {
          clock_columns[id].push_back(index);
          clock_found[index] = 1;
        }
      int unit = -1;
      size_t best = 0;
      for (size_t index = 0; index < unit_scopes.size(); index++) {
        const std::string &prefix = unit_scopes[index];
        if (full.compare(0, prefix.size(), prefix) == 0 && full.size() > prefix.size() &&
            full[prefix.size()] == '.' && prefix.size() > best) {
          best = prefix.size();
          unit = int(index);
        }
      }
      Signal &signal = signals[id];
      signal.width = width;
      if (unit >= 0 && (signal.unit < 0 || scope.size() > depth[id])) {
        signal.unit = unit;
        depth[id] = scope.size();
      }
    } else if (word == "$enddefinitions") {
      dump >> word;
      break;
    }
  }
  for (size_t index = 0; index < phase_names.size(); index++)
    if (phase_ids[index].empty()) die("no phase signal " + phase_names[index]);
  for (size_t index = 0; index < clock_names.size(); index++)
    if (!clock_found[index]) die("no clock signal " + root + "." + clock_names[index]);
  std::vector<int> declared(unit_names.size(), 0);
  for (const auto &entry : signals)
    if (entry.second.unit >= 0) declared[entry.second.unit]++;
  for (size_t index = 0; index < unit_names.size(); index++)
    if (!declared[index]) die("unit " + unit_names[index] + " matches no signal under " + unit_scopes[index]);

  // Count toggles per cycle and unit; sample the phase signals at the cycle's end
  const size_t unit_count = unit_names.size();
  std::vector<long long> counts(unit_count, 0);
  std::vector<long long> clock_counts(clock_names.size(), 0);
  long long current_cycle = -1;
  long long time_ps = 0;
  std::vector<std::string *> phase_values;
  for (const auto &id : phase_ids) phase_values.push_back(&signals[id].value);

  std::cout << "cycle\tstart_ns";
  for (const auto &name : phase_names) std::cout << "\t" << name.substr(name.rfind('.') + 1);
  for (const auto &name : unit_names) std::cout << "\t" << name;
  for (const auto &name : clock_names) std::cout << "\t" << name;
  std::cout << "\n";

  auto flush = [&](long long cycle) {
    double start = first_edge + cycle * period;
    if (start >= from && start + period <= to) {
      std::cout << cycle << "\t" << start / 1000.0;
      for (auto *value : phase_values) std::cout << "\t" << (value->empty() ? "x" : *value);
      for (size_t index = 0; index < unit_count; index++) std::cout << "\t" << counts[index];
      for (long long count : clock_counts) std::cout << "\t" << count;
      std::cout << "\n";
    }
    std::fill(counts.begin(), counts.end(), 0);
    std::fill(clock_counts.begin(), clock_counts.end(), 0);
  };

  auto change = [&](const std::string &id, const std::string &raw) {
    auto found = signals.find(id);
    if (found == signals.end()) die("value for undeclared code " + id);
    Signal &signal = found->second;
    std::string value = raw;
    if ((int)value.size() < signal.width) {
      char fill = (value[0] == 'x' || value[0] == 'z') ? value[0] : '0';
      value = std::string(signal.width - value.size(), fill) + value;
    }
    if (signal.unit >= 0 && !signal.value.empty()) {
      long long flips = 0;
      for (size_t bit = 0; bit < value.size() && bit < signal.value.size(); bit++)
        if (value[bit] != signal.value[bit]) flips++;
      counts[signal.unit] += flips;
    }
    auto tracked = clock_columns.find(id);
    if (tracked != clock_columns.end() && !signal.value.empty() && value != signal.value)
      for (size_t column : tracked->second) clock_counts[column]++;
    signal.value = value;
  };

  std::string token;
  while (dump >> token) {
    char head = token[0];
    if (head == '#') {
      time_ps = std::atoll(token.c_str() + 1) * timescale_ps;
      long long cycle = (long long)std::floor((time_ps - first_edge) / period);
      if (current_cycle < 0) current_cycle = cycle;
      while (current_cycle < cycle) flush(current_cycle++);
    } else if (head == 'b' || head == 'B' || head == 'r' || head == 'R') {
      std::string id;
      dump >> id;
      if (head == 'b' || head == 'B') change(id, token.substr(1));
    } else if (head == '$') {
      // $dumpvars, $dumpon, $dumpoff and $end carry no values themselves
    } else if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
      change(token.substr(1), std::string(1, char(std::tolower(head))));
    } else {
      die("unparsed token " + token);
    }
  }
  if (current_cycle < 0) die("the dump holds no time steps");
  flush(current_cycle);
  if (time_ps < to) {
    std::ostringstream text;
    text << "the dump ends at " << time_ps / 1000.0 << " ns, before the window's end at " << to / 1000.0 << " ns";
    die(text.str());
  }
  return 0;
}
