// Register ring node with the shadow configuration and the status registers.
module rc_ring_node (
  input          ring_clk,
  input          ring_rst,
  input          scan_en,
  input          ring_in_valid,
  input  [7:0]   ring_in_data,
  output         ring_out_valid,
  output [7:0]   ring_out_data,
  output [132:0] shadow_config,
  input  [63:0]  status
);

  // OPCODES
  localparam [1:0] OP_WRITE    = 2'd1;
  localparam [1:0] OP_READ     = 2'd2;
  localparam [1:0] OP_RESPONSE = 2'd3;

  // REGISTER MAP
  localparam [7:0] ADDR_ID           = 8'h00;
  localparam [7:0] ADDR_WEIGHT0      = 8'h01;
  localparam [7:0] ADDR_WEIGHT1      = 8'h02;
  localparam [7:0] ADDR_QUANT        = 8'h03;
  localparam [7:0] ADDR_BUFFER_SIZE  = 8'h04;
  localparam [7:0] ADDR_TARGET_LEVEL = 8'h05;
  localparam [7:0] ADDR_GAIN         = 8'h06;
  localparam [7:0] ADDR_FULLNESS     = 8'h10;
  localparam [7:0] ADDR_COUNTERS     = 8'h11;

  localparam [31:0] ID_VALUE            = 32'h5243_0002;  // bits 7:0 metal revision
  localparam [31:0] WEIGHT0_RESET       = 32'h1010_1018;
  localparam [31:0] WEIGHT1_RESET       = 32'h1010_100C;
  localparam [8:0]  DEADZONE_RESET      = 9'd171;
  localparam [27:0] BUFFER_SIZE_RESET   = 28'd2000000;
  localparam [27:0] TARGET_LEVEL_RESET  = 28'd1000000;
  localparam [3:0]  GAIN_RESET          = 4'd3;

  // FRAMING
  // Bytes are taken only once the line has been idle for a cycle, so the tail of a packet
  // that started during reset is dropped instead of being parsed as a new packet. An idle
  // cycle in the last reset cycle counts, which lets a packet start right after reset.
  reg       framed;
  reg [2:0] position;                   // byte index inside the packet

  wire accept = ring_in_valid & framed & ~ring_rst;

  always @(posedge ring_clk) begin
    if (ring_rst)
      framed <= ~ring_in_valid;
    else if (!ring_in_valid)
      framed <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst || !accept || position == 3'd5)
      position <= 3'd0;
    else
      position <= position + 3'd1;
  end

  wire byte_header  = accept & (position == 3'd0);
  wire byte_address = accept & (position == 3'd1);
  wire byte_data    = accept & (position >= 3'd2);
  wire byte_last    = accept & (position == 3'd5);

  // HEADER DECODE
  wire [1:0] in_op  = ring_in_data[7:6];
  wire [5:0] in_hop = ring_in_data[5:0];

  wire request   = (in_op == OP_WRITE) | (in_op == OP_READ);
  wire hop_zero  = (in_hop == 6'd0);
  wire [7:0] header_forward = !request ? ring_in_data :
                              hop_zero ? {OP_RESPONSE, 6'd0} :
                              {in_op, in_hop - 6'd1};

  reg execute_write;
  reg execute_read;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      execute_write <= 1'b0;
      execute_read  <= 1'b0;
    end else if (byte_header) begin
      execute_write <= hop_zero & (in_op == OP_WRITE);
      execute_read  <= hop_zero & (in_op == OP_READ);
    end
  end

  // ADDRESS
  wire       address_clk;
  reg  [7:0] address;

  rc_clock_gate u_address_gate (
    .clk       (ring_clk),
    .enable    (byte_address),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk) begin
    address <= ring_in_data;
  end

  // DATA BUFFER
  // Writes collect bytes 2 to 4 here. Reads load bytes 1 to 3 of the register at byte 2,
  // so a status register that changes during the response is still returned whole.
  wire        buffer_clk;
  reg  [23:0] data_buffer;
  reg  [31:0] read_value;

  wire buffer_enable = accept & (position >= 3'd2) & (position <= 3'd4) & (execute_write | execute_read);

  rc_clock_gate u_buffer_gate (
    .clk       (ring_clk),
    .enable    (buffer_enable),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (execute_write)
      data_buffer <= {ring_in_data, data_buffer[23:8]};
    else if (position == 3'd2)
      data_buffer <= read_value[31:8];
    else
      data_buffer <= {8'h00, data_buffer[23:8]};
  end

  // WRITE STROBES
  wire [31:0] write_value = {ring_in_data, data_buffer};
  wire        write_now   = byte_last & execute_write;

  wire write_weight0      = write_now & (address == ADDR_WEIGHT0);
  wire write_weight1      = write_now & (address == ADDR_WEIGHT1);
  wire write_quant        = write_now & (address == ADDR_QUANT);
  wire write_buffer_size  = write_now & (address == ADDR_BUFFER_SIZE);
  wire write_target_level = write_now & (address == ADDR_TARGET_LEVEL);
  wire write_gain         = write_now & (address == ADDR_GAIN);

  // SHADOW REGISTERS
  wire weight0_clk;
  wire weight1_clk;
  wire quant_clk;
  wire buffer_size_clk;
  wire target_level_clk;
  wire gain_clk;

  reg [31:0] weight0;
  reg [31:0] weight1;
  reg [8:0]  deadzone;
  reg [27:0] buffer_size;
  reg [27:0] target_level;
  reg [3:0]  gain_shift;

  rc_clock_gate u_weight0_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | write_weight0),
    .scan_en   (scan_en),
    .gated_clk (weight0_clk)
  );

  rc_clock_gate u_weight1_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | write_weight1),
    .scan_en   (scan_en),
    .gated_clk (weight1_clk)
  );

  rc_clock_gate u_quant_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | write_quant),
    .scan_en   (scan_en),
    .gated_clk (quant_clk)
  );

  rc_clock_gate u_buffer_size_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | write_buffer_size),
    .scan_en   (scan_en),
    .gated_clk (buffer_size_clk)
  );

  rc_clock_gate u_target_level_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | write_target_level),
    .scan_en   (scan_en),
    .gated_clk (target_level_clk)
  );

  rc_clock_gate u_gain_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | write_gain),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always @(posedge weight0_clk) begin
    if (ring_rst)
      weight0 <= WEIGHT0_RESET;
    else
      weight0 <= write_value;
  end

  always @(posedge weight1_clk) begin
    if (ring_rst)
      weight1 <= WEIGHT1_RESET;
    else
      weight1 <= write_value;
  end

  always @(posedge quant_clk) begin
    if (ring_rst)
      deadzone <= DEADZONE_RESET;
    else
      deadzone <= write_value[8:0];
  end

  always @(posedge buffer_size_clk) begin
    if (ring_rst)
      buffer_size <= BUFFER_SIZE_RESET;
    else
      buffer_size <= write_value[27:0];
  end

  always @(posedge target_level_clk) begin
    if (ring_rst)
      target_level <= TARGET_LEVEL_RESET;
    else
      target_level <= write_value[27:0];
  end

  always @(posedge gain_clk) begin
    if (ring_rst)
      gain_shift <= GAIN_RESET;
    else
      gain_shift <= write_value[3:0];
  end

  assign shadow_config = {gain_shift, target_level, buffer_size, deadzone, weight1, weight0};

  // READ MUX
  always @(*) begin
    case (address)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_WEIGHT0:      read_value = weight0;
      ADDR_WEIGHT1:      read_value = weight1;
      ADDR_QUANT:        read_value = {23'd0, deadzone};
      ADDR_BUFFER_SIZE:  read_value = {4'd0, buffer_size};
      ADDR_TARGET_LEVEL: read_value = {4'd0, target_level};
      ADDR_GAIN:         read_value = {28'd0, gain_shift};
      ADDR_FULLNESS:     read_value = status[31:0];
      ADDR_COUNTERS:     read_value = status[63:32];
      default:           read_value = 32'd0;
    endcase
  end

  // FORWARDING
  reg       out_valid;
  reg [7:0] out_data;

  wire [7:0] response_byte = (position == 3'd2) ? read_value[7:0] : data_buffer[7:0];

  always @(posedge ring_clk) begin
    out_valid <= accept;
    if (!accept)
      out_data <= 8'h00;
    else if (byte_header)
      out_data <= header_forward;
    else if (byte_data && execute_read)
      out_data <= response_byte;
    else
      out_data <= ring_in_data;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_data;

endmodule
