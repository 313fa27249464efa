// ====================================================================
// procedure.cpp  Readers of the scan procedure and the chain file
// ====================================================================

#include "procedure.h"

#include <fstream>

namespace atpg {

std::vector<std::string> expandBits(const std::string& text) {
  size_t open = text.find('[');
  size_t colon = text.find(':');
  if (open == std::string::npos || colon == std::string::npos) return {text};
  if (text.back() != ']') fail("bad bit range " + text);
  std::string base = text.substr(0, open);
  int high = std::stoi(text.substr(open + 1, colon - open - 1));
  int low = std::stoi(text.substr(colon + 1, text.size() - colon - 2));
  std::vector<std::string> bits;
  int step = high >= low ? -1 : 1;
  for (int i = high;; i += step) {
    bits.push_back(base + "[" + std::to_string(i) + "]");
    if (i == low) break;
  }
  return bits;
}

static double timeField(const std::string& text, const std::string& where) {
  if (text == "-") return -1;
  try {
    size_t used = 0;
    double value = std::stod(text, &used);
    if (used != text.size()) throw std::invalid_argument(text);
    return value;
  } catch (const std::exception&) {
    fail(where + ": bad time " + text);
  }
}

Procedure readProcedure(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("missing procedure " + path);
  Procedure p;
  p.path = path;
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    std::string where = strf("%s:%d", path.c_str(), number);
    size_t hash = line.find('#');
    std::string record = hash == std::string::npos ? line : line.substr(0, hash);
    while (!record.empty() && isspace((unsigned char)record.back())) record.pop_back();
    std::vector<std::string> w = splitWords(record);
    if (w.empty()) continue;
    p.records.push_back(record);
    const std::string& kind = w[0];
    if (kind == "waveform") {
      if (w.size() != 7) fail(where + ": waveform needs 6 fields");
      Waveform f;
      f.name = w[1];
      f.period = timeField(w[2], where);
      f.rise = timeField(w[3], where);
      f.fall = timeField(w[4], where);
      f.input = timeField(w[5], where);
      f.strobe = timeField(w[6], where);
      p.waveforms[f.name] = f;
    } else if (kind == "clock") {
      if (w.size() != 2) fail(where + ": clock needs a pin");
      p.clocks.push_back(w[1]);
    } else if (kind == "scan_enable") {
      if (w.size() != 2) fail(where + ": scan_enable needs a pin");
      p.scanEnable = w[1];
    } else if (kind == "hold") {
      if (w.size() != 3 || (w[2] != "0" && w[2] != "1")) fail(where + ": hold needs a pin and 0 or 1");
      p.holds.push_back({w[1], w[2] == "1"});
    } else if (kind == "fall_inputs") {
      if (w.size() < 3) fail(where + ": fall_inputs needs a clock and inputs");
      if (!p.fallClock.empty()) fail(where + ": second fall_inputs record");
      p.fallClock = w[1];
      for (size_t i = 2; i < w.size(); i++)
        for (const std::string& bit : expandBits(w[i])) p.fallInputs.push_back(bit);
    } else if (kind == "setup") {
      if (w.size() < 3) fail(where + ": setup needs a waveform and a pulse");
      SetupCycle s;
      s.waveform = w[1];
      if (w[2] != "-") s.pulse = {w[2]};
      for (size_t i = 3; i < w.size(); i++) {
        size_t eq = w[i].find('=');
        if (eq == std::string::npos) fail(where + ": input " + w[i] + " has no value");
        std::string value = w[i].substr(eq + 1);
        if (value != "0" && value != "1") fail(where + ": input value of " + w[i]);
        s.inputs.push_back({w[i].substr(0, eq), value == "1"});
      }
      p.setup.push_back(s);
    } else if (kind == "sequence") {
      if (w.size() != 7) fail(where + ": sequence needs 6 fields");
      SequenceCycle s;
      s.cycle = w[1];
      s.count = w[2];
      s.waveform = w[3];
      s.pulse = w[4];
      if (w[5] != "0" && w[5] != "1") fail(where + ": scan_enable field must be 0 or 1");
      s.scanEnable = w[5] == "1";
      s.strobe = w[6];
      p.sequence.push_back(s);
    } else if (kind == "load_value") {
      if (w.size() != 3 || (w[2] != "0" && w[2] != "1")) fail(where + ": load_value needs a register and 0 or 1");
      for (const auto& [name, value] : p.loadValues)
        if (name == w[1]) fail(where + ": second load_value of " + w[1]);
      p.loadValues.push_back({w[1], w[2] == "1"});
    } else if (kind == "reset_pulse") {
      if (w.size() != 4) fail(where + ": reset_pulse needs a pin, a fall time and a rise time");
      if (!p.resetPulse.pin.empty()) fail(where + ": second reset_pulse record");
      p.resetPulse.pin = w[1];
      p.resetPulse.fall = timeField(w[2], where);
      p.resetPulse.rise = timeField(w[3], where);
    } else {
      fail(where + ": unknown record " + kind);
    }
  }
  for (const SetupCycle& s : p.setup)
    if (!p.waveforms.count(s.waveform)) fail(path + ": setup names unknown waveform " + s.waveform);
  for (const SequenceCycle& s : p.sequence)
    if (!p.waveforms.count(s.waveform)) fail(path + ": sequence names unknown waveform " + s.waveform);
  if (p.clocks.empty() || p.scanEnable.empty()) fail(path + ": no clock or no scan_enable record");

  // the generator models exactly this cycle order
  const char* expected[4][5] = {{"release", "1", "-", "1", "scan_out"},
                                {"shift", "length", "clocks", "1", "scan_out"},
                                {"setup", "1", "-", "0", "outputs"},
                                {"capture", "1", "capture", "0", "-"}};
  if (p.sequence.size() != 4) fail(path + ": the pattern sequence must have release, shift, setup, capture");
  for (int i = 0; i < 4; i++) {
    const SequenceCycle& s = p.sequence[i];
    if (s.cycle != expected[i][0] || s.count != expected[i][1] || s.pulse != expected[i][2] ||
        s.scanEnable != (expected[i][3][0] == '1') || s.strobe != expected[i][4])
      fail(path + ": sequence line " + s.cycle + " differs from the modeled release/shift/setup/capture order");
  }
  // reset pulse: inside the release cycle and before its strobe
  if (!p.resetPulse.pin.empty()) {
    const ResetPulse& r = p.resetPulse;
    const Waveform& release = p.waveforms[p.sequence[0].waveform];
    if (!(0 <= r.fall && r.fall < r.rise && r.rise < release.strobe && release.strobe < release.period))
      fail(path + ": reset_pulse must fall and rise inside the release cycle, before its strobe");
    for (const auto& [name, value] : p.holds)
      if (name == r.pin) fail(path + ": reset_pulse pin " + name + " also has a hold record");
    for (const std::string& clock : p.clocks)
      if (clock == r.pin) fail(path + ": reset_pulse pin " + clock + " is a clock");
    if (r.pin == p.scanEnable) fail(path + ": reset_pulse pin is the scan enable");
  }

  const Waveform& shift = p.waveforms[p.sequence[1].waveform];
  const Waveform& capture = p.waveforms[p.sequence[3].waveform];
  if (!(shift.rise < shift.input && shift.input < shift.fall && shift.fall < shift.strobe))
    fail(path + ": shift waveform must rise, change inputs, fall, strobe in that order");
  if (!(capture.rise < capture.input && capture.input < capture.fall))
    fail(path + ": capture waveform must rise, change inputs, fall in that order");
  return p;
}

ChainFile readChains(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("missing chain file " + path);
  ChainFile f;
  f.path = path;
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    std::string where = strf("%s:%d", path.c_str(), number);
    size_t hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    std::vector<std::string> w = splitWords(line);
    if (w.empty()) continue;
    auto integer = [&](const std::string& text) {
      for (char c : text)
        if (!isdigit((unsigned char)c)) fail(where + ": bad number " + text);
      return std::stoi(text);
    };
    if (w[0] == "chain") {
      if (w.size() != 6) fail(where + ": chain line needs 5 fields");
      int k = integer(w[1]);
      if (k != (int)f.chains.size()) fail(where + ": chains out of order");
      ChainFile::Chain c;
      c.scanIn = w[2];
      c.scanOut = w[3];
      c.length = integer(w[4]);
      c.lockups = integer(w[5]);
      f.chains.push_back(c);
    } else if (w[0] == "register") {
      if (w.size() != 6) fail(where + ": register line needs 5 fields");
      ChainRegister r;
      r.chain = integer(w[1]);
      r.position = integer(w[2]);
      r.clock = w[3];
      r.edge = w[4];
      r.instance = w[5];
      if (r.chain >= (int)f.chains.size()) fail(where + ": register of an unknown chain");
      auto& regs = f.chains[r.chain].registers;
      if (r.position != (int)regs.size() + 1) fail(where + ": register positions out of order");
      if (r.edge != "rise" && r.edge != "fall") fail(where + ": edge must be rise or fall");
      regs.push_back(r);
    } else if (w[0] == "lockup") {
      if (w.size() != 6) fail(where + ": lockup line needs 5 fields");
      ChainLockup l;
      l.chain = integer(w[1]);
      l.position = integer(w[2]);
      l.clock = w[3];
      l.level = w[4];
      l.instance = w[5];
      if (l.chain >= (int)f.chains.size()) fail(where + ": lockup of an unknown chain");
      if (l.position != (int)f.chains[l.chain].registers.size())
        fail(where + ": lockup does not follow the register at its position");
      if (l.level != "low" && l.level != "high") fail(where + ": lockup level must be low or high");
      f.chains[l.chain].lockupList.push_back(l);
    } else {
      fail(where + ": unknown line " + w[0]);
    }
  }
  if (f.chains.empty()) fail(path + ": no chains");
  f.length = f.chains[0].length;
  for (size_t k = 0; k < f.chains.size(); k++) {
    const auto& c = f.chains[k];
    if (c.length != f.length) fail(path + ": chains of different lengths");
    if ((int)c.registers.size() != c.length) fail(strf("%s: chain %zu lists %zu registers, not %d", path.c_str(), k,
                                                       c.registers.size(), c.length));
    if ((int)c.lockupList.size() != c.lockups) fail(strf("%s: chain %zu lockup count differs", path.c_str(), k));
  }
  return f;
}

}  // namespace atpg
