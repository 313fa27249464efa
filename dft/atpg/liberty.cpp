// ====================================================================
// liberty.cpp  Liberty group reader and cell extraction
// ====================================================================

#include "liberty.h"

#include <cctype>
#include <fstream>
#include <sstream>

namespace atpg {

namespace {

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<Group> children;
  int line = 0;

  const std::string* attribute(const std::string& name) const {
    for (const auto& a : attributes)
      if (a.first == name) return &a.second;
    return nullptr;
  }
};

struct Reader {
  std::string text;
  std::string path;
  size_t at = 0;
  int line = 1;

  [[noreturn]] void error(const std::string& what) { fail(strf("%s:%d: %s", path.c_str(), line, what.c_str())); }

  void advance() {
    if (text[at] == '\n') line++;
    at++;
  }

  // blanks, comments and line continuations
  void skip(bool stopAtNewline = false) {
    while (at < text.size()) {
      char c = text[at];
      if (c == '\n' && stopAtNewline) return;
      if (isspace((unsigned char)c)) {
        advance();
      } else if (c == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) {
        advance();
      } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
        size_t end = text.find("*/", at + 2);
        if (end == std::string::npos) error("comment does not end");
        while (at < end + 2) advance();
      } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
        while (at < text.size() && text[at] != '\n') advance();
      } else {
        return;
      }
    }
  }

  std::string quoted() {
    advance();
    std::string value;
    while (at < text.size() && text[at] != '"') {
      if (text[at] == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) {
        advance();
        continue;
      }
      value += text[at];
      advance();
    }
    if (at >= text.size()) error("string does not end");
    advance();
    return value;
  }

  std::string word() {
    std::string value;
    while (at < text.size()) {
      char c = text[at];
      if (isspace((unsigned char)c) || c == '(' || c == ')' || c == '{' || c == '}' || c == ';' || c == ':' ||
          c == ',' || c == '"')
        break;
      value += c;
      advance();
    }
    return value;
  }

  std::vector<std::string> arguments() {
    std::vector<std::string> args;
    advance();  // (
    std::string current;
    bool any = false;
    for (;;) {
      skip();
      if (at >= text.size()) error("argument list does not end");
      char c = text[at];
      if (c == ')') {
        advance();
        if (any) args.push_back(current);
        return args;
      }
      if (c == ',') {
        advance();
        args.push_back(current);
        current.clear();
        any = false;
        continue;
      }
      if (c == '"') {
        current += quoted();
      } else {
        std::string w;
        while (at < text.size() && text[at] != ',' && text[at] != ')' && text[at] != '"' &&
               !isspace((unsigned char)text[at]))
          w += text[at], advance();
        if (!current.empty() && !w.empty()) current += ' ';
        current += w;
      }
      any = true;
    }
  }

  void body(Group& group) {
    for (;;) {
      skip();
      if (at >= text.size()) {
        if (group.type.empty()) return;
        error("group " + group.type + " does not end");
      }
      if (text[at] == '}') {
        if (group.type.empty()) error("unexpected }");
        advance();
        return;
      }
      if (text[at] == ';') {
        advance();
        continue;
      }
      int startLine = line;
      std::string name = word();
      if (name.empty()) error(std::string("unexpected character ") + text[at]);
      skip();
      if (at >= text.size()) error("ends after " + name);
      if (text[at] == ':') {
        advance();
        skip(true);
        std::string value;
        if (at < text.size() && text[at] == '"') {
          value = quoted();
        } else {
          while (at < text.size() && text[at] != ';' && text[at] != '\n' && text[at] != '}') {
            value += text[at];
            advance();
          }
          while (!value.empty() && isspace((unsigned char)value.back())) value.pop_back();
        }
        skip(true);
        if (at < text.size() && text[at] == ';') advance();
        group.attributes.push_back({name, value});
      } else if (text[at] == '(') {
        std::vector<std::string> args = arguments();
        skip();
        if (at < text.size() && text[at] == '{') {
          advance();
          Group child;
          child.type = name;
          child.args = args;
          child.line = startLine;
          body(child);
          group.children.push_back(std::move(child));
        } else {
          if (at < text.size() && text[at] == ';') advance();
          std::string joined;
          for (size_t i = 0; i < args.size(); i++) joined += (i ? "," : "") + args[i];
          group.attributes.push_back({name, joined});
        }
      } else {
        error("cannot read statement " + name);
      }
    }
  }
};

LibPin::Direction direction(const std::string& value, const std::string& where) {
  if (value == "input") return LibPin::IN;
  if (value == "output") return LibPin::OUT;
  if (value == "inout") return LibPin::INOUT;
  if (value == "internal") return LibPin::INTERNAL;
  fail("unknown pin direction " + value + " in " + where);
}

void readPin(const Group& g, const std::string& name, LibPin::Direction inherited, bool hasInherited,
             LibPin& pin) {
  pin.name = name;
  const std::string* d = g.attribute("direction");
  if (d) pin.direction = direction(*d, name);
  else if (hasInherited) pin.direction = inherited;
  else fail("pin " + name + " has no direction");
  if (const std::string* f = g.attribute("function")) pin.function = *f;
  if (const std::string* f = g.attribute("state_function")) pin.stateFunction = *f;
  if (const std::string* p = g.attribute("is_pad")) pin.pad = *p == "true";
}

}  // namespace

void readLiberty(const std::string& path, bool macro, std::map<std::string, LibCell>& cells) {
  std::ifstream in(path);
  if (!in) fail("missing Liberty file " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  Reader reader;
  reader.text = buffer.str();
  reader.path = path;
  Group top;
  reader.body(top);
  if (top.children.size() != 1 || top.children[0].type != "library") fail(path + ": no single library group");
  const Group& library = top.children[0];

  std::map<std::string, std::pair<int, int>> busTypes;
  for (const Group& g : library.children) {
    if (g.type != "type" || g.args.size() != 1) continue;
    const std::string* from = g.attribute("bit_from");
    const std::string* to = g.attribute("bit_to");
    if (!from || !to) fail(path + ": bus type " + g.args[0] + " without bit_from/bit_to");
    busTypes[g.args[0]] = {std::stoi(*from), std::stoi(*to)};
  }

  for (const Group& g : library.children) {
    if (g.type != "cell") continue;
    if (g.args.size() != 1) fail(strf("%s:%d: cell without a name", path.c_str(), g.line));
    LibCell cell;
    cell.name = g.args[0];
    cell.file = path;
    cell.macro = macro;
    if (const std::string* cg = g.attribute("clock_gating_integrated_cell")) cell.clockGating = *cg;
    if (const std::string* p = g.attribute("pad_cell")) cell.padCell = *p == "true";
    for (const Group& c : g.children) {
      if (c.type == "pin") {
        for (const std::string& name : c.args) {
          LibPin pin;
          readPin(c, name, LibPin::IN, false, pin);
          cell.pins.push_back(pin);
        }
      } else if (c.type == "bus") {
        if (c.args.size() != 1) fail(path + ": bus without a name in " + cell.name);
        const std::string* type = c.attribute("bus_type");
        if (!type || !busTypes.count(*type)) fail(path + ": bus " + c.args[0] + " of unknown type");
        const std::string* d = c.attribute("direction");
        if (!d) fail(path + ": bus " + c.args[0] + " has no direction");
        LibPin::Direction dir = direction(*d, c.args[0]);
        auto range = busTypes[*type];
        int step = range.first >= range.second ? -1 : 1;
        for (int i = range.first;; i += step) {
          LibPin pin;
          pin.name = c.args[0] + "[" + std::to_string(i) + "]";
          pin.direction = dir;
          if (const std::string* f = c.attribute("function")) pin.function = *f;
          cell.pins.push_back(pin);
          if (i == range.second) break;
        }
      } else if (c.type == "ff" || c.type == "latch") {
        if (c.args.size() != 2) fail(path + ": " + c.type + " group of " + cell.name + " needs two names");
        LibSequential s;
        s.kind = c.type;
        s.state = c.args[0];
        s.stateInverted = c.args[1];
        auto get = [&](const char* name) {
          const std::string* v = c.attribute(name);
          return v ? *v : std::string();
        };
        s.clockedOn = get("clocked_on");
        s.nextState = get("next_state");
        s.enable = get("enable");
        s.dataIn = get("data_in");
        s.clear = get("clear");
        s.preset = get("preset");
        if (c.attribute("clocked_on_also")) fail(path + ": " + cell.name + " has clocked_on_also");
        cell.sequential.push_back(s);
      } else if (c.type == "statetable") {
        if (c.args.size() != 2) fail(path + ": statetable of " + cell.name + " needs two lists");
        cell.hasStateTable = true;
        cell.stateTable.inputs = splitWords(c.args[0]);
        cell.stateTable.internal = c.args[1];
        const std::string* table = c.attribute("table");
        if (!table) fail(path + ": statetable of " + cell.name + " without table");
        std::stringstream rows(*table);
        std::string row;
        while (std::getline(rows, row, ',')) {
          std::vector<std::string> fields;
          std::stringstream parts(row);
          std::string part;
          while (std::getline(parts, part, ':')) fields.push_back(part);
          if (fields.size() != 3) fail(path + ": statetable row of " + cell.name + " does not read");
          std::vector<std::string> entry = splitWords(fields[0]);
          if (entry.size() != cell.stateTable.inputs.size())
            fail(path + ": statetable row of " + cell.name + " has the wrong width");
          std::vector<std::string> present = splitWords(fields[1]), next = splitWords(fields[2]);
          if (present.size() != 1 || next.size() != 1) fail(path + ": statetable of " + cell.name);
          entry.push_back(present[0]);
          entry.push_back(next[0]);
          cell.stateTable.rows.push_back(entry);
        }
      } else if (c.type == "pg_pin" || c.type == "test_cell" || c.type == "leakage_power" ||
                 c.type == "dynamic_current" || c.type == "intrinsic_parasitic" ||
                 c.type == "leakage_current" || c.type == "internal_power" || c.type == "memory") {
        continue;
      }
    }
    cells[cell.name] = cell;
  }
}

}  // namespace atpg
