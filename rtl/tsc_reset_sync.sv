// Reset synchronizer
module tsc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_first
);

  logic [STAGES-1:0] stage;

  // assert at once, release on the last of STAGES edges after the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= STAGES'({stage, 1'b1});
  end

  assign rst = ~stage[STAGES-1];
  assign rst_first = ~stage[0];

endmodule
