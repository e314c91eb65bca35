// ============================================================================
// sram_fault_pkg.sv  Read-error injection for the SRAM models
// ============================================================================

package sram_fault_pkg;

  // tag arrays
  bit          tag_flip_on      = 1'b0;
  logic [7:0]  tag_flip_address = 8'd0;
  logic [63:0] tag_flip_mask    = 64'd0;

  // key arrays
  bit          key_flip_on      = 1'b0;
  logic [7:0]  key_flip_address = 8'd0;
  logic [31:0] key_flip_mask    = 32'd0;

endpackage
