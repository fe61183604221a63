// -----------------------------------------------------------------------------
// htc.sv  Head-tail cell cache block top
// -----------------------------------------------------------------------------
module htc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Traffic manager, west
  input  logic         enq_valid,
  input  logic [9:0]   enq_qid,
  input  logic         enq_eop,
  input  logic [6:0]   enq_bytes,
  input  logic [511:0] enq_data,
  output logic         enq_ready,
  output logic         enq_drop,
  output logic [9:0]   enq_drop_qid,

  input  logic         deq_req_valid,
  input  logic [9:0]   deq_req_qid,
  output logic         deq_req_ready,
  output logic         deq_valid,
  output logic [9:0]   deq_qid,
  output logic [511:0] deq_data,

  // HBM controller, east
  output logic         hbm_wr_valid,
  input  logic         hbm_wr_ready,
  output logic [19:0]  hbm_wr_addr,
  output logic         hbm_wr_last,
  output logic [511:0] hbm_wr_data,

  output logic         hbm_rd_valid,
  input  logic         hbm_rd_ready,
  output logic [19:0]  hbm_rd_addr,
  output logic [5:0]   hbm_rd_tag,

  input  logic         hbm_rsp_valid,
  input  logic [5:0]   hbm_rsp_tag,
  input  logic         hbm_rsp_last,
  input  logic [511:0] hbm_rsp_data,
  input  logic         hbm_credit_return,

  // Register port, south
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan, south
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [119:0] scan_in,
  output logic [119:0] scan_out
);

  localparam int SLICES       = 4;
  localparam int TOP_CHAINS   = 24;
  localparam int SLICE_CHAINS = 24;

  // The writeback FIFO holds 1,031 entries in every state of its buffers
  localparam int WB_CAP       = 1031;

  // Writeback beats in flight after an issue, which the slices' output
  // FIFOs hold with wb_ready low, and the blocks they belong to: 6 in the
  // steady state, the slices' settle of 7 cycles, the issue's 2 and one late
  // beat more
  localparam int SLICE_BEATS  = 16;
  localparam int WRITES       = SLICE_BEATS / 2;

  // Head lists reclaimed at once
  localparam int RECLAIMS     = 4;

  // ---------------------------------------------------------------------------
  // Reset, init and register port
  // ---------------------------------------------------------------------------
  logic [9:0]        rst;
  logic              reg_rst;
  logic [SLICES-1:0] slice_rst_n;
  logic              init_active;
  logic              init_done;
  logic [2:0]        phase;

  logic              enqueue_init_done;
  logic              dequeue_init_done;
  logic              free_list_init_done;
  logic              replenish_init_done;
  logic              ring_init_done;

  htc_reset #(
    .UNITS  (5),
    .SLICES (SLICES),
    .COPIES (10),
    .PHASES (3)
  ) u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .rst            (rst),
    .slice_rst_n    (slice_rst_n),
    .reg_rst        (reg_rst),
    .unit_init_done ({enqueue_init_done, dequeue_init_done, free_list_init_done,
                      replenish_init_done, ring_init_done}),
    .init_active    (init_active),
    .init_done      (init_done),
    .phase          (phase),
    .enq_ready      (enq_ready),
    .deq_req_ready  (deq_req_ready)
  );

  logic [10:0] free_count;
  logic [10:0] reserve;
  logic [6:0]  credits;
  logic [3:0]  error_event;
  logic [SLICES-1:0] staging_overflow;
  logic        error_disagree;
  logic        error_rsp_tag;
  logic        error_request_overflow;

  logic [SLICES-1:0] slice_wb_valid;
  logic              slices_disagree;

  // The slices run the same commands, so their output stages move together
  assign slices_disagree = error_disagree | (slice_wb_valid != {SLICES{slice_wb_valid[0]}});
  assign error_event     = {error_rsp_tag, error_request_overflow, slices_disagree, |staging_overflow};

  htc_regs u_regs (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (rst[1]),
    .init_done   (init_done),
    .free_count  (free_count),
    .credits     (credits),
    .drop_event  (enq_drop),
    .deq_event   (deq_valid),
    .error_event (error_event),
    .reserve     (reserve)
  );

  // ---------------------------------------------------------------------------
  // Enqueue, writeback and free list
  // ---------------------------------------------------------------------------
  // The register map has no bit for the units' own FIFO errors
  /* verilator lint_off UNUSEDSIGNAL */
  logic        writeback_fifo_error;
  logic        free_list_fifo_error;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        close_valid;
  logic [9:0]  close_qid;
  logic [9:0]  close_reserved;
  logic        enq_alloc;
  logic        enq_alloc_available;
  logic [10:0] enq_alloc_block;
  logic        wb_cap_ok;
  logic        ring_fetch_valid;
  logic [19:0] ring_fetch_addr;
  logic        complete_valid;
  logic [10:0] complete_block;
  logic [9:0]  complete_qid;
  logic        half_valid;
  logic [10:0] half_block;
  logic [9:0]  half_qid;
  logic        arr_cmd_valid;
  logic [11:0] arr_cmd_slot;
  logic [2:0]  arr_cmd_tag;

  htc_enqueue u_enqueue (
    .clk                 (clk),
    .rst                 (rst[2]),
    .init_active         (init_active),
    .init_done           (enqueue_init_done),
    .enq_valid           (enq_valid),
    .enq_qid             (enq_qid),
    .enq_eop             (enq_eop),
    .enq_bytes           (enq_bytes),
    .enq_drop            (enq_drop),
    .enq_drop_qid        (enq_drop_qid),
    .close_valid         (close_valid),
    .close_qid           (close_qid),
    .close_reserved      (close_reserved),
    .enq_alloc           (enq_alloc),
    .enq_alloc_available (enq_alloc_available),
    .enq_alloc_block     (enq_alloc_block),
    .wb_cap_ok           (wb_cap_ok),
    .fetch_valid         (ring_fetch_valid),
    .fetch_addr          (ring_fetch_addr),
    .complete_valid      (complete_valid),
    .complete_block      (complete_block),
    .complete_qid        (complete_qid),
    .half_valid          (half_valid),
    .half_block          (half_block),
    .half_qid            (half_qid),
    .arr_cmd_valid       (arr_cmd_valid),
    .arr_cmd_slot        (arr_cmd_slot),
    .arr_cmd_tag         (arr_cmd_tag)
  );

  logic        wbq_valid;
  logic [10:0] wbq_block;
  logic [9:0]  wbq_qid;
  logic        wbq_half;
  logic        wbq_take;
  logic        wbq_offer_next;
  logic        wb_space_ok;
  logic        wb_issue_valid;
  logic [10:0] wb_issue_block;
  logic [19:0] wb_issue_addr;
  logic        wb_relink_valid;
  logic [WRITES-1:0]    inflight_valid;
  logic [10*WRITES-1:0] inflight_qid;
  logic [10*WRITES-1:0] inflight_index;
  logic        wbr_cmd_valid;
  logic [11:0] wbr_cmd_slot;
  logic        writeback_room;
  logic        wb_free_valid;
  logic [10:0] wb_free_block;
  logic        accept_valid;
  logic [9:0]  accept_qid;

  htc_writeback #(
    .WB_CAP      (WB_CAP),
    .SLICE_BEATS (SLICE_BEATS),
    .WRITES      (WRITES)
  ) u_writeback (
    .clk             (clk),
    .rst             (rst[3]),
    .complete_valid  (complete_valid),
    .complete_block  (complete_block),
    .complete_qid    (complete_qid),
    .half_valid      (half_valid),
    .half_block      (half_block),
    .half_qid        (half_qid),
    .enq_alloc       (enq_alloc),
    .wb_cap_ok       (wb_cap_ok),
    .wbq_valid       (wbq_valid),
    .wbq_block       (wbq_block),
    .wbq_qid         (wbq_qid),
    .wbq_half        (wbq_half),
    .wbq_take        (wbq_take),
    .wbq_offer_next  (wbq_offer_next),
    .wb_space_ok     (wb_space_ok),
    .wb_issue_valid  (wb_issue_valid),
    .wb_issue_block  (wb_issue_block),
    .wb_issue_addr   (wb_issue_addr),
    .wb_relink_valid (wb_relink_valid),
    .inflight_valid  (inflight_valid),
    .inflight_qid    (inflight_qid),
    .inflight_index  (inflight_index),
    .wbr_cmd_valid   (wbr_cmd_valid),
    .wbr_cmd_slot    (wbr_cmd_slot),
    .writeback_room  (writeback_room),
    .wb_valid_slice0 (slice_wb_valid[0]),
    .hbm_wr_ready    (hbm_wr_ready),
    .hbm_wr_addr     (hbm_wr_addr),
    .hbm_wr_last     (hbm_wr_last),
    .wb_free_valid   (wb_free_valid),
    .wb_free_block   (wb_free_block),
    .accept_valid    (accept_valid),
    .accept_qid      (accept_qid),
    .fifo_error      (writeback_fifo_error)
  );

  // The slices' output stages run in step (slices_disagree), so the port
  // takes u_slice2's, whose pin is 61 um from the port where u_slice0's is
  // 240 um
  assign hbm_wr_valid = slice_wb_valid[2];

  logic        pf_alloc;
  logic        pf_alloc_available;
  logic [10:0] pf_alloc_block;
  logic        dq_free_valid;
  logic [10:0] dq_free_block;

  htc_free_list u_free_list (
    .clk                 (clk),
    .rst                 (rst[4]),
    .init_active         (init_active),
    .init_done           (free_list_init_done),
    .enq_alloc           (enq_alloc),
    .enq_alloc_available (enq_alloc_available),
    .enq_alloc_block     (enq_alloc_block),
    .pf_alloc            (pf_alloc),
    .pf_alloc_available  (pf_alloc_available),
    .pf_alloc_block      (pf_alloc_block),
    .dq_free_valid       (dq_free_valid),
    .dq_free_block       (dq_free_block),
    .wb_free_valid       (wb_free_valid),
    .wb_free_block       (wb_free_block),
    .free_count          (free_count),
    .fifo_error          (free_list_fifo_error)
  );

  // ---------------------------------------------------------------------------
  // Ring, prefetch, dequeue and block state
  // ---------------------------------------------------------------------------
  logic          pick_valid;
  logic [9:0]    pick_qid;
  logic          pick_ok;
  logic          pf_issue;
  logic          elig_clear_valid;
  logic [9:0]    elig_clear_qid;
  logic          rd_issue_ok;
  logic          rd_issue_valid;
  logic [19:0]   rd_issue_addr;
  logic [10:0]   rd_issue_block;
  logic [1023:0] hl_busy;
  logic          hl_clear_valid;
  logic [9:0]    hl_clear_qid;
  logic [4:0]    nfb_count;
  logic          nfb_push_valid;
  logic [9:0]    nfb_push_qid;
  logic [10:0]   nfb_push_block;
  logic          link_write_valid;
  logic [10:0]   link_write_block;
  logic [10:0]   link_write_next;
  logic          block_init_valid;
  logic [10:0]   block_init_block;
  logic          block_init_relink;

  logic [1:0]        rd_pending_valid;
  logic [39:0]       rd_pending_addr;
  logic [63:0]       tag_busy;
  logic [63:0][10:0] tag_block;

  logic          reserve_low;
  logic          reserve_spare;
  logic          reclaim_request;
  logic [9:0]    reclaim_qid;
  logic          probe_done;
  logic          probe_ok;
  logic [10:0]   probe_tail;
  logic          rewind_valid;
  logic [9:0]    rewind_qid;
  logic          rewind_ok;
  logic          rewind_empty;
  logic [10:0]   rewind_tail;
  logic          rewind_tail_half;
  logic          lock_free;
  logic          elig_set_valid;
  logic [9:0]    elig_set_qid;
  logic          starving_valid;
  logic [9:0]    starving_qid;
  logic          close_request;
  logic [9:0]    close_request_qid;
  logic          close_busy;

  htc_ring #(
    .WB_CAP   (WB_CAP),
    .RECLAIMS (RECLAIMS),
    .WRITES   (WRITES)
  ) u_ring (
    .clk                (clk),
    .rst                (rst[5]),
    .phase              (phase[0]),
    .init_active        (init_active),
    .init_done          (ring_init_done),
    .wbq_valid          (wbq_valid),
    .wbq_block          (wbq_block),
    .wbq_qid            (wbq_qid),
    .wbq_half           (wbq_half),
    .wbq_take           (wbq_take),
    .wbq_offer_next     (wbq_offer_next),
    .wb_space_ok        (wb_space_ok),
    .rd_pending_valid   (rd_pending_valid),
    .rd_pending_addr    (rd_pending_addr),
    .wb_issue_valid     (wb_issue_valid),
    .wb_issue_block     (wb_issue_block),
    .wb_issue_addr      (wb_issue_addr),
    .wb_relink_valid    (wb_relink_valid),
    .inflight_valid     (inflight_valid),
    .inflight_qid       (inflight_qid),
    .inflight_index     (inflight_index),
    .pick_valid         (pick_valid),
    .pick_qid           (pick_qid),
    .pick_ok            (pick_ok),
    .pf_issue           (pf_issue),
    .elig_clear_valid   (elig_clear_valid),
    .elig_clear_qid     (elig_clear_qid),
    .pf_alloc           (pf_alloc),
    .pf_alloc_available (pf_alloc_available),
    .pf_alloc_block     (pf_alloc_block),
    .free_count         (free_count),
    .reserve            (reserve),
    .enq_alloc          (enq_alloc),
    .reserve_low        (reserve_low),
    .reserve_spare      (reserve_spare),
    .rd_issue_ok        (rd_issue_ok),
    .rd_issue_valid     (rd_issue_valid),
    .rd_issue_addr      (rd_issue_addr),
    .rd_issue_block     (rd_issue_block),
    .hl_busy            (hl_busy),
    .hl_clear_valid     (hl_clear_valid),
    .hl_clear_qid       (hl_clear_qid),
    .nfb_count          (nfb_count),
    .nfb_push_valid     (nfb_push_valid),
    .nfb_push_qid       (nfb_push_qid),
    .nfb_push_block     (nfb_push_block),
    .link_write_valid   (link_write_valid),
    .link_write_block   (link_write_block),
    .link_write_next    (link_write_next),
    .block_init_valid   (block_init_valid),
    .block_init_block   (block_init_block),
    .block_init_relink  (block_init_relink),
    .tag_busy           (tag_busy),
    .tag_block          (tag_block),
    .reclaim_request    (reclaim_request),
    .reclaim_qid        (reclaim_qid),
    .probe_done         (probe_done),
    .probe_ok           (probe_ok),
    .probe_tail         (probe_tail),
    .rewind_valid       (rewind_valid),
    .rewind_qid         (rewind_qid),
    .rewind_ok          (rewind_ok),
    .rewind_empty       (rewind_empty),
    .rewind_tail        (rewind_tail),
    .rewind_tail_half   (rewind_tail_half),
    .lock_free          (lock_free),
    .close_request      (close_request),
    .close_request_qid  (close_request_qid),
    .close_busy         (close_busy),
    .close_valid        (close_valid),
    .close_qid          (close_qid),
    .close_reserved     (close_reserved)
  );

  logic        fill_cmd_valid;
  logic [11:0] fill_cmd_slot;
  logic [5:0]  fill_cmd_tag;
  logic [2:0]  fill_cmd_buf;
  logic [SLICES-1:0]   fill_done_valid;
  logic [6*SLICES-1:0] fill_done_tag;
  logic [11:0]         fill_room;

  htc_prefetch u_prefetch (
    .clk               (clk),
    .rst               (rst[6]),
    .rd_issue_valid    (rd_issue_valid),
    .rd_issue_addr     (rd_issue_addr),
    .rd_issue_block    (rd_issue_block),
    .rd_issue_ok       (rd_issue_ok),
    .hbm_rd_valid      (hbm_rd_valid),
    .hbm_rd_ready      (hbm_rd_ready),
    .hbm_rd_addr       (hbm_rd_addr),
    .hbm_rd_tag        (hbm_rd_tag),
    .hbm_rsp_valid     (hbm_rsp_valid),
    .hbm_rsp_tag       (hbm_rsp_tag),
    .hbm_rsp_last      (hbm_rsp_last),
    .hbm_credit_return (hbm_credit_return),
    .credits           (credits),
    .fill_cmd_valid    (fill_cmd_valid),
    .fill_cmd_slot     (fill_cmd_slot),
    .fill_cmd_tag      (fill_cmd_tag),
    .fill_cmd_buf      (fill_cmd_buf),
    .fill_done_valid   (fill_done_valid),
    .fill_done_tag     (fill_done_tag),
    .fill_room         (fill_room),
    .rd_pending_valid  (rd_pending_valid),
    .rd_pending_addr   (rd_pending_addr),
    .tag_busy          (tag_busy),
    .tag_block         (tag_block),
    .error_disagree    (error_disagree),
    .error_rsp_tag     (error_rsp_tag)
  );

  logic          dep_cmd_valid;
  logic [11:0]   dep_cmd_slot;
  logic [15:0]   departure_hold;
  logic          dep_valid;
  logic [9:0]    dep_qid;
  logic [3:0]    dep_count;

  htc_dequeue #(
    .RECLAIMS (RECLAIMS)
  ) u_dequeue (
    .clk                    (clk),
    .rst                    (rst[7]),
    .init_active            (init_active),
    .init_done              (dequeue_init_done),
    .phase                  (phase[1]),
    .deq_req_valid          (deq_req_valid),
    .deq_req_qid            (deq_req_qid),
    .deq_valid              (deq_valid),
    .deq_qid                (deq_qid),
    .dep_cmd_valid          (dep_cmd_valid),
    .dep_cmd_slot           (dep_cmd_slot),
    .departure_hold         (departure_hold),
    .dq_free_valid          (dq_free_valid),
    .dq_free_block          (dq_free_block),
    .dep_valid              (dep_valid),
    .dep_qid                (dep_qid),
    .dep_count              (dep_count),
    .close_request          (close_request),
    .close_request_qid      (close_request_qid),
    .close_busy             (close_busy),
    .hl_busy                (hl_busy),
    .hl_clear_valid         (hl_clear_valid),
    .hl_clear_qid           (hl_clear_qid),
    .nfb_push_valid         (nfb_push_valid),
    .nfb_push_qid           (nfb_push_qid),
    .nfb_push_block         (nfb_push_block),
    .nfb_count              (nfb_count),
    .link_write_valid       (link_write_valid),
    .link_write_block       (link_write_block),
    .link_write_next        (link_write_next),
    .block_init_valid       (block_init_valid),
    .block_init_block       (block_init_block),
    .block_init_relink      (block_init_relink),
    .tag_busy               (tag_busy),
    .tag_block              (tag_block),
    .reserve_low            (reserve_low),
    .reserve_spare          (reserve_spare),
    .reclaim_request        (reclaim_request),
    .reclaim_qid            (reclaim_qid),
    .probe_done             (probe_done),
    .probe_ok               (probe_ok),
    .probe_tail             (probe_tail),
    .rewind_valid           (rewind_valid),
    .rewind_qid             (rewind_qid),
    .rewind_ok              (rewind_ok),
    .rewind_empty           (rewind_empty),
    .rewind_tail            (rewind_tail),
    .rewind_tail_half       (rewind_tail_half),
    .lock_free              (lock_free),
    .accept_valid           (accept_valid),
    .elig_set_valid         (elig_set_valid),
    .elig_set_qid           (elig_set_qid),
    .starving_valid         (starving_valid),
    .starving_qid           (starving_qid),
    .error_request_overflow (error_request_overflow)
  );

  // The slices' bank schedule, run one cycle ahead of them
  htc_staging_mirror u_staging_mirror (
    .clk            (clk),
    .rst            (rst[8]),
    .arr_cmd_valid  (arr_cmd_valid),
    .arr_cmd_slot   (arr_cmd_slot),
    .fill_cmd_valid (fill_cmd_valid),
    .fill_cmd_slot  (fill_cmd_slot),
    .dep_cmd_valid  (dep_cmd_valid),
    .dep_cmd_slot   (dep_cmd_slot),
    .wbr_cmd_valid  (wbr_cmd_valid),
    .wbr_cmd_slot   (wbr_cmd_slot),
    .departure_hold (departure_hold),
    .fill_room      (fill_room),
    .writeback_room (writeback_room)
  );

  // ---------------------------------------------------------------------------
  // Replenish
  // ---------------------------------------------------------------------------
  htc_replenish u_replenish (
    .clk              (clk),
    .rst              (rst[9]),
    .init_active      (init_active),
    .init_done        (replenish_init_done),
    .phase            (phase[2]),
    .pick_valid       (pick_valid),
    .pick_qid         (pick_qid),
    .pick_ok          (pick_ok),
    .pf_issue         (pf_issue),
    .dep_valid        (dep_valid),
    .dep_qid          (dep_qid),
    .dep_count        (dep_count),
    .accept_valid     (accept_valid | elig_set_valid),
    .accept_qid       (accept_valid ? accept_qid : elig_set_qid),
    .elig_clear_valid (elig_clear_valid),
    .elig_clear_qid   (elig_clear_qid),
    .starving_valid   (starving_valid),
    .starving_qid     (starving_qid),
    .reserve_low      (reserve_low)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [511:0] slice_dep_data;
  logic [511:0] slice_wb_data;

  // Slices from south to north; u_slice2 and u_slice3 are placed mirrored
  htc_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .arr_data         (enq_data[0 +: 128]),
    .dep_data         (slice_dep_data[0 +: 128]),
    .fill_data        (hbm_rsp_data[0 +: 128]),
    .wb_data          (slice_wb_data[0 +: 128]),
    .wb_valid         (slice_wb_valid[0]),
    .wb_ready         (hbm_wr_ready),
    .arr_cmd_valid    (arr_cmd_valid),
    .arr_cmd_slot     (arr_cmd_slot),
    .arr_cmd_tag      (arr_cmd_tag),
    .fill_cmd_valid   (fill_cmd_valid),
    .fill_cmd_slot    (fill_cmd_slot),
    .fill_cmd_tag     (fill_cmd_tag),
    .fill_cmd_buf     (fill_cmd_buf),
    .dep_cmd_valid    (dep_cmd_valid),
    .dep_cmd_slot     (dep_cmd_slot),
    .wbr_cmd_valid    (wbr_cmd_valid),
    .wbr_cmd_slot     (wbr_cmd_slot),
    .fill_done_valid  (fill_done_valid[0]),
    .fill_done_tag    (fill_done_tag[0 +: 6]),
    .staging_overflow (staging_overflow[0])
  );

  htc_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .arr_data         (enq_data[128 +: 128]),
    .dep_data         (slice_dep_data[128 +: 128]),
    .fill_data        (hbm_rsp_data[128 +: 128]),
    .wb_data          (slice_wb_data[128 +: 128]),
    .wb_valid         (slice_wb_valid[1]),
    .wb_ready         (hbm_wr_ready),
    .arr_cmd_valid    (arr_cmd_valid),
    .arr_cmd_slot     (arr_cmd_slot),
    .arr_cmd_tag      (arr_cmd_tag),
    .fill_cmd_valid   (fill_cmd_valid),
    .fill_cmd_slot    (fill_cmd_slot),
    .fill_cmd_tag     (fill_cmd_tag),
    .fill_cmd_buf     (fill_cmd_buf),
    .dep_cmd_valid    (dep_cmd_valid),
    .dep_cmd_slot     (dep_cmd_slot),
    .wbr_cmd_valid    (wbr_cmd_valid),
    .wbr_cmd_slot     (wbr_cmd_slot),
    .fill_done_valid  (fill_done_valid[1]),
    .fill_done_tag    (fill_done_tag[6 +: 6]),
    .staging_overflow (staging_overflow[1])
  );

  htc_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .arr_data         (enq_data[256 +: 128]),
    .dep_data         (slice_dep_data[256 +: 128]),
    .fill_data        (hbm_rsp_data[256 +: 128]),
    .wb_data          (slice_wb_data[256 +: 128]),
    .wb_valid         (slice_wb_valid[2]),
    .wb_ready         (hbm_wr_ready),
    .arr_cmd_valid    (arr_cmd_valid),
    .arr_cmd_slot     (arr_cmd_slot),
    .arr_cmd_tag      (arr_cmd_tag),
    .fill_cmd_valid   (fill_cmd_valid),
    .fill_cmd_slot    (fill_cmd_slot),
    .fill_cmd_tag     (fill_cmd_tag),
    .fill_cmd_buf     (fill_cmd_buf),
    .dep_cmd_valid    (dep_cmd_valid),
    .dep_cmd_slot     (dep_cmd_slot),
    .wbr_cmd_valid    (wbr_cmd_valid),
    .wbr_cmd_slot     (wbr_cmd_slot),
    .fill_done_valid  (fill_done_valid[2]),
    .fill_done_tag    (fill_done_tag[12 +: 6]),
    .staging_overflow (staging_overflow[2])
  );

  htc_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .arr_data         (enq_data[384 +: 128]),
    .dep_data         (slice_dep_data[384 +: 128]),
    .fill_data        (hbm_rsp_data[384 +: 128]),
    .wb_data          (slice_wb_data[384 +: 128]),
    .wb_valid         (slice_wb_valid[3]),
    .wb_ready         (hbm_wr_ready),
    .arr_cmd_valid    (arr_cmd_valid),
    .arr_cmd_slot     (arr_cmd_slot),
    .arr_cmd_tag      (arr_cmd_tag),
    .fill_cmd_valid   (fill_cmd_valid),
    .fill_cmd_slot    (fill_cmd_slot),
    .fill_cmd_tag     (fill_cmd_tag),
    .fill_cmd_buf     (fill_cmd_buf),
    .dep_cmd_valid    (dep_cmd_valid),
    .dep_cmd_slot     (dep_cmd_slot),
    .wbr_cmd_valid    (wbr_cmd_valid),
    .wbr_cmd_slot     (wbr_cmd_slot),
    .fill_done_valid  (fill_done_valid[3]),
    .fill_done_tag    (fill_done_tag[18 +: 6]),
    .staging_overflow (staging_overflow[3])
  );

  assign deq_data    = slice_dep_data;
  assign hbm_wr_data = slice_wb_data;

  // Ring reads release the enqueue's ring reservations
  assign ring_fetch_valid = rd_issue_valid;
  assign ring_fetch_addr  = rd_issue_addr;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[TOP_CHAINS-1:0];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
