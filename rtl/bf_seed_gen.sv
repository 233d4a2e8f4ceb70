// Seed generator: table words, eight-beat serializer and seeds of the four partitions.
module bf_seed_gen (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              decide,
  input  logic [3:0]        active,
  input  logic [3:0][127:0] table_data,
  output logic              seed_valid,
  output logic [1:0]        seed_lane,
  output logic              seed_half,
  output logic [3:0][63:0]  seed_data,
  output logic              seed_saturated
);

  logic             fetch;
  logic             arrive;
  logic [3:0]       frame_active;
  logic [3:0]       word_clk;
  logic [63:0]      held_phase;
  logic [7:1][63:0] halves;
  logic             running;
  logic [2:0]       beat;
  logic             select_next;
  logic             select_valid;
  logic [1:0]       select_lane;
  logic             select_half;
  logic [63:0]      select_word;
  logic [3:0][63:0] select_data;
  logic             select_clk;
  logic             term_valid;
  logic [1:0]       term_lane;
  logic             term_half;
  logic             term_clk;
  logic [3:0][63:0] calc_seed;
  logic [3:0]       calc_saturated;
  logic [3:0]       saturated_flags;
  logic             seed_clk;

  // TABLE READ TAGS
  // The ports load at t+1 and the macros read at t+2, so the words stand at the outputs in the
  // cycle before edge t+3.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch <= 1'b0;
      arrive <= 1'b0;
    end else begin
      fetch <= decide;
      arrive <= fetch;
    end
  end

  // TABLE WORDS
  // The macro outputs are valid for one cycle only, so halves 1 to 7 are held here while half 0
  // goes straight to the serializer.
  for (genvar user = 0; user < 4; user++) begin : gen_word
    clock_gate u_word_gate (
      .clk(clk),
      .enable((arrive && active[user]) || !reset_n),
      .test_enable(scan_en),
      .gated_clk(word_clk[user])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    held_phase <= table_data[0][127:64];
  end

  assign halves[1] = held_phase;

  for (genvar user = 1; user < 4; user++) begin : gen_hold
    logic [127:0] held;

    always_ff @(posedge word_clk[user]) begin
      held <= table_data[user];
    end

    assign halves[2*user] = held[63:0];
    assign halves[2*user+1] = held[127:64];
  end

  // SERIALIZER
  // Beat b carries user b/2, delay half first, from edge t+3+b.
  assign select_next = arrive ? active[0] : (running && frame_active[beat[2:1]]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      beat <= '0;
      frame_active <= '0;
      select_valid <= 1'b0;
      select_lane <= '0;
      select_half <= 1'b0;
    end else begin
      if (arrive) begin
        running <= 1'b1;
        beat <= 3'd1;
        frame_active <= active;
      end else if (running) begin
        running <= (beat != 3'd7);
        beat <= beat + 3'd1;
      end
      select_valid <= select_next;
      select_lane <= arrive ? 2'd0 : beat[2:1];
      select_half <= arrive ? 1'b0 : beat[0];
    end
  end

  clock_gate u_select_gate (
    .clk(clk),
    .enable(select_next || !reset_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  // The beat count rests at zero between frames, which selects the macro output at arrival.
  always_comb begin
    select_word = table_data[0][63:0];
    for (int index = 1; index < 8; index++) begin
      if (beat == 3'(index))
        select_word = halves[index];
    end
  end

  // Each partition's arithmetic gets its own copy, because the sign bits of the entry fan out
  // into every shifted term.
  always_ff @(posedge select_clk) begin
    select_data <= {4{select_word}};
  end

  // CLOSED FORM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
      term_lane <= '0;
      term_half <= 1'b0;
    end else begin
      term_valid <= select_valid;
      term_lane <= select_lane;
      term_half <= select_half;
    end
  end

  clock_gate u_term_gate (
    .clk(clk),
    .enable(select_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  for (genvar partition = 0; partition < 4; partition++) begin : gen_calc
    bf_seed_calc #(
      .PARTITION(partition)
    ) u_calc (
      .clk(term_clk),
      .entry_half(select_data[partition]),
      .phase(select_half),
      .seed(calc_seed[partition]),
      .saturated(calc_saturated[partition])
    );
  end

  // SATURATION FLAGS
  // Each calculator's flag is registered beside it, and the four are joined one edge later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saturated_flags <= '0;
    end else begin
      saturated_flags <= {4{term_valid && !term_half}} & calc_saturated;
    end
  end

  // SEED REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_valid <= 1'b0;
      seed_lane <= '0;
      seed_half <= 1'b0;
      seed_saturated <= 1'b0;
    end else begin
      seed_valid <= term_valid;
      seed_lane <= term_lane;
      seed_half <= term_half;
      seed_saturated <= (saturated_flags != '0);
    end
  end

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(term_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_data <= calc_seed;
  end

endmodule
