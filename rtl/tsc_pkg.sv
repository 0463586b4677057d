// Kasese-TSC shared types
package tsc_pkg;

  // sizes
  localparam int CORES = 4;
  localparam int SOURCES = 5;
  localparam int ENTRIES = 32;
  localparam int PARK_SLOTS = 4;
  localparam int FILL_SLOTS = 64;

  // tensor kinds
  typedef enum logic [1:0] {
    KIND_FETCH   = 2'd0,
    KIND_PRODUCE = 2'd1,
    KIND_SCRATCH = 2'd2
  } kind_t;

  // lookup operations
  typedef enum logic [1:0] {
    LOOK_CORE     = 2'd0,
    LOOK_PREFETCH = 2'd1,
    LOOK_RELEASE  = 2'd2
  } look_op_t;

  // answer outcomes
  typedef enum logic [2:0] {
    ANS_HIT          = 3'd0,
    ANS_MISS         = 3'd1,
    ANS_ALLOC        = 3'd2,
    ANS_FULL         = 3'd3,
    ANS_FREED        = 3'd4,
    ANS_WRITEBACK    = 3'd5,
    ANS_RELEASE_MISS = 3'd6
  } ans_status_t;

  // lookup request, source to bank
  typedef struct packed {
    look_op_t    op;
    logic [9:0]  tensor;
    logic [11:0] slice;
    kind_t       kind;
    logic [3:0]  mask;
    logic [7:0]  tag;
    logic [4:0]  entry;
    logic [2:0]  bank;
    logic [7:0]  set;
  } look_req_t;

  // answer, bank to source
  typedef struct packed {
    ans_status_t status;
    look_op_t    op;
    logic [9:0]  tensor;
    logic [11:0] slice;
    kind_t       kind;
    logic [3:0]  mask;
    logic [7:0]  tag;
    logic [4:0]  entry;
    logic [11:0] l2_slice;
  } answer_t;

  // completion bus, tracker to every bank
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [11:0] l2_slice;
  } completion_t;

  // tracker start, intake to tracker
  typedef struct packed {
    logic        write;
    logic [4:0]  entry;
    logic [9:0]  tensor;
    logic [11:0] slice;
    logic [11:0] l2_slice;
    logic [3:0]  mask;
  } track_start_t;

  // fill metadata, tracker to fill path
  typedef struct packed {
    logic        expect_fill;
    logic [9:0]  tensor;
    logic [11:0] slice;
    logic [11:0] l2_slice;
    logic [3:0]  mask;
  } fill_info_t;

  // consume and layer end, core port to intake
  typedef struct packed {
    logic       layer_end;
    logic [9:0] tensor;
  } consume_t;

  // register access, bridge to CSR block (clk side)
  typedef struct packed {
    logic        write;
    logic [9:0]  word;
    logic [31:0] wdata;
  } csr_req_t;

  typedef struct packed {
    logic        error;
    logic [31:0] rdata;
  } csr_rsp_t;

  // event pulses to the counters and interrupt bits
  typedef struct packed {
    logic [2:0] hit;
    logic [2:0] miss;
    logic       fill_done;
    logic       writeback_done;
    logic       set_full;
    logic       consume_error;
    logic       expiry;
    logic       count_overflow;
    logic       desc_error;
    logic       req_error;
    logic       mc_error;
    logic [2:0] req_errors;
    logic [1:0] mc_errors;
  } events_t;

  // status fields to STATUS
  typedef struct packed {
    logic [7:0] layer;
    logic       initializing;
    logic       flushing;
    logic [5:0] entries_used;
    logic       desc_empty;
    logic       release_empty;
    logic       set_waiting;
  } status_t;

  // slice place: bank in the low bits, set above
  function automatic logic [10:0] slice_place(input logic [9:0] tensor, input logic [11:0] slice, input int banks);
    logic [11:0] sum;
    sum = slice + {1'b0, tensor, 1'b0};
    if (banks == 8)
      return sum[10:0];
    return {1'b0, sum[9:0]};
  endfunction

  // layer a behind layer b
  function automatic logic layer_behind(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = b - a;
    return (diff != 8'd0) && !diff[7];
  endfunction

endpackage
