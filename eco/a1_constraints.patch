--- a/constraints/bzd_top_func.sdc
+++ b/constraints/bzd_top_func.sdc
@@ -9,9 +9,6 @@
 set_case_analysis 0 [get_ports scan_en]
 # test mode is off, which puts the reset synchronizers back in the reset paths
 set_case_analysis 0 [get_ports test_mode]
-# Bit 3 of each lane's status is reserved and tied low inside the lane until the metal-only revision drives it, so
-# it is held at 0 here, where the register that takes it would otherwise have no clocked arrival.
-set_case_analysis 0 [get_pins {g_lane*/stat_[3]}]
 
 source [file join [file dirname [info script]] bzd_top_common.sdc]
 
--- a/constraints/bzd_top_shift.sdc
+++ b/constraints/bzd_top_shift.sdc
@@ -10,9 +10,6 @@
 
 # test mode takes the resets around their synchronizers
 set_case_analysis 1 [get_ports test_mode]
-# Bit 3 of each lane's status is reserved and tied low inside the lane until the metal-only revision drives it, so
-# it is held at 0 here, where the register that takes it would otherwise have no clocked arrival.
-set_case_analysis 0 [get_pins {g_lane*/stat_[3]}]
 
 source [file join [file dirname [info script]] bzd_top_common.sdc]
 
