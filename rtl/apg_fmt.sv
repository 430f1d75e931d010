// Vector formatter and PHY output stage.
// The issued instruction's vector fields follow it to edge t+3, where the stored
// vector may take their place. In cycle t+4 each DQ beat takes its source, and the
// vector and the delay line's write data are registered at edge t+4. The PHY
// registers follow at edge t+5 with the asynchronous idle clamp behind them, and a
// cycle without an issued instruction gives the idle vector.
module apg_fmt
  import apg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // issued instruction, edge t+1
  input  logic              issue_q1,
  input  logic [PC_W-1:0]   pc_q1,
  // Each unit takes its own fields of the instruction, and only
  // bits 36:0 of a stored vector are defined.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]      inst_q1,

  // stored vector, edge t+2
  input  logic [VEC_W-1:0]  vec_q2,
  /* verilator lint_on UNUSEDSIGNAL */

  // physical address and data word, edge t+3
  input  logic [ADDR_W-1:0] paddr_q3,
  input  logic [WORD_W-1:0] data_q3,

  // settings
  input  logic [WORD_W-1:0] cmp_mask,

  // asynchronous clamp
  input  logic              phy_idle,

  // delay line write data, edge t+4
  output logic              dl_cmp_q4,
  output logic [WORD_W-1:0] dl_exp_q4,
  output logic [WORD_W-1:0] dl_mask_q4,
  output logic [PC_W-1:0]   dl_pc_q4,
  output logic [ADDR_W-1:0] dl_paddr_q4,

  // PHY outputs
  output logic [1:0]        phy_ce_n,
  output logic [1:0]        phy_cle,
  output logic [1:0]        phy_ale,
  output logic [1:0]        phy_we_n,
  output logic [1:0]        phy_re_n,
  output logic [1:0]        phy_wp_n,
  output logic [15:0]       phy_dq_out,
  output logic              phy_dq_oe,
  output logic              phy_strobe
);

  localparam int FMT_W = V_BYTE1 + 8;
  localparam int CTRL_W = V_WP_N + 2;

  // CE#, WE#, RE# high, CLE, ALE, WP# low
  localparam logic [CTRL_W-1:0] IDLE_CTRL = 12'b00_11_11_00_00_11;

  logic              issue_q2;
  logic              issue_q3;
  logic              vsel_q2;
  logic [PC_W-1:0]   pc_q2;
  logic [PC_W-1:0]   pc_q3;
  logic [FMT_W-1:0]  algorithmic_q2;
  logic [FMT_W-1:0]  vec_q3;
  logic [7:0]        dq_beat [2];
  logic [CTRL_W-1:0] ctrl;
  logic [15:0]       dq;
  logic              oe;
  logic              strobe;
  logic [WORD_W-1:0] mask;
  logic [CTRL_W-1:0] ctrl_q4;
  logic [15:0]       dq_q4;
  logic              oe_q4;
  logic              strobe_q4;
  logic [CTRL_W-1:0] ctrl_q5;
  logic [15:0]       dq_q5;
  logic              oe_q5;
  logic              strobe_q5;
  logic [CTRL_W-1:0] ctrl_out;

  // instruction's vector, edge t+2
  // The algorithmic vector and its own bytes from imm form bits 36:0 of the
  // vector format.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q2 <= 1'b0;
      vsel_q2 <= 1'b0;
      pc_q2 <= '0;
      algorithmic_q2 <= '0;
    end else begin
      issue_q2 <= issue_q1;
      vsel_q2 <= inst_q1[I_VSEL];
      pc_q2 <= pc_q1;
      algorithmic_q2 <= {inst_q1[I_IMM +: 16], inst_q1[I_AVEC +: AVEC_W]};
    end
  end

  // stored or algorithmic, edge t+3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q3 <= 1'b0;
      pc_q3 <= '0;
      vec_q3 <= '0;
    end else begin
      issue_q3 <= issue_q2;
      pc_q3 <= pc_q2;
      vec_q3 <= vsel_q2 ? vec_q2[FMT_W-1:0] : algorithmic_q2;
    end
  end

  // DQ source of each beat
  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic [2:0] source;
    logic [7:0] own;

    assign source = vec_q3[V_DQSRC0 + 3 * b +: 3];
    assign own = vec_q3[V_BYTE0 + 8 * b +: 8];

    always_comb begin
      case (source)
        DQ_COL0: dq_beat[b] = paddr_q3[7:0];
        DQ_COL1: dq_beat[b] = paddr_q3[15:8];
        DQ_ROW0: dq_beat[b] = paddr_q3[COL_W +: 8];
        DQ_ROW1: dq_beat[b] = paddr_q3[COL_W + 8 +: 8];
        DQ_BLK0: dq_beat[b] = paddr_q3[COL_W + ROW_W +: 8];
        DQ_BLK1: dq_beat[b] = {4'b0000, paddr_q3[COL_W + ROW_W + 8 +: 4]};
        DQ_DATA: dq_beat[b] = data_q3[8 * b +: 8];
        default: dq_beat[b] = own;
      endcase
    end
  end

  // issued or idle
  always_comb begin
    if (issue_q3) begin
      ctrl = vec_q3[CTRL_W-1:0];
      dq = {dq_beat[1], dq_beat[0]};
      oe = vec_q3[V_DQ_OE];
      strobe = vec_q3[V_CMP];
      mask = cmp_mask & {WORD_W{vec_q3[V_MASK_EN]}};
    end else begin
      ctrl = IDLE_CTRL;
      dq = '0;
      oe = 1'b0;
      strobe = 1'b0;
      mask = '0;
    end
  end

  // formatted vector and delay line data, edge t+4
  // The DQ register also serves as the expected data and the strobe register as
  // the delay line's compare flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q4 <= IDLE_CTRL;
      dq_q4 <= '0;
      oe_q4 <= 1'b0;
      strobe_q4 <= 1'b0;
      dl_mask_q4 <= '0;
      dl_pc_q4 <= '0;
      dl_paddr_q4 <= '0;
    end else begin
      ctrl_q4 <= ctrl;
      dq_q4 <= dq;
      oe_q4 <= oe;
      strobe_q4 <= strobe;
      dl_mask_q4 <= mask;
      dl_pc_q4 <= pc_q3;
      dl_paddr_q4 <= paddr_q3;
    end
  end

  assign dl_cmp_q4 = strobe_q4;
  assign dl_exp_q4 = dq_q4;

  // PHY output registers, edge t+5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q5 <= IDLE_CTRL;
      dq_q5 <= '0;
      oe_q5 <= 1'b0;
      strobe_q5 <= 1'b0;
    end else begin
      ctrl_q5 <= ctrl_q4;
      dq_q5 <= dq_q4;
      oe_q5 <= oe_q4;
      strobe_q5 <= strobe_q4;
    end
  end

  // idle clamp
  // phy_idle comes from the spine's reset and acts without pclk, so these gates
  // stay behind the registers rather than in their reset.
  assign ctrl_out = (ctrl_q5 & ~{CTRL_W{phy_idle}}) | (IDLE_CTRL & {CTRL_W{phy_idle}});
  assign phy_ce_n = ctrl_out[V_CE_N +: 2];
  assign phy_cle = ctrl_out[V_CLE +: 2];
  assign phy_ale = ctrl_out[V_ALE +: 2];
  assign phy_we_n = ctrl_out[V_WE_N +: 2];
  assign phy_re_n = ctrl_out[V_RE_N +: 2];
  assign phy_wp_n = ctrl_out[V_WP_N +: 2];
  assign phy_dq_out = dq_q5 & ~{16{phy_idle}};
  assign phy_dq_oe = oe_q5 & ~phy_idle;
  assign phy_strobe = strobe_q5 & ~phy_idle;

endmodule
