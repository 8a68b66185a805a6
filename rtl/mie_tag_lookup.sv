// ============================================================================
// mie_tag_lookup.sv
// Tag and summary lookup, way status and elision decode
// ============================================================================

module mie_tag_lookup
  import mie_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   window_base,

  input  stage_t       s0,
  input  logic [6:0]   s0_next_set,
  input  logic         request_accept,
  input  logic [6:0]   request_set,
  input  logic [3:0]   s0_window,
  input  logic [6:0]   slot_set,
  input  logic         slot_take,
  input  logic [6:0]   slot_op_set,
  output stage_t       s1,
  output stage_t       s2,

  input  logic         table_match,
  input  logic         ahead1_match,
  input  logic         ahead2_match,
  input  logic         s3_park,

  input  logic [1:0]   walk_tag_write,
  input  logic [63:0]  walk_tag_data,
  input  logic [8:0]   walk_summary_word,
  input  logic         walk_summary_write,
  input  logic [63:0]  walk_summary_data,
  output logic [127:0] tag_rdata,
  output logic [63:0]  summary_rdata,
  output logic [31:0]  set_status,

  input  logic         way_op_valid,
  input  logic [2:0]   way_op_kind,
  input  logic [6:0]   way_op_set,
  input  logic [1:0]   way_op_way,
  input  logic [3:0]   way_op_count,

  input  logic         flag1_set,
  input  logic [2:0]   flag1_index,
  input  logic         flag2_set,
  input  logic [5:0]   flag2_index,
  output logic [7:0]   flags1,
  output logic [63:0]  flags2,

  input  logic         clear_valid,
  input  logic [7:0]   clear_row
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

  // --------------------------------------------------------------------------
  // Stage 0 and slot selects
  // --------------------------------------------------------------------------

  // The front end loads this copy at the same edge and from the same value
  // as stage 0. It drives the set compares from beside the status flops
  // instead of from the front end. The keep stops synthesis merging it with
  // the stage 0 register.
  logic [6:0] s0_set;

  (* keep *)
  always_ff @(posedge clk) begin
    s0_set <= s0_next_set;
  end

  // Decoded copy of the front end's slot register, loaded at its grant
  logic [127:0] slot_sets;

  always_ff @(posedge clk) begin
    if (slot_take) begin
      slot_sets <= 128'd1 << slot_op_set;
    end
  end

  // The set is also decoded before the edge, so that each set's read select
  // is a flop of its own and no set number crosses the status array in the
  // cycle that reads it. A request's set is decoded from the port and a
  // slot's comes decoded from the slot copy, so that after the port's input
  // delay only the accept reaches all 128 flops.
  logic [127:0] s0_sets;

  always_ff @(posedge clk) begin
    s0_sets <= request_accept ? (128'd1 << request_set) : slot_sets;
  end

  // --------------------------------------------------------------------------
  // Edge 1: SRAM access
  // --------------------------------------------------------------------------

  logic        walk_slot;
  logic        tag_enable;
  logic [8:0]  word;
  logic [1:0]  summary_enable;
  logic [1:0]  summary_write;
  logic [7:0]  summary_row;
  logic [63:0] summary_data;
  logic [63:0] summary_rdata0;
  logic [63:0] summary_rdata1;
  logic        summary_high;
  logic        evict_check;
  logic        tag_write_ok;

  assign walk_slot  = s0.valid && (s0.kind == KIND_WALK);
  assign tag_enable = s0.valid
                   && ((s0.kind != KIND_WALK) ? (s0.force_status == FORCE_NONE) : s0.tag_access);
  assign word       = walk_slot ? walk_summary_word : s0.line[29:21];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      summary_enable[m] = clear_valid || (tag_enable && (word[8] == m[0]));
      summary_write[m]  = clear_valid || (tag_write_ok && walk_summary_write && (word[8] == m[0]));
    end
  end

  assign summary_row  = clear_valid ? clear_row : word[7:0];
  assign summary_data = clear_valid ? 64'd0 : walk_summary_data;

  // The tag row of an evict slot is written only when its check passes.
  assign tag_write_ok = walk_slot && s0.tag_access && ((s0.op != OP_EVICT) || evict_check);

  for (genvar m = 0; m < 2; m++) begin : tags
    mie_sram_128x64 sram (
      .clk   (clk),
      .ce    (tag_enable),
      .we    (tag_write_ok && walk_tag_write[m]),
      .addr  (s0.set),
      .wdata (walk_tag_data),
      .rdata (tag_rdata[64*m +: 64])
    );
  end

  mie_sram_256x64 summary0 (
    .clk   (clk),
    .ce    (summary_enable[0]),
    .we    (summary_write[0]),
    .addr  (summary_row),
    .wdata (summary_data),
    .rdata (summary_rdata0)
  );

  mie_sram_256x64 summary1 (
    .clk   (clk),
    .ce    (summary_enable[1]),
    .we    (summary_write[1]),
    .addr  (summary_row),
    .wdata (summary_data),
    .rdata (summary_rdata1)
  );

  // Only the valid bit of a stage has a reset.
  always_ff @(posedge clk) begin
    s1           <= s0;
    s1.in_window <= s0.valid && ((s0.kind == KIND_REQUEST) ? (s0_window == window_base) : (s0.kind == KIND_REPLAY));
    s1.found     <= walk_slot && (s0.op == OP_EVICT) && s0.write && evict_check;
    summary_high <= word[8];
    if (rst_q) begin
      s1.valid <= 1'b0;
    end
  end

  assign summary_rdata = summary_high ? summary_rdata1 : summary_rdata0;

  // --------------------------------------------------------------------------
  // Way status
  // --------------------------------------------------------------------------

  // Valid, reserved, dirty and the recently-used bits are held as one
  // 4-bit vector per set, the cached-child counts as 4 bits per way. Dirty
  // and the counts have no reset, because the reserve step writes both
  // before a way can become valid and both are read only under its valid bit.
  // Every status flop holds its bit inverted. The kit's flops have only a QN
  // output, so the read trees take QN as it is and the inversion moves to
  // the write values shared by all 128 sets, saving an inverter per flop.
  logic [3:0]  valid_n [128];
  logic [3:0]  reserved_n [128];
  logic [3:0]  dirty_n [128];
  logic [3:0]  used_n [128];
  logic [15:0] count_n [128];

  // Way operation, read cycle. The operation takes effect at the end of
  // this cycle, while its row is read under select flops decoded at the
  // edge that registers it, so the walk's set number reaches no read tree.
  logic         pending_valid;
  logic [2:0]   pending_kind;
  logic [6:0]   pending_set;
  logic [1:0]   pending_way;
  logic [3:0]   pending_count;
  logic [127:0] pending_sets;
  logic         forward;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending_valid <= 1'b0;
      pending_sets  <= '0;
      forward       <= 1'b0;
    end else begin
      pending_valid <= way_op_valid;
      pending_sets  <= way_op_valid ? (128'd1 << way_op_set) : 128'd0;
      forward       <= way_op_valid && (way_op_set == s0_set);
    end
  end

  always_ff @(posedge clk) begin
    pending_kind  <= way_op_kind;
    pending_set   <= way_op_set;
    pending_way   <= way_op_way;
    pending_count <= way_op_count;
  end

  // Way operation, write cycle. Its new row is formed from the registered
  // read and written at the end of the cycle, one edge after it took effect.
  logic         op_valid;
  logic [2:0]   op_kind;
  logic [6:0]   op_set;
  logic [1:0]   op_way;
  logic [3:0]   op_count_new;
  logic [127:0] op_sets;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      op_valid <= 1'b0;
      op_sets  <= '0;
    end else begin
      op_valid <= pending_valid;
      op_sets  <= pending_sets;
    end
  end

  always_ff @(posedge clk) begin
    op_kind      <= pending_kind;
    op_set       <= pending_set;
    op_way       <= pending_way;
    op_count_new <= pending_count;
  end

  // Stage 1 set
  logic [127:0] s1_sets;

  always_ff @(posedge clk) begin
    s1_sets <= s0_sets;
  end

  // --------------------------------------------------------------------------
  // Status read trees
  // --------------------------------------------------------------------------

  // Rows are read as and-or trees under one-hot set selects. Bits 3:0 are
  // valid, 7:4 reserved, 11:8 dirty, 15:12 used and 31:16 the counts. Every
  // tree ends in a register, and no tree output reaches a status flop or an
  // SRAM enable in the cycle of the read.
  logic [31:0]  rows [128];
  logic [127:0] columns [32];
  logic [31:0]  s0_row;
  logic [31:0]  pending_row;

  for (genvar s = 0; s < 128; s++) begin : status_rows
    assign rows[s] = ~{count_n[s], used_n[s], dirty_n[s], reserved_n[s], valid_n[s]};
    for (genvar b = 0; b < 32; b++) begin : status_bits
      assign columns[b][s] = rows[s][b];
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      s0_row[b]      = |(s0_sets & columns[b]);
      pending_row[b] = |(pending_sets & columns[b]);
    end
  end

  // Idle ways (valid with a zero count), dirty bits and ways valid with a
  // count of one, of the walk slot that enters stage 0 at the next edge
  logic [11:0]  idle_rows [128];
  logic [127:0] idle_columns [12];
  logic [11:0]  slot_row;

  for (genvar s = 0; s < 128; s++) begin : idle_rows_of_sets
    for (genvar w = 0; w < 4; w++) begin : idle_ways
      assign idle_rows[s][w]     = !valid_n[s][w] && (&count_n[s][4*w +: 4]);
      assign idle_rows[s][4 + w] = !dirty_n[s][w];
      assign idle_rows[s][8 + w] = !valid_n[s][w] && (count_n[s][4*w +: 4] == 4'b1110);
    end
    for (genvar b = 0; b < 12; b++) begin : idle_bits
      assign idle_columns[b][s] = idle_rows[s][b];
    end
  end

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      slot_row[b] = |(slot_sets & idle_columns[b]);
    end
  end

  function automatic logic [11:0] idle_of(input logic [31:0] row);
    for (int w = 0; w < 4; w++) begin
      idle_of[w]     = row[w] && (row[16 + 4*w +: 4] == 4'd0);
      idle_of[4 + w] = row[8 + w];
      idle_of[8 + w] = row[w] && (row[16 + 4*w +: 4] == 4'd1);
    end
  endfunction

  // Stage 1 set, as read at edge 1 with the held row of stage 1 and the
  // operation of that edge applied
  logic [31:0] stored_row;
  logic [3:0]  stored_valid;
  logic [3:0]  stored_reserved;
  logic [3:0]  stored_dirty;
  logic [3:0]  stored_used;
  logic [15:0] stored_count;

  // --------------------------------------------------------------------------
  // Edge 2: compare and elision decode
  // --------------------------------------------------------------------------

  logic [31:0] compare_tag;
  logic [3:0]  hit_ways;
  logic        hit;
  logic [1:0]  hit_way;
  logic        path_written;
  logic        blocked;
  logic        lookup;
  logic        replay_forced;
  stage_t      decided;

  assign compare_tag = tag_of(s1.level, s1.line[29:3]);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_ways[w] = set_status[8*w + WAY_VALID] && (tag_rdata[32*w +: 32] == compare_tag);
    end
  end

  assign hit     = |hit_ways;
  assign hit_way = {hit_ways[3] || hit_ways[2], hit_ways[3] || hit_ways[1]};

  assign path_written = flags1[s1.line[29:27]]
                     && flags2[s1.line[29:24]]
                     && (|summary_rdata)
                     && (|summary_rdata[8*s1.line[20:18] +: 8])
                     && summary_rdata[s1.line[20:15]];

  assign blocked = table_match
                || (ahead1_match && s2.park)
                || (ahead2_match && s3_park);

  assign lookup        = s1.valid && (s1.kind != KIND_WALK);
  assign replay_forced = s1.kind == KIND_REPLAY && s1.force_status != FORCE_NONE;

  // --------------------------------------------------------------------------
  // Edge 2: walk slots
  // --------------------------------------------------------------------------

  // A find pins the node it meets, an evict slot evicts its victim and a
  // bump or drop lowers the parent's count, each in the row write of edge 2,
  // so that pins and evictions of one way take effect in pipeline order.
  logic       walk_s1;
  logic [3:0] hit_count;
  logic       hit_dirty;
  logic       walk_touch;
  logic [1:0] touch_way;
  logic       walk_found;
  logic       change_pin;
  logic       change_reserve;
  logic       change_free;
  logic       change_down;
  logic       change_dirty;

  assign walk_s1      = s1.valid && (s1.kind == KIND_WALK);
  assign hit_count    = set_status[8*hit_way +: 4];
  assign hit_dirty    = set_status[8*hit_way + WAY_DIRTY];

  always_comb begin
    change_pin     = 1'b0;
    change_reserve = 1'b0;
    change_free    = 1'b0;
    change_down    = 1'b0;
    change_dirty   = 1'b0;
    walk_found     = 1'b0;
    touch_way      = hit_way;
    if (walk_s1) begin
      case (s1.op)
        OP_FIND: begin
          change_pin = hit && !s1.held && (hit_count != 4'd15);
          walk_found = change_pin;
        end
        OP_EVICT: begin
          if (s1.write) begin
            change_reserve = s1.found;
            walk_found     = s1.found;
            touch_way      = s1.way;
          end else begin
            change_free = hit && (hit_count == 4'd0) && !(hit_dirty && s1.held);
            walk_found  = change_free;
          end
        end
        OP_BUMP: begin
          change_down  = hit;
          change_dirty = hit && s1.write;
          walk_found   = hit;
        end
        OP_TAG: begin
          change_reserve = s1.write;
          walk_found     = 1'b1;
          touch_way      = s1.way;
        end
        default: begin
          walk_found = 1'b0;
        end
      endcase
    end

    // A replay that ends its walk drops the walk's pin at its own edge 2.
    if (s1.valid && (s1.kind == KIND_REPLAY) && s1.held) begin
      change_down = 1'b1;
      touch_way   = s1.way;
    end
  end

  assign walk_touch = change_pin || change_reserve || change_free || change_down;

  always_comb begin
    decided           = s1;
    decided.bank_read = 1'b0;
    decided.park      = 1'b0;
    decided.respond   = 1'b0;
    decided.status    = STATUS_VERIFIED;
    decided.hit       = hit;
    decided.found     = walk_found;
    decided.found_way = touch_way;
    decided.dirty     = set_status[8*touch_way + WAY_DIRTY];
    if (s1.valid) begin
      if (s1.kind == KIND_WALK) begin
        if ((s1.op == OP_EVICT) || (s1.op == OP_BUMP)) begin
          decided.bank_read = walk_found && ((s1.op == OP_EVICT) || s1.write);
          decided.way       = touch_way;
        end else begin
          decided.bank_read = s1.node_read;
          decided.set       = s1.read_set;
        end
      end else if (replay_forced) begin
        decided.respond = 1'b1;
        decided.status  = (s1.force_status == FORCE_FAIL) ? STATUS_INTEGRITY_FAIL : STATUS_ELIDED;
      end else if (!s1.in_window) begin
        decided.respond = 1'b1;
        decided.status  = STATUS_OUT_OF_WINDOW;
      end else if (blocked && (s1.kind == KIND_REQUEST)) begin
        decided.park = 1'b1;
      end else if (hit) begin
        decided.bank_read = 1'b1;
        decided.way       = hit_way;
      end else if (!path_written && !s1.write && (s1.kind == KIND_REQUEST)) begin
        decided.respond = 1'b1;
        decided.status  = STATUS_ELIDED;
      end else begin
        decided.park = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s2 <= decided;
    if (rst_q) begin
      s2.valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status updates
  // --------------------------------------------------------------------------

  logic       touch_lookup;
  logic [3:0] touch_ways;
  logic       touch_write;
  logic [3:0] pending_way_mask;
  logic       pending_fill;
  logic [3:0] lookup_used;

  assign touch_lookup     = lookup && decided.bank_read;
  assign touch_ways       = 4'b0001 << hit_way;
  assign touch_write      = touch_lookup && s1.write;
  assign pending_way_mask = 4'b0001 << pending_way;
  assign pending_fill     = (pending_kind == WAY_FILL_CLEAN) || (pending_kind == WAY_FILL_DIRTY);

  // A set whose ways have all been used keeps only the newest used bit. A
  // fill in the set of the lookup is folded into the lookup's update.
  function automatic logic [3:0] touch_used(input logic [3:0] old, input logic [3:0] touched);
    touch_used = old | touched;
    if (&touch_used) begin
      touch_used = touched;
    end
  endfunction

  assign lookup_used = touch_used(stored_used, touch_ways | ((forward && pending_fill) ? pending_way_mask : 4'd0));

  // Valid, reserved, dirty and count bits of a row after a way operation.
  // The way is written through constant selects, because Yosys turns a
  // variable-index write into a shift that Verilator simulates wrongly in
  // the netlist that Yosys writes back.
  function automatic logic [31:0] operated(input logic [31:0] row,
                                           input logic [2:0]  kind,
                                           input logic [1:0]  way,
                                           input logic [3:0]  count);
    operated = row;
    for (int w = 0; w < 4; w++) begin
      if (way == 2'(w)) begin
        case (kind)
          WAY_FILL_CLEAN, WAY_FILL_DIRTY: begin
            operated[w]             = 1'b1;
            operated[4 + w]         = 1'b0;
            operated[8 + w]         = kind == WAY_FILL_DIRTY;
            operated[16 + 4*w +: 4] = count;
          end
          WAY_FREE: begin
            operated[w]             = 1'b0;
            operated[4 + w]         = 1'b0;
            operated[8 + w]         = 1'b0;
            operated[16 + 4*w +: 4] = 4'd0;
          end
          default: begin
            operated[16 + 4*w +: 4] = row[16 + 4*w +: 4] - 4'd1;
          end
        endcase
      end
    end
  endfunction

  // Stage 1 status with the operation in its read cycle folded in. Its row
  // is not read yet, so a count step down is taken from stage 1's own row,
  // which is the row that the operation reads.
  logic [31:0] folded;
  logic [3:0]  row_valid;
  logic [3:0]  row_reserved;
  logic [3:0]  row_dirty;
  logic [3:0]  row_used;
  logic [15:0] row_count;

  assign folded       = operated(stored_row, pending_kind, pending_way, pending_count);
  assign row_valid    = forward ? folded[3:0] : stored_valid;
  assign row_reserved = forward ? folded[7:4] : stored_reserved;
  assign row_dirty    = forward ? folded[11:8] : stored_dirty;
  assign row_used     = (forward && pending_fill) ? touch_used(stored_used, pending_way_mask) : stored_used;
  assign row_count    = forward ? folded[31:16] : stored_count;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      set_status[8*w + WAY_VALID]    = row_valid[w];
      set_status[8*w + WAY_RESERVED] = row_reserved[w];
      set_status[8*w + WAY_DIRTY]    = row_dirty[w];
      set_status[8*w + WAY_USED]     = row_used[w];
      set_status[8*w +: 4]           = row_count[4*w +: 4];
    end
  end

  // --------------------------------------------------------------------------
  // New rows
  // --------------------------------------------------------------------------

  // The operation row changes only the operation's way. The stage 1 row
  // already holds the operation in its read cycle when it is in the same
  // set, with the lookup's hit way touched and the change of a walk slot
  // applied.
  logic [3:0]   write_ways;
  logic [3:0]   s1_next_valid;
  logic [3:0]   s1_next_reserved;
  logic [15:0]  s1_next_count;
  logic [3:0]   s1_next_dirty;
  logic [3:0]   s1_next_used;
  logic [31:0]  op_read;
  logic [31:0]  op_next;
  logic [31:0]  s1_next;

  assign write_ways = touch_write ? touch_ways : 4'd0;

  // Reset loads zero valid, reserved and used bits through the same rows.
  function automatic logic [31:0] op_written(input logic [31:0] row,
                                             input logic [2:0]  kind,
                                             input logic [1:0]  way,
                                             input logic [3:0]  count,
                                             input logic        clear);
    op_written = operated(row, kind, way, count);
    if ((kind == WAY_FILL_CLEAN) || (kind == WAY_FILL_DIRTY)) begin
      op_written[15:12] = touch_used(row[15:12], 4'b0001 << way);
    end
    if (clear) begin
      op_written[7:0]   = '0;
      op_written[15:12] = '0;
    end
  endfunction

  assign op_next = op_written(op_read, op_kind, op_way, op_count_new, rst_q);

  always_comb begin
    s1_next_valid    = row_valid;
    s1_next_reserved = row_reserved;
    s1_next_count    = row_count;
    s1_next_dirty    = row_dirty | write_ways;
    s1_next_used     = touch_lookup ? lookup_used : row_used;
    for (int w = 0; w < 4; w++) begin
      if (touch_way == 2'(w)) begin
        if (change_pin) begin
          s1_next_count[4*w +: 4] = row_count[4*w +: 4] + 4'd1;
        end
        if (change_down) begin
          s1_next_count[4*w +: 4] = row_count[4*w +: 4] - 4'd1;
        end
        if (change_dirty) begin
          s1_next_dirty[w] = 1'b1;
        end
        if (change_reserve || change_free) begin
          s1_next_valid[w]        = 1'b0;
          s1_next_reserved[w]     = change_reserve;
          s1_next_count[4*w +: 4] = 4'd0;
          s1_next_dirty[w]        = 1'b0;
        end
      end
    end
    if (rst_q) begin
      s1_next_valid    = '0;
      s1_next_reserved = '0;
      s1_next_used     = '0;
    end
  end

  assign s1_next = {s1_next_count, s1_next_used, s1_next_dirty, s1_next_reserved, s1_next_valid};

  // --------------------------------------------------------------------------
  // Stage 1 row register
  // --------------------------------------------------------------------------

  // The new row of stage 1 is held for a cycle and written to the flops at
  // edge 3, so that the path from the tag compare ends here and not at the
  // flops of all 128 sets.
  logic         write_change;
  logic         write_touch;
  logic [6:0]   write_set;
  logic [127:0] write_sets;
  logic [31:0]  held_row;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_change <= 1'b0;
      write_touch  <= 1'b0;
    end else begin
      write_change <= walk_touch;
      write_touch  <= touch_lookup || walk_touch;
    end
  end

  always_ff @(posedge clk) begin
    write_set  <= s1.set;
    write_sets <= s1_sets;
    held_row   <= s1_next;
  end

  // --------------------------------------------------------------------------
  // Newest rows
  // --------------------------------------------------------------------------

  // A row read from the flops is replaced by a newer one in flight: the
  // operation in its write cycle, then the held row of stage 1. Both meet
  // in one set only when stage 1 folded that operation, so the held row is
  // the newer. The row that stage 1 makes at the coming edge, and the
  // operation in its read cycle, replace the read a cycle later, from the
  // held row or the operation's new row, so that no read waits for the tag
  // compare or for the operation's own read. Stage 1 holds the newest row
  // of its set whether or not it changes it, so the set compare alone
  // selects it.
  logic early_op;
  logic early_write;
  logic early_stage1;
  logic early_pending;
  logic op_early_op;
  logic op_early_write;
  logic slot_early_op;
  logic slot_early_write;

  assign early_op         = op_valid && (op_set == s0_set);
  assign early_write      = write_touch && (write_set == s0_set);
  assign early_stage1     = s1.set == s0_set;
  assign early_pending    = pending_valid && (pending_set == s0_set);
  assign op_early_op      = op_valid && (op_set == pending_set);
  assign op_early_write   = write_touch && (write_set == pending_set);
  assign slot_early_op    = op_valid && (op_set == slot_set);
  assign slot_early_write = write_touch && (write_set == slot_set);

  function automatic logic [31:0] newest(input logic [31:0] flops,
                                         input logic        operation,
                                         input logic [31:0] operation_value,
                                         input logic        held,
                                         input logic [31:0] held_value);
    newest = flops;
    if (operation) begin
      newest = operation_value;
    end
    if (held) begin
      newest = held_value;
    end
  endfunction

  // The row of the operation's set is read in its read cycle, with the
  // held row and the operation ahead applied, and registered, so that its
  // new row is formed from registers in the write cycle.
  (* keep *)
  always_ff @(posedge clk) begin
    op_read <= newest(pending_row, op_early_op, op_next, op_early_write, held_row);
  end

  // --------------------------------------------------------------------------
  // Status writes
  // --------------------------------------------------------------------------

  // Each set is rewritten whole from one of two rows, so that a set needs
  // one clock gate per group of fields and no hold multiplexer. Both rows
  // and every select come from registers. A held row and an operation that
  // select one set at the same edge hold the same fields except those that
  // the held row writes. Each quarter of the sets forms the operation's
  // new row from its own copy of the operation's read, placed among its
  // sets. The copies and the operation's own read register all carry the
  // keep, because synthesis merges a register without one into an equal
  // register that has it.
  logic [31:0]  quarter_next [4];
  logic [127:0] change_sets;
  logic [127:0] touch_sets;

  for (genvar q = 0; q < 4; q++) begin : quarters
    logic [31:0] op_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      op_copy <= newest(pending_row, op_early_op, op_next, op_early_write, held_row);
    end

    assign quarter_next[q] = op_written(op_copy, op_kind, op_way, op_count_new, rst_q);
  end

  assign change_sets = write_change ? write_sets : 128'd0;
  assign touch_sets  = write_touch ? write_sets : 128'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (rst_q || op_sets[s] || change_sets[s]) begin
        valid_n[s]    <= ~(change_sets[s] ? held_row[3:0] : quarter_next[s / 32][3:0]);
        reserved_n[s] <= ~(change_sets[s] ? held_row[7:4] : quarter_next[s / 32][7:4]);
        count_n[s]    <= ~(change_sets[s] ? held_row[31:16] : quarter_next[s / 32][31:16]);
      end
      if (rst_q || op_sets[s] || touch_sets[s]) begin
        dirty_n[s] <= ~(touch_sets[s] ? held_row[11:8] : quarter_next[s / 32][11:8]);
        used_n[s]  <= ~(touch_sets[s] ? held_row[15:12] : quarter_next[s / 32][15:12]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 status read
  // --------------------------------------------------------------------------

  // The set in stage 0 is read a cycle ahead, so that the compare and the
  // status writes of stage 1 start from a register.
  logic [31:0] read_row;
  logic [31:0] stored_read;
  logic        stored_from_stage1;
  logic        stored_from_pending;

  always_comb begin
    read_row = newest(s0_row, early_op, op_next, early_write, held_row);
    if (rst_q) begin
      read_row[7:0]   = '0;
      read_row[15:12] = '0;
    end
  end

  always_ff @(posedge clk) begin
    stored_read         <= read_row;
    stored_from_stage1  <= early_stage1;
    stored_from_pending <= early_pending;
  end

  assign stored_row      = stored_from_stage1  ? held_row
                         : stored_from_pending ? op_next
                         :                       stored_read;
  assign stored_valid    = stored_row[3:0];
  assign stored_reserved = stored_row[7:4];
  assign stored_dirty    = stored_row[11:8];
  assign stored_used     = stored_row[15:12];
  assign stored_count    = stored_row[31:16];

  // --------------------------------------------------------------------------
  // Evict check
  // --------------------------------------------------------------------------

  // The ways of a walk slot are read from the front end's slot register a
  // cycle before it enters stage 0, as they stand after edge 0. In stage 0
  // only the changes of edge 1 are applied, so the tag write enable depends
  // on no set read in its own cycle. The slot ahead can still pin or evict
  // the way at edge 1, and that change is seen, and so is the operation in
  // its read cycle, from its own fields.
  logic [11:0] slot_read;
  logic        slot_from_stage1;
  logic        slot_from_pending;
  logic [11:0] slot_idle;
  logic [3:0]  stage1_idle;
  logic [3:0]  stage1_dirty;
  logic [7:0]  pending_idle;
  logic [7:0]  check_idle;
  logic [3:0]  check_ways;
  logic [3:0]  check_dirty;

  always_ff @(posedge clk) begin
    slot_read         <= slot_early_write ? idle_of(held_row)
                       : slot_early_op    ? idle_of(op_next)
                       :                    slot_row;
    slot_from_stage1  <= s1.set == slot_set;
    slot_from_pending <= pending_valid && (pending_set == slot_set);
  end

  assign slot_idle = slot_from_stage1  ? idle_of(held_row)
                   : slot_from_pending ? idle_of(op_next)
                   :                     slot_read;

  // Idle ways of the stage 1 set after its change at edge 1, formed from
  // the hit of each way and the slot's own fields rather than from the new
  // counts, to keep the hit-way multiplexers and the adders off the tag
  // write enable. A find that hits a way leaves it busy whether it pins or
  // meets a count of 15. The dirty bits are exact only where the way stays
  // idle, which is all that the check reads.
  logic [3:0] hit_one;
  logic       write_hit_ok;

  // One-hot hit way, as hit_way encodes it
  assign hit_one[0] = hit_ways[0] && !hit_ways[1] && !hit_ways[2] && !hit_ways[3];
  assign hit_one[1] = hit_ways[1] && !hit_ways[2] && !hit_ways[3];
  assign hit_one[2] = hit_ways[2] && !hit_ways[1] && !hit_ways[3];
  assign hit_one[3] = hit_ways[3] || (hit_ways[2] && hit_ways[1]);

  // A write lookup that reads its bank if it hits
  assign write_hit_ok = lookup && s1.write && !replay_forced && s1.in_window
                     && !(blocked && (s1.kind == KIND_REQUEST));

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      stage1_idle[w]  = row_valid[w] && (row_count[4*w +: 4] == 4'd0);
      stage1_dirty[w] = row_dirty[w] || (write_hit_ok && hit_one[w]);
      if (walk_s1 && hit_one[w]) begin
        case (s1.op)
          OP_FIND: begin
            if (!s1.held) begin
              stage1_idle[w] = 1'b0;
            end
          end
          OP_EVICT: begin
            if (!s1.write && !(row_dirty[w] && s1.held)) begin
              stage1_idle[w] = 1'b0;
            end
          end
          OP_BUMP: begin
            stage1_idle[w] = row_valid[w] && (row_count[4*w +: 4] == 4'd1);
            if (s1.write) begin
              stage1_dirty[w] = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      if (walk_s1 && (s1.way == 2'(w)) && s1.write) begin
        if (((s1.op == OP_EVICT) && s1.found) || (s1.op == OP_TAG)) begin
          stage1_idle[w] = 1'b0;
        end
      end
      if (s1.valid && (s1.kind == KIND_REPLAY) && s1.held && (s1.way == 2'(w))) begin
        stage1_idle[w] = row_valid[w] && (row_count[4*w +: 4] == 4'd1);
      end
    end
  end

  // Slot ways after the operation in its read cycle. A count step down
  // leaves a way idle when its count was one.
  always_comb begin
    pending_idle = slot_idle[7:0];
    for (int w = 0; w < 4; w++) begin
      if (pending_way == 2'(w)) begin
        case (pending_kind)
          WAY_FILL_CLEAN, WAY_FILL_DIRTY: begin
            pending_idle[w]     = pending_count == 4'd0;
            pending_idle[4 + w] = pending_kind == WAY_FILL_DIRTY;
          end
          WAY_FREE: begin
            pending_idle[w]     = 1'b0;
            pending_idle[4 + w] = 1'b0;
          end
          default: begin
            pending_idle[w] = slot_idle[8 + w];
          end
        endcase
      end
    end
  end

  assign check_idle = early_stage1  ? {stage1_dirty, stage1_idle}
                    : early_pending ? pending_idle
                    :                 slot_idle[7:0];

  assign check_ways  = check_idle[3:0];
  assign check_dirty = check_idle[7:4];
  assign evict_check = !rst_q && check_ways[s0.way] && !(check_dirty[s0.way] && s0.held);

  // --------------------------------------------------------------------------
  // Written flags of levels 1 and 2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flags1 <= '0;
      flags2 <= '0;
    end else begin
      if (flag1_set) begin
        flags1[flag1_index] <= 1'b1;
      end
      if (flag2_set) begin
        flags2[flag2_index] <= 1'b1;
      end
    end
  end

endmodule
