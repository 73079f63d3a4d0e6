module sic_symq
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sym_valid,
  input  logic         sym_last,
  input  logic [31:0]  sym_data,
  output logic         sym_ready,

  output logic         rec_valid,
  output logic         rec_type,
  output logic [15:0]  rec_start,
  output logic [10:0]  rec_beats,
  output logic [15:0]  rec_seed,
  output logic [11:0]  rec_freq,
  output logic [1:0]   rec_phase,
  output logic [127:0] rec_symbols,
  input  logic         rec_take,

  output logic [5:0]   queue_level,
  output logic         format_event,
  output logic         lost_event
);

  localparam int SLOT_WORDS = 6;
  localparam logic [7:0] LAST_BASE = 8'((QUEUE_RECORDS - 1) * SLOT_WORDS);
  localparam logic [5:0] FULL_LEVEL = 6'(QUEUE_RECORDS);

  function automatic logic [7:0] next_base(input logic [7:0] base);
    return (base == LAST_BASE) ? 8'd0 : base + 8'(SLOT_WORDS);
  endfunction

  // pin register, which also holds a word while every slot is taken
  logic        pin_valid;
  logic        pin_last;
  logic [31:0] pin_data;
  logic        queue_full;
  logic        stall;
  logic        consume;

  assign queue_full = queue_level == FULL_LEVEL;
  assign stall = pin_valid && queue_full;
  assign consume = pin_valid && !queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (sym_ready) begin
      pin_valid <= sym_valid;
    end else if (!stall) begin
      pin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_ready) begin
      pin_last <= sym_last;
      pin_data <= sym_data;
    end
  end

  // framing
  logic [2:0] word_index;
  logic [1:0] record_type;
  logic       discard_reset;
  logic       discard_long;
  logic       framing;
  logic       seventh;
  logic       record_good;
  logic       store;
  logic       queue;
  logic [7:0] write_base;

  assign framing = consume && !discard_reset && !discard_long;
  assign seventh = word_index == 3'd6;
  assign store = framing && !seventh;
  assign record_good = (word_index == 3'd0) ? (pin_data[31:30] == 2'd1) : (word_index == 3'd5 && record_type == 2'd0);
  assign queue = store && pin_last && record_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      record_type <= '0;
      discard_reset <= 1'b1;
      discard_long <= 1'b0;
      write_base <= '0;
      format_event <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      format_event <= framing && (seventh || (pin_last && !record_good));
      lost_event <= consume && discard_reset && pin_last;

      if (consume && pin_last) begin
        discard_reset <= 1'b0;
      end

      if (framing && seventh) begin
        discard_long <= !pin_last;
      end else if (consume && pin_last) begin
        discard_long <= 1'b0;
      end

      if (framing) begin
        word_index <= (pin_last || seventh) ? 3'd0 : word_index + 3'd1;
      end

      if (store && word_index == 3'd0) begin
        record_type <= pin_data[31:30];
      end

      if (queue) begin
        write_base <= next_base(write_base);
      end
    end
  end

  // buffer port 0, registered at the macro
  logic       write_select;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic [31:0] port0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
    end else begin
      write_select <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_address <= write_base + 8'(word_index);
      write_data <= pin_data;
    end
  end

  // fill level, ready and the count of records still to prefetch
  logic       take;
  logic [5:0] level_next;
  logic [5:0] unfetched;
  logic       fetch_start;

  assign take = rec_take && rec_valid;
  assign level_next = queue_level + 6'(queue) - 6'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_level <= '0;
      sym_ready <= 1'b0;
      unfetched <= '0;
    end else begin
      queue_level <= level_next;
      sym_ready <= level_next != FULL_LEVEL;
      unfetched <= unfetched + 6'(queue) - 6'(fetch_start);
    end
  end

  // prefetch of the record after the head through port 1
  logic        next_valid;
  logic        next_filling;
  logic        fetching;
  logic [2:0]  fetch_word;
  logic [2:0]  issue_word;
  logic        issue;
  logic [7:0]  fetch_base;
  logic        read_select;
  logic [7:0]  read_address;
  logic        issued_valid;
  logic [2:0]  issued_word;
  logic        returned_valid;
  logic [2:0]  returned_word;
  logic [31:0] read_data;
  logic        move;

  assign fetch_start = !next_filling && !next_valid && unfetched != '0;
  assign issue = fetch_start || fetching;
  assign issue_word = fetching ? fetch_word : 3'd0;
  assign move = next_valid && (!rec_valid || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_word <= '0;
      fetch_base <= '0;
      next_filling <= 1'b0;
      next_valid <= 1'b0;
      read_select <= 1'b0;
      issued_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      read_select <= issue;
      issued_valid <= issue;
      returned_valid <= issued_valid;
      if (issue) begin
        fetching <= issue_word != 3'd5;
        fetch_word <= issue_word + 3'd1;
        if (issue_word == 3'd5) begin
          fetch_base <= next_base(fetch_base);
        end
      end

      if (fetch_start) begin
        next_filling <= 1'b1;
      end else if (returned_valid && returned_word == 3'd5) begin
        next_filling <= 1'b0;
      end

      if (returned_valid && returned_word == 3'd5) begin
        next_valid <= 1'b1;
      end else if (move) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= fetch_base + 8'(issue_word);
    end
    issued_word <= issue_word;
    returned_word <= issued_word;
  end

  sic_sram256 u_buffer (
    .clk    (clk),
    .csb0   (!write_select),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_data),
    .csb1   (!read_select),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // record after the head, filled word by word from the read capture
  logic         next_type;
  logic [15:0]  next_start;
  logic [10:0]  next_beats;
  logic [15:0]  next_seed;
  logic [11:0]  next_freq;
  logic [1:0]   next_phase;
  logic [127:0] next_symbols;

  always_ff @(posedge clk) begin
    if (returned_valid && returned_word == 3'd0) begin
      next_start <= read_data[15:0];
      next_beats <= read_data[26:16];
      next_type <= read_data[30];
    end
    if (returned_valid && returned_word == 3'd1) begin
      next_seed <= read_data[15:0];
      next_freq <= read_data[27:16];
      next_phase <= read_data[29:28];
    end
    for (int w = 0; w < 4; w++) begin
      if (returned_valid && returned_word == 3'(w + 2)) begin
        next_symbols[32*w +: 32] <= read_data;
      end
    end
  end

  // head record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (move) begin
      rec_valid <= 1'b1;
    end else if (take) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      rec_type <= next_type;
      rec_start <= next_start;
      rec_beats <= next_beats;
      rec_seed <= next_seed;
      rec_freq <= next_freq;
      rec_phase <= next_phase;
      rec_symbols <= next_symbols;
    end
  end

endmodule
