// Hardened quadrant slice with the context banks, stage gating and the load/store pass-through.
// The issue and fill buses are captured at the east edge, and one edge later the running bank's four SRAMs
// read the issued index while a fill writes one part of another bank. The read data is selected by bank
// into a register per part, then stage-gated and offset by the rotating base into the output register,
// so cfg_word shows the context three edges after capture.
`include "helm_config.vh"

module helm_slice (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            issue_valid,
    input  wire [1:0]      issue_bank,
    input  wire [5:0]      issue_index,
    input  wire [15:0]     issue_stage_mask,
    input  wire [2:0]      issue_rrb,
    input  wire            fill_valid,
    input  wire [1:0]      fill_bank,
    input  wire [5:0]      fill_index,
    input  wire [1:0]      fill_part,
    input  wire [255:0]    fill_data,
    output wire [1023:0]   cfg_word,
    output reg             cfg_valid,
    input  wire [255:0]    ldst_in,
    output reg  [255:0]    ldst_out,
    input  wire            scan_en,
    // Scan chains are stitched in layout and scan_in has no reader in the RTL.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]      scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]      scan_out
);

    localparam integer BANKS = `HELM_BANKS;

    genvar bank;
    genvar part;
    genvar word;

    assign scan_out = 4'b0;

    // Reset register
    reg rst_n_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    wire in_reset = !rst_n_q;

    // Issue capture
    reg        issue_valid_q;
    reg [1:0]  issue_bank_q;
    reg [5:0]  issue_index_q;
    reg [15:0] issue_stage_mask_q;
    reg [2:0]  issue_rrb_q;

    always @(posedge clk) begin
        if (in_reset) begin
            issue_valid_q <= 1'b0;
        end else begin
            issue_valid_q <= issue_valid;
        end
        issue_bank_q <= issue_bank;
        issue_index_q <= issue_index;
        issue_stage_mask_q <= issue_stage_mask;
        issue_rrb_q <= issue_rrb;
    end

    // Fill capture
    reg         fill_valid_q;
    reg [1:0]   fill_bank_q;
    reg [5:0]   fill_index_q;
    reg [1:0]   fill_part_q;
    reg [255:0] fill_data_q;
    wire        fill_clk;

    always @(posedge clk) begin
        if (in_reset) begin
            fill_valid_q <= 1'b0;
        end else begin
            fill_valid_q <= fill_valid;
        end
    end

    helm_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_valid | in_reset),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_bank_q <= fill_bank;
        fill_index_q <= fill_index;
        fill_part_q <= fill_part;
        fill_data_q <= fill_data;
    end

    // Banks
    wire [BANKS-1:0]      bank_read;
    wire [1024*BANKS-1:0] bank_data;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            localparam [1:0] NUMBER = bank;

            wire       read = issue_valid_q && issue_bank_q == NUMBER;
            wire [5:0] address = read ? issue_index_q : fill_index_q;

            assign bank_read[bank] = read;

            for (part = 0; part < 4; part = part + 1) begin : g_part
                localparam [1:0] PART = part;

                wire fill = fill_valid_q && fill_bank_q == NUMBER && fill_part_q == PART;

                helm_sram_64x256 u_sram (
                    .clk   (clk),
                    .ce    (read | fill),
                    .we    (fill & !read),
                    .addr  (address),
                    .wdata (fill_data_q),
                    .rdata (bank_data[1024*bank+256*part +: 256])
                );

                // The top never fills the bank it reads. A meeting here is a fault upstream, and the fill is lost.
                fill_meets_read : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1) !(fill && read))
                    else $error("fill of bank %0d part %0d dropped by a read in the same cycle", bank, part);
            end
        end
    endgenerate

    // SRAM stage
    reg             read_valid;
    reg [BANKS-1:0] read_select;
    reg [15:0]      read_stage_mask;
    reg [2:0]       read_rrb;

    always @(posedge clk) begin
        if (in_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid_q;
        end
        read_select <= bank_read;
        read_stage_mask <= issue_stage_mask_q;
        read_rrb <= issue_rrb_q;
    end

    // Read register stage
    reg        word_valid;
    reg [15:0] word_stage_mask;
    reg [2:0]  word_rrb;

    always @(posedge clk) begin
        if (in_reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= read_valid;
        end
        word_stage_mask <= read_stage_mask;
        word_rrb <= read_rrb;
    end

    // Output valid
    always @(posedge clk) begin
        if (in_reset) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= word_valid;
        end
    end

    // Per part: bank select, read register, stage gating and output register
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_column
            reg [255:0]  selected;
            reg [255:0]  read_data;
            reg [255:0]  word_q;
            wire [255:0] shaped;
            wire         read_clk;
            wire         word_clk;
            integer      b;
            integer      w;

            always @(*) begin
                selected = 256'b0;
                for (b = 0; b < BANKS; b = b + 1) begin
                    selected = selected | ({256{read_select[b]}} & bank_data[1024*b+256*part +: 256]);
                end
            end

            helm_clock_gate u_read_gate (
                .clk       (clk),
                .enable    (read_valid | in_reset),
                .scan_en   (scan_en),
                .gated_clk (read_clk)
            );

            always @(posedge read_clk) begin
                read_data <= selected;
            end

            for (word = 0; word < 4; word = word + 1) begin : g_word
                wire [63:0] raw = read_data[64*word +: 64];
                wire        active = word_stage_mask[raw[63:60]];

                assign shaped[64*word +: 64] = {
                    raw[63:60],
                    raw[59:55] & {5{active}},
                    raw[54:52] + word_rrb,
                    raw[51:49] + word_rrb,
                    raw[48:46] + word_rrb,
                    raw[45:0]
                };
            end

            helm_clock_gate u_word_gate (
                .clk       (clk),
                .enable    (word_valid | in_reset),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            // Only the five enables of each FU word are reset
            always @(posedge word_clk) begin
                word_q <= shaped;
                if (in_reset) begin
                    for (w = 0; w < 4; w = w + 1) begin
                        word_q[64*w+55 +: 5] <= 5'b0;
                    end
                end
            end

            assign cfg_word[256*part +: 256] = word_q;
        end
    endgenerate

    // Load/store pass-through
    reg [255:0] ldst_stage;

    always @(posedge clk) begin
        ldst_stage <= ldst_in;
        ldst_out <= ldst_stage;
    end

endmodule
