// ============================================================================
// wrappers_tb.sv
// Unit testbench of the SRAM, clock gate and synchroniser wrappers
// ============================================================================

module sram_check #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 256
) (
  input  logic clk,
  output int   errors,
  output bit   done
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic                    ce;
  logic                    we;
  logic [ADDRESS_BITS-1:0] addr;
  logic [WIDTH-1:0]        wdata;
  logic [WIDTH-1:0]        rdata;
  logic [WIDTH-1:0]        shadow [DEPTH];

  if (DEPTH == 64) begin : data_macro
    mie_sram_64x256 sram (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end else if (DEPTH == 128) begin : tag_macro
    mie_sram_128x64 sram (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end else begin : summary_macro
    mie_sram_256x64 sram (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic cycle(input logic enable, input logic write, input int row, input logic [WIDTH-1:0] data);
    @(negedge clk);
    ce    = enable;
    we    = write;
    addr  = ADDRESS_BITS'(row);
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_data(input logic [WIDTH-1:0] expected, input string label);
    if (rdata !== expected) begin
      $display("ERROR %0dx%0d %s: read %h, expected %h", DEPTH, WIDTH, label, rdata, expected);
      errors++;
    end
  endtask

  initial begin
    logic [WIDTH-1:0] word;
    errors = 0;
    done   = 1'b0;
    ce     = 1'b0;
    we     = 1'b0;
    addr   = '0;
    wdata  = '0;

    // Fill every row
    for (int row = 0; row < DEPTH; row++) begin
      shadow[row] = random_word();
      cycle(1'b1, 1'b1, row, shadow[row]);
    end

    // Read back in random order
    for (int n = 0; n < 4 * DEPTH; n++) begin
      int row;
      row = int'($urandom_range(0, DEPTH - 1));
      cycle(1'b1, 1'b0, row, random_word());
      expect_data(shadow[row], "read");
    end

    // Plain write, not OR: all ones then all zeros
    cycle(1'b1, 1'b1, 3, '1);
    cycle(1'b1, 1'b1, 3, '0);
    cycle(1'b1, 1'b0, 3, '1);
    expect_data('0, "overwrite");
    shadow[3] = '0;

    // Read before write on the same edge
    for (int n = 0; n < DEPTH; n++) begin
      int row;
      row  = int'($urandom_range(0, DEPTH - 1));
      word = random_word();
      cycle(1'b1, 1'b1, row, word);
      expect_data(shadow[row], "read before write");
      shadow[row] = word;
    end

    // Chip enable low keeps the output and writes nothing
    cycle(1'b1, 1'b0, 5, '0);
    word = rdata;
    cycle(1'b0, 1'b1, 5, ~shadow[5]);
    cycle(1'b0, 1'b0, 6, '0);
    expect_data(word, "hold");
    cycle(1'b1, 1'b0, 5, '0);
    expect_data(shadow[5], "write without enable");

    done = 1'b1;
  end

endmodule

module wrappers_tb;

  logic clk;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // SRAM wrappers and models
  // --------------------------------------------------------------------------

  int data_errors;
  int tag_errors;
  int summary_errors;
  bit data_done;
  bit tag_done;
  bit summary_done;

  sram_check #(.DEPTH(64),  .WIDTH(256)) data_check    (.clk(clk), .errors(data_errors),    .done(data_done));
  sram_check #(.DEPTH(128), .WIDTH(64))  tag_check     (.clk(clk), .errors(tag_errors),     .done(tag_done));
  sram_check #(.DEPTH(256), .WIDTH(64))  summary_check (.clk(clk), .errors(summary_errors), .done(summary_done));

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gate_enable;
  logic test_enable;
  logic gated_clk;
  int   gated_edges;

  mie_clock_gate clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // An enable change while the clock is high must not reach the gated clock
  always @(posedge gated_clk) begin
    if (!clk) begin
      $display("ERROR: gated clock rose while clock low");
      errors++;
    end
  end

  always @(negedge clk) begin
    #1;
    if (gated_clk) begin
      $display("ERROR: gated clock high while clock low");
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronisers
  // --------------------------------------------------------------------------

  logic       sync_rst;
  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic       raw_rst_n;
  logic       domain_rst;

  mie_sync #(
    .WIDTH (4)
  ) sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  mie_reset_sync reset_sync (
    .clk      (clk),
    .rst_n_in (raw_rst_n),
    .rst_out  (domain_rst)
  );

  initial begin
    errors      = 0;
    gated_edges = 0;
    gate_enable = 1'b0;
    test_enable = 1'b0;
    sync_rst    = 1'b1;
    sync_d      = 4'h0;
    raw_rst_n   = 1'b0;

    // Gate closed, open, test enable, then an enable pulse that covers the
    // high phase only and so passes no edge
    repeat (5) @(negedge clk);
    if (gated_edges != 0) begin
      $display("ERROR: %0d edges through a closed gate", gated_edges);
      errors++;
    end
    gate_enable = 1'b1;
    repeat (5) @(negedge clk);
    gate_enable = 1'b0;
    test_enable = 1'b1;
    repeat (5) @(negedge clk);
    test_enable = 1'b0;
    repeat (5) @(posedge clk);
    #2 gate_enable = 1'b1;
    @(negedge clk);
    #2 gate_enable = 1'b0;
    @(negedge clk);
    if (gated_edges != 10) begin
      $display("ERROR: %0d gated edges, expected 10", gated_edges);
      errors++;
    end

    // Two edges of latency through a synchroniser
    @(negedge clk);
    sync_rst = 1'b0;
    sync_d   = 4'hA;
    @(negedge clk);
    if (sync_q !== 4'h0) begin
      $display("ERROR: synchroniser passed data after one edge");
      errors++;
    end
    @(negedge clk);
    if (sync_q !== 4'hA) begin
      $display("ERROR: synchroniser output %h after two edges", sync_q);
      errors++;
    end
    sync_rst = 1'b1;
    @(negedge clk);
    if (sync_q !== 4'h0) begin
      $display("ERROR: synchroniser not reset");
      errors++;
    end

    // Reset assertion and release both take two edges
    repeat (3) @(negedge clk);
    if (domain_rst !== 1'b1) begin
      $display("ERROR: reset not asserted");
      errors++;
    end
    raw_rst_n = 1'b1;
    @(negedge clk);
    if (domain_rst !== 1'b1) begin
      $display("ERROR: reset released after one edge");
      errors++;
    end
    @(negedge clk);
    if (domain_rst !== 1'b0) begin
      $display("ERROR: reset not released after two edges");
      errors++;
    end
    raw_rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (domain_rst !== 1'b1) begin
      $display("ERROR: reset not asserted after two edges");
      errors++;
    end

    wait (data_done && tag_done && summary_done);
    errors += data_errors + tag_errors + summary_errors;
    if (errors == 0) begin
      $display("PASS wrappers");
    end else begin
      $display("FAIL wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
