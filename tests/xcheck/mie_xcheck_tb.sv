// ============================================================================
// mie_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module mie_xcheck_tb;

  logic         core_clk          = 1'b0;
  logic         apb_clk           = 1'b0;
  logic         core_rst_n        = 1'b0;
  logic         apb_rst_n         = 1'b0;

  logic         fe_req_valid      = 1'b0;
  logic [39:0]  fe_req_addr       = '0;
  logic [7:0]   fe_req_id         = '0;
  logic         fe_req_write      = 1'b0;
  logic         fe_rsp_ready      = 1'b1;
  logic         dram_rd_req_ready = 1'b1;
  logic         dram_rd_valid     = 1'b0;
  logic [255:0] dram_rd_data      = '0;
  logic [7:0]   dram_rd_tag       = '0;
  logic         dram_rd_half      = 1'b0;
  logic         dram_wr_ready     = 1'b1;
  logic         dram_wr_done      = 1'b0;
  logic         dram_peer_up      = 1'b1;
  logic         aes_req_credit    = 1'b0;
  logic         aes_rsp_valid     = 1'b0;
  logic [127:0] aes_rsp_pad       = '0;
  logic [7:0]   aes_rsp_tag       = '0;
  logic         aes_peer_up       = 1'b1;
  logic         apb_psel          = 1'b0;
  logic         apb_penable       = 1'b0;
  logic         apb_pwrite        = 1'b0;
  logic [11:0]  apb_paddr         = '0;
  logic [31:0]  apb_pwdata        = '0;
  logic         scan_en           = 1'b0;
  logic [15:0]  scan_in           = '0;

  wire          fe_req_ready;
  wire          fe_rsp_valid;
  wire [7:0]    fe_rsp_id;
  wire [55:0]   fe_rsp_counter;
  wire [2:0]    fe_rsp_status;
  wire          fe_link_up;
  wire          dram_rd_req_valid;
  wire [33:0]   dram_rd_req_addr;
  wire [7:0]    dram_rd_req_tag;
  wire          dram_rd_ready;
  wire          dram_wr_valid;
  wire [34:0]   dram_wr_addr;
  wire [255:0]  dram_wr_data;
  wire          dram_link_up;
  wire          aes_req_valid;
  wire [127:0]  aes_req_data;
  wire [7:0]    aes_req_tag;
  wire          aes_rsp_credit;
  wire          aes_link_up;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [15:0]   scan_out;

  mie dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .fe_req_valid      (fe_req_valid),
    .fe_req_ready      (fe_req_ready),
    .fe_req_addr       (fe_req_addr),
    .fe_req_id         (fe_req_id),
    .fe_req_write      (fe_req_write),
    .fe_rsp_valid      (fe_rsp_valid),
    .fe_rsp_ready      (fe_rsp_ready),
    .fe_rsp_id         (fe_rsp_id),
    .fe_rsp_counter    (fe_rsp_counter),
    .fe_rsp_status     (fe_rsp_status),
    .fe_link_up        (fe_link_up),
    .dram_rd_req_valid (dram_rd_req_valid),
    .dram_rd_req_ready (dram_rd_req_ready),
    .dram_rd_req_addr  (dram_rd_req_addr),
    .dram_rd_req_tag   (dram_rd_req_tag),
    .dram_rd_valid     (dram_rd_valid),
    .dram_rd_ready     (dram_rd_ready),
    .dram_rd_data      (dram_rd_data),
    .dram_rd_tag       (dram_rd_tag),
    .dram_rd_half      (dram_rd_half),
    .dram_wr_valid     (dram_wr_valid),
    .dram_wr_ready     (dram_wr_ready),
    .dram_wr_addr      (dram_wr_addr),
    .dram_wr_data      (dram_wr_data),
    .dram_wr_done      (dram_wr_done),
    .dram_link_up      (dram_link_up),
    .dram_peer_up      (dram_peer_up),
    .aes_req_valid     (aes_req_valid),
    .aes_req_data      (aes_req_data),
    .aes_req_tag       (aes_req_tag),
    .aes_req_credit    (aes_req_credit),
    .aes_rsp_valid     (aes_rsp_valid),
    .aes_rsp_pad       (aes_rsp_pad),
    .aes_rsp_tag       (aes_rsp_tag),
    .aes_rsp_credit    (aes_rsp_credit),
    .aes_link_up       (aes_link_up),
    .aes_peer_up       (aes_peer_up),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.588 core_clk = !core_clk;

  initial begin
    #3.7;
    forever #5.0 apb_clk = !apb_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  bit              checking = 1'b0;
  int unsigned     failures = 0;
  longint unsigned edges    = 0;

  task automatic report(string name, logic value);
    if ($isunknown(value)) begin
      if (failures < 10) begin
        $display("XCHECK %s is %b at %0t", name, value, $realtime);
      end
      failures++;
    end
  endtask

  always @(posedge core_clk) begin
    edges++;
    if (checking) begin
      report("fe_req_ready", fe_req_ready);
      report("fe_rsp_valid", fe_rsp_valid);
      report("fe_link_up", fe_link_up);
      report("dram_rd_req_valid", dram_rd_req_valid);
      report("dram_rd_ready", dram_rd_ready);
      report("dram_wr_valid", dram_wr_valid);
      report("dram_link_up", dram_link_up);
      report("aes_req_valid", aes_req_valid);
      report("aes_rsp_credit", aes_rsp_credit);
      report("aes_link_up", aes_link_up);
      report("apb_pready", apb_pready);
      report("apb_pslverr", apb_pslverr);
      for (int i = 0; i < 16; i++) begin
        report($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // both resets, then every control output must be known
    repeat (6) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (80) @(posedge core_clk);
    checking = 1'b1;
    #0.3;
    core_rst_n = 1'b1;

    // configuration and start
    apb_write(12'h018, 32'h3);
    apb_write(12'h01C, 32'h2D);
    apb_write(12'h010, 32'h89AB_CDEF);
    apb_write(12'h014, 32'h0123_4567);
    apb_write(12'h004, 32'h1);
    fork
      begin
        wait (fe_link_up === 1'b1);
      end
      begin
        repeat (900) @(posedge core_clk);
      end
    join_any
    if (fe_link_up !== 1'b1) begin
      $display("XCHECK fe_link_up not high after start");
      failures++;
    end

    // one request that the flags answer
    @(negedge core_clk);
    fe_req_valid = 1'b1;
    fe_req_addr  = {4'h3, 36'h0_1234_5678};
    fe_req_id    = 8'h5A;
    @(posedge core_clk);
    for (int wait_edges = 0; wait_edges < 100 && fe_req_ready !== 1'b1; wait_edges++) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    fe_req_valid = 1'b0;
    repeat (200) @(posedge core_clk);

    if (failures != 0) begin
      $display("XCHECK FAIL %0d unknown control output samples", failures);
    end else begin
      $display("XCHECK PASS after %0d core_clk cycles", edges);
    end
    $finish;
  end

endmodule
