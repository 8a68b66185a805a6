// ============================================================================
// mie_hash_lane.sv
// GF(2^64) multiply-accumulate lane
// ============================================================================

module mie_hash_lane (
  input  logic        clk,
  input  logic        next_keep,
  input  logic [63:0] next_block,
  input  logic [63:0] power,
  output logic [63:0] sum
);

  // --------------------------------------------------------------------------
  // Reduction table
  // --------------------------------------------------------------------------

  // Bit k of x^n mod (x^64 + x^4 + x^3 + x + 1). Above x^63 the taps 0, 1,
  // 3 and 4 fold once, and from x^124 on a second time, so the reduction is
  // one XOR layer.
  function automatic logic reduction_bit(int n, int k);
    logic value;
    int   exponent;
    value = 1'b0;
    if (n < 64) begin
      value = (n == k);
    end else begin
      for (int tap = 0; tap < 5; tap++) begin
        if (tap != 2) begin
          exponent = n - 64 + tap;
          if (exponent < 64) begin
            value = value ^ (exponent == k);
          end else begin
            for (int fold = 0; fold < 5; fold++) begin
              if (fold != 2) begin
                value = value ^ (exponent - 64 + fold == k);
              end
            end
          end
        end
      end
    end
    return value;
  endfunction

  function automatic int pair_count(int n);
    return (n < 64) ? n + 1 : 127 - n;
  endfunction

  function automatic int fold_count(int k);
    int count;
    count = 0;
    for (int n = 0; n < 127; n++) begin
      if (reduction_bit(n, k)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int fold_source(int k, int position);
    int count;
    int source;
    count = 0;
    source = 0;
    for (int n = 0; n < 127; n++) begin
      if (reduction_bit(n, k)) begin
        if (count == position) begin
          source = n;
        end
        count++;
      end
    end
    return source;
  endfunction

  logic [63:0] operand_q;
  logic [63:0] reduced;

  // --------------------------------------------------------------------------
  // Carry-less product
  // --------------------------------------------------------------------------

  // Each product bit is one balanced XOR over its AND terms.
  logic [126:0] product;

  for (genvar n = 0; n < 127; n++) begin : product_bit
    localparam int COUNT = pair_count(n);
    localparam int LOW   = (n < 64) ? 0 : n - 63;

    logic [COUNT-1:0] terms;

    for (genvar t = 0; t < COUNT; t++) begin : term
      assign terms[t] = operand_q[LOW + t] & power[n - LOW - t];
    end

    assign product[n] = ^terms;
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 64; k++) begin : reduced_bit
    localparam int COUNT = fold_count(k);

    logic [COUNT-1:0] sources;

    for (genvar t = 0; t < COUNT; t++) begin : source
      localparam int SOURCE = fold_source(k, t);

      assign sources[t] = product[SOURCE];
    end

    assign reduced[k] = ^sources;
  end

  // --------------------------------------------------------------------------
  // Operand and sum registers
  // --------------------------------------------------------------------------

  // The next operand is formed at the end of the loop, where the step
  // controls have long settled, so the loop starts straight from a flop.
  always_ff @(posedge clk) begin
    operand_q <= (reduced & {64{next_keep}}) ^ next_block;
    sum       <= reduced;
  end

endmodule
