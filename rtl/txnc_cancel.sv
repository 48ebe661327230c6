// =============================================================================
// txnc_cancel.sv : subtract the noise estimate from the receive sample
// =============================================================================

module txnc_cancel (
  input  logic        clk,
  input  logic        rst,
  input  logic        entry_done,
  input  logic        rx_valid,
  input  logic        held,
  input  logic        cfg_cancel_en,
  input  logic [15:0] d_i,
  input  logic [15:0] d_q,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  output logic        out_wr,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        clip
);

  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [15:0]        clean_i;
  logic [15:0]        clean_q;
  logic               subtract;
  logic               saturate_i;
  logic               saturate_q;

  assign difference_i = 17'($signed(d_i)) - 17'($signed(z_i));
  assign difference_q = 17'($signed(d_q)) - 17'($signed(z_q));
  assign subtract     = cfg_cancel_en && !held;
  assign saturate_i   = difference_i[16] != difference_i[15];
  assign saturate_q   = difference_q[16] != difference_q[15];

  always_comb begin
    clean_i = d_i;
    clean_q = d_q;
    if (subtract) begin
      clean_i = saturate_i ? {difference_i[16], {15{!difference_i[16]}}} : difference_i[15:0];
      clean_q = saturate_q ? {difference_q[16], {15{!difference_q[16]}}} : difference_q[15:0];
    end
  end

  // Output words of entries without a receive sample are zero
  always_ff @(posedge clk) begin
    if (rst) begin
      out_wr    <= 1'b0;
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_wr <= entry_done;
      if (entry_done) begin
        out_valid <= rx_valid;
        out_i     <= rx_valid ? clean_i : '0;
        out_q     <= rx_valid ? clean_q : '0;
      end
    end
  end

  // Clip event, a pulse with the output write that carries the clipped word
  always_ff @(posedge clk) begin
    if (rst) begin
      clip <= 1'b0;
    end else begin
      clip <= entry_done && rx_valid && subtract && (saturate_i || saturate_q);
    end
  end

endmodule
