// Port enables of the SRAM models, for the testbench's activity checks

// Every SRAM model includes this file, so the guard keeps it to one copy. The counts are kept per macro type
// and port, not per instance, because instance names differ between the RTL and the flat netlists.
`ifndef SRAM_ACTIVITY_PKG_SV
`define SRAM_ACTIVITY_PKG_SV

package sram_activity_pkg;

  localparam int SRAM_256X32 = 0;
  localparam int SRAM_512X32 = 1;

  // chip selects taken at a rising edge, summed over all instances of a type
  longint unsigned port0_writes [2] = '{0, 0};
  longint unsigned port0_reads [2] = '{0, 0};
  longint unsigned port1_reads [2] = '{0, 0};

endpackage

`endif
