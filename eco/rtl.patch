# ============================================================================
# rtl.patch    PLANE_EN register and the request router's plane mask
# ============================================================================
--- a/rtl/top/ahb_registers.v
+++ b/rtl/top/ahb_registers.v
@@ -25,6 +25,7 @@
     // Control and status
     output        sched_enable,
     output [15:0] outstanding_limit,
+    output [3:0]  plane_enable,
     input         clear_busy,
     input         epoch,
 
@@ -65,6 +66,7 @@
     localparam [9:0] ADDR_PLL_CTRL      = 10'h004;
     localparam [9:0] ADDR_PLL_DIV       = 10'h005;
     localparam [9:0] ADDR_PLL_STATUS    = 10'h006;
+    localparam [9:0] ADDR_PLANE_EN      = 10'h007;
     localparam [9:0] ADDR_CNT_SEL       = 10'h008;
     localparam [9:0] ADDR_CNT_STATUS    = 10'h009;
     localparam [9:0] ADDR_CNT_QUEUED    = 10'h00A;
@@ -118,6 +120,7 @@
     wire write_ctrl;
     wire write_limit;
     wire write_status;
+    wire write_plane_en;
     wire write_cnt_sel;
     wire write_grant_errors;
     wire write_enq_drops;
@@ -125,6 +128,7 @@
     assign write_ctrl         = write_done & (address_q == ADDR_CTRL);
     assign write_limit        = write_done & (address_q == ADDR_LIMIT);
     assign write_status       = write_done & (address_q == ADDR_STATUS);
+    assign write_plane_en     = write_done & (address_q == ADDR_PLANE_EN);
     assign write_cnt_sel      = write_done & (address_q == ADDR_CNT_SEL);
     assign write_grant_errors = write_done & (address_q == ADDR_GRANT_ERRORS);
     assign write_enq_drops    = write_done & (address_q == ADDR_ENQ_DROPS);
@@ -168,6 +172,23 @@
     assign outstanding_limit = limit_q;
 
     // ---------------------------------------------------------------------------
+    // Plane enables
+    // ---------------------------------------------------------------------------
+    // Bit n enables slice n's plane in the request router. It takes effect at
+    // the edge that ends the write's data phase, like every other register.
+    reg [3:0] plane_enable_q;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            plane_enable_q <= 4'hF;
+        end else if (write_plane_en) begin
+            plane_enable_q <= ahb_hwdata[3:0];
+        end
+    end
+
+    assign plane_enable = plane_enable_q;
+
+    // ---------------------------------------------------------------------------
     // Counter read
     // ---------------------------------------------------------------------------
     wire select_in_range;
@@ -308,7 +329,7 @@
     assign register_word[ADDR_PLL_CTRL[4:0]]        = {31'd0, pll_select_request};
     assign register_word[ADDR_PLL_DIV[4:0]]         = {16'd0, pll_fb_div, 3'd0, pll_ref_div};
     assign register_word[ADDR_PLL_STATUS[4:0]]      = {29'd0, pll_status_busy, pll_status_on_pll, pll_status_lock};
-    assign register_word[7]                         = 32'd0;
+    assign register_word[ADDR_PLANE_EN[4:0]]        = {28'd0, plane_enable_q};
     assign register_word[ADDR_CNT_SEL[4:0]]         = {22'd0, select_q};
     assign register_word[ADDR_CNT_STATUS[4:0]]      = {31'd0, done_q};
     assign register_word[ADDR_CNT_QUEUED[4:0]]      = queued_q;
--- a/rtl/top/ifi_top.v
+++ b/rtl/top/ifi_top.v
@@ -346,6 +346,7 @@
     wire [39:0] slice_req_voq;
     wire [15:0] slice_req_depth;
     wire [7:0]  slice_req_release;
+    wire [3:0]  plane_enable;
     wire [3:0]  slice_acc_valid;
     wire [39:0] slice_acc_voq;
     wire [23:0] slice_acc_tag;
@@ -359,6 +360,7 @@
         .req0_depth        (req0_depth),
         .req1_voq          (req1_voq),
         .req1_depth        (req1_depth),
+        .plane_enable      (plane_enable),
         .slice_req_valid   (slice_req_valid),
         .slice_req_voq     (slice_req_voq),
         .slice_req_depth   (slice_req_depth),
@@ -638,6 +640,7 @@
         .port_open          (ahb_open_q),
         .sched_enable       (sched_enable),
         .outstanding_limit  (outstanding_limit),
+        .plane_enable       (plane_enable),
         .clear_busy         (clear_busy),
         .epoch              (epoch),
         .pll_ctrl_write     (pll_ctrl_write),
--- a/rtl/top/request_router.v
+++ b/rtl/top/request_router.v
@@ -13,6 +13,9 @@
     input  [9:0]  req1_voq,
     input  [3:0]  req1_depth,
 
+    // PLANE_EN: a slice whose bit is clear gets no new pick
+    input  [3:0]  plane_enable,
+
     // Slices
     output [3:0]  slice_req_valid,
     output [39:0] slice_req_voq,
@@ -81,10 +84,13 @@
     integer   offset;
     integer   index;
 
-    // Round robin from the pointer over slices with a free request slot
+    // Round robin from the pointer over enabled slices with a free request
+    // slot. A cleared PLANE_EN bit takes its slice out of the choice from
+    // the cycle after the register's write; requests the slice holds and
+    // its returned credits are not touched.
     always @(*) begin
         for (index = 0; index < 4; index = index + 1) begin
-            has_credit[index] = credit_q[index] != 3'd0;
+            has_credit[index] = (credit_q[index] != 3'd0) & plane_enable[index];
         end
         first_slice  = 2'd0;
         second_slice = 2'd0;
