// Evora-APG slice registers: configuration bus slave, settings, memory download and read-back
// A request passes four register stages and is answered exactly four cycles after it was valid. The
// first stage is a plain capture; in the next cycle the address is decoded and checked, a memory access
// drives the microcode or vector memory and lanes are staged. Register writes and the strobes to the other
// units follow one cycle later, and the read data is captured in the cycle after that.
module apg_sreg
  import apg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          slice_id,

  // configuration bus
  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [15:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_rsp,
  output logic                cfg_rsp_err,
  output logic [31:0]         cfg_rsp_rdata,

  // sequencer
  input  logic [6:0]          status,
  output logic [5:0]          status_clr,
  output logic [PC_W-1:0]     start_pc,
  output logic                flags_we,
  output logic [3:0]          flags_wdata,
  input  logic [3:0]          flags,
  input  logic [31:0]         issue_count,
  input  logic [31:0]         run_cycles,

  // microcode memory
  output logic                mc_req,
  output logic                mc_we,
  output logic [PC_W-1:0]     mc_addr,
  output logic [127:0]        mc_wdata,
  input  logic [127:0]        mc_rdata,

  // vector memory
  output logic                vm_req,
  output logic                vm_we,
  output logic [7:0]          vm_addr,
  output logic [VEC_W-1:0]    vm_wdata,
  input  logic [VEC_W-1:0]    vm_rdata,

  // address generator
  output logic [ROW_W-1:0]    row_base,
  output logic [ROW_W-1:0]    row_step,
  output logic [COL_W-1:0]    col_base,
  output logic [COL_W-1:0]    col_step,
  output logic [BLK_W-1:0]    blk_base,
  output logic [BLK_W-1:0]    blk_step,
  output logic                scr_we,
  output logic [5:0]          scr_idx,
  output logic [16:0]         scr_wdata,
  input  logic [16:0]         scr_rdata,

  // data generator
  output logic [31:0]         lfsr_taps,
  output logic [31:0]         lfsr_seed,
  output logic [7:0]          dg_background,
  output logic [ADDR_W-1:0]   inv_mask,

  // compare and fail logger
  output logic [4:0]          cmp_delay,
  output logic [WORD_W-1:0]   cmp_mask,
  output logic                dut_en_we,
  output logic [DUTS-1:0]     dut_en_wdata,
  input  logic [DUTS-1:0]     dut_en,
  input  logic [DUTS-1:0]     dut_failed,
  output logic [DUTS-1:0]     fail_count_clr,
  input  logic [31:0]         fail_count [DUTS],
  output logic                cmp_cycles_clr,
  input  logic [31:0]         cmp_cycles,
  output logic                drop_count_clr,
  input  logic [15:0]         drop_count
);

  localparam int SCRAMBLE_COUNT = ADDR_W;

  // stage 1: the request as sampled
  logic                req_q1;
  logic                we_q1;
  logic [15:0]         addr_q1;
  logic [31:0]         wdata_q1;

  // stage 1 decode
  logic                in_regs;
  logic                in_scramble;
  logic                in_microcode;
  logic                in_vector;
  logic [4:0]          reg_idx;
  logic                reg_mapped;
  logic                reg_read_only;
  logic                reg_write_only;
  logic                delay_low;
  logic                select_high;
  logic                mem_busy;
  logic                refuse;
  logic                accept;
  logic                mc_lane_last;
  logic                vm_lane_last;

  // memory staging
  logic [95:0]         mc_stage;
  logic [31:0]         vm_stage;

  // stage 2: decoded request
  logic                rsp_q2;
  logic                err_q2;
  logic                write_q2;
  logic                regs_q2;
  logic                scramble_q2;
  logic                microcode_q2;
  logic                vector_q2;
  logic [5:0]          idx_q2;
  logic [31:0]         wdata_q2;
  logic [31:0]         reg_write;
  logic [31:0]         reg_rdata;
  logic [31:0]         rdata;

  // stage 3: read data
  logic                rsp_q3;
  logic                err_q3;
  logic [31:0]         rdata_q3;

  // settings
  logic [PC_W-1:0]     start_pc_q;
  logic [4:0]          cmp_delay_q;
  logic [WORD_W-1:0]   cmp_mask_q;
  logic [31:0]         lfsr_taps_q;
  logic [31:0]         lfsr_seed_q;
  logic [7:0]          dg_background_q;
  logic [COL_W-1:0]    inv_mask_col_q;
  logic [ROW_W-1:0]    inv_mask_row_q;
  logic [BLK_W-1:0]    inv_mask_blk_q;
  logic [ROW_W-1:0]    row_base_q;
  logic [ROW_W-1:0]    row_step_q;
  logic [COL_W-1:0]    col_base_q;
  logic [COL_W-1:0]    col_step_q;
  logic [BLK_W-1:0]    blk_base_q;
  logic [BLK_W-1:0]    blk_step_q;

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q1 <= 1'b0;
      we_q1 <= 1'b0;
      addr_q1 <= '0;
      wdata_q1 <= '0;
    end else begin
      req_q1 <= cfg_req;
      we_q1 <= cfg_we;
      addr_q1 <= cfg_addr;
      wdata_q1 <= cfg_wdata;
    end
  end

  // address ranges
  assign in_regs = addr_q1[15:5] == '0;
  assign in_scramble = (addr_q1[15:6] == 10'h001) & (addr_q1[5:0] < 6'(SCRAMBLE_COUNT));
  assign in_microcode = addr_q1[15:11] == MEM_MICROCODE[15:11];
  assign in_vector = addr_q1[15:9] == MEM_VECTOR[15:9];

  // register map
  assign reg_idx = addr_q1[4:0];
  assign reg_mapped = (reg_idx != 5'h0F) & (reg_idx != 5'h16) & (reg_idx != 5'h17);
  assign reg_read_only = (reg_idx == REG_ID[4:0])
                       | (reg_idx == REG_STATUS[4:0])
                       | (reg_idx == REG_DUT_FAILED[4:0])
                       | (reg_idx == REG_ISSUE_COUNT[4:0])
                       | (reg_idx == REG_RUN_CYCLES[4:0]);
  assign reg_write_only = reg_idx == REG_STATUS_CLR[4:0];

  // refusals
  assign delay_low = in_regs & (reg_idx == REG_CMP_DELAY[4:0]) & (wdata_q1[4:0] < 5'(DELAY_MIN));
  assign select_high = in_scramble & ((wdata_q1[5:0] >= 6'(SCRAMBLE_COUNT)) | (wdata_q1[13:8] >= 6'(SCRAMBLE_COUNT)));
  assign mem_busy = (in_microcode | in_vector) & status[ST_BUSY];
  assign refuse = ~((in_regs & reg_mapped) | in_scramble | in_microcode | in_vector)
                | (in_regs & (we_q1 ? reg_read_only : reg_write_only))
                | (we_q1 & (delay_low | select_high))
                | mem_busy;
  assign accept = req_q1 & ~refuse;

  // memory access
  // The memories capture the access at the edge that ends this cycle. Refusing it while busy keeps it
  // out of the sequencer's and vector memory's way, the start cycle included.
  assign mc_lane_last = addr_q1[1:0] == 2'd3;
  assign vm_lane_last = addr_q1[0];
  assign mc_req = accept & in_microcode & (~we_q1 | mc_lane_last);
  assign mc_we = we_q1;
  assign mc_addr = addr_q1[10:2];
  assign mc_wdata = {wdata_q1, mc_stage};
  assign vm_req = accept & in_vector & (~we_q1 | vm_lane_last);
  assign vm_we = we_q1;
  assign vm_addr = addr_q1[8:1];
  assign vm_wdata = {wdata_q1, vm_stage};

  // lane staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_stage <= '0;
      vm_stage <= '0;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (accept && we_q1 && in_microcode && addr_q1[1:0] == 2'(lane)) begin
          mc_stage[32*lane +: 32] <= wdata_q1;
        end
      end
      if (accept && we_q1 && in_vector && !vm_lane_last) begin
        vm_stage <= wdata_q1;
      end
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_q2 <= 1'b0;
      err_q2 <= 1'b0;
      write_q2 <= 1'b0;
      regs_q2 <= 1'b0;
      scramble_q2 <= 1'b0;
      microcode_q2 <= 1'b0;
      vector_q2 <= 1'b0;
      idx_q2 <= '0;
      wdata_q2 <= '0;
    end else begin
      rsp_q2 <= req_q1;
      err_q2 <= req_q1 & refuse;
      write_q2 <= accept & we_q1;
      regs_q2 <= accept & in_regs;
      scramble_q2 <= accept & in_scramble;
      microcode_q2 <= accept & in_microcode;
      vector_q2 <= accept & in_vector;
      idx_q2 <= addr_q1[5:0];
      wdata_q2 <= wdata_q1;
    end
  end

  // register write enables, one per register address
  for (genvar a = 0; a < 32; a++) begin : g_write
    assign reg_write[a] = write_q2 & regs_q2 & (idx_q2[4:0] == 5'(a));
  end

  // settings, written at the edge that ends this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pc_q <= '0;
      cmp_delay_q <= 5'(DELAY_MIN);
      cmp_mask_q <= '0;
      lfsr_taps_q <= 32'h8020_0003;
      lfsr_seed_q <= 32'h0000_0001;
      dg_background_q <= '0;
      inv_mask_col_q <= '0;
      inv_mask_row_q <= '0;
      inv_mask_blk_q <= '0;
      row_base_q <= '0;
      row_step_q <= '0;
      col_base_q <= '0;
      col_step_q <= '0;
      blk_base_q <= '0;
      blk_step_q <= '0;
    end else begin
      if (reg_write[REG_START_PC[4:0]]) begin
        start_pc_q <= wdata_q2[PC_W-1:0];
      end
      if (reg_write[REG_CMP_DELAY[4:0]]) begin
        cmp_delay_q <= wdata_q2[4:0];
      end
      if (reg_write[REG_CMP_MASK[4:0]]) begin
        cmp_mask_q <= wdata_q2[WORD_W-1:0];
      end
      if (reg_write[REG_LFSR_TAPS[4:0]]) begin
        lfsr_taps_q <= wdata_q2;
      end
      if (reg_write[REG_LFSR_SEED[4:0]]) begin
        lfsr_seed_q <= wdata_q2;
      end
      if (reg_write[REG_DG_BACKGROUND[4:0]]) begin
        dg_background_q <= wdata_q2[7:0];
      end
      if (reg_write[REG_INV_MASK_COL[4:0]]) begin
        inv_mask_col_q <= wdata_q2[COL_W-1:0];
      end
      if (reg_write[REG_INV_MASK_ROW[4:0]]) begin
        inv_mask_row_q <= wdata_q2[ROW_W-1:0];
      end
      if (reg_write[REG_INV_MASK_BLK[4:0]]) begin
        inv_mask_blk_q <= wdata_q2[BLK_W-1:0];
      end
      if (reg_write[REG_ROW_BASE[4:0]]) begin
        row_base_q <= wdata_q2[ROW_W-1:0];
      end
      if (reg_write[REG_ROW_STEP[4:0]]) begin
        row_step_q <= wdata_q2[ROW_W-1:0];
      end
      if (reg_write[REG_COL_BASE[4:0]]) begin
        col_base_q <= wdata_q2[COL_W-1:0];
      end
      if (reg_write[REG_COL_STEP[4:0]]) begin
        col_step_q <= wdata_q2[COL_W-1:0];
      end
      if (reg_write[REG_BLK_BASE[4:0]]) begin
        blk_base_q <= wdata_q2[BLK_W-1:0];
      end
      if (reg_write[REG_BLK_STEP[4:0]]) begin
        blk_step_q <= wdata_q2[BLK_W-1:0];
      end
    end
  end

  assign start_pc = start_pc_q;
  assign cmp_delay = cmp_delay_q;
  assign cmp_mask = cmp_mask_q;
  assign lfsr_taps = lfsr_taps_q;
  assign lfsr_seed = lfsr_seed_q;
  assign dg_background = dg_background_q;
  assign inv_mask = {inv_mask_blk_q, inv_mask_row_q, inv_mask_col_q};
  assign row_base = row_base_q;
  assign row_step = row_step_q;
  assign col_base = col_base_q;
  assign col_step = col_step_q;
  assign blk_base = blk_base_q;
  assign blk_step = blk_step_q;

  // strobes to the units that hold the register
  assign status_clr = {6{reg_write[REG_STATUS_CLR[4:0]]}} & wdata_q2[ST_LOG_OVERFLOW:ST_DONE];
  assign flags_we = reg_write[REG_FLAGS[4:0]];
  assign flags_wdata = wdata_q2[3:0];
  assign dut_en_we = reg_write[REG_DUT_EN[4:0]];
  assign dut_en_wdata = wdata_q2[DUTS-1:0];
  assign fail_count_clr = reg_write[REG_FAIL_COUNT0[4:0] +: DUTS];
  assign cmp_cycles_clr = reg_write[REG_CMP_CYCLES[4:0]];
  assign drop_count_clr = reg_write[REG_DROP_COUNT[4:0]];
  assign scr_we = write_q2 & scramble_q2;
  assign scr_idx = idx_q2;
  assign scr_wdata = {wdata_q2[16], 2'b00, wdata_q2[13:8], 2'b00, wdata_q2[5:0]};

  // register read
  always_comb begin
    reg_rdata = '0;
    case (idx_q2[4:0])
      REG_ID[4:0]:             reg_rdata = SLICE_ID_CODE | 32'(slice_id);
      REG_STATUS[4:0]:         reg_rdata[6:0] = status;
      REG_START_PC[4:0]:       reg_rdata[PC_W-1:0] = start_pc_q;
      REG_FLAGS[4:0]:          reg_rdata[3:0] = flags;
      REG_DUT_EN[4:0]:         reg_rdata[DUTS-1:0] = dut_en;
      REG_DUT_FAILED[4:0]:     reg_rdata[DUTS-1:0] = dut_failed;
      REG_CMP_DELAY[4:0]:      reg_rdata[4:0] = cmp_delay_q;
      REG_CMP_MASK[4:0]:       reg_rdata[WORD_W-1:0] = cmp_mask_q;
      REG_LFSR_TAPS[4:0]:      reg_rdata = lfsr_taps_q;
      REG_LFSR_SEED[4:0]:      reg_rdata = lfsr_seed_q;
      REG_DG_BACKGROUND[4:0]:  reg_rdata[7:0] = dg_background_q;
      REG_INV_MASK_COL[4:0]:   reg_rdata[COL_W-1:0] = inv_mask_col_q;
      REG_INV_MASK_ROW[4:0]:   reg_rdata[ROW_W-1:0] = inv_mask_row_q;
      REG_INV_MASK_BLK[4:0]:   reg_rdata[BLK_W-1:0] = inv_mask_blk_q;
      REG_ROW_BASE[4:0]:       reg_rdata[ROW_W-1:0] = row_base_q;
      REG_ROW_STEP[4:0]:       reg_rdata[ROW_W-1:0] = row_step_q;
      REG_COL_BASE[4:0]:       reg_rdata[COL_W-1:0] = col_base_q;
      REG_COL_STEP[4:0]:       reg_rdata[COL_W-1:0] = col_step_q;
      REG_BLK_BASE[4:0]:       reg_rdata[BLK_W-1:0] = blk_base_q;
      REG_BLK_STEP[4:0]:       reg_rdata[BLK_W-1:0] = blk_step_q;
      REG_CMP_CYCLES[4:0]:     reg_rdata = cmp_cycles;
      REG_ISSUE_COUNT[4:0]:    reg_rdata = issue_count;
      REG_RUN_CYCLES[4:0]:     reg_rdata = run_cycles;
      REG_DROP_COUNT[4:0]:     reg_rdata[15:0] = drop_count;
      default: begin
        if (idx_q2[4:2] == REG_FAIL_COUNT0[4:2]) begin
          reg_rdata = fail_count[idx_q2[1:0]];
        end
      end
    endcase
  end

  // read data: register, scramble entry or the lane of the memory word read
  always_comb begin
    rdata = '0;
    if (!write_q2) begin
      if (regs_q2) begin
        rdata = reg_rdata;
      end else if (scramble_q2) begin
        rdata[16:0] = scr_rdata;
      end else if (microcode_q2) begin
        rdata = mc_rdata[32*idx_q2[1:0] +: 32];
      end else if (vector_q2) begin
        rdata = vm_rdata[32*idx_q2[0] +: 32];
      end
    end
  end

  // stages 3 and 4: read data, then the response at the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_q3 <= 1'b0;
      err_q3 <= 1'b0;
      rdata_q3 <= '0;
      cfg_rsp <= 1'b0;
      cfg_rsp_err <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      rsp_q3 <= rsp_q2;
      err_q3 <= err_q2;
      rdata_q3 <= rdata;
      cfg_rsp <= rsp_q3;
      cfg_rsp_err <= err_q3;
      cfg_rsp_rdata <= rdata_q3;
    end
  end

endmodule
