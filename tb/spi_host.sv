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

  // frames with each edge at its own time (ns)

  // mosi carries each bit only from setup_time before its rising sck edge to hold_time after it. In
  // between it shows the inverse of the bit before and then of the bit after, so a sample outside the
  // window takes a wrong bit.
  real high_time = 100.0;
  real period = 200.0;
  real setup_time = 100.0;
  real hold_time = 100.0;
  real lead_time = 100.0;
  real lag_time = 100.0;
  bit  sck_high_at_end = 0;

  logic [7:0] shaped_sent [32];
  logic [7:0] shaped_received [32];

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  function automatic logic shaped_bit(int index);
    return shaped_sent[index / 8][7 - index % 8];
  endfunction

  // one cs_n low period of the given bytes, returning when cs_n and sck are back at rest
  task automatic shaped_transfer(input int bytes);
    realtime start;
    int bits;
    bits = 8 * bytes;
    start = $realtime;
    mosi = !shaped_bit(0);
    cs_n = 0;
    fork
      begin
        for (int index = 0; index < bits; index++) begin
          realtime rise;
          rise = start + lead_time + index * period;
          wait_until(rise);
          shaped_received[index / 8][7 - index % 8] = miso;
          sck = 1;
          if (index < bits - 1 || !sck_high_at_end) begin
            wait_until(rise + high_time);
            sck = 0;
          end
        end
      end

      begin
        for (int index = 0; index < bits; index++) begin
          realtime rise;
          rise = start + lead_time + index * period;
          wait_until(rise - setup_time);
          mosi = shaped_bit(index);
          wait_until(rise + hold_time);
          mosi = !shaped_bit(index);
          if (index < bits - 1) begin
            wait_until(rise + 0.5 * (hold_time + period - setup_time));
            mosi = !shaped_bit(index + 1);
          end
        end
      end

      begin
        wait_until(start + lead_time + (bits - 1) * period + lag_time);
        cs_n = 1;
      end
    join

    // sck kept high over the rising cs_n edge falls lead_time later, so the port sees cs_n first
    if (sck_high_at_end) begin
      #(lead_time);
      sck = 0;
    end
    mosi = 0;
  endtask

  // the response of a whole shaped frame, as decode() takes it
  function automatic void shaped_decode();
    for (int index = 0; index < 16; index++)
      received[index] = shaped_received[index];
    decode();
  endfunction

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
