module ebla_dds
  import ebla_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_out,
  input  logic          rst_out_n,

  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [95:0]   s_axis_tdata,
  input  logic [19:0]   s_axis_tuser,
  input  logic          s_axis_tlast,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [127:0]  m_axis_tdata,
  output logic [19:0]   m_axis_tuser,
  output logic          m_axis_tlast,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [8:0]    scan_si,
  output logic [8:0]    scan_so,

  input  logic          bist_en,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [7:0]    bist_men,
  input  logic [10:0]   bist_addr,
  input  logic [63:0]   bist_din,
  input  logic [63:0]   bist_bm,
  input  logic [2:0]    bist_sel,
  output logic [63:0]   bist_dout
);

  // The loop schedule, with its write-back registers, is built for one lane.
  if (LANES != 1) begin : g_lanes
    $error("ebla_dds: LANES must be 1");
  end

  // chains are stitched after placement
  assign scan_so = '0;

  logic unused_scan;

  assign unused_scan = ^scan_si;

  // resets
  logic core_rst_n;
  logic out_rst_n;

  ebla_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  ebla_reset_sync u_out_reset_sync (
    .clk        (clk_out),
    .rst_n      (rst_out_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (out_rst_n)
  );

  // BIST
  logic                                bist_enable;
  logic [2*GROUPS-1:0]                 bist_memory_enable;
  logic                                functional_enable;
  logic                                bist_active;
  logic [2*GROUPS-1:0][MACRO_BITS-1:0] macro_read_data;

  ebla_bist_bus u_bist_bus (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_sel           (bist_sel),
    .read_data          (macro_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .functional_enable  (functional_enable),
    .bist_active        (bist_active),
    .bist_dout          (bist_dout)
  );

  // ingress
  logic [CELL_BITS-1:0]        entry_cell;
  logic                        entry_busy;
  logic                        any_busy;
  logic [CELL_BITS-1:0]        header_cell;
  logic [EXPONENT_BITS-1:0]    header_exponent;
  logic                        header_last;
  logic                        header_busy;
  logic [DIFFERENCE_BITS-1:0]  header_difference;
  logic                        beam_commit;
  logic [LOOK_BITS-1:0]        look_limit;
  logic [EXPONENT_BITS-1:0]    headroom;
  logic                        close_request;
  logic [CELL_BITS-1:0]        close_cell;
  logic                        status_request;
  logic                        status_clear;
  logic                        drain_request;
  logic                        drain_busy;
  logic                        drain_grant;
  logic                        lanes_idle;
  logic                        sweeping;
  logic                        beat_valid;
  logic [BEAT_DATA_BITS-1:0]   beat_data;
  logic [5:0]                  beat_index;
  logic [CELL_BITS-1:0]        beam_cell;
  logic [SHIFT_BITS-1:0]       beam_shift;
  logic [DIFFERENCE_BITS-1:0]  beam_difference;
  logic                        short_packet;
  logic                        long_packet;
  logic                        bad_write;

  ebla_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .functional_enable (functional_enable),
    .bist_active       (bist_active),
    .sweeping          (sweeping),
    .entry_cell        (entry_cell),
    .entry_busy        (entry_busy),
    .any_busy          (any_busy),
    .header_cell       (header_cell),
    .header_exponent   (header_exponent),
    .header_last       (header_last),
    .header_busy       (header_busy),
    .header_difference (header_difference),
    .beam_commit       (beam_commit),
    .look_limit        (look_limit),
    .headroom          (headroom),
    .close_request     (close_request),
    .close_cell        (close_cell),
    .status_request    (status_request),
    .status_clear      (status_clear),
    .drain_request     (drain_request),
    .drain_busy        (drain_busy),
    .drain_grant       (drain_grant),
    .lanes_idle        (lanes_idle),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beam_cell         (beam_cell),
    .beam_shift        (beam_shift),
    .beam_difference   (beam_difference),
    .short_packet      (short_packet),
    .long_packet       (long_packet),
    .bad_write         (bad_write)
  );

  // cell table
  logic [CELL_BITS-1:0]      drain_cell;
  logic [LOOK_BITS-1:0]      drain_looks;
  logic [EXPONENT_BITS-1:0]  drain_reference;
  logic                      drain_start;
  logic                      drain_done;
  logic                      push_valid;
  logic [CELL_BITS-1:0]      push_cell;

  ebla_cell_table u_cell_table (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .clear             (bist_active),
    .entry_cell        (entry_cell),
    .entry_busy        (entry_busy),
    .any_busy          (any_busy),
    .header_cell       (header_cell),
    .header_exponent   (header_exponent),
    .header_last       (header_last),
    .look_limit        (look_limit),
    .headroom          (headroom),
    .header_busy       (header_busy),
    .header_difference (header_difference),
    .beam_commit       (beam_commit),
    .close_request     (close_request),
    .close_cell        (close_cell),
    .lanes_idle        (lanes_idle),
    .drain_cell        (drain_cell),
    .drain_looks       (drain_looks),
    .drain_reference   (drain_reference),
    .drain_start       (drain_start),
    .drain_done        (drain_done),
    .push_valid        (push_valid),
    .push_cell         (push_cell)
  );

  // aligner
  logic                        bin_valid;
  logic [1:0]                  bin_group;
  logic [ADDRESS_BITS-1:0]     bin_address;
  logic [4*SAMPLE_BITS-1:0]    bin_samples;
  logic [DIFFERENCE_BITS-1:0]  bin_difference;

  ebla_aligner u_aligner (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (bist_active),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beam_cell       (beam_cell),
    .beam_shift      (beam_shift),
    .beam_difference (beam_difference),
    .bin_valid       (bin_valid),
    .bin_group       (bin_group),
    .bin_address     (bin_address),
    .bin_samples     (bin_samples),
    .bin_difference  (bin_difference)
  );

  // lane, with a one-to-four crossbar to the groups
  logic [GROUPS-1:0]                  lane_read;
  logic [ADDRESS_BITS-1:0]            lane_read_address;
  logic [GROUPS-1:0]                  lane_forward_held;
  logic [GROUPS-1:0][BANK_BITS-1:0]   lane_read_data;
  logic [GROUPS-1:0]                  lane_write;
  logic [ADDRESS_BITS-1:0]            lane_write_address;
  logic [BANK_BITS-1:0]               lane_write_data;
  logic [3:0]                         lane_saturated;
  logic [GROUPS-1:0][BANK_BITS-1:0]   group_read_data;

  ebla_lane u_lane (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush          (bist_active),
    .bin_valid      (bin_valid),
    .bin_group      (bin_group),
    .bin_address    (bin_address),
    .bin_samples    (bin_samples),
    .bin_difference (bin_difference),
    .read_request   (lane_read),
    .read_address   (lane_read_address),
    .forward_held   (lane_forward_held),
    .read_data      (lane_read_data),
    .write_request  (lane_write),
    .write_address  (lane_write_address),
    .write_data     (lane_write_data),
    .saturated      (lane_saturated)
  );

  // drain
  logic [GROUPS-1:0]           drain_read;
  logic [ADDRESS_BITS-1:0]     drain_read_address;
  logic [GROUPS-1:0]           drain_write;
  logic [ADDRESS_BITS-1:0]     drain_write_address;
  logic                        fifo_write;
  logic [FIFO_BITS-1:0]        fifo_write_data;
  logic [POINTER_BITS-1:0]     fifo_space;
  logic                        fifo_empty;
  logic                        output_flush;

  ebla_drain u_drain (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bist_active        (bist_active),
    .push_valid         (push_valid),
    .push_cell          (push_cell),
    .drain_cell         (drain_cell),
    .drain_looks        (drain_looks),
    .drain_reference    (drain_reference),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .drain_request      (drain_request),
    .drain_grant        (drain_grant),
    .drain_busy         (drain_busy),
    .sweeping           (sweeping),
    .bank_read          (drain_read),
    .bank_read_address  (drain_read_address),
    .bank_write         (drain_write),
    .bank_write_address (drain_write_address),
    .bank_read_data     (group_read_data),
    .fifo_write         (fifo_write),
    .fifo_write_data    (fifo_write_data),
    .fifo_space         (fifo_space),
    .fifo_empty         (fifo_empty),
    .output_flush       (output_flush),
    .status_request     (status_request),
    .status_clear       (status_clear),
    .short_packet       (short_packet),
    .long_packet        (long_packet),
    .bad_write          (bad_write),
    .saturated          (lane_saturated)
  );

  // bank groups
  ebla_bank_group #(
    .GROUP (0)
  ) u_group0 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .functional_enable   (functional_enable),
    .lane_read           (lane_read[0]),
    .lane_read_address   (lane_read_address),
    .lane_forward_held   (lane_forward_held[0]),
    .lane_write          (lane_write[0]),
    .lane_write_address  (lane_write_address),
    .lane_write_data     (lane_write_data),
    .drain_read          (drain_read[0]),
    .drain_read_address  (drain_read_address),
    .drain_write         (drain_write[0]),
    .drain_write_address (drain_write_address),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_wen),
    .bist_read_enable    (bist_ren),
    .bist_address        (bist_addr),
    .bist_write_data     (bist_din),
    .bist_mask           (bist_bm),
    .read_data           (group_read_data[0]),
    .lane_read_data      (lane_read_data[0])
  );

  ebla_bank_group #(
    .GROUP (1)
  ) u_group1 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .functional_enable   (functional_enable),
    .lane_read           (lane_read[1]),
    .lane_read_address   (lane_read_address),
    .lane_forward_held   (lane_forward_held[1]),
    .lane_write          (lane_write[1]),
    .lane_write_address  (lane_write_address),
    .lane_write_data     (lane_write_data),
    .drain_read          (drain_read[1]),
    .drain_read_address  (drain_read_address),
    .drain_write         (drain_write[1]),
    .drain_write_address (drain_write_address),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_wen),
    .bist_read_enable    (bist_ren),
    .bist_address        (bist_addr),
    .bist_write_data     (bist_din),
    .bist_mask           (bist_bm),
    .read_data           (group_read_data[1]),
    .lane_read_data      (lane_read_data[1])
  );

  ebla_bank_group #(
    .GROUP (2)
  ) u_group2 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .functional_enable   (functional_enable),
    .lane_read           (lane_read[2]),
    .lane_read_address   (lane_read_address),
    .lane_forward_held   (lane_forward_held[2]),
    .lane_write          (lane_write[2]),
    .lane_write_address  (lane_write_address),
    .lane_write_data     (lane_write_data),
    .drain_read          (drain_read[2]),
    .drain_read_address  (drain_read_address),
    .drain_write         (drain_write[2]),
    .drain_write_address (drain_write_address),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_wen),
    .bist_read_enable    (bist_ren),
    .bist_address        (bist_addr),
    .bist_write_data     (bist_din),
    .bist_mask           (bist_bm),
    .read_data           (group_read_data[2]),
    .lane_read_data      (lane_read_data[2])
  );

  ebla_bank_group #(
    .GROUP (3)
  ) u_group3 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .functional_enable   (functional_enable),
    .lane_read           (lane_read[3]),
    .lane_read_address   (lane_read_address),
    .lane_forward_held   (lane_forward_held[3]),
    .lane_write          (lane_write[3]),
    .lane_write_address  (lane_write_address),
    .lane_write_data     (lane_write_data),
    .drain_read          (drain_read[3]),
    .drain_read_address  (drain_read_address),
    .drain_write         (drain_write[3]),
    .drain_write_address (drain_write_address),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_wen),
    .bist_read_enable    (bist_ren),
    .bist_address        (bist_addr),
    .bist_write_data     (bist_din),
    .bist_mask           (bist_bm),
    .read_data           (group_read_data[3]),
    .lane_read_data      (lane_read_data[3])
  );

  // SRAM n is group n / 2, power when n is even
  for (genvar group = 0; group < GROUPS; group++) begin : g_macro_data
    assign macro_read_data[2*group] = group_read_data[group][MACRO_BITS-1:0];
    assign macro_read_data[2*group+1] = group_read_data[group][BANK_BITS-1:MACRO_BITS];
  end

  // output fifo and stream
  logic                   fifo_valid;
  logic [FIFO_BITS-1:0]   fifo_data;
  logic                   fifo_pop;
  logic                   core_flush;

  ebla_async_fifo u_fifo (
    .write_clk   (clk_core),
    .write_rst_n (core_rst_n),
    .read_clk    (clk_out),
    .read_rst_n  (out_rst_n),
    .scan_en     (scan_en),
    .write_valid (fifo_write),
    .write_data  (fifo_write_data),
    .write_space (fifo_space),
    .write_empty (fifo_empty),
    .write_flush (output_flush),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_pop    (fifo_pop),
    .read_flush  (core_flush)
  );

  ebla_out_stream u_out_stream (
    .clk           (clk_out),
    .rst_n         (out_rst_n),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .core_flush    (core_flush),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
