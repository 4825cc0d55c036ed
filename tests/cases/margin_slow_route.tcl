# Slow every cell by 30% after placement, as a route far worse than its estimate would
set_timing_derate -late -cell_delay 1.30
