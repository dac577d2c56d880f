# Port partition settings

# Synthesis
set synth_clock_period_ps 1000
set synth_black_boxes {}
