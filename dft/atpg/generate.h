// ====================================================================
// generate.h  Random and deterministic pattern generation
// ====================================================================

#pragma once

#include <memory>

#include "patterns.h"

namespace atpg {

struct GeneratorOptions {
  uint64_t seed = 1;
  int threads = 1;
  int minGroups = 4, maxGroups = 400;
  double stopFraction = 0.0005;  // of the capture faults, per group
  long effort = 4000;            // solver conflicts per fault and check
  bool deterministic = true;
  bool testPoints = true;
};

struct PhaseFigures {
  int randomGroups = 0, randomPatterns = 0, randomDetected = 0;
  int targeted = 0, generated = 0, deterministicPatterns = 0, deterministicDetected = 0, notConfirmed = 0;
  int compactedAway = 0;
  int resetTargets = 0, resetTried = 0, resetPatterns = 0, resetDetected = 0;
  double randomSeconds = 0, deterministicSeconds = 0, classifySeconds = 0;
};

class Generator {
 public:
  Generator(const Model& m, const Steady& steady, FaultList& faults, const GeneratorOptions& options);
  ~Generator();
  std::vector<Pattern> patterns;  // index 0 is the chain test
  PhaseFigures figures;

  void randomPhase();
  // random reset patterns against the faults that no clock capture
  // detects, appended at the end; returns the faults detected
  int resetPhase(const Procedure& procedure);
  // simulate patterns from index first and credit their detections
  int simulate(size_t first, std::vector<int>& active);
  // append patterns, returning the index of the first
  size_t addPatterns(std::vector<Pattern>& list);
  // drop capture patterns that detect nothing and renumber
  void compact();
  // simulate the capture patterns last first and drop those that detect
  // nothing new, then credit every fault again in order
  void reverseCompact();
  std::vector<int> openCaptureFaults() const;

 private:
  const Model& m;
  const Steady& steady;
  FaultList& faults;
  GeneratorOptions options;
  Random random;
  std::vector<std::unique_ptr<FaultSim>> sims;
  std::vector<int> detections;  // per pattern
  std::vector<Site> sites;       // per fault, built on demand
  std::vector<char> siteBuilt;

 public:
  Pattern randomPattern(int clock);
  const Site& site(int fault);
};

}  // namespace atpg
