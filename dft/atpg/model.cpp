// ====================================================================
// model.cpp  Cell types, connectivity, levels and scan structure
// ====================================================================

#include "model.h"

#include <algorithm>
#include <fstream>
#include <functional>
#include <regex>
#include <set>
#include <sstream>

namespace atpg {

namespace {

// --------------------------------------------------------------------
// Cell types from Liberty
// --------------------------------------------------------------------

// function over the input pins it depends on
Func compileOver(const std::string& text, const CellType& t, std::vector<int>& pins, const std::string& where) {
  std::vector<std::string> names;
  std::vector<int> all;
  for (size_t i = 0; i < t.pins.size(); i++) {
    if (t.pins[i].direction != LibPin::IN) continue;
    if (text.find(t.pins[i].name) == std::string::npos) continue;
    names.push_back(t.pins[i].name);
    all.push_back((int)i);
  }
  Func f = parseFunction(text, names);
  std::vector<std::string> kept;
  pins.clear();
  for (size_t i = 0; i < names.size(); i++) {
    if (!f.depends((int)i)) continue;
    kept.push_back(names[i]);
    pins.push_back(all[i]);
  }
  if (kept.size() != names.size()) f = parseFunction(text, kept);
  (void)where;
  return f;
}

int singlePin(const std::string& text, const CellType& t, bool& inverted, const std::string& where) {
  std::vector<int> pins;
  Func f = compileOver(text, t, pins, where);
  if (pins.size() != 1 || (f.shape != Func::BUF && f.shape != Func::INV))
    fail(where + ": \"" + text + "\" is not a single pin");
  inverted = f.shape == Func::INV;
  return pins[0];
}

CellType makeType(const LibCell& lib) {
  CellType t;
  t.name = lib.name;
  for (const LibPin& pin : lib.pins)
    if (pin.direction != LibPin::INTERNAL) t.pins.push_back(pin);
  for (size_t i = 0; i < t.pins.size(); i++) t.pinIndex[t.pins[i].name] = (int)i;
  std::string where = lib.file + ": cell " + lib.name;
  t.faultPin.assign(t.pins.size(), 1);

  std::vector<int> outputs;
  for (size_t i = 0; i < t.pins.size(); i++) {
    if (t.pins[i].direction == LibPin::OUT) outputs.push_back((int)i);
    if (t.pins[i].direction == LibPin::INOUT && !lib.macro) fail(where + " has an inout pin");
  }

  if (lib.macro) {
    t.kind = K_MACRO;
    return t;
  }

  if (!lib.sequential.empty()) {
    if (lib.sequential.size() != 1) fail(where + " has more than one ff/latch group");
    const LibSequential& s = lib.sequential[0];
    for (int o : outputs) {
      const std::string& f = t.pins[o].function;
      if (f == s.state) t.q = o;
      else if (f == s.stateInverted) t.qn = o;
      else fail(where + ": output " + t.pins[o].name + " is not the state or its inverse");
    }
    if (t.q < 0 && t.qn < 0) fail(where + " has no state output");
    if (!s.clear.empty()) {
      t.clear = compileOver(s.clear, t, t.clearPins, where);
      t.hasClear = true;
    }
    if (!s.preset.empty()) {
      t.preset = compileOver(s.preset, t, t.presetPins, where);
      t.hasPreset = true;
      if (t.hasClear) fail(where + " has both clear and preset, which the model does not take");
    }
    if (s.kind == "ff") {
      t.kind = K_FF;
      if (s.clockedOn.empty() || s.nextState.empty()) fail(where + ": ff without clocked_on or next_state");
      bool inverted = false;
      t.clock = singlePin(s.clockedOn, t, inverted, where);
      t.clockFalling = inverted;
      t.next = compileOver(s.nextState, t, t.nextPins, where);
      // scan roles: next = select ? a : b
      if (t.nextPins.size() == 3) {
        for (int sel = 0; sel < 3; sel++) {
          int a = -1, b = -1;
          for (int other = 0; other < 3; other++) {
            if (other == sel) continue;
            bool follows1 = true, follows0 = true;
            for (unsigned m = 0; m < 8; m++) {
              bool selected = (m >> sel) & 1;
              bool input = (m >> other) & 1;
              if (selected && t.next.value(m) != input) follows1 = false;
              if (!selected && t.next.value(m) != input) follows0 = false;
            }
            if (follows1) a = other;
            if (follows0) b = other;
          }
          if (a >= 0 && b >= 0 && a != b) {
            t.sce = t.nextPins[sel];
            t.scd = t.nextPins[a];
            t.d = t.nextPins[b];
          }
        }
        if (t.sce < 0) fail(where + ": next_state of three pins is not a scan multiplexer");
      } else if (t.nextPins.size() == 1 && t.next.shape == Func::BUF) {
        t.d = t.nextPins[0];
      } else {
        fail(where + ": next_state \"" + s.nextState + "\" is neither D nor a scan multiplexer");
      }
    } else {
      t.kind = K_LATCH;
      if (s.enable.empty() || s.dataIn.empty()) fail(where + ": latch without enable or data_in");
      bool inverted = false;
      t.enable = singlePin(s.enable, t, inverted, where);
      t.enableLow = inverted;
      t.data = compileOver(s.dataIn, t, t.dataPins, where);
      if (t.qn >= 0) fail(where + ": latch inverted output is not modeled");
      t.out = t.q;
    }
    return t;
  }

  if (lib.hasStateTable) {
    t.kind = K_CG;
    const LibStateTable& st = lib.stateTable;
    int width = (int)st.inputs.size();
    int clockColumn = -1;
    for (int c = 0; c < width && clockColumn < 0; c++) {
      bool holdsHigh = true, passesLow = true;
      for (const auto& row : st.rows) {
        const std::string& next = row[width + 1];
        if (row[c] == "H" && next != "N") holdsHigh = false;
        if (row[c] == "L" && next == "N") passesLow = false;
        if (row[c] == "-") holdsHigh = passesLow = false;
      }
      if (holdsHigh && passesLow) clockColumn = c;
    }
    if (clockColumn < 0) fail(where + ": statetable is not a latch that is open while one input is low");
    if (outputs.size() != 1) fail(where + ": clock gate with other than one output");
    t.out = outputs[0];
    auto pinOf = [&](const std::string& name) {
      auto it = t.pinIndex.find(name);
      if (it == t.pinIndex.end() || t.pins[it->second].direction != LibPin::IN)
        fail(where + ": statetable input " + name + " is not an input pin");
      return it->second;
    };
    t.clock = pinOf(st.inputs[clockColumn]);
    t.openLevel = 0;
    std::vector<int> columns;
    for (int c = 0; c < width; c++)
      if (c != clockColumn) {
        columns.push_back(c);
        t.dataPins.push_back(pinOf(st.inputs[c]));
      }
    Func f;
    f.inputs = (int)columns.size();
    for (unsigned m = 0; m < (1u << f.inputs); m++) {
      int value = -1;
      for (const auto& row : st.rows) {
        if (row[clockColumn] != "L") continue;
        bool fits = true;
        for (size_t k = 0; k < columns.size(); k++) {
          const std::string& entry = row[columns[k]];
          bool bit = (m >> k) & 1;
          if (entry == "-") continue;
          if ((entry == "H") != bit) fits = false;
        }
        if (!fits) continue;
        int v = row[width + 1] == "H" ? 1 : row[width + 1] == "L" ? 0 : -2;
        if (v < 0 || (value >= 0 && value != v)) fail(where + ": statetable does not give one data function");
        value = v;
      }
      if (value < 0) fail(where + ": statetable does not cover every input");
      if (value) f.table[m >> 6] |= 1ull << (m & 63);
    }
    f.build();
    t.data = f;
    const std::string& sf = t.pins[t.out].stateFunction;
    if (sf.empty()) fail(where + ": clock gate output has no state_function");
    t.gclk = parseFunction(sf, {st.inputs[clockColumn], st.internal});
    return t;
  }

  // combinational, ties, pads
  std::vector<int> functional;
  for (int o : outputs)
    if (!t.pins[o].function.empty()) functional.push_back(o);
  if (functional.empty()) {
    if (!outputs.empty()) fail(where + ": output without a function");
    t.kind = K_NOFUNC;
    t.faultPin.assign(t.pins.size(), 0);
    return t;
  }
  if (functional.size() != 1 || outputs.size() != 1) fail(where + ": more than one output");
  t.out = functional[0];
  t.func = compileOver(t.pins[t.out].function, t, t.ins, where);
  if (lib.padCell) {
    t.kind = K_PAD;
    for (size_t i = 0; i < t.pins.size(); i++)
      if (t.pins[i].pad) t.faultPin[i] = 0;
  } else if (t.ins.empty()) {
    t.kind = K_TIE;
  } else {
    t.kind = K_COMB;
  }
  return t;
}

// ANSI header of the top module, for the vector order
std::vector<std::string> readPortOrder(const std::string& path, const std::string& top) {
  std::ifstream in(path);
  if (!in) fail("missing port order file " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  std::string text = buffer.str();
  text = std::regex_replace(text, std::regex("//[^\n]*"), " ");
  std::smatch match;
  std::regex header("module\\s+" + top + "\\s*(#\\s*\\([^;]*?\\))?\\s*\\(([^;]*?)\\)\\s*;");
  if (!std::regex_search(text, match, header)) fail(path + ": no header of module " + top);
  std::string list = match[2];
  std::vector<std::string> order;
  std::regex item("\\s*(?:(input|output|inout)\\s+)?(?:(logic|wire|reg)\\s*)?"
                  "(\\[\\s*(\\d+)\\s*:\\s*(\\d+)\\s*\\])?\\s*([A-Za-z_][A-Za-z0-9_]*)\\s*");
  std::stringstream parts(list);
  std::string part;
  std::string high, low;
  while (std::getline(parts, part, ',')) {
    std::smatch m;
    if (!std::regex_match(part, m, item)) fail(path + ": port declaration does not parse: " + part);
    if (m[1].matched) {
      high = m[3].matched ? m[4].str() : "";
      low = m[3].matched ? m[5].str() : "";
    }
    std::string name = m[6];
    if (high.empty()) {
      order.push_back(name);
    } else {
      for (const std::string& b : expandBits(name + "[" + high + ":" + low + "]")) order.push_back(b);
    }
  }
  return order;
}

}  // namespace

// --------------------------------------------------------------------
// Model
// --------------------------------------------------------------------

void buildModel(Model& m, const ModelOptions& options, const Procedure& procedure, const ChainFile& chains) {
  std::map<std::string, LibCell> library;
  for (const std::string& path : options.liberty) readLiberty(path, false, library);
  for (const std::string& path : options.macroLiberty) readLiberty(path, true, library);
  log("ATPG liberty cells %zu from %zu files", library.size(),
      options.liberty.size() + options.macroLiberty.size());

  Netlist netlist = readNetlist(options.netlist);
  m.top = netlist.module;
  log("ATPG netlist %s instances %zu ports %zu wires %zu", m.top.c_str(), netlist.instances.size(),
      netlist.ports.size(), netlist.wires.size());

  // nets
  auto newNet = [&](const std::string& name) {
    auto it = m.netIndex.find(name);
    if (it != m.netIndex.end()) return it->second;
    int id = (int)m.nets.size();
    m.nets.push_back(Net());
    m.nets.back().name = name;
    m.netIndex[name] = id;
    return id;
  };
  for (const NetlistPort& p : netlist.ports) {
    int net = newNet(p.name);
    Port port;
    port.name = p.name;
    port.direction = p.direction;
    port.net = net;
    if (p.direction == 2) fail("inout port " + p.name + " is not modeled");
    if (p.direction == 0) {
      if (m.nets[net].inputPort >= 0) fail("port " + p.name + " twice");
      m.nets[net].inputPort = (int)m.ports.size();
    } else {
      m.nets[net].outputPort = (int)m.ports.size();
      port.role = Port::OUTPUT;
    }
    m.ports.push_back(port);
  }
  for (const std::string& w : netlist.wires) newNet(w);

  // cells
  std::map<std::string, int> typeIndex;
  for (const NetlistInstance& inst : netlist.instances) {
    auto ti = typeIndex.find(inst.type);
    int type;
    if (ti == typeIndex.end()) {
      auto lib = library.find(inst.type);
      if (lib == library.end()) fail(strf("%s:%d: unknown cell %s", options.netlist.c_str(), inst.line, inst.type.c_str()));
      type = (int)m.types.size();
      m.types.push_back(makeType(lib->second));
      typeIndex[inst.type] = type;
    } else {
      type = ti->second;
    }
    const CellType& t = m.types[type];
    Cell cell;
    cell.name = inst.name;
    cell.type = type;
    cell.line = inst.line;
    cell.net.assign(t.pins.size(), -1);
    int id = (int)m.cells.size();
    if (m.cellIndex.count(inst.name)) fail("instance " + inst.name + " twice");
    m.cellIndex[inst.name] = id;
    for (const auto& connection : inst.connections) {
      std::vector<int> pins;
      auto pi = t.pinIndex.find(connection.first);
      if (pi != t.pinIndex.end()) {
        pins.push_back(pi->second);
      } else {
        std::string prefix = connection.first + "[";
        for (size_t i = 0; i < t.pins.size(); i++)
          if (t.pins[i].name.compare(0, prefix.size(), prefix) == 0) pins.push_back((int)i);
        if (pins.empty())
          fail(strf("%s:%d: cell %s has no pin %s", options.netlist.c_str(), inst.line, t.name.c_str(),
                    connection.first.c_str()));
      }
      if (connection.second.empty()) continue;
      if (connection.second.size() != pins.size())
        fail(strf("%s:%d: pin %s of %s has %zu bits, the connection %zu", options.netlist.c_str(), inst.line,
                  connection.first.c_str(), inst.name.c_str(), pins.size(), connection.second.size()));
      for (size_t b = 0; b < pins.size(); b++) {
        const std::string& netName = connection.second[b];
        if (netName == "1'b0" || netName == "1'b1")
          fail(strf("%s:%d: constant on pin %s of %s is not modeled", options.netlist.c_str(), inst.line,
                    connection.first.c_str(), inst.name.c_str()));
        auto ni = m.netIndex.find(netName);
        if (ni == m.netIndex.end())
          fail(strf("%s:%d: net %s is not declared", options.netlist.c_str(), inst.line, netName.c_str()));
        if (cell.net[pins[b]] >= 0) fail(strf("%s:%d: pin connected twice", options.netlist.c_str(), inst.line));
        cell.net[pins[b]] = ni->second;
      }
    }
    cell.pinBase = m.pinCount;
    m.pinCount += (int)t.pins.size();
    m.cells.push_back(cell);
  }

  // drivers and sinks
  for (size_t c = 0; c < m.cells.size(); c++) {
    const Cell& cell = m.cells[c];
    const CellType& t = m.types[cell.type];
    for (size_t p = 0; p < t.pins.size(); p++) {
      int net = cell.net[p];
      if (t.pins[p].direction == LibPin::IN) {
        if (net < 0) {
          if (t.kind == K_NOFUNC) continue;
          fail(strf("%s:%d: input %s of %s is open", options.netlist.c_str(), cell.line, t.pins[p].name.c_str(),
                    cell.name.c_str()));
        }
        m.nets[net].sinks.push_back({(int)c, (int)p});
      } else if (t.pins[p].direction == LibPin::OUT) {
        if (net < 0) continue;
        Net& n = m.nets[net];
        if (n.driverCell >= 0 || n.inputPort >= 0) fail("net " + n.name + " has more than one driver");
        n.driverCell = (int)c;
        n.driverPin = (int)p;
        if (t.kind == K_MACRO) n.macroOut = true;
      } else {
        fail("inout pin " + t.pins[p].name + " of " + cell.name + " is not modeled");
      }
    }
  }
  for (const Net& n : m.nets) {
    bool driven = n.driverCell >= 0 || n.inputPort >= 0;
    bool used = n.outputPort >= 0;
    for (auto [c, p] : n.sinks)
      if (m.typeOf(c).kind != K_NOFUNC) used = true;
    if (used && !driven) fail("net " + n.name + " has no driver");
  }

  // nodes, flops, macros
  for (size_t c = 0; c < m.cells.size(); c++) {
    Cell& cell = m.cells[c];
    const CellType& t = m.types[cell.type];
    auto netOf = [&](int pin) {
      int net = cell.net[pin];
      if (net < 0) fail("pin " + t.pins[pin].name + " of " + cell.name + " is open");
      return net;
    };
    if (t.kind == K_COMB || t.kind == K_TIE || t.kind == K_PAD || t.kind == K_LATCH || t.kind == K_CG) {
      if (cell.net[t.out] < 0) continue;  // output open, nothing to evaluate
      Node node;
      node.cell = (int)c;
      node.kind = t.kind;
      node.out = cell.net[t.out];
      node.inStart = (int)m.nodeIn.size();
      std::vector<int> pins;
      if (t.kind == K_LATCH) {
        pins.push_back(t.enable);
        pins.insert(pins.end(), t.dataPins.begin(), t.dataPins.end());
        pins.insert(pins.end(), t.clearPins.begin(), t.clearPins.end());
        node.f = &t.data;
      } else if (t.kind == K_CG) {
        pins.push_back(t.clock);
        pins.insert(pins.end(), t.dataPins.begin(), t.dataPins.end());
        node.f = &t.data;
      } else {
        pins = t.ins;
        node.f = &t.func;
      }
      for (int p : pins) {
        m.nodeIn.push_back(netOf(p));
        m.nodeInPin.push_back(p);
      }
      node.inCount = (int)pins.size();
      node.level = 0;
      cell.node = (int)m.nodes.size();
      m.nets[node.out].node = cell.node;
      m.nodes.push_back(node);
    } else if (t.kind == K_FF) {
      Flop f;
      f.cell = (int)c;
      if (t.q >= 0) f.q = cell.net[t.q];
      if (t.qn >= 0) f.qn = cell.net[t.qn];
      f.clk = netOf(t.clock);
      for (int p : t.nextPins) f.nextIn.push_back(netOf(p));
      for (int p : t.clearPins) f.clearIn.push_back(netOf(p));
      if (t.hasPreset) fail("cell " + cell.name + ": preset flops are not modeled");
      cell.flop = (int)m.flops.size();
      if (f.q >= 0) m.nets[f.q].flop = cell.flop;
      if (f.qn >= 0) m.nets[f.qn].flop = cell.flop;
      m.flops.push_back(f);
    } else if (t.kind == K_MACRO) {
      m.macros.push_back((int)c);
    }
  }
  // every type exists now, so pointers to their functions stay valid
  for (Node& node : m.nodes) {
    const CellType& t = m.typeOf(node.cell);
    node.f = (node.kind == K_LATCH || node.kind == K_CG) ? &t.data : &t.func;
  }

  // levels
  std::vector<int> pending(m.nodes.size());
  std::vector<int> ready;
  std::vector<std::vector<int>> readers(m.nets.size());
  for (size_t i = 0; i < m.nodes.size(); i++) {
    const Node& node = m.nodes[i];
    int count = 0;
    for (int k = 0; k < node.inCount; k++) {
      int net = m.nodeIn[node.inStart + k];
      if (m.nets[net].node >= 0) {
        count++;
        readers[net].push_back((int)i);
      }
    }
    pending[i] = count;
    if (count == 0) ready.push_back((int)i);
  }
  std::vector<int> order;
  for (size_t head = 0; head < ready.size(); head++) {
    int i = ready[head];
    Node& node = m.nodes[i];
    int level = 0;
    for (int k = 0; k < node.inCount; k++) level = std::max(level, m.nets[m.nodeIn[node.inStart + k]].level);
    node.level = level + 1;
    m.nets[node.out].level = node.level;
    m.levels = std::max(m.levels, node.level);
    order.push_back(i);
    for (int r : readers[node.out])
      if (--pending[r] == 0) ready.push_back(r);
  }
  if (order.size() != m.nodes.size()) {
    std::string some;
    int shown = 0;
    for (size_t i = 0; i < m.nodes.size() && shown < 5; i++)
      if (pending[i] > 0) some += " " + m.cells[m.nodes[i].cell].name, shown++;
    fail(strf("combinational loop through %zu cells, e.g.%s", m.nodes.size() - order.size(), some.c_str()));
  }
  // renumber nodes in level order
  std::vector<Node> sorted;
  std::vector<int> sortedIn, sortedPin;
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return m.nodes[a].level < m.nodes[b].level; });
  for (int i : order) {
    Node node = m.nodes[i];
    int start = (int)sortedIn.size();
    for (int k = 0; k < node.inCount; k++) {
      sortedIn.push_back(m.nodeIn[node.inStart + k]);
      sortedPin.push_back(m.nodeInPin[node.inStart + k]);
    }
    node.inStart = start;
    m.cells[node.cell].node = (int)sorted.size();
    m.nets[node.out].node = (int)sorted.size();
    sorted.push_back(node);
  }
  m.nodes = sorted;
  m.nodeIn = sortedIn;
  m.nodeInPin = sortedPin;

  // ports and their roles
  auto portOf = [&](const std::string& name, const char* what) {
    for (size_t i = 0; i < m.ports.size(); i++)
      if (m.ports[i].name == name) {
        if (m.ports[i].direction != 0) fail(std::string(what) + " " + name + " is not an input");
        return (int)i;
      }
    fail(std::string(what) + " " + name + " is not a port of " + m.top);
  };
  for (const std::string& clock : procedure.clocks) {
    int p = portOf(clock, "clock");
    m.ports[p].role = Port::CLOCK;
    m.ports[p].clockIndex = (int)m.clockPorts.size();
    m.clockPorts.push_back(p);
    m.clockNames.push_back(clock);
  }
  m.scanEnablePort = portOf(procedure.scanEnable, "scan enable");
  m.ports[m.scanEnablePort].role = Port::SCAN_ENABLE;
  for (const auto& [name, value] : procedure.holds) {
    int p = portOf(name, "held pin");
    if (m.ports[p].role != Port::FREE) fail("held pin " + name + " has another role");
    m.ports[p].role = Port::HELD;
    m.ports[p].held = value;
  }
  if (!procedure.resetPulse.pin.empty()) {
    int p = portOf(procedure.resetPulse.pin, "reset pulse pin");
    if (m.ports[p].role != Port::FREE) fail("reset pulse pin " + procedure.resetPulse.pin + " has another role");
    m.ports[p].role = Port::HELD;
    m.ports[p].held = 1;
    m.resetPort = p;
  }
  std::vector<std::string> order2;
  if (!options.portOrder.empty()) order2 = readPortOrder(options.portOrder, m.top);
  else
    for (const Port& p : m.ports) order2.push_back(p.name);
  std::set<std::string> seen;
  for (const std::string& name : order2) {
    int index = -1;
    for (size_t i = 0; i < m.ports.size(); i++)
      if (m.ports[i].name == name) index = (int)i;
    if (index < 0) fail("port " + name + " of the port order is not in the netlist");
    seen.insert(name);
    if (m.ports[index].role == Port::FREE) m.freeInputs.push_back(index);
    if (m.ports[index].role == Port::OUTPUT) m.outputs.push_back(index);
  }
  if (seen.size() != m.ports.size()) fail("the port order does not name every port of the netlist");
  if (!procedure.fallClock.empty()) {
    m.fallClock = -1;
    for (size_t k = 0; k < m.clockNames.size(); k++)
      if (m.clockNames[k] == procedure.fallClock) m.fallClock = (int)k;
    if (m.fallClock < 0) fail("fall_inputs clock " + procedure.fallClock + " is not a clock");
    for (const std::string& name : procedure.fallInputs) {
      int p = portOf(name, "fall input");
      if (m.ports[p].role != Port::FREE) fail("fall input " + name + " is not a free input");
      m.fallInputs.push_back(p);
    }
  }

  // chains
  m.chainCount = (int)chains.chains.size();
  m.chainLength = chains.length;
  m.chainFlops.assign(m.chainCount, std::vector<int>(m.chainLength, -1));
  for (int k = 0; k < m.chainCount; k++) {
    const auto& chain = chains.chains[k];
    int in = -1, out = -1;
    for (size_t i = 0; i < m.ports.size(); i++) {
      if (m.ports[i].name == chain.scanIn) in = (int)i;
      if (m.ports[i].name == chain.scanOut) out = (int)i;
    }
    if (in < 0 || m.ports[in].direction != 0 || m.ports[in].role != Port::FREE)
      fail("scan input " + chain.scanIn + " is not a free input");
    if (out < 0 || m.ports[out].direction != 1) fail("scan output " + chain.scanOut + " is not an output");
    m.chainScanIn.push_back(in);
    m.chainScanOut.push_back(out);
    for (const ChainRegister& r : chain.registers) {
      auto ci = m.cellIndex.find(r.instance);
      if (ci == m.cellIndex.end()) fail("chain register " + r.instance + " is not in the netlist");
      int flop = m.cells[ci->second].flop;
      if (flop < 0 || m.typeOf(ci->second).sce < 0) fail("chain register " + r.instance + " is not a scan flop");
      if (m.flops[flop].chain >= 0) fail("register " + r.instance + " is in the chains twice");
      m.flops[flop].scan = true;
      m.flops[flop].chain = k;
      m.flops[flop].position = r.position;
      m.chainFlops[k][r.position - 1] = flop;
    }
  }
  // registers with a fixed load: the chain register whose instance is the
  // name, or the name followed by the '$' suffix that synthesis adds
  m.loadFixed.assign(m.flops.size(), -1);
  for (const auto& [name, value] : procedure.loadValues) {
    int found = -1;
    for (const auto& chain : chains.chains)
      for (const ChainRegister& r : chain.registers) {
        const std::string& inst = r.instance;
        bool match = inst == name || (inst.size() > name.size() && inst.compare(0, name.size(), name) == 0 &&
                                      inst[name.size()] == '$');
        if (!match) continue;
        if (found >= 0) fail("load_value register " + name + " matches two chain registers");
        found = m.cells[m.cellIndex.at(inst)].flop;
      }
    if (found < 0) fail("load_value register " + name + " is no register of the chains");
    m.loadFixed[found] = (int8_t)value;
    m.loadValueFlops.push_back(found);
  }
  for (Flop& f : m.flops) {
    if (m.typeOf(f.cell).sce >= 0 && !f.scan) fail("scan flop " + m.cells[f.cell].name + " is in no chain");
    if (f.scan) continue;
    const std::string& name = m.cells[f.cell].name;
    if (name.find("scan_mode") != std::string::npos) f.group = "SCAN_MODE";
    else if (name.find("bist") != std::string::npos) f.group = "BIST";
    else f.group = "TEST_PORT";
  }

  // trace back through buffers: net and whether inverted
  auto traceBuffers = [&](int net, bool& inverted) {
    inverted = false;
    for (;;) {
      const Net& n = m.nets[net];
      if (n.node < 0) return net;
      const Node& node = m.nodes[n.node];
      if (node.kind == K_CG || node.kind == K_LATCH || node.inCount != 1) return net;
      if (node.f->shape == Func::INV) inverted = !inverted;
      else if (node.f->shape != Func::BUF) return net;
      net = m.nodeIn[node.inStart];
    }
  };
  // clock source of a pin: port, parity, passes a clock gate
  auto traceClock = [&](int net, int& port, bool& inverted, bool& plain) {
    inverted = false;
    plain = true;
    for (;;) {
      const Net& n = m.nets[net];
      if (n.inputPort >= 0) {
        port = n.inputPort;
        return;
      }
      if (n.node < 0) {
        port = -1;
        return;
      }
      const Node& node = m.nodes[n.node];
      if (node.kind == K_CG) {
        net = m.nodeIn[node.inStart];
        continue;
      }
      if (node.kind == K_LATCH || node.inCount != 1 ||
          (node.f->shape != Func::INV && node.f->shape != Func::BUF)) {
        plain = false;
        port = -1;
        return;
      }
      if (node.f->shape == Func::INV) inverted = !inverted;
      net = m.nodeIn[node.inStart];
    }
  };

  // chain connections against the chain file
  std::map<std::string, int> lockupAfter;  // "k:pos" -> latch cell
  for (int k = 0; k < m.chainCount; k++)
    for (const ChainLockup& l : chains.chains[k].lockupList) {
      auto ci = m.cellIndex.find(l.instance);
      if (ci == m.cellIndex.end() || m.typeOf(ci->second).kind != K_LATCH)
        fail("lockup " + l.instance + " is not a latch of the netlist");
      lockupAfter[strf("%d:%d", k, l.position)] = ci->second;
      m.lockups.push_back(ci->second);
      const CellType& t = m.typeOf(ci->second);
      int port;
      bool inverted, plain;
      traceClock(m.cells[ci->second].net[t.enable], port, inverted, plain);
      bool openLow = t.enableLow != inverted;
      if (port < 0 || m.ports[port].name != l.clock || (l.level == "low") != openLow)
        fail("lockup " + l.instance + " is not open at " + l.clock + " " + l.level + " in the netlist");
    }
  for (int k = 0; k < m.chainCount; k++) {
    for (int pos = 1; pos <= m.chainLength; pos++) {
      const Flop& f = m.flops[m.chainFlops[k][pos - 1]];
      const CellType& t = m.typeOf(f.cell);
      const ChainRegister& r = chains.chains[k].registers[pos - 1];
      bool inverted;
      int source = traceBuffers(m.cells[f.cell].net[t.scd], inverted);
      int expected;
      if (pos == 1) {
        expected = m.ports[m.chainScanIn[k]].net;
        const Net& n = m.nets[source];
        if (n.node >= 0 && m.nodes[n.node].kind == K_PAD) source = traceBuffers(m.nodeIn[m.nodes[n.node].inStart], inverted);
      } else {
        expected = m.flops[m.chainFlops[k][pos - 2]].q;
        auto lockup = lockupAfter.find(strf("%d:%d", k, pos - 1));
        if (lockup != lockupAfter.end()) {
          const CellType& lt = m.typeOf(lockup->second);
          if (source != m.cells[lockup->second].net[lt.out])
            fail(strf("chain %d position %d: SCD of %s is not fed by lockup %s", k, pos, r.instance.c_str(),
                      m.cells[lockup->second].name.c_str()));
          if (lt.dataPins.size() != 1) fail("lockup " + m.cells[lockup->second].name + " has no single data pin");
          bool inv2;
          source = traceBuffers(m.cells[lockup->second].net[lt.dataPins[0]], inv2);
          inverted = inverted != inv2;
        }
      }
      if (source != expected || inverted)
        fail(strf("chain %d position %d: SCD of %s is fed by %s, not by %s", k, pos, r.instance.c_str(),
                  m.nets[source].name.c_str(), m.nets[expected].name.c_str()));
      int port;
      bool clockInverted, plain;
      traceClock(f.clk, port, clockInverted, plain);
      bool falling = clockInverted != t.clockFalling;
      if (port < 0 || m.ports[port].name != r.clock || (r.edge == "fall") != falling)
        fail(strf("chain %d position %d: %s is not clocked by %s %s in the netlist", k, pos, r.instance.c_str(),
                  r.clock.c_str(), r.edge.c_str()));
    }
    // scan out: port pad fed by the last register
    int outNet = m.ports[m.chainScanOut[k]].net;
    bool inverted;
    int source = traceBuffers(outNet, inverted);
    const Net& n = m.nets[source];
    if (n.node >= 0 && m.nodes[n.node].kind == K_PAD) source = traceBuffers(m.nodeIn[m.nodes[n.node].inStart], inverted);
    int last = m.chainFlops[k][m.chainLength - 1];
    if (source != m.flops[last].q || inverted)
      fail(strf("chain %d: scan output %s is not fed by %s", k, chains.chains[k].scanOut.c_str(),
                m.cells[m.flops[last].cell].name.c_str()));
  }
  int latches = 0;
  for (const Node& node : m.nodes)
    if (node.kind == K_LATCH) latches++;
  if (latches != (int)m.lockups.size())
    fail(strf("the netlist has %d latches, the chain file %zu lockups", latches, m.lockups.size()));

  // capture frame structure
  m.clockFanout.assign(m.nets.size(), 0);
  std::vector<std::vector<int>> netReaders(m.nets.size());
  for (size_t i = 0; i < m.nodes.size(); i++)
    for (int k = 0; k < m.nodes[i].inCount; k++) netReaders[m.nodeIn[m.nodes[i].inStart + k]].push_back((int)i);
  for (int p : m.clockPorts) m.clockFanout[m.ports[p].net] = 1;
  for (size_t i = 0; i < m.nodes.size(); i++) {
    const Node& node = m.nodes[i];
    for (int k = 0; k < node.inCount; k++)
      if (m.clockFanout[m.nodeIn[node.inStart + k]]) m.clockFanout[node.out] = 1;
  }
  m.fallFlop.assign(m.flops.size(), 0);
  m.fallNet.assign(m.nets.size(), 0);
  std::vector<int> stack;
  int fallCount = 0;
  for (size_t i = 0; i < m.flops.size(); i++) {
    const Flop& f = m.flops[i];
    if (!m.clockFanout[f.clk]) continue;
    int port;
    bool inverted, plain;
    traceClock(f.clk, port, inverted, plain);
    bool activeAtFall = (inverted != m.typeOf(f.cell).clockFalling) || !plain || port < 0;
    if (!activeAtFall) continue;
    m.fallFlop[i] = 1;
    fallCount++;
    stack.push_back(f.clk);
    for (int n : f.nextIn) stack.push_back(n);
    for (int n : f.clearIn) stack.push_back(n);
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (m.fallNet[net]) continue;
    m.fallNet[net] = 1;
    int node = m.nets[net].node;
    if (node < 0) continue;
    for (int k = 0; k < m.nodes[node].inCount; k++) stack.push_back(m.nodeIn[m.nodes[node].inStart + k]);
  }
  int clockNets = 0, fallNets = 0;
  for (size_t i = 0; i < m.nodes.size(); i++) {
    if (m.fallNet[m.nodes[i].out]) m.fallNodes.push_back((int)i);
    if (m.clockFanout[m.nodes[i].out]) m.clockNodes.push_back((int)i);
  }
  for (size_t n = 0; n < m.nets.size(); n++) {
    clockNets += m.clockFanout[n];
    fallNets += m.fallNet[n];
  }

  int scan = 0;
  for (const Flop& f : m.flops) scan += f.scan;
  int counts[8] = {0};
  for (const Cell& c : m.cells) counts[m.types[c.type].kind]++;
  log("ATPG model cells %zu nets %zu nodes %zu levels %d flops %zu scan %d latches %d clock_gates %d macros %zu "
      "ties %d pads %d no_function %d",
      m.cells.size(), m.nets.size(), m.nodes.size(), m.levels, m.flops.size(), scan, counts[K_LATCH], counts[K_CG],
      m.macros.size(), counts[K_TIE], counts[K_PAD], counts[K_NOFUNC]);
  log("ATPG chains %d length %d lockups %zu checked against the netlist", m.chainCount, m.chainLength,
      m.lockups.size());
  log("ATPG capture model clock nets %d fall flops %d fall cone nets %d free inputs %zu outputs %zu", clockNets,
      fallCount, fallNets, m.freeInputs.size(), m.outputs.size());
}

}  // namespace atpg
