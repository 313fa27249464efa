// ====================================================================
// fault_control.sv  Stuck-at injection sites driven by the bench
// ====================================================================

package fault_control;

  int   site   = -1;
  logic value  = 1'b0;
  bit   active = 1'b0;

endpackage

module fault_site #(parameter int SITE = 0) (
  input  wire good,
  output wire seen
);

  assign seen = (fault_control::active && fault_control::site == SITE) ? fault_control::value : good;

endmodule
