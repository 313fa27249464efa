// ====================================================================
// procedure.h  Scan procedure and chain file
// ====================================================================

#pragma once

#include "common.h"

namespace atpg {

struct Waveform {
  std::string name;
  double period = 0, rise = -1, fall = -1, input = -1, strobe = -1;
};

struct SetupCycle {
  std::string waveform;
  std::vector<std::string> pulse;
  std::vector<std::pair<std::string, int>> inputs;
};

struct SequenceCycle {
  std::string cycle, count, waveform, pulse, strobe;
  int scanEnable = 0;
};

// pin pulsed low in the release cycle after a reset pattern, 1 otherwise
struct ResetPulse {
  std::string pin;
  double fall = -1, rise = -1;
};

struct Procedure {
  std::string path;
  std::vector<std::string> records;  // comment-free lines, as written
  std::map<std::string, Waveform> waveforms;
  std::vector<std::string> clocks;
  std::string scanEnable;
  std::vector<std::pair<std::string, int>> holds;
  std::string fallClock;
  std::vector<std::string> fallInputs;
  std::vector<SetupCycle> setup;
  std::vector<SequenceCycle> sequence;
  // registers that every capture pattern loads with a fixed value
  std::vector<std::pair<std::string, int>> loadValues;
  ResetPulse resetPulse;  // empty pin when the procedure has no reset patterns
};

Procedure readProcedure(const std::string& path);

struct ChainRegister {
  int chain = 0, position = 0;
  std::string clock, edge, instance;
};

struct ChainLockup {
  int chain = 0, position = 0;
  std::string clock, level, instance;
};

struct ChainFile {
  std::string path;
  struct Chain {
    std::string scanIn, scanOut;
    int length = 0, lockups = 0;
    std::vector<ChainRegister> registers;
    std::vector<ChainLockup> lockupList;
  };
  std::vector<Chain> chains;
  int length = 0;
};

ChainFile readChains(const std::string& path);

// a[14:0] as its bits, most significant first
std::vector<std::string> expandBits(const std::string& text);

}  // namespace atpg
