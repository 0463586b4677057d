// Lifetime bank
module tsc_life_bank (
  input  logic                 clk,
  input  logic                 rst,

  // operation from the intake, one of the four kinds; a sweep checks both
  // records of the row against the layer in op_last, as it stood at the grant
  input  logic                 op_valid,
  input  logic                 op_register,
  input  logic                 op_consume,
  input  logic                 op_release_end,
  input  logic                 op_sweep,
  input  logic [9:0]           op_tensor,
  input  tsc_pkg::kind_t       op_kind,
  input  logic [7:0]           op_count,
  input  logic [7:0]           op_last,
  input  logic [11:0]          op_slices,

  // outcome, one cycle after the row write
  output logic                 result_valid,
  output logic                 result_activated,
  output logic                 result_reused,
  output logic                 result_overflow,
  output logic                 result_wait,
  output logic                 result_mismatch,
  output logic                 result_release,
  output logic [1:0]           result_expired,
  output logic                 result_consume_error,
  output logic [9:0]           result_tensor,
  output tsc_pkg::kind_t [1:0] result_kind,
  output logic [1:0][11:0]     result_slices,

  output logic                 initializing,
  output logic                 gate_enable
);

  import tsc_pkg::*;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_RELEASING = 2'd2;

  typedef struct packed {
    logic [11:0] slices;
    logic [7:0]  last;
    logic [7:0]  count;
    kind_t       kind;
    logic [1:0]  state;
  } record_t;

  // L1
  logic        l1_valid;
  logic        l1_register;
  logic        l1_consume;
  logic        l1_release_end;
  logic        l1_sweep;
  logic [9:0]  l1_tensor;
  kind_t       l1_kind;
  logic [7:0]  l1_count;
  logic [7:0]  l1_last;
  logic [11:0] l1_slices;

  always_ff @(posedge clk) begin
    if (rst)
      l1_valid <= 1'b0;
    else
      l1_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      l1_register <= op_register;
      l1_consume <= op_consume;
      l1_release_end <= op_release_end;
      l1_sweep <= op_sweep;
      l1_tensor <= op_tensor;
      l1_kind <= op_kind;
      l1_count <= op_count;
      l1_last <= op_last;
      l1_slices <= op_slices;
    end
  end

  // L2
  logic        l2_valid;
  logic        l2_register;
  logic        l2_consume;
  logic        l2_release_end;
  logic        l2_sweep;
  logic [9:0]  l2_tensor;
  kind_t       l2_kind;
  logic [7:0]  l2_count;
  logic [7:0]  l2_last;
  logic [11:0] l2_slices;

  always_ff @(posedge clk) begin
    if (rst)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      l2_register <= l1_register;
      l2_consume <= l1_consume;
      l2_release_end <= l1_release_end;
      l2_sweep <= l1_sweep;
      l2_tensor <= l1_tensor;
      l2_kind <= l1_kind;
      l2_count <= l1_count;
      l2_last <= l1_last;
      l2_slices <= l1_slices;
    end
  end

  // initialization after reset
  logic       init_active;
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row <= 7'd0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127)
        init_active <= 1'b0;
    end
  end

  assign initializing = init_active;

  // The SRAM reads on the edge that loads L1, straight from the operation
  // register, and the row is registered at the end of L1. L2 thus starts from
  // flops and not from the SRAM's late clock-to-output. It is written at the
  // end of L2.
  logic        write_enable;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;
  record_t     row_new [2];

  // Every operation writes its record back, changed or not, and a sweep its
  // whole row, so that the write enable and mask come from flops.
  logic [1:0] row_written;

  assign row_written = l2_sweep ? 2'b11 : {l2_tensor[2], !l2_tensor[2]};
  assign write_enable = init_active || l2_valid;
  assign write_row = init_active ? init_row : l2_tensor[9:3];
  assign write_data = init_active ? 64'd0 : {row_new[1], row_new[0]};
  assign write_mask = init_active ? {64{1'b1}} : {{32{row_written[1]}}, {32{row_written[0]}}};

  tsc_sram_tp128x64 u_sram (
    .clk   (clk),
    .we    (write_enable),
    .waddr (write_row),
    .wdata (write_data),
    .wmask (write_mask),
    .re    (op_valid),
    .raddr (op_tensor[9:3]),
    .rdata (read_data)
  );

  // The read misses two writes: the one on its own edge and the one at the
  // end of L1. Keep the last record written, take the first into the L1 row
  // register and the second into L2, each decided a cycle ahead.
  logic [1:0]  bypass_read;
  logic [1:0]  bypass;
  record_t     written_record [2];
  logic [63:0] read_row;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      bypass_read[h] <= l2_valid && row_written[h] && (l2_tensor[9:3] == op_tensor[9:3]);
      bypass[h] <= l2_valid && row_written[h] && (l2_tensor[9:3] == l1_tensor[9:3]);
    end
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      for (int h = 0; h < 2; h++)
        read_row[32*h +: 32] <= bypass_read[h] ? written_record[h] : read_data[32*h +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      written_record[0] <= row_new[0];
      written_record[1] <= row_new[1];
    end
  end

  // take both records of the row, from the L1 row register or the last write
  record_t records [2];
  record_t record;
  logic    half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (bypass[h])
        records[h] = written_record[h];
      else
        records[h] = read_row[32*h +: 32];
    end
  end

  assign half = l2_tensor[2];
  assign record = records[half];

  // update the record
  logic [8:0] count_sum;
  logic [7:0] count_less;
  logic       count_zero;
  logic [7:0] last_later;
  logic       active;
  record_t    l2_new;

  assign active = (record.state == STATE_ACTIVE);
  assign count_sum = {1'b0, record.count} + {1'b0, l2_count};
  assign count_less = record.count - 8'd1;
  assign count_zero = (record.count == 8'd1);
  assign last_later = layer_behind(record.last, l2_last) ? l2_last : record.last;

  logic       outcome_activated;
  logic       outcome_reused;
  logic       outcome_overflow;
  logic       outcome_wait;
  logic       outcome_mismatch;
  logic       outcome_release;
  logic [1:0] outcome_expired;
  logic       outcome_consume_error;

  always_comb begin
    l2_new = record;
    outcome_activated = 1'b0;
    outcome_reused = 1'b0;
    outcome_overflow = 1'b0;
    outcome_wait = 1'b0;
    outcome_mismatch = 1'b0;
    outcome_release = 1'b0;
    outcome_consume_error = 1'b0;

    if (l2_register) begin
      if (record.state == STATE_RELEASING) begin
        outcome_wait = 1'b1;
      end else if (!active) begin
        l2_new.state = STATE_ACTIVE;
        l2_new.kind = l2_kind;
        l2_new.count = l2_count;
        l2_new.last = l2_last;
        l2_new.slices = l2_slices;
        outcome_activated = 1'b1;
      end else if ((record.kind != l2_kind) || (record.slices != l2_slices)) begin
        outcome_mismatch = 1'b1;
      end else if (count_sum[8]) begin
        outcome_overflow = 1'b1;
      end else begin
        l2_new.count = count_sum[7:0];
        l2_new.last = last_later;
        outcome_reused = 1'b1;
      end
    end

    if (l2_consume) begin
      if (active) begin
        l2_new.count = count_less;
        if (count_zero) begin
          l2_new.state = STATE_RELEASING;
          outcome_release = 1'b1;
        end
      end else begin
        outcome_consume_error = 1'b1;
      end
    end

    if (l2_release_end) begin
      l2_new.state = STATE_FREE;
      l2_new.count = 8'd0;
    end
  end

  // expire every active record of the row whose last use is behind
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      outcome_expired[h] = l2_sweep && (records[h].state == STATE_ACTIVE) && layer_behind(records[h].last, l2_last);
      row_new[h] = records[h];
      if (outcome_expired[h])
        row_new[h].state = STATE_RELEASING;
      else if (!l2_sweep && (half == 1'(h)))
        row_new[h] = l2_new;
    end
  end

  // register the outcome
  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= l2_valid;
  end

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      result_activated <= outcome_activated;
      result_reused <= outcome_reused;
      result_overflow <= outcome_overflow;
      result_wait <= outcome_wait;
      result_mismatch <= outcome_mismatch;
      result_release <= outcome_release;
      result_expired <= outcome_expired;
      result_consume_error <= outcome_consume_error;
      result_tensor <= l2_tensor;
      result_kind[0] <= records[0].kind;
      result_kind[1] <= records[1].kind;
      result_slices[0] <= records[0].slices;
      result_slices[1] <= records[1].slices;
    end
  end

  // clock gate terms of this region
  assign gate_enable = l1_valid || l2_valid || result_valid || init_active;

endmodule
