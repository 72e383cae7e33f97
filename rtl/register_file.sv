// Core registers, event counters and the clk side of the APB handshake.
module register_file #(
  parameter int NUM_BINS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [9:0]  request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        enable,
  output logic [7:0]  roi_length,
  output logic [23:0] cal_c0,
  output logic [23:0] cal_c1,
  output logic [15:0] cal_c2,
  output logic [25:0] bin_origin,
  output logic [15:0] bin_scale,
  output logic [15:0] shot_limit,
  output logic [15:0] id_window,
  output logic        roi_written,
  output logic        readout_pending,
  input  logic        readout_started,
  input  logic        status_idle,
  input  logic        status_active,
  input  logic        status_frame_open,
  input  logic        status_clearing,
  input  logic        status_readout_busy,
  input  logic [7:0]  count_event
);

  // word addresses
  localparam logic [9:0] CTRL_ADDRESS = 10'h004;
  localparam logic [9:0] STATUS_ADDRESS = 10'h005;
  localparam logic [9:0] ROI_LENGTH_ADDRESS = 10'h008;
  localparam logic [9:0] CAL_C0_ADDRESS = 10'h009;
  localparam logic [9:0] CAL_C1_ADDRESS = 10'h00A;
  localparam logic [9:0] CAL_C2_ADDRESS = 10'h00B;
  localparam logic [9:0] BIN_ORIGIN_ADDRESS = 10'h00C;
  localparam logic [9:0] BIN_SCALE_ADDRESS = 10'h00D;
  localparam logic [9:0] SHOT_LIMIT_ADDRESS = 10'h00E;
  localparam logic [9:0] ID_WINDOW_ADDRESS = 10'h00F;
  localparam logic [9:0] NUM_BINS_ADDRESS = 10'h010;
  localparam logic [6:0] CONFIG_BLOCK = 7'h01;   // 0x020 to 0x03C
  localparam logic [6:0] COUNTER_BLOCK = 7'h04;  // 0x080 to 0x09C

  logic            request_sync;
  logic            taken;
  logic            done;
  logic            strobe;
  logic            ctrl_select;
  logic            config_select;
  logic            counter_select;
  logic            read_only;
  logic            mapped;
  logic            roi_valid;
  logic            config_refused;
  logic            refused;
  logic            ctrl_write;
  logic            config_write;
  logic            readout_request;
  logic            counter_clear;
  logic            config_clk;
  logic            counter_clk;
  logic            dropped;
  logic [31:0]     read_data;
  logic [7:0][31:0] counters;

  // REQUEST SYNCHRONIZER

  synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ADDRESS DECODE

  always_comb begin
    strobe = request_sync && !taken;
    ctrl_select = request_addr == CTRL_ADDRESS;
    config_select = request_addr[9:3] == CONFIG_BLOCK;
    counter_select = request_addr[9:3] == COUNTER_BLOCK;
    read_only = request_addr == STATUS_ADDRESS || request_addr == NUM_BINS_ADDRESS || counter_select;
    mapped = ctrl_select || config_select || read_only;

    // refusals
    roi_valid = request_wdata[1:0] == 2'd0 && request_wdata[7:0] >= 8'd8 && request_wdata[7:0] <= 8'd128;
    config_refused = !status_idle || (request_addr == ROI_LENGTH_ADDRESS && !roi_valid);
    refused = !mapped || (request_write && (read_only || (config_select && config_refused)));

    // accepted writes
    ctrl_write = strobe && request_write && ctrl_select;
    config_write = strobe && request_write && config_select && !config_refused;
    readout_request = ctrl_write && request_wdata[1];
    counter_clear = ctrl_write && request_wdata[2];
  end

  // READ MULTIPLEXER

  always_comb begin
    case (request_addr)
      CTRL_ADDRESS: read_data = {30'd0, readout_pending, enable};
      STATUS_ADDRESS: read_data = {26'd0, dropped, status_readout_busy, status_clearing, status_frame_open, status_active, status_idle};
      ROI_LENGTH_ADDRESS: read_data = {24'd0, roi_length};
      CAL_C0_ADDRESS: read_data = {8'd0, cal_c0};
      CAL_C1_ADDRESS: read_data = {8'd0, cal_c1};
      CAL_C2_ADDRESS: read_data = {16'd0, cal_c2};
      BIN_ORIGIN_ADDRESS: read_data = {6'd0, bin_origin};
      BIN_SCALE_ADDRESS: read_data = {16'd0, bin_scale};
      SHOT_LIMIT_ADDRESS: read_data = {16'd0, shot_limit};
      ID_WINDOW_ADDRESS: read_data = {16'd0, id_window};
      NUM_BINS_ADDRESS: read_data = 32'(NUM_BINS);
      default: read_data = '0;
    endcase
    if (counter_select) begin
      read_data = counters[request_addr[2:0]];
    end
  end

  // HANDSHAKE

  // An access is done in the one cycle in which the synchronized request is high and taken is
  // still low. The reset sets taken and clears the rest, so it can only take strobe low.
  // acknowledge rises one cycle after the response is loaded: a reset that catches the load
  // lasts past the next edge and holds acknowledge low, so that response is never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b1;
      done <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      taken <= request_sync;
      done <= strobe;
      acknowledge <= request_sync && (acknowledge || done);
    end
  end

  // READ DATA AND COUNTER CLOCK GATE

  // The gate is also open during reset, so that the counters take their reset values in a
  // simulation that starts with rst_n already low.
  clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_clear || (|count_event) || strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // Loaded only when answering and held under acknowledge, so it needs no reset.
  always_ff @(posedge counter_clk) begin
    if (strobe) begin
      response_rdata <= read_data;
      response_error <= refused;
    end
  end

  // CONTROL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      readout_pending <= 1'b0;
      roi_written <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= request_wdata[0];
      end
      readout_pending <= readout_request || (readout_pending && !readout_started);
      roi_written <= config_write && request_addr == ROI_LENGTH_ADDRESS;
    end
  end

  // CONFIGURATION

  // The gate is also open during reset, so that these registers take their reset values in a
  // simulation that starts with rst_n already low and so sees no falling edge. The registers
  // load only under config_write, so the gated edge on which rst_n is released changes nothing.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (config_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_length <= 8'd128;
      cal_c0 <= '0;
      cal_c1 <= '0;
      cal_c2 <= '0;
      bin_origin <= '0;
      bin_scale <= 16'd1;
      shot_limit <= 16'hFFFF;
      id_window <= 16'd256;
    end else if (config_write) begin
      case (request_addr[2:0])
        ROI_LENGTH_ADDRESS[2:0]: roi_length <= request_wdata[7:0];
        CAL_C0_ADDRESS[2:0]: cal_c0 <= request_wdata[23:0];
        CAL_C1_ADDRESS[2:0]: cal_c1 <= request_wdata[23:0];
        CAL_C2_ADDRESS[2:0]: cal_c2 <= request_wdata[15:0];
        BIN_ORIGIN_ADDRESS[2:0]: bin_origin <= request_wdata[25:0];
        BIN_SCALE_ADDRESS[2:0]: bin_scale <= request_wdata[15:0];
        SHOT_LIMIT_ADDRESS[2:0]: shot_limit <= request_wdata[15:0];
        ID_WINDOW_ADDRESS[2:0]: id_window <= request_wdata[15:0];
      endcase
    end
  end

  // COUNTERS

  // A clear in the same cycle as an event wins, and the event is lost.
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (counter_clear) begin
          counters[index] <= '0;
        end else begin
          counters[index] <= counters[index] + {31'd0, count_event[index]};
        end
      end
    end
  end

  // DROP FLAG

  // Set by every counter but SHOTS_ACCEPTED. It clears with the counters, so a clear in the
  // same cycle as an event leaves it low, as that event is lost in its counter too.
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (counter_clear) begin
      dropped <= 1'b0;
    end else if (|count_event[7:1]) begin
      dropped <= 1'b1;
    end
  end

  // HANDSHAKE RULES

  always @(posedge clk) begin
    response_stable: assert (!acknowledge || !$past(acknowledge) || ($stable(response_rdata) && $stable(response_error)));
  end

  // COUNTER RULES

  always @(posedge clk) begin
    clear_wins: assert (!rst_n || !$past(counter_clear) || !dropped);
  end

endmodule
