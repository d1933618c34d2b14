// Integrator's wrapper for reading the gemlik_ct views back: every port straight to the block
module views_wrapper (alarm_ready, alarm_valid, clk, in0_ready, in0_valid, in1_ready, in1_valid, pclk, penable, pready, presetn, psel, pslverr, pwrite, rst_n, scan_en, test_mode, alarm_data, in0_data, in1_data, paddr, prdata, pwdata, scan_in, scan_out);
  input alarm_ready;
  output alarm_valid;
  input clk;
  output in0_ready;
  input in0_valid;
  output in1_ready;
  input in1_valid;
  input pclk;
  input penable;
  output pready;
  input presetn;
  input psel;
  output pslverr;
  input pwrite;
  input rst_n;
  input scan_en;
  input test_mode;
  output [63:0] alarm_data;
  input [159:0] in0_data;
  input [159:0] in1_data;
  input [11:0] paddr;
  output [31:0] prdata;
  input [31:0] pwdata;
  input [7:0] scan_in;
  output [7:0] scan_out;

  gemlik_ct u_block (
    .alarm_ready(alarm_ready),
    .alarm_valid(alarm_valid),
    .clk(clk),
    .in0_ready(in0_ready),
    .in0_valid(in0_valid),
    .in1_ready(in1_ready),
    .in1_valid(in1_valid),
    .pclk(pclk),
    .penable(penable),
    .pready(pready),
    .presetn(presetn),
    .psel(psel),
    .pslverr(pslverr),
    .pwrite(pwrite),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .alarm_data(alarm_data),
    .in0_data(in0_data),
    .in1_data(in1_data),
    .paddr(paddr),
    .prdata(prdata),
    .pwdata(pwdata),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
