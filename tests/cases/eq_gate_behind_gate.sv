// Equivalence cases for fine clock gates
module eq_gate_behind_gate (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       region_enable,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] count,
  output logic [7:0] value
);

  logic region_clock;

  tsc_clock_gate u_gate_region (
    .clk     (clk),
    .en      (region_enable),
    .test_en (scan_en),
    .gclk    (region_clock)
  );

  // load group behind the regional gate
  always_ff @(posedge region_clock) begin
    if (rst)
      count <= '0;
    else if (load)
      count <= count + data;
  end

  always_ff @(posedge region_clock) begin
    if (load)
      value <= data;
  end

endmodule

// Same groups on the ungated clock, beside a regional gate without enables behind it
module eq_gate_alone (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       region_enable,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] count,
  output logic [7:0] value,
  output logic [7:0] sample
);

  logic region_clock;

  tsc_clock_gate u_gate_region (
    .clk     (clk),
    .en      (region_enable),
    .test_en (scan_en),
    .gclk    (region_clock)
  );

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (load)
      count <= count + data;
  end

  always_ff @(posedge clk) begin
    if (load)
      value <= data;
  end

  always_ff @(posedge region_clock) begin
    sample <= data;
  end

endmodule

// Fill unit behind a regional gate, as the top drives it
module eq_fill_behind_gate #(
  parameter int DIR_BANKS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                fill_enable,
  input  logic                flushing,
  input  logic                mc_fill_valid,
  output logic                mc_fill_ready,
  input  logic [4:0]          mc_fill_entry,
  input  logic [4:0]          mc_fill_beat,
  input  logic [255:0]        mc_fill_data,
  output logic [4:0]          info_entry,
  input  tsc_pkg::fill_info_t info,
  output logic                beat_stored,
  output logic [4:0]          read_entry,
  input  tsc_pkg::fill_info_t read_info,
  output logic                beat_gone,
  output logic [4:0]          beat_gone_entry,
  output logic                mc_error_event,
  input  logic [3:0]          cores_enabled,
  output logic                l2w_valid,
  input  logic                l2w_ready,
  output logic [15:0]         l2w_addr,
  output logic [255:0]        l2w_data,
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

  logic fill_clock;

  tsc_clock_gate u_gate_fill (
    .clk     (clk),
    .en      (fill_enable),
    .test_en (scan_en),
    .gclk    (fill_clock)
  );

  tsc_fill #(
    .DIR_BANKS (DIR_BANKS)
  ) u_fill (
    .clk             (clk),
    .gclk            (fill_clock),
    .rst             (rst),
    .flushing        (flushing),
    .mc_fill_valid   (mc_fill_valid),
    .mc_fill_ready   (mc_fill_ready),
    .mc_fill_entry   (mc_fill_entry),
    .mc_fill_beat    (mc_fill_beat),
    .mc_fill_data    (mc_fill_data),
    .info_entry      (info_entry),
    .info            (info),
    .beat_stored     (beat_stored),
    .read_entry      (read_entry),
    .read_info       (read_info),
    .beat_gone       (beat_gone),
    .beat_gone_entry (beat_gone_entry),
    .mc_error_event  (mc_error_event),
    .cores_enabled   (cores_enabled),
    .l2w_valid       (l2w_valid),
    .l2w_ready       (l2w_ready),
    .l2w_addr        (l2w_addr),
    .l2w_data        (l2w_data),
    .out_valid       (out_valid),
    .out_mask        (out_mask),
    .out_tensor      (out_tensor),
    .out_slice       (out_slice),
    .out_beat        (out_beat),
    .out_data        (out_data),
    .core_credit     (core_credit),
    .core_coming     (core_coming),
    .gate_enable     (gate_enable)
  );

endmodule
