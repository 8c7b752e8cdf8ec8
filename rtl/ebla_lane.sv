module ebla_lane
  import ebla_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               flush,

  input  logic                               bin_valid,
  input  logic [1:0]                         bin_group,
  input  logic [ADDRESS_BITS-1:0]            bin_address,
  input  logic [4*SAMPLE_BITS-1:0]           bin_samples,
  input  logic [DIFFERENCE_BITS-1:0]         bin_difference,

  output logic [GROUPS-1:0]                  read_request,
  output logic [ADDRESS_BITS-1:0]            read_address,
  output logic [GROUPS-1:0]                  forward_held,
  input  logic [GROUPS-1:0][BANK_BITS-1:0]   read_data,
  output logic [GROUPS-1:0]                  write_request,
  output logic [ADDRESS_BITS-1:0]            write_address,
  output logic [BANK_BITS-1:0]               write_data,

  output logic [3:0]                         saturated
);

  localparam logic [WORD_BITS-1:0] MAXIMUM = {1'b0, {(WORD_BITS - 1){1'b1}}};
  localparam logic [WORD_BITS-1:0] MINIMUM = {1'b1, {(WORD_BITS - 1){1'b0}}};

  // returns {saturated, scaled product}
  function automatic logic [WORD_BITS:0] scale(
    input logic signed [SUM_BITS-1:0] value,
    input logic                       down,
    input logic                       up,
    input logic [4:0]                 amount
  );
    logic signed [SUM_BITS-1:0]  halved;
    logic signed [SUM_BITS-1:0]  rounded;
    logic signed [SUM_BITS+29:0] raised;

    if (down) begin
      // shifted by 2d - 1, so adding one and dropping one more bit rounds halves up
      halved = value >>> amount;
      rounded = (halved + 25'sd1) >>> 1;
      return {1'b0, WORD_BITS'(rounded)};
    end

    if (up) begin
      raised = (SUM_BITS + 30)'(value) <<< amount;
      if (raised[SUM_BITS+29:WORD_BITS-1] != {(SUM_BITS + 31 - WORD_BITS){raised[SUM_BITS+29]}}) begin
        return {1'b1, raised[SUM_BITS+29] ? MINIMUM : MAXIMUM};
      end
      return {1'b0, raised[WORD_BITS-1:0]};
    end

    return {1'b0, WORD_BITS'(value)};
  endfunction

  // returns {saturated, sum}
  function automatic logic [WORD_BITS:0] add_saturate(
    input logic signed [WORD_BITS-1:0] previous,
    input logic signed [WORD_BITS-1:0] addend
  );
    logic signed [WORD_BITS:0] total;

    total = (WORD_BITS + 1)'(previous) + (WORD_BITS + 1)'(addend);
    if (total[WORD_BITS] != total[WORD_BITS-1]) begin
      return {1'b1, total[WORD_BITS] ? MINIMUM : MAXIMUM};
    end
    return {1'b0, total[WORD_BITS-1:0]};
  endfunction

  // input registers
  // The aligner sits with the ingress at the west end of the channel and the
  // lane at its middle, so each bin crosses that distance in a cycle of its own
  // ahead of the multipliers.
  logic                        input_valid;
  logic [1:0]                  input_group;
  logic [ADDRESS_BITS-1:0]     input_address;
  logic [4*SAMPLE_BITS-1:0]    input_samples;
  logic [DIFFERENCE_BITS-1:0]  input_difference;
  logic                        input_clk;

  ebla_clock_gate u_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (bin_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_group <= '0;
      input_address <= '0;
      input_samples <= '0;
      input_difference <= '0;
    end else begin
      input_group <= bin_group;
      input_address <= bin_address;
      input_samples <= bin_samples;
      input_difference <= bin_difference;
    end
  end

  logic signed [SAMPLE_BITS-1:0] i1;
  logic signed [SAMPLE_BITS-1:0] q1;
  logic signed [SAMPLE_BITS-1:0] i2;
  logic signed [SAMPLE_BITS-1:0] q2;

  assign {q2, i2, q1, i1} = input_samples;

  logic                              product_valid;
  logic [1:0]                        product_group;
  logic [ADDRESS_BITS-1:0]           product_address;
  logic signed [DIFFERENCE_BITS-1:0] product_difference;
  logic signed [PRODUCT_BITS-1:0]    product_i1i1;
  logic signed [PRODUCT_BITS-1:0]    product_q1q1;
  logic signed [PRODUCT_BITS-1:0]    product_i2i2;
  logic signed [PRODUCT_BITS-1:0]    product_q2q2;
  logic signed [PRODUCT_BITS-1:0]    product_i1i2;
  logic signed [PRODUCT_BITS-1:0]    product_q1q2;
  logic signed [PRODUCT_BITS-1:0]    product_q1i2;
  logic signed [PRODUCT_BITS-1:0]    product_i1q2;

  logic                              sum_valid;
  logic [1:0]                        sum_group;
  logic [ADDRESS_BITS-1:0]           sum_address;
  logic                              sum_down;
  logic                              sum_up;
  logic [4:0]                        sum_amount;
  logic [3:0][SUM_BITS-1:0]          sum;
  logic                              sum_forward_result;

  logic                              scaled_valid;
  logic [1:0]                        scaled_group;
  logic [ADDRESS_BITS-1:0]           scaled_address;
  logic [3:0][WORD_BITS-1:0]         scaled;
  logic [3:0]                        scaled_saturated;
  logic                              forward_result;

  logic                              result_valid;
  logic [1:0]                        result_group;
  logic [ADDRESS_BITS-1:0]           result_address;
  logic [BANK_BITS-1:0]              result_data;

  logic [BANK_BITS-1:0]              stored;
  logic [3:0][WORD_BITS-1:0]         total;
  logic [3:0]                        total_saturated;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      scaled_valid <= 1'b0;
      result_valid <= 1'b0;
      saturated <= '0;
    end else begin
      input_valid <= bin_valid & !flush;
      product_valid <= input_valid & !flush;
      sum_valid <= product_valid & !flush;
      scaled_valid <= sum_valid & !flush;
      result_valid <= scaled_valid & !flush;
      saturated <= (scaled_saturated | total_saturated) & {4{scaled_valid & !flush}};
    end
  end

  // products
  logic product_clk;

  ebla_clock_gate u_product_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_group <= '0;
      product_address <= '0;
      product_difference <= '0;
      product_i1i1 <= '0;
      product_q1q1 <= '0;
      product_i2i2 <= '0;
      product_q2q2 <= '0;
      product_i1i2 <= '0;
      product_q1q2 <= '0;
      product_q1i2 <= '0;
      product_i1q2 <= '0;
    end else begin
      product_group <= input_group;
      product_address <= input_address;
      product_difference <= input_difference;
      product_i1i1 <= i1 * i1;
      product_q1q1 <= q1 * q1;
      product_i2i2 <= i2 * i2;
      product_q2q2 <= q2 * q2;
      product_i1i2 <= i1 * i2;
      product_q1q2 <= q1 * q2;
      product_q1i2 <= q1 * i2;
      product_i1q2 <= i1 * q2;
    end
  end

  // bank read, one cycle ahead of the sums
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      read_request[group] = product_valid && product_group == 2'(group);
    end
  end

  assign read_address = product_address;

  // pending updates of the word being read
  // The word read now can still be in flight from the reads one, two and three
  // cycles earlier, which sit in the sum, scaled and result registers. The
  // newest sits in the result register at the add. The two older ones sit in
  // the group's write-back register by then, and the group selects it.
  logic match_sum;
  logic match_scaled;
  logic match_result;

  assign match_sum = sum_valid && sum_group == product_group && sum_address == product_address;
  assign match_scaled = scaled_valid && scaled_group == product_group && scaled_address == product_address;
  assign match_result = result_valid && result_group == product_group && result_address == product_address;

  // sums of products, and the shift that scales them decoded ahead
  logic sum_clk;

  ebla_clock_gate u_sum_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_group <= '0;
      sum_address <= '0;
      sum_down <= 1'b0;
      sum_up <= 1'b0;
      sum_amount <= '0;
      sum <= '0;
      sum_forward_result <= 1'b0;
    end else begin
      sum_group <= product_group;
      sum_address <= product_address;
      sum_down <= product_difference > 0;
      sum_up <= product_difference < 0;
      sum_amount <= product_difference > 0 ? (product_difference << 1) - 5'd1 : (-product_difference) << 1;
      sum[0] <= SUM_BITS'(product_i1i1) + SUM_BITS'(product_q1q1);
      sum[1] <= SUM_BITS'(product_i2i2) + SUM_BITS'(product_q2q2);
      sum[2] <= SUM_BITS'(product_i1i2) + SUM_BITS'(product_q1q2);
      sum[3] <= SUM_BITS'(product_q1i2) - SUM_BITS'(product_i1q2);
      sum_forward_result <= match_sum;
    end
  end

  // the group registers this select beside its SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_held <= '0;
    end else begin
      forward_held <= read_request & {GROUPS{match_scaled | match_result}};
    end
  end

  // exponent scaling
  logic scaled_clk;

  ebla_clock_gate u_scaled_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_group <= '0;
      scaled_address <= '0;
      scaled <= '0;
      scaled_saturated <= '0;
      forward_result <= 1'b0;
    end else begin
      scaled_group <= sum_group;
      scaled_address <= sum_address;
      for (int word = 0; word < 4; word++) begin
        {scaled_saturated[word], scaled[word]} <= scale(sum[word], sum_down, sum_up, sum_amount);
      end
      forward_result <= sum_forward_result;
    end
  end

  // accumulate
  always_comb begin
    if (forward_result) begin
      stored = result_data;
    end else begin
      stored = read_data[scaled_group];
    end
    for (int word = 0; word < 4; word++) begin
      {total_saturated[word], total[word]} = add_saturate(stored[WORD_BITS*word+:WORD_BITS], scaled[word]);
    end
  end

  // result, sent to its group in the next cycle
  logic result_clk;

  ebla_clock_gate u_result_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (scaled_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_group <= '0;
      result_address <= '0;
      result_data <= '0;
    end else begin
      result_group <= scaled_group;
      result_address <= scaled_address;
      result_data <= total;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      write_request[group] = result_valid && result_group == 2'(group);
    end
  end

  assign write_address = result_address;
  assign write_data = result_data;

endmodule
