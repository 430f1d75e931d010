// A block's ports for the view check's bad cases
module block (clk,
    rst_n,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output data_out;
endmodule
