module tile_core #(
  parameter int LANES     = 8,
  parameter int ACT_BANKS = 4,
  parameter int TAPS      = 1,
  parameter int ACC_W     = 24,
  parameter int RSP_DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_rst_n,

  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic                       cmd_write,
  input  logic [15:0]                cmd_addr,
  input  logic [31:0]                cmd_wdata,

  output logic                       rsp_push,
  output logic [31:0]                rsp_data,
  input  logic [$clog2(RSP_DEPTH):0] rsp_level
);

  localparam int RAMS    = LANES + ACT_BANKS;
  localparam int UNITS   = ACT_BANKS * LANES;
  localparam int BEATS   = 4 / TAPS;
  localparam int BEAT_W  = BEATS > 1 ? $clog2(BEATS) : 1;
  localparam int RAM_W   = $clog2(RAMS);
  localparam int UNIT_W  = UNITS > 1 ? $clog2(UNITS) : 1;
  localparam int INDEX_W = RAM_W > UNIT_W ? RAM_W : UNIT_W;

  localparam logic [2:0] SOURCE_ZERO   = 3'd0;
  localparam logic [2:0] SOURCE_RAM    = 3'd1;
  localparam logic [2:0] SOURCE_ACC    = 3'd2;
  localparam logic [2:0] SOURCE_STATUS = 3'd3;
  localparam logic [2:0] SOURCE_RESULT = 3'd4;

  logic                pass_busy;
  logic                pass_first;
  logic [7:0]          pass_word;
  logic [7:0]          pass_last;
  logic [BEAT_W-1:0]   pass_beat;
  logic                clearing;
  logic [3:0]          step_valid;
  logic [2:0]          response_valid;

  // command decode
  logic [3:0]         region, bank;
  logic               hit_weight, hit_act, hit_ram, hit_control, hit_result, hit_acc;
  logic [INDEX_W-1:0] ram_index, unit_index;

  assign region      = cmd_addr[15:12];
  assign bank        = cmd_addr[11:8];
  assign hit_weight  = region == 4'h0 && 32'(bank) < LANES;
  assign hit_act     = region == 4'h1 && 32'(bank) < ACT_BANKS;
  assign hit_ram     = hit_weight || hit_act;
  assign hit_control = cmd_addr == 16'h2000;
  assign hit_result  = cmd_addr == 16'h2001;
  assign hit_acc     = region == 4'h3 && 32'(cmd_addr[11:0]) < UNITS;
  assign ram_index   = hit_weight ? INDEX_W'(bank) : INDEX_W'(LANES + 32'(bank));
  assign unit_index  = INDEX_W'(cmd_addr[11:0]);

  // issue
  logic busy, status_read, response_room, command_go, pass_start;

  assign busy          = pass_busy || |step_valid;
  assign status_read   = !cmd_write && hit_control;
  assign response_room = 32'(rsp_level) + 32'(response_valid[0]) + 32'(response_valid[1])
                         + 32'(response_valid[2]) < RSP_DEPTH;
  assign cmd_ready     = !clearing && (!busy || status_read) && (cmd_write || response_room);
  assign command_go    = cmd_valid && cmd_ready;
  assign pass_start    = command_go && cmd_write && hit_control;

  // pass sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_busy  <= 1'b0;
      pass_first <= 1'b0;
      pass_word  <= '0;
      pass_last  <= '0;
      pass_beat  <= '0;
    end else if (pass_busy) begin
      pass_first <= 1'b0;
      if (32'(pass_beat) == BEATS - 1) begin
        pass_beat <= '0;
        pass_word <= pass_word + 1'b1;
        if (pass_word == pass_last)
          pass_busy <= 1'b0;
      end else begin
        pass_beat <= pass_beat + 1'b1;
      end
    end else if (pass_start) begin
      pass_busy  <= 1'b1;
      pass_first <= cmd_wdata[31];
      pass_word  <= '0;
      pass_last  <= cmd_wdata[7:0];
      pass_beat  <= '0;
    end

  // result register
  logic narrow;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      narrow <= 1'b0;
    else if (command_go && cmd_write && hit_result)
      narrow <= cmd_wdata[0];

  // accumulators have no reset and are zeroed while this is set
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      clearing <= 1'b1;
    else
      clearing <= 1'b0;

  // sram port registers
  logic [RAMS-1:0] ram_enable;
  logic            ram_write;
  logic [7:0]      ram_addr;
  logic [31:0]     ram_wdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ram_enable <= '0;
    else if (pass_busy)
      ram_enable <= '1;
    else if (command_go && hit_ram)
      ram_enable <= RAMS'(1) << ram_index;
    else
      ram_enable <= '0;

  always_ff @(posedge clk) begin
    ram_write <= !pass_busy && cmd_write;
    ram_addr  <= pass_busy ? pass_word : cmd_addr[7:0];
    ram_wdata <= cmd_wdata;
  end

  // weight and activation srams
  logic [31:0] ram_rdata [RAMS];

  for (genvar l = 0; l < LANES; l++) begin : weight_ram
    fakeram7_256x32 sram (
      .rd_out  (ram_rdata[l]),
      .addr_in (ram_addr),
      .we_in   (ram_write),
      .wd_in   (ram_wdata),
      .clk     (clk),
      .ce_in   (ram_enable[l])
    );
  end

  for (genvar a = 0; a < ACT_BANKS; a++) begin : act_ram
    fakeram7_256x32 sram (
      .rd_out  (ram_rdata[LANES+a]),
      .addr_in (ram_addr),
      .we_in   (ram_write),
      .wd_in   (ram_wdata),
      .clk     (clk),
      .ce_in   (ram_enable[LANES+a])
    );
  end

  logic [31:0] ram_word [RAMS];

  always_ff @(posedge clk)
    for (int r = 0; r < RAMS; r++)
      ram_word[r] <= ram_rdata[r];

  // pass pipeline
  logic [BEAT_W-1:0] step_beat [3];
  logic [3:0]        step_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_valid <= '0;
    else
      step_valid <= {step_valid[2:0], pass_busy};

  always_ff @(posedge clk) begin
    step_beat[0] <= pass_beat;
    step_beat[1] <= step_beat[0];
    step_beat[2] <= step_beat[1];
    step_first   <= {step_first[2:0], pass_first};
  end

  // beat select
  logic signed [7:0] weight_byte [LANES][TAPS];
  logic signed [7:0] act_byte    [ACT_BANKS][TAPS];

  always_comb begin
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < TAPS; k++)
        weight_byte[l][k] = ram_word[l][8 * (TAPS * 32'(step_beat[2]) + k) +: 8];
    for (int a = 0; a < ACT_BANKS; a++)
      for (int k = 0; k < TAPS; k++)
        act_byte[a][k] = ram_word[LANES+a][8 * (TAPS * 32'(step_beat[2]) + k) +: 8];
  end

  // products
  logic signed [15:0] product [UNITS][TAPS];

  always_ff @(posedge clk)
    for (int a = 0; a < ACT_BANKS; a++)
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < TAPS; k++)
          product[a*LANES+l][k] <= act_byte[a][k] * weight_byte[l][k];

  // sum as a balanced tree, then accumulate
  localparam int PAIRS = (TAPS + 1) / 2;

  logic signed [16:0]      pair [UNITS][PAIRS];
  logic signed [ACC_W-1:0] dot  [UNITS];
  logic        [ACC_W-1:0] acc  [UNITS];

  always_comb
    for (int u = 0; u < UNITS; u++) begin
      for (int j = 0; j < PAIRS; j++)
        pair[u][j] = TAPS > 1 ? 17'(product[u][2*j]) + 17'(product[u][2*j+1]) : 17'(product[u][0]);
      dot[u] = '0;
      for (int j = 0; j < PAIRS; j++)
        dot[u] = dot[u] + ACC_W'(pair[u][j]);
    end

  always_ff @(posedge clk)
    for (int u = 0; u < UNITS; u++)
      if (clearing)
        acc[u] <= '0;
      else if (step_valid[3])
        acc[u] <= (step_first[3] ? '0 : acc[u]) + dot[u];

  // read responses, in step with the sram read latency
  logic [2:0]         response_source [3];
  logic [INDEX_W-1:0] response_index  [3];
  logic [2:0]         response_busy;
  logic [2:0]         response_narrow;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)
      response_valid <= '0;
    else
      response_valid <= {response_valid[1:0], command_go && !cmd_write};

  always_ff @(posedge clk) begin
    response_source[0] <= hit_ram ? SOURCE_RAM : hit_acc ? SOURCE_ACC :
                          hit_control ? SOURCE_STATUS : hit_result ? SOURCE_RESULT : SOURCE_ZERO;
    response_index[0]  <= hit_ram ? ram_index : unit_index;
    response_busy      <= {response_busy[1:0], busy};
    response_narrow    <= {response_narrow[1:0], narrow};
    for (int s = 1; s < 3; s++) begin
      response_source[s] <= response_source[s-1];
      response_index[s]  <= response_index[s-1];
    end
  end

  // taken a cycle before the response, which is safe because an accumulator
  // read waits until no pass is in the pipeline
  logic [ACC_W-1:0] acc_word;

  always_ff @(posedge clk)
    acc_word <= acc[response_index[1][UNIT_W-1:0]];

  // round half up and saturate to 16 bits
  localparam int DROP  = 7;
  localparam int SUM_W = ACC_W + 1;

  logic signed [SUM_W-1:0]      rounding_sum;
  logic signed [SUM_W-DROP-1:0] rounded;
  logic signed [15:0]           narrowed;

  always_comb begin
    rounding_sum = SUM_W'($signed(acc_word)) + SUM_W'(2 ** (DROP - 1));
    rounded      = rounding_sum[SUM_W-1:DROP];
    if (rounded > 32767)
      narrowed = 16'sh7fff;
    else if (rounded < -32768)
      narrowed = 16'sh8000;
    else
      narrowed = 16'(rounded);
  end

  logic [RAM_W-1:0] response_ram;

  assign response_ram = response_index[2][RAM_W-1:0];
  assign rsp_data     = response_source[2] == SOURCE_RAM    ? ram_word[response_ram] :
                        response_source[2] == SOURCE_ACC    ? (response_narrow[2] ? 32'(narrowed) :
                                                               32'($signed(acc_word))) :
                        response_source[2] == SOURCE_STATUS ? {31'd0, response_busy[2]} :
                        response_source[2] == SOURCE_RESULT ? {31'd0, response_narrow[2]} : '0;

  assign rsp_push = response_valid[2];

endmodule
