// Kasese-TSC top
module kasese_tsc #(
  parameter int DIR_BANKS = 8,
  // metal revision read from REVISION; a metal-only change sets it (doc/specification.rst)
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
  // clocks, resets and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [31:0]  core0_req_data,
  output logic         core0_rsp_valid,
  input  logic         core0_rsp_ready,
  output logic [7:0]   core0_rsp_tag,
  output logic         core0_rsp_hit,
  output logic [11:0]  core0_rsp_slice,
  output logic         core0_fill_valid,
  input  logic         core0_fill_ready,
  output logic [9:0]   core0_fill_tensor,
  output logic [11:0]  core0_fill_slice,
  output logic [4:0]   core0_fill_beat,
  output logic [255:0] core0_fill_data,

  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [31:0]  core1_req_data,
  output logic         core1_rsp_valid,
  input  logic         core1_rsp_ready,
  output logic [7:0]   core1_rsp_tag,
  output logic         core1_rsp_hit,
  output logic [11:0]  core1_rsp_slice,
  output logic         core1_fill_valid,
  input  logic         core1_fill_ready,
  output logic [9:0]   core1_fill_tensor,
  output logic [11:0]  core1_fill_slice,
  output logic [4:0]   core1_fill_beat,
  output logic [255:0] core1_fill_data,

  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [31:0]  core2_req_data,
  output logic         core2_rsp_valid,
  input  logic         core2_rsp_ready,
  output logic [7:0]   core2_rsp_tag,
  output logic         core2_rsp_hit,
  output logic [11:0]  core2_rsp_slice,
  output logic         core2_fill_valid,
  input  logic         core2_fill_ready,
  output logic [9:0]   core2_fill_tensor,
  output logic [11:0]  core2_fill_slice,
  output logic [4:0]   core2_fill_beat,
  output logic [255:0] core2_fill_data,

  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [31:0]  core3_req_data,
  output logic         core3_rsp_valid,
  input  logic         core3_rsp_ready,
  output logic [7:0]   core3_rsp_tag,
  output logic         core3_rsp_hit,
  output logic [11:0]  core3_rsp_slice,
  output logic         core3_fill_valid,
  input  logic         core3_fill_ready,
  output logic [9:0]   core3_fill_tensor,
  output logic [11:0]  core3_fill_slice,
  output logic [4:0]   core3_fill_beat,
  output logic [255:0] core3_fill_data,
  // memory controller
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic         mc_req_write,
  output logic [9:0]   mc_req_tensor,
  output logic [11:0]  mc_req_slice,
  output logic [11:0]  mc_req_l2_slice,
  output logic [4:0]   mc_req_entry,
  input  logic         mc_fill_valid,
  output logic         mc_fill_ready,
  input  logic [4:0]   mc_fill_entry,
  input  logic [4:0]   mc_fill_beat,
  input  logic [255:0] mc_fill_data,
  input  logic         mc_done_valid,
  output logic         mc_done_ready,
  input  logic [4:0]   mc_done_entry,
  output logic         mc_flush_valid,
  input  logic         mc_flush_ready,

  // L2 write
  output logic         l2w_valid,
  input  logic         l2w_ready,
  output logic [15:0]  l2w_addr,
  output logic [255:0] l2w_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq
);

  import tsc_pkg::*;

  // clock roots: scan_clk drives both in shift
  logic clk_root;
  logic hclk_root;

  tsc_clock_mux u_scan_mux_clk (
    .sel     (scan_mode),
    .clk0    (clk),
    .clk1    (scan_clk),
    .clk_out (clk_root)
  );

  tsc_clock_mux u_scan_mux_hclk (
    .sel     (scan_mode),
    .clk0    (hclk),
    .clk1    (scan_clk),
    .clk_out (hclk_root)
  );

  // clk domain reset
  logic rst;

  tsc_reset_sync u_reset_sync (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_first ()
  );

  // The gate enables take the reset from their own synchronizer, because the
  // shared one reaches every flop and is far too slow for the enable setup.
  logic gate_rst;

  tsc_reset_sync u_reset_sync_gate (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (gate_rst),
    .rst_first ()
  );

  // Force the valid and ready outputs low while the reset is asserted, because
  // the output registers clear only on the next edge. Each interface has its
  // own synchronizer beside its pins, so that the release reaches them in
  // time. Data outputs come straight from their registers.
  logic       mc_rst;
  logic       desc_rst;
  logic       l2w_rst;
  logic [3:0] core_rst;
  logic       mc_run;
  logic       desc_run;
  logic       l2w_run;
  logic [3:0] core_run;

  tsc_reset_sync u_reset_sync_mc (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (mc_rst),
    .rst_first ()
  );

  tsc_reset_sync u_reset_sync_desc (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (desc_rst),
    .rst_first ()
  );

  tsc_reset_sync u_reset_sync_l2w (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (l2w_rst),
    .rst_first ()
  );

  tsc_reset_sync u_reset_sync_core_0 (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (core_rst[0]),
    .rst_first ()
  );

  tsc_reset_sync u_reset_sync_core_1 (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (core_rst[1]),
    .rst_first ()
  );

  tsc_reset_sync u_reset_sync_core_2 (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (core_rst[2]),
    .rst_first ()
  );

  tsc_reset_sync u_reset_sync_core_3 (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst       (core_rst[3]),
    .rst_first ()
  );

  assign mc_run = !mc_rst;
  assign desc_run = !desc_rst;
  assign l2w_run = !l2w_rst;
  assign core_run = ~core_rst;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // regional clocks
  logic [7:0] dir_enable;
  logic [7:0] dir_clock;
  logic [3:0] life_enable;
  logic [3:0] life_clock;
  logic [3:0] core_enable;
  logic [3:0] core_clock;
  logic       fill_enable;
  logic       fill_clock;

  tsc_clock_gate u_gate_dir_0 (
    .clk     (clk_root),
    .en      (dir_enable[0]),
    .test_en (scan_en),
    .gclk    (dir_clock[0])
  );

  tsc_clock_gate u_gate_dir_1 (
    .clk     (clk_root),
    .en      (dir_enable[1]),
    .test_en (scan_en),
    .gclk    (dir_clock[1])
  );

  tsc_clock_gate u_gate_dir_2 (
    .clk     (clk_root),
    .en      (dir_enable[2]),
    .test_en (scan_en),
    .gclk    (dir_clock[2])
  );

  tsc_clock_gate u_gate_dir_3 (
    .clk     (clk_root),
    .en      (dir_enable[3]),
    .test_en (scan_en),
    .gclk    (dir_clock[3])
  );

  tsc_clock_gate u_gate_dir_4 (
    .clk     (clk_root),
    .en      (dir_enable[4]),
    .test_en (scan_en),
    .gclk    (dir_clock[4])
  );

  tsc_clock_gate u_gate_dir_5 (
    .clk     (clk_root),
    .en      (dir_enable[5]),
    .test_en (scan_en),
    .gclk    (dir_clock[5])
  );

  tsc_clock_gate u_gate_dir_6 (
    .clk     (clk_root),
    .en      (dir_enable[6]),
    .test_en (scan_en),
    .gclk    (dir_clock[6])
  );

  tsc_clock_gate u_gate_dir_7 (
    .clk     (clk_root),
    .en      (dir_enable[7]),
    .test_en (scan_en),
    .gclk    (dir_clock[7])
  );

  tsc_clock_gate u_gate_life_0 (
    .clk     (clk_root),
    .en      (life_enable[0]),
    .test_en (scan_en),
    .gclk    (life_clock[0])
  );

  tsc_clock_gate u_gate_life_1 (
    .clk     (clk_root),
    .en      (life_enable[1]),
    .test_en (scan_en),
    .gclk    (life_clock[1])
  );

  tsc_clock_gate u_gate_life_2 (
    .clk     (clk_root),
    .en      (life_enable[2]),
    .test_en (scan_en),
    .gclk    (life_clock[2])
  );

  tsc_clock_gate u_gate_life_3 (
    .clk     (clk_root),
    .en      (life_enable[3]),
    .test_en (scan_en),
    .gclk    (life_clock[3])
  );

  tsc_clock_gate u_gate_core_0 (
    .clk     (clk_root),
    .en      (core_enable[0]),
    .test_en (scan_en),
    .gclk    (core_clock[0])
  );

  tsc_clock_gate u_gate_core_1 (
    .clk     (clk_root),
    .en      (core_enable[1]),
    .test_en (scan_en),
    .gclk    (core_clock[1])
  );

  tsc_clock_gate u_gate_core_2 (
    .clk     (clk_root),
    .en      (core_enable[2]),
    .test_en (scan_en),
    .gclk    (core_clock[2])
  );

  tsc_clock_gate u_gate_core_3 (
    .clk     (clk_root),
    .en      (core_enable[3]),
    .test_en (scan_en),
    .gclk    (core_clock[3])
  );

  tsc_clock_gate u_gate_fill (
    .clk     (clk_root),
    .en      (fill_enable),
    .test_en (scan_en),
    .gclk    (fill_clock)
  );
  // control registers
  logic [3:0] distance;
  logic [3:0] cores_enabled;
  logic       irq_clk;
  logic       csr_req_valid;
  csr_req_t   csr_req;
  logic       csr_rsp_valid;
  csr_rsp_t   csr_rsp;
  events_t    events;
  status_t    status;

  tsc_ahb_bridge u_ahb_bridge (
    .hclk          (hclk_root),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .clk           (clk_root),
    .rst           (rst),
    .csr_req_valid (csr_req_valid),
    .csr_req       (csr_req),
    .csr_rsp_valid (csr_rsp_valid),
    .csr_rsp       (csr_rsp),
    .irq_clk       (irq_clk)
  );

  tsc_csr #(
    .DIR_BANKS      (DIR_BANKS),
    .METAL_REVISION (METAL_REVISION)
  ) u_csr (
    .clk       (clk_root),
    .rst       (rst),
    .req_valid (csr_req_valid),
    .req       (csr_req),
    .rsp_valid (csr_rsp_valid),
    .rsp       (csr_rsp),
    .events    (events),
    .status    (status),
    .distance  (distance),
    .cores     (cores_enabled),
    .irq       (irq_clk)
  );

  // crossbar sources: 0 intake, 1 to 4 cores
  logic [SOURCES-1:0]            source_valid;
  logic [SOURCES-1:0]            source_ready;
  look_req_t [SOURCES-1:0]       source_look;
  logic [SOURCES-1:0]            source_answer_valid;
  logic [SOURCES-1:0]            source_answer_ready;
  answer_t [SOURCES-1:0]         source_answer;

  // crossbar to banks
  logic [DIR_BANKS-1:0]              bank_ready;
  logic [DIR_BANKS-1:0]              bank_valid;
  look_req_t [DIR_BANKS-1:0]         bank_look;
  logic [DIR_BANKS-1:0][2:0]         bank_source;
  logic [DIR_BANKS-1:0][SOURCES-1:0] bank_answer_request;
  logic [DIR_BANKS-1:0]              bank_answer_ready;
  answer_t [DIR_BANKS-1:0]           bank_answer;
  logic [DIR_BANKS-1:0]              bank_coming;
  logic [DIR_BANKS-1:0]              bank_gate;

  tsc_dir_xbar #(
    .DIR_BANKS (DIR_BANKS)
  ) u_dir_xbar (
    .clk                 (clk_root),
    .rst                 (rst),
    .source_clk          ({core_clock, clk_root}),
    .source_valid        (source_valid),
    .source_ready        (source_ready),
    .source_look         (source_look),
    .source_answer_valid (source_answer_valid),
    .source_answer_ready (source_answer_ready),
    .source_answer       (source_answer),
    .bank_ready          (bank_ready),
    .bank_valid          (bank_valid),
    .bank_look           (bank_look),
    .bank_source         (bank_source),
    .bank_answer_request (bank_answer_request),
    .bank_answer_ready   (bank_answer_ready),
    .bank_answer         (bank_answer),
    .bank_coming         (bank_coming)
  );

  // completion bus from the tracker
  completion_t completion;

  // directory banks
  for (genvar b = 0; b < DIR_BANKS; b++) begin : g_dir
    tsc_dir_bank #(
      .BANK (b)
    ) u_dir_bank (
      .clk            (dir_clock[b]),
      .rst            (rst),
      .in_ready       (bank_ready[b]),
      .in_valid       (bank_valid[b]),
      .in_look        (bank_look[b]),
      .in_source      (bank_source[b]),
      .answer_request (bank_answer_request[b]),
      .answer_ready   (bank_answer_ready[b]),
      .answer         (bank_answer[b]),
      .completion     (completion),
      .gate_enable    (bank_gate[b])
    );
  end

  // intake
  logic                 intake_desc_ready;
  logic [3:0]           cons_valid;
  logic [3:0]           cons_ready;
  consume_t [3:0]       cons;
  logic [3:0]           layer_advanced;
  logic [3:0]           descriptor_due;
  logic                 credit_valid;
  logic [4:0]           credit_entry;
  logic                 credit_take;
  logic                 credit_return;
  logic [4:0]           credit_return_entry;
  logic                 start_valid;
  track_start_t         start;
  logic [3:0]           life_valid;
  logic                 life_register;
  logic                 life_consume;
  logic                 life_release_end;
  logic                 life_sweep;
  logic [9:0]           life_tensor;
  kind_t                life_kind;
  logic [7:0]           life_count;
  logic [7:0]           life_last;
  logic [11:0]          life_slices;
  logic [7:0]           layer;
  logic [3:0]           result_valid;
  logic [3:0]           result_activated;
  logic [3:0]           result_reused;
  logic [3:0]           result_overflow;
  logic [3:0]           result_wait;
  logic [3:0]           result_mismatch;
  logic [3:0]           result_release;
  logic [3:0][1:0]      result_expired;
  logic [3:0]           result_consume_error;
  logic [3:0][9:0]      result_tensor;
  kind_t [3:0][1:0]     result_kind;
  logic [3:0][1:0][11:0] result_slices;
  logic [3:0]           life_initializing;
  logic [3:0]           life_gate;
  logic                 intake_flush_valid;
  logic                 flushing;
  logic                 accepting;
  logic                 walking;
  logic                 set_full_event;
  logic                 consume_error_event;
  logic                 expiry_event;
  logic                 count_overflow_event;
  logic                 desc_error_event;

  tsc_intake #(
    .DIR_BANKS (DIR_BANKS)
  ) u_intake (
    .clk                  (clk_root),
    .scan_en              (scan_en),
    .rst                  (rst),
    .desc_valid           (desc_valid),
    .desc_ready           (intake_desc_ready),
    .desc_data            (desc_data),
    .distance             (distance),
    .cores                (cores_enabled),
    .cons_valid           (cons_valid),
    .cons_ready           (cons_ready),
    .cons                 (cons),
    .layer_advanced       (layer_advanced),
    .descriptor_due       (descriptor_due),
    .look_valid           (source_valid[0]),
    .look_ready           (source_ready[0]),
    .look                 (source_look[0]),
    .answer_valid         (source_answer_valid[0]),
    .answer_ready         (source_answer_ready[0]),
    .answer               (source_answer[0]),
    .credit_valid         (credit_valid),
    .credit_entry         (credit_entry),
    .credit_take          (credit_take),
    .credit_return        (credit_return),
    .credit_return_entry  (credit_return_entry),
    .start_valid          (start_valid),
    .start                (start),
    .completion           (completion),
    .life_valid           (life_valid),
    .life_register        (life_register),
    .life_consume         (life_consume),
    .life_release_end     (life_release_end),
    .life_sweep           (life_sweep),
    .life_tensor          (life_tensor),
    .life_kind            (life_kind),
    .life_count           (life_count),
    .life_last            (life_last),
    .life_slices          (life_slices),
    .layer                (layer),
    .result_valid         (result_valid),
    .result_activated     (result_activated),
    .result_reused        (result_reused),
    .result_overflow      (result_overflow),
    .result_wait          (result_wait),
    .result_mismatch      (result_mismatch),
    .result_release       (result_release),
    .result_expired       (result_expired),
    .result_consume_error (result_consume_error),
    .result_tensor        (result_tensor),
    .result_kind          (result_kind),
    .result_slices        (result_slices),
    .life_initializing    (life_initializing),
    .mc_flush_valid       (intake_flush_valid),
    .mc_flush_ready       (mc_flush_ready),
    .flushing             (flushing),
    .accepting            (accepting),
    .walking              (walking),
    .initializing         (status.initializing),
    .desc_empty           (status.desc_empty),
    .release_empty        (status.release_empty),
    .set_waiting          (status.set_waiting),
    .set_full_event       (set_full_event),
    .consume_error_event  (consume_error_event),
    .expiry_event         (expiry_event),
    .count_overflow_event (count_overflow_event),
    .desc_error_event     (desc_error_event)
  );

  // lifetime banks
  for (genvar k = 0; k < 4; k++) begin : g_life
    tsc_life_bank u_life_bank (
      .clk                  (life_clock[k]),
      .rst                  (rst),
      .op_valid             (life_valid[k]),
      .op_register          (life_register),
      .op_consume           (life_consume),
      .op_release_end       (life_release_end),
      .op_sweep             (life_sweep),
      .op_tensor            (life_tensor),
      .op_kind              (life_kind),
      .op_count             (life_count),
      .op_last              (life_last),
      .op_slices            (life_slices),
      .result_valid         (result_valid[k]),
      .result_activated     (result_activated[k]),
      .result_reused        (result_reused[k]),
      .result_overflow      (result_overflow[k]),
      .result_wait          (result_wait[k]),
      .result_mismatch      (result_mismatch[k]),
      .result_release       (result_release[k]),
      .result_expired       (result_expired[k]),
      .result_consume_error (result_consume_error[k]),
      .result_tensor        (result_tensor[k]),
      .result_kind          (result_kind[k]),
      .result_slices        (result_slices[k]),
      .initializing         (life_initializing[k]),
      .gate_enable          (life_gate[k])
    );
  end

  // tracker
  logic       tracker_mc_req_valid;
  logic       tracker_mc_done_ready;
  logic [4:0] info_entry;
  fill_info_t info;
  logic       beat_stored;
  logic [4:0] read_entry;
  fill_info_t read_info;
  logic       beat_gone;
  logic [4:0] beat_gone_entry;
  logic       fill_done_event;
  logic       writeback_done_event;
  logic       tracker_mc_error_event;
  logic [5:0] entries_used;
  logic       tracker_gate;
  logic       tracker_mc_req_write;
  logic [9:0] tracker_mc_req_tensor;
  logic [11:0] tracker_mc_req_slice;
  logic [11:0] tracker_mc_req_l2_slice;
  logic [4:0] tracker_mc_req_entry;

  tsc_tracker #(
    .DIR_BANKS (DIR_BANKS)
  ) u_tracker (
    .clk                  (clk_root),
    .gclk                 (fill_clock),
    .rst                  (rst),
    .credit_valid         (credit_valid),
    .credit_entry         (credit_entry),
    .credit_take          (credit_take),
    .credit_return        (credit_return),
    .credit_return_entry  (credit_return_entry),
    .start_valid          (start_valid),
    .start                (start),
    .flushing             (flushing),
    .mc_req_valid         (tracker_mc_req_valid),
    .mc_req_ready         (mc_req_ready),
    .mc_req_write         (tracker_mc_req_write),
    .mc_req_tensor        (tracker_mc_req_tensor),
    .mc_req_slice         (tracker_mc_req_slice),
    .mc_req_l2_slice      (tracker_mc_req_l2_slice),
    .mc_req_entry         (tracker_mc_req_entry),
    .mc_done_valid        (mc_done_valid),
    .mc_done_ready        (tracker_mc_done_ready),
    .mc_done_entry        (mc_done_entry),
    .info_entry           (info_entry),
    .info                 (info),
    .beat_stored          (beat_stored),
    .read_entry           (read_entry),
    .read_info            (read_info),
    .beat_gone            (beat_gone),
    .beat_gone_entry      (beat_gone_entry),
    .completion           (completion),
    .fill_done_event      (fill_done_event),
    .writeback_done_event (writeback_done_event),
    .mc_error_event       (tracker_mc_error_event),
    .entries_used         (entries_used),
    .gate_enable          (tracker_gate)
  );

  // fill path
  logic         fill_mc_fill_ready;
  logic         fill_mc_error_event;
  logic         fill_l2w_valid;
  logic [15:0]  fill_l2w_addr;
  logic [255:0] fill_l2w_data;
  logic         out_valid;
  logic [3:0]   out_mask;
  logic [9:0]   out_tensor;
  logic [11:0]  out_slice;
  logic [4:0]   out_beat;
  logic [255:0] out_data;
  logic [3:0]   core_credit;
  logic [3:0]   core_coming;
  logic         fill_gate;

  tsc_fill #(
    .DIR_BANKS (DIR_BANKS)
  ) u_fill (
    .clk             (clk_root),
    .gclk            (fill_clock),
    .rst             (rst),
    .flushing        (flushing),
    .mc_fill_valid   (mc_fill_valid),
    .mc_fill_ready   (fill_mc_fill_ready),
    .mc_fill_entry   (mc_fill_entry),
    .mc_fill_beat    (mc_fill_beat),
    .mc_fill_data    (mc_fill_data),
    .info_entry      (info_entry),
    .info            (info),
    .beat_stored     (beat_stored),
    .read_entry      (read_entry),
    .read_info       (read_info),
    .mc_error_event  (fill_mc_error_event),
    .cores_enabled   (cores_enabled),
    .l2w_valid       (fill_l2w_valid),
    .l2w_ready       (l2w_ready),
    .l2w_addr        (fill_l2w_addr),
    .l2w_data        (fill_l2w_data),
    .out_valid       (out_valid),
    .out_mask        (out_mask),
    .out_tensor      (out_tensor),
    .out_slice       (out_slice),
    .out_beat        (out_beat),
    .out_data        (out_data),
    .core_credit     (core_credit),
    .core_coming     (core_coming),
    .beat_gone       (beat_gone),
    .beat_gone_entry (beat_gone_entry),
    .gate_enable     (fill_gate)
  );

  // core ports
  logic [3:0]          core_req_valid;
  logic [3:0]          core_req_ready;
  logic [3:0][31:0]    core_req_data;
  logic [3:0]          core_rsp_valid;
  logic [3:0]          core_rsp_ready;
  logic [3:0][7:0]     core_rsp_tag;
  logic [3:0]          core_rsp_hit;
  logic [3:0][11:0]    core_rsp_slice;
  logic [3:0]          core_fill_valid;
  logic [3:0]          core_fill_ready;
  logic [3:0][9:0]     core_fill_tensor;
  logic [3:0][11:0]    core_fill_slice;
  logic [3:0][4:0]     core_fill_beat;
  logic [3:0][255:0]   core_fill_data;
  logic [3:0]          core_req_error;
  logic [3:0]          core_hit;
  logic [3:0]          core_miss;
  logic [3:0]          core_gate;

  for (genvar k = 0; k < 4; k++) begin : g_core
    tsc_core_port #(
      .DIR_BANKS (DIR_BANKS)
    ) u_core_port (
      .clk             (clk_root),
      .gclk            (core_clock[k]),
      .scan_en         (scan_en),
      .rst             (rst),
      .accept          (accepting),
      .req_valid       (core_req_valid[k]),
      .req_ready       (core_req_ready[k]),
      .req_data        (core_req_data[k]),
      .rsp_valid       (core_rsp_valid[k]),
      .rsp_ready       (core_rsp_ready[k]),
      .rsp_tag         (core_rsp_tag[k]),
      .rsp_hit         (core_rsp_hit[k]),
      .rsp_slice       (core_rsp_slice[k]),
      .fill_valid      (core_fill_valid[k]),
      .fill_ready      (core_fill_ready[k]),
      .fill_tensor     (core_fill_tensor[k]),
      .fill_slice      (core_fill_slice[k]),
      .fill_beat       (core_fill_beat[k]),
      .fill_data       (core_fill_data[k]),
      .look_valid      (source_valid[k+1]),
      .look_ready      (source_ready[k+1]),
      .look            (source_look[k+1]),
      .answer_valid    (source_answer_valid[k+1]),
      .answer_ready    (source_answer_ready[k+1]),
      .answer          (source_answer[k+1]),
      .cons_valid      (cons_valid[k]),
      .cons_ready      (cons_ready[k]),
      .cons            (cons[k]),
      .layer_advanced  (layer_advanced[k]),
      .descriptor_due  (descriptor_due[k]),
      .beat_valid      (out_valid && out_mask[k]),
      .beat_tensor     (out_tensor),
      .beat_slice      (out_slice),
      .beat_beat       (out_beat),
      .beat_data       (out_data),
      .beat_credit     (core_credit[k]),
      .beat_coming     (core_coming[k]),
      .req_error_event (core_req_error[k]),
      .hit_event       (core_hit[k]),
      .miss_event      (core_miss[k]),
      .gate_enable     (core_gate[k])
    );
  end

  // core pins

  assign core_req_valid[0] = core0_req_valid;
  assign core_req_data[0] = core0_req_data;
  assign core_rsp_ready[0] = core0_rsp_ready;
  assign core_fill_ready[0] = core0_fill_ready;
  assign core0_req_ready = core_run[0] && core_req_ready[0];
  assign core0_rsp_valid = core_run[0] && core_rsp_valid[0];
  assign core0_rsp_tag = core_rsp_tag[0];
  assign core0_rsp_hit = core_rsp_hit[0];
  assign core0_rsp_slice = core_rsp_slice[0];
  assign core0_fill_valid = core_run[0] && core_fill_valid[0];
  assign core0_fill_tensor = core_fill_tensor[0];
  assign core0_fill_slice = core_fill_slice[0];
  assign core0_fill_beat = core_fill_beat[0];
  assign core0_fill_data = core_fill_data[0];

  assign core_req_valid[1] = core1_req_valid;
  assign core_req_data[1] = core1_req_data;
  assign core_rsp_ready[1] = core1_rsp_ready;
  assign core_fill_ready[1] = core1_fill_ready;
  assign core1_req_ready = core_run[1] && core_req_ready[1];
  assign core1_rsp_valid = core_run[1] && core_rsp_valid[1];
  assign core1_rsp_tag = core_rsp_tag[1];
  assign core1_rsp_hit = core_rsp_hit[1];
  assign core1_rsp_slice = core_rsp_slice[1];
  assign core1_fill_valid = core_run[1] && core_fill_valid[1];
  assign core1_fill_tensor = core_fill_tensor[1];
  assign core1_fill_slice = core_fill_slice[1];
  assign core1_fill_beat = core_fill_beat[1];
  assign core1_fill_data = core_fill_data[1];

  assign core_req_valid[2] = core2_req_valid;
  assign core_req_data[2] = core2_req_data;
  assign core_rsp_ready[2] = core2_rsp_ready;
  assign core_fill_ready[2] = core2_fill_ready;
  assign core2_req_ready = core_run[2] && core_req_ready[2];
  assign core2_rsp_valid = core_run[2] && core_rsp_valid[2];
  assign core2_rsp_tag = core_rsp_tag[2];
  assign core2_rsp_hit = core_rsp_hit[2];
  assign core2_rsp_slice = core_rsp_slice[2];
  assign core2_fill_valid = core_run[2] && core_fill_valid[2];
  assign core2_fill_tensor = core_fill_tensor[2];
  assign core2_fill_slice = core_fill_slice[2];
  assign core2_fill_beat = core_fill_beat[2];
  assign core2_fill_data = core_fill_data[2];

  assign core_req_valid[3] = core3_req_valid;
  assign core_req_data[3] = core3_req_data;
  assign core_rsp_ready[3] = core3_rsp_ready;
  assign core_fill_ready[3] = core3_fill_ready;
  assign core3_req_ready = core_run[3] && core_req_ready[3];
  assign core3_rsp_valid = core_run[3] && core_rsp_valid[3];
  assign core3_rsp_tag = core_rsp_tag[3];
  assign core3_rsp_hit = core_rsp_hit[3];
  assign core3_rsp_slice = core_rsp_slice[3];
  assign core3_fill_valid = core_run[3] && core_fill_valid[3];
  assign core3_fill_tensor = core_fill_tensor[3];
  assign core3_fill_slice = core_fill_slice[3];
  assign core3_fill_beat = core_fill_beat[3];
  assign core3_fill_data = core_fill_data[3];
  // Gate enables are ORs of registered terms. A completion names its bank in
  // registered bits of the bus, so the bank's term is decoded from them.
  always_comb begin
    dir_enable = {8{gate_rst}};
    for (int b = 0; b < DIR_BANKS; b++)
      dir_enable[b] = gate_rst || bank_gate[b] || bank_coming[b] || (completion.valid && (completion.l2_slice[11:9] == 3'(b)));
  end

  // a bank's registered answer request for core k, which the crossbar's answer queue of core k takes
  logic [3:0] answer_coming;

  always_comb begin
    answer_coming = '0;
    for (int b = 0; b < DIR_BANKS; b++)
      for (int k = 0; k < 4; k++)
        answer_coming[k] = answer_coming[k] || bank_answer_request[b][k+1];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      life_enable[k] = gate_rst || life_gate[k] || life_valid[k];
      core_enable[k] = gate_rst || core_gate[k] || core_coming[k] || source_answer_valid[k+1] || answer_coming[k];
    end
  end

  assign fill_enable = gate_rst || fill_gate || tracker_gate || completion.valid || start_valid || credit_return || walking || flushing;

  // status and events
  logic [2:0] hit_count;
  logic [2:0] miss_count;
  logic [2:0] req_error_count;

  always_comb begin
    hit_count = 3'd0;
    miss_count = 3'd0;
    req_error_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      hit_count = hit_count + {2'd0, core_hit[k]};
      miss_count = miss_count + {2'd0, core_miss[k]};
      req_error_count = req_error_count + {2'd0, core_req_error[k]};
    end
  end

  assign status.layer = layer;
  assign status.flushing = flushing;
  assign status.entries_used = entries_used;

  assign events.hit = hit_count;
  assign events.miss = miss_count;
  assign events.fill_done = fill_done_event;
  assign events.writeback_done = writeback_done_event;
  assign events.set_full = set_full_event;
  assign events.consume_error = consume_error_event;
  assign events.expiry = expiry_event;
  assign events.count_overflow = count_overflow_event;
  assign events.desc_error = desc_error_event;
  assign events.req_error = |core_req_error;
  assign events.mc_error = tracker_mc_error_event || fill_mc_error_event;
  assign events.req_errors = req_error_count;
  assign events.mc_errors = {1'b0, tracker_mc_error_event} + {1'b0, fill_mc_error_event};

  // valid and ready outputs forced low in reset
  assign desc_ready = desc_run && intake_desc_ready;
  assign mc_flush_valid = mc_run && intake_flush_valid;
  assign mc_req_valid = mc_run && tracker_mc_req_valid;
  assign mc_req_write = tracker_mc_req_write;
  assign mc_req_tensor = tracker_mc_req_tensor;
  assign mc_req_slice = tracker_mc_req_slice;
  assign mc_req_l2_slice = tracker_mc_req_l2_slice;
  assign mc_req_entry = tracker_mc_req_entry;
  assign mc_fill_ready = mc_run && fill_mc_fill_ready;
  assign mc_done_ready = mc_run && tracker_mc_done_ready;
  assign l2w_valid = l2w_run && fill_l2w_valid;
  assign l2w_addr = fill_l2w_addr;
  assign l2w_data = fill_l2w_data;

endmodule
