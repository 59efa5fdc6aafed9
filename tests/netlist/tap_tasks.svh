// tms and tdi change on the falling edge of tck, tdo is read on the rising edge
task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_move(input logic tms_value);
  logic ignored;
  tap_clock(tms_value, 1'b0, ignored);
endtask

// Test-Logic-Reset, then Run-Test/Idle
task automatic tap_reset();
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

// a chained scan leaves Update-DR for Select-DR-Scan, so that the next DR scan captures two tck
// edges after the update, the least that the TAP allows
task automatic tap_shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                         input bit chained = 1'b0);
  data_out = 'x;
  for (int bit_index = 0; bit_index < length; bit_index++)
    tap_clock(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);

  // Update, then Run-Test/Idle or Select-DR-Scan
  tap_move(1'b1);
  tap_move(chained);
endtask

task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic [31:0] shifted;
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  tap_shift(4, 32'(code), shifted);
  captured = shifted[3:0];
endtask

task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                        input bit chained = 1'b0);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  tap_shift(length, data_in, data_out, chained);
endtask

// the next DR scan after a chained one, from Select-DR-Scan
task automatic tap_data_next(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                             input bit chained = 1'b0);
  tap_move(1'b0);
  tap_move(1'b0);
  tap_shift(length, data_in, data_out, chained);
endtask
