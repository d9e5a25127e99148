// -----------------------------------------------------------------------------
// reset_unreset.v  Top whose output valid follows an unreset counter
// -----------------------------------------------------------------------------

module reset_unreset (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         in_valid,
  input  wire [15:0]  in_rx_i,
  input  wire [15:0]  in_rx_q,
  input  wire [15:0]  in_ref_i,
  input  wire [15:0]  in_ref_q,
  output reg          out_valid,
  output wire [15:0]  out_i,
  output wire [15:0]  out_q,
  input  wire [159:0] dl_in,
  output wire [159:0] dl_out,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output reg          apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  reg [3:0] phase;

  assign out_i       = 16'd0;
  assign out_q       = 16'd0;
  assign dl_out      = dl_in;
  assign apb_prdata  = 32'd0;
  assign apb_pslverr = 1'b0;
  assign scan_out    = 16'd0;

  // The phase counter misses the reset, so it stays unknown
  always @(posedge clk) begin
    phase     <= phase + 4'd1;
    out_valid <= rst_n && phase == 4'd0;
  end

  always @(posedge pclk) begin
    apb_pready <= presetn;
  end

endmodule
