// Register slice for a valid/ready stream: output and ready come from registers, one transfer a cycle
module apg_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             main_load;

  // The input is taken whenever the skid register is empty; a word that
  // arrives while the output stalls waits there.
  assign in_ready = !skid_valid_q;
  assign main_load = out_ready | !main_valid_q;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (main_load) begin
      main_valid_q <= skid_valid_q | in_valid;
      skid_valid_q <= 1'b0;
    end else if (in_valid && !skid_valid_q) begin
      skid_valid_q <= 1'b1;
    end
  end

  // data
  // The skid register copies the input whenever it is empty, used or not, so
  // the late out_ready drives only the output register's enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_data_q <= '0;
    end else if (main_load) begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else if (!skid_valid_q) begin
      skid_data_q <= in_data;
    end
  end

  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
