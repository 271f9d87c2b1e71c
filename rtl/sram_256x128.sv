// ============================================================================
// sram_256x128.sv : 256 x 128 single-port memory with read register
// ============================================================================

module sram_256x128 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           read_enable,
  input  logic           write_enable,
  input  logic [7:0]     address,
  input  logic [127:0]   write_data,
  output logic [127:0]   read_data
);

  logic           chip_enable;
  logic           macro_write;
  logic           read_pending;
  logic [127:0]   macro_data;

  // Macro enables, off during scan shift
  assign chip_enable = (read_enable | write_enable) & ~scan_en;
  assign macro_write = write_enable & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_pending <= read_enable & ~write_enable & ~scan_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
