// ----------------------------------------------------------------------------
// fwd_ingress_fifo.sv    Ingress FIFO, descriptors, readers, credits
// ----------------------------------------------------------------------------

module fwd_ingress_fifo
  import fwd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Credit return to the sender
  input  logic                   enable,
  input  logic                   hold_credit,
  output logic                   rx_credit,

  // Pin valid: a flit enters the input register at this edge
  input  logic                   rx_valid,

  // Time-out close of the open packet, at the framing stage
  input  logic                   timeout_close,

  // Write, from the ingress input register
  input  logic                   wr_valid,
  input  logic                   wr_sop,
  input  logic                   wr_eop,
  input  logic [BCNT_W-1:0]      wr_bcnt,
  input  logic                   wr_err,
  input  logic                   wr_short,
  input  logic                   wr_abort,
  input  logic                   wr_discard,
  input  logic [DATA_W-1:0]      wr_data,

  // Header result
  input  logic                   hdr_valid,
  input  logic                   hdr_drop,
  input  logic [2:0]             hdr_mask,
  input  logic [1:0]             hdr_prio,
  input  logic [7:0]             hdr_new_id,
  input  logic [7:0]             hdr_hop,

  // Egress arbitration, one bit per egress port
  output logic [PORTS-1:0]       req,
  output logic [1:0]             req_prio,
  input  logic [PORTS-1:0]       grant,
  input  logic [PORTS-1:0]       space_ok,
  output logic [PORTS-1:0]       read_issue,
  output logic [PORTS-1:0]       release_lock,

  // Capture register beside the macros
  output logic                   cap_valid,
  output logic [PORTS-1:0]       cap_dest,
  output logic                   cap_sop,
  output logic                   cap_eop,
  output logic [BCNT_W-1:0]      cap_bcnt,
  output logic                   cap_err,
  output logic                   cap_short,
  output logic                   cap_abort,
  output logic [7:0]             cap_new_id,
  output logic [7:0]             cap_hop,
  output logic [DATA_W-1:0]      cap_data,

  // Entries used, for status
  output logic [COUNT_W-1:0]     used,

  // A credit sent whose flit has not arrived
  output logic                   credit_held
);

  // Entry positions are kept modulo twice the depth, so that a full FIFO and
  // an empty one differ.
  localparam int POS_W = PTR_W + 1;

  logic [POS_W-1:0] write_pos;
  logic [POS_W-1:0] retire_pos;

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  logic [DESC_COUNT-1:0][COUNT_W-1:0] desc_count;
  logic [DESC_COUNT-1:0]              desc_closed;
  logic [DESC_COUNT-1:0]              desc_abort;
  logic [DESC_COUNT-1:0]              desc_err;
  logic [DESC_COUNT-1:0]              desc_short;
  logic [DESC_COUNT-1:0][BCNT_W-1:0]  desc_bcnt;
  logic [DESC_COUNT-1:0]              desc_filled;
  logic [DESC_COUNT-1:0]              desc_drop;
  logic [DESC_COUNT-1:0][2:0]         desc_mask;
  logic [DESC_COUNT-1:0][1:0]         desc_prio;
  logic [DESC_COUNT-1:0][7:0]         desc_new_id;
  logic [DESC_COUNT-1:0][7:0]         desc_hop;

  logic [DESC_W-1:0]  desc_tail;
  logic [DESC_W-1:0]  desc_open;
  logic [DESC_W-1:0]  desc_fill;
  logic [DESC_W-1:0]  head;
  logic [DESC_W:0]    desc_used;
  logic [POS_W-1:0]   head_start;
  logic [COUNT_W-1:0] head_count;
  logic               advance;

  assign desc_open = desc_tail - 1'b1;

  for (genvar n = 0; n < DESC_COUNT; n++) begin : g_desc

    logic allocate;
    logic append;
    logic cut;
    logic fill;

    assign allocate = wr_valid & wr_sop & (desc_tail == DESC_W'(n));
    assign append   = wr_valid & ~wr_sop & (desc_open == DESC_W'(n));
    assign cut      = (wr_abort | timeout_close) & (desc_open == DESC_W'(n));
    assign fill     = hdr_valid & (desc_fill == DESC_W'(n));

    // Framing fields
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_count[n]  <= '0;
        desc_closed[n] <= 1'b0;
        desc_abort[n]  <= 1'b0;
      end else if (allocate) begin
        desc_count[n]  <= COUNT_W'(1);
        desc_closed[n] <= wr_eop;
        desc_abort[n]  <= 1'b0;
      end else if (append) begin
        desc_count[n]  <= desc_count[n] + 1'b1;
        desc_closed[n] <= wr_eop;
      end else if (cut) begin
        desc_closed[n] <= 1'b1;
        desc_abort[n]  <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if ((allocate | append) & wr_eop) begin
        desc_bcnt[n]  <= wr_bcnt;
        desc_err[n]   <= wr_err;
        desc_short[n] <= wr_short;
      end
    end

    // Lookup fields
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_filled[n] <= 1'b0;
      end else if (allocate) begin
        desc_filled[n] <= 1'b0;
      end else if (fill) begin
        desc_filled[n] <= 1'b1;
      end
    end

    logic lookup_clk;

    fwd_clock_gate u_lookup_gate (
      .clk    (clk),
      .enable (fill),
      .scan_en(scan_en),
      .gclk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      desc_drop[n]   <= hdr_drop;
      desc_mask[n]   <= hdr_mask;
      desc_prio[n]   <= hdr_prio;
      desc_new_id[n] <= hdr_new_id;
      desc_hop[n]    <= hdr_hop;
    end

  end

  // Queue pointers. Packets are stored back to back, so the head packet
  // starts where the one before it ended and no start entry is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_tail  <= '0;
      desc_fill  <= '0;
      head       <= '0;
      head_start <= '0;
      desc_used  <= '0;
    end else begin
      if (wr_valid & wr_sop) begin
        desc_tail <= desc_tail + 1'b1;
      end
      if (hdr_valid) begin
        desc_fill <= desc_fill + 1'b1;
      end
      if (advance) begin
        head       <= head + 1'b1;
        head_start <= head_start + POS_W'(head_count);
      end
      desc_used <= desc_used + (DESC_W + 1)'(wr_valid & wr_sop) - (DESC_W + 1)'(advance);
    end
  end

  // --------------------------------------------------------------------------
  // Head packet
  // --------------------------------------------------------------------------

  logic               head_valid;
  logic               head_closed;
  logic               head_abort;
  logic               head_err;
  logic               head_short;
  logic [BCNT_W-1:0]  head_bcnt;
  logic               head_filled;
  logic               head_drop;
  logic [2:0]         head_mask;
  logic [1:0]         head_prio;
  logic [7:0]         head_new_id;
  logic [7:0]         head_hop;
  logic               head_live;

  assign head_valid  = (desc_used != '0);
  assign head_count  = desc_count[head];
  assign head_closed = desc_closed[head];
  assign head_abort  = desc_abort[head];
  assign head_err    = desc_err[head];
  assign head_short  = desc_short[head];
  assign head_bcnt   = desc_bcnt[head];
  assign head_filled = desc_filled[head];
  assign head_drop   = desc_drop[head];
  assign head_mask   = desc_mask[head];
  assign head_prio   = desc_prio[head];
  assign head_new_id = desc_new_id[head];
  assign head_hop    = desc_hop[head];

  assign head_live = head_valid & head_filled & ~head_drop;

  // --------------------------------------------------------------------------
  // Destination readers
  // --------------------------------------------------------------------------

  // Each destination keeps its offset into the head packet and the same
  // position as an entry number, so that neither compare nor address needs
  // an adder on the read path.
  logic [PORTS-1:0][COUNT_W-1:0] offset;
  logic [PORTS-1:0][POS_W-1:0]   position;
  logic [PORTS-1:0]              done;

  logic [PORTS-1:0] active;
  logic [PORTS-1:0] has_flit;
  logic [PORTS-1:0] at_token;
  logic [PORTS-1:0] at_end;
  logic [PORTS-1:0] candidate;
  logic [PORTS-1:0] chosen;
  logic [PORTS-1:0] finish;
  logic             go;
  logic             issue;
  logic             issue_token;
  logic             issue_end;
  logic             issue_sop;
  logic [POS_W-1:0] issue_position;
  logic             all_done;

  for (genvar d = 0; d < PORTS; d++) begin : g_reader
    assign active[d]    = head_live & head_mask[d] & ~done[d];
    assign has_flit[d]  = offset[d] < head_count;
    assign at_token[d]  = head_closed & head_abort & (offset[d] == head_count);
    assign at_end[d]    = head_closed & ~head_abort & (offset[d] == head_count - 1'b1);
    assign req[d]       = active[d];
    assign candidate[d] = active[d] & grant[d] & space_ok[d] & (has_flit[d] | at_token[d]);
  end

  assign req_prio = head_prio;

  // Furthest behind first: a candidate is chosen unless another candidate
  // stands at a smaller offset, and every candidate at that offset shares
  // the read.
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      chosen[d] = candidate[d];
      for (int e = 0; e < PORTS; e++) begin
        if (e != d) begin
          chosen[d] = chosen[d] & ~(candidate[e] & (offset[e] < offset[d]));
        end
      end
    end
  end

  always_comb begin
    issue_token    = 1'b0;
    issue_end      = 1'b0;
    issue_sop      = 1'b0;
    issue_position = '0;
    for (int d = 0; d < PORTS; d++) begin
      issue_token    = issue_token | (chosen[d] & at_token[d]);
      issue_end      = issue_end | (chosen[d] & at_end[d]);
      issue_sop      = issue_sop | (chosen[d] & (offset[d] == '0));
      issue_position = issue_position | ({POS_W{chosen[d]}} & position[d]);
    end
  end

  // A flit on the pins takes the macro at the next edge. Its valid pin
  // arrives late, so it only enables the updates of a read chosen without it.
  assign go     = ~rx_valid;
  assign issue  = go & (|chosen);
  assign finish = chosen & {PORTS{issue_token | issue_end}};

  // The head moves on when every destination has finished, or once a
  // dropped packet is complete.
  assign all_done = ((head_mask & ~done) == '0) |
                    (go & ((head_mask & ~done & ~finish) == '0));
  assign advance  = head_valid & head_filled & (head_drop ? head_closed : all_done);

  for (genvar d = 0; d < PORTS; d++) begin : g_pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset[d]   <= '0;
        position[d] <= '0;
        done[d]     <= 1'b0;
      end else if (advance) begin
        offset[d]   <= '0;
        position[d] <= head_start + POS_W'(head_count);
        done[d]     <= 1'b0;
      end else if (go) begin
        if (chosen[d] & ~issue_token) begin
          offset[d]   <= offset[d] + 1'b1;
          position[d] <= position[d] + 1'b1;
        end
        done[d] <= done[d] | finish[d];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read register, macro access, capture
  // --------------------------------------------------------------------------

  logic               read_valid;
  logic               read_token;
  logic [PTR_W-1:0]   read_address;
  logic [PORTS-1:0]   read_dest;
  logic               read_sop;
  logic               read_eop;
  logic [BCNT_W-1:0]  read_bcnt;
  logic               read_err;
  logic               read_short;
  logic [7:0]         read_new_id;
  logic [7:0]         read_hop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_token   <= 1'b0;
      read_issue   <= '0;
      release_lock <= '0;
    end else begin
      read_valid   <= issue & ~issue_token;
      read_token   <= issue & issue_token;
      read_issue   <= chosen & {PORTS{go}};
      release_lock <= finish & {PORTS{go}};
    end
  end

  // Loaded whenever a read is chosen; they only count with read_valid or
  // read_token.
  always_ff @(posedge clk) begin
    if (|chosen) begin
      read_address <= issue_position[PTR_W-1:0];
      read_dest    <= chosen;
      read_sop     <= issue_sop & ~issue_token;
      read_eop     <= issue_end | issue_token;
      read_bcnt    <= issue_end ? head_bcnt : (issue_token ? BCNT_W'(4) : BCNT_W'(16));
      read_err     <= issue_token | (issue_end & head_err);
      read_short   <= issue_end & head_short;
      read_new_id  <= head_new_id;
      read_hop     <= head_hop;
    end
  end

  // Write position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pos <= '0;
    end else if (wr_valid) begin
      write_pos <= write_pos + 1'b1;
    end
  end

  // Macro pair: a write from the input register always takes the port, and
  // a read is only issued for a cycle without one.
  logic               macro_enable;
  logic [PTR_W-1:0]   macro_address;
  logic [DATA_W-1:0]  macro_rdata;

  assign macro_enable  = wr_valid | read_valid;
  assign macro_address = wr_valid ? write_pos[PTR_W-1:0] : read_address;

  fwd_sram_256x64 u_low (
    .clk   (clk),
    .enable(macro_enable),
    .write (wr_valid),
    .addr  (macro_address),
    .wdata (wr_data[63:0]),
    .rdata (macro_rdata[63:0])
  );

  fwd_sram_256x64 u_high (
    .clk   (clk),
    .enable(macro_enable),
    .write (wr_valid),
    .addr  (macro_address),
    .wdata (wr_data[127:64]),
    .rdata (macro_rdata[127:64])
  );

  // Side fields follow the macro access by one cycle
  logic               access_valid;
  logic [PORTS-1:0]   access_dest;
  logic               access_sop;
  logic               access_eop;
  logic [BCNT_W-1:0]  access_bcnt;
  logic               access_err;
  logic               access_short;
  logic               access_abort;
  logic [7:0]         access_new_id;
  logic [7:0]         access_hop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      cap_valid    <= 1'b0;
    end else begin
      access_valid <= read_valid | read_token;
      cap_valid    <= access_valid;
    end
  end

  logic access_clk;
  logic side_clk;

  fwd_clock_gate u_access_gate (
    .clk    (clk),
    .enable (read_valid | read_token),
    .scan_en(scan_en),
    .gclk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_dest   <= read_dest;
    access_sop    <= read_sop;
    access_eop    <= read_eop;
    access_bcnt   <= read_bcnt;
    access_err    <= read_err;
    access_short  <= read_short;
    access_abort  <= read_token;
    access_new_id <= read_new_id;
    access_hop    <= read_hop;
  end

  // The side fields are not macro captures, so they may be gated; cap_data
  // below may not, because the macros take their clock from its tree.
  fwd_clock_gate u_side_gate (
    .clk    (clk),
    .enable (access_valid),
    .scan_en(scan_en),
    .gclk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    cap_dest   <= access_dest;
    cap_sop    <= access_sop;
    cap_eop    <= access_eop;
    cap_bcnt   <= access_bcnt;
    cap_err    <= access_err;
    cap_short  <= access_short;
    cap_abort  <= access_abort;
    cap_new_id <= access_new_id;
    cap_hop    <= access_hop;
  end

  // The capture register loads every cycle with nothing between it and the
  // macro outputs, because the read path leaves about 1.2 ns after the access.
  always_ff @(posedge clk) begin
    cap_data <= macro_rdata;
  end

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------

  // Every entry before the lowest position still wanted by the head packet
  // has been read by all its destinations and is freed.
  logic [POS_W-1:0] low_water;
  logic [PORTS-1:0] lowest;

  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      lowest[d] = active[d];
      for (int e = 0; e < PORTS; e++) begin
        if (e < d) begin
          lowest[d] = lowest[d] & ~(active[e] & (offset[e] <= offset[d]));
        end else if (e > d) begin
          lowest[d] = lowest[d] & ~(active[e] & (offset[e] < offset[d]));
        end
      end
    end
  end

  always_comb begin
    if (!head_valid) begin
      low_water = write_pos;
    end else if (!head_live) begin
      low_water = head_start;
    end else begin
      low_water = '0;
      for (int d = 0; d < PORTS; d++) begin
        low_water = low_water | ({POS_W{lowest[d]}} & position[d]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pos <= '0;
    end else begin
      retire_pos <= low_water;
    end
  end

  assign used = write_pos - retire_pos;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A credit reserves an entry, and a descriptor while its flit may still
  // start a packet. The reservation ends when the flit is written or
  // discarded.
  logic [DESC_W:0]    outstanding;
  logic               credit_next;
  logic               arrival;

  assign arrival     = wr_valid | wr_discard;
  assign credit_next = enable & ~hold_credit &
                       ((COUNT_W + 1)'(used) + (COUNT_W + 1)'(outstanding) < (COUNT_W + 1)'(FIFO_DEPTH)) &
                       ((DESC_W + 2)'(desc_used) + (DESC_W + 2)'(outstanding) < (DESC_W + 2)'(DESC_COUNT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      rx_credit   <= 1'b0;
    end else begin
      outstanding <= outstanding + (DESC_W + 1)'(credit_next) - (DESC_W + 1)'(arrival);
      rx_credit   <= credit_next;
    end
  end

  assign credit_held = (outstanding != '0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_valid & (used == COUNT_W'(FIFO_DEPTH))))
        else $error("ingress FIFO: write with every entry in use");
      assert (!(wr_valid & wr_sop & (desc_used == (DESC_W + 1)'(DESC_COUNT))))
        else $error("ingress FIFO: start flit with every descriptor in use");
      assert (!(wr_valid & read_valid))
        else $error("ingress FIFO: read and write in one macro cycle");
      assert (!(hdr_valid & (desc_fill == desc_tail) & (desc_used != (DESC_W + 1)'(DESC_COUNT))))
        else $error("ingress FIFO: header result with no descriptor waiting");
      assert (!(arrival & (outstanding == '0)))
        else $error("ingress FIFO: flit arrived without a credit");
    end
  end

endmodule
