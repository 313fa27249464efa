// ====================================================================
// patterns.h  Patterns, chain test and output files
// ====================================================================

#pragma once

#include "faults.h"

namespace atpg {

struct Pattern {
  static constexpr int CHAIN_TEST = -1, RESET = -2;
  int clock = CHAIN_TEST;  // index of the capture clock, or one of the two above
  std::vector<uint8_t> load;    // per chain * length + position - 1
  std::vector<uint8_t> inputs;  // per free input
  std::vector<uint8_t> fall;    // per fall input
  // expected, 0 1 2
  std::vector<uint8_t> outputs, unload;

  bool chainTest() const { return clock == CHAIN_TEST; }
  bool reset() const { return clock == RESET; }
  bool capture() const { return clock != CHAIN_TEST; }  // clock capture or reset pulse
};

struct RunInfo {
  std::string program, sources, netlist, chains, procedure, liberty;
  uint64_t seed = 1;
  int threads = 1;
  double seconds = 0;
};

// lanes of up to 64 patterns, from index first
void patternLanes(const Model& m, const std::vector<Pattern>& patterns, size_t first, PatternLanes& lanes);

// expected strings from the capture frames
void expectPatterns(const Model& m, const Steady& steady, std::vector<Pattern>& patterns, int threads);

// chain test: simulate the shift-changing faults from power-up
struct ChainTestResult {
  int detected = 0;
  int window = 0, crossingFlops = 0;
  int laterTargets = 0, laterDetected = 0;  // graded on the patterns after the chain test
  long traceCompared = 0, traceMismatches = 0;
};
// the chain test, then the faults it leaves over the next shiftWindow
// patterns of the file in tester order
ChainTestResult chainTest(const Model& m, const Procedure& p, const std::vector<Pattern>& patterns,
                          FaultList& faults, int threads, int shiftWindow);

// full tester sequence from power-up over the first patterns, compared
// with the expected strings; returns the number of compared bits
long sequenceCheck(const Model& m, const Procedure& p, const std::vector<Pattern>& patterns, int count,
                   long& mismatches);

void writePatterns(const std::string& path, const Model& m, const Procedure& p, const RunInfo& info,
                   const std::vector<Pattern>& patterns);
void readPatterns(const std::string& path, const Model& m, std::vector<Pattern>& patterns);

// capture-only event simulation of every pattern from its load
long recheckPatterns(const Model& m, const Procedure& p, const Steady& steady, const std::vector<Pattern>& patterns,
                     int threads, long& mismatches);

// faults against one reset pattern with its expected values, from its
// load; one detection (lanes 1) or none per site
std::vector<Detection> resetFaultSim(const Model& m, const Procedure& p, const Steady& steady, const Pattern& pattern,
                                     const std::vector<Site>& sites, int threads);

void writeFaults(const std::string& path, const Model& m, const Procedure& p, const FaultList& faults,
                 const std::vector<Pattern>& patterns);

// tester cycle, counted from 0 at the first setup cycle, whose strobe reads
// a pattern's unload at a chain position, or its outputs for position 0
long strobeCycle(const Model& m, const Procedure& p, const std::vector<Pattern>& patterns, int pattern,
                 int position);

std::vector<uint8_t> flushLoad(const Model& m);

// set the registers of the procedure's load_value records in a capture
// pattern's load
void applyLoadValues(const Model& m, Pattern& p);

// every macro's select pins (A_MEN, A_BIST_MEN, A_BIST_EN) must be a
// definite 0 in the setup cycle and through the capture cycle of every
// capture pattern from index first; fails the run otherwise and returns
// the number of pin values checked
long checkMacrosIdle(const Model& m, const Steady& steady, const std::vector<Pattern>& patterns, size_t first,
                     int threads);

}  // namespace atpg
