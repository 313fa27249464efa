// ====================================================================
// common.cpp  Logging and logic functions of the generator
// ====================================================================

#include "common.h"

#include <cctype>
#include <cstdarg>
#include <mutex>

namespace atpg {

// --------------------------------------------------------------------
// Errors and log
// --------------------------------------------------------------------

static FILE* logFile = nullptr;
static std::mutex logMutex;
static auto startTime = std::chrono::steady_clock::now();

void fail(const std::string& message) { throw Failure(message); }

double elapsed() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - startTime).count();
}

void logOpen(const std::string& path) {
  logFile = fopen(path.c_str(), "w");
  if (!logFile) fail("cannot write " + path);
}

void log(const char* format, ...) {
  char buffer[4096];
  va_list args;
  va_start(args, format);
  vsnprintf(buffer, sizeof buffer, format, args);
  va_end(args);
  std::lock_guard<std::mutex> lock(logMutex);
  fprintf(stdout, "%s\n", buffer);
  fflush(stdout);
  if (logFile) {
    fprintf(logFile, "%s\n", buffer);
    fflush(logFile);
  }
}

std::string strf(const char* format, ...) {
  char buffer[4096];
  va_list args;
  va_start(args, format);
  vsnprintf(buffer, sizeof buffer, format, args);
  va_end(args);
  return buffer;
}

std::vector<std::string> splitWords(const std::string& line) {
  std::vector<std::string> words;
  size_t i = 0;
  while (i < line.size()) {
    while (i < line.size() && isspace((unsigned char)line[i])) i++;
    size_t start = i;
    while (i < line.size() && !isspace((unsigned char)line[i])) i++;
    if (i > start) words.push_back(line.substr(start, i - start));
  }
  return words;
}

// --------------------------------------------------------------------
// Prime cubes
// --------------------------------------------------------------------

static bool cubeInside(const Func& f, Cube cube, bool onset) {
  unsigned minterms = 1u << f.inputs;
  for (unsigned m = 0; m < minterms; m++) {
    if ((m & cube.pos) != cube.pos || (m & cube.neg) != 0) continue;
    if (f.value(m) != onset) return false;
  }
  return true;
}

static std::vector<Cube> primes(const Func& f, bool onset) {
  std::vector<Cube> implicants;
  int total = 1;
  for (int i = 0; i < f.inputs; i++) total *= 3;
  for (int code = 0; code < total; code++) {
    Cube cube;
    int rest = code;
    for (int i = 0; i < f.inputs; i++) {
      int digit = rest % 3;
      rest /= 3;
      if (digit == 1) cube.pos |= 1u << i;
      if (digit == 2) cube.neg |= 1u << i;
    }
    if (cubeInside(f, cube, onset)) implicants.push_back(cube);
  }
  std::vector<Cube> result;
  for (const Cube& a : implicants) {
    bool prime = true;
    for (const Cube& b : implicants) {
      bool bigger = (b.pos & a.pos) == b.pos && (b.neg & a.neg) == b.neg &&
                    (b.pos != a.pos || b.neg != a.neg);
      if (bigger) {
        prime = false;
        break;
      }
    }
    if (prime) result.push_back(a);
  }
  return result;
}

void Func::build() {
  on = primes(*this, true);
  off = primes(*this, false);
  shape = GENERIC;
  if (on.empty()) shape = CONST0;
  else if (off.empty()) shape = CONST1;
  else if (inputs == 1 && value(1) && !value(0)) shape = BUF;
  else if (inputs == 1 && !value(1) && value(0)) shape = INV;
}

V Func::eval(const V* in) const {
  switch (shape) {
    case CONST0: return V{0, ALL};
    case CONST1: return V{ALL, 0};
    case BUF: return in[0];
    case INV: return V{in[0].z, in[0].o};
    default: break;
  }
  uint64_t one = 0, zero = 0;
  for (const Cube& cube : on) {
    uint64_t mask = ALL;
    for (unsigned bits = cube.pos; bits; bits &= bits - 1) mask &= in[__builtin_ctz(bits)].o;
    for (unsigned bits = cube.neg; bits; bits &= bits - 1) mask &= in[__builtin_ctz(bits)].z;
    one |= mask;
  }
  for (const Cube& cube : off) {
    uint64_t mask = ALL;
    for (unsigned bits = cube.pos; bits; bits &= bits - 1) mask &= in[__builtin_ctz(bits)].o;
    for (unsigned bits = cube.neg; bits; bits &= bits - 1) mask &= in[__builtin_ctz(bits)].z;
    zero |= mask;
  }
  return V{one, zero};
}

bool Func::depends(int input) const {
  unsigned minterms = 1u << inputs;
  for (unsigned m = 0; m < minterms; m++)
    if (value(m) != value(m ^ (1u << input))) return true;
  return false;
}

int Func::heldOutput(int input, int held) const {
  unsigned minterms = 1u << inputs;
  int result = -1;
  for (unsigned m = 0; m < minterms; m++) {
    if (((m >> input) & 1) != (unsigned)held) continue;
    int v = value(m);
    if (result == -1) result = v;
    else if (result != v) return -1;
  }
  return result;
}

bool Func::sensitizable(int input, const int* values) const {
  unsigned minterms = 1u << inputs;
  for (unsigned m = 0; m < minterms; m++) {
    if ((m >> input) & 1) continue;
    bool fits = true;
    for (int i = 0; i < inputs && fits; i++)
      if (i != input && values[i] != 2 && (int)((m >> i) & 1) != values[i]) fits = false;
    if (fits && value(m) != value(m | (1u << input))) return true;
  }
  return false;
}

int Func::evalScalar(const int* values) const {
  unsigned minterms = 1u << inputs;
  int result = -1;
  for (unsigned m = 0; m < minterms; m++) {
    bool fits = true;
    for (int i = 0; i < inputs && fits; i++)
      if (values[i] != 2 && (int)((m >> i) & 1) != values[i]) fits = false;
    if (!fits) continue;
    int v = value(m);
    if (result == -1) result = v;
    else if (result != v) return 2;
  }
  return result < 0 ? 2 : result;
}

// --------------------------------------------------------------------
// Liberty function expressions
// --------------------------------------------------------------------

namespace {

struct Table {
  uint64_t bits[4] = {0, 0, 0, 0};
};

struct ExpressionParser {
  const std::string& text;
  const std::vector<std::string>& names;
  size_t at = 0;
  int inputs;

  Table full() const {
    Table t;
    unsigned minterms = 1u << inputs;
    for (unsigned m = 0; m < minterms; m++) t.bits[m >> 6] |= 1ull << (m & 63);
    return t;
  }
  Table negate(Table a) const {
    Table all = full();
    for (int i = 0; i < 4; i++) a.bits[i] = ~a.bits[i] & all.bits[i];
    return a;
  }
  void skip() {
    while (at < text.size() && isspace((unsigned char)text[at])) at++;
  }
  [[noreturn]] void error(const std::string& what) {
    fail("function \"" + text + "\": " + what);
  }
  Table variable(const std::string& name) {
    for (size_t i = 0; i < names.size(); i++) {
      if (names[i] != name) continue;
      Table t;
      unsigned minterms = 1u << inputs;
      for (unsigned m = 0; m < minterms; m++)
        if ((m >> i) & 1) t.bits[m >> 6] |= 1ull << (m & 63);
      return t;
    }
    error("unknown pin " + name);
  }
  Table primary() {
    skip();
    if (at >= text.size()) error("ends early");
    char c = text[at];
    Table result;
    if (c == '!') {
      at++;
      result = negate(primary());
    } else if (c == '(') {
      at++;
      result = orExpression();
      skip();
      if (at >= text.size() || text[at] != ')') error("missing )");
      at++;
    } else if (c == '0' || c == '1') {
      at++;
      result = c == '1' ? full() : Table();
    } else if (isalpha((unsigned char)c) || c == '_') {
      size_t start = at;
      while (at < text.size() && (isalnum((unsigned char)text[at]) || text[at] == '_' || text[at] == '[' ||
                                  text[at] == ']'))
        at++;
      result = variable(text.substr(start, at - start));
    } else {
      error(std::string("unexpected ") + c);
    }
    skip();
    while (at < text.size() && text[at] == '\'') {
      at++;
      result = negate(result);
      skip();
    }
    return result;
  }
  Table xorExpression() {
    Table result = primary();
    for (;;) {
      skip();
      if (at < text.size() && text[at] == '^') {
        at++;
        Table other = primary();
        for (int i = 0; i < 4; i++) result.bits[i] ^= other.bits[i];
      } else {
        return result;
      }
    }
  }
  Table andExpression() {
    Table result = xorExpression();
    for (;;) {
      skip();
      if (at >= text.size()) return result;
      char c = text[at];
      if (c == '*' || c == '&') {
        at++;
      } else if (!(c == '!' || c == '(' || isalnum((unsigned char)c) || c == '_')) {
        return result;
      }
      Table other = xorExpression();
      for (int i = 0; i < 4; i++) result.bits[i] &= other.bits[i];
    }
  }
  Table orExpression() {
    Table result = andExpression();
    for (;;) {
      skip();
      if (at < text.size() && (text[at] == '+' || text[at] == '|')) {
        at++;
        Table other = andExpression();
        for (int i = 0; i < 4; i++) result.bits[i] |= other.bits[i];
      } else {
        return result;
      }
    }
  }
};

}  // namespace

Func parseFunction(const std::string& text, const std::vector<std::string>& names) {
  if (names.size() > 8) fail("function \"" + text + "\" has more than 8 inputs");
  ExpressionParser parser{text, names, 0, (int)names.size()};
  Table table = parser.orExpression();
  parser.skip();
  if (parser.at != text.size()) parser.error("trailing text");
  Func f;
  f.inputs = (int)names.size();
  for (int i = 0; i < 4; i++) f.table[i] = table.bits[i];
  f.build();
  return f;
}

}  // namespace atpg
