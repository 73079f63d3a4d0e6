module sic_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sync,
  input  logic [31:0] in_data,

  output logic        intake_valid,
  output logic [15:0] intake_chip,
  output logic [31:0] intake_data,
  input  logic        intake_accept,

  input  logic        intake_written,
  input  logic [15:0] intake_written_chip,
  output logic [15:0] write_count,
  output logic [12:0] stored_count
);

  localparam logic [12:0] STORED_LIMIT = 13'd4096;

  // pin register
  logic        pin_valid;
  logic        pin_sync;
  logic [31:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sync <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      pin_sync <= in_sync;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  // chip count
  logic        aligned;
  logic [15:0] next_chip;
  logic        arrive;
  logic [15:0] arrive_chip;

  assign arrive = pin_valid && (pin_sync || aligned);
  assign arrive_chip = pin_sync ? 16'd0 : next_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      next_chip <= '0;
    end else if (arrive) begin
      aligned <= 1'b1;
      next_chip <= arrive_chip + 16'd1;
    end
  end

  // skid of two words, head first
  logic        head_valid;
  logic [15:0] head_chip;
  logic [31:0] head_data;
  logic        tail_valid;
  logic [15:0] tail_chip;
  logic [31:0] tail_data;
  logic        leave;
  logic        head_load;
  logic        head_from_tail;
  logic        tail_load;

  assign leave = head_valid && intake_accept;
  assign head_from_tail = leave && tail_valid;
  assign head_load = arrive && (!head_valid || (leave && !tail_valid));
  assign tail_load = arrive && !head_load && (!tail_valid || leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_load || head_from_tail || (head_valid && !leave);
      tail_valid <= tail_load || (tail_valid && !leave);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_chip <= tail_chip;
      head_data <= tail_data;
    end else if (head_load) begin
      head_chip <= arrive_chip;
      head_data <= pin_data;
    end
    if (tail_load) begin
      tail_chip <= arrive_chip;
      tail_data <= pin_data;
    end
  end

  assign intake_valid = head_valid;
  assign intake_chip = head_chip;
  assign intake_data = head_data;

  // write and stored counts
  logic written_in_order;

  assign written_in_order = intake_written_chip == write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      stored_count <= '0;
    end else if (intake_written) begin
      write_count <= intake_written_chip + 16'd1;
      if (!written_in_order) begin
        stored_count <= 13'd1;
      end else if (stored_count != STORED_LIMIT) begin
        stored_count <= stored_count + 13'd1;
      end
    end
  end

endmodule
