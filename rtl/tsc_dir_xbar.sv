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

  // answer queue heads of the banks
  input  logic [DIR_BANKS-1:0]                         bank_answer_valid,
  output logic [DIR_BANKS-1:0]                         bank_answer_ready,
  input  tsc_pkg::answer_t [DIR_BANKS-1:0]             bank_answer,
  input  logic [DIR_BANKS-1:0][2:0]                    bank_answer_source,

  // registered request for bank k at a crossbar input, for its gate
  output logic [DIR_BANKS-1:0]                         bank_coming
);

  import tsc_pkg::*;

  localparam int BANK_BITS = $clog2(DIR_BANKS);

  // Request and answer queues are two deep and move only their pointers, so
  // that a grant or a pop reaches a few flops and no data enable.
  logic [SOURCES-1:0][1:0]            request_count;
  logic [SOURCES-1:0]                 request_read;
  look_req_t                          request_look [SOURCES][2];
  look_req_t [SOURCES-1:0]            request_head;
  logic [SOURCES-1:0][DIR_BANKS-1:0]  head_target;

  // per-bank request arbiters
  logic [DIR_BANKS-1:0][SOURCES-1:0]  bank_mask;
  logic [DIR_BANKS-1:0][2:0]          bank_winner;
  logic [DIR_BANKS-1:0]               bank_grant;
  logic [SOURCES-1:0]                 source_pop;

  // Round robin: the mask holds the sources after the last winner, and the
  // lowest request among them wins, or else the lowest of all.
  always_comb begin
    logic [SOURCES-1:0] requests;
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] pick;
    for (int b = 0; b < DIR_BANKS; b++) begin
      for (int s = 0; s < SOURCES; s++)
        requests[s] = head_target[s][b];
      masked = requests & bank_mask[b];
      pick = (masked != '0) ? masked : requests;
      bank_winner[b] = 3'd0;
      for (int s = SOURCES - 1; s >= 0; s--) begin
        if (pick[s])
          bank_winner[b] = 3'(s);
      end
      bank_grant[b] = (requests != '0) && bank_ready[b];
    end
  end

  always_comb begin
    source_pop = '0;
    for (int b = 0; b < DIR_BANKS; b++) begin
      if (bank_grant[b])
        source_pop[bank_winner[b]] = 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < DIR_BANKS; b++) begin
      bank_valid[b] = bank_grant[b];
      bank_look[b] = request_head[bank_winner[b]];
      bank_source[b] = bank_winner[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_mask <= '0;
    end else begin
      for (int b = 0; b < DIR_BANKS; b++) begin
        if (bank_grant[b]) begin
          for (int s = 0; s < SOURCES; s++)
            bank_mask[b][s] <= (s > int'(bank_winner[b]));
        end
      end
    end
  end

  // request queue update
  for (genvar s = 0; s < SOURCES; s++) begin : g_request
    logic       push;
    logic       write;
    logic       keeps_one;
    logic       next_read;
    logic       head_valid;
    logic [2:0] head_bank;

    assign source_ready[s] = !request_count[s][1];
    assign push = source_valid[s] && source_ready[s];
    assign write = request_read[s] ^ (request_count[s] != 2'd0);
    assign request_head[s] = request_look[s][request_read[s]];

    // the next head stays in the queue or is the one pushed now
    assign keeps_one = (request_count[s] == 2'd2) || ((request_count[s] == 2'd1) && !source_pop[s]);
    assign next_read = request_read[s] ^ source_pop[s];
    assign head_valid = keeps_one || push;
    assign head_bank = keeps_one ? request_look[s][next_read].bank : source_look[s].bank;

    always_ff @(posedge clk) begin
      if (rst) begin
        request_count[s] <= 2'd0;
        request_read[s] <= 1'b0;
      end else begin
        request_count[s] <= request_count[s] + {1'b0, push} - {1'b0, source_pop[s]};
        request_read[s] <= next_read;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        request_look[s][write] <= source_look[s];
    end

    // decode the bank of the next head so that the gate terms are registers
    always_ff @(posedge clk) begin
      if (rst) begin
        head_target[s] <= '0;
      end else begin
        for (int b = 0; b < DIR_BANKS; b++)
          head_target[s][b] <= head_valid && (head_bank[BANK_BITS-1:0] == BANK_BITS'(b));
      end
    end
  end

  always_comb begin
    bank_coming = '0;
    for (int s = 0; s < SOURCES; s++)
      bank_coming = bank_coming | head_target[s];
  end

  // answer queues toward the sources
  logic [SOURCES-1:0][1:0]            out_count;
  logic [SOURCES-1:0]                 out_read;
  answer_t                            out_answer [SOURCES][2];

  // per-source answer arbiters, round robin as above
  logic [SOURCES-1:0][DIR_BANKS-1:0]  source_mask;
  logic [SOURCES-1:0][BANK_BITS-1:0]  source_winner;
  logic [SOURCES-1:0]                 source_grant;

  always_comb begin
    logic [DIR_BANKS-1:0] requests;
    logic [DIR_BANKS-1:0] masked;
    logic [DIR_BANKS-1:0] pick;
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < DIR_BANKS; b++)
        requests[b] = bank_answer_valid[b] && (bank_answer_source[b] == 3'(s));
      masked = requests & source_mask[s];
      pick = (masked != '0) ? masked : requests;
      source_winner[s] = '0;
      for (int b = DIR_BANKS - 1; b >= 0; b--) begin
        if (pick[b])
          source_winner[s] = BANK_BITS'(b);
      end
      source_grant[s] = (requests != '0) && !out_count[s][1];
    end
  end

  always_comb begin
    bank_answer_ready = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (source_grant[s])
        bank_answer_ready[source_winner[s]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_mask <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (source_grant[s]) begin
          for (int b = 0; b < DIR_BANKS; b++)
            source_mask[s][b] <= (b > int'(source_winner[s]));
        end
      end
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_answer
    logic pop;
    logic write;

    assign pop = (out_count[s] != 2'd0) && source_answer_ready[s];
    assign write = out_read[s] ^ (out_count[s] != 2'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        out_count[s] <= 2'd0;
        out_read[s] <= 1'b0;
      end else begin
        out_count[s] <= out_count[s] + {1'b0, source_grant[s]} - {1'b0, pop};
        out_read[s] <= out_read[s] ^ pop;
      end
    end

    always_ff @(posedge clk) begin
      if (source_grant[s])
        out_answer[s][write] <= bank_answer[source_winner[s]];
    end

    assign source_answer_valid[s] = (out_count[s] != 2'd0);
    assign source_answer[s] = out_answer[s][out_read[s]];
  end

endmodule
