module ingress_parser #(
  parameter int LANES     = 2,
  parameter int CARRIERS  = 640,
  parameter int PILOT_GAP = 14,
  parameter bit HOLD_MUX  = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_start,
  input  logic [1:0]  in_type,
  input  logic [9:0]  in_carrier,
  input  logic [47:0] in_data,

  output logic        beat_valid,
  output logic [6:0]  beat_index,
  output logic [47:0] beat_data,
  output logic [9:0]  beat_carrier,

  output logic        config_valid,
  output logic [9:0]  config_carrier,
  output logic [63:0] config_word,

  input  logic        table_ready,
  input  logic        table_valid,
  input  logic [63:0] table_word,

  input  logic        credit_ok,
  input  logic        bist_hold,
  output logic        ingress_idle,

  output logic [4:0]  status_flags
);

  localparam logic [1:0] TYPE_TILE   = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;
  localparam logic [6:0] LAST_PILOT  = 7'd11;
  localparam logic [6:0] FIRST_DATA  = 7'd12;
  localparam logic [6:0] LAST_BEAT   = 7'd83;
  localparam logic [3:0] GAP_CYCLES  = 4'(PILOT_GAP - 1);

  typedef enum logic [1:0] {
    IDLE,
    DISCARD,
    TILE,
    FILL
  } state_t;

  typedef struct packed {
    state_t     state;
    logic [6:0] index;
    logic       held;
    logic [3:0] gap;
    logic       slot_open;
    logic       in_ready;
  } control_t;

  state_t      state;
  logic [6:0]  index;
  logic [3:0]  gap;
  logic        slot_open;
  logic        held;
  logic [1:0]  held_type;
  logic [9:0]  held_carrier;
  logic [47:0] held_data;
  logic        tile_counted;
  logic [9:0]  carrier;
  logic [47:0] data;

  logic between_packets;
  logic start_allowed;

  assign between_packets = (state == IDLE) || (state == DISCARD);
  assign start_allowed   = credit_ok && !bist_hold && table_ready;

  // packet state and beat pacing
  // the gap end opens without a credit check, because the credit taken at
  // beat 0 already reserves the place of the first data word
  function automatic control_t advance(input control_t now, input logic port, input logic start, input logic bad,
                                       input logic tile, input logic counted, input logic credit, input logic opening);
    control_t next;
    logic     between;
    logic     take_fill;
    logic     take_held;
    logic     take_packet;
    logic     take_cut;
    logic     take_beat;
    logic     last_pilot;
    logic     data_beat;
    between     = (now.state == IDLE) || (now.state == DISCARD);
    take_fill   = !port && (now.state == FILL) && now.slot_open;
    take_held   = !port && now.held && between && now.slot_open;
    take_packet = take_held || (port && start && between);
    take_cut    = port && start && (now.state == TILE);
    take_beat   = (port && !start && (now.state == TILE)) || take_fill || take_cut;
    last_pilot  = take_beat && (now.index == LAST_PILOT);
    data_beat   = take_beat && (now.index >= FIRST_DATA);

    next.state = now.state;
    next.index = now.index;
    next.held  = now.held;
    if (take_packet) begin
      if (tile) begin
        next.state = TILE;
        next.index = 7'd1;
      end else begin
        next.state = bad ? DISCARD : IDLE;
      end
    end
    if (take_beat) begin
      next.index = now.index + 7'd1;
      if (now.index == LAST_BEAT) begin
        next.state = IDLE;
      end else if (take_cut) begin
        next.state = FILL;
      end
    end
    if (take_cut) begin
      next.held = 1'b1;
    end else if (take_held) begin
      next.held = 1'b0;
    end

    next.gap = (now.gap != 4'd0) ? now.gap - 4'd1 : 4'd0;
    if (last_pilot) begin
      next.gap = GAP_CYCLES;
    end

    // a held packet was accepted before any mbist boundary, so only the credit holds it back
    if (next.state == IDLE || next.state == DISCARD) begin
      next.slot_open = next.held ? credit : opening;
    end else if (last_pilot) begin
      next.slot_open = 1'b0;
    end else if (now.gap != 4'd0) begin
      next.slot_open = (now.gap == 4'd1);
    end else if (LANES == 1 && data_beat) begin
      next.slot_open = 1'b0;
    end else if (counted && !next.index[0] && next.index > FIRST_DATA) begin
      next.slot_open = credit;
    end else begin
      next.slot_open = 1'b1;
    end
    next.in_ready = next.slot_open && !next.held && (next.state != FILL);
    return next;
  endfunction

  // both outcomes are formed ahead, so in_valid only selects between them
  logic     port_take;
  logic     held_bad;
  logic     held_tile;
  logic     port_bad;
  logic     port_tile;
  control_t control_now;
  control_t control_stay;
  control_t control_take;
  control_t control_next;

  assign port_take = in_valid && in_ready;
  assign held_bad  = held_type[1] || (held_carrier >= 10'(CARRIERS));
  assign held_tile = !held_bad && (held_type == TYPE_TILE);
  assign port_bad  = in_type[1] || (in_carrier >= 10'(CARRIERS));
  assign port_tile = !port_bad && (in_type == TYPE_TILE);

  assign control_now  = '{state, index, held, gap, slot_open, in_ready};
  assign control_stay = advance(control_now, 1'b0, 1'b0, held_bad, held_tile, tile_counted, credit_ok, start_allowed);
  assign control_take = advance(control_now, 1'b1, in_start, port_bad, port_tile, tile_counted, credit_ok, start_allowed);
  assign control_next = port_take ? control_take : control_stay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      index     <= '0;
      gap       <= '0;
      slot_open <= 1'b0;
      in_ready  <= 1'b0;
      held      <= 1'b0;
    end else begin
      state     <= control_next.state;
      index     <= control_next.index;
      gap       <= control_next.gap;
      slot_open <= control_next.slot_open;
      in_ready  <= control_next.in_ready;
      held      <= control_next.held;
    end
  end

  // beat classification
  logic        held_take;
  logic        fill_take;
  logic        new_packet;
  logic        cut;
  logic        packet_bad;
  logic        start_tile;
  logic        start_config;
  logic        tile_beat;
  logic        extra_beat;
  logic        zero_beat;
  logic        bus_take;
  logic [1:0]  source_type;
  logic [9:0]  source_carrier;
  logic [47:0] source_data;

  assign held_take = held && between_packets && slot_open;
  assign fill_take = (state == FILL) && slot_open;

  assign source_type    = held ? held_type : in_type;
  assign source_carrier = held ? held_carrier : in_carrier;
  assign source_data    = held ? held_data : in_data;
  assign packet_bad     = held ? held_bad : port_bad;

  assign new_packet   = held_take || (port_take && in_start && between_packets);
  assign cut          = port_take && in_start && (state == TILE);
  assign start_tile   = new_packet && !packet_bad && (source_type == TYPE_TILE);
  assign start_config = new_packet && !packet_bad && (source_type == TYPE_CONFIG);
  assign tile_beat    = port_take && !in_start && (state == TILE);
  assign extra_beat   = port_take && !in_start && (state == IDLE);

  // a cut takes the place of the expected beat as its zero fill
  assign zero_beat = fill_take || cut;
  assign bus_take  = start_tile || tile_beat || zero_beat;

  // gates opened by in_start alone
  // with the hold multiplexers the late ports reach data pins, not the enables
  // of the gates, whose clock pins sit early in the tree
  logic        held_enable;
  logic [1:0]  held_type_next;
  logic [9:0]  held_carrier_next;
  logic [47:0] held_data_next;
  logic        carrier_enable;
  logic [9:0]  carrier_next;

  if (HOLD_MUX) begin : gen_hold_mux
    assign held_enable       = in_start;
    assign held_type_next    = cut ? in_type : held_type;
    assign held_carrier_next = cut ? in_carrier : held_carrier;
    assign held_data_next    = cut ? in_data : held_data;
    assign carrier_enable    = in_start || held_take;
    assign carrier_next      = new_packet ? source_carrier : carrier;
  end else begin : gen_load_gate
    assign held_enable       = cut;
    assign held_type_next    = in_type;
    assign held_carrier_next = in_carrier;
    assign held_data_next    = in_data;
    assign carrier_enable    = new_packet;
    assign carrier_next      = source_carrier;
  end

  // cutting beat
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_type    <= '0;
      held_carrier <= '0;
      held_data    <= '0;
    end else begin
      held_type    <= held_type_next;
      held_carrier <= held_carrier_next;
      held_data    <= held_data_next;
    end
  end

  // repeat of the tile from its table word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_counted <= 1'b0;
    end else if (table_valid) begin
      tile_counted <= table_word[60] && (table_word[59:58] == table_word[57:56]);
    end
  end

  // beat bus and configuration
  // configuration packets and tiles never overlap, so both buses share the
  // carrier and data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_index   <= '0;
      config_valid <= 1'b0;
      data         <= '0;
    end else begin
      beat_valid   <= bus_take;
      config_valid <= start_config;
      if (bus_take) begin
        beat_index <= start_tile ? 7'd0 : index;
      end
      if (port_take || held_take || fill_take) begin
        data <= zero_beat ? '0 : source_data;
      end
    end
  end

  logic carrier_clk;

  clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (carrier_enable),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else begin
      carrier <= carrier_next;
    end
  end

  assign beat_data      = data;
  assign beat_carrier   = carrier;
  assign config_carrier = carrier;
  assign config_word    = {3'd0, 1'b1, 2'd0, data[25:24], data[23:0], data[41:26], 16'd0};

  // idle for the memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_idle <= 1'b0;
    end else begin
      ingress_idle <= bist_hold && between_packets && !held && !in_ready && !beat_valid && !config_valid;
    end
  end

  // sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      if (new_packet && source_type[1]) begin
        status_flags[0] <= 1'b1;
      end
      if (new_packet && !source_type[1] && packet_bad) begin
        status_flags[1] <= 1'b1;
      end
      if (cut) begin
        status_flags[2] <= 1'b1;
      end
      if (extra_beat) begin
        status_flags[3] <= 1'b1;
      end
      if (table_valid && !table_word[60]) begin
        status_flags[4] <= 1'b1;
      end
    end
  end

  property gap_closed;
    @(posedge clk) disable iff (!rst_n) (gap != 4'd0) |-> !in_ready;
  endproperty

  assert property (gap_closed);

endmodule
