module link_sender (
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic send,
  input  logic busy,
  input  logic dropped,
  output logic pending,
  output logic delivered,
  output logic lost
);

  typedef enum logic [1:0] {IDLE, WAIT_FREE, REQUESTED, ACKNOWLEDGE} phase_t;

  phase_t phase;

  assign pending = phase != IDLE;

  always_ff @(posedge clk) begin
    send <= 1'b0;
    delivered <= 1'b0;
    lost <= 1'b0;

    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:
          if (start)
            phase <= WAIT_FREE;

        WAIT_FREE:
          if (!busy) begin
            send <= 1'b1;
            phase <= REQUESTED;
          end

        // busy may follow send by a cycle, so wait to see it rise before waiting for it to fall
        REQUESTED:
          if (dropped) begin
            lost <= 1'b1;
            phase <= IDLE;
          end else if (busy && !send) begin
            phase <= ACKNOWLEDGE;
          end

        ACKNOWLEDGE:
          if (dropped) begin
            lost <= 1'b1;
            phase <= IDLE;
          end else if (!busy) begin
            delivered <= 1'b1;
            phase <= IDLE;
          end

        default:
          phase <= IDLE;
      endcase
    end
  end

endmodule
