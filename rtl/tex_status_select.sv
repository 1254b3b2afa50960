// Bank status word select, placed at the centre so that one word crosses to the west strip
module tex_status_select (
  input  logic [1:0]       stat_bank,
  input  logic [3:0][31:0] bank_stat_data,
  output logic [31:0]      stat_data,
  output logic             stat_exhausted
);

  assign stat_data = bank_stat_data[stat_bank];
  assign stat_exhausted = |{bank_stat_data[3][15:0], bank_stat_data[2][15:0], bank_stat_data[1][15:0], bank_stat_data[0][15:0]};

endmodule
