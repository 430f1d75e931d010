// Fail merge: the slices' record streams onto the one fail link at the west end.
// Each column has a weighted round-robin node over the stream from the east and its own
// north and south slices, followed by a register slice; the stream from the east weighs as
// many slices as lie east of the column, so every slice gets an equal share of the link
// when all are busy. The east columns are thus merged before the PLL and one stream crosses
// it. Column 0 feeds a register slice in the gap between the slice array and the west end,
// and that one the output register slice, whose registers drive fail_data and fail_valid
// at the pins. The ready to the east stream never depends on its valid, so no
// combinational path crosses a column gap twice.
module apg_fmerge
  import apg_pkg::*;
#(
  parameter int N_SLICES = 8
) (
  input  logic                               pclk,
  input  logic                               rst_n,
  input  logic [N_SLICES/2-1:0]              col_rst_n,
  input  logic                               phy_idle,

  // slice streams
  input  logic [N_SLICES-1:0]                slice_valid,
  output logic [N_SLICES-1:0]                slice_ready,
  input  logic [N_SLICES-1:0][RECORD_W-1:0]  slice_data,

  // fail link
  output logic                               fail_valid,
  input  logic                               fail_ready,
  output logic [RECORD_W-1:0]                fail_data
);

  localparam int COLS = N_SLICES / 2;
  localparam int LAST = COLS - 1;

  // node outputs, and the register slice outputs of columns 1 and up
  logic                node_valid [COLS];
  logic                node_room [COLS];
  logic [RECORD_W-1:0] node_data [COLS];
  logic                east_valid [1:LAST];
  logic                east_ready [1:LAST];
  logic [RECORD_W-1:0] east_data [1:LAST];

  logic                gap_valid;
  logic                gap_ready;
  logic [RECORD_W-1:0] gap_data;
  logic                out_valid;

  for (genvar p = 0; p < COLS; p++) begin : gen_col
    localparam int WEIGHT = 2 * (LAST - p);

    logic north_valid;
    logic south_valid;
    logic grant_north;
    logic grant_south;

    assign north_valid = slice_valid[2*p];
    assign south_valid = slice_valid[2*p+1];

    if (p == LAST) begin : gen_edge
      // two slices, alternating
      logic turn_south_q;

      assign grant_north = node_room[p] & north_valid & (!turn_south_q | !south_valid);
      assign grant_south = node_room[p] & south_valid & (turn_south_q | !north_valid);

      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          turn_south_q <= 1'b0;
        end else if (grant_north) begin
          turn_south_q <= 1'b1;
        end else if (grant_south) begin
          turn_south_q <= 1'b0;
        end
      end

      assign node_valid[p] = grant_north | grant_south;
      assign node_data[p] = grant_south ? slice_data[2*p+1] : slice_data[2*p];
    end else begin : gen_node
      // east stream WEIGHT times in a row, then north, then south
      localparam int CREDIT_W = $clog2(WEIGHT);

      logic                turn_east_q;
      logic                turn_north_q;
      logic                turn_south_q;
      logic [CREDIT_W-1:0] credit_q;
      logic                ready_east;
      logic                grant_east;

      // The ready to the east uses local state only.
      assign ready_east = node_room[p]
                        & (turn_east_q
                          | (turn_north_q & !north_valid & !south_valid)
                          | (turn_south_q & !south_valid));
      assign grant_east = ready_east & east_valid[p+1];
      assign grant_north = node_room[p] & north_valid
                         & (turn_north_q
                           | (turn_south_q & !south_valid & !east_valid[p+1])
                           | (turn_east_q & !east_valid[p+1]));
      assign grant_south = node_room[p] & south_valid
                         & (turn_south_q
                           | (turn_east_q & !east_valid[p+1] & !north_valid)
                           | (turn_north_q & !north_valid));

      always_ff @(posedge pclk) begin
        if (!col_rst_n[p]) begin
          turn_east_q <= 1'b1;
          turn_north_q <= 1'b0;
          turn_south_q <= 1'b0;
          credit_q <= '0;
        end else if (grant_east) begin
          if (credit_q == CREDIT_W'(WEIGHT - 1)) begin
            turn_east_q <= 1'b0;
            turn_north_q <= 1'b1;
            turn_south_q <= 1'b0;
            credit_q <= '0;
          end else begin
            turn_east_q <= 1'b1;
            turn_north_q <= 1'b0;
            turn_south_q <= 1'b0;
            credit_q <= credit_q + CREDIT_W'(1);
          end
        end else if (grant_north) begin
          turn_east_q <= 1'b0;
          turn_north_q <= 1'b0;
          turn_south_q <= 1'b1;
          credit_q <= '0;
        end else if (grant_south) begin
          turn_east_q <= 1'b1;
          turn_north_q <= 1'b0;
          turn_south_q <= 1'b0;
          credit_q <= '0;
        end
      end

      assign east_ready[p+1] = ready_east;
      assign node_valid[p] = grant_east | grant_north | grant_south;
      assign node_data[p] = grant_east ? east_data[p+1]
                          : grant_south ? slice_data[2*p+1]
                          : slice_data[2*p];
    end

    assign slice_ready[2*p] = grant_north;
    assign slice_ready[2*p+1] = grant_south;

    // column register slice
    if (p > 0) begin : gen_skid
      apg_skid #(
        .WIDTH (RECORD_W)
      ) u_skid (
        .clk       (pclk),
        .rst_n     (col_rst_n[p]),
        .in_valid  (node_valid[p]),
        .in_ready  (node_room[p]),
        .in_data   (node_data[p]),
        .out_valid (east_valid[p]),
        .out_ready (east_ready[p]),
        .out_data  (east_data[p])
      );
    end
  end

  // register slice in the gap west of column 0
  // Column 0 lies about 250 um from the west end, too far for a node's grant,
  // its data mux and the wire in one cycle, so the stream takes a register there.
  apg_skid #(
    .WIDTH (RECORD_W)
  ) u_gap (
    .clk       (pclk),
    .rst_n     (rst_n),
    .in_valid  (node_valid[0]),
    .in_ready  (node_room[0]),
    .in_data   (node_data[0]),
    .out_valid (gap_valid),
    .out_ready (gap_ready),
    .out_data  (gap_data)
  );

  // output register slice at the pins
  apg_skid #(
    .WIDTH (RECORD_W)
  ) u_out (
    .clk       (pclk),
    .rst_n     (rst_n),
    .in_valid  (gap_valid),
    .in_ready  (gap_ready),
    .in_data   (gap_data),
    .out_valid (out_valid),
    .out_ready (fail_ready),
    .out_data  (fail_data)
  );

  // fail_valid is held low while the PHY idle clamp is on, whatever pclk does.
  assign fail_valid = out_valid & !phy_idle;

endmodule
