// Two-flop synchronizer with metastability: when a bit of d changes within the sampling window, the first
// stage takes a random value for that cycle (or X with +sync_unknown in a four-state simulator), and the
// second stage always sees a settled value. The window is every sample that sees a change.

module sic_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] previous;
  bit               unknown_mode;
  int unsigned      resolved_random = 0;

  initial begin
    unknown_mode = $test$plusargs("sync_unknown");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
      previous <= '0;
    end else begin
      previous <= d;
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== previous[i]) begin
          sync_stage1[i] <= unknown_mode ? 1'bx : 1'($urandom);
          resolved_random <= resolved_random + 1;
        end else begin
          sync_stage1[i] <= d[i];
        end
        // a settled first stage: X resolves to either value
        sync_stage2[i] <= (sync_stage1[i] === 1'bx) ? 1'($urandom) : sync_stage1[i];
      end
    end
  end

  assign q = sync_stage2;
endmodule
