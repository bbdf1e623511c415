// ----------------------------------------------------------------------------
// bgc_stream_out.sv  Code packer and output register
// ----------------------------------------------------------------------------

module bgc_stream_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // pixel codes in raster order
  input  logic        code_valid,
  input  logic [2:0]  code,
  input  logic        code_first,
  input  logic        code_row_last,
  input  logic        code_frame_last,
  input  logic [1:0]  code_lane,

  // frame flags
  input  logic        model_fallback,
  input  logic        memory_error,
  output logic        frame_output_end,

  // output stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tuser
);

  // Every beat rewrites all four bytes before it is marked valid, so the
  // partial beat of an aborted frame needs no clearing.
  logic beat_first;
  logic fallback;
  logic beat_end;

  assign beat_end = code_valid && (code_lane == 2'd3);

  // Output data clock
  logic data_clk;

  bgc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (code_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    case (code_lane)
      2'd0:    m_axis_tdata[7:0]   <= {5'd0, code};
      2'd1:    m_axis_tdata[15:8]  <= {5'd0, code};
      2'd2:    m_axis_tdata[23:16] <= {5'd0, code};
      default: m_axis_tdata[31:24] <= {5'd0, code};
    endcase
  end

  always_ff @(posedge clk) begin
    if (code_valid && (code_lane == 2'd0)) begin
      beat_first <= code_first;
    end
    if (code_valid && code_first) begin
      fallback <= model_fallback;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid    <= 1'b0;
      m_axis_tlast     <= 1'b0;
      m_axis_tuser     <= 3'd0;
      frame_output_end <= 1'b0;
    end else begin
      m_axis_tvalid    <= beat_end;
      frame_output_end <= beat_end && code_frame_last;
      if (beat_end) begin
        m_axis_tlast <= code_row_last;
        m_axis_tuser <= {memory_error, fallback, beat_first};
      end
    end
  end

endmodule
