// Loop controller.
// A command waits in the command register until the kernel slot (for a start) or the loader (for a prefetch
// that needs a load) can take it, and a prefetch that finds the loader holding a bankless one is dropped.
// The slot launches a resident kernel from its tag or waits for its load. While a kernel runs, the issue
// register steps through its contexts, and array_exit only selects between two next states formed from the
// controller's own flops. A five-deep copy of the issue valid tells when the array executes a context, one
// cycle after it is at cfg_word, which qualifies exit and status and times the handback.
`include "helm_config.vh"

module helm_loop_ctrl (
    input  wire                        clk,
    input  wire                        rst_n,

    input  wire                        cmd_valid,
    output reg                         cmd_ready,
    input  wire                        cmd_op,
    input  wire [7:0]                  cmd_kernel,
    output reg                         done_valid,
    output reg  [1:0]                  done_status,
    output wire                        array_mode,

    input  wire                        array_exit,
    input  wire [3:0]                  array_status,

    output reg                         issue_valid,
    output reg  [1:0]                  issue_bank,
    output reg  [5:0]                  issue_index,
    output reg  [15:0]                 issue_stage_mask,
    output reg  [2:0]                  issue_rrb,

    input  wire [8*`HELM_BANKS-1:0]    tag_kernel,
    input  wire [3*`HELM_BANKS-1:0]    tag_state,
    input  wire [`HELM_BANKS-1:0]      tag_stale,
    input  wire [6*`HELM_BANKS-1:0]    tag_ii_m1,
    input  wire [4*`HELM_BANKS-1:0]    tag_stages_m1,
    input  wire [4*`HELM_BANKS-1:0]    tag_exit_stage,
    output wire                        run_set,
    output wire [1:0]                  run_bank,
    output wire                        pend_set,
    output wire [1:0]                  pend_bank,
    output wire                        end_set,
    output wire [1:0]                  end_bank,
    input  wire [`HELM_BANKS-1:0]      choose_hit,

    input  wire                        load_idle,
    input  wire                        load_active,
    input  wire [7:0]                  load_kernel,
    input  wire                        load_start,
    input  wire                        load_bankless,
    input  wire                        load_failed,
    input  wire                        load_invalid,
    input  wire [7:0]                  load_event_kernel,
    input  wire                        load_event_start,
    output wire                        load_submit,
    output wire [7:0]                  load_submit_kernel,
    output wire                        load_submit_start,
    output wire                        load_upgrade,
    output wire                        load_abandon,

    output wire                        kernel_running,
    output wire                        command_full,
    output wire                        context_issued,
    output reg                         abort_event,
    output reg  [3:0]                  abort_status,
    output wire                        exit_lost
);

    localparam integer BANKS = `HELM_BANKS;

    localparam [2:0] LOADING = 3'd1;
    localparam [2:0] LOADED = 3'd2;
    localparam [2:0] PENDING = 3'd3;
    localparam [2:0] RUNNING = 3'd4;
    localparam [2:0] FAILED = 3'd5;

    localparam [1:0] SLOT_IDLE = 2'd0;
    localparam [1:0] SLOT_WAIT = 2'd1;
    localparam [1:0] SLOT_RUN = 2'd2;

    // Command register
    reg       cmd_full;
    reg       cmd_prefetch;
    reg [7:0] cmd_number;

    // Kernel slot
    reg [1:0] slot;
    reg [7:0] slot_kernel;
    reg [1:0] run_number;

    // Tag lookups for the command and for the waiting start
    reg [BANKS-1:0] cmd_ready_bank;
    reg [BANKS-1:0] cmd_loaded_bank;
    reg [BANKS-1:0] cmd_resident_bank;
    reg [BANKS-1:0] slot_ready_bank;
    reg [BANKS-1:0] slot_loading_bank;
    reg [BANKS-1:0] slot_failed_bank;
    reg [1:0]       cmd_hit;
    reg [1:0]       cmd_loaded_hit;
    reg [1:0]       slot_hit;
    reg [2:0]       state;
    reg             fresh;
    reg             cmd_match;
    reg             slot_match;
    integer         b;

    // The command ignores a bank that the loader chooses in this cycle, so a start or prefetch never acts
    // on it and the choice needs no hold. A command of the loader's own kernel finds the loading tag a
    // cycle later. The waiting start reads the tags as they are, since a bank that it can launch is
    // pending or running and never chosen.
    always @(*) begin
        for (b = 0; b < BANKS; b = b + 1) begin
            state = tag_state[3*b +: 3];
            fresh = !tag_stale[b];
            cmd_match = !choose_hit[b] && tag_kernel[8*b +: 8] == cmd_number;
            slot_match = tag_kernel[8*b +: 8] == slot_kernel;
            cmd_ready_bank[b] = cmd_match && fresh && (state == LOADED || state == PENDING);
            cmd_loaded_bank[b] = cmd_match && fresh && state == LOADED;
            cmd_resident_bank[b] = cmd_match && fresh && (state == LOADING || state == LOADED || state == PENDING || state == RUNNING);
            // The waiting start owns a running tag even when a commit made it stale
            slot_ready_bank[b] = slot_match && ((fresh && (state == LOADED || state == PENDING)) || state == RUNNING);
            slot_loading_bank[b] = slot_match && fresh && state == LOADING;
            slot_failed_bank[b] = slot_match && fresh && state == FAILED;
        end

        cmd_hit = 2'd0;
        cmd_loaded_hit = 2'd0;
        slot_hit = 2'd0;
        for (b = BANKS - 1; b >= 0; b = b - 1) begin
            if (cmd_ready_bank[b]) begin
                cmd_hit = b[1:0];
            end
            if (cmd_loaded_bank[b]) begin
                cmd_loaded_hit = b[1:0];
            end
            if (slot_ready_bank[b]) begin
                slot_hit = b[1:0];
            end
        end
    end

    // Start from the command register
    wire slot_idle = slot == SLOT_IDLE;
    wire slot_wait = slot == SLOT_WAIT;
    wire slot_run = slot == SLOT_RUN;
    // A start that cannot launch waits in the slot, a failed kernel included. It fails from there a cycle
    // later, so its done pulse never touches the one before, and the take needs no tag lookup.
    wire start_take = cmd_full && !cmd_prefetch && slot_idle;
    wire start_launch = start_take && |cmd_ready_bank;
    wire start_wait = start_take && !start_launch;

    // Waiting start
    wire event_own = load_event_start && load_event_kernel == slot_kernel;
    wire wait_launch = slot_wait && |slot_ready_bank;
    wire wait_loading = slot_wait && !(|slot_ready_bank) && |slot_loading_bank;
    wire wait_fail = slot_wait && !(|slot_ready_bank) && !(|slot_loading_bank) && (|slot_failed_bank || (load_failed && event_own));
    wire wait_invalid = slot_wait && !wait_launch && !wait_loading && !wait_fail && load_invalid && event_own;
    wire wait_miss = slot_wait && !wait_launch && !wait_loading && !wait_fail && !wait_invalid;
    // A start that misses takes over a load of its own kernel and abandons a bankless prefetch of another
    wire wait_upgrade = wait_miss && load_active && load_kernel == slot_kernel && !load_start;
    wire wait_abandon = wait_miss && load_bankless && load_kernel != slot_kernel;
    wire wait_submit = wait_miss && load_idle;

    // Prefetch from the command register, after a waiting start for the loader
    wire prefetch_cmd = cmd_full && cmd_prefetch;
    wire prefetch_hit = prefetch_cmd && |cmd_resident_bank;
    wire prefetch_miss = prefetch_cmd && !(|cmd_resident_bank) && !slot_wait;
    wire prefetch_load = prefetch_miss && load_idle;
    // A miss behind a bankless prefetch is dropped, because no bank could take it either and holding it
    // would keep out the start that frees one. A bank granted in this cycle makes the loader banked.
    wire prefetch_drop = prefetch_miss && load_bankless && !(|choose_hit);

    // Kernel end, when the array has executed its last context and returned that context's status
    reg  [5:1] valid_pipe;
    wire       kernel_end = slot_run && valid_pipe[5] && !valid_pipe[4];

    // Tag and loader requests
    assign run_set = start_launch || wait_launch;
    assign run_bank = start_launch ? cmd_hit : slot_hit;
    assign pend_set = prefetch_hit && |cmd_loaded_bank;
    assign pend_bank = cmd_loaded_hit;
    assign end_set = kernel_end;
    assign end_bank = run_number;
    assign load_submit = wait_submit || prefetch_load;
    assign load_submit_kernel = wait_submit ? slot_kernel : cmd_number;
    assign load_submit_start = wait_submit;
    assign load_upgrade = wait_upgrade;
    assign load_abandon = wait_abandon;

    // Command register
    wire cmd_accept = cmd_valid && cmd_ready;
    wire cmd_take = start_take || prefetch_hit || prefetch_load || prefetch_drop;
    wire cmd_full_next = (cmd_full && !cmd_take) || cmd_accept;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_full <= 1'b0;
            cmd_ready <= 1'b0;
            cmd_prefetch <= 1'b0;
            cmd_number <= 8'd0;
        end else begin
            cmd_full <= cmd_full_next;
            cmd_ready <= !cmd_full_next;
            if (cmd_accept) begin
                cmd_prefetch <= cmd_op;
                cmd_number <= cmd_kernel;
            end
        end
    end

    // Kernel slot and handback
    reg  aborted;
    wire take_abort;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot <= SLOT_IDLE;
            slot_kernel <= 8'd0;
            done_valid <= 1'b0;
            done_status <= 2'd0;
        end else begin
            if (start_launch || wait_launch) begin
                slot <= SLOT_RUN;
            end else if (start_wait) begin
                slot <= SLOT_WAIT;
            end else if (kernel_end || wait_fail || wait_invalid) begin
                slot <= SLOT_IDLE;
            end

            if (start_take) begin
                slot_kernel <= cmd_number;
            end

            done_valid <= kernel_end || wait_fail || wait_invalid;
            if (kernel_end) begin
                done_status <= {1'b0, aborted || take_abort};
            end else if (wait_fail) begin
                done_status <= 2'd2;
            end else if (wait_invalid) begin
                done_status <= 2'd3;
            end
        end
    end

    // Launch parameters, read from the running bank's tag in the launch cycle and decoded into plain masks
    reg [5:0] launch_ii_m1;
    reg [3:0] launch_stages_m1;
    reg [3:0] launch_exit_stage;

    always @(*) begin
        launch_ii_m1 = 6'd0;
        launch_stages_m1 = 4'd0;
        launch_exit_stage = 4'd0;
        for (b = 0; b < BANKS; b = b + 1) begin
            if (run_number == b[1:0]) begin
                launch_ii_m1 = tag_ii_m1[6*b +: 6];
                launch_stages_m1 = tag_stages_m1[4*b +: 4];
                launch_exit_stage = tag_exit_stage[4*b +: 4];
            end
        end
    end

    reg        launch;
    reg [5:0]  run_ii_m1;
    reg [3:0]  run_exit_stage;
    reg [15:1] run_keep;
    reg [15:0] run_clear_nowrap;
    reg [15:1] run_clear_wrap;
    integer    s;

    // The exiting iteration's context was issued six cycles before the context that its exit decides, and
    // each wrap since then has moved it one stage on. Its stage is therefore the exit stage plus the wraps
    // of the last six issued contexts, the current one included, and every younger iteration lies below it.
    // Exits are taken only once the kernel's first context executes, so the history and the exit stage
    // need no care in the cycles after a launch.
    reg  [4:1] wrap_history;
    wire       wrap;
    wire       local_wrap;
    wire [2:0] wraps_behind = {2'd0, wrap_history[1]} + {2'd0, wrap_history[2]} + {2'd0, wrap_history[3]} +
                              {2'd0, wrap_history[4]};
    wire [4:0] exiting_stage = {1'b0, run_exit_stage} + {2'd0, wraps_behind};

    always @(posedge clk) begin
        if (!rst_n) begin
            launch <= 1'b0;
            run_number <= 2'd0;
            run_ii_m1 <= 6'd0;
            run_exit_stage <= 4'd0;
            run_keep <= 15'd0;
            run_clear_nowrap <= 16'd0;
            run_clear_wrap <= 15'd0;
            wrap_history <= 4'd0;
        end else begin
            launch <= run_set;
            if (run_set) begin
                run_number <= run_bank;
            end
            if (launch) begin
                run_ii_m1 <= launch_ii_m1;
                run_exit_stage <= launch_exit_stage;
                // Bit 0 of a shifted mask is always clear, so these masks start at bit 1
                for (s = 1; s < 16; s = s + 1) begin
                    run_keep[s] <= s <= launch_stages_m1;
                end
            end
            wrap_history <= launch ? 4'd0 : {wrap_history[3:1], local_wrap};
            for (s = 0; s < 16; s = s + 1) begin
                run_clear_nowrap[s] <= local_wrap ? s > exiting_stage : s >= exiting_stage;
            end
            for (s = 1; s < 16; s = s + 1) begin
                run_clear_wrap[s] <= local_wrap ? s - 1 > exiting_stage : s > exiting_stage;
            end
        end
    end

    // Issue state, with a local copy for the next-state logic so the bus copy drives only the slices
    reg        local_valid;
    reg [15:0] local_mask;
    reg [5:0]  local_index;
    reg [2:0]  local_rrb;
    reg        exit_seen;
    reg        accept;
    reg        accept_exit;

    assign      wrap = local_index == run_ii_m1;
    assign      local_wrap = local_valid && wrap;
    wire [15:0] shifted = {local_mask[14:0] & run_keep, 1'b0};
    wire [15:0] stay_step = wrap ? (shifted | {15'd0, !exit_seen}) : local_mask;
    wire [15:0] exit_step = wrap ? (shifted & {run_clear_wrap, 1'b0}) : (local_mask & run_clear_nowrap);
    wire [15:0] stay_mask = launch ? 16'd1 : (local_valid ? stay_step : 16'd0);
    wire [15:0] exit_mask = launch ? 16'd1 : (local_valid ? exit_step : 16'd0);
    wire        stay_valid = |stay_mask;
    wire        exit_valid = |exit_mask;
    wire        stay_seen = !launch && exit_seen;
    wire        stay_aborted = !launch && aborted;
    wire        stay_accept_exit = valid_pipe[4] && stay_valid && !stay_seen && !stay_aborted;

    wire [5:0]  index_next = launch ? 6'd0 : (local_valid ? (wrap ? 6'd0 : local_index + 6'd1) : local_index);
    wire [2:0]  rrb_next = launch ? 3'd0 : (local_valid ? local_rrb + {2'd0, wrap} : local_rrb);

    // The exit and status pins reach only these selects, so the loop closes in one cycle
    wire take_exit = array_exit && accept_exit;
    assign take_abort = |array_status && accept;
    assign exit_lost = take_exit && take_abort;

    // Status is taken from every executed context of the kernel, the last one included, until one aborts it
    wire [15:0] mask_next = take_abort ? 16'd0 : (take_exit ? exit_mask : stay_mask);
    wire        valid_next = !take_abort && (take_exit ? exit_valid : stay_valid);
    wire        seen_next = take_exit || stay_seen;
    wire        accept_next = !take_abort && !stay_aborted && valid_pipe[4];
    wire        accept_exit_next = !take_abort && !take_exit && stay_accept_exit;

    always @(posedge clk) begin
        if (!rst_n) begin
            local_valid <= 1'b0;
            local_mask <= 16'd0;
            local_index <= 6'd0;
            local_rrb <= 3'd0;
            exit_seen <= 1'b0;
            accept <= 1'b0;
            accept_exit <= 1'b0;
            issue_valid <= 1'b0;
            issue_stage_mask <= 16'd0;
            issue_index <= 6'd0;
            issue_rrb <= 3'd0;
            issue_bank <= 2'd0;
        end else begin
            local_valid <= valid_next;
            local_mask <= mask_next;
            local_index <= index_next;
            local_rrb <= rrb_next;
            exit_seen <= seen_next;
            accept <= accept_next;
            accept_exit <= accept_exit_next;
            issue_valid <= valid_next;
            issue_stage_mask <= mask_next;
            issue_index <= index_next;
            issue_rrb <= rrb_next;
            if (launch) begin
                issue_bank <= run_number;
            end
        end
    end

    // Copy of the slices' valid pipeline, one stage on for the array's own register
    reg mode;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= 5'd0;
            mode <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[4:1], local_valid};
            mode <= valid_pipe[3] || valid_pipe[4];
        end
    end

    assign array_mode = mode;
    assign context_issued = valid_pipe[1];

    // Abort record
    always @(posedge clk) begin
        if (!rst_n) begin
            abort_event <= 1'b0;
            abort_status <= 4'd0;
            aborted <= 1'b0;
        end else begin
            abort_event <= take_abort;
            abort_status <= array_status;
            aborted <= stay_aborted || take_abort;
        end
    end

    // From the start's take to its done pulse, waits for a load included
    assign kernel_running = !slot_idle || done_valid;
    assign command_full = cmd_full;

endmodule
