// Evora-APG shared widths, field positions, codes and register addresses
package apg_pkg;

  // sizes
  localparam int PC_W = 9;
  localparam int ROW_W = 16;
  localparam int COL_W = 16;
  localparam int BLK_W = 12;
  localparam int ADDR_W = BLK_W + ROW_W + COL_W;
  localparam int CNT_W = 24;
  localparam int LOOPS = 4;
  localparam int STACK_DEPTH = 8;
  localparam int DUTS = 4;
  localparam int READ_W = 64;
  localparam int WORD_W = 16;
  localparam int RECORD_W = 128;
  localparam int DELAY_MIN = 2;
  localparam int DELAY_MAX = 31;
  localparam int CFG_LATENCY = 4;

  // microinstruction fields, bit positions
  localparam int I_FLOW = 0;
  localparam int I_COND = 4;
  localparam int I_COND_INV = 7;
  localparam int I_TARGET = 8;
  localparam int I_LOOP_IDX = 17;
  localparam int I_LOOP_LOAD = 19;
  localparam int I_COUNT = 20;
  localparam int I_ROW_OP = 44;
  localparam int I_COL_OP = 47;
  localparam int I_BLK_OP = 50;
  localparam int I_IMM = 53;
  localparam int I_DG_MODE = 69;
  localparam int I_DG_INV = 72;
  localparam int I_DG_AINV = 73;
  localparam int I_LFSR_OP = 74;
  localparam int I_VSEL = 76;
  localparam int I_VADDR = 77;
  localparam int I_AVEC = 85;
  localparam int I_FLAG_SET = 106;
  localparam int I_FLAG_CLR = 110;
  localparam int I_CLR_STICKY = 114;
  localparam int I_DUT_DROP = 115;

  // vector fields, the same in a stored vector and in an instruction's algorithmic vector
  localparam int V_CE_N = 0;
  localparam int V_CLE = 2;
  localparam int V_ALE = 4;
  localparam int V_WE_N = 6;
  localparam int V_RE_N = 8;
  localparam int V_WP_N = 10;
  localparam int V_DQSRC0 = 12;
  localparam int V_DQSRC1 = 15;
  localparam int V_DQ_OE = 18;
  localparam int V_CMP = 19;
  localparam int V_MASK_EN = 20;
  localparam int V_BYTE0 = 21;
  localparam int V_BYTE1 = 29;
  localparam int AVEC_W = 21;
  localparam int VEC_W = 64;

  // flow operations
  localparam logic [3:0] FLOW_NEXT = 4'd0;
  localparam logic [3:0] FLOW_JUMP = 4'd1;
  localparam logic [3:0] FLOW_CALL = 4'd2;
  localparam logic [3:0] FLOW_RETURN = 4'd3;
  localparam logic [3:0] FLOW_LOOP = 4'd4;
  localparam logic [3:0] FLOW_WAIT = 4'd5;
  localparam logic [3:0] FLOW_HALT = 4'd6;

  // branch conditions
  localparam logic [2:0] COND_ALWAYS = 3'd0;
  localparam logic [2:0] COND_FLAG0 = 3'd1;
  localparam logic [2:0] COND_FLAG1 = 3'd2;
  localparam logic [2:0] COND_FLAG2 = 3'd3;
  localparam logic [2:0] COND_FLAG3 = 3'd4;
  localparam logic [2:0] COND_STICKY = 3'd5;
  localparam logic [2:0] COND_FAIL = 3'd6;
  localparam logic [2:0] COND_ZERO = 3'd7;

  // address ALU operations
  localparam logic [2:0] ALU_HOLD = 3'd0;
  localparam logic [2:0] ALU_LOADI = 3'd1;
  localparam logic [2:0] ALU_BASE = 3'd2;
  localparam logic [2:0] ALU_ADD = 3'd3;
  localparam logic [2:0] ALU_SUB = 3'd4;
  localparam logic [2:0] ALU_INC = 3'd5;
  localparam logic [2:0] ALU_INV = 3'd6;
  localparam logic [2:0] ALU_XOR = 3'd7;

  // data generator modes and LFSR operations
  localparam logic [2:0] DG_SOLID = 3'd0;
  localparam logic [2:0] DG_CHECKER = 3'd1;
  localparam logic [2:0] DG_ROW_STRIPE = 3'd2;
  localparam logic [2:0] DG_COL_STRIPE = 3'd3;
  localparam logic [2:0] DG_LFSR = 3'd4;
  localparam logic [1:0] LFSR_HOLD = 2'd0;
  localparam logic [1:0] LFSR_STEP = 2'd1;
  localparam logic [1:0] LFSR_SEED = 2'd2;

  // DQ sources of a beat
  localparam logic [2:0] DQ_OWN = 3'd0;
  localparam logic [2:0] DQ_COL0 = 3'd1;
  localparam logic [2:0] DQ_COL1 = 3'd2;
  localparam logic [2:0] DQ_ROW0 = 3'd3;
  localparam logic [2:0] DQ_ROW1 = 3'd4;
  localparam logic [2:0] DQ_BLK0 = 3'd5;
  localparam logic [2:0] DQ_BLK1 = 3'd6;
  localparam logic [2:0] DQ_DATA = 3'd7;

  // fail record fields
  localparam int R_MAP = 0;
  localparam int R_ADDR = 64;
  localparam int R_PC = 108;
  localparam int R_SLICE = 117;
  localparam int R_SEQ = 120;

  // slice registers (word addresses on the configuration bus)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_STATUS_CLR = 16'h0002;
  localparam logic [15:0] REG_START_PC = 16'h0003;
  localparam logic [15:0] REG_FLAGS = 16'h0004;
  localparam logic [15:0] REG_DUT_EN = 16'h0005;
  localparam logic [15:0] REG_DUT_FAILED = 16'h0006;
  localparam logic [15:0] REG_CMP_DELAY = 16'h0007;
  localparam logic [15:0] REG_CMP_MASK = 16'h0008;
  localparam logic [15:0] REG_LFSR_TAPS = 16'h0009;
  localparam logic [15:0] REG_LFSR_SEED = 16'h000A;
  localparam logic [15:0] REG_DG_BACKGROUND = 16'h000B;
  localparam logic [15:0] REG_INV_MASK_COL = 16'h000C;
  localparam logic [15:0] REG_INV_MASK_ROW = 16'h000D;
  localparam logic [15:0] REG_INV_MASK_BLK = 16'h000E;
  localparam logic [15:0] REG_ROW_BASE = 16'h0010;
  localparam logic [15:0] REG_ROW_STEP = 16'h0011;
  localparam logic [15:0] REG_COL_BASE = 16'h0012;
  localparam logic [15:0] REG_COL_STEP = 16'h0013;
  localparam logic [15:0] REG_BLK_BASE = 16'h0014;
  localparam logic [15:0] REG_BLK_STEP = 16'h0015;
  localparam logic [15:0] REG_FAIL_COUNT0 = 16'h0018;
  localparam logic [15:0] REG_CMP_CYCLES = 16'h001C;
  localparam logic [15:0] REG_ISSUE_COUNT = 16'h001D;
  localparam logic [15:0] REG_RUN_CYCLES = 16'h001E;
  localparam logic [15:0] REG_DROP_COUNT = 16'h001F;
  localparam logic [15:0] REG_SCRAMBLE0 = 16'h0040;
  localparam logic [15:0] MEM_MICROCODE = 16'h1000;
  localparam logic [15:0] MEM_VECTOR = 16'h1800;

  // STATUS bits
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_STOPPED = 2;
  localparam int ST_OVERFLOW = 3;
  localparam int ST_UNDERFLOW = 4;
  localparam int ST_STICKY = 5;
  localparam int ST_LOG_OVERFLOW = 6;

  // spine registers (target 15 on the AXI4-Lite map)
  localparam logic [3:0] TARGET_BROADCAST = 4'd8;
  localparam logic [3:0] TARGET_SPINE = 4'd15;
  localparam logic [15:0] GREG_ID = 16'h0000;
  localparam logic [15:0] GREG_PLL_CFG = 16'h0001;
  localparam logic [15:0] GREG_PLL_CTL = 16'h0002;
  localparam logic [15:0] GREG_PLL_STATUS = 16'h0003;
  localparam logic [15:0] GREG_SLICE_EN = 16'h0004;
  localparam logic [15:0] GREG_START = 16'h0005;
  localparam logic [15:0] GREG_STOP = 16'h0006;
  localparam logic [15:0] GREG_SLICE_STATUS = 16'h0007;

  localparam logic [31:0] SLICE_ID_CODE = 32'hA9C5_0000;
  localparam logic [31:0] SPINE_ID_CODE = 32'hA9C5_1000;

endpackage
