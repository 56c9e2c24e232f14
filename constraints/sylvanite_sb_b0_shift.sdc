source constraints/sylvanite_sb_shift.sdc

# B0 AGING AND JITTER
# Hold uncertainty doubles to 10 ps on every clock. Data nets are held to 100 ps of
# slew, while clock nets keep the design limit of the A0 constraints.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 100 [all_clocks]
