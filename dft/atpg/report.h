// ====================================================================
// report.h  Coverage figures and the coverage report
// ====================================================================

#pragma once

#include "generate.h"

namespace atpg {

struct TestPointRow {
  std::string structure, testPoint;
  long candidates = 0, collapsed = 0, uncollapsed = 0;
  bool computed = false;
  std::vector<int> candidateReps, gainedReps;
};

struct Coverage {
  long counts[F_CLASSES] = {0}, collapsedCounts[F_CLASSES] = {0};
  long faults = 0, collapsed = 0;
  double fault = 0, test = 0, faultCollapsed = 0, testCollapsed = 0;
  std::vector<int> patternsByClock;
  int chainTests = 0, resetPatterns = 0;
  long cycles = 0;
  double testerMs = 0;
};

Coverage coverage(const Model& m, const Procedure& p, const FaultList& faults, const std::vector<Pattern>& patterns);

// SRAM test points found in the netlist
struct TestPointPresence {
  int observationRegisters = 0;  // chain registers named obs[] in a macro wrapper
  int macros = 0, gatedMacros = 0;  // macros whose three select pins are 0 in capture mode whatever the chains hold
  int macroCaptures = 0;            // scan flops whose capture takes a macro output under the scan instruction
};
TestPointPresence findTestPoints(const Model& m, const Steady& steady, const std::vector<Pattern>& patterns,
                                 const std::vector<int>& captureValue);

// class counts of an earlier run: name and value a line
std::vector<std::pair<std::string, std::string>> readBaseline(const std::string& path);

struct ReportInput {
  const Model* model;
  const Procedure* procedure;
  const FaultList* faults;
  const std::vector<Pattern>* patterns;
  const Coverage* coverage;
  const PhaseFigures* figures;
  const RunInfo* info;
  const Steady* steady;
  std::vector<TestPointRow> testPoints;
  long compared = 0, sequenceCompared = 0;
  int sequencePatterns = 0;
  int shiftFaults = 0;
  long macroSelects = 0;  // macro select values checked at 0
  bool deterministic = false;
  TestPointPresence presence;
  std::string baselineName;
  std::vector<std::pair<std::string, std::string>> baseline;
  ChainTestResult chain;
};

void writeReport(const std::string& path, const ReportInput& in);

}  // namespace atpg
