// Fill buffer and beat multicast
module tsc_fill #(
  parameter int DIR_BANKS = 8
) (
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst,
  input  logic                flushing,

  // beats from the memory controller
  input  logic                mc_fill_valid,
  output logic                mc_fill_ready,
  input  logic [4:0]          mc_fill_entry,
  input  logic [4:0]          mc_fill_beat,
  input  logic [255:0]        mc_fill_data,

  // tracker lookups, partly used
  output logic [4:0]          info_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tsc_pkg::fill_info_t info,
  output logic                beat_stored,
  output logic [4:0]          read_entry,
  input  tsc_pkg::fill_info_t read_info,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                beat_gone,
  output logic [4:0]          beat_gone_entry,
  output logic                mc_error_event,
  input  logic [3:0]          cores_enabled,

  // L2 write
  output logic                l2w_valid,
  input  logic                l2w_ready,
  output logic [15:0]         l2w_addr,
  output logic [255:0]        l2w_data,

  // beats to the core ports
  output logic                out_valid,
  output logic [3:0]          out_mask,
  output logic [9:0]          out_tensor,
  output logic [11:0]         out_slice,
  output logic [4:0]          out_beat,
  output logic [255:0]        out_data,
  input  logic [3:0]          core_credit,
  output logic [3:0]          core_coming,

  output logic                gate_enable
);

  import tsc_pkg::*;

  localparam int SLOTS = FILL_SLOTS;
  localparam int DESTS = CORES + 1;

  // Input register

  logic         in_valid_q;
  logic [4:0]   in_entry_q;
  logic [4:0]   in_beat_q;
  logic [255:0] in_data_q;
  logic         ready_q;
  logic         accept;

  assign mc_fill_ready = ready_q;
  assign accept        = mc_fill_valid && mc_fill_ready;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= accept;
    if (accept) begin
      in_entry_q <= mc_fill_entry;
      in_beat_q  <= mc_fill_beat;
    end
  end

  // The gate is open whenever a fill is outstanding, because the tracker holds it open, so the data
  // register sees every beat that can be stored. A beat that finds the gate closed is dropped anyway.
  // The register loads on every open edge, since it is read only in the cycle after an accept. An
  // accept enable would put the valid's fanout in front of 256 data flops that the hold repair also
  // delays, and that path missed setup.
  always_ff @(posedge gclk) begin
    in_data_q <= mc_fill_data;
  end

  // Store or drop the beat

  logic store;
  logic drop_error;

  assign info_entry  = in_entry_q;
  assign store       = in_valid_q && info.expect_fill && !flushing;
  assign drop_error  = in_valid_q && !info.expect_fill && !flushing;
  assign beat_stored = store;

  // Beat buffer

  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic [6:0]   retire_ptr;
  logic [4:0]   slot_entry [SLOTS];
  logic [4:0]   slot_beat [SLOTS];
  logic [3:0]   slot_mask [SLOTS];
  logic         read;
  logic [255:0] buffer_data;

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    tsc_sram_tp64x64 u_mem (
      .clk   (gclk),
      .we    (store),
      .waddr (write_ptr[5:0]),
      .wdata (in_data_q[64*i +: 64]),
      .wmask ('1),
      .re    (read),
      .raddr (read_ptr[5:0]),
      .rdata (buffer_data[64*i +: 64])
    );
  end

  always_ff @(posedge gclk) begin
    if (store) begin
      slot_entry[write_ptr[5:0]] <= in_entry_q;
      slot_beat[write_ptr[5:0]]  <= in_beat_q;
      slot_mask[write_ptr[5:0]]  <= info.mask & cores_enabled;
    end
  end

  // Keep the head slot in registers, so the read decision and the table lookup for the head start
  // from flops instead of a 64-way select. The slot after the head is selected ahead, and a beat
  // stored into the head's place on this edge goes straight in.
  logic [4:0] head_entry_q;
  logic [4:0] head_beat_q;
  logic [3:0] head_mask_q;
  logic [6:0] after_ptr;
  logic       store_at_head;
  logic       store_at_after;

  assign after_ptr      = read_ptr + 7'd1;
  assign store_at_head  = store && write_ptr == read_ptr;
  assign store_at_after = store && write_ptr == after_ptr;

  always_ff @(posedge gclk) begin
    if (read ? store_at_after : store_at_head) begin
      head_entry_q <= in_entry_q;
      head_beat_q  <= in_beat_q;
      head_mask_q  <= info.mask & cores_enabled;
    end else if (read) begin
      head_entry_q <= slot_entry[after_ptr[5:0]];
      head_beat_q  <= slot_beat[after_ptr[5:0]];
      head_mask_q  <= slot_mask[after_ptr[5:0]];
    end
  end

  // Destination credits, L2 first

  logic [1:0]       credits [DESTS];
  logic [DESTS-1:0] credit_back;
  logic [DESTS-1:0] head_dests;
  logic [DESTS-1:0] dest_ok;
  logic             l2_taken_q;
  logic             head_valid;

  assign credit_back = {core_credit, l2_taken_q};
  assign head_valid  = read_ptr != write_ptr;
  assign head_dests  = {head_mask_q, 1'b1};
  assign read_entry  = head_entry_q;

  // read the head beat when every destination it goes to has room
  always_comb begin
    for (int d = 0; d < DESTS; d++)
      dest_ok[d] = !head_dests[d] || credits[d] != 2'd0 || credit_back[d];
  end

  assign read = head_valid && (&dest_ok);

  // Track the slots each destination holds

  logic [5:0] held_slot [DESTS][4];
  logic [1:0] held_first [DESTS];
  logic [1:0] held_next [DESTS];

  always_ff @(posedge gclk) begin
    for (int d = 0; d < DESTS; d++) begin
      if (read && head_dests[d])
        held_slot[d][held_next[d]] <= read_ptr[5:0];
    end
  end

  // Retire beats that every destination has taken

  // A destination's oldest held slot is never behind the retire pointer, so the slot at the retire
  // pointer can go once it has been read and is no destination's oldest. Equality replaces a search
  // for the nearest held slot, which took over twenty gates.
  logic [DESTS-1:0] holds_retire;
  logic             retire;

  always_comb begin
    for (int d = 0; d < DESTS; d++)
      holds_retire[d] = held_first[d] != held_next[d] && held_slot[d][held_first[d]] == retire_ptr[5:0];
  end

  assign retire = read_ptr != retire_ptr && holds_retire == '0;

  // Advance pointers and credits

  logic         out_valid_q;
  logic [3:0]   out_mask_q;
  logic [9:0]   out_tensor_q;
  logic [11:0]  out_slice_q;
  logic [11:0]  out_l2_slice_q;
  logic [4:0]   out_beat_q;
  logic [3:0]   coming_q;
  logic         gone_q;
  logic [4:0]   gone_entry_q;
  logic         error_q;
  logic [6:0]   fill_count;
  logic         busy_q;
  logic         busy_next;

  // L2 stage state used by the gate term
  logic         l2_valid_q;
  logic [1:0]   l2_held;

  assign fill_count = write_ptr - retire_ptr;

  // A retiring beat keeps the gate open itself, so the count after this edge need not be formed.
  always_comb begin
    busy_next = fill_count != 7'd0 || store || read || retire || drop_error || l2_valid_q || l2_held != 2'd0;
    for (int d = 0; d < DESTS; d++)
      busy_next = busy_next || held_first[d] != held_next[d] || (read && head_dests[d]);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      retire_ptr  <= '0;
      out_valid_q <= 1'b0;
      coming_q    <= '0;
      gone_q      <= 1'b0;
      error_q     <= 1'b0;
      busy_q      <= 1'b0;
      for (int d = 0; d < DESTS; d++) begin
        credits[d]    <= 2'd3;
        held_first[d] <= '0;
        held_next[d]  <= '0;
      end
    end else begin
      if (store)
        write_ptr <= write_ptr + 7'd1;
      if (read)
        read_ptr <= read_ptr + 7'd1;
      if (retire)
        retire_ptr <= retire_ptr + 7'd1;

      for (int d = 0; d < DESTS; d++) begin
        credits[d] <= credits[d] - 2'(read && head_dests[d]) + 2'(credit_back[d]);
        if (read && head_dests[d])
          held_next[d] <= held_next[d] + 2'd1;
        if (credit_back[d])
          held_first[d] <= held_first[d] + 2'd1;
      end

      out_valid_q <= read;
      coming_q    <= read ? head_dests[DESTS-1:1] : 4'd0;
      gone_q      <= retire;
      error_q     <= drop_error;
      busy_q      <= busy_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (read) begin
      out_mask_q     <= head_dests[DESTS-1:1];
      out_tensor_q   <= read_info.tensor;
      out_slice_q    <= read_info.slice;
      out_l2_slice_q <= read_info.l2_slice;
      out_beat_q     <= head_beat_q;
    end
    if (retire)
      gone_entry_q <= slot_entry[retire_ptr[5:0]];
  end

  // Raise ready while the buffer can still take the beat in the input register. The register leaves
  // reset high, because the top holds the pin low in reset and flushed beats must be taken at once.
  // The count moves by -1 to +2 on this edge, so each outcome is compared ahead of the late terms.
  logic [3:0] room;
  logic       ready_next;

  always_comb begin
    for (int k = 0; k < 4; k++)
      room[k] = fill_count < 7'(SLOTS + 1 - k);
    case ({store, accept, retire})
      3'b001:  ready_next = room[0];
      3'b000,
      3'b011,
      3'b101:  ready_next = room[1];
      3'b010,
      3'b100,
      3'b111:  ready_next = room[2];
      default: ready_next = room[3];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= ready_next;
  end

  assign out_valid       = out_valid_q;
  assign out_mask        = out_mask_q;
  assign out_tensor      = out_tensor_q;
  assign out_slice       = out_slice_q;
  assign out_beat        = out_beat_q;
  assign out_data        = buffer_data;
  assign core_coming     = coming_q;
  assign beat_gone       = gone_q;
  assign beat_gone_entry = gone_entry_q;
  assign mc_error_event  = error_q;

  // L2 write stage with two spare slots

  logic [15:0]  l2_addr_in;
  logic [15:0]  l2_addr_q;
  logic [255:0] l2_data_q;
  logic [15:0]  l2_spare_addr [2];
  logic [255:0] l2_spare_data [2];
  logic         l2_first;
  logic         l2_spare_in;
  logic         l2_advance;
  logic         l2_bypass;
  logic         l2_push;
  logic         l2_pop;

  if (DIR_BANKS == 8) begin : g_addr_8
    assign l2_addr_in = {out_l2_slice_q, out_beat_q[3:0]};
  end else begin : g_addr_4
    assign l2_addr_in = {out_l2_slice_q[10:0], out_beat_q};
  end

  // let the ready pin move the stage only
  assign l2_advance  = !l2_valid_q || l2w_ready;
  assign l2_bypass   = l2_advance && l2_held == 2'd0;
  assign l2_pop      = l2_advance && l2_held != 2'd0;
  assign l2_push     = out_valid_q && !l2_bypass;
  assign l2_spare_in = l2_first ^ l2_held[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      l2_valid_q <= 1'b0;
      l2_held    <= '0;
      l2_first   <= 1'b0;
      l2_taken_q <= 1'b0;
    end else begin
      l2_taken_q <= l2_valid_q && l2w_ready;
      if (l2_advance)
        l2_valid_q <= l2_pop || out_valid_q;
      if (l2_pop)
        l2_first <= !l2_first;
      l2_held <= l2_held + 2'(l2_push) - 2'(l2_pop);
    end
  end

  always_ff @(posedge gclk) begin
    if (l2_pop) begin
      l2_addr_q <= l2_spare_addr[l2_first];
      l2_data_q <= l2_spare_data[l2_first];
    end else if (l2_bypass && out_valid_q) begin
      l2_addr_q <= l2_addr_in;
      l2_data_q <= buffer_data;
    end
    if (l2_push) begin
      l2_spare_addr[l2_spare_in] <= l2_addr_in;
      l2_spare_data[l2_spare_in] <= buffer_data;
    end
  end

  assign l2w_valid = l2_valid_q;
  assign l2w_addr  = l2_addr_q;
  assign l2w_data  = l2_data_q;

  // open the gate for a beat in the input register
  assign gate_enable = in_valid_q || busy_q;

endmodule
