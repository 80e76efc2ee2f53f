diff -ru a/rtl/dba_sequencer.sv b/rtl/dba_sequencer.sv
--- a/rtl/dba_sequencer.sv
+++ b/rtl/dba_sequencer.sv
@@ -530,8 +530,12 @@
     end
   end
 
-  // abandonment: late map or map side in reset, while grants are still to be handed over
-  assign abandon = (state == FINAL) && !abandoned && !(all_processed && !pending_valid && !gx_valid)
+  // abandonment: late map or map side in reset, while grants remain to be handed over
+  // A last grant that the crossing takes in this cycle counts as handed over.
+  logic grants_remain;
+
+  assign grants_remain = (!all_processed && !dropping) || pending_valid || (gx_valid && !handed_over);
+  assign abandon = (state == FINAL) && !abandoned && grants_remain
                    && (map_in_reset || (timer >= TIMER_BITS'(ABANDON_CYCLE)));
 
   always_ff @(posedge clk or negedge rst_n) begin
