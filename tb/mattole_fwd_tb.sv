// ----------------------------------------------------------------------------
// mattole_fwd_tb.sv    Self-checking testbench of the forwarding switch
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mattole_fwd_tb;

  // --------------------------------------------------------------------------
  // Sizes and register offsets
  // --------------------------------------------------------------------------

  localparam int PORTS        = 3;
  localparam int DESCRIPTORS  = 16;
  localparam int MAX_FLITS    = 256;
  localparam int LATENCY_MAX  = 14;
  localparam int PORT_RATE    = 2;
  localparam int BURST        = 1;

  localparam bit [11:0] CTRL         = 12'hC00;
  localparam bit [11:0] STATUS       = 12'hC04;
  localparam bit [11:0] RX_PACKETS   = 12'hC40;
  localparam bit [11:0] DROP_PACKETS = 12'hC50;
  localparam bit [11:0] DROP_FLITS   = 12'hC60;
  localparam bit [11:0] ERR_PACKETS  = 12'hC70;
  localparam bit [11:0] TX_PACKETS   = 12'hC80;

  localparam int UP  = 0;
  localparam int LOC = 1;
  localparam int BYP = 2;
  localparam int DN  = 0;

  // Table entries set up by every run
  localparam int STREAM_BASE  = 8'h40;
  localparam int ID_NO_LIMIT  = 8'h60;
  localparam int ID_LIMIT_1   = 8'h61;
  localparam int ID_LIMIT_5   = 8'h62;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    bit         sop;
    bit         eop;
    bit         err;
    bit [4:0]   bcnt;
    bit [127:0] data;
    int         gap;
    int         serial;
    bit         timed;
  } wire_flit_t;

  // --------------------------------------------------------------------------
  // Packets as seen by the scoreboard
  // --------------------------------------------------------------------------

  class Packet;
    byte unsigned bytes[$];
    int           bcnt[$];
    bit           err[$];
    longint       stamp[$];
    int           serial;
    bit           timed;
    bit           err_any;
    bit [31:0]    entry;
  endclass

  // Per-port queues are objects, and are changed only through a handle held
  // in a local variable. Verilator applies push_back and pop_front on an
  // element of an array of queues, or on a member reached through an indexed
  // handle, to an unset temporary, and the entries are lost.
  class Queue #(type T = int);
    T items[$];
  endclass

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real    clk_period  = 7.5;
  real    pclk_period = 20.0;
  logic   clk         = 1'b0;
  logic   pclk        = 1'b0;
  logic   clk_probe   = 1'b0;
  logic   pclk_probe  = 1'b0;
  longint cycle       = 0;

  // Outputs are read 0.3 ns before the rising edge and inputs change on the
  // falling edge, so neither side races the switch's own flops.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.5;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0 - 0.3);
      clk_probe = 1'b1;
      #(0.3);
      clk_probe = 1'b0;
      clk       = 1'b1;
      cycle     = cycle + 1;
    end
  end

  // pclk starts out of phase with clk and its period is no multiple of it.
  // While pclk_stopped is set, pclk stops low at its next falling edge; its
  // next rising edge comes half a period after the flag is cleared.
  logic   pclk_stopped = 1'b0;

  initial begin : apb_clock
    #(3.3);
    forever begin
      #(pclk_period / 2.0);
      pclk = 1'b0;
      if (pclk_stopped)
        wait (pclk_stopped == 1'b0);
      #(pclk_period / 2.0 - 1.0);
      pclk_probe = 1'b1;
      #(1.0);
      pclk_probe = 1'b0;
      pclk       = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic        rst_n     = 1'b1;
  logic        presetn   = 1'b1;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [11:0] paddr     = '0;
  logic [31:0] pwdata    = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [8:0]  scan_in   = '0;
  logic [8:0]  scan_out;

  logic [PORTS-1:0] rx_valid  = '0;
  logic [PORTS-1:0] rx_sop    = '0;
  logic [PORTS-1:0] rx_eop    = '0;
  logic [PORTS-1:0] rx_err    = '0;
  logic [4:0]       rx_bcnt   [PORTS];
  logic [127:0]     rx_data   [PORTS];
  logic [PORTS-1:0] rx_credit;

  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_sop;
  logic [PORTS-1:0] tx_eop;
  logic [PORTS-1:0] tx_err;
  logic [4:0]       tx_bcnt   [PORTS];
  logic [127:0]     tx_data   [PORTS];
  logic [PORTS-1:0] tx_credit = '0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rx_bcnt[p] = '0;
      rx_data[p] = '0;
    end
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
    .up_rx_valid  (rx_valid[UP]),
    .up_rx_sop    (rx_sop[UP]),
    .up_rx_eop    (rx_eop[UP]),
    .up_rx_bcnt   (rx_bcnt[UP]),
    .up_rx_err    (rx_err[UP]),
    .up_rx_data   (rx_data[UP]),
    .up_rx_credit (rx_credit[UP]),
    .loc_rx_valid (rx_valid[LOC]),
    .loc_rx_sop   (rx_sop[LOC]),
    .loc_rx_eop   (rx_eop[LOC]),
    .loc_rx_bcnt  (rx_bcnt[LOC]),
    .loc_rx_err   (rx_err[LOC]),
    .loc_rx_data  (rx_data[LOC]),
    .loc_rx_credit(rx_credit[LOC]),
    .byp_rx_valid (rx_valid[BYP]),
    .byp_rx_sop   (rx_sop[BYP]),
    .byp_rx_eop   (rx_eop[BYP]),
    .byp_rx_bcnt  (rx_bcnt[BYP]),
    .byp_rx_err   (rx_err[BYP]),
    .byp_rx_data  (rx_data[BYP]),
    .byp_rx_credit(rx_credit[BYP]),
    .dn_tx_valid  (tx_valid[DN]),
    .dn_tx_sop    (tx_sop[DN]),
    .dn_tx_eop    (tx_eop[DN]),
    .dn_tx_bcnt   (tx_bcnt[DN]),
    .dn_tx_err    (tx_err[DN]),
    .dn_tx_data   (tx_data[DN]),
    .dn_tx_credit (tx_credit[DN]),
    .loc_tx_valid (tx_valid[LOC]),
    .loc_tx_sop   (tx_sop[LOC]),
    .loc_tx_eop   (tx_eop[LOC]),
    .loc_tx_bcnt  (tx_bcnt[LOC]),
    .loc_tx_err   (tx_err[LOC]),
    .loc_tx_data  (tx_data[LOC]),
    .loc_tx_credit(tx_credit[LOC]),
    .byp_tx_valid (tx_valid[BYP]),
    .byp_tx_sop   (tx_sop[BYP]),
    .byp_tx_eop   (tx_eop[BYP]),
    .byp_tx_bcnt  (tx_bcnt[BYP]),
    .byp_tx_err   (tx_err[BYP]),
    .byp_tx_data  (tx_data[BYP]),
    .byp_tx_credit(tx_credit[BYP])
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  int          errors          = 0;
  longint      watchdog_cycles = 200000;
  bit          judge           = 1'b0;
  bit          judge_apb       = 1'b0;
  int unsigned rng             = 32'h2545_F491;
  int          next_serial     = 1;
  bit          latency_watch   = 1'b0;
  int          latency_worst   = 0;

  // Senders
  Queue #(wire_flit_t) send_queue      [PORTS];
  int                  sender_credits  [PORTS];
  longint              last_sent       [PORTS];
  bit [2:0]            enable_seen     = '0;

  // Receivers
  int                  receiver_offer  [PORTS];
  int                  receiver_delay  [PORTS];
  int                  receiver_jitter [PORTS];
  bit                  receiver_stall  [PORTS];
  int                  offer_left      [PORTS];
  longint              receiver_start  [PORTS];
  Queue #(longint)     return_due      [PORTS];
  int                  switch_credits  [PORTS];
  bit                  out_prev_valid  [PORTS];
  bit                  rx_open         [PORTS];
  Packet               rx_packet       [PORTS];
  Queue #(longint)     out_cycles      [PORTS];
  Queue #(int)         delivered       [PORTS];

  // Reference model of the ingress ports
  bit [31:0]           table_mirror    [PORTS][256];
  bit                  table_known     [PORTS][256];
  bit                  in_open         [PORTS];
  bit                  in_dropping     [PORTS];
  Packet               in_packet       [PORTS];
  Queue #(Packet)      expected        [PORTS][PORTS];
  int unsigned         model_rx        [PORTS];
  int unsigned         model_drop      [PORTS];
  int unsigned         model_flits     [PORTS];
  int unsigned         model_err       [PORTS];
  int unsigned         model_tx        [PORTS];

  // End flit cycle of every delivered packet, by serial and egress port
  longint              end_seen        [int];
  longint              core_release    = 0;

  always @(posedge rst_n)
    core_release = cycle;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      sender_credits[p]  = 0;
      last_sent[p]       = -10;
      receiver_offer[p]  = 16;
      receiver_delay[p]  = 3;
      receiver_jitter[p] = 0;
      receiver_stall[p]  = 1'b0;
      offer_left[p]      = 16;
      receiver_start[p]  = -1;
      switch_credits[p]  = 0;
      out_prev_valid[p]  = 1'b0;
      rx_open[p]         = 1'b0;
      in_open[p]         = 1'b0;
      in_dropping[p]     = 1'b0;
      model_rx[p]        = 0;
      model_drop[p]      = 0;
      model_flits[p]     = 0;
      model_err[p]       = 0;
      model_tx[p]        = 0;
      send_queue[p]      = new();
      return_due[p]      = new();
      out_cycles[p]      = new();
      delivered[p]       = new();
      for (int s = 0; s < PORTS; s++)
        expected[p][s] = new();
      for (int n = 0; n < 256; n++) begin
        table_mirror[p][n] = '0;
        table_known[p][n]  = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic string in_name(int port);
    case (port)
      UP:      return "up_rx";
      LOC:     return "loc_rx";
      default: return "byp_rx";
    endcase
  endfunction

  function automatic string out_name(int port);
    case (port)
      DN:      return "dn_tx";
      LOC:     return "loc_tx";
      default: return "byp_tx";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk_probe) begin
    if (cycle > watchdog_cycles) begin
      $display("FAIL cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Random numbers and CRC-32
  // --------------------------------------------------------------------------

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit [31:0] crc32(byte_queue_t bytes, int count);
    bit [31:0] state = 32'hFFFF_FFFF;
    for (int n = 0; n < count; n++) begin
      state ^= {24'd0, bytes[n]};
      for (int k = 0; k < 8; k++)
        state = state[0] ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
    end
    return ~state;
  endfunction

  // --------------------------------------------------------------------------
  // Ingress reference model
  // --------------------------------------------------------------------------

  function automatic void model_add(Packet packet, wire_flit_t flit);
    for (int b = 0; b < flit.bcnt; b++)
      packet.bytes.push_back(flit.data[8*b +: 8]);
    packet.bcnt.push_back(flit.bcnt);
    packet.stamp.push_back(cycle);
    packet.err_any |= flit.err;
  endfunction

  function automatic void model_close(int port, bit aborted);
    Packet     source = in_packet[port];
    Packet     result;
    bit [2:0]  mask   = source.entry[2:0];
    int        new_id = source.entry[15:8];
    int        limit  = source.entry[23:16];
    int        hop    = source.bytes[1];
    int        flits  = source.bcnt.size();
    int        length = source.bytes.size();
    bit        short_end;
    bit        crc_ok;
    bit        in_error;
    bit [31:0] crc;

    in_open[port] = 1'b0;
    if (mask == 0 || hop == 0 || limit == 0) begin
      model_drop[port]++;
      return;
    end
    model_rx[port]++;

    result          = new();
    result.serial   = source.serial;
    result.timed    = source.timed;
    result.bytes    = source.bytes;
    result.bcnt     = source.bcnt;
    result.stamp    = source.stamp;
    result.bytes[0] = byte'(new_id);
    result.bytes[1] = byte'((hop < limit ? hop : limit) - 1);

    if (aborted) begin
      crc = ~crc32(result.bytes, length);
      for (int k = 0; k < 4; k++)
        result.bytes.push_back(crc[8*k +: 8]);
      result.bcnt.push_back(4);
      in_error = 1'b1;
    end else begin
      short_end = flits > 1 && source.bcnt[flits-1] < 4;
      crc = crc32(source.bytes, length - 4);
      crc_ok = 1'b1;
      for (int k = 0; k < 4; k++)
        if (source.bytes[length-4+k] != crc[8*k +: 8])
          crc_ok = 1'b0;
      in_error = source.err_any || short_end || !crc_ok;
      if (!short_end) begin
        crc = crc32(result.bytes, length - 4);
        if (in_error)
          crc = ~crc;
        for (int k = 0; k < 4; k++)
          result.bytes[length-4+k] = crc[8*k +: 8];
      end
    end

    for (int k = 0; k < result.bcnt.size(); k++)
      result.err.push_back(k == result.bcnt.size() - 1 ? in_error : 1'b0);
    if (in_error)
      model_err[port]++;
    for (int d = 0; d < PORTS; d++) begin
      Queue #(Packet) queue = expected[d][port];
      if (mask[d])
        queue.items.push_back(result);
    end
  endfunction

  function automatic void model_accept(int port, wire_flit_t flit);
    Packet packet;
    if (flit.sop) begin
      if (in_open[port])
        model_close(port, 1'b1);
      in_dropping[port] = 1'b0;
      if (flit.eop && flit.bcnt < 6) begin
        model_drop[port]++;
        model_flits[port]++;
        return;
      end
      if (!table_known[port][flit.data[7:0]])
        fail($sformatf("bench used %s stream 0x%02x before writing its entry",
                       in_name(port), flit.data[7:0]));
      packet          = new();
      packet.serial   = flit.serial;
      packet.timed    = flit.timed;
      packet.entry    = table_mirror[port][flit.data[7:0]];
      in_packet[port] = packet;
      in_open[port]   = 1'b1;
      model_add(packet, flit);
      if (flit.eop)
        model_close(port, 1'b0);
      return;
    end

    if (in_dropping[port] || !in_open[port]) begin
      model_flits[port]++;
      return;
    end

    // The 256th flit without eop is discarded and closes the packet
    if (in_packet[port].bcnt.size() == MAX_FLITS - 1 && !flit.eop) begin
      model_flits[port]++;
      model_close(port, 1'b1);
      in_dropping[port] = 1'b1;
      return;
    end

    model_add(in_packet[port], flit);
    if (flit.eop)
      model_close(port, 1'b0);
  endfunction

  // A time-out closes the open packet as a start flit would cut it. The
  // caller takes it in flit order, between the last flit at the framing
  // stage before the close and the first flit on the pins from its cycle.
  function automatic void model_timeout(int port);
    if (in_open[port])
      model_close(port, 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  function automatic string difference(Packet want, Packet got);
    if (want.bcnt.size() != got.bcnt.size())
      return $sformatf("%0d flits instead of %0d", got.bcnt.size(), want.bcnt.size());
    for (int k = 0; k < want.bcnt.size(); k++) begin
      if (want.bcnt[k] != got.bcnt[k])
        return $sformatf("flit %0d bcnt %0d instead of %0d", k, got.bcnt[k], want.bcnt[k]);
      if (want.err[k] != got.err[k])
        return $sformatf("flit %0d err %0d instead of %0d", k, got.err[k], want.err[k]);
    end
    for (int n = 0; n < want.bytes.size(); n++)
      if (want.bytes[n] != got.bytes[n])
        return $sformatf("byte %0d is 0x%02x instead of 0x%02x", n, got.bytes[n], want.bytes[n]);
    return "";
  endfunction

  function automatic void score(int port, Packet got);
    string report;
    for (int s = 0; s < PORTS; s++) begin
      if (expected[port][s].items.size() > 0 && difference(expected[port][s].items[0], got) == "") begin
        Queue #(Packet) queue   = expected[port][s];
        Queue #(int)    serials = delivered[port];
        Packet          want    = queue.items.pop_front();
        serials.items.push_back(want.serial);
        end_seen[want.serial * 4 + port] = cycle;
        model_tx[port]++;
        if (want.timed) begin
          for (int k = 0; k < want.stamp.size(); k++) begin
            int latency = int'(got.stamp[k] - want.stamp[k]);
            if (latency > latency_worst)
              latency_worst = latency;
            if (latency > LATENCY_MAX)
              fail($sformatf("%s flit %0d of packet %0d took %0d cycles", out_name(port), k,
                             want.serial, latency));
          end
        end
        return;
      end
    end

    report = $sformatf("%s sent an unexpected packet of %0d flits, stream 0x%02x",
                       out_name(port), got.bcnt.size(), got.bytes.size() > 0 ? got.bytes[0] : 0);
    for (int s = 0; s < PORTS; s++)
      if (expected[port][s].items.size() > 0)
        report = {report, $sformatf("; next from %s is packet %0d: %s", in_name(s),
                  expected[port][s].items[0].serial, difference(expected[port][s].items[0], got))};
    fail(report);
  endfunction

  // --------------------------------------------------------------------------
  // Partners and pin checks, core clock
  // --------------------------------------------------------------------------

  function automatic void reset_partners();
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p]     = new();
      sender_credits[p] = 0;
      in_open[p]        = 1'b0;
      in_dropping[p]    = 1'b0;
      offer_left[p]     = receiver_offer[p];
      receiver_start[p] = -1;
      return_due[p]     = new();
      switch_credits[p] = 0;
      out_prev_valid[p] = 1'b0;
      rx_open[p]        = 1'b0;
      model_rx[p]       = 0;
      model_drop[p]     = 0;
      model_flits[p]    = 0;
      model_err[p]      = 0;
      model_tx[p]       = 0;
      for (int s = 0; s < PORTS; s++)
        expected[p][s] = new();
    end
    enable_seen = '0;
  endfunction

  // Senders and receivers drive their pins
  wire_flit_t           flit;
  Queue #(wire_flit_t)  flits_waiting;
  Queue #(longint)      credits_due;

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p]  = 1'b0;
      rx_sop[p]    = 1'b0;
      rx_eop[p]    = 1'b0;
      rx_err[p]    = 1'b0;
      rx_bcnt[p]   = 5'd0;
      tx_credit[p] = 1'b0;
      if (!rst_n)
        continue;

      // Sender
      flits_waiting = send_queue[p];
      if (flits_waiting.items.size() > 0 && sender_credits[p] > 0
          && cycle - last_sent[p] >= flits_waiting.items[0].gap) begin
        flit         = flits_waiting.items.pop_front();
        rx_valid[p]  = 1'b1;
        rx_sop[p]    = flit.sop;
        rx_eop[p]    = flit.eop;
        rx_err[p]    = flit.err;
        rx_bcnt[p]   = flit.bcnt;
        rx_data[p]   = flit.data;
        sender_credits[p]--;
        last_sent[p] = cycle;
        model_accept(p, flit);
      end

      // Receiver
      if (receiver_start[p] < 0)
        receiver_start[p] = cycle + 16 + p;
      if (cycle < receiver_start[p])
        continue;
      if (offer_left[p] > 0) begin
        tx_credit[p] = 1'b1;
        offer_left[p]--;
      end else begin
        credits_due = return_due[p];
        if (!receiver_stall[p] && credits_due.items.size() > 0 && credits_due.items[0] <= cycle) begin
          tx_credit[p] = 1'b1;
          void'(credits_due.items.pop_front());
        end
      end
    end
  end

  int              reset_probes = 0;
  Queue #(longint) credits_owed;
  Queue #(longint) flit_times;
  Packet           assembling;

  always @(posedge clk_probe) begin
    if (!rst_n) begin
      reset_probes++;
      if (reset_probes >= 4)
        judge = 1'b1;
    end else begin
      reset_probes = 0;
    end

    // Link outputs in reset
    if (judge && !rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (rx_credit[p] === 1'b0 && tx_valid[p] === 1'b0 && tx_sop[p] === 1'b0
                && tx_eop[p] === 1'b0 && tx_err[p] === 1'b0)
          else $error("%s or %s output not 0 during core reset", in_name(p), out_name(p));
      end
      reset_partners();
    end

    if (judge && rst_n) begin
      for (int p = 0; p < PORTS; p++) begin

        // Ingress credits
        assert (!$isunknown(rx_credit[p]))
          else $error("%s credit unknown", in_name(p));
        if (rx_credit[p] === 1'b1) begin
          assert (enable_seen[p])
            else $error("%s issued a credit while its enable bit is clear", in_name(p));
          sender_credits[p]++;
          assert (sender_credits[p] <= DESCRIPTORS)
            else $error("%s gave its sender %0d credits", in_name(p), sender_credits[p]);
        end

        // Egress flits
        assert (!$isunknown(tx_valid[p]))
          else $error("%s valid unknown", out_name(p));
        if (tx_valid[p] === 1'b1) begin
          assert (!out_prev_valid[p])
            else $error("%s sent flits in consecutive cycles", out_name(p));
          assert (switch_credits[p] > 0)
            else $error("%s sent a flit without a credit", out_name(p));
          assert (!$isunknown({tx_sop[p], tx_eop[p], tx_err[p], tx_bcnt[p]}))
            else $error("%s flit control unknown", out_name(p));
          assert (tx_bcnt[p] >= 1 && tx_bcnt[p] <= 16 && (tx_eop[p] || tx_bcnt[p] == 16))
            else $error("%s flit with bcnt %0d and eop %0d", out_name(p), tx_bcnt[p], tx_eop[p]);
          switch_credits[p]--;
          credits_owed = return_due[p];
          credits_owed.items.push_back(cycle + receiver_delay[p]
                                       + (receiver_jitter[p] > 0 ? random_range(0, receiver_jitter[p]) : 0));
          flit_times = out_cycles[p];
          flit_times.items.push_back(cycle);

          // Framing
          if (tx_sop[p]) begin
            assert (!rx_open[p])
              else $error("%s started a packet inside a packet", out_name(p));
            assembling   = new();
            rx_packet[p] = assembling;
            rx_open[p]   = 1'b1;
          end else begin
            assert (rx_open[p])
              else $error("%s sent a flit outside a packet", out_name(p));
          end
          if (rx_open[p]) begin
            assembling = rx_packet[p];
            for (int b = 0; b < tx_bcnt[p] && b < 16; b++)
              assembling.bytes.push_back(tx_data[p][8*b +: 8]);
            assembling.bcnt.push_back(tx_bcnt[p]);
            assembling.err.push_back(tx_err[p]);
            assembling.stamp.push_back(cycle);
            assert (assembling.bcnt.size() <= MAX_FLITS)
              else $error("%s packet longer than %0d flits", out_name(p), MAX_FLITS);
            if (tx_eop[p]) begin
              rx_open[p] = 1'b0;
              score(p, assembling);
            end
          end
        end
        out_prev_valid[p] = (tx_valid[p] === 1'b1);
        if (tx_credit[p])
          switch_credits[p]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB pin checks
  // --------------------------------------------------------------------------

  int apb_reset_probes = 0;

  always @(posedge pclk_probe) begin
    if (!presetn) begin
      apb_reset_probes++;
      if (apb_reset_probes >= 3)
        judge_apb = 1'b1;
    end else begin
      apb_reset_probes = 0;
    end
    if (judge_apb && !presetn)
      assert (pready === 1'b0 && pslverr === 1'b0)
        else $error("pready or pslverr not 0 during APB reset");
    if (judge_apb && presetn) begin
      assert (!$isunknown(pready))
        else $error("pready unknown");
      assert (pready !== 1'b1 || (psel && penable))
        else $error("pready outside an access phase");

      // pslverr only counts with pready, but the slave drives it low in
      // every other cycle, as APB recommends, so that is checked as well
      assert (!$isunknown(pslverr))
        else $error("pslverr unknown");
      assert (pslverr !== 1'b1 || pready === 1'b1)
        else $error("pslverr outside a response");
    end
  end

  // --------------------------------------------------------------------------
  // Pin drivers
  // --------------------------------------------------------------------------

  // The APB and reset pins are written by the module-scope processes below
  // alone. Class methods post requests and wait for the results, because a
  // pin that a class method writes directly is not always seen again by the
  // netlist's logic in the simulator in use (Verilator 5.046).
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
  } apb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    bit        abandoned;
    int        cycles;
  } apb_result_t;

  // A level for one pin that the reset driver owns: rst_n, presetn, or pclk
  // running (level 1) or stopped (level 0)
  typedef enum {PIN_RST_N, PIN_PRESETN, PIN_PCLK_RUN} reset_pin_t;

  typedef struct {
    reset_pin_t pin;
    bit         level;
  } reset_request_t;

  apb_request_t   apb_requests   [$];
  apb_result_t    apb_results    [$];
  int             apb_posted     = 0;
  int             apb_completed  = 0;
  event           apb_request_event;
  event           apb_done_event;

  reset_request_t reset_requests [$];
  int             reset_posted   = 0;
  int             reset_applied  = 0;
  event           reset_request_event;
  event           reset_done_event;

  // Resets asserted at 1 ns, then levels as requested
  initial begin : reset_driver
    reset_request_t request;
    #(1.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    forever begin
      while (reset_requests.size() == 0)
        @(reset_request_event);
      while (reset_requests.size() > 0) begin
        request = reset_requests.pop_front();
        case (request.pin)
          PIN_RST_N:    rst_n        = request.level;
          PIN_PRESETN:  presetn      = request.level;
          PIN_PCLK_RUN: pclk_stopped = !request.level;
        endcase
        reset_applied++;
      end
      -> reset_done_event;
    end
  end

  // The master is reset with presetn and abandons its access
  always @(negedge presetn) begin
    psel    = 1'b0;
    penable = 1'b0;
  end

  // APB master, one access at a time from the next falling pclk edge
  initial begin : apb_master
    apb_request_t request;
    apb_result_t  result;
    int           waited;
    int           limit;
    forever begin
      while (apb_requests.size() == 0)
        @(apb_request_event);
      request          = apb_requests[0];
      waited           = 0;
      limit            = request.address < 12'hC00 ? 64 : 32;
      result.rdata     = '0;
      result.error     = 1'b0;
      result.abandoned = 1'b0;
      result.cycles    = 0;

      // Setup phase
      @(negedge pclk);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = request.write;
      paddr   = request.address;
      pwdata  = request.wdata;

      // Access phase
      @(negedge pclk);
      penable = psel;
      forever begin
        @(posedge pclk_probe);
        waited++;
        if (!presetn || !psel) begin
          result.abandoned = 1'b1;
          break;
        end
        if (pready === 1'b1) begin
          result.rdata  = prdata;
          result.error  = pslverr;
          result.cycles = waited + 1;
          break;
        end
        if (waited > limit) begin
          fail($sformatf("APB access to 0x%03x took more than %0d pclk cycles", request.address,
                         limit));
          break;
        end
      end
      @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;

      // Result back to the caller
      void'(apb_requests.pop_front());
      apb_results.push_back(result);
      apb_completed++;
      -> apb_done_event;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus and runs
  // --------------------------------------------------------------------------

  class Bench;

    // pclk cycles of the last APB access that was answered, setup included
    int apb_cycles;

    // --------------------------------------------------------------------------
    // Packet building
    // --------------------------------------------------------------------------

    function int stream(int mask, int priority_class);
      return STREAM_BASE + priority_class * 8 + mask;
    endfunction

    function byte_queue_t make_bytes(int id, int hop, int length, bit corrupt);
      byte_queue_t bytes;
      bit [31:0]   crc;
      bytes.push_back(byte'(id));
      if (length > 1)
        bytes.push_back(byte'(hop));
      if (length < 6) begin
        while (bytes.size() < length)
          bytes.push_back(byte'(random_word()));
        return bytes;
      end
      while (bytes.size() < length - 4)
        bytes.push_back(byte'(random_word()));
      crc = crc32(bytes, length - 4);
      for (int k = 0; k < 4; k++)
        bytes.push_back(crc[8*k +: 8]);

      // A flipped payload bit, or a CRC bit when there is no payload
      if (corrupt)
        bytes[length > 6 ? 2 : length - 1] ^= 8'h10;
      return bytes;
    endfunction

    function int flit_count(int length);
      return (length + 15) / 16;
    endfunction

    function int new_serial();
      next_serial++;
      return next_serial - 1;
    endfunction

    function void queue_flits(int port, byte_queue_t bytes, int first, int last,
                              int gap, int err_flit, bit closed, int serial);
      Queue #(wire_flit_t) queue = send_queue[port];
      int                  total = flit_count(bytes.size());
      for (int k = first; k < last; k++) begin
        wire_flit_t flit;
        int         count = bytes.size() - 16 * k;
        if (count > 16)
          count = 16;
        flit.sop    = (k == 0);
        flit.eop    = closed && (k == total - 1);
        flit.err    = (k == err_flit);
        flit.bcnt   = 5'(count);
        flit.data   = '0;
        for (int b = 0; b < 16; b++)
          flit.data[8*b +: 8] = (b < count) ? bytes[16*k + b] : byte'(random_word());
        flit.gap    = gap;
        flit.serial = serial;
        flit.timed  = latency_watch;
        queue.items.push_back(flit);
      end
    endfunction

    function int send(int port, int id, int hop, int length, int gap = PORT_RATE,
                      bit corrupt = 1'b0, int err_flit = -1);
      byte_queue_t bytes = make_bytes(id, hop, length, corrupt);
      int          serial = new_serial();
      queue_flits(port, bytes, 0, flit_count(length), gap, err_flit, 1'b1, serial);
      return serial;
    endfunction

    // A packet that is never ended, for the abort cases
    function int send_open(int port, int id, int hop, int flits, int gap = PORT_RATE);
      byte_queue_t bytes = make_bytes(id, hop, 16 * flits, 1'b0);
      int          serial = new_serial();
      queue_flits(port, bytes, 0, flits, gap, -1, 1'b0, serial);
      return serial;
    endfunction

    function void send_stray(int port, int flits);
      Queue #(wire_flit_t) queue = send_queue[port];
      for (int k = 0; k < flits; k++) begin
        wire_flit_t flit;
        flit.sop    = 1'b0;
        flit.eop    = (k == flits - 1);
        flit.err    = 1'b0;
        flit.bcnt   = 5'd16;
        flit.data   = {random_word(), random_word(), random_word(), random_word()};
        flit.gap    = PORT_RATE;
        flit.serial = 0;
        flit.timed  = 1'b0;
        queue.items.push_back(flit);
      end
    endfunction

    // --------------------------------------------------------------------------
    // APB master and resets
    // --------------------------------------------------------------------------

    task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                      output bit [31:0] rdata, output bit error, output bit abandoned);
      apb_request_t request;
      apb_result_t  result;
      int           ticket;
      request.write   = write;
      request.address = address;
      request.wdata   = wdata;
      apb_requests.push_back(request);
      apb_posted++;
      ticket = apb_posted;
      -> apb_request_event;
      while (apb_completed < ticket)
        @(apb_done_event);
      result    = apb_results.pop_front();
      rdata      = result.rdata;
      error      = result.error;
      abandoned  = result.abandoned;
      apb_cycles = result.cycles;
    endtask

    // The pin changes in the same time step, before the call returns
    task drive_reset(reset_pin_t pin, bit level);
      reset_request_t request;
      int             ticket;
      request.pin   = pin;
      request.level = level;
      reset_requests.push_back(request);
      reset_posted++;
      ticket = reset_posted;
      -> reset_request_event;
      while (reset_applied < ticket)
        @(reset_done_event);
    endtask

    task drive_core_reset(bit level);
      drive_reset(PIN_RST_N, level);
    endtask

    task drive_apb_reset(bit level);
      drive_reset(PIN_PRESETN, level);
    endtask

    task drive_pclk(bit run);
      drive_reset(PIN_PCLK_RUN, run);
    endtask

    task apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
      bit [31:0] rdata;
      bit        error;
      bit        abandoned;
      apb_transfer(1'b1, address, data, rdata, error, abandoned);
      if (!abandoned && error != expect_error)
        fail($sformatf("APB write to 0x%03x ended with pslverr %0d", address, error));
    endtask

    task apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
      bit error;
      bit abandoned;
      apb_transfer(1'b0, address, '0, data, error, abandoned);
      if (!abandoned && error != expect_error)
        fail($sformatf("APB read of 0x%03x ended with pslverr %0d", address, error));
    endtask

    task apb_expect(bit [11:0] address, bit [31:0] want, string what);
      bit [31:0] data;
      apb_read(address, data);
      if (data !== want)
        fail($sformatf("%s (0x%03x) reads 0x%08x instead of 0x%08x", what, address, data, want));
    endtask

    function bit [11:0] entry_address(int port, int id);
      return 12'(port * 12'h400 + id * 4);
    endfunction

    task table_write(int port, int id, bit [31:0] entry);
      apb_write(entry_address(port, id), entry);
      table_mirror[port][id] = entry;
      table_known[port][id]  = 1'b1;
    endtask

    task set_enable(bit [2:0] bits);
      enable_seen = enable_seen | bits;
      apb_write(CTRL, {29'd0, bits});
      enable_seen = bits;
    endtask

    // --------------------------------------------------------------------------
    // Bring-up, drain and register checks
    // --------------------------------------------------------------------------

    function bit [31:0] standard_entry(int port, int id);
      int mask           = id & 7;
      int priority_class = (id >> 3) & 3;
      int limit;
      case (priority_class)
        0:       limit = 250;
        1:       limit = 200;
        2:       limit = 12;
        default: limit = 255;
      endcase
      case (id)
        ID_NO_LIMIT: begin mask = 1; limit = 0; end
        ID_LIMIT_1:  begin mask = 2; limit = 1; end
        ID_LIMIT_5:  begin mask = 4; limit = 5; end
        default: ;
      endcase

      // Unused bits carry a pattern that must change nothing
      return {8'(random_word()), 8'(limit), 8'(id ^ (8'h5A + 8'h11 * port)),
              2'(random_word()), 2'(priority_class), 1'(random_word()), 3'(mask)};
    endfunction

    task program_tables();
      for (int p = 0; p < PORTS; p++) begin
        for (int id = STREAM_BASE; id < STREAM_BASE + 32; id++)
          table_write(p, id, standard_entry(p, id));
        for (int id = ID_NO_LIMIT; id <= ID_LIMIT_5; id++)
          table_write(p, id, standard_entry(p, id));
      end
    endtask

    task release_resets();
      repeat (3) @(negedge clk);
      drive_core_reset(1'b0);
      drive_apb_reset(1'b0);
      repeat (12) @(negedge clk);
      @(negedge pclk);
      drive_apb_reset(1'b1);
      @(negedge clk);
      drive_core_reset(1'b1);

      // An access in the first 8 pclk cycles may still be refused
      repeat (8) @(negedge pclk);
    endtask

    // R12 no credit may come ahead of the enable bits
    task bring_up();
      release_resets();
      program_tables();
      set_enable(3'b111);
      apb_expect(CTRL, 32'h7, "CTRL");
    endtask

    function bit quiet();
      for (int p = 0; p < PORTS; p++) begin
        if (send_queue[p].items.size() > 0 || in_open[p] || rx_open[p])
          return 1'b0;
        for (int s = 0; s < PORTS; s++)
          if (expected[p][s].items.size() > 0)
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function void report_missing();
      for (int p = 0; p < PORTS; p++) begin
        if (send_queue[p].items.size() > 0)
          $display("  %s still has %0d flits to send, %0d credits", in_name(p),
                   send_queue[p].items.size(), sender_credits[p]);
        if (rx_open[p])
          $display("  %s stopped inside a packet after %0d flits", out_name(p),
                   rx_packet[p].bcnt.size());
        for (int s = 0; s < PORTS; s++)
          if (expected[p][s].items.size() > 0)
            $display("  %s misses %0d packets from %s, first %0d", out_name(p),
                     expected[p][s].items.size(), in_name(s), expected[p][s].items[0].serial);
      end
    endfunction

    // Every expected packet delivered, then every idle sender back at 16 credits
    task drain(int limit = 20000);
      int waited = 0;
      while (!quiet()) begin
        @(posedge clk_probe);
        waited++;
        if (waited > limit) begin
          fail("traffic did not drain");
          report_missing();
          return;
        end
      end
      waited = 0;
      forever begin
        bit full = 1'b1;
        @(posedge clk_probe);
        for (int p = 0; p < PORTS; p++)
          if (enable_seen[p] && sender_credits[p] != DESCRIPTORS)
            full = 1'b0;
        if (full)
          break;
        waited++;
        if (waited > 200) begin
          for (int p = 0; p < PORTS; p++)
            if (enable_seen[p] && sender_credits[p] != DESCRIPTORS)
              fail($sformatf("%s idle with %0d credits at its sender", in_name(p),
                             sender_credits[p]));
          break;
        end
      end
      repeat (20) @(posedge clk_probe);
    endtask

    task check_counters();
      for (int p = 0; p < PORTS; p++) begin
        apb_expect(RX_PACKETS + 4 * p, model_rx[p], {"RX_PACKETS ", in_name(p)});
        apb_expect(DROP_PACKETS + 4 * p, model_drop[p], {"DROP_PACKETS ", in_name(p)});
        apb_expect(DROP_FLITS + 4 * p, model_flits[p], {"DROP_FLITS ", in_name(p)});
        apb_expect(ERR_PACKETS + 4 * p, model_err[p], {"ERR_PACKETS ", in_name(p)});
        apb_expect(TX_PACKETS + 4 * p, model_tx[p], {"TX_PACKETS ", out_name(p)});
      end
      apb_expect(STATUS, 32'd0, "STATUS when idle");
    endtask

    function void clear_logs();
      for (int p = 0; p < PORTS; p++) begin
        out_cycles[p] = new();
        delivered[p]  = new();
      end
    endfunction

    // Flits on an egress port in [start, start + span)
    function int flits_in_window(int port, longint start, longint span);
      int count = 0;
      for (int n = 0; n < out_cycles[port].items.size(); n++)
        if (out_cycles[port].items[n] >= start && out_cycles[port].items[n] < start + span)
          count++;
      return count;
    endfunction

    function longint first_flit(int port);
      return out_cycles[port].items.size() > 0 ? out_cycles[port].items[0] : -1;
    endfunction

    // Consecutive flits of an egress port exactly two cycles apart
    function void expect_no_gap(int port, string what);
      for (int n = 1; n < out_cycles[port].items.size(); n++)
        if (out_cycles[port].items[n] - out_cycles[port].items[n-1] != PORT_RATE) begin
          fail($sformatf("%s: %s idle for %0d cycles after flit %0d", what, out_name(port),
                         out_cycles[port].items[n] - out_cycles[port].items[n-1] - 1, n - 1));
          return;
        end
    endfunction

    function bit same_list(int first[$], int second[$]);
      if (first.size() != second.size())
        return 1'b0;
      for (int n = 0; n < first.size(); n++)
        if (first[n] != second[n])
          return 1'b0;
      return 1'b1;
    endfunction

    function void expect_order(int port, int serials[$], string what);
      if (!same_list(delivered[port].items, serials)) begin
        string got  = "";
        string want = "";
        for (int n = 0; n < delivered[port].items.size(); n++)
          got = {got, $sformatf(" %0d", delivered[port].items[n])};
        foreach (serials[n])
          want = {want, $sformatf(" %0d", serials[n])};
        fail($sformatf("%s: %s order%s instead of%s", what, out_name(port), got, want));
      end
    endfunction

    task idle(int cycles);
      repeat (cycles) @(posedge clk_probe);
    endtask

    // --------------------------------------------------------------------------
    // Run: smoke
    // --------------------------------------------------------------------------

    task run_smoke();
      int lengths[$] = '{6, 16, 17, 31, 40, 64, 100};
      watchdog_cycles = 40000;
      bring_up();
      for (int p = 0; p < PORTS; p++)
        for (int mask = 1; mask < 8; mask++)
          void'(send(p, stream(mask, mask % 4), 10 + mask, lengths[(mask + p) % 7]));
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Run: workload
    // --------------------------------------------------------------------------

    task run_workload();
      int     sink     [PORTS] = '{DN, BYP, LOC};
      int     source   [PORTS] = '{UP, BYP, LOC};
      int     window   = 6000;
      longint start;
      int     lowest   = 1000;
      int     rate;
      watchdog_cycles = 60000;
      bring_up();

      // Unicast permutation at the port rate
      clear_logs();
      for (int n = 0; n < 55; n++)
        for (int p = 0; p < PORTS; p++)
          void'(send(p, stream(1 << sink[p], 0), 20, 1000 + 8 * ((n + p) % 4)));
      while (first_flit(DN) < 0 && first_flit(LOC) < 0 && first_flit(BYP) < 0)
        @(posedge clk_probe);

      // R14 the window opens at the first flit out
      start = cycle;
      for (int p = 0; p < PORTS; p++)
        if (first_flit(p) >= 0 && first_flit(p) < start)
          start = first_flit(p);
      while (cycle < start + window)
        @(posedge clk_probe);
      for (int p = 0; p < PORTS; p++) begin
        if (send_queue[source[p]].items.size() == 0)
          fail($sformatf("%s ran dry inside the window", in_name(source[p])));
        rate = flits_in_window(p, start, window) * 1000 / window;
        if (rate < lowest)
          lowest = rate;
      end
      $display("FIGURE flits_per_kcycle %0d", lowest);
      drain(40000);

      // S6 multicast stream whose destinations start apart
      multicast_apart(160, 6);
      check_counters();
    endtask

    // Long multicast packets go to dn_tx and loc_tx while single-flit packets
    // from byp_rx take loc_tx as each one starts. loc_tx carries both streams
    // and must stay busy, and dn_tx may lose one flit slot per long packet.
    task multicast_apart(int flits, int packets);
      longint start;
      int     span;
      int     dn_rate;
      int     loc_rate;
      clear_logs();
      for (int n = 0; n < packets; n++)
        void'(send(UP, stream(3, 1), 30, 16 * flits - 3));
      for (int n = 0; n < 4 * packets; n++)
        void'(send(BYP, stream(2, 1), 31, 6 + n % 11));
      while (out_cycles[LOC].items.size() < flits)
        @(posedge clk_probe);
      start = cycle;
      span  = (packets - 3) * 2 * (flits + 1);
      while (cycle < start + span)
        @(posedge clk_probe);
      loc_rate = flits_in_window(LOC, start, span) * 1000 / span;
      dn_rate  = flits_in_window(DN, start, span) * 1000 / span;
      if (loc_rate < 495)
        fail($sformatf("multicast apart: loc_tx %0d flits per 1000 cycles", loc_rate));
      if (dn_rate < 500 * flits / (flits + 1) - 5)
        fail($sformatf("multicast apart: dn_tx %0d flits per 1000 cycles", dn_rate));
      drain(40000);
    endtask

    // --------------------------------------------------------------------------
    // Run: latency
    // --------------------------------------------------------------------------

    task run_latency();
      int lengths[$] = '{6, 16, 21, 48, 100, 250};
      int masks[$]   = '{1, 2, 4, 3, 5, 6, 7};
      watchdog_cycles = 50000;
      bring_up();
      latency_watch = 1'b1;
      for (int p = 0; p < PORTS; p++)
        foreach (masks[m])
          foreach (lengths[n]) begin
            void'(send(p, stream(masks[m], n % 4), 40, lengths[n]));
            drain();
          end
      latency_watch = 1'b0;
      $display("FIGURE latency_cycles %0d", latency_worst);
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Run: multicast
    // --------------------------------------------------------------------------

    function bit same_cycles(longint first[$], longint second[$]);
      if (first.size() != second.size())
        return 1'b0;
      for (int n = 0; n < first.size(); n++)
        if (first[n] != second[n])
          return 1'b0;
      return 1'b1;
    endfunction

    // One stream to several idle egress ports, at the port rate
    task multicast_rate(int port, int mask, int packets, int flits);
      int lowest = 0;
      while (!mask[lowest])
        lowest++;
      clear_logs();
      latency_watch = 1'b1;
      for (int n = 0; n < packets; n++)
        void'(send(port, stream(mask, 0), 7, 16 * flits - n % 12));
      drain();
      latency_watch = 1'b0;
      for (int d = 0; d < PORTS; d++) begin
        if (!mask[d])
          continue;
        if (out_cycles[d].items.size() != packets * flits)
          fail($sformatf("R1 %s delivered %0d flits", out_name(d), out_cycles[d].items.size()));
        else if (!same_cycles(out_cycles[d].items, out_cycles[lowest].items))
          fail($sformatf("R1 %s flits not in step with the other destinations", out_name(d)));
        expect_no_gap(d, "R1 multicast stream");
      end
    endtask

    task run_multicast();
      int a;
      int b;
      int c;
      int first;
      int order[$];
      watchdog_cycles = 40000;
      bring_up();

      // R1 one read serves every destination
      multicast_rate(UP, 7, 4, 40);
      multicast_rate(LOC, 5, 3, 30);
      multicast_rate(BYP, 3, 3, 30);

      // R5 one destination out of credits, no packet sent twice
      clear_logs();
      receiver_stall[LOC] = 1'b1;
      first = send(BYP, stream(2, 0), 5, 16 * 16);
      while (out_cycles[LOC].items.size() < 16)
        @(posedge clk_probe);
      a = send(UP, stream(3, 0), 5, 160);
      b = send(UP, stream(3, 0), 5, 90);
      c = send(UP, stream(1, 0), 5, 120);
      idle(600);
      order = '{a};
      expect_order(DN, order, "R5 during the stall");
      receiver_stall[LOC] = 1'b0;
      drain();
      order = '{a, b, c};
      expect_order(DN, order, "R5");
      order = '{first, a, b};
      expect_order(LOC, order, "R5");

      // R2 and S2 two 256-flit multicast packets crossing at two egress ports
      void'(send(UP, stream(5, 0), 9, 16 * 256));
      void'(send(LOC, stream(5, 0), 9, 16 * 255 + 10));
      drain(10000);

      // S6 lagging destination: loc_tx busy while dn_tx starts, then the
      // pointers must meet and the tail must leave both ports together
      clear_logs();
      void'(send(BYP, stream(2, 0), 5, 16 * 30));
      idle(10);
      void'(send(UP, stream(3, 0), 5, 16 * 100 - 6));
      drain();
      for (int n = 1; n <= 30; n++)
        if (out_cycles[DN].items[out_cycles[DN].items.size() - n] != out_cycles[LOC].items[out_cycles[LOC].items.size() - n]) begin
          fail($sformatf("S6 flit %0d from the end left dn_tx and loc_tx apart", n));
          break;
        end
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Run: priority
    // --------------------------------------------------------------------------

    task run_priority();
      int blocker;
      int order[$];
      int up_packets[$];
      int loc_packets[$];
      int byp_packets[$];
      watchdog_cycles = 30000;
      bring_up();

      // Four classes behind a packet that holds dn_tx
      clear_logs();
      blocker = send(UP, stream(1, 0), 3, 16 * 60);
      idle(12);
      order.push_back(blocker);
      begin
        int l3  = send(LOC, stream(1, 3), 3, 16 * 10);
        int l0  = send(LOC, stream(1, 0), 3, 16 * 8 - 3);
        int b2  = send(BYP, stream(1, 2), 3, 16 * 12);
        int b2n = send(BYP, stream(1, 2), 3, 16 * 6 - 5);
        int u1  = send(UP, stream(1, 1), 3, 16 * 9);
        order = '{blocker, l3, b2, b2n, u1, l0};
      end
      drain();
      expect_order(DN, order, "classes at dn_tx");
      expect_no_gap(DN, "classes at dn_tx");

      // Round robin within class 2 behind a packet that holds dn_tx
      clear_logs();
      blocker = send(UP, stream(1, 2), 3, 16 * 60);
      idle(12);
      for (int n = 0; n < 3; n++) begin
        loc_packets.push_back(send(LOC, stream(1, 2), 3, 16 * 12));
        byp_packets.push_back(send(BYP, stream(1, 2), 3, 16 * 12 - n));
      end
      for (int n = 0; n < 3; n++)
        up_packets.push_back(send(UP, stream(1, 2), 3, 16 * 6 - n));
      order = '{blocker};
      for (int n = 0; n < 3; n++) begin
        order.push_back(loc_packets[n]);
        order.push_back(byp_packets[n]);
        order.push_back(up_packets[n]);
      end
      drain();
      expect_order(DN, order, "round robin at dn_tx");
      expect_no_gap(DN, "round robin at dn_tx");

      // Classes at byp_tx behind a packet from loc_rx
      clear_logs();
      blocker = send(LOC, stream(4, 1), 3, 16 * 60);
      idle(12);
      begin
        int u2  = send(UP, stream(4, 2), 3, 16 * 7);
        int u2n = send(UP, stream(4, 2), 3, 16 * 5 + 9);
        int b3  = send(BYP, stream(4, 3), 3, 16 * 8);
        int b0  = send(BYP, stream(4, 0), 3, 16 * 4);
        int l1  = send(LOC, stream(4, 1), 3, 16 * 6);
        order = '{blocker, b3, u2, u2n, l1, b0};
      end
      drain();
      expect_order(BYP, order, "classes at byp_tx");
      expect_no_gap(BYP, "classes at byp_tx");
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Run: errors
    // --------------------------------------------------------------------------

    task run_errors();
      watchdog_cycles = 40000;
      bring_up();
      for (int p = 0; p < PORTS; p++) begin
        int target = stream(1 << ((p + 1) % 3), p);

        // CRC failures
        void'(send(p, target, 5, 40, PORT_RATE, 1'b1));
        void'(send(p, target, 5, 6, PORT_RATE, 1'b1));

        // Flits arriving with err
        void'(send(p, target, 5, 52, PORT_RATE, 1'b0, 1));
        void'(send(p, target, 5, 52, PORT_RATE, 1'b0, 3));
        void'(send(p, target, 5, 10, PORT_RATE, 1'b0, 0));

        // Lookup drops: hop count 0, hop limit 0, mask 0
        void'(send(p, target, 0, 30));
        void'(send(p, ID_NO_LIMIT, 7, 30));
        void'(send(p, stream(0, 1), 7, 30));

        // Hop limit below the hop count
        void'(send(p, ID_LIMIT_1, 9, 20));
        void'(send(p, ID_LIMIT_5, 9, 20));
        void'(send(p, target, 1, 20));
        void'(send(p, target, 255, 20));

        // R13 short end flits
        void'(send(p, target, 5, 17));
        void'(send(p, target, 5, 34));
        void'(send(p, target, 5, 51));

        // Runts
        for (int length = 1; length < 6; length++)
          void'(send(p, target, 5, length));

        // R6 start flit inside a packet, unicast and multicast
        void'(send_open(p, target, 5, 4));
        void'(send(p, target, 5, 40));
        void'(send_open(p, stream(7, 0), 5, 3));
        void'(send(p, stream(7, 0), 5, 24));

        // Runt that closes an open packet
        void'(send_open(p, target, 5, 2));
        void'(send(p, target, 5, 4));

        // Stray flits with no open packet
        send_stray(p, 2);

        // R10 every end length, good and bad CRC
        for (int length = 6; length <= 16; length++)
          void'(send(p, target, 5, length));
        for (int end_bytes = 4; end_bytes <= 16; end_bytes++) begin
          void'(send(p, target, 5, 16 + end_bytes));
          void'(send(p, target, 5, 48 + end_bytes, PORT_RATE, 1'b1));
        end
      end

      // R6 and S3 a 257th flit and beyond: 255 flits out, the rest dropped
      void'(send_open(UP, stream(2, 0), 5, 300));
      void'(send(UP, stream(2, 0), 5, 20));
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Run: bursts
    // --------------------------------------------------------------------------

    task run_bursts();
      byte_queue_t bytes;
      int          holder;
      watchdog_cycles = 40000;
      receiver_offer[DN] = 256;
      offer_left[DN]     = 256;
      bring_up();

      // R3 flits in consecutive cycles are stored in order
      void'(send(UP, stream(2, 0), 6, 16 * 12, BURST));
      void'(send(BYP, stream(1, 0), 6, 16 * 16, BURST));
      void'(send(BYP, stream(1, 0), 6, 16 * 16 - 7, BURST));
      void'(send(LOC, stream(7, 0), 6, 16 * 5 + 4, BURST));
      drain();

      // R4 and S1 back-to-back single-flit packets into a stalled egress
      receiver_stall[LOC] = 1'b1;
      for (int n = 0; n < 60; n++)
        void'(send(UP, stream(2, 0), 6, 6 + n % 11, BURST));
      idle(400);
      if (send_queue[UP].items.size() == 0)
        fail("R4 every single-flit packet entered while loc_tx was stalled");
      receiver_stall[LOC] = 1'b0;
      drain();

      // S1 egress read pacing: a stored 16-flit packet, plentiful credits
      for (int pass = 0; pass < 2; pass++) begin
        bytes  = make_bytes(stream(1, 0), 6, 16 * 10, 1'b0);
        holder = new_serial();
        queue_flits(LOC, bytes, 0, 5, PORT_RATE, -1, 1'b1, holder);
        idle(40);
        void'(send(UP, stream(1, 0), 6, 16 * 16, pass == 0 ? PORT_RATE : BURST));
        idle(80);
        queue_flits(LOC, bytes, 5, 10, PORT_RATE, -1, 1'b1, holder);
        drain();
      end

      // R15 table accesses during bursts of dropped single-flit packets
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < 150; n++)
          void'(send(p, stream(0, 0), 6, 8, BURST));
      idle(20);
      for (int p = 0; p < PORTS; p++)
        for (int id = 8'h80; id < 8'h84; id++)
          table_write(p, id, {id[7:0], 8'(p), 16'hC3A5});
      for (int p = 0; p < PORTS; p++)
        for (int id = 8'h80; id < 8'h84; id++)
          apb_expect(entry_address(p, id), table_mirror[p][id], "table entry during bursts");
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Run: apb
    // --------------------------------------------------------------------------

    task background_traffic(int packets);
      for (int n = 0; n < packets; n++)
        for (int p = 0; p < PORTS; p++)
          void'(send(p, stream(1 << ((p + n) % 3), n % 4), 8, 16 + 16 * (n % 5)));
    endtask

    task run_apb();
      byte_queue_t bytes;
      int          holder;
      bit [31:0]   data;
      bit [31:0]   kept;
      bit [11:0]   unmapped[$] = '{12'hC08, 12'hC0C, 12'hC3C, 12'hC4C, 12'hC5C, 12'hC6C,
                                   12'hC7C, 12'hC8C, 12'hC90, 12'hD00, 12'hFFC};
      bit [11:0]   unaligned[$] = '{12'h001, 12'h402, 12'h803, 12'hC01, 12'hC06, 12'hC42};
      bit [11:0]   read_only[$] = '{STATUS, RX_PACKETS, DROP_PACKETS + 4, DROP_FLITS + 8,
                                    ERR_PACKETS, TX_PACKETS + 8};
      watchdog_cycles = 50000;
      bring_up();

      // Table writes and reads while lookups run
      background_traffic(250);
      for (int p = 0; p < PORTS; p++)
        for (int id = 8'h90; id < 8'h98; id++)
          table_write(p, id, random_word());
      for (int p = 0; p < PORTS; p++) begin
        for (int id = 8'h90; id < 8'h98; id++)
          apb_expect(entry_address(p, id), table_mirror[p][id], "table entry");
        for (int id = STREAM_BASE; id < STREAM_BASE + 32; id += 5)
          apb_expect(entry_address(p, id), table_mirror[p][id], "table entry");
      end
      drain();

      // R15 table access against back-to-back dropped single-flit packets
      for (int n = 0; n < 120; n++)
        void'(send(LOC, stream(0, 0), 6, 7, BURST));
      idle(10);
      table_write(LOC, 8'h9F, 32'h600D_F00D);
      apb_expect(entry_address(LOC, 8'h9F), 32'h600D_F00D, "table entry during dropped packets");
      drain();

      // A lookup after a write sees the new entry
      for (int p = 0; p < PORTS; p++) begin
        table_write(p, 8'h70, {8'hFF, 8'd40, 8'h21, 8'h03 ^ 8'(1 << p)});
        void'(send(p, 8'h70, 9, 33));
        table_write(p, 8'h70, {8'h00, 8'd3, 8'h87, 8'h30 | 8'(1 << p)});
        void'(send(p, 8'h70, 9, 50));
      end
      drain();

      // Control register
      apb_write(CTRL, 32'hA5A5_A5A7);
      apb_expect(CTRL, 32'h0000_A507, "CTRL other bits");

      // Enable bit stops new credits only
      set_enable(3'b101);
      apb_expect(CTRL, 32'h5, "CTRL");
      for (int n = 0; n < 10; n++)
        void'(send(LOC, stream(1, 0), 4, 16 * 2));
      idle(300);
      if (send_queue[LOC].items.size() != 4 || sender_credits[LOC] != 0)
        fail($sformatf("loc_rx disabled: %0d flits left, %0d credits", send_queue[LOC].items.size(),
                       sender_credits[LOC]));
      set_enable(3'b111);
      drain();

      // STATUS with packets held behind an open packet at dn_tx
      bytes  = make_bytes(stream(1, 0), 6, 16 * 6, 1'b0);
      holder = new_serial();
      queue_flits(LOC, bytes, 0, 3, PORT_RATE, -1, 1'b1, holder);
      idle(40);
      void'(send(UP, stream(1, 0), 6, 16 * 40));
      void'(send(BYP, stream(1, 0), 6, 16 * 25 - 2));
      idle(150);
      apb_expect(STATUS, (32'd25 << 18) | (32'd0 << 9) | 32'd40, "STATUS with packets held");
      queue_flits(LOC, bytes, 3, 6, PORT_RATE, -1, 1'b1, holder);
      drain();

      // Error responses have no effect. Entry 0 of each port, which the
      // unaligned addresses below would hit, holds a known nonzero value
      // first, because the tables come up with random contents.
      for (int p = 0; p < PORTS; p++)
        table_write(p, 8'h00, 32'hC0DE_0001 + 32'(p) * 32'h0101_0000);
      apb_read(entry_address(UP, 8'h91), kept);
      foreach (unmapped[n]) begin
        apb_read(unmapped[n], data, 1'b1);
        apb_write(unmapped[n], 32'hFFFF_FFFF, 1'b1);
      end
      foreach (unaligned[n]) begin
        apb_read(unaligned[n], data, 1'b1);
        apb_write(unaligned[n], 32'h0, 1'b1);
      end
      apb_write(12'h245, 32'h1234_5678, 1'b1);
      foreach (read_only[n])
        apb_write(read_only[n], 32'hFFFF_FFFF, 1'b1);
      apb_expect(entry_address(UP, 8'h91), kept, "table entry after refused writes");
      for (int p = 0; p < PORTS; p++)
        apb_expect(entry_address(p, 8'h00), table_mirror[p][0], "table entry 0 after refused writes");
      apb_expect(CTRL, 32'h7, "CTRL after refused writes");
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Run: core_reset
    // --------------------------------------------------------------------------

    task run_core_reset();
      bit [31:0] data;
      bit [31:0] old_entry;
      bit [31:0] new_entry;
      bit        error;
      bit        abandoned;
      watchdog_cycles = 50000;
      bring_up();
      table_write(BYP, 8'hA0, 32'h1111_2222);

      // R7 core reset in mid-traffic
      background_traffic(100);
      idle(150);
      old_entry = table_mirror[LOC][STREAM_BASE + 9];
      new_entry = ~old_entry;

      // An access that starts with the reset has no effect
      fork
        apb_transfer(1'b1, entry_address(LOC, STREAM_BASE + 9), new_entry, data, error, abandoned);
        begin
          @(negedge pclk);
          drive_core_reset(1'b0);
        end
      join
      if (!error)
        fail("R8 table write started with the core reset ended without pslverr");

      // Accesses during the reset
      apb_read(entry_address(UP, STREAM_BASE), data, 1'b1);
      apb_write(entry_address(UP, STREAM_BASE), 32'h0, 1'b1);
      apb_read(CTRL, data, 1'b1);
      apb_read(RX_PACKETS, data, 1'b1);
      idle(20);

      // Access in the first pclk cycle after the release
      fork
        apb_transfer(1'b1, entry_address(BYP, 8'hA0), 32'h5A5A_0F0F, data, error, abandoned);
        begin
          @(negedge pclk);
          drive_core_reset(1'b1);
        end
      join
      repeat (8) @(negedge pclk);
      apb_read(entry_address(BYP, 8'hA0), data);
      if (error && data != 32'h1111_2222)
        fail("write refused in the first cycle after the core reset took effect");
      if (!error && data != 32'h5A5A_0F0F)
        fail("write in the first cycle after the core reset was not performed");
      table_mirror[BYP][8'hA0] = data;

      // S5 tables kept, enable bits, counters and credits cleared
      apb_expect(entry_address(LOC, STREAM_BASE + 9), old_entry, "table entry after core reset");
      for (int p = 0; p < PORTS; p++)
        for (int id = STREAM_BASE; id < STREAM_BASE + 32; id += 7)
          apb_expect(entry_address(p, id), table_mirror[p][id], "table entry after core reset");
      apb_expect(CTRL, 32'h0, "CTRL after core reset");
      check_counters();

      // S4 partners restart, receivers from the 16th cycle after the release
      idle(100);
      set_enable(3'b111);
      background_traffic(12);
      drain();
      check_counters();

      // Reset caught in the access phase: pslverr, and never performed later
      background_traffic(100);
      idle(150);
      old_entry = table_mirror[UP][STREAM_BASE + 3];
      new_entry = old_entry ^ 32'hFF00_0000;
      fork
        apb_transfer(1'b1, entry_address(UP, STREAM_BASE + 3), new_entry, data, error, abandoned);
        begin
          @(negedge pclk);
          @(negedge pclk);
          drive_core_reset(1'b0);
        end
      join
      if (!error)
        fail("R8 table write caught by the core reset ended without pslverr");
      repeat (4) @(negedge pclk);
      drive_core_reset(1'b1);
      repeat (8) @(negedge pclk);
      apb_read(entry_address(UP, STREAM_BASE + 3), data);
      if (data != old_entry && data != new_entry)
        fail($sformatf("table entry caught by the core reset reads 0x%08x", data));
      idle(200);
      apb_expect(entry_address(UP, STREAM_BASE + 3), data, "table entry some time after the reset");
      table_mirror[UP][STREAM_BASE + 3] = data;

      // Traffic flows again
      set_enable(3'b111);
      background_traffic(12);
      drain();
      check_counters();

      // R7 the assertion clears a credit pulse in its own cycle: rst_n falls
      // in the middle of a cycle in which up_rx's credit is high, and the
      // reset monitor finds the credit at 0 before the next clk edge
      background_traffic(100);
      idle(100);
      do
        @(negedge clk);
      while (rx_credit[UP] !== 1'b1);
      drive_core_reset(1'b0);
      repeat (8) @(negedge clk);
      drive_core_reset(1'b1);
      repeat (8) @(negedge pclk);
      idle(100);
      set_enable(3'b111);
      background_traffic(12);
      drain();
      check_counters();

      // Core resets while pclk is stopped
      pclk_stopped_resets();
    endtask

    // --------------------------------------------------------------------------
    // Run: apb_reset
    // --------------------------------------------------------------------------

    task apb_reset_pulse(int delay, bit write, bit [11:0] address, bit [31:0] wdata);
      bit [31:0] data;
      bit        error;
      bit        abandoned;
      fork
        apb_transfer(write, address, wdata, data, error, abandoned);
        begin
          repeat (delay) @(negedge pclk);
          drive_apb_reset(1'b0);
        end
      join
      if (!abandoned)
        fail($sformatf("APB access to 0x%03x completed across the APB reset", address));
      repeat (3) @(negedge pclk);
    endtask

    task run_apb_reset();
      bit [31:0] data;
      bit [31:0] old_entry;
      bit        error;
      bit        abandoned;
      watchdog_cycles = 50000;
      bring_up();
      for (int id = 8'hB0; id < 8'hB4; id++)
        table_write(BYP, id, {8'(id), 24'hB0B0B0});

      // R8 reset during a read, then a read in the first cycle after
      background_traffic(150);
      idle(50);
      apb_reset_pulse(2, 1'b0, entry_address(BYP, 8'hB0), '0);
      fork
        apb_transfer(1'b0, entry_address(BYP, 8'hB1), '0, data, error, abandoned);
        begin
          @(negedge pclk);
          drive_apb_reset(1'b1);
        end
      join
      if (error || data != table_mirror[BYP][8'hB1])
        fail($sformatf("first read after the APB reset: pslverr %0d, data 0x%08x", error, data));

      // R8 reset during a table write, then a write in the first cycle after
      old_entry = table_mirror[BYP][8'hB2];
      apb_reset_pulse(3, 1'b1, entry_address(BYP, 8'hB2), 32'h1357_9BDF);
      fork
        apb_transfer(1'b1, entry_address(BYP, 8'hB3), 32'h0246_8ACE, data, error, abandoned);
        begin
          @(negedge pclk);
          drive_apb_reset(1'b1);
        end
      join
      if (error)
        fail("first write after the APB reset ended with pslverr");
      table_mirror[BYP][8'hB3] = 32'h0246_8ACE;
      apb_expect(entry_address(BYP, 8'hB3), 32'h0246_8ACE, "entry written first after APB reset");
      apb_read(entry_address(BYP, 8'hB2), data);
      if (data != old_entry && data != 32'h1357_9BDF)
        fail($sformatf("table write abandoned by the APB reset left 0x%08x", data));

      // Reset in the setup phase of a counter read
      apb_reset_pulse(1, 1'b0, RX_PACKETS, '0);
      @(negedge pclk);
      drive_apb_reset(1'b1);
      apb_expect(CTRL, 32'h7, "CTRL after APB reset");

      // Forwarding untouched
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Core resets while pclk is stopped (end of run core_reset)
    // --------------------------------------------------------------------------

    // One access whose setup phase is on the pins while pclk is stopped, with
    // a core reset during the stop. kind: 0 table read, 1 table write, 2 CTRL
    // read, 3 CTRL write. With late below 0 the reset comes and goes during
    // the stop; otherwise pclk runs again while rst_n is low and rst_n rises
    // late pclk periods after that.
    task stopped_access(int kind, int gap, int late);
      bit [11:0] address = kind < 2 ? entry_address(LOC, 8'h38) : CTRL;
      bit        write   = kind[0];
      bit [31:0] wdata;
      bit [31:0] old_entry = table_mirror[LOC][8'h38];
      bit [31:0] data;
      bit [31:0] after;
      bit        error;
      bit        abandoned;
      bit        answered;
      bit [31:0] unchanged = kind < 2 ? old_entry : 32'h0;
      string     target    = kind < 2 ? "the entry" : "CTRL";
      string     what;
      wdata = kind < 2 ? ~old_entry : {16'h0, 8'(kind * 16 + gap), 8'h0};
      what  = $sformatf("%s %s after a stop of pclk (gap %0d, rst_n %s)",
                        kind < 2 ? "table" : "CTRL", write ? "write" : "read", gap,
                        late < 0 ? "pulsed in the stop" : $sformatf("released %0d periods after", late));

      // A CTRL write ends normally, and pclk stops low gap cycles later
      apb_write(CTRL, 32'h0000_0300);
      repeat (gap - 1) @(negedge pclk);
      @(posedge pclk);
      drive_pclk(1'b0);
      fork
        apb_transfer(write, address, wdata, data, error, abandoned);
        begin
          @(negedge pclk);
          #(40.0);
          drive_core_reset(1'b0);
          #(272.0);
          if (late < 0) begin
            drive_core_reset(1'b1);
            #(1000.0);
            drive_pclk(1'b1);
          end else begin
            drive_pclk(1'b1);
            #(late * pclk_period);
            drive_core_reset(1'b1);
          end
        end
      join

      // Section 6.1: within 32 pclk cycles of the setup phase; no traffic
      // runs, so a table access finds its lookup slot at once
      answered = apb_cycles > 0;
      if (abandoned || !answered)
        fail({what, ": the access was not answered"});
      else if (apb_cycles > 32)
        fail($sformatf("%s: answered after %0d pclk cycles", what, apb_cycles));

      // Section 6.5: an access that starts while the core is in reset
      if (late > 0 && answered && !error)
        fail({what, ": started in the core reset and ended without pslverr"});
      repeat (10) @(negedge pclk);

      // An access that ends with pslverr has no effect; one that ends
      // normally is performed. The core reset cleared CTRL, so CTRL left
      // alone reads 0.
      if (write) begin
        apb_read(address, after);
        if (error && after != unchanged)
          fail($sformatf("%s: ended with pslverr but %s reads 0x%08x", what, target, after));
        if (answered && !error && after != wdata)
          fail($sformatf("%s: ended normally but %s reads 0x%08x", what, target, after));
        if (kind < 2)
          table_mirror[LOC][8'h38] = after;
      end else if (answered && !error && data != unchanged) begin
        fail($sformatf("%s: read 0x%08x instead of 0x%08x", what, data, unchanged));
      end
      $display("core_reset: %s: pslverr %0d after %0d pclk cycles", what, error, apb_cycles);
    endtask

    task pclk_stopped_resets();
      table_write(LOC, 8'h38, 32'h3838_C3C3);
      for (int kind = 0; kind < 4; kind++) begin
        for (int gap = 1; gap <= 4; gap++)
          stopped_access(kind, gap, -1);
        for (int late = 0; late <= 3; late++)
          stopped_access(kind, late + 1, late);
      end
    endtask

    // --------------------------------------------------------------------------
    // Run: random
    // --------------------------------------------------------------------------

    function void random_traffic(int port, int packets);
      for (int n = 0; n < packets; n++) begin
        int kind   = random_range(0, 99);
        int mask   = random_range(1, 7);
        int id     = stream(mask, random_range(0, 3));
        int hop    = random_range(1, 255);
        int length = random_range(0, 3) == 0 ? random_range(6, 600) : random_range(6, 80);
        int gap    = random_range(0, 19) == 0 ? BURST : PORT_RATE;
        if (length > 16 && length % 16 > 0 && length % 16 < 4 && kind >= 8)
          length += 4;
        if (kind < 5)
          void'(send(port, id, hop, length, gap, 1'b1));
        else if (kind < 8)
          void'(send(port, id, hop, length, gap, 1'b0, random_range(0, flit_count(length) - 1)));
        else if (kind < 10)
          void'(send(port, id, hop, 16 * random_range(1, 5) + random_range(1, 3), gap));
        else if (kind < 12)
          void'(send(port, stream(0, 0), hop, length, gap));
        else if (kind < 14)
          void'(send(port, id, 0, length, gap));
        else if (kind < 15)
          void'(send(port, ID_NO_LIMIT, hop, length, gap));
        else if (kind < 17)
          void'(send(port, id, hop, random_range(1, 5), gap));
        else if (kind < 19) begin
          void'(send_open(port, id, hop, random_range(1, 12), gap));
          void'(send(port, id, hop, length, gap));
        end else if (kind < 20)
          send_stray(port, random_range(1, 3));
        else
          void'(send(port, id, hop, length, gap));
      end
    endfunction

    task run_random();
      int seed = 1;
      watchdog_cycles = 80000;
      if ($value$plusargs("seed=%d", seed))
        rng = 32'h9E37_79B9 * (seed + 1);
      for (int p = 0; p < PORTS; p++) begin
        receiver_delay[p]  = random_range(1, 6);
        receiver_jitter[p] = random_range(0, 12);
      end
      bring_up();
      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < PORTS; p++)
          random_traffic(p, 40);
        repeat (6) begin
          int port = random_range(0, 2);
          idle(random_range(200, 600));
          receiver_stall[port] = 1'b1;
          if (random_range(0, 1) == 1)
            apb_expect(entry_address(port, STREAM_BASE + port), table_mirror[port][STREAM_BASE + port],
                       "table entry");
          else
            table_write(port, 8'hC0 + round, random_word());
          idle(random_range(50, 300));
          receiver_stall[port] = 1'b0;
        end
        drain(40000);
        check_counters();
      end
    endtask

    // --------------------------------------------------------------------------
    // Run: timeout
    // --------------------------------------------------------------------------

    // Egress port of each ingress port in the unicast cases
    int          home           [PORTS] = '{DN, BYP, LOC};

    longint      tick_phase     = -1;
    longint      release_phase  = 0;
    longint      cut_delay      = 0;
    string       case_name      = "";
    string       case_closes    = "";
    int unsigned case_rx        [PORTS];
    int unsigned case_drop      [PORTS];
    int unsigned case_flits     [PORTS];
    int unsigned case_err       [PORTS];
    int unsigned case_tx        [PORTS];
    longint      poll_start     [$];
    longint      poll_end       [$];
    int unsigned poll_value     [$];

    // Prescaler ticks, known from the first close after a core reset
    function longint tick_offset(longint t);
      longint offset = (t - tick_phase) % 256;
      return offset < 0 ? offset + 256 : offset;
    endfunction

    function longint next_tick(longint t);
      return t + 256 - tick_offset(t);
    endfunction

    function longint close_cycle(longint last_frame, int n);
      return next_tick(last_frame) + 256 * (n - 1) + 1;
    endfunction

    // Pin cycle of a last flit well away from a tick
    function longint middle_pin();
      return next_tick(cycle + 20) + 100;
    endfunction

    // Case bookkeeping, printed in the form of the model's time-out cases
    function void case_begin(string name);
      case_name   = name;
      case_closes = "";
      clear_logs();
      for (int p = 0; p < PORTS; p++) begin
        case_rx[p]    = model_rx[p];
        case_drop[p]  = model_drop[p];
        case_flits[p] = model_flits[p];
        case_err[p]   = model_err[p];
        case_tx[p]    = model_tx[p];
      end
    endfunction

    task case_end();
      string line;
      drain();
      check_counters();
      line = $sformatf("timeout case %s: closes%s;", case_name,
                       case_closes == "" ? " none" : case_closes);
      line = {line, " rx"};
      for (int p = 0; p < PORTS; p++)
        line = {line, $sformatf(" %0d", model_rx[p] - case_rx[p])};
      line = {line, "; drop"};
      for (int p = 0; p < PORTS; p++)
        line = {line, $sformatf(" %0d", model_drop[p] - case_drop[p])};
      line = {line, "; dflit"};
      for (int p = 0; p < PORTS; p++)
        line = {line, $sformatf(" %0d", model_flits[p] - case_flits[p])};
      line = {line, "; err"};
      for (int p = 0; p < PORTS; p++)
        line = {line, $sformatf(" %0d", model_err[p] - case_err[p])};
      line = {line, "; tx"};
      for (int p = 0; p < PORTS; p++)
        line = {line, $sformatf(" %0d", model_tx[p] - case_tx[p])};
      line = {line, "; egress flits"};
      for (int p = 0; p < PORTS; p++)
        line = {line, $sformatf(" %0d", out_cycles[p].items.size())};
      $display("%s", line);
    endtask

    // --------------------------------------------------------------------------
    // Time-out stimulus
    // --------------------------------------------------------------------------

    task ctrl_write(int timeout, bit [2:0] bits);
      enable_seen = enable_seen | bits;
      apb_write(CTRL, {16'd0, 8'(timeout), 5'd0, bits});
      enable_seen = bits;
    endtask

    // A CTRL write that starts 40 cycles after a tick and ends before the next
    task ctrl_write_at(int timeout, bit [2:0] bits, longint tick);
      wait_cycle(tick + 40);
      ctrl_write(timeout, bits);
      if (cycle > tick + 250)
        fail($sformatf("%s: CTRL write ran into the next tick", case_name));
    endtask

    task wait_cycle(longint t);
      while (cycle < t)
        @(posedge clk_probe);
    endtask

    task wait_sent(int port);
      longint limit = cycle + 5000;
      while (send_queue[port].items.size() > 0 && cycle < limit)
        @(posedge clk_probe);
      if (send_queue[port].items.size() > 0)
        fail($sformatf("%s: %s still has %0d flits to send", case_name, in_name(port),
                       send_queue[port].items.size()));
    endtask

    function wire_flit_t loose_flit(bit eop);
      wire_flit_t flit;
      flit.sop    = 1'b0;
      flit.eop    = eop;
      flit.err    = 1'b0;
      flit.bcnt   = 5'd16;
      flit.data   = {random_word(), random_word(), random_word(), random_word()};
      flit.gap    = PORT_RATE;
      flit.serial = 0;
      flit.timed  = 1'b0;
      return flit;
    endfunction

    // Gap that puts the next flit of a port on the pins in cycle pin
    task gap_to(int port, longint pin, output int gap);
      wait_sent(port);
      if (pin <= cycle)
        fail($sformatf("%s: %s flit for cycle %0d placed in cycle %0d", case_name, in_name(port),
                       pin, cycle));
      gap = int'(pin - last_sent[port]);
    endtask

    // A flit placed in an exact cycle must be sent in it, or the case is void
    task expect_sent(int port, longint pin);
      wait_cycle(pin);
      if (last_sent[port] != pin)
        fail($sformatf("%s: %s flit due in cycle %0d was sent in cycle %0d", case_name,
                       in_name(port), pin, last_sent[port]));
    endtask

    task place_flit(int port, wire_flit_t flit, longint pin);
      Queue #(wire_flit_t) queue = send_queue[port];
      int                  gap;
      gap_to(port, pin, gap);
      flit.gap = gap;
      queue.items.push_back(flit);
    endtask

    // A whole packet whose start flit is on the pins in cycle pin
    task place_packet(int port, int id, int length, longint pin, output int serial);
      byte_queue_t bytes = make_bytes(id, 5, length, 1'b0);
      int          gap;
      serial = new_serial();
      gap_to(port, pin, gap);
      queue_flits(port, bytes, 0, 1, gap, -1, 1'b1, serial);
      queue_flits(port, bytes, 1, flit_count(length), PORT_RATE, -1, 1'b1, serial);
    endtask

    // A packet that stops after its flits, sent at the port rate. The last
    // one is on the pins in cycle pin, or as soon as it can be for pin 0;
    // last_frame is the cycle in which it is at the framing stage.
    task open_packet(int port, int id, int flits, longint pin, output int serial,
                     output longint last_frame);
      byte_queue_t bytes = make_bytes(id, 5, 16 * flits, 1'b0);
      int          gap   = PORT_RATE;
      serial = new_serial();
      if (pin > 0)
        gap_to(port, pin - PORT_RATE * (flits - 1), gap);
      queue_flits(port, bytes, 0, 1, gap, -1, 1'b0, serial);
      queue_flits(port, bytes, 1, flits, PORT_RATE, -1, 1'b0, serial);
      wait_sent(port);
      if (pin > 0)
        expect_sent(port, pin);
      last_frame = last_sent[port] + 1;
    endtask

    task wait_end(int serial, int port, output longint at);
      longint limit = cycle + 70000;
      at = -1;
      while (!end_seen.exists(serial * 4 + port) && cycle < limit)
        @(posedge clk_probe);
      if (end_seen.exists(serial * 4 + port)) begin
        at = end_seen[serial * 4 + port];
      end else begin
        fail($sformatf("%s: packet %0d never ended on %s", case_name, serial, out_name(port)));
        report_missing();
      end
    endtask

    // --------------------------------------------------------------------------
    // Time-out checks
    // --------------------------------------------------------------------------

    // The close is seen by its appended end flit, which leaves cut_delay
    // cycles after the cut as it does after a runt's cut. It must lie in the
    // bounds after the last flit at the framing stage and, once the phase is
    // known, at the tick that the count gives.
    function void check_close(int port, longint end_cycle, longint last_frame, int n);
      longint closed   = end_cycle - cut_delay;
      longint earliest = last_frame + 256 * (n - 1) + 2;
      longint latest   = last_frame + 256 * n + 1;
      if (end_cycle < 0)
        return;
      if (closed < earliest || closed > latest)
        fail($sformatf("%s: %s closed %0d cycles after its last flit, outside %0d to %0d at N = %0d",
                       case_name, in_name(port), closed - last_frame, earliest - last_frame,
                       latest - last_frame, n));
      if (tick_phase < 0) begin
        tick_phase    = closed - 1;
        release_phase = (tick_phase - core_release) % 256;
        case_closes   = {case_closes, " phase"};
        return;
      end
      if (closed != close_cycle(last_frame, n))
        fail($sformatf("%s: %s closed in cycle %0d instead of %0d, %0d cycles after a tick", case_name,
                       in_name(port), closed, close_cycle(last_frame, n), tick_offset(closed)));
      case_closes = {case_closes, $sformatf(" +%0d", closed - last_frame)};
    endfunction

    function void check_close_at(int port, longint end_cycle, longint last_frame, longint due);
      if (end_cycle < 0)
        return;
      if (end_cycle - cut_delay != due)
        fail($sformatf("%s: %s closed in cycle %0d instead of %0d", case_name, in_name(port),
                       end_cycle - cut_delay, due));
      case_closes = {case_closes, $sformatf(" +%0d", end_cycle - cut_delay - last_frame)};
    endfunction

    // ERR_PACKETS of a port, read back to back until a packet's end flit leaves
    task poll_err(int port, int serial, int egress);
      bit [31:0] data;
      longint    limit = cycle + 2000;
      poll_start = {};
      poll_end   = {};
      poll_value = {};
      while (!end_seen.exists(serial * 4 + egress) && cycle < limit) begin
        poll_start.push_back(cycle);
        apb_read(ERR_PACKETS + 4 * port, data);
        poll_end.push_back(cycle);
        poll_value.push_back(data);
      end
    endtask

    // The count moves at the end of the cycle after the close, so a read
    // that returns the old value started by then, and one that returns the
    // new value ended after it.
    function void check_poll(int port, longint closed, int unsigned old_count);
      for (int n = 0; n < poll_value.size(); n++) begin
        if (poll_value[n] == old_count && poll_start[n] > closed + 1)
          fail($sformatf("%s: ERR_PACKETS %s still %0d in a read from cycle %0d, close in %0d",
                         case_name, in_name(port), old_count, poll_start[n], closed));
        else if (poll_value[n] == old_count + 1 && poll_end[n] < closed + 2)
          fail($sformatf("%s: ERR_PACKETS %s counted by cycle %0d, close in %0d", case_name,
                         in_name(port), poll_end[n], closed));
        else if (poll_value[n] != old_count && poll_value[n] != old_count + 1)
          fail($sformatf("%s: ERR_PACKETS %s read %0d, from %0d", case_name, in_name(port),
                         poll_value[n], old_count));
      end
    endfunction

    // --------------------------------------------------------------------------
    // Time-out cases
    // --------------------------------------------------------------------------

    // A runt that cuts an open packet gives the cycles from a cut to its
    // appended end flit, with TIMEOUT at 0
    task timeout_cut_delay();
      int     serial;
      int     runt;
      longint last_frame;
      longint pin;
      longint at;
      case_begin("runt cut");
      for (int p = 0; p < PORTS; p++) begin
        open_packet(p, stream(1 << home[p], 0), 2, 0, serial, last_frame);
        pin = cycle + 20;
        place_packet(p, stream(1 << home[p], 0), 4, pin, runt);
        expect_sent(p, pin);
        wait_end(serial, home[p], at);
        if (p == 0)
          cut_delay = at - (pin + 1);
        else if (at - (pin + 1) != cut_delay)
          fail($sformatf("runt cut: %s end flit %0d cycles after the cut, %s %0d", out_name(home[p]),
                         at - (pin + 1), out_name(home[0]), cut_delay));
      end
      $display("timeout: appended end flit %0d cycles after the cut", cut_delay);
      case_end();
    endtask

    // N = 1 on every port. The first close gives the prescaler's phase.
    // With the last flit at the framing stage in a tick's own cycle, the
    // close is the latest and is timed by its appended end flit. With the
    // last flit one cycle before a tick, the close is the earliest, and the
    // appended end flit waits behind the packet's own flits, so the close is
    // timed by a flit on the pins: in the close's cycle it is a stray, one
    // cycle earlier it wins and the count starts again.
    task timeout_bounds();
      int          serial;
      longint      last_frame;
      longint      closed;
      longint      at;
      int unsigned old_count;
      ctrl_write(1, 3'b111);

      // A close within 32 cycles of the last flit may be seen late behind
      // that flit, so it gives no phase and is taken again
      case_begin("phase");
      for (int attempt = 0; attempt < 2 && tick_phase < 0; attempt++) begin
        open_packet(UP, stream(1 << DN, 0), 2, 0, serial, last_frame);
        old_count = model_err[UP];
        model_timeout(UP);
        poll_err(UP, serial, DN);
        wait_end(serial, DN, at);
        check_close(UP, at, last_frame, 1);
        check_poll(UP, at - cut_delay, old_count);
        if (at - cut_delay - last_frame < 32) begin
          tick_phase = -1;
          idle(64);
        end
      end
      if (tick_phase < 0)
        fail("phase: no close gave the prescaler's phase");
      case_end();

      for (int p = 0; p < PORTS; p++) begin
        case_begin($sformatf("%s latest", in_name(p)));
        open_packet(p, stream(1 << home[p], 0), 2, next_tick(cycle + 20) - 1, serial, last_frame);
        old_count = model_err[p];
        model_timeout(p);
        poll_err(p, serial, home[p]);
        wait_end(serial, home[p], at);
        check_close(p, at, last_frame, 1);
        check_poll(p, at - cut_delay, old_count);
        case_end();

        case_begin($sformatf("%s earliest, stray", in_name(p)));
        open_packet(p, stream(1 << home[p], 0), 2, next_tick(cycle + 20) - 2, serial, last_frame);
        closed = last_frame + 2;
        place_flit(p, loose_flit(1'b0), closed);
        wait_cycle(closed - 1);
        model_timeout(p);
        expect_sent(p, closed);
        wait_end(serial, home[p], at);
        if (at >= 0 && at - cut_delay < closed)
          fail($sformatf("%s: closed in cycle %0d, before %0d", case_name, at - cut_delay, closed));
        case_closes = {case_closes, " +2"};
        case_end();

        case_begin($sformatf("%s earliest, flit wins", in_name(p)));
        open_packet(p, stream(1 << home[p], 0), 2, next_tick(cycle + 20) - 2, serial, last_frame);
        closed = last_frame + 2;
        place_flit(p, loose_flit(1'b0), closed - 1);
        expect_sent(p, closed - 1);
        model_timeout(p);
        wait_end(serial, home[p], at);
        check_close(p, at, closed, 1);
        case_end();
      end
    endtask

    // Flits that meet the close, N = 1
    task timeout_races();
      int     serial;
      int     next;
      longint last_frame;
      longint closed;
      longint at;
      ctrl_write(1, 3'b111);

      // A start flit at the framing stage then cuts the packet itself, so
      // ERR_PACKETS counts it once
      case_begin("framing start flit wins");
      open_packet(UP, stream(1 << DN, 0), 2, middle_pin(), serial, last_frame);
      closed = close_cycle(last_frame, 1);
      place_packet(UP, stream(1 << DN, 0), 14, closed - 1, next);
      expect_sent(UP, closed - 1);
      wait_end(serial, DN, at);
      if (at >= 0 && at - cut_delay != closed)
        fail($sformatf("%s: start flit cut in cycle %0d instead of %0d", case_name, at - cut_delay,
                       closed));
      case_end();

      // A start flit on the pins in the close's cycle begins a packet
      case_begin("pin start flit");
      open_packet(LOC, stream(1 << BYP, 0), 2, middle_pin(), serial, last_frame);
      closed = close_cycle(last_frame, 1);
      place_packet(LOC, stream(1 << BYP, 0), 40, closed, next);
      wait_cycle(closed - 1);
      model_timeout(LOC);
      expect_sent(LOC, closed);
      wait_end(serial, BYP, at);
      check_close(LOC, at, last_frame, 1);
      case_end();

      // Flits after the close are strays up to the next start flit
      case_begin("strays after close");
      open_packet(BYP, stream(1 << LOC, 0), 2, middle_pin(), serial, last_frame);
      model_timeout(BYP);
      wait_end(serial, LOC, at);
      check_close(BYP, at, last_frame, 1);
      send_stray(BYP, 3);
      void'(send(BYP, stream(1 << LOC, 0), 5, 50));
      case_end();
    endtask

    // A packet dropped by its lookup: a flit at the framing stage wins, a
    // flit on the pins in the later close's cycle is a stray, and nothing
    // reaches an egress port
    task timeout_dropped();
      int     serial;
      longint last_frame;
      longint closed;
      ctrl_write(1, 3'b111);
      case_begin("dropped by lookup");
      open_packet(UP, stream(0, 0), 3, middle_pin(), serial, last_frame);
      closed = close_cycle(last_frame, 1);
      place_flit(UP, loose_flit(1'b0), closed - 1);
      expect_sent(UP, closed - 1);
      last_frame = closed;
      closed     = close_cycle(last_frame, 1);
      place_flit(UP, loose_flit(1'b1), closed);
      wait_cycle(closed - 1);
      model_timeout(UP);
      expect_sent(UP, closed);
      case_closes = {case_closes, $sformatf(" +%0d", closed - last_frame)};
      idle(100);
      case_end();
    endtask

    // TIMEOUT written during a count
    task timeout_writes();
      int     serial;
      longint last_frame;
      longint tick;
      longint at;

      // From 8 down to 2 after three ticks: the count of 3 fires at the next tick
      case_begin("timeout written down");
      ctrl_write(8, 3'b111);
      open_packet(UP, stream(1 << DN, 0), 2, middle_pin(), serial, last_frame);
      model_timeout(UP);
      tick = next_tick(last_frame) + 2 * 256;
      ctrl_write_at(2, 3'b111, tick);
      wait_end(serial, DN, at);
      check_close_at(UP, at, last_frame, tick + 256 + 1);
      case_end();

      // From 2 up to 4 after one tick: the count goes on to 4
      case_begin("timeout written up");
      ctrl_write(2, 3'b111);
      open_packet(BYP, stream(1 << LOC, 0), 2, middle_pin(), serial, last_frame);
      model_timeout(BYP);
      tick = next_tick(last_frame);
      ctrl_write_at(4, 3'b111, tick);
      wait_end(serial, LOC, at);
      check_close_at(BYP, at, last_frame, tick + 3 * 256 + 1);
      case_end();

      // To 0 after two ticks of 3, and to 2 four ticks later: the count
      // starts again from 0
      case_begin("timeout written to 0");
      ctrl_write(3, 3'b111);
      open_packet(LOC, stream(1 << BYP, 0), 2, middle_pin(), serial, last_frame);
      tick = next_tick(last_frame) + 256;
      ctrl_write_at(0, 3'b111, tick);
      wait_cycle(tick + 4 * 256);
      apb_expect(ERR_PACKETS + 4 * LOC, model_err[LOC], "ERR_PACKETS loc_rx with TIMEOUT at 0");
      model_timeout(LOC);
      ctrl_write_at(2, 3'b111, tick + 4 * 256);
      wait_end(serial, BYP, at);
      check_close_at(LOC, at, last_frame, tick + 6 * 256 + 1);
      case_end();
    endtask

    // Enable bit cleared inside a packet
    task timeout_enable();
      byte_queue_t bytes;
      int          serial;
      int          spend;
      int          gap;
      longint      last_frame;
      longint      tick;
      longint      limit;
      longint      at;

      // Credits left at the sender
      case_begin("enable cleared, credits left");
      ctrl_write(1, 3'b111);
      open_packet(LOC, stream(1 << BYP, 0), 2, next_tick(cycle + 20) + 20, serial, last_frame);
      model_timeout(LOC);
      ctrl_write(1, 3'b101);
      if (cycle >= close_cycle(last_frame, 1) || sender_credits[LOC] == 0)
        fail($sformatf("%s: enable cleared too late or with no credits", case_name));
      wait_end(serial, BYP, at);
      check_close(LOC, at, last_frame, 1);
      ctrl_write(1, 3'b111);
      case_end();

      // T3 credits spent inside the packet after the enable bit is cleared.
      // An open packet holds a descriptor, so its sender has 15 credits.
      // The packet starts after a tick and goes on in the next interval,
      // so no two ticks pass without a flit until the sender stops.
      case_begin("enable cleared, credits spent");
      ctrl_write(2, 3'b111);
      bytes = make_bytes(stream(1 << LOC, 0), 5, 16 * 40, 1'b0);
      open_packet(BYP, stream(1 << LOC, 0), 2, next_tick(cycle + 20) + 2, serial, last_frame);
      tick  = next_tick(last_frame);
      limit = cycle + 200;
      while (sender_credits[BYP] != DESCRIPTORS - 1 && cycle < limit)
        @(posedge clk_probe);
      ctrl_write(2, 3'b011);
      idle(4);
      spend = sender_credits[BYP];
      gap_to(BYP, tick + 100 - PORT_RATE * (spend - 1), gap);
      queue_flits(BYP, bytes, 2, 3, gap, -1, 1'b0, serial);
      queue_flits(BYP, bytes, 3, 2 + spend, PORT_RATE, -1, 1'b0, serial);
      wait_sent(BYP);
      last_frame = last_sent[BYP] + 1;
      if (spend != DESCRIPTORS - 1 || sender_credits[BYP] != 0 || last_frame != tick + 101)
        fail($sformatf("%s: byp_rx spent %0d credits and kept %0d", case_name, spend,
                       sender_credits[BYP]));
      model_timeout(BYP);
      wait_end(serial, LOC, at);
      check_close(BYP, at, last_frame, 2);
      ctrl_write(2, 3'b111);
      case_end();
    endtask

    // Multicast packet closed while one destination has no credits
    task timeout_multicast();
      int     serial;
      longint last_frame;
      longint at;
      longint limit;
      case_begin("multicast, loc_tx stalled");
      ctrl_write(1, 3'b111);
      receiver_stall[LOC] = 1'b1;
      void'(send(BYP, stream(1 << LOC, 0), 5, 16 * 16));
      limit = cycle + 1000;
      while (out_cycles[LOC].items.size() < 16 && cycle < limit)
        @(posedge clk_probe);
      open_packet(UP, stream(3, 0), 3, middle_pin(), serial, last_frame);
      model_timeout(UP);
      wait_end(serial, DN, at);
      check_close(UP, at, last_frame, 1);
      idle(100);
      if (out_cycles[LOC].items.size() != 16)
        fail($sformatf("%s: loc_tx sent %0d flits without credits", case_name,
                       out_cycles[LOC].items.size() - 16));
      receiver_stall[LOC] = 1'b0;
      wait_end(serial, LOC, at);
      case_end();
    endtask

    // FIFO full with the port enabled: no credit held, so no close. Once
    // credits return, one more flit joins the packet, which proves it open.
    task timeout_full_fifo();
      Queue #(wire_flit_t) queue = send_queue[UP];
      wire_flit_t          last;
      byte_queue_t         bytes;
      int                  serial;
      longint              last_frame;
      longint              limit;
      longint              at;
      case_begin("full FIFO");
      ctrl_write(2, 3'b111);
      receiver_stall[DN] = 1'b1;
      void'(send(LOC, stream(1 << DN, 0), 5, 16 * 16));
      limit = cycle + 1000;
      while (out_cycles[DN].items.size() < 16 && cycle < limit)
        @(posedge clk_probe);
      void'(send(UP, stream(1 << DN, 0), 5, 16 * 200));
      bytes  = make_bytes(stream(1 << DN, 0), 5, 16 * 120, 1'b0);
      serial = new_serial();
      queue_flits(UP, bytes, 0, 120, PORT_RATE, -1, 1'b0, serial);

      // Sender out of credits, with one flit kept back
      limit = cycle + 3000;
      while (cycle < limit && (sender_credits[UP] > 0 || cycle < last_sent[UP] + 50))
        @(posedge clk_probe);
      last = queue.items.pop_front();
      queue.items.delete();
      last_frame = last_sent[UP] + 1;
      $display("timeout: full FIFO holds %0d flits of the open packet", in_packet[UP].bcnt.size());
      wait_cycle(last_frame + 3 * 256);
      apb_expect(STATUS, 32'd256, "STATUS with up_rx full");
      apb_expect(ERR_PACKETS + 4 * UP, model_err[UP], "ERR_PACKETS up_rx with its FIFO full");
      if (sender_credits[UP] != 0)
        fail($sformatf("%s: up_rx holds %0d credits", case_name, sender_credits[UP]));

      // Credits return, the flit joins the packet before a tick, and the count runs
      receiver_stall[DN] = 1'b0;
      limit = cycle + 1000;
      while (sender_credits[UP] == 0 && cycle < limit)
        @(posedge clk_probe);
      place_flit(UP, last, next_tick(cycle + 20) - 2);
      wait_sent(UP);
      last_frame = last_sent[UP] + 1;
      model_timeout(UP);
      wait_end(serial, DN, at);
      if (at >= 0 && at - cut_delay < close_cycle(last_frame, 2))
        fail($sformatf("%s: closed in cycle %0d, due in %0d", case_name, at - cut_delay,
                       close_cycle(last_frame, 2)));
      case_closes = {case_closes, $sformatf(" +%0d", close_cycle(last_frame, 2) - last_frame)};
      case_end();
    endtask

    // Every descriptor in use with the port enabled: no credit held, so the
    // count restarts from the last cycle without a credit, which the first
    // credit after the stall ends
    task timeout_descriptors();
      Queue #(wire_flit_t) queue = send_queue[UP];
      int                  serial;
      int                  packets = 0;
      longint              last_frame;
      longint              limit;
      longint              settled;
      longint              at;
      case_begin("descriptors full");
      ctrl_write(2, 3'b111);
      receiver_stall[DN] = 1'b1;
      void'(send(LOC, stream(1 << DN, 0), 5, 16 * 16));
      limit = cycle + 1000;
      while (out_cycles[DN].items.size() < 16 && cycle < limit)
        @(posedge clk_probe);

      // Single-flit packets until one credit is left and no more come
      settled = cycle;
      limit   = cycle + 3000;
      while (cycle < limit && !(sender_credits[UP] == 1 && queue.items.size() == 0
                                && cycle > settled + 40)) begin
        if (queue.items.size() == 0 && sender_credits[UP] > 1) begin
          void'(send(UP, stream(1 << DN, 0), 5, 12));
          packets++;
          settled = cycle;
        end
        @(posedge clk_probe);
      end
      open_packet(UP, stream(1 << DN, 0), 1, 0, serial, last_frame);
      $display("timeout: %0d single-flit packets and the open packet fill the descriptors", packets);
      wait_cycle(last_frame + 3 * 256);
      apb_expect(ERR_PACKETS + 4 * UP, model_err[UP], "ERR_PACKETS up_rx with its descriptors full");
      if (sender_credits[UP] != 0)
        fail($sformatf("%s: up_rx holds %0d credits", case_name, sender_credits[UP]));

      // The pin, not the sender's count, which the probe process may not
      // have updated yet in this cycle
      wait_cycle(next_tick(cycle) + 60);
      receiver_stall[DN] = 1'b0;
      limit = cycle + 1000;
      while (rx_credit[UP] !== 1'b1 && cycle < limit)
        @(posedge clk_probe);
      last_frame = cycle - 1;
      $display("timeout: descriptors full, first credit %0d cycles after a tick", tick_offset(cycle));
      model_timeout(UP);
      wait_end(serial, DN, at);
      check_close(UP, at, last_frame, 2);
      case_end();
    endtask

    // APB reset alone during a count changes nothing of it
    task timeout_apb_reset();
      int     serial;
      longint last_frame;
      longint at;
      case_begin("APB reset");
      ctrl_write(2, 3'b111);
      open_packet(LOC, stream(1 << DN, 0), 2, middle_pin(), serial, last_frame);
      model_timeout(LOC);
      wait_cycle(next_tick(last_frame) + 40);
      apb_reset_pulse(2, 1'b0, CTRL, '0);
      @(negedge pclk);
      drive_apb_reset(1'b1);
      if (cycle > next_tick(last_frame) + 250)
        fail($sformatf("%s: APB reset ran into the next tick", case_name));
      wait_end(serial, DN, at);
      check_close(LOC, at, last_frame, 2);
      apb_expect(CTRL, {16'd0, 8'd2, 5'd0, 3'b111}, "CTRL after the APB reset");
      case_end();
    endtask

    // Core reset during a count clears TIMEOUT and the prescaler. With
    // TIMEOUT at 0 after it nothing closes, and the ticks keep their phase
    // from the release.
    task timeout_core_reset();
      int     serial;
      longint last_frame;
      longint tick;
      longint at;
      ctrl_write(2, 3'b111);
      open_packet(BYP, stream(1 << DN, 0), 2, middle_pin(), serial, last_frame);
      wait_cycle(next_tick(last_frame) + 40);
      drive_core_reset(1'b0);
      repeat (4) @(negedge pclk);
      @(negedge clk);
      drive_core_reset(1'b1);
      repeat (8) @(negedge pclk);
      tick_phase = core_release + release_phase;
      apb_expect(CTRL, 32'h0, "CTRL after a core reset during a count");
      check_counters();

      case_begin("core reset");
      set_enable(3'b111);
      open_packet(UP, stream(1 << DN, 0), 2, middle_pin(), serial, last_frame);
      wait_cycle(last_frame + 600);
      apb_expect(ERR_PACKETS + 4 * UP, model_err[UP], "ERR_PACKETS up_rx with TIMEOUT at 0");
      model_timeout(UP);
      tick = next_tick(cycle);
      ctrl_write_at(1, 3'b111, tick);
      wait_end(serial, DN, at);
      check_close_at(UP, at, last_frame, tick + 256 + 1);
      case_end();
    endtask

    // N = 255 on the three ports at once: earliest, middle and latest
    task timeout_longest();
      int     serial     [PORTS];
      longint last_frame [PORTS];
      longint base;
      longint at;
      case_begin("N 255");
      ctrl_write(255, 3'b111);
      base = next_tick(cycle + 30);
      open_packet(UP, stream(1 << home[UP], 0), 2, base - 2, serial[UP], last_frame[UP]);
      open_packet(BYP, stream(1 << home[BYP], 0), 2, base + 100, serial[BYP], last_frame[BYP]);
      open_packet(LOC, stream(1 << home[LOC], 0), 2, base + 255, serial[LOC], last_frame[LOC]);
      for (int p = 0; p < PORTS; p++)
        model_timeout(p);
      wait_cycle(base + 128 * 256);
      for (int p = 0; p < PORTS; p++)
        apb_expect(ERR_PACKETS + 4 * p, model_err[p] - 1, "ERR_PACKETS half way to N = 255");
      foreach (serial[p]) begin
        wait_end(serial[p], home[p], at);
        check_close(p, at, last_frame[p], 255);
      end
      case_end();
    endtask

    // Latency and throughput with TIMEOUT at 255
    task timeout_traffic();
      int     lengths[$] = '{6, 21, 100, 250};
      int     masks[$]   = '{1, 2, 4, 7};
      int     sink   [PORTS] = '{DN, BYP, LOC};
      int     window = 3000;
      longint start;
      int     lowest = 1000;
      int     rate;
      ctrl_write(255, 3'b111);

      latency_worst = 0;
      latency_watch = 1'b1;
      for (int p = 0; p < PORTS; p++)
        foreach (masks[m])
          foreach (lengths[n]) begin
            void'(send(p, stream(masks[m], n % 4), 40, lengths[n]));
            drain();
          end
      latency_watch = 1'b0;
      if (latency_worst < 12 || latency_worst > LATENCY_MAX)
        fail($sformatf("latency %0d cycles with TIMEOUT at 255", latency_worst));
      $display("timeout: latency %0d cycles with TIMEOUT at 255", latency_worst);

      clear_logs();
      for (int n = 0; n < 30; n++)
        for (int p = 0; p < PORTS; p++)
          void'(send(p, stream(1 << sink[p], 0), 20, 1000 + 8 * ((n + p) % 4)));
      while (first_flit(DN) < 0 && first_flit(LOC) < 0 && first_flit(BYP) < 0)
        @(posedge clk_probe);
      start = cycle;
      for (int p = 0; p < PORTS; p++)
        if (first_flit(p) >= 0 && first_flit(p) < start)
          start = first_flit(p);
      while (cycle < start + window)
        @(posedge clk_probe);
      for (int p = 0; p < PORTS; p++) begin
        if (send_queue[p].items.size() == 0)
          fail($sformatf("%s ran dry inside the window", in_name(p)));
        rate = flits_in_window(sink[p], start, window) * 1000 / window;
        if (rate < lowest)
          lowest = rate;
      end
      if (lowest < 495)
        fail($sformatf("%0d flits per 1000 cycles with TIMEOUT at 255", lowest));
      $display("timeout: %0d flits per 1000 cycles with TIMEOUT at 255", lowest);
      drain(40000);
      check_counters();
    endtask

    task run_timeout();
      watchdog_cycles = 140000;
      bring_up();

      // Both fields read back, every other bit reads 0
      apb_write(CTRL, 32'hFFFF_A5FF);
      apb_expect(CTRL, 32'h0000_A507, "CTRL with TIMEOUT");
      ctrl_write(0, 3'b111);

      timeout_cut_delay();
      timeout_bounds();
      timeout_races();
      timeout_dropped();
      timeout_writes();
      timeout_enable();
      timeout_multicast();
      timeout_full_fifo();
      timeout_descriptors();
      timeout_apb_reset();
      timeout_core_reset();
      timeout_longest();
      timeout_traffic();
    endtask

  endclass

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin : main
    string test_name = "smoke";
    Bench  bench;
    bench = new();
    void'($value$plusargs("test=%s", test_name));
    #(1.0);
    case (test_name)
      "smoke":      bench.run_smoke();
      "workload":   bench.run_workload();
      "latency":    bench.run_latency();
      "multicast":  bench.run_multicast();
      "priority":   bench.run_priority();
      "errors":     bench.run_errors();
      "bursts":     bench.run_bursts();
      "apb":        bench.run_apb();
      "core_reset": bench.run_core_reset();
      "apb_reset":  bench.run_apb_reset();
      "random":     bench.run_random();
      "timeout":    bench.run_timeout();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
