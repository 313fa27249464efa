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
};

struct Coverage {
  long counts[F_CLASSES] = {0}, collapsedCounts[F_CLASSES] = {0};
  long faults = 0, collapsed = 0;
  double fault = 0, test = 0, faultCollapsed = 0, testCollapsed = 0;
  std::vector<int> patternsByClock;
  int chainTests = 0;
  long cycles = 0;
  double testerMs = 0;
};

Coverage coverage(const Model& m, const Procedure& p, const FaultList& faults, const std::vector<Pattern>& patterns);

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
};

void writeReport(const std::string& path, const ReportInput& in);

}  // namespace atpg
