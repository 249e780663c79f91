// Bad input for scripts/check_banned.py: a four-input multiplexer, a drive-1 clock buffer and a
// drive-1 clock gate among allowed cells, one of them with an escaped name
module banned_cells (clk, enable, select, data, out);
  input clk;
  input enable;
  input [1:0] select;
  input [3:0] data;
  output out;
  wire gated;
  wire buffered;
  wire chosen;

  sky130_fd_sc_hd__sdlclkp_1 \u_gate.u_cell  (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sky130_fd_sc_hd__clkbuf_1 clock_buffer (.A(gated), .X(buffered));
  sky130_fd_sc_hd__mux4_2 \u_select[0]  (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]),
    .S0(select[0]), .S1(select[1]), .X(chosen));
  sky130_fd_sc_hd__dfxtp_1 \u_out.q_reg  (.CLK(buffered), .D(chosen), .Q(out));
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
endmodule
