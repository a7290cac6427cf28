--- a/tb/eri_tb.sv
+++ b/tb/eri_tb.sv
@@ -105,6 +105,7 @@
   localparam [11:0] REG_QUARTETS    = 12'h11C;
   localparam [11:0] REG_BIST_CTRL   = 12'h120;
   localparam [11:0] REG_BIST_STATUS = 12'h124;
+  localparam [11:0] REG_UNLISTED    = 12'h130;
 
   localparam [31:0] ID_VALUE        = 32'h45524931;
   localparam [31:0] CTRL_ENABLE     = 32'h1;
@@ -959,9 +960,14 @@
     expect_field(REG_PWR_STATUS, 32'h3F, 32'h0C, "PWR_STATUS at power-on");
   endtask
 
-  // ecc_restart takes the vectors of secded (see its run)
+  // ecc_restart takes the vectors of secded (see its run), and
+  // access_reset, which sends no quartet, those of core_reset.
   function automatic string vectors_of(input string name);
-    return (name == "ecc_restart") ? "secded" : name;
+    case (name)
+      "ecc_restart":  return "secded";
+      "access_reset": return "core_reset";
+      default:        return name;
+    endcase
   endfunction
 
   task automatic load_vectors();
@@ -1716,6 +1722,152 @@
   endtask
 
   // ========================================================================
+  // Run: access_reset
+  // ========================================================================
+  // A core reset is swept across a CONFIG read, a read of the unlisted
+  // address 130 and a TABLE_DATA write that ENABLE makes the datapath
+  // refuse. An access performed before the reset acts must return that
+  // answer, and any other must be performed once, after the reset, where
+  // the write is accepted and advances TABLE_ADDR. ENABLE is set before
+  // every step and must read clear after it, so that every step is known
+  // to have reset the datapath.
+  localparam int    ACCESS_CONFIG      = 0;
+  localparam int    ACCESS_UNLISTED    = 1;
+  localparam int    ACCESS_REFUSED     = 2;
+  localparam real   APB_PERIOD_NS      = 2.0 * APB_HALF_NS;
+  localparam real   SWEEP_FIRST_NS     = -9.9;
+  localparam real   SWEEP_LAST_NS      = 80.0;
+  localparam real   SWEEP_STEP_NS      = 1.45;
+  localparam real   LONG_RESET_NS      = 30.0;
+  localparam int    SHORT_RESET_CYCLES = 3;
+  localparam int    RESET_ACT_CYCLES   = 4;
+  localparam [31:0] TABLE_WORD         = 32'h3F800000;
+
+  int      sweep_steps;
+  int      sweep_inside;
+  int      refused_before;
+  int      refused_after;
+
+  initial begin
+    sweep_steps    = 0;
+    sweep_inside   = 0;
+    refused_before = 0;
+    refused_after  = 0;
+  end
+
+  function automatic string access_name(input int kind);
+    case (kind)
+      ACCESS_CONFIG:   return "CONFIG read";
+      ACCESS_UNLISTED: return "read of 130";
+      default:         return "refused TABLE_DATA write";
+    endcase
+  endfunction
+
+  task automatic access_reset_step(input int kind, input real offset_ns, input real width_ns,
+                                   input [31:0] config_value);
+    reg [31:0] data;
+    reg [31:0] table_addr;
+    reg [11:0] address;
+    bit    write;
+    bit    error;
+    int    cycles;
+    real   setup_ns;
+    real   fall_ns;
+    real   answered_ns;
+    real   released_ns;
+    bit    lead;
+    string what;
+
+    write = (kind == ACCESS_REFUSED);
+    case (kind)
+      ACCESS_CONFIG:   address = REG_CONFIG;
+      ACCESS_UNLISTED: address = REG_UNLISTED;
+      default:         address = REG_TABLE_DATA;
+    endcase
+    what = $sformatf("%s with a %0.2f ns core reset at offset %0.2f ns", access_name(kind), width_ns, offset_ns);
+    apb_write(REG_CTRL, CTRL_ENABLE);
+
+    // A reset that falls ahead of the setup phase takes one apb_clk cycle
+    // of lead, which the other offsets go without.
+    lead = (offset_ns < 0.0);
+    apb_align();
+    fork
+      begin
+        #(lead * APB_PERIOD_NS + offset_ns);
+        core_rst_n = 1'b0;
+        fall_ns = $realtime;
+        #(width_ns);
+        core_rst_n = 1'b1;
+        released_ns = $realtime;
+      end
+      begin
+        if (lead)
+          wait_apb(1);
+        setup_ns = $realtime;
+        apb_access(write, address, write ? TABLE_WORD : 32'h0, data, error, cycles);
+        answered_ns = $realtime;
+      end
+    join
+
+    // reset through its synchronizer
+    if ($realtime < released_ns + RESET_ACT_CYCLES * core_period_ns)
+      wait_core(RESET_ACT_CYCLES);
+
+    sweep_steps = sweep_steps + 1;
+    if (fall_ns > setup_ns && fall_ns < answered_ns)
+      sweep_inside = sweep_inside + 1;
+
+    // answer
+    if (kind == ACCESS_CONFIG && (error || data !== config_value))
+      fail($sformatf("%s: apb_pslverr %b and data %08h, expected no error and %08h",
+                     what, error, data, config_value));
+    if (kind == ACCESS_UNLISTED && (!error || data !== 32'h0))
+      fail($sformatf("%s: apb_pslverr %b and data %08h, expected the error and zero",
+                     what, error, data));
+    expect_field(REG_CTRL, 32'h3, 32'h0, {"CTRL after the ", what});
+
+    // performed before the reset, or once after it
+    if (write) begin
+      apb_read(REG_TABLE_ADDR, table_addr);
+      if (error && table_addr[10:0] == 11'd0)
+        refused_before = refused_before + 1;
+      else if (!error && table_addr[10:0] == 11'd1)
+        refused_after = refused_after + 1;
+      else
+        fail($sformatf("%s: apb_pslverr %b and TABLE_ADDR %0d after the reset, expected the error with 0 or no error with 1",
+                       what, error, table_addr[10:0]));
+    end
+  endtask
+
+  task automatic run_access_reset();
+    reg [31:0] config_value;
+    real widths [2];
+    int  offsets;
+    real started_ns;
+
+    power_up(1'b1);
+    apb_read(REG_CONFIG, config_value);
+    if (config_value[9:8] != 2'd2 || int'(config_value[1:0]) != BUILT_LANES)
+      fail($sformatf("CONFIG reads %08h before the sweep", config_value));
+
+    // Transfers across a reset take longer than the forwarding time allows.
+    check_forward_time = 0;
+    started_ns = $realtime;
+    widths[0] = LONG_RESET_NS;
+    widths[1] = SHORT_RESET_CYCLES * core_period_ns;
+    offsets = $rtoi((SWEEP_LAST_NS - SWEEP_FIRST_NS) / SWEEP_STEP_NS) + 1;
+    for (int kind = ACCESS_CONFIG; kind <= ACCESS_REFUSED; kind++)
+      foreach (widths[width])
+        for (int step = 0; step < offsets; step++)
+          access_reset_step(kind, SWEEP_FIRST_NS + step * SWEEP_STEP_NS, widths[width], config_value);
+    check_forward_time = 1;
+
+    expect_field(REG_CONFIG, 32'hFFFF_FFFF, config_value, "CONFIG after the sweep");
+    $display("bench: core reset swept over %0d forwarded accesses in %0.0f ns, %0d falling inside the transfer, refused write performed before the reset %0d times and after it %0d times",
+             sweep_steps, $realtime - started_ns, sweep_inside, refused_before, refused_after);
+  endtask
+
+  // ========================================================================
   // Main
   // ========================================================================
   bit      run_started;
@@ -1739,7 +1891,7 @@
     initial_resets();
     run_started = 1;
     if (!(test_name inside {"workload", "mixed", "core_reset", "row_reset", "apb_reset",
-                            "power_down", "secded", "bist", "ecc_restart"}))
+                            "power_down", "secded", "bist", "ecc_restart", "access_reset"}))
       fail($sformatf("no run named %s", test_name));
   end
 
@@ -1752,6 +1904,7 @@
       "bist":       return 500.0e3;
       "apb_reset":  return 150.0e3;
       "ecc_restart": return 75.0e3;
+      "access_reset": return 250.0e3;
       default:      return 100.0e3;
     endcase
   endfunction
@@ -1840,5 +1993,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "access_reset") begin
+      run_access_reset();
+      finish_run();
+    end
+  end
 
 endmodule
