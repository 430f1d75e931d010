// PLL interface beside the PLL's west pins, holding the only refclk registers.
// The enable crosses from its aclk register through a two-flop refclk synchronizer, and
// the configuration is captured in refclk registers only while the synchronized enable is
// low, so EN and CFG reach the PLL as plain refclk paths. The enable that the PLL sees,
// forced low in test mode, returns to aclk for the register interface; LOCK is synchronized
// into aclk for status and into pclk, with asynchronous assertion, for the pclk reset.
module apg_pllif (
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        refclk,
  input  logic        refclk_rst_n,
  input  logic        pclk,
  input  logic        test_mode,

  // aclk registers
  input  logic        en,
  input  logic [15:0] cfg,
  output logic        en_seen,
  output logic        lock_aclk,

  // pclk reset
  output logic        lock_ok,

  // PLL pins
  output logic        pll_en,
  output logic [15:0] pll_cfg,
  input  logic        pll_lock
);

  logic        en_ref;
  logic [15:0] cfg_q;

  // enable into refclk
  apg_sync u_en_sync (
    .clk   (refclk),
    .rst_n (refclk_rst_n),
    .d     (en),
    .q     (en_ref)
  );

  // configuration capture
  always_ff @(posedge refclk) begin
    if (!refclk_rst_n) begin
      cfg_q <= 16'h0000;
    end else if (!en_ref) begin
      cfg_q <= cfg;
    end
  end

  // PLL pins
  assign pll_en = en_ref & !test_mode;
  assign pll_cfg = cfg_q;

  // enable as seen at the PLL, back into aclk
  // Taken after the test-mode gate: refclk stands still in test mode, so
  // en_ref keeps whatever it held when refclk stopped, while the PLL sees 0.
  apg_sync u_en_seen_sync (
    .clk   (aclk),
    .rst_n (aclk_rst_n),
    .d     (pll_en),
    .q     (en_seen)
  );

  // lock status
  apg_sync u_lock_aclk_sync (
    .clk   (aclk),
    .rst_n (aclk_rst_n),
    .d     (pll_lock),
    .q     (lock_aclk)
  );

  // lock into pclk: falls with LOCK, rises on the second pclk edge after it
  apg_rst_sync u_lock_pclk_sync (
    .clk    (pclk),
    .arst_n (pll_lock),
    .rst_n  (lock_ok)
  );

endmodule
