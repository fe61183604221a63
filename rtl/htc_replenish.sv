// -----------------------------------------------------------------------------
// htc_replenish.sv  Replenish scheduler, deficits and eligibility
// -----------------------------------------------------------------------------

module htc_replenish #(
  parameter int LOOKAHEAD = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       init_active,
  output logic       init_done,
  input  logic       phase,

  output logic       pick_valid,
  output logic [9:0] pick_qid,
  output logic       pick_ok,
  input  logic       pf_issue,

  input  logic       dep_valid,
  input  logic [9:0] dep_qid,
  input  logic [3:0] dep_count,

  input  logic       accept_valid,
  input  logic [9:0] accept_qid,

  input  logic       elig_clear_valid,
  input  logic [9:0] elig_clear_qid,

  input  logic       starving_valid,
  input  logic [9:0] starving_qid,
  input  logic       reserve_low
);

  localparam int GROUPS     = 64;
  localparam int LANES      = 16;
  localparam int LEVELS     = LOOKAHEAD;

  // Deficit = (LOOKAHEAD + D - P) mod 16, with D counting departures and P
  // fetched cells. Group maxima are thermometer coded, bit k set for level k
  // and above. Level 1 never wins a pick, and deficits never exceed
  // LOOKAHEAD (a_deficit_range), so the maxima keep levels 2 to LOOKAHEAD.
  //
  // Pick timing, for a pick held in S0 in cycle t:
  //   t    S0 pick register, bank read of its group
  //   t+1  S1 bank words, deficits and maximum of the other lanes
  //   t+2  S2 argument, pick_ok, P update on pf_issue
  //   t+3  new group maximum in flops, seen by the pick computed in t+3
  // A pick is therefore visible to the pick after next. The pick in between
  // never takes the previous pick's queue (in-between rule). Each group also
  // keeps its runner-up, the largest deficit of its other lanes, and the
  // previous pick's group offers that in place of its maximum when the
  // maximum is the previous pick's queue. The P word of the previous pick is
  // not written yet when the pick in between reads its group, so S1 takes
  // that update from S2.

  // -----------------------------------------------------------------------------
  // State
  // -----------------------------------------------------------------------------

  logic [GROUPS-1:0][LANES-1:0]  eligible;
  logic [GROUPS-1:0]             dirty;
  logic [GROUPS-1:0][LEVELS:2]   group_max;
  logic [GROUPS-1:0][3:0]        group_arg;
  logic [GROUPS-1:0][LEVELS:2]   group_runner;
  logic [GROUPS-1:0][3:0]        group_runner_arg;

  logic [5:0] init_count;
  logic       active;
  logic       init_write;

  logic [5:0] pick_last;
  logic [5:0] refresh_last;

  // -----------------------------------------------------------------------------
  // Pipeline registers
  // -----------------------------------------------------------------------------

  logic                   s0_valid;
  logic                   s0_forced;
  logic [5:0]             s0_group;
  logic [3:0]             s0_lane;

  logic                   s1_valid;
  logic                   s1_pick;
  logic                   s1_forced;
  logic [5:0]             s1_group;
  logic [3:0]             s1_lane;

  logic                   s2_valid;
  logic                   s2_pick;
  logic [5:0]             s2_group;
  logic [3:0]             s2_lane;
  logic [LANES-1:0][3:0]  s2_deficit;
  logic [LANES-1:0]       s2_others_present;
  logic [LEVELS:2]        s2_others_max;
  logic [LEVELS:2]        s2_others_second;
  logic [3:0]             s2_lane_deficit;
  logic [3:0]             s2_fetched_next;
  logic                   s2_deficit_ok;
  logic                   s2_eligible;
  logic                   s2_steer_ok;

  // -----------------------------------------------------------------------------
  // Initialization sweep
  // -----------------------------------------------------------------------------

  // The sweep runs from a local flop so that the port does not fan out to
  // every write enable of the maxima and the eligibility clear decoder.
  assign active = init_done & ~init_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_write <= 1'b0;
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (init_write) begin
      init_write <= init_count != 6'd63;
      init_count <= init_count + 6'd1;
      init_done  <= init_count == 6'd63;
    end else begin
      init_write <= init_active & ~init_done;
    end
  end

  // -----------------------------------------------------------------------------
  // Steer to a starving queue
  // -----------------------------------------------------------------------------

  // The block that a reclaim frees must reach the starving queue, because
  // every later request waits behind it, so other picks get no pick_ok while
  // the steer is armed. A pick of the starving queue that finds it
  // ineligible or without a deficit stops the steer until the queue is made
  // eligible again, so that a queue whose cell is not in HBM cannot hold up
  // the fetches of other queues.
  logic       steer_armed;
  logic       steer_stopped;
  logic [9:0] steer_qid;
  logic       steer_same;
  logic       steer_hit;
  logic       steer_end;
  logic       steer_renew;
  logic       steer_stopped_next;
  logic       steer_force;
  logic [9:0] steer_force_qid;

  assign steer_same  = starving_valid & starving_qid == steer_qid;
  assign steer_hit   = s2_valid & s2_pick & s2_group == steer_qid[9:4] & s2_lane == steer_qid[3:0];
  assign steer_end   = steer_hit & (pf_issue | ~(s2_deficit_ok & s2_eligible));
  assign steer_renew = accept_valid & accept_qid == steer_qid;

  assign steer_stopped_next = steer_same & (steer_stopped | steer_end) & ~steer_renew;

  always_ff @(posedge clk) begin
    if (rst | init_active) begin
      steer_armed   <= 1'b0;
      steer_stopped <= 1'b0;
      steer_force   <= 1'b0;
    end else begin
      steer_armed   <= starving_valid & ~steer_stopped_next & (reserve_low | steer_armed);
      steer_stopped <= steer_stopped_next;
      steer_force   <= steer_armed & ~(s0_valid & s0_group == steer_qid[9:4] & s0_lane == steer_qid[3:0]);
    end
    steer_qid       <= starving_qid;
    steer_force_qid <= steer_qid;
  end

  // -----------------------------------------------------------------------------
  // Pick
  // -----------------------------------------------------------------------------

  logic [GROUPS-1:0] pick_blocked;
  logic [GROUPS-1:0] pick_alternate;
  logic              alternate_next;
  logic [LEVELS:2]   pick_present;
  logic              pick_found;
  logic [5:0]        pick_group;
  logic [3:0]        pick_lane;

  // The previous pick sits in S1 while this pick is computed. Its group is
  // held decoded in flops to keep the decoder off the pick path. The choice
  // of that group's runner-up (alternate_next, from S2 below) comes late
  // from the prefetch decision, so it is held in one flop and gates the
  // decoded group.
  (* keep *) logic alternate_taken;

  always_ff @(posedge clk) begin
    pick_blocked    <= s0_valid ? GROUPS'(1) << s0_group : '0;
    alternate_taken <= alternate_next;
  end

  assign pick_alternate = alternate_taken ? pick_blocked : '0;

  htc_replenish_pick #(
    .GROUPS     (GROUPS),
    .LANES      (LANES),
    .LEVELS     (LEVELS)
  ) u_pick (
    .group_max        (group_max),
    .group_arg        (group_arg),
    .group_runner     (group_runner),
    .group_runner_arg (group_runner_arg),
    .alternate        (pick_alternate),
    .present          (pick_present),
    .last             (pick_last),
    .found            (pick_found),
    .group            (pick_group),
    .lane             (pick_lane)
  );

  always_ff @(posedge clk) begin
    if (rst | init_active) begin
      s0_valid  <= 1'b0;
      s0_forced <= 1'b0;
      s0_group  <= '0;
      s0_lane   <= '0;
      pick_last <= '0;
    end else if (active & phase) begin
      s0_valid  <= pick_found | steer_force;
      s0_forced <= steer_force;
      s0_group  <= steer_force ? steer_force_qid[9:4] : pick_group;
      s0_lane   <= steer_force ? steer_force_qid[3:0] : pick_lane;
    end else begin
      s0_valid <= 1'b0;
      if (s0_valid) begin
        pick_last <= s0_group;
      end
    end
  end

  assign pick_valid = s0_valid;
  assign pick_qid   = {s0_group, s0_lane};

  // -----------------------------------------------------------------------------
  // Refresh of dirty groups
  // -----------------------------------------------------------------------------

  logic [GROUPS-1:0]      refresh_request;
  logic [GROUPS-1:0][5:0] refresh_index;
  logic [5:0]             refresh_pointer;
  logic                   refresh_found;
  logic [5:0]             refresh_next;
  logic                   refresh_valid;
  logic [5:0]             refresh_group;
  logic                   refresh_go;
  logic [GROUPS-1:0]      read_mark;
  logic [GROUPS-1:0]      departure_mark;
  logic [GROUPS-1:0]      accept_group;

  // The refresh group is chosen a cycle ahead, so that the bank address and
  // the eligibility select come from flops. Departures and accepts of this
  // cycle join the choice at once, so that the choice loses no cycle to the
  // register. Clears arrive too late for this path and wait for the dirty
  // flop. The choice skips the group read now, which is also the group of a
  // pick in S0, and the group of a pick in S1. Those picks have not written
  // their P update yet, and a refresh of their group would read a stale P
  // word and later overwrite the pick's maximum.
  assign refresh_request = (dirty | departure_mark | accept_group) & ~read_mark & ~pick_blocked;

  assign refresh_pointer = refresh_go ? refresh_group : refresh_last;

  for (genvar g = 0; g < GROUPS; g++) begin : refresh_entry
    assign refresh_index[g] = 6'(g);
  end

  htc_replenish_rotate #(
    .WIDTH (GROUPS),
    .DATA  (6)
  ) u_refresh (
    .data     (refresh_index),
    .request  (refresh_request),
    .last     (refresh_pointer),
    .found    (refresh_found),
    .selected (refresh_next)
  );

  always_ff @(posedge clk) begin
    if (rst | init_active) begin
      refresh_valid <= 1'b0;
      refresh_group <= '0;
      refresh_last  <= '0;
    end else begin
      refresh_valid <= refresh_found;
      refresh_group <= refresh_next;
      refresh_last  <= refresh_pointer;
    end
  end

  // Every slot without a pick serves a refresh
  assign refresh_go = active & refresh_valid & ~s0_valid;

  // -----------------------------------------------------------------------------
  // Deficit banks
  // -----------------------------------------------------------------------------

  logic        read_enable;
  logic [5:0]  read_group;
  logic        read_departure;
  logic [63:0] departed_word;
  logic [63:0] fetched_word;

  logic        departed_write;
  logic [5:0]  departed_addr;
  logic [63:0] departed_data;
  logic [63:0] departed_mask;

  logic        issue;
  logic        fetched_write;
  logic [5:0]  fetched_addr;
  logic [63:0] fetched_data;
  logic [63:0] fetched_mask;

  assign read_enable = s0_valid | refresh_go;
  assign read_group  = s0_valid ? s0_group : refresh_group;
  assign read_mark   = read_enable ? GROUPS'(1) << read_group : '0;

  // Departure to the group read in this cycle
  assign read_departure = read_enable & dep_valid & dep_qid[9:4] == read_group;

  // Departures land in D the cycle they arrive
  assign departure_mark = dep_valid ? GROUPS'(1) << dep_qid[9:4] : '0;
  assign departed_write = init_write | dep_valid;
  assign departed_addr  = init_write ? init_count : dep_qid[9:4];
  assign departed_data  = init_write ? '0 : {LANES{dep_count}};
  assign departed_mask  = init_write ? '1 : 64'hF << {dep_qid[3:0], 2'b00};

  // P update of the pick in S2
  assign issue         = s2_valid & s2_pick & pf_issue;
  assign fetched_write = init_write | issue;
  assign fetched_addr  = init_write ? init_count : s2_group;
  assign fetched_data  = init_write ? '0 : {LANES{s2_fetched_next}};
  assign fetched_mask  = init_write ? '1 : 64'hF << {s2_lane, 2'b00};

  htc_rf_64x64 u_bank_departed (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_group),
    .read_data    (departed_word),
    .write_enable (departed_write),
    .write_addr   (departed_addr),
    .write_data   (departed_data),
    .write_mask   (departed_mask)
  );

  htc_rf_64x64 u_bank_fetched (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_group),
    .read_data    (fetched_word),
    .write_enable (fetched_write),
    .write_addr   (fetched_addr),
    .write_data   (fetched_data),
    .write_mask   (fetched_mask)
  );

  // -----------------------------------------------------------------------------
  // Eligibility
  // -----------------------------------------------------------------------------

  logic [LANES-1:0]  accept_lane;
  logic [GROUPS-1:0] clear_group;
  logic [LANES-1:0]  clear_lane;

  // A clear comes late from the prefetch decision, so it reaches the array
  // a cycle later from a register (clear_held), and every read of the array
  // takes the held clear off. An accept of the same queue in the cycle of
  // the clear drops the held clear, as it would win over the clear.
  logic              clear_held;
  logic [9:0]        clear_held_qid;
  logic [GROUPS-1:0] held_group;
  logic [LANES-1:0]  held_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_held <= 1'b0;
    end else begin
      clear_held <= elig_clear_valid & ~(accept_valid & accept_qid == elig_clear_qid);
    end
    clear_held_qid <= elig_clear_qid;
  end

  assign held_group = clear_held ? GROUPS'(1) << clear_held_qid[9:4] : '0;
  assign held_lane  = LANES'(1) << clear_held_qid[3:0];

  // The sweep clears one group a cycle through the clear decoder
  assign accept_group = accept_valid ? GROUPS'(1) << accept_qid[9:4] : '0;
  assign accept_lane  = LANES'(1) << accept_qid[3:0];
  assign clear_group  = init_write ? GROUPS'(1) << init_count : held_group;
  assign clear_lane   = init_write ? '1 : held_lane;

  // An accept and a clear of one queue in one cycle leave it eligible
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      eligible[g] <= ({LANES{accept_group[g]}} & accept_lane)
                   | (eligible[g] & ~{LANES{clear_group[g]}})
                   | (eligible[g] & ~clear_lane);
    end
  end

  // -----------------------------------------------------------------------------
  // S0: eligibility of the group read
  // -----------------------------------------------------------------------------

  logic [LANES-1:0] read_stored_group;
  logic [LANES-1:0] read_held_lanes;
  logic [LANES-1:0] read_eligible_group;
  logic [LANES-1:0] read_accept_lanes;
  logic [LANES-1:0] read_clear_lanes;
  logic [9:0]       s0_qid;
  logic             s0_accepted;
  logic             s0_cleared;
  logic [LANES-1:0] s1_eligible_group;
  logic             s1_lane_eligible;

  // The group and the lane are picked by kept one-hot selects. As
  // multiplexer selects, the bits of s0_group were buffered in series.
  (* keep *) logic [7:0]        read_select_high;
  (* keep *) logic [7:0]        read_select_low;
  (* keep *) logic [GROUPS-1:0] read_select;
  (* keep *) logic [LANES-1:0]  s0_lane_select;

  always_comb begin
    read_select_high    = 8'(1) << read_group[5:3];
    read_select_low     = 8'(1) << read_group[2:0];
    s0_lane_select      = LANES'(1) << s0_lane;
    read_stored_group   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_select[g]    = read_select_high[g / 8] & read_select_low[g % 8];
      read_stored_group = read_stored_group | ({LANES{read_select[g]}} & eligible[g]);
    end
  end

  assign read_held_lanes     = (clear_held & clear_held_qid[9:4] == read_group) ? held_lane : '0;
  assign read_eligible_group = read_stored_group & ~read_held_lanes;
  assign s0_qid              = {s0_group, s0_lane};
  assign s0_accepted         = accept_valid & accept_qid == s0_qid;
  assign s0_cleared          = elig_clear_valid & elig_clear_qid == s0_qid;

  // The group's bits take this cycle's events, like the flops. A pick in
  // between reads its group in the cycle that the previous pick of that
  // group clears or keeps its queue, and that event marks nothing dirty.
  assign read_accept_lanes = (accept_valid & accept_qid[9:4] == read_group) ? accept_lane : '0;
  assign read_clear_lanes  = (elig_clear_valid & elig_clear_qid[9:4] == read_group) ? LANES'(1) << elig_clear_qid[3:0] : '0;

  always_ff @(posedge clk) begin
    s1_eligible_group <= read_accept_lanes | (read_eligible_group & ~read_clear_lanes);
    s1_lane_eligible  <= s0_accepted | (|(read_eligible_group & s0_lane_select) & ~s0_cleared);
  end

  // -----------------------------------------------------------------------------
  // S1: bank words to deficits
  // -----------------------------------------------------------------------------

  logic [LANES-1:0][3:0] word_deficit;
  logic [LANES-1:0][3:0] word_fetched;
  logic                  s1_fetch_bypass;
  logic [3:0]            s1_fetch_lane;
  logic [3:0]            s1_fetch_count;
  logic                  s1_departure;
  logic                  s1_read_departure;
  logic [3:0]            s1_departure_lane;
  logic [3:0]            s1_departure_count;
  logic [3:0]            s1_lane_deficit;
  logic [3:0]            s1_fetched;
  logic [9:0]            s1_qid;
  logic                  s1_accepted;
  logic                  s1_cleared;
  logic                  s1_eligible_next;

  // A departure to the group in the read cycle is missing from the word
  // (the bank returns the old data), and one in S1 comes after the read.
  // Both are bypassed into the word here instead of marking the group dirty.
  assign s1_departure = s1_valid & dep_valid & dep_qid[9:4] == s1_group;

  // A P update written in the read cycle is missing from the word too; it
  // comes from the previous pick of the group and is bypassed the same way.
  // The departure of this cycle comes late from the dequeue, so the deficit
  // is made with and without it and picked by an AND-OR, which synthesis
  // does not fold back into one subtractor.
  for (genvar i = 0; i < LANES; i++) begin : lane_deficit
    logic [3:0] departed;
    logic [3:0] deficit_held;
    logic [3:0] deficit_now;
    logic       take_now;
    assign departed = (s1_read_departure & s1_departure_lane == 4'(i)) ? s1_departure_count
                    : departed_word[4*i +: 4];
    assign word_fetched[i] = (s1_fetch_bypass & s1_fetch_lane == 4'(i)) ? s1_fetch_count
                           : fetched_word[4*i +: 4];
    assign deficit_held    = 4'(LOOKAHEAD) + departed - word_fetched[i];
    assign deficit_now     = 4'(LOOKAHEAD) + dep_count - word_fetched[i];
    assign take_now        = s1_departure & dep_qid[3:0] == 4'(i);
    assign word_deficit[i] = ({4{take_now}} & deficit_now) | ({4{~take_now}} & deficit_held);
  end

  assign s1_lane_deficit = word_deficit[s1_lane];
  assign s1_fetched      = word_fetched[s1_lane];

  // The picked lane is left out and joined in S2, where pf_issue and the
  // same-cycle eligibility events for it are known.
  logic [LANES-1:0] others_present;
  logic [LEVELS:2]  others_max;
  logic [LEVELS:2]  others_second;

  for (genvar i = 0; i < LANES; i++) begin : lane_present
    assign others_present[i] = s1_eligible_group[i] & ~(s1_pick & s1_lane == 4'(i));
  end

  htc_replenish_group_max #(
    .LANES  (LANES),
    .WIDTH  (4),
    .LEVELS (LEVELS)
  ) u_group_max (
    .deficit (word_deficit),
    .present (others_present),
    .level   (others_max),
    .second  (others_second)
  );

  // Eligibility of the picked queue as it will stand in S2
  assign s1_qid           = {s1_group, s1_lane};
  assign s1_accepted      = accept_valid & accept_qid == s1_qid;
  assign s1_cleared       = elig_clear_valid & elig_clear_qid == s1_qid;
  assign s1_eligible_next = s1_accepted | (s1_lane_eligible & ~s1_cleared);

  always_ff @(posedge clk) begin
    if (rst | init_active) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= read_enable;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_pick            <= s0_valid;
    s1_forced          <= s0_forced;
    s1_group           <= read_group;
    s1_lane            <= s0_lane;
    s1_read_departure  <= read_departure;
    s1_departure_lane  <= dep_qid[3:0];
    s1_departure_count <= dep_count;
    s1_fetch_bypass    <= issue & read_enable & s2_group == read_group;
    s1_fetch_lane      <= s2_lane;
    s1_fetch_count     <= s2_fetched_next;
  end

  always_ff @(posedge clk) begin
    s2_pick           <= s1_pick;
    s2_group          <= s1_group;
    s2_lane           <= s1_lane;
    s2_deficit        <= word_deficit;
    s2_others_present <= others_present;
    s2_others_max     <= others_max;
    s2_others_second  <= others_second;
    s2_lane_deficit   <= s1_lane_deficit;
    s2_deficit_ok     <= s1_lane_deficit >= 4'd2;
    s2_fetched_next   <= s1_fetched + 4'd2;
    s2_eligible       <= s1_eligible_next;
    s2_steer_ok       <= s1_forced | ~steer_armed | s1_qid == steer_qid;
  end

  // -----------------------------------------------------------------------------
  // S2: pick_ok and the new group maximum
  // -----------------------------------------------------------------------------

  logic [9:0]        s2_qid;
  logic [3:0]        others_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        others_lane_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        second_low;
  logic [3:0]        second_high;
  logic [3:0]        second_lane;
  logic [3:0]        issued_deficit;
  logic              above_kept;
  logic              above_issued;
  logic              accept_folded;
  logic              clear_match;
  logic              clear_folded;
  logic              kept_if_clear;
  logic              kept_if_none;
  logic [LEVELS:2]   kept_therm;
  logic [LEVELS:2]   issued_therm;
  logic [1:0]        late_case;
  logic [LEVELS:2]   new_max;
  logic [3:0]        new_arg;
  logic              above_second_kept;
  logic              above_second_issued;
  logic [LEVELS:2]   new_runner;
  logic [3:0]        new_runner_arg;

  (* keep *) logic [3:0][LEVELS:2] lane_part;
  (* keep *) logic [3:0]           lane_win_part;
  (* keep *) logic [3:0]           lane_second_part;

  assign s2_qid  = {s2_group, s2_lane};
  assign pick_ok = s2_valid & s2_pick & s2_deficit_ok & s2_eligible & s2_steer_ok;

  htc_replenish_group_arg #(
    .LANES  (LANES),
    .WIDTH  (4),
    .LEVELS (LEVELS)
  ) u_group_arg (
    .deficit   (s2_deficit),
    .present   (s2_others_present),
    .level     (s2_others_max),
    .lane      (others_lane),
    .lane_high (others_lane_high)
  );

  // Runner-up among the other lanes: a lane at the second level that is not
  // the maximum's lane. Two lanes reach that level, so the lowest and the
  // highest of them differ and one of them is free.
  htc_replenish_group_arg #(
    .LANES  (LANES),
    .WIDTH  (4),
    .LEVELS (LEVELS)
  ) u_group_second (
    .deficit   (s2_deficit),
    .present   (s2_others_present),
    .level     (s2_others_second),
    .lane      (second_low),
    .lane_high (second_high)
  );

  assign second_lane = (second_low != others_lane) ? second_low : second_high;

  assign issued_deficit = s2_lane_deficit - 4'd2;

  for (genvar k = 2; k <= LEVELS; k++) begin : therm
    assign kept_therm[k]   = s2_lane_deficit >= 4'(k);
    assign issued_therm[k] = issued_deficit >= 4'(k);
  end

  assign above_kept   = |(kept_therm & ~s2_others_max);
  assign above_issued = |(issued_therm & ~s2_others_max);

  assign above_second_kept   = |(kept_therm & ~s2_others_second);
  assign above_second_issued = |(issued_therm & ~s2_others_second);

  // Eligibility events of the picked queue in this cycle are folded into its
  // maximum, so they need not mark the group dirty.
  assign accept_folded = accept_valid & s2_valid & s2_pick & accept_qid == s2_qid;
  assign clear_match   = s2_valid & s2_pick & elig_clear_qid == s2_qid;
  assign clear_folded  = elig_clear_valid & clear_match;
  assign kept_if_clear = s2_pick & (accept_folded | (s2_eligible & ~clear_match));
  assign kept_if_none  = s2_pick & (accept_folded | s2_eligible);

  // elig_clear_valid and pf_issue come late from the prefetch decision. The
  // lane's part is prepared for each of their four values and selected last.
  // The keep attribute holds the prepared values as nets, so that synthesis
  // does not pull the late inputs back into the logic that builds them.
  for (genvar c = 0; c < 2; c++) begin : clear_case
    for (genvar i = 0; i < 2; i++) begin : issue_case
      logic lane_ok;
      assign lane_ok              = c ? kept_if_clear : kept_if_none;
      assign lane_part[2*c+i]        = lane_ok ? (i ? issued_therm : kept_therm) : '0;
      assign lane_win_part[2*c+i]    = lane_ok & (i ? above_issued : above_kept);
      assign lane_second_part[2*c+i] = lane_ok & (i ? above_second_issued : above_second_kept);
    end
  end

  assign late_case = {elig_clear_valid, issue};
  assign new_max   = s2_others_max | lane_part[late_case];
  assign new_arg   = lane_win_part[late_case] ? s2_lane : others_lane;

  // The runner-up is the others' maximum when the lane wins, else the larger
  // of the lane and the others' second.
  assign new_runner     = lane_win_part[late_case] ? s2_others_max : (s2_others_second | lane_part[late_case]);
  assign new_runner_arg = lane_win_part[late_case] ? others_lane
                        : lane_second_part[late_case] ? s2_lane : second_lane;

  // Whether the pick computed next cycle takes the runner-up of the group
  // of the pick in S0: the maximum's lane as the flops will hold it then is
  // that pick's queue. S2 may write that group at this edge.
  logic arg_is_pick;
  logic new_arg_is_pick;

  // The S0 group's stored values are read through kept one-hot selects. As
  // multiplexer selects, the bits of s0_group ran through a chain of slew
  // buffers to the east edge and back ahead of the pick's levels.
  (* keep *) logic [7:0]        s0_select_high;
  (* keep *) logic [7:0]        s0_select_low;
  (* keep *) logic [GROUPS-1:0] s0_select;
  logic [LEVELS:2]              s0_group_max;
  logic [3:0]                   s0_group_arg;
  logic [LEVELS:2]              s0_group_runner;

  always_comb begin
    s0_select_high  = 8'(1) << s0_group[5:3];
    s0_select_low   = 8'(1) << s0_group[2:0];
    s0_group_max    = '0;
    s0_group_arg    = '0;
    s0_group_runner = '0;
    for (int g = 0; g < GROUPS; g++) begin
      s0_select[g]    = s0_select_high[g / 8] & s0_select_low[g % 8];
      s0_group_max    = s0_group_max | ({(LEVELS - 1){s0_select[g]}} & group_max[g]);
      s0_group_arg    = s0_group_arg | ({4{s0_select[g]}} & group_arg[g]);
      s0_group_runner = s0_group_runner | ({(LEVELS - 1){s0_select[g]}} & group_runner[g]);
    end
  end

  assign new_arg_is_pick = lane_win_part[late_case] ? (s2_lane == s0_lane) : (others_lane == s0_lane);
  assign arg_is_pick     = (s2_valid & s2_group == s0_group) ? new_arg_is_pick : (s0_group_arg == s0_lane);
  assign alternate_next  = s0_valid & arg_is_pick;

  // -----------------------------------------------------------------------------
  // S3: group maxima
  // -----------------------------------------------------------------------------

  // The sweep clears one group a cycle through the write port
  logic       max_write;
  logic [5:0] max_group;

  assign max_write = init_write | s2_valid;
  assign max_group = init_write ? init_count : s2_group;

  // The new values pass a write register, so that the late cases select
  // into its 14 flops in place of the 896 of the array. The group that it
  // holds is read from it until the array takes it at the next edge.
  logic [GROUPS-1:0][LEVELS:2] stored_max;
  logic [GROUPS-1:0][3:0]      stored_arg;
  logic [GROUPS-1:0][LEVELS:2] stored_runner;
  logic [GROUPS-1:0][3:0]      stored_runner_arg;
  logic [GROUPS-1:0]           pending_group;
  logic [LEVELS:2]             pending_max;
  logic [3:0]                  pending_arg;
  logic [LEVELS:2]             pending_runner;
  logic [3:0]                  pending_runner_arg;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_group <= '0;
    end else begin
      pending_group <= max_write ? GROUPS'(1) << max_group : '0;
    end
    pending_max        <= init_write ? '0 : new_max;
    pending_arg        <= init_write ? '0 : new_arg;
    pending_runner     <= init_write ? '0 : new_runner;
    pending_runner_arg <= init_write ? '0 : new_runner_arg;
    for (int g = 0; g < GROUPS; g++) begin
      if (pending_group[g]) begin
        stored_max[g]        <= pending_max;
        stored_arg[g]        <= pending_arg;
        stored_runner[g]     <= pending_runner;
        stored_runner_arg[g] <= pending_runner_arg;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_max[g]        = pending_group[g] ? pending_max : stored_max[g];
      group_arg[g]        = pending_group[g] ? pending_arg : stored_arg[g];
      group_runner[g]     = pending_group[g] ? pending_runner : stored_runner[g];
      group_runner_arg[g] = pending_group[g] ? pending_runner_arg : stored_runner_arg[g];
    end
  end

  // -----------------------------------------------------------------------------
  // Levels present for the next pick
  // -----------------------------------------------------------------------------

  // The next pick sees the maxima of this cycle except two groups: the one
  // written at this edge, and the one of the pick in S0, which may switch to
  // its runner-up. Both are taken from the values they will hold, so the
  // pick finds its 64-input ORs in flops. Like the group maxima, the value
  // is prepared for each late case and selected last.
  logic [GROUPS-1:0]    level_kept;
  logic [LEVELS:2]      kept_present;
  logic                 write_pick_group;
  logic                 write_other_group;

  (* keep *) logic [3:0][LEVELS:2] present_case;

  assign level_kept        = ~((max_write ? GROUPS'(1) << max_group : '0) |
                               (s0_valid ? s0_select : '0));
  assign write_pick_group  = max_write & (max_group == s0_group);
  assign write_other_group = max_write & ~(s0_valid & (max_group == s0_group));

  for (genvar k = 2; k <= LEVELS; k++) begin : kept_column
    logic [GROUPS-1:0] column;
    for (genvar g = 0; g < GROUPS; g++) begin : column_bit
      assign column[g] = group_max[g][k];
    end
    assign kept_present[k] = |(column & level_kept);
  end

  for (genvar c = 0; c < 4; c++) begin : present_by_case
    logic [LEVELS:2] case_max;
    logic [LEVELS:2] case_runner;
    logic            case_arg_is_pick;
    logic [LEVELS:2] pick_group_max;
    logic [LEVELS:2] pick_group_runner;
    logic [LEVELS:2] pick_group_level;

    assign case_max          = init_write ? '0 : (s2_others_max | lane_part[c]);
    assign case_runner       = init_write ? '0
                             : lane_win_part[c] ? s2_others_max : (s2_others_second | lane_part[c]);
    assign case_arg_is_pick  = (s2_valid & s2_group == s0_group)
                             ? (lane_win_part[c] ? (s2_lane == s0_lane) : (others_lane == s0_lane))
                             : (s0_group_arg == s0_lane);
    assign pick_group_max    = write_pick_group ? case_max : s0_group_max;
    assign pick_group_runner = write_pick_group ? case_runner : s0_group_runner;
    assign pick_group_level  = case_arg_is_pick ? pick_group_runner : pick_group_max;

    assign present_case[c] = kept_present
                           | (write_other_group ? case_max : '0)
                           | (s0_valid ? pick_group_level : '0);
  end

  always_ff @(posedge clk) begin
    pick_present <= present_case[late_case];
  end

  // -----------------------------------------------------------------------------
  // Dirty groups
  // -----------------------------------------------------------------------------

  // A group read in cycle r is rebuilt from D, P and eligibility as they
  // stood before r, plus the departures of r and r+1, which S1 bypasses.
  // Any other event from r on marks the group dirty again.
  // The mark of a clear comes late and is held in a flop of its own
  // (clear_marked) for a cycle, as the array's clear is, and the flags are
  // read with it.
  logic [GROUPS-1:0] event_mark;
  logic [GROUPS-1:0] dirty_held;
  logic              clear_marked;

  assign event_mark = ((read_departure | s1_departure) ? '0 : departure_mark)
                    | ((accept_valid & ~accept_folded) ? GROUPS'(1) << accept_qid[9:4] : '0);

  always_ff @(posedge clk) begin
    if (init_active) begin
      dirty_held   <= '0;
      clear_marked <= 1'b0;
    end else begin
      dirty_held   <= (dirty & ~read_mark) | event_mark;
      clear_marked <= elig_clear_valid & ~clear_folded;
    end
  end

  assign dirty = dirty_held | (clear_marked ? GROUPS'(1) << clear_held_qid[9:4] : '0);

  // -----------------------------------------------------------------------------
  // Assertions
  // -----------------------------------------------------------------------------

  // Written as plain boolean properties, without implication operators, so
  // that every simulator of the project parses them.
  logic [GROUPS-1:0][LANES-1:0] eligible_now;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      eligible_now[g] = eligible[g] & ~({LANES{held_group[g]}} & held_lane);
    end
  end

  a_read_select: assert property (@(posedge clk) disable iff (rst)
    read_eligible_group == eligible_now[read_group] &&
    |(read_eligible_group & s0_lane_select) == read_eligible_group[s0_lane]);

  // Eligibility and dirty flags with the clear applied at its own edge, and
  // the runner-up choice as decoded flops, for the check of the held forms
  logic [GROUPS-1:0][LANES-1:0] plain_eligible;
  logic [GROUPS-1:0]            plain_dirty;
  logic [GROUPS-1:0]            plain_alternate;
  logic [GROUPS-1:0]            plain_clear_group;
  logic [LANES-1:0]             plain_clear_lane;
  logic [LANES-1:0]             plain_read_group;

  assign plain_clear_group = init_write ? GROUPS'(1) << init_count
                           : elig_clear_valid ? GROUPS'(1) << elig_clear_qid[9:4] : '0;
  assign plain_clear_lane  = init_write ? '1 : LANES'(1) << elig_clear_qid[3:0];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      plain_eligible[g] <= ({LANES{accept_group[g]}} & accept_lane)
                         | (plain_eligible[g] & ~({LANES{plain_clear_group[g]}} & plain_clear_lane));
    end
    if (init_active) begin
      plain_dirty <= '0;
    end else begin
      plain_dirty <= (plain_dirty & ~read_mark) | event_mark
                   | ((elig_clear_valid & ~clear_folded) ? GROUPS'(1) << elig_clear_qid[9:4] : '0);
    end
    plain_alternate <= alternate_next ? GROUPS'(1) << s0_group : '0;
    plain_read_group <= read_accept_lanes | (plain_eligible[read_group] &
                        ~((elig_clear_valid & elig_clear_qid[9:4] == read_group) ? LANES'(1) << elig_clear_qid[3:0] : '0));
  end

  a_s0_select: assert property (@(posedge clk) disable iff (rst)
    s0_select == GROUPS'(1) << s0_group && s0_group_max == group_max[s0_group] &&
    s0_group_arg == group_arg[s0_group] && s0_group_runner == group_runner[s0_group]);

  a_clear_held: assert property (@(posedge clk) disable iff (rst || init_active)
    eligible_now == plain_eligible && dirty == plain_dirty && pick_alternate == plain_alternate &&
    s1_eligible_group == plain_read_group);

  a_pick_phase: assert property (@(posedge clk) disable iff (rst)
    !pick_valid || !phase);

  a_in_between: assert property (@(posedge clk) disable iff (rst)
    !(s0_valid && s2_valid && s2_pick) || s0_qid != s2_qid);

  a_issue_ok: assert property (@(posedge clk) disable iff (rst)
    !pf_issue || pick_ok);

  // Counted departures never outrun fetched cells, so a deficit above
  // LOOKAHEAD can only come from a wrap of the 4-bit counts.
  for (genvar i = 0; i < LANES; i++) begin : no_wrap
    a_deficit_range: assert property (@(posedge clk) disable iff (rst || init_active)
      !s1_valid || word_deficit[i] <= 4'(LOOKAHEAD));
  end

  // A P update written in S2 is in the word read by the pick two picks later
  // (read three cycles on), and by any refresh read in between.
  a_update_seen_by_pick: assert property (@(posedge clk) disable iff (rst || init_active)
    !(s1_valid && s1_pick && $past(issue, 3) && s1_group == $past(s2_group, 3))
    || fetched_word[4*$past(s2_lane, 3) +: 4] == $past(s2_fetched_next, 3));

  a_update_seen_by_refresh: assert property (@(posedge clk) disable iff (rst || init_active)
    !(s1_valid && $past(issue, 2) && s1_group == $past(s2_group, 2))
    || fetched_word[4*$past(s2_lane, 2) +: 4] == $past(s2_fetched_next, 2));

  // The prepared levels are those that the pick sees
  logic [LEVELS:2] pick_present_seen;

  always_comb begin
    pick_present_seen = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_present_seen = pick_present_seen | (pick_alternate[g] ? group_runner[g] : group_max[g]);
    end
  end

  // Group maxima written at the edge, for the check of the write register
  logic [GROUPS-1:0][LEVELS:2] plain_max;
  logic [GROUPS-1:0][3:0]      plain_arg;
  logic [GROUPS-1:0][LEVELS:2] plain_runner;
  logic [GROUPS-1:0][3:0]      plain_runner_arg;

  always_ff @(posedge clk) begin
    if (max_write) begin
      plain_max[max_group]        <= init_write ? '0 : new_max;
      plain_arg[max_group]        <= init_write ? '0 : new_arg;
      plain_runner[max_group]     <= init_write ? '0 : new_runner;
      plain_runner_arg[max_group] <= init_write ? '0 : new_runner_arg;
    end
  end

  a_max_pending: assert property (@(posedge clk) disable iff (rst || init_active)
    group_max == plain_max && group_arg == plain_arg && group_runner == plain_runner &&
    group_runner_arg == plain_runner_arg);

  a_pick_present: assert property (@(posedge clk) disable iff (rst || init_active)
    !(active && phase) || pick_present == pick_present_seen);

  a_init_done_held: assert property (@(posedge clk) disable iff (rst)
    !$past(init_done) || init_done);

endmodule
