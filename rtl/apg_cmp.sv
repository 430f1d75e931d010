// Compare: PHY input register, expected-data delay line, compare under mask and per-DUT counts.
// Every cycle the delay line (two 32x46 register files) takes the expected word, mask, compare flag and record
// context of the vector leaving the formatter, and gives them back cmp_delay cycles later, in the cycle in which
// the PHY input register holds that vector's read data. The masked compare is reduced per DUT and registered. The
// enabled DUTs make the fail condition and the fail record; the counters and DUT_FAILED see every DUT.
module apg_cmp
  import apg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run_start,

  // read data at the PHY pins
  input  logic [READ_W-1:0]   phy_dq_in,

  // delay line write data, edge t+4
  input  logic                dl_cmp_q4,
  input  logic [WORD_W-1:0]   dl_exp_q4,
  input  logic [WORD_W-1:0]   dl_mask_q4,
  input  logic [PC_W-1:0]     dl_pc_q4,
  input  logic [ADDR_W-1:0]   dl_paddr_q4,

  // settings and DUT state
  input  logic [4:0]          cmp_delay,
  input  logic                dut_en_we,
  input  logic [DUTS-1:0]     dut_en_wdata,
  input  logic                dut_drop,
  output logic [DUTS-1:0]     dut_en,
  output logic [DUTS-1:0]     dut_failed,

  // counters
  input  logic [DUTS-1:0]     fail_count_clr,
  output logic [31:0]         fail_count [DUTS],
  input  logic                cmp_cycles_clr,
  output logic [31:0]         cmp_cycles,

  // compare result, edge u+1
  output logic                fail_q2,
  output logic                rec_valid,
  output logic [READ_W-1:0]   rec_map,
  output logic [ADDR_W-1:0]   rec_paddr,
  output logic [PC_W-1:0]     rec_pc
);

  localparam int DEPTH_W = 5;
  localparam int RF_W = 46;
  localparam int LINE0_W = PC_W + 1 + 2 * WORD_W;

  // Register file 0 holds the compare fields and the PC (42 bits), file 1 the physical address (44 bits).
  // The spare columns are written as 0 and never read.
  logic [DEPTH_W-1:0]  write_ptr;
  logic [DEPTH_W-1:0]  read_ptr;
  logic                line_filled;
  logic                read_written_q;
  logic [RF_W-1:0]     line0_wdata;
  logic [RF_W-1:0]     line1_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RF_W-1:0]     line0_rdata;
  logic [RF_W-1:0]     line1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [READ_W-1:0]   read_q;
  logic [WORD_W-1:0]   exp_word;
  logic [WORD_W-1:0]   mask_word;
  logic                cmp_entry;
  logic                cmp_now;
  logic [READ_W-1:0]   bit_fail;
  logic [READ_W-1:0]   map_enabled;
  logic [DUTS-1:0]     dut_mismatch;
  logic [DUTS-1:0]     dut_fail;
  logic [DUTS-1:0]     dut_fail_q;
  logic                fail_any_q;
  logic                cmp_q;

  logic [DUTS-1:0]     dut_en_written;
  logic [DUTS-1:0]     dut_en_dropped;

  // PHY input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= phy_dq_in;
    end
  end

  // Delay line pointers
  // At edge e the files write entry write_ptr(e) and read entry read_ptr(e). read_ptr is loaded one edge earlier
  // with write_ptr + 1 - cmp_delay, and write_ptr steps by one at every edge, so read_ptr(e) = write_ptr(e) - D
  // (mod 32). The entry written at edge w (= t+5) is thus read at edge w + D, and its word is at the read port in
  // cycle w + D + 1 beside the PHY input register loaded at edge w + D. One entry read and written at one edge
  // needs D = 0 (mod 32), which no D in 2..31 gives; the reset values (0 and 30) keep the pointers apart until the
  // first load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= DEPTH_W'(-DELAY_MIN);
    end else begin
      write_ptr <= write_ptr + 1'b1;
      read_ptr <= write_ptr + 1'b1 - cmp_delay;
    end
  end

  // Written entries
  // The register files have no reset, so an entry not written since reset must not count as a compare. Until
  // write_ptr has wrapped once, the written entries are 0 to write_ptr - 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_filled <= 1'b0;
      read_written_q <= 1'b0;
    end else begin
      line_filled <= line_filled | (&write_ptr);
      read_written_q <= line_filled | (read_ptr < write_ptr);
    end
  end

  // Delay line
  assign line0_wdata = RF_W'({dl_pc_q4, dl_cmp_q4, dl_mask_q4, dl_exp_q4});
  assign line1_wdata = RF_W'(dl_paddr_q4);

  apg_rf_32x46 u_delay0 (
    .clk   (clk),
    .we    (1'b1),
    .waddr (write_ptr),
    .wdata (line0_wdata),
    .re    (1'b1),
    .raddr (read_ptr),
    .rdata (line0_rdata)
  );

  apg_rf_32x46 u_delay1 (
    .clk   (clk),
    .we    (1'b1),
    .waddr (write_ptr),
    .wdata (line1_wdata),
    .re    (1'b1),
    .raddr (read_ptr),
    .rdata (line1_rdata)
  );

  assign exp_word = line0_rdata[WORD_W-1:0];
  assign mask_word = line0_rdata[2*WORD_W-1:WORD_W];
  assign cmp_entry = line0_rdata[2*WORD_W];

  // Compare under mask
  // This path starts at the register file's clock-to-output, so it stays at XOR, AND-NOT, a 16-input OR and
  // the enable gating before the registers.
  assign cmp_now = cmp_entry & read_written_q;
  assign bit_fail = (read_q ^ {DUTS{exp_word}}) & ~{DUTS{mask_word}};

  for (genvar dut = 0; dut < DUTS; dut++) begin : g_dut
    assign dut_mismatch[dut] = |bit_fail[WORD_W*dut +: WORD_W];
    assign map_enabled[WORD_W*dut +: WORD_W] = bit_fail[WORD_W*dut +: WORD_W] & {WORD_W{dut_en[dut]}};
  end

  assign dut_fail = dut_mismatch & {DUTS{cmp_now}};

  // Reduce register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_any_q <= 1'b0;
      dut_fail_q <= '0;
      cmp_q <= 1'b0;
    end else begin
      fail_any_q <= |(dut_fail & dut_en);
      dut_fail_q <= dut_fail;
      cmp_q <= cmp_now;
    end
  end

  assign fail_q2 = fail_any_q;
  assign rec_valid = fail_any_q;

  // Record fields, loaded on compare cycles only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_map <= '0;
      rec_pc <= '0;
      rec_paddr <= '0;
    end else if (cmp_now) begin
      rec_map <= map_enabled;
      rec_pc <= line0_rdata[LINE0_W-1:2*WORD_W+1];
      rec_paddr <= line1_rdata[ADDR_W-1:0];
    end
  end

  // Fail counters, every DUT, one edge after the reduce register
  for (genvar dut = 0; dut < DUTS; dut++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || fail_count_clr[dut]) begin
        fail_count[dut] <= '0;
      end else if (dut_fail_q[dut] && !(&fail_count[dut])) begin
        fail_count[dut] <= fail_count[dut] + 1'b1;
      end
    end
  end

  // Compare cycles
  always_ff @(posedge clk) begin
    if (!rst_n || cmp_cycles_clr) begin
      cmp_cycles <= '0;
    end else if (cmp_q && !(&cmp_cycles)) begin
      cmp_cycles <= cmp_cycles + 1'b1;
    end
  end

  // Failed DUTs since the start
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      dut_failed <= '0;
    end else begin
      dut_failed <= dut_failed | dut_fail_q;
    end
  end

  // DUT enable: the host write first, then the drop on top
  assign dut_en_written = dut_en_we ? dut_en_wdata : dut_en;
  assign dut_en_dropped = dut_drop ? dut_failed : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dut_en <= '1;
    end else begin
      dut_en <= dut_en_written & ~dut_en_dropped;
    end
  end

endmodule
