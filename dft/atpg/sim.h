// ====================================================================
// sim.h  Event simulation and capture frames, 64 lanes
// ====================================================================

#pragma once

#include <functional>

#include "model.h"

namespace atpg {

// stuck value forced in some lanes
struct Force {
  uint64_t mask = 0, one = 0;
  V apply(V v) const { return V{(v.o & ~mask) | (one & mask), (v.z & ~mask) | (~one & mask)}; }
};

// one stuck-at fault: an output pin forces its net, an input pin only
// what its own cell reads
struct Site {
  int cell = -1, pin = -1;
  int net = -1;     // output pin: the net it drives
  int node = -1;    // input pin of a node
  int flop = -1;    // input pin of a flop
  int slot = -1;    // node input slot or flop pin role
  bool input = false;
  bool macroInput = false;
  int value = 0;
};

Site makeSite(const Model& m, int cell, int pin, int value);

// --------------------------------------------------------------------
// Evaluation of one node, shared by both simulators
// --------------------------------------------------------------------

struct NodeResult {
  V out, state;
};

inline NodeResult evalNode(const Model& m, const Node& node, const V* in, V previous) {
  const CellType& t = m.typeOf(node.cell);
  if (node.kind == K_LATCH) {
    V enable = t.enableLow ? vnot(in[0]) : in[0];
    int data = (int)t.dataPins.size();
    V d = t.data.eval(in + 1);
    V q = vmux(enable, d, previous);
    if (t.hasClear) {
      V c = t.clear.eval(in + 1 + data);
      q = vmux(c, V{0, ALL}, q);
    }
    return {q, q};
  }
  if (node.kind == K_CG) {
    V clock = in[0];
    V g = t.data.eval(in + 1);
    V open = t.openLevel == 0 ? vnot(clock) : clock;
    V l = vmux(open, g, previous);
    V pair[2] = {clock, l};
    return {t.gclk.eval(pair), l};
  }
  return {node.f->eval(in), V()};
}

// flop update: active edge, next state, clear
inline V flopUpdate(const CellType& t, V clockBefore, V clockAfter, V next, V state, V clear) {
  if (t.clockFalling) {
    clockBefore = vnot(clockBefore);
    clockAfter = vnot(clockAfter);
  }
  uint64_t edge = clockBefore.z & clockAfter.o;
  uint64_t none = clockBefore.o | clockAfter.z;
  uint64_t maybe = ~(edge | none);
  V q{(edge & next.o) | (none & state.o) | (maybe & next.o & state.o),
      (edge & next.z) | (none & state.z) | (maybe & next.z & state.z)};
  if (t.hasClear) q = vmux(clear, V{0, ALL}, q);
  return q;
}

// --------------------------------------------------------------------
// Sequential event simulation
// --------------------------------------------------------------------

struct SeqSim {
  const Model& m;
  std::vector<V> value, flopState, nodeState;
  std::vector<char> nodeActive, flopActive;  // restriction, all 1 by default

  // stuck faults per lane
  std::unordered_map<int, Force> netForce, pinForce;  // net, pin id
  std::vector<char> netForced, nodeForced, flopForced;

  explicit SeqSim(const Model& model);
  void clearFaults();
  void addFault(const Site& site, uint64_t lanes);
  void reset();  // every state X, every input X

  // one event: the given port values, then clock edges until settled
  void event(const std::vector<std::pair<int, V>>& changes);
  V port(int p) const { return value[m.ports[p].net]; }
  std::function<void()> afterEvent;  // called once each event has settled
  int ripples = 0;  // events in which updated registers clocked others
  void setFlop(int flop, V v);  // state, then settles

 private:
  std::vector<std::vector<int>> readers, clockReaders;
  std::vector<std::vector<int>> bucket;
  std::vector<char> queued;
  std::vector<int> stamp;
  std::vector<V> old;
  std::vector<int> changedClocks;
  std::vector<char> flopTouched;
  int currentStamp = 1;
  int lowLevel = 0;

  void setNet(int net, V v);
  void schedule(int node);
  void settle();
  V read(int cell, int pin, int net, bool forced) const;
  V readOld(int cell, int pin, int net, bool forced) const;
  void driveFlop(int flop);
};

// --------------------------------------------------------------------
// Steady state of the registers outside the chains
// --------------------------------------------------------------------

struct Steady {
  std::vector<V> flop, node;  // lane-uniform values
  int setupCycles = 0, shiftCycles = 0;
};

struct Environment {
  const Model& m;
  const Procedure& p;
  explicit Environment(const Model& model, const Procedure& procedure) : m(model), p(procedure) {}
  // port values of a cycle
  std::vector<std::pair<int, V>> inputsAt(const std::vector<int>& heldValue, int scanEnable) const;
};

// setup from power-up, then shifting with every scan cell X until the
// registers outside the chains repeat
Steady findSteadyState(const Model& m, const Procedure& p, SeqSim& sim);

// run the procedure's test setup from power-up
void runSetup(const Model& m, const Procedure& p, SeqSim& sim);

// one tester cycle: pulsed clock lanes, input changes at the input time,
// strobe callback at the strobe time
void runCycle(const Model& m, const Waveform& w, const std::vector<uint64_t>& pulse,
              const std::vector<std::pair<int, V>>& inputs, SeqSim& sim,
              const std::function<void()>* strobe = nullptr);

// static values in shift mode and in capture mode (0, 1, 2 for X)
std::vector<int> modeConstants(const Model& m, const Procedure& p, const Steady& steady, bool shift);

// --------------------------------------------------------------------
// Capture frames
// --------------------------------------------------------------------

struct PatternLanes {
  std::vector<V> load;    // per flop; only scan flops are read
  std::vector<V> inputs;  // per free input
  std::vector<V> fall;    // per fall input, equal to the setup value outside smp_clk lanes
  std::vector<uint64_t> clock;  // lanes of each capture clock
  uint64_t reset = 0;           // lanes of reset patterns
  uint64_t valid = 0;
};

struct GoodFrames {
  std::vector<V> a, b, b2, c;
  std::vector<V> nodeA, nodeB, nodeB2;
  std::vector<V> s0, s1, s2;
};

void goodCapture(const Model& m, const Steady& steady, const PatternLanes& lanes, GoodFrames& g);

// registers after the reset pulse in the reset lanes, from frame a
void goodReset(const Model& m, const PatternLanes& lanes, GoodFrames& g);

// the part of the good frames that the simulation of one fault reads
struct CaptureCone {
  std::vector<int> nodes, clockNodes, flops;  // level order; flops updated at the rise
  std::vector<char> isNet;
};
CaptureCone captureCone(const Model& m, const Site& site);
void coneCapture(const Model& m, const Steady& steady, const PatternLanes& lanes, const CaptureCone& cone,
                 GoodFrames& g);

struct Detection {
  uint64_t lanes = 0;
  // first lane: observe point as output port or flop
  int outputPort = -1, flop = -1;
  int good = 0;
};

class FaultSim {
 public:
  FaultSim(const Model& m, const Steady& steady);
  Detection simulate(const GoodFrames& g, const Site& site, uint64_t valid);

 private:
  const Model& m;
  const Steady& steady;
  std::vector<V> fa, fb, fb2, fc, fNodeA, fNodeB, fNodeB2, fS1, fS2;
  std::vector<int> sa, sb, sb2, sc, snA, snB, snB2, sS1, sS2, queued, flopMark;
  std::vector<std::vector<int>> bucket, readers, flopReaders;
  std::vector<char> isClockNode, isFallNode;
  std::vector<int> outputIndex;
  int cur = 0;
  int lowLevel = 0;
  std::vector<int> diffA, diffB, diffB2, diffC, diffS1, diffS2, stateA, stateB, stateB2, candidates;

  void schedule(int node, int token);
  template <typename Handler>
  void drain(int token, Handler handler);
};

}  // namespace atpg
