module table_control #(
  parameter  int WORDS = 1024,
  localparam int BITS  = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            beat_valid,
  input  logic [6:0]      beat_index,
  input  logic [9:0]      beat_carrier,

  input  logic            config_valid,
  input  logic [9:0]      config_carrier,
  input  logic [63:0]     config_word,

  input  logic            writeback_valid,
  input  logic [9:0]      writeback_carrier,
  input  logic [63:0]     writeback_word,

  output logic            table_valid,
  output logic [63:0]     table_word,
  output logic            table_ready,

  input  logic            bist_hold,
  input  logic            table_clear_request,
  input  logic            ingress_idle,
  output logic            table_idle,

  output logic            access_valid,
  output logic            access_write,
  output logic [BITS-1:0] access_address,
  output logic [63:0]     access_data,
  input  logic [63:0]     read_data
);

  localparam logic [BITS-1:0] LAST_ADDRESS = BITS'(WORDS - 1);

  logic       clearing;
  logic       clearing_next;
  logic [BITS-1:0] clear_address;
  logic [BITS-1:0] clear_address_next;
  logic       clear_write;
  logic       clear_write_next;
  logic       tile_read;
  logic       read_issued;

  // clear sequence
  // a clear pauses while the memory test holds the table, and a clear
  // request starts it again from address 0
  always_comb begin
    clearing_next      = clearing;
    clear_address_next = clear_address;
    if (table_clear_request) begin
      clearing_next      = 1'b1;
      clear_address_next = '0;
    end else if (clear_write) begin
      clear_address_next = clear_address + BITS'(1);
      if (clear_address == LAST_ADDRESS) begin
        clearing_next = 1'b0;
      end
    end
  end

  assign clear_write_next = clearing_next && !bist_hold;

  // ready in the cycle of the last clear write, so in_ready rises right after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      clear_write   <= 1'b0;
      table_ready   <= 1'b0;
    end else begin
      clearing      <= clearing_next;
      clear_address <= clear_address_next;
      clear_write   <= clear_write_next;
      table_ready   <= !bist_hold && (!clearing_next || (clear_write_next && clear_address_next == LAST_ADDRESS));
    end
  end

  // table request
  // the read at beat 0 goes to the macro in the cycle of the beat bus, which
  // gives table_valid at cycle 3, and the packet schedule keeps the four
  // sources apart, so the merge needs no arbitration
  assign tile_read = beat_valid && (beat_index == 7'd0);

  assign access_valid = clear_write || config_valid || writeback_valid || tile_read;
  assign access_write = clear_write || config_valid || writeback_valid;
  assign access_data  = ({64{config_valid}} & config_word) | ({64{writeback_valid}} & writeback_word);

  always_comb begin
    if (clear_write) begin
      access_address = clear_address;
    end else if (config_valid) begin
      access_address = config_carrier[BITS-1:0];
    end else if (writeback_valid) begin
      access_address = writeback_carrier[BITS-1:0];
    end else begin
      access_address = beat_carrier[BITS-1:0];
    end
  end

  // table word
  // the capture register of the table interface loads on reads only, so it
  // holds the word until the next tile start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      read_issued <= tile_read;
      table_valid <= read_issued;
    end
  end

  assign table_word = read_data;

  // idle for the memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_idle <= 1'b0;
    end else begin
      table_idle <= ingress_idle && !access_valid && !read_issued && (!clearing || bist_hold);
    end
  end

  property single_request;
    @(posedge clk) disable iff (!rst_n)
      !(clear_write && (config_valid || writeback_valid || tile_read)) &&
      !(config_valid && (writeback_valid || tile_read)) &&
      !(writeback_valid && tile_read);
  endproperty

  // the address drops the carrier's high bits, so every carrier that reaches the table must fit it
  property carrier_in_table;
    @(posedge clk) disable iff (!rst_n)
      !(config_valid && 11'(config_carrier) >= 11'(WORDS)) &&
      !(writeback_valid && 11'(writeback_carrier) >= 11'(WORDS)) &&
      !(tile_read && 11'(beat_carrier) >= 11'(WORDS));
  endproperty

  property clear_under_hold;
    @(posedge clk) disable iff (!rst_n) table_clear_request |-> (bist_hold || $past(bist_hold));
  endproperty

  assert property (single_request);
  assert property (clear_under_hold);
  assert property (carrier_in_table);

endmodule
