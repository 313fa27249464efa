// ====================================================================
// capsim.cpp  Capture frames and pattern-parallel fault simulation
// ====================================================================

#include <algorithm>

#include "sim.h"

namespace atpg {

// --------------------------------------------------------------------
// Good machine
// --------------------------------------------------------------------

// Frames: a is the setup cycle with the loaded state, b the instant after
// the capture clock rises, b2 after the rise's updates with the fall
// vector applied, c the instant after the capture clock falls.
void goodCapture(const Model& m, const Steady& steady, const PatternLanes& lanes, GoodFrames& g) {
  size_t nets = m.nets.size();
  g.a.assign(nets, V());
  g.nodeA.assign(m.nodes.size(), V());
  g.s0.assign(m.flops.size(), V());
  std::vector<int> freeIndex(m.ports.size(), -1), fallIndex(m.ports.size(), -1);
  for (size_t i = 0; i < m.freeInputs.size(); i++) freeIndex[m.freeInputs[i]] = (int)i;
  for (size_t i = 0; i < m.fallInputs.size(); i++) fallIndex[m.fallInputs[i]] = (int)i;

  for (size_t i = 0; i < m.ports.size(); i++) {
    const Port& port = m.ports[i];
    if (port.direction != 0) continue;
    V v;
    switch (port.role) {
      case Port::CLOCK: v = V{0, ALL}; break;
      case Port::SCAN_ENABLE: v = V{0, ALL}; break;
      case Port::HELD: v = vconst(port.held); break;
      default: v = lanes.inputs[freeIndex[i]]; break;
    }
    g.a[port.net] = v;
  }
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    g.s0[f] = flop.scan ? lanes.load[f] : steady.flop[f];
    if (flop.q >= 0) g.a[flop.q] = g.s0[f];
    if (flop.qn >= 0) g.a[flop.qn] = vnot(g.s0[f]);
  }
  V in[16];
  for (size_t n = 0; n < m.nodes.size(); n++) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.a[m.nodeIn[node.inStart + k]];
    NodeResult r = evalNode(m, node, in, steady.node[n]);
    g.a[node.out] = r.out;
    g.nodeA[n] = r.state;
  }

  g.b = g.a;
  g.nodeB = g.nodeA;
  for (size_t k = 0; k < m.clockPorts.size(); k++)
    g.b[m.ports[m.clockPorts[k]].net] = V{lanes.clock[k], ~lanes.clock[k]};
  for (int n : m.clockNodes) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.b[m.nodeIn[node.inStart + k]];
    NodeResult r = evalNode(m, node, in, g.nodeA[n]);
    g.b[node.out] = r.out;
    g.nodeB[n] = r.state;
  }

  g.s1.assign(m.flops.size(), V());
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    V next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = g.a[flop.nextIn[k]];
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = g.b[flop.clearIn[k]];
    g.s1[f] = flopUpdate(t, g.a[flop.clk], g.b[flop.clk], t.next.eval(next),
                         g.s0[f], t.hasClear ? t.clear.eval(clear) : V());
  }

  g.b2 = g.b;
  g.nodeB2 = g.nodeB;
  for (size_t i = 0; i < m.ports.size(); i++)
    if (fallIndex[i] >= 0) g.b2[m.ports[i].net] = lanes.fall[fallIndex[i]];
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    if (flop.q >= 0) g.b2[flop.q] = g.s1[f];
    if (flop.qn >= 0) g.b2[flop.qn] = vnot(g.s1[f]);
  }
  for (int n : m.fallNodes) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.b2[m.nodeIn[node.inStart + k]];
    NodeResult r = evalNode(m, node, in, g.nodeB[n]);
    g.b2[node.out] = r.out;
    g.nodeB2[n] = r.state;
  }

  g.c = g.b2;
  for (int p : m.clockPorts) g.c[m.ports[p].net] = V{0, ALL};
  for (int n : m.fallNodes) {
    if (!m.clockFanout[m.nodes[n].out]) continue;
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.c[m.nodeIn[node.inStart + k]];
    NodeResult r = evalNode(m, node, in, g.nodeB2[n]);
    g.c[node.out] = r.out;
  }

  g.s2 = g.s1;
  for (size_t f = 0; f < m.flops.size(); f++) {
    if (!m.fallFlop[f]) continue;
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    V next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = g.b2[flop.nextIn[k]];
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = g.c[flop.clearIn[k]];
    g.s2[f] = flopUpdate(t, g.b2[flop.clk], g.c[flop.clk], t.next.eval(next), g.s1[f],
                         t.hasClear ? t.clear.eval(clear) : V());
  }
}

// The pulse falls while the setup inputs are still applied. A register
// whose clock moves in that frame takes the edge, so a reset that reaches
// a clock shows up as a changed unload rather than going unseen.
void goodReset(const Model& m, const PatternLanes& lanes, GoodFrames& g) {
  if (!lanes.reset) return;
  if (m.resetPort < 0) fail("reset patterns without a reset pin");
  std::vector<V> r = g.a;
  int pin = m.ports[m.resetPort].net;
  r[pin] = vsel(lanes.reset, V{0, ALL}, r[pin]);
  V in[16];
  for (size_t n = 0; n < m.nodes.size(); n++) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = r[m.nodeIn[node.inStart + k]];
    r[node.out] = evalNode(m, node, in, g.nodeA[n]).out;
  }
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    V next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = g.a[flop.nextIn[k]];
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = r[flop.clearIn[k]];
    V after = flopUpdate(t, g.a[flop.clk], r[flop.clk], t.next.eval(next), g.s0[f],
                         t.hasClear ? t.clear.eval(clear) : V());
    g.s2[f] = vsel(lanes.reset, after, g.s2[f]);
  }
}

// --------------------------------------------------------------------
// Good machine in the cone of one fault
// --------------------------------------------------------------------

CaptureCone captureCone(const Model& m, const Site& site) {
  CaptureCone cone;
  cone.isNet.assign(m.nets.size(), 0);
  std::vector<char> forward(m.nets.size(), 0), flopNeeded(m.flops.size(), 0);
  std::vector<int> stack, need;
  if (!site.input && site.net >= 0) stack.push_back(site.net);
  if (site.node >= 0) stack.push_back(m.nodes[site.node].out);
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    if (forward[n]) continue;
    forward[n] = 1;
    need.push_back(n);
    for (auto [c, p] : m.nets[n].sinks) {
      (void)p;
      const Cell& cell = m.cells[c];
      if (cell.node >= 0) {
        const Node& node = m.nodes[cell.node];
        for (int k = 0; k < node.inCount; k++) need.push_back(m.nodeIn[node.inStart + k]);
        stack.push_back(node.out);
      }
      if (cell.flop >= 0) flopNeeded[cell.flop] = 1;
    }
  }
  if (site.node >= 0) {
    const Node& node = m.nodes[site.node];
    for (int k = 0; k < node.inCount; k++) need.push_back(m.nodeIn[node.inStart + k]);
  }
  if (site.flop >= 0) flopNeeded[site.flop] = 1;
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    bool feedsFall = (flop.q >= 0 && m.fallNet[flop.q]) || (flop.qn >= 0 && m.fallNet[flop.qn]);
    if (feedsFall || m.fallFlop[f]) flopNeeded[f] = 1;
    if (!flopNeeded[f]) continue;
    cone.flops.push_back((int)f);
    need.push_back(flop.clk);
    need.insert(need.end(), flop.nextIn.begin(), flop.nextIn.end());
    need.insert(need.end(), flop.clearIn.begin(), flop.clearIn.end());
  }
  while (!need.empty()) {
    int n = need.back();
    need.pop_back();
    if (cone.isNet[n]) continue;
    cone.isNet[n] = 1;
    int node = m.nets[n].node;
    if (node < 0) continue;
    for (int k = 0; k < m.nodes[node].inCount; k++) need.push_back(m.nodeIn[m.nodes[node].inStart + k]);
  }
  for (size_t i = 0; i < m.nodes.size(); i++) {
    if (!cone.isNet[m.nodes[i].out]) continue;
    cone.nodes.push_back((int)i);
    if (m.clockFanout[m.nodes[i].out]) cone.clockNodes.push_back((int)i);
  }
  return cone;
}

void coneCapture(const Model& m, const Steady& steady, const PatternLanes& lanes, const CaptureCone& cone,
                 GoodFrames& g) {
  size_t nets = m.nets.size();
  if (g.a.size() != nets) {
    g.a.assign(nets, V());
    g.b.assign(nets, V());
    g.b2.assign(nets, V());
    g.c.assign(nets, V());
    g.nodeA.assign(m.nodes.size(), V());
    g.nodeB.assign(m.nodes.size(), V());
    g.nodeB2.assign(m.nodes.size(), V());
    g.s0.assign(m.flops.size(), V());
    g.s1.assign(m.flops.size(), V());
    g.s2.assign(m.flops.size(), V());
  }
  for (size_t i = 0; i < m.ports.size(); i++) {
    const Port& port = m.ports[i];
    if (port.direction != 0) continue;
    V v;
    switch (port.role) {
      case Port::CLOCK: v = V{0, ALL}; break;
      case Port::SCAN_ENABLE: v = V{0, ALL}; break;
      case Port::HELD: v = vconst(port.held); break;
      default: {
        int index = -1;
        for (size_t j = 0; j < m.freeInputs.size(); j++)
          if (m.freeInputs[j] == (int)i) index = (int)j;
        v = lanes.inputs[index];
        break;
      }
    }
    g.a[port.net] = v;
    g.b[port.net] = v;
  }
  for (size_t k = 0; k < m.clockPorts.size(); k++)
    g.b[m.ports[m.clockPorts[k]].net] = V{lanes.clock[k], ~lanes.clock[k]};
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    g.s0[f] = flop.scan ? lanes.load[f] : steady.flop[f];
    g.s1[f] = g.s2[f] = g.s0[f];
    for (int q : {flop.q, flop.qn})
      if (q >= 0) g.a[q] = g.b[q] = q == flop.q ? g.s0[f] : vnot(g.s0[f]);
  }
  V in[16];
  for (int n : cone.nodes) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.a[m.nodeIn[node.inStart + k]];
    NodeResult r = evalNode(m, node, in, steady.node[n]);
    g.a[node.out] = g.b[node.out] = r.out;
    g.nodeA[n] = g.nodeB[n] = r.state;
  }
  for (int n : cone.clockNodes) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.b[m.nodeIn[node.inStart + k]];
    NodeResult r = evalNode(m, node, in, g.nodeA[n]);
    g.b[node.out] = r.out;
    g.nodeB[n] = r.state;
  }
  for (int f : cone.flops) {
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    V next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = g.a[flop.nextIn[k]];
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = g.b[flop.clearIn[k]];
    g.s1[f] = flopUpdate(t, g.a[flop.clk], g.b[flop.clk], t.next.eval(next), g.s0[f],
                         t.hasClear ? t.clear.eval(clear) : V());
    g.s2[f] = g.s1[f];
  }

  // fall frames over their own small cone
  for (size_t i = 0; i < m.fallInputs.size(); i++) {
    int net = m.ports[m.fallInputs[i]].net;
    g.b2[net] = g.c[net] = lanes.fall[i];
  }
  for (size_t i = 0; i < m.ports.size(); i++) {
    const Port& port = m.ports[i];
    if (port.direction != 0) continue;
    bool fall = false;
    for (int p : m.fallInputs) fall = fall || p == (int)i;
    if (fall) continue;
    g.b2[port.net] = g.b[port.net];
    g.c[port.net] = port.role == Port::CLOCK ? V{0, ALL} : g.b[port.net];
  }
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    for (int q : {flop.q, flop.qn})
      if (q >= 0 && m.fallNet[q]) g.b2[q] = g.c[q] = q == flop.q ? g.s1[f] : vnot(g.s1[f]);
  }
  for (int n : m.fallNodes) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.b2[m.nodeIn[node.inStart + k]];
    NodeResult r = evalNode(m, node, in, g.nodeB[n]);
    g.b2[node.out] = g.c[node.out] = r.out;
    g.nodeB2[n] = r.state;
  }
  for (int n : m.fallNodes) {
    if (!m.clockFanout[m.nodes[n].out]) continue;
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = g.c[m.nodeIn[node.inStart + k]];
    g.c[node.out] = evalNode(m, node, in, g.nodeB2[n]).out;
  }
  for (size_t f = 0; f < m.flops.size(); f++) {
    if (!m.fallFlop[f]) continue;
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    V next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = g.b2[flop.nextIn[k]];
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = g.c[flop.clearIn[k]];
    g.s2[f] = flopUpdate(t, g.b2[flop.clk], g.c[flop.clk], t.next.eval(next), g.s1[f],
                         t.hasClear ? t.clear.eval(clear) : V());
  }
}

// --------------------------------------------------------------------
// Faulty machine, one fault against 64 patterns
// --------------------------------------------------------------------

FaultSim::FaultSim(const Model& model, const Steady& s) : m(model), steady(s) {
  size_t nets = m.nets.size(), nodes = m.nodes.size(), flops = m.flops.size();
  fa.resize(nets);
  fb.resize(nets);
  fb2.resize(nets);
  fc.resize(nets);
  sa.assign(nets, 0);
  sb.assign(nets, 0);
  sb2.assign(nets, 0);
  sc.assign(nets, 0);
  fNodeA.resize(nodes);
  fNodeB.resize(nodes);
  fNodeB2.resize(nodes);
  snA.assign(nodes, 0);
  snB.assign(nodes, 0);
  snB2.assign(nodes, 0);
  queued.assign(nodes, 0);
  fS1.resize(flops);
  fS2.resize(flops);
  sS1.assign(flops, 0);
  sS2.assign(flops, 0);
  flopMark.assign(flops, 0);
  bucket.resize(m.levels + 2);
  readers.resize(nets);
  flopReaders.resize(nets);
  for (size_t i = 0; i < nodes; i++)
    for (int k = 0; k < m.nodes[i].inCount; k++) readers[m.nodeIn[m.nodes[i].inStart + k]].push_back((int)i);
  for (size_t f = 0; f < flops; f++) {
    const Flop& flop = m.flops[f];
    std::vector<int> used = flop.nextIn;
    used.push_back(flop.clk);
    used.insert(used.end(), flop.clearIn.begin(), flop.clearIn.end());
    std::sort(used.begin(), used.end());
    used.erase(std::unique(used.begin(), used.end()), used.end());
    for (int n : used) flopReaders[n].push_back((int)f);
  }
  isClockNode.assign(nodes, 0);
  isFallNode.assign(nodes, 0);
  for (int n : m.clockNodes) isClockNode[n] = 1;
  for (int n : m.fallNodes) isFallNode[n] = 1;
  outputIndex.assign(nets, -1);
  for (size_t i = 0; i < m.outputs.size(); i++) outputIndex[m.ports[m.outputs[i]].net] = (int)i;
}

void FaultSim::schedule(int node, int token) {
  if (queued[node] == token) return;
  queued[node] = token;
  int level = m.nodes[node].level;
  bucket[level].push_back(node);
  if (level < lowLevel) lowLevel = level;
}

template <typename Handler>
void FaultSim::drain(int token, Handler handler) {
  (void)token;
  for (int level = lowLevel; level < (int)bucket.size(); level++) {
    auto& list = bucket[level];
    for (size_t i = 0; i < list.size(); i++) handler(list[i]);
    list.clear();
  }
  lowLevel = (int)bucket.size();
}

Detection FaultSim::simulate(const GoodFrames& g, const Site& site, uint64_t valid) {
  Detection result;
  if (site.macroInput || (site.net < 0 && site.node < 0 && site.flop < 0)) return result;
  cur++;
  const V stuck = vconst(site.value);
  const int siteNet = site.input ? -1 : site.net;
  diffA.clear();
  diffB.clear();
  diffB2.clear();
  diffC.clear();
  diffS1.clear();
  diffS2.clear();
  stateA.clear();
  stateB.clear();
  stateB2.clear();
  V in[16];
  const int tokenA = cur * 4, tokenB = cur * 4 + 1, tokenB2 = cur * 4 + 2, tokenC = cur * 4 + 3;

  auto getA = [&](int n) { return n == siteNet ? stuck : sa[n] == cur ? fa[n] : g.a[n]; };
  auto getB = [&](int n) {
    if (n == siteNet) return stuck;
    if (sb[n] == cur) return fb[n];
    if (!m.clockFanout[n] && sa[n] == cur) return fa[n];
    return g.b[n];
  };
  auto getB2 = [&](int n) { return n == siteNet ? stuck : sb2[n] == cur ? fb2[n] : g.b2[n]; };
  auto getC = [&](int n) {
    if (n == siteNet) return stuck;
    if (sc[n] == cur) return fc[n];
    if (!m.clockFanout[n] && sb2[n] == cur) return fb2[n];
    return g.c[n];
  };
  auto gather = [&](int n, auto get) {
    const Node& node = m.nodes[n];
    for (int k = 0; k < node.inCount; k++) in[k] = get(m.nodeIn[node.inStart + k]);
    if (n == site.node) in[site.slot] = stuck;
  };

  // frame a
  if (siteNet >= 0 && stuck != g.a[siteNet]) {
    diffA.push_back(siteNet);
    for (int r : readers[siteNet]) schedule(r, tokenA);
  }
  if (site.node >= 0) schedule(site.node, tokenA);
  drain(tokenA, [&](int n) {
    const Node& node = m.nodes[n];
    gather(n, getA);
    NodeResult r = evalNode(m, node, in, steady.node[n]);
    if (node.kind == K_LATCH || node.kind == K_CG) {
      if (r.state != g.nodeA[n]) {
        fNodeA[n] = r.state;
        snA[n] = cur;
        stateA.push_back(n);
      }
    }
    if (node.out == siteNet || r.out == g.a[node.out]) return;
    fa[node.out] = r.out;
    sa[node.out] = cur;
    diffA.push_back(node.out);
    for (int x : readers[node.out]) schedule(x, tokenA);
  });

  // frame b: only the clock fanout changes
  for (int n : diffA)
    for (int r : readers[n])
      if (isClockNode[r]) schedule(r, tokenB);
  for (int n : stateA)
    if (isClockNode[n]) schedule(n, tokenB);
  if (siteNet >= 0 && m.clockFanout[siteNet])
    for (int r : readers[siteNet])
      if (isClockNode[r]) schedule(r, tokenB);
  if (site.node >= 0 && isClockNode[site.node]) schedule(site.node, tokenB);
  drain(tokenB, [&](int n) {
    const Node& node = m.nodes[n];
    gather(n, getB);
    NodeResult r = evalNode(m, node, in, snA[n] == cur ? fNodeA[n] : g.nodeA[n]);
    if (node.kind == K_LATCH || node.kind == K_CG) {
      if (r.state != g.nodeB[n]) {
        fNodeB[n] = r.state;
        snB[n] = cur;
        stateB.push_back(n);
      }
    }
    if (node.out == siteNet || r.out == g.b[node.out]) return;
    fb[node.out] = r.out;
    sb[node.out] = cur;
    diffB.push_back(node.out);
    for (int x : readers[node.out])
      if (isClockNode[x]) schedule(x, tokenB);
  });
  if (siteNet >= 0 && m.clockFanout[siteNet] && stuck != g.b[siteNet]) diffB.push_back(siteNet);

  // capture at the rise
  candidates.clear();
  auto candidate = [&](int f) {
    if (flopMark[f] == cur) return;
    flopMark[f] = cur;
    candidates.push_back(f);
  };
  for (int n : diffA)
    for (int f : flopReaders[n]) candidate(f);
  for (int n : diffB)
    for (int f : flopReaders[n]) candidate(f);
  if (site.flop >= 0) candidate(site.flop);
  auto pinValue = [&](int f, int pin, int net, auto get) {
    if (site.input && site.flop == f && site.pin == pin) return stuck;
    return get(net);
  };
  for (int f : candidates) {
    const Flop& flop = m.flops[f];
    const CellType& t = m.typeOf(flop.cell);
    V next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = pinValue(f, t.nextPins[k], flop.nextIn[k], getA);
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = pinValue(f, t.clearPins[k], flop.clearIn[k], getB);
    V s1 = flopUpdate(t, pinValue(f, t.clock, flop.clk, getA), pinValue(f, t.clock, flop.clk, getB),
                      t.next.eval(next), g.s0[f], t.hasClear ? t.clear.eval(clear) : V());
    if (s1 != g.s1[f]) {
      fS1[f] = s1;
      sS1[f] = cur;
      diffS1.push_back(f);
    }
  }

  // frames b2 and c, for the registers that the fall can clock
  bool fallWork = false;
  for (int f : diffS1) {
    const Flop& flop = m.flops[f];
    if (m.fallFlop[f]) fallWork = true;
    for (int q : {flop.q, flop.qn}) {
      if (q < 0 || !m.fallNet[q] || q == siteNet) continue;
      fb2[q] = q == flop.q ? fS1[f] : vnot(fS1[f]);
      sb2[q] = cur;
      diffB2.push_back(q);
      for (int r : readers[q])
        if (isFallNode[r]) schedule(r, tokenB2), fallWork = true;
      for (int x : flopReaders[q])
        if (m.fallFlop[x]) fallWork = true;
    }
  }
  auto faultyNodeB = [&](int n) {
    if (snB[n] == cur) return fNodeB[n];
    if (isClockNode[n]) return g.nodeB[n];
    return snA[n] == cur ? fNodeA[n] : g.nodeB[n];
  };
  for (int n : stateB)
    if (isFallNode[n]) schedule(n, tokenB2), fallWork = true;
  for (int n : stateA)
    if (!isClockNode[n] && isFallNode[n]) schedule(n, tokenB2), fallWork = true;
  if (siteNet >= 0 && m.fallNet[siteNet]) {
    fallWork = true;
    for (int r : readers[siteNet])
      if (isFallNode[r]) schedule(r, tokenB2);
  }
  if (site.node >= 0 && isFallNode[site.node]) schedule(site.node, tokenB2), fallWork = true;
  if (site.flop >= 0 && m.fallFlop[site.flop]) fallWork = true;

  if (fallWork) {
    drain(tokenB2, [&](int n) {
      const Node& node = m.nodes[n];
      gather(n, getB2);
      NodeResult r = evalNode(m, node, in, faultyNodeB(n));
      if (node.kind == K_LATCH || node.kind == K_CG) {
        if (r.state != g.nodeB2[n]) {
          fNodeB2[n] = r.state;
          snB2[n] = cur;
          stateB2.push_back(n);
        }
      }
      if (node.out == siteNet || r.out == g.b2[node.out]) return;
      fb2[node.out] = r.out;
      sb2[node.out] = cur;
      diffB2.push_back(node.out);
      for (int x : readers[node.out])
        if (isFallNode[x]) schedule(x, tokenB2);
    });
    if (siteNet >= 0 && m.fallNet[siteNet] && stuck != g.b2[siteNet]) diffB2.push_back(siteNet);

    for (int n : diffB2)
      if (!m.clockFanout[n])
        for (int r : readers[n])
          if (isFallNode[r] && isClockNode[r]) schedule(r, tokenC);
    for (int n : stateB2)
      if (isClockNode[n]) schedule(n, tokenC);
    if (siteNet >= 0 && m.fallNet[siteNet] && m.clockFanout[siteNet])
      for (int r : readers[siteNet])
        if (isFallNode[r] && isClockNode[r]) schedule(r, tokenC);
    if (site.node >= 0 && isFallNode[site.node] && isClockNode[site.node]) schedule(site.node, tokenC);
    drain(tokenC, [&](int n) {
      const Node& node = m.nodes[n];
      gather(n, getC);
      NodeResult r = evalNode(m, node, in, snB2[n] == cur ? fNodeB2[n] : g.nodeB2[n]);
      if (node.out == siteNet || r.out == g.c[node.out]) return;
      fc[node.out] = r.out;
      sc[node.out] = cur;
      diffC.push_back(node.out);
      for (int x : readers[node.out])
        if (isFallNode[x] && isClockNode[x]) schedule(x, tokenC);
    });
    if (siteNet >= 0 && m.fallNet[siteNet] && m.clockFanout[siteNet] && stuck != g.c[siteNet])
      diffC.push_back(siteNet);

    candidates.clear();
    int mark = -cur;
    auto fallCandidate = [&](int f) {
      if (!m.fallFlop[f] || flopMark[f] == mark) return;
      flopMark[f] = mark;
      candidates.push_back(f);
    };
    for (int n : diffB2)
      for (int f : flopReaders[n]) fallCandidate(f);
    for (int n : diffC)
      for (int f : flopReaders[n]) fallCandidate(f);
    for (int f : diffS1) fallCandidate(f);
    if (site.flop >= 0) fallCandidate(site.flop);
    for (int f : candidates) {
      const Flop& flop = m.flops[f];
      const CellType& t = m.typeOf(flop.cell);
      V next[8], clear[8];
      for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = pinValue(f, t.nextPins[k], flop.nextIn[k], getB2);
      for (size_t k = 0; k < flop.clearIn.size(); k++)
        clear[k] = pinValue(f, t.clearPins[k], flop.clearIn[k], getC);
      V s1 = sS1[f] == cur ? fS1[f] : g.s1[f];
      V s2 = flopUpdate(t, pinValue(f, t.clock, flop.clk, getB2), pinValue(f, t.clock, flop.clk, getC),
                        t.next.eval(next), s1, t.hasClear ? t.clear.eval(clear) : V());
      if (s2 != g.s2[f]) {
        fS2[f] = s2;
        sS2[f] = cur;
        diffS2.push_back(f);
      }
    }
  }

  // observation: outputs at the setup strobe, scan cells at the unload
  uint64_t lanesSeen = 0;
  for (int n : diffA)
    if (outputIndex[n] >= 0) lanesSeen |= vdetect(g.a[n], getA(n));
  for (int f : diffS1)
    if (m.flops[f].scan && !m.fallFlop[f]) lanesSeen |= vdetect(g.s2[f], fS1[f]);
  for (int f : diffS2)
    if (m.flops[f].scan) lanesSeen |= vdetect(g.s2[f], fS2[f]);
  lanesSeen &= valid;
  result.lanes = lanesSeen;
  if (!lanesSeen) return result;

  int lane = __builtin_ctzll(lanesSeen);
  uint64_t bit = 1ull << lane;
  int bestOutput = -1;
  for (int n : diffA)
    if (outputIndex[n] >= 0 && (vdetect(g.a[n], getA(n)) & bit))
      if (bestOutput < 0 || outputIndex[n] < bestOutput) bestOutput = outputIndex[n];
  if (bestOutput >= 0) {
    result.outputPort = m.outputs[bestOutput];
    result.good = vlane(g.a[m.ports[result.outputPort].net], lane);
    return result;
  }
  int best = -1;
  auto consider = [&](int f, V faulty) {
    const Flop& flop = m.flops[f];
    if (!flop.scan || !(vdetect(g.s2[f], faulty) & bit)) return;
    if (best < 0 || flop.position > m.flops[best].position ||
        (flop.position == m.flops[best].position && flop.chain < m.flops[best].chain))
      best = f;
  };
  for (int f : diffS1)
    if (!m.fallFlop[f]) consider(f, fS1[f]);
  for (int f : diffS2) consider(f, fS2[f]);
  result.flop = best;
  result.good = vlane(g.s2[best], lane);
  return result;
}

}  // namespace atpg
