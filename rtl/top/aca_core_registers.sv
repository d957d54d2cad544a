// Core-side registers
module aca_core_registers
  import aca_pkg::*;
(
  input  logic        core_clk,
  input  logic        top_rst_n,
  input  logic        core_ready,
  input  logic        core_apb_rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ready,
  input  logic [31:0] cfg_rdata,
  output logic        epoch_enable,
  output logic        epoch_now,
  input  logic        sweep_busy,
  input  logic [7:0]  sweep_address,
  input  logic [31:0] epoch_count,
  input  logic        tick_missed,
  input  logic [3:0]  ecc_corrected,
  input  logic [3:0]  ecc_uncorrectable
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL              = 10'h001;
  localparam logic [9:0] ADDR_STATUS            = 10'h002;
  localparam logic [9:0] ADDR_EPOCH_COUNT       = 10'h003;
  localparam logic [9:0] ADDR_ECC_CORRECTED     = 10'h004;
  localparam logic [9:0] ADDR_ECC_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] ADDR_TICKS_MISSED      = 10'h006;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    FORWARD,
    DONE
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic          start;
  logic          frontend_access;
  logic          local_write;
  logic [31:0]   local_rdata;
  logic [3:0]    corrected_pulses;
  logic [3:0]    uncorrectable_pulses;
  logic [2:0]    corrected_events;
  logic [2:0]    uncorrectable_events;
  logic [32:0]   corrected_sum;
  logic [32:0]   uncorrectable_sum;
  logic [31:0]   ecc_corrected_count;
  logic [31:0]   ecc_uncorrectable_count;
  logic [31:0]   ticks_missed_count;

  aca_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Decode the captured access
  assign start           = (state == IDLE) && request_sync && core_ready && core_apb_rst_n;
  assign frontend_access = (cfg_addr[9:6] == 4'b0001);
  assign local_write     = (state == ACCESS) && !frontend_access && cfg_write;

  // Sequence the access
  // An APB reset seen in the middle of a front end transfer lets the transfer
  // finish, because the front end answers every cfg_valid it has seen.
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (frontend_access) begin
            cfg_valid <= 1'b1;
            state     <= FORWARD;
          end else begin
            acknowledge <= core_apb_rst_n;
            state       <= DONE;
          end
        end
        FORWARD: begin
          if (cfg_ready) begin
            cfg_valid   <= 1'b0;
            acknowledge <= core_apb_rst_n;
            state       <= DONE;
          end
        end
        default: begin
          if (!request_sync || !core_apb_rst_n) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the access from the APB side
  always_ff @(posedge core_clk) begin
    if (start) begin
      cfg_write <= request_write;
      cfg_addr  <= request_address;
      cfg_wdata <= request_wdata;
    end
  end

  // Select the read data
  always_comb begin
    case (cfg_addr)
      ADDR_CTRL:              local_rdata = {31'd0, epoch_enable};
      ADDR_STATUS:            local_rdata = {16'd0, sweep_address, 7'd0, sweep_busy};
      ADDR_EPOCH_COUNT:       local_rdata = epoch_count;
      ADDR_ECC_CORRECTED:     local_rdata = ecc_corrected_count;
      ADDR_ECC_UNCORRECTABLE: local_rdata = ecc_uncorrectable_count;
      ADDR_TICKS_MISSED:      local_rdata = ticks_missed_count;
      default:                local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      acknowledge_rdata <= '0;
    end else if (state == ACCESS) begin
      acknowledge_rdata <= local_rdata;
    end else if ((state == FORWARD) && cfg_ready) begin
      acknowledge_rdata <= cfg_rdata;
    end
  end

  // Write the control register
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      epoch_enable <= 1'b0;
      epoch_now    <= 1'b0;
    end else begin
      epoch_now <= local_write && (cfg_addr == ADDR_CTRL) && cfg_wdata[1];
      if (local_write && (cfg_addr == ADDR_CTRL)) begin
        epoch_enable <= cfg_wdata[0];
      end
    end
  end

  // Register the tile event pulses
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      corrected_pulses     <= '0;
      uncorrectable_pulses <= '0;
    end else begin
      corrected_pulses     <= ecc_corrected;
      uncorrectable_pulses <= ecc_uncorrectable;
    end
  end

  // Add the events of all rows
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      corrected_events     <= '0;
      uncorrectable_events <= '0;
    end else begin
      corrected_events     <= 3'(corrected_pulses[0]) + 3'(corrected_pulses[1]) + 3'(corrected_pulses[2]) + 3'(corrected_pulses[3]);
      uncorrectable_events <= 3'(uncorrectable_pulses[0]) + 3'(uncorrectable_pulses[1]) + 3'(uncorrectable_pulses[2]) + 3'(uncorrectable_pulses[3]);
    end
  end

  assign corrected_sum     = {1'b0, ecc_corrected_count} + 33'(corrected_events);
  assign uncorrectable_sum = {1'b0, ecc_uncorrectable_count} + 33'(uncorrectable_events);

  // Count with saturation, clear on any write
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
      ticks_missed_count      <= '0;
    end else begin
      if (local_write && (cfg_addr == ADDR_ECC_CORRECTED)) begin
        ecc_corrected_count <= '0;
      end else begin
        ecc_corrected_count <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      end
      if (local_write && (cfg_addr == ADDR_ECC_UNCORRECTABLE)) begin
        ecc_uncorrectable_count <= '0;
      end else begin
        ecc_uncorrectable_count <= uncorrectable_sum[32] ? '1 : uncorrectable_sum[31:0];
      end
      if (local_write && (cfg_addr == ADDR_TICKS_MISSED)) begin
        ticks_missed_count <= '0;
      end else if (tick_missed) begin
        ticks_missed_count <= ticks_missed_count + 1'b1;
      end
    end
  end

endmodule
