# expect: openroad did not finish within 5 s
# args: --only timing --timeout 5
# views left as they are, with a session limit too short for the timing check
true
