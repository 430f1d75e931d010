// Ports of apg_slice with a forwarded clock output phy_clk (a bad case for the budget test)
module apg_slice (cfg_req,
    cfg_rsp,
    cfg_rsp_err,
    cfg_we,
    ctl_busy,
    ctl_fail,
    ctl_phy_idle,
    ctl_start,
    ctl_stop,
    fail_ready,
    fail_valid,
    pclk,
    phy_dq_oe,
    phy_strobe,
    rst_n,
    scan_en,
    test_mode,
    cfg_addr,
    cfg_rsp_rdata,
    cfg_wdata,
    ctl_slice_id,
    fail_data,
    phy_ale,
    phy_ce_n,
    phy_cle,
    phy_dq_in,
    phy_dq_out,
    phy_re_n,
    phy_we_n,
    phy_wp_n,
    scan_in,
    scan_out,
    phy_clk);
 input cfg_req;
 output cfg_rsp;
 output cfg_rsp_err;
 input cfg_we;
 output ctl_busy;
 output ctl_fail;
 input ctl_phy_idle;
 input ctl_start;
 input ctl_stop;
 input fail_ready;
 output fail_valid;
 input pclk;
 output phy_dq_oe;
 output phy_strobe;
 input rst_n;
 input scan_en;
 input test_mode;
 input [15:0] cfg_addr;
 output [31:0] cfg_rsp_rdata;
 input [31:0] cfg_wdata;
 input [2:0] ctl_slice_id;
 output [127:0] fail_data;
 output [1:0] phy_ale;
 output [1:0] phy_ce_n;
 output [1:0] phy_cle;
 input [63:0] phy_dq_in;
 output [15:0] phy_dq_out;
 output [1:0] phy_re_n;
 output [1:0] phy_we_n;
 output [1:0] phy_wp_n;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output phy_clk;
endmodule
