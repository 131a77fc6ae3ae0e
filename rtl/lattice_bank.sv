module lattice_bank (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [63:0] read_word;
  logic [15:0] unused_read;

  fakeram_256x64 u_ram (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   ({16'd0, write_data}),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  assign read_data   = read_word[47:0];
  assign unused_read = read_word[63:48];

endmodule
