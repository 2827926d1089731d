--- tb/dispatcher_env.sv
+++ tb/dispatcher_env.sv
@@ -1041,6 +1041,33 @@
     join
     set_credits(CREDIT_PROMPT);
     drain("credits released slowly, batches of two", 12000);
+
+    // Batches of two from eight keys of class 0, key k always with tenant
+    // k, in three rounds of credits held until the records run out, then
+    // returned at 4% for 2,000 cycles. In the slow release every walk,
+    // free and append falls on one link bank, and a buffered close and
+    // two arrivals taken back to back after a table stall leave four
+    // appends queued when the queue pops.
+    for (int t = 0; t < 8; t++) set_budget(t, 0, 3000 - 200 * t);
+    ring_flush();
+    make_keys(8, 4'b0001, 16'h7300);
+    for (int round = 0; round < 3; round++) begin
+      set_credits(CREDIT_HOLD);
+      fork
+        for (int i = 0; i < 1000; i++) begin
+          while (src_q.size() >= 4) @(posedge clk);
+          push_key(i % 8, i % 8);
+        end
+        begin
+          cycles(1500);
+          credit_pct = 4;
+          set_credits(CREDIT_RANDOM);
+          cycles(2000);
+          set_credits(CREDIT_PROMPT);
+        end
+      join
+      drain("four appends queued", 2000);
+    end
     check_counters("credits");
   endtask
 
