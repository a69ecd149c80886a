// Helmsmana-CFG top: four slices, loop controller, bank tags, descriptor table, loader and APB registers
`include "helm_config.vh"

module helm_cfg (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            apb_clk,
    input  wire            apb_rst_n,
    input  wire            scan_en,
    input  wire            test_mode,
    // The top's own chains are stitched in layout, so their inputs have no reader here
    // verilator lint_off UNUSEDSIGNAL
    input  wire [18:0]     scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [18:0]     scan_out,

    output wire [4095:0]   cfg_word,
    output wire [3:0]      cfg_valid,
    input  wire            array_exit,
    input  wire [3:0]      array_status,

    input  wire            vliw_cmd_valid,
    output wire            vliw_cmd_ready,
    input  wire            vliw_cmd_op,
    input  wire [7:0]      vliw_cmd_kernel,
    output wire            vliw_done_valid,
    output wire [1:0]      vliw_done_status,
    output wire            vliw_array_mode,

    output wire            axi_arvalid,
    input  wire            axi_arready,
    output wire [39:0]     axi_araddr,
    output wire [7:0]      axi_arlen,
    output wire [2:0]      axi_arsize,
    output wire [1:0]      axi_arburst,
    output wire [3:0]      axi_arid,
    input  wire            axi_rvalid,
    output wire            axi_rready,
    input  wire [127:0]    axi_rdata,
    input  wire [1:0]      axi_rresp,
    input  wire            axi_rlast,
    input  wire [3:0]      axi_rid,

    input  wire [1023:0]   ldst_in,
    output wire [1023:0]   ldst_out,

    input  wire            apb_psel,
    input  wire            apb_penable,
    input  wire            apb_pwrite,
    input  wire [11:0]     apb_paddr,
    input  wire [31:0]     apb_pwdata,
    output wire [31:0]     apb_prdata,
    output wire            apb_pready,
    output wire            apb_pslverr
);

    localparam integer BANKS = `HELM_BANKS;

    // Resets
    wire core_sync_n;
    wire apb_sync_n;
    wire core_seen_n;

    helm_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_sync_n)
    );

    helm_reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_in_n  (apb_rst_n),
        .test_mode (test_mode),
        .rst_out_n (apb_sync_n)
    );

    helm_reset_sync u_core_reset_apb (
        .clk       (apb_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_seen_n)
    );

    // A synchronizer's output falls at any time, so it reaches exactly one ordinary flop, and only the
    // second flop fans out as a synchronous reset. The slices register core_rst_first once more at their
    // east edge, so that they leave reset together with the top's own logic.
    reg core_rst_first;
    reg core_rst_q;
    reg apb_rst_first;
    reg apb_rst_q;

    always @(posedge clk) begin
        core_rst_first <= core_sync_n;
        core_rst_q <= core_rst_first;
    end

    always @(posedge apb_clk) begin
        apb_rst_first <= apb_sync_n;
        apb_rst_q <= apb_rst_first;
    end

    // Top chains, stitched in layout
    assign scan_out[18:16] = 3'b000;

    // Controller, tags and loader links
    wire [8*BANKS-1:0] tag_kernel;
    wire [3*BANKS-1:0] tag_state;
    wire [BANKS-1:0]   tag_stale;
    wire [6*BANKS-1:0] tag_ii_m1;
    wire [4*BANKS-1:0] tag_stages_m1;
    wire [4*BANKS-1:0] tag_exit_stage;

    wire        run_set;
    wire [1:0]  run_bank;
    wire        pend_set;
    wire [1:0]  pend_bank;
    wire        end_set;
    wire [1:0]  end_bank;

    wire        load_idle;
    wire        load_active;
    wire [7:0]  load_kernel;
    wire        load_start;
    wire        load_bankless;
    wire        load_failed;
    wire        load_invalid;
    wire        load_complete;
    wire [7:0]  load_event_kernel;
    wire        load_event_start;
    wire        load_submit;
    wire [7:0]  load_submit_kernel;
    wire        load_submit_start;
    wire        load_upgrade;
    wire        load_abandon;

    wire        choose_request;
    wire [5:0]  choose_ii_m1;
    wire [3:0]  choose_stages_m1;
    wire [3:0]  choose_exit_stage;
    wire        choose_found;
    wire        choose_grant;
    wire [1:0]  choose_bank;
    wire [BANKS-1:0] choose_hit;
    wire        tag_complete;
    wire        tag_fail;
    wire [1:0]  job_bank;

    wire        desc_read;
    wire [7:0]  desc_kernel;
    wire [63:0] desc_data;
    wire        commit;
    wire        table_request;
    wire        table_write;
    wire [7:0]  table_kernel;
    wire [63:0] table_wdata;
    wire        table_grant;

    wire        kernel_running;
    wire        command_full;
    wire        context_issued;
    wire        abort_event;
    wire [3:0]  abort_status;
    wire        exit_lost;
    wire [3:0]  axi_id;

    // Issue and fill buses
    wire         issue_valid;
    wire [1:0]   issue_bank;
    wire [5:0]   issue_index;
    wire [15:0]  issue_stage_mask;
    wire [2:0]   issue_rrb;
    wire [3:0]   fill_valid;
    wire [1:0]   fill_bank;
    wire [5:0]   fill_index;
    wire [1:0]   fill_part;
    wire [255:0] fill_data;

    helm_loop_ctrl u_loop (
        .clk                (clk),
        .rst_n              (core_rst_q),
        .cmd_valid          (vliw_cmd_valid),
        .cmd_ready          (vliw_cmd_ready),
        .cmd_op             (vliw_cmd_op),
        .cmd_kernel         (vliw_cmd_kernel),
        .done_valid         (vliw_done_valid),
        .done_status        (vliw_done_status),
        .array_mode         (vliw_array_mode),
        .array_exit         (array_exit),
        .array_status       (array_status),
        .issue_valid        (issue_valid),
        .issue_bank         (issue_bank),
        .issue_index        (issue_index),
        .issue_stage_mask   (issue_stage_mask),
        .issue_rrb          (issue_rrb),
        .tag_kernel         (tag_kernel),
        .tag_state          (tag_state),
        .tag_stale          (tag_stale),
        .tag_ii_m1          (tag_ii_m1),
        .tag_stages_m1      (tag_stages_m1),
        .tag_exit_stage     (tag_exit_stage),
        .run_set            (run_set),
        .run_bank           (run_bank),
        .pend_set           (pend_set),
        .pend_bank          (pend_bank),
        .end_set            (end_set),
        .end_bank           (end_bank),
        .choose_hit         (choose_hit),
        .load_idle          (load_idle),
        .load_active        (load_active),
        .load_kernel        (load_kernel),
        .load_start         (load_start),
        .load_bankless      (load_bankless),
        .load_failed        (load_failed),
        .load_invalid       (load_invalid),
        .load_event_kernel  (load_event_kernel),
        .load_event_start   (load_event_start),
        .load_submit        (load_submit),
        .load_submit_kernel (load_submit_kernel),
        .load_submit_start  (load_submit_start),
        .load_upgrade       (load_upgrade),
        .load_abandon       (load_abandon),
        .kernel_running     (kernel_running),
        .command_full       (command_full),
        .context_issued     (context_issued),
        .abort_event        (abort_event),
        .abort_status       (abort_status),
        .exit_lost          (exit_lost)
    );

    helm_bank_tags u_tags (
        .clk               (clk),
        .rst_n             (core_rst_q),
        .run_set           (run_set),
        .run_bank          (run_bank),
        .pend_set          (pend_set),
        .pend_bank         (pend_bank),
        .end_set           (end_set),
        .end_bank          (end_bank),
        .choose_request    (choose_request),
        .choose_start      (load_start),
        .choose_kernel     (load_kernel),
        .choose_ii_m1      (choose_ii_m1),
        .choose_stages_m1  (choose_stages_m1),
        .choose_exit_stage (choose_exit_stage),
        .choose_found      (choose_found),
        .choose_grant      (choose_grant),
        .choose_bank       (choose_bank),
        .choose_hit        (choose_hit),
        .load_complete     (tag_complete),
        .load_fail         (tag_fail),
        .load_start        (load_start),
        .load_bank         (job_bank),
        .commit            (commit),
        .commit_kernel     (table_kernel),
        .tag_kernel        (tag_kernel),
        .tag_state         (tag_state),
        .tag_stale         (tag_stale),
        .tag_ii_m1         (tag_ii_m1),
        .tag_stages_m1     (tag_stages_m1),
        .tag_exit_stage    (tag_exit_stage)
    );

    helm_desc_table u_table (
        .clk         (clk),
        .load_read   (desc_read),
        .load_kernel (desc_kernel),
        .reg_request (table_request),
        .reg_write   (table_write),
        .reg_kernel  (table_kernel),
        .reg_wdata   (table_wdata),
        .reg_grant   (table_grant),
        .rdata       (desc_data)
    );

    helm_loader u_loader (
        .clk               (clk),
        .rst_n             (core_rst_q),
        .scan_en           (scan_en),
        .submit            (load_submit),
        .submit_kernel     (load_submit_kernel),
        .submit_start      (load_submit_start),
        .upgrade           (load_upgrade),
        .abandon           (load_abandon),
        .idle              (load_idle),
        .active            (load_active),
        .job_kernel        (load_kernel),
        .job_start         (load_start),
        .bankless          (load_bankless),
        .failed_event      (load_failed),
        .invalid_event     (load_invalid),
        .complete_event    (load_complete),
        .event_kernel      (load_event_kernel),
        .event_start       (load_event_start),
        .desc_read         (desc_read),
        .desc_kernel       (desc_kernel),
        .desc_data         (desc_data),
        .commit            (commit),
        .commit_kernel     (table_kernel),
        .axi_id_setting    (axi_id),
        .choose_request    (choose_request),
        .choose_ii_m1      (choose_ii_m1),
        .choose_stages_m1  (choose_stages_m1),
        .choose_exit_stage (choose_exit_stage),
        .choose_found      (choose_found),
        .choose_grant      (choose_grant),
        .choose_bank       (choose_bank),
        .tag_complete      (tag_complete),
        .tag_fail          (tag_fail),
        .job_bank          (job_bank),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_arid          (axi_arid),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .axi_rlast         (axi_rlast),
        .axi_rid           (axi_rid),
        .fill_valid        (fill_valid),
        .fill_bank         (fill_bank),
        .fill_index        (fill_index),
        .fill_part         (fill_part),
        .fill_data         (fill_data)
    );

    // Every burst is 16 beats of 16 bytes, incrementing
    assign axi_arlen = 8'd15;
    assign axi_arsize = 3'd4;
    assign axi_arburst = 2'd1;

    // APB side and core registers
    wire        apb_request;
    wire [9:0]  apb_address;
    wire        apb_write;
    wire [31:0] apb_wdata;
    wire [31:0] apb_stage;
    wire        core_ack;
    wire [31:0] core_rdata;

    // A start's load counts as waiting to begin in the cycle in which it is handed over, because the loader's
    // idle flag only falls at the next edge. A prefetch handed over is still in the command register then.
    wire loader_busy = !load_idle || load_submit_start;

    helm_apb_side u_apb (
        .apb_clk      (apb_clk),
        .apb_rst_n    (apb_rst_q),
        .core_rst_n   (core_seen_n),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .request      (apb_request),
        .hold_address (apb_address),
        .hold_write   (apb_write),
        .hold_wdata   (apb_wdata),
        .staging      (apb_stage),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata)
    );

    helm_core_regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_q),
        .scan_en        (scan_en),
        .apb_request    (apb_request),
        .apb_address    (apb_address),
        .apb_write      (apb_write),
        .apb_wdata      (apb_wdata),
        .apb_stage      (apb_stage),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .table_request  (table_request),
        .table_write    (table_write),
        .table_kernel   (table_kernel),
        .table_wdata    (table_wdata),
        .table_grant    (table_grant),
        .table_rdata    (desc_data),
        .commit         (commit),
        .kernel_running (kernel_running),
        .loader_busy    (loader_busy),
        .command_full   (command_full),
        .tag_kernel     (tag_kernel),
        .tag_state      (tag_state),
        .tag_stale      (tag_stale),
        .tag_ii_m1      (tag_ii_m1),
        .tag_stages_m1  (tag_stages_m1),
        .tag_exit_stage (tag_exit_stage),
        .context_issued (context_issued),
        .kernel_ended   (vliw_done_valid),
        .load_done      (load_complete),
        .load_failed    (load_failed),
        .load_invalid   (load_invalid),
        .load_kernel    (load_event_kernel),
        .abort_event    (abort_event),
        .abort_status   (abort_status),
        .exit_lost      (exit_lost),
        .axi_id         (axi_id)
    );

    // Slices, quadrant 0 at the west end
    helm_slice u_slice0 (
        .clk              (clk),
        .rst_n            (core_rst_first),
        .issue_valid      (issue_valid),
        .issue_bank       (issue_bank),
        .issue_index      (issue_index),
        .issue_stage_mask (issue_stage_mask),
        .issue_rrb        (issue_rrb),
        .fill_valid       (fill_valid[0]),
        .fill_bank        (fill_bank),
        .fill_index       (fill_index),
        .fill_part        (fill_part),
        .fill_data        (fill_data),
        .cfg_word         (cfg_word[1023:0]),
        .cfg_valid        (cfg_valid[0]),
        .ldst_in          (ldst_in[255:0]),
        .ldst_out         (ldst_out[255:0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    helm_slice u_slice1 (
        .clk              (clk),
        .rst_n            (core_rst_first),
        .issue_valid      (issue_valid),
        .issue_bank       (issue_bank),
        .issue_index      (issue_index),
        .issue_stage_mask (issue_stage_mask),
        .issue_rrb        (issue_rrb),
        .fill_valid       (fill_valid[1]),
        .fill_bank        (fill_bank),
        .fill_index       (fill_index),
        .fill_part        (fill_part),
        .fill_data        (fill_data),
        .cfg_word         (cfg_word[2047:1024]),
        .cfg_valid        (cfg_valid[1]),
        .ldst_in          (ldst_in[511:256]),
        .ldst_out         (ldst_out[511:256]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    helm_slice u_slice2 (
        .clk              (clk),
        .rst_n            (core_rst_first),
        .issue_valid      (issue_valid),
        .issue_bank       (issue_bank),
        .issue_index      (issue_index),
        .issue_stage_mask (issue_stage_mask),
        .issue_rrb        (issue_rrb),
        .fill_valid       (fill_valid[2]),
        .fill_bank        (fill_bank),
        .fill_index       (fill_index),
        .fill_part        (fill_part),
        .fill_data        (fill_data),
        .cfg_word         (cfg_word[3071:2048]),
        .cfg_valid        (cfg_valid[2]),
        .ldst_in          (ldst_in[767:512]),
        .ldst_out         (ldst_out[767:512]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    helm_slice u_slice3 (
        .clk              (clk),
        .rst_n            (core_rst_first),
        .issue_valid      (issue_valid),
        .issue_bank       (issue_bank),
        .issue_index      (issue_index),
        .issue_stage_mask (issue_stage_mask),
        .issue_rrb        (issue_rrb),
        .fill_valid       (fill_valid[3]),
        .fill_bank        (fill_bank),
        .fill_index       (fill_index),
        .fill_part        (fill_part),
        .fill_data        (fill_data),
        .cfg_word         (cfg_word[4095:3072]),
        .cfg_valid        (cfg_valid[3]),
        .ldst_in          (ldst_in[1023:768]),
        .ldst_out         (ldst_out[1023:768]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

endmodule
