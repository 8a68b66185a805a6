// ============================================================================
// mie_path_table.sv
// Parked requests, leaf compare and per-leaf order
// ============================================================================

module mie_path_table
  import mie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  stage_t      s0,
  input  stage_t      s1,
  input  stage_t      s2,
  output logic        table_match,
  output logic        ahead1_match,
  output logic        ahead2_match,
  output logic [4:0]  table_free,

  output logic [15:0] entry_valid,
  output logic [15:0] entry_head,
  output logic [29:0] entry_line [16],
  output logic [7:0]  entry_id [16],
  output logic [15:0] entry_write,
  input  logic        retire_valid,
  input  logic [3:0]  retire_index,
  input  logic        retire_chain,
  input  logic        retire_carry,
  input  logic [6:0]  retire_pin_set,
  input  logic [1:0]  retire_pin_way,
  input  logic [1:0]  retire_force,
  output logic        retire_keep,
  input  logic        s0_in_window,

  output logic        drain_active,
  output logic        drain_busy,
  output logic        drain_request,
  output stage_t      drain_op,
  input  logic        drain_take,
  output logic        keep_pin
);

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // The keep stops synthesis merging the copies of all units into one flop.
  logic rst_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  localparam int ENTRIES = 16;

  logic [15:0] valid;
  logic [15:0] waits_on [ENTRIES];
  logic [29:0] line [ENTRIES];
  logic [7:0]  id [ENTRIES];
  logic        write [ENTRIES];
  logic [15:0] retire;

  // The walk and the drain never free an entry in the same cycle.
  logic        drain_retire;
  logic [3:0]  drain_last;
  logic        freed_valid;
  logic [3:0]  freed_index;

  assign freed_valid = retire_valid || drain_retire;
  assign freed_index = drain_retire ? drain_last : retire_index;
  assign retire      = freed_valid ? (16'd1 << freed_index) : 16'd0;

  // Retired entries
  // The retire arrives late in the cycle from the front end's answer choice,
  // so it is registered and masks the valid bits, order masks and matches
  // on their outputs for the one cycle until the registers drop the entry.
  // An entry is never retired in the cycle of its allocation.
  logic [15:0] retired;
  logic [15:0] valid_kept;
  logic [15:0] waits_kept [ENTRIES];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      retired <= '0;
    end else begin
      retired <= retire;
    end
  end

  assign valid = valid_kept & ~retired;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      waits_on[i] = waits_kept[i] & ~retired;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 1: compare against every entry and the two requests ahead
  // --------------------------------------------------------------------------

  logic [15:0] match_now;
  logic        ahead1_now;
  logic        ahead2_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match_now[i] = valid[i] && (line[i][29:3] == s0.line[29:3]);
    end
  end

  assign ahead1_now = s1.valid && (s1.kind != KIND_WALK) && (s1.line[29:3] == s0.line[29:3]);
  assign ahead2_now = s2.valid && (s2.kind != KIND_WALK) && (s2.line[29:3] == s0.line[29:3]);

  logic [15:0] match1;
  logic [15:0] match2;
  logic [15:0] match1_kept;
  logic [15:0] match2_kept;
  logic        ahead1_at2;
  logic        ahead2_at2;

  assign match1 = match1_kept & ~retired;
  assign match2 = match2_kept & ~retired;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      match1_kept  <= '0;
      match2_kept  <= '0;
      ahead1_match <= 1'b0;
      ahead2_match <= 1'b0;
      ahead1_at2   <= 1'b0;
      ahead2_at2   <= 1'b0;
      table_match  <= 1'b0;
    end else begin
      match1_kept  <= match_now;
      match2_kept  <= match1;
      ahead1_match <= s0.valid && (s0.kind == KIND_REQUEST) && ahead1_now;
      ahead2_match <= s0.valid && (s0.kind == KIND_REQUEST) && ahead2_now;
      ahead1_at2   <= ahead1_match;
      ahead2_at2   <= ahead2_match;
      table_match  <= |match_now;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 3: allocation
  // --------------------------------------------------------------------------

  // The two entries allocated at the previous two edges belong to the
  // requests one and two ahead of the one allocating now.
  logic       allocate;
  logic [3:0] free_index;
  logic       recent1_valid;
  logic [3:0] recent1_index;
  logic       recent2_valid;
  logic [3:0] recent2_index;
  logic [15:0] order;

  assign allocate = s2.valid && s2.park;

  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_index = 4'(i);
      end
    end
  end

  always_comb begin
    order = match2;
    if (ahead1_at2 && recent1_valid) begin
      order = order | (16'd1 << recent1_index);
    end
    if (ahead2_at2 && recent2_valid) begin
      order = order | (16'd1 << recent2_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      recent1_valid <= 1'b0;
      recent1_index <= '0;
      recent2_valid <= 1'b0;
      recent2_index <= '0;
    end else begin
      recent1_valid <= allocate;
      recent1_index <= free_index;
      recent2_valid <= recent1_valid;
      recent2_index <= recent1_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_kept <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        waits_kept[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && (free_index == 4'(i))) begin
          valid_kept[i] <= 1'b1;
          waits_kept[i] <= order;
        end else begin
          valid_kept[i] <= valid[i];
          waits_kept[i] <= waits_on[i];
        end
      end
    end
  end

  // Free count
  // The retire selects between two counts formed ahead of it, because it
  // arrives late in the cycle.
  logic [4:0] free_kept;

  assign free_kept = table_free - 5'(allocate);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_free <= 5'(ENTRIES);
    end else if (freed_valid) begin
      table_free <= free_kept + 5'd1;
    end else begin
      table_free <= free_kept;
    end
  end

  // Entry contents
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic gated_clk;

    mie_clock_gate gate (
      .clk         (clk),
      .enable      (allocate && (free_index == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [29:0] line_q;
    logic [7:0]  id_q;
    logic        write_q;

    always_ff @(posedge gated_clk) begin
      line_q  <= s2.line;
      id_q    <= s2.id;
      write_q <= s2.write;
    end

    assign line[i]  = line_q;
    assign id[i]    = id_q;
    assign write[i] = write_q;
  end

  // --------------------------------------------------------------------------
  // Drain of a leaf on chip
  // --------------------------------------------------------------------------

  // The entry being freed keeps the leaf's pin for the drain when a request
  // of its leaf is parked behind it or will park at the next edges. A
  // request in stages 0 to 2 that matched the entry parks, because the
  // entry is still valid at its compare. A request in stage 2 may instead
  // have met the entry as the request two ahead, so its order mask is
  // tested. The drain books every cycle while it runs, so no request joins
  // it after its first cycles.
  logic [15:0] freed_hot;
  logic [15:0] behind;
  logic        joins;
  logic        more;

  assign freed_hot = 16'd1 << freed_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      behind[i] = valid[i] && (|(waits_on[i] & freed_hot));
    end
  end

  assign joins = (s0.valid && (s0.kind == KIND_REQUEST) && s0_in_window && (|(match_now & freed_hot)))
              || (s1.valid && (s1.kind == KIND_REQUEST) && s1.in_window && (|(match1 & freed_hot)))
              || (s2.valid && (s2.kind == KIND_REQUEST) && s2.park && (|(order & freed_hot)));
  assign more  = (|behind) || joins;

  logic        drain_start;
  logic [26:0] drain_leaf;
  logic [1:0]  drain_force;
  logic        drain_pin;
  logic [6:0]  drain_pin_set;
  logic [1:0]  drain_pin_way;

  assign retire_keep = retire_chain && more;
  assign drain_start = retire_valid && retire_keep;
  assign keep_pin    = drain_retire ? (drain_pin && more) : (retire_valid && retire_carry && retire_keep);

  // Entries of the drained leaf, and the next one in order. The entry
  // taken in the cycle before is still valid until its retire is
  // registered, so it is left out of the order masks.
  logic [15:0] member;
  logic [15:0] taken;
  logic [15:0] next_hot;
  logic [3:0]  next_index;
  logic        next_valid;
  logic        next_write;
  logic        stop;

  assign taken = drain_retire ? (16'd1 << drain_last) : 16'd0;

  always_comb begin
    next_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      member[i]   = valid[i] && (line[i][29:3] == drain_leaf);
      next_hot[i] = drain_active && member[i] && !taken[i] && ((waits_on[i] & ~taken) == 16'd0);
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (next_hot[i]) begin
        next_index = 4'(i);
      end
    end
  end

  always_comb begin
    next_write = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      next_write = next_write || (next_hot[i] && write[i]);
    end
  end

  // A write behind reads answered ELIDED leads its own walk (rule M1).
  assign next_valid    = |next_hot;
  assign stop          = next_valid && next_write && (drain_force == FORCE_ELIDED);
  assign drain_request = next_valid && !stop;

  // The drain books the next cycle from its start until the cycle in which
  // it ends.
  assign drain_busy = drain_start || (drain_active && !(drain_retire && !more) && !stop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drain_active <= 1'b0;
      drain_retire <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if ((drain_retire && !more) || stop) begin
        drain_active <= 1'b0;
      end
      drain_retire <= drain_take;
    end
    if (drain_start) begin
      drain_leaf    <= line[retire_index][29:3];
      drain_force   <= retire_force;
      drain_pin     <= retire_carry;
      drain_pin_set <= retire_pin_set;
      drain_pin_way <= retire_pin_way;
    end
    drain_last <= next_index;
  end

  // Replay of the next entry. Its pin is kept unless it turns out to be the
  // last, which the front end applies as the replay enters stage 0.
  always_comb begin
    drain_op              = STAGE_EMPTY;
    drain_op.valid        = 1'b1;
    drain_op.kind         = KIND_REPLAY;
    drain_op.op           = OP_FIND;
    drain_op.level        = 4'd9;
    drain_op.id           = id[next_index];
    drain_op.write        = write[next_index];
    drain_op.line         = line[next_index];
    drain_op.force_status = drain_force;
    drain_op.held         = drain_pin;
    drain_op.tag_access   = 1'b0;
    drain_op.set          = (drain_force == FORCE_NONE) ? line[next_index][9:3] : drain_pin_set;
    drain_op.way          = drain_pin_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(retire_valid && drain_retire));
      assert (!(drain_start && drain_active));
      assert ((next_hot & (next_hot - 16'd1)) == 16'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Walk side
  // --------------------------------------------------------------------------

  // Entries of a leaf being drained start no walk.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_head[i]  = valid[i] && (waits_on[i] == 16'd0) && !(drain_active && member[i]);
      entry_line[i]  = line[i];
      entry_id[i]    = id[i];
      entry_write[i] = write[i];
    end
  end

  assign entry_valid = valid;

endmodule
