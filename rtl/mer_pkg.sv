// Shared types and constants of the Crake-MER core.
package mer_pkg;

  // SIZES
  localparam int CELL_BITS = 10;
  localparam int CARRIER_BITS = 12;
  localparam int COLUMN_BITS = 11;
  localparam int CHANNEL_BITS = 16;
  localparam int ENERGY_BITS = 24;

  // CELL CLASSES
  localparam logic [1:0] CLASS_SKIP = 2'd0;
  localparam logic [1:0] CLASS_DATA = 2'd1;
  localparam logic [1:0] CLASS_CHANNEL = 2'd2;
  localparam logic [1:0] CLASS_RESERVED = 2'd3;

  // HOST CONFIGURATION
  typedef struct packed {
    logic [14:0] window_start;   // first carrier of the analysis window
    logic [14:0] symbol_cells;   // cells per symbol
    logic [5:0] dx;              // pilot column spacing, 3 to 32
    logic dy4;                   // pilot period of four symbols, else two
    logic [15:0] dx_recip;       // round(65536 / dx)
    logic [15:0] pilot_gain;     // reciprocal pilot amplitude, Q4.12
    logic [10:0] prbs_init;      // reference sequence state at carrier 0
    logic [31:0] frame_pn;       // frame-level reference bit of symbol l at bit l mod 32
    logic [11:0] frame_len;      // symbols per frame
    logic [2:0] frame_skip;      // frame-start symbols kept out
    logic frame_close;           // last symbol of the frame kept out
    logic [15:0] period;         // accepted symbols per accumulation period
    logic [3:0] chan_shift;      // channel average time constant, 2^-n
    logic run;                   // accumulation periods enabled
  } mer_config_t;

  // FRAME TRACKER TO TIME INTERPOLATOR
  typedef struct packed {
    logic valid;
    logic [9:0] y_re;
    logic [9:0] y_im;
    logic sym_start;                       // first processed cell of a symbol
    logic sym_last;                        // last processed cell of a symbol
    logic in_window;
    logic [CARRIER_BITS-1:0] carrier;      // window-relative carrier index
    logic column;                          // carrier is on a pilot column
    logic [COLUMN_BITS-1:0] column_index;  // column counted from floor(start / dx)
    logic [4:0] offset;                    // carrier minus its left column
    logic pilot;                           // write a pilot estimate from this cell
    logic pilot_sign;                      // reference bit, 1 inverts
    logic [1:0] pilot_age;                 // symbols since the column's newest pilot
    logic delayed_pilot;                   // the delayed cell is a scattered pilot
    logic [1:0] cell_class;
    logic take;                            // history valid for the delayed symbol
    logic [1:0] phase;                     // delayed symbol number mod dy
  } mer_fe_cell_t;

  // TIME INTERPOLATOR TO FREQUENCY INTERPOLATOR
  typedef struct packed {
    logic valid;
    logic [9:0] y_re;                      // delayed cell
    logic [9:0] y_im;
    logic sym_start;
    logic sym_last;
    logic in_window;
    logic [CARRIER_BITS-1:0] carrier;
    logic column;
    logic [4:0] offset;
    logic [15:0] h_re;                     // column estimate, valid on columns
    logic [15:0] h_im;
    logic delayed_pilot;
    logic [1:0] cell_class;
    logic take;
    logic [1:0] phase;
  } mer_ti_cell_t;

  // FREQUENCY INTERPOLATOR TO EQUALIZER
  typedef struct packed {
    logic valid;
    logic [9:0] y_re;
    logic [9:0] y_im;
    logic sym_start;
    logic [CARRIER_BITS-1:0] carrier;
    logic [15:0] h_re;
    logic [15:0] h_im;
    logic delayed_pilot;
    logic [1:0] cell_class;
    logic take;
    logic [1:0] phase;
  } mer_fi_cell_t;

  // EQUALIZER TO ACCUMULATORS
  typedef struct packed {
    logic valid;
    logic sym_start;
    logic [CARRIER_BITS-1:0] carrier;
    logic [ENERGY_BITS-1:0] energy;
    logic [15:0] h_re;
    logic [15:0] h_im;
    logic delayed_pilot;
    logic [1:0] cell_class;
    logic take;
    logic [1:0] phase;
  } mer_eq_cell_t;

  // MEMORY TEST BUS
  typedef struct packed {
    logic en;                              // macro BIST port selected
    logic men;
    logic wen;
    logic ren;
    logic [9:0] addr;
    logic data;                            // solid background written
    logic check;                           // read data register holds a March read
    logic expected;                        // background expected by that read
    logic clear;                           // clear the sticky fail bits
  } mer_bist_t;

  // MACRO NUMBERS ON THE TEST BUS
  localparam int MACRO_CELL = 0;          // four cell history banks
  localparam int MACRO_PILOT = 4;         // two pilot estimate banks
  localparam int MACRO_CHAN = 6;          // two channel average banks
  localparam int MACRO_ERR = 8;           // four error sum banks
  localparam int MACRO_LEVEL = 12;
  localparam int MACRO_CLASS = 13;
  localparam int MACROS = 14;

endpackage
