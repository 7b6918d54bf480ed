module bds_regs
  import bds_pkg::*;
(
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             divider_rst_n,
  input  logic             cfg_phase,
  input  logic             core_ready,

  // axi4-lite slave
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  // configuration
  output logic             cfg_run,
  output logic [PORTS-1:0] cfg_port_enable,
  output logic [7:0]       cfg_guard,
  output logic [6:0]       cfg_window,

  // schedule access through the sequencer
  output logic             sched_req,
  output logic             sched_write,
  output logic [5:0]       sched_addr,
  output logic [27:0]      sched_wdata,
  input  logic             sched_ack,
  input  logic [27:0]      sched_rdata,

  // core_clk events
  input  logic             event_conflict,
  input  logic             event_drop,
  input  logic [PORTS-1:0] event_short,
  input  logic [PORTS-1:0] event_skip,
  input  logic [PORTS-1:0] event_burst,
  input  logic [5:0]       slot_index
);

  typedef enum logic [3:0] {
    IDLE,
    READ_ACCEPT,
    WRITE_ACCEPT,
    READ_ACCESS,
    WRITE_ACCESS,
    SCHED_REQUEST,
    SCHED_RELEASE,
    READ_RESPONSE,
    WRITE_RESPONSE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_up;
  logic        writing;
  logic [9:0]  address;
  logic [27:0] write_data;
  logic [3:0]  write_strobe;
  logic        schedule_hit;
  logic        schedule_write_ok;
  logic [31:0] cfg_read_data;
  logic [31:0] core_read_data;
  logic [3:0]  status_clear;

  // core domain in reset, seen on cfg_clk
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_ready;
    end
  end

  assign schedule_hit = address[9:6] == 4'b0001;
  assign schedule_write_ok = schedule_hit && write_strobe == 4'hF;

  // transaction sequence, a read ahead of a write
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (core_up && s_axil_arvalid) begin
          state_next = READ_ACCEPT;
        end else if (core_up && s_axil_awvalid && s_axil_wvalid) begin
          state_next = WRITE_ACCEPT;
        end
      end
      READ_ACCEPT: begin
        state_next = READ_ACCESS;
      end
      WRITE_ACCEPT: begin
        state_next = WRITE_ACCESS;
      end
      READ_ACCESS: begin
        if (schedule_hit) begin
          state_next = SCHED_REQUEST;
        end else begin
          state_next = READ_RESPONSE;
        end
      end
      WRITE_ACCESS: begin
        if (schedule_write_ok) begin
          state_next = SCHED_REQUEST;
        end else begin
          state_next = WRITE_RESPONSE;
        end
      end
      SCHED_REQUEST: begin
        if (sched_ack) begin
          state_next = SCHED_RELEASE;
        end
      end
      SCHED_RELEASE: begin
        if (!sched_ack && writing) begin
          state_next = WRITE_RESPONSE;
        end else if (!sched_ack) begin
          state_next = READ_RESPONSE;
        end
      end
      READ_RESPONSE: begin
        if (s_axil_rready) begin
          state_next = IDLE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // handshake outputs come straight from flops
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bvalid <= 1'b0;
      sched_req <= 1'b0;
    end else begin
      state <= state_next;
      s_axil_arready <= state_next == READ_ACCEPT;
      s_axil_awready <= state_next == WRITE_ACCEPT;
      s_axil_wready <= state_next == WRITE_ACCEPT;
      s_axil_rvalid <= state_next == READ_RESPONSE;
      s_axil_bvalid <= state_next == WRITE_RESPONSE;
      sched_req <= state_next == SCHED_REQUEST;
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // address and data capture
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      writing <= 1'b0;
      address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else if (state == READ_ACCEPT) begin
      writing <= 1'b0;
      address <= s_axil_araddr[11:2];
    end else if (state == WRITE_ACCEPT) begin
      writing <= 1'b1;
      address <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata[27:0];
      write_strobe <= s_axil_wstrb;
    end
  end

  assign sched_write = writing;
  assign sched_addr = address[5:0];
  assign sched_wdata = write_data;

  // configuration registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_run <= 1'b0;
      cfg_port_enable <= '1;
      cfg_guard <= 8'(GUARD_RESET_WORDS);
      cfg_window <= 7'(SCHEDULE_ENTRIES);
    end else if (state == WRITE_ACCESS && write_strobe[0]) begin
      case (address)
        10'h001: begin
          cfg_run <= write_data[0];
          cfg_port_enable <= write_data[7:4];
        end
        10'h002: begin
          cfg_guard <= write_data[7:0];
        end
        10'h003: begin
          cfg_window <= write_data[6:0];
        end
        default: begin
        end
      endcase
    end
  end

  // status clear, held for one cfg_clk cycle
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_clear <= '0;
    end else if (state == WRITE_ACCESS && write_strobe[0] && address == 10'h004) begin
      status_clear <= write_data[3:0];
    end else begin
      status_clear <= '0;
    end
  end

  // read data
  always_comb begin
    case (address)
      10'h000: cfg_read_data = BLOCK_ID;
      10'h001: cfg_read_data = {24'd0, cfg_port_enable, 3'd0, cfg_run};
      10'h002: cfg_read_data = {24'd0, cfg_guard};
      10'h003: cfg_read_data = {25'd0, cfg_window};
      default: cfg_read_data = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_rdata <= '0;
    end else if (state == READ_ACCESS) begin
      s_axil_rdata <= cfg_read_data | core_read_data;
    end else if (state == SCHED_REQUEST && sched_ack && !writing) begin
      s_axil_rdata <= {4'd0, sched_rdata};
    end
  end

  // counters and status on core_clk
  bds_event_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .divider_rst_n  (divider_rst_n),
    .cfg_phase      (cfg_phase),
    .event_conflict (event_conflict),
    .event_drop     (event_drop),
    .event_short    (event_short),
    .event_skip     (event_skip),
    .event_burst    (event_burst),
    .slot_index     (slot_index),
    .status_clear   (status_clear),
    .read_address   (address),
    .read_data      (core_read_data)
  );

endmodule
