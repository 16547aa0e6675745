// Capture unit

module capture_unit
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              taken_valid,
  input  logic [ANTENNAS*2*SAMPLE_BITS-1:0] taken_data,
  input  logic                              released_valid,
  input  logic [ANTENNAS*2*SAMPLE_BITS-1:0] released_data,
  input  logic                              cap_req_valid,
  input  logic                              cap_req_write,
  input  logic [15:0]                       cap_req_address,
  input  logic [31:0]                       cap_req_data,
  output logic                              cap_rsp_valid,
  output logic [1:0]                        cap_rsp_status,
  output logic [31:0]                       cap_rsp_data
);

  localparam logic [15:0] CAPTURE_CONTROL = 16'h0010;
  localparam logic [15:0] CAPTURE_INJECT = 16'h0011;
  localparam logic [15:0] CAPTURE_ADDR = 16'h0012;
  localparam logic [15:0] CAPTURE_DATA = 16'h0013;
  localparam logic [15:0] ECC_CORRECTED = 16'h0014;
  localparam logic [15:0] ECC_FAILED = 16'h0015;
  localparam int DEPTH = 2048;
  localparam int RESET_COPIES = 4;

  logic [RESET_COPIES-1:0] local_rst_n;
  logic arm_pending;
  logic [1:0] clear_counts;
  logic armed;
  logic done;
  logic [2:0] antenna;
  logic [ANTENNAS-1:0] antenna_onehot;
  logic [5:0] inject_bit_a;
  logic [5:0] inject_bit_b;
  logic inject_flip_a;
  logic inject_flip_b;
  logic [38:0] inject_mask;
  logic [10:0] read_address;
  logic read_memory;
  logic [15:0] corrected_count;
  logic [15:0] failed_count;
  logic [11:0] input_count;
  logic [11:0] output_count;
  logic [6:0] in_flight;
  logic [6:0] in_flight_next;
  logic [6:0] skip_count;
  logic [3:0] read_step;
  logic [1:0] read_reply;
  logic [2:0] read_from_input;
  logic [2:0] read_from_output;

  // Copy the reset into local registers, so that no reset register drives
  // more than 32 flops. The in-flight count takes rst_n itself, because it
  // must count the first group taken after a reset.
  always_ff @(posedge clk) begin
    local_rst_n <= {RESET_COPIES{rst_n}};
  end

  // count groups between take and release
  always_comb begin
    in_flight_next = in_flight;
    if (taken_valid && !released_valid) begin
      in_flight_next = in_flight + 7'd1;
    end else if (!taken_valid && released_valid && in_flight != 7'd0) begin
      in_flight_next = in_flight - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 7'd0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Register the request where it enters, because the register file sits
  // far from the capture memories.
  logic request_valid;
  logic request_write;
  logic [15:0] request_address;
  logic [14:0] request_data;

  always_ff @(posedge clk) begin
    if (!local_rst_n[0]) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cap_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cap_req_write;
    request_address <= cap_req_address;
    request_data <= cap_req_data[14:0];
  end

  // decode the request
  logic request;
  logic request_ok;
  logic read_start;
  logic [1:0] immediate_status;
  logic [31:0] immediate_data;

  assign request = request_valid && read_step == 4'd0 && read_reply == 2'd0;

  always_comb begin
    immediate_status = STATUS_OK;
    immediate_data = 32'd0;
    unique case (request_address)
      CAPTURE_CONTROL: begin
        if (request_write && (armed || arm_pending)) begin
          immediate_status = STATUS_BUSY;
        end
        immediate_data = {27'd0, done, antenna, armed || arm_pending};
      end
      CAPTURE_INJECT: begin
        immediate_data = {17'd0, inject_flip_b, inject_bit_b, 1'b0, inject_flip_a, inject_bit_a};
      end
      CAPTURE_ADDR: begin
        immediate_data = {20'd0, read_memory, read_address};
      end
      CAPTURE_DATA: begin
        if (request_write) begin
          immediate_status = STATUS_ERROR;
        end else if (armed || arm_pending) begin
          immediate_status = STATUS_BUSY;
        end
      end
      ECC_CORRECTED: begin
        immediate_data = {16'd0, corrected_count};
      end
      ECC_FAILED: begin
        immediate_data = {16'd0, failed_count};
      end
      default: begin
        immediate_status = STATUS_ERROR;
      end
    endcase
    if (!request || request_write || immediate_status != STATUS_OK) begin
      immediate_data = 32'd0;
    end
    if (!request) begin
      immediate_status = STATUS_OK;
    end
  end

  assign request_ok = request && immediate_status == STATUS_OK;
  assign read_start = request_ok && !request_write && request_address == CAPTURE_DATA;

  // run the capture
  logic store_input;
  logic store_output;
  logic last_output;

  assign store_input = armed && taken_valid && !input_count[11];
  assign store_output = armed && released_valid && skip_count == 7'd0;
  assign last_output = store_output && output_count == 12'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!local_rst_n[0]) begin
      arm_pending <= 1'b0;
      clear_counts <= 2'd0;
      armed <= 1'b0;
      done <= 1'b0;
      antenna <= 3'd0;
      antenna_onehot <= 8'd1;
    end else begin
      arm_pending <= 1'b0;
      clear_counts <= 2'd0;
      if (request_ok && request_write && request_address == CAPTURE_CONTROL) begin
        antenna <= request_data[3:1];
        antenna_onehot <= 8'd1 << request_data[3:1];
        if (request_data[0]) begin
          arm_pending <= 1'b1;
          clear_counts <= 2'b11;
          done <= 1'b0;
        end
      end
      if (arm_pending) begin
        armed <= 1'b1;
      end else if (last_output) begin
        armed <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Take the in-flight count one cycle after the arm write, when the
  // antenna select copies hold the new antenna. Releases of groups taken
  // before that edge are skipped, so both memories start with one group.
  always_ff @(posedge clk) begin
    if (arm_pending) begin
      skip_count <= in_flight_next;
    end else if (armed && released_valid && skip_count != 7'd0) begin
      skip_count <= skip_count - 7'd1;
    end
  end

  // Clear each address counter from a copy of arm_pending, so that the
  // arm drives no more than 32 flops.
  always_ff @(posedge clk) begin
    if (clear_counts[0]) begin
      input_count <= 12'd0;
    end else if (store_input) begin
      input_count <= input_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_counts[1]) begin
      output_count <= 12'd0;
    end else if (store_output) begin
      output_count <= output_count + 12'd1;
    end
  end

  // hold the injection fields and the read address
  always_ff @(posedge clk) begin
    if (!local_rst_n[1]) begin
      inject_bit_a <= 6'd0;
      inject_flip_a <= 1'b0;
      inject_bit_b <= 6'd0;
      inject_flip_b <= 1'b0;
      read_address <= 11'd0;
      read_memory <= 1'b0;
    end else begin
      if (request_ok && request_write && request_address == CAPTURE_INJECT) begin
        inject_bit_a <= request_data[5:0];
        inject_flip_a <= request_data[6];
        inject_bit_b <= request_data[13:8];
        inject_flip_b <= request_data[14];
      end
      if (request_ok && request_write && request_address == CAPTURE_ADDR) begin
        read_address <= request_data[10:0];
        read_memory <= request_data[11];
      end else if (read_step[0]) begin
        read_address <= read_address + 11'd1;
      end
    end
  end

  // gate the memories' logic
  logic gate_enable;
  logic gated_clk;
  logic input_busy;
  logic output_busy;

  assign gate_enable = !rst_n || arm_pending || armed || read_step != 4'd0 || read_reply != 2'd0
                       || input_busy || output_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Each memory has a gate of its own beside its clock pin, so that its
  // clock can be taken from the tree ahead of the registers.
  logic input_memory_clk;
  logic output_memory_clk;

  clock_gate u_input_memory_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (input_memory_clk)
  );

  clock_gate u_output_memory_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (output_memory_clk)
  );

  // Decode both bit indices through two 3-to-8 stages before the mask
  // register, so that no field register drives the whole 39-bit decode.
  logic [7:0] high_a, low_a, high_b, low_b;

  always_comb begin
    high_a = 8'd1 << inject_bit_a[5:3];
    low_a = 8'd1 << inject_bit_a[2:0];
    high_b = 8'd1 << inject_bit_b[5:3];
    low_b = 8'd1 << inject_bit_b[2:0];
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 39; i++) begin
      inject_mask[i] <= (inject_flip_a && high_a[i / 8] && low_a[i % 8])
                      ^ (inject_flip_b && high_b[i / 8] && low_b[i % 8]);
    end
  end

  // store and read both memories
  logic [38:0] input_read_data;
  logic [38:0] output_read_data;

  capture_memory u_input_memory (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .memory_clk     (input_memory_clk),
    .rst_n          (local_rst_n[2]),
    .store_valid    (store_input),
    .store_group    (taken_data),
    .store_address  (input_count[10:0]),
    .antenna_select (antenna_onehot),
    .inject_mask    (inject_mask),
    .read_start     (read_step[0] && read_from_input[0]),
    .read_address   (read_address),
    .read_data      (input_read_data),
    .busy           (input_busy)
  );

  capture_memory u_output_memory (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .memory_clk     (output_memory_clk),
    .rst_n          (local_rst_n[2]),
    .store_valid    (store_output),
    .store_group    (released_data),
    .store_address  (output_count[10:0]),
    .antenna_select (antenna_onehot),
    .inject_mask    (inject_mask),
    .read_start     (read_step[0] && read_from_output[0]),
    .read_address   (read_address),
    .read_data      (output_read_data),
    .busy           (output_busy)
  );

  // step the readout
  always_ff @(posedge clk) begin
    if (!local_rst_n[2]) begin
      read_step <= 4'd0;
      read_reply <= 2'd0;
    end else begin
      read_step <= {read_step[2:0], read_start};
      read_reply <= {2{read_step[3]}};
    end
  end

  // Keep the memory select in three copies per memory, one for each third
  // of the word, so that each stays inside the 32-load limit.
  always_ff @(posedge clk) begin
    if (read_start) begin
      read_from_input <= {3{!read_memory}};
      read_from_output <= {3{read_memory}};
    end
  end

  // Register the word read and its correction. Both load at every open
  // edge, which is harmless because each is sampled only in its own step.
  logic [38:0] read_word;
  logic [31:0] decoded_data;
  logic decoded_single;
  logic decoded_failed;
  logic [31:0] read_corrected;
  logic read_single;
  logic read_failed;

  always_ff @(posedge gated_clk) begin
    read_word[12:0] <= (input_read_data[12:0] & {13{read_from_input[0]}})
                     | (output_read_data[12:0] & {13{read_from_output[0]}});
    read_word[25:13] <= (input_read_data[25:13] & {13{read_from_input[1]}})
                      | (output_read_data[25:13] & {13{read_from_output[1]}});
    read_word[38:26] <= (input_read_data[38:26] & {13{read_from_input[2]}})
                      | (output_read_data[38:26] & {13{read_from_output[2]}});
  end

  capture_secded u_decoder (
    .word           (read_word),
    .syndrome       (),
    .corrected_data (decoded_data),
    .single_error   (decoded_single),
    .uncorrectable  (decoded_failed)
  );

  always_ff @(posedge gated_clk) begin
    read_corrected <= decoded_data;
    read_single <= decoded_single;
    read_failed <= decoded_failed;
  end

  // count corrected and failed words
  always_ff @(posedge clk) begin
    if (!local_rst_n[3]) begin
      corrected_count <= 16'd0;
      failed_count <= 16'd0;
    end else begin
      if (request_ok && request_write && request_address == ECC_CORRECTED) begin
        corrected_count <= 16'd0;
      end else if (read_reply[0] && read_single && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (request_ok && request_write && request_address == ECC_FAILED) begin
        failed_count <= 16'd0;
      end else if (read_reply[1] && read_failed && failed_count != 16'hFFFF) begin
        failed_count <= failed_count + 16'd1;
      end
    end
  end

  // Answer on the capture bus. The immediate answer is zero outside a
  // request and the read answer outside its reply cycle, so the two merge.
  logic [1:0] reply_data;

  assign reply_data[0] = read_reply[0] && !read_failed;
  assign reply_data[1] = read_reply[1] && !read_failed;

  always_ff @(posedge clk) begin
    if (!local_rst_n[0]) begin
      cap_rsp_valid <= 1'b0;
    end else begin
      cap_rsp_valid <= (request && !read_start) || read_reply[0];
    end
  end

  always_ff @(posedge clk) begin
    cap_rsp_status <= immediate_status | (read_reply[0] && read_failed ? STATUS_ERROR : STATUS_OK);
    cap_rsp_data[15:0] <= immediate_data[15:0] | (read_corrected[15:0] & {16{reply_data[0]}});
    cap_rsp_data[31:16] <= immediate_data[31:16] | (read_corrected[31:16] & {16{reply_data[1]}});
  end

endmodule
