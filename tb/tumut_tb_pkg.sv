// ============================================================================
// tumut_tb_pkg.sv : testbench constants, register map and helpers
// ============================================================================

`timescale 1ns/1ps

package tumut_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CAND_MASK   = 12'h004;
  localparam logic [11:0] ADDR_JOINT_CTRL  = 12'h008;
  localparam logic [11:0] ADDR_MODE_BITS0  = 12'h00C;
  localparam logic [11:0] ADDR_MODE_BITS1  = 12'h010;
  localparam logic [11:0] ADDR_MODE_BITS2  = 12'h014;
  localparam logic [11:0] ADDR_CODING_BITS = 12'h018;
  localparam logic [11:0] ADDR_STATUS      = 12'h01C;
  localparam logic [11:0] ADDR_JOB_COUNT   = 12'h020;

  localparam int REGISTERS = 9;

  localparam logic [31:0] ID_VALUE = 32'h544D4344;

  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h544D4344, 32'h000007FF, 32'h00000000, 32'h03030302, 32'h04040301,
    32'h00050504, 32'h02020201, 32'h00000000, 32'h00000000
  };

  // Stored bits of the RW registers, zero for RO
  localparam logic [31:0] WRITE_MASK [REGISTERS] = '{
    32'h00000000, 32'h000007FF, 32'h00000001, 32'h3F3F3F3F, 32'h3F3F3F3F,
    32'h003F3F3F, 32'h3F3F3F3F, 32'h00000000, 32'h00000000
  };

  localparam string REGISTER_NAME [REGISTERS] = '{
    "ID", "CAND_MASK", "JOINT_CTRL", "MODE_BITS0", "MODE_BITS1",
    "MODE_BITS2", "CODING_BITS", "STATUS", "JOB_COUNT"
  };

  localparam int STATUS_COMPUTE_RESET = 0;
  localparam int STATUS_CFG_PENDING   = 1;

  // Index into the map, or -1 for an unlisted address
  function automatic int register_index(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (word < 10'(REGISTERS))
      return int'(word);
    return -1;
  endfunction

  function automatic bit is_config_register(int index);
    return index >= 1 && index <= 6;
  endfunction

  // ==========================================================================
  // Job framing and schedule
  // ==========================================================================

  localparam int SECTION_HEADER     = 0;
  localparam int SECTION_NEIGHBOURS = 1;
  localparam int SECTION_ORIGINALS  = 2;
  localparam int SECTION_LUMA       = 3;

  function automatic int block_size(logic [1:0] size_code);
    return 4 << size_code;
  endfunction

  function automatic int job_beats(int n);
    return 1 + (4 * n + 1) + (n * n / 4) + (n * n / 2);
  endfunction

  // Section of beat number 'beat' (0 is the header)
  function automatic int beat_section(int n, int beat);
    if (beat == 0)
      return SECTION_HEADER;
    if (beat <= 4 * n + 1)
      return SECTION_NEIGHBOURS;
    if (beat <= 4 * n + 1 + n * n / 4)
      return SECTION_ORIGINALS;
    return SECTION_LUMA;
  endfunction

  // Edges from the last luma beat to res_valid
  function automatic int result_latency(int n);
    case (n)
      4:       return 110;
      8:       return 182;
      16:      return 594;
      32:      return 2322;
      default: return -1;
    endcase
  endfunction

  // Longest gap between results of back-to-back 16 x 16 jobs at full rate
  localparam int SUSTAINED_CYCLES_16X16 = 760;

  // Engine cycles of one job, for the watchdog estimate
  function automatic int engine_cycles(int n);
    return 11 * n * n / 4;
  endfunction

  // ==========================================================================
  // Result fields
  // ==========================================================================

  function automatic string result_text(logic [95:0] result);
    return $sformatf("tag %0d | %0d/%0d/%06h | %0d/%0d/%06h | %0d/%0d/%06h",
                     result[5:0],
                     result[9:6], result[11:10], result[35:12],
                     result[39:36], result[41:40], result[65:42],
                     result[69:66], result[71:70], result[95:72]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench draws from its own xorshift so that a seed gives the same
  // stimulus in every simulator, whatever it does with $urandom.
  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h9E3779B9 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

endpackage
