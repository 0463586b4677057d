// Directory crossbar
module tsc_dir_xbar #(
  parameter int DIR_BANKS = 8
) (
  input  logic                                         clk,
  input  logic                                         rst,

  // clock of each source's request and answer data: a core's regional clock, or clk for the intake
  input  logic [tsc_pkg::SOURCES-1:0]                  source_clk,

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

  // answer queue heads of the banks, each a request to one source
  input  logic [DIR_BANKS-1:0][tsc_pkg::SOURCES-1:0]   bank_answer_request,
  output logic [DIR_BANKS-1:0]                         bank_answer_ready,
  input  tsc_pkg::answer_t [DIR_BANKS-1:0]             bank_answer,

  // registered request for bank k at a crossbar input, for its gate
  output logic [DIR_BANKS-1:0]                         bank_coming
);

  import tsc_pkg::*;

  localparam int BANK_BITS = $clog2(DIR_BANKS);

  // Request and answer queues are two deep and move only their pointers, so
  // that a grant or a pop reaches a few flops and no data enable. A source's
  // queued data is clocked in its own region, whose gate is open in every
  // cycle that writes it: a push comes from the source's registered request,
  // and an answer from a bank's registered answer request for the source.
  logic [SOURCES-1:0][1:0]            request_count;
  logic [SOURCES-1:0]                 request_read;
  look_req_t [SOURCES-1:0]            request_head;
  logic [SOURCES-1:0][DIR_BANKS-1:0]  head_target;
  logic [SOURCES-1:0][DIR_BANKS-1:0]  coming_target;

  // per-bank request arbiters
  logic [DIR_BANKS-1:0][SOURCES-1:0]  bank_mask;
  logic [DIR_BANKS-1:0][SOURCES-1:0]  bank_winner;
  logic [SOURCES-1:0]                 source_pop;

  // Round robin: the mask holds the sources after the last winner, and the
  // lowest request among them wins, or else the lowest of all. Winners are
  // kept one-hot, so that the pops and the selects need no encoder.
  always_comb begin
    logic [SOURCES-1:0] requests;
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] first_masked;
    logic [SOURCES-1:0] first_request;
    logic               seen_masked;
    logic               seen_request;
    for (int b = 0; b < DIR_BANKS; b++) begin
      for (int s = 0; s < SOURCES; s++)
        requests[s] = head_target[s][b];
      masked = requests & bank_mask[b];
      seen_masked = 1'b0;
      seen_request = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        first_masked[s] = masked[s] && !seen_masked;
        first_request[s] = requests[s] && !seen_request;
        seen_masked = seen_masked || masked[s];
        seen_request = seen_request || requests[s];
      end
      bank_winner[b] = seen_masked ? first_masked : first_request;
      bank_valid[b] = seen_request && bank_ready[b];
    end
  end

  always_comb begin
    source_pop = '0;
    for (int b = 0; b < DIR_BANKS; b++)
      source_pop = source_pop | (bank_winner[b] & {SOURCES{bank_ready[b]}});
  end

  always_comb begin
    for (int b = 0; b < DIR_BANKS; b++) begin
      bank_look[b] = '0;
      bank_source[b] = 3'd0;
      for (int s = 0; s < SOURCES; s++) begin
        bank_look[b] = bank_look[b] | (request_head[s] & {$bits(look_req_t){bank_winner[b][s]}});
        bank_source[b] = bank_source[b] | (3'(s) & {3{bank_winner[b][s]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_mask <= '0;
    end else begin
      for (int b = 0; b < DIR_BANKS; b++) begin
        if (bank_valid[b]) begin
          for (int s = 0; s < SOURCES; s++)
            bank_mask[b][s] <= (bank_winner[b] & ((SOURCES'(1) << s) - SOURCES'(1))) != '0;
        end
      end
    end
  end

  // request queue update
  for (genvar s = 0; s < SOURCES; s++) begin : g_request
    look_req_t            request_look [2];
    logic [DIR_BANKS-1:0] request_target [2];
    logic                 push;
    logic                 write;
    logic [DIR_BANKS-1:0] push_target;
    logic [DIR_BANKS-1:0] stay_target;
    logic [DIR_BANKS-1:0] pop_target;

    assign source_ready[s] = !request_count[s][1];
    assign push = source_valid[s] && source_ready[s];
    assign write = request_read[s] ^ (request_count[s] != 2'd0);
    assign request_head[s] = request_look[request_read[s]];

    always_comb begin
      for (int b = 0; b < DIR_BANKS; b++)
        push_target[b] = (source_look[s].bank[BANK_BITS-1:0] == BANK_BITS'(b));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        request_count[s] <= 2'd0;
        request_read[s] <= 1'b0;
      end else begin
        request_count[s] <= request_count[s] + {1'b0, push} - {1'b0, source_pop[s]};
        request_read[s] <= request_read[s] ^ source_pop[s];
      end
    end

    always_ff @(posedge source_clk[s]) begin
      if (push) begin
        request_look[write] <= source_look[s];
        request_target[write] <= push_target;
      end
    end

    // Prepare the next head's bank for both outcomes of this cycle's grant,
    // so that the pop only selects between them.
    always_comb begin
      if (request_count[s] == 2'd0)
        stay_target = push ? push_target : '0;
      else
        stay_target = head_target[s];
      if (request_count[s] == 2'd2)
        pop_target = request_target[!request_read[s]];
      else
        pop_target = push ? push_target : '0;
    end

    // A copy of the head's bank drives the gate terms, so that the arbiters'
    // flops do not carry the wire to the regional gates.
    always_ff @(posedge clk) begin
      if (rst) begin
        head_target[s] <= '0;
        coming_target[s] <= '0;
      end else begin
        head_target[s] <= source_pop[s] ? pop_target : stay_target;
        coming_target[s] <= source_pop[s] ? pop_target : stay_target;
      end
    end
  end

  always_comb begin
    bank_coming = '0;
    for (int s = 0; s < SOURCES; s++)
      bank_coming = bank_coming | coming_target[s];
  end

  // answer queues toward the sources
  logic [SOURCES-1:0][1:0]            out_count;
  logic [SOURCES-1:0]                 out_read;

  // per-source answer arbiters, round robin and one-hot as above
  logic [SOURCES-1:0][DIR_BANKS-1:0]  source_mask;
  logic [SOURCES-1:0][DIR_BANKS-1:0]  source_winner;
  logic [SOURCES-1:0]                 source_grant;

  always_comb begin
    logic [DIR_BANKS-1:0] requests;
    logic [DIR_BANKS-1:0] masked;
    logic [DIR_BANKS-1:0] first_masked;
    logic [DIR_BANKS-1:0] first_request;
    logic                 seen_masked;
    logic                 seen_request;
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < DIR_BANKS; b++)
        requests[b] = bank_answer_request[b][s];
      masked = requests & source_mask[s];
      seen_masked = 1'b0;
      seen_request = 1'b0;
      for (int b = 0; b < DIR_BANKS; b++) begin
        first_masked[b] = masked[b] && !seen_masked;
        first_request[b] = requests[b] && !seen_request;
        seen_masked = seen_masked || masked[b];
        seen_request = seen_request || requests[b];
      end
      source_winner[s] = seen_masked ? first_masked : first_request;
      source_grant[s] = seen_request && !out_count[s][1];
    end
  end

  always_comb begin
    bank_answer_ready = '0;
    for (int s = 0; s < SOURCES; s++)
      bank_answer_ready = bank_answer_ready | (source_winner[s] & {DIR_BANKS{!out_count[s][1]}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_mask <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (source_grant[s]) begin
          for (int b = 0; b < DIR_BANKS; b++)
            source_mask[s][b] <= (source_winner[s] & ((DIR_BANKS'(1) << b) - DIR_BANKS'(1))) != '0;
        end
      end
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_answer
    answer_t    out_answer [2];
    logic       pop;
    logic       write;
    logic [1:0] count_next;
    answer_t    selected;

    assign pop = (out_count[s] != 2'd0) && source_answer_ready[s];
    assign write = out_read[s] ^ (out_count[s] != 2'd0);
    assign count_next = out_count[s] + {1'b0, source_grant[s]} - {1'b0, pop};

    always_comb begin
      selected = '0;
      for (int b = 0; b < DIR_BANKS; b++)
        selected = selected | (bank_answer[b] & {$bits(answer_t){source_winner[s][b]}});
    end

    // The valid toward the source is a flop of its own, not a decode of the
    // count, because it reaches into the source's logic.
    always_ff @(posedge clk) begin
      if (rst) begin
        out_count[s] <= 2'd0;
        out_read[s] <= 1'b0;
        source_answer_valid[s] <= 1'b0;
      end else begin
        out_count[s] <= count_next;
        out_read[s] <= out_read[s] ^ pop;
        source_answer_valid[s] <= (count_next != 2'd0);
      end
    end

    always_ff @(posedge source_clk[s]) begin
      if (source_grant[s])
        out_answer[write] <= selected;
    end

    assign source_answer[s] = out_answer[out_read[s]];
  end

endmodule
