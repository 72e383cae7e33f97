// Metadata input register with a credit count for the queue of corrected shots.
module metadata_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port
  input  logic        meta_valid,
  output logic        meta_ready,
  input  logic [95:0] meta_data,

  // control
  input  logic        input_open,     // new words may be taken
  output logic        empty,          // no word between the port and the queue head

  // to delay_correction
  output logic        word_valid,
  output logic [95:0] word,
  input  logic        queue_pop       // head taken by shot_matcher
);

  // INPUT REGISTER
  // word_valid marks the one cycle after a word is taken, because the correction pipeline never
  // stalls. The word then holds until the next one is taken, and only that cycle uses it.
  logic accept;
  logic word_clock;

  assign accept = meta_valid && meta_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= meta_data;
    end
  end

  // CREDIT COUNT
  // Words are counted from the port to the queue head, so at most four are in flight and the
  // queue always has room for the pipeline. The pop is registered to keep the pairing decision
  // off this path. A credit therefore returns one cycle late.
  logic       pop_delayed;
  logic [2:0] credits_used;
  logic [2:0] credits_used_next;

  assign credits_used_next = credits_used + 3'(accept) - 3'(pop_delayed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_delayed  <= 1'b0;
      credits_used <= '0;
      meta_ready   <= 1'b0;
    end else begin
      pop_delayed  <= queue_pop;
      credits_used <= credits_used_next;
      meta_ready   <= input_open && credits_used_next < 3'd4;
    end
  end

  assign empty = credits_used == 3'd0 && !meta_ready;

  // RULES
  credits_within_queue : assert property (@(posedge clk) disable iff (!rst_n) credits_used <= 3'd4);

endmodule
