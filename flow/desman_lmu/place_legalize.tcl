# First legalization

# The stage's own detailed placement follows and finds every cell legal.
# In t21 the legalizer found no site for cells of the lower cluster band
# at 48% (DPL-0017), where the single fence of t20 had legalized at 45%.
source $::env(TOP_HOOKS)/regroup.tcl
legalize_in_fences detail_place
