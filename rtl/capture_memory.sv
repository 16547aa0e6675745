// Capture memory with its write and read port

module capture_memory
  import dpd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  gated_clk,
  input  logic                                  memory_clk,
  input  logic                                  rst_n,
  input  logic                                  store_valid,
  input  logic [ANTENNAS*2*SAMPLE_BITS-1:0]     store_group,
  input  logic [10:0]                           store_address,
  input  logic [ANTENNAS-1:0]                   antenna_select,
  input  logic [38:0]                           inject_mask,
  input  logic                                  read_start,
  input  logic [10:0]                           read_address,
  output logic [38:0]                           read_data,
  output logic                                  busy
);

  localparam int SAMPLE = 2 * SAMPLE_BITS;
  localparam int COPIES = 4;
  localparam int PART = SAMPLE / COPIES;

  logic [COPIES-1:0][ANTENNAS-1:0] select_copy;
  logic [SAMPLE-1:0] selected;
  logic stage_valid;
  logic stage_select;
  logic [SAMPLE-1:0] stage_sample;
  logic [10:0] stage_address;
  logic [6:0] check_bits;
  logic port_enable;
  logic port_write;
  logic [10:0] port_address;
  logic [38:0] port_word;

  // Copy the antenna select once per quarter word, so that each copy
  // drives eight multiplexers and stays well inside the 32-load limit.
  always_ff @(posedge gated_clk) begin
    select_copy <= {COPIES{antenna_select}};
  end

  // pick the antenna's sample
  always_comb begin
    selected = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < COPIES; c++) begin
        selected[PART*c +: PART] |= store_group[SAMPLE*a+PART*c +: PART] & {PART{select_copy[c][a]}};
      end
    end
  end

  // Register the sample. stage_select is a copy of stage_valid that
  // steers only the port address, to split the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_select <= 1'b0;
    end else begin
      stage_valid <= store_valid;
      stage_select <= store_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_sample <= selected;
    stage_address <= store_address;
  end

  // encode and flip the injected bits
  capture_secded u_encoder (
    .word           ({7'd0, stage_sample}),
    .syndrome       (check_bits),
    .corrected_data (),
    .single_error   (),
    .uncorrectable  ()
  );

  // load the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= stage_valid || read_start;
      port_write <= stage_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    port_address <= stage_select ? stage_address : read_address;
    port_word <= {check_bits, stage_sample} ^ inject_mask;
  end

  sram_2048x39 u_sram (
    .clk        (memory_clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_word),
    .read_data  (read_data)
  );

  assign busy = stage_valid || port_enable;

endmodule
