// ====================================================================
// model.h  Gate-level model of the design under test
// ====================================================================

#pragma once

#include "common.h"
#include "liberty.h"
#include "netlist.h"
#include "procedure.h"

namespace atpg {

enum Kind : uint8_t { K_COMB, K_TIE, K_PAD, K_FF, K_LATCH, K_CG, K_MACRO, K_NOFUNC };

struct CellType {
  std::string name;
  Kind kind = K_COMB;
  std::vector<LibPin> pins;
  std::map<std::string, int> pinIndex;
  std::vector<char> faultPin;

  // combinational, tie, pad: out = func(ins)
  int out = -1;
  std::vector<int> ins;
  Func func;

  // flop
  int q = -1, qn = -1, clock = -1;
  bool clockFalling = false;
  std::vector<int> nextPins, clearPins, presetPins;
  Func next, clear, preset;
  bool hasClear = false, hasPreset = false;
  int sce = -1, scd = -1, d = -1;

  // latch: Q = enable ? data : Q; clock gate: L = clock at openLevel ? data : L, out = gclk(clock, L)
  int enable = -1;
  bool enableLow = false;
  std::vector<int> dataPins;
  Func data;
  int openLevel = 0;
  Func gclk;
};

struct Cell {
  std::string name;
  int type = -1;
  int line = 0;
  std::vector<int> net;  // per type pin, -1 when open
  int node = -1, flop = -1, pinBase = 0;
};

struct Net {
  std::string name;
  int driverCell = -1, driverPin = -1;
  int inputPort = -1, outputPort = -1;
  std::vector<std::pair<int, int>> sinks;  // cell, pin
  int node = -1;  // driving node
  int flop = -1;  // driving flop
  int level = 0;
  bool macroOut = false;
};

// a cell evaluated in every frame, in level order
struct Node {
  int cell;
  Kind kind;
  int out;
  int level;
  int inStart, inCount;
  const Func* f;
};

struct Flop {
  int cell;
  int q = -1, qn = -1;
  int clk = -1;
  std::vector<int> nextIn, clearIn;
  bool scan = false;
  int chain = -1, position = -1;
  std::string group;  // relaxation group of a register outside the chains
};

struct Port {
  std::string name;
  int direction;
  int net;
  enum Role { FREE, CLOCK, SCAN_ENABLE, HELD, OUTPUT } role = FREE;
  int held = 0;
  int clockIndex = -1;
};

struct Model {
  std::string top;
  std::vector<CellType> types;
  std::vector<Cell> cells;
  std::vector<Net> nets;
  std::unordered_map<std::string, int> netIndex, cellIndex;
  std::vector<Node> nodes;
  std::vector<int> nodeIn, nodeInPin;
  std::vector<Flop> flops;
  std::vector<Port> ports;
  std::vector<int> macros;
  int levels = 0;
  int pinCount = 0;

  // roles from the procedure
  std::vector<int> clockPorts;  // port index per procedure clock
  std::vector<std::string> clockNames;
  int scanEnablePort = -1;
  int resetPort = -1;  // pin of the reset_pulse record, held at 1 but in reset patterns
  std::vector<int> freeInputs, outputs, fallInputs;  // port indices in vector order
  int fallClock = -1;

  // chains
  int chainCount = 0, chainLength = 0;
  std::vector<std::vector<int>> chainFlops;  // flop per position - 1
  std::vector<int> chainScanIn, chainScanOut;  // port index
  std::vector<int> lockups;  // latch cells
  std::vector<int8_t> loadFixed;    // per flop: the procedure's load value, -1 when free
  std::vector<int> loadValueFlops;  // flops of the load_value records, in their order

  // structure for the capture frames
  std::vector<char> clockFanout;  // net reached by a clock pin
  std::vector<char> fallFlop;     // flop that can see an active edge when the capture clock falls
  std::vector<char> fallNet;      // net needed after the capture clock's rise
  std::vector<int> fallNodes;     // nodes of fallNet in level order
  std::vector<int> clockNodes;    // nodes of clockFanout in level order

  const CellType& typeOf(int cell) const { return types[cells[cell].type]; }
  int pinId(int cell, int pin) const { return cells[cell].pinBase + pin; }
  std::string pinName(int cell, int pin) const { return cells[cell].name + "/" + typeOf(cell).pins[pin].name; }
};

struct ModelOptions {
  std::vector<std::string> liberty, macroLiberty;
  std::string netlist, chains, procedure, portOrder;
};

void buildModel(Model& m, const ModelOptions& options, const Procedure& procedure, const ChainFile& chains);

}  // namespace atpg
