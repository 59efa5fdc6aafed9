module nco (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [15:0]       frequency,

  // rotation_phase feeds the rotator in the request cycle
  input  logic              rotation_request,
  input  logic [15:0]       rotation_phase,
  output logic [11:0]       rotation_cos,
  output logic [11:0]       rotation_sin,
  output logic              rotation_done,

  output logic              busy,
  output logic [11:0][11:0] symbol_cos,
  output logic [11:0][11:0] symbol_sin
);

  // half symbols from the pilots' mid-time
  function automatic logic signed [4:0] distance(input logic [3:0] n);
    case (n)
      4'd0:    distance = -5'sd13;
      4'd1:    distance = -5'sd11;
      4'd2:    distance = -5'sd9;
      4'd3:    distance = -5'sd5;
      4'd4:    distance = -5'sd3;
      4'd5:    distance = -5'sd1;
      4'd6:    distance = 5'sd1;
      4'd7:    distance = 5'sd3;
      4'd8:    distance = 5'sd5;
      4'd9:    distance = 5'sd9;
      4'd10:   distance = 5'sd11;
      default: distance = 5'sd13;
    endcase
  endfunction

  function automatic logic [15:0] symbol_phase(input logic [3:0] n, input logic [15:0] f);
    logic signed [20:0] product;
    product      = distance(n) * $signed(f);
    symbol_phase = product[18:3];
  endfunction

  logic        pending;
  logic [3:0]  next_symbol;
  logic [15:0] next_phase;
  logic        theta_job;
  logic [3:0]  job_symbol;

  logic        rotor_start;
  logic [15:0] rotor_phase;
  logic        rotor_busy;
  logic        rotor_valid;
  logic [11:0] rotor_cos;
  logic [11:0] rotor_sin;

  assign rotor_start = rotation_request || (pending && !rotor_busy);
  assign rotor_phase = rotation_request ? rotation_phase : next_phase;

  cordic_rotate u_rotate (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (rotor_start),
    .phase        (rotor_phase),
    .busy         (rotor_busy),
    .result_valid (rotor_valid),
    .result_cos   (rotor_cos),
    .result_sin   (rotor_sin)
  );

  // symbol phases, one rotation every four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      next_symbol <= 4'd0;
      next_phase  <= '0;
      theta_job   <= 1'b0;
      job_symbol  <= 4'd0;
    end else if (start) begin
      pending     <= 1'b1;
      next_symbol <= 4'd1;
      next_phase  <= symbol_phase(4'd0, frequency);
    end else if (rotor_start) begin
      theta_job <= rotation_request;
      if (!rotation_request) begin
        pending     <= next_symbol != 4'd12;
        next_symbol <= next_symbol + 4'd1;
        next_phase  <= symbol_phase(next_symbol, frequency);
        job_symbol  <= next_symbol - 4'd1;
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_done <= 1'b0;
      rotation_cos  <= '0;
      rotation_sin  <= '0;
      symbol_cos    <= '0;
      symbol_sin    <= '0;
    end else begin
      rotation_done <= rotor_valid && theta_job;
      if (rotor_valid && theta_job) begin
        rotation_cos <= rotor_cos;
        rotation_sin <= rotor_sin;
      end
      if (rotor_valid && !theta_job) begin
        symbol_cos[job_symbol] <= rotor_cos;
        symbol_sin[job_symbol] <= rotor_sin;
      end
    end
  end

  assign busy = pending || rotor_busy || rotation_done;

  // a theta request comes long after the previous tile's symbols are done
  property request_when_idle;
    @(posedge clk) rotation_request |-> !pending && !rotor_busy && !start;
  endproperty

  assert property (request_when_idle);

endmodule
