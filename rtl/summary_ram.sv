// Summary memory wrapper

module summary_ram #(
  parameter int WORD_BITS = 256
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 read_enable,
  input  logic [5:0]           read_address,
  output logic [WORD_BITS-1:0] read_data,

  input  logic                 write_enable,
  input  logic [5:0]           write_address,
  input  logic [WORD_BITS-1:0] write_data
);

  logic [255:0] macro_read;
  logic [255:0] macro_write;

  // Pad a narrow word with zeros
  assign macro_write = 256'(write_data);
  assign read_data = macro_read[WORD_BITS-1:0];

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (macro_write),
    .rd_out  (macro_read)
  );

  // Check the single port once the reset is known, which takes a few edges after power-on
  single_access: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_enable && write_enable));

endmodule
