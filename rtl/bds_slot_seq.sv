module bds_slot_seq
  import bds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  divider_rst_n,
  input  logic                  cfg_phase,
  input  logic                  slot_start,

  // configuration, cfg_clk registers
  input  logic                  cfg_run,
  input  logic [PORTS-1:0]      cfg_port_enable,
  input  logic [7:0]            cfg_guard,
  input  logic [6:0]            cfg_window,

  // schedule access from the register file, four-phase request and acknowledge
  input  logic                  sched_req,
  input  logic                  sched_write,
  input  logic [5:0]            sched_addr,
  input  logic [27:0]           sched_wdata,
  output logic                  sched_ack,
  output logic [27:0]           sched_rdata,

  // port command registers
  output logic [PORTS-1:0]      port_enable,
  output logic [PORTS-1:0]      slot_go,
  output logic [PORTS-1:0]      next_valid,
  output logic [PORTS-1:0]      next_enable,
  output logic [PORTS-1:0][3:0] next_dest,
  output logic [PORTS-1:0][9:0] next_budget,

  // slot start to the voq table
  output logic                  slot_valid,
  output logic [PORTS-1:0]      slot_enable,
  output logic [PORTS-1:0][3:0] slot_dest,

  // status
  output logic [5:0]            slot_index,
  output logic                  event_conflict
);

  logic                  slot_start_q;
  logic                  run_q;
  logic                  run_prev;
  logic [7:0]            guard_q;
  logic [6:0]            window_q;

  logic                  run_rise;
  logic                  slot_fire;
  logic                  slot_fire_q;
  logic                  armed;
  logic [6:0]            window_size;
  logic [5:0]            following_index;
  logic                  seq_read;
  logic [5:0]            seq_read_index;
  logic                  reg_in_flight;
  logic                  reg_start;
  logic                  reg_done;
  logic [27:0]           reg_rdata;

  logic                  macro_ce;
  logic                  macro_we;
  logic [5:0]            macro_addr;
  logic [27:0]           macro_wdata;
  logic [27:0]           macro_rdata;
  logic                  macro_for_seq;
  logic                  sampled_seq;
  logic                  sampled_reg;
  logic                  sampled_reg_read;
  logic [5:0]            sampled_index;

  logic                  entry_valid;
  logic [27:0]           entry;
  logic [5:0]            entry_index;
  logic [PORTS-1:0]      entry_enable;
  logic [PORTS-1:0][3:0] entry_dest;
  logic [PORTS-1:0]      entry_loses;
  logic [9:0]            entry_budget;

  logic                  issue;
  logic [PORTS-1:0]      pending_enable;
  logic [PORTS-1:0][3:0] pending_dest;
  logic [9:0]            pending_budget;
  logic                  pending_conflict;
  logic [5:0]            pending_index;

  // slot start capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start_q <= 1'b0;
    end else begin
      slot_start_q <= slot_start;
    end
  end

  // configuration into core_clk flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      run_prev <= 1'b0;
      guard_q <= 8'(GUARD_RESET_WORDS);
      window_q <= 7'(SCHEDULE_ENTRIES);
      port_enable <= '0;
    end else begin
      run_q <= cfg_run;
      run_prev <= run_q;
      guard_q <= cfg_guard;
      window_q <= cfg_window;
      port_enable <= cfg_port_enable;
    end
  end

  assign run_rise = run_q && !run_prev;
  assign slot_fire = slot_start_q && run_q && armed;

  // index after the issued entry, wrapping at the window
  always_comb begin
    if (window_q == '0 || window_q > 7'(SCHEDULE_ENTRIES)) begin
      window_size = 7'(SCHEDULE_ENTRIES);
    end else begin
      window_size = window_q;
    end
  end

  always_comb begin
    if ({1'b0, pending_index} + 7'd1 >= window_size) begin
      following_index = '0;
    end else begin
      following_index = pending_index + 6'd1;
    end
  end

  assign seq_read = run_rise || slot_fire;
  assign seq_read_index = run_rise ? 6'd0 : following_index;

  // schedule macro port, the sequencer first
  assign reg_in_flight = (macro_ce && !macro_for_seq) || sampled_reg;
  assign reg_start = sched_req && !reg_done && !reg_in_flight && !seq_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      macro_for_seq <= 1'b0;
    end else begin
      macro_ce <= seq_read || reg_start;
      macro_we <= reg_start && sched_write;
      macro_for_seq <= seq_read;
    end
  end

  // write data is held by the register file while its request is up
  always_ff @(posedge clk) begin
    macro_addr <= seq_read ? seq_read_index : sched_addr;
    macro_wdata <= sched_wdata;
  end

  bds_sram_64x28 u_schedule (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_seq <= 1'b0;
      sampled_reg <= 1'b0;
      sampled_reg_read <= 1'b0;
      sampled_index <= '0;
    end else begin
      sampled_seq <= macro_ce && macro_for_seq;
      sampled_reg <= macro_ce && !macro_for_seq;
      sampled_reg_read <= macro_ce && !macro_for_seq && !macro_we;
      sampled_index <= macro_addr;
    end
  end

  // register access completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else if (sampled_reg) begin
      reg_done <= 1'b1;
    end else if (!sched_req) begin
      reg_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (sampled_reg_read) begin
      reg_rdata <= macro_rdata;
    end
  end

  // acknowledge to the register file, updated only on cfg_clk falling edges
  always_ff @(posedge clk) begin
    if (cfg_phase) begin
      if (!divider_rst_n) begin
        sched_ack <= 1'b0;
        sched_rdata <= '0;
      end else begin
        sched_ack <= reg_done;
        sched_rdata <= reg_rdata;
      end
    end
  end

  // entry capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry <= '0;
      entry_index <= '0;
    end else begin
      entry_valid <= sampled_seq;
      if (sampled_seq) begin
        entry <= macro_rdata;
        entry_index <= sampled_index;
      end
    end
  end

  // conflict resolution, the lowest port keeps the destination
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      entry_enable[p] = sched_enable(entry, p);
      entry_dest[p] = sched_dest(entry, p);
    end
    for (int p = 0; p < PORTS; p++) begin
      entry_loses[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (entry_enable[q] && entry_enable[p] && entry_dest[q] == entry_dest[p]) begin
          entry_loses[p] = 1'b1;
        end
      end
    end
  end

  assign entry_budget = {2'b00, sched_slot_words(entry)} - {2'b00, guard_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      pending_enable <= '0;
      pending_dest <= '0;
      pending_budget <= '0;
      pending_conflict <= 1'b0;
      pending_index <= '0;
    end else begin
      issue <= entry_valid;
      if (entry_valid) begin
        pending_enable <= entry_enable & ~entry_loses;
        pending_dest <= entry_dest;
        pending_budget <= entry_budget;
        pending_conflict <= |entry_loses;
        pending_index <= entry_index;
      end
    end
  end

  // a slot start counts only once the next command has reached the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!run_q || run_rise || slot_fire) begin
      armed <= 1'b0;
    end else if (issue) begin
      armed <= 1'b1;
    end
  end

  // slot start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fire_q <= 1'b0;
      slot_valid <= 1'b0;
      slot_enable <= '0;
      slot_dest <= '0;
      slot_index <= '0;
      event_conflict <= 1'b0;
    end else begin
      slot_fire_q <= slot_fire;
      slot_valid <= slot_fire;
      event_conflict <= slot_fire && pending_conflict;
      if (slot_fire) begin
        slot_enable <= pending_enable;
        slot_dest <= pending_dest;
        slot_index <= pending_index;
      end else if (run_rise) begin
        slot_index <= '0;
      end
    end
  end

  // port command registers, one set beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_go <= '0;
      next_valid <= '0;
      next_enable <= '0;
      next_dest <= '0;
      next_budget <= '0;
    end else begin
      slot_go <= {PORTS{slot_fire_q}};
      next_valid <= {PORTS{issue}};
      if (issue) begin
        next_enable <= pending_enable;
        next_dest <= pending_dest;
        next_budget <= {PORTS{pending_budget}};
      end
    end
  end

endmodule
