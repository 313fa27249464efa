# ====================================================================
# pdn.tcl  Core ring, straps, macro straps and rails
# ====================================================================

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

# Cells and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# SRAM periphery and array both run from the core supply
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The ring lies in the 60 um gap between core and pads. The supply
# pads are joined to it after the grid is built (pad_straps.tcl). Its
# halves are 5 um apart, the kit's least space beside a TopMetal2 line
# wider than 5 um over a run of more than 50 um (rule TM2.bR).
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 \
  -core_offsets 8.0

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.48 \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 60.48 \
  -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The SRAM supply pins run north to south on Metal4 and the core grid
# does not reach them. Metal5 straps across each macro take them up to
# TopMetal1. The outer straps lie within 38 um of the pin edge, where
# the short periphery pins end, in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.2 -pitch 39.6 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
