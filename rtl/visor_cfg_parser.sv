// Configuration packet parser

module visor_cfg_parser
  import visor_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         word_valid,
  input  logic         word_ctrl,
  input  logic [127:0] word_data,
  output logic [15:0]  thresh,
  output logic [3:0]   miss_limit,
  output logic [3:0]   lane_en,
  output logic [15:0]  id_mask,
  output logic         updated
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    TAKE_BODY,
    DROP
  } parse_state_t;

  parse_state_t state;
  logic [2:0]   remaining;
  logic [63:0]  checksum;

  logic [15:0]  new_thresh;
  logic [3:0]   new_miss_limit;
  logic [3:0]   new_lane_en;
  logic [15:0]  new_id_mask;
  logic         write_thresh;
  logic         write_miss_limit;
  logic         write_lane_en;
  logic         write_id_mask;

  logic         config_word;
  logic         sample_word;
  logic [2:0]   length;
  logic         header_ok;
  logic [7:0]   address;
  logic [15:0]  data;
  logic [3:0]   data_limit;
  logic [15:0]  data_mask;
  logic         address_ok;
  logic         body_ok;
  logic         body_word;
  logic         last_body;
  logic         sum_ok;
  logic         commit;

  // classify the captured word
  assign config_word = word_valid & word_ctrl;
  assign sample_word = word_valid & ~word_ctrl;

  // header fields
  assign length = word_data[18:16];
  assign header_ok = (word_data[15:0] == CFG_SYNC)
                   & (length != 3'd0)
                   & (length <= 3'(CFG_MAX_WRITES))
                   & (word_data[63:19] == '0);

  // body fields
  assign address = word_data[7:0];
  assign data = word_data[31:16];
  assign address_ok = (address == CFG_THRESH)
                    | (address == CFG_MISS_LIMIT)
                    | (address == CFG_LANE_EN)
                    | (address == CFG_ID_MASK);
  assign body_ok = address_ok
                 & (word_data[15:8] == '0)
                 & (word_data[63:48] == '0);
  assign body_word = (state == TAKE_BODY) & config_word;
  assign last_body = body_word & (remaining == 3'd1);
  assign sum_ok = (checksum == word_data[63:0]);
  assign commit = last_body & body_ok & sum_ok;

  // zero codes of two registers
  assign data_limit = (data[3:0] == 4'd0) ? 4'd1 : data[3:0];
  assign data_mask = (data == 16'd0) ? 16'hffff : data;

  // packet framing
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= WAIT_HEADER;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (config_word) begin
            state <= header_ok ? TAKE_BODY : DROP;
          end
        end
        TAKE_BODY: begin
          if (sample_word || commit) begin
            state <= WAIT_HEADER;
          end else if (body_word && (!body_ok || last_body)) begin
            state <= DROP;
          end
        end
        default: begin
          if (sample_word) begin
            state <= WAIT_HEADER;
          end
        end
      endcase
    end
  end

  // Count body words and fold all but the last into the header's checksum,
  // so the last word must equal what is left.
  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER) begin
      remaining <= length;
      checksum <= word_data[127:64];
    end else if (body_word) begin
      remaining <= remaining - 3'd1;
      checksum <= checksum ^ word_data[63:0];
    end
  end

  // stage the writes of the words before the last
  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER) begin
      write_thresh <= 1'b0;
      write_miss_limit <= 1'b0;
      write_lane_en <= 1'b0;
      write_id_mask <= 1'b0;
    end else if (body_word) begin
      if (address == CFG_THRESH) begin
        write_thresh <= 1'b1;
        new_thresh <= data;
      end
      if (address == CFG_MISS_LIMIT) begin
        write_miss_limit <= 1'b1;
        new_miss_limit <= data_limit;
      end
      if (address == CFG_LANE_EN) begin
        write_lane_en <= 1'b1;
        new_lane_en <= data[3:0];
      end
      if (address == CFG_ID_MASK) begin
        write_id_mask <= 1'b1;
        new_id_mask <= data_mask;
      end
    end
  end

  // commit every write of a good packet with its last word
  always_ff @(posedge clk) begin
    if (rst) begin
      thresh <= THRESH_RESET;
      miss_limit <= MISS_LIMIT_RESET;
      lane_en <= LANE_EN_RESET;
      id_mask <= ID_MASK_RESET;
      updated <= 1'b0;
    end else begin
      if (commit && address == CFG_THRESH) begin
        thresh <= data;
      end else if (commit && write_thresh) begin
        thresh <= new_thresh;
      end
      if (commit && address == CFG_MISS_LIMIT) begin
        miss_limit <= data_limit;
      end else if (commit && write_miss_limit) begin
        miss_limit <= new_miss_limit;
      end
      if (commit && address == CFG_LANE_EN) begin
        lane_en <= data[3:0];
      end else if (commit && write_lane_en) begin
        lane_en <= new_lane_en;
      end
      if (commit && address == CFG_ID_MASK) begin
        id_mask <= data_mask;
      end else if (commit && write_id_mask) begin
        id_mask <= new_id_mask;
      end
      updated <= commit;
    end
  end

endmodule
