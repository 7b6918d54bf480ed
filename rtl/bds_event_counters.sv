module bds_event_counters
  import bds_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             divider_rst_n,
  input  logic             cfg_phase,

  // events
  input  logic             event_conflict,
  input  logic             event_drop,
  input  logic [PORTS-1:0] event_short,
  input  logic [PORTS-1:0] event_skip,
  input  logic [PORTS-1:0] event_burst,
  input  logic [5:0]       slot_index,

  // register file side, cfg_clk registers
  input  logic [3:0]       status_clear,
  input  logic [9:0]       read_address,
  output logic [31:0]      read_data
);

  logic                         conflict_q;
  logic                         drop_q;
  logic [PORTS-1:0]             short_q;
  logic [PORTS-1:0]             skip_q;
  logic [PORTS-1:0]             burst_q;

  logic [3:0]                   clear_prev;
  logic [3:0]                   clear_pulse;
  logic [3:0]                   status;
  logic [31:0]                  drop_count;
  logic [31:0]                  conflict_count;
  logic [31:0]                  short_count;
  logic [PORTS-1:0][31:0]       skip_count;
  logic [PORTS-1:0][31:0]       burst_count;

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_q <= 1'b0;
      drop_q <= 1'b0;
      short_q <= '0;
      skip_q <= '0;
      burst_q <= '0;
    end else begin
      conflict_q <= event_conflict;
      drop_q <= event_drop;
      short_q <= event_short;
      skip_q <= event_skip;
      burst_q <= event_burst;
    end
  end

  // the clear level lasts one cfg_clk cycle, two core_clk cycles, so only
  // its first core cycle clears and an event in the second one is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_prev <= '0;
    end else begin
      clear_prev <= status_clear;
    end
  end

  assign clear_pulse = status_clear & ~clear_prev;

  // status, an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~clear_pulse) | {drop_q, |skip_q, |short_q, conflict_q};
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      conflict_count <= '0;
      short_count <= '0;
      skip_count <= '0;
      burst_count <= '0;
    end else begin
      if (drop_q) begin
        drop_count <= drop_count + 32'd1;
      end
      if (conflict_q) begin
        conflict_count <= conflict_count + 32'd1;
      end
      // the ports of one slot report a short budget in the same cycle, so it counts once
      if (|short_q) begin
        short_count <= short_count + 32'd1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (skip_q[p]) begin
          skip_count[p] <= skip_count[p] + 32'd1;
        end
        if (burst_q[p]) begin
          burst_count[p] <= burst_count[p] + 32'd1;
        end
      end
    end
  end

  // read mux, word addresses, updated only on cfg_clk falling edges
  always_ff @(posedge clk) begin
    if (cfg_phase) begin
      if (!divider_rst_n) begin
        read_data <= '0;
      end else begin
        case (read_address)
          10'h004: read_data <= {28'd0, status};
          10'h005: read_data <= {26'd0, slot_index};
          10'h008: read_data <= drop_count;
          10'h009: read_data <= conflict_count;
          10'h00A: read_data <= short_count;
          10'h00C: read_data <= skip_count[0];
          10'h00D: read_data <= skip_count[1];
          10'h00E: read_data <= skip_count[2];
          10'h00F: read_data <= skip_count[3];
          10'h010: read_data <= burst_count[0];
          10'h011: read_data <= burst_count[1];
          10'h012: read_data <= burst_count[2];
          10'h013: read_data <= burst_count[3];
          default: read_data <= '0;
        endcase
      end
    end
  end

endmodule
