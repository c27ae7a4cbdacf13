deliberate test bug: the clamp count wraps from 0xFFFF to 0 instead of holding,
so that eco/count_hold.sh can be seen to fail (eco/count_hold.sh eco/count_wrap.patch)

--- a/rtl/ime_accum.sv
+++ b/rtl/ime_accum.sv
@@ -228,7 +228,7 @@
   always_ff @(posedge unit_clock) begin
     if (rst)
       clamp_count <= '0;
-    else if (clamp_seen && clamp_count != 16'hFFFF)
+    else if (clamp_seen)
       clamp_count <= clamp_count + 16'd1;
   end
 
