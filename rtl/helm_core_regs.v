// Core registers.
// A request seen through its synchronizer captures the address and data held on the APB side, the access
// is made (descriptor accesses wait for the table port), and the acknowledge is held until the request
// falls. After a core reset the request must be seen low once before another is taken. The read data is
// written only where an access is answered and is kept through a core reset, so that it stays still while
// the APB side may be taking it.
`include "helm_config.vh"

module helm_core_regs (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,

    input  wire                        apb_request,
    input  wire [9:0]                  apb_address,
    input  wire                        apb_write,
    input  wire [31:0]                 apb_wdata,
    input  wire [31:0]                 apb_stage,
    output reg                         core_ack,
    output reg  [31:0]                 core_rdata,

    output wire                        table_request,
    output wire                        table_write,
    output wire [7:0]                  table_kernel,
    output wire [63:0]                 table_wdata,
    input  wire                        table_grant,
    input  wire [63:0]                 table_rdata,
    output wire                        commit,

    input  wire                        kernel_running,
    input  wire                        loader_busy,
    input  wire                        command_full,
    input  wire [8*`HELM_BANKS-1:0]    tag_kernel,
    input  wire [3*`HELM_BANKS-1:0]    tag_state,
    input  wire [`HELM_BANKS-1:0]      tag_stale,
    input  wire [6*`HELM_BANKS-1:0]    tag_ii_m1,
    input  wire [4*`HELM_BANKS-1:0]    tag_stages_m1,
    input  wire [4*`HELM_BANKS-1:0]    tag_exit_stage,

    input  wire                        context_issued,
    input  wire                        kernel_ended,
    input  wire                        load_done,
    input  wire                        load_failed,
    input  wire                        load_invalid,
    input  wire [7:0]                  load_kernel,
    input  wire                        abort_event,
    input  wire [3:0]                  abort_status,
    input  wire                        exit_lost,

    output reg  [3:0]                  axi_id
);

    localparam integer BANKS = `HELM_BANKS;

    localparam [2:0] WAIT_LOW = 3'd0;
    localparam [2:0] IDLE = 3'd1;
    localparam [2:0] ACCESS = 3'd2;
    localparam [2:0] READ = 3'd3;
    localparam [2:0] ACK = 3'd4;

    // Request synchronizer, never reset so that the level seen after a core reset is the true one
    wire request_seen;

    helm_sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (apb_request),
        .q     (request_seen)
    );

    // Held request, captured once the request is seen
    reg [2:0]  state;
    reg [9:0]  address;
    reg        write;
    reg [31:0] wdata;
    reg [31:0] stage;

    wire is_desc = !address[9];
    wire is_high = address[0];
    wire desc_ignored = write && !is_high;

    // Event counters
    wire [31:0] kernels;
    wire [31:0] contexts;
    wire [31:0] loads;

    helm_counter u_kernels (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (kernel_ended),
        .count     (kernels)
    );

    helm_counter u_contexts (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (context_issued),
        .count     (contexts)
    );

    helm_counter u_loads (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (load_done),
        .count     (loads)
    );

    // Error register
    reg [3:0] error_flags;
    reg [7:0] error_kernel;
    reg [3:0] error_abort;

    // Read multiplexer
    reg [31:0] register_value;
    integer    b;

    always @(*) begin
        register_value = 32'd0;
        case (address)
            10'h200: register_value = {28'd0, axi_id};
            10'h201: register_value = {29'd0, command_full, loader_busy, kernel_running};
            10'h202: register_value = {12'd0, error_abort, error_kernel, 4'd0, error_flags};
            10'h208: register_value = kernels;
            10'h209: register_value = contexts;
            10'h20a: register_value = loads;
            default: register_value = 32'd0;
        endcase
        for (b = 0; b < BANKS; b = b + 1) begin
            if (address == 10'h204 + b[9:0]) begin
                register_value = {6'd0, tag_exit_stage[4*b +: 4], tag_stages_m1[4*b +: 4], tag_ii_m1[6*b +: 6],
                                  tag_stale[b], tag_state[3*b +: 3], tag_kernel[8*b +: 8]};
            end
        end
    end

    // Table port
    assign table_request = state == ACCESS && is_desc && !desc_ignored;
    assign table_write = write;
    assign table_kernel = address[8:1];
    assign table_wdata = {wdata, stage};
    assign commit = table_request && table_grant && write;

    // Access sequence
    wire access_register = state == ACCESS && !is_desc;
    wire error_clear = access_register && write && address == 10'h202;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= WAIT_LOW;
            core_ack <= 1'b0;
            address <= 10'd0;
            write <= 1'b0;
            wdata <= 32'd0;
            stage <= 32'd0;
            axi_id <= 4'd0;
        end else begin
            case (state)
                WAIT_LOW: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (request_seen) begin
                        state <= ACCESS;
                        address <= apb_address;
                        write <= apb_write;
                        wdata <= apb_wdata;
                        stage <= apb_stage;
                    end
                end
                ACCESS: begin
                    if (!is_desc) begin
                        state <= ACK;
                        core_ack <= 1'b1;
                        if (write && address == 10'h200) begin
                            axi_id <= wdata[3:0];
                        end
                    end else if (desc_ignored) begin
                        state <= ACK;
                        core_ack <= 1'b1;
                    end else if (table_grant) begin
                        if (write) begin
                            state <= ACK;
                            core_ack <= 1'b1;
                        end else begin
                            state <= READ;
                        end
                    end
                end
                READ: begin
                    state <= ACK;
                    core_ack <= 1'b1;
                end
                default: begin
                    if (!request_seen) begin
                        state <= IDLE;
                        core_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read data, kept through a core reset
    always @(posedge clk) begin
        if (rst_n) begin
            if (access_register) begin
                core_rdata <= register_value;
            end else if (state == ACCESS && (desc_ignored || (table_grant && write))) begin
                core_rdata <= 32'd0;
            end else if (state == READ) begin
                core_rdata <= is_high ? table_rdata[63:32] : table_rdata[31:0];
            end
        end
    end

    // Error flags, where a new event wins over a clear in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= 4'd0;
            error_kernel <= 8'd0;
            error_abort <= 4'd0;
        end else begin
            error_flags[0] <= load_failed || (error_flags[0] && !(error_clear && wdata[0]));
            error_flags[1] <= abort_event || (error_flags[1] && !(error_clear && wdata[1]));
            error_flags[2] <= load_invalid || (error_flags[2] && !(error_clear && wdata[2]));
            error_flags[3] <= exit_lost || (error_flags[3] && !(error_clear && wdata[3]));
            if (load_failed) begin
                error_kernel <= load_kernel;
            end
            if (abort_event) begin
                error_abort <= abort_status;
            end
        end
    end

endmodule
