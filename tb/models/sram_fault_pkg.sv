// Tile macro fault injection

package sram_fault_pkg;

  // Set fault_enable in the bench; the macro whose path holds both names gets a stuck bit
  bit fault_enable = 1'b0;
  string fault_head = "u_head_0.";
  string fault_macro = "g_bank[0].g_half[0].";
  int fault_addr = 0;
  int fault_bit = 0;
  bit fault_value = 1'b1;

endpackage
