// Fill FIFO.
// Two 256x128 SRAMs side by side form one 256-entry FIFO of 256-bit parts. An even beat waits in a holding
// register and is written together with the odd beat that follows, so writes come at most every other
// cycle and the loader reads in the cycles between, and neither single-port SRAM is read and written at once.
module helm_fill_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         flush,
    input  wire         push_low,
    input  wire         push_pair,
    input  wire [127:0] beat,
    input  wire         pop,
    output wire         empty,
    output wire [255:0] rdata
);

    // Holding register for the even beat
    reg [127:0] low_beat;
    wire        low_clk;

    helm_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (push_low | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    always @(posedge low_clk) begin
        if (!rst_n) begin
            low_beat <= 128'd0;
        end else begin
            low_beat <= beat;
        end
    end

    // Pointers with a wrap bit, since the loader can fill all 256 entries. The loader never pushes a pair
    // and pops in one cycle.
    reg [8:0] write_pointer;
    reg [8:0] read_pointer;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_pointer <= 9'd0;
            read_pointer <= 9'd0;
        end else begin
            if (push_pair) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    assign empty = write_pointer == read_pointer;

    // Even beat in the low SRAM, odd beat in the high one
    wire       access = push_pair | pop;
    wire [7:0] address = push_pair ? write_pointer[7:0] : read_pointer[7:0];

    helm_sram_256x128 u_ram_low (
        .clk   (clk),
        .ce    (access),
        .we    (push_pair),
        .addr  (address),
        .wdata (low_beat),
        .rdata (rdata[127:0])
    );

    helm_sram_256x128 u_ram_high (
        .clk   (clk),
        .ce    (access),
        .we    (push_pair),
        .addr  (address),
        .wdata (beat),
        .rdata (rdata[255:128])
    );

endmodule
