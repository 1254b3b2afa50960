# Bad constraints for scripts/check_targets.tcl: the committed SDC of the
# top with a clock-path slew limit of 1 ps, which every clock-tree pin
# exceeds, so check-targets-bad-sdc must see the clock-pin slew fail.
source [file join [file dirname [info script]] ../../constraints/tex_l1.sdc]
set_max_transition -clock_path 1 [all_clocks]
