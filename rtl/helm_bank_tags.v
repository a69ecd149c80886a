// Bank tags.
// Every bank has a tag with its kernel, state, stale flag and the loop parameters copied when its load
// began. The loader changes the tags through single-cycle requests, the controller's launches and pending
// marks land one cycle after its request, and a descriptor commit marks every tag of its kernel stale. The
// loader's bank choice is made here, in the order failed bank of the same kernel, empty or failed, loaded,
// and for a start a pending bank.
`include "helm_config.vh"

module helm_bank_tags (
    input  wire                        clk,
    input  wire                        rst_n,

    input  wire                        run_set,
    input  wire [1:0]                  run_bank,
    input  wire                        pend_set,
    input  wire [1:0]                  pend_bank,
    input  wire                        end_set,
    input  wire [1:0]                  end_bank,

    input  wire                        choose_request,
    input  wire                        choose_start,
    input  wire [7:0]                  choose_kernel,
    input  wire [5:0]                  choose_ii_m1,
    input  wire [3:0]                  choose_stages_m1,
    input  wire [3:0]                  choose_exit_stage,
    output wire                        choose_found,
    output wire                        choose_grant,
    output reg  [1:0]                  choose_bank,
    output reg  [`HELM_BANKS-1:0]      choose_hit,

    input  wire                        load_complete,
    input  wire                        load_fail,
    input  wire                        load_start,
    input  wire [1:0]                  load_bank,

    input  wire                        commit,
    input  wire [7:0]                  commit_kernel,

    output wire [8*`HELM_BANKS-1:0]    tag_kernel,
    output wire [3*`HELM_BANKS-1:0]    tag_state,
    output wire [`HELM_BANKS-1:0]      tag_stale,
    output wire [6*`HELM_BANKS-1:0]    tag_ii_m1,
    output wire [4*`HELM_BANKS-1:0]    tag_stages_m1,
    output wire [4*`HELM_BANKS-1:0]    tag_exit_stage
);

    localparam integer BANKS = `HELM_BANKS;

    localparam [2:0] EMPTY = 3'd0;
    localparam [2:0] LOADING = 3'd1;
    localparam [2:0] LOADED = 3'd2;
    localparam [2:0] PENDING = 3'd3;
    localparam [2:0] RUNNING = 3'd4;
    localparam [2:0] FAILED = 3'd5;

    reg [7:0] kernel [0:BANKS-1];
    reg [2:0] state [0:BANKS-1];
    reg       stale [0:BANKS-1];
    reg [5:0] ii_m1 [0:BANKS-1];
    reg [3:0] stages_m1 [0:BANKS-1];
    reg [3:0] exit_stage [0:BANKS-1];

    // Launches and pending marks from the controller are registered here, so a tag update never waits for
    // the command lookup of the same cycle. Until a launch lands its bank is kept out of the choice, and a
    // loaded bank with its pending mark on the way is already chosen as pending. A pending mark lands only
    // on a tag that is still loaded.
    reg [BANKS-1:0] run;
    reg [BANKS-1:0] pend;
    integer         t;

    always @(posedge clk) begin
        for (t = 0; t < BANKS; t = t + 1) begin
            if (!rst_n) begin
                run[t] <= 1'b0;
                pend[t] <= 1'b0;
            end else begin
                run[t] <= run_set && run_bank == t[1:0];
                pend[t] <= pend_set && pend_bank == t[1:0];
            end
        end
    end

    // Bank choice. The loader's kernel and the tags' kernels are steady while it asks, so their match is
    // taken from a register.
    reg [BANKS-1:0] job_match;
    reg [BANKS-1:0] own_failed;
    reg [BANKS-1:0] free;
    reg [BANKS-1:0] loaded;
    reg [BANKS-1:0] pending;
    reg [BANKS-1:0] candidates;
    reg             below;
    integer         b;

    always @(*) begin
        for (b = 0; b < BANKS; b = b + 1) begin
            own_failed[b] = state[b] == FAILED && job_match[b];
            free[b] = (state[b] == EMPTY || state[b] == FAILED) && !run[b];
            loaded[b] = state[b] == LOADED && !run[b] && !pend[b];
            pending[b] = (state[b] == PENDING || (state[b] == LOADED && pend[b])) && choose_start && !run[b];
        end

        if (|own_failed) begin
            candidates = own_failed;
        end else if (|free) begin
            candidates = free;
        end else if (|loaded) begin
            candidates = loaded;
        end else begin
            candidates = pending;
        end

        // Lowest candidate, one-hot for the tags and the controller, encoded for the loader
        below = 1'b0;
        for (b = 0; b < BANKS; b = b + 1) begin
            choose_hit[b] = choose_request && candidates[b] && !below;
            below = below || candidates[b];
        end
        choose_bank = 2'd0;
        for (b = BANKS - 1; b >= 0; b = b - 1) begin
            if (candidates[b]) begin
                choose_bank = b[1:0];
            end
        end
    end

    assign choose_found = |candidates;
    assign choose_grant = choose_request && choose_found;

    // Tag updates
    reg [BANKS-1:0] commit_hit;
    reg [BANKS-1:0] ended;
    reg [BANKS-1:0] complete;
    reg [BANKS-1:0] fail;
    wire            commit_chosen = commit && commit_kernel == choose_kernel;

    always @(*) begin
        for (b = 0; b < BANKS; b = b + 1) begin
            commit_hit[b] = commit && kernel[b] == commit_kernel && state[b] != EMPTY;
            ended[b] = end_set && end_bank == b[1:0];
            complete[b] = load_complete && state[b] == LOADING && load_bank == b[1:0];
            fail[b] = load_fail && state[b] == LOADING && load_bank == b[1:0];
        end
    end

    always @(posedge clk) begin
        for (t = 0; t < BANKS; t = t + 1) begin
            if (!rst_n) begin
                job_match[t] <= 1'b0;
            end else begin
                job_match[t] <= kernel[t] == choose_kernel;
            end
        end
    end

    always @(posedge clk) begin
        for (t = 0; t < BANKS; t = t + 1) begin
            if (!rst_n) begin
                kernel[t] <= 8'd0;
                state[t] <= EMPTY;
                stale[t] <= 1'b0;
                ii_m1[t] <= 6'd0;
                stages_m1[t] <= 4'd0;
                exit_stage[t] <= 4'd0;
            end else if (choose_hit[t]) begin
                // A commit of the chosen kernel at the same edge empties the new tag, as the job goes stale
                kernel[t] <= choose_kernel;
                state[t] <= commit_chosen ? EMPTY : LOADING;
                stale[t] <= commit_chosen;
                ii_m1[t] <= choose_ii_m1;
                stages_m1[t] <= choose_stages_m1;
                exit_stage[t] <= choose_exit_stage;
            end else if (run[t]) begin
                // A commit at or just before the launch lets the start run on the old copy
                state[t] <= RUNNING;
                stale[t] <= stale[t] | commit_hit[t];
            end else if (ended[t]) begin
                state[t] <= stale[t] || commit_hit[t] ? EMPTY : LOADED;
                stale[t] <= stale[t] | commit_hit[t];
            end else if (commit_hit[t]) begin
                state[t] <= state[t] == RUNNING ? RUNNING : EMPTY;
                stale[t] <= 1'b1;
            end else if (complete[t]) begin
                state[t] <= load_start ? RUNNING : PENDING;
            end else if (fail[t]) begin
                state[t] <= FAILED;
            end else if (pend[t] && state[t] == LOADED) begin
                state[t] <= PENDING;
            end
        end
    end

    // Flattened view
    genvar g;

    generate
        for (g = 0; g < BANKS; g = g + 1) begin : g_view
            assign tag_kernel[8*g +: 8] = kernel[g];
            assign tag_state[3*g +: 3] = state[g];
            assign tag_stale[g] = stale[g];
            assign tag_ii_m1[6*g +: 6] = ii_m1[g];
            assign tag_stages_m1[4*g +: 4] = stages_m1[g];
            assign tag_exit_stage[4*g +: 4] = exit_stage[g];
        end
    endgenerate

endmodule
