# expect: /nonexistent/openroad is not installed
# args: --only timing --openroad /nonexistent/openroad
# views left as they are, with no timing tool to run
true
