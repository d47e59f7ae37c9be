// Min-sum check row

module row_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [7:0] llr,
  input  logic [5:0] message_old,
  input  logic       first,
  input  logic       last,
  input  logic [2:0] index,
  input  logic [2:0] update_index,
  output logic       parity,
  output logic [7:0] llr_new,
  output logic [5:0] message_new
);

  localparam int DELAY = 8;

  // Variable-to-check value
  logic signed [8:0] difference;
  logic        [7:0] value_limited;
  logic        [7:0] value;

  assign difference = $signed({llr[7], llr}) - $signed({{3{message_old[5]}}, message_old});

  always_comb begin
    if (difference > 9'sd127) begin
      value_limited = 8'd127;
    end else if (difference < -9'sd127) begin
      value_limited = -8'sd127;
    end else begin
      value_limited = difference[7:0];
    end
  end

  // Hold each value until the group's minima are known
  logic [DELAY-1:0][7:0] delayed;

  // Message size of each value, clamp(|v| - 1, 0, 31). The minima are kept
  // as sizes, which give the same messages because the clamp keeps order;
  // where two values tie in size, the message for either is the same.
  logic [4:0] value_size;

  always_comb begin
    if (value[7]) begin
      value_size = (value[6:5] != 2'b11) ? 5'd31 : ~value[4:0];
    end else if (value[6:5] != 2'b00) begin
      value_size = 5'd31;
    end else if (value[4:0] == 5'd0) begin
      value_size = 5'd0;
    end else begin
      value_size = value[4:0] - 5'd1;
    end
  end

  // Running minima and parity
  logic [4:0] min_first;
  logic [4:0] min_second;
  logic [2:0] min_index;
  logic       sign_parity;
  logic [4:0] min_first_new;
  logic [4:0] min_second_new;
  logic [2:0] min_index_new;
  logic       sign_parity_new;

  // Ties keep the lower circulant index, because values arrive in index order
  always_comb begin
    if (first) begin
      min_first_new = value_size;
      min_second_new = 5'd31;
      min_index_new = index;
      sign_parity_new = value[7];
    end else begin
      sign_parity_new = sign_parity ^ value[7];
      if (value_size < min_first) begin
        min_first_new = value_size;
        min_second_new = min_first;
        min_index_new = index;
      end else begin
        min_first_new = min_first;
        min_index_new = min_index;
        if (value_size < min_second) begin
          min_second_new = value_size;
        end else begin
          min_second_new = min_second;
        end
      end
    end
  end

  // Group result, held through the write phase
  logic [4:0] result_first;
  logic [4:0] result_second;
  logic [2:0] result_index;
  logic       result_parity;

  // New message
  logic [7:0] delayed_value;
  logic [4:0] chosen;
  logic       negative;
  logic [5:0] message;

  assign delayed_value = delayed[DELAY-1];
  assign chosen = (update_index == result_index) ? result_second : result_first;
  assign negative = result_parity ^ delayed_value[7];
  assign message = negative ? -{1'b0, chosen} : {1'b0, chosen};

  // Updated LLR, adding the message as one's complement plus a carry
  logic        [8:0] addend;
  logic signed [8:0] sum;
  logic        [7:0] llr_limited;

  assign addend = negative ? ~{4'b0000, chosen} : {4'b0000, chosen};
  assign sum = $signed({delayed_value[7], delayed_value}) + $signed(addend) + $signed({8'd0, negative});

  always_comb begin
    if (sum > 9'sd127) begin
      llr_limited = 8'd127;
    end else if (sum < -9'sd127) begin
      llr_limited = -8'sd127;
    end else begin
      llr_limited = sum[7:0];
    end
  end

  // Next state. The decoder clocks this unit only while load is high, so
  // every register but the group result loads on each clock edge and needs
  // no hold. The result holds between group ends.
  logic [7:0]            value_next;
  logic [DELAY-1:0][7:0] delayed_next;
  logic [4:0]            min_first_next;
  logic [4:0]            min_second_next;
  logic [2:0]            min_index_next;
  logic                  sign_parity_next;
  logic [4:0]            result_first_next;
  logic [4:0]            result_second_next;
  logic [2:0]            result_index_next;
  logic                  result_parity_next;
  logic [7:0]            llr_new_next;
  logic [5:0]            message_new_next;

  assign value_next       = value_limited;
  assign delayed_next     = {delayed[DELAY-2:0], value};
  assign min_first_next   = min_first_new;
  assign min_second_next  = min_second_new;
  assign min_index_next   = min_index_new;
  assign sign_parity_next = sign_parity_new;
  assign llr_new_next     = llr_limited;
  assign message_new_next = message;

  always_comb begin
    result_first_next = result_first;
    result_second_next = result_second;
    result_index_next = result_index;
    result_parity_next = result_parity;
    if (load && last) begin
      result_first_next = min_first_new;
      result_second_next = min_second_new;
      result_index_next = min_index_new;
      result_parity_next = sign_parity_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      delayed <= '0;
      min_first <= '0;
      min_second <= '0;
      min_index <= '0;
      sign_parity <= 1'b0;
      result_first <= '0;
      result_second <= '0;
      result_index <= '0;
      result_parity <= 1'b0;
      llr_new <= '0;
      message_new <= '0;
    end else begin
      value <= value_next;
      delayed <= delayed_next;
      min_first <= min_first_next;
      min_second <= min_second_next;
      min_index <= min_index_next;
      sign_parity <= sign_parity_next;
      result_first <= result_first_next;
      result_second <= result_second_next;
      result_index <= result_index_next;
      result_parity <= result_parity_next;
      llr_new <= llr_new_next;
      message_new <= message_new_next;
    end
  end

  assign parity = result_parity;

endmodule
