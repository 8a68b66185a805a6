// ============================================================================
// mie_pad_port.sv
// East port to the AES cluster
// ============================================================================

module mie_pad_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         running,

  output logic         aes_link_up,
  input  logic         aes_peer_up,
  output logic         link_ok,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_tag,
  input  logic [127:0] req_data,

  input  logic         take_valid,
  input  logic [7:0]   take_tag,
  output logic         take_hit,
  output logic [63:0]  take_pad,

  input  logic         drop_valid,
  input  logic [7:0]   drop_tag,
  output logic [31:0]  tag_busy,

  output logic         aes_req_valid,
  output logic [127:0] aes_req_data,
  output logic [7:0]   aes_req_tag,
  input  logic         aes_req_credit,

  input  logic         aes_rsp_valid,
  input  logic [127:0] aes_rsp_pad,
  input  logic [7:0]   aes_rsp_tag,
  output logic         aes_rsp_credit,

  output logic         protocol_error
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

  // --------------------------------------------------------------------------
  // Link pair and input registers
  // --------------------------------------------------------------------------

  // A transfer counts only in a cycle in which both link levels are high on
  // the wires, which is how the AES cluster sees it too. An edge that sees
  // either level low launches no transfer, because the state it came from is
  // void from that cycle on.
  logic        wire_up;
  logic        credit_in_q;
  logic        response_q;
  logic [7:0]  response_tag_q;
  logic [63:0] response_pad_q;

  assign wire_up = aes_link_up & aes_peer_up;

  // The link falls straight from the synchroniser, within three cycles of
  // the reset input.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      aes_link_up <= 1'b0;
      link_ok     <= 1'b0;
      credit_in_q <= 1'b0;
      response_q  <= 1'b0;
    end else begin
      aes_link_up <= running;
      link_ok     <= wire_up;
      credit_in_q <= aes_req_credit & wire_up;
      response_q  <= aes_rsp_valid & wire_up;
    end
  end

  always_ff @(posedge clk) begin
    response_tag_q <= aes_rsp_tag;
    response_pad_q <= aes_rsp_pad[63:0];
  end

  // --------------------------------------------------------------------------
  // Credits and request register
  // --------------------------------------------------------------------------

  logic [4:0] request_credits_q;
  logic [4:0] grant_count_q;
  logic [4:0] response_credits_q;
  logic       request_fire;

  assign req_ready    = link_ok & (request_credits_q != 5'd0);
  assign request_fire = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (rst_q || !link_ok) begin
      request_credits_q <= 5'd0;
    end else if (credit_in_q && !request_fire) begin
      if (request_credits_q != 5'd31) begin
        request_credits_q <= request_credits_q + 5'd1;
      end
    end else if (!credit_in_q && request_fire) begin
      request_credits_q <= request_credits_q - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || !link_ok) begin
      aes_req_valid <= 1'b0;
    end else begin
      aes_req_valid <= request_fire & wire_up;
    end
  end

  // The payload loads on the request valid alone and the link state
  // qualifies only aes_req_valid, which keeps link_ok off the 128-bit enable.
  always_ff @(posedge clk) begin
    if (req_valid) begin
      aes_req_data <= req_data;
      aes_req_tag  <= req_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Tag state
  // --------------------------------------------------------------------------

  // A waiting tag has its pad on the way, a held tag has it in the buffer.
  // A tag dropped while waiting stays busy until its pad arrives, so the
  // core cannot reuse the tag for a request that the old pad would answer.
  logic [31:0] waiting_q;
  logic [31:0] held_q;
  logic [31:0] dropped_q;

  assign tag_busy = (waiting_q | held_q) & {32{link_ok}};

  // --------------------------------------------------------------------------
  // Pad buffer
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid_q;
  logic [4:0]         entry_tag_q [ENTRIES];
  logic [63:0]        entry_pad_q [ENTRIES];
  logic [ENTRIES-1:0] take_match;
  logic [ENTRIES-1:0] drop_match;
  logic               take_tag_low;
  logic               drop_tag_low;
  logic               response_tag_low;

  assign take_tag_low     = (take_tag[7:5] == 3'd0);
  assign drop_tag_low     = (drop_tag[7:5] == 3'd0);
  assign response_tag_low = (response_tag_q[7:5] == 3'd0);

  for (genvar e = 0; e < ENTRIES; e++) begin : match
    assign take_match[e] = entry_valid_q[e] & (entry_tag_q[e] == take_tag[4:0]);
    assign drop_match[e] = entry_valid_q[e] & (entry_tag_q[e] == drop_tag[4:0]);
  end

  assign take_hit = link_ok & take_tag_low & held_q[take_tag[4:0]];

  always_comb begin
    take_pad = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      take_pad = take_pad | (entry_pad_q[e] & {64{take_match[e]}});
    end
  end

  // --------------------------------------------------------------------------
  // Take, drop and arrival
  // --------------------------------------------------------------------------

  logic               take_free;
  logic               drop_free;
  logic               drop_later;
  logic               response_credited;
  logic               response_expected;
  logic               response_discard;
  logic               response_store;
  logic               response_error;

  assign take_free = take_valid & take_hit;
  assign drop_free = drop_valid
                   & drop_tag_low
                   & held_q[drop_tag[4:0]]
                   & ~(take_free & (take_tag[4:0] == drop_tag[4:0]));

  assign response_credited = response_q & (response_credits_q != 5'd0);
  assign response_expected = response_tag_low & waiting_q[response_tag_q[4:0]];
  assign response_discard  = response_credited
                           & response_expected
                           & (dropped_q[response_tag_q[4:0]] | (drop_valid & (drop_tag == response_tag_q)));
  assign response_store    = response_credited & response_expected & ~response_discard;
  assign response_error    = response_q & ~(response_credited & response_expected);

  assign drop_later = drop_valid
                    & drop_tag_low
                    & waiting_q[drop_tag[4:0]]
                    & ~(response_credited & response_expected & (drop_tag == response_tag_q));

  // The next free entry is chosen a cycle ahead from registered state, and
  // passes over the current choice when this cycle stores into it. Entries
  // freed this cycle count from the next, which the credit latency covers.
  logic [ENTRIES-1:0] free_entry_q;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] next_free;

  always_comb begin
    first_free = '0;
    next_free  = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid_q[e]) begin
        first_free    = '0;
        first_free[e] = 1'b1;
      end
      if (!entry_valid_q[e] && !free_entry_q[e]) begin
        next_free    = '0;
        next_free[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || !link_ok) begin
      free_entry_q <= '0;
    end else if (response_store) begin
      free_entry_q <= next_free;
    end else begin
      free_entry_q <= first_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || !link_ok) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q
                        & ~(take_match & {ENTRIES{take_free}})
                        & ~(drop_match & {ENTRIES{drop_free}}))
                     | (free_entry_q & {ENTRIES{response_store}});
    end
  end

  // The chosen entry is free, so it takes every arriving pad and keeps the
  // response decode off the 64-bit write enables.
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    always_ff @(posedge clk) begin
      if (free_entry_q[e]) begin
        entry_tag_q[e] <= response_tag_q[4:0];
        entry_pad_q[e] <= response_pad_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || !link_ok) begin
      waiting_q <= '0;
      held_q    <= '0;
      dropped_q <= '0;
    end else begin
      for (int t = 0; t < 32; t++) begin
        if (request_fire && req_tag == 8'(t)) begin
          waiting_q[t] <= 1'b1;
        end else if (response_credited && response_expected && response_tag_q == 8'(t)) begin
          waiting_q[t] <= 1'b0;
        end

        if (response_store && response_tag_q == 8'(t)) begin
          held_q[t] <= 1'b1;
        end else if ((take_free && take_tag == 8'(t)) || (drop_free && drop_tag == 8'(t))) begin
          held_q[t] <= 1'b0;
        end

        if (drop_later && drop_tag == 8'(t)) begin
          dropped_q[t] <= 1'b1;
        end else if (response_discard && response_tag_q == 8'(t)) begin
          dropped_q[t] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response credits
  // --------------------------------------------------------------------------

  // Every entry is held, granted, outstanding or on its way back. A freed
  // entry or a consumed credit that stored nothing returns to the grant
  // count one cycle later, which keeps the take lookup off the adder.
  logic       response_returned;
  logic [1:0] returned_q;
  logic       grant;

  assign response_returned = response_credited & ~response_store;
  assign grant             = link_ok & (grant_count_q != 5'd0);

  always_ff @(posedge clk) begin
    if (rst_q || !link_ok) begin
      returned_q         <= 2'd0;
      grant_count_q      <= 5'(ENTRIES);
      response_credits_q <= 5'd0;
      aes_rsp_credit     <= 1'b0;
    end else begin
      returned_q         <= 2'(take_free) + 2'(drop_free) + 2'(response_returned);
      grant_count_q      <= grant_count_q + 5'(returned_q) - 5'(grant);
      response_credits_q <= response_credits_q + 5'(grant) - 5'(response_credited);
      aes_rsp_credit     <= grant & wire_up;
    end
  end

  // --------------------------------------------------------------------------
  // Protocol error
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      protocol_error <= 1'b0;
    end else if (link_ok && response_error) begin
      protocol_error <= 1'b1;
    end
  end

endmodule
