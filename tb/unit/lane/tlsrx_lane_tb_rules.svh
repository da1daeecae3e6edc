// Rules of the lane partition section, checked at the lane's ports and at the registers that section names

  // Stimulus and merger states that the models above read
  assign row_held = drain && stimulus[next_beat][65] && context_sent % 16 == 0 && context_sent / 16 > record;

  always @(negedge clk) begin
    before_last_released <= expecting == DATA_BEATS && segment_left == 2 && released_done == released;
  end

  // Cycles since the lane's reset register last rose
  int live_cycles;

  always @(posedge clk) begin
    if (!rst_n || !reset_seen) begin
      live_cycles <= 0;
    end else begin
      live_cycles <= live_cycles + 1;
    end
  end

  // rec_ready is decided a cycle ahead. With two or more beats of the segment due before the beat that may be in
  // flight, or one due and rec_ready low, the next beat surely belongs to the segment and rec_ready must be high.
  int   rec_due;
  logic rec_ready_owed;

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_due <= 0;
      rec_ready_owed <= 1'b0;
    end else begin
      if (rec_ready_owed && !rec_ready) begin
        fail($sformatf("rec_ready low with %0d beats of the segment due", rec_due));
      end
      rec_ready_owed <= rec_due >= 2 || (rec_due == 1 && !rec_ready);
      if (rec_valid && rec_ready) begin
        if (rec_due == 0) begin
          rec_due <= 1 + (rec_data[16] ? 4 : 0) + 2 * int'(rec_data[30:24]);
        end else begin
          rec_due <= rec_due - 1;
        end
      end
    end
  end

  // With both slots free for every row (+drain), ctx_ready has no reason to fall
  always @(posedge clk) begin
    if (drain && live_cycles > 4 && !ctx_ready) begin
      fail("ctx_ready low with both slots free");
    end
  end

  // A row's last beat taken in cycle t is in its slot from t + 2, and key preparation waits for the whole row
  int          context_taken;
  int unsigned row_loaded [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      context_taken <= 0;
      row_loaded.delete();
    end else begin
      if (dut.u_aes.key_start) begin
        if (row_loaded.size() == 0 || cycle < row_loaded[0]) begin
          fail("key preparation started before the record's row was loaded");
        end
        void'(row_loaded.pop_front());
      end
      if (ctx_valid && ctx_ready) begin
        if (context_taken % 16 == 15) begin
          row_loaded.push_back(cycle + 2);
        end
        context_taken <= context_taken + 1;
      end
    end
  end

  // Hold-back rule: the last block leaves staging only with both out_ registers empty in that cycle and the one
  // before, and out_ready high in the one before
  logic out_valid_before;
  logic out_ready_before;

  always @(posedge clk) begin
    if (live_cycles > 2 && dut.release_block && (out_valid || out_valid_before || !out_ready_before)) begin
      fail($sformatf("last block released with out_valid %b, out_valid before %b, out_ready before %b", out_valid,
                     out_valid_before, out_ready_before));
    end
    out_valid_before <= out_valid;
    out_ready_before <= out_ready;
  end

  // The cipher's count of the AES core's cycles is non-zero exactly while the core is busy with a block, which is
  // from the cycle after a start to the cycle before done. Key preparation keeps the core busy with the count at zero.
  logic preparing;

  always @(posedge clk) begin
    if (!rst_n) begin
      preparing <= 1'b0;
    end else if (dut.u_aes.key_start) begin
      preparing <= 1'b1;
    end else if (dut.u_aes.key_done) begin
      preparing <= 1'b0;
    end
    if (live_cycles > 2 && (dut.u_cipher.core_left != 4'd0) != (dut.u_aes.busy && !preparing)) begin
      fail($sformatf("cipher's core count %0d with the core's busy %b", dut.u_cipher.core_left, dut.u_aes.busy));
    end
  end

  // Plaintext buffer pointers: egress never passes the written pointer, and the tail reads no block behind the
  // free pointer
  logic [11:0] tail_position;

  always @(posedge clk) begin
    if (live_cycles > 2 && 12'(dut.u_plain.written_pointer - dut.u_egress.egress_pointer) >= 12'd256) begin
      fail($sformatf("egress pointer %0d ahead of the written pointer %0d", dut.u_egress.egress_pointer,
                     dut.u_plain.written_pointer));
    end
    tail_position = dut.u_plain.tail_base + 12'(dut.u_plain.tail_block);
    if (live_cycles > 2 && dut.u_plain.tail_request
        && 12'(tail_position - dut.u_plain.free_pointer) >= 12'd256) begin
      fail($sformatf("tail read of block %0d behind the free pointer %0d", tail_position,
                     dut.u_plain.free_pointer));
    end
  end
