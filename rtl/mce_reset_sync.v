module mce_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire reset_n,
  output wire synced_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // the tester drives reset directly in test mode
  assign reset_n = test_mode ? arst_n : second_stage;
  assign synced_n = second_stage;

endmodule
