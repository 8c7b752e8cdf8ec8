module ebla_ingress
  import ebla_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic [BEAT_DATA_BITS-1:0]  s_axis_tdata,
  input  logic [USER_BITS-1:0]       s_axis_tuser,
  input  logic                       s_axis_tlast,

  input  logic                       functional_enable,
  input  logic                       bist_active,
  input  logic                       sweeping,

  // entry check of the header on the pins
  output logic [CELL_BITS-1:0]       entry_cell,
  input  logic                       entry_busy,
  input  logic                       any_busy,

  // header lookup in the cell table
  output logic [CELL_BITS-1:0]       header_cell,
  output logic [EXPONENT_BITS-1:0]   header_exponent,
  output logic                       header_last,
  input  logic                       header_busy,
  input  logic [DIFFERENCE_BITS-1:0] header_difference,
  output logic                       beam_commit,

  // configuration
  output logic [LOOK_BITS-1:0]       look_limit,
  output logic [EXPONENT_BITS-1:0]   headroom,
  output logic                       close_request,
  output logic [CELL_BITS-1:0]       close_cell,
  output logic                       status_request,
  output logic                       status_clear,

  // bank ownership against the drain
  input  logic                       drain_request,
  input  logic                       drain_busy,
  output logic                       drain_grant,
  output logic                       lanes_idle,

  // beats to the aligner
  output logic                       beat_valid,
  output logic [BEAT_DATA_BITS-1:0]  beat_data,
  output logic [5:0]                 beat_index,
  output logic [CELL_BITS-1:0]       beam_cell,
  output logic [SHIFT_BITS-1:0]      beam_shift,
  output logic [DIFFERENCE_BITS-1:0] beam_difference,

  // counter events
  output logic                       short_packet,
  output logic                       long_packet,
  output logic                       bad_write
);

  // idle cycle after each beat, in which the aligner sends the second bin
  localparam logic [1:0] BEAT_GAP = 2'd1;

  logic                      tready;
  logic                      accept;
  logic                      first_beat;
  logic                      header_late;
  logic                      resolving;
  logic                      header_beam;
  logic                      go;
  logic                      moving;
  logic                      moving_last;
  logic                      waiting_beam;

  logic [USER_BITS-1:0]      header;
  logic                      header_seen;
  logic                      header_pending;
  logic                      header_pending_next;
  logic                      header_held;
  logic                      holding_next;
  logic                      packet_open;
  logic                      packet_open_next;
  logic                      packet_beam;
  logic                      packet_discard;
  logic [6:0]                beat_count;
  logic [1:0]                gap;
  logic [1:0]                gap_next;
  logic                      beam_active;
  logic [3:0]                pipeline_count;

  logic                      captured_valid;
  logic                      captured_last;
  logic                      captured_beam;
  logic                      captured_discard;
  logic [6:0]                captured_index;
  logic [BEAT_DATA_BITS-1:0] captured_data;
  logic                      captured_release;

  assign s_axis_tready = tready;
  assign accept = s_axis_tvalid & tready;

  // header decision
  assign header_cell = header[6:1];
  assign header_exponent = header[18:15];
  assign header_last = header[19];
  assign header_beam = !header[0];

  assign first_beat = accept & !packet_open;
  assign header_late = first_beat & !header_seen & !bist_active;
  assign resolving = (first_beat & header_seen) | header_pending;
  assign go = resolving & !bist_active & (!header_beam | (!header_busy & !drain_busy & !drain_grant & !sweeping));
  assign beam_commit = go & header_beam;
  assign holding_next = resolving & !go & !bist_active;
  assign header_pending_next = header_late | holding_next;
  assign packet_open_next = accept ? !s_axis_tlast : packet_open;

  // A beam whose cell can take it wins over a closed stack. A beam held off by its
  // cell lets the drain start, or that cell would never drain. Two idle cycles make
  // sure that the cell table has marked every closing stack closed.
  logic lanes_idle_before;
  logic grant;

  assign waiting_beam = (header_seen | header_pending) & header_beam & !header_busy;
  assign grant = drain_request & !drain_grant & lanes_idle & lanes_idle_before & !waiting_beam & !bist_active & !sweeping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_idle_before <= 1'b0;
      drain_grant <= 1'b0;
    end else begin
      lanes_idle_before <= lanes_idle;
      drain_grant <= grant;
    end
  end

  // Between packets a header on the pins is checked against its cell before ready
  // rises, so that a beam for a busy cell is not accepted at all. With no header
  // shown, ready is high only while every cell could take a beam.
  logic banks_free;
  logic entry_ready;
  logic [6:0] window;
  logic beam_waiting;

  assign entry_cell = s_axis_tuser[6:1];
  assign banks_free = !drain_busy & !drain_grant & !grant;
  assign entry_ready = (window <= 7'd2) & !beam_waiting & (s_axis_tvalid ? s_axis_tuser[0] | (!entry_busy & banks_free) : !any_busy & banks_free);

  // ready pacing
  assign moving = (accept & !holding_next) | (header_held & go);
  assign moving_last = accept ? s_axis_tlast : captured_last;

  // A one-beat packet decided in the cycle after its beat gets one more idle cycle,
  // so that the entry check of the next header sees that decision.
  always_comb begin
    if (moving) begin
      gap_next = BEAT_GAP + 2'(moving_last & header_late);
    end else if (gap != 2'd0) begin
      gap_next = gap - 2'd1;
    end else begin
      gap_next = 2'd0;
    end
  end

  // Ready is low for at least one cycle after each packet, so that the next header
  // is registered before its first beat is accepted. A first beat accepted without
  // that look goes on at once, and its header is decided in the next cycle while
  // ready stays high. A beat whose decision fails is held with ready low. Ready
  // falls on the first cycle of bist_en, ahead of the registered BIST state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready <= 1'b0;
      gap <= 2'd0;
    end else begin
      tready <= functional_enable & !sweeping & !holding_next & gap_next == 2'd0 & (packet_open_next | entry_ready);
      gap <= gap_next;
    end
  end

  // beam window
  // Every beam takes 128 lane cycles from the release of its first beat, even
  // when its packet ends early, so that no more than two beams meet within the
  // four cycles of the accumulate loop. No packet is accepted before the window
  // of the last beam allows its first beat to be released. A first beat that
  // waits in the capture register holds the next packet off as well.
  logic beam_start;

  assign beam_start = captured_release & captured_beam & captured_index == '0;
  assign beam_waiting = captured_valid & captured_beam & captured_index == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (bist_active) begin
      window <= '0;
    end else if (beam_start) begin
      window <= 7'(BINS - 1);
    end else if (window != '0) begin
      window <= window - 7'd1;
    end
  end

  // packet tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
      header_seen <= 1'b0;
      header_pending <= 1'b0;
      header_held <= 1'b0;
      packet_open <= 1'b0;
      packet_beam <= 1'b0;
      packet_discard <= 1'b0;
      beat_count <= '0;
    end else begin
      if (!packet_open && !header_pending) begin
        header <= s_axis_tuser;
      end
      header_seen <= !packet_open & !header_pending & !accept & s_axis_tvalid & !bist_active;
      header_pending <= header_pending_next;
      header_held <= holding_next;
      packet_open <= packet_open_next;
      if (first_beat) begin
        packet_beam <= !s_axis_tuser[0];
      end
      if (bist_active) begin
        packet_discard <= packet_open_next;
      end else if (first_beat) begin
        packet_discard <= 1'b0;
      end
      if (accept) begin
        if (s_axis_tlast) begin
          beat_count <= '0;
        end else if (beat_count != 7'(BEATS)) begin
          beat_count <= beat_count + 7'd1;
        end
      end
    end
  end

  // captured beat
  logic captured_clk;

  ebla_clock_gate u_captured_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (captured_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else if (bist_active) begin
      captured_valid <= 1'b0;
    end else if (accept) begin
      captured_valid <= 1'b1;
    end else if (!holding_next) begin
      captured_valid <= 1'b0;
    end
  end

  always_ff @(posedge captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_last <= 1'b0;
      captured_beam <= 1'b0;
      captured_discard <= 1'b0;
      captured_index <= '0;
      captured_data <= '0;
    end else begin
      captured_last <= s_axis_tlast;
      captured_beam <= first_beat ? !s_axis_tuser[0] : packet_beam;
      captured_discard <= !first_beat & packet_discard;
      captured_index <= beat_count;
      captured_data <= s_axis_tdata;
    end
  end

  assign captured_release = captured_valid & (!header_pending | go) & !bist_active & !captured_discard;

  // beam beats beyond the 64th are dropped
  assign beat_valid = captured_release & captured_beam & !captured_index[6];
  assign beat_data = captured_data;
  assign beat_index = captured_index[5:0];

  assign short_packet = captured_release & captured_beam & captured_last & captured_index < 7'(BEATS - 1);
  assign long_packet = captured_release & captured_beam & captured_last & captured_index[6];

  // beam context, fixed at the header decision
  logic [CELL_BITS-1:0]       decided_cell;
  logic [SHIFT_BITS-1:0]      decided_shift;
  logic [DIFFERENCE_BITS-1:0] decided_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_cell <= '0;
      decided_shift <= '0;
      decided_difference <= '0;
    end else if (beam_commit) begin
      decided_cell <= header[6:1];
      decided_shift <= header[14:7];
      decided_difference <= header_difference;
    end
  end

  // A first beat released in the cycle of its decision takes the context from the
  // header register and the cell-table lookup. Both sit beside the aligner at the
  // west end of the channel.
  assign beam_cell = header_pending ? header[6:1] : decided_cell;
  assign beam_shift = header_pending ? header[14:7] : decided_shift;
  assign beam_difference = header_pending ? header_difference : decided_difference;

  // lanes busy until the last write-back of the last beam
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_active <= 1'b0;
      pipeline_count <= '0;
    end else begin
      if (bist_active) begin
        beam_active <= 1'b0;
      end else if (captured_release && captured_beam && captured_last) begin
        beam_active <= 1'b0;
      end else if (beam_commit) begin
        beam_active <= 1'b1;
      end
      if (bist_active) begin
        pipeline_count <= '0;
      end else if (beat_valid) begin
        pipeline_count <= 4'(LANE_LATENCY);
      end else if (pipeline_count != '0) begin
        pipeline_count <= pipeline_count - 4'd1;
      end
    end
  end

  assign lanes_idle = !beam_active & pipeline_count == '0;

  // configuration writes
  logic                configuration_write;
  logic [7:0]          configuration_address;
  logic [LOOK_BITS-1:0] configuration_value;
  logic                look_limit_write;
  logic                headroom_write;
  logic                look_limit_clk;
  logic                headroom_clk;

  assign configuration_write = captured_release & !captured_beam;
  assign configuration_address = captured_data[39:32];
  assign configuration_value = captured_data[LOOK_BITS-1:0];
  assign look_limit_write = configuration_write & configuration_address == ADDRESS_LOOK_LIMIT;
  assign headroom_write = configuration_write & configuration_address == ADDRESS_HEADROOM;
  assign close_request = configuration_write & configuration_address == ADDRESS_CLOSE;
  assign close_cell = configuration_value[CELL_BITS-1:0];
  assign status_request = configuration_write & configuration_address == ADDRESS_STATUS;
  assign status_clear = configuration_value[0];
  assign bad_write = configuration_write & configuration_address > ADDRESS_STATUS;

  ebla_clock_gate u_look_limit_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (look_limit_write),
    .scan_en   (scan_en),
    .gated_clk (look_limit_clk)
  );

  ebla_clock_gate u_headroom_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (headroom_write),
    .scan_en   (scan_en),
    .gated_clk (headroom_clk)
  );

  // 0 and values above 256 are stored as 256
  always_ff @(posedge look_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      look_limit <= LOOK_BITS'(MAXIMUM_LOOKS);
    end else if (configuration_value == '0 || configuration_value > LOOK_BITS'(MAXIMUM_LOOKS)) begin
      look_limit <= LOOK_BITS'(MAXIMUM_LOOKS);
    end else begin
      look_limit <= configuration_value;
    end
  end

  always_ff @(posedge headroom_clk or negedge rst_n) begin
    if (!rst_n) begin
      headroom <= DEFAULT_HEADROOM;
    end else begin
      headroom <= configuration_value[EXPONENT_BITS-1:0];
    end
  end

  // checks, once the reset has acted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(accept && captured_valid && header_pending && !go && !bist_active))
        else $error("ingress: beat accepted while a held beat fills the register");
      assert (!(header_pending && !go && !bist_active))
        else $error("ingress: registered header not decided in its first cycle");
    end
  end

endmodule
