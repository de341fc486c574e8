package require json

lassign $argv key
set path [file join [file dirname [file normalize [info script]]] .. design.json]
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel
puts [join [dict get $design $key] " "]
