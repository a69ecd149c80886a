// APB side.
// An access is decoded in its setup cycle. The staging register, STAGE and unmapped addresses answer in the
// first access cycle. A core register access holds its address and data, raises the request and waits for
// the synchronized acknowledge. A request is only raised once the acknowledge of the previous one has been
// seen low and the core is seen out of reset, and a core reset seen while it is out withdraws it, so that
// it is made again once the core is up. An access ends with PSLVERR only when the core stays in reset.
`include "helm_config.vh"

module helm_apb_side (
    input  wire        apb_clk,
    input  wire        apb_rst_n,
    input  wire        core_rst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    // Byte address bits 1:0 are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0] apb_paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         request,
    output reg  [9:0]  hold_address,
    output reg         hold_write,
    output reg  [31:0] hold_wdata,
    output reg  [31:0] staging,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    localparam [2:0] BANKS = `HELM_BANKS;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PEND = 2'd1;
    localparam [1:0] REQUEST = 2'd2;

    // Acknowledge synchronizer, never reset so that the level seen after an APB reset is the true one
    wire ack_seen;

    helm_sync_bit u_ack_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (core_ack),
        .q     (ack_seen)
    );

    // Core reset as seen here, through two more flops since the synchronizer asserts asynchronously. They
    // are not reset with the APB domain, so the first access after an APB reset sees the core's true state.
    reg core_seen;
    reg core_up;

    always @(posedge apb_clk) begin
        core_seen <= core_rst_n;
        core_up <= core_seen;
    end

    // Decode
    wire [9:0] word = apb_paddr[11:2];
    // A transfer also starts in its access phase, for a setup cycle that fell in the APB reset
    wire       start = apb_psel && !apb_pready;
    wire       is_desc = !word[9];
    wire       is_stage = word == 10'h20c;
    wire       is_staging_write = is_desc && !word[0] && apb_pwrite;
    wire       is_tag = word[9:2] == 8'h81 && {1'b0, word[1:0]} < BANKS;
    wire       is_core_register = word == 10'h200 || word == 10'h201 || word == 10'h202 || word == 10'h208 || word == 10'h209 || word == 10'h20a || is_tag;
    wire       is_local = is_stage || is_staging_write;
    wire       is_core = (is_desc && !is_staging_write) || is_core_register;

    // The core leaves reset a few core cycles after rst_n rises but is seen here up to four APB edges
    // later, so an access that finds the core in reset waits that long before it ends with PSLVERR.
    reg [1:0] state;

    // No reset: every entry into PEND, the only state that reads the count, clears it
    reg [2:0] down_cycles;

    always @(posedge apb_clk) begin
        if (!apb_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            hold_address <= 10'd0;
            hold_write <= 1'b0;
            hold_wdata <= 32'd0;
            staging <= 32'd0;
        end else begin
            if (apb_penable || !apb_psel) begin
                apb_pready <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        hold_address <= word;
                        hold_write <= apb_pwrite;
                        hold_wdata <= apb_pwdata;
                        if (is_staging_write) begin
                            staging <= apb_pwdata;
                        end
                        if (is_local) begin
                            apb_pready <= 1'b1;
                            apb_pslverr <= 1'b0;
                            apb_prdata <= apb_pwrite ? 32'd0 : staging;
                        end else if (!is_core) begin
                            apb_pready <= 1'b1;
                            apb_pslverr <= 1'b1;
                            apb_prdata <= 32'd0;
                        end else if (ack_seen || !core_up) begin
                            state <= PEND;
                            down_cycles <= 3'd0;
                        end else begin
                            state <= REQUEST;
                            request <= 1'b1;
                        end
                    end
                end
                PEND: begin
                    if (core_up && !ack_seen) begin
                        state <= REQUEST;
                        request <= 1'b1;
                    end else if (!core_up && down_cycles == 3'd4) begin
                        state <= IDLE;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                    end else if (!core_up) begin
                        down_cycles <= down_cycles + 3'd1;
                    end
                end
                default: begin
                    // The core went into reset while the request was out, or a short reset that began
                    // before the access reaches this side only now. The request is withdrawn and made
                    // again from PEND. PSLVERR and PRDATA take their error values as before, which the bus
                    // does not sample while PREADY is low.
                    if (!core_up) begin
                        state <= PEND;
                        request <= 1'b0;
                        apb_pready <= 1'b0;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                        down_cycles <= 3'd0;
                    end else if (ack_seen) begin
                        state <= IDLE;
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b0;
                        apb_prdata <= core_rdata;
                    end
                end
            endcase
        end
    end

endmodule
