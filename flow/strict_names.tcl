# a name in the constraints that matches nothing stops the stage. OpenSTA only warns, so a lost constraint would go
# unseen.
if {[info commands ::sta::sta_warn_only] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_only
  proc ::sta::sta_warn {id message} {
    if {[string match "* not found." $message]} {
      utl::error STA $id $message
    }
    ::sta::sta_warn_only $id $message
  }
}
