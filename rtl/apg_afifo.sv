// Asynchronous FIFO: register storage written on wclk, Gray-coded pointers synchronized
// into the other domain, read data taken straight from the storage on rclk.
// Both halves must be reset together; the spine holds the aclk half in reset while pclk
// is not ready, so a pclk reset empties both.
module apg_afifo #(
  parameter int WIDTH  = 8,
  parameter int ADDR_W = 2
) (
  // write side
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic             full,

  // read side
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             pop,
  output logic             rvalid,
  output logic [WIDTH-1:0] rdata
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0]  mem_q [DEPTH];
  logic [ADDR_W:0]   wbin_q;
  logic [ADDR_W:0]   wgray_q;
  logic [ADDR_W:0]   wbin_next;
  logic [ADDR_W:0]   rgray_wclk;
  logic [ADDR_W:0]   rbin_q;
  logic [ADDR_W:0]   rgray_q;
  logic [ADDR_W:0]   rbin_next;
  logic [ADDR_W:0]   wgray_rclk;
  logic              write;
  logic              read;

  // write pointer
  assign write = push & !full;
  assign wbin_next = wbin_q + {{ADDR_W{1'b0}}, write};

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      wbin_q <= '0;
      wgray_q <= '0;
    end else begin
      wbin_q <= wbin_next;
      wgray_q <= wbin_next ^ (wbin_next >> 1);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    always_ff @(posedge wclk) begin
      if (!wrst_n) begin
        mem_q[i] <= '0;
      end else if (write && wbin_q[ADDR_W-1:0] == ADDR_W'(i)) begin
        mem_q[i] <= wdata;
      end
    end
  end

  // full: the read pointer one lap behind
  apg_sync #(
    .WIDTH (ADDR_W + 1)
  ) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rgray_q),
    .q     (rgray_wclk)
  );

  assign full = (wgray_q == {~rgray_wclk[ADDR_W:ADDR_W-1], rgray_wclk[ADDR_W-2:0]});

  // read pointer
  apg_sync #(
    .WIDTH (ADDR_W + 1)
  ) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wgray_q),
    .q     (wgray_rclk)
  );

  assign rvalid = (rgray_q != wgray_rclk);
  assign read = pop & rvalid;
  assign rbin_next = rbin_q + {{ADDR_W{1'b0}}, read};

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rbin_q <= '0;
      rgray_q <= '0;
    end else begin
      rbin_q <= rbin_next;
      rgray_q <= rbin_next ^ (rbin_next >> 1);
    end
  end

  // The word under the read pointer was written at least two rclk edges before
  // the pointer comparison showed it, so it is stable here.
  assign rdata = mem_q[rbin_q[ADDR_W-1:0]];

endmodule
