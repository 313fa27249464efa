// ====================================================================
// common.h  Values, logic functions and logging of the generator
// ====================================================================

#pragma once

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <map>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

// --------------------------------------------------------------------
// Errors and log
// --------------------------------------------------------------------

struct Failure : std::runtime_error {
  using std::runtime_error::runtime_error;
};

[[noreturn]] void fail(const std::string& message);
void log(const char* format, ...) __attribute__((format(printf, 1, 2)));
void logOpen(const std::string& path);
double elapsed();
std::string strf(const char* format, ...) __attribute__((format(printf, 1, 2)));
std::vector<std::string> splitWords(const std::string& line);

// --------------------------------------------------------------------
// Three-valued logic, 64 lanes
// --------------------------------------------------------------------

// A lane is 1 where o is set, 0 where z is set and X where neither is
struct V {
  uint64_t o = 0, z = 0;
  bool operator==(const V& other) const { return o == other.o && z == other.z; }
  bool operator!=(const V& other) const { return !(*this == other); }
};

constexpr uint64_t ALL = ~0ull;
inline V vconst(int value) { return value == 1 ? V{ALL, 0} : value == 0 ? V{0, ALL} : V{0, 0}; }
inline V vnot(V a) { return V{a.z, a.o}; }
inline V vmerge(V a, V b) { return V{a.o & b.o, a.z & b.z}; }
inline V vsel(uint64_t mask, V a, V b) { return V{(a.o & mask) | (b.o & ~mask), (a.z & mask) | (b.z & ~mask)}; }
inline int vlane(V a, int lane) {
  if ((a.o >> lane) & 1) return 1;
  if ((a.z >> lane) & 1) return 0;
  return 2;
}
inline void vsetlane(V& a, int lane, int value) {
  uint64_t bit = 1ull << lane;
  a.o &= ~bit;
  a.z &= ~bit;
  if (value == 1) a.o |= bit;
  if (value == 0) a.z |= bit;
}
// lanes where good and faulty are definite complements
inline uint64_t vdetect(V good, V faulty) { return (good.o & faulty.z) | (good.z & faulty.o); }

// mux: select ? a : b, X select merges
inline V vmux(V select, V a, V b) {
  uint64_t unknown = ~(select.o | select.z);
  return V{(select.o & a.o) | (select.z & b.o) | (unknown & a.o & b.o),
           (select.o & a.z) | (select.z & b.z) | (unknown & a.z & b.z)};
}

// --------------------------------------------------------------------
// Logic function of up to 8 inputs
// --------------------------------------------------------------------

// Both the on-set and off-set are kept as their complete lists of prime
// cubes, so that a three-valued evaluation is exact for one cell.
struct Cube {
  uint16_t pos = 0, neg = 0;
};

struct Func {
  int inputs = 0;
  uint64_t table[4] = {0, 0, 0, 0};
  std::vector<Cube> on, off;
  enum Shape { CONST0, CONST1, BUF, INV, GENERIC } shape = GENERIC;

  bool value(unsigned minterm) const { return (table[minterm >> 6] >> (minterm & 63)) & 1; }
  void build();
  V eval(const V* in) const;
  bool depends(int input) const;
  // constant output with one input held, -1 when not constant
  int heldOutput(int input, int value) const;
  // whether the input can change the output with the other inputs at the
  // given values (0, 1, or 2 for free)
  bool sensitizable(int input, const int* values) const;
  // three-valued value with the inputs at 0, 1 or 2
  int evalScalar(const int* values) const;
};

Func parseFunction(const std::string& text, const std::vector<std::string>& names);

// --------------------------------------------------------------------
// Random numbers
// --------------------------------------------------------------------

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x1234567ull) {}
  uint64_t next() {
    uint64_t value = (state += 0x9E3779B97F4A7C15ull);
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
  }
};

}  // namespace atpg
