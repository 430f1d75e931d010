// Evora-APG slice: one test site of four NAND packages, sequencer to compare
module apg_slice
  import apg_pkg::*;
(
  input  logic                pclk,
  input  logic                rst_n,

  // PHY, outer edge
  output logic [1:0]          phy_ce_n,
  output logic [1:0]          phy_cle,
  output logic [1:0]          phy_ale,
  output logic [1:0]          phy_we_n,
  output logic [1:0]          phy_re_n,
  output logic [1:0]          phy_wp_n,
  output logic [15:0]         phy_dq_out,
  output logic                phy_dq_oe,
  output logic                phy_strobe,
  input  logic [READ_W-1:0]   phy_dq_in,
  output logic                phy_clk,

  // configuration bus
  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [15:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_rsp,
  output logic                cfg_rsp_err,
  output logic [31:0]         cfg_rsp_rdata,

  // fail stream
  output logic                fail_valid,
  input  logic                fail_ready,
  output logic [RECORD_W-1:0] fail_data,

  // control
  input  logic                ctl_start,
  input  logic                ctl_stop,
  input  logic [2:0]          ctl_slice_id,
  input  logic                ctl_phy_idle,
  output logic                ctl_busy,
  output logic                ctl_fail,

  // test
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // microcode and vector memory access from the registers
  logic                mc_req;
  logic                mc_we;
  logic [PC_W-1:0]     mc_addr;
  logic [127:0]        mc_wdata;
  logic [127:0]        mc_rdata;
  logic                vm_req;
  logic                vm_we;
  logic [7:0]          vm_addr;
  logic [VEC_W-1:0]    vm_wdata;
  logic [VEC_W-1:0]    vm_rdata;

  // sequencer state and controls
  logic [PC_W-1:0]     start_pc;
  logic                flags_we;
  logic [3:0]          flags_wdata;
  logic [3:0]          flags;
  logic [5:0]          status_clr;
  logic [6:0]          status;
  logic [31:0]         issue_count;
  logic [31:0]         run_cycles;
  logic                run_start;

  // pipeline, edge t+1
  logic                issue_q1;
  logic [PC_W-1:0]     pc_q1;
  logic [127:0]        inst_q1;
  logic                vmem_ren;
  logic [7:0]          vmem_addr;
  logic                dut_drop;

  // pipeline, edges t+2 and t+3
  logic [VEC_W-1:0]    vec_q2;
  logic [ADDR_W-1:0]   laddr_q2;
  logic [ADDR_W-1:0]   paddr_q3;
  logic [WORD_W-1:0]   data_q3;

  // pipeline, edge t+4: delay line write data
  logic                dl_cmp_q4;
  logic [WORD_W-1:0]   dl_exp_q4;
  logic [WORD_W-1:0]   dl_mask_q4;
  logic [PC_W-1:0]     dl_pc_q4;
  logic [ADDR_W-1:0]   dl_paddr_q4;

  // address and data generator settings
  logic [ROW_W-1:0]    row_base;
  logic [ROW_W-1:0]    row_step;
  logic [COL_W-1:0]    col_base;
  logic [COL_W-1:0]    col_step;
  logic [BLK_W-1:0]    blk_base;
  logic [BLK_W-1:0]    blk_step;
  logic                scr_we;
  logic [5:0]          scr_idx;
  logic [16:0]         scr_wdata;
  logic [16:0]         scr_rdata;
  logic [31:0]         lfsr_taps;
  logic [31:0]         lfsr_seed;
  logic [7:0]          dg_background;
  logic [ADDR_W-1:0]   inv_mask;

  // compare settings and results
  logic [4:0]          cmp_delay;
  logic [WORD_W-1:0]   cmp_mask;
  logic                dut_en_we;
  logic [DUTS-1:0]     dut_en_wdata;
  logic [DUTS-1:0]     dut_en;
  logic [DUTS-1:0]     dut_failed;
  logic [DUTS-1:0]     fail_count_clr;
  logic [31:0]         fail_count [DUTS];
  logic                cmp_cycles_clr;
  logic [31:0]         cmp_cycles;
  logic                fail_q2;

  // fail records
  logic                rec_valid;
  logic [READ_W-1:0]   rec_map;
  logic [ADDR_W-1:0]   rec_paddr;
  logic [PC_W-1:0]     rec_pc;
  logic                drop_count_clr;
  logic [15:0]         drop_count;
  logic                log_overflow;

  // sequencer
  apg_seq u_seq (
    .clk          (pclk),
    .rst_n        (rst_n),
    .ctl_start    (ctl_start),
    .ctl_stop     (ctl_stop),
    .start_pc     (start_pc),
    .fail_q2      (fail_q2),
    .flags_we     (flags_we),
    .flags_wdata  (flags_wdata),
    .flags        (flags),
    .status_clr   (status_clr[4:0]),
    .mc_req       (mc_req),
    .mc_we        (mc_we),
    .mc_addr      (mc_addr),
    .mc_wdata     (mc_wdata),
    .mc_rdata     (mc_rdata),
    .issue_q1     (issue_q1),
    .pc_q1        (pc_q1),
    .inst_q1      (inst_q1),
    .vmem_ren     (vmem_ren),
    .vmem_addr    (vmem_addr),
    .dut_drop     (dut_drop),
    .run_start    (run_start),
    .busy         (status[ST_BUSY]),
    .done         (status[ST_DONE]),
    .stopped      (status[ST_STOPPED]),
    .overflow     (status[ST_OVERFLOW]),
    .underflow    (status[ST_UNDERFLOW]),
    .sticky       (status[ST_STICKY]),
    .issue_count  (issue_count),
    .run_cycles   (run_cycles)
  );

  // stored vectors
  apg_vmem u_vmem (
    .clk          (pclk),
    .rst_n        (rst_n),
    .vmem_ren     (vmem_ren),
    .vmem_addr    (vmem_addr),
    .vm_req       (vm_req),
    .vm_we        (vm_we),
    .vm_addr      (vm_addr),
    .vm_wdata     (vm_wdata),
    .vm_rdata     (vm_rdata),
    .vec_q2       (vec_q2)
  );

  // address generator
  apg_agen u_agen (
    .clk          (pclk),
    .rst_n        (rst_n),
    .run_start    (run_start),
    .issue_q1     (issue_q1),
    .inst_q1      (inst_q1),
    .row_base     (row_base),
    .row_step     (row_step),
    .col_base     (col_base),
    .col_step     (col_step),
    .blk_base     (blk_base),
    .blk_step     (blk_step),
    .scr_we       (scr_we),
    .scr_idx      (scr_idx),
    .scr_wdata    (scr_wdata),
    .scr_rdata    (scr_rdata),
    .laddr_q2     (laddr_q2),
    .paddr_q3     (paddr_q3)
  );

  // data generator
  apg_dgen u_dgen (
    .clk           (pclk),
    .rst_n         (rst_n),
    .run_start     (run_start),
    .issue_q1      (issue_q1),
    .inst_q1       (inst_q1),
    .laddr_q2      (laddr_q2),
    .lfsr_taps     (lfsr_taps),
    .lfsr_seed     (lfsr_seed),
    .dg_background (dg_background),
    .inv_mask      (inv_mask),
    .data_q3       (data_q3)
  );

  // formatter and PHY outputs
  apg_fmt u_fmt (
    .clk          (pclk),
    .rst_n        (rst_n),
    .issue_q1     (issue_q1),
    .pc_q1        (pc_q1),
    .inst_q1      (inst_q1),
    .vec_q2       (vec_q2),
    .paddr_q3     (paddr_q3),
    .data_q3      (data_q3),
    .cmp_mask     (cmp_mask),
    .phy_idle     (ctl_phy_idle),
    .dl_cmp_q4    (dl_cmp_q4),
    .dl_exp_q4    (dl_exp_q4),
    .dl_mask_q4   (dl_mask_q4),
    .dl_pc_q4     (dl_pc_q4),
    .dl_paddr_q4  (dl_paddr_q4),
    .phy_ce_n     (phy_ce_n),
    .phy_cle      (phy_cle),
    .phy_ale      (phy_ale),
    .phy_we_n     (phy_we_n),
    .phy_re_n     (phy_re_n),
    .phy_wp_n     (phy_wp_n),
    .phy_dq_out   (phy_dq_out),
    .phy_dq_oe    (phy_dq_oe),
    .phy_strobe   (phy_strobe)
  );

  // compare
  apg_cmp u_cmp (
    .clk            (pclk),
    .rst_n          (rst_n),
    .run_start      (run_start),
    .phy_dq_in      (phy_dq_in),
    .dl_cmp_q4      (dl_cmp_q4),
    .dl_exp_q4      (dl_exp_q4),
    .dl_mask_q4     (dl_mask_q4),
    .dl_pc_q4       (dl_pc_q4),
    .dl_paddr_q4    (dl_paddr_q4),
    .cmp_delay      (cmp_delay),
    .dut_en_we      (dut_en_we),
    .dut_en_wdata   (dut_en_wdata),
    .dut_drop       (dut_drop),
    .dut_en         (dut_en),
    .dut_failed     (dut_failed),
    .fail_count_clr (fail_count_clr),
    .fail_count     (fail_count),
    .cmp_cycles_clr (cmp_cycles_clr),
    .cmp_cycles     (cmp_cycles),
    .fail_q2        (fail_q2),
    .rec_valid      (rec_valid),
    .rec_map        (rec_map),
    .rec_paddr      (rec_paddr),
    .rec_pc         (rec_pc)
  );

  // fail logger
  apg_flog u_flog (
    .clk            (pclk),
    .rst_n          (rst_n),
    .run_start      (run_start),
    .slice_id       (ctl_slice_id),
    .rec_valid      (rec_valid),
    .rec_map        (rec_map),
    .rec_paddr      (rec_paddr),
    .rec_pc         (rec_pc),
    .drop_count_clr (drop_count_clr),
    .overflow_clr   (status_clr[5]),
    .drop_count     (drop_count),
    .log_overflow   (log_overflow),
    .fail_idle      (ctl_phy_idle),
    .fail_valid     (fail_valid),
    .fail_ready     (fail_ready),
    .fail_data      (fail_data)
  );

  assign status[ST_LOG_OVERFLOW] = log_overflow;

  // registers
  apg_sreg u_sreg (
    .clk            (pclk),
    .rst_n          (rst_n),
    .slice_id       (ctl_slice_id),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rsp        (cfg_rsp),
    .cfg_rsp_err    (cfg_rsp_err),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .status         (status),
    .status_clr     (status_clr),
    .start_pc       (start_pc),
    .flags_we       (flags_we),
    .flags_wdata    (flags_wdata),
    .flags          (flags),
    .issue_count    (issue_count),
    .run_cycles     (run_cycles),
    .mc_req         (mc_req),
    .mc_we          (mc_we),
    .mc_addr        (mc_addr),
    .mc_wdata       (mc_wdata),
    .mc_rdata       (mc_rdata),
    .vm_req         (vm_req),
    .vm_we          (vm_we),
    .vm_addr        (vm_addr),
    .vm_wdata       (vm_wdata),
    .vm_rdata       (vm_rdata),
    .row_base       (row_base),
    .row_step       (row_step),
    .col_base       (col_base),
    .col_step       (col_step),
    .blk_base       (blk_base),
    .blk_step       (blk_step),
    .scr_we         (scr_we),
    .scr_idx        (scr_idx),
    .scr_wdata      (scr_wdata),
    .scr_rdata      (scr_rdata),
    .lfsr_taps      (lfsr_taps),
    .lfsr_seed      (lfsr_seed),
    .dg_background  (dg_background),
    .inv_mask       (inv_mask),
    .cmp_delay      (cmp_delay),
    .cmp_mask       (cmp_mask),
    .dut_en_we      (dut_en_we),
    .dut_en_wdata   (dut_en_wdata),
    .dut_en         (dut_en),
    .dut_failed     (dut_failed),
    .fail_count_clr (fail_count_clr),
    .fail_count     (fail_count),
    .cmp_cycles_clr (cmp_cycles_clr),
    .cmp_cycles     (cmp_cycles),
    .drop_count_clr (drop_count_clr),
    .drop_count     (drop_count)
  );

  // forwarded PHY clock
  // Taken from the pclk tree and never gated, so it runs whenever pclk runs,
  // tclk included in test mode.
  apg_clkbuf u_phy_clk (
    .clk_in  (pclk),
    .clk_out (phy_clk)
  );

  // status to the spine
  assign ctl_busy = status[ST_BUSY];
  assign ctl_fail = status[ST_STICKY];

  // scan is stitched in the layout
  assign scan_out = 4'b0000;

endmodule
