module nc_accumulator #(
  parameter int UNIT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic cancel,
  input  logic clear,
  input  logic drift_load,
  input  logic [7:0] block,
  input  logic [7:0] blocks,
  output logic ready,
  input  logic update,
  input  logic [7:0] lane,
  input  logic [3:0] bin,
  input  logic [23:0] magnitude,
  input  logic scan_read,
  input  logic [7:0] scan_cell,
  input  logic [3:0] scan_bin,
  output logic scan_valid,
  output logic [31:0] scan_data
);
  import acq_pkg::*;

  localparam int GROUPS = UNIT_BINS / 2;
  localparam int FIRST_WEIGHT = 2 * UNIT_BINS * UNIT - (BINS - 1);

  typedef struct packed {
    logic [2:0] group;
    logic [8:0] offset;
  } address_t;
  typedef logic signed [15:0] product_t;
  typedef logic signed [25:0] scaled_t;

  // constant products as shifts and adds, which keeps them out of the DSP blocks
  function automatic scaled_t times_constant(input scaled_t value, input int weight);
    scaled_t sum;
    int magnitude_weight;
    sum = '0;
    magnitude_weight = weight < 0 ? -weight : weight;
    for (int i = 0; i < 12; i++) begin
      if (magnitude_weight[i]) sum = sum + (value <<< i);
    end
    return weight < 0 ? -sum : sum;
  endfunction

  // clear and drift table
  logic clearing;
  logic loading;
  logic [8:0] clear_address;
  logic load_start;
  logic [3:0] load_index;
  logic signed [9:0] centred;
  logic signed [9:0] drift_step;
  product_t drift_product;
  logic table_write;
  logic [3:0] table_index;
  scaled_t drift_scaled;
  scaled_t drift_rounded;
  logic signed [4:0] drift [UNIT_BINS];

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      clearing <= 1'b0;
      loading <= 1'b0;
      load_start <= 1'b0;
      table_write <= 1'b0;
    end else begin
      load_start <= drift_load;
      table_write <= loading && !load_start;
      if (clear) begin
        clearing <= 1'b1;
      end else if (clear_address == '1) begin
        clearing <= 1'b0;
      end
      if (drift_load) begin
        loading <= 1'b1;
      end else if (!load_start && load_index == 4'(UNIT_BINS - 1)) begin
        loading <= 1'b0;
      end
    end
  end

  // every cell is zeroed at the pass start instead of being written by block 0, so a cell that misses
  // a block because its source lane lies outside the window holds the sum of the blocks it did receive
  always_ff @(posedge clk) begin
    if (clear) begin
      clear_address <= '0;
    end else begin
      clear_address <= clear_address + 1'b1;
    end
  end

  // (2k - K + 1)(2b - 39) for the unit's bins, one bin a clock
  always_ff @(posedge clk) begin
    if (drift_load) begin
      centred <= 10'({block, 1'b0}) - 10'(blocks) + 10'sd1;
    end
    if (load_start) begin
      drift_step <= centred <<< 1;
      drift_product <= product_t'(times_constant(scaled_t'(centred), FIRST_WEIGHT));
      load_index <= '0;
    end else if (loading) begin
      drift_scaled <= times_constant(scaled_t'(drift_product), DRIFT_SCALE);
      table_index <= load_index;
      drift_product <= drift_product + product_t'(drift_step);
      load_index <= load_index + 1'b1;
    end
    if (table_write) begin
      drift[table_index] <= 5'(drift_rounded >>> 20);
    end
  end

  assign drift_rounded = scaled_t'(1 << 19) - drift_scaled;
  assign ready = !clearing && !loading && !table_write;

  // cell update, read three clocks before its write
  logic update_read;
  address_t update_address;
  logic [23:0] update_magnitude;
  logic update_add;
  address_t add_address;
  logic [23:0] add_magnitude;
  logic update_sum;
  address_t sum_address;
  logic [23:0] sum_magnitude;
  logic update_write;
  address_t write_address;
  logic [CELL_WIDTH-1:0] write_sum;
  logic [CELL_WIDTH-1:0] cell_stored;
  logic signed [9:0] target_cell;

  assign target_cell = 10'(lane) - 10'(drift[bin]);

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      update_read <= 1'b0;
      update_add <= 1'b0;
      update_sum <= 1'b0;
      update_write <= 1'b0;
    end else begin
      update_read <= update && target_cell >= 0 && target_cell < 10'sd256;
      update_add <= update_read;
      update_sum <= update_add;
      update_write <= update_sum;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= {bin[3:1], bin[0], target_cell[7:0]};
    update_magnitude <= magnitude;
    add_address <= update_address;
    add_magnitude <= update_magnitude;
    sum_address <= add_address;
    sum_magnitude <= add_magnitude;
    write_address <= sum_address;
    write_sum <= cell_stored + CELL_WIDTH'(sum_magnitude);
  end

  // cell memory, two bins a group
  address_t read_address;
  logic read_enable;
  logic [2:0] read_group_d;
  logic [GROUPS-1:0] read_select;
  logic [CELL_WIDTH-1:0] read_data [GROUPS];
  logic [CELL_WIDTH-1:0] group_data [GROUPS];

  assign read_address = scan_read ? {scan_bin[3:1], scan_bin[0], scan_cell} : update_address;
  assign read_enable = scan_read || update_read;

  for (genvar g = 0; g < GROUPS; g++) begin : cell_group
    bank_ram #(.WIDTH(CELL_WIDTH), .DEPTH(512)) bank (
      .clk(clk),
      .write(clearing || (update_write && write_address.group == 3'(g))),
      .write_address(clearing ? clear_address : write_address.offset),
      .write_data(clearing ? '0 : write_sum),
      .read(read_enable && read_address.group == 3'(g)),
      .read_address(read_address.offset),
      .read_data(read_data[g])
    );
  end

  // block ram outputs are registered before the group select
  always_ff @(posedge clk) begin
    read_group_d <= read_address.group;
    for (int g = 0; g < GROUPS; g++) begin
      group_data[g] <= read_data[g];
    end
  end

  // the select is registered one-hot, so the group select before the adder is a two-level and-or.
  // Every unit keeps its own select, because the units step through the same bins and a merged
  // select would be routed across all four
  (* keep *) always_ff @(posedge clk) begin
    read_select[0] <= read_group_d == '0 || read_group_d >= 3'(GROUPS);
    for (int g = 1; g < GROUPS; g++)
      read_select[g] <= read_group_d == 3'(g);
  end

  always_comb begin
    cell_stored = '0;
    for (int g = 0; g < GROUPS; g++)
      cell_stored |= group_data[g] & {CELL_WIDTH{read_select[g]}};
  end

  // scan port
  logic [2:0] scan_line;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      scan_line <= '0;
    end else begin
      scan_line <= {scan_line[1:0], scan_read};
    end
  end

  assign scan_valid = scan_line[2];

  always_ff @(posedge clk) begin
    scan_data <= cell_stored;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(scan_read && update_read)) else $error("cell read collision");
      assert (!(update_write && update_read && write_address == update_address)) else $error("cell update hazard");
      assert (!(update_add && update_read && add_address == update_address)) else $error("cell update hazard");
      assert (!(update_sum && update_read && sum_address == update_address)) else $error("cell update hazard");
      assert (!(update && !ready)) else $error("update before drift table");
    end
  end
`endif

endmodule
