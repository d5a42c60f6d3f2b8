// ============================================================================
// hpf_ref_pkg.sv -- reference model for the Samoa-HPF testbench
// ============================================================================

`timescale 1ns/1ps

package hpf_ref_pkg;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int LINES_PER_PAGE = 64;
  localparam int VERDICT_LIMIT  = 10;
  localparam int HOST_LOSS_HCLK = 4;
  localparam int MISS_READY_WAKE = 320;
  localparam int RECENT_PAGES   = 16;
  localparam int QUEUE_PAGES    = 8;
  localparam int TAG_COUNT      = 128;
  localparam int TAG_QUIET      = 64;
  localparam int TAG_TIMEOUT    = 4096;
  localparam int EPOCH_MINIMUM  = 256;
  localparam int COUNT_MAXIMUM  = 255;

  typedef bit [33:0]  line_addr_t;
  typedef bit [27:0]  page_t;
  typedef bit [511:0] line_data_t;

  function automatic page_t page_of(line_addr_t addr);
    return addr[33:6];
  endfunction

  function automatic line_addr_t line_of(page_t page, int line);
    return {page, 6'(line)};
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_CTRL           = 12'h000;
  localparam bit [11:0] REG_THRESHOLD      = 12'h004;
  localparam bit [11:0] REG_SUCC_THRESHOLD = 12'h008;
  localparam bit [11:0] REG_EPOCH_LENGTH   = 12'h00C;
  localparam bit [11:0] REG_GUARD          = 12'h010;
  localparam bit [11:0] REG_MARK_LIMIT     = 12'h014;
  localparam bit [11:0] REG_STATUS         = 12'h018;
  localparam bit [11:0] REG_MISSES         = 12'h100;
  localparam bit [11:0] REG_PROMOTED       = 12'h104;
  localparam bit [11:0] REG_DROPPED        = 12'h108;
  localparam bit [11:0] REG_REFUSED        = 12'h10C;
  localparam bit [11:0] REG_STARTED        = 12'h110;
  localparam bit [11:0] REG_DENIED         = 12'h114;
  localparam bit [11:0] REG_COMPLETED      = 12'h118;
  localparam bit [11:0] REG_ABORTED        = 12'h11C;
  localparam bit [11:0] REG_LINES_READ     = 12'h120;
  localparam bit [11:0] REG_RECOPIES       = 12'h124;
  localparam bit [11:0] REG_LINES_WRITTEN  = 12'h128;
  localparam bit [11:0] REG_HOST_EVENTS    = 12'h12C;
  localparam bit [11:0] REG_HOST_HITS      = 12'h130;
  localparam bit [11:0] REG_FAR_FLUSHES    = 12'h134;
  localparam bit [11:0] REG_HOST_DROPPED   = 12'h138;

  localparam bit [31:0] STATUS_MCLK_UP     = 32'h1;
  localparam bit [31:0] STATUS_HOST_UP     = 32'h2;
  localparam bit [31:0] STATUS_FAR_UP      = 32'h4;
  localparam bit [31:0] STATUS_FAR_STOPPED = 32'h8;

  function automatic bit reg_is_config(bit [11:0] offset);
    return offset inside {REG_CTRL, REG_THRESHOLD, REG_SUCC_THRESHOLD,
                          REG_EPOCH_LENGTH, REG_GUARD, REG_MARK_LIMIT};
  endfunction

  function automatic bit reg_is_statistic(bit [11:0] offset);
    return offset >= REG_MISSES && offset <= REG_HOST_DROPPED && offset[1:0] == 2'b00;
  endfunction

  function automatic bit reg_is_mapped(bit [11:0] offset);
    return reg_is_config(offset) || offset == REG_STATUS || reg_is_statistic(offset);
  endfunction

  function automatic bit [31:0] reg_reset(bit [11:0] offset);
    case (offset)
      REG_THRESHOLD:      return 32'h10;
      REG_SUCC_THRESHOLD: return 32'h8;
      REG_EPOCH_LENGTH:   return 32'h400;
      REG_GUARD:          return 32'h40;
      REG_MARK_LIMIT:     return 32'h10;
      default:            return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reg_mask(bit [11:0] offset);
    case (offset)
      REG_CTRL:           return 32'h1;
      REG_THRESHOLD:      return 32'hFF;
      REG_SUCC_THRESHOLD: return 32'hF;
      REG_EPOCH_LENGTH:   return 32'hFFFF;
      REG_GUARD:          return 32'hFFF;
      REG_MARK_LIMIT:     return 32'hFF;
      REG_STATUS:         return 32'hF;
      REG_HOST_DROPPED:   return 32'hFFFF;
      default:            return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Configuration registers as the block holds them
  class register_model;
    bit [31:0] value [bit [11:0]];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (value[offset]) value.delete(offset);
      value[REG_CTRL]           = reg_reset(REG_CTRL);
      value[REG_THRESHOLD]      = reg_reset(REG_THRESHOLD);
      value[REG_SUCC_THRESHOLD] = reg_reset(REG_SUCC_THRESHOLD);
      value[REG_EPOCH_LENGTH]   = reg_reset(REG_EPOCH_LENGTH);
      value[REG_GUARD]          = reg_reset(REG_GUARD);
      value[REG_MARK_LIMIT]     = reg_reset(REG_MARK_LIMIT);
    endfunction

    function void copy_from(register_model other);
      foreach (other.value[offset]) value[offset] = other.value[offset];
    endfunction

    // Strobes pick bytes, the mask drops unused bits, then the epoch clamp
    function void write(bit [11:0] offset, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] merged;
      if (!reg_is_config(offset)) return;
      merged = value[offset];
      for (int b = 0; b < 4; b++)
        if (strobe[b]) merged[8*b +: 8] = data[8*b +: 8];
      merged &= reg_mask(offset);
      if (offset == REG_EPOCH_LENGTH && merged < EPOCH_MINIMUM)
        merged = EPOCH_MINIMUM;
      value[offset] = merged;
    endfunction

    function bit [31:0] read(bit [11:0] offset);
      return value.exists(offset) ? value[offset] : 32'h0;
    endfunction

    function int enable();         return int'(value[REG_CTRL][0]);            endfunction
    function int threshold();      return int'(value[REG_THRESHOLD][7:0]);     endfunction
    function int succ_threshold(); return int'(value[REG_SUCC_THRESHOLD][3:0]); endfunction
    function int epoch_length();   return int'(value[REG_EPOCH_LENGTH][15:0]); endfunction
    function int guard();          return int'(value[REG_GUARD][11:0]);        endfunction
    function int mark_limit();     return int'(value[REG_MARK_LIMIT][7:0]);    endfunction

    static function string name(bit [11:0] offset);
      case (offset)
        REG_CTRL:           return "CTRL";
        REG_THRESHOLD:      return "THRESHOLD";
        REG_SUCC_THRESHOLD: return "SUCC_THRESHOLD";
        REG_EPOCH_LENGTH:   return "EPOCH_LENGTH";
        REG_GUARD:          return "GUARD";
        REG_MARK_LIMIT:     return "MARK_LIMIT";
        REG_STATUS:         return "STATUS";
        REG_MISSES:         return "MISSES";
        REG_PROMOTED:       return "PROMOTED";
        REG_DROPPED:        return "DROPPED";
        REG_REFUSED:        return "REFUSED";
        REG_STARTED:        return "STARTED";
        REG_DENIED:         return "DENIED";
        REG_COMPLETED:      return "COMPLETED";
        REG_ABORTED:        return "ABORTED";
        REG_LINES_READ:     return "LINES_READ";
        REG_RECOPIES:       return "RECOPIES";
        REG_LINES_WRITTEN:  return "LINES_WRITTEN";
        REG_HOST_EVENTS:    return "HOST_EVENTS";
        REG_HOST_HITS:      return "HOST_HITS";
        REG_FAR_FLUSHES:    return "FAR_FLUSHES";
        REG_HOST_DROPPED:   return "HOST_DROPPED";
        default:            return $sformatf("0x%03h", offset);
      endcase
    endfunction
  endclass

  function automatic string reg_name(bit [11:0] offset);
    return register_model::name(offset);
  endfunction

  // ==========================================================================
  // Line data
  // ==========================================================================

  function automatic bit [31:0] mix32(bit [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x[31:0];
  endfunction

  // Every word carries the address, so a line stored at the wrong place fails
  function automatic line_data_t line_data(line_addr_t addr, int unsigned version);
    line_data_t data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = mix32({version[23:0], 2'(w >> 2), 4'(w), addr});
    return data;
  endfunction

  // Line versions, bumped by host writes
  class line_versions;
    int unsigned version [line_addr_t];

    function int unsigned get(line_addr_t addr);
      return version.exists(addr) ? version[addr] : 0;
    endfunction

    function void bump(line_addr_t addr);
      version[addr] = get(addr) + 1;
    endfunction

    function line_data_t data(line_addr_t addr);
      return line_data(addr, get(addr));
    endfunction
  endclass

  // ==========================================================================
  // Page records
  // ==========================================================================

  typedef enum int {
    PAGE_IDLE,
    PAGE_REQUESTED,
    PAGE_GRANTED,
    PAGE_REFUSED,
    PAGE_COMPLETED,
    PAGE_ABORTED,
    PAGE_CLEARED
  } page_state_t;

  // One migration of one page, as the cache controller sees it
  class page_record;
    page_t       page;
    page_state_t state;
    longint      request_ps;
    longint      grant_ps;
    longint      notice_ps;
    longint      cleared_ps;
    int          recent_stamp;
    int          hits;
    int          hits_since_request;
    bit          abort_allowed;
    bit          abort_required;
    string       abort_cause;
    bit [63:0]   taken;
    line_data_t  data [LINES_PER_PAGE];
    bit [63:0]   read_once;
    int          line_hits [LINES_PER_PAGE];
    longint      recopy_hit_ps [LINES_PER_PAGE];
    longint      recopy_verdict_ps [LINES_PER_PAGE];
    longint      first_read_ps [LINES_PER_PAGE];
    line_addr_t  reads [$];
    int          next_write;
    bit          order_broken;
    int          grants;
    int          line_count = LINES_PER_PAGE;

    function new(page_t p);
      page       = p;
      state      = PAGE_IDLE;
      notice_ps  = -1;
      cleared_ps = -1;
      clear_recopies();
    endfunction

    function bit active();
      return state == PAGE_REQUESTED || state == PAGE_GRANTED;
    endfunction

    function void request(longint t);
      state              = PAGE_REQUESTED;
      request_ps         = t;
      grant_ps           = -1;
      notice_ps          = -1;
      hits_since_request = 0;
      abort_allowed      = 0;
      abort_required     = 0;
      abort_cause        = "";
      taken              = '0;
      read_once          = '0;
      next_write         = 0;
      order_broken       = 0;
      reads.delete();
      clear_recopies();
    endfunction

    // A line taken on nt_wr must be the next read of the page
    // Each hit allows one more read of its line, so a line is read again only after a hit
    function void add_hit(int line);
      line_hits[line]++;
    endfunction

    function bit take_recopy(int line);
      if (line_hits[line] == 0) return 1'b0;
      line_hits[line]--;
      return 1'b1;
    endfunction

    function void clear_hits();
      foreach (line_hits[line]) line_hits[line] = 0;
      clear_recopies();
    endfunction

    // A hit marks its line, so the line must be read again after the event,
    // whether or not its first read had been issued
    function void clear_recopies();
      foreach (recopy_hit_ps[line]) begin
        recopy_hit_ps[line]     = -1;
        recopy_verdict_ps[line] = -1;
      end
    endfunction

    function void owe_recopy(int line, longint sample_ps, longint verdict_ps);
      recopy_hit_ps[line]     = sample_ps;
      recopy_verdict_ps[line] = verdict_ps;
    endfunction

    function void read_again(int line, longint read_ps);
      if (recopy_hit_ps[line] >= 0 && read_ps > recopy_hit_ps[line]) begin
        recopy_hit_ps[line]     = -1;
        recopy_verdict_ps[line] = -1;
      end
    endfunction

    // A hit whose verdict shares the notice's edge is not held against it
    function int recopy_missing();
      for (int line = 0; line < line_count; line++)
        if (recopy_hit_ps[line] >= 0 && recopy_verdict_ps[line] < notice_ps)
          return line;
      return -1;
    endfunction

    function void require_abort(string cause);
      if (!abort_required) abort_cause = cause;
      abort_allowed  = 1'b1;
      abort_required = 1'b1;
    endfunction

    function int lines_untaken();
      return reads.size() - next_write;
    endfunction

    function void write(line_addr_t addr, line_data_t value);
      int line = int'(addr[5:0]);
      taken[line] = 1'b1;
      data[line]  = value;
      if (next_write < reads.size() && reads[next_write] == addr)
        next_write++;
      else
        order_broken = 1'b1;
    endfunction

    // Completion: every line taken, in read order, each current at the notice
    function string completion_fault(line_versions host_view, int mark_limit);
      for (int line = 0; line < line_count; line++) begin
        line_addr_t addr    = line_of(page, line);
        line_data_t current = host_view.data(addr);
        if (!taken[line])
          return $sformatf("line %0d never taken", line);
        if (data[line] != current)
          return $sformatf("line %0d stale or wrong (word 0 %08h, version %0d has %08h)",
                           line, data[line][31:0], host_view.get(addr), current[31:0]);
      end
      if (next_write != reads.size())
        return $sformatf("%0d of %0d reads taken", next_write, reads.size());
      if (recopy_missing() >= 0)
        return $sformatf("line %0d hit at %0.3f ns and not read again", recopy_missing(),
                         real'(recopy_hit_ps[recopy_missing()]) / 1000.0);
      if (order_broken)
        return "lines taken out of read order";
      if (hits_since_request > mark_limit)
        return $sformatf("completed after %0d marks, limit %0d", hits_since_request, mark_limit);
      if (abort_required)
        return {"completed although ", abort_cause};
      return "";
    endfunction

    // Abort: more marks than the limit, a far link flush or a host link loss
    function string abort_fault(int mark_limit);
      if (abort_allowed || hits > mark_limit)
        return "";
      return $sformatf("aborted with %0d marks, limit %0d, and no flush or host reset", hits, mark_limit);
    endfunction
  endclass

  // ==========================================================================
  // Verdict, completion and abort rules
  // ==========================================================================

  typedef enum int {
    EXPECT_EITHER,
    EXPECT_HIT,
    EXPECT_MISS
  } verdict_expect_t;

  // The slot is checked from allocation, which is at or before its grant
  // request, until its notice. A page stays out of the queue while it is among
  // the last RECENT_PAGES completed or refused pages. A page that no miss ever
  // named cannot be offered at all.
  function automatic verdict_expect_t verdict_rule(
    page_record record,
    bit         page_was_missed,
    longint     sample_ps,
    longint     verdict_ps,
    int         recent_now,
    longint     mclk_ps
  );
    if (record == null || record.state == PAGE_IDLE)
      return page_was_missed ? EXPECT_EITHER : EXPECT_MISS;
    if (record.state == PAGE_CLEARED)
      return EXPECT_EITHER;
    if (record.request_ps >= sample_ps)
      return EXPECT_EITHER;
    case (record.state)
      PAGE_REQUESTED: return EXPECT_HIT;
      PAGE_GRANTED:   return EXPECT_HIT;
      PAGE_REFUSED:   return (verdict_ps <= record.grant_ps + mclk_ps) ? EXPECT_HIT : EXPECT_EITHER;
      PAGE_COMPLETED: begin
        if (verdict_ps < record.notice_ps)  return EXPECT_HIT;
        if (verdict_ps == record.notice_ps) return EXPECT_EITHER;
        return (recent_now - record.recent_stamp < RECENT_PAGES) ? EXPECT_MISS : EXPECT_EITHER;
      end
      PAGE_ABORTED:   return (verdict_ps < record.notice_ps) ? EXPECT_HIT : EXPECT_EITHER;
      default:        return EXPECT_EITHER;
    endcase
  endfunction

  // ==========================================================================
  // Hotness counting for pages that share no set
  // ==========================================================================

  class hotness_model;
    int unsigned count [page_t];
    int          threshold;

    function new(int t);
      threshold = t;
    endfunction

    // Returns 1 when the miss offers its page
    function bit miss(page_t page);
      int unsigned value = count.exists(page) ? count[page] : 0;
      if (value < COUNT_MAXIMUM) value++;
      count[page] = value;
      return value >= threshold;
    endfunction

    function void refused(page_t page);
      count[page] = threshold - 1;
    endfunction

    function void decay();
      foreach (count[page]) count[page] = count[page] >> 1;
    endfunction

    function int unsigned get(page_t page);
      return count.exists(page) ? count[page] : 0;
    endfunction
  endclass

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class random_source;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
