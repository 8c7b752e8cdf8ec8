module ebla_bank_group
  import ebla_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    functional_enable,

  input  logic                    lane_read,
  input  logic [ADDRESS_BITS-1:0] lane_read_address,
  input  logic                    lane_forward_held,
  input  logic                    lane_write,
  input  logic [ADDRESS_BITS-1:0] lane_write_address,
  input  logic [BANK_BITS-1:0]    lane_write_data,

  input  logic                    drain_read,
  input  logic [ADDRESS_BITS-1:0] drain_read_address,
  input  logic                    drain_write,
  input  logic [ADDRESS_BITS-1:0] drain_write_address,

  input  logic                    bist_enable,
  input  logic [2*GROUPS-1:0]     bist_memory_enable,
  input  logic                    bist_write_enable,
  input  logic                    bist_read_enable,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [MACRO_BITS-1:0]   bist_write_data,
  input  logic [MACRO_BITS-1:0]   bist_mask,

  output logic [BANK_BITS-1:0]    read_data,
  output logic [BANK_BITS-1:0]    lane_read_data
);

  localparam int POWER = 2 * GROUP;
  localparam int CROSS = 2 * GROUP + 1;

  logic                    read;
  logic                    write;
  logic                    memory_enable;
  logic [ADDRESS_BITS-1:0] address;
  logic [BANK_BITS-1:0]    write_data;
  logic [MACRO_BITS-1:0]   power_dout;
  logic [MACRO_BITS-1:0]   cross_dout;
  logic [MACRO_BITS-1:0]   power_read;
  logic [MACRO_BITS-1:0]   cross_read;

  // write-back register
  // A write-back that meets a read of this group waits here one cycle. Every
  // write-back is also kept here, so that a read of the same word up to three
  // cycles later can take it through the forward select.
  logic                    held;
  logic [ADDRESS_BITS-1:0] held_address;
  logic [BANK_BITS-1:0]    held_data;
  logic                    held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= functional_enable & lane_write & lane_read;
    end
  end

  ebla_clock_gate u_held_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane_write),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_address <= '0;
      held_data <= '0;
    end else begin
      held_address <= lane_write_address;
      held_data <= lane_write_data;
    end
  end

  // port select
  logic lane_write_now;

  assign lane_write_now = lane_write & !lane_read;
  assign read = lane_read | drain_read;
  assign write = lane_write_now | held | drain_write;
  assign memory_enable = functional_enable & (read | write);

  always_comb begin
    if (lane_read) begin
      address = lane_read_address;
    end else if (drain_read) begin
      address = drain_read_address;
    end else if (held) begin
      address = held_address;
    end else if (lane_write) begin
      address = lane_write_address;
    end else begin
      address = drain_write_address;
    end
  end

  // the drain and the initial sweep write zeros
  always_comb begin
    if (held) begin
      write_data = held_data;
    end else if (lane_write) begin
      write_data = lane_write_data;
    end else begin
      write_data = '0;
    end
  end

  ebla_sram_2048x64 u_sram_power (
    .clk                (clk),
    .memory_enable      (memory_enable),
    .write_enable       (write),
    .read_enable        (read),
    .address            (address),
    .write_data         (write_data[MACRO_BITS-1:0]),
    .read_data          (power_dout),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable[POWER]),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_mask          (bist_mask)
  );

  ebla_sram_2048x64 u_sram_cross (
    .clk                (clk),
    .memory_enable      (memory_enable),
    .write_enable       (write),
    .read_enable        (read),
    .address            (address),
    .write_data         (write_data[BANK_BITS-1:MACRO_BITS]),
    .read_data          (cross_dout),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable[CROSS]),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_mask          (bist_mask)
  );

  // read-data registers, loaded in the cycle after each read
  logic power_capture;
  logic cross_capture;
  logic power_clk;
  logic cross_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_capture <= 1'b0;
      cross_capture <= 1'b0;
    end else begin
      power_capture <= bist_enable ? bist_memory_enable[POWER] & bist_read_enable : memory_enable & read;
      cross_capture <= bist_enable ? bist_memory_enable[CROSS] & bist_read_enable : memory_enable & read;
    end
  end

  ebla_clock_gate u_power_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (power_capture),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  ebla_clock_gate u_cross_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cross_capture),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  // A_DOUT settles 9 ns after the clock, so it goes to these registers with no logic
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_read <= '0;
    end else begin
      power_read <= power_dout;
    end
  end

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_read <= '0;
    end else begin
      cross_read <= cross_dout;
    end
  end

  assign read_data = {cross_read, power_read};

  // forward select, decided a cycle ahead by the lane
  // Each 32-bit word of the mux has a select register of its own, so that no
  // select net spans the whole crossbar. The copies carry keep, since
  // synthesis merges equal registers.
  for (genvar word = 0; word < BANK_BITS / WORD_BITS; word++) begin : g_forward
    (* keep *) logic select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 1'b0;
      end else begin
        select <= lane_forward_held;
      end
    end

    assign lane_read_data[word*WORD_BITS +: WORD_BITS] = select ?
      held_data[word*WORD_BITS +: WORD_BITS] : read_data[word*WORD_BITS +: WORD_BITS];
  end

  // write-back tracking for the checks below
  logic [4:1] owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (!functional_enable) begin
      owed <= '0;
    end else begin
      owed[1] <= lane_read;
      owed[2] <= owed[1];
      owed[3] <= owed[2];
      owed[4] <= owed[3] & !lane_write_now;
    end
  end

  // The checks start once the reset has acted. A simulation that holds the reset
  // low from time zero gives the first clock edge random register values.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && functional_enable) begin
      assert (32'(lane_read) + 32'(lane_write_now) + 32'(held) + 32'(drain_read) + 32'(drain_write) <= 1)
        else $error("bank group %0d: two accesses in one cycle", GROUP);
      assert (!(held && lane_write))
        else $error("bank group %0d: write-back arrived while the write-back register was still owed", GROUP);
      assert (!owed[4] || held)
        else $error("bank group %0d: write-back later than four cycles after its read", GROUP);
      assert (!lane_write || owed[3])
        else $error("bank group %0d: write-back not three cycles after a read", GROUP);
    end
  end

endmodule
