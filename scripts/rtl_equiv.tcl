# ====================================================================
# rtl_equiv.tcl  RTL against RTL of an earlier release
# ====================================================================

set top   $env(EQUIV_TOP)
set hold  $env(EQUIV_HOLD)
set libs  $env(EQUIV_LIBS)

# ------------------------------------------------------------------
# Both designs, flat, with the kit's cells and macros as boxes
# ------------------------------------------------------------------

foreach side {gold gate} files [list $env(EQUIV_GOLD) $env(EQUIV_GATE)] {
  yosys design -reset
  yosys read_liberty -lib {*}$libs
  yosys read_slang --ignore-assertions --top $top {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys memory
  yosys async2sync
  yosys opt_clean

  # The mode register's driver is removed and its net tied low
  if {$hold ne ""} {
    yosys cd $top
    yosys select -assert-count 1 w:$hold %ci1 w:* %d
    yosys delete w:$hold %ci1 w:* %d
    yosys connect -nounset -set $hold 1'b0
    yosys cd ..
    yosys opt_clean
  }

  yosys rename $top $side
  yosys design -stash $side
}

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

# Registers, wires and macro instances pair by name. A macro's outputs
# are joined and its input pins compared. Registers that only the gate
# design holds are left unpaired.
yosys read_liberty -lib {*}$libs
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv

# Cells without a model (macros, pads, clock gates) are read as free.
# Their outputs are shared by both designs.
yosys equiv_simple -seq 2 -ignore-unknown-cells

# Induction only for the proof. A control run stops after the direct
# proofs, which already show each point that differs.
if {$env(EQUIV_INDUCT)} {
  yosys equiv_induct -seq 2 -ignore-unknown-cells
}
yosys tee -o $env(EQUIV_REPORT) equiv_status
