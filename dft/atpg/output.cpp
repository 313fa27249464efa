// ====================================================================
// output.cpp  Pattern file and fault file
// ====================================================================

#include <fstream>
#include <sstream>

#include "patterns.h"

namespace atpg {

namespace {

std::string bits(const std::vector<uint8_t>& values, size_t first, size_t count) {
  std::string s(count, '0');
  for (size_t i = 0; i < count; i++) s[i] = "01X"[values[first + i]];
  return s;
}

}  // namespace

void writePatterns(const std::string& path, const Model& m, const Procedure& p, const RunInfo& info,
                   const std::vector<Pattern>& patterns) {
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  out << "# ====================================================================\n"
      << "# " << m.top << ".patterns  Stuck-at scan patterns of " << m.top << "\n"
      << "# ====================================================================\n"
      << "# Generator  " << info.program << " (" << info.sources << ")\n"
      << "# Netlist    " << info.netlist << "\n"
      << "# Chains     " << info.chains << "\n"
      << "# Procedure  " << info.procedure << "\n"
      << "# Seed       " << info.seed << ", " << info.threads << " threads\n"
      << "#\n"
      << "# The procedure's records follow as written, then the chains and the\n"
      << "# vector order of the inputs, the outputs and the fall vector. Each\n"
      << "# pattern names its capture clock, or none for the chain test, and\n"
      << "# gives per chain the load, char i being the value of register i after\n"
      << "# the load, so the scan input takes the last char first. A capture\n"
      << "# pattern adds the free inputs of its setup cycle, the fall vector\n"
      << "# (smp_clk only) and the outputs strobed in the setup cycle. The unload\n"
      << "# gives register i after the capture, or after the load for the chain\n"
      << "# test, and is strobed while the next pattern loads. X is not compared.\n"
      << "# A load_value record names a chain register (its instance, up to the\n"
      << "# '$' suffix of synthesis) that every capture pattern loads with the\n"
      << "# value given; the chain test's load is the flush and is exempt.\n"
      << "#\n"
      << "# A pattern named reset is a reset pattern. It has the lines of a\n"
      << "# capture pattern but no fall line, and its capture cycle uses the\n"
      << "# idle waveform and pulses no clock. The release cycle after it, of\n"
      << "# the next pattern or of the final unload, pulses the reset_pulse pin\n"
      << "# low at the times of that record. Its unload gives the registers\n"
      << "# after the pulse. Outside these cycles the pin is 1 from the last\n"
      << "# setup cycle on.\n"
      << "\n";
  for (const std::string& record : p.records) out << record << "\n";
  out << "\nchains " << m.chainCount << " " << m.chainLength << "\n";
  for (int k = 0; k < m.chainCount; k++)
    out << "chain " << k << " " << m.ports[m.chainScanIn[k]].name << " " << m.ports[m.chainScanOut[k]].name << "\n";
  out << "inputs";
  for (int i : m.freeInputs) out << " " << m.ports[i].name;
  out << "\noutputs";
  for (int i : m.outputs) out << " " << m.ports[i].name;
  out << "\nfall";
  for (int i : m.fallInputs) out << " " << m.ports[i].name;
  out << "\n\npatterns " << patterns.size() << "\n";
  size_t length = m.chainLength;
  for (size_t n = 0; n < patterns.size(); n++) {
    const Pattern& pat = patterns[n];
    std::string clock = pat.chainTest() ? "none" : pat.reset() ? "reset" : m.clockNames[pat.clock];
    out << "pattern " << n << " " << clock << "\n";
    for (int k = 0; k < m.chainCount; k++) out << "load " << k << " " << bits(pat.load, k * length, length) << "\n";
    if (pat.capture()) {
      out << "input " << bits(pat.inputs, 0, pat.inputs.size()) << "\n";
      if (pat.clock == m.fallClock) out << "fall " << bits(pat.fall, 0, pat.fall.size()) << "\n";
      out << "output " << bits(pat.outputs, 0, pat.outputs.size()) << "\n";
    }
    for (int k = 0; k < m.chainCount; k++)
      out << "unload " << k << " " << bits(pat.unload, k * length, length) << "\n";
  }
  out << "end\n";
  if (!out) fail("write error on " + path);
}

void readPatterns(const std::string& path, const Model& m, std::vector<Pattern>& patterns) {
  std::ifstream in(path);
  if (!in) fail("missing pattern file " + path);
  patterns.clear();
  std::string line;
  int number = 0;
  size_t declared = 0;
  bool ended = false;
  size_t length = m.chainLength;
  auto parseBits = [&](const std::string& text, size_t count, bool allowX, std::vector<uint8_t>& to, size_t at) {
    if (text.size() != count) fail(strf("%s:%d: string of %zu chars, expected %zu", path.c_str(), number, text.size(), count));
    for (size_t i = 0; i < count; i++) {
      char c = text[i];
      if (c == '0' || c == '1') to[at + i] = c - '0';
      else if (c == 'X' && allowX) to[at + i] = 2;
      else fail(strf("%s:%d: bad char %c", path.c_str(), number, c));
    }
  };
  while (std::getline(in, line)) {
    number++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    std::vector<std::string> w = splitWords(line);
    if (w.empty()) continue;
    if (ended) fail(strf("%s:%d: text after end", path.c_str(), number));
    const std::string& kind = w[0];
    if (kind == "patterns") {
      declared = std::stoul(w.at(1));
    } else if (kind == "pattern") {
      if (w.size() != 3 || std::stoul(w[1]) != patterns.size()) fail(strf("%s:%d: pattern out of order", path.c_str(), number));
      Pattern p;
      p.clock = Pattern::CHAIN_TEST;
      if (w[2] == "reset") {
        if (m.resetPort < 0) fail(strf("%s:%d: reset pattern without a reset_pulse record", path.c_str(), number));
        p.clock = Pattern::RESET;
      } else if (w[2] != "none") {
        for (size_t k = 0; k < m.clockNames.size(); k++)
          if (m.clockNames[k] == w[2]) p.clock = (int)k;
        if (p.clock < 0) fail(strf("%s:%d: unknown clock %s", path.c_str(), number, w[2].c_str()));
      }
      p.load.assign(m.chainCount * length, 0);
      p.unload.assign(m.chainCount * length, 2);
      patterns.push_back(p);
    } else if (kind == "load" || kind == "unload") {
      if (patterns.empty() || w.size() != 3) fail(strf("%s:%d: %s outside a pattern", path.c_str(), number, kind.c_str()));
      int k = std::stoi(w[1]);
      if (k < 0 || k >= m.chainCount) fail(strf("%s:%d: bad chain", path.c_str(), number));
      Pattern& p = patterns.back();
      parseBits(w[2], length, kind == "unload", kind == "load" ? p.load : p.unload, k * length);
    } else if (kind == "input") {
      Pattern& p = patterns.back();
      p.inputs.assign(m.freeInputs.size(), 0);
      parseBits(w.at(1), m.freeInputs.size(), false, p.inputs, 0);
    } else if (kind == "fall" && !patterns.empty()) {
      Pattern& p = patterns.back();
      p.fall.assign(m.fallInputs.size(), 0);
      parseBits(w.at(1), m.fallInputs.size(), false, p.fall, 0);
    } else if (kind == "output") {
      Pattern& p = patterns.back();
      p.outputs.assign(m.outputs.size(), 2);
      parseBits(w.at(1), m.outputs.size(), true, p.outputs, 0);
    } else if (kind == "end") {
      ended = true;
    }
  }
  if (!ended) fail(path + ": no end line");
  if (declared != patterns.size()) fail(strf("%s: %zu patterns, the header says %zu", path.c_str(), patterns.size(), declared));
  for (const Pattern& p : patterns)
    if (p.capture() && (p.inputs.empty() || p.outputs.empty() || (p.clock == m.fallClock && p.fall.empty())))
      fail(path + ": a capture pattern lacks its input, fall or output line");
}

long strobeCycle(const Model& m, const Procedure& p, const std::vector<Pattern>& patterns, int pattern,
                 int position) {
  long length = m.chainLength;
  long start = (long)p.setup.size();
  for (int n = 0; n < pattern; n++) start += 1 + length + (patterns[n].capture() ? 2 : 0);
  if (position == 0) return start + 1 + length;
  long unload = start + 1 + length + (patterns[pattern].capture() ? 2 : 0);
  return unload + length - position;
}

void writeFaults(const std::string& path, const Model& m, const Procedure& p, const FaultList& faults,
                 const std::vector<Pattern>& patterns) {
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  out << "# ====================================================================\n"
      << "# " << m.top << ".faults  Stuck-at fault list of " << m.top << "\n"
      << "# ====================================================================\n"
      << "# Generator  atpg (dft/atpg)\n"
      << "#\n"
      << "# One line a fault of the full list: pin, stuck value, class, its\n"
      << "# representative as pin:sa0 or pin:sa1 (- for a representative), then\n"
      << "# for DT and DC the pattern, the observe point (chain:<k>:<position> or\n"
      << "# output:<name>) and the good value there, else - - -. A good value\n"
      << "# 0:held or 1:held marks a chain test detection of a held unknown. The\n"
      << "# faulty machine shows X at that strobe, the first of the unload, as\n"
      << "# the chain reads a register or lockup latch that the fault keeps from\n"
      << "# loading, and the flush fails at that strobe or one of the next two\n"
      << "# for either power-up value of it. A simulation counts the X at that\n"
      << "# strobe as the failure.\n"
      << "#\n"
      << "# The last field is the tester cycle of that strobe, counted from 0 at\n"
      << "# the first setup cycle, or - for a fault not detected. DC is credited\n"
      << "# with the fault present from power-up over the file in tester order:\n"
      << "# pattern 0 is the chain test, and a later pattern means that a load\n"
      << "# shifted with the fault present makes that strobe fail. A DC fault\n"
      << "# injected at power-up must fail at the recorded strobe. In this\n"
      << "# grading no earlier strobe shows the complement of a definite\n"
      << "# expected value; a simulation that resolves what the grading takes\n"
      << "# as X can show one.\n"
      << "# A DT fault is injected from the last load edge to the first unload\n"
      << "# edge of its pattern.\n";
  for (size_t i = 0; i < faults.faults.size(); i++) {
    const Fault& f = faults.faults[i];
    const Fault& r = faults.faults[f.rep];
    out << faultName(m, f) << " sa" << f.value << " " << className(r.cls) << " ";
    if (f.rep == (int)i) out << "-";
    else out << faultName(m, r) << ":sa" << r.value;
    if (r.cls == F_DT || r.cls == F_DC) {
      out << " " << r.pattern << " ";
      if (r.outputPort >= 0) out << "output:" << m.ports[r.outputPort].name;
      else out << "chain:" << r.chain << ":" << r.position;
      int position = r.outputPort >= 0 ? 0 : r.position;
      out << " " << r.good << (r.held ? ":held" : "") << " " << strobeCycle(m, p, patterns, r.pattern, position)
          << "\n";
    } else {
      out << " - - - -\n";
    }
  }
  if (!out) fail("write error on " + path);
}

}  // namespace atpg
