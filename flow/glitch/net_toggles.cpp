// Net toggles per stretch and core cycle from a value dump

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  std::string name;
  char value = '?';
  std::vector<long long> toggles;
};

struct Code {
  int width = 0;
  std::vector<std::vector<int>> declarations;
};

struct Stretch {
  long long from = 0;
  long long to = 0;
};

static void die(const std::string &message) {
  std::cerr << "net toggles: " << message << "\n";
  std::exit(1);
}

int main(int argc, char **argv) {
  if (argc != 8)
    die("usage: net_toggles DUMP SCOPE PERIOD_PS FIRST_EDGE_PS STRETCHES NETS_OUT CYCLES_OUT");
  std::ifstream dump(argv[1]);
  if (!dump) die(std::string("cannot read ") + argv[1]);
  const std::string scope_name = argv[2];
  const long long period = std::atoll(argv[3]);
  const long long first_edge = std::atoll(argv[4]);
  if (period <= 0) die("bad period");

  // Stretches as FROM_PS-TO_PS, comma separated, each a whole number of cycles
  std::vector<Stretch> stretches;
  {
    std::stringstream list(argv[5]);
    std::string item;
    while (std::getline(list, item, ',')) {
      Stretch stretch;
      if (std::sscanf(item.c_str(), "%lld-%lld", &stretch.from, &stretch.to) != 2 || stretch.to <= stretch.from)
        die("bad stretch " + item);
      if ((stretch.from - first_edge) % period || (stretch.to - stretch.from) % period)
        die("stretch " + item + " does not start and end on core clock edges");
      if (!stretches.empty() && stretch.from < stretches.back().to) die("stretches overlap or are out of order");
      stretches.push_back(stretch);
    }
  }
  if (stretches.empty()) die("no stretches");
  const size_t stretch_count = stretches.size();

  // Declarations directly under the scope, one entry per bit
  std::vector<Bit> bits;
  std::unordered_map<std::string, Code> codes;
  std::vector<std::string> scope;
  long long timescale_ps = 0;
  std::string word;
  bool in_scope = false;
  while (dump >> word) {
    if (word == "$timescale") {
      std::string text, piece;
      while (dump >> piece && piece != "$end") text += piece;
      if (text == "1ps") timescale_ps = 1;
      else if (text == "1ns") timescale_ps = 1000;
      else if (text == "10ps") timescale_ps = 10;
      else if (text == "100ps") timescale_ps = 100;
      else die("unhandled timescale " + text);
    } else if (word == "$scope") {
      std::string kind, name, end;
      dump >> kind >> name >> end;
      scope.push_back(name);
      std::string path;
      for (const auto &part : scope) path += (path.empty() ? "" : ".") + part;
      in_scope = path == scope_name;
    } else if (word == "$upscope") {
      dump >> word;
      if (!scope.empty()) scope.pop_back();
      std::string path;
      for (const auto &part : scope) path += (path.empty() ? "" : ".") + part;
      in_scope = path == scope_name;
    } else if (word == "$var") {
      std::string kind, id, name, piece, range;
      int width;
      dump >> kind >> width >> id >> name;
      while (dump >> piece && piece != "$end") range += piece;
      if (!in_scope) continue;
      if (!name.empty() && name[0] == '\\') name = name.substr(1);
      int msb = width - 1, lsb = 0;
      if (!range.empty() && std::sscanf(range.c_str(), "[%d:%d]", &msb, &lsb) != 2) {
        if (std::sscanf(range.c_str(), "[%d]", &msb) == 1) lsb = msb;
        else die("unparsed range " + range + " of " + name);
      }
      if (std::abs(msb - lsb) + 1 != width) die("range " + range + " of " + name + " does not match its width");
      Code &code = codes[id];
      if (code.width && code.width != width) die("code " + id + " declared with two widths");
      code.width = width;
      std::vector<int> declared;
      for (int index = 0; index < width; index++) {
        int number = msb > lsb ? msb - index : msb + index;
        Bit bit;
        bit.name = range.empty() && width == 1 ? name : name + "[" + std::to_string(number) + "]";
        bit.toggles.assign(stretch_count, 0);
        bits.push_back(bit);
        declared.push_back(int(bits.size()) - 1);
      }
      code.declarations.push_back(declared);
    } else if (word == "$enddefinitions") {
      dump >> word;
      break;
    }
  }
  if (timescale_ps == 0) die("the dump has no timescale");
  if (bits.empty()) die("no signals under " + scope_name);

  // Count changes between known values inside the stretches
  std::vector<std::vector<long long>> cycle_toggles(stretch_count);
  for (size_t index = 0; index < stretch_count; index++)
    cycle_toggles[index].assign((stretches[index].to - stretches[index].from) / period, 0);
  std::vector<bool> dumped_through(stretch_count, false);
  long long time_ps = 0;
  long long unknown_changes = 0;
  int active = -1;
  bool counting = true;
  bool dumping = true;
  std::string block;

  auto locate = [&]() {
    active = -1;
    for (size_t index = 0; index < stretch_count; index++)
      if (time_ps >= stretches[index].from && time_ps < stretches[index].to) active = int(index);
  };

  auto change = [&](const std::string &id, const std::string &raw) {
    auto found = codes.find(id);
    if (found == codes.end()) return;
    const size_t width = found->second.width;
    std::string value = raw;
    if (value.size() < width) {
      char fill = (value[0] == 'x' || value[0] == 'z') ? value[0] : '0';
      value = std::string(width - value.size(), fill) + value;
    }
    if (value.size() != width) die("value " + raw + " is wider than code " + id);
    const auto &declarations = found->second.declarations;
    for (size_t declaration = 0; declaration < declarations.size(); declaration++) {
      const bool first = declaration == 0;
      for (size_t index = 0; index < width; index++) {
        Bit &bit = bits[declarations[declaration][index]];
        char next = char(std::tolower(value[index]));
        if (next != '0' && next != '1') {
          if (first && counting && active >= 0 && bit.value != next) unknown_changes++;
          if (!counting && block == "$dumpoff") continue;
          bit.value = next;
          continue;
        }
        if (counting && active >= 0 && (bit.value == '0' || bit.value == '1') && bit.value != next) {
          bit.toggles[active]++;
          if (first) cycle_toggles[active][(time_ps - stretches[active].from) / period]++;
        }
        bit.value = next;
      }
    }
  };

  std::string token;
  while (dump >> token) {
    char head = token[0];
    if (head == '#') {
      long long next_time = std::atoll(token.c_str() + 1) * timescale_ps;
      if (next_time < time_ps) die("time runs backwards at " + token);
      // A stretch is covered only where the dump stays on through it
      for (size_t index = 0; index < stretch_count; index++) {
        const Stretch &stretch = stretches[index];
        if (dumping && time_ps < stretch.to && next_time >= stretch.to && time_ps >= stretch.from - period)
          dumped_through[index] = true;
      }
      time_ps = next_time;
      locate();
      if (active >= 0 && !dumping) die("the dump is off at " + std::to_string(time_ps / 1000.0) + " ns, inside a stretch");
    } else if (head == '$') {
      if (token == "$end") {
        counting = true;
        block.clear();
      } else if (token == "$dumpoff") {
        counting = false;
        dumping = false;
        block = token;
        if (active >= 0) die("the dump turns off inside a stretch");
      } else if (token == "$dumpon" || token == "$dumpvars" || token == "$dumpall") {
        counting = false;
        if (token != "$dumpall") dumping = true;
        block = token;
      } else if (token == "$comment") {
        while (dump >> token && token != "$end") {}
      }
    } else if (head == 'b' || head == 'B') {
      std::string id;
      dump >> id;
      change(id, token.substr(1));
    } else if (head == 'r' || head == 'R') {
      dump >> token;
    } else if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
      change(token.substr(1), std::string(1, head));
    } else {
      die("unparsed token " + token);
    }
  }
  for (size_t index = 0; index < stretch_count; index++) {
    if (!dumped_through[index]) {
      std::ostringstream text;
      text << "the dump does not cover the stretch " << stretches[index].from / 1000.0 << " to "
           << stretches[index].to / 1000.0 << " ns (it ends at " << time_ps / 1000.0 << " ns)";
      die(text.str());
    }
  }

  // Every bit and stretch, then every cycle
  std::ofstream nets(argv[6]);
  std::ofstream cycles(argv[7]);
  if (!nets || !cycles) die("cannot write the toggle logs");
  nets << "net";
  for (size_t index = 0; index < stretch_count; index++) nets << "\ts" << index;
  nets << "\n";
  for (const auto &bit : bits) {
    nets << bit.name;
    for (long long count : bit.toggles) nets << "\t" << count;
    nets << "\n";
  }
  cycles << "stretch\tcycle\tstart_ns\ttoggles\n";
  for (size_t index = 0; index < stretch_count; index++) {
    for (size_t cycle = 0; cycle < cycle_toggles[index].size(); cycle++) {
      long long start = stretches[index].from + (long long)cycle * period;
      cycles << index << "\t" << (start - first_edge) / period << "\t" << start / 1000.0 << "\t"
             << cycle_toggles[index][cycle] << "\n";
    }
  }
  std::cerr << "net toggles: " << bits.size() << " nets, " << stretch_count << " stretches, " << unknown_changes
            << " changes to x or z inside them\n";
  return 0;
}
