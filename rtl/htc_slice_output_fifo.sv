// -----------------------------------------------------------------------------
// htc_slice_output_fifo.sv  Writeback beat FIFO with registered output stage
// -----------------------------------------------------------------------------
module htc_slice_output_fifo (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              rst_n,
  input  logic              clock_test,

  input  logic [1:0]        push,
  input  logic [1:0][127:0] push_data,
  input  logic              read_command,
  input  logic              reads_quiet,

  input  logic              ready,
  output logic              valid,
  output logic [127:0]      data
);

  // Cell 0 and cell 1 beats arrive on their own ports, each in order, and
  // leave in turn: cell 0, then cell 1 of the same block. The stage and the
  // entries hold the sixteen beats that can be in flight, of at most DEPTH
  // blocks: DEPTH of cell 1 behind a cell 0 in the stage, and one fewer of
  // cell 0 behind a cell 1. A cell 0 side that waits for its block's cell 1
  // holds only blocks whose cell 1 reads are in the cell 1 read queue (6
  // entries) or on their way from it, at most seven.
  localparam int DEPTH = 8;

  // A block that starts from idle leaves the stage SETTLE cycles later
  // than its reads allow, and the top counts those cycles as late beats.
  // While the load lasts the write port then runs SETTLE cycles behind
  // the issue, so a writeback read may be held back SETTLE + 1 cycles and
  // still reach the stage in time.
  localparam int SETTLE = DEPTH - 1;

  logic [1:0]              stored;
  logic [1:0]              available;
  logic [1:0][127:0]       head_data;
  logic                    next_cell;
  logic                    next_ready;
  logic                    start_ready;
  logic [127:0]            next_data;
  logic                    load_ready;
  logic                    load_hold;

  logic                    valid_if_ready;
  logic                    valid_if_hold;
  logic                    cell_if_ready;
  logic                    cell_if_hold;

  // Settle count (below), declared here for its use in start_ready
  logic [3:0]              settle_left;
  logic [3:0]              settle_next;
  logic                    settled;
  logic                    idle;

  // -----------------------------------------------------------------------------
  // Output stage
  // -----------------------------------------------------------------------------
  // ready arrives late, so both outcomes are formed without it and ready only
  // selects between them. The stage has no clock gate for the same reason:
  // a gate's clock arrives ahead of its registers by the gated branch, which
  // the slice's tree makes about 200 ps for a gate of 128 registers.
  //
  // From an empty stage a block starts only when both of its beats are in,
  // so every beat waits a cycle in the FIFO. A writeback read that a
  // departure holds back for a cycle then still reaches the stage in time,
  // straight from the read crossbar. That bypass ends a path from the
  // farthest bank, so each source has its own select, formed from registers
  // and kept as a net, and the crossbar's word meets only that select and
  // the load multiplexer.
  localparam int GROUPS      = 8;
  localparam int GROUP_WIDTH = 128 / GROUPS;

  (* keep *) logic [1:0] take_head;
  (* keep *) logic [1:0] take_push;

  assign available   = stored | push;
  assign next_ready  = available[next_cell];
  assign start_ready = (next_cell ? available[1] : &available) & settled;

  assign take_head[0] = ~next_cell & stored[0];
  assign take_head[1] = next_cell & stored[1];
  assign take_push[0] = ~next_cell & ~stored[0];
  assign take_push[1] = next_cell & ~stored[1];

  assign next_data = ({128{take_push[0]}} & push_data[0])
                   | ({128{take_push[1]}} & push_data[1])
                   | ({128{take_head[0]}} & head_data[0])
                   | ({128{take_head[1]}} & head_data[1]);

  // Every register of the stage and the FIFOs' read pointers takes ready
  // through a select of its own, a module kept in synthesis, with the reset
  // already applied to both outcomes. As plain flops with a reset or a load
  // enable, synthesis folded ready into their enable and pop logic, four
  // gates ahead of the register. The data word has a copy of the valid flag
  // for each group of 16 bits, which picks its outcome for ready low.
  //
  // The word loads when ready is high or the copy is low. Both selects are
  // kept nets, each from ready and a copy of its own, so the crossbar's
  // word meets one AND-OR gate ahead of the register and ready two. Through
  // a hold multiplexer and then a ready select the word met two, 92 ps at
  // SS on the worst path of the routed slice. From one copy, synthesis
  // formed the hold select as the inverse of the load select.
  for (genvar g = 0; g < GROUPS; g++) begin : g_load
    logic                   valid_copy;
    logic                   valid_hold_copy;
    logic                   valid_copy_next;
    logic [GROUP_WIDTH-1:0] data_next;
    logic [GROUP_WIDTH-1:0] data_plain;
    (* keep *) logic        data_load;
    (* keep *) logic        data_hold;

    htc_slice_ready_select u_valid_select (
      .ready    (ready),
      .if_ready (reset_n & valid_if_ready),
      .if_hold  (reset_n & valid_if_hold),
      .next     (valid_copy_next)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      valid_copy      <= valid_copy_next;
      valid_hold_copy <= valid_copy_next;
    end

    assign data_load = ready | ~valid_copy;
    assign data_hold = ~ready & valid_hold_copy;

    htc_slice_load_select #(.WIDTH(GROUP_WIDTH)) u_data_select (
      .load       (data_load),
      .hold       (data_hold),
      .load_value (next_data[g*GROUP_WIDTH +: GROUP_WIDTH]),
      .hold_value (data[g*GROUP_WIDTH +: GROUP_WIDTH]),
      .next       (data_next)
    );

    always_ff @(posedge clk) begin
      data[g*GROUP_WIDTH +: GROUP_WIDTH] <= data_next;
    end

    // Plain form of the word's load, for the checks alone
    always_ff @(posedge clk) begin
      if (ready | ~valid_copy) begin
        data_plain <= next_data[g*GROUP_WIDTH +: GROUP_WIDTH];
      end
    end

    data_select_form : assert property (@(posedge clk) disable iff (!rst_n)
      data[g*GROUP_WIDTH +: GROUP_WIDTH] == data_plain);

    // Former form of the select: the hold multiplexer, then ready
    logic [GROUP_WIDTH-1:0] data_if_hold;

    assign data_if_hold = valid_copy ? data[g*GROUP_WIDTH +: GROUP_WIDTH]
                                     : next_data[g*GROUP_WIDTH +: GROUP_WIDTH];

    data_load_form : assert property (@(posedge clk) disable iff (!rst_n)
      data_next == (ready ? next_data[g*GROUP_WIDTH +: GROUP_WIDTH] : data_if_hold));
  end

  logic valid_next;
  logic cell_next;

  htc_slice_ready_select #(.WIDTH(2)) u_stage_select (
    .ready    (ready),
    .if_ready ({reset_n & valid_if_ready, reset_n & cell_if_ready}),
    .if_hold  ({reset_n & valid_if_hold, reset_n & cell_if_hold}),
    .next     ({valid_next, cell_next})
  );

  always_ff @(posedge clk) begin
    valid     <= valid_next;
    next_cell <= cell_next;
  end

  // Whether the stage loads a beat, for either value of ready
  assign load_ready = valid ? next_ready : start_ready;
  assign load_hold  = ~valid & start_ready;

  assign valid_if_ready = load_ready;
  assign valid_if_hold  = valid | start_ready;
  assign cell_if_ready  = next_cell ^ load_ready;
  assign cell_if_hold   = next_cell ^ load_hold;

  // Plain form of the stage's registers, for the checks alone
  logic valid_plain;
  logic cell_plain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_plain <= 1'b0;
      cell_plain  <= 1'b0;
    end else begin
      valid_plain <= ready ? valid_if_ready : valid_if_hold;
      cell_plain  <= ready ? cell_if_ready : cell_if_hold;
    end
  end

  stage_select_form : assert property (@(posedge clk) disable iff (!rst_n)
    (valid == valid_plain) & (next_cell == cell_plain)
    & (g_load[0].valid_copy == valid_plain) & (g_load[GROUPS-1].valid_copy == valid_plain));

  // -----------------------------------------------------------------------------
  // Settle
  // -----------------------------------------------------------------------------
  // The slice is idle while it holds no beat and no writeback read waits or
  // runs. A read command that finds it idle is a block's cell 0 read, whose
  // beats would reach the stage three cycles after it, so the stage may
  // start SETTLE + 2 cycles after the command. The flag has its own
  // register, because start_ready ends the path from the read crossbar.

  assign idle = reads_quiet & (push == '0) & (stored == '0) & ~valid;

  always_comb begin
    settle_next = settle_left;
    if (idle & read_command) begin
      settle_next = 4'(SETTLE + 2);
    end else if (settle_left != '0) begin
      settle_next = settle_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_left <= '0;
      settled     <= 1'b1;
    end else begin
      settle_left <= settle_next;
      settled     <= settle_next == '0;
    end
  end

  // -----------------------------------------------------------------------------
  // Cell FIFOs
  // -----------------------------------------------------------------------------
  // Every incoming beat is written at its write pointer, and a beat that the
  // stage takes at once is popped in the same cycle. The read pointer is
  // one-hot with a lap bit, so its two next values need no adder. The write
  // pointer is an index with a lap bit, which saves flops of the slice's scan
  // chains.
  for (genvar c = 0; c < 2; c++) begin : g_cell
    localparam int SIDE = (c == 0) ? DEPTH - 1 : DEPTH;

    logic [127:0]     entry [SIDE];
    logic [2:0]       write_index;
    logic             write_last;
    logic             write_lap;
    logic [SIDE-1:0]  read_select;
    logic             read_lap;
    logic             same_slot;
    logic             full;
    logic             pop_ready;
    logic             pop_hold;
    logic             pop;

    assign same_slot  = read_select[write_index];
    assign write_last = write_index == 3'(SIDE - 1);
    assign stored[c] = ~same_slot | (write_lap != read_lap);
    assign full      = same_slot & (write_lap != read_lap);

    logic [127:0]     head;

    always_comb begin
      head = '0;
      for (int k = 0; k < SIDE; k++) begin
        head = head | ({128{read_select[k]}} & entry[k]);
      end
    end

    assign head_data[c] = head;

    assign pop_ready = load_ready & (next_cell == 1'(c));
    assign pop_hold  = load_hold & (next_cell == 1'(c));
    assign pop       = ready ? pop_ready : pop_hold;

    // Read pointer for either value of ready, as in the output stage. The
    // two outcomes are kept nets, because synthesis otherwise merged ready
    // into the pop logic, seven gates ahead of the pointer.
    logic [SIDE-1:0]            read_next;
    (* keep *) logic [SIDE-1:0] select_if_ready;
    (* keep *) logic [SIDE-1:0] select_if_hold;
    (* keep *) logic            lap_if_ready;
    (* keep *) logic            lap_if_hold;

    assign read_next       = {read_select[SIDE-2:0], read_select[SIDE-1]};
    assign select_if_ready = pop_ready ? read_next : read_select;
    assign select_if_hold  = pop_hold ? read_next : read_select;
    assign lap_if_ready    = read_lap ^ (pop_ready & read_select[SIDE-1]);
    assign lap_if_hold     = read_lap ^ (pop_hold & read_select[SIDE-1]);

    logic [SIDE:0]  read_next_ready;
    logic [SIDE:0]  read_next_hold;
    logic [SIDE:0]  read_next_value;

    assign read_next_ready = reset_n ? {lap_if_ready, select_if_ready} : {1'b0, SIDE'(1)};
    assign read_next_hold  = reset_n ? {lap_if_hold, select_if_hold} : {1'b0, SIDE'(1)};

    htc_slice_ready_select #(.WIDTH(SIDE + 1)) u_read_select (
      .ready    (ready),
      .if_ready (read_next_ready),
      .if_hold  (read_next_hold),
      .next     (read_next_value)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_index <= '0;
        write_lap   <= 1'b0;
      end else if (push[c]) begin
        write_index <= write_last ? '0 : write_index + 3'd1;
        write_lap   <= write_lap ^ write_last;
      end
    end

    always_ff @(posedge clk) begin
      {read_lap, read_select} <= read_next_value;
    end

    // Plain form of the read pointer, for the checks alone
    logic [SIDE:0]  read_plain;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_plain <= {1'b0, SIDE'(1)};
      end else begin
        read_plain <= ready ? {lap_if_ready, select_if_ready} : {lap_if_hold, select_if_hold};
      end
    end

    read_select_form : assert property (@(posedge clk) disable iff (!rst_n)
      {read_lap, read_select} == read_plain);

    for (genvar k = 0; k < SIDE; k++) begin : g_entry
      logic         entry_clk;
      logic [127:0] value;

      htc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push[c] & (write_index == 3'(k))),
        .test_enable (clock_test),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data[c];
      end

      assign entry[k] = value;
    end

    // The pin reset also holds the check off, because reset_n is a plain
    // flop that starts at a random value.
    fifo_overflow : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
      !(push[c] & !pop & full));
  end

endmodule
