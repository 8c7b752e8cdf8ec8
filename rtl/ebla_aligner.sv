module ebla_aligner
  import ebla_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     flush,

  input  logic                                     beat_valid,
  input  logic [BEAT_DATA_BITS-1:0]                beat_data,
  input  logic [5:0]                               beat_index,
  input  logic [CELL_BITS-1:0]                     beam_cell,
  input  logic [SHIFT_BITS-1:0]                    beam_shift,
  input  logic [DIFFERENCE_BITS-1:0]               beam_difference,

  output logic                                     bin_valid,
  output logic [1:0]                               bin_group,
  output logic [ADDRESS_BITS-1:0]                  bin_address,
  output logic [4*SAMPLE_BITS-1:0]                 bin_samples,
  output logic [DIFFERENCE_BITS-1:0]               bin_difference
);

  // stack bins of input bins 2k and 2k+1
  logic [1:0][8:0]                 stack_bin;
  logic [1:0]                      in_range;
  logic [1:0][ADDRESS_BITS-1:0]    address;
  logic [1:0][4*SAMPLE_BITS-1:0]   samples;

  assign stack_bin[0] = {2'b00, beat_index, 1'b0} + {beam_shift[SHIFT_BITS-1], beam_shift};
  assign stack_bin[1] = {2'b00, beat_index, 1'b1} + {beam_shift[SHIFT_BITS-1], beam_shift};

  assign in_range[0] = stack_bin[0][8:7] == 2'b00;
  assign in_range[1] = stack_bin[1][8:7] == 2'b00;
  assign address[0] = {beam_cell, stack_bin[0][6:2]};
  assign address[1] = {beam_cell, stack_bin[1][6:2]};

  // {Q2, I2, Q1, I1} of each input bin
  assign samples[0] = {beat_data[71:60], beat_data[59:48], beat_data[23:12], beat_data[11:0]};
  assign samples[1] = {beat_data[95:84], beat_data[83:72], beat_data[47:36], beat_data[35:24]};

  // the lane takes the two bins of a beat in consecutive cycles, and an
  // out-of-range bin keeps its cycle as an idle one
  logic                         second_valid;
  logic [1:0]                   second_group;
  logic [ADDRESS_BITS-1:0]      second_address;
  logic [4*SAMPLE_BITS-1:0]     second_samples;
  logic [DIFFERENCE_BITS-1:0]   second_difference;
  logic                         bin_clk;
  logic                         second_clk;

  ebla_clock_gate u_bin_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (beat_valid | second_valid),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  ebla_clock_gate u_second_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      bin_valid <= (beat_valid ? in_range[0] : second_valid) & !flush;
      second_valid <= beat_valid & in_range[1] & !flush;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_group <= '0;
      second_address <= '0;
      second_samples <= '0;
      second_difference <= '0;
    end else begin
      second_group <= stack_bin[1][1:0];
      second_address <= address[1];
      second_samples <= samples[1];
      second_difference <= beam_difference;
    end
  end

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_group <= '0;
      bin_address <= '0;
      bin_samples <= '0;
      bin_difference <= '0;
    end else begin
      bin_group <= beat_valid ? stack_bin[0][1:0] : second_group;
      bin_address <= beat_valid ? address[0] : second_address;
      bin_samples <= beat_valid ? samples[0] : second_samples;
      bin_difference <= beat_valid ? beam_difference : second_difference;
    end
  end

  // checks, once the reset has acted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(beat_valid && second_valid))
        else $error("aligner: beat arrived while the second bin of the previous one was pending");
    end
  end

endmodule
