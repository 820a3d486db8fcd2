module mce_fill #(
  parameter BANDS = 4,
  parameter BUCKETS = 8 * BANDS
) (
  input  wire                        clk,
  input  wire                        reset_n,
  input  wire                        scan_en,

  // issue from ingress
  input  wire                        issue_valid,
  output wire                        issue_ready,
  input  wire [1:0]                  issue_kind,
  input  wire                        issue_side,
  input  wire [18:0]                 issue_id,
  input  wire [15:0]                 issue_qty,
  input  wire [2:0]                  issue_class,
  input  wire [10:0]                 issue_handle,

  // settings
  input  wire [8*16-1:0]             thresholds,
  input  wire [8*(BANDS-1)*16-1:0]   edges,
  input  wire                        update_request,
  output reg                         core_quiet,
  output reg                         core_busy,

  // events
  output reg                         event_valid,
  input  wire                        event_ready,
  output reg  [3:0]                  event_type,
  output reg                         event_side,
  output reg                         event_aggressor_done,
  output reg                         event_resting_done,
  output reg  [1:0]                  event_reason,
  output reg  [18:0]                 event_id,
  output reg  [15:0]                 event_qty,
  output reg  [10:0]                 event_handle,
  output reg  [18:0]                 event_resting_id,

  // pick
  output wire [15:0]                 pick_qty,
  output wire [15:0]                 pick_threshold,
  output wire [7:0]                  pick_class_met,
  input  wire [BUCKETS-1:0]          buy_winner,
  input  wire                        buy_found,
  input  wire [BUCKETS-1:0]          buy_covered,
  input  wire [BUCKETS-1:0]          buy_reaches,
  input  wire                        buy_hold,
  input  wire [BUCKETS-1:0]          sell_winner,
  input  wire                        sell_found,
  input  wire [BUCKETS-1:0]          sell_covered,
  input  wire [BUCKETS-1:0]          sell_reaches,
  input  wire                        sell_hold,

  // fields shared by both bucket managers
  output wire                        buy_pick_valid,
  output wire                        sell_pick_valid,
  output wire                        update_remove,
  output wire [15:0]                 update_qty,
  output wire                        command_cancel,
  output wire                        command_allocate,
  output wire [$clog2(BUCKETS)-1:0]  command_bucket,
  output wire [9:0]                  command_slot,
  output wire [9:0]                  lookup_slot,
  output wire [18:0]                 command_id,
  output wire [15:0]                 command_qty,
  output wire [2:0]                  command_class,

  // buy bucket manager
  output wire                        buy_update_valid,
  output wire                        buy_update_next,
  output wire                        buy_residual_valid,
  output wire                        buy_command_valid,
  output wire                        buy_background_grant,
  input  wire [9:0]                  buy_select_slot,
  input  wire [18:0]                 buy_select_id,
  input  wire [15:0]                 buy_select_qty,
  input  wire                        buy_engine_idle,
  input  wire                        buy_cancel_ready,
  input  wire                        buy_cancel_clash,
  input  wire                        buy_rest_clash,
  input  wire                        buy_allocate_ok,
  input  wire [9:0]                  buy_allocate_slot,
  input  wire                        buy_cancel_done,
  input  wire                        buy_cancel_found,
  input  wire [15:0]                 buy_cancel_qty,
  input  wire                        buy_background_busy,
  input  wire                        buy_pass_due,
  input  wire                        buy_full,

  // sell bucket manager
  output wire                        sell_update_valid,
  output wire                        sell_update_next,
  output wire                        sell_residual_valid,
  output wire                        sell_command_valid,
  output wire                        sell_background_grant,
  input  wire [9:0]                  sell_select_slot,
  input  wire [18:0]                 sell_select_id,
  input  wire [15:0]                 sell_select_qty,
  input  wire                        sell_engine_idle,
  input  wire                        sell_cancel_ready,
  input  wire                        sell_cancel_clash,
  input  wire                        sell_rest_clash,
  input  wire                        sell_allocate_ok,
  input  wire [9:0]                  sell_allocate_slot,
  input  wire                        sell_cancel_done,
  input  wire                        sell_cancel_found,
  input  wire [15:0]                 sell_cancel_qty,
  input  wire                        sell_background_busy,
  input  wire                        sell_pass_due,
  input  wire                        sell_full
);

  localparam EDGES = BANDS - 1;
  localparam INDEX_BITS = $clog2(BUCKETS);
  localparam [7:0] BAND_COUNT = BANDS[7:0];

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] PICK = 3'd1;
  localparam [2:0] UPDATE = 3'd2;
  localparam [2:0] REST = 3'd3;
  localparam [2:0] RESIDUAL = 3'd4;
  localparam [2:0] CANCEL_WAIT = 3'd5;
  localparam [2:0] REPORT = 3'd6;

  localparam [3:0] TYPE_FILL = 4'd1;
  localparam [3:0] TYPE_REST = 4'd2;
  localparam [3:0] TYPE_CANCELLED = 4'd3;
  localparam [3:0] TYPE_NOT_FOUND = 4'd4;
  localparam [3:0] TYPE_REJECT = 4'd5;

  integer k;
  integer c;

  reg  [2:0] state;
  reg  [2:0] state_next;

  // incoming operation, held until it starts
  reg        incoming_valid;
  reg  [1:0] incoming_kind;
  reg        incoming_side;
  reg [18:0] incoming_id;
  reg [15:0] incoming_qty;
  reg  [2:0] incoming_class;
  reg [10:0] incoming_handle;

  wire issue_accept = issue_valid & ~incoming_valid;
  wire incoming_clk;

  assign issue_ready = ~incoming_valid;

  mce_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (issue_accept),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always @(posedge incoming_clk) begin
    incoming_kind <= issue_kind;
    incoming_side <= issue_side;
    incoming_id <= issue_id;
    incoming_qty <= issue_qty;
    incoming_class <= issue_class;
    incoming_handle <= issue_handle;
  end

  // an operation starts only between background steps and never beside a settings update
  wire background_hold = buy_background_busy | sell_background_busy | buy_pass_due | sell_pass_due;

  // a cancel goes to its side's bucket manager in the cycle it starts
  wire incoming_unknown = incoming_kind[1];
  wire incoming_cancel = (incoming_kind == 2'd1);
  wire incoming_zero = (incoming_qty == 16'd0);
  wire incoming_foreign = (incoming_handle[10] != incoming_side);
  wire incoming_lookup = incoming_cancel & ~incoming_foreign;
  wire incoming_book_ready = incoming_side ? (sell_cancel_ready & ~sell_cancel_clash) : (buy_cancel_ready & ~buy_cancel_clash);
  wire start = (state == IDLE) & incoming_valid & ~update_request & ~background_hold & (~incoming_lookup | incoming_book_ready);

  always @(posedge clk) begin
    if (!reset_n)
      incoming_valid <= 1'b0;
    else if (issue_accept)
      incoming_valid <= 1'b1;
    else if (start)
      incoming_valid <= 1'b0;
  end

  // aggressor register
  reg                 aggressor_side;
  reg [18:0]          aggressor_id;
  reg [15:0]          aggressor_qty;
  reg  [2:0]          aggressor_class;
  reg [10:0]          aggressor_handle;
  reg [15:0]          aggressor_threshold;
  reg [EDGES*16-1:0]  aggressor_edges;
  reg  [3:0]          report_type;
  reg  [1:0]          report_reason;

  wire aggressor_clk;

  mce_clock_gate u_aggressor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (aggressor_clk)
  );

  always @(posedge aggressor_clk) begin
    aggressor_side <= incoming_side;
    aggressor_id <= incoming_id;
    aggressor_class <= incoming_class;
    aggressor_handle <= incoming_handle;
    aggressor_threshold <= thresholds[16*incoming_class +: 16];
    aggressor_edges <= edges[EDGES*16*incoming_class +: EDGES*16];
    if (incoming_unknown) begin
      report_type <= TYPE_REJECT;
      report_reason <= 2'd2;
    end else if (incoming_cancel) begin
      report_type <= TYPE_NOT_FOUND;
      report_reason <= 2'd0;
    end else begin
      report_type <= TYPE_REJECT;
      report_reason <= 2'd1;
    end
  end

  // sides
  wire [BUCKETS-1:0] contra_winner = aggressor_side ? buy_winner : sell_winner;
  wire               contra_found = aggressor_side ? buy_found : sell_found;
  wire [BUCKETS-1:0] contra_covered = aggressor_side ? buy_covered : sell_covered;
  wire [BUCKETS-1:0] contra_reaches = aggressor_side ? buy_reaches : sell_reaches;
  wire               contra_hold = aggressor_side ? buy_hold : sell_hold;
  wire [9:0]         contra_slot = aggressor_side ? buy_select_slot : sell_select_slot;
  wire [18:0]        contra_id = aggressor_side ? buy_select_id : sell_select_id;
  wire [15:0]        contra_qty = aggressor_side ? buy_select_qty : sell_select_qty;
  wire               contra_idle = aggressor_side ? buy_engine_idle : sell_engine_idle;
  wire               own_idle = aggressor_side ? sell_engine_idle : buy_engine_idle;
  wire               own_rest_clash = aggressor_side ? sell_rest_clash : buy_rest_clash;
  wire               own_allocate_ok = aggressor_side ? sell_allocate_ok : buy_allocate_ok;
  wire [9:0]         own_allocate_slot = aggressor_side ? sell_allocate_slot : buy_allocate_slot;
  wire               own_full = aggressor_side ? sell_full : buy_full;
  wire               own_cancel_done = aggressor_side ? sell_cancel_done : buy_cancel_done;
  wire               own_cancel_found = aggressor_side ? sell_cancel_found : buy_cancel_found;
  wire [15:0]        own_cancel_qty = aggressor_side ? sell_cancel_qty : buy_cancel_qty;

  wire event_free = ~event_valid | event_ready;

  // pick
  reg [7:0] class_met;

  always @(*) begin
    for (c = 0; c < 8; c = c + 1)
      class_met[c] = (aggressor_qty >= thresholds[16*c +: 16]);
  end

  assign pick_qty = aggressor_qty;
  assign pick_threshold = aggressor_threshold;
  assign pick_class_met = class_met;

  reg [2:0] aggressor_band_now;

  always @(*) begin
    aggressor_band_now = 3'd0;
    for (k = 0; k < EDGES; k = k + 1)
      aggressor_band_now = aggressor_band_now + {2'd0, (aggressor_qty >= aggressor_edges[16*k +: 16])};
  end

  reg [BUCKETS-1:0] pick_winner;
  reg [BUCKETS-1:0] pick_covered;
  reg [BUCKETS-1:0] pick_reaches;
  reg [2:0]         aggressor_band;
  wire              pick_clk;

  mce_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (state == PICK),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always @(posedge pick_clk) begin
    pick_winner <= contra_winner;
    pick_covered <= contra_covered;
    pick_reaches <= contra_reaches;
    aggressor_band <= aggressor_band_now;
  end

  // update: size the fill from the winner's compare bits registered at the pick
  reg [7:0]            winner_class_hit;
  reg [EDGES-1:0]      winner_band_hit;
  reg [2:0]            winner_class;
  reg [2:0]            winner_band;
  reg [EDGES*16-1:0]   winner_edges;
  reg [2:0]            residual_band;

  wire        covered = |(pick_winner & pick_covered);
  wire        equal = covered & (|(pick_winner & pick_reaches));
  wire [15:0] head_rest = contra_qty - aggressor_qty;
  wire [15:0] aggressor_rest = aggressor_qty - contra_qty;
  wire        aggressor_done = ~covered | equal;

  always @(*) begin
    winner_class = 3'd0;
    winner_band = 3'd0;
    winner_edges = {EDGES*16{1'b0}};
    for (c = 0; c < 8; c = c + 1) begin
      winner_class_hit[c] = |pick_winner[c*BANDS +: BANDS];
      winner_class = winner_class | (c[2:0] & {3{winner_class_hit[c]}});
      winner_edges = winner_edges | (edges[EDGES*16*c +: EDGES*16] & {EDGES*16{winner_class_hit[c]}});
    end
    for (k = 0; k < EDGES; k = k + 1) begin
      winner_band_hit[k] = 1'b0;
      for (c = 0; c < 8; c = c + 1)
        winner_band_hit[k] = winner_band_hit[k] | pick_winner[c*BANDS + k + 1];
      winner_band = winner_band | (k[2:0] + 3'd1) & {3{winner_band_hit[k]}};
    end
  end

  // a residual head is written back, or moved down, in the cycle after the update
  reg [15:0]         residual_qty;
  reg [2:0]          residual_class;
  reg [2:0]          residual_home_band;
  reg [EDGES*16-1:0] residual_edges;

  always @(posedge clk) begin
    if (state == UPDATE) begin
      residual_qty <= head_rest;
      residual_class <= winner_class;
      residual_home_band <= winner_band;
      residual_edges <= winner_edges;
    end
  end

  always @(*) begin
    residual_band = 3'd0;
    for (k = 0; k < EDGES; k = k + 1)
      residual_band = residual_band + {2'd0, (residual_qty >= residual_edges[16*k +: 16])};
  end

  wire migrate = (residual_band < residual_home_band);

  // bucket manager requests
  wire update = (state == UPDATE);
  wire residual = (state == RESIDUAL);
  wire rest_ready = (state == REST) & own_idle & ~own_rest_clash & event_free & (own_full | own_allocate_ok);
  wire rest_command = rest_ready & ~own_full;
  wire cancel_command = start & incoming_lookup;
  wire migrate_command = residual & migrate;
  wire urgent = (state == REST) & ~own_allocate_ok & ~own_full;
  wire pass_due_any = buy_pass_due | sell_pass_due;
  reg buy_update_q;
  reg sell_update_q;
  reg buy_residual_q;
  reg sell_residual_q;

  // an idle step never begins once a word is on its way to the fill unit, because the word
  // would then wait for the whole step to start
  wire idle_grant = (state == IDLE) & (~(incoming_valid | issue_valid) | pass_due_any);

  assign buy_pick_valid = (state == PICK) & aggressor_side;
  assign sell_pick_valid = (state == PICK) & ~aggressor_side;
  assign update_remove = residual ? migrate : covered;
  assign update_qty = residual_qty;
  assign buy_update_valid = buy_update_q;
  assign sell_update_valid = sell_update_q;
  assign buy_update_next = (state_next == UPDATE) & aggressor_side;
  assign sell_update_next = (state_next == UPDATE) & ~aggressor_side;
  assign buy_residual_valid = buy_residual_q;
  assign sell_residual_valid = sell_residual_q;
  assign lookup_slot = incoming_handle[9:0];

  assign buy_command_valid = (migrate_command & aggressor_side) | (rest_command & ~aggressor_side) | (cancel_command & ~incoming_side);
  assign sell_command_valid = (migrate_command & ~aggressor_side) | (rest_command & aggressor_side) | (cancel_command & incoming_side);
  assign command_cancel = (state == IDLE);
  assign command_allocate = (state == REST);
  // verilator lint_off UNUSEDSIGNAL
  wire [7:0] migrate_bucket = {5'd0, residual_class} * BAND_COUNT + {5'd0, residual_band};
  wire [7:0] rest_bucket = {5'd0, aggressor_class} * BAND_COUNT + {5'd0, aggressor_band};
  // verilator lint_on UNUSEDSIGNAL

  assign command_bucket = residual ? migrate_bucket[INDEX_BITS-1:0] : rest_bucket[INDEX_BITS-1:0];
  assign command_slot = residual ? contra_slot : ((state == REST) ? own_allocate_slot : incoming_handle[9:0]);
  assign command_id = residual ? contra_id : ((state == REST) ? aggressor_id : incoming_id);
  assign command_qty = residual ? residual_qty : aggressor_qty;
  assign command_class = residual ? residual_class : aggressor_class;

  assign buy_background_grant = idle_grant | (urgent & ~aggressor_side);
  assign sell_background_grant = idle_grant | (urgent & aggressor_side);

  // sequencing
  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          if (incoming_unknown | (~incoming_cancel & incoming_zero) | (incoming_cancel & incoming_foreign))
            state_next = REPORT;
          else if (incoming_cancel)
            state_next = CANCEL_WAIT;
          else
            state_next = PICK;
        end
      end
      PICK: begin
        if (contra_hold)
          state_next = PICK;
        else if (contra_found)
          state_next = (contra_idle & event_free) ? UPDATE : PICK;
        else
          state_next = REST;
      end
      UPDATE: begin
        if (~covered)
          state_next = RESIDUAL;
        else if (equal)
          state_next = IDLE;
        else
          state_next = PICK;
      end
      RESIDUAL: begin
        state_next = IDLE;
      end
      REST: begin
        if (rest_ready)
          state_next = IDLE;
      end
      CANCEL_WAIT: begin
        if (own_cancel_done & event_free)
          state_next = IDLE;
      end
      REPORT: begin
        if (event_free)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // the update strobes to the bucket managers are decoded ahead, as they reach the banks in half a cycle

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      core_quiet <= 1'b0;
      core_busy <= 1'b0;
      buy_update_q <= 1'b0;
      sell_update_q <= 1'b0;
      buy_residual_q <= 1'b0;
      sell_residual_q <= 1'b0;
    end else begin
      state <= state_next;
      core_quiet <= (state_next == IDLE);
      core_busy <= (state_next != IDLE);
      buy_update_q <= buy_update_next;
      sell_update_q <= sell_update_next;
      buy_residual_q <= (state_next == RESIDUAL) & aggressor_side;
      sell_residual_q <= (state_next == RESIDUAL) & ~aggressor_side;
    end
  end

  // aggressor quantity
  always @(posedge clk) begin
    if (start)
      aggressor_qty <= incoming_qty;
    else if (update)
      aggressor_qty <= covered ? aggressor_rest : 16'd0;
  end

  // event register
  wire event_fill = update;
  wire event_rest = rest_ready;
  wire event_cancel = (state == CANCEL_WAIT) & own_cancel_done & event_free;
  wire event_report = (state == REPORT) & event_free;
  wire event_load = event_fill | event_rest | event_cancel | event_report;
  wire event_clk;

  mce_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always @(posedge event_clk) begin
    event_side <= aggressor_side;
    event_id <= aggressor_id;
    event_aggressor_done <= 1'b0;
    event_resting_done <= 1'b0;
    event_reason <= 2'd0;
    event_resting_id <= 19'd0;
    if (event_fill) begin
      event_type <= TYPE_FILL;
      event_aggressor_done <= aggressor_done;
      event_resting_done <= covered;
      event_qty <= covered ? contra_qty : aggressor_qty;
      event_handle <= {~aggressor_side, contra_slot};
      event_resting_id <= contra_id;
    end else if (event_rest) begin
      event_type <= own_full ? TYPE_REJECT : TYPE_REST;
      event_reason <= own_full ? 2'd3 : 2'd0;
      event_qty <= aggressor_qty;
      event_handle <= own_full ? 11'd0 : {aggressor_side, own_allocate_slot};
    end else if (event_cancel) begin
      event_type <= own_cancel_found ? TYPE_CANCELLED : TYPE_NOT_FOUND;
      event_qty <= own_cancel_found ? own_cancel_qty : 16'd0;
      event_handle <= aggressor_handle;
    end else begin
      event_type <= report_type;
      event_reason <= report_reason;
      event_qty <= 16'd0;
      event_handle <= (report_type == TYPE_NOT_FOUND) ? aggressor_handle : 11'd0;
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      event_valid <= 1'b0;
    else
      event_valid <= event_load | (event_valid & ~event_ready);
  end

endmodule
