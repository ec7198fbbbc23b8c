--- a/tb/guthrie_pdu_tb.sv
+++ b/tb/guthrie_pdu_tb.sv
@@ -23,7 +23,7 @@
   localparam bit [11:0] ADDRESS_TABLE_WRITE_DATA = 12'h204;
   localparam bit [11:0] ADDRESS_TABLE_COMMAND    = 12'h208;
   localparam bit [11:0] ADDRESS_TABLE_READ_DATA  = 12'h20C;
-  localparam bit [31:0] ID_VALUE                 = 32'h4750_0100;
+  localparam bit [31:0] ID_VALUE                 = 32'h4750_0101;
 
   localparam int TABLE_EXPECTED   = 0;
   localparam int TABLE_MAXIMUM    = 1;
@@ -199,12 +199,18 @@
   int           r2t_beat_count;
   bit           sink_hold_all;
   bit           sink_hold_itt [bit [31:0]];
+  bit [31:0]    sink_hold_from [bit [31:0]];
   burst_job     held[$];
   int           chunk_min;
   int           chunk_max;
   bit           corrupt_next_dataout;
   bit [31:0]    data_sequence [bit [31:0]];
 
+  // LAST, ERROR and CAUSE stated by a run for chosen Data-Out, by ITT in
+  // order, and the cycles at which those placement requests left
+  bit [5:0]     outcome_expected [bit [31:0]][$];
+  int           outcome_cycles[$];
+
   // Traffic generators
   bit           traffic_on [4];
   int           lane_sessions [4][$];
@@ -451,17 +457,20 @@
     job.length = beats[63:32];
     job.session = beats[31:24];
     job.lane = int'(beats[23:22]);
-    if (sink_hold_all || sink_hold_itt.exists(job.itt))
+    if (sink_hold_all || sink_hold_itt.exists(job.itt) ||
+        (sink_hold_from.exists(job.itt) && job.offset >= sink_hold_from[job.itt]))
       held.push_back(job);
     else
       sink_respond(job, 32'h7FFFFFFF);
   endfunction
 
   function automatic void monitor_outputs();
-    string problem;
-    int    lane;
-    int    pdu_number;
-    int    latency;
+    string     problem;
+    int        lane;
+    int        pdu_number;
+    int        latency;
+    bit [31:0] itt;
+    bit [5:0]  expected;
     if (!monitors_on || !rst_n) begin
       command_waiting = 1'b0;
       return;
@@ -503,6 +512,15 @@
       problem = model.check_place(dma_place_data);
       if (problem != "")
         fail($sformatf("dma_place got %h: %s", dma_place_data, problem));
+      itt = dma_place_data[127:96];
+      if (outcome_expected.exists(itt) && outcome_expected[itt].size() != 0) begin
+        expected = outcome_expected[itt].pop_front();
+        outcome_cycles.push_back(cycle);
+        if (dma_place_data[5:0] != expected)
+          fail($sformatf("dma_place got %h: LAST %0d, ERROR %0d, CAUSE %0d, expected LAST %0d, ERROR %0d, CAUSE %0d",
+                         dma_place_data, dma_place_data[5], dma_place_data[4], dma_place_data[3:0],
+                         expected[5], expected[4], expected[3:0]));
+      end
     end
 
     // R2T beats
@@ -3065,6 +3083,381 @@
   endtask
 
   // ==========================================================================
+  // Run: final
+  // ==========================================================================
+
+  function automatic bit [5:0] outcome(int cause, bit last = 1'b0);
+    return {last, cause != 0, 4'(cause)};
+  endfunction
+
+  // One Data-Out of a burst, placed from the burst's start
+  function automatic pdu_fields part(burst_job job, int start, int length, bit final_pdu);
+    return data_out(job.itt, job.ttt, job.offset + 32'(start), length, final_pdu);
+  endfunction
+
+  task automatic send_checked(int lane, pdu_fields pdu, bit [7:0] tag, bit [5:0] expected);
+    outcome_expected[pdu.itt].push_back(expected);
+    push_pdu(lane, pdu, tag);
+  endtask
+
+  task automatic outcomes_settled(string name);
+    foreach (outcome_expected[itt])
+      if (outcome_expected[itt].size() != 0) begin
+        fail($sformatf("%s: %0d stated outcomes of ITT %h never seen", name,
+                       outcome_expected[itt].size(), itt));
+        outcome_expected[itt].delete();
+      end
+  endtask
+
+  // The oldest R2T held back for a task
+  task automatic next_burst(bit [31:0] itt, output burst_job job, input int limit = 20000);
+    int start;
+    int position;
+    start = cycle;
+    position = -1;
+    job = null;
+    while (position < 0) begin
+      foreach (held[i])
+        if (held[i].itt == itt && position < 0)
+          position = i;
+      if (position >= 0)
+        break;
+      if (cycle - start > limit) begin
+        fail($sformatf("no R2T for ITT %h within %0d cycles", itt, limit));
+        return;
+      end
+      @(posedge clk);
+    end
+    job = held[position];
+    held.delete(position);
+  endtask
+
+  // A write whose R2Ts the bench answers by hand
+  task automatic held_write(int lane, int session, bit [31:0] edtl, output burst_job job);
+    bit [31:0] itt;
+    slide_windows(session, session);
+    write_task(lane, session, edtl, itt);
+    sink_hold_itt[itt] = 1'b1;
+    next_burst(itt, job);
+  endtask
+
+  // The first LENGTH bytes of a burst as four equal PDUs, one per lane,
+  // each lane a cycle behind the one before
+  task automatic fill_burst(burst_job job, int length);
+    int size;
+    size = length / 4;
+    for (int lane = 0; lane < 4; lane++) begin
+      send_checked(lane, part(job, lane * size, size, 1'b0), job.session, outcome(0));
+      wait_cycles(1);
+    end
+    wait_quiet();
+  endtask
+
+  // A burst in PDUs of SIZE bytes dealt over the lanes in turn, each lane a
+  // cycle behind the one before, so that every four PDUs take four
+  // consecutive slots. The spacing is checked at dma_place, which passes
+  // the words straight on.
+  task automatic deal_burst(burst_job job, int size, bit reaches_edtl);
+    int count;
+    int first;
+    int adjacent;
+    count = int'(job.length) / size;
+    first = outcome_cycles.size();
+    for (int i = 0; i < count; i++)
+      outcome_expected[job.itt].push_back(outcome(0, reaches_edtl && i == count - 1));
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int i = lane; i < count; i += 4)
+        push_pdu(lane, part(job, i * size, size, i == count - 1), job.session);
+      wait_cycles(1);
+    end
+    wait_quiet();
+    adjacent = 0;
+    for (int i = first + 1; i < outcome_cycles.size(); i++)
+      if (outcome_cycles[i] == outcome_cycles[i - 1] + 1)
+        adjacent++;
+    if (adjacent < 3 * (count / 4))
+      fail($sformatf("%0d of %0d PDUs in %0d-byte PDUs followed the one before on the next cycle, expected %0d",
+                     adjacent, count - 1, size, 3 * (count / 4)));
+  endtask
+
+  // Two PDUs of one size on neighbouring lanes, the second DELAY cycles
+  // behind the first, so that the locator takes them DELAY slots apart. The
+  // spacing is checked at dma_place, which passes both words straight on.
+  task automatic send_pair(int delay, int first_lane, pdu_fields first, bit [5:0] first_expected,
+                           pdu_fields second, bit [5:0] second_expected, bit [7:0] tag);
+    int seen;
+    seen = outcome_cycles.size();
+    send_checked(first_lane, first, tag, first_expected);
+    wait_cycles(delay);
+    send_checked((first_lane + 1) % 4, second, tag, second_expected);
+    wait_quiet();
+    if (outcome_cycles.size() != seen + 2)
+      fail($sformatf("%0d of the pair's placement requests seen", outcome_cycles.size() - seen));
+    else if (outcome_cycles[seen + 1] - outcome_cycles[seen] != delay)
+      fail($sformatf("the pair's placement requests left %0d cycles apart, expected %0d",
+                     outcome_cycles[seen + 1] - outcome_cycles[seen], delay));
+  endtask
+
+  task automatic task_words_check(bit [31:0] itt);
+    task_record record;
+    record = model.by_itt[itt];
+    for (int table_number = TABLE_TASK_ITT; table_number <= TABLE_TASK_ITT + 3; table_number++)
+      table_check(table_number, record.index);
+  endtask
+
+  // F against the end of a burst short of EDTL, then against EDTL. The
+  // failed PDUs change no task word and ask for no R2T.
+  task automatic final_against_ends();
+    burst_job job;
+    held_write(0, 1, 20000, job);
+    if (job == null)
+      return;
+    send_checked(0, part(job, 0, 8192, 1'b1), job.session, outcome(8));
+    send_checked(0, part(job, 0, 8192, 1'b0), job.session, outcome(0));
+    send_checked(0, part(job, 8192, 8192, 1'b0), job.session, outcome(8));
+    wait_quiet();
+    task_words_check(job.itt);
+    send_checked(0, part(job, 8192, 4096, 1'b1), job.session, outcome(8));
+    send_checked(0, part(job, 8192, 8192, 1'b1), job.session, outcome(0));
+    next_burst(job.itt, job);
+    if (job == null)
+      return;
+    if (job.offset != 16384 || job.length != 3616)
+      fail($sformatf("second R2T at %0d for %0d bytes, expected 16384 for 3616", job.offset, job.length));
+    send_checked(0, part(job, 0, 3616, 1'b0), job.session, outcome(8));
+    send_checked(0, part(job, 0, 1024, 1'b1), job.session, outcome(8));
+    send_checked(0, part(job, 0, 1024, 1'b0), job.session, outcome(0));
+    send_checked(0, part(job, 1024, 2592, 1'b0), job.session, outcome(8));
+    wait_quiet();
+    task_words_check(job.itt);
+    send_checked(0, part(job, 1024, 0, 1'b1), job.session, outcome(8));
+    send_checked(0, part(job, 1024, 0, 1'b0), job.session, outcome(0));
+    send_checked(0, part(job, 1024, 2592, 1'b1), job.session, outcome(0, 1'b1));
+    wait_quiet();
+    table_check(TABLE_OPEN_TASKS, 1);
+    outcomes_settled("F against the burst end and EDTL");
+  endtask
+
+  // F wrong beside an earlier cause, which is the one given
+  task automatic final_earlier_causes();
+    burst_job  job;
+    pdu_fields pdu;
+    held_write(1, 2, 4096, job);
+    if (job == null)
+      return;
+    pdu = part(job, 0, 512, 1'b1);
+    pdu.bad_data_digest = 1'b1;
+    send_checked(1, pdu, job.session, outcome(1));
+    pdu = part(job, 0, 4096, 1'b0);
+    pdu.bad_data_digest = 1'b1;
+    send_checked(1, pdu, job.session, outcome(1));
+    pdu = part(job, 0, 512, 1'b1);
+    pdu.word20 = 32'hFFFFFFFF;
+    send_checked(1, pdu, job.session, outcome(2));
+    pdu = part(job, 0, 4096, 1'b0);
+    pdu.word20 = {job.ttt[31:13], job.ttt[12:9] + 4'd1, job.ttt[8:0]};
+    send_checked(1, pdu, job.session, outcome(3));
+    send_checked(1, part(job, 0, 512, 1'b1), job.session + 8'd1, outcome(4));
+    pdu = part(job, 0, 4096, 1'b0);
+    pdu.itt = job.itt + 32'd1;
+    send_checked(1, pdu, job.session, outcome(5));
+    send_checked(1, part(job, 512, 512, 1'b1), job.session, outcome(6));
+    send_checked(1, part(job, 512, 3584, 1'b0), job.session, outcome(6));
+    send_checked(1, part(job, 0, 4608, 1'b1), job.session, outcome(7));
+    send_checked(1, part(job, 0, 4608, 1'b0), job.session, outcome(7));
+    wait_quiet();
+    task_words_check(job.itt);
+    send_checked(1, part(job, 0, 4096, 1'b1), job.session, outcome(0, 1'b1));
+    send_checked(1, part(job, 0, 4096, 1'b0), job.session, outcome(3));
+    wait_quiet();
+    outcomes_settled("F beside earlier causes");
+  endtask
+
+  // Back-to-back PDUs of one task with F on the last of each burst alone
+  task automatic final_back_to_back();
+    burst_job job;
+    held_write(2, 3, 2048, job);
+    if (job == null)
+      return;
+    deal_burst(job, 64, 1'b1);
+    held_write(3, 4, 16384 + 2048, job);
+    if (job == null)
+      return;
+    deal_burst(job, 64, 1'b0);
+    next_burst(job.itt, job);
+    if (job == null)
+      return;
+    deal_burst(job, 64, 1'b1);
+    outcomes_settled("back-to-back PDUs");
+  endtask
+
+  // Pairs one to four slots apart at the ends of bursts and at a close, which
+  // the locator forwards over its three slots ahead and the table banks over
+  // the fourth
+  task automatic final_pairs();
+    burst_job job;
+    held_write(0, 1, 13 * 16384, job);
+    for (int delay = 1; delay <= 4 && job != null; delay++) begin
+      // A failed F forwards no progress and completes no burst
+      fill_burst(job, 16256);
+      send_pair(delay, delay - 1, part(job, 16256, 64, 1'b1), outcome(8),
+                part(job, 16320, 64, 1'b1), outcome(6), job.session);
+      send_pair(delay, delay - 1, part(job, 16256, 64, 1'b0), outcome(0),
+                part(job, 16320, 64, 1'b0), outcome(8), job.session);
+      send_pair(delay, delay - 1, part(job, 16320, 64, 1'b0), outcome(8),
+                part(job, 16320, 64, 1'b1), outcome(0), job.session);
+      next_burst(job.itt, job);
+      if (job == null)
+        break;
+
+      // F clear, then F set on the PDU that completes the burst
+      fill_burst(job, 16256);
+      send_pair(delay, delay - 1, part(job, 16256, 64, 1'b0), outcome(0),
+                part(job, 16320, 64, 1'b1), outcome(0), job.session);
+      next_burst(job.itt, job);
+      if (job == null)
+        break;
+
+      // Wrong F right behind the PDU that completes the burst. No R2T is
+      // open for it, so cause 7 is given.
+      fill_burst(job, 16256);
+      send_pair(delay, delay - 1, part(job, 16256, 128, 1'b1), outcome(0),
+                part(job, 16384, 128, 1'b1), outcome(7), job.session);
+      next_burst(job.itt, job);
+    end
+    if (job == null)
+      return;
+    fill_burst(job, 16256);
+    send_pair(1, 0, part(job, 16256, 128, 1'b1), outcome(0, 1'b1), part(job, 16256, 128, 1'b1),
+              outcome(3), job.session);
+
+    // Pairs at a close: a failed F leaves the task open, a passed one closes it
+    for (int delay = 1; delay <= 4; delay++) begin
+      held_write(delay % 4, 2, 256, job);
+      if (job == null)
+        return;
+      send_pair(delay, delay - 1, part(job, 0, 256, 1'b0), outcome(8), part(job, 0, 256, 1'b1),
+                outcome(0, 1'b1), job.session);
+      held_write(delay % 4, 2, 256, job);
+      if (job == null)
+        return;
+      send_pair(delay, delay - 1, part(job, 0, 256, 1'b1), outcome(0, 1'b1), part(job, 0, 256, 1'b0),
+                outcome(3), job.session);
+    end
+    outcomes_settled("pairs");
+    table_check(TABLE_OPEN_TASKS, 1);
+    table_check(TABLE_OPEN_TASKS, 2);
+  endtask
+
+  // R2T ends at 2^18, where the end field is 0, and across it. Earlier
+  // bursts are answered by the sink.
+  task automatic final_wrap();
+    burst_job  job;
+    burst_job  other;
+    bit [31:0] itt;
+    bit [31:0] second;
+    chunk_min = 16384;
+    chunk_max = 16384;
+    table_write(TABLE_BURST, 2, 32'd20000);
+    slide_windows(1, 2);
+    write_task(0, 1, 32'd262144, itt);
+    sink_hold_from[itt] = 32'd245760;
+    write_task(1, 2, 32'd280000, second);
+    sink_hold_from[second] = 32'd260000;
+    next_burst(itt, job, 120000);
+    next_burst(second, other, 120000);
+    if (job == null || other == null)
+      return;
+    if (job.offset != 32'd245760 || job.length != 32'd16384 ||
+        other.offset != 32'd260000 || other.length != 32'd20000)
+      fail($sformatf("R2Ts at %0d for %0d and at %0d for %0d bytes", job.offset, job.length,
+                     other.offset, other.length));
+    send_checked(0, part(job, 0, 16320, 1'b0), job.session, outcome(0));
+    send_checked(0, part(job, 16320, 64, 1'b0), job.session, outcome(8));
+    send_checked(0, part(job, 16320, 32, 1'b1), job.session, outcome(8));
+    send_checked(0, part(job, 16320, 64, 1'b1), job.session, outcome(0, 1'b1));
+    send_checked(1, part(other, 0, 2144, 1'b1), other.session, outcome(8));
+    send_checked(1, part(other, 0, 2144, 1'b0), other.session, outcome(0));
+    send_checked(1, part(other, 2144, 64, 1'b1), other.session, outcome(8));
+    send_checked(1, part(other, 2144, 17856, 1'b0), other.session, outcome(8));
+    send_checked(1, part(other, 2144, 17792, 1'b0), other.session, outcome(0));
+    send_checked(1, part(other, 19936, 64, 1'b1), other.session, outcome(0, 1'b1));
+    wait_quiet();
+    sink_hold_from.delete();
+    outcomes_settled("R2T ends at and across 2^18");
+    chunk_min = 64;
+    chunk_max = 1024;
+  endtask
+
+  // Lane 0 with lanes 2 and 3 unpowered, then lanes 2 and 3 after their
+  // supply returns
+  task automatic final_power();
+    burst_job job;
+    power_down();
+    held_write(0, 1, 1024, job);
+    if (job == null)
+      return;
+    send_checked(0, part(job, 0, 1024, 1'b0), job.session, outcome(8));
+    send_checked(0, part(job, 0, 1024, 1'b1), job.session, outcome(0, 1'b1));
+    wait_quiet();
+    power_restore();
+    power_up(1'b1);
+    for (int lane = 2; lane < 4; lane++) begin
+      held_write(lane, lane + 1, 2048, job);
+      if (job == null)
+        return;
+      send_checked(lane, part(job, 0, 512, 1'b1), job.session, outcome(8));
+      send_checked(lane, part(job, 0, 512, 1'b0), job.session, outcome(0));
+      send_checked(lane, part(job, 512, 1536, 1'b0), job.session, outcome(8));
+      send_checked(lane, part(job, 512, 1536, 1'b1), job.session, outcome(0, 1'b1));
+    end
+    wait_quiet();
+    outcomes_settled("lanes 2 and 3 after power returns");
+    apb_check(ADDRESS_ID, ID_VALUE);
+    check_sessions(1, 4);
+    for (int session = 1; session <= 4; session++)
+      table_check(TABLE_OPEN_TASKS, session);
+  endtask
+
+  // Parked commands in slots 416 to 431 outlive a range write of another
+  // session and are cleared by one of their own
+  task automatic final_parked();
+    bit [31:0] start;
+    start = $urandom;
+    open_session(50, start, start + 3, 416, 2);
+    open_session(51, $urandom, 0, 432, 4);
+    table_write(TABLE_MAXIMUM, 51, next_cmdsn[51] + 15);
+    push_pdu(0, scsi_command(start + 1, 1'b0, 32), 8'd50);
+    push_pdu(0, scsi_command(start + 2, 1'b0, 32), 8'd50);
+    wait_quiet();
+    table_write(TABLE_CONTROL, 51, {16'h0, 4'd4, 9'd432, 2'b00, 1'b1});
+    push_pdu(0, scsi_command(start, 1'b0, 32), 8'd50);
+    wait_quiet();
+    check_sessions(50, 51);
+    start += 3;
+    table_write(TABLE_MAXIMUM, 50, start + 3);
+    for (int i = 1; i <= 3; i++)
+      push_pdu(0, scsi_command(start + i, 1'b0, 32), 8'd50);
+    wait_quiet();
+    open_session(50, start + 32'h200, start + 32'h203, 416, 2);
+    push_pdu(0, scsi_command(start + 32'h200, 1'b0, 32), 8'd50);
+    wait_quiet();
+    check_sessions(50, 51);
+  endtask
+
+  task automatic run_final();
+    reset_traffic_setup(1'b1);
+    apb_check(ADDRESS_ID, ID_VALUE);
+    final_against_ends();
+    final_earlier_causes();
+    final_back_to_back();
+    final_pairs();
+    final_wrap();
+    final_power();
+    final_parked();
+  endtask
+
+  // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
 
@@ -3075,7 +3468,7 @@
     start_run();
     run_ready = 1'b1;
     if (!(test_name inside {"workload", "latency", "ordering", "digest", "dataout", "taskfull",
-                            "backpressure", "resets", "power", "config"})) begin
+                            "backpressure", "resets", "power", "config", "final"})) begin
       fail($sformatf("no run named %s", test_name));
       finish_run();
     end
@@ -3176,5 +3569,14 @@
       run_end();
     end
   end
+
+  initial begin
+    while (!run_ready)
+      @(posedge clk);
+    if (test_name == "final") begin
+      run_final();
+      run_end();
+    end
+  end
 
 endmodule
--- a/tb/pdu_reference.sv
+++ b/tb/pdu_reference.sv
@@ -29,6 +29,7 @@
   localparam int CAUSE_ITT        = 5;
   localparam int CAUSE_OFFSET     = 6;
   localparam int CAUSE_BEYOND_R2T = 7;
+  localparam int CAUSE_FINAL      = 8;
 
   typedef byte unsigned byte_list[$];
 
@@ -661,7 +662,6 @@
       expect_item item;
       bit [31:0]  length;
       length = burst_of(t);
-      t.r2t_open = 1'b1;
       t.r2t_end = t.progress + length;
       item = new();
       item.word[191:160] = t.itt;
@@ -725,6 +725,8 @@
         cause = CAUSE_OFFSET;
       else if (!t.r2t_open || offset + length > t.r2t_end)
         cause = CAUSE_BEYOND_R2T;
+      else if (d[1] != (offset + length == t.r2t_end))
+        cause = CAUSE_FINAL;
 
       if (cause == 0) begin
         t.progress = offset + length;
@@ -960,7 +962,10 @@
       problem = take(r2t_expect[itt], beats, hit);
       if (problem != "")
         return problem;
+      // The burst is open once its R2T has left, and a Data-Out before that
+      // finds the task pending
       hit.owner.r2t_end = hit.word[95:64] + hit.word[63:32];
+      hit.owner.r2t_open = !hit.owner.closed;
       problem = bind_index(hit.owner, int'(beats[136:128]));
       if (problem != "")
         return problem;
