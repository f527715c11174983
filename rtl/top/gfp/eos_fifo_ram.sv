module eos_fifo_ram (
  input  logic clock,
  input  logic reset_n,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // every macro input comes from a register beside the macro, so each access
  // reaches the macro one cycle after it is chosen
  logic enable_held;
  logic write_held;
  logic [7:0] address_held;
  logic [63:0] data_held;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable_held <= 1'b0;
      write_held <= 1'b0;
    end else begin
      enable_held <= chip_enable;
      write_held <= write_enable;
    end
  end

  // address and data need no reset, because the macro ignores them while the enable is low
  always_ff @(posedge clock) begin
    address_held <= address;
    data_held <= write_data;
  end

  fakeram_256x64 u_macro (
    .clk(clock),
    .ce_in(enable_held),
    .we_in(write_held),
    .addr_in(address_held),
    .wd_in(data_held),
    .rd_out(read_data)
  );

endmodule
