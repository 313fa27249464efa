// ====================================================================
// report.cpp  Coverage figures and the coverage report
// ====================================================================

#include "report.h"

#include <fstream>

namespace atpg {

Coverage coverage(const Model& m, const Procedure& p, const FaultList& faults, const std::vector<Pattern>& patterns) {
  Coverage c;
  for (size_t i = 0; i < faults.faults.size(); i++) {
    const Fault& f = faults.faults[i];
    FaultClass cls = faults.faults[f.rep].cls;
    c.counts[cls]++;
    c.faults++;
    if (f.rep == (int)i) {
      c.collapsedCounts[cls]++;
      c.collapsed++;
    }
  }
  auto ratio = [](long a, long b) { return b ? 100.0 * a / b : 0.0; };
  long found = c.counts[F_DT] + c.counts[F_DC];
  long foundCollapsed = c.collapsedCounts[F_DT] + c.collapsedCounts[F_DC];
  long ud = 0, udCollapsed = 0;
  for (int k = 0; k < F_CLASSES; k++)
    if (isUD((FaultClass)k)) ud += c.counts[k], udCollapsed += c.collapsedCounts[k];
  c.fault = ratio(found, c.faults);
  c.test = ratio(found, c.faults - ud);
  c.faultCollapsed = ratio(foundCollapsed, c.collapsed);
  c.testCollapsed = ratio(foundCollapsed, c.collapsed - udCollapsed);

  c.patternsByClock.assign(m.clockPorts.size(), 0);
  long length = m.chainLength;
  c.cycles = (long)p.setup.size();
  for (const Pattern& pat : patterns) {
    c.cycles += 1 + length;
    if (pat.chainTest()) {
      c.chainTests++;
    } else {
      if (pat.reset()) c.resetPatterns++;
      else c.patternsByClock[pat.clock]++;
      c.cycles += 2;
    }
  }
  c.cycles += length;
  double period = p.waveforms.at(p.sequence[1].waveform).period;
  c.testerMs = c.cycles * period * 1e-6;
  return c;
}

// --------------------------------------------------------------------
// Test points and baseline
// --------------------------------------------------------------------

TestPointPresence findTestPoints(const Model& m, const Steady& steady, const std::vector<Pattern>& patterns,
                                 const std::vector<int>& captureValue) {
  TestPointPresence t;
  for (const Flop& flop : m.flops) {
    const std::string& name = m.cells[flop.cell].name;
    bool wrapper = name.find("u_bank[") != std::string::npos || name.find("u_hit[") != std::string::npos ||
                   name.find("u_pulse") != std::string::npos;
    if (flop.scan && wrapper && name.find(".obs[") != std::string::npos) t.observationRegisters++;
  }
  static const char* const selects[] = {"A_MEN", "A_BIST_MEN", "A_BIST_EN"};
  for (int cell : m.macros) {
    const CellType& type = m.typeOf(cell);
    bool gated = true;
    for (const char* pin : selects) {
      auto it = type.pinIndex.find(pin);
      int net = it == type.pinIndex.end() ? -1 : m.cells[cell].net[it->second];
      gated = gated && net >= 0 && captureValue[net] == 0;
    }
    t.macros++;
    t.gatedMacros += gated;
  }

  // a scan flop whose data input reaches a macro output and is X in
  // every lane of the first random patterns takes the macro's DOUT
  std::vector<char> fromMacro(m.nets.size(), 0);
  for (size_t n = 0; n < m.nets.size(); n++) fromMacro[n] = m.nets[n].macroOut;
  for (const Node& node : m.nodes)
    for (int k = 0; k < node.inCount; k++) fromMacro[node.out] |= fromMacro[m.nodeIn[node.inStart + k]];
  PatternLanes lanes;
  GoodFrames g;
  size_t first = patterns.size() > 1 ? 1 : 0;
  patternLanes(m, patterns, first, lanes);
  goodCapture(m, steady, lanes, g);
  for (const Flop& flop : m.flops) {
    const CellType& type = m.typeOf(flop.cell);
    if (!flop.scan || type.d < 0) continue;
    int d = m.cells[flop.cell].net[type.d];
    if (d < 0 || !fromMacro[d]) continue;
    V v = g.a[d];
    if (((v.o | v.z) & lanes.valid) == 0) t.macroCaptures++;
  }
  return t;
}

std::vector<std::pair<std::string, std::string>> readBaseline(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("missing baseline " + path);
  std::vector<std::pair<std::string, std::string>> rows;
  std::string line;
  while (std::getline(in, line)) {
    size_t hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    std::vector<std::string> w = splitWords(line);
    if (w.empty()) continue;
    if (w.size() != 2) fail(path + ": cannot read line " + line);
    rows.push_back({w[0], w[1]});
  }
  if (rows.empty()) fail(path + ": no baseline counts");
  return rows;
}

// --------------------------------------------------------------------
// Report
// --------------------------------------------------------------------

namespace {

std::string number(long value) {
  std::string digits = std::to_string(value < 0 ? -value : value);
  std::string out;
  int count = 0;
  for (int i = (int)digits.size() - 1; i >= 0; i--) {
    out.insert(out.begin(), digits[i]);
    if (++count % 3 == 0 && i > 0) out.insert(out.begin(), ',');
  }
  return value < 0 ? "-" + out : out;
}

// simple table with column widths from the contents
std::string table(const std::vector<std::vector<std::string>>& rows) {
  std::vector<size_t> width;
  for (const auto& row : rows)
    for (size_t i = 0; i < row.size(); i++) {
      if (width.size() <= i) width.push_back(0);
      width[i] = std::max(width[i], row[i].size());
    }
  auto rule = [&]() {
    std::string s;
    for (size_t i = 0; i < width.size(); i++) s += (i ? "  " : "") + std::string(width[i], '=');
    return s + "\n";
  };
  std::string out = rule();
  for (size_t r = 0; r < rows.size(); r++) {
    std::string line;
    for (size_t i = 0; i < rows[r].size(); i++) {
      std::string cell = rows[r][i];
      if (i + 1 < rows[r].size()) cell.resize(width[i], ' ');
      line += (i ? "  " : "") + cell;
    }
    while (!line.empty() && line.back() == ' ') line.pop_back();
    out += line + "\n";
    if (r == 0) out += rule();
  }
  return out + rule();
}

const char* classMeaning(FaultClass c) {
  switch (c) {
    case F_DT: return "detected by a capture or reset pattern";
    case F_DC: return "detected in the shift cycles from power-up";
    case F_UD_UNUSED: return "no path to an observation point";
    case F_UD_TIED: return "held at the stuck value by a tie cell";
    case F_UD_REDUNDANT: return "untestable with every port and the WIR free";
    case F_UD_SPARE: return "pin of an unused spare cell (instance name spare_*, outputs reaching no used cell)";
    case F_AU_RESET: return "testable only with rst_n low in capture";
    case F_AU_SCAN_MODE: return "testable only with scan_mode free";
    case F_AU_BIST: return "testable only with the BIST state free";
    case F_AU_SHIFT_WR: return "testable only with shift_wr high in capture";
    case F_AU_TEST_PORT: return "testable only with other test port pins or registers free";
    case F_AU_LOAD_VALUE: return "testable only with a macro select register free of its load_value";
    case F_AU_OTHER: return "testable only with several constants free together";
    case F_ND_SRAM: return "controlled or observed only through a macro";
    case F_ND_SHIFT: return "changes shifting, not seen in the shift cycles graded";
    case F_ND_ABORTED: return "solver effort limit reached";
    case F_ND_OTHER: return "not detected and not classified";
    default: return "";
  }
}

}  // namespace

void writeReport(const std::string& path, const ReportInput& in) {
  const Model& m = *in.model;
  const Coverage& c = *in.coverage;
  const RunInfo& info = *in.info;
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  std::string title = m.top + " stuck-at test coverage";
  out << ".. ====================================================================\n"
      << ".. coverage.rst  Stuck-at test coverage of " << m.top << "\n"
      << ".. ====================================================================\n\n"
      << ".. Generated by " << info.program << " (" << info.sources << "), not edited by hand.\n\n"
      << std::string(title.size(), '=') << "\n" << title << "\n" << std::string(title.size(), '=') << "\n\n";

  int scan = 0, latches = 0, gates = 0, ties = 0;
  for (const Flop& f : m.flops) scan += f.scan;
  for (const Cell& cell : m.cells) {
    Kind k = m.types[cell.type].kind;
    latches += k == K_LATCH;
    gates += k == K_CG;
    ties += k == K_TIE;
  }
  out << "1. Design\n=========\n\n"
      << "The patterns test the netlist " << info.netlist << " with its " << number(m.cells.size())
      << " cells, of which " << number(scan) << " are scan flops in " << m.chainCount << " chains of "
      << number(m.chainLength) << ", " << number(m.flops.size() - scan) << " are flops outside the chains, "
      << latches << " are lockup latches, " << gates << " are clock gates, " << number(ties) << " are tie cells and "
      << m.macros.size() << " are SRAM macros. The chains are those of " << info.chains
      << ", checked against the scan data connections and clocks of the netlist. The procedure is "
      << info.procedure << ".\n\n"
      << "Stuck-at-0 and stuck-at-1 faults sit on every pin of every standard cell, on the core side of the pad "
      << "cells and on the macros' pins. Equivalent faults (a gate input at its controlling value and the output, "
      << "a net with one load and that load) are collapsed into one representative. Faults that change shifting, "
      << "found by a shift-mode analysis, are credited only in the shift cycles, simulated from power-up with the "
      << "fault present over the chain test and the first patterns of the file. Faults that need rst_n low are "
      << "simulated against reset patterns, which pulse rst_n with every clock idle. Every other fault is simulated on the capture cycle of each pattern, with the "
      << "loaded state, the setup cycle and the capture clock's rise and fall modeled as events.\n\n";
  if (m.loadValueFlops.empty()) {
    out << "The procedure has no load_value records, so no register of the chains has a fixed load.\n\n";
  } else {
    out << "Every capture pattern loads the " << m.loadValueFlops.size() << " registers of the procedure's "
        << "load_value records with their given values, in random fill and in the solver alike, so that no macro "
        << "is selected at a capture edge. In the good-machine capture of every written capture pattern, each "
        << "macro's A_MEN, A_BIST_MEN and A_BIST_EN pins are a definite 0 in the setup cycle and at the capture "
        << "clock's rise: " << number(in.macroSelects) << " pin values were checked, and the run fails on any "
        << "other value. After the capture edge these registers take their next state; the next macro clock "
        << "edge is then a shift edge of the unload. The chain test (pattern 0) is exempt, as the macros may be "
        << "selected while shifting: their outputs are X in the model and reach no scan cell in shift mode.\n\n";
  }

  out << "2. Fault classes\n================\n\n"
      << "The faults of the design fall into the classes of the next table.\n\n";
  std::vector<std::vector<std::string>> rows = {{"Class", "Meaning", "Faults", "Collapsed"}};
  for (int k = 1; k < F_CLASSES; k++) {
    FaultClass cls = (FaultClass)k;
    rows.push_back({className(cls), classMeaning(cls), number(c.counts[k]), number(c.collapsedCounts[k])});
  }
  rows.push_back({"All", "", number(c.faults), number(c.collapsed)});
  out << table(rows) << "\n";
  if (!in.deterministic)
    out << "The run used random patterns only, so every capture fault that they did not detect is ND-OTHER, "
        << "and the UD-REDUNDANT, AU and ND-ABORTED classes are left empty.\n\n";
  else
    out << "After the random patterns, every capture fault left is given to the solver on the capture frames of "
        << "the procedure, with the capture clock free. A test is relaxed to the bits it needs, merged with other "
        << "tests, filled at random and fault simulated before any fault is credited. A fault the solver proves "
        << "untestable is checked again with the ports and the WIR free (AU when testable, with the constant "
        << "named that makes it testable alone), then with the macro outputs controlled and their inputs "
        << "observed (ND-SRAM when testable, UD-REDUNDANT when not). A check that reaches the solver's conflict "
        << "limit, or whose observation points exceed 512, leaves the fault ND-ABORTED.\n\n";
  out << "ND-SHIFT holds faults that change shifting but that the chain test cannot be shown to detect, mostly "
      << "scan enables stuck at 0: the register then loads its data input while shifting, which is unknown "
      << "where it comes from a macro or from registers without reset, so its strobes show X and no one held "
      << "value. No test point of the capture model recovers them.\n\n";
  out << "ND-SRAM counts both sides of the macros: faults that reach only macro inputs, faults whose value "
      << "comes only from macro outputs (always X in the model), and faults that need a macro output to be "
      << "activated or propagated. The AU classes name the first constant of the order RESET, SCAN_MODE, BIST, "
      << "SHIFT_WR, TEST_PORT, LOAD_VALUE that, freed alone, makes the fault testable.\n\n";

  // chain test outcomes
  long chainRows[6][2] = {{0}};
  for (size_t i = 0; i < in.faults->faults.size(); i++) {
    const Fault& f = in.faults->faults[i];
    const Fault& r = in.faults->faults[f.rep];
    int row = -1;
    if (r.cls == F_DC) row = r.held ? 1 : r.pattern > 0 ? 5 : 0;
    else if (r.cls == F_ND_SHIFT && r.how == "X at the scan output, not one held value") row = 3;
    else if (r.cls == F_ND_SHIFT && r.how == "X at the scan output, no chain register held") row = 4;
    else if (r.cls == F_ND_SHIFT) row = 2;
    if (row < 0) continue;
    chainRows[row][0]++;
    if (f.rep == (int)i) chainRows[row][1]++;
  }
  const char* chainCauses[6] = {"DC, a definite value differs at a strobe",
                                "DC, detected by the chain test as a held unknown",
                                "ND-SHIFT, no difference and no X at the first unload strobe",
                                "ND-SHIFT, X at the first unload strobe, not one held value",
                                "ND-SHIFT, X at the first unload strobe, no chain register held",
                                "DC, detected at a strobe of a later pattern"};
  out << "The faults that change shifting are credited in the shift cycles only. A held unknown is a chain register or lockup latch that the fault keeps from loading, so that "
      << "the chain reads its power-up value and the faulty machine shows X at the scan output. Such a fault is "
      << "simulated again with the last of these elements in the chain set to 0 and to 1 at power-up (and the "
      << "latch of the clock gate that drives it, where the fault reaches that gate's clock), every other "
      << "unknown left X. It is credited when every one of these cases differs definitely from the flush at one "
      << "of the first unload strobes, before the expected values have held both a 0 and a 1. Its fault file "
      << "record gives the first unload strobe, where the faulty machine shows X, with the good value marked "
      << ":held.\n\n"
      << "The faults that the chain test leaves are simulated again from power-up over the written pattern file "
      << "in tester order, the chain test and the next " << in.chain.window << " patterns, with every load, "
      << "capture and unload, and are credited at the first strobe where the file expects a definite value and "
      << "the faulty machine shows its complement. All clocks pulse together while shifting and the shift "
      << "constraints cut hold between them, so a scan flop whose data input is launched by another clock ("
      << number(in.chain.crossingFlops) << " flops) takes X at a shift edge. This pass detected "
      << number(in.chain.laterDetected) << " of " << number(in.chain.laterTargets)
      << " collapsed faults. The counts of the outcomes are given in the next table.\n\n";
  rows = {{"Chain test outcome", "Faults", "Collapsed"}};
  for (int k : {0, 1, 5, 2, 3, 4}) rows.push_back({chainCauses[k], number(chainRows[k][0]), number(chainRows[k][1])});
  out << table(rows) << "\n";

  out << "3. Coverage\n===========\n\n"
      << "Fault coverage is (DT + DC) over all faults, test coverage is (DT + DC) over all faults but UD, as "
      << "the next table gives.\n\n";
  rows = {{"Figure", "Faults", "Collapsed"},
          {"Fault coverage", strf("%.2f%%", c.fault), strf("%.2f%%", c.faultCollapsed)},
          {"Test coverage", strf("%.2f%%", c.test), strf("%.2f%%", c.testCollapsed)}};
  out << table(rows) << "\n";

  if (!in.baseline.empty()) {
    auto thisRun = [&](const std::string& name) -> std::string {
      long sum = 0;
      bool known = false;
      if (name == "All") return number(c.faults);
      if (name == "test_coverage") return strf("%.2f%%", c.test);
      if (name == "fault_coverage") return strf("%.2f%%", c.fault);
      for (int k = 1; k < F_CLASSES; k++) {
        std::string cls = className((FaultClass)k);
        if (cls == name || cls.compare(0, name.size() + 1, name + "-") == 0) {
          sum += c.counts[k];
          known = true;
        }
      }
      if (!known) fail("baseline names an unknown class " + name);
      return number(sum);
    };
    auto shownName = [](const std::string& name) -> std::string {
      if (name == "test_coverage") return "Test coverage";
      if (name == "fault_coverage") return "Fault coverage";
      if (name.compare(0, 3, "AU-") == 0) return "  " + name;
      return name;
    };
    out << "The next table sets the uncollapsed counts of this run against those of " << in.baselineName
        << ", class by class. UD and AU are the sums of their classes.\n\n";
    rows = {{"Class", in.baselineName, "This run"}};
    for (const auto& [name, value] : in.baseline) {
      bool ratio = name.find("coverage") != std::string::npos;
      std::string before = ratio ? value + "%" : number(std::stol(value));
      rows.push_back({shownName(name), before, thisRun(name)});
      if (name == "UD") rows.push_back({"  UD-SPARE", "-", number(c.counts[F_UD_SPARE])});
    }
    out << table(rows) << "\n";
  }

  out << "4. Patterns and tester time\n===========================\n\n"
      << "The pattern file holds the chain test and one capture clock per pattern, as the next table gives.\n\n";
  rows = {{"Capture clock", "Patterns"}};
  rows.push_back({"none (chain test)", number(c.chainTests)});
  long total = c.chainTests;
  for (size_t k = 0; k < m.clockNames.size(); k++) {
    rows.push_back({m.clockNames[k], number(c.patternsByClock[k])});
    total += c.patternsByClock[k];
  }
  rows.push_back({"none (reset pattern)", number(c.resetPatterns)});
  total += c.resetPatterns;
  rows.push_back({"All", number(total)});
  out << table(rows) << "\n";
  if (c.resetPatterns)
    out << "A reset pattern takes the cycles of a capture pattern, with no clock in its capture cycle and rst_n "
        << "pulsed low in the release cycle that follows it.\n\n";
  const Waveform& shift = in.procedure->waveforms.at(in.procedure->sequence[1].waveform);
  out << "A capture pattern takes " << m.chainLength + 3 << " tester cycles (release, " << m.chainLength
      << " shifts, setup, capture) and the chain test " << m.chainLength + 1 << ". With the "
      << in.procedure->setup.size() << " setup cycles and the final unload of " << m.chainLength
      << " cycles the test takes " << number(c.cycles) << " cycles of " << shift.period << " ns, which is "
      << strf("%.3f", c.testerMs) << " ms.\n\n";

  out << "5. Test points\n==============\n\n";
  const TestPointPresence& tp = in.presence;
  out << "The SRAM test points found in the netlist are given in the next table.\n\n";
  rows = {{"Test point", "Found in the netlist", "In the design"},
          {"Observation registers (obs) beside the macros", number(tp.observationRegisters) + " chain registers",
           tp.observationRegisters ? "yes" : "no"},
          {"Select gate under scan_mode", strf("%d of %d macros held deselected in capture", tp.gatedMacros, tp.macros),
           tp.macros && tp.gatedMacros == tp.macros ? "yes" : "no"},
          {"Output bypass of DOUT into the read capture registers",
           number(tp.macroCaptures) + " scan flops capture a macro output", tp.macroCaptures ? "no" : "yes"}};
  out << table(rows) << "\n";
  out << "A macro counts as gated when its A_MEN, A_BIST_MEN and A_BIST_EN are constant 0 in capture mode with "
      << "every scan cell unknown. A scan flop counts as capturing a macro output when its data input is reached "
      << "from a macro output and is X in every lane of the first 64 patterns.\n\n";
  if (in.testPoints.empty()) {
    out << "No test point was evaluated in this run.\n\n";
  } else {
    out << "Each structure that loses faults is listed with the test point that would recover them. The gain is "
        << "the number of faults, among those not detected, that the solver finds testable with the test point "
        << "added to the capture model.\n\n";
    rows = {{"Structure", "Test point", "Candidates", "Gain", "Gain (collapsed)"}};
    for (const TestPointRow& r : in.testPoints)
      rows.push_back({r.structure, r.testPoint, number(r.candidates), r.computed ? number(r.uncollapsed) : "-",
                      r.computed ? number(r.collapsed) : "-"});
    out << table(rows) << "\n";
  }

  const PhaseFigures& fig = *in.figures;
  out << "6. Run\n======\n\n"
      << "The run's figures are given in the next table.\n\n";
  rows = {{"Item", "Value"},
          {"Seed", std::to_string(info.seed)},
          {"Threads", std::to_string(info.threads)},
          {"Random pattern groups of 64", number(fig.randomGroups)},
          {"Random patterns kept", number(fig.randomPatterns)},
          {"Faults detected by random patterns", number(fig.randomDetected)},
          {"Faults targeted by the solver", number(fig.targeted)},
          {"Deterministic patterns", number(fig.deterministicPatterns)},
          {"Patterns dropped by reverse-order compaction", number(fig.compactedAway)},
          {"Faults that change shifting", number(in.shiftFaults)},
          {"Reset pattern targets", number(fig.resetTargets)},
          {"Reset patterns tried and kept", strf("%d, %d", fig.resetTried, fig.resetPatterns)},
          {"Faults detected by reset patterns", number(fig.resetDetected)},
          {"Bits of the shift trace checked against the file", number(in.chain.traceCompared)},
          {"Expected bits rechecked by event simulation", number(in.compared)},
          {strf("Bits checked over the full sequence of patterns 0 to %d", in.sequencePatterns - 1),
           number(in.sequenceCompared)},
          {"Run time", strf("%.0f s", info.seconds)}};
  out << table(rows) << "\n";

  out << "7. Limits\n=========\n\n"
      << "Only stuck-at faults are covered. Transition faults and at-speed capture are not done, as every capture "
      << "is a single pulse of one clock in a 40 ns tester cycle. The model is zero-delay and three-valued, with "
      << "SRAM outputs and every uninitialised value X.\n";
  if (!out) fail("write error on " + path);
}

}  // namespace atpg
