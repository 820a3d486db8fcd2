// Counts the cases of the buy side's scrubber walk that the walker and wrap runs aim at. It
// reads the bucket manager's own signals, which the sign-off bench must not do, so it is
// built only by run.sh beside the bench. Engine states: 4 APPEND_WRITE_TAIL, 5 CANCEL_CHECK,
// 6 CANCEL_WRITE, 8 PASS_BEGIN, 10 PASS_WRITE.
module mce_walk_monitor;

  longint predecessor_cancels = 0;
  longint current_cancels = 0;
  longint tail_appends = 0;
  longint tail_cuts = 0;
  longint head_fills = 0;
  longint pass_steps = 0;
  longint cursor_keeps = 0;
  longint pass_writes = 0;
  longint joined = 0;
  longint head_cuts = 0;
  longint head_cut_selects = 0;
  longint lost_grants = 0;

  always @(posedge mce_tb.clk) begin
    if (mce_tb.rst_n && !mce_tb.dut.u_buy_book.walk_begin && mce_tb.dut.u_buy_book.dead_count != 0) begin
      // cancel that writes quantity 0 into the walker's predecessor
      if (mce_tb.dut.u_buy_book.walk_snoop && mce_tb.dut.u_buy_book.state == 4'd6)
        predecessor_cancels++;

      // cancel that reads the record the walker has just read or reads next
      if (mce_tb.dut.u_buy_book.state == 4'd5 && mce_tb.dut.u_buy_book.state_next != 4'd5
          && ((mce_tb.dut.u_buy_book.walk_loaded
               && mce_tb.dut.u_buy_book.engine_slot == mce_tb.dut.u_buy_book.walk_loaded_slot)
              || (mce_tb.dut.u_buy_book.walk_more
                  && mce_tb.dut.u_buy_book.engine_slot == mce_tb.dut.u_buy_book.walk_next_now)))
        current_cancels++;

      // append to the walked bucket while the walker holds or reads next its tail
      if (mce_tb.dut.u_buy_book.append_start && mce_tb.dut.u_buy_book.select == mce_tb.dut.u_buy_book.walk_onehot
          && ((mce_tb.dut.u_buy_book.walk_loaded
               && mce_tb.dut.u_buy_book.walk_loaded_slot == mce_tb.dut.u_buy_book.walk_tail)
              || (mce_tb.dut.u_buy_book.walk_more
                  && mce_tb.dut.u_buy_book.walk_next_now == mce_tb.dut.u_buy_book.walk_tail)))
        tail_appends++;
      if (mce_tb.dut.u_buy_book.walk_cut_tail)
        tail_cuts++;

      // fill that removes the head of the walked bucket
      if (mce_tb.dut.u_buy_book.removal && mce_tb.dut.u_buy_book.update_valid
          && mce_tb.dut.u_buy_book.removal_bucket == mce_tb.dut.u_buy_book.walk_bucket)
        head_fills++;

      // renumbering pass beside the walk
      if (mce_tb.dut.u_buy_book.state == 4'd8 && mce_tb.dut.u_buy_book.state_next != 4'd0)
        pass_steps++;
      if (mce_tb.dut.u_buy_book.walk_keep && mce_tb.dut.u_buy_book.walk_dead)
        cursor_keeps++;
      if (mce_tb.dut.u_buy_book.walk_snoop && mce_tb.dut.u_buy_book.state == 4'd10)
        pass_writes++;

      // head's next pointer rewritten, also while a selection loads the leaf copies
      if (mce_tb.dut.u_buy_book.walk_cut_head)
        head_cuts++;
      if (mce_tb.dut.u_buy_book.walk_cut_head && mce_tb.dut.u_buy_book.select_load)
        head_cut_selects++;

      // two cancelled records skipped by one write, and reserved cycles taken by a refill
      if (mce_tb.dut.u_buy_book.walk_merge)
        joined++;
      if (mce_tb.dut.u_buy_book.walk_go && !mce_tb.dut.u_buy_book.engine_granted)
        lost_grants++;
    end
  end

  final begin
    $display("walker cases: predecessor_cancels %0d current_cancels %0d tail_appends %0d tail_cuts %0d head_fills %0d pass_steps %0d cursor_keeps %0d pass_writes %0d joined %0d head_cuts %0d head_cut_selects %0d lost_grants %0d",
             predecessor_cancels, current_cancels, tail_appends, tail_cuts, head_fills, pass_steps, cursor_keeps,
             pass_writes, joined, head_cuts, head_cut_selects, lost_grants);
  end

endmodule
