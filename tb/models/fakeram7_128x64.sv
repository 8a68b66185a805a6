// ============================================================================
// fakeram7_128x64.sv
// Behavioural model of the 128x64 tag macro
// ============================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory  [128];
  bit          written [128];

  // Unwritten rows read as unknown
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (written[addr_in]) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
      if (we_in) begin
        memory[addr_in]  <= wd_in;
        written[addr_in] <= 1'b1;
      end
    end
  end

endmodule
