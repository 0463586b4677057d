// Directory bank
module tsc_dir_bank #(
  parameter int DIR_BANKS = 8,
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst,

  // granted lookup from the crossbar
  output logic                  in_ready,
  input  logic                  in_valid,
  input  tsc_pkg::look_req_t    in_look,
  input  logic [2:0]            in_source,

  // answer to the crossbar
  output logic                  answer_valid,
  input  logic                  answer_ready,
  output tsc_pkg::answer_t      answer,
  output logic [2:0]            answer_source,

  // completion bus
  input  tsc_pkg::completion_t  completion,

  output logic                  gate_enable
);

  assign in_ready = 1'b0;
  assign answer_valid = 1'b0;
  assign answer = '0;
  assign answer_source = '0;
  assign gate_enable = rst;

endmodule
