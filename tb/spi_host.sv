`timescale 1ns / 1fs

module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import tb_pkg::*;

  localparam logic [7:0] WRITE = 8'h57;
  localparam logic [7:0] READ = 8'h52;
  localparam int FRAME_BYTES = 14;

  real half_sck = 100.0;
  real select_gap = 400.0;

  logic [7:0] sent [16];
  logic [7:0] received [16];

  // result of the last register frame
  logic [7:0]  last_status;
  logic [31:0] last_data;
  bit          last_miso_ok;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  int  request_bytes = 0;
  int  request_extra_bits = 0;
  bit  request_pending = 0;

  // one process clocks every frame, mode 0, msb first
  initial begin
    forever begin
      wait (request_pending);
      cs_n = 0;
      #(half_sck);
      for (int index = 0; index < request_bytes + (request_extra_bits > 0 ? 1 : 0); index++) begin
        logic [7:0] shift_in;
        int bits;
        bits = index < request_bytes ? 8 : request_extra_bits;
        shift_in = '0;
        for (int bit_index = 7; bit_index > 7 - bits; bit_index--) begin
          mosi = sent[index][bit_index];
          #(half_sck);
          sck = 1;
          shift_in[bit_index] = miso;
          #(half_sck);
          sck = 0;
        end
        received[index] = shift_in;
      end
      #(half_sck);
      cs_n = 1;
      mosi = 0;
      #(select_gap);
      request_pending = 0;
    end
  end

  // extra_bits clocks a partial byte after the whole ones
  task automatic transfer(input int bytes, input int extra_bits = 0);
    request_bytes = bytes;
    request_extra_bits = extra_bits;
    request_pending = 1;
    wait (!request_pending);
  endtask

  function automatic void build(logic [7:0] command, int address, logic [31:0] data);
    for (int index = 0; index < 16; index++)
      sent[index] = '0;
    sent[0] = command;
    sent[1] = address[15:8];
    sent[2] = address[7:0];
    sent[3] = data[31:24];
    sent[4] = data[23:16];
    sent[5] = data[15:8];
    sent[6] = data[7:0];
    sent[7] = crc8(sent, 7);
  endfunction

  // checks the response half of a whole frame
  function automatic void decode();
    logic [7:0] tail [16];
    last_miso_ok = 1;
    for (int index = 0; index < 8; index++)
      if (received[index] != 8'h00)
        last_miso_ok = 0;
    for (int index = 0; index < 5; index++)
      tail[index] = received[8 + index];
    if (crc8(tail, 5) != received[13])
      last_miso_ok = 0;
    last_status = received[8];
    last_data = {received[9], received[10], received[11], received[12]};
  endfunction

  task automatic write(input int address, input logic [31:0] data);
    build(WRITE, address, data);
    transfer(FRAME_BYTES);
    decode();
  endtask

  task automatic read(input int address);
    build(READ, address, '0);
    transfer(FRAME_BYTES);
    decode();
  endtask

  // a frame whose crc byte is wrong
  task automatic write_bad_crc(input int address, input logic [31:0] data);
    build(WRITE, address, data);
    sent[7] ^= 8'h5A;
    transfer(FRAME_BYTES);
    decode();
  endtask

  task automatic read_bad_crc(input int address);
    build(READ, address, '0);
    sent[7] ^= 8'h01;
    transfer(FRAME_BYTES);
    decode();
  endtask

  // a frame with a correct crc over an unknown command
  task automatic bad_command(input logic [7:0] command, input int address, input logic [31:0] data);
    build(command, address, data);
    transfer(FRAME_BYTES);
    decode();
  endtask

  // a write frame cut or padded to another length
  task automatic write_length(input int address, input logic [31:0] data, input int bytes,
                              input int extra_bits = 0);
    build(WRITE, address, data);
    transfer(bytes, extra_bits);
  endtask

endmodule
