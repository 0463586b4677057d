// Control and status registers
module tsc_csr #(
  parameter int DIR_BANKS = 8,
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
  input  logic                clk,
  input  logic                rst,

  // one access at a time from the bridge
  input  logic                req_valid,
  input  tsc_pkg::csr_req_t   req,
  output logic                rsp_valid,
  output tsc_pkg::csr_rsp_t   rsp,

  input  tsc_pkg::events_t    events,
  input  tsc_pkg::status_t    status,
  output logic [3:0]          distance,
  output logic [3:0]          cores,
  output logic                irq
);

  import tsc_pkg::*;

  // word addresses
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] WORD_CNT_HIT       = 10'h008;
  localparam logic [9:0] WORD_CNT_MISS      = 10'h009;
  localparam logic [9:0] WORD_CNT_FILL      = 10'h00a;
  localparam logic [9:0] WORD_CNT_WRITEBACK = 10'h00b;
  localparam logic [9:0] WORD_CNT_SET_FULL  = 10'h00c;
  localparam logic [9:0] WORD_CNT_ERROR     = 10'h00d;
  localparam logic [9:0] WORD_CNT_EXPIRY    = 10'h00e;
  localparam logic [9:0] WORD_REVISION      = 10'h011;

  localparam int COUNTERS = 7;
  localparam logic [7:0] VERSION = 8'd1;

  logic [3:0]  distance_q;
  logic [3:0]  cores_q;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [31:0] count [COUNTERS];
  logic        irq_q;
  logic        rsp_valid_q;
  csr_rsp_t    rsp_q;

  // Register the event counts and interrupt causes first, because they come from every unit and the
  // counter adders leave no time for the wires. Every event is counted one cycle later.
  logic [3:0] step_q [COUNTERS];
  logic [6:0] cause_q;
  logic [3:0] step_next [COUNTERS];
  logic [6:0] cause_next;

  always_comb begin
    step_next[0] = 4'(events.hit);
    step_next[1] = 4'(events.miss);
    step_next[2] = 4'(events.fill_done);
    step_next[3] = 4'(events.writeback_done);
    step_next[4] = 4'(events.set_full);
    step_next[5] = 4'(events.desc_error) + 4'(events.consume_error) + 4'(events.req_errors) + 4'(events.mc_errors);
    step_next[6] = 4'(events.expiry);
    cause_next   = {events.mc_error, events.req_error, events.desc_error, events.count_overflow, events.expiry,
                    events.consume_error, events.set_full};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++)
        step_q[i] <= '0;
      cause_q <= '0;
    end else begin
      // each loads only while it or its events are not zero, so it holds zero through idle cycles
      for (int i = 0; i < COUNTERS; i++)
        if ((step_next[i] != '0) || (step_q[i] != '0))
          step_q[i] <= step_next[i];
      if ((cause_next != '0) || (cause_q != '0))
        cause_q <= cause_next;
    end
  end

  // Add the increment to the low bits only, and let their carry select the upper bits or the upper
  // bits plus one, which are formed at the same time.
  logic [31:0] count_next [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      logic [4:0]  low;
      logic [27:0] high;
      low  = {1'b0, count[i][3:0]} + {1'b0, step_q[i]};
      high = count[i][31:4] + 28'd1;
      count_next[i] = {low[4] ? high : count[i][31:4], low[3:0]};
    end
  end

  // Metal revision. Each bit has a tie-high and a tie-low cell of its own, placed side by side, and
  // its net runs from one of them to the read multiplexer. A metal-only change sets a bit by moving
  // that net to the other cell of its pair, so synthesis and layout keep both cells and the net
  // (hand-off requirement, doc/specification.rst, Metal revision).
  logic [3:0] tie_high;
  logic [3:0] tie_low;
  logic [3:0] metal_revision;

  for (genvar i = 0; i < 4; i++) begin : g_revision
    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (tie_high[i])
    );
    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (tie_low[i])
    );
    if (METAL_REVISION[i]) begin : g_one
      assign metal_revision[i] = tie_high[i];
    end else begin : g_zero
      assign metal_revision[i] = tie_low[i];
    end
  end

  // decode the access
  logic        write;
  logic        mapped;
  logic [31:0] read_data;

  assign write = req_valid && req.write;

  always_comb begin
    mapped    = 1'b1;
    read_data = '0;
    case (req.word)
      WORD_ID:            read_data = {20'd0, 4'(DIR_BANKS), VERSION};
      WORD_CTRL:          read_data = {20'd0, cores_q, 4'd0, distance_q};
      WORD_STATUS:        read_data = {13'd0, status.set_waiting, status.release_empty, status.desc_empty,
                                       status.entries_used, status.flushing, status.initializing, status.layer};
      WORD_IRQ_STATUS:    read_data = {25'd0, irq_status};
      WORD_IRQ_ENABLE:    read_data = {25'd0, irq_enable};
      WORD_CNT_HIT:       read_data = count[0];
      WORD_CNT_MISS:      read_data = count[1];
      WORD_CNT_FILL:      read_data = count[2];
      WORD_CNT_WRITEBACK: read_data = count[3];
      WORD_CNT_SET_FULL:  read_data = count[4];
      WORD_CNT_ERROR:     read_data = count[5];
      WORD_CNT_EXPIRY:    read_data = count[6];
      WORD_REVISION:      read_data = {28'd0, metal_revision};
      default:            mapped = 1'b0;
    endcase
  end

  // set causes after clears, so a cause in the clearing cycle stays
  logic [6:0] irq_status_next;
  logic [6:0] irq_enable_next;

  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write && req.word == WORD_IRQ_STATUS)
      irq_status_next = irq_status & ~req.wdata[6:0];
    if (write && req.word == WORD_IRQ_ENABLE)
      irq_enable_next = req.wdata[6:0];
    irq_status_next = irq_status_next | cause_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_q  <= 4'd2;
      cores_q     <= 4'hf;
      irq_status  <= '0;
      irq_enable  <= '0;
      irq_q       <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_q       <= '0;
      for (int i = 0; i < COUNTERS; i++)
        count[i] <= '0;
    end else begin
      if (write && req.word == WORD_CTRL) begin
        distance_q <= req.wdata[3:0];
        cores_q    <= req.wdata[11:8];
      end
      // the status changes only on a cause or a write
      if ((cause_q != '0) || (write && req.word == WORD_IRQ_STATUS))
        irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_q      <= |(irq_status_next & irq_enable_next);

      // restart a written counter at this cycle's increment
      for (int i = 0; i < COUNTERS; i++) begin
        if (write && req.word == WORD_CNT_HIT + 10'(i))
          count[i] <= 32'(step_q[i]);
        else if (step_q[i] != '0)
          count[i] <= count_next[i];
      end

      rsp_valid_q <= req_valid;
      if (req_valid) begin
        rsp_q.error <= !mapped;
        rsp_q.rdata <= req.write || !mapped ? 32'd0 : read_data;
      end
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp       = rsp_q;
  assign distance  = distance_q;
  assign cores     = cores_q;
  assign irq       = irq_q;

endmodule
