--- a/tb/pud_tb.sv
+++ b/tb/pud_tb.sv
@@ -505,11 +505,91 @@
                      symbol_wait(1), symbol_wait(0)));
   endtask
 
+  // llr_ready stays low from a few words before each allocation's last LLR until long after
+  task automatic run_case_held(input string name);
+    load_case(name);
+    begin_case();
+    for (int boundary = 1; boundary < case_llrs; boundary++)
+      if (llr_words[boundary][32]) begin
+        while (llr_index < boundary - 4)
+          step();
+        ready_mode = READY_LOW;
+        repeat (4000) step();
+        if (llr_index >= boundary)
+          fail($sformatf("case %s: the LLR at index %0d passed while llr_ready was low", name, llr_index - 1));
+        ready_mode = READY_HIGH;
+        last_progress_cycle = cycle;
+      end
+    finish_case();
+  endtask
+
+  // the shortest reset while the first case waits for its estimates, then the second case whole
+  task automatic run_after_reset(input string first, input string second);
+    int waited;
+    load_case(first);
+    begin_case();
+    while (sections_ended < 2)
+      step();
+    waited = 0;
+    while (waited < 200) begin
+      step();
+      waited = sample_dm_ready === 1'b0 ? waited + 1 : 0;
+    end
+    load_case(second);
+    restart_with_reset(4);
+    finish_case();
+  endtask
+
+  // +case=NAME runs one step of the test alone
+  string only_case = "";
+  int chosen_cases = 0;
+
+  function automatic logic chosen(input string name);
+    if (only_case != "" && only_case != name)
+      return 1'b0;
+    chosen_cases++;
+    return 1'b1;
+  endfunction
+
+  task automatic run_chosen(input string name);
+    if (chosen(name))
+      run_case(name);
+  endtask
+
+  // a small limit before a large one, so that a limit left over from the case before shows
+  task automatic test_eco();
+    reset_for(10);
+    run_chosen("eco_precursor");
+    run_chosen("eco_beyond");
+    run_chosen("eco_noise_beyond");
+    run_chosen("eco_path_p12");
+    run_chosen("eco_spread");
+    run_chosen("eco_limit1_prb1");
+    run_chosen("eco_limit255_prb1");
+    run_chosen("eco_limit30_prb1");
+    run_chosen("eco_limit31_prb1");
+    run_chosen("eco_limit32_prb1");
+    run_chosen("eco_limit1_prb16");
+    run_chosen("eco_limit255_prb16");
+    run_chosen("eco_limit30_prb16");
+    run_chosen("eco_limit31_prb16");
+    run_chosen("eco_limit32_prb16");
+    run_chosen("eco_workload_32_65_128");
+    run_chosen("eco_workload_129_193_255");
+    if (chosen("eco_backtoback"))
+      run_case_held("eco_backtoback");
+    if (chosen("reset"))
+      run_after_reset("eco_limit1_prb16", "workload");
+    if (chosen_cases == 0)
+      fail($sformatf("test eco has no step '%s'", only_case));
+  endtask
+
   initial begin
     string test;
     test = "";
     void'($value$plusargs("case_dir=%s", case_dir));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("case=%s", only_case));
     feed_random = next_random(32'h9e37_79b9 ^ seed);
     ready_random = next_random(32'h7f4a_7c15 ^ (seed << 8));
     void'($value$plusargs("test=%s", test));
@@ -535,6 +615,8 @@
       test_reset_min();
     else if (test == "review")
       test_review();
+    else if (test == "eco")
+      test_eco();
     else
       fail($sformatf("unknown test '%s'", test));
 
