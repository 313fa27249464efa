// ====================================================================
// netlist.cpp  Reader of the flat gate-level netlist
// ====================================================================

#include "netlist.h"

#include <cctype>
#include <fstream>
#include <set>
#include <sstream>

namespace atpg {

namespace {

struct Token {
  enum Kind { NAME, NUMBER, PUNCT, END } kind;
  std::string text;
  int line;
  bool escaped = false;
};

std::vector<Token> tokenize(const std::string& text, const std::string& path) {
  std::vector<Token> tokens;
  size_t at = 0;
  int line = 1;
  while (at < text.size()) {
    char c = text[at];
    if (c == '\n') {
      line++;
      at++;
    } else if (isspace((unsigned char)c)) {
      at++;
    } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
      while (at < text.size() && text[at] != '\n') at++;
    } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
      size_t end = text.find("*/", at + 2);
      if (end == std::string::npos) fail(strf("%s:%d: comment does not end", path.c_str(), line));
      for (size_t i = at; i < end; i++)
        if (text[i] == '\n') line++;
      at = end + 2;
    } else if (c == '\\') {
      size_t start = ++at;
      while (at < text.size() && !isspace((unsigned char)text[at])) at++;
      tokens.push_back({Token::NAME, text.substr(start, at - start), line, true});
    } else if (isalpha((unsigned char)c) || c == '_') {
      size_t start = at;
      while (at < text.size() && (isalnum((unsigned char)text[at]) || text[at] == '_' || text[at] == '$')) at++;
      tokens.push_back({Token::NAME, text.substr(start, at - start), line});
    } else if (isdigit((unsigned char)c)) {
      size_t start = at;
      while (at < text.size() && (isalnum((unsigned char)text[at]) || text[at] == '\'' || text[at] == '_')) at++;
      tokens.push_back({Token::NUMBER, text.substr(start, at - start), line});
    } else if (std::string("();,.[]{}:#").find(c) != std::string::npos) {
      tokens.push_back({Token::PUNCT, std::string(1, c), line});
      at++;
    } else {
      fail(strf("%s:%d: netlist line does not parse at '%c'", path.c_str(), line, c));
    }
  }
  tokens.push_back({Token::END, "", line});
  return tokens;
}

struct Parser {
  std::vector<Token> tokens;
  std::string path;
  size_t at = 0;
  std::map<std::string, std::pair<int, int>> ranges;
  std::set<std::string> declared;

  const Token& peek() const { return tokens[at]; }
  [[noreturn]] void error(const std::string& what) {
    fail(strf("%s:%d: netlist line does not parse: %s", path.c_str(), peek().line, what.c_str()));
  }
  bool isPunct(const char* p) const { return peek().kind == Token::PUNCT && peek().text == p; }
  void expect(const char* p) {
    if (!isPunct(p)) error(std::string("expected ") + p + " before '" + peek().text + "'");
    at++;
  }
  std::string name() {
    if (peek().kind != Token::NAME) error("expected a name before '" + peek().text + "'");
    return tokens[at++].text;
  }
  int number() {
    if (peek().kind != Token::NUMBER) error("expected a number");
    const std::string& t = tokens[at++].text;
    for (char c : t)
      if (!isdigit((unsigned char)c)) error("bad index " + t);
    return std::stoi(t);
  }

  std::vector<std::string> bits(const std::string& base) {
    auto r = ranges.find(base);
    if (r == ranges.end()) return {base};
    std::vector<std::string> result;
    int step = r->second.first >= r->second.second ? -1 : 1;
    for (int i = r->second.first;; i += step) {
      result.push_back(base + "[" + std::to_string(i) + "]");
      if (i == r->second.second) break;
    }
    return result;
  }

  std::vector<std::string> expression() {
    if (isPunct("{")) {
      at++;
      std::vector<std::string> result;
      for (;;) {
        std::vector<std::string> part = expression();
        result.insert(result.end(), part.begin(), part.end());
        if (isPunct(",")) {
          at++;
          continue;
        }
        expect("}");
        return result;
      }
    }
    if (peek().kind == Token::NUMBER) {
      std::string t = tokens[at++].text;
      if (t == "1'b0" || t == "1'b1") return {t};
      error("constant " + t + " is not a single bit");
    }
    std::string base = name();
    if (isPunct("[")) {
      at++;
      int high = number();
      int low = high;
      if (isPunct(":")) {
        at++;
        low = number();
      }
      expect("]");
      std::vector<std::string> result;
      int step = high >= low ? -1 : 1;
      for (int i = high;; i += step) {
        result.push_back(base + "[" + std::to_string(i) + "]");
        if (i == low) break;
      }
      return result;
    }
    return bits(base);
  }

  void declaration(Netlist& netlist, int direction) {
    int high = -1, low = -1;
    bool bus = false;
    if (isPunct("[")) {
      at++;
      high = number();
      expect(":");
      low = number();
      expect("]");
      bus = true;
    }
    for (;;) {
      std::string n = name();
      if (bus) ranges[n] = {high, low};
      declared.insert(n);
      if (direction >= 0) {
        for (const std::string& b : bits(n)) netlist.ports.push_back({b, direction});
      } else {
        for (const std::string& b : bits(n)) netlist.wires.push_back(b);
      }
      if (isPunct(",")) {
        at++;
        continue;
      }
      expect(";");
      return;
    }
  }

  Netlist module() {
    Netlist netlist;
    if (peek().kind != Token::NAME || peek().text != "module") error("expected module");
    at++;
    netlist.module = name();
    std::vector<std::string> header;
    if (isPunct("(")) {
      at++;
      while (!isPunct(")")) {
        header.push_back(name());
        if (isPunct(",")) at++;
        else if (!isPunct(")")) error("port list");
      }
      at++;
    }
    expect(";");
    std::vector<NetlistPort> declaredPorts;
    for (;;) {
      if (peek().kind == Token::END) error("module does not end");
      if (peek().kind != Token::NAME) error("unexpected '" + peek().text + "'");
      const std::string& word = peek().text;
      if (!peek().escaped && word == "endmodule") {
        at++;
        break;
      }
      if (!peek().escaped && (word == "input" || word == "output" || word == "inout")) {
        int direction = word == "input" ? 0 : word == "output" ? 1 : 2;
        at++;
        if (peek().kind == Token::NAME && (peek().text == "wire")) at++;
        Netlist temp;
        declaration(temp, direction);
        declaredPorts.insert(declaredPorts.end(), temp.ports.begin(), temp.ports.end());
        continue;
      }
      if (!peek().escaped && word == "wire") {
        at++;
        declaration(netlist, -1);
        continue;
      }
      if (!peek().escaped && (word == "assign" || word == "supply0" || word == "supply1" || word == "reg" ||
                              word == "tri" || word == "always" || word == "initial" || word == "parameter"))
        error("statement '" + word + "' is not taken");
      NetlistInstance instance;
      instance.line = peek().line;
      instance.type = name();
      if (isPunct("#")) error("parameters on instance of " + instance.type);
      instance.name = name();
      expect("(");
      while (!isPunct(")")) {
        expect(".");
        std::string pin = name();
        expect("(");
        std::vector<std::string> connection;
        if (!isPunct(")")) connection = expression();
        expect(")");
        instance.connections.push_back({pin, connection});
        if (isPunct(",")) at++;
        else if (!isPunct(")")) error("connection list of " + instance.name);
      }
      at++;
      expect(";");
      netlist.instances.push_back(std::move(instance));
    }
    if (peek().kind != Token::END) error("text after endmodule");

    // header order, bits as declared
    std::map<std::string, std::vector<NetlistPort>> byBase;
    for (const NetlistPort& p : declaredPorts) {
      std::string base = p.name.substr(0, p.name.find('['));
      byBase[base].push_back(p);
    }
    for (const std::string& h : header) {
      auto it = byBase.find(h);
      if (it == byBase.end()) fail(path + ": port " + h + " has no direction");
      for (const NetlistPort& p : it->second) netlist.ports.push_back(p);
      byBase.erase(it);
    }
    if (!byBase.empty()) fail(path + ": port " + byBase.begin()->first + " is not in the header");
    return netlist;
  }
};

}  // namespace

Netlist readNetlist(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("missing netlist " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  Parser parser;
  parser.tokens = tokenize(buffer.str(), path);
  parser.path = path;
  return parser.module();
}

}  // namespace atpg
