module dma_regs #(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,
  input  logic                      engine_rst_n,

  input  logic                      bus_req_valid,
  output logic                      bus_req_ready,
  input  logic                      bus_req_write,
  input  logic [12:0]               bus_req_addr,
  input  logic [31:0]               bus_req_wdata,
  output logic                      bus_rsp_valid,
  output logic [31:0]               bus_rsp_data,
  output logic                      bus_irq,

  output logic [CHANNELS-1:0]       start_toggle,
  output logic [CHANNELS-1:0][5:0]  start_first,
  output logic [CHANNELS-1:0]       start_high,
  output logic                      desc_toggle,
  output logic                      desc_write,
  output logic [9:0]                desc_addr,
  output logic [15:0]               desc_wdata,
  input  logic                      desc_ack_toggle,
  input  logic [15:0]               desc_rdata,
  input  logic [CHANNELS-1:0]       done_toggle,
  input  logic [CHANNELS-1:0]       busy,
  input  logic [CHANNELS-1:0]       done,
  input  logic [CHANNELS-1:0][5:0]  current,
  input  logic [CHANNELS-1:0][31:0] crc
);

  localparam int CH_W = CHANNELS > 1 ? $clog2(CHANNELS) : 1;

  localparam logic [11:0] IRQ_STATUS = 12'h000;
  localparam logic [11:0] IRQ_ENABLE = 12'h004;
  localparam logic [11:0] BUSY       = 12'h008;

  // decode
  logic            accept, hit_desc, hit_channel;
  logic [CH_W-1:0] channel;
  logic [1:0]      register;
  logic [11:0]     offset;
  logic [31:0]     read_data;

  assign accept      = bus_req_valid && bus_req_ready;
  assign hit_desc    = bus_req_addr[12];
  assign hit_channel = !bus_req_addr[12] && bus_req_addr[11:8] == 4'h1 && 32'(bus_req_addr[7:4]) < CHANNELS;
  assign channel     = CH_W'(bus_req_addr[7:4]);
  assign register    = bus_req_addr[3:2];
  assign offset      = {bus_req_addr[11:2], 2'b00};

  logic [CHANNELS-1:0]      irq_pending, irq_enable;
  logic [CHANNELS-1:0][5:0] first;
  logic [CHANNELS-1:0]      high;

  always_comb begin
    read_data = '0;
    if (hit_channel)
      case (register)
        2'd0:    read_data = {23'd0, high[channel], 2'd0, first[channel]};
        2'd1:    read_data = {18'd0, current[channel], 6'd0, done[channel], busy[channel]};
        2'd2:    read_data = ~crc[channel];
        default: read_data = '0;
      endcase
    else if (!hit_desc)
      case (offset)
        IRQ_STATUS: read_data = 32'(irq_pending);
        IRQ_ENABLE: read_data = 32'(irq_enable);
        BUSY:       read_data = 32'(busy);
        default:    read_data = '0;
      endcase
  end

  // A request taken by the port is carried across on the next edge, from one register that
  // bus_rst_n does not clear. bus_rst_n can fall just before an edge and reach the inputs of
  // the crossing registers each at its own time, so none of them takes accept directly and
  // the take has a whole bus period to settle.
  logic            taken, taken_write;
  logic [12:0]     taken_addr;
  logic [31:0]     taken_wdata;
  logic            carry_desc, carry_start;
  logic [CH_W-1:0] taken_channel;

  always_ff @(posedge clk) begin
    taken_write <= bus_req_write;
    taken_addr  <= bus_req_addr;
    taken_wdata <= bus_req_wdata;
  end

  // a start or descriptor access taken as the system reset reaches this port is dropped
  assign taken_channel = CH_W'(taken_addr[7:4]);
  assign carry_desc    = taken && engine_rst_n && taken_addr[12];
  assign carry_start   = taken && engine_rst_n && taken_write && !taken_addr[12]
                         && taken_addr[11:8] == 4'h1 && 32'(taken_addr[7:4]) < CHANNELS
                         && taken_addr[3:2] == 2'd0 && taken_wdata[31];

  // crossing state, cleared only when both domains are reset
  logic                waiting;
  logic                ack_seen;
  logic [CHANNELS-1:0] done_seen, done_event;

  assign done_event = done_toggle ^ done_seen;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) begin
      taken        <= 1'b0;
      start_toggle <= '0;
      start_first  <= '0;
      start_high   <= '0;
      desc_toggle  <= 1'b0;
      ack_seen     <= 1'b0;
      done_seen    <= '0;
    end else begin
      taken     <= accept;
      ack_seen  <= desc_ack_toggle;
      done_seen <= done_toggle;
      if (carry_desc)
        desc_toggle <= ~desc_toggle;
      if (carry_start) begin
        start_toggle[taken_channel] <= ~start_toggle[taken_channel];
        start_first[taken_channel]  <= taken_wdata[5:0];
        start_high[taken_channel]   <= taken_wdata[8];
      end
    end

  // A system reset reaches this port two bus edges late, so a start taken in those edges is
  // dropped by the engine and a descriptor access is answered with zero.
  assign bus_req_ready = rst_n && engine_rst_n && !waiting;

  // descriptor access, held for the engine through a reset of this port
  always_ff @(posedge clk)
    if (carry_desc) begin
      desc_write <= taken_write;
      desc_addr  <= taken_addr[11:2];
      desc_wdata <= taken_wdata[15:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      waiting       <= 1'b0;
      bus_rsp_valid <= 1'b0;
      bus_rsp_data  <= '0;
      irq_pending   <= '0;
      irq_enable    <= '0;
      first         <= '0;
      high          <= '0;
    end else begin
      bus_rsp_valid <= 1'b0;
      if (accept) begin
        if (hit_desc) begin
          waiting <= 1'b1;
        end else begin
          bus_rsp_valid <= 1'b1;
          bus_rsp_data  <= bus_req_write ? 32'd0 : read_data;
        end
      end

      // a descriptor access ends on the engine's answer, or with zero if the engine is reset
      if (waiting && (!engine_rst_n || desc_ack_toggle != ack_seen)) begin
        waiting       <= 1'b0;
        bus_rsp_valid <= 1'b1;
        bus_rsp_data  <= desc_write || !engine_rst_n ? 32'd0 : {16'd0, desc_rdata};
      end

      if (accept && bus_req_write && hit_channel && register == 2'd0) begin
        first[channel] <= bus_req_wdata[5:0];
        high[channel]  <= bus_req_wdata[8];
      end
      if (accept && bus_req_write && !hit_desc && !hit_channel && offset == IRQ_ENABLE)
        irq_enable <= bus_req_wdata[CHANNELS-1:0];

      // a completion wins over a clear in the same cycle
      if (accept && bus_req_write && !hit_desc && !hit_channel && offset == IRQ_STATUS)
        irq_pending <= (irq_pending & ~bus_req_wdata[CHANNELS-1:0]) | done_event;
      else
        irq_pending <= irq_pending | done_event;
    end

  // no register in between, so a clear lowers bus_irq on the edge that takes it
  assign bus_irq = |(irq_pending & irq_enable);

endmodule
