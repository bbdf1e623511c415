// ----------------------------------------------------------------------------
// bgc_cmd_fifo.sv  Eight-entry two-clock command FIFO
// ----------------------------------------------------------------------------

module bgc_cmd_fifo #(
  parameter int WIDTH = 38
) (
  input  logic             scan_en,
  input  logic             push_clk,
  input  logic             push_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [3:0]       push_free,
  input  logic             pop_clk,
  input  logic             pop_clear,
  input  logic             pop,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data
);

  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][WIDTH-1:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]       write_count;
  logic [3:0]       write_gray;
  logic [3:0]       read_count;
  logic [3:0]       read_gray;

  // ------------------------------------------------------------------------
  // Push side
  // ------------------------------------------------------------------------
  logic [3:0] read_gray_sync;
  logic [3:0] read_sync_count;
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

  for (genvar i = 0; i < 4; i++) begin : g_read_sync_count
    assign read_sync_count[i] = ^(read_gray_sync >> i);
  end

  // Free entries as of the synchronized read pointer, so never more than
  // are really free.
  always_ff @(posedge push_clk) begin
    if (push_clear) begin
      write_count <= 4'd0;
      write_gray  <= 4'd0;
      push_free   <= 4'd8;
    end else begin
      write_count <= write_next;
      write_gray  <= write_next_gray;
      push_free   <= 4'd8 - (write_next - read_sync_count);
    end
  end

  // Entry clocks
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic entry_clk;

    bgc_clock_gate u_gate (
      .clk         (push_clk),
      .enable      (push && write_count[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[k] <= push_data;
    end
  end

  // ------------------------------------------------------------------------
  // Pop side
  // ------------------------------------------------------------------------
  logic [3:0]       write_gray_sync;
  logic [3:0]       read_next;
  logic [7:0]       read_select;
  logic [WIDTH-1:0] fetch_data;
  logic             fetch;

  bgc_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (pop_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // The oldest entry moves into an output register through an AND-OR
  // multiplexer on a one-hot copy of the read pointer, so that no pointer bit
  // drives the whole multiplexer. An entry is fetched here on pop_clk
  // only after its write pointer has passed the synchronizer, so it has been
  // stable for two cycles. The published read pointer counts fetched
  // entries, whose slots the push side may then reuse.
  assign fetch     = (read_gray != write_gray_sync) & (~pop_valid | pop);
  assign read_next = read_count + 4'd1;

  always_ff @(posedge pop_clk) begin
    if (pop_clear) begin
      read_count  <= 4'd0;
      read_gray   <= 4'd0;
      read_select <= 8'd1;
      pop_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_count  <= read_next;
        read_gray   <= read_next ^ (read_next >> 1);
        read_select <= {read_select[6:0], read_select[7]};
      end
      pop_valid <= fetch | (pop_valid & ~pop);
    end
  end

  always_comb begin
    fetch_data = '0;
    for (int k = 0; k < 8; k++) begin
      fetch_data = fetch_data | (entry[k] & {WIDTH{read_select[k]}});
    end
  end

  // Output register clock
  logic fetch_clk;

  bgc_clock_gate u_fetch_gate (
    .clk         (pop_clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    pop_data <= fetch_data;
  end

endmodule
