// Jam-rule matcher shared by both directions. A header from either direction
// waits in its holding register, and one header a cycle is taken into the
// compare register, alternating between the directions when both wait. The
// first compare cycle reduces every header word of every rule to one match
// bit, and the second combines them and picks the lowest rule that hits
// straight into the verdict registers of the header's direction. A rule with
// its limit set gives only as many verdicts as its jam count, which each of
// its verdicts lowers by one in the cycle after its second compare cycle.
// Registers that load rarely (rules, holding, select, verdict and read data)
// sit behind clock gates of their own below the regional gate.
module fcj_jam_match #(
  parameter int JAM_RULES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,

  input  logic [7:0]   trig_in_q,

  input  logic         hdr_a_valid,
  input  logic [3:0]   hdr_a_tag,
  input  logic [191:0] hdr_a_data,
  input  logic         hdr_b_valid,
  input  logic [3:0]   hdr_b_tag,
  input  logic [191:0] hdr_b_data,

  output logic         vrd_a_valid,
  output logic [3:0]   vrd_a_tag,
  output logic         vrd_a_hit,
  output logic [3:0]   vrd_a_rule,
  output logic [2:0]   vrd_a_action,
  output logic [3:0]   vrd_a_count,
  output logic         vrd_b_valid,
  output logic [3:0]   vrd_b_tag,
  output logic         vrd_b_hit,
  output logic [3:0]   vrd_b_rule,
  output logic [2:0]   vrd_b_action,
  output logic [3:0]   vrd_b_count,

  output logic         hit_valid,
  output logic         hit_dir,
  output logic [3:0]   hit_rule,
  output logic [JAM_RULES-1:0] hit_last,

  output logic [15:0]  held_a_tags,
  output logic [15:0]  held_b_tags
);

  // Rule registers, held in g_rule
  logic [JAM_RULES-1:0][5:0][31:0] rule_value;
  logic [JAM_RULES-1:0][5:0][31:0] rule_mask;
  logic [JAM_RULES-1:0][2:0]       rule_action;
  logic [JAM_RULES-1:0][3:0]       rule_count;
  logic [JAM_RULES-1:0]            rule_enable;
  logic [JAM_RULES-1:0]            rule_dir_a;
  logic [JAM_RULES-1:0]            rule_dir_b;
  logic [JAM_RULES-1:0][2:0]       rule_trig_select;
  logic [JAM_RULES-1:0]            rule_trig_enable;
  logic [JAM_RULES-1:0]            rule_limit;
  logic [JAM_RULES-1:0][7:0]       rule_jam_count;

  // Register bus
  logic                            req_q;
  logic                            answer_q;
  logic                            write_q;
  logic [11:0]                     addr_q;
  logic [31:0]                     wdata_q;
  logic [31:0]                     load_data;
  logic [JAM_RULES-1:0]            rule_select;
  logic [JAM_RULES-1:0][5:0]       value_select;
  logic [JAM_RULES-1:0][5:0]       mask_select;
  logic [JAM_RULES-1:0]            action_select;
  logic [JAM_RULES-1:0][23:0]      action_word;
  logic                            info_select;
  logic [31:0]                     read_word;

  // Header take
  logic                            hold_a_valid_q;
  logic                            hold_a_loaded_q;
  logic [3:0]                      hold_a_tag_q;
  logic [191:0]                    hold_a_data_q;
  logic                            hold_b_valid_q;
  logic [3:0]                      hold_b_tag_q;
  logic [191:0]                    hold_b_data_q;
  logic                            take_a;
  logic                            take_b;
  logic                            prefer_b_q;
  logic                            sel_valid_q;
  logic                            sel_dir_q;
  logic [3:0]                      sel_tag_q;
  logic [191:0]                    sel_data_q;

  // Compare
  logic [JAM_RULES-1:0][5:0]       word_match;
  logic                            written_ready;
  logic [JAM_RULES-1:0]            rule_ready;
  logic [JAM_RULES-1:0][5:0]       word_match_q;
  logic                            cmp_valid_q;
  logic                            cmp_dir_q;
  logic [3:0]                      cmp_tag_q;

  // Jam limit
  logic [JAM_RULES-1:0]            action_written_q;
  logic [JAM_RULES-1:0]            rule_lower;
  logic [JAM_RULES-1:0]            rule_spent;

  // Priority tree, padded to 16 leaves
  logic [15:0]                     leaf_hit;
  logic [15:0][10:0]               leaf_verdict;
  logic [7:0]                      pair_hit;
  logic [7:0][10:0]                pair_verdict;
  logic [3:0]                      quad_hit;
  logic [3:0][10:0]                quad_verdict;
  logic [1:0]                      octet_hit;
  logic [1:0][10:0]                octet_verdict;
  logic                            any_hit;
  logic [10:0]                     first_verdict;
  logic [10:0]                     verdict;
  logic                            load_a;
  logic                            load_b;

  // Gated clocks
  logic                            hold_a_clk;
  logic                            hold_b_clk;
  logic                            select_clk;
  logic                            verdict_clk;
  logic                            answer_clk;

  // Bus input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_q <= 1'b0;
      answer_q <= 1'b0;
    end else begin
      req_q <= bus_req;
      answer_q <= req_q;
    end
  end

  always_ff @(posedge core_clk) begin
    write_q <= bus_write;
    addr_q <= bus_addr;
    wdata_q <= bus_wdata;
  end

  // Address decode
  always_comb begin
    for (int r = 0; r < JAM_RULES; r++) begin
      rule_select[r] = req_q && (addr_q[11:5] == 7'(r));
      for (int w = 0; w < 6; w++) begin
        value_select[r][w] = rule_select[r] && (addr_q[4:0] == 5'(w));
        mask_select[r][w] = rule_select[r] && (addr_q[4:0] == 5'(w + 8));
      end
      action_select[r] = rule_select[r] && (addr_q[4:0] == 5'h10);
    end
  end

  assign info_select = req_q && (addr_q == 12'hFFF);

  // A reset loads zeros through the write path, so the rule flops need no
  // reset gate of their own.
  assign load_data = core_rst_n ? wdata_q : 32'd0;

  // A limited rule's count falls with each of its verdicts, taken from the
  // registered hit so that the gate below sees a registered enable. A verdict
  // judged in the cycle of an ACTION write was judged on the old rule, so it
  // leaves the written count alone.
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < JAM_RULES; r++) begin
      action_written_q[r] <= write_q && action_select[r];
    end
  end

  always_comb begin
    for (int r = 0; r < JAM_RULES; r++) begin
      rule_lower[r] = hit_valid && (hit_rule == 4'(r)) && rule_limit[r] && !action_written_q[r];
    end
  end

  // Spent mark: the lowering that takes a count of 1 to 0, unless an ACTION
  // write loads in the same cycle. The trigger bus takes it with the live hit.
  always_comb begin
    for (int r = 0; r < JAM_RULES; r++) begin
      hit_last[r] = rule_lower[r] && (rule_jam_count[r] == 8'd1) && !(write_q && action_select[r]);
    end
  end

  // Rules, each with one gate for its values and one for its masks and action
  for (genvar r = 0; r < JAM_RULES; r++) begin : g_rule

    logic [5:0][31:0] value_q;
    logic [5:0][31:0] mask_q;
    logic [2:0]       action_q;
    logic [3:0]       count_q;
    logic             enable_q;
    logic             dir_a_q;
    logic             dir_b_q;
    logic [2:0]       trig_select_q;
    logic             trig_enable_q;
    logic             limit_q;
    logic [7:0]       jam_count_q;
    logic             value_clk;
    logic             mask_clk;

    fcj_clock_gate u_cg_value (
      .clk         (core_clk),
      .enable      (!core_rst_n || (write_q && rule_select[r] && (addr_q[4:3] == 2'b00))),
      .test_enable (test_mode),
      .gated_clk   (value_clk)
    );

    fcj_clock_gate u_cg_mask (
      .clk         (core_clk),
      .enable      (!core_rst_n || (write_q && rule_select[r] && (addr_q[4:3] != 2'b00)) || rule_lower[r]),
      .test_enable (test_mode),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge value_clk) begin
      for (int w = 0; w < 6; w++) begin
        if (!core_rst_n || (write_q && value_select[r][w])) begin
          value_q[w] <= load_data;
        end
      end
    end

    always_ff @(posedge mask_clk) begin
      for (int w = 0; w < 6; w++) begin
        if (!core_rst_n || (write_q && mask_select[r][w])) begin
          mask_q[w] <= load_data;
        end
      end
      if (!core_rst_n || (write_q && action_select[r])) begin
        action_q <= load_data[2:0];
        count_q <= load_data[7:4];
        enable_q <= load_data[8];
        dir_a_q <= load_data[9];
        dir_b_q <= load_data[10];
        trig_select_q <= load_data[14:12];
        trig_enable_q <= load_data[15];
      end
    end

    // An ACTION write in the cycle of a lowering wins
    always_ff @(posedge mask_clk) begin
      if (!core_rst_n || (write_q && action_select[r])) begin
        limit_q <= load_data[11];
        jam_count_q <= load_data[23:16];
      end else if (rule_lower[r]) begin
        jam_count_q <= jam_count_q - 8'd1;
      end
    end

    assign rule_value[r] = value_q;
    assign rule_mask[r] = mask_q;
    assign rule_action[r] = action_q;
    assign rule_count[r] = count_q;
    assign rule_enable[r] = enable_q;
    assign rule_dir_a[r] = dir_a_q;
    assign rule_dir_b[r] = dir_b_q;
    assign rule_trig_select[r] = trig_select_q;
    assign rule_trig_enable[r] = trig_enable_q;
    assign rule_limit[r] = limit_q;
    assign rule_jam_count[r] = jam_count_q;

  end

  // Read back
  always_comb begin
    for (int r = 0; r < JAM_RULES; r++) begin
      action_word[r] = {rule_jam_count[r], rule_trig_enable[r], rule_trig_select[r], rule_limit[r], rule_dir_b[r], rule_dir_a[r], rule_enable[r], rule_count[r], 1'b0, rule_action[r]};
    end
  end

  always_comb begin
    read_word = info_select ? 32'(JAM_RULES) : 32'd0;
    for (int r = 0; r < JAM_RULES; r++) begin
      for (int w = 0; w < 6; w++) begin
        read_word = read_word | (rule_value[r][w] & {32{value_select[r][w]}});
        read_word = read_word | (rule_mask[r][w] & {32{mask_select[r][w]}});
      end
      read_word = read_word | ({8'd0, action_word[r]} & {32{action_select[r]}});
    end
  end

  // The read data is 0 outside the cycle after a request, so its gate opens
  // for the request and for the return to 0.
  fcj_clock_gate u_cg_answer (
    .clk         (core_clk),
    .enable      (!core_rst_n || req_q || answer_q),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!core_rst_n) begin
      bus_rdata <= 32'd0;
    end else begin
      bus_rdata <= write_q ? 32'd0 : read_word;
    end
  end

  // Holding registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_a_valid_q <= 1'b0;
      hold_b_valid_q <= 1'b0;
    end else begin
      hold_a_valid_q <= hdr_a_valid || (hold_a_valid_q && !take_a);
      hold_b_valid_q <= hdr_b_valid || (hold_b_valid_q && !take_b);
    end
  end

  fcj_clock_gate u_cg_hold_a (
    .clk         (core_clk),
    .enable      (!core_rst_n || hdr_a_valid),
    .test_enable (test_mode),
    .gated_clk   (hold_a_clk)
  );

  fcj_clock_gate u_cg_hold_b (
    .clk         (core_clk),
    .enable      (!core_rst_n || hdr_b_valid),
    .test_enable (test_mode),
    .gated_clk   (hold_b_clk)
  );

  always_ff @(posedge hold_a_clk) begin
    if (hdr_a_valid) begin
      hold_a_tag_q <= hdr_a_tag;
      hold_a_data_q <= hdr_a_data;
    end
  end

  // A header loaded in the last cycle of a reset leaves hold_a_valid_q low, so
  // the select gate needs its own record of a load, without a reset.
  always_ff @(posedge core_clk) begin
    hold_a_loaded_q <= hdr_a_valid;
  end

  always_ff @(posedge hold_b_clk) begin
    if (hdr_b_valid) begin
      hold_b_tag_q <= hdr_b_tag;
      hold_b_data_q <= hdr_b_data;
    end
  end

  // Round robin take, with the preference turning over whenever both wait
  assign take_a = hold_a_valid_q && (!hold_b_valid_q || !prefer_b_q);
  assign take_b = hold_b_valid_q && !take_a;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prefer_b_q <= 1'b0;
      sel_valid_q <= 1'b0;
    end else begin
      if (hold_a_valid_q && hold_b_valid_q) begin
        prefer_b_q <= !prefer_b_q;
      end
      sel_valid_q <= take_a || take_b;
    end
  end

  // The select register follows holding register A unless B's header is
  // taken, so it changes only after A loads, while B's header waits, or in
  // the cycle after B's was taken.
  fcj_clock_gate u_cg_select (
    .clk         (core_clk),
    .enable      (!core_rst_n || hold_a_loaded_q || hold_b_valid_q || sel_dir_q),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_dir_q <= take_b;
    sel_tag_q <= take_b ? hold_b_tag_q : hold_a_tag_q;
    sel_data_q <= take_b ? hold_b_data_q : hold_a_data_q;
  end

  // First compare cycle, one match bit per rule and header word. An ACTION
  // write in this cycle is seen by the second compare cycle, which reads the
  // action, N and jam count, so the header takes the written enable,
  // direction bit and qualifier too. They come from the bus register without
  // the reset gate of load_data, since a reset also clears cmp_valid_q.
  assign written_ready = wdata_q[8] && (sel_dir_q ? wdata_q[10] : wdata_q[9]) && (!wdata_q[15] || trig_in_q[wdata_q[14:12]]);

  always_comb begin
    for (int r = 0; r < JAM_RULES; r++) begin
      if (write_q && action_select[r]) begin
        rule_ready[r] = written_ready;
      end else begin
        rule_ready[r] = rule_enable[r] && (sel_dir_q ? rule_dir_b[r] : rule_dir_a[r]) && (!rule_trig_enable[r] || trig_in_q[rule_trig_select[r]]);
      end
      for (int w = 0; w < 6; w++) begin
        word_match[r][w] = &(~rule_mask[r][w] | ~(sel_data_q[32*w +: 32] ^ rule_value[r][w]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmp_valid_q <= 1'b0;
    end else begin
      cmp_valid_q <= sel_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    cmp_dir_q <= sel_dir_q;
    cmp_tag_q <= sel_tag_q;
    for (int r = 0; r < JAM_RULES; r++) begin
      word_match_q[r] <= {word_match[r][5:1], word_match[r][0] && rule_ready[r]};
    end
  end

  // A limited rule is spent at a count of 0, or at 1 while its last verdict
  // lowers it, so the header one cycle behind that verdict already misses it.
  always_comb begin
    for (int r = 0; r < JAM_RULES; r++) begin
      rule_spent[r] = rule_limit[r] && ((rule_jam_count[r] == 8'd0) || ((rule_jam_count[r] == 8'd1) && rule_lower[r]));
    end
  end

  // Second compare cycle, lowest rule that hits
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      leaf_hit[r] = 1'b0;
      leaf_verdict[r] = 11'd0;
    end
    for (int r = 0; r < JAM_RULES; r++) begin
      leaf_hit[r] = &word_match_q[r] && !rule_spent[r];
      leaf_verdict[r] = {4'(r), rule_action[r], rule_count[r]};
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      pair_hit[n] = leaf_hit[2*n] || leaf_hit[2*n+1];
      pair_verdict[n] = leaf_hit[2*n] ? leaf_verdict[2*n] : leaf_verdict[2*n+1];
    end
    for (int n = 0; n < 4; n++) begin
      quad_hit[n] = pair_hit[2*n] || pair_hit[2*n+1];
      quad_verdict[n] = pair_hit[2*n] ? pair_verdict[2*n] : pair_verdict[2*n+1];
    end
    for (int n = 0; n < 2; n++) begin
      octet_hit[n] = quad_hit[2*n] || quad_hit[2*n+1];
      octet_verdict[n] = quad_hit[2*n] ? quad_verdict[2*n] : quad_verdict[2*n+1];
    end
  end

  assign any_hit = octet_hit[0] || octet_hit[1];
  assign first_verdict = octet_hit[0] ? octet_verdict[0] : octet_verdict[1];
  assign verdict = first_verdict & {11{any_hit}};

  // Verdict registers, one set per direction
  assign load_a = cmp_valid_q && !cmp_dir_q;
  assign load_b = cmp_valid_q && cmp_dir_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vrd_a_valid <= 1'b0;
      vrd_b_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      vrd_a_valid <= load_a;
      vrd_b_valid <= load_b;
      hit_valid <= cmp_valid_q && any_hit;
    end
  end

  fcj_clock_gate u_cg_verdict (
    .clk         (core_clk),
    .enable      (!core_rst_n || cmp_valid_q),
    .test_enable (test_mode),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    if (load_a) begin
      vrd_a_tag <= cmp_tag_q;
      vrd_a_hit <= any_hit;
      {vrd_a_rule, vrd_a_action, vrd_a_count} <= verdict;
    end
    if (load_b) begin
      vrd_b_tag <= cmp_tag_q;
      vrd_b_hit <= any_hit;
      {vrd_b_rule, vrd_b_action, vrd_b_count} <= verdict;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_dir <= cmp_dir_q;
    hit_rule <= first_verdict[10:7];
  end

  // Tags held from the holding to the verdict registers, by direction. The
  // rewrite stage reads them in every cycle, also while the gate is shut, to
  // drop a verdict whose tag a later frame has taken meanwhile.
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      held_a_tags[t] = (hold_a_valid_q && (hold_a_tag_q == 4'(t))) || (sel_valid_q && !sel_dir_q && (sel_tag_q == 4'(t)))
                       || (cmp_valid_q && !cmp_dir_q && (cmp_tag_q == 4'(t))) || (vrd_a_valid && (vrd_a_tag == 4'(t)));
      held_b_tags[t] = (hold_b_valid_q && (hold_b_tag_q == 4'(t))) || (sel_valid_q && sel_dir_q && (sel_tag_q == 4'(t)))
                       || (cmp_valid_q && cmp_dir_q && (cmp_tag_q == 4'(t))) || (vrd_b_valid && (vrd_b_tag == 4'(t)));
    end
  end

endmodule
