// Behavioural model of the PLL black box for simulation
`timescale 1ns / 1ps

// What the model saw at its pins, for the testbench to compare, and a lock fault that the testbench can raise
// (the PLL losing lock with EN high, which no register of the design can cause).
package apg_pll_probe;
  logic [15:0] cfg_at_lock = 16'h0000;
  int          locks = 0;
  logic        lock = 1'b0;
  bit          lock_fault = 1'b0;
endpackage

// CLKOUT runs at the REFCLK frequency times CFG[7:0] over CFG[11:8] (a divider
// of 0 counts as 1, CFG[15:12] are unused), so 16'h010C on 100 MHz gives
// 1.2 GHz. CFG and EN are sampled on the rising edge of REFCLK; after
// LockCycles edges in a row with EN high and CFG unchanged, CLKOUT starts and
// LOCK rises, and a falling EN stops both at once. A multiplier of 0 never locks.
// All 16 CFG bits sampled at each lock are kept in apg_pll_probe::cfg_at_lock.
// While apg_pll_probe::lock_fault is 1 the PLL is out of lock as if EN were low;
// once it falls the PLL locks again after LockCycles edges.
module apg_pll #(
  parameter int LockCycles = 8
) (
  input  logic        REFCLK,
  output logic        CLKOUT,
  input  logic [15:0] CFG,
  input  logic        EN,
  output logic        LOCK
);

  // sampling window around the REFCLK rising edge, in ns
  localparam realtime Setup = 0.120;
  localparam realtime Hold = 0.040;

  realtime last_edge = -1.0;
  realtime last_change = -1.0;
  realtime ref_period = 0.0;
  logic [15:0] cfg_sampled = 16'h0000;
  int lock_count = 0;
  logic locked = 1'b0;
  logic oscillator = 1'b0;

  // setup and hold
  // A change at the very time of an edge is taken as launched by that edge:
  // in a zero-delay simulation the refclk registers that drive CFG and EN
  // change then. The timer checks their real delays.
  always @(CFG or EN) begin
    if (last_edge >= 0.0 && $realtime > last_edge && $realtime - last_edge < Hold) begin
      $error("apg_pll: CFG/EN changed %0.3f ns after the REFCLK edge, inside the %0.3f ns hold time",
             $realtime - last_edge, Hold);
    end
    last_change = $realtime;
  end

  always @(posedge REFCLK) begin
    if (last_change >= 0.0 && $realtime > last_change && $realtime - last_change < Setup) begin
      $error("apg_pll: CFG/EN changed %0.3f ns before the REFCLK edge, inside the %0.3f ns setup time",
             $realtime - last_change, Setup);
    end
    if (last_edge >= 0.0) begin
      ref_period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // lock
  logic fault;
  assign fault = apg_pll_probe::lock_fault;

  always @(posedge REFCLK or negedge EN or posedge fault) begin
    if (!EN || fault) begin
      lock_count <= 0;
      locked <= 1'b0;
    end else if (lock_count == 0 || CFG != cfg_sampled) begin
      cfg_sampled <= CFG;
      lock_count <= 1;
      locked <= 1'b0;
    end else if (lock_count < LockCycles) begin
      lock_count <= lock_count + 1;
      locked <= lock_count + 1 == LockCycles && cfg_sampled[7:0] != 8'd0;
    end
  end

  always @(posedge locked) begin
    apg_pll_probe::cfg_at_lock = cfg_sampled;
    apg_pll_probe::locks = apg_pll_probe::locks + 1;
  end

  // output clock
  // Edges are placed on the exact grid of half periods from the start, so
  // the mean period is exact although each delay is rounded to 1 ps.
  initial begin
    realtime start;
    realtime half;
    longint edges;
    forever begin
      wait (locked);
      half = ref_period * real'(cfg_sampled[11:8] == 4'd0 ? 1 : cfg_sampled[11:8])
             / (2.0 * real'(cfg_sampled[7:0]));
      start = $realtime;
      edges = 0;
      while (locked) begin
        edges = edges + 1;
        #(start + real'(edges) * half - $realtime);
        oscillator = locked ? ~oscillator : 1'b0;
      end
      oscillator = 1'b0;
    end
  end

  assign CLKOUT = oscillator & locked & EN & !fault;
  assign LOCK = locked & EN & !fault;

  always @(LOCK) begin
    apg_pll_probe::lock = LOCK;
  end

endmodule
