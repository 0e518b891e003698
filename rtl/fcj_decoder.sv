// Block decoder: one 66-bit block into two 34-bit transmission words. The
// first stage classifies the block and takes the byte parities, the second
// builds the words with their parity and replaces a code error by two error
// words.
module fcj_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic        in_cw,
  output logic        out_valid,
  output logic [67:0] out_words,
  output logic [1:0]  frames,
  output logic        code_error,
  output logic        codeword
);

  localparam logic [33:0] ERROR_WORD = {1'b1, 1'b1, 32'hFEFEFEBC};
  localparam logic [7:0]  COMMA = 8'hBC;
  localparam logic [7:0]  SOF_BYTE = 8'hB5;

  logic [63:0] payload;
  logic        data_header;
  logic        control_header;
  logic        type_1e;
  logic        type_78;
  logic        type_ff;

  logic        valid_q;
  logic [63:0] payload_q;
  logic        data_q;
  logic        type_1e_q;
  logic        type_78_q;
  logic        type_ff_q;
  logic        error_q;
  logic        sof0_q;
  logic        sof1_q;
  logic        cw_q;
  logic [7:0]  byte_parity_q;

  logic [33:0] word0;
  logic [33:0] word1;

  // Classify
  assign payload = in_block[65:2];
  assign data_header = (in_block[1:0] == 2'b10);
  assign control_header = (in_block[1:0] == 2'b01);
  assign type_1e = control_header && (payload[7:0] == 8'h1E) && (payload[63:56] == 8'h00);
  assign type_78 = control_header && (payload[7:0] == 8'h78);
  assign type_ff = control_header && (payload[7:0] == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      payload_q <= payload;
      data_q <= data_header;
      type_1e_q <= type_1e;
      type_78_q <= type_78;
      type_ff_q <= type_ff;
      error_q <= !(data_header || type_1e || type_78 || type_ff);
      sof0_q <= (type_1e || type_78) && (payload[15:8] == SOF_BYTE);
      sof1_q <= (type_1e && (payload[39:32] == SOF_BYTE)) || (type_ff && (payload[47:40] == SOF_BYTE));
      cw_q <= in_cw;
      for (int i = 0; i < 8; i++) begin
        byte_parity_q[i] <= ^payload[8 * i +: 8];
      end
    end
  end

  // Words with even parity. The comma byte and the control flag together add
  // no parity, so only the carried bytes count.
  always_comb begin
    if (data_q) begin
      word0 = {^byte_parity_q[3:0], 1'b0, payload_q[31:0]};
      word1 = {^byte_parity_q[7:4], 1'b0, payload_q[63:32]};
    end else if (type_1e_q) begin
      word0 = {^byte_parity_q[3:1], 1'b1, payload_q[31:8], COMMA};
      word1 = {^byte_parity_q[6:4], 1'b1, payload_q[55:32], COMMA};
    end else if (type_78_q) begin
      word0 = {^byte_parity_q[3:1], 1'b1, payload_q[31:8], COMMA};
      word1 = {^byte_parity_q[7:4], 1'b0, payload_q[63:32]};
    end else if (type_ff_q) begin
      word0 = {^byte_parity_q[4:1], 1'b0, payload_q[39:8]};
      word1 = {^byte_parity_q[7:5], 1'b1, payload_q[63:40], COMMA};
    end else begin
      word0 = ERROR_WORD;
      word1 = ERROR_WORD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      frames <= 2'd0;
      code_error <= 1'b0;
      codeword <= 1'b0;
    end else begin
      out_valid <= valid_q;
      frames <= {1'b0, valid_q && sof0_q} + {1'b0, valid_q && sof1_q};
      code_error <= valid_q && error_q;
      codeword <= valid_q && cw_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      out_words <= {word1, word0};
    end
  end

endmodule
