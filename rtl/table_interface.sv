module table_interface #(
  parameter  int WORDS = 1024,
  localparam int BITS  = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,
  input  logic            scan_en,

  input  logic            access_valid,
  input  logic            access_write,
  input  logic [BITS-1:0] access_address,
  input  logic [63:0]     access_data,
  output logic [63:0]     read_data,

  input  logic            bist_select,
  input  logic            bist_active,
  input  logic            bist_write,
  input  logic [10:0]     bist_address,
  input  logic            bist_data,
  input  logic            bist_compare,
  input  logic            bist_expect,
  input  logic            bist_clear,
  output logic            bist_fail
);

  logic        select_q;
  logic        select_last;
  logic        select_before;
  logic        clear_q;
  logic        active_q;
  logic        write_q;
  logic [BITS-1:0] address_q;
  logic        data_q;
  logic        compare_q;
  logic        expect_q;
  logic        read_checked;
  logic        check_pending;

  logic        memory_enable;
  logic        memory_write;
  logic        clock_enable;
  logic        gated_clk;
  logic        collar_enable;
  logic        collar_clk;
  logic        capture_clk;
  logic [63:0] macro_data;
  logic        read_issued;
  logic        mismatch;

  // collar bus
  // select and clear have no core reset. a core reset in a run must not
  // lower A_BIST_EN right after a bist access, and the tap reset must still
  // clear the fail flag while rst_n is low.
  always_ff @(posedge clk) begin
    select_q      <= bist_select;
    select_last   <= select_q;
    select_before <= select_last;
    clear_q       <= bist_clear;
  end

  // the table takes part only at the march addresses below its size
  // the collar registers are clocked only in the window around a bist
  // select, whose last cycles load an idle bus
  assign collar_enable = bist_select | select_q | select_last | select_before;

  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (collar_enable),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      write_q   <= 1'b0;
      address_q <= '0;
      data_q    <= 1'b0;
      compare_q <= 1'b0;
      expect_q  <= 1'b0;
    end else begin
      active_q  <= bist_active & (bist_address[10:BITS] == '0);
      write_q   <= bist_write;
      address_q <= bist_address[BITS-1:0];
      data_q    <= bist_data;
      compare_q <= bist_compare;
      expect_q  <= bist_expect;
    end
  end

  // functional gating
  assign memory_enable = access_valid & ~select_q;
  assign memory_write  = access_write & memory_enable;

  // the macro clock also runs, with both ports idle, in the cycles before,
  // at and after each change of A_BIST_EN
  assign clock_enable  = access_valid | bist_select | select_q | select_last | select_before;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  sram_table #(
    .WORDS (WORDS)
  ) u_sram (
    .clk             (gated_clk),
    .scan_mode       (scan_mode),
    .enable          (memory_enable),
    .write           (memory_write),
    .address         (access_address),
    .write_data      (access_data),
    .read_data       (macro_data),
    .bist_select     (select_q),
    .bist_enable     (active_q),
    .bist_write      (write_q),
    .bist_address    (address_q),
    .bist_write_data ({64{data_q}})
  );

  // read-data capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      read_checked  <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      read_issued   <= (memory_enable & ~access_write) | (active_q & ~write_q);
      read_checked  <= active_q & ~write_q;
      check_pending <= read_checked;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // compare and sticky fail
  assign mismatch = |(read_data ^ {64{expect_q}});

  always_ff @(posedge clk) begin
    if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare_q && check_pending && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // a stopped collar holds an idle bus, so its held address and data reach
  // neither the macro nor the fail flag
  property collar_idle_while_stopped;
    @(posedge clk) disable iff (!rst_n || scan_mode)
      !collar_enable |-> (!bist_active && !bist_compare && !active_q && !compare_q);
  endproperty

  assert property (collar_idle_while_stopped);

endmodule
