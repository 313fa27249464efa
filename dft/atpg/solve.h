// ====================================================================
// solve.h  Test generation and proofs with a SAT solver
// ====================================================================

#pragma once

#include "report.h"

namespace atpg {

// constants of the procedure that a check may free, and test points
enum Relax : unsigned {
  R_RESET = 1,
  R_SCAN_ENABLE = 2,
  R_SCAN_MODE = 4,
  R_BIST = 8,
  R_TEST_PORT = 16,
  R_SRAM_OUT = 32,  // macro outputs controlled, as by a bypass register
  R_SRAM_IN = 64,   // macro input pins observed, as by an observation register
  R_LOAD_VALUE = 128,  // registers of the procedure's load_value records free
  R_PORTS = R_RESET | R_SCAN_ENABLE | R_SCAN_MODE | R_BIST | R_TEST_PORT | R_LOAD_VALUE
};

// a test: capture clock and the inputs it needs
struct TestCube {
  int clock = -1;
  std::vector<std::pair<int, uint8_t>> load;    // flop, value
  std::vector<std::pair<int, uint8_t>> inputs;  // free input index, value
  std::vector<std::pair<int, uint8_t>> fall;    // fall input index, value
};

enum Outcome { O_TESTABLE, O_UNTESTABLE, O_ABORTED };

class Engine;

class Solver {
 public:
  Solver(const Model& m, const Procedure& p, const Steady& steady, FaultList& faults, Generator& generator,
         const GeneratorOptions& options, const std::string& resetPort);
  ~Solver();
  void deterministicPhase();
  void classify();
  std::vector<TestPointRow> testPoints();

 private:
  const Model& m;
  const Steady& steady;
  FaultList& faults;
  Generator& generator;
  GeneratorOptions options;
  std::vector<std::unique_ptr<Engine>> engines;
  std::vector<int> untestable;  // proven untestable under the procedure
  std::vector<unsigned> alone;  // per fault: freed constants that make it testable alone
  Random fill;

  // run check on every fault of the list in parallel
  void parallel(const std::vector<int>& list, unsigned relax, std::vector<Outcome>& outcomes,
                std::vector<TestCube>* cubes);
};

}  // namespace atpg
