// ----------------------------------------------------------------------------
// fwd_apb.sv    APB slave, registers and core crossing
// ----------------------------------------------------------------------------

module fwd_apb
  import fwd_pkg::*;
(
  // APB domain
  input  logic                            pclk,
  input  logic                            apb_rst_n,
  input  logic                            xing_prst_n,
  input  logic                            core_running,
  input  logic                            psel,
  input  logic                            penable,
  input  logic                            pwrite,
  input  logic [11:0]                     paddr,
  input  logic [31:0]                     pwdata,
  output logic [31:0]                     prdata,
  output logic                            pready,
  output logic                            pslverr,

  // Core domain
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            xing_srst_n,
  input  logic                            scan_en,

  output logic [PORTS-1:0]                enable,
  output logic [7:0]                      timeout,

  output logic [PORTS-1:0]                table_req,
  output logic                            table_write,
  output logic [7:0]                      table_index,
  output logic [ENTRY_W-1:0]              table_wdata,
  input  logic [PORTS-1:0]                table_done,
  input  logic [PORTS-1:0][ENTRY_W-1:0]   table_rdata,

  output logic [3:0]                      stat_sel,
  input  logic [31:0]                     stat_rdata,

  input  logic [PORTS-1:0][COUNT_W-1:0]   fifo_used
);

  localparam logic [1:0] REGISTER_PAGE = 2'd3;
  localparam logic [7:0] CTRL_WORD     = 8'h00;
  localparam logic [7:0] STATUS_WORD   = 8'h01;

  // APB side
  logic [1:0]       settle_count;
  logic             settled;
  logic             busy;
  logic             responded;
  logic             pending;
  logic             pending_seen;
  logic             decide;
  logic             refuse;
  logic             start;
  logic             finish;
  logic             abandon;
  logic             request;
  logic [11:0]      request_address;
  logic             request_write;
  logic [31:0]      apb_data;
  logic             acknowledge_synced;
  logic             acknowledge_seen;
  logic             core_ready;
  logic             core_ok;

  // Core side
  logic             request_seen;
  logic             armed;
  logic             execute;
  logic             table_busy;
  logic             acknowledge;
  logic             dropped;
  logic             core_idle;
  logic             core_start;
  logic [1:0]       page;
  logic [1:0]       byte_offset;
  logic [31:0]      read_data;
  logic             core_error;

  // Decode and sequence
  logic [PORTS-1:0] page_select;
  logic             misaligned;
  logic             table_hit;
  logic             ctrl_hit;
  logic             status_hit;
  logic             counter_hit;
  logic [3:0]       counter_group;
  logic             access_error;
  logic             table_go;
  logic             register_done;
  logic             table_finish;
  logic             complete;
  logic [31:0]      register_value;
  logic [31:0]      table_value;

  // --------------------------------------------------------------------------
  // Synchronizers into pclk
  // --------------------------------------------------------------------------

  // Only the APB reset clears this half. The core reset reaches it as data:
  // core_running is rst_n through a synchronizer of its own, and armed and
  // acknowledge fall with the core half's synchronous reset. No register here
  // samples a signal that rst_n changes asynchronously.
  fwd_sync u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  fwd_sync u_ready_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (armed),
    .q    (core_ready)
  );

  // The acknowledge takes one stage more than core_running. The core half
  // goes on for up to three clk cycles after rst_n falls, so it may
  // acknowledge after the assertion; that acknowledge is seen no earlier than
  // the edge at which core_running falls, and finish needs core_ok there, so
  // the access is abandoned.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  assign core_ok = core_ready & core_running;

  // --------------------------------------------------------------------------
  // APB access control
  // --------------------------------------------------------------------------

  // Accesses wait three cycles after the APB reset, so that core_ready and
  // core_running are real samples. The core half, reset by the same pulse,
  // is armed again well within that time because clk is the faster clock.
  assign settled = &settle_count;

  // A response stays marked until the master leaves the access phase, so the
  // edge that completes one access can never start another.
  assign pending = psel & penable & ~responded & ~busy & settled;

  // An access is decided at the second edge of its access phase. core_ok is
  // then rst_n and armed as they were at the edge that ended the setup phase
  // or later, never values held from before a stop of pclk between accesses,
  // however long the stop and whatever rst_n did during it.
  assign decide  = pending & pending_seen;
  assign refuse  = decide & ~core_ok;
  assign start   = decide & core_ok & ~acknowledge_seen;
  assign finish  = busy & core_ok & acknowledge_seen;
  assign abandon = busy & ~core_ok;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_count <= '0;
      pending_seen <= 1'b0;
      responded    <= 1'b0;
      busy         <= 1'b0;
      pready       <= 1'b0;
      pslverr      <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      pending_seen <= pending;
      responded    <= refuse | finish | abandon | (responded & psel & penable);
      busy         <= start | (busy & ~finish & ~abandon);
      pready       <= refuse | finish | abandon;
      if (finish) begin
        pslverr <= core_error;
      end else begin
        pslverr <= refuse | abandon;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request and held fields
  // --------------------------------------------------------------------------

  // The crossing reset drops the request at once when rst_n is asserted and
  // lets it go at the second pclk edge that finds rst_n high. An access
  // starts only on core_running, which is rst_n as it was two pclk edges
  // earlier, so that release has always come by the edge that starts it. An
  // assertion after that drops the request, and core_running then falls and
  // the access is abandoned.
  always_ff @(posedge pclk or negedge xing_prst_n) begin
    if (!xing_prst_n) begin
      request <= 1'b0;
    end else begin
      request <= start | (request & ~finish & ~abandon);
    end
  end

  // No reset on the held fields, so that an APB reset cannot change them
  // under a core capture. Write data and read data share one register,
  // because prdata only counts in the cycle that pready is high.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= paddr;
      request_write   <= pwrite;
    end
  end

  logic data_clk;

  fwd_clock_gate u_data_gate (
    .clk    (pclk),
    .enable (start | finish),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    apb_data <= start ? pwdata : read_data;
  end

  assign prdata = apb_data;

  // --------------------------------------------------------------------------
  // Synchronizer into clk
  // --------------------------------------------------------------------------

  fwd_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_seen)
  );

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  assign core_idle  = armed & ~execute & ~table_busy & ~acknowledge;
  assign core_start = core_idle & request_seen;

  logic request_clk;

  fwd_clock_gate u_request_gate (
    .clk    (clk),
    .enable (core_start),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    page        <= request_address[11:10];
    table_index <= request_address[9:2];
    byte_offset <= request_address[1:0];
    table_write <= request_write;
    table_wdata <= apb_data;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_page
    assign page_select[p] = page == 2'(p);
  end

  // Counters sit at word 0x10 + 4 * group + port of the register page
  assign counter_group = table_index[5:2] - 4'd4;
  assign stat_sel      = 4'(counter_group * 4'd3) + {2'b00, table_index[1:0]};

  assign misaligned  = |byte_offset;
  assign table_hit   = page != REGISTER_PAGE;
  assign ctrl_hit    = ~table_hit & (table_index == CTRL_WORD);
  assign status_hit  = ~table_hit & (table_index == STATUS_WORD);
  assign counter_hit = ~table_hit
                     & (table_index[7:6] == 2'd0)
                     & (counter_group < 4'd5)
                     & (table_index[1:0] != 2'd3);

  assign access_error = misaligned
                      | ~(table_hit | ctrl_hit | status_hit | counter_hit)
                      | (table_write & (status_hit | counter_hit));

  always_comb begin
    register_value = '0;
    register_value = register_value | ({32{ctrl_hit}} & 32'({timeout, 5'b0, enable}));
    register_value = register_value | ({32{status_hit}} & 32'(fifo_used));
    register_value = register_value | ({32{counter_hit}} & stat_rdata);
  end

  always_comb begin
    table_value = '0;
    for (int port = 0; port < PORTS; port++) begin
      table_value = table_value | ({32{page_select[port]}} & table_rdata[port]);
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  assign table_go      = execute & table_hit & ~misaligned;
  assign register_done = execute & ~table_go;
  assign table_finish  = table_busy & |table_done;
  assign complete      = register_done | table_finish;

  // After its reset the core half waits for the request to be low, so a
  // request that was high across the reset is never performed. A request
  // seen low while busy was given up by the APB side, so it is not answered.
  always_ff @(posedge clk) begin
    if (!xing_srst_n) begin
      armed       <= 1'b0;
      execute     <= 1'b0;
      table_busy  <= 1'b0;
      table_req   <= '0;
      acknowledge <= 1'b0;
      dropped     <= 1'b0;
    end else begin
      armed       <= armed | ~request_seen;
      execute     <= core_start;
      table_busy  <= table_go | (table_busy & ~table_finish);
      table_req   <= table_go ? page_select : '0;
      acknowledge <= (complete & request_seen & ~dropped) | (acknowledge & request_seen);
      dropped     <= ~core_start & (dropped | ~request_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic response_clk;

  fwd_clock_gate u_response_gate (
    .clk    (clk),
    .enable (register_done | table_finish),
    .scan_en(scan_en),
    .gclk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data <= register_done ? register_value : table_value;
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      core_error <= access_error;
    end
  end

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable  <= '0;
      timeout <= '0;
    end else if (register_done & ctrl_hit & table_write & ~misaligned) begin
      enable  <= table_wdata[PORTS-1:0];
      timeout <= table_wdata[15:8];
    end
  end

endmodule
