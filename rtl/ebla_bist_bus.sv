module ebla_bist_bus
  import ebla_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                bist_en,
  input  logic [2*GROUPS-1:0]                 bist_men,
  input  logic [2:0]                          bist_sel,
  input  logic [2*GROUPS-1:0][MACRO_BITS-1:0] read_data,

  output logic                                bist_enable,
  output logic [2*GROUPS-1:0]                 bist_memory_enable,
  output logic                                functional_enable,
  output logic                                bist_active,
  output logic [MACRO_BITS-1:0]               bist_dout
);

  logic bist_trailing;
  logic dout_clk;

  // The registered enable follows bist_en at every edge, in reset too, so that
  // the macros' BIST enable changes only just after an edge and its guard
  // cycles count from the first edge at which bist_en is high. A reset would
  // change it between edges, or hold it low past those guard cycles.
  always_ff @(posedge clk) begin
    bist_enable <= bist_en;
    bist_trailing <= bist_enable;
  end

  // BIST accesses reach the macros only while the core is out of reset: from
  // the third rising edge after rst_core_n rises, as the rest of the core.
  assign bist_memory_enable = rst_n ? bist_men : '0;

  // The macros allow no access in the cycle before or after their BIST enable
  // changes, so functional enables drop on the raw pin and stay low one cycle
  // after the registered enable falls.
  assign functional_enable = !(bist_en | bist_enable | bist_trailing);
  assign bist_active = bist_enable | bist_trailing;

  ebla_clock_gate u_dout_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (bist_active),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= read_data[bist_sel];
    end
  end

endmodule
