// ====================================================================
// liberty.h  Cell functions read from Liberty files
// ====================================================================

#pragma once

#include "common.h"

namespace atpg {

struct LibPin {
  std::string name;
  enum Direction { IN, OUT, INOUT, INTERNAL } direction = IN;
  std::string function;
  std::string stateFunction;
  bool pad = false;
};

struct LibSequential {
  std::string kind;  // ff, latch
  std::string state, stateInverted;
  std::string clockedOn, nextState, enable, dataIn, clear, preset;
};

struct LibStateTable {
  std::vector<std::string> inputs;
  std::string internal;
  std::vector<std::vector<std::string>> rows;  // inputs, present state, next state
};

struct LibCell {
  std::string name;
  std::string file;
  bool macro = false;
  std::vector<LibPin> pins;  // bus bits expanded as NAME[i]
  std::vector<LibSequential> sequential;
  bool hasStateTable = false;
  LibStateTable stateTable;
  std::string clockGating;
  bool padCell = false;
};

// macro files give pin directions only
void readLiberty(const std::string& path, bool macro, std::map<std::string, LibCell>& cells);

}  // namespace atpg
