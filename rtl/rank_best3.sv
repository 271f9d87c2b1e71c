// ============================================================================
// rank_best3.sv : best three candidates of a job
// ============================================================================

module rank_best3
  import tumut_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cost_valid,
  input  candidate_cost_t  cost,
  output logic             result_valid,
  output logic [95:0]      result_data
);

  // Result entry, packed as in the result word
  typedef struct packed {
    logic [COST_BITS-1:0] cost;
    logic [1:0]           coding;
    logic [3:0]           index;
  } entry_t;

  localparam entry_t EMPTY_ENTRY = '{cost: '1, coding: 2'd0, index: 4'd15};

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // Occupancy is kept apart from the cost, so a candidate at the saturated
  // cost still displaces an empty entry.
  entry_t     entry     [3];
  logic [2:0] occupied;

  entry_t     base      [3];
  logic [2:0] base_occupied;
  entry_t     incoming;
  logic [2:0] ahead;
  entry_t     next      [3];
  logic [2:0] next_occupied;

  assign incoming = '{cost: cost.cost, coding: cost.coding, index: cost.cand};

  // Candidate 0 opens a job with three empty entries
  always_comb begin
    for (int position = 0; position < 3; position++) begin
      if (cost.cand == 4'd0) begin
        base[position]          = EMPTY_ENTRY;
        base_occupied[position] = 1'b0;
      end else begin
        base[position]          = entry[position];
        base_occupied[position] = occupied[position];
      end
    end
  end

  // Earlier candidates stay ahead on equal cost
  for (genvar position = 0; position < 3; position++) begin : g_ahead
    assign ahead[position] = base_occupied[position]
                          && base[position].cost <= incoming.cost;
  end

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      if (!cost.eligible || ahead[position]) begin
        next[position]          = base[position];
        next_occupied[position] = base_occupied[position];
      end else if (position == 0 || ahead[position-1]) begin
        next[position]          = incoming;
        next_occupied[position] = 1'b1;
      end else begin
        next[position]          = base[position-1];
        next_occupied[position] = base_occupied[position-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      entry <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 3'b000;
    end else if (cost_valid) begin
      occupied <= next_occupied;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= cost_valid && cost.job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid && cost.job_last) begin
      result_data <= {next[2], next[1], next[0], cost.tag};
    end
  end

endmodule
