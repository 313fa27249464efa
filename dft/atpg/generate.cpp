// ====================================================================
// generate.cpp  Random patterns with fault dropping
// ====================================================================

#include "generate.h"

#include <algorithm>
#include <thread>

namespace atpg {

Generator::Generator(const Model& model, const Steady& s, FaultList& f, const GeneratorOptions& o)
    : m(model), steady(s), faults(f), options(o), random(o.seed) {
  for (int t = 0; t < options.threads; t++) sims.emplace_back(new FaultSim(m, steady));
  sites.resize(faults.faults.size());
  siteBuilt.assign(faults.faults.size(), 0);
  Pattern flush;
  flush.clock = -1;
  flush.load = flushLoad(m);
  flush.unload.assign(flush.load.begin(), flush.load.end());
  patterns.push_back(flush);
  detections.push_back(0);
}

Generator::~Generator() = default;

const Site& Generator::site(int fault) {
  if (!siteBuilt[fault]) {
    const Fault& f = faults.faults[fault];
    sites[fault] = makeSite(m, f.cell, f.pin, f.value);
    siteBuilt[fault] = 1;
  }
  return sites[fault];
}

std::vector<int> Generator::openCaptureFaults() const {
  std::vector<int> list;
  for (int r : faults.reps) {
    const Fault& f = faults.faults[r];
    if (f.cls == F_OPEN && !f.shift) list.push_back(r);
  }
  return list;
}

Pattern Generator::randomPattern(int clock) {
  Pattern p;
  p.clock = clock;
  p.load.resize(m.chainCount * m.chainLength);
  for (size_t i = 0; i < p.load.size(); i += 64) {
    uint64_t r = random.next();
    for (size_t b = 0; b < 64 && i + b < p.load.size(); b++) p.load[i + b] = (r >> b) & 1;
  }
  uint64_t r = random.next();
  p.inputs.resize(m.freeInputs.size());
  for (size_t i = 0; i < p.inputs.size(); i++) p.inputs[i] = (r >> (i % 64)) & 1;
  if (clock == m.fallClock) {
    r = random.next();
    p.fall.resize(m.fallInputs.size());
    for (size_t i = 0; i < p.fall.size(); i++) p.fall[i] = (r >> (i % 64)) & 1;
  }
  applyLoadValues(m, p);
  return p;
}

int Generator::simulate(size_t first, std::vector<int>& active) {
  PatternLanes lanes;
  GoodFrames g;
  patternLanes(m, patterns, first, lanes);
  goodCapture(m, steady, lanes, g);
  for (int f : active) site(f);
  std::vector<Detection> found(active.size());
  auto work = [&](int t) {
    for (size_t i = t; i < active.size(); i += options.threads)
      found[i] = sims[t]->simulate(g, sites[active[i]], lanes.valid);
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < options.threads; t++) pool.emplace_back(work, t);
  for (auto& th : pool) th.join();

  int detected = 0;
  std::vector<int> still;
  for (size_t i = 0; i < active.size(); i++) {
    const Detection& d = found[i];
    if (!d.lanes) {
      still.push_back(active[i]);
      continue;
    }
    Fault& f = faults.faults[active[i]];
    int lane = __builtin_ctzll(d.lanes);
    f.cls = F_DT;
    f.pattern = (int)(first + lane);
    f.good = d.good;
    if (d.outputPort >= 0) {
      f.outputPort = d.outputPort;
    } else {
      f.chain = m.flops[d.flop].chain;
      f.position = m.flops[d.flop].position;
    }
    detections[first + lane]++;
    detected++;
  }
  active.swap(still);
  return detected;
}

void Generator::randomPhase() {
  double start = elapsed();
  std::vector<int> active = openCaptureFaults();
  size_t total = active.size();
  int stop = std::max(1, (int)(options.stopFraction * total));
  log("ATPG random start faults %zu stop below %d detections a group", total, stop);
  int clockTurn = 0;
  for (int group = 0; group < options.maxGroups && !active.empty(); group++) {
    size_t first = patterns.size();
    for (int lane = 0; lane < 64; lane++) {
      patterns.push_back(randomPattern(clockTurn));
      detections.push_back(0);
      clockTurn = (clockTurn + 1) % (int)m.clockPorts.size();
    }
    int found = simulate(first, active);
    figures.randomGroups++;
    figures.randomDetected += found;
    log("ATPG random group %d detected %d open %zu elapsed %.1f s", group + 1, found, active.size(), elapsed());
    if (group + 1 >= options.minGroups && found < stop) break;
  }
  compact();
  figures.randomPatterns = (int)patterns.size() - 1;
  figures.randomSeconds = elapsed() - start;
}

int Generator::resetPhase(const Procedure& procedure) {
  if (m.resetPort < 0) return 0;
  double start = elapsed();
  std::vector<int> active;
  for (int r : faults.reps) {
    const Fault& f = faults.faults[r];
    if (f.shift) continue;
    if (f.cls == F_OPEN || isAU(f.cls) || f.cls == F_ND_ABORTED || f.cls == F_ND_OTHER) active.push_back(r);
  }
  figures.resetTargets = (int)active.size();
  for (int f : active) site(f);
  const int batch = 16;
  for (int round = 0; round < 8 && !active.empty(); round++) {
    std::vector<Pattern> trial;
    for (int i = 0; i < batch; i++) trial.push_back(randomPattern(Pattern::RESET));
    expectPatterns(m, steady, trial, options.threads);
    int roundFound = 0;
    for (Pattern& pattern : trial) {
      figures.resetTried++;
      std::vector<Site> list;
      for (int f : active) list.push_back(sites[f]);
      std::vector<Detection> found = resetFaultSim(m, procedure, steady, pattern, list, options.threads);
      int index = (int)patterns.size();
      std::vector<int> still;
      int detected = 0;
      for (size_t i = 0; i < active.size(); i++) {
        const Detection& d = found[i];
        if (!d.lanes) {
          still.push_back(active[i]);
          continue;
        }
        Fault& f = faults.faults[active[i]];
        f.cls = F_DT;
        f.how.clear();
        f.pattern = index;
        f.good = d.good;
        f.outputPort = d.outputPort;
        f.chain = f.position = -1;
        if (d.outputPort < 0) {
          f.chain = m.flops[d.flop].chain;
          f.position = m.flops[d.flop].position;
        }
        detected++;
      }
      active.swap(still);
      if (!detected) continue;
      patterns.push_back(std::move(pattern));
      detections.push_back(detected);
      figures.resetPatterns++;
      figures.resetDetected += detected;
      roundFound += detected;
    }
    log("ATPG reset round %d detected %d open %zu elapsed %.1f s", round + 1, roundFound, active.size(), elapsed());
    if (!roundFound) break;
  }
  log("ATPG reset patterns %d of %d tried, detected %d of %d targets (%.1f s)", figures.resetPatterns,
      figures.resetTried, figures.resetDetected, figures.resetTargets, elapsed() - start);
  return figures.resetDetected;
}

size_t Generator::addPatterns(std::vector<Pattern>& list) {
  size_t first = patterns.size();
  for (Pattern& p : list) {
    patterns.push_back(std::move(p));
    detections.push_back(0);
  }
  list.clear();
  return first;
}

void Generator::compact() {
  std::vector<int> renumber(patterns.size(), -1);
  std::vector<Pattern> kept;
  std::vector<int> keptDetections;
  for (size_t i = 0; i < patterns.size(); i++) {
    if (i > 0 && detections[i] == 0) continue;
    renumber[i] = (int)kept.size();
    kept.push_back(std::move(patterns[i]));
    keptDetections.push_back(detections[i]);
  }
  for (Fault& f : faults.faults)
    if (f.cls == F_DT && f.pattern >= 0) f.pattern = renumber[f.pattern];
  patterns.swap(kept);
  detections.swap(keptDetections);
}

void Generator::reverseCompact() {
  double start = elapsed();
  std::vector<int> detected;
  for (int r : faults.reps)
    if (faults.faults[r].cls == F_DT) detected.push_back(r);
  auto reopen = [&]() {
    for (int r : detected) {
      Fault& f = faults.faults[r];
      f.cls = F_OPEN;
      f.pattern = f.outputPort = f.chain = f.position = f.good = -1;
    }
  };

  // last pattern first
  reopen();
  Pattern chainTest = std::move(patterns[0]);
  std::vector<Pattern> backward;
  for (size_t i = patterns.size(); i-- > 1;) backward.push_back(std::move(patterns[i]));
  patterns.swap(backward);
  detections.assign(patterns.size(), 0);
  std::vector<int> active = detected;
  for (size_t first = 0; first < patterns.size() && !active.empty(); first += 64) simulate(first, active);
  if (!active.empty()) fail(strf("%zu faults are no longer detected by the pattern set", active.size()));
  std::vector<Pattern> kept;
  kept.push_back(std::move(chainTest));
  for (size_t i = patterns.size(); i-- > 0;)
    if (detections[i]) kept.push_back(std::move(patterns[i]));
  figures.compactedAway = (int)(patterns.size() + 1 - kept.size());
  patterns.swap(kept);

  // in order, for the first detection of each fault
  reopen();
  detections.assign(patterns.size(), 0);
  active = detected;
  for (size_t first = 1; first < patterns.size() && !active.empty(); first += 64) simulate(first, active);
  if (!active.empty()) fail(strf("%zu faults are not detected again after compaction", active.size()));
  compact();
  log("ATPG compaction dropped %d patterns, %zu left (%.1f s)", figures.compactedAway, patterns.size(),
      elapsed() - start);
}

}  // namespace atpg
