// Directory crossbar
module tsc_dir_xbar #(
  parameter int DIR_BANKS = 8
) (
  input  logic                                         clk,
  input  logic                                         rst,

  // lookups from the sources (0 intake, 1 to 4 cores)
  input  logic [tsc_pkg::SOURCES-1:0]                  source_valid,
  output logic [tsc_pkg::SOURCES-1:0]                  source_ready,
  input  tsc_pkg::look_req_t [tsc_pkg::SOURCES-1:0]    source_look,

  // answers to the sources
  output logic [tsc_pkg::SOURCES-1:0]                  source_answer_valid,
  input  logic [tsc_pkg::SOURCES-1:0]                  source_answer_ready,
  output tsc_pkg::answer_t [tsc_pkg::SOURCES-1:0]      source_answer,

  // granted lookups to the banks
  input  logic [DIR_BANKS-1:0]                         bank_ready,
  output logic [DIR_BANKS-1:0]                         bank_valid,
  output tsc_pkg::look_req_t [DIR_BANKS-1:0]           bank_look,
  output logic [DIR_BANKS-1:0][2:0]                    bank_source,

  // answers from the banks
  input  logic [DIR_BANKS-1:0]                         bank_answer_valid,
  output logic [DIR_BANKS-1:0]                         bank_answer_ready,
  input  tsc_pkg::answer_t [DIR_BANKS-1:0]             bank_answer,
  input  logic [DIR_BANKS-1:0][2:0]                    bank_answer_source,

  // registered request for bank k at a crossbar input, for its gate
  output logic [DIR_BANKS-1:0]                         bank_coming
);

  assign source_ready = '0;
  assign source_answer_valid = '0;
  assign source_answer = '0;
  assign bank_valid = '0;
  assign bank_look = '0;
  assign bank_source = '0;
  assign bank_answer_ready = '0;
  assign bank_coming = '0;

endmodule
