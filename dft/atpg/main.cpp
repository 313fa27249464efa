// ====================================================================
// main.cpp  Stuck-at pattern generator and fault simulator
// ====================================================================

#include <sys/stat.h>
#include <unistd.h>

#include <cstring>
#include <fstream>
#include <sstream>
#include <thread>

#include "report.h"
#include "solve.h"

using namespace atpg;

namespace {

struct Options {
  ModelOptions model;
  std::string out = ".", name, expect, resetPort, baseline;
  GeneratorOptions generator;
  int sequencePatterns = 3;
  int shiftWindow = 1;
};

[[noreturn]] void usage(const char* program) {
  fprintf(stderr,
          "usage: %s --netlist FILE --chains FILE --procedure FILE --liberty FILE... [--macro-liberty FILE...]\n"
          "          [--port-order FILE] [--out DIR] [--name NAME] [--threads N] [--seed N] [--random-only]\n"
          "          [--max-groups N] [--effort CONFLICTS] [--no-test-points] [--reset-port NAME]\n"
          "          [--shift-window N] [--baseline FILE] [--expect FILE]\n",
          program);
  exit(2);
}

Options parse(int argc, char** argv) {
  Options o;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage(argv[0]);
      return argv[++i];
    };
    if (a == "--netlist") o.model.netlist = value();
    else if (a == "--chains") o.model.chains = value();
    else if (a == "--procedure") o.model.procedure = value();
    else if (a == "--liberty") o.model.liberty.push_back(value());
    else if (a == "--macro-liberty") o.model.macroLiberty.push_back(value());
    else if (a == "--port-order") o.model.portOrder = value();
    else if (a == "--out") o.out = value();
    else if (a == "--name") o.name = value();
    else if (a == "--threads") o.generator.threads = std::stoi(value());
    else if (a == "--seed") o.generator.seed = std::stoull(value());
    else if (a == "--random-only") o.generator.deterministic = false;
    else if (a == "--no-test-points") o.generator.testPoints = false;
    else if (a == "--max-groups") o.generator.maxGroups = std::stoi(value());
    else if (a == "--effort") o.generator.effort = std::stol(value());
    else if (a == "--expect") o.expect = value();
    else if (a == "--reset-port") o.resetPort = value();
    else if (a == "--shift-window") o.shiftWindow = std::stoi(value());
    else if (a == "--baseline") o.baseline = value();
    else usage(argv[0]);
  }
  if (o.model.netlist.empty() || o.model.chains.empty() || o.model.procedure.empty() || o.model.liberty.empty())
    usage(argv[0]);
  if (o.generator.threads < 1 || o.generator.threads > 64) fail("threads must be 1 to 64");
  return o;
}

// every class must be decided and every record must match its pattern
void consistency(const Model& m, const FaultList& faults, const std::vector<Pattern>& patterns) {
  for (int r : faults.reps) {
    const Fault& f = faults.faults[r];
    std::string name = faultName(m, f) + strf(" sa%d", f.value);
    if (f.cls == F_OPEN) fail("fault " + name + " has no class");
    if (f.cls != F_DT && f.cls != F_DC) continue;
    if (f.pattern < 0 || f.pattern >= (int)patterns.size()) fail("fault " + name + " names a missing pattern");
    const Pattern& p = patterns[f.pattern];
    if (f.cls == F_DT && !p.capture()) fail("fault " + name + " is DT on the chain test");
    int expected;
    if (f.outputPort >= 0) {
      size_t index = 0;
      while (index < m.outputs.size() && m.outputs[index] != f.outputPort) index++;
      expected = p.outputs.at(index);
    } else {
      expected = p.unload.at(f.chain * m.chainLength + f.position - 1);
    }
    if (expected != f.good) fail("fault " + name + " good value differs from the pattern's expected value");
  }
}

// a path under the working directory is shown relative to it
std::string shown(const std::string& path) {
  char buffer[4096];
  if (!getcwd(buffer, sizeof buffer)) return path;
  std::string root = std::string(buffer) + "/";
  return path.compare(0, root.size(), root) == 0 ? path.substr(root.size()) : path;
}

void checkExpected(const std::string& path, const Coverage& c) {
  std::ifstream in(path);
  if (!in) fail("missing expected counts " + path);
  std::map<std::string, std::string> got;
  got["faults"] = std::to_string(c.faults);
  got["collapsed"] = std::to_string(c.collapsed);
  for (int k = 1; k < F_CLASSES; k++) {
    got[className((FaultClass)k)] = std::to_string(c.counts[k]);
    got[std::string(className((FaultClass)k)) + "/collapsed"] = std::to_string(c.collapsedCounts[k]);
  }
  got["fault_coverage"] = strf("%.2f", c.fault);
  got["test_coverage"] = strf("%.2f", c.test);
  got["fault_coverage/collapsed"] = strf("%.2f", c.faultCollapsed);
  got["test_coverage/collapsed"] = strf("%.2f", c.testCollapsed);
  std::string line;
  int checked = 0, wrong = 0;
  while (std::getline(in, line)) {
    size_t hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    std::vector<std::string> w = splitWords(line);
    if (w.empty()) continue;
    if (w.size() != 2 || !got.count(w[0])) fail(path + ": cannot read expected line " + line);
    checked++;
    if (got[w[0]] != w[1]) {
      log("ATPG expected %s %s, got %s", w[0].c_str(), w[1].c_str(), got[w[0]].c_str());
      wrong++;
    }
  }
  if (!checked) fail(path + ": no expected counts");
  if (wrong) fail(strf("%d of %d expected counts differ", wrong, checked));
  log("ATPG expected counts %d match", checked);
}

}  // namespace

int main(int argc, char** argv) {
  Options o;
  try {
    o = parse(argc, argv);
  } catch (const std::exception& e) {
    fprintf(stderr, "ATPG FAIL %s\n", e.what());
    return 1;
  }
  mkdir(o.out.c_str(), 0777);
  try {
    logOpen(o.out + "/atpg.log");
    RunInfo info;
    info.program = "atpg";
    info.sources = "dft/atpg";
    info.netlist = shown(o.model.netlist);
    info.chains = shown(o.model.chains);
    info.procedure = shown(o.model.procedure);
    info.seed = o.generator.seed;
    info.threads = o.generator.threads;
    log("ATPG start threads %d seed %llu", info.threads, (unsigned long long)info.seed);

    // design
    Procedure procedure = readProcedure(o.model.procedure);
    if (o.resetPort.empty()) o.resetPort = procedure.resetPulse.pin.empty() ? "rst_n" : procedure.resetPulse.pin;
    ChainFile chains = readChains(o.model.chains);
    Model m;
    buildModel(m, o.model, procedure, chains);
    std::string name = o.name.empty() ? m.top : o.name;

    // registers outside the chains after the setup
    SeqSim sim(m);
    Steady steady = findSteadyState(m, procedure, sim);
    int known = 0, outside = 0;
    for (size_t f = 0; f < m.flops.size(); f++)
      if (!m.flops[f].scan) {
        outside++;
        known += vlane(steady.flop[f], 0) != 2;
      }
    log("ATPG steady state registers %d known %d after %d setup and %d shift cycles (%.1f s)", outside, known,
        steady.setupCycles, steady.shiftCycles, elapsed());

    std::vector<int> shiftValue = modeConstants(m, procedure, steady, true);
    std::vector<int> captureValue = modeConstants(m, procedure, steady, false);
    int badEnable = 0, badClear = 0, clearInCapture = 0;
    for (const Flop& f : m.flops) {
      const CellType& t = m.typeOf(f.cell);
      if (f.scan)
        for (size_t k = 0; k < t.nextPins.size(); k++)
          if (t.nextPins[k] == t.sce && shiftValue[f.nextIn[k]] != 1) badEnable++;
      if (t.hasClear) {
        int v[8];
        for (size_t k = 0; k < f.clearIn.size(); k++) v[k] = shiftValue[f.clearIn[k]];
        if (f.scan && t.clear.evalScalar(v) != 0) badClear++;
        for (size_t k = 0; k < f.clearIn.size(); k++) v[k] = captureValue[f.clearIn[k]];
        if (t.clear.evalScalar(v) != 0) clearInCapture++;
      }
    }
    if (badEnable) fail(strf("%d scan flops do not see their scan enable high in shift mode", badEnable));
    if (badClear) fail(strf("%d scan flops are not held out of reset in shift mode", badClear));
    log("ATPG shift mode: every scan enable high, every scan flop out of reset; %d flops not held out of reset "
        "in capture", clearInCapture);

    // faults
    FaultList faults = buildFaults(m);
    collapseFaults(m, faults);
    log("ATPG faults %zu collapsed %zu", faults.faults.size(), faults.reps.size());
    structuralClasses(m, faults);
    int changing = 0;
    markShiftFaults(m, shiftValue, faults, changing);
    int structural = 0;
    for (int r : faults.reps) structural += faults.faults[r].cls != F_OPEN;
    log("ATPG collapsed faults classed by structure %d, changing shifting %d (%.1f s)", structural, changing,
        elapsed());

    // patterns
    Generator generator(m, steady, faults, o.generator);
    generator.randomPhase();
    log("ATPG random patterns %d detected %d (%.1f s)", generator.figures.randomPatterns,
        generator.figures.randomDetected, elapsed());
    long randomSelects = checkMacrosIdle(m, steady, generator.patterns, 1, o.generator.threads);
    log("ATPG load_value registers %zu; random patterns: macro select values checked at 0: %ld",
        m.loadValueFlops.size(), randomSelects);
    std::vector<TestPointRow> testPoints;
    if (o.generator.deterministic) {
      Solver solver(m, procedure, steady, faults, generator, o.generator, o.resetPort);
      solver.deterministicPhase();
      solver.classify();
      if (o.generator.testPoints) testPoints = solver.testPoints();
    }
    generator.reverseCompact();
    generator.resetPhase(procedure);

    // patterns
    std::vector<Pattern>& patterns = generator.patterns;
    expectPatterns(m, steady, patterns, o.generator.threads);
    long macroSelects = checkMacrosIdle(m, steady, patterns, 1, o.generator.threads);
    log("ATPG capture patterns %zu: macro select values checked at 0: %ld", patterns.size() - 1, macroSelects);
    std::string patternPath = o.out + "/" + name + ".patterns";
    writePatterns(patternPath, m, procedure, info, patterns);
    log("ATPG wrote %s (%.1f s)", patternPath.c_str(), elapsed());

    // Faults that change shifting are graded on the file as written, in
    // tester order, so that their credits do not depend on the generator's
    // pattern order.
    std::vector<Pattern> reread;
    readPatterns(patternPath, m, reread);
    ChainTestResult chain = chainTest(m, procedure, reread, faults, o.generator.threads, o.shiftWindow);
    log("ATPG chain test and shift frames detected %d of %d (%.1f s)", chain.detected, changing, elapsed());
    for (int r : faults.reps)
      if (faults.faults[r].cls == F_OPEN) {
        faults.faults[r].cls = F_ND_OTHER;
        faults.faults[r].how = "not detected";
      }
    // Test point gains count only what the reset patterns and the shift
    // frames left undetected
    for (TestPointRow& row : testPoints) {
      auto undetected = [&](std::vector<int>& reps, long& uncollapsed) {
        std::vector<int> left;
        uncollapsed = 0;
        for (int r : reps)
          if (faults.faults[r].cls != F_DT && faults.faults[r].cls != F_DC) {
            left.push_back(r);
            uncollapsed += (long)faults.members[r].size();
          }
        reps = left;
        return (long)left.size();
      };
      undetected(row.candidateReps, row.candidates);
      row.collapsed = undetected(row.gainedReps, row.uncollapsed);
    }
    consistency(m, faults, reread);
    writeFaults(o.out + "/" + name + ".faults", m, procedure, faults, reread);
    log("ATPG wrote %s.faults (%.1f s)", name.c_str(), elapsed());

    // the file as written, simulated again
    // the full tester sequence runs on one thread beside the recheck
    long mismatches = 0, sequenceMismatches = 0, sequenceCompared = 0;
    int sequencePatterns = std::min<int>(o.sequencePatterns, (int)reread.size());
    std::string sequenceError;
    std::thread sequence([&]() {
      try {
        sequenceCompared = sequenceCheck(m, procedure, reread, sequencePatterns, sequenceMismatches);
      } catch (const std::exception& e) {
        sequenceError = e.what();
      }
    });
    long compared = recheckPatterns(m, procedure, steady, reread, std::max(1, o.generator.threads - 1), mismatches);
    log("ATPG recheck patterns %zu bits %ld mismatches %ld (%.1f s)", reread.size(), compared, mismatches, elapsed());
    sequence.join();
    if (!sequenceError.empty()) fail(sequenceError);
    log("ATPG sequence check patterns 0-%d bits %ld mismatches %ld (%.1f s)", sequencePatterns - 1, sequenceCompared,
        sequenceMismatches, elapsed());
    if (mismatches) fail(strf("event simulation of the pattern file differs in %ld bits", mismatches));
    if (sequenceMismatches) fail(strf("the full tester sequence differs in %ld bits", sequenceMismatches));

    Coverage c = coverage(m, procedure, faults, patterns);
    info.seconds = elapsed();
    ReportInput report;
    report.model = &m;
    report.procedure = &procedure;
    report.faults = &faults;
    report.patterns = &patterns;
    report.coverage = &c;
    report.figures = &generator.figures;
    report.info = &info;
    report.steady = &steady;
    report.testPoints = testPoints;
    report.compared = compared;
    report.sequenceCompared = sequenceCompared;
    report.sequencePatterns = sequencePatterns;
    report.shiftFaults = changing;
    report.macroSelects = macroSelects;
    report.deterministic = o.generator.deterministic;
    report.presence = findTestPoints(m, steady, patterns, captureValue);
    report.chain = chain;
    if (!o.baseline.empty()) {
      report.baseline = readBaseline(o.baseline);
      report.baselineName = "release 1.2";
    }
    writeReport(o.out + "/coverage.rst", report);

    std::string classes;
    for (int k = 1; k < F_CLASSES; k++)
      if (c.counts[k]) classes += strf(" %s %ld/%ld", className((FaultClass)k), c.counts[k], c.collapsedCounts[k]);
    log("ATPG faults %ld collapsed %ld", c.faults, c.collapsed);
    log("ATPG classes%s", classes.c_str());
    std::string byClock;
    for (size_t k = 0; k < m.clockNames.size(); k++) byClock += strf(" %s %d", m.clockNames[k].c_str(), c.patternsByClock[k]);
    log("ATPG patterns %zu chain_test %d%s", patterns.size(), c.chainTests, byClock.c_str());
    log("ATPG coverage fault %.2f%% test %.2f%% collapsed fault %.2f%% test %.2f%% patterns %zu tester_ms %.3f",
        c.fault, c.test, c.faultCollapsed, c.testCollapsed, patterns.size(), c.testerMs);
    log("ATPG run %.1f s threads %d seed %llu", info.seconds, info.threads, (unsigned long long)info.seed);
    if (!o.expect.empty()) checkExpected(o.expect, c);
    log("ATPG PASS");
    return 0;
  } catch (const std::exception& e) {
    log("ATPG FAIL %s", e.what());
    return 1;
  }
}
