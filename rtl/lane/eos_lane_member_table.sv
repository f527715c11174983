module eos_lane_member_table #(
  parameter int WIDTH = 87
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0]       read_index,
  output logic [WIDTH-1:0] read_data,
  input  logic             write,
  input  logic [3:0]       write_index,
  input  logic [WIDTH-1:0] write_data
);

  logic [WIDTH-1:0] entry [16];

  // reset shares the write data path
  always_ff @(posedge clock) begin
    for (int i = 0; i < 16; i++) begin
      if (!reset_n || (write && write_index == 4'(i))) begin
        entry[i] <= reset_n ? write_data : '0;
      end
    end
  end

  assign read_data = entry[read_index];

endmodule
