// Reset of the spine and slices: one synchronizer per clock domain at the west end.
// The pclk reset is asserted asynchronously by rst_n or by a lost PLL lock, released
// after the lock is back and pclk has run 16 cycles, and then carried to the west end
// and to every slice column through the same number of registers. pclk ready rises at
// the end of that pipeline and falls at once with the lock. The idle clamps follow the
// same rule, each released by a synchronizer at its own column or at the west end, the
// columns one after another from west to east.
// In test mode every domain takes rst_n directly, through test-mode muxes of kit cells,
// and the PHY idle clamps stay on.
module apg_rst #(
  parameter int COLS = 4
) (
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            aclk,
  input  logic            refclk,
  input  logic            pclk,
  input  logic            lock_ok,

  output logic            aclk_rst_n,
  output logic            refclk_rst_n,
  output logic            pclk_rst_n,
  output logic [COLS-1:0] col_rst_n,
  output logic            pclk_ready_aclk,
  output logic            fail_idle,
  output logic [COLS-1:0] col_idle
);

  localparam int LAST = COLS - 1;

  logic aclk_sync_n;
  logic refclk_sync_n;
  logic pclk_arst_n;
  logic pclk_sync_n;
  logic [3:0] run_count_q;
  logic release_q;
  logic pipe_in_n;
  logic [COLS-1:0] west_q;
  logic ready_func_n;
  logic ready_arst_n;
  logic pclk_ready;

  // aclk
  apg_rst_sync u_aclk_sync (
    .clk    (aclk),
    .arst_n (rst_n),
    .rst_n  (aclk_sync_n)
  );

  apg_rstmux u_aclk_mux (
    .func_n    (aclk_sync_n),
    .test_n    (rst_n),
    .test_mode (test_mode),
    .out_n     (aclk_rst_n)
  );

  // refclk
  apg_rst_sync u_refclk_sync (
    .clk    (refclk),
    .arst_n (rst_n),
    .rst_n  (refclk_sync_n)
  );

  apg_rstmux u_refclk_mux (
    .func_n    (refclk_sync_n),
    .test_n    (rst_n),
    .test_mode (test_mode),
    .out_n     (refclk_rst_n)
  );

  // pclk synchronizer, also asserted while the lock is low
  assign pclk_arst_n = rst_n & lock_ok;

  apg_rst_sync u_pclk_sync (
    .clk    (pclk),
    .arst_n (pclk_arst_n),
    .rst_n  (pclk_sync_n)
  );

  // 16 running cycles
  always_ff @(posedge pclk) begin
    if (!pclk_sync_n) begin
      run_count_q <= 4'd0;
      release_q <= 1'b0;
    end else if (!release_q) begin
      run_count_q <= run_count_q + 4'd1;
      release_q <= (run_count_q == 4'd15);
    end
  end

  apg_rstmux u_pipe_mux (
    .func_n    (release_q),
    .test_n    (rst_n),
    .test_mode (test_mode),
    .out_n     (pipe_in_n)
  );

  // West end tap
  // The registers of the reset pipeline carry the reset itself, so they take no other.
  always_ff @(posedge pclk) begin
    west_q <= {west_q[COLS-2:0], pipe_in_n};
  end

  assign pclk_rst_n = west_q[LAST];

  // Column taps: a chain stage at each column, padded to COLS registers
  for (genvar c = 0; c < COLS; c++) begin : gen_col
    logic chain_q;

    if (c == 0) begin : gen_head
      always_ff @(posedge pclk) begin
        chain_q <= pipe_in_n;
      end
    end else begin : gen_link
      always_ff @(posedge pclk) begin
        chain_q <= gen_col[c-1].chain_q;
      end
    end

    if (c == LAST) begin : gen_tap
      assign col_rst_n[c] = chain_q;
    end else begin : gen_pad
      logic [LAST-c-1:0] pad_q;

      if (LAST - c == 1) begin : gen_one
        always_ff @(posedge pclk) begin
          pad_q <= chain_q;
        end
      end else begin : gen_more
        always_ff @(posedge pclk) begin
          pad_q <= {pad_q[LAST-c-2:0], chain_q};
        end
      end

      assign col_rst_n[c] = pad_q[LAST-c-1];
    end

    // idle clamp of the column's slices, released at the column
    // Column 0 is cleared from the west end's synchronizer and release register,
    // and every other column from the idle synchronizer of the column west of it.
    // A lost lock or rst_n thus clears every column at once, along the
    // clear-to-output arcs, and the release, a timed path, runs at most from one
    // column to the next.
    logic idle_func_n;
    logic idle_arst_n;
    logic ready;

    if (c == 0) begin : gen_idle_west
      assign idle_func_n = pclk_sync_n & release_q & col_rst_n[c];
    end else begin : gen_idle_chain
      assign idle_func_n = gen_col[c-1].ready & col_rst_n[c];
    end

    apg_rstmux u_idle_mux (
      .func_n    (idle_func_n),
      .test_n    (rst_n),
      .test_mode (test_mode),
      .out_n     (idle_arst_n)
    );

    apg_rst_sync u_idle_sync (
      .clk    (pclk),
      .arst_n (idle_arst_n),
      .rst_n  (ready)
    );

    // Test mode holds the clamp on after the synchronizer, where no scan data
    // can reach it, so shift never drives a NAND package.
    assign col_idle[c] = !ready || test_mode;
  end

  // pclk ready: cleared at once with the lock or rst_n, set after the pipeline's end
  // When pclk restarts after a lost lock, the pipeline registers still hold the
  // released state for up to COLS cycles. The synchronizer output and the release
  // register cover that time (both are low from the first edge on), so ready
  // cannot rise before the pipeline has carried the reset through. In test mode
  // the ready and idle synchronizers follow rst_n alone, not the scan registers of
  // the pipeline, so the clamps stay put during shift and capture.
  assign ready_func_n = pclk_sync_n & release_q & pclk_rst_n;

  apg_rstmux u_ready_mux (
    .func_n    (ready_func_n),
    .test_n    (rst_n),
    .test_mode (test_mode),
    .out_n     (ready_arst_n)
  );

  apg_rst_sync u_ready_sync (
    .clk    (pclk),
    .arst_n (ready_arst_n),
    .rst_n  (pclk_ready)
  );

  apg_sync u_ready_aclk_sync (
    .clk   (aclk),
    .rst_n (aclk_rst_n),
    .d     (pclk_ready),
    .q     (pclk_ready_aclk)
  );

  // fail link clamp, at the west end
  assign fail_idle = !pclk_ready;

endmodule
