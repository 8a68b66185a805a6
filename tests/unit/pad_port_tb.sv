// ============================================================================
// pad_port_tb.sv
// Unit testbench of the east pad port
// ============================================================================

module pad_port_tb;

  localparam int CLUSTER_SLOTS = 36;

  logic         clk;
  logic         rst;
  logic         running;
  logic         aes_link_up;
  logic         aes_peer_up;
  logic         link_ok;
  logic         req_valid;
  logic         req_ready;
  logic [7:0]   req_tag;
  logic [127:0] req_data;
  logic         take_valid;
  logic [7:0]   take_tag;
  logic         take_hit;
  logic [63:0]  take_pad;
  logic         drop_valid;
  logic [7:0]   drop_tag;
  logic [31:0]  tag_busy;
  logic         aes_req_valid;
  logic [127:0] aes_req_data;
  logic [7:0]   aes_req_tag;
  logic         aes_req_credit;
  logic         aes_rsp_valid;
  logic [127:0] aes_rsp_pad;
  logic [7:0]   aes_rsp_tag;
  logic         aes_rsp_credit;
  logic         protocol_error;

  mie_pad_port dut (
    .clk            (clk),
    .rst            (rst),
    .running        (running),
    .aes_link_up    (aes_link_up),
    .aes_peer_up    (aes_peer_up),
    .link_ok        (link_ok),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_tag        (req_tag),
    .req_data       (req_data),
    .take_valid     (take_valid),
    .take_tag       (take_tag),
    .take_hit       (take_hit),
    .take_pad       (take_pad),
    .drop_valid     (drop_valid),
    .drop_tag       (drop_tag),
    .tag_busy       (tag_busy),
    .aes_req_valid  (aes_req_valid),
    .aes_req_data   (aes_req_data),
    .aes_req_tag    (aes_req_tag),
    .aes_req_credit (aes_req_credit),
    .aes_rsp_valid  (aes_rsp_valid),
    .aes_rsp_pad    (aes_rsp_pad),
    .aes_rsp_tag    (aes_rsp_tag),
    .aes_rsp_credit (aes_rsp_credit),
    .protocol_error (protocol_error)
  );

  function automatic logic [127:0] cipher(logic [127:0] data);
    return {data[63:0] ^ 64'h0123_4567_89AB_CDEF, data[127:64] ^ {data[31:0], data[63:32]}};
  endfunction

  function automatic logic [63:0] pad_of(logic [127:0] data);
    logic [127:0] block;
    block = cipher(data);
    return block[63:0];
  endfunction

  int cycle;
  int errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // AES cluster model
  // --------------------------------------------------------------------------

  logic         both_up;
  int           cluster_free;
  int           cluster_granted;
  int           cluster_credits;
  int           grant_pulses;
  logic [7:0]   work_tag   [$];
  logic [127:0] work_data  [$];
  int           work_ready [$];
  bit           cluster_grants;
  bit           inject_bad_tag;
  bit           inject_no_credit;
  int           lost_requests;

  assign both_up = aes_link_up & aes_peer_up;

  always @(posedge clk) begin
    aes_req_credit <= 1'b0;
    aes_rsp_valid  <= 1'b0;
    if (!both_up) begin
      cluster_free    <= CLUSTER_SLOTS;
      cluster_granted <= 0;
      cluster_credits <= 0;
      work_tag.delete();
      work_data.delete();
      work_ready.delete();
    end else begin
      int free;
      int granted;
      int credits;
      free    = cluster_free;
      granted = cluster_granted;
      credits = cluster_credits;

      if (aes_req_valid) begin
        if (granted == 0) begin
          $display("ERROR cycle %0d: request without a credit", cycle);
          errors++;
        end
        granted--;
        work_tag.push_back(aes_req_tag);
        work_data.push_back(aes_req_data);
        work_ready.push_back(cycle + int'($urandom_range(3, 30)));
      end

      if (aes_rsp_credit) begin
        credits++;
        grant_pulses <= grant_pulses + 1;
        if (credits > 16) begin
          $display("ERROR cycle %0d: %0d response credits outstanding", cycle, credits);
          errors++;
        end
      end

      if (free > 0 && cluster_grants && $urandom_range(0, 3) != 0) begin
        aes_req_credit <= 1'b1;
        free--;
        granted++;
      end

      if (inject_bad_tag && credits > 0) begin
        aes_rsp_valid  <= 1'b1;
        aes_rsp_tag    <= 8'd31;
        aes_rsp_pad    <= '1;
        credits--;
        inject_bad_tag <= 1'b0;
      end else if (inject_no_credit && credits == 0) begin
        aes_rsp_valid    <= 1'b1;
        aes_rsp_tag      <= 8'd30;
        aes_rsp_pad      <= '1;
        inject_no_credit <= 1'b0;
      end else if (work_tag.size() > 0 && credits > 0 && work_ready[0] <= cycle) begin
        aes_rsp_valid <= 1'b1;
        aes_rsp_tag   <= work_tag.pop_front();
        aes_rsp_pad   <= cipher(work_data.pop_front());
        void'(work_ready.pop_front());
        credits--;
        free++;
      end

      cluster_free    <= free;
      cluster_granted <= granted;
      cluster_credits <= credits;
    end
  end

  // --------------------------------------------------------------------------
  // Core side model
  // --------------------------------------------------------------------------

  // Tag state: 0 free, 1 requested, 2 dropped before its pad arrived
  int           tag_state [32];
  int           held_drops;
  int           full_cycles;
  int           take_odds;
  int           arrival_drops;
  logic [63:0]  tag_pad   [32];
  bit           core_active;
  int           takes;
  int           drops;
  int           requests;

  // The check compares the state before this edge's events with the busy
  // bits that those same events found.
  always @(posedge clk) begin
    if (!rst && link_ok) begin
      for (int t = 0; t < 32; t++) begin
        if (tag_state[t] == 2 && !tag_busy[t]) begin
          tag_state[t] = 0;
        end
        if (tag_state[t] == 0 && tag_busy[t]) begin
          $display("ERROR cycle %0d: tag %0d busy but free", cycle, t);
          errors++;
        end
        if (tag_state[t] == 1 && !tag_busy[t]) begin
          $display("ERROR cycle %0d: tag %0d requested but not busy", cycle, t);
          errors++;
        end
      end
      if (req_valid && req_ready) begin
        tag_state[req_tag] = 1;
        tag_pad[req_tag]   = pad_of(req_data);
        requests++;
      end
      if (take_valid && take_hit) begin
        if (tag_state[take_tag] != 1) begin
          $display("ERROR cycle %0d: take hit on tag %0d in state %0d", cycle, take_tag, tag_state[take_tag]);
          errors++;
        end else if (take_pad !== tag_pad[take_tag]) begin
          $display("ERROR cycle %0d: tag %0d pad %h, expected %h", cycle, take_tag, take_pad, tag_pad[take_tag]);
          errors++;
        end
        tag_state[take_tag] = 0;
        takes++;
      end
      if (drop_valid) begin
        tag_state[drop_tag] = 2;
        drops++;
      end
    end else begin
      for (int t = 0; t < 32; t++) begin
        tag_state[t] = 0;
      end
    end
    if (link_ok && dut.response_store && ((dut.free_entry_q & ~dut.entry_valid_q) == '0)) begin
      $display("ERROR cycle %0d: pad stored without a free entry", cycle);
      errors++;
    end
    if (dut.entry_valid_q == '1) begin
      full_cycles++;
    end
    if (link_ok && dut.drop_free) begin
      held_drops++;
    end
    if (link_ok && dut.response_discard) begin
      arrival_drops++;
    end
  end

  // Drive on the falling edge from the state seen there
  always @(negedge clk) begin
    if (core_active) begin
      req_valid  <= 1'b0;
      take_valid <= 1'b0;
      drop_valid <= 1'b0;
    end
    if (core_active && link_ok) begin
      int t;
      t = int'($urandom_range(0, 31));
      if (tag_state[t] == 0 && !tag_busy[t] && $urandom_range(0, 1) == 1) begin
        req_valid <= 1'b1;
        req_tag   <= 8'(t);
        req_data  <= {$urandom, $urandom, $urandom, $urandom};
      end
      t = int'($urandom_range(0, 31));
      if (tag_state[t] == 1 && $urandom_range(1, take_odds) == 1) begin
        if ($urandom_range(0, 9) == 0) begin
          drop_valid <= 1'b1;
          drop_tag   <= 8'(t);
        end else begin
          take_valid <= 1'b1;
          take_tag   <= 8'(t);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic expect_quiet(string label);
    if (tag_busy !== 32'd0 || aes_req_valid || aes_rsp_credit || req_ready) begin
      $display("ERROR %s: busy %h req_valid %0d rsp_credit %0d req_ready %0d",
               label, tag_busy, aes_req_valid, aes_rsp_credit, req_ready);
      errors++;
    end
  endtask

  logic [38:0] control;

  initial begin
    errors           = 0;
    full_cycles      = 0;
    take_odds        = 1;
    held_drops      = 0;
    arrival_drops       = 0;
    cycle            = 0;
    requests         = 0;
    takes            = 0;
    drops            = 0;
    grant_pulses     = 0;
    rst              = 1'b1;
    running          = 1'b0;
    aes_peer_up      = 1'b0;
    core_active      = 1'b0;
    cluster_grants   = 1'b1;
    inject_bad_tag   = 1'b0;
    inject_no_credit = 1'b0;
    req_valid        = 1'b0;
    take_valid       = 1'b0;
    drop_valid       = 1'b0;
    req_tag          = '0;
    req_data         = '0;
    take_tag         = '0;
    drop_tag         = '0;
    for (int t = 0; t < 32; t++) begin
      tag_state[t] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    control = {aes_link_up, link_ok, req_ready, take_hit, tag_busy, aes_req_valid, aes_rsp_credit, protocol_error};
    if ($isunknown(control)) begin
      $display("ERROR: control output unknown after reset: %b", control);
      errors++;
    end

    // Link stays down until running and the peer are both up
    aes_peer_up = 1'b1;
    repeat (5) @(negedge clk);
    if (aes_link_up || link_ok) begin
      $display("ERROR: link up before running");
      errors++;
    end
    running = 1'b1;
    repeat (100) @(negedge clk);
    if (grant_pulses != 16) begin
      $display("ERROR: %0d response credits after link-up, expected 16", grant_pulses);
      errors++;
    end
    if (dut.request_credits_q != 5'd31) begin
      $display("ERROR: %0d request credits, expected saturation at 31", dut.request_credits_q);
      errors++;
    end

    // Traffic
    core_active = 1'b1;
    repeat (2000) @(negedge clk);
    $display("traffic: %0d requests, %0d takes, %0d drops", requests, takes, drops);

    // Rare takes fill the buffer, then takes and arrivals meet at the limit
    take_odds = 12;
    repeat (1500) @(negedge clk);
    take_odds = 1;
    repeat (300) @(negedge clk);

    // Peer drops in mid-traffic
    aes_peer_up = 1'b0;
    repeat (3) @(negedge clk);
    expect_quiet("peer down");
    repeat (20) @(negedge clk);
    expect_quiet("peer down");
    aes_peer_up = 1'b1;
    repeat (2000) @(negedge clk);
    $display("after peer drop: %0d requests, %0d takes, %0d drops", requests, takes, drops);

    // Engine drops in mid-traffic
    running = 1'b0;
    repeat (4) @(negedge clk);
    expect_quiet("engine down");
    running = 1'b1;
    repeat (2000) @(negedge clk);

    // Short drops of either side, one to three cycles, in mid-traffic
    for (int n = 0; n < 60; n++) begin
      repeat ($urandom_range(20, 120)) @(negedge clk);
      if (n % 2 == 0) begin
        aes_peer_up = 1'b0;
      end else begin
        running = 1'b0;
      end
      repeat ($urandom_range(1, 3)) @(negedge clk);
      aes_peer_up = 1'b1;
      running     = 1'b1;
    end
    repeat (200) @(negedge clk);

    // Quiesce and check all credits came back
    core_active = 1'b0;
    @(negedge clk);
    req_valid  = 1'b0;
    take_valid = 1'b0;
    drop_valid = 1'b0;
    repeat (100) @(negedge clk);
    for (int t = 0; t < 32; t++) begin
      if (tag_state[t] == 1) begin
        @(negedge clk);
        take_valid = 1'b1;
        take_tag   = 8'(t);
        @(negedge clk);
        take_valid = 1'b0;
      end
    end
    repeat (5) @(negedge clk);
    if (dut.grant_count_q + dut.response_credits_q + 5'(dut.returned_q) != 5'd16 || dut.entry_valid_q != '0) begin
      $display("ERROR: credits not returned: grant %0d credits %0d entries %h",
               dut.grant_count_q, dut.response_credits_q, dut.entry_valid_q);
      errors++;
    end
    if (protocol_error) begin
      $display("ERROR: protocol error in normal traffic");
      errors++;
    end

    // Response for a tag that is not busy
    inject_bad_tag = 1'b1;
    repeat (5) @(negedge clk);
    if (!protocol_error || dut.entry_valid_q != '0) begin
      $display("ERROR: bad tag not flagged or stored");
      errors++;
    end

    // Response without a credit
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    cluster_grants = 1'b0;
    repeat (40) @(negedge clk);
    inject_no_credit = 1'b1;
    cluster_credits  = 0;
    force dut.response_credits_q = 5'd0;
    repeat (5) @(negedge clk);
    release dut.response_credits_q;
    if (!protocol_error || dut.entry_valid_q != '0) begin
      $display("ERROR: response without credit not flagged");
      errors++;
    end

    $display("drops of a held pad %0d, discarded on arrival %0d, cycles with a full buffer %0d",
             held_drops, arrival_drops, full_cycles);
    if (takes < 100 || held_drops < 10 || arrival_drops < 10 || full_cycles < 10) begin
      $display("ERROR: too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pad_port: %0d requests, %0d takes, %0d drops", requests, takes, drops);
    end else begin
      $display("FAIL pad_port: %0d errors", errors);
    end
    $finish;
  end

endmodule
