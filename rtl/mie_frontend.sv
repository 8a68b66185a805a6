// ============================================================================
// mie_frontend.sv
// Request intake, slot booking and response queue
// ============================================================================

module mie_frontend
  import mie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        running,
  input  logic        ports_up,

  input  logic        fe_req_valid,
  output logic        fe_req_ready,
  input  logic [39:0] fe_req_addr,
  input  logic [7:0]  fe_req_id,
  input  logic        fe_req_write,
  output logic        fe_rsp_valid,
  input  logic        fe_rsp_ready,
  output logic [7:0]  fe_rsp_id,
  output logic [55:0] fe_rsp_counter,
  output logic [2:0]  fe_rsp_status,

  input  logic        slot_request,
  input  stage_t      slot_op,
  output logic        slot_take,
  output logic        slot_grant,

  input  stage_t      s1,
  input  stage_t      s2,
  input  logic        book_request,
  input  logic [4:0]  table_free,

  input  logic        result_valid,
  input  logic [7:0]  result_id,
  input  logic [55:0] result_counter,
  input  logic [2:0]  result_status,

  input  logic        answer_valid,
  input  logic [7:0]  answer_id,
  input  logic [55:0] answer_counter,
  input  logic [2:0]  answer_status,
  output logic        answer_take,

  input  logic        drain_active,
  input  logic        drain_busy,
  input  logic        drain_request,
  input  stage_t      drain_op,
  output logic        drain_take,
  input  logic        keep_pin,
  output logic        hold_load,
  output logic [6:0]  hold_set,

  output stage_t      s0,
  output logic [6:0]  s0_next_set,
  output logic [6:0]  slot_set,
  output logic [3:0]  s0_window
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
  // Response credits
  // --------------------------------------------------------------------------

  // Nine credits cover the six stages ahead of the queue, the response
  // leaving, and the two acceptances that a registered ready can still let
  // through, so a front end that takes every response never sees a booking.
  localparam int CREDITS     = 9;
  localparam int QUEUE_DEPTH = 8;

  logic [3:0] credits;
  logic       credit_take;
  logic       credit_park;
  logic       credit_leave;

  assign credit_take  = s0.valid && (s0.kind != KIND_WALK);
  assign credit_park  = s2.valid && s2.park;
  assign credit_leave = fe_rsp_valid && fe_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits - 4'(credit_take) - 4'(answer_take) + 4'(credit_park) + 4'(credit_leave);
    end
  end

  // Stage 0 still holds a credit not yet taken, and one more request can be
  // accepted at the coming edge. A walk answer takes its credit at once and
  // leaves the two in hand.
  logic credit_room;
  logic answer_room;

  assign credit_room = credits >= 4'd2 + 4'(credit_take);
  assign answer_room = credits >= 4'd3 + 4'(credit_take);

  // --------------------------------------------------------------------------
  // Path-table room
  // --------------------------------------------------------------------------

  logic [1:0] may_park;
  logic       room;

  assign may_park = 2'(s0.valid && (s0.kind == KIND_REQUEST))
                  + 2'(s1.valid && (s1.kind != KIND_WALK) && (s1.force_status == FORCE_NONE))
                  + 2'(s2.valid && (s2.kind != KIND_WALK) && (s2.force_status == FORCE_NONE));

  assign room = table_free >= 5'(may_park) + 5'd2;

  // --------------------------------------------------------------------------
  // Ready and slot booking
  // --------------------------------------------------------------------------

  logic       grant_next;
  logic       ready_next;
  logic       keep;
  logic [1:0] streak;
  logic       answer_stall;
  logic [1:0] answer_wait;

  // After two walk slots in a row the next cycle goes to a waiting request
  // whenever one could be taken, or to the drain while one runs.
  assign keep = (streak == 2'd2) && ((ports_up && credit_room && room) || drain_active);

  // A drain takes every cycle that no walk slot is granted, and no request
  // is taken while it runs. A replay of the walk waits for the end of a
  // drain and for the decision on the pin of a replay granted in the cycle
  // before, because each of them can start a drain.
  stage_t slot_hold;
  logic   replay_held;

  assign replay_held = slot_grant && (slot_hold.kind == KIND_REPLAY);

  assign drain_take = running
                   && drain_request
                   && !book_request
                   && credit_room
                   && !grant_next;

  assign grant_next = running
                   && slot_request
                   && !book_request
                   && !keep
                   && ((slot_op.kind != KIND_REPLAY) || (credit_room && !replay_held && !drain_active));

  assign slot_take = grant_next;

  assign ready_next = running
                   && ports_up
                   && !book_request
                   && !grant_next
                   && !drain_busy
                   && !answer_stall
                   && credit_room
                   && room;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      streak <= '0;
    end else if (!grant_next) begin
      streak <= '0;
    end else if (streak != 2'd2) begin
      streak <= streak + 2'd1;
    end
  end

  // A walk answer that has waited four cycles holds ready low, so that an
  // empty stage reaches stage 5 for it under a stream of hits.
  assign answer_stall = answer_wait == 2'd3;

  always_ff @(posedge clk) begin
    if (rst_q || !answer_valid || answer_take) begin
      answer_wait <= '0;
    end else if (!answer_stall) begin
      answer_wait <= answer_wait + 2'd1;
    end
  end

  // A walk answer uses the result port in a cycle without a lookup result,
  // and never while a replay is offered, which frees an entry too.
  assign answer_take = answer_valid
                    && !result_valid
                    && answer_room
                    && !drain_active
                    && !(slot_request && (slot_op.kind == KIND_REPLAY));

  // Ready falls straight from the synchroniser, within three cycles of the
  // reset input.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      fe_req_ready <= 1'b0;
    end else begin
      fe_req_ready <= ready_next;
    end
  end

  // The walk loads its tag and summary writes on its own grants only.
  logic drain_grant;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_grant  <= 1'b0;
      drain_grant <= 1'b0;
    end else begin
      slot_grant  <= grant_next;
      drain_grant <= drain_take;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0
  // --------------------------------------------------------------------------

  // The granted walk operation or drain replay waits here for one cycle, so
  // that the walk can load its next one at the grant.
  assign hold_load = grant_next || drain_take;
  assign hold_set  = grant_next ? slot_op.set : drain_op.set;

  always_ff @(posedge clk) begin
    if (grant_next) begin
      slot_hold <= slot_op;
    end else if (drain_take) begin
      slot_hold <= drain_op;
    end
  end

  stage_t request;

  always_comb begin
    request       = STAGE_EMPTY;
    request.valid = 1'b1;
    request.kind  = KIND_REQUEST;
    request.id    = fe_req_id;
    request.write = fe_req_write;
    request.line  = fe_req_addr[35:6];
    request.level = 4'd9;
    request.set   = fe_req_addr[15:9];
  end

  assign s0_next_set = (fe_req_valid && fe_req_ready) ? request.set : slot_hold.set;
  assign slot_set    = slot_hold.set;

  // Only the valid bit of a stage has a reset.
  always_ff @(posedge clk) begin
    if (fe_req_valid && fe_req_ready) begin
      s0 <= request;
    end else begin
      s0      <= slot_hold;
      s0.held <= slot_hold.held && !(keep_pin && (slot_hold.kind == KIND_REPLAY));
    end
    if (rst_q || !((fe_req_valid && fe_req_ready) || slot_grant || drain_grant)) begin
      s0.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    s0_window <= fe_req_addr[39:36];
  end

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  // The output register is the head of the queue, so a result reaches the
  // port at edge 6 whenever the queue behind it is empty.
  logic [66:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        output_free;
  logic        from_queue;
  logic        push;

  logic        result_in;
  logic [66:0] result_data;

  assign result_in   = result_valid || answer_take;
  assign result_data = result_valid ? {result_id, result_counter, result_status}
                                    : {answer_id, answer_counter, answer_status};
  assign output_free = !fe_rsp_valid || fe_rsp_ready;
  assign from_queue  = output_free && (queue_count != 4'd0);
  assign push        = result_in && !(output_free && (queue_count == 4'd0));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 3'(from_queue);
      queue_tail  <= queue_tail + 3'(push);
      queue_count <= queue_count + 4'(push) - 4'(from_queue);
    end
  end

  // The tail entry takes every result, and only a push moves the tail, so
  // fe_rsp_ready reaches the pointers and the output register but not the
  // entries' load enables. The credits keep a result from arriving while
  // the queue is full.
  always_ff @(posedge clk) begin
    if (result_in) begin
      queue[queue_tail] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fe_rsp_valid <= 1'b0;
    end else if (output_free) begin
      fe_rsp_valid <= from_queue || result_in;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      {fe_rsp_id, fe_rsp_counter, fe_rsp_status} <= queue[queue_head];
    end else if (output_free && result_in) begin
      {fe_rsp_id, fe_rsp_counter, fe_rsp_status} <= result_data;
    end
  end

endmodule
