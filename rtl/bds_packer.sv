module bds_packer
  import bds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        header_valid,
  input  logic [63:0] header_word,
  output logic        header_take,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [3:0]  head_bytes,
  input  logic [2:0]  head_shift,
  input  logic        head_end,
  output logic        head_pop,

  output logic        fifo_write,
  output logic        fifo_first,
  output logic [64:0] fifo_data,
  input  logic        fifo_ready,

  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    CLOSE
  } state_t;

  state_t      state;
  logic [2:0]  fill;
  logic [63:0] accum;
  logic [11:0] byte_count;

  logic        out_valid;
  logic        out_first;
  logic [63:0] out_data;
  logic        out_free;
  logic        out_load;
  logic [63:0] out_load_data;
  logic        out_load_first;

  logic        crc_start;
  logic        crc_valid;
  logic [3:0]  crc_bytes;
  logic        crc_last;
  logic        crc_done;
  logic [31:0] crc_value;

  logic        take;
  logic        flush_take;
  logic        trailer_write;
  logic        trailer_select;
  logic [2:0]  rotate;
  logic [63:0] rotated;
  logic [3:0]  total;
  logic        emit;
  logic [63:0] merged;
  logic [63:0] remainder;
  logic [63:0] trailer_word;

  assign out_free = !out_valid || fifo_ready;
  assign header_take = (state == IDLE) && header_valid && out_free && !abort;
  assign take = (state == RUN) && head_valid && out_free && !abort;
  assign flush_take = (state == FLUSH) && out_free && !abort;
  assign trailer_write = (state == CLOSE) && crc_done && !out_valid && fifo_ready && !abort;
  assign head_pop = take;

  // byte aligner
  // only a burst's first word can start inside the word (carry offset), and
  // the accumulator is empty then, so the two shifts never add
  assign rotate = fill | head_shift;
  assign total = {1'b0, fill} + head_bytes;
  assign emit = total[3];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rotated[8*j +: 8] = head_data[8*((j - int'(rotate)) & 7) +: 8];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j < int'(fill)) begin
        merged[8*j +: 8] = accum[8*j +: 8];
      end else if (j < int'(total)) begin
        merged[8*j +: 8] = rotated[8*j +: 8];
      end else begin
        merged[8*j +: 8] = '0;
      end
      if (j < int'(total[2:0])) begin
        remainder[8*j +: 8] = rotated[8*j +: 8];
      end else begin
        remainder[8*j +: 8] = '0;
      end
    end
  end

  // output register loads
  always_comb begin
    out_load = 1'b0;
    out_load_data = merged;
    out_load_first = 1'b0;
    if (header_take) begin
      out_load = 1'b1;
      out_load_data = header_word;
      out_load_first = 1'b1;
    end else if (take) begin
      out_load = emit || head_end;
    end else if (flush_take) begin
      out_load = 1'b1;
      out_load_data = accum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      fill <= '0;
      accum <= '0;
      byte_count <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      crc_valid <= 1'b0;
      crc_bytes <= '0;
      crc_last <= 1'b0;
      crc_start <= 1'b1;
    end else begin
      out_valid <= out_load || (out_valid && !fifo_ready);
      if (out_load) begin
        out_first <= out_load_first;
      end
      crc_valid <= 1'b0;
      crc_last <= 1'b0;
      crc_start <= header_take;

      case (state)
        IDLE: begin
          if (header_take) begin
            state <= RUN;
            fill <= '0;
            accum <= '0;
            byte_count <= '0;
          end
        end

        RUN: begin
          if (take) begin
            byte_count <= byte_count + 12'(head_bytes);
            fill <= total[2:0];
            if (emit) begin
              accum <= remainder;
              crc_valid <= 1'b1;
              crc_bytes <= 4'd8;
              crc_last <= head_end && (total[2:0] == '0);
            end else begin
              accum <= merged;
              if (head_end) begin
                crc_valid <= 1'b1;
                crc_bytes <= {1'b0, total[2:0]};
                crc_last <= 1'b1;
              end
            end
            if (head_end) begin
              state <= (emit && (total[2:0] != '0)) ? FLUSH : CLOSE;
            end
          end
        end

        FLUSH: begin
          if (flush_take) begin
            crc_valid <= 1'b1;
            crc_bytes <= {1'b0, fill};
            crc_last <= 1'b1;
            state <= CLOSE;
          end
        end

        CLOSE: begin
          if (trailer_write) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= out_load_data;
    end
  end


  bds_crc32 u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .start (crc_start),
    .valid (crc_valid),
    .data  (out_data),
    .bytes (crc_bytes),
    .last  (crc_last),
    .done  (crc_done),
    .crc   (crc_value)
  );

  // the trailer goes straight into the fifo to save a cycle at burst end;
  // the data select uses registers only, as it fans out to every fifo row
  assign trailer_word = {TRAILER_SYNC, 8'd0, 4'd0, byte_count, crc_value};
  assign trailer_select = (state == CLOSE) && !out_valid;
  assign fifo_write = (out_valid && fifo_ready && !abort) || trailer_write;
  assign fifo_first = out_valid && out_first;
  assign fifo_data = trailer_select ? {1'b1, trailer_word} : {1'b1, out_data};
  assign done = trailer_write;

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !abort) begin
      assert (!(trailer_write && out_valid)) else $error("trailer overtakes a payload word");
      assert (!(take && (head_bytes == '0))) else $error("payload word without bytes");
    end
  end

endmodule
