// ============================================================================
// ahb_regs.sv : AHB-Lite registers and configuration crossing
// ============================================================================

module ahb_regs
  import tumut_pkg::*;
(
  // Fabric domain
  input  logic        hclk,
  input  logic        hresetn_sync,
  input  logic        compute_reset_in_hclk,

  // Compute domain
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        fabric_reset_in_clk,

  // AHB-Lite request, south pins
  input  logic [11:0] ahb_in_haddr,
  input  logic [1:0]  ahb_in_htrans,
  input  logic        ahb_in_hwrite,
  input  logic [2:0]  ahb_in_hsize,
  input  logic [31:0] ahb_in_hwdata,
  input  logic        ahb_in_hready,
  input  logic        ahb_in_hsel,

  // AHB-Lite response
  output logic [31:0] ahb_rsp_hrdata,
  output logic        ahb_rsp_hreadyout,
  output logic        ahb_rsp_hresp,

  // Configuration copy, compute domain
  output config_t     config_copy,
  output logic        config_valid,

  // Job counters, compute domain
  input  logic [15:0] headers_accepted,
  input  logic [15:0] results_sent
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] REG_ID          = 10'd0;
  localparam logic [9:0] REG_CAND_MASK   = 10'd1;
  localparam logic [9:0] REG_JOINT_CTRL  = 10'd2;
  localparam logic [9:0] REG_MODE_BITS0  = 10'd3;
  localparam logic [9:0] REG_MODE_BITS1  = 10'd4;
  localparam logic [9:0] REG_MODE_BITS2  = 10'd5;
  localparam logic [9:0] REG_CODING_BITS = 10'd6;
  localparam logic [9:0] REG_STATUS      = 10'd7;
  localparam logic [9:0] REG_JOB_COUNT   = 10'd8;

  localparam logic [31:0] BLOCK_ID = 32'h544D_4344;

  localparam config_t CONFIG_DEFAULT = '{
    cand_mask:   11'h7FF,
    joint_sign:  1'b0,
    mode_bits:   {6'd5, 6'd5, 6'd4, 6'd4, 6'd4, 6'd3, 6'd1, 6'd3, 6'd3, 6'd3, 6'd2},
    coding_bits: {6'd2, 6'd2, 6'd2, 6'd1}
  };

  // Hold-off after a reset, long enough for a stale request or acknowledge
  // of the other side to drain through both synchronizers
  localparam int CONFIG_SETTLE_CYCLES = 4;
  localparam int STATUS_SETTLE_CYCLES = 15;

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  logic        address_valid;
  logic        data_phase;
  logic [9:0]  data_phase_index;
  logic        data_phase_write;
  logic [31:0] write_data;
  logic [9:0]  commit_index;
  logic        write_commit;

  assign address_valid = ahb_in_hsel & ahb_in_hready & ahb_in_htrans[1];

  ahb_response u_response (
    .hclk          (hclk),
    .fabric_reset  (~hresetn_sync),
    .address_valid (address_valid),
    .hsize         (ahb_in_hsize),
    .data_phase    (data_phase),
    .hreadyout     (ahb_rsp_hreadyout),
    .hresp         (ahb_rsp_hresp)
  );

  always_ff @(posedge hclk) begin
    data_phase_index <= ahb_in_haddr[11:2];
    data_phase_write <= ahb_in_hwrite;
    write_data       <= ahb_in_hwdata;
    commit_index     <= data_phase_index;
  end

  // Byte lanes and the SEQ bit are not decoded
  logic unused_request_bits;
  assign unused_request_bits = ^{ahb_in_haddr[1:0], ahb_in_htrans[0]};

  // Write commit, one cycle after the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      write_commit <= 1'b0;
    end else begin
      write_commit <= data_phase & data_phase_write;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  config_t config_registers;
  config_t config_next;
  logic    config_write;

  always_comb begin
    config_next  = config_registers;
    config_write = 1'b0;
    if (write_commit) begin
      case (commit_index)
        REG_CAND_MASK: begin
          config_next.cand_mask = write_data[10:0];
          config_write          = 1'b1;
        end
        REG_JOINT_CTRL: begin
          config_next.joint_sign = write_data[0];
          config_write           = 1'b1;
        end
        REG_MODE_BITS0: begin
          for (int c = 0; c < 4; c++) begin
            config_next.mode_bits[c] = write_data[8*c +: 6];
          end
          config_write = 1'b1;
        end
        REG_MODE_BITS1: begin
          for (int c = 0; c < 4; c++) begin
            config_next.mode_bits[4+c] = write_data[8*c +: 6];
          end
          config_write = 1'b1;
        end
        REG_MODE_BITS2: begin
          for (int c = 0; c < 3; c++) begin
            config_next.mode_bits[8+c] = write_data[8*c +: 6];
          end
          config_write = 1'b1;
        end
        REG_CODING_BITS: begin
          for (int j = 0; j < 4; j++) begin
            config_next.coding_bits[j] = write_data[8*j +: 6];
          end
          config_write = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      config_registers <= CONFIG_DEFAULT;
    end else begin
      config_registers <= config_next;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Reads see config_next, which forwards a write still in its commit cycle
  // to a read in the data phase right behind it.
  logic [31:0] read_value;
  logic        cfg_pending;
  logic [31:0] job_count;

  always_comb begin
    read_value = '0;
    case (data_phase_index)
      REG_ID: begin
        read_value = BLOCK_ID;
      end
      REG_CAND_MASK: begin
        read_value[10:0] = config_next.cand_mask;
      end
      REG_JOINT_CTRL: begin
        read_value[0] = config_next.joint_sign;
      end
      REG_MODE_BITS0: begin
        for (int c = 0; c < 4; c++) begin
          read_value[8*c +: 6] = config_next.mode_bits[c];
        end
      end
      REG_MODE_BITS1: begin
        for (int c = 0; c < 4; c++) begin
          read_value[8*c +: 6] = config_next.mode_bits[4+c];
        end
      end
      REG_MODE_BITS2: begin
        for (int c = 0; c < 3; c++) begin
          read_value[8*c +: 6] = config_next.mode_bits[8+c];
        end
      end
      REG_CODING_BITS: begin
        for (int j = 0; j < 4; j++) begin
          read_value[8*j +: 6] = config_next.coding_bits[j];
        end
      end
      REG_STATUS: begin
        read_value[0] = compute_reset_in_hclk;
        read_value[1] = cfg_pending;
      end
      REG_JOB_COUNT: begin
        read_value = job_count;
      end
      default: begin
      end
    endcase
  end

  assign ahb_rsp_hrdata = (data_phase & ~data_phase_write) ? read_value : '0;

  // ==========================================================================
  // Configuration crossing, fabric side
  // ==========================================================================

  logic    crossing_active_hclk;
  logic    config_settled;
  logic    config_send;
  logic    config_load;
  logic    config_loaded;
  logic    config_request;
  logic    config_ack_hclk;
  config_t config_hold;

  assign crossing_active_hclk = hresetn_sync & ~compute_reset_in_hclk;

  logic [2:0] config_settle_count;

  always_ff @(posedge hclk) begin
    if (!crossing_active_hclk) begin
      config_settle_count <= '0;
    end else if (!config_settled) begin
      config_settle_count <= config_settle_count + 3'd1;
    end
  end

  assign config_settled = (config_settle_count == 3'(CONFIG_SETTLE_CYCLES));

  // Send marker, set by a reset of either domain and by every write
  always_ff @(posedge hclk) begin
    if (!crossing_active_hclk) begin
      config_send <= 1'b1;
    end else if (config_write) begin
      config_send <= 1'b1;
    end else if (config_load) begin
      config_send <= 1'b0;
    end
  end

  assign config_load = crossing_active_hclk & config_settled & config_send
                     & ~config_loaded & ~config_request & ~config_ack_hclk;

  // Holding register, no reset
  always_ff @(posedge hclk) begin
    if (config_load) begin
      config_hold <= config_registers;
    end
  end

  // Request, one cycle behind the load
  always_ff @(posedge hclk) begin
    if (!crossing_active_hclk) begin
      config_loaded  <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_loaded  <= config_load;
      config_request <= config_loaded | (config_request & ~config_ack_hclk);
    end
  end

  assign cfg_pending = config_send | config_loaded | config_request | config_write;

  // ==========================================================================
  // Configuration crossing, compute side
  // ==========================================================================

  logic crossing_active_clk;
  logic config_request_clk;
  logic config_ack;
  logic config_take;

  assign crossing_active_clk = rst_n_sync & ~fabric_reset_in_clk;

  sync_2ff u_config_request_sync (
    .clk      (clk),
    .rst_n    (crossing_active_clk),
    .async_in (config_request),
    .sync_out (config_request_clk)
  );

  always_ff @(posedge clk) begin
    if (!crossing_active_clk) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_clk;
    end
  end

  assign config_take = config_request_clk & ~config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      config_copy  <= CONFIG_DEFAULT;
      config_valid <= 1'b0;
    end else if (config_take) begin
      config_copy  <= config_hold;
      config_valid <= 1'b1;
    end
  end

  sync_2ff u_config_ack_sync (
    .clk      (hclk),
    .rst_n    (crossing_active_hclk),
    .async_in (config_ack),
    .sync_out (config_ack_hclk)
  );

  // ==========================================================================
  // Status crossing, compute side
  // ==========================================================================

  logic        status_settled;
  logic        status_load;
  logic        status_loaded;
  logic        status_request;
  logic        status_ack_clk;
  logic [31:0] status_hold;
  logic [3:0]  status_settle_count;

  always_ff @(posedge clk) begin
    if (!crossing_active_clk) begin
      status_settle_count <= '0;
    end else if (!status_settled) begin
      status_settle_count <= status_settle_count + 4'd1;
    end
  end

  assign status_settled = (status_settle_count == 4'(STATUS_SETTLE_CYCLES));

  assign status_load = crossing_active_clk & status_settled
                     & ~status_loaded & ~status_request & ~status_ack_clk;

  // Holding register, no reset
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= {results_sent, headers_accepted};
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_active_clk) begin
      status_loaded  <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_loaded  <= status_load;
      status_request <= status_loaded | (status_request & ~status_ack_clk);
    end
  end

  // ==========================================================================
  // Status crossing, fabric side
  // ==========================================================================

  logic status_request_hclk;
  logic status_ack;

  sync_2ff u_status_request_sync (
    .clk      (hclk),
    .rst_n    (crossing_active_hclk),
    .async_in (status_request),
    .sync_out (status_request_hclk)
  );

  always_ff @(posedge hclk) begin
    if (!crossing_active_hclk) begin
      status_ack <= 1'b0;
      job_count  <= '0;
    end else begin
      status_ack <= status_request_hclk;
      if (status_request_hclk && !status_ack) begin
        job_count <= status_hold;
      end
    end
  end

  sync_2ff u_status_ack_sync (
    .clk      (clk),
    .rst_n    (crossing_active_clk),
    .async_in (status_ack),
    .sync_out (status_ack_clk)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The holding registers only change while their crossing is idle
  assert property (@(posedge hclk) disable iff (!crossing_active_hclk)
                   (config_loaded | config_request | config_ack_hclk) |=> $stable(config_hold));

  assert property (@(posedge clk) disable iff (!crossing_active_clk)
                   (status_loaded | status_request | status_ack_clk) |=> $stable(status_hold));

endmodule
