// Reset synchronizer with scan bypass
module tex_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] rst_sync;

  // The pin is sampled like any other asynchronous input, so assertion
  // also takes two edges. Nothing behind it uses an asynchronous reset.
  // Two chains carry the pin, one of them inverted, and the logic behind
  // leaves reset only when both have. A power-up state of all zeros or all
  // ones is then in reset, so nothing acts or is checked before the pin's
  // reset has passed.
  tex_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({rst_pin_n, !rst_pin_n}),
    .q   (rst_sync)
  );

  assign rst_n_out = test_mode ? rst_pin_n : (rst_sync[1] && !rst_sync[0]);

endmodule
