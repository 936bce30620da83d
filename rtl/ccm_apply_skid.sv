// Output register with one skid slot, whose state alone drives the pipeline enable.
module ccm_apply_skid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [37:0] in_data,             // start of frame, end of line, pixel
  output logic        advance,

  output logic [35:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  logic        skid_valid;
  logic [37:0] skid_data;
  logic [37:0] out_data;
  logic        take_in;
  logic        park_in;

  // The pipeline runs while the skid slot is empty, so a pixel that meets a full output register parks there.
  assign advance = !skid_valid;
  assign take_in = in_valid && (!m_axis_tvalid || m_axis_tready);
  assign park_in = in_valid && m_axis_tvalid && !m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (m_axis_tready) begin
        skid_valid <= 1'b0;
      end
    end else begin
      if (take_in) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      if (park_in) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The frame and line flags are control outputs, so they are reset; the pixel needs no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data[37:36] <= 2'b00;
    end else if (skid_valid) begin
      if (m_axis_tready) begin
        out_data[37:36] <= skid_data[37:36];
      end
    end else if (take_in) begin
      out_data[37:36] <= in_data[37:36];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (m_axis_tready) begin
        out_data[35:0] <= skid_data[35:0];
      end
    end else if (take_in) begin
      out_data[35:0] <= in_data[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && park_in) begin
      skid_data <= in_data;
    end
  end

  assign m_axis_tdata = out_data[35:0];
  assign m_axis_tlast = out_data[36];
  assign m_axis_tuser = out_data[37];

endmodule
