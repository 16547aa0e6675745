// Load and enable activity of dpd_top

// One line a clk cycle gives the cycle, the time in ps, rst_n and a bit for
// each column of the header, sampled at the edge that the bit acts on.
module dpd_top_activity
  import dpd_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  localparam int COLUMNS = ANTENNAS + 4 + ANTENNAS + SETS + 2 + ANTENNAS;

  logic [COLUMNS-1:0] sample;
  string path;
  int file;
  longint cycles;

  // SRAM enables, weight banks first
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_bank
    assign sample[a] = dpd_top.u_weight_fetch.g_bank[a].u_bank.enable;
  end
  assign sample[ANTENNAS + 0] = dpd_top.u_input_stage.u_buffer_low.enable;
  assign sample[ANTENNAS + 1] = dpd_top.u_input_stage.u_buffer_high.enable;
  assign sample[ANTENNAS + 2] = dpd_top.u_capture_unit.u_input_memory.u_sram.enable;
  assign sample[ANTENNAS + 3] = dpd_top.u_capture_unit.u_output_memory.u_sram.enable;

  // output FIFO loads, a push into an entry or a pop
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_fifo
    assign sample[ANTENNAS + 4 + a] = |dpd_top.u_output_stage.g_antenna[a].u_fifo.write_here
                                      || dpd_top.u_output_stage.g_antenna[a].u_fifo.pop;
  end

  // register file table writes, one a set
  for (genvar s = 0; s < SETS; s++) begin : g_set
    assign sample[2 * ANTENNAS + 4 + s] = dpd_top.u_register_file.g_set[s].set_write;
  end

  // group takes and result loads
  assign sample[2 * ANTENNAS + 4 + SETS] = dpd_top.u_input_stage.take;
  assign sample[2 * ANTENNAS + 5 + SETS] = dpd_top.u_feeder.take;
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_result
    assign sample[2 * ANTENNAS + 6 + SETS + a] = dpd_top.u_output_stage.rs_valid[a];
  end

  // open the file when +load_activity=PATH is given
  initial begin
    file = 0;
    if ($value$plusargs("load_activity=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "load activity: cannot open %s", path);
      $fwrite(file, "# cycle time_ps rst_n");
      for (int a = 0; a < ANTENNAS; a++) $fwrite(file, " u_weight_fetch.g_bank[%0d].u_bank", a);
      $fwrite(file, " u_input_stage.u_buffer_low u_input_stage.u_buffer_high");
      $fwrite(file, " u_capture_unit.u_input_memory.u_sram u_capture_unit.u_output_memory.u_sram");
      for (int a = 0; a < ANTENNAS; a++) $fwrite(file, " u_output_stage.g_antenna[%0d].u_fifo", a);
      for (int s = 0; s < SETS; s++) $fwrite(file, " u_register_file.g_set[%0d]", s);
      $fwrite(file, " u_input_stage.write_data u_feeder.entry");
      for (int a = 0; a < ANTENNAS; a++) $fwrite(file, " u_output_stage.result_iq[%0d]", a);
      $fwrite(file, "\n");
    end
  end

  // write one line a cycle, lowest column first
  always @(posedge clk) begin
    if (file != 0) begin
      $fwrite(file, "%0d %0d %b ", cycles, longint'($realtime * 1000.0), rst_n);
      for (int i = 0; i < COLUMNS; i++) $fwrite(file, "%b", sample[i]);
      $fwrite(file, "\n");
      cycles++;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycles);
      $fclose(file);
    end
  end

endmodule

bind dpd_top dpd_top_activity u_load_activity (
  .clk   (clk),
  .rst_n (rst_n)
);
