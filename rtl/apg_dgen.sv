// Data generator.
// The issued instruction's data fields are registered at edge t+2. In cycle t+3 the
// LFSR takes the instruction's operation, and the two-byte word is formed from the
// background or the new LFSR value, the logical address and the inversions; the word
// and the LFSR are both registered at edge t+3.
module apg_dgen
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

  // logical address of the same instruction, edge t+2
  input  logic [ADDR_W-1:0] laddr_q2,

  // settings
  input  logic [31:0]       lfsr_taps,
  input  logic [31:0]       lfsr_seed,
  input  logic [7:0]        dg_background,
  input  logic [ADDR_W-1:0] inv_mask,

  // data word, beat b in bits 8b+7:8b, edge t+3
  output logic [WORD_W-1:0] data_q3
);

  logic              issue_q2;
  logic [2:0]        mode_q2;
  logic              inv_q2;
  logic              ainv_q2;
  logic [1:0]        lfsr_op_q2;
  logic [31:0]       lfsr;
  logic [31:0]       lfsr_stepped;
  logic [31:0]       lfsr_next;
  logic              row_bit;
  logic              col_bit;
  logic [7:0]        byte0;
  logic [7:0]        byte1;
  logic              invert;
  logic [WORD_W-1:0] data;

  // data fields, edge t+2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q2 <= 1'b0;
      mode_q2 <= DG_SOLID;
      inv_q2 <= 1'b0;
      ainv_q2 <= 1'b0;
      lfsr_op_q2 <= LFSR_HOLD;
    end else begin
      issue_q2 <= issue_q1;
      mode_q2 <= inst_q1[I_DG_MODE +: 3];
      inv_q2 <= inst_q1[I_DG_INV];
      ainv_q2 <= inst_q1[I_DG_AINV];
      lfsr_op_q2 <= inst_q1[I_LFSR_OP +: 2];
    end
  end

  // LFSR operation
  // Galois form: shift right, and XOR the taps in when a 1 is shifted out.
  assign lfsr_stepped = (lfsr >> 1) ^ (lfsr_taps & {32{lfsr[0]}});

  always_comb begin
    lfsr_next = lfsr;
    if (issue_q2) begin
      case (lfsr_op_q2)
        LFSR_STEP: lfsr_next = lfsr_stepped;
        LFSR_SEED: lfsr_next = lfsr_seed;
        default:   lfsr_next = lfsr;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= '0;
    end else if (run_start) begin
      lfsr <= lfsr_seed;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // background by mode
  assign row_bit = laddr_q2[COL_W];
  assign col_bit = laddr_q2[0];

  always_comb begin
    case (mode_q2)
      DG_CHECKER: begin
        byte0 = dg_background ^ {8{row_bit ^ col_bit}};
        byte1 = dg_background ^ {8{~(row_bit ^ col_bit)}};
      end
      DG_ROW_STRIPE: begin
        byte0 = dg_background ^ {8{row_bit}};
        byte1 = dg_background ^ {8{row_bit}};
      end
      DG_COL_STRIPE: begin
        byte0 = dg_background ^ {8{col_bit}};
        byte1 = dg_background ^ {8{~col_bit}};
      end
      DG_LFSR: begin
        byte0 = lfsr_next[7:0];
        byte1 = lfsr_next[15:8];
      end
      default: begin
        byte0 = dg_background;
        byte1 = dg_background;
      end
    endcase
  end

  // inversion
  // dg_ainv follows the parity of the masked logical address; with dg_inv also set
  // the two cancel.
  assign invert = inv_q2 ^ (ainv_q2 & ^(laddr_q2 & inv_mask));
  assign data = {byte1, byte0} ^ {WORD_W{invert}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q3 <= '0;
    end else begin
      data_q3 <= data;
    end
  end

endmodule
