`timescale 1ns/1ps
// Evora-APG slice testbench: reference-model cases, PHY loopback, register bus and reset checks
module apg_slice_tb;
  import apg_pkg::*;

  localparam int PHY_MAX = 65536;
  localparam logic [31:0] IDLE_WORD = 32'h0000_03C3;
  localparam logic [31:0] SLICE_ID_DEFAULT = 32'd5;

  // run selection and clock
  real         period_ns = 0.833333;
  string       test_name = "";
  string       case_name = "";
  string       vector_root = "tb/vectors";
  int          errors = 0;
  int          cyc = 0;
  int          watchdog_limit = 400000;
  bit          clock_run = 1'b1;
  bit          finished = 1'b0;

  // DUT ports
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic [1:0]          phy_ce_n;
  logic [1:0]          phy_cle;
  logic [1:0]          phy_ale;
  logic [1:0]          phy_we_n;
  logic [1:0]          phy_re_n;
  logic [1:0]          phy_wp_n;
  logic [15:0]         phy_dq_out;
  logic                phy_dq_oe;
  logic                phy_strobe;
  logic [READ_W-1:0]   phy_dq_in = '0;
  logic                phy_clk;
  logic                cfg_req = 1'b0;
  logic                cfg_we = 1'b0;
  logic [15:0]         cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;
  logic                cfg_rsp;
  logic                cfg_rsp_err;
  logic [31:0]         cfg_rsp_rdata;
  logic                fail_valid;
  logic                fail_ready = 1'b1;
  logic [RECORD_W-1:0] fail_data;
  logic                ctl_start = 1'b0;
  logic                ctl_stop = 1'b0;
  logic [2:0]          ctl_slice_id = SLICE_ID_DEFAULT[2:0];
  logic                ctl_phy_idle = 1'b1;
  logic                ctl_busy;
  logic                ctl_fail;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [3:0]          scan_in = 4'b0000;
  logic [3:0]          scan_out;

  apg_slice dut (
    .pclk          (pclk),
    .rst_n         (rst_n),
    .phy_ce_n      (phy_ce_n),
    .phy_cle       (phy_cle),
    .phy_ale       (phy_ale),
    .phy_we_n      (phy_we_n),
    .phy_re_n      (phy_re_n),
    .phy_wp_n      (phy_wp_n),
    .phy_dq_out    (phy_dq_out),
    .phy_dq_oe     (phy_dq_oe),
    .phy_strobe    (phy_strobe),
    .phy_dq_in     (phy_dq_in),
    .phy_clk       (phy_clk),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp       (cfg_rsp),
    .cfg_rsp_err   (cfg_rsp_err),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .fail_valid    (fail_valid),
    .fail_ready    (fail_ready),
    .fail_data     (fail_data),
    .ctl_start     (ctl_start),
    .ctl_stop      (ctl_stop),
    .ctl_slice_id  (ctl_slice_id),
    .ctl_phy_idle  (ctl_phy_idle),
    .ctl_busy      (ctl_busy),
    .ctl_fail      (ctl_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PHY outputs packed as in the case files
  logic [31:0] phy_word;
  assign phy_word = {2'b00, phy_strobe, phy_dq_oe, phy_dq_out, phy_wp_n, phy_re_n, phy_we_n, phy_ale, phy_cle, phy_ce_n};

  // clock; it stops low when clock_run falls
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clock_run || pclk) begin
        pclk = ~pclk;
      end
    end
  end

  // edge count and the reset level sampled at each edge
  bit rst_at_edge = 1'b1;
  int rst_recent = 8;
  always @(posedge pclk) begin
    cyc = cyc + 1;
    rst_at_edge = rst_n;
    if (!rst_n) begin
      rst_recent = 0;
    end else if (rst_recent < 8) begin
      rst_recent = rst_recent + 1;
    end
  end

  // error bookkeeping
  function automatic void fail_check(string what);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cyc, what);
    end
  endfunction

  // The forwarded PHY clock follows pclk at every change, and stops with it; never gated.
  always @(pclk or phy_clk) begin
    #0.001;
    if (phy_clk !== pclk) begin
      fail_check($sformatf("phy_clk is %b while pclk is %b", phy_clk, pclk));
    end
  end

  // ------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------

  logic [127:0]   mc_image [512];
  logic [63:0]    vm_image [256];
  logic [63:0]    cfg_list [128];
  logic [95:0]    err_list [256];
  logic [31:0]    phy_exp [PHY_MAX];
  logic [31:0]    exp_val [64];
  logic [127:0]   rec_exp [256];
  int             cmp_delay_case = 2;
  int             n_lines = 0;
  int             n_records = 0;
  int             ready_mode = 0;
  int             end_cycles = 0;

  task automatic check_loaded(string dir);
    string bad;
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
  endtask

  // err.hex cycle field: k in bits 15:0, a repeat count r in bits 31:16 (edges S+k to S+k+r)
  task automatic load_injections();
    int k;
    int r;
    inject.delete();
    for (int i = 0; i < 256; i++) begin
      if (err_list[i] == '0) begin
        break;
      end
      k = int'(err_list[i][79:64]);
      r = int'(err_list[i][95:80]);
      for (int j = 0; j <= r; j++) begin
        if (inject.exists(k + j)) begin
          inject[k + j] = inject[k + j] ^ err_list[i][63:0];
        end else begin
          inject[k + j] = err_list[i][63:0];
        end
      end
    end
  endtask

  task automatic load_case(string name);
    string dir;
    dir = {vector_root, "/", name};

    // All ones is no valid line (reserved bits are 0, record line s has sequence number s), so a line that
    // still holds it after loading shows a missing or short file.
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
    check_loaded(dir);
    cmp_delay_case = int'(exp_val[0]);
    n_lines = int'(exp_val[1]);
    n_records = int'(exp_val[2]);
    ready_mode = int'(exp_val[3]);
    end_cycles = int'(exp_val[16]);
    if (n_lines < 6 || n_lines > PHY_MAX) begin
      fail_check($sformatf("case %s: phy.hex length %0d out of range", name, n_lines));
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
    if (cmp_delay_case < DELAY_MIN || cmp_delay_case > DELAY_MAX || ready_mode > 3 ||
        (n_records > 256 && n_records % 256 != 0)) begin
      fail_check($sformatf("case %s: exp.hex header out of range", name));
      finish_bench();
    end
    $display("case %s: D %0d, %0d PHY lines, %0d records, fail_ready mode %0d", name, cmp_delay_case,
             n_lines, n_records, ready_mode);
  endtask

  // ------------------------------------------------------------------
  // Configuration bus: requests go out one a cycle from a queue; every response must come exactly
  // CFG_LATENCY cycles after its request.
  // ------------------------------------------------------------------

  typedef struct {
    bit          we;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          id;
  } cfg_request_t;

  typedef struct {
    int          id;
    int          due;
    bit          we;
    logic [15:0] addr;
  } cfg_flight_t;

  cfg_request_t cfg_queue [$];
  cfg_flight_t  cfg_flight [$];
  bit           rsp_done [int];
  bit           rsp_err [int];
  logic [31:0]  rsp_rdata [int];
  int           cfg_next_id = 0;
  int           cfg_count = 0;

  function automatic int cfg_push(bit we, logic [15:0] addr, logic [31:0] wdata);
    cfg_request_t request;
    request.we = we;
    request.addr = addr;
    // a read carries data that must be ignored, never the zeros of an idle bus
    request.wdata = we ? wdata : (32'hC3A5_0000 ^ 32'(cfg_next_id * 32'h0001_0F0F));
    request.id = cfg_next_id;
    cfg_next_id = cfg_next_id + 1;
    cfg_queue.push_back(request);
    return request.id;
  endfunction

  task automatic cfg_wait(int id, output bit err, output logic [31:0] rdata);
    int limit;
    limit = cyc + 100000;
    while (!rsp_done.exists(id)) begin
      @(negedge pclk);
      if (cyc > limit) begin
        fail_check($sformatf("configuration request %0d never answered", id));
        finish_bench();
      end
    end
    err = rsp_err[id];
    rdata = rsp_rdata[id];
    rsp_done.delete(id);
    rsp_err.delete(id);
    rsp_rdata.delete(id);
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] wdata, bit expect_err = 1'b0);
    int id;
    bit err;
    logic [31:0] rdata;
    id = cfg_push(1'b1, addr, wdata);
    cfg_wait(id, err, rdata);
    if (err !== expect_err) begin
      fail_check($sformatf("write 0x%04h = 0x%08h: response error %0d, expected %0d", addr, wdata, err, expect_err));
    end
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] rdata, input bit expect_err = 1'b0);
    int id;
    bit err;
    id = cfg_push(1'b0, addr, '0);
    cfg_wait(id, err, rdata);
    if (err !== expect_err) begin
      fail_check($sformatf("read 0x%04h: response error %0d, expected %0d", addr, err, expect_err));
    end
  endtask

  task automatic cfg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
    if (rdata !== expected) begin
      fail_check($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", what, addr, rdata, expected));
    end
  endtask

  // wait until every queued request is answered
  task automatic cfg_drain();
    int limit;
    limit = cyc + 100000;
    while (cfg_queue.size() != 0 || cfg_flight.size() != 0) begin
      @(negedge pclk);
      if (cyc > limit) begin
        fail_check("configuration queue never drained");
        finish_bench();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run state, PHY loopback and fail stream
  // ------------------------------------------------------------------

  bit          stream_check = 1'b0;
  bit          idle_check = 1'b1;
  localparam int NOT_STARTED = 1 << 29;
  int          s_edge = NOT_STARTED;
  bit          rst_level = 1'b0;
  bit          start_request = 1'b0;
  bit          stop_request = 1'b0;
  logic [15:0] dq_history [64];
  logic [63:0] inject [int];
  logic [31:0] dut_trace [PHY_MAX];
  int          trace_len = 0;
  bit          collect = 1'b0;
  logic [127:0] records [$];
  int          ready_release = 0;
  int          phy_mismatches = 0;
  bit          prev_valid = 1'b0;
  bit          prev_ready = 1'b0;
  logic [127:0] prev_data = '0;

  initial begin
    foreach (dq_history[i]) dq_history[i] = '0;
  end

  function automatic string phy_text(logic [31:0] w);
    return $sformatf("ce_n %b cle %b ale %b we_n %b re_n %b wp_n %b dq %04h oe %b strobe %b",
                     w[1:0], w[3:2], w[5:4], w[7:6], w[9:8], w[11:10], w[27:12], w[28], w[29]);
  endfunction

  function automatic bit ready_pattern(int rel);
    case (ready_mode)
      0: return 1'b1;
      1: return (rel % 2) == 0;
      2: return (rel % 4) == 0;
      default: return rel >= ready_release;
    endcase
  endfunction

  // Observe the outputs after edge cyc, then drive the inputs for edge cyc + 1.
  always @(negedge pclk) begin
    int          k;
    logic [31:0] expected;
    logic [63:0] mask;
    bit          ready_next;

    // configuration responses
    if (!rst_at_edge) begin
      cfg_flight.delete();
    end
    if (cfg_flight.size() != 0 && cfg_flight[0].due == cyc) begin
      if (cfg_rsp !== 1'b1) begin
        fail_check($sformatf("no response %0d cycles after the request to 0x%04h", CFG_LATENCY, cfg_flight[0].addr));
      end else begin
        if (cfg_flight[0].we && !cfg_rsp_err && cfg_rsp_rdata !== 32'h0) begin
          fail_check($sformatf("write response to 0x%04h carries read data 0x%08h", cfg_flight[0].addr, cfg_rsp_rdata));
        end
      end
      rsp_done[cfg_flight[0].id] = 1'b1;
      rsp_err[cfg_flight[0].id] = cfg_rsp_err;
      rsp_rdata[cfg_flight[0].id] = cfg_rsp_rdata;
      void'(cfg_flight.pop_front());
    end else if (cfg_rsp !== 1'b0) begin
      fail_check("response without a request four cycles before");
    end

    // PHY outputs
    k = cyc - s_edge - 1;
    if (!rst_at_edge || ctl_phy_idle) begin
      if (phy_word !== IDLE_WORD) begin
        fail_check($sformatf("PHY outputs not idle in reset or clamp: %s", phy_text(phy_word)));
      end
      if (fail_valid !== 1'b0) begin
        fail_check("fail_valid high in reset or clamp");
      end
    end else if (stream_check) begin
      expected = (k < 0 || k >= n_lines) ? IDLE_WORD : phy_exp[k];
      if (k >= 0 && k < PHY_MAX) begin
        dut_trace[k] = phy_word;
        trace_len = k + 1;
      end
      if (phy_word !== expected) begin
        phy_mismatches = phy_mismatches + 1;
        fail_check($sformatf("PHY line %0d (edge S+%0d): got %s, expected %s", k, k + 1, phy_text(phy_word),
                             phy_text(expected)));
      end
    end else if (idle_check && phy_word !== IDLE_WORD) begin
      fail_check($sformatf("PHY outputs not idle while no program runs: %s", phy_text(phy_word)));
    end
    dq_history[cyc % 64] = phy_dq_out;

    // fail stream handshake rule: a record offered and not taken stays
    if (rst_at_edge && rst_recent >= 2 && !ctl_phy_idle && prev_valid && !prev_ready) begin
      if (fail_valid !== 1'b1 || fail_data !== prev_data) begin
        fail_check("fail_valid fell or fail_data changed before the record was taken");
      end
    end

    // fail_ready for the next edge
    if (stream_check || collect) begin
      ready_next = ready_pattern(cyc + 1 - s_edge);
    end else begin
      ready_next = 1'b1;
    end
    if (fail_valid === 1'b1 && ready_next && rst_at_edge && !ctl_phy_idle) begin
      if (!collect) begin
        fail_check($sformatf("fail record outside a run: %032h", fail_data));
      end
      records.push_back(fail_data);
    end
    prev_valid = fail_valid;
    prev_ready = ready_next;
    prev_data = fail_data;
    fail_ready <= ready_next;

    // read data for edge cyc + 1: loopback after CMP_DELAY, plus the injected errors
    mask = '0;
    if (inject.exists(cyc + 1 - s_edge)) begin
      mask = inject[cyc + 1 - s_edge];
    end
    phy_dq_in <= {4{dq_history[(cyc + 1 - cmp_delay_case + 64) % 64]}} ^ mask;

    // reset level for edge cyc + 1; a request queued during reset goes out in the first cycle after it
    rst_n <= rst_level;

    // configuration request for edge cyc + 1; the idle request fields are not zero on purpose
    if (cfg_queue.size() != 0 && rst_level) begin
      cfg_request_t request;
      cfg_flight_t  flight;
      request = cfg_queue.pop_front();
      cfg_req <= 1'b1;
      cfg_we <= request.we;
      cfg_addr <= request.addr;
      cfg_wdata <= request.wdata;
      flight.id = request.id;
      flight.due = cyc + CFG_LATENCY;
      flight.we = request.we;
      flight.addr = request.addr;
      cfg_flight.push_back(flight);
      cfg_count = cfg_count + 1;
    end else begin
      cfg_req <= 1'b0;
      cfg_we <= 1'b1;
      cfg_addr <= REG_CMP_MASK;
      cfg_wdata <= 32'hFFFF_FFFF;
    end

    // start and stop pulses
    ctl_start <= start_request;
    if (start_request) begin
      s_edge = cyc + 1;
      start_request = 1'b0;
    end
    ctl_stop <= stop_request;
    stop_request = 1'b0;

    // watchdog
    if (cyc > watchdog_limit) begin
      fail_check($sformatf("watchdog: no end after %0d cycles", watchdog_limit));
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Port rules that always hold
  // ------------------------------------------------------------------

  bit quiet_window;
  assign quiet_window = !rst_n || rst_recent < 6;

  assert property (@(posedge pclk) disable iff (quiet_window) cfg_rsp == $past(cfg_req, 4))
    else fail_check("assertion: configuration response latency is not four cycles");

  assert property (@(posedge pclk) disable iff (quiet_window) (cfg_rsp && $past(cfg_we, 4)) |-> cfg_rsp_rdata == 32'h0)
    else fail_check("assertion: write response with read data");

  assert property (@(posedge pclk) disable iff (quiet_window || ctl_phy_idle)
                   (fail_valid && !fail_ready) |=> (fail_valid && $stable(fail_data)))
    else fail_check("assertion: fail_valid fell or fail_data changed before the record was taken");

  assert property (@(posedge pclk) ctl_phy_idle |-> (phy_word == IDLE_WORD && !fail_valid))
    else fail_check("assertion: PHY outputs or fail_valid not idle while ctl_phy_idle is 1");

  assert property (@(posedge pclk) !rst_n |=> (phy_word == IDLE_WORD && !fail_valid && !cfg_rsp && !ctl_busy))
    else fail_check("assertion: outputs not idle after a reset edge");

  assert property (@(posedge pclk) disable iff (quiet_window) !ctl_busy |-> phy_word == IDLE_WORD)
    else fail_check("assertion: PHY outputs not idle while the slice is not busy");

  assert property (@(posedge pclk) disable iff (quiet_window) ctl_fail |-> ctl_busy || $past(ctl_fail))
    else fail_check("assertion: sticky fail flag rose while idle");

  // asynchronous clamp, checked between edges too
  always @(ctl_phy_idle or phy_word or fail_valid) begin
    if (ctl_phy_idle === 1'b1) begin
      #0.001;
      if (ctl_phy_idle === 1'b1 && (phy_word !== IDLE_WORD || fail_valid !== 1'b0)) begin
        fail_check($sformatf("clamp: outputs not idle while ctl_phy_idle is 1: %s fail_valid %b",
                             phy_text(phy_word), fail_valid));
      end
    end
  end

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(negedge pclk);
  endtask

  // synchronous reset for n edges; the spine clamps the PHY while it holds reset
  task automatic reset_slice(int n, bit with_clamp = 1'b1);
    @(negedge pclk);
    rst_level = 1'b0;
    if (with_clamp) begin
      ctl_phy_idle = 1'b1;
    end
    wait_cycles(n + 1);
    rst_level = 1'b1;
    wait_cycles(2);
    ctl_phy_idle = 1'b0;
  endtask

  // microcode and vector memory download through the lane registers, back to back
  task automatic download(int mc_words = 512, int vm_words = 256);
    for (int w = 0; w < mc_words; w++) begin
      for (int l = 0; l < 4; l++) begin
        void'(cfg_push(1'b1, MEM_MICROCODE + 16'(4 * w + l), mc_image[w][32 * l +: 32]));
      end
    end
    for (int v = 0; v < vm_words; v++) begin
      for (int l = 0; l < 2; l++) begin
        void'(cfg_push(1'b1, MEM_VECTOR + 16'(2 * v + l), vm_image[v][32 * l +: 32]));
      end
    end
    check_queue_ok("memory download");
  endtask

  // read every lane back, pipelined
  task automatic verify_memories(int mc_words = 512, int vm_words = 256);
    int ids [$];
    logic [31:0] expected [$];
    logic [15:0] addrs [$];
    bit err;
    logic [31:0] rdata;
    for (int w = 0; w < mc_words; w++) begin
      for (int l = 0; l < 4; l++) begin
        ids.push_back(cfg_push(1'b0, MEM_MICROCODE + 16'(4 * w + l), '0));
        expected.push_back(mc_image[w][32 * l +: 32]);
        addrs.push_back(MEM_MICROCODE + 16'(4 * w + l));
      end
    end
    for (int v = 0; v < vm_words; v++) begin
      for (int l = 0; l < 2; l++) begin
        ids.push_back(cfg_push(1'b0, MEM_VECTOR + 16'(2 * v + l), '0));
        expected.push_back(vm_image[v][32 * l +: 32]);
        addrs.push_back(MEM_VECTOR + 16'(2 * v + l));
      end
    end
    foreach (ids[i]) begin
      cfg_wait(ids[i], err, rdata);
      if (err || rdata !== expected[i]) begin
        fail_check($sformatf("memory read-back 0x%04h: err %0d data 0x%08h, expected 0x%08h", addrs[i], err, rdata,
                             expected[i]));
      end
    end
  endtask

  // every request in the queue must be accepted
  task automatic check_queue_ok(string what);
    int first;
    int last;
    bit err;
    logic [31:0] rdata;
    int refused;
    first = cfg_next_id - cfg_queue.size();
    last = cfg_next_id;
    refused = 0;
    for (int id = first; id < last; id++) begin
      cfg_wait(id, err, rdata);
      if (err) begin
        refused = refused + 1;
      end
    end
    if (refused != 0) begin
      fail_check($sformatf("%s: %0d requests refused", what, refused));
    end
  endtask

  task automatic apply_cfg();
    for (int i = 0; i < 128; i++) begin
      if (!cfg_list[i][63]) begin
        break;
      end
      void'(cfg_push(1'b1, cfg_list[i][47:32], cfg_list[i][31:0]));
    end
    check_queue_ok("register set-up from cfg.hex");
  endtask

  // start pulse sampled at edge S
  task automatic start_program();
    s_edge = NOT_STARTED;
    start_request = 1'b1;
    while (start_request) begin
      @(negedge pclk);
    end
    @(negedge pclk);
  endtask

  // ------------------------------------------------------------------
  // A case from the reference model
  // ------------------------------------------------------------------

  logic [31:0] result_regs [16];
  logic [31:0] cmp_cycles_before = '0;

  task automatic run_case(string name);
    int wait_until;
    int quiet;

    load_case(name);
    download();
    verify_memories();
    apply_cfg();
    cfg_read(REG_CMP_CYCLES, cmp_cycles_before);
    cfg_drain();

    // program
    load_injections();
    records.delete();
    trace_len = 0;
    collect = 1'b1;
    idle_check = 1'b0;
    stream_check = 1'b1;
    ready_release = end_cycles;
    watchdog_limit = cyc + end_cycles + n_lines + 20000;
    start_program();
    busy_profile_check();

    // end of program, then drain the fail stream
    wait_until = s_edge + end_cycles;
    if (wait_until < s_edge + n_lines + 1) begin
      wait_until = s_edge + n_lines + 1;
    end
    while (cyc < wait_until) begin
      @(negedge pclk);
    end
    quiet = 0;
    while (quiet < 16) begin
      @(negedge pclk);
      quiet = (fail_valid === 1'b1 || ctl_busy === 1'b1) ? 0 : quiet + 1;
    end
    read_results();
    compare_results(name);
    stream_check = 1'b0;
    idle_check = 1'b1;
    collect = 1'b0;
  endtask

  // the loaded case once more from its start, with records held back
  task automatic run_case_restart();
    load_injections();
    ready_mode = 3;
    ready_release = 1 << 30;
    start_program();
  endtask

  // busy from the start to the end of the expected program
  task automatic busy_profile_check();
    fork
      begin
        int start_seen;
        start_seen = s_edge;
        while (cyc < start_seen + 2) begin
          @(negedge pclk);
        end
        while (cyc < start_seen + end_cycles - 2) begin
          if (ctl_busy !== 1'b1) begin
            fail_check($sformatf("ctl_busy 0 at S+%0d, before the expected end S+%0d", cyc - start_seen, end_cycles));
            break;
          end
          @(negedge pclk);
        end
        while (cyc < start_seen + end_cycles + 2) begin
          @(negedge pclk);
        end
        if (ctl_busy !== 1'b0) begin
          fail_check($sformatf("ctl_busy still 1 at S+%0d, after the expected end S+%0d", cyc - start_seen, end_cycles));
        end
      end
    join_none
  endtask

  localparam logic [15:0] RESULT_ADDR [12] = '{REG_FAIL_COUNT0, REG_FAIL_COUNT0 + 16'd1, REG_FAIL_COUNT0 + 16'd2,
                                               REG_FAIL_COUNT0 + 16'd3, REG_CMP_CYCLES, REG_ISSUE_COUNT,
                                               REG_RUN_CYCLES, REG_DROP_COUNT, REG_STATUS, REG_DUT_FAILED,
                                               REG_DUT_EN, REG_FLAGS};
  localparam string RESULT_NAME [12] = '{"FAIL_COUNT0", "FAIL_COUNT1", "FAIL_COUNT2", "FAIL_COUNT3", "CMP_CYCLES",
                                         "ISSUE_COUNT", "RUN_CYCLES", "DROP_COUNT", "STATUS", "DUT_FAILED", "DUT_EN",
                                         "FLAGS"};

  task automatic read_results();
    int ids [12];
    bit err;
    for (int i = 0; i < 12; i++) begin
      ids[i] = cfg_push(1'b0, RESULT_ADDR[i], '0);
    end
    for (int i = 0; i < 12; i++) begin
      cfg_wait(ids[i], err, result_regs[i]);
      if (err) begin
        fail_check($sformatf("read of %s refused", RESULT_NAME[i]));
      end
    end
  endtask

  task automatic compare_results(string name);
    int remaining [logic [127:0]];
    logic [127:0] expected;
    int unexpected;
    for (int i = 0; i < 12; i++) begin
      if (result_regs[i] !== exp_val[4 + i]) begin
        fail_check($sformatf("case %s: %s = 0x%08h, expected 0x%08h", name, RESULT_NAME[i], result_regs[i],
                             exp_val[4 + i]));
      end
    end
    if (ctl_fail !== exp_val[12][ST_STICKY]) begin
      fail_check($sformatf("case %s: ctl_fail %b, expected the sticky flag %b", name, ctl_fail, exp_val[12][ST_STICKY]));
    end

    // Records as a set; the slice id field is this bench's strap. Line s of rec.hex is the record with sequence
    // number s; above 256 records each line stands for R / 256 identical ones. Dropped records never leave.
    for (int i = 0; i < ((n_records > 256) ? 256 : n_records); i++) begin
      expected = rec_exp[i];
      expected[R_SLICE +: 3] = ctl_slice_id;
      if (remaining.exists(expected)) begin
        remaining[expected] = remaining[expected] + ((n_records > 256) ? n_records / 256 : 1);
      end else begin
        remaining[expected] = (n_records > 256) ? n_records / 256 : 1;
      end
    end
    if (records.size() != n_records - int'(exp_val[11])) begin
      fail_check($sformatf("case %s: %0d records received, expected %0d made less %0d dropped", name, records.size(),
                           n_records, exp_val[11]));
    end
    unexpected = 0;
    foreach (records[i]) begin
      if (remaining.exists(records[i]) && remaining[records[i]] > 0) begin
        remaining[records[i]] = remaining[records[i]] - 1;
      end else begin
        unexpected = unexpected + 1;
        if (unexpected <= 5) begin
          fail_check($sformatf("case %s: unexpected fail record %032h", name, records[i]));
        end
      end
    end
    if (exp_val[11] == 0) begin
      foreach (remaining[r]) begin
        if (remaining[r] > 0) begin
          fail_check($sformatf("case %s: missing fail record %032h (%0d)", name, r, remaining[r]));
        end
      end
    end
    $display("case %s: %0d PHY lines compared, %0d mismatches, %0d records received, %0d expected", name, trace_len,
             phy_mismatches, records.size(), n_records);
  endtask

  // ------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------

  task automatic figure_checked_bits();
    longint delta;
    longint run;
    delta = longint'(result_regs[4]) - longint'(cmp_cycles_before);
    run = longint'(result_regs[6]);
    if (run <= 0) begin
      fail_check("checked_bits_per_cycle: RUN_CYCLES is 0");
      return;
    end
    $display("FIGURE checked_bits_per_cycle %0d", (64 * delta) / run);
  endtask

  task automatic figure_seq_bubbles();
    int first;
    int last;
    int vectors;
    longint bubbles;
    bubbles = longint'(result_regs[6]) - longint'(result_regs[5]);

    // cross-check against the vector stream: instructions issued back to back give vectors on consecutive lines
    first = -1;
    last = -1;
    vectors = 0;
    for (int k = 0; k < trace_len; k++) begin
      if (dut_trace[k] !== IDLE_WORD) begin
        if (first < 0) begin
          first = k;
        end
        last = k;
        vectors = vectors + 1;
      end
    end
    if (first != 5) begin
      fail_check($sformatf("seq_bubbles: first vector on line %0d, expected 5 (edge S+6)", first));
    end
    if (first >= 0 && longint'(last - first + 1) > longint'(result_regs[6])) begin
      fail_check($sformatf("seq_bubbles: vectors span %0d cycles, RUN_CYCLES %0d", last - first + 1, result_regs[6]));
    end
    if (first >= 0 && vectors == last - first + 1 && longint'(vectors) != longint'(result_regs[5])) begin
      fail_check($sformatf("seq_bubbles: %0d vectors back to back, ISSUE_COUNT %0d", vectors, result_regs[5]));
    end
    $display("FIGURE seq_bubbles %0d", bubbles);
  endtask

  // vector of the instruction at pc, as a packed PHY word and the mask of its fixed bits
  task automatic instruction_signature(int pc, output logic [31:0] word, output logic [31:0] mask);
    logic [127:0] inst;
    logic [63:0] vec;
    inst = mc_image[pc];
    if (inst[I_VSEL]) begin
      vec = vm_image[inst[I_VADDR +: 8]];
    end else begin
      vec = '0;
      vec[AVEC_W-1:0] = inst[I_AVEC +: AVEC_W];
      vec[V_BYTE0 +: 8] = inst[I_IMM +: 8];
      vec[V_BYTE1 +: 8] = inst[I_IMM + 8 +: 8];
    end
    word = {2'b00, vec[V_CMP], vec[V_DQ_OE], vec[V_BYTE1 +: 8], vec[V_BYTE0 +: 8], vec[11:0]};
    mask = 32'h3000_0FFF;
    if (vec[V_DQSRC0 +: 3] == DQ_OWN) begin
      mask[19:12] = 8'hFF;
    end
    if (vec[V_DQSRC1 +: 3] == DQ_OWN) begin
      mask[27:20] = 8'hFF;
    end
  endtask

  // From the edge u that samples the first injected error to the edge that loads the branch target,
  // found as its vector's first appearance at the PHY outputs (five edges after the load), both edges counted.
  task automatic figure_fail_to_branch();
    int branch_pc;
    int target_pc;
    int u_edge;
    int found;
    logic [31:0] sig;
    logic [31:0] sig_mask;
    logic [31:0] other;
    logic [31:0] other_mask;
    logic [127:0] inst;

    branch_pc = -1;
    target_pc = -1;
    for (int pc = 0; pc < 512; pc++) begin
      inst = mc_image[pc];
      if (inst[I_COND +: 3] == COND_FAIL && !inst[I_COND_INV]) begin
        if (inst[I_FLOW +: 4] == FLOW_JUMP || inst[I_FLOW +: 4] == FLOW_CALL) begin
          branch_pc = pc;
          target_pc = int'(inst[I_TARGET +: 9]);
          break;
        end
        if (inst[I_FLOW +: 4] == FLOW_WAIT) begin
          branch_pc = pc;
          target_pc = (pc + 1) % 512;
          break;
        end
      end
    end
    if (branch_pc < 0 || err_list[0] == '0) begin
      fail_check("fail_to_branch_cycles: the case has no branch on FAIL or no injected error");
      return;
    end
    instruction_signature(target_pc, sig, sig_mask);
    for (int pc = 0; pc < 512; pc++) begin
      if (pc != target_pc) begin
        instruction_signature(pc, other, other_mask);
        if ((other & sig_mask) == (sig & sig_mask) && mc_image[pc] != '0) begin
          fail_check($sformatf("fail_to_branch_cycles: the vector of PC %0d is not distinct from the target's", pc));
          return;
        end
      end
    end
    u_edge = int'(err_list[0][79:64]);
    found = -1;
    for (int k = u_edge; k < trace_len; k++) begin
      if ((dut_trace[k] & sig_mask) == (sig & sig_mask)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail_check($sformatf("fail_to_branch_cycles: target PC %0d never appeared after edge S+%0d", target_pc, u_edge));
      return;
    end
    // line k is the value after edge S+1+k; the target's PC was loaded five edges earlier
    if (exp_val[17] != 0 && (int'(exp_val[17]) != u_edge || int'(exp_val[18]) != found)) begin
      fail_check($sformatf("fail_to_branch_cycles: error at S+%0d, target on line %0d; the case says S+%0d, line %0d",
                           u_edge, found, exp_val[17], exp_val[18]));
    end
    $display("fail branch at PC %0d to %0d: error sampled at edge S+%0d, target vector after edge S+%0d", branch_pc,
             target_pc, u_edge, found + 1);
    $display("FIGURE fail_to_branch_cycles %0d", (found + 1 - 5) - u_edge + 1);
  endtask

  // ------------------------------------------------------------------
  // Hand-written programs for the register and reset runs
  // ------------------------------------------------------------------

  function automatic logic [127:0] inst_word(logic [3:0] flow, logic [2:0] cond, int target, logic [20:0] avec,
                                             logic [15:0] imm);
    logic [127:0] w;
    w = '0;
    w[I_FLOW +: 4] = flow;
    w[I_COND +: 3] = cond;
    w[I_TARGET +: 9] = 9'(target);
    w[I_AVEC +: AVEC_W] = avec;
    w[I_IMM +: 16] = imm;
    return w;
  endfunction

  task automatic write_word(int w, logic [127:0] value);
    mc_image[w] = value;
    for (int l = 0; l < 4; l++) begin
      void'(cfg_push(1'b1, MEM_MICROCODE + 16'(4 * w + l), value[32 * l +: 32]));
    end
    check_queue_ok("microcode write");
  endtask

  // wait until the fail link has been quiet for 16 cycles
  task automatic wait_fail_drain(int at_least);
    int quiet;
    int limit;
    wait_cycles(at_least);
    quiet = 0;
    limit = cyc + 20000;
    while (quiet < 16) begin
      @(negedge pclk);
      quiet = (fail_valid === 1'b1) ? 0 : quiet + 1;
      if (cyc > limit) begin
        fail_check("the fail stream never drains");
        break;
      end
    end
  endtask

  task automatic run_hand_program(int start_pc, int run_cycles_limit);
    cfg_write(REG_START_PC, 32'(start_pc));
    start_program();
    while (ctl_busy === 1'b1 || cyc < s_edge + 3) begin
      @(negedge pclk);
      if (cyc > s_edge + run_cycles_limit) begin
        fail_check($sformatf("program at %0d still busy after %0d cycles", start_pc, run_cycles_limit));
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // regs: resets, read/write, refusals, memory read-back, STATUS and STATUS_CLR
  // ------------------------------------------------------------------

  task automatic check_reset_values();
    cfg_expect(REG_ID, SLICE_ID_CODE + 32'(ctl_slice_id), "ID");
    cfg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    cfg_expect(REG_START_PC, 32'h0, "START_PC after reset");
    cfg_expect(REG_FLAGS, 32'h0, "FLAGS after reset");
    cfg_expect(REG_DUT_EN, 32'hF, "DUT_EN after reset");
    cfg_expect(REG_DUT_FAILED, 32'h0, "DUT_FAILED after reset");
    cfg_expect(REG_CMP_DELAY, 32'h2, "CMP_DELAY after reset");
    cfg_expect(REG_CMP_MASK, 32'h0, "CMP_MASK after reset");
    cfg_expect(REG_LFSR_TAPS, 32'h8020_0003, "LFSR_TAPS after reset");
    cfg_expect(REG_LFSR_SEED, 32'h1, "LFSR_SEED after reset");
    cfg_expect(REG_DG_BACKGROUND, 32'h0, "DG_BACKGROUND after reset");
    for (int a = 12; a <= 14; a++) begin
      cfg_expect(16'(a), 32'h0, "INV_MASK after reset");
    end
    for (int a = 16; a <= 21; a++) begin
      cfg_expect(16'(a), 32'h0, "BASE/STEP after reset");
    end
    for (int a = 24; a <= 31; a++) begin
      cfg_expect(16'(a), 32'h0, "count register after reset");
    end
    for (int p = 0; p < 44; p++) begin
      cfg_expect(REG_SCRAMBLE0 + 16'(p), 32'(p), "SCRAMBLE after reset");
    end
  endtask

  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
  } rw_t;

  task automatic check_read_write();
    rw_t rw [$];
    rw.push_back('{REG_START_PC, 32'h0000_01FF});
    rw.push_back('{REG_FLAGS, 32'h0000_000F});
    rw.push_back('{REG_DUT_EN, 32'h0000_000F});
    rw.push_back('{REG_CMP_MASK, 32'h0000_FFFF});
    rw.push_back('{REG_LFSR_TAPS, 32'hFFFF_FFFF});
    rw.push_back('{REG_LFSR_SEED, 32'hFFFF_FFFF});
    rw.push_back('{REG_DG_BACKGROUND, 32'h0000_00FF});
    rw.push_back('{REG_INV_MASK_COL, 32'h0000_FFFF});
    rw.push_back('{REG_INV_MASK_ROW, 32'h0000_FFFF});
    rw.push_back('{REG_INV_MASK_BLK, 32'h0000_0FFF});
    rw.push_back('{REG_ROW_BASE, 32'h0000_FFFF});
    rw.push_back('{REG_ROW_STEP, 32'h0000_FFFF});
    rw.push_back('{REG_COL_BASE, 32'h0000_FFFF});
    rw.push_back('{REG_COL_STEP, 32'h0000_FFFF});
    rw.push_back('{REG_BLK_BASE, 32'h0000_0FFF});
    rw.push_back('{REG_BLK_STEP, 32'h0000_0FFF});
    foreach (rw[i]) begin
      cfg_write(rw[i].addr, 32'hFFFF_FFFF);
      cfg_expect(rw[i].addr, rw[i].mask, "all ones written");
      cfg_write(rw[i].addr, 32'hA5C3_5A3C ^ 32'(i * 32'h0101_0101));
      cfg_expect(rw[i].addr, (32'hA5C3_5A3C ^ 32'(i * 32'h0101_0101)) & rw[i].mask, "pattern written");
    end

    // back-to-back writes and reads of different registers, every cycle
    begin
      int ids [$];
      bit err;
      logic [31:0] rdata;
      for (int i = 0; i < 6; i++) begin
        ids.push_back(cfg_push(1'b1, REG_ROW_BASE + 16'(i), 32'(16'h1111 * (i + 1))));
      end
      for (int i = 0; i < 6; i++) begin
        ids.push_back(cfg_push(1'b0, REG_ROW_BASE + 16'(i), '0));
      end
      foreach (ids[i]) begin
        cfg_wait(ids[i], err, rdata);
        if (err) begin
          fail_check("pipelined access refused");
        end
        if (i >= 6 && rdata !== (32'(16'h1111 * (i - 5)) & ((i >= 10) ? 32'h0FFF : 32'hFFFF))) begin
          fail_check($sformatf("pipelined read %0d: 0x%08h", i - 6, rdata));
        end
      end
      // a read directly behind a write to the same register sees the new value
      ids.delete();
      ids.push_back(cfg_push(1'b1, REG_CMP_MASK, 32'h0000_1234));
      ids.push_back(cfg_push(1'b0, REG_CMP_MASK, '0));
      ids.push_back(cfg_push(1'b1, REG_CMP_MASK, 32'h0000_4321));
      ids.push_back(cfg_push(1'b0, REG_CMP_MASK, '0));
      foreach (ids[i]) begin
        cfg_wait(ids[i], err, rdata);
        if (i == 1 && rdata !== 32'h1234) fail_check($sformatf("read after write: 0x%08h", rdata));
        if (i == 3 && rdata !== 32'h4321) fail_check($sformatf("read after write: 0x%08h", rdata));
      end
    end

    // CMP_DELAY range
    cfg_write(REG_CMP_DELAY, 32'd31);
    cfg_expect(REG_CMP_DELAY, 32'd31, "CMP_DELAY 31");
    cfg_write(REG_CMP_DELAY, 32'd1, 1'b1);
    cfg_write(REG_CMP_DELAY, 32'd0, 1'b1);
    cfg_expect(REG_CMP_DELAY, 32'd31, "CMP_DELAY after refused writes");
    cfg_write(REG_CMP_DELAY, 32'd2);
    cfg_expect(REG_CMP_DELAY, 32'd2, "CMP_DELAY 2");

    // SCRAMBLE fields and select range
    cfg_write(REG_SCRAMBLE0 + 16'd7, 32'hFFFF_EBEA);
    cfg_expect(REG_SCRAMBLE0 + 16'd7, 32'h0001_2B2A, "SCRAMBLE7 fields");
    cfg_write(REG_SCRAMBLE0 + 16'd7, 32'h0000_002C, 1'b1);
    cfg_write(REG_SCRAMBLE0 + 16'd7, 32'h0000_2C00, 1'b1);
    cfg_write(REG_SCRAMBLE0 + 16'd7, 32'h0000_3F3F, 1'b1);
    cfg_expect(REG_SCRAMBLE0 + 16'd7, 32'h0001_2B2A, "SCRAMBLE7 after refused writes");
    cfg_write(REG_SCRAMBLE0 + 16'd43, 32'h0001_002B);
    cfg_expect(REG_SCRAMBLE0 + 16'd43, 32'h0001_002B, "SCRAMBLE43");

    // every SCRAMBLE entry holds its own value, then its value before
    begin
      logic [31:0] earlier [44];
      logic [31:0] value;
      for (int p = 0; p < 44; p++) begin
        cfg_read(REG_SCRAMBLE0 + 16'(p), earlier[p]);
      end
      for (int p = 0; p < 44; p++) begin
        value = {15'b0, 1'(p % 3 == 1), 2'b00, 6'((5 * p + 1) % 44), 2'b00, 6'((7 * p + 3) % 44)};
        cfg_write(REG_SCRAMBLE0 + 16'(p), value);
      end
      for (int p = 0; p < 44; p++) begin
        value = {15'b0, 1'(p % 3 == 1), 2'b00, 6'((5 * p + 1) % 44), 2'b00, 6'((7 * p + 3) % 44)};
        cfg_expect(REG_SCRAMBLE0 + 16'(p), value, $sformatf("SCRAMBLE%0d", p));
      end
      for (int p = 0; p < 44; p++) begin
        cfg_write(REG_SCRAMBLE0 + 16'(p), earlier[p]);
      end
      for (int p = 0; p < 44; p++) begin
        cfg_expect(REG_SCRAMBLE0 + 16'(p), earlier[p], $sformatf("SCRAMBLE%0d restored", p));
      end
    end
  endtask

  task automatic check_refusals();
    logic [31:0] rdata;
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    unmapped = '{16'h000F, 16'h0016, 16'h0017, 16'h0020, 16'h0028, 16'h003F, 16'h006C, 16'h007F, 16'h0088,
                 16'h0108, 16'h0408, 16'h0FFF, 16'h1A00, 16'h1A08, 16'h2008, 16'h8008, 16'hFFFF};
    read_only = '{REG_ID, REG_STATUS, REG_DUT_FAILED, REG_ISSUE_COUNT, REG_RUN_CYCLES};
    cfg_write(REG_CMP_MASK, 32'h0000_00C3);
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'h0000_FFFF, 1'b1);
      cfg_read(unmapped[i], rdata, 1'b1);
    end
    cfg_expect(REG_CMP_MASK, 32'h0000_00C3, "CMP_MASK after refused writes elsewhere");
    foreach (read_only[i]) begin
      cfg_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    end
    cfg_expect(REG_ID, SLICE_ID_CODE + 32'(ctl_slice_id), "ID after a refused write");
    cfg_expect(REG_STATUS, 32'h0, "STATUS after a refused write");
    cfg_read(REG_STATUS_CLR, rdata, 1'b1);
    cfg_write(REG_STATUS_CLR, 32'h0);
    cfg_write(REG_CMP_MASK, 32'h0);
  endtask

  task automatic check_memory_words();
    int words [$];
    logic [127:0] value;
    logic [63:0] vvalue;
    words = '{0, 1, 170, 255, 256, 257, 341, 510, 511};
    foreach (words[i]) begin
      value = {32'(words[i]) ^ 32'hC001_D00D, 32'h1357_9BDF ^ 32'(words[i] << 9), 32'h2468_ACE0 + 32'(words[i]),
               ~32'(words[i])};
      mc_image[words[i]] = value;
      write_word(words[i], value);
    end
    foreach (words[i]) begin
      for (int l = 3; l >= 0; l--) begin
        cfg_expect(MEM_MICROCODE + 16'(4 * words[i] + l), mc_image[words[i]][32 * l +: 32], "microcode lane");
      end
    end
    foreach (words[i]) begin
      if (words[i] < 256) begin
        vvalue = {32'(words[i]) ^ 32'h0F0F_A5A5, ~(32'(words[i]) << 3)};
        vm_image[words[i]] = vvalue;
        cfg_write(MEM_VECTOR + 16'(2 * words[i]), vvalue[31:0]);
        cfg_write(MEM_VECTOR + 16'(2 * words[i] + 1), vvalue[63:32]);
      end
    end
    foreach (words[i]) begin
      if (words[i] < 256) begin
        cfg_expect(MEM_VECTOR + 16'(2 * words[i] + 1), vm_image[words[i]][63:32], "vector lane 1");
        cfg_expect(MEM_VECTOR + 16'(2 * words[i]), vm_image[words[i]][31:0], "vector lane 0");
      end
    end

    // reads of memory lanes between the staged lanes and the last lane leave the staging untouched
    begin
      logic [31:0] rdata;
      value = {32'h7E57_0001, 32'h7E57_0002, 32'h7E57_0003, 32'h7E57_0004};
      for (int l = 0; l < 3; l++) begin
        cfg_write(MEM_MICROCODE + 16'(4 * 300 + l), value[32 * l +: 32]);
        for (int r = 0; r < 3; r++) begin
          cfg_read(MEM_MICROCODE + 16'(4 * 0 + r), rdata);
          cfg_read(MEM_VECTOR + 16'(2 * 1), rdata);
        end
      end
      cfg_write(MEM_MICROCODE + 16'(4 * 300 + 3), value[127:96]);
      mc_image[300] = value;
      for (int l = 0; l < 4; l++) begin
        cfg_expect(MEM_MICROCODE + 16'(4 * 300 + l), value[32 * l +: 32], "microcode lane staged across reads");
      end
      vvalue = {32'h7E57_00A1, 32'h7E57_00A0};
      cfg_write(MEM_VECTOR + 16'(2 * 200), vvalue[31:0]);
      for (int r = 0; r < 2; r++) begin
        cfg_read(MEM_VECTOR + 16'(2 * 0 + r), rdata);
        cfg_read(MEM_MICROCODE + 16'(4 * 1), rdata);
      end
      cfg_write(MEM_VECTOR + 16'(2 * 200 + 1), vvalue[63:32]);
      vm_image[200] = vvalue;
      cfg_expect(MEM_VECTOR + 16'(2 * 200), vvalue[31:0], "vector lane 0 staged across reads");
      cfg_expect(MEM_VECTOR + 16'(2 * 200 + 1), vvalue[63:32], "vector lane 1 staged across reads");

      // the held lanes stay for the next word: a last-lane write alone repeats them
      cfg_write(MEM_VECTOR + 16'(2 * 201 + 1), 32'h7E57_00B1);
      vm_image[201] = {32'h7E57_00B1, vvalue[31:0]};
      cfg_expect(MEM_VECTOR + 16'(2 * 201), vvalue[31:0], "vector lane 0 held for the next word");
      cfg_expect(MEM_VECTOR + 16'(2 * 201 + 1), 32'h7E57_00B1, "vector lane 1 of the next word");
      cfg_write(MEM_MICROCODE + 16'(4 * 301 + 3), 32'h7E57_0005);
      mc_image[301] = {32'h7E57_0005, value[95:0]};
      for (int l = 0; l < 4; l++) begin
        cfg_expect(MEM_MICROCODE + 16'(4 * 301 + l), mc_image[301][32 * l +: 32],
                   "microcode lanes held for the next word");
      end
    end
  endtask

  // STATUS bits from short programs, and STATUS_CLR one bit at a time
  task automatic check_status();
    logic [31:0] rdata;
    logic [20:0] avec_write;
    logic [20:0] avec_read;

    // ce_n 00, cle 00, ale 00, we_n 01, re_n 11, wp_n 11, own bytes, oe
    avec_write = 21'h0;
    avec_write[V_WE_N +: 2] = 2'b01;
    avec_write[V_RE_N +: 2] = 2'b11;
    avec_write[V_WP_N +: 2] = 2'b11;
    avec_write[V_DQ_OE] = 1'b1;
    // read cycle comparing own bytes
    avec_read = 21'h0;
    avec_read[V_WE_N +: 2] = 2'b11;
    avec_read[V_RE_N +: 2] = 2'b10;
    avec_read[V_WP_N +: 2] = 2'b11;
    avec_read[V_CMP] = 1'b1;

    // program at 20: write, read with a fail on DUT 2 beat 1, halt
    write_word(20, inst_word(FLOW_NEXT, COND_ALWAYS, 0, avec_write, 16'hA55A));
    write_word(21, inst_word(FLOW_NEXT, COND_ALWAYS, 0, avec_read, 16'hA55A));
    write_word(22, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_write, 16'h0000));
    inject.delete();
    // PC 21 is loaded at edge S+2, its vector leaves at S+7 and its read data is sampled at S+7+D
    inject[7 + 2] = 64'h0000_0100_0000_0000;
    cmp_delay_case = 2;
    cfg_write(REG_CMP_DELAY, 32'd2);
    records.delete();
    collect = 1'b1;
    idle_check = 1'b0;
    ready_mode = 0;
    run_hand_program(20, 200);
    cfg_expect(REG_STATUS, 32'h0000_0022, "STATUS after HALT with a fail");
    cfg_expect(REG_ISSUE_COUNT, 32'd3, "ISSUE_COUNT");
    cfg_expect(REG_RUN_CYCLES, 32'd3, "RUN_CYCLES");
    cfg_expect(REG_CMP_CYCLES, 32'd1, "CMP_CYCLES");
    cfg_expect(REG_FAIL_COUNT0 + 16'd2, 32'd1, "FAIL_COUNT2");
    cfg_expect(REG_FAIL_COUNT0, 32'd0, "FAIL_COUNT0");
    cfg_expect(REG_DUT_FAILED, 32'h4, "DUT_FAILED");
    if (ctl_fail !== 1'b1) begin
      fail_check("ctl_fail not set after a fail");
    end
    wait_cycles(8);
    if (records.size() != 1) begin
      fail_check($sformatf("%0d fail records after one failing compare", records.size()));
    end else begin
      logic [127:0] r;
      r = 0;
      r[R_MAP +: 64] = 64'h0000_0100_0000_0000;
      r[R_ADDR +: 44] = '0;
      r[R_PC +: 9] = 9'd21;
      r[R_SLICE +: 3] = ctl_slice_id;
      r[R_SEQ +: 8] = 8'd0;
      if (records[0] !== r) begin
        fail_check($sformatf("fail record %032h, expected %032h", records[0], r));
      end
    end
    cfg_write(REG_STATUS_CLR, 32'h0000_0001);
    cfg_expect(REG_STATUS, 32'h0000_0022, "STATUS after clearing bit 0 (busy is not cleared)");
    cfg_write(REG_STATUS_CLR, 32'h0000_0002);
    cfg_expect(REG_STATUS, 32'h0000_0020, "STATUS after clearing done");
    cfg_write(REG_STATUS_CLR, 32'h0000_0020);
    cfg_expect(REG_STATUS, 32'h0000_0000, "STATUS after clearing sticky");
    if (ctl_fail !== 1'b0) begin
      fail_check("ctl_fail still set after STATUS_CLR");
    end
    cfg_write(REG_FAIL_COUNT0 + 16'd2, 32'h0);
    cfg_expect(REG_FAIL_COUNT0 + 16'd2, 32'h0, "FAIL_COUNT2 after a clearing write");
    cfg_write(REG_CMP_CYCLES, 32'h1234);
    cfg_expect(REG_CMP_CYCLES, 32'h0, "CMP_CYCLES after a clearing write");

    // program at 30: nine nested calls overflow the eight-entry stack
    for (int i = 0; i < 9; i++) begin
      write_word(30 + i, inst_word(FLOW_CALL, COND_ALWAYS, 31 + i, avec_write, 16'(i)));
    end
    write_word(39, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_write, 16'h0));
    inject.delete();
    run_hand_program(30, 200);
    cfg_expect(REG_STATUS, 32'h0000_0008, "STATUS after a stack overflow");
    cfg_expect(REG_ISSUE_COUNT, 32'd9, "ISSUE_COUNT after a stack overflow");

    // program at 50: a return on an empty stack; the start empties the stack and clears done and stopped only
    write_word(50, inst_word(FLOW_RETURN, COND_ALWAYS, 0, avec_write, 16'h0));
    write_word(51, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_write, 16'h0));
    run_hand_program(50, 200);
    cfg_expect(REG_STATUS, 32'h0000_0018, "STATUS after an underflow");
    cfg_expect(REG_ISSUE_COUNT, 32'd1, "ISSUE_COUNT after an underflow");
    cfg_write(REG_STATUS_CLR, 32'h0000_0008);
    cfg_expect(REG_STATUS, 32'h0000_0010, "STATUS after clearing overflow");
    cfg_write(REG_STATUS_CLR, 32'h0000_0010);
    cfg_expect(REG_STATUS, 32'h0000_0000, "STATUS after clearing underflow");

    // program at 60: waits on FLAG0; memory access is refused while busy, then ctl_stop ends it
    vm_image[5] = 64'h0000_0012_3456_789A;
    cfg_write(MEM_VECTOR + 16'd10, vm_image[5][31:0]);
    cfg_write(MEM_VECTOR + 16'd11, vm_image[5][63:32]);
    write_word(60, inst_word(FLOW_WAIT, COND_FLAG0, 0, avec_write, 16'h0));
    write_word(61, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_write, 16'h0));
    cfg_write(REG_START_PC, 32'd60);
    start_program();
    wait_cycles(4);
    cfg_expect(REG_STATUS, 32'h0000_0001, "STATUS while running");
    cfg_write(MEM_MICROCODE + 16'd4 * 16'd60 + 16'd3, 32'hDEAD_BEEF, 1'b1);
    cfg_write(MEM_MICROCODE + 16'd4 * 16'd200 + 16'd0, 32'hDEAD_BEEF, 1'b1);
    cfg_write(MEM_MICROCODE + 16'd4 * 16'd200 + 16'd3, 32'hDEAD_BEEF, 1'b1);
    cfg_read(MEM_MICROCODE + 16'd4 * 16'd60, rdata, 1'b1);
    cfg_write(MEM_VECTOR + 16'd2 * 16'd5 + 16'd1, 32'hDEAD_BEEF, 1'b1);
    cfg_read(MEM_VECTOR + 16'd2 * 16'd5, rdata, 1'b1);
    cfg_write(REG_CMP_MASK, 32'h0000_0F0F);
    cfg_expect(REG_CMP_MASK, 32'h0000_0F0F, "register write while running");
    cfg_write(REG_CMP_MASK, 32'h0);
    stop_request = 1'b1;
    while (ctl_busy === 1'b1) begin
      @(negedge pclk);
    end
    cfg_expect(REG_STATUS, 32'h0000_0004, "STATUS after ctl_stop");
    begin
      logic [31:0] issued;
      logic [31:0] cycles;
      cfg_read(REG_ISSUE_COUNT, issued);
      cfg_read(REG_RUN_CYCLES, cycles);
      if (issued !== cycles || issued < 32'd4) begin
        fail_check($sformatf("WAIT program: ISSUE_COUNT %0d, RUN_CYCLES %0d", issued, cycles));
      end
    end
    cfg_write(REG_STATUS_CLR, 32'h0000_0004);
    cfg_expect(REG_STATUS, 32'h0000_0000, "STATUS after clearing stopped");
    for (int l = 3; l >= 0; l--) begin
      cfg_expect(MEM_MICROCODE + 16'(4 * 60 + l), mc_image[60][32 * l +: 32], "microcode after refused writes");
    end
    cfg_expect(MEM_VECTOR + 16'd10, vm_image[5][31:0], "vector word after a refused write");

    // the same program released by a FLAGS write, which ends it with HALT
    cfg_write(REG_START_PC, 32'd60);
    start_program();
    wait_cycles(6);
    cfg_write(REG_FLAGS, 32'h1);
    while (ctl_busy === 1'b1) begin
      @(negedge pclk);
    end
    cfg_expect(REG_STATUS, 32'h0000_0002, "STATUS after a WAIT released by FLAG0");
    cfg_write(REG_FLAGS, 32'h0);
    cfg_write(REG_STATUS_CLR, 32'h0000_007E);
    cfg_expect(REG_STATUS, 32'h0000_0000, "STATUS after clearing all");

    // program at 70: 300 failing compares with fail_ready low overflow the fail log
    begin
      logic [127:0] w;
      logic [31:0] drops;
      logic [31:0] fails;
      w = inst_word(FLOW_NEXT, COND_ALWAYS, 0, avec_write, 16'h0);
      w[I_LOOP_LOAD] = 1'b1;
      w[I_COUNT +: 24] = 24'd299;
      write_word(70, w);
      w = inst_word(FLOW_LOOP, COND_ALWAYS, 0, avec_read, 16'h00FF);
      write_word(71, w);
      write_word(72, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_write, 16'h0));
      inject.delete();
      for (int i = 0; i < 300; i++) begin
        inject[9 + i] = 64'h0000_0000_0000_0001;
      end
      records.delete();
      ready_mode = 3;
      ready_release = 400;
      run_hand_program(70, 1000);
      cfg_read(REG_DROP_COUNT, drops);
      cfg_read(REG_FAIL_COUNT0, fails);
      cfg_read(REG_STATUS, rdata);
      if (fails !== 32'd300) begin
        fail_check($sformatf("FAIL_COUNT0 %0d after 300 failing compares", fails));
      end
      if (drops == 0 || drops > 300 - 256 || rdata !== 32'h0000_0062) begin
        fail_check($sformatf("log overflow: DROP_COUNT %0d, STATUS 0x%08h", drops, rdata));
      end
      wait_fail_drain(400);
      if (records.size() + int'(drops) != 300) begin
        fail_check($sformatf("log overflow: %0d records taken + %0d dropped != 300", records.size(), drops));
      end
      cfg_write(REG_STATUS_CLR, 32'h0000_0040);
      cfg_expect(REG_STATUS, 32'h0000_0022, "STATUS after clearing log overflow");
      cfg_write(REG_DROP_COUNT, 32'h0);
      cfg_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a clearing write");
    end
    collect = 1'b0;
    idle_check = 1'b1;
  endtask

  task automatic run_regs();
    check_reset_values();
    check_read_write();
    check_refusals();
    reset_slice(3);
    check_reset_values();
    foreach (mc_image[i]) mc_image[i] = '0;
    foreach (vm_image[i]) vm_image[i] = '0;
    check_memory_words();
    check_status();
    check_same_cycle();
  endtask

  // ------------------------------------------------------------------
  // A host write and an instruction on one register in one cycle. Each program waits in a WAIT whose every issue
  // repeats the instruction's action, so the host write lands in a cycle with that action; had the host won at
  // its edge, the WAIT's condition would see it in the next cycle and the program would end with HALT (done).
  // With the instruction's action winning the program waits on until ctl_stop (stopped).
  // ------------------------------------------------------------------

  task automatic same_cycle_run(int start_pc, logic [15:0] addr, logic [31:0] wdata, string what);
    cfg_write(REG_START_PC, 32'(start_pc));
    start_program();
    wait_cycles(40);
    cfg_write(addr, wdata);
    wait_cycles(60);
    if (ctl_busy !== 1'b1) begin
      fail_check($sformatf("%s: the host write won over the instruction in their common cycle", what));
    end
    stop_request = 1'b1;
    while (ctl_busy === 1'b1) begin
      @(negedge pclk);
    end
  endtask

  task automatic check_same_cycle();
    logic [127:0] w;
    logic [20:0] avec_quiet;
    logic [20:0] avec_read;
    avec_quiet = 21'h0;
    avec_quiet[V_CE_N +: 2] = 2'b11;
    avec_quiet[V_WE_N +: 2] = 2'b11;
    avec_quiet[V_RE_N +: 2] = 2'b11;
    avec_read = avec_quiet;
    avec_read[V_CE_N +: 2] = 2'b00;
    avec_read[V_RE_N +: 2] = 2'b10;
    avec_read[V_CMP] = 1'b1;
    idle_check = 1'b0;
    cmp_delay_case = 2;
    cfg_write(REG_CMP_DELAY, 32'd2);
    inject.delete();

    // FLAG1 cleared by every issue, set by the host: the clear wins, FLAG2 takes the host's value
    w = inst_word(FLOW_WAIT, COND_FLAG1, 0, avec_quiet, 16'h0100);
    w[I_FLAG_CLR +: 4] = 4'h2;
    write_word(100, w);
    write_word(101, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_quiet, 16'h0101));
    cfg_write(REG_FLAGS, 32'h0);
    same_cycle_run(100, REG_FLAGS, 32'h6, "FLAGS write against flag_clr");
    cfg_expect(REG_STATUS, 32'h4, "STATUS after FLAGS against flag_clr");
    cfg_expect(REG_FLAGS, 32'h4, "FLAGS after FLAGS against flag_clr");

    // FLAG0 set by every issue, cleared by the host: the set wins
    w = inst_word(FLOW_WAIT, COND_FLAG0, 0, avec_quiet, 16'h0104);
    w[I_COND_INV] = 1'b1;
    w[I_FLAG_SET +: 4] = 4'h1;
    write_word(104, w);
    write_word(105, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_quiet, 16'h0105));
    cfg_write(REG_FLAGS, 32'h1);
    same_cycle_run(104, REG_FLAGS, 32'h8, "FLAGS write against flag_set");
    cfg_expect(REG_STATUS, 32'h4, "STATUS after FLAGS against flag_set");
    cfg_expect(REG_FLAGS, 32'h9, "FLAGS after FLAGS against flag_set");
    cfg_write(REG_FLAGS, 32'h0);

    // the sticky flag set by a fail in every cycle, cleared by STATUS_CLR: it stays set
    w = inst_word(FLOW_NEXT, COND_ALWAYS, 0, avec_read, 16'h0108);
    w[I_LOOP_LOAD] = 1'b1;
    w[I_COUNT +: 24] = 24'd19;
    write_word(108, w);
    write_word(109, inst_word(FLOW_LOOP, COND_ALWAYS, 0, avec_read, 16'h0109));
    w = inst_word(FLOW_WAIT, COND_STICKY, 0, avec_read, 16'h010A);
    w[I_COND_INV] = 1'b1;
    write_word(110, w);
    write_word(111, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_quiet, 16'h010B));
    for (int k = 9; k < 400; k++) begin
      inject[k] = 64'h0000_0000_0000_0001;
    end
    records.delete();
    collect = 1'b1;
    same_cycle_run(108, REG_STATUS_CLR, 32'h20, "STATUS_CLR against the sticky fail");
    cfg_expect(REG_STATUS, 32'h24, "STATUS after STATUS_CLR against the sticky fail");
    wait_fail_drain(16);

    // DUT_EN written to 0xF while every issue drops DUT 2, which fails in every cycle: the drop wins, so DUT 2
    // never counts and the sticky flag stays clear
    inject.delete();
    for (int k = 9; k < 400; k++) begin
      inject[k] = 64'h0000_0100_0000_0000;
    end
    w = inst_word(FLOW_NEXT, COND_ALWAYS, 0, avec_read, 16'h0110);
    w[I_LOOP_LOAD] = 1'b1;
    w[I_COUNT +: 24] = 24'd19;
    w[I_DUT_DROP] = 1'b1;
    write_word(112, w);
    w = inst_word(FLOW_LOOP, COND_ALWAYS, 0, avec_read, 16'h0111);
    w[I_DUT_DROP] = 1'b1;
    write_word(113, w);
    w = inst_word(FLOW_NEXT, COND_ALWAYS, 0, avec_read, 16'h0112);
    w[I_DUT_DROP] = 1'b1;
    w[I_CLR_STICKY] = 1'b1;
    write_word(114, w);
    w = inst_word(FLOW_WAIT, COND_STICKY, 0, avec_read, 16'h0113);
    w[I_DUT_DROP] = 1'b1;
    write_word(115, w);
    write_word(116, inst_word(FLOW_HALT, COND_ALWAYS, 0, avec_quiet, 16'h0114));
    same_cycle_run(112, REG_DUT_EN, 32'hF, "DUT_EN write against dut_drop");
    cfg_expect(REG_STATUS, 32'h4, "STATUS after DUT_EN against dut_drop");
    cfg_expect(REG_DUT_EN, 32'hB, "DUT_EN after DUT_EN against dut_drop");
    cfg_expect(REG_DUT_FAILED, 32'h4, "DUT_FAILED after DUT_EN against dut_drop");
    wait_fail_drain(16);
    cfg_write(REG_DUT_EN, 32'hF);
    cfg_write(REG_STATUS_CLR, 32'h7E);
    inject.delete();
    records.delete();
    collect = 1'b0;
    idle_check = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // resets: reset in mid-run, an access in the first cycle after reset, the asynchronous clamp
  // ------------------------------------------------------------------

  task automatic run_resets(string name);
    logic [31:0] held_word;
    logic        held_valid;
    logic [31:0] rdata;
    int          id;
    bit          err;

    // a first start of the case, with records held back
    load_case(name);
    download();
    apply_cfg();
    load_injections();
    records.delete();
    collect = 1'b1;
    idle_check = 1'b0;
    ready_mode = 3;
    ready_release = 1 << 30;
    start_program();

    // clamp pulses between clock edges all through the program, on every kind of vector it sends
    begin
      logic [31:0] seen;
      int pulses;
      seen = '0;
      pulses = 0;
      while (cyc < s_edge + n_lines - 10) begin
        @(negedge pclk);
        if ((cyc % 3) == 0) begin
          #(period_ns / 8.0);
          held_word = phy_word;
          held_valid = fail_valid;
          seen = seen | (held_word ^ IDLE_WORD);
          ctl_phy_idle = 1'b1;
          #(period_ns / 8.0);
          if (phy_word !== IDLE_WORD || fail_valid !== 1'b0) begin
            fail_check($sformatf("clamp pulse: %s fail_valid %b", phy_text(phy_word), fail_valid));
          end
          ctl_phy_idle = 1'b0;
          #(period_ns / 16.0);
          if (phy_word !== held_word || fail_valid !== held_valid) begin
            fail_check("clamp pulse: outputs did not return to their register values");
          end
          pulses = pulses + 1;
        end
      end
      $display("%0d clamp pulses; PHY bits seen away from idle: %08h", pulses, seen);
    end
    wait_cycles(20);
    records.delete();
    run_case_restart();

    // the clamp with the clock stopped, once with vectors on the pins and once with a record offered
    for (int stop = 0; stop < 2; stop++) begin
      if (stop == 0) begin
        wait_cycles(20);
      end else begin
        while (fail_valid !== 1'b1 && cyc < s_edge + n_lines + 20) begin
          @(negedge pclk);
        end
      end
      clock_run = 1'b0;
      #(period_ns * 2.0);
      held_word = phy_word;
      held_valid = fail_valid;
      $display("clock stopped at S+%0d: PHY %s, fail_valid %b", cyc - s_edge, phy_text(held_word), held_valid);
      if ((stop == 0 && held_word === IDLE_WORD) || (stop == 1 && held_valid !== 1'b1)) begin
        fail_check("clamp test: nothing to clamp when the clock stopped");
      end
      ctl_phy_idle = 1'b1;
      #0.01;
      if (phy_word !== IDLE_WORD || fail_valid !== 1'b0) begin
        fail_check($sformatf("clamp with the clock stopped: %s fail_valid %b", phy_text(phy_word), fail_valid));
      end
      #(period_ns * 5.0);
      if (phy_word !== IDLE_WORD || fail_valid !== 1'b0) begin
        fail_check("clamp did not hold with the clock stopped");
      end
      ctl_phy_idle = 1'b0;
      #0.01;
      if (phy_word !== held_word || fail_valid !== held_valid) begin
        fail_check("outputs did not return to their register values when the clamp was released");
      end
      clock_run = 1'b1;
      wait_cycles(5);
    end

    // synchronous reset in mid-run, without the clamp
    @(negedge pclk);
    rst_level = 1'b0;
    wait_cycles(4);
    if (phy_word !== IDLE_WORD || fail_valid !== 1'b0 || ctl_busy !== 1'b0) begin
      fail_check("outputs not idle during a reset in mid-run");
    end
    records.delete();
    ready_mode = 0;

    // release, with a request in the first cycle after the reset ends
    id = cfg_push(1'b0, REG_ID, '0);
    void'(cfg_push(1'b1, REG_CMP_MASK, 32'h0000_5AA5));
    void'(cfg_push(1'b0, REG_CMP_MASK, '0));
    rst_level = 1'b1;
    @(negedge pclk);
    if (rst_n !== 1'b1 || cfg_req !== 1'b1) begin
      fail_check("bench: request not in the first cycle after reset");
    end
    cfg_wait(id, err, rdata);
    if (err || rdata !== SLICE_ID_CODE + 32'(ctl_slice_id)) begin
      fail_check($sformatf("ID read in the first cycle after reset: err %0d data 0x%08h", err, rdata));
    end
    cfg_wait(id + 1, err, rdata);
    if (err) fail_check("write in the second cycle after reset refused");
    cfg_wait(id + 2, err, rdata);
    if (err || rdata !== 32'h0000_5AA5) begin
      fail_check($sformatf("CMP_MASK read back after reset: err %0d data 0x%08h", err, rdata));
    end
    cfg_expect(REG_STATUS, 32'h0, "STATUS after a reset in mid-run");
    cfg_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a reset in mid-run");
    cfg_expect(REG_CMP_DELAY, 32'h2, "CMP_DELAY after a reset in mid-run");
    wait_cycles(40);
    if (records.size() != 0) begin
      fail_check("fail records after a reset");
    end
    collect = 1'b0;
    idle_check = 1'b1;
    wait_cycles(10);

    // one-cycle resets while requests go out in every cycle: no request from before a reset is answered after it
    for (int offset = 1; offset <= 5; offset++) begin
      for (int i = 0; i < 12; i++) begin
        void'(cfg_push(1'(i % 2), (i % 2) ? REG_ROW_BASE : REG_ID, 32'(i)));
      end
      wait_cycles(offset);
      rst_level = 1'b0;
      wait_cycles(1);
      rst_level = 1'b1;
      cfg_drain();
      wait_cycles(8);
    end
    cfg_expect(REG_ID, SLICE_ID_CODE + 32'(ctl_slice_id), "ID after one-cycle resets");

    // a clean restart of the whole case
    phy_mismatches = 0;
    run_case(name);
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
      $error("apg_slice_tb: %0d checks failed", errors);
    end
    $finish;
  endtask

  // time limit as a second watchdog, in case the clock stops
  initial begin
    #(2000000.0);
    fail_check("watchdog: time limit");
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "resets") begin
      case_name = "program_verify";
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vectors=%s", vector_root));
    $display("apg_slice_tb: test %s, pclk period %f ns", test_name, period_ns);
    if (test_name == "") begin
      fail_check("no +test= given");
      finish_bench();
    end

    reset_slice(6);
    wait_cycles(4);

    if (test_name == "regs") begin
      run_regs();
    end else if (test_name == "resets") begin
      run_resets(case_name);
    end else begin
      run_case(case_name);
      if (test_name == "workload") begin
        figure_checked_bits();
      end
      if (test_name == "fail_branch") begin
        figure_fail_to_branch();
      end
      if (test_name == "flow") begin
        figure_seq_bubbles();
      end
    end
    wait_cycles(8);
    finish_bench();
  end

endmodule
