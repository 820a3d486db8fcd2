module mce #(
  parameter BANDS = 3
) (
  input  wire         clk,
  input  wire         rst_n,

  // order port
  input  wire         ord_valid,
  output wire         ord_ready,
  input  wire [127:0] ord_data,

  // report port
  output wire         rpt_valid,
  input  wire         rpt_ready,
  output wire [127:0] rpt_data,

  // midpoint feed
  input  wire         mid_valid,
  input  wire [31:0]  mid_price,

  // register port
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [15:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [15:0]  cfg_rdata,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out
);

  localparam BUCKETS = 8 * BANDS;
  localparam INDEX_BITS = $clog2(BUCKETS);
  localparam EDGES = BANDS - 1;

  // resets
  wire core_reset_n;
  wire core_synced_n;
  wire cfg_reset_n;

  mce_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n),
    .synced_n  (core_synced_n)
  );

  mce_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .reset_n   (cfg_reset_n),
    .synced_n  ()
  );

  // settings and status
  wire [8*16-1:0]     thresholds;
  wire [8*EDGES*16-1:0] edges;
  wire                update_request;
  wire                core_quiet;
  wire                core_busy;
  wire                status_busy;
  wire                price_valid;
  wire [10:0]         buy_live_count;
  wire [10:0]         sell_live_count;
  wire [10:0]         buy_dead_count;
  wire [10:0]         sell_dead_count;

  mce_config #(
    .BANDS (BANDS)
  ) u_config (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .cfg_clk        (cfg_clk),
    .cfg_reset_n    (cfg_reset_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .thresholds     (thresholds),
    .edges          (edges),
    .update_request (update_request),
    .core_quiet     (core_quiet),
    .live_buy       (buy_live_count),
    .live_sell      (sell_live_count),
    .dead_buy       (buy_dead_count),
    .dead_sell      (sell_dead_count),
    .price_valid    (price_valid),
    .core_busy      (status_busy)
  );

  // ingress
  wire        issue_valid;
  wire        issue_ready;
  wire [1:0]  issue_kind;
  wire        issue_side;
  wire [18:0] issue_id;
  wire [15:0] issue_qty;
  wire [2:0]  issue_class;
  wire [10:0] issue_handle;
  wire        ingress_waiting;

  mce_ingress u_ingress (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .ready_reset_n (core_synced_n),
    .scan_en      (scan_en),
    .enable       (price_valid),
    .ord_valid    (ord_valid),
    .ord_ready    (ord_ready),
    .ord_data     (ord_data),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_kind   (issue_kind),
    .issue_side   (issue_side),
    .issue_id     (issue_id),
    .issue_qty    (issue_qty),
    .issue_class  (issue_class),
    .issue_handle (issue_handle),
    .waiting      (ingress_waiting)
  );

  // reporting
  wire        event_valid;
  wire        event_ready;
  wire [3:0]  event_type;
  wire        event_side;
  wire        event_aggressor_done;
  wire        event_resting_done;
  wire [1:0]  event_reason;
  wire [18:0] event_id;
  wire [15:0] event_qty;
  wire [10:0] event_handle;
  wire [18:0] event_resting_id;

  mce_report u_report (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .mid_valid            (mid_valid),
    .mid_price            (mid_price),
    .price_valid          (price_valid),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_type           (event_type),
    .event_side           (event_side),
    .event_aggressor_done (event_aggressor_done),
    .event_resting_done   (event_resting_done),
    .event_reason         (event_reason),
    .event_id             (event_id),
    .event_qty            (event_qty),
    .event_handle         (event_handle),
    .event_resting_id     (event_resting_id),
    .rpt_valid            (rpt_valid),
    .rpt_ready            (rpt_ready),
    .rpt_data             (rpt_data)
  );

  // book of each side
  wire [BUCKETS-1:0]          buy_view_valid;
  wire [BUCKETS*16-1:0]       buy_view_qty;
  wire [BUCKETS*BUCKETS-1:0]  buy_view_older;
  wire                        buy_hold;
  wire [BUCKETS-1:0]          sell_view_valid;
  wire [BUCKETS*16-1:0]       sell_view_qty;
  wire [BUCKETS*BUCKETS-1:0]  sell_view_older;
  wire                        sell_hold;

  wire [15:0]                 pick_qty;
  wire [15:0]                 pick_threshold;
  wire [7:0]                  pick_class_met;
  wire [BUCKETS-1:0]          buy_winner;
  wire                        buy_found;
  wire [BUCKETS-1:0]          buy_covered;
  wire [BUCKETS-1:0]          buy_reaches;
  wire [BUCKETS-1:0]          sell_winner;
  wire                        sell_found;
  wire [BUCKETS-1:0]          sell_covered;
  wire [BUCKETS-1:0]          sell_reaches;

  wire                        buy_pick_valid;
  wire                        sell_pick_valid;
  wire                        update_remove;
  wire [15:0]                 update_qty;
  wire                        command_cancel;
  wire                        command_allocate;
  wire [INDEX_BITS-1:0]       command_bucket;
  wire [9:0]                  command_slot;
  wire [9:0]                  lookup_slot;
  wire [18:0]                 command_id;
  wire [15:0]                 command_qty;
  wire [2:0]                  command_class;

  wire                        buy_update_valid;
  wire                        buy_update_next;
  wire                        buy_residual_valid;
  wire                        buy_command_valid;
  wire                        buy_background_grant;
  wire [9:0]                  buy_select_slot;
  wire [18:0]                 buy_select_id;
  wire [15:0]                 buy_select_qty;
  wire                        buy_engine_idle;
  wire                        buy_cancel_ready;
  wire                        buy_cancel_clash;
  wire                        buy_rest_clash;
  wire                        buy_allocate_ok;
  wire [9:0]                  buy_allocate_slot;
  wire                        buy_cancel_done;
  wire                        buy_cancel_found;
  wire [15:0]                 buy_cancel_qty;
  wire                        buy_background_busy;
  wire                        buy_pass_due;

  wire                        sell_update_valid;
  wire                        sell_update_next;
  wire                        sell_residual_valid;
  wire                        sell_command_valid;
  wire                        sell_background_grant;
  wire [9:0]                  sell_select_slot;
  wire [18:0]                 sell_select_id;
  wire [15:0]                 sell_select_qty;
  wire                        sell_engine_idle;
  wire                        sell_cancel_ready;
  wire                        sell_cancel_clash;
  wire                        sell_rest_clash;
  wire                        sell_allocate_ok;
  wire [9:0]                  sell_allocate_slot;
  wire                        sell_cancel_done;
  wire                        sell_cancel_found;
  wire [15:0]                 sell_cancel_qty;
  wire                        sell_background_busy;
  wire                        sell_pass_due;

  mce_fill #(
    .BANDS   (BANDS),
    .BUCKETS (BUCKETS)
  ) u_fill (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .issue_valid           (issue_valid),
    .issue_ready           (issue_ready),
    .issue_kind            (issue_kind),
    .issue_side            (issue_side),
    .issue_id              (issue_id),
    .issue_qty             (issue_qty),
    .issue_class           (issue_class),
    .issue_handle          (issue_handle),
    .thresholds            (thresholds),
    .edges                 (edges),
    .update_request        (update_request),
    .core_quiet            (core_quiet),
    .core_busy             (core_busy),
    .event_valid           (event_valid),
    .event_ready           (event_ready),
    .event_type            (event_type),
    .event_side            (event_side),
    .event_aggressor_done  (event_aggressor_done),
    .event_resting_done    (event_resting_done),
    .event_reason          (event_reason),
    .event_id              (event_id),
    .event_qty             (event_qty),
    .event_handle          (event_handle),
    .event_resting_id      (event_resting_id),
    .pick_qty              (pick_qty),
    .pick_threshold        (pick_threshold),
    .pick_class_met        (pick_class_met),
    .buy_winner            (buy_winner),
    .buy_found             (buy_found),
    .buy_covered           (buy_covered),
    .buy_reaches           (buy_reaches),
    .buy_hold              (buy_hold),
    .sell_winner           (sell_winner),
    .sell_found            (sell_found),
    .sell_covered          (sell_covered),
    .sell_reaches          (sell_reaches),
    .sell_hold             (sell_hold),
    .buy_pick_valid        (buy_pick_valid),
    .sell_pick_valid       (sell_pick_valid),
    .update_remove         (update_remove),
    .update_qty            (update_qty),
    .command_cancel        (command_cancel),
    .command_allocate      (command_allocate),
    .command_bucket        (command_bucket),
    .command_slot          (command_slot),
    .lookup_slot           (lookup_slot),
    .command_id            (command_id),
    .command_qty           (command_qty),
    .command_class         (command_class),
    .buy_update_valid      (buy_update_valid),
    .buy_update_next       (buy_update_next),
    .buy_residual_valid    (buy_residual_valid),
    .buy_command_valid     (buy_command_valid),
    .buy_background_grant  (buy_background_grant),
    .buy_select_slot       (buy_select_slot),
    .buy_select_id         (buy_select_id),
    .buy_select_qty        (buy_select_qty),
    .buy_engine_idle       (buy_engine_idle),
    .buy_cancel_ready      (buy_cancel_ready),
    .buy_cancel_clash      (buy_cancel_clash),
    .buy_rest_clash        (buy_rest_clash),
    .buy_allocate_ok       (buy_allocate_ok),
    .buy_allocate_slot     (buy_allocate_slot),
    .buy_cancel_done       (buy_cancel_done),
    .buy_cancel_found      (buy_cancel_found),
    .buy_cancel_qty        (buy_cancel_qty),
    .buy_background_busy   (buy_background_busy),
    .buy_pass_due          (buy_pass_due),
    .buy_full              (buy_live_count[10]),
    .sell_update_valid     (sell_update_valid),
    .sell_update_next      (sell_update_next),
    .sell_residual_valid   (sell_residual_valid),
    .sell_command_valid    (sell_command_valid),
    .sell_background_grant (sell_background_grant),
    .sell_select_slot      (sell_select_slot),
    .sell_select_id        (sell_select_id),
    .sell_select_qty       (sell_select_qty),
    .sell_engine_idle      (sell_engine_idle),
    .sell_cancel_ready     (sell_cancel_ready),
    .sell_cancel_clash     (sell_cancel_clash),
    .sell_rest_clash       (sell_rest_clash),
    .sell_allocate_ok      (sell_allocate_ok),
    .sell_allocate_slot    (sell_allocate_slot),
    .sell_cancel_done      (sell_cancel_done),
    .sell_cancel_found     (sell_cancel_found),
    .sell_cancel_qty       (sell_cancel_qty),
    .sell_background_busy  (sell_background_busy),
    .sell_pass_due         (sell_pass_due),
    .sell_full             (sell_live_count[10])
  );

  // an operation is busy from its transfer until the fill unit finishes it, and background
  // work in the bucket managers does not count
  assign status_busy = ingress_waiting | ~issue_ready | core_busy;

  mce_tree #(
    .BANDS   (BANDS),
    .BUCKETS (BUCKETS)
  ) u_buy_tree (
    .head_valid          (buy_view_valid),
    .head_qty            (buy_view_qty),
    .head_older          (buy_view_older),
    .aggressor_qty       (pick_qty),
    .aggressor_threshold (pick_threshold),
    .class_met           (pick_class_met),
    .winner              (buy_winner),
    .found               (buy_found),
    .head_covered        (buy_covered),
    .head_reaches        (buy_reaches)
  );

  mce_tree #(
    .BANDS   (BANDS),
    .BUCKETS (BUCKETS)
  ) u_sell_tree (
    .head_valid          (sell_view_valid),
    .head_qty            (sell_view_qty),
    .head_older          (sell_view_older),
    .aggressor_qty       (pick_qty),
    .aggressor_threshold (pick_threshold),
    .class_met           (pick_class_met),
    .winner              (sell_winner),
    .found               (sell_found),
    .head_covered        (sell_covered),
    .head_reaches        (sell_reaches)
  );

  mce_bucket_manager #(
    .BANDS   (BANDS),
    .BUCKETS (BUCKETS)
  ) u_buy_book (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .view_valid       (buy_view_valid),
    .view_qty         (buy_view_qty),
    .view_older       (buy_view_older),
    .view_hold        (buy_hold),
    .pick_valid       (buy_pick_valid),
    .winner           (buy_winner),
    .select_slot      (buy_select_slot),
    .select_id        (buy_select_id),
    .select_qty       (buy_select_qty),
    .update_valid     (buy_update_valid),
    .update_next      (buy_update_next),
    .residual_valid   (buy_residual_valid),
    .update_remove    (update_remove),
    .update_qty       (update_qty),
    .command_valid    (buy_command_valid),
    .command_cancel   (command_cancel),
    .command_allocate (command_allocate),
    .command_bucket   (command_bucket),
    .command_slot     (command_slot),
    .lookup_slot      (lookup_slot),
    .command_id       (command_id),
    .command_qty      (command_qty),
    .command_class    (command_class),
    .engine_idle      (buy_engine_idle),
    .cancel_ready     (buy_cancel_ready),
    .cancel_clash     (buy_cancel_clash),
    .rest_clash       (buy_rest_clash),
    .allocate_ok      (buy_allocate_ok),
    .allocate_slot    (buy_allocate_slot),
    .cancel_done      (buy_cancel_done),
    .cancel_found     (buy_cancel_found),
    .cancel_qty       (buy_cancel_qty),
    .background_grant (buy_background_grant),
    .background_busy  (buy_background_busy),
    .pass_due         (buy_pass_due),
    .live_count       (buy_live_count),
    .dead_count       (buy_dead_count)
  );

  mce_bucket_manager #(
    .BANDS   (BANDS),
    .BUCKETS (BUCKETS)
  ) u_sell_book (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .view_valid       (sell_view_valid),
    .view_qty         (sell_view_qty),
    .view_older       (sell_view_older),
    .view_hold        (sell_hold),
    .pick_valid       (sell_pick_valid),
    .winner           (sell_winner),
    .select_slot      (sell_select_slot),
    .select_id        (sell_select_id),
    .select_qty       (sell_select_qty),
    .update_valid     (sell_update_valid),
    .update_next      (sell_update_next),
    .residual_valid   (sell_residual_valid),
    .update_remove    (update_remove),
    .update_qty       (update_qty),
    .command_valid    (sell_command_valid),
    .command_cancel   (command_cancel),
    .command_allocate (command_allocate),
    .command_bucket   (command_bucket),
    .command_slot     (command_slot),
    .lookup_slot      (lookup_slot),
    .command_id       (command_id),
    .command_qty      (command_qty),
    .command_class    (command_class),
    .engine_idle      (sell_engine_idle),
    .cancel_ready     (sell_cancel_ready),
    .cancel_clash     (sell_cancel_clash),
    .rest_clash       (sell_rest_clash),
    .allocate_ok      (sell_allocate_ok),
    .allocate_slot    (sell_allocate_slot),
    .cancel_done      (sell_cancel_done),
    .cancel_found     (sell_cancel_found),
    .cancel_qty       (sell_cancel_qty),
    .background_grant (sell_background_grant),
    .background_busy  (sell_background_busy),
    .pass_due         (sell_pass_due),
    .live_count       (sell_live_count),
    .dead_count       (sell_dead_count)
  );

  // scan insertion connects the chains
  assign scan_out = 8'd0;

endmodule
