// ----------------------------------------------------------------------------
// bgc_match_min.sv  Pipelined minimum over the SAD columns
// ----------------------------------------------------------------------------

module bgc_match_min #(
  parameter int COLUMNS  = 16,
  parameter int TAG_BITS = 10
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [COLUMNS-1:0]  leaf_valid,
  input  logic [15:0]         leaf_sad [COLUMNS],
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [15:0]         out_sad,
  output logic [4:0]          out_column
);

  localparam int LEVELS = $clog2(COLUMNS);
  localparam int LEAVES = 1 << LEVELS;
  localparam int STAGES = (LEVELS + 1) / 2;

  typedef struct packed {
    logic        valid;
    logic [15:0] sad;
    logic [4:0]  column;
  } node_t;

  // Tag pipeline valids
  logic                stage_valid [STAGES];
  /* verilator lint_off MULTIDRIVEN */
  logic [STAGES-1:0][TAG_BITS-1:0] stage_tag;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (reset) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= (s == 0) ? in_valid : stage_valid[s-1];
      end
    end
  end

  // Stage clocks, each running only when a candidate enters the stage
  logic [STAGES-1:0] stage_clk;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    logic                stage_load;
    logic [TAG_BITS-1:0] stage_input;

    if (s == 0) begin : g_first
      assign stage_load  = in_valid;
      assign stage_input = in_tag;
    end else begin : g_next
      assign stage_load  = stage_valid[s-1];
      assign stage_input = stage_tag[s-1];
    end

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      stage_tag[s] <= stage_input;
    end
  end

  // Left wins ties, so the lower column (smaller dx) is kept.
  function automatic node_t pick(input node_t left, input node_t right);
    if (left.valid && (!right.valid || left.sad <= right.sad)) begin
      return left;
    end
    return right;
  endfunction

  // Leaves
  node_t leaf [LEAVES];

  always_comb begin
    for (int c = 0; c < LEAVES; c++) begin
      leaf[c] = '0;
      if (c < COLUMNS) begin
        leaf[c].valid  = leaf_valid[c];
        leaf[c].sad    = leaf_sad[c];
        leaf[c].column = 5'(c);
      end
    end
  end

  // Tree levels, a register after every second level and after the last
  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int NODES = LEAVES >> l;
    node_t node [NODES];

    for (genvar n = 0; n < NODES; n++) begin : g_node
      node_t merged;

      if (l == 1) begin : g_from_leaf
        assign merged = pick(leaf[2*n], leaf[2*n+1]);
      end else begin : g_from_level
        assign merged = pick(g_level[l-1].node[2*n], g_level[l-1].node[2*n+1]);
      end

      if (l % 2 == 0 || l == LEVELS) begin : g_register
        localparam int STAGE = (l % 2 == 0) ? l / 2 - 1 : STAGES - 1;

        always_ff @(posedge stage_clk[STAGE]) begin
          node[n] <= merged;
        end
      end else begin : g_pass
        assign node[n] = merged;
      end
    end
  end

  assign out_valid  = stage_valid[STAGES-1];
  assign out_tag    = stage_tag[STAGES-1];
  assign out_sad    = g_level[LEVELS].node[0].sad;
  assign out_column = g_level[LEVELS].node[0].column;

endmodule
