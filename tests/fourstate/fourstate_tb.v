`timescale 1ns/1ps

module fourstate_tb;

  reg          clk;
  reg          rst_n;
  reg          cfg_clk;
  reg          cfg_rst_n;
  reg          ord_valid;
  reg  [127:0] ord_data;
  reg          rpt_ready;
  reg          mid_valid;
  reg  [31:0]  mid_price;
  reg          cfg_req;
  reg          cfg_write;
  reg  [7:0]   cfg_addr;
  reg  [15:0]  cfg_wdata;
  reg          scan_en;
  reg          test_mode;
  reg  [7:0]   scan_in;
  wire         ord_ready;
  wire         rpt_valid;
  wire [127:0] rpt_data;
  wire         cfg_ack;
  wire [15:0]  cfg_rdata;
  wire [7:0]   scan_out;

  mce dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ord_valid (ord_valid),
    .ord_ready (ord_ready),
    .ord_data  (ord_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .mid_valid (mid_valid),
    .mid_price (mid_price),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #2.9;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // control outputs must be known in every cycle once both resets are released
  reg     checking;
  integer unknown_count;
  integer report_count;
  integer rest_count;
  reg [10:0] rest_handle;

  initial begin
    checking = 1'b0;
    unknown_count = 0;
    report_count = 0;
    rest_count = 0;
    rest_handle = 11'd0;
  end

  task check_controls;
    begin
      if (checking && (^{ord_ready, rpt_valid, cfg_ack, scan_out} === 1'bx)) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("unknown control output at %0t: ord_ready=%b rpt_valid=%b cfg_ack=%b scan_out=%b",
                   $time, ord_ready, rpt_valid, cfg_ack, scan_out);
      end
    end
  endtask

  always @(posedge clk)
    check_controls;

  always @(negedge clk)
    check_controls;

  always @(posedge cfg_clk)
    check_controls;

  // report sink
  always @(posedge clk) begin
    if (checking && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      report_count = report_count + 1;
      $display("report %0d at %0t: %h", report_count, $time, rpt_data);
      if (rpt_data[127:124] === 4'd2 && rpt_data[114:96] === 19'd1) begin
        rest_count = rest_count + 1;
        rest_handle = rpt_data[74:64];
      end
    end
  end

  // register port transfer
  task cfg_access;
    input        write;
    input [7:0]  addr;
    input [15:0] wdata;
    integer      wait_cycles;
    begin
      @(posedge cfg_clk);
      cfg_write <= write;
      cfg_addr <= addr;
      cfg_wdata <= wdata;
      @(posedge cfg_clk);
      cfg_req <= 1'b1;
      wait_cycles = 0;
      while (cfg_ack !== 1'b1 && wait_cycles < 100) begin
        @(posedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (cfg_ack !== 1'b1)
        $display("FOURSTATE FAIL: no cfg_ack for address %h", addr);
      else if (!write)
        $display("register %h reads %h", addr, cfg_rdata);
      cfg_req <= 1'b0;
      wait_cycles = 0;
      while (cfg_ack !== 1'b0 && wait_cycles < 100) begin
        @(posedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  // order port transfer
  task send_order;
    input [127:0] word;
    integer       wait_cycles;
    begin
      @(negedge clk);
      ord_valid = 1'b1;
      ord_data = word;
      wait_cycles = 0;
      while (ord_ready !== 1'b1 && wait_cycles < 200) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (ord_ready !== 1'b1)
        $display("FOURSTATE FAIL: order port never ready");
      @(negedge clk);
      ord_valid = 1'b0;
    end
  endtask

  function [127:0] order_word;
    input [3:0]  opcode;
    input        side;
    input [18:0] id;
    input [15:0] qty;
    input [2:0]  order_class;
    input [10:0] handle;
    begin
      order_word = 128'd0;
      order_word[127:124] = opcode;
      order_word[123] = side;
      order_word[114:96] = id;
      order_word[95:80] = qty;
      order_word[78:76] = order_class;
      order_word[74:64] = handle;
    end
  endfunction

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ord_valid = 1'b0;
    ord_data = 128'd0;
    rpt_ready = 1'b1;
    mid_valid = 1'b0;
    mid_price = 32'd0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 16'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    // both resets for longer than their minimum, released at unrelated times
    #60;
    rst_n = 1'b1;
    #23;
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    // price
    repeat (4) @(posedge clk);
    mid_valid <= 1'b1;
    mid_price <= 32'h0001_86a0;
    @(posedge clk);
    mid_valid <= 1'b0;

    // settings and status
    cfg_access(1'b1, 8'h00, 16'd0);
    cfg_access(1'b1, 8'h10, 16'd100);
    cfg_access(1'b0, 8'h85, 16'd0);
    cfg_access(1'b0, 8'h10, 16'd0);

    // a resting buy, a crossing sell, a cancel, an unknown opcode and a zero quantity
    send_order(order_word(4'd1, 1'b0, 19'd1, 16'd50, 3'd0, 11'd0));
    repeat (20) @(posedge clk);
    rpt_ready <= 1'b0;
    send_order(order_word(4'd1, 1'b1, 19'd2, 16'd30, 3'd0, 11'd0));
    repeat (12) @(posedge clk);
    rpt_ready <= 1'b1;
    repeat (20) @(posedge clk);
    send_order(order_word(4'd2, 1'b0, 19'd1, 16'd0, 3'd0, rest_handle));
    send_order(order_word(4'd7, 1'b0, 19'd3, 16'd5, 3'd0, 11'd0));
    send_order(order_word(4'd1, 1'b1, 19'd4, 16'd0, 3'd0, 11'd0));
    repeat (60) @(posedge clk);
    cfg_access(1'b0, 8'h80, 16'd0);

    checking = 1'b0;
    if (unknown_count != 0)
      $display("FOURSTATE FAIL: %0d samples with an unknown control output", unknown_count);
    else if (report_count < 5)
      $display("FOURSTATE FAIL: %0d reports seen, 5 expected", report_count);
    else
      $display("FOURSTATE PASS: %0d reports, no unknown control output after reset", report_count);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("FOURSTATE FAIL: watchdog expired");
    $finish;
  end

endmodule
