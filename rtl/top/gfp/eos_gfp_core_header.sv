module eos_gfp_core_header (
  input  logic [31:0] line_header,
  output logic [15:0] length,
  output logic exact,
  output logic single
);

  function automatic logic [255:0] crc16_rows();
    logic [255:0] rows;
    logic [15:0] crc;
    logic feedback;
    rows = '0;
    for (int column = 0; column < 16; column++) begin
      crc = 16'h0000;
      for (int i = 15; i >= 0; i--) begin
        feedback = crc[15] ^ (i == column);
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
      for (int row = 0; row < 16; row++) begin
        rows[16 * row + column] = crc[row];
      end
    end
    return rows;
  endfunction

  localparam logic [255:0] CRC16_ROWS = crc16_rows();

  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    for (int row = 0; row < 16; row++) begin
      crc[row] = ^(data & CRC16_ROWS[16 * row +: 16]);
    end
    return crc;
  endfunction

  logic [31:0] header;
  logic [15:0] syndrome;
  logic [15:0] flip;
  logic check_bit_error;

  // core header scrambling on the line
  assign header = line_header ^ 32'hb6ab31e0;
  assign syndrome = crc16(header[31:16]) ^ header[15:0];
  assign exact = syndrome == 16'h0000;

  // single-bit error in the length or in the cHEC
  always_comb begin
    flip = 16'h0000;
    check_bit_error = 1'b0;
    for (int i = 0; i < 16; i++) begin
      flip[i] = syndrome == crc16(16'h0001 << i);
      if (syndrome == (16'h0001 << i)) begin
        check_bit_error = 1'b1;
      end
    end
  end

  assign single = check_bit_error | (|flip);
  assign length = header[31:16] ^ flip;

endmodule
