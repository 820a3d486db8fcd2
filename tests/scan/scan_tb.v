`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 8;
  localparam EXTRA_BITS = 64;

  reg          clk;
  reg          cfg_clk;
  reg          scan_en;
  reg          test_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  wire         ord_ready;
  wire         rpt_valid;
  wire [127:0] rpt_data;
  wire         cfg_ack;
  wire [15:0]  cfg_rdata;

  mce dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ord_valid (1'b0),
    .ord_ready (ord_ready),
    .ord_data  (128'd0),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b0),
    .rpt_data  (rpt_data),
    .mid_valid (1'b0),
    .mid_price (32'd0),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (16'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chain lengths and inversions from the netlist trace
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer longest;
  integer chain;
  integer value;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      invert[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Each chain gets its own 31-bit PRBS. A second copy of the generator starts once the
  // first bit reaches scan_out, and gives the expected bit from then on.
  reg [30:0] sent [0:CHAINS-1];
  reg [30:0] expected [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer cycle;
  integer failed;
  reg     bit_out;

  function [30:0] prbs_step;
    input [30:0] state;
    prbs_step = {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 8'd0;
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sent[chain] = 31'h1234567 * (chain + 1) + 31'h5a5a5;
      expected[chain] = sent[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // shift at 100 MHz, both clocks together
    for (cycle = 0; cycle < longest + EXTRA_BITS; cycle = cycle + 1) begin
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          bit_out = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if (bit_out !== 1'b0 && bit_out !== 1'b1)
            unknown[chain] = unknown[chain] + 1;
          else if (bit_out !== (expected[chain][0] ^ invert[chain][0]))
            mismatches[chain] = mismatches[chain] + 1;
          expected[chain] = prbs_step(expected[chain]);
        end
        scan_in[chain] = sent[chain][0];
        sent[chain] = prbs_step(sent[chain]);
      end
      #1;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // one line per chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("chain %0d: no length given  FAIL", chain);
        failed = failed + 1;
      end else if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown  FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);
        failed = failed + 1;
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown  PASS",
                 chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);
      end
    end
    if (failed == 0)
      $display("SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
