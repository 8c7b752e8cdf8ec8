module ebla_sram_2048x64 (
  input  logic        clk,
  input  logic        memory_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [10:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [10:0] bist_address,
  input  logic [63:0] bist_write_data,
  input  logic [63:0] bist_mask
);

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_mask)
  );

  // checks
  // The macro allows no access in the cycle before or after its BIST enable
  // changes, on the port that it selects at each of those edges.
  logic bist_enable_before;
  logic access_before;

  always @(posedge clk) begin
    assert ($isunknown({bist_enable, bist_enable_before, access_before, memory_enable, bist_memory_enable}) ||
            bist_enable == bist_enable_before || !(access_before || (bist_enable ? bist_memory_enable : memory_enable)))
      else $error("sram: access at an edge beside a change of the BIST enable");
    bist_enable_before <= bist_enable;
    access_before <= bist_enable ? bist_memory_enable : memory_enable;
  end

endmodule
