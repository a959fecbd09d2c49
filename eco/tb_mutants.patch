--- a/tb/hbs_tb.sv
+++ b/tb/hbs_tb.sv
@@ -990,6 +990,8 @@
     run_pair("verify_a", "verify_zero");
   endtask
 
+  `include "hbs_tb_mutants.svh"
+
   // ----------------------------------------------------------------
   // Test: second descriptor early, midway or during the drain
   // ----------------------------------------------------------------
@@ -2160,7 +2162,8 @@
       case (names[k])
         "workload":     test_workload();
         "sign":         test_sign();
-        "verify":       test_verify();
+        "verify":       begin test_schedule(); test_verify(); end
+        "intake_wait":  test_intake_wait();
         "overlap":      test_overlap(start);
         "core_reset":   test_core_reset();
         "host_reset":   test_host_reset();
--- a/tb/hbs_tb_mutants.svh
+++ b/tb/hbs_tb_mutants.svh
@@ -0,0 +1,63 @@
+// ------------------------------------------------------------------
+// hbs_tb_mutants.svh   schedule and intake wait tests
+// ------------------------------------------------------------------
+
+  // ----------------------------------------------------------------
+  // Test: schedule of one verification from reset
+  // ----------------------------------------------------------------
+
+  // The count is exact on purpose. Release 1.1 keeps the schedule of
+  // 1.0.1, and a change in which of several results arriving together
+  // takes the fast path shows in the timing alone.
+  localparam longint SCHEDULE_VERIFY_CYCLES = 7035;
+
+  task automatic test_schedule();
+    hbs_job job;
+    job_idle_pct  = 0;
+    end_ready_pct = 100;
+    job = load_job("verify_zero", 'h7001);
+    submit(job);
+    finish_and_check(job);
+    if (job.finished && job.cycles() != SCHEDULE_VERIFY_CYCLES)
+      fail($sformatf("%s alone from reset took %0d cycles, the schedule of release 1.0.1 takes %0d",
+                     job.name, job.cycles(), SCHEDULE_VERIFY_CYCLES));
+    wait_idle();
+  endtask
+
+  // ----------------------------------------------------------------
+  // Test: verification descriptor while the other context computes
+  // ----------------------------------------------------------------
+
+  // The second descriptor's rows wait for bank 1, which the first job's
+  // F2 builds and MASK results also use, and the store refuses two of them
+  // twice in a row. The counts of waits and low cycles are exact on
+  // purpose, as in the schedule check: they are those of release 1.0.1,
+  // and a ready that rises before the store has taken the row shows in
+  // them alone. They were measured from reset, so the test must be the
+  // first of its run.
+  localparam int INTAKE_WAITS      = 7;
+  localparam int INTAKE_LOW_CYCLES = 9;
+
+  task automatic test_intake_wait();
+    hbs_job first;
+    hbs_job second;
+    if (count_in != 0)
+      fail("intake_wait must be the first test of its run");
+    job_idle_pct  = 0;
+    end_ready_pct = 100;
+    first  = load_job("verify_a", 'h7101);
+    second = load_job("verify_zero", 'h7102);
+    submit(first);
+    wait_accepted(first);
+    wait_cycles(1050);
+    submit(second);
+    wait_accepted(second);
+    if (second.ready_waits != INTAKE_WAITS || second.ready_low_cycles != INTAKE_LOW_CYCLES)
+      fail($sformatf("%s: job_ready fell %0d times for %0d cycles within the descriptor, release 1.0.1 waits %0d times for %0d cycles",
+                     second.name, second.ready_waits, second.ready_low_cycles, INTAKE_WAITS, INTAKE_LOW_CYCLES));
+    finish_and_check(first);
+    finish_and_check(second);
+    wait_idle();
+    expect_counters("after two verifications");
+    expect_compressions("after two verifications");
+  endtask
