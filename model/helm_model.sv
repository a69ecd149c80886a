// Reference model of helm_cfg at the context level
`timescale 1ns/1ps
package helm_model_pkg;

  localparam int BANKS_MAX = 3;

  localparam int TAG_EMPTY = 0;
  localparam int TAG_LOADING = 1;
  localparam int TAG_LOADED = 2;
  localparam int TAG_PENDING = 3;
  localparam int TAG_RUNNING = 4;
  localparam int TAG_FAILED = 5;

  localparam int DONE_EXIT = 0;
  localparam int DONE_ABORT = 1;
  localparam int DONE_LOAD_ERROR = 2;
  localparam int DONE_INVALID = 3;

  localparam int OP_START = 0;
  localparam int OP_PREFETCH = 1;

  // Allowances where the specification leaves the cycle free
  localparam int LOAD_SETTLE = 24;
  localparam int FIFO_BACKLOG = 540;
  localparam int COMMIT_WINDOW = 170;
  localparam int FAIL_WINDOW = 8;
  localparam int DROP_SETTLE = 12;
  localparam int RESET_ACCESS_CYCLES = 6;
  localparam int APB_RESET_OUT = 4;
  localparam int CORE_ACCESS_CYCLES = 4;
  // vliw_cmd_ready may rise one edge late where the reset synchronizer takes one edge more
  localparam int READY_LATE_EDGES = 1;
  localparam int FIRST_ADDRESS_WAIT = 40;
  // A load whose bank was chosen before its data came turns its tag at the fifth edge after its last beat
  localparam int TURN_EDGES = 5;
  // A start whose load begins at its take chooses the load's bank in the cycle in which a prefetch
  // accepted this many edges after the take is looked up
  localparam int CHOICE_EDGES = 4;
  localparam int LOADER_STALL = 400;
  localparam int HISTORY = 4096;

  // The core makes a register access at the fourth clk edge after the apb_clk edge that raises the
  // request: the synchronizer's two flops, the capture of the held request and the access itself.
  localparam int CORE_ACCESS_EDGES = 4;

  // The APB side sets PREADY at the third apb_clk edge after it raises a request, and the bus sees it at
  // the fourth
  localparam int REQUEST_READY_EDGES = 4;

  // PEND ends an access with PSLVERR at the 5th edge at which it sees the core in reset
  localparam int PEND_DOWN_EDGES = 5;

  // The core registers enter reset at the third clk edge after rst_n falls
  localparam int CORE_RESET_EDGES = 2;

  // ERROR[3] is checked edge by edge on its own, not in the register's window
  localparam logic [31:0] EXIT_LOST = 32'h8;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Generated memory contents

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Bits 45:15 carry the context address and 14:9 the quadrant and FU, so any
  // word at the pins names the context it came from.
  function automatic logic [63:0] fu_word(logic [31:0] seed, logic [30:0] context_address, int quadrant, int fu);
    logic [31:0] h1;
    logic [31:0] h2;
    logic [63:0] word;
    h1 = mix32(seed ^ mix32({1'b0, context_address} ^ (32'(quadrant * 16 + fu) * 32'h9e3779b9)));
    h2 = mix32(h1 ^ 32'h85ebca6b);
    word[63:46] = h1[17:0];
    word[45:15] = context_address;
    word[14:13] = 2'(quadrant);
    word[12:9] = 4'(fu);
    word[8:0] = h2[8:0];
    return word;
  endfunction

  function automatic logic [127:0] memory_beat(logic [31:0] seed, logic [39:0] address);
    int offset;
    int quadrant;
    int fu;
    offset = int'(address[8:4]);
    quadrant = offset / 8;
    fu = (offset % 8) * 2;
    return {fu_word(seed, address[39:9], quadrant, fu + 1), fu_word(seed, address[39:9], quadrant, fu)};
  endfunction

  function automatic logic [4095:0] raw_context(logic [31:0] seed, logic [30:0] context_address);
    logic [4095:0] word;
    for (int q = 0; q < 4; q++)
      for (int f = 0; f < 16; f++)
        word[1024 * q + 64 * f +: 64] = fu_word(seed, context_address, q, f);
    return word;
  endfunction

  // Stage gating and rotating base, as every slice applies them
  function automatic logic [4095:0] shape_context(logic [4095:0] raw, logic [15:0] mask, int rrb);
    logic [4095:0] word;
    logic [63:0] fu;
    word = raw;
    for (int w = 0; w < 64; w++) begin
      fu = raw[64 * w +: 64];
      if (!mask[fu[63:60]])
        fu[59:55] = 5'b0;
      fu[54:52] = fu[54:52] + 3'(rrb);
      fu[51:49] = fu[51:49] + 3'(rrb);
      fu[48:46] = fu[48:46] + 3'(rrb);
      word[64 * w +: 64] = fu;
    end
    return word;
  endfunction

  function automatic logic [63:0] make_descriptor(logic [30:0] base, int ii, int stages, int exit_stage,
                                                  bit valid, logic [17:0] reserved);
    logic [63:0] d;
    d[30:0] = base;
    d[31] = reserved[17];
    d[37:32] = 6'(ii - 1);
    d[41:38] = 4'(stages - 1);
    d[45:42] = 4'(exit_stage);
    d[62:46] = reserved[16:0];
    d[63] = valid;
    return d;
  endfunction

  // Scenario randomness that is the same in every simulator
  class helm_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] r;
      r = next();
      return int'(r[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      logic [63:0] r;
      r = next();
      return r[47:16];
    endfunction
  endclass

  // Values a register may have held over time; reads are checked against a window
  class helm_timeline;
    logic [31:0] value[$];
    logic [31:0] alt[$];
    logic [31:0] mask[$];
    longint from_cycle[$];
    longint until_cycle[$];

    function void reset_to(logic [31:0] v, logic [31:0] m, longint now);
      value.delete();
      alt.delete();
      mask.delete();
      from_cycle.delete();
      until_cycle.delete();
      push(v, v, m, now);
    endfunction

    function void push(logic [31:0] v, logic [31:0] a, logic [31:0] m, longint from);
      value.push_back(v);
      alt.push_back(a);
      mask.push_back(m);
      from_cycle.push_back(from);
      until_cycle.push_back(NEVER);
      if (value.size() > 48) begin
        value.pop_front();
        alt.pop_front();
        mask.pop_front();
        from_cycle.pop_front();
        until_cycle.pop_front();
      end
    endfunction

    // The old value may last until latest and the new one may hold from earliest
    function void change(logic [31:0] v, logic [31:0] a, logic [31:0] m, longint earliest, longint latest);
      if (until_cycle.size() > 0)
        until_cycle[until_cycle.size() - 1] = latest;
      push(v, a, m, earliest);
    endfunction

    function logic [31:0] current();
      return value[value.size() - 1];
    endfunction

    // The last change did not happen: the value before it holds on
    function void undo();
      if (value.size() < 2)
        return;
      void'(value.pop_back());
      void'(alt.pop_back());
      void'(mask.pop_back());
      void'(from_cycle.pop_back());
      void'(until_cycle.pop_back());
      until_cycle[until_cycle.size() - 1] = NEVER;
    endfunction

    function bit allows(logic [31:0] observed, longint t0, longint t1);
      foreach (value[i])
        if (from_cycle[i] <= t1 && until_cycle[i] >= t0) begin
          if (((observed ^ value[i]) & mask[i]) === 32'h0)
            return 1;
          if (((observed ^ alt[i]) & mask[i]) === 32'h0)
            return 1;
        end
      return 0;
    endfunction

    function string describe(longint t0, longint t1);
      string s;
      s = "";
      foreach (value[i])
        if (from_cycle[i] <= t1 && until_cycle[i] >= t0)
          s = {s, $sformatf(" %08h/%08h", value[i] & mask[i], alt[i] & mask[i])};
      return s;
    endfunction
  endclass

  // Pins as sampled at one clk edge
  typedef struct {
    logic          rst_n;
    logic          cmd_valid;
    logic          cmd_ready;
    logic          cmd_op;
    logic [7:0]    cmd_kernel;
    logic          array_exit;
    logic [3:0]    array_status;
    logic [3:0]    cfg_valid;
    logic [4095:0] cfg_word;
    logic          done_valid;
    logic [1:0]    done_status;
    logic          array_mode;
    logic          arvalid;
    logic          arready;
    logic [39:0]   araddr;
    logic [7:0]    arlen;
    logic [2:0]    arsize;
    logic [1:0]    arburst;
    logic [3:0]    arid;
    logic          rvalid;
    logic          rready;
    logic [1:0]    rresp;
    logic          rlast;
    logic [3:0]    rid;
    logic [1023:0] ldst_in;
    logic [1023:0] ldst_out;
  } helm_pins_t;

  typedef struct {
    bit          valid;
    int          index;
    logic [15:0] mask;
    int          rrb;
    bit          wrap;
    int          wraps;
  } helm_issue_t;

  typedef struct {
    int          kernel;
    int          bank;
    int          ii;
    int          stages;
    int          exit_stage;
    logic [30:0] base;
    longint      accepted;
    longint      first_display;
    longint      last_display;
    int          wraps;
    bit          exit_taken;
    int          exit_index;
    int          exit_wraps;
    bit          aborted;
    int          status_value;
    int          contexts;
  } helm_run_t;

  typedef struct {
    int          kernel;
    int          state;
    bit          stale;
    logic [63:0] descriptor;
    longint      ready_lo;
    longint      ready_hi;
  } helm_tag_t;

  localparam int JOB_ACTIVE = 0;
  localparam int JOB_COMPLETE = 1;
  localparam int JOB_FAILED = 2;
  localparam int JOB_ABANDONED = 3;

  typedef struct {
    int          id;
    int          kernel;
    bit          for_start;
    logic [63:0] descriptor;
    int          bank;
    int          state;
    int          sent;
    int          finished_bursts;
    bit          data_complete;
    bit          bankless_data;
    longint      created;
    longint      begin_hi;
    longint      assigned;
    longint      last_beat;
    longint      grace_until;
    longint      first_address_deadline;
    longint      last_activity;
    longint      abandon_lo;
    longint      abandon_hi;
  } helm_job_t;

  typedef struct {
    int          job;
    logic [39:0] address;
    logic [3:0]  id;
    int          beats;
  } helm_burst_t;

  typedef struct {
    longint lo;
    longint hi;
    int     status;
    int     kernel;
    bit     is_run;
  } helm_done_t;

  typedef struct {
    longint due;
    int     kind;
    longint t0;
    longint t1;
    logic [31:0] observed;
  } helm_deferred_t;

  localparam int START_NONE = 0;
  localparam int START_WAIT_LOADER = 1;
  localparam int START_WAIT_LOAD = 2;
  localparam int START_WAIT_FIRST = 3;

  localparam int CORE_RUN = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_RELEASING = 2;

  class helm_model;
    logic [31:0] seed;
    int          banks;
    int          errors;
    int          error_limit;
    int          shown_limit;
    bit          verbose;
    longint      now;
    helm_pins_t  pins;

    // Descriptor table and staging register
    logic [63:0] descriptor[256];
    bit          descriptor_known[256];
    logic [63:0] descriptor_alt[256];
    bit          descriptor_either[256];
    bit          commit_applied[256];
    logic [63:0] commit_value[256];
    logic [31:0] staging;

    // DESC_HI writes whose commit edge the bench knows, each applied at its edge
    int          timed_kernel[$];
    longint      timed_edge[$];

    // Core registers
    helm_tag_t    tags[BANKS_MAX];
    helm_timeline tag_history[BANKS_MAX];
    helm_timeline ctrl_history;
    helm_timeline error_history;
    helm_timeline kernels_history;
    helm_timeline loads_history;
    logic [31:0]  error_value;
    logic [31:0]  error_unsure;
    longint       error_set_latest[3];
    bit           lost_event[HISTORY];
    bit           lost_reset[HISTORY];
    bit           lost_may0[HISTORY];
    bit           lost_may1[HISTORY];
    bit           exit_lost_now;
    longint       lost_edges[$];
    logic [31:0]  kernels_count;
    logic [31:0]  loads_count;
    logic [31:0]  displayed_count;
    logic [31:0]  displayed_ring[HISTORY];
    logic [2:0]   status_may0[HISTORY];
    logic [2:0]   status_may1[HISTORY];
    helm_deferred_t deferred[$];

    // Loop controller and slices
    helm_issue_t   issue_ring[8];
    helm_run_t     run;
    bit            run_live;
    longint        last_done_cycle;
    bit            previous_done_valid;
    logic [4095:0] last_word;
    bit            last_word_known;
    logic [4095:0] context_cache[logic [30:0]];
    helm_done_t    done_queue[$];

    // Start in progress
    int          start_state;
    int          start_kernel;
    longint      start_accepted;
    longint      start_base_lo;
    longint      start_base_hi;
    longint      take_lo;
    longint      take_hi;
    int          start_job;
    helm_run_t   armed_run;
    longint      first_lo;
    longint      first_hi;
    bit          wait_issue_reported;

    // Bank given to a start's load at its take, the tag it replaced and the acceptance edges of a
    // prefetch that may meet the real choice
    bit          choice_open;
    int          choice_job;
    int          choice_bank;
    helm_tag_t   choice_replaced;
    longint      choice_lo;
    longint      choice_hi;

    // Command register
    bit     command_full;
    int     command_op;
    int     command_kernel;
    longint command_accepted;
    longint ready_low_cycle;
    longint ready_deadline;
    longint last_accept_edge;
    int     last_accept_op;

    // Loader and AXI
    helm_job_t   jobs[$];
    helm_burst_t outstanding[$];
    int          next_job_id;
    longint      loader_free_lo;
    longint      loader_free_hi;
    logic        previous_arvalid;
    logic        previous_arready;
    logic [39:0] previous_araddr;
    logic [3:0]  previous_arid;
    longint      arvalid_rise;
    int          bursts_seen;
    int          beats_seen;
    int          beat_errors_seen;
    int          stray_beats_seen;
    longint      last_beat_error_edge;
    int          held_at_error;

    // A bank freed by a kernel end goes to a bankless load at the edge after the tag turns
    bit          grant_pending;
    longint      grant_edge;
    longint      grant_lo;
    longint      grant_hi;

    // A beat with no burst outstanding after the last beat of a start's load and before its first context.
    // The tag turns out of sight, so the first context or the done pulse tells which came first.
    int          stray_job;
    longint      stray_edge;

    // Resets
    int     core_state;
    longint reset_fall;
    longint reset_rise;
    longint reset_out;
    bit     rready_up;
    bit     out_late_reported;
    // Four edges include the two of the reset synchronizer, which test mode bypasses
    int     reset_out_min;

    // The core reset as the APB side sees it: its reset synchronizer, core_seen and core_up, and for each
    // apb_clk edge whether it sampled core_up low and the clk edge count at that time
    longint apb_edge_count;
    bit     apb_sync_first;
    bit     apb_sync_second;
    bit     apb_core_seen;
    bit     apb_core_up;
    bit     apb_core_down[HISTORY];
    longint apb_now_at[HISTORY];
    bit     apb_test_mode;

    // The core registers' own reset at each clk edge, through the core's synchronizer and two flops
    bit     core_sync_first;
    bit     core_sync_second;
    bit     core_first_n;
    bit     core_regs_n;
    bit     core_regs_up[HISTORY];

    // The last core register access: its setup edge, the first edge from there at which the APB side saw
    // the core in reset (-1 if none), whether its request was withdrawn, the edge that set PREADY where it
    // completed normally, and the model's verdict for the bench
    longint last_setup_edge;
    longint last_down_edge;
    bit     last_withdrawn;
    longint last_ack_edge;
    bit     last_error_due;
    int     last_error_run;
    bit     last_read_after_reset;

    // Load/store pass-through
    logic [1023:0] ldst_ring[4];
    longint        ldst_valid_from;

    // Observations for the tests
    int      done_seen;
    int      last_done_status;
    int      last_done_kernel;
    longint  last_done_seen_cycle;
    longint  last_first_display;
    longint  drain_until;
    longint  drain_done;
    longint  last_start_latency;
    int      last_exit_index;
    int      last_exit_wraps;
    int      runs_started;
    longint  stat_contexts;
    longint  stat_span;
    longint  stat_gap;
    longint  last_run_display;
    int      loads_completed;
    int      loads_failed;
    int      loads_abandoned;
    int      prefetches_dropped;
    longint  last_drop_cycle;
    int      exits_lost;
    int      exit_lost_races;

    function new(logic [31:0] seed_value, int bank_count);
      seed = seed_value;
      banks = bank_count;
      errors = 0;
      error_limit = 20;
      shown_limit = 20;
      verbose = 0;
      now = -1;
      staging = 0;
      foreach (descriptor[d]) begin
        descriptor[d] = 'x;
        descriptor_known[d] = 0;
        descriptor_either[d] = 0;
      end
      for (int b = 0; b < BANKS_MAX; b++)
        tag_history[b] = new();
      ctrl_history = new();
      error_history = new();
      kernels_history = new();
      loads_history = new();
      next_job_id = 1;
      core_state = CORE_RESET;
      reset_out_min = 5;
      reset_fall = 0;
      reset_rise = NEVER;
      reset_out = NEVER;
      apb_edge_count = 0;
      apb_sync_first = 0;
      apb_sync_second = 0;
      apb_core_seen = 0;
      apb_core_up = 0;
      foreach (apb_core_down[i])
        apb_core_down[i] = 1;
      apb_test_mode = 0;
      core_sync_first = 0;
      core_sync_second = 0;
      core_first_n = 0;
      core_regs_n = 0;
      foreach (core_regs_up[i])
        core_regs_up[i] = 0;
      last_error_due = 0;
      last_error_run = 0;
      last_read_after_reset = 0;
      last_setup_edge = -1;
      last_down_edge = -1;
      last_withdrawn = 0;
      last_ack_edge = -100;
      done_seen = 0;
      runs_started = 0;
      stat_contexts = 0;
      stat_span = 0;
      stat_gap = 0;
      last_run_display = -1;
      loads_completed = 0;
      loads_failed = 0;
      loads_abandoned = 0;
      prefetches_dropped = 0;
      last_drop_cycle = -100;
      last_word_known = 0;
      exits_lost = 0;
      exit_lost_races = 0;
      foreach (lost_may0[i]) begin
        lost_event[i] = 0;
        lost_reset[i] = 1;
        lost_may0[i] = 1;
        lost_may1[i] = 0;
      end
      reset_core_state(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= shown_limit)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("model %0d: %s", now, message);
    endfunction

    // Core reset

    function void reset_core_state(longint at);
      for (int b = 0; b < BANKS_MAX; b++) begin
        tags[b].kernel = 0;
        tags[b].state = TAG_EMPTY;
        tags[b].stale = 0;
        tags[b].descriptor = 0;
        tags[b].ready_lo = 0;
        tags[b].ready_hi = 0;
        tag_history[b].reset_to(0, 32'hffff_ffff, at);
      end
      ctrl_history.reset_to(0, 32'hffff_ffff, at);
      error_value = 0;
      error_unsure = EXIT_LOST;
      foreach (error_set_latest[i])
        error_set_latest[i] = -100;
      error_history.reset_to(0, ~EXIT_LOST, at);
      kernels_count = 0;
      kernels_history.reset_to(0, 32'hffff_ffff, at);
      loads_count = 0;
      loads_history.reset_to(0, 32'hffff_ffff, at);
      displayed_count = 0;
      foreach (displayed_ring[i])
        displayed_ring[i] = 0;
      deferred.delete();
      foreach (issue_ring[i])
        issue_ring[i].valid = 0;
      run_live = 0;
      drain_until = -100;
      drain_done = -100;
      last_done_cycle = -100;
      previous_done_valid = 0;
      done_queue.delete();
      start_state = START_NONE;
      choice_open = 0;
      command_full = 0;
      ready_low_cycle = -1;
      ready_deadline = NEVER;
      jobs.delete();
      outstanding.delete();
      grant_pending = 0;
      stray_job = -1;
      loader_free_lo = -100;
      loader_free_hi = -100;
      previous_arvalid = 0;
      previous_arready = 0;
      arvalid_rise = -1;
      rready_up = 0;
      out_late_reported = 0;
      foreach (timed_kernel[i])
        commit_either(timed_kernel[i]);
      timed_kernel.delete();
      timed_edge.delete();
    endfunction

    // Helpers on tags

    function int tag_ii(int b);
      return int'(tags[b].descriptor[37:32]) + 1;
    endfunction

    function logic [31:0] tag_encoding(int b);
      logic [31:0] v;
      logic [63:0] d;
      int exit_stage;
      d = tags[b].descriptor;
      exit_stage = int'(d[45:42]);
      if (exit_stage > int'(d[41:38]))
        exit_stage = int'(d[41:38]);
      v = 0;
      v[7:0] = 8'(tags[b].kernel);
      v[10:8] = 3'(tags[b].state);
      v[11] = tags[b].stale;
      v[17:12] = d[37:32];
      v[21:18] = d[41:38];
      v[25:22] = 4'(exit_stage);
      return v;
    endfunction

    function void tag_changed(int b, longint earliest, longint latest);
      tag_history[b].change(tag_encoding(b), tag_encoding(b), 32'hffff_ffff, earliest, latest);
    endfunction

    // A commit of kernel 0 meets the tags as reset left them, empty with kernel 0: whether such a tag
    // holds kernel 0 and turns stale is left open
    function void tag_changed_either(int b, longint earliest, longint latest);
      logic [31:0] v;
      v = tag_encoding(b);
      tag_history[b].change(v, v | 32'h0000_0800, 32'hffff_ffff, earliest, latest);
    endfunction

    function void set_tag(int b, int state, longint earliest, longint latest);
      tags[b].state = state;
      tag_changed(b, earliest, latest);
    endfunction

    function int resident_bank(int kernel);
      for (int b = 0; b < banks; b++)
        if (tags[b].kernel == kernel && !tags[b].stale &&
            (tags[b].state == TAG_LOADING || tags[b].state == TAG_LOADED ||
             tags[b].state == TAG_PENDING || tags[b].state == TAG_RUNNING))
          return b;
      return -1;
    endfunction

    function int failed_bank(int kernel);
      for (int b = 0; b < banks; b++)
        if (tags[b].kernel == kernel && !tags[b].stale && tags[b].state == TAG_FAILED)
          return b;
      return -1;
    endfunction

    function int choose_bank(int kernel, bit for_start);
      for (int b = 0; b < banks; b++)
        if (tags[b].state == TAG_FAILED && tags[b].kernel == kernel)
          return b;
      for (int b = 0; b < banks; b++)
        if (tags[b].state == TAG_EMPTY || tags[b].state == TAG_FAILED)
          return b;
      for (int b = 0; b < banks; b++)
        if (tags[b].state == TAG_LOADED)
          return b;
      if (for_start)
        for (int b = 0; b < banks; b++)
          if (tags[b].state == TAG_PENDING)
            return b;
      return -1;
    endfunction

    // Helpers on jobs

    function int job_slot(int id);
      foreach (jobs[i])
        if (jobs[i].id == id)
          return i;
      return -1;
    endfunction

    function int active_job();
      foreach (jobs[i])
        if (jobs[i].state == JOB_ACTIVE)
          return i;
      return -1;
    endfunction

    function bit dead_outstanding();
      foreach (outstanding[i])
        if (job_slot(outstanding[i].job) < 0 || jobs[job_slot(outstanding[i].job)].state != JOB_ACTIVE)
          return 1;
      return 0;
    endfunction

    // A failed or abandoned load may hold the loader until its last beat has drained
    function bit loader_free();
      return active_job() < 0 && !dead_outstanding() && !(previous_arvalid === 1'b1 && previous_arready !== 1'b1);
    endfunction

    function logic [39:0] next_burst_address(int j);
      logic [30:0] context_address;
      context_address = jobs[j].descriptor[30:0] + 31'(jobs[j].sent / 2);
      return {context_address, 1'(jobs[j].sent % 2), 8'h00};
    endfunction

    function int new_job(int kernel, bit for_start, int bank, longint created, longint begin_hi);
      helm_job_t j;
      j.id = next_job_id++;
      j.kernel = kernel;
      j.for_start = for_start;
      j.descriptor = descriptor[kernel];
      j.bank = bank;
      j.state = JOB_ACTIVE;
      j.sent = 0;
      j.finished_bursts = 0;
      j.data_complete = 0;
      j.bankless_data = 0;
      j.created = created;
      j.begin_hi = begin_hi;
      j.assigned = (bank >= 0) ? created : NEVER;
      j.last_beat = NEVER;
      j.grace_until = NEVER;
      j.first_address_deadline = created + FIRST_ADDRESS_WAIT;
      j.last_activity = created;
      j.abandon_lo = -1;
      j.abandon_hi = -1;
      jobs.push_back(j);
      while (jobs.size() > 8 && jobs[0].state != JOB_ACTIVE)
        void'(jobs.pop_front());
      if (bank >= 0) begin
        tags[bank].kernel = kernel;
        tags[bank].stale = 0;
        tags[bank].descriptor = descriptor[kernel];
        set_tag(bank, TAG_LOADING, created - 2, created + 12);
      end
      note($sformatf("job %0d kernel %0d %s bank %0d", j.id, kernel, for_start ? "start" : "prefetch", bank));
      return j.id;
    endfunction

    function void abandon_job(int j, longint grace);
      if (jobs[j].bank < 0)
        check_drop_race("a bankless load was abandoned");
      jobs[j].state = JOB_ABANDONED;
      jobs[j].grace_until = grace;
      loads_abandoned++;
      loader_free_lo = now;
      loader_free_hi = grace;
      note($sformatf("job %0d abandoned", jobs[j].id));
    endfunction

    // Errors and counters

    function void set_error_bits(logic [31:0] set_mask, logic [31:0] field_mask, logic [31:0] field_value,
                                 longint earliest, longint latest);
      error_value = (error_value & ~field_mask) | field_value | set_mask;
      error_unsure = error_unsure & ~set_mask & ~field_mask;
      for (int i = 0; i < 3; i++)
        if (set_mask[i])
          error_set_latest[i] = latest;
      error_history.change(error_value, error_value, ~error_unsure, earliest, latest);
    endfunction

    // A write of 1 clears a flag unless an event sets it in the same cycle. The cycle of the clear is not
    // seen, so a flag set by an event that may come after it is unknown until its next event or clear.
    function void clear_error_bits(logic [2:0] clear, longint t0, longint t1);
      for (int i = 0; i < 3; i++)
        if (clear[i]) begin
          error_value[i] = 1'b0;
          error_unsure[i] = (error_set_latest[i] >= t0 - 2);
        end
      error_history.change(error_value, error_value, ~error_unsure, t0, t1 + 2);
    endfunction

    // ERROR[3] after each edge, as the values it may hold: set by an exit lost at that edge, 0 in reset
    function void track_exit_lost();
      int slot;
      int previous;
      slot = int'(now % HISTORY);
      previous = int'((now + HISTORY - 1) % HISTORY);
      lost_event[slot] = exit_lost_now;
      lost_reset[slot] = core_state != CORE_RUN;
      if (lost_reset[slot]) begin
        lost_may0[slot] = 1;
        lost_may1[slot] = 0;
      end else if (exit_lost_now) begin
        lost_may0[slot] = 0;
        lost_may1[slot] = 1;
      end else begin
        lost_may0[slot] = lost_may0[previous];
        lost_may1[slot] = lost_may1[previous];
      end
    endfunction

    // A write of 1 to ERROR[3] clears it at the edge at which the core makes the write, unless an exit is
    // lost at that same edge. The write is seen only when it completes, so the edges since are replayed.
    // With the edge not known, every edge of the window may be the one.
    function void clear_exit_lost(longint lo, longint hi);
      bit merged0[$];
      bit merged1[$];
      bit v0;
      bit v1;
      int slot;
      if (hi > now)
        hi = now;
      if (lo < now - HISTORY + 8)
        lo = now - HISTORY + 8;
      for (longint k = lo; k <= now; k++) begin
        merged0.push_back(0);
        merged1.push_back(0);
      end
      for (longint c = lo; c <= hi; c++) begin
        v0 = 1;
        v1 = 0;
        for (longint k = lo; k <= now; k++) begin
          slot = int'(k % HISTORY);
          if (k < c) begin
            v0 = lost_may0[slot];
            v1 = lost_may1[slot];
          end else if (lost_reset[slot] || (k == c && !lost_event[slot])) begin
            v0 = 1;
            v1 = 0;
          end else if (lost_event[slot]) begin
            v0 = 0;
            v1 = 1;
          end
          merged0[k - lo] |= v0;
          merged1[k - lo] |= v1;
        end
      end
      for (longint k = lo; k <= now; k++) begin
        slot = int'(k % HISTORY);
        lost_may0[slot] = merged0[k - lo];
        lost_may1[slot] = merged1[k - lo];
      end
    endfunction

    // A read returns ERROR[3] as it stands before the edge at which the core takes the data, some edge
    // from lo to hi
    function void check_exit_lost_read(logic observed, longint lo, longint hi);
      int slot;
      bit can0;
      bit can1;
      can0 = 0;
      can1 = 0;
      for (longint k = lo - 1; k <= hi - 1 && k <= now; k++) begin
        slot = int'(k % HISTORY);
        can0 |= lost_may0[slot];
        can1 |= lost_may1[slot];
      end
      if (!((observed === 1'b1 && can1) || (observed === 1'b0 && can0)))
        fail($sformatf("ERROR[3] reads %b, expected %b (data taken at edge %0d%s)", observed, can1,
                       hi, (lo == hi) ? "" : $sformatf(", or from edge %0d", lo)));
    endfunction

    function bit exit_lost_between(longint first, longint last);
      foreach (lost_edges[i])
        if (lost_edges[i] >= first && lost_edges[i] <= last)
          return 1;
      return 0;
    endfunction

    function void count_kernel(longint earliest, longint latest);
      kernels_count++;
      kernels_history.change(kernels_count, kernels_count, 32'hffff_ffff, earliest, latest);
    endfunction

    function void count_load(longint earliest, longint latest);
      loads_count++;
      loads_history.change(loads_count, loads_count, 32'hffff_ffff, earliest, latest);
      loads_completed++;
    endfunction

    function void expect_done(longint lo, longint hi, int status, int kernel, bit is_run);
      helm_done_t d;
      d.lo = lo;
      d.hi = hi;
      d.status = status;
      d.kernel = kernel;
      d.is_run = is_run;
      done_queue.push_back(d);
    endfunction

    // Loop controller

    // An exit sampled now comes from the context issued five cycles ago, and the exiting iteration has
    // moved one stage on at every wrap since, this step's included. Every iteration below it is squashed.
    function helm_issue_t next_issue(helm_issue_t s, bit exit_accepted, bit status_accepted, int wraps_behind = 0);
      helm_issue_t n;
      logic [16:0] m;
      logic [15:0] keep;
      bit wrap;
      int exiting;
      wrap = (s.index == run.ii - 1);
      n.index = wrap ? 0 : s.index + 1;
      n.rrb = s.rrb;
      n.wrap = wrap;
      n.wraps = s.wraps + (wrap ? 1 : 0);
      keep = 16'((17'h1 << run.stages) - 1);
      m = {1'b0, s.mask};
      if (wrap) begin
        m = (m << 1) & {1'b0, keep};
        if (!(exit_accepted || run.exit_taken))
          m[0] = 1'b1;
        n.rrb = (s.rrb + 1) % 8;
      end
      if (exit_accepted) begin
        exiting = run.exit_stage + wraps_behind + (wrap ? 1 : 0);
        if (exiting > 16)
          exiting = 16;
        m = m & ~((17'h1 << exiting) - 1);
      end
      if (status_accepted)
        m = 0;
      n.mask = m[15:0];
      n.valid = (m != 0);
      return n;
    endfunction

    function helm_issue_t issue_at(longint cycle);
      return issue_ring[cycle & 7];
    endfunction

    function logic [4095:0] context_word(logic [30:0] address);
      if (!context_cache.exists(address))
        context_cache[address] = raw_context(seed, address);
      return context_cache[address];
    endfunction

    function void arm_first(int kernel, int bank, longint lo, longint hi);
      logic [63:0] d;
      int exit_stage;
      d = tags[bank].descriptor;
      armed_run.kernel = kernel;
      armed_run.bank = bank;
      armed_run.ii = int'(d[37:32]) + 1;
      armed_run.stages = int'(d[41:38]) + 1;
      exit_stage = int'(d[45:42]);
      if (exit_stage > armed_run.stages - 1)
        exit_stage = armed_run.stages - 1;
      armed_run.exit_stage = exit_stage;
      armed_run.base = d[30:0];
      armed_run.accepted = start_accepted;
      armed_run.wraps = 0;
      armed_run.exit_taken = 0;
      armed_run.exit_index = -1;
      armed_run.exit_wraps = -1;
      armed_run.aborted = 0;
      armed_run.status_value = 0;
      armed_run.contexts = 0;
      first_lo = lo;
      first_hi = hi;
      start_state = START_WAIT_FIRST;
      note($sformatf("kernel %0d bank %0d first context expected in [%0d, %0d]", kernel, bank, lo, hi));
    endfunction

    // The first context of a start is at the pins: the four contexts ahead of it
    // were issued without exit or status, so the issue history is rebuilt here.
    function void sync_run();
      helm_issue_t s;
      run = armed_run;
      run.first_display = now;
      s.valid = 1;
      s.index = 0;
      s.mask = 16'h1;
      s.rrb = 0;
      s.wrap = 0;
      s.wraps = 0;
      foreach (issue_ring[i])
        issue_ring[i].valid = 0;
      for (int k = 0; k <= 4; k++) begin
        issue_ring[(now - 4 + k) & 7] = s;
        if (k < 4) begin
          s = next_issue(s, 0, 0);
          if (s.wrap)
            run.wraps++;
        end
      end
      // The waiting start issues context 0 three edges after its tag turns, and cfg_word shows it four later
      if (stray_job >= 0 && stray_edge < now - 7)
        fail($sformatf("beat with no burst outstanding at edge %0d, before the tag turned at edge %0d, was ignored",
                       stray_edge, now - 7));
      stray_job = -1;
      run_live = 1;
      start_state = START_NONE;
      last_first_display = now;
      last_start_latency = now - run.accepted;
      if (last_run_display >= 0)
        stat_gap = later(stat_gap, now - last_run_display - 1);
      runs_started++;
      note($sformatf("kernel %0d first context, latency %0d", run.kernel, last_start_latency));
    endfunction

    // The mask is empty. The last context is at cfg_word four cycles on and executes in the fifth, and its
    // status, sampled at the end of that cycle, still goes into the done pulse of the cycle after.
    function void kernel_end();
      longint done_cycle;
      int b;
      done_cycle = now + 6;
      run_live = 0;
      drain_until = now + 5;
      drain_done = done_cycle;
      b = run.bank;
      expect_done(done_cycle, done_cycle, run.aborted ? DONE_ABORT : DONE_EXIT, run.kernel, 1);
      count_kernel(now + 2, done_cycle + 3);
      if (tags[b].stale) begin
        set_tag(b, TAG_EMPTY, now + 2, done_cycle + 3);
      end else begin
        set_tag(b, TAG_LOADED, now + 2, done_cycle + 3);
      end
      tags[b].ready_lo = now + 2;
      tags[b].ready_hi = now + 2;
      note($sformatf("kernel %0d ends, done at %0d", run.kernel, done_cycle));

      // The tag turns with the done pulse, and a bankless load can take the bank at the next edge. A
      // failing beat taken by the edge of the turn leaves it bankless.
      grant_pending = 1;
      grant_edge = done_cycle;
      grant_lo = now + 2;
      grant_hi = done_cycle + 3;
    endfunction

    function void grant_freed_bank();
      grant_pending = 0;
      assign_bankless(grant_lo, grant_hi);
    endfunction

    // Every iteration younger than the exiting one has left the mask
    function void check_exit_squash(helm_issue_t executed, helm_issue_t upcoming);
      int exiting;
      exiting = iteration_of(executed, run.exit_stage);
      for (int st = 0; st < 16; st++)
        if (upcoming.mask[st] && iteration_of(upcoming, st) > exiting)
          fail($sformatf("iteration %0d in stage %0d survives the exit of iteration %0d", iteration_of(upcoming, st),
                         st, exiting));
    endfunction

    // A status taken while the last contexts execute turns the queued done into an abort
    function void late_abort();
      foreach (done_queue[i])
        if (done_queue[i].is_run && done_queue[i].lo == drain_done)
          done_queue[i].status = DONE_ABORT;
    endfunction

    // Loader completion paths

    function void finish_load(int j, longint lo, longint hi);
      int b;
      b = jobs[j].bank;
      jobs[j].state = JOB_COMPLETE;
      loader_free_lo = lo;
      loader_free_hi = hi;
      count_load(lo, hi + 2);
      if (start_state == START_WAIT_LOAD && start_job == jobs[j].id) begin
        if (!jobs[j].for_start)
          set_tag(b, TAG_PENDING, lo, hi);
        set_tag(b, TAG_RUNNING, lo, hi + 8);
        arm_first(jobs[j].kernel, b, later(start_base_lo, lo + 6), later(start_base_hi, hi + 10));
      end else begin
        set_tag(b, TAG_PENDING, lo, hi);
        tags[b].ready_lo = lo;
        tags[b].ready_hi = hi;
      end
      note($sformatf("job %0d complete, tag %0d ready in [%0d, %0d]", jobs[j].id, b, lo, hi));
    endfunction

    function void data_complete(int j);
      jobs[j].data_complete = 1;
      jobs[j].last_beat = now;
      if (jobs[j].bank >= 0) begin
        if (jobs[j].bankless_data)
          finish_load(j, now + 1, later(now, jobs[j].assigned) + FIFO_BACKLOG + LOAD_SETTLE);
        else
          finish_load(j, now + 1, now + LOAD_SETTLE);
      end
    endfunction

    // The failing beat was taken at this edge. An address that rose by the same edge counts as already
    // presented and is still sent, nothing later is.
    function void job_fail(int j);
      int b;
      if (jobs[j].bank < 0)
        check_drop_race("a bankless load failed");
      if (previous_arvalid === 1'b1 && previous_arready !== 1'b1)
        held_at_error++;
      jobs[j].state = JOB_FAILED;
      jobs[j].grace_until = now + 1;
      loads_failed++;
      loader_free_lo = now;
      loader_free_hi = now + FAIL_WINDOW;
      b = jobs[j].bank;
      if (b >= 0) begin
        tags[b].kernel = jobs[j].kernel;
        tags[b].stale = 0;
        set_tag(b, TAG_FAILED, now, now + FAIL_WINDOW);
      end
      set_error_bits(32'h1, 32'h0000_ff00, {16'h0, 8'(jobs[j].kernel), 8'h0}, now, now + FAIL_WINDOW);
      if ((start_state == START_WAIT_LOAD && start_job == jobs[j].id)) begin
        expect_done(now, now + FAIL_WINDOW, DONE_LOAD_ERROR, jobs[j].kernel, 0);
        count_kernel(now, now + FAIL_WINDOW + 3);
        start_state = START_NONE;
      end
      note($sformatf("job %0d failed", jobs[j].id));
    endfunction

    // A failing beat of a bankless job that a start abandons, taken before the abandon's edge, ends the job
    // failed after all. Where that edge is not known, ERROR may or may not record it.
    function void fail_before_abandon(int j);
      logic [31:0] previous;
      previous = error_value;
      jobs[j].state = JOB_FAILED;
      jobs[j].abandon_hi = -1;
      loads_abandoned--;
      loads_failed++;
      set_error_bits(32'h1, 32'h0000_ff00, {16'h0, 8'(jobs[j].kernel), 8'h0}, now, now + FAIL_WINDOW);
      if (now >= jobs[j].abandon_lo) begin
        error_unsure = error_unsure | 32'h0000_ff01;
        error_history.change(error_value, previous, ~error_unsure, now, now + FAIL_WINDOW);
      end
      note($sformatf("job %0d failed before its abandon", jobs[j].id));
    endfunction

    // The stray beat came before the tag turned: the load failed at that beat, and what its completion set
    // is taken back
    function void stray_failed();
      int j;
      int b;
      j = job_slot(stray_job);
      stray_job = -1;
      b = jobs[j].bank;
      jobs[j].state = JOB_FAILED;
      loads_completed--;
      loads_failed++;
      loads_count--;
      loads_history.change(loads_count, loads_count, 32'hffff_ffff, stray_edge, now + 2);
      loader_free_lo = stray_edge;
      loader_free_hi = stray_edge + FAIL_WINDOW;
      set_tag(b, TAG_FAILED, stray_edge, stray_edge + FAIL_WINDOW);
      set_error_bits(32'h1, 32'h0000_ff00, {16'h0, 8'(jobs[j].kernel), 8'h0}, stray_edge, stray_edge + FAIL_WINDOW);
      expect_done(stray_edge, stray_edge + FAIL_WINDOW, DONE_LOAD_ERROR, jobs[j].kernel, 0);
      count_kernel(stray_edge, stray_edge + FAIL_WINDOW + 3);
      start_state = START_NONE;
      note($sformatf("job %0d failed on the beat with no burst outstanding at edge %0d", jobs[j].id, stray_edge));
    endfunction

    // A bank has freed: a prefetch without a bank takes it in prefetch order
    function void assign_bankless(longint earliest, longint latest);
      int j;
      int b;
      j = active_job();
      if (j < 0 || jobs[j].bank >= 0)
        return;
      b = choose_bank(jobs[j].kernel, 0);
      if (b < 0)
        return;
      give_bank(j, b, earliest, latest);
    endfunction

    function void give_bank(int j, int b, longint earliest, longint latest);
      check_drop_race("a bankless load got a bank");
      jobs[j].bank = b;
      jobs[j].assigned = now;
      if (jobs[j].sent > 0)
        jobs[j].bankless_data = 1;
      tags[b].kernel = jobs[j].kernel;
      tags[b].stale = 0;
      tags[b].descriptor = jobs[j].descriptor;
      set_tag(b, TAG_LOADING, earliest, latest);
      note($sformatf("job %0d gets bank %0d", jobs[j].id, b));
      if (jobs[j].data_complete)
        finish_load(j, now + 1, now + FIFO_BACKLOG + LOAD_SETTLE);
    endfunction

    // Command handling

    function bit start_blocked_certainly();
      if (run_live || start_state != START_NONE)
        return 1;
      if (done_queue.size() > 0 && now < done_queue[0].lo - 6)
        return 1;
      return 0;
    endfunction

    // A prefetch that needs a load waits behind a start that waits for the loader, and behind a load
    // with a bank. Behind a load without one it is dropped.
    function bit prefetch_blocked_certainly();
      int j;
      if (resident_bank(command_kernel) >= 0)
        return 0;
      if (start_state == START_WAIT_LOADER)
        return 1;
      j = active_job();
      if (j < 0 || jobs[j].bank < 0)
        return 0;
      return !jobs[j].data_complete;
    endfunction

    function int bankless_job();
      int j;
      j = active_job();
      return (j >= 0 && jobs[j].bank < 0) ? j : -1;
    endfunction

    // The loader learns that its job has no bank a few cycles after taking it, and only then can a
    // prefetch behind it be dropped
    function void drop_prefetch(int j);
      command_full = 0;
      ready_deadline = later(command_accepted + 1, jobs[j].created + DROP_SETTLE) + 3;
      last_drop_cycle = later(command_accepted, jobs[j].created + DROP_SETTLE);
      prefetches_dropped++;
      note($sformatf("prefetch of kernel %0d dropped behind the bankless load of kernel %0d", command_kernel,
                     jobs[j].kernel));
    endfunction

    // A bankless load that gets a bank, fails or is abandoned while a prefetch behind it is dropped
    // leaves the outcome to the cycle, which the bench cannot see
    function void check_drop_race(string what);
      if (now <= last_drop_cycle + 4)
        fail($sformatf("testbench: %s while a prefetch was being dropped", what));
    endfunction

    function void take_prefetch_command(bit waited);
      int j;
      j = bankless_job();
      if (resident_bank(command_kernel) < 0 && j >= 0 && start_state != START_WAIT_LOADER)
        drop_prefetch(j);
      else
        take_prefetch(waited);
    endfunction

    function bit can_take_start();
      if (run_live || start_state != START_NONE)
        return 0;
      if (done_queue.size() == 0)
        return 1;
      return done_queue.size() == 1 && done_queue[0].is_run && now >= done_queue[0].lo - 4;
    endfunction

    function void take_start(bit forced);
      int k;
      int b;
      int j;
      longint n;
      longint d;
      wait_issue_reported = 0;
      // The slot takes the start no earlier than the grant
      if (grant_pending)
        grant_freed_bank();
      k = command_kernel;
      n = command_accepted;
      command_full = 0;
      start_kernel = k;
      start_accepted = n;
      d = (done_queue.size() > 0) ? done_queue[0].lo : last_done_cycle;
      if (d < n && done_queue.size() == 0 && !forced) begin
        start_base_lo = n + 6;
        start_base_hi = n + 6;
        take_lo = n + 1;
        take_hi = n + 1;
      end else begin
        start_base_lo = later(n + 6, d + 1);
        start_base_hi = later(n + 6, d + 7);
        take_lo = later(n + 1, d - 5);
        take_hi = later(n + 1, d + 2);
      end
      ready_deadline = take_hi + 3;
      b = resident_bank(k);
      if (b >= 0 && (tags[b].state == TAG_LOADED || tags[b].state == TAG_PENDING)) begin
        longint lo;
        longint hi;
        lo = start_base_lo;
        hi = start_base_hi;
        if (tags[b].ready_hi > n) begin
          lo = later(lo, tags[b].ready_lo + 6);
          hi = later(hi, tags[b].ready_hi + 10);
        end
        set_tag(b, TAG_RUNNING, take_lo, take_hi + 2);
        arm_first(k, b, lo, hi);
        return;
      end
      if (b >= 0 && tags[b].state == TAG_LOADING) begin
        j = active_job();
        if (j < 0 || jobs[j].bank != b) begin
          fail($sformatf("model: kernel %0d loading with no job", k));
          return;
        end
        start_state = START_WAIT_LOAD;
        start_job = jobs[j].id;
        return;
      end
      if (failed_bank(k) >= 0) begin
        expect_done(take_lo, take_hi + FAIL_WINDOW, DONE_LOAD_ERROR, k, 0);
        count_kernel(take_lo, take_hi + FAIL_WINDOW + 3);
        return;
      end
      j = active_job();
      if (j >= 0) begin
        if (jobs[j].bank < 0 && jobs[j].kernel == k) begin
          b = choose_bank(k, 1);
          if (b < 0) begin
            fail("model: no bank for a start");
            return;
          end
          start_state = START_WAIT_LOAD;
          start_job = jobs[j].id;
          give_bank(j, b, take_lo, take_hi + 8);
          return;
        end
        if (jobs[j].bank < 0) begin
          // The abandon takes effect at the edge after the take, or at the edge after the loader holds the
          // job without a bank (four edges after the job was handed over) if that comes later
          abandon_job(j, take_hi + 2);
          jobs[j].abandon_lo = later(take_lo, jobs[j].created + 4);
          jobs[j].abandon_hi = later(take_hi, jobs[j].begin_hi);
        end else begin
          start_state = START_WAIT_LOADER;
          return;
        end
      end
      // The descriptor is read once the loader is free, a drain included
      if (loader_free())
        create_start_job();
      else
        start_state = START_WAIT_LOADER;
    endfunction

    function void create_start_job();
      int k;
      int b;
      k = start_kernel;
      if (!descriptor_known[k])
        fail($sformatf("testbench: start of kernel %0d whose descriptor was never written", k));
      if (descriptor[k][63] !== 1'b1) begin
        expect_done(take_lo, take_hi + FAIL_WINDOW, DONE_INVALID, k, 0);
        count_kernel(take_lo, take_hi + FAIL_WINDOW + 3);
        set_error_bits(32'h4, 0, 0, take_lo, take_hi + FAIL_WINDOW);
        start_state = START_NONE;
        return;
      end
      b = choose_bank(k, 1);
      if (b < 0) begin
        fail("model: no bank for a start load");
        start_state = START_NONE;
        return;
      end
      choice_open = 1;
      choice_bank = b;
      choice_replaced = tags[b];
      choice_lo = take_lo + CHOICE_EDGES;
      choice_hi = take_hi + CHOICE_EDGES;
      start_job = new_job(k, 1, b, take_lo, take_hi + 4);
      choice_job = start_job;
      start_state = START_WAIT_LOAD;
    endfunction

    // The model gives a start's load its bank at the take, but the load chooses it a few cycles later.
    // A prefetch taken in between still finds its kernel in the bank that the model gave away, so the
    // tag is put back, the prefetch takes it and the load chooses again.
    function bit prefetch_before_choice();
      int j;
      int b;
      longint lo;
      longint hi;
      if (!choice_open || command_op != OP_PREFETCH || command_kernel != choice_replaced.kernel ||
          choice_replaced.stale || !(choice_replaced.state == TAG_LOADED || choice_replaced.state == TAG_PENDING))
        return 0;
      j = job_slot(choice_job);
      if (j < 0 || jobs[j].state != JOB_ACTIVE || jobs[j].bank != choice_bank || command_accepted >= choice_hi)
        return 0;
      if (command_accepted >= choice_lo) begin
        fail($sformatf("testbench: the prefetch of kernel %0d may meet the bank choice of a start's load",
                       command_kernel));
        return 0;
      end
      choice_open = 0;
      command_full = 0;
      lo = command_accepted + 1;
      hi = command_accepted + 2;
      ready_deadline = hi + 3;
      b = choice_bank;
      tag_history[b].undo();
      tags[b] = choice_replaced;
      if (tags[b].state == TAG_LOADED)
        set_tag(b, TAG_PENDING, lo, hi + 2);
      b = choose_bank(jobs[j].kernel, 1);
      if (b < 0) begin
        fail("model: no bank for a start load");
        return 1;
      end
      jobs[j].bank = b;
      tags[b].kernel = jobs[j].kernel;
      tags[b].stale = 0;
      tags[b].descriptor = jobs[j].descriptor;
      set_tag(b, TAG_LOADING, jobs[j].created - 2, jobs[j].created + 12);
      note($sformatf("prefetch of kernel %0d before the choice, job %0d chooses bank %0d", command_kernel,
                     jobs[j].id, b));
      return 1;
    endfunction

    function void take_prefetch(bit waited);
      int k;
      int b;
      longint n;
      longint lo;
      longint hi;
      k = command_kernel;
      n = command_accepted;
      command_full = 0;
      if (waited) begin
        lo = later(n + 1, loader_free_lo - 2);
        hi = later(n + 2, loader_free_hi + 2);
      end else begin
        lo = n + 1;
        hi = n + 2;
      end
      ready_deadline = hi + 3;
      b = resident_bank(k);
      if (b >= 0) begin
        if (tags[b].state == TAG_LOADED)
          set_tag(b, TAG_PENDING, lo, hi + 2);
        return;
      end
      if (!descriptor_known[k])
        fail($sformatf("testbench: prefetch of kernel %0d whose descriptor was never written", k));
      if (descriptor[k][63] !== 1'b1) begin
        set_error_bits(32'h4, 0, 0, lo, hi + FAIL_WINDOW);
        return;
      end
      b = choose_bank(k, 0);
      void'(new_job(k, 0, b, lo, hi + 4));
    endfunction

    function void service();
      int j;
      if (start_state == START_WAIT_LOADER && loader_free()) begin
        take_lo = later(take_lo, loader_free_lo - 2);
        take_hi = later(take_hi, loader_free_hi + 2);
        create_start_job();
      end
      if (!command_full)
        return;
      if (command_op == OP_START) begin
        if (can_take_start())
          take_start(0);
      end else begin
        if (prefetch_before_choice())
          return;
        if (resident_bank(command_kernel) >= 0)
          take_prefetch(0);
        else if (start_state == START_WAIT_LOADER)
          return;
        else if (loader_free())
          take_prefetch(command_accepted < loader_free_hi);
        else if (bankless_job() >= 0)
          drop_prefetch(bankless_job());
      end
    endfunction

    // Per-cycle checks

    function void check_reset_outputs();
      if (pins.cfg_valid !== 4'h0)
        fail($sformatf("cfg_valid %b in reset", pins.cfg_valid));
      if (pins.array_mode !== 1'b0)
        fail("vliw_array_mode high in reset");
      if (pins.done_valid !== 1'b0)
        fail("vliw_done_valid high in reset");
      if (pins.arvalid !== 1'b0)
        fail("axi_arvalid high in reset");
      for (int w = 0; w < 64; w++)
        if (pins.cfg_word[64 * w + 55 +: 5] !== 5'b0) begin
          fail($sformatf("FU word %0d enables %b in reset", w, pins.cfg_word[64 * w + 55 +: 5]));
          break;
        end
    endfunction

    function void check_ar();
      if (pins.arvalid !== 1'b0 && pins.arvalid !== 1'b1)
        fail("axi_arvalid unknown");
      if (previous_arvalid === 1'b1 && previous_arready !== 1'b1) begin
        if (pins.arvalid !== 1'b1)
          fail("axi_arvalid fell before axi_arready");
        else if (pins.araddr !== previous_araddr || pins.arid !== previous_arid)
          fail("AR payload changed while waiting for axi_arready");
      end else if (pins.arvalid === 1'b1) begin
        arvalid_rise = now;
      end
      previous_arvalid = pins.arvalid;
      previous_arready = pins.arready;
      previous_araddr = pins.araddr;
      previous_arid = pins.arid;
      if (pins.arvalid === 1'b1 && pins.arready === 1'b1)
        handle_address();
    endfunction

    function void handle_address();
      int matched;
      int cj;
      helm_burst_t b;
      bursts_seen++;
      if (pins.arlen !== 8'd15 || pins.arsize !== 3'd4 || pins.arburst !== 2'd1)
        fail($sformatf("AR len %0d size %0d burst %0d", pins.arlen, pins.arsize, pins.arburst));
      matched = -1;
      cj = active_job();
      if (cj >= 0 && jobs[cj].sent < 2 * (int'(jobs[cj].descriptor[37:32]) + 1) &&
          next_burst_address(cj) === pins.araddr)
        matched = cj;
      if (matched < 0)
        foreach (jobs[i])
          if (matched < 0 && jobs[i].state != JOB_ACTIVE && jobs[i].state != JOB_COMPLETE &&
              arvalid_rise <= jobs[i].grace_until &&
              jobs[i].sent < 2 * (int'(jobs[i].descriptor[37:32]) + 1) &&
              next_burst_address(i) === pins.araddr)
            matched = i;
      if (matched < 0) begin
        if (cj >= 0)
          fail($sformatf("AR address %h, expected %h (kernel %0d burst %0d)", pins.araddr,
                         next_burst_address(cj), jobs[cj].kernel, jobs[cj].sent));
        else
          fail($sformatf("AR address %h with no load due", pins.araddr));
        return;
      end
      // The ID is CTRL.axi_id as it was when the load began
      if (!ctrl_history.allows({28'h0, pins.arid}, jobs[matched].created - 2, jobs[matched].begin_hi) ||
          ^pins.arid === 1'bx)
        fail($sformatf("AR id %h for kernel %0d, CTRL.axi_id when its load began is%s", pins.arid,
                       jobs[matched].kernel, ctrl_history.describe(jobs[matched].created - 2, jobs[matched].begin_hi)));
      if (jobs[matched].sent == 0)
        foreach (outstanding[i])
          if (outstanding[i].job != jobs[matched].id) begin
            fail($sformatf("load of kernel %0d sends its first address before the previous load has drained",
                           jobs[matched].kernel));
            break;
          end
      jobs[matched].sent++;
      jobs[matched].last_activity = now;
      b.job = jobs[matched].id;
      b.address = pins.araddr;
      b.id = pins.arid;
      b.beats = 0;
      outstanding.push_back(b);
      if (outstanding.size() > 4)
        fail($sformatf("%0d bursts outstanding", outstanding.size()));
      if (jobs[matched].bank < 0 && jobs[matched].state == JOB_ACTIVE && jobs[matched].sent > 32)
        fail($sformatf("load without a bank sends burst %0d, beyond the fill FIFO", jobs[matched].sent));
    endfunction

    function void check_r();
      helm_burst_t b;
      bit bad;
      int j;
      if (pins.rready !== 1'b1)
        fail("axi_rready low out of reset");
      if (!(pins.rvalid === 1'b1 && pins.rready === 1'b1))
        return;
      beats_seen++;
      if (outstanding.size() == 0) begin
        // A beat with no burst outstanding fails the load that has sent addresses
        j = active_job();
        if ((j < 0 || jobs[j].sent == 0) && stray_job < 0 && start_state == START_WAIT_FIRST &&
            job_slot(start_job) >= 0 && jobs[job_slot(start_job)].state == JOB_COMPLETE) begin
          beat_errors_seen++;
          stray_beats_seen++;
          last_beat_error_edge = now;
          stray_job = start_job;
          stray_edge = now;
          return;
        end
        if (j < 0 || jobs[j].sent == 0) begin
          fail("R beat with no burst outstanding and no load sending");
          return;
        end
        beat_errors_seen++;
        stray_beats_seen++;
        last_beat_error_edge = now;
        job_fail(j);
        return;
      end
      b = outstanding[0];
      bad = (pins.rresp !== 2'b00) || (pins.rid !== b.id) || (pins.rlast !== (b.beats == 15));
      if (bad) begin
        beat_errors_seen++;
        last_beat_error_edge = now;
      end
      outstanding[0].beats++;
      if (outstanding[0].beats == 16) begin
        void'(outstanding.pop_front());
        if (active_job() < 0 && !dead_outstanding() && (job_slot(b.job) < 0 || jobs[job_slot(b.job)].state != JOB_COMPLETE)) begin
          loader_free_lo = later(loader_free_lo, now);
          loader_free_hi = later(loader_free_hi, now + LOAD_SETTLE);
        end
      end
      j = job_slot(b.job);
      if (bad && j >= 0 && jobs[j].state == JOB_ABANDONED && now < jobs[j].abandon_hi)
        fail_before_abandon(j);
      if (j < 0 || jobs[j].state != JOB_ACTIVE)
        return;
      jobs[j].last_activity = now;
      if (bad) begin
        job_fail(j);
        return;
      end
      if (b.beats == 15) begin
        jobs[j].finished_bursts++;
        if (jobs[j].finished_bursts == 2 * (int'(jobs[j].descriptor[37:32]) + 1))
          data_complete(j);
      end
    endfunction

    function void check_quadrants(logic [4095:0] word);
      logic [30:0] address;
      logic [63:0] fu;
      address = word[45:15];
      for (int q = 0; q < 4; q++)
        for (int f = 0; f < 16; f++) begin
          fu = word[1024 * q + 64 * f +: 64];
          if (fu[45:15] !== address || fu[14:13] !== 2'(q) || fu[12:9] !== 4'(f)) begin
            fail($sformatf("quadrant %0d FU %0d carries context %h q%0d f%0d, FU 0 of quadrant 0 carries %h",
                           q, f, fu[45:15], fu[14:13], fu[12:9], address));
            return;
          end
        end
    endfunction

    function void check_display();
      helm_issue_t shown;
      logic [4095:0] expected;
      shown = issue_at(now - 4);
      if (!shown.valid && start_state == START_WAIT_FIRST && pins.cfg_valid[0] === 1'b1 &&
          now >= first_lo && now <= first_hi) begin
        sync_run();
        shown = issue_at(now - 4);
      end
      if (start_state == START_WAIT_FIRST && now > first_hi) begin
        fail($sformatf("first context of kernel %0d not at cfg_word in [%0d, %0d]", armed_run.kernel,
                       first_lo, first_hi));
        start_state = START_NONE;
        set_tag(armed_run.bank, TAG_LOADED, now, now);
      end
      if (pins.cfg_valid !== 4'h0 && !shown.valid && !wait_issue_reported &&
          (start_state == START_WAIT_LOADER || start_state == START_WAIT_LOAD)) begin
        fail($sformatf("cfg_valid %b while the start of kernel %0d waits for a load", pins.cfg_valid, start_kernel));
        wait_issue_reported = 1;
      end
      if (pins.cfg_valid !== {4{shown.valid}})
        fail($sformatf("cfg_valid %b, expected %b", pins.cfg_valid, {4{shown.valid}}));
      if (pins.array_mode !== (shown.valid || issue_at(now - 5).valid))
        fail($sformatf("vliw_array_mode %b, expected %b", pins.array_mode, shown.valid || issue_at(now - 5).valid));
      if (shown.valid) begin
        expected = shape_context(context_word(run.base + 31'(shown.index)), shown.mask, shown.rrb);
        if (pins.cfg_word !== expected)
          report_word(expected, shown);
        check_quadrants(pins.cfg_word);
        last_word = expected;
        last_word_known = 1;
        run.contexts++;
        run.last_display = now;
        displayed_count++;
      end else if (last_word_known) begin
        if (pins.cfg_word !== last_word)
          report_word(last_word, shown);
      end else begin
        for (int w = 0; w < 64; w++)
          if (pins.cfg_word[64 * w + 55 +: 5] !== 5'b0) begin
            fail($sformatf("FU word %0d enables %b before the first context", w, pins.cfg_word[64 * w + 55 +: 5]));
            break;
          end
      end
    endfunction

    function void report_word(logic [4095:0] expected, helm_issue_t shown);
      for (int w = 0; w < 64; w++)
        if (pins.cfg_word[64 * w +: 64] !== expected[64 * w +: 64]) begin
          fail($sformatf("cfg_word quadrant %0d FU %0d is %h, expected %h (kernel %0d index %0d mask %h base %0d, valid %b)",
                         w / 16, w % 16, pins.cfg_word[64 * w +: 64], expected[64 * w +: 64], run.kernel,
                         shown.index, shown.mask, shown.rrb, shown.valid));
          return;
        end
    endfunction

    function void check_done();
      if (pins.done_valid !== 1'b0 && pins.done_valid !== 1'b1) begin
        fail("vliw_done_valid unknown");
        return;
      end
      if (pins.done_valid === 1'b1 && previous_done_valid)
        fail("vliw_done_valid high in two adjacent cycles");
      previous_done_valid = (pins.done_valid === 1'b1);
      if (pins.done_valid === 1'b1 && stray_job >= 0 && start_state == START_WAIT_FIRST && start_job == stray_job)
        stray_failed();
      if (pins.done_valid === 1'b1) begin
        if (done_queue.size() == 0 || now < done_queue[0].lo) begin
          fail($sformatf("vliw_done_valid with status %0d not expected", pins.done_status));
          return;
        end
        if (pins.done_status !== 2'(done_queue[0].status))
          fail($sformatf("done status %0d for kernel %0d, expected %0d", pins.done_status,
                         done_queue[0].kernel, done_queue[0].status));
        if (pins.array_mode !== 1'b0)
          fail("vliw_done_valid while vliw_array_mode is high");
        done_seen++;
        last_done_status = done_queue[0].status;
        last_done_kernel = done_queue[0].kernel;
        last_done_seen_cycle = now;
        last_done_cycle = now;
        if (done_queue[0].is_run) begin
          stat_contexts += run.contexts;
          stat_span += run.last_display - run.first_display + 1;
          last_run_display = run.last_display;
          if (run.last_display != now - 2)
            fail("done pulse not in the first cycle after the last context executed");
        end
        void'(done_queue.pop_front());
      end else if (done_queue.size() > 0 && now >= done_queue[0].hi) begin
        fail($sformatf("no done pulse for kernel %0d (status %0d) by cycle %0d", done_queue[0].kernel,
                       done_queue[0].status, done_queue[0].hi));
        last_done_cycle = now;
        void'(done_queue.pop_front());
      end
    endfunction

    function void check_command();
      if (pins.cmd_ready !== 1'b0 && pins.cmd_ready !== 1'b1) begin
        fail("vliw_cmd_ready unknown");
        return;
      end
      if (now == ready_low_cycle && pins.cmd_ready !== 1'b0)
        fail("vliw_cmd_ready high in the cycle after an acceptance");
      if (command_full) begin
        if (command_op == OP_START ? start_blocked_certainly() : prefetch_blocked_certainly())
          if (pins.cmd_ready === 1'b1)
            fail($sformatf("vliw_cmd_ready high while the %s of kernel %0d must wait",
                           command_op == OP_START ? "start" : "prefetch", command_kernel));
      end else if (now > ready_deadline && pins.cmd_ready !== 1'b1) begin
        fail("vliw_cmd_ready still low after the command was taken");
        ready_deadline = NEVER;
      end
      if (pins.cmd_valid === 1'b1 && pins.cmd_ready === 1'b1) begin
        if (command_full) begin
          if (command_op == OP_START) begin
            if (!start_blocked_certainly())
              take_start(1);
          end else if (!prefetch_blocked_certainly()) begin
            take_prefetch_command(1);
          end
        end
        command_full = 1;
        command_op = int'(pins.cmd_op);
        command_kernel = int'(pins.cmd_kernel);
        command_accepted = now + 1;
        last_accept_edge = now + 1;
        last_accept_op = command_op;
        ready_low_cycle = now + 1;
        ready_deadline = NEVER;
        note($sformatf("%s of kernel %0d accepted", command_op == OP_START ? "start" : "prefetch", command_kernel));
      end
    endfunction

    // Exit and status sampled now come from the context that the array executed in the cycle just ended,
    // the one issued five cycles ago
    function void advance_issue();
      helm_issue_t current;
      helm_issue_t upcoming;
      helm_issue_t executed;
      bit exit_accepted;
      bit status_accepted;
      int behind;
      current = issue_at(now);
      executed = issue_at(now - 5);
      upcoming.valid = 0;
      upcoming.index = 0;
      upcoming.mask = 0;
      upcoming.rrb = 0;
      upcoming.wrap = 0;
      upcoming.wraps = 0;
      if (!run_live && now <= drain_until && executed.valid && !run.aborted) begin
        if (^pins.array_status === 1'bx)
          fail("array_status unknown while a context executes");
        if (pins.array_status !== 4'h0) begin
          run.aborted = 1;
          run.status_value = int'(pins.array_status);
          set_error_bits(32'h2, 32'h000f_0000, {12'h0, pins.array_status, 16'h0}, now + 1, now + 6);
          late_abort();
        end
      end
      if (run_live && current.valid) begin
        exit_accepted = 0;
        status_accepted = 0;
        if (executed.valid && !run.aborted) begin
          if (^pins.array_status === 1'bx || pins.array_exit === 1'bx)
            fail("array_exit or array_status unknown while a context executes");
          status_accepted = (pins.array_status !== 4'h0);
          exit_accepted = (pins.array_exit === 1'b1) && !run.exit_taken && !status_accepted;
          exit_lost_now = (pins.array_exit === 1'b1) && !run.exit_taken && status_accepted;
        end
        behind = 0;
        for (int k = 0; k < 5; k++)
          if (issue_at(now - k).wrap)
            behind++;
        upcoming = next_issue(current, exit_accepted, status_accepted, behind);
        if (exit_accepted)
          check_exit_squash(executed, upcoming);
        if (exit_accepted) begin
          run.exit_taken = 1;
          run.exit_index = current.index;
          run.exit_wraps = run.wraps;
          last_exit_index = current.index;
          last_exit_wraps = run.wraps;
        end
        if (status_accepted) begin
          run.aborted = 1;
          run.status_value = int'(pins.array_status);
          set_error_bits(32'h2, 32'h000f_0000, {12'h0, pins.array_status, 16'h0}, now + 1, now + 6);
        end
        if (exit_lost_now) begin
          exits_lost++;
          lost_edges.push_back(now);
          if (lost_edges.size() > 64)
            void'(lost_edges.pop_front());
          note("exit lost to an abort");
        end
        if (upcoming.wrap)
          run.wraps++;
        if (!upcoming.valid)
          kernel_end();
      end
      issue_ring[(now + 1) & 7] = upcoming;
    endfunction

    function void check_jobs();
      int j;
      bit dead_outstanding;
      j = active_job();
      if (j < 0)
        return;
      dead_outstanding = 0;
      foreach (outstanding[i])
        if (outstanding[i].job != jobs[j].id)
          dead_outstanding = 1;
      if (jobs[j].sent == 0) begin
        if (dead_outstanding)
          jobs[j].first_address_deadline = later(jobs[j].first_address_deadline, now + FIRST_ADDRESS_WAIT);
        if (now > jobs[j].first_address_deadline && now > loader_free_hi + FIRST_ADDRESS_WAIT) begin
          fail($sformatf("load of kernel %0d sends no address", jobs[j].kernel));
          jobs[j].first_address_deadline = NEVER;
        end
      end else if (!jobs[j].data_complete && !(jobs[j].bank < 0 && jobs[j].sent >= 32 && outstanding.size() == 0)) begin
        if (now > jobs[j].last_activity + LOADER_STALL &&
            (jobs[j].assigned == NEVER || now > jobs[j].assigned + LOADER_STALL)) begin
          fail($sformatf("load of kernel %0d makes no progress", jobs[j].kernel));
          jobs[j].last_activity = NEVER / 2;
        end
      end
    endfunction

    function void record();
      int slot;
      logic [2:0] may0;
      logic [2:0] may1;
      int j;
      slot = int'(now % HISTORY);
      displayed_ring[slot] = displayed_count;
      may0 = 3'b111;
      may1 = 3'b111;

      // kernel running: from the take of a start to its done pulse
      if (run_live || (start_state != START_NONE && now > take_hi + 1) ||
          (done_queue.size() > 0 && now < done_queue[0].lo && now > take_hi + 1))
        may0[0] = 0;
      if (!run_live && start_state == START_NONE && done_queue.size() == 0 &&
          !(command_full && command_op == OP_START) && now > last_done_cycle)
        may1[0] = 0;

      // loader busy: a job held or waiting to begin, or a drain
      j = active_job();
      if ((j >= 0 && now > jobs[j].created + 3) || outstanding.size() > 0)
        may0[1] = 0;
      if (j < 0 && outstanding.size() == 0 && now > loader_free_hi + 6 && start_state != START_WAIT_LOADER &&
          !(command_full && command_op == OP_PREFETCH))
        may1[1] = 0;
      if (pins.cmd_ready === 1'b1)
        may1[2] = 0;
      else
        may0[2] = 0;
      status_may0[slot] = may0;
      status_may1[slot] = may1;
    endfunction

    function void check_ldst();
      ldst_ring[now & 3] = pins.ldst_in;
      if (now >= ldst_valid_from && pins.ldst_out !== ldst_ring[(now - 2) & 3])
        fail("ldst_out is not ldst_in of two cycles before");
    endfunction

    // One clk edge: pins hold the values of the cycle just ended
    function void step(helm_pins_t p);
      exit_lost_now = 0;
      step_edge(p);
      track_exit_lost();
    endfunction

    function void step_edge(helm_pins_t p);
      now++;
      pins = p;

      // core registers' reset
      core_regs_up[now % HISTORY] = core_regs_n;
      core_regs_n = core_first_n;
      core_first_n = apb_test_mode ? (p.rst_n === 1'b1) : core_sync_second;
      if (p.rst_n !== 1'b1) begin
        core_sync_first = 0;
        core_sync_second = 0;
      end else begin
        core_sync_second = core_sync_first;
        core_sync_first = 1;
      end

      // reset tracking
      if (p.rst_n !== 1'b1) begin
        if (core_state != CORE_RESET) begin
          reset_fall = now;
          reset_out = NEVER;
          reset_core_state(now);
          note("core reset");
        end
        core_state = CORE_RESET;
        ldst_valid_from = NEVER;
        if (now >= reset_fall + 3) begin
          check_reset_outputs();
          if (p.cmd_ready !== 1'b0)
            fail("vliw_cmd_ready high in reset");
          if (p.rready !== 1'b0)
            fail("axi_rready high in reset");
        end
        if (p.cmd_valid === 1'b1 && p.cmd_ready === 1'b1)
          fail("command accepted in reset");
        return;
      end
      if (core_state == CORE_RESET) begin
        core_state = CORE_RELEASING;
        reset_rise = now;
      end
      if (core_state == CORE_RELEASING) begin
        if (p.cmd_valid === 1'b1 && p.cmd_ready === 1'b1 && now < reset_rise + reset_out_min)
          fail("command accepted before the core is out of reset");
        // A pulse shorter than the reset's way to the registers ends before the outputs have fallen
        if (now < reset_rise + reset_out_min) begin
          if (now >= reset_fall + 3) begin
            check_reset_outputs();
            if (p.cmd_ready !== 1'b0)
              fail("vliw_cmd_ready high before the core is out of reset");
            if (p.rready !== 1'b0)
              fail("axi_rready high before the core is out of reset");
          end
          return;
        end
        if (p.rready === 1'b1)
          rready_up = 1;
        if (p.cmd_ready !== 1'b1) begin
          check_reset_outputs();
          if (now >= reset_rise + reset_out_min + READY_LATE_EDGES && !out_late_reported) begin
            fail($sformatf("vliw_cmd_ready not high by clk edge %0d after rst_n rose",
                           reset_out_min + READY_LATE_EDGES));
            out_late_reported = 1;
          end
          return;
        end
        core_state = CORE_RUN;
        reset_out = now;
        ldst_valid_from = now + 3;
        reset_core_state(now);

        // The enables came out of reset at 0, and the word holds until the first context
        check_reset_outputs();
        last_word = p.cfg_word;
        last_word_known = 1;
        note("core out of reset");
      end

      apply_timed_commits();
      if (grant_pending && now >= grant_edge)
        grant_freed_bank();
      check_ar();
      check_r();
      check_display();
      check_done();
      check_command();
      advance_issue();
      service();
      check_jobs();
      record();
      run_deferred();
      check_ldst();
    endfunction

    // State the tests read

    function helm_issue_t current_issue();
      return issue_at(now + 1);
    endfunction

    function bit exit_acceptable_now();
      return run_live && issue_at(now + 1).valid && issue_at(now - 4).valid && !run.exit_taken && !run.aborted;
    endfunction

    // Noise on array_exit and array_status must stay out of any cycle that could execute a first context
    function bit quiet_array_now();
      return !(start_state == START_WAIT_FIRST && now >= first_lo && now <= first_hi);
    endfunction

    function bit status_acceptable_now();
      return (run_live || now + 1 <= drain_until) && issue_at(now - 4).valid && !run.aborted;
    endfunction

    // Context of the iteration in stage s of an issued state
    function int iteration_of(helm_issue_t s, int stage);
      return s.wraps - stage;
    endfunction

    function bit core_out();
      return core_state == CORE_RUN;
    endfunction

    function bit quiet();
      return core_state == CORE_RUN && !run_live && start_state == START_NONE && done_queue.size() == 0 &&
             !command_full && active_job() < 0 && outstanding.size() == 0 && now > loader_free_hi + 4;
    endfunction

    function bit kernel_busy();
      return run_live || start_state != START_NONE || done_queue.size() > 0 ||
             (command_full && command_op == OP_START);
    endfunction

    function int tag_state(int b);
      return tags[b].state;
    endfunction

    function int tag_kernel(int b);
      return tags[b].kernel;
    endfunction

    function int active_kernel();
      int j;
      j = active_job();
      return (j < 0) ? -1 : jobs[j].kernel;
    endfunction

    function int job_bursts(int kernel);
      for (int i = jobs.size() - 1; i >= 0; i--)
        if (jobs[i].kernel == kernel)
          return jobs[i].sent;
      return -1;
    endfunction

    function int job_bank(int kernel);
      for (int i = jobs.size() - 1; i >= 0; i--)
        if (jobs[i].kernel == kernel)
          return jobs[i].bank;
      return -2;
    endfunction

    function longint job_last_beat(int kernel);
      for (int i = jobs.size() - 1; i >= 0; i--)
        if (jobs[i].kernel == kernel)
          return jobs[i].last_beat;
      return NEVER;
    endfunction

    // APB side

    function void apb_reset();
      staging = 0;
    endfunction

    // The synchronizer asserts as rst_n falls, so a pulse between two apb_clk edges is still seen
    function void core_pin_low();
      apb_sync_first = 0;
      apb_sync_second = 0;
      core_sync_first = 0;
      core_sync_second = 0;
    endfunction

    function void apb_edge(logic rst_n, logic test_mode);
      bit seen_n;
      apb_edge_count++;
      apb_test_mode = (test_mode === 1'b1);
      apb_core_down[apb_edge_count % HISTORY] = !apb_core_up;
      apb_now_at[apb_edge_count % HISTORY] = now;
      seen_n = (test_mode === 1'b1) ? (rst_n === 1'b1) : apb_sync_second;
      apb_core_up = apb_core_seen;
      apb_core_seen = seen_n;
      if (rst_n !== 1'b1) begin
        core_pin_low();
      end else begin
        apb_sync_second = apb_sync_first;
        apb_sync_first = 1;
      end
    endfunction

    function bit apb_saw_down(longint edge_index);
      return apb_core_down[edge_index % HISTORY];
    endfunction

    // First edge of an access, from its setup edge to the one that set PREADY, at which the APB side saw
    // the core in reset, or -1. run counts the edges in a row from there, up to RESET_ACCESS_CYCLES.
    function longint apb_down_edge(longint setup_edge, int cycles, output int run);
      run = 0;
      for (longint e = setup_edge; e < setup_edge + cycles; e++)
        if (apb_saw_down(e)) begin
          for (longint f = e; f < setup_edge + cycles && apb_saw_down(f) && run < RESET_ACCESS_CYCLES; f++)
            run++;
          return e;
        end
      return -1;
    endfunction

    // Core resets seen from an APB access that began at t0 and ended at t1
    function bit reset_during(longint t0, longint t1);
      return reset_fall > t0 && reset_fall <= t1;
    endfunction

    function bit began_in_reset(longint t0);
      return t0 >= reset_fall && (core_state != CORE_RUN || t0 < reset_out);
    endfunction

    // The edge of a core register access whose request rose at an apb_clk edge after edge request_now,
    // or -1 where resets leave it open
    function longint access_edge(longint t0, longint t1, longint request_now, bit apb_early);
      if (request_now < 0 || apb_early || reset_during(t0, t1) || began_in_reset(t0) || core_state != CORE_RUN ||
          request_now < reset_out)
        return -1;
      return request_now + CORE_ACCESS_EDGES;
    endfunction

    // A DESC_HI write begins: it lands somewhere before its completion
    function void commit_begin(int d, logic [31:0] high, longint t0);
      commit_value[d] = {high, staging};
      commit_applied[d] = 0;
      if (core_state != CORE_RUN)
        return;
      commit_applied[d] = 1;
      commit_apply(d, t0);
    endfunction

    // A DESC_HI write whose commit edge the bench knows lands at that edge, so its meeting with the end of its
    // kernel's load is decided exactly
    function void commit_at(int d, logic [31:0] high, longint commit);
      commit_value[d] = {high, staging};
      commit_applied[d] = 0;
      timed_kernel.push_back(d);
      timed_edge.push_back(commit);
    endfunction

    function void apply_timed_commits();
      int d;
      while (timed_edge.size() > 0 && timed_edge[0] <= now) begin
        d = timed_kernel.pop_front();
        void'(timed_edge.pop_front());
        commit_applied[d] = 1;
        commit_apply(d, now, 1);
      end
    endfunction

    // A timed commit at or before the edge at which its kernel's load turns the tag wins: the tag empties with
    // stale 1 and a start waiting on the load loads again. LOADS keeps the load only where the two meet at one
    // edge, since an earlier commit stops it.
    function bit commit_before_turn(int b, longint commit);
      int j;
      longint turn;
      j = -1;
      foreach (jobs[i])
        if (jobs[i].kernel == tags[b].kernel && jobs[i].bank == b && jobs[i].state == JOB_COMPLETE &&
            !jobs[i].bankless_data)
          j = i;
      if (j < 0)
        return 0;
      turn = jobs[j].last_beat + TURN_EDGES;
      if (commit > turn)
        return 0;
      if (commit < turn) begin
        jobs[j].state = JOB_ABANDONED;
        loads_abandoned++;
        loads_completed--;
        loads_count--;
        loads_history.change(loads_count, loads_count, 32'hffff_ffff, commit, commit + 2);
      end
      tags[b].stale = 1;
      set_tag(b, TAG_EMPTY, commit, commit + 1);
      if (start_state == START_WAIT_FIRST && start_job == jobs[j].id) begin
        start_state = START_WAIT_LOADER;
        take_lo = commit + 1;
        take_hi = commit + 4;
      end
      note($sformatf("commit at edge %0d, %0d from the tag turn of job %0d", commit, commit - turn, jobs[j].id));
      return 1;
    endfunction

    function void commit_apply(int d, longint t0, bit timed = 0);
      longint latest;
      latest = timed ? t0 + 4 : t0 + COMMIT_WINDOW;
      descriptor_alt[d] = descriptor[d];
      descriptor[d] = commit_value[d];
      descriptor_known[d] = 1;
      if (choice_open && choice_replaced.kernel == d)
        choice_replaced.stale = 1;
      for (int b = 0; b < banks; b++)
        if (tags[b].kernel == d && tags[b].state == TAG_EMPTY && !tags[b].stale) begin
          tag_changed_either(b, t0, latest);
        end else if (tags[b].kernel == d && tags[b].state != TAG_EMPTY &&
                     !(timed && commit_before_turn(b, t0))) begin
          if (tags[b].state == TAG_RUNNING) begin
            tags[b].stale = 1;
            tag_changed(b, t0, latest);
          end else begin
            if (tags[b].state == TAG_LOADING) begin
              int j;
              j = active_job();
              if (j >= 0 && jobs[j].bank == b) begin
                abandon_job(j, latest);
                if (start_state == START_WAIT_LOAD && start_job == jobs[j].id) begin
                  start_state = START_WAIT_LOADER;
                  take_lo = t0;
                  take_hi = latest;
                end
              end
            end
            tags[b].stale = 1;
            set_tag(b, TAG_EMPTY, t0, latest);
          end
        end
      begin
        int j;
        j = active_job();
        if (j >= 0 && jobs[j].bank < 0 && jobs[j].kernel == d)
          abandon_job(j, latest);
      end
      assign_bankless(t0, latest);
    endfunction

    // A write cut by either reset may or may not land
    function void commit_either(int d);
      descriptor_either[d] = 1;
      if (!commit_applied[d]) begin
        descriptor_alt[d] = descriptor[d];
        descriptor[d] = commit_value[d];
        descriptor_known[d] = 1;
      end
    endfunction

    function int decode(logic [11:0] address, output int index);
      logic [11:0] a;
      a = {address[11:2], 2'b00};
      index = 0;
      if (a < 12'h800) begin
        index = int'(a[10:3]);
        return a[2] ? 1 : 0;
      end
      case (a)
        12'h800: return 2;
        12'h804: return 3;
        12'h808: return 4;
        12'h820: return 6;
        12'h824: return 7;
        12'h828: return 8;
        12'h830: return 9;
        default: ;
      endcase
      if (a >= 12'h810 && a < 12'h810 + 12'(4 * banks)) begin
        index = int'((a - 12'h810) / 4);
        return 5;
      end
      return 10;
    endfunction

    // Register kinds: 0 DESC_LO, 1 DESC_HI, 2 CTRL, 3 STATUS, 4 ERROR, 5 TAG, 6 KERNELS,
    // 7 CONTEXTS, 8 LOADS, 9 STAGE, 10 not in the map
    function void apb_complete(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] rdata,
                               logic error, longint t0, longint t1, int cycles, bit aborted,
                               bit apb_early = 0, longint request_now = -1, longint setup_edge = -1);
      int kind;
      int index;
      bit apb_domain;
      longint made;
      kind = decode(address, index);
      if (aborted) begin
        if (write && kind == 1)
          commit_either(index);
        return;
      end
      apb_domain = (kind == 10) || (kind == 9) || (kind == 0 && write);
      // An access set up before the APB domain is out of reset waits for it, at most four cycles
      if (apb_domain && cycles != 1 && !(apb_early && cycles <= APB_RESET_OUT))
        fail($sformatf("APB %s of %h took %0d access cycles, expected 1", write ? "write" : "read", address, cycles));
      if (!apb_domain && cycles < 2)
        fail($sformatf("APB %s of core register %h answered in its first access cycle", write ? "write" : "read",
                       address));
      if (kind == 10) begin
        if (error !== 1'b1)
          fail($sformatf("APB access to unmapped %h without PSLVERR", address));
        return;
      end
      if (apb_domain) begin
        if (error !== 1'b0)
          fail($sformatf("APB access to %h with PSLVERR", address));
        if (kind == 0)
          staging = wdata;
        else if (kind == 9 && !write && rdata !== staging)
          fail($sformatf("STAGE reads %h, expected %h", rdata, staging));
        return;
      end

      // Core domain, against the core reset as the APB side sees it. For an access set up while the APB
      // domain was in reset, whose first edge is not known: one that meets the start of a core reset may
      // end either way, one that finds the core in reset ends with PSLVERR after at most 5 waiting
      // cycles, or completes if the core came out meanwhile.
      if (!apb_early && setup_edge >= 0) begin
        if (!core_access_ends(write, address, kind, index, error, rdata, t0, t1, cycles, setup_edge))
          return;
      end else if (reset_during(t0, t1)) begin
        if (write && kind == 1)
          commit_either(index);
        return;
      end else if (began_in_reset(t0)) begin
        if (error === 1'b1) begin
          if (cycles > RESET_ACCESS_CYCLES)
            fail($sformatf("APB %s of %h in core reset took %0d access cycles before PSLVERR, at most %0d",
                           write ? "write" : "read", address, cycles, RESET_ACCESS_CYCLES));
          return;
        end
        if (core_state != CORE_RUN || reset_out > t1) begin
          fail($sformatf("APB access to core register %h in core reset without PSLVERR", address));
          return;
        end
        if (write && kind == 1 && !commit_applied[index]) begin
          commit_applied[index] = 1;
          commit_apply(index, reset_out);
        end
      end else if (error !== 1'b0) begin
        fail($sformatf("APB %s of %h with PSLVERR%s", write ? "write" : "read", address,
                       (reset_out != NEVER && t0 >= reset_out && t0 < reset_out + 400) ?
                       ", begun after vliw_cmd_ready rose" : ""));
        return;
      end
      if (write && kind == 1)
        return;
      if (write) begin
        if (kind == 2)
          ctrl_history.change({28'h0, wdata[3:0]}, {28'h0, wdata[3:0]}, 32'hffff_ffff, t0, t1 + 2);
        if (kind == 4) begin
          clear_error_bits(wdata[2:0], t0, t1);
          made = access_edge(t0, t1, request_now, apb_early);
          if (wdata[3] && made >= 0) begin
            clear_exit_lost(made, made);
            if (lost_event[made % HISTORY])
              exit_lost_races++;
          end else if (wdata[3]) begin
            clear_exit_lost(t0, t1 + 2);
          end
        end
        return;
      end
      case (kind)
        0, 1: begin
          logic [31:0] expected;
          logic [31:0] other;
          if (!descriptor_known[index])
            return;
          expected = kind ? descriptor[index][63:32] : descriptor[index][31:0];
          other = kind ? descriptor_alt[index][63:32] : descriptor_alt[index][31:0];
          if (rdata !== expected) begin
            if (descriptor_either[index] && rdata === other) begin
              descriptor[index] = descriptor_alt[index];
            end else begin
              fail($sformatf("DESC_%s %0d reads %h, expected %h", kind ? "HI" : "LO", index, rdata, expected));
            end
          end
          descriptor_either[index] = 0;
        end
        2: if (!ctrl_history.allows(rdata, t0, t1 + 2))
             fail($sformatf("CTRL reads %h, expected%s", rdata, ctrl_history.describe(t0, t1 + 2)));
        3: defer(3, t0, t1, rdata, t1 + 4);
        4: begin
          if (!error_history.allows(rdata, t0 - 2, t1 + 2))
            fail($sformatf("ERROR reads %h, expected%s", rdata, error_history.describe(t0 - 2, t1 + 2)));
          made = access_edge(t0, t1, request_now, apb_early);
          if (made >= 0)
            check_exit_lost_read(rdata[3], made, made);
          else
            check_exit_lost_read(rdata[3], t0 - 2, t1 + 2);
        end
        5: if (!tag_history[index].allows(rdata, t0 - 2, t1 + 2))
             fail($sformatf("TAG_%0d reads %h, expected%s", index, rdata, tag_history[index].describe(t0 - 2, t1 + 2)));
        6: if (!kernels_history.allows(rdata, t0 - 2, t1 + 2))
             fail($sformatf("KERNELS reads %0d, expected%s", rdata, kernels_history.describe(t0 - 2, t1 + 2)));
        7: defer(7, t0, t1, rdata, t1 + 8);
        8: if (!loads_history.allows(rdata, t0 - 2, t1 + 2))
             fail($sformatf("LOADS reads %0d, expected%s", rdata, loads_history.describe(t0 - 2, t1 + 2)));
        default: ;
      endcase
    endfunction

    // Core registers out of reset at every clk edge from first to last
    function bit core_regs_up_from(longint first, longint last);
      for (longint k = first; k <= last; k++)
        if (k >= 1 && k > now - HISTORY && !core_regs_up[k % HISTORY])
          return 0;
      return 1;
    endfunction

    // The core's acknowledge of a request raised at apb_clk edge raise_edge, as sampled at edge edge_index.
    // The core takes the request at the third clk edge after it rises and answers at the fourth (a
    // descriptor read one later), if its registers are out of reset from the edge before it takes it on.
    // That edge also ends the wait for a low request after a core reset, since the request rose after it.
    function bit core_ack_at(longint raise_edge, longint edge_index, bit desc_read);
      longint raised;
      longint sampled;
      raised = apb_now_at[raise_edge % HISTORY];
      sampled = apb_now_at[edge_index % HISTORY];
      return sampled >= raised + CORE_ACCESS_EDGES + desc_read && core_regs_up_from(raised + 2, sampled);
    endfunction

    // The APB side's state machine over one access, from its setup edge to the edge that set PREADY.
    // PEND counts the edges at which it sees the core in reset, from 0 at each entry. At an edge with the
    // core seen up it raises the request, unless the acknowledge of the request it withdrew is still seen,
    // which holds the count as it is. Returns the edge at which PEND ends the access with PSLVERR, or -1.
    function longint apb_walk(longint setup_edge, longint end_edge, bit desc_read, output bit withdrawn,
                              output longint raise, output bit waiting);
      longint withdraw;
      int     count;
      withdrawn = 0;
      withdraw = -1;
      raise = -1;
      count = 0;

      // the last access's acknowledge is seen up to two edges after it ended, unless a core reset cleared it
      waiting = apb_saw_down(setup_edge) ||
                (last_ack_edge >= setup_edge - 2 &&
                 core_regs_up_from(apb_now_at[last_ack_edge % HISTORY], apb_now_at[(setup_edge - 2) % HISTORY]));
      if (!waiting)
        raise = setup_edge;

      for (longint e = setup_edge + 1; e <= end_edge; e++) begin
        if (!waiting) begin
          if (apb_saw_down(e)) begin
            waiting = 1;
            withdrawn = 1;
            withdraw = e;
            count = 0;
          end
        end else if (!apb_saw_down(e)) begin
          if (!(withdraw >= 0 && e - 2 <= withdraw && core_ack_at(raise, e - 2, desc_read))) begin
            waiting = 0;
            raise = e;
          end
        end else if (count == PEND_DOWN_EDGES - 1) begin
          return e;
        end else begin
          count++;
        end
      end
      return -1;
    endfunction

    // A core register access against the core reset as the APB side sees it, by apb_walk. Returns 1 where
    // the access completed normally and its data is checked as usual.
    function bit core_access_ends(bit write, logic [11:0] address, int kind, int index, logic error,
                                  logic [31:0] rdata, longint t0, longint t1, int cycles, longint setup_edge);
      string  access;
      string  late;
      longint down;
      longint end_edge;
      longint error_edge;
      longint raise;
      bit     waiting;
      int     run;
      access = $sformatf("APB %s of %h", write ? "write" : "read", address);
      late = (reset_out != NEVER && t0 >= reset_out && t0 < reset_out + 400) ? ", begun after vliw_cmd_ready rose" : "";
      down = apb_down_edge(setup_edge, cycles, run);
      end_edge = setup_edge + cycles - 1;
      error_edge = apb_walk(setup_edge, end_edge, kind <= 1 && !write, last_withdrawn, raise, waiting);

      // figures for the bench
      last_setup_edge = setup_edge;
      last_down_edge = down;
      last_error_due = error_edge >= 0;
      last_error_run = 0;
      for (longint e = end_edge; e >= setup_edge && apb_saw_down(e); e--)
        last_error_run++;
      last_read_after_reset = 0;
      last_ack_edge = (error === 1'b0 && error_edge < 0 && !waiting) ? end_edge : -100;

      if (error === 1'b1 && error_edge == end_edge) begin
        if (write && kind == 1 && reset_during(t0, t1))
          commit_either(index);
        return 0;
      end
      if (error !== 1'b0) begin
        if (down < 0)
          fail($sformatf("%s with PSLVERR%s", access, late));
        else if (error_edge >= 0)
          fail($sformatf("%s ended with PSLVERR %0d apb_clk edge(s) after the APB side saw the core in reset, expected %0d%s",
                         access, end_edge + 1 - down, error_edge + 1 - down, late));
        else
          fail($sformatf("%s ended with PSLVERR %0d apb_clk edge(s) after the APB side saw the core in reset, before it had waited for %0d edges with the core seen in reset%s",
                         access, end_edge + 1 - down, PEND_DOWN_EDGES, late));
        return 0;
      end
      if (error_edge >= 0) begin
        fail($sformatf("%s without PSLVERR, though it waited for %0d apb_clk edges with the core seen in reset, %0d edge(s) before it completed",
                       access, PEND_DOWN_EDGES, end_edge - error_edge));
        return 0;
      end
      if (waiting) begin
        if (apb_saw_down(end_edge))
          fail($sformatf("%s completed at an apb_clk edge at which the APB side saw the core in reset", access));
        else
          fail($sformatf("%s completed %0d apb_clk edge(s) after the APB side saw the core in reset, before its request could be made again",
                         access, end_edge + 1 - down));
        return 0;
      end
      if (last_withdrawn && end_edge + 1 < raise + REQUEST_READY_EDGES) begin
        fail($sformatf("%s completed %0d apb_clk edge(s) after the APB side saw the core in reset, before its request could be made again (%0d at the earliest)",
                       access, end_edge + 1 - down, raise + REQUEST_READY_EDGES - down));
        return 0;
      end

      // A read answered just before the APB side saw a reset returns what the core read before the reset,
      // which keeps the read data. The registers' histories start again at the reset, so the bench checks
      // the value.
      if (down < 0 && reset_during(t0, t1)) begin
        last_read_after_reset = !write && reset_fall + CORE_RESET_EDGES <= apb_now_at[end_edge % HISTORY];
        if (write && kind == 1)
          commit_either(index);
        return 0;
      end
      if (down >= 0 || began_in_reset(t0)) begin
        if (core_state != CORE_RUN || reset_out > t1) begin
          fail($sformatf("APB access to core register %h in core reset without PSLVERR", address));
          return 0;
        end
        if (write && kind == 1 && !commit_applied[index]) begin
          commit_applied[index] = 1;
          commit_apply(index, reset_out);
        end
      end
      return 1;
    endfunction

    function void defer(int kind, longint t0, longint t1, logic [31:0] observed, longint due);
      helm_deferred_t d;
      d.kind = kind;
      d.t0 = t0;
      d.t1 = t1;
      d.observed = observed;
      d.due = due;
      deferred.push_back(d);
    endfunction

    function void run_deferred();
      helm_deferred_t d;
      while (deferred.size() > 0 && deferred[0].due <= now) begin
        d = deferred.pop_front();
        if (d.kind == 7) begin
          logic [31:0] lo;
          logic [31:0] hi;
          lo = displayed_ring[(d.t0 + 2) % HISTORY];
          hi = displayed_ring[(d.t1 + 6) % HISTORY];
          if (d.observed < lo || d.observed > hi)
            fail($sformatf("CONTEXTS reads %0d, expected %0d to %0d", d.observed, lo, hi));
        end else begin
          for (int b = 0; b < 3; b++) begin
            bit ok;
            ok = 0;
            for (longint c = d.t0 - 2; c <= d.t1 + 2; c++) begin
              if (d.observed[b] === 1'b1 && status_may1[c % HISTORY][b])
                ok = 1;
              if (d.observed[b] === 1'b0 && status_may0[c % HISTORY][b])
                ok = 1;
            end
            if (!ok)
              fail($sformatf("STATUS[%0d] reads %b", b, d.observed[b]));
          end
          if (d.observed[31:3] !== 29'h0)
            fail($sformatf("STATUS reads %h, bits 31:3 must be 0", d.observed));
        end
      end
    endfunction

  endclass

endpackage
