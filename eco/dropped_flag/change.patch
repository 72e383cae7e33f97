diff --git a/rtl/apb_interface.sv b/rtl/apb_interface.sv
index a614f9f..869c298 100644
--- a/rtl/apb_interface.sv
+++ b/rtl/apb_interface.sv
@@ -21,7 +21,7 @@ module apb_interface (
   input  logic        response_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5341_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5341_0101;
 
   logic        acknowledge_sync;
   logic        setup_core_reset;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 26b3ece..ba3edbf 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -64,6 +64,7 @@ module register_file #(
   logic            counter_clear;
   logic            config_clk;
   logic            counter_clk;
+  logic            dropped;
   logic [31:0]     read_data;
   logic [7:0][31:0] counters;
 
@@ -105,7 +106,7 @@ module register_file #(
   always_comb begin
     case (request_addr)
       CTRL_ADDRESS: read_data = {30'd0, readout_pending, enable};
-      STATUS_ADDRESS: read_data = {27'd0, status_readout_busy, status_clearing, status_frame_open, status_active, status_idle};
+      STATUS_ADDRESS: read_data = {26'd0, dropped, status_readout_busy, status_clearing, status_frame_open, status_active, status_idle};
       ROI_LENGTH_ADDRESS: read_data = {24'd0, roi_length};
       CAL_C0_ADDRESS: read_data = {8'd0, cal_c0};
       CAL_C1_ADDRESS: read_data = {8'd0, cal_c1};
@@ -225,10 +226,30 @@ module register_file #(
     end
   end
 
+  // DROP FLAG
+
+  // Set by every counter but SHOTS_ACCEPTED. It clears with the counters, so a clear in the
+  // same cycle as an event leaves it low, as that event is lost in its counter too.
+  always_ff @(posedge counter_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else if (counter_clear) begin
+      dropped <= 1'b0;
+    end else if (|count_event[7:1]) begin
+      dropped <= 1'b1;
+    end
+  end
+
   // HANDSHAKE RULES
 
   always @(posedge clk) begin
     response_stable: assert (!acknowledge || !$past(acknowledge) || ($stable(response_rdata) && $stable(response_error)));
   end
 
+  // COUNTER RULES
+
+  always @(posedge clk) begin
+    clear_wins: assert (!rst_n || !$past(counter_clear) || !dropped);
+  end
+
 endmodule
diff --git a/tb/bench_scoreboard.svh b/tb/bench_scoreboard.svh
index 9b2f540..faecdfe 100644
--- a/tb/bench_scoreboard.svh
+++ b/tb/bench_scoreboard.svh
@@ -122,6 +122,14 @@
       counter[c] = '0;
   endfunction
 
+  // No counter wraps in these tests, so the flag is set exactly while a drop counter is non-zero.
+  function automatic bit dropped_expected();
+    for (int c = DROP_META; c <= FRAME_ERRORS; c++)
+      if (counter[c] != 0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic void reset_configuration();
     cfg_roi = 128;
     cfg_c0 = '0;
diff --git a/tb/bench_tests.svh b/tb/bench_tests.svh
index 4425a9e..d505921 100644
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -29,8 +29,9 @@
   task automatic check_status(input logic [4:0] mask, input logic [4:0] expected, input string when);
     logic [31:0] value;
     apb_read(STATUS_ADDRESS, value);
-    if ((value[4:0] & mask) !== (expected & mask) || value[31:5] !== '0)
-      fail($sformatf("STATUS %s is %h, expected %h under mask %h", when, value, expected, mask));
+    if ((value[4:0] & mask) !== (expected & mask) || value[STATUS_DROPPED] !== dropped_expected() || value[31:6] !== '0)
+      fail($sformatf("STATUS %s is %h, expected %h under mask %h and DROPPED %b", when, value, expected, mask,
+                     dropped_expected()));
   endtask
 
   task automatic wait_clear_done();
@@ -114,12 +115,13 @@
       apb_read(STATUS_ADDRESS, value);
       polls++;
     end while (!value[STATUS_IDLE] && polls < 2000);
-    if (!value[STATUS_IDLE])
-      fail($sformatf("STATUS.IDLE never rose (STATUS %h)", value));
-    else if (value !== 32'h1)
-      fail($sformatf("STATUS is %h with IDLE set", value));
     idle_seen = 1'b1;
     flush_metadata();
+    // The flushed words and frames have counted before IDLE rises, so DROPPED already shows them.
+    if (!value[STATUS_IDLE])
+      fail($sformatf("STATUS.IDLE never rose (STATUS %h)", value));
+    else if (value !== {26'd0, dropped_expected(), 5'h01})
+      fail($sformatf("STATUS is %h with IDLE set, expected DROPPED %b", value, dropped_expected()));
   endtask
 
   task automatic enable_block();
@@ -630,6 +632,8 @@
       shot_id++;
       finish_phase();
     end
+
+    test_clear_against_drop();
   endtask
 
   // REGISTERS AND REFUSALS
@@ -843,6 +847,8 @@
     write_control(1'b0, 1'b0, 1'b1);
     check_register(CTRL_ADDRESS, 32'h0, "CTRL after COUNTER_CLEAR");
     check_counters();
+
+    test_dropped_causes();
   endtask
 
   // FLUSH, LIMITS AND DROPS
@@ -1253,6 +1259,8 @@
       shot_id++;
       finish_phase();
     end
+
+    test_dropped_resets();
   endtask
 
   // RESET ACROSS THE APB HANDSHAKE
@@ -1318,3 +1326,269 @@
       push_good(32'd700 + 32'(shot), 1);
     finish_phase();
   endtask
+
+  // DROPPED FLAG
+  function automatic string counter_name(input int index);
+    case (index)
+      SHOTS_ACCEPTED: return "SHOTS_ACCEPTED";
+      DROP_META: return "DROP_META";
+      DROP_FRAME: return "DROP_FRAME";
+      DROP_ID_ERROR: return "DROP_ID_ERROR";
+      DROP_OUT_OF_RANGE: return "DROP_OUT_OF_RANGE";
+      DROP_FULL_BIN: return "DROP_FULL_BIN";
+      DROP_FLUSHED: return "DROP_FLUSHED";
+      default: return "FRAME_ERRORS";
+    endcase
+  endfunction
+
+  // A STATUS read that starts after this one has returned the count must show the flag.
+  task automatic wait_counter(input int index, input int expected);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      apb_read(COUNTER_ADDRESS + 12'(4 * index), value);
+      polls++;
+    end while (value !== 32'(expected) && polls < 40);
+    if (value !== 32'(expected))
+      fail($sformatf("%s reads %0d, expected %0d", counter_name(index), value, expected));
+  endtask
+
+  task automatic check_dropped(input bit expected, input string when);
+    logic [31:0] value;
+    apb_read(STATUS_ADDRESS, value);
+    if (value[STATUS_DROPPED] !== expected || value[31:6] !== '0)
+      fail($sformatf("STATUS %s is %h, expected DROPPED %b", when, value, expected));
+  endtask
+
+  task automatic drop_one_cause(input int cause, input logic [31:0] shot_id);
+    string name;
+    name = counter_name(cause);
+    note($sformatf("DROPPED by %s alone", name));
+    if (cause == DROP_FULL_BIN)
+      write_config(SHOT_LIMIT_ADDRESS, 1);
+    enable_block();
+    check_dropped(1'b0, $sformatf("before %s counts", name));
+
+    case (cause)
+      DROP_META: begin
+        push_meta(shot_id, delay_in_bin(3));
+        push_good(shot_id + 1, 3);
+      end
+      DROP_FRAME: begin
+        push_frame(shot_id, cfg_roi / 4, 1);
+        push_good(shot_id + 1, 3);
+      end
+      DROP_ID_ERROR: begin
+        push_meta(shot_id + 32'd5000, delay_in_bin(3));
+        push_frame(shot_id, cfg_roi / 4, 1);
+        push_good(shot_id + 1, 3);
+      end
+      DROP_OUT_OF_RANGE:
+        push_shot(shot_id, bin_start(num_bins), cfg_roi / 4, 1);
+      DROP_FULL_BIN: begin
+        push_good(shot_id, 9);
+        wait_counter(SHOTS_ACCEPTED, 1);
+        check_dropped(1'b0, "after one accepted shot with SHOT_LIMIT 1");
+        push_good(shot_id + 1, 9);
+      end
+      DROP_FLUSHED: begin
+        push_meta(shot_id, delay_in_bin(3));
+        while (meta_source.size() != 0)
+          @(negedge clk);
+        wait_cycles(30);
+        check_dropped(1'b0, "with a word waiting for its frame");
+        write_control(1'b0, 1'b0, 1'b0);
+      end
+      default:
+        push_shot(shot_id, delay_in_bin(3), cfg_roi / 4 + 1, 1);
+    endcase
+
+    wait_counter(cause, 1);
+    check_dropped(1'b1, $sformatf("after %s counted", name));
+    if (cfg_enable)
+      disable_block();
+    else
+      wait_idle();
+    check_counters();
+    for (int c = DROP_META; c <= FRAME_ERRORS; c++)
+      if (c != cause && counter[c] != 0)
+        fail($sformatf("bench: the stimulus for %s also counted %s", name, counter_name(c)));
+    if (cause == DROP_FULL_BIN)
+      write_config(SHOT_LIMIT_ADDRESS, 65535);
+
+    write_control(1'b0, 1'b0, 1'b1);
+    check_dropped(1'b0, $sformatf("after COUNTER_CLEAR with %s at 1", name));
+  endtask
+
+  task automatic test_dropped_causes();
+    logic [31:0] shot_id;
+    shot_id = 32'd20000;
+
+    note("DROPPED stays 0 for accepted shots");
+    configure(8, 0, 0, 0, 0, 4096, 65535, 64);
+    traffic_speed(0, 0, 100);
+    write_control(1'b0, 1'b0, 1'b1);
+    check_dropped(1'b0, "after COUNTER_CLEAR");
+    enable_block();
+    for (int shot = 0; shot < 6; shot++) begin
+      push_good(shot_id, shot % 3);
+      shot_id++;
+    end
+    wait_counter(SHOTS_ACCEPTED, 6);
+    check_dropped(1'b0, "after six accepted shots");
+    disable_block();
+    check_counters();
+    write_control(1'b0, 1'b0, 1'b1);
+
+    for (int cause = DROP_META; cause <= FRAME_ERRORS; cause++) begin
+      drop_one_cause(cause, shot_id);
+      shot_id += 4;
+    end
+    request_readout();
+    wait_readout_done();
+  endtask
+
+  // Returns at a clk rising edge that follows a pclk falling edge by 5.5 to 6.5 ns. Every step of a
+  // sweep then starts with the clocks in the same phase, so a step of one clk cycle at the
+  // stream port moves the event by exactly one cycle against the clear.
+  task automatic align_clocks();
+    realtime falling;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      @(negedge pclk);
+      falling = $realtime;
+      @(posedge clk);
+      if ($realtime - falling >= 5.5 && $realtime - falling < 6.5)
+        return;
+    end
+    fail("bench: the clocks never reached the phase of the sweep");
+  endtask
+
+  // A frame waits for its word, and each step offers a word one pulse older, so that DROP_META
+  // counts a fixed time after the word is offered. The step moves that word one clk cycle later
+  // against a CTRL.COUNTER_CLEAR write that starts at the same point of the clocks.
+  localparam int SWEEP_STEPS = 20;
+  localparam int SWEEP_LEAD = 12;
+
+  task automatic test_clear_against_drop();
+    logic [31:0] waiting_id;
+    logic [31:0] word;
+    logic [31:0] value;
+    bit counted [SWEEP_STEPS];
+    bit nonzero;
+    int first_counted;
+
+    note("COUNTER_CLEAR against DROP_META, one clk cycle per step");
+    configure(8, 0, 0, 0, 0, 4096, 65535, 64);
+    traffic_speed(0, 0, 100);
+    write_control(1'b0, 1'b0, 1'b1);
+    enable_block();
+    waiting_id = 32'd80000;
+    push_frame(waiting_id, cfg_roi / 4, 1);
+    while (spec_source.size() != 0)
+      @(negedge clk);
+    wait_cycles(30);
+    check_dropped(1'b0, "with a frame waiting for its word");
+
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      align_clocks();
+      fork
+        begin
+          repeat (step) @(posedge clk);
+          push_meta(waiting_id - 1, delay_in_bin(2));
+        end
+        begin
+          repeat (SWEEP_LEAD) @(posedge clk);
+          word = random32();
+          word[2:0] = 3'b101;
+          apb_write_expect(CTRL_ADDRESS, word, 1'b0);
+        end
+      join
+      wait_cycles(30);
+
+      nonzero = 1'b0;
+      for (int c = SHOTS_ACCEPTED; c <= FRAME_ERRORS; c++) begin
+        apb_read(COUNTER_ADDRESS + 12'(4 * c), value);
+        if (value != 0 && c != SHOTS_ACCEPTED)
+          nonzero = 1'b1;
+        if (c == DROP_META ? value > 1 : value != 0)
+          fail($sformatf("step %0d: %s reads %0d after the clear", step, counter_name(c), value));
+        if (c == DROP_META)
+          counted[step] = value == 1;
+      end
+      apb_read(STATUS_ADDRESS, value);
+      if (value[STATUS_DROPPED] !== nonzero)
+        fail($sformatf("step %0d: STATUS is %h with %0s drop counter non-zero", step, value, nonzero ? "a" : "no"));
+      // The scoreboard booked the word when it was taken, and the clear may have come after it.
+      clear_counters();
+      counter[DROP_META] = 32'(counted[step]);
+    end
+
+    first_counted = -1;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      if (counted[step] && first_counted < 0)
+        first_counted = step;
+      else if (!counted[step] && first_counted >= 0)
+        fail($sformatf("DROP_META counted at step %0d but was lost at the later step %0d", first_counted, step));
+    end
+    if (first_counted <= 0)
+      fail($sformatf("the sweep does not cover the clear: DROP_META first counted at step %0d", first_counted));
+    else
+      note($sformatf("the clear takes the event at step %0d and every one before it", first_counted - 1));
+
+    push_meta(waiting_id, delay_in_bin(2));
+    finish_phase();
+  endtask
+
+  task automatic test_dropped_resets();
+    logic [31:0] shot_id;
+    logic [31:0] value;
+    bit error;
+    bit completed;
+    shot_id = 32'd60000;
+
+    note("DROPPED under presetn alone in mid-traffic");
+    write_control(1'b0, 1'b0, 1'b1);
+    configure(16, 0, 0, 0, 0, 4096, 65535, 64);
+    traffic_speed(20, 20, 70);
+    enable_block();
+    check_dropped(1'b0, "before the traffic");
+    push_shot(shot_id, bin_start(num_bins), 4, 1);
+    shot_id++;
+    for (int shot = 0; shot < 80; shot++) begin
+      push_good(shot_id, random_below(num_bins));
+      shot_id++;
+    end
+    wait_counter(DROP_OUT_OF_RANGE, 1);
+    check_dropped(1'b1, "after an out-of-range shot");
+    @(posedge pclk);
+    #(3.0 + real'(random_below(15000)) / 1000.0);
+    pulse_resets(1'b0, 1'b1, RESET_MINIMUM_NS);
+    @(posedge pclk);
+    #2;
+    check_dropped(1'b1, "in the first cycle after presetn alone");
+    check_counter(DROP_OUT_OF_RANGE, 1, "DROP_OUT_OF_RANGE after presetn alone");
+
+    note("DROPPED under rst_n alone in mid-traffic");
+    if (meta_source.size() == 0 || spec_source.size() == 0)
+      fail("bench: the traffic ended before rst_n");
+    @(posedge pclk);
+    #(3.0 + real'(random_below(5000)) / 1000.0);
+    fork
+      pulse_resets(1'b1, 1'b0, RESET_MINIMUM_NS);
+      begin
+        apb_transfer(1'b0, STATUS_ADDRESS, '0, value, error, completed);
+        if (!completed || error !== 1'b1 || value !== '0)
+          fail($sformatf("STATUS read during rst_n: completed %b apb_pslverr %b data %h, expected a refusal with 0",
+                         completed, error, value));
+      end
+    join
+    core_bring_up();
+    check_dropped(1'b0, "after rst_n alone");
+    check_reset_values();
+    configure(16, 0, 0, 0, 0, 4096, 65535, 64);
+    enable_block();
+    push_good(shot_id, 2);
+    shot_id++;
+    finish_phase();
+  endtask
diff --git a/tb/spectrum_accumulator_tb.sv b/tb/spectrum_accumulator_tb.sv
index d9b92f0..93c503c 100644
--- a/tb/spectrum_accumulator_tb.sv
+++ b/tb/spectrum_accumulator_tb.sv
@@ -17,7 +17,7 @@ module spectrum_accumulator_tb;
   localparam logic [11:0] ID_WINDOW_ADDRESS = 12'h03C;
   localparam logic [11:0] NUM_BINS_ADDRESS = 12'h040;
   localparam logic [11:0] COUNTER_ADDRESS = 12'h080;
-  localparam logic [31:0] ID_VALUE = 32'h5341_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5341_0101;
 
   localparam int SHOTS_ACCEPTED = 0;
   localparam int DROP_META = 1;
@@ -33,6 +33,7 @@ module spectrum_accumulator_tb;
   localparam int STATUS_FRAME_OPEN = 2;
   localparam int STATUS_CLEARING = 3;
   localparam int STATUS_READOUT_BUSY = 4;
+  localparam int STATUS_DROPPED = 5;
 
   localparam logic [63:0] RESET_MARKER = {6'd63, 58'd0};
   localparam int MAX_BINS = 32;
