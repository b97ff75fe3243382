// Toggle counts and state times of one scope's nets from a VCD, as SAIF

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

struct Bit {
  std::string name;
  uint8_t value = 2;
  uint8_t pending = 2;
  bool touched = false;
  int64_t since = 0, high = 0, unknown = 0, toggles = 0;
};

[[noreturn]] void fail(const std::string& message) {
  std::fprintf(stderr, "vcd_saif: %s\n", message.c_str());
  std::exit(1);
}

uint8_t state(char c) { return c == '0' ? 0 : c == '1' ? 1 : 2; }

std::vector<std::string> words(const char* line) {
  std::vector<std::string> found;
  const char* p = line;
  while (*p) {
    while (*p == ' ' || *p == '\t' || *p == '\n' || *p == '\r') p++;
    if (!*p) break;
    const char* start = p;
    while (*p && *p != ' ' && *p != '\t' && *p != '\n' && *p != '\r') p++;
    found.emplace_back(start, p - start);
  }
  return found;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 4) fail("usage: vcd_saif VCD SCOPE SAIF, with SCOPE as top.dut");
  FILE* vcd = std::fopen(argv[1], "r");
  if (!vcd) fail(std::string(argv[1]) + ": cannot open");

  std::vector<std::string> wanted;
  for (const char *p = argv[2], *dot; ; p = dot + 1) {
    dot = std::strchr(p, '.');
    wanted.emplace_back(p, dot ? dot - p : std::strlen(p));
    if (!dot) break;
  }

  std::vector<Bit> bits;
  std::unordered_map<std::string, std::vector<int>> codes;
  std::vector<std::string> scope;
  std::string timescale;
  std::vector<char> buffer(1 << 20);
  char* line = buffer.data();
  bool defined = false;
  while (std::fgets(line, buffer.size(), vcd)) {
    auto items = words(line);
    if (items.empty()) continue;
    if (items[0] == "$timescale") {
      for (size_t i = 1; i < items.size() && items[i] != "$end"; i++) timescale += items[i];
      if (timescale.empty() && std::fgets(line, buffer.size(), vcd)) {
        for (auto& item : words(line))
          if (item != "$end") timescale += item;
      }
    } else if (items[0] == "$scope" && items.size() > 2) {
      scope.push_back(items[2]);
    } else if (items[0] == "$upscope") {
      if (!scope.empty()) scope.pop_back();
    } else if (items[0] == "$var" && scope == wanted && items.size() >= 6) {
      int width = std::atoi(items[2].c_str());
      std::string code = items[3], name = items[4];
      if (!name.empty() && name[0] == '\\') name.erase(0, 1);
      auto& indices = codes[code];
      if (width == 1) {
        indices.push_back(bits.size());
        bits.push_back(Bit{name});
      } else {
        int high, low;
        if (items.size() < 7 || std::sscanf(items[5].c_str(), "[%d:%d]", &high, &low) != 2)
          fail("vector " + name + " without its range");
        int step = high >= low ? -1 : 1;
        for (int bit = high; bit != low + step; bit += step) {
          indices.push_back(bits.size());
          bits.push_back(Bit{name + "[" + std::to_string(bit) + "]"});
        }
      }
    } else if (items[0] == "$enddefinitions") {
      defined = true;
      break;
    }
  }
  if (!defined) fail(std::string(argv[1]) + ": no $enddefinitions");
  if (bits.empty()) fail(std::string(argv[1]) + ": no net in scope " + argv[2]);
  if (timescale.empty()) fail(std::string(argv[1]) + ": no time scale");

  std::vector<int> touched;
  int64_t time = 0, start = -1, stop = -1;
  bool dumping = false;
  enum { none, on, off } section = none;

  // A value counts once time has moved on, so a change and its return within
  // one time step make no toggle, as in sign-off's own counter. Only 0 to 1 and
  // 1 to 0 count; time at x or z is kept apart (TX).
  auto settle = [&](int64_t now) {
    for (int index : touched) {
      Bit& bit = bits[index];
      bit.touched = false;
      if (bit.pending == bit.value) continue;
      int64_t spent = now - bit.since;
      if (bit.value == 1) bit.high += spent;
      if (bit.value == 2) bit.unknown += spent;
      if (bit.value != 2 && bit.pending != 2) bit.toggles++;
      bit.value = bit.pending;
      bit.since = now;
    }
    touched.clear();
  };
  auto set = [&](int index, uint8_t value) {
    Bit& bit = bits[index];
    bit.pending = value;
    if (!bit.touched) {
      bit.touched = true;
      touched.push_back(index);
    }
  };

  // The window opens at the first $dumpvars or $dumpon that time follows, and
  // closes at the next $dumpoff or at the end of the file.
  std::string code;
  while (stop < 0 && std::fgets(line, buffer.size(), vcd)) {
    char head = line[0];
    if (head == '\n' || head == '\0') continue;
    if (head == '#') {
      // The changes listed so far belong to the time step that ends here
      if (dumping) settle(time);
      time = std::strtoll(line + 1, nullptr, 10);
      continue;
    }
    if (head == '$') {
      auto items = words(line);
      const std::string& word = items[0];
      if (word == "$dumpon" || word == "$dumpvars") {
        section = on;
      } else if (word == "$dumpoff") {
        section = off;
        if (dumping) {
          settle(time);
          dumping = false;
          // A window of no length, such as $dumpoff right after $dumpvars, is no window
          if (time > start) stop = time;
          else start = -1;
        }
      } else if (word == "$end") {
        if (section == on) {
          // Values at the window's start make no toggles
          for (int index : touched) {
            bits[index].value = bits[index].pending;
            bits[index].touched = false;
          }
          touched.clear();
          if (start < 0) {
            start = time;
            dumping = true;
            for (Bit& bit : bits) bit.since = time;
          }
        }
        section = none;
      }
      if (items.size() > 1 && items.back() == "$end" && word != "$end") {
        if (section == on && start < 0) {
          start = time;
          dumping = true;
          for (Bit& bit : bits) bit.since = time;
        }
        section = none;
      }
      continue;
    }
    if (section == off) continue;
    if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
      char* end = line + std::strlen(line);
      while (end > line + 1 && (end[-1] == '\n' || end[-1] == '\r' || end[-1] == ' ')) end--;
      code.assign(line + 1, end);
      auto found = codes.find(code);
      if (found != codes.end()) set(found->second[0], state(head));
    } else if (head == 'b' || head == 'B') {
      char* space = std::strchr(line, ' ');
      if (!space) fail(std::string("cannot parse a value change: ") + line);
      std::string value(line + 1, space);
      char* end = space + std::strlen(space);
      while (end > space + 1 && (end[-1] == '\n' || end[-1] == '\r' || end[-1] == ' ')) end--;
      code.assign(space + 1, end);
      auto found = codes.find(code);
      if (found == codes.end()) continue;
      const auto& indices = found->second;
      if (value.size() < indices.size()) {
        char fill = (value[0] == 'x' || value[0] == 'X' || value[0] == 'z' || value[0] == 'Z') ? value[0] : '0';
        value.insert(0, indices.size() - value.size(), fill);
      }
      size_t offset = value.size() - indices.size();
      for (size_t i = 0; i < indices.size(); i++) set(indices[i], state(value[offset + i]));
    } else if (head == 'r' || head == 'R' || head == 's' || head == 'S') {
      continue;
    } else {
      fail(std::string("cannot parse a value change: ") + line);
    }
  }
  std::fclose(vcd);
  if (start < 0) fail(std::string(argv[1]) + ": the window never opened ($dumpon or $dumpvars)");
  if (stop < 0) {
    settle(time);
    stop = time;
  }
  int64_t toggles = 0;
  for (Bit& bit : bits) {
    int64_t spent = stop - bit.since;
    if (bit.value == 1) bit.high += spent;
    if (bit.value == 2) bit.unknown += spent;
    toggles += bit.toggles;
  }

  FILE* saif = std::fopen(argv[3], "w");
  if (!saif) fail(std::string(argv[3]) + ": cannot write");
  size_t digits = timescale.find_first_not_of("0123456789");
  std::fprintf(saif, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n");
  std::fprintf(saif, "(TIMESCALE %s %s)\n(DURATION %lld)\n", timescale.substr(0, digits).c_str(),
               timescale.substr(digits).c_str(), static_cast<long long>(stop - start));
  for (const auto& level : wanted) std::fprintf(saif, "(INSTANCE %s\n", level.c_str());
  std::fprintf(saif, "(NET\n");
  for (const Bit& bit : bits) {
    std::string escaped;
    for (char c : bit.name) {
      if (c == '[' || c == ']' || c == '.' || c == '$') escaped += '\\';
      escaped += c;
    }
    std::fprintf(saif, "(%s (T0 %lld) (T1 %lld) (TX %lld) (TC %lld))\n", escaped.c_str(),
                 static_cast<long long>(stop - start - bit.high - bit.unknown), static_cast<long long>(bit.high),
                 static_cast<long long>(bit.unknown), static_cast<long long>(bit.toggles));
  }
  std::fprintf(saif, ")\n");
  for (size_t i = 0; i <= wanted.size(); i++) std::fprintf(saif, ")\n");
  std::fclose(saif);
  std::printf("%s: %zu nets, window %lld to %lld (%s), %lld toggles\n", argv[1], bits.size(),
              static_cast<long long>(start), static_cast<long long>(stop), timescale.c_str(),
              static_cast<long long>(toggles));
  return 0;
}
