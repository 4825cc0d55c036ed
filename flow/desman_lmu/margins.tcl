# Stage margins from the technology set-up

proc stage_margin {stage} {
  set channel [open $::env(TOP_TECH)/margins.tsv]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    lassign [split $line \t] name margin
    if {$name eq $stage} {
      return $margin
    }
  }
  error "margins.tsv has no row for stage $stage"
}
