// AHB-Lite register bridge
module tsc_ahb_bridge (
  // hclk side
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,
  output logic               ahb_irq,

  // clk side
  input  logic               clk,
  input  logic               rst,
  output logic               csr_req_valid,
  output tsc_pkg::csr_req_t  csr_req,
  input  logic               csr_rsp_valid,
  input  tsc_pkg::csr_rsp_t  csr_rsp,
  input  logic               irq_clk
);

  import tsc_pkg::*;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // Crossing signals

  // hclk to clk
  logic        req_toggle;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic        hold;
  logic        down_ack;

  // clk to hclk
  logic        ack_toggle;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        down;
  logic        hold_ack;

  // hclk side

  logic hrst;
  logic hrst_first;
  logic ack_toggle_s;
  logic down_s;
  logic hold_ack_s;
  logic irq_s;

  tsc_reset_sync u_hreset_sync (
    .clk   (hclk),
    .rst_n     (hresetn),
    .rst       (hrst),
    .rst_first (hrst_first)
  );

  tsc_sync #(.WIDTH(4)) u_sync_hclk (
    .clk (hclk),
    .d   ({ack_toggle, down, hold_ack, irq_clk}),
    .q   ({ack_toggle_s, down_s, hold_ack_s, irq_s})
  );

  typedef enum logic [2:0] {
    H_IDLE,
    H_PEND,
    H_WAIT,
    H_ERROR1,
    H_ERROR2
  } hstate_t;

  hstate_t     hstate;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        hrst_q;
  logic        taken;
  logic        early;
  logic        waiting;
  logic        ack_seen;
  logic        pend_write;
  logic [9:0]  pend_word;
  logic        pend_legal;
  logic        access;
  logic        launch;
  logic        answered;

  assign access   = ahb_hsel && ahb_htrans inside {HTRANS_NONSEQ, HTRANS_SEQ} && ahb_hready;
  assign early    = taken && hrst_q && !hrst_first;
  assign waiting  = taken || hstate == H_PEND;
  assign launch   = waiting && !hrst && pend_legal && !down_s && !hold && !hold_ack_s;
  assign answered = hstate == H_WAIT && !down_s && ack_toggle_s != ack_seen;

  // The address phase goes into registers without reset, so that an access in the first hclk cycle
  // after hresetn rises is kept although hrst is released one edge later. An access seen on the
  // first edge of a reset is dropped, because the master has abandoned it. Such an access counts as
  // early only once the synchronizer's first stage has released, because the two registers may
  // start at any value and ahb_hreadyout must read 1 while hresetn is asserted.
  always_ff @(posedge hclk) begin
    hrst_q <= hrst;
    taken  <= access && !(hrst && !hrst_q);
    if (access) begin
      pend_write <= ahb_hwrite;
      pend_word  <= ahb_haddr[11:2];
      pend_legal <= ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
    end
  end

  // hold accesses until the clk side has finished or dropped the old one
  always_ff @(posedge hclk) begin
    if (hrst)
      hold <= 1'b1;
    else if (hold_ack_s)
      hold <= 1'b0;
  end

  // An access taken while hrst is still asserted moves to H_PEND instead of being reset.
  always_ff @(posedge hclk) begin
    if (hrst && !early) begin
      hstate      <= H_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (waiting) begin
      hreadyout_q <= 1'b0;
      if (!hrst && (!pend_legal || down_s)) begin
        hstate  <= H_ERROR1;
        hresp_q <= 1'b1;
      end else begin
        hstate  <= launch ? H_WAIT : H_PEND;
        hresp_q <= 1'b0;
      end
    end else begin
      case (hstate)
        H_WAIT: begin
          if (down_s || (answered && answer_error)) begin
            hstate  <= H_ERROR1;
            hresp_q <= 1'b1;
          end else if (answered) begin
            hstate      <= H_IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        H_ERROR1: begin
          hstate      <= H_ERROR2;
          hreadyout_q <= 1'b1;
        end
        default: begin
          hstate      <= H_IDLE;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
        end
      endcase
    end
  end

  // The request toggle is cleared only from the second edge of hrst, when hold has been up for a
  // whole hclk cycle, so the clk side takes the change while held and never serves it.
  always_ff @(posedge hclk) begin
    if (hrst && hold)
      req_toggle <= 1'b0;
    else if (launch)
      req_toggle <= !req_toggle;
  end

  // The held access keeps its values through the hclk reset, because the clk side may still be
  // serving it.
  always_ff @(posedge hclk) begin
    if (launch) begin
      held_write <= pend_write;
      held_word  <= pend_word;
      held_wdata <= ahb_hwdata;
    end

    // Follow the ack toggle whenever no answer is awaited, so a toggle cleared by the clk reset is
    // taken here even if it arrives on the edge where down_s falls.
    if (hrst || hold || down_s || hstate != H_WAIT)
      ack_seen <= ack_toggle_s;
    else if (answered)
      ack_seen <= !ack_seen;

    if (answered)
      hrdata_q <= answer_rdata;
  end

  // The hclk reset clears the acknowledgement, which gives the level handshake a known start. A
  // level still up is acknowledged again after the release.
  always_ff @(posedge hclk) begin
    if (hrst)
      down_ack <= 1'b0;
    else
      down_ack <= down_s;
  end

  // While hrst is asserted the outputs read idle, at once from the synchronizer's asynchronous
  // assert, except in the first data phase cycle of an access taken after hresetn rose.
  assign ahb_hreadyout = hrst ? !early : hreadyout_q && !taken;
  assign ahb_hresp     = hresp_q && !hrst;
  assign ahb_hrdata    = hrdata_q;
  assign ahb_irq       = irq_s && !hrst;

  // clk side

  logic req_toggle_s;
  logic hold_s;
  logic down_ack_s;

  tsc_sync #(.WIDTH(3)) u_sync_clk (
    .clk (clk),
    .d   ({req_toggle, hold, down_ack}),
    .q   ({req_toggle_s, hold_s, down_ack_s})
  );

  // The clk reset is told to hclk as a level. A reset that comes before hclk has answered the
  // previous level waits in down_pending, so every level is seen and answered in turn.
  logic down_pending;
  logic down_want;
  logic down_next;

  assign down_want = rst || down_pending;
  assign down_next = down_want ? down || !down_ack_s : down && !down_ack_s;

  always_ff @(posedge clk) begin
    down         <= down_next;
    down_pending <= down_want && !down_next;
  end

  logic     serving;
  logic     req_seen;
  logic     blocked;
  logic     req_valid_q;
  csr_req_t req_q;

  assign blocked = down_want || down || hold_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      serving     <= 1'b0;
      req_valid_q <= 1'b0;
      hold_ack    <= 1'b0;
    end else begin
      req_valid_q <= 1'b0;
      if (serving) begin
        if (csr_rsp_valid)
          serving <= 1'b0;
      end else if (!blocked && req_toggle_s != req_seen) begin
        req_valid_q <= 1'b1;
        serving     <= 1'b1;
      end
      hold_ack <= hold_s && !serving;
    end
  end

  // A request that arrives while the level is up or hclk is held is dropped, never replayed.
  always_ff @(posedge clk) begin
    if (!serving)
      req_seen <= req_toggle_s;

    if (!serving && !rst && !blocked && req_toggle_s != req_seen) begin
      req_q.write <= held_write;
      req_q.word  <= held_word;
      req_q.wdata <= held_wdata;
    end

    if (serving && csr_rsp_valid && !rst) begin
      answer_error <= csr_rsp.error;
      answer_rdata <= csr_rsp.rdata;
    end
  end

  // The ack toggle is cleared only while the level is up and stays up for at least one more edge,
  // so hclk sees down_s no later than the change and never takes it for an answer.
  always_ff @(posedge clk) begin
    if (rst && down)
      ack_toggle <= 1'b0;
    else if (serving && csr_rsp_valid && !rst)
      ack_toggle <= !ack_toggle;
  end

  assign csr_req_valid = req_valid_q;
  assign csr_req       = req_q;

endmodule
