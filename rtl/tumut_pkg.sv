// ============================================================================
// tumut_pkg.sv : shared widths, contexts and model sets
// ============================================================================

package tumut_pkg;

  // Sizing
  // Not every unit uses every size, so unit lint runs waive unused ones.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LANES       = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int COST_BITS   = 24;
  localparam int CANDIDATES  = 11;
  /* verilator lint_on UNUSEDPARAM */

  // Configuration copied from the fabric domain
  typedef struct packed {
    logic [10:0]      cand_mask;
    logic             joint_sign;
    logic [10:0][5:0] mode_bits;
    logic [3:0][5:0]  coding_bits;
  } config_t;

  // Per-job context, taken with the header
  typedef struct packed {
    logic [1:0]  size;
    logic [6:0]  luma_mode;
    logic [15:0] lambda;
    logic [5:0]  tag;
    logic [6:0]  avail_top;
    logic [6:0]  avail_left;
    logic        ctu_top;
    config_t     cfg;
  } job_context_t;

  // One linear model: pred = ((dsY * a) >> k) + b
  typedef struct packed {
    logic signed [4:0]  a;
    logic [3:0]         k;
    logic signed [14:0] b;
  } linear_model_t;

  // Model set of one linear-model candidate; one-model sets have mean 1023
  // and equal classes, so the predictor treats all six alike
  typedef struct packed {
    logic [9:0]    mean;
    linear_model_t cb_low;
    linear_model_t cb_high;
    linear_model_t cr_low;
    linear_model_t cr_high;
  } model_set_t;

  // Row issued by the engine, one row of four positions a cycle
  typedef struct packed {
    logic        valid;
    logic [3:0]  cand;
    logic [6:0]  mode;
    logic [1:0]  size;
    logic [4:0]  x0;
    logic [4:0]  y;
    logic        slot;
    logic        block_first;
    logic        block_last;
    logic        cand_first;
    logic        cand_last;
    logic        job_last;
    logic        eligible;
    logic [15:0] lambda;
    logic [5:0]  cand_bits;
    logic [3:0][5:0] coding_bits;
    logic        joint_sign;
    logic [5:0]  tag;
  } row_control_t;

  // Cost of one candidate, from the cost unit to the ranker
  typedef struct packed {
    logic [3:0]           cand;
    logic [1:0]           coding;
    logic [COST_BITS-1:0] cost;
    logic                 eligible;
    logic                 job_last;
    logic [5:0]           tag;
  } candidate_cost_t;

endpackage
