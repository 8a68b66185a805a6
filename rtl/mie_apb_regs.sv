// ============================================================================
// mie_apb_regs.sv
// APB registers and crossings to the core
// ============================================================================

module mie_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cfg_request,
  output logic        cfg_take,
  output logic [63:0] cfg_key,
  output logic [3:0]  cfg_window_base,
  output logic [5:0]  cfg_tree_base,
  input  logic        core_running,
  input  logic        fail_event,
  input  logic [33:0] fail_node_addr
);

  localparam logic [31:0] ID_VALUE = 32'h4D49_4501;

  // Acknowledge levels, driven from the APB domain
  logic config_ack_q;
  logic fail_ack_q;

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  logic        core_alive_q;
  logic        core_request_q;
  logic        core_holds_q;
  logic        core_running_q;
  logic        config_ack_core;
  logic        config_ack_seen_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_alive_q      <= 1'b0;
      core_request_q    <= 1'b0;
      core_holds_q      <= 1'b0;
      core_running_q    <= 1'b0;
      config_ack_seen_q <= 1'b0;
      cfg_take          <= 1'b0;
    end else begin
      core_alive_q      <= 1'b1;
      core_request_q    <= cfg_request;
      core_holds_q      <= ~cfg_request;
      core_running_q    <= core_running;
      config_ack_seen_q <= config_ack_core;
      cfg_take          <= config_ack_core & ~config_ack_seen_q & core_request_q;
    end
  end

  mie_sync #(
    .WIDTH (1)
  ) config_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (config_ack_q),
    .q   (config_ack_core)
  );

  // --------------------------------------------------------------------------
  // Fail report
  // --------------------------------------------------------------------------

  // Failures are counted here until a snapshot can leave, so none is lost
  // while an earlier snapshot is still crossing.
  logic [15:0] fail_unreported_q;
  logic [33:0] fail_latest_q;
  logic        fail_request_q;
  logic [15:0] fail_snapshot_count_q;
  logic [33:0] fail_snapshot_address_q;
  logic        fail_ack_core;
  logic        fail_send;
  logic [15:0] fail_remaining;

  assign fail_send      = ~fail_request_q & ~fail_ack_core & (fail_unreported_q != 16'd0);
  assign fail_remaining = fail_send ? 16'd0 : fail_unreported_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fail_unreported_q <= 16'd0;
      fail_request_q    <= 1'b0;
    end else begin
      if (fail_event && fail_remaining != 16'hFFFF) begin
        fail_unreported_q <= fail_remaining + 16'd1;
      end else begin
        fail_unreported_q <= fail_remaining;
      end

      if (fail_send) begin
        fail_request_q <= 1'b1;
      end else if (fail_ack_core) begin
        fail_request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fail_event) begin
      fail_latest_q <= fail_node_addr;
    end
    if (fail_send) begin
      fail_snapshot_count_q   <= fail_unreported_q;
      fail_snapshot_address_q <= fail_latest_q;
    end
  end

  mie_sync #(
    .WIDTH (1)
  ) fail_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (fail_ack_q),
    .q   (fail_ack_core)
  );

  // ==========================================================================
  // APB clock domain
  // ==========================================================================

  // These synchronisers have no reset, so an APB reset alone cannot show a
  // running core as stopped and open the key registers for two cycles.
  logic core_alive_apb;
  logic core_request_apb;
  logic core_holds_apb;
  logic core_running_apb;
  logic fail_request_apb;
  logic core_alive_seen_q;
  logic core_reset_seen;

  mie_sync #(
    .WIDTH (1)
  ) core_alive_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_alive_q),
    .q   (core_alive_apb)
  );

  mie_sync #(
    .WIDTH (1)
  ) core_request_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_request_q),
    .q   (core_request_apb)
  );

  mie_sync #(
    .WIDTH (1)
  ) core_holds_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_holds_q),
    .q   (core_holds_apb)
  );

  mie_sync #(
    .WIDTH (1)
  ) core_running_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_running_q),
    .q   (core_running_apb)
  );

  mie_sync #(
    .WIDTH (1)
  ) fail_request_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (fail_request_q),
    .q   (fail_request_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      core_alive_seen_q <= 1'b0;
    end else begin
      core_alive_seen_q <= core_alive_apb;
    end
  end

  assign core_reset_seen = core_alive_seen_q & ~core_alive_apb;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic        setup;
  logic        access;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_fail_count;
  logic        select_key_low;
  logic        select_key_high;
  logic        select_window_base;
  logic        select_tree_base;
  logic        select_fail_address_low;
  logic        select_fail_address_high;
  logic        mapped;
  logic        writable;
  logic        protected_write;
  logic        write_error;
  logic        access_error;
  logic [31:0] read_value;

  logic        start_q;
  logic        key_valid_q;
  logic        locked_q;
  logic        locked;
  logic        fail_q;
  logic [15:0] fail_count_q;
  logic [33:0] fail_address_q;
  logic [4:0]  write_select_q;
  logic        decided_q;

  // A transfer is decoded in the first cycle of it that sees the logic out of
  // reset. That is its setup phase, except for a transfer that began while
  // the synchronised reset was still active: its access phase then waits one
  // cycle with pready low and decodes there.
  assign setup  = apb_psel & ~decided_q;
  assign access = apb_psel & apb_penable & decided_q;

  assign select_id                = (apb_paddr == 12'h000);
  assign select_ctrl              = (apb_paddr == 12'h004);
  assign select_status            = (apb_paddr == 12'h008);
  assign select_fail_count        = (apb_paddr == 12'h00C);
  assign select_key_low           = (apb_paddr == 12'h010);
  assign select_key_high          = (apb_paddr == 12'h014);
  assign select_window_base       = (apb_paddr == 12'h018);
  assign select_tree_base         = (apb_paddr == 12'h01C);
  assign select_fail_address_low  = (apb_paddr == 12'h020);
  assign select_fail_address_high = (apb_paddr == 12'h024);

  assign writable = select_ctrl
                  | select_key_low
                  | select_key_high
                  | select_window_base
                  | select_tree_base;

  assign mapped = writable
                | select_id
                | select_status
                | select_fail_count
                | select_fail_address_low
                | select_fail_address_high;

  // Every writable register is frozen from the grant until a core reset. The
  // core's own level covers the span after an APB reset alone, in which
  // locked_q is clear but the core still holds what it copied.
  assign locked          = locked_q | core_holds_apb;
  assign protected_write = apb_pwrite & writable;
  assign write_error     = apb_pwrite & (~writable | locked);
  assign access_error    = ~mapped | write_error;

  assign read_value = ({32{select_id}}                & ID_VALUE)
                    | ({32{select_ctrl}}              & {31'd0, start_q})
                    | ({32{select_status}}            & {28'd0, fail_q, core_running_apb, locked, key_valid_q})
                    | ({32{select_fail_count}}        & {16'd0, fail_count_q})
                    | ({32{select_window_base}}       & {28'd0, cfg_window_base})
                    | ({32{select_tree_base}}         & {26'd0, cfg_tree_base})
                    | ({32{select_fail_address_low}}  & fail_address_q[31:0])
                    | ({32{select_fail_address_high}} & {30'd0, fail_address_q[33:32]});

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  // The response is decided in the decode cycle, so prdata and pslverr leave
  // from flops during the access phase.
  assign apb_pready = decided_q;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      decided_q      <= 1'b0;
      apb_prdata     <= 32'd0;
      apb_pslverr    <= 1'b0;
      write_select_q <= 5'd0;
    end else if (setup) begin
      decided_q      <= 1'b1;
      apb_prdata     <= (!apb_pwrite && mapped) ? read_value : 32'd0;
      apb_pslverr    <= access_error;
      write_select_q <= access_error ? 5'd0 : {select_tree_base,
                                               select_window_base,
                                               select_key_high,
                                               select_key_low,
                                               select_ctrl} & {5{apb_pwrite}};
    end else begin
      decided_q      <= 1'b0;
      apb_prdata     <= 32'd0;
      apb_pslverr    <= 1'b0;
      write_select_q <= 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      cfg_key         <= 64'd0;
      cfg_window_base <= 4'd0;
      cfg_tree_base   <= 6'd0;
    end else if (access) begin
      if (write_select_q[1]) begin
        cfg_key[31:0] <= apb_pwdata;
      end
      if (write_select_q[2]) begin
        cfg_key[63:32] <= apb_pwdata;
      end
      if (write_select_q[3]) begin
        cfg_window_base <= apb_pwdata[3:0];
      end
      if (write_select_q[4]) begin
        cfg_tree_base <= apb_pwdata[5:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration handshake
  // --------------------------------------------------------------------------

  // A grant waits for any write to the frozen registers that has passed its
  // setup phase, because that write was checked against the old LOCKED.
  logic write_in_flight;
  logic config_grant;

  assign write_in_flight = (setup & protected_write) | (write_select_q != 5'd0);
  assign config_grant    = core_request_apb
                         & core_alive_apb
                         & start_q
                         & key_valid_q
                         & ~config_ack_q
                         & ~write_in_flight;

  always_ff @(posedge apb_clk) begin
    if (apb_rst || core_reset_seen) begin
      start_q      <= 1'b0;
      key_valid_q  <= 1'b0;
      locked_q     <= 1'b0;
      config_ack_q <= 1'b0;
    end else begin
      if (access && write_select_q[0]) begin
        start_q <= apb_pwdata[0];
      end
      if (access && write_select_q[2]) begin
        key_valid_q <= 1'b1;
      end
      if (config_grant) begin
        locked_q <= 1'b1;
      end
      if (config_grant) begin
        config_ack_q <= 1'b1;
      end else if (!core_request_apb) begin
        config_ack_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fail status
  // --------------------------------------------------------------------------

  logic        fail_accept;
  logic [16:0] fail_sum;

  assign fail_accept = fail_request_apb & ~fail_ack_q & core_alive_apb;
  assign fail_sum    = {1'b0, fail_count_q} + {1'b0, fail_snapshot_count_q};

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      fail_ack_q <= 1'b0;
    end else if (fail_accept) begin
      fail_ack_q <= 1'b1;
    end else if (!fail_request_apb) begin
      fail_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst || core_reset_seen) begin
      fail_q       <= 1'b0;
      fail_count_q <= 16'd0;
    end else if (fail_accept) begin
      fail_q       <= 1'b1;
      fail_count_q <= fail_sum[16] ? 16'hFFFF : fail_sum[15:0];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst || core_reset_seen) begin
      fail_address_q <= 34'd0;
    end else if (fail_accept) begin
      fail_address_q <= fail_snapshot_address_q;
    end
  end

endmodule
