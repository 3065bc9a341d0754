// ----------------------------------------------------------------------------
// reset_x_tb.sv    Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  reg          clk       = 1'b0;
  reg          pclk      = 1'b0;
  reg          rst_n     = 1'b1;
  reg          presetn   = 1'b1;
  reg          psel      = 1'b0;
  reg          penable   = 1'b0;
  reg          pwrite    = 1'b0;
  reg  [11:0]  paddr     = 12'h000;
  reg  [31:0]  pwdata    = 32'h0;
  reg          test_mode = 1'b0;
  reg          scan_en   = 1'b0;
  reg  [8:0]   scan_in   = 9'h000;
  reg  [2:0]   rx_valid  = 3'b000;
  reg  [2:0]   rx_sop    = 3'b000;
  reg  [2:0]   rx_eop    = 3'b000;
  reg  [2:0]   rx_err    = 3'b000;
  reg  [4:0]   rx_bcnt   = 5'd0;
  reg  [127:0] rx_data   = 128'h0;
  reg  [2:0]   tx_credit = 3'b000;

  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [8:0]   scan_out;
  wire [2:0]   rx_credit;
  wire [2:0]   tx_valid;
  wire [2:0]   tx_sop;
  wire [2:0]   tx_eop;
  wire [2:0]   tx_err;
  wire [4:0]   dn_bcnt;
  wire [4:0]   loc_bcnt;
  wire [4:0]   byp_bcnt;
  wire [127:0] dn_data;
  wire [127:0] loc_data;
  wire [127:0] byp_data;

  integer      faults    = 0;
  integer      checked   = 0;
  reg          judge     = 1'b0;

  always #3.75 clk = ~clk;

  initial begin
    #1.3;
    forever #10 pclk = ~pclk;
  end

  mattole_fwd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .up_rx_valid  (rx_valid[0]),
    .up_rx_sop    (rx_sop[0]),
    .up_rx_eop    (rx_eop[0]),
    .up_rx_bcnt   (rx_bcnt),
    .up_rx_err    (rx_err[0]),
    .up_rx_data   (rx_data),
    .up_rx_credit (rx_credit[0]),
    .loc_rx_valid (rx_valid[1]),
    .loc_rx_sop   (rx_sop[1]),
    .loc_rx_eop   (rx_eop[1]),
    .loc_rx_bcnt  (rx_bcnt),
    .loc_rx_err   (rx_err[1]),
    .loc_rx_data  (rx_data),
    .loc_rx_credit(rx_credit[1]),
    .byp_rx_valid (rx_valid[2]),
    .byp_rx_sop   (rx_sop[2]),
    .byp_rx_eop   (rx_eop[2]),
    .byp_rx_bcnt  (rx_bcnt),
    .byp_rx_err   (rx_err[2]),
    .byp_rx_data  (rx_data),
    .byp_rx_credit(rx_credit[2]),
    .dn_tx_valid  (tx_valid[0]),
    .dn_tx_sop    (tx_sop[0]),
    .dn_tx_eop    (tx_eop[0]),
    .dn_tx_bcnt   (dn_bcnt),
    .dn_tx_err    (tx_err[0]),
    .dn_tx_data   (dn_data),
    .dn_tx_credit (tx_credit[0]),
    .loc_tx_valid (tx_valid[1]),
    .loc_tx_sop   (tx_sop[1]),
    .loc_tx_eop   (tx_eop[1]),
    .loc_tx_bcnt  (loc_bcnt),
    .loc_tx_err   (tx_err[1]),
    .loc_tx_data  (loc_data),
    .loc_tx_credit(tx_credit[1]),
    .byp_tx_valid (tx_valid[2]),
    .byp_tx_sop   (tx_sop[2]),
    .byp_tx_eop   (tx_eop[2]),
    .byp_tx_bcnt  (byp_bcnt),
    .byp_tx_err   (tx_err[2]),
    .byp_tx_data  (byp_data),
    .byp_tx_credit(tx_credit[2])
  );

  // Control outputs, sampled just before each core edge
  always @(negedge clk) begin
    #3.5;
    if (judge) begin
      checked = checked + 1;
      if (^{rx_credit, tx_valid, tx_sop, tx_eop, tx_err, pready, pslverr, scan_out} === 1'bx) begin
        faults = faults + 1;
        if (faults <= 5)
          $display("unknown control output at %0d ns: credit %b valid %b sop %b eop %b err %b pready %b pslverr %b scan_out %b",
                   $time, rx_credit, tx_valid, tx_sop, tx_eop, tx_err, pready, pslverr, scan_out);
      end
    end
  end

  // APB read of CTRL once both resets are released
  task apb_read_ctrl;
    integer waited;
    begin
      @(negedge pclk);
      psel    = 1'b1;
      paddr   = 12'hC00;
      pwrite  = 1'b0;
      @(negedge pclk);
      penable = 1'b1;
      waited  = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < 100) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (pready !== 1'b1) begin
        $display("APB read of CTRL did not end");
        faults = faults + 1;
      end
      @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  initial begin
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;

    // Reset has acted after a few cycles of both clocks
    repeat (6) @(posedge pclk);
    judge = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(posedge clk);
    apb_read_ctrl;
    repeat (40) @(posedge clk);

    if (faults == 0 && checked > 0)
      $display("RESET_X PASS: %0d samples", checked);
    else
      $display("RESET_X FAIL: %0d of %0d samples", faults, checked);
    $finish;
  end

endmodule
