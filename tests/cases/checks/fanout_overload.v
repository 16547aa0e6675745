// Register with 33 loads behind a buffer and an inverter

module fanout_overload (clk, d, y);
 input clk;
 input d;
 output [6:0] y;
 wire q;
 wire buffered;
 wire inverted;

 SDFHx1_ASAP7_75t_L source_q (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
 BUFx2_ASAP7_75t_L fanout_buffer (.A(q), .Y(buffered));
 INVx1_ASAP7_75t_L fanout_inverter (.A(q), .Y(inverted));
 AND5x1_ASAP7_75t_L load_0 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .E(buffered), .Y(y[0]));
 AND5x1_ASAP7_75t_L load_1 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .E(buffered), .Y(y[1]));
 AND5x1_ASAP7_75t_L load_2 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .E(buffered), .Y(y[2]));
 AND5x1_ASAP7_75t_L load_3 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .E(buffered), .Y(y[3]));
 AND5x1_ASAP7_75t_L load_4 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .E(buffered), .Y(y[4]));
 AND4x1_ASAP7_75t_L load_5 (.A(inverted), .B(inverted), .C(inverted), .D(inverted), .Y(y[5]));
 AND4x1_ASAP7_75t_L load_6 (.A(inverted), .B(inverted), .C(inverted), .D(inverted), .Y(y[6]));
endmodule
