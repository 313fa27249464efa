// ====================================================================
// tester.cpp  Tester sequences: chain test and pattern checks
// ====================================================================

#include <algorithm>
#include <atomic>
#include <numeric>
#include <set>
#include <thread>
#include <unordered_set>

#include "patterns.h"

namespace atpg {

std::vector<uint8_t> flushLoad(const Model& m) {
  std::vector<uint8_t> load(m.chainCount * m.chainLength);
  for (int k = 0; k < m.chainCount; k++)
    for (int i = 0; i < m.chainLength; i++) load[k * m.chainLength + i] = (i / 2) % 2;
  return load;
}

void patternLanes(const Model& m, const std::vector<Pattern>& patterns, size_t first, PatternLanes& lanes) {
  lanes.load.assign(m.flops.size(), V());
  lanes.inputs.assign(m.freeInputs.size(), V());
  lanes.fall.assign(m.fallInputs.size(), V());
  lanes.clock.assign(m.clockPorts.size(), 0);
  lanes.reset = 0;
  lanes.valid = 0;
  std::vector<int> fallFree(m.fallInputs.size(), -1);
  for (size_t i = 0; i < m.fallInputs.size(); i++)
    for (size_t j = 0; j < m.freeInputs.size(); j++)
      if (m.freeInputs[j] == m.fallInputs[i]) fallFree[i] = (int)j;
  for (int lane = 0; lane < 64 && first + lane < patterns.size(); lane++) {
    const Pattern& p = patterns[first + lane];
    uint64_t bit = 1ull << lane;
    lanes.valid |= bit;
    if (p.clock >= 0) lanes.clock[p.clock] |= bit;
    if (p.reset()) lanes.reset |= bit;
    for (int k = 0; k < m.chainCount; k++)
      for (int i = 0; i < m.chainLength; i++) {
        int f = m.chainFlops[k][i];
        vsetlane(lanes.load[f], lane, p.load[k * m.chainLength + i]);
      }
    for (size_t i = 0; i < m.freeInputs.size(); i++) vsetlane(lanes.inputs[i], lane, p.inputs.empty() ? 0 : p.inputs[i]);
    for (size_t i = 0; i < m.fallInputs.size(); i++) {
      int value = p.fall.empty() ? (p.inputs.empty() ? 0 : p.inputs[fallFree[i]]) : p.fall[i];
      vsetlane(lanes.fall[i], lane, value);
    }
  }
}

void expectPatterns(const Model& m, const Steady& steady, std::vector<Pattern>& patterns, int threads) {
  std::vector<size_t> groups;
  for (size_t first = 0; first < patterns.size(); first += 64) groups.push_back(first);
  auto work = [&](int t) {
    GoodFrames g;
    PatternLanes lanes;
    for (size_t gi = t; gi < groups.size(); gi += threads) {
      size_t first = groups[gi];
      patternLanes(m, patterns, first, lanes);
      goodCapture(m, steady, lanes, g);
      goodReset(m, lanes, g);
      for (int lane = 0; lane < 64 && first + lane < patterns.size(); lane++) {
        Pattern& p = patterns[first + lane];
        if (p.chainTest()) continue;
        p.outputs.resize(m.outputs.size());
        for (size_t o = 0; o < m.outputs.size(); o++) p.outputs[o] = vlane(g.a[m.ports[m.outputs[o]].net], lane);
        p.unload.resize(m.chainCount * m.chainLength);
        for (int k = 0; k < m.chainCount; k++)
          for (int i = 0; i < m.chainLength; i++)
            p.unload[k * m.chainLength + i] = vlane(g.s2[m.chainFlops[k][i]], lane);
      }
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
  for (auto& th : pool) th.join();
}

void applyLoadValues(const Model& m, Pattern& p) {
  if (p.chainTest()) return;
  for (int f : m.loadValueFlops) {
    const Flop& flop = m.flops[f];
    p.load[flop.chain * m.chainLength + flop.position - 1] = (uint8_t)m.loadFixed[f];
  }
}

long checkMacrosIdle(const Model& m, const Steady& steady, const std::vector<Pattern>& patterns, size_t first,
                     int threads) {
  // the select pins of every macro; a macro without them fails, so that
  // the check cannot pass by finding nothing
  static const char* const selects[] = {"A_MEN", "A_BIST_MEN", "A_BIST_EN"};
  std::vector<std::pair<int, int>> pins;  // net, macro cell
  for (int cell : m.macros) {
    const CellType& t = m.typeOf(cell);
    for (const char* name : selects) {
      auto it = t.pinIndex.find(name);
      if (it == t.pinIndex.end() || m.cells[cell].net[it->second] < 0)
        fail(strf("macro %s has no connected pin %s", m.cells[cell].name.c_str(), name));
      pins.push_back({m.cells[cell].net[it->second], cell});
    }
  }
  if (pins.empty()) return 0;
  std::vector<size_t> groups;
  for (size_t at = first; at < patterns.size(); at += 64) groups.push_back(at);
  std::vector<long> checked(threads, 0), bad(threads, 0);
  std::vector<std::string> example(threads);
  auto work = [&](int t) {
    GoodFrames g;
    PatternLanes lanes;
    for (size_t gi = t; gi < groups.size(); gi += threads) {
      size_t at = groups[gi];
      patternLanes(m, patterns, at, lanes);
      goodCapture(m, steady, lanes, g);
      uint64_t capture = 0;
      for (int lane = 0; lane < 64 && at + lane < patterns.size(); lane++)
        if (patterns[at + lane].capture()) capture |= 1ull << lane;
      // the setup cycle (a) and the capture clocks' rise (b): the values that
      // every macro clock edge up to and including the capture edge sees
      for (const auto& [net, cell] : pins)
        for (const V* v : {&g.a[net], &g.b[net]}) {
          uint64_t wrong = capture & ~v->z;
          checked[t] += __builtin_popcountll(capture);
          if (!wrong) continue;
          bad[t] += __builtin_popcountll(wrong);
          if (example[t].empty())
            example[t] = strf("pattern %zu: %s is %s", at + __builtin_ctzll(wrong), m.nets[net].name.c_str(),
                              vlane(*v, __builtin_ctzll(wrong)) == 1 ? "1" : "X");
        }
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
  for (auto& th : pool) th.join();
  long total = 0, wrong = 0;
  std::string firstExample;
  for (int t = 0; t < threads; t++) {
    total += checked[t];
    wrong += bad[t];
    if (firstExample.empty()) firstExample = example[t];
  }
  if (wrong)
    fail(strf("%ld of %ld macro select values are not 0 in the setup cycle or at the capture edge (%s)", wrong,
              total, firstExample.c_str()));
  return total;
}

// --------------------------------------------------------------------
// Tester cycles of the procedure
// --------------------------------------------------------------------

namespace {

struct Tester {
  const Model& m;
  const Procedure& p;
  SeqSim& sim;
  const Waveform &release, &shift, &setup, &capture;
  std::vector<uint64_t> none, all;

  Tester(const Model& model, const Procedure& procedure, SeqSim& s)
      : m(model), p(procedure), sim(s), release(p.waveforms.at(p.sequence[0].waveform)),
        shift(p.waveforms.at(p.sequence[1].waveform)), setup(p.waveforms.at(p.sequence[2].waveform)),
        capture(p.waveforms.at(p.sequence[3].waveform)), none(m.clockPorts.size(), 0),
        all(m.clockPorts.size(), ALL) {}

  std::vector<std::pair<int, V>> inputs(int scanEnable, const std::vector<V>* free, const std::vector<V>* scanIn,
                                        uint64_t resetLanes = 0) {
    std::vector<std::pair<int, V>> list = Environment(m, p).inputsAt({}, scanEnable);
    if (resetLanes)
      for (auto& entry : list)
        if (entry.first == m.resetPort) entry.second = resetLevel(resetLanes);
    for (size_t i = 0; i < m.freeInputs.size(); i++) list.push_back({m.freeInputs[i], free ? (*free)[i] : V{0, ALL}});
    if (scanIn)
      for (int k = 0; k < m.chainCount; k++)
        for (auto& entry : list)
          if (entry.first == m.chainScanIn[k]) entry.second = (*scanIn)[k];
    return list;
  }
  static V resetLevel(uint64_t lanes) { return V{~lanes, lanes}; }

  // after a reset pattern the release cycle pulls the reset pin low in
  // its lanes, from the pulse's fall to its rise, with no clock
  void releaseCycle(const std::vector<V>& scanIn, const std::function<void()>* strobe, uint64_t resetLanes = 0) {
    if (!resetLanes) {
      runCycle(m, release, none, inputs(1, nullptr, &scanIn), sim, strobe);
      return;
    }
    const ResetPulse& pulse = p.resetPulse;
    struct Step {
      double time;
      int kind;  // 0 fall, 1 inputs, 2 rise, 3 strobe
    };
    std::vector<Step> steps = {{pulse.fall, 0}, {release.input, 1}, {pulse.rise, 2}};
    if (strobe && release.strobe >= 0) steps.push_back({release.strobe, 3});
    std::stable_sort(steps.begin(), steps.end(), [](const Step& a, const Step& b) { return a.time < b.time; });
    bool low = false;
    for (const Step& s : steps) {
      if (s.kind == 0) {
        low = true;
        sim.event({{m.resetPort, resetLevel(resetLanes)}});
      } else if (s.kind == 1) {
        sim.event(inputs(1, nullptr, &scanIn, low ? resetLanes : 0));
      } else if (s.kind == 2) {
        low = false;
        sim.event({{m.resetPort, V{ALL, 0}}});
      } else {
        (*strobe)();
      }
    }
  }
  void shiftCycle(const std::vector<V>& scanIn, const std::function<void()>* strobe) {
    runCycle(m, shift, all, inputs(1, nullptr, &scanIn), sim, strobe);
  }
  void setupCycle(const std::vector<V>& free, const std::function<void()>* strobe) {
    runCycle(m, setup, none, inputs(0, &free, nullptr), sim, strobe);
  }
  void captureCycle(const std::vector<uint64_t>& clocks, const std::vector<V>& free) {
    runCycle(m, capture, clocks, inputs(0, &free, nullptr), sim, nullptr);
  }
};

// scan-in values of shift cycle j (0 = release) for a load
std::vector<V> scanInAt(const Model& m, const std::vector<uint8_t>* load, int j) {
  std::vector<V> v(m.chainCount, V{0, ALL});
  if (!load || j >= m.chainLength) return v;
  for (int k = 0; k < m.chainCount; k++) v[k] = vconst((*load)[k * m.chainLength + m.chainLength - 1 - j]);
  return v;
}

}  // namespace

// --------------------------------------------------------------------
// Chain test
// --------------------------------------------------------------------

namespace {

// good machine after every event, two bits a value
struct GoodTrace {
  size_t netWords = 0, flopWords = 0, nodeWords = 0;
  std::vector<uint64_t> netBits, flopBits, nodeBits;
  std::vector<char> shiftEvent;  // the event lies in a shift cycle, every clock pulsed
  bool inShift = false;
  int snapshots = 0;

  static unsigned code(V v) {
    if (v.o == ALL && v.z == 0) return 1;
    if (v.z == ALL && v.o == 0) return 0;
    if (v.o == 0 && v.z == 0) return 2;
    fail("good machine values differ between lanes");
  }
  static V decode(uint64_t c) { return c == 1 ? V{ALL, 0} : c == 0 ? V{0, ALL} : V{0, 0}; }
  static void pack(const std::vector<V>& values, std::vector<uint64_t>& bits) {
    size_t base = bits.size();
    bits.resize(base + (values.size() + 31) / 32, 0);
    for (size_t i = 0; i < values.size(); i++) bits[base + i / 32] |= (uint64_t)code(values[i]) << (2 * (i % 32));
  }
  void record(const SeqSim& sim) {
    netWords = (sim.value.size() + 31) / 32;
    flopWords = (sim.flopState.size() + 31) / 32;
    nodeWords = (sim.nodeState.size() + 31) / 32;
    pack(sim.value, netBits);
    pack(sim.flopState, flopBits);
    pack(sim.nodeState, nodeBits);
    shiftEvent.push_back(inShift);
    snapshots++;
  }
  V net(int s, int n) const {
    if (s < 0) return V();
    return decode((netBits[s * netWords + n / 32] >> (2 * (n % 32))) & 3);
  }
  bool netChanged(int s, int n) const {
    if (s <= 0) return true;
    uint64_t a = netBits[s * netWords + n / 32], b = netBits[(s - 1) * netWords + n / 32];
    return ((a ^ b) >> (2 * (n % 32))) & 3;
  }
  V flop(int s, int f) const {
    if (s < 0) return V();
    return decode((flopBits[s * flopWords + f / 32] >> (2 * (f % 32))) & 3);
  }
  V node(int s, int n) const {
    if (s < 0) return V();
    return decode((nodeBits[s * nodeWords + n / 32] >> (2 * (n % 32))) & 3);
  }
};

// faulty machines as differences from the good trace, one fault a lane;
// a cell is evaluated only where a difference meets a change
class DiffSim {
 public:
  std::vector<char> active;  // nodes evaluated for this group

  DiffSim(const Model& model, const GoodTrace& trace, const std::vector<int>& crossing)
      : m(model), g(trace), crossSlot(crossing) {
    size_t nets = m.nets.size(), nodes = m.nodes.size(), flops = m.flops.size();
    fval.resize(nets);
    oldVal.resize(nets);
    div.assign(nets, 0);
    oldDiv.assign(nets, 0);
    divPos.assign(nets, -1);
    stamp.assign(nets, 0);
    netForced.assign(nets, 0);
    netForce.resize(nets);
    fnode.resize(nodes);
    ndiv.assign(nodes, 0);
    ndivPos.assign(nodes, -1);
    evaluated.assign(nodes, 0);
    queued.assign(nodes, 0);
    nodeForced.assign(nodes, 0);
    active.assign(nodes, 1);
    fstate.resize(flops);
    fdiv.assign(flops, 0);
    flopForced.assign(flops, 0);
    flopMark.assign(flops, 0);
    divInputs.assign(flops, 0);
    frontierPos.assign(flops, -1);
    readers.resize(nets);
    activeReaders.resize(nets);
    flopReaders.resize(nets);
    for (size_t i = 0; i < nodes; i++)
      for (int k = 0; k < m.nodes[i].inCount; k++) readers[m.nodeIn[m.nodes[i].inStart + k]].push_back((int)i);
    for (size_t f = 0; f < flops; f++) {
      std::vector<int> used = m.flops[f].nextIn;
      used.push_back(m.flops[f].clk);
      used.insert(used.end(), m.flops[f].clearIn.begin(), m.flops[f].clearIn.end());
      std::sort(used.begin(), used.end());
      used.erase(std::unique(used.begin(), used.end()), used.end());
      for (int n : used) flopReaders[n].push_back((int)f);
    }
    dataOnly.assign(flops, -1);
    sceNet.assign(flops, -1);
    for (size_t f = 0; f < flops; f++) {
      const Flop& flop = m.flops[f];
      const CellType& t = m.typeOf(flop.cell);
      if (t.sce < 0) continue;
      int d = -1;
      for (size_t k = 0; k < flop.nextIn.size(); k++) {
        if (t.nextPins[k] == t.d) d = flop.nextIn[k];
        if (t.nextPins[k] == t.sce) sceNet[f] = flop.nextIn[k];
      }
      bool shared = d == flop.clk;
      for (size_t k = 0; k < flop.nextIn.size(); k++)
        if (t.nextPins[k] != t.d && flop.nextIn[k] == d) shared = true;
      for (int c : flop.clearIn) shared = shared || c == d;
      if (!shared) dataOnly[f] = d;
    }
    bucket.resize(m.levels + 2);
  }

  void start(const std::vector<Site>& sites) {
    presets.clear();
    while (!divList.empty()) setDiverged(divList.back(), false);
    for (int n : ndivList) ndiv[n] = 0, ndivPos[n] = -1;
    ndivList.clear();
    for (int f : frontier) fdiv[f] = 0, divInputs[f] = 0, frontierPos[f] = -1;
    frontier.clear();
    for (int n : forcedNets) netForced[n] = 0, netForce[n] = Force();
    forcedNets.clear();
    for (int n : siteNodes) nodeForced[n] = 0;
    for (int f : siteFlops) flopForced[f] = 0;
    siteNodes.clear();
    siteFlops.clear();
    pinForce.clear();
    for (size_t n = 0; n < m.nets.size(); n++) {
      activeReaders[n].clear();
      for (int r : readers[n])
        if (active[r]) activeReaders[n].push_back(r);
    }
    for (size_t lane = 0; lane < sites.size(); lane++) {
      const Site& s = sites[lane];
      uint64_t bit = 1ull << lane;
      if (!s.input && s.net >= 0) {
        if (!netForced[s.net]) forcedNets.push_back(s.net);
        netForced[s.net] = 1;
        netForce[s.net].mask |= bit;
        if (s.value) netForce[s.net].one |= bit;
      } else if (s.input && !s.macroInput) {
        Force& f = pinForce[m.pinId(s.cell, s.pin)];
        f.mask |= bit;
        if (s.value) f.one |= bit;
        if (s.node >= 0 && !nodeForced[s.node]) nodeForced[s.node] = 1, siteNodes.push_back(s.node);
        if (s.flop >= 0 && !flopForced[s.flop]) flopForced[s.flop] = 1, siteFlops.push_back(s.flop);
      }
    }
  }

  // power-up state of a flop or a latch node in some lanes, call after start
  void preset(int flop, int node, uint64_t lanes, uint64_t ones) {
    presets.push_back({flop, node, Force{lanes, ones & lanes}});
  }

  // one recorded event: snapshot e
  void event(int e) {
    current = e;
    eventStamp++;
    iterationStamp++;
    iteration = 0;
    touched.clear();
    dropped.clear();

    for (int n : forcedNets)
      if (m.nets[n].node >= 0) schedule(m.nets[n].node);
    for (int n : siteNodes) schedule(n);
    for (int n : divList) {
      int d = m.nets[n].node;
      if (d >= 0 && inputsChanged(d)) schedule(d);
      for (int r : activeReaders[n])
        if (inputsChanged(r)) schedule(r);
    }
    for (int k : ndivList)
      if (inputsChanged(k)) schedule(k);
    for (size_t i = 0; i < forcedNets.size(); i++)
      if (m.nets[forcedNets[i]].node < 0) refreshSource(forcedNets[i]);
    settle();

    std::vector<int> candidates;
    int mark = eventStamp * 32;
    auto add = [&](int f) {
      if (flopMark[f] == mark) return;
      flopMark[f] = mark;
      candidates.push_back(f);
    };
    auto clocked = [&](int f) {
      const Flop& flop = m.flops[f];
      if (changed(flop.clk)) return true;
      for (int c : flop.clearIn)
        if (changed(c)) return true;
      return false;
    };
    for (int f : frontier)
      if (clocked(f) && relevant(f)) add(f);
    for (int f : siteFlops)
      if (clocked(f)) add(f);
    for (int f : dropped)
      if (clocked(f)) add(f);
    for (;;) {
      std::vector<std::pair<int, V>> updates;
      for (int f : candidates) updates.push_back({f, nextState(f)});
      iteration++;
      iterationStamp++;
      touched.clear();
      for (const auto& [f, state] : updates) setState(f, state);
      settle();
      candidates.clear();
      mark++;
      for (int n : touched)
        for (int f : flopReaders[n]) {
          const Flop& flop = m.flops[f];
          bool clocking = flop.clk == n;
          for (int c : flop.clearIn) clocking = clocking || c == n;
          if (clocking) add(f);
        }
      if (candidates.empty()) break;
      if (iteration > 16) fail("chain test: clock edges of a faulty machine do not settle");
    }

    // Power-up states go in after the first event, which settles the
    // netlist from all X, so that no flop update of that event can clear them.
    if (e == 0 && !presets.empty()) {
      iteration++;
      iterationStamp++;
      touched.clear();
      for (const Preset& p : presets) {
        if (p.flop >= 0) {
          setState(p.flop, p.force.apply(fdiv[p.flop] ? fstate[p.flop] : g.flop(current, p.flop)));
        } else {
          setNodeState(p.node, p.force.apply(ndiv[p.node] ? fnode[p.node] : g.node(current, p.node)));
          schedule(p.node);
        }
      }
      settle();
    }
  }

  V post(int n) const { return div[n] ? fval[n] : g.net(current, n); }
  size_t diverged() const { return divList.size(); }

  // lanes already detected follow the good machine from now on
  void retire(uint64_t lanes) {
    for (size_t i = 0; i < divList.size();) {
      int n = divList[i];
      V good = g.net(current, n);
      fval[n] = vsel(lanes, good, fval[n]);
      if (fval[n] == good) setDiverged(n, false);
      else i++;
    }
    for (size_t i = 0; i < ndivList.size();) {
      int k = ndivList[i];
      V good = g.node(current, k);
      fnode[k] = vsel(lanes, good, fnode[k]);
      if (fnode[k] == good) {
        ndiv[k] = 0;
        int last = ndivList.back();
        ndivList[i] = last;
        ndivPos[last] = (int)i;
        ndivList.pop_back();
        ndivPos[k] = -1;
      } else {
        i++;
      }
    }
    for (size_t i = 0; i < frontier.size(); i++) {
      int f = frontier[i];
      if (!fdiv[f]) continue;
      V good = g.flop(current, f);
      fstate[f] = vsel(lanes, good, fstate[f]);
      if (fstate[f] == good) fdiv[f] = 0;
    }
    for (size_t i = 0; i < frontier.size();)
      if (!fdiv[frontier[i]] && divInputs[frontier[i]] == 0) leaveFrontier(frontier[i]);
      else i++;
    for (int n : forcedNets) netForce[n].mask &= ~lanes, netForce[n].one &= ~lanes;
    for (auto& [pin, force] : pinForce) force.mask &= ~lanes, force.one &= ~lanes;
  }

 private:
  const Model& m;
  const GoodTrace& g;
  const std::vector<int>& crossSlot;  // per flop: next-state slot launched by another clock, or -1
  std::vector<V> fval, oldVal, fnode, fstate;
  std::vector<char> div, oldDiv, ndiv, fdiv, netForced, nodeForced, flopForced;
  std::vector<int> divPos, ndivPos, divList, ndivList, stamp, evaluated, queued, flopMark;
  std::vector<int> divInputs, frontierPos, frontier;  // flops next to a difference
  std::vector<int> dataOnly, sceNet;  // per flop: data net read by no other pin, scan enable net
  std::vector<Force> netForce;
  std::unordered_map<int, Force> pinForce;
  std::vector<int> forcedNets, siteNodes, siteFlops, touched;
  // Flops whose last differing input meets the good value in the event
  // that clocks them (a stuck clock at the good clock's edge) leave the
  // frontier during the first settle, yet must take that edge.
  std::vector<int> dropped;
  std::vector<std::vector<int>> readers, activeReaders, flopReaders, bucket;
  struct Preset {
    int flop, node;
    Force force;
  };
  std::vector<Preset> presets;
  int current = 0, eventStamp = 0, iterationStamp = 0, iteration = 0, lowLevel = 0;

  // good or faulty value changed in this event; a difference that stays
  // while the good value moves changes the outcome too
  bool changed(int n) const { return stamp[n] == iterationStamp || g.netChanged(current, n); }
  bool inputsChanged(int node) const {
    const Node& nd = m.nodes[node];
    for (int k = 0; k < nd.inCount; k++)
      if (g.netChanged(current, m.nodeIn[nd.inStart + k])) return true;
    return false;
  }
  // a scan flop's data input matters only while its enable is not high
  bool relevant(int f) const {
    if (fdiv[f] || divInputs[f] > 1 || dataOnly[f] < 0 || !div[dataOnly[f]]) return true;
    int enable = sceNet[f];
    return !(post(enable).o == ALL && pre(enable).o == ALL);
  }
  void enterFrontier(int f) {
    if (frontierPos[f] >= 0) return;
    frontierPos[f] = (int)frontier.size();
    frontier.push_back(f);
  }
  void leaveFrontier(int f) {
    int at = frontierPos[f], last = frontier.back();
    frontier[at] = last;
    frontierPos[last] = at;
    frontier.pop_back();
    frontierPos[f] = -1;
  }
  void setDiverged(int n, bool on) {
    if (on == (bool)div[n]) return;
    div[n] = on;
    if (on) {
      divPos[n] = (int)divList.size();
      divList.push_back(n);
    } else {
      int at = divPos[n], last = divList.back();
      divList[at] = last;
      divPos[last] = at;
      divList.pop_back();
      divPos[n] = -1;
    }
    for (int f : flopReaders[n]) {
      divInputs[f] += on ? 1 : -1;
      if (divInputs[f] > 0 || fdiv[f]) {
        enterFrontier(f);
      } else if (frontierPos[f] >= 0) {
        leaveFrontier(f);
        if (iteration == 0) dropped.push_back(f);
      }
    }
  }
  V pre(int n) const {
    int base = iteration == 0 ? current - 1 : current;
    if (stamp[n] == iterationStamp) return oldDiv[n] ? oldVal[n] : g.net(base, n);
    return div[n] ? fval[n] : g.net(base, n);
  }
  V pinForced(int cell, int pin, V v) const {
    auto it = pinForce.find(m.pinId(cell, pin));
    return it == pinForce.end() ? v : it->second.apply(v);
  }
  void schedule(int node) {
    if (!active[node] || queued[node] == eventStamp * 32 + iteration + 1) return;
    queued[node] = eventStamp * 32 + iteration + 1;
    int level = m.nodes[node].level;
    bucket[level].push_back(node);
    lowLevel = std::min(lowLevel, level);
  }
  void setNet(int n, V v) {
    if (netForced[n]) v = netForce[n].apply(v);
    V now = post(n);
    if (v == now) return;
    if (stamp[n] != iterationStamp) {
      stamp[n] = iterationStamp;
      oldDiv[n] = div[n];
      oldVal[n] = fval[n];
    }
    touched.push_back(n);
    V good = g.net(current, n);
    if (v != good) fval[n] = v;
    setDiverged(n, v != good);
    for (int r : activeReaders[n]) schedule(r);
  }
  void refreshSource(int n) {
    const Net& net = m.nets[n];
    V v = g.net(current, n);
    if (net.flop >= 0) {
      int f = net.flop;
      V s = fdiv[f] ? fstate[f] : g.flop(current, f);
      v = m.flops[f].q == n ? s : vnot(s);
    } else if (net.macroOut) {
      v = V();
    }
    setNet(n, v);
  }
  void settle() {
    V in[16];
    for (int level = lowLevel; level < (int)bucket.size(); level++) {
      auto& list = bucket[level];
      for (size_t i = 0; i < list.size(); i++) {
        int k = list[i];
        const Node& node = m.nodes[k];
        for (int j = 0; j < node.inCount; j++) {
          in[j] = post(m.nodeIn[node.inStart + j]);
          if (nodeForced[k]) in[j] = pinForced(node.cell, m.nodeInPin[node.inStart + j], in[j]);
        }
        V previous = ndiv[k] ? fnode[k] : g.node(evaluated[k] == eventStamp ? current : current - 1, k);
        NodeResult r = evalNode(m, node, in, previous);
        evaluated[k] = eventStamp;
        if (node.kind == K_LATCH || node.kind == K_CG) setNodeState(k, r.state);
        setNet(node.out, r.out);
      }
      list.clear();
    }
    lowLevel = (int)bucket.size();
  }
  void setNodeState(int k, V state) {
    bool differs = state != g.node(current, k);
    if (differs) fnode[k] = state;
    if (differs && !ndiv[k]) {
      ndiv[k] = 1;
      ndivPos[k] = (int)ndivList.size();
      ndivList.push_back(k);
    } else if (!differs && ndiv[k]) {
      ndiv[k] = 0;
      int at = ndivPos[k], last = ndivList.back();
      ndivList[at] = last;
      ndivPos[last] = at;
      ndivList.pop_back();
      ndivPos[k] = -1;
    }
  }
  V nextState(int f) {
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    bool forced = flopForced[f];
    auto read = [&](int pin, int net, bool before) {
      V v = before ? pre(net) : post(net);
      return forced ? pinForced(flop.cell, pin, v) : v;
    };
    V next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = read(t.nextPins[k], flop.nextIn[k], true);
    if (crossSlot[f] >= 0 && g.shiftEvent[current]) next[crossSlot[f]] = V();
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = read(t.clearPins[k], flop.clearIn[k], false);
    V state = fdiv[f] ? fstate[f] : g.flop(iteration == 0 ? current - 1 : current, f);
    return flopUpdate(t, read(t.clock, flop.clk, true), read(t.clock, flop.clk, false), t.next.eval(next), state,
                      t.hasClear ? t.clear.eval(clear) : V());
  }
  void setState(int f, V state) {
    bool differs = state != g.flop(current, f);
    if (differs) fstate[f] = state;
    fdiv[f] = differs;
    if (differs) enterFrontier(f);
    else if (divInputs[f] == 0 && frontierPos[f] >= 0) leaveFrontier(f);
    const Flop& flop = m.flops[f];
    if (flop.q >= 0) setNet(flop.q, state);
    if (flop.qn >= 0) setNet(flop.qn, vnot(state));
  }
};

// registers and lockup latches of the chains that a fault can keep from
// loading: those whose clock, scan enable, clear or latch enable it reaches
// through combinational cells and clock gates
class HeldSearch {
 public:
  struct Element {
    int flop = -1, node = -1;
    int slot = -1;  // 2 * position, or 2 * position + 1 for a lockup after it
  };

  explicit HeldSearch(const Model& model) : m(model) {
    readers.resize(m.nets.size());
    controlled.resize(m.nets.size());
    for (size_t i = 0; i < m.nodes.size(); i++)
      for (int k = 0; k < m.nodes[i].inCount; k++) readers[m.nodeIn[m.nodes[i].inStart + k]].push_back({(int)i, k});
    for (size_t f = 0; f < m.flops.size(); f++) {
      const Flop& flop = m.flops[f];
      if (!flop.scan) continue;
      const CellType& t = m.typeOf(flop.cell);
      controlled[flop.clk].push_back((int)f);
      for (size_t k = 0; k < flop.nextIn.size(); k++)
        if (t.nextPins[k] == t.sce) controlled[flop.nextIn[k]].push_back((int)f);
      for (int n : flop.clearIn) controlled[n].push_back((int)f);
    }

    // lockup latches: the latch that feeds a register's scan data through buffers
    lockup.assign(m.nodes.size(), {-1, -1});
    for (int k = 0; k < m.chainCount; k++)
      for (int pos = 2; pos <= m.chainLength; pos++) {
        const Flop& flop = m.flops[m.chainFlops[k][pos - 1]];
        int net = m.cells[flop.cell].net[m.typeOf(flop.cell).scd];
        while (m.nets[net].node >= 0) {
          int at = m.nets[net].node;
          const Node& node = m.nodes[at];
          if (node.kind == K_LATCH) {
            lockup[at] = {k, 2 * (pos - 1) + 1};
            break;
          }
          if (node.kind != K_COMB || node.inCount != 1) break;
          net = m.nodeIn[node.inStart];
        }
      }
  }

  // last element of each chain that the site reaches, empty past the
  // limit; gates gets the clock gates whose clock input it reaches
  std::vector<Element> lastPerChain(const Site& site, std::vector<int>& gates) const {
    std::vector<Element> last(m.chainCount);
    gates.clear();
    auto addFlop = [&](int f) {
      const Flop& flop = m.flops[f];
      if (flop.scan && 2 * flop.position > last[flop.chain].slot) last[flop.chain] = {f, -1, 2 * flop.position};
    };
    auto addLatch = [&](int node, int slot) {
      const Node& n = m.nodes[node];
      const CellType& t = m.typeOf(n.cell);
      bool control = slot == 0 || slot > (int)t.dataPins.size();
      auto [chain, at] = lockup[node];
      if (control && chain >= 0 && at > last[chain].slot) last[chain] = {-1, node, at};
    };

    std::vector<int> stack;
    if (!site.input) {
      if (site.net >= 0) stack.push_back(site.net);
    } else if (site.flop >= 0) {
      const CellType& t = m.typeOf(site.cell);
      bool control = site.pin == t.clock || site.pin == t.sce;
      for (int c : t.clearPins) control = control || site.pin == c;
      if (control) addFlop(site.flop);
    } else if (site.node >= 0) {
      Kind kind = m.nodes[site.node].kind;
      if (kind == K_LATCH) addLatch(site.node, site.slot);
      else stack.push_back(m.nodes[site.node].out);
      if (kind == K_CG && site.slot == 0) gates.push_back(site.node);
    }

    std::unordered_set<int> seen;
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (!seen.insert(n).second) continue;
      if (seen.size() > limit) return {};
      for (int f : controlled[n]) addFlop(f);
      for (auto [node, slot] : readers[n]) {
        if (m.nodes[node].kind == K_LATCH) addLatch(node, slot);
        else stack.push_back(m.nodes[node].out);
        if (m.nodes[node].kind == K_CG && slot == 0) gates.push_back(node);
      }
    }
    return last;
  }

  // clock gate that drives the element's clock or enable through buffers and inverters, or -1
  int gateOf(const Element& element) const {
    int net = element.flop >= 0 ? m.flops[element.flop].clk : m.nodeIn[m.nodes[element.node].inStart];
    while (m.nets[net].node >= 0) {
      const Node& node = m.nodes[m.nets[net].node];
      if (node.kind == K_CG) return m.nets[net].node;
      if (node.kind != K_COMB || node.inCount != 1) return -1;
      net = m.nodeIn[node.inStart];
    }
    return -1;
  }

 private:
  static constexpr size_t limit = 1 << 16;
  const Model& m;
  std::vector<std::vector<std::pair<int, int>>> readers;  // node, input slot
  std::vector<std::vector<int>> controlled;               // scan flops
  std::vector<std::pair<int, int>> lockup;                // per node: chain, slot
};

}  // namespace

namespace {

// Scan flops whose functional data input is launched by a clock other
// than their own. All clocks pulse together while shifting and the shift
// constraints cut hold between them, so such a capture is taken as X.
std::vector<int> crossingSlots(const Model& m, int& count) {
  std::vector<int> clockMask(m.nets.size(), -1);
  std::function<int(int)> maskOf = [&](int n) -> int {
    if (clockMask[n] >= 0) return clockMask[n];
    clockMask[n] = 0;
    int mask = 0;
    const Net& net = m.nets[n];
    if (net.inputPort >= 0 && m.ports[net.inputPort].role == Port::CLOCK)
      mask = 1 << m.ports[net.inputPort].clockIndex;
    if (net.node >= 0) {
      const Node& node = m.nodes[net.node];
      if (node.kind == K_COMB || node.kind == K_PAD) {
        for (int k = 0; k < node.inCount; k++) mask |= maskOf(m.nodeIn[node.inStart + k]);
      } else if (node.kind == K_CG) {
        mask = maskOf(m.nodeIn[node.inStart]);
      }
    }
    return clockMask[n] = mask;
  };
  std::vector<int> launch(m.nets.size(), 0);
  for (const Flop& flop : m.flops) {
    int mask = maskOf(flop.clk);
    if (flop.q >= 0) launch[flop.q] = mask;
    if (flop.qn >= 0) launch[flop.qn] = mask;
  }
  for (const Node& node : m.nodes) {
    int mask = 0;
    if (node.kind == K_LATCH) mask = maskOf(m.nodeIn[node.inStart]);
    else if (node.kind != K_CG)
      for (int k = 0; k < node.inCount; k++) mask |= launch[m.nodeIn[node.inStart + k]];
    launch[node.out] = mask;
  }
  std::vector<int> slot(m.flops.size(), -1);
  count = 0;
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    if (!flop.scan || t.d < 0) continue;
    int own = maskOf(flop.clk);
    for (size_t k = 0; k < flop.nextIn.size(); k++)
      if (t.nextPins[k] == t.d && (launch[flop.nextIn[k]] & ~own)) {
        slot[f] = (int)k;
        count++;
      }
  }
  return slot;
}

}  // namespace

ChainTestResult chainTest(const Model& m, const Procedure& p, const std::vector<Pattern>& patterns,
                          FaultList& faults, int threads, int shiftWindow) {
  ChainTestResult result;
  const Pattern& flush = patterns[0];
  int length = m.chainLength;
  std::vector<int> crossing = crossingSlots(m, result.crossingFlops);
  log("ATPG shift captures: %d scan flops take data launched by another clock, X while shifting",
      result.crossingFlops);

  // Good machine in tester order from power-up: the chain test, then the
  // next patterns of the file, each unloaded while the next one loads.
  int window = std::max(0, std::min<int>(shiftWindow, (int)patterns.size() - 1));
  result.window = window;
  struct Strobe {
    int pattern, s;  // s is the shift index of an unload, -1 for the outputs of the setup cycle
  };
  std::vector<Strobe> strobes;
  GoodTrace trace;
  std::vector<int> strobeEvent;
  int stage1End = 0;
  {
    SeqSim sim(m);
    Tester tester(m, p, sim);
    sim.afterEvent = [&]() { trace.record(sim); };
    runSetup(m, p, sim);
    tester.releaseCycle(scanInAt(m, &flush.load, 0), nullptr);
    trace.inShift = true;
    for (int j = 1; j <= length; j++) tester.shiftCycle(scanInAt(m, &flush.load, j), nullptr);
    trace.inShift = false;
    std::vector<int> fallFree(m.fallInputs.size(), -1);
    for (size_t i = 0; i < m.fallInputs.size(); i++)
      for (size_t j = 0; j < m.freeInputs.size(); j++)
        if (m.freeInputs[j] == m.fallInputs[i]) fallFree[i] = (int)j;
    for (int n = 1; n <= window + 1; n++) {
      const Pattern& previous = patterns[n - 1];
      const Pattern* current = n < (int)patterns.size() ? &patterns[n] : nullptr;
      const std::vector<uint8_t>* load = current ? &current->load : nullptr;
      int s = 0;
      std::function<void()> strobe = [&]() {
        strobes.push_back({n - 1, s});
        strobeEvent.push_back(trace.snapshots - 1);
        for (int k = 0; k < m.chainCount; k++) {
          int expected = previous.unload[k * length + length - 1 - s];
          int got = vlane(sim.port(m.chainScanOut[k]), 0);
          if (expected == 2) continue;
          result.traceCompared++;
          if (got == expected) continue;
          if (n == 1) fail(strf("chain test: chain %d position %d unloads %d, loaded %d", k, length - s, got, expected));
          if (result.traceMismatches++ < 10)
            log("ATPG shift trace mismatch pattern %d chain %d position %d expected %d simulated %d", n - 1, k,
                length - s, expected, got);
        }
      };
      tester.releaseCycle(scanInAt(m, load, 0), &strobe, previous.reset() ? ALL : 0);
      trace.inShift = true;
      for (s = 1; s < length; s++) tester.shiftCycle(scanInAt(m, load, s), &strobe);
      if (n == 1) stage1End = trace.snapshots;
      if (n > window || !current) {
        trace.inShift = false;
        break;
      }
      tester.shiftCycle(scanInAt(m, load, length), nullptr);
      trace.inShift = false;

      std::vector<V> free(m.freeInputs.size());
      for (size_t i = 0; i < free.size(); i++) free[i] = vconst(current->inputs[i]);
      std::function<void()> outputs = [&]() {
        strobes.push_back({n, -1});
        strobeEvent.push_back(trace.snapshots - 1);
        for (size_t o = 0; o < m.outputs.size(); o++) {
          int expected = current->outputs[o];
          int got = vlane(sim.port(m.outputs[o]), 0);
          if (expected == 2) continue;
          result.traceCompared++;
          if (got != expected && result.traceMismatches++ < 10)
            log("ATPG shift trace mismatch pattern %d output %s expected %d simulated %d", n,
                m.ports[m.outputs[o]].name.c_str(), expected, got);
        }
      };
      tester.setupCycle(free, &outputs);
      std::vector<uint64_t> clocks(m.clockPorts.size(), 0);
      std::vector<V> capture = free;
      if (current->clock >= 0) clocks[current->clock] = ALL;
      if (current->clock >= 0 && current->clock == m.fallClock)
        for (size_t i = 0; i < m.fallInputs.size(); i++) capture[fallFree[i]] = vconst(current->fall[i]);
      tester.captureCycle(clocks, capture);
    }
  }
  log("ATPG shift trace: chain test and %d patterns, %d events, trace %.0f MB, %ld bits compared, %ld differ "
      "(%.1f s)",
      window, trace.snapshots, (trace.netBits.size() + trace.flopBits.size() + trace.nodeBits.size()) * 8 / 1e6,
      result.traceCompared, result.traceMismatches, elapsed());
  if (result.traceMismatches)
    fail(strf("the tester sequence differs from the pattern file in %ld bits", result.traceMismatches));

  // faults sorted by the first chain position they reach, so a group stays local
  std::vector<int> reach(m.nets.size(), INT32_MAX);
  std::vector<int> order(m.nets.size());
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return m.nets[a].level > m.nets[b].level; });
  auto pinReach = [&](int cell, int pin) {
    const Cell& c = m.cells[cell];
    (void)pin;
    if (c.flop >= 0) {
      const Flop& f = m.flops[c.flop];
      return f.scan ? f.chain * length + f.position : INT32_MAX;
    }
    if (c.node >= 0) return reach[m.nodes[c.node].out];
    return INT32_MAX;
  };
  for (int n : order)
    for (auto [c, pin] : m.nets[n].sinks) reach[n] = std::min(reach[n], pinReach(c, pin));
  std::vector<int> list;
  for (int r : faults.reps)
    if (faults.faults[r].cls == F_OPEN && faults.faults[r].shift) list.push_back(r);
  std::vector<int> key(faults.faults.size(), INT32_MAX);
  for (int r : list) {
    const Fault& f = faults.faults[r];
    int net = m.cells[f.cell].net[f.pin];
    key[r] = m.typeOf(f.cell).pins[f.pin].direction == LibPin::OUT ? (net >= 0 ? reach[net] : INT32_MAX)
                                                                   : pinReach(f.cell, f.pin);
  }
  std::stable_sort(list.begin(), list.end(), [&](int a, int b) { return key[a] < key[b]; });

  // nets that shifting depends on: scan data, clocks, enables, resets and
  // the registers outside the chains, not the scan flops' data inputs
  std::vector<char> base(m.nets.size(), 0);
  auto closure = [&](std::vector<char>& mark, std::vector<int> stack) {
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (mark[n]) continue;
      mark[n] = 1;
      const Net& net = m.nets[n];
      if (net.node >= 0) {
        const Node& node = m.nodes[net.node];
        for (int k = 0; k < node.inCount; k++) stack.push_back(m.nodeIn[node.inStart + k]);
      } else if (net.flop >= 0) {
        const Flop& flop = m.flops[net.flop];
        const CellType& t = m.typeOf(flop.cell);
        stack.push_back(flop.clk);
        for (int c : flop.clearIn) stack.push_back(c);
        for (size_t k = 0; k < flop.nextIn.size(); k++)
          if (!flop.scan || t.nextPins[k] != t.d) stack.push_back(flop.nextIn[k]);
      }
    }
  };
  std::vector<int> roots;
  for (int port : m.chainScanOut) roots.push_back(m.ports[port].net);
  for (const Flop& flop : m.flops)
    if (flop.scan && flop.q >= 0) roots.push_back(flop.q);
  closure(base, roots);

  // sites that reach a scan enable also need the data inputs of those flops
  std::vector<char> toEnable(m.nets.size(), 0), flopToEnable(m.flops.size(), 0);
  auto pinToEnable = [&](int cell, int pin) -> bool {
    const CellType& t = m.typeOf(cell);
    const Cell& c = m.cells[cell];
    if (t.kind == K_FF) return (m.flops[c.flop].scan && pin == t.sce) || flopToEnable[c.flop];
    if (c.node >= 0) return toEnable[m.nodes[c.node].out];
    return false;
  };
  for (int round = 0; round < 64; round++) {
    for (int n : order) {
      bool to = false;
      for (auto [c, pin] : m.nets[n].sinks) to = to || pinToEnable(c, pin);
      toEnable[n] = to;
    }
    bool changed = false;
    for (size_t f = 0; f < m.flops.size(); f++) {
      const Flop& flop = m.flops[f];
      bool to = (flop.q >= 0 && toEnable[flop.q]) || (flop.qn >= 0 && toEnable[flop.qn]);
      if (to != (bool)flopToEnable[f]) flopToEnable[f] = to, changed = true;
    }
    if (!changed) break;
  }
  std::vector<std::vector<int>> netReaders(m.nets.size());
  for (size_t i = 0; i < m.nodes.size(); i++)
    for (int k = 0; k < m.nodes[i].inCount; k++) netReaders[m.nodeIn[m.nodes[i].inStart + k]].push_back((int)i);
  std::vector<std::vector<int>> netFlops(m.nets.size());
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    for (int n : flop.nextIn) netFlops[n].push_back((int)f);
    netFlops[flop.clk].push_back((int)f);
    for (int n : flop.clearIn) netFlops[n].push_back((int)f);
  }
  // scan flops whose enable the site can change, -1 past the limit
  const size_t limit = 256;
  auto enabledFlops = [&](const Site& site, std::vector<int>& found) {
    std::vector<int> stack;
    std::vector<char> seen;
    std::set<int> visited, flopsSeen;
    if (site.input) {
      if (site.flop >= 0) {
        const CellType& t = m.typeOf(site.cell);
        if (m.flops[site.flop].scan && site.pin == t.sce) found.push_back(site.flop);
        if (flopToEnable[site.flop])
          for (int q : {m.flops[site.flop].q, m.flops[site.flop].qn})
            if (q >= 0) stack.push_back(q);
      } else if (site.node >= 0) {
        stack.push_back(m.nodes[site.node].out);
      }
    } else if (site.net >= 0) {
      stack.push_back(site.net);
    }
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (!toEnable[n] || !visited.insert(n).second) continue;
      for (int r : netReaders[n]) stack.push_back(m.nodes[r].out);
      for (int f : netFlops[n]) {
        const Flop& flop = m.flops[f];
        const CellType& t = m.typeOf(flop.cell);
        for (size_t k = 0; k < flop.nextIn.size(); k++)
          if (flop.scan && flop.nextIn[k] == n && t.nextPins[k] == t.sce && flopsSeen.insert(f).second)
            found.push_back(f);
        if (flopToEnable[f] && flopsSeen.insert(-1 - f).second)
          for (int q : {flop.q, flop.qn})
            if (q >= 0) stack.push_back(q);
      }
      if (found.size() > limit) return false;
    }
    return true;
  };

  // nodes a group needs: the shifting cone, widened by the data cones of
  // the flops whose scan enable one of its sites can change
  auto activate = [&](DiffSim& sim, const std::vector<Site>& sites) {
    std::vector<int> enabled;
    bool wide = false;
    for (const Site& site : sites) wide = wide || !enabledFlops(site, enabled);
    std::vector<char> nets = base;
    if (!wide) {
      std::vector<int> stack;
      for (int f : enabled) stack.insert(stack.end(), m.flops[f].nextIn.begin(), m.flops[f].nextIn.end());
      std::vector<char> extra(m.nets.size(), 0);
      closure(extra, stack);
      for (size_t n = 0; n < nets.size(); n++) nets[n] = nets[n] || extra[n];
    }
    for (size_t n = 0; n < m.nodes.size(); n++) sim.active[n] = wide || nets[m.nodes[n].out];
    return wide;
  };

  struct Hit {
    int strobe = -1, chain = -1, good = -1;
  };
  std::vector<Hit> hits(list.size());
  if (m.chainCount > 64) fail("chain test: more than 64 chains");
  std::vector<uint64_t> unknownFirst(list.size(), 0);  // chains whose first unload strobe is X
  size_t groups = (list.size() + 63) / 64;
  // shift index of each strobe of the chain test's unload
  std::vector<int> strobeOf(trace.snapshots, -1), strobeIndex(trace.snapshots, -1);
  for (size_t i = 0; i < strobes.size(); i++) {
    strobeIndex[strobeEvent[i]] = (int)i;
    if (strobes[i].pattern == 0) strobeOf[strobeEvent[i]] = strobes[i].s;
  }
  std::atomic<size_t> done{0};
  std::atomic<int> wideGroups{0};
  std::atomic<long> divergedSum{0}, eventCount{0};
  auto work = [&](int t) {
    DiffSim sim(m, trace, crossing);
    for (size_t gi = t; gi < groups; gi += threads) {
      size_t first = gi * 64;
      size_t count = std::min<size_t>(64, list.size() - first);
      std::vector<Site> sites;
      for (size_t i = 0; i < count; i++) {
        const Fault& f = faults.faults[list[first + i]];
        sites.push_back(makeSite(m, f.cell, f.pin, f.value));
      }
      if (activate(sim, sites)) wideGroups++;
      sim.start(sites);
      uint64_t open = count == 64 ? ALL : (1ull << count) - 1;
      for (int e = 0; e < stage1End && open; e++) {
        sim.event(e);
        divergedSum += sim.diverged();
        eventCount++;
        int s = strobeOf[e];
        if (s < 0) continue;
        for (int k = 0; k < m.chainCount; k++) {
          int out = m.ports[m.chainScanOut[k]].net;
          V faulty = sim.post(out);
          if (s == 0)
            for (uint64_t bits = ~(faulty.o | faulty.z) & open; bits; bits &= bits - 1)
              unknownFirst[first + __builtin_ctzll(bits)] |= 1ull << k;
          uint64_t seen = vdetect(trace.net(e, out), faulty) & open;
          for (uint64_t bits = seen; bits; bits &= bits - 1) {
            int lane = __builtin_ctzll(bits);
            hits[first + lane] = {s, k, vlane(trace.net(e, out), 0)};
          }
          open &= ~seen;
          if (seen) sim.retire(seen);
        }
      }
      size_t finished = ++done;
      if (finished % std::max<size_t>(1, groups / 20) == 0 || finished == groups)
        log("ATPG chain test groups %zu of %zu, %.0f nets diverged on average, elapsed %.1f s", finished, groups,
            (double)divergedSum / std::max<long>(1, eventCount), elapsed());
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
  for (auto& th : pool) th.join();

  int baseNodes = 0;
  for (const Node& node : m.nodes) baseNodes += base[node.out];
  log("ATPG chain test groups %zu, %d on the whole design, others on %d nodes and their enabled data cones", groups,
      wideGroups.load(), baseNodes);

  // --------------------------------------------------------------------
  // Held unknown values
  // --------------------------------------------------------------------

  // A fault that keeps a chain element from ever loading leaves it at its
  // power-up value c, which every later register shifts on, so the whole
  // unload of that chain reads c. Each undetected fault with X at a first
  // unload strobe is simulated again with the last such element of that
  // chain set to 0 and to 1 at power-up and everything else X. It is
  // credited when both lanes differ from the expected value at one of the
  // strobes up to the first where the expected values have held a 0 and a
  // 1, because then the flush fails whatever c is. A clock gate whose clock
  // input the fault reaches may never open its latch, and its output then
  // holds an unknown level that the three-valued flop model takes as a
  // possible edge, so where such a gate drives that element's clock its
  // latch is set to 0 and to 1 as well, in four lanes.
  struct Trial {
    int index, chain, gate;
    HeldSearch::Element element;
    int lanes() const { return gate >= 0 ? 4 : 2; }
  };
  HeldSearch search(m);
  std::vector<Trial> trials;
  std::vector<char> controlsChain(list.size(), 0);
  for (size_t i = 0; i < list.size(); i++) {
    if (hits[i].strobe >= 0 || !unknownFirst[i]) continue;
    const Fault& f = faults.faults[list[i]];
    std::vector<int> gates;
    std::vector<HeldSearch::Element> last = search.lastPerChain(makeSite(m, f.cell, f.pin, f.value), gates);
    for (int k = 0; k < (int)last.size(); k++) {
      if (last[k].slot < 0) continue;
      controlsChain[i] = 1;
      if (!((unknownFirst[i] >> k) & 1)) continue;
      int gate = search.gateOf(last[k]);
      if (std::find(gates.begin(), gates.end(), gate) == gates.end()) gate = -1;
      trials.push_back({(int)i, k, gate, last[k]});
      break;
    }
  }

  // groups of whole trials; in a trial lane bit 0 is c, bit 1 the gate latch
  std::vector<size_t> heldStart = {0};
  for (size_t i = 0, used = 0; i < trials.size(); i++) {
    if (used + trials[i].lanes() > 64) heldStart.push_back(i), used = 0;
    used += trials[i].lanes();
  }
  heldStart.push_back(trials.size());
  size_t heldGroups = trials.empty() ? 0 : heldStart.size() - 1;
  std::vector<uint8_t> failed(trials.size(), 0);
  std::atomic<size_t> heldDone{0};
  auto heldWork = [&](int t) {
    DiffSim sim(m, trace, crossing);
    for (size_t gi = t; gi < heldGroups; gi += threads) {
      std::vector<Site> sites;
      std::vector<int> laneTrial, laneBits;
      for (size_t i = heldStart[gi]; i < heldStart[gi + 1]; i++) {
        const Fault& f = faults.faults[list[trials[i].index]];
        Site site = makeSite(m, f.cell, f.pin, f.value);
        for (int l = 0; l < trials[i].lanes(); l++) {
          sites.push_back(site);
          laneTrial.push_back((int)i);
          laneBits.push_back(l);
        }
      }
      activate(sim, sites);
      sim.start(sites);
      for (size_t i = heldStart[gi]; i < heldStart[gi + 1]; i++) {
        uint64_t lanes = 0, ones = 0, gateOnes = 0;
        for (size_t lane = 0; lane < sites.size(); lane++) {
          if (laneTrial[lane] != (int)i) continue;
          lanes |= 1ull << lane;
          if (laneBits[lane] & 1) ones |= 1ull << lane;
          if (laneBits[lane] & 2) gateOnes |= 1ull << lane;
        }
        sim.preset(trials[i].element.flop, trials[i].element.node, lanes, ones);
        if (trials[i].gate >= 0) sim.preset(-1, trials[i].gate, lanes, gateOnes);
      }
      uint64_t open = sites.size() == 64 ? ALL : (1ull << sites.size()) - 1;
      uint64_t seen0 = 0, seen1 = 0;
      for (int e = 0; e < stage1End && open; e++) {
        sim.event(e);
        int s = strobeOf[e];
        if (s < 0) continue;
        uint64_t closed = 0;
        for (uint64_t bits = open; bits; bits &= bits - 1) {
          int lane = __builtin_ctzll(bits);
          int k = trials[laneTrial[lane]].chain;
          uint64_t bit = 1ull << lane;
          int expected = flush.load[k * length + length - 1 - s];
          int got = vlane(sim.post(m.ports[m.chainScanOut[k]].net), lane);
          if (got != 2 && got != expected) {
            closed |= bit;
            continue;
          }
          if (expected) seen1 |= bit;
          else seen0 |= bit;
          if (seen0 & seen1 & bit) {
            closed |= bit;
            failed[laneTrial[lane]] = 1;
          }
        }
        open &= ~closed;
        if (closed) sim.retire(closed);
      }
      if (open) fail("chain test: a held value check did not reach the end of its window");
      size_t finished = ++heldDone;
      if (finished % std::max<size_t>(1, heldGroups / 10) == 0 || finished == heldGroups)
        log("ATPG chain test held values groups %zu of %zu, elapsed %.1f s", finished, heldGroups, elapsed());
    }
  };
  pool.clear();
  for (int t = 0; t < threads; t++) pool.emplace_back(heldWork, t);
  for (auto& th : pool) th.join();

  // classes
  std::vector<int> heldChain(list.size(), -1);
  int heldClock = 0, heldOther = 0, heldLastTwo = 0, notHeld = 0;
  for (size_t i = 0; i < trials.size(); i++) {
    if (failed[i]) {
      notHeld++;
      continue;
    }
    const Trial& trial = trials[i];
    heldChain[trial.index] = trial.chain;
    const Fault& f = faults.faults[list[trial.index]];
    int net = m.cells[f.cell].net[f.pin];
    if (net >= 0 && m.clockFanout[net]) heldClock++;
    else heldOther++;
    if (trial.element.slot >= 2 * (length - 1)) heldLastTwo++;
  }
  int clockLeft = 0;
  for (size_t i = 0; i < list.size(); i++) {
    Fault& f = faults.faults[list[i]];
    if (hits[i].strobe >= 0) {
      f.cls = F_DC;
      f.pattern = 0;
      f.chain = hits[i].chain;
      f.position = length - hits[i].strobe;
      f.good = hits[i].good;
      result.detected++;
    } else if (heldChain[i] >= 0) {
      f.cls = F_DC;
      f.pattern = 0;
      f.chain = heldChain[i];
      f.position = length;
      f.good = flush.load[f.chain * length + length - 1];
      f.held = true;
      f.how = "held unknown at the scan output";
      result.detected++;
    } else {
      f.cls = F_ND_SHIFT;
      if (!unknownFirst[i]) f.how = "changes shifting, not seen by the chain test";
      else if (!controlsChain[i]) f.how = "X at the scan output, no chain register held";
      else f.how = "X at the scan output, not one held value";
      int net = m.cells[f.cell].net[f.pin];
      if (net >= 0 && m.clockFanout[net]) clockLeft++;
    }
  }
  log("ATPG chain test held unknown: %zu trials, %d detected (%d on clock paths, %d other, %d held in the last "
      "two positions), %d not held (%.1f s)",
      trials.size(), heldClock + heldOther, heldClock, heldOther, heldLastTwo, notHeld, elapsed());
  log("ATPG chain test on clock paths not detected %d", clockLeft);

  // --------------------------------------------------------------------
  // Shift frames of the later patterns
  // --------------------------------------------------------------------

  // The faults left are simulated from power-up over the whole trace with
  // every node active, as the captures between the loads spread a wrong
  // load over the whole design. A fault is credited at the first strobe
  // where the file expects a definite value and the faulty machine shows
  // its complement.
  std::vector<int> later;
  for (int r : list)
    if (faults.faults[r].cls == F_ND_SHIFT) later.push_back(r);
  result.laterTargets = (int)later.size();
  struct LaterHit {
    int strobe = -1, chain = -1, output = -1, good = -1;
  };
  std::vector<LaterHit> laterHits(later.size());
  size_t laterGroups = window > 0 ? (later.size() + 63) / 64 : 0;
  std::atomic<size_t> laterDone{0};
  auto laterWork = [&](int t) {
    DiffSim sim(m, trace, crossing);
    std::fill(sim.active.begin(), sim.active.end(), 1);
    for (size_t gi = t; gi < laterGroups; gi += threads) {
      size_t first = gi * 64;
      size_t count = std::min<size_t>(64, later.size() - first);
      std::vector<Site> sites;
      for (size_t i = 0; i < count; i++) {
        const Fault& f = faults.faults[later[first + i]];
        sites.push_back(makeSite(m, f.cell, f.pin, f.value));
      }
      sim.start(sites);
      uint64_t open = count == 64 ? ALL : (1ull << count) - 1;
      for (int e = 0; e < trace.snapshots && open; e++) {
        sim.event(e);
        int si = strobeIndex[e];
        if (si < 0) continue;
        const Strobe& strobe = strobes[si];
        const Pattern& pattern = patterns[strobe.pattern];
        uint64_t seen = 0;
        auto compare = [&](int net, int expected, int chain, int output) {
          if (expected == 2) return;
          uint64_t wrong = vdetect(vconst(expected), sim.post(net)) & open & ~seen;
          for (uint64_t bits = wrong; bits; bits &= bits - 1)
            laterHits[first + __builtin_ctzll(bits)] = {si, chain, output, expected};
          seen |= wrong;
        };
        if (strobe.s < 0)
          for (size_t o = 0; o < m.outputs.size(); o++)
            compare(m.ports[m.outputs[o]].net, pattern.outputs[o], -1, m.outputs[o]);
        else
          for (int k = 0; k < m.chainCount; k++)
            compare(m.ports[m.chainScanOut[k]].net, pattern.unload[k * length + length - 1 - strobe.s], k, -1);
        open &= ~seen;
        if (seen) sim.retire(seen);
      }
      size_t finished = ++laterDone;
      if (finished % std::max<size_t>(1, laterGroups / 10) == 0 || finished == laterGroups)
        log("ATPG shift frames groups %zu of %zu, elapsed %.1f s", finished, laterGroups, elapsed());
    }
  };
  pool.clear();
  for (int t = 0; t < threads; t++) pool.emplace_back(laterWork, t);
  for (auto& th : pool) th.join();
  for (size_t i = 0; i < later.size(); i++) {
    const LaterHit& hit = laterHits[i];
    if (hit.strobe < 0) continue;
    Fault& f = faults.faults[later[i]];
    const Strobe& strobe = strobes[hit.strobe];
    f.cls = F_DC;
    f.pattern = strobe.pattern;
    f.good = hit.good;
    f.held = false;
    f.how = "shift frames of a later pattern";
    if (hit.output >= 0) {
      f.outputPort = hit.output;
    } else {
      f.chain = hit.chain;
      f.position = length - strobe.s;
    }
    result.laterDetected++;
    result.detected++;
  }
  log("ATPG shift frames over %d patterns: %d of %d faults detected (%.1f s)", window, result.laterDetected,
      result.laterTargets, elapsed());
  return result;
}

// --------------------------------------------------------------------
// Pattern checks
// --------------------------------------------------------------------

long sequenceCheck(const Model& m, const Procedure& p, const std::vector<Pattern>& patterns, int count,
                   long& mismatches) {
  SeqSim sim(m);
  Tester tester(m, p, sim);
  runSetup(m, p, sim);
  long compared = 0;
  int length = m.chainLength;
  count = std::min<int>(count, (int)patterns.size());
  auto compare = [&](int expected, V got, const std::string& where) {
    if (expected == 2) return;
    compared++;
    if (vlane(got, 0) != expected) {
      if (mismatches < 10) log("ATPG check mismatch %s expected %d simulated %d", where.c_str(), expected, vlane(got, 0));
      mismatches++;
    }
  };
  std::vector<int> fallFree(m.fallInputs.size(), -1);
  for (size_t i = 0; i < m.fallInputs.size(); i++)
    for (size_t j = 0; j < m.freeInputs.size(); j++)
      if (m.freeInputs[j] == m.fallInputs[i]) fallFree[i] = (int)j;
  for (int n = 0; n <= count; n++) {
    const Pattern* current = n < count ? &patterns[n] : nullptr;
    const Pattern* previous = n > 0 ? &patterns[n - 1] : nullptr;
    const std::vector<uint8_t>* load = current ? &current->load : nullptr;
    int s = 0;
    std::function<void()> strobe = [&]() {
      if (!previous) return;
      for (int k = 0; k < m.chainCount; k++)
        compare(previous->unload[k * length + length - 1 - s], sim.port(m.chainScanOut[k]),
                strf("pattern %d unload chain %d position %d", n - 1, k, length - s));
    };
    tester.releaseCycle(scanInAt(m, load, 0), &strobe, previous && previous->reset() ? ALL : 0);
    for (s = 1; s <= length; s++) {
      if (!current && s == length) break;
      tester.shiftCycle(scanInAt(m, load, s), s < length ? &strobe : nullptr);
    }
    if (!current || current->chainTest()) continue;
    std::vector<V> free(m.freeInputs.size());
    for (size_t i = 0; i < free.size(); i++) free[i] = vconst(current->inputs[i]);
    std::function<void()> outputs = [&]() {
      for (size_t o = 0; o < m.outputs.size(); o++)
        compare(current->outputs[o], sim.port(m.outputs[o]), strf("pattern %d output %s", n, m.ports[m.outputs[o]].name.c_str()));
    };
    tester.setupCycle(free, &outputs);
    std::vector<uint64_t> clocks(m.clockPorts.size(), 0);
    if (!current->reset()) clocks[current->clock] = ALL;
    std::vector<V> capture = free;
    if (current->clock == m.fallClock)
      for (size_t i = 0; i < m.fallInputs.size(); i++) capture[fallFree[i]] = vconst(current->fall[i]);
    tester.captureCycle(clocks, capture);
  }
  return compared;
}

long recheckPatterns(const Model& m, const Procedure& p, const Steady& steady, const std::vector<Pattern>& patterns,
                     int threads, long& mismatches) {
  std::vector<long> compared(threads, 0), wrong(threads, 0);
  std::vector<std::string> firstWrong(threads);
  std::vector<int> fallFree(m.fallInputs.size(), -1);
  for (size_t i = 0; i < m.fallInputs.size(); i++)
    for (size_t j = 0; j < m.freeInputs.size(); j++)
      if (m.freeInputs[j] == m.fallInputs[i]) fallFree[i] = (int)j;
  size_t groups = (patterns.size() + 63) / 64;
  auto work = [&](int t) {
    SeqSim sim(m);
    Tester tester(m, p, sim);
    PatternLanes lanes;
    for (size_t gi = t; gi < groups; gi += threads) {
      size_t first = gi * 64;
      patternLanes(m, patterns, first, lanes);
      uint64_t capture = lanes.reset;
      for (uint64_t c : lanes.clock) capture |= c;
      if (!capture) continue;

      // loaded state at the end of the last shift cycle
      sim.reset();
      std::vector<V> scanIn(m.chainCount, V{0, ALL});
      auto shiftInputs = tester.inputs(1, nullptr, &scanIn);
      for (int c : m.clockPorts) shiftInputs.push_back({c, V{0, ALL}});
      sim.event(shiftInputs);
      for (size_t f = 0; f < m.flops.size(); f++)
        sim.setFlop((int)f, m.flops[f].scan ? lanes.load[f] : steady.flop[f]);

      std::vector<V> captureInputs = lanes.inputs;
      for (size_t i = 0; i < m.fallInputs.size(); i++) captureInputs[fallFree[i]] = lanes.fall[i];
      auto check = [&](int lane, int expected, V got, const char* what, int index) {
        if (expected == 2) return;
        compared[t]++;
        if (vlane(got, lane) != expected) {
          if (wrong[t]++ == 0)
            firstWrong[t] = strf("pattern %zu %s %d expected %d simulated %d", first + lane, what, index, expected,
                                 vlane(got, lane));
        }
      };
      std::function<void()> outputs = [&]() {
        for (int lane = 0; lane < 64 && first + lane < patterns.size(); lane++) {
          const Pattern& pat = patterns[first + lane];
          if (pat.chainTest()) continue;
          for (size_t o = 0; o < m.outputs.size(); o++) check(lane, pat.outputs[o], sim.port(m.outputs[o]), "output", (int)o);
        }
      };
      tester.setupCycle(lanes.inputs, &outputs);
      tester.captureCycle(lanes.clock, captureInputs);
      tester.releaseCycle(scanIn, nullptr, lanes.reset);
      for (int lane = 0; lane < 64 && first + lane < patterns.size(); lane++) {
        const Pattern& pat = patterns[first + lane];
        if (pat.chainTest()) continue;
        for (int k = 0; k < m.chainCount; k++)
          for (int i = 0; i < m.chainLength; i++)
            check(lane, pat.unload[k * m.chainLength + i], sim.flopState[m.chainFlops[k][i]], "unload bit",
                  k * m.chainLength + i);
      }
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
  for (auto& th : pool) th.join();
  long total = 0;
  mismatches = 0;
  for (int t = 0; t < threads; t++) {
    total += compared[t];
    mismatches += wrong[t];
    if (wrong[t]) log("ATPG recheck mismatch %s", firstWrong[t].c_str());
  }
  return total;
}

}  // namespace atpg

// --------------------------------------------------------------------
// Reset patterns
// --------------------------------------------------------------------

namespace atpg {

std::vector<Detection> resetFaultSim(const Model& m, const Procedure& p, const Steady& steady, const Pattern& pattern,
                                     const std::vector<Site>& sites, int threads) {
  std::vector<Detection> found(sites.size());
  size_t groups = (sites.size() + 63) / 64;
  std::vector<V> free(m.freeInputs.size());
  for (size_t i = 0; i < free.size(); i++) free[i] = vconst(pattern.inputs[i]);
  auto work = [&](int t) {
    SeqSim sim(m);
    Tester tester(m, p, sim);
    for (size_t gi = t; gi < groups; gi += threads) {
      size_t first = gi * 64;
      size_t count = std::min<size_t>(64, sites.size() - first);
      sim.clearFaults();
      for (size_t i = 0; i < count; i++) sim.addFault(sites[first + i], 1ull << i);
      uint64_t valid = count == 64 ? ALL : (1ull << count) - 1;

      // loaded state, as the load of a capture fault is fault-free
      sim.reset();
      std::vector<V> scanIn(m.chainCount, V{0, ALL});
      auto shiftInputs = tester.inputs(1, nullptr, &scanIn);
      for (int c : m.clockPorts) shiftInputs.push_back({c, V{0, ALL}});
      sim.event(shiftInputs);
      for (size_t f = 0; f < m.flops.size(); f++) {
        const Flop& flop = m.flops[f];
        V v = flop.scan ? vconst(pattern.load[flop.chain * m.chainLength + flop.position - 1]) : steady.flop[f];
        sim.setFlop((int)f, v);
      }

      uint64_t seenOutput = 0;
      std::vector<int> outputOf(64, -1);
      std::function<void()> outputs = [&]() {
        for (size_t o = 0; o < m.outputs.size(); o++) {
          int expected = pattern.outputs[o];
          if (expected == 2) continue;
          uint64_t wrong = vdetect(vconst(expected), sim.port(m.outputs[o])) & valid & ~seenOutput;
          for (uint64_t bits = wrong; bits; bits &= bits - 1) outputOf[__builtin_ctzll(bits)] = (int)o;
          seenOutput |= wrong;
        }
      };
      tester.setupCycle(free, &outputs);
      tester.captureCycle(tester.none, free);
      tester.releaseCycle(scanIn, nullptr, ALL);

      for (size_t i = 0; i < count; i++) {
        Detection& d = found[first + i];
        uint64_t bit = 1ull << i;
        if (seenOutput & bit) {
          d.lanes = 1;
          d.outputPort = m.outputs[outputOf[i]];
          d.good = pattern.outputs[outputOf[i]];
          continue;
        }
        for (int position = m.chainLength; position >= 1 && !d.lanes; position--)
          for (int k = 0; k < m.chainCount; k++) {
            int expected = pattern.unload[k * m.chainLength + position - 1];
            if (expected == 2) continue;
            int f = m.chainFlops[k][position - 1];
            if (!(vdetect(vconst(expected), sim.flopState[f]) & bit)) continue;
            d.lanes = 1;
            d.flop = f;
            d.good = expected;
            break;
          }
      }
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
  for (auto& th : pool) th.join();
  return found;
}

}  // namespace atpg
