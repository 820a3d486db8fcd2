// Counts the cases of the successor read of a dead refill that run beside the operations,
// on both sides. Like the walker monitor it reads the bucket manager's own signals, so it is
// built only by run.sh beside the bench. Engine state 1 is APPEND_START, and the fill unit's
// state 3 is REST.
module mce_refill_monitor;

  longint waits = 0;
  longint parks = 0;
  longint resumes = 0;
  longint update_parks = 0;
  longint parked_more = 0;
  longint open_picks = 0;
  longint residual_resumes = 0;
  longint tail_appends = 0;
  longint parked_tail_appends = 0;
  longint target_waits = 0;
  longint target_evaluates = 0;
  longint landing_lookups = 0;
  longint tail_rests = 0;

  `define MCE_REFILL_CASES(book, side) \
    if (mce_tb.rst_n) begin \
      if (book.resolve_read && !book.resolve_go) \
        waits++; \
      if (book.park_enter) \
        parks++; \
      if (book.resume) \
        resumes++; \
      if (book.park_enter && book.update_read) \
        update_parks++; \
      if ($countones(book.parked) > 1) \
        parked_more++; \
      if (book.pick_valid && book.head_dead != 0 && !book.view_hold) \
        open_picks++; \
      if (book.port_resume && book.engine_granted && !book.refill_valid && book.residual_valid) \
        residual_resumes++; \
      if (book.state == 4'd1 && book.refill_valid && (book.select & book.refill_onehot) != 0) \
        tail_appends++; \
      if (book.state == 4'd1 && (book.select & book.parked) != 0) \
        parked_tail_appends++; \
      if (mce_tb.dut.u_fill.incoming_valid && mce_tb.dut.u_fill.incoming_lookup \
          && mce_tb.dut.u_fill.incoming_side == side && book.cancel_clash) \
        target_waits++; \
      if (book.resolve_read && book.target_evaluate) \
        target_evaluates++; \
      if (book.command_valid && book.command_cancel && book.refill_lookup) \
        landing_lookups++; \
      if (mce_tb.dut.u_fill.state == 3'd3 && mce_tb.dut.u_fill.aggressor_side == side && book.rest_clash) \
        tail_rests++; \
    end

  always @(posedge mce_tb.clk) begin
    `MCE_REFILL_CASES(mce_tb.dut.u_buy_book, 1'b0)
    `MCE_REFILL_CASES(mce_tb.dut.u_sell_book, 1'b1)
  end

  `undef MCE_REFILL_CASES

  final begin
    $display("refill cases: waits %0d parks %0d resumes %0d update_parks %0d parked_more %0d open_picks %0d residual_resumes %0d tail_appends %0d parked_tail_appends %0d target_waits %0d target_evaluates %0d landing_lookups %0d tail_rests %0d",
             waits, parks, resumes, update_parks, parked_more, open_picks, residual_resumes, tail_appends,
             parked_tail_appends, target_waits, target_evaluates, landing_lookups, tail_rests);
  end

endmodule
