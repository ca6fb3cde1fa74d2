module dma_drain #(
  parameter int BYTES  = 8,
  parameter int CH_W   = 3,
  parameter int SEG_W  = 9,
  parameter int ADDR_W = 32,
  parameter bit WRAP   = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        token_valid,
  output logic                        token_pop,
  input  logic [CH_W-1:0]             token_channel,
  input  logic [ADDR_W-1:0]           token_dst,
  input  logic [4:0]                  token_wrap,
  input  logic [$clog2(BYTES)-1:0]    token_offset,
  input  logic [SEG_W-1:0]            token_length,
  input  logic                        token_final,

  input  logic                        word_valid,
  output logic                        word_pop,
  input  logic [8*BYTES-1:0]          word,

  output logic [CH_W-1:0]             channel,
  input  logic [31:0]                 crc_load,
  output logic                        crc_store,
  output logic [31:0]                 crc_value,
  output logic                        channel_done,

  output logic                        wr_valid,
  input  logic                        wr_ready,
  output logic [ADDR_W-1:0]           wr_addr,
  output logic [8*BYTES-1:0]          wr_data,
  output logic [BYTES-1:0]            wr_strb
);

  localparam int WIDTH   = 8 * BYTES;
  localparam int LOG_B   = $clog2(BYTES);
  localparam int WORDS_W = SEG_W - LOG_B + 2;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] PRIME  = 2'd1;
  localparam logic [1:0] MOVE   = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  function automatic logic [ADDR_W-1:0] wrap_mask(input logic [4:0] wrap);
    if (!WRAP)
      return '1;
    return wrap == 0 ? '1 : ADDR_W'(((32'd1 << wrap) - 1) | 32'(BYTES - 1));
  endfunction

  logic [1:0]         state;
  logic [ADDR_W-1:0]  address, mask;
  logic [LOG_B-1:0]   shift, low;
  logic [WORDS_W-1:0] sources, words;
  logic [SEG_W-1:0]   bytes;
  logic               final_segment;
  logic [WIDTH-1:0]   previous;

  // segment geometry
  logic [LOG_B-1:0]   dst_offset;
  logic [WORDS_W-1:0] source_words, dest_words;
  logic               prime;

  assign dst_offset   = token_dst[LOG_B-1:0];
  assign source_words = WORDS_W'((32'(token_offset) + 32'(token_length) + BYTES - 1) >> LOG_B);
  assign dest_words   = WORDS_W'((32'(dst_offset) + 32'(token_length) + BYTES - 1) >> LOG_B);
  assign prime        = token_offset >= dst_offset;

  // byte shifter and byte enables
  logic               need, step;
  logic [WIDTH-1:0]   current, aligned;
  logic [2*WIDTH-1:0] pair;
  logic [LOG_B:0]     take;
  logic [BYTES-1:0]   strobe;

  assign need    = sources != 0;
  assign current = need ? word : '0;
  assign pair    = {current, previous} >> (8 * shift);
  assign aligned = pair[WIDTH-1:0];
  assign take    = 32'(bytes) < BYTES - 32'(low) ? (LOG_B+1)'(bytes) : (LOG_B+1)'(BYTES - 32'(low));

  always_comb
    for (int j = 0; j < BYTES; j++)
      strobe[j] = j >= 32'(low) && j < 32'(low) + 32'(take);

  assign step      = state == MOVE && (!need || word_valid) && (!wr_valid || wr_ready);
  assign token_pop = state == IDLE && token_valid;
  assign word_pop  = (state == PRIME && word_valid) || (step && need);

  // checksum, a cycle behind the write
  logic                 crc_valid;
  logic [WIDTH-1:0]     crc_data;
  logic [LOG_B:0]       crc_count;
  logic [31:0]          crc, crc_next;

  dma_crc #(
    .BYTES (BYTES)
  ) checksum (
    .crc   (crc),
    .data  (crc_data),
    .count (crc_count),
    .next  (crc_next)
  );

  assign crc_store    = state == FINISH && !crc_valid && (!wr_valid || wr_ready);
  assign crc_value    = crc;
  assign channel_done = crc_store && final_segment;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= IDLE;
      wr_valid  <= 1'b0;
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= step;
      if (step)
        wr_valid <= 1'b1;
      else if (wr_ready)
        wr_valid <= 1'b0;
      case (state)
        IDLE:   if (token_valid) state <= prime ? PRIME : MOVE;
        PRIME:  if (word_valid) state <= MOVE;
        MOVE:   if (step && words == 1) state <= FINISH;
        FINISH: if (crc_store) state <= IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    if (token_pop) begin
      channel       <= token_channel;
      address       <= {token_dst[ADDR_W-1:LOG_B], LOG_B'(0)};
      mask          <= wrap_mask(token_wrap);
      shift         <= token_offset - dst_offset;
      low           <= dst_offset;
      sources       <= prime ? source_words - 1'b1 : source_words;
      words         <= dest_words;
      bytes         <= token_length;
      final_segment <= token_final;
      crc           <= crc_load;
    end else if (crc_valid) begin
      crc <= crc_next;
    end

    if (state == PRIME && word_valid)
      previous <= word;

    if (step) begin
      wr_addr   <= address;
      wr_data   <= aligned;
      wr_strb   <= strobe;
      crc_data  <= aligned >> (8 * low);
      crc_count <= take;
      previous  <= current;
      address   <= (address & ~mask) | ((address + ADDR_W'(BYTES)) & mask);
      low       <= '0;
      bytes     <= bytes - SEG_W'(take);
      words     <= words - 1'b1;
      if (need)
        sources <= sources - 1'b1;
    end
  end

endmodule
