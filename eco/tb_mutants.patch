--- a/tb/hbs_tb.sv
+++ b/tb/hbs_tb.sv
@@ -989,6 +989,8 @@
     run_pair("verify_a", "verify_zero");
   endtask
 
+  `include "hbs_tb_mutants.svh"
+
   // ----------------------------------------------------------------
   // Test: second descriptor early, midway or during the drain
   // ----------------------------------------------------------------
@@ -1955,7 +1957,8 @@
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
@@ -0,0 +1,51 @@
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
+  // F2 builds and MASK results also use. The design fails this run, since
+  // job_ready stays low for two cycles where a row is refused twice, so it
+  // is not one of the sign-off runs.
+  task automatic test_intake_wait();
+    hbs_job first;
+    hbs_job second;
+    job_idle_pct  = 0;
+    end_ready_pct = 100;
+    first  = load_job("verify_a", 'h7101);
+    second = load_job("verify_zero", 'h7102);
+    submit(first);
+    wait_accepted(first);
+    wait_cycles(1050);
+    submit(second);
+    finish_and_check(first);
+    finish_and_check(second);
+    wait_idle();
+    expect_counters("after two verifications");
+    expect_compressions("after two verifications");
+  endtask
