# After the filler cells: antenna repair in a session of its own
# (antenna_eco.tcl), at the stage's thread count, on the database that the
# stage has just written.
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(TOP_HOOKS)/antenna_eco.tcl \
  >@ stdout 2>@ stderr
