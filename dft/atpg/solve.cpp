// ====================================================================
// solve.cpp  Capture model as a formula, tests and untestability proofs
// ====================================================================

#include "solve.h"

#include <z3++.h>

#include <algorithm>
#include <atomic>
#include <thread>

namespace atpg {

// --------------------------------------------------------------------
// Three-valued formulas
// --------------------------------------------------------------------

namespace {

enum Frame { FA = 0, FB = 1, FB2 = 2, FC = 3 };

// a rail is a constant (0, 1) or an expression (2), kept alive by its engine
struct Rail {
  int k = 2;
  Z3_ast e = nullptr;
};

// value as two rails: definitely one, definitely zero; X has neither
struct TV {
  Rail one, zero;
  bool binary;
};

struct NodeValue {
  TV out, state;
};

}  // namespace

class Engine {
 public:
  Engine(const Model& model, const Steady& s, const std::vector<int>& capture, const std::vector<int>& fall,
         const std::string& resetPort, uint64_t seed)
      : m(model), steady(s), seed(seed), c(new z3::context()), captureValue(capture), fallValue(fall) {
    relaxOfPort.assign(m.ports.size(), 0);
    for (size_t i = 0; i < m.ports.size(); i++) {
      const Port& p = m.ports[i];
      if (p.role == Port::HELD) relaxOfPort[i] = p.name == resetPort ? R_RESET : R_TEST_PORT;
      if (p.role == Port::SCAN_ENABLE) relaxOfPort[i] = R_SCAN_ENABLE;
    }
    relaxOfFlop.assign(m.flops.size(), 0);
    for (size_t f = 0; f < m.flops.size(); f++) {
      const std::string& g = m.flops[f].group;
      if (g == "SCAN_MODE") relaxOfFlop[f] = R_SCAN_MODE;
      else if (g == "BIST") relaxOfFlop[f] = R_BIST;
      else if (!m.flops[f].scan) relaxOfFlop[f] = R_TEST_PORT;
    }
    freeIndex.assign(m.ports.size(), -1);
    fallIndex.assign(m.ports.size(), -1);
    for (size_t i = 0; i < m.freeInputs.size(); i++) freeIndex[m.freeInputs[i]] = (int)i;
    for (size_t i = 0; i < m.fallInputs.size(); i++) fallIndex[m.fallInputs[i]] = (int)i;
    readers.resize(m.nets.size());
    flopReaders.resize(m.nets.size());
    macroReaders.resize(m.nets.size());
    for (size_t i = 0; i < m.nodes.size(); i++)
      for (int k = 0; k < m.nodes[i].inCount; k++) readers[m.nodeIn[m.nodes[i].inStart + k]].push_back((int)i);
    for (size_t f = 0; f < m.flops.size(); f++) {
      const Flop& flop = m.flops[f];
      for (int n : flop.nextIn) flopReaders[n].push_back((int)f);
      flopReaders[flop.clk].push_back((int)f);
      for (int n : flop.clearIn) flopReaders[n].push_back((int)f);
    }
    for (int cell : m.macros) {
      const CellType& t = m.typeOf(cell);
      for (size_t p = 0; p < t.pins.size(); p++)
        if (t.pins[p].direction == LibPin::IN && m.cells[cell].net[p] >= 0)
          macroReaders[m.cells[cell].net[p]].push_back({cell, (int)p});
    }
    t = Rail{1, keepAst(c->bool_val(true))};
    f = Rail{0, keepAst(c->bool_val(false))};
    isClockNode.assign(m.nodes.size(), 0);
    isFallNode.assign(m.nodes.size(), 0);
    for (int n : m.clockNodes) isClockNode[n] = 1;
    for (int n : m.fallNodes) isFallNode[n] = 1;
    coneA.assign(m.nets.size(), 0);
    coneB2.assign(m.nets.size(), 0);
    cone1.assign(m.flops.size(), 0);
    cone2.assign(m.flops.size(), 0);
    fresh();
  }

  // a new context now and then bounds the memory of cached formulas
  void fresh() {
    good.clear();
    faulty = Cache();
    keep.clear();
    c.reset(new z3::context());
    t = Rail{1, keepAst(c->bool_val(true))};
    f = Rail{0, keepAst(c->bool_val(false))};
    checks = 0;
  }

  // limit bounds the observation points and conflicts the solver's effort;
  // with a limit, untestable is no proof and comes back as aborted
  Outcome check(const Site& site, unsigned relax, TestCube* cube, size_t limit, long conflicts) {
    fresh();
    variant = relax;
    s = &site;
    cur++;
    faulty = Cache();
    if (relax == 0) {
      int n = site.input ? m.cells[site.cell].net[site.pin] : site.net;
      if (n >= 0 && captureValue[n] == site.value && (!m.fallNet[n] || fallValue[n] == site.value))
        return O_UNTESTABLE;
    }
    buildCones();
    Rail detect = detection(limit);
    if (detect.k == 0) return limited ? O_ABORTED : O_UNTESTABLE;
    if (tooLarge) return O_ABORTED;
    z3::solver solver(*c, "QF_FD");
    z3::params params(*c);
    params.set("max_conflicts", (unsigned)conflicts);
    params.set("random_seed", (unsigned)(seed & 0x7fffffff));
    solver.set(params);
    solver.add(z3::expr(*c, detect.e));
    std::vector<z3::expr> selects;
    for (size_t k = 0; k < m.clockPorts.size(); k++) selects.push_back(selectVar((int)k));
    z3::expr_vector any(*c);
    for (auto& e : selects) any.push_back(e);
    solver.add(z3::mk_or(any));
    for (size_t a = 0; a < selects.size(); a++)
      for (size_t b = a + 1; b < selects.size(); b++) solver.add(!(selects[a] && selects[b]));
    z3::check_result result = solver.check();
    if (result == z3::unsat) return limited ? O_ABORTED : O_UNTESTABLE;
    if (result == z3::unknown) return O_ABORTED;
    if (cube) {
      z3::model model = solver.get_model();
      *cube = TestCube();
      for (size_t k = 0; k < selects.size(); k++)
        if (model.eval(selects[k], true).is_true()) cube->clock = (int)k;
      // the model names every variable of the formula, cached parts included
      for (unsigned i = 0; i < model.size(); i++) {
        z3::func_decl d = model[i];
        if (d.arity() != 0) continue;
        std::string name = d.name().str();
        char kind = name[0];
        if (kind != 'l' && kind != 'i' && kind != 'f') continue;
        int index = std::stoi(name.substr(1));
        bool value = model.get_const_interp(d).is_true();
        if (kind == 'l') cube->load.push_back({index, value});
        else if (kind == 'i') cube->inputs.push_back({index, value});
        else if (cube->clock == m.fallClock) cube->fall.push_back({index, value});
      }
      std::sort(cube->load.begin(), cube->load.end());
      std::sort(cube->inputs.begin(), cube->inputs.end());
      std::sort(cube->fall.begin(), cube->fall.end());
    }
    return O_TESTABLE;
  }

 private:
  const Model& m;
  const Steady& steady;
  uint64_t seed;
  std::unique_ptr<z3::context> c;
  std::vector<z3::expr> keep;
  Rail t, f;

  Z3_ast keepAst(const z3::expr& e) {
    keep.push_back(e);
    return e;
  }

  std::vector<unsigned> relaxOfPort, relaxOfFlop;
  std::vector<int> freeIndex, fallIndex;
  std::vector<std::vector<int>> readers, flopReaders;
  std::vector<std::vector<std::pair<int, int>>> macroReaders;
  std::vector<char> isClockNode, isFallNode;

  struct Cache {
    std::unordered_map<uint64_t, NodeValue> nodes;
    std::unordered_map<uint64_t, TV> sources, s1, s2;
  };
  std::map<unsigned, Cache> good;
  Cache faulty;
  unsigned variant = 0;
  const Site* s = nullptr;
  int cur = 0, checks = 0;
  bool limited = false, tooLarge = false;
  static constexpr size_t maxPoints = 512;
  std::vector<int> captureValue, fallValue;
  std::vector<int> coneA, coneB2, cone1, cone2;
  std::vector<int> coneANets, cone1Flops, cone2Flops;

  // rails
  Rail rnot(const Rail& a) { return a.k == 2 ? Rail{2, keepAst(z3::expr(*c, Z3_mk_not(*c, a.e)))} : (a.k ? f : t); }
  Rail rand2(const Rail& a, const Rail& b) { return rall({a, b}, true); }
  Rail ror2(const Rail& a, const Rail& b) { return rall({a, b}, false); }
  Rail rall(const std::vector<Rail>& list, bool conjunction) {
    Z3_ast args[64];
    std::vector<Z3_ast> many;
    unsigned count = 0;
    for (const Rail& r : list) {
      if (r.k == (conjunction ? 0 : 1)) return conjunction ? f : t;
      if (r.k != 2) continue;
      if (count < 64) args[count] = r.e;
      else many.push_back(r.e);
      count++;
    }
    if (count == 0) return conjunction ? t : f;
    if (count == 1) return Rail{2, args[0]};
    if (count > 64) {
      many.insert(many.begin(), args, args + 64);
      return Rail{2, keepAst(z3::expr(*c, conjunction ? Z3_mk_and(*c, count, many.data())
                                                      : Z3_mk_or(*c, count, many.data())))};
    }
    return Rail{2, keepAst(z3::expr(*c, conjunction ? Z3_mk_and(*c, count, args) : Z3_mk_or(*c, count, args)))};
  }

  TV tvConst(int value) {
    if (value == 1) return TV{t, f, true};
    if (value == 0) return TV{f, t, true};
    return TV{f, f, false};
  }
  TV tvOf(V v) { return tvConst(vlane(v, 0)); }
  TV tvBinary(const z3::expr& e) {
    Rail one{2, keepAst(e)};
    return TV{one, rnot(one), true};
  }
  TV tvFunc(const Func& fn, const TV* in) {
    bool binary = true;
    for (int i = 0; i < fn.inputs; i++) binary = binary && in[i].binary;
    auto side = [&](const std::vector<atpg::Cube>& cubes) {
      std::vector<Rail> terms;
      for (const atpg::Cube& cube : cubes) {
        std::vector<Rail> lits;
        for (unsigned b = cube.pos; b; b &= b - 1) lits.push_back(in[__builtin_ctz(b)].one);
        for (unsigned b = cube.neg; b; b &= b - 1) lits.push_back(in[__builtin_ctz(b)].zero);
        terms.push_back(rall(lits, true));
      }
      return rall(terms, false);
    };
    Rail one = side(fn.on);
    Rail zero = binary ? rnot(one) : side(fn.off);
    return TV{one, zero, binary || (one.k != 2 && zero.k != 2 && one.k != zero.k)};
  }
  // select ? a : b, X select keeps what a and b agree on
  TV tvMux(const TV& sel, const TV& a, const TV& b) {
    Rail unknown = rand2(rnot(sel.one), rnot(sel.zero));
    Rail one = rall({rand2(sel.one, a.one), rand2(sel.zero, b.one), rall({unknown, a.one, b.one}, true)}, false);
    Rail zero = rall({rand2(sel.one, a.zero), rand2(sel.zero, b.zero), rall({unknown, a.zero, b.zero}, true)}, false);
    return TV{one, zero, sel.binary && a.binary && b.binary};
  }
  TV tvNot(const TV& a) { return TV{a.zero, a.one, a.binary}; }
  TV tvUpdate(const CellType& type, TV before, TV after, const TV& next, const TV& state, const TV* clear) {
    if (type.clockFalling) {
      before = tvNot(before);
      after = tvNot(after);
    }
    Rail edge = rand2(before.zero, after.one);
    Rail none = ror2(before.one, after.zero);
    Rail maybe = rand2(rnot(edge), rnot(none));
    TV q;
    q.one = rall({rand2(edge, next.one), rand2(none, state.one), rall({maybe, next.one, state.one}, true)}, false);
    q.zero = rall({rand2(edge, next.zero), rand2(none, state.zero), rall({maybe, next.zero, state.zero}, true)}, false);
    q.binary = before.binary && after.binary && next.binary && state.binary;
    if (clear) q = tvMux(*clear, tvConst(0), q);
    return q;
  }

  // free variables
  z3::expr var(char kind, int index) { return c->bool_const((std::string(1, kind) + std::to_string(index)).c_str()); }
  z3::expr selectVar(int k) { return var('k', k); }
  TV freeVar(char kind, int index) { return tvBinary(var(kind, index)); }

  // --------------------------------------------------------------------
  // Cones of the fault, per frame
  // --------------------------------------------------------------------

  void buildCones() {
    coneANets.clear();
    cone1Flops.clear();
    cone2Flops.clear();
    std::vector<int> stack;
    if (!s->input && s->net >= 0) stack.push_back(s->net);
    if (s->node >= 0) stack.push_back(m.nodes[s->node].out);
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (coneA[n] == cur) continue;
      coneA[n] = cur;
      coneANets.push_back(n);
      for (int r : readers[n]) stack.push_back(m.nodes[r].out);
    }
    auto add1 = [&](int fl) {
      if (cone1[fl] != cur) cone1[fl] = cur, cone1Flops.push_back(fl);
    };
    for (int n : coneANets)
      for (int fl : flopReaders[n]) add1(fl);
    if (s->flop >= 0) add1(s->flop);

    auto seed = [&](int n) {
      if (n >= 0 && m.fallNet[n]) stack.push_back(n);
    };
    if (!s->input) seed(s->net);
    if (s->node >= 0 && isFallNode[s->node]) seed(m.nodes[s->node].out);
    for (int fl : cone1Flops) {
      seed(m.flops[fl].q);
      seed(m.flops[fl].qn);
    }
    for (int n : coneANets) {
      int node = m.nets[n].node;
      if (node >= 0 && isFallNode[node] && (m.nodes[node].kind == K_LATCH || m.nodes[node].kind == K_CG)) seed(n);
    }
    std::vector<int> coneB2Nets;
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (coneB2[n] == cur) continue;
      coneB2[n] = cur;
      coneB2Nets.push_back(n);
      for (int r : readers[n])
        if (isFallNode[r]) stack.push_back(m.nodes[r].out);
    }
    auto add2 = [&](int fl) {
      if (m.fallFlop[fl] && cone2[fl] != cur) cone2[fl] = cur, cone2Flops.push_back(fl);
    };
    for (int n : coneB2Nets)
      for (int fl : flopReaders[n]) add2(fl);
    for (int fl : cone1Flops) add2(fl);
  }

  // --------------------------------------------------------------------
  // Values per frame
  // --------------------------------------------------------------------

  Cache& cache(bool bad) { return bad ? faulty : good[variant]; }

  TV port(int frame, int p) {
    const Port& port = m.ports[p];
    switch (port.role) {
      case Port::CLOCK:
        if (frame == FA || frame == FC) return tvConst(0);
        return tvBinary(selectVar(port.clockIndex));
      case Port::SCAN_ENABLE:
      case Port::HELD: {
        if (variant & relaxOfPort[p]) return tvBinary(var('p', p));
        return tvConst(port.role == Port::HELD ? port.held : 0);
      }
      case Port::FREE: {
        TV setup = freeVar('i', freeIndex[p]);
        if ((frame == FB2 || frame == FC) && fallIndex[p] >= 0)
          return tvMux(tvBinary(selectVar(m.fallClock)), freeVar('f', fallIndex[p]), setup);
        return setup;
      }
      default:
        return tvConst(2);
    }
  }

  TV state0(int fl) {
    if (m.flops[fl].scan) {
      if (m.loadFixed[fl] >= 0 && !(variant & R_LOAD_VALUE)) return tvConst(m.loadFixed[fl]);
      return freeVar('l', fl);
    }
    if (variant & relaxOfFlop[fl]) return tvBinary(var('s', fl));
    return tvOf(steady.flop[fl]);
  }

  TV net(int frame, int n, bool bad) {
    if (bad) {
      if (!s->input && n == s->net) return tvConst(s->value);
      if (frame == FA || frame == FB) {
        if (coneA[n] != cur) return net(frame, n, false);
        if (frame == FB && !m.clockFanout[n]) return net(FA, n, true);
      } else {
        if (coneB2[n] != cur) return net(frame, n, false);
        if (frame == FC && !m.clockFanout[n]) return net(FB2, n, true);
      }
    } else {
      if (frame == FB && !m.clockFanout[n]) return net(FA, n, false);
      if (frame == FC && !m.clockFanout[n]) return net(FB2, n, false);
    }
    const Net& nt = m.nets[n];
    if (nt.node >= 0) return node(frame, nt.node, bad).out;
    uint64_t key = ((uint64_t)frame << 32) | (uint32_t)n;
    Cache& cc = cache(bad);
    auto it = cc.sources.find(key);
    if (it != cc.sources.end()) return it->second;
    TV v;
    if (nt.inputPort >= 0) {
      v = port(frame, nt.inputPort);
    } else if (nt.flop >= 0) {
      int fl = nt.flop;
      v = frame == FA || frame == FB ? state0(fl) : state1(fl, bad);
      if (m.flops[fl].qn == n) v = tvNot(v);
    } else if (nt.macroOut && (variant & R_SRAM_OUT)) {
      v = tvBinary(var('m', n));
    } else {
      v = tvConst(2);
    }
    cc.sources.emplace(key, v);
    return v;
  }

  // state of a latch or clock gate after the frame
  TV nodeState(int frame, int nd, bool bad) {
    if (frame == FB && !isClockNode[nd]) return nodeState(FA, nd, bad);
    if (bad && frame <= FB && coneA[m.nodes[nd].out] != cur) return nodeState(frame, nd, false);
    if (bad && frame >= FB2 && coneB2[m.nodes[nd].out] != cur) return nodeState(frame, nd, false);
    if (frame == FC && !isClockNode[nd]) return nodeState(FB2, nd, bad);
    return node(frame, nd, bad).state;
  }

  NodeValue node(int frame, int nd, bool bad) {
    uint64_t key = ((uint64_t)frame << 32) | (uint32_t)nd;
    Cache& cc = cache(bad);
    auto it = cc.nodes.find(key);
    if (it != cc.nodes.end()) return it->second;
    const Node& n = m.nodes[nd];
    const CellType& type = m.typeOf(n.cell);
    TV in[16];
    for (int k = 0; k < n.inCount; k++) {
      in[k] = net(frame, m.nodeIn[n.inStart + k], bad);
      if (bad && s->input && s->node == nd && s->slot == k) in[k] = tvConst(s->value);
    }
    NodeValue result{tvConst(2), tvConst(2)};
    if (n.kind == K_LATCH || n.kind == K_CG) {
      TV previous = frame == FA ? tvOf(steady.node[nd]) : nodeState(frame - 1, nd, bad);
      if (n.kind == K_LATCH) {
        TV enable = type.enableLow ? tvNot(in[0]) : in[0];
        TV q = tvMux(enable, tvFunc(type.data, in + 1), previous);
        if (type.hasClear) {
          TV clear = tvFunc(type.clear, in + 1 + type.dataPins.size());
          q = tvMux(clear, tvConst(0), q);
        }
        result = NodeValue{q, q};
      } else {
        TV open = type.openLevel == 0 ? tvNot(in[0]) : in[0];
        TV l = tvMux(open, tvFunc(type.data, in + 1), previous);
        TV pair[2] = {in[0], l};
        result = NodeValue{tvFunc(type.gclk, pair), l};
      }
    } else {
      result.out = tvFunc(*n.f, in);
    }
    cc.nodes.emplace(key, result);
    return result;
  }

  TV pin(int frame, int fl, int pinIndex, int n, bool bad) {
    if (bad && s->input && s->flop == fl && s->pin == pinIndex) return tvConst(s->value);
    return net(frame, n, bad);
  }

  TV update(int fl, int before, int after, const TV& state, bool bad) {
    const Flop& flop = m.flops[fl];
    const CellType& type = m.typeOf(flop.cell);
    TV next[8], clear[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) next[k] = pin(before, fl, type.nextPins[k], flop.nextIn[k], bad);
    for (size_t k = 0; k < flop.clearIn.size(); k++) clear[k] = pin(after, fl, type.clearPins[k], flop.clearIn[k], bad);
    TV clearValue = type.hasClear ? tvFunc(type.clear, clear) : tvConst(0);
    return tvUpdate(type, pin(before, fl, type.clock, flop.clk, bad), pin(after, fl, type.clock, flop.clk, bad),
                    tvFunc(type.next, next), state, type.hasClear ? &clearValue : nullptr);
  }

  TV state1(int fl, bool bad) {
    if (bad && cone1[fl] != cur) return state1(fl, false);
    Cache& cc = cache(bad);
    auto it = cc.s1.find(fl);
    if (it != cc.s1.end()) return it->second;
    TV v = update(fl, FA, FB, state0(fl), bad);
    cc.s1.emplace(fl, v);
    return v;
  }

  TV state2(int fl, bool bad) {
    if (!m.fallFlop[fl]) return state1(fl, bad);
    if (bad && cone2[fl] != cur) return state2(fl, false);
    Cache& cc = cache(bad);
    auto it = cc.s2.find(fl);
    if (it != cc.s2.end()) return it->second;
    TV v = update(fl, FB2, FC, state1(fl, bad), bad);
    cc.s2.emplace(fl, v);
    return v;
  }

  Rail differs(const TV& g, const TV& b) { return ror2(rand2(g.one, b.zero), rand2(g.zero, b.one)); }

  // observation points, nearest first; limit 0 takes every one
  Rail detection(size_t limit) {
    struct Point {
      int distance, kind, index;
    };
    std::vector<Point> points;
    for (int n : coneANets)
      if (m.nets[n].outputPort >= 0) points.push_back({m.nets[n].level, 0, n});
    for (int fl : cone1Flops) {
      const Flop& flop = m.flops[fl];
      if (!flop.scan || m.fallFlop[fl]) continue;
      int distance = INT32_MAX;
      for (int n : flop.nextIn)
        if (coneA[n] == cur) distance = std::min(distance, m.nets[n].level);
      if (coneA[flop.clk] == cur) distance = std::min(distance, m.nets[flop.clk].level);
      points.push_back({distance == INT32_MAX ? 0 : distance, 1, fl});
    }
    for (int fl : cone2Flops)
      if (m.flops[fl].scan) points.push_back({m.levels + 1, 2, fl});
    if (variant & R_SRAM_IN) {
      for (int n : coneANets)
        if (!macroReaders[n].empty()) points.push_back({m.nets[n].level, 3, n});
      if (s->macroInput) points.push_back({0, 4, m.cells[s->cell].net[s->pin]});
    }
    std::stable_sort(points.begin(), points.end(), [](const Point& a, const Point& b) { return a.distance < b.distance; });
    if (limit && points.size() > limit) points.resize(limit);
    tooLarge = !limit && points.size() > maxPoints;
    std::vector<Rail> terms;
    for (const Point& p : points) {
      switch (p.kind) {
        case 0:
        case 3: terms.push_back(differs(net(FA, p.index, false), net(FA, p.index, true))); break;
        case 1: terms.push_back(differs(state1(p.index, false), state1(p.index, true))); break;
        case 2: terms.push_back(differs(state2(p.index, false), state2(p.index, true))); break;
        default: terms.push_back(differs(net(FA, p.index, false), tvConst(s->value))); break;
      }
    }
    limited = limit && points.size() == limit;
    return rall(terms, false);
  }
};

}  // namespace atpg

// --------------------------------------------------------------------
// Deterministic patterns and classes
// --------------------------------------------------------------------

namespace atpg {

namespace {

// unspecified bits are -1
struct OpenPattern {
  int clock;
  std::vector<int8_t> load, inputs, fall;
  int cubes = 0;
};

bool merge(OpenPattern& p, const TestCube& cube) {
  if (p.clock != cube.clock) return false;
  for (auto [i, v] : cube.load)
    if (p.load[i] >= 0 && p.load[i] != v) return false;
  for (auto [i, v] : cube.inputs)
    if (p.inputs[i] >= 0 && p.inputs[i] != v) return false;
  for (auto [i, v] : cube.fall)
    if (p.fall[i] >= 0 && p.fall[i] != v) return false;
  for (auto [i, v] : cube.load) p.load[i] = v;
  for (auto [i, v] : cube.inputs) p.inputs[i] = v;
  for (auto [i, v] : cube.fall) p.fall[i] = v;
  p.cubes++;
  return true;
}

}  // namespace

Solver::Solver(const Model& model, const Procedure& p, const Steady& s, FaultList& f, Generator& g,
               const GeneratorOptions& o, const std::string& resetPort)
    : m(model), steady(s), faults(f), generator(g), options(o), fill(o.seed ^ 0x5eed) {
  // values that no pattern changes: in the setup cycle, and after the rise,
  // where a register outside the chains keeps its value only if its next
  // state is that value
  std::vector<int> captureValue = modeConstants(m, p, steady, false);
  Steady afterRise = steady;
  for (size_t f = 0; f < m.flops.size(); f++) {
    const Flop& flop = m.flops[f];
    if (flop.scan) continue;
    const CellType& t = m.typeOf(flop.cell);
    int in[8];
    for (size_t k = 0; k < flop.nextIn.size(); k++) in[k] = captureValue[flop.nextIn[k]];
    int held = vlane(steady.flop[f], 0);
    if (held == 2 || t.next.evalScalar(in) != held) afterRise.flop[f] = V();
  }
  std::vector<int> fallValue = modeConstants(m, p, afterRise, false);
  for (int t = 0; t < options.threads; t++)
    engines.emplace_back(new Engine(m, steady, captureValue, fallValue, resetPort, options.seed));
  alone.assign(faults.faults.size(), 0);
}

Solver::~Solver() = default;

void Solver::parallel(const std::vector<int>& list, unsigned relax, std::vector<Outcome>& outcomes,
                      std::vector<TestCube>* cubes) {
  outcomes.assign(list.size(), O_ABORTED);
  if (cubes) cubes->assign(list.size(), TestCube());
  // every check starts from a new formula context, so that a result does
  // not depend on the thread that took the fault
  std::atomic<size_t> next{0};
  auto work = [&](int t) {
    for (size_t i = next++; i < list.size(); i = next++) {
      const Fault& f = faults.faults[list[i]];
      Site site = makeSite(m, f.cell, f.pin, f.value);
      TestCube* cube = cubes ? &(*cubes)[i] : nullptr;
      // near observation points first, as their cones are small; only the
      // check with every point can prove a fault untestable
      Outcome o = engines[t]->check(site, relax, cube, 4, options.effort / 8);
      if (o != O_TESTABLE) o = engines[t]->check(site, relax, cube, 64, options.effort / 4);
      if (o != O_TESTABLE) o = engines[t]->check(site, relax, cube, 0, options.effort);
      outcomes[i] = o;
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < options.threads; t++) pool.emplace_back(work, t);
  for (auto& th : pool) th.join();
}

// drop the cube bits that detection does not need, 64 trials at a time
static bool relax(const Model& m, const Steady& steady, FaultSim& sim, const Site& site, TestCube& cube) {
  struct Bit {
    int kind, index, value;
  };
  std::vector<Bit> bits;
  for (auto [i, v] : cube.load) bits.push_back({0, i, v});
  for (auto [i, v] : cube.inputs) bits.push_back({1, i, v});
  for (auto [i, v] : cube.fall) bits.push_back({2, i, v});
  std::vector<int> fallFree(m.fallInputs.size(), -1);
  for (size_t i = 0; i < m.fallInputs.size(); i++)
    for (size_t j = 0; j < m.freeInputs.size(); j++)
      if (m.freeInputs[j] == m.fallInputs[i]) fallFree[i] = (int)j;
  std::vector<char> dropped(bits.size(), 0);
  PatternLanes lanes;
  GoodFrames g;
  CaptureCone cone = captureCone(m, site);
  auto trial = [&](size_t from, int count) {
    lanes.load.assign(m.flops.size(), V());
    lanes.inputs.assign(m.freeInputs.size(), V());
    lanes.fall.assign(m.fallInputs.size(), V());
    lanes.clock.assign(m.clockPorts.size(), 0);
    lanes.clock[cube.clock] = ALL;
    lanes.valid = count == 64 ? ALL : (1ull << count) - 1;
    for (size_t b = 0; b < bits.size(); b++) {
      if (dropped[b]) continue;
      // lane j drops bits from .. from + j
      uint64_t keep = ALL;
      if (b >= from && b < from + (size_t)count) keep = ~((ALL << (b - from)) & lanes.valid);
      V v = vconst(bits[b].value);
      v.o &= keep;
      v.z &= keep;
      if (bits[b].kind == 0) lanes.load[bits[b].index] = v;
      else if (bits[b].kind == 1) lanes.inputs[bits[b].index] = v;
      else lanes.fall[bits[b].index] = v;
    }
    for (int fl : m.loadValueFlops) lanes.load[fl] = vconst(m.loadFixed[fl]);
    if (cube.clock != m.fallClock)
      for (size_t i = 0; i < m.fallInputs.size(); i++) lanes.fall[i] = lanes.inputs[fallFree[i]];
    coneCapture(m, steady, lanes, cone, g);
    return sim.simulate(g, site, lanes.valid).lanes;
  };
  if (!(trial(bits.size(), 1) & 1)) return false;
  size_t at = 0;
  while (at < bits.size()) {
    int count = (int)std::min<size_t>(64, bits.size() - at);
    uint64_t seen = trial(at, count);
    int run = 0;
    while (run < count && ((seen >> run) & 1)) run++;
    for (int j = 0; j < run; j++) dropped[at + j] = 1;
    at += run;
    if (run < count) at++;  // the bit at the first failing lane is needed
  }
  TestCube kept;
  kept.clock = cube.clock;
  for (size_t b = 0; b < bits.size(); b++) {
    if (dropped[b]) continue;
    auto entry = std::make_pair(bits[b].index, (uint8_t)bits[b].value);
    (bits[b].kind == 0 ? kept.load : bits[b].kind == 1 ? kept.inputs : kept.fall).push_back(entry);
  }
  cube = kept;
  return true;
}

void Solver::deterministicPhase() {
  double start = elapsed();
  std::vector<int> open = generator.openCaptureFaults();
  std::vector<char> tried(faults.faults.size(), 0);

  // targets in a fixed shuffled order, so that a batch spreads over the
  // design and its cubes merge
  std::vector<int> order = open;
  Random shuffle(options.seed ^ 0x0de7);
  for (size_t i = order.size(); i > 1; i--) std::swap(order[i - 1], order[shuffle.next() % i]);

  size_t batch = (size_t)options.threads * 32;
  std::vector<std::unique_ptr<FaultSim>> sims;
  for (int t = 0; t < options.threads; t++) sims.emplace_back(new FaultSim(m, steady));
  log("ATPG deterministic start faults %zu", open.size());
  int rounds = 0;
  for (;;) {
    std::vector<int> targets;
    for (int f : order)
      if (!tried[f] && faults.faults[f].cls == F_OPEN && targets.size() < batch) targets.push_back(f);
    if (targets.empty()) break;
    for (int f : targets) tried[f] = 1;
    std::vector<Outcome> outcomes;
    std::vector<TestCube> cubes;
    parallel(targets, 0, outcomes, &cubes);
    generator.figures.targeted += (int)targets.size();

    // needed bits only, so that cubes merge
    std::vector<char> confirmed(targets.size(), 0);
    auto work = [&](int t) {
      for (size_t i = t; i < targets.size(); i += options.threads) {
        if (outcomes[i] != O_TESTABLE) continue;
        const Fault& f = faults.faults[targets[i]];
        Site site = makeSite(m, f.cell, f.pin, f.value);
        confirmed[i] = relax(m, steady, *sims[t], site, cubes[i]);
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < options.threads; t++) pool.emplace_back(work, t);
    for (auto& th : pool) th.join();

    std::vector<OpenPattern> building;
    for (size_t i = 0; i < targets.size(); i++) {
      Fault& f = faults.faults[targets[i]];
      if (outcomes[i] == O_UNTESTABLE) {
        untestable.push_back(targets[i]);
        continue;
      }
      if (outcomes[i] == O_ABORTED) {
        f.cls = F_ND_ABORTED;
        f.how = "solver effort limit under the procedure";
        continue;
      }
      if (!confirmed[i]) {
        generator.figures.notConfirmed++;
        continue;
      }
      generator.figures.generated++;
      bool placed = false;
      for (OpenPattern& p : building)
        if (merge(p, cubes[i])) {
          placed = true;
          break;
        }
      if (!placed) {
        OpenPattern p;
        p.clock = cubes[i].clock;
        p.load.assign(m.flops.size(), -1);
        p.inputs.assign(m.freeInputs.size(), -1);
        p.fall.assign(m.fallInputs.size(), -1);
        merge(p, cubes[i]);
        building.push_back(p);
      }
    }
    std::vector<Pattern> made;
    for (const OpenPattern& p : building) {
      Pattern pattern;
      pattern.clock = p.clock;
      pattern.load.resize(m.chainCount * m.chainLength);
      for (int k = 0; k < m.chainCount; k++)
        for (int i = 0; i < m.chainLength; i++) {
          int v = p.load[m.chainFlops[k][i]];
          pattern.load[k * m.chainLength + i] = v >= 0 ? v : fill.next() & 1;
        }
      pattern.inputs.resize(m.freeInputs.size());
      for (size_t i = 0; i < p.inputs.size(); i++) pattern.inputs[i] = p.inputs[i] >= 0 ? p.inputs[i] : fill.next() & 1;
      if (p.clock == m.fallClock) {
        pattern.fall.resize(m.fallInputs.size());
        for (size_t i = 0; i < p.fall.size(); i++) pattern.fall[i] = p.fall[i] >= 0 ? p.fall[i] : fill.next() & 1;
      }
      applyLoadValues(m, pattern);
      made.push_back(pattern);
    }
    size_t madeCount = made.size();
    size_t first = generator.addPatterns(made);
    int found = 0;
    for (size_t at = first; at < first + madeCount; at += 64) found += generator.simulate(at, open);
    generator.figures.deterministicDetected += found;
    rounds++;
    int aborted = 0, unconfirmed = 0;
    for (size_t i = 0; i < targets.size(); i++) {
      aborted += outcomes[i] == O_ABORTED;
      unconfirmed += outcomes[i] == O_TESTABLE && !confirmed[i];
    }

    log("ATPG deterministic round %d targets %zu patterns %zu detected %d aborted %d not confirmed %d open %zu "
        "untestable %zu elapsed %.1f s",
        rounds, targets.size(), madeCount, found, aborted, unconfirmed, open.size(), untestable.size(), elapsed());
  }
  // targets that the simulation did not confirm stay undetected
  std::vector<char> proven(faults.faults.size(), 0);
  for (int f : untestable) proven[f] = 1;
  for (int f : open)
    if (faults.faults[f].cls == F_OPEN && !proven[f]) {
      faults.faults[f].cls = F_ND_OTHER;
      faults.faults[f].how = "solver test not confirmed by simulation";
    }
  PhaseFigures& fig = generator.figures;
  size_t before = generator.patterns.size();
  generator.compact();
  fig.deterministicPatterns = (int)generator.patterns.size() - 1 - fig.randomPatterns;
  fig.deterministicSeconds = elapsed() - start;
  log("ATPG deterministic patterns %d (%zu made), detected %d, not confirmed %d, untestable %zu (%.1f s)",
      fig.deterministicPatterns, before - 1 - fig.randomPatterns, fig.deterministicDetected, fig.notConfirmed,
      untestable.size(), elapsed());
}

// --------------------------------------------------------------------
// Classes of the faults untestable under the procedure
// --------------------------------------------------------------------

void Solver::classify() {
  double start = elapsed();
  std::vector<int> list;
  for (int f : untestable)
    if (faults.faults[f].cls == F_OPEN) list.push_back(f);
  std::vector<Outcome> outcomes;
  parallel(list, R_PORTS, outcomes, nullptr);
  std::vector<int> adjustable, frozen;
  for (size_t i = 0; i < list.size(); i++) {
    Fault& f = faults.faults[list[i]];
    if (outcomes[i] == O_TESTABLE) adjustable.push_back(list[i]);
    else if (outcomes[i] == O_UNTESTABLE) frozen.push_back(list[i]);
    else f.cls = F_ND_ABORTED, f.how = "solver effort limit with the ports free";
  }
  log("ATPG classify untestable %zu: testable with ports and WIR free %zu, not %zu (%.1f s)", list.size(),
      adjustable.size(), frozen.size(), elapsed());

  // the constant that, freed alone, makes the fault testable
  const std::pair<unsigned, FaultClass> order[] = {{R_RESET, F_AU_RESET},
                                                   {R_SCAN_MODE, F_AU_SCAN_MODE},
                                                   {R_BIST, F_AU_BIST},
                                                   {R_SCAN_ENABLE, F_AU_SHIFT_WR},
                                                   {R_TEST_PORT, F_AU_TEST_PORT},
                                                   {R_LOAD_VALUE, F_AU_LOAD_VALUE}};
  for (const auto& [relaxBit, cls] : order) {
    parallel(adjustable, relaxBit, outcomes, nullptr);
    for (size_t i = 0; i < adjustable.size(); i++)
      if (outcomes[i] == O_TESTABLE) alone[adjustable[i]] |= relaxBit;
  }
  for (int r : adjustable) {
    Fault& f = faults.faults[r];
    f.cls = F_AU_OTHER;
    f.how = "testable only with several constants free";
    for (const auto& [relaxBit, cls] : order)
      if (alone[r] & relaxBit) {
        f.cls = cls;
        f.how = "testable with one constant free";
        break;
      }
  }

  parallel(frozen, R_PORTS | R_SRAM_OUT | R_SRAM_IN, outcomes, nullptr);
  int sram = 0, redundant = 0, aborted = 0;
  for (size_t i = 0; i < frozen.size(); i++) {
    Fault& f = faults.faults[frozen[i]];
    if (outcomes[i] == O_TESTABLE) {
      f.cls = F_ND_SRAM;
      f.how = "testable only through a macro";
      sram++;
    } else if (outcomes[i] == O_UNTESTABLE) {
      f.cls = F_UD_REDUNDANT;
      f.how = "untestable with the ports, the WIR and the macros free";
      redundant++;
    } else {
      f.cls = F_ND_ABORTED;
      f.how = "solver effort limit with the macros free";
      aborted++;
    }
  }
  generator.figures.classifySeconds = elapsed() - start;
  log("ATPG classify AU %zu, through macros %d, redundant %d, aborted %d (%.1f s)", adjustable.size(), sram,
      redundant, aborted, elapsed());
}

// --------------------------------------------------------------------
// Test points
// --------------------------------------------------------------------

std::vector<TestPointRow> Solver::testPoints() {
  auto members = [&](const std::vector<int>& reps) {
    long count = 0;
    for (int r : reps) count += (long)faults.members[r].size();
    return count;
  };
  std::vector<TestPointRow> rows;
  std::vector<int> sram, au;
  for (int r : faults.reps) {
    FaultClass c = faults.faults[r].cls;
    if (c == F_ND_SRAM) sram.push_back(r);
    if (isAU(c)) au.push_back(r);
  }
  struct Point {
    const char* structure;
    const char* testPoint;
    unsigned relax;
    bool onSram;
  };
  const Point points[] = {
      {"SRAM input side", "observation register on the macros' address, data and control inputs", R_SRAM_IN, true},
      {"SRAM output shadow", "bypass of the macro outputs by a scan register in scan mode", R_SRAM_OUT, true},
      {"SRAM both sides", "both of the above", R_SRAM_IN | R_SRAM_OUT, true},
      {"Held reset (rst_n)", "pattern that pulses rst_n low in capture", R_RESET, false},
      {"scan_mode net", "control point on scan_mode, low in capture", R_SCAN_MODE, false},
      {"BIST state (bist_run, bist_fault, bist_start)", "control points on the BIST mode nets", R_BIST, false},
      {"Scan enable held low in capture", "capture with shift_wr high for some patterns", R_SCAN_ENABLE, false},
      {"Test port pins and registers", "control points on the test port registers", R_TEST_PORT, false},
      {"Macro selects held off in capture (load_value)", "none: these faults need a macro access at the capture edge",
       R_LOAD_VALUE, false}};
  for (const Point& p : points) {
    TestPointRow row;
    row.structure = p.structure;
    row.testPoint = p.testPoint;
    std::vector<int> gained;
    if (p.onSram) {
      std::vector<Outcome> outcomes;
      parallel(sram, p.relax, outcomes, nullptr);
      for (size_t i = 0; i < sram.size(); i++)
        if (outcomes[i] == O_TESTABLE) gained.push_back(sram[i]);
      row.candidates = members(sram);
    } else {
      for (int r : au)
        if (alone[r] & p.relax) gained.push_back(r);
      row.candidates = members(au);
    }
    row.candidateReps = p.onSram ? sram : au;
    row.gainedReps = gained;
    row.collapsed = (long)gained.size();
    row.uncollapsed = members(gained);
    row.computed = true;
    rows.push_back(row);
    log("ATPG test point %s: gain %ld faults, %ld collapsed (%.1f s)", p.structure, row.uncollapsed, row.collapsed,
        elapsed());
  }
  return rows;
}

}  // namespace atpg
