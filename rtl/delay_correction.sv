// Delay calibration, binning and the queue of corrected shots.
module delay_correction #(
  parameter int NUM_BINS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration, stable while words are in flight
  input  logic [23:0] cal_c0,
  input  logic [23:0] cal_c1,
  input  logic [15:0] cal_c2,
  input  logic [25:0] bin_origin,
  input  logic [15:0] bin_scale,

  // metadata word from the input register
  input  logic        word_valid,
  input  logic [95:0] word,

  // queue head
  input  logic        queue_pop,
  output logic        queue_valid,
  output logic [31:0] queue_id,
  output logic [4:0]  queue_bin,
  output logic [25:0] queue_delay,
  output logic        queue_out_of_range
);

  // METADATA FIELDS
  logic signed [23:0] nominal;
  logic        [15:0] edge_position;
  logic signed [23:0] arrival;

  assign nominal       = word[63:40];
  assign edge_position = word[39:24];
  assign arrival       = word[23:0];

  // VALID CHAIN
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  // PIPELINE CLOCK GATE
  // The stage registers load in every cycle with the gate open, also behind an empty stage,
  // because each stage's data is used only with its valid bit.
  logic pipeline_busy;
  logic pipeline_clock;

  assign pipeline_busy = word_valid || stage1_valid || stage2_valid || stage3_valid
                      || stage4_valid || stage5_valid || stage6_valid;

  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_busy),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clock)
  );

  // STAGE 1, C2 * e PARTIAL PRODUCTS AND DELAY BASE
  logic signed [23:0] c2_edge_low;
  logic signed [23:0] c2_edge_high;
  logic signed [25:0] base;

  assign c2_edge_low  = 24'(signed'(cal_c2) * signed'({1'b0, edge_position[7:0]}));
  assign c2_edge_high = 24'(signed'(cal_c2) * signed'({1'b0, edge_position[15:8]}));
  assign base         = 26'(nominal) + 26'(arrival) + 26'(signed'(cal_c0));

  logic        [15:0] stage1_edge;
  logic signed [23:0] stage1_c2_edge_low;
  logic signed [23:0] stage1_c2_edge_high;
  logic signed [25:0] stage1_base;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1_edge         <= '0;
      stage1_c2_edge_low  <= '0;
      stage1_c2_edge_high <= '0;
      stage1_base         <= '0;
    end else begin
      stage1_edge         <= edge_position;
      stage1_c2_edge_low  <= c2_edge_low;
      stage1_c2_edge_high <= c2_edge_high;
      stage1_base         <= base;
    end
  end

  // STAGE 2, SLOPE s = C1 + (C2 * e) >>> 16
  // C1 enters at bit 16, so the floor of the shifted sum equals C1 plus the floor of the
  // shifted product.
  logic signed [40:0] slope_sum;

  assign slope_sum = 41'(signed'({cal_c1, 16'b0}))
                   + 41'(stage1_c2_edge_low)
                   + 41'(signed'({stage1_c2_edge_high, 8'b0}));

  logic        [15:0] stage2_edge;
  logic signed [24:0] stage2_slope;
  logic signed [25:0] stage2_base;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage2_edge  <= '0;
      stage2_slope <= '0;
      stage2_base  <= '0;
    end else begin
      stage2_edge  <= stage1_edge;
      stage2_slope <= 25'(slope_sum >>> 16);
      stage2_base  <= stage1_base;
    end
  end

  // STAGE 3, e * s PARTIAL PRODUCTS
  logic signed [32:0] edge_slope_low;
  logic signed [32:0] edge_slope_high;

  assign edge_slope_low  = 33'(stage2_slope * signed'({1'b0, stage2_edge[7:0]}));
  assign edge_slope_high = 33'(stage2_slope * signed'({1'b0, stage2_edge[15:8]}));

  logic signed [32:0] stage3_edge_slope_low;
  logic signed [32:0] stage3_edge_slope_high;
  logic signed [25:0] stage3_base;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage3_edge_slope_low  <= '0;
      stage3_edge_slope_high <= '0;
      stage3_base            <= '0;
    end else begin
      stage3_edge_slope_low  <= edge_slope_low;
      stage3_edge_slope_high <= edge_slope_high;
      stage3_base            <= stage2_base;
    end
  end

  // STAGE 4, FULL DELAY = nominal + arrival + C0 + (e * s) >>> 16
  logic signed [43:0] full_sum;

  assign full_sum = 44'(signed'({stage3_base, 16'b0}))
                  + 44'(stage3_edge_slope_low)
                  + 44'(signed'({stage3_edge_slope_high, 8'b0}));

  logic signed [27:0] stage4_full;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage4_full <= '0;
    end else begin
      stage4_full <= 28'(full_sum >>> 16);
    end
  end

  // STAGE 5, DELAY RANGE AND OFFSET FROM THE ORIGIN
  logic               delay_fits;
  logic signed [26:0] offset;

  assign delay_fits = (stage4_full[27:25] == 3'b000) || (stage4_full[27:25] == 3'b111);
  assign offset     = 27'(signed'(stage4_full[25:0])) - 27'(signed'(bin_origin));

  logic        [25:0] stage5_delay;
  logic        [25:0] stage5_offset;
  logic               stage5_out_of_range;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage5_delay        <= '0;
      stage5_offset       <= '0;
      stage5_out_of_range <= 1'b0;
    end else begin
      stage5_delay        <= stage4_full[25:0];
      stage5_offset       <= offset[25:0];
      stage5_out_of_range <= !delay_fits || offset[26];
    end
  end

  // STAGE 6, offset * BIN_SCALE PARTIAL PRODUCTS
  logic [33:0] scaled_low;
  logic [33:0] scaled_high;

  assign scaled_low  = stage5_offset * bin_scale[7:0];
  assign scaled_high = stage5_offset * bin_scale[15:8];

  logic [25:0] stage6_delay;
  logic [33:0] stage6_scaled_low;
  logic [33:0] stage6_scaled_high;
  logic        stage6_out_of_range;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage6_delay        <= '0;
      stage6_scaled_low   <= '0;
      stage6_scaled_high  <= '0;
      stage6_out_of_range <= 1'b0;
    end else begin
      stage6_delay        <= stage5_delay;
      stage6_scaled_low   <= scaled_low;
      stage6_scaled_high  <= scaled_high;
      stage6_out_of_range <= stage5_out_of_range;
    end
  end

  // BIN = (offset * BIN_SCALE) >> 24
  logic [41:0] scaled;
  logic [17:0] bin_wide;
  logic        bin_beyond;

  assign scaled     = 42'(stage6_scaled_low) + {stage6_scaled_high, 8'b0};
  assign bin_wide   = 18'(scaled >> 24);
  assign bin_beyond = bin_wide >= 18'(NUM_BINS);

  // QUEUE OF CORRECTED SHOTS
  // The pulse ID is written when the word enters the pipeline and the other fields when it
  // leaves. Both pointers advance in word order, and the credit count in metadata_input keeps at
  // most four words between the input register and the queue head, so an entry is free when
  // either part is written.
  logic [31:0] entry_id [4];
  logic [4:0]  entry_bin [4];
  logic [25:0] entry_delay [4];
  logic        entry_out_of_range [4];
  logic [1:0]  id_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_take;

  assign queue_push = stage6_valid;
  assign queue_take = queue_pop && queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_pointer    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      id_pointer    <= id_pointer + 2'(word_valid);
      write_pointer <= write_pointer + 2'(queue_push);
      read_pointer  <= read_pointer + 2'(queue_take);
      queue_count   <= queue_count + 3'(queue_push) - 3'(queue_take);
    end
  end

  // The entries load only when a word enters or leaves the pipeline, so the pipeline clock
  // serves them too.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    always_ff @(posedge pipeline_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_id[i] <= '0;
      end else if (word_valid && id_pointer == 2'(i)) begin
        entry_id[i] <= word[95:64];
      end
    end

    always_ff @(posedge pipeline_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_bin[i]          <= '0;
        entry_delay[i]        <= '0;
        entry_out_of_range[i] <= 1'b0;
      end else if (queue_push && write_pointer == 2'(i)) begin
        entry_bin[i]          <= bin_wide[4:0];
        entry_delay[i]        <= stage6_delay;
        entry_out_of_range[i] <= stage6_out_of_range || bin_beyond;
      end
    end
  end

  // QUEUE HEAD
  assign queue_valid        = queue_count != 3'd0;
  assign queue_id           = entry_id[read_pointer];
  assign queue_bin          = entry_bin[read_pointer];
  assign queue_delay        = entry_delay[read_pointer];
  assign queue_out_of_range = entry_out_of_range[read_pointer];

  // RULES
  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    !queue_push || queue_count != 3'd4);

endmodule
