// ----------------------------------------------------------------------------
// table_input_sync.v    Table fed by registers without asynchronous reset
// ----------------------------------------------------------------------------

module table_inputs (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         lookup_req,
  input         table_write,
  input  [7:0]  id,
  input  [31:0] wdata,
  input         state_in,
  output [31:0] entry
);

  wire        one;
  wire        zero;
  wire        srst_meta;
  wire        srst_n;
  wire        state;
  wire        enable_next;
  wire        enable;
  wire        write_next;
  wire        write;
  wire        read;
  wire [7:0]  addr;
  wire [7:0]  addr_buffered;
  wire [31:0] din;

  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_tielo tie_low (.L_LO(zero));

  // Reset synchronized on both edges
  sg13g2_dfrbpq_1 srst_meta_reg (.CLK(clk), .D(rst_n), .RESET_B(one), .Q(srst_meta));
  sg13g2_dfrbpq_1 srst_reg (.CLK(clk), .D(srst_meta), .RESET_B(one), .Q(srst_n));

  // Core state with an asynchronous reset, seen only through the scan input
  sg13g2_dfrbpq_1 state_reg (.CLK(clk), .D(state_in), .RESET_B(rst_n), .Q(state));

  // Table input registers
  sg13g2_and2_1 enable_gate (.A(lookup_req), .B(srst_n), .X(enable_next));
  sg13g2_sdfrbpq_1 enable_reg (.CLK(clk), .D(enable_next), .SCD(state), .SCE(scan_en), .RESET_B(one), .Q(enable));
  sg13g2_and2_1 write_gate (.A(table_write), .B(srst_n), .X(write_next));
  sg13g2_dfrbpq_1 write_reg (.CLK(clk), .D(write_next), .RESET_B(one), .Q(write));
  sg13g2_inv_1 read_inv (.A(write), .Y(read));
  sg13g2_dfrbpq_1 addr_reg [7:0] (.CLK(clk), .D(id), .RESET_B(one), .Q(addr));
  sg13g2_buf_2 addr_buf [7:0] (.A(addr), .X(addr_buffered));
  sg13g2_dfrbpq_1 din_reg [31:0] (.CLK(clk), .D(wdata), .RESET_B(one), .Q(din));

  RM_IHPSG13_1P_256x32_c2_bm_bist table_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr_buffered),
    .A_DIN      (din),
    .A_DLY      (one),
    .A_DOUT     (entry),
    .A_BM       ({32{one}}),
    .A_BIST_CLK (zero),
    .A_BIST_EN  (zero),
    .A_BIST_MEN (zero),
    .A_BIST_WEN (zero),
    .A_BIST_REN (zero),
    .A_BIST_ADDR({8{zero}}),
    .A_BIST_DIN ({32{zero}}),
    .A_BIST_BM  ({32{zero}})
  );

endmodule
