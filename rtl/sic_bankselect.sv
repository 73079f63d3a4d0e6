module sic_bankselect #(
  parameter int SLOTS = 1
) (
  input  logic [31:0]            read_word,
  input  logic [SLOTS-1:0]       read_pass,
  input  logic                   read_ro,
  input  logic [SLOTS-1:0][31:0] pass_chain_in,
  input  logic [31:0]            ro_chain_in,
  output logic [SLOTS-1:0][31:0] pass_chain_out,
  output logic [31:0]            ro_chain_out
);

  // One bank of a half is selected for each word in a cycle, so the OR of the gated words is the select.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pass_chain_out[s] = pass_chain_in[s] | (read_word & {32{read_pass[s]}});
    end
    ro_chain_out = ro_chain_in | (read_word & {32{read_ro}});
  end

endmodule
