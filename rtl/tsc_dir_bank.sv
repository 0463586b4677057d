// Directory bank
module tsc_dir_bank #(
  parameter int BANK = 0
) (
  input  logic                        clk,
  input  logic                        rst,

  // granted lookup from the crossbar
  output logic                        in_ready,
  input  logic                        in_valid,
  input  tsc_pkg::look_req_t          in_look,
  input  logic [2:0]                  in_source,

  // answer queue head, popped by the crossbar, and the source it goes to
  output logic [tsc_pkg::SOURCES-1:0] answer_request,
  input  logic                        answer_ready,
  output tsc_pkg::answer_t            answer,

  // completion bus
  input  tsc_pkg::completion_t        completion,

  output logic                        gate_enable
);

  import tsc_pkg::*;

  localparam int SLOT_BITS = $clog2(PARK_SLOTS);
  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  // A way holds a tensor's slice while live is set. A busy way is one of the
  // tracker's entries, so busy state is kept per entry and not per way.
  typedef struct packed {
    logic [2:0]  spare;
    logic        live;
    logic [3:0]  mask;
    kind_t       kind;
    logic [11:0] slice;
    logic [9:0]  tensor;
  } tag_t;

  // busy ways by tracker entry
  logic [ENTRIES-1:0] entry_busy;
  logic [7:0]         entry_set [ENTRIES];
  logic               entry_way [ENTRIES];

  // D1
  logic        d1_valid;
  look_req_t   d1_look;
  logic [2:0]  d1_source;

  // D2
  logic        d2_valid;
  look_req_t   d2_look;
  logic [2:0]  d2_source;
  logic        d2_from_update;
  logic        d2_from_buffer;
  logic        hold_valid;
  logic [63:0] hold_row;

  // D2 outcome
  logic        d2_leaves;
  logic        d2_row_write;
  logic        d2_way;
  logic        d2_busy;
  logic        park_write;

  // D3 state update
  logic        update_valid;
  logic [7:0]  update_set;
  logic        update_way;
  logic [63:0] update_row;
  logic        update_busy;
  logic [4:0]  update_entry;

  // write buffer
  logic        buffer_valid;
  logic [7:0]  buffer_set;
  logic [63:0] buffer_row;

  // D3 answers, two deep so that the stall is known from registers
  logic [1:0]  queue_count;
  logic        queue_read;
  answer_t     queue_answer [2];
  logic [SOURCES-1:0] queue_to [2];

  // park slots
  logic [PARK_SLOTS-1:0] park_valid;
  logic [PARK_SLOTS-1:0] park_woken;
  logic [PARK_SLOTS-1:0] park_way;
  look_req_t             park_look [PARK_SLOTS];
  logic [2:0]            park_source [PARK_SLOTS];

  // SRAM port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // Register the completion for this bank before any use, because the bus
  // crosses the die from the tracker. Every use below sees the same late copy,
  // so a lookup still cannot park after its completion has passed. A second
  // copy of the set and way serves the search of the busy entries alone.
  logic        completion_here;
  logic [7:0]  completion_set;
  logic        completion_way;
  logic [7:0]  freeing_set;
  logic        freeing_way;

  always_ff @(posedge clk) begin
    if (rst)
      completion_here <= 1'b0;
    else
      completion_here <= completion.valid && (completion.l2_slice[11:9] == BANK_INDEX);
  end

  always_ff @(posedge clk) begin
    completion_set <= completion.l2_slice[8:1];
    completion_way <= completion.l2_slice[0];
    freeing_set <= completion.l2_slice[8:1];
    freeing_way <= completion.l2_slice[0];
  end

  // Clear every row after reset, because the SRAM keeps the live bits. The
  // 256 cycles outlast the lifetime initialization, so lookups wait in the
  // crossbar until the bank is clear.
  logic       clear_active;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_set <= 8'd0;
    end else if (clear_active) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255)
        clear_active <= 1'b0;
    end
  end

  // stage advance, from registers only
  logic d2_advance;
  logic d2_free;
  logic d1_wants_read;
  logic buffer_drain;
  logic d1_advance;
  logic d1_can_load;

  assign d2_advance = d2_valid && !queue_count[1];
  assign d2_free = !d2_valid || !queue_count[1];
  assign d1_wants_read = d1_valid && d2_free;

  // The buffer writes in an idle cycle, or at once when a second row arrives,
  // which takes the SRAM cycle from D1.
  assign buffer_drain = buffer_valid && (update_valid || !d1_wants_read);
  assign d1_advance = d1_wants_read && !buffer_drain;
  assign d1_can_load = !d1_valid || d1_advance;

  // Grant only while every lookup in D1 and D2 still has a slot to park in.
  // The ready toward the crossbar is built from flags registered with the
  // slots: open to lookups with at least one, two or three slots free, and
  // the write buffer blocking D1's read.
  logic [3:1] park_room;
  logic       any_woken;
  logic       buffer_blocked;

  always_comb begin
    if (d1_valid && d2_valid)
      in_ready = park_room[3] && !queue_count[1] && !buffer_blocked;
    else if (d1_valid)
      in_ready = park_room[2] && !buffer_blocked;
    else if (d2_valid)
      in_ready = park_room[2];
    else
      in_ready = park_room[1];
  end

  // pick the woken slot to re-enter and the free slot to park in
  logic                 reenter;
  logic [SLOT_BITS-1:0] reenter_slot;
  logic [SLOT_BITS-1:0] park_slot;

  always_comb begin
    reenter_slot = '0;
    for (int i = PARK_SLOTS - 1; i >= 0; i--) begin
      if (park_woken[i])
        reenter_slot = SLOT_BITS'(i);
    end
  end

  always_comb begin
    park_slot = '0;
    for (int i = PARK_SLOTS - 1; i >= 0; i--) begin
      if (!park_valid[i])
        park_slot = SLOT_BITS'(i);
    end
  end

  assign reenter = d1_can_load && any_woken;

  // D1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else if (reenter) begin
      d1_valid <= 1'b1;
    end else if (in_valid && in_ready) begin
      d1_valid <= 1'b1;
    end else if (d1_advance) begin
      d1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reenter) begin
      d1_look <= park_look[reenter_slot];
      d1_source <= park_source[reenter_slot];
    end else if (in_valid && in_ready) begin
      d1_look <= in_look;
      d1_source <= in_source;
    end
  end

  // SRAM access: clear, D1 read or write buffer drain
  assign sram_write = clear_active || buffer_drain;
  assign sram_enable = clear_active || d1_advance || buffer_drain;
  assign sram_wdata = clear_active ? 64'd0 : buffer_row;

  always_comb begin
    if (clear_active)
      sram_address = clear_set;
    else if (buffer_drain)
      sram_address = buffer_set;
    else
      sram_address = d1_look.set;
  end

  tsc_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // D2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else if (d1_advance) begin
      d2_valid <= 1'b1;
    end else if (d2_advance) begin
      d2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_look <= d1_look;
      d2_source <= d1_source;
    end
  end

  // Look the set up among the busy entries in D1, because the search is too
  // slow to share D2 with the SRAM. The ways that D3 and D2 mark busy and the
  // way that a completion frees in this cycle are registered beside the search
  // result and merged in D2, in the order in which they happen. A held D2
  // keeps its own result current.
  logic [1:0] d1_busy_found;
  logic [1:0] d1_busy_update;
  logic [1:0] d1_busy_freed;
  logic [1:0] d1_busy_ahead;
  logic [1:0] d2_busy_found;
  logic [1:0] d2_busy_update;
  logic [1:0] d2_busy_freed;
  logic [1:0] d2_busy_ahead;
  logic [1:0] state_busy;
  logic       d2_same_set;

  always_comb begin
    d1_busy_found = 2'b00;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_busy[e] && (entry_set[e] == d1_look.set))
        d1_busy_found[entry_way[e]] = 1'b1;
    end
  end

  assign d2_same_set = (d2_look.set == d1_look.set);

  always_comb begin
    d1_busy_update = 2'b00;
    d1_busy_freed = 2'b00;
    d1_busy_ahead = 2'b00;
    if (update_valid && update_busy && (update_set == d1_look.set))
      d1_busy_update[update_way] = 1'b1;
    if (completion_here && (completion_set == d1_look.set))
      d1_busy_freed[completion_way] = 1'b1;
    if (d2_leaves && d2_row_write && d2_busy && d2_same_set)
      d1_busy_ahead[d2_way] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_busy_found <= d1_busy_found;
      d2_busy_update <= d1_busy_update;
      d2_busy_freed <= d1_busy_freed;
      d2_busy_ahead <= d1_busy_ahead;
    end else begin
      d2_busy_found <= state_busy;
      d2_busy_update <= 2'b00;
      d2_busy_freed <= 2'b00;
      d2_busy_ahead <= 2'b00;
    end
  end

  // Compare D1's set with the rows that D3 and the write buffer will hold in
  // D1's first D2 cycle, so that D2 selects its row from flops.
  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_from_update <= d2_leaves && d2_row_write && d2_same_set;
      d2_from_buffer <= update_valid ? (update_set == d1_look.set) : (buffer_valid && (buffer_set == d1_look.set));
    end
  end

  // resolve the row: hold register, D3, write buffer, SRAM
  logic [63:0] d2_row;

  always_comb begin
    if (hold_valid)
      d2_row = hold_row;
    else if (d2_from_update)
      d2_row = update_row;
    else if (d2_from_buffer)
      d2_row = buffer_row;
    else
      d2_row = sram_rdata;
  end

  // Capture the resolved row in the first held cycle, because the buffer can
  // drain during the stall and the SRAM output no longer shows the row.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (d2_valid && !d2_advance) begin
      hold_valid <= 1'b1;
    end else begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_valid && !d2_advance && !hold_valid)
      hold_row <= d2_row;
  end

  // resolve busy: D1 search and its updates, then the completion bypass
  always_comb begin
    state_busy = ((d2_busy_found | d2_busy_update) & ~d2_busy_freed) | d2_busy_ahead;
    if (completion_here && (completion_set == d2_look.set))
      state_busy[completion_way] = 1'b0;
  end

  // compare both tags
  tag_t [1:0] d2_tag;
  logic [1:0] same;
  logic [1:0] hit;
  logic [1:0] free;
  logic       busy_match;
  logic       busy_way;
  logic       hit_any;
  logic       hit_way;
  logic       free_any;
  logic       victim_way;

  assign d2_tag = d2_row;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      same[w] = (d2_tag[w].tensor == d2_look.tensor) && (d2_tag[w].slice == d2_look.slice);
      hit[w] = same[w] && d2_tag[w].live && !state_busy[w];
      free[w] = !d2_tag[w].live && !state_busy[w];
    end
  end

  assign busy_match = |(same & state_busy);
  assign busy_way = !(same[0] && state_busy[0]);
  assign hit_any = |hit;
  assign hit_way = !hit[0];
  assign free_any = |free;
  assign victim_way = !free[0];

  // decide the outcome
  tag_t        new_tag;
  tag_t        released_tag;
  logic        d2_park;
  ans_status_t d2_status;
  logic        d2_located;
  tag_t        d2_way_tag;
  logic [63:0] d2_merged_row;

  assign new_tag.spare = 3'd0;
  assign new_tag.live = 1'b1;
  assign new_tag.mask = d2_look.mask;
  assign new_tag.kind = d2_look.kind;
  assign new_tag.slice = d2_look.slice;
  assign new_tag.tensor = d2_look.tensor;

  always_comb begin
    released_tag = d2_tag[hit_way];
    released_tag.live = 1'b0;
  end

  always_comb begin
    d2_park = busy_match;
    d2_status = ANS_MISS;
    d2_way = hit_way;
    d2_located = 1'b0;
    d2_row_write = 1'b0;
    d2_busy = 1'b0;
    d2_way_tag = released_tag;
    case (d2_look.op)
      LOOK_PREFETCH: begin
        if (hit_any) begin
          d2_status = ANS_HIT;
          d2_located = 1'b1;
        end else if (free_any) begin
          d2_status = ANS_ALLOC;
          d2_way = victim_way;
          d2_located = 1'b1;
          d2_row_write = 1'b1;
          d2_busy = (d2_look.kind == KIND_FETCH);
          d2_way_tag = new_tag;
        end else begin
          d2_status = ANS_FULL;
          d2_located = 1'b1;
        end
      end
      LOOK_RELEASE: begin
        if (hit_any) begin
          d2_status = (d2_look.kind == KIND_PRODUCE) ? ANS_WRITEBACK : ANS_FREED;
          d2_located = 1'b1;
          d2_row_write = 1'b1;
          d2_busy = (d2_look.kind == KIND_PRODUCE);
        end else begin
          d2_status = ANS_RELEASE_MISS;
        end
      end
      default: begin
        if (hit_any) begin
          d2_status = ANS_HIT;
          d2_located = 1'b1;
        end
      end
    endcase
  end

  assign d2_merged_row = d2_way ? {d2_way_tag, d2_row[31:0]} : {d2_row[63:32], d2_way_tag};

  // build the answer
  answer_t d2_answer;

  always_comb begin
    d2_answer.status = d2_status;
    d2_answer.op = d2_look.op;
    d2_answer.tensor = d2_look.tensor;
    d2_answer.slice = d2_look.slice;
    d2_answer.kind = d2_look.kind;
    d2_answer.mask = d2_look.mask;
    d2_answer.tag = d2_look.tag;
    d2_answer.entry = d2_look.entry;
    d2_answer.l2_slice = d2_located ? {BANK_INDEX, d2_look.set, d2_way} : 12'd0;
  end

  // D3 state update register
  assign d2_leaves = d2_advance && !d2_park;
  assign park_write = d2_advance && d2_park;

  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= 1'b0;
    else
      update_valid <= d2_leaves && d2_row_write;
  end

  // Data registers load on every advance and only the valid bits follow the
  // park decision, so that the decision does not drive wide enables.
  always_ff @(posedge clk) begin
    if (d2_advance) begin
      update_set <= d2_look.set;
      update_way <= d2_way;
      update_row <= d2_merged_row;
      update_busy <= d2_busy;
      update_entry <= d2_look.entry;
    end
  end

  // mark entries busy from D3 and free them on their completions
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (completion_here && (entry_set[e] == freeing_set) && (entry_way[e] == freeing_way))
          entry_busy[e] <= 1'b0;
      end
      if (update_valid && update_busy)
        entry_busy[update_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_busy) begin
      entry_set[update_entry] <= update_set;
      entry_way[update_entry] <= update_way;
    end
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (update_valid) begin
      buffer_valid <= 1'b1;
    end else if (buffer_drain) begin
      buffer_valid <= 1'b0;
    end
  end

  // a full buffer and a row arriving in D3 take D1's SRAM cycle
  always_ff @(posedge clk) begin
    if (rst)
      buffer_blocked <= 1'b0;
    else
      buffer_blocked <= (update_valid || (buffer_valid && !buffer_drain)) && d2_leaves && d2_row_write;
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      buffer_set <= update_set;
      buffer_row <= update_row;
    end
  end

  // Keep the answers in place and move only the read pointer, so that the
  // crossbar's pop reaches two flops and no data enable.
  logic queue_pop;
  logic queue_write;

  assign queue_pop = (queue_count != 2'd0) && answer_ready;
  assign queue_write = queue_read ^ (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, d2_leaves} - {1'b0, queue_pop};
      queue_read <= queue_read ^ queue_pop;
    end
  end

  logic [SOURCES-1:0] d2_to;

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      d2_to[s] = (d2_source == 3'(s));
  end

  always_ff @(posedge clk) begin
    if (d2_advance) begin
      queue_answer[queue_write] <= d2_answer;
      queue_to[queue_write] <= d2_to;
    end
  end

  // Register the head's request, one-hot by source, so that the crossbar's
  // arbiters start from flops. Both outcomes of the pop are prepared and the
  // crossbar's ready only selects. The two agree on an empty queue, which the
  // crossbar never pops.
  logic [SOURCES-1:0] request_popped;
  logic [SOURCES-1:0] request_kept;

  always_comb begin
    if (queue_count == 2'd2)
      request_popped = queue_to[!queue_read];
    else
      request_popped = d2_leaves ? d2_to : '0;
    if (queue_count == 2'd0)
      request_kept = d2_leaves ? d2_to : '0;
    else
      request_kept = answer_request;
  end

  always_ff @(posedge clk) begin
    if (rst)
      answer_request <= '0;
    else
      answer_request <= answer_ready ? request_popped : request_kept;
  end

  assign answer = queue_answer[queue_read];

  // park slots
  logic [PARK_SLOTS-1:0] park_valid_next;
  logic [PARK_SLOTS-1:0] park_woken_next;
  logic [2:0]            park_free_next;

  always_comb begin
    park_valid_next = park_valid;
    park_woken_next = park_woken;
    for (int i = 0; i < PARK_SLOTS; i++) begin
      if (park_valid[i] && !park_woken[i] && completion_here && (completion_set == park_look[i].set) && (completion_way == park_way[i]))
        park_woken_next[i] = 1'b1;
    end
    if (reenter) begin
      park_valid_next[reenter_slot] = 1'b0;
      park_woken_next[reenter_slot] = 1'b0;
    end
    if (park_write) begin
      park_valid_next[park_slot] = 1'b1;
      park_woken_next[park_slot] = 1'b0;
    end
  end

  always_comb begin
    park_free_next = 3'd0;
    for (int i = 0; i < PARK_SLOTS; i++)
      park_free_next = park_free_next + {2'd0, !park_valid_next[i]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid <= '0;
      park_woken <= '0;
      park_room <= 3'b000;
      any_woken <= 1'b0;
    end else begin
      park_valid <= park_valid_next;
      park_woken <= park_woken_next;
      for (int k = 1; k <= 3; k++)
        park_room[k] <= (park_free_next >= 3'(k)) && !(|park_woken_next) && !(clear_active && (clear_set != 8'd255));
      any_woken <= |park_woken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_advance) begin
      park_look[park_slot] <= d2_look;
      park_source[park_slot] <= d2_source;
      park_way[park_slot] <= busy_way;
    end
  end

  // clock gate terms of this region
  assign gate_enable = clear_active || d1_valid || d2_valid || update_valid || buffer_valid || (queue_count != 2'd0) || (|park_valid) || completion_here;

  // checks
  logic [PARK_SLOTS-1:0] park_waits_on_busy;

  always_comb begin
    for (int i = 0; i < PARK_SLOTS; i++) begin
      park_waits_on_busy[i] = !park_valid[i] || park_woken[i];
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_busy[e] && (entry_set[e] == park_look[i].set) && (entry_way[e] == park_way[i]))
          park_waits_on_busy[i] = 1'b1;
      end
    end
  end

  park_slots_kept: assert property (@(posedge clk) disable iff (rst) !(park_write && (&park_valid)));
  parked_after_completion: assert property (@(posedge clk) disable iff (rst) &park_waits_on_busy);
  no_duplicate_tag: assert property (@(posedge clk) disable iff (rst) !(d2_valid && (&(same & {d2_tag[1].live || state_busy[1], d2_tag[0].live || state_busy[0]}))));
  busy_entry_free: assert property (@(posedge clk) disable iff (rst) !(update_valid && update_busy && entry_busy[update_entry]));

endmodule
