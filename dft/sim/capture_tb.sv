// ====================================================================
// capture_tb.sv  Load, capture and unload of scan patterns
// ====================================================================

`timescale 1ns/1ps

module capture_tb;

  localparam int INPUTS  = 42;
  localparam int OUTPUTS = 21;

  // ==================================================================
  // Chip pins
  // ==================================================================

  logic [INPUTS-1:0]  pin_in = '0;
  wire  [OUTPUTS-1:0] pin_out;

  wantage_pex dut (
    .smp_d         (pin_in[14:0]),
    .az            (pin_in[26:15]),
    .capture_wr    (pin_in[27]),
    .clk_core      (pin_in[28]),
    .mode_c        (pin_in[29]),
    .ring_clk      (pin_in[30]),
    .ring_in       (pin_in[31]),
    .ring_sync_in  (pin_in[32]),
    .rpt_ready     (pin_in[33]),
    .rst_n         (pin_in[34]),
    .select_wir    (pin_in[35]),
    .shift_wr      (pin_in[36]),
    .smp_clk       (pin_in[37]),
    .trig          (pin_in[38]),
    .update_wr     (pin_in[39]),
    .wrstn         (pin_in[40]),
    .wsi           (pin_in[41]),
    .rpt_data      (pin_out[15:0]),
    .rpt_valid     (pin_out[16]),
    .rpt_last      (pin_out[17]),
    .ring_out      (pin_out[18]),
    .ring_sync_out (pin_out[19]),
    .wso           (pin_out[20])
  );

  // The timed runs print scan pin events near clock rises, so a failed
  // check whose limit fits two pins of a cell can be put to one of them
`ifdef SCAN_PIN_WATCH
  scan_pin_watch pin_watch ();
`endif

  string input_name  [INPUTS];
  string output_name [OUTPUTS];
  int    input_of    [string];
  int    output_of   [string];

  function automatic void name_pins();
    string scalars [15] = '{"capture_wr", "clk_core", "mode_c", "ring_clk", "ring_in", "ring_sync_in",
                            "rpt_ready", "rst_n", "select_wir", "shift_wr", "smp_clk", "trig",
                            "update_wr", "wrstn", "wsi"};
    string singles [5]  = '{"rpt_valid", "rpt_last", "ring_out", "ring_sync_out", "wso"};
    for (int i = 0; i < 15; i++)
      input_name[i] = $sformatf("smp_d[%0d]", i);
    for (int i = 0; i < 12; i++)
      input_name[15 + i] = $sformatf("az[%0d]", i);
    foreach (scalars[i])
      input_name[27 + i] = scalars[i];
    for (int i = 0; i < 16; i++)
      output_name[i] = $sformatf("rpt_data[%0d]", i);
    foreach (singles[i])
      output_name[16 + i] = singles[i];
    foreach (input_name[i])
      input_of[input_name[i]] = i;
    foreach (output_name[i])
      output_of[output_name[i]] = i;
  endfunction

  // ==================================================================
  // Pattern file
  // ==================================================================

  typedef struct {
    real period;
    real rise;
    real fall;
    real drive;
    real strobe;
  } waveform_t;

  typedef struct {
    string wave;
    int    pulse [$];
    int    pins [$];
    logic  values [$];
  } setup_cycle_t;

  typedef struct {
    string name;
    int    count;
    string wave;
    string pulse;
    logic  scan_enable;
    string strobe;
  } step_t;

  string        path;
  int           file;
  int           line_number;
  string        pending;
  bit           have_pending;

  waveform_t    waveforms [string];
  int           clocks [$];
  int           scan_enable_pin = -1;
  int           reset_pin = -1;
  real          reset_fall;
  real          reset_rise;
  int           hold_pins [$];
  logic         hold_values [$];
  string        load_value_names [$];
  byte          load_value_bits [$];
  int           load_value_chain [$];
  int           load_value_position [$];
  int           fall_pins_of [string][$];
  setup_cycle_t setup_cycles [$];
  step_t    steps [$];
  int           chain_count = -1;
  int           length = -1;
  int           scan_in [];
  int           scan_out [];
  int           free_inputs [$];
  int           outputs [$];
  int           fall_pins [$];
  int           pattern_count = -1;

  // The current pattern, and the unload it leaves to compare
  int           number;
  string        clock_name;
  string        load [];
  string        input_bits;
  string        fall_bits;
  string        output_bits;
  string        unload [];
  int           expected_number;
  string        expected [];
  bit           expecting;

  function automatic void fail_line(string text, string why);
    $fatal(1, "%s line %0d: unparsed line (%s): %s", path, line_number, why, text);
  endfunction

  function automatic void split(string text, ref string words [$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte c = i < text.len() ? text.getc(i) : 8'd32;
      if (c == "#" && start < 0) begin
        break;
      end else if (c <= 8'd32) begin
        if (start >= 0)
          words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // Next record of the file, blank lines and comments skipped
  function automatic bit next_record(ref string text, ref string words [$]);
    if (have_pending) begin
      have_pending = 0;
      text = pending;
      split(text, words);
      return 1;
    end
    while ($fgets(text, file) > 0) begin
      line_number++;
      split(text, words);
      if (words.size() > 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic void push_back_record(string text);
    pending = text;
    have_pending = 1;
  endfunction

  function automatic real time_field(string text, string field);
    if (field == "-")
      return -1.0;
    for (int i = 0; i < field.len(); i++)
      if (!(field[i] inside {["0":"9"], "."}))
        fail_line(text, $sformatf("time %s", field));
    return field.atoreal();
  endfunction

  function automatic int count_field(string text, string field);
    for (int i = 0; i < field.len(); i++)
      if (!(field[i] inside {["0":"9"]}))
        fail_line(text, $sformatf("number %s", field));
    return field.atoi();
  endfunction

  function automatic int input_pin(string text, string name);
    if (!input_of.exists(name))
      fail_line(text, $sformatf("%s is no input of the chip", name));
    return input_of[name];
  endfunction

  function automatic int output_pin(string text, string name);
    if (!output_of.exists(name))
      fail_line(text, $sformatf("%s is no output of the chip", name));
    return output_of[name];
  endfunction

  // A bus range such as smp_d[14:0] names every bit in its order
  function automatic void input_range(string text, string name, ref int pins [$]);
    int open_at = -1;
    int colon_at = -1;
    int high;
    int low;
    string base;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "[")
        open_at = i;
      if (name[i] == ":")
        colon_at = i;
    end
    if (colon_at < 0) begin
      pins.push_back(input_pin(text, name));
      return;
    end
    if (open_at < 0 || name.getc(name.len() - 1) != "]")
      fail_line(text, $sformatf("range %s", name));
    base = name.substr(0, open_at - 1);
    high = count_field(text, name.substr(open_at + 1, colon_at - 1));
    low  = count_field(text, name.substr(colon_at + 1, name.len() - 2));
    if (high >= low)
      for (int i = high; i >= low; i--)
        pins.push_back(input_pin(text, $sformatf("%s[%0d]", base, i)));
    else
      for (int i = high; i <= low; i++)
        pins.push_back(input_pin(text, $sformatf("%s[%0d]", base, i)));
  endfunction

  function automatic logic bit_value(string text, byte c);
    if (c == "0")
      return 1'b0;
    if (c == "1")
      return 1'b1;
    fail_line(text, $sformatf("value %s", c));
    return 1'bx;
  endfunction

  function automatic void check_bits(string text, string bits, int size, bit masks);
    if (bits.len() != size)
      fail_line(text, $sformatf("%0d values where %0d are due", bits.len(), size));
    for (int i = 0; i < bits.len(); i++)
      if (!(bits[i] inside {"0", "1"}) && !(masks && bits[i] == "X"))
        fail_line(text, $sformatf("value %s", bits[i]));
  endfunction

  // ------------------------------------------------------------------
  // Procedure and header records
  // ------------------------------------------------------------------

  task automatic read_header();
    string     text;
    string     words [$];
    string     kind;
    waveform_t wave;
    int        chain;
    bit        named [int];
    string     fall_clock;

    while (next_record(text, words)) begin
      kind = words[0];
      case (kind)
        "waveform": begin
          if (words.size() != 7)
            fail_line(text, "waveform takes name, period, rise, fall, input and strobe");
          wave.period = time_field(text, words[2]);
          wave.rise   = time_field(text, words[3]);
          wave.fall   = time_field(text, words[4]);
          wave.drive  = time_field(text, words[5]);
          wave.strobe = time_field(text, words[6]);
          if (wave.period <= 0.0 || wave.drive < 0.0 || (wave.rise < 0.0) != (wave.fall < 0.0)
              || wave.rise >= wave.period || wave.fall >= wave.period || wave.drive >= wave.period
              || wave.strobe >= wave.period || (wave.rise >= 0.0 && wave.fall <= wave.rise))
            fail_line(text, "times outside the period");
          waveforms[words[1]] = wave;
        end
        "clock": begin
          if (words.size() != 2)
            fail_line(text, "clock takes one pin");
          clocks.push_back(input_pin(text, words[1]));
        end
        "scan_enable": begin
          if (words.size() != 2)
            fail_line(text, "scan_enable takes one pin");
          scan_enable_pin = input_pin(text, words[1]);
        end
        "hold": begin
          if (words.size() != 3 || words[2].len() != 1)
            fail_line(text, "hold takes a pin and its value");
          hold_pins.push_back(input_pin(text, words[1]));
          hold_values.push_back(bit_value(text, words[2].getc(0)));
        end
        "load_value": begin
          if (words.size() != 3 || words[2].len() != 1)
            fail_line(text, "load_value takes a register and its value");
          load_value_names.push_back(words[1]);
          load_value_bits.push_back(words[2].getc(0));
          load_value_chain.push_back(-1);
          load_value_position.push_back(0);
          void'(bit_value(text, words[2].getc(0)));
        end
        "reset_pulse": begin
          if (words.size() != 4)
            fail_line(text, "reset_pulse takes a pin, its fall and its rise");
          reset_pin = input_pin(text, words[1]);
          reset_fall = time_field(text, words[2]);
          reset_rise = time_field(text, words[3]);
          if (reset_fall < 0.0 || reset_rise <= reset_fall)
            fail_line(text, "reset pulse times");
        end
        "fall_inputs": begin
          int pins [$];
          if (words.size() < 3)
            fail_line(text, "fall_inputs takes a clock and pins");
          void'(input_pin(text, words[1]));
          for (int i = 2; i < words.size(); i++)
            input_range(text, words[i], pins);
          fall_pins_of[words[1]] = pins;
        end
        "setup": begin
          setup_cycle_t cycle;
          string pulse;
          if (words.size() < 3)
            fail_line(text, "setup takes a waveform and the pins pulsed");
          cycle.wave = words[1];
          if (!waveforms.exists(cycle.wave))
            fail_line(text, $sformatf("no waveform %s", cycle.wave));
          pulse = words[2];
          if (pulse != "-") begin
            int start = 0;
            for (int i = 0; i <= pulse.len(); i++)
              if (i == pulse.len() || pulse[i] == ",") begin
                cycle.pulse.push_back(input_pin(text, pulse.substr(start, i - 1)));
                start = i + 1;
              end
            if (waveforms[cycle.wave].rise < 0.0)
              fail_line(text, "pins pulsed in a waveform without clock edges");
          end
          for (int i = 3; i < words.size(); i++) begin
            int equals = -1;
            for (int j = 0; j < words[i].len(); j++)
              if (words[i][j] == "=")
                equals = j;
            if (equals < 1 || equals != words[i].len() - 2)
              fail_line(text, $sformatf("input %s", words[i]));
            cycle.pins.push_back(input_pin(text, words[i].substr(0, equals - 1)));
            cycle.values.push_back(bit_value(text, words[i].getc(equals + 1)));
          end
          setup_cycles.push_back(cycle);
        end
        "sequence": begin
          step_t step;
          if (words.size() != 7)
            fail_line(text, "sequence takes cycle, count, waveform, pulse, scan enable and strobe");
          step.name = words[1];
          step.count = words[2] == "length" ? -1 : count_field(text, words[2]);
          step.wave = words[3];
          step.pulse = words[4];
          step.strobe = words[6];
          if (words[5].len() != 1)
            fail_line(text, "scan enable value");
          step.scan_enable = bit_value(text, words[5].getc(0));
          if (!(step.name inside {"release", "shift", "setup", "capture"}))
            fail_line(text, $sformatf("cycle %s", step.name));
          if (!waveforms.exists(step.wave))
            fail_line(text, $sformatf("no waveform %s", step.wave));
          if (!(step.pulse inside {"-", "clocks", "capture"})
              || (step.pulse != "-" && waveforms[step.wave].rise < 0.0))
            fail_line(text, $sformatf("pulse %s", step.pulse));
          if (!(step.strobe inside {"-", "scan_out", "outputs"})
              || (step.strobe != "-" && waveforms[step.wave].strobe < 0.0))
            fail_line(text, $sformatf("strobe %s", step.strobe));
          if (step.count == 0 || (step.count < 0) != (step.name == "shift"))
            fail_line(text, "count");
          steps.push_back(step);
        end
        "chains": begin
          if (words.size() != 3)
            fail_line(text, "chains takes a count and a length");
          chain_count = count_field(text, words[1]);
          length = count_field(text, words[2]);
          if (chain_count < 1 || length < 2)
            fail_line(text, "chain count or length");
          scan_in = new[chain_count];
          scan_out = new[chain_count];
          foreach (scan_in[k]) begin
            scan_in[k] = -1;
            scan_out[k] = -1;
          end
        end
        "chain": begin
          if (words.size() != 4 || chain_count < 0)
            fail_line(text, "chain takes its number, scan in and scan out, after chains");
          chain = count_field(text, words[1]);
          if (chain >= chain_count)
            fail_line(text, "chain number");
          scan_in[chain] = input_pin(text, words[2]);
          scan_out[chain] = output_pin(text, words[3]);
        end
        "inputs": begin
          for (int i = 1; i < words.size(); i++)
            free_inputs.push_back(input_pin(text, words[i]));
        end
        "outputs": begin
          for (int i = 1; i < words.size(); i++)
            outputs.push_back(output_pin(text, words[i]));
        end
        "fall": begin
          for (int i = 1; i < words.size(); i++)
            fall_pins.push_back(input_pin(text, words[i]));
        end
        "patterns": begin
          if (words.size() != 2)
            fail_line(text, "patterns takes a count");
          pattern_count = count_field(text, words[1]);
          break;
        end
        default:
          fail_line(text, $sformatf("record %s", kind));
      endcase
    end
    if (pattern_count < 0)
      $fatal(1, "%s: no patterns record", path);

    // Every input is a clock, the scan enable, held or free, once
    if (scan_enable_pin < 0 || clocks.size() == 0 || chain_count < 0 || setup_cycles.size() == 0
        || steps.size() == 0 || free_inputs.size() == 0 || outputs.size() == 0)
      $fatal(1, "%s: the procedure or the header is incomplete", path);
    foreach (clocks[i])
      named[clocks[i]] = 1;
    named[scan_enable_pin] = 1;
    if (reset_pin >= 0)
      named[reset_pin] = 1;
    foreach (hold_pins[i])
      named[hold_pins[i]] = 1;
    foreach (free_inputs[i])
      named[free_inputs[i]] = 1;
    if (named.size() != INPUTS
        || clocks.size() + 1 + (reset_pin >= 0) + hold_pins.size() + free_inputs.size() != INPUTS)
      $fatal(1, "%s: the clocks, scan enable, held and free inputs do not name every input once", path);
    named.delete();
    foreach (outputs[i])
      named[outputs[i]] = 1;
    if (named.size() != OUTPUTS || outputs.size() != OUTPUTS)
      $fatal(1, "%s: the outputs record does not name every output once", path);
    foreach (scan_in[k])
      if (scan_in[k] < 0)
        $fatal(1, "%s: chain %0d has no chain record", path, k);

    // The fall vector is that of the procedure's clock
    foreach (fall_pins_of[name]) begin
      fall_clock = name;
      if (fall_pins_of[name].size() != fall_pins.size())
        $fatal(1, "%s: fall record and fall_inputs of %s differ", path, name);
      foreach (fall_pins[i])
        if (fall_pins[i] != fall_pins_of[name][i])
          $fatal(1, "%s: fall record and fall_inputs of %s differ", path, name);
    end
    if (fall_pins_of.size() > 1 || (fall_pins.size() > 0) != (fall_pins_of.size() == 1))
      $fatal(1, "%s: fall record and fall_inputs do not agree", path);
  endtask

  // ------------------------------------------------------------------
  // Chain file
  // ------------------------------------------------------------------

  // The scan ports and lengths of the pattern file must be the chain
  // file's own
  task automatic check_chain_file(string chains);
    int    handle;
    string text;
    string words [$];
    int    chain;
    int    seen = 0;

    handle = $fopen(chains, "r");
    if (handle == 0)
      $fatal(1, "cannot read the chain file %s", chains);
    while ($fgets(text, handle) > 0) begin
      split(text, words);
      if (words.size() == 6 && words[0] == "register")
        foreach (load_value_names[i])
          if (words[5] == load_value_names[i]
              || (words[5].len() > load_value_names[i].len()
                  && words[5].substr(0, load_value_names[i].len()) == {load_value_names[i], "$"})) begin
            if (load_value_chain[i] >= 0)
              $fatal(1, "%s: load_value register %s matches two registers", chains, load_value_names[i]);
            load_value_chain[i] = words[1].atoi();
            load_value_position[i] = words[2].atoi();
          end
      if (words.size() == 0 || words[0] != "chain")
        continue;
      if (words.size() != 6)
        $fatal(1, "%s: unparsed chain line: %s", chains, text);
      chain = words[1].atoi();
      if (chain < 0 || chain >= chain_count || words[4].atoi() != length
          || !input_of.exists(words[2]) || !output_of.exists(words[3])
          || input_of[words[2]] != scan_in[chain] || output_of[words[3]] != scan_out[chain])
        $fatal(1, "%s: chain %s from %s to %s, length %s, differs from the pattern file", chains,
               words[1], words[2], words[3], words[4]);
      seen++;
    end
    $fclose(handle);
    foreach (load_value_names[i])
      if (load_value_chain[i] < 0)
        $fatal(1, "%s: load_value register %s is no register of the chains", chains, load_value_names[i]);
    if (seen != chain_count)
      $fatal(1, "%s gives %0d chains, the pattern file %0d", chains, seen, chain_count);
  endtask

  // ------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------

  // Reads the next pattern, or returns 0 at the end record
  function automatic bit read_pattern(bit keep);
    string text;
    string words [$];
    bit    loaded [int];
    bit    unloaded [int];
    int    chain;

    if (!next_record(text, words))
      $fatal(1, "%s: ends without an end record", path);
    if (words[0] == "end") begin
      if (words.size() != 1)
        fail_line(text, "end");
      return 0;
    end
    if (words[0] != "pattern" || words.size() != 3)
      fail_line(text, "pattern record expected");
    number = count_field(text, words[1]);
    clock_name = words[2];
    if (clock_name != "none") begin
      bit is_clock = 0;
      foreach (clocks[i])
        is_clock |= input_name[clocks[i]] == clock_name;
      if (!is_clock && !(clock_name == "reset" && reset_pin >= 0))
        fail_line(text, $sformatf("%s is no clock of the procedure", clock_name));
    end
    input_bits = "";
    fall_bits = "";
    output_bits = "";

    while (next_record(text, words)) begin
      if (words[0] inside {"pattern", "end"}) begin
        push_back_record(text);
        break;
      end
      if (!keep)
        continue;
      case (words[0])
        "load", "unload": begin
          if (words.size() != 3)
            fail_line(text, "chain and values");
          chain = count_field(text, words[1]);
          if (chain >= chain_count)
            fail_line(text, "chain number");
          check_bits(text, words[2], length, words[0] == "unload");
          if (words[0] == "load") begin
            load[chain] = words[2];
            loaded[chain] = 1;
          end else begin
            unload[chain] = words[2];
            unloaded[chain] = 1;
          end
        end
        "input": begin
          if (words.size() != 2)
            fail_line(text, "values");
          check_bits(text, words[1], free_inputs.size(), 0);
          input_bits = words[1];
        end
        "fall": begin
          if (words.size() != 2)
            fail_line(text, "values");
          check_bits(text, words[1], fall_pins.size(), 0);
          fall_bits = words[1];
        end
        "output": begin
          if (words.size() != 2)
            fail_line(text, "values");
          check_bits(text, words[1], outputs.size(), 1);
          output_bits = words[1];
        end
        default:
          fail_line(text, $sformatf("record %s in a pattern", words[0]));
      endcase
    end
    if (keep && (loaded.size() != chain_count || unloaded.size() != chain_count
                 || (clock_name != "none" && (input_bits == "" || output_bits == ""))
                 || (clock_name == "none" && (input_bits != "" || output_bits != ""))
                 || ((fall_bits != "") != (fall_pins_of.exists(clock_name)))))
      $fatal(1, "%s: pattern %0d is incomplete or has records its clock does not take", path, number);
    if (keep && clock_name != "none")
      foreach (load_value_names[i])
        if (load[load_value_chain[i]].getc(load_value_position[i] - 1) != load_value_bits[i])
          $fatal(1, "%s: pattern %0d loads %s with %s, the procedure's load_value is %s", path, number,
                 load_value_names[i], string'(load[load_value_chain[i]].getc(load_value_position[i] - 1)),
                 string'(load_value_bits[i]));
    return 1;
  endfunction

  // ==================================================================
  // Tester cycles
  // ==================================================================

  typedef enum {STROBE_NONE, STROBE_SCAN_OUT, STROBE_OUTPUTS} strobe_t;
  typedef enum {FAULT_KEEP, FAULT_ON, FAULT_OFF} fault_step_t;

  int     cycle;
  longint compared;
  longint masked;
  longint mismatches;
  longint pattern_mismatches;
  int     report_limit = 100;
  bit     first_reported;
  realtime first_time;
  bit     definite_reported;
  realtime definite_time;
  realtime last_edge;
  realtime first_edge;

  // Recorded strobe of a fault and the definite mismatches before it
  int      recorded_pattern = -1;
  int      recorded_chain = -1;
  int      recorded_position;
  string   recorded_output;
  bit      recorded_seen;
  longint  strobe_definite;
  longint  earlier_definite;
  int      earlier_strobes;
  int     window_pattern = -1;
  bit     shifting;
  bit     capturing;
  realtime window_from;

  function automatic void mismatch(string where, byte want, logic seen);
    mismatches++;
    pattern_mismatches++;
    // Every mismatch of the first failing strobe
    if (!first_reported) begin
      first_reported = 1;
      first_time = $realtime;
    end
    if ($realtime == first_time)
      $display("FIRST_MISMATCH pattern %0d %s expected %s seen %b at %.3f ns cycle %0d",
               expected_number, where, want, seen, $realtime, cycle);

    // A fault is detected where the seen value is the definite
    // complement, so that strobe is given as well
    if (!$isunknown(seen) && !definite_reported) begin
      definite_reported = 1;
      definite_time = $realtime;
    end
    if (!$isunknown(seen) && $realtime == definite_time)
      $display("FIRST_DEFINITE pattern %0d %s expected %s seen %b at %.3f ns cycle %0d",
               expected_number, where, want, seen, $realtime, cycle);
    if (mismatches <= report_limit)
      $display("MISMATCH pattern %0d %s expected %s seen %b at %.3f ns",
               expected_number, where, want, seen, $realtime);

    if (!recorded_seen && !$isunknown(seen))
      strobe_definite++;
  endfunction

  // Definite mismatches of the strobe before are earlier than the
  // recorded one, those of the recorded strobe itself are not
  function automatic void next_strobe();
    if (recorded_seen)
      return;
    earlier_definite += strobe_definite;
    earlier_strobes += strobe_definite > 0;
    strobe_definite = 0;
  endfunction

  function automatic void note_recorded(string where, byte want, logic seen);
    recorded_seen = 1;
    $display("RECORDED_STROBE pattern %0d %s expected %s seen %b at %.3f ns cycle %0d, %0d definite mismatches at %0d earlier strobes",
             recorded_pattern, where, want, seen, $realtime, cycle, earlier_definite, earlier_strobes);
  endfunction

  // One bit of the unload on every chain's scan out
  function automatic void strobe_scan_out(int position);
    byte  want;
    logic seen;
    if (!expecting || position < 1)
      return;
    next_strobe();
    for (int k = 0; k < chain_count; k++) begin
      want = expected[k].getc(position - 1);
      seen = pin_out[scan_out[k]];
      if (expected_number == recorded_pattern && k == recorded_chain && position == recorded_position)
        note_recorded($sformatf("chain %0d position %0d", k, position), want, seen);
      if (want == "X") begin
        masked++;
        continue;
      end
      compared++;
      if (seen !== (want == "1"))
        mismatch($sformatf("chain %0d position %0d", k, position), want, seen);
    end
  endfunction

  function automatic void strobe_outputs();
    byte  want;
    logic seen;
    next_strobe();
    foreach (outputs[i]) begin
      want = output_bits.getc(i);
      seen = pin_out[outputs[i]];
      if (number == recorded_pattern && output_name[outputs[i]] == recorded_output)
        note_recorded($sformatf("output %s", recorded_output), want, seen);
      if (want == "X") begin
        masked++;
        continue;
      end
      compared++;
      if (seen !== (want == "1")) begin
        // Output mismatches belong to the pattern being captured
        int held = expected_number;
        expected_number = number;
        mismatch($sformatf("output %s", output_name[outputs[i]]), want, seen);
        expected_number = held;
      end
    end
  endfunction

  // Events of one cycle in time order: strobe, clock rise, clock fall,
  // input change, reset fall and rise, at equal times in that order
  task automatic run_cycle(string wave_name, int pulse [$], int pins [$], logic values [$],
                           strobe_t strobe, int position, fault_step_t fault_step, bit pulse_reset = 0);
    waveform_t wave = waveforms[wave_name];
    realtime   start = $realtime;
    real       times [6];
    real       last = 0.0;
    bit        done [6];

    if (pulse_reset && (pulse.size() > 0 || reset_rise >= wave.period))
      $fatal(1, "%s: the reset pulse must lie in a cycle without clock pulses", path);
    times[0] = strobe != STROBE_NONE ? wave.strobe : -1.0;
    times[1] = pulse.size() > 0 ? wave.rise : -1.0;
    times[2] = pulse.size() > 0 ? wave.fall : -1.0;
    times[3] = pins.size() > 0 ? wave.drive : -1.0;
    times[4] = pulse_reset ? reset_fall : -1.0;
    times[5] = pulse_reset ? reset_rise : -1.0;
    for (int step = 0; step < 6; step++) begin
      int  next = -1;
      for (int e = 0; e < 6; e++)
        if (!done[e] && times[e] >= 0.0 && (next < 0 || times[e] < times[next]))
          next = e;
      if (next < 0)
        break;
      done[next] = 1;
      #(start + times[next] - $realtime);
      last = times[next];
      case (next)
        0: if (strobe == STROBE_SCAN_OUT) strobe_scan_out(position); else strobe_outputs();
        1: begin
          note_activation();
          foreach (pulse[i])
            pin_in[pulse[i]] = 1'b1;
          last_edge = $realtime;
          if (window_pattern >= 0 && shifting && first_edge < 0) begin
            first_edge = $realtime;
            $display("WINDOW pattern %0d from %.3f to %.3f ns", window_pattern, window_from, first_edge);
            window_pattern = -1;
          end
        end
        2: begin
          note_activation();
          foreach (pulse[i])
            pin_in[pulse[i]] = 1'b0;
          last_edge = $realtime;
        end
        3: foreach (pins[i])
             pin_in[pins[i]] = values[i];
        4: pin_in[reset_pin] = 1'b0;
        5: pin_in[reset_pin] = 1'b1;
      endcase
    end

    // A fault acts from after the last event of the cycle, and leaves
    // before the next cycle's first edge
    if (fault_step != FAULT_KEEP) begin
      #(start + (last + wave.period) / 2.0 - $realtime);
      fault_control::active = fault_step == FAULT_ON;
    end
    #(start + wave.period - $realtime);
    cycle++;
  endtask

  // ------------------------------------------------------------------
  // Test setup
  // ------------------------------------------------------------------

  task automatic run_setup();
    foreach (setup_cycles[c])
      run_cycle(setup_cycles[c].wave, setup_cycles[c].pulse, setup_cycles[c].pins,
                setup_cycles[c].values, STROBE_NONE, 0, FAULT_KEEP);
    foreach (hold_pins[i])
      if (pin_in[hold_pins[i]] !== hold_values[i])
        $fatal(1, "%s: the test setup leaves %s at %b, the hold record gives %b", path,
               input_name[hold_pins[i]], pin_in[hold_pins[i]], hold_values[i]);
    if (reset_pin >= 0 && pin_in[reset_pin] !== 1'b1)
      $fatal(1, "%s: the test setup leaves the reset pin %s at %b", path, input_name[reset_pin],
             pin_in[reset_pin]);
  endtask

  // ------------------------------------------------------------------
  // Pattern sequence
  // ------------------------------------------------------------------

  bit fault_patterns [int];
  bit activated [int];

  // A capture edge that sees the site's fault-free value opposite to
  // the stuck value activates the fault
  function automatic void note_activation();
    if (capturing && fault_control::active && !$isunknown(fault_control::site_good)
        && fault_control::site_good !== fault_control::value && !activated.exists(number)) begin
      activated[number] = 1;
      $display("FAULT_ACTIVATED pattern %0d", number);
    end
  endfunction
  int compared_patterns = 0;
  longint compared_before = 0;

  // The unload of the pattern before ends with the load's shift
  function automatic void close_unload();
    if (expecting) begin
      compared_patterns++;
      $display("PATTERN %0d compared %0d mismatches %0d", expected_number, compared - compared_before,
               pattern_mismatches);
    end
    compared_before = compared;
    pattern_mismatches = 0;
  endfunction

  // Load of the current pattern (or of zeros with unload_only) with the
  // unload of the one before, then its setup and capture cycles
  bit reset_due;

  task automatic run_pattern(bit unload_only);
    int   pulse [$];
    int   pins [$];
    logic values [$];
    int   shift_index;
    int   cycles;
    int   position;
    fault_step_t fault_step;
    bit   reset_pattern = !unload_only && clock_name == "reset";
    string idle_wave;

    foreach (steps[s])
      if (steps[s].name == "setup")
        idle_wave = steps[s].wave;

    foreach (steps[s]) begin
      step_t step = steps[s];
      if ((unload_only || clock_name == "none") && step.name inside {"setup", "capture"})
        continue;
      cycles = step.count < 0 ? length : step.count;
      if (unload_only && step.name == "shift")
        cycles = length - 1;
      for (int c = 0; c < cycles; c++) begin
        pulse.delete();
        pins.delete();
        values.delete();
        fault_step = FAULT_KEEP;
        if (step.pulse == "clocks")
          pulse = clocks;
        else if (step.pulse == "capture" && !reset_pattern)
          pulse.push_back(input_of[clock_name]);
        pins.push_back(scan_enable_pin);
        values.push_back(step.scan_enable);

        case (step.name)
          "release", "shift": begin
            shifting = 1;
            capturing = 0;
            shift_index = step.name == "release" ? 0 : c + 1;
            position = length - shift_index;
            foreach (free_inputs[i]) begin
              pins.push_back(free_inputs[i]);
              values.push_back(1'b0);
            end
            for (int k = 0; k < chain_count; k++) begin
              pins.push_back(scan_in[k]);
              values.push_back(unload_only || position < 1 ? 1'b0 : load[k].getc(position - 1) == "1");
            end
            if (step.name == "release" && window_pattern >= 0 && fault_patterns.exists(window_pattern))
              fault_step = FAULT_OFF;
            if (step.name == "shift" && c == cycles - 1 && !unload_only && fault_patterns.exists(number))
              fault_step = FAULT_ON;
            run_cycle(step.wave, pulse, pins, values, step.strobe == "scan_out" ? STROBE_SCAN_OUT : STROBE_NONE,
                      position, fault_step, step.name == "release" && reset_due);
            if (step.name == "release")
              reset_due = 0;
          end
          "setup": begin
            shifting = 0;
            foreach (free_inputs[i]) begin
              pins.push_back(free_inputs[i]);
              values.push_back(input_bits.getc(i) == "1");
            end
            run_cycle(step.wave, pulse, pins, values,
                      step.strobe == "outputs" ? STROBE_OUTPUTS : STROBE_NONE, 0, FAULT_KEEP);
          end
          "capture": begin
            shifting = 0;
            capturing = 1;
            foreach (fall_pins[i])
              if (fall_bits != "") begin
                pins.push_back(fall_pins[i]);
                values.push_back(fall_bits.getc(i) == "1");
              end
            // A reset pattern's capture cycle is idle, and the release
            // after it pulses the reset pin
            run_cycle(reset_pattern ? idle_wave : step.wave, pulse, pins, values, STROBE_NONE, 0, FAULT_KEEP);
            reset_due = reset_pattern;
          end
        endcase
      end

      if (step.name == "shift")
        close_unload();

      // The window of the checks runs from the load's last edge to the
      // unload's first
      if (step.name == "shift" && !unload_only) begin
        window_pattern = number;
        window_from = last_edge;
        first_edge = -1.0;
      end
    end
  endtask

  // ==================================================================
  // Run
  // ==================================================================

  int    first = 0;
  int    count = -1;
  int    last;
  string chains;
  string selection;
  bit    selected [int];
  string fault_start;
  string recorded_point;
  string verdict;

  initial begin
    name_pins();
    if (!$value$plusargs("patterns=%s", path))
      $fatal(1, "no +patterns=FILE, the pattern file");
    if (!$value$plusargs("chains=%s", chains))
      $fatal(1, "no +chains=FILE, the chain file");
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("report_limit=%d", report_limit));
    if ($value$plusargs("select=%s", selection)) begin
      int start = 0;
      for (int i = 0; i <= selection.len(); i++)
        if (i == selection.len() || selection[i] == ",") begin
          selected[selection.substr(start, i - 1).atoi()] = 1;
          start = i + 1;
        end
      void'(selected.first(first));
      void'(selected.last(last));
      count = last - first + 1;
    end

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the pattern file %s", path);
    read_header();
    check_chain_file(chains);
    if (first < 0 || first >= pattern_count)
      $fatal(1, "first pattern %0d, the file has %0d", first, pattern_count);
    if (selected.size() > 0 && last >= pattern_count)
      $fatal(1, "pattern %0d is chosen, the file has %0d", last, pattern_count);
    if (count < 0 || first + count > pattern_count)
      count = pattern_count - first;
    last = first + count - 1;
    load = new[chain_count];
    unload = new[chain_count];
    $display("pattern file %s  %0d patterns, %0d chains of %0d, %0d free inputs, %0d outputs",
             path, pattern_count, chain_count, length, free_inputs.size(), outputs.size());

    // Stuck-at fault, from power-up or in one pattern's capture window
    if ($value$plusargs("fault_site=%d", fault_control::site)) begin
      int value;
      if (!$value$plusargs("fault_value=%d", value) || !$value$plusargs("fault_from=%s", fault_start))
        $fatal(1, "+fault_site needs +fault_value and +fault_from=powerup or a pattern number");
      fault_control::value = value[0];
      if (fault_start == "powerup") begin
        fault_control::active = 1'b1;
      end else begin
        int start = 0;
        for (int i = 0; i <= fault_start.len(); i++)
          if (i == fault_start.len() || fault_start[i] == ",") begin
            fault_patterns[fault_start.substr(start, i - 1).atoi()] = 1;
            start = i + 1;
          end
        foreach (fault_patterns[n])
          if (n < first || n > last || (selected.size() > 0 && !selected.exists(n)))
            $fatal(1, "fault pattern %0d is not run", n);
      end
      $display("fault site %0d stuck at %0d from %s", fault_control::site, value[0],
               fault_start == "powerup" ? "power-up" : $sformatf("the capture of patterns %s", fault_start));
    end

    // Recorded strobe of the fault file
    if ($value$plusargs("fault_point=%s", recorded_point)) begin
      string fields [$];
      int    start = 0;
      if (!$value$plusargs("fault_pattern=%d", recorded_pattern))
        $fatal(1, "+fault_point needs +fault_pattern");
      for (int i = 0; i <= recorded_point.len(); i++)
        if (i == recorded_point.len() || recorded_point[i] == ":") begin
          fields.push_back(recorded_point.substr(start, i - 1));
          start = i + 1;
        end
      if (fields.size() == 3 && fields[0] == "chain") begin
        recorded_chain = fields[1].atoi();
        recorded_position = fields[2].atoi();
        if (recorded_chain >= chain_count || recorded_position < 1 || recorded_position > length)
          $fatal(1, "+fault_point=%s lies outside the chains", recorded_point);
      end else if (fields.size() == 2 && fields[0] == "output" && output_of.exists(fields[1])) begin
        recorded_output = fields[1];
      end else begin
        $fatal(1, "+fault_point=%s is neither chain:K:POSITION nor output:PORT", recorded_point);
      end
      if (recorded_pattern < first || recorded_pattern > last
          || (selected.size() > 0 && !selected.exists(recorded_pattern)))
        $fatal(1, "the recorded pattern %0d is not run", recorded_pattern);
    end

    run_setup();

    for (int n = 0; n <= last; n++) begin
      if (!read_pattern(n >= first && (selected.size() == 0 || selected.exists(n))))
        $fatal(1, "%s: ends after %0d of %0d patterns", path, n, pattern_count);
      if (number != n)
        $fatal(1, "%s: pattern %0d where %0d is due", path, number, n);
      if (n < first || (selected.size() > 0 && !selected.exists(n)))
        continue;
      run_pattern(0);
      expected = unload;
      expected_number = number;
      expecting = 1;
    end
    run_pattern(1);
    if (window_pattern >= 0)
      $fatal(1, "the window of pattern %0d has no end", window_pattern);
    $fclose(file);

    if (recorded_pattern >= 0 && !recorded_seen)
      $display("RECORDED_STROBE pattern %0d %s not strobed", recorded_pattern, recorded_point);
    if (fault_patterns.size() > 0)
      $display("FAULT_ACTIVATED in %0d of %0d patterns", activated.size(), fault_patterns.size());
    verdict = mismatches == 0 && compared > 0 ? "PASS" : "FAIL";
    $display("CAPTURE_SIM %s patterns %0d-%0d%s compared %0d bits masked %0d mismatches %0d",
             verdict, first, last, selected.size() > 0 ? $sformatf(" (%0d chosen)", selected.size()) : "",
             compared, masked, mismatches);
    if (verdict != "PASS")
      $fatal(1, "capture simulation failed");
    $finish;
  end

endmodule
