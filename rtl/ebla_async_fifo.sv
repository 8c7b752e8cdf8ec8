module ebla_async_fifo
  import ebla_pkg::*;
(
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    scan_en,

  // core side
  input  logic                    write_valid,
  input  logic [FIFO_BITS-1:0]    write_data,
  output logic [POINTER_BITS-1:0] write_space,
  output logic                    write_empty,
  output logic                    write_flush,

  // output side
  output logic                    read_valid,
  output logic [FIFO_BITS-1:0]    read_data,
  input  logic                    read_pop,
  output logic                    read_flush
);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] binary;

    binary[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ value[bit_index];
    end
    return binary;
  endfunction

  logic [POINTER_BITS-1:0]              write_pointer;
  logic [POINTER_BITS-1:0]              write_gray;
  logic [POINTER_BITS-1:0]              read_gray_synced;
  logic [POINTER_BITS-1:0]              used;

  logic [POINTER_BITS-1:0]              read_pointer;
  logic [POINTER_BITS-1:0]              read_gray;
  logic [POINTER_BITS-1:0]              write_gray_synced;
  logic                                 read_flush_seen;

  logic [FIFO_DEPTH-1:0][FIFO_BITS-1:0] storage;

  // Each reset reaches the other side as a flag on two stages, ahead of the
  // pointer, which crosses on four. While its flag is high a side ignores the
  // other's pointer, because the reset moved it by more than one Gray step.
  ebla_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_read_reset_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (!read_rst_n),
    .q     (write_flush)
  );

  ebla_sync #(
    .STAGES (4),
    .WIDTH  (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  ebla_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_write_reset_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (!write_rst_n),
    .q     (read_flush)
  );

  ebla_sync #(
    .STAGES (4),
    .WIDTH  (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // core side
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_flush) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + POINTER_BITS'(1);
      write_gray <= to_gray(write_pointer + POINTER_BITS'(1));
    end
  end

  assign used = write_pointer - from_gray(read_gray_synced);
  assign write_space = write_flush ? '0 : POINTER_BITS'(FIFO_DEPTH) - used;
  assign write_empty = used == '0;

  // The words are cleared by the output reset, not the core reset. Only the output
  // side reads them, and a core reset must not change a word that it may be
  // loading. The core writes nothing until its flag of that reset has fallen.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [FIFO_BITS-1:0] word;

    // not opened by the core reset, which would overwrite words under the output side
    ebla_clock_gate u_gate (
      .clk       (write_clk),
      .rst_n     (1'b1),
      .enable    (write_valid && write_pointer[POINTER_BITS-2:0] == (POINTER_BITS - 1)'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign storage[entry] = word;
  end

  // output side
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_flush_seen <= 1'b1;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_flush_seen <= read_flush;
      if (read_flush_seen && !read_flush) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (read_pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
        read_gray <= to_gray(read_pointer + POINTER_BITS'(1));
      end
    end
  end

  assign read_valid = !read_flush & !read_flush_seen & write_gray_synced != read_gray;
  assign read_data = storage[read_pointer[POINTER_BITS-2:0]];

  // checks, once the reset has acted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(write_valid && (write_flush || write_space == '0)))
        else $error("fifo: write while full or flushed");
    end
  end

  // Seen from the output side, the write pointer never moves back and never
  // passes the read pointer by more than the depth. It may move by many
  // entries at once, as after clk_out has stopped while the core wrote. A core
  // reset moves it back, and the flag of that reset must already block reads
  // when the step reaches this side. The check starts one cycle after the
  // flags fall, once the read pointer of the cycle before is that of open reads.
  logic [POINTER_BITS-1:0] write_before;
  logic [POINTER_BITS-1:0] read_before;
  logic [POINTER_BITS-1:0] filled_before;
  logic [POINTER_BITS-1:0] filled_now;
  logic                    open_before;
  logic                    read_reset_seen;

  initial read_reset_seen = 1'b0;

  assign filled_before = write_before - read_before;
  assign filled_now = from_gray(write_gray_synced) - read_before;

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_reset_seen <= 1'b1;
    end else begin
      if (read_reset_seen && open_before) begin
        assert ($isunknown({filled_before, filled_now}) || read_flush || read_flush_seen ||
                (filled_now >= filled_before && filled_now <= POINTER_BITS'(FIFO_DEPTH)))
          else $error("fifo: write pointer moved back or jumped with reads open");
      end
      write_before <= from_gray(write_gray_synced);
      read_before <= read_pointer;
      open_before <= !read_flush && !read_flush_seen;
    end
  end

endmodule
