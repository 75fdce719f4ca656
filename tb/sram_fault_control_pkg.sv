package sram_fault_control_pkg;

  // a macro kind is named by its data and address widths (48 and 8 for the cache data macros)
  int data_bits = 0;
  int address_bits = 0;
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;
  logic [63:0] flip_mask = '0;

endpackage
