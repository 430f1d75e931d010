// Bench of metal revision 1's fail counts at saturation: counts preset near 2^32 - 1, DUTs disabled and enabled
`timescale 1ns / 1ps

module eco_cmp_count_tb;
  import apg_pkg::*;

  localparam logic [31:0] TOP_COUNT = 32'hFFFF_FFFF;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [READ_W-1:0]   phy_dq_in = '0;
  logic                dut_en_we = 1'b0;
  logic [DUTS-1:0]     dut_en_wdata = '0;
  logic [DUTS-1:0]     dut_en;
  logic [DUTS-1:0]     dut_failed;
  logic [DUTS-1:0]     fail_count_clr = '0;
  logic [31:0]         fail_count [DUTS];
  logic [31:0]         cmp_cycles;
  logic                fail_q2;
  logic                rec_valid;
  logic [READ_W-1:0]   rec_map;
  logic [ADDR_W-1:0]   rec_paddr;
  logic [PC_W-1:0]     rec_pc;
  int                  errors = 0;

  // every vector compares against 0, so a DUT fails in every compare while its read bits are not 0
  apg_cmp u_cmp (
    .clk            (clk),
    .rst_n          (rst_n),
    .run_start      (1'b0),
    .phy_dq_in      (phy_dq_in),
    .dl_cmp_q4      (1'b1),
    .dl_exp_q4      ('0),
    .dl_mask_q4     ('0),
    .dl_pc_q4       ('0),
    .dl_paddr_q4    ('0),
    .cmp_delay      (5'd2),
    .dut_en_we      (dut_en_we),
    .dut_en_wdata   (dut_en_wdata),
    .dut_drop       (1'b0),
    .dut_en         (dut_en),
    .dut_failed     (dut_failed),
    .fail_count_clr (fail_count_clr),
    .fail_count     (fail_count),
    .cmp_cycles_clr (1'b0),
    .cmp_cycles     (cmp_cycles),
    .fail_q2        (fail_q2),
    .rec_valid      (rec_valid),
    .rec_map        (rec_map),
    .rec_paddr      (rec_paddr),
    .rec_pc         (rec_pc)
  );

  always #0.5 clk = ~clk;

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic expect_count(int dut, logic [31:0] value, string what);
    if (fail_count[dut] !== value) begin
      errors = errors + 1;
      $display("ERROR %s: FAIL_COUNT%0d = 0x%08h, expected 0x%08h", what, dut, fail_count[dut], value);
    end
  endtask

  task automatic write_enable(logic [DUTS-1:0] value);
    dut_en_we = 1'b1;
    dut_en_wdata = value;
    cycles(1);
    dut_en_we = 1'b0;
  endtask

  // A count is preset by forcing the counter for one edge; the register keeps the value once released.
  task automatic preset(int dut, logic [31:0] value);
    case (dut)
      1: force u_cmp.fail_count[1] = value;
      2: force u_cmp.fail_count[2] = value;
      default: errors = errors + 1;
    endcase
    cycles(1);
    case (dut)
      1: release u_cmp.fail_count[1];
      2: release u_cmp.fail_count[2];
      default: ;
    endcase
  endtask

  initial begin
    cycles(3);
    rst_n = 1'b1;

    // DUTs 1 and 2 fail in every compare once the delay line has filled
    phy_dq_in = 64'h0000_0100_0001_0000;
    cycles(60);
    if (cmp_cycles < 32'd20 || fail_count[1] < 32'd20 || fail_count[1] != fail_count[2]) begin
      errors = errors + 1;
      $display("ERROR no compares: CMP_CYCLES %0d, FAIL_COUNT1 %0d, FAIL_COUNT2 %0d", cmp_cycles, fail_count[1],
               fail_count[2]);
    end

    // enabled: the count saturates and stays
    preset(1, TOP_COUNT - 32'd2);
    cycles(6);
    expect_count(1, TOP_COUNT, "enabled DUT after saturation");

    // disabled while saturated: it stays
    write_enable(4'hD);
    cycles(10);
    expect_count(1, TOP_COUNT, "saturated DUT while disabled");

    // disabled one below saturation: no step at all
    write_enable(4'h9);
    cycles(3);
    preset(2, TOP_COUNT - 32'd1);
    cycles(10);
    expect_count(2, TOP_COUNT - 32'd1, "DUT one below saturation while disabled");

    // enabled again: one step to saturation, then it stays; the saturated DUT stays too
    write_enable(4'hF);
    cycles(10);
    expect_count(2, TOP_COUNT, "DUT enabled again below saturation");
    expect_count(1, TOP_COUNT, "saturated DUT enabled again");

    // a clear of a saturated count, then counting from 0
    fail_count_clr = 4'b0010;
    cycles(1);
    fail_count_clr = '0;
    expect_count(1, 32'd0, "saturated DUT after a clear");
    cycles(5);
    expect_count(1, 32'd5, "DUT counting after the clear");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("eco_cmp_count_tb: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
