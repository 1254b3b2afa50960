// A top with its four banks, both descriptor files and their engine
module tex_l1 (clk, mbist_en);
  input clk;
  input mbist_en;
  tex_bank u_bank0 (.clk(clk), .mbist_en(mbist_en));
  tex_bank u_bank1 (.clk(clk), .mbist_en(mbist_en));
  tex_bank u_bank2 (.clk(clk), .mbist_en(mbist_en));
  tex_bank u_bank3 (.clk(clk), .mbist_en(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_desc/u_mbist.done_reg  (.CLK(clk), .D(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_desc/u_desc0.read_reg  (.CLK(clk), .D(mbist_en));
  DFFHQNx1_ASAP7_75t_R \u_desc/u_desc1.read_reg  (.CLK(clk), .D(mbist_en));
  fakeregfile_128x64 \u_desc/u_desc0.u_macro  (.wclk(clk), .rclk(clk));
  fakeregfile_128x64 \u_desc/u_desc1.u_macro  (.wclk(clk), .rclk(clk));
endmodule
