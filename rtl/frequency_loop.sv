module frequency_loop #(
  parameter int ANGLE_PER_CYCLE = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [9:0]        beat_carrier,
  input  logic [63:0]       table_word,

  input  logic              correlation_valid,
  input  logic [23:0]       correlation_i,
  input  logic [23:0]       correlation_q,

  input  logic              rotation_request,
  input  logic [15:0]       rotation_phase,
  output logic [11:0]       rotation_cos,
  output logic [11:0]       rotation_sin,
  output logic              rotation_done,

  output logic              writeback_valid,
  output logic [9:0]        writeback_carrier,
  output logic [63:0]       writeback_word,

  output logic [11:0][11:0] symbol_cos,
  output logic [11:0][11:0] symbol_sin
);

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic        loop_clk;
  logic        loop_enable;
  logic        angle_busy;
  logic        angle_done;
  logic [15:0] angle;
  logic        nco_busy;

  logic        frequency_valid;
  logic [15:0] frequency_data;
  logic [15:0] frequency_store;
  logic [15:0] phase_next;
  logic [1:0]  index_next;

  // clock gate
  assign loop_enable = correlation_valid || rotation_request || angle_done ||
                       frequency_valid || writeback_valid || nco_busy || angle_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  cordic_vector #(
    .PER_CYCLE (ANGLE_PER_CYCLE)
  ) u_vector (
    .clk      (loop_clk),
    .rst_n    (rst_n),
    .start    (correlation_valid),
    .vector_i (correlation_i),
    .vector_q (correlation_q),
    .busy     (angle_busy),
    .done     (angle_done),
    .angle    (angle)
  );

  // phase error and pi filter
  logic signed [15:0] frequency;
  logic signed [19:0] pilot_turn;
  logic [15:0]        error;
  logic               correlation_zero;
  logic signed [17:0] error_wide;
  logic signed [17:0] data_sum;
  logic signed [17:0] store_sum;

  assign frequency  = $signed(table_word[31:16]);
  assign pilot_turn = 20'sd14 * frequency;
  // a tile without pilots measures nothing
  assign error      = correlation_zero ? 16'd0 : angle - pilot_turn[18:3];
  assign error_wide = 18'($signed(error));
  assign data_sum   = 18'(frequency) + (error_wide >>> 1) + (error_wide >>> 4);
  assign store_sum  = 18'(frequency) + (error_wide >>> 2);

  // write-back word
  logic signed [20:0] subframe_turn;
  logic [1:0]         repeat_index;
  logic [1:0]         repeat_last;

  assign subframe_turn = 21'sd28 * $signed(frequency_store);
  assign repeat_index  = table_word[59:58];
  assign repeat_last   = table_word[57:56];

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_valid <= 1'b0;
      correlation_zero <= 1'b0;
      frequency_data  <= '0;
      frequency_store <= '0;
      writeback_valid <= 1'b0;
      phase_next      <= '0;
      index_next      <= 2'd0;
    end else begin
      frequency_valid <= angle_done;
      if (correlation_valid)
        correlation_zero <= correlation_i == '0 && correlation_q == '0;
      writeback_valid <= frequency_valid && table_word[60];
      if (angle_done) begin
        frequency_data  <= saturate(data_sum);
        frequency_store <= saturate(store_sum);
      end
      if (frequency_valid) begin
        phase_next <= table_word[15:0] + subframe_turn[18:3];
        index_next <= repeat_index == repeat_last ? 2'd0 : repeat_index + 2'd1;
      end
    end
  end

  assign writeback_carrier = beat_carrier;
  assign writeback_word    = {3'd0, table_word[60], index_next, table_word[57:32], frequency_store, phase_next};

  nco u_nco (
    .clk              (loop_clk),
    .rst_n            (rst_n),
    .start            (frequency_valid),
    .frequency        (frequency_data),
    .rotation_request (rotation_request),
    .rotation_phase   (rotation_phase),
    .rotation_cos     (rotation_cos),
    .rotation_sin     (rotation_sin),
    .rotation_done    (rotation_done),
    .busy             (nco_busy),
    .symbol_cos       (symbol_cos),
    .symbol_sin       (symbol_sin)
  );

  // sampled on the free-running clock: a core reset stops loop_clk, and a
  // request history kept on that clock would outlive the reset
  property theta_in_four_cycles;
    @(posedge clk) disable iff (!rst_n) $past(rotation_request, 4) |-> rotation_done;
  endproperty

  assert property (theta_in_four_cycles);

endmodule
