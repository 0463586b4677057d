// Reset synchronizer
module tsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stage;

  // assert at once, release on the second edge after the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  assign rst = ~stage[1];

endmodule
