// A bank whose second queue file is missing and that holds a third data SRAM
module tex_bank (clk, mbist_en);
  input clk;
  input mbist_en;
  wire clk_buffered;
  BUFx12_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_R \u_bist.u_mbist.done_reg  (.CLK(clk_buffered), .D(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_data0.read_reg  (.CLK(clk_buffered), .D(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_data1.read_reg  (.CLK(clk_buffered), .D(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_data2.read_reg  (.CLK(clk_buffered), .D(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_parity.read_reg  (.CLK(clk_buffered), .D(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_queue0.read_reg  (.CLK(clk_buffered), .D(mbist_en));
  fakeram7_64x256 \u_data0.u_macro  (.clk(clk_buffered));
  fakeram7_64x256 \u_data1.u_macro  (.clk(clk_buffered));
  fakeram7_64x256 \u_data2.u_macro  (.clk(clk_buffered));
  fakeram7_64x28 \u_parity.u_macro  (.clk(clk_buffered));
  fakeregfile_64x64 \u_queue0.u_macro  (.wclk(clk_buffered), .rclk(clk_buffered));
endmodule
