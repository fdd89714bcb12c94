# The trial with one unrelated cell moved by a site, which the frozen check must refuse. The
# script picks the cell.
source [file join [file dirname [info script]] zomba_lane_trial.tcl]
eco_test_move 1 $changed_nets
