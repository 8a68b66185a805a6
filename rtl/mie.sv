// ============================================================================
// mie.sv
// Memory integrity engine top level
// ============================================================================

module mie
  import mie_pkg::*;
#(
  parameter int HASH_LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         fe_req_valid,
  output logic         fe_req_ready,
  input  logic [39:0]  fe_req_addr,
  input  logic [7:0]   fe_req_id,
  input  logic         fe_req_write,
  output logic         fe_rsp_valid,
  input  logic         fe_rsp_ready,
  output logic [7:0]   fe_rsp_id,
  output logic [55:0]  fe_rsp_counter,
  output logic [2:0]   fe_rsp_status,
  output logic         fe_link_up,

  output logic         dram_rd_req_valid,
  input  logic         dram_rd_req_ready,
  output logic [33:0]  dram_rd_req_addr,
  output logic [7:0]   dram_rd_req_tag,
  input  logic         dram_rd_valid,
  output logic         dram_rd_ready,
  input  logic [255:0] dram_rd_data,
  input  logic [7:0]   dram_rd_tag,
  input  logic         dram_rd_half,
  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [34:0]  dram_wr_addr,
  output logic [255:0] dram_wr_data,
  input  logic         dram_wr_done,
  output logic         dram_link_up,
  input  logic         dram_peer_up,

  output logic         aes_req_valid,
  output logic [127:0] aes_req_data,
  output logic [7:0]   aes_req_tag,
  input  logic         aes_req_credit,
  input  logic         aes_rsp_valid,
  input  logic [127:0] aes_rsp_pad,
  input  logic [7:0]   aes_rsp_tag,
  output logic         aes_rsp_credit,
  output logic         aes_link_up,
  input  logic         aes_peer_up,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic apb_rst;

  mie_reset_sync core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (rst)
  );

  mie_reset_sync apb_reset (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst_out  (apb_rst)
  );

  // Every unit registers its own copy of the core reset, so that no single
  // flop drives the reset of the whole die, and all copies release on the
  // same edge. This copy serves the start-up logic and the APB core side.
  // The keep stops synthesis merging the copies into one flop.
  logic rst_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_q <= rst;
  end

  // The chains are stitched after placement and drive scan_out then.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Registers and configuration
  // --------------------------------------------------------------------------

  logic        cfg_request;
  logic        cfg_take;
  logic [63:0] cfg_key;
  logic [3:0]  cfg_window_base;
  logic [5:0]  cfg_tree_base;
  logic        running;
  logic        fail_event;
  logic [33:0] fail_addr;

  mie_apb_regs registers (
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
    .core_rst        (rst_q),
    .cfg_request     (cfg_request),
    .cfg_take        (cfg_take),
    .cfg_key         (cfg_key),
    .cfg_window_base (cfg_window_base),
    .cfg_tree_base   (cfg_tree_base),
    .core_running    (running),
    .fail_event      (fail_event),
    .fail_node_addr  (fail_addr)
  );

  logic [3:0] window_base;
  logic [5:0] tree_base;
  logic       config_clk;

  mie_clock_gate config_gate (
    .clk         (core_clk),
    .enable      (cfg_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    window_base <= cfg_window_base;
    tree_base   <= cfg_tree_base;
  end

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  // After reset the engine waits for the configuration, loads the key into
  // the hash unit, clears the 256 rows of both summary macros and runs.
  typedef enum logic [1:0] {
    START_CONFIG,
    START_KEY,
    START_CLEAR,
    START_RUN
  } start_t;

  start_t     start;
  logic [7:0] clear_row;
  logic       key_load;
  logic       key_ready;

  assign cfg_request = start == START_CONFIG;
  assign key_load    = (start == START_CONFIG) && cfg_take;

  always_ff @(posedge core_clk) begin
    if (rst_q) begin
      start     <= START_CONFIG;
      clear_row <= '0;
      running   <= 1'b0;
    end else begin
      case (start)
        START_CONFIG: begin
          if (cfg_take) begin
            start <= START_KEY;
          end
        end
        START_KEY: begin
          if (key_ready) begin
            start <= START_CLEAR;
          end
        end
        START_CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'd255) begin
            start   <= START_RUN;
            running <= 1'b1;
          end
        end
        default: begin
          running <= 1'b1;
        end
      endcase
    end
  end

  // The link-ups and fe_req_ready fall straight from the synchroniser, to
  // keep their three-cycle fall after the reset input asserts.
  always_ff @(posedge core_clk) begin
    if (rst || rst_q) begin
      fe_link_up <= 1'b0;
    end else begin
      fe_link_up <= running;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  stage_t s0;
  stage_t s1;
  stage_t s2;
  stage_t s3;
  stage_t s4;
  stage_t s5;
  logic [6:0] s0_next_set;
  logic [3:0] s0_window;
  logic [6:0] slot_set;

  logic         dram_ok;
  logic         aes_ok;
  logic         slot_request;
  stage_t       slot_op;
  logic         slot_take;
  logic         slot_grant;
  logic         book_request;
  logic [4:0]   table_free;
  logic         result_valid;
  logic [7:0]   result_id;
  logic [55:0]  result_counter;
  logic [2:0]   result_status;
  logic         answer_valid;
  logic [7:0]   answer_id;
  logic [55:0]  answer_counter;
  logic [2:0]   answer_status;
  logic         answer_take;
  logic         drain_active;
  logic         drain_busy;
  logic         drain_request;
  stage_t       drain_op;
  logic         drain_take;
  logic         keep_pin;
  logic         hold_load;
  logic [6:0]   hold_set;

  mie_frontend frontend (
    .clk            (core_clk),
    .rst            (rst),
    .running        (running),
    .ports_up       (dram_ok && aes_ok),
    .fe_req_valid   (fe_req_valid),
    .fe_req_ready   (fe_req_ready),
    .fe_req_addr    (fe_req_addr),
    .fe_req_id      (fe_req_id),
    .fe_req_write   (fe_req_write),
    .fe_rsp_valid   (fe_rsp_valid),
    .fe_rsp_ready   (fe_rsp_ready),
    .fe_rsp_id      (fe_rsp_id),
    .fe_rsp_counter (fe_rsp_counter),
    .fe_rsp_status  (fe_rsp_status),
    .slot_request   (slot_request),
    .slot_op        (slot_op),
    .slot_take      (slot_take),
    .slot_grant     (slot_grant),
    .s1             (s1),
    .s2             (s2),
    .book_request   (book_request),
    .table_free     (table_free),
    .result_valid   (result_valid),
    .result_id      (result_id),
    .result_counter (result_counter),
    .result_status  (result_status),
    .answer_valid   (answer_valid),
    .answer_id      (answer_id),
    .answer_counter (answer_counter),
    .answer_status  (answer_status),
    .answer_take    (answer_take),
    .drain_active   (drain_active),
    .drain_busy     (drain_busy),
    .drain_request  (drain_request),
    .drain_op       (drain_op),
    .drain_take     (drain_take),
    .keep_pin       (keep_pin),
    .hold_load      (hold_load),
    .hold_set       (hold_set),
    .s0             (s0),
    .s0_next_set    (s0_next_set),
    .slot_set       (slot_set),
    .s0_window      (s0_window)
  );

  logic         table_match;
  logic         ahead1_match;
  logic         ahead2_match;
  logic [1:0]   tag_write;
  logic [63:0]  tag_data;
  logic [8:0]   summary_word;
  logic         summary_write;
  logic [63:0]  summary_data;
  logic [127:0] tag_rdata;
  logic [63:0]  summary_rdata;
  logic [31:0]  set_status;
  logic         way_op_valid;
  logic [2:0]   way_op_kind;
  logic [6:0]   way_op_set;
  logic [1:0]   way_op_way;
  logic [3:0]   way_op_count;
  logic         flag1_set;
  logic [2:0]   flag1_index;
  logic         flag2_set;
  logic [5:0]   flag2_index;
  logic [7:0]   flags1;
  logic [63:0]  flags2;

  mie_tag_lookup tag_lookup (
    .clk                (core_clk),
    .rst                (rst),
    .window_base        (window_base),
    .s0                 (s0),
    .s0_next_set        (s0_next_set),
    .request_accept     (fe_req_valid && fe_req_ready),
    .request_set        (fe_req_addr[15:9]),
    .s0_window          (s0_window),
    .slot_set           (slot_set),
    .slot_take          (hold_load),
    .slot_op_set        (hold_set),
    .s1                 (s1),
    .s2                 (s2),
    .table_match        (table_match),
    .ahead1_match       (ahead1_match),
    .ahead2_match       (ahead2_match),
    .s3_park            (s3.valid && s3.park),
    .walk_tag_write     (tag_write),
    .walk_tag_data      (tag_data),
    .walk_summary_word  (summary_word),
    .walk_summary_write (summary_write),
    .walk_summary_data  (summary_data),
    .tag_rdata          (tag_rdata),
    .summary_rdata      (summary_rdata),
    .set_status         (set_status),
    .way_op_valid       (way_op_valid),
    .way_op_kind        (way_op_kind),
    .way_op_set         (way_op_set),
    .way_op_way         (way_op_way),
    .way_op_count       (way_op_count),
    .flag1_set          (flag1_set),
    .flag1_index        (flag1_index),
    .flag2_set          (flag2_set),
    .flag2_index        (flag2_index),
    .flags1             (flags1),
    .flags2             (flags2),
    .clear_valid        (start == START_CLEAR),
    .clear_row          (clear_row)
  );

  logic [15:0] entry_valid;
  logic [15:0] entry_head;
  logic [29:0] entry_line [16];
  logic [7:0]  entry_id [16];
  logic [15:0] entry_write;
  logic        retire_valid;
  logic [3:0]  retire_index;
  logic        retire_chain;
  logic        retire_carry;
  logic [6:0]  retire_pin_set;
  logic [1:0]  retire_pin_way;
  logic [1:0]  retire_force;
  logic        retire_keep;
  logic        s0_in_window;

  assign s0_in_window = s0_window == window_base;

  mie_path_table path_table (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s0           (s0),
    .s1           (s1),
    .s2           (s2),
    .table_match  (table_match),
    .ahead1_match (ahead1_match),
    .ahead2_match (ahead2_match),
    .table_free   (table_free),
    .entry_valid  (entry_valid),
    .entry_head      (entry_head),
    .entry_line      (entry_line),
    .entry_id        (entry_id),
    .entry_write     (entry_write),
    .retire_valid    (retire_valid),
    .retire_index    (retire_index),
    .retire_chain    (retire_chain),
    .retire_carry    (retire_carry),
    .retire_pin_set  (retire_pin_set),
    .retire_pin_way  (retire_pin_way),
    .retire_force    (retire_force),
    .retire_keep     (retire_keep),
    .s0_in_window    (s0_in_window),
    .drain_active    (drain_active),
    .drain_busy      (drain_busy),
    .drain_request   (drain_request),
    .drain_op        (drain_op),
    .drain_take      (drain_take),
    .keep_pin        (keep_pin)
  );

  logic [511:0] node_data;
  logic [55:0]  walk_counter;
  logic         walk_write_valid;
  logic [2:0]   walk_write_bank;
  logic         walk_write_half;
  logic [5:0]   walk_write_row;
  logic [255:0] walk_write_data;
  logic         walk_write_ready;

  mie_node_banks node_banks (
    .clk              (core_clk),
    .rst              (rst),
    .s1               (s1),
    .s2               (s2),
    .s3               (s3),
    .s4               (s4),
    .s5               (s5),
    .node_data        (node_data),
    .result_valid     (result_valid),
    .result_id        (result_id),
    .result_counter   (result_counter),
    .result_status    (result_status),
    .walk_counter     (walk_counter),
    .walk_write_valid (walk_write_valid),
    .walk_write_bank  (walk_write_bank),
    .walk_write_half  (walk_write_half),
    .walk_write_row   (walk_write_row),
    .walk_write_data  (walk_write_data),
    .walk_write_ready (walk_write_ready),
    .book_request     (book_request)
  );

  // --------------------------------------------------------------------------
  // Walk, writeback and hash
  // --------------------------------------------------------------------------

  logic         read_valid;
  logic [33:0]  read_addr;
  logic [7:0]   read_tag;
  logic         read_ready;
  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic         beat_half;
  logic [255:0] beat_data;
  logic         beat_pop;
  logic         pad_valid;
  logic [7:0]   pad_tag;
  logic [127:0] pad_data;
  logic         pad_ready;
  logic         buffer_pad_valid;
  logic [7:0]   buffer_pad_tag;
  logic [127:0] buffer_pad_data;
  logic         buffer_pad_ready;
  logic [31:0]  tag_busy;
  logic         take_valid;
  logic [7:0]   take_tag;
  logic         take_hit;
  logic [63:0]  take_pad;
  logic         job_valid;
  logic         job_ready;
  logic [7:0]   job_tag;
  logic [447:0] job_counters;
  logic [63:0]  job_mac;
  logic         hash_valid;
  logic [7:0]   hash_tag;
  logic         hash_pass;
  logic [63:0]  hash_mac;
  logic         hash_busy;
  logic         sign_valid;
  logic         sign_ready;
  logic [7:0]   sign_tag;
  logic [447:0] sign_counters;
  logic [33:0]  buffer_query_addr;
  logic         buffer_query_found;
  logic [2:0]   buffer_query_index;
  logic [33:0]  victim_query_addr;
  logic         victim_query_found;
  logic [33:0]  child_query_addr [2];
  logic [1:0]   child_query_found;
  logic [33:0]  next_query_addr [2];
  logic [1:0]   next_query_found;
  logic [7:0]   buffer_free_above;
  logic [2:0]   buffer_free_index;
  logic         buffer_alloc_valid;
  logic [33:0]  buffer_alloc_addr;
  logic         buffer_counter_valid;
  logic [2:0]   buffer_counter_index;
  logic [55:0]  buffer_counter_value;
  logic [7:0]   buffer_hold;
  logic         buffer_read_valid;
  logic [2:0]   buffer_read_index;
  logic         buffer_read_half;
  logic [255:0] buffer_read_data;

  mie_walk walk (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .tree_base            (tree_base),
    .dram_ok              (dram_ok),
    .aes_ok               (aes_ok),
    .entry_valid          (entry_valid),
    .entry_head           (entry_head),
    .entry_line           (entry_line),
    .entry_id             (entry_id),
    .entry_write          (entry_write),
    .retire_valid         (retire_valid),
    .retire_index         (retire_index),
    .retire_chain         (retire_chain),
    .retire_carry         (retire_carry),
    .retire_pin_set       (retire_pin_set),
    .retire_pin_way       (retire_pin_way),
    .retire_force         (retire_force),
    .retire_keep          (retire_keep),
    .slot_request         (slot_request),
    .slot_op              (slot_op),
    .slot_take            (slot_take),
    .slot_grant           (slot_grant),
    .tag_write            (tag_write),
    .tag_data             (tag_data),
    .summary_word         (summary_word),
    .summary_write        (summary_write),
    .summary_data         (summary_data),
    .tag_rdata            (tag_rdata),
    .summary_rdata        (summary_rdata),
    .set_status           (set_status),
    .s0                   (s0),
    .s2                   (s2),
    .s4                   (s4),
    .s5                   (s5),
    .node_data            (node_data),
    .walk_counter         (walk_counter),
    .answer_valid         (answer_valid),
    .answer_id            (answer_id),
    .answer_counter       (answer_counter),
    .answer_status        (answer_status),
    .answer_take          (answer_take),
    .way_op_valid         (way_op_valid),
    .way_op_kind          (way_op_kind),
    .way_op_set           (way_op_set),
    .way_op_way           (way_op_way),
    .way_op_count         (way_op_count),
    .flag1_set            (flag1_set),
    .flag1_index          (flag1_index),
    .flag2_set            (flag2_set),
    .flag2_index          (flag2_index),
    .flags1               (flags1),
    .flags2               (flags2),
    .bank_write_valid     (walk_write_valid),
    .bank_write_bank      (walk_write_bank),
    .bank_write_half      (walk_write_half),
    .bank_write_row       (walk_write_row),
    .bank_write_data      (walk_write_data),
    .bank_write_ready     (walk_write_ready),
    .read_valid           (read_valid),
    .read_addr            (read_addr),
    .read_tag             (read_tag),
    .read_ready           (read_ready),
    .beat_valid           (beat_valid),
    .beat_tag             (beat_tag),
    .beat_half            (beat_half),
    .beat_data            (beat_data),
    .beat_pop             (beat_pop),
    .pad_valid            (pad_valid),
    .pad_tag              (pad_tag),
    .pad_data             (pad_data),
    .pad_ready            (pad_ready),
    .buffer_pad_valid     (buffer_pad_valid),
    .buffer_pad_tag       (buffer_pad_tag),
    .buffer_pad_data      (buffer_pad_data),
    .buffer_pad_ready     (buffer_pad_ready),
    .tag_busy             (tag_busy),
    .taken_valid          (take_valid && take_hit),
    .taken_tag            (take_tag),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_tag              (job_tag),
    .job_counters         (job_counters),
    .job_mac              (job_mac),
    .result_valid         (hash_valid),
    .result_tag           (hash_tag),
    .result_pass          (hash_pass),
    .buffer_query_addr    (buffer_query_addr),
    .buffer_query_found   (buffer_query_found),
    .buffer_query_index   (buffer_query_index),
    .victim_query_addr    (victim_query_addr),
    .victim_query_found   (victim_query_found),
    .child_query_addr     (child_query_addr),
    .child_query_found    (child_query_found),
    .next_query_addr      (next_query_addr),
    .next_query_found     (next_query_found),
    .buffer_free_above    (buffer_free_above),
    .buffer_free_index    (buffer_free_index),
    .buffer_alloc_valid   (buffer_alloc_valid),
    .buffer_alloc_addr    (buffer_alloc_addr),
    .buffer_counter_valid (buffer_counter_valid),
    .buffer_counter_index (buffer_counter_index),
    .buffer_counter_value (buffer_counter_value),
    .buffer_hold          (buffer_hold),
    .buffer_read_valid    (buffer_read_valid),
    .buffer_read_index    (buffer_read_index),
    .buffer_read_half     (buffer_read_half),
    .buffer_read_data     (buffer_read_data),
    .fail_event           (fail_event),
    .fail_addr            (fail_addr)
  );


  logic         write_valid;
  logic [34:0]  write_addr;
  logic [255:0] write_data;
  logic [3:0]   write_label;
  logic         write_ready;
  logic         done_valid;
  logic [3:0]   done_label;

  mie_writeback writeback (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dram_ok          (dram_ok),
    .aes_ok           (aes_ok),
    .alloc_valid      (buffer_alloc_valid),
    .alloc_addr       (buffer_alloc_addr),
    .alloc_data       (node_data),
    .free_above       (buffer_free_above),
    .free_index       (buffer_free_index),
    .counter_valid    (buffer_counter_valid),
    .counter_index    (buffer_counter_index),
    .counter_value    (buffer_counter_value),
    .query_addr       (buffer_query_addr),
    .query_found      (buffer_query_found),
    .query_index      (buffer_query_index),
    .victim_query_addr  (victim_query_addr),
    .victim_query_found (victim_query_found),
    .child_query_addr   (child_query_addr),
    .child_query_found  (child_query_found),
    .next_query_addr    (next_query_addr),
    .next_query_found   (next_query_found),
    .hold             (buffer_hold),
    .read_valid       (buffer_read_valid),
    .read_index       (buffer_read_index),
    .read_half        (buffer_read_half),
    .read_data        (buffer_read_data),
    .result_valid     (hash_valid),
    .result_tag       (hash_tag),
    .result_mac       (hash_mac),
    .sign_valid       (sign_valid),
    .sign_tag         (sign_tag),
    .sign_counters    (sign_counters),
    .sign_take        (sign_ready),
    .pad_valid        (buffer_pad_valid),
    .pad_tag          (buffer_pad_tag),
    .pad_data         (buffer_pad_data),
    .pad_ready        (buffer_pad_ready),
    .tag_busy         (tag_busy),
    .taken_valid      (take_valid && take_hit),
    .taken_tag        (take_tag),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_label      (write_label),
    .write_ready      (write_ready),
    .done_valid       (done_valid),
    .done_label       (done_label)
  );

  mie_hash_unit #(
    .HASH_LANES (HASH_LANES)
  ) hash_unit (
    .clk            (core_clk),
    .rst            (rst),
    .key_load       (key_load),
    .key            (cfg_key),
    .key_ready      (key_ready),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_tag        (job_tag),
    .job_counters   (job_counters),
    .job_mac        (job_mac),
    .sign_valid     (sign_valid),
    .sign_ready     (sign_ready),
    .sign_tag       (sign_tag),
    .sign_counters  (sign_counters),
    .pad_take_valid (take_valid),
    .pad_take_tag   (take_tag),
    .pad_take_hit   (take_hit),
    .pad_take_pad   (take_pad),
    .res_valid      (hash_valid),
    .res_tag        (hash_tag),
    .res_pass       (hash_pass),
    .res_mac        (hash_mac),
    .busy           (hash_busy)
  );

  // --------------------------------------------------------------------------
  // South and east ports
  // --------------------------------------------------------------------------

  mie_dram_if dram_if (
    .clk               (core_clk),
    .rst               (rst),
    .running           (running),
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
    .link_ok           (dram_ok),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_tag          (read_tag),
    .read_ready        (read_ready),
    .beat_valid        (beat_valid),
    .beat_tag          (beat_tag),
    .beat_half         (beat_half),
    .beat_data         (beat_data),
    .beat_pop          (beat_pop),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_label       (write_label),
    .write_ready       (write_ready),
    .done_valid        (done_valid),
    .done_label        (done_label)
  );

  // A void walk restarts its own fetch and pad, so no pad is ever dropped.
  mie_pad_port pad_port (
    .clk            (core_clk),
    .rst            (rst),
    .running        (running),
    .aes_link_up    (aes_link_up),
    .aes_peer_up    (aes_peer_up),
    .link_ok        (aes_ok),
    .req_valid      (pad_valid),
    .req_ready      (pad_ready),
    .req_tag        (pad_tag),
    .req_data       (pad_data),
    .take_valid     (take_valid),
    .take_tag       (take_tag),
    .take_hit       (take_hit),
    .take_pad       (take_pad),
    .drop_valid     (1'b0),
    .drop_tag       (8'd0),
    .tag_busy       (tag_busy),
    .aes_req_valid  (aes_req_valid),
    .aes_req_data   (aes_req_data),
    .aes_req_tag    (aes_req_tag),
    .aes_req_credit (aes_req_credit),
    .aes_rsp_valid  (aes_rsp_valid),
    .aes_rsp_pad    (aes_rsp_pad),
    .aes_rsp_tag    (aes_rsp_tag),
    .aes_rsp_credit (aes_rsp_credit),
    .protocol_error ()
  );

endmodule
