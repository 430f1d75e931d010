// Stored vector memory: the sequencer's read in the issue cycle, host access while idle
module apg_vmem
  import apg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // sequencer read, valid in the issue cycle
  input  logic             vmem_ren,
  input  logic [7:0]       vmem_addr,

  // host access
  input  logic             vm_req,
  input  logic             vm_we,
  input  logic [7:0]       vm_addr,
  input  logic [VEC_W-1:0] vm_wdata,
  output logic [VEC_W-1:0] vm_rdata,

  // stored vector, edge t+2
  output logic [VEC_W-1:0] vec_q2
);

  localparam int USED_W = V_BYTE1 + 8;

  logic              ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [VEC_W-1:0]  ram_rdata;
  logic [USED_W-1:0] vec_used_q2;

  // port select
  // The host is refused while a program runs, so the two never meet. If they
  // did, the sequencer would keep the port and the host write would be lost.
  assign ram_ce = vmem_ren | vm_req;
  assign ram_we = vm_req & vm_we & ~vmem_ren;
  assign ram_addr = vmem_ren ? vmem_addr : vm_addr;

  apg_ram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (vm_wdata),
    .rdata (ram_rdata)
  );

  // host read data, the cycle after the request
  assign vm_rdata = ram_rdata;

  // stored vector register
  // Bits above byte1 are reserved and never leave the memory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_used_q2 <= '0;
    end else begin
      vec_used_q2 <= ram_rdata[USED_W-1:0];
    end
  end

  assign vec_q2 = {{(VEC_W - USED_W){1'b0}}, vec_used_q2};

endmodule
