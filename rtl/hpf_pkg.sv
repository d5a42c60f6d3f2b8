// ============================================================================
// hpf_pkg.sv -- shared sizes and types of Samoa-HPF
// ============================================================================

package hpf_pkg;

  // Address fields
  localparam int ADDR_WIDTH = 34;
  localparam int PAGE_WIDTH = 28;
  localparam int LINE_WIDTH = 6;
  localparam int LINES      = 64;
  localparam int DATA_WIDTH = 512;

  // Far tier
  localparam int TAG_WIDTH  = 7;

  // Staging ring
  localparam int RING_DEPTH = 128;
  localparam int RING_WIDTH = 7;
  localparam int SLICES     = 8;
  localparam int SLICE_BITS = 64;

  // Host events
  localparam int EVENT_ID_WIDTH = 8;

  // Configuration, copied to mclk as one word
  typedef struct packed {
    logic        enable;
    logic [7:0]  threshold;
    logic [3:0]  succ_threshold;
    logic [15:0] epoch_length;
    logic [11:0] guard;
    logic [7:0]  mark_limit;
  } config_t;

  // Statistics events, one bit or count per mclk cycle
  typedef struct packed {
    logic       miss;
    logic       promoted;
    logic       dropped;
    logic [1:0] refused;
    logic       started;
    logic       denied;
    logic       completed;
    logic       aborted;
    logic       line_read;
    logic       recopy;
    logic       line_written;
    logic [1:0] host_events;
    logic [1:0] host_hits;
    logic       far_flush;
  } stat_events_t;

endpackage
