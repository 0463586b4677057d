// Descriptor intake and slice expander
module tsc_intake #(
  parameter int DIR_BANKS = 8
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             rst,

  // descriptor port
  input  logic                             desc_valid,
  output logic                             desc_ready,
  input  logic [127:0]                     desc_data,

  // control register fields
  input  logic [3:0]                       distance,
  input  logic [3:0]                       cores,

  // consumes and layer ends from the core ports
  input  logic [3:0]                       cons_valid,
  output logic [3:0]                       cons_ready,
  input  tsc_pkg::consume_t [3:0]          cons,

  // layer holds to the core ports
  output logic [3:0]                       layer_advanced,
  output logic [3:0]                       descriptor_due,

  // lookups on crossbar source 0
  output logic                             look_valid,
  input  logic                             look_ready,
  output tsc_pkg::look_req_t               look,
  input  logic                             answer_valid,
  output logic                             answer_ready,
  input  tsc_pkg::answer_t                 answer,

  // tracker credits and starts
  input  logic                             credit_valid,
  input  logic [4:0]                       credit_entry,
  output logic                             credit_take,
  output logic                             credit_return,
  output logic [4:0]                       credit_return_entry,
  output logic                             start_valid,
  output tsc_pkg::track_start_t            start,
  input  tsc_pkg::completion_t             completion,

  // lifetime bank operations, one a cycle, valid per bank
  output logic [3:0]                       life_valid,
  output logic                             life_register,
  output logic                             life_consume,
  output logic                             life_release_end,
  output logic                             life_sweep,
  output logic [9:0]                       life_tensor,
  output tsc_pkg::kind_t                   life_kind,
  output logic [7:0]                       life_count,
  output logic [7:0]                       life_last,
  output logic [11:0]                      life_slices,
  output logic [7:0]                       layer,

  // lifetime bank outcomes
  input  logic [3:0]                       result_valid,
  input  logic [3:0]                       result_activated,
  input  logic [3:0]                       result_reused,
  input  logic [3:0]                       result_overflow,
  input  logic [3:0]                       result_wait,
  input  logic [3:0]                       result_mismatch,
  input  logic [3:0]                       result_release,
  input  logic [3:0][1:0]                  result_expired,
  input  logic [3:0]                       result_consume_error,
  input  logic [3:0][9:0]                  result_tensor,
  input  tsc_pkg::kind_t [3:0][1:0]        result_kind,
  input  logic [3:0][1:0][11:0]            result_slices,
  input  logic [3:0]                       life_initializing,

  // memory-controller flush after reset
  output logic                             mc_flush_valid,
  input  logic                             mc_flush_ready,
  output logic                             flushing,
  output logic                             accepting,
  output logic                             walking,

  // status and events
  output logic                             initializing,
  output logic                             desc_empty,
  output logic                             release_empty,
  output logic                             set_waiting,
  output logic                             set_full_event,
  output logic                             consume_error_event,
  output logic                             expiry_event,
  output logic                             count_overflow_event,
  output logic                             desc_error_event
);

  import tsc_pkg::*;

  localparam int BANK_BITS = $clog2(DIR_BANKS);
  localparam logic [12:0] MAX_SLICES = (DIR_BANKS == 8) ? 13'd4096 : 13'd2048;
  localparam int QUEUE_DEPTH = 4;
  localparam int RELEASE_DEPTH = 16;

  // Step an outstanding-lookup count. Both neighbours are formed from the
  // count alone, so that the late issue and answer only select.
  function automatic logic [7:0] step_count(input logic [7:0] count, input logic up, input logic down);
    logic [7:0] above;
    logic [7:0] below;
    above = count + 8'd1;
    below = count - 8'd1;
    if (up && !down)
      return above;
    if (down && !up)
      return below;
    return count;
  endfunction

  // flush and accept gating
  logic flush_pending;
  logic flush_done;
  logic init_running;

  // Raise mc_flush_valid one edge after the flush starts, when the fill path
  // and the tracker already take every beat and done.
  assign flush_done = mc_flush_valid && mc_flush_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b1;
      mc_flush_valid <= 1'b0;
    end else begin
      mc_flush_valid <= flush_pending && !flush_done;
      if (flush_done)
        flush_pending <= 1'b0;
    end
  end

  // A directory bank that still clears its rows holds its lookups in the
  // crossbar, so only the lifetime banks keep the ports closed.
  always_ff @(posedge clk) begin
    if (rst)
      init_running <= 1'b1;
    else
      init_running <= |life_initializing;
  end

  // A second copy of accepting drives the intake's own logic, because the
  // port copy fans out to the four core ports.
  logic accepting_here;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
      accepting_here <= 1'b0;
    end else begin
      accepting <= !init_running && !flush_pending && !(|life_initializing);
      accepting_here <= !init_running && !flush_pending && !(|life_initializing);
    end
  end

  assign flushing = flush_pending;
  assign initializing = |life_initializing;

  // descriptor queue
  typedef struct packed {
    logic [9:0]  tensor;
    logic [3:0]  mask;
    logic [7:0]  count;
    logic [7:0]  first;
    logic [7:0]  last;
    logic [12:0] slices;
    kind_t       kind;
    logic        reserved;
  } descriptor_t;

  descriptor_t                  queue_entry [QUEUE_DEPTH];
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_write;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic                         queue_pop;
  logic [2:0]                   queue_count_next;
  descriptor_t                  incoming;

  assign incoming.tensor = desc_data[9:0];
  assign incoming.mask = desc_data[13:10];
  assign incoming.count = desc_data[21:14];
  assign incoming.first = desc_data[29:22];
  assign incoming.last = desc_data[37:30];
  assign incoming.slices = desc_data[50:38];
  assign incoming.kind = kind_t'(desc_data[52:51]);
  assign incoming.reserved = |desc_data[127:53];

  assign queue_push = desc_valid && desc_ready;
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      desc_ready <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count_next;
      desc_ready <= accepting_here && (queue_count_next < 3'(QUEUE_DEPTH));
    end
  end

  // Gate each entry's clock on its write
  // The write follows the descriptor valid at the port, which synthesis takes for too late to gate,
  // and without a gate every entry is clocked through every idle cycle. Each gate drives at most
  // GATE_BITS registers, as the gates that synthesis adds do.
  localparam int ENTRY_BITS = $bits(descriptor_t);
  localparam int GATE_BITS = 16;
  localparam int ENTRY_SLICES = (ENTRY_BITS + GATE_BITS - 1) / GATE_BITS;

  logic [QUEUE_DEPTH-1:0] entry_write;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = queue_push && (queue_write == 2'(entry));

    logic [ENTRY_BITS-1:0] stored;

    for (genvar slice = 0; slice < ENTRY_SLICES; slice++) begin : g_slice
      localparam int LOW = slice * GATE_BITS;
      localparam int WIDTH = (ENTRY_BITS - LOW < GATE_BITS) ? ENTRY_BITS - LOW : GATE_BITS;

      logic             slice_clk;
      logic [WIDTH-1:0] part;

      tsc_clock_gate u_gate (
        .clk     (clk),
        .en      (entry_write[entry]),
        .test_en (scan_en),
        .gclk    (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        part <= incoming[LOW +: WIDTH];
      end

      assign stored[LOW +: WIDTH] = part;
    end

    assign queue_entry[entry] = descriptor_t'(stored);
  end

  assign desc_empty = (queue_count == 3'd0);

  // check the head
  descriptor_t head;
  logic        head_valid;
  logic        head_error;
  logic [7:0]  head_distance;
  logic        head_in_window;

  assign head = queue_entry[queue_read];
  assign head_valid = (queue_count != 3'd0);
  assign head_error = head.reserved || (head.kind == 2'd3) || (head.count == 8'd0) || (head.slices == 13'd0) || (head.slices > MAX_SLICES);
  assign head_distance = head.first - layer;

  // Issue inside the window, and at once when the head is late (128 to 255).
  assign head_in_window = (head_distance <= {4'd0, distance}) || head_distance[7];

  // head states
  typedef enum logic [1:0] {
    HEAD_IDLE,
    HEAD_REGISTER,
    HEAD_RESULT,
    HEAD_HOLD
  } head_state_t;

  head_state_t head_state;
  logic        head_retry;

  // prefetch walker
  logic        prefetch_active;
  logic [9:0]  prefetch_tensor;
  kind_t       prefetch_kind;
  logic [3:0]  prefetch_mask;
  logic [12:0] prefetch_last;
  logic [10:0] prefetch_place;
  logic [12:0] prefetch_next;
  logic        prefetch_left;
  logic [7:0]  prefetch_outstanding;
  logic        prefetch_cancel;
  logic        prefetch_full;
  logic [11:0] prefetch_wait_slice;
  logic [7:0]  prefetch_wait_sample;
  logic        prefetch_blocked;
  logic [BANK_BITS-1:0] prefetch_wait_bank;
  logic [7:0]  prefetch_wait_set;

  // release walker
  logic        release_claims_prefetch;
  logic        release_active;
  logic [9:0]  release_tensor;
  kind_t       release_kind;
  logic [11:0] release_last;
  logic [10:0] release_place;
  logic [12:0] release_next;
  logic        release_left;
  logic [7:0]  release_outstanding;

  // lifetime operation requests
  logic        want_release_end;
  logic        want_register;
  logic        grant_release_end;
  logic        grant_register;
  logic        grant_consume;
  logic        grant_sweep;
  logic [1:0]  consume_core;
  logic [3:0]  consume_pick;
  logic        consume_may;

  // result of the lifetime banks, one a cycle
  logic        outcome_activated;
  logic        outcome_reused;
  logic        outcome_overflow;
  logic        outcome_wait;
  logic        outcome_mismatch;
  logic        outcome_release;
  logic [1:0]  outcome_expired;
  logic        outcome_consume_error;
  logic [9:0]  outcome_tensor;
  kind_t [1:0] outcome_kind;
  logic [1:0][11:0] outcome_slices;

  always_comb begin
    outcome_activated = |(result_valid & result_activated);
    outcome_reused = |(result_valid & result_reused);
    outcome_overflow = |(result_valid & result_overflow);
    outcome_wait = |(result_valid & result_wait);
    outcome_mismatch = |(result_valid & result_mismatch);
    outcome_release = |(result_valid & result_release);
    outcome_consume_error = |(result_valid & result_consume_error);

    // at most one bank answers a cycle, so the fields are ORed
    outcome_expired = 2'b00;
    outcome_tensor = '0;
    outcome_kind = '0;
    outcome_slices = '0;
    for (int k = 0; k < 4; k++) begin
      outcome_expired = outcome_expired | (result_expired[k] & {2{result_valid[k]}});
      outcome_tensor = outcome_tensor | (result_tensor[k] & {10{result_valid[k]}});
      outcome_kind = outcome_kind | (result_kind[k] & {4{result_valid[k]}});
      outcome_slices = outcome_slices | (result_slices[k] & {24{result_valid[k]}});
    end
  end

  // head sequence, with each core's consume compared ahead of the grant
  logic       consume_of_head;
  logic [3:0] consume_names_head;

  always_comb begin
    for (int k = 0; k < 4; k++)
      consume_names_head[k] = (cons[k].tensor == head.tensor);
  end

  assign consume_of_head = consume_may && ((consume_pick & consume_names_head) != 4'd0);
  assign want_register = (head_state == HEAD_REGISTER);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_state <= HEAD_IDLE;
      head_retry <= 1'b0;
    end else begin
      if (grant_release_end || consume_of_head)
        head_retry <= 1'b1;
      case (head_state)
        HEAD_IDLE: begin
          if (head_valid && !head_error && head_in_window && !prefetch_active)
            head_state <= HEAD_REGISTER;
        end
        HEAD_REGISTER: begin
          if (grant_register) begin
            head_state <= HEAD_RESULT;
            head_retry <= 1'b0;
          end
        end
        HEAD_RESULT: begin
          if (outcome_activated || outcome_reused || outcome_mismatch)
            head_state <= HEAD_IDLE;
          else if (outcome_overflow || outcome_wait)
            head_state <= HEAD_HOLD;
        end
        default: begin
          if (head_retry)
            head_state <= HEAD_IDLE;
        end
      endcase
    end
  end

  // Drop a malformed head at once. An accepted one leaves on its outcome.
  logic head_drop;
  logic head_issued;

  assign head_drop = (head_state == HEAD_IDLE) && head_valid && head_error;
  assign head_issued = (head_state == HEAD_RESULT) && (outcome_activated || outcome_reused || outcome_mismatch);
  assign queue_pop = head_drop || head_issued;

  // lookup output register
  logic       release_issue;
  logic       prefetch_issue;
  logic       look_load;
  logic       release_wants;
  logic       prefetch_wants;
  look_req_t  release_look;
  look_req_t  prefetch_look;
  logic [7:0] release_count [DIR_BANKS];

  assign release_wants = release_active && release_left && ((release_kind != KIND_PRODUCE) || credit_valid);
  assign prefetch_wants = prefetch_active && !prefetch_cancel && !prefetch_full && !prefetch_blocked && prefetch_left && ((prefetch_kind != KIND_FETCH) || credit_valid);

  assign look_load = !look_valid || look_ready;
  assign release_issue = look_load && release_wants;
  assign prefetch_issue = look_load && !release_wants && prefetch_wants;
  assign credit_take = (release_issue && (release_kind == KIND_PRODUCE)) || (prefetch_issue && (prefetch_kind == KIND_FETCH));

  // The walks keep the place of their next slice in a register, which steps
  // with the slice number, so that the lookup register needs no adder. At 4
  // banks the carry into bit 10 is never read. A rewind takes the place from
  // the bank and set of the full answer it returns to.
  always_comb begin
    release_look.op = LOOK_RELEASE;
    release_look.tensor = release_tensor;
    release_look.slice = release_next[11:0];
    release_look.kind = release_kind;
    release_look.mask = 4'd0;
    release_look.tag = 8'd0;
    release_look.entry = credit_entry;
    release_look.bank = 3'(release_place[BANK_BITS-1:0]);
    release_look.set = release_place[BANK_BITS+7:BANK_BITS];
  end

  // The tag field of a prefetch lookup carries the bank's release count at issue.
  always_comb begin
    prefetch_look.op = LOOK_PREFETCH;
    prefetch_look.tensor = prefetch_tensor;
    prefetch_look.slice = prefetch_next[11:0];
    prefetch_look.kind = prefetch_kind;
    prefetch_look.mask = prefetch_mask;
    prefetch_look.tag = release_count[prefetch_place[BANK_BITS-1:0]];
    prefetch_look.entry = credit_entry;
    prefetch_look.bank = 3'(prefetch_place[BANK_BITS-1:0]);
    prefetch_look.set = prefetch_place[BANK_BITS+7:BANK_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else if (look_load) begin
      look_valid <= release_issue || prefetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (release_issue)
      look <= release_look;
    else if (prefetch_issue)
      look <= prefetch_look;
  end

  // answers
  logic answer_prefetch;
  logic answer_release;
  logic answer_has_credit;
  logic answer_starts;

  assign answer_prefetch = answer_valid && (answer.op == LOOK_PREFETCH);
  assign answer_release = answer_valid && (answer.op == LOOK_RELEASE);
  assign answer_has_credit = ((answer.op == LOOK_PREFETCH) && (answer.kind == KIND_FETCH)) || ((answer.op == LOOK_RELEASE) && (answer.kind == KIND_PRODUCE));
  assign answer_starts = ((answer.status == ANS_ALLOC) && (answer.kind == KIND_FETCH)) || (answer.status == ANS_WRITEBACK);

  always_ff @(posedge clk) begin
    if (rst)
      answer_ready <= 1'b0;
    else
      answer_ready <= 1'b1;
  end

  // return credits and start tracker entries
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      credit_return <= answer_valid && answer_has_credit && !answer_starts;
      start_valid <= answer_valid && answer_starts;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      credit_return_entry <= answer.entry;
      start.write <= (answer.status == ANS_WRITEBACK);
      start.entry <= answer.entry;
      start.tensor <= answer.tensor;
      start.slice <= answer.slice;
      start.l2_slice <= answer.l2_slice;
      start.mask <= answer.mask;
    end
  end

  // count releases per bank: freed ways and writeback completions
  logic [BANK_BITS-1:0] freed_bank;
  logic [BANK_BITS-1:0] completed_bank;
  logic                 freed;
  logic                 written_back;

  assign freed_bank = answer.l2_slice[BANK_BITS+8:9];
  assign completed_bank = completion.l2_slice[BANK_BITS+8:9];
  assign freed = answer_valid && (answer.status == ANS_FREED);
  assign written_back = completion.valid && completion.write;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < DIR_BANKS; b++)
        release_count[b] <= 8'd0;
    end else begin
      for (int b = 0; b < DIR_BANKS; b++) begin
        if (freed && written_back && (freed_bank == BANK_BITS'(b)) && (completed_bank == BANK_BITS'(b)))
          release_count[b] <= release_count[b] + 8'd2;
        else if ((freed && (freed_bank == BANK_BITS'(b))) || (written_back && (completed_bank == BANK_BITS'(b))))
          release_count[b] <= release_count[b] + 8'd1;
      end
    end
  end

  // prefetch walker
  logic        prefetch_done;
  logic        prefetch_rewind;
  logic        prefetch_unblock;
  logic        full_answer;

  assign full_answer = answer_prefetch && (answer.status == ANS_FULL);
  assign prefetch_done = prefetch_active && !prefetch_full && !prefetch_blocked && !prefetch_left && (prefetch_outstanding == 8'd0);
  assign prefetch_rewind = prefetch_active && prefetch_full && !prefetch_cancel && (prefetch_outstanding == 8'd0);
  assign prefetch_unblock = prefetch_blocked && (release_count[prefetch_wait_bank] != prefetch_wait_sample);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_active <= 1'b0;
      prefetch_outstanding <= 8'd0;
      prefetch_cancel <= 1'b0;
      prefetch_full <= 1'b0;
      prefetch_blocked <= 1'b0;
    end else begin
      prefetch_outstanding <= step_count(prefetch_outstanding, prefetch_issue, answer_prefetch);

      // start on the head's outcome
      if (head_issued && !outcome_mismatch) begin
        prefetch_active <= 1'b1;
        prefetch_cancel <= 1'b0;
        prefetch_full <= 1'b0;
        prefetch_blocked <= 1'b0;
      end

      // stop issuing at the first full answer, then resume from the lowest full slice
      if (full_answer && !prefetch_cancel)
        prefetch_full <= 1'b1;
      if (prefetch_rewind) begin
        prefetch_full <= 1'b0;
        prefetch_blocked <= 1'b1;
      end
      if (prefetch_unblock)
        prefetch_blocked <= 1'b0;

      // cancel for a release of this tensor
      if (release_claims_prefetch)
        prefetch_cancel <= 1'b1;
      if (prefetch_cancel && (prefetch_outstanding == 8'd0)) begin
        prefetch_active <= 1'b0;
        prefetch_cancel <= 1'b0;
        prefetch_full <= 1'b0;
        prefetch_blocked <= 1'b0;
      end

      if (prefetch_done)
        prefetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_issued && !outcome_mismatch) begin
      prefetch_tensor <= head.tensor;
      prefetch_kind <= head.kind;
      prefetch_mask <= head.mask;
      prefetch_last <= head.slices - 13'd1;
      prefetch_next <= 13'd0;
      prefetch_place <= slice_place(head.tensor, 12'd0, DIR_BANKS);
      prefetch_left <= 1'b1;
    end else if (prefetch_rewind) begin
      prefetch_next <= {1'b0, prefetch_wait_slice};
      prefetch_place <= 11'({prefetch_wait_set, prefetch_wait_bank});
      prefetch_left <= 1'b1;
    end else if (prefetch_issue) begin
      prefetch_next <= prefetch_next + 13'd1;
      prefetch_place <= prefetch_place + 11'd1;
      prefetch_left <= (prefetch_next != prefetch_last);
    end
  end

  always_ff @(posedge clk) begin
    if (full_answer && (!prefetch_full || (answer.slice < prefetch_wait_slice))) begin
      prefetch_wait_slice <= answer.slice;
      prefetch_wait_sample <= answer.tag;
      prefetch_wait_bank <= answer.l2_slice[BANK_BITS+8:9];
      prefetch_wait_set <= answer.l2_slice[8:1];
    end
  end

  assign set_waiting = prefetch_full || prefetch_blocked;

  // a walk may take a tracker credit on the next edge
  assign walking = prefetch_active || release_active;

  // release queue
  typedef struct packed {
    logic [9:0]  tensor;
    kind_t       kind;
    logic [11:0] slices;
  } release_t;

  release_t   release_entry [RELEASE_DEPTH];
  logic [3:0] release_read;
  logic [3:0] release_write;
  logic [4:0] release_queued;
  logic [4:0] release_queued_next;
  logic [1:0] release_push;
  logic       release_pop;
  release_t   release_head;
  release_t   pushed [2];

  // A consume adds the record it emptied, a sweep each record of its row that
  // expired.
  always_comb begin
    logic h;
    h = 1'b0;
    release_push = 2'b00;
    pushed[0] = '0;
    pushed[1] = '0;
    if (outcome_release) begin
      release_push = 2'b01;
      pushed[0].tensor = outcome_tensor;
      pushed[0].kind = outcome_kind[outcome_tensor[2]];
      pushed[0].slices = outcome_slices[outcome_tensor[2]];
    end else if (outcome_expired != 2'b00) begin
      release_push = outcome_expired[0] && outcome_expired[1] ? 2'b11 : 2'b01;
      for (int n = 0; n < 2; n++) begin
        h = (n == 1) || !outcome_expired[0];
        pushed[n].tensor = {outcome_tensor[9:3], h, outcome_tensor[1:0]};
        pushed[n].kind = outcome_kind[h];
        pushed[n].slices = outcome_slices[h];
      end
    end
  end

  assign release_head = release_entry[release_read];
  assign release_queued_next = release_queued + {4'd0, release_push[0]} + {4'd0, release_push[1]} - {4'd0, release_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      release_read <= 4'd0;
      release_write <= 4'd0;
      release_queued <= 5'd0;
    end else begin
      release_write <= release_write + {3'd0, release_push[0]} + {3'd0, release_push[1]};
      if (release_pop)
        release_read <= release_read + 4'd1;
      release_queued <= release_queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (release_push[0])
      release_entry[release_write] <= pushed[0];
    if (release_push[1])
      release_entry[release_write + 4'd1] <= pushed[1];
  end

  // Start a walk only after the expansion of the same tensor has been
  // cancelled and its issued lookups have been answered.
  logic release_start;
  logic release_finished;

  assign release_claims_prefetch = !release_active && (release_queued != 5'd0) && prefetch_active && (prefetch_tensor == release_head.tensor);
  assign release_start = !release_active && (release_queued != 5'd0) && !(prefetch_active && (prefetch_tensor == release_head.tensor));
  assign release_pop = release_start;
  assign release_finished = release_active && !release_left && (release_outstanding == 8'd0);
  assign want_release_end = release_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_active <= 1'b0;
      release_outstanding <= 8'd0;
    end else begin
      release_outstanding <= step_count(release_outstanding, release_issue, answer_release);
      if (release_start)
        release_active <= 1'b1;
      if (grant_release_end)
        release_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_start) begin
      release_tensor <= release_head.tensor;
      release_kind <= release_head.kind;
      release_last <= release_head.slices;
      release_next <= 13'd0;
      release_place <= slice_place(release_head.tensor, 12'd0, DIR_BANKS);
      release_left <= 1'b1;
    end else if (release_issue) begin
      release_next <= release_next + 13'd1;
      release_place <= release_place + 11'd1;
      release_left <= (release_next[11:0] != release_last);
    end
  end

  assign release_empty = (release_queued == 5'd0) && !release_active;

  // layer ends
  logic [3:0] marks;
  logic [3:0] layer_end_request;
  logic [3:0] layer_end_accept;
  logic [3:0] marks_next;
  logic       layer_advance;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      layer_end_request[k] = cons_valid[k] && cons[k].layer_end;
      layer_end_accept[k] = layer_end_request[k] && !marks[k] && accepting_here;
    end
  end

  // Advance once the marks cover CTRL.CORES, which a write of CTRL.CORES can
  // also bring about, unless the expiry sweep has fallen too far behind.
  logic sweep_behind;

  assign marks_next = marks | layer_end_accept;
  assign layer_advance = (marks_next != 4'd0) && ((marks_next & cores) == cores) && !sweep_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      marks <= 4'd0;
      layer <= 8'd0;
    end else if (layer_advance) begin
      marks <= 4'd0;
      layer <= layer + 8'd1;
    end else begin
      marks <= marks_next;
    end
  end

  // After an advance, hold core lookups and consumes while the head is due, so that none of the new
  // layer reaches a record before its descriptor has issued. The hold ends at the first head that is
  // not due. A head waiting for a count overflow holds nothing, because only consumes can make room
  // for it. An advance or a pop holds for the cycle in which the new layer or head is compared.
  logic head_due;
  logic head_overflow;
  logic after_advance;

  assign head_due = head_valid && ((head_distance == 8'd0) || head_distance[7]);

  always_ff @(posedge clk) begin
    if (rst)
      head_overflow <= 1'b0;
    else if ((head_state == HEAD_RESULT) && (outcome_activated || outcome_reused || outcome_mismatch || outcome_overflow || outcome_wait))
      head_overflow <= outcome_overflow;
  end

  always_ff @(posedge clk) begin
    if (rst)
      after_advance <= 1'b0;
    else if (layer_advance)
      after_advance <= 1'b1;
    else if (!head_due)
      after_advance <= 1'b0;
  end

  // one copy of each term per core port
  always_ff @(posedge clk) begin
    if (rst) begin
      layer_advanced <= 4'd0;
      descriptor_due <= 4'd0;
    end else begin
      layer_advanced <= {4{layer_advance}};
      descriptor_due <= {4{layer_advance || (after_advance && (queue_pop || (head_due && !head_overflow)))}};
    end
  end

  // The sweep goes on from its position, so every row is read within 512
  // steps of an advance. It stops 512 steps after the latest advance.
  logic       sweep_running;
  logic [8:0] sweep_position;
  logic [9:0] sweep_left;
  logic [5:0] sweep_lead;

  assign sweep_running = (sweep_left != 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_position <= 9'd0;
      sweep_left <= 10'd0;
    end else begin
      if (grant_sweep)
        sweep_position <= sweep_position + 9'd1;
      if (layer_advance)
        sweep_left <= 10'd512;
      else if (grant_sweep)
        sweep_left <= sweep_left - 10'd1;
    end
  end

  // Count the advances since the sweep last passed row 0 or was idle. The
  // advance waits at 63, so that no more than 126 advances separate the one
  // that puts a record behind from the step that reads its row, and the
  // 8-bit layer compare still sees the record behind.
  always_ff @(posedge clk) begin
    if (rst)
      sweep_lead <= 6'd0;
    else if (!sweep_running || (grant_sweep && (sweep_position == 9'd511)))
      sweep_lead <= {5'd0, layer_advance};
    else if (layer_advance)
      sweep_lead <= sweep_lead + 6'd1;
  end

  assign sweep_behind = &sweep_lead;

  // A consume may add one release and a sweep two, so they go only while the
  // release queue has room for every such operation in flight. The room is
  // registered for the next cycle, so that the grants start from flops. It is
  // compared from the counts before this cycle's grant and pop, which then
  // only pick the limit.
  logic [2:0][1:0] reserved;
  logic [5:0]      release_base;
  logic [17:13]    release_below;
  logic            consume_room_next;
  logic            sweep_room_next;
  logic            consume_room;
  logic            sweep_room;

  always_comb begin
    release_base = {1'b0, release_queued} + {5'd0, release_push[0]} + {5'd0, release_push[1]};
    for (int i = 0; i < 3; i++)
      release_base = release_base + {4'd0, reserved[i]};
  end

  always_comb begin
    for (int limit = 13; limit <= 17; limit++)
      release_below[limit] = (release_base < 6'(limit));
  end

  // the limit is the depth, plus a pop, less this cycle's grant
  always_comb begin
    if (grant_sweep) begin
      consume_room_next = release_pop ? release_below[RELEASE_DEPTH - 1] : release_below[RELEASE_DEPTH - 2];
      sweep_room_next = release_pop ? release_below[RELEASE_DEPTH - 2] : release_below[RELEASE_DEPTH - 3];
    end else if (grant_consume) begin
      consume_room_next = release_pop ? release_below[RELEASE_DEPTH] : release_below[RELEASE_DEPTH - 1];
      sweep_room_next = release_pop ? release_below[RELEASE_DEPTH - 1] : release_below[RELEASE_DEPTH - 2];
    end else begin
      consume_room_next = release_pop ? release_below[RELEASE_DEPTH + 1] : release_below[RELEASE_DEPTH];
      sweep_room_next = release_pop ? release_below[RELEASE_DEPTH] : release_below[RELEASE_DEPTH - 1];
    end
  end

  // pick one lifetime operation a cycle
  logic [3:0] consume_request;
  logic [1:0] consume_pointer;
  logic       consume_found;

  always_comb begin
    for (int k = 0; k < 4; k++)
      consume_request[k] = cons_valid[k] && !cons[k].layer_end && accepting_here;
  end

  // The consume pick is one-hot, the first request after the pointer, so
  // that the readys back to the cores need no encoder.
  always_comb begin
    logic [1:0] candidate;
    logic       seen;
    consume_pick = 4'd0;
    seen = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = consume_pointer + 2'(step);
      consume_pick[candidate] = consume_request[candidate] && !seen;
      seen = seen || consume_request[candidate];
    end
  end

  always_comb begin
    consume_core = 2'd0;
    for (int k = 0; k < 4; k++)
      consume_core = consume_core | (2'(k) & {2{consume_pick[k]}});
  end

  assign consume_found = |consume_request;
  assign consume_may = !want_release_end && !want_register && consume_room;
  assign grant_release_end = want_release_end;
  assign grant_register = !grant_release_end && want_register;
  assign grant_consume = consume_may && consume_found;
  assign grant_sweep = !grant_release_end && !want_register && !consume_found && sweep_running && sweep_room && accepting_here;

  always_comb begin
    for (int k = 0; k < 4; k++)
      cons_ready[k] = layer_end_accept[k] || (consume_may && consume_pick[k]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      consume_pointer <= 2'd0;
    else if (grant_consume)
      consume_pointer <= consume_core;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      consume_room <= 1'b1;
      sweep_room <= 1'b1;
    end else begin
      reserved <= {reserved[1:0], {grant_sweep, grant_consume}};
      consume_room <= consume_room_next;
      sweep_room <= sweep_room_next;
    end
  end

  // lifetime operation register, loaded in a cycle that grants an operation
  logic grant_any;

  assign grant_any = grant_release_end || grant_register || grant_consume || grant_sweep;

  logic [9:0] operation_tensor;

  always_comb begin
    if (grant_release_end)
      operation_tensor = release_tensor;
    else if (grant_register)
      operation_tensor = head.tensor;
    else if (grant_consume)
      operation_tensor = (cons[0].tensor & {10{consume_pick[0]}}) | (cons[1].tensor & {10{consume_pick[1]}}) |
                         (cons[2].tensor & {10{consume_pick[2]}}) | (cons[3].tensor & {10{consume_pick[3]}});
    else
      operation_tensor = {sweep_position[8:2], 1'b0, sweep_position[1:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      life_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++)
        life_valid[k] <= grant_any && (operation_tensor[1:0] == 2'(k));
    end
  end

  // The operation is loaded only in a cycle that grants one. The lifetime
  // banks read it only under their valid, so it keeps the last operation
  // through idle cycles instead of reloading every cycle.
  always_ff @(posedge clk) begin
    if (grant_any) begin
      life_register <= grant_register;
      life_consume <= grant_consume;
      life_release_end <= grant_release_end;
      life_sweep <= grant_sweep;
      life_tensor <= operation_tensor;
      life_kind <= head.kind;
      life_count <= head.count;
      life_last <= grant_sweep ? layer : head.last;
      life_slices <= head.slices[11:0] - 12'd1;
    end
  end

  // Count the expiries of a row one a cycle, because the counter takes one.
  logic [4:0] expiry_backlog;

  always_ff @(posedge clk) begin
    if (rst)
      expiry_backlog <= 5'd0;
    else
      expiry_backlog <= expiry_backlog + {4'd0, outcome_expired[0]} + {4'd0, outcome_expired[1]} - {4'd0, expiry_backlog != 5'd0};
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      set_full_event <= 1'b0;
      consume_error_event <= 1'b0;
      expiry_event <= 1'b0;
      count_overflow_event <= 1'b0;
      desc_error_event <= 1'b0;
    end else begin
      set_full_event <= full_answer;
      consume_error_event <= outcome_consume_error;
      expiry_event <= (expiry_backlog != 5'd0);
      count_overflow_event <= outcome_overflow;
      desc_error_event <= head_drop || (head_issued && outcome_mismatch);
    end
  end

endmodule
