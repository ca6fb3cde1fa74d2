module dma_engine #(
  parameter int CHANNELS  = 8,
  parameter int BYTES     = 8,
  parameter int SEG_BYTES = 256,
  parameter int READS     = 8,
  parameter int TOKENS    = 4,
  parameter int ADDR_W    = 32,
  parameter int LEN_W     = 16,
  parameter bit WRAP      = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_rst_n,

  input  logic [CHANNELS-1:0]        start_toggle,
  input  logic [CHANNELS-1:0][5:0]   first,
  input  logic [CHANNELS-1:0]        high,
  input  logic                       desc_toggle,
  input  logic                       desc_write,
  input  logic [9:0]                 desc_addr,
  input  logic [15:0]                desc_wdata,
  output logic                       desc_ack_toggle,
  output logic [15:0]                desc_rdata,
  output logic [CHANNELS-1:0]        done_toggle,
  output logic [CHANNELS-1:0]        busy,
  output logic [CHANNELS-1:0]        done,
  output logic [CHANNELS-1:0][5:0]   current,
  output logic [CHANNELS-1:0][31:0]  crc,

  output logic                       mem_rd_valid,
  input  logic                       mem_rd_ready,
  output logic [ADDR_W-1:0]          mem_rd_addr,
  input  logic                       mem_rsp_valid,
  output logic                       mem_rsp_ready,
  input  logic [8*BYTES-1:0]         mem_rsp_data,
  output logic                       mem_wr_valid,
  input  logic                       mem_wr_ready,
  output logic [ADDR_W-1:0]          mem_wr_addr,
  output logic [8*BYTES-1:0]         mem_wr_data,
  output logic [BYTES-1:0]           mem_wr_strb
);

  localparam int WIDTH   = 8 * BYTES;
  localparam int LOG_B   = $clog2(BYTES);
  localparam int CH_W    = CHANNELS > 1 ? $clog2(CHANNELS) : 1;
  localparam int SEG_W   = $clog2(SEG_BYTES + 1);
  localparam int TOKEN_W = 1 + CH_W + 5 + LOG_B + SEG_W + ADDR_W;
  // reads of one segment at most, since its first and last words may be partial
  localparam int SEG_WORDS = (SEG_BYTES + 2 * BYTES - 2) / BYTES;
  localparam int READS_W   = $clog2(SEG_WORDS + 1);
  // The data buffer holds every segment in the token queue and the one being written, so
  // the read master never waits for room in it.
  localparam int DEPTH     = (TOKENS + 1) * SEG_WORDS;
  localparam int FIELDS  = 10;
  // an address of 16 bits or fewer ignores the high words of its descriptor fields
  localparam int LOW     = ADDR_W < 16 ? ADDR_W - 1 : 15;
  localparam int HIGH    = ADDR_W > 16 ? ADDR_W - 1 : 16;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] FETCH = 2'd1;
  localparam logic [1:0] MOVE  = 2'd2;
  localparam logic [1:0] FLUSH = 2'd3;

  localparam logic [1:0] JOB_IDLE    = 2'd0;
  localparam logic [1:0] JOB_FETCH   = 2'd1;
  localparam logic [1:0] JOB_SEGMENT = 2'd2;
  localparam logic [1:0] JOB_READ    = 2'd3;

  function automatic logic [ADDR_W-1:0] wrap_mask(input logic [4:0] wrap);
    if (!WRAP)
      return '1;
    return wrap == 0 ? '1 : ADDR_W'(((32'd1 << wrap) - 1) | 32'(BYTES - 1));
  endfunction

  function automatic logic [ADDR_W-1:0] advance(input logic [ADDR_W-1:0] address,
                                                input logic [ADDR_W-1:0] step,
                                                input logic [ADDR_W-1:0] mask);
    return (address & ~mask) | ((address + step) & mask);
  endfunction

  // channel table
  logic [1:0]        ch_state     [CHANNELS];
  logic              ch_high      [CHANNELS];
  logic              ch_done      [CHANNELS];
  logic [5:0]        ch_desc      [CHANNELS];
  logic [ADDR_W-1:0] ch_src       [CHANNELS];
  logic [ADDR_W-1:0] ch_dst       [CHANNELS];
  logic [ADDR_W-1:0] ch_src_row   [CHANNELS];
  logic [ADDR_W-1:0] ch_dst_row   [CHANNELS];
  logic [LEN_W:0]    ch_length    [CHANNELS];
  logic [LEN_W:0]    ch_row_left  [CHANNELS];
  logic [LEN_W:0]    ch_rows_left [CHANNELS];
  logic [15:0]       ch_sstride   [CHANNELS];
  logic [15:0]       ch_dstride   [CHANNELS];
  logic [4:0]        ch_swrap     [CHANNELS];
  logic [4:0]        ch_dwrap     [CHANNELS];
  logic [5:0]        ch_next      [CHANNELS];
  logic              ch_last      [CHANNELS];
  logic [31:0]       ch_crc       [CHANNELS];

  always_comb
    for (int c = 0; c < CHANNELS; c++) begin
      busy[c]    = ch_state[c] != IDLE;
      done[c]    = ch_done[c];
      current[c] = ch_desc[c];
      crc[c]     = ch_crc[c];
    end

  // requests from the register port
  logic [CHANNELS-1:0] start_seen, start_event;
  logic                desc_seen, desc_new, desc_pending, desc_issued;
  logic                desc_grant, desc_rsp_bus;
  logic [CHANNELS-1:0] done_event;

  assign start_event = start_toggle ^ start_seen;

  // A descriptor access may go to the memory on the edge that first sees its toggle, and
  // waits in desc_pending only while the memory is busy. The register port carries the
  // access one bus edge after it takes it, so this keeps the read of an idle engine within
  // five bus cycles (doc/dma.rst, Memory map).
  assign desc_new = rst_n && desc_toggle != desc_seen;

  // The toggles follow the register port even while the engine is reset, so that a start or
  // descriptor access taken then is dropped, not carried out after the release.
  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) begin
      start_seen      <= '0;
      desc_seen       <= 1'b0;
      desc_ack_toggle <= 1'b0;
      done_toggle     <= '0;
    end else begin
      start_seen  <= start_toggle;
      desc_seen   <= desc_toggle;
      done_toggle <= done_toggle ^ done_event;
      if ((desc_grant && desc_write) || (desc_rsp_bus && desc_issued))
        desc_ack_toggle <= ~desc_ack_toggle;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_pending <= 1'b0;
      desc_issued  <= 1'b0;
    end else begin
      if (desc_new)
        desc_pending <= 1'b1;
      if (desc_grant) begin
        desc_pending <= 1'b0;
        desc_issued  <= !desc_write;
      end
      if (desc_rsp_bus)
        desc_issued <= 1'b0;
    end

  // descriptor memory port; the register port goes first
  logic [1:0]       job;
  logic [CH_W-1:0]  job_channel;
  logic [3:0]       field_issue;
  logic             fetch_issue, fetch_grant, desc_rsp_field;
  logic             desc_ready, desc_rsp_valid;
  logic [15:0]      desc_rsp_data;
  logic [4:0]       desc_rsp_tag;

  assign fetch_issue    = job == JOB_FETCH && 32'(field_issue) != FIELDS;
  assign desc_grant     = desc_ready && (desc_pending || desc_new);
  assign fetch_grant    = desc_ready && !desc_pending && !desc_new && fetch_issue;
  assign desc_rsp_bus   = desc_rsp_valid && desc_rsp_tag[4];
  assign desc_rsp_field = desc_rsp_valid && !desc_rsp_tag[4];

  dma_sram #(
    .WIDTH (16),
    .WORDS (1024),
    .TAG_W (5)
  ) descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (desc_pending || desc_new || fetch_issue),
    .req_ready (desc_ready),
    .req_write ((desc_pending || desc_new) && desc_write),
    .req_addr  (desc_pending || desc_new ? desc_addr : {ch_desc[job_channel], field_issue}),
    .req_wdata (desc_wdata),
    .req_tag   ({desc_pending || desc_new, field_issue}),
    .rsp_valid (desc_rsp_valid),
    .rsp_data  (desc_rsp_data),
    .rsp_tag   (desc_rsp_tag)
  );

  always_ff @(posedge clk)
    if (desc_rsp_bus)
      desc_rdata <= desc_rsp_data;

  // scheduler: round robin within each priority level, high level first; a single
  // channel gets a second slot that never asks, so that the search stays in range
  logic [2**CH_W-1:0] eligible, urgent, candidates;
  logic [CH_W-1:0]    pointer_high, pointer_low, pointer, pick;
  logic               any_ready, pick_urgent, tokens_full;

  always_comb begin
    eligible = '0;
    urgent   = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      eligible[c] = ch_state[c] == FETCH || (ch_state[c] == MOVE && !tokens_full);
      urgent[c]   = eligible[c] && ch_high[c];
    end
    pick_urgent = |urgent;
    candidates  = pick_urgent ? urgent : eligible;
    pointer     = pick_urgent ? pointer_high : pointer_low;
    any_ready   = |eligible;
    pick        = pointer;
    for (int i = CHANNELS; i >= 1; i--)
      if (candidates[CH_W'(32'(pointer) + i)])
        pick = CH_W'(32'(pointer) + i);
  end

  // segment of the granted channel: at most SEG_BYTES of the current row
  logic [ADDR_W-1:0]  seg_src, seg_dst, seg_src_mask, seg_dst_mask;
  logic [LEN_W:0]     seg_row_left;
  logic [SEG_W-1:0]   seg_length;
  logic               seg_row_end, seg_desc_end;
  logic [ADDR_W-1:0]  next_src, next_dst, next_src_row, next_dst_row;
  logic [READS_W-1:0] seg_reads;

  assign seg_src      = ch_src[job_channel];
  assign seg_dst      = ch_dst[job_channel];
  assign seg_src_mask = wrap_mask(ch_swrap[job_channel]);
  assign seg_dst_mask = wrap_mask(ch_dwrap[job_channel]);
  assign seg_row_left = ch_row_left[job_channel];
  assign seg_length   = 32'(seg_row_left) > SEG_BYTES ? SEG_W'(SEG_BYTES) : SEG_W'(seg_row_left);
  assign seg_row_end  = 32'(seg_row_left) <= SEG_BYTES;
  assign seg_desc_end = seg_row_end && ch_rows_left[job_channel] == 1;
  assign next_src     = advance(seg_src, ADDR_W'(seg_length), seg_src_mask);
  assign next_dst     = advance(seg_dst, ADDR_W'(seg_length), seg_dst_mask);
  assign next_src_row = advance(ch_src_row[job_channel], ADDR_W'($signed(ch_sstride[job_channel])), seg_src_mask);
  assign next_dst_row = advance(ch_dst_row[job_channel], ADDR_W'($signed(ch_dstride[job_channel])), seg_dst_mask);
  assign seg_reads    = READS_W'((32'(seg_src[LOG_B-1:0]) + 32'(seg_length) + BYTES - 1) >> LOG_B);

  // segments waiting for their writes
  logic [TOKEN_W-1:0] token_in, token;
  logic               token_push, token_pop, tokens_empty;

  assign token_push = job == JOB_SEGMENT;
  assign token_in   = {seg_desc_end && ch_last[job_channel], job_channel, ch_dwrap[job_channel],
                       seg_src[LOG_B-1:0], seg_length, seg_dst};

  dma_fifo #(
    .WIDTH (TOKEN_W),
    .DEPTH (TOKENS)
  ) segments (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (token_push),
    .push_data (token_in),
    .pop       (token_pop),
    .head      (token),
    .empty     (tokens_empty),
    .full      (tokens_full),
    .count     ()
  );

  // read master with outstanding-read tracking
  logic [ADDR_W-1:0]          read_addr, read_mask;
  logic [READS_W-1:0]         reads_left;
  logic [$clog2(READS+1)-1:0] outstanding, responses_count;
  logic                       read_load, response_push, responses_empty, buffer_push;
  logic [WIDTH-1:0]           response;
  logic                       word_valid, word_pop;
  logic [WIDTH-1:0]           word;

  // a read is made only when the response queue has room for it
  assign read_load     = job == JOB_READ && reads_left != 0 && (!mem_rd_valid || mem_rd_ready)
                         && 32'(outstanding) + 32'(responses_count) < READS;
  assign response_push = mem_rsp_valid && mem_rsp_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_rd_valid  <= 1'b0;
      mem_rsp_ready <= 1'b0;
      outstanding   <= '0;
    end else begin
      mem_rsp_ready <= 1'b1;
      if (read_load)
        mem_rd_valid <= 1'b1;
      else if (mem_rd_ready)
        mem_rd_valid <= 1'b0;
      outstanding <= outstanding + read_load - response_push;
    end

  always_ff @(posedge clk)
    if (read_load)
      mem_rd_addr <= read_addr;

  dma_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (READS)
  ) responses (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (response_push),
    .push_data (mem_rsp_data),
    .pop       (buffer_push),
    .head      (response),
    .empty     (responses_empty),
    .full      (),
    .count     (responses_count)
  );

  dma_buffer #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (!responses_empty),
    .push_ready (buffer_push),
    .push_data  (response),
    .pop_valid  (word_valid),
    .pop        (word_pop),
    .pop_data   (word)
  );

  // write master, alignment and checksum
  logic [CH_W-1:0] drain_channel;
  logic            crc_store, channel_done;
  logic [31:0]     crc_value;

  dma_drain #(
    .BYTES  (BYTES),
    .CH_W   (CH_W),
    .SEG_W  (SEG_W),
    .ADDR_W (ADDR_W),
    .WRAP   (WRAP)
  ) drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .token_valid   (!tokens_empty),
    .token_pop     (token_pop),
    .token_channel (token[ADDR_W+SEG_W+LOG_B+5 +: CH_W]),
    .token_dst     (token[ADDR_W-1:0]),
    .token_wrap    (token[ADDR_W+SEG_W+LOG_B +: 5]),
    .token_offset  (token[ADDR_W+SEG_W +: LOG_B]),
    .token_length  (token[ADDR_W +: SEG_W]),
    .token_final   (token[TOKEN_W-1]),
    .word_valid    (word_valid),
    .word_pop      (word_pop),
    .word          (word),
    .channel       (drain_channel),
    .crc_load      (ch_crc[token[ADDR_W+SEG_W+LOG_B+5 +: CH_W]]),
    .crc_store     (crc_store),
    .crc_value     (crc_value),
    .channel_done  (channel_done),
    .wr_valid      (mem_wr_valid),
    .wr_ready      (mem_wr_ready),
    .wr_addr       (mem_wr_addr),
    .wr_data       (mem_wr_data),
    .wr_strb       (mem_wr_strb)
  );

  always_comb
    for (int c = 0; c < CHANNELS; c++)
      done_event[c] = channel_done && 32'(drain_channel) == c;

  // jobs and channel state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      job          <= JOB_IDLE;
      job_channel  <= '0;
      field_issue  <= '0;
      pointer_high <= '0;
      pointer_low  <= '0;
      read_addr    <= '0;
      read_mask    <= '0;
      reads_left   <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        ch_state[c]     <= IDLE;
        ch_high[c]      <= 1'b0;
        ch_done[c]      <= 1'b0;
        ch_desc[c]      <= '0;
        ch_src[c]       <= '0;
        ch_dst[c]       <= '0;
        ch_src_row[c]   <= '0;
        ch_dst_row[c]   <= '0;
        ch_length[c]    <= '0;
        ch_row_left[c]  <= '0;
        ch_rows_left[c] <= '0;
        ch_sstride[c]   <= '0;
        ch_dstride[c]   <= '0;
        ch_swrap[c]     <= '0;
        ch_dwrap[c]     <= '0;
        ch_next[c]      <= '0;
        ch_last[c]      <= 1'b0;
        ch_crc[c]       <= 32'hffff_ffff;
      end
    end else begin
      // start of an idle channel; a start of a busy one is ignored
      for (int c = 0; c < CHANNELS; c++)
        if (start_event[c] && ch_state[c] == IDLE) begin
          ch_state[c] <= FETCH;
          ch_desc[c]  <= first[c];
          ch_high[c]  <= high[c];
          ch_done[c]  <= 1'b0;
          ch_crc[c]   <= 32'hffff_ffff;
        end

      // descriptor fields, as they are read
      if (desc_rsp_field)
        case (desc_rsp_tag[3:0])
          4'd0: begin
            ch_src[job_channel][LOW:0]     <= desc_rsp_data[LOW:0];
            ch_src_row[job_channel][LOW:0] <= desc_rsp_data[LOW:0];
          end
          // high halves hold the address bits above 15, if there are any
          4'd1:
            if (ADDR_W > 16) begin
              ch_src[job_channel][HIGH:16]     <= desc_rsp_data[HIGH-16:0];
              ch_src_row[job_channel][HIGH:16] <= desc_rsp_data[HIGH-16:0];
            end
          4'd2: begin
            ch_dst[job_channel][LOW:0]     <= desc_rsp_data[LOW:0];
            ch_dst_row[job_channel][LOW:0] <= desc_rsp_data[LOW:0];
          end
          4'd3:
            if (ADDR_W > 16) begin
              ch_dst[job_channel][HIGH:16]     <= desc_rsp_data[HIGH-16:0];
              ch_dst_row[job_channel][HIGH:16] <= desc_rsp_data[HIGH-16:0];
            end
          4'd4: begin
            ch_length[job_channel]   <= (LEN_W+1)'(desc_rsp_data[LEN_W-1:0]) + 1'b1;
            ch_row_left[job_channel] <= (LEN_W+1)'(desc_rsp_data[LEN_W-1:0]) + 1'b1;
          end
          4'd5: ch_rows_left[job_channel] <= (LEN_W+1)'(desc_rsp_data[LEN_W-1:0]) + 1'b1;
          4'd6: ch_sstride[job_channel] <= desc_rsp_data;
          4'd7: ch_dstride[job_channel] <= desc_rsp_data;
          4'd8: begin
            ch_swrap[job_channel] <= desc_rsp_data[4:0];
            ch_dwrap[job_channel] <= desc_rsp_data[12:8];
          end
          default: begin
            ch_next[job_channel]  <= desc_rsp_data[5:0];
            ch_last[job_channel]  <= desc_rsp_data[15];
            ch_state[job_channel] <= MOVE;
          end
        endcase

      case (job)
        JOB_IDLE:
          if (any_ready) begin
            job_channel <= pick;
            field_issue <= '0;
            job         <= ch_state[pick] == FETCH ? JOB_FETCH : JOB_SEGMENT;
            if (pick_urgent)
              pointer_high <= pick;
            else
              pointer_low <= pick;
          end

        // the last field's response ends the fetch
        JOB_FETCH: begin
          if (fetch_grant)
            field_issue <= field_issue + 1'b1;
          if (desc_rsp_field && 32'(desc_rsp_tag[3:0]) == FIELDS - 1)
            job <= JOB_IDLE;
        end

        JOB_SEGMENT: begin
          read_addr  <= {seg_src[ADDR_W-1:LOG_B], LOG_B'(0)};
          read_mask  <= seg_src_mask;
          reads_left <= seg_reads;
          job        <= JOB_READ;
          if (seg_row_end) begin
            ch_src[job_channel]       <= next_src_row;
            ch_dst[job_channel]       <= next_dst_row;
            ch_src_row[job_channel]   <= next_src_row;
            ch_dst_row[job_channel]   <= next_dst_row;
            ch_row_left[job_channel]  <= ch_length[job_channel];
            ch_rows_left[job_channel] <= ch_rows_left[job_channel] - 1'b1;
            if (seg_desc_end) begin
              if (ch_last[job_channel]) begin
                ch_state[job_channel] <= FLUSH;
              end else begin
                ch_state[job_channel] <= FETCH;
                ch_desc[job_channel]  <= ch_next[job_channel];
              end
            end
          end else begin
            ch_src[job_channel]      <= next_src;
            ch_dst[job_channel]      <= next_dst;
            ch_row_left[job_channel] <= seg_row_left - (LEN_W+1)'(seg_length);
          end
        end

        default: begin
          if (read_load) begin
            read_addr  <= advance(read_addr, ADDR_W'(BYTES), read_mask);
            reads_left <= reads_left - 1'b1;
          end
          if (reads_left == 0)
            job <= JOB_IDLE;
        end
      endcase

      if (crc_store)
        ch_crc[drain_channel] <= crc_value;
      if (channel_done) begin
        ch_state[drain_channel] <= IDLE;
        ch_done[drain_channel]  <= 1'b1;
      end
    end

endmodule
