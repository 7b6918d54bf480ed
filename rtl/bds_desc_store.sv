module bds_desc_store
  import bds_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [PORTS-1:0]             desc_req_valid,
  input  logic [PORTS-1:0]             desc_req_refill,
  input  logic [PORTS-1:0][3:0]        desc_req_dest,
  input  logic [PORTS-1:0][5:0]        desc_req_index,
  output logic [PORTS-1:0]             desc_rsp_valid,
  output logic [PORTS-1:0][31:0]       desc_rsp_data,

  input  logic                         desc_write_valid,
  input  logic [3:0]                   desc_write_dest,
  input  logic [5:0]                   desc_write_index,
  input  logic [31:0]                  desc_write_data,
  output logic                         desc_write_done
);

  localparam int MACROS = 4;

  // request queues, one per port
  logic [PORTS-1:0]         queue_valid;
  logic [PORTS-1:0][10:0]   queue_head;
  logic [PORTS-1:0]         grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic [1:0] macro;
    logic [7:0] row;

    assign macro = desc_req_index[p][1:0];
    assign row = {desc_req_dest[p], desc_req_index[p][5:2]};

    bds_shift_queue #(
      .WIDTH (11),
      .DEPTH (DESC_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (desc_req_valid[p]),
      .push_data  ({desc_req_refill[p], macro, row}),
      .pop        (grant[p]),
      .head_valid (queue_valid[p]),
      .head_data  (queue_head[p])
    );
  end

  // per-macro arbitration, refill before prefetch before the stream's descriptor write
  logic [MACROS-1:0]        read_go;
  logic [MACROS-1:0]        write_go;
  logic [MACROS-1:0][1:0]   winner;
  logic [MACROS-1:0][7:0]   winner_row;
  logic [MACROS-1:0][1:0]   round_robin;
  logic [7:0]               write_row;

  assign write_row = {desc_write_dest, desc_write_index[5:2]};

  always_comb begin
    grant = '0;
    for (int m = 0; m < MACROS; m++) begin
      logic [PORTS-1:0] refill;
      logic [PORTS-1:0] prefetch;
      logic [PORTS-1:0] request;
      logic             found;
      for (int p = 0; p < PORTS; p++) begin
        refill[p] = queue_valid[p] && queue_head[p][10] && queue_head[p][9:8] == 2'(m);
        prefetch[p] = queue_valid[p] && !queue_head[p][10] && queue_head[p][9:8] == 2'(m);
      end
      request = refill != '0 ? refill : prefetch;
      found = 1'b0;
      winner[m] = round_robin[m];
      for (int offset = 0; offset < PORTS; offset++) begin
        logic [1:0] candidate;
        candidate = round_robin[m] + 2'(offset);
        if (!found && request[candidate]) begin
          found = 1'b1;
          winner[m] = candidate;
        end
      end
      winner_row[m] = queue_head[winner[m]][7:0];
      read_go[m] = found;
      write_go[m] = !found && desc_write_valid && !desc_write_done && desc_write_index[1:0] == 2'(m);
      if (found) begin
        grant[winner[m]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (read_go[m]) begin
          round_robin[m] <= winner[m] + 2'd1;
        end
      end
    end
  end

  // the requester drops or replaces its write in the cycle after this pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_done <= 1'b0;
    end else begin
      desc_write_done <= write_go != '0;
    end
  end

  // macro input registers
  logic [MACROS-1:0]        memory_enable;
  logic [MACROS-1:0]        memory_write;
  logic [MACROS-1:0][7:0]   memory_address;
  logic [MACROS-1:0][31:0]  memory_write_data;
  logic [MACROS-1:0][31:0]  memory_read_data;
  logic [MACROS-1:0]        issue_read;
  logic [MACROS-1:0][1:0]   issue_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      memory_address <= '0;
      memory_write_data <= '0;
      issue_read <= '0;
      issue_port <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        memory_enable[m] <= read_go[m] || write_go[m];
        memory_write[m] <= write_go[m];
        memory_address[m] <= write_go[m] ? write_row : winner_row[m];
        memory_write_data[m] <= desc_write_data;
        issue_read[m] <= read_go[m];
        issue_port[m] <= winner[m];
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    bds_sram_256x32 u_ring (
      .clk   (clk),
      .ce    (memory_enable[m]),
      .we    (memory_write[m]),
      .addr  (memory_address[m]),
      .wdata (memory_write_data[m]),
      .rdata (memory_read_data[m])
    );
  end

  // read data is valid in the cycle after the macro read
  logic [MACROS-1:0]        data_valid;
  logic [MACROS-1:0][1:0]   data_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_port <= '0;
    end else begin
      data_valid <= issue_read;
      data_port <= issue_port;
    end
  end

  // response mux, then registers beside each partition
  logic [PORTS-1:0]         select_valid;
  logic [PORTS-1:0][31:0]   select_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      select_data <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        select_valid[p] <= 1'b0;
        for (int m = 0; m < MACROS; m++) begin
          if (data_valid[m] && data_port[m] == 2'(p)) begin
            select_valid[p] <= 1'b1;
            select_data[p] <= memory_read_data[m];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_rsp_valid <= '0;
      desc_rsp_data <= '0;
    end else begin
      desc_rsp_valid <= select_valid;
      desc_rsp_data <= select_data;
    end
  end

endmodule
