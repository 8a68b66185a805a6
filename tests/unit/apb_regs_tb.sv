// ============================================================================
// apb_regs_tb.sv
// Unit testbench of the APB registers
// ============================================================================

module apb_regs_tb;

  logic        apb_clk;
  logic        apb_rst;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_clk;
  logic        core_rst;
  logic        cfg_request;
  logic        cfg_take;
  logic [63:0] cfg_key;
  logic [3:0]  cfg_window_base;
  logic [5:0]  cfg_tree_base;
  logic        core_running;
  logic        fail_event;
  logic [33:0] fail_node_addr;

  mie_apb_regs dut (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .cfg_request     (cfg_request),
    .cfg_take        (cfg_take),
    .cfg_key         (cfg_key),
    .cfg_window_base (cfg_window_base),
    .cfg_tree_base   (cfg_tree_base),
    .core_running    (core_running),
    .fail_event      (fail_event),
    .fail_node_addr  (fail_node_addr)
  );

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] FAIL_COUNT   = 12'h00C;
  localparam logic [11:0] KEY_LO       = 12'h010;
  localparam logic [11:0] KEY_HI       = 12'h014;
  localparam logic [11:0] WINDOW_BASE  = 12'h018;
  localparam logic [11:0] TREE_BASE    = 12'h01C;
  localparam logic [11:0] FAIL_ADDR_LO = 12'h020;
  localparam logic [11:0] FAIL_ADDR_HI = 12'h024;

  int errors;

  // 100 MHz APB and 850 MHz core, in picoseconds
  initial begin
    apb_clk = 1'b0;
    forever #5000 apb_clk = ~apb_clk;
  end

  initial begin
    core_clk = 1'b0;
    #1300;
    forever #588 core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Core side monitor
  // --------------------------------------------------------------------------

  int          takes;
  logic [63:0] taken_key;
  logic [3:0]  taken_window_base;
  logic [5:0]  taken_tree_base;

  int fails_since_reset;

  always @(posedge core_clk) begin
    if (core_rst) begin
      fails_since_reset = 0;
    end else if (fail_event) begin
      fails_since_reset++;
    end
  end

  always @(posedge core_clk) begin
    if (cfg_take && !core_rst) begin
      takes++;
      taken_key         = cfg_key;
      taken_window_base = cfg_window_base;
      taken_tree_base   = cfg_tree_base;
      if (!cfg_request) begin
        $display("ERROR: cfg_take without cfg_request");
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB driver
  // --------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waits < 4) begin
      waits++;
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (!apb_pready) begin
      $display("ERROR: pready low");
      errors++;
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (value !== expected || error !== expected_error) begin
      $display("ERROR: read %h gave %h error %0d, expected %h error %0d",
               address, value, error, expected, expected_error);
      errors++;
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic expected_error);
    logic [31:0] value;
    logic        error;
    apb_access(1'b1, address, data, value, error);
    if (error !== expected_error) begin
      $display("ERROR: write %h gave error %0d, expected %0d", address, error, expected_error);
      errors++;
    end
  endtask

  task automatic configure(input logic [63:0] key, input logic [3:0] window_base, input logic [5:0] tree_base);
    check_write(KEY_LO, key[31:0], 1'b0);
    check_write(KEY_HI, key[63:32], 1'b0);
    check_write(WINDOW_BASE, {28'd0, window_base}, 1'b0);
    check_write(TREE_BASE, {26'd0, tree_base}, 1'b0);
    check_write(CTRL, 32'd1, 1'b0);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst     = 1'b1;
    cfg_request  = 1'b0;
    core_running = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst    = 1'b0;
    cfg_request = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge apb_clk);
    apb_rst = 1'b1;
    repeat (2) @(negedge apb_clk);
    apb_rst = 1'b0;
  endtask

  // Core start-up: request, wait for the copy, then run
  task automatic start_core(input logic [63:0] key, input logic [3:0] window_base, input logic [5:0] tree_base);
    int previous;
    int timeout;
    previous = takes;
    @(negedge core_clk);
    cfg_request = 1'b1;
    timeout = 0;
    while (takes == previous && timeout < 2000) begin
      @(negedge core_clk);
      timeout++;
    end
    if (takes != previous + 1 || taken_key !== key || taken_window_base !== window_base
        || taken_tree_base !== tree_base) begin
      $display("ERROR: take %0d, key %h window %h tree %h", takes - previous, taken_key,
               taken_window_base, taken_tree_base);
      errors++;
    end
    cfg_request  = 1'b0;
    core_running = 1'b1;
    repeat (200) @(negedge core_clk);
    if (takes != previous + 1) begin
      $display("ERROR: %0d takes in one start-up", takes - previous);
      errors++;
    end
  endtask

  task automatic send_fails(input int count, input logic [33:0] first_address, output logic [33:0] last_address);
    for (int n = 0; n < count; n++) begin
      @(negedge core_clk);
      fail_event     = 1'b1;
      fail_node_addr = first_address + 34'(n);
      last_address   = fail_node_addr;
      @(negedge core_clk);
      fail_event = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge core_clk);
    end
    repeat (100) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [63:0]  key;
    logic [33:0]  last_address;
    logic [31:0]  read_value;
    logic         read_error;
    logic [108:0] outputs;
    int           previous;

    errors         = 0;
    takes          = 0;
    apb_rst        = 1'b1;
    core_rst       = 1'b1;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    cfg_request    = 1'b0;
    core_running   = 1'b0;
    fail_event     = 1'b0;
    fail_node_addr = '0;
    repeat (3) @(negedge apb_clk);
    apb_rst     = 1'b0;
    core_rst    = 1'b0;
    cfg_request = 1'b1;
    outputs = {apb_prdata, apb_pready, apb_pslverr, cfg_take, cfg_key, cfg_window_base, cfg_tree_base};
    if ($isunknown(outputs)) begin
      $display("ERROR: output unknown after reset: %h", outputs);
      errors++;
    end

    // Register map after reset, first access right after the reset
    check_read(ID, 32'h4D49_4501, 1'b0);
    check_read(CTRL, 32'd0, 1'b0);
    check_read(STATUS, 32'd0, 1'b0);
    check_read(FAIL_COUNT, 32'd0, 1'b0);
    check_read(KEY_LO, 32'd0, 1'b0);
    check_read(KEY_HI, 32'd0, 1'b0);
    check_read(WINDOW_BASE, 32'd0, 1'b0);
    check_read(TREE_BASE, 32'd0, 1'b0);
    check_read(FAIL_ADDR_LO, 32'd0, 1'b0);
    check_read(FAIL_ADDR_HI, 32'd0, 1'b0);

    // Unmapped and read-only
    check_read(12'h028, 32'd0, 1'b1);
    check_read(12'h011, 32'd0, 1'b1);
    check_read(12'hFFC, 32'd0, 1'b1);
    check_write(12'h028, 32'hFFFF_FFFF, 1'b1);
    check_write(12'h01A, 32'hFFFF_FFFF, 1'b1);
    check_write(ID, 32'hFFFF_FFFF, 1'b1);
    check_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    check_write(FAIL_COUNT, 32'hFFFF_FFFF, 1'b1);
    check_write(FAIL_ADDR_LO, 32'hFFFF_FFFF, 1'b1);
    check_write(FAIL_ADDR_HI, 32'hFFFF_FFFF, 1'b1);
    check_read(ID, 32'h4D49_4501, 1'b0);
    check_read(STATUS, 32'd0, 1'b0);
    check_read(FAIL_ADDR_LO, 32'd0, 1'b0);
    check_read(WINDOW_BASE, 32'd0, 1'b0);

    // Keys are write-only, bases read back
    key = {$urandom, $urandom};
    check_write(KEY_LO, key[31:0], 1'b0);
    check_read(STATUS, 32'd0, 1'b0);
    check_write(KEY_HI, key[63:32], 1'b0);
    check_read(STATUS, 32'd1, 1'b0);
    check_read(KEY_LO, 32'd0, 1'b0);
    check_read(KEY_HI, 32'd0, 1'b0);
    check_write(WINDOW_BASE, 32'hFFFF_FFFA, 1'b0);
    check_write(TREE_BASE, 32'hFFFF_FFEB, 1'b0);
    check_read(WINDOW_BASE, 32'h0000_000A, 1'b0);
    check_read(TREE_BASE, 32'h0000_002B, 1'b0);

    // No copy previous START
    @(negedge core_clk);
    cfg_request = 1'b1;
    repeat (100) @(negedge core_clk);
    if (takes != 0) begin
      $display("ERROR: copy without START");
      errors++;
    end
    check_read(STATUS, 32'd1, 1'b0);
    check_write(CTRL, 32'd1, 1'b0);
    repeat (100) @(negedge core_clk);
    if (takes != 1 || taken_key !== key || taken_window_base !== 4'hA || taken_tree_base !== 6'h2B) begin
      $display("ERROR: first copy: takes %0d key %h", takes, taken_key);
      errors++;
    end
    check_read(STATUS, 32'h3, 1'b0);
    check_read(CTRL, 32'd1, 1'b0);

    // Locked: writes refused and nothing changes
    check_write(KEY_LO, 32'd0, 1'b1);
    check_write(KEY_HI, 32'd0, 1'b1);
    check_write(WINDOW_BASE, 32'd0, 1'b1);
    check_write(TREE_BASE, 32'd0, 1'b1);
    check_write(CTRL, 32'd0, 1'b1);
    check_read(CTRL, 32'd1, 1'b0);
    check_read(WINDOW_BASE, 32'h0000_000A, 1'b0);
    if (cfg_key !== key) begin
      $display("ERROR: locked key changed");
      errors++;
    end
    @(negedge core_clk);
    cfg_request  = 1'b0;
    core_running = 1'b1;
    repeat (40) @(negedge core_clk);
    check_read(STATUS, 32'h7, 1'b0);
    if (takes != 1) begin
      $display("ERROR: %0d takes", takes);
      errors++;
    end

    // Fail reports, bursts faster than the crossing
    send_fails(3, 34'h2_1234_5670, last_address);
    check_read(STATUS, 32'hF, 1'b0);
    check_read(FAIL_COUNT, 32'd3, 1'b0);
    check_read(FAIL_ADDR_LO, last_address[31:0], 1'b0);
    check_read(FAIL_ADDR_HI, {30'd0, last_address[33:32]}, 1'b0);
    send_fails(200, 34'h1_0000_0000, last_address);
    check_read(FAIL_COUNT, 32'd203, 1'b0);
    check_read(FAIL_ADDR_LO, last_address[31:0], 1'b0);
    check_read(FAIL_ADDR_HI, {30'd0, last_address[33:32]}, 1'b0);

    // APB reset alone: registers clear, the core keeps running and writes stay refused
    apb_reset();
    check_read(STATUS, 32'h6, 1'b0);
    check_read(CTRL, 32'd0, 1'b0);
    check_read(FAIL_COUNT, 32'd0, 1'b0);
    check_read(FAIL_ADDR_LO, 32'd0, 1'b0);
    check_read(WINDOW_BASE, 32'd0, 1'b0);
    check_write(KEY_LO, 32'd0, 1'b1);
    check_write(CTRL, 32'd1, 1'b1);
    if (takes != 1) begin
      $display("ERROR: take after APB reset");
      errors++;
    end

    // APB reset in the middle of fail reports: none counted twice, later ones exact
    fork
      send_fails(50, 34'h3_0000_0000, last_address);
      begin
        repeat (60) @(negedge core_clk);
        apb_reset();
      end
    join
    apb_access(1'b0, FAIL_COUNT, 32'd0, read_value, read_error);
    if (read_value > 32'd50 || read_error) begin
      $display("ERROR: %0d failures counted after an APB reset in a burst of 50", read_value);
      errors++;
    end
    send_fails(5, 34'h3_0000_1000, last_address);
    check_read(FAIL_COUNT, read_value + 32'd5, 1'b0);
    check_read(FAIL_ADDR_LO, last_address[31:0], 1'b0);

    // Core reset in the middle of fail reports
    fork
      send_fails(50, 34'h3_0000_2000, last_address);
      begin
        repeat (60) @(negedge core_clk);
        core_reset(64);
      end
    join
    check_read(FAIL_COUNT, 32'(fails_since_reset), 1'b0);
    check_read(FAIL_ADDR_LO, last_address[31:0], 1'b0);
    $display("core reset in a burst of 50 failures: %0d counted after it", fails_since_reset);
    core_reset(64);

    // Core reset alone at the minimum length: key and failure record clear.
    // The core asks for its configuration from the end of a reset, so the
    // key is written without START.
    core_reset(64);
    check_read(STATUS, 32'h0, 1'b0);
    key = {$urandom, $urandom};
    check_write(KEY_LO, key[31:0], 1'b0);
    check_write(KEY_HI, key[63:32], 1'b0);
    check_write(WINDOW_BASE, 32'h0000_0003, 1'b0);
    check_write(TREE_BASE, 32'h0000_0015, 1'b0);
    check_read(STATUS, 32'h1, 1'b0);
    send_fails(2, 34'h0_0000_0040, last_address);
    check_read(FAIL_COUNT, 32'd2, 1'b0);
    check_read(FAIL_ADDR_LO, last_address[31:0], 1'b0);
    core_reset(64);
    check_read(STATUS, 32'h0, 1'b0);
    check_read(CTRL, 32'd0, 1'b0);
    check_read(FAIL_COUNT, 32'd0, 1'b0);
    check_read(FAIL_ADDR_LO, 32'd0, 1'b0);
    check_read(FAIL_ADDR_HI, 32'd0, 1'b0);
    check_write(CTRL, 32'd1, 1'b0);
    repeat (100) @(negedge core_clk);
    if (takes != 1) begin
      $display("ERROR: a key was copied again after a core reset");
      errors++;
    end
    check_write(CTRL, 32'd0, 1'b0);
    key = {$urandom, $urandom};
    configure(key, 4'h5, 6'h0F);
    repeat (100) @(negedge core_clk);
    if (takes != 2 || taken_key !== key || taken_window_base !== 4'h5 || taken_tree_base !== 6'h0F) begin
      $display("ERROR: copy after core reset: takes %0d key %h", takes, taken_key);
      errors++;
    end
    @(negedge core_clk);
    cfg_request  = 1'b0;
    core_running = 1'b1;

    // Core reset in each phase of the handshake
    for (int delay = 0; delay < 40; delay += 3) begin
      core_reset(64);
      key = {$urandom, $urandom};
      configure(key, 4'(delay), 6'(delay));
      previous = takes;
      fork
        begin
          @(negedge core_clk);
          cfg_request = 1'b1;
        end
        begin
          repeat (delay) @(negedge core_clk);
          core_reset(64);
        end
      join
      repeat (100) @(negedge core_clk);
      if (takes > previous + 1 || (takes == previous + 1 && taken_key !== key)) begin
        $display("ERROR: reset %0d cycles into the handshake: %0d takes", delay, takes - previous);
        errors++;
      end
      check_read(STATUS, 32'h0, 1'b0);
      start_core_after_reset(delay);
    end

    // Both resets together
    fork
      core_reset(64);
      apb_reset();
    join
    check_read(STATUS, 32'h0, 1'b0);
    key = {$urandom, $urandom};
    configure(key, 4'h9, 6'h09);
    start_core(key, 4'h9, 6'h09);
    check_read(STATUS, 32'h7, 1'b0);

    // APB reset between the copy and RUNNING: the core's level keeps LOCKED
    core_reset(64);
    key = {$urandom, $urandom};
    configure(key, 4'h6, 6'h16);
    previous = takes;
    while (takes == previous) begin
      @(negedge core_clk);
    end
    cfg_request = 1'b0;
    apb_reset();
    check_read(STATUS, 32'h2, 1'b0);
    check_write(WINDOW_BASE, 32'h0000_0001, 1'b1);
    check_write(TREE_BASE, 32'h0000_0002, 1'b1);
    check_write(KEY_LO, 32'd0, 1'b1);
    check_write(KEY_HI, 32'd0, 1'b1);
    check_write(CTRL, 32'd1, 1'b1);
    check_read(STATUS, 32'h2, 1'b0);
    check_read(WINDOW_BASE, 32'd0, 1'b0);
    core_running = 1'b1;
    repeat (40) @(negedge core_clk);
    check_read(STATUS, 32'h6, 1'b0);
    if (takes != previous + 1 || taken_window_base !== 4'h6 || taken_tree_base !== 6'h16) begin
      $display("ERROR: copy around an APB reset in start-up: takes %0d", takes - previous);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS apb_regs: %0d configuration copies", takes);
    end else begin
      $display("FAIL apb_regs: %0d errors", errors);
    end
    $finish;
  end

  task automatic start_core_after_reset(input int seed);
    logic [63:0] key;
    key = {$urandom, $urandom};
    configure(key, 4'(seed + 1), 6'(seed + 2));
    start_core(key, 4'(seed + 1), 6'(seed + 2));
    check_read(STATUS, 32'h7, 1'b0);
    core_reset(64);
  endtask

endmodule
