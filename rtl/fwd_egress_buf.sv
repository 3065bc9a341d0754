// ----------------------------------------------------------------------------
// fwd_egress_buf.sv    Egress flop buffer, credits, output register
// ----------------------------------------------------------------------------

module fwd_egress_buf
  import fwd_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // From the rewriter
  input  logic              in_valid,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [BCNT_W-1:0] in_bcnt,
  input  logic              in_err,
  input  logic [DATA_W-1:0] in_data,

  // Read admission for the FIFOs
  input  logic              read_issue,
  output logic              space_ok,

  // Link pins
  output logic              tx_valid,
  output logic              tx_sop,
  output logic              tx_eop,
  output logic [BCNT_W-1:0] tx_bcnt,
  output logic              tx_err,
  output logic [DATA_W-1:0] tx_data,
  input  logic              tx_credit,

  output logic              stat_tx_packet
);

  localparam int                  SLOT_W     = DATA_W + BCNT_W + 3;
  localparam int                  INDEX_W    = $clog2(DEPTH);
  localparam int                  FILL_W     = $clog2(DEPTH + 1);
  localparam logic [CREDIT_W-1:0] CREDIT_MAX = CREDIT_W'(256);

  logic                      credit_in;
  logic                      credit_accept;
  logic [CREDIT_W-1:0]       credits;
  logic [CREDIT_W-1:0]       space;

  logic [SLOT_W-1:0]         slot [DEPTH];
  logic [DEPTH-1:0]          slot_write;
  logic [INDEX_W-1:0]        head;
  logic [INDEX_W-1:0]        tail;
  logic [FILL_W-1:0]         fill;
  logic [SLOT_W-1:0]         incoming;
  logic [SLOT_W-1:0]         outgoing;

  logic                      empty;
  logic                      full;
  logic                      can_send;
  logic                      send_stored;
  logic                      bypass;
  logic                      send;
  logic                      store;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= tx_credit;
    end
  end

  // Saturating count
  assign credit_accept = credit_in & (credits != CREDIT_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_W'(credit_accept) - CREDIT_W'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Read admission
  // --------------------------------------------------------------------------

  // space holds credits + free slots - flits in flight as one counter.
  // Sends, stores and bypasses leave that sum unchanged, so only a credit
  // and a read move it, and space_ok comes straight from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= CREDIT_W'(DEPTH);
    end else begin
      space <= space + CREDIT_W'(credit_accept) - CREDIT_W'(read_issue);
    end
  end

  // One read in any two cycles
  assign space_ok = (space != '0) & ~read_issue;

  // --------------------------------------------------------------------------
  // Send decision
  // --------------------------------------------------------------------------

  assign empty       = fill == '0;
  assign full        = fill == FILL_W'(DEPTH);
  assign can_send    = (credits != '0) & ~tx_valid;
  assign send_stored = can_send & ~empty;
  assign bypass      = can_send & empty & in_valid;
  assign send        = send_stored | bypass;
  assign store       = in_valid & ~bypass;

  // --------------------------------------------------------------------------
  // Buffer pointers
  // --------------------------------------------------------------------------

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (send_stored) begin
        head <= next_index(head);
      end
      if (store) begin
        tail <= next_index(tail);
      end
      fill <= fill + FILL_W'(store) - FILL_W'(send_stored);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer slots
  // --------------------------------------------------------------------------

  assign incoming = {in_sop, in_eop, in_bcnt, in_err, in_data};

  // Each slot is clocked only when it is written, which removes the hold
  // mux in front of every data flop.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic              slot_clk;
    logic [SLOT_W-1:0] stored;

    assign slot_write[k] = store & (tail == INDEX_W'(k));

    fwd_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_write[k]),
      .scan_en  (scan_en),
      .gclk     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= incoming;
    end

    assign slot[k] = stored;
  end

  // Oldest slot, or the arriving flit when empty
  assign outgoing = empty ? incoming : slot[head];

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic tx_clk;

  fwd_clock_gate u_tx_gate (
    .clk    (clk),
    .enable (send),
    .scan_en(scan_en),
    .gclk   (tx_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_sop  <= 1'b0;
      tx_eop  <= 1'b0;
      tx_bcnt <= '0;
      tx_err  <= 1'b0;
    end else begin
      tx_sop  <= outgoing[SLOT_W-1];
      tx_eop  <= outgoing[SLOT_W-2];
      tx_bcnt <= outgoing[SLOT_W-3 -: BCNT_W];
      tx_err  <= outgoing[DATA_W];
    end
  end

  always_ff @(posedge tx_clk) begin
    tx_data <= outgoing[DATA_W-1:0];
  end

  assign stat_tx_packet = tx_valid & tx_eop;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    overflow_check  : assert (!store || !full || send_stored);
    credit_check    : assert (!send || credits != '0);
    admission_check : assert (!read_issue || space != '0);
  end

endmodule
