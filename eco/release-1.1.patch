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
