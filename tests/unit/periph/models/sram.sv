// Behaviour of the dual-port macros as the wrappers rely on it: inputs are taken at the rising edge, a write
// lands after the falling edge, and read data turn invalid after the rising edge and valid after the falling
// edge. A read and a write of one word in the same cycle is flagged.

module sram_model #(
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    clk0,
  input  wire                    csb0,
  input  wire                    web0,
  input  wire [3:0]              wmask0,
  input  wire [ADDRESS_BITS-1:0] addr0,
  input  wire [31:0]             din0,
  output reg  [31:0]             dout0,
  input  wire                    clk1,
  input  wire                    csb1,
  input  wire [ADDRESS_BITS-1:0] addr1,
  output reg  [31:0]             dout1
);
  reg [31:0] memory [0:(1 << ADDRESS_BITS) - 1];
  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [ADDRESS_BITS-1:0] address0;
  reg [31:0] data0;
  reg        select1;
  reg [ADDRESS_BITS-1:0] address1;
  integer    conflicts = 0;

  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= 32'hdead_0000;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= 32'hdead_1111;
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      conflicts = conflicts + 1;
    end
  end

  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) begin
          memory[address0][8*b +: 8] <= data0[8*b +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);
  sram_model #(.ADDRESS_BITS(8)) u_model (.*);
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);
  sram_model #(.ADDRESS_BITS(9)) u_model (.*);
endmodule
