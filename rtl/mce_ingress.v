module mce_ingress (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         ready_reset_n,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         ord_valid,
  output wire         ord_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [127:0] ord_data,
  // verilator lint_on UNUSEDSIGNAL
  output wire         issue_valid,
  input  wire         issue_ready,
  output wire [1:0]   issue_kind,
  output wire         issue_side,
  output wire [18:0]  issue_id,
  output wire [15:0]  issue_qty,
  output wire [2:0]   issue_class,
  output wire [10:0]  issue_handle,
  output wire         waiting
);

  localparam WORD_BITS = 52;

  // port register
  reg        port_valid;
  reg        port_ready_seen;
  reg [3:0]  port_opcode;
  reg        port_side;
  reg [18:0] port_id;
  reg [15:0] port_qty;
  reg [2:0]  port_class;
  reg [10:0] port_handle;

  always @(posedge clk) begin
    port_valid <= ord_valid;
    port_opcode <= ord_data[127:124];
    port_side <= ord_data[123];
    port_id <= ord_data[114:96];
    port_qty <= ord_data[95:80];
    port_class <= ord_data[78:76];
    port_handle <= ord_data[74:64];
  end

  // ready is delayed alongside ord_valid, so that ord_valid goes straight into a flop
  reg ready_q;

  always @(posedge clk) begin
    if (!reset_n)
      port_ready_seen <= 1'b0;
    else
      port_ready_seen <= ready_q;
  end

  wire arrival = port_valid & port_ready_seen;

  // decode
  reg [1:0] arrival_kind;

  always @(*) begin
    case (port_opcode)
      4'd1:    arrival_kind = 2'd0;
      4'd2:    arrival_kind = 2'd1;
      default: arrival_kind = 2'd2;
    endcase
  end

  wire [WORD_BITS-1:0] arrival_word = {arrival_kind, port_side, port_id, port_qty, port_class, port_handle};

  // queue state
  reg                  head_full;
  reg                  issue_valid_q;
  reg [1:0]            holdoff;
  reg [8:0]            queue_count;
  reg                  queue_empty;
  reg [7:0]            write_pointer;
  reg [7:0]            read_pointer;
  reg [WORD_BITS-1:0]  head_word;

  wire issue_fire = issue_valid_q & issue_ready;

  // the macro is used only while words wait in it, and a read takes a cycle with no arrival
  wire bypass = arrival & queue_empty & ~head_full;
  wire queue_write = arrival & ~bypass;
  wire queue_read = ~arrival & ~queue_empty & ~head_full;
  wire head_load = bypass | queue_read;

  // queue macro
  // verilator lint_off UNUSEDSIGNAL
  wire [127:0] ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  wire [7:0]   ram_addr = queue_read ? read_pointer : write_pointer;
  wire [127:0] ram_wdata = {{(128 - WORD_BITS){1'b0}}, arrival_word};

  mce_queue_ram u_queue (
    .clk   (clk),
    .ce    (queue_write | queue_read),
    .we    (queue_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // head register
  wire head_clk;

  mce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (queue_empty)
      head_word <= arrival_word;
    else
      head_word <= ram_rdata[WORD_BITS-1:0];
  end

  // issue spacing of four cycles
  wire       head_full_next = head_load | (head_full & ~issue_fire);
  wire [1:0] holdoff_next = issue_fire ? 2'd3 : holdoff - {1'b0, holdoff != 2'd0};

  // queue count and ready
  wire [8:0] queue_count_next = queue_count + {8'd0, queue_write} - {8'd0, queue_read};
  wire [9:0] committed = {1'b0, queue_count_next} + {9'd0, ready_q};
  wire       room = (committed < 10'd256);
  wire       read_wanted = (queue_count_next != 9'd0) & ~head_full_next;

  // a word accepted now would block the refill read, so ready drops for one cycle
  wire ready_next = enable & room & ~(read_wanted & ready_q);

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      head_full <= 1'b0;
      issue_valid_q <= 1'b0;
      holdoff <= 2'd0;
      queue_count <= 9'd0;
      queue_empty <= 1'b1;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
    end else begin
      ready_q <= ready_next;
      head_full <= head_full_next;
      issue_valid_q <= head_full_next & (holdoff_next == 2'd0);
      holdoff <= holdoff_next;
      queue_count <= queue_count_next;
      queue_empty <= (queue_count_next == 9'd0);
      write_pointer <= write_pointer + {7'd0, queue_write};
      read_pointer <= read_pointer + {7'd0, queue_read};
    end
  end

  // ready_q clears only at the first edge of a core reset, so the synchronizer's last flop,
  // which clears as rst_n falls, gates it to keep that edge from taking a word. The flop is
  // taken ahead of the test mode select, so the test mode port has no path to ord_ready.
  assign ord_ready = ready_q & ready_reset_n;
  assign waiting = arrival | ~queue_empty | head_full;
  assign issue_valid = issue_valid_q;
  assign issue_kind = head_word[51:50];
  assign issue_side = head_word[49];
  assign issue_id = head_word[48:30];
  assign issue_qty = head_word[29:14];
  assign issue_class = head_word[13:11];
  assign issue_handle = head_word[10:0];

endmodule
