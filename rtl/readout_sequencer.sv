// Readout of every bin's statistics and histogram rows as one AXI4-Stream packet.
module readout_sequencer #(
  parameter int NUM_BINS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  row_count,
  output logic        busy,
  input  logic        slot,
  output logic        cmd_valid,
  output logic [9:0]  cmd_addr,
  input  logic [3:0]  lane_read_valid,
  input  logic [31:0] lane_read_sum [4],
  input  logic [47:0] lane_read_square [4],
  output logic        stat_read_clear,
  output logic [4:0]  stat_read_bin,
  input  logic [15:0] stat_count,
  input  logic [41:0] stat_delay_sum,
  output logic        readout_tvalid,
  input  logic        readout_tready,
  output logic [63:0] readout_tdata,
  output logic        readout_tlast
);

  localparam logic [4:0] LAST_BIN = 5'(NUM_BINS - 1);
  localparam logic [63:0] RESET_MARKER = {6'd63, 58'd0};

  logic [4:0]  last_row;

  // ROW COMMANDS
  logic        issuing;
  logic [4:0]  issue_bin;
  logic [4:0]  issue_row;
  logic [1:0]  rows_reserved;
  logic        issue;

  // HEADERS
  logic        header_reading;
  logic [4:0]  header_bin;
  logic        header_arriving;
  logic        header_valid;
  logic        header_clock;
  logic [15:0] header_count;
  logic [41:0] header_sum;

  // ROW BUFFER
  logic        row_arriving;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  row_valid;
  logic [31:0] row_sum [2][4];
  logic [47:0] row_square [2][4];

  // OUTPUT
  logic        marker_sent;
  logic        producing;
  logic        output_header;
  logic [4:0]  output_bin;
  logic [4:0]  output_row;
  logic [2:0]  output_beat;
  logic        output_free;
  logic        beat_ready;
  logic        load_marker;
  logic        load_beat;
  logic        load_any;
  logic [63:0] load_data;
  logic        load_last;
  logic        output_clock;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        row_done;
  logic        final_beat;
  logic [63:0] row_beat;

  assign last_row = 5'(row_count - 6'd1);

  // ROW COMMANDS

  // Two rows can be held, so a command is issued only while fewer than two rows are
  // in flight or waiting. The lanes cannot hold a read, and back-pressure may stop
  // the output at any time. A command is set up in the cycle before an issue cycle.
  assign issue = issuing && !slot && rows_reserved != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      issuing <= 1'b0;
      issue_bin <= '0;
      issue_row <= '0;
    end else begin
      cmd_valid <= issue;
      if (start) begin
        issuing <= 1'b1;
        issue_bin <= '0;
        issue_row <= '0;
      end else if (cmd_valid) begin
        if (issue_row == last_row) begin
          issue_row <= '0;
          issue_bin <= issue_bin + 5'd1;
          if (issue_bin == LAST_BIN) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_row <= issue_row + 5'd1;
        end
      end
    end
  end

  assign cmd_addr = {issue_bin, issue_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_reserved <= '0;
    end else if (cmd_valid && !row_done) begin
      rows_reserved <= rows_reserved + 2'd1;
    end else if (row_done && !cmd_valid) begin
      rows_reserved <= rows_reserved - 2'd1;
    end
  end

  // HEADERS

  // The header register is refilled as soon as its header has gone out, which is
  // long before the rows of the bin have.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_reading <= 1'b0;
      header_bin <= '0;
      stat_read_clear <= 1'b0;
      header_arriving <= 1'b0;
    end else begin
      stat_read_clear <= header_reading && !header_valid && !stat_read_clear && !header_arriving;
      header_arriving <= stat_read_clear;
      if (start) begin
        header_reading <= 1'b1;
        header_bin <= '0;
      end else if (stat_read_clear) begin
        header_bin <= header_bin + 5'd1;
        if (header_bin == LAST_BIN) begin
          header_reading <= 1'b0;
        end
      end
    end
  end

  assign stat_read_bin = header_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (header_arriving) begin
      header_valid <= 1'b1;
    end else if (load_beat && output_header) begin
      header_valid <= 1'b0;
    end
  end

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_arriving),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
      header_sum <= '0;
    end else begin
      header_count <= stat_count;
      header_sum <= stat_delay_sum;
    end
  end

  // ROW BUFFER

  assign row_arriving = &lane_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      row_valid <= '0;
    end else begin
      if (row_arriving) begin
        write_pointer <= !write_pointer;
        row_valid[write_pointer] <= 1'b1;
      end
      if (row_done) begin
        read_pointer <= !read_pointer;
        row_valid[read_pointer] <= 1'b0;
      end
    end
  end

  // Each slot runs its clock only for the row that it takes, so its registers need no load
  // multiplexers.
  for (genvar s = 0; s < 2; s++) begin : g_row
    logic        row_clock;
    logic [31:0] slot_sum [4];
    logic [47:0] slot_square [4];

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_arriving && write_pointer == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int l = 0; l < 4; l++) begin
          slot_sum[l] <= '0;
          slot_square[l] <= '0;
        end
      end else begin
        for (int l = 0; l < 4; l++) begin
          slot_sum[l] <= lane_read_sum[l];
          slot_square[l] <= lane_read_square[l];
        end
      end
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign row_sum[s][l] = slot_sum[l];
      assign row_square[s][l] = slot_square[l];
    end
  end

  // OUTPUT

  always_comb begin
    case (output_beat)
      3'd0: row_beat = {row_sum[read_pointer][1], row_sum[read_pointer][0]};
      3'd1: row_beat = {row_sum[read_pointer][3], row_sum[read_pointer][2]};
      3'd2: row_beat = {16'd0, row_square[read_pointer][0]};
      3'd3: row_beat = {16'd0, row_square[read_pointer][1]};
      3'd4: row_beat = {16'd0, row_square[read_pointer][2]};
      default: row_beat = {16'd0, row_square[read_pointer][3]};
    endcase
  end

  // The producer sees only the registered skid flag, so readout_tready drives no more than the
  // enables of the output and skid registers.
  assign output_free = !skid_valid;
  assign beat_ready = output_header ? header_valid : row_valid[read_pointer];
  assign load_marker = !marker_sent && output_free;
  assign load_beat = marker_sent && producing && beat_ready && output_free;
  assign load_any = load_marker || load_beat;
  assign row_done = load_beat && !output_header && output_beat == 3'd5;
  assign final_beat = row_done && output_row == last_row && output_bin == LAST_BIN;

  always_comb begin
    if (!marker_sent) begin
      load_data = RESET_MARKER;
    end else if (output_header) begin
      load_data = {1'b0, output_bin, header_count, header_sum};
    end else begin
      load_data = row_beat;
    end
  end

  assign load_last = !marker_sent || final_beat;

  // The reset marker goes out first after every reset, whether or not a readout
  // has been started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_sent <= 1'b0;
    end else if (load_marker) begin
      marker_sent <= 1'b1;
    end
  end

  // OUTPUT AND SKID REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (readout_tvalid && !readout_tready && load_any) begin
      skid_valid <= 1'b1;
    end else if (readout_tready) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_tvalid <= 1'b0;
    end else if (!readout_tvalid || readout_tready) begin
      readout_tvalid <= skid_valid || load_any;
    end
  end

  // load_marker is high during reset, so this gate is open then and the output data takes its
  // reset value even where rst_n starts low without an edge.
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_any || skid_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (readout_tvalid && !readout_tready && load_any) begin
      skid_data <= load_data;
      skid_last <= load_last;
    end
  end

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      readout_tdata <= '0;
      readout_tlast <= 1'b0;
    end else if (!readout_tvalid || readout_tready) begin
      if (skid_valid) begin
        readout_tdata <= skid_data;
        readout_tlast <= skid_last;
      end else if (load_any) begin
        readout_tdata <= load_data;
        readout_tlast <= load_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      producing <= 1'b0;
      output_header <= 1'b0;
      output_bin <= '0;
      output_row <= '0;
      output_beat <= '0;
    end else if (start) begin
      producing <= 1'b1;
      output_header <= 1'b1;
      output_bin <= '0;
      output_row <= '0;
      output_beat <= '0;
    end else if (load_beat) begin
      if (output_header) begin
        output_header <= 1'b0;
      end else if (output_beat != 3'd5) begin
        output_beat <= output_beat + 3'd1;
      end else begin
        output_beat <= '0;
        if (output_row != last_row) begin
          output_row <= output_row + 5'd1;
        end else begin
          output_row <= '0;
          output_bin <= output_bin + 5'd1;
          output_header <= 1'b1;
          if (output_bin == LAST_BIN) begin
            producing <= 1'b0;
          end
        end
      end
    end
  end

  // The last row's clear writes end six cycles after its command, before its data can
  // reach the output, so the packet's last beat being taken ends the readout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (!producing && !skid_valid && readout_tvalid && readout_tready) begin
      busy <= 1'b0;
    end
  end

endmodule
