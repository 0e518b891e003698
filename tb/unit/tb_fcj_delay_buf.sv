// Unit testbench of the delay buffer
`timescale 1ns / 1ps
module tb_fcj_delay_buf;

  localparam int PIPE = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [9:0]  delay = 10'd0;
  logic        in_valid = 1'b0;
  logic [67:0] in_words = '0;
  logic        out_valid;
  logic [67:0] out_words;
  logic [1:0]  parity_errors;
  logic [9:0]  flushed;

  fcj_delay_buf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .clear         (clear),
    .delay         (delay),
    .in_valid      (in_valid),
    .in_words      (in_words),
    .out_valid     (out_valid),
    .out_words     (out_words),
    .parity_errors (parity_errors),
    .flushed       (flushed)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int arrivals = 0;
  int outputs = 0;
  int injected_out = 0;
  int parity_seen = 0;
  int arrival_at [$];
  bit corrupt_block [int];
  int stored_entry [256];
  bit fetched [int];
  int writes_seen = 0;
  int reads_requested = 0;
  int reads_seen = 0;
  int forwards_seen = 0;
  int pending_read_entry [$];

  // Even parity words that carry the block number
  function automatic logic [33:0] make_word(int number, int half);
    logic [32:0] body;
    body = {number[0], number[30:0], half[0]};
    return {^body, body};
  endfunction

  function automatic logic [67:0] make_block(int number);
    logic [67:0] block;
    block = {make_word(number, 1), make_word(number, 0)};
    if (corrupt_block.exists(number)) begin
      block[40] = ~block[40];
    end
    return block;
  endfunction

  // Stream and timing check
  always @(posedge clk) begin
    if (rst_n && !clear) begin
      int index;
      int number;
      index = -1;
      arrival_at.push_back(in_valid ? arrivals : -1);
      if (arrival_at.size() > PIPE) begin
        index = arrival_at.pop_front();
      end
      number = index - int'(delay) - 2;
      if (index >= 0 && number >= 0) begin
        if (!out_valid) begin
          $error("D=%0d: block %0d missing when block %0d arrived", delay, number, index);
          errors++;
        end else if (out_words !== make_block(number)) begin
          $error("D=%0d: block %0d wrong data %h", delay, number, out_words);
          errors++;
        end
        if (corrupt_block.exists(number)) begin
          injected_out++;
        end
      end else if (out_valid) begin
        $error("D=%0d: unexpected block out", delay);
        errors++;
      end
      if (out_valid) begin
        outputs++;
      end
      if (in_valid) begin
        arrivals++;
      end
      parity_seen += int'(parity_errors);
    end
  end

  // No macro write may replace an entry whose read is still to come
  always @(posedge clk) begin
    if (rst_n && !clear) begin
      if (dut.read_request) begin
        if (int'(dut.read_entry_q) != reads_requested % 512) begin
          $error("D=%0d: read request for entry %0d, expected %0d", delay, dut.read_entry_q, reads_requested % 512);
          errors++;
        end
        if (dut.forward) begin
          forwards_seen++;
          fetched[reads_requested] = 1'b1;
        end else begin
          pending_read_entry.push_back(reads_requested);
        end
        reads_requested++;
      end
      if (dut.sram_ce_q && dut.sram_we_q) begin
        if (writes_seen >= 256 && !fetched.exists(writes_seen - 256)) begin
          $error("D=%0d: entry %0d written over entry %0d before its read", delay, writes_seen, writes_seen - 256);
          errors++;
        end
        if (int'(dut.sram_addr_q) != writes_seen % 256) begin
          $error("D=%0d: entry %0d written to address %0d", delay, writes_seen, dut.sram_addr_q);
          errors++;
        end
        stored_entry[dut.sram_addr_q] = writes_seen;
        writes_seen++;
      end else if (dut.sram_ce_q) begin
        int entry;
        entry = pending_read_entry.pop_front();
        if (stored_entry[dut.sram_addr_q] != entry || int'(dut.sram_addr_q) != entry % 256) begin
          $error("D=%0d: read of entry %0d finds entry %0d", delay, entry, stored_entry[dut.sram_addr_q]);
          errors++;
        end
        fetched[entry] = 1'b1;
        reads_seen++;
      end
      if (dut.write_hold_q && (dut.write_request || dut.read_now)) begin
        $error("D=%0d: a request meets a held write", delay);
        errors++;
      end
    end
  end

  task automatic restart(int new_delay);
    int expected;
    expected = arrivals - outputs;
    @(negedge clk);
    delay = new_delay[9:0];
    clear = 1'b1;
    in_valid = 1'b0;
    @(negedge clk);
    clear = 1'b0;
    if (rst_n && flushed != expected[9:0]) begin
      $error("flush counted %0d blocks, expected %0d", flushed, expected);
      errors++;
    end
    arrivals = 0;
    outputs = 0;
    arrival_at.delete();
    fetched.delete();
    pending_read_entry.delete();
    corrupt_block.delete();
    writes_seen = 0;
    reads_requested = 0;
    foreach (stored_entry[i]) begin
      stored_entry[i] = -1;
    end
  endtask

  task automatic run(int new_delay, int blocks, int gap_percent);
    int sent;
    restart(new_delay);
    injected_out = 0;
    parity_seen = 0;
    sent = 0;
    for (int i = 0; i < blocks; i += 97) begin
      corrupt_block[i] = 1'b1;
    end
    while (sent < blocks) begin
      @(negedge clk);
      if ($urandom_range(99) >= gap_percent) begin
        in_valid = 1'b1;
        in_words = make_block(sent);
        sent++;
      end else begin
        in_valid = 1'b0;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (PIPE + 2) @(negedge clk);
    if (parity_seen != injected_out) begin
      $error("D=%0d: %0d parity errors counted, %0d injected", new_delay, parity_seen, injected_out);
      errors++;
    end
    $display("D=%0d gaps=%0d%%: %0d in, %0d out, %0d macro reads, %0d forwards, %0d parity errors", new_delay, gap_percent, sent, outputs, reads_seen, forwards_seen, parity_seen);
    reads_seen = 0;
    forwards_seen = 0;
  endtask

  int delays [8] = '{0, 1, 2, 3, 4, 5, 767, 768};

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    foreach (delays[i]) begin
      run(delays[i], 2400, 0);
      run(delays[i], 2400, 35);
      run(delays[i], 2400, 90);
    end
    restart(0);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
