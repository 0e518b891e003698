// Unit testbench of the transmit FIFO
`timescale 1ns / 1ps
module tb_fcj_tx_fifo;

  localparam logic [65:0] IDLE_BLOCK = {8'h00, 24'hB5B595, 24'hB5B595, 8'h1E, 2'b01};
  localparam logic [65:0] ABORT_BLOCK = {8'h00, 24'hB5B595, 24'hF5F595, 8'h1E, 2'b01};
  localparam logic [65:0] ARB_BLOCK = {8'h00, 24'hFFFF94, 24'hFFFF94, 8'h1E, 2'b01};

  typedef struct {
    logic [65:0] block;
    bit          continues;
    bit          leaves_open;
    int          frame;
    int          number;
  } item_t;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         core_rst_n_port = 1'b1;
  logic         tx_rst_n_port = 1'b1;
  logic         in_valid = 1'b0;
  logic [65:0]  in_block = '0;
  logic         in_continues = 1'b0;
  logic         in_leaves_open = 1'b0;
  logic         close = 1'b0;
  logic         closing;
  logic [5:0]   level;
  logic         overflow;
  logic [3:0]   underflows;
  logic         tx_ready = 1'b1;
  logic [131:0] tx_data;
  logic         tx_cw;

  fcj_tx_fifo dut (
    .core_clk        (core_clk),
    .core_rst_n_port (core_rst_n_port),
    .test_mode       (1'b0),
    .in_valid        (in_valid),
    .in_block        (in_block),
    .in_continues    (in_continues),
    .in_leaves_open  (in_leaves_open),
    .in_from_sof     (2'b00),
    .close           (close),
    .closing         (closing),
    .level           (level),
    .overflow        (overflow),
    .underflows      (underflows),
    .tx_clk          (tx_clk),
    .tx_rst_n_port   (tx_rst_n_port),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_cw           (tx_cw)
  );

  always #0.5 core_clk = ~core_clk;
  always #1.17645 tx_clk = ~tx_clk;

  int errors = 0;
  item_t stream [$];
  item_t written [int];
  bit aborted_frame [int];
  bit cut_frame [int];
  bit lost [int];
  int next_number = 0;
  int next_frame = 0;
  int ready_percent = 100;
  bit writer_on = 1'b0;
  bit stop_request = 1'b0;
  bit ignore_level = 1'b0;
  bit singles_only = 1'b0;
  bit writer_skipped = 1'b0;
  bit writer_open = 1'b0;
  int stop_number = -1;

  int overflow_total = 0;
  int underflow_core_total = 0;
  int underflow_tx_total = 0;
  int missing_first = 0;
  int aborts_seen = 0;
  int pairs_taken = 0;
  int last_cw = -1;
  int cw_seen = 0;
  int data_seen = 0;
  int last_number = -1;
  bit line_open = 1'b0;
  int line_frame = -1;
  logic [57:0] history = '0;
  bit first_pair = 1'b1;

  // Stream of frames and fill
  task automatic add_frame();
    int length;
    item_t item;
    length = singles_only ? 1 : $urandom_range(1, 7);
    for (int i = 0; i < length; i++) begin
      item.number = next_number;
      item.frame = next_frame;
      item.continues = (i != 0);
      item.leaves_open = (i != length - 1);
      item.block = {8'hD0, 8'h00, next_frame[15:0], next_number[31:0], 2'b10};
      stream.push_back(item);
      next_number++;
    end
    next_frame++;
    if (!singles_only) begin
      repeat ($urandom_range(0, 2)) begin
        item.number = -1;
        item.frame = -1;
        item.continues = 1'b0;
        item.leaves_open = 1'b0;
        item.block = ARB_BLOCK;
        stream.push_back(item);
      end
    end
  endtask

  // Drop the rest of the frame at the head of the stream
  task automatic cut_stream();
    while (stream.size() != 0 && stream[0].continues) begin
      cut_frame[stream[0].frame] = 1'b1;
      void'(stream.pop_front());
    end
  endtask

  // Directed writer, used before the random writer starts. An item with
  // number -2 is an empty cycle, and with the queue empty fill blocks keep the
  // level at the target, as the clock compensation does.
  bit direct_on = 1'b0;
  int direct_target = 0;
  item_t direct_q [$];

  task automatic drive(item_t item);
    in_valid <= 1'b1;
    in_block <= item.block;
    in_continues <= item.continues;
    in_leaves_open <= item.leaves_open;
    if (item.number >= 0) begin
      written[item.number] = item;
    end
  endtask

  always @(negedge core_clk) begin
    if (direct_on) begin
      in_valid <= 1'b0;
      if (direct_q.size() != 0) begin
        item_t item;
        item = direct_q.pop_front();
        if (item.number != -2) begin
          drive(item);
        end
      end else if (level < 6'(direct_target)) begin
        item_t item;
        item.number = -1;
        item.frame = -1;
        item.continues = 1'b0;
        item.leaves_open = 1'b0;
        item.block = ARB_BLOCK;
        drive(item);
      end
    end
  end

  // One frame for the directed writer, paced like the rewrite stage, with
  // empty cycles after block gap_after
  task automatic direct_frame(int length, int gap_after, int gap_cycles, output int last);
    item_t item;
    item_t empty;
    empty.number = -2;
    for (int i = 0; i < length; i++) begin
      item.number = next_number;
      item.frame = next_frame;
      item.continues = (i != 0);
      item.leaves_open = (i != length - 1);
      item.block = {8'hD0, 8'h00, next_frame[15:0], next_number[31:0], 2'b10};
      direct_q.push_back(item);
      last = next_number;
      next_number++;
      if (i == gap_after) begin
        repeat (gap_cycles) direct_q.push_back(empty);
      end else if (i % 7 == 6) begin
        direct_q.push_back(empty);
      end
    end
    next_frame++;
  endtask

  // Core side writer. Inside a frame the rewrite stage never leaves two empty
  // cycles in a row, so neither does the writer.
  always @(negedge core_clk) if (!direct_on) begin
    bit write_now;
    in_valid <= 1'b0;
    write_now = writer_on && core_rst_n_port && (ignore_level || level < 6'd29) && ((writer_open && writer_skipped) || $urandom_range(99) < 90);
    writer_skipped = !write_now;
    if (write_now) begin
      item_t item;
      if (stream.size() == 0) begin
        add_frame();
      end
      item = stream.pop_front();
      in_valid <= 1'b1;
      in_block <= item.block;
      in_continues <= item.continues;
      in_leaves_open <= item.leaves_open;
      if (item.number >= 0) begin
        written[item.number] = item;
      end
      writer_open = item.leaves_open;
      if (stop_request && item.leaves_open) begin
        writer_on = 1'b0;
        stop_request = 1'b0;
        stop_number = item.number;
      end
    end
  end

  // Pulses count from the end of the power-on reset. Up to the first edge of
  // that reset the two outputs still hold their random start.
  bit counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting) begin
      overflow_total += int'(overflow);
      underflow_core_total += int'(underflows);
    end
  end

  always @(negedge tx_clk) begin
    tx_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge tx_clk) begin
    if (dut.read_rst_n) begin
      underflow_tx_total += int'(dut.underflow_event);
    end
  end

  // Judge blocks that never reached the line
  task automatic judge_missing(int number);
    item_t item;
    if (!written.exists(number) || lost.exists(number)) begin
      return;
    end
    item = written[number];
    if (item.continues && (aborted_frame.exists(item.frame) || cut_frame.exists(item.frame))) begin
      return;
    end
    if (!item.continues && !item.leaves_open) begin
      missing_first++;
      return;
    end
    $error("block %0d of frame %0d never sent", number, item.frame);
    errors++;
  endtask

  task automatic check_block(logic [65:0] block);
    if (block == IDLE_BLOCK || block == ARB_BLOCK) begin
      if (line_open) begin
        $error("frame %0d left open before a fill block", line_frame);
        errors++;
      end
    end else if (block == ABORT_BLOCK) begin
      aborts_seen++;
      if (!line_open) begin
        $error("abort block with no open frame");
        errors++;
      end
      aborted_frame[line_frame] = 1'b1;
      line_open = 1'b0;
    end else if (block[1:0] == 2'b10 && block[65:58] == 8'hD0 && written.exists(int'(block[33:2]))) begin
      int number;
      item_t item;
      number = int'(block[33:2]);
      item = written[number];
      data_seen++;
      if (number <= last_number) begin
        $error("block %0d out of order after %0d", number, last_number);
        errors++;
      end
      for (int i = last_number + 1; i < number; i++) begin
        judge_missing(i);
      end
      if (line_open && !(item.continues && item.frame == line_frame && number == last_number + 1)) begin
        $error("frame %0d not continued by block %0d", line_frame, number);
        errors++;
      end
      if (!line_open && item.continues) begin
        $error("block %0d continues frame %0d that is not open", number, item.frame);
        errors++;
      end
      line_open = item.leaves_open;
      line_frame = item.frame;
      last_number = number;
    end else begin
      $error("block does not descramble to a known block: %h", block);
      errors++;
    end
  endtask

  // Transmit side: descramble, cadence and line rules
  always @(posedge tx_clk) begin
    if (dut.tx_rst_n && tx_ready) begin
      logic [131:0] pair;
      logic [127:0] scrambled;
      logic [127:0] payload;
      if (first_pair) begin
        if (tx_data != '0 || tx_cw) begin
          $error("first pair after reset is not zero");
          errors++;
        end
        first_pair = 1'b0;
      end else begin
        scrambled = {tx_data[131:68], tx_data[65:2]};
        for (int i = 0; i < 128; i++) begin
          payload[i] = scrambled[i] ^ history[38] ^ history[57];
          history = {history[56:0], scrambled[i]};
        end
        pair = {payload[127:64], tx_data[67:66], payload[63:0], tx_data[1:0]};
        if (tx_cw) begin
          if (last_cw >= 0 && pairs_taken - last_cw != 40) begin
            $error("codeword marker after %0d pairs", pairs_taken - last_cw);
            errors++;
          end
          last_cw = pairs_taken;
          cw_seen++;
        end else if (last_cw < 0 || pairs_taken - last_cw >= 40) begin
          $error("codeword marker missing at pair %0d", pairs_taken);
          errors++;
        end
        check_block(pair[65:0]);
        check_block(pair[131:66]);
        pairs_taken++;
      end
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Stop the writer inside a frame
  task automatic stop_in_frame();
    stop_request = 1'b1;
    while (writer_on) begin
      @(negedge core_clk);
    end
  endtask

  task automatic report(string name);
    $display("%-28s pairs %0d, data blocks %0d, aborts %0d, underflows %0d/%0d, overflows %0d", name, pairs_taken, data_seen, aborts_seen, underflow_core_total, underflow_tx_total, overflow_total);
  endtask

  initial begin
    #1ms;
    $fatal(1, "FAIL: timeout");
  end

  initial begin
    int underflow_before;
    int overflow_before;

    // The reset ports fall before the first clock edge, so the reset
    // synchronizers are asserted at once as in silicon. A port that is low
    // from time 0 gives the simulator no edge.
    #0.1;
    core_rst_n_port = 1'b0;
    tx_rst_n_port = 1'b0;
    wait_core(20);
    core_rst_n_port = 1'b1;
    tx_rst_n_port = 1'b1;
    counting = 1'b1;
    wait_core(10);

    // A one-pair receive gap inside a frame at the levels of normal traffic
    // must not close the frame early
    direct_on = 1'b1;
    for (int i = 0; i < 48; i++) begin
      int aborts_before;
      int last;
      int gap_level;
      direct_target = 14 + (i % 4) * 2;
      wait_core(150);
      aborts_before = aborts_seen;
      direct_frame(25, 9 + (i % 5), 2 + (i % 2), last);
      wait (direct_q.size() <= 25 - 10 - (i % 5));
      gap_level = int'(level);
      wait (direct_q.size() == 0);
      wait_core(100);
      if (aborts_seen != aborts_before || last_number < last) begin
        $error("one-pair gap with the level at %0d aborted frame %0d (%0d empty cycles)", gap_level, next_frame - 1, 2 + (i % 2));
        errors++;
      end
    end
    direct_on = 1'b0;
    report("one-pair gaps");

    writer_on = 1'b1;
    wait_core(3000);
    report("steady");

    ready_percent = 70;
    wait_core(3000);
    report("random ready");

    // Starvation inside a frame, then the frame continues. A stall with fewer
    // than 5 entries ahead lets the read side abort the frame before the
    // half pair is closed, and its block goes out as IDLE, so each stall
    // waits for the lowest level of normal traffic (13 blocks) first.
    ready_percent = 100;
    for (int i = 0; i < 20; i++) begin
      underflow_before = underflow_tx_total;
      while (level < 6'd13) begin
        wait_core(1);
      end
      stop_in_frame();
      wait_core(60);
      if (underflow_tx_total == underflow_before) begin
        $error("starvation gave no underflow");
        errors++;
      end
      if (last_number < stop_number) begin
        $error("block %0d before the starvation never sent", stop_number);
        errors++;
      end
      writer_on = 1'b1;
      wait_core($urandom_range(20, 80));
    end
    report("starved frames");

    // Frame cut without starvation, at both halves of a pair
    for (int i = 0; i < 40; i++) begin
      stop_in_frame();
      cut_stream();
      writer_on = 1'b1;
      wait_core($urandom_range(10, 40));
    end
    report("cut frames");

    // Close of a half pair after a cut
    for (int i = 0; i < 20; i++) begin
      stop_in_frame();
      cut_stream();
      wait_core($urandom_range(0, 4));
      close = 1'b1;
      wait_core(1);
      close = 1'b0;
      wait_core(8);
      if (closing || dut.half_valid_q) begin
        $error("half pair not closed");
        errors++;
      end
      writer_on = 1'b1;
      wait_core($urandom_range(10, 40));
    end
    report("closed half pairs");

    // Overflow with single blocks
    wait_core(200);
    stop_in_frame();
    cut_stream();
    overflow_before = overflow_total;
    singles_only = 1'b1;
    writer_on = 1'b1;
    wait_core(50);
    ignore_level = 1'b1;
    ready_percent = 0;
    wait_core(400);
    ready_percent = 100;
    ignore_level = 1'b0;
    wait_core(200);
    singles_only = 1'b0;
    if (overflow_total == overflow_before) begin
      $error("overflow phase gave no overflow");
      errors++;
    end
    report("overflow");

    // Core reset alone inside a frame
    for (int i = 0; i < 4; i++) begin
      stop_in_frame();
      cut_stream();
      core_rst_n_port = 1'b0;
      foreach (written[n]) begin
        if (n > last_number) begin
          lost[n] = 1'b1;
        end
      end
      wait_core(100);
      core_rst_n_port = 1'b1;
      wait_core(20);
      writer_on = 1'b1;
      wait_core(500);
    end
    report("core resets");

    // Drain and judge. The close sends a last half pair, as the flush does.
    writer_on = 1'b0;
    wait_core(4);
    close = 1'b1;
    wait_core(1);
    close = 1'b0;
    wait_core(200);
    foreach (written[n]) begin
      if (n > last_number) begin
        judge_missing(n);
      end
    end
    if (missing_first != overflow_total) begin
      $error("%0d single blocks missing, %0d overflows counted", missing_first, overflow_total);
      errors++;
    end
    if (underflow_core_total != underflow_tx_total) begin
      $error("%0d underflows reached the core side, %0d happened", underflow_core_total, underflow_tx_total);
      errors++;
    end
    if (overflow_total == 0 || underflow_tx_total == 0 || aborts_seen == 0 || cw_seen < 100) begin
      $error("a case was not exercised");
      errors++;
    end
    report("end");
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
