# ------------------------------------------------------------------------
# post_detail_place.tcl  Setup repair on the legalized placement
# ------------------------------------------------------------------------

# The clock tree starts from 3_place.odb, which ORFS copies from the
# legalized placement. The setup repair of ORFS's place_repair_timing step
# is therefore run here, with the same arguments, so that the tree starts
# from the repaired placement (run 04 started from the unrepaired one).

estimate_parasitics -placement

# scan_en reaches 6,888 pins. Held low by the functional constraints, it
# was left to one buffer (run 06), so its tree is built here with it free.
# In the tree's own session repair_design crashed (run 07, signal 11).
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# The iterations are bounded: with the critical adders of the re-filter and
# the CORDIC about 250 ps over, the repair gains under 1 ps a minute after
# its first few hundred moves (runs 04 and 05).
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(ERNE_REPAIR_ITERATIONS) -verbose
detailed_placement
optimize_mirroring
utl::info FLW 1001 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
