module sic_spine
  import sic_pkg::*;
#(
  parameter int LANES = 4,
  localparam int CHIPS = LANES / 2,
  localparam int SLOTS = (CHIPS + 1) / 2
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [1:0][SLOTS-1:0][31:0]       pass_word,
  input  logic [1:0][31:0]                  ro_word,
  input  logic                              window_valid,
  input  logic                              window_parity,
  input  logic                              ro_return_valid,
  input  logic                              ro_return_parity,

  output logic [LANES*16-1:0]               lane_window,
  output logic                              lane_window_valid,
  output logic [63:0]                       ro_data,
  output logic                              ro_data_valid,

  input  logic [LANES*16-1:0]               lane_result,
  input  logic                              write_parity,
  output logic [1:0][SLOTS-1:0][31:0]       write_data,

  input  logic                              intake_accept,
  input  logic [11:0]                       intake_chip,
  input  logic [31:0]                       intake_data,
  output logic [1:0]                        intake_bus_valid,
  output logic [1:0][1:0]                   intake_bus_bank,
  output logic [1:0][8:0]                   intake_bus_address,
  output logic [1:0][15:0]                  intake_bus_data
);

  // read select, cycle 2, after the bank select at the ports
  logic [LANES*16-1:0] window_next;

  always_comb begin
    for (int j = 0; j < CHIPS; j++) begin
      window_next[32*j +: 32] = pass_word[window_parity ^ j[0]][j / 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_window <= '0;
      lane_window_valid <= 1'b0;
      ro_data <= '0;
      ro_data_valid <= 1'b0;
    end else begin
      lane_window <= window_next;
      lane_window_valid <= window_valid;
      ro_data <= {ro_word[!ro_return_parity], ro_word[ro_return_parity]};
      ro_data_valid <= ro_return_valid;
    end
  end

  // write distribution, cycle 4, registered at the bank ports
  always_comb begin
    write_data = '0;
    for (int j = 0; j < CHIPS; j++) begin
      write_data[write_parity ^ j[0]][j / 2] = lane_result[32*j +: 32];
    end
  end

  // Intake words cross in two halves on a 16-bit bus per half, with the address sent beside the first half.
  logic [1:0]       intake_second;
  logic [1:0][15:0] intake_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_bus_valid <= '0;
      intake_bus_bank <= '0;
      intake_bus_address <= '0;
      intake_bus_data <= '0;
      intake_second <= '0;
      intake_upper <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        intake_bus_valid[h] <= intake_accept && intake_chip[0] == h[0];
        intake_second[h] <= intake_accept && intake_chip[0] == h[0];
        if (intake_accept && intake_chip[0] == h[0]) begin
          intake_bus_bank[h] <= intake_chip[2:1];
          intake_bus_address[h] <= intake_chip[11:3];
          intake_bus_data[h] <= intake_data[15:0];
          intake_upper[h] <= intake_data[31:16];
        end else if (intake_second[h]) begin
          intake_bus_data[h] <= intake_upper[h];
        end
      end
    end
  end

endmodule
