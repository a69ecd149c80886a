// Stimulus and directed tests of the helm_cfg testbench
`timescale 1ns/1ps
package helm_bench_pkg;
  import helm_model_pkg::*;

  localparam real DRIVE = 0.1;
  localparam int WAIT_LIMIT = 60000;

  // Core resets of test reset_ready begin at points 0.5 ns apart across the apb_clk period, a step that
  // keeps every edge of rst_n off the clk edges at the bench's period
  localparam int RESET_PHASES = 20;
  localparam real RESET_PHASE_STEP = 0.5;
  localparam int EDGE_RESETS[7] = '{1, 2, 3, 4, 6, 8, 40};
  localparam int FLIGHT_RESETS[3] = '{16, 33, 64};
  localparam int MEDIUM_RESETS[6] = '{10, 12, 14, 17, 20, 24};

  // Sweep of test status_handover: delays of 0 to HANDOVER_SPAN-1 cycles, repeated until every offset
  // around the handover has HANDOVER_HITS reads, in at most HANDOVER_TRIALS trials per case
  localparam int HANDOVER_SPAN = 64;
  localparam int HANDOVER_HITS = 2;
  localparam int HANDOVER_TRIALS = 640;

  // Test commit_end: the kernel whose descriptor is committed, the delay of the trial that finds the offset,
  // the offsets aimed at, the offsets that must each be reached and the trials that may aim at one
  localparam int COMMIT_KERNEL = 150;
  localparam int COMMIT_DELAY = 20;
  localparam int COMMIT_SPAN = 3;
  localparam int COMMIT_NEEDED = 2;
  localparam int COMMIT_ATTEMPTS = 6;

  // Test abandon_fault: the start's kernel, followed by the two prefetched ones and the fillers, and the
  // offsets of the failing beat from the abandon
  localparam int ABANDON_KERNEL = 165;
  localparam int ABANDON_SPAN = 3;

  // Core resets of test reset_read fall at 0.25 ns steps over the four access cycles of a CTRL read
  localparam int READ_RESET_STEPS = 160;
  localparam real READ_RESET_STEP = 0.25;

  class helm_bench;
    virtual helm_bench_if vif;
    helm_model  model;
    helm_random rng;
    int         seed;
    int         banks;
    string      test_name;
    bit         finished;

    // Array model plan, read by the driver in the testbench every cycle
    int         exit_index;
    int         exit_wraps;
    bit         exit_hold;
    bit         exit_noise;
    logic [3:0] status_value;
    int         status_index;
    int         status_wraps;
    bit         status_hold;
    bit         status_noise;

    // Array that answers the contexts it executes: an exit from the iteration in the kernel's exit stage
    // at one context index, and a status from the kernel's last context
    int         array_exit_index;
    int         array_exit_iteration;
    logic [3:0] array_last_status;

    // Exit and status for one edge each
    longint     exit_edge;
    longint     status_edge;
    logic [3:0] edge_status;

    // Share of random starts whose status comes back with the exit
    helm_random lost_rng;
    int         exit_lost_pct;

    // Edge after which ERROR[3] was last known to be 0, and model.now at the apb_clk edge that ended the
    // last setup cycle
    longint     lost_low_edge;
    longint     setup_end_now;

    // Counts and figures of test reset_ready
    string       current_case;
    int          ready_cases;
    int          ready_failed;
    int          ready_withdrawn;
    int          ready_rise_low;
    int          ready_rise_high;
    int          edge_cases[8];
    int          edge_done_low[8];
    int          edge_done_high[8];
    int          edge_withdrawn[8];
    int          edge_waited[8];
    int          flight_errors;
    int          flight_early_reads;
    int          flight_late_reads;
    int          medium_errors;
    int          medium_short_errors;

    // Counts of test reset_read
    int          read_cases;
    int          read_failed;
    int          read_answered;
    int          read_answered_late;
    int          read_made_again;

    int          starts_issued;
    int          apb_out_edges;
    int          apb_cycles;
    int          kernel_version[256];
    logic [63:0] kernel_descriptor[256];

    // DESC_HI writes whose commit edge the model is given, and the last such edge
    bit          timed_commit;
    longint      commit_edge;

    // STATUS reads of test status_handover
    bit          status_reading;
    longint      status_edges[$];
    logic [31:0] status_reads[$];

    function new(virtual helm_bench_if bus, helm_model reference, int seed_value, int bank_count, string name);
      vif = bus;
      model = reference;
      seed = seed_value;
      banks = bank_count;
      test_name = name;
      finished = 0;
      rng = new(64'(seed_value) * 64'd7919 + 64'd17);
      exit_index = -1;
      exit_wraps = 0;
      exit_hold = 0;
      exit_noise = 0;
      status_value = 0;
      status_index = -1;
      status_wraps = 0;
      status_hold = 0;
      status_noise = 0;
      array_exit_index = -1;
      array_exit_iteration = 0;
      array_last_status = 0;
      exit_edge = -1;
      status_edge = -1;
      edge_status = 0;
      lost_rng = new(64'(seed_value) * 64'd6007 + 64'd29);
      if (!$value$plusargs("exit_lost_pct=%d", exit_lost_pct))
        exit_lost_pct = 25;
      lost_low_edge = 0;
      setup_end_now = -1;
      timed_commit = 0;
      commit_edge = -1;
      starts_issued = 0;
      current_case = "";
      foreach (kernel_version[k])
        kernel_version[k] = 0;
    endfunction

    // Basic steps

    task tick(int n = 1);
      repeat (n) @(posedge vif.clk);
      #(DRIVE);
    endtask

    task scenario(bit condition, string message);
      if (!condition)
        model.fail({"scenario: ", message});
    endtask

    // A wait that runs out means the design hangs: nothing after it can be judged
    task hang(string message);
      model.fail({"hang: ", message, current_case});
      finish_run();
    endtask

    task command(int op, int kernel);
      longint limit;
      logic [31:0] r;
      limit = model.now + WAIT_LIMIT;
      vif.vliw_cmd_valid = 1;
      vif.vliw_cmd_op = 1'(op);
      vif.vliw_cmd_kernel = 8'(kernel);
      do begin
        @(posedge vif.clk);
        if (model.now > limit) begin
          hang($sformatf("command for kernel %0d never accepted", kernel));
          break;
        end
      end while (vif.vliw_cmd_ready !== 1'b1);
      #(DRIVE);
      r = rng.word();
      vif.vliw_cmd_valid = 0;
      vif.vliw_cmd_op = r[0];
      vif.vliw_cmd_kernel = r[15:8];
    endtask

    task start(int kernel);
      command(OP_START, kernel);
      starts_issued++;
    endtask

    // A prefetch chooses its bank a few cycles after it is taken, out of the bench's sight, so the next
    // command waits until the choice is made
    task prefetch(int kernel);
      command(OP_PREFETCH, kernel);
      tick(12);
    endtask

    // Every start issued so far has had its done pulse
    task wait_done(int cycles = WAIT_LIMIT);
      longint limit;
      limit = model.now + cycles;
      while (model.done_seen < starts_issued && model.now < limit && !finished)
        tick();
      if (model.done_seen < starts_issued)
        hang("done pulse never came");
    endtask

    task wait_next_done();
      int target;
      longint limit;
      target = model.done_seen + 1;
      limit = model.now + WAIT_LIMIT;
      while (model.done_seen < target && model.now < limit && !finished)
        tick();
      if (model.done_seen < target)
        hang("done pulse never came");
    endtask

    task wait_running(int kernel);
      longint limit;
      limit = model.now + WAIT_LIMIT;
      while (!(model.run_live && model.run.kernel == kernel) && model.now < limit && !finished)
        tick();
      if (!(model.run_live && model.run.kernel == kernel))
        hang($sformatf("kernel %0d never started", kernel));
    endtask

    task wait_quiet();
      longint limit;
      limit = model.now + WAIT_LIMIT;
      while (!(model.quiet() && vif.vliw_cmd_ready === 1'b1) && model.now < limit && !finished)
        tick();
      if (!model.quiet())
        hang($sformatf("block never went quiet (kernel %0d live %b wraps %0d, exit plan %0d/%0d, start state %0d, job of kernel %0d)",
                                        model.run.kernel, model.run_live, model.run.wraps, exit_index, exit_wraps,
                                        model.start_state, model.active_kernel()));
      tick(2);
    endtask

    task wait_first_context();
      int target;
      longint limit;
      target = model.runs_started + 1;
      limit = model.now + WAIT_LIMIT;
      while (model.runs_started < target && model.now < limit && !finished)
        tick();
      if (model.runs_started < target)
        hang("kernel never started");
    endtask

    task clear_array();
      exit_index = -1;
      exit_wraps = 0;
      exit_hold = 0;
      status_index = -1;
      status_wraps = 0;
      status_hold = 0;
      status_value = 0;
      array_exit_index = -1;
      array_last_status = 0;
      exit_edge = -1;
      status_edge = -1;
    endtask

    task plan_exit(int index, int wraps);
      exit_index = index;
      exit_wraps = wraps;
    endtask

    // APB master

    // A chained access starts its setup phase in the cycle after the previous one completed, which held
    // apb_psel high
    task apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                    output logic error, input bit chained = 0, input bit hold = 0);
      longint t0;
      int     cycles;
      bit     aborted;
      int     kind;
      int     index;
      bit     early;
      longint request_now;
      longint setup_edge;
      longint apb_edges[$];
      logic [31:0] r;
      if (!chained) begin
        @(posedge vif.apb_clk);
        #(DRIVE);
      end
      early = apb_out_edges < APB_RESET_OUT;
      vif.apb_psel = 1;
      vif.apb_penable = 0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = wdata;
      t0 = model.now + 1;
      kind = model.decode(address, index);
      if (write && kind == 1 && !timed_commit)
        model.commit_begin(index, wdata, t0);
      @(posedge vif.apb_clk);
      apb_edges.push_back(model.now);
      setup_end_now = model.now;

      // A timed commit lands at the fourth core edge after the request rises. Tests time it only where no
      // descriptor read of the loader can take the table port in that cycle.
      if (write && kind == 1 && timed_commit) begin
        commit_edge = setup_end_now + CORE_ACCESS_EDGES;
        model.commit_at(index, wdata, commit_edge);
      end
      #(DRIVE);
      setup_edge = model.apb_edge_count;
      vif.apb_penable = 1;
      cycles = 0;
      aborted = 0;
      forever begin
        @(posedge vif.apb_clk);
        apb_edges.push_back(model.now);
        cycles++;
        if (vif.apb_rst_n !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (vif.apb_pready === 1'b1)
          break;
        if (cycles >= 40) begin
          hang($sformatf("APB access to %h never completes", address));
          aborted = 1;
          break;
        end
      end
      rdata = vif.apb_prdata;
      error = vif.apb_pslverr;
      apb_cycles = cycles;
      #(DRIVE);
      r = rng.word();
      vif.apb_psel = hold;
      vif.apb_penable = 0;
      vif.apb_pwrite = r[0];
      vif.apb_paddr = r[27:16];
      vif.apb_pwdata = rng.word();

      // The request rose four apb_clk edges before the one at which apb_pready is seen high
      request_now = (!aborted && cycles >= 4) ? apb_edges[cycles - 4] : -1;
      model.apb_complete(write, address, wdata, rdata, error, t0, model.now + 1, cycles, aborted, early, request_now,
                         setup_edge);
      if (kind == 4 && !aborted && error === 1'b0)
        watch_exit_lost(write, wdata, rdata, t0, model.now + 1, request_now, early);
    endtask

    // ERROR[3] never rises without an exit lost to an abort since it was last known to be 0
    task watch_exit_lost(bit write, logic [31:0] wdata, logic [31:0] rdata, longint t0, longint t1,
                         longint request_now, bit early);
      longint made;
      longint seen;
      made = model.access_edge(t0, t1, request_now, early);
      lost_low_edge = later(lost_low_edge, model.reset_fall);
      if (write) begin
        if (wdata[3])
          lost_low_edge = later(lost_low_edge, (made >= 0) ? made - 1 : t0 - 1);
      end else if (rdata[3] === 1'b1) begin
        seen = (made >= 0) ? made - 1 : t1 + 1;
        assert (model.exit_lost_between(lost_low_edge + 1, seen))
          else $error("ERROR[3] rose between edges %0d and %0d with no exit lost to an abort", lost_low_edge, seen);
      end else begin
        lost_low_edge = later(lost_low_edge, (made >= 0) ? made - 1 : t0 - 3);
      end
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] rdata;
      logic error;
      apb_access(1, address, data, rdata, error);
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data);
      logic error;
      apb_access(0, address, 0, data, error);
    endtask

    task apb_peek(logic [11:0] address);
      logic [31:0] data;
      apb_read(address, data);
    endtask

    task read_all_registers();
      logic [31:0] data;
      apb_read(12'h800, data);
      apb_read(12'h804, data);
      apb_read(12'h808, data);
      for (int b = 0; b < banks; b++)
        apb_read(12'(12'h810 + 4 * b), data);
      apb_read(12'h820, data);
      apb_read(12'h824, data);
      apb_read(12'h828, data);
      apb_read(12'h830, data);
    endtask

    task wait_tag(int bank, int state, int kernel = -1);
      logic [31:0] data;
      longint limit;
      limit = model.now + WAIT_LIMIT;
      do begin
        apb_read(12'(12'h810 + 4 * bank), data);
      end while (!(data[10:8] == 3'(state) && (kernel < 0 || data[7:0] == 8'(kernel))) && model.now < limit && !finished);
      if (data[10:8] != 3'(state))
        hang($sformatf("TAG_%0d never reached state %0d", bank, state));
    endtask

    task expect_tag(int bank, int state, int kernel);
      logic [31:0] data;
      apb_read(12'(12'h810 + 4 * bank), data);
      scenario(data[10:8] == 3'(state) && data[7:0] == 8'(kernel),
               $sformatf("TAG_%0d is %h, scenario expects kernel %0d state %0d", bank, data, kernel, state));
    endtask

    // Kernels

    function logic [30:0] kernel_base(int kernel, int version);
      logic [31:0] salt;
      salt = mix32(32'(seed) ^ 32'(version * 977 + kernel * 131 + 7));
      return {salt[16:0], 8'(kernel), 6'b0};
    endfunction

    task write_descriptor(int kernel, logic [63:0] d);
      apb_write(12'(8 * kernel), d[31:0]);
      apb_write(12'(8 * kernel + 4), d[63:32]);
      kernel_descriptor[kernel] = d;
    endtask

    task define_kernel(int kernel, int ii, int stages, int exit_stage, bit valid = 1);
      logic [31:0] r;
      kernel_version[kernel]++;
      r = rng.word();
      write_descriptor(kernel, make_descriptor(kernel_base(kernel, kernel_version[kernel]), ii, stages, exit_stage,
                                               valid, r[17:0]));
    endtask

    function logic [39:0] burst_address(int kernel, int burst);
      logic [30:0] context_address;
      context_address = kernel_descriptor[kernel][30:0] + 31'(burst / 2);
      return {context_address, 1'(burst % 2), 8'h00};
    endfunction

    function int kernel_ii(int kernel);
      return int'(kernel_descriptor[kernel][37:32]) + 1;
    endfunction

    task arm_error(int kernel, int burst, int beat, int kind);
      vif.error_address = burst_address(kernel, burst);
      vif.error_beat = 4'(beat);
      vif.error_kind = 3'(kind);
      vif.error_enable = 0;
      tick();
      vif.error_enable = 1;
    endtask

    // Resets

    // Both resets span several edges of their own clocks
    task power_up();
      vif.rst_n = 0;
      vif.apb_rst_n = 0;
      tick(40);
      vif.apb_rst_n = 1;
      tick(3);
      vif.rst_n = 1;
      while (!model.core_out())
        tick();
      tick(2);
    endtask

    // Tests

    // Starts that hit and miss, II 1, 2, 5, 17 and 64, one to sixteen stages
    task test_normal();
      logic [31:0] data;
      exit_noise = 1;
      status_noise = 1;
      define_kernel(10, 1, 1, 0);
      define_kernel(11, 2, 16, 5);
      define_kernel(12, 64, 16, 15);
      define_kernel(13, 64, 1, 0);
      define_kernel(14, 5, 3, 7);
      define_kernel(15, 3, 4, 1, 0);
      define_kernel(16, 17, 4, 3);

      plan_exit(0, 6);
      start(10);
      wait_done();
      start(10);
      wait_done();
      scenario(model.last_start_latency == 6, "start of a loaded kernel");

      plan_exit(1, 20);
      start(11);
      wait_done();

      // exit on a wrap with all sixteen stages busy
      plan_exit(63, 17);
      start(12);
      wait_done();
      scenario(model.last_exit_index == 63, "exit on the wrap of II 64");

      plan_exit(30, 2);
      start(13);
      wait_done();

      // invalid descriptor, as a start and as a prefetch, each setting ERROR[2]
      start(15);
      wait_done();
      scenario(model.last_done_status == DONE_INVALID, "start of an invalid descriptor");
      apb_read(12'h808, data);
      scenario(data[2], "ERROR[2] after a start of an invalid descriptor");
      apb_write(12'h808, 32'h4);
      prefetch(15);
      tick(40);
      apb_read(12'h808, data);
      scenario(data[2], "ERROR[2] after a prefetch of an invalid descriptor");

      // a start of an invalid descriptor queued behind a running kernel
      plan_exit(1, 3);
      start(11);
      start(15);
      wait_done();
      scenario(model.last_done_status == DONE_INVALID, "invalid start behind a kernel");

      // exit stage above the stage count is clamped, in the loop and in TAG
      plan_exit(2, 4);
      start(14);
      wait_done();
      for (int b = 0; b < banks; b++)
        apb_peek(12'(12'h810 + 4 * b));

      plan_exit(16, 6);
      start(16);
      wait_done();
      start(16);
      wait_done();
      scenario(model.last_start_latency == 6, "start of a loaded II 17 kernel");

      // a start waits behind a running kernel, then one of the same kernel
      plan_exit(40, 3);
      start(12);
      start(13);
      wait_done();
      start(13);
      start(13);
      wait_done();
      plan_exit(3, 1);
      start(13);
      wait_done();
      scenario(model.last_start_latency == 6, "start right after a done pulse");

      // Bases whose contexts cross a 64 KB, a 16 MB and a 4 GB boundary, so every byte of the burst
      // address carries once, and a kernel at the top of the address space
      write_descriptor(17, make_descriptor(31'h0012_3478, 16, 2, 1, 1, 18'h0));
      write_descriptor(18, make_descriptor(31'h0056_7ff4, 20, 3, 1, 1, 18'h2_0000));
      write_descriptor(19, make_descriptor(31'h017f_fff8, 24, 1, 0, 1, 18'h1_5555));
      write_descriptor(9, make_descriptor(31'h7fff_ffc0, 64, 2, 1, 1, 18'h0_aaaa));
      for (int k = 17; k < 20; k++) begin
        plan_exit(k, 1);
        start(k);
        wait_done();
      end
      plan_exit(63, 1);
      start(9);
      wait_done();

      // registers, then clear the invalid-descriptor flag
      read_all_registers();
      apb_write(12'h808, 32'h4);
      apb_peek(12'h808);
      exit_noise = 0;
      status_noise = 0;
    endtask

    // Exit accepted at every context index for II 1, 2 and 64
    task test_exits();
      exit_noise = 1;
      status_noise = 1;
      define_kernel(60, 1, 16, 7);
      define_kernel(61, 2, 4, 2);
      define_kernel(62, 2, 3, 0);
      define_kernel(63, 64, 3, 1);
      define_kernel(64, 64, 16, 9);

      // II 1: every issue is a wrap; from a half-full mask to a full one
      for (int w = 5; w <= 19; w++) begin
        plan_exit(0, w);
        start(60);
        wait_done();
        scenario(model.last_exit_index == 0 && model.last_exit_wraps == w,
               $sformatf("II 1 exit after %0d wraps, seen after %0d", w, model.last_exit_wraps));
      end
      exit_hold = 1;
      start(60);
      wait_done();
      exit_hold = 0;

      // II 2: both indices, the example of mask 1111 at index 1 among them
      for (int w = 2; w <= 6; w++)
        for (int index = 0; index < 2; index++) begin
          plan_exit(index, w);
          start(61);
          wait_done();
          scenario(model.last_exit_index == index && model.last_exit_wraps >= w, "II 2 exit");
        end
      for (int w = 2; w <= 4; w++)
        for (int index = 0; index < 2; index++) begin
          plan_exit(index, w);
          start(62);
          wait_done();
          scenario(model.last_exit_index == index, "II 2 exit with exit stage 0");
        end

      // II 64: every index of one kernel, a spread of another with sixteen stages
      for (int index = 0; index < 64; index++) begin
        plan_exit(index, (index < 5) ? 1 + index % 2 : index % 3);
        start(63);
        wait_done();
        scenario(model.last_exit_index == index, $sformatf("II 64 exit at index %0d", index));
      end
      for (int index = 0; index < 64; index += 9) begin
        plan_exit(index, 1 + index % 4);
        start(64);
        wait_done();
        scenario(model.last_exit_index == index, $sformatf("II 64 sixteen-stage exit at index %0d", index));
      end
      plan_exit(63, 16);
      start(64);
      wait_done();
      exit_hold = 1;
      start(63);
      start(64);
      wait_done();
      clear_array();
      wait_quiet();
      review_cases();
    endtask

    // Aborts by array_status, alone, with an exit, and held across kernel switches
    task test_abort();
      logic [31:0] data;
      status_noise = 1;
      exit_noise = 1;
      define_kernel(70, 4, 3, 1);
      define_kernel(71, 64, 2, 0);
      define_kernel(72, 1, 2, 1);

      status_value = 4'h3;
      status_index = 2;
      status_wraps = 0;
      start(70);
      wait_done();
      scenario(model.last_done_status == DONE_ABORT, "abort in the prolog");
      status_value = 4'h8;
      status_index = 1;
      status_wraps = 5;
      start(70);
      wait_done();
      scenario(model.last_done_status == DONE_ABORT, "abort in steady state");

      // abort in the epilog, after the exit
      plan_exit(1, 4);
      status_value = 4'h6;
      status_index = 3;
      status_wraps = 4;
      start(70);
      wait_done();
      scenario(model.last_done_status == DONE_ABORT && model.last_exit_index == 1, "abort after an exit");

      // status and exit at the same edge: the status wins
      plan_exit(2, 3);
      status_value = 4'h5;
      status_index = 2;
      status_wraps = 3;
      start(70);
      wait_done();
      scenario(model.last_done_status == DONE_ABORT, "status against exit");
      clear_array();

      // status late in a long kernel
      status_value = 4'hf;
      status_index = 50;
      status_wraps = 2;
      start(71);
      wait_done();
      clear_array();

      // status held high across kernel switches
      status_value = 4'hc;
      status_hold = 1;
      start(70);
      wait_done();
      start(71);
      start(72);
      wait_done();
      scenario(model.last_done_status == DONE_ABORT, "held status aborts the next kernel");
      apb_peek(12'h808);
      status_hold = 0;

      // exit held high across kernel switches
      exit_hold = 1;
      start(71);
      start(70);
      start(72);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT, "held exit ends the next kernel");

      // both held: every kernel aborts at its first context
      status_value = 4'h9;
      status_hold = 1;
      start(72);
      start(70);
      wait_done();
      clear_array();

      // abort flag clears, its status field stays
      apb_read(12'h808, data);
      scenario(data[1] && data[19:16] == 4'h9, "ERROR records the abort");
      apb_write(12'h808, 32'h2);
      apb_read(12'h808, data);
      scenario(!data[1], "ERROR abort flag clears");
      plan_exit(1, 2);
      start(72);
      wait_done();
      apb_peek(12'h808);
      status_noise = 0;
      exit_noise = 0;
    endtask

    // Prefetches behind and between kernels, with and without a free bank
    task test_prefetch();
      int fillers[$];
      int count;
      exit_noise = 1;
      define_kernel(20, 64, 2, 1);
      define_kernel(21, 8, 2, 0);
      define_kernel(22, 64, 2, 1);
      define_kernel(23, 4, 1, 0);
      define_kernel(24, 12, 3, 1);
      define_kernel(26, 3, 1, 0);
      define_kernel(27, 64, 3, 2);
      for (int b = 1; b < banks - 1; b++) begin
        fillers.push_back(27 + b);
        define_kernel(27 + b, 5, 2, 1);
      end

      // a prefetch leaves its bank pending, a second one changes nothing
      prefetch(21);
      wait_tag(0, TAG_PENDING, 21);
      prefetch(21);
      tick(60);
      scenario(model.loads_completed == 1, "prefetch of a pending kernel loaded again");

      // a start takes the pending bank with the fixed latency
      plan_exit(7, 2);
      start(21);
      wait_done();
      scenario(model.last_start_latency == 6, "start of a pending kernel");

      // a prefetch of a loaded kernel makes it pending
      prefetch(21);
      tick(20);
      expect_tag(0, TAG_PENDING, 21);

      // every bank pending but the last, which runs: a prefetch has no bank and fills only the FIFO
      clear_array();
      foreach (fillers[i]) begin
        prefetch(fillers[i]);
        wait_tag(i + 1, TAG_PENDING, fillers[i]);
      end
      start(20);
      wait_first_context();
      expect_tag(banks - 1, TAG_RUNNING, 20);
      prefetch(22);
      tick(1400);
      scenario(model.job_bank(22) == -1 && model.job_bursts(22) == 32, "bankless prefetch fills the FIFO and stops");

      // a prefetch that needs a load behind it is accepted and dropped, one of a resident kernel is taken
      count = model.prefetches_dropped;
      command(OP_PREFETCH, 23);
      tick(4);
      scenario(vif.vliw_cmd_ready === 1'b1 && model.prefetches_dropped == count + 1,
               "prefetch behind a bankless one is dropped at once");
      if (banks > 1) begin
        command(OP_PREFETCH, 21);
        tick(4);
        scenario(vif.vliw_cmd_ready === 1'b1, "prefetch of a pending kernel behind a bankless one");
      end
      tick(300);
      scenario(model.job_bank(23) == -2 && model.job_bank(22) == -1, "dropped prefetch never loads");

      // the kernel ends and its bank goes to the bankless prefetch
      plan_exit(0, 0);
      wait_done();
      clear_array();
      wait_tag(banks - 1, TAG_PENDING, 22);

      // Every bank pending and nothing running, with a bankless prefetch in the loader. A third prefetch
      // is dropped, so the command register is free for the start that frees a bank.
      prefetch(24);
      tick(900);
      scenario(model.job_bank(24) == -1 && model.job_bursts(24) == 24, "bankless prefetch with all its data in the FIFO");
      count = model.prefetches_dropped;
      command(OP_PREFETCH, 27);
      tick(4);
      scenario(vif.vliw_cmd_ready === 1'b1 && model.prefetches_dropped == count + 1,
               "prefetch behind a waiting bankless one is dropped");
      plan_exit(4, 1);
      start(22);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT && model.last_done_kernel == 22, "start behind the dropped prefetch runs");
      wait_tag(banks - 1, TAG_PENDING, 24);
      scenario(model.job_bank(27) == -2, "dropped prefetch was never loaded");

      // a start that misses abandons a bankless prefetch of another kernel with bursts still outstanding,
      // and its own load waits for the drain
      count = model.loads_abandoned;
      command(OP_PREFETCH, 27);
      while (model.job_bursts(27) < 6 && !finished)
        tick();
      scenario(model.job_bank(27) == -1, "bankless prefetch before the start that abandons it");
      plan_exit(1, 3);
      start(23);
      wait_done();
      expect_tag(0, TAG_LOADED, 23);
      scenario(model.loads_abandoned == count + 1 && model.resident_bank(27) == -1, "bankless prefetch abandoned");

      // a start of the bankless prefetch's own kernel gives it the lowest pending bank
      prefetch(21);
      wait_tag(0, TAG_PENDING, 21);
      prefetch(26);
      tick(100);
      scenario(model.job_bank(26) == -1, "bankless prefetch before a start of its kernel");
      plan_exit(2, 2);
      start(26);
      wait_done();
      expect_tag(0, TAG_LOADED, 26);

      // a start queued behind a running kernel, then one that waits for a banked prefetch to finish
      plan_exit(9, 1);
      start(20);
      start(22);
      wait_done();
      prefetch(21);
      plan_exit(3, 1);
      start(24);
      wait_done();

      // A start of a kernel that is loading is taken at once and runs when the load ends, while the
      // next command waits behind it
      wait_quiet();
      command(OP_PREFETCH, 27);
      while (model.job_bursts(27) < 8 && !finished)
        tick();
      plan_exit(10, 1);
      start(27);
      tick(4);
      scenario(vif.vliw_cmd_ready === 1'b1 && model.job_bank(27) >= 0 && model.run_live == 0,
               "start of a loading kernel taken while it loads");
      start(23);
      wait_done();
      scenario(model.last_done_kernel == 23, "start queued behind a kernel that waited for its load");

      // a start right behind the prefetch of its kernel, before the loader has chosen a bank
      wait_quiet();
      command(OP_PREFETCH, 20);
      plan_exit(5, 2);
      start(20);
      wait_done();
      read_all_registers();
      exit_noise = 0;
    endtask

    // The prefetch of a loaded kernel swept edge by edge across the bank choice of a start that misses.
    // Bank 0 holds the loaded kernel and every other bank a pending one. The command register holds one
    // command, so the two acceptances are at least two edges apart.
    task test_pend_choice();
      int taken_before;
      int taken_after;
      define_kernel(140, 2, 1, 0);
      define_kernel(141, 16, 1, 0);
      for (int b = 1; b < banks; b++)
        define_kernel(141 + b, 2, 1, 0);
      taken_before = 0;
      taken_after = 0;
      for (int spacing = -5; spacing <= 12 && !finished; spacing++) begin
        bit hit;
        if (spacing > -2 && spacing < 2)
          continue;
        pend_choice_case(spacing, hit);
        if (hit)
          taken_before++;
        else
          taken_after++;
      end
      $display("pend_choice: prefetch taken before the choice at %0d spacings, after it at %0d", taken_before,
               taken_after);
      scenario(taken_before > 0 && taken_after > 0, "prefetch sweep does not reach across the bank choice");
    endtask

    // Every bank empties on a commit of the kernel it holds
    task empty_banks();
      logic [31:0] data;
      for (int b = 0; b < banks; b++) begin
        apb_read(12'(12'h810 + 4 * b), data);
        if (data[10:8] != 3'(TAG_EMPTY))
          write_descriptor(int'(data[7:0]), kernel_descriptor[data[7:0]]);
      end
      tick(200);
    endtask

    // spacing is the prefetch's acceptance edge less the start's
    task pend_choice_case(int spacing, output bit hit);
      logic [31:0] data;
      longint first;
      longint limit;
      int found;
      string where;
      where = $sformatf(" (prefetch %0d edges after the start)", spacing);
      clear_array();
      wait_quiet();
      empty_banks();

      // kernel 140 loaded in bank 0, 142 and 143 pending in the banks above
      plan_exit(0, 0);
      start(140);
      wait_done();
      for (int b = 1; b < banks; b++) begin
        prefetch(141 + b);
        wait_tag(b, TAG_PENDING, 141 + b);
      end
      expect_tag(0, TAG_LOADED, 140);

      // start of 141, which misses, and the prefetch of 140
      plan_exit(3, 2);
      if (spacing < 0) begin
        command(OP_PREFETCH, 140);
        first = model.last_accept_edge;
        while (model.now + 1 < first - spacing - 1)
          tick();
        start(141);
        scenario(model.last_accept_edge == first - spacing, {"start not accepted on time", where});
        hit = 1;
      end else begin
        start(141);
        first = model.last_accept_edge;
        while (model.now + 1 < first + spacing - 1)
          tick();
        command(OP_PREFETCH, 140);
        scenario(model.last_accept_edge == first + spacing, {"prefetch not accepted on time", where});
        // A prefetch that finds 140 resident is taken at once, one that misses waits behind the start
        tick();
        hit = vif.vliw_cmd_ready === 1'b1;
      end

      // the bank that 141 loads into
      found = -1;
      limit = model.now + 2000;
      while (found < 0 && model.now < limit && !finished)
        for (int b = 0; b < banks && found < 0; b++) begin
          apb_read(12'(12'h810 + 4 * b), data);
          if (data[7:0] == 8'd141 && !data[11] && (data[10:8] == 3'(TAG_LOADING) || data[10:8] == 3'(TAG_RUNNING)))
            found = b;
        end
      scenario(found == 0, $sformatf("kernel 141 loaded into bank %0d, expected bank 0%s", found, where));
      wait_done();
      wait_quiet();

      // 141 stays in bank 0 where the prefetch came first, else the prefetch loads 140 into it once 141 ends
      apb_read(12'h810, data);
      if (hit)
        scenario(data[10:8] == 3'(TAG_LOADED) && data[7:0] == 8'd141,
                 $sformatf("TAG_0 is %h, expected kernel 141 loaded%s", data, where));
      else
        scenario(data[10:8] == 3'(TAG_PENDING) && data[7:0] == 8'd140,
                 $sformatf("TAG_0 is %h, expected kernel 140 pending%s", data, where));
      for (int b = 1; b < banks; b++) begin
        apb_read(12'(12'h810 + 4 * b), data);
        scenario(data[10:8] == 3'(TAG_PENDING) && data[7:0] == 8'(141 + b),
                 $sformatf("TAG_%0d is %h, expected kernel %0d pending%s", b, data, 141 + b, where));
      end
    endtask

    // AXI errors on the first, a middle and the last burst, for starts and prefetches
    task test_axi_error();
      logic [31:0] data;
      int bank;
      int bursts;
      int kind;
      int held;
      int fill_kernels[$];
      exit_noise = 1;
      fill_kernels = '{30, 32, 33};
      define_kernel(30, 8, 2, 1);
      define_kernel(31, 64, 2, 1);
      define_kernel(32, 3, 1, 0);
      define_kernel(33, 16, 2, 0);

      // two passes, so each error kind meets each burst position for a start
      for (int pass = 0; pass < 6; pass++) begin
        int burst;
        int position;
        position = pass % 3;
        kind = 1 + (seed + pass + pass / 3) % 4;
        burst = (position == 0) ? 0 : (position == 1) ? 64 : 127;
        define_kernel(31, 64, 2, 1);
        arm_error(31, burst, (position == 2) ? 15 : rng.below(16), kind);
        start(31);
        wait_done();
        scenario(model.last_done_status == DONE_LOAD_ERROR, $sformatf("start load error on burst %0d", burst));
        scenario(vif.errors_injected == pass + 1, "error injected");
        wait_quiet();
        apb_read(12'h808, data);
        scenario(data[0] && data[15:8] == 8'd31, "ERROR records the failed kernel");
        apb_write(12'h808, 32'h1);

        // a start of the failed kernel ends at once without a load, and sets no error again
        bursts = model.bursts_seen;
        start(31);
        wait_done();
        scenario(model.last_done_status == DONE_LOAD_ERROR && model.bursts_seen == bursts, "start of a failed kernel");
        apb_read(12'h808, data);
        scenario(!data[0], "start of a failed kernel sets ERROR again");

        // a prefetch reloads it into its failed bank
        prefetch(31);
        wait_quiet();
        plan_exit(10 + pass, 1);
        start(31);
        wait_done();
        scenario(model.last_done_status == DONE_EXIT, "kernel runs after its reload");
        apb_write(12'h808, 32'h1);
      end

      for (int pass = 0; pass < 6; pass++) begin
        int burst;
        int position;
        position = pass % 3;
        kind = 1 + (seed + pass + pass / 3 + 2) % 4;
        burst = (position == 0) ? 0 : (position == 1) ? 8 : 15;
        define_kernel(30, 8, 2, 1);
        arm_error(30, burst, rng.below(16), kind);
        prefetch(30);
        wait_quiet();
        for (int b = 0; b < banks; b++)
          if (model.tag_kernel(b) == 30)
            bank = b;
        expect_tag(bank, TAG_FAILED, 30);
        start(30);
        wait_done();
        scenario(model.last_done_status == DONE_LOAD_ERROR, "start of a kernel whose prefetch failed");
        prefetch(30);
        wait_tag(bank, TAG_PENDING, 30);
        plan_exit(pass, 2);
        start(30);
        wait_done();
      end

      // an error on the last beat of a burst, which frees a slot for the next address: none is sent
      for (int kind_index = 1; kind_index <= 4; kind_index++) begin
        define_kernel(31, 64, 2, 1);
        arm_error(31, 4 + kind_index, 15, kind_index);
        start(31);
        wait_done();
        scenario(model.last_done_status == DONE_LOAD_ERROR, "error on the last beat of a burst");
        wait_quiet();
      end

      // A start of a failed kernel queued behind a running one: its done pulse never touches the kernel's.
      // With one bank the running kernel takes the failed bank.
      prefetch(32);
      wait_quiet();
      define_kernel(30, 8, 2, 1);
      arm_error(30, 2, 9, 1);
      prefetch(30);
      wait_quiet();
      plan_exit(1, 2);
      start(32);
      start(30);
      wait_done();
      scenario(banks == 1 || (model.last_done_status == DONE_LOAD_ERROR && model.last_done_kernel == 30),
               "failed start behind a kernel");

      // a start waiting on a prefetch's load that fails
      define_kernel(32, 3, 1, 0);
      arm_error(32, 3, 7, 1 + seed % 4);
      prefetch(32);
      start(32);
      wait_done();
      scenario(model.last_done_status == DONE_LOAD_ERROR, "start waiting on a failing prefetch");

      // a failing prefetch while a kernel runs leaves that kernel alone
      clear_array();
      start(31);
      wait_first_context();
      arm_error(33, 17, 4, 1 + (seed + 1) % 4);
      prefetch(33);
      tick(900);
      plan_exit(20, 0);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT, "kernel beside a failing prefetch");
      wait_quiet();
      prefetch(33);
      plan_exit(5, 1);
      start(33);
      wait_done();
      read_all_registers();
      apb_write(12'h808, 32'h7);
      apb_peek(12'h808);

      // An error while the next address waits for axi_arready: the address stays until it is taken and
      // its beats are drained before the next load
      wait_quiet();
      define_kernel(34, 16, 2, 1);
      arm_error(34, 0, 5, 1 + seed % 4);
      bursts = vif.bursts_accepted;
      held = model.held_at_error;
      fork
        begin
          start(34);
          wait_done();
        end
        begin
          while (vif.bursts_accepted < bursts + 2 && !finished)
            tick();
          vif.address_block = 1;
          tick(80);
          vif.address_block = 0;
        end
      join
      scenario(model.last_done_status == DONE_LOAD_ERROR && model.held_at_error == held + 1,
               "error with an address waiting for axi_arready");
      prefetch(34);
      wait_quiet();
      plan_exit(7, 1);
      start(34);
      wait_done();

      // A beat with no burst outstanding fails a bankless prefetch that waits with a full FIFO. ERROR
      // records it, no tag changes and the kernel loads afterwards.
      wait_quiet();
      apb_write(12'h808, 32'h7);
      foreach (fill_kernels[i])
        if (i < banks) begin
          prefetch(fill_kernels[i]);
          wait_quiet();
        end
      for (int b = 0; b < banks; b++)
        scenario(model.tag_state(b) == TAG_PENDING, $sformatf("bank %0d pending before the stray beat", b));
      command(OP_PREFETCH, 31);
      while (!(model.job_bursts(31) == 32 && model.outstanding.size() == 0) && !finished)
        tick();
      tick(20);
      vif.stray_beat = 1;
      tick(40);
      vif.stray_beat = 0;
      scenario(model.stray_beats_seen == 1 && model.job_bank(31) == -1, "stray beat against a bankless prefetch");
      wait_quiet();
      apb_read(12'h808, data);
      scenario(data[0] && data[15:8] == 8'd31, "ERROR records a bankless prefetch that failed");
      plan_exit(12, 1);
      start(31);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT, "kernel of a failed bankless prefetch loads again");
      exit_noise = 0;
    endtask

    // Kernel 40 runs in bank 0 with every other bank pending, and the bankless prefetch of kernel 41 fails
    // about delay cycles after the start. Kinds 1 to 3 fail beat 5 of burst 2, kind 0 is a stray beat once the
    // FIFO is full. The offset is the failing beat's edge less the edge at which kernel 40 ends, where its
    // done pulse rises and bank 0 turns from running to loaded, and a beat taken by that edge must leave the
    // bank to kernel 40.
    task choice_trial(int kind, int delay, int fillers[$], output int offset);
      logic [31:0] data;
      logic [31:0] tag;
      int errors;
      bit kept;
      errors = model.beat_errors_seen;
      if (kind != 0)
        arm_error(41, 2, 5, kind);
      plan_exit(3, (kind == 0) ? 90 : 40);
      start(40);
      if (kind == 0) begin
        tick(2);
        command(OP_PREFETCH, 41);
        tick(delay);
        vif.stray_beat = 1;
        tick(2);
        vif.stray_beat = 0;
      end else begin
        tick(delay);
        command(OP_PREFETCH, 41);
      end
      wait_done();
      clear_array();
      wait_quiet();
      offset = int'(model.last_beat_error_edge - (model.last_done_seen_cycle - 1));
      kept = offset <= 0;
      scenario(model.beat_errors_seen == errors + 1 && model.last_done_kernel == 40 &&
               model.last_done_status == DONE_EXIT, $sformatf("kind %0d delay %0d: one failing beat beside kernel 40", kind, delay));

      apb_read(12'h810, tag);
      scenario(kept ? (tag[10:8] == 3'(TAG_LOADED) && tag[7:0] == 8'd40) : (tag[10:8] == 3'(TAG_FAILED) && tag[7:0] == 8'd41),
               $sformatf("kind %0d, failing beat at offset %0d from the end of kernel 40: TAG_0 reads %h, expected %s", kind, offset,
                         tag, kept ? "kernel 40 loaded" : "kernel 41 failed"));
      foreach (fillers[i])
        expect_tag(i + 1, TAG_PENDING, fillers[i]);
      apb_read(12'h808, data);
      scenario(data[0] && data[15:8] == 8'd41, $sformatf("kind %0d offset %0d: ERROR reads %h", kind, offset, data));
      apb_write(12'h808, 32'h1);

      // the next start of kernel 40 finds its bank loaded, or loads it again
      plan_exit(1, 1);
      start(40);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT &&
               (kept ? model.last_start_latency == 6 : model.last_start_latency > 6),
               $sformatf("kind %0d offset %0d: next start of kernel 40 has latency %0d", kind, offset,
                         model.last_start_latency));
      clear_array();
      wait_quiet();
      expect_tag(0, TAG_LOADED, 40);
    endtask

    // A start of kernel 45 waits for its load, and a beat with no burst outstanding comes delay edges after
    // the start is taken, between the load's last beat and the first context. Each trial loads anew.
    task completion_trial(int delay, output longint stray, output longint first, output bit failed);
      logic [31:0] data;
      longint taken;
      int errors;
      define_kernel(45, 4, 1, 0);
      errors = model.beat_errors_seen;
      plan_exit(1, 1);
      start(45);
      taken = model.now;
      if (delay > 0) begin
        tick(delay);
        vif.stray_beat = 1;
        tick(2);
        vif.stray_beat = 0;
      end
      wait_done();
      clear_array();
      wait_quiet();
      stray = (delay > 0) ? model.last_beat_error_edge - taken : -1;
      first = model.last_first_display - taken;
      failed = model.last_done_status == DONE_LOAD_ERROR;
      scenario(model.beat_errors_seen == errors + (delay > 0) && model.last_done_kernel == 45 &&
               (failed || model.last_done_status == DONE_EXIT), $sformatf("delay %0d: stray beat beside the load of kernel 45", delay));
      apb_read(12'h810, data);
      scenario(data[7:0] == 8'd45 && data[10:8] == 3'(failed ? TAG_FAILED : TAG_LOADED),
               $sformatf("stray beat at edge %0d after the start: TAG_0 reads %h with done status %0d", stray, data,
                         model.last_done_status));
      apb_read(12'h808, data);
      scenario(data[0] == failed && (!failed || data[15:8] == 8'd45),
               $sformatf("stray beat at edge %0d after the start: ERROR reads %h", stray, data));
      apb_write(12'h808, 32'h1);
    endtask

    // A beat with no burst outstanding swept from the last beat of a load to its first context. The load
    // fails when the beat comes before the tag turns, which the waiting start's first context shows seven
    // edges later. The memory sends such a beat no earlier than the second edge after the last one.
    task fault_completion();
      longint last;
      longint first;
      longint stray;
      int fails;
      bit failed;
      completion_trial(0, stray, first, failed);
      last = model.job_last_beat(45) - (model.last_first_display - first);
      scenario(first - last > 9, $sformatf("load of kernel 45 ends %0d edges before its first context", first - last));
      fails = 0;
      for (longint x = last + 2; x < first; x++) begin
        longint seen;
        completion_trial(int'(x - 2), stray, seen, failed);
        scenario(stray == x, $sformatf("stray beat at edge %0d after the start, planned %0d", stray, x));
        scenario(failed == (x < first - 7), $sformatf("stray beat at edge %0d after the start, first context at %0d: %s",
                                                      x, first, failed ? "load failed" : "load completed"));
        if (!failed)
          scenario(seen == first, $sformatf("first context at edge %0d after the start, %0d without the stray beat", seen, first));
        fails += failed;
      end
      $display("fault_choice: stray beats at edges %0d to %0d after the start, %0d failed the load, first context at %0d",
               last + 2, first - 1, fails, first);
    endtask

    // A failing beat of a bankless prefetch swept edge by edge across the kernel end that frees a bank
    task test_fault_choice();
      int fillers[$];
      int offset;
      int delay;
      int trials;
      int kept;
      define_kernel(40, 8, 2, 1);
      define_kernel(41, 20, 2, 1);
      for (int b = 1; b < banks; b++) begin
        fillers.push_back(41 + b);
        define_kernel(41 + b, 4, 1, 0);
      end
      apb_write(12'h808, 32'h7);

      // every bank empty, by a commit of each resident kernel's own descriptor
      for (int b = 0; b < banks; b++)
        if (model.tag_state(b) != TAG_EMPTY)
          write_descriptor(model.tag_kernel(b), kernel_descriptor[model.tag_kernel(b)]);
      wait_quiet();
      for (int b = 0; b < banks; b++)
        expect_tag(b, TAG_EMPTY, model.tag_kernel(b));

      // kernel 40 in bank 0, the other banks pending
      plan_exit(1, 1);
      start(40);
      wait_done();
      clear_array();
      wait_quiet();
      foreach (fillers[i]) begin
        prefetch(fillers[i]);
        wait_quiet();
      end
      expect_tag(0, TAG_LOADED, 40);
      foreach (fillers[i])
        expect_tag(i + 1, TAG_PENDING, fillers[i]);

      // The first trial of each kind finds the offset of its delay, and the others step it from -6 to 6
      trials = 0;
      kept = 0;
      for (int kind = 0; kind <= 3; kind++) begin
        int base_delay;
        int base_offset;
        base_delay = (kind == 0) ? 700 : 250;
        choice_trial(kind, base_delay, fillers, base_offset);
        trials++;
        for (int target = -6; target <= 6; target++) begin
          delay = base_delay + target - base_offset;
          if (delay < 4) begin
            model.fail($sformatf("testbench: kind %0d offset %0d needs delay %0d", kind, target, delay));
            continue;
          end
          choice_trial(kind, delay, fillers, offset);
          scenario(offset == target, $sformatf("kind %0d delay %0d: failing beat at offset %0d, planned %0d", kind,
                                               delay, offset, target));
          trials++;
          if (offset <= 0)
            kept++;
        end
      end
      $display("fault_choice: %0d trials, bank 0 kept in %0d of the swept ones", trials, kept);

      fault_completion();
    endtask

    // One trial of test abandon_fault. Every bank is pending, and a prefetch of kernel 166 or 167, whichever
    // ERROR[15:8] does not hold, finds no bank. A start of kernel 165, not resident, is accepted delay edges
    // after the prefetch and abandons it at the next edge, and beat 9 of the prefetch's burst 4 fails with
    // the given kind. The offset is the failing beat's edge less the abandon's: a beat taken before the
    // abandon's edge ends the prefetch failed and is recorded, one taken at it or later is drained.
    task abandon_trial(int kind, int delay, int fillers[$], output int offset);
      logic [31:0] prior;
      logic [31:0] data;
      int          kernel;
      int          errors;
      int          injected;
      longint      accepted;
      bit          recorded;
      string       where;
      clear_array();
      wait_quiet();
      if (!(model.tag_state(0) == TAG_PENDING && model.tag_kernel(0) == fillers[0])) begin
        prefetch(fillers[0]);
        wait_quiet();
      end
      foreach (fillers[b])
        scenario(model.tag_state(b) == TAG_PENDING && model.tag_kernel(b) == fillers[b],
                 $sformatf("bank %0d pending with kernel %0d before the abandon", b, fillers[b]));
      apb_read(12'h808, prior);
      kernel = (prior[15:8] == 8'(ABANDON_KERNEL + 1)) ? ABANDON_KERNEL + 2 : ABANDON_KERNEL + 1;
      errors = model.beat_errors_seen;
      injected = vif.errors_injected;

      arm_error(kernel, 4, 9, kind);
      command(OP_PREFETCH, kernel);
      accepted = model.last_accept_edge;
      while (model.now + 1 < accepted + delay - 1 && !finished)
        tick();
      plan_exit(1, 2);
      start(ABANDON_KERNEL);
      scenario(model.last_accept_edge == accepted + delay,
               $sformatf("start accepted %0d edges after the prefetch, planned %0d", model.last_accept_edge - accepted,
                         delay));
      wait_done();
      clear_array();
      wait_quiet();
      vif.error_enable = 0;
      offset = int'(model.last_beat_error_edge - (accepted + delay + 1));
      recorded = offset < 0;
      where = $sformatf(" (kind %0d, failing beat at offset %0d from the abandon)", kind, offset);
      scenario(vif.errors_injected == injected + 1 && model.beat_errors_seen == errors + 1,
               {"one failing beat in the prefetch", where});

      // the start loads and runs, into the lowest pending bank
      scenario(model.last_done_kernel == ABANDON_KERNEL && model.last_done_status == DONE_EXIT,
               {"the start that abandons the prefetch ends with its exit", where});
      expect_tag(0, TAG_LOADED, ABANDON_KERNEL);
      for (int b = 1; b < fillers.size(); b++)
        expect_tag(b, TAG_PENDING, fillers[b]);

      // ERROR[0] and ERROR[15:8] record the prefetch only where its beat came first
      apb_read(12'h808, data);
      scenario(data[0] == recorded && data[15:8] == (recorded ? 8'(kernel) : prior[15:8]),
               $sformatf("ERROR reads %h, %h before, prefetch of kernel %0d%s", data, prior, kernel, where));
      if (data[0])
        apb_write(12'h808, 32'h1);
    endtask

    // A failing beat of a bankless prefetch swept edge by edge across the edge at which a start that misses
    // abandons it, for each error kind of the memory. The first trial finds the beat's edge, and the others
    // step the start so that the beat comes from -ABANDON_SPAN to ABANDON_SPAN edges from the abandon.
    task test_abandon_fault();
      int fillers[$];
      int offset;
      int beat_after;
      int trials;
      int recorded;
      for (int b = 0; b < banks; b++) begin
        fillers.push_back(ABANDON_KERNEL + 3 + b);
        define_kernel(ABANDON_KERNEL + 3 + b, 2, 1, 0);
      end
      define_kernel(ABANDON_KERNEL, 4, 1, 0);
      define_kernel(ABANDON_KERNEL + 1, 24, 2, 1);
      define_kernel(ABANDON_KERNEL + 2, 24, 2, 1);
      apb_write(12'h808, 32'h7);
      empty_banks();
      foreach (fillers[b]) begin
        prefetch(fillers[b]);
        wait_quiet();
      end

      trials = 0;
      recorded = 0;
      abandon_trial(1, 100, fillers, offset);
      beat_after = 100 + 1 + offset;
      for (int kind = 1; kind <= 4 && !finished; kind++)
        for (int target = -ABANDON_SPAN; target <= ABANDON_SPAN && !finished; target++) begin
          abandon_trial(kind, beat_after - 1 - target, fillers, offset);
          scenario(offset == target, $sformatf("kind %0d: failing beat at offset %0d from the abandon, planned %0d",
                                               kind, offset, target));
          trials++;
          recorded += offset < 0;
        end
      $display("abandon_fault: failing beat %0d edges after the prefetch, %0d trials at offsets %0d to %0d, %0d recorded",
               beat_after, trials, -ABANDON_SPAN, ABANDON_SPAN, recorded);
    endtask

    // Random arready and beat gaps
    task test_backpressure();
      vif.stall_enable = 1;
      exit_noise = 1;
      define_kernel(80, 64, 2, 1);
      define_kernel(81, 17, 3, 2);
      define_kernel(82, 1, 1, 0);
      define_kernel(83, 33, 2, 0);

      plan_exit(20, 2);
      start(80);
      wait_done();

      // a prefetch behind a running kernel, then one without a bank
      clear_array();
      start(80);
      wait_first_context();
      prefetch(81);
      if (banks > 1)
        wait_tag(model.job_bank(81), TAG_PENDING, 81);
      else
        tick(600);
      prefetch(83);
      tick(2000);
      plan_exit(0, 0);
      wait_done();
      clear_array();
      wait_quiet();
      plan_exit(32, 1);
      start(83);
      wait_done();
      plan_exit(16, 2);
      start(81);
      wait_done();

      // an error under back-pressure
      arm_error(82, 1, 15, 2);
      start(82);
      wait_done();
      scenario(model.last_done_status == DONE_LOAD_ERROR, "load error under back-pressure");
      prefetch(82);
      plan_exit(0, 5);
      start(82);
      wait_done();

      // a run of mixed commands
      for (int i = 0; i < 6; i++) begin
        int kernel;
        kernel = 80 + rng.below(4);
        plan_exit(rng.below(kernel_ii(kernel)), rng.below(3));
        if (rng.chance(50))
          prefetch(80 + rng.below(4));
        start(kernel);
        wait_done();
      end
      vif.stall_enable = 0;
      exit_noise = 0;
    endtask

    // Descriptor rewrites while the kernel is resident, loading and running
    task test_rewrite();
      logic [31:0] data;
      exit_noise = 1;
      define_kernel(40, 6, 2, 1);
      define_kernel(41, 64, 2, 1);
      define_kernel(42, 10, 3, 1);
      define_kernel(43, 8, 1, 0);
      define_kernel(44, 64, 2, 0);

      // loaded: the tag empties and the next start loads the new descriptor
      plan_exit(2, 1);
      start(40);
      wait_done();
      define_kernel(40, 9, 3, 2);
      read_all_registers();
      plan_exit(8, 2);
      start(40);
      wait_done();
      scenario(model.run.ii == 9, "start after a rewrite runs the new descriptor");

      // pending
      prefetch(42);
      wait_quiet();
      define_kernel(42, 11, 2, 1);
      read_all_registers();
      plan_exit(10, 1);
      start(42);
      wait_done();
      scenario(model.run.ii == 11, "pending kernel reloads after a rewrite");

      // failed
      arm_error(43, 5, 9, 1);
      prefetch(43);
      wait_quiet();
      define_kernel(43, 7, 2, 1);
      read_all_registers();
      plan_exit(6, 1);
      start(43);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT, "failed kernel loads again after a rewrite");

      // loading: the load is abandoned and drained, and the tag empties
      prefetch(41);
      while (model.job_bursts(41) < 6)
        tick();
      define_kernel(41, 64, 2, 0);
      wait_quiet();
      read_all_registers();

      // loading with a start waiting on it: the start reloads the newest descriptor
      plan_exit(12, 1);
      start(41);
      while (model.job_bursts(41) < 10)
        tick();
      define_kernel(41, 40, 3, 2);
      wait_done();
      scenario(model.run.ii == 40 && model.last_done_status == DONE_EXIT, "start reloads after its load was abandoned");

      // a rewrite of another kernel leaves a load alone
      prefetch(44);
      while (model.job_bursts(44) < 4)
        tick();
      define_kernel(42, 12, 2, 1);
      wait_quiet();
      scenario(model.loads_completed >= 6, "load beside an unrelated rewrite");

      // running: the kernel keeps its own copy and its bank empties at the end
      clear_array();
      start(44);
      wait_first_context();
      tick(100);
      define_kernel(44, 16, 2, 1);
      read_all_registers();

      // a prefetch of the stale running kernel loads the new descriptor into the other bank
      prefetch(44);
      tick(800);
      read_all_registers();
      plan_exit(0, 0);
      wait_done();
      clear_array();
      wait_quiet();
      read_all_registers();
      plan_exit(15, 1);
      start(44);
      wait_done();
      scenario(model.run.ii == 16 && model.last_start_latency == 6, "prefetched new descriptor runs");

      // bankless prefetch: every bank pending or running, and the rewrite abandons it
      prefetch(40);
      wait_quiet();
      if (banks > 2) begin
        prefetch(43);
        wait_quiet();
      end
      clear_array();
      start(44);
      wait_first_context();
      prefetch(41);
      tick(1200);
      scenario(model.job_bank(41) == -1, "bankless prefetch before its rewrite");
      define_kernel(41, 20, 2, 1);
      tick(200);
      plan_exit(0, 0);
      wait_done();
      clear_array();
      wait_quiet();
      read_all_registers();
      plan_exit(19, 1);
      start(41);
      wait_done();
      scenario(model.run.ii == 20, "kernel of an abandoned bankless prefetch");
      exit_noise = 0;
    endtask

    // Tag of bank b, checked whole from kernel to II-1
    task expect_tag_fields(int bank, int kernel, int state, bit stale, int ii, string where);
      logic [31:0] data;
      apb_read(12'(12'h810 + 4 * bank), data);
      scenario(data[17:0] == {6'(ii - 1), stale, 3'(state), 8'(kernel)},
               $sformatf("TAG_%0d reads %h, expected kernel %0d state %0d stale %0d II %0d%s", bank, data, kernel,
                         state, stale, ii, where));
    endtask

    // One trial of test commit_end on kernel 150, which is not resident, with the loader idle and every bank
    // empty or holding another kernel. Mode 0 starts it, mode 1 prefetches it and mode 2 prefetches it and
    // starts it 20 edges later, while the prefetch loads. The command is accepted delay edges after an
    // apb_clk edge, and the DESC_HI write of the next descriptor is set up at the spacing-th apb_clk edge
    // after that one, so that it commits at a known edge. load is the count of edges from the command's
    // acceptance to the edge at which the load's tag turns, and a trial with load -1 makes no write and
    // measures it. The offset is the commit's edge less the turn's.
    task commit_trial(int mode, int delay, int spacing, int load, output int offset, output int measured);
      logic [63:0] old;
      logic [63:0] next;
      logic [30:0] first_base;
      logic [31:0] data;
      logic [31:0] loads_before;
      logic [31:0] r;
      logic        error;
      longint      reference;
      longint      accepted;
      longint      turn;
      longint      limit;
      int          bank;
      int          started;
      bit          reload;
      string       where;
      offset = 0;
      measured = -1;
      clear_array();
      wait_quiet();
      define_kernel(COMMIT_KERNEL, 4, 1, 0);
      wait_quiet();
      old = kernel_descriptor[COMMIT_KERNEL];
      r = rng.word();
      next = make_descriptor(kernel_base(COMMIT_KERNEL, kernel_version[COMMIT_KERNEL] + 1), 6, 2, 1, 1, r[17:0]);
      apb_read(12'h828, loads_before);
      apb_write(12'(8 * COMMIT_KERNEL), next[31:0]);

      // the command, delay edges after an apb_clk edge
      @(posedge vif.apb_clk);
      #(DRIVE);
      reference = model.apb_edge_count;
      if (delay > 0)
        tick(delay);
      plan_exit(1, 60);
      started = model.runs_started;
      if (mode == 0)
        start(COMMIT_KERNEL);
      else
        command(OP_PREFETCH, COMMIT_KERNEL);
      accepted = model.last_accept_edge;
      bank = model.job_bank(COMMIT_KERNEL);
      if (mode == 2) begin
        tick(20);
        start(COMMIT_KERNEL);
      end

      // The commit, and a start's first context at cfg_word, which may come while the write completes. The
      // context carries the base it was read from, checked as it comes, where the commit's edge is known.
      first_base = 'x;
      commit_edge = -1;
      fork
        if (load >= 0) begin
          while (model.apb_edge_count < reference + spacing && !finished)
            @(posedge vif.apb_clk);
          #(DRIVE);
          timed_commit = 1;
          apb_access(1, 12'(8 * COMMIT_KERNEL + 4), next[63:32], data, error, 1);
          timed_commit = 0;
          kernel_version[COMMIT_KERNEL]++;
          kernel_descriptor[COMMIT_KERNEL] = next;
          offset = int'(commit_edge - (accepted + load));
        end
        if (mode != 1) begin
          limit = model.now + WAIT_LIMIT;
          while (vif.cfg_valid !== 4'hf && model.now < limit && !finished)
            tick();
          if (vif.cfg_valid === 4'hf) begin
            first_base = vif.cfg_word[45:15];
            reload = load >= 0 && commit_edge >= 0 && commit_edge <= accepted + load;
            scenario(first_base == (reload ? next[30:0] : old[30:0]),
                     $sformatf("first context of kernel %0d read from base %h, expected the %s descriptor's %h (mode %0d, commit at offset %0d from the tag turn)",
                               COMMIT_KERNEL, first_base, reload ? "new" : "old", reload ? next[30:0] : old[30:0], mode,
                               (commit_edge >= 0) ? commit_edge - (accepted + load) : 0));
          end
        end
      join
      reload = load >= 0 && offset <= 0;
      where = (load < 0) ? $sformatf(" (mode %0d, no commit)", mode) :
              $sformatf(" (mode %0d, commit at offset %0d from the tag turn)", mode, offset);

      // A start runs on the new descriptor where the commit came by the turn, else on the tag's copy, which
      // is stale where a commit came. Its first context at cfg_word carries the base it was loaded from.
      if (mode != 1) begin
        if (first_base === 'x)
          hang({"no context at cfg_word", where});
        while (model.runs_started == started && model.now < limit && !finished)
          tick();
        scenario(model.runs_started > started && model.run.kernel == COMMIT_KERNEL && model.run.ii == (reload ? 6 : 4),
                 $sformatf("kernel %0d runs II %0d%s", model.run.kernel, model.run.ii, where));
        expect_tag_fields(bank, COMMIT_KERNEL, TAG_RUNNING, load >= 0 && !reload, reload ? 6 : 4,
                          {" while the kernel runs", where});
        wait_done();
        scenario(model.last_done_kernel == COMMIT_KERNEL && model.last_done_status == DONE_EXIT,
                 {"the kernel ends with its exit", where});
      end
      clear_array();
      wait_quiet();
      if (load < 0) begin
        turn = (mode == 1) ? model.job_last_beat(COMMIT_KERNEL) + TURN_EDGES : model.last_first_display - 7;
        measured = int'(turn - accepted);
        scenario(turn == model.job_last_beat(COMMIT_KERNEL) + TURN_EDGES,
                 $sformatf("mode %0d: the tag turns at edge %0d, %0d after the last beat, the model has %0d", mode,
                           turn, turn - model.job_last_beat(COMMIT_KERNEL), TURN_EDGES));
      end

      // The bank after the trial: loaded or pending without a commit, loaded with the new descriptor after a
      // reload, and otherwise empty with stale 1, its kernel and the old copy's II kept
      if (load < 0)
        expect_tag_fields(bank, COMMIT_KERNEL, (mode == 1) ? TAG_PENDING : TAG_LOADED, 0, 4, where);
      else if (reload && mode != 1)
        expect_tag_fields(bank, COMMIT_KERNEL, TAG_LOADED, 0, 6, where);
      else
        expect_tag_fields(bank, COMMIT_KERNEL, TAG_EMPTY, 1, 4, where);

      // LOADS counts the first load unless the commit came before its turn, and a reload
      apb_read(12'h828, data);
      scenario(data - loads_before == 32'(int'(load < 0 || offset >= 0) + int'(reload && mode != 1)),
               $sformatf("LOADS went from %0d to %0d%s", loads_before, data, where));
    endtask

    // A descriptor commit swept edge by edge across the end of its kernel's load, for a start's own load, a
    // prefetch's load and a prefetch's load with a start waiting on it. At the edge of the turn and before it
    // the commit wins. The first trial of each mode measures the load, the next finds the offset of a delay,
    // and the others aim at each offset from -COMMIT_SPAN to COMMIT_SPAN. The two clocks' phase moves the
    // commit by an edge now and then, so each trial counts at the offset it reached, and an offset not
    // reached is aimed at again, up to COMMIT_ATTEMPTS times.
    task test_commit_end();
      int    hits[3][int];
      int    trials[3];
      int    load;
      int    spacing;
      int    offset;
      int    base_offset;
      int    measured;
      real   ratio;
      string text;
      empty_banks();
      wait_quiet();
      for (int mode = 0; mode < 3 && !finished; mode++) begin
        trials[mode] = 0;
        for (int target = -COMMIT_SPAN; target <= COMMIT_SPAN; target++)
          hits[mode][target] = 0;
        commit_trial(mode, 0, 0, -1, offset, load);

        // At delay COMMIT_DELAY the commit comes near the turn. The apb_clk period in core edges is taken
        // over the last 32 apb_clk edges, which the first trial gives.
        ratio = real'(model.apb_now_at[model.apb_edge_count % HISTORY] -
                      model.apb_now_at[(model.apb_edge_count - 32) % HISTORY]) / 32.0;
        spacing = int'((load + COMMIT_DELAY + 1 - CORE_ACCESS_EDGES) / ratio + 0.5) - 1;
        commit_trial(mode, COMMIT_DELAY, spacing, load, base_offset, measured);
        trials[mode]++;
        if (hits[mode].exists(base_offset))
          hits[mode][base_offset]++;
        for (int target = -COMMIT_SPAN; target <= COMMIT_SPAN && !finished; target++) begin
          int delay;
          delay = COMMIT_DELAY + base_offset - target;
          for (int attempt = 0; attempt < COMMIT_ATTEMPTS && hits[mode][target] == 0 && !finished; attempt++) begin
            if (delay < 0) begin
              model.fail($sformatf("testbench: mode %0d offset %0d needs delay %0d", mode, target, delay));
              break;
            end
            commit_trial(mode, delay, spacing, load, offset, measured);
            trials[mode]++;
            if (hits[mode].exists(offset))
              hits[mode][offset]++;
            delay += offset - target;
          end
        end
        text = "";
        for (int target = -COMMIT_SPAN; target <= COMMIT_SPAN; target++)
          text = {text, $sformatf(" %0d:%0d", target, hits[mode][target])};
        $display("commit_end: mode %0d, load of %0d edges, %0d trials, trials per offset from the tag turn:%s", mode,
                 load, trials[mode], text);
        for (int target = -COMMIT_NEEDED; target <= COMMIT_NEEDED; target++)
          scenario(hits[mode][target] > 0, $sformatf("commit_end: mode %0d never committed at offset %0d", mode, target));
      end
    endtask

    // Every register, unmapped addresses, read-only writes, W1C and staging
    task test_apb();
      int          target;
      logic [31:0] data;
      logic        error;
      logic [63:0] d;
      int          spread[$];

      // descriptor round trips at both ends of the table and in between
      spread = '{0, 1, 2, 85, 127, 128, 170, 254, 255};
      foreach (spread[i]) begin
        d = {rng.word(), rng.word()};
        write_descriptor(spread[i], d);
      end
      foreach (spread[i]) begin
        apb_peek(12'(8 * spread[i]));
        apb_peek(12'(8 * spread[i] + 4));
      end

      // staging: any DESC_LO address loads it, only DESC_HI commits it
      apb_write(12'h028, 32'h1234_5678);
      apb_read(12'h830, data);
      scenario(data == 32'h1234_5678, "STAGE after a DESC_LO write");
      apb_write(12'h7f8, 32'hcafe_f00d);
      apb_peek(12'h028);
      apb_peek(12'h7f8);
      apb_write(12'h04c, 32'h8000_0001);
      apb_peek(12'h048);
      apb_peek(12'h04c);
      apb_write(12'h054, 32'h0000_0002);
      apb_peek(12'h050);
      apb_peek(12'h830);
      apb_write(12'h830, 32'hffff_ffff);
      apb_peek(12'h830);

      // address bits 1:0 are ignored
      apb_write(12'h803, 32'h0000_0007);
      apb_peek(12'h801);
      apb_peek(12'h802);

      // CTRL keeps only axi_id, which the next load uses
      apb_write(12'h800, 32'hffff_ffff);
      apb_read(12'h800, data);
      scenario(data == 32'h0000_000f, "CTRL reads axi_id only");
      apb_write(12'h800, 32'h0000_0005);
      define_kernel(90, 3, 2, 1);
      plan_exit(2, 1);
      start(90);
      wait_done();
      apb_write(12'h800, 32'h0000_000a);
      define_kernel(91, 64, 2, 1);
      prefetch(91);

      // a CTRL write during a load applies to the next load, and registers read during a load
      apb_write(12'h800, 32'h0000_0006);
      scenario(model.job_bursts(91) < 100, "CTRL written while the load runs");
      for (int i = 0; i < 6; i++)
        read_all_registers();
      wait_quiet();
      plan_exit(0, 1);
      start(91);
      wait_first_context();
      read_all_registers();
      wait_done();

      // read-only registers ignore writes
      apb_write(12'h804, 32'hffff_ffff);
      for (int b = 0; b < banks; b++)
        apb_write(12'(12'h810 + 4 * b), 32'hffff_ffff);
      apb_write(12'h820, 32'h1234_5678);
      apb_write(12'h824, 32'h1234_5678);
      apb_write(12'h828, 32'h1234_5678);
      read_all_registers();

      // unmapped addresses fail at once and change nothing
      spread = '{12'h80c, 12'h81c, 12'h82c, 12'h834, 12'h838, 12'h900, 12'hffc};
      if (banks < 3)
        spread.push_back(12'h818);
      if (banks < 2)
        spread.push_back(12'h814);
      foreach (spread[i]) begin
        apb_access(0, 12'(spread[i]), 0, data, error);
        apb_access(1, 12'(spread[i]), 32'hffff_ffff, data, error);
      end
      read_all_registers();

      // ERROR: every flag set, then cleared one at a time
      define_kernel(92, 2, 1, 0, 0);
      start(92);
      wait_done();
      define_kernel(93, 4, 2, 1);
      status_value = 4'h7;
      status_index = 1;
      status_wraps = 1;
      start(93);
      wait_done();
      clear_array();
      define_kernel(91, 64, 2, 1);
      arm_error(91, 0, 3, 1);
      start(91);
      wait_done();
      apb_read(12'h808, data);
      scenario(data[2:0] == 3'b111 && data[15:8] == 8'd91 && data[19:16] == 4'h7, "ERROR holds all three flags");
      apb_write(12'h808, 32'h0000_0002);
      apb_peek(12'h808);
      apb_write(12'h808, 32'h0000_0004);
      apb_peek(12'h808);
      apb_write(12'h808, 32'h0000_0001);
      apb_read(12'h808, data);
      scenario(data[2:0] == 3'b000, "ERROR flags clear");

      // counters after all of it
      read_all_registers();
      apb_write(12'h800, 32'h0);

      // back-to-back accesses: each setup phase follows the previous completion, so a core access meets
      // the acknowledge of the one before still high
      for (int i = 0; i < 8; i++) begin
        logic [11:0] sequence_address[5];
        sequence_address = '{12'h804, 12'h820, 12'h830, 12'(12'h810 + 4 * (i % banks)), 12'(8 * i + 4)};
        for (int a = 0; a < 5; a++)
          apb_access(i % 2 && a == 2, sequence_address[(a + i) % 5], 32'(i), data, error, a > 0, a < 4);
      end

      // Crossing latency with the core running. An access whose setup follows a core access at once meets
      // that acknowledge still high and waits one cycle more for it to fall.
      crossing_latency();

      // The loader wins the descriptor table port from a register read in the same cycle, which then
      // waits. The read's cycle is not seen from here, so prefetches that read a descriptor are swept
      // across it.
      define_kernel(127, 1, 1, 0, 0);
      for (int offset = 0; offset < 64; offset++) begin
        fork
          apb_access(0, 12'(8 * (offset % 8)), 0, data, error);
          begin
            tick(offset % 32);
            command(OP_PREFETCH, 127);
          end
        join
        tick(rng.below(7));
      end

      // Counters past their low bytes: over 256 loads, then 65,536 kernels ended on a failed tag and a
      // kernel of over 65,536 contexts
      for (int k = 0; k <= banks; k++)
        define_kernel(120 + k, 1, 1, 0);
      target = model.loads_completed + 260;
      for (int i = 0; model.loads_completed < target && !finished; i++) begin
        plan_exit(0, 0);
        start(120 + i % (banks + 1));
        wait_done();
      end
      read_all_registers();
      define_kernel(125, 1, 1, 0);
      arm_error(125, 1, 6, 2);
      prefetch(125);
      wait_quiet();
      for (int i = 0; i < 65536 && !finished; i++)
        start(125);
      wait_done();
      scenario(model.last_done_status == DONE_LOAD_ERROR, "starts of a failed kernel");
      define_kernel(126, 64, 1, 0);
      plan_exit(0, 1025);
      start(126);
      wait_done(2 * WAIT_LIMIT);
      read_all_registers();
    endtask

    task crossing_latency();
      logic [31:0] data;
      logic        error;
      logic [11:0] address[6];
      address = '{12'h800, 12'h804, 12'h808, 12'h810, 12'h820, 12'h01c};
      foreach (address[i]) begin
        tick(30);
        apb_access(address[i] == 12'h804, address[i], 32'hffff_ffff, data, error);
        scenario(!error && apb_cycles == CORE_ACCESS_CYCLES,
                 $sformatf("access to %h answered after %0d access cycles, expected %0d", address[i], apb_cycles,
                           CORE_ACCESS_CYCLES));
      end
      tick(30);
      apb_access(0, 12'h820, 0, data, error, 0, 1);
      apb_access(0, 12'h824, 0, data, error, 1);
      scenario(!error && apb_cycles == CORE_ACCESS_CYCLES + 1,
               $sformatf("access chained to a core access answered after %0d access cycles, expected %0d",
                         apb_cycles, CORE_ACCESS_CYCLES + 1));
    endtask

    // Each reset alone in mid-traffic, and an access right after each one
    task test_resets();
      logic [31:0] data;
      logic        error;
      exit_noise = 1;
      define_kernel(100, 64, 2, 1);
      define_kernel(101, 16, 2, 0);
      define_kernel(102, 4, 1, 0);
      define_kernel(103, 6, 2, 1);
      apb_write(12'h800, 32'h3);

      // core reset during a kernel, a load and a descriptor write
      start(100);
      wait_first_context();
      prefetch(101);
      while (model.job_bursts(101) < 5)
        tick();
      fork
        apb_write(12'h33c, 32'h8000_0abc);
        begin
          tick(12);
          vif.rst_n = 0;
        end
      join
      tick();
      vif.vliw_cmd_valid = 1;
      vif.vliw_cmd_op = 0;
      vif.vliw_cmd_kernel = 102;
      apb_access(0, 12'h800, 0, data, error);
      scenario(error === 1'b1, "CTRL read in core reset");
      apb_access(1, 12'h800, 32'hf, data, error);
      tick(30);
      starts_issued = model.done_seen;
      vif.rst_n = 1;

      // the command is taken in the first cycle vliw_cmd_ready is high, APB right after
      fork
        begin
          plan_exit(3, 1);
          start(102);
          scenario(model.last_accept_edge == model.reset_out + 1, "command accepted as soon as vliw_cmd_ready rose");
        end
        begin
          while (!model.core_out())
            @(posedge vif.apb_clk);
          apb_access(0, 12'h800, 0, data, error);
          scenario(error === 1'b0 && data == 32'h0, "CTRL right after the core reset");
          apb_access(1, 12'h800, 32'h0, data, error);
          scenario(error === 1'b0, "CTRL write right after the core reset");
        end
      join
      wait_done();
      read_all_registers();
      apb_peek(12'h330);
      apb_peek(12'h334);
      apb_peek(12'h33c);

      // APB reset during a crossing, with a kernel running and a load in flight
      clear_array();
      start(100);
      wait_first_context();
      prefetch(101);
      apb_write(12'h338, 32'h5555_aaaa);
      fork
        apb_access(0, 12'h810, 0, data, error);
        begin
          repeat (3) @(posedge vif.apb_clk);
          #(DRIVE);
          vif.apb_rst_n = 0;
          model.apb_reset();
        end
      join
      repeat (4) @(posedge vif.apb_clk);
      #(DRIVE);
      vif.apb_rst_n = 1;
      @(posedge vif.apb_clk);
      apb_access(0, 12'h828, 0, data, error);
      scenario(error === 1'b0, "first access after the APB reset");
      apb_read(12'h830, data);
      scenario(data == 32'h0, "staging register reset");

      // a descriptor write cut by the APB reset may or may not land
      apb_write(12'h338, 32'h1111_2222);
      fork
        apb_access(1, 12'h33c, 32'h8000_0123, data, error);
        begin
          repeat (3) @(posedge vif.apb_clk);
          #(DRIVE);
          vif.apb_rst_n = 0;
          model.apb_reset();
        end
      join
      repeat (3) @(posedge vif.apb_clk);
      #(DRIVE);
      vif.apb_rst_n = 1;
      @(posedge vif.apb_clk);
      apb_peek(12'h33c);
      apb_peek(12'h338);
      plan_exit(30, 0);
      wait_done();
      wait_quiet();
      read_all_registers();

      // core reset during a load only
      define_kernel(100, 64, 2, 1);
      prefetch(100);
      while (model.job_bursts(100) < 20)
        tick();
      vif.rst_n = 0;
      tick(3);
      vif.rst_n = 1;
      while (!model.core_out())
        tick();
      read_all_registers();
      plan_exit(8, 1);
      start(101);
      wait_done();

      // Core resets that end at ten points of the APB period. An access that finds the core in reset ends
      // with PSLVERR after at most four waits, or completes if the core comes out meanwhile. One begun
      // once vliw_cmd_ready has risen completes normally.
      wait_quiet();
      for (int phase = 0; phase < 10; phase++) begin
        @(posedge vif.apb_clk);
        #(DRIVE);
        vif.rst_n = 0;
        apb_access(0, 12'h824, 0, data, error);
        scenario(error === 1'b1, "access in core reset");
        fork
          if (phase % 2)
            apb_access(1, 12'h800, 32'h9, data, error);
          begin
            @(posedge vif.apb_clk);
            #(DRIVE + 0.95 * phase);
            vif.rst_n = 1;
          end
        join
        starts_issued = model.done_seen;
        while (vif.vliw_cmd_ready !== 1'b1 && !finished)
          @(posedge vif.clk);
        case (phase % 3)
          0: apb_access(0, 12'h800, 0, data, error);
          1: apb_access(1, 12'h808, 32'h7, data, error);
          default: apb_access(1, 12'(8 * 103 + 4), 32'h8000_0040 + 32'(phase), data, error);
        endcase
        scenario(error === 1'b0, $sformatf("access begun once vliw_cmd_ready rose, release phase %0d", phase));
        apb_peek(12'h800);
      end
      apb_peek(12'(8 * 103));
      apb_peek(12'(8 * 103 + 4));

      // A core reset of two or three cycles while a core register access waits for its acknowledge: the
      // core is out again before the request falls, and takes no request until it has seen it low
      for (int i = 0; i < 6; i++) begin
        fork
          apb_access(0, 12'(12'h820 + 4 * i), 0, data, error);
          begin
            repeat (2) @(posedge vif.apb_clk);
            #(0.3 + 2.5 * (i % 3));
            vif.rst_n = 0;
            tick(2 + i / 3);
            vif.rst_n = 1;
          end
        join
        starts_issued = model.done_seen;
        while (vif.vliw_cmd_ready !== 1'b1 && !finished)
          @(posedge vif.clk);
        apb_access(0, 12'h800, 0, data, error);
        scenario(error === 1'b0, "access after a short core reset");
      end

      // Test mode hands the reset pins to the domains without their synchronizers
      vif.test_mode = 1;
      model.reset_out_min = 3;
      tick(4);
      vif.rst_n = 0;
      tick(6);
      vif.rst_n = 1;
      while (!model.core_out() && !finished)
        tick();
      starts_issued = model.done_seen;
      read_all_registers();
      define_kernel(103, 6, 2, 1);
      plan_exit(4, 1);
      start(103);
      wait_done();
      vif.test_mode = 0;
      model.reset_out_min = 5;
      exit_noise = 0;
    endtask

    // Core resets against APB accesses (review row R26). Every case is run and counted, with the model's
    // stop lifted, and each failing case is listed with its parameters.
    task test_reset_ready();
      int stop_limit;
      int cases_before;
      int failed_before;

      // The medium second resets alone take some 370,000 clk cycles, so the run's watchdog is moved out by
      // that much
      vif.watchdog_cycles += 400000;
      define_kernel(104, 3, 1, 0, 0);
      stop_limit = model.error_limit;
      model.error_limit = 32'h7fff_ffff;
      ready_cases = 0;
      ready_failed = 0;
      ready_withdrawn = 0;
      ready_rise_low = 1000;
      ready_rise_high = 0;

      // accesses begun in the first three core cycles after vliw_cmd_ready rises
      for (int length = 1; length <= 8 && !finished; length++)
        for (int phase = 0; phase < RESET_PHASES; phase++)
          for (int cycle = 1; cycle <= 3; cycle++)
            for (int write = 0; write < 2; write++)
              ready_case(length, phase, cycle, write);
      $display("reset_ready: %0d cases with an access begun 1 to 3 cycles after vliw_cmd_ready rose, %0d failed, %0d withdrawn and made again",
               ready_cases, ready_failed, ready_withdrawn);

      // accesses set up at each of the first seven apb_clk edges after rst_n rises
      cases_before = ready_cases;
      failed_before = ready_failed;
      for (int edge_index = 1; edge_index <= 7; edge_index++) begin
        edge_cases[edge_index] = 0;
        edge_done_low[edge_index] = 1000;
        edge_done_high[edge_index] = 0;
        edge_withdrawn[edge_index] = 0;
        edge_waited[edge_index] = 0;
      end
      for (int i = 0; i < $size(EDGE_RESETS); i++)
        for (int phase = 0; phase < RESET_PHASES && !finished; phase += 2)
          for (int edge_index = 1; edge_index <= 7; edge_index++)
            for (int write = 0; write < 2; write++)
              edge_case(EDGE_RESETS[i], phase, edge_index, write);
      for (int edge_index = 1; edge_index <= 7; edge_index++)
        $display("reset_ready: set up at apb_clk edge %0d after rst_n rose: PREADY seen at edge %0d to %0d, %0d of %0d withdrawn, %0d waited",
                 edge_index, edge_done_low[edge_index], edge_done_high[edge_index], edge_withdrawn[edge_index],
                 edge_cases[edge_index], edge_waited[edge_index]);
      $display("reset_ready: %0d cases set up at an apb_clk edge, %0d failed", ready_cases - cases_before,
               ready_failed - failed_before);

      // a second short reset across the two apb_clk periods in which the APB side sees the first one end
      cases_before = ready_cases;
      failed_before = ready_failed;
      for (int length = 1; length <= 3 && !finished; length++)
        for (int edge_index = 1; edge_index <= 2; edge_index++)
          for (int offset = 0; offset < 2 * RESET_PHASES; offset++)
            for (int write = 0; write < 2; write++)
              second_reset_case(length, edge_index, offset, write);
      $display("reset_ready: %0d cases with a second reset, %0d failed", ready_cases - cases_before,
               ready_failed - failed_before);

      // a medium second reset after the withdrawal, with the core seen up for one to three edges between
      cases_before = ready_cases;
      failed_before = ready_failed;
      medium_errors = 0;
      medium_short_errors = 0;
      for (int i = 0; i < $size(MEDIUM_RESETS) && !finished; i++)
        for (int length = 1; length <= 3; length++)
          for (int edge_index = 1; edge_index <= 2; edge_index++)
            for (int offset = 0; offset < 3 * RESET_PHASES; offset++)
              medium_reset_case(length, edge_index, MEDIUM_RESETS[i], offset);
      $display("reset_ready: %0d cases with a medium second reset, %0d failed, %0d ended with PSLVERR, %0d of them after fewer than %0d apb_clk edges in a row with the core seen in reset",
               ready_cases - cases_before, ready_failed - failed_before, medium_errors, medium_short_errors,
               RESET_ACCESS_CYCLES);

      // accesses in flight when a reset begins: short, at the limit and long
      cases_before = ready_cases;
      failed_before = ready_failed;
      flight_errors = 0;
      flight_early_reads = 0;
      flight_late_reads = 0;
      for (int offset = 0; offset < 3 * RESET_PHASES && !finished; offset++)
        for (int i = 0; i < $size(FLIGHT_RESETS); i++)
          for (int write = 0; write < 2; write++)
            flight_case(FLIGHT_RESETS[i], offset, write);
      $display("reset_ready: %0d cases with an access in flight, %0d failed, %0d ended with PSLVERR",
               ready_cases - cases_before, ready_failed - failed_before, flight_errors);
      $display("reset_ready: %0d reads answered before the APB side saw the reset, %0d of them after the reset had reached the core registers, which must read the value from before it",
               flight_early_reads, flight_late_reads);

      model.error_limit = stop_limit;
      current_case = "";
      $display("reset_ready: vliw_cmd_ready rose at clk edge %0d to %0d after rst_n rose", ready_rise_low, ready_rise_high);
      scenario(ready_failed == 0, $sformatf("reset_ready: %0d of %0d cases failed", ready_failed, ready_cases));
    endtask

    // A CTRL read cut by a core reset of one to three cycles, with rst_n falling anywhere in its four access
    // cycles. A read that completes before the APB side could raise its request again returns the value
    // written before the reset, any later one CTRL's value after the reset, and none ends with PSLVERR.
    task test_reset_read();
      int stop_limit;

      // The sweep takes some 65,000 clk cycles
      vif.watchdog_cycles += 100000;
      stop_limit = model.error_limit;
      model.error_limit = 32'h7fff_ffff;

      // The counts are not cleared here, since the simulator then printed them as 0 after the loop. They
      // start at 0 with the object.
      for (int length = 1; length <= 3 && !finished; length++)
        for (int step = 0; step < READ_RESET_STEPS && !finished; step++)
          read_reset_case(length, step);
      $display("reset_read: %0d cases, %0d failed, %0d completed before the APB side could make them again (%0d of them after the core reset had reached the core registers), %0d made again",
               read_cases, read_failed, read_answered, read_answered_late, read_made_again);
      model.error_limit = stop_limit;
      current_case = "";
      scenario(read_failed == 0, $sformatf("reset_read: %0d of %0d cases failed", read_failed, read_cases));
    endtask

    task read_reset_case(int length, int step);
      logic [31:0] written;
      logic [31:0] data;
      logic [31:0] expected;
      logic        error;
      longint      rise_edge;
      longint      end_edge;
      real         delay;
      bit          answered;
      int          errors_before;
      string       name;
      string       problem;
      written = 32'(1 + (length * 7 + step) % 15);
      delay = READ_RESET_STEP * (step + 1) - DRIVE / 2;
      name = $sformatf("CTRL read of %h, %0d-cycle reset at %.2f ns after its setup edge", written, length,
                       delay);
      apb_write(12'h800, written);
      current_case = {", in reset_read case ", name};
      errors_before = model.errors;
      read_cases++;
      problem = "";

      // rst_n falls from the setup edge on, through the fourth access cycle
      @(posedge vif.apb_clk);
      #(DRIVE);
      fork
        apb_access(0, 12'h800, 0, data, error, 1);
        begin
          #(10.0 - DRIVE + delay);
          vif.rst_n = 0;
          repeat (length) @(posedge vif.clk);
          #(DRIVE);
          vif.rst_n = 1;
          rise_edge = model.apb_edge_count;
        end
      join

      // The APB side raises a request again at the 5th apb_clk edge after rst_n rises at the earliest
      end_edge = model.last_setup_edge + apb_cycles;
      answered = end_edge < rise_edge + 5;
      expected = answered ? written : 32'h0;
      if (answered) begin
        read_answered++;
        read_answered_late += model.last_read_after_reset;
      end else begin
        read_made_again++;
      end
      if (error !== 1'b0)
        problem = {problem, ", PSLVERR"};
      else if (data !== expected)
        problem = {problem, $sformatf(", reads %h at apb_clk edge %0d after rst_n rose, expected %h", data,
                                      end_edge - rise_edge, expected)};
      while (!model.core_out() && !finished)
        tick();
      if (model.errors > errors_before)
        problem = {problem, $sformatf(", %0d model errors", model.errors - errors_before)};
      if (problem.len() > 0) begin
        read_failed++;
        $display("reset_read FAIL: %s%s", name, problem);
      end
    endtask

    // One core reset of some clk cycles, begun at a point of the apb_clk period
    task core_pulse(int length, real delay);
      #(delay);
      vif.rst_n = 0;
      repeat (length) @(posedge vif.clk);
      #(DRIVE);
      vif.rst_n = 1;
    endtask

    // Registers whose value after a core reset is known: CTRL, ERROR, KERNELS, LOADS and DESC_HI of 104
    function logic [11:0] ready_register(int n);
      case (n % 5)
        0: return 12'h800;
        1: return 12'h808;
        2: return 12'h820;
        3: return 12'h828;
        default: return 12'(8 * 104 + 4);
      endcase
    endfunction

    function string register_name(logic [11:0] address);
      case (address)
        12'h800: return "CTRL";
        12'h808: return "ERROR";
        12'h820: return "KERNELS";
        12'h828: return "LOADS";
        default: return "DESC_HI";
      endcase
    endfunction

    // Value a read returns with the core out of reset, or the value the write leaves
    function logic [31:0] reset_value(logic [11:0] address);
      return (address == 12'(8 * 104 + 4)) ? kernel_descriptor[104][63:32] : 32'h0;
    endfunction

    // Start of a case: the model's counts, and the case's name for a hang
    task case_begin(string name, output int errors_before);
      current_case = {", in reset_ready case ", name};
      errors_before = model.errors;
      ready_cases++;
    endtask

    // The access's own result, the read back of a write, the release time and the model's verdict
    task case_end(string name, bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] data,
                  logic error, bit error_due, logic [31:0] expected, int errors_before, string problem);
      logic [31:0] check;
      int          rise;
      if (model.last_withdrawn)
        ready_withdrawn++;
      if (error !== error_due)
        problem = {problem, error_due ? ", no PSLVERR" : ", PSLVERR"};
      if (!write && error === 1'b0 && data !== expected)
        problem = {problem, $sformatf(", reads %h, expected %h", data, expected)};
      while (!model.core_out() && !finished)
        tick();
      rise = int'(model.reset_out - model.reset_rise);
      if (rise < ready_rise_low)
        ready_rise_low = rise;
      if (rise > ready_rise_high)
        ready_rise_high = rise;
      if (write) begin
        apb_read(address, check);
        if (check !== expected)
          problem = {problem, $sformatf(", %s reads %h after the write, expected %h", register_name(address), check,
                                        expected)};
      end
      if (rise != model.reset_out_min)
        problem = {problem, $sformatf(", vliw_cmd_ready rose at clk edge %0d after rst_n rose", rise)};
      if (model.errors > errors_before)
        problem = {problem, $sformatf(", %0d model errors", model.errors - errors_before)};
      if (problem.len() > 0) begin
        ready_failed++;
        $display("reset_ready FAIL: %s%s", name, problem);
      end
    endtask

    function string access_name(bit write, logic [11:0] address);
      return {register_name(address), write ? " write" : " read"};
    endfunction

    // A reset, then an access begun in a cycle after vliw_cmd_ready rises. Writes go to CTRL and reads to
    // CTRL and LOADS.
    task ready_case(int length, int phase, int cycle, bit write);
      logic [11:0] address;
      logic [31:0] wdata;
      logic [31:0] data;
      logic        error;
      int          errors_before;
      string       name;
      string       problem;
      address = (write || phase % 2 == 0) ? 12'h800 : 12'h828;
      wdata = 32'(1 + (length * 7 + phase + cycle) % 15);
      name = $sformatf("%0d-cycle reset at %.1f ns after apb_clk, %s begun in cycle %0d after vliw_cmd_ready rose",
                       length, DRIVE + RESET_PHASE_STEP * phase, access_name(write, address), cycle);
      case_begin(name, errors_before);
      problem = "";

      @(posedge vif.apb_clk);
      core_pulse(length, DRIVE + RESET_PHASE_STEP * phase);
      wait_ready_edge(problem);
      if (cycle > 1)
        tick(cycle - 1);

      // the setup phase starts at once and is sampled at the next apb_clk edge
      apb_access(write, address, wdata, data, error, 1);
      case_end(name, write, address, wdata, data, error, 0, write ? wdata : 32'h0, errors_before, problem);
    endtask

    // vliw_cmd_ready falls with the reset, and the task returns in the first cycle in which it is high again
    task wait_ready_edge(inout string problem);
      longint limit;
      limit = model.now + 200;
      while (vif.vliw_cmd_ready !== 1'b0 && model.now < limit)
        tick();
      while (vif.vliw_cmd_ready !== 1'b1 && model.now < limit)
        tick();
      if (vif.vliw_cmd_ready !== 1'b1)
        problem = {problem, ", vliw_cmd_ready did not fall and rise again"};
    endtask

    // A reset, then an access set up at an apb_clk edge after rst_n rises. DESC_HI writes stage their low
    // word first and are read back whole.
    task edge_case(int length, int phase, int edge_index, bit write);
      logic [11:0] address;
      logic [31:0] wdata;
      logic [31:0] data;
      logic        error;
      longint      rise_edge;
      int          errors_before;
      int          done;
      string       name;
      string       problem;
      address = write ? ((phase % 4 == 0) ? 12'h800 : 12'(8 * 104 + 4)) : ready_register(phase / 2 + edge_index);
      wdata = (address == 12'h800) ? 32'(1 + (length + phase + edge_index) % 15) :
              {8'h80, 8'(length), 8'(phase), 8'(edge_index)};
      name = $sformatf("%0d-cycle reset at %.1f ns after apb_clk, %s set up at apb_clk edge %0d after rst_n rose",
                       length, DRIVE + RESET_PHASE_STEP * phase, access_name(write, address), edge_index);
      if (write && address != 12'h800)
        apb_write(12'(8 * 104), kernel_descriptor[104][31:0]);
      case_begin(name, errors_before);
      problem = "";

      @(posedge vif.apb_clk);
      core_pulse(length, DRIVE + RESET_PHASE_STEP * phase);
      rise_edge = model.apb_edge_count;
      if (edge_index > 1) begin
        repeat (edge_index - 1) @(posedge vif.apb_clk);
        #(DRIVE);
      end
      apb_access(write, address, wdata, data, error, 1);
      if (model.last_setup_edge != rise_edge + edge_index)
        problem = {problem, $sformatf(", set up at edge %0d", model.last_setup_edge - rise_edge)};
      done = int'(model.last_setup_edge + apb_cycles - rise_edge);
      edge_cases[edge_index]++;
      if (done < edge_done_low[edge_index])
        edge_done_low[edge_index] = done;
      if (done > edge_done_high[edge_index])
        edge_done_high[edge_index] = done;
      if (model.last_withdrawn)
        edge_withdrawn[edge_index]++;
      if (model.last_down_edge == model.last_setup_edge)
        edge_waited[edge_index]++;
      if (write && address != 12'h800)
        kernel_descriptor[104] = {wdata, kernel_descriptor[104][31:0]};
      case_end(name, write, address, wdata, data, error, 0, write ? wdata : reset_value(address), errors_before,
               problem);
    endtask

    // A reset of up to three cycles just after an apb_clk edge, an access set up at the first or second edge
    // after rst_n rises, and a second reset of one to three cycles from the third edge on
    task second_reset_case(int length, int edge_index, int offset, bit write);
      logic [11:0] address;
      logic [31:0] wdata;
      logic [31:0] data;
      logic        error;
      int          errors_before;
      int          second;
      string       name;
      string       problem;
      address = write ? ((offset % 2 == 0) ? 12'h800 : 12'(8 * 104 + 4)) : ready_register(offset);
      wdata = (address == 12'h800) ? 32'(1 + (length + offset) % 15) : {8'h81, 8'(length), 8'(offset), 8'(edge_index)};
      second = 1 + offset % 3;
      name = $sformatf("%0d-cycle reset, %s set up at apb_clk edge %0d after rst_n rose, %0d-cycle second reset at %.1f ns after edge 3",
                       length, access_name(write, address), edge_index, second, DRIVE + RESET_PHASE_STEP * offset);
      if (write && address != 12'h800)
        apb_write(12'(8 * 104), kernel_descriptor[104][31:0]);
      case_begin(name, errors_before);
      problem = "";

      @(posedge vif.apb_clk);
      core_pulse(length, DRIVE);
      fork
        begin
          if (edge_index > 1) begin
            @(posedge vif.apb_clk);
            #(DRIVE);
          end
          apb_access(write, address, wdata, data, error, 1);
        end
        begin
          repeat (3) @(posedge vif.apb_clk);
          core_pulse(second, DRIVE + RESET_PHASE_STEP * offset);
        end
      join
      if (write && address != 12'h800)
        kernel_descriptor[104] = {wdata, kernel_descriptor[104][31:0]};
      case_end(name, write, address, wdata, data, error, 0, write ? wdata : reset_value(address), errors_before,
               problem);
    endtask

    // A reset of up to three cycles just after an apb_clk edge, and an access set up at the first or second
    // edge after rst_n rises, which the core takes before the APB side sees the reset and withdraws it. A
    // second reset of 10 to 24 cycles begins 0.1 + 0.5p ns after edge 3 (p = 0 to 59), so the APB side sees
    // the core up at one to three edges in between. The first of them still sees the withdrawn request's
    // acknowledge, and the outcome is the model's.
    task medium_reset_case(int length, int edge_index, int second, int offset);
      logic [11:0] address;
      logic [31:0] wdata;
      logic [31:0] data;
      logic        error;
      bit          write;
      int          errors_before;
      string       name;
      string       problem;
      write = (length + edge_index) % 2;
      address = write ? 12'h800 : ready_register(offset + second);
      wdata = 32'(1 + (length + offset + second) % 15);
      name = $sformatf("%0d-cycle reset, %s set up at apb_clk edge %0d after rst_n rose, %0d-cycle second reset at %.1f ns after edge 3",
                       length, access_name(write, address), edge_index, second, DRIVE + RESET_PHASE_STEP * offset);
      case_begin(name, errors_before);
      problem = "";

      @(posedge vif.apb_clk);
      core_pulse(length, DRIVE);
      fork
        begin
          if (edge_index > 1) begin
            @(posedge vif.apb_clk);
            #(DRIVE);
          end
          apb_access(write, address, wdata, data, error, 1);
        end
        begin
          repeat (3) @(posedge vif.apb_clk);
          core_pulse(second, DRIVE + RESET_PHASE_STEP * offset);
        end
      join

      if (error === 1'b1) begin
        medium_errors++;
        if (model.last_error_run < RESET_ACCESS_CYCLES)
          medium_short_errors++;
      end
      if (!model.last_withdrawn)
        problem = {problem, ", not withdrawn"};

      // A write that ends with the error was made only before the second reset, which clears CTRL
      case_end(name, write, address, wdata, data, error, model.last_error_due,
               write ? (model.last_error_due ? 32'h0 : wdata) : reset_value(address), errors_before, problem);
    endtask

    // A core register access in flight when a reset begins, from the cycle before its setup edge to two
    // cycles after it. If the APB side sees the core in reset at six edges in a row it ends the access
    // with PSLVERR at the last of them. An access that it had finished before it saw the reset was made
    // before the reset.
    task flight_case(int length, int offset, bit write);
      logic [11:0] address;
      logic [31:0] wdata;
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] expected;
      logic        error;
      longint      fall_edge;
      longint      rise_edge;
      longint      down_edge;
      longint      up_edge;
      longint      end_edge;
      bit          seen;
      bit          error_due;
      int          errors_before;
      string       name;
      string       problem;
      address = (write || offset % 2 == 0) ? 12'h800 : ready_register(offset / 2);
      wdata = 32'(1 + (length + offset) % 15);
      name = $sformatf("%s in flight, %0d-cycle reset at %.2f ns after its setup cycle began",
                       access_name(write, address), length, 0.35 + RESET_PHASE_STEP * offset);
      apb_write(12'h800, 32'(offset % 16));
      previous = 32'(offset % 16);
      case_begin(name, errors_before);
      problem = "";

      @(posedge vif.apb_clk);
      #(DRIVE);
      fork
        apb_access(write, address, wdata, data, error, 1);
        begin
          #(0.25 + RESET_PHASE_STEP * offset);
          vif.rst_n = 0;
          fall_edge = model.apb_edge_count;
          repeat (length) @(posedge vif.clk);
          #(DRIVE);
          vif.rst_n = 1;
          rise_edge = model.apb_edge_count;
        end
      join

      // The APB side sees the core in reset from the third apb_clk edge after rst_n falls to the fourth
      // after it rises, and the access is withdrawn if it is still open at the first of them
      down_edge = fall_edge + 3;
      up_edge = rise_edge + 5;
      end_edge = model.last_setup_edge + apb_cycles;
      seen = end_edge > down_edge;
      error_due = seen && up_edge - down_edge >= 6;
      flight_errors += error === 1'b1;
      if (error === 1'b1 && end_edge != down_edge + 6)
        problem = {problem, $sformatf(", PSLVERR seen at apb_clk edge %0d after rst_n fell, expected %0d",
                                      end_edge - fall_edge, down_edge + 6 - fall_edge)};

      // A read answered before the APB side saw the reset returns the value before it, also where the
      // reset had reached the core registers before the APB side took the data
      if (!write && !seen && error === 1'b0) begin
        flight_early_reads++;
        flight_late_reads += model.last_read_after_reset;
      end
      if (!write && !seen)
        expected = (address == 12'h800) ? previous : reset_value(address);
      else
        expected = write ? ((seen && !error_due) ? wdata : 32'h0) : reset_value(address);
      case_end(name, write, address, wdata, data, error, error_due, expected, errors_before, problem);
    endtask

    // Cases from the second review of the plan, run at the end of the exits run: an exit that comes back
    // from the array a round trip after its iteration's context was issued, a status from the last
    // context, a bankless prefetch ahead of a start that misses, and descriptor commits against a waiting
    // prefetch or start
    task review_cases();
      int count;
      int loads;
      int kernel;

      // Exits that come back from the iteration in the exit stage, at II 1, 2, 3 and 64
      define_kernel(110, 1, 8, 1);
      define_kernel(111, 2, 4, 2);
      define_kernel(112, 3, 6, 0);
      define_kernel(113, 64, 3, 1);
      define_kernel(114, 1, 3, 2);
      array_exit_index = 0;
      array_exit_iteration = 9;
      start(110);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT, "II 1 exit from stage 1");
      array_exit_index = 1;
      array_exit_iteration = 5;
      start(111);
      wait_done();
      array_exit_index = 2;
      array_exit_iteration = 3;
      start(112);
      wait_done();
      array_exit_index = 40;
      array_exit_iteration = 1;
      start(113);
      wait_done();
      array_exit_index = 0;
      array_exit_iteration = 0;
      start(114);
      wait_done();
      clear_array();

      // A fault on the last context of the epilog
      array_last_status = 4'h6;
      plan_exit(3, 2);
      start(111);
      wait_done();
      scenario(model.last_done_status == DONE_ABORT, "status of the last context aborts the kernel");
      clear_array();
      plan_exit(0, 4);
      start(110);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT, "next kernel after a late status");
      clear_array();

      // Every bank pending and a bankless prefetch with a full FIFO: a start that misses still runs
      wait_quiet();
      for (int b = 0; b < banks; b++) begin
        define_kernel(120 + b, 2, 1, 0);
        prefetch(120 + b);
        wait_tag(b, TAG_PENDING, 120 + b);
      end
      define_kernel(118, 40, 2, 1);
      define_kernel(119, 5, 2, 1);
      prefetch(118);
      while (model.job_bursts(118) < 32 && !finished)
        tick();
      tick(200);
      scenario(model.job_bank(118) == -1 && model.job_bursts(118) == 32, "bankless prefetch with a full FIFO");
      count = model.loads_abandoned;
      plan_exit(2, 1);
      start(119);
      wait_done();
      scenario(model.last_done_kernel == 119 && model.last_done_status == DONE_EXIT, "start that misses behind a bankless prefetch");
      scenario(model.loads_abandoned == count + 1, "the bankless prefetch is abandoned");
      clear_array();

      // A commit of a bankless prefetch's kernel while another kernel runs: the old contexts never reach
      // a bank, and the next start loads the new descriptor
      wait_quiet();
      for (int b = 0; b < banks; b++) begin
        define_kernel(120 + b, 2, 1, 0);
        prefetch(120 + b);
        wait_tag(b, TAG_PENDING, 120 + b);
      end
      start(120);
      wait_first_context();
      define_kernel(118, 40, 2, 1);
      prefetch(118);
      while (model.job_bursts(118) < 32 && !finished)
        tick();
      tick(100);
      scenario(model.job_bank(118) == -1, "bankless prefetch before the commit");
      define_kernel(118, 20, 3, 2);
      tick(50);
      plan_exit(1, 1);
      wait_done();
      clear_array();
      tick(100);
      scenario(model.resident_bank(118) == -1, "no bank holds the committed kernel's old contexts");
      loads = model.loads_completed;
      plan_exit(7, 3);
      start(118);
      wait_done();
      scenario(model.run.ii == 20 && model.loads_completed == loads + 1, "start after the commit loads the new descriptor");
      clear_array();

      // A commit while a start that missed waits for its load: the load is abandoned and the start loads
      // the new descriptor and ends with its done pulse
      wait_quiet();
      kernel = 125;
      define_kernel(kernel, 64, 2, 1);
      count = model.loads_abandoned;
      plan_exit(5, 1);
      start(kernel);
      while (model.job_bursts(kernel) < 10 && !finished)
        tick();
      define_kernel(kernel, 12, 2, 1);
      wait_done();
      scenario(model.last_done_kernel == kernel && model.last_done_status == DONE_EXIT && model.run.ii == 12,
               "start waiting on a load whose descriptor was committed");
      scenario(model.loads_abandoned == count + 1, "the stale load is abandoned");
      clear_array();
      read_all_registers();
    endtask

    // One trial of the load-time search: does a start accepted this many cycles
    // after the prefetch run with the fixed latency?
    task load_trial(int kernel, int offset, output bit fixed_latency);
      longint accepted;
      define_kernel(kernel, 64, 1, 0);
      wait_quiet();
      prefetch(kernel);
      accepted = model.last_accept_edge;
      while (model.now + 1 < accepted + offset - 1)
        tick();
      plan_exit(0, 0);
      start(kernel);
      scenario(model.last_accept_edge == accepted + offset, "load trial start not accepted on time");
      wait_done();
      fixed_latency = (model.last_start_latency == 6);
    endtask

    // Sustained workload: every next kernel is prefetched while the current one runs
    task test_workload();
      int  kernel;
      int  low;
      int  high;
      int  middle;
      bit  fixed_latency;
      int  rate;
      longint latency;

      // load time of 64 contexts: earliest start after the prefetch that runs with latency 6
      low = 1000;
      high = 2200;
      load_trial(49, high, fixed_latency);
      scenario(fixed_latency, "a 64-context load takes over 2,200 cycles");
      while (high - low > 1) begin
        middle = (low + high) / 2;
        load_trial(49, middle, fixed_latency);
        if (fixed_latency)
          high = middle;
        else
          low = middle;
      end
      $display("FIGURE kernel_load_cycles %0d", high);
      scenario(high <= 2100, "64-context load over 2,100 cycles");

      for (int k = 50; k < 55; k++)
        define_kernel(k, 64, 4, 2);
      clear_array();
      wait_quiet();
      model.stat_contexts = 0;
      model.stat_span = 0;
      model.stat_gap = 0;
      model.last_run_display = -1;
      prefetch(50);
      start(50);

      // With one bank the next kernel has no bank while the current one runs, so its load overlaps nothing
      for (int k = 51; k < 55; k++) begin
        wait_running(k - 1);
        prefetch(k);
        start(k);
        if (banks > 1)
          wait_tag(model.job_bank(k), TAG_PENDING, k);
        plan_exit(17, 0);
        wait_next_done();
        clear_array();
      end
      wait_running(54);
      plan_exit(40, 2);
      wait_done();
      rate = int'((100 * model.stat_contexts) / model.stat_span);
      $display("FIGURE context_rate_pct %0d", rate);
      $display("FIGURE kernel_gap_cycles %0d", model.stat_gap);
      scenario(model.stat_contexts == model.stat_span, "context rate below 100%");

      // start latency of a resident kernel
      wait_quiet();
      plan_exit(5, 1);
      start(54);
      wait_done();
      latency = model.last_start_latency;
      $display("FIGURE start_latency_cycles %0d", latency);
      scenario(latency == 6, "start latency of a resident kernel");
      read_all_registers();

      // Loads past 255, so that the low byte of every counter wraps into the next
      for (int k = 0; k <= banks; k++)
        define_kernel(56 + k, 1, 1, 0);
      plan_exit(0, 0);
      for (int n = 0; n < 260 && !finished; n++) begin
        kernel = 56;
        while (model.resident_bank(kernel) >= 0)
          kernel++;
        start(kernel);
        wait_done();
      end
      clear_array();
      read_all_registers();
      scenario(model.loads_count > 255, "loads past 255");
    endtask

    // A prefetch without a bank waits for one forever when nothing runs: start its kernel
    task settle_loader();
      int kernel;
      kernel = model.active_kernel();
      if (kernel >= 0 && model.job_bank(kernel) == -1) begin
        wait_done();
        plan_exit(0, 1);
        status_index = -1;
        start(kernel);
        wait_done();
      end
    endtask

    // Random commands, exits, aborts and register reads
    task test_random();
      int kernels[$];
      kernels = '{110, 111, 112, 113, 114, 115};
      exit_noise = 1;
      status_noise = 1;
      foreach (kernels[i])
        define_kernel(kernels[i], rng.chance(30) ? 64 : rng.range(1, 24), rng.range(1, 16), rng.range(0, 15),
                      !rng.chance(8));
      for (int step = 0; step < 60; step++) begin
        int kernel;
        int action;
        kernel = kernels[rng.below(kernels.size())];
        action = rng.below(100);
        if (action < 45) begin
          // no start may queue behind a running kernel while a bankless prefetch waits
          if (model.job_bank(model.active_kernel()) == -1 && model.kernel_busy())
            wait_done();
          plan_exit(rng.below(kernel_ii(kernel)), rng.below(4));
          if (rng.chance(15)) begin
            status_value = 4'(rng.range(1, 15));
            status_index = rng.below(kernel_ii(kernel));
            status_wraps = rng.below(4);
          end else begin
            status_index = -1;
          end
          if (status_index < 0 && lost_rng.chance(exit_lost_pct)) begin
            status_value = 4'(lost_rng.range(1, 15));
            status_index = exit_index;
            status_wraps = exit_wraps;
          end
          start(kernel);
          tick(12);
          if (rng.chance(60))
            wait_done();
        end else if (action < 80) begin
          // prefetches only to a free loader and away from a kernel's end
          if (model.kernel_busy() && model.run.exit_taken)
            wait_done();
          // behind a bankless prefetch with nothing running, one that needs a load is dropped
          if (vif.vliw_cmd_ready === 1'b1 &&
              (model.loader_free() || (model.bankless_job() >= 0 && !model.kernel_busy())))
            prefetch(kernel);
        end else if (action < 90) begin
          apb_peek(12'(12'h810 + 4 * rng.below(banks)));
          apb_peek(12'h824);
          apb_peek(12'h808);
        end else if (action < 95) begin
          settle_loader();
          wait_quiet();
          arm_error(kernel, rng.below(2 * kernel_ii(kernel)), rng.below(16), rng.range(1, 4));
        end else begin
          settle_loader();
          wait_quiet();
          define_kernel(kernel, rng.chance(30) ? 64 : rng.range(1, 24), rng.range(1, 16), rng.range(0, 15));
        end
        tick(rng.below(40));
      end
      wait_done();
      settle_loader();
      clear_array();
      exit_noise = 0;
      status_noise = 0;
      wait_quiet();
      read_all_registers();
    endtask

    // A kernel whose exit and nonzero status come back at one edge
    task lose_exit(int kernel, logic [3:0] status);
      int lost;
      lost = model.exits_lost;
      plan_exit(2, 2);
      status_value = status;
      status_index = 2;
      status_wraps = 2;
      start(kernel);
      wait_done();
      clear_array();
      scenario(model.exits_lost == lost + 1 && model.last_done_status == DONE_ABORT, "exit and status at one edge");
    endtask

    // Kernel 81 has II 64 and one stage, so it takes an exit or a status at any edge for a while
    task run_long();
      start(81);
      wait_first_context();
      tick(8);
    endtask

    // An ERROR access with exit and status driven for one edge, offset from the edge at which the core
    // makes the access. That edge follows from the apb_clk edge that ends the setup cycle.
    task error_access_at(bit write, logic [31:0] wdata, int offset, logic [3:0] status, output logic [31:0] data);
      logic error;
      tick(40);
      setup_end_now = -1;
      fork
        apb_access(write, 12'h808, wdata, data, error);
        begin
          while (setup_end_now < 0)
            @(posedge vif.clk);
          exit_edge = setup_end_now + CORE_ACCESS_EDGES + offset;
          status_edge = setup_end_now + CORE_ACCESS_EDGES + offset;
          edge_status = status;
        end
      join
      scenario(error === 1'b0 && apb_cycles == CORE_ACCESS_CYCLES, "ERROR access timed against an exit");
      exit_edge = -1;
      status_edge = -1;
    endtask

    // ERROR[3]: set by an exit lost to an abort, read, cleared, raced against its clear and reset
    task test_exit_lost();
      logic [31:0] data;
      define_kernel(80, 4, 3, 1);
      define_kernel(81, 64, 1, 0);

      // the set, and a clear of bit 3 alone
      lose_exit(80, 4'h5);
      apb_read(12'h808, data);
      scenario(data[3] && data[1] && data[19:16] == 4'h5, "ERROR records the exit lost to the abort");
      apb_write(12'h808, 32'h8);
      apb_read(12'h808, data);
      scenario(!data[3] && data[1], "ERROR[3] clears alone");
      apb_write(12'h808, 32'h2);

      // an exit alone and an abort alone
      plan_exit(1, 2);
      start(80);
      wait_done();
      scenario(model.last_done_status == DONE_EXIT, "exit without a status");
      clear_array();
      apb_read(12'h808, data);
      scenario(!data[3], "ERROR[3] after an exit without a status");
      status_value = 4'h3;
      status_index = 1;
      status_wraps = 1;
      start(80);
      wait_done();
      scenario(model.last_done_status == DONE_ABORT, "abort without an exit");
      clear_array();
      apb_read(12'h808, data);
      scenario(!data[3] && data[1], "ERROR[3] after an abort without an exit");

      // exit and status one edge apart, either way round
      for (int order = 0; order < 2; order++) begin
        run_long();
        exit_edge = model.now + 3 + order;
        status_edge = model.now + 4 - order;
        edge_status = 4'h9;
        wait_done();
        clear_array();
        scenario(model.last_done_status == DONE_ABORT, "exit and status one edge apart");
        apb_read(12'h808, data);
        scenario(!data[3], $sformatf("ERROR[3] after %s one edge apart", order ? "status and exit" : "exit and status"));
      end

      // a status while array_exit stays high after its exit was taken
      exit_hold = 1;
      run_long();
      status_edge = model.now + 3;
      edge_status = 4'h4;
      wait_done();
      clear_array();
      apb_read(12'h808, data);
      scenario(!data[3], "ERROR[3] after a status with an exit already taken");

      // Reads against the lost exit: the read returns ERROR[3] as it stood before the edge at which the
      // core takes the data, and ERROR[1] follows one edge after ERROR[3]
      apb_write(12'h808, 32'ha);
      for (int offset = -2; offset <= 0; offset++) begin
        run_long();
        error_access_at(0, 0, offset, 4'h6, data);
        wait_done();
        scenario(data[3] == (offset < 0) && data[1] == (offset < -1),
                 $sformatf("ERROR reads %h with the exit lost at offset %0d from the read", data, offset));
        apb_write(12'h808, 32'ha);
      end

      // W1C against the lost exit: at the edge before the write the clear wins, at the write's own edge
      // and after it the event does
      for (int offset = -1; offset <= 1; offset++) begin
        lose_exit(80, 4'hc);
        run_long();
        error_access_at(1, 32'h8, offset, 4'h7, data);
        wait_done();
        apb_read(12'h808, data);
        scenario(data[3] == (offset >= 0),
                 $sformatf("ERROR[3] is %b after a clear with the exit lost at offset %0d from it", data[3], offset));
      end
      scenario(model.exit_lost_races == 1, "one clear met an exit lost at its own edge");

      // a write of 1 to bits 0 to 2 leaves bit 3
      apb_write(12'h808, 32'h7);
      apb_read(12'h808, data);
      scenario(data[3] && data[2:0] == 3'b000, "ERROR[3] holds through a clear of bits 0 to 2");

      // core reset, long enough for the APB side to see it before vliw_cmd_ready rises again
      vif.rst_n = 0;
      tick(30);
      vif.rst_n = 1;
      while (!model.core_out() && !finished)
        tick();
      starts_issued = model.done_seen;
      apb_read(12'h808, data);
      scenario(data == 32'h0, "ERROR after a core reset");
      lose_exit(80, 4'h1);
      apb_read(12'h808, data);
      scenario(data[3], "ERROR[3] after a core reset and a new exit lost");
    endtask

    // STATUS reads, back to back, each kept with the edge at which the core takes its data
    task read_status_loop();
      logic [31:0] data;
      while (status_reading) begin
        apb_read(12'h804, data);
        scenario(apb_cycles == CORE_ACCESS_CYCLES,
                 $sformatf("STATUS read took %0d access cycles, expected %0d", apb_cycles, CORE_ACCESS_CYCLES));
        status_edges.push_back(setup_end_now + CORE_ACCESS_EDGES);
        status_reads.push_back(data);
      end
    endtask

    // Checks the reads whose data the core took at edges first to last against one value, and counts
    // those that fell at each offset from the edge target
    task expect_status(longint first, longint last, logic [31:0] value, longint target, ref int hits[int],
                       input string where);
      foreach (status_edges[i]) begin
        if (status_edges[i] < first || status_edges[i] > last)
          continue;
        if (hits.exists(int'(status_edges[i] - target)))
          hits[int'(status_edges[i] - target)]++;
        scenario(status_reads[i] === value,
                 $sformatf("STATUS reads %h with its data taken at edge %0d, %0d from %s, expected %h",
                           status_reads[i], status_edges[i], status_edges[i] - target, where, value));
      end
    endtask

    function string hit_list(int hits[int]);
      string text;
      text = "";
      for (int offset = -8; offset <= 8; offset++)
        if (hits.exists(offset))
          text = {text, $sformatf(" %0d:%0d", offset, hits[offset])};
      return text;
    endfunction

    function bit every_offset(int hits[int]);
      foreach (hits[offset])
        if (hits[offset] < HANDOVER_HITS)
          return 0;
      return 1;
    endfunction

    // STATUS[1] through the cycle in which a waiting start's load is handed to the loader. The reads run
    // back to back, about 57 core cycles apart, while the scenario is moved one core cycle at a time
    // against them. The phase of the two clocks shifts from one trial to the next, so the sweep goes on
    // until reads have taken their data at every offset around the handover.
    task test_status_handover();
      int kernel_a;
      int kernel_k;
      int kernel_p;
      int kernel_q;
      int done_hits[int];
      int drain_hits[int];
      int free_hits[int];
      int abandon_hits[int];
      int fillers[$];
      int errors;
      int abandoned;
      int trials[4];
      // Room for four full sweeps of about 600 cycles a trial, so a sweep that misses an offset says so
      vif.watchdog_cycles += 1600000;
      trials = '{0, 0, 0, 0};
      kernel_a = 130;
      kernel_k = 131;
      kernel_p = 132;
      kernel_q = 133;
      for (int offset = -2; offset <= 3; offset++)
        done_hits[offset] = 0;
      for (int offset = -6; offset <= -1; offset++) begin
        drain_hits[offset] = 0;
        free_hits[offset] = 0;
        abandon_hits[offset] = 0;
      end
      define_kernel(kernel_a, 1, 1, 0);

      // A runs and K, not resident, waits behind it in the command register. The done pulse of A is in
      // the cycle that ends at edge N, K is taken at N and its load is handed over in the cycle after.
      for (int trial = 0; trial < HANDOVER_TRIALS && !finished && !every_offset(done_hits); trial++) begin
        int delay;
        longint done_edge;
        delay = trial % HANDOVER_SPAN;
        trials[0]++;
        plan_exit(0, 30);
        if (model.resident_bank(kernel_a) < 0) begin
          start(kernel_a);
          wait_done();
        end
        define_kernel(kernel_k, 2, 1, 0);
        wait_quiet();
        status_edges.delete();
        status_reads.delete();
        status_reading = 1;
        @(posedge vif.apb_clk);
        #(DRIVE);
        fork
          read_status_loop();
          begin
            tick(delay);
            start(kernel_a);
            start(kernel_k);
            wait_next_done();
            done_edge = model.last_done_seen_cycle;
            wait_done();
            status_reading = 0;
          end
        join
        expect_status(done_edge - 2, done_edge, 32'h5, done_edge, done_hits, "the done pulse of A");
        expect_status(done_edge + 1, done_edge + 30, 32'h3, done_edge, done_hits, "the done pulse of A");
      end

      // K waits behind a prefetch of P. With an AXI error in P's first burst, K's load is handed over
      // after the drain, and without one, after P completes. The offsets count from the edge that ends
      // the first cycle in which K's first address is presented, four edges after the handover cycle ends.
      for (int error = 1; error >= 0; error--) begin
        for (int trial = 0; trial < HANDOVER_TRIALS && !finished && !every_offset(error ? drain_hits : free_hits);
             trial++) begin
          int delay;
          longint accepted;
          longint first_address;
          delay = trial % HANDOVER_SPAN;
          trials[error ? 1 : 2]++;
          plan_exit(0, 30);
          define_kernel(kernel_p, 8, 2, 1);
          define_kernel(kernel_k, 2, 1, 0);
          wait_quiet();
          errors = vif.errors_injected;
          if (error)
            arm_error(kernel_p, 0, 4, 1);
          status_edges.delete();
          status_reads.delete();
          status_reading = 1;
          first_address = -1;
          @(posedge vif.apb_clk);
          #(DRIVE);
          fork
            read_status_loop();
            begin
              tick(delay);
              command(OP_PREFETCH, kernel_p);
              start(kernel_k);
              accepted = model.now;
              wait_done();
              status_reading = 0;
            end
            while (status_reading) begin
              tick();
              if (first_address < 0 && model.pins.arvalid === 1'b1 && model.pins.araddr == burst_address(kernel_k, 0))
                first_address = model.now;
            end
          join
          scenario(first_address > accepted, "K sends its first address after its start");
          scenario(vif.errors_injected == errors + error, "error injected in the load of P");
          if (error) begin
            expect_status(accepted + 2, first_address + 20, 32'h3, first_address, drain_hits,
                          "K's first address after a drain");
            apb_write(12'h808, 32'h1);
          end else begin
            expect_status(accepted + 2, first_address + 20, 32'h3, first_address, free_hits,
                          "K's first address after a load");
          end
        end
      end

      // K misses while every bank is pending and the loader holds a bankless prefetch of Q with bursts
      // outstanding. K abandons it, and its load is handed over in the cycle in which Q's drain ends.
      empty_banks();
      for (int b = 0; b < banks; b++) begin
        fillers.push_back(kernel_q + 1 + b);
        define_kernel(kernel_q + 1 + b, 2, 1, 0);
        prefetch(kernel_q + 1 + b);
        wait_quiet();
      end
      define_kernel(kernel_q, 20, 2, 1);
      for (int trial = 0; trial < HANDOVER_TRIALS && !finished && !every_offset(abandon_hits); trial++) begin
        int delay;
        longint accepted;
        longint first_address;
        delay = trial % HANDOVER_SPAN;
        trials[3]++;
        plan_exit(0, 30);
        define_kernel(kernel_k, 2, 1, 0);
        wait_quiet();
        if (!(model.tag_state(0) == TAG_PENDING && model.tag_kernel(0) == fillers[0])) begin
          prefetch(fillers[0]);
          wait_quiet();
        end
        abandoned = model.loads_abandoned;
        status_edges.delete();
        status_reads.delete();
        status_reading = 1;
        first_address = -1;
        @(posedge vif.apb_clk);
        #(DRIVE);
        fork
          read_status_loop();
          begin
            tick(delay);
            command(OP_PREFETCH, kernel_q);
            tick(30);
            start(kernel_k);
            accepted = model.now;
            wait_done();
            status_reading = 0;
          end
          while (status_reading) begin
            tick();
            if (first_address < 0 && model.pins.arvalid === 1'b1 && model.pins.araddr == burst_address(kernel_k, 0))
              first_address = model.now;
          end
        join
        scenario(first_address > accepted, "K sends its first address after its start");
        scenario(model.loads_abandoned == abandoned + 1, "K abandons the bankless prefetch of Q");
        expect_status(accepted + 2, first_address + 20, 32'h3, first_address, abandon_hits,
                      "K's first address after an abandoned prefetch's drain");
      end

      $display("status_handover: %0d trials, reads per offset from the done pulse:%s", trials[0], hit_list(done_hits));
      $display("status_handover: %0d trials, reads per offset from K's first address after a drain:%s", trials[1],
               hit_list(drain_hits));
      $display("status_handover: %0d trials, reads per offset from K's first address after a load:%s", trials[2],
               hit_list(free_hits));
      $display("status_handover: %0d trials, reads per offset from K's first address after an abandoned prefetch's drain:%s",
               trials[3], hit_list(abandon_hits));
      scenario(every_offset(done_hits), "STATUS reads missed an offset from the done pulse");
      scenario(every_offset(drain_hits), "STATUS reads missed an offset from the first address after a drain");
      scenario(every_offset(free_hits), "STATUS reads missed an offset from the first address after a load");
      scenario(every_offset(abandon_hits),
               "STATUS reads missed an offset from the first address after an abandoned prefetch's drain");
      clear_array();
    endtask

    task finish_run();
      finished = 1;
      if (model.errors == 0) begin
        $display("test %s seed %0d: %0d cycles, %0d kernels, %0d loads, %0d bursts", test_name, seed, model.now,
                 model.done_seen, model.loads_completed, model.bursts_seen);
        $display("BENCH PASS");
      end else begin
        $display("test %s seed %0d: %0d errors", test_name, seed, model.errors);
        $display("BENCH FAIL");
        $fatal(1);
      end
      $finish;
    endtask


    // test_name may list several tests, separated by commas, that run one after another
    task run();
      string tests[$];
      int    from;
      vif.watchdog_cycles = 500000;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      power_up();
      foreach (tests[i]) begin
        if (i > 0) begin
          clear_array();
          wait_quiet();
        end
        case (tests[i])
          "normal":       test_normal();
          "exits":        test_exits();
          "abort":        test_abort();
          "prefetch":     test_prefetch();
          "pend_choice":  test_pend_choice();
          "axi_error":    test_axi_error();
          "fault_choice": test_fault_choice();
          "abandon_fault": test_abandon_fault();
          "backpressure": test_backpressure();
          "rewrite":      test_rewrite();
          "commit_end":   test_commit_end();
          "apb":          test_apb();
          "resets":       test_resets();
          "reset_ready":  test_reset_ready();
          "reset_read":   test_reset_read();
          "workload":     test_workload();
          "random":       test_random();
          "exit_lost":    test_exit_lost();
          "status_handover": test_status_handover();
          default:        model.fail($sformatf("unknown test %s", tests[i]));
        endcase
      end
      wait_quiet();
      read_all_registers();
      tick(20);
      finish_run();
    endtask

  endclass

endpackage
