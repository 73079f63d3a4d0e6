module sic_bankport #(
  parameter int SLOTS = 1,
  parameter int INDEX = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SLOTS-1:0]            read_valid,
  input  logic [SLOTS-1:0][1:0]       read_bank,
  input  logic [SLOTS-1:0][8:0]       read_address,
  input  logic                        ro_read_valid,
  input  logic [1:0]                  ro_read_bank,
  input  logic [8:0]                  ro_read_address,

  output logic [31:0]                 read_word,
  output logic [SLOTS-1:0]            read_pass,
  output logic                        read_ro,

  input  logic [SLOTS-1:0]            write_valid,
  input  logic [SLOTS-1:0][1:0]       write_bank,
  input  logic [SLOTS-1:0][8:0]       write_address,
  input  logic [SLOTS-1:0][31:0]      write_data,

  input  logic                        intake_valid,
  input  logic [1:0]                  intake_bank,
  input  logic [8:0]                  intake_address,
  input  logic [15:0]                 intake_data,

  output logic                        csb0,
  output logic                        web0,
  output logic [3:0]                  wmask0,
  output logic [8:0]                  addr0,
  output logic [31:0]                 din0,
  output logic                        csb1,
  output logic [8:0]                  addr1,
  input  logic [31:0]                 dout1
);

  localparam logic [1:0] BANK = 2'(INDEX);

  // port 1 address, cycle 0
  logic [SLOTS-1:0] pass_match;
  logic             ro_match;
  logic [8:0]       read_next_address;
  logic [SLOTS-1:0] owner_pass;
  logic             owner_ro;

  always_comb begin
    read_next_address = ro_read_address;
    for (int s = 0; s < SLOTS; s++) begin
      pass_match[s] = read_valid[s] && read_bank[s] == BANK;
      if (pass_match[s]) begin
        read_next_address = read_address[s];
      end
    end
    ro_match = ro_read_valid && ro_read_bank == BANK;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb1 <= 1'b1;
      owner_pass <= '0;
      owner_ro <= 1'b0;
    end else begin
      csb1 <= !(pass_match != '0 || ro_match);
      owner_pass <= pass_match;
      owner_ro <= ro_match;
    end
  end

  always_ff @(posedge clk) begin
    addr1 <= read_next_address;
  end

  // read capture, cycle 1
  logic [SLOTS-1:0] captured_pass;
  logic             captured_ro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_pass <= '0;
      captured_ro <= 1'b0;
      read_pass <= '0;
      read_ro <= 1'b0;
    end else begin
      captured_pass <= owner_pass;
      captured_ro <= owner_ro;
      read_pass <= captured_pass;
      read_ro <= captured_ro;
    end
  end

  always_ff @(posedge clk) begin
    if (captured_pass != '0 || captured_ro) begin
      read_word <= dout1;
    end
  end

  // intake word, first half held until the second arrives
  logic        intake_armed;
  logic [8:0]  intake_held_address;
  logic [15:0] intake_held_data;
  logic        intake_match;

  assign intake_match = intake_valid && intake_bank == BANK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_armed <= 1'b0;
    end else begin
      intake_armed <= intake_match;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_match) begin
      intake_held_address <= intake_address;
      intake_held_data <= intake_data;
    end
  end

  // port 0 write, cycle 5, write-back ahead of intake
  logic [SLOTS-1:0] write_match;
  logic [8:0]       write_next_address;
  logic [31:0]      write_next_data;

  always_comb begin
    write_next_address = intake_held_address;
    write_next_data = {intake_data, intake_held_data};
    for (int s = 0; s < SLOTS; s++) begin
      write_match[s] = write_valid[s] && write_bank[s] == BANK;
      if (write_match[s]) begin
        write_next_address = write_address[s];
        write_next_data = write_data[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0 <= 1'b1;
    end else begin
      csb0 <= !(write_match != '0 || intake_armed);
    end
  end

  always_ff @(posedge clk) begin
    addr0 <= write_next_address;
    din0 <= write_next_data;
  end

  assign web0 = 1'b0;
  assign wmask0 = 4'hf;

endmodule
