--- orig/rtl/top/sce_array.sv
+++ src/rtl/top/sce_array.sv
@@ -79,6 +79,8 @@
   logic         running;
   logic         stopping;
   logic         stop_flag;
+  logic         batch_refused;
+  logic         store_refused;
   logic         block_ready;
   logic         output_not_empty;
   logic [31:0]  blocks_in;
@@ -112,6 +114,8 @@
     .blocks_in           (blocks_in),
     .blocks_out          (blocks_out),
     .stop_flag           (stop_flag),
+    .batch_refused       (batch_refused),
+    .store_refused       (store_refused),
     .control_pulse       (control_pulse),
     .control_bits        (control_bits),
     .ucode_pulse         (ucode_pulse),
@@ -227,6 +231,7 @@
   logic [3:0][4:0][7:0]             scan_chain;
   logic [4:0]                       merge_valid;
   logic [4:0][127:0]                merge_data;
+  logic [3:0]                       landed_columns;
 
   assign merge_valid[0] = 1'b0;
   assign merge_data[0] = '0;
@@ -247,7 +252,8 @@
       .merge_valid_in  (merge_valid[c]),
       .merge_data_in   (merge_data[c]),
       .merge_valid_out (merge_valid[c+1]),
-      .merge_data_out  (merge_data[c+1])
+      .merge_data_out  (merge_data[c+1]),
+      .landed_out      (landed_columns[c])
     );
 
     assign scan_chain[c][0] = scan_in[8*c +: 8];
@@ -288,6 +294,7 @@
     .rst_n            (core_rst_n),
     .counter_clear    (counter_clear),
     .landed           (merge_valid[4]),
+    .landed_columns   (landed_columns),
     .merged_data      (merge_data[4]),
     .descriptor_push  (descriptor_push),
     .descriptor_count (descriptor_count),
@@ -299,7 +306,9 @@
     .m_axis_tvalid    (m_axis_tvalid),
     .m_axis_tlast     (m_axis_tlast),
     .m_axis_tready    (m_axis_tready),
-    .blocks_out       (blocks_out)
+    .blocks_out       (blocks_out),
+    .batch_refused    (batch_refused),
+    .store_refused    (store_refused)
   );
 
   assign output_not_empty = m_axis_tvalid;
--- orig/rtl/top/sce_column_port.sv
+++ src/rtl/top/sce_column_port.sv
@@ -26,7 +26,10 @@
   input  logic                   merge_valid_in,
   input  logic [127:0]           merge_data_in,
   output logic                   merge_valid_out,
-  output logic [127:0]           merge_data_out
+  output logic [127:0]           merge_data_out,
+
+  // this column's landing, so the output side sees columns that land together
+  output logic                   landed_out
 );
 
   logic                 instr_valid;
@@ -77,9 +80,11 @@
 
   // output merge
   // Each column passes the merged word of the columns west of it, or its own landed word,
-  // so only one 129-bit bus runs along the band. Columns never land together under the
-  // program rules. If they do, the highest column wins.
+  // so only one 129-bit bus runs along the band. Columns land together only after a store
+  // that names several of them. The highest column then wins, and the output side drops the
+  // merged word.
   assign merge_valid_out = landed_valid | merge_valid_in;
   assign merge_data_out = landed_valid ? landed_data : merge_data_in;
+  assign landed_out = landed_valid;
 
 endmodule
--- orig/rtl/top/sce_control_regs.sv
+++ src/rtl/top/sce_control_regs.sv
@@ -35,6 +35,8 @@
   input  logic [31:0]   blocks_in,
   input  logic [31:0]   blocks_out,
   input  logic          stop_flag,
+  input  logic          batch_refused,
+  input  logic          store_refused,
 
   // to the core
   output logic          control_pulse,
@@ -81,9 +83,10 @@
   logic [4:0]  status_value;
 
   logic [7:0]  ucode_address;
-  logic        irq_enable;
-  logic        irq_status;
-  logic        irq_clear;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_clear;
+  logic [2:0]  irq_events;
 
   // word addresses 0x00 to 0x44 and 0x50 to 0x5C
   function automatic logic mapped(input logic [7:0] address);
@@ -138,7 +141,7 @@
     if (!s_axil_aresetn) begin
       program_address <= 8'd0;
       timeout <= 16'd64;
-      irq_enable <= 1'b0;
+      irq_enable <= 3'd0;
       ucode_address <= 8'd0;
     end else if (write_accept & write_known) begin
       if (write_index == REG_PROG_ADDR) begin
@@ -148,7 +151,7 @@
         timeout <= s_axil_wdata[15:0];
       end
       if (write_index == REG_IRQ_ENABLE) begin
-        irq_enable <= s_axil_wdata[0];
+        irq_enable <= s_axil_wdata[2:0];
       end
       if (write_index == REG_UCODE_ADDR) begin
         ucode_address <= s_axil_wdata[7:0];
@@ -205,18 +208,19 @@
   end
 
   // interrupt
-  // A stop seen in the same cycle as a clear leaves the bit set.
-  assign irq_clear = write_accept & write_known & (write_index == REG_IRQ_STATUS) & s_axil_wdata[0];
+  // An event seen in the same cycle as a clear leaves its bit set.
+  assign irq_clear = {3{write_accept & write_known & (write_index == REG_IRQ_STATUS)}} & s_axil_wdata[2:0];
+  assign irq_events = {store_refused, batch_refused, stop_flag};
 
   always_ff @(posedge lite_clk) begin
     if (!s_axil_aresetn) begin
-      irq_status <= 1'b0;
+      irq_status <= 3'd0;
     end else begin
-      irq_status <= stop_flag | (irq_status & ~irq_clear);
+      irq_status <= irq_events | (irq_status & ~irq_clear);
     end
   end
 
-  assign interrupt = irq_status & irq_enable;
+  assign interrupt = (irq_status & irq_enable) != 3'd0;
 
   // read handshake
   assign status_value = {output_not_empty, input_not_empty, core_in_reset, core_stopping, core_running};
@@ -230,8 +234,8 @@
       REG_STATUS: read_value = {27'd0, status_value};
       REG_PROG_ADDR: read_value = {24'd0, program_address};
       REG_TIMEOUT: read_value = {16'd0, timeout};
-      REG_IRQ_ENABLE: read_value = {31'd0, irq_enable};
-      REG_IRQ_STATUS: read_value = {31'd0, irq_status};
+      REG_IRQ_ENABLE: read_value = {29'd0, irq_enable};
+      REG_IRQ_STATUS: read_value = {29'd0, irq_status};
       REG_BLOCKS_IN: read_value = blocks_in;
       REG_BLOCKS_OUT: read_value = blocks_out;
       REG_UCODE_ADDR: read_value = {24'd0, ucode_address};
--- orig/rtl/top/sce_stream_out.sv
+++ src/rtl/top/sce_stream_out.sv
@@ -2,7 +2,9 @@
 // FIFO, the four-word landing buffer and the four-deep output FIFO that drives m_axis. Landed
 // words are numbered in arrival order against the oldest descriptor, and only the batch's real
 // blocks are kept. The head of the output FIFO is the port register, and m_axis_tready only
-// selects which entries load.
+// selects which entries load. A load sent while the descriptor FIFO is full is refused and its
+// batch waits on as a count of zero, and words of columns that land together are dropped but
+// numbered.
 
 module sce_stream_out (
   input  logic            clk,
@@ -11,6 +13,7 @@
 
   // merged landing registers
   input  logic            landed,
+  input  logic [3:0]      landed_columns,
   input  logic [127:0]    merged_data,
 
   // descriptors from the sequencer
@@ -29,7 +32,11 @@
   output logic            m_axis_tlast,
   input  logic            m_axis_tready,
 
-  output logic [31:0]     blocks_out
+  output logic [31:0]     blocks_out,
+
+  // refusals, each held for two cycles so that exactly one lite_clk edge sees it
+  output logic            batch_refused,
+  output logic            store_refused
 );
 
   logic [3:0][5:0]   descriptor_entry;
@@ -41,6 +48,25 @@
   logic              head_last;
   logic              descriptor_pop;
   logic [3:0]        result_number;
+  logic [4:0]        result_sum;
+  logic [2:0]        columns_landed;
+  logic              several_landed;
+
+  logic              descriptor_full;
+  logic [3:0]        refused_waiting;
+  logic [3:0]        refused_waiting_next;
+  logic              refusing;
+  logic              queue_refused;
+  logic              entry_write;
+  logic [3:0]        entry_accept;
+  logic [3:0]        entry_queue;
+  logic [3:0]        entry_enable;
+  logic [5:0]        entry_value;
+  logic              batch_refusal;
+  logic              refused_count_up;
+  logic              store_refusal;
+  logic              batch_refused_first;
+  logic              store_refused_first;
 
   logic              keep;
   logic              keep_last;
@@ -73,20 +99,62 @@
   logic              head_load_held;
   logic              head_load;
 
+  // columns landing together
+  // A store that names several columns lands them in the same cycles. Their words are all
+  // dropped, each takes a result number, and the cycle returns one word of room, so the
+  // store's four words of room come back over its four landing cycles.
+  assign columns_landed = 3'(landed_columns[0]) + 3'(landed_columns[1]) + 3'(landed_columns[2])
+                        + 3'(landed_columns[3]);
+  assign several_landed = (landed_columns & (landed_columns - 4'd1)) != 4'd0;
+  assign result_sum = {1'b0, result_number} + 5'(columns_landed);
+  assign store_refusal = landed & several_landed;
+
   // descriptor FIFO
   assign descriptor_empty = descriptor_fill == 3'd0;
   assign head_entry = descriptor_entry[descriptor_read];
   assign head_count = head_entry[4:0];
   assign head_last = head_entry[5];
-  assign keep = landed & ~descriptor_empty & ({1'b0, result_number} < head_count);
+  assign keep = landed & ~several_landed & ~descriptor_empty & ({1'b0, result_number} < head_count);
   assign keep_last = head_last & ({1'b0, result_number} + 5'd1 == head_count);
-  assign descriptor_pop = landed & (result_number == 4'd15) & ~descriptor_empty;
+  assign descriptor_pop = landed & result_sum[4] & ~descriptor_empty;
   assign word_dropped = landed & ~keep;
 
+  // refused batches
+  // The sequencer never holds a load for the FIFO, since the stores that drain it come after
+  // the load. A load sent while the FIFO is full, or while a refused batch is not yet queued,
+  // is refused, and its batch is queued behind the others as a count of zero when the FIFO has
+  // room. The count is built without an enable, so that synthesis gives it no clock gate.
+  assign descriptor_full = descriptor_fill == 3'd4;
+  assign refusing = descriptor_full | (refused_waiting != 4'd0);
+  assign queue_refused = (refused_waiting != 4'd0) & ~descriptor_full;
+  assign entry_write = (descriptor_push & ~refusing) | queue_refused;
+  assign entry_value = queue_refused ? 6'd0 : {descriptor_last, descriptor_count};
+  assign batch_refusal = descriptor_push & refusing;
+  assign refused_count_up = batch_refusal & ((refused_waiting != 4'd15) | queue_refused);
+  assign refused_waiting_next = refused_waiting + 4'(refused_count_up) - 4'(queue_refused);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused_waiting <= 4'd0;
+    end else begin
+      refused_waiting <= refused_waiting_next;
+    end
+  end
+
+  // The push comes late, from the microcode word, so each entry's enable takes it through one
+  // gate with terms built from registers.
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      entry_accept[i] = ~refusing & (descriptor_write == 2'(i));
+      entry_queue[i] = queue_refused & (descriptor_write == 2'(i));
+      entry_enable[i] = (descriptor_push & entry_accept[i]) | entry_queue[i];
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < 4; i++) begin
-      if (descriptor_push & (descriptor_write == 2'(i))) begin
-        descriptor_entry[i] <= {descriptor_last, descriptor_count};
+      if (entry_enable[i]) begin
+        descriptor_entry[i] <= entry_value;
       end
     end
   end
@@ -98,15 +166,15 @@
       descriptor_fill <= 3'd0;
       result_number <= 4'd0;
     end else begin
-      if (descriptor_push) begin
+      if (entry_write) begin
         descriptor_write <= descriptor_write + 2'd1;
       end
       if (descriptor_pop) begin
         descriptor_read <= descriptor_read + 2'd1;
       end
-      descriptor_fill <= descriptor_fill + 3'(descriptor_push) - 3'(descriptor_pop);
+      descriptor_fill <= descriptor_fill + 3'(entry_write) - 3'(descriptor_pop);
       if (landed) begin
-        result_number <= result_number + 4'd1;
+        result_number <= result_sum[3:0];
       end
     end
   end
@@ -227,4 +295,19 @@
     end
   end
 
+  // refusal events
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      batch_refused_first <= 1'b0;
+      batch_refused <= 1'b0;
+      store_refused_first <= 1'b0;
+      store_refused <= 1'b0;
+    end else begin
+      batch_refused_first <= batch_refusal;
+      batch_refused <= batch_refusal | batch_refused_first;
+      store_refused_first <= store_refusal;
+      store_refused <= store_refusal | store_refused_first;
+    end
+  end
+
 endmodule
--- orig/tb/sce_array_tb.sv
+++ src/tb/sce_array_tb.sv
@@ -195,6 +195,7 @@
     logic [127:0] vector_result;
     bit has_alternative;
     logic [127:0] alternative;
+    bit dropped;
   } beat_t;
 
   typedef struct {
@@ -230,6 +231,11 @@
 
   function automatic void accept_block(input beat_t beat);
     expected_t entry;
+    if (beat.dropped) begin
+      accepted_total++;
+      blocks_in_count++;
+      return;
+    end
     entry.data = beat.data;
     entry.last = beat.last;
     entry.number = accepted_total;
@@ -290,12 +296,16 @@
   int alternatives_taken[$];
   bit dropped_watch = 1'b0;
   logic [127:0] dropped_result = '0;
+  bit recording = 1'b0;
+  logic [128:0] recorded[$];
 
   function automatic void check_output(input logic [127:0] data, input logic last);
     expected_t entry;
     int found;
     outputs_total++;
     blocks_out_count++;
+    if (recording)
+      recorded.push_back({last, data});
     if (dropped_watch && data == dropped_result) begin
       error("the block taken at the first clk edge of rst_n came out after the reset");
       return;
@@ -382,8 +392,8 @@
   logic tready_before = 1'b0;
   logic tvalid_before = 1'b0;
   bit irq_model_known = 1'b0;
-  logic irq_status_model = 1'b0;
-  logic irq_enable_model = 1'b0;
+  logic [2:0] irq_status_model = '0;
+  logic [2:0] irq_enable_model = '0;
   int irq_quiet_until = 0;
   int stops_seen = 0;
   int last_stop_cycle = -1000;
@@ -393,6 +403,7 @@
   logic tready_history [HISTORY];
   logic rst_n_history [HISTORY];
   int last_clear_cycle = -1000;
+  int last_refusal_cycle = -1000;
   bit lite_busy = 1'b0;
 
   function automatic bit stream_open(input logic [3:0] value);
@@ -422,7 +433,7 @@
           stop_cycles.push_back(cycle);
           if (cycle - last_clear_cycle < 10)
             irq_model_known = 1'b0;
-          irq_status_model = 1'b1;
+          irq_status_model[0] = 1'b1;
           irq_quiet_until = cycle + 10;
         end
       end
@@ -430,8 +441,8 @@
         irq_quiet_until = cycle + 10;
       if (lite_busy)
         irq_quiet_until = cycle + 10;
-      if (irq_model_known && cycle > irq_quiet_until && irq != (irq_status_model && irq_enable_model))
-        error($sformatf("irq is %0d with IRQ_STATUS %0d and IRQ_ENABLE %0d", irq, irq_status_model, irq_enable_model));
+      if (irq_model_known && cycle > irq_quiet_until && irq != ((irq_status_model & irq_enable_model) != '0))
+        error($sformatf("irq is %0d with IRQ_STATUS %b and IRQ_ENABLE %b", irq, irq_status_model, irq_enable_model));
     end
     status_before = status;
     tready_before = s_axis_tready;
@@ -563,8 +574,8 @@
     model_ucode_addr = '0;
     model_ucode_data = '{default: '0};
     model_key = '{default: '0};
-    irq_enable_model = 1'b0;
-    irq_status_model = 1'b0;
+    irq_enable_model = '0;
+    irq_status_model = '0;
     irq_model_known = 1'b1;
   endfunction
 
@@ -574,12 +585,17 @@
     if (address == TIMEOUT)
       model_timeout = data[15:0];
     if (address == IRQ_ENABLE)
-      irq_enable_model = data[0];
+      irq_enable_model = data[2:0];
     if (address == IRQ_STATUS && data[0]) begin
       last_clear_cycle = cycle;
       if (cycle - last_stop_cycle < 16)
         irq_model_known = 1'b0;
-      irq_status_model = 1'b0;
+      irq_status_model[0] = 1'b0;
+    end
+    if (address == IRQ_STATUS && data[2:1] != '0) begin
+      if (cycle - last_refusal_cycle < 24)
+        irq_model_known = 1'b0;
+      irq_status_model[2:1] &= ~data[2:1];
     end
     if (address == UCODE_ADDR)
       model_ucode_addr = data[7:0];
@@ -629,7 +645,7 @@
     if ((known || !mapped(address)) && value != expected)
       error($sformatf("register %h reads %h, expected %h", address, value, expected));
     if (address == IRQ_STATUS && !irq_model_known) begin
-      irq_status_model = value[0];
+      irq_status_model = value[2:0];
       irq_model_known = 1'b1;
     end
   endfunction
@@ -899,6 +915,7 @@
   logic [127:0] vector_input [MAX_PAIRS];
   logic [127:0] vector_output [MAX_PAIRS];
   bit model_available = 1'b0;
+  bit echo_loaded = 1'b0;
 
   task automatic read_vectors(input string program_name);
     bit published;
@@ -979,6 +996,7 @@
     write_key(vector_key);
     aes_key = vector_key[127:0];
     model_available = program_name == "aes128_enc";
+    echo_loaded = 1'b0;
   endtask
 
   // NOP words at 0x40 to 0x4f and a HALT word at 0x50, so that a START at
@@ -1110,7 +1128,12 @@
     beat.last = last;
     beat.has_vector = from_vectors || !model_available;
     beat.has_alternative = 1'b0;
-    if (beat.has_vector && pair_count > 0) begin
+    beat.dropped = 1'b0;
+    if (echo_loaded) begin
+      beat.data = random_block();
+      beat.vector_result = beat.data;
+      beat.has_vector = 1'b1;
+    end else if (beat.has_vector && pair_count > 0) begin
       pick = random_range(0, pair_count - 1);
       beat.data = vector_input[pick];
       beat.vector_result = vector_output[pick];
@@ -1127,6 +1150,7 @@
     beat.vector_result = vector_output[index];
     beat.has_vector = 1'b1;
     beat.has_alternative = 1'b0;
+    beat.dropped = 1'b0;
     beat.last = last;
     source_queue.push_back(beat);
   endfunction
@@ -1296,72 +1320,589 @@
     $display("%s: time-out %0d, last result %0d cycles after its block", what, timeout_cycles, latency_last);
   endtask
 
-  // Five descriptors in the FIFO of four: the empty one from START and four
-  // batches of 1 to 4 blocks, each loaded by a word that halts. Stores of R0
-  // then return the last batch's blocks from column 0 against each descriptor
-  // in turn. The fourth batch's descriptor replaced the empty one and is used
-  // again in its own place.
+  // Refusal cases run smooth, with m_axis_tready held low for long
+  // stretches, or with a core reset in mid-traffic.
+  localparam int SMOOTH = 0;
+  localparam int HELD = 1;
+  localparam int CORE_RESET = 2;
+
+  function automatic string mode_name(input int mode);
+    if (mode == HELD)
+      return ", output held";
+    if (mode == CORE_RESET)
+      return ", core reset";
+    return "";
+  endfunction
+
+  // IRQ_STATUS as a read returns it, and irq a few cycles later
+  task automatic expect_irq(input logic [2:0] expected, input logic irq_expected, input string what);
+    logic [31:0] value;
+    repeat (6) @(negedge clk);
+    read_register(IRQ_STATUS, value);
+    if (value != 32'(expected))
+      error($sformatf("%s: IRQ_STATUS reads %h, expected %h", what, value, expected));
+    repeat (6) @(negedge clk);
+    if (irq !== irq_expected)
+      error($sformatf("%s: irq %0d with IRQ_STATUS %h and IRQ_ENABLE %b", what, irq, value, irq_enable_model));
+  endtask
+
+  function automatic void queue_expected(input logic [127:0] data, input bit last);
+    expected_t entry;
+    entry.data = data;
+    entry.result = data;
+    entry.alternative = '0;
+    entry.has_alternative = 1'b0;
+    entry.last = last;
+    entry.number = accepted_total;
+    entry.accepted = cycle;
+    scoreboard.push_back(entry);
+  endfunction
+
+  // blocks of a batch that is never stored
+  function automatic void queue_unreturned(input int length);
+    beat_t beat;
+    for (int i = 0; i < length; i++) begin
+      beat = make_beat(i == length - 1, 1'b0);
+      beat.dropped = 1'b1;
+      source_queue.push_back(beat);
+    end
+  endfunction
+
+  // m_axis_tready held low for 100 to 200 cycles in every 300
+  task automatic wait_drained_held(input int bound, input string what);
+    for (int waited = 0; source_queue.size() != 0 || s_axis_tvalid || scoreboard.size() != 0; waited++) begin
+      if (waited % 300 == 0)
+        sink_hold = random_range(100, 200);
+      if (waited >= bound) begin
+        error($sformatf("%s: %0d blocks not sent and %0d not returned after %0d cycles", what,
+                        source_queue.size() + int'(s_axis_tvalid), scoreboard.size(), bound));
+        source_queue.delete();
+        scoreboard.delete();
+        return;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // Five loads against the descriptor FIFO of four. START pushes the empty
+  // descriptor, then batches of 1 to 4 blocks are loaded by a word that
+  // halts, and the fourth is refused. Each later START at the stores sends
+  // one store per column and halts, so it returns the oldest descriptor.
+  // Every store takes R0, which holds the blocks of the last batch loaded.
+  // A batch of 5 blocks, loaded once the FIFO has room again, keeps its own
+  // count and tlast behind the refused one.
   localparam logic [7:0] LOAD_ADDRESS = 8'hf0;
 
-  task automatic descriptors_past_depth();
-    logic [127:0] blocks [4];
+  task automatic descriptor_load(input int length, output logic [127:0] blocks [5],
+                                 input logic [7:0] address = LOAD_ADDRESS);
     beat_t beat;
-    expected_t entry;
-    int counts [6];
+    blocks = '{default: '0};
+    for (int i = 0; i < length; i++) begin
+      beat = make_beat(i == length - 1, 1'b0);
+      beat.data = random_block();
+      beat.has_vector = 1'b1;
+      beat.vector_result = beat.data;
+      source_queue.push_back(beat);
+      blocks[i] = beat.data;
+    end
+    write_register(PROG_ADDR, 32'(address));
+    start_program();
+    wait_status(0, 1'b0, 200, $sformatf("load of a batch of %0d blocks", length));
+    if (source_queue.size() != 0 || s_axis_tvalid)
+      error($sformatf("bench: the batch of %0d blocks was not taken", length));
+    scoreboard.delete();
+  endtask
+
+  task automatic descriptor_run(input logic [127:0] blocks [5], input int count, input int mode, input string what);
     int outputs_before;
+    for (int i = 0; i < count; i++)
+      queue_expected(blocks[i], i == count - 1);
+    outputs_before = outputs_total;
+    if (mode == HELD)
+      sink_hold = count == 0 ? 400 : random_range(100, 200);
+    write_register(PROG_ADDR, 32'(LOAD_ADDRESS) + 32'd1);
+    start_program();
+    wait_status(0, 1'b0, mode == HELD ? 600 : 200, what);
 
+    // Dropped words return their room, so stores of a count of zero never
+    // wait for m_axis.
+    if (mode == HELD && count == 0 && (sink_hold == 0 || m_axis_tvalid))
+      error($sformatf("%s: no stop while m_axis_tready was held low, m_axis_tvalid %0d", what, m_axis_tvalid));
+    sink_hold = 0;
+    repeat (40) @(negedge clk);
+    if (outputs_total - outputs_before != count || scoreboard.size() != 0)
+      error($sformatf("%s: %0d blocks out, expected %0d", what, outputs_total - outputs_before, count));
+    scoreboard.delete();
+  endtask
+
+  task automatic descriptors_past_depth(input int mode);
+    logic [127:0] loaded [5];
+    logic [127:0] blocks [5];
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int accept_wait;
+    string what;
+
+    what = {"descriptors past the FIFO's depth", mode_name(mode)};
     reset_pulse(1'b1, 1'b0);
     smooth_traffic();
     write_ucode_word(LOAD_ADDRESS, load_word(1'b1));
     for (int column = 0; column < 4; column++)
       write_ucode_word(LOAD_ADDRESS + 8'(column + 1), store_word(column, column == 3));
-    for (int length = 1; length <= 4; length++) begin
-      for (int i = 0; i < length; i++) begin
-        beat.data = random_block();
-        beat.last = i == length - 1;
-        beat.has_vector = 1'b1;
-        beat.vector_result = beat.data;
-        beat.has_alternative = 1'b0;
-        beat.alternative = '0;
-        source_queue.push_back(beat);
-        blocks[i] = beat.data;
-      end
-      write_register(PROG_ADDR, 32'(LOAD_ADDRESS));
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(IRQ_ENABLE, 32'h2);
+    irq_model_known = 1'b0;
+
+    // the empty descriptor and three batches fill the FIFO
+    for (int length = 1; length <= 3; length++)
+      descriptor_load(length, loaded);
+    expect_irq(3'b001, 1'b0, {what, ", FIFO full"});
+    descriptor_load(4, blocks);
+    last_refusal_cycle = cycle;
+    expect_irq(3'b011, 1'b1, {what, ", fourth batch refused"});
+    if (mode != CORE_RESET) begin
+      write_register(IRQ_STATUS, 32'h2);
+      expect_irq(3'b001, 1'b0, {what, ", BATCH_REFUSED cleared"});
+    end
+    descriptor_run(blocks, 0, mode, {what, ": stores of the empty descriptor"});
+    descriptor_run(blocks, 1, mode, {what, ": stores of the batch of 1"});
+
+    // A core reset while the batch of 2 is stored clears the FIFO and the
+    // refused batch, and IRQ_STATUS keeps its bits. START and a read of
+    // IRQ_STATUS go in the first cycle after it.
+    if (mode == CORE_RESET) begin
+      for (int i = 0; i < 2; i++)
+        queue_expected(blocks[i], i == 1);
+      write_register(PROG_ADDR, 32'(LOAD_ADDRESS) + 32'd1);
+      start_program();
+      write_register(PROG_ADDR, 32'h0);
+      repeat (random_range(0, 12)) @(negedge clk);
+      reset_pulse(1'b1, 1'b0);
+      lite_access(1'b1, CTRL, 32'h1, 1'b1, IRQ_STATUS, write_response, read_response, value, accept_wait);
+      if (accept_wait != 1 || write_response != OKAY || read_response != OKAY || value != 32'h3)
+        error($sformatf("%s: START and IRQ_STATUS read after rst_n waited %0d, responses %b %b, IRQ_STATUS %h",
+                        what, accept_wait, write_response, read_response, value));
+      wait_status(0, 1'b1, 8, {what, ": START in the first cycle after rst_n"});
+    end else begin
+      descriptor_load(5, blocks);
+      expect_irq(3'b001, 1'b0, {what, ", batch of 5 loaded"});
+      descriptor_run(blocks, 2, mode, {what, ": stores of the batch of 2"});
+      descriptor_run(blocks, 3, mode, {what, ": stores of the batch of 3"});
+      descriptor_run(blocks, 0, mode, {what, ": stores of the refused batch"});
+      descriptor_run(blocks, 5, mode, {what, ": stores of the batch of 5"});
+      descriptor_run(blocks, 0, mode, {what, ": stores of the empty descriptor of the last START"});
+      expect_irq(3'b001, 1'b0, {what, ", after the stores"});
+
+      // a correct program, with no core reset
+      write_register(PROG_ADDR, 32'h0);
       start_program();
-      wait_status(0, 1'b0, 200, $sformatf("load of a batch of %0d blocks", length));
     end
-    if (source_queue.size() != 0 || s_axis_tvalid)
-      error("bench: the batches of 1 to 4 blocks were not all taken");
-    scoreboard.delete();
+    queue_packet(7, 1'b1);
+    queue_packet(16, 1'b1);
+    queue_packet(3, 1'b1);
+    if (mode == HELD)
+      wait_drained_held(8000, {what, ", packets after"});
+    else
+      wait_drained(8000, {what, ", packets after"});
+    stop_program();
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(IRQ_ENABLE, 32'h0);
+    check_register(IRQ_STATUS);
+  endtask
 
-    // Run n returns descriptor n, whose count and tlast come from the
-    // batch of counts[n] blocks.
-    counts = '{4, 1, 2, 3, 4, 0};
-    write_register(PROG_ADDR, 32'(LOAD_ADDRESS) + 32'd1);
-    foreach (counts[n]) begin
-      for (int i = 0; i < counts[n]; i++) begin
-        entry.data = blocks[i];
-        entry.result = blocks[i];
-        entry.alternative = '0;
-        entry.has_alternative = 1'b0;
-        entry.last = i == counts[n] - 1;
-        entry.number = accepted_total + i;
-        entry.accepted = cycle;
-        scoreboard.push_back(entry);
-      end
-      outputs_before = outputs_total;
-      if (n > 0)
-        outputs_repeated += counts[n];
+  // Sixteen loads refused in a row behind a full FIFO: fifteen wait to be
+  // queued and the last is lost. Once they are all queued a batch of 2 is
+  // loaded, and it is returned by the stores meant for the lost batch.
+  task automatic refused_past_limit();
+    logic [127:0] blocks [5];
+    string what;
+
+    what = "refusals past the fifteen that can wait";
+    reset_pulse(1'b1, 1'b0);
+    smooth_traffic();
+    write_ucode_word(LOAD_ADDRESS, load_word(1'b1));
+    for (int column = 0; column < 4; column++)
+      write_ucode_word(LOAD_ADDRESS + 8'(column + 1), store_word(column, column == 3));
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(IRQ_ENABLE, 32'h0);
+    irq_model_known = 1'b0;
+    for (int i = 0; i < 19; i++)
+      descriptor_load(1, blocks);
+    last_refusal_cycle = cycle;
+    expect_irq(3'b011, 1'b0, {what, ", after the loads"});
+
+    // the empty descriptor, three batches of 1, then twelve refused batches
+    for (int run = 0; run < 16; run++)
+      descriptor_run(blocks, run >= 1 && run <= 3, SMOOTH, $sformatf("%s: stores of batch %0d", what, run));
+    descriptor_load(2, blocks);
+    for (int run = 16; run < 19; run++)
+      descriptor_run(blocks, 0, SMOOTH, $sformatf("%s: stores of refused batch %0d", what, run - 3));
+    descriptor_run(blocks, 2, SMOOTH, {what, ": stores of the lost batch"});
+    descriptor_run(blocks, 0, SMOOTH, {what, ": stores of the batch of 2"});
+    write_register(IRQ_STATUS, 32'h7);
+    check_register(IRQ_STATUS);
+  endtask
+
+  // A run with +case=n takes only case n of the refusal tests, so that each
+  // case can be seen alone.
+  int only_case = -1;
+
+  // refusal programs, placed by the case generator
+  localparam logic [7:0] ECHO_ADDRESS = 8'h00;
+  localparam logic [7:0] STORE_REFUSAL_ADDRESS = 8'h7c;
+  localparam logic [7:0] LOAD_REFUSAL_ADDRESS = 8'h9c;
+  localparam logic [7:0] LANDING_ADDRESS = 8'hb0;
+  localparam logic [7:0] QUEUEING_ADDRESS = 8'hc0;
+
+  // A load refused with 15 batches waiting, in the cycle in which one of
+  // them is queued. The programs at LANDING_ADDRESS and QUEUEING_ADDRESS
+  // store the oldest batch and then load, and the second has one more NOP
+  // word ahead of its load. The first load is sent in the cycle in which the
+  // 16th result lands, while the FIFO still holds 4, so it is lost. The
+  // second is sent one cycle later, as a waiting batch is queued, and it is
+  // kept, so 15 still wait. Both runs start from a core reset and the same
+  // loads, so their loads are exactly one cycle apart, and the loss of the
+  // first shows that the second meets the first cycle with room.
+  int landing_stop_after = -1;
+
+  task automatic refused_as_queued(input bit queueing);
+    logic [127:0] blocks [5];
+    int started;
+    int stop_after;
+    string what;
+
+    what = queueing ? "refusal as a batch is queued" : "refusal as the 16th result lands";
+    reset_pulse(1'b1, 1'b0);
+    smooth_traffic();
+    write_ucode_word(LOAD_ADDRESS, load_word(1'b1));
+    for (int column = 0; column < 4; column++)
+      write_ucode_word(LOAD_ADDRESS + 8'(column + 1), store_word(column, column == 3));
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(IRQ_ENABLE, 32'h0);
+    irq_model_known = 1'b0;
+
+    // the empty descriptor and three batches of 1 fill the FIFO, and 15 wait
+    for (int i = 0; i < 18; i++)
+      descriptor_load(1, blocks);
+    last_refusal_cycle = cycle;
+    write_register(IRQ_STATUS, 32'h7);
+    expect_irq(3'b000, 1'b0, {what, ", IRQ_STATUS cleared"});
+
+    stop_cycles.delete();
+    descriptor_load(1, blocks, queueing ? QUEUEING_ADDRESS : LANDING_ADDRESS);
+    started = answer_accept_cycle;
+    last_refusal_cycle = cycle;
+    expect_irq(3'b011, 1'b0, {what, ", load refused"});
+    stop_after = stop_cycles.size() == 1 ? stop_cycles[0] - started : -1;
+    $display("%s: stopped %0d cycles after START", what, stop_after);
+    if (!queueing)
+      landing_stop_after = stop_after;
+    if (stop_after < 0 || landing_stop_after < 0 || stop_after != landing_stop_after + int'(queueing))
+      error($sformatf("%s: the load stopped %0d cycles after START, and %0d for the load one word earlier",
+                      what, stop_after, landing_stop_after));
+
+    // The batches of 1, then refused batches until the FIFO has room, which
+    // takes one run more when the load was kept. The batch of 2 loaded then
+    // is queued behind three refused batches.
+    for (int run = 0; run < 15 + int'(queueing); run++)
+      descriptor_run(blocks, run < 3, SMOOTH, $sformatf("%s: stores of batch %0d", what, run));
+    descriptor_load(2, blocks);
+    for (int run = 0; run < 3; run++)
+      descriptor_run(blocks, 0, SMOOTH, $sformatf("%s: stores of refused batch %0d before the batch of 2", what,
+                                                  run));
+    descriptor_run(blocks, 2, SMOOTH, {what, ": stores of the batch of 2"});
+
+    // A lost batch leaves the numbering one batch early until a core reset.
+    // A kept one leaves it right, so a correct program follows with no reset.
+    if (queueing) begin
+      write_register(PROG_ADDR, 32'(ECHO_ADDRESS));
       start_program();
-      wait_status(0, 1'b0, 200, $sformatf("stores of descriptor %0d", n));
-      repeat (40) @(negedge clk);
-      if (outputs_total - outputs_before != counts[n] || scoreboard.size() != 0)
-        error($sformatf("stores of descriptor %0d of a FIFO that took five: %0d blocks out, expected %0d", n,
-                        outputs_total - outputs_before, counts[n]));
-      scoreboard.delete();
+      queue_packet(7, 1'b1);
+      queue_packet(16, 1'b1);
+      queue_packet(3, 1'b1);
+      wait_drained(8000, {what, ", packets after"});
+      stop_program();
     end
-    write_register(PROG_ADDR, 32'h0);
-    write_register(IRQ_STATUS, 32'h1);
+    write_register(IRQ_STATUS, 32'h7);
+    check_register(IRQ_STATUS);
+  endtask
+
+  function automatic logic [7:0] mask_address(input logic [3:0] mask);
+    return mask == 4'b0011 ? 8'h10 : mask == 4'b0111 ? 8'h30 : 8'h50;
+  endfunction
+
+  task automatic load_refusal_programs();
+    load_microcode("refusals");
+    model_available = 1'b0;
+    echo_loaded = 1'b1;
+  endtask
+
+  // Stores that name several columns. Each iteration of the program stores
+  // the batch loaded in the one before, one column at a time, except that
+  // the second batch is stored with the mask first and the columns above it
+  // after. Packet A spans the first two batches, so a mask of k columns
+  // drops results 0 to 4k-1 of A's tail, with A's tlast if its last result
+  // is among them. B and C follow whole.
+  task automatic several_column_case(input logic [3:0] mask, input int mode);
+    beat_t beat;
+    logic [127:0] packet_b [$];
+    logic [127:0] packet_c [$];
+    logic [127:0] whole [$];
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int accept_wait;
+    int length;
+    int tail;
+    int dropped;
+    int index;
+    string what;
+
+    what = $sformatf("STORE %4b%s", mask, mode_name(mode));
+    length = mode == HELD ? 32 : 28;
+    tail = length - 16;
+    dropped = 4 * $countones(mask);
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(IRQ_ENABLE, 32'h4);
+    write_register(PROG_ADDR, 32'(mask_address(mask)));
+    irq_model_known = 1'b0;
+    if (mode == HELD)
+      traffic(0, 1'b0, 70, 1'b1, 1'b1);
+    else
+      smooth_traffic();
+
+    for (int i = 0; i < length; i++) begin
+      beat = make_beat(i == length - 1, 1'b0);
+      beat.dropped = i >= 16 && i - 16 < dropped;
+      source_queue.push_back(beat);
+    end
+    queue_packet(7, 1'b1);
+    queue_packet(16, 1'b1);
+    foreach (source_queue[i]) begin
+      if (i >= length && i < length + 7)
+        packet_b.push_back(source_queue[i].data);
+      if (i >= length + 7)
+        packet_c.push_back(source_queue[i].data);
+    end
+    recorded.delete();
+    recording = 1'b1;
+    start_program();
+
+    // core reset once STORE_REFUSED is set, then START and a read of
+    // IRQ_STATUS in the first cycle after it
+    if (mode == CORE_RESET) begin
+      write_register(PROG_ADDR, 32'(ECHO_ADDRESS));
+      for (int waited = 0; !irq && waited < 4000; waited++)
+        @(negedge clk);
+      if (!irq)
+        error($sformatf("%s: no irq with IRQ_ENABLE[2]", what));
+      repeat (random_range(0, 12)) @(negedge clk);
+      reset_pulse(1'b1, 1'b0);
+      source_queue.delete();
+      s_axis_tvalid = 1'b0;
+      recording = 1'b0;
+      lite_access(1'b1, CTRL, 32'h1, 1'b1, IRQ_STATUS, write_response, read_response, value, accept_wait);
+      if (accept_wait != 1 || write_response != OKAY || read_response != OKAY || value != 32'h4)
+        error($sformatf("%s: START and IRQ_STATUS read after rst_n waited %0d, responses %b %b, IRQ_STATUS %h",
+                        what, accept_wait, write_response, read_response, value));
+      wait_status(0, 1'b1, 8, {what, ": START in the first cycle after rst_n"});
+      queue_packet(7, 1'b1);
+      queue_packet(16, 1'b1);
+      queue_packet(5, 1'b1);
+      wait_drained(8000, {what, ", packets after rst_n"});
+      expect_irq(3'b100, 1'b1, {what, ", after rst_n"});
+    end else begin
+      if (mode == HELD)
+        wait_drained_held(12000, what);
+      else
+        wait_drained(6000, what);
+      recording = 1'b0;
+
+      // The host discards up to and including the first tlast from A on, and
+      // the packet after that must be whole: B if A kept its tlast, else C.
+      whole = dropped < tail ? packet_b : packet_c;
+      index = 0;
+      while (index < recorded.size() && !recorded[index][128])
+        index++;
+      index++;
+      foreach (whole[i])
+        if (index + i >= recorded.size() || recorded[index + i] != {i == whole.size() - 1, whole[i]}) begin
+          error($sformatf("%s: output %0d after the discarded one is not block %0d of the next whole packet",
+                          what, i, i));
+          break;
+        end
+      expect_irq(3'b100, 1'b1, what);
+      write_register(IRQ_STATUS, 32'h4);
+      expect_irq(3'b000, 1'b0, {what, ", STORE_REFUSED cleared"});
+    end
+    smooth_traffic();
+    stop_program();
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(IRQ_ENABLE, 32'h0);
+    last_refusal_cycle = cycle;
+    check_register(IRQ_STATUS);
+  endtask
+
+  // IRQ_STATUS read, or cleared, at the lite_clk edges around the one where a
+  // refusal sets its bit. START runs a word that refuses after depth NOP
+  // words, and the second access follows START after delay cycles. With
+  // only the refusal's enable set, irq rises in the cycle after the setting
+  // edge. A STORE 0011 lands in four cycles two apart, so its bit is set at
+  // four successive edges and only a clear after the last one acts.
+  int refusal_hits [6];
+
+  task automatic refusal_meeting(input bit store, input bit clear, input int depth, input int delay);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] value;
+    logic [31:0] after;
+    logic [2:0] flag;
+    int accept_wait;
+    int started;
+    int second;
+    int set_edge;
+    int last_edge;
+    string what;
+
+    flag = store ? 3'b100 : 3'b010;
+    what = store ? "STORE_REFUSED" : "BATCH_REFUSED";
+    if (clear)
+      what = {what, " cleared"};
+    else
+      what = {what, " read"};
+    what = $sformatf("%s after %0d NOP words and %0d cycles", what, depth, delay);
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(PROG_ADDR, 32'(store ? STORE_REFUSAL_ADDRESS : LOAD_REFUSAL_ADDRESS) - 32'(depth));
+    if (!store)
+      queue_unreturned(1);
+    repeat (20) @(negedge clk);
+    stop_cycles.delete();
+    lite_access(1'b1, CTRL, 32'h1, 1'b0, '0, write_response, read_response, value, accept_wait);
+    started = answer_accept_cycle;
+    repeat (delay) @(negedge clk);
+    if (clear)
+      lite_access(1'b1, IRQ_STATUS, 32'(flag), 1'b0, '0, write_response, read_response, value, accept_wait);
+    else
+      lite_access(1'b0, '0, '0, 1'b1, IRQ_STATUS, write_response, read_response, value, accept_wait);
+    second = answer_accept_cycle;
+    repeat (16) @(negedge clk);
+    last_refusal_cycle = cycle;
+    set_edge = -1;
+    for (int n = started; n < cycle && set_edge < 0; n++)
+      if (irq_history[n % HISTORY])
+        set_edge = n - 1;
+    if (cycle - started >= HISTORY)
+      error($sformatf("bench: %s ran past the history", what));
+    read_register(IRQ_STATUS, after);
+    if (stop_cycles.size() != 1)
+      error($sformatf("%s: %0d stops of the word that halts", what, stop_cycles.size()));
+    if (set_edge < 0) begin
+      error($sformatf("%s: irq did not rise", what));
+      return;
+    end
+
+    last_edge = store ? set_edge + 6 : set_edge;
+    if (!clear) begin
+      if ((value[2:0] & flag) != (second > set_edge ? flag : 3'b000))
+        error($sformatf("%s: read at edge %0d returns %h, the bit set at edge %0d", what, second, value, set_edge));
+      if ((after[2:0] & flag) != flag)
+        error($sformatf("%s: the next read returns %h", what, after));
+      refusal_hits[0] += second == set_edge;
+      refusal_hits[1] += second < set_edge;
+    end else begin
+      if ((after[2:0] & flag) != (second <= last_edge ? flag : 3'b000))
+        error($sformatf("%s: clear at edge %0d leaves IRQ_STATUS %h, the bit set at edges %0d to %0d", what, second,
+                        after, set_edge, last_edge));
+      refusal_hits[2] += second == set_edge;
+      refusal_hits[3] += second > set_edge && second <= last_edge;
+      refusal_hits[4] += second > last_edge;
+    end
+  endtask
+
+  task automatic refusal_meetings(input bit store);
+    for (int clear = 0; clear < 2; clear++) begin
+      for (int delay = 0; delay <= 12; delay += 12) begin
+
+        // The empty descriptor and three batches fill the FIFO, so every
+        // load after them is refused. A core reset empties it again.
+        if (!store) begin
+          reset_pulse(1'b1, 1'b0);
+          write_register(IRQ_ENABLE, 32'h0);
+          for (int i = 0; i < 3; i++) begin
+            queue_unreturned(1);
+            write_register(PROG_ADDR, 32'(LOAD_REFUSAL_ADDRESS));
+            start_program();
+            wait_status(0, 1'b0, 200, "bench: load of a batch of one");
+          end
+        end
+        write_register(IRQ_ENABLE, store ? 32'h4 : 32'h2);
+        irq_model_known = 1'b0;
+        for (int depth = 0; depth < 14; depth++)
+          refusal_meeting(store, clear == 1, depth, delay);
+      end
+    end
+  endtask
+
+  task automatic test_refusal_irq();
+    reset_both();
+    load_refusal_programs();
+    smooth_traffic();
+    if (only_case != 1) begin
+      refusal_hits = '{default: 0};
+      refusal_meetings(1'b0);
+      $display("BATCH_REFUSED: read at the setting edge %0d times, before it %0d, cleared at it %0d, after it %0d",
+               refusal_hits[0], refusal_hits[1], refusal_hits[2], refusal_hits[4]);
+      if (refusal_hits[0] == 0 || refusal_hits[1] == 0 || refusal_hits[2] == 0 || refusal_hits[4] == 0)
+        error("bench: the accesses around BATCH_REFUSED missed a case");
+    end
+    if (only_case != 0) begin
+      refusal_hits = '{default: 0};
+      reset_pulse(1'b1, 1'b0);
+      refusal_meetings(1'b1);
+      $display("STORE_REFUSED: read at the first setting edge %0d times, before it %0d, cleared at it %0d, %s %0d, %s %0d",
+               refusal_hits[0], refusal_hits[1], refusal_hits[2], "at a later one", refusal_hits[3],
+               "after the last", refusal_hits[4]);
+      if (refusal_hits[0] == 0 || refusal_hits[1] == 0 || refusal_hits[2] == 0 || refusal_hits[3] == 0
+          || refusal_hits[4] == 0)
+        error("bench: the accesses around STORE_REFUSED missed a case");
+    end
+
+    // The stores left the numbering part way through a batch.
+    reset_pulse(1'b1, 1'b0);
+    write_register(IRQ_STATUS, 32'h7);
+    write_register(IRQ_ENABLE, 32'h0);
+    check_register(IRQ_STATUS);
+    write_register(PROG_ADDR, 32'(ECHO_ADDRESS));
+    start_program();
+    queue_packet(20, 1'b1);
+    wait_drained(4000, "echo after the refusals");
+    stop_program();
+    write_register(IRQ_STATUS, 32'h7);
+    check_idle("refusal interrupts");
+  endtask
+
+  // refused batches and stores, under back-pressure and around a core reset
+  task automatic test_refusals();
+    logic [3:0] masks [3];
+    reset_both();
+    load_refusal_programs();
+    masks = '{4'b0011, 4'b0111, 4'b1111};
+    for (int mode = SMOOTH; mode <= CORE_RESET; mode++)
+      foreach (masks[m])
+        if (only_case < 0 || only_case == 3 * mode + m)
+          several_column_case(masks[m], mode);
+    if (only_case < 0 || only_case == 9)
+      descriptors_past_depth(HELD);
+    if (only_case < 0 || only_case == 10)
+      descriptors_past_depth(CORE_RESET);
+    if (only_case < 0 || only_case == 11)
+      refused_past_limit();
+    if (only_case < 0 || only_case == 12) begin
+      refused_as_queued(1'b0);
+      refused_as_queued(1'b1);
+    end
+    check_idle("refusals");
   endtask
 
   task automatic test_batches();
@@ -1424,7 +1965,7 @@
 
     stop_program();
     check_idle("batches");
-    descriptors_past_depth();
+    descriptors_past_depth(SMOOTH);
     check_idle("descriptors past the FIFO's depth");
   endtask
 
@@ -1532,7 +2073,7 @@
     if (kind != 3 || set_edge >= 0)
       if (value[0] != (kind != 3 || second <= set_edge))
         error($sformatf("%s: IRQ_STATUS reads %0d", what, value[0]));
-    irq_status_model = value[0];
+    irq_status_model = value[2:0];
     irq_model_known = 1'b1;
     check_register(UCODE_ADDR);
   endtask
@@ -1884,7 +2425,7 @@
         error("IRQ_STATUS still set after a clear well after the stop");
       if (!value[0] && last_clear_cycle < last_stop_cycle - 12)
         error("IRQ_STATUS clear after a stop that came well after the clear");
-      irq_status_model = value[0];
+      irq_status_model = value[2:0];
       irq_model_known = 1'b1;
       write_register(IRQ_STATUS, 32'h1);
       start_program();
@@ -2727,6 +3268,7 @@
       test_name = "workload";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("case=%d", only_case));
     random_state ^= 64'(seed) * 64'h9e3779b97f4a7c15;
     void'(random_word());
     $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
@@ -2741,6 +3283,8 @@
       "preload": test_preload();
       "stop": test_stop();
       "ops": test_ops();
+      "refusals": test_refusals();
+      "refusal_irq": test_refusal_irq();
       default: error($sformatf("no test %s", test_name));
     endcase
 
