# Both limits at 0.1 ns, which no tree across this die can meet.
set clock_insertion_target 0.1
set clock_skew_target 0.1
