// Register and download distribution on pclk, from the west end to every slice column.
// A request is taken from the crossing each cycle and runs east through one register per
// column; each column's north and south slices see it there. A column's answer is delayed
// by two cycles for every column east of it and then joins a westward return chain of one
// register per column, so every slice answers at the same latency and a broadcast returns
// its slices' answers combined in one cycle. The tag of every request, and the whole of
// refused and spine-register requests, run beside this in a west-end line of equal length;
// the spine's pclk registers are read and written at its end, so all answers stay in order.
module apg_dist
  import apg_pkg::*;
#(
  parameter int N_SLICES = 8
) (
  input  logic                     pclk,
  input  logic                     rst_n,
  input  logic [N_SLICES/2-1:0]    col_rst_n,

  // request crossing
  input  logic                     req_valid,
  output logic                     req_pop,
  input  logic [3:0]               req_tag,
  input  logic                     req_we,
  input  logic [3:0]               req_target,
  input  logic [15:0]              req_addr,
  input  logic [31:0]              req_wdata,

  // response crossing
  output logic                     rsp_push,
  output logic [3:0]               rsp_tag,
  output logic                     rsp_err,
  output logic [31:0]              rsp_rdata,

  // slice configuration buses, request data shared by a column's two slices
  output logic [N_SLICES-1:0]      cfg_req,
  output logic [N_SLICES/2-1:0]    cfg_we,
  output logic [N_SLICES/2-1:0][15:0] cfg_addr,
  output logic [N_SLICES/2-1:0][31:0] cfg_wdata,
  input  logic [N_SLICES-1:0]      cfg_rsp,
  input  logic [N_SLICES-1:0]      cfg_rsp_err,
  input  logic [N_SLICES-1:0][31:0] cfg_rsp_rdata,

  // slice status
  input  logic [N_SLICES-1:0]      slice_busy,
  input  logic [N_SLICES-1:0]      slice_fail,

  // lockstep control
  output logic [N_SLICES-1:0]      slice_en,
  output logic                     start,
  output logic                     stop
);

  localparam int COLS = N_SLICES / 2;
  localparam int LAST = COLS - 1;
  localparam int LINE = 2 * COLS + 4;

  // spine registers at pclk, by address bits 1:0
  localparam logic [1:0] IDX_SLICE_EN = GREG_SLICE_EN[1:0];
  localparam logic [1:0] IDX_START = GREG_START[1:0];
  localparam logic [1:0] IDX_STOP = GREG_STOP[1:0];
  localparam logic [1:0] IDX_SLICE_STATUS = GREG_SLICE_STATUS[1:0];

  logic                in_valid_q;
  logic [3:0]          in_tag_q;
  logic                in_we_q;
  logic [3:0]          in_target_q;
  logic [15:0]         in_addr_q;
  logic [31:0]         in_wdata_q;

  logic                in_slice;
  logic                in_bcast;
  logic                in_spine;
  logic [1:0]          in_idx;
  logic                in_send;
  logic                in_local;
  logic [N_SLICES-1:0] in_hit;

  logic                line_valid_q [LINE];
  logic [3:0]          line_tag_q [LINE];
  logic                line_err_q [LINE];
  logic                line_local_q [LINE];
  logic                line_we_q [LINE];
  logic [1:0]          line_idx_q [LINE];
  logic [N_SLICES-1:0] line_wdata_q [LINE];

  logic                end_write;
  logic                end_read;
  logic [1:0]          end_idx;
  logic [N_SLICES-1:0] slice_en_q;
  logic [31:0]         local_rdata;

  // input register
  assign req_pop = req_valid;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_tag_q <= 4'h0;
      in_we_q <= 1'b0;
      in_target_q <= 4'h0;
      in_addr_q <= 16'h0;
      in_wdata_q <= 32'h0;
    end else begin
      in_valid_q <= req_valid;
      in_tag_q <= req_tag;
      in_we_q <= req_we;
      in_target_q <= req_target;
      in_addr_q <= req_addr;
      in_wdata_q <= req_wdata;
    end
  end

  // decode
  // Only slice targets, the broadcast target and spine registers 4 to 7 come
  // this way; the aclk side refuses the rest.
  assign in_slice = ({1'b0, in_target_q[2:0]} < 4'(N_SLICES)) & !in_target_q[3];
  assign in_bcast = (in_target_q == TARGET_BROADCAST);
  assign in_spine = (in_target_q == TARGET_SPINE);
  assign in_idx = in_addr_q[1:0];
  assign in_send = in_valid_q & (in_slice | (in_bcast & in_we_q));
  assign in_local = in_spine & (in_we_q ? (in_idx != IDX_SLICE_STATUS)
                                        : (in_idx != IDX_START) & (in_idx != IDX_STOP));

  for (genvar s = 0; s < N_SLICES; s++) begin : gen_hit
    assign in_hit[s] = in_send & (in_bcast | (in_target_q[2:0] == 3'(s)));
  end

  // west-end line: tag, refusal and spine-register access
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      line_valid_q[0] <= 1'b0;
      line_tag_q[0] <= 4'h0;
      line_err_q[0] <= 1'b0;
      line_local_q[0] <= 1'b0;
      line_we_q[0] <= 1'b0;
      line_idx_q[0] <= 2'b00;
      line_wdata_q[0] <= '0;
    end else begin
      line_valid_q[0] <= in_valid_q;
      line_tag_q[0] <= in_tag_q;
      line_err_q[0] <= in_valid_q & !in_send & !in_local;
      line_local_q[0] <= in_valid_q & in_local;
      line_we_q[0] <= in_we_q;
      line_idx_q[0] <= in_idx;
      line_wdata_q[0] <= in_wdata_q[N_SLICES-1:0];
    end
  end

  for (genvar k = 1; k < LINE; k++) begin : gen_line
    always_ff @(posedge pclk) begin
      if (!rst_n) begin
        line_valid_q[k] <= 1'b0;
        line_tag_q[k] <= 4'h0;
        line_err_q[k] <= 1'b0;
        line_local_q[k] <= 1'b0;
        line_we_q[k] <= 1'b0;
        line_idx_q[k] <= 2'b00;
        line_wdata_q[k] <= '0;
      end else begin
        line_valid_q[k] <= line_valid_q[k-1];
        line_tag_q[k] <= line_tag_q[k-1];
        line_err_q[k] <= line_err_q[k-1];
        line_local_q[k] <= line_local_q[k-1];
        line_we_q[k] <= line_we_q[k-1];
        line_idx_q[k] <= line_idx_q[k-1];
        line_wdata_q[k] <= line_wdata_q[k-1];
      end
    end
  end

  // columns
  for (genvar p = 0; p < COLS; p++) begin : gen_col
    localparam int HITS = N_SLICES - 2 * p;
    localparam int PAD = 2 * (LAST - p);

    logic [HITS-1:0] hit_q;
    logic            we_q;
    logic [15:0]     addr_q;
    logic [31:0]     wdata_q;
    logic            col_err;
    logic [31:0]     col_rdata;
    logic            late_err;
    logic [31:0]     late_rdata;
    logic            ret_err_q;
    logic [31:0]     ret_rdata_q;
    logic [2*(COLS-p)-1:0] busy_q;
    logic [2*(COLS-p)-1:0] fail_q;

    // request stage
    if (p == 0) begin : gen_head
      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          hit_q <= '0;
          we_q <= 1'b0;
          addr_q <= 16'h0;
          wdata_q <= 32'h0;
        end else begin
          hit_q <= in_hit;
          we_q <= in_we_q;
          addr_q <= in_addr_q;
          wdata_q <= in_wdata_q;
        end
      end
    end else begin : gen_link
      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          hit_q <= '0;
          we_q <= 1'b0;
          addr_q <= 16'h0;
          wdata_q <= 32'h0;
        end else begin
          hit_q <= gen_col[p-1].hit_q[HITS+1:2];
          we_q <= gen_col[p-1].we_q;
          addr_q <= gen_col[p-1].addr_q;
          wdata_q <= gen_col[p-1].wdata_q;
        end
      end
    end

    assign cfg_req[2*p] = hit_q[0];
    assign cfg_req[2*p+1] = hit_q[1];
    assign cfg_we[p] = we_q;
    assign cfg_addr[p] = addr_q;
    assign cfg_wdata[p] = wdata_q;

    // column answer, north and south combined
    assign col_err = (cfg_rsp[2*p] & cfg_rsp_err[2*p]) | (cfg_rsp[2*p+1] & cfg_rsp_err[2*p+1]);
    assign col_rdata = ({32{cfg_rsp[2*p]}} & cfg_rsp_rdata[2*p])
                     | ({32{cfg_rsp[2*p+1]}} & cfg_rsp_rdata[2*p+1]);

    // padding: two cycles for each column further east
    if (PAD == 0) begin : gen_no_pad
      assign late_err = col_err;
      assign late_rdata = col_rdata;
    end else begin : gen_pad
      logic        pad_err_q [PAD];
      logic [31:0] pad_rdata_q [PAD];

      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          pad_err_q[0] <= 1'b0;
          pad_rdata_q[0] <= 32'h0;
        end else begin
          pad_err_q[0] <= col_err;
          pad_rdata_q[0] <= col_rdata;
        end
      end

      for (genvar k = 1; k < PAD; k++) begin : gen_stage
        always_ff @(posedge pclk) begin
          if (!col_rst_n[p]) begin
            pad_err_q[k] <= 1'b0;
            pad_rdata_q[k] <= 32'h0;
          end else begin
            pad_err_q[k] <= pad_err_q[k-1];
            pad_rdata_q[k] <= pad_rdata_q[k-1];
          end
        end
      end

      assign late_err = pad_err_q[PAD-1];
      assign late_rdata = pad_rdata_q[PAD-1];
    end

    // return chain and slice status, westward
    if (p == LAST) begin : gen_tail
      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          ret_err_q <= 1'b0;
          ret_rdata_q <= 32'h0;
          busy_q <= '0;
          fail_q <= '0;
        end else begin
          ret_err_q <= late_err;
          ret_rdata_q <= late_rdata;
          busy_q <= slice_busy[2*p+1:2*p];
          fail_q <= slice_fail[2*p+1:2*p];
        end
      end
    end else begin : gen_merge
      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          ret_err_q <= 1'b0;
          ret_rdata_q <= 32'h0;
          busy_q <= '0;
          fail_q <= '0;
        end else begin
          ret_err_q <= late_err | gen_col[p+1].ret_err_q;
          ret_rdata_q <= late_rdata | gen_col[p+1].ret_rdata_q;
          busy_q <= {gen_col[p+1].busy_q, slice_busy[2*p+1:2*p]};
          fail_q <= {gen_col[p+1].fail_q, slice_fail[2*p+1:2*p]};
        end
      end
    end
  end

  // spine registers at the line's end
  assign end_write = line_local_q[LINE-1] & line_we_q[LINE-1];
  assign end_read = line_local_q[LINE-1] & !line_we_q[LINE-1];
  assign end_idx = line_idx_q[LINE-1];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      slice_en_q <= '1;
    end else if (end_write && end_idx == IDX_SLICE_EN) begin
      slice_en_q <= line_wdata_q[LINE-1];
    end
  end

  assign slice_en = slice_en_q;
  assign start = end_write & (end_idx == IDX_START) & line_wdata_q[LINE-1][0];
  assign stop = end_write & (end_idx == IDX_STOP) & line_wdata_q[LINE-1][0];

  always_comb begin
    local_rdata = 32'h0;
    if (end_read && end_idx == IDX_SLICE_EN) begin
      local_rdata[N_SLICES-1:0] = slice_en_q;
    end
    if (end_read && end_idx == IDX_SLICE_STATUS) begin
      local_rdata[N_SLICES-1:0] = gen_col[0].busy_q;
      local_rdata[8+N_SLICES-1:8] = gen_col[0].fail_q;
    end
  end

  // response
  assign rsp_push = line_valid_q[LINE-1];
  assign rsp_tag = line_tag_q[LINE-1];
  assign rsp_err = line_err_q[LINE-1] | gen_col[0].ret_err_q;
  assign rsp_rdata = local_rdata | gen_col[0].ret_rdata_q;

endmodule
