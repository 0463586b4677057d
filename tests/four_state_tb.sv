// Four-state reset testbench
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_NS = 0.833;
  localparam real HCLK_NS = 3.333;
  localparam int REPORTS = 12;
  localparam int DIR_BANKS = 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.1;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // The resets go from X to 0 at time 0, in the NBA region so that the reset processes already wait
  // for the edge, and every other input is driven to a known value from the start.
  logic         rst_n;
  logic         hresetn;

  initial begin
    rst_n <= 1'b0;
    hresetn <= 1'b0;
  end

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic [3:0]   req_valid = '0;
  logic [31:0]  req_data [4] = '{default: '0};
  logic [3:0]   rsp_ready = 4'b0111;
  logic [3:0]   fill_ready = 4'b0111;
  logic         mc_req_ready = 1'b1;
  logic         mc_fill_valid = 1'b0;
  logic [4:0]   mc_fill_entry = '0;
  logic [4:0]   mc_fill_beat = '0;
  logic [255:0] mc_fill_data = '0;
  logic         mc_done_valid = 1'b0;
  logic [4:0]   mc_done_entry = '0;
  logic         mc_flush_ready = 1'b0;
  logic         l2w_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;

  wire          desc_ready;
  wire  [3:0]   req_ready;
  wire  [3:0]   rsp_valid;
  wire  [3:0]   fill_valid;
  wire          mc_req_valid;
  wire          mc_req_write;
  wire  [4:0]   mc_req_entry;
  wire          mc_fill_ready;
  wire          mc_done_ready;
  wire          mc_flush_valid;
  wire          l2w_valid;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          ahb_irq;
  wire  [31:0]  scan_out;

  kasese_tsc #(
    .DIR_BANKS (DIR_BANKS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'h0),
    .scan_out          (scan_out),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .core0_req_valid   (req_valid[0]),
    .core0_req_ready   (req_ready[0]),
    .core0_req_data    (req_data[0]),
    .core0_rsp_valid   (rsp_valid[0]),
    .core0_rsp_ready   (rsp_ready[0]),
    .core0_rsp_tag     (),
    .core0_rsp_hit     (),
    .core0_rsp_slice   (),
    .core0_fill_valid  (fill_valid[0]),
    .core0_fill_ready  (fill_ready[0]),
    .core0_fill_tensor (),
    .core0_fill_slice  (),
    .core0_fill_beat   (),
    .core0_fill_data   (),
    .core1_req_valid   (req_valid[1]),
    .core1_req_ready   (req_ready[1]),
    .core1_req_data    (req_data[1]),
    .core1_rsp_valid   (rsp_valid[1]),
    .core1_rsp_ready   (rsp_ready[1]),
    .core1_rsp_tag     (),
    .core1_rsp_hit     (),
    .core1_rsp_slice   (),
    .core1_fill_valid  (fill_valid[1]),
    .core1_fill_ready  (fill_ready[1]),
    .core1_fill_tensor (),
    .core1_fill_slice  (),
    .core1_fill_beat   (),
    .core1_fill_data   (),
    .core2_req_valid   (req_valid[2]),
    .core2_req_ready   (req_ready[2]),
    .core2_req_data    (req_data[2]),
    .core2_rsp_valid   (rsp_valid[2]),
    .core2_rsp_ready   (rsp_ready[2]),
    .core2_rsp_tag     (),
    .core2_rsp_hit     (),
    .core2_rsp_slice   (),
    .core2_fill_valid  (fill_valid[2]),
    .core2_fill_ready  (fill_ready[2]),
    .core2_fill_tensor (),
    .core2_fill_slice  (),
    .core2_fill_beat   (),
    .core2_fill_data   (),
    .core3_req_valid   (req_valid[3]),
    .core3_req_ready   (req_ready[3]),
    .core3_req_data    (req_data[3]),
    .core3_rsp_valid   (rsp_valid[3]),
    .core3_rsp_ready   (rsp_ready[3]),
    .core3_rsp_tag     (),
    .core3_rsp_hit     (),
    .core3_rsp_slice   (),
    .core3_fill_valid  (fill_valid[3]),
    .core3_fill_ready  (fill_ready[3]),
    .core3_fill_tensor (),
    .core3_fill_slice  (),
    .core3_fill_beat   (),
    .core3_fill_data   (),
    .mc_req_valid      (mc_req_valid),
    .mc_req_ready      (mc_req_ready),
    .mc_req_write      (mc_req_write),
    .mc_req_tensor     (),
    .mc_req_slice      (),
    .mc_req_l2_slice   (),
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
    .l2w_ready         (l2w_ready),
    .l2w_addr          (),
    .l2w_data          (),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int errors = 0;
  int clk_samples = 0;
  int hclk_samples = 0;
  bit clk_checking = 1'b0;
  bit hclk_checking = 1'b0;

  function automatic void fail(input string text, input bit always_show = 1'b0);
    errors++;
    if (errors <= REPORTS || always_show)
      $display("four_state_tb: FAIL %s at %0.3f ns", text, $realtime);
  endfunction

  function automatic string unknown_names(input logic [17:0] bits);
    string names [18] = '{"desc_ready", "core0_req_ready", "core1_req_ready", "core2_req_ready", "core3_req_ready",
                          "core0_rsp_valid", "core1_rsp_valid", "core2_rsp_valid", "core3_rsp_valid",
                          "core0_fill_valid", "core1_fill_valid", "core2_fill_valid", "core3_fill_valid",
                          "mc_req_valid", "mc_fill_ready", "mc_done_ready", "mc_flush_valid", "l2w_valid"};
    string text = "";
    for (int i = 0; i < 18; i++)
      if ($isunknown(bits[17 - i]))
        text = {text, " ", names[i]};
    return text;
  endfunction

  // read every control output in the middle of each cycle of its clock
  always @(negedge clk) begin
    logic [17:0] controls;
    controls = {desc_ready, req_ready[0], req_ready[1], req_ready[2], req_ready[3],
                rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3],
                fill_valid[0], fill_valid[1], fill_valid[2], fill_valid[3],
                mc_req_valid, mc_fill_ready, mc_done_ready, mc_flush_valid, l2w_valid};
    if (clk_checking) begin
      clk_samples++;
      if ($isunknown(controls))
        fail($sformatf("X or Z on%s", unknown_names(controls)));
    end
  end

  always @(negedge hclk) begin
    if (hclk_checking) begin
      hclk_samples++;
      if ($isunknown(ahb_hreadyout))
        fail("X or Z on ahb_hreadyout");
      if ($isunknown(ahb_hresp))
        fail("X or Z on ahb_hresp");
      if ($isunknown(ahb_irq))
        fail("X or Z on ahb_irq");
    end
  end

  // ahb_hreadyout reads 1 from just after the power-up reset acts, up to and including the first hclk edge
  task automatic check_ready_early(input string when);
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout is %b %s, expected 1 in reset", ahb_hreadyout, when), 1'b1);
  endtask

  initial begin
    #0.02;
    check_ready_early("just after hresetn fell at time 0");
    fork
      forever begin
        @(ahb_hreadyout);
        check_ready_early("before the first hclk edge");
      end
      @(posedge hclk);
    join_any
    disable fork;
    check_ready_early("on the first hclk edge");
    $display("four_state_tb: ahb_hreadyout checked from 0.020 ns to the first hclk edge at %0.3f ns", $realtime);
  end

  // ------------------------------------------------------------------
  // Memory controller
  // ------------------------------------------------------------------

  int requests [$];
  int flush_delay = 12;
  int flushes = 0;

  // take every request and answer each flush after flush_delay cycles
  always @(posedge clk) begin
    if (mc_req_valid === 1'b1 && mc_req_ready && mc_req_write === 1'b0)
      requests.push_back(int'(mc_req_entry));
  end

  initial begin
    forever begin
      @(posedge clk);
      if (mc_flush_valid === 1'b1 && !mc_flush_ready) begin
        repeat (flush_delay) @(posedge clk);
        #(CLK_NS * 0.1);
        mc_flush_ready = 1'b1;
        @(posedge clk);
        #(CLK_NS * 0.1);
        mc_flush_ready = 1'b0;
        flushes++;
      end
    end
  end

  // offer one beat and hold it until it is taken, or give up after limit cycles
  task automatic send_beat(input int entry, input int beat, input int limit);
    #(CLK_NS * 0.1);
    mc_fill_valid = 1'b1;
    mc_fill_entry = 5'(entry);
    mc_fill_beat = 5'(beat);
    mc_fill_data = {8{32'(entry * 256 + beat)}};
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (mc_fill_ready === 1'b1)
        break;
    end
    #(CLK_NS * 0.1);
    mc_fill_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic wait_desc_ready(input string where);
    for (int i = 0; i < 1000; i++) begin
      @(posedge clk);
      if (desc_ready === 1'b1)
        return;
    end
    fail($sformatf("desc_ready still low 1000 cycles after %s", where));
  endtask

  task automatic send_desc(input int tensor, input logic [3:0] mask, input int slices);
    #(CLK_NS * 0.1);
    desc_valid = 1'b1;
    desc_data = '0;
    desc_data[9:0] = 10'(tensor);
    desc_data[13:10] = mask;
    desc_data[21:14] = 8'd1;
    desc_data[29:22] = 8'd0;
    desc_data[37:30] = 8'd4;
    desc_data[50:38] = 13'(slices);
    do
      @(posedge clk);
    while (desc_ready !== 1'b1);
    #(CLK_NS * 0.1);
    desc_valid = 1'b0;
  endtask

  task automatic lookup(input int core, input int tensor, input int slice, input int tag);
    #(CLK_NS * 0.1);
    req_valid[core] = 1'b1;
    req_data[core] = {8'(tag), 12'(slice), 10'(tensor), 2'd0};
    do
      @(posedge clk);
    while (req_ready[core] !== 1'b1);
    #(CLK_NS * 0.1);
    req_valid[core] = 1'b0;
  endtask

  // drive one read address phase, and leave the bus idle after the edge that takes it
  task automatic ahb_address(input logic [11:0] address);
    @(posedge hclk);
    #(HCLK_NS * 0.1);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(HCLK_NS * 0.1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // The data phase is sampled in the middle of each hclk cycle, and ends on the edge after the
  // cycle with ahb_hreadyout high.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response,
                          output bit answered);
    ahb_address(address);
    answered = 1'b0;
    data = 'x;
    response = 'x;
    for (int i = 0; i < 200 && !answered; i++) begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        answered = 1'b1;
        data = ahb_hrdata;
        response = ahb_hresp;
      end
    end
    if (answered)
      @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  typedef struct {
    string       name;
    logic [11:0] address;
    bit          fixed;
    logic [31:0] value;
  } register_t;

  // The bench never writes a register, so ID, CTRL and IRQ_ENABLE keep their reset values and prove
  // that the reads reach the register block.
  register_t registers [12] = '{
    '{"ID",            12'h000, 1'b1, {20'd0, 4'(DIR_BANKS), 8'd1}},
    '{"CTRL",          12'h004, 1'b1, 32'h0000_0f02},
    '{"STATUS",        12'h008, 1'b0, 32'h0},
    '{"IRQ_STATUS",    12'h00c, 1'b0, 32'h0},
    '{"IRQ_ENABLE",    12'h010, 1'b1, 32'h0},
    '{"CNT_HIT",       12'h020, 1'b0, 32'h0},
    '{"CNT_MISS",      12'h024, 1'b0, 32'h0},
    '{"CNT_FILL",      12'h028, 1'b0, 32'h0},
    '{"CNT_WRITEBACK", 12'h02c, 1'b0, 32'h0},
    '{"CNT_SET_FULL",  12'h030, 1'b0, 32'h0},
    '{"CNT_ERROR",     12'h034, 1'b0, 32'h0},
    '{"CNT_EXPIRY",    12'h038, 1'b0, 32'h0}
  };
  int register_reads = 0;

  function automatic string unknown_bits(input logic [31:0] value);
    string text = "";
    int    count = 0;
    for (int i = 31; i >= 0; i--)
      if ($isunknown(value[i])) begin
        text = {text, count == 0 ? "" : ",", $sformatf("%0d", i)};
        count++;
      end
    return {count == 1 ? "bit " : "bits ", text};
  endfunction

  // read every register, report each, and fail on X or Z data or a response other than OKAY
  task automatic read_registers(input string after);
    logic [31:0] data;
    logic        response;
    bit          answered;
    string       where;

    foreach (registers[r]) begin
      where = $sformatf("%s (0x%03x) after %s", registers[r].name, registers[r].address, after);
      ahb_read(registers[r].address, data, response, answered);
      register_reads++;
      if (!answered) begin
        fail($sformatf("%s got no answer in 200 hclk cycles", where), 1'b1);
        continue;
      end
      $display("four_state_tb: %-13s 0x%03x read %h %s", registers[r].name, registers[r].address, data,
               response === 1'b0 ? "OKAY" : response === 1'b1 ? "ERROR" : "X");
      if (response !== 1'b0)
        fail($sformatf("%s answered %s, OKAY expected", where, response === 1'b1 ? "ERROR" : "X or Z"), 1'b1);
      else if ($isunknown(data))
        fail($sformatf("%s read X or Z in %s", where, unknown_bits(data)), 1'b1);
      else if (registers[r].fixed && data !== registers[r].value)
        fail($sformatf("%s read %h, %h expected", where, data, registers[r].value), 1'b1);
    end
  endtask

  // Assert rst_n part way into a cycle, hold it over edges, and release it just after an edge
  task automatic clk_reset(input int edges);
    #(CLK_NS * 0.4);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(CLK_NS * 0.05);
    rst_n = 1'b1;
  endtask

  // the same for hresetn
  task automatic hclk_reset(input int edges);
    #(HCLK_NS * 0.4);
    hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #(HCLK_NS * 0.05);
    hresetn = 1'b1;
  endtask

  initial begin
    real watchdog_us;
    watchdog_us = 50.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("four_state_tb: FAIL watchdog after %0.1f us", watchdog_us);
        $fatal(1, "watchdog");
      end
    join_none

    // the SRAM models must start unknown, or the run proves nothing about them
    #0.01;
    if (!$isunknown(dut.g_dir[0].u_dir_bank.u_sram.u_mem.mem[0]) ||
        !$isunknown(dut.g_life[0].u_life_bank.u_sram.u_mem.mem[0]) ||
        !$isunknown(dut.u_fill.g_buffer[0].u_mem.u_mem.mem[0]))
      fail("an SRAM model starts with known contents, so this simulator is not four-state here");
    else
      $display("four_state_tb: SRAM models start unknown");

    // both resets are asserted, check from two edges of each clock on
    #0.04;
    fork
      begin
        repeat (2) @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        hclk_checking = 1'b1;
      end
    join
    $display("four_state_tb: checking the control outputs from %0.3f ns", $realtime);
    repeat (10) @(posedge clk);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    @(posedge clk);
    #(CLK_NS * 0.05);
    rst_n = 1'b1;
    $display("four_state_tb: resets released at %0.3f ns", $realtime);

    // idle banks through the flush and the lifetime initialization
    wait_desc_ready("the first reset");
    $display("four_state_tb: ready at %0.3f ns after %0d flush", $realtime, flushes);
    read_registers("the first reset");

    // a fetch for cores 0 to 2, and half of its first slice from the controller; core 3 stays quiet
    send_desc(5, 4'b0111, 2);
    for (int i = 0; i < 200 && requests.size() == 0; i++)
      @(posedge clk);
    if (requests.size() == 0)
      fail("no fill request for the descriptor");
    else begin
      for (int beat = 0; beat < 9; beat++)
        send_beat(requests[0], beat, 50);
      $display("four_state_tb: 9 beats of entry %0d taken, clk reset with the fill in flight at %0.3f ns",
               requests[0], $realtime);
    end

    // second reset with beats still arriving, which the flush must take and drop
    fork
      clk_reset(3);
      begin
        #(CLK_NS * 0.2);
        for (int beat = 9; beat < 12; beat++)
          send_beat(requests.size() > 0 ? requests[0] : 0, beat, 6);
      end
    join
    requests.delete();
    wait_desc_ready("the second reset");
    $display("four_state_tb: ready again at %0.3f ns after %0d flushes", $realtime, flushes);
    read_registers("the clk reset");

    // lookups that miss, and a quiet stretch with every bank idle
    for (int core = 0; core < 3; core++)
      lookup(core, 5, core, 10 + core);
    repeat (300) @(posedge clk);

    // third reset, of hclk alone, with a read in its data phase that the master abandons
    ahb_address(12'h024);
    @(posedge hclk);
    hclk_reset(3);
    $display("four_state_tb: hresetn released with a read abandoned at %0.3f ns", $realtime);
    read_registers("the hclk reset");

    $display("four_state_tb: %0d clk and %0d hclk samples of the control outputs, %0d register reads",
             clk_samples, hclk_samples, register_reads);
    if (flushes != 2)
      fail($sformatf("%0d flushes answered, 2 expected", flushes));
    if (register_reads != 3 * $size(registers))
      fail($sformatf("%0d register reads, %0d expected", register_reads, 3 * $size(registers)));
    if (errors == 0) begin
      $display("four_state_tb: PASS ahb_hreadyout 1 in the power-up reset, no control output or register read X or Z, every read OKAY");
      $finish;
    end
    $display("four_state_tb: %0d failures", errors);
    $error("unknown values or ERROR responses after reset");
    $finish;
  end

endmodule
