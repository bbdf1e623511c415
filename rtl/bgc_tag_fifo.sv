// ----------------------------------------------------------------------------
// bgc_tag_fifo.sv  Small single-clock bookkeeping FIFO
// ----------------------------------------------------------------------------

module bgc_tag_fifo #(
  parameter int WIDTH      = 4,
  parameter int DEPTH_LOG2 = 4,
  parameter int SPARE      = 0,
  parameter bit HEAD_FLOP  = 1'b0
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

  logic [2**DEPTH_LOG2-1:0][WIDTH-1:0] entry;
  logic [DEPTH_LOG2:0]                 write_count;
  logic [DEPTH_LOG2:0]                 read_count;
  logic [DEPTH_LOG2:0]                 read_next;

  assign read_next = read_count + (DEPTH_LOG2 + 1)'(pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_count <= '0;
      read_count  <= '0;
    end else begin
      write_count <= write_count + (DEPTH_LOG2 + 1)'(push);
      read_count  <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_count[DEPTH_LOG2-1:0]] <= push_data;
    end
  end

  // With SPARE > 0, full rises while that many entries are still free, for
  // a writer that pushes a cycle or two after it checks.
  if (SPARE == 0) begin : g_full
    assign full = (write_count ^ read_count) == {1'b1, {DEPTH_LOG2{1'b0}}};
  end else begin : g_spare
    logic [DEPTH_LOG2:0] used;

    assign used = write_count - read_count;
    assign full = used >= (DEPTH_LOG2 + 1)'(2**DEPTH_LOG2 - SPARE);
  end

  // A registered head takes the entry being pushed straight through, so that
  // the read pointer of a deep FIFO drives no wide multiplexer.
  if (HEAD_FLOP) begin : g_head_flop
    always_ff @(posedge clk) begin
      if (push & (write_count[DEPTH_LOG2-1:0] == read_next[DEPTH_LOG2-1:0])) begin
        head <= push_data;
      end else begin
        head <= entry[read_next[DEPTH_LOG2-1:0]];
      end
    end
  end else begin : g_head
    assign head = entry[read_count[DEPTH_LOG2-1:0]];
  end

  assign valid = write_count != read_count;

endmodule
