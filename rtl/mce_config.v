module mce_config #(
  parameter BANDS = 4
) (
  input  wire                      clk,
  input  wire                      reset_n,
  input  wire                      cfg_clk,
  input  wire                      cfg_reset_n,
  input  wire                      scan_en,
  input  wire                      cfg_req,
  input  wire                      cfg_write,
  input  wire [7:0]                cfg_addr,
  input  wire [15:0]               cfg_wdata,
  output wire                      cfg_ack,
  output wire [15:0]               cfg_rdata,
  output wire [8*16-1:0]           thresholds,
  output wire [8*(BANDS-1)*16-1:0] edges,
  output wire                      update_request,
  input  wire                      core_quiet,
  input  wire [10:0]               live_buy,
  input  wire [10:0]               live_sell,
  input  wire [10:0]               dead_buy,
  input  wire [10:0]               dead_sell,
  input  wire                      price_valid,
  input  wire                      core_busy
);

  localparam EDGES = BANDS - 1;
  localparam SETTINGS = 8 + 8 * EDGES;

  // register port side
  reg        port_req;
  reg        port_write;
  reg [7:0]  port_addr;
  reg [15:0] port_wdata;
  reg        port_send;
  reg        port_ack;
  reg [15:0] port_rdata;
  wire       core_ack_seen;
  reg        core_ack;
  reg [15:0] read_hold;

  always @(posedge cfg_clk) begin
    port_write <= cfg_write;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  mce_sync u_ack_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_reset_n),
    .d       (core_ack),
    .q       (core_ack_seen)
  );

  // the request to the core drops as soon as its acknowledge arrives, so that a core reset
  // that cuts the acknowledge short cannot leave an answered request standing
  wire port_idle = ~port_send & ~port_ack;
  wire port_answer = port_send & core_ack_seen;

  always @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      port_req <= 1'b0;
      port_send <= 1'b0;
      port_ack <= 1'b0;
      port_rdata <= 16'd0;
    end else begin
      port_req <= cfg_req;
      port_send <= (port_idle & port_req & ~core_ack_seen) | (port_send & ~core_ack_seen);
      port_ack <= port_answer | (port_ack & (port_req | core_ack_seen));
      if (port_answer)
        port_rdata <= read_hold;
    end
  end

  assign cfg_ack = port_ack;
  assign cfg_rdata = port_rdata;

  // core side handshake
  wire       request_seen;
  reg        busy;
  reg        update_q;
  reg        hold_write;
  reg [7:0]  hold_addr;
  reg [15:0] hold_wdata;

  mce_sync u_req_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (port_send),
    .q       (request_seen)
  );

  wire start = request_seen & ~busy & ~core_ack;
  wire apply = busy & hold_write & update_q & core_quiet & request_seen;
  wire read_done = busy & ~hold_write & request_seen;

  // a request withdrawn before it is applied was cut off by a register port reset
  wire abandon = busy & ~request_seen;

  always @(posedge clk) begin
    if (start) begin
      hold_write <= port_write;
      hold_addr <= port_addr;
      hold_wdata <= port_wdata;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      core_ack <= 1'b0;
      update_q <= 1'b0;
    end else begin
      busy <= start | (busy & ~apply & ~read_done & ~abandon);
      core_ack <= apply | read_done | (core_ack & request_seen);
      update_q <= busy & hold_write & request_seen & ~apply;
    end
  end

  assign update_request = update_q;

  // thresholds and band edges
  wire [SETTINGS*16-1:0] setting_values;
  wire [SETTINGS*16-1:0] setting_reads;

  genvar index;
  generate
    for (index = 0; index < SETTINGS; index = index + 1) begin : setting
      localparam integer ADDRESS = (index < 8) ? index : 16 + 8 * ((index - 8) / EDGES) + ((index - 8) % EDGES);

      wire       selected = (hold_addr == ADDRESS[7:0]);
      wire       setting_clk;
      reg [15:0] value;

      // the reset opens the gate so that a core reset clears every setting
      mce_clock_gate u_gate (
        .clk         (clk),
        .enable      ((apply & selected) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
      );

      always @(posedge setting_clk) begin
        if (!reset_n)
          value <= 16'd0;
        else
          value <= hold_wdata;
      end

      assign setting_values[index*16 +: 16] = value;
      assign setting_reads[index*16 +: 16] = value & {16{selected}};
    end
  endgenerate

  assign thresholds = setting_values[8*16-1:0];
  assign edges = setting_values[SETTINGS*16-1:8*16];

  // read multiplexer
  reg [15:0] read_value;
  integer    term;

  always @(*) begin
    read_value = 16'd0;
    for (term = 0; term < SETTINGS; term = term + 1)
      read_value = read_value | setting_reads[term*16 +: 16];
    case (hold_addr)
      8'h80:   read_value = {5'd0, live_buy};
      8'h81:   read_value = {5'd0, live_sell};
      8'h82:   read_value = {5'd0, dead_buy};
      8'h83:   read_value = {5'd0, dead_sell};
      8'h84:   read_value = BANDS[15:0];
      8'h85:   read_value = {14'd0, core_busy, price_valid};
      default: read_value = read_value;
    endcase
  end

  always @(posedge clk) begin
    if (read_done)
      read_hold <= read_value;
  end

endmodule
