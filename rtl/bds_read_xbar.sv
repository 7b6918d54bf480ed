module bds_read_xbar
  import bds_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PORTS-1:0]                  word_req_valid,
  input  logic [PORTS-1:0][3:0]             word_req_dest,
  input  logic [PORTS-1:0][7:0]             word_req_offset,
  output logic [PORTS-1:0]                  word_rsp_valid,
  output logic [PORTS-1:0][63:0]            word_rsp_data,
  input  logic [PORTS-1:0]                  word_fence,
  output logic [PORTS-1:0]                  word_fence_done,

  output logic [3:0][PORTS-1:0]             bank_read_valid,
  output logic [PORTS-1:0][1:0]             bank_read_way,
  output logic [PORTS-1:0][7:0]             bank_read_row,
  input  logic [3:0][PORTS-1:0]             bank_read_grant,
  input  logic [3:0][PORTS-1:0]             bank_rsp_valid,
  input  logic [3:0][PORTS-1:0][63:0]       bank_rsp_data
);

  localparam int GROUPS = 4;
  localparam int GROUP_QUEUE_DEPTH = 2;

  // request queues, one per port
  logic [PORTS-1:0]         queue_valid;
  logic [PORTS-1:0][11:0]   queue_head;
  logic [PORTS-1:0]         dispatch;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic [1:0] group;
    logic [1:0] way;
    logic [7:0] row;

    assign group = word_req_dest[p][1:0];
    assign way = word_req_offset[p][1:0];
    assign row = {word_req_dest[p][3:2], word_req_offset[p][7:2]};

    bds_shift_queue #(
      .WIDTH (12),
      .DEPTH (WORD_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (word_req_valid[p]),
      .push_data  ({group, way, row}),
      .pop        (dispatch[p]),
      .head_valid (queue_valid[p]),
      .head_data  (queue_head[p])
    );
  end

  // dispatch to the group queues
  // a port switches groups only when all its reads in the previous group are granted, because the
  // groups answer at a fixed latency after the grant and so keep the port's order
  logic [PORTS-1:0][1:0]    current_group;
  logic [PORTS-1:0][1:0]    credits;
  logic [PORTS-1:0][1:0]    credits_now;

  logic [PORTS-1:0]         granted;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      granted[p] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        granted[p] = granted[p] || bank_read_grant[g][p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic same_group;
      credits_now[p] = credits[p] + 2'(granted[p]);
      same_group = queue_head[p][11:10] == current_group[p];
      dispatch[p] = queue_valid[p]
        && ((same_group && credits_now[p] != '0) || credits_now[p] == 2'(GROUP_QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_group <= '0;
      credits <= {PORTS{2'(GROUP_QUEUE_DEPTH)}};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        credits[p] <= credits_now[p] - 2'(dispatch[p]);
        if (dispatch[p]) begin
          current_group[p] <= queue_head[p][11:10];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_read_valid[g][p] = dispatch[p] && queue_head[p][11:10] == 2'(g);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      bank_read_way[p] = queue_head[p][9:8];
      bank_read_row[p] = queue_head[p][7:0];
    end
  end

  // read fence
  // the done pulse follows the grant of every read taken up to the fence, so a release held until then
  // cannot let a new stream write overtake a read of the freed words
  logic [PORTS-1:0][4:0]    outstanding;
  logic [PORTS-1:0][4:0]    outstanding_next;
  logic [PORTS-1:0][4:0]    fence_count;
  logic [PORTS-1:0]         fence_active;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      outstanding_next[p] = outstanding[p] + 5'(word_req_valid[p]) - 5'(granted[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      fence_count <= '0;
      fence_active <= '0;
      word_fence_done <= '0;
    end else begin
      outstanding <= outstanding_next;
      for (int p = 0; p < PORTS; p++) begin
        word_fence_done[p] <= 1'b0;
        if (word_fence[p]) begin
          fence_count[p] <= outstanding_next[p];
          fence_active[p] <= 1'b1;
        end else if (fence_active[p] && fence_count[p] == '0) begin
          fence_active[p] <= 1'b0;
          word_fence_done[p] <= 1'b1;
        end else if (fence_active[p]) begin
          fence_count[p] <= fence_count[p] - 5'(granted[p]);
        end
      end
    end
  end

  // second-level read mux and response registers beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_rsp_valid <= '0;
      word_rsp_data <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [63:0] data;
        logic        valid;
        data = '0;
        valid = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          valid = valid || bank_rsp_valid[g][p];
          data = data | (bank_rsp_valid[g][p] ? bank_rsp_data[g][p] : 64'd0);
        end
        word_rsp_valid[p] <= valid;
        word_rsp_data[p] <= data;
      end
    end
  end

  // a port has reads in one group at a time
  logic [PORTS-1:0]         response_clash;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      response_clash[p] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int h = g + 1; h < GROUPS; h++) begin
          response_clash[p] = response_clash[p] || (bank_rsp_valid[g][p] && bank_rsp_valid[h][p]);
        end
      end
    end
  end

  // checks start once a reset has been held for four cycles, as a random
  // power-up state can look like a reset of up to two
  logic [2:0] reset_cycles;
  logic       checks_on;

  initial begin
    reset_cycles = '0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  one_group_response : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) response_clash == '0)
    else $error("two groups answered one port in the same cycle");

endmodule
