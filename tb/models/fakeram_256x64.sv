// ============================================================================
// fakeram_256x64.sv
// Behavioural model of the 256x64 summary macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory  [256];
  bit          written [256];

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
