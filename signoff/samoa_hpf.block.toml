# ============================================================================
# samoa_hpf.block.toml -- macros, ports and crossings of samoa_hpf
# ============================================================================

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Port drivers and loads, and the shift-mode budgets
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan, inserted after the floorplan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, open while the launching clock is low so that the bit is held for half a cycle; only scan inputs read them"

[[allow]]
what   = "unread_input"
names  = ["host_ev_type", "apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "host writes and back-invalidate write-backs are treated alike, the APB protection bits are ignored, and registers are word-aligned (Samoa-HPF interface, sections on host events and APB)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "every writable register field lies in bits 15 to 0, so the upper half of a write and its byte strobes are not stored"

[[allow]]
what   = "unread_input"
names  = ["miss_addr[0]", "miss_addr[1]", "miss_addr[2]", "miss_addr[3]", "miss_addr[4]", "miss_addr[5]"]
reason = "a miss is counted per 64-byte line and 4 KB page, so the byte offset within the line is not used"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Resets: asynchronous assertion, release through two flops of the domain
[[crossing]]
scheme = "reset"
from   = ["mrst_n"]
to     = ["u_clock_reset.u_mrst_sync.stage"]
reason = "mclk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hrst_n"]
to     = ["u_clock_reset.u_hrst_sync.stage"]
reason = "hclk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["frst_n"]
to     = ["u_clock_reset.u_frst_sync.stage"]
reason = "fclk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_clock_reset.u_prst_sync.stage"]
reason = "pclk reset synchronizer"

# Gray pointers, handshakes and status bits, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_command_fifo.rd_gray", "u_command_fifo.wr_gray", "u_ordering.gen_lane[*].u_fifo.rd_gray", "u_ordering.gen_lane[*].u_fifo.wr_gray", "u_ordering.dropped_gray", "u_staging.write_gray"]
gated_by = ["u_far_join.b_state", "u_far_join.u_b_seen.q"]
reason = "Gray-coded pointers of the command FIFO, the host event FIFO lanes and the staging ring, and the Gray count of dropped host events; the staging ring's pointer synchronizer is cleared while the far link is down, so that no stale pointer survives a flush"

[[crossing]]
scheme = "synchroniser"
from   = ["u_far_join.a_ready", "u_far_join.b_ready", "u_far_join.u_a_seen.q", "u_far_join.u_b_seen.q", "u_ordering.u_host_join.a_ready", "u_ordering.u_host_join.b_ready", "u_ordering.u_host_join.u_a_seen.q", "u_ordering.u_host_join.u_b_seen.q", "u_regs.u_config_join.a_ready", "u_regs.u_config_join.b_ready", "u_regs.u_config_join.u_a_seen.q", "u_regs.u_config_join.u_b_seen.q"]
gated_by = ["u_far_requester.running"]
reason = "link join handshakes of the far tier, the host FIFO and the configuration path: each side's ready and its echo of the other side; the far tier's side is held in reset while the requester flushes, so its synchronizers clear with it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_request", "u_regs.statistic_request_toggle", "u_regs.config_acknowledge", "u_regs.statistic_acknowledge"]
gated_by = ["u_regs.u_config_join.a_state", "u_regs.u_config_join.u_a_seen.q", "u_regs.u_config_join.b_state", "u_regs.u_config_join.u_b_seen.q"]
reason = "request and acknowledge toggles of the configuration and statistics handshakes between pclk and mclk; the acknowledge synchronizer is cleared while the configuration link is down, so that a toggle from before a reset is never taken"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.link_status_m", "u_far_requester.stopped"]
reason = "link states, registered on mclk, and the far requester's stop, read as status bits on pclk"

# Data held under a synchronized request or pointer
[[crossing]]
scheme = "qualified"
from   = ["u_ordering.gen_lane[*].u_fifo.storage"]
reason = "host event FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_command_fifo.storage"]
reason = "command FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_p", "u_regs.address_in"]
reason = "configuration words and the statistics address, held on pclk from the request toggle until its acknowledge returns, and copied on mclk when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.statistic_word_m"]
reason = "statistics word, held on mclk from the acknowledge toggle until the next request, and copied on pclk when the synchronized acknowledge changes"
