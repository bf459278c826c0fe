#!/usr/bin/env tclsh

lassign $argv name source build_dir threads limit expect
set overrides [lrange $argv 6 end]

proc report {line} {
  puts $line
  set handle [open $::base.result w]
  puts $handle $line
  close $handle
}

proc fail {message} {
  report "model $::name: FAIL $message"
  exit 1
}

file mkdir $build_dir
set base [file join $build_dir $name]
file delete $base.result

foreach tool {rumur gcc timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "tool $tool not found"
  }
}

# variant source
set handle [open $source r]
set text [read $handle]
close $handle
foreach override $overrides {
  lassign [split $override =] constant value
  set pattern "(\n  $constant : )\[^;\]+;"
  if {![regsub -- $pattern $text "\\1$value;" text]} {
    fail "constant $constant not found in $source"
  }
}
set handle [open $base.m w]
puts -nonewline $handle $text
close $handle

# verifier
if {[catch {exec rumur --threads $threads --deadlock-detection stuck \
    --output $base.c $base.m 2>@1} message]} {
  fail "rumur: $message"
}
if {[catch {exec gcc -O2 -mcx16 -o $base $base.c -lpthread 2>@1} message]} {
  if {![file executable $base]} {
    fail "gcc: $message"
  }
}

# run
set start [clock milliseconds]
set status [catch {exec timeout $limit $base > $base.log 2>@1} message options]
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
}
if {$code == 124} {
  fail "time-out after $limit s (limit of the model run)"
}

set handle [open $base.log r]
set log [read $handle]
close $handle
if {![regexp {(\d+) states, (\d+) rules fired in (\d+)s} $log -> states rules]} {
  fail "no state count in $base.log (exit code $code)"
}
# expect is "pass", or the text of the error that a variant must report
set failure ""
if {![regexp {error trace for the error:\s*\n\s*([^\n]+)} $log -> failure]} {
  regexp {(liveness property|deadlock)[^\n]*} $log failure
}

if {$expect eq "pass"} {
  if {$code != 0 || ![regexp {No error found} $log]} {
    fail "expected no error, got: $failure (exit code $code, $states states)"
  }
  if {[regexp {cover "([^"]+)" not hit} $log -> cover]} {
    fail "cover \"$cover\" never reached"
  }
  report "model $name: PASS $states states, $rules rules, $seconds s"
} else {
  if {$code == 0 || [string first $expect $log] < 0} {
    fail "expected error \"$expect\", got: $failure (exit code $code)"
  }
  report "model $name: FAILS AS EXPECTED ($expect) after $states states, $seconds s"
}
