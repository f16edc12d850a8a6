// Reset pipeline from the west-edge pin to the center column
module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic pin_rst_n,
  output logic core_rst_n
);

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    core_rst_n <= pin_rst_n;
  end

endmodule
