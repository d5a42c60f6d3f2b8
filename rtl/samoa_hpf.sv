// ============================================================================
// samoa_hpf.sv -- page hotness prefetcher, top level
// ============================================================================

module samoa_hpf
  import hpf_pkg::*;
#(
  parameter int SLOTS = 14
) (
  // Near tier and cache controller, mclk
  input  logic                  mclk,
  input  logic                  mrst_n,
  input  logic                  miss_valid,
  output logic                  miss_ready,
  input  logic [33:0]           miss_addr,
  output logic                  nt_wr_valid,
  input  logic                  nt_wr_ready,
  output logic [33:0]           nt_wr_addr,
  output logic [511:0]          nt_wr_data,
  output logic                  nt_done_valid,
  output logic [27:0]           nt_done_page,
  output logic                  nt_done_abort,
  output logic                  nt_req_valid,
  output logic [27:0]           nt_req_page,
  input  logic                  nt_gnt_valid,
  input  logic                  nt_gnt_ok,
  output logic [1:0]            vd_valid,
  output logic [15:0]           vd_id,
  output logic [1:0]            vd_hit,
  output logic [1:0]            vd_buffered,

  // Host events, hclk
  input  logic                  hclk,
  input  logic                  hrst_n,
  input  logic                  host_ev_valid,
  input  logic                  host_ev_type,
  input  logic [7:0]            host_ev_id,
  input  logic [33:0]           host_ev_addr,

  // Far tier, fclk
  input  logic                  fclk,
  input  logic                  frst_n,
  output logic                  far_req_valid,
  output logic [33:0]           far_req_addr,
  output logic [6:0]            far_req_tag,
  input  logic                  far_credit,
  input  logic                  far_rsp_valid,
  input  logic [6:0]            far_rsp_tag,
  input  logic [511:0]          far_rsp_data,

  // Configuration, pclk
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  input  logic [2:0]            apb_pprot,
  output logic                  apb_pready,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pslverr,

  // Test
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  localparam int SLOT_WIDTH = (SLOTS > 16) ? 5 : 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic mclk_root;
  logic hclk_root;
  logic fclk_root;
  logic pclk_root;
  logic mrst_sync_n;
  logic hrst_sync_n;
  logic frst_sync_n;
  logic prst_sync_n;

  hpf_clock_reset u_clock_reset (
    .mclk        (mclk),
    .hclk        (hclk),
    .fclk        (fclk),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .mrst_n      (mrst_n),
    .hrst_n      (hrst_n),
    .frst_n      (frst_n),
    .presetn     (presetn),
    .mclk_root   (mclk_root),
    .hclk_root   (hclk_root),
    .fclk_root   (fclk_root),
    .pclk_root   (pclk_root),
    .mrst_sync_n (mrst_sync_n),
    .hrst_sync_n (hrst_sync_n),
    .frst_sync_n (frst_sync_n),
    .prst_sync_n (prst_sync_n)
  );

  // Each unit's clock is selected where its tree begins, so that scan_clk
  // reaches every tree as directly as its functional clock does. The muxes
  // of the clock and reset unit serve the synchronizers and the crossings.
  logic mclk_regs;
  logic mclk_miss_intake;
  logic mclk_hotness;
  logic mclk_successor;
  logic mclk_candidate_queue;
  logic mclk_slot_table;
  logic mclk_ordering;
  logic mclk_staging;
  logic mclk_near_writer;
  logic hclk_ordering;
  logic fclk_far_requester;
  logic fclk_staging;
  logic pclk_regs;

  hpf_clock_mux u_mclk_mux_regs (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_regs)
  );

  hpf_clock_mux u_mclk_mux_miss_intake (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_miss_intake)
  );

  hpf_clock_mux u_mclk_mux_hotness (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_hotness)
  );

  hpf_clock_mux u_mclk_mux_successor (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_successor)
  );

  hpf_clock_mux u_mclk_mux_candidate_queue (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_candidate_queue)
  );

  hpf_clock_mux u_mclk_mux_slot_table (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_slot_table)
  );

  hpf_clock_mux u_mclk_mux_ordering (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_ordering)
  );

  hpf_clock_mux u_mclk_mux_staging (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_staging)
  );

  hpf_clock_mux u_mclk_mux_near_writer (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_near_writer)
  );

  hpf_clock_mux u_hclk_mux_ordering (
    .clk_func    (hclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (hclk_ordering)
  );

  hpf_clock_mux u_fclk_mux_far_requester (
    .clk_func    (fclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (fclk_far_requester)
  );

  hpf_clock_mux u_fclk_mux_staging (
    .clk_func    (fclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (fclk_staging)
  );

  hpf_clock_mux u_pclk_mux_regs (
    .clk_func    (pclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (pclk_regs)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Configuration and statistics
  // ==========================================================================

  config_t      config_m;
  stat_events_t stat_events;
  logic [15:0]  host_dropped;
  logic         host_active;
  logic         far_active_m;
  logic         far_stopped_f;

  hpf_regs u_regs (
    .pclk          (pclk_regs),
    .prst_n        (prst_sync_n),
    .mclk          (mclk_regs),
    .mrst_n        (mrst_sync_n),
    .test_mode     (test_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_pready    (apb_pready),
    .apb_prdata    (apb_prdata),
    .apb_pslverr   (apb_pslverr),
    .config_m      (config_m),
    .stat_events   (stat_events),
    .host_dropped  (host_dropped),
    .host_active   (host_active),
    .far_active    (far_active_m),
    .far_stopped   (far_stopped_f)
  );

  // ==========================================================================
  // Miss intake and lookup
  // ==========================================================================

  logic              lookup_valid;
  logic              lookup_ready;
  logic [27:0]       lookup_page;
  logic              hot_offer_valid;
  logic [27:0]       hot_offer_page;
  logic              succ_offer_valid;
  logic [27:0]       succ_offer_page;
  logic              queue_full;
  logic              hot_refused;
  logic              succ_refused;

  hpf_miss_intake u_miss_intake (
    .clk          (mclk_miss_intake),
    .rst_n        (mrst_sync_n),
    .test_mode    (test_mode),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_addr    (miss_addr),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_page  (lookup_page),
    .stat_miss    (stat_events.miss)
  );

  hpf_hotness u_hotness (
    .clk             (mclk_hotness),
    .rst_n           (mrst_sync_n),
    .test_mode       (test_mode),
    .threshold       (config_m.threshold),
    .epoch_length    (config_m.epoch_length),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_page     (lookup_page),
    .offer_valid     (hot_offer_valid),
    .offer_page      (hot_offer_page),
    .queue_full      (queue_full),
    .refused         (hot_refused)
  );

  hpf_successor u_successor (
    .clk             (mclk_successor),
    .rst_n           (mrst_sync_n),
    .test_mode       (test_mode),
    .succ_threshold  (config_m.succ_threshold),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_page     (lookup_page),
    .hot_offer_valid (hot_offer_valid),
    .hot_offer_page  (hot_offer_page),
    .offer_valid     (succ_offer_valid),
    .offer_page      (succ_offer_page),
    .queue_full      (queue_full),
    .refused         (succ_refused)
  );

  assign stat_events.refused = {1'b0, hot_refused} + {1'b0, succ_refused};

  // ==========================================================================
  // Candidate queue and slot table
  // ==========================================================================

  logic                        head_valid;
  logic [27:0]                 head_page;
  logic                        head_pop;
  logic                        recent_valid;
  logic [27:0]                 recent_page;
  logic [SLOTS-1:0]            slot_checked;
  logic [SLOTS-1:0][27:0]      slot_page;
  logic [SLOTS-1:0][6:0]       slot_issue_pointer;
  logic [SLOTS-1:0]            slot_done;
  logic [SLOTS-1:0]            slot_aborting;
  logic [1:0]                  hit_valid;
  logic [1:0][SLOTS-1:0]       hit_slot;
  logic [1:0][5:0]             hit_line;
  logic                        issue_valid;
  logic                        issue_ready;
  logic [SLOT_WIDTH-1:0]       issue_slot;
  logic [33:0]                 issue_addr;
  logic                        line_done_valid;
  logic [SLOT_WIDTH-1:0]       line_done_slot;
  logic                        far_flush_m;

  hpf_candidate_queue #(
    .SLOTS (SLOTS)
  ) u_candidate_queue (
    .clk              (mclk_candidate_queue),
    .rst_n            (mrst_sync_n),
    .test_mode        (test_mode),
    .hot_offer_valid  (hot_offer_valid),
    .hot_offer_page   (hot_offer_page),
    .succ_offer_valid (succ_offer_valid),
    .succ_offer_page  (succ_offer_page),
    .queue_full       (queue_full),
    .slot_checked     (slot_checked),
    .slot_page        (slot_page),
    .recent_valid     (recent_valid),
    .recent_page      (recent_page),
    .head_valid       (head_valid),
    .head_page        (head_page),
    .head_pop         (head_pop),
    .stat_promoted    (stat_events.promoted),
    .stat_dropped     (stat_events.dropped)
  );

  hpf_slot_table #(
    .SLOTS      (SLOTS),
    .SLOT_WIDTH (SLOT_WIDTH)
  ) u_slot_table (
    .clk                (mclk_slot_table),
    .rst_n              (mrst_sync_n),
    .test_mode          (test_mode),
    .enable             (config_m.enable),
    .guard              (config_m.guard),
    .mark_limit         (config_m.mark_limit),
    .head_valid         (head_valid),
    .head_page          (head_page),
    .head_pop           (head_pop),
    .recent_valid       (recent_valid),
    .recent_page        (recent_page),
    .slot_checked       (slot_checked),
    .slot_page          (slot_page),
    .slot_issue_pointer (slot_issue_pointer),
    .slot_done          (slot_done),
    .slot_aborting      (slot_aborting),
    .hit_valid          (hit_valid),
    .hit_slot           (hit_slot),
    .hit_line           (hit_line),
    .nt_req_valid       (nt_req_valid),
    .nt_req_page        (nt_req_page),
    .nt_gnt_valid       (nt_gnt_valid),
    .nt_gnt_ok          (nt_gnt_ok),
    .nt_done_valid      (nt_done_valid),
    .nt_done_page       (nt_done_page),
    .nt_done_abort      (nt_done_abort),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_slot         (issue_slot),
    .issue_addr         (issue_addr),
    .line_done_valid    (line_done_valid),
    .line_done_slot     (line_done_slot),
    .host_active        (host_active),
    .far_active         (far_active_m),
    .far_flush          (far_flush_m),
    .stat_started       (stat_events.started),
    .stat_denied        (stat_events.denied),
    .stat_completed     (stat_events.completed),
    .stat_aborted       (stat_events.aborted),
    .stat_line_read     (stat_events.line_read),
    .stat_recopy        (stat_events.recopy)
  );

  // ==========================================================================
  // Ordering
  // ==========================================================================

  hpf_ordering #(
    .SLOTS (SLOTS)
  ) u_ordering (
    .hclk               (hclk_ordering),
    .hrst_n             (hrst_sync_n),
    .mclk               (mclk_ordering),
    .mrst_n             (mrst_sync_n),
    .test_mode          (test_mode),
    .host_ev_valid      (host_ev_valid),
    .host_ev_type       (host_ev_type),
    .host_ev_id         (host_ev_id),
    .host_ev_addr       (host_ev_addr),
    .slot_checked       (slot_checked),
    .slot_page          (slot_page),
    .slot_issue_pointer (slot_issue_pointer),
    .slot_done          (slot_done),
    .hit_valid          (hit_valid),
    .hit_slot           (hit_slot),
    .hit_line           (hit_line),
    .vd_valid           (vd_valid),
    .vd_id              (vd_id),
    .vd_hit             (vd_hit),
    .vd_buffered        (vd_buffered),
    .host_active        (host_active),
    .host_dropped       (host_dropped),
    .stat_host_events   (stat_events.host_events),
    .stat_host_hits     (stat_events.host_hits)
  );

  // ==========================================================================
  // Far link: command FIFO, requester and staging ring
  // ==========================================================================

  logic              far_link_rst_n;
  logic              far_active_f;
  logic              command_valid;
  logic [33:0]       command_addr;
  logic              command_pop;
  logic              command_full;
  logic              ring_write;
  logic              read_in_flight;
  logic              ring_free;
  logic              line_valid;
  logic              line_ready;
  logic [SLOT_WIDTH-1:0] line_slot;
  logic [5:0]        line_index;
  logic [511:0]      line_data;

  hpf_cdc_join u_far_join (
    .a_clk    (fclk_root),
    .a_rst_n  (far_link_rst_n),
    .a_active (far_active_f),
    .b_clk    (mclk_root),
    .b_rst_n  (mrst_sync_n),
    .b_active (far_active_m)
  );

  hpf_async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (4)
  ) u_command_fifo (
    .wr_clk    (mclk_root),
    .wr_rst_n  (mrst_sync_n),
    .wr_active (far_active_m),
    .wr_en     (issue_valid & issue_ready),
    .wr_data   (issue_addr),
    .wr_full   (command_full),
    .rd_clk    (fclk_root),
    .rd_rst_n  (frst_sync_n),
    .rd_active (far_active_f),
    .rd_en     (command_pop),
    .rd_data   (command_addr),
    .rd_valid  (command_valid),
    .test_mode (test_mode)
  );

  assign issue_ready = far_active_m & ~command_full & ring_free;

  hpf_far_requester u_far_requester (
    .clk            (fclk_far_requester),
    .rst_n          (frst_sync_n),
    .test_mode      (test_mode),
    .link_active    (far_active_f),
    .link_rst_n     (far_link_rst_n),
    .command_valid  (command_valid),
    .command_addr   (command_addr),
    .command_pop    (command_pop),
    .far_req_valid  (far_req_valid),
    .far_req_addr   (far_req_addr),
    .far_req_tag    (far_req_tag),
    .far_credit     (far_credit),
    .far_rsp_valid  (far_rsp_valid),
    .far_rsp_tag    (far_rsp_tag),
    .ring_write     (ring_write),
    .read_in_flight (read_in_flight),
    .stopped        (far_stopped_f)
  );

  hpf_staging #(
    .SLOT_WIDTH (SLOT_WIDTH)
  ) u_staging (
    .fclk           (fclk_staging),
    .frst_n         (frst_sync_n),
    .mclk           (mclk_staging),
    .mrst_n         (mrst_sync_n),
    .test_mode      (test_mode),
    .far_rsp_data   (far_rsp_data),
    .ring_write     (ring_write),
    .read_in_flight (read_in_flight),
    .write_active   (far_active_f),
    .read_active    (far_active_m),
    .far_flush      (far_flush_m),
    .issue_fire     (issue_valid & issue_ready),
    .issue_slot     (issue_slot),
    .issue_line     (issue_addr[5:0]),
    .ring_free      (ring_free),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_slot      (line_slot),
    .line_index     (line_index),
    .line_data      (line_data)
  );

  assign stat_events.far_flush = far_flush_m;

  // ==========================================================================
  // Near-tier writer
  // ==========================================================================

  hpf_near_writer #(
    .SLOTS      (SLOTS),
    .SLOT_WIDTH (SLOT_WIDTH)
  ) u_near_writer (
    .clk               (mclk_near_writer),
    .rst_n             (mrst_sync_n),
    .test_mode         (test_mode),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_slot         (line_slot),
    .line_index        (line_index),
    .line_data         (line_data),
    .slot_page         (slot_page),
    .slot_aborting     (slot_aborting),
    .far_flush         (far_flush_m),
    .nt_wr_valid       (nt_wr_valid),
    .nt_wr_ready       (nt_wr_ready),
    .nt_wr_addr        (nt_wr_addr),
    .nt_wr_data        (nt_wr_data),
    .line_done_valid   (line_done_valid),
    .line_done_slot    (line_done_slot),
    .stat_line_written (stat_events.line_written)
  );

endmodule
