module cdc_handshake #(
  parameter int WIDTH = 1,
  parameter bit SEND_AHEAD = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic             src_send_next,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_dropped,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  function automatic logic [WIDTH-1:0] vote(input logic [2:0][WIDTH-1:0] copies);
    return (copies[0] & copies[1]) | (copies[1] & copies[2]) | (copies[0] & copies[2]);
  endfunction

  function automatic logic vote_bit(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[1] & copies[2]) | (copies[0] & copies[2]);
  endfunction

  // three copies of each side, every copy crossing through its own synchronizer
  logic [2:0] request_copies, check_copies, dropped_copies, acknowledge_src_copies, taken_src_copies;
  logic [2:0][WIDTH-1:0] payload_copies;
  logic [2:0] request_dst_copies, seen_copies, acknowledge_copies, taken_copies;
  logic [2:0][WIDTH-1:0] received_copies;

  // source side
  logic src_request, src_check, src_acknowledge, src_taken, src_load, src_take;
  logic src_request_next, src_check_next, src_dropped_next;
  logic [WIDTH-1:0] src_payload;

  assign src_request = vote_bit(request_copies);
  assign src_check = vote_bit(check_copies);
  assign src_acknowledge = vote_bit(acknowledge_src_copies);
  assign src_taken = vote_bit(taken_src_copies);
  assign src_payload = vote(payload_copies);

  assign src_busy = src_rst | src_request | src_check | src_acknowledge;
  assign src_dropped = vote_bit(dropped_copies);
  assign src_load = src_send && !src_busy;

  assign src_request_next = src_load | (src_request & ~src_acknowledge);
  assign src_check_next = !src_rst && src_request && src_acknowledge;
  assign src_dropped_next = !src_rst && src_check && !src_taken;

  // the payload also follows a send refused while busy but with no request in flight, which
  // nothing takes, since the destination takes it only on a rising request. This keeps the
  // synchronized acknowledge off the select of every payload bit.
  assign src_take = src_send && !src_request;

  // destination side, every copy loading from the voted synchronizer outputs
  logic dst_requested, dst_seen, dst_acknowledge, dst_taken, dst_arrival, dst_delivery;
  logic dst_taken_next;
  logic [WIDTH-1:0] dst_received_next;

  assign dst_requested = vote_bit(request_dst_copies);
  assign dst_seen = vote_bit(seen_copies);
  assign dst_acknowledge = vote_bit(acknowledge_copies);
  assign dst_taken = vote_bit(taken_copies);
  assign dst_data = vote(received_copies);

  assign dst_arrival = dst_requested && !dst_seen && !dst_acknowledge;
  assign dst_delivery = dst_seen && !dst_acknowledge;
  assign dst_valid = dst_delivery & ~dst_rst;
  assign dst_taken_next = dst_delivery ? !dst_rst : dst_taken;

  // the payload is held while requested, so its vote changes in no clock that takes it, and a
  // repaired copy leaves the vote steady
  assign dst_received_next = dst_arrival ? src_payload : dst_data;

  // the handshake itself is never reset, so a request always runs to its
  // acknowledge and is neither torn nor delivered twice. A destination in reset
  // still answers and reports the request as not taken.
  for (genvar copy = 0; copy < 3; copy++) begin : source_copy
    // verilator lint_off PROCASSINIT
    logic request = 1'b0;
    // verilator lint_on PROCASSINIT
    logic check, dropped, take;
    logic [WIDTH-1:0] payload;

    // with SEND_AHEAD the sender gives the next value of its send, and each copy registers its
    // take a clock ahead, so that no vote stands in front of the select of the payload
    if (SEND_AHEAD) begin : ahead
      // verilator lint_off PROCASSINIT
      logic take_ahead = 1'b0;
      // verilator lint_on PROCASSINIT

      (* keep *) always_ff @(posedge src_clk)
        take_ahead <= src_send_next && !src_request_next;

      assign take = take_ahead;
    end else begin : plain
      assign take = src_take;
    end

    (* keep *) always_ff @(posedge src_clk) begin
      request <= src_request_next;
      check <= src_check_next;
      dropped <= src_dropped_next;
      payload <= take ? src_data : src_payload;
    end

    sync_bit acknowledge_sync (.clk(src_clk), .d(acknowledge_copies[copy]), .q(acknowledge_src_copies[copy]));
    sync_bit taken_sync (.clk(src_clk), .d(taken_copies[copy]), .q(taken_src_copies[copy]));

    assign request_copies[copy] = request;
    assign check_copies[copy] = check;
    assign dropped_copies[copy] = dropped;
    assign payload_copies[copy] = payload;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : destination_copy
    // verilator lint_off PROCASSINIT
    logic acknowledge = 1'b0;
    logic taken = 1'b0;
    // verilator lint_on PROCASSINIT
    logic seen;
    logic [WIDTH-1:0] received;

    sync_bit request_sync (.clk(dst_clk), .d(request_copies[copy]), .q(request_dst_copies[copy]));

    (* keep *) always_ff @(posedge dst_clk) begin
      seen <= dst_requested;
      acknowledge <= dst_seen;
      taken <= dst_taken_next;
    end

    (* keep, cdc = "held" *) always_ff @(posedge dst_clk)
      received <= dst_received_next;

    assign seen_copies[copy] = seen;
    assign acknowledge_copies[copy] = acknowledge;
    assign taken_copies[copy] = taken;
    assign received_copies[copy] = received;
  end

endmodule
