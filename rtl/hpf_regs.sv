// ============================================================================
// hpf_regs.sv -- APB registers, configuration copy and statistics
// ============================================================================

module hpf_regs
  import hpf_pkg::*;
(
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         test_mode,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // PPROT, the byte offset and the upper half-word, which no register
  // implements, are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,
  output config_t      config_m,
  input  stat_events_t stat_events,
  input  logic [15:0]  host_dropped,
  input  logic         host_active,
  input  logic         far_active,
  input  logic         far_stopped
);

  localparam config_t CONFIG_DEFAULT = '{
    enable:         1'b0,
    threshold:      8'h10,
    succ_threshold: 4'h8,
    epoch_length:   16'h0400,
    guard:          12'h040,
    mark_limit:     8'h10
  };

  localparam logic [15:0] EPOCH_MIN = 16'h0100;

  localparam int COUNTERS = 14;

  // Word offsets, apb_paddr[11:2]
  localparam logic [2:0] CTRL           = 3'd0;
  localparam logic [2:0] THRESHOLD      = 3'd1;
  localparam logic [2:0] SUCC_THRESHOLD = 3'd2;
  localparam logic [2:0] EPOCH_LENGTH   = 3'd3;
  localparam logic [2:0] GUARD          = 3'd4;
  localparam logic [2:0] MARK_LIMIT     = 3'd5;
  localparam logic [2:0] STATUS         = 3'd6;

  localparam logic [5:0] STATISTICS_PAGE = 6'h04;
  localparam logic [3:0] HOST_DROPPED    = 4'd14;

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  logic link_up;
  logic link_up_m;

  hpf_cdc_join u_config_join (
    .a_clk    (pclk),
    .a_rst_n  (prst_n),
    .a_active (link_up),
    .b_clk    (mclk),
    .b_rst_n  (mrst_n),
    .b_active (link_up_m)
  );

  // ==========================================================================
  // APB port flops
  // ==========================================================================

  logic        select_in;
  logic        select_last;
  logic        enable_in;
  logic        write_in;
  logic [11:2] address_in;
  logic [15:0] write_data_in;
  logic [1:0]  strobe_in;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      select_in   <= 1'b0;
      select_last <= 1'b0;
      enable_in   <= 1'b0;
      write_in    <= 1'b0;
    end else begin
      select_in   <= apb_psel;
      select_last <= select_in;
      enable_in   <= apb_penable;
      write_in    <= apb_pwrite;
    end
  end

  always_ff @(posedge pclk) begin
    address_in    <= apb_paddr[11:2];
    write_data_in <= apb_pwdata[15:0];
    strobe_in     <= apb_pstrb[1:0];
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [2:0] register_index;
  logic [3:0] statistic_index;
  logic       is_config;
  logic       is_status;
  logic       is_statistic;

  assign register_index  = address_in[4:2];
  assign statistic_index = address_in[5:2];

  assign is_config    = address_in[11:5] == '0 && register_index < STATUS;
  assign is_status    = address_in[11:5] == '0 && register_index == STATUS;
  assign is_statistic = address_in[11:6] == STATISTICS_PAGE && statistic_index <= HOST_DROPPED;

  // ==========================================================================
  // Registers
  // ==========================================================================

  config_t     config_p;
  logic [1:0]  link_status_m;
  logic [2:0]  status_sync;
  logic [31:0] register_word;

  // The link states are decoded from several join flops, so they are
  // registered on mclk before they cross, to keep a decode glitch out of the
  // synchronizer
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      link_status_m <= '0;
    end else begin
      link_status_m <= {far_active, host_active};
    end
  end

  hpf_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({far_stopped, link_status_m}),
    .q     (status_sync)
  );

  always_comb begin
    register_word = '0;
    case (register_index)
      CTRL:           register_word[0]     = config_p.enable;
      THRESHOLD:      register_word[7:0]   = config_p.threshold;
      SUCC_THRESHOLD: register_word[3:0]   = config_p.succ_threshold;
      EPOCH_LENGTH:   register_word[15:0]  = config_p.epoch_length;
      GUARD:          register_word[11:0]  = config_p.guard;
      MARK_LIMIT:     register_word[7:0]   = config_p.mark_limit;
      STATUS:         register_word[3:0]   = {status_sync, link_up};
      default:        register_word        = '0;
    endcase
  end

  // Byte lanes merged into the addressed register
  logic [15:0] strobe_mask;
  logic [15:0] merged_word;
  config_t     config_next;
  logic        config_changed;

  assign strobe_mask = {{8{strobe_in[1]}}, {8{strobe_in[0]}}};
  assign merged_word = (register_word[15:0] & ~strobe_mask) | (write_data_in & strobe_mask);

  always_comb begin
    config_next = config_p;
    case (register_index)
      CTRL:           config_next.enable         = merged_word[0];
      THRESHOLD:      config_next.threshold      = merged_word[7:0];
      SUCC_THRESHOLD: config_next.succ_threshold = merged_word[3:0];
      EPOCH_LENGTH:   config_next.epoch_length   = (merged_word < EPOCH_MIN) ? EPOCH_MIN : merged_word;
      GUARD:          config_next.guard          = merged_word[11:0];
      MARK_LIMIT:     config_next.mark_limit     = merged_word[7:0];
      default:        config_next                = config_p;
    endcase
  end

  assign config_changed = config_next != config_p;

  // ==========================================================================
  // Transfers
  // ==========================================================================

  logic        start;
  logic        write_wait;
  logic        write_applied;
  logic        statistic_wait;
  logic        copy_busy;
  logic        config_access;
  logic        config_write;
  logic        config_done;
  logic        statistic_request;
  logic        statistic_answer;
  logic        statistic_fail;
  logic        local_access;
  logic        respond;
  logic        error;
  logic [31:0] read_word;
  logic        config_request;
  logic        statistic_request_toggle;
  logic [1:0]  acknowledge_sync;
  logic        statistic_acknowledge_p;
  logic        config_dirty;
  logic [31:0] statistic_word_m;

  // A transfer starts at its setup cycle, or at its access cycle when the
  // setup cycle fell inside the reset synchronizer's release
  assign start = select_in && (!enable_in || !select_last);

  assign copy_busy = link_up && (config_dirty || config_request != acknowledge_sync[0]);

  // A configuration write is applied once no copy is in flight, and it ends
  // when its own copy has been taken, or at once if nothing changed or the
  // link is down.
  assign config_access = (start || write_wait) && write_in && is_config;
  assign config_write  = config_access && !write_applied && !copy_busy;
  assign config_done   = config_access && !copy_busy && (write_applied || !(config_changed && link_up));

  assign statistic_request = start && !write_in && is_statistic && link_up;
  assign statistic_answer  = statistic_wait && link_up && statistic_request_toggle == statistic_acknowledge_p;
  assign statistic_fail    = (start && !write_in && is_statistic && !link_up) || (statistic_wait && !link_up);
  assign local_access      = start && !(write_in && is_config) && !(!write_in && is_statistic);

  assign respond = config_done || statistic_answer || statistic_fail || local_access;
  assign error   = statistic_fail || (local_access && (write_in || !(is_config || is_status)));

  always_comb begin
    read_word = '0;
    if (statistic_answer) begin
      read_word = statistic_word_m;
    end else if (local_access && !error) begin
      read_word = register_word;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
      write_wait     <= 1'b0;
      write_applied  <= 1'b0;
      statistic_wait <= 1'b0;
    end else begin
      apb_pready     <= respond;
      apb_pslverr    <= respond && error;
      apb_prdata     <= read_word;
      write_wait     <= config_access && !config_done;
      write_applied  <= config_access && !config_done && (write_applied || config_write);
      statistic_wait <= statistic_request || (statistic_wait && !statistic_answer && !statistic_fail);
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      config_p <= CONFIG_DEFAULT;
    end else if (config_write) begin
      config_p <= config_next;
    end
  end

  // ==========================================================================
  // Requests to mclk
  // ==========================================================================

  // The configuration is marked for sending while the link is down, so it is
  // sent whole each time the link becomes active. config_p stays unchanged
  // while a copy is in flight because writes wait for it.
  always_ff @(posedge pclk) begin
    if (!prst_n || !link_up) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else if (config_write && config_changed) begin
      config_dirty <= 1'b1;
    end else if (config_dirty && config_request == acknowledge_sync[0]) begin
      config_dirty   <= 1'b0;
      config_request <= !config_request;
    end
  end

  // The statistic offset is held in address_in, which the master keeps
  // stable until the transfer ends.
  always_ff @(posedge pclk) begin
    if (!prst_n || !link_up) begin
      statistic_request_toggle <= 1'b0;
    end else if (statistic_request) begin
      statistic_request_toggle <= !statistic_request_toggle;
    end
  end

  logic config_acknowledge;
  logic statistic_acknowledge;

  hpf_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_n && link_up),
    .d     ({statistic_acknowledge, config_acknowledge}),
    .q     (acknowledge_sync)
  );

  // An mclk reset moves the statistics acknowledge while the previous word
  // still waits on mclk. One stage more than the link state keeps that move
  // from arriving before the link is seen down, as for the ring pointers.
  always_ff @(posedge pclk) begin
    if (!prst_n || !link_up) begin
      statistic_acknowledge_p <= 1'b0;
    end else begin
      statistic_acknowledge_p <= acknowledge_sync[1];
    end
  end

  // ==========================================================================
  // mclk: configuration copy and statistic answers
  // ==========================================================================

  logic [1:0]  request_sync;
  logic [31:0] counter [COUNTERS];

  hpf_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (mclk),
    .rst_n (mrst_n && link_up_m),
    .d     ({statistic_request_toggle, config_request}),
    .q     (request_sync)
  );

  // Copy registers, clocked only while a request waits
  logic copy_clk;
  logic copy_enable;

  assign copy_enable = (request_sync != {statistic_acknowledge, config_acknowledge}) || !mrst_n;

  hpf_clock_gate u_copy_gate (
    .clk         (mclk),
    .enable      (copy_enable),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!mrst_n) begin
      config_m <= CONFIG_DEFAULT;
    end else if (request_sync[0] != config_acknowledge) begin
      config_m <= config_p;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_n || !link_up_m) begin
      config_acknowledge    <= 1'b0;
      statistic_acknowledge <= 1'b0;
    end else begin
      config_acknowledge    <= request_sync[0];
      statistic_acknowledge <= request_sync[1];
    end
  end

  always_ff @(posedge copy_clk) begin
    if (request_sync[1] != statistic_acknowledge) begin
      if (statistic_index < HOST_DROPPED) begin
        statistic_word_m <= counter[statistic_index];
      end else begin
        statistic_word_m <= {16'h0000, host_dropped};
      end
    end
  end

  // ==========================================================================
  // mclk: statistics counters
  // ==========================================================================

  // The events are registered on the ungated clock, so the counters' root
  // gate is enabled from flops and the counts lag by one cycle.
  stat_events_t events;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      events <= '0;
    end else begin
      events <= stat_events;
    end
  end

  logic count_clk;
  logic count_enable;

  assign count_enable = (events != '0) || !mrst_n;

  hpf_clock_gate u_root_gate (
    .clk         (mclk),
    .enable      (count_enable),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  logic [1:0] increment [COUNTERS];

  assign increment[0]  = {1'b0, events.miss};
  assign increment[1]  = {1'b0, events.promoted};
  assign increment[2]  = {1'b0, events.dropped};
  assign increment[3]  = events.refused;
  assign increment[4]  = {1'b0, events.started};
  assign increment[5]  = {1'b0, events.denied};
  assign increment[6]  = {1'b0, events.completed};
  assign increment[7]  = {1'b0, events.aborted};
  assign increment[8]  = {1'b0, events.line_read};
  assign increment[9]  = {1'b0, events.recopy};
  assign increment[10] = {1'b0, events.line_written};
  assign increment[11] = events.host_events;
  assign increment[12] = events.host_hits;
  assign increment[13] = {1'b0, events.far_flush};

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    always_ff @(posedge count_clk) begin
      if (!mrst_n) begin
        counter[i] <= '0;
      end else if (increment[i] != '0) begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule
