module result_map (
  input  logic clk,
  input  logic rst,
  input  logic counter_rst,
  input  logic clear,
  input  logic write,
  input  logic [8:0] write_entry,
  input  logic [95:0] write_data,
  input  logic read,
  input  logic [8:0] read_entry,
  input  logic [1:0] read_word,
  output logic read_valid,
  output logic [31:0] read_data,
  output logic [15:0] corrected_count,
  output logic [15:0] uncorrectable_count
);
  import acq_pkg::*;

  localparam int DATA_BITS = 96;
  localparam int CODE_BITS = 104;

  // encode
  logic [CODE_BITS-1:0] write_code;
  logic [CODE_BITS-1:0] stored_code;
  logic [8:0] stored_entry;
  logic store;

  secded_encode #(.DATA_BITS(DATA_BITS)) encoder (
    .data(write_data),
    .code(write_code)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      store <= 1'b0;
    end else begin
      store <= write;
    end
  end

  always_ff @(posedge clk) begin
    stored_code <= write_code;
    stored_entry <= write_entry;
  end

  // clear sweep; the code word of all-zero data is itself all zeros, so a cleared entry decodes clean
  logic clearing;
  logic [8:0] clear_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else if (clear) begin
      clearing <= 1'b1;
    end else if (clearing && !store && clear_entry == 9'(MAP_ENTRIES - 1)) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      clear_entry <= '0;
    else if (clearing && !store)
      clear_entry <= clear_entry + 9'd1;
  end

  // host read request, served in a clock without a store or clear write
  logic busy;
  logic pending;
  logic [8:0] pending_entry;
  logic [1:0] pending_word;
  logic fetch;
  logic [1:0] fetch_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      fetch <= 1'b0;
    end else begin
      pending <= read || (pending && busy);
      fetch <= pending && !busy;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      pending_entry <= read_entry;
      pending_word <= read_word;
    end
    if (pending && !busy) begin
      fetch_word <= pending_word;
    end
  end

  // slices of at most 18 bits map to one block ram port each, which leaves the other port to the scrubber
  localparam int SLICE_BITS = 18;
  localparam int SLICES = (CODE_BITS + SLICE_BITS - 1) / SLICE_BITS;

  logic [8:0] port_entry;
  logic [CODE_BITS-1:0] port_code;
  logic [CODE_BITS-1:0] port_write_code;

  assign busy = store || clearing;
  assign port_entry = store ? stored_entry : clearing ? clear_entry : pending_entry;
  assign port_write_code = store ? stored_code : '0;

  for (genvar k = 0; k < SLICES; k++) begin : slice
    localparam int LOW = SLICE_BITS * k;
    localparam int WIDTH = CODE_BITS - LOW < SLICE_BITS ? CODE_BITS - LOW : SLICE_BITS;

    single_port_ram #(.WIDTH(WIDTH), .DEPTH(MAP_ENTRIES)) entries (
      .clk(clk),
      .write(busy),
      .read(pending),
      .address(port_entry),
      .write_data(port_write_code[LOW +: WIDTH]),
      .read_data(port_code[LOW +: WIDTH])
    );
  end

  // decode
  logic decode;
  logic [1:0] decode_word;
  logic [CODE_BITS-1:0] decode_code;
  logic [DATA_BITS-1:0] decoded;
  logic corrected;
  logic uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode <= 1'b0;
    end else begin
      decode <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    decode_word <= fetch_word;
    decode_code <= port_code;
  end

  secded_decode #(.DATA_BITS(DATA_BITS)) decoder (
    .code(decode_code),
    .data(decoded),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= decode;

    if (counter_rst) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else if (!rst) begin
      if (decode && corrected && corrected_count != '1) begin
        corrected_count <= corrected_count + 1'b1;
      end
      if (decode && uncorrectable && uncorrectable_count != '1) begin
        uncorrectable_count <= uncorrectable_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (decode_word)
      2'd0: read_data <= decoded[31:0];
      2'd1: read_data <= decoded[63:32];
      2'd2: read_data <= decoded[95:64];
      default: read_data <= {30'd0, uncorrectable, corrected};
    endcase
  end

endmodule
