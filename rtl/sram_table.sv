module sram_table #(
  parameter  int WORDS = 1024,
  localparam int BITS  = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            scan_mode,
  input  logic            enable,
  input  logic            write,
  input  logic [BITS-1:0] address,
  input  logic [63:0]     write_data,
  output logic [63:0]     read_data,
  input  logic            bist_select,
  input  logic            bist_enable,
  input  logic            bist_write,
  input  logic [BITS-1:0] bist_address,
  input  logic [63:0]     bist_write_data
);

  logic memory_enable;
  logic bist_memory_enable;

  // scan shift must never reach the array
  assign memory_enable      = enable & ~scan_mode;
  assign bist_memory_enable = bist_enable & ~scan_mode;

  if (WORDS == 512) begin : gen_512
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_select),
      .A_BIST_MEN  (bist_memory_enable),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (~bist_write),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_write_data),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : gen_1024
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_select),
      .A_BIST_MEN  (bist_memory_enable),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (~bist_write),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_write_data),
      .A_BIST_BM   ({64{1'b1}})
    );
  end

  // datasheet: both ports idle in the cycles around a change of the bist select
  property idle_around_bist_select;
    @(posedge clk) disable iff (scan_mode) (bist_select != $past(bist_select)) |->
      (!enable && !bist_enable && !$past(enable) && !$past(bist_enable));
  endproperty

  property idle_after_bist_select;
    @(posedge clk) disable iff (scan_mode) ($past(bist_select) != $past(bist_select, 2)) |->
      (!enable && !bist_enable);
  endproperty

  assert property (idle_around_bist_select);
  assert property (idle_after_bist_select);

endmodule
