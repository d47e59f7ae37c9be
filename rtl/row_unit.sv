// Min-sum check row

module row_unit (
  input  logic       clk,
  input  logic       rst_n,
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
  logic        [7:0] value_next;
  logic        [7:0] value;

  assign difference = $signed({llr[7], llr}) - $signed({{3{message_old[5]}}, message_old});

  always_comb begin
    if (difference > 9'sd127) begin
      value_next = 8'd127;
    end else if (difference < -9'sd127) begin
      value_next = 8'h81;
    end else begin
      value_next = difference[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value_next;
    end
  end

  // Hold each value until the group's minima are known
  logic [DELAY-1:0][7:0] delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= {delayed[DELAY-2:0], value};
    end
  end

  // Running minima and parity
  logic [6:0] magnitude;
  logic [6:0] min_first;
  logic [6:0] min_second;
  logic [2:0] min_index;
  logic       sign_parity;
  logic [6:0] min_first_next;
  logic [6:0] min_second_next;
  logic [2:0] min_index_next;
  logic       sign_parity_next;

  assign magnitude = value[7] ? 7'(-value) : value[6:0];

  // Ties keep the lower circulant index, because values arrive in index order
  always_comb begin
    if (first) begin
      min_first_next = magnitude;
      min_second_next = 7'h7f;
      min_index_next = index;
      sign_parity_next = value[7];
    end else begin
      sign_parity_next = sign_parity ^ value[7];
      if (magnitude < min_first) begin
        min_first_next = magnitude;
        min_second_next = min_first;
        min_index_next = index;
      end else begin
        min_first_next = min_first;
        min_index_next = min_index;
        if (magnitude < min_second) begin
          min_second_next = magnitude;
        end else begin
          min_second_next = min_second;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_first <= '0;
      min_second <= '0;
      min_index <= '0;
      sign_parity <= 1'b0;
    end else begin
      min_first <= min_first_next;
      min_second <= min_second_next;
      min_index <= min_index_next;
      sign_parity <= sign_parity_next;
    end
  end

  // Group result, held through the write phase
  logic [6:0] result_first;
  logic [6:0] result_second;
  logic [2:0] result_index;
  logic       result_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_first <= '0;
      result_second <= '0;
      result_index <= '0;
      result_parity <= 1'b0;
    end else if (last) begin
      result_first <= min_first_next;
      result_second <= min_second_next;
      result_index <= min_index_next;
      result_parity <= sign_parity_next;
    end
  end

  assign parity = result_parity;

  // New message
  logic [6:0] chosen;
  logic [4:0] size;
  logic       negative;
  logic [5:0] message;

  assign chosen = (update_index == result_index) ? result_second : result_first;
  assign size = (chosen[6:5] != 2'b00) ? 5'd31 : (chosen == 7'd0) ? 5'd0 : 5'(chosen - 7'd1);
  assign negative = result_parity ^ delayed[DELAY-1][7];
  assign message = negative ? -{1'b0, size} : {1'b0, size};

  // Updated LLR
  logic signed [8:0] sum;
  logic        [7:0] llr_next;

  assign sum = $signed({delayed[DELAY-1][7], delayed[DELAY-1]}) + $signed({{3{message[5]}}, message});

  always_comb begin
    if (sum > 9'sd127) begin
      llr_next = 8'd127;
    end else if (sum < -9'sd127) begin
      llr_next = 8'h81;
    end else begin
      llr_next = sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_new <= '0;
      message_new <= '0;
    end else begin
      llr_new <= llr_next;
      message_new <= message;
    end
  end

endmodule
