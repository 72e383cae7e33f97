// APB slave that answers ID and LINK_STATUS itself and passes core register accesses to the clk domain.
module apb_interface (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = 32'h5341_0200;

  logic        apb_active;
  logic        core_running;
  logic        acknowledge_sync;
  logic        core_reset;
  logic        setup_core_reset;
  logic        core_refused;
  logic        answered;
  logic        issued;
  logic        access;
  logic        local_select;
  logic        handshake_idle;
  logic        start;
  logic        answer;
  logic        error;
  logic [31:0] read_data;

  // SYNCHRONIZERS
  // None of them has a reset. presetn clears only the APB outputs at once, and the transfer
  // state follows it two pclk edges later, so that no reset reaches the held access or the
  // request between clock edges. rst_n crosses the same way.

  synchronizer #(
    .WIDTH (1)
  ) u_apb_reset_synchronizer (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_active)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_synchronizer (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_synchronizer (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign core_reset = !core_running;

  // TRANSFER STATE
  // A core access is refused when the core was in reset at its setup phase, so an access that
  // starts in the first cycle after rst_n has one outcome whatever the synchronizer latency.
  // The setup phase is sampled under presetn too, for an access that starts as it ends.
  always_ff @(posedge pclk) begin
    if (apb_psel && !apb_penable) begin
      setup_core_reset <= core_reset;
    end
  end

  // issued marks the request of the access in progress. A request left from before presetn
  // finishes its handshake unanswered, so that its response never answers a later access.
  always_ff @(posedge pclk) begin
    if (!apb_active) begin
      answered <= 1'b0;
      issued <= 1'b0;
    end else begin
      answered <= answer;
      issued <= start || (issued && !answer);
    end
  end

  assign core_refused = core_reset || setup_core_reset;

  // TRANSFER DECODE

  always_comb begin
    access = apb_active && apb_psel && apb_penable && !answered;
    local_select = apb_paddr[11:3] == 9'd0;
    handshake_idle = !request && !acknowledge_sync;
    start = access && !local_select && !core_refused && handshake_idle;

    // response
    answer = 1'b0;
    error = 1'b0;
    read_data = '0;
    if (access) begin
      if (local_select) begin
        answer = 1'b1;
        error = apb_pwrite;
        if (!apb_pwrite) begin
          read_data = apb_paddr[2] ? {31'd0, core_reset} : ID_VALUE;
        end
      end else if (core_refused) begin
        answer = 1'b1;
        error = 1'b1;
      end else if (issued && request && acknowledge_sync) begin
        answer = 1'b1;
        error = response_error;
        read_data = response_rdata;
      end
    end
  end

  // APB RESPONSE

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= answer;
      apb_pslverr <= error;
      apb_prdata <= read_data;
    end
  end

  // HANDSHAKE

  // presetn leaves a raised request to finish its handshake, because the core may already be
  // performing it. rst_n drops it, and the core ignores it while in reset.
  always_ff @(posedge pclk) begin
    request <= start || (request && !acknowledge_sync && !core_reset);
  end

  // The held access has no reset, so that a reset of either side cannot change it under a
  // request that the core may be sampling.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_addr <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // HANDSHAKE RULES

  always @(posedge pclk) begin
    held_stable: assert (!request || !$past(request) || $stable({request_addr, request_write, request_wdata}));
  end

endmodule
