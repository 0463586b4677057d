// Kasese-TSC bench of the read-only register REVISION (0x044)
`timescale 1ns/1ps
module tb_revision;

`ifdef BENCH_METAL_REVISION
  localparam int DUT_REVISION = `BENCH_METAL_REVISION;
`else
  localparam int DUT_REVISION = 0;
`endif

  // register map (doc/interface.rst, Registers); the block is built at its default of 8 banks
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_REVISION = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h0000_0801;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0f02;

  // outcomes of the AHB master model
  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int DROPPED = 3;

  // the ERROR window after a clk reset has no bound in the documents; the bench allows this many reads
  localparam int RECOVERY_READS = 40;

  // ------------------------------------------------------------------
  // Clocks, resets and ports
  // ------------------------------------------------------------------

  real clk_period_ns = 0.833;
  real hclk_period_ns = 3.333;
  real scan_period_ns = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  initial begin
    #0.7;
    forever #(scan_period_ns / 2.0) scan_clk = ~scan_clk;
  end

  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  wire  [31:0]  scan_out;

  // the streams are quiet: no descriptor or request, every answer and fill taken
  wire          desc_ready;
  wire  [3:0]   core_req_ready;
  wire  [3:0]   core_rsp_valid;
  wire  [7:0]   core_rsp_tag [4];
  wire  [3:0]   core_rsp_hit;
  wire  [11:0]  core_rsp_slice [4];
  wire  [3:0]   core_fill_valid;
  wire  [9:0]   core_fill_tensor [4];
  wire  [11:0]  core_fill_slice [4];
  wire  [4:0]   core_fill_beat [4];
  wire  [255:0] core_fill_data [4];

  wire          mc_req_valid;
  wire          mc_req_ready;
  wire          mc_req_write;
  wire  [9:0]   mc_req_tensor;
  wire  [11:0]  mc_req_slice;
  wire  [11:0]  mc_req_l2_slice;
  wire  [4:0]   mc_req_entry;
  wire          mc_fill_valid;
  wire          mc_fill_ready;
  wire  [4:0]   mc_fill_entry;
  wire  [4:0]   mc_fill_beat;
  wire  [255:0] mc_fill_data;
  wire          mc_done_valid;
  wire          mc_done_ready;
  wire  [4:0]   mc_done_entry;
  wire          mc_flush_valid;
  wire          mc_flush_ready;

  wire          l2w_valid;
  wire  [15:0]  l2w_addr;
  wire  [255:0] l2w_data;

  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          ahb_irq;

`ifdef BENCH_METAL_REVISION
  kasese_tsc #(.METAL_REVISION(`BENCH_METAL_REVISION)) dut (
`else
  kasese_tsc dut (
`endif
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'h0),
    .scan_out          (scan_out),
    .desc_valid        (1'b0),
    .desc_ready        (desc_ready),
    .desc_data         (128'h0),
    .core0_req_valid   (1'b0),
    .core0_req_ready   (core_req_ready[0]),
    .core0_req_data    (32'h0),
    .core0_rsp_valid   (core_rsp_valid[0]),
    .core0_rsp_ready   (1'b1),
    .core0_rsp_tag     (core_rsp_tag[0]),
    .core0_rsp_hit     (core_rsp_hit[0]),
    .core0_rsp_slice   (core_rsp_slice[0]),
    .core0_fill_valid  (core_fill_valid[0]),
    .core0_fill_ready  (1'b1),
    .core0_fill_tensor (core_fill_tensor[0]),
    .core0_fill_slice  (core_fill_slice[0]),
    .core0_fill_beat   (core_fill_beat[0]),
    .core0_fill_data   (core_fill_data[0]),
    .core1_req_valid   (1'b0),
    .core1_req_ready   (core_req_ready[1]),
    .core1_req_data    (32'h0),
    .core1_rsp_valid   (core_rsp_valid[1]),
    .core1_rsp_ready   (1'b1),
    .core1_rsp_tag     (core_rsp_tag[1]),
    .core1_rsp_hit     (core_rsp_hit[1]),
    .core1_rsp_slice   (core_rsp_slice[1]),
    .core1_fill_valid  (core_fill_valid[1]),
    .core1_fill_ready  (1'b1),
    .core1_fill_tensor (core_fill_tensor[1]),
    .core1_fill_slice  (core_fill_slice[1]),
    .core1_fill_beat   (core_fill_beat[1]),
    .core1_fill_data   (core_fill_data[1]),
    .core2_req_valid   (1'b0),
    .core2_req_ready   (core_req_ready[2]),
    .core2_req_data    (32'h0),
    .core2_rsp_valid   (core_rsp_valid[2]),
    .core2_rsp_ready   (1'b1),
    .core2_rsp_tag     (core_rsp_tag[2]),
    .core2_rsp_hit     (core_rsp_hit[2]),
    .core2_rsp_slice   (core_rsp_slice[2]),
    .core2_fill_valid  (core_fill_valid[2]),
    .core2_fill_ready  (1'b1),
    .core2_fill_tensor (core_fill_tensor[2]),
    .core2_fill_slice  (core_fill_slice[2]),
    .core2_fill_beat   (core_fill_beat[2]),
    .core2_fill_data   (core_fill_data[2]),
    .core3_req_valid   (1'b0),
    .core3_req_ready   (core_req_ready[3]),
    .core3_req_data    (32'h0),
    .core3_rsp_valid   (core_rsp_valid[3]),
    .core3_rsp_ready   (1'b1),
    .core3_rsp_tag     (core_rsp_tag[3]),
    .core3_rsp_hit     (core_rsp_hit[3]),
    .core3_rsp_slice   (core_rsp_slice[3]),
    .core3_fill_valid  (core_fill_valid[3]),
    .core3_fill_ready  (1'b1),
    .core3_fill_tensor (core_fill_tensor[3]),
    .core3_fill_slice  (core_fill_slice[3]),
    .core3_fill_beat   (core_fill_beat[3]),
    .core3_fill_data   (core_fill_data[3]),
    .mc_req_valid      (mc_req_valid),
    .mc_req_ready      (mc_req_ready),
    .mc_req_write      (mc_req_write),
    .mc_req_tensor     (mc_req_tensor),
    .mc_req_slice      (mc_req_slice),
    .mc_req_l2_slice   (mc_req_l2_slice),
    .mc_req_entry      (mc_req_entry),
    .mc_fill_valid     (mc_fill_valid),
    .mc_fill_ready     (mc_fill_ready),
    .mc_fill_entry     (mc_fill_entry),
    .mc_fill_beat      (mc_fill_beat),
    .mc_fill_data      (mc_fill_data),
    .mc_done_valid     (mc_done_valid),
    .mc_done_ready     (mc_done_ready),
    .mc_done_entry     (mc_done_entry),
    .mc_flush_valid    (mc_flush_valid),
    .mc_flush_ready    (mc_flush_ready),
    .l2w_valid         (l2w_valid),
    .l2w_ready         (1'b1),
    .l2w_addr          (l2w_addr),
    .l2w_data          (l2w_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq)
  );

  // answers the flush after each clk reset; no request reaches it since no descriptor is sent
  tb_mem_ctrl #(.BEATS(16)) u_mc (
    .clk             (clk),
    .rst_n           (rst_n),
    .mc_req_valid    (mc_req_valid),
    .mc_req_ready    (mc_req_ready),
    .mc_req_write    (mc_req_write),
    .mc_req_tensor   (mc_req_tensor),
    .mc_req_slice    (mc_req_slice),
    .mc_req_l2_slice (mc_req_l2_slice),
    .mc_req_entry    (mc_req_entry),
    .mc_fill_valid   (mc_fill_valid),
    .mc_fill_ready   (mc_fill_ready),
    .mc_fill_entry   (mc_fill_entry),
    .mc_fill_beat    (mc_fill_beat),
    .mc_fill_data    (mc_fill_data),
    .mc_done_valid   (mc_done_valid),
    .mc_done_ready   (mc_done_ready),
    .mc_done_entry   (mc_done_entry),
    .mc_flush_valid  (mc_flush_valid),
    .mc_flush_ready  (mc_flush_ready)
  );

  // checks the two-cycle ERROR response, an idle bus outside accesses and hreadyout 1, hresp 0 from the
  // second hclk edge of hresetn; it counts what it finds in u_ahb.errors
  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------

  int       expected_revision = DUT_REVISION;
  bit       failed = 1'b0;
  realtime  rst_fall_time = 0;
  realtime  rst_rise_time = 0;
  int       checked = 0;

  task automatic fail(input string text);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
      $finish;
    end
    forever @(posedge hclk);
  endtask

  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic string outcome_name(input int outcome);
    // if, not ?:, so that the names are not padded to one width
    if (outcome == OKAY)
      return "OKAY";
    if (outcome == ERROR)
      return "ERROR";
    if (outcome == DROPPED)
      return "dropped";
    return "nothing";
  endfunction

  function automatic string kind_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // wait until an access is in its data phase, so that a reset cuts it in progress
  task automatic wait_started(input int id);
    while (!u_ahb.started_at.exists(id) && !u_ahb.outcome.exists(id))
      @(posedge hclk);
  endtask

  // a protocol error that the master model found ends the run at once
  always @(posedge hclk)
    if (u_ahb.errors != 0 && !failed)
      fail($sformatf("AHB master model reported %0d protocol errors (lines above)", u_ahb.errors));

  // ahb_irq is 0 while hresetn is asserted (interface, hclk domain reset), from the second edge on, as
  // the master model checks hreadyout and hresp: the outputs come from flops of the synchronous reset
  int hreset_edges = 0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2 && ahb_irq)
        fail("ahb_irq high during hresetn");
    end else
      hreset_edges = 0;
  end

  // REVISION holds the metal revision in [3:0] and reads 0 in [31:4]
  task automatic check_revision(input logic [31:0] data, input string what);
    checked++;
    if (data[3:0] !== 4'(expected_revision) || data[31:4] !== 28'h0)
      fail($sformatf("REVISION %s: reads 0x%08x, expected 0x%08x (metal revision %0d in [3:0], 0 in [31:4])",
                     what, data, 32'(expected_revision), expected_revision));
  endtask

  task automatic expect_answer(input int outcome, input int want, input string what);
    if (outcome != want)
      fail($sformatf("%s: answered %s, expected %s", what, outcome_name(outcome), outcome_name(want)));
  endtask

  task automatic read_revision(input string what);
    int outcome;
    logic [31:0] data;
    u_ahb.access(1'b0, REG_REVISION, 3'd2, 32'h0, outcome, data);
    if (outcome != OKAY)
      fail($sformatf("REVISION %s: word read answered %s, expected OKAY", what, outcome_name(outcome)));
    check_revision(data, what);
  endtask

  task automatic write_revision(input logic [31:0] value, input string what);
    int outcome;
    logic [31:0] data;
    u_ahb.access(1'b1, REG_REVISION, 3'd2, value, outcome, data);
    if (outcome != OKAY)
      fail($sformatf("REVISION %s: word write of 0x%08x answered %s, expected OKAY (as a write to ID)", what,
                     value, outcome_name(outcome)));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string name);
    int outcome;
    logic [31:0] data;
    u_ahb.access(1'b0, addr, 3'd2, 32'h0, outcome, data);
    if (outcome != OKAY || data !== value)
      fail($sformatf("%s (0x%03x): read answered %s with 0x%08x, expected OKAY with 0x%08x", name, addr,
                     outcome_name(outcome), data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] value, input string what);
    int outcome;
    logic [31:0] data;
    u_ahb.access(write, addr, size, value, outcome, data);
    if (outcome != ERROR)
      fail($sformatf("%s: %s of 0x%03x size %0d answered %s, expected ERROR", what, kind_name(write),
                     addr, size, outcome_name(outcome)));
  endtask

  // After a clk reset the bridge answers ERROR until it has seen the release (interface, Resets). The
  // documents give no bound on that window, so the bench allows RECOVERY_READS reads. Every OKAY must
  // carry the revision, and no ERROR may follow an OKAY, since the bridge has then seen the release.
  task automatic recover_after_clk_reset(input string what);
    int outcome;
    logic [31:0] data;
    int errors_seen;
    int okays;
    errors_seen = 0;
    okays = 0;
    for (int i = 0; i < RECOVERY_READS && okays < 3; i++) begin
      u_ahb.access(1'b0, REG_REVISION, 3'd2, 32'h0, outcome, data);
      if (outcome == OKAY) begin
        check_revision(data, $sformatf("%s, read %0d after the clk reset", what, i));
        okays++;
      end else if (okays > 0)
        fail($sformatf("REVISION %s: read %0d answered %s after an OKAY, with no reset since", what, i,
                       outcome_name(outcome)));
      else
        errors_seen++;
    end
    if (okays == 0)
      fail($sformatf("REVISION %s: %0d reads after the clk reset all answered ERROR", what, RECOVERY_READS));
    note($sformatf("%s: %0d ERROR answers after the release, then OKAY with the revision", what, errors_seen));
  endtask

  // ------------------------------------------------------------------
  // Parts of the run
  // ------------------------------------------------------------------

  // assert both resets before the first clock edge, release hresetn after an hclk edge and rst_n after a
  // clk edge, as the main bench does
  task automatic power_on();
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    rst_fall_time = $realtime;
    repeat (12) @(posedge clk);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.05);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    note("power-on reset released");
    recover_after_clk_reset("after power-on");
  endtask

  task automatic check_reads_and_writes();
    logic [31:0] patterns [$];
    int outcome;
    logic [31:0] data;
    note("REVISION value, ID and CTRL");
    read_revision("after power-on");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL reset value");

    // a write answers OKAY and changes nothing (specification, Metal revision)
    note("REVISION writes");
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'h0000_000f, 32'hffff_fff0, 32'h0000_0005, 32'h0000_000a,
                 32'h5555_5555, 32'haaaa_aaaa, 32'h0000_0001, 32'h8000_0000, ~32'(expected_revision),
                 32'(expected_revision) ^ 32'h1, 32'h0000_0010};
    foreach (patterns[i]) begin
      write_revision(patterns[i], $sformatf("write %0d", i));
      read_revision($sformatf("after a write of 0x%08x", patterns[i]));
    end

    // the REVISION writes reached no other register, and a CTRL write does not reach REVISION
    expect_register(REG_ID, ID_VALUE, "ID after the REVISION writes");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after the REVISION writes");
    u_ahb.access(1'b1, REG_CTRL, 3'd2, 32'h0000_0305, outcome, data);
    expect_answer(outcome, OKAY, "CTRL write");
    read_revision("after a CTRL write");
    write_revision(32'hffff_ffff, "write with CTRL changed");
    expect_register(REG_CTRL, 32'h0000_0305, "CTRL after a REVISION write");
    u_ahb.access(1'b1, REG_CTRL, 3'd2, CTRL_RESET, outcome, data);
    expect_answer(outcome, OKAY, "CTRL restore");
    u_ahb.access(1'b1, REG_ID, 3'd2, 32'hffff_ffff, outcome, data);
    expect_answer(outcome, OKAY, "ID write");
    read_revision("after an ID write");
    expect_register(REG_ID, ID_VALUE, "ID after an ID write");
  endtask

  // only a word is legal; any other size answers ERROR and has no effect (interface, AHB-Lite)
  task automatic check_sizes();
    note("REVISION transfer sizes 0 to 7");
    for (int size = 0; size < 8; size++) begin
      int outcome;
      logic [31:0] data;
      u_ahb.access(1'b0, REG_REVISION, 3'(size), 32'h0, outcome, data);
      if (size == 2) begin
        if (outcome != OKAY)
          fail($sformatf("REVISION read of size 2 answered %s, expected OKAY", outcome_name(outcome)));
        check_revision(data, "word read in the size sweep");
      end else if (outcome != ERROR)
        fail($sformatf("REVISION read of size %0d answered %s, expected ERROR", size, outcome_name(outcome)));
      u_ahb.access(1'b1, REG_REVISION, 3'(size), 32'hffff_ffff, outcome, data);
      if (outcome != (size == 2 ? OKAY : ERROR))
        fail($sformatf("REVISION write of size %0d answered %s, expected %s", size, outcome_name(outcome),
                       outcome_name(size == 2 ? OKAY : ERROR)));
      read_revision($sformatf("after a write of size %0d", size));
    end

    // a byte or halfword inside the register, and unaligned words, answer ERROR too
    note("REVISION byte, halfword and unaligned accesses");
    expect_error(1'b0, REG_REVISION + 12'd1, 3'd0, 32'h0, "REVISION byte 1");
    expect_error(1'b0, REG_REVISION + 12'd2, 3'd1, 32'h0, "REVISION halfword 1");
    expect_error(1'b1, REG_REVISION + 12'd3, 3'd0, 32'hffff_ffff, "REVISION byte 3");
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, REG_REVISION + 12'(offset), 3'd2, 32'h0, "REVISION unaligned word");
      expect_error(1'b1, REG_REVISION + 12'(offset), 3'd2, 32'hffff_ffff, "REVISION unaligned word");
    end
    read_revision("after the refused accesses");
  endtask

  // the unmapped neighbours answer ERROR, and ID keeps its value
  task automatic check_neighbours(input string what);
    logic [11:0] unmapped [4];
    unmapped = '{12'h03c, 12'h040, 12'h048, 12'h04c};
    note($sformatf("ID and the unmapped neighbours %s", what));
    expect_register(REG_ID, ID_VALUE, $sformatf("ID %s", what));
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2, 32'h0, $sformatf("unmapped neighbour %s", what));
      expect_error(1'b1, unmapped[i], 3'd2, 32'hffff_ffff, $sformatf("unmapped neighbour %s", what));
    end
    read_revision($sformatf("after the neighbours %s", what));
  endtask

  // pipelined accesses with no idle cycle between them, so each answer must go to its own access
  task automatic check_back_to_back();
    int ids [$];
    logic [11:0] addrs [9];
    bit writes [9];
    int wants [9];
    note("back-to-back accesses around REVISION");
    addrs = '{REG_REVISION, REG_REVISION, REG_REVISION, REG_ID, REG_REVISION, 12'h040, REG_REVISION, 12'h048,
              REG_REVISION};
    writes = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    wants = '{OKAY, OKAY, OKAY, OKAY, OKAY, ERROR, OKAY, ERROR, OKAY};
    u_ahb.gap_pct = 0;
    foreach (addrs[i])
      ids.push_back(u_ahb.post(writes[i], addrs[i], 3'd2, writes[i] ? 32'hffff_ffff : 32'h0));
    foreach (ids[i]) begin
      int outcome;
      logic [31:0] data;
      u_ahb.await(ids[i], outcome, data);
      expect_answer(outcome, wants[i], $sformatf("back-to-back access %0d to 0x%03x", i, addrs[i]));
      if (outcome == OKAY && !writes[i]) begin
        if (addrs[i] == REG_REVISION)
          check_revision(data, $sformatf("back-to-back read %0d", i));
        else if (data !== ID_VALUE)
          fail($sformatf("ID back-to-back read %0d: reads 0x%08x, expected 0x%08x", i, data, ID_VALUE));
      end
    end
    u_ahb.gap_pct = 30;
  endtask

  // rst_n falls at a random point of a clk cycle
  task automatic clk_reset_assert();
    #(clk_period_ns * (5 + $urandom_range(85)) / 100.0);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
  endtask

  // rst_n rises just after a clk edge
  task automatic clk_reset_release();
    @(posedge clk);
    #(clk_period_ns * 0.05);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  // An access whose address phase the block samples while rst_n is low gets ERROR (interface, Resets:
  // "While the clk domain is in reset, and until the bridge has seen its release, every AHB access gets
  // an ERROR response"). The bench leaves 0.1 ns of margin at each end against a tie of two edges.
  // Outside that window, after the release, an access answers ERROR or OKAY, and an OKAY read carries
  // the register's value.
  task automatic check_started_in_reset(input int id, input bit write, input logic [11:0] addr,
                                        input string what);
    int outcome;
    logic [31:0] data;
    u_ahb.await(id, outcome, data);
    note($sformatf("%s: %s of 0x%03x started at %0.3f ns (clk reset %0.3f to %0.3f ns), answered %s", what,
                   kind_name(write), addr, u_ahb.started_at[id], rst_fall_time, rst_rise_time, outcome_name(outcome)));
    if (u_ahb.started_at[id] > rst_fall_time + 0.1 && u_ahb.started_at[id] < rst_rise_time - 0.1) begin
      checked++;
      if (outcome != ERROR)
        fail($sformatf("REVISION %s: %s of 0x%03x at %0.3f ns, in the clk reset %0.3f to %0.3f ns, answered %s",
                       what, kind_name(write), addr, u_ahb.started_at[id], rst_fall_time, rst_rise_time,
                       outcome_name(outcome)));
    end else if (outcome != OKAY && outcome != ERROR)
      fail($sformatf("REVISION %s: access to 0x%03x answered %s", what, addr, outcome_name(outcome)));
    else if (outcome == OKAY && !write && addr == REG_REVISION)
      check_revision(data, what);
    else if (outcome == OKAY && !write && data !== ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08x, expected 0x%08x", what, data, ID_VALUE));
  endtask

  task automatic check_clk_resets();
    int in_flight;
    int during [$];
    bit during_write [$];
    logic [11:0] during_addr [$];
    int outcome;
    logic [31:0] data;

    // a long reset: one read in flight at the fall, reads and writes during it
    note("clk reset of 100 cycles with REVISION accesses before, during and after");
    in_flight = u_ahb.post(1'b0, REG_REVISION, 3'd2, 32'h0);
    wait_started(in_flight);
    clk_reset_assert();
    wait_hclk(3);
    during_write = '{1'b0, 1'b1, 1'b0, 1'b0};
    during_addr = '{REG_REVISION, REG_REVISION, REG_REVISION, REG_ID};
    foreach (during_addr[i])
      during.push_back(u_ahb.post(during_write[i], during_addr[i], 3'd2, during_write[i] ? 32'hffff_ffff : 32'h0));
    repeat (99) @(posedge clk);
    clk_reset_release();

    // the access in progress at the reset: ERROR, unless its answer reached the bridge first. The
    // documents give no time after which the answer counts as late, so an OKAY is checked for its data.
    u_ahb.await(in_flight, outcome, data);
    if (outcome != OKAY && outcome != ERROR)
      fail($sformatf("REVISION read in flight at the clk reset answered %s", outcome_name(outcome)));
    if (outcome == OKAY)
      check_revision(data, "read in flight at the clk reset");
    note($sformatf("read in flight at the clk reset answered %s", outcome_name(outcome)));
    foreach (during[i])
      check_started_in_reset(during[i], during_write[i], during_addr[i],
                             $sformatf("access %0d during the clk reset", i));
    recover_after_clk_reset("after a long clk reset");
    expect_register(REG_ID, ID_VALUE, "ID after the clk reset");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after the clk reset");

    // A short reset across the edge that samples an address phase: the master presents a queued access
    // on the edge after it is posted, and the block samples it on the next one. rst_n falls 0.5 ns before
    // that edge and rises after the first clk edge past it, so the reset spans one or two clk edges.
    for (int round = 0; round < 3; round++) begin
      int id;
      note($sformatf("short clk reset across the address phase of a REVISION %s", kind_name(round == 1)));
      u_ahb.gap_pct = 0;
      @(posedge hclk);
      #0.2;
      id = u_ahb.post(round == 1, REG_REVISION, 3'd2, round == 1 ? 32'hffff_ffff : 32'h0);
      @(posedge hclk);
      #(hclk_period_ns - 0.2 - 0.5);
      rst_n = 1'b0;
      rst_fall_time = $realtime;
      @(posedge hclk);
      #0.2;
      clk_reset_release();
      u_ahb.gap_pct = 30;
      u_ahb.await(id, outcome, data);
      if (u_ahb.started_at[id] <= rst_fall_time || u_ahb.started_at[id] >= rst_rise_time)
        fail($sformatf("bench: the access started at %0.3f ns, outside the reset %0.3f to %0.3f ns",
                       u_ahb.started_at[id], rst_fall_time, rst_rise_time));
      check_started_in_reset(id, round == 1, REG_REVISION, "access across a short clk reset");
      recover_after_clk_reset("after a short clk reset");
    end
  endtask

  // rst_n falls at a random point of an hclk cycle, held for some edges, released just after an edge
  task automatic check_hclk_resets();
    for (int round = 0; round < 4; round++) begin
      int cut;
      int first;
      int outcome;
      logic [31:0] data;
      bit cut_write;
      logic [11:0] cut_addr;
      logic [11:0] first_addr;
      realtime fall_time;
      string second;
      string cut_end;
      second = ", with a second reset soon after the release";

      // the cut access and the first access after the reset name different registers, so an answer given
      // to the wrong access shows (interface, hclk domain reset)
      cut_write = round == 2;
      cut_addr = round == 0 ? REG_ID : REG_REVISION;
      first_addr = round == 1 ? REG_ID : REG_REVISION;
      note($sformatf("hclk reset %0d, cutting a %s of 0x%03x, then a read of 0x%03x%s", round,
                     kind_name(cut_write), cut_addr, first_addr, round == 3 ? second : ""));
      read_revision($sformatf("before hclk reset %0d", round));

      cut = u_ahb.post(cut_write, cut_addr, 3'd2, cut_write ? 32'hffff_ffff : 32'h0);
      wait_started(cut);
      wait_hclk(round % 2);
      #(hclk_period_ns * (5 + $urandom_range(75)) / 100.0);
      hresetn = 1'b0;
      fall_time = $realtime;
      repeat (1 + round) @(posedge hclk);
      @(posedge hclk);
      #0.2;
      hresetn = 1'b1;
      if (round == 3) begin
        // asserted again before the third hclk edge after the release: seen late (interface), and the
        // master model still holds hreadyout 1 and hresp 0 from the second edge in reset
        @(posedge hclk);
        #0.5;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
      end

      // an access in the first cycle after the release is kept and served (specification, Resets)
      first = u_ahb.present_now(1'b0, first_addr, 32'h0);
      u_ahb.await(first, outcome, data);
      if (outcome != OKAY)
        fail($sformatf("read of 0x%03x in the first cycle after hresetn answered %s, expected OKAY", first_addr,
                       outcome_name(outcome)));
      if (first_addr == REG_REVISION)
        check_revision(data, $sformatf("first read after hclk reset %0d", round));
      else if (data !== ID_VALUE)
        fail($sformatf("ID first read after hclk reset %0d: reads 0x%08x, expected 0x%08x (REVISION is 0x%08x)",
                       round, data, ID_VALUE, 32'(expected_revision)));

      // the cut access's answer is dropped: it finished before the fall or has no answer
      u_ahb.await(cut, outcome, data);
      if (outcome != DROPPED && u_ahb.finished_at[cut] >= fall_time)
        fail($sformatf("access cut by hclk reset %0d was answered after the reset", round));
      if (outcome == OKAY && !cut_write && cut_addr == REG_REVISION)
        check_revision(data, "read that finished before the hclk reset");
      cut_end = "dropped";
      if (outcome != DROPPED)
        cut_end = $sformatf("answered %s before the reset", outcome_name(outcome));
      note($sformatf("hclk reset %0d: the cut access was %s", round, cut_end));

      // the clk domain kept working, and REVISION and ID keep their values
      read_revision($sformatf("after hclk reset %0d", round));
      expect_register(REG_ID, ID_VALUE, $sformatf("ID after hclk reset %0d", round));
    end
  endtask

  // Both resets, in either order (interface, Reset of both): hresetn first, then rst_n; hresetn is
  // released while rst_n is still low, with an access in its first cycle, which the block samples inside
  // the clk reset and must answer ERROR; rst_n is held until that answer has come.
  task automatic check_both_resets();
    int first;
    int outcome;
    logic [31:0] data;
    note("both resets: hresetn, then rst_n, hresetn released first with a REVISION read");
    hresetn = 1'b0;
    wait_hclk(2);
    clk_reset_assert();
    wait_hclk(3);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    first = u_ahb.present_now(1'b0, REG_REVISION, 32'h0);
    // the documents do not say whether the answer comes before rst_n rises, so the bench waits for it a
    // while and then releases rst_n in any case
    for (int i = 0; i < 100 && !u_ahb.outcome.exists(first); i++)
      @(posedge hclk);
    if (u_ahb.outcome.exists(first))
      note("both resets: the read was answered while rst_n was low");
    else
      note("both resets: the read was still waiting when rst_n rose");
    clk_reset_release();
    check_started_in_reset(first, 1'b0, REG_REVISION, "read after hresetn inside a clk reset");
    recover_after_clk_reset("after both resets");

    note("both resets: rst_n, then hresetn, rst_n released first");
    clk_reset_assert();
    wait_hclk(2);
    hresetn = 1'b0;
    repeat (20) @(posedge clk);
    clk_reset_release();
    wait_hclk(2);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    recover_after_clk_reset("after both resets, rst_n released first");
    expect_register(REG_ID, ID_VALUE, "ID after both resets");
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    real watchdog_us;
    int value;
    watchdog_us = 100.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if ($value$plusargs("expect_revision=%d", value))
      expected_revision = value;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
      end
    join_none
    $display("tb_revision: METAL_REVISION %0d in the block, expecting %0d, clk period %0.3f ns", DUT_REVISION,
             expected_revision, clk_period_ns);
    if (expected_revision < 0 || expected_revision > 15)
      fail($sformatf("REVISION: +expect_revision=%0d does not fit the 4-bit field", expected_revision));

    power_on();
    check_reads_and_writes();
    check_sizes();
    check_neighbours("after reset");
    check_back_to_back();
    check_clk_resets();
    check_neighbours("after the clk resets");
    check_hclk_resets();
    check_both_resets();
    check_neighbours("at the end");

    wait_hclk(4);
    if (u_ahb.errors != 0)
      fail($sformatf("AHB master model reported %0d protocol errors", u_ahb.errors));
    if (!failed) begin
      $display("tb_revision: %0d REVISION checks, done at %0.1f ns", checked, $realtime);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
