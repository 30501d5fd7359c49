diff --git a/doc/interface.rst b/doc/interface.rst
index d055131..5275a77 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -383,12 +383,14 @@ pps         11    W1C     0      the time of day rolled over into a new second
 IRQ_ENABLE, 0x0003
 ~~~~~~~~~~~~~~~~~~
 
-======  ====  ======  =====  ===================================================
-Field   Bits  Access  Reset  Meaning
-======  ====  ======  =====  ===================================================
-enable  11:0  RW      0      ``irq`` is the registered OR of IRQ_STATUS AND
-                             IRQ_ENABLE
-======  ====  ======  =====  ===================================================
+==========  ====  ======  =====  ===============================================
+Field       Bits  Access  Reset  Meaning
+==========  ====  ======  =====  ===============================================
+enable      11:0  RW      0      the interrupt is the registered OR of
+                                 IRQ_STATUS AND IRQ_ENABLE
+active_low  31    RW      0      ``irq`` is low while the interrupt is asserted
+                                 (release 1.6 and later)
+==========  ====  ======  =====  ===============================================
 
 PORT_ENABLE, 0x0004
 ~~~~~~~~~~~~~~~~~~~
@@ -799,9 +801,27 @@ every rollover into a new second, but not by a load.
 Interrupts
 ----------
 
-``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, one core
-cycle after the status changes. Status bits are cleared by writing ones to
-them.
+The interrupt is asserted while any bit of IRQ_STATUS AND IRQ_ENABLE is set,
+one core cycle after the status changes. Status bits are cleared by writing
+ones to them. ``irq`` is a level, high while the interrupt is asserted, or
+low while it is asserted with IRQ_ENABLE.active_low set, and the host must
+take it level-sensitive. A write that sets active_low and enables a pending
+status bit at once leaves the pin low, where it was, so an edge-triggered
+input would miss that interrupt. The polarity is
+applied ahead of the ``irq`` register, so the pin stays a register output. A
+write of IRQ_ENABLE loads the bit on the next core edge, and the pin follows
+one core cycle later, together with a change of the enable bits in the same
+write.
+
+Reset clears active_low, and ``irq`` is low from reset until the interrupt
+is asserted or a write sets the bit. A board that takes the interrupt active
+low therefore sees it asserted from reset, and its host must mask the input
+until it has written IRQ_ENABLE with active_low set. Bits 30:12 must be
+written as 0. Releases 1.5 and earlier read bit 31 as 0 and ignore a write of
+it, so a driver of those releases that writes ones to the whole register
+inverts the pin of release 1.6, and must be changed. CHIP_ID is the same in
+both releases, so a driver tells them apart by writing IRQ_ENABLE with
+active_low set, with its interrupt input masked, and reading the bit back.
 
 MDIO
 ----
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 3615278..d31b784 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -81,6 +81,7 @@ module regs
 
   logic [11:0] irq_status;
   logic [11:0] irq_enable;
+  logic irq_active_low;
   logic [11:0] irq_set;
   logic [11:0] irq_clear;
   logic [15:0] frer_discards;
@@ -149,7 +150,7 @@ module regs
       4'h0: global_word = CHIP_ID;
       4'h1: global_word = {31'd0, sweep_done};
       4'h2: global_word = {20'd0, irq_status};
-      4'h3: global_word = {20'd0, irq_enable};
+      4'h3: global_word = {irq_active_low, 19'd0, irq_enable};
       4'h4: global_word = {16'd0, tx_enable, rx_enable};
       4'h5: global_word = {30'd0, ring_block_port, ring_block_enable};
       4'h6: global_word = {frer_enable, 19'd0, frer_reset_ms};
@@ -299,7 +300,7 @@ module regs
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status & irq_enable);
+      irq <= irq_active_low ^ |(irq_status & irq_enable);
     end
   end
 
@@ -342,8 +343,10 @@ module regs
   always_ff @(posedge irq_enable_clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_enable <= '0;
+      irq_active_low <= 1'b0;
     end else begin
       irq_enable <= req_wdata[11:0];
+      irq_active_low <= req_wdata[31];
     end
   end
 
