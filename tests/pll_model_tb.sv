// Bench of the PLL model: frequency, lock time, stop on EN and the sampling window
`timescale 1ns / 1ps

module pll_model_tb;

  logic        refclk = 1'b0;
  logic        en = 1'b0;
  logic [15:0] cfg = 16'h010C;
  logic        clkout;
  logic        lock;

  apg_pll dut (
    .REFCLK (refclk),
    .CLKOUT (clkout),
    .CFG    (cfg),
    .EN     (en),
    .LOCK   (lock)
  );

  // 100 MHz reference
  always #5.0 refclk = ~refclk;

  // CLKOUT rising edges
  int unsigned edges = 0;
  realtime first_edge = 0.0;
  realtime last_edge = 0.0;
  always @(posedge clkout) begin
    if (edges == 0) begin
      first_edge = $realtime;
    end
    last_edge = $realtime;
    edges = edges + 1;
  end

  realtime lock_time = -1.0;
  always @(posedge lock) begin
    lock_time = $realtime;
  end

  // One run: CFG set while EN is low, EN raised between REFCLK edges, then
  // the mean period over 2 us and the lock time in REFCLK cycles.
  task automatic measure(input logic [15:0] setting);
    realtime en_time;
    en = 1'b0;
    #20.0;
    @(negedge refclk);
    cfg = setting;
    #10.0;
    en = 1'b1;
    en_time = $realtime;
    edges = 0;
    #2000.0;
    if (edges < 2) begin
      $display("RESULT cfg=%h period_ps=none lock_cycles=none", setting);
    end else begin
      $display("RESULT cfg=%h period_ps=%0.3f lock_cycles=%0.1f", setting,
               1000.0 * (last_edge - first_edge) / (edges - 1), (lock_time - en_time) / 10.0);
    end
    en = 1'b0;
    #0.001;
    $display("RESULT stop clkout=%b lock=%b", clkout, lock);
  endtask

  initial begin
    string run;
    if (!$value$plusargs("run=%s", run)) begin
      run = "frequency";
    end
    if (run == "frequency") begin
      measure(16'h010C);
      measure(16'h0318);
    end else if (run == "setup") begin
      @(posedge refclk);
      #9.900;
      cfg = 16'h0110;
    end else if (run == "hold") begin
      @(posedge refclk);
      #0.030;
      en = 1'b1;
    end
    #20.0;
    $display("RESULT end");
    $finish;
  end

endmodule
