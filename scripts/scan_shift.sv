// ====================================================================
// scan_shift.sv  Scan shift of every chain in the stitched netlist
// ====================================================================

`timescale 1ns/10ps

module scan_shift;

  import pex_pkg::*;

  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  MARGIN     = 64;
  localparam int  WINDOW     = 32;
  localparam real PERIOD     = 40.0;

  // ------------------------------------------------------------------
  // Chip pins
  // ------------------------------------------------------------------

  // One tester clock drives all three clock pins in phase
  logic        clk = 1'b0;
  logic [14:0] smp_d = '0;
  logic        rst_n = 1'b0;
  logic        wrstn = 1'b0;
  logic        select_wir = 1'b0;
  logic        shift_wr = 1'b0;
  logic        capture_wr = 1'b0;
  logic        update_wr = 1'b0;
  logic        wsi = 1'b0;
  wire  [15:0] rpt_data;
  wire         rpt_valid;
  wire         rpt_last;
  wire         ring_out;
  wire         ring_sync_out;
  wire         wso;

  wantage_pex dut (
    .smp_clk       (clk),
    .smp_d         (smp_d),
    .az            (12'd0),
    .trig          (1'b0),
    .mode_c        (1'b0),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_ready     (1'b0),
    .clk_core      (clk),
    .rst_n         (rst_n),
    .ring_clk      (clk),
    .ring_in       (1'b0),
    .ring_sync_in  (1'b0),
    .ring_out      (ring_out),
    .ring_sync_out (ring_sync_out),
    .wrstn         (wrstn),
    .select_wir    (select_wir),
    .shift_wr      (shift_wr),
    .capture_wr    (capture_wr),
    .update_wr     (update_wr),
    .wsi           (wsi),
    .wso           (wso)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ------------------------------------------------------------------
  // Chain file
  // ------------------------------------------------------------------

  // Each cell listed, as an index into the probes that the netlist's
  // own scan cells give
  typedef struct {
    int position;
    int probe;
    bit fall;
    bit lockup;
    bit open_high;
  } listed_cell_t;

  scan_probes probes ();

  int           expected [CHAINS];
  int           expected_lockups [CHAINS];
  int           longest;
  listed_cell_t listed [CHAINS][$];

  task automatic read_chain_file();
    string path;
    string line;
    string kind;
    string scan_in;
    string scan_out;
    string clock;
    string edge_name;
    string name;
    int    file;
    int    chain;
    int    position;
    int    length;
    int    lockups;
    int    probe_of [string];
    int    seen [string];
    int    errors;
    listed_cell_t entry;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE, the chain file");
    foreach (probes.name[i])
      probe_of[probes.name[i]] = i;
    foreach (expected[k])
      expected[k] = -1;
    errors = 0;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", kind) != 1 || kind[0] == "#")
        continue;
      if (kind == "chain") begin
        if ($sscanf(line, "%s %d %s %s %d %d", kind, chain, scan_in, scan_out, length, lockups) != 6
            || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH)
          $fatal(1, "%s: unparsed line: %s", path, line);
        if (scan_in != $sformatf("smp_d[%0d]", chain) || scan_out != $sformatf("rpt_data[%0d]", chain))
          $fatal(1, "%s: chain %0d runs from %s to %s, the bench drives smp_d[%0d] and reads rpt_data[%0d]",
                 path, chain, scan_in, scan_out, chain, chain);
        expected[chain] = length;
        expected_lockups[chain] = lockups;
        continue;
      end
      if ($sscanf(line, "%s %d %d %s %s %s", kind, chain, position, clock, edge_name, name) != 6
          || !(kind inside {"register", "lockup"}) || chain < 0 || chain >= CHAINS)
        $fatal(1, "%s: unparsed line: %s", path, line);
      if (!probe_of.exists(name)) begin
        $error("%s lists %s, which is no scan cell of the netlist", path, name);
        errors++;
        continue;
      end
      entry.position  = position;
      entry.probe     = probe_of[name];
      entry.lockup    = kind == "lockup";
      entry.fall      = edge_name == "fall";
      entry.open_high = edge_name == "high";
      if (entry.lockup != !probes.register[entry.probe]
          || !(edge_name inside {"rise", "fall", "low", "high"})
          || entry.lockup != (edge_name inside {"low", "high"})) begin
        $error("%s lists %s as a %s on %s, which the netlist does not give", path, name, kind, edge_name);
        errors++;
      end
      if (seen.exists(name)) begin
        $error("%s lists %s twice", path, name);
        errors++;
      end
      seen[name] = 1;
      listed[chain].push_back(entry);
    end
    $fclose(file);

    // Every scan flop of the netlist once, every chain complete
    foreach (probes.name[i])
      if (probes.register[i] && !seen.exists(probes.name[i])) begin
        $error("%s does not list the scan flop %s", path, probes.name[i]);
        errors++;
      end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length = 0;
      lockups = 0;
      for (int i = 0; i < listed[k].size(); i++)
        if (listed[k][i].lockup)
          lockups++;
        else
          length++;
      if (expected[k] < 0 || length != expected[k] || lockups != expected_lockups[k]) begin
        $error("%s gives chain %0d %0d registers and %0d lockup latches, and lists %0d and %0d",
               path, k, expected[k], expected_lockups[k], length, lockups);
        errors++;
      end
      if (expected[k] > longest)
        longest = expected[k];
    end
    if (errors > 0)
      $fatal(1, "%s: %0d faults against the netlist", path, errors);
    $display("chain file %s  %0d registers and %0d latches of the netlist's %0d scan cells",
             path, seen.size() - lockup_count(), lockup_count(), probes.COUNT);
  endtask

  function automatic int lockup_count();
    int count = 0;
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < listed[k].size(); i++)
        count += listed[k][i].lockup;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Scan instruction through the test port
  // ------------------------------------------------------------------

  // Inputs change at the falling edge, half a period from the capture
  task automatic load_scan_instruction();
    @(negedge clk);
    select_wir = 1'b1;
    shift_wr   = 1'b1;
    for (int i = 0; i < 3; i++) begin
      wsi = WIR_SCAN[i];
      @(negedge clk);
    end
    shift_wr  = 1'b0;
    update_wr = 1'b1;
    @(negedge clk);
    update_wr  = 1'b0;
    select_wir = 1'b0;
    wsi        = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // Bit c is driven at falling edge c and taken at the next rising
  // edge. A chain of n registers shows it at falling edge c + n.
  logic scan_in  [CHAINS][2 * MAX_LENGTH + MARGIN];
  logic scan_out [CHAINS][2 * MAX_LENGTH + MARGIN];

  // The test port stays out of the chains, so wso shows the bypass
  // register throughout, which is wsi one rising edge later
  logic bypass_in  [2 * MAX_LENGTH + MARGIN];
  logic bypass_out [2 * MAX_LENGTH + MARGIN];

  function automatic bit delayed_by(int k, int length, int cycles);
    for (int c = 0; c + length < cycles; c++)
      if (scan_out[k][c + length] !== scan_in[k][c])
        return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Cells in order
  // ------------------------------------------------------------------

  // In the low clock phase of cycle c every register at position p
  // holds bit c - p. In the high phase a rising-edge register holds
  // bit c - p + 1. A lockup latch after position p holds bit c - p,
  // except one open while its clock is high, which in the low phase
  // still holds bit c - p - 1.
  int cell_failures [CHAINS];

  function automatic void check_cells(int c, bit high);
    listed_cell_t entry;
    int           bit_index;
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < listed[k].size(); i++) begin
        entry = listed[k][i];
        bit_index = c - entry.position;
        if (high && !entry.lockup && !entry.fall)
          bit_index++;
        if (!high && entry.lockup && entry.open_high)
          bit_index--;
        if (probes.state[entry.probe] === scan_in[k][bit_index])
          continue;
        if (cell_failures[k] < 3)
          $error("chain %0d %s %0d (%s) holds %b in the %s phase of shift cycle %0d, expected bit %0d, %b",
                 k, entry.lockup ? "lockup after" : "position", entry.position, probes.name[entry.probe],
                 probes.state[entry.probe], high ? "high" : "low", c, bit_index, scan_in[k][bit_index]);
        cell_failures[k]++;
      end
  endfunction

  int cycles;
  int failures;

  initial begin
    read_chain_file();
    cycles = 2 * longest + MARGIN;

    repeat (4) @(negedge clk);
    wrstn = 1'b1;
    repeat (2) @(negedge clk);
    load_scan_instruction();

    // Under the scan instruction rst_n drives every register reset. It is
    // released at 10 ns of a cycle, as the scan procedure's setup does,
    // because a release at the falling edge races the registers that the
    // falling sample edge clocks.
    shift_wr = 1'b1;
    @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    @(negedge clk);

    // Once every chain is full, each cell is read in both clock phases
    // of a window of cycles
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_out[k][c] = rpt_data[k];
        scan_in[k][c]  = 1'($urandom);
        smp_d[k]       = scan_in[k][c];
      end
      bypass_out[c] = wso;
      bypass_in[c]  = 1'($urandom);
      wsi           = bypass_in[c];
      if (c > longest && c <= longest + WINDOW) begin
        #(PERIOD / 4);
        check_cells(c, 1'b0);
        #(PERIOD / 2);
        check_cells(c, 1'b1);
      end
      @(negedge clk);
    end

    failures = 0;
    for (int c = 0; c + 1 < cycles; c++)
      if (bypass_out[c + 1] !== bypass_in[c]) begin
        $error("wso shows %b after %0d shift cycles, the bypass register holds %b",
               bypass_out[c + 1], c + 1, bypass_in[c]);
        failures++;
        break;
      end
    if (failures == 0)
      $display("bypass   wsi to wso through one register for %0d shift cycles", cycles - 1);

    for (int k = 0; k < CHAINS; k++) begin
      if (cell_failures[k] > 0) begin
        $error("chain %0d: %0d cell readings differ from the chain file's order", k, cell_failures[k]);
        failures++;
        continue;
      end
      if (delayed_by(k, expected[k], cycles)) begin
        $display("chain %0d  %4d registers  smp_d[%0d] to rpt_data[%0d]  %0d bits out unchanged, %0d cells in order",
                 k, expected[k], k, k, cycles - expected[k], listed[k].size());
        continue;
      end
      failures++;
      for (int length = 1; length < cycles - MARGIN; length++)
        if (delayed_by(k, length, cycles)) begin
          $error("chain %0d shifts through %0d registers, the chain file gives %0d",
                 k, length, expected[k]);
          break;
        end else if (length == cycles - MARGIN - 1)
          $error("chain %0d does not pass the pattern through unchanged (chain file: %0d)",
                 k, expected[k]);
    end

    if (failures > 0)
      $fatal(1, "scan shift: %0d of %0d checks failed", failures, CHAINS + 1);
    $display("scan shift: all %0d chains, every cell in the chain file's order, and the bypass register passed",
             CHAINS);
    $finish;
  end

endmodule
