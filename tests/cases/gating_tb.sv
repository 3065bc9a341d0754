// ----------------------------------------------------------------------------
// gating_tb.sv    Gated register banks at resets, stalls and table writes
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gating_tb;

  localparam integer PORTS      = 3;
  localparam integer QUEUE      = 4096;
  localparam integer SERIALS    = 4096;
  localparam integer PORT_RATE  = 2;
  localparam integer BURST      = 1;

  localparam [11:0] CTRL         = 12'hC00;
  localparam [11:0] RX_PACKETS   = 12'hC40;
  localparam [11:0] DROP_PACKETS = 12'hC50;
  localparam [11:0] DROP_FLITS   = 12'hC60;
  localparam [11:0] ERR_PACKETS  = 12'hC70;
  localparam [11:0] TX_PACKETS   = 12'hC80;

  // Stream IDs 0x41 to 0x47 carry the destination mask in their low bits
  localparam [7:0] STREAM_BASE = 8'h40;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  reg clk  = 1'b0;
  reg pclk = 1'b0;

  always #3.75 clk = ~clk;

  initial begin
    #3.3;
    forever #10 pclk = ~pclk;
  end

  integer cycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  reg          rst_n     = 1'b1;
  reg          presetn   = 1'b1;
  reg          psel      = 1'b0;
  reg          penable   = 1'b0;
  reg          pwrite    = 1'b0;
  reg  [11:0]  paddr     = 12'h000;
  reg  [31:0]  pwdata    = 32'h0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [8:0]   scan_out;

  reg  [2:0]   rx_valid  = 3'b000;
  reg  [2:0]   rx_sop    = 3'b000;
  reg  [2:0]   rx_eop    = 3'b000;
  reg  [2:0]   rx_err    = 3'b000;
  reg  [4:0]   rx_bcnt   [0:2];
  reg  [127:0] rx_data   [0:2];
  wire [2:0]   rx_credit;

  wire [2:0]   tx_valid;
  wire [2:0]   tx_sop;
  wire [2:0]   tx_eop;
  wire [2:0]   tx_err;
  wire [4:0]   tx_bcnt   [0:2];
  wire [127:0] tx_data   [0:2];
  reg  [2:0]   tx_credit = 3'b000;

  initial begin : pin_start
    integer p;
    for (p = 0; p < PORTS; p = p + 1) begin
      rx_bcnt[p] = 5'd0;
      rx_data[p] = 128'h0;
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (9'h000),
    .scan_out     (scan_out),
    .up_rx_valid  (rx_valid[0]),
    .up_rx_sop    (rx_sop[0]),
    .up_rx_eop    (rx_eop[0]),
    .up_rx_bcnt   (rx_bcnt[0]),
    .up_rx_err    (rx_err[0]),
    .up_rx_data   (rx_data[0]),
    .up_rx_credit (rx_credit[0]),
    .loc_rx_valid (rx_valid[1]),
    .loc_rx_sop   (rx_sop[1]),
    .loc_rx_eop   (rx_eop[1]),
    .loc_rx_bcnt  (rx_bcnt[1]),
    .loc_rx_err   (rx_err[1]),
    .loc_rx_data  (rx_data[1]),
    .loc_rx_credit(rx_credit[1]),
    .byp_rx_valid (rx_valid[2]),
    .byp_rx_sop   (rx_sop[2]),
    .byp_rx_eop   (rx_eop[2]),
    .byp_rx_bcnt  (rx_bcnt[2]),
    .byp_rx_err   (rx_err[2]),
    .byp_rx_data  (rx_data[2]),
    .byp_rx_credit(rx_credit[2]),
    .dn_tx_valid  (tx_valid[0]),
    .dn_tx_sop    (tx_sop[0]),
    .dn_tx_eop    (tx_eop[0]),
    .dn_tx_bcnt   (tx_bcnt[0]),
    .dn_tx_err    (tx_err[0]),
    .dn_tx_data   (tx_data[0]),
    .dn_tx_credit (tx_credit[0]),
    .loc_tx_valid (tx_valid[1]),
    .loc_tx_sop   (tx_sop[1]),
    .loc_tx_eop   (tx_eop[1]),
    .loc_tx_bcnt  (tx_bcnt[1]),
    .loc_tx_err   (tx_err[1]),
    .loc_tx_data  (tx_data[1]),
    .loc_tx_credit(tx_credit[1]),
    .byp_tx_valid (tx_valid[2]),
    .byp_tx_sop   (tx_sop[2]),
    .byp_tx_eop   (tx_eop[2]),
    .byp_tx_bcnt  (tx_bcnt[2]),
    .byp_tx_err   (tx_err[2]),
    .byp_tx_data  (tx_data[2]),
    .byp_tx_credit(tx_credit[2])
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  integer errors = 0;

  task fail(input string text);
    begin
      errors = errors + 1;
      if (errors <= 12)
        $display("ERROR at cycle %0d: %0s", cycle, text);
    end
  endtask

  // Table mirror and enable bits as written
  reg [31:0] table_mirror [0:PORTS-1][0:255];
  reg [2:0]  enable_mirror = 3'b000;

  // Packets by serial number
  integer    packet_source [0:SERIALS-1];
  integer    packet_length [0:SERIALS-1];
  reg [7:0]  packet_id     [0:SERIALS-1];
  reg [7:0]  packet_hop    [0:SERIALS-1];
  reg [31:0] packet_entry  [0:SERIALS-1];
  integer    next_serial = 1;

  // Expected serials per ingress and egress, in order
  integer    expected      [0:PORTS-1][0:PORTS-1][0:1023];
  integer    expected_head [0:PORTS-1][0:PORTS-1];
  integer    expected_tail [0:PORTS-1][0:PORTS-1];

  // Senders
  reg [135:0] send_flit    [0:PORTS-1][0:QUEUE-1];
  integer     send_head    [0:PORTS-1];
  integer     send_tail    [0:PORTS-1];
  integer     send_gap     [0:PORTS-1];
  integer     sender_credits [0:PORTS-1];
  integer     last_sent    [0:PORTS-1];
  integer     first_credit [0:PORTS-1];
  integer     first_flit   [0:PORTS-1];
  reg [7:0]   steady_id    [0:PORTS-1];
  integer     steady_length [0:PORTS-1];
  reg         steady       [0:PORTS-1];

  // Receivers
  integer     receiver_start [0:PORTS-1];
  integer     offer_left     [0:PORTS-1];
  integer     owed           [0:PORTS-1];
  reg         stall          [0:PORTS-1];
  integer     switch_credits [0:PORTS-1];
  reg         open_packet    [0:PORTS-1];
  reg [7:0]   received       [0:PORTS-1][0:QUEUE-1];
  integer     received_length [0:PORTS-1];
  integer     flits_out      [0:PORTS-1];

  // Counter model since the last core reset
  integer     model_rx [0:PORTS-1];
  integer     model_tx [0:PORTS-1];

  integer     release_cycle = 0;

  // --------------------------------------------------------------------------
  // Packet contents
  // --------------------------------------------------------------------------

  function [31:0] crc_byte(input [31:0] state, input [7:0] value);
    integer k;
    reg [31:0] x;
    begin
      x = state ^ {24'h0, value};
      for (k = 0; k < 8; k = k + 1)
        x = x[0] ? (x >> 1) ^ 32'hEDB88320 : x >> 1;
      crc_byte = x;
    end
  endfunction

  // Bytes 2 and 3 hold the serial, the rest of the payload follows from it
  function [7:0] payload(input integer serial, input integer k);
    begin
      if (k == 2)
        payload = serial[7:0];
      else if (k == 3)
        payload = serial[15:8];
      else
        payload = (serial * 37 + k * 11 + (k >> 4) * 5 + 8'h5A) & 8'hFF;
    end
  endfunction

  reg [7:0] image [0:QUEUE-1];

  // Packet bytes into image, as sent or as forwarded by entry
  task build_image(input integer serial, input forwarded);
    integer    k;
    integer    length;
    reg [31:0] state;
    reg [7:0]  hop;
    reg [7:0]  limit;
    begin
      length = packet_length[serial];
      hop    = packet_hop[serial];
      limit  = packet_entry[serial][23:16];
      image[0] = forwarded ? packet_entry[serial][15:8] : packet_id[serial];
      image[1] = forwarded ? ((hop < limit ? hop : limit) - 8'd1) : hop;
      for (k = 2; k < length - 4; k = k + 1)
        image[k] = payload(serial, k);
      state = 32'hFFFF_FFFF;
      for (k = 0; k < length - 4; k = k + 1)
        state = crc_byte(state, image[k]);
      state = ~state;
      for (k = 0; k < 4; k = k + 1)
        image[length - 4 + k] = state[8*k +: 8];
    end
  endtask

  function [31:0] stream_entry(input integer port, input integer id);
    begin
      stream_entry = {8'h00, 8'd200, 8'(id + 8'h10 * (port + 1)), 2'b00, 2'(id % 4), 1'b0, 3'(id)};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sender queue
  // --------------------------------------------------------------------------

  // Queue a packet and expect it at every egress port of its entry
  task send_packet(input integer port, input [7:0] id, input [7:0] hop, input integer length,
                   output integer serial);
    integer    flits;
    integer    f;
    integer    k;
    integer    bcnt;
    integer    d;
    reg [127:0] data;
    begin
      serial = next_serial;
      next_serial = next_serial + 1;
      packet_source[serial] = port;
      packet_length[serial] = length;
      packet_id[serial]     = id;
      packet_hop[serial]    = hop;
      packet_entry[serial]  = table_mirror[port][id];
      build_image(serial, 1'b0);
      flits = (length + 15) / 16;
      for (f = 0; f < flits; f = f + 1) begin
        bcnt = (f == flits - 1) ? length - 16 * f : 16;
        data = 128'h0;
        for (k = 0; k < bcnt; k = k + 1)
          data[8*k +: 8] = image[16*f + k];
        send_flit[port][send_tail[port] % QUEUE] = {f == 0, f == flits - 1, 1'b0, 5'(bcnt), data};
        send_tail[port] = send_tail[port] + 1;
      end
      for (d = 0; d < PORTS; d = d + 1)
        if (packet_entry[serial][d]) begin
          expected[port][d][expected_tail[port][d] % 1024] = serial;
          expected_tail[port][d] = expected_tail[port][d] + 1;
        end
      model_rx[port] = model_rx[port] + 1;
    end
  endtask

  // Stream ID 0x40 + mask, hop 9
  task send_to(input integer port, input integer mask, input integer length);
    integer serial;
    begin
      send_packet(port, STREAM_BASE + mask, 8'd9, length, serial);
    end
  endtask

  // --------------------------------------------------------------------------
  // Partners
  // --------------------------------------------------------------------------

  task clear_partners;
    integer p;
    integer d;
    begin
      for (p = 0; p < PORTS; p = p + 1) begin
        send_head[p]       = 0;
        send_tail[p]       = 0;
        sender_credits[p]  = 0;
        last_sent[p]       = -10;
        first_credit[p]    = -1;
        first_flit[p]      = -1;
        steady[p]          = 1'b0;
        receiver_start[p]  = -1;
        offer_left[p]      = 16;
        owed[p]            = 0;
        switch_credits[p]  = 0;
        open_packet[p]     = 1'b0;
        received_length[p] = 0;
        flits_out[p]       = 0;
        model_rx[p]        = 0;
        model_tx[p]        = 0;
        for (d = 0; d < PORTS; d = d + 1) begin
          expected_head[p][d] = 0;
          expected_tail[p][d] = 0;
        end
      end
    end
  endtask

  initial begin : bench_start
    integer p;
    integer n;
    clear_partners;
    for (p = 0; p < PORTS; p = p + 1) begin
      send_gap[p] = PORT_RATE;
      stall[p]    = 1'b0;
      for (n = 0; n < 256; n = n + 1)
        table_mirror[p][n] = 32'hx;
    end
  end

  // Scoring of one packet at its egress port
  task score(input integer port);
    integer serial;
    integer source;
    integer k;
    reg     same;
    begin
      serial = {received[port][3], received[port][2]};
      if (received_length[port] < 10 || serial < 1 || serial >= next_serial) begin
        fail($sformatf("egress %0d: packet of %0d bytes with unknown serial %0d", port,
                       received_length[port], serial));
      end else begin
        source = packet_source[serial];
        if (expected_head[source][port] == expected_tail[source][port]) begin
          fail($sformatf("egress %0d: packet %0d from ingress %0d not expected here", port, serial,
                         source));
        end else if (expected[source][port][expected_head[source][port] % 1024] != serial) begin
          fail($sformatf("egress %0d: packet %0d from ingress %0d, expected %0d", port, serial,
                         source, expected[source][port][expected_head[source][port] % 1024]));
        end else begin
          expected_head[source][port] = expected_head[source][port] + 1;
          build_image(serial, 1'b1);
          same = received_length[port] == packet_length[serial];
          for (k = 0; k < packet_length[serial] && same; k = k + 1)
            same = received[port][k] === image[k];
          if (!same) begin
            for (k = 0; k < packet_length[serial] && received[port][k] === image[k]; k = k + 1) ;
            fail($sformatf("egress %0d: packet %0d from ingress %0d, %0d bytes, differs at byte %0d (0x%02x, expected 0x%02x)",
                           port, serial, source, received_length[port], k, received[port][k],
                           image[k]));
          end
          model_tx[port] = model_tx[port] + 1;
        end
      end
    end
  endtask

  // Pins are read and driven at the falling edge, half a cycle from the
  // switch's flops. A credit seen in a cycle is used from the next one.
  always @(negedge clk) begin : partners
    integer     p;
    integer     serial;
    integer     k;
    reg [135:0] flit;
    for (p = 0; p < PORTS; p = p + 1) begin

      // Egress pins of this cycle
      if (rst_n && tx_valid[p] === 1'b1) begin
        if (switch_credits[p] < 1)
          fail($sformatf("egress %0d sent a flit without a credit", p));
        switch_credits[p] = switch_credits[p] - 1;
        owed[p] = owed[p] + 1;
        flits_out[p] = flits_out[p] + 1;
        if (tx_sop[p] === 1'b1) begin
          if (open_packet[p])
            fail($sformatf("egress %0d started a packet inside a packet", p));
          open_packet[p]     = 1'b1;
          received_length[p] = 0;
        end else if (!open_packet[p]) begin
          fail($sformatf("egress %0d sent a flit outside a packet", p));
        end
        if (tx_err[p] !== 1'b0)
          fail($sformatf("egress %0d flit with err %b", p, tx_err[p]));
        if (tx_eop[p] !== 1'b1 && tx_bcnt[p] !== 5'd16)
          fail($sformatf("egress %0d flit without eop and bcnt %0d", p, tx_bcnt[p]));
        if (open_packet[p]) begin
          for (k = 0; k < tx_bcnt[p] && k < 16; k = k + 1)
            received[p][(received_length[p] + k) % QUEUE] = tx_data[p][8*k +: 8];
          received_length[p] = received_length[p] + tx_bcnt[p];
          if (tx_eop[p] === 1'b1) begin
            open_packet[p] = 1'b0;
            score(p);
          end
        end
      end else if (rst_n && tx_valid[p] !== 1'b0) begin
        fail($sformatf("egress %0d valid is %b", p, tx_valid[p]));
      end

      // Ingress pins of the next edge
      rx_valid[p]  = 1'b0;
      rx_sop[p]    = 1'b0;
      rx_eop[p]    = 1'b0;
      rx_err[p]    = 1'b0;
      rx_bcnt[p]   = 5'd0;
      tx_credit[p] = 1'b0;
      if (rst_n) begin
        if (steady[p] && send_head[p] == send_tail[p])
          send_packet(p, steady_id[p], 8'd7, steady_length[p], serial);
        if (send_head[p] != send_tail[p] && sender_credits[p] > 0
            && cycle - last_sent[p] >= send_gap[p]) begin
          flit = send_flit[p][send_head[p] % QUEUE];
          send_head[p] = send_head[p] + 1;
          {rx_sop[p], rx_eop[p], rx_err[p], rx_bcnt[p], rx_data[p]} = flit;
          rx_valid[p] = 1'b1;
          sender_credits[p] = sender_credits[p] - 1;
          last_sent[p] = cycle;
          if (first_flit[p] < 0)
            first_flit[p] = cycle;
        end
        if (rx_credit[p] === 1'b1) begin
          if (!enable_mirror[p])
            fail($sformatf("ingress %0d issued a credit with its enable bit clear", p));
          sender_credits[p] = sender_credits[p] + 1;
          if (first_credit[p] < 0)
            first_credit[p] = cycle;
          if (sender_credits[p] > 16)
            fail($sformatf("ingress %0d gave %0d credits", p, sender_credits[p]));
        end else if (rx_credit[p] !== 1'b0) begin
          fail($sformatf("ingress %0d credit is %b", p, rx_credit[p]));
        end

        // Receiver credits from the 16th cycle after the core reset
        if (cycle >= release_cycle + 17) begin
          if (offer_left[p] > 0) begin
            tx_credit[p] = 1'b1;
            offer_left[p] = offer_left[p] - 1;
          end else if (owed[p] > 0 && !stall[p]) begin
            tx_credit[p] = 1'b1;
            owed[p] = owed[p] - 1;
          end
          if (tx_credit[p])
            switch_credits[p] = switch_credits[p] + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // The master is reset with presetn and abandons its access
  always @(negedge presetn) begin
    psel    = 1'b0;
    penable = 1'b0;
  end

  always @(negedge pclk) begin
    if (presetn === 1'b1 && pslverr === 1'b1 && pready !== 1'b1)
      fail("pslverr outside a response");
    if (presetn === 1'b1 && pready === 1'b1 && !(psel && penable))
      fail("pready outside an access phase");
  end

  // Setup phase from the current falling pclk edge
  task apb_now(input write, input [11:0] address, input [31:0] wdata,
               output [31:0] rdata, output error, output abandoned);
    integer waited;
    reg     done;
    begin
      rdata     = 32'hx;
      error     = 1'b0;
      abandoned = 1'b0;
      done      = 1'b0;
      psel      = 1'b1;
      penable   = 1'b0;
      pwrite    = write;
      paddr     = address;
      pwdata    = wdata;
      @(negedge pclk);
      penable = psel;
      waited  = 0;
      while (!done) begin
        @(negedge pclk);
        waited = waited + 1;
        if (!presetn || !psel) begin
          abandoned = 1'b1;
          done      = 1'b1;
        end else if (pready === 1'b1) begin
          rdata = prdata;
          error = pslverr;
          done  = 1'b1;
          @(negedge pclk);
        end else if (waited > 400) begin
          fail($sformatf("APB access to 0x%03x did not end", address));
          done = 1'b1;
        end
      end
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  task apb(input write, input [11:0] address, input [31:0] wdata,
           output [31:0] rdata, output error);
    reg abandoned;
    begin
      @(negedge pclk);
      apb_now(write, address, wdata, rdata, error, abandoned);
      if (abandoned)
        fail($sformatf("APB access to 0x%03x abandoned", address));
    end
  endtask

  task apb_write(input [11:0] address, input [31:0] wdata);
    reg [31:0] rdata;
    reg        error;
    begin
      apb(1'b1, address, wdata, rdata, error);
      if (error)
        fail($sformatf("APB write of 0x%03x ended with pslverr", address));
    end
  endtask

  task apb_expect(input [11:0] address, input [31:0] want, input [8*40-1:0] what);
    reg [31:0] rdata;
    reg        error;
    begin
      apb(1'b0, address, 32'h0, rdata, error);
      if (error || rdata !== want)
        fail($sformatf("%0s at 0x%03x reads 0x%08x with pslverr %0d, expected 0x%08x",
                       what, address, rdata, error, want));
    end
  endtask

  task table_write(input integer port, input [7:0] id, input [31:0] entry);
    begin
      apb_write(12'(port * 12'h400 + id * 4), entry);
      table_mirror[port][id] = entry;
    end
  endtask

  task set_enable(input [2:0] bits);
    begin
      enable_mirror = enable_mirror | bits;
      apb_write(CTRL, {29'h0, bits});
      enable_mirror = bits;
    end
  endtask

  // Every counter against the model, with no traffic in flight
  task check_counters(input [8*40-1:0] what);
    integer p;
    begin
      for (p = 0; p < PORTS; p = p + 1) begin
        apb_expect(RX_PACKETS + 4 * p, model_rx[p], what);
        apb_expect(DROP_PACKETS + 4 * p, 32'd0, what);
        apb_expect(DROP_FLITS + 4 * p, 32'd0, what);
        apb_expect(ERR_PACKETS + 4 * p, 32'd0, what);
        apb_expect(TX_PACKETS + 4 * p, model_tx[p], what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets and traffic control
  // --------------------------------------------------------------------------

  // Resets change 1 ns after a falling clk edge, away from the partners
  task core_reset_on;
    integer p;
    begin
      @(negedge clk);
      #1;
      rst_n = 1'b0;
      for (p = 0; p < PORTS; p = p + 1) begin
        rx_valid[p]  = 1'b0;
        tx_credit[p] = 1'b0;
      end
      clear_partners;
      enable_mirror = 3'b000;
    end
  endtask

  task core_reset_off;
    begin
      @(negedge clk);
      #1;
      rst_n = 1'b1;
      release_cycle = cycle;
    end
  endtask

  task idle(input integer cycles);
    begin
      repeat (cycles) @(negedge clk);
    end
  endtask

  function quiet(input dummy);
    integer p;
    integer d;
    begin
      quiet = 1'b1;
      for (p = 0; p < PORTS; p = p + 1) begin
        if (send_head[p] != send_tail[p] || steady[p])
          quiet = 1'b0;
        for (d = 0; d < PORTS; d = d + 1)
          if (expected_head[p][d] != expected_tail[p][d])
            quiet = 1'b0;
      end
    end
  endfunction

  task drain(input integer limit);
    integer waited;
    integer p;
    integer d;
    begin
      waited = 0;
      while (!quiet(1'b0) && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!quiet(1'b0)) begin
        for (p = 0; p < PORTS; p = p + 1)
          for (d = 0; d < PORTS; d = d + 1)
            if (expected_head[p][d] != expected_tail[p][d])
              fail($sformatf("%0d packets from ingress %0d never reached egress %0d",
                             expected_tail[p][d] - expected_head[p][d], p, d));
        for (p = 0; p < PORTS; p = p + 1)
          if (send_head[p] != send_tail[p])
            fail($sformatf("ingress %0d kept %0d flits unsent", p, send_tail[p] - send_head[p]));
      end
      idle(30);
    end
  endtask

  task bring_up;
    integer p;
    integer id;
    begin
      #1;
      rst_n   = 1'b0;
      presetn = 1'b0;
      repeat (6) @(negedge pclk);
      presetn = 1'b1;
      core_reset_off;
      repeat (12) @(negedge pclk);
      for (p = 0; p < PORTS; p = p + 1)
        for (id = 1; id < 8; id = id + 1)
          table_write(p, STREAM_BASE + id, stream_entry(p, STREAM_BASE + id));
      set_enable(3'b111);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case core_reset
  // --------------------------------------------------------------------------

  task case_core_reset;
    integer p;
    integer round;
    reg [31:0] rdata;
    reg        error;
    integer    tries;
    begin
      bring_up;

      // Counters count from zero after bring-up
      send_to(0, 3, 16 * 6);
      send_to(1, 6, 40);
      send_to(2, 5, 16 * 3 + 7);
      drain(4000);
      check_counters("counter after bring-up");

      // Core reset alone in mid-traffic
      for (p = 0; p < PORTS; p = p + 1) begin
        steady_id[p]     = STREAM_BASE + 7 - p;
        steady_length[p] = 16 * (5 + p) + 9;
        steady[p]        = 1'b1;
      end
      idle(400);
      core_reset_on;
      repeat (4) @(negedge pclk);
      core_reset_off;

      // Counters and CTRL before any event, from the first pclk cycle after
      // the release; an access that early may be refused
      for (p = 0; p < PORTS; p = p + 1) begin
        tries = 0;
        error = 1'b1;
        while (error && tries < 10) begin
          apb(1'b0, RX_PACKETS + 4 * p, 32'h0, rdata, error);
          tries = tries + 1;
        end
        if (error || rdata !== 32'h0)
          fail($sformatf("RX_PACKETS %0d after the core reset reads 0x%08x", p, rdata));
      end
      check_counters("counter after the core reset");
      apb_expect(CTRL, 32'h0, "CTRL after the core reset");

      // First packets after the reset, each flit in the cycle after the
      // credit that allows it
      send_to(0, 5, 16 * 5 + 4);
      send_to(1, 2, 16 * 3);
      send_to(2, 1, 12);
      set_enable(3'b111);
      drain(4000);
      for (p = 0; p < PORTS; p = p + 1)
        if (first_flit[p] != first_credit[p] + 1)
          fail($sformatf("ingress %0d: first credit in cycle %0d, first flit in %0d", p,
                         first_credit[p], first_flit[p]));
      check_counters("counter after the first packets");

      // Counting goes on from there
      for (round = 0; round < 3; round = round + 1)
        for (p = 0; p < PORTS; p = p + 1)
          send_to(p, 1 + (round + 2 * p) % 7, 16 * (1 + round) + 10 + p);
      drain(6000);
      check_counters("counter after more packets");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case apb_reset
  // --------------------------------------------------------------------------

  task case_apb_reset;
    reg [31:0] rdata;
    reg        error;
    reg        abandoned;
    integer    p;
    begin
      bring_up;
      table_write(2, 8'hB0, 32'h0BAD_CAFE);
      table_write(2, 8'hB1, 32'h1234_5678);
      apb_expect(12'h800 + 8'hB0 * 4, 32'h0BAD_CAFE, "entry before the APB reset");

      // APB reset alone in mid-traffic, during a read
      for (p = 0; p < PORTS; p = p + 1) begin
        steady_id[p]     = STREAM_BASE + 1 + p * 3;
        steady_length[p] = 16 * 3 + 4 + p;
        steady[p]        = 1'b1;
      end
      idle(200);
      fork
        begin
          @(negedge pclk);
          apb_now(1'b0, 12'h800 + 8'hB1 * 4, 32'h0, rdata, error, abandoned);
        end
        begin
          repeat (3) @(negedge pclk);
          presetn = 1'b0;
        end
      join
      repeat (4) @(negedge pclk);

      // Write with its setup phase in the first pclk cycle after the release
      presetn = 1'b1;
      apb_now(1'b1, 12'h800 + 8'hB2 * 4, 32'hC0FF_EE42, rdata, error, abandoned);
      if (error || abandoned)
        fail($sformatf("first write after the APB reset: pslverr %0d, abandoned %0d", error,
                       abandoned));
      table_mirror[2][8'hB2] = 32'hC0FF_EE42;
      apb_expect(12'h800 + 8'hB2 * 4, 32'hC0FF_EE42, "entry written first after the APB reset");

      // Read with its setup phase in the first pclk cycle after a second reset
      @(negedge pclk);
      presetn = 1'b0;
      repeat (4) @(negedge pclk);
      presetn = 1'b1;
      apb_now(1'b0, 12'h800 + 8'hB0 * 4, 32'h0, rdata, error, abandoned);
      if (error || abandoned || rdata !== 32'h0BAD_CAFE)
        fail($sformatf("first read after the APB reset: 0x%08x, pslverr %0d, abandoned %0d",
                       rdata, error, abandoned));

      // Write of CTRL right after a third reset, then forwarding goes on
      @(negedge pclk);
      presetn = 1'b0;
      repeat (4) @(negedge pclk);
      presetn = 1'b1;
      apb_now(1'b1, CTRL, 32'h7, rdata, error, abandoned);
      if (error || abandoned)
        fail("CTRL write after the APB reset refused");
      apb_expect(CTRL, 32'h7, "CTRL after the APB reset");
      apb_expect(12'h800 + 8'hB1 * 4, 32'h1234_5678, "entry after the APB reset");
      for (p = 0; p < PORTS; p = p + 1)
        steady[p] = 1'b0;
      drain(6000);
      check_counters("counter after the APB reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case multicast_stall
  // --------------------------------------------------------------------------

  task case_multicast_stall;
    integer p;
    integer waited;
    integer progress;
    begin
      bring_up;

      // loc_tx stalls from the start of a three-way packet
      stall[1] = 1'b1;
      send_to(0, 7, 16 * 40);
      send_to(0, 7, 16 * 25 + 8);
      send_to(0, 5, 16 * 30);
      send_to(0, 1, 16 * 12 + 5);
      send_to(2, 4, 16 * 20);
      send_to(1, 1, 16 * 8);

      // The other destinations of the head packet, and the other FIFOs, go
      // on while loc_tx holds
      waited = 0;
      while (!(expected_head[0][0] >= 1 && expected_head[0][2] >= 1 && expected_head[2][2] >= 1
               && expected_head[1][0] >= 1) && waited < 3000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (waited >= 3000)
        fail($sformatf("during the stall dn_tx took %0d, byp_tx %0d of the up_rx packets",
                       expected_head[0][0], expected_head[0][2]));
      if (expected_head[0][1] != 0)
        fail("loc_tx finished a packet while it had no credits");
      progress = flits_out[1];
      idle(1500);
      if (flits_out[1] != progress)
        fail("loc_tx sent flits without credits");
      stall[1] = 1'b0;
      drain(6000);

      // dn_tx stalls in the middle of a packet, then byp_tx in the next
      send_to(1, 7, 16 * 60);
      send_to(1, 3, 16 * 20 + 4);
      send_to(2, 6, 16 * 15);
      idle(60);
      stall[0] = 1'b1;
      idle(500);
      stall[2] = 1'b1;
      stall[0] = 1'b0;
      idle(700);
      stall[2] = 1'b0;
      drain(6000);

      // Alternating short stalls on every port under steady multicast
      for (p = 0; p < PORTS; p = p + 1) begin
        steady_id[p]     = STREAM_BASE + 7;
        steady_length[p] = 16 * (2 + p) + 6;
        steady[p]        = 1'b1;
      end
      for (waited = 0; waited < 12; waited = waited + 1) begin
        stall[waited % 3] = 1'b1;
        idle(90 + 17 * waited);
        stall[waited % 3] = 1'b0;
      end
      for (p = 0; p < PORTS; p = p + 1)
        steady[p] = 1'b0;
      drain(8000);
      check_counters("counter after the stalls");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case table_write
  // --------------------------------------------------------------------------

  // Packets of the written stream after the write has ended
  task probe_entry(input integer port, input [7:0] id, input integer count);
    integer n;
    integer serial;
    begin
      for (n = 0; n < count; n = n + 1)
        send_packet(port, id, 8'd30, 16 + 12 * n, serial);
    end
  endtask

  task case_table_write;
    integer    n;
    integer    p;
    reg [31:0] entry;
    begin
      bring_up;
      p = 1;

      // Write into idle lookup slots, no traffic on the port
      table_write(p, 8'h90, {8'h00, 8'd20, 8'hA1, 2'b00, 2'd1, 1'b0, 3'b100});
      probe_entry(p, 8'h90, 3);
      drain(3000);
      table_write(p, 8'h90, {8'h00, 8'd5, 8'hA2, 2'b00, 2'd2, 1'b0, 3'b011});
      probe_entry(p, 8'h90, 3);
      drain(3000);

      // Writes while start flits take every other cycle (single-flit
      // packets at the port rate), at shifting phases of pclk against clk
      steady_id[p]     = STREAM_BASE + 1;
      steady_length[p] = 12;
      steady[p]        = 1'b1;
      for (n = 0; n < 12; n = n + 1) begin
        idle(20 + n);
        entry = {8'h00, 8'(10 + n), 8'hB0 + 8'(n), 2'b00, 2'(n), 1'b0, 3'(1 + n % 7)};
        table_write(p, 8'h90, entry);
        probe_entry(p, 8'h90, 1);
      end
      steady[p] = 1'b0;
      drain(4000);

      // Writes against a burst of start flits in consecutive cycles
      send_gap[p] = BURST;
      steady[p]   = 1'b1;
      for (n = 0; n < 6; n = n + 1) begin
        idle(15 + 3 * n);
        entry = {8'h00, 8'(40 + n), 8'hC0 + 8'(n), 2'b00, 2'(n), 1'b0, 3'(7 - n % 7)};
        table_write(p, 8'h91 + n, entry);
        probe_entry(p, 8'h91 + n, 1);
      end
      steady[p] = 1'b0;
      drain(4000);
      send_gap[p] = PORT_RATE;

      // Entries read back
      apb_expect(12'h400 + 8'h90 * 4, table_mirror[p][8'h90], "entry 0x90");
      for (n = 0; n < 6; n = n + 1)
        apb_expect(12'h400 + (8'h91 + n) * 4, table_mirror[p][8'h91 + n], "entry 0x91 on");
      check_counters("counter after the table writes");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case select
  // --------------------------------------------------------------------------

  reg [8*24-1:0] test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "core_reset":      case_core_reset;
      "apb_reset":       case_apb_reset;
      "multicast_stall": case_multicast_stall;
      "table_write":     case_table_write;
      default:           fail($sformatf("unknown case %0s", test_name));
    endcase
    if (errors == 0)
      $display("GATING PASS %0s: %0d packets, %0d cycles", test_name, next_serial - 1, cycle);
    else
      $display("GATING FAIL %0s: %0d errors", test_name, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("GATING FAIL %0s: watchdog at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
