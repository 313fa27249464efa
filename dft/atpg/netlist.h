// ====================================================================
// netlist.h  Flat structural Verilog netlist
// ====================================================================

#pragma once

#include "common.h"

namespace atpg {

struct NetlistPort {
  std::string name;  // bit name, az[3]
  int direction;     // 0 input, 1 output, 2 inout
};

struct NetlistInstance {
  std::string type, name;
  int line = 0;
  // pin name and its bits, most significant first; a constant is "1'b0" / "1'b1"
  std::vector<std::pair<std::string, std::vector<std::string>>> connections;
};

struct Netlist {
  std::string module;
  std::vector<NetlistPort> ports;  // bits in header order, buses most significant first
  std::vector<NetlistInstance> instances;
  std::vector<std::string> wires;
};

Netlist readNetlist(const std::string& path);

}  // namespace atpg
