/* A block's timing model with a setup arc related to a data input and a clock-to-output arc to a missing pin */
library (block_ss) {
  cell ("block") {
    pin ("clk") {
      direction : input;
      clock : true;
    }
    pin ("data_in[0]") {
      direction : input;
    }
    pin ("rst_n") {
      direction : input;
      timing () {
        related_pin : "data_in[0]";
        timing_type : setup_rising;
      }
    }
    pin ("data_out") {
      direction : output;
      timing () {
        related_pin : "clk_gated";
        timing_type : rising_edge;
      }
    }
  }
}
