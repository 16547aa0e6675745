// Moretonbay-DPD top level

module dpd_top
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic [ANTENNAS-1:0]       in_valid,
  input  logic [ANTENNAS*32-1:0]    in_data,
  output logic [ANTENNAS-1:0]       out_valid,
  output logic [ANTENNAS*32-1:0]    out_data,

  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,

  input  logic                      scan_en,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out
);

  localparam int UNITS = 8;
  localparam int UNIT_INPUT = 0;
  localparam int UNIT_FEEDER = 1;
  localparam int UNIT_SEQUENCER = 2;
  localparam int UNIT_WEIGHTS = 3;
  localparam int UNIT_OUTPUT = 4;
  localparam int UNIT_REGISTERS = 5;
  localparam int UNIT_RING = 6;
  localparam int UNIT_CAPTURE = 7;

  // reset synchronizers
  logic compute_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_reset_sync_compute (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (compute_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Compute reset tree: a root register, one register per unit and tile,
  // and inside each unit a group and a leaf level. With the two
  // synchronizer stages the leaves release RESET_RELEASE edges after rst_n.
  (* keep *) logic reset_root_n;
  (* keep *) logic [UNITS-1:0] unit_rst_n;
  (* keep *) logic [ANTENNAS-1:0] tile_rst_n;

  always_ff @(posedge clk) begin
    reset_root_n <= compute_rst_n;
    unit_rst_n <= {UNITS{reset_root_n}};
    tile_rst_n <= {ANTENNAS{reset_root_n}};
  end

  // the ring node and the capture unit take a leaf, like the register file
  logic ring_leaf_rst_n;
  logic capture_leaf_rst_n;

  dpd_top_reset_fanout #(
    .LEAVES (1)
  ) u_reset_fanout_ring (
    .clk        (clk),
    .rst_n      (unit_rst_n[UNIT_RING]),
    .leaf_rst_n (ring_leaf_rst_n)
  );

  dpd_top_reset_fanout #(
    .LEAVES (1)
  ) u_reset_fanout_capture (
    .clk        (clk),
    .rst_n      (unit_rst_n[UNIT_CAPTURE]),
    .leaf_rst_n (capture_leaf_rst_n)
  );

  // unit connections
  logic take;
  logic [7:0] take_address;
  logic take_young;
  logic read_valid;
  logic [7:0] read_address;
  logic read_zero;
  logic [ANTENNAS*32-1:0] line_data;
  logic taken_valid;
  logic [ANTENNAS*32-1:0] taken_data;
  logic clear_framing;
  logic clear_overruns;
  logic [15:0] framing_errors;
  logic [15:0] overruns;
  logic [8:0] history;

  logic [2:0] selected_set;
  logic [SETS-1:0][LAYERS-1:0][20:0] layer_tables;
  logic [SETS-1:0][TAPS*8-1:0] tap_delays;
  logic [SETS-1:0] sets_waiting;
  logic [SETS-1:0] sets_running;

  logic block_ready;
  logic [2:0] block_set;
  logic [2:0] block_rows;
  logic [3:0] block_tag;
  logic block_start;
  logic [5:0] free_in;
  logic hold_allowed;
  logic bank_read;
  logic bank_used;
  logic [7:0] bank_address;
  logic result_start;
  logic [3:0] result_tag;

  logic post_valid;
  logic [2:0] post_tile;
  logic [7:0] post_address;
  logic [63:0] post_data;
  logic buffer_full;
  logic word_waiting;
  logic [2:0] buffer_set;

  logic released_valid;
  logic [ANTENNAS*32-1:0] released_data;
  logic missing_valid;
  logic [3:0] missing_count;

  logic cfg_req_valid;
  logic cfg_req_write;
  logic [15:0] cfg_req_address;
  logic [31:0] cfg_req_data;
  logic cfg_rsp_valid;
  logic [1:0] cfg_rsp_status;
  logic [31:0] cfg_rsp_data;

  logic cap_req_valid;
  logic cap_req_write;
  logic [15:0] cap_req_address;
  logic [31:0] cap_req_data;
  logic cap_rsp_valid;
  logic [1:0] cap_rsp_status;
  logic [31:0] cap_rsp_data;

  // tile buses
  logic [ANTENNAS-1:0] fd_valid;
  logic [ANTENNAS-1:0][ROWS*TAPS-1:0] fd_slot;
  logic [ANTENNAS-1:0][95:0] fd_iq;
  logic [ANTENNAS-1:0][63:0] wt_data;
  logic [ANTENNAS-1:0] sq_start;
  logic [ANTENNAS-1:0][ROWS-1:0] sq_rows;
  logic [ANTENNAS-1:0] sq_first;
  logic [ANTENNAS-1:0] sq_last;
  logic [ANTENNAS-1:0][4:0] sq_shift;
  logic [ANTENNAS-1:0] sq_relu;
  logic [ANTENNAS-1:0] sq_out;
  logic [ANTENNAS-1:0][3:0] sq_dest;
  logic [ANTENNAS-1:0] rs_valid;
  logic [ANTENNAS-1:0][31:0] rs_iq;
  logic [ANTENNAS-1:0][TILE_CHAINS-1:0] tile_scan_in;
  logic [ANTENNAS-1:0][TILE_CHAINS-1:0] tile_scan_out;

  input_stage u_input_stage (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_INPUT]),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .take           (take),
    .take_address   (take_address),
    .take_young     (take_young),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_zero      (read_zero),
    .line_data      (line_data),
    .taken_valid    (taken_valid),
    .taken_data     (taken_data),
    .clear_framing  (clear_framing),
    .clear_overruns (clear_overruns),
    .framing_errors (framing_errors),
    .overruns       (overruns),
    .history        (history)
  );

  feeder u_feeder (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_FEEDER]),
    .scan_en      (scan_en),
    .take         (take),
    .take_address (take_address),
    .take_young   (take_young),
    .selected_set (selected_set),
    .tap_delays   (tap_delays),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_zero    (read_zero),
    .line_data    (line_data),
    .fd_valid     (fd_valid),
    .fd_slot      (fd_slot),
    .fd_iq        (fd_iq),
    .block_ready  (block_ready),
    .block_set    (block_set),
    .block_rows   (block_rows),
    .block_tag    (block_tag),
    .block_start  (block_start),
    .free_in      (free_in),
    .hold_allowed (hold_allowed),
    .sets_waiting (sets_waiting)
  );

  sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_SEQUENCER]),
    .scan_en      (scan_en),
    .block_ready  (block_ready),
    .block_set    (block_set),
    .block_rows   (block_rows),
    .block_tag    (block_tag),
    .block_start  (block_start),
    .free_in      (free_in),
    .hold_allowed (hold_allowed),
    .post_valid   (post_valid),
    .word_waiting (word_waiting),
    .layer_tables (layer_tables),
    .bank_read    (bank_read),
    .bank_used    (bank_used),
    .bank_address (bank_address),
    .sq_start     (sq_start),
    .sq_rows      (sq_rows),
    .sq_first     (sq_first),
    .sq_last      (sq_last),
    .sq_shift     (sq_shift),
    .sq_relu      (sq_relu),
    .sq_out       (sq_out),
    .sq_dest      (sq_dest),
    .result_start (result_start),
    .result_tag   (result_tag),
    .sets_running (sets_running)
  );

  weight_fetch u_weight_fetch (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_WEIGHTS]),
    .bank_read    (bank_read),
    .bank_used    (bank_used),
    .bank_address (bank_address),
    .post_valid   (post_valid),
    .post_tile    (post_tile),
    .post_address (post_address),
    .post_data    (post_data),
    .buffer_full  (buffer_full),
    .word_waiting (word_waiting),
    .buffer_set   (buffer_set),
    .wt_data      (wt_data)
  );

  output_stage u_output_stage (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_OUTPUT]),
    .scan_en        (scan_en),
    .early_rst_n    (reset_root_n),
    .taken_valid    (taken_valid),
    .result_start   (result_start),
    .result_tag     (result_tag),
    .rs_valid       (rs_valid),
    .rs_iq          (rs_iq),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .released_valid (released_valid),
    .released_data  (released_data),
    .missing_valid  (missing_valid),
    .missing_count  (missing_count)
  );

  register_file u_register_file (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_REGISTERS]),
    .scan_en         (scan_en),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_address (cfg_req_address),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_status  (cfg_rsp_status),
    .cfg_rsp_data    (cfg_rsp_data),
    .cap_req_valid   (cap_req_valid),
    .cap_req_write   (cap_req_write),
    .cap_req_address (cap_req_address),
    .cap_req_data    (cap_req_data),
    .cap_rsp_valid   (cap_rsp_valid),
    .cap_rsp_status  (cap_rsp_status),
    .cap_rsp_data    (cap_rsp_data),
    .selected_set    (selected_set),
    .layer_tables    (layer_tables),
    .tap_delays      (tap_delays),
    .sets_waiting    (sets_waiting),
    .sets_running    (sets_running),
    .framing_errors  (framing_errors),
    .overruns        (overruns),
    .history         (history),
    .clear_framing   (clear_framing),
    .clear_overruns  (clear_overruns),
    .missing_valid   (missing_valid),
    .missing_count   (missing_count),
    .post_valid      (post_valid),
    .post_tile       (post_tile),
    .post_address    (post_address),
    .post_data       (post_data),
    .buffer_full     (buffer_full),
    .buffer_set      (buffer_set)
  );

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (ring_leaf_rst_n),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_address (cfg_req_address),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_status  (cfg_rsp_status),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  capture_unit u_capture_unit (
    .clk             (clk),
    .rst_n           (capture_leaf_rst_n),
    .scan_en         (scan_en),
    .taken_valid     (taken_valid),
    .taken_data      (taken_data),
    .released_valid  (released_valid),
    .released_data   (released_data),
    .cap_req_valid   (cap_req_valid),
    .cap_req_write   (cap_req_write),
    .cap_req_address (cap_req_address),
    .cap_req_data    (cap_req_data),
    .cap_rsp_valid   (cap_rsp_valid),
    .cap_rsp_status  (cap_rsp_status),
    .cap_rsp_data    (cap_rsp_data)
  );

  // tiles, scan chains 0 and 1 through tiles 0-3, chains 2 and 3 through tiles 4-7
  for (genvar a = 0; a < 8; a++) begin : g_tile
    localparam int FIRST = (a / 4) * 4;

    if (a == FIRST) begin : g_chain_start
      assign tile_scan_in[a] = scan_in[(a / 4) * TILE_CHAINS +: TILE_CHAINS];
    end else begin : g_chain_link
      assign tile_scan_in[a] = tile_scan_out[a - 1];
    end

    dpd_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n[a]),
      .fd_valid (fd_valid[a]),
      .fd_slot  (fd_slot[a]),
      .fd_iq    (fd_iq[a]),
      .wt_data  (wt_data[a]),
      .sq_start (sq_start[a]),
      .sq_rows  (sq_rows[a]),
      .sq_first (sq_first[a]),
      .sq_last  (sq_last[a]),
      .sq_shift (sq_shift[a]),
      .sq_relu  (sq_relu[a]),
      .sq_out   (sq_out[a]),
      .sq_dest  (sq_dest[a]),
      .rs_valid (rs_valid[a]),
      .rs_iq    (rs_iq[a]),
      .scan_en  (scan_en),
      .scan_in  (tile_scan_in[a]),
      .scan_out (tile_scan_out[a])
    );
  end

  assign scan_out[TILE_CHAINS-1:0] = tile_scan_out[3];
  assign scan_out[2*TILE_CHAINS-1:TILE_CHAINS] = tile_scan_out[7];
  assign scan_out[TOP_CHAINS-1] = 1'b0;

endmodule
