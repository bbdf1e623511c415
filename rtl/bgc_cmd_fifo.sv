// ----------------------------------------------------------------------------
// bgc_cmd_fifo.sv  Eight-entry two-clock command FIFO
// ----------------------------------------------------------------------------

module bgc_cmd_fifo #(
  parameter int WIDTH = 38
) (
  input  logic             push_clk,
  input  logic             push_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_full,
  input  logic             pop_clk,
  input  logic             pop_clear,
  input  logic             pop,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data
);

  logic [WIDTH-1:0] entry [8];
  logic [3:0]       write_count;
  logic [3:0]       write_gray;
  logic [3:0]       read_count;
  logic [3:0]       read_gray;

  // ------------------------------------------------------------------------
  // Push side
  // ------------------------------------------------------------------------
  logic [3:0] read_gray_sync;
  logic [3:0] write_next;
  logic [3:0] write_next_gray;

  bgc_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (push_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign write_next      = write_count + {3'd0, push};
  assign write_next_gray = write_next ^ (write_next >> 1);

  always_ff @(posedge push_clk) begin
    if (push_clear) begin
      write_count <= 4'd0;
      write_gray  <= 4'd0;
      push_full   <= 1'b0;
    end else begin
      write_count <= write_next;
      write_gray  <= write_next_gray;
      push_full   <= write_next_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    end
  end

  always_ff @(posedge push_clk) begin
    if (push) begin
      entry[write_count[2:0]] <= push_data;
    end
  end

  // ------------------------------------------------------------------------
  // Pop side
  // ------------------------------------------------------------------------
  logic [3:0] write_gray_sync;
  logic [3:0] read_next;

  bgc_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (pop_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign read_next = read_count + 4'd1;

  always_ff @(posedge pop_clk) begin
    if (pop_clear) begin
      read_count <= 4'd0;
      read_gray  <= 4'd0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  // An entry is read here on pop_clk only after its write pointer has passed
  // the synchronizer, so it has been stable for two cycles.
  assign pop_valid = read_gray != write_gray_sync;
  assign pop_data  = entry[read_count[2:0]];

endmodule
