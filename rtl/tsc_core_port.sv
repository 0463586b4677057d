// Core port
module tsc_core_port #(
  parameter int DIR_BANKS = 8
) (
  input  logic                clk,
  input  logic                gclk,
  input  logic                scan_en,
  input  logic                rst,
  input  logic                accept,

  // core pins
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [31:0]         req_data,
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [7:0]          rsp_tag,
  output logic                rsp_hit,
  output logic [11:0]         rsp_slice,
  output logic                fill_valid,
  input  logic                fill_ready,
  output logic [9:0]          fill_tensor,
  output logic [11:0]         fill_slice,
  output logic [4:0]          fill_beat,
  output logic [255:0]        fill_data,

  // lookups and their answers
  output logic                look_valid,
  input  logic                look_ready,
  output tsc_pkg::look_req_t  look,
  input  logic                answer_valid,
  output logic                answer_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tsc_pkg::answer_t    answer,
  /* verilator lint_on UNUSEDSIGNAL */

  // consumes and layer ends
  output logic                cons_valid,
  input  logic                cons_ready,
  output tsc_pkg::consume_t   cons,

  // layer holds from the intake
  input  logic                layer_advanced,
  input  logic                descriptor_due,

  // fill beats
  input  logic                beat_valid,
  input  logic [9:0]          beat_tensor,
  input  logic [11:0]         beat_slice,
  input  logic [4:0]          beat_beat,
  input  logic [255:0]        beat_data,
  output logic                beat_credit,
  input  logic                beat_coming,

  output logic                req_error_event,
  output logic                hit_event,
  output logic                miss_event,
  output logic                gate_enable
);

  import tsc_pkg::*;

  localparam logic [1:0] OP_LOOKUP    = 2'd0;
  localparam logic [1:0] OP_CONSUME   = 2'd1;
  localparam logic [1:0] OP_LAYER_END = 2'd2;

  // Request queue on the ungated clock

  logic [31:0] queue_data [2];
  logic        queue_first;
  logic [1:0]  queue_count;
  logic        queue_any_q;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic [1:0]  queue_count_next;
  logic        hold_next;

  assign req_ready = ready_q;
  assign push      = req_valid && req_ready;

  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_first <= 1'b0;
      queue_count <= '0;
      queue_any_q <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (pop)
        queue_first <= !queue_first;
      queue_count <= queue_count_next;
      queue_any_q <= queue_count_next != 2'd0;
      ready_q     <= accept && queue_count_next < 2'd2 && !(hold_next && queue_count_next != 2'd0);
    end
  end

  // Gate each entry's clock on its write
  // The write follows the request valid at the port, which synthesis takes for too late to gate, and
  // without a gate both entries are clocked through every idle cycle. Each gate drives 16 registers,
  // at most as many as the gates that synthesis adds.
  logic [1:0] entry_write;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_write[entry] = push && ((queue_first ^ queue_count[0]) == 1'(entry));

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        half_clk;
      logic [15:0] part;

      tsc_clock_gate u_gate (
        .clk     (clk),
        .en      (entry_write[entry]),
        .test_en (scan_en),
        .gclk    (half_clk)
      );

      always_ff @(posedge half_clk) begin
        part <= req_data[16*half +: 16];
      end

      assign queue_data[entry][16*half +: 16] = part;
    end
  end

  // Decode the oldest request

  logic [31:0] head;
  logic [1:0]  head_op;
  logic [10:0] place;
  logic        look_free;
  logic        cons_free;
  logic        look_load;
  logic        cons_load;
  logic        error_load;
  logic        head_held;

  assign head    = queue_data[queue_first];
  assign head_op = head[1:0];
  assign place   = slice_place(head[11:2], head[23:12], DIR_BANKS);

  assign look_free  = !look_valid || look_ready;
  assign cons_free  = !cons_valid || cons_ready;
  assign look_load  = queue_count != 2'd0 && head_op == OP_LOOKUP && look_free && !head_held;
  assign cons_load  = queue_count != 2'd0 && (head_op == OP_CONSUME || head_op == OP_LAYER_END) && cons_free && !head_held;
  assign error_load = queue_count != 2'd0 && head_op == 2'd3 && !head_held;
  assign pop        = look_load || cons_load || error_load;

  // Layer holds

  // Hold a request that may belong to the next layer, because a consume or lookup of that layer must
  // not reach a record before its descriptor has issued. The port sets its own flag as its layer end
  // leaves, since the intake marks the core only on the edge that takes it.
  logic ended;
  logic ended_next;
  logic end_pending;

  assign end_pending = cons_valid && cons.layer_end;
  assign head_held   = ended || (descriptor_due && (head_op == OP_LOOKUP || head_op == OP_CONSUME));

  // Keep the flag through an advance that came before this port's layer end was taken.
  always_comb begin
    ended_next = ended;
    if (layer_advanced && !end_pending)
      ended_next = 1'b0;
    if (cons_load && head_op == OP_LAYER_END)
      ended_next = 1'b1;
  end

  // lower req_ready while a held request will sit in the queue
  assign hold_next = ended_next || descriptor_due;

  always_ff @(posedge clk) begin
    if (rst)
      ended <= 1'b0;
    else
      ended <= ended_next;
  end

  // Lookup and consume registers

  look_req_t   look_q;
  consume_t    cons_q;
  logic        look_valid_q;
  logic        cons_valid_q;
  logic        look_sent;
  logic        answer_taken;
  logic [7:0]  waiting;
  logic [7:0]  waiting_next;
  logic        error_q;
  logic        hit_q;
  logic        miss_q;

  assign look_valid   = look_valid_q;
  assign cons_valid   = cons_valid_q;
  assign look         = look_q;
  assign cons         = cons_q;
  assign look_sent    = look_valid_q && look_ready;
  assign answer_taken = answer_valid && answer_ready;
  assign waiting_next = waiting + 8'(look_sent) - 8'(answer_taken);

  always_ff @(posedge gclk) begin
    if (rst) begin
      look_valid_q <= 1'b0;
      cons_valid_q <= 1'b0;
      waiting      <= '0;
      error_q      <= 1'b0;
      hit_q        <= 1'b0;
      miss_q       <= 1'b0;
    end else begin
      if (look_free)
        look_valid_q <= look_load;
      if (cons_free)
        cons_valid_q <= cons_load;
      waiting <= waiting_next;
      error_q <= error_load;
      hit_q   <= answer_taken && answer.status == ANS_HIT;
      miss_q  <= answer_taken && answer.status == ANS_MISS;
    end
  end

  always_ff @(posedge gclk) begin
    if (look_load) begin
      look_q.op     <= LOOK_CORE;
      look_q.tensor <= head[11:2];
      look_q.slice  <= head[23:12];
      look_q.kind   <= KIND_FETCH;
      look_q.mask   <= '0;
      look_q.tag    <= head[31:24];
      look_q.entry  <= '0;
      if (DIR_BANKS == 8) begin
        look_q.bank <= place[2:0];
        look_q.set  <= place[10:3];
      end else begin
        look_q.bank <= {1'b0, place[1:0]};
        look_q.set  <= place[9:2];
      end
    end
    if (cons_load) begin
      cons_q.layer_end <= head_op == OP_LAYER_END;
      cons_q.tensor    <= head[11:2];
    end
  end

  assign req_error_event = error_q;
  assign hit_event       = hit_q;
  assign miss_event      = miss_q;

  // Answer stage with four spare slots

  typedef struct packed {
    logic [7:0]  tag;
    logic        hit;
    logic [11:0] slice;
  } response_t;

  response_t   rsp_in;
  response_t   rsp_q;
  response_t   rsp_spare [4];
  logic        rsp_valid_q;
  logic [1:0]  rsp_first;
  logic [2:0]  rsp_held;
  logic        rsp_advance;
  logic        rsp_pop;
  logic        rsp_push;
  logic [2:0]  rsp_held_next;
  logic        rsp_valid_next;
  logic        answer_ready_q;

  assign rsp_in.tag   = answer.tag;
  assign rsp_in.hit   = answer.status == ANS_HIT;
  assign rsp_in.slice = answer.status == ANS_HIT ? answer.l2_slice : 12'd0;

  // let the ready pin move the stage only
  assign rsp_advance   = !rsp_valid_q || rsp_ready;
  assign rsp_pop       = rsp_advance && rsp_held != 3'd0;
  assign rsp_push      = answer_taken && !(rsp_advance && rsp_held == 3'd0);
  assign rsp_held_next = rsp_held + 3'(rsp_push) - 3'(rsp_pop);
  assign rsp_valid_next = rsp_advance ? rsp_pop || answer_taken : rsp_valid_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rsp_valid_q    <= 1'b0;
      rsp_first      <= '0;
      rsp_held       <= '0;
      answer_ready_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid_next;
      if (rsp_pop)
        rsp_first <= rsp_first + 2'd1;
      rsp_held <= rsp_held_next;

      // accept one more answer if it has room
      answer_ready_q <= 3'(rsp_valid_next) + rsp_held_next < 3'd5;
    end
  end

  // The ready pin comes late and drives every bit of the stage, so it only enables the output
  // register. Each answer is also written to the spare slot at the tail, which is free or being
  // popped on the same edge, and counts as held only when it was not taken straight to the output.
  response_t rsp_next;

  assign rsp_next = rsp_held != 3'd0 ? rsp_spare[rsp_first] : rsp_in;

  always_ff @(posedge gclk) begin
    if (rsp_advance && (rsp_held != 3'd0 || answer_taken))
      rsp_q <= rsp_next;
    if (answer_taken)
      rsp_spare[rsp_first + rsp_held[1:0]] <= rsp_in;
  end

  assign answer_ready = answer_ready_q;
  assign rsp_valid    = rsp_valid_q;
  assign rsp_tag      = rsp_q.tag;
  assign rsp_hit      = rsp_q.hit;
  assign rsp_slice    = rsp_q.slice;

  // Fill stage with two spare slots

  typedef struct packed {
    logic [9:0]   tensor;
    logic [11:0]  slice;
    logic [4:0]   beat;
    logic [255:0] data;
  } beat_t;

  beat_t       fill_in;
  beat_t       fill_q;
  beat_t       fill_spare [2];
  logic        fill_valid_q;
  logic        fill_first;
  logic [1:0]  fill_held;
  logic        fill_advance;
  logic        fill_pop;
  logic        fill_push;
  logic        credit_q;

  assign fill_in = '{tensor: beat_tensor, slice: beat_slice, beat: beat_beat, data: beat_data};

  // let the ready pin move the stage only
  assign fill_advance = !fill_valid_q || fill_ready;
  assign fill_pop     = fill_advance && fill_held != 2'd0;
  assign fill_push    = beat_valid && !(fill_advance && fill_held == 2'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
      fill_first   <= 1'b0;
      fill_held    <= '0;
      credit_q     <= 1'b0;
    end else begin
      if (fill_advance)
        fill_valid_q <= fill_pop || beat_valid;
      if (fill_pop)
        fill_first <= !fill_first;
      fill_held <= fill_held + 2'(fill_push) - 2'(fill_pop);
      credit_q  <= fill_valid_q && fill_ready;
    end
  end

  // keep the ready pin to the output register enable, as for answers
  beat_t fill_next;

  assign fill_next = fill_held != 2'd0 ? fill_spare[fill_first] : fill_in;

  always_ff @(posedge gclk) begin
    if (fill_advance && (fill_held != 2'd0 || beat_valid))
      fill_q <= fill_next;
    if (beat_valid)
      fill_spare[fill_first ^ fill_held[0]] <= fill_in;
  end

  assign beat_credit = credit_q;
  assign fill_valid  = fill_valid_q;
  assign fill_tensor = fill_q.tensor;
  assign fill_slice  = fill_q.slice;
  assign fill_beat   = fill_q.beat;
  assign fill_data   = fill_q.data;

  // Gate term

  logic busy_q;

  always_ff @(posedge gclk) begin
    if (rst)
      busy_q <= 1'b0;
    else
      busy_q <= (look_free ? look_load : look_valid_q) || (cons_free ? cons_load : cons_valid_q)
                || waiting_next != 8'd0 || error_load || answer_taken
                || rsp_valid_next || rsp_held_next != 3'd0
                || (fill_advance ? fill_pop || beat_valid : fill_valid_q) || fill_held != 2'd0 || fill_push
                || (fill_valid_q && fill_ready);
  end

  assign gate_enable = queue_any_q || busy_q || beat_coming;

  // Checks

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(beat_valid && fill_held == 2'd2 && !fill_advance))
        else $error("core port fill stage overflow");
      assert (!(answer_valid && answer_ready && waiting == 8'd0))
        else $error("core port answer with no lookup outstanding");
    end
  end

endmodule
