// ============================================================================
// mie_writeback.sv
// Writeback buffer of dirty nodes
// ============================================================================

module mie_writeback
  import mie_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         dram_ok,
  input  logic         aes_ok,

  input  logic         alloc_valid,
  input  logic [33:0]  alloc_addr,
  input  logic [511:0] alloc_data,
  output logic [7:0]   free_above,
  output logic [2:0]   free_index,
  input  logic         counter_valid,
  input  logic [2:0]   counter_index,
  input  logic [55:0]  counter_value,

  input  logic [33:0]  query_addr,
  output logic         query_found,
  output logic [2:0]   query_index,
  input  logic [33:0]  victim_query_addr,
  output logic         victim_query_found,
  input  logic [33:0]  child_query_addr [2],
  output logic [1:0]   child_query_found,
  input  logic [33:0]  next_query_addr [2],
  output logic [1:0]   next_query_found,
  input  logic [7:0]   hold,
  input  logic         read_valid,
  input  logic [2:0]   read_index,
  input  logic         read_half,
  output logic [255:0] read_data,

  input  logic         result_valid,
  input  logic [7:0]   result_tag,
  input  logic [63:0]  result_mac,

  output logic         sign_valid,
  output logic [7:0]   sign_tag,
  output logic [447:0] sign_counters,
  input  logic         sign_take,

  output logic         pad_valid,
  output logic [7:0]   pad_tag,
  output logic [127:0] pad_data,
  input  logic         pad_ready,
  input  logic [31:0]  tag_busy,
  input  logic         taken_valid,
  input  logic [7:0]   taken_tag,

  output logic         write_valid,
  output logic [34:0]  write_addr,
  output logic [255:0] write_data,
  output logic [3:0]   write_label,
  input  logic         write_ready,
  input  logic         done_valid,
  input  logic [3:0]   done_label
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

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] pad_need;
  logic [ENTRIES-1:0] pad_sent;
  logic [ENTRIES-1:0] pad_taken;
  logic [ENTRIES-1:0] signed_node;
  logic [1:0]         issued [ENTRIES];
  logic [1:0]         done [ENTRIES];

  logic [33:0]        address [ENTRIES];
  logic [447:0]       counters [ENTRIES];
  logic [55:0]        counter [ENTRIES];
  logic [63:0]        mac [ENTRIES];

  // --------------------------------------------------------------------------
  // Free entry
  // --------------------------------------------------------------------------

  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_index = 3'(e);
      end
    end
  end

  // The walk's allowance keeps every allocation to a free entry.
  always_ff @(posedge clk) begin
    if (!rst_q && alloc_valid) begin
      assert (!valid[free_index]);
    end
  end

  // The free count is registered, less the entry taken at the same edge, so
  // it never counts more free entries than there are.
  logic [3:0] free_now;

  always_comb begin
    free_now = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_now = free_now + 4'(!valid[e]);
    end
  end

  logic [3:0] free_next;

  assign free_next = free_now - 4'(alloc_valid);

  // Free count as flags
  // Bit k is set while more than k entries are free, so that a reader with
  // a count of its own selects a flag instead of comparing against the
  // binary count.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_above <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        free_above[k] <= free_next > 4'(k);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookups from the walk
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] query_hits;

  always_comb begin
    query_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      query_hits[e] = valid[e] && (address[e] == query_addr);
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (query_hits[e]) begin
        query_index = 3'(e);
      end
    end
  end

  assign query_found = |query_hits;

  logic [ENTRIES-1:0] victim_hits;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      victim_hits[e] = valid[e] && (address[e] == victim_query_addr);
    end
    for (int q = 0; q < 2; q++) begin
      child_query_found[q] = 1'b0;
      next_query_found[q]  = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        child_query_found[q] = child_query_found[q] || (valid[e] && (address[e] == child_query_addr[q]));
        next_query_found[q]  = next_query_found[q] || (valid[e] && (address[e] == next_query_addr[q]));
      end
    end
  end

  assign victim_query_found = |victim_hits;

  // --------------------------------------------------------------------------
  // Signing jobs
  // --------------------------------------------------------------------------

  // An entry offers its job once its pad request has been sent, so the
  // oldest job in the hash unit always finds its pad.
  logic [ENTRIES-1:0] job_sent;
  logic [ENTRIES-1:0] sign_want;
  logic [2:0]         sign_index;

  always_comb begin
    sign_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      sign_want[e] = valid[e] && pad_sent[e] && !job_sent[e];
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (sign_want[e]) begin
        sign_index = 3'(e);
      end
    end
  end

  assign sign_valid    = |sign_want;
  assign sign_tag      = 8'(BUFFER_TAG0) + 8'(sign_index);
  assign sign_counters = counters[sign_index];

  // --------------------------------------------------------------------------
  // Pad requests
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] pad_want;
  logic [2:0]         pad_index;

  always_comb begin
    pad_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pad_want[e] = valid[e] && pad_need[e] && !tag_busy[BUFFER_TAG0 + e] && aes_ok;
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (pad_want[e]) begin
        pad_index = 3'(e);
      end
    end
  end

  assign pad_valid        = |pad_want;
  assign pad_tag          = 8'(BUFFER_TAG0) + 8'(pad_index);
  assign pad_data         = {38'd0, address[pad_index], counter[pad_index]};

  // --------------------------------------------------------------------------
  // Write beats
  // --------------------------------------------------------------------------

  logic [2*ENTRIES-1:0] beat_want;
  logic [3:0]           beat_index;
  logic                 beat_accept;
  logic                 south_up;
  logic [2:0]           half_entry;
  logic                 half_select;
  logic                 half_beat;
  logic                 half_fresh;
  logic                 half_load;
  logic [3:0]           half_label_next;
  logic [255:0]         half_data;

  // Take the south link state a cycle late to keep the long wire from the
  // DRAM port off the beat choice. The port ready still carries the live
  // state, so no beat is accepted while the link is down.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      south_up <= 1'b0;
    end else begin
      south_up <= dram_ok;
    end
  end

  // Beat choice
  // The beat in the select register is not issued until it is accepted, so
  // it is masked here to keep it from being chosen a second time.
  always_comb begin
    beat_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        beat_want[2*e + h] = valid[e] && signed_node[e] && !issued[e][h] && south_up
                          && !(half_beat && (half_entry == 3'(e)) && (half_select == 1'(h)));
      end
    end
    for (int b = 2 * ENTRIES - 1; b >= 0; b--) begin
      if (beat_want[b]) begin
        beat_index = 4'(b);
      end
    end
  end

  // Select register
  // A copy read takes the register in every cycle that it is asserted. A
  // beat that is still waiting then is dropped and chosen again later.
  assign beat_accept     = write_valid && write_ready;
  assign half_load       = read_valid || ((!half_beat || beat_accept) && (|beat_want));
  assign half_label_next = read_valid ? {read_index, read_half} : beat_index;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      half_beat  <= 1'b0;
      half_fresh <= 1'b0;
    end else begin
      half_fresh <= half_load;
      if (read_valid || !south_up) begin
        half_beat <= 1'b0;
      end else if (!half_beat || beat_accept) begin
        half_beat <= |beat_want;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_load) begin
      half_entry  <= half_label_next[3:1];
      half_select <= half_label_next[0];
    end
  end

  // One-hot select copies
  // Each quarter of the half-node register takes its own one-hot copy of
  // the select, loaded with the select register, so that no binary select
  // fans out over all 4,096 data flops. The keep stops synthesis merging the
  // copies.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 256 / SLICES;

  logic [2*ENTRIES-1:0] half_hot [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic [2*ENTRIES-1:0] hot;

    (* keep *)
    always_ff @(posedge clk) begin
      if (half_load) begin
        hot <= (2*ENTRIES)'(1) << half_label_next;
      end
    end

    assign half_hot[s] = hot;
  end

  // Half-node register
  // The one multiplexer serves both the DRAM beats and the copies back into
  // the cache. A copy read has its data two cycles after the request.
  logic [255:0] half_next;

  always_comb begin
    half_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        logic [255:0] word;

        word = {mac[e][32*h +: 32], counters[e][224*h +: 224]};
        for (int s = 0; s < SLICES; s++) begin
          half_next[SLICE_BITS*s +: SLICE_BITS] = half_next[SLICE_BITS*s +: SLICE_BITS]
                                                | (word[SLICE_BITS*s +: SLICE_BITS] & {SLICE_BITS{half_hot[s][2*e + h]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_fresh) begin
      half_data <= half_next;
    end
  end

  assign read_data = half_data;

  // Beat to the DRAM interface
  // The beat is held back while the late link state is low, because an
  // acceptance in that cycle would be lost to the resend of void beats.
  assign write_valid = half_beat && !half_fresh && south_up;
  assign write_label = {half_entry, half_select};
  assign write_addr  = {address[half_entry], half_select};
  assign write_data  = half_data;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid       <= '0;
      pad_need    <= '0;
      pad_sent    <= '0;
      pad_taken   <= '0;
      signed_node <= '0;
      job_sent    <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        issued[e] <= '0;
        done[e]   <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [1:0] issued_next;
        logic [1:0] done_next;

        issued_next = issued[e];
        done_next   = done[e];

        if (beat_accept && (half_entry == 3'(e))) begin
          issued_next[half_select] = 1'b1;
        end
        if (done_valid && (done_label[3:1] == 3'(e))) begin
          done_next[done_label[0]] = 1'b1;
        end
        if (!south_up) begin
          issued_next = done_next;
        end

        if (alloc_valid && (free_index == 3'(e))) begin
          valid[e]       <= 1'b1;
          pad_need[e]    <= 1'b0;
          pad_sent[e]    <= 1'b0;
          pad_taken[e]   <= 1'b0;
          signed_node[e] <= 1'b0;
          job_sent[e]    <= 1'b0;
          issued[e]      <= '0;
          done[e]        <= '0;
        end else begin
          if ((&done_next) && !hold[e]) begin
            valid[e] <= 1'b0;
          end
          if (counter_valid && (counter_index == 3'(e))) begin
            pad_need[e] <= 1'b1;
          end else if (pad_valid && pad_ready && (pad_index == 3'(e))) begin
            pad_need[e] <= 1'b0;
          end else if (!aes_ok && pad_sent[e] && !pad_taken[e]) begin
            pad_need[e] <= 1'b1;
          end
          if (pad_valid && pad_ready && (pad_index == 3'(e))) begin
            pad_sent[e] <= 1'b1;
          end else if (!aes_ok && !pad_taken[e]) begin
            pad_sent[e] <= 1'b0;
          end
          if (taken_valid && (taken_tag == 8'(BUFFER_TAG0 + e))) begin
            pad_taken[e] <= 1'b1;
          end
          if (result_valid && (result_tag == 8'(BUFFER_TAG0 + e))) begin
            signed_node[e] <= 1'b1;
          end
          if (sign_take && (sign_index == 3'(e))) begin
            job_sent[e] <= 1'b1;
          end
          issued[e] <= issued_next;
          done[e]   <= done_next;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry contents
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic node_clk;
    logic counter_clk;
    logic mac_clk;

    mie_clock_gate node_gate (
      .clk         (clk),
      .enable      (alloc_valid && (free_index == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    mie_clock_gate counter_gate (
      .clk         (clk),
      .enable      (counter_valid && (counter_index == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    mie_clock_gate mac_gate (
      .clk         (clk),
      .enable      (result_valid && (result_tag == 8'(BUFFER_TAG0 + e))),
      .test_enable (scan_en),
      .gated_clk   (mac_clk)
    );

    logic [33:0]  address_q;
    logic [447:0] counters_q;
    logic [55:0]  counter_q;
    logic [63:0]  mac_q;

    always_ff @(posedge node_clk) begin
      address_q  <= alloc_addr;
      counters_q <= {alloc_data[479:256], alloc_data[223:0]};
    end

    always_ff @(posedge counter_clk) begin
      counter_q <= counter_value;
    end

    always_ff @(posedge mac_clk) begin
      mac_q <= result_mac;
    end

    assign address[e]  = address_q;
    assign counters[e] = counters_q;
    assign counter[e]  = counter_q;
    assign mac[e]      = mac_q;
  end

endmodule
