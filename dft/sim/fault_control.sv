// ====================================================================
// fault_control.sv  Stuck-at injection sites driven by the bench
// ====================================================================

package fault_control;

  int   site      = -1;
  logic value     = 1'b0;
  bit   active    = 1'b0;
  logic site_good = 1'bx;

endpackage

module fault_site #(parameter int SITE = 0) (
  input  wire good,
  output wire seen
);

  assign seen = (fault_control::active && fault_control::site == SITE) ? fault_control::value : good;

  // The chosen site's fault-free value, so the bench can tell whether
  // a capture edge saw the fault activated
  always @(good, fault_control::site)
    if (fault_control::site == SITE)
      fault_control::site_good = good;

endmodule
