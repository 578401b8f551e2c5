module spi_slave (
  input  logic clk,
  input  logic rst,

  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso,

  output logic frame_checked,
  output logic frame_good,
  output logic frame_write,
  output logic [15:0] frame_address,
  output logic [31:0] frame_data,
  output logic frame_done,
  output logic crc_error,
  output logic length_error,

  input  logic status_load,
  input  logic owner,
  input  logic dropped,
  input  logic unmapped,
  input  logic data_load,
  input  logic [31:0] data_value
);

  localparam logic [7:0] COMMAND_WRITE = 8'h57;
  localparam logic [7:0] COMMAND_READ = 8'h52;
  localparam int FRAME_BITS = 112;

  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic bit_in);
    crc_step = {crc[6:0], 1'b0} ^ ((crc[7] ^ bit_in) ? 8'h07 : 8'h00);
  endfunction

  // pin synchronizers
  logic sck_sync, cs_sync, mosi_sync;

  sync_bit #(.STAGES(2)) sck_synchronizer (.clk(clk), .d(sck), .q(sck_sync));
  sync_bit #(.STAGES(2)) cs_synchronizer (.clk(clk), .d(cs_n), .q(cs_sync));
  sync_bit #(.STAGES(2)) mosi_synchronizer (.clk(clk), .d(mosi), .q(mosi_sync));

  // edges
  logic sck_last, cs_last;
  logic active;
  logic sck_rise, sck_fall, cs_fall, cs_rise;

  assign sck_rise = !sck_last && sck_sync;
  assign sck_fall = sck_last && !sck_sync;
  assign cs_fall = cs_last && !cs_sync;
  assign cs_rise = !cs_last && cs_sync;

  // receive and reply state
  logic [6:0] bit_count;
  logic [55:0] header;
  logic [7:0] crc_in, crc_out;
  logic [7:0] status_byte;
  logic [31:0] reply;
  logic [39:0] response;
  logic [5:0] response_index;
  logic response_bit;
  logic [7:0] crc_final;
  logic command_valid;

  assign crc_final = crc_step(crc_in, mosi_sync);
  assign command_valid = header[55:48] == COMMAND_WRITE || header[55:48] == COMMAND_READ;
  assign response = {status_byte, reply};
  assign response_index = 6'(7'd103 - bit_count);
  assign response_bit = response[response_index];

  assign frame_write = header[55:48] == COMMAND_WRITE;
  assign frame_address = header[47:32];
  assign frame_data = header[31:0];

  always_ff @(posedge clk) begin
    frame_checked <= 1'b0;
    frame_done <= 1'b0;
    crc_error <= 1'b0;
    length_error <= 1'b0;

    if (rst) begin
      // a frame already running when the reset ends is ignored up to its end
      sck_last <= 1'b0;
      cs_last <= 1'b0;
      active <= 1'b0;
      bit_count <= '0;
      frame_good <= 1'b0;
      status_byte <= '0;
      reply <= '0;
      miso <= 1'b0;
    end else begin
      sck_last <= sck_sync;
      cs_last <= cs_sync;

      if (cs_rise) begin
        if (active) begin
          frame_done <= frame_good && bit_count == 7'(FRAME_BITS);
          length_error <= bit_count != 7'(FRAME_BITS);
        end
        active <= 1'b0;
        miso <= 1'b0;
      end else if (cs_fall) begin
        active <= 1'b1;
        bit_count <= '0;
        crc_in <= 8'hFF;
        crc_out <= 8'hFF;
        frame_good <= 1'b0;
        status_byte <= '0;
        reply <= '0;
        miso <= 1'b0;
      end else if (active) begin
        if (sck_rise) begin
          if (bit_count < 7'd56)
            header <= {header[54:0], mosi_sync};
          if (bit_count < 7'd64)
            crc_in <= crc_final;
          if (bit_count == 7'd63) begin
            // bytes 0 to 7 followed by their own crc leave a zero remainder
            frame_checked <= 1'b1;
            frame_good <= crc_final == 8'h00 && command_valid;
            crc_error <= !(crc_final == 8'h00 && command_valid);
            status_byte[0] <= !(crc_final == 8'h00 && command_valid);
          end
          if (bit_count != 7'h7F)
            bit_count <= bit_count + 7'd1;
        end

        if (sck_fall) begin
          if (bit_count >= 7'd64 && bit_count < 7'd104) begin
            miso <= response_bit;
            crc_out <= crc_step(crc_out, response_bit);
          end else if (bit_count >= 7'd104 && bit_count < 7'(FRAME_BITS)) begin
            miso <= crc_out[7];
            crc_out <= {crc_out[6:0], 1'b0};
          end else begin
            miso <= 1'b0;
          end
        end

        // reply fields are taken only before their first bit leaves
        if (status_load && bit_count < 7'd68)
          status_byte[3:1] <= {unmapped, dropped, owner};
        if (data_load && bit_count < 7'd72)
          reply <= data_value;
      end
    end
  end

endmodule
