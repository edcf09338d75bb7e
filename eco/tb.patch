--- a/tb/mcl_lane_tb.sv
+++ b/tb/mcl_lane_tb.sv
@@ -3,6 +3,7 @@
 
   localparam int WRITE_LATENCY = 13;
   localparam int READ_LATENCY = 20;
+  localparam int READ_BOUND = 21;
   localparam int LINE_INTERVAL = 8;
   localparam int INIT_CYCLES = 256;
   localparam int INIT_DEADLINE = 300;
@@ -32,6 +33,10 @@
   localparam logic [3:0] OP_RESET = 4'h9;
   localparam int CASE_WORDS = 4096;
 
+  // the ECO revision's fourth pass is up to 64 cycles longer for each of the 256 entries
+  localparam int REBUILD_BOUND = 5000 + 64 * 256;
+  localparam int REBUILD_WATCHDOG = 20000 + 64 * 256;
+
   typedef struct packed {
     logic [15:0]   tag;
     logic [511:0]  data;
@@ -74,6 +79,9 @@
     read_result_t expected;
     logic [63:0]  accept_edge;
     logic         during_install;
+    logic [63:0]  low_before;
+    logic         no_force;
+    logic         in_install;
   } read_expect_t;
 
   // ports
@@ -253,6 +261,26 @@
   // case file
   logic [531:0]    case_words [CASE_WORDS];
 
+  // ECO revision: host_rd back-pressure, installs under read load
+  longint          read_low_total = 0;
+  longint          read_low_ring [8] = '{8{0}};
+  bit              no_force_expected = 0;
+  bit              install_watch = 0;
+  int              install_latency_max = 0;
+  bit              pattern_on = 0;
+  longint          pattern_last_output = -1;
+  int              pattern_outputs = 0;
+  int              pattern_last_forced = -1;
+  int              pattern_forced = 0;
+  bit              feed_stop = 0;
+  int              stall_remaining [2] = '{0, 0};
+  bit              stall_low [2] = '{0, 0};
+  int              feed_serial = 0;
+  logic [15:0]     table_values [3][256];
+  longint          rebuild_start_edge = 0;
+  bit              rebuild_old_generation = 0;
+  bit              rebuild_saved_exact = 0;
+
   // loops carry unroll_disable because Verilator otherwise unrolls the run sequences into one function of
   // several megabytes, which takes minutes to compile
   function automatic logic [31:0] random32();
@@ -502,6 +530,17 @@
     endcase
   endfunction
 
+  // Stalls of 1 to 20 cycles, 12 to 61 cycles apart, so that skid-line freezes begin at every phase of the forced
+  // install cycles. Direction 0 is mem_wr and 1 is host_rd.
+  function automatic bit stall_ready(input int direction);
+    if (stall_remaining[direction] <= 0) begin
+      stall_low[direction] = !stall_low[direction];
+      stall_remaining[direction] = stall_low[direction] ? 1 + random_below(20) : 12 + random_below(50);
+    end
+    stall_remaining[direction]--;
+    return !stall_low[direction];
+  endfunction
+
   // Edge 1 of a core reset is the first or the second clk edge after rst_n fell. Bit d of reset_alignments stands
   // for edge 1 at reset_edge() = d, and each output seen in the reset keeps only the alignments that allow it.
   function automatic longint reset_edge();
@@ -782,6 +821,9 @@
     entry.expect_given = line.expect_given;
     entry.expected = line.expected;
     entry.accept_edge = 64'(edge_count);
+    entry.low_before = 64'(read_low_ring[(edge_count + 6) % 8]);
+    entry.no_force = no_force_expected;
+    entry.in_install = install_watch;
     read_expected.push_back(entry);
   endfunction
 
@@ -803,7 +845,11 @@
       end
     end
     write_held = 0;
-    mem_wr_ready = next_ready(write_ready_remaining, write_ready_style, mem_wr_ready, write_ready_low_until);
+    if (ready_mode == 3) begin
+      mem_wr_ready = stall_ready(0);
+    end else begin
+      mem_wr_ready = next_ready(write_ready_remaining, write_ready_style, mem_wr_ready, write_ready_low_until);
+    end
     if (!mem_wr_ready) begin
       write_ready_low_edge = edge_count + 1;
     end
@@ -904,10 +950,16 @@
       end
     end
     read_held = 0;
-    host_rd_ready = next_ready(read_ready_remaining, read_ready_style, host_rd_ready, read_ready_low_until);
+    if (ready_mode == 3) begin
+      host_rd_ready = stall_ready(1);
+    end else begin
+      host_rd_ready = next_ready(read_ready_remaining, read_ready_style, host_rd_ready, read_ready_low_until);
+    end
     if (!host_rd_ready) begin
       read_ready_low_edge = edge_count + 1;
+      read_low_total++;
     end
+    read_low_ring[(edge_count + 1) % 8] = read_low_total;
     if (host_rd_valid === 1'b0) begin
       return;
     end
@@ -940,6 +992,7 @@
       if (rebuild_measure && latency > max_rebuild_read_latency) begin
         max_rebuild_read_latency = latency;
       end
+      check_read_bound(entry, latency);
     end
     if (!host_rd_ready) begin
       read_held = 1;
@@ -1279,27 +1332,29 @@
     check_registers("after initialization");
   endtask
 
-  // rebuild, with the outcomes on both sides of the clear and of the flip accepted while it runs
-  task automatic do_rebuild(input string what, output int duration);
-    logic [31:0] status;
-    longint      start;
-    bit          old_generation;
-    bit          saved_exact;
-    bit          busy_seen;
-    int          target_bit;
-
-    saved_exact = exact_mode;
+  // the start of a rebuild, which rebuild_finish polls to its end
+  task automatic rebuild_begin();
+    rebuild_saved_exact = exact_mode;
     exact_mode = 0;
-    old_generation = model.generation;
-    target_bit = old_generation ? 1 : 2;
+    rebuild_old_generation = model.generation;
     model.rebuild_start();
-    generation_epoch[!old_generation]++;
+    generation_epoch[!rebuild_old_generation]++;
     rebuild_phase = 1;
     new_generation_seen = 0;
-    start = edge_count;
+    rebuild_start_edge = edge_count;
     reg_write_value(ADDRESS_CONTROL, {30'b0, 1'b1, sample_enable_state});
     wait_cycles(100);
     rebuild_phase = 2;
+  endtask
+
+  task automatic rebuild_finish(input string what, output int duration);
+    logic [31:0] status;
+    bit          old_generation;
+    bit          busy_seen;
+    int          target_bit;
+
+    old_generation = rebuild_old_generation;
+    target_bit = old_generation ? 1 : 2;
     busy_seen = 0;
     do begin
       reg_read(ADDRESS_STATUS, status);
@@ -1316,12 +1371,12 @@
           fail($sformatf("%s: STATUS %h lost INIT_DONE", what, status));
         end
       end
-      if (edge_count - start > 20000) begin
-        fail($sformatf("%s: REBUILD_BUSY still set after 20000 cycles", what));
+      if (edge_count - rebuild_start_edge > REBUILD_WATCHDOG) begin
+        fail($sformatf("%s: REBUILD_BUSY still set after %0d cycles", what, REBUILD_WATCHDOG));
         finish_bench();
       end
     end while (status[3]);
-    duration = int'(edge_count - start);
+    duration = int'(edge_count - rebuild_start_edge);
     if (!busy_seen) begin
       fail($sformatf("%s: REBUILD_BUSY never seen", what));
     end
@@ -1331,10 +1386,16 @@
       fail($sformatf("%s: the generation did not flip, STATUS %h", what, status));
     end
     wait_cycles(SETTLE_CYCLES);
-    exact_mode = saved_exact;
+    exact_mode = rebuild_saved_exact;
     $display("%s: rebuild took %0d cycles, generation %0d installed", what, duration, model.generation);
   endtask
 
+  // rebuild, with the outcomes on both sides of the clear and of the flip accepted while it runs
+  task automatic do_rebuild(input string what, output int duration);
+    rebuild_begin();
+    rebuild_finish(what, duration);
+  endtask
+
   task automatic train(input int lines, input int distribution);
     /*verilator unroll_disable*/
     for (int i = 0; i < lines; i++) begin
@@ -1627,11 +1688,12 @@
       fail($sformatf("R7: encoder frozen for %0d cycles during the rebuild, not about the third pass",
                      max_write_stall));
     end
-    if (duration > 5000) begin
-      fail($sformatf("R7: rebuild under load took %0d cycles", duration));
+    if (duration > REBUILD_BOUND) begin
+      fail($sformatf("R7: rebuild under load took %0d cycles, over %0d", duration, REBUILD_BOUND));
     end
-    if (max_rebuild_read_latency > 1000) begin
-      fail($sformatf("R7: read latency of %0d cycles during the rebuild", max_rebuild_read_latency));
+    if (max_rebuild_read_latency > READ_BOUND) begin
+      fail($sformatf("R7: read latency of %0d cycles during the rebuild, over %0d", max_rebuild_read_latency,
+                     READ_BOUND));
     end
     if (install_errors_seen == 0) begin
       fail("no line of the generation being installed returned host_rd_error during the rebuild");
@@ -3179,11 +3241,507 @@
     check_registers("R19 at the end");
   endtask
 
+  // A read takes at most 21 cycles in the ECO revision, plus any cycles in which a full skid line froze it. Those
+  // are no more than the cycles with host_rd_ready low from the cycle before the line was taken on.
+  function automatic void check_read_bound(input read_expect_t entry, input int latency);
+    int allowance;
+    allowance = int'(read_low_total - longint'(entry.low_before));
+    if (latency > READ_BOUND + allowance) begin
+      fail($sformatf("host_rd tag %h left %0d cycles after mem_rd, over %0d with %0d cycles of back-pressure",
+                     entry.tag, latency, READ_BOUND + allowance, allowance));
+    end
+    if (entry.no_force && allowance == 0 && latency != READ_LATENCY) begin
+      fail($sformatf("host_rd tag %h left %0d cycles after mem_rd, not %0d, where idle cycles leave nothing to force",
+                     entry.tag, latency, READ_LATENCY));
+    end
+    if (entry.in_install && allowance == 0 && latency > install_latency_max) begin
+      install_latency_max = latency;
+    end
+    if (pattern_on) begin
+      note_pattern_output();
+    end
+  endfunction
+
+  // Under full read load with host_rd_ready high a line leaves every 8 cycles, or 9 across a forced install cycle.
+  // Forced cycles 33 cycles apart leave exactly 32 moving cycles between them, which is four lines.
+  function automatic void note_pattern_output();
+    longint interval;
+    if (pattern_last_output >= 0) begin
+      interval = edge_count - pattern_last_output;
+      if (interval == LINE_INTERVAL + 1) begin
+        if (pattern_last_forced >= 0 && pattern_outputs - pattern_last_forced != 4) begin
+          fail($sformatf("forced install cycles %0d lines apart under full read load, not 4 (33 cycles)",
+                         pattern_outputs - pattern_last_forced));
+        end
+        pattern_last_forced = pattern_outputs;
+        pattern_forced++;
+      end else if (interval != LINE_INTERVAL) begin
+        fail($sformatf("host_rd lines %0d cycles apart under full read load, not 8 or 9", interval));
+      end
+    end
+    pattern_last_output = edge_count;
+    pattern_outputs++;
+  endfunction
+
+  function automatic void pattern_start();
+    pattern_last_output = -1;
+    pattern_outputs = 0;
+    pattern_last_forced = -1;
+    pattern_forced = 0;
+    pattern_on = 1;
+  endfunction
+
+  // three sets of 256 values, value i of each set at hash entry i
+  function automatic void build_table_values();
+    /*verilator unroll_disable*/
+    for (int set = 0; set < 3; set++) begin
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 256; i++) begin
+        logic [7:0]  high;
+        logic [15:0] value;
+        do begin
+          high = random32()[7:0];
+          value = {high, 8'(i) ^ {high[4:0], high[7:5]}};
+        end while (set > 0 && (value == table_values[0][i] || value == table_values[set - 1][i]));
+        table_values[set][i] = value;
+      end
+    end
+  endfunction
+
+  function automatic int frequent_index(input int set, input int k);
+    return 32 * k + 7 + set;
+  endfunction
+
+  // Sixteen values once and eight frequent values twice. In a block of 64 such lines the sampler takes exactly one,
+  // wherever the block starts, so sixteen blocks give every entry a count: 33 for the frequent values and 1 for the
+  // others. With S = T = 512 and E = 1 that is 8 codes of 5 bits and 248 of 10 bits beside a 10-bit escape.
+  function automatic line_t table_sample_line(input int set, input int block);
+    line_t line;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 16; k++) begin
+      line[16*k +: 16] = table_values[set][16 * block + k];
+      line[16*(16 + k) +: 16] = table_values[set][frequent_index(set, k % 8)];
+    end
+    return line;
+  endfunction
+
+  task automatic train_table(input int set);
+    int nonempty;
+    set_sample_enable(1);
+    /*verilator unroll_disable*/
+    for (int block = 0; block < 16; block++) begin
+      line_t line;
+      line = table_sample_line(set, block);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 64; i++) begin
+        push_write_line(line);
+      end
+    end
+    wait_drained();
+    set_sample_enable(0);
+    nonempty = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 256; i++) begin
+      if (model.sample_count[i] != 0) begin
+        nonempty++;
+      end
+    end
+    if (nonempty != 256) begin
+      fail($sformatf("table set %0d sampled into %0d entries, not 256", set, nonempty));
+    end
+  endtask
+
+  // 32 values at entries 100 to 255 only, so the fourth pass walks 100 empty entries before its first access
+  task automatic train_high_table();
+    line_t line;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 32; k++) begin
+      line[16*k +: 16] = table_values[2][100 + 4 * k + random_below(4)];
+    end
+    set_sample_enable(1);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 64; i++) begin
+      push_write_line(line);
+    end
+    wait_drained();
+    set_sample_enable(0);
+  endtask
+
+  function automatic logic [15:0] escape_of(input code_table table_set);
+    logic [15:0] value;
+    do begin
+      value = 16'(random32());
+    end while (table_set.entry_length[hash(value)] != 0 && table_set.entry_tag[hash(value)] == value);
+    return value;
+  endfunction
+
+  // A line of generation g that fits: in each half 3 long codes among short ones, or 1 beside two escapes. The long
+  // codes follow serial through the table, so consecutive serials reach every rank. escape_mode 1 puts escapes on
+  // all four symbols of a random pair, 2 on the pair's way-0 symbols only, 3 on its way-1 symbols only, and 5 on all
+  // four symbols of pair 3.
+  function automatic line_t table_line(input bit g, input int serial, input int escape_mode);
+    code_table table_set;
+    int        short_entries [$];
+    int        long_entries [$];
+    line_t     line;
+    int        pair;
+    table_set = model.tables[g];
+    /*verilator unroll_disable*/
+    for (int index = 0; index < 256; index++) begin
+      if (table_set.entry_length[index] != 0) begin
+        if (table_set.entry_length[index] <= 6) begin
+          short_entries.push_back(index);
+        end else begin
+          long_entries.push_back(index);
+        end
+      end
+    end
+    if (long_entries.size() == 0) begin
+      long_entries = short_entries;
+    end
+    pair = (escape_mode == 5) ? 3 : random_below(8);
+    /*verilator unroll_disable*/
+    for (int h = 0; h < 2; h++) begin
+      bit escaped;
+      int longs;
+      bit [15:0] used;
+      escaped = escape_mode == 1 || escape_mode == 5 || (escape_mode == 2 && h == 0) || (escape_mode == 3 && h == 1);
+      longs = escaped ? 1 : 3;
+      used = '0;
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 16; k++) begin
+        line[16*(16*h + k) +: 16] = table_set.entry_tag[short_entries[random_below(short_entries.size())]];
+      end
+      /*verilator unroll_disable*/
+      for (int m = 0; m < longs; m++) begin
+        int position;
+        do begin
+          position = random_below(16);
+        end while (used[position] || (escaped && position / 2 == pair));
+        used[position] = 1'b1;
+        line[16*(16*h + position) +: 16] =
+          table_set.entry_tag[long_entries[(serial * 6 + 3 * h + m) % long_entries.size()]];
+      end
+      if (escaped) begin
+        line[16*(16*h + 2*pair) +: 16] = escape_of(table_set);
+        line[16*(16*h + 2*pair + 1) +: 16] = escape_of(table_set);
+      end
+    end
+    return line;
+  endfunction
+
+  function automatic void push_table_read(input bit g, input int serial, input int escape_mode);
+    line_t         line;
+    write_result_t written;
+    line = table_line(g, serial, escape_mode);
+    written = model.encode(line, g);
+    if (written.header != {g, 1'b1}) begin
+      fail($sformatf("a table line of generation %0d does not fit", g));
+    end
+    push_read_line(16'(16'h8000 + serial % 16384), written.header, written.image);
+  endfunction
+
+  // Full read load until feed_stop. escape_mode 4 takes way-0 escapes, way-1 escapes, none and a pair of four in
+  // turn, so two dictionaries go idle in some cycles and all four in one line of four. escape_mode 6 puts a pair of
+  // four escapes at pair 3 of every fourth line, so idle cycles come exactly 32 cycles apart.
+  task automatic feed_table_lines(input bit g, input int escape_mode);
+    while (!feed_stop) begin
+      @(negedge clk);
+      while (read_source.size() < 3) begin
+        int mode;
+        mode = escape_mode;
+        if (escape_mode == 4) begin
+          case (feed_serial % 4)
+            0: mode = 2;
+            1: mode = 3;
+            2: mode = 0;
+            default: mode = 1;
+          endcase
+        end
+        if (escape_mode == 6) begin
+          mode = (feed_serial % 4 == 0) ? 5 : 0;
+        end
+        push_table_read(g, feed_serial, mode);
+        feed_serial++;
+      end
+    end
+  endtask
+
+  // every rank of generation g, read back and compared with the model
+  task automatic read_every_rank(input bit g, input string what);
+    int unsigned errors_before;
+    errors_before = count_error;
+    /*verilator unroll_disable*/
+    for (int serial = 0; serial < 48; serial++) begin
+      push_table_read(g, serial, 0);
+    end
+    wait_drained();
+    if (count_error != errors_before) begin
+      fail($sformatf("%s: %0d lines of generation %0d read back with host_rd_error", what,
+                     count_error - errors_before, g));
+    end
+  endtask
+
+  // a rebuild beside full read load of generation G lines, which keeps going until the rebuild has ended
+  task automatic loaded_rebuild(input int escape_mode, input bit pattern, input string what, output int duration);
+    bit g;
+    g = model.generation;
+    feed_stop = 0;
+    install_latency_max = 0;
+    fork
+      feed_table_lines(g, escape_mode);
+      begin
+        wait_cycles(60);
+        if (pattern) begin
+          pattern_start();
+        end
+        install_watch = 1;
+        do_rebuild(what, duration);
+        install_watch = 0;
+        pattern_on = 0;
+        feed_stop = 1;
+      end
+    join
+    wait_drained();
+  endtask
+
+  // A full table installed under full read load with host_rd_ready high, and writes at full rate beside it. Every
+  // install access waits 32 cycles and is forced, so 512 forced cycles each add one cycle to the lines in the
+  // decoder, 33 cycles apart. The encoder freezes for the third pass only (R7).
+  task automatic test_eco_install_load();
+    int duration;
+    int values;
+    edge_limit = 200000;
+    start_up();
+    exact_mode = 1;
+    build_table_values();
+    train_table(0);
+    do_rebuild("table 0", duration);
+    train_table(1);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 2400; i++) begin
+      push_write_line(table_line(model.generation, i, 0));
+    end
+    rebuild_measure = 1;
+    max_write_stall = 0;
+    loaded_rebuild(0, 1, "full table under full read load", duration);
+    rebuild_measure = 0;
+    values = int'(model.tables[model.generation].values);
+    $display("FIGURE install_read_latency_cycles %0d", install_latency_max);
+    $display("FIGURE install_forced_cycles %0d", pattern_forced);
+    $display("FIGURE encoder_freeze_cycles %0d", max_write_stall);
+    $display("FIGURE rebuild_cycles %0d", duration);
+    $display("rebuild bound %0d cycles, %0d sample entries installed", REBUILD_BOUND, values);
+    if (max_write_stall > 1000 || max_write_stall < 256) begin
+      fail($sformatf("R7: encoder frozen for %0d cycles under full read load, not about the third pass",
+                     max_write_stall));
+    end
+    if (values != 256) begin
+      fail($sformatf("the install wrote %0d entries, not a full table", values));
+    end
+    if (pattern_forced != 2 * values) begin
+      fail($sformatf("%0d forced install cycles under full read load, not one for each of %0d install accesses",
+                     pattern_forced, 2 * values));
+    end
+    if (duration > REBUILD_BOUND) begin
+      fail($sformatf("rebuild under full read load took %0d cycles, over %0d", duration, REBUILD_BOUND));
+    end
+    read_every_rank(!model.generation, "old generation after the install");
+    read_every_rank(model.generation, "new generation");
+    check_registers("after the install under full read load");
+  endtask
+
+  // Installs that take idle dictionary cycles: an empty rebuild, a pair of four escapes in every line (no access may
+  // be forced, and every install write waits between its read and its write), escapes in one way only mixed with
+  // pairs of four, lines of the generation being installed read during the pass, idle cycles exactly 32 cycles
+  // apart, and a table whose first 100 entries are empty.
+  task automatic test_eco_install_idle();
+    int duration;
+    bit installing;
+    edge_limit = 300000;
+    start_up();
+    exact_mode = 1;
+    build_table_values();
+    set_sample_enable(0);
+    do_rebuild("empty rebuild", duration);
+    train_table(0);
+    do_rebuild("table 0", duration);
+
+    train_table(1);
+    no_force_expected = 1;
+    loaded_rebuild(1, 0, "install beside a pair of four escapes in every line", duration);
+    no_force_expected = 0;
+    read_every_rank(!model.generation, "old generation after installs in idle cycles");
+    read_every_rank(model.generation, "new generation after installs in idle cycles");
+
+    train_table(2);
+    installing = !model.generation;
+    fork
+      loaded_rebuild(4, 0, "install beside escapes in one way", duration);
+      begin
+        /*verilator unroll_disable*/
+        for (int i = 0; i < 3; i++) begin
+          wait_cycles(1500);
+          /*verilator unroll_disable*/
+          for (int k = 0; k < 4; k++) begin
+            push_table_read(installing, 4000 + 4 * i + k, 0);
+          end
+        end
+      end
+    join
+    read_every_rank(!model.generation, "old generation after installs beside one-way escapes");
+    read_every_rank(model.generation, "new generation after installs beside one-way escapes");
+    if (install_errors_seen == 0) begin
+      fail("no line of the generation being installed returned host_rd_error during the install");
+    end
+
+    // After the first, every access waits 31 cycles and takes the idle cycle, which is no waiting cycle, so none
+    // is forced.
+    train_table(0);
+    no_force_expected = 1;
+    loaded_rebuild(6, 0, "install beside idle cycles 32 cycles apart", duration);
+    no_force_expected = 0;
+    read_every_rank(!model.generation, "old generation after installs 32 cycles apart");
+    read_every_rank(model.generation, "new generation after installs 32 cycles apart");
+
+    train_high_table();
+    read_gap_percent = 60;
+    loaded_rebuild(0, 0, "table with 100 empty entries first", duration);
+    read_gap_percent = 0;
+    read_every_rank(model.generation, "table with 100 empty entries first");
+    read_every_rank(!model.generation, "old generation beside the table with 100 empty entries first");
+    check_registers("after the installs in idle cycles");
+  endtask
+
+  // a full table installed under full read load while host_rd_ready stalls for 1 to 6 cycles at a time
+  task automatic test_eco_install_backpressure();
+    int duration;
+    edge_limit = 200000;
+    start_up();
+    exact_mode = 1;
+    build_table_values();
+    train_table(0);
+    do_rebuild("table 0", duration);
+    train_table(1);
+    ready_mode = 3;
+    loaded_rebuild(0, 0, "full table under read load and back-pressure", duration);
+    ready_mode = 0;
+    $display("FIGURE rebuild_cycles %0d", duration);
+    read_every_rank(!model.generation, "old generation after the install under back-pressure");
+    read_every_rank(model.generation, "new generation after the install under back-pressure");
+    check_registers("after the install under back-pressure");
+  endtask
+
+  task automatic wait_forced(input int count, input string what);
+    longint start;
+    start = edge_count;
+    while (pattern_forced < count) begin
+      @(negedge clk);
+      if (edge_count - start > 10000) begin
+        fail($sformatf("%s: no forced install cycle seen", what));
+        break;
+      end
+    end
+  endtask
+
+  // Each reset alone in the fourth pass of a full-table install under full read load, with forced cycles seen
+  // before it, and an access in the first cycle after it ends.
+  task automatic test_eco_install_resets();
+    int           duration;
+    bit           g;
+    read_source_t saved [$];
+    int unsigned  errors_before;
+    edge_limit = 300000;
+    start_up();
+    exact_mode = 1;
+    build_table_values();
+
+    // core reset: the install ends there and neither generation stays installed
+    train_table(0);
+    do_rebuild("table 0", duration);
+    train_table(1);
+    g = model.generation;
+    /*verilator unroll_disable*/
+    for (int serial = 0; serial < 8; serial++) begin
+      push_table_read(g, serial, 0);
+      saved.push_back(read_source.pop_back());
+    end
+    feed_stop = 0;
+    fork
+      feed_table_lines(g, 0);
+      begin
+        wait_cycles(60);
+        pattern_start();
+        rebuild_begin();
+        wait_forced(4, "core reset in the fourth pass");
+        pattern_on = 0;
+        push_write_line(table_sample_line(0, 0));
+        push_write_line(table_sample_line(0, 1));
+        feed_stop = 1;
+        wait_cycles(1);
+        count_writes = 0;
+        count_reads = 0;
+        core_reset(6, 300);
+        exact_mode = rebuild_saved_exact;
+        check_after_core_reset("core reset in the fourth pass");
+      end
+    join
+    wait_drained();
+    check_registers("after a core reset in the fourth pass");
+
+    // no install access follows: compressed lines read back with host_rd_error and nothing is forced
+    errors_before = count_error;
+    pattern_start();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 96; i++) begin
+      read_source.push_back(saved[i % 8]);
+    end
+    wait_drained();
+    pattern_on = 0;
+    if (pattern_forced != 0) begin
+      fail($sformatf("%0d forced install cycles after a core reset in the fourth pass", pattern_forced));
+    end
+    if (count_error - errors_before != 96) begin
+      fail($sformatf("%0d of 96 compressed lines flagged after a core reset in the fourth pass",
+                     count_error - errors_before));
+    end
+
+    // register-domain reset: the install goes on, forced cycles included
+    train_table(0);
+    do_rebuild("table 0 after the core reset", duration);
+    train_table(1);
+    g = model.generation;
+    feed_stop = 0;
+    fork
+      feed_table_lines(g, 0);
+      begin
+        wait_cycles(60);
+        pattern_start();
+        rebuild_begin();
+        wait_forced(4, "register-domain reset in the fourth pass");
+        register_reset(5);
+        first_access_after_reset(0, "register-domain reset in the fourth pass");
+        rebuild_finish("install through a register-domain reset", duration);
+        pattern_on = 0;
+        feed_stop = 1;
+      end
+    join
+    wait_drained();
+    if (pattern_forced != 2 * int'(model.tables[model.generation].values)) begin
+      fail($sformatf("%0d forced install cycles through a register-domain reset, not %0d", pattern_forced,
+                     2 * model.tables[model.generation].values));
+    end
+    read_every_rank(!model.generation, "old generation after a register-domain reset in the fourth pass");
+    read_every_rank(model.generation, "new generation after a register-domain reset in the fourth pass");
+    check_registers("after a register-domain reset in the fourth pass");
+  endtask
+
   // each run in its own process keeps the generated functions small
   initial begin
     void'($value$plusargs("test=%s", test_name));
     if (!(test_name inside {"workload", "backpressure", "rebuild_load", "core_reset", "core_reset_request", "reg_reset",
-                            "reg_reset_rebuild", "long_sampling", "case", "core_reset_handshake"})) begin
+                            "reg_reset_rebuild", "long_sampling", "case", "core_reset_handshake", "eco_install_load",
+                            "eco_install_idle", "eco_install_backpressure", "eco_install_resets"})) begin
       fail({"unknown test ", test_name});
       finish_bench();
     end
@@ -3277,6 +3835,42 @@
       wait_drained();
       finish_bench();
     end
+  end
+
+  initial begin
+    #1;
+    if (test_name == "eco_install_load") begin
+      test_eco_install_load();
+      wait_drained();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    #1;
+    if (test_name == "eco_install_idle") begin
+      test_eco_install_idle();
+      wait_drained();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    #1;
+    if (test_name == "eco_install_backpressure") begin
+      test_eco_install_backpressure();
+      wait_drained();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    #1;
+    if (test_name == "eco_install_resets") begin
+      test_eco_install_resets();
+      wait_drained();
+      finish_bench();
+    end
   end
 
 endmodule
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,14 +1,20 @@
 #!/bin/sh
-# usage: tb/run.sh [RUN...], every run of design.json by default, e.g. "test=case case=tests/cases/basic.hex"
+# usage: build/eco/tb/run.sh [RUN...], every run of design.json and eco/bench_runs by default
+# BENCH_TOP=mcl_lane_tb builds the bench without the arbitration checks of eco/mcl_lane_eco_tb.sv
 set -u
-cd "$(dirname "$0")/.."
-build=build/tb
-rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
-bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
+cd "$(dirname "$0")/../../.."
+build=${BENCH_BUILD:-build/eco/bench}
+top=${BENCH_TOP:-mcl_lane_eco_tb}
+rtl_dir=${ECO_RTL:-build/eco/rtl}
+rtl=${RTL_FILES:-$(python3 -c 'import json, sys; print(" ".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in json.load(open("design.json"))["files"]))' "$rtl_dir")}
+bench=$(python3 -c 'import json; print(" ".join(name.replace("tb/", "build/eco/tb/", 1) for name in json.load(open("design.json"))["bench"]["files"]))')
+if [ "$top" = mcl_lane_eco_tb ]; then
+  bench="$bench eco/mcl_lane_eco_tb.sv"
+fi
 mkdir -p "$build"
 
 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
-  --top-module mcl_lane_tb -Mdir "$build/obj" -o mcl_lane_tb -y rtl \
+  --top-module "$top" -Mdir "$build/obj" -o mcl_lane_tb -y "$rtl_dir" \
   $rtl sim/sram/*.sv sim/cells/*.sv $bench > "$build/build.log" 2>&1
 if [ $? -ne 0 ]; then
   tail -n 30 "$build/build.log"
@@ -17,7 +23,7 @@
 fi
 
 if [ $# -eq 0 ]; then
-  eval "set -- $(python3 -c 'import json, shlex; print(" ".join(shlex.quote(run.replace("+", "")) for run in json.load(open("design.json"))["bench"]["plusargs"]))')"
+  eval "set -- $(python3 -c 'import json, shlex; runs = json.load(open("design.json"))["bench"]["plusargs"] + [line.strip() for line in open("eco/bench_runs") if line.strip()]; print(" ".join(shlex.quote(run.replace("+", "")) for run in runs))')"
 fi
 
 status=0
