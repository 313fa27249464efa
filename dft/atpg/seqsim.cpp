// ====================================================================
// seqsim.cpp  Event simulation of tester cycles
// ====================================================================

#include <algorithm>
#include <functional>

#include "sim.h"

namespace atpg {

Site makeSite(const Model& m, int cell, int pin, int value) {
  Site s;
  s.cell = cell;
  s.pin = pin;
  s.value = value;
  const CellType& t = m.typeOf(cell);
  const Cell& c = m.cells[cell];
  if (t.pins[pin].direction == LibPin::OUT) {
    s.net = c.net[pin];
    return s;
  }
  s.input = true;
  if (t.kind == K_MACRO) {
    s.macroInput = true;
    return s;
  }
  if (t.kind == K_FF) {
    s.flop = c.flop;
    return s;
  }
  if (c.node >= 0) {
    const Node& node = m.nodes[c.node];
    for (int k = 0; k < node.inCount; k++)
      if (m.nodeInPin[node.inStart + k] == pin) s.slot = k;
    if (s.slot >= 0) s.node = c.node;
  }
  return s;
}

// --------------------------------------------------------------------
// Event simulation
// --------------------------------------------------------------------

SeqSim::SeqSim(const Model& model) : m(model) {
  value.assign(m.nets.size(), V());
  flopState.assign(m.flops.size(), V());
  nodeState.assign(m.nodes.size(), V());
  nodeActive.assign(m.nodes.size(), 1);
  flopActive.assign(m.flops.size(), 1);
  netForced.assign(m.nets.size(), 0);
  nodeForced.assign(m.nodes.size(), 0);
  flopForced.assign(m.flops.size(), 0);
  readers.resize(m.nets.size());
  clockReaders.resize(m.nets.size());
  for (size_t i = 0; i < m.nodes.size(); i++)
    for (int k = 0; k < m.nodes[i].inCount; k++) readers[m.nodeIn[m.nodes[i].inStart + k]].push_back((int)i);
  for (size_t f = 0; f < m.flops.size(); f++) {
    clockReaders[m.flops[f].clk].push_back((int)f);
    for (int n : m.flops[f].clearIn) clockReaders[n].push_back((int)f);
  }
  bucket.resize(m.levels + 2);
  queued.assign(m.nodes.size(), 0);
  stamp.assign(m.nets.size(), 0);
  old.assign(m.nets.size(), V());
  flopTouched.assign(m.flops.size(), 0);
}

void SeqSim::clearFaults() {
  for (auto& [net, force] : netForce) netForced[net] = 0;
  netForce.clear();
  pinForce.clear();
  std::fill(nodeForced.begin(), nodeForced.end(), 0);
  std::fill(flopForced.begin(), flopForced.end(), 0);
}

void SeqSim::addFault(const Site& site, uint64_t lanes) {
  if (site.net >= 0 && !site.input) {
    Force& f = netForce[site.net];
    f.mask |= lanes;
    if (site.value) f.one |= lanes;
    netForced[site.net] = 1;
  } else if (site.input && !site.macroInput) {
    Force& f = pinForce[m.pinId(site.cell, site.pin)];
    f.mask |= lanes;
    if (site.value) f.one |= lanes;
    if (site.node >= 0) nodeForced[site.node] = 1;
    if (site.flop >= 0) flopForced[site.flop] = 1;
  }
}

V SeqSim::read(int cell, int pin, int net, bool forced) const {
  V v = value[net];
  if (forced) {
    auto it = pinForce.find(m.pinId(cell, pin));
    if (it != pinForce.end()) v = it->second.apply(v);
  }
  return v;
}

V SeqSim::readOld(int cell, int pin, int net, bool forced) const {
  V v = stamp[net] == currentStamp ? old[net] : value[net];
  if (forced) {
    auto it = pinForce.find(m.pinId(cell, pin));
    if (it != pinForce.end()) v = it->second.apply(v);
  }
  return v;
}

void SeqSim::schedule(int node) {
  if (queued[node] || !nodeActive[node]) return;
  queued[node] = 1;
  int level = m.nodes[node].level;
  bucket[level].push_back(node);
  if (level < lowLevel) lowLevel = level;
}

void SeqSim::setNet(int net, V v) {
  if (netForced[net]) v = netForce[net].apply(v);
  if (v == value[net]) return;
  if (stamp[net] != currentStamp) {
    old[net] = value[net];
    stamp[net] = currentStamp;
  }
  value[net] = v;
  for (int r : readers[net]) schedule(r);
  for (int f : clockReaders[net])
    if (!flopTouched[f] && flopActive[f]) {
      flopTouched[f] = 1;
      changedClocks.push_back(f);
    }
}

void SeqSim::settle() {
  V in[16];
  for (int level = lowLevel; level < (int)bucket.size(); level++) {
    auto& list = bucket[level];
    for (size_t i = 0; i < list.size(); i++) {
      int n = list[i];
      queued[n] = 0;
      const Node& node = m.nodes[n];
      bool forced = nodeForced[n];
      for (int k = 0; k < node.inCount; k++)
        in[k] = read(node.cell, m.nodeInPin[node.inStart + k], m.nodeIn[node.inStart + k], forced);
      NodeResult r = evalNode(m, node, in, nodeState[n]);
      nodeState[n] = r.state;
      setNet(node.out, r.out);
    }
    list.clear();
  }
  lowLevel = (int)bucket.size();
}

void SeqSim::driveFlop(int f) {
  const Flop& flop = m.flops[f];
  if (flop.q >= 0) setNet(flop.q, flopState[f]);
  if (flop.qn >= 0) setNet(flop.qn, vnot(flopState[f]));
}

void SeqSim::reset() {
  std::fill(value.begin(), value.end(), V());
  std::fill(flopState.begin(), flopState.end(), V());
  std::fill(nodeState.begin(), nodeState.end(), V());
  currentStamp++;
  for (size_t n = 0; n < m.nets.size(); n++)
    if (netForced[n]) {
      V forced = netForce[n].apply(V());
      value[n] = forced;
      for (int r : readers[n]) schedule(r);
    }
  for (size_t i = 0; i < m.nodes.size(); i++) schedule((int)i);
  settle();
  changedClocks.clear();
  std::fill(flopTouched.begin(), flopTouched.end(), 0);
  if (afterEvent) afterEvent();
}

void SeqSim::setFlop(int f, V v) {
  currentStamp++;
  flopState[f] = v;
  driveFlop(f);
  settle();
  for (int g : changedClocks) flopTouched[g] = 0;
  changedClocks.clear();
}

void SeqSim::event(const std::vector<std::pair<int, V>>& changes) {
  currentStamp++;
  for (const auto& [p, v] : changes) setNet(m.ports[p].net, v);
  settle();
  std::vector<std::pair<int, V>> updates;
  for (int iteration = 0; !changedClocks.empty(); iteration++) {
    if (iteration > 16) fail("clock edges do not settle: a register clocks itself");
    std::vector<int> list;
    list.swap(changedClocks);
    updates.clear();
    for (int f : list) {
      flopTouched[f] = 0;
      const Flop& flop = m.flops[f];
      const CellType& t = m.typeOf(flop.cell);
      bool forced = flopForced[f];
      V before = readOld(flop.cell, t.clock, flop.clk, forced);
      V after = read(flop.cell, t.clock, flop.clk, forced);
      V in[8];
      for (size_t k = 0; k < flop.nextIn.size(); k++)
        in[k] = readOld(flop.cell, t.nextPins[k], flop.nextIn[k], forced);
      V next = t.next.eval(in);
      V clear;
      if (t.hasClear) {
        V cin[8];
        for (size_t k = 0; k < flop.clearIn.size(); k++)
          cin[k] = read(flop.cell, t.clearPins[k], flop.clearIn[k], forced);
        clear = t.clear.eval(cin);
      }
      V state = flopUpdate(t, before, after, next, flopState[f], clear);
      if (state != flopState[f]) updates.push_back({f, state});
    }
    currentStamp++;
    if (iteration > 0 && !updates.empty()) ripples++;
    for (const auto& [f, state] : updates) {
      flopState[f] = state;
      driveFlop(f);
    }
    settle();
  }
  if (afterEvent) afterEvent();
}

// --------------------------------------------------------------------
// Tester cycles
// --------------------------------------------------------------------

void runCycle(const Model& m, const Waveform& w, const std::vector<uint64_t>& pulse,
              const std::vector<std::pair<int, V>>& inputs, SeqSim& sim, const std::function<void()>* strobe) {
  struct Step {
    double time;
    int kind;  // 0 rise, 1 inputs, 2 fall, 3 strobe
  };
  std::vector<Step> steps;
  bool pulsed = false;
  for (uint64_t p : pulse) pulsed = pulsed || p;
  if (pulsed) {
    if (w.rise < 0 || w.fall < 0) fail("waveform " + w.name + " pulses a clock but has no edges");
    steps.push_back({w.rise, 0});
    steps.push_back({w.fall, 2});
  }
  if (w.input >= 0) steps.push_back({w.input, 1});
  if (strobe && w.strobe >= 0) steps.push_back({w.strobe, 3});
  std::stable_sort(steps.begin(), steps.end(), [](const Step& a, const Step& b) { return a.time < b.time; });
  for (const Step& s : steps) {
    if (s.kind == 0 || s.kind == 2) {
      std::vector<std::pair<int, V>> edges;
      for (size_t k = 0; k < m.clockPorts.size(); k++)
        if (pulse[k]) edges.push_back({m.clockPorts[k], s.kind == 0 ? V{pulse[k], ~pulse[k]} : V{0, ALL}});
      sim.event(edges);
    } else if (s.kind == 1) {
      sim.event(inputs);
    } else {
      (*strobe)();
    }
  }
}

void runSetup(const Model& m, const Procedure& p, SeqSim& sim) {
  sim.reset();
  std::vector<std::pair<int, V>> initial;
  for (size_t i = 0; i < m.ports.size(); i++)
    if (m.ports[i].direction == 0) initial.push_back({(int)i, V{0, ALL}});
  sim.event(initial);
  for (const SetupCycle& s : p.setup) {
    std::vector<uint64_t> pulse(m.clockPorts.size(), 0);
    for (const std::string& name : s.pulse) {
      bool found = false;
      for (size_t k = 0; k < m.clockNames.size(); k++)
        if (m.clockNames[k] == name) pulse[k] = ALL, found = true;
      if (!found) fail("setup pulses " + name + ", which is not a clock");
    }
    std::vector<std::pair<int, V>> inputs;
    for (const auto& [name, v] : s.inputs) {
      int port = -1;
      for (size_t i = 0; i < m.ports.size(); i++)
        if (m.ports[i].name == name && m.ports[i].direction == 0) port = (int)i;
      if (port < 0) fail("setup drives " + name + ", which is not an input");
      inputs.push_back({port, vconst(v)});
    }
    runCycle(m, p.waveforms.at(s.waveform), pulse, inputs, sim);
  }
}

std::vector<std::pair<int, V>> Environment::inputsAt(const std::vector<int>& heldValue, int scanEnable) const {
  std::vector<std::pair<int, V>> result;
  for (size_t i = 0; i < m.ports.size(); i++) {
    const Port& port = m.ports[i];
    if (port.role == Port::HELD) result.push_back({(int)i, vconst(heldValue.empty() ? port.held : heldValue[i])});
    if (port.role == Port::SCAN_ENABLE) result.push_back({(int)i, vconst(scanEnable)});
  }
  return result;
}

// --------------------------------------------------------------------
// Steady state
// --------------------------------------------------------------------

namespace {

std::vector<V> stateOf(const Model& m, const SeqSim& sim) {
  std::vector<V> s;
  for (size_t f = 0; f < m.flops.size(); f++)
    if (!m.flops[f].scan) s.push_back(sim.flopState[f]);
  for (size_t n = 0; n < m.nodes.size(); n++)
    if (m.nodes[n].kind == K_LATCH || m.nodes[n].kind == K_CG) s.push_back(sim.nodeState[n]);
  return s;
}

void scanCellsUnknown(const Model& m, SeqSim& sim) {
  for (size_t f = 0; f < m.flops.size(); f++)
    if (m.flops[f].scan && sim.flopState[f] != V()) sim.setFlop((int)f, V());
}

// shift cycles until the state outside the chains repeats, merged over the loop
std::vector<V> shiftUntilRepeat(const Model& m, const Procedure& p, SeqSim& sim, int& cycles) {
  Environment env(m, p);
  const Waveform& shift = p.waveforms.at(p.sequence[1].waveform);
  const Waveform& release = p.waveforms.at(p.sequence[0].waveform);
  std::vector<std::pair<int, V>> inputs = env.inputsAt({}, 1);
  for (int f : m.freeInputs) inputs.push_back({f, V{0, ALL}});
  for (int in : m.chainScanIn)
    for (auto& entry : inputs)
      if (entry.first == in) entry.second = V();
  std::vector<uint64_t> none(m.clockPorts.size(), 0), all(m.clockPorts.size(), ALL);
  scanCellsUnknown(m, sim);
  runCycle(m, release, none, inputs, sim);
  std::vector<std::vector<V>> history;
  history.push_back(stateOf(m, sim));
  for (cycles = 1; cycles <= 256; cycles++) {
    scanCellsUnknown(m, sim);
    runCycle(m, shift, all, inputs, sim);
    scanCellsUnknown(m, sim);
    std::vector<V> s = stateOf(m, sim);
    for (size_t h = 0; h < history.size(); h++)
      if (history[h] == s) {
        std::vector<V> merged = s;
        for (size_t k = h; k < history.size(); k++)
          for (size_t i = 0; i < merged.size(); i++) merged[i] = vmerge(merged[i], history[k][i]);
        return merged;
      }
    history.push_back(s);
  }
  fail("the registers outside the chains do not repeat in 256 shift cycles");
}

void restore(const Model& m, SeqSim& sim, const std::vector<V>& s) {
  size_t i = 0;
  for (size_t f = 0; f < m.flops.size(); f++)
    if (!m.flops[f].scan) sim.setFlop((int)f, s[i++]);
  for (size_t n = 0; n < m.nodes.size(); n++)
    if (m.nodes[n].kind == K_LATCH || m.nodes[n].kind == K_CG) sim.nodeState[n] = s[i++];
}

}  // namespace

Steady findSteadyState(const Model& m, const Procedure& p, SeqSim& sim) {
  Steady steady;
  runSetup(m, p, sim);
  steady.setupCycles = (int)p.setup.size();
  int cycles = 0;
  std::vector<V> state = shiftUntilRepeat(m, p, sim, cycles);
  steady.shiftCycles = cycles;

  // a capture of any clock with unknown inputs, then shifting, must come
  // back to the same values, or they are merged
  Environment env(m, p);
  const Waveform& setup = p.waveforms.at(p.sequence[2].waveform);
  const Waveform& capture = p.waveforms.at(p.sequence[3].waveform);
  for (int round = 0; round < 4; round++) {
    std::vector<V> merged = state;
    for (size_t k = 0; k < m.clockPorts.size(); k++) {
      restore(m, sim, state);
      scanCellsUnknown(m, sim);
      std::vector<std::pair<int, V>> inputs = env.inputsAt({}, 0);
      for (int f : m.freeInputs) inputs.push_back({f, V()});
      std::vector<uint64_t> none(m.clockPorts.size(), 0), pulse(m.clockPorts.size(), 0);
      pulse[k] = ALL;
      runCycle(m, setup, none, inputs, sim);
      runCycle(m, capture, pulse, inputs, sim);
      int c = 0;
      std::vector<V> after = shiftUntilRepeat(m, p, sim, c);
      for (size_t i = 0; i < merged.size(); i++) merged[i] = vmerge(merged[i], after[i]);
    }
    if (merged == state) break;
    state = merged;
  }

  steady.flop.assign(m.flops.size(), V());
  steady.node.assign(m.nodes.size(), V());
  size_t i = 0;
  for (size_t f = 0; f < m.flops.size(); f++)
    if (!m.flops[f].scan) steady.flop[f] = state[i++];
  for (size_t n = 0; n < m.nodes.size(); n++)
    if (m.nodes[n].kind == K_LATCH || m.nodes[n].kind == K_CG) steady.node[n] = state[i++];
  return steady;
}

// --------------------------------------------------------------------
// Static values of a mode
// --------------------------------------------------------------------

std::vector<int> modeConstants(const Model& m, const Procedure& p, const Steady& steady, bool shift) {
  (void)p;
  std::vector<V> v(m.nets.size(), V());
  std::vector<char> scanIn(m.ports.size(), 0);
  for (int in : m.chainScanIn) scanIn[in] = 1;
  for (size_t i = 0; i < m.ports.size(); i++) {
    const Port& port = m.ports[i];
    if (port.direction != 0) continue;
    V value;
    switch (port.role) {
      case Port::CLOCK: value = V(); break;
      case Port::SCAN_ENABLE: value = vconst(shift ? 1 : 0); break;
      case Port::HELD: value = vconst(port.held); break;
      default: value = shift && !scanIn[i] ? V{0, ALL} : V(); break;
    }
    v[port.net] = value;
  }
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    V s = flop.scan ? V() : steady.flop[f];
    if (flop.q >= 0) v[flop.q] = s;
    if (flop.qn >= 0) v[flop.qn] = vnot(s);
  }
  V in[16];
  for (const Node& node : m.nodes) {
    for (int k = 0; k < node.inCount; k++) in[k] = v[m.nodeIn[node.inStart + k]];
    const CellType& t = m.typeOf(node.cell);
    if (node.kind == K_LATCH) {
      V q = t.data.eval(in + 1);
      if (t.hasClear) q = vmux(t.clear.eval(in + 1 + t.dataPins.size()), V{0, ALL}, q);
      v[node.out] = q;
    } else if (node.kind == K_CG) {
      V pair[2] = {in[0], t.data.eval(in + 1)};
      v[node.out] = t.gclk.eval(pair);
    } else {
      v[node.out] = node.f->eval(in);
    }
  }
  std::vector<int> result(m.nets.size());
  for (size_t n = 0; n < m.nets.size(); n++) result[n] = vlane(v[n], 0);
  return result;
}

}  // namespace atpg
