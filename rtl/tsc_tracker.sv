// Fill and writeback tracker
module tsc_tracker #(
  parameter int DIR_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  gclk,
  input  logic                  rst,

  // credits and starts from the intake
  output logic                  credit_valid,
  output logic [4:0]            credit_entry,
  input  logic                  credit_take,
  input  logic                  credit_return,
  input  logic [4:0]            credit_return_entry,
  input  logic                  start_valid,
  input  tsc_pkg::track_start_t start,
  input  logic                  flushing,

  // memory controller requests and dones
  output logic                  mc_req_valid,
  input  logic                  mc_req_ready,
  output logic                  mc_req_write,
  output logic [9:0]            mc_req_tensor,
  output logic [11:0]           mc_req_slice,
  output logic [11:0]           mc_req_l2_slice,
  output logic [4:0]            mc_req_entry,
  input  logic                  mc_done_valid,
  output logic                  mc_done_ready,
  input  logic [4:0]            mc_done_entry,

  // fill path
  input  logic [4:0]            info_entry,
  output tsc_pkg::fill_info_t   info,
  input  logic                  beat_stored,
  input  logic [4:0]            read_entry,
  output tsc_pkg::fill_info_t   read_info,
  input  logic                  beat_gone,
  input  logic [4:0]            beat_gone_entry,

  // completion bus, counters and status
  output tsc_pkg::completion_t  completion,
  output logic                  fill_done_event,
  output logic                  writeback_done_event,
  output logic                  mc_error_event,
  output logic [5:0]            entries_used,
  output logic                  gate_enable
);

  import tsc_pkg::*;

  localparam int BEATS = (DIR_BANKS == 8) ? 16 : 32;

  // lowest set bit, by a prefix OR
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] seen;
    seen = bits;
    for (int step = 1; step < ENTRIES; step *= 2)
      seen = seen | (seen << step);
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [4:0] index_of(input logic [ENTRIES-1:0] one);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (one[i])
        index = index | 5'(i);
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic valid, input logic [4:0] index);
    logic [ENTRIES-1:0] one;
    one = '0;
    one[index] = valid;
    return one;
  endfunction

  // Ungated credits and input registers

  logic [ENTRIES-1:0] free;
  logic [5:0]         credits_free;
  logic [5:0]         entries_used_q;
  logic               credit_valid_q;
  logic [4:0]         credit_entry_q;
  logic [ENTRIES-1:0] credit_one_q;
  logic               start_valid_q;
  track_start_t       start_q;
  logic               done_valid_q;
  logic [4:0]         done_entry_q;

  // gated state read by the ungated part
  logic               completion_valid_q;
  logic               completion_write_q;
  logic [11:0]        completion_l2_slice_q;
  logic [ENTRIES-1:0] completion_one_q;

  // The take comes late from the intake, so both outcomes are formed from registers first and the
  // take only selects between them. The next credit is picked from the free vector as it stands, so
  // an entry returned or completed on this edge is offered one cycle later.
  logic [ENTRIES-1:0] free_kept;
  logic [ENTRIES-1:0] free_taken;
  logic [ENTRIES-1:0] free_left;
  logic [ENTRIES-1:0] pick_kept;
  logic [ENTRIES-1:0] pick_taken;
  logic [5:0]         used_next;
  logic [5:0]         credits_next;

  assign free_kept    = free | decode(credit_return, credit_return_entry) | completion_one_q;
  assign free_taken   = free_kept & ~credit_one_q;
  assign free_left    = free & ~credit_one_q;
  assign pick_kept    = lowest_one(free);
  assign pick_taken   = lowest_one(free_left);

  // The counts take a credit one cycle after the take, from a register, because synthesis folds a
  // late take into the carry chain of the counters.
  logic take_q;

  assign used_next    = entries_used_q + 6'(take_q) - 6'(credit_return) - 6'(completion_valid_q);
  assign credits_next = credits_free - 6'(take_q) + 6'(credit_return) + 6'(completion_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      free           <= '1;
      credits_free   <= 6'(ENTRIES);
      entries_used_q <= '0;
      credit_valid_q <= 1'b1;
      credit_entry_q <= '0;
      credit_one_q   <= ENTRIES'(1);
      take_q         <= 1'b0;
      start_valid_q  <= 1'b0;
      done_valid_q   <= 1'b0;
    end else begin
      if (credit_take) begin
        free           <= free_taken;
        credit_valid_q <= free_left != '0;
        credit_entry_q <= index_of(pick_taken);
        credit_one_q   <= pick_taken;
      end else begin
        free           <= free_kept;
        credit_valid_q <= free != '0;
        credit_entry_q <= index_of(pick_kept);
        credit_one_q   <= pick_kept;
      end
      take_q         <= credit_take;
      credits_free   <= credits_next;
      entries_used_q <= used_next;
      start_valid_q  <= start_valid;
      done_valid_q   <= mc_done_valid && mc_done_ready;
    end
  end

  // hold the start and the done one cycle for the gated part
  always_ff @(posedge clk) begin
    if (start_valid)
      start_q <= start;
    if (mc_done_valid && mc_done_ready)
      done_entry_q <= mc_done_entry;
  end

  assign credit_valid  = credit_valid_q;
  assign credit_entry  = credit_entry_q;
  assign entries_used  = entries_used_q;
  // take every done
  assign mc_done_ready = 1'b1;

  // Gated entry table, requests and completions

  logic [ENTRIES-1:0] filling;
  logic [ENTRIES-1:0] writing;
  logic [ENTRIES-1:0] req_pending;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] expecting;
  logic [ENTRIES-1:0] finished;
  logic [5:0]         arrived [ENTRIES];
  logic [5:0]         gone [ENTRIES];
  logic [9:0]         tensor [ENTRIES];
  logic [11:0]        slice [ENTRIES];
  logic [11:0]        l2_slice [ENTRIES];
  logic [3:0]         mask [ENTRIES];

  logic               req_valid_q;
  logic               req_write_q;
  logic [9:0]         req_tensor_q;
  logic [11:0]        req_slice_q;
  logic [11:0]        req_l2_slice_q;
  logic [4:0]         req_entry_q;
  logic               fill_done_q;
  logic               writeback_done_q;
  logic               error_q;
  logic               busy_q;

  // look up the entry table
  always_comb begin
    info.expect_fill = expecting[info_entry];
    info.tensor      = tensor[info_entry];
    info.slice       = slice[info_entry];
    info.l2_slice    = l2_slice[info_entry];
    info.mask        = mask[info_entry];

    read_info.expect_fill = filling[read_entry];
    read_info.tensor      = tensor[read_entry];
    read_info.slice       = slice[read_entry];
    read_info.l2_slice    = l2_slice[read_entry];
    read_info.mask        = mask[read_entry];
  end

  // issue requests, lowest entry first
  logic [ENTRIES-1:0] req_one;
  logic               req_load;
  logic               req_taken;
  logic [9:0]         req_tensor;
  logic [11:0]        req_slice;
  logic [11:0]        req_l2_slice;

  assign req_one   = lowest_one(req_pending);
  assign req_taken = req_valid_q && mc_req_ready;
  assign req_load  = !req_valid_q && req_pending != '0 && !flushing;

  // Finished entries wait one cycle in a register, and the completion bus takes the lowest of them.
  // This keeps the beat departure from the fill path off the completion select.
  logic [ENTRIES-1:0] stored_one;
  logic [ENTRIES-1:0] gone_one;
  logic [ENTRIES-1:0] gone_last;
  logic               done_ok;
  logic               done_error;
  logic [ENTRIES-1:0] finish_one;
  logic               finish_any;

  assign stored_one = decode(beat_stored, info_entry);
  assign gone_one   = decode(beat_gone, beat_gone_entry);
  assign done_ok    = done_valid_q && !flushing && writing[done_entry_q] && issued[done_entry_q]
                      && !finished[done_entry_q];
  assign done_error = done_valid_q && !flushing && !done_ok;
  assign finish_one = lowest_one(finished);
  assign finish_any = finished != '0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      gone_last[i] = gone_one[i] && gone[i] == 6'(BEATS - 1);
  end

  // select the payloads by one-hot AND-OR
  logic [11:0] finish_l2_slice;

  always_comb begin
    req_tensor      = '0;
    req_slice       = '0;
    req_l2_slice    = '0;
    finish_l2_slice = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      req_tensor      = req_tensor | ({10{req_one[i]}} & tensor[i]);
      req_slice       = req_slice | ({12{req_one[i]}} & slice[i]);
      req_l2_slice    = req_l2_slice | ({12{req_one[i]}} & l2_slice[i]);
      finish_l2_slice = finish_l2_slice | ({12{finish_one[i]}} & l2_slice[i]);
    end
  end

  // update the state bits
  logic [ENTRIES-1:0] filling_next;
  logic [ENTRIES-1:0] writing_next;
  logic [ENTRIES-1:0] req_pending_next;
  logic [ENTRIES-1:0] issued_next;
  logic [ENTRIES-1:0] expecting_next;
  logic [ENTRIES-1:0] finished_next;

  always_comb begin
    filling_next     = filling & ~finish_one;
    writing_next     = writing & ~finish_one;
    req_pending_next = req_pending & ~(req_load ? req_one : '0);
    issued_next      = issued | decode(req_taken, req_entry_q);
    finished_next    = (finished & ~finish_one) | gone_last | decode(done_ok, done_entry_q);

    if (start_valid_q) begin
      filling_next[start_q.entry]     = !start_q.write;
      writing_next[start_q.entry]     = start_q.write;
      req_pending_next[start_q.entry] = 1'b1;
      issued_next[start_q.entry]      = 1'b0;
    end

    // a beat stored on this edge leaves room for one fewer
    for (int i = 0; i < ENTRIES; i++)
      expecting_next[i] = filling_next[i] && issued_next[i]
                          && (stored_one[i] ? arrived[i] < 6'(BEATS - 1) : arrived[i] < 6'(BEATS));
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      filling          <= '0;
      writing          <= '0;
      req_pending      <= '0;
      issued           <= '0;
      expecting        <= '0;
      finished         <= '0;
      req_valid_q      <= 1'b0;
      completion_valid_q <= 1'b0;
      completion_one_q <= '0;
      fill_done_q      <= 1'b0;
      writeback_done_q <= 1'b0;
      error_q          <= 1'b0;
      busy_q           <= 1'b0;
    end else begin
      filling     <= filling_next;
      writing     <= writing_next;
      req_pending <= req_pending_next;
      issued      <= issued_next;
      expecting   <= expecting_next;
      finished    <= finished_next;

      if (req_load)
        req_valid_q <= 1'b1;
      else if (req_taken)
        req_valid_q <= 1'b0;

      completion_valid_q    <= finish_any;
      completion_one_q      <= finish_one;
      fill_done_q           <= (filling & finish_one) != '0;
      writeback_done_q      <= (writing & finish_one) != '0;
      error_q               <= done_error;

      // Form the gate term from registers only. It covers everything the next state can hold, and
      // keeps the gate open one cycle longer after the last entry leaves.
      busy_q <= filling != '0 || req_pending != '0 || finished != '0 || req_valid_q || start_valid_q
                || done_valid_q;
    end
  end

  // load the payload and count beats
  always_ff @(posedge gclk) begin
    if (start_valid_q) begin
      tensor[start_q.entry]   <= start_q.tensor;
      slice[start_q.entry]    <= start_q.slice;
      l2_slice[start_q.entry] <= start_q.l2_slice;
      mask[start_q.entry]     <= start_q.mask;
    end

    for (int i = 0; i < ENTRIES; i++) begin
      if (start_valid_q && start_q.entry == 5'(i)) begin
        arrived[i] <= '0;
        gone[i]    <= '0;
      end else begin
        if (stored_one[i])
          arrived[i] <= arrived[i] + 6'd1;
        if (gone_one[i])
          gone[i] <= gone[i] + 6'd1;
      end
    end

    if (req_load) begin
      req_write_q    <= (writing & req_one) != '0;
      req_tensor_q   <= req_tensor;
      req_slice_q    <= req_slice;
      req_l2_slice_q <= req_l2_slice;
      req_entry_q    <= index_of(req_one);
    end
  end

  // The bus data means nothing without valid, so it takes no reset, which keeps the shared reset
  // off the payload select.
  always_ff @(posedge gclk) begin
    completion_write_q    <= (writing & finish_one) != '0;
    completion_l2_slice_q <= finish_l2_slice;
  end

  assign mc_req_valid    = req_valid_q;
  assign mc_req_write    = req_write_q;
  assign mc_req_tensor   = req_tensor_q;
  assign mc_req_slice    = req_slice_q;
  assign mc_req_l2_slice = req_l2_slice_q;
  assign mc_req_entry    = req_entry_q;

  assign completion.valid     = completion_valid_q;
  assign completion.write     = completion_write_q;
  assign completion.l2_slice  = completion_l2_slice_q;
  assign fill_done_event      = fill_done_q;
  assign writeback_done_event = writeback_done_q;
  assign mc_error_event       = error_q;

  // open the gate for a start or a done waiting in the ungated registers
  assign gate_enable = start_valid_q || done_valid_q || busy_q;

  // Checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (int'(credits_free) + int'(entries_used) == ENTRIES)
        else $error("tracker credits: %0d free + %0d used is not %0d", credits_free, entries_used, ENTRIES);
      assert (int'(entries_used) + int'(take_q) == ENTRIES - $countones(free))
        else $error("tracker counts %0d used and %0d taken but %0d entries are not free", entries_used, take_q,
                    ENTRIES - $countones(free));
      assert (!credit_take || credit_valid)
        else $error("tracker credit taken while none is free");
      assert (!credit_return || !free[credit_return_entry])
        else $error("tracker credit %0d returned while free", credit_return_entry);
      assert (!start_valid || !free[start.entry])
        else $error("tracker start on entry %0d that was not reserved", start.entry);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!beat_gone || filling[beat_gone_entry])
        else $error("tracker beat gone for entry %0d that is not filling", beat_gone_entry);
    end
  end

endmodule
