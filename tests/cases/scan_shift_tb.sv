// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift a known pattern through all nine chains
// ----------------------------------------------------------------------------

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int WINDOW = 64;

  logic             clk;
  logic             pclk;
  logic             rst_n;
  logic             presetn;
  logic             test_mode;
  logic             scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  string lengths;
  int length [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;

  scan_shift_dut u_dut (
    .clk      (clk),
    .pclk     (pclk),
    .rst_n    (rst_n),
    .presetn  (presetn),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clocks, both at 40 ns
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #20ns;
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // Bit k shifted into a chain: 32 alternating bits, then one 1 among
  // zeros at a place that differs from chain to chain
  function automatic logic pattern(int chain, int k);
    if (k < WINDOW / 2) begin
      return logic'(k % 2);
    end
    return logic'(k == WINDOW / 2 + 3 + chain);
  endfunction

  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_in   = '0;

    // Chain lengths
    if (!$value$plusargs("lengths=%s", lengths) ||
        $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                length[3], length[4], length[5], length[6], length[7], length[8]) != CHAINS) begin
      $display("FAIL  chains  no nine lengths given");
      $fatal(1);
    end
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $display("FAIL  chain %0d  length %0d", c, length[c]);
        $fatal(1);
      end
      errors[c]      = 0;
      first_error[c] = -1;
      if (length[c] + WINDOW > cycles) begin
        cycles = length[c] + WINDOW;
      end
    end

    // Shift and compare
    // Before rising edge t, scan_out shows the bit that entered at edge
    // t - length.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t - length[c] >= 0 && t - length[c] < WINDOW) begin
          if (scan_out[c] !== pattern(c, t - length[c])) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = t - length[c];
            end
          end
        end
        scan_in[c] = t < WINDOW ? pattern(c, t) : 1'b0;
      end
    end

    // Verdict
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("PASS  chain %0d  %0d flops, %0d bits out after %0d cycles",
                 c, length[c], WINDOW, length[c]);
      end else begin
        $display("FAIL  chain %0d  %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 c, length[c], errors[c], WINDOW, first_error[c]);
      end
    end
    $display("DONE  %0d cycles", cycles);
    $finish;
  end

endmodule
