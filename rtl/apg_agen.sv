// Address generator.
// The row, column and block registers each take the issued instruction's ALU
// operation at edge t+2 and give the logical address L. The 44 SCRAMBLE registers
// then map L to the physical address, bit by bit, registered at edge t+3.
module apg_agen
  import apg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run_start,

  // issued instruction, edge t+1
  input  logic              issue_q1,
  // Each unit takes its own fields of the instruction.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]      inst_q1,
  /* verilator lint_on UNUSEDSIGNAL */

  // settings
  input  logic [ROW_W-1:0]  row_base,
  input  logic [ROW_W-1:0]  row_step,
  input  logic [COL_W-1:0]  col_base,
  input  logic [COL_W-1:0]  col_step,
  input  logic [BLK_W-1:0]  blk_base,
  input  logic [BLK_W-1:0]  blk_step,

  // SCRAMBLE registers
  input  logic              scr_we,
  input  logic [5:0]        scr_idx,
  // Bits 15:14 and 7:6 of a SCRAMBLE word are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]       scr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]       scr_rdata,

  // logical address, edge t+2, and physical address, edge t+3
  output logic [ADDR_W-1:0] laddr_q2,
  output logic [ADDR_W-1:0] paddr_q3
);

  logic [2:0]        row_op;
  logic [2:0]        col_op;
  logic [2:0]        blk_op;
  logic [15:0]       imm;
  logic [ROW_W-1:0]  row_next;
  logic [COL_W-1:0]  col_next;
  logic [BLK_W-1:0]  blk_next;
  logic [ROW_W-1:0]  row_q2;
  logic [COL_W-1:0]  col_q2;
  logic [BLK_W-1:0]  blk_q2;
  logic [5:0]        sel_a [ADDR_W];
  logic [5:0]        sel_b [ADDR_W];
  logic [ADDR_W-1:0] xor_en;
  logic [63:0]       laddr_padded;
  logic [ADDR_W-1:0] paddr;

  assign row_op = inst_q1[I_ROW_OP +: 3];
  assign col_op = inst_q1[I_COL_OP +: 3];
  assign blk_op = inst_q1[I_BLK_OP +: 3];
  assign imm = inst_q1[I_IMM +: 16];

  // row ALU
  always_comb begin
    case (row_op)
      ALU_LOADI: row_next = imm;
      ALU_BASE:  row_next = row_base;
      ALU_ADD:   row_next = row_q2 + row_step;
      ALU_SUB:   row_next = row_q2 - row_step;
      ALU_INC:   row_next = row_q2 + 1'b1;
      ALU_INV:   row_next = ~row_q2;
      ALU_XOR:   row_next = row_q2 ^ row_step;
      default:   row_next = row_q2;
    endcase
  end

  // column ALU
  always_comb begin
    case (col_op)
      ALU_LOADI: col_next = imm;
      ALU_BASE:  col_next = col_base;
      ALU_ADD:   col_next = col_q2 + col_step;
      ALU_SUB:   col_next = col_q2 - col_step;
      ALU_INC:   col_next = col_q2 + 1'b1;
      ALU_INV:   col_next = ~col_q2;
      ALU_XOR:   col_next = col_q2 ^ col_step;
      default:   col_next = col_q2;
    endcase
  end

  // block ALU
  always_comb begin
    case (blk_op)
      ALU_LOADI: blk_next = imm[BLK_W-1:0];
      ALU_BASE:  blk_next = blk_base;
      ALU_ADD:   blk_next = blk_q2 + blk_step;
      ALU_SUB:   blk_next = blk_q2 - blk_step;
      ALU_INC:   blk_next = blk_q2 + 1'b1;
      ALU_INV:   blk_next = ~blk_q2;
      ALU_XOR:   blk_next = blk_q2 ^ blk_step;
      default:   blk_next = blk_q2;
    endcase
  end

  // address registers
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      row_q2 <= '0;
      col_q2 <= '0;
      blk_q2 <= '0;
    end else if (issue_q1) begin
      row_q2 <= row_next;
      col_q2 <= col_next;
      blk_q2 <= blk_next;
    end
  end

  assign laddr_q2 = {blk_q2, row_q2, col_q2};

  // SCRAMBLE registers
  for (genvar p = 0; p < ADDR_W; p++) begin : g_scr
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sel_a[p] <= 6'(p);
        sel_b[p] <= '0;
        xor_en[p] <= 1'b0;
      end else if (scr_we && scr_idx == 6'(p)) begin
        sel_a[p] <= scr_wdata[5:0];
        sel_b[p] <= scr_wdata[13:8];
        xor_en[p] <= scr_wdata[16];
      end
    end
  end

  // SCRAMBLE read back
  always_comb begin
    scr_rdata = '0;
    for (int p = 0; p < ADDR_W; p++) begin
      if (scr_idx == 6'(p)) begin
        scr_rdata = {xor_en[p], 2'b00, sel_b[p], 2'b00, sel_a[p]};
      end
    end
  end

  // scramble
  // The register interface keeps every select below 44; L is padded to 64 bits
  // with zeros so that no select leaves it and the selects stay plain 6-bit muxes.
  assign laddr_padded = {{(64 - ADDR_W){1'b0}}, laddr_q2};

  for (genvar p = 0; p < ADDR_W; p++) begin : g_map
    assign paddr[p] = laddr_padded[sel_a[p]] ^ (xor_en[p] & laddr_padded[sel_b[p]]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paddr_q3 <= '0;
    end else begin
      paddr_q3 <= paddr;
    end
  end

endmodule
