// ============================================================================
// mie_walk_descent.sv
// Descent that empties one busy way for a walk
// ============================================================================

module mie_walk_descent
  import mie_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   tree_base,

  input  logic         start,
  input  logic [3:0]   start_walk,
  input  logic [6:0]   start_set,
  input  logic [1:0]   start_way,
  input  logic [3:0]   start_level,
  input  logic [26:0]  start_node,
  input  logic         finish,
  input  logic         resume,
  input  logic         issue,
  input  logic         buffer_room,
  input  logic         wake,

  input  logic         result,
  input  logic [3:0]   result_kind,
  input  logic         result_found,
  input  logic         result_hit,
  input  logic         result_dirty,
  input  logic [3:0]   result_count,
  input  logic [3:0]   result_level,
  input  logic [26:0]  result_node,
  input  logic [1:0]   result_way,
  input  logic [2:0]   result_child,
  input  logic [2:0]   result_entry,
  input  logic [30:0]  result_child_base,
  input  logic [33:0]  result_address,

  output logic [33:0]  child_query_addr,
  input  logic         child_query_found,
  output logic [33:0]  next_query_addr,
  input  logic         next_query_found,

  output logic         active,
  output logic [3:0]   walk,
  output logic         finishing,
  output logic [6:0]   top_set,
  output logic [1:0]   top_way,
  output logic [3:0]   top_level,
  output logic [26:0]  top_node,
  output logic         pass_end,

  output logic         ready,
  output logic         ready_again,
  output logic [2:0]   slot_op,
  output logic         slot_write,
  output logic         slot_held,
  output logic [3:0]   slot_level,
  output logic [29:0]  slot_line,
  output logic [6:0]   slot_set,
  output logic [3:0]   slot_kind,

  output logic         down_valid,
  output logic [6:0]   down_set,
  output logic [1:0]   down_way,
  output logic         counter_valid,
  output logic [2:0]   counter_entry,
  output logic         changed
);

  // --------------------------------------------------------------------------
  // Phases and slot kinds
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    D_PROBE,
    D_PEEK,
    D_PEEKING,
    D_NESTED,
    D_NESTING,
    D_PARENT,
    D_PARENTING,
    D_FINAL,
    D_SLEEP
  } descent_t;

  localparam logic [3:0] SLOT_CHILD  = 4'd1;
  localparam logic [3:0] SLOT_CBUMP  = 4'd2;
  localparam logic [3:0] SLOT_PEEK   = 4'd3;
  localparam logic [3:0] SLOT_NESTED = 4'd4;
  localparam logic [3:0] SLOT_NPAR   = 4'd5;

  descent_t    phase;
  logic        cur_top;
  logic [6:0]  cur_set;
  logic [1:0]  cur_way;
  logic [3:0]  cur_level;
  logic [26:0] cur_node;
  logic [7:0]  issued;
  logic [3:0]  out;
  logic        progress;
  logic        nested_valid;
  logic [3:0]  nested_level;
  logic [26:0] nested_node;
  logic [1:0]  nested_way;
  logic        nested_dirty;
  logic [2:0]  nested_entry;
  logic [7:0]  bump_mask;
  logic [2:0]  bump_entry [8];
  logic [2:0]  bump_next;

  assign finishing = active && (phase == D_FINAL);

  // --------------------------------------------------------------------------
  // Writeback queries of the children
  // --------------------------------------------------------------------------

  // The child about to be probed, and the one after it, are looked up in
  // the writeback buffer a cycle ahead, so that the probes go out in
  // consecutive cycles and each carries the answer.
  logic [7:0]  remaining;
  logic [2:0]  child;
  logic        child_any;
  logic [2:0]  next_child;
  logic        next_any;
  logic [3:0]  child_level;
  logic [26:0] child_node;
  logic        nesting;
  logic        query_ok;
  logic        query_next;
  logic        query_first;
  logic        query_after;
  logic        query_nested;
  logic        child_held;
  logic        bumping;

  // Result decode
  logic     go_phase;
  descent_t next_phase;
  logic     go_top;
  logic     go_nested;
  logic     go_restart;
  logic     set_nested;
  logic     set_bump;

  assign remaining = ~issued;

  // The children after the first are found from the remaining mask alone,
  // so that the two choices are made side by side.
  logic [7:0] later;

  always_comb begin
    child      = '0;
    next_child = '0;
    for (int c = 0; c < 8; c++) begin
      later[c] = remaining[c] && ((remaining & ((8'd1 << c) - 8'd1)) != 8'd0);
    end
    for (int c = 7; c >= 0; c--) begin
      if (remaining[c]) begin
        child = 3'(c);
      end
      if (later[c]) begin
        next_child = 3'(c);
      end
    end
  end

  assign child_any        = remaining != 8'd0;
  assign next_any         = later != 8'd0;
  assign nesting          = phase == D_NESTED;
  assign child_level      = cur_level + 4'd1;
  assign child_node       = {cur_node[23:0], child};

  // Level offsets are multiples of 8, so a child's address is the address
  // of the first child with the child number in the low bits. That address,
  // and the address of the node itself, are registered with the node, so no
  // adder sits in front of the writeback compare.
  logic [30:0] sibling_base;
  logic [33:0] cur_address;

  assign child_query_addr = nesting ? cur_address : {sibling_base, child};
  assign next_query_addr  = {sibling_base, next_child};
  assign bumping          = (phase == D_PROBE) && (bump_mask != 8'd0);

  // The registered query is fresh unless the children to probe changed at
  // the last edge by more than the probe of the first, so the slot offer
  // does not wait for the child choice.
  logic query_fresh;

  // Both answers are registered, and the probe of the last cycle selects
  // one, so the offer of the slot does not wait for the slot grant.
  assign query_ok = query_next ? query_after : query_first;

  always_ff @(posedge clk) begin
    query_nested <= nesting;
    query_fresh  <= !(start || go_phase || ((phase == D_SLEEP) && wake));
    query_next  <= issue && !bumping && (phase == D_PROBE);
    query_first <= child_any;
    query_after <= next_any;
    if (issue && !bumping && (phase == D_PROBE)) begin
      child_held <= next_query_found;
    end else begin
      child_held <= child_query_found;
    end
  end

  always_comb begin
    bump_next = '0;
    for (int c = 7; c >= 0; c--) begin
      if (bump_mask[c]) begin
        bump_next = 3'(c);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot offered
  // --------------------------------------------------------------------------

  // Bumps of dirty children go out between the probes, as their results
  // come back.
  logic pass_done;

  assign pass_done = active && (phase == D_PROBE) && !child_any && (out == 4'd0) && (bump_mask == 8'd0);
  assign pass_end  = pass_done && cur_top;

  always_comb begin
    case (phase)
      D_PROBE:  ready = bumping || (query_ok && query_fresh && !query_nested && buffer_room);
      D_PEEK:   ready = out == 4'd0;
      D_NESTED: ready = query_nested && buffer_room;
      D_PARENT: ready = 1'b1;
      default:  ready = 1'b0;
    endcase
    ready = ready && active;
  end

  // Whether a probe pass still offers a slot once this cycle's slot is
  // issued. The slot choice takes it as a forecast only.
  assign ready_again = active && (phase == D_PROBE)
                    && (bumping ? (((bump_mask & (bump_mask - 8'd1)) != 8'd0) || child_any) : next_any);

  always_comb begin
    slot_op    = OP_EVICT;
    slot_write = 1'b0;
    slot_held  = child_held;
    slot_level = child_level;
    slot_line  = {child_node, 3'd0};
    slot_set   = set_of(child_level, child_node);
    slot_kind  = SLOT_CHILD;
    if (bumping) begin
      slot_op    = OP_BUMP;
      slot_write = 1'b1;
      slot_level = cur_level;
      slot_line  = {cur_node, bump_next};
      slot_set   = cur_set;
      slot_kind  = SLOT_CBUMP;
    end else begin
      case (phase)
        D_PEEK: begin
          slot_op    = OP_FIND;
          slot_held  = 1'b1;
          slot_level = cur_level;
          slot_line  = {cur_node, 3'd0};
          slot_set   = cur_set;
          slot_kind  = SLOT_PEEK;
        end
        D_NESTED: begin
          slot_level = cur_level;
          slot_line  = {cur_node, 3'd0};
          slot_set   = cur_set;
          slot_kind  = SLOT_NESTED;
        end
        D_PARENT: begin
          slot_op    = OP_BUMP;
          slot_write = nested_dirty;
          slot_level = cur_level - 4'd1;
          slot_line  = {3'd0, cur_node[26:3], cur_node[2:0]};
          slot_set   = set_of(cur_level - 4'd1, {3'd0, cur_node[26:3]});
          slot_kind  = SLOT_NPAR;
        end
        default: begin
          slot_op = OP_EVICT;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_comb begin
    go_phase      = 1'b0;
    next_phase    = phase;
    go_top        = 1'b0;
    go_nested     = 1'b0;
    go_restart    = 1'b0;
    set_nested    = 1'b0;
    set_bump      = 1'b0;
    down_valid    = 1'b0;
    down_set      = cur_set;
    down_way      = cur_way;
    counter_valid = 1'b0;
    counter_entry = bump_entry[result_child];
    changed       = 1'b0;
    if (result) begin
      case (result_kind)
        SLOT_CHILD: begin
          if (result_found) begin
            changed = 1'b1;
            if (result_dirty) begin
              set_bump = 1'b1;
            end else begin
              down_valid = 1'b1;
            end
          end else if (result_hit && (result_count != 4'd0) && (result_level != 4'd9)) begin
            set_nested = !nested_valid;
          end
        end
        SLOT_CBUMP: begin
          counter_valid = 1'b1;
        end
        SLOT_PEEK: begin
          // A nested node that is still busy is left for a deeper one that
          // its pass found, so the descent goes depth first.
          go_phase = 1'b1;
          if (!result_hit) begin
            go_top     = 1'b1;
            go_restart = 1'b1;
            next_phase = D_PROBE;
          end else if (result_count == 4'd0) begin
            next_phase = D_NESTED;
          end else if (nested_valid) begin
            go_nested  = 1'b1;
            go_restart = 1'b1;
            next_phase = D_PROBE;
          end else if (progress) begin
            go_restart = 1'b1;
            next_phase = D_PROBE;
          end else begin
            next_phase = D_SLEEP;
          end
        end
        SLOT_NESTED: begin
          go_phase = 1'b1;
          if (result_found) begin
            changed    = 1'b1;
            next_phase = D_PARENT;
          end else begin
            go_top     = 1'b1;
            go_restart = 1'b1;
            next_phase = D_PROBE;
          end
        end
        default: begin
          // the parent of an evicted nested node
          go_phase      = 1'b1;
          go_top        = 1'b1;
          go_restart    = 1'b1;
          next_phase    = D_PROBE;
          counter_valid = nested_dirty;
          counter_entry = nested_entry;
        end
      endcase
    end

    // The walk found the target still busy after a pass.
    if (resume) begin
      go_phase = 1'b1;
      if (nested_valid) begin
        go_nested  = 1'b1;
        go_restart = 1'b1;
        next_phase = D_PROBE;
      end else if (progress) begin
        go_restart = 1'b1;
        next_phase = D_PROBE;
      end else begin
        next_phase = D_SLEEP;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // The issue arrives late with the grant, so the next phase, children,
  // count and bump mask are formed without it, and kept as nets, so that
  // the issue only chooses at the flops. A slot is issued only in a phase
  // that offers one, where no other change of phase or children happens
  // (asserted).
  (* keep *)
  descent_t   phase_rest;
  (* keep *)
  logic [7:0] issued_rest;
  (* keep *)
  logic [3:0] out_left;
  (* keep *)
  logic [3:0] out_more;
  (* keep *)
  logic [7:0] bump_set;
  logic       issue_child;
  logic       issue_phase;

  assign out_left    = out - 4'(result);
  assign out_more    = out_left + 4'd1;
  assign issue_child = issue && !bumping && (phase == D_PROBE);
  assign issue_phase = issue && !bumping && ((phase == D_PEEK) || (phase == D_NESTED) || (phase == D_PARENT));

  always_comb begin
    phase_rest  = phase;
    issued_rest = issued;
    bump_set    = '0;
    if (set_bump) begin
      bump_set[result_node[2:0]] = 1'b1;
    end

    // After a pass over the target the walk finds its own node again, and
    // a nested node is read again by a peek.
    if (pass_done) begin
      phase_rest = cur_top ? D_FINAL : D_PEEK;
    end
    if ((phase == D_SLEEP) && wake) begin
      phase_rest  = D_PROBE;
      issued_rest = '0;
    end
    if (go_phase) begin
      phase_rest = next_phase;
      if (go_restart) begin
        issued_rest = '0;
      end
    end
    if (start) begin
      phase_rest  = D_PROBE;
      issued_rest = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      phase     <= D_PROBE;
      issued    <= '0;
      out       <= '0;
      bump_mask <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        bump_mask[c] <= bump_set[c] || (bump_mask[c] && !(issue && bumping && (bump_next == 3'(c))));
        issued[c]    <= issued_rest[c] || (issue_child && (child == 3'(c)));
      end
      out <= issue ? out_more : out_left;

      if (issue_phase) begin
        case (phase)
          D_PEEK:   phase <= D_PEEKING;
          D_NESTED: phase <= D_NESTING;
          default:  phase <= D_PARENTING;
        endcase
      end else begin
        phase <= phase_rest;
      end

      if (changed) begin
        progress <= 1'b1;
      end
      if (set_nested) begin
        nested_valid <= 1'b1;
      end
      if (((phase == D_SLEEP) && wake) || (go_phase && go_restart) || start) begin
        progress     <= 1'b0;
        nested_valid <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && issue && !bumping) begin
      assert ((phase_rest == phase) && (issued_rest == issued));
    end
  end

  // Address bits 33:3 of the first child of a node
  function automatic logic [30:0] first_child(input logic [3:0] lvl, input logic [26:0] n);
    logic [33:0] address;

    address     = node_address(tree_base, lvl + 4'd1, {n[23:0], 3'd0});
    first_child = address[33:3];
  endfunction

  logic [30:0] top_sibling_base;
  logic [33:0] top_address;
  logic [30:0] nested_sibling_base;
  logic [33:0] nested_address;

  // An idle descent loads the target offered to it in every cycle, so that
  // its start sets only the active flag and the phase. Whatever they hold
  // while the descent is idle is never used.
  always_ff @(posedge clk) begin
    if (!active) begin
      top_sibling_base <= first_child(start_level, start_node);
      top_address      <= node_address(tree_base, start_level, start_node);
      sibling_base     <= first_child(start_level, start_node);
      cur_address      <= node_address(tree_base, start_level, start_node);
    end else if (go_top || ((phase == D_SLEEP) && wake)) begin
      sibling_base <= top_sibling_base;
      cur_address  <= top_address;
    end else if (go_nested) begin
      sibling_base <= nested_sibling_base;
      cur_address  <= nested_address;
    end
    if (set_nested) begin
      nested_sibling_base <= result_child_base;
      nested_address      <= result_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      walk      <= start_walk;
      top_set   <= start_set;
      top_way   <= start_way;
      top_level <= start_level;
      top_node  <= start_node;
    end
    if (!active) begin
      cur_top   <= 1'b1;
      cur_set   <= start_set;
      cur_way   <= start_way;
      cur_level <= start_level;
      cur_node  <= start_node;
    end else if (go_top || ((phase == D_SLEEP) && wake)) begin
      cur_top   <= 1'b1;
      cur_set   <= top_set;
      cur_way   <= top_way;
      cur_level <= top_level;
      cur_node  <= top_node;
    end else if (go_nested) begin
      cur_top   <= 1'b0;
      cur_set   <= set_of(nested_level, nested_node);
      cur_way   <= nested_way;
      cur_level <= nested_level;
      cur_node  <= nested_node;
    end
    if (set_nested) begin
      nested_level <= result_level;
      nested_node  <= result_node;
      nested_way   <= result_way;
    end
    if (set_bump) begin
      bump_entry[result_node[2:0]] <= result_entry;
    end
    if (result && (result_kind == SLOT_NESTED) && result_found) begin
      nested_dirty <= result_dirty;
      nested_entry <= result_entry;
    end
  end

endmodule
