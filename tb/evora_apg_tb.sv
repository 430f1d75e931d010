`timescale 1ns/1ps
// Evora-APG top-level testbench: AXI4-Lite host, PLL start, broadcast download, lockstep runs, fail merge
module evora_apg_tb;
  import apg_pkg::*;

  localparam int SLICES = 8;
  localparam int PHY_MAX = 8192;
  localparam logic [31:0] IDLE_WORD = 32'h0000_03C3;
  localparam logic [15:0] PLL_NOMINAL = 16'h010C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int SHIFT_CYCLES = 1000;

  // run selection and clocks; +period_ns is the aclk period
  real   aclk_ns = 1.666667;
  real   refclk_ns = 10.0;
  real   tclk_ns = 10.0;
  string test_name = "";
  string case_name = "";
  string vector_root = "tb/vectors";
  int    errors = 0;
  bit    finished = 1'b0;
  real   time_limit_ns = 200000.0;

  // DUT ports
  logic                aclk = 1'b0;
  logic                refclk = 1'b0;
  logic                tclk = 1'b0;
  logic                rst_n = 1'b1;
  logic                pclk_out;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [35:0]         scan_in = '0;
  logic [35:0]         scan_out;
  logic                fail_valid;
  logic                fail_ready = 1'b1;
  logic [RECORD_W-1:0] fail_data;
  logic                s_axi_awvalid = 1'b0;
  logic                s_axi_awready;
  logic [21:0]         s_axi_awaddr = '0;
  logic                s_axi_wvalid = 1'b0;
  logic                s_axi_wready;
  logic [31:0]         s_axi_wdata = '0;
  logic [3:0]          s_axi_wstrb = '0;
  logic                s_axi_bvalid;
  logic                s_axi_bready = 1'b1;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_arvalid = 1'b0;
  logic                s_axi_arready;
  logic [21:0]         s_axi_araddr = '0;
  logic                s_axi_rvalid;
  logic                s_axi_rready = 1'b1;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;

  // PHY ports by slice number (north of pair p is 2p, south 2p + 1)
  logic [1:0]          ce_n [SLICES];
  logic [1:0]          cle [SLICES];
  logic [1:0]          ale [SLICES];
  logic [1:0]          we_n [SLICES];
  logic [1:0]          re_n [SLICES];
  logic [1:0]          wp_n [SLICES];
  logic [15:0]         dq_out [SLICES];
  logic                dq_oe [SLICES];
  logic                strobe [SLICES];
  logic [READ_W-1:0]   dq_in [SLICES];
  logic [31:0]         phy_word [SLICES];
  logic                phy_clk [SLICES];

  initial begin
    foreach (dq_in[s]) dq_in[s] = '0;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_word
    assign phy_word[s] = {2'b00, strobe[s], dq_oe[s], dq_out[s], wp_n[s], re_n[s], we_n[s], ale[s], cle[s], ce_n[s]};
  end

`define APG_TB_PHY(side, s) \
    .phy_``side``_ce_n   (ce_n[s]), \
    .phy_``side``_cle    (cle[s]), \
    .phy_``side``_ale    (ale[s]), \
    .phy_``side``_we_n   (we_n[s]), \
    .phy_``side``_re_n   (re_n[s]), \
    .phy_``side``_wp_n   (wp_n[s]), \
    .phy_``side``_dq_out (dq_out[s]), \
    .phy_``side``_dq_oe  (dq_oe[s]), \
    .phy_``side``_strobe (strobe[s]), \
    .phy_``side``_dq_in  (dq_in[s]), \
    .phy_``side``_clk    (phy_clk[s]),

  evora_apg dut (
    `APG_TB_PHY(n0, 0)
    `APG_TB_PHY(s0, 1)
    `APG_TB_PHY(n1, 2)
    `APG_TB_PHY(s1, 3)
    `APG_TB_PHY(n2, 4)
    `APG_TB_PHY(s2, 5)
    `APG_TB_PHY(n3, 6)
    `APG_TB_PHY(s3, 7)
    .fail_valid    (fail_valid),
    .fail_ready    (fail_ready),
    .fail_data     (fail_data),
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
    .aclk          (aclk),
    .refclk        (refclk),
    .tclk          (tclk),
    .rst_n         (rst_n),
    .pclk_out      (pclk_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`undef APG_TB_PHY

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  bit tclk_run = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", aclk_ns));
    void'($value$plusargs("refclk_ns=%f", refclk_ns));
    forever begin
      #(aclk_ns / 2.0);
      aclk = ~aclk;
    end
  end

  // refclk_hold stops refclk low, as the tester does while it shifts
  bit refclk_hold = 1'b0;
  initial begin
    #(refclk_ns / 3.0);
    forever begin
      #(refclk_ns / 2.0);
      refclk = refclk_hold ? 1'b0 : ~refclk;
    end
  end

  initial begin
    forever begin
      #(tclk_ns / 2.0);
      if (tclk_run || tclk) begin
        tclk = ~tclk;
      end
    end
  end

  // the host clock of the AXI4-Lite port: aclk, or tclk in test mode (the design's own mux)
  logic axi_clk;
  assign axi_clk = test_mode ? tclk : aclk;

  function automatic void fail_check(string what);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR %0t: %s", $realtime, what);
    end
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master: requests queue per channel, several may be in flight; responses are matched in order.
  // Handshakes are sampled a quarter period before each rising edge of the host clock.
  // ------------------------------------------------------------------

  typedef struct {
    logic [21:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          id;
    int          aw_lag;
  } axi_req_t;

  axi_req_t    wr_queue [$];
  axi_req_t    rd_queue [$];
  axi_req_t    wr_cur;
  axi_req_t    rd_cur;
  bit          wr_active = 1'b0;
  bit          rd_active = 1'b0;
  bit          aw_done = 1'b0;
  bit          w_done = 1'b0;
  int          w_cycles = 0;
  int          b_wait [$];
  int          r_wait [$];
  bit          axi_finished [int];
  logic [1:0]  axi_resp_of [int];
  logic [31:0] axi_data_of [int];
  longint      axi_sent_at [int];
  int          axi_next_id = 0;
  longint      acyc = 0;
  int          rready_mode = 0;
  int          axi_latency_max = 0;
  bit          verbose = 1'b0;
  logic [21:0] axi_addr_of [int];

  bit          sm_ar = 1'b0;
  bit          sm_aw = 1'b0;
  bit          sm_w = 1'b0;
  bit          sm_r = 1'b0;
  bit          sm_b = 1'b0;
  logic [31:0] sm_rdata = '0;
  logic [1:0]  sm_rresp = '0;
  logic [1:0]  sm_bresp = '0;
  bit          r_stalled = 1'b0;
  bit          b_stalled = 1'b0;
  logic [33:0] r_held = '0;
  logic [1:0]  b_held = '0;
  int          reset_edges = 0;
  bit          axi_allowed = 1'b0;

  // While a shift lasts and until the reset after it, a netlist's chains carry scan data through every
  // register, so its outputs mean nothing: the bus master and the monitors rest.
  bit          shifting = 1'b0;

  // the master drives no valid in reset, and starts again only after a rising edge with rst_n high
  always @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_edges <= (reset_edges < 8) ? reset_edges + 1 : reset_edges;
      axi_allowed <= 1'b0;
    end else if (shifting) begin
      axi_allowed <= 1'b0;
    end else begin
      reset_edges <= 0;
      axi_allowed <= 1'b1;
    end
  end

  always @(negedge axi_clk) begin
    #((test_mode ? tclk_ns : aclk_ns) / 4.0);
    sm_ar = (s_axi_arvalid === 1'b1) && (s_axi_arready === 1'b1);
    sm_aw = (s_axi_awvalid === 1'b1) && (s_axi_awready === 1'b1);
    sm_w = (s_axi_wvalid === 1'b1) && (s_axi_wready === 1'b1);
    sm_r = (s_axi_rvalid === 1'b1) && (s_axi_rready === 1'b1);
    sm_b = (s_axi_bvalid === 1'b1) && (s_axi_bready === 1'b1);
    sm_rdata = s_axi_rdata;
    sm_rresp = s_axi_rresp;
    sm_bresp = s_axi_bresp;

    // a response offered and not taken stays, unchanged
    if (r_stalled && !(s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} === r_held) && rst_n) begin
      fail_check("AXI: rvalid fell or the read response changed before it was taken");
    end
    if (b_stalled && !(s_axi_bvalid === 1'b1 && s_axi_bresp === b_held) && rst_n) begin
      fail_check("AXI: bvalid fell or bresp changed before it was taken");
    end
    r_stalled = (s_axi_rvalid === 1'b1) && (s_axi_rready !== 1'b1);
    b_stalled = (s_axi_bvalid === 1'b1) && (s_axi_bready !== 1'b1);
    r_held = {s_axi_rresp, s_axi_rdata};
    b_held = s_axi_bresp;

    // nothing is accepted while the aclk side is in reset, once reset has had two edges to act
    if (!rst_n && reset_edges >= 3 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 ||
                   s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1)) begin
      fail_check("AXI: a ready or valid is high while rst_n is asserted");
    end
  end

  function automatic bit ready_by_mode(int mode, longint n);
    case (mode)
      0: return 1'b1;
      1: return (n % 2) == 0;
      2: return (n % 4) == 0;
      3: return ((n * 7) % 5) < 2;
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge axi_clk) begin
    int id;
    acyc = acyc + 1;

    // transfers at the rising edge just passed
    if (sm_ar && rd_active) begin
      r_wait.push_back(rd_cur.id);
      rd_active = 1'b0;
    end
    if (sm_aw && wr_active) begin
      aw_done = 1'b1;
    end
    if (sm_w && wr_active) begin
      w_done = 1'b1;
    end
    if (wr_active && aw_done && w_done) begin
      b_wait.push_back(wr_cur.id);
      wr_active = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
    end
    if (sm_r && axi_allowed) begin
      if (r_wait.size() == 0) begin
        fail_check("AXI: read response without a read");
      end else begin
        id = r_wait.pop_front();
        if (verbose) begin
          $display("%0t read %0d 0x%06h: resp %b data 0x%08h after %0d aclk cycles", $realtime, id, axi_addr_of[id],
                   sm_rresp, sm_rdata, acyc - axi_sent_at[id]);
        end
        axi_resp_of[id] = sm_rresp;
        axi_data_of[id] = sm_rdata;
        axi_finished[id] = 1'b1;
        if (int'(acyc - axi_sent_at[id]) > axi_latency_max) axi_latency_max = int'(acyc - axi_sent_at[id]);
      end
    end
    if (sm_b && axi_allowed) begin
      if (b_wait.size() == 0) begin
        fail_check("AXI: write response without a write (a broadcast must answer once)");
      end else begin
        id = b_wait.pop_front();
        if (verbose) begin
          $display("%0t write %0d 0x%06h: resp %b after %0d aclk cycles", $realtime, id, axi_addr_of[id], sm_bresp,
                   acyc - axi_sent_at[id]);
        end
        axi_resp_of[id] = sm_bresp;
        axi_data_of[id] = '0;
        axi_finished[id] = 1'b1;
        if (int'(acyc - axi_sent_at[id]) > axi_latency_max) axi_latency_max = int'(acyc - axi_sent_at[id]);
      end
    end
    sm_ar = 1'b0;
    sm_aw = 1'b0;
    sm_w = 1'b0;
    sm_r = 1'b0;
    sm_b = 1'b0;

    // In reset, a request not yet taken goes back to its queue and a response still owed is lost (DECERR
    // marks it; the design never answers DECERR).
    if (!axi_allowed) begin
      if (rd_active) begin
        rd_queue.push_front(rd_cur);
        rd_active = 1'b0;
      end
      if (wr_active) begin
        wr_queue.push_front(wr_cur);
        wr_active = 1'b0;
        aw_done = 1'b0;
        w_done = 1'b0;
      end
      while (r_wait.size() != 0) begin
        id = r_wait.pop_front();
        axi_resp_of[id] = 2'b11;
        axi_data_of[id] = '0;
        axi_finished[id] = 1'b1;
      end
      while (b_wait.size() != 0) begin
        id = b_wait.pop_front();
        axi_resp_of[id] = 2'b11;
        axi_data_of[id] = '0;
        axi_finished[id] = 1'b1;
      end
    end

    // next requests; idle address and data are not zero on purpose
    if (!rd_active && rd_queue.size() != 0 && axi_allowed) begin
      rd_cur = rd_queue.pop_front();
      rd_active = 1'b1;
      axi_sent_at[rd_cur.id] = acyc;
    end
    if (!wr_active && wr_queue.size() != 0 && axi_allowed) begin
      wr_cur = wr_queue.pop_front();
      wr_active = 1'b1;
      w_cycles = 0;
      axi_sent_at[wr_cur.id] = acyc;
    end else if (wr_active) begin
      w_cycles = w_cycles + 1;
    end
    s_axi_arvalid <= rd_active;
    s_axi_araddr <= rd_active ? rd_cur.addr : 22'h3F_FFFC;
    s_axi_wvalid <= wr_active && !w_done;
    s_axi_wdata <= wr_active ? wr_cur.data : 32'hFFFF_FFFF;
    s_axi_wstrb <= wr_active ? wr_cur.strb : 4'hF;
    s_axi_awvalid <= wr_active && !aw_done && w_cycles >= wr_cur.aw_lag;
    s_axi_awaddr <= wr_active ? wr_cur.addr : 22'h3F_FFFC;
    s_axi_rready <= ready_by_mode(rready_mode, acyc);
    s_axi_bready <= ready_by_mode(rready_mode, acyc + 1);
  end

  function automatic logic [21:0] reg_addr(int target, logic [15:0] register);
    return {4'(target), register, 2'b00};
  endfunction

  function automatic int axi_push_write(logic [21:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                        int aw_lag = 0);
    axi_req_t request;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.id = axi_next_id;
    request.aw_lag = aw_lag;
    axi_addr_of[request.id] = addr;
    axi_next_id = axi_next_id + 1;
    wr_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int axi_push_read(logic [21:0] addr);
    axi_req_t request;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.id = axi_next_id;
    request.aw_lag = 0;
    axi_addr_of[request.id] = addr;
    axi_next_id = axi_next_id + 1;
    rd_queue.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait(int id, output logic [1:0] resp, output logic [31:0] data);
    longint limit;
    limit = acyc + 4000;
    while (!axi_finished.exists(id)) begin
      @(negedge axi_clk);
      if (acyc > limit) begin
        fail_check($sformatf("AXI: request %0d never answered (the bus hangs)", id));
        finish_bench();
      end
    end
    resp = axi_resp_of[id];
    data = axi_data_of[id];
    axi_finished.delete(id);
    axi_resp_of.delete(id);
    axi_data_of.delete(id);
  endtask

  task automatic axi_write(logic [21:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY,
                           logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    logic [31:0] unused;
    axi_wait(axi_push_write(addr, data, strb), resp, unused);
    if (resp !== expect_resp) begin
      fail_check($sformatf("AXI write 0x%06h = 0x%08h: resp %b, expected %b", addr, data, resp, expect_resp));
    end
  endtask

  task automatic axi_read(logic [21:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    axi_wait(axi_push_read(addr), resp, data);
    if (resp !== expect_resp) begin
      fail_check($sformatf("AXI read 0x%06h: resp %b, expected %b", addr, resp, expect_resp));
    end
  endtask

  task automatic axi_expect(logic [21:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected) begin
      fail_check($sformatf("%s (0x%06h) read 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  // every queued request answered, with OKAY
  task automatic axi_all_ok(int first, string what);
    logic [1:0] resp;
    logic [31:0] data;
    int refused;
    refused = 0;
    for (int id = first; id < axi_next_id; id++) begin
      axi_wait(id, resp, data);
      if (resp !== OKAY) begin
        refused = refused + 1;
      end
    end
    if (refused != 0) begin
      fail_check($sformatf("%s: %0d requests refused", what, refused));
    end
  endtask

  task automatic aclk_cycles(int n);
    repeat (n) @(negedge axi_clk);
  endtask

  // ------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------

  logic [127:0] mc_image [512];
  logic [63:0]  vm_image [256];
  logic [63:0]  cfg_list [128];
  logic [95:0]  err_list [256];
  logic [31:0]  phy_exp [PHY_MAX];
  logic [31:0]  exp_val [64];
  logic [127:0] rec_exp [256];
  logic [63:0]  inject [int];
  int           cmp_delay_case = 2;
  int           n_lines = 0;
  int           n_records = 0;
  int           end_cycles = 0;

  task automatic load_case(string name);
    string dir;
    string bad;
    int k;
    int r;
    dir = {vector_root, "/", name};

    // all ones is no valid line, so a line that still holds it shows a missing or short file
    foreach (mc_image[i]) mc_image[i] = '1;
    foreach (vm_image[i]) vm_image[i] = '1;
    foreach (cfg_list[i]) cfg_list[i] = '1;
    foreach (err_list[i]) err_list[i] = '1;
    foreach (exp_val[i]) exp_val[i] = '1;
    foreach (rec_exp[i]) rec_exp[i] = '1;
    $readmemh({dir, "/mc.hex"}, mc_image);
    $readmemh({dir, "/vm.hex"}, vm_image);
    $readmemh({dir, "/cfg.hex"}, cfg_list);
    $readmemh({dir, "/err.hex"}, err_list);
    $readmemh({dir, "/exp.hex"}, exp_val);
    $readmemh({dir, "/rec.hex"}, rec_exp);
    bad = "";
    foreach (mc_image[i]) if (mc_image[i][127:116] != '0) bad = "mc.hex";
    foreach (vm_image[i]) if (vm_image[i][63:37] != '0) bad = "vm.hex";
    foreach (cfg_list[i]) if (cfg_list[i][62:48] != '0) bad = "cfg.hex";
    if (err_list[0] == '1 || err_list[255] == '1) bad = "err.hex";
    if (exp_val[0] == '1 || exp_val[63] == '1) bad = "exp.hex";
    if (rec_exp[0] == '1) bad = "rec.hex";
    if (bad != "") begin
      fail_check($sformatf("case file %s/%s missing or malformed", dir, bad));
      finish_bench();
    end
    cmp_delay_case = int'(exp_val[0]);
    n_lines = int'(exp_val[1]);
    n_records = int'(exp_val[2]);
    end_cycles = int'(exp_val[16]);
    if (n_lines < 6 || n_lines > PHY_MAX || cmp_delay_case < DELAY_MIN || cmp_delay_case > DELAY_MAX ||
        (n_records > 256 && n_records % 256 != 0)) begin
      fail_check($sformatf("case %s: header out of range for the top bench", name));
      finish_bench();
    end
    foreach (phy_exp[i]) phy_exp[i] = '1;
    $readmemh({dir, "/phy.hex"}, phy_exp, 0, n_lines - 1);
    for (int i = 0; i < n_lines; i++) begin
      if (phy_exp[i][31:30] != 2'b00) begin
        fail_check($sformatf("%s/phy.hex missing or shorter than %0d lines", dir, n_lines));
        finish_bench();
      end
    end

    // the start edge is found from the first vector, so the case must begin with one and inject nothing before
    if (phy_exp[5] == IDLE_WORD) begin
      fail_check($sformatf("case %s: the first instruction's vector is idle; the top bench can't find S", name));
    end
    if (exp_val[11] != 0) begin
      fail_check($sformatf("case %s drops records; the top bench needs a case without drops", name));
    end
    inject.delete();
    for (int i = 0; i < 256; i++) begin
      if (err_list[i] == '0) begin
        break;
      end
      k = int'(err_list[i][79:64]);
      r = int'(err_list[i][95:80]);
      if (k < 7) begin
        fail_check($sformatf("case %s: an injection at S+%0d comes before the start is seen", name, k));
      end
      for (int j = 0; j <= r; j++) begin
        inject[k + j] = inject.exists(k + j) ? (inject[k + j] ^ err_list[i][63:0]) : err_list[i][63:0];
      end
    end
    $display("case %s: D %0d, %0d PHY lines, %0d records a slice", name, cmp_delay_case, n_lines, n_records);
  endtask

  // ------------------------------------------------------------------
  // pclk side: PHY loopback for every slice, stream compare, fail link
  // ------------------------------------------------------------------

  localparam int NOT_STARTED = 1 << 29;
  longint       pcyc = 0;
  bit           armed = 1'b0;
  bit           find_start = 1'b0;
  bit           stream_check = 1'b0;
  bit           pins_idle_expected = 1'b0;
  bit           reset_applied = 1'b0;
  longint       s_edge = NOT_STARTED;
  logic [15:0]  dq_history [SLICES][64];
  logic [31:0]  dut_trace [SLICES][PHY_MAX];
  int           trace_len = 0;
  int           link_ready_mode = 0;
  bit           collect = 1'b0;
  logic [127:0] records [SLICES][$];
  int           link_records = 0;
  int           spread_max = 0;
  bit           link_stalled = 1'b0;
  logic [127:0] link_held = '0;
  int           phy_mismatches = 0;
  logic [63:0]  dq_force_fail = '0;

  initial begin
    foreach (dq_history[s, i]) dq_history[s][i] = '0;
  end

  function automatic string phy_text(logic [31:0] w);
    return $sformatf("ce_n %b cle %b ale %b we_n %b re_n %b wp_n %b dq %04h oe %b strobe %b",
                     w[1:0], w[3:2], w[5:4], w[7:6], w[9:8], w[11:10], w[27:12], w[28], w[29]);
  endfunction

  // a random start may give a falling pclk_out at time 0, before the bench has applied reset
  always @(negedge pclk_out) begin
    if (reset_applied) begin
      pclk_tick();
    end
  end

  task automatic pclk_tick();
    longint      k;
    logic [31:0] expected;
    logic [63:0] mask;
    bit          ready_next;
    int          slice_of;
    int          low;
    int          high;
    pcyc = pcyc + 1;

    // the start edge from the first vector of any slice; every slice must show it at the same edge
    if (find_start && s_edge == NOT_STARTED) begin
      for (int s = 0; s < SLICES; s++) begin
        if (phy_word[s] !== IDLE_WORD) begin
          s_edge = pcyc - 6;
        end
      end
      if (s_edge != NOT_STARTED) begin
        for (int s = 0; s < SLICES; s++) begin
          if (phy_word[s] === IDLE_WORD) begin
            fail_check($sformatf("lockstep: slice %0d has no vector in the cycle of the first vector", s));
          end
        end
      end
    end

    // PHY outputs
    k = pcyc - s_edge - 1;
    for (int s = 0; s < SLICES; s++) begin
      if (stream_check && s_edge != NOT_STARTED) begin
        expected = (k < 0 || k >= n_lines) ? IDLE_WORD : phy_exp[k];
        if (k >= 0 && k < PHY_MAX) begin
          dut_trace[s][k] = phy_word[s];
        end
        if (phy_word[s] !== expected) begin
          phy_mismatches = phy_mismatches + 1;
          fail_check($sformatf("slice %0d PHY line %0d: got %s, expected %s", s, k, phy_text(phy_word[s]),
                               phy_text(expected)));
        end
      end else if (!armed && !shifting && phy_word[s] !== IDLE_WORD) begin
        fail_check($sformatf("slice %0d PHY outputs not idle before a start: %s", s, phy_text(phy_word[s])));
      end
      dq_history[s][pcyc % 64] = dq_out[s];
    end
    if (stream_check && s_edge != NOT_STARTED && k >= 0 && k < PHY_MAX) begin
      trace_len = int'(k) + 1;
    end
    if (lockstep_check) begin
      for (int s = 0; s < SLICES; s++) begin
        if (lockstep_mask[s] ? (phy_word[s] !== phy_word[lockstep_first]) : (phy_word[s] !== IDLE_WORD)) begin
          fail_check($sformatf("SLICE_EN 0x%02h: slice %0d shows %s while slice %0d shows %s", lockstep_mask, s,
                               phy_text(phy_word[s]), lockstep_first, phy_text(phy_word[lockstep_first])));
        end
      end
    end

    // fail link: a record offered and not taken stays
    if (link_stalled && rst_n && (apg_pll_probe::lock === 1'b1 || test_mode) && !shifting &&
        !(fail_valid === 1'b1 && fail_data === link_held)) begin
      fail_check("fail link: fail_valid fell or fail_data changed before the record was taken");
    end
    ready_next = ready_by_mode(link_ready_mode, pcyc + 1 - ((s_edge == NOT_STARTED) ? 0 : s_edge));
    if (fail_valid === 1'b1 && ready_next && !shifting) begin
      slice_of = int'(fail_data[R_SLICE +: 3]);
      if (!collect) begin
        fail_check($sformatf("fail record outside a run: %032h", fail_data));
      end
      records[slice_of].push_back(fail_data);
      link_records = link_records + 1;

      // share of the link while every slice still has records to send
      low = 1 << 30;
      high = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (records[s].size() < low) low = records[s].size();
        if (records[s].size() > high) high = records[s].size();
      end
      if (collect && low < n_records && high - low > spread_max) begin
        spread_max = high - low;
      end
    end
    link_stalled = (fail_valid === 1'b1) && !ready_next;
    link_held = fail_data;
    fail_ready <= ready_next;

    // read data for the next edge
    for (int s = 0; s < SLICES; s++) begin
      mask = '0;
      if (s_edge != NOT_STARTED && inject.exists(int'(pcyc + 1 - s_edge))) begin
        mask = inject[int'(pcyc + 1 - s_edge)];
      end
      dq_in[s] <= {4{dq_history[s][(pcyc + 1 - cmp_delay_case + 64) % 64]}} ^ mask ^ dq_force_fail;
    end
  endtask

  // Until the first vector every PHY pin shows the idle vector and fail_valid is 0, from the first instant of
  // reset, whether or not pclk runs; in a four-state simulator X fails this too.
  always @(phy_word[0] or phy_word[1] or phy_word[2] or phy_word[3] or phy_word[4] or phy_word[5] or phy_word[6] or
           phy_word[7] or fail_valid or pins_idle_expected) begin
    #0.001;
    if (pins_idle_expected) begin
      for (int s = 0; s < SLICES; s++) begin
        if (phy_word[s] !== IDLE_WORD) begin
          fail_check($sformatf("slice %0d PHY pins not idle: %s", s, phy_text(phy_word[s])));
        end
      end
      if (fail_valid !== 1'b0) begin
        fail_check($sformatf("fail_valid is %b, not 0, before the first vector", fail_valid));
      end
    end
  end

  // the same on every aclk edge, so that a pin stuck at X from time 0 is seen
  always @(posedge aclk) begin
    if (pins_idle_expected) begin
      for (int s = 0; s < SLICES; s++) begin
        if (phy_word[s] !== IDLE_WORD) begin
          fail_check($sformatf("slice %0d PHY pins not idle at an aclk edge: %s", s, phy_text(phy_word[s])));
        end
      end
      if (fail_valid !== 1'b0) begin
        fail_check("fail_valid not 0 at an aclk edge before the first vector");
      end
    end
  end

  task automatic pclk_cycles(int n);
    repeat (n) @(negedge pclk_out);
  endtask

  // forwarded clocks: rising edges at every phy_*_clk port, at pclk_out and at tclk
  int phy_clk_edges [SLICES];
  int pclk_out_edges = 0;
  int tclk_edges = 0;

  initial begin
    foreach (phy_clk_edges[s]) phy_clk_edges[s] = 0;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_phy_clk
    always @(posedge phy_clk[s]) phy_clk_edges[s] = phy_clk_edges[s] + 1;
  end

  always @(posedge pclk_out) pclk_out_edges = pclk_out_edges + 1;
  always @(posedge tclk) tclk_edges = tclk_edges + 1;

  // Over a window, every phy_*_clk port gives as many rising edges as pclk_out (within one, for the window's
  // ends), and in test mode as many as tclk; with pclk stopped, none.
  task automatic check_phy_clocks(string what, bit running, real window_ns);
    int start [SLICES];
    int out_start;
    int tclk_start;
    int reference;
    int count;
    foreach (start[s]) start[s] = phy_clk_edges[s];
    out_start = pclk_out_edges;
    tclk_start = tclk_edges;
    #(window_ns);
    reference = test_mode ? tclk_edges - tclk_start : pclk_out_edges - out_start;
    if (running && reference < 8) begin
      fail_check($sformatf("%s: only %0d rising edges of the reference clock in %0.1f ns", what, reference, window_ns));
    end
    if (!running) begin
      reference = 0;
      if (pclk_out_edges != out_start) fail_check($sformatf("%s: pclk_out still runs", what));
    end
    for (int s = 0; s < SLICES; s++) begin
      count = phy_clk_edges[s] - start[s];
      if (running ? (count < reference - 1 || count > reference + 1) : (count != 0)) begin
        fail_check($sformatf("%s: slice %0d's PHY clock gave %0d rising edges, the reference %0d", what, s, count,
                             reference));
      end
    end
    $display("%s: %0d rising edges at every phy_*_clk port in %0.1f ns", what, reference, window_ns);
  endtask

  // In test mode the clamp holds every slice's PHY pins at the idle vector, whatever the registers behind it
  // hold, at every change and at every tclk edge.
  bit phy_clamp_expected = 1'b0;
  longint phy_clamp_checks = 0;

  always @(phy_word[0] or phy_word[1] or phy_word[2] or phy_word[3] or phy_word[4] or phy_word[5] or phy_word[6] or
           phy_word[7] or posedge tclk) begin
    #0.001;
    if (phy_clamp_expected) begin
      for (int s = 0; s < SLICES; s++) begin
        phy_clamp_checks = phy_clamp_checks + 1;
        if (phy_word[s] !== IDLE_WORD) begin
          fail_check($sformatf("test mode: slice %0d PHY pins not held idle: %s", s, phy_text(phy_word[s])));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  // rst_n falls just after time 0 and rises between aclk edges, as an asynchronous input does
  task automatic power_on();
    #0.1;
    rst_n = 1'b0;
    pins_idle_expected = 1'b1;
    reset_applied = 1'b1;
    aclk_cycles(20);
    #(aclk_ns * 0.37);
    rst_n = 1'b1;
    aclk_cycles(4);
  endtask

  // pclk_out runs at refclk x CFG[7:0] / CFG[11:8] (a divider of 0 counts as 1), measured over 64 periods
  task automatic check_pclk_period(logic [15:0] cfg);
    realtime first;
    real expected;
    real measured;
    expected = refclk_ns * real'((cfg[11:8] == 4'd0) ? 1 : cfg[11:8]) / real'(cfg[7:0]);
    fork
      begin
        @(posedge pclk_out);
        first = $realtime;
        repeat (64) @(posedge pclk_out);
        measured = ($realtime - first) / 64.0;
        $display("PLL_CFG 0x%04h: pclk_out period %0.4f ns", cfg, measured);
        if (measured < expected * 0.995 || measured > expected * 1.005) begin
          fail_check($sformatf("PLL_CFG 0x%04h: pclk_out period %0.4f ns, expected %0.4f ns", cfg, measured,
                               expected));
        end
      end
      begin
        #(expected * 200.0 + 100.0);
        fail_check($sformatf("PLL_CFG 0x%04h: pclk_out does not run", cfg));
      end
    join_any
    disable fork;
  endtask

  task automatic pll_start(logic [15:0] cfg = PLL_NOMINAL);
    logic [31:0] status;
    longint limit;
    axi_write(reg_addr(15, GREG_PLL_CFG), 32'(cfg));
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h1);
    limit = acyc + 3000;
    status = '0;
    while (status[2:0] !== 3'b111) begin
      axi_read(reg_addr(15, GREG_PLL_STATUS), status);
      if (acyc > limit) begin
        fail_check($sformatf("PLL_STATUS stays 0x%08h after the enable", status));
        finish_bench();
      end
    end
    check_pclk_period(cfg);
    check_phy_clocks($sformatf("PLL_CFG 0x%04h", cfg), 1'b1, aclk_ns * 10.0);
    check_pll_pins(cfg);
  endtask

  task automatic check_ids();
    int ids [SLICES];
    logic [1:0] resp;
    logic [31:0] data;
    axi_expect(reg_addr(15, GREG_ID), SPINE_ID_CODE + 32'(SLICES), "spine ID");
    for (int s = 0; s < SLICES; s++) begin
      ids[s] = axi_push_read(reg_addr(s, REG_ID));
    end
    for (int s = 0; s < SLICES; s++) begin
      axi_wait(ids[s], resp, data);
      if (resp !== OKAY || data !== SLICE_ID_CODE + 32'(s)) begin
        fail_check($sformatf("slice %0d ID: resp %b data 0x%08h", s, resp, data));
      end
    end
  endtask

  // Every microcode word that the program can reach from START_PC, and every vector word it names or holds.
  // Memories are not cleared by reset (a gate-level run starts them random), so zero words it reaches are written.
  bit mc_used [512];
  bit vm_used [256];

  task automatic find_used_words();
    int todo [$];
    int pc;
    logic [127:0] inst;
    bit always_taken;
    foreach (mc_used[i]) mc_used[i] = 1'b0;
    foreach (vm_used[i]) vm_used[i] = (vm_image[i] != '0);
    pc = 0;
    for (int i = 0; i < 128; i++) begin
      if (!cfg_list[i][63]) begin
        break;
      end
      if (cfg_list[i][47:32] == REG_START_PC) begin
        pc = int'(cfg_list[i][8:0]);
      end
    end
    todo.push_back(pc);
    while (todo.size() != 0) begin
      pc = todo.pop_front();
      if (mc_used[pc]) begin
        continue;
      end
      mc_used[pc] = 1'b1;
      inst = mc_image[pc];
      if (inst[I_VSEL]) begin
        vm_used[inst[I_VADDR +: 8]] = 1'b1;
      end
      always_taken = inst[I_COND +: 3] == COND_ALWAYS && !inst[I_COND_INV];
      if (inst[I_FLOW +: 4] == FLOW_JUMP || inst[I_FLOW +: 4] == FLOW_CALL) begin
        todo.push_back(int'(inst[I_TARGET +: 9]));
      end
      if (inst[I_FLOW +: 4] == FLOW_HALT || (always_taken && (inst[I_FLOW +: 4] == FLOW_JUMP ||
                                                             inst[I_FLOW +: 4] == FLOW_RETURN))) begin
        continue;
      end
      todo.push_back((pc + 1) % 512);
    end
  endtask

  task automatic broadcast_case();
    int first;
    int words;
    find_used_words();
    first = axi_next_id;
    words = 0;
    for (int w = 0; w < 512; w++) begin
      if (mc_used[w]) begin
        words = words + 1;
        for (int l = 0; l < 4; l++) begin
          void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * w + l)), mc_image[w][32 * l +: 32]));
        end
      end else if (mc_image[w] != '0) begin
        fail_check($sformatf("microcode word %0d is not reachable from START_PC", w));
      end
    end
    for (int v = 0; v < 256; v++) begin
      if (vm_used[v]) begin
        for (int l = 0; l < 2; l++) begin
          void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_VECTOR + 16'(2 * v + l)), vm_image[v][32 * l +: 32]));
        end
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (!cfg_list[i][63]) begin
        break;
      end
      void'(axi_push_write(reg_addr(TARGET_BROADCAST, cfg_list[i][47:32]), cfg_list[i][31:0]));
    end
    axi_all_ok(first, "broadcast download");
    $display("broadcast download: %0d microcode words", words);

    // every slice holds the first used word
    for (int w = 0; w < 512; w++) begin
      if (mc_image[w] != '0) begin
        for (int s = 0; s < SLICES; s++) begin
          axi_expect(reg_addr(s, MEM_MICROCODE + 16'(4 * w + (s % 4))), mc_image[w][32 * (s % 4) +: 32],
                     $sformatf("slice %0d microcode word %0d after the broadcast", s, w));
        end
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // A case on all eight slices in lockstep
  // ------------------------------------------------------------------

  logic [31:0] result_regs [SLICES][12];
  logic [31:0] cmp_before [SLICES];

  localparam logic [15:0] RESULT_ADDR [12] = '{REG_FAIL_COUNT0, REG_FAIL_COUNT0 + 16'd1, REG_FAIL_COUNT0 + 16'd2,
                                               REG_FAIL_COUNT0 + 16'd3, REG_CMP_CYCLES, REG_ISSUE_COUNT,
                                               REG_RUN_CYCLES, REG_DROP_COUNT, REG_STATUS, REG_DUT_FAILED,
                                               REG_DUT_EN, REG_FLAGS};

  function automatic string result_name(int i);
    case (i)
      0, 1, 2, 3: return $sformatf("FAIL_COUNT%0d", i);
      4: return "CMP_CYCLES";
      5: return "ISSUE_COUNT";
      6: return "RUN_CYCLES";
      7: return "DROP_COUNT";
      8: return "STATUS";
      9: return "DUT_FAILED";
      10: return "DUT_EN";
      default: return "FLAGS";
    endcase
  endfunction

  task automatic run_top_case(string name, int ready_mode);
    int ids [SLICES];
    logic [1:0] resp;
    longint limit;
    int quiet;

    load_case(name);
    broadcast_case();
    for (int s = 0; s < SLICES; s++) begin
      ids[s] = axi_push_read(reg_addr(s, REG_CMP_CYCLES));
    end
    for (int s = 0; s < SLICES; s++) begin
      axi_wait(ids[s], resp, cmp_before[s]);
    end

    // start every slice from one register write
    foreach (records[s]) records[s].delete();
    link_records = 0;
    spread_max = 0;
    link_ready_mode = ready_mode;
    collect = 1'b1;
    s_edge = NOT_STARTED;
    trace_len = 0;
    stream_check = 1'b1;
    armed = 1'b1;
    find_start = 1'b1;
    pins_idle_expected = 1'b0;
    axi_write(reg_addr(15, GREG_START), 32'h1);
    limit = pcyc + 2000;
    while (s_edge == NOT_STARTED) begin
      pclk_cycles(1);
      if (pcyc > limit) begin
        fail_check("no slice shows a vector after START");
        finish_bench();
      end
    end
    $display("case %s: first vectors at pclk cycle %0d", name, s_edge + 6);

    // end of program and fail drain
    while (pcyc < s_edge + end_cycles || pcyc < s_edge + n_lines + 1) begin
      pclk_cycles(1);
    end
    quiet = 0;
    limit = pcyc + 20000;
    while (quiet < 32) begin
      pclk_cycles(1);
      quiet = (fail_valid === 1'b1) ? 0 : quiet + 1;
      if (pcyc > limit) begin
        fail_check("the fail link never drains");
        break;
      end
    end
    stream_check = 1'b0;
    armed = 1'b0;
    find_start = 1'b0;

    // results of every slice
    begin
      int rids [SLICES][12];
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 12; i++) begin
          rids[s][i] = axi_push_read(reg_addr(s, RESULT_ADDR[i]));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 12; i++) begin
          axi_wait(rids[s][i], resp, result_regs[s][i]);
          if (resp !== OKAY) begin
            fail_check($sformatf("slice %0d: read of %s refused", s, result_name(i)));
          end else if (result_regs[s][i] !== exp_val[4 + i]) begin
            fail_check($sformatf("case %s slice %0d: %s = 0x%08h, expected 0x%08h", name, s, result_name(i),
                                 result_regs[s][i], exp_val[4 + i]));
          end
        end
      end
    end
    compare_records(name);
    collect = 1'b0;
    check_readback(name);
    begin
      logic [31:0] data;
      axi_read(reg_addr(15, GREG_SLICE_STATUS), data);
      if (data[15:0] !== {{8{exp_val[12][ST_STICKY]}}, 8'h00}) begin
        fail_check($sformatf("case %s: SLICE_STATUS 0x%08h after the run, sticky flag %b", name, data,
                             exp_val[12][ST_STICKY]));
      end
    end
  endtask

  // bits that a register keeps; 0 for registers the run itself changes (flags, enables, counts)
  function automatic logic [31:0] kept_bits(logic [15:0] address);
    if (address >= REG_SCRAMBLE0 && address < REG_SCRAMBLE0 + 16'd44) return 32'h0001_3F3F;
    case (address)
      REG_START_PC: return 32'h0000_01FF;
      REG_CMP_DELAY: return 32'h0000_001F;
      REG_CMP_MASK, REG_INV_MASK_COL, REG_INV_MASK_ROW, REG_ROW_BASE, REG_ROW_STEP, REG_COL_BASE,
      REG_COL_STEP: return 32'h0000_FFFF;
      REG_LFSR_TAPS, REG_LFSR_SEED: return 32'hFFFF_FFFF;
      REG_DG_BACKGROUND: return 32'h0000_00FF;
      REG_INV_MASK_BLK, REG_BLK_BASE, REG_BLK_STEP: return 32'h0000_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  // After a case every slice still holds the case's configuration and stored vectors, read over the bus.
  task automatic check_readback(string name);
    logic [31:0] expected [logic [15:0]];
    logic [15:0] address;
    int ids [$];
    logic [15:0] id_addr [$];
    int id_slice [$];
    logic [1:0] resp;
    logic [31:0] data;
    for (int i = 0; i < 128; i++) begin
      if (!cfg_list[i][63]) begin
        break;
      end
      address = cfg_list[i][47:32];
      if (kept_bits(address) != 0) begin
        expected[address] = cfg_list[i][31:0] & kept_bits(address);
      end
    end
    for (int v = 0; v < 256; v++) begin
      if (vm_image[v] != '0) begin
        expected[MEM_VECTOR + 16'(2 * v)] = vm_image[v][31:0];
        expected[MEM_VECTOR + 16'(2 * v + 1)] = vm_image[v][63:32];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      foreach (expected[a]) begin
        ids.push_back(axi_push_read(reg_addr(s, a)));
        id_addr.push_back(a);
        id_slice.push_back(s);
      end
    end
    foreach (ids[i]) begin
      axi_wait(ids[i], resp, data);
      if (resp !== OKAY || data !== expected[id_addr[i]]) begin
        fail_check($sformatf("case %s slice %0d: read back 0x%04h: resp %b data 0x%08h, expected 0x%08h", name,
                             id_slice[i], id_addr[i], resp, data, expected[id_addr[i]]));
      end
    end
    $display("case %s: %0d registers and vector lanes read back from each slice", name, expected.size());
  endtask

  task automatic compare_records(string name);
    int remaining [logic [127:0]];
    logic [127:0] expected;
    int per_line;
    int lines;
    per_line = (n_records > 256) ? n_records / 256 : 1;
    lines = (n_records > 256) ? 256 : n_records;
    for (int s = 0; s < SLICES; s++) begin
      remaining.delete();
      for (int i = 0; i < lines; i++) begin
        expected = rec_exp[i];
        expected[R_SLICE +: 3] = 3'(s);
        remaining[expected] = remaining.exists(expected) ? remaining[expected] + per_line : per_line;
      end
      if (records[s].size() != n_records) begin
        fail_check($sformatf("case %s slice %0d: %0d records through the merge, expected %0d", name, s,
                             records[s].size(), n_records));
      end
      foreach (records[s][i]) begin
        if (remaining.exists(records[s][i]) && remaining[records[s][i]] > 0) begin
          remaining[records[s][i]] = remaining[records[s][i]] - 1;
        end else begin
          fail_check($sformatf("case %s slice %0d: unexpected record %032h", name, s, records[s][i]));
        end
      end
    end
    $display("case %s: %0d records through the merge, largest share difference %0d, %0d PHY mismatches", name,
             link_records, spread_max, phy_mismatches);
    // with the link one cycle in four, every slice is backlogged and the round robin keeps the shares even
    if (link_ready_mode == 2 && spread_max > 1) begin
      fail_check($sformatf("case %s: share of the link differs by %0d records between slices", name, spread_max));
    end
  endtask

  // ------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------

  task automatic figure_checked_bits();
    real sum;
    sum = 0.0;
    for (int s = 0; s < SLICES; s++) begin
      if (result_regs[s][6] == 0) begin
        fail_check($sformatf("slice %0d RUN_CYCLES is 0", s));
        return;
      end
      sum = sum + 64.0 * real'(result_regs[s][4] - cmp_before[s]) / real'(result_regs[s][6]);
    end
    $display("FIGURE checked_bits_per_cycle %0d", longint'($floor(sum + 1.0e-9)));
  endtask

  task automatic figure_seq_bubbles();
    longint worst;
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (longint'(result_regs[s][6]) - longint'(result_regs[s][5]) > worst) begin
        worst = longint'(result_regs[s][6]) - longint'(result_regs[s][5]);
      end
    end
    $display("FIGURE seq_bubbles %0d", worst);
  endtask

  // as at the slice: from the edge that samples the injected error to the edge that loads the branch target,
  // found from the target's vector at the PHY outputs five edges after the load; both edges counted
  task automatic figure_fail_to_branch();
    int u_edge;
    int target_line;
    int found;
    int worst;
    logic [15:0] target_dq;
    u_edge = int'(exp_val[17]);
    target_line = int'(exp_val[18]);
    if (u_edge == 0 || target_line == 0 || u_edge != int'(err_list[0][79:64])) begin
      fail_check("fail_to_branch_cycles: the case gives no error edge and target line");
      return;
    end
    target_dq = phy_exp[target_line][27:12];
    for (int k = u_edge; k < target_line; k++) begin
      if (phy_exp[k][27:12] == target_dq) begin
        fail_check("fail_to_branch_cycles: the target's DQ word is not distinct in the stream");
        return;
      end
    end
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      found = -1;
      for (int k = u_edge; k < trace_len; k++) begin
        if (dut_trace[s][k] === phy_exp[target_line]) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail_check($sformatf("fail_to_branch_cycles: slice %0d never shows the target's vector", s));
        return;
      end
      if ((found + 1 - 5) - u_edge + 1 > worst) begin
        worst = (found + 1 - 5) - u_edge + 1;
      end
    end
    $display("FIGURE fail_to_branch_cycles %0d", worst);
  endtask

  // ------------------------------------------------------------------
  // bus: read order across the return chain, broadcast response, refusals, SLICE_EN, START and STOP
  // ------------------------------------------------------------------

  task automatic run_bus();
    int ids [$];
    int expect_slice [$];
    logic [1:0] resp;
    logic [31:0] data;
    int order [16];
    int first;

    // a distinct CMP_MASK in every slice
    first = axi_next_id;
    for (int s = 0; s < SLICES; s++) begin
      void'(axi_push_write(reg_addr(s, REG_CMP_MASK), 32'(16'h1010 * (s + 1))));
    end
    axi_all_ok(first, "per-slice writes");

    // reads to the farthest and nearest slices back to back, several in flight, some with rready low
    order = '{7, 0, 6, 1, 7, 7, 0, 0, 5, 2, 4, 3, 7, 0, 1, 6};
    for (int pass = 0; pass < 2; pass++) begin
      rready_mode = (pass == 0) ? 0 : 3;
      ids.delete();
      expect_slice.delete();
      for (int i = 0; i < 16; i++) begin
        ids.push_back(axi_push_read(reg_addr(order[i], (i % 2) ? REG_ID : REG_CMP_MASK)));
        expect_slice.push_back(order[i]);
      end
      foreach (ids[i]) begin
        axi_wait(ids[i], resp, data);
        if (resp !== OKAY || data !== ((i % 2) ? SLICE_ID_CODE + 32'(expect_slice[i])
                                                : 32'(16'h1010 * (expect_slice[i] + 1)))) begin
          fail_check($sformatf("read %0d to slice %0d: resp %b data 0x%08h", i, expect_slice[i], resp, data));
        end
      end
    end
    rready_mode = 0;

    // a broadcast write answers once; writes and reads alternate between far and near
    axi_write(reg_addr(TARGET_BROADCAST, REG_DG_BACKGROUND), 32'h0000_00A7);
    aclk_cycles(50);
    for (int s = 0; s < SLICES; s++) begin
      axi_expect(reg_addr(s, REG_DG_BACKGROUND), 32'h0000_00A7, $sformatf("slice %0d DG_BACKGROUND", s));
    end
    ids.delete();
    for (int i = 0; i < 8; i++) begin
      ids.push_back(axi_push_write(reg_addr((i % 2) ? 0 : 7, REG_ROW_BASE), 32'(i)));
      ids.push_back(axi_push_read(reg_addr((i % 2) ? 7 : 0, REG_ROW_BASE)));
    end
    foreach (ids[i]) begin
      axi_wait(ids[i], resp, data);
      if (resp !== OKAY) begin
        fail_check($sformatf("mixed access %0d refused", i));
      end
    end
    axi_expect(reg_addr(7, REG_ROW_BASE), 32'd6, "slice 7 ROW_BASE after mixed writes");
    axi_expect(reg_addr(0, REG_ROW_BASE), 32'd7, "slice 0 ROW_BASE after mixed writes");

    // byte address bits 1:0 are ignored
    axi_expect(reg_addr(3, REG_ID) | 22'h3, SLICE_ID_CODE + 32'd3, "slice 3 ID at byte offset 3");
    axi_write(reg_addr(5, REG_CMP_MASK) | 22'h2, 32'h0000_0550);
    axi_expect(reg_addr(5, REG_CMP_MASK) | 22'h1, 32'h0000_0550, "slice 5 CMP_MASK at byte offsets 2 and 1");

    // a read and a write waiting together: the write goes first
    ids.delete();
    ids.push_back(axi_push_read(reg_addr(5, REG_CMP_MASK)));
    ids.push_back(axi_push_write(reg_addr(5, REG_CMP_MASK), 32'h0000_A5A5));
    axi_wait(ids[0], resp, data);
    if (resp !== OKAY || data !== 32'h0000_A5A5) begin
      fail_check($sformatf("read waiting with a write to the same register: resp %b data 0x%08h", resp, data));
    end
    axi_wait(ids[1], resp, data);

    // a write with its address after its data
    axi_wait(axi_push_write(reg_addr(3, REG_COL_BASE), 32'h0000_3C3C, 4'hF, 3), resp, data);
    if (resp !== OKAY) fail_check("write with a late address refused");
    axi_expect(reg_addr(3, REG_COL_BASE), 32'h0000_3C3C, "slice 3 COL_BASE");

    // refusals: targets 9 to 14, partial strobes, a broadcast read, a broadcast write one slice refuses
    for (int t = 9; t <= 14; t++) begin
      axi_write(reg_addr(t, REG_CMP_MASK), 32'h0000_FFFF, SLVERR);
      axi_read(reg_addr(t, REG_CMP_MASK), data, SLVERR);
    end
    axi_write(reg_addr(2, REG_CMP_MASK), 32'h0000_FFFF, SLVERR, 4'h3);
    axi_write(reg_addr(2, REG_CMP_MASK), 32'h0000_FFFF, SLVERR, 4'h0);
    axi_expect(reg_addr(2, REG_CMP_MASK), 32'h0000_3030, "slice 2 CMP_MASK after refused writes");
    axi_read(reg_addr(TARGET_BROADCAST, REG_ID), data, SLVERR);
    axi_write(reg_addr(TARGET_BROADCAST, REG_CMP_DELAY), 32'd1, SLVERR);
    axi_write(reg_addr(TARGET_BROADCAST, 16'h0017), 32'd1, SLVERR);
    axi_write(reg_addr(15, GREG_ID), 32'h0, SLVERR);
    axi_write(reg_addr(15, 16'h0008), 32'h0, SLVERR);
    axi_read(reg_addr(15, 16'h0008), data, SLVERR);
    axi_expect(reg_addr(15, GREG_SLICE_EN), 32'h0000_00FF, "SLICE_EN after reset");

    // every slice refuses its unmapped addresses, writes to read-only registers and a read of STATUS_CLR
    begin
      localparam logic [15:0] HOLES [8] = '{16'h000F, 16'h0016, 16'h0017, 16'h0020, 16'h003F, 16'h006C, 16'h007F,
                                            16'h0800};
      localparam logic [15:0] READ_ONLY [6] = '{REG_ID, REG_STATUS, REG_DUT_FAILED, REG_ISSUE_COUNT,
                                                REG_RUN_CYCLES, REG_STATUS_CLR};
      int kind [$];
      ids.delete();
      for (int s = 0; s < SLICES; s++) begin
        foreach (HOLES[i]) begin
          ids.push_back(axi_push_read(reg_addr(s, HOLES[i])));
          kind.push_back(i);
          ids.push_back(axi_push_write(reg_addr(s, HOLES[i]), 32'h0000_0001));
          kind.push_back(i);
        end
        for (int i = 0; i < 5; i++) begin
          ids.push_back(axi_push_write(reg_addr(s, READ_ONLY[i]), 32'h0000_0003));
          kind.push_back(100 + i);
        end
        ids.push_back(axi_push_read(reg_addr(s, REG_STATUS_CLR)));
        kind.push_back(105);
      end
      foreach (ids[i]) begin
        axi_wait(ids[i], resp, data);
        if (resp !== SLVERR) begin
          fail_check($sformatf("slice %0d: access %0d to 0x%04h answered %b, expected SLVERR", i / 23, i % 23,
                               (kind[i] < 100) ? HOLES[kind[i]] : READ_ONLY[kind[i] - 100], resp));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        axi_expect(reg_addr(s, REG_STATUS), 32'h0, $sformatf("slice %0d STATUS after refused writes", s));
        axi_expect(reg_addr(s, REG_ID), SLICE_ID_CODE + 32'(s), $sformatf("slice %0d ID after refused writes", s));
      end
    end

    // START and STOP reach only the enabled slices, all in one cycle
    run_enable_mask(8'hA5);
    run_enable_mask(8'h5A);
    run_bus_order();
  endtask

  // A hand-written program: a loop of 300 vectors; SLICE_EN selects the slices that run it. In every pclk
  // cycle the enabled slices show one vector and the others the idle vector, so START and STOP reach them
  // in one cycle.
  logic [7:0] lockstep_mask = '0;
  logic [7:0] stopped_slices = '0;
  int         lockstep_first = 0;
  bit         lockstep_check = 1'b0;

  task automatic run_enable_mask(logic [7:0] enable);
    logic [127:0] w0;
    logic [127:0] w1;
    logic [127:0] w2;
    logic [31:0] data;
    longint limit;
    int first;
    w0 = '0;
    w0[I_LOOP_LOAD] = 1'b1;
    w0[I_COUNT +: 24] = 24'd299;
    w0[I_AVEC + V_CE_N +: 2] = 2'b00;
    w0[I_AVEC + V_WE_N +: 2] = 2'b11;
    w0[I_AVEC + V_RE_N +: 2] = 2'b11;
    w0[I_IMM +: 16] = 16'h7E01;
    w1 = w0;
    w1[I_LOOP_LOAD] = 1'b0;
    w1[I_COUNT +: 24] = '0;
    w1[I_FLOW +: 4] = FLOW_LOOP;
    w1[I_IMM +: 16] = 16'h7E02;
    w2 = w1;
    w2[I_FLOW +: 4] = FLOW_HALT;
    w2[I_IMM +: 16] = 16'h7E03;
    first = axi_next_id;
    for (int l = 0; l < 4; l++) begin
      void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * 400 + l)), w0[32 * l +: 32]));
    end
    for (int l = 0; l < 4; l++) begin
      void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * 401 + l)), w1[32 * l +: 32]));
    end
    for (int l = 0; l < 4; l++) begin
      void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * 402 + l)), w2[32 * l +: 32]));
    end
    for (int l = 0; l < 4; l++) begin
      void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * 450 + l)), 32'h0BAD_0000 + 32'(l)));
    end
    void'(axi_push_write(reg_addr(TARGET_BROADCAST, REG_START_PC), 32'd400));
    void'(axi_push_write(reg_addr(15, GREG_SLICE_EN), 32'(enable)));
    axi_all_ok(first, "SLICE_EN program download");
    axi_expect(reg_addr(15, GREG_SLICE_EN), 32'(enable), "SLICE_EN");

    pins_idle_expected = 1'b0;
    armed = 1'b1;
    lockstep_mask = enable;
    lockstep_first = 0;
    while (!enable[lockstep_first]) lockstep_first = lockstep_first + 1;
    lockstep_check = 1'b1;
    axi_write(reg_addr(15, GREG_START), 32'h1);
    limit = pcyc + 2000;
    while (1) begin
      pclk_cycles(1);
      if (phy_word[lockstep_first] !== IDLE_WORD || pcyc > limit) begin
        break;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if ((phy_word[s] !== IDLE_WORD) != enable[s]) begin
        fail_check($sformatf("SLICE_EN 0x%02h: slice %0d %s in the cycle of the first vector", enable, s,
                             enable[s] ? "shows no vector" : "runs"));
      end
    end
    axi_read(reg_addr(15, GREG_SLICE_STATUS), data);
    if (data[7:0] !== enable) begin
      fail_check($sformatf("SLICE_STATUS busy bits 0x%02h while running, expected 0x%02h", data[7:0], enable));
    end

    // a broadcast microcode write while some slices run: one SLVERR, and the idle slices take the word
    for (int l = 0; l < 4; l++) begin
      axi_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * 450 + l)), 32'hC0DE_0000 + 32'(l), SLVERR);
    end
    axi_write(reg_addr(15, GREG_STOP), 32'h1);
    limit = pcyc + 200;
    while (phy_word[lockstep_first] !== IDLE_WORD && pcyc < limit) begin
      pclk_cycles(1);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (phy_word[s] !== IDLE_WORD) begin
        fail_check($sformatf("slice %0d still sends vectors after STOP", s));
      end
    end
    aclk_cycles(120);
    axi_read(reg_addr(15, GREG_SLICE_STATUS), data);
    if (data[7:0] !== 8'h00) begin
      fail_check($sformatf("SLICE_STATUS busy bits 0x%02h after STOP", data[7:0]));
    end
    lockstep_check = 1'b0;
    stopped_slices = stopped_slices | enable;
    begin
      logic [31:0] issued [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        axi_read(reg_addr(s, REG_ISSUE_COUNT), issued[s]);
      end
      for (int s = 0; s < SLICES; s++) begin
        if (enable[s] && (issued[s] !== issued[lockstep_first] || issued[s] == 32'd0)) begin
          fail_check($sformatf("SLICE_EN 0x%02h: slice %0d ISSUE_COUNT %0d after STOP, slice %0d %0d", enable, s,
                               issued[s], lockstep_first, issued[lockstep_first]));
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      axi_expect(reg_addr(s, REG_STATUS), stopped_slices[s] ? 32'h4 : 32'h0,
                 $sformatf("slice %0d STATUS after STOP", s));
      for (int l = 0; l < 4; l++) begin
        axi_expect(reg_addr(s, MEM_MICROCODE + 16'(4 * 450 + l)), enable[s] ? 32'h0BAD_0000 + 32'(l) :
                   32'hC0DE_0000 + 32'(l), $sformatf("slice %0d word 450 after a broadcast while running", s));
      end
    end
    armed = 1'b0;
    axi_write(reg_addr(15, GREG_SLICE_EN), 32'hFF);
  endtask

  // ------------------------------------------------------------------
  // requests that meet on one register or on the sequencer: a broadcast and a per-slice write to one register,
  // START while busy, STOP while idle
  // ------------------------------------------------------------------

  int head_vectors [3];
  bit count_head_vectors = 1'b0;

  always @(negedge pclk_out) begin
    if (count_head_vectors) begin
      for (int i = 0; i < 3; i++) begin
        if (phy_word[0][27:12] === 16'h7E01 + 16'(i)) head_vectors[i] = head_vectors[i] + 1;
      end
    end
  end

  task automatic run_bus_order();
    logic [31:0] data;
    longint limit;
    int first;

    // both orders, queued back to back: the one taken later is what the register holds
    first = axi_next_id;
    void'(axi_push_write(reg_addr(2, REG_ROW_STEP), 32'h0000_1111));
    void'(axi_push_write(reg_addr(TARGET_BROADCAST, REG_ROW_STEP), 32'h0000_2222));
    void'(axi_push_write(reg_addr(TARGET_BROADCAST, REG_COL_STEP), 32'h0000_3333));
    void'(axi_push_write(reg_addr(5, REG_COL_STEP), 32'h0000_4444));
    axi_all_ok(first, "broadcast and per-slice writes");
    for (int s = 0; s < SLICES; s++) begin
      axi_expect(reg_addr(s, REG_ROW_STEP), 32'h0000_2222, $sformatf("slice %0d ROW_STEP, broadcast last", s));
      axi_expect(reg_addr(s, REG_COL_STEP), (s == 5) ? 32'h0000_4444 : 32'h0000_3333,
                 $sformatf("slice %0d COL_STEP, slice 5 last", s));
    end

    // START while busy is ignored: the 302-vector program at word 400 runs once, from its first word
    foreach (head_vectors[i]) head_vectors[i] = 0;
    pins_idle_expected = 1'b0;
    armed = 1'b1;
    lockstep_mask = 8'hFF;
    lockstep_first = 0;
    lockstep_check = 1'b1;
    count_head_vectors = 1'b1;
    axi_write(reg_addr(15, GREG_START), 32'h1);
    limit = pcyc + 400;
    while (head_vectors[0] == 0 && pcyc < limit) begin
      pclk_cycles(1);
    end
    axi_write(reg_addr(15, GREG_START), 32'h1);
    axi_write(reg_addr(15, GREG_START), 32'h1);
    limit = pcyc + 600;
    while (head_vectors[2] == 0 && pcyc < limit) begin
      pclk_cycles(1);
    end
    pclk_cycles(60);
    count_head_vectors = 1'b0;
    if (head_vectors[0] != 1 || head_vectors[1] != 300 || head_vectors[2] != 1) begin
      fail_check($sformatf("START while busy: the program's vectors seen %0d, %0d and %0d times, expected 1, 300, 1",
                           head_vectors[0], head_vectors[1], head_vectors[2]));
    end

    // STOP while idle changes nothing
    axi_write(reg_addr(15, GREG_STOP), 32'h1);
    aclk_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      axi_expect(reg_addr(s, REG_STATUS), 32'h2, $sformatf("slice %0d STATUS after HALT and a STOP while idle", s));
      axi_expect(reg_addr(s, REG_ISSUE_COUNT), 32'd302, $sformatf("slice %0d ISSUE_COUNT", s));
    end
    lockstep_check = 1'b0;
    armed = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // pll: refusals with the PLL off, PLL_CFG and PLL_CTL rules, a short EN-low pulse
  // ------------------------------------------------------------------

  task automatic pll_wait_seen(logic expected_en);
    logic [31:0] status;
    longint limit;
    limit = acyc + 2000;
    status = {31'b0, ~expected_en} << 1;
    while (status[1] !== expected_en) begin
      axi_read(reg_addr(15, GREG_PLL_STATUS), status);
      if (acyc > limit) begin
        fail_check($sformatf("PLL_STATUS.en never shows %b", expected_en));
        return;
      end
    end
  endtask

  task automatic run_pll();
    logic [31:0] data;
    logic [1:0] resp;
    int ids [$];

    // PLL off: every pclk-bound request is refused at once, the aclk registers answer, no clock is forwarded
    check_phy_clocks("PLL off after reset", 1'b0, aclk_ns * 10.0);
    axi_expect(reg_addr(15, GREG_ID), SPINE_ID_CODE + 32'(SLICES), "spine ID with the PLL off");
    axi_expect(reg_addr(15, GREG_PLL_STATUS), 32'h0, "PLL_STATUS after reset");
    axi_expect(reg_addr(15, GREG_PLL_CTL), 32'h0, "PLL_CTL after reset");
    axi_read(reg_addr(0, REG_ID), data, SLVERR);
    axi_read(reg_addr(7, REG_CMP_MASK), data, SLVERR);
    axi_write(reg_addr(3, REG_CMP_MASK), 32'h1, SLVERR);
    axi_write(reg_addr(TARGET_BROADCAST, REG_CMP_MASK), 32'h1, SLVERR);
    axi_write(reg_addr(15, GREG_START), 32'h1, SLVERR);
    axi_write(reg_addr(15, GREG_STOP), 32'h1, SLVERR);
    axi_write(reg_addr(15, GREG_SLICE_EN), 32'h1, SLVERR);
    axi_read(reg_addr(15, GREG_SLICE_STATUS), data, SLVERR);
    if (axi_latency_max > 64) begin
      fail_check($sformatf("refusals with the PLL off took %0d aclk cycles, not at once", axi_latency_max));
    end

    // PLL_CFG holds 16 bits and reads back
    axi_write(reg_addr(15, GREG_PLL_CFG), 32'hFFFF_0000 | 32'(PLL_NOMINAL));
    axi_expect(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL), "PLL_CFG");

    // enable; until en is seen at the PLL every PLL_CFG and PLL_CTL write is refused
    ids.delete();
    ids.push_back(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h1));
    ids.push_back(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h0));
    ids.push_back(axi_push_write(reg_addr(15, GREG_PLL_CFG), 32'h0000_0208));
    foreach (ids[i]) begin
      axi_wait(ids[i], resp, data);
      if (resp !== ((i == 0) ? OKAY : SLVERR)) begin
        fail_check($sformatf("PLL write %0d right after enabling: resp %b", i, resp));
      end
    end
    axi_expect(reg_addr(15, GREG_PLL_CTL), 32'h1, "PLL_CTL after refused writes");
    axi_expect(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL), "PLL_CFG after a refused write");
    pll_wait_seen(1'b1);

    // with en seen, PLL_CFG is still refused while en is 1
    axi_write(reg_addr(15, GREG_PLL_CFG), 32'h0000_0208, SLVERR);
    begin
      longint limit;
      limit = acyc + 3000;
      data = '0;
      while (data[2:0] !== 3'b111 && acyc < limit) begin
        axi_read(reg_addr(15, GREG_PLL_STATUS), data);
      end
      if (data[2:0] !== 3'b111) begin
        fail_check($sformatf("PLL_STATUS 0x%08h: no lock or no pclk ready", data));
      end
    end
    check_ids();

    // a short EN-low pulse: back-to-back EN = 0, CFG, EN = 1; the later writes are refused, not lost
    ids.delete();
    ids.push_back(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h0));
    ids.push_back(axi_push_write(reg_addr(15, GREG_PLL_CFG), 32'h0000_0118));
    ids.push_back(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h1));
    foreach (ids[i]) begin
      axi_wait(ids[i], resp, data);
      if (resp !== ((i == 0) ? OKAY : SLVERR)) begin
        fail_check($sformatf("short EN pulse write %0d: resp %b", i, resp));
      end
    end
    axi_expect(reg_addr(15, GREG_PLL_CTL), 32'h0, "PLL_CTL after the refused re-enable");
    pll_wait_seen(1'b0);
    check_phy_clocks("PLL stopped", 1'b0, aclk_ns * 10.0);
    axi_read(reg_addr(15, GREG_PLL_STATUS), data);
    if (data[0] !== 1'b0 || data[2] !== 1'b0) begin
      fail_check($sformatf("PLL_STATUS 0x%08h with en low: lock or pclk ready still set", data));
    end
    axi_read(reg_addr(2, REG_ID), data, SLVERR);

    // with en seen low, the new setting is accepted; 16'h0118 runs at 2.4 GHz, so go back to nominal
    axi_write(reg_addr(15, GREG_PLL_CFG), 32'h0000_0118);
    axi_expect(reg_addr(15, GREG_PLL_CFG), 32'h0000_0118, "PLL_CFG while off");
    axi_write(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL));
    pll_start();
    check_ids();
    axi_expect(reg_addr(15, GREG_PLL_STATUS), 32'h7, "PLL_STATUS after the second lock");

    // every multiplier and divider bit the other way: 243 / 14 of refclk
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h0);
    pll_wait_seen(1'b0);
    pll_start(16'h0EF3);
    axi_expect(reg_addr(15, GREG_PLL_CFG), 32'h0000_0EF3, "PLL_CFG at 243 / 14");
    check_ids();
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h0);
    pll_wait_seen(1'b0);
    pll_start();
    check_ids();
    pll_unused_cfg_bits();
  endtask

  // ------------------------------------------------------------------
  // relock: lock lost with requests in flight and in mid-run, then relock and a clean restart
  // ------------------------------------------------------------------

  task automatic run_relock(string name);
    logic [1:0] resp;
    logic [31:0] data;
    int ids [$];
    int target [$];
    longint limit;
    int answered;

    // every offset of the loss against the queued requests, with reads alone and with writes among them
    for (int iteration = 0; iteration < 8; iteration++) begin
      int offset;
      bit with_writes;
      offset = iteration / 2;
      with_writes = iteration % 2;
      // distinct values, then the enable falls while reads of them are queued behind it
      for (int s = 0; s < SLICES; s++) begin
        axi_write(reg_addr(s, REG_CMP_MASK), 32'(16'h0F01 * (s + 1)));
      end
      ids.delete();
      target.delete();
      void'(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h0));
      aclk_cycles(offset * 3);
      // reads, with writes among them; an OKAY read returns the slice's value or a queued write's
      for (int i = 0; i < 12; i++) begin
        target.push_back((i * 5 + offset) % SLICES);
        ids.push_back(axi_push_read(reg_addr(target[i], REG_CMP_MASK)));
        if (with_writes && i % 3 == 1) begin
          void'(axi_push_write(reg_addr(target[i], REG_CMP_MASK), 32'h0000_DEAD));
        end
      end
      answered = 0;
      foreach (ids[i]) begin
        bit written_before;
        written_before = 1'b0;
        for (int j = 0; j < i; j++) begin
          if (with_writes && j % 3 == 1 && target[j] == target[i]) begin
            written_before = 1'b1;
          end
        end
        axi_wait(ids[i], resp, data);
        if (resp === OKAY) begin
          answered = answered + 1;
          if (data !== 32'(16'h0F01 * (target[i] + 1)) && !(written_before && data === 32'h0000_DEAD)) begin
            fail_check($sformatf("read %0d to slice %0d around the lock loss: OKAY with 0x%08h", i, target[i], data));
          end
        end else if (resp !== SLVERR) begin
          fail_check($sformatf("read %0d around the lock loss: resp %b", i, resp));
        end
      end
      $display("lock loss %0d (offset %0d): %0d of 12 reads answered OKAY", iteration, offset, answered);
      pll_wait_seen(1'b0);
      axi_read(reg_addr(5, REG_ID), data, SLVERR);

      // relock; the first request after pclk ready must be answered for itself
      pll_start();
      // no request from before the loss is executed late: every CMP_MASK is at its reset value
      ids.delete();
      for (int s = SLICES - 1; s >= 0; s--) begin
        ids.push_back(axi_push_read(reg_addr(s, REG_ID)));
        ids.push_back(axi_push_read(reg_addr(s, REG_CMP_MASK)));
      end
      foreach (ids[i]) begin
        axi_wait(ids[i], resp, data);
        if (resp !== OKAY || data !== ((i % 2) ? 32'h0 : SLICE_ID_CODE + 32'(SLICES - 1 - i / 2))) begin
          fail_check($sformatf("read %0d of slice %0d after relock: resp %b data 0x%08h", i % 2, SLICES - 1 - i / 2,
                               resp, data));
        end
      end
    end

    // lock lost in mid-run: the PHY pins go idle at once and fail_valid falls
    load_case(name);
    broadcast_case();
    link_ready_mode = 4;
    collect = 1'b1;
    armed = 1'b1;
    pins_idle_expected = 1'b0;
    axi_write(reg_addr(15, GREG_START), 32'h1);
    limit = pcyc + 400;
    while (pcyc < limit && fail_valid !== 1'b1) begin
      pclk_cycles(1);
    end
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h0);
    fork
      begin
        wait (pclk_out === 1'b1);
        wait (pclk_out === 1'b0);
      end
      begin
        #(refclk_ns * 6.0);
      end
    join_any
    disable fork;
    #(refclk_ns * 6.0);
    for (int s = 0; s < SLICES; s++) begin
      if (phy_word[s] !== IDLE_WORD) begin
        fail_check($sformatf("slice %0d PHY not idle after the lock was lost: %s", s, phy_text(phy_word[s])));
      end
    end
    if (fail_valid !== 1'b0) begin
      fail_check("fail_valid not 0 after the lock was lost");
    end
    armed = 1'b0;
    pll_wait_seen(1'b0);
    foreach (records[s]) records[s].delete();
    link_ready_mode = 0;
    pll_start();
    aclk_cycles(40);
    if (link_records != 0 && fail_valid === 1'b1) begin
      fail_check("a record from before the lock loss is offered after relock");
    end
    collect = 1'b0;
    pins_idle_expected = 1'b1;
    run_top_case(name, 1);
  endtask

  // ------------------------------------------------------------------
  // resets: rst_n in mid-run, an access in the first cycle after reset
  // ------------------------------------------------------------------

  task automatic run_resets(string name);
    logic [31:0] data;
    logic [1:0] resp;
    int id;
    longint limit;

    // a run with records held back, then rst_n between clock edges
    run_top_case_start(name);
    limit = pcyc + 300;
    while (pcyc < limit && fail_valid !== 1'b1) begin
      pclk_cycles(1);
    end
    #(aclk_ns * 0.29);
    rst_n = 1'b0;
    #0.05;
    for (int s = 0; s < SLICES; s++) begin
      if (phy_word[s] !== IDLE_WORD) begin
        fail_check($sformatf("slice %0d PHY not idle at once when rst_n falls: %s", s, phy_text(phy_word[s])));
      end
    end
    if (fail_valid !== 1'b0) begin
      fail_check("fail_valid not 0 at once when rst_n falls");
    end
    armed = 1'b0;
    find_start = 1'b0;
    stream_check = 1'b0;
    pins_idle_expected = 1'b1;

    // a read waits on the port through the reset and is taken after it
    id = axi_push_read(reg_addr(15, GREG_ID));
    aclk_cycles(30);
    if (axi_finished.exists(id)) begin
      fail_check("a read was answered during reset");
    end
    foreach (records[s]) records[s].delete();
    link_ready_mode = 0;
    #(aclk_ns * 0.41);
    rst_n = 1'b1;
    axi_wait(id, resp, data);
    if (resp !== OKAY || data !== SPINE_ID_CODE + 32'(SLICES)) begin
      fail_check($sformatf("read across the reset: resp %b data 0x%08h", resp, data));
    end
    axi_expect(reg_addr(15, GREG_PLL_CTL), 32'h0, "PLL_CTL after rst_n");
    axi_read(reg_addr(1, REG_ID), data, SLVERR);

    // the PLL again; the first slice access right after pclk ready is seen
    axi_write(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL));
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h1);
    limit = acyc + 3000;
    data = '0;
    while (data[2] !== 1'b1 && acyc < limit) begin
      axi_read(reg_addr(15, GREG_PLL_STATUS), data);
    end
    axi_expect(reg_addr(6, REG_CMP_DELAY), 32'd2, "slice 6 CMP_DELAY in the first access after pclk ready");
    if (link_records != 0) begin
      fail_check("fail records left from before the reset");
    end
    collect = 1'b0;
    check_ids();

    // a clean run
    run_top_case(name, 2);
  endtask

  // start a case without waiting for its end
  task automatic run_top_case_start(string name);
    load_case(name);
    broadcast_case();
    foreach (records[s]) records[s].delete();
    link_records = 0;
    link_ready_mode = 4;
    collect = 1'b1;
    s_edge = NOT_STARTED;
    stream_check = 1'b1;
    armed = 1'b1;
    find_start = 1'b1;
    pins_idle_expected = 1'b0;
    axi_write(reg_addr(15, GREG_START), 32'h1);
  endtask

  // ------------------------------------------------------------------
  // test_mode: every clock from tclk; the PLL stays off, registers keep their values between captures, the PHY
  // pins stay idle and the PHY clocks run
  // ------------------------------------------------------------------

  task automatic run_test_mode();
    logic [31:0] data;
    logic [1:0] resp;

    // into test mode with rst_n asserted across the change
    rst_n = 1'b0;
    aclk_cycles(4);
    test_mode = 1'b1;
    phy_clamp_expected = 1'b1;
    tclk_run = 1'b1;
    #(tclk_ns * 4.0);
    rst_n = 1'b1;
    aclk_cycles(30);

    // functional access clocked by tclk; the enable never reaches the PLL
    axi_write(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL));
    axi_wait(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h1), resp, data);
    aclk_cycles(40);
    axi_read(reg_addr(15, GREG_PLL_STATUS), data);
    if (data[0] !== 1'b0) begin
      fail_check($sformatf("test mode: the PLL locked (PLL_STATUS 0x%08h), so its enable was not held at 0", data));
    end

    // registers written in test mode keep their values over many tclk edges with scan_en 0
    axi_write(reg_addr(4, REG_CMP_MASK), 32'h0000_1234);
    axi_write(reg_addr(15, GREG_SLICE_EN), 32'h0000_005A);
    aclk_cycles(50);
    axi_expect(reg_addr(4, REG_CMP_MASK), 32'h0000_1234, "test mode: slice register after capture cycles");
    axi_expect(reg_addr(15, GREG_SLICE_EN), 32'h0000_005A, "test mode: spine register after capture cycles");

    // pclk and pclk_out are tclk itself, in phase
    for (int i = 0; i < 16; i++) begin
      @(posedge tclk);
      #(tclk_ns / 4.0);
      if (pclk_out !== 1'b1) fail_check("test mode: pclk_out is not high in the high phase of tclk");
      @(negedge tclk);
      #(tclk_ns / 4.0);
      if (pclk_out !== 1'b0) fail_check("test mode: pclk_out is not low in the low phase of tclk");
    end
    check_phy_clocks("test mode, tclk", 1'b1, tclk_ns * 20.0);

    // slices run on tclk behind the clamp
    run_test_mode_clamp();

    // shift: scan_en high for longer than the longest chain (881 registers) with refclk held low, then a reset
    // in test mode, which ends the scan data's state in a netlist; the PLL stays unlocked throughout, and the
    // PHY pins stay idle while the PHY clocks run on
    armed = 1'b0;
    shifting = 1'b1;
    refclk_hold = 1'b1;
    scan_en = 1'b1;
    scan_in = '1;
    begin
      longint checks_before;
      checks_before = phy_clamp_checks;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        @(negedge tclk);
        scan_in = {$urandom(), $urandom()};
      end
      check_phy_clocks("test mode, shift", 1'b1, tclk_ns * 20.0);
      $display("test mode: PHY pins idle at every slice through %0d shift cycles (%0d checks)", SHIFT_CYCLES,
               phy_clamp_checks - checks_before);
    end
    scan_en = 1'b0;
    scan_in = '0;
    refclk_hold = 1'b0;
    rst_n = 1'b0;
    #(tclk_ns * 2.0);
    rst_n = 1'b1;
    aclk_cycles(30);
    shifting = 1'b0;
    axi_read(reg_addr(15, GREG_PLL_STATUS), data);
    if (data[0] !== 1'b0) begin
      fail_check("test mode: the PLL locked after shift");
    end

    // back to functional mode through reset
    rst_n = 1'b0;
    #(tclk_ns * 2.0);
    test_mode = 1'b0;
    phy_clamp_expected = 1'b0;
    tclk_run = 1'b0;
    aclk_cycles(8);
    #(aclk_ns * 0.3);
    rst_n = 1'b1;
    aclk_cycles(8);
    pll_start();
    check_ids();
    axi_expect(reg_addr(4, REG_CMP_MASK), 32'h0, "CMP_MASK after the return to functional mode");
  endtask

  task automatic run_test_mode_clamp();
    logic [127:0] word;
    int first;
    word = '0;
    word[I_FLOW +: 4] = FLOW_JUMP;
    word[I_TARGET +: 9] = 9'h060;
    word[I_AVEC + V_CE_N +: 2] = 2'b00;
    word[I_AVEC + V_WE_N +: 2] = 2'b11;
    word[I_AVEC + V_RE_N +: 2] = 2'b11;
    word[I_IMM +: 16] = 16'h5AC3;
    first = axi_next_id;
    for (int l = 0; l < 4; l++) begin
      void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * 16'h060 + l)), word[32 * l +: 32]));
    end
    void'(axi_push_write(reg_addr(TARGET_BROADCAST, REG_START_PC), 32'h060));
    void'(axi_push_write(reg_addr(15, GREG_SLICE_EN), 32'hFF));
    axi_all_ok(first, "test mode: program download");
    pins_idle_expected = 1'b0;
    axi_write(reg_addr(15, GREG_START), 32'h1);
    aclk_cycles(20);

    // every slice runs its program (busy), while the clamp keeps the vectors from its pins
    for (int s = 0; s < SLICES; s++) begin
      axi_expect(reg_addr(s, REG_STATUS), 32'h1, $sformatf("test mode: slice %0d STATUS while it runs", s));
    end

    // a short rst_n pulse between tclk edges leaves the pins idle, and the slices run on after it
    @(negedge tclk);
    #(tclk_ns / 10.0);
    rst_n = 1'b0;
    #(tclk_ns / 10.0);
    rst_n = 1'b1;
    aclk_cycles(10);
    axi_write(reg_addr(15, GREG_STOP), 32'h1);
    aclk_cycles(60);
    for (int s = 0; s < SLICES; s++) begin
      axi_expect(reg_addr(s, REG_STATUS), 32'h4, $sformatf("test mode: slice %0d STATUS after STOP", s));
    end
    $display("test mode: every slice ran from tclk with its PHY pins held idle");
  endtask

  // ------------------------------------------------------------------
  // Mutants that no run of this bench can catch (sign-off's mutant check at the top)
  // - Return stack entries of one slice without reset (apg_seq, 'stack[i] <= '0'). An entry is only read as
  //   the target of a taken RETURN, and stack_used, which is reset and emptied at each start, shows an entry
  //   there only after a CALL of the same run pushed it. An underflowing RETURN puts stack[0] on the microcode
  //   address once, but the program ends in that cycle, so the word fetched is never issued; PC is reloaded
  //   from START_PC while idle and a host read fetches its own word. No port sees the reset value.
  // - line_idx_q[k] of apg_dist without reset. It is read only at the line's end, qualified by
  //   line_local_q[LINE-1], which is reset in every stage and shifts with it, so a stale index always travels
  //   with line_local_q = 0 and leaves the line unused (as line_tag_q, which sign-off proves equivalent).
  // - Bit 0 of the address inverted in the DUT_FAILED compare of apg_sreg's read mux. After synthesis that
  //   compare feeds only the select of read data bit 7, as one of the addresses 0, 1 and 4 to 7 that give 0
  //   there. Inverted, it matches address 7, already in that group, and address 6 falls to the default arm,
  //   which gives 0 outside FAIL_COUNT0 to 3 (address bits 4:2 = 110). Bit 7 reads 0 at every address either
  //   way, and bits 3:0 of DUT_FAILED come from other compares.
  // - ISSUE_COUNT's saturation removed ('issue_count != '1'). The count would wrap to 0 after 2^32 issued
  //   instructions, 3.6 s at 1.2 GHz; it is read-only and cleared at each start, so no short run reaches it.
  // - The first flop of a column's idle synchronizer never reset (apg_rst_sync meta_q). The clamp still
  //   asserts at once (the output flop is cleared), and may release one pclk edge early. In functional mode
  //   it releases only once the column's slices have left reset with idle outputs, and no START can reach
  //   them that soon, so the pins show the idle vector either way (the RTL asserts exactly that at every
  //   release, gen_release_check); in test mode the clamp is held by test_mode itself.

  // ------------------------------------------------------------------
  // PLL pins: every CFG bit the PLL sampled, and the bits without a function in the PLL
  // ------------------------------------------------------------------

  function automatic void check_pll_pins(logic [15:0] cfg);
    if (apg_pll_probe::cfg_at_lock !== cfg) begin
      fail_check($sformatf("PLL CFG pins at lock 0x%04h, PLL_CFG written 0x%04h", apg_pll_probe::cfg_at_lock, cfg));
    end
  endfunction

  // CFG[15:12] have no function in the PLL's data, so only the PLL's own record of its pins shows them
  task automatic pll_unused_cfg_bits();
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h0);
    pll_wait_seen(1'b0);
    pll_start(16'hF10C);
    axi_expect(reg_addr(15, GREG_PLL_CFG), 32'h0000_F10C, "PLL_CFG with bits 15:12 set");
    check_ids();
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h0);
    pll_wait_seen(1'b0);
    pll_start();
    check_ids();
  endtask

  // ------------------------------------------------------------------
  // fail buffer overflow: a record on every cycle with fail_ready held low, so every slice's fail buffer fills
  // and the rest are dropped; the kept records come out once the link runs
  // ------------------------------------------------------------------

  task automatic run_fail_overflow();
    logic [31:0] drops [SLICES];
    logic [31:0] status [SLICES];
    int ids [SLICES][2];
    logic [1:0] resp;
    logic [127:0] expected;
    int remaining [logic [127:0]];
    longint limit;
    int quiet;
    int kept;

    // a pclk reset first, so that the case starts from the registers' reset values like every other case
    axi_write(reg_addr(15, GREG_PLL_CTL), 32'h0);
    pll_wait_seen(1'b0);
    pll_start();
    run_top_case_start("flog_stress");
    limit = pcyc + 2000;
    while (s_edge == NOT_STARTED && pcyc < limit) begin
      pclk_cycles(1);
    end
    while (pcyc < s_edge + end_cycles || pcyc < s_edge + n_lines + 1) begin
      pclk_cycles(1);
    end
    stream_check = 1'b0;
    armed = 1'b0;
    find_start = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      ids[s][0] = axi_push_read(reg_addr(s, REG_DROP_COUNT));
      ids[s][1] = axi_push_read(reg_addr(s, REG_STATUS));
    end
    for (int s = 0; s < SLICES; s++) begin
      axi_wait(ids[s][0], resp, drops[s]);
      axi_wait(ids[s][1], resp, status[s]);
    end

    // the link runs again
    link_ready_mode = 0;
    quiet = 0;
    limit = pcyc + 20000;
    while (quiet < 32 && pcyc < limit) begin
      pclk_cycles(1);
      quiet = (fail_valid === 1'b1) ? 0 : quiet + 1;
    end
    for (int s = 0; s < SLICES; s++) begin
      kept = records[s].size();
      if (kept < 256 || kept > 256 + 32 || int'(drops[s]) != n_records - kept) begin
        fail_check($sformatf("overflow: slice %0d kept %0d records and counted %0d drops of %0d", s, kept, drops[s],
                             n_records));
      end
      if (status[s][6] !== 1'b1) begin
        fail_check($sformatf("overflow: slice %0d STATUS 0x%08h without log_overflow", s, status[s]));
      end
      // The records kept are the first ones made. They need not leave in order: a new record goes out ahead of
      // older ones in the fail buffer whenever the output buffer has room. The case's records repeat every 256.
      remaining.delete();
      for (int j = 0; j < kept; j++) begin
        expected = rec_exp[j % 256];
        expected[R_SLICE +: 3] = 3'(s);
        remaining[expected] = remaining.exists(expected) ? remaining[expected] + 1 : 1;
      end
      foreach (records[s][j]) begin
        if (remaining.exists(records[s][j]) && remaining[records[s][j]] > 0) begin
          remaining[records[s][j]] = remaining[records[s][j]] - 1;
        end else begin
          fail_check($sformatf("overflow: slice %0d record %0d %032h is not one of the first %0d made", s, j,
                               records[s][j], kept));
          break;
        end
      end
    end
    $display("fail buffer overflow: slice 0 kept %0d records and dropped %0d, slice 7 kept %0d and dropped %0d",
             records[0].size(), drops[0], records[SLICES - 1].size(), drops[SLICES - 1]);
    collect = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Each reset alone in mid-traffic (rst_n, a lost lock with EN high, PLL EN low), then a request train from
  // before the reset ends: the first request admitted is checked, a read of slice 7 or a START.
  // Requests wait back to back, so one is taken at each free cycle of the slave; offsets 0 to 3 move the train
  // against the end of the reset, so that in one of them a request is taken in the first cycle of pclk ready.
  // ------------------------------------------------------------------

  localparam int RESET_RST_N = 0;
  localparam int RESET_LOCK = 1;
  localparam int RESET_EN = 2;
  localparam logic [63:0] ALONE_FAIL_MASK = 64'h0000_0000_0000_0100;

  // the first two vectors of slice 0 once armed, and the aclk cycle of the first
  bit          first_vectors_armed = 1'b0;
  int          first_vectors_seen = 0;
  logic [31:0] first_vectors [2];
  longint      first_vector_acyc = 0;

  always @(negedge pclk_out) begin
    if (first_vectors_armed && first_vectors_seen < 2 && phy_word[0] !== IDLE_WORD) begin
      if (first_vectors_seen == 0) begin
        first_vector_acyc = acyc;
      end
      first_vectors[first_vectors_seen] = phy_word[0];
      first_vectors_seen = first_vectors_seen + 1;
    end
  end

  function automatic string reset_name(int kind);
    case (kind)
      RESET_RST_N: return "rst_n";
      RESET_LOCK: return "lost lock";
      default: return "PLL EN low";
    endcase
  endfunction

  // a loop at word 0, which START_PC's reset value starts, comparing on every cycle
  task automatic alone_program();
    logic [127:0] w [3];
    int first;
    w[0] = '0;
    w[0][I_LOOP_LOAD] = 1'b1;
    w[0][I_COUNT +: 24] = 24'd4000;
    w[0][I_AVEC + V_CE_N +: 2] = 2'b00;
    w[0][I_AVEC + V_WE_N +: 2] = 2'b11;
    w[0][I_AVEC + V_RE_N +: 2] = 2'b10;
    w[0][I_AVEC + V_CMP] = 1'b1;
    w[0][I_IMM +: 16] = 16'h3C01;
    w[1] = w[0];
    w[1][I_LOOP_LOAD] = 1'b0;
    w[1][I_COUNT +: 24] = '0;
    w[1][I_FLOW +: 4] = FLOW_LOOP;
    w[1][I_IMM +: 16] = 16'h3C02;
    w[2] = '0;
    w[2][I_FLOW +: 4] = FLOW_HALT;
    w[2][I_AVEC + V_CE_N +: 2] = 2'b11;
    w[2][I_AVEC + V_WE_N +: 2] = 2'b11;
    w[2][I_AVEC + V_RE_N +: 2] = 2'b11;
    w[2][I_IMM +: 16] = 16'h3C03;
    first = axi_next_id;
    for (int i = 0; i < 3; i++) begin
      for (int l = 0; l < 4; l++) begin
        void'(axi_push_write(reg_addr(TARGET_BROADCAST, MEM_MICROCODE + 16'(4 * i + l)), w[i][32 * l +: 32]));
      end
    end
    void'(axi_push_write(reg_addr(TARGET_BROADCAST, REG_START_PC), 32'h0));
    void'(axi_push_write(reg_addr(TARGET_BROADCAST, REG_CMP_DELAY), 32'd2));
    axi_all_ok(first, "reset runs: program download");
  endtask

  task automatic run_resets_alone();
    alone_program();
    for (int kind = RESET_RST_N; kind <= RESET_EN; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        reset_alone(kind, offset, 1'b0);
        reset_alone(kind, offset, 1'b1);
      end
    end
    lockstep_check = 1'b0;
    armed = 1'b0;
  endtask

  task automatic reset_alone(int kind, int offset, bit start_train);
    int ids [$];
    int train [$];
    int en_id;
    int refused;
    int first_ok;
    int answered;
    logic [1:0] resp;
    logic [31:0] data;
    longint limit;
    longint released_at;
    longint taken_at;
    longint train_at;
    string what;
    what = $sformatf("%s, offset %0d, %s", reset_name(kind), offset, start_train ? "START" : "read");

    // traffic: every slice runs and fails on every cycle with the link stopped, and reads are in flight
    axi_write(reg_addr(SLICES - 1, REG_CMP_MASK), 32'h0000_5A5A);
    cmp_delay_case = 2;
    foreach (records[s]) records[s].delete();
    link_records = 0;
    link_ready_mode = 4;
    collect = 1'b1;
    s_edge = NOT_STARTED;
    pins_idle_expected = 1'b0;
    armed = 1'b1;
    lockstep_mask = 8'hFF;
    lockstep_first = 0;
    lockstep_check = 1'b1;
    dq_force_fail = ALONE_FAIL_MASK;
    axi_write(reg_addr(15, GREG_START), 32'h1);
    limit = pcyc + 400;
    while (fail_valid !== 1'b1 && pcyc < limit) begin
      pclk_cycles(1);
    end
    if (fail_valid !== 1'b1) begin
      fail_check($sformatf("%s: no record offered before the reset", what));
    end
    ids.delete();
    for (int s = SLICES - 1; s >= 0; s--) begin
      ids.push_back(axi_push_read(reg_addr(s, REG_ID)));
    end
    aclk_cycles(offset * 5);

    // the reset; the PHY pins and fail_valid are idle at once
    en_id = -1;
    case (kind)
      RESET_RST_N: begin
        #(aclk_ns * 0.29);
        rst_n = 1'b0;
      end
      RESET_LOCK: begin
        #(refclk_ns * 0.37);
        apg_pll_probe::lock_fault = 1'b1;
      end
      default: begin
        en_id = axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h0);
        wait (apg_pll_probe::lock === 1'b0);
      end
    endcase
    #0.05;
    for (int s = 0; s < SLICES; s++) begin
      if (phy_word[s] !== IDLE_WORD) begin
        fail_check($sformatf("%s: slice %0d PHY not idle at once: %s", what, s, phy_text(phy_word[s])));
      end
    end
    if (fail_valid !== 1'b0) begin
      fail_check($sformatf("%s: fail_valid not 0 at once", what));
    end
    armed = 1'b0;
    pins_idle_expected = 1'b1;
    dq_force_fail = '0;
    collect = 1'b0;
    link_ready_mode = 0;
    link_stalled = 1'b0;

    // the end of the reset
    case (kind)
      RESET_RST_N: begin
        // an aclk register write waits from the first edge after rst_n rises
        int id;
        id = axi_push_write(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL));
        aclk_cycles(10);
        #(aclk_ns * 0.41);
        rst_n = 1'b1;
        released_at = acyc;
        axi_wait(id, resp, data);
        if (resp !== OKAY || axi_sent_at[id] > released_at + 1) begin
          fail_check($sformatf("%s: first write after rst_n: resp %b, sent %0d cycles after the release", what, resp,
                               axi_sent_at[id] - released_at));
        end
        axi_expect(reg_addr(15, GREG_PLL_CTL), 32'h0, $sformatf("%s: PLL_CTL", what));
        axi_expect(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL), $sformatf("%s: PLL_CFG", what));
        void'(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h1));
      end
      RESET_LOCK: begin
        // the aclk registers stay
        axi_expect(reg_addr(15, GREG_PLL_STATUS), 32'h2, $sformatf("%s: PLL_STATUS during the loss", what));
        axi_expect(reg_addr(15, GREG_PLL_CTL), 32'h1, $sformatf("%s: PLL_CTL", what));
        axi_expect(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL), $sformatf("%s: PLL_CFG", what));
        apg_pll_probe::lock_fault = 1'b0;
      end
      default: begin
        pll_wait_seen(1'b0);
        axi_expect(reg_addr(15, GREG_PLL_CFG), 32'(PLL_NOMINAL), $sformatf("%s: PLL_CFG", what));
        void'(axi_push_write(reg_addr(15, GREG_PLL_CTL), 32'h1));
      end
    endcase

    // reads in flight: answered for themselves, refused, or (rst_n) dropped
    answered = 0;
    foreach (ids[i]) begin
      axi_wait(ids[i], resp, data);
      if (resp === OKAY) begin
        answered = answered + 1;
        if (data !== SLICE_ID_CODE + 32'(SLICES - 1 - i)) begin
          fail_check($sformatf("%s: read of slice %0d ID across the reset: 0x%08h", what, SLICES - 1 - i, data));
        end
      end else if (resp !== SLVERR && !(kind == RESET_RST_N && resp === 2'b11)) begin
        fail_check($sformatf("%s: read of slice %0d ID across the reset: resp %b", what, SLICES - 1 - i, resp));
      end
    end
    if (en_id >= 0) begin
      axi_wait(en_id, resp, data);
      if (resp !== OKAY) fail_check($sformatf("%s: PLL_CTL write refused", what));
    end

    // the train, refused until pclk is ready
    aclk_cycles(offset);
    if (start_train) begin
      armed = 1'b1;
      pins_idle_expected = 1'b0;
      first_vectors_seen = 0;
      first_vectors_armed = 1'b1;
    end
    train.delete();
    train_at = acyc;
    refused = 0;
    first_ok = -1;
    taken_at = 0;
    limit = acyc + 3000;
    while (first_ok < 0 && acyc < limit) begin
      if ((start_train ? wr_queue.size() : rd_queue.size()) == 0) begin
        train.push_back(start_train ? axi_push_write(reg_addr(15, GREG_START), 32'h1) :
                                      axi_push_read(reg_addr(SLICES - 1, REG_CMP_MASK)));
      end
      @(negedge axi_clk);
      while (train.size() > refused && axi_finished.exists(train[refused]) && first_ok < 0) begin
        axi_wait(train[refused], resp, data);
        if (resp === SLVERR && acyc - axi_sent_at[train[refused]] > 12) begin
          // a refusal comes at once; a late SLVERR is a request taken and never answered (the timeout)
          fail_check($sformatf("%s: request %0d timed out after the reset", what, refused));
          first_ok = refused;
        end else if (resp === SLVERR) begin
          refused = refused + 1;
        end else begin
          first_ok = refused;
          taken_at = axi_sent_at[train[refused]];
          if (resp !== OKAY || (!start_train && data !== 32'h0)) begin
            fail_check($sformatf("%s: first request admitted: resp %b data 0x%08h", what, resp, data));
          end
        end
      end
    end
    if (first_ok < 0) begin
      fail_check($sformatf("%s: no request admitted after the reset", what));
    end
    if (start_train) begin
      wr_queue.delete();
    end else begin
      rd_queue.delete();
    end
    for (int i = first_ok + 1; i < train.size(); i++) begin
      if (axi_sent_at.exists(train[i])) begin
        axi_wait(train[i], resp, data);
        if (resp !== OKAY || (!start_train && data !== 32'h0)) begin
          fail_check($sformatf("%s: request %0d after the first admitted: resp %b data 0x%08h", what, i, resp,
                               data));
        end
      end
    end
    if (kind != RESET_RST_N) begin
      check_pll_pins(PLL_NOMINAL);
    end

    // the START admitted, and no refused one, starts every slice in one cycle (lockstep_check) with the
    // program's first vectors
    if (start_train) begin
      limit = pcyc + 200;
      while (first_vectors_seen < 2 && pcyc < limit) begin
        pclk_cycles(1);
      end
      first_vectors_armed = 1'b0;
      if (first_vectors_seen < 2 || first_vectors[0][27:12] !== 16'h3C01 || first_vectors[1][27:12] !== 16'h3C02) begin
        fail_check($sformatf("%s: %0d vectors after the START, the first %s", what, first_vectors_seen,
                             phy_text(first_vectors[0])));
      end else if (first_vector_acyc < taken_at) begin
        fail_check($sformatf("%s: vectors before the START that was admitted", what));
      end
      axi_write(reg_addr(15, GREG_STOP), 32'h1);
      limit = pcyc + 200;
      while (phy_word[0] !== IDLE_WORD && pcyc < limit) begin
        pclk_cycles(1);
      end
      aclk_cycles(60);
      axi_read(reg_addr(15, GREG_SLICE_STATUS), data);
      if (data[7:0] !== 8'h00) begin
        fail_check($sformatf("%s: SLICE_STATUS 0x%08h after STOP", what, data));
      end
      armed = 1'b0;
      pins_idle_expected = 1'b1;
    end
    $display("reset alone (%s): %0d requests refused, the first admitted sent %0d aclk cycles after the train began",
             what, refused, taken_at - train_at);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("evora_apg_tb: %0d checks failed", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("time_limit_ns=%f", time_limit_ns));
    #(time_limit_ns);
    fail_check($sformatf("watchdog: no end after %0.0f ns", time_limit_ns));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "relock" || test_name == "resets") begin
      case_name = "fail_branch";
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vectors=%s", vector_root));
    verbose = $test$plusargs("verbose");
    $display("evora_apg_tb: test %s, aclk period %f ns", test_name, aclk_ns);
    if (test_name == "") begin
      fail_check("no +test= given");
      finish_bench();
    end

    power_on();
    if (test_name == "pll") begin
      run_pll();
    end else if (test_name == "test_mode") begin
      run_test_mode();
    end else begin
      pll_start();
      check_ids();
      if (test_name == "bus") begin
        run_bus();
      end else if (test_name == "relock") begin
        run_relock(case_name);
      end else if (test_name == "resets") begin
        run_resets(case_name);
        run_resets_alone();
      end else begin
        run_top_case(case_name, (test_name == "dut_disable") ? 2 : (test_name == "workload") ? 0 :
                                (test_name == "scramble_dgen") ? 3 : 1);
        if (test_name == "workload") begin
          figure_checked_bits();
        end
        if (test_name == "fail_branch") begin
          figure_fail_to_branch();
          run_fail_overflow();
        end
        if (test_name == "flow") begin
          figure_seq_bubbles();
        end
      end
    end
    aclk_cycles(20);
    $display("longest AXI response: %0d aclk cycles", axi_latency_max);
    finish_bench();
  end

endmodule
