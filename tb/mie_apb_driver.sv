// ============================================================================
// mie_apb_driver.sv
// APB3 master for the register port
// ============================================================================

module mie_apb_driver (
  input  logic        apb_clk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import mie_tb_pkg::*;

  longint unsigned transfers = 0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // Signals change at the falling edge: the setup phase starts at the next
  // one and the transfer completes at the second rising edge after it.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error);
    int waits;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom();

    @(negedge apb_clk);
    apb_penable = 1'b1;

    // The access phase may wait only while the APB logic leaves its reset.
    waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waits < 4) begin
      waits++;
      @(posedge apb_clk);
    end
    if (apb_pready !== 1'b1) begin
      bench_error($sformatf("apb_pready low for %0d access cycles at %h", waits + 1, address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    transfers++;

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error);
    access(1'b0, address, '0, data, error);
  endtask

endmodule
