// AXI4 read memory whose data is a seeded function of the address
`timescale 1ns/1ps
module helm_axi_memory
  import helm_model_pkg::*;
#(
  parameter int LATENCY = 32,
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  seed,
  input  logic         stall_enable,
  input  logic         error_enable,
  input  logic [39:0]  error_address,
  input  logic [3:0]   error_beat,
  input  logic [2:0]   error_kind,
  input  logic         address_block,
  input  logic         stray_beat,
  output int           errors_injected,
  output int           bursts_accepted,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic [3:0]   axi_rid
);

  localparam real DRIVE_DELAY = 0.1;

  logic [39:0] queue_address[$];
  logic [3:0]  queue_id[$];
  longint      queue_ready[$];
  int          beat;
  longint      cycle;
  helm_random  noise;

  logic         next_arready;
  logic         next_rvalid;
  logic [127:0] next_rdata;
  logic [1:0]   next_rresp;
  logic         next_rlast;
  logic [3:0]   next_rid;
  logic [63:0]  garbage;
  logic         armed;
  logic         previous_enable;
  logic         stray_armed;
  logic         previous_stray;
  logic         stray_now;
  logic [3:0]   last_id;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_rid = 0;
    errors_injected = 0;
    bursts_accepted = 0;
    beat = 0;
    cycle = 0;
    armed = 0;
    previous_enable = 0;
    stray_armed = 0;
    previous_stray = 0;
    last_id = 0;
    #0.01;
    noise = new({seed, 32'h5eed_a11});
  end

  // Outputs change a little after the edge, so gated flops in the design never race them
  always begin
    @(posedge clk);
    cycle++;
    if (rst_n !== 1'b1) begin
      queue_address.delete();
      queue_id.delete();
      queue_ready.delete();
      beat = 0;
      next_arready = 0;
      next_rvalid = 0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        last_id = axi_arid;
        queue_address.push_back(axi_araddr);
        queue_id.push_back(axi_arid);
        queue_ready.push_back(cycle + LATENCY - 1);
        bursts_accepted++;
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && !stray_now) begin
        beat++;
        if (beat == 16) begin
          beat = 0;
          void'(queue_address.pop_front());
          void'(queue_id.pop_front());
          void'(queue_ready.pop_front());
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready !== 1'b1)
        next_rvalid = 1;
      else
        next_rvalid = queue_address.size() > 0 && queue_ready[0] <= cycle && !(stall_enable && noise.chance(30));
      next_arready = queue_address.size() < DEPTH && !(stall_enable && noise.chance(45)) && address_block !== 1'b1;
    end

    // Each rise of stray_beat arms one beat that belongs to no burst, sent once nothing is due
    if (stray_beat === 1'b1 && !previous_stray)
      stray_armed = 1;
    previous_stray = (stray_beat === 1'b1);
    stray_now = 0;
    if (stray_armed && rst_n === 1'b1 && !next_rvalid && queue_address.size() == 0 && axi_rvalid !== 1'b1) begin
      stray_armed = 0;
      stray_now = 1;
      next_rvalid = 1;
      errors_injected++;
    end

    // Each rise of error_enable arms one injection
    if (error_enable === 1'b1 && !previous_enable)
      armed = 1;
    previous_enable = (error_enable === 1'b1);

    garbage = noise.next();
    if (axi_rvalid === 1'b1 && axi_rready !== 1'b1 && rst_n === 1'b1) begin
      next_rdata = axi_rdata;
      next_rresp = axi_rresp;
      next_rlast = axi_rlast;
      next_rid = axi_rid;
    end else if (stray_now) begin
      next_rdata = {2{garbage}};
      next_rresp = 2'b00;
      next_rlast = 1'b0;
      next_rid = last_id;
    end else if (next_rvalid) begin
      logic [39:0] address;
      address = queue_address[0] + 40'(16 * beat);
      next_rdata = memory_beat(seed, address);
      next_rresp = 2'b00;
      next_rlast = (beat == 15);
      next_rid = queue_id[0];
      if (armed && error_enable === 1'b1 && queue_address[0] == error_address && beat == int'(error_beat)) begin
        armed = 0;
        errors_injected++;
        case (error_kind)
          3'd1: next_rresp = 2'b10;
          3'd2: next_rresp = 2'b11;
          3'd3: next_rid = queue_id[0] ^ 4'h5;
          default: next_rlast = !next_rlast;
        endcase
      end
    end else begin
      next_rdata = {2{garbage}};
      next_rresp = garbage[1:0];
      next_rlast = garbage[2];
      next_rid = garbage[7:4];
    end

    #(DRIVE_DELAY);
    axi_arready = next_arready;
    axi_rvalid = next_rvalid;
    axi_rdata = next_rdata;
    axi_rresp = next_rresp;
    axi_rlast = next_rlast;
    axi_rid = next_rid;
  end

endmodule
