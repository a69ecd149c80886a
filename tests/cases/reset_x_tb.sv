// Four-state reset bench: control outputs of helm_cfg from power-up X through each reset
`timescale 1ns/1ps

// One design from power-up X, with either reset or both. Control outputs are
// the core's handshakes and valids, the five enables of every FU word at
// cfg_word (bits 59:55 of each 64-bit word) and the APB completion signals:
//
//   core: cfg_valid, cfg_word enables, vliw_cmd_ready, vliw_done_valid,
//         vliw_done_status, vliw_array_mode, axi_arvalid, axi_rready
//   APB:  apb_pready, apb_pslverr
//
// A domain that is never reset may stay X, so only the outputs of the domains
// that were reset are checked, from the fourth edge of reset on.
module reset_x_case #(
    parameter string NAME = "both",
    parameter bit CORE_RESET = 1,
    parameter bit APB_RESET = 1
) (
    output int findings,
    output int checks,
    output bit done
);

  localparam real CORE_PERIOD = 1.0582;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int AFTER_APB_CYCLES = 32;

  logic          clk = 0;
  logic          apb_clk = 0;
  logic          rst_n = !CORE_RESET;
  logic          apb_rst_n = !APB_RESET;
  logic [18:0]   scan_out;
  logic [4095:0] cfg_word;
  logic [3:0]    cfg_valid;
  logic          vliw_cmd_ready;
  logic          vliw_done_valid;
  logic [1:0]    vliw_done_status;
  logic          vliw_array_mode;
  logic          axi_arvalid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic [3:0]    axi_arid;
  logic          axi_rready;
  logic [1023:0] ldst_out;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  helm_cfg dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (19'd0),
    .scan_out         (scan_out),
    .cfg_word         (cfg_word),
    .cfg_valid        (cfg_valid),
    .array_exit       (1'b0),
    .array_status     (4'd0),
    .vliw_cmd_valid   (1'b0),
    .vliw_cmd_ready   (vliw_cmd_ready),
    .vliw_cmd_op      (1'b0),
    .vliw_cmd_kernel  (8'd0),
    .vliw_done_valid  (vliw_done_valid),
    .vliw_done_status (vliw_done_status),
    .vliw_array_mode  (vliw_array_mode),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b0),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arid         (axi_arid),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rdata        (128'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .axi_rid          (4'd0),
    .ldst_in          (1024'd0),
    .ldst_out         (ldst_out),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Enables of every FU word
  logic [319:0] enables;
  always_comb begin
    for (int word = 0; word < 64; word++) begin
      enables[5*word +: 5] = cfg_word[64*word + 55 +: 5];
    end
  end

  bit core_armed = 0;
  bit apb_armed = 0;
  int core_edges = 0;
  int apb_edges = 0;

  task automatic report(input string signal, input string value);
    findings++;
    if (findings <= 20) begin
      $display("X %s: %s = %s at %0t ps (%s)", NAME, signal, value, $time,
               (CORE_RESET && !rst_n) || (APB_RESET && !apb_rst_n) ? "in reset" : "after reset");
    end
  endtask

  // Sampled away from the edges, on the falling edge of each domain's clock
  always @(negedge clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(cfg_valid)) report("cfg_valid", $sformatf("%b", cfg_valid));
      if ($isunknown(enables)) begin
        for (int word = 0; word < 64; word++) begin
          if ($isunknown(enables[5*word +: 5])) begin
            report($sformatf("cfg_word[%0d:%0d]", 64*word + 59, 64*word + 55),
                   $sformatf("%b", enables[5*word +: 5]));
          end
        end
      end
      if ($isunknown(vliw_cmd_ready)) report("vliw_cmd_ready", $sformatf("%b", vliw_cmd_ready));
      if ($isunknown(vliw_done_valid)) report("vliw_done_valid", $sformatf("%b", vliw_done_valid));
      if ($isunknown(vliw_done_status)) report("vliw_done_status", $sformatf("%b", vliw_done_status));
      if ($isunknown(vliw_array_mode)) report("vliw_array_mode", $sformatf("%b", vliw_array_mode));
      if ($isunknown(axi_arvalid)) report("axi_arvalid", $sformatf("%b", axi_arvalid));
      if ($isunknown(axi_rready)) report("axi_rready", $sformatf("%b", axi_rready));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      checks++;
      if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  always @(posedge clk) begin
    if (CORE_RESET && !rst_n) begin
      core_edges++;
      core_armed <= core_edges >= 4;
    end
  end

  always @(posedge apb_clk) begin
    if (APB_RESET && !apb_rst_n) begin
      apb_edges++;
      apb_armed <= apb_edges >= 4;
    end
  end

  // Reset pins are low from power-up
  initial begin
    findings = 0;
    checks = 0;
    done = 0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #1;
    rst_n = 1;
    apb_rst_n = 1;
    repeat (AFTER_APB_CYCLES) @(posedge apb_clk);
    done = 1;
  end

endmodule

module reset_x_tb;

  int core_findings, apb_findings, both_findings;
  int core_checks, apb_checks, both_checks;
  bit core_done, apb_done, both_done;

  reset_x_case #(.NAME("core reset"), .CORE_RESET(1), .APB_RESET(0)) u_core (
    .findings(core_findings), .checks(core_checks), .done(core_done));
  reset_x_case #(.NAME("APB reset"), .CORE_RESET(0), .APB_RESET(1)) u_apb (
    .findings(apb_findings), .checks(apb_checks), .done(apb_done));
  reset_x_case #(.NAME("both resets"), .CORE_RESET(1), .APB_RESET(1)) u_both (
    .findings(both_findings), .checks(both_checks), .done(both_done));

  // The core of the APB case is never reset, so its assertions see X
  initial $assertoff(0, u_apb);

  initial begin
    wait (core_done && apb_done && both_done);
    $display("core reset: %0d samples, %0d X", core_checks, core_findings);
    $display("APB reset: %0d samples, %0d X", apb_checks, apb_findings);
    $display("both resets: %0d samples, %0d X", both_checks, both_findings);
    if (core_checks == 0 || apb_checks == 0 || both_checks == 0) begin
      $error("RESET X FAIL: a case sampled nothing");
    end else if (core_findings + apb_findings + both_findings > 0) begin
      $error("RESET X FAIL: %0d X samples on control outputs", core_findings + apb_findings + both_findings);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #2000;
    $error("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
