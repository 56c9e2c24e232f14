source constraints/sylvanite_sb_func.sdc

# B0 AGING AND JITTER
# Hold uncertainty doubles to 10 ps on every clock, and data nets are held to 100 ps of
# slew. OpenSTA counts a propagated clock's own pins as data for this limit, so the
# clock pins are held to 100 ps too.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 100 [all_clocks]
