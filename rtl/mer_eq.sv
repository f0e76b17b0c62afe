// Equalizer, per-dimension slicer and error energy of every cell.
module mer_eq
  import mer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_shift,
  input  mer_fi_cell_t cell_in,
  output mer_eq_cell_t cell_out,
  input  logic host_en,
  input  logic host_write,
  input  logic [7:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  input  mer_bist_t bist,
  input  logic bist_select,
  output logic bist_fail
);

  // Fields that travel with the cell, one copy per two-cycle slot
  typedef struct packed {
    logic sym_start;
    logic [CARRIER_BITS-1:0] carrier;
    logic [15:0] h_re;
    logic [15:0] h_im;
    logic delayed_pilot;
    logic [1:0] cell_class;
    logic take;
    logic [1:0] phase;
  } cell_info_t;

  localparam int STAGES = 12;
  localparam int SLOTS = 6;

  logic [STAGES-1:0] stage_valid;          // bit k: I component left stage k
  cell_info_t info [SLOTS];
  cell_info_t info_in;
  cell_info_t info_head;

  // Products
  logic signed [9:0] y_re;
  logic signed [9:0] y_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic first_cycle;
  logic signed [9:0] y_direct;
  logic signed [9:0] y_cross;
  logic signed [15:0] h_single;
  logic [30:0] h_square_next;
  logic signed [25:0] product_direct;
  logic signed [25:0] product_cross;
  logic [30:0] h_square;

  // Numerator and denominator
  logic signed [26:0] numerator;
  logic signed [26:0] numerator_delay [2];
  logic [30:0] h_square_first;
  logic [31:0] denominator;
  logic [31:0] denominator_limited;
  logic [4:0] exponent;
  logic [7:0] mantissa;
  logic [15:0] reciprocal_table [128];
  logic [15:0] reciprocal;
  logic [4:0] shift;
  logic [4:0] shift_hold;

  // Quotient
  logic signed [34:0] product_high;
  logic signed [34:0] product_low;
  logic signed [41:0] product_sum;
  logic signed [36:0] product_shifted;
  logic signed [14:0] z_next;
  logic signed [14:0] z;
  logic signed [14:0] z_delay [2];

  // Slicer
  logic signed [9:0] bin_sum;
  logic [7:0] bin;
  logic level_read;
  logic [31:0] level_rdata;
  logic signed [15:0] level_low;
  logic signed [15:0] level_high;
  logic signed [16:0] level_sum;
  logic signed [15:0] z_double;
  logic pick_low;
  logic signed [16:0] error;
  logic [32:0] error_square_next;
  logic [31:0] error_square;
  logic [31:0] error_square_first;
  logic [32:0] energy_sum;
  logic [ENERGY_BITS-1:0] energy;

  // Output
  logic out_valid;
  cell_info_t out_info;
  logic [ENERGY_BITS-1:0] out_energy;

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], cell_in.valid};
    end
  end

  // CELL SLOTS
  assign info_in.sym_start = cell_in.sym_start;
  assign info_in.carrier = cell_in.carrier;
  assign info_in.h_re = cell_in.h_re;
  assign info_in.h_im = cell_in.h_im;
  assign info_in.delayed_pilot = cell_in.delayed_pilot;
  assign info_in.cell_class = cell_in.cell_class;
  assign info_in.take = cell_in.take;
  assign info_in.phase = cell_in.phase;

  always_ff @(posedge clk) begin
    if (cell_in.valid) begin
      info[0] <= info_in;
      y_re <= cell_in.y_re;
      y_im <= cell_in.y_im;
    end
  end

  // A slot holds its cell for two cycles, the shortest cell spacing
  for (genvar k = 1; k < SLOTS; k++) begin : g_slot
    always_ff @(posedge clk) begin
      if (stage_valid[2*k-1]) begin
        info[k] <= info[k-1];
      end
    end
  end

  // PRODUCTS
  // The first cycle of a slot forms yI hI, yQ hQ and hI^2, the second yQ hI, yI hQ and hQ^2
  assign info_head = info[0];
  assign h_re = info_head.h_re;
  assign h_im = info_head.h_im;
  assign first_cycle = stage_valid[0];
  assign y_direct = first_cycle ? y_re : y_im;
  assign y_cross = first_cycle ? y_im : y_re;
  assign h_single = first_cycle ? h_re : h_im;

  mer_eq_square #(
    .WIDTH(16)
  ) u_h_square (
    .value(h_single),
    .square(h_square_next)
  );

  always_ff @(posedge clk) begin
    product_direct <= y_direct * h_re;
    product_cross <= y_cross * h_im;
    h_square <= h_square_next;
  end

  // NUMERATOR AND DENOMINATOR
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      numerator <= product_direct + product_cross;
    end else begin
      numerator <= product_direct - product_cross;
    end
    h_square_first <= h_square;
    denominator <= h_square_first + h_square;
    numerator_delay[0] <= numerator;
    numerator_delay[1] <= numerator_delay[0];
  end

  // RECIPROCAL
  assign denominator_limited = (denominator[31:8] == '0) ? 32'd256 : denominator;

  always_comb begin
    exponent = 5'd8;
    for (int i = 9; i < 32; i++) begin
      if (denominator_limited[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign mantissa = 8'(denominator_limited >> (exponent - 5'd7));

  for (genvar i = 0; i < 128; i++) begin : g_reciprocal
    assign reciprocal_table[i] = 16'(4194304 / (128 + i));
  end

  // The quotient shift is n - 3, applied as n - 8 after dropping five product bits
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      reciprocal <= reciprocal_table[mantissa[6:0]];
      shift <= exponent - 5'd8;
    end
    if (stage_valid[4]) begin
      shift_hold <= shift;
    end
  end

  // QUOTIENT
  assign product_sum = (product_high <<< 8) + product_low;
  assign product_shifted = $signed(product_sum[41:5]) >>> shift_hold;

  always_comb begin
    if (product_shifted > 37'sd16383) begin
      z_next = 15'sd16383;
    end else if (product_shifted < -37'sd16384) begin
      z_next = 15'sh4000;
    end else begin
      z_next = product_shifted[14:0];
    end
  end

  always_ff @(posedge clk) begin
    product_high <= numerator_delay[1] * $signed({1'b0, reciprocal[15:8]});
    product_low <= numerator_delay[1] * $signed({1'b0, reciprocal[7:0]});
    z <= z_next;
    z_delay[0] <= z;
    z_delay[1] <= z_delay[0];
  end

  // LEVEL TABLE
  assign bin_sum = {z[14], z[14:6]} + 10'sd128;

  always_comb begin
    if (bin_sum[9]) begin
      bin = 8'd0;
    end else if (bin_sum[8]) begin
      bin = 8'd255;
    end else begin
      bin = bin_sum[7:0];
    end
  end

  // I reads in the first cycle of the slot, Q in the second
  assign level_read = stage_valid[6] || stage_valid[7];

  mer_sram_256x32 u_level (
    .clk(clk),
    .rst_n(rst_n),
    .scan_shift(scan_shift),
    .en(host_en || level_read),
    .write(host_en && host_write),
    .addr(host_en ? host_addr : bin),
    .wdata(host_wdata),
    .wmask({32{1'b1}}),
    .rdata(level_rdata),
    .bist(bist),
    .bist_select(bist_select),
    .bist_fail(bist_fail)
  );

  assign host_rdata = level_rdata;

  // SLICER
  // |z - lo| <= |z - hi| exactly when 2z lies on lo's side of lo + hi, which
  // needs no magnitudes. Equal levels pick lo.
  assign level_low = level_rdata[15:0];
  assign level_high = level_rdata[31:16];
  assign level_sum = level_low + level_high;
  assign z_double = {z_delay[1], 1'b0};

  always_comb begin
    if (level_high > level_low) begin
      pick_low = z_double <= level_sum;
    end else if (level_high < level_low) begin
      pick_low = z_double >= level_sum;
    end else begin
      pick_low = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_low) begin
      error <= z_delay[1] - level_low;
    end else begin
      error <= z_delay[1] - level_high;
    end
  end

  // ERROR ENERGY
  mer_eq_square #(
    .WIDTH(17)
  ) u_error_square (
    .value(error),
    .square(error_square_next)
  );

  assign energy_sum = error_square_first + error_square;
  assign energy = energy_sum[32] ? '1 : energy_sum[31:8];

  // The error stays within 49151, so its square fits 32 bits
  always_ff @(posedge clk) begin
    error_square <= error_square_next[31:0];
    error_square_first <= error_square;
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      out_info <= info[SLOTS-1];
      out_energy <= energy;
    end
  end

  assign cell_out.valid = out_valid;
  assign cell_out.sym_start = out_info.sym_start;
  assign cell_out.carrier = out_info.carrier;
  assign cell_out.energy = out_energy;
  assign cell_out.h_re = out_info.h_re;
  assign cell_out.h_im = out_info.h_im;
  assign cell_out.delayed_pilot = out_info.delayed_pilot;
  assign cell_out.cell_class = out_info.cell_class;
  assign cell_out.take = out_info.take;
  assign cell_out.phase = out_info.phase;

endmodule
