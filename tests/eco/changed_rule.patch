--- a/eco/status_bit.tcl
+++ b/eco/status_bit.tcl
@@ -48,7 +48,7 @@
 eco_gate NOR2xp33 [list A $bit_inverted B $clear] $hold $beside
 
 # Let the event win over the clear, and the core reset over both
-set reset_copy [eco_nearest_copy $reset_inverted {*}$beside]
+set reset_copy $reset_inverted
 set next [eco_new_net u_regs.fallback_flagged_next]
 eco_gate AO22x1 [list A1 $reset_copy A2 $event B1 $reset_copy B2 $hold] $next $beside
 eco_connect [$flop findITerm D] $next
