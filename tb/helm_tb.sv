// Self-checking top-level testbench of helm_cfg
`timescale 1ns/1ps
`include "helm_config.vh"
module helm_tb;
  import helm_model_pkg::*;
  import helm_bench_pkg::*;

  localparam int BANKS = `HELM_BANKS;
  localparam real APB_PERIOD = 10.0;

  real period_ns = 1.0582;

  // Run settings
  string       test_name;
  int          seed;
  logic [31:0] memory_seed;
  helm_model   model;
  helm_bench   bench;
  helm_random  noise;

  helm_bench_if bus ();

  helm_cfg dut (
    .clk              (bus.clk),
    .rst_n            (bus.rst_n),
    .apb_clk          (bus.apb_clk),
    .apb_rst_n        (bus.apb_rst_n),
    .scan_en          (bus.scan_en),
    .test_mode        (bus.test_mode),
    .scan_in          (bus.scan_in),
    .scan_out         (bus.scan_out),
    .cfg_word         (bus.cfg_word),
    .cfg_valid        (bus.cfg_valid),
    .array_exit       (bus.array_exit),
    .array_status     (bus.array_status),
    .vliw_cmd_valid   (bus.vliw_cmd_valid),
    .vliw_cmd_ready   (bus.vliw_cmd_ready),
    .vliw_cmd_op      (bus.vliw_cmd_op),
    .vliw_cmd_kernel  (bus.vliw_cmd_kernel),
    .vliw_done_valid  (bus.vliw_done_valid),
    .vliw_done_status (bus.vliw_done_status),
    .vliw_array_mode  (bus.vliw_array_mode),
    .axi_arvalid      (bus.axi_arvalid),
    .axi_arready      (bus.axi_arready),
    .axi_araddr       (bus.axi_araddr),
    .axi_arlen        (bus.axi_arlen),
    .axi_arsize       (bus.axi_arsize),
    .axi_arburst      (bus.axi_arburst),
    .axi_arid         (bus.axi_arid),
    .axi_rvalid       (bus.axi_rvalid),
    .axi_rready       (bus.axi_rready),
    .axi_rdata        (bus.axi_rdata),
    .axi_rresp        (bus.axi_rresp),
    .axi_rlast        (bus.axi_rlast),
    .axi_rid          (bus.axi_rid),
    .ldst_in          (bus.ldst_in),
    .ldst_out         (bus.ldst_out),
    .apb_psel         (bus.apb_psel),
    .apb_penable      (bus.apb_penable),
    .apb_pwrite       (bus.apb_pwrite),
    .apb_paddr        (bus.apb_paddr),
    .apb_pwdata       (bus.apb_pwdata),
    .apb_prdata       (bus.apb_prdata),
    .apb_pready       (bus.apb_pready),
    .apb_pslverr      (bus.apb_pslverr)
  );

  helm_axi_memory u_memory (
    .clk             (bus.clk),
    .rst_n           (bus.rst_n),
    .seed            (memory_seed),
    .stall_enable    (bus.stall_enable),
    .error_enable    (bus.error_enable),
    .error_address   (bus.error_address),
    .error_beat      (bus.error_beat),
    .error_kind      (bus.error_kind),
    .address_block   (bus.address_block),
    .stray_beat      (bus.stray_beat),
    .errors_injected (bus.errors_injected),
    .bursts_accepted (bus.bursts_accepted),
    .axi_arvalid     (bus.axi_arvalid),
    .axi_arready     (bus.axi_arready),
    .axi_araddr      (bus.axi_araddr),
    .axi_arid        (bus.axi_arid),
    .axi_rvalid      (bus.axi_rvalid),
    .axi_rready      (bus.axi_rready),
    .axi_rdata       (bus.axi_rdata),
    .axi_rresp       (bus.axi_rresp),
    .axi_rlast       (bus.axi_rlast),
    .axi_rid         (bus.axi_rid)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    memory_seed = mix32(32'(seed) ^ 32'h4e11_0c0f);
    model = new(memory_seed, BANKS);
    model.verbose = $test$plusargs("verbose");
    bench = new(bus, model, seed, BANKS, test_name);
    noise = new(64'(seed) * 64'd104729 + 64'd3);
    bus.watchdog_cycles = 3000000;
    bus.clk = 0;
    bus.apb_clk = 0;
    // Resets start high and fall before the first edge, so that the synchronizers see their asynchronous assert
    bus.rst_n = 1;
    bus.apb_rst_n = 1;
    bus.scan_en = 0;
    bus.test_mode = 0;
    bus.scan_in = 0;
    bus.array_exit = 0;
    bus.array_status = 0;
    bus.vliw_cmd_valid = 0;
    bus.vliw_cmd_op = 0;
    bus.vliw_cmd_kernel = 0;
    bus.ldst_in = 0;
    bus.apb_psel = 0;
    bus.apb_penable = 0;
    bus.apb_pwrite = 0;
    bus.apb_paddr = 0;
    bus.apb_pwdata = 0;
    bus.stall_enable = 0;
    bus.error_enable = 0;
    bus.error_address = 0;
    bus.error_beat = 0;
    bus.error_kind = 1;
    bus.address_block = 0;
    bus.stray_beat = 0;
    fork
      begin
        #(0.01);
        bus.rst_n = 0;
        bus.apb_rst_n = 0;
      end
      forever #(period_ns / 2.0) bus.clk = ~bus.clk;
      begin
        #(3.3);
        forever #(APB_PERIOD / 2.0) bus.apb_clk = ~bus.apb_clk;
      end
      begin
        #(0.05);
        bench.run();
      end
    join
  end

  // Model step at every edge; the pins hold the cycle just ended
  helm_pins_t pins;

  always @(posedge bus.clk) begin
    pins.rst_n = bus.rst_n;
    pins.cmd_valid = bus.vliw_cmd_valid;
    pins.cmd_ready = bus.vliw_cmd_ready;
    pins.cmd_op = bus.vliw_cmd_op;
    pins.cmd_kernel = bus.vliw_cmd_kernel;
    pins.array_exit = bus.array_exit;
    pins.array_status = bus.array_status;
    pins.cfg_valid = bus.cfg_valid;
    pins.cfg_word = bus.cfg_word;
    pins.done_valid = bus.vliw_done_valid;
    pins.done_status = bus.vliw_done_status;
    pins.array_mode = bus.vliw_array_mode;
    pins.arvalid = bus.axi_arvalid;
    pins.arready = bus.axi_arready;
    pins.araddr = bus.axi_araddr;
    pins.arlen = bus.axi_arlen;
    pins.arsize = bus.axi_arsize;
    pins.arburst = bus.axi_arburst;
    pins.arid = bus.axi_arid;
    pins.rvalid = bus.axi_rvalid;
    pins.rready = bus.axi_rready;
    pins.rresp = bus.axi_rresp;
    pins.rlast = bus.axi_rlast;
    pins.rid = bus.axi_rid;
    pins.ldst_in = bus.ldst_in;
    pins.ldst_out = bus.ldst_out;
    model.step(pins);
    if (!bench.finished && (model.now > bus.watchdog_cycles || model.errors >= model.error_limit)) begin
      if (model.now > bus.watchdog_cycles)
        model.fail($sformatf("watchdog: test %s still running", test_name));
      bench.finish_run();
    end
  end

  // The APB side's own view of the core reset
  always @(negedge bus.rst_n)
    model.core_pin_low();

  // APB reset keeps apb_pready low
  int apb_reset_edges = 0;

  always @(posedge bus.apb_clk) begin
    model.apb_edge(bus.rst_n, bus.test_mode);
    if (bus.apb_rst_n !== 1'b1) begin
      apb_reset_edges++;
      bench.apb_out_edges = 0;
    end else begin
      apb_reset_edges = 0;
      bench.apb_out_edges++;
    end
    if (apb_reset_edges >= 4 && bus.apb_pready !== 1'b0)
      model.fail("apb_pready high in APB reset");
  end

  // Array model and load/store traffic, driven a little after each edge
  always @(posedge bus.clk) begin
    helm_issue_t s;
    helm_issue_t executing;
    logic        exit_drive;
    logic [3:0]  status_drive;
    logic [31:0] r;
    #(DRIVE);
    s = model.current_issue();
    exit_drive = bench.exit_hold;
    if (bench.exit_index >= 0 && model.exit_acceptable_now() && s.index == bench.exit_index % model.run.ii &&
        model.run.wraps >= bench.exit_wraps)
      exit_drive = 1;
    if (bench.exit_noise && !model.exit_acceptable_now() && model.quiet_array_now() && noise.chance(30))
      exit_drive = 1;
    status_drive = bench.status_hold ? bench.status_value : 4'h0;
    if (bench.status_index >= 0 && model.status_acceptable_now() && s.index == bench.status_index % model.run.ii &&
        model.run.wraps >= bench.status_wraps)
      status_drive = bench.status_value;
    if (bench.status_noise && !model.status_acceptable_now() && model.quiet_array_now() && noise.chance(20)) begin
      r = noise.word();
      status_drive = r[3:0] | 4'h1;
    end
    // The context that the array executes in the coming cycle, and whether it is the kernel's last
    executing = model.issue_at(model.now - 4);
    if (bench.array_exit_index >= 0 && model.exit_acceptable_now() && executing.valid &&
        executing.index == bench.array_exit_index && executing.mask[model.run.exit_stage] &&
        model.iteration_of(executing, model.run.exit_stage) == bench.array_exit_iteration)
      exit_drive = 1;
    if (bench.array_last_status != 4'h0 && model.status_acceptable_now() && executing.valid &&
        !model.issue_at(model.now - 3).valid)
      status_drive = bench.array_last_status;
    if (model.now + 1 == bench.exit_edge)
      exit_drive = 1;
    if (model.now + 1 == bench.status_edge)
      status_drive = bench.edge_status;
    bus.array_exit = exit_drive;
    bus.array_status = status_drive;
    for (int i = 0; i < 32; i++)
      bus.ldst_in[32 * i +: 32] = noise.word();
  end

endmodule
