// Shared sizes and types of the beam-focusing partition.
package bf_pkg;

  // SIZING
  parameter int LANES = 4;                  // one lane per user
  parameter int ELEMENTS = 8;               // elements and banks per partition
  parameter int LANE_WIDTH = 2;
  parameter int ELEMENT_WIDTH = 3;

  // SAMPLES AND BANKS
  parameter int SAMPLE_WIDTH = 16;          // I low byte, Q high byte
  parameter int COMPONENT_WIDTH = 8;
  parameter int TAPS = 4;
  parameter int WORD_WIDTH = TAPS * SAMPLE_WIDTH;
  parameter int ADDRESS_WIDTH = 7;

  // RECURRENCE
  parameter int DELAY_WIDTH = 24;           // signed 8.16 samples
  parameter int PHASE_WIDTH = 24;           // unsigned turns
  parameter int ACCEL_WIDTH = 16;           // second differences
  parameter int DELAY_LIMIT = 125;          // largest integer delay
  parameter int MU_WIDTH = 10;
  parameter int ANGLE_WIDTH = 9;            // quantised phase

  // ARITHMETIC
  parameter int COEFF_WIDTH = 12;           // a3, a2, a1, h2, h1
  parameter int BASE_WIDTH = 11;            // a0
  parameter int Y_WIDTH = 12;
  parameter int TRIG_WIDTH = 12;            // signed cosine and sine
  parameter int TABLE_WIDTH = 11;           // unsigned quarter-wave entry
  parameter int ROTATED_WIDTH = 15;
  parameter int SUM_WIDTH = 20;

  // SEED WORD
  typedef struct packed {
    logic signed [ACCEL_WIDTH-1:0] phase_accel;
    logic [PHASE_WIDTH-1:0] phase_step;
    logic [PHASE_WIDTH-1:0] phase;
    logic signed [ACCEL_WIDTH-1:0] delay_accel;
    logic signed [DELAY_WIDTH-1:0] delay_step;
    logic signed [DELAY_WIDTH-1:0] delay;
  } seed_t;

  parameter int HALF_WIDTH = 64;            // delay half and phase half

endpackage
