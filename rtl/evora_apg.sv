// Evora-APG top: the slices in mirrored north and south pairs on a spine that holds the PLL,
// the AXI4-Lite slave, register and download distribution, lockstep start and the fail merge.
// Pair p (0 at the west end) has the north slice 2p and the south slice 2p + 1; with
// N_SLICES = 4 the ports of pairs 2 and 3 stay and show the idle vector.
module evora_apg
  import apg_pkg::*;
#(
  parameter int N_SLICES = 8
) (
  // PHY, slice 0 (pair 0 north)
  output logic [1:0]          phy_n0_ce_n,
  output logic [1:0]          phy_n0_cle,
  output logic [1:0]          phy_n0_ale,
  output logic [1:0]          phy_n0_we_n,
  output logic [1:0]          phy_n0_re_n,
  output logic [1:0]          phy_n0_wp_n,
  output logic [15:0]         phy_n0_dq_out,
  output logic                phy_n0_dq_oe,
  output logic                phy_n0_strobe,
  input  logic [READ_W-1:0]   phy_n0_dq_in,
  output logic                phy_n0_clk,

  // PHY, slice 1 (pair 0 south)
  output logic [1:0]          phy_s0_ce_n,
  output logic [1:0]          phy_s0_cle,
  output logic [1:0]          phy_s0_ale,
  output logic [1:0]          phy_s0_we_n,
  output logic [1:0]          phy_s0_re_n,
  output logic [1:0]          phy_s0_wp_n,
  output logic [15:0]         phy_s0_dq_out,
  output logic                phy_s0_dq_oe,
  output logic                phy_s0_strobe,
  input  logic [READ_W-1:0]   phy_s0_dq_in,
  output logic                phy_s0_clk,

  // PHY, slice 2 (pair 1 north)
  output logic [1:0]          phy_n1_ce_n,
  output logic [1:0]          phy_n1_cle,
  output logic [1:0]          phy_n1_ale,
  output logic [1:0]          phy_n1_we_n,
  output logic [1:0]          phy_n1_re_n,
  output logic [1:0]          phy_n1_wp_n,
  output logic [15:0]         phy_n1_dq_out,
  output logic                phy_n1_dq_oe,
  output logic                phy_n1_strobe,
  input  logic [READ_W-1:0]   phy_n1_dq_in,
  output logic                phy_n1_clk,

  // PHY, slice 3 (pair 1 south)
  output logic [1:0]          phy_s1_ce_n,
  output logic [1:0]          phy_s1_cle,
  output logic [1:0]          phy_s1_ale,
  output logic [1:0]          phy_s1_we_n,
  output logic [1:0]          phy_s1_re_n,
  output logic [1:0]          phy_s1_wp_n,
  output logic [15:0]         phy_s1_dq_out,
  output logic                phy_s1_dq_oe,
  output logic                phy_s1_strobe,
  input  logic [READ_W-1:0]   phy_s1_dq_in,
  output logic                phy_s1_clk,

  // PHY, slice 4 (pair 2 north)
  output logic [1:0]          phy_n2_ce_n,
  output logic [1:0]          phy_n2_cle,
  output logic [1:0]          phy_n2_ale,
  output logic [1:0]          phy_n2_we_n,
  output logic [1:0]          phy_n2_re_n,
  output logic [1:0]          phy_n2_wp_n,
  output logic [15:0]         phy_n2_dq_out,
  output logic                phy_n2_dq_oe,
  output logic                phy_n2_strobe,
  input  logic [READ_W-1:0]   phy_n2_dq_in,
  output logic                phy_n2_clk,

  // PHY, slice 5 (pair 2 south)
  output logic [1:0]          phy_s2_ce_n,
  output logic [1:0]          phy_s2_cle,
  output logic [1:0]          phy_s2_ale,
  output logic [1:0]          phy_s2_we_n,
  output logic [1:0]          phy_s2_re_n,
  output logic [1:0]          phy_s2_wp_n,
  output logic [15:0]         phy_s2_dq_out,
  output logic                phy_s2_dq_oe,
  output logic                phy_s2_strobe,
  input  logic [READ_W-1:0]   phy_s2_dq_in,
  output logic                phy_s2_clk,

  // PHY, slice 6 (pair 3 north)
  output logic [1:0]          phy_n3_ce_n,
  output logic [1:0]          phy_n3_cle,
  output logic [1:0]          phy_n3_ale,
  output logic [1:0]          phy_n3_we_n,
  output logic [1:0]          phy_n3_re_n,
  output logic [1:0]          phy_n3_wp_n,
  output logic [15:0]         phy_n3_dq_out,
  output logic                phy_n3_dq_oe,
  output logic                phy_n3_strobe,
  input  logic [READ_W-1:0]   phy_n3_dq_in,
  output logic                phy_n3_clk,

  // PHY, slice 7 (pair 3 south)
  output logic [1:0]          phy_s3_ce_n,
  output logic [1:0]          phy_s3_cle,
  output logic [1:0]          phy_s3_ale,
  output logic [1:0]          phy_s3_we_n,
  output logic [1:0]          phy_s3_re_n,
  output logic [1:0]          phy_s3_wp_n,
  output logic [15:0]         phy_s3_dq_out,
  output logic                phy_s3_dq_oe,
  output logic                phy_s3_strobe,
  input  logic [READ_W-1:0]   phy_s3_dq_in,
  output logic                phy_s3_clk,
  // fail link
  output logic                fail_valid,
  input  logic                fail_ready,
  output logic [RECORD_W-1:0] fail_data,

  // AXI4-Lite
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [21:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [21:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  // clocks and reset
  input  logic                aclk,
  input  logic                refclk,
  input  logic                tclk,
  input  logic                rst_n,
  output logic                pclk_out,

  // test
  input  logic                test_mode,
  input  logic                scan_en,
  // The spine's chains (32 to 35) are stitched in the layout, so their inputs are open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]         scan_out
);

  localparam int COLS = N_SLICES / 2;

  // clocks
  logic                pclk;
  logic                aclk_root;
  logic                pll_clk;

  // PLL
  logic                pll_en;
  logic [15:0]         pll_cfg;
  logic                pll_lock;
  logic                reg_pll_en;
  logic [15:0]         reg_pll_cfg;
  logic                pll_en_seen;
  logic                lock_aclk;
  logic                lock_ok;

  // resets
  logic                aclk_rst_n;
  logic                refclk_rst_n;
  logic                pclk_rst_n;
  logic [COLS-1:0]     col_rst_n;
  logic                pclk_ready_aclk;
  logic                fail_idle;
  logic [COLS-1:0]     col_idle;

  // register crossing
  logic                req_valid;
  logic                req_pop;
  logic [3:0]          req_tag;
  logic                req_we;
  logic [3:0]          req_target;
  logic [15:0]         req_addr;
  logic [31:0]         req_wdata;
  logic                rsp_push;
  logic [3:0]          rsp_tag;
  logic                rsp_err;
  logic [31:0]         rsp_rdata;

  // slice buses
  logic [N_SLICES-1:0]               cfg_req;
  logic [COLS-1:0]                   cfg_we;
  logic [COLS-1:0][15:0]             cfg_addr;
  logic [COLS-1:0][31:0]             cfg_wdata;
  logic [N_SLICES-1:0]               cfg_rsp;
  logic [N_SLICES-1:0]               cfg_rsp_err;
  logic [N_SLICES-1:0][31:0]         cfg_rsp_rdata;
  logic [N_SLICES-1:0]               slice_busy;
  logic [N_SLICES-1:0]               slice_fail;
  logic [N_SLICES-1:0]               slice_en;
  logic                              start;
  logic                              stop;
  logic [N_SLICES-1:0]               ctl_start;
  logic [N_SLICES-1:0]               ctl_stop;
  logic [N_SLICES-1:0]               fail_slice_valid;
  logic [N_SLICES-1:0]               fail_slice_ready;
  logic [N_SLICES-1:0][RECORD_W-1:0] fail_slice_data;
  logic [7:0][3:0]                   slice_scan_out;

  // PHY, by slice
  logic [1:0]          slice_ce_n [8];
  logic [1:0]          slice_cle [8];
  logic [1:0]          slice_ale [8];
  logic [1:0]          slice_we_n [8];
  logic [1:0]          slice_re_n [8];
  logic [1:0]          slice_wp_n [8];
  logic [15:0]         slice_dq_out [8];
  logic                slice_dq_oe [8];
  logic                slice_strobe [8];
  logic [READ_W-1:0]   slice_dq_in [8];
  logic                slice_clk [8];

  // clock roots
  apg_clk u_clk (
    .pll_clk   (pll_clk),
    .aclk_in   (aclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .pclk      (pclk),
    .aclk      (aclk_root),
    .pclk_out  (pclk_out)
  );

  // PLL, at mid-spine
  apg_pll u_pll (
    .REFCLK (refclk),
    .CLKOUT (pll_clk),
    .CFG    (pll_cfg),
    .EN     (pll_en),
    .LOCK   (pll_lock)
  );

  apg_pllif u_pllif (
    .aclk         (aclk_root),
    .aclk_rst_n   (aclk_rst_n),
    .refclk       (refclk),
    .refclk_rst_n (refclk_rst_n),
    .pclk         (pclk),
    .test_mode    (test_mode),
    .en           (reg_pll_en),
    .cfg          (reg_pll_cfg),
    .en_seen      (pll_en_seen),
    .lock_aclk    (lock_aclk),
    .lock_ok      (lock_ok),
    .pll_en       (pll_en),
    .pll_cfg      (pll_cfg),
    .pll_lock     (pll_lock)
  );

  // resets
  apg_rst #(
    .COLS (COLS)
  ) u_rst (
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .aclk            (aclk_root),
    .refclk          (refclk),
    .pclk            (pclk),
    .lock_ok         (lock_ok),
    .aclk_rst_n      (aclk_rst_n),
    .refclk_rst_n    (refclk_rst_n),
    .pclk_rst_n      (pclk_rst_n),
    .col_rst_n       (col_rst_n),
    .pclk_ready_aclk (pclk_ready_aclk),
    .fail_idle       (fail_idle),
    .col_idle        (col_idle)
  );

  // AXI4-Lite slave and crossings, at the west end
  apg_axil #(
    .N_SLICES (N_SLICES)
  ) u_axil (
    .aclk          (aclk_root),
    .rst_n         (aclk_rst_n),
    .pclk_ready    (pclk_ready_aclk),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .pll_en        (reg_pll_en),
    .pll_cfg       (reg_pll_cfg),
    .pll_en_seen   (pll_en_seen),
    .pll_lock      (lock_aclk),
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .req_valid     (req_valid),
    .req_pop       (req_pop),
    .req_tag       (req_tag),
    .req_we        (req_we),
    .req_target    (req_target),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_push      (rsp_push),
    .rsp_tag       (rsp_tag),
    .rsp_err       (rsp_err),
    .rsp_rdata     (rsp_rdata)
  );

  // register distribution
  apg_dist #(
    .N_SLICES (N_SLICES)
  ) u_dist (
    .pclk          (pclk),
    .rst_n         (pclk_rst_n),
    .col_rst_n     (col_rst_n),
    .req_valid     (req_valid),
    .req_pop       (req_pop),
    .req_tag       (req_tag),
    .req_we        (req_we),
    .req_target    (req_target),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_push      (rsp_push),
    .rsp_tag       (rsp_tag),
    .rsp_err       (rsp_err),
    .rsp_rdata     (rsp_rdata),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp       (cfg_rsp),
    .cfg_rsp_err   (cfg_rsp_err),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .slice_busy    (slice_busy),
    .slice_fail    (slice_fail),
    .slice_en      (slice_en),
    .start         (start),
    .stop          (stop)
  );

  // lockstep start
  apg_start #(
    .N_SLICES (N_SLICES)
  ) u_start (
    .pclk      (pclk),
    .rst_n     (pclk_rst_n),
    .col_rst_n (col_rst_n),
    .start     (start),
    .stop      (stop),
    .slice_en  (slice_en),
    .ctl_start (ctl_start),
    .ctl_stop  (ctl_stop)
  );

  // fail merge
  apg_fmerge #(
    .N_SLICES (N_SLICES)
  ) u_fmerge (
    .pclk        (pclk),
    .rst_n       (pclk_rst_n),
    .col_rst_n   (col_rst_n),
    .phy_idle    (fail_idle),
    .slice_valid (fail_slice_valid),
    .slice_ready (fail_slice_ready),
    .slice_data  (fail_slice_data),
    .fail_valid  (fail_valid),
    .fail_ready  (fail_ready),
    .fail_data   (fail_data)
  );

  // slices
  for (genvar s = 0; s < N_SLICES; s++) begin : gen_slice
    apg_slice u_slice (
      .pclk          (pclk),
      .rst_n         (col_rst_n[s/2]),
      .phy_ce_n      (slice_ce_n[s]),
      .phy_cle       (slice_cle[s]),
      .phy_ale       (slice_ale[s]),
      .phy_we_n      (slice_we_n[s]),
      .phy_re_n      (slice_re_n[s]),
      .phy_wp_n      (slice_wp_n[s]),
      .phy_dq_out    (slice_dq_out[s]),
      .phy_dq_oe     (slice_dq_oe[s]),
      .phy_strobe    (slice_strobe[s]),
      .phy_dq_in     (slice_dq_in[s]),
      .phy_clk       (slice_clk[s]),
      .cfg_req       (cfg_req[s]),
      .cfg_we        (cfg_we[s/2]),
      .cfg_addr      (cfg_addr[s/2]),
      .cfg_wdata     (cfg_wdata[s/2]),
      .cfg_rsp       (cfg_rsp[s]),
      .cfg_rsp_err   (cfg_rsp_err[s]),
      .cfg_rsp_rdata (cfg_rsp_rdata[s]),
      .fail_valid    (fail_slice_valid[s]),
      .fail_ready    (fail_slice_ready[s]),
      .fail_data     (fail_slice_data[s]),
      .ctl_start     (ctl_start[s]),
      .ctl_stop      (ctl_stop[s]),
      .ctl_slice_id  (3'(s)),
      .ctl_phy_idle  (col_idle[s/2]),
      .ctl_busy      (slice_busy[s]),
      .ctl_fail      (slice_fail[s]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*s+3:4*s]),
      .scan_out      (slice_scan_out[s])
    );
  end

  // idle clamp release
  // The constraints give the release two cycles, since it changes no PHY pin
  // and no fail_valid: the slices' PHY output registers still hold the idle
  // vector then, and no fail record is pending.
  for (genvar s = 0; s < N_SLICES; s++) begin : gen_release_check
    assert property (@(posedge pclk) disable iff (test_mode)
      $fell(col_idle[s/2]) |-> $stable({slice_ce_n[s], slice_cle[s], slice_ale[s], slice_we_n[s], slice_re_n[s],
                                        slice_wp_n[s], slice_dq_out[s], slice_dq_oe[s], slice_strobe[s],
                                        fail_slice_valid[s]}));
  end

  // absent slices show the idle vector
  for (genvar s = N_SLICES; s < 8; s++) begin : gen_absent
    assign slice_ce_n[s] = 2'b11;
    assign slice_cle[s] = 2'b00;
    assign slice_ale[s] = 2'b00;
    assign slice_we_n[s] = 2'b11;
    assign slice_re_n[s] = 2'b11;
    assign slice_wp_n[s] = 2'b00;
    assign slice_dq_out[s] = 16'h0000;
    assign slice_dq_oe[s] = 1'b0;
    assign slice_strobe[s] = 1'b0;
    assign slice_clk[s] = 1'b0;
    assign slice_scan_out[s] = 4'h0;
  end

  // scan outputs: slice s has chains 4s to 4s + 3
  assign scan_out = {4'h0, slice_scan_out};

  // PHY ports
  // slice 0
  assign phy_n0_ce_n = slice_ce_n[0];
  assign phy_n0_cle = slice_cle[0];
  assign phy_n0_ale = slice_ale[0];
  assign phy_n0_we_n = slice_we_n[0];
  assign phy_n0_re_n = slice_re_n[0];
  assign phy_n0_wp_n = slice_wp_n[0];
  assign phy_n0_dq_out = slice_dq_out[0];
  assign phy_n0_dq_oe = slice_dq_oe[0];
  assign phy_n0_strobe = slice_strobe[0];
  assign slice_dq_in[0] = phy_n0_dq_in;
  assign phy_n0_clk = slice_clk[0];

  // slice 1
  assign phy_s0_ce_n = slice_ce_n[1];
  assign phy_s0_cle = slice_cle[1];
  assign phy_s0_ale = slice_ale[1];
  assign phy_s0_we_n = slice_we_n[1];
  assign phy_s0_re_n = slice_re_n[1];
  assign phy_s0_wp_n = slice_wp_n[1];
  assign phy_s0_dq_out = slice_dq_out[1];
  assign phy_s0_dq_oe = slice_dq_oe[1];
  assign phy_s0_strobe = slice_strobe[1];
  assign slice_dq_in[1] = phy_s0_dq_in;
  assign phy_s0_clk = slice_clk[1];

  // slice 2
  assign phy_n1_ce_n = slice_ce_n[2];
  assign phy_n1_cle = slice_cle[2];
  assign phy_n1_ale = slice_ale[2];
  assign phy_n1_we_n = slice_we_n[2];
  assign phy_n1_re_n = slice_re_n[2];
  assign phy_n1_wp_n = slice_wp_n[2];
  assign phy_n1_dq_out = slice_dq_out[2];
  assign phy_n1_dq_oe = slice_dq_oe[2];
  assign phy_n1_strobe = slice_strobe[2];
  assign slice_dq_in[2] = phy_n1_dq_in;
  assign phy_n1_clk = slice_clk[2];

  // slice 3
  assign phy_s1_ce_n = slice_ce_n[3];
  assign phy_s1_cle = slice_cle[3];
  assign phy_s1_ale = slice_ale[3];
  assign phy_s1_we_n = slice_we_n[3];
  assign phy_s1_re_n = slice_re_n[3];
  assign phy_s1_wp_n = slice_wp_n[3];
  assign phy_s1_dq_out = slice_dq_out[3];
  assign phy_s1_dq_oe = slice_dq_oe[3];
  assign phy_s1_strobe = slice_strobe[3];
  assign slice_dq_in[3] = phy_s1_dq_in;
  assign phy_s1_clk = slice_clk[3];

  // slice 4
  assign phy_n2_ce_n = slice_ce_n[4];
  assign phy_n2_cle = slice_cle[4];
  assign phy_n2_ale = slice_ale[4];
  assign phy_n2_we_n = slice_we_n[4];
  assign phy_n2_re_n = slice_re_n[4];
  assign phy_n2_wp_n = slice_wp_n[4];
  assign phy_n2_dq_out = slice_dq_out[4];
  assign phy_n2_dq_oe = slice_dq_oe[4];
  assign phy_n2_strobe = slice_strobe[4];
  assign slice_dq_in[4] = phy_n2_dq_in;
  assign phy_n2_clk = slice_clk[4];

  // slice 5
  assign phy_s2_ce_n = slice_ce_n[5];
  assign phy_s2_cle = slice_cle[5];
  assign phy_s2_ale = slice_ale[5];
  assign phy_s2_we_n = slice_we_n[5];
  assign phy_s2_re_n = slice_re_n[5];
  assign phy_s2_wp_n = slice_wp_n[5];
  assign phy_s2_dq_out = slice_dq_out[5];
  assign phy_s2_dq_oe = slice_dq_oe[5];
  assign phy_s2_strobe = slice_strobe[5];
  assign slice_dq_in[5] = phy_s2_dq_in;
  assign phy_s2_clk = slice_clk[5];

  // slice 6
  assign phy_n3_ce_n = slice_ce_n[6];
  assign phy_n3_cle = slice_cle[6];
  assign phy_n3_ale = slice_ale[6];
  assign phy_n3_we_n = slice_we_n[6];
  assign phy_n3_re_n = slice_re_n[6];
  assign phy_n3_wp_n = slice_wp_n[6];
  assign phy_n3_dq_out = slice_dq_out[6];
  assign phy_n3_dq_oe = slice_dq_oe[6];
  assign phy_n3_strobe = slice_strobe[6];
  assign slice_dq_in[6] = phy_n3_dq_in;
  assign phy_n3_clk = slice_clk[6];

  // slice 7
  assign phy_s3_ce_n = slice_ce_n[7];
  assign phy_s3_cle = slice_cle[7];
  assign phy_s3_ale = slice_ale[7];
  assign phy_s3_we_n = slice_we_n[7];
  assign phy_s3_re_n = slice_re_n[7];
  assign phy_s3_wp_n = slice_wp_n[7];
  assign phy_s3_dq_out = slice_dq_out[7];
  assign phy_s3_dq_oe = slice_dq_oe[7];
  assign phy_s3_strobe = slice_strobe[7];
  assign slice_dq_in[7] = phy_s3_dq_in;
  assign phy_s3_clk = slice_clk[7];

endmodule
