# LOOKUP
# Every pattern in these constraints must match, so that a renamed port or
# register stops the run instead of dropping its constraint unseen.
proc matching {query patterns} {
  foreach pattern $patterns {
    if {![llength [{*}$query -quiet $pattern]]} {
      error "constraints: '$query $pattern' matches nothing"
    }
  }
  return [{*}$query $patterns]
}
