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

  // Ungated credits and input registers

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_next;
  logic [5:0]         credits_free;
  logic [5:0]         entries_used_q;
  logic               credit_valid_q;
  logic [4:0]         credit_entry_q;
  logic [4:0]         credit_pick;
  logic               credit_any;
  logic               start_valid_q;
  track_start_t       start_q;
  logic               done_valid_q;
  logic [4:0]         done_entry_q;

  // gated state read by the ungated part
  completion_t        completion_q;
  logic [4:0]         completion_entry_q;

  // find the free entries after this edge
  always_comb begin
    free_next = free;
    if (credit_take)
      free_next[credit_entry_q] = 1'b0;
    if (credit_return)
      free_next[credit_return_entry] = 1'b1;
    if (completion_q.valid)
      free_next[completion_entry_q] = 1'b1;
  end

  // pick the lowest free entry as the next credit
  always_comb begin
    credit_pick = '0;
    credit_any  = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        credit_pick = 5'(i);
        credit_any  = 1'b1;
      end
    end
  end

  function automatic logic [5:0] count_ones(input logic [ENTRIES-1:0] bits);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < ENTRIES; i++)
      total = total + 6'(bits[i]);
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      free           <= '1;
      credits_free   <= 6'(ENTRIES);
      entries_used_q <= '0;
      credit_valid_q <= 1'b1;
      credit_entry_q <= '0;
      start_valid_q  <= 1'b0;
      done_valid_q   <= 1'b0;
    end else begin
      free           <= free_next;
      credits_free   <= credits_free - 6'(credit_take) + 6'(credit_return) + 6'(completion_q.valid);
      entries_used_q <= 6'(ENTRIES) - count_ones(free_next);
      credit_valid_q <= credit_any;
      credit_entry_q <= credit_pick;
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
  logic [ENTRIES-1:0] done_pending;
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
    info.expect_fill = filling[info_entry] && issued[info_entry] && (arrived[info_entry] < 6'(BEATS));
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

  // issue requests
  logic [4:0] req_pick;
  logic       req_any;
  logic       req_load;
  logic       req_taken;

  always_comb begin
    req_pick = '0;
    req_any  = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (req_pending[i]) begin
        req_pick = 5'(i);
        req_any  = 1'b1;
      end
    end
  end

  assign req_taken = req_valid_q && mc_req_ready;
  assign req_load  = !req_valid_q && req_any && !flushing;

  // find this cycle's completions
  logic               gone_last;
  logic               done_ok;
  logic               done_error;
  logic [ENTRIES-1:0] finish;
  logic [4:0]         finish_pick;
  logic               finish_any;

  assign gone_last  = beat_gone && (gone[beat_gone_entry] == 6'(BEATS - 1));
  assign done_ok    = done_valid_q && !flushing && writing[done_entry_q] && issued[done_entry_q]
                      && !done_pending[done_entry_q];
  assign done_error = done_valid_q && !flushing && !done_ok;

  always_comb begin
    finish = done_pending;
    if (gone_last)
      finish[beat_gone_entry] = 1'b1;
    if (done_ok)
      finish[done_entry_q] = 1'b1;
  end

  // put the lowest finished entry on the completion bus
  always_comb begin
    finish_pick = '0;
    finish_any  = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (finish[i]) begin
        finish_pick = 5'(i);
        finish_any  = 1'b1;
      end
    end
  end

  // update the state bits
  logic [ENTRIES-1:0] filling_next;
  logic [ENTRIES-1:0] writing_next;
  logic [ENTRIES-1:0] req_pending_next;
  logic [ENTRIES-1:0] issued_next;
  logic [ENTRIES-1:0] done_pending_next;

  always_comb begin
    filling_next      = filling;
    writing_next      = writing;
    req_pending_next  = req_pending;
    issued_next       = issued;
    done_pending_next = finish;

    if (req_taken)
      issued_next[req_entry_q] = 1'b1;
    if (req_load)
      req_pending_next[req_pick] = 1'b0;

    if (finish_any) begin
      done_pending_next[finish_pick] = 1'b0;
      filling_next[finish_pick]      = 1'b0;
      writing_next[finish_pick]      = 1'b0;
    end

    if (start_valid_q) begin
      filling_next[start_q.entry]     = !start_q.write;
      writing_next[start_q.entry]     = start_q.write;
      req_pending_next[start_q.entry] = 1'b1;
      issued_next[start_q.entry]      = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      filling          <= '0;
      writing          <= '0;
      req_pending      <= '0;
      issued           <= '0;
      done_pending     <= '0;
      req_valid_q      <= 1'b0;
      completion_q     <= '0;
      fill_done_q      <= 1'b0;
      writeback_done_q <= 1'b0;
      error_q          <= 1'b0;
      busy_q           <= 1'b0;
    end else begin
      filling      <= filling_next;
      writing      <= writing_next;
      req_pending  <= req_pending_next;
      issued       <= issued_next;
      done_pending <= done_pending_next;

      if (req_load)
        req_valid_q <= 1'b1;
      else if (req_taken)
        req_valid_q <= 1'b0;

      completion_q.valid <= finish_any;
      completion_q.write <= writing[finish_pick];
      completion_q.l2_slice <= l2_slice[finish_pick];
      fill_done_q      <= finish_any && filling[finish_pick];
      writeback_done_q <= finish_any && writing[finish_pick];
      error_q          <= done_error;

      busy_q <= (|filling_next) || (|req_pending_next) || (|done_pending_next) || finish_any || done_error
                || (req_load || (req_valid_q && !req_taken));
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
        if (beat_stored && info_entry == 5'(i))
          arrived[i] <= arrived[i] + 6'd1;
        if (beat_gone && beat_gone_entry == 5'(i))
          gone[i] <= gone[i] + 6'd1;
      end
    end

    if (req_load) begin
      req_write_q    <= writing[req_pick];
      req_tensor_q   <= tensor[req_pick];
      req_slice_q    <= slice[req_pick];
      req_l2_slice_q <= l2_slice[req_pick];
      req_entry_q    <= req_pick;
    end

    completion_entry_q <= finish_pick;
  end

  assign mc_req_valid    = req_valid_q;
  assign mc_req_write    = req_write_q;
  assign mc_req_tensor   = req_tensor_q;
  assign mc_req_slice    = req_slice_q;
  assign mc_req_l2_slice = req_l2_slice_q;
  assign mc_req_entry    = req_entry_q;

  assign completion           = completion_q;
  assign fill_done_event      = fill_done_q;
  assign writeback_done_event = writeback_done_q;
  assign mc_error_event       = error_q;

  // open the gate for a start or a done waiting in the ungated registers
  assign gate_enable = rst || start_valid_q || done_valid_q || busy_q;

  // Checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (int'(credits_free) + int'(entries_used) == ENTRIES)
        else $error("tracker credits: %0d free + %0d used is not %0d", credits_free, entries_used, ENTRIES);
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
