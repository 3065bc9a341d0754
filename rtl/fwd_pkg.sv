// ----------------------------------------------------------------------------
// fwd_pkg.sv    Shared sizes of the forwarding switch
// ----------------------------------------------------------------------------

package fwd_pkg;

  localparam int PORTS       = 3;
  localparam int DATA_W      = 128;
  localparam int BCNT_W      = 5;
  localparam int FIFO_DEPTH  = 256;
  localparam int PTR_W       = 8;
  localparam int COUNT_W     = 9;
  localparam int DESC_COUNT  = 16;
  localparam int DESC_W      = 4;
  localparam int CREDIT_W    = 9;
  localparam int ENTRY_W     = 32;

  // Port numbers, also the bits of a destination mask
  localparam int PORT_UP_DN  = 0;
  localparam int PORT_LOC    = 1;
  localparam int PORT_BYP    = 2;

endpackage
