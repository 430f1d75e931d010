// Lockstep start and stop: a pulse reaches every enabled slice through COLS + 1 registers,
// one at the west end, one per column on the way east and padding at the nearer columns.
module apg_start #(
  parameter int N_SLICES = 8
) (
  input  logic                  pclk,
  input  logic                  rst_n,
  input  logic [N_SLICES/2-1:0] col_rst_n,
  input  logic                  start,
  input  logic                  stop,
  input  logic [N_SLICES-1:0]   slice_en,
  output logic [N_SLICES-1:0]   ctl_start,
  output logic [N_SLICES-1:0]   ctl_stop
);

  localparam int COLS = N_SLICES / 2;
  localparam int LAST = COLS - 1;

  logic [N_SLICES-1:0] west_start_q;
  logic [N_SLICES-1:0] west_stop_q;

  // enabled slices, at the west end
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      west_start_q <= '0;
      west_stop_q <= '0;
    end else begin
      west_start_q <= {N_SLICES{start}} & slice_en;
      west_stop_q <= {N_SLICES{stop}} & slice_en;
    end
  end

  // columns
  for (genvar p = 0; p < COLS; p++) begin : gen_col
    localparam int BITS = N_SLICES - 2 * p;
    localparam int PAD = LAST - p;

    logic [BITS-1:0] start_q;
    logic [BITS-1:0] stop_q;

    if (p == 0) begin : gen_head
      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          start_q <= '0;
          stop_q <= '0;
        end else begin
          start_q <= west_start_q;
          stop_q <= west_stop_q;
        end
      end
    end else begin : gen_link
      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          start_q <= '0;
          stop_q <= '0;
        end else begin
          start_q <= gen_col[p-1].start_q[BITS+1:2];
          stop_q <= gen_col[p-1].stop_q[BITS+1:2];
        end
      end
    end

    // padding to equal depth
    if (PAD == 0) begin : gen_no_pad
      assign ctl_start[2*p+1:2*p] = start_q[1:0];
      assign ctl_stop[2*p+1:2*p] = stop_q[1:0];
    end else begin : gen_pad
      logic [1:0] pad_start_q [PAD];
      logic [1:0] pad_stop_q [PAD];

      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          pad_start_q[0] <= 2'b00;
          pad_stop_q[0] <= 2'b00;
        end else begin
          pad_start_q[0] <= start_q[1:0];
          pad_stop_q[0] <= stop_q[1:0];
        end
      end

      for (genvar k = 1; k < PAD; k++) begin : gen_stage
        always_ff @(posedge pclk) begin
          if (!col_rst_n[p]) begin
            pad_start_q[k] <= 2'b00;
            pad_stop_q[k] <= 2'b00;
          end else begin
            pad_start_q[k] <= pad_start_q[k-1];
            pad_stop_q[k] <= pad_stop_q[k-1];
          end
        end
      end

      assign ctl_start[2*p+1:2*p] = pad_start_q[PAD-1];
      assign ctl_stop[2*p+1:2*p] = pad_stop_q[PAD-1];
    end
  end

endmodule
