// ====================================================================
// faults.cpp  Fault list, equivalence collapsing, shift-mode analysis
// ====================================================================

#include "faults.h"

#include <algorithm>
#include <numeric>

namespace atpg {

const char* className(FaultClass c) {
  static const char* names[F_CLASSES] = {"OPEN",         "DT",         "DC",          "UD-UNUSED",
                                         "UD-TIED",      "UD-REDUNDANT", "UD-SPARE",  "AU-RESET",  "AU-SCAN_MODE",
                                         "AU-BIST",      "AU-SHIFT_WR", "AU-TEST_PORT", "AU-LOAD_VALUE", "AU-OTHER",
                                         "ND-SRAM",      "ND-SHIFT",   "ND-ABORTED",  "ND-OTHER"};
  return names[c];
}

std::string faultName(const Model& m, const Fault& f) { return m.pinName(f.cell, f.pin); }

FaultList buildFaults(const Model& m) {
  FaultList list;
  list.pinFault.assign(m.pinCount, -1);
  for (size_t c = 0; c < m.cells.size(); c++) {
    const CellType& t = m.typeOf((int)c);
    if (t.kind == K_NOFUNC) continue;
    for (size_t p = 0; p < t.pins.size(); p++) {
      if (!t.faultPin[p]) continue;
      list.pinFault[m.pinId((int)c, (int)p)] = (int)list.faults.size();
      for (int v = 0; v < 2; v++) {
        Fault f;
        f.cell = (int)c;
        f.pin = (int)p;
        f.value = v;
        list.faults.push_back(f);
      }
    }
  }
  return list;
}

// --------------------------------------------------------------------
// Equivalence collapsing
// --------------------------------------------------------------------

void collapseFaults(const Model& m, FaultList& list) {
  std::vector<int> parent(list.faults.size());
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int x) {
    while (parent[x] != x) x = parent[x] = parent[parent[x]];
    return x;
  };
  auto unite = [&](int a, int b) {
    a = find(a);
    b = find(b);
    if (a == b) return;
    if (a < b) parent[b] = a;
    else parent[a] = b;
  };
  auto faultOf = [&](int cell, int pin, int value) {
    int base = list.pinFault[m.pinId(cell, pin)];
    return base < 0 ? -1 : base + value;
  };

  // input held at a value that fixes the output
  for (const Node& node : m.nodes) {
    if (node.kind != K_COMB && node.kind != K_PAD) continue;
    const CellType& t = m.typeOf(node.cell);
    for (int k = 0; k < node.inCount; k++) {
      int pin = m.nodeInPin[node.inStart + k];
      for (int v = 0; v < 2; v++) {
        int w = node.f->heldOutput(k, v);
        if (w < 0) continue;
        int a = faultOf(node.cell, pin, v), b = faultOf(node.cell, t.out, w);
        if (a >= 0 && b >= 0) unite(a, b);
      }
    }
  }

  // stem and its only branch
  for (const Net& n : m.nets) {
    if (n.driverCell < 0 || n.outputPort >= 0) continue;
    int sinkCell = -1, sinkPin = -1, count = 0;
    for (auto [c, p] : n.sinks) {
      if (m.typeOf(c).kind == K_NOFUNC) continue;
      count++;
      sinkCell = c;
      sinkPin = p;
    }
    if (count != 1) continue;
    for (int v = 0; v < 2; v++) {
      int a = faultOf(n.driverCell, n.driverPin, v), b = faultOf(sinkCell, sinkPin, v);
      if (a >= 0 && b >= 0) unite(a, b);
    }
  }

  list.reps.clear();
  list.members.assign(list.faults.size(), {});
  for (size_t i = 0; i < list.faults.size(); i++) {
    int r = find((int)i);
    list.faults[i].rep = r;
    if (r == (int)i) list.reps.push_back((int)i);
    list.members[r].push_back((int)i);
  }
}

// --------------------------------------------------------------------
// Shift-mode analysis
// --------------------------------------------------------------------

namespace {

std::vector<int> netsByLevelDown(const Model& m) {
  std::vector<int> order(m.nets.size());
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return m.nets[a].level > m.nets[b].level; });
  return order;
}

bool slotSensitizable(const Model& m, const Node& node, int slot, const std::vector<int>& value) {
  int values[16];
  for (int k = 0; k < node.inCount; k++) values[k] = value[m.nodeIn[node.inStart + k]];
  const CellType& t = m.typeOf(node.cell);
  if (node.kind == K_LATCH) {
    if (slot == 0) return true;
    int data = (int)t.dataPins.size();
    if (slot <= data) return values[0] != (t.enableLow ? 1 : 0) && t.data.sensitizable(slot - 1, values + 1);
    return true;
  }
  if (node.kind == K_CG) {
    if (slot == 0) return true;
    return t.data.sensitizable(slot - 1, values + 1);
  }
  return node.f->sensitizable(slot, values);
}

}  // namespace

void markShiftFaults(const Model& m, const std::vector<int>& shiftValue, FaultList& list, int& changing) {
  std::vector<char> netAffects(m.nets.size(), 0), flopAffects(m.flops.size(), 0);
  std::vector<int> order = netsByLevelDown(m);
  std::vector<int> scanOut;
  for (int p : m.chainScanOut) scanOut.push_back(m.ports[p].net);

  auto pinAffects = [&](int cell, int pin) -> bool {
    const CellType& t = m.typeOf(cell);
    const Cell& c = m.cells[cell];
    if (t.kind == K_MACRO || t.kind == K_NOFUNC) return false;
    if (t.kind == K_FF) {
      int f = c.flop;
      if (!flopAffects[f]) return false;
      if (pin == t.clock) return true;
      for (int p : t.clearPins)
        if (p == pin) return true;
      int values[8];
      for (size_t k = 0; k < t.nextPins.size(); k++) values[k] = shiftValue[m.flops[f].nextIn[k]];
      for (size_t k = 0; k < t.nextPins.size(); k++)
        if (t.nextPins[k] == pin) return t.next.sensitizable((int)k, values);
      return false;
    }
    if (c.node < 0) return false;
    const Node& node = m.nodes[c.node];
    if (!netAffects[node.out]) return false;
    for (int k = 0; k < node.inCount; k++)
      if (m.nodeInPin[node.inStart + k] == pin) return slotSensitizable(m, node, k, shiftValue);
    return false;
  };

  for (size_t f = 0; f < m.flops.size(); f++) flopAffects[f] = m.flops[f].scan;
  for (int round = 0;; round++) {
    if (round > 64) fail("shift-mode analysis does not converge");
    for (int n : order) {
      bool affects = std::find(scanOut.begin(), scanOut.end(), n) != scanOut.end();
      for (auto [c, p] : m.nets[n].sinks)
        if (!affects && pinAffects(c, p)) affects = true;
      netAffects[n] = affects;
    }
    bool changed = false;
    for (size_t f = 0; f < m.flops.size(); f++) {
      if (m.flops[f].scan) continue;
      const Flop& flop = m.flops[f];
      bool a = (flop.q >= 0 && netAffects[flop.q]) || (flop.qn >= 0 && netAffects[flop.qn]);
      if (a != (bool)flopAffects[f]) {
        flopAffects[f] = a;
        changed = true;
      }
    }
    if (!changed) break;
  }

  changing = 0;
  for (int r : list.reps) {
    Fault& f = list.faults[r];
    if (f.cls != F_OPEN) continue;
    const CellType& t = m.typeOf(f.cell);
    int net = m.cells[f.cell].net[f.pin];
    bool affects;
    if (t.pins[f.pin].direction == LibPin::OUT) affects = net >= 0 && netAffects[net];
    else affects = pinAffects(f.cell, f.pin);
    bool harmless = net >= 0 && shiftValue[net] == f.value;
    f.shift = affects && !harmless;
    if (f.shift) changing++;
  }
  for (size_t i = 0; i < list.faults.size(); i++) list.faults[i].shift = list.faults[list.faults[i].rep].shift;
}

// --------------------------------------------------------------------
// Structural classes
// --------------------------------------------------------------------

// A spare cell is unused while its outputs reach only other unused
// spares or nothing. A metal-only change that wires spares into the
// logic takes them, and every spare whose outputs lead into them, out
// of the class.
static std::vector<char> unusedSpares(const Model& m) {
  std::vector<char> unused(m.cells.size(), 0);
  for (size_t c = 0; c < m.cells.size(); c++) unused[c] = isSpareCell(m.cells[c].name);
  bool changed = true;
  while (changed) {
    changed = false;
    for (size_t c = 0; c < m.cells.size(); c++) {
      if (!unused[c]) continue;
      const CellType& t = m.typeOf(c);
      for (size_t pin = 0; pin < t.pins.size() && unused[c]; pin++) {
        int net = m.cells[c].net[pin];
        if (t.pins[pin].direction != LibPin::OUT || net < 0) continue;
        if (m.nets[net].outputPort >= 0) unused[c] = 0;
        for (const auto& sink : m.nets[net].sinks)
          if (!unused[sink.first]) unused[c] = 0;
      }
      if (!unused[c]) changed = true;
    }
  }
  return unused;
}

void structuralClasses(const Model& m, FaultList& list) {
  std::vector<int> order = netsByLevelDown(m);
  std::vector<char> unusedSpare = unusedSpares(m);
  std::vector<char> observe(m.nets.size(), 0), macro(m.nets.size(), 0);
  std::vector<char> flopObserve(m.flops.size(), 0), flopMacro(m.flops.size(), 0);
  for (size_t f = 0; f < m.flops.size(); f++) flopObserve[f] = m.flops[f].scan;

  auto pinReach = [&](int cell, int pin, bool toMacro) -> bool {
    const CellType& t = m.typeOf(cell);
    const Cell& c = m.cells[cell];
    if (t.kind == K_MACRO) return toMacro;
    if (t.kind == K_NOFUNC) return false;
    if (t.kind == K_FF) {
      if (m.flops[c.flop].scan) return !toMacro;
      return toMacro ? flopMacro[c.flop] : flopObserve[c.flop];
    }
    if (c.node < 0) return false;
    (void)pin;
    return toMacro ? macro[m.nodes[c.node].out] : observe[m.nodes[c.node].out];
  };
  for (int round = 0;; round++) {
    if (round > 64) fail("observability analysis does not converge");
    for (int n : order) {
      bool o = m.nets[n].outputPort >= 0, a = false;
      for (auto [c, p] : m.nets[n].sinks) {
        o = o || pinReach(c, p, false);
        a = a || pinReach(c, p, true);
      }
      observe[n] = o;
      macro[n] = a;
    }
    bool changed = false;
    for (size_t f = 0; f < m.flops.size(); f++) {
      const Flop& flop = m.flops[f];
      bool o = flop.scan || (flop.q >= 0 && observe[flop.q]) || (flop.qn >= 0 && observe[flop.qn]);
      bool a = (flop.q >= 0 && macro[flop.q]) || (flop.qn >= 0 && macro[flop.qn]);
      if (o != (bool)flopObserve[f] || a != (bool)flopMacro[f]) {
        flopObserve[f] = o;
        flopMacro[f] = a;
        changed = true;
      }
    }
    if (!changed) break;
  }

  // values held by tie cells alone, and nets fed only by macro outputs and ties
  std::vector<V> tie(m.nets.size(), V());
  std::vector<char> macroOnly(m.nets.size(), 0);
  for (size_t n = 0; n < m.nets.size(); n++) macroOnly[n] = m.nets[n].macroOut;
  V in[16];
  for (const Node& node : m.nodes) {
    bool only = node.inCount > 0, any = false;
    for (int k = 0; k < node.inCount; k++) {
      int net = m.nodeIn[node.inStart + k];
      in[k] = tie[net];
      bool tied = vlane(tie[net], 0) != 2;
      if (!macroOnly[net] && !tied) only = false;
      if (macroOnly[net]) any = true;
    }
    const CellType& t = m.typeOf(node.cell);
    if (node.kind == K_LATCH) {
      V q = t.data.eval(in + 1);
      tie[node.out] = t.hasClear ? vmux(t.clear.eval(in + 1 + t.dataPins.size()), V{0, ALL}, q) : q;
      if (vlane(in[0], 0) != (t.enableLow ? 0 : 1)) tie[node.out] = V();
    } else if (node.kind == K_CG) {
      V pair[2] = {in[0], t.data.eval(in + 1)};
      tie[node.out] = t.gclk.eval(pair);
    } else {
      tie[node.out] = node.f->eval(in);
    }
    macroOnly[node.out] = only && any;
  }

  for (int r : list.reps) {
    Fault& f = list.faults[r];
    const CellType& t = m.typeOf(f.cell);
    int net = m.cells[f.cell].net[f.pin];
    bool output = t.pins[f.pin].direction == LibPin::OUT;
    bool o, a;
    if (output) {
      o = net >= 0 && observe[net];
      a = net >= 0 && macro[net];
    } else {
      o = pinReach(f.cell, f.pin, false);
      a = pinReach(f.cell, f.pin, true);
    }
    int held = net >= 0 ? vlane(tie[net], 0) : 2;
    if (unusedSpare[f.cell]) {
      f.cls = F_UD_SPARE;
      f.how = "pin of an unused spare cell";
    } else if (!o && !a) {
      f.cls = F_UD_UNUSED;
      f.how = "no path to an observation point";
    } else if (held == f.value) {
      f.cls = F_UD_TIED;
      f.how = "held by a tie cell";
    } else if (!o) {
      f.cls = F_ND_SRAM;
      f.sramInput = true;
      f.how = "observed only at macro inputs";
    } else if (net >= 0 && macroOnly[net] && held == 2) {
      f.cls = F_ND_SRAM;
      f.how = "value comes only from macro outputs";
    }
  }
}

}  // namespace atpg
