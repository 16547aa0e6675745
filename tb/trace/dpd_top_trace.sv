// Port trace of dpd_top

// Every clk edge gives one sample of all outputs, and every ring_clk edge one
// of the ring outputs. A line is written only where a sample differs from the
// one before, so each file is a list of changes with their cycle numbers.
module dpd_top_trace
  import dpd_pkg::*;
(
  input logic                    clk,
  input logic                    ring_clk,
  input logic [ANTENNAS-1:0]     out_valid,
  input logic [ANTENNAS*32-1:0]  out_data,
  input logic                    ring_out_valid,
  input logic [31:0]             ring_out_data,
  input logic [TOP_CHAINS-1:0]   scan_out
);

  string path;
  int clk_file;
  int ring_file;
  longint clk_cycles;
  longint ring_cycles;
  logic [ANTENNAS+ANTENNAS*32+TOP_CHAINS+33-1:0] clk_last;
  logic [32:0] ring_last;

  // open both files when +port_trace=BASE is given
  initial begin
    clk_file = 0;
    ring_file = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      clk_file = $fopen({path, ".clk"}, "w");
      ring_file = $fopen({path, ".ring"}, "w");
      if (clk_file == 0 || ring_file == 0) $fatal(1, "port trace: cannot open %s", path);
      $fdisplay(clk_file, "# cycle out_valid out_data scan_out ring_out_valid ring_out_data");
      $fdisplay(ring_file, "# cycle ring_out_valid ring_out_data");
    end
  end

  // sample every output at the clk edge
  always @(posedge clk) begin
    if (clk_file != 0) begin
      if (clk_cycles == 0 || {out_valid, out_data, scan_out, ring_out_valid, ring_out_data} !== clk_last) begin
        $fdisplay(clk_file, "%0d %h %h %h %h %h", clk_cycles, out_valid, out_data, scan_out, ring_out_valid,
                  ring_out_data);
      end
      clk_last = {out_valid, out_data, scan_out, ring_out_valid, ring_out_data};
      clk_cycles++;
    end
  end

  // sample the ring outputs at the ring_clk edge
  always @(posedge ring_clk) begin
    if (ring_file != 0) begin
      if (ring_cycles == 0 || {ring_out_valid, ring_out_data} !== ring_last) begin
        $fdisplay(ring_file, "%0d %h %h", ring_cycles, ring_out_valid, ring_out_data);
      end
      ring_last = {ring_out_valid, ring_out_data};
      ring_cycles++;
    end
  end

  // close with the cycle counts, which mark a complete file
  final begin
    if (clk_file != 0) begin
      $fdisplay(clk_file, "end %0d", clk_cycles);
      $fdisplay(ring_file, "end %0d", ring_cycles);
      $fclose(clk_file);
      $fclose(ring_file);
    end
  end

endmodule

bind dpd_top dpd_top_trace u_port_trace (
  .clk            (clk),
  .ring_clk       (ring_clk),
  .out_valid      (out_valid),
  .out_data       (out_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_out       (scan_out)
);
