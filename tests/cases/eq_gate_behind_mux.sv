// Fill region behind the scan clock mux
module eq_fill_behind_mux (
  input  logic                clk,
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                rst_n,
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
  logic clk_root;
  logic rst;
  logic gate_rst;

  tsc_clock_mux u_scan_mux (
    .sel     (scan_mode),
    .clk0    (clk),
    .clk1    (scan_clk),
    .clk_out (clk_root)
  );

  tsc_reset_sync u_reset_sync (
    .clk   (clk_root),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tsc_reset_sync u_reset_sync_gate (
    .clk   (clk_root),
    .rst_n (rst_n),
    .rst   (gate_rst)
  );

  eq_fill_behind_gate u_region (
    .clk         (clk_root),
    .rst         (rst),
    .fill_enable (fill_enable || gate_rst),
    .*
  );
endmodule
