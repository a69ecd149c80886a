// Loader.
// A job reads its kernel's descriptor in one cycle, chooses a bank through the tags and sends two 16-beat
// bursts per context while fewer than four are outstanding and the fill FIFO has room for their data.
// Returned beats are checked, paired into FIFO entries and sent to the slices as one 256-bit part per fill
// cycle, and the tag turns only after the last part has been written in the slice. An error or an abandoned
// job stops the addresses, empties the FIFO and drops every outstanding beat before the loader is free.
module helm_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         submit,
    input  wire [7:0]   submit_kernel,
    input  wire         submit_start,
    input  wire         upgrade,
    input  wire         abandon,
    output wire         idle,
    output wire         active,
    output reg  [7:0]   job_kernel,
    output reg          job_start,
    output wire         bankless,
    output reg          failed_event,
    output reg          invalid_event,
    output reg          complete_event,
    output reg  [7:0]   event_kernel,
    output reg          event_start,

    output wire         desc_read,
    output wire [7:0]   desc_kernel,
    // Reserved descriptor bits are kept for the registers only
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0]  desc_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         commit,
    input  wire [7:0]   commit_kernel,
    input  wire [3:0]   axi_id_setting,

    output wire         choose_request,
    output wire [5:0]   choose_ii_m1,
    output wire [3:0]   choose_stages_m1,
    output wire [3:0]   choose_exit_stage,
    input  wire         choose_found,
    input  wire         choose_grant,
    input  wire [1:0]   choose_bank,
    output wire         tag_complete,
    output wire         tag_fail,
    output reg  [1:0]   job_bank,

    output reg          axi_arvalid,
    input  wire         axi_arready,
    output wire [39:0]  axi_araddr,
    output reg  [3:0]   axi_arid,
    input  wire         axi_rvalid,
    output reg          axi_rready,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire [3:0]   axi_rid,

    output reg  [3:0]   fill_valid,
    output reg  [1:0]   fill_bank,
    output reg  [5:0]   fill_index,
    output reg  [1:0]   fill_part,
    output reg  [255:0] fill_data
);

    // Job phases
    reg        job_valid;
    reg        reading;
    reg        checking;
    reg        running;
    reg        draining;
    reg        banked;
    reg        no_bank;
    reg [5:0]  ii_m1;
    reg [3:0]  stages_m1;
    reg [3:0]  exit_stage;

    // Descriptor fields
    wire       desc_valid = desc_data[63];
    wire [5:0] desc_ii_m1 = desc_data[37:32];
    wire [3:0] desc_stages_m1 = desc_data[41:38];
    wire [3:0] desc_exit_raw = desc_data[45:42];
    wire [3:0] desc_exit_stage = desc_exit_raw > desc_stages_m1 ? desc_stages_m1 : desc_exit_raw;

    // A commit after the descriptor read makes the job stale
    wire commit_hit = commit && commit_kernel == job_kernel;
    wire start_run = checking && desc_valid;

    // Beat register
    reg         beat_valid;
    reg [127:0] beat_data;
    reg [1:0]   beat_resp;
    reg         beat_last;
    reg [3:0]   beat_id;
    wire        beat_clk;

    helm_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (axi_rvalid | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (!rst_n) begin
            beat_data <= 128'd0;
        end else begin
            beat_data <= axi_rdata;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_rready <= 1'b0;
            beat_valid <= 1'b0;
            beat_resp <= 2'd0;
            beat_last <= 1'b0;
            beat_id <= 4'd0;
        end else begin
            axi_rready <= 1'b1;
            beat_valid <= axi_rvalid && axi_rready;
            beat_resp <= axi_rresp;
            beat_last <= axi_rlast;
            beat_id <= axi_rid;
        end
    end

    // Beat checks, by position in the burst
    reg  [3:0] beat_count;
    reg  [2:0] outstanding;
    wire       expected = outstanding != 3'd0;
    wire       burst_end = beat_count == 4'd15;
    wire       counted = beat_valid && expected;
    wire       retire = counted && burst_end;
    wire       beat_bad = beat_resp != 2'd0 || beat_id != axi_arid || beat_last != burst_end || !expected;
    wire       beat_fault = beat_valid && beat_bad;

    // Errors and stale commits stop the job one cycle later, from registers. A failing beat already holds
    // back the addresses, the bank choice and the completion in its own cycle, so a load that has taken a
    // failing beat neither takes a bank nor completes.
    reg beat_error;
    reg stale;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_error <= 1'b0;
            stale <= 1'b0;
        end else begin
            beat_error <= running && beat_fault;
            stale <= commit_hit && (checking || running);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 4'd0;
        end else if (counted) begin
            beat_count <= beat_count + 4'd1;
        end
    end

    // Requests from the controller are registered, and the loader is not idle while a job waits here
    reg       submit_request;
    reg [7:0] submit_number;
    reg       submit_as_start;
    reg       upgrade_request;
    reg       abandon_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            submit_request <= 1'b0;
            submit_number <= 8'd0;
            submit_as_start <= 1'b0;
            upgrade_request <= 1'b0;
            abandon_request <= 1'b0;
        end else begin
            submit_request <= submit;
            submit_number <= submit_kernel;
            submit_as_start <= submit_start;
            upgrade_request <= upgrade;
            abandon_request <= abandon;
        end
    end

    // Stop and drain, where the bank choice waits for an abandon request
    wire abandoned = abandon_request && running && !banked && no_bank;
    wire error = running && beat_error;
    wire stop = running && (stale || beat_error || abandoned);
    reg  last_fill;
    wire complete = last_fill && running && !stop && !beat_fault;

    // Pairing into the FIFO. Entries taken or read in the cycle of a stop only reach the flushed FIFO or
    // the failed or emptied bank, so the stop is kept off these paths.
    wire         push_low = counted && running && !beat_count[0];
    wire         push_pair = counted && running && beat_count[0];
    wire         fifo_empty;
    wire [255:0] fifo_data;
    wire         pop = running && banked && !fifo_empty && !push_pair;

    helm_fill_fifo u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (stop || start_run),
        .push_low  (push_low),
        .push_pair (push_pair),
        .beat      (beat_data),
        .pop       (pop),
        .empty     (fifo_empty),
        .rdata     (fifo_data)
    );

    // Address channel. axi_arready only selects the next valid and address, both formed ahead of it. The
    // counters take a handshake one cycle later, and the next valid is formed from their values with it
    // applied. The FIFO read comes late, so it only selects between room checks made without it.
    reg         handshake;
    reg  [7:0]  bursts_left;
    reg  [8:0]  space;
    wire [6:0]  contexts = {1'b0, desc_ii_m1} + 7'd1;
    wire [7:0]  bursts_now = bursts_left - {7'd0, handshake};
    wire [2:0]  outstanding_now = outstanding + {2'd0, handshake} - {2'd0, retire};
    wire [8:0]  space_kept = space - {5'd0, handshake, 3'd0};
    wire        room_one = pop ? space_kept >= 9'd7 : space_kept >= 9'd8;
    wire        room_two = pop ? space_kept >= 9'd15 : space_kept >= 9'd16;
    wire        sending = running && !stop && !beat_fault;
    wire        send_after_handshake = sending && bursts_now > 8'd1 && outstanding_now < 3'd3 && room_two;
    wire        send_without_handshake = start_run || (sending && bursts_now != 8'd0 && outstanding_now < 3'd4 && room_one);
    // AXI keeps an address valid until it is taken, even when the job stops
    wire        arvalid_next = axi_arvalid ? !axi_arready || send_after_handshake : send_without_handshake;

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_arvalid <= 1'b0;
            handshake <= 1'b0;
            bursts_left <= 8'd0;
            outstanding <= 3'd0;
            space <= 9'd0;
        end else begin
            axi_arvalid <= arvalid_next;
            handshake <= axi_arvalid && axi_arready;

            outstanding <= outstanding_now;

            // Loaded in the descriptor check, since they only count while the job runs
            if (checking) begin
                bursts_left <= {contexts, 1'b0};
                space <= 9'd256;
            end else begin
                bursts_left <= bursts_now;
                space <= pop ? space_kept + 9'd1 : space_kept;
            end
        end
    end

    // Burst addresses in units of 256 bytes: the presented one, the next and the one after. The next two
    // step one cycle after each handshake, so in that cycle the next still equals the presented one and a
    // back-to-back handshake takes the one after. A job begins in that same state. Each byte of the one
    // after keeps an all-ones flag, so a carry never runs further than one byte in a cycle. Each byte of
    // the presented address sees the handshake through its own copy of the valid flop, which splits
    // axi_arready into four small loads.
    reg  [3:0]  valid_byte;
    reg  [31:0] address;
    reg  [31:0] address_next;
    reg  [31:0] address_after;
    reg  [2:0]  after_ones;
    reg         step;
    reg  [31:0] after_step;
    reg  [2:0]  after_step_ones;
    wire [3:0]  after_carry = {&after_ones, &after_ones[1:0], after_ones[0], 1'b1};
    wire [31:0] address_base = {desc_data[30:0], 1'b0};
    wire [31:0] address_taken = step ? address_after : address_next;
    integer     k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            after_step[8*k +: 8] = after_carry[k] ? address_after[8*k +: 8] + 8'd1 : address_after[8*k +: 8];
        end
        for (k = 0; k < 3; k = k + 1) begin
            after_step_ones[k] = after_carry[k] ? address_after[8*k +: 8] == 8'hfe : after_ones[k];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_byte <= 4'd0;
            address <= 32'd0;
            address_next <= 32'd0;
            address_after <= 32'd0;
            after_ones <= 3'd0;
            step <= 1'b0;
        end else begin
            valid_byte <= {4{arvalid_next}};
            for (k = 0; k < 4; k = k + 1) begin
                if (start_run) begin
                    address[8*k +: 8] <= address_base[8*k +: 8];
                end else if (valid_byte[k] && axi_arready) begin
                    address[8*k +: 8] <= address_taken[8*k +: 8];
                end
            end
            step <= checking || (axi_arvalid && axi_arready);
            if (checking) begin
                address_after <= {desc_data[30:0], 1'b1};
                after_ones <= {&desc_data[22:15], &desc_data[14:7], &desc_data[6:0]};
            end else if (step) begin
                address_next <= address_after;
                address_after <= after_step;
                after_ones <= after_step_ones;
            end
        end
    end

    assign axi_araddr = {address, 8'd0};

    // Job control
    always @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_kernel <= 8'd0;
            job_start <= 1'b0;
            reading <= 1'b0;
            checking <= 1'b0;
            running <= 1'b0;
            draining <= 1'b0;
            banked <= 1'b0;
            no_bank <= 1'b0;
            job_bank <= 2'd0;
            ii_m1 <= 6'd0;
            stages_m1 <= 4'd0;
            exit_stage <= 4'd0;
            axi_arid <= 4'd0;
        end else begin
            if (submit_request) begin
                job_valid <= 1'b1;
                job_kernel <= submit_number;
                job_start <= submit_as_start;
                reading <= 1'b1;
                banked <= 1'b0;
                no_bank <= 1'b0;
                axi_arid <= axi_id_setting;
            end else if (checking && !start_run) begin
                job_valid <= 1'b0;
            end else if (stop || complete) begin
                job_valid <= 1'b0;
            end else if (upgrade_request && job_valid) begin
                job_start <= 1'b1;
            end

            if (reading) begin
                reading <= 1'b0;
                checking <= 1'b1;
            end else begin
                checking <= 1'b0;
            end

            if (start_run) begin
                running <= 1'b1;
                ii_m1 <= desc_ii_m1;
                stages_m1 <= desc_stages_m1;
                exit_stage <= desc_exit_stage;
            end else if (stop || complete) begin
                running <= 1'b0;
            end

            if (stop) begin
                draining <= 1'b1;
            end else if (draining && outstanding == 3'd0 && !handshake && !axi_arvalid) begin
                draining <= 1'b0;
            end

            if (choose_grant) begin
                banked <= 1'b1;
                job_bank <= choose_bank;
                no_bank <= 1'b0;
            end else if (choose_request && !choose_found) begin
                no_bank <= 1'b1;
            end
        end
    end

    assign idle = !job_valid && !draining && !submit_request;
    assign active = job_valid;
    assign bankless = running && !banked && no_bank && !stop;
    assign desc_read = reading;
    assign desc_kernel = job_kernel;

    // Bank choice, from the cycle after the descriptor check until a bank frees
    assign choose_request = running && !banked && !stale && !beat_error && !beat_fault && !abandon_request;
    assign choose_ii_m1 = ii_m1;
    assign choose_stages_m1 = stages_m1;
    assign choose_exit_stage = exit_stage;
    assign tag_complete = complete;
    assign tag_fail = error && banked;

    // Events for the controller and the registers
    always @(posedge clk) begin
        if (!rst_n) begin
            failed_event <= 1'b0;
            invalid_event <= 1'b0;
            complete_event <= 1'b0;
            event_kernel <= 8'd0;
            event_start <= 1'b0;
        end else begin
            failed_event <= error;
            invalid_event <= checking && !desc_valid;
            complete_event <= complete;
            event_kernel <= job_kernel;
            // A commit in this cycle abandons the job, so a waiting start loads again rather than failing
            event_start <= job_start && !commit_hit;
        end
    end

    // Read sequence over parts 0 to 15 of contexts 0 to II-1
    reg [3:0] read_part;
    reg [5:0] read_context;
    reg       popped;
    reg [3:0] popped_part;
    reg [5:0] popped_context;
    reg       popped_last;
    reg       filled_last;
    wire      last_part = read_part == 4'd15 && read_context == ii_m1;

    always @(posedge clk) begin
        if (!rst_n || start_run) begin
            read_part <= 4'd0;
            read_context <= 6'd0;
        end else if (pop) begin
            read_part <= read_part + 4'd1;
            if (read_part == 4'd15) begin
                read_context <= read_context + 6'd1;
            end
        end
    end

    // The tag turns at the slice's SRAM write, three edges after the FIFO read of the last part
    always @(posedge clk) begin
        if (!rst_n) begin
            popped <= 1'b0;
            popped_part <= 4'd0;
            popped_context <= 6'd0;
            popped_last <= 1'b0;
            filled_last <= 1'b0;
            last_fill <= 1'b0;
            fill_valid <= 4'd0;
            fill_bank <= 2'd0;
            fill_index <= 6'd0;
            fill_part <= 2'd0;
        end else begin
            popped <= pop;
            popped_part <= read_part;
            popped_context <= read_context;
            popped_last <= pop && last_part;
            filled_last <= popped_last;
            last_fill <= filled_last;
            fill_valid[0] <= popped && popped_part[3:2] == 2'd0;
            fill_valid[1] <= popped && popped_part[3:2] == 2'd1;
            fill_valid[2] <= popped && popped_part[3:2] == 2'd2;
            fill_valid[3] <= popped && popped_part[3:2] == 2'd3;
            if (popped) begin
                fill_bank <= job_bank;
                fill_index <= popped_context;
                fill_part <= popped_part[1:0];
            end
        end
    end

    wire fill_clk;

    helm_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (popped | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always @(posedge fill_clk) begin
        if (!rst_n) begin
            fill_data <= 256'd0;
        end else begin
            fill_data <= fifo_data;
        end
    end

endmodule
