// AXI4-Lite slave of the spine and its aclk registers.
// Each channel is captured in its own holding register; one request is handled at a time,
// a complete write before a waiting read. Spine registers 0 to 3 are answered here at once.
// A request for pclk (a slice, the broadcast target or spine registers 4 to 7) is admitted
// only while pclk is ready, crosses to pclk through an asynchronous FIFO with a sequence tag,
// and is answered by the response with the same tag, or with SLVERR after 256 aclk cycles
// without one. Responses with any other tag are late ones and are dropped.
module apg_axil
  import apg_pkg::*;
#(
  parameter int N_SLICES = 8
) (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        pclk_ready,

  // AXI4-Lite
  // Byte address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0] s_axi_awaddr,
  input  logic [21:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // PLL registers
  output logic        pll_en,
  output logic [15:0] pll_cfg,
  input  logic        pll_en_seen,
  input  logic        pll_lock,

  // pclk side of the crossings
  input  logic        pclk,
  input  logic        pclk_rst_n,
  output logic        req_valid,
  input  logic        req_pop,
  output logic [3:0]  req_tag,
  output logic        req_we,
  output logic [3:0]  req_target,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_push,
  input  logic [3:0]  rsp_tag,
  input  logic        rsp_err,
  input  logic [31:0] rsp_rdata
);

  localparam int REQ_W = 4 + 1 + 4 + 16 + 32;
  localparam int RSP_W = 4 + 1 + 32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESP
  } state_t;

  state_t      state_q;
  logic        aw_full_q;
  logic [21:2] aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_full_q;
  logic [21:2] ar_addr_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [3:0]  tag_q;
  logic [7:0]  wait_q;
  logic        wait_write_q;
  logic        pll_en_q;
  logic [15:0] pll_cfg_q;

  logic        take_write;
  logic        take_read;
  logic        take;
  logic [21:2] addr;
  logic [3:0]  target;
  logic [15:0] reg_addr;
  logic        spine;
  logic        spine_aclk;
  logic        to_pclk;
  logic        bad_strobe;
  logic        bad_target;
  logic        en_pending;
  logic        bad_local;
  logic        refuse;
  logic        local_access;
  logic        push;
  logic [31:0] local_rdata;
  logic        req_full;
  logic        fifo_rst_n;
  logic        rsp_valid;
  logic [3:0]  rsp_tag_aclk;
  logic        rsp_err_aclk;
  logic [31:0] rsp_rdata_aclk;
  logic        answer;
  logic        timeout;
  logic        done;

  // channel holding registers
  // Ready is low in reset and while the channel holds a request. It falls with the
  // reset synchronizer's asynchronous clear, so nothing is taken once rst_n is low.
  assign s_axi_awready = rst_n & !aw_full_q;
  assign s_axi_wready = rst_n & !w_full_q;
  assign s_axi_arready = rst_n & !ar_full_q;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      aw_addr_q <= 20'h0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      aw_full_q <= 1'b1;
      aw_addr_q <= s_axi_awaddr[21:2];
    end else if (take_write) begin
      aw_full_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      w_full_q <= 1'b0;
      w_data_q <= 32'h0;
      w_strb_q <= 4'h0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      w_full_q <= 1'b1;
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end else if (take_write) begin
      w_full_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ar_full_q <= 1'b0;
      ar_addr_q <= 20'h0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      ar_full_q <= 1'b1;
      ar_addr_q <= s_axi_araddr[21:2];
    end else if (take_read) begin
      ar_full_q <= 1'b0;
    end
  end

  // request choice: a complete write goes before a read
  assign take_write = (state_q == IDLE) & aw_full_q & w_full_q;
  assign take_read = (state_q == IDLE) & ar_full_q & !(aw_full_q & w_full_q);
  assign take = take_write | take_read;

  // decode
  assign addr = take_write ? aw_addr_q : ar_addr_q;
  assign target = addr[21:18];
  assign reg_addr = addr[17:2];
  assign spine = (target == TARGET_SPINE);
  assign spine_aclk = spine & (reg_addr <= GREG_PLL_STATUS);
  assign to_pclk = !target[3]
                 | (target == TARGET_BROADCAST)
                 | (spine & (reg_addr >= GREG_SLICE_EN) & (reg_addr <= GREG_SLICE_STATUS));
  assign bad_strobe = take_write & (w_strb_q != 4'hF);
  assign bad_target = !to_pclk & !spine_aclk;

  // PLL register rules
  // A write waits until the last enable written is seen at the PLL; the
  // configuration is also locked while the enable is set.
  assign en_pending = (pll_en_seen != pll_en_q);

  always_comb begin
    bad_local = 1'b0;
    if (take_write) begin
      case (reg_addr)
        GREG_ID:         bad_local = 1'b1;
        GREG_PLL_CFG:    bad_local = pll_en_q | en_pending;
        GREG_PLL_CTL:    bad_local = en_pending;
        GREG_PLL_STATUS: bad_local = 1'b1;
        default:         bad_local = 1'b0;
      endcase
    end
  end

  always_comb begin
    case (reg_addr)
      GREG_ID:         local_rdata = SPINE_ID_CODE + 32'(N_SLICES);
      GREG_PLL_CFG:    local_rdata = {16'h0, pll_cfg_q};
      GREG_PLL_CTL:    local_rdata = {31'h0, pll_en_q};
      GREG_PLL_STATUS: local_rdata = {29'h0, pclk_ready, pll_en_seen, pll_lock};
      default:         local_rdata = 32'h0;
    endcase
  end

  // admission
  // A pclk-bound request is refused at once while pclk is not ready, so nothing
  // waits in a crossing whose pclk half is in reset.
  assign refuse = bad_strobe
                | bad_target
                | (spine_aclk & bad_local)
                | (to_pclk & (!pclk_ready | req_full));
  assign local_access = take & !refuse & spine_aclk;
  assign push = take & !refuse & to_pclk;

  // aclk registers
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      pll_cfg_q <= 16'h0000;
      pll_en_q <= 1'b0;
    end else if (local_access && take_write) begin
      if (reg_addr == GREG_PLL_CFG) begin
        pll_cfg_q <= w_data_q[15:0];
      end
      if (reg_addr == GREG_PLL_CTL) begin
        pll_en_q <= w_data_q[0];
      end
    end
  end

  assign pll_en = pll_en_q;
  assign pll_cfg = pll_cfg_q;

  // crossings
  assign fifo_rst_n = rst_n & pclk_ready;

  apg_afifo #(
    .WIDTH  (REQ_W),
    .ADDR_W (2)
  ) u_req_fifo (
    .wclk   (aclk),
    .wrst_n (fifo_rst_n),
    .push   (push),
    .wdata  ({tag_q, take_write, target, reg_addr, w_data_q}),
    .full   (req_full),
    .rclk   (pclk),
    .rrst_n (pclk_rst_n),
    .pop    (req_pop),
    .rvalid (req_valid),
    .rdata  ({req_tag, req_we, req_target, req_addr, req_wdata})
  );

  // The pclk side answers each request once, at a fixed latency, and the aclk side
  // waits for one request at a time, so the response FIFO never fills and its full
  // flag is left open.
  apg_afifo #(
    .WIDTH  (RSP_W),
    .ADDR_W (2)
  ) u_rsp_fifo (
    .wclk   (pclk),
    .wrst_n (pclk_rst_n),
    .push   (rsp_push),
    .wdata  ({rsp_tag, rsp_err, rsp_rdata}),
    /* verilator lint_off PINCONNECTEMPTY */
    .full   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rclk   (aclk),
    .rrst_n (fifo_rst_n),
    .pop    (rsp_valid),
    .rvalid (rsp_valid),
    .rdata  ({rsp_tag_aclk, rsp_err_aclk, rsp_rdata_aclk})
  );

  // response wait
  // Every response is popped; only the one with the current tag is taken.
  assign answer = (state_q == WAIT) & rsp_valid & (rsp_tag_aclk == tag_q);
  assign timeout = (state_q == WAIT) & !answer & (wait_q == 8'hFF);
  assign done = (bvalid_q & s_axi_bready) | (rvalid_q & s_axi_rready);

  // control and response
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      tag_q <= 4'h0;
      wait_q <= 8'h00;
      wait_write_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
      rvalid_q <= 1'b0;
      rdata_q <= 32'h0;
      rresp_q <= OKAY;
    end else begin
      case (state_q)
        IDLE: begin
          if (push) begin
            state_q <= WAIT;
            wait_q <= 8'h00;
            wait_write_q <= take_write;
          end else if (take) begin
            state_q <= RESP;
            bvalid_q <= take_write;
            bresp_q <= refuse ? SLVERR : OKAY;
            rvalid_q <= take_read;
            rdata_q <= refuse ? 32'h0 : local_rdata;
            rresp_q <= refuse ? SLVERR : OKAY;
          end
        end
        WAIT: begin
          wait_q <= wait_q + 8'h01;
          if (answer || timeout) begin
            state_q <= RESP;
            tag_q <= tag_q + 4'h1;
            bvalid_q <= wait_write_q;
            bresp_q <= (timeout || rsp_err_aclk) ? SLVERR : OKAY;
            rvalid_q <= !wait_write_q;
            rdata_q <= timeout ? 32'h0 : rsp_rdata_aclk;
            rresp_q <= (timeout || rsp_err_aclk) ? SLVERR : OKAY;
          end
        end
        default: begin
          if (done) begin
            state_q <= IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

endmodule
