// ============================================================================
// mie_ref_model.sv
// Reference model of the engine's responses
// ============================================================================

package mie_ref_model_pkg;

  import mie_tb_pkg::*;

  class mie_ref_model;

    bit [55:0] counters [bit [29:0]];
    bit        leaves [bit [26:0]];
    bit        level5_touched [bit [14:0]];

    // ========================================================================
    // State
    // ========================================================================

    function void clear();
      counters.delete();
      leaves.delete();
      level5_touched.delete();
    endfunction

    function bit [55:0] counter_of(bit [29:0] line);
      if (counters.exists(line)) begin
        return counters[line];
      end
      return '0;
    endfunction

    function void set_counter(bit [29:0] line, bit [55:0] value);
      counters[line] = value;
      leaves[line[29:3]] = 1'b1;
    endfunction

    function bit leaf_written(bit [26:0] leaf);
      return leaves.exists(leaf);
    endfunction

    function bit in_window(bit [39:0] address);
      return address[39:36] == window_base;
    endfunction

    // A read that the level-1, level-2 or summary flags answer: no write has
    // been accepted anywhere under its level-5 node.
    function bit summary_elided(bit [39:0] address, bit write);
      return !write && in_window(address) && !level5_touched.exists(address[35:21]);
    endfunction

    function bit path_failing(bit [29:0] line);
      for (int level = 1; level <= LEAF_LEVEL; level++) begin
        if (failing.exists(path_address(line, level))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // ========================================================================
    // Prediction, in acceptance order
    // ========================================================================

    function void predict(bit [39:0] address, bit write,
                          output bit [2:0] status, output bit [55:0] counter);
      bit [29:0] line;
      bit [55:0] value;
      line = address[35:6];
      status = STATUS_VERIFIED;
      counter = '0;

      if (!in_window(address)) begin
        status = STATUS_OUT_OF_WINDOW;
        return;
      end

      if (write) begin
        level5_touched[line[29:15]] = 1'b1;
      end

      if (path_failing(line)) begin
        status = STATUS_INTEGRITY_FAIL;
        return;
      end

      value = counter_of(line);
      if (!write) begin
        if (leaf_written(line[29:3])) begin
          counter = value;
        end else begin
          status = STATUS_ELIDED;
        end
        return;
      end

      leaves[line[29:3]] = 1'b1;
      if (value == COUNTER_MAX) begin
        status = STATUS_SATURATED;
        counter = value;
        return;
      end
      counter = value + 56'd1;
      counters[line] = counter;
    endfunction

  endclass

endpackage
