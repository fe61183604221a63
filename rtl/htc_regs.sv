// -----------------------------------------------------------------------------
// htc_regs.sv  Register port and control and status registers
// -----------------------------------------------------------------------------
module htc_regs (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic [10:0] free_count,
  input  logic [6:0]  credits,
  input  logic        drop_event,
  input  logic        deq_event,
  input  logic [3:0]  error_event,
  output logic [10:0] reserve
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_STATUS     = 8'h01;
  localparam logic [7:0]  ADDR_DROP_COUNT = 8'h02;
  localparam logic [7:0]  ADDR_RESERVE    = 8'h03;
  localparam logic [7:0]  ADDR_CREDITS    = 8'h04;
  localparam logic [7:0]  ADDR_ERROR      = 8'h05;
  localparam logic [7:0]  ADDR_SCRATCH    = 8'h06;
  localparam logic [7:0]  ADDR_DEQ_COUNT  = 8'h07;

  localparam logic [31:0] ID_VALUE        = 32'h4854_4331;
  localparam logic [10:0] RESERVE_DEFAULT = 11'd32;

  // ---------------------------------------------------------------------------
  // Handshake resets
  // ---------------------------------------------------------------------------
  // Either port reset clears both halves of the handshake, so neither side
  // can see a toggle left over from the other side's previous life.
  logic link_reset_n_in;
  logic reg_link_reset_n;
  logic clk_link_reset_n;
  logic reg_link_rst;
  logic clk_link_rst;

  assign link_reset_n_in = rst_n & reg_rst_n;

  htc_reset_sync u_reg_link_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (link_reset_n_in),
    .test_mode   (test_mode),
    .reset_n_out (reg_link_reset_n)
  );

  htc_reset_sync u_clk_link_reset_sync (
    .clk         (clk),
    .reset_n_in  (link_reset_n_in),
    .test_mode   (test_mode),
    .reset_n_out (clk_link_reset_n)
  );

  assign reg_link_rst = ~reg_link_reset_n;
  assign clk_link_rst = ~clk_link_reset_n;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic req_toggle;
  logic req_synced;
  logic ack_toggle;
  logic ack_synced;
  logic clk_ready;

  htc_sync u_req_sync (
    .clk     (clk),
    .clear_n (clk_link_reset_n),
    .d       (req_toggle),
    .q       (req_synced)
  );

  htc_sync u_ack_sync (
    .clk     (reg_clk),
    .clear_n (reg_link_reset_n),
    .d       (ack_toggle),
    .q       (ack_synced)
  );

  htc_sync u_ready_sync (
    .clk     (reg_clk),
    .clear_n (reg_link_reset_n),
    .d       (init_done),
    .q       (clk_ready)
  );

  // ---------------------------------------------------------------------------
  // Register clock side
  // ---------------------------------------------------------------------------
  logic        req_pulse;
  logic        req_recent;
  logic        pending;
  logic        launched;
  logic        launch;
  logic        ack_seen;
  logic        ack_taken;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic [31:0] rdata_hold;

  // The master holds reg_req low while reg_rst_n is low, so the port flops
  // need no reset. A request sampled in the first edges after reg_rst_n
  // rises, while the synchronized reset is still asserted, is kept.
  always_ff @(posedge reg_clk) begin
    req_pulse  <= reg_req;
    req_recent <= req_pulse;
  end

  // Request words, held until the acknowledge
  always_ff @(posedge reg_clk) begin
    if (req_pulse & ~pending) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // A request survives a clk-side reset and is sent again once the init
  // sweep is over, because the master keeps waiting for its acknowledge.
  always_ff @(posedge reg_clk) begin
    if (req_pulse) begin
      pending <= 1'b1;
    end else if ((reg_rst & ~req_recent) | ack_taken) begin
      pending <= 1'b0;
    end
  end

  // The link reset clears the acknowledge synchronizer at once, which looks
  // like a toggle, so no acknowledge is taken while it is asserted.
  assign launch    = pending & ~launched & clk_ready;
  assign ack_taken = launched & ~reg_link_rst & (ack_synced ^ ack_seen);

  always_ff @(posedge reg_clk) begin
    if (reg_link_rst) begin
      launched   <= 1'b0;
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
      if (launch) begin
        launched   <= 1'b1;
        req_toggle <= ~req_toggle;
      end else if (ack_taken) begin
        launched <= 1'b0;
      end
    end
  end

  // Acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (reg_rst | reg_link_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_taken;
      if (ack_taken) begin
        reg_rdata <= rdata_hold;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock side
  // ---------------------------------------------------------------------------
  logic        req_seen;
  logic        req_arrived;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  assign req_arrived = req_synced ^ req_seen;

  always_ff @(posedge clk) begin
    if (clk_link_rst) begin
      req_seen     <= 1'b0;
      access_valid <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      req_seen     <= req_synced;
      access_valid <= req_arrived;
      if (access_valid) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Request words are stable here, qualified by the synchronized toggle
  always_ff @(posedge clk) begin
    if (req_arrived) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic        write_strobe;
  logic        drop_pulse;
  logic        deq_pulse;
  logic [3:0]  error_pulse;
  logic [31:0] drop_count;
  logic [31:0] deq_count;
  logic [3:0]  error_flags;
  logic [10:0] reserve_value;
  logic [31:0] scratch;
  logic [31:0] read_value;

  assign write_strobe = access_valid & access_write;

  // Counters step byte by byte, each byte only when every lower byte is all
  // ones. The platform maps a whole-word increment to a ripple of half
  // adders, which is longer than the cycle at 32 bits.
  function automatic logic [31:0] count_step(input logic [31:0] value);
    logic carry;
    carry = 1'b1;
    for (int b = 0; b < 4; b++) begin
      count_step[8*b +: 8] = carry ? value[8*b +: 8] + 8'd1 : value[8*b +: 8];
      carry = carry & (&value[8*b +: 8]);
    end
  endfunction

  // Event inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse  <= 1'b0;
      deq_pulse   <= 1'b0;
      error_pulse <= '0;
    end else begin
      drop_pulse  <= drop_event;
      deq_pulse   <= deq_event;
      error_pulse <= error_event;
    end
  end

  // A drop in the cycle of the clearing write is kept in the new count
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (write_strobe && access_addr == ADDR_DROP_COUNT) begin
      drop_count <= {31'd0, drop_pulse};
    end else if (drop_pulse && drop_count != '1) begin
      drop_count <= count_step(drop_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deq_count <= '0;
    end else if (deq_pulse) begin
      deq_count <= count_step(deq_count);
    end
  end

  // Sticky errors, a new event wins over its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else if (write_strobe && access_addr == ADDR_ERROR) begin
      error_flags <= (error_flags & ~access_wdata[3:0]) | error_pulse;
    end else begin
      error_flags <= error_flags | error_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_value <= RESERVE_DEFAULT;
      scratch       <= '0;
    end else if (write_strobe) begin
      if (access_addr == ADDR_RESERVE) begin
        reserve_value <= access_wdata[10:0];
      end
      if (access_addr == ADDR_SCRATCH) begin
        scratch <= access_wdata;
      end
    end
  end

  assign reserve = reserve_value;

  // Read multiplexer
  always_comb begin
    case (access_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = {5'd0, free_count, 14'd0, 1'b0, init_done};
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_RESERVE:    read_value = {21'd0, reserve_value};
      ADDR_CREDITS:    read_value = {25'd0, credits};
      ADDR_ERROR:      read_value = {28'd0, error_flags};
      ADDR_SCRATCH:    read_value = scratch;
      ADDR_DEQ_COUNT:  read_value = deq_count;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      rdata_hold <= read_value;
    end
  end

endmodule
