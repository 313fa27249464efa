// ====================================================================
// faults.h  Stuck-at fault list, collapsing and classes
// ====================================================================

#pragma once

#include "sim.h"

namespace atpg {

enum FaultClass : uint8_t {
  F_OPEN,  // not yet classified
  F_DT,
  F_DC,
  F_UD_UNUSED,
  F_UD_TIED,
  F_UD_REDUNDANT,
  F_UD_SPARE,
  F_AU_RESET,
  F_AU_SCAN_MODE,
  F_AU_BIST,
  F_AU_SHIFT_WR,
  F_AU_TEST_PORT,
  F_AU_LOAD_VALUE,
  F_AU_OTHER,
  F_ND_SRAM,
  F_ND_SHIFT,
  F_ND_ABORTED,
  F_ND_OTHER,
  F_CLASSES
};

const char* className(FaultClass c);
inline bool isUD(FaultClass c) {
  return c == F_UD_UNUSED || c == F_UD_TIED || c == F_UD_REDUNDANT || c == F_UD_SPARE;
}

// spare cells for a metal-only change: tied off, outputs open, outside the
// chains until a change wires them in
inline bool isSpareCell(const std::string& name) {
  return name.compare(0, 6, "spare_") == 0 || name.compare(0, 7, "\\spare_") == 0;
}
inline bool isAU(FaultClass c) { return c >= F_AU_RESET && c <= F_AU_OTHER; }

struct Fault {
  int cell, pin, value;
  int rep = -1;
  bool shift = false;     // changes shifting: chain test only
  bool sramInput = false; // observed only through macro inputs
  bool held = false;      // chain test: a held unknown value, X at the strobe
  FaultClass cls = F_OPEN;
  int pattern = -1, outputPort = -1, chain = -1, position = -1, good = -1;
  std::string how;  // sub-cause for the report
};

struct FaultList {
  std::vector<Fault> faults;
  std::vector<int> reps;  // representative faults in list order
  std::vector<int> pinFault;  // per pin id: index of its sa0 fault or -1
  std::vector<std::vector<int>> members;  // per fault: members when it is a representative
};

FaultList buildFaults(const Model& m);
void collapseFaults(const Model& m, FaultList& list);

// shift-mode analysis: which faults change shifting
void markShiftFaults(const Model& m, const std::vector<int>& shiftValue, FaultList& list, int& changing);

// classes that need no pattern: unused, tied, macro inputs only, X only
void structuralClasses(const Model& m, FaultList& list);

std::string faultName(const Model& m, const Fault& f);

}  // namespace atpg
