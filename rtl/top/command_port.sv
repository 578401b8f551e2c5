module command_port #(
  parameter int WIDTH = 8,
  parameter int ECHO_DELAY = 4
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic src_busy,
  output logic src_dropped,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_valid,
  output logic [WIDTH-1:0] dst_data,
  output logic [1:0] tag_echo
);

  logic arrived;
  logic [WIDTH-1:0] received;

  cdc_handshake #(.WIDTH(WIDTH)) link (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(src_send), .src_send_next(1'b0), .src_data(src_data),
    .src_busy(src_busy), .src_dropped(src_dropped),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(arrived), .dst_data(received));

  // three copies, each loading from the vote on every clock
  logic [2:0] valid_copies;
  logic [2:0][ECHO_DELAY-1:0] delivered_copies;
  logic [2:0][1:0] echo_copies;
  logic [2:0][WIDTH-1:0] staged_copies;
  logic [WIDTH-1:0] staged_next;
  logic [ECHO_DELAY-1:0] delivered_voted, delivered_next;
  logic valid_next;
  logic [1:0] echo_next;

  assign dst_valid = (valid_copies[0] & valid_copies[1]) | (valid_copies[1] & valid_copies[2])
                   | (valid_copies[0] & valid_copies[2]);
  assign delivered_voted = (delivered_copies[0] & delivered_copies[1])
                         | (delivered_copies[1] & delivered_copies[2])
                         | (delivered_copies[0] & delivered_copies[2]);
  assign tag_echo = (echo_copies[0] & echo_copies[1]) | (echo_copies[1] & echo_copies[2])
                  | (echo_copies[0] & echo_copies[2]);
  assign dst_data = (staged_copies[0] & staged_copies[1]) | (staged_copies[1] & staged_copies[2])
                  | (staged_copies[0] & staged_copies[2]);

  // the command is registered before it fans out into the unit, so the reset
  // vote and the handshake stay off the unit's paths. The data are held until
  // the next request, many cycles later.
  assign valid_next = !dst_rst && arrived;

  // the data are staged again with the valid, so that the copies the unit reads sit beside the
  // unit and not at the crossing; the link's data are steady from the clock before the arrival
  assign staged_next = arrived ? received : dst_data;

  // the tag in the top bits is echoed only after the unit has had time to respond,
  // so a snapshot carrying it never shows the state from before the command
  assign delivered_next = dst_rst ? '0 : {delivered_voted[ECHO_DELAY-2:0], dst_valid};
  assign echo_next = dst_rst ? 2'd0 : delivered_voted[ECHO_DELAY-1] ? dst_data[WIDTH-1 -: 2] : tag_echo;

  for (genvar copy = 0; copy < 3; copy++) begin : port_copy
    logic valid;
    logic [ECHO_DELAY-1:0] delivered;
    logic [1:0] echo;
    logic [WIDTH-1:0] staged;

    (* keep *) always_ff @(posedge dst_clk) begin
      valid <= valid_next;
      delivered <= delivered_next;
      echo <= echo_next;
      staged <= staged_next;
    end

    assign valid_copies[copy] = valid;
    assign delivered_copies[copy] = delivered;
    assign echo_copies[copy] = echo;
    assign staged_copies[copy] = staged;
  end

endmodule
