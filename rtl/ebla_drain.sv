module ebla_drain
  import ebla_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               bist_active,

  // cells in closing order
  input  logic                               push_valid,
  input  logic [CELL_BITS-1:0]               push_cell,

  // cell table
  output logic [CELL_BITS-1:0]               drain_cell,
  input  logic [LOOK_BITS-1:0]               drain_looks,
  input  logic [EXPONENT_BITS-1:0]           drain_reference,
  output logic                               drain_start,
  output logic                               drain_done,

  // bank ownership
  output logic                               drain_request,
  input  logic                               drain_grant,
  output logic                               drain_busy,
  output logic                               sweeping,

  // banks
  output logic [GROUPS-1:0]                  bank_read,
  output logic [ADDRESS_BITS-1:0]            bank_read_address,
  output logic [GROUPS-1:0]                  bank_write,
  output logic [ADDRESS_BITS-1:0]            bank_write_address,
  input  logic [GROUPS-1:0][BANK_BITS-1:0]   bank_read_data,

  // output fifo
  output logic                               fifo_write,
  output logic [FIFO_BITS-1:0]               fifo_write_data,
  input  logic [POINTER_BITS-1:0]            fifo_space,
  input  logic                               fifo_empty,
  input  logic                               output_flush,

  // status
  input  logic                               status_request,
  input  logic                               status_clear,
  input  logic                               short_packet,
  input  logic                               long_packet,
  input  logic                               bad_write,
  input  logic [3:0]                         saturated
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_STACK,
    DRAIN_ABORT
  } drain_state_t;

  localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(BINS - 1);

  drain_state_t                      state;
  logic [CELL_BITS-1:0]              stack_cell;
  logic                              lost;
  logic [BIN_BITS:0]                 next_bin;

  logic                              read_valid;
  logic [BIN_BITS-1:0]               read_bin;
  logic                              clear_valid;
  logic [BIN_BITS-1:0]               clear_bin;
  logic                              gather_valid;
  logic [BIN_BITS-1:0]               gather_bin;

  logic                              sweep_active;
  logic [ADDRESS_BITS-1:0]           sweep_address;

  logic                              status_pending;
  logic                              status_clear_pending;

  logic                              take;
  logic                              issue;
  logic [1:0]                        in_flight;
  logic                              discard;
  logic                              stack_write;
  logic                              status_write;
  logic                              abort_write;
  logic                              gather_last;
  logic [USER_BITS-1:0]              stack_user;

  // closed stacks in closing order
  logic [CELLS-1:0][CELL_BITS-1:0]   queue;
  logic [CELL_BITS-1:0]              queue_head;
  logic [CELL_BITS-1:0]              queue_tail;
  logic [CELL_BITS:0]                queue_count;
  logic                              queue_clk;

  ebla_clock_gate u_queue_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (push_valid),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else begin
      queue[queue_tail] <= push_cell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (bist_active) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + CELL_BITS'(take);
      queue_tail <= queue_tail + CELL_BITS'(push_valid);
      queue_count <= queue_count + (CELL_BITS + 1)'(push_valid) - (CELL_BITS + 1)'(take);
    end
  end

  // The request and the start are registered, because the ingress and the cell
  // table sit at the far end of the channel. The ingress grants only when the lanes
  // have been idle for two cycles, so the stack at the head is closed by then.
  assign take = state == DRAIN_IDLE & drain_grant & !bist_active & !output_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_request <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_request <= state == DRAIN_IDLE & queue_count != '0 & !status_pending & !output_flush & !bist_active & !sweep_active & !drain_grant;
      drain_start <= take;
    end
  end

  assign drain_cell = stack_cell;
  assign drain_busy = state == DRAIN_STACK;

  // reads, one bin per cycle while the fifo has room for every read in flight
  assign in_flight = 2'(read_valid) + 2'(clear_valid) + 2'(gather_valid);
  assign discard = lost | output_flush;
  assign issue = state == DRAIN_STACK & !next_bin[BIN_BITS] & !bist_active & (discard | fifo_space > POINTER_BITS'(in_flight));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bin <= '0;
      clear_valid <= 1'b0;
      clear_bin <= '0;
      gather_valid <= 1'b0;
      gather_bin <= '0;
    end else begin
      read_valid <= issue;
      read_bin <= next_bin[BIN_BITS-1:0];
      clear_valid <= read_valid & !bist_active;
      clear_bin <= read_bin;
      gather_valid <= clear_valid & !bist_active;
      gather_bin <= clear_bin;
    end
  end

  // bank commands: read, then zero in the next cycle, or the sweep
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      bank_read[group] = read_valid && read_bin[1:0] == 2'(group);
      bank_write[group] = sweep_active || (clear_valid && clear_bin[1:0] == 2'(group));
    end
  end

  assign bank_read_address = {stack_cell, read_bin[BIN_BITS-1:2]};
  assign bank_write_address = sweep_active ? sweep_address : {stack_cell, clear_bin[BIN_BITS-1:2]};

  // stack beats
  assign gather_last = gather_valid & gather_bin == LAST_BIN;
  assign stack_user = {drain_reference, drain_looks, stack_cell, 1'b0};
  assign stack_write = gather_valid & !discard;
  assign drain_done = state == DRAIN_STACK & gather_last;

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
      stack_cell <= '0;
      lost <= 1'b0;
      next_bin <= '0;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (take) begin
            state <= DRAIN_STACK;
            stack_cell <= queue[queue_head];
            lost <= 1'b0;
            next_bin <= '0;
          end
        end
        DRAIN_STACK: begin
          if (drain_done) begin
            state <= DRAIN_IDLE;
          end else if (bist_active && discard) begin
            state <= DRAIN_IDLE;
          end else if (bist_active) begin
            state <= DRAIN_ABORT;
          end
          lost <= discard;
          next_bin <= next_bin + (BIN_BITS + 1)'(issue);
        end
        default: begin
          if (output_flush || fifo_space != '0) begin
            state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  assign abort_write = state == DRAIN_ABORT & !output_flush & fifo_space != '0;

  // status
  assign status_write = state == DRAIN_IDLE & status_pending & !output_flush & fifo_space != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      status_clear_pending <= 1'b0;
    end else if (status_request) begin
      status_pending <= 1'b1;
      status_clear_pending <= status_clear | (status_clear_pending & !status_write);
    end else if (status_write) begin
      status_pending <= 1'b0;
      status_clear_pending <= 1'b0;
    end
  end

  // counters: short, long, P1, P2, Re, Im saturations, bad writes, lost stacks
  logic [7:0][COUNTER_BITS-1:0]  counters;
  logic [7:0][1:0]               event_count;
  logic [7:0][1:0]               increment;
  logic                          flush_seen;
  logic                          fifo_loaded;
  logic                          lost_event;

  // After a core reset the read pointer seen here is stale until the output side
  // has taken its flush, so the FIFO counts as holding a stack only once a word
  // has been written since the last reset or flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      fifo_loaded <= 1'b0;
    end else begin
      flush_seen <= output_flush;
      if (output_flush) begin
        fifo_loaded <= 1'b0;
      end else if (fifo_write) begin
        fifo_loaded <= 1'b1;
      end
    end
  end

  assign lost_event = output_flush & !flush_seen & (state != DRAIN_IDLE | (fifo_loaded & !fifo_empty));

  always_comb begin
    event_count = '0;
    event_count[0] = 2'(short_packet);
    event_count[1] = 2'(long_packet);
    for (int word = 0; word < 4; word++) begin
      event_count[2+word] = 2'(saturated[word]);
    end
    event_count[6] = 2'(bad_write);
    event_count[7] = 2'(lost_event);
  end

  // events come from across the channel, so they are registered before the adders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= event_count;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic                    counter_clk;
    logic [COUNTER_BITS-1:0] count;
    logic [COUNTER_BITS:0]   raised;

    assign raised = {1'b0, count} + (COUNTER_BITS + 1)'(increment[index]);

    ebla_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (increment[index] != '0 || (status_write && status_clear_pending)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (status_write && status_clear_pending) begin
        count <= COUNTER_BITS'(increment[index]);
      end else if (raised[COUNTER_BITS]) begin
        count <= '1;
      end else begin
        count <= raised[COUNTER_BITS-1:0];
      end
    end

    assign counters[index] = count;
  end

  // sweep of all banks after reset and after BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (bist_active) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_address != '1;
      sweep_address <= sweep_address + ADDRESS_BITS'(1);
    end
  end

  assign sweeping = sweep_active;

  // fifo word
  assign fifo_write = stack_write | status_write | abort_write;

  always_comb begin
    if (status_write) begin
      fifo_write_data = {1'b1, USER_BITS'(1), counters};
    end else if (abort_write) begin
      fifo_write_data = {1'b1, USER_BITS'({stack_cell, 1'b0}), BANK_BITS'(0)};
    end else begin
      fifo_write_data = {gather_last, stack_user, bank_read_data[gather_bin[1:0]]};
    end
  end

  // checks, once the reset has acted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(push_valid && queue_count == (CELL_BITS + 1)'(CELLS)))
        else $error("drain: closing queue overflow");
      assert (32'(stack_write) + 32'(status_write) + 32'(abort_write) <= 1)
        else $error("drain: two fifo writes in one cycle");
    end
  end

endmodule
