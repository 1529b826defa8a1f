// ID[7:4] is the speed grade and ID[3:0] the mask revision of that grade
`ifndef RNG_GRADE
`define RNG_GRADE 0
`endif
// RNG_TIME_TAG, when defined, adds the 48-bit time count, the TIMEL and TIMEH registers and the
// time tag of every epoch record; left undefined, the RTL is that of the released levels
`ifndef RNG_MASK_REVISION
`define RNG_MASK_REVISION 1
`endif

package rng_pkg;

  // fft data width, 16 to 20
  parameter int FFT_WIDTH = 18;

  // components: 2, 7, 11, 15, 19 and 23 chips
  parameter int NUM_COMPONENTS = 6;
  parameter int COMPONENT_LENGTH [NUM_COMPONENTS] = '{2, 7, 11, 15, 19, 23};
  parameter int COMPONENT_BANK [NUM_COMPONENTS] = '{0, 1, 1, 0, 1, 0};
  parameter int COMPONENT_BASE [NUM_COMPONENTS] = '{304, 240, 152, 184, 0, 0};
  parameter int COMPONENT_SLOT [NUM_COMPONENTS] = '{2, 2, 1, 1, 0, 0};

  // chip sequences, bit i is chip i, 1 stands for +1
  parameter logic [22:0] COMPONENT_CODE [NUM_COMPONENTS] = '{
    23'h000001,
    23'h000027,
    23'h0004B8,
    23'h005370,
    23'h01B0AF,
    23'h7ACCA0
  };

  // discriminator constants, 65536 / (2 (1 - R1))
  parameter logic [15:0] DISCRIMINATOR_GAIN_T4B = 16'd17401;
  parameter logic [15:0] DISCRIMINATOR_GAIN_T2B = 16'd23047;

  // register addresses
  parameter logic [15:0] ADDR_ID = 16'h0000;
  parameter logic [15:0] ADDR_CTRL = 16'h0004;
  parameter logic [15:0] ADDR_STATUS = 16'h0008;
  parameter logic [15:0] ADDR_FLAGS = 16'h000C;
  parameter logic [15:0] ADDR_ARM = 16'h0010;
  parameter logic [15:0] ADDR_WINDOW = 16'h0014;
  parameter logic [15:0] ADDR_LOOP = 16'h0018;
  parameter logic [15:0] ADDR_PTHRESH = 16'h001C;
  parameter logic [15:0] ADDR_NOMINAL0 = 16'h0020;
  parameter logic [15:0] ADDR_NOMINAL1 = 16'h0024;
  parameter logic [15:0] ADDR_OVERRUN0 = 16'h0028;
  parameter logic [15:0] ADDR_OVERRUN1 = 16'h002C;
  parameter logic [15:0] ADDR_RECLOST = 16'h0030;
  parameter logic [15:0] ADDR_TWIDDLE = 16'h0400;
`ifdef RNG_TIME_TAG
  // time tags: 0x0034, 0x0038 and 0x0040 stay unmapped
  parameter logic [15:0] ADDR_TIMEL = 16'h0044;
  parameter logic [15:0] ADDR_TIMEH = 16'h0048;
`endif

  // ID fields
  parameter logic [3:0] GRADE = `RNG_GRADE;
  parameter logic [3:0] MASK_REVISION = `RNG_MASK_REVISION;
  parameter logic [31:0] BLOCK_ID = {24'h524E47, GRADE, MASK_REVISION};

  // channel states
  parameter logic [2:0] STATE_IDLE = 3'd0;
  parameter logic [2:0] STATE_CLEARING = 3'd1;
  parameter logic [2:0] STATE_WAIT_EPOCH = 3'd2;
  parameter logic [2:0] STATE_FOLDING = 3'd3;
  parameter logic [2:0] STATE_SEARCH = 3'd4;
  parameter logic [2:0] STATE_LAGS_PENDING = 3'd5;
  parameter logic [2:0] STATE_TRACKING = 3'd6;

  // result words
  parameter logic [3:0] WORD_SEARCH = 4'h1;
  parameter logic [3:0] WORD_EPOCH = 4'h2;
  parameter int RESULT_FIFO_DEPTH = 32;
  parameter int RECORD_WORDS = 5;

  // register file
  parameter logic [22:0] WINDOW_RESET = 23'd1024;
  parameter logic [31:0] WINDOW_MAX = 32'h0040_0000;

endpackage
