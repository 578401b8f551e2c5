module peak_search (
  input  logic clk,
  input  logic rst,
  input  logic cancel,
  input  logic start,
  output logic scan_read,
  output logic [7:0] scan_cell,
  output logic [3:0] scan_bin,
  input  logic scan_valid,
  input  logic [31:0] scan_data [4],
  output logic done,
  output logic [31:0] peak,
  output logic [7:0] peak_cell,
  output logic [5:0] peak_bin,
  output logic [47:0] floor
);
  import acq_pkg::*;

  localparam logic [7:0] FIRST_CELL = 8'(GUARD_LANES);
  localparam logic [7:0] LAST_CELL = 8'(LANES - GUARD_LANES - 1);
  localparam logic [3:0] LAST_BIN = 4'(UNIT_BINS - 1);

  typedef struct packed {
    logic [CELL_WIDTH-1:0] value;
    logic [1:0] unit;
  } candidate_t;

  // read order by cell, then bin within each unit
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      scan_read <= 1'b0;
    end else if (start) begin
      scan_read <= 1'b1;
    end else if (scan_read && scan_cell == LAST_CELL && scan_bin == LAST_BIN) begin
      scan_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scan_cell <= FIRST_CELL;
      scan_bin <= '0;
    end else if (scan_bin == LAST_BIN) begin
      scan_cell <= scan_cell + 1'b1;
      scan_bin <= '0;
    end else begin
      scan_bin <= scan_bin + 1'b1;
    end
  end

  // position of the returning data
  logic [7:0] cell_a;
  logic [3:0] bin_a;

  always_ff @(posedge clk) begin
    if (start) begin
      cell_a <= FIRST_CELL;
      bin_a <= '0;
    end else if (scan_valid) begin
      if (bin_a == LAST_BIN) begin
        cell_a <= cell_a + 1'b1;
        bin_a <= '0;
      end else begin
        bin_a <= bin_a + 1'b1;
      end
    end
  end

  // pairwise maximum and sum, lower unit wins a tie
  function automatic candidate_t larger(input candidate_t low, input candidate_t high);
    return high.value > low.value ? high : low;
  endfunction

  function automatic logic [5:0] unit_base(input logic [1:0] unit);
    case (unit)
      2'd0: return 6'd0;
      2'd1: return 6'(UNIT_BINS);
      2'd2: return 6'(2 * UNIT_BINS);
      default: return 6'(3 * UNIT_BINS);
    endcase
  endfunction

  logic valid_b, valid_c;
  logic last_b, last_c;
  logic [7:0] cell_b, cell_c;
  logic [3:0] bin_b;
  logic [5:0] bin_c;
  candidate_t lower_b, upper_b, winner_b;
  logic [CELL_WIDTH-1:0] best_c;
  logic [CELL_WIDTH:0] lower_sum, upper_sum;
  logic [CELL_WIDTH+1:0] sum_c;

  always_ff @(posedge clk) begin
    if (rst || cancel || start) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      valid_b <= scan_valid;
      valid_c <= valid_b;
    end
  end

  assign winner_b = larger(lower_b, upper_b);

  always_ff @(posedge clk) begin
    last_b <= cell_a == LAST_CELL && bin_a == LAST_BIN;
    cell_b <= cell_a;
    bin_b <= bin_a;
    lower_b <= larger({scan_data[0], 2'd0}, {scan_data[1], 2'd1});
    upper_b <= larger({scan_data[2], 2'd2}, {scan_data[3], 2'd3});
    lower_sum <= {1'b0, scan_data[0]} + {1'b0, scan_data[1]};
    upper_sum <= {1'b0, scan_data[2]} + {1'b0, scan_data[3]};

    last_c <= last_b;
    cell_c <= cell_b;
    best_c <= winner_b.value;
    bin_c <= 6'(bin_b) + unit_base(winner_b.unit);
    sum_c <= {1'b0, lower_sum} + {1'b0, upper_sum};
  end

  // running peak, smallest cell then smallest bin on a tie
  logic first_c;

  always_ff @(posedge clk) begin
    if (start) begin
      first_c <= 1'b1;
    end else if (valid_c) begin
      first_c <= 1'b0;
    end
  end

  // the four comparisons are kept as separate nets, so that synthesis maps each alone, the magnitude
  // test as a carry chain, instead of folding them into one long chain of LUTs
  (* keep *) logic above, level, same_cell, lower_bin;

  assign above = best_c > peak;
  assign level = best_c == peak;
  assign same_cell = cell_c == peak_cell;
  assign lower_bin = bin_c < peak_bin;

  always_ff @(posedge clk) begin
    if (valid_c) begin
      if (first_c || above || (level && same_cell && lower_bin)) begin
        peak <= best_c;
        peak_cell <= cell_c;
        peak_bin <= bin_c;
      end
      floor <= (first_c ? '0 : floor) + FLOOR_WIDTH'(sum_c);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      done <= 1'b0;
    end else begin
      done <= valid_c && last_c;
    end
  end

endmodule
