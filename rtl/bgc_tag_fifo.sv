// ----------------------------------------------------------------------------
// bgc_tag_fifo.sv  Small single-clock bookkeeping FIFO
// ----------------------------------------------------------------------------

module bgc_tag_fifo #(
  parameter int WIDTH      = 4,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0]    entry [2**DEPTH_LOG2];
  logic [DEPTH_LOG2:0] write_count;
  logic [DEPTH_LOG2:0] read_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_count <= '0;
      read_count  <= '0;
    end else begin
      write_count <= write_count + (DEPTH_LOG2 + 1)'(push);
      read_count  <= read_count + (DEPTH_LOG2 + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_count[DEPTH_LOG2-1:0]] <= push_data;
    end
  end

  assign full  = (write_count ^ read_count) == {1'b1, {DEPTH_LOG2{1'b0}}};
  assign valid = write_count != read_count;
  assign head  = entry[read_count[DEPTH_LOG2-1:0]];

endmodule
