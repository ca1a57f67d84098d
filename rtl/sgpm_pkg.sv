// ----------------------------------------------------------------------------
// sgpm_pkg.sv : shared sizes and the CU descriptor
// ----------------------------------------------------------------------------

package sgpm_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SAMPLE_BITS   = 10;
  localparam int WORD_SAMPLES  = 16;
  localparam int WORD_BITS     = SAMPLE_BITS * WORD_SAMPLES;
  localparam int NBR_SAMPLES   = 8;
  localparam int NBR_BITS      = SAMPLE_BITS * NBR_SAMPLES;
  localparam int WINDOW_LINE   = 65;
  localparam int COST_BITS     = 23;
  localparam int MAX_ANGLES    = 4;
  localparam int MAX_CANDS     = 8;
  localparam int PBUF_LATENCY  = 3;
  localparam int LATENCY_BOUND = 22;

  // ==========================================================================
  // CU descriptor
  // ==========================================================================

  typedef struct packed {
    logic [5:0] split;
    logic [1:0] slot_a;
    logic [1:0] slot_b;
  } cand_t;

  typedef struct packed {
    logic [1:0]                 size;
    logic [2:0]                 x8;
    logic [2:0]                 y8;
    logic [2:0]                 nang;
    logic [3:0]                 ncand;
    logic [4:0]                 avail;
    logic [MAX_ANGLES-1:0][6:0] mode;
    cand_t [MAX_CANDS-1:0]      cand;
    logic                       field_err;
  } cu_desc_t;

endpackage
