# Deliberate bad input for the clock tree check: a clock-path slew limit of 10 ps, which no
# clock pin of the kit can meet, read after the functional constraints.
set_max_transition 0.010 -clock_path [all_clocks]
